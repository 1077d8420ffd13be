include = ["signoff/coriander.limits.toml", "signoff/bumps.toml"]
name = "coriander-fair"
design = "eco/fair/design.json"

# Release 1.6: the RTL of release 1.5 with the write choice drawn from the
# LFSR, laid out anew with the threshold-voltage swap and the spare cells of
# the stages of releases 1.2 and 1.3 (flow/fix.mk).
[files]
synth = "build/coriander_fair/flow/1_synth.v"
def = "build/coriander_fair/6_final.def"
gds = "build/coriander_fair/6_final.gds"

# not above release 1.1's sign-off power on the workload
[[goal]]
figure = "power_mw"
max = 97.65

# modes
[[mode]]
name = "func"
sdc = ["constraints/coriander_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coriander_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/coriander_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/coriander_mbist.sdc"]

# scan port budgets
# The specification gives the chains no budget. The tester's edges are
# placed within 20% of the shift period at each end, and at speed the same
# share keeps the chain ends timed in capture and in the functional modes.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.1818]
output_ns = [0.0, 0.1818]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# macros
# The typical view carries no power, because the specification's macro
# power is added for each instance. The timing views are the kit's.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "build/kit/power/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "build/kit/power/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.sv"]

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["reg_port.core_req*"]
gated_by = ["reg_reset_sync.synced*"]
reason = "register request from reg_clk into clk; the register port's synchronized reset holds it low, so that a port held in reset or with reg_clk stopped requests nothing"

[[crossing]]
scheme = "qualified"
from = ["reg_port.held_write*", "reg_port.held_addr*", "reg_port.held_wdata*"]
reason = "held by the handshake until the synchronized request has been seen in clk"

[[crossing]]
scheme = "synchroniser"
from = ["reg_port.core_ack*"]
reason = "core acknowledge from clk into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["reg_port.core_rdata*"]
reason = "read data held until the request falls, loaded in reg_clk only after the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["tap.start_bit*"]
gated_by = ["tap.reset_sync.synced*"]
reason = "BIST start from tck into clk, where a rising edge starts the run; the tap reset holds it low"

[[crossing]]
scheme = "synchroniser"
from = ["mbist.done*", "mbist.fail*"]
reason = "BIST done and fail flags from clk into tck; the flags stand still once done is set"

[[crossing]]
scheme = "reset"
from = ["tap.reset_sync.synced"]
reason = "the TAP's synchronized reset gates the BIST start bit ahead of the start synchronizer into clk, so that a TAP held in reset with tck stopped starts no BIST"

[[crossing]]
scheme = "reset"
from = ["reg_reset_sync.synced"]
reason = "the register port's synchronized reset gates the register request ahead of the request synchronizer into clk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset pins, each through its own reset synchronizer in clk and reg_clk, and rst_n also in tck for the tap"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, and the tester changes the resets only with the clocks stopped"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and scan_en is low in functional operation"

# lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to another; transparent only while the launching clock is low"

# PC bits below the instruction size
[[allow]]
what = "unread_input"
names = ["ren_pc_0[0]", "ren_pc_0[1]", "ren_pc_1[0]", "ren_pc_1[1]"]
reason = "load PCs are instruction addresses aligned to 4 bytes, so bits 1:0 carry no information and no hash reads them"
