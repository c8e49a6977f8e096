# Logrunner-RWC

Logrunner-RWC is the readout window compressor of a muon trigger readout ASIC.
It keeps 512 bunch crossings of trigger candidates in a latency buffer of six
SRAM macros, reads a window of three crossings on each L1 accept, drops
candidates repeated from the previous crossing, and sends the survivors as a
packed event on a 32-bit readout stream through an output FIFO on its own
clock. A 128-bit trigger bus passes through in two cycles. The block is built
in IHP SG13G2 at 120.24 MHz as one flat hard macro with nine SRAM macros.

![Routed layout](runs/release13/layout.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the integration notes (`doc/integration.rst`) and the
design review (`doc/design_review.rst`).

## Status

The RTL is frozen at commit 18db89e, and the outline with it (die 2738.88 x
1372.14 um, 3,758,127 um2; core 2729.28 x 1364.58 um).

Release 1.3 is the signed-off layout and the hand-off, with its views in
`views/release_1_3/`. It has release 1.2's function with three mends of
the interface (findings MR1, MR3 and MR4 of the design review): an event
no longer sends the repeats of a crossing when it holds the crossing
before it, a header-only event dropped at a readout reset is counted, and
counter copies keep coming through a register reset. The RTL mends are
in `eco/rtl_1_3.patch`, and the bench phases that fail on release 1.2's RTL
and pass on release 1.3's in `eco/bench_1_3.patch`
(`runs/mends_eco/bench.rst`). The layout is a new run of the flow on the
patched RTL inside the frozen outline, floorplan and pin order, with three
changes of the flow in `eco/flow_1_3.patch`: a clock tap takes a gate only
while it has fewer than 8 loads, the clock ECO moves a late port leaf
one level up the tree, and a diode is placed beside every SRAM input and
every gate that an SRAM output drives, so that the antenna rule holds at the
SRAMs' own gates (`runs/release13/layout.rst`, fourth run). Its configuration,
`signoff/logrunner_rwc_1_3.toml`, has the same limits and keeps the
outline, pins and pin order against release 1.2's database. One `make
eco13-signoff` with the views of commit 2d1b480 gave SIGNOFF PASS with every
own check passing (`runs/release13/signoff.rst`). Its release check passed with nothing of release 1.3 open (`runs/release5`).

Release 1.2 (commit 3a11d59, `runs/signoff6`, release check
`runs/release3`) is release 1.1's routed database with one change of
function made as an ECO: the window reader takes the accept queue's head
whenever it is idle (finding OF1). Its views are in `views/eco/`.
Release 1.1 (commit 6d8fa12, layout of the flow of commit d33e237,
`runs/signoff5`, release check `runs/release2`) has release 1.0's RTL and a
physical design rebuilt for power and clock accuracy, and its views are in
`views/`. Release 1.0 is commit 9f236bb (`runs/signoff3`, release check
`runs/release1`).

Each release is rebuilt from its own commit:

| release | rebuild |
|---|---|
| 1.3 | `make eco13-layout` (the flow with `eco/flow_1_3.patch` on release 1.3's RTL), `make eco13-signoff` for its checks; both are part of `make signoff` |
| 1.2 | at 3a11d59 or later, `make eco-layout` (release 1.1's database first, then the ECO), or `make signoff` with every check |
| 1.1 | at 3a11d59 or later, `make final`; the frozen RTL, bench, model and flow are unchanged since 6d8fa12 |
| 1.0 | check out 9f236bb and run `make signoff` |

An ECO of release 1.3 on release 1.2's database was tried first and
stopped (`runs/mends_eco/layout.rst`). Its recipes ran with `make
eco13-layout` at commit 2106769 and are no longer in the Makefile.

Each column's figures come from its run: release 1.0 from `runs/signoff3`
(commit e08e578), release 1.1 from `runs/signoff5` (d33e237), release 1.2
from `runs/signoff6` (49df98a) and release 1.3 from `runs/release13`
(2d1b480). The antenna figures of releases 1.1 and 1.2 come from `make
check-macro-antennas` on their layouts as `make final` and `make
eco-layout` rebuilt them (`runs/release13/layout.rst`, fourth run).

| target | specification | release 1.0 | release 1.1 | release 1.2 | release 1.3 |
|---|---|---|---|---|---|
| setup, slow corner, `func` | met | +0.353 ns | +0.495 ns | +0.411 ns | +0.465 ns |
| setup, `scan_shift` | met | +34.04 ns | +34.08 ns | +34.06 ns | +33.67 ns |
| hold, both modes, all corners | met | +0.024 ns at worst (fast, `scan_shift`) | +0.035 ns at worst (fast, both modes) | +0.033 ns at worst (fast, both modes) | +0.033 ns at worst (fast, both modes) |
| slew, capacitance, fanout | Liberty limits | no miss | no miss | no miss | no miss |
| clock-pin slew (typical) | 150 ps | no miss | no miss | no miss | no miss |
| insertion delay | 2.7 ns or less | 2.525 ns (`clk_core`), 2.355 (`clk_ro`), 2.326 (`clk_apb`) | 2.255 ns (`clk_core`), 1.995 (`clk_ro`), 1.990 (`clk_apb`) | 2.257 ns (`clk_core`), 1.995 (`clk_ro`), 1.990 (`clk_apb`) | 2.280 ns (`clk_core`), 2.085 (`clk_ro`), 2.049 (`clk_apb`) |
| skew outside the schedule | 0.6 ns or less | 0.506 ns (`clk_core`, both modes) | 0.500 ns (`clk_core`, both modes) | 0.499 ns (`clk_core`, both modes) | 0.462 ns (`clk_core`, both modes) |
| schedule offsets | within 0.15 ns | SRAM pins within 0.125 ns of -1.10 ns | SRAM pins within 0.068 ns of -1.10 ns, both modes | SRAM pins within 0.068 ns of -1.10 ns, both modes | SRAM pins within 0.070 ns of -1.10 ns, both modes |
| pass-through and port flops | zero offset | within 0.139 ns | within 0.089 ns, every clock, both modes | within 0.087 ns, every clock, both modes | within 0.111 ns, every clock, both modes |
| hold buffers | 10% of cell area or less | 2.51% | 1.81% | 1.81% | 1.77% |
| static IR drop | 3% or less per rail | 0.11% | 0.10% (1.24 mV) | 0.10% (1.25 mV) | 0.10% (1.24 mV) |
| antennas at the SRAM gates, driver counted by layer (`make check-macro-antennas`) | ratio 200 | not run | 8 nets over, worst 247.5 | the same 8 nets | 0 nets over |
| DRC, LVS | clean | clean (main and extra rules) | clean (main and extra rules) | clean (main and extra rules) | clean (main and extra rules) |
| no TopMetal2 | none | 0 shapes | 0 shapes | 0 shapes | 0 shapes |
| scan shift, four-state reset | pass | 8 chains, 8,464 flops; no unknown control output | the same | the same | the same |
| full-event header interval | 16 crossings or less | 15.631 | 15.631 | 15.631 | 15.631 |
| power, workload (typical) | project goal 72 mW | 85.04 mW (clock 37.05) | 64.58 mW (clock 16.81) | 64.68 mW (clock 16.88) | 65.93 mW (clock 18.08) |
| standard cells (plan) | about 30,000 | 29,293 logic cells at synthesis | the same netlist | 29,309 logic cells in the patched synthesis, 774 of them patched in | 29,377 logic cells in the patched synthesis |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100%, patched bench | 100% and 100%, patched bench |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20, patched bench | 30 of 30, 19 of 20, patched bench |

Release 1.1 also holds goals of its own, tighter than the specification,
in the clock check: insertion 2.60 ns, spread 0.55 ns and every offset
within 0.125 ns. Releases 1.2 and 1.3 meet them and the sign-off goals of
72 mW or less on the workload and 24 mW or less in the clock network.
Release 1.3 also keeps setup of +0.353 ns or better and hold of +0.024 ns or better, release 1.0's figures.

Own checks are figures from the project's scripts on the sign-off
extraction of the same layout, in both modes at the slow and fast corners.
The skew schedule with its reasons and the arrivals achieved at both corners
is `runs/signoff3/skew_schedule.rst` for release 1.0,
`runs/signoff5/skew_schedule.rst` for release 1.1,
`runs/signoff6/skew_schedule.rst` for release 1.2 and
`runs/release13/skew_schedule.rst` for release 1.3. Power is the sign-off
command's figure on the workload's activity at the typical corner. SRAM
timing rests on the kit's Liberty views of the macros.

Known weaknesses: the layouts of releases 1.1 and 1.2 break the antenna
rule at SRAM inputs, where a driver joins the pin's Metal2 only through a
higher metal (`make check-macro-antennas`, figures in the table). They are
not mended, and release 1.3 is the layout to use. Releases 1.0 to 1.2 break the interface in the three
cases that release 1.3 mends (design review MR1, MR3 and MR4), and in every
release a core reset that falls in the last `clk_apb` cycle of a counter
copy can leave one read with a mix of the old and the cleared count
(MR6, not mended). In releases 1.0 and 1.1 the window reader can starve
under accepts in every cycle with a full accept queue (finding OF1,
closed in release 1.2). One control mutant survives in every bench
(`u_window_reader.try_hit` stuck at 1 in the logic of `records`, which
only changes the record number of a crossing that the event does not hold
and is not seen at the ports, `runs/bench/bench2.rst`). The `clk_ro` and
`clk_apb` register means depend on the sizes of their root chains, whose
delay cells drive runs that the flow's estimate reads up to 0.2 ns off, so
the ECO stage sizes them on the extraction, and a change to the routes
around them needs the same step. In release 1.3 the `clk_core` port registers keep 0.039 ns of the 0.15 ns
offset tolerance (+0.111 ns at worst), and the clock ECO moves one port
leaf up the tree to reach that (`runs/release13/layout.rst`).

## Tools

The project needs the machine's `signoff` command (sign-off checks; only its
SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (in
`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2
kit in `$PDK_ROOT`.
`make congestion` and `make eco-picture` also need Xvfb (Debian package
`xvfb`), because the routing heat map and highlights are drawn only in a
window. The release 1.2 and 1.3 targets apply their patches with `patch`.

## Test

`make ci` is the test command, and `.ci/run` calls it. It runs the bench,
the mutants and coverage through `signoff`, for release 1.1 and on patched
copies for releases 1.2 and 1.3, the four-state reset simulation of
release 1.1's and release 1.3's RTL, the test of the antenna check on a
single SRAM, synthesis and the flow through
placement with the floorplan and scan-chain check
(`scripts/check_floorplan.tcl`), and `signoff run --early` on the placed
database.

| target | what it does |
|---|---|
| `make bench` | `signoff run signoff/logrunner_rwc.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | the mutant and coverage checks |
| `make fourstate` | Icarus four-state reset simulation of the RTL |
| `make place` | synthesis, floorplan, scan replacement, power grid, placement and chain stitching |
| `make cts`, `make route`, `make final` | clock trees with the skew schedule, routing with the clock trim on the global routes, GDS |
| `make eco` | a clock trim and two repair passes on the sign-off extraction of the routed database, in the chain to GDS (`runs/eco3`) |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro rows, layers, supplies, chains, constraints |
| `make early` | constraint and tap check on the placed database |
| `make signoff` | release 1.1's flow to GDS, the release 1.2 ECO and release 1.3's run, the three configurations' sign-off checks, and the own checks below on each layout |
| `make check-clocks` | insertion, skew outside the schedule and every offset, both modes |
| `make check-hold-buffers`, `make check-topmetal2` | hold-buffer share, no TopMetal2 in the GDS |
| `make check-macro-antennas` | the kit's antenna deck on the GDS with a driver or diode counted only from the metal that joins it, which covers the nets into the SRAMs (about 15 minutes) |
| `make check-macro-antennas-test` | that check on one SRAM with and without a long Metal2 wire on an address pin, which must fail and pass |
| `make scan-shift` | shifts a pattern through all eight chains of the final netlist |
| `make views` | hand-off views under `build/handoff/`, built ahead of the sign-off run, which compares them with `views/` |
| `make compare-views` | the views against each other and against timing on the final layout at each corner |
| `make power-breakdown` | power of a sign-off run by group, clock domain, unit and clock-tree structure (`runs/power1`); part of `make signoff` |
| `make congestion` | routing usage maps per layer on the route stage's global routes (`runs/route3`) |
| `make layer-rc`, `make layer-rc-check` | fit the flow's wire values to a sign-off extraction (writes `flow/layer_rc.tcl`) and compare estimate with extraction |
| `make eco-bench`, `make eco-coverage`, `make eco-mutants` | release 1.2's bench, coverage and mutants on freshly patched copies of the RTL, bench and model |
| `make eco-synth`, `make eco-compare`, `make eco-cones` | synthesis of the patched RTL, the registers whose next state differs from release 1.1's, and the cone patch |
| `make eco-layout` | the release 1.2 ECO on release 1.1's final database, to GDS, in the work root `build/eco/layout` |
| `make eco-views`, `make eco-signoff` | release 1.2's views, its configuration and its own checks; both are part of `make signoff` |
| `make eco13-bench`, `make eco13-coverage`, `make eco13-mutants`, `make eco13-fourstate` | the same for release 1.3's patched copies; `make eco13-bench R13_MENDS=` runs release 1.3's bench on release 1.2's RTL |
| `make eco13-layout`, `make eco13-views`, `make eco13-signoff` | release 1.3's layout by the flow with `eco/flow_1_3.patch` on its patched RTL in the work root `build/eco_1_3/full`, its views, configuration and own checks |
| `make eco-paths`, `make eco-moved`, `make eco-picture`, `make eco-liberty` | for the run record after `make signoff`: timing of the changed endpoints on both layouts, nets whose wiring moved, the patch cells on the layout, and release 1.1's and 1.2's Liberty views arc by arc |
| `make eco13-liberty` | release 1.2's and release 1.3's committed Liberty views arc by arc |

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
| `signoff/` | sign-off configurations of releases 1.1, 1.2 and 1.3, the specification's limits, feed points and pending list |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `doc/` | specification, interface, integration notes, design review |
| `eco/` | release 1.2: RTL and bench patches, the register comparison, the cone patch and the ECO stage; release 1.3: RTL, bench and flow patches and its design file |
| `views/` | LEF, Liberty views and pin order from `make views` (release 1.1), from `make eco-views` in `views/eco/` (release 1.2), and from `make eco13-views` in `views/release_1_3/` (release 1.3), as handed to chip integration |
