read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
# the patch session's DEF holds the wiring of the changed nets alone
read_def $env(DEF)
save_image -area $env(AREA) -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(IMAGE)
