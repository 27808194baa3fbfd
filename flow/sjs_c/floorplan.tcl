# The outline comes from the band plan, not from a utilization: sjs's width and 249 rows.
set core_aspect 1.731
set core_utilization 0.62

# The south band east of the window store holds no logic through global placement, as in sjs: open or
# bounded, it took engine cells or pushed the window store's cells into the engine band (run r41).
set south_east_density 0

# the window store on the core's edge in place of sjs's 8 rows above it, the south strip and the engine band
# at sjs's heights, and a north band of 47 rows in place of 60
set macro_rows {
  u_sweep0.u_ram 146
  u_sweep1.u_ram 146
  u_twiddle.u_ram 123
  u_reference.u_ram 123
  u_work0.u_ram 47
  u_work1.u_ram 47
  u_window.u_ram 0
}

# The trial global route at this outline, with release 2.1's netlist at 0.620, had no overflow.
set utilization_tolerance 0.005
