# Monchiquite-L2 top: sign-off configuration

include = ["signoff/l2_top.limits.toml", "signoff/l2_top.bumps.toml"]
design = "designs/l2_top.json"

[files]
synth = "build/l2_top/synth.v"
def = "build/l2_top/eco.def"
gds = "build/l2_top/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/l2_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2_top.shift.sdc"]

# Ports that the specification's budgets leave open: scan data, resets and clocks, and every port in shift. Scan
# data pass to the slices without a register and get 300 ps in functional mode, which is the floor here. The first
# entry that matches a port binds it, so the scan entries for shift come ahead of the general one.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the hardened slice, placed eight times
[[macro]]
name = "l2_slice"
lef = "build/l2_slice/l2_slice.lef"
gds = "build/l2_slice/final.gds"
lib = { slow = "build/l2_slice/l2_slice.SS.lib", typical = "build/l2_slice/l2_slice.TT.lib", fast = "build/l2_slice/l2_slice.FF.lib" }

# kit macros inside the slice, simulated by the project's models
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
names = ["ahb_htrans[0]"]
reason = "the slave takes NONSEQ and SEQ alike and ignores IDLE and BUSY, so bit 1 of the transfer type alone decides"

[[allow]]
what = "unread_input"
names = ["cl_req_addr[0]", "cl_req_addr[1]", "cl_req_addr[2]", "cl_req_addr[3]", "cl_req_addr[4]"]
reason = "a request carries a whole 32-byte beat whose bytes the strobes select, so the byte address within the beat is not used"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both resets are asynchronous pins, asserted at once and released through a two-flop synchronizer in their own clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode passes the core reset pin around its synchronizers to every domain, so the tester controls reset directly and holds it inactive while shifting"

# AHB request and acknowledge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave*access_request"]
reason = "the request is a level held until the acknowledge returns or either reset drops it, synchronized by two flops in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file*access_ack"]
reason = "the acknowledge is a level held until the request falls, synchronized by two flops in the AHB domain"

# core reset seen from the AHB side
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file*core_ready"]
reason = "the core domain's readiness falls with the core reset and rises only after the AHB side has seen it low and withdrawn its request; a level, synchronized by two flops in the AHB domain (u_core_up)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_up*q"]
reason = "the AHB side's view of the core's readiness returns to the core domain through two flops (u_up_sync), so that the register file serves again only once the AHB side has seen the reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave*access_index", "u_ahb_slave*access_write", "u_ahb_slave*access_wdata"]
reason = "address, direction and write data are loaded on the edge that raises the request and take no reset, so they hold until the next request, which waits for the acknowledge to fall; the core side uses them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file*access_rdata"]
reason = "read data are loaded on the edge that raises the acknowledge and take no reset, so they hold until the next access; the AHB side takes them only once the synchronized acknowledge is seen"

# Power on the power virus, which is the production test window of the workload run, with the slices simulated
# as RTL. The SRAMs lie inside the slices, so their added power comes with the slice's own figure: 81.5 mW from
# the slice's whole sign-off run of its third build (runs/signoff_third.rst). The feed points are the supply
# bumps (signoff/l2_top.bumps.toml).
[power]
mode = "func"
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
macro_mw.l2_slice = 81.5
