Clock gating of the idle free flops
===================================

The release 1.0 breakdown (``baseline.rst``) showed 1,972 free flops in
``u_record_table`` that change about once in 800 cycles and draw 9.8 mW with
another 8.3 mW in their part of the tree. We gated them in the RTL, with the
other groups that load only on an event, in a working copy of the frozen
design, and ran the bench, mutants, coverage, the four-state reset run and
the flow through placement on it. The change is not in release 1.1, for the
reason below, so the RTL of release 1.1 is that of release 1.0.

The change
----------

Each gate is an ``rwc_clock_gate`` with ``scan_en`` as its test enable. The
gated flops load on every edge of the gated clock, with no copy of the
enable on their data, so a gate forced open or shut changes the function.

================= ======================================== ======= =====
unit              group and enable                         flops   gates
================= ======================================== ======= =====
u_record_table    tag and flags-valid bit, on allocation;    1,280   128
                  item and flagged counts, on completion
u_apb_regs        counter halves, on the count pulse and       198    12
                  the carry
u_packer          item-queue slots, on their write; event      269     9
                  fields, on the take of the next event
u_window_reader   event fields, on the start of a window        41     1
u_input_stage     sequence, fill count and pending pair,        54     1
                  on the buffer write
================= ======================================== ======= =====

Two more gates, on the configuration copies and on the newest written pair,
were taken out again: with either forced open the bench still passed all
17 runs, so no test could show them working. The allocation-loop bits of
the record table (used, findable, ready, count) stay free, because their
enable would sit inside the single-cycle loop.

Results
-------

======================================== ============= =============
figure                                   release 1.0   gated RTL
======================================== ============= =============
bench runs passed                        17 of 17      17 of 17
full-event interval (crossings)          15.631        15.631
mutants killed, drawn / control          30 / 19 of 20 30 / 19 of 20
line / branch coverage, all covered      862 / 339     873 / 341
four-state reset run                     pass          pass
clock gates after synthesis              47            198
placed WNS / TNS (ns)                    +0.714 / 0    +0.829 / 0
trial global route WNS (ns)              +0.797        +0.615
worst gate-enable slack, ideal clocks    \-            +2.056 ns
======================================== ============= =============

The surviving control mutant is the same as in release 1.0
(``u_window_reader.try_hit`` stuck at 1, which changes only the record
number of a crossing that the event does not hold). Each kept gate was also
forced open and shut in a copy of the RTL, and the bench failed every time.
Equivalence was not run on this change, and neither the tree, the route nor
a power run.

The saving, estimated from the release 1.0 per-instance power as each
group's flop power times the share of cycles its gate is shut, is about
8.9 mW, less about 0.3 mW for the 151 new gates. The lighter free tree is
not counted.

Why it is not in release 1.1
----------------------------

Removing the hold multiplexers shrank the synthesized area, and the
floorplan script derives the die from that area at 53% utilization, so it
drew a die of 2716.32 x 1360.80 um against the frozen 2738.88 x 1372.14 um.
A block outline must not change after the chip floorplan freeze.

A second pass put the die and core at the frozen outline in the floorplan
script, with the utilization as a result (52.20% for the gated netlist,
52.99% for release 1.0's), and changed the floorplan check to require the
frozen outline and at most 53%; the check was seen to fail on the smaller
die. Placement on the frozen outline had stopped twice in ``repair_design``
(``ORD-2018 Pin is not ITerm or BTerm or modITerm``, once signal 11). The
cause is in the place stage, not in the netlist: timing-driven global
placement fills the resizer's list of drivers, and the chain stitching and
tie sharing then edit the database directly (5,790 tie cells removed, about
1,240 scan-enable buffers added) without telling the resizer, which then
walks removed pins. The same database written before the repair and read in
a fresh process repaired cleanly, and the release netlist on the frozen
outline placed at +0.714 ns as before. Splitting the stage in two, global
placement with the stitching in one run and the repairs in a fresh one,
placed the gated netlist at +0.829 ns with 0.522 utilization, and the bench
passed again (17 of 17, interval 15.631).

On the release 1.1 tree flow (commit 605fa14, ``runs/cts/cts4.rst``) the
gated netlist's tree came out with a ``clk_core`` register mean of
2.690 ns and flops from 2.429 to 2.949 ns on the estimate, against 2.487
and 2.826 ns without the new gates. Most ``clk_core`` flops are gated now
(5,546 of 7,885), the gated ones sit one level below their gate's leaves,
and the builder balanced the new gates with 66 delay buffers against 18.
The port trim reached 0.086 ns, setup +0.755 ns and hold at fast
+0.097 ns. With the extraction about 0.19 ns faster than the estimate, as
on release 1.0, the latest flop would land near 2.76 ns against the 2.7 ns
insertion limit (finding CR1 of the design review). A full run of the gated
netlist was started and stopped after the tree stage, to leave the machine
to the release run. The change is therefore left for the next release,
with the gates hung on the nets that feed the builder's leaves, so that a
gate and its group leaf replace a leaf level. Mutants, coverage,
equivalence, routing and power were not run on the second pass, and the
saving above stays an estimate (finding CR3).
