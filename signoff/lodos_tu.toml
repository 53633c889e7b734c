# Lodos-TU top sign-off
include = "signoff/lodos_tu.limits.toml"
design = "design.json"

[files]
synth = "build/lodos_tu/synth.v"
def = "build/lodos_tu/final.def"
gds = "build/lodos_tu/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

[[macro]]
name = "lodos_slice"
lef = "build/lodos_slice/lodos_slice.lef"
gds = "build/lodos_slice/final.gds"
lib = { slow = "build/lodos_slice/lodos_slice_slow.lib", typical = "build/lodos_slice/lodos_slice_typical.lib", fast = "build/lodos_slice/lodos_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/lodos_tu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lodos_tu_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps flops for scan flops after the floorplan and stitches the chains after global placement"
