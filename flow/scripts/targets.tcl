package require json

read_db $::env(TARGETS_DB)
source flow/scripts/kit.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {ok message} {
  if {$ok} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc info_line {message} {
  puts "info  $message"
}

# A bad case edits the database in memory here, never on disk
if {[info exists ::env(TARGETS_PATCH)] && $::env(TARGETS_PATCH) ne ""} {
  source $::env(TARGETS_PATCH)
}

# PARASITICS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[info exists ::env(TARGETS_SPEF)] && $::env(TARGETS_SPEF) ne ""} {
  if {![file exists $::env(TARGETS_SPEF)]} {
    puts "FAIL  parasitics: $::env(TARGETS_SPEF) does not exist"
    exit 1
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(TARGETS_SPEF)
  }
  info_line "database $::env(TARGETS_DB), extracted parasitics from $::env(TARGETS_SPEF)"
} else {
  source flow/scripts/rc.tcl
  estimate_parasitics -placement
  info_line "database $::env(TARGETS_DB), no SPEF given, so wires are estimated from placement"
}

# STANDARD CELLS
# Fill, decap and tap cells are left out of every count, as are macros and hardened blocks
set cells 0
set cell_area 0.0
set vt_cells [dict create LVT 0 RVT 0 SLVT 0]
set vt_area [dict create LVT 0.0 RVT 0.0 SLVT 0.0]
# repair_timing -hold names each buffer that it inserts hold<N>. An ECO that names its own hold
# cells otherwise passes their pattern in TARGETS_HOLD_NAMES.
set hold_names {^hold[0-9]+$}
if {[info exists ::env(TARGETS_HOLD_NAMES)] && $::env(TARGETS_HOLD_NAMES) ne ""} {
  set hold_names $::env(TARGETS_HOLD_NAMES)
}
set hold_cells 0
set hold_area 0.0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
      || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
    puts "FAIL  cells: [$inst getName] is a $name, no standard cell of the kit"
    exit 1
  }
  set vt [dict get {R RVT L LVT SL SLVT} $flavor]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  dict incr vt_cells $vt
  dict set vt_area $vt [expr {[dict get $vt_area $vt] + $area}]

  if {[regexp $hold_names [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters $name
  }
}
if {$cells == 0} {
  puts "FAIL  cells: the database holds no standard cell"
  exit 1
}

# THRESHOLD VOLTAGE
foreach vt {LVT RVT SLVT} {
  info_line [format "%-4s %6d cells (%.1f%%), %8.1f um2 (%.1f%% of cell area)" $vt [dict get $vt_cells $vt] \
    [expr {100.0 * [dict get $vt_cells $vt] / $cells}] [dict get $vt_area $vt] [expr {100.0 * [dict get $vt_area $vt] / $cell_area}]]
}
set slvt_share [expr {100.0 * [dict get $vt_cells SLVT] / $cells}]
check [expr {$slvt_share <= 25.0}] [format "slvt_share: %.1f%% of %d cells are SLVT, at most 25%%" $slvt_share $cells]

# HOLD BUFFERS
info_line "hold buffers found by instance name ($hold_names, as repair_timing -hold names them): $hold_masters"
set hold_share [expr {100.0 * $hold_area / $cell_area}]
check [expr {$hold_share < 10.0}] [format "hold_buffer_share: %d hold buffers, %.1f um2, %.1f%% of %.1f um2 of cell area, under 10%%" \
  $hold_cells $hold_area $hold_share $cell_area]

# CLOCK TRANSITION
# Every load pin of every clock net, at SS. Slew is not derated, and insertion below is read with
# the derates taken off, so that it is the tree's own delay.
unset_timing_derate
set slow [sta::find_scenes slow]
set clock_nets [sta::find_all_clk_nets]
set worst [dict create]
set over_aim 0
set over_limit {}
set clock_pins 0
set unresolved {}
foreach db_net $clock_nets {
  set net [get_nets -quiet [$db_net getName]]
  if {$net eq ""} {
    lappend unresolved [$db_net getName]
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![$pin is_load]} {
      continue
    }
    set slew 0.0
    foreach vertex [$pin vertices] {
      if {$vertex eq "NULL"} {
        continue
      }
      foreach edge {rise fall} {
        set value [$vertex slew_scenes_string $edge $slow max 0 4]
        if {![string is double -strict $value]} {
          puts "FAIL  clock_targets: no slew at SS on [get_full_name $pin] ($value)"
          exit 1
        }
        set slew [expr {max($slew, $value)}]
      }
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set class [expr {[$master getName] in $::env(HARD_BLOCKS) ? "block" : "macro"}]
    } elseif {[string match ICG* [$master getName]]} {
      set class "clock gate"
    } elseif {[get_property $pin is_register_clock]} {
      set class "register"
    } else {
      set class "tree"
    }
    incr clock_pins
    if {![dict exists $worst $class] || $slew > [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slew [get_full_name $pin]]
    }
    if {$slew > 90.0} {
      incr over_aim
    }
    if {$slew > 100.0} {
      lappend over_limit [get_full_name $pin]
    }
  }
}
if {[llength $unresolved] > 0} {
  puts "FAIL  clock_targets: [llength $unresolved] clock nets not found by the timer ([lrange $unresolved 0 2])"
  exit 1
}
if {$clock_pins == 0} {
  puts "FAIL  clock_targets: no clock net found"
  exit 1
}
foreach class {register "clock gate" macro block tree} {
  if {[dict exists $worst $class]} {
    lassign [dict get $worst $class] slew pin
    info_line [format "clock transition at SS, worst %-10s pin %.1f ps (%s)" $class $slew $pin]
  }
}
info_line "$over_aim of $clock_pins clock pins over the tree's aim of 90 ps at SS"
info_line "the 60 ps at the typical corner is not measured here: the sign-off command's clocks check judges it"
set message [format "clock_targets: %d of %d pins on %d clock nets over 100 ps at SS" [llength $over_limit] $clock_pins [llength $clock_nets]]
if {[llength $over_limit] > 0} {
  append message " ([lrange $over_limit 0 2])"
}
check [expr {[llength $over_limit] == 0}] $message

# PORT REGISTERS
# A register whose D, Q or QN reaches a port through buffers and inverters alone
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL"}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc port_registers {term} {
  set found {}
  set net [$term getNet]
  if {$net eq "NULL"} {
    return $found
  }
  if {[$term getIoType] eq "INPUT"} {
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
      set following {}
      foreach current $frontier {
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
          } elseif {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend following [$output getNet]
              }
            }
          }
        }
      }
      set frontier $following
    }
  } else {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[is_register $inst] && [[$driver getMTerm] getName] in {Q QN}} {
        lappend found $inst
        break
      }
      if {![is_repeater $inst]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  return $found
}

set groups [dict get {
  rseq_slice {crossbar {xbar_*} egress {egress_*} "config and status" {cfg_* stat_*}}
  rseq_top {plane {plane*} egress {egress*} register {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}}
} $::env(LEVEL)]
dict for {group patterns} $groups {
  set registers {}
  set ports 0
  set registered 0
  foreach term [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]]} {
        set found [port_registers $term]
        lappend registers {*}$found
        incr ports
        incr registered [expr {[llength $found] > 0}]
        break
      }
    }
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] == 0} {
    check 0 "clock_targets: no port register found for the $group ports ($patterns)"
    continue
  }
  set insertions {}
  set unclocked {}
  # The latest rising-edge arrival over both corners is the SS one, since both read the same wires
  foreach inst $registers {
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e6 || $arrival > 1e6} {
      lappend unclocked [$inst getName]
      continue
    }
    lappend insertions [list $arrival [$inst getName]]
  }
  if {[llength $unclocked] > 0} {
    check 0 "clock_targets: [llength $unclocked] $group port registers have no clock arrival ([lrange $unclocked 0 2])"
    continue
  }
  set insertions [lsort -real -index 0 $insertions]
  lassign [lindex $insertions 0] early early_name
  lassign [lindex $insertions end] late late_name
  info_line [format "insertion at SS, %s port registers (%d, at %d of %d ports): max %.1f ps (%s), min %.1f ps (%s), spread %.1f ps" \
    $group [llength $insertions] $registered $ports $late $late_name $early $early_name [expr {$late - $early}]]
}

# IR DROP
# The drop of each rail at the slice and at the top adds, since the slice's rails hang on the top's.
# Each figure comes from the sign-off command's whole run of its level on the database now built.
set rails [dict create]
set ir_ok 1
foreach {level report} [list rseq_slice $::env(TARGETS_SLICE_REPORT) rseq_top $::env(TARGETS_TOP_REPORT)] {
  if {![file exists $report]} {
    check 0 "ir_summed: $report, the whole sign-off run of $level, does not exist"
    set ir_ok 0
    continue
  }
  set stream [open $report]
  set run [json::json2dict [read $stream]]
  close $stream
  if {[dict get $run top] ne $level || [llength [dict get $run not_run]] > 0} {
    check 0 "ir_summed: $report is no whole sign-off run of $level ([dict get $run top], left out: [dict get $run not_run])"
    set ir_ok 0
    continue
  }
  set database build/$level/final.odb
  if {![dict exists $run inputs $database] || ![file exists $database]
      || [lindex [exec sha256sum $database] 0] ne [dict get $run inputs $database]} {
    check 0 "ir_summed: $report was not run on the $database that is now built"
    set ir_ok 0
    continue
  }
  if {![dict exists $run checks ir items]} {
    check 0 "ir_summed: $report holds no ir check"
    set ir_ok 0
    continue
  }
  set items [dict get $run checks ir items]
  set drops 0
  foreach item $items {
    if {![regexp {^drop/(.+)$} [dict get $item name] -> rail]} {
      continue
    }
    if {[dict get $item status] eq "error" || ![regexp {^([0-9.eE+-]+) %} [dict get $item text] -> share]} {
      check 0 "ir_summed: $level gives no drop for $rail ([dict get $item text])"
      set ir_ok 0
      continue
    }
    dict set rails $rail $level $share
    info_line "static drop of $rail at $level: $share% ([dict get $item text])"
    incr drops
  }
  if {$drops == 0} {
    check 0 "ir_summed: $report holds no drop figure (ir: [dict get $run checks ir status], [dict get [lindex $items 0] text])"
    set ir_ok 0
  }
}
if {$ir_ok} {
  dict for {rail shares} $rails {
    if {![dict exists $shares rseq_slice] || ![dict exists $shares rseq_top]} {
      check 0 "ir_summed: $rail has a drop at [dict keys $shares] only"
      continue
    }
    set total [expr {[dict get $shares rseq_slice] + [dict get $shares rseq_top]}]
    check [expr {$total < 3.0}] [format "ir_summed: %s drops %.3g%% at the slice and %.3g%% at the top, %.3g%% in all, under 3%%" \
      $rail [dict get $shares rseq_slice] [dict get $shares rseq_top] $total]
  }
}

puts "targets $::env(LEVEL): $failures failures"
exit [expr {$failures > 0}]
