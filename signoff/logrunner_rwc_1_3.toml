include = ["signoff/logrunner_rwc.limits.toml", "signoff/power_sources.toml"]
name = "logrunner_rwc_1_3"
design = "eco/design_1_3.json"
patience = 4

# Release 1.3: the three mends of eco/rtl_1_3.patch, laid out by the frozen flow inside the
# frozen outline and pin order, in the work root build/eco_1_3/full.
[vars]
layout = "8_final"

[files]
synth = "build/eco_1_3/full/build/flow/results/1_synth.v"
odb = "build/eco_1_3/full/build/flow/results/$layout.odb"
gds = "build/eco_1_3/full/build/flow/results/8_final.gds"

# FROZEN
# Release 1.2's final database, as make rebuilds it.
[frozen]
start = "build/eco/layout/build/flow/results/8_final.odb"
keep = ["pins", "pin_order", "outline"]
except = []
reason = "release 1.3 is a new run of the frozen flow on its own RTL, so its placement and clock trees are its own, and only the outline, the pins and the pin order stay release 1.2's."

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# POWER
# Release 1.1 targets on the workload at the signed-off period, typical corner. Release 1.0 drew
# 85.0 mW, 37.05 mW of it in the clock network (runs/power1).
[[goal]]
figure = "power_mw"
max = 72

[[goal]]
figure = "clock_power_mw"
max = 24

# HAND-OFF VIEWS
# make eco13-views writes them to the work root's build/handoff ahead of the run.
[[rebuilt]]
committed = "views/release_1_3/logrunner_rwc.lef"
built = "build/eco_1_3/full/build/handoff/logrunner_rwc.lef"

[[rebuilt]]
committed = "views/release_1_3/logrunner_rwc_*.lib"
built = "build/eco_1_3/full/build/handoff/logrunner_rwc_*.lib"

[[rebuilt]]
committed = "views/release_1_3/pin_order.tcl"
built = "build/eco_1_3/full/build/handoff/pin_order.tcl"

# SCAN
# The chains are stitched after placement; the RTL has the scan ports, with the outputs tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/scan_shift.sdc"]

# PORTS
# Board drive and load on every port; the budgets are the specification's.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan ports in the functional mode, where the chains' last flops still drive scan_out.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan shift: the tester's 10 ns budget on each side of a 50 ns scan clock.
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, so the two low address bits are not decoded, and no writable register is wider than 16 bits"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_output_fifo.read_gray", "u_output_fifo.write_gray"]
stages = 3
reason = "output FIFO pointers in Gray code, one bit changing per read or write, three stages each way"

[[crossing]]
scheme = "synchroniser"
# snapshot_seen has no reset here, and synthesis names its flop after the synchronizer's input.
from = ["u_apb_regs.config_request", "u_apb_regs.config_seen", "u_apb_regs.snapshot_request", "u_apb_regs.u_snapshot_ack_sync.d[0]"]
stages = 3
reason = "toggle handshakes for the configuration and counter transfers between clk_apb and clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.config_hold_latency", "u_apb_regs.config_hold_mask"]
to = ["u_apb_regs.core_latency", "u_apb_regs.core_sector_mask"]
reason = "configuration words held still on clk_apb from before the request toggle until its answer, and loaded on clk_core only after the toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.counter_hold"]
to = ["u_apb_regs.counter_copy"]
reason = "counter snapshot held still on clk_core until the acknowledge toggle returns, and copied on clk_apb only after the request toggle has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ro_n", "rst_apb_n"]
modes = ["func"]
reason = "each reset port is released through its own two-stage reset synchronizer, and reaches the other domains only through plain two-stage synchronizers that act there as synchronous clears"

# COVERAGE
# The block is built with 16 merge lanes, and the bench may not override parameters.
[[coverage.exclude]]
module = "rwc_merger"
text = ["group <= complete ? 4'd0 : group_now + 4'd1"]
reason = "With 16 lanes a crossing is merged in one cycle, so every merge cycle completes and the group count never advances."

[[coverage.exclude]]
module = "rwc_merger"
text = ["if (slot < 16) begin"]
reason = "With 16 lanes every lane maps to a slot below 16, so the guard for lanes past the last sector is only false in narrower builds."

[[coverage.exclude]]
module = "rwc_window_reader"
text = ["else if (spacing != 4'd0)"]
reason = "With 16 lanes the read spacing is loaded as zero, so the countdown between buffer reads never runs."
