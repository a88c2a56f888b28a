# Monchiquite-L2 slice: sign-off configuration

include = ["signoff/l2_slice.limits.toml", "signoff/l2_slice.coverage.toml"]
design = "designs/l2_slice.json"

[files]
synth = "build/l2_slice/synth.v"
def = "build/l2_slice/eco.def"
gds = "build/l2_slice/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/l2_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2_slice.shift.sdc"]

# Port budgets derived from the top's floorplan in *Monchiquite-L2 timing budgets*. Every functional port is
# registered on both sides, so each budget is the spine register's share of the cycle. Scan data pass the top
# without a register and get 600 ps in functional mode. The first entry that matches a port binds it, so the scan
# entries for shift come ahead of the general one, and shift keeps the functional budgets for functional ports.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.22]
output_ns = [0.0, 0.14]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The allowed range of line buffers: the races and writes runs again at 4 and 6 buffers, through the define that
# sets the slice's default (a bench may not override a parameter). Sign-off counts them in coverage and mutants.
[[extra_bench]]
top = "l2_slice_tb"
files = ["tb/macros/l2_fault_pkg.sv", "tb/macros/fakeram7_64x256.sv", "tb/macros/fakeram_256x128.sv", "tb/macros/fakeram_256x64.sv", "tb/macros/fakeregfile_64x64.sv", "tb/macros/l2_macro_array.sv", "tb/ref/l2_ref_pkg.sv", "tb/l2_slice_tb.sv"]
plusargs = ["+test=races", "+test=writes"]
defines = { L2_SLICE_LINE_BUFFERS = "4" }

[[extra_bench]]
top = "l2_slice_tb"
files = ["tb/macros/l2_fault_pkg.sv", "tb/macros/fakeram7_64x256.sv", "tb/macros/fakeram_256x128.sv", "tb/macros/fakeram_256x64.sv", "tb/macros/fakeregfile_64x64.sv", "tb/macros/l2_macro_array.sv", "tb/ref/l2_ref_pkg.sv", "tb/l2_slice_tb.sv"]
plusargs = ["+test=races", "+test=writes"]
defines = { L2_SLICE_LINE_BUFFERS = "6" }

# kit macros, simulated by the project's models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/l2_fault_pkg.sv", "tb/macros/l2_macro_array.sv", "tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/l2_fault_pkg.sv", "tb/macros/l2_macro_array.sv", "tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/l2_fault_pkg.sv", "tb/macros/l2_macro_array.sv", "tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/l2_fault_pkg.sv", "tb/macros/l2_macro_array.sv", "tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by placement after global placement, while the RTL declares the scan ports and ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer and its clock gates take scan_en as test enable, so test_mode is only carried on the port list that the interface fixes for both levels"

# Power on the power virus, which is the production test window of the workload run. macro_mw is the
# specification's estimate per macro at one access per cycle less what the macro's Liberty already gives at
# 1.066 GHz (clock pin and leakage, 3.00 mW for a single-clock SRAM and 5.88 mW for the two-clock register file),
# and nothing is added where Liberty gives more (the check and state macros).
[power]
mode = "func"
workload = "test=workload"
from_ns = "prodtest_start_ns"
to_ns = "prodtest_end_ns"
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_64x256 = 1.0
