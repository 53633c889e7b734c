# Lodos-TU top sign-off, final revision
include = "signoff/lodos_tu.limits.toml"
design = "eco/leak/lodos_tu.json"

[files]
synth = "build/leak/lodos_tu/synth.v"
def = "build/leak/lodos_tu/final.def"
gds = "build/leak/lodos_tu/final.gds"

# The final revision is laid out again on the base's outline, pins and slice places
[frozen]
start = "build/lodos_tu/final.def"
keep = ["outline", "pins", "pin_order"]
reason = "the leakage ECO changes the slices and the configuration decoder, and keeps the outline and every pin of the base revision"

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

# The final slice's own sign-off run, which the level check reads
[[macro]]
name = "lodos_slice"
lef = "build/leak/lodos_slice/lodos_slice.lef"
gds = "build/leak/lodos_slice/final.gds"
lib = { slow = "build/leak/lodos_slice/lodos_slice_slow.lib", typical = "build/leak/lodos_slice/lodos_slice_typical.lib", fast = "build/leak/lodos_slice/lodos_slice_fast.lib" }
report = "build/signoff/lodos_slice_leak/report.json"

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
