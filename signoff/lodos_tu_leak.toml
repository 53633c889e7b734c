# Lodos-TU top sign-off, final revision
include = ["signoff/lodos_tu.limits.toml", "signoff/lodos_tu_bumps.toml"]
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

[[allow]]
what = "unread_input"
names = ["w_data[72]", "w_data[73]", "w_data[80]", "w_data[81]", "w_data[88]", "w_data[89]", "w_data[96]", "w_data[97]", "w_data[98]", "w_data[99]", "w_data[100]", "w_data[101]", "w_data[102]", "w_data[103]", "w_data[104]", "w_data[105]", "w_data[106]", "w_data[107]", "w_data[108]", "w_data[109]", "w_data[110]", "w_data[111]"]
reason = "Bits 111 to 96 of a beat carry nothing in any beat kind. Bits 73 to 72, 81 to 80 and 89 to 88 are the two low bits of mode 4's Q and of mode 5's I and Q in an error beat, which the quantizer never reads, and they lie above every sample bit (71 to 0)."
