Release 1.3 layout: the frozen flow on release 1.3's RTL
========================================================

Release 1.3's mends reach the count of every record, so an ECO on release
1.2's database would copy 3,580 cells (``runs/mends_eco/layout.rst``). We
laid release 1.3 out instead by a new run of the frozen flow, synthesis to
GDS, on a copy of its patched RTL in the work root ``build/eco_1_3/full``.
The outline, floorplan, macro rows, pin order and every stage script are
release 1.1's. ``layout.png`` is the final layout.

The run was started by hand in the work root with the commands that
``make eco13-layout`` of commit 13c5252 runs there (the checkout's Makefile,
target ``final``, eight threads); ``make eco13-signoff`` found every stage up to
date afterwards.

Figures
-------

From the flow's own reports:

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 32,375 cells, 1.97 mm2 with the macros, 621,965 um2 without (``synth_stat.txt``)
   * - clock tree
     - setup +0.432 ns at the slow corner on the tree stage's estimate
   * - detailed route
     - markers by iteration 16590 2509 2060 34 2 2 0, and 131 16 13 0 and
       5 1 0 on the diode routes; 0 left
   * - clock ECO
     - 70 port leaves and 1 ``clk_core`` leaf padded, 73 cells changed,
       0 router markers, ``clk_core`` flop spread 0.518 ns
   * - repair pass 1
     - setup +0.226 ns and hold -0.005 ns on the extraction before, +0.567
       and +0.030 ns after on the estimates of the changed nets
   * - repair pass 2 (``scan_shift``)
     - hold +0.015 ns before, +0.032 ns after
   * - final report
     - slow: setup +0.992 ns, hold +0.136 ns; fast: setup +2.855 ns, hold
       +0.036 ns

Both repair passes left two nets above the fanout limit of 8, and both are
clock leaf nets: ``clknet_leaf_15_clk_core`` drives 14 clock gates of the
event queue and ``clknet_leaf_3_clk_core`` drives 10 gate clones of the
compactor, merger and latency buffer. The clock-gate step of the tree stage
takes the tree nets with fewer than 8 loads at the start of each round as
its taps and does not count the gates that it hangs on a tap within the
round, so one tap can take several. The repair passes do not touch clock
nets. Release 1.1's tree came out with no such net, so the step is not
changed in the frozen flow. A post-route step that clones the two leaf
buffers has not been written.

First sign-off run
------------------

``make eco13-signoff`` at commit 13c5252, before the views were committed,
gave these verdicts while its DRC was still running::

    PASS  equiv        6 of 6 items passed, 204 s
    PASS  bench        17 of 17 items passed, 237 s
    FAIL  electrical   13 of 19 items passed, 303 s
            fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_leaf_15_clk_core/X 14 (at most 8), clkbuf_leaf_3_clk_core/X 10 (at most 8)
    PASS  slack        42 of 42 items passed, 317 s
    FAIL  crossings    5 of 7 items passed, 321 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_apb_regs.u_snapshot_ack_sync.d[0] (clk_apb) to u_apb_regs.u_snapshot_ack_sync.stage1 (clk_core).
    PASS  frozen       3 of 3 items passed, 349 s
    PASS  clocks       16 of 16 items passed, 759 s
    PASS  power        5 of 5 items passed, 761 s
    PASS  ir           2 of 2 items passed, 1069 s
    PASS  rtl          6 of 6 items passed, 1246 s
    PASS  lvs          11 of 11 items passed, 1352 s

``rebuilt`` failed because ``views/release_1_3`` was not yet committed, and
every other check it reached passed (lock, design, size, structure,
placement, grid, antenna, parasitics, corners, macros, gatesim,
constrained, exceptions, sdc, coverage, routing, mutants). Without its
reset, the counter handshake's ``snapshot_seen`` flop takes the name of the
synchronizer's input in synthesis, so the configuration now names it so. A
partial run of ``crossings``, ``rebuilt`` and ``electrical`` on commit
97daedf then gave crossings 7 of 7, rebuilt 5 of 5 and electrical open on
the pending row for the two fanout pins.

Not run
-------

The end of the first sign-off run (DRC, goals, record and the own checks)
is not in this record, and no whole sign-off run or release check of
release 1.3 has been made since the configuration changed. The two clock
leaf nets are not mended.
