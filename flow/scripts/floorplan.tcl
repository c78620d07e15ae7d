# NETLIST
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach view $::env(VIEWS) {
  if {[file extension $view] eq ".lef"} {
    read_lef $view
  }
}
source flow/scripts/kit.tcl
read_verilog $level_dir/synth.v
link_design $level
source flow/scripts/rc.tcl
read_sdc $::env(SDC_FILE)

# CORE SIZE
# The slice is sized from its synthesized area with every flop counted as its scan twin, because
# the swap follows right after the floorplan and utilization is judged on the placed design.
set row_height 0.270
set site_width 0.054
set cell_area 0.0
set macro_area 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match DFFHQNx* [$master getName]]} {
    set area [expr {$area * 1.25}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts "floorplan: cells $cell_area um2, macros $macro_area um2"

set margin 0.54
if {$level eq "rseq_slice"} {
  if {$::env(CORE_SIZE) ne ""} {
    lassign $::env(CORE_SIZE) core_width core_height
  } else {
    set core_area [expr {($cell_area + $macro_area) / $::env(UTILIZATION)}]
    set core_width [expr {sqrt($core_area * $::env(ASPECT))}]
    set core_height [expr {$core_width / $::env(ASPECT)}]
  }
  set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
  set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
  puts [format "floorplan: cells and macros fill %.1f%% of the core" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
} else {
  # The top is built around four slices: two columns with the channel between them and an edge
  # column on each side, and two rows with the spine between them
  set slice [[ord::get_db] findMaster rseq_slice]
  set slice_width [expr {[$slice getWidth] / 1000.0}]
  set slice_height [expr {[$slice getHeight] / 1000.0}]
  # The east column is the wider one, since the egress FIFOs' nets fan out from the spine's east
  # end to port registers along the whole edge, and 10 um there overflowed at global route
  lassign $::env(TOP_EDGE_COLUMN) west_column east_column
  set core_width [expr {2 * $slice_width + $::env(TOP_CHANNEL) + $west_column + $east_column}]
  set core_height [expr {2 * $slice_height + $::env(TOP_SPINE)}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
}
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

write_db $level_dir/floorplan_init.odb
