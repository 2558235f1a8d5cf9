include = "signoff/bushtit_vmc_r13.limits.toml"
name = "bushtit_vmc-r14"
design = "build/r14/design.json"
patience = 3

[files]
synth = "build/r131/syn/bushtit_vmc.v"
def = "build/r14/flow/final.def"
gds = "build/r14/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bushtit_vmc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bushtit_vmc_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# EXTRA BENCH
# Zero products on offsets that lie on a rounding tie, which the locked bench does not send. It compiles release
# 1.0's packages of the model and stimulus, whose reference of the viewport and snap this release keeps; its copies
# use none of the later releases' fields.
[[extra_bench]]
top = "vmc_zero_product_tb"
files = ["tb/vmc_model_pkg.sv", "tb/vmc_tb_stim_pkg.sv", "tests/bench/vmc_zero_product_tb.sv"]
plusargs = ["+case=ties"]
timescale = "1ns/1ps"

# POWER
# Sustained load only: the workload run prints where it starts, after the view state is programmed.
[power]
from_ns = "window_from_ns"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after the first placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
reason = "both resets assert asynchronously and are released by two-flop synchronizers: u_core_rst_sync and u_ahb.u_core_rst_sync for core_rst_n, u_fab_rst_sync for fab_rst_n"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request*"]
to = ["u_regs.u_req_sync.stage1*"]
reason = "bridge request, a level held until the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.bridge_ack*"]
to = ["u_ahb.u_ack_sync.stage1*"]
reason = "bridge acknowledge, a level held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bridge_addr*", "u_ahb.bridge_write*", "u_ahb.bridge_wdata*"]
to = ["u_regs.addr*", "u_regs.write*", "u_regs.wdata*"]
reason = "request words held while the request is up, captured through u_regs.u_capture_gate enabled from u_regs.u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bridge_rdata*", "u_regs.bridge_error*"]
to = ["u_ahb.ahb_hrdata*", "u_ahb.busy*", "u_ahb.error*"]
reason = "response held while the acknowledge is up, read data through u_ahb.u_rdata_gate and the error read by the state only once u_ahb.u_ack_sync shows the acknowledge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are served alike, so the low bit of HTRANS is not needed"

# DROP-IN
# Release 1.4 is laid out again inside release 1.0's outline, with its pins. Sign-off's timer can't read the database
# that the layout tool writes, so the start is release 1.0's final DEF.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# POWER RECOVERY
# The standard cells alone: the SRAMs' Liberty power is drawn at their clock pins and is the same in every run.
# Release 1.3.1's figure from the same formula is 21.785 mW (54.039 less 32.255 mW, record run rec7); the goal is 0.92
# times that.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 20.04
