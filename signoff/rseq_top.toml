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
lib = { slow = "build/rseq_slice/rseq_slice_slow.lib", fast = "build/rseq_slice/rseq_slice_fast.lib" }

[power]
macro_mw = { fakeregfile_64x64 = 2.0 }

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after the floorplan and global placement"
