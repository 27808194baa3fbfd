# every flip-flop becomes its scan twin, with the scan enable on the shift pin
set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master]]
  if {$twin eq "NULL"} {
    fail "no scan twin [dict get $scan_twins $master] in the library"
  }

  # the twin has two pins more, so it takes the place of the flip-flop under the same name
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$name: the scan twin lacks pin $pin"
    }
    $iterm connect $net
  }
  [$inst findITerm $scan_enable_pin] connect $enable_net

  # until the chains are stitched after global placement, each flip-flop shifts into itself, which
  # keeps the scan data pin timed without pulling flip-flops together
  set output [$inst findITerm $scan_output_pin]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}_scan"]
  }
  [$inst findITerm $scan_data_pin] connect [$output getNet]
  incr swapped
}
if {$swapped == 0} {
  fail "no flip-flop to swap"
}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    fail "[$inst getName] is still a plain flip-flop"
  }
}
puts "scan flip-flops: $swapped"
