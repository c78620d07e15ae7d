include = "signoff/rseq_top.limits.toml"
name = "rseq_top-$variant"
design = "design.json"
patience = 4

[vars]
variant = "a0"

[files]
synth = "build/rseq_top/synth.v"
odb = "build/rseq_top/final.odb"
gds = "build/rseq_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/rseq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rseq_top_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "rseq_slice"
lef = "build/rseq_slice/rseq_slice.lef"
gds = "build/rseq_slice/final.gds"
lib = { slow = "build/rseq_slice/rseq_slice_slow.lib", typical = "build/rseq_slice/rseq_slice_typical.lib", fast = "build/rseq_slice/rseq_slice_fast.lib" }

[power]
macro_mw = { fakeregfile_64x64 = 2.0 }

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after the floorplan and global placement"

# scan ports in functional mode: the SDC gives them half the period, as any other port of the core
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# clocks and resets are driven by the chip's clock and reset buffers
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*rst_n"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# in scan shift every other port is held by the tester at 40% of the shift period
[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
