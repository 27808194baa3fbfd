# shared by every layout stage; the make include passes files and folders as environment variables
source $env(PNR_HOOKS)

# a stage's shared settings, then those of the configuration's own folder that differ
proc read_settings {stage} {
  set shared [file join $::env(FLOW_DIR) settings $stage.tcl]
  uplevel #0 [list source $shared]
  set own [file join $::env(SETTINGS_DIR) $stage.tcl]
  if {[file exists $own] && [file normalize $own] ne [file normalize $shared]} {
    uplevel #0 [list source $own]
  }
}

proc read_kit {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

proc read_previous {} {
  read_kit
  read_db $::env(PREVIOUS_DB)
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {name} {
  set dir $::env(STAGE_DIR)
  write_db $dir/$name.odb
  write_def $dir/$name.def
}

proc fail {message} {
  puts stderr "FLOW ERROR: $message"
  exit 1
}

# constraints: every endpoint timed, every input and output budgeted
proc check_constraints {} {
  with_output_to_variable report { check_setup -verbose }
  set report [string trim $report]
  if {$report ne ""} {
    puts $report
    fail "check_setup is not clean"
  }
}

# macros: inside the core, on the manufacturing grid, apart from each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      fail "macro $name is not placed"
    }
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $edges x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] ox oy
    if {$ox % $grid || $oy % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    foreach {other_name other} $boxes {
      lassign $other a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        fail "macros $name and $other_name overlap"
      }
    }
    lappend boxes $name $edges
  }
  if {[llength $boxes] == 0} {
    fail "no macro found"
  }
}

# supplies: every supply pin on its net, every net a connected grid
proc check_supplies {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(STAGE_DIR)/grid_$net.rpt} message]} {
      fail "power grid of $net: $message"
    }
  }
}
