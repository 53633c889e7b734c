# Lodos-TU slice sign-off, compact derivative of the final revision
include = "signoff/lodos_slice_compact.limits.toml"
design = "eco/leak/lodos_slice.json"

[files]
synth = "build/leak/lodos_slice/synth.v"
def = "build/compact/lodos_slice/final.def"
gds = "build/compact/lodos_slice/final.gds"

# The compact keeps every pin of the final revision on its edge and in its order
[frozen]
start = "build/leak/lodos_slice/final.def"
keep = ["pin_order"]
reason = "the compact derivative has its own outline and pin places, and keeps each pin's edge and order"

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/compact/lodos_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/compact/lodos_slice_shift.sdc"]

# Ceilings of the slice's input minimums, bus by bus
# Each pin's own minimum is in the generated constraints/compact/lodos_slice_input_min.sdc, the compact top's
# earliest arrival there less a margin, and the project's flat timing check holds the top to it. Each ceiling is
# the largest minimum of its group rounded up to 10 ps, so a fragment made from another top may need it raised.
[[timing.port]]
name = ["smp_*"]
modes = ["func", "shift"]
input_ns = [0.01, 0.6]

[[timing.port]]
name = ["err_*"]
modes = ["func", "shift"]
input_ns = [0.06, 0.6]

[[timing.port]]
name = ["ctl_*"]
modes = ["func", "shift"]
input_ns = [0.07, 0.6]

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.06, 0.6]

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
