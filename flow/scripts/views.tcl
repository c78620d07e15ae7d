set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set level_dir $::env(LEVEL_DIR)
set corner $::env(VIEW_CORNER)
read_db $::env(VIEW_SOURCE)

# LIBERTY
# One corner a session, because with several loaded every view gets the slow clock-to-output
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach file [lsort [glob $kit/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib]] {
    if {[string match *_250407.lib $file]} {
      continue
    }
    read_liberty $file
  }
}
foreach macro $::env(MACROS) {
  read_liberty $kit/$macro.lib
}
source flow/scripts/rc.tcl

# CONSTRAINTS
# The model would count each port's driving cell into every arc, and the top drives the pins from
# its own cells, so the views are timed from a copy of the SDC without set_driving_cell
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
# The clock is propagated, so that the model's arcs count through the slice's own tree. The top
# takes the tree's delay out of every arc again while its clock is ideal, and with an ideal clock
# here each slice input was required, and each output arrived, that much too early at the top.
set ::clock_tree_built 1
set source [open $::env(SDC_FILE)]
set view_sdc $level_dir/views_$corner.sdc
set copy [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $view_sdc

# PARASITICS
if {$routed} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# TIMING MODEL
# The clock port gets no transition of its own, since the top drives it from its own tree
set_input_transition 0 [get_ports clk]
write_timing_model -library_name rseq_slice_$corner $level_dir/rseq_slice_$corner.lib

# ABSTRACT
# The M6 bands are kept open in the abstract, so the top may route through them. Only the
# band blockages are dropped, and only in this session.
if {$corner eq "slow"} {
  set block [ord::get_db_block]

  # CUTS AT THE PIN EDGE
  # write_abstract_lef writes no cut layers, so the top put its V4 cuts within 33 nm of the
  # slice's own along the pin edge (61 V4 spacing markers in run 5's DRC). Every cut within two
  # microns of the edge is written into the abstract's obstructions after it.
  set die [$block getDieArea]
  set reach [expr {[$die yMin] + 2000}]
  set cuts [dict create]
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set walker [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $walker begin [$net getWire]
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $item]} {
        set shape [$item cget -shape]
        if {![$shape isVia]} {
          continue
        }
        set point [$item cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          set y_low [expr {[$point getY] + [$box yMin]}]
          if {[$layer getType] eq "CUT" && $y_low < $reach} {
            dict lappend cuts [$layer getName] [list [expr {[$point getX] + [$box xMin]}] $y_low \
              [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
          }
        }
      }
    }
  }

  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
      odb::dbObstruction_destroy $obstruction
    }
  }

  # A pin's own M4 and M5 wires that start within a micron of the pin edge go whole into the pin,
  # and the rest of its wires into the obstructions. The slice's clock net left its pin by a via
  # just behind it and ran along the edge on M4, so that as obstructions its wires covered the pin
  # and the top found no access point (DRT-0073). Lower layers stay obstructions: as pin shapes
  # among the slice's cells they drew access points that the top could not route out of
  # (DRT-0255). A pin cut at the micron line ended against its own wire's obstruction, and the
  # top's router read that as an end-of-line keep-out, and lower-layer pieces inside the micron
  # were left out of the abstract, so the top routed M3 over them and shorted in the GDS.
  set strip [expr {[[$block getDieArea] yMin] + 1000}]
  set widened 0
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set pieces {}
    set walker [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $walker begin [$net getWire]
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $item]} {
        set shape [$item cget -shape]
        if {[$shape isVia]} {
          set point [$item cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          foreach box [$via getBoxes] {
            lappend pieces [list [$box getTechLayer] \
              [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
              [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
          }
        } else {
          lappend pieces [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    odb::dbWire_destroy [$net getWire]
    set pin [lindex [$term getBPins] 0]
    set taken {}
    set rest {}
    foreach piece $pieces {
      lassign $piece layer x_low y_low x_high y_high
      if {$y_low < $strip && [$layer getName] in {M4 M5}} {
        lappend taken $piece
      } else {
        lappend rest $piece
      }
    }
    # An M4 or M5 piece that starts within two microns of the edge and touches a piece of the pin
    # on its own layer joins the pin too, so that no pin ends inside or against an obstruction of
    # its own net. In run 5 the pin egress_cell[78] ended at 1.176 um inside its own via's M5 pad
    # (1.141 to 1.187 um) as an obstruction, and the top's router marked end-of-line keep-outs
    # there on both lower slices.
    set joined 1
    while {$joined} {
      set joined 0
      set left {}
      foreach piece $rest {
        lassign $piece layer x_low y_low x_high y_high
        set touches 0
        if {[$layer getName] in {M4 M5} && $y_low < $strip + 1000} {
          foreach pin_piece $taken {
            lassign $pin_piece pin_layer pin_x_low pin_y_low pin_x_high pin_y_high
            if {$pin_layer eq $layer && $x_low <= $pin_x_high && $x_high >= $pin_x_low \
                && $y_low <= $pin_y_high && $y_high >= $pin_y_low} {
              set touches 1
              break
            }
          }
        }
        if {$touches} {
          lappend taken $piece
          set joined 1
        } else {
          lappend left $piece
        }
      }
      set rest $left
    }
    foreach piece $taken {
      lassign $piece layer x_low y_low x_high y_high
      odb::dbBox_create $pin $layer $x_low $y_low $x_high $y_high
      incr widened
    }
    foreach piece $rest {
      lassign $piece layer x_low y_low x_high y_high
      odb::dbObstruction_create $block $layer $x_low $y_low $x_high $y_high
    }
  }
  puts "abstract: $widened wire shapes near the pin edge taken into their pins"
  write_abstract_lef $level_dir/rseq_slice.lef

  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set obstructions {}
  dict for {layer boxes} $cuts {
    lappend obstructions "    LAYER $layer ;"
    foreach box [lsort -unique $boxes] {
      lassign $box x_low y_low x_high y_high
      lappend obstructions [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {($x_low - [$die xMin]) / $scale}] [expr {($y_low - [$die yMin]) / $scale}] \
        [expr {($x_high - [$die xMin]) / $scale}] [expr {($y_high - [$die yMin]) / $scale}]]
    }
  }
  set file [open $level_dir/rseq_slice.lef]
  set lines [split [read $file] "\n"]
  close $file
  set macro_end [lsearch -exact $lines "END rseq_slice"]
  if {$macro_end < 1 || [lindex $lines [expr {$macro_end - 1}]] ne "  END"} {
    error "abstract: no obstruction section before END rseq_slice"
  }
  set lines [linsert $lines [expr {$macro_end - 1}] {*}$obstructions]
  set file [open $level_dir/rseq_slice.lef w]
  puts -nonewline $file [join $lines "\n"]
  close $file
  puts "abstract: [expr {[llength $obstructions] - [dict size $cuts]}] cuts near the pin edge written as obstructions"
}
