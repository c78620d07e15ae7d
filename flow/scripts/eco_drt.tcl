# Detailed route of an ECO round, in a session of its own so that the round can start it again.
# Reads DRT_DB (globally routed, fillers placed), takes the wires off every signal net at the cells
# in DRT_OPEN and at cells within DRT_REACH um of them, routes in detail, and writes DRT_OUT.
# Clock nets keep their wires, so that the arrivals the round repaired on stand, unless a cell is
# also in DRT_OPEN_CLOCK (named by two attempts).
set_thread_count $::env(THREADS)
read_db $::env(DRT_DB)
set block [ord::get_db_block]

set reach [expr {round($::env(DRT_REACH) * [$block getDbUnitsPerMicron])}]
# Each list is a file with one cell name a line, as the router prints it
proc read_names {path} {
  set names {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  close $file
  return $names
}
set clock_names [read_names $::env(DRT_OPEN_CLOCK)]
set names [concat [read_names $::env(DRT_OPEN)] $clock_names]
set boxes {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO route: cell $name named by an earlier attempt is not in [file tail $::env(DRT_DB)]"
  }
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}] [expr {$name in $clock_names}]]
}
set cleared 0
if {[llength $boxes]} {
  set open [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set hit 0
    set clock_open 0
    foreach area $boxes {
      lassign $area x_low y_low x_high y_high clock_area
      if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
        set hit 1
        set clock_open [expr {$clock_open || $clock_area}]
      }
    }
    if {!$hit} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ($clock_open || [$net getSigType] ne "CLOCK")} {
        dict set open [$net getName] $net
      }
    }
  }
  dict for {name net} $open {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
}
puts "ECO route: [llength $names] cells named by earlier attempts, wires of $cleared nets at and within $::env(DRT_REACH) um of them taken off"

detailed_route \
  -output_drc $::env(DRT_REPORT) \
  -droute_end_iter $::env(ROUTE_END_ITER)
write_db $::env(DRT_OUT)
