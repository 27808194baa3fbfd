read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $env(CLOCK_DB)

# parasitics of the corner, or estimated from placement before routing
if {$env(CLOCK_SPEF) ne ""} {
  read_spef $env(CLOCK_SPEF)
  set parasitics "extracted ([file tail $env(CLOCK_SPEF)])"
} else {
  source $env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set ::clock_tree_built 1
read_sdc constraints/sjs_$env(CLOCK_MODE).sdc
set_propagated_clock [all_clocks]

# every pin on a clock net, by the kind of cell it belongs to
proc pin_kind {pin} {
  set inst [get_property $pin instance]
  if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
    return sram
  }
  if {[get_property $inst is_clock_gate]} {
    return gate
  }
  if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
    return buffer
  }
  if {[get_property $pin is_register_clock]} {
    return register
  }
  return other
}

proc slew_ps {pin} {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  return [expr {1000.0 * max($rise, $fall)}]
}

# The latency is taken midway between the early and the late arrival of the rising edge, which leaves
# out the 5% OCV derates of the constraints.
proc latency_ns {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set out $env(CLOCK_OUT)
file mkdir $out
set pins_file [open $out/pins.txt w]
set latencies {register {} sram {}}
set unclocked 0
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -of_objects $net] {
    set kind [pin_kind $pin]
    puts $pins_file [format "%s %s %.1f" $kind [get_full_name $pin] [slew_ps $pin]]
    if {$kind ni {register sram}} {
      continue
    }
    set latency [latency_ns $pin]
    if {$latency eq ""} {
      incr unclocked
    } else {
      dict lappend latencies $kind $latency
    }
  }
}
close $pins_file

# each SRAM's BIST clock on the net of its functional clock, so that test reads are timed from A_CLK
set paired 0
set split {}
foreach inst [get_cells -filter "is_memory || is_macro" *] {
  set name [get_full_name $inst]
  set functional [get_nets -of_objects [get_pins $name/A_CLK]]
  set bist [get_nets -of_objects [get_pins $name/A_BIST_CLK]]
  if {[get_full_name $functional] eq [get_full_name $bist]} {
    incr paired
  } else {
    lappend split $name
  }
}

# insertion delay and skew
set summary [open $out/summary.txt w]
puts $summary "corner $env(CLOCK_CORNER)"
puts $summary "mode $env(CLOCK_MODE)"
puts $summary "database $env(CLOCK_DB)"
puts $summary "parasitics $parasitics"
puts $summary "unclocked $unclocked"
puts $summary "bist_clock_paired $paired"
puts $summary "bist_clock_split [llength $split] $split"
foreach kind {register sram} {
  set values [dict get $latencies $kind]
  if {[llength $values] == 0} {
    puts stderr "no $kind clock pin has a latency"
    exit 1
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $summary [format "%s %d %.3f %.3f %.3f" $kind [llength $values] $low $mean $high]
}
close $summary
puts [exec cat $out/summary.txt]
