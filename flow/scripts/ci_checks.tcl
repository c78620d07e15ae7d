read_db $::env(CHECK_DB)
source flow/scripts/kit.tcl
source flow/scripts/rc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {check message} {
  global failures
  puts "FAIL $check: $message"
  lappend failures $check
}

# A bad case edits the database in memory here, never on disk
if {[info exists ::env(CHECK_PATCH)] && $::env(CHECK_PATCH) ne ""} {
  source $::env(CHECK_PATCH)
}

# CONSTRAINTS
# OpenSTA only warns when a name in the SDC matches nothing, so every warning while the SDC
# is read counts as a failure.
utl::teeStringBegin
set read_error [catch {read_sdc $::env(SDC_FILE)} message]
set sdc_log [utl::teeStringEnd]
if {$read_error} {
  fail unmatched "read_sdc stopped: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {\[WARNING (STA-[0-9]+)\]} $line]} {
    fail unmatched [string trim $line]
  }
}

# ENDPOINTS
if {![info exists ::env(CHECK_ENDPOINTS)] || $::env(CHECK_ENDPOINTS)} {
  # Every class of check_setup counts. An output port without an output delay is no endpoint at
  # all, so -unconstrained_endpoints alone does not see it.
  utl::teeStringBegin
  check_setup -verbose
  set setup_log [utl::teeStringEnd]
  foreach line [split $setup_log "\n"] {
    if {[string match Warning:* $line]} {
      fail unconstrained [string trim $line]
    }
  }

  # Port paths without a budget
  foreach port [all_outputs] {
    utl::redirectStringBegin
    report_checks -unconstrained -to $port -format end
    if {[regexp {\(output\)\s+INF} [utl::redirectStringEnd]]} {
      fail unconstrained "output [get_full_name $port] has no output delay"
    }
  }
  foreach port [all_inputs -no_clocks] {
    set net [$block findNet [get_full_name $port]]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    utl::redirectStringBegin
    report_checks -from $port -format end
    if {[string match "*No paths found*" [utl::redirectStringEnd]]} {
      fail unconstrained "input [get_full_name $port] starts no timed path"
    }
  }
}

# MACROS
# Each macro is fixed, inside the core, on the manufacturing grid and clear of the others
set core [$block getCoreArea]
set grid [expr {max(1, [[$block getTech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail macro "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macro "$name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail macro "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail macro "$name is rotated ([$inst getOrient])"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fail macro "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "ci_checks: [llength $macros] macros"

# SUPPLY
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "ci_checks: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
if {$unconnected > 0} {
  fail supply "$unconnected supply pins have no net"
}
# Standard cells are not on rows yet, so the grid check covers the fixed taps and macros
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail supply "check_power_grid -net $net: $message"
  }
}

if {[llength $failures] > 0} {
  puts "ci_checks: [llength $failures] failures ([lsort -unique $failures])"
  exit 1
}
puts "ci_checks: clean"
