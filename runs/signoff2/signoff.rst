Second whole sign-off run
=========================

``make signoff`` on the flow of commit 272d135: timing-driven placement with
the fitted wire estimates (``runs/place6``), the regrouped clock trees
(``runs/cts/cts3.rst``), the second route (``runs/route2``), both ECO passes
(``runs/eco2``), GDS, the sign-off command over every check and the
project's own checks on the command's extraction.

The first run inside ``make signoff`` still carried the pending rows of the
first layout, and the command failed them because nothing failed under
them::

    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    SIGNOFF FAIL logrunner_rwc (not signed off): 26 passed; failed: slack, clocks, electrical

The rows were taken out (4e02db0) and the command was run again on the same
layout (``signoff run signoff/logrunner_rwc.toml -j 6 --record``)::

    SIGNOFF PASS logrunner_rwc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its verdicts are in ``verdicts.txt``. Both runs recorded the same 14
figures in ``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``runs/signoff1``
     - this run
   * - setup WNS, ``func``, slow
     - -1.541 ns, 117 endpoints
     - +0.278 ns
   * - setup WNS, ``scan_shift``, slow
     - +30.65 ns
     - +34.10 ns
   * - hold WNS, ``func`` (fast)
     - not read
     - +0.044 ns
   * - hold WNS, ``scan_shift`` (fast)
     - +0.029 ns
     - +0.002 ns
   * - slew, capacitance, fanout misses
     - 63, 66, 1
     - 0, 0, 0
   * - clock-pin slew misses (typical)
     - 45
     - 0
   * - cell area, cells
     - 888,337 um2
     - 1,020,157 um2, 46,711 cells (63.7% with macros)
   * - wire length
     - not read
     - 3,882 mm, 376,287 vias, none on TopMetal2
   * - power (workload)
     - 73.9 mW
     - 85.0 mW, of which clock 37.0 mW
   * - static IR drop
     - 0.10%
     - 0.11% (1.34 mV)
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers (main and extra rules), clean

The worst setup path (``worst_setup.txt``) runs from a record-table tag
copy through the tag compare to an entry's findable bit. It still has
size-1 gates with slews of 0.9 to 1.7 ns on 65 to 92 fF (``sg13g2_a22oi_1``,
``sg13g2_nand4_1``), so there is room left in sizing.

Own checks
----------

From ``make signoff`` on the same layout with the command's extraction
(``skew_schedule.rst``)::

    PASS insertion func clk_core: 2.522 ns at the slow corner, limit 2.7 ns
    FAIL skew func clk_core: 0.620 ns among 7208 unscheduled registers, limit 0.6 ns
    FAIL offset func sram_core: 11 sinks at -1.320 to -1.017 ns against -1.10 ns, worst 0.220 ns off, limit 0.15 ns
    PASS offset func ports_core: 677 sinks at -0.129 to +0.098 ns against +0.00 ns, worst 0.129 ns off, limit 0.15 ns
    PASS offset func trigger_stages: 256 sinks at -0.121 to +0.031 ns against +0.00 ns, worst 0.121 ns off, limit 0.15 ns
    FAIL skew scan_shift scan_clk: 0.620 ns among 7673 unscheduled registers, limit 0.6 ns
    PASS hold_buffers: 1588 hold buffers of 25931 um2 in 46626 standard cells of 1019695 um2, 2.54%, limit 10%
    PASS top_metal2: 0 objects on TopMetal2 (GDS layer 134, every datatype) in logrunner_rwc
    SCAN SHIFT PASS: 8 chains, 8464 flops, 1515 cycles
    FOURSTATE PASS 61 readout words, no unknown control output after reset

The floorplan check passed, and ``make views`` wrote the hand-off views.

``skew_schedule.rst`` was written again later by the extended table of
``scripts/check_clocks.tcl`` (commit fd863b7), on the same database and the
same extraction. Every figure is unchanged. It now lists each SRAM clock pin
and the range of each register group, where it gave a mean, minimum and
maximum per entry.

Clock misses
------------

The tree stage estimated every SRAM pin within 0.045 ns of its target and an
insertion of 2.688 ns. The extraction put the ``clk_core`` register mean at
2.211 ns instead of 2.406 ns, while the SRAM tree, with its longer runs,
came out closer to its estimate, so the SRAM pins landed 0.1 to 0.22 ns
early (``u_rec0`` at -1.320 ns, ``u_lb3`` -1.241, ``u_lb0`` -1.212) and the
insertion 0.18 ns under the limit. The spread of the unscheduled
``clk_core`` registers is 0.620 ns, between the ``u_apb_regs.counter_hold``
leaves (-0.309 ns) and the ``u_merger.previous_*`` leaves (+0.311 ns).

Both need a trim on the extraction. A first trial in a scratch copy of the
ECO stage added a delay cell ahead of each early SRAM pin's buffer with
``insert_buffer``, which crashed in the legalizer inside the ECO session::

    Signal 8 received
     2# dpl::Opendp::pointOffMacro(dpl::Node const&)
     5# rsz::Resizer::insertBufferBeforeLoad(...)

It was not pursued in this run. An early SRAM pin costs nothing in timing
here (the command's setup and hold pass), but it misses the schedule's
0.15 ns tolerance.

Not run
-------

The release check (``signoff run --release``) was not run, and the
hand-off views were not compared with each other.
