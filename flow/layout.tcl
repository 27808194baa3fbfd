# shared by the stages from the clock tree on: both corners loaded, timing read at each

proc read_corners {} {
  define_corners slow fast
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  read_db $::env(PREVIOUS_DB)
}

# the flow's constraints with the tree's latencies, which also moves the port budgets to the tree
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints
}

proc count_masters {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc corner_slack {corner kind} {
  return [format %.3f [worst_slack -$kind -corner $corner]]
}

# slack, paths, limits and the clock tree, into the stage's folder
proc report_stage {} {
  set dir $::env(STAGE_DIR)
  set summary [open $dir/slack.rpt w]
  puts $summary "setup slow worst [corner_slack slow max]"
  puts $summary "hold slow worst [corner_slack slow min]"
  puts $summary "hold fast worst [corner_slack fast min]"
  puts $summary "setup fast worst [corner_slack fast max]"
  puts $summary "hold cells [count_masters sg13g2_dlygate*]"
  close $summary
  report_tns >> $dir/slack.rpt
  report_tns -min >> $dir/slack.rpt
  report_design_area >> $dir/slack.rpt
  report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
    -digits 3 > $dir/setup.rpt
  report_checks -path_delay min -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap} \
    -digits 3 > $dir/hold_slow.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -fields {slew cap} \
    -digits 3 > $dir/hold_fast.rpt
  report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -format summary > $dir/endpoints.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.rpt
  report_clock_skew -digits 3 > $dir/clock.rpt
  report_clock_skew -hold -digits 3 >> $dir/clock.rpt
  report_clock_latency -digits 3 >> $dir/clock.rpt
  puts [exec cat $dir/slack.rpt]
}

# The sign-off extraction scales the kit's nominal rules: more capacitance at the slow corner, less at the fast
# one. The nominal SPEF gets each corner's factor in its capacitance unit.
proc extract_at_corners {nominal} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$::extraction_rules
  write_spef $nominal
  foreach {corner scale} $::corner_capacitance_scale {
    set scaled [file rootname $nominal]_$corner.spef
    set header [open $nominal]
    set unit ""
    while {[gets $header line] >= 0 && $unit eq ""} {
      regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> number unit
    }
    close $header
    if {$unit eq ""} {
      fail "$nominal has no capacitance unit"
    }
    exec sed "s/^\\*C_UNIT .*/*C_UNIT [expr {$number * $scale}] $unit/" $nominal > $scaled
    read_spef -corner $corner $scaled
  }
}
