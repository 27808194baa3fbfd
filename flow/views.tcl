read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
if {[info exists env(VIEW_LIBS)]} {
  foreach lib $env(VIEW_LIBS) {
    read_liberty $lib
  }
}
read_db $env(VIEW_DB)
set out $env(VIEW_OUT)

switch $env(VIEW) {
  lef {
    # every layer that the block draws on is blocked over the whole die; the TopMetal1 straps stay pins
    write_abstract_lef -bloat_occupied_layers $out
  }

  netlist {
    # fill and decap cells
    set spacers {}
    foreach master [[ord::get_db_block] getMasters] {
      if {[$master getType] eq "CORE_SPACER"} {
        lappend spacers [$master getName]
      }
    }
    write_verilog -remove_cells $spacers $out
  }

  netlist_pg {
    write_verilog -include_pwr_gnd $out
  }

  spef {
    extract_parasitics -ext_model_file $env(RCX_RULES)
    write_spef $out.nominal

    # The kit's extraction rules are nominal. The slow and fast corners take the capacitance up and down
    # by the spread of the kit's max and min rule sets, as sign-off does.
    set nominal [open $out.nominal r]
    set scaled [open $out w]
    while {[gets $nominal line] >= 0 && $line ne "*C_UNIT 1 PF"} {
      puts $scaled $line
    }
    if {[eof $nominal]} {
      puts stderr "$out.nominal has no line *C_UNIT 1 PF"
      exit 1
    }
    puts $scaled "*C_UNIT $env(RC_SCALE) PF"
    fcopy $nominal $scaled
    close $nominal
    close $scaled
    file delete $out.nominal
  }

  liberty {
    read_spef $env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $env(VIEW_SDC)
    write_timing_model -library_name $env(TOP)_$env(CORNER) $out
  }

  sdc {
    read_spef $env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $env(VIEW_SDC)
    write_sdc $out
  }

  default {
    puts stderr "no view named $env(VIEW)"
    exit 1
  }
}
