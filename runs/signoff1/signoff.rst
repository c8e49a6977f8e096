First whole sign-off run
========================

``make signoff`` ran the flow to GDS (flow of commit bb7f040, no ECO yet)
and ``signoff run signoff/logrunner_rwc.toml -j 12 --record``, every check
in both modes at the slow, typical and fast corners on extracted
parasitics. It took about 50 minutes, 43 of them in the DRC deck. The
verdict was::

    SIGNOFF FAIL logrunner_rwc (not signed off): 25 passed; failed: structure, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

``verdicts.txt`` has one line per check and ``failures.txt`` the failing
items. The layout picture is ``layout.png``.

What passed
-----------

DRC (0 markers, main and extra rules) and LVS, routing (0 router markers),
antennas, the power grid, IR drop (0.10%, 1.2 mV, with the feed points of the
integration notes), power (73.9 mW on the workload run), placement, macros,
equivalence with the synthesized netlist and with the RTL, crossings (7
schemes), the gate-level bench on both netlists from four start states, the
RTL bench, coverage (100% of lines and branches), mutants (30 of 30, 19 of 20
in control logic), hold in both modes at every corner (worst +0.029 ns, fast
corner in ``scan_shift``), the constraint checks (sdc, constrained,
exceptions) and the throughput goal (15.631 crossings).

What failed, and why
--------------------

- ``structure``: 18 APB inputs are never read (the two low address bits and
  the upper half of the write data). They are listed under ``[[allow]]``
  with their reason since this run.
- ``slack``: setup at the slow corner in ``func`` is -1.541 ns, with 117 of
  17,614 endpoints missing by 44.6 ns in all. The worst path is the record
  table's free flag (``worst_setup.txt``): its last gate, a ``nor2b_1``,
  drives 334 fF of wire to a flop placed far away, with 4.24 ns of slew.
- ``electrical``: 63 pins over the slew limit and 66 over the capacitance
  limit at the slow corner, mostly the candidate input flops driving the
  long nets to the latency buffer's write flops (458 fF at worst). One clock
  net, the ``clk_apb`` register tree's root, drives 16 branches against the
  kit's fanout limit of 8.
- ``clocks``: 45 clock pins of the event queue's gated trees see up to
  242 ps of slew at the typical corner (limit 150 ps). Their leaf buffers
  reach flops about 200 um apart.

The flow's estimates had hidden the first three. The placement and
global-route parasitics leave out the coupling to neighbouring wires, and
the extracted capacitance of the long candidate nets came out up to 1.5 times
the estimate, so repair saw no violation there.

Own checks on the same layout
-----------------------------

``scripts/check_clocks.tcl`` with the sign-off extraction of the routed
database:

.. list-table::
   :header-rows: 1

   * - figure
     - ``func``
     - ``scan_shift``
     - limit
   * - insertion, ``clk_core``
     - 2.580 ns
     - 2.580 ns
     - 2.7 ns
   * - spread outside the schedule, ``clk_core``
     - 0.515 ns
     - 0.534 ns
     - 0.6 ns
   * - SRAM pins against -1.10 ns, worst
     - 0.110 ns off
     - 0.122 ns off
     - 0.15 ns
   * - trigger stages, worst
     - 0.123 ns off
     - 0.114 ns off
     - 0.15 ns
   * - ``clk_core`` port registers, worst
     - 0.181 ns off (fail)
     - 0.190 ns off (fail)
     - 0.15 ns
   * - ``clk_apb`` port registers, worst
     - 0.066 ns off
     - 0.173 ns off (fail)
     - 0.15 ns

Hold buffers are 1,123 cells of 18,338 um2, 2.07% of the standard-cell area
(``scripts/check_hold_buffers.tcl``). The floorplan check, the TopMetal2
check on the GDS and the four-state reset run passed. The scan shift
simulation passed on the final netlist: all eight chains (8,464 flops) in
1,515 shift cycles. The clock and hold-buffer checks first failed in this run
because they could not read the database path, which the configuration now
builds from a variable; they were run again by hand on the same database.

Fix that followed
-----------------

An ECO stage (``flow/eco.tcl``) now reads the sign-off extraction of the
routed database, splits clock nets over the fanout limit and the leaf nets
with slow sink edges, runs repair_design and repair_timing on those
parasitics, and routes only the changed nets again.
