# Lodos-TU slice sign-off
include = "signoff/lodos_slice.limits.toml"
design = "designs/lodos_slice.json"

[files]
synth = "build/lodos_slice/synth.v"
def = "build/lodos_slice/final.def"
gds = "build/lodos_slice/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/lodos_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lodos_slice_shift.sdc"]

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

[[allow]]
what = "unread_input"
names = ["ctl_leak"]
reason = "Only the final revision reads the leakage shift. The base keeps the port so that both revisions have the same pins."
