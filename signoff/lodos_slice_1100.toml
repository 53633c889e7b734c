# Lodos-TU slice sign-off, 1.1 GHz grade of the final revision
include = "signoff/lodos_slice_1100.limits.toml"
design = "eco/leak/lodos_slice.json"

[files]
synth = "build/leak/lodos_slice/synth.v"
def = "build/grade_1100/lodos_slice/final.def"
gds = "build/grade_1100/lodos_slice/final.gds"

# The grade is the final revision's netlist laid out again on the base's outline and pins
[frozen]
start = "build/lodos_slice/final.def"
keep = ["outline", "pins"]
reason = "the 1.1 GHz grade is a drop-in for the 1.0 GHz part, so it keeps the outline and every pin of the base revision"

# The grade's workload is the final revision's, with the bench's clock at the grade's period
[power]
workload = "test=workload,final_revision +period_ns=0.909"

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/grade_1100/lodos_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1100/lodos_slice_shift.sdc"]

# Ceilings of the slice's input minimums, bus by bus
# Each pin's own minimum is in the generated constraints/grade_1100/lodos_slice_input_min.sdc, the top's earliest arrival
# there less a margin, and the project's flat timing check holds the top to it. The sign-off fails a minimum above
# its group's ceiling. The ceilings were set on the minimums of an earlier file and were not lowered when the file
# was made again, so each stands 23 ps or more above the largest minimum of its group in the file in use
# (rst_n at 0.06 ns against 32 ps). A file made from another top may need a ceiling raised.
[[timing.port]]
name = ["err_data*", "ctl_freeze*", "ctl_preset*", "ctl_step*", "ctl_leak*"]
modes = ["func", "shift"]
input_ns = [0.08, 0.6]

[[timing.port]]
name = ["err_lane*", "err_valid", "ctl_start"]
modes = ["func", "shift"]
input_ns = [0.08, 0.52]

[[timing.port]]
name = ["smp_*"]
modes = ["func", "shift"]
input_ns = [0.04, 0.52]

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.06, 0.6]

# Slice ports: the top's side of each crossing at 909 ps, as measured on its layout
[[timing.port]]
name = ["err_data*", "ctl_freeze*", "ctl_preset*", "ctl_step*", "ctl_leak*", "tap_*", "rst_n", "scan_en", "scan_in*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["err_lane*", "err_valid", "ctl_start", "smp_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.52]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 0.6]
load_ff = 36.0

[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps flops for scan flops after the floorplan and stitches the chains after global placement"
