include = "signoff/kde_engine_compact.limits.toml"
design = "compact/design.json"

# Release 1.8: release 1.5's patched sources with the enable rule of reconfig/, synthesized at 1.0 ns
# and laid out in the compact derivative's smaller outline, with spare groups, in a build folder of
# its own. The reference of the equivalence check is the floorplan's netlist with the spare groups
# added.
[vars]
synth_v = "build/compact/flow/netlist_spares.v"
layout_def = "build/compact/flow/final/kde_engine.def"
layout_gds = "build/compact/flow/final/kde_engine.gds"

[files]
synth = "$synth_v"
def = "$layout_def"
gds = "$layout_gds"

# Release 1.2's floorplan sets the ports, pins and outline that releases 1.2 to 1.5 share
[frozen]
start = "build/lp/flow/floorplan.def"
keep = ["ports", "pin_order"]
reason = "release 2.1 takes release 1.5's place on the chip's pin map: the same ports on the same edges in the same order, in an outline of its own"

# POWER OVER THE STEADY STATE
# Release 1.2's window: from the grant that opens the replay of frame 0 to that of frame 2 in the
# workload run at 1.0 ns; the grants fall at the same times on release 1.5's RTL (make compact-grants).
[power]
from_ns = 22409
to_ns = 56305

# Release 1.2's 63.84 mW over this window, the spare groups' share of about 0.23 mW at 1.0 GHz, and 1 %
[[goal]]
figure = "power_mw"
max = 64.7

[[mode]]
name = "func"
sdc = ["constraints/kde_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kde_engine.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

# PORT BUDGETS OUTSIDE THE SPECIFIED MODES
# The functional ports keep their functional budgets in the shift mode, and the scan ports take a
# core-port budget in the functional mode, so that every port is timed in both modes.
[[timing.port]]
name = "acc_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "lkp_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "flg_*"
modes = ["shift"]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "rst_fab_n"
modes = ["shift"]
input_ns = [0.0, 1.250]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# In the shift mode the tester drives rst_core_n through the scan bypass like a scan input
[[timing.port]]
name = "rst_core_n"
modes = ["shift"]
input_ns = [0.0, 3.000]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ, and the slave has no burst state, so it treats both alike"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync.u_stage1", "u_reset_sync.u_stage2"]
modes = ["func"]
reason = "the asynchronous core reset enters only its two-flop synchronizer, which releases it on clk_core"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "in scan mode the tester drives the core reset straight from the port, in step with its own shift clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.c_ack", "u_handshake.f_req"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.reset_sync"]
reason = "level of the core reset, synchronized into clk_fab so that the slave answers ERROR while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_handshake.hold_addr", "u_handshake.hold_wdata", "u_handshake.hold_write"]
reason = "held while the request is high; the core loads them only after its synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_handshake.resp_rdata_q", "u_handshake.resp_error_q"]
reason = "held while the acknowledge is high; the fabric side loads them only after its synchronized acknowledge has risen"
