# Over the slices the top has only M7 and the M6 bands, and the spine's horizontal buses run on
# M4 and M6 over the VOQ macros, so those layers keep nearly all their tracks. M2 is left to
# the cells' pins.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.05
# M5 keeps all its tracks. The gcells at the northern slices' pin edges have one to five M5
# tracks, one for each pin, and 5% taken off that rounded each down by one: three of them
# overflowed by one, and the global route ended in congestion (GRT-0116).
set_global_routing_layer_adjustment M5 0.0
set_global_routing_layer_adjustment M6-$::env(TOP_LAYER) 0.05
# The gcell row along a slice's pin edge lies mostly over the slice, where the abstract's pin
# strip shows gaps on the horizontal layers. Guides along that row gave the detailed router no
# path out of slice 2's pins (DRT-0255), so the row keeps no horizontal capacity there. A guide
# that came down on M7 over the slice into that row failed alike, so M7 goes too.
set ::pin_edge_rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "rseq_slice"} {
    continue
  }
  set box [$inst getBBox]
  set clock_pin [[$inst findITerm clk] getBBox]
  set x_low [expr {[$box xMin] / 1000.0}]
  set x_high [expr {[$box xMax] / 1000.0}]
  if {[$clock_pin yMin] - [$box yMin] < [$box yMax] - [$clock_pin yMax]} {
    set y_low [expr {[$box yMin] / 1000.0}]
  } else {
    set y_low [expr {[$box yMax] / 1000.0 - 1.0}]
  }
  lappend ::pin_edge_rows [list $x_low $y_low $x_high [expr {$y_low + 1.0}]]
  foreach layer {M2 M4 M6 M7} {
    set_global_routing_region_adjustment [list $x_low $y_low $x_high [expr {$y_low + 1.0}]] \
      -layer $layer -adjustment 1.0
  }
  if {$y_low > [$box yMin] / 1000.0} {
    set south_edge [$box yMax]
  }
}
# Even so, the detailed router placed a guide's entry into that row at y = 97.744 um, inside
# slice 2's pin strip, and found no path from it (DRT-0255). The gcell grid is moved so that the
# southern slices' pin edge is a gcell boundary. The gcells are 3.99 um high on this floorplan,
# and the northern slices' edge then lies 0.45 um inside a spine gcell.
set grid_args [list -grid_origin [list 0 [expr {$south_edge % 3990}]]]

# Stops the stage unless every gcell that the global route left with overflow lies within a gcell
# of a slice's pin-edge row, and there are at most $limit of them. The report lists one
# "bbox = (x1, y1) - (x2, y2)" line for each.
proc check_pin_edge_overflow {report limit} {
  if {![file exists $report]} {
    puts "global route: no overflow"
    return
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
  set count [regexp -all {violation type} $text]
  if {[llength $boxes] != 5 * $count} {
    error "global route: [expr {[llength $boxes] / 5}] boxes read for $count overflows in $report"
  }
  set outside 0
  foreach {all x1 y1 x2 y2} $boxes {
    set near 0
    foreach row $::pin_edge_rows {
      lassign $row rx1 ry1 rx2 ry2
      if {$x2 > $rx1 && $x1 < $rx2 && $y2 > $ry1 - 4.0 && $y1 < $ry2 + 4.0} {
        set near 1
      }
    }
    if {!$near} {
      puts "global route: overflow away from the pin edges at ($x1, $y1) - ($x2, $y2)"
      incr outside
    }
  }
  puts "global route: $count gcells left with overflow, $outside away from the slices' pin edges"
  if {$outside > 0 || $count > $limit} {
    error "global route: overflow beyond the slices' pin edges or more than $limit gcells"
  }
}
