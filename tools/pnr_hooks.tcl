# the checks by which a layout stage ends under the run record

# up to placement no message is let through
proc early_stage_checks {checks} {
  check_run $checks
}

# From the clock tree on, STA-1556 only says that a report without a scene reads the first, which is the
# slow corner here, and DRT-9890 that the router has no step for the LEF's enclosure preferences, density
# and current rules, which the sign-off decks check.
proc stage_checks {checks} {
  check_run -allow {STA-1556 DRT-9890} $checks
}

# repairs that trade area for period more readily than the tool's default, where the core has room
proc favour_period {percent} {
  set_opt_config -area_per_period $percent -effort high
}
