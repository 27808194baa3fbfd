read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
# the patch session's DEF holds the wiring of the changed nets alone
read_def $env(DEF)

# the cells on the changed nets, with a margin
set block [ord::get_db_block]
set xs {}
set ys {}
set list [open $env(CHANGED_NETS)]
while {[gets $list line] >= 0} {
  foreach iterm [[$block findNet [lindex $line 0]] getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
close $list
set units [$block getDbUnitsPerMicron]
set margin 20
set area [list [expr {[tcl::mathfunc::min {*}$xs] / double($units) - $margin}] \
  [expr {[tcl::mathfunc::min {*}$ys] / double($units) - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] / double($units) + $margin}] \
  [expr {[tcl::mathfunc::max {*}$ys] / double($units) + $margin}]]
save_image -area $area -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(IMAGE)
