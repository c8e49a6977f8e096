# Logrunner-RWC

Logrunner-RWC is the readout window compressor of a muon trigger readout ASIC.
It keeps 512 bunch crossings of trigger candidates in a latency buffer of six
SRAM macros, reads a window of three crossings on each L1 accept, drops
candidates repeated from the previous crossing, and sends the survivors as a
packed event on a 32-bit readout stream through an output FIFO on its own
clock. A 128-bit trigger bus passes through in two cycles. The block is built
in IHP SG13G2 at 120.24 MHz as one flat hard macro with nine SRAM macros.

![Routed layout](runs/signoff2/layout.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the integration notes (`doc/integration.rst`) and the
design review (`doc/design_review.rst`).

## Status

The RTL is frozen at commit 18db89e, and the outline with it (die 2738.88 x
1372.14 um, 3,758,127 um2; core 2729.28 x 1364.58 um). The second layout
(flow of commit 272d135, run record `runs/signoff2`) gives SIGNOFF PASS
from the sign-off command (29 checks passed, run on commit 4e02db0), but it
is **not signed off**: two of the project's own clock checks miss (skew
outside the schedule and the SRAM clock offsets), and they stand in
`signoff/pending`.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| setup, slow corner, `func` | met | +0.278 ns | `runs/signoff2` | 272d135 |
| setup, `scan_shift` | met | +34.10 ns | `runs/signoff2` | 272d135 |
| hold, both modes, all corners | met | +0.002 ns at worst (fast, `scan_shift`); `func` +0.044 | `runs/signoff2` | 272d135 |
| slew, capacitance, fanout | Liberty limits | no miss | `runs/signoff2` | 272d135 |
| clock-pin slew (typical) | 150 ps | no miss | `runs/signoff2` | 272d135 |
| insertion delay | 2.7 ns or less | 2.522 ns (`clk_core`), 2.358 (`clk_ro`), 2.326 (`clk_apb`) | `runs/signoff2`, own check | 272d135 |
| skew outside the schedule | 0.6 ns or less | 0.620 ns in both modes (miss) | `runs/signoff2`, own check | 272d135 |
| schedule offsets | within 0.15 ns | SRAM pins up to 0.225 ns early (miss); port registers within 0.134 ns | `runs/signoff2`, own check | 272d135 |
| pass-through flops | zero offset | within 0.126 ns | `runs/signoff2`, own check | 272d135 |
| hold buffers | 10% of cell area or less | 2.54% (1,588 cells) | `runs/signoff2`, own check | 272d135 |
| static IR drop | 3% or less per rail | 0.11% (1.34 mV) | `runs/signoff2` | 272d135 |
| DRC, LVS | clean | 0 markers (main and extra rules), LVS clean | `runs/signoff2` | 272d135 |
| full-event header interval | 16 crossings or less | 15.631 | `runs/signoff2` (bench `test=workload`) | 272d135 |
| standard cells (plan) | about 30,000 | 29,293 logic cells at synthesis, 46,711 placed cells | `runs/signoff2` | 272d135 |
| coverage | 90% of lines and branches | 100% and 100% | `runs/signoff2` | 272d135 |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20 | `runs/signoff2` | 272d135 |

Own checks are figures from the project's scripts on the sign-off
extraction of the same layout. The skew schedule with its reasons and the
arrivals achieved at both corners is `runs/signoff2/skew_schedule.rst`. SRAM
timing rests on the kit's Liberty views of the macros.

The first layout missed setup by 1.541 ns because the flow's wire estimates
left out coupling; the flow now estimates with values fitted to the
sign-off extraction (`runs/rc_fit`), and the global-route estimate of the
second layout came within 7 ps of its extraction (`runs/route2`). The ECO
stage is in the chain to GDS and works on the sign-off extraction
(`runs/eco2`). The two open clock misses come from the SRAM clock tree and
the register tree arriving 0.1 to 0.2 ns apart from their tree-stage
estimate; the next step is a clock trim in the ECO on the extraction.
Known weaknesses: the window reader can starve under accepts in every cycle
with a full accept queue (open finding OF1 in the design review; the bench
fails any run whose accepts come closer than one per crossing), one control
mutant survives (`u_window_reader.try_hit` stuck at 1 in the logic of
`records`, which only changes the record number of a crossing that the
event does not hold and is not seen at the ports, `runs/bench/bench2.rst`),
and hold in `scan_shift` at the fast corner keeps only 2 ps.

## Tools

The project needs the machine's `signoff` command (sign-off checks; only its
SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (in
`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2
kit in `$PDK_ROOT`.

## Test

`make ci` is the test command, and `.ci/run` calls it. It runs the bench,
the mutants and coverage through `signoff`, the four-state reset simulation,
synthesis and the flow through placement with the floorplan and scan-chain
check (`scripts/check_floorplan.tcl`), and `signoff run --early` on the
placed database.

| target | what it does |
|---|---|
| `make bench` | `signoff run signoff/logrunner_rwc.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | the mutant and coverage checks |
| `make fourstate` | Icarus four-state reset simulation of the RTL |
| `make place` | synthesis, floorplan, scan replacement, power grid, placement and chain stitching |
| `make cts`, `make route`, `make final` | clock trees with the skew schedule, routing, GDS |
| `make eco` | two repair passes on the sign-off extraction of the routed database, in the chain to GDS (`runs/eco2`) |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro rows, layers, supplies, chains, constraints |
| `make early` | constraint and tap check on the placed database |
| `make signoff` | the flow to GDS, every sign-off check, and the own checks below |
| `make check-clocks` | insertion, skew outside the schedule and every offset, both modes |
| `make check-hold-buffers`, `make check-topmetal2` | hold-buffer share, no TopMetal2 in the GDS |
| `make scan-shift` | shifts a pattern through all eight chains of the final netlist |
| `make views` | hand-off views under `build/handoff/`, built ahead of the sign-off run, which compares them with `views/` |
| `make compare-views` | the views against each other and against timing on the final layout at each corner |
| `make layer-rc`, `make layer-rc-check` | fit the flow's wire values to a sign-off extraction (writes `flow/layer_rc.tcl`) and compare estimate with extraction |

`build/` holds every result and can be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `model/`, `tb/` | reference model and top-level testbench |
| `tests/` | own test inputs and the four-state testbench |
| `sdc/` | constraints for `func` and `scan_shift`, and the flow's copy with the test controls free |
| `flow/` | ORFS settings and the stages from floorplan to GDS, with the skew schedule |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, the specification's limits, feed points and pending list |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `doc/` | specification, interface, integration notes, design review |
| `views/` | LEF, Liberty views and pin order from `make views`, as handed to chip integration |
