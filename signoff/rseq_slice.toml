include = "signoff/rseq_slice.limits.toml"
name = "rseq_slice-$variant"
design = "designs/rseq_slice.json"

[vars]
variant = "a0"

[files]
synth = "build/rseq_slice/synth.v"
odb = "build/rseq_slice/final.odb"
gds = "build/rseq_slice/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/rseq_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rseq_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeregfile_128x64 = 3.0 }

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after the floorplan and global placement"

# every slice port is registered inside, so each side of the boundary gets half the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# the slice takes its reset already synchronized and registered from the top, so it has no
# synchronizer for test_mode to bypass; the port keeps one test interface for every level
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no reset synchronizer inside the slice for test_mode to bypass"
