yosys -import

set top $::env(LEVEL)
set out_dir $::env(LEVEL_DIR)
set kit_dir $::env(KIT_DIR)

# LIBRARIES
set cell_libs {}
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend cell_libs {*}[glob $kit_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib]
  }
}
set macro_libs {}
foreach macro $::env(MACROS) {
  lappend macro_libs $kit_dir/$macro.lib
}
foreach lib $cell_libs {
  read_liberty -lib $lib
}

# Every memory model is read as a black box, because the top also reads the slice's RTL
# before it makes the slice itself a black box
foreach lib [glob $kit_dir/fake*.lib] {
  read_liberty -lib $lib
}

# Weak cells and the scan flops stay out of mapping. DFFHQx4 has no scan twin.
set dont_use {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*} {
  lappend dont_use -dont_use $cell
}

# READ
# A hardened block stays a black box, and only its ports are read
set blackboxes {}
foreach block $::env(HARD_BLOCKS) {
  lappend blackboxes --blackboxed-module $block
}
read_slang {*}$::env(RTL_FILES) --top $top {*}$blackboxes
hierarchy -check -top $top

# GENERIC SYNTHESIS
# Assertions and prints serve simulation only
chformal -remove
delete {t:$print}
synth -top $top -flatten -run :fine
synth -top $top -run fine:check -noabc
opt_clean -purge

# Flops take the name of the net that they drive, for equivalence and scan
splitnets
yosys rename -wire t:*DFF*

# MAPPING
set flop_lib [lindex [glob $kit_dir/asap7sc7p5t_SEQ_[lindex $::env(SYNTH_VT) 0]_SS_*.lib] 0]
dfflibmap -liberty $flop_lib {*}$dont_use
opt -purge

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -D $::env(SYNTH_PERIOD_PS) {*}$liberty_args {*}$dont_use
opt_clean -purge

# CLEANUP
# OpenROAD reads no parameters on an instance, and the hardened block is built at its default size
foreach block $::env(HARD_BLOCKS) {
  setparam -unset NUM_SOURCES t:$block
}
set tie_vt [regsub {VT$} [lindex $::env(SYNTH_VT) 0] {}]
# Tie cells come last, because insbuf drives kept wires that hold a constant from the constant
# itself, which OpenROAD reads as a ground net that the router refuses
setundef -zero
insbuf -buf BUFx2_ASAP7_75t_$tie_vt A Y
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tie_vt H -locell TIELOx1_ASAP7_75t_$tie_vt L
opt_clean -purge
check -assert

tee -o $out_dir/synth_stat.txt stat {*}$liberty_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
