source $env(FLOW_DIR)/common.tcl
source eco/settings.tcl
read_kit
read_def $env(BASE_DEF)
# wire parasitics for the router's estimates
source $env(PLATFORM_DIR)/setRC.tcl
# the held nets leave the session without wiring, so the spliced layout is checked for opens instead
stage_checks {placement route_violations antennas}
set block [ord::get_db_block]
set dir $env(STAGE_DIR)

# patch list: instance, cell, pin, net, serves
set entries {}
set list [open $env(PATCH_LIST)]
while {[gets $list line] >= 0} {
  if {[string match #* $line] || [string match instance,* $line] || [string trim $line] eq ""} {
    continue
  }
  lappend entries [lrange [split $line ,] 0 3]
}
close $list

# The DEF carries no dont_touch, so the spares and tie nets get it here as the placement stage gave it.
foreach inst [$block getInsts] {
  if {[regexp "^$spare_prefix\[0-9\]+_" [$inst getName]] && ![string match *_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[regexp "^$spare_prefix\[0-9\]+_(high|low)_" [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# every reference is resolved on the base before the first edit
set changed {}
set created {}
set edits {}
foreach entry $entries {
  lassign $entry inst_name cell pin target
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
    fail "patch list: $inst_name is not a $cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "patch list: $inst_name has no pin $pin"
  }
  if {[regexp {^new:(.+)$} $target -> name]} {
    if {[$block findNet $name] ne "NULL" && [lsearch $created $name] < 0} {
      fail "patch list: new net $name exists in the base"
    }
    if {[lsearch $created $name] < 0} {
      lappend created $name
    }
  } elseif {[regexp {^(.+)/([^/]+)$} $target -> ref_inst ref_pin]} {
    set ref [$block findInst $ref_inst]
    if {$ref eq "NULL" || [$ref findITerm $ref_pin] eq "NULL" || [[$ref findITerm $ref_pin] getNet] eq "NULL"} {
      fail "patch list: no net on $target"
    }
    set name [[[$ref findITerm $ref_pin] getNet] getName]
  } else {
    if {[$block findNet $target] eq "NULL"} {
      fail "patch list: no net $target in the base"
    }
    set name $target
  }
  lappend edits $iterm $name
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend changed [$old getName]
  }
  lappend changed $name
}
set changed [lsort -unique $changed]

# the used spares and the tie nets that they leave lose dont_touch for the edits and get it back after
set touched {}
foreach {iterm name} $edits {
  lappend touched [$iterm getInst]
}
foreach name $changed {
  if {[$block findNet $name] ne "NULL"} {
    lappend touched [$block findNet $name]
  }
}
set lifted {}
foreach object [lsort -unique $touched] {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend lifted $object
  }
}
foreach name $created {
  odb::dbNet_create $block $name
}
foreach {iterm name} $edits {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [$block findNet $name]
}
foreach object $lifted {
  $object setDoNotTouch 1
}
puts "dont_touch lifted for the edits and set again: [llength $lifted] spares and tie nets"

set report [open $dir/changed_nets.txt w]
foreach name $changed {
  set net [$block findNet $name]
  puts $report "$name [llength [$net getITerms]]"
}
close $report
puts "nets changed: [llength $changed], of them new: [llength $created]"

# the changed nets lose their wiring and are routed again
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Every other net is held as special wiring with its shapes, since the router moves the wires of
# regular nets around the ones it routes, and takes no fixed wiring.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [lsearch -sorted $changed [$net getName]] >= 0} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "nets held as special wiring: [llength $held]"

# metal fill that a new wire needs is taken out afterwards, so the router sees none
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

set_routing_layers -signal $patch_signal_layers
foreach {layer adjustment} $patch_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $patch_bottom_layer \
  -top_routing_layer $patch_top_layer -droute_time_limit $patch_time_limit
check_antennas -report_file $dir/antennas.rpt

# wiring of the changed nets, with each via's metal, for the splice and the fill
set report [open $dir/routed_shapes.txt w]
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      foreach box [[$shape getTechVia] getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          puts $report "$name [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}]\
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]"
        }
      }
    } else {
      puts $report "$name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
}
close $report

# The DEF keeps the routes of the changed nets for the splice. The held nets go back to regular nets with no
# wiring, since some of their patches are too narrow for a special path.
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $dir/routed.def
