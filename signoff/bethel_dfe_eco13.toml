# Bethel-DFE top level sign-off of release 1.3

include = "signoff/bethel_dfe.limits.toml"
design = "design.json"

# The top holds 75,000 cells beside four lanes of 21,000, so every tool gets
# three times its usual time
patience = 3

[vars]
build = "build/bethel_dfe13_bus"
lane = "build/dfe_lane13"
synth = "build/bethel_dfe/1_synth.v"
start = "build/release12/build/bethel_dfe_eco/6_final.odb"

# The repaired RTL, synthesized by the flow, is what the ECO's netlist must
# equal
[files]
synth = "$synth"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# The ECO adds the status word's registers and logic to release 1.2's final
# database beside the TAP link and routes their nets, with every other cell
# locked in place.
[frozen]
start = "$start"
keep = ["placement", "outline", "ports"]
except = ["u_jtag.u_tap.u_link.u_busy_sync.*", "u_jtag.u_tap.u_link.u_done_sync.*", "u_jtag.u_tap.u_link.u_pass_sync.*", "u_jtag.u_tap.u_link.g_fail_sync*", "u_jtag.u_tap.u_link.u_answer_sync.*"]
reason = "the ECO renames the 25 synchronizer flops of the TAP link to the names of the repaired RTL and leaves each one where it stands"

# The kit's rule TM2.bR (TopMetal2 lines beside a line wider than 5.0 um,
# over a run of more than 50.0 um, 5.0 um apart), which the kit's deck does
# not mark between two wide lines
[decks]
own = ["signoff/rules/tm2_wide_space.drc"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bethel_dfe_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bethel_dfe_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bethel_dfe_shift.sdc"]

# Memories and the hardened lane
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
# The kit's core behind a wrapper that can hold a read bit during BIST, for the
# faulty-SRAM part of the bist_traffic run
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/history_sram_model.sv"]

[[macro]]
name = "dfe_lane"
lef = "$lane/dfe_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/dfe_lane_slow.lib", typical = "$lane/dfe_lane_typ.lib", fast = "$lane/dfe_lane_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the flops with scan flops and stitches the nine chains after placement; the RTL ties scan_out low"

# Structure
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers sit at word addresses, so paddr[1:0] is ignored, and no register field lies above bit 19, so pwdata[31:20] is never stored"

# Reset inputs in the functional and BIST modes
#
# A raw reset reaches its own domain's reset synchronizer and, as data, the
# two-flop synchronizers that tell the far ends of each handshake that the
# domain is in reset.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "presetn", "trst_n"]
to = ["u_apb.u_slave.u_core_alive.stage_q", "u_jtag.u_tap.u_link.u_core_alive.stage_q", "u_apb.u_core_port.u_apb_alive.stage_q", "u_jtag.u_core_link.u_tap_alive.stage_q"]
modes = ["func", "bist"]
reason = "each reset is seen by the far ends of its handshakes through a two-flop synchronizer of their own clock"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_jtag.u_tap.u_controller.state_q", "u_jtag.u_tap.u_controller.test_logic_reset", "u_jtag.u_tap.u_controller.capture_dr", "u_jtag.u_tap.u_controller.shift_dr", "u_jtag.u_tap.u_controller.update_dr", "u_jtag.u_tap.u_controller.capture_ir", "u_jtag.u_tap.u_controller.shift_ir", "u_jtag.u_tap.u_controller.update_ir"]
modes = ["func", "bist"]
reason = "trst_n resets the TAP controller's state and decoded state flops directly; tms is held at 1 while trst_n rises, so the controller stays in Test-Logic-Reset whatever edge of tck it meets first"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn", "trst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through the reset synchronizer of each clock"

# Reset inputs in scan shift
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn", "trst_n"]
modes = ["shift"]
reason = "test_mode bypasses every reset synchronizer, so the reset pins drive the flops directly while the tester holds them"

# APB requests into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_slave.request_toggle"]
stages = 3
reason = "request toggle through three core flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_slave.request_write", "u_apb.u_slave.request_addr", "u_apb.u_slave.request_wdata"]
reason = "held while the request toggle is in flight, and taken on the synchronized toggle"

# APB answers back to pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_core_port.ack_toggle"]
stages = 3
reason = "acknowledge toggle through three pclk flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_core_port.response_rdata", "u_apb.u_core_port.response_error"]
reason = "held while the acknowledge toggle is in flight, and taken on the synchronized toggle"

# JTAG BIST start into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_jtag.u_tap.u_link.start_toggle"]
stages = 3
reason = "start toggle through three core flops"

# JTAG answers and BIST status back to tck
[[crossing]]
scheme = "synchroniser"
from = ["u_jtag.u_core_link.answer_toggle", "u_mbist.busy", "u_mbist.done", "u_mbist.pass", "u_mbist.fail"]
reason = "the answer toggle and the BIST status bits cross as one word, each bit through its own two-flop synchronizer; tck takes the word into a register only when two successive edges read it alike, and the constraints keep the bits' arrivals within half a tck period of each other, so every word taken is one that the core held (tested by the status crossing testbench)"

[[crossing]]
scheme = "qualified"
from = ["u_jtag.u_core_link.answer_refused"]
reason = "held while the answer toggle is in flight, and taken when the word register shows the answer"

# Power on the virus workload, fed at the five taps of each rail on the south
# edge. Each source is a point 6 um above the die edge, inside its tap.
[power]
mode = "func"
workload = "test=workload"
# Average over the steady stream alone, so that reset, register setup,
# pipeline fill and drain stay out. The window runs between falling clock
# edges, from the one before the first cycle in which every history SRAM port
# and every gate that the stream holds open is active to the one before the
# last such cycle, so that their enables stay high throughout
# (scripts/power_virus.py)
from_ns = 1524.495
to_ns = 20214.243
sources.VDD = [["TopMetal2", 15.5, 6.0], ["TopMetal2", 577.5, 6.0], ["TopMetal2", 1677.5, 6.0], ["TopMetal2", 2277.5, 6.0], ["TopMetal2", 2824.5, 6.0]]
sources.VSS = [["TopMetal2", 288.67, 6.0], ["TopMetal2", 856.415, 6.0], ["TopMetal2", 1424.16, 6.0], ["TopMetal2", 1991.905, 6.0], ["TopMetal2", 2559.65, 6.0]]
