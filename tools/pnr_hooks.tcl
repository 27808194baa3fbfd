# the checks by which a layout stage ends under the run record
# STA-1556 only says that a report without a scene reads the first, which is the slow corner here.
proc stage_checks {checks} {
  check_run -allow {STA-1556} $checks
}
