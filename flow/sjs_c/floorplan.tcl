# The outline comes from the band plan, not from a utilization: sjs's width and 249 rows.
set core_aspect 1.731
set core_utilization 0.62

# The south band east of the window store takes logic, since the rows over the window store hold only the
# registers at its pins.
set south_east_density 0

# sjs's north and engine bands; the south band 21 rows lower, with the window store on the core's edge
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
