# Logrunner-RWC

Logrunner-RWC is the readout window compressor of a muon trigger readout ASIC.
It keeps 512 bunch crossings of trigger candidates in a latency buffer of six
SRAM macros, reads a window of three crossings on each L1 accept, drops
candidates repeated from the previous crossing, and sends the survivors as a
packed event on a 32-bit readout stream through an output FIFO on its own
clock. A 128-bit trigger bus passes through in two cycles. The block is built
in IHP SG13G2 at 120.24 MHz as one flat hard macro with nine SRAM macros.

![Placed layout, cell density](runs/place5/layout.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the integration notes (`doc/integration.rst`) and the
design review (`doc/design_review.rst`).

## Status

The design is placed, not routed, and it is not signed off. The RTL is not
frozen yet.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| clock, slow corner, `func` | 8.3167 ns met | placed WNS +0.421 ns, TNS 0 (ideal clocks); trial route -0.002 ns | `runs/place5` | b29c573 |
| full-event header interval | 16 crossings or less | 15.631 | bench `test=workload` | fb7a677 |
| standard cells (plan) | about 30,000 | 29,304 less buffers at synthesis (LANES 16) | `runs/place3`, `runs/synth/lanes.rst` | 251e21b |
| outline | 2:1 at 53% | core 2729.28 x 1364.58 um, 0.530 at floorplan | `runs/place3` | 251e21b |
| setup and hold, both modes, both corners | met | not run (no clock tree yet) | | |
| insertion delay | 2.7 ns or less | not run | | |
| skew outside the schedule | 0.6 ns or less | not run | | |
| schedule offsets | within 0.15 ns | not run | | |
| pass-through flops | zero offset | not run | | |
| hold buffers | 10% of cell area or less | not run | | |
| static IR drop | 3% or less per rail | not run | | |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 in control logic | `make mutants` | d17c829 |

What is closed: the specification and review table, the RTL of every unit,
the reference model and the twelve bench runs (all pass), the four-state reset
run, the constraints for both modes, and the flow through placement on the
designed floorplan with its check. What is open: scan stitching, the clock
tree with the skew schedule, routing, GDS, the whole sign-off run, coverage
and RTL freeze. Two mutants survive the bench: the window reader's
`try_hit` held at 1, and one bit of a counter's carry flag, which no short run
reaches.

## Tools

The project needs the machine's `signoff` command (sign-off checks; only its
SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (in
`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Test

`make ci` is the test command, and `.ci/run` calls it. It runs the bench and
the mutants through `signoff`, the four-state reset simulation, synthesis and
the flow through placement with the floorplan check (`scripts/check_floorplan.tcl`),
and `signoff run --early` on the placed database.

| target | what it does |
|---|---|
| `make bench` | `signoff run signoff/logrunner_rwc.toml --only lock,design,bench` |
| `make mutants` | the mutant check |
| `make fourstate` | Icarus four-state reset simulation of the RTL |
| `make place` | synthesis, floorplan, scan replacement, power grid, placement |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro rows and orientation, layers, supplies, constraints |
| `make early` | constraint and tap check on the placed database |

`build/` holds every result and can be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `model/`, `tb/` | reference model and top-level testbench |
| `tests/` | own test inputs and the four-state testbench |
| `sdc/` | constraints for `func` and `scan_shift` |
| `flow/` | ORFS settings and the floorplan, scan, power-grid and placement stages |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table, run records, layout picture and report excerpts |
| `doc/` | specification, interface, integration notes, design review |
