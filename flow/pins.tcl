# pins from the pin-order file, spread evenly along their edge
set block [ord::get_db_block]
set order {}
set handle [open $env(FLOW_DIR)/pins.order]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line edge name
  if {[$block findBTerm $name] eq "NULL"} {
    fail "pin $name of the pin order is no port"
  }
  dict lappend order $edge $name
}
close $handle

set listed [concat {*}[dict values $order]]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $listed} {
    fail "port [$bterm getName] is missing from the pin order"
  }
}

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
dict for {edge names} $order {
  set y [expr {$edge eq "north" ? $die_y1 : $die_y0}]
  set start [expr {$die_x0 + $pin_corner_keepout}]
  set span [expr {$die_x1 - $die_x0 - 2 * $pin_corner_keepout}]
  if {$edge eq "south"} {
    lassign $south_pin_span start end
    set span [expr {$end - $start}]
  }
  set pitch [expr {$span / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    set x [expr {$start + $index * $pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}
