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
A block outline must not change after the chip floorplan freeze. With the
frozen outline the placement is at 52.2%, under the floorplan check's 53%
start, and two placements on it stopped in ``repair_design`` (signal 11)
before its first iteration. Pinning the frozen outline in the floorplan
script and stating the utilization as a result, not a start, is the next
step for this change, with the crash found first.
