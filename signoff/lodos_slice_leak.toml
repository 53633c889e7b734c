# Lodos-TU slice sign-off, final revision
include = "signoff/lodos_slice.limits.toml"
design = "eco/leak/lodos_slice.json"

[files]
synth = "build/leak/lodos_slice/synth.v"
def = "build/leak/lodos_slice/final.def"
gds = "build/leak/lodos_slice/final.gds"

# The final revision is laid out again on the base's outline and pins
[frozen]
start = "build/lodos_slice/final.def"
keep = ["outline", "pins", "pin_order"]
reason = "the leakage ECO changes the tap update logic, and keeps the outline and every pin of the base revision"

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/final/lodos_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/final/lodos_slice_shift.sdc"]

# Ceilings of the slice's input minimums, bus by bus
# Each pin's own minimum is in the generated constraints/final/lodos_slice_input_min.sdc, the top's earliest arrival
# there less a margin, and the project's flat timing check holds the top to it. The sign-off fails a minimum above
# its group's ceiling. The ceilings were set on the minimums of an earlier file and were not lowered when the file
# was made again, so each stands 32 ps or more above the largest minimum of its group in the file in use
# (rst_n at 0.19 ns against a minimum of -44 ps and err_* at 0.10 ns against 41 ps). A file made from another top
# may need a ceiling raised.
[[timing.port]]
name = ["smp_*"]
modes = ["func", "shift"]
input_ns = [0.04, 0.6]

[[timing.port]]
name = ["err_*"]
modes = ["func", "shift"]
input_ns = [0.1, 0.6]

[[timing.port]]
name = ["ctl_*"]
modes = ["func", "shift"]
input_ns = [0.08, 0.6]

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.19, 0.6]

# Slice ports, 400 ps of each register-to-register crossing
[[timing.port]]
name = ["smp_*", "err_*", "ctl_*", "tap_*", "rst_n", "scan_en", "scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps flops for scan flops after the floorplan and stitches the chains after global placement"
