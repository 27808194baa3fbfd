# scan chains by location: the flip-flops are dealt into vertical strips of equal count, west to east,
# and each chain climbs the west half of its strip and comes down the east half, so that it starts
# and ends near the scan pins on the south edge
set block [ord::get_db_block]
set twins [dict values $scan_twins]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $twins} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $scan_chains} {
  fail "$count scan flip-flops for $scan_chains chains"
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm $::scan_output_pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# the chains take the scan pins in their order along the south edge
set pins {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set bterm [$block findBTerm "$scan_in_port\[$index\]"]
  lappend pins [list $index [lindex [$bterm getFirstPinLocation] 1]]
}
set pins [lsort -integer -index 1 $pins]

set lengths {}
for {set strip 0} {$strip < $scan_chains} {incr strip} {
  set first [expr {$strip * $count / $scan_chains}]
  set last [expr {($strip + 1) * $count / $scan_chains - 1}]
  set members [lrange $flops $first $last]
  set middle [expr {[llength $members] / 2}]
  set west [lsort -integer -index 2 [lrange $members 0 [expr {$middle - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $members $middle end]]
  set chain [lmap flop [concat $west $east] {lindex $flop 0}]

  # a chain never ends on the first stage of a synchronizer
  if {[regexp $synchronizer_first_stage [[lindex $chain end] getName]]} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }

  set index [lindex $pins $strip 0]
  set net [port_net "$scan_in_port\[$index\]"]
  foreach inst $chain {
    set data [$inst findITerm $scan_data_pin]
    $data disconnect
    $data connect $net
    set net [output_net $inst]
  }

  # the scan output's driver, a buffer from a tie cell, now buffers the chain's last flip-flop
  set out_net [port_net "$scan_out_port\[$index\]"]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match $scan_out_buffer [[$driver getMaster] getName]]} {
    fail "$scan_out_port\[$index\] is not driven by a buffer"
  }
  set input [$driver findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  lappend lengths [llength $chain]
}
puts "scan chains: $lengths"
