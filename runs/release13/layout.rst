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

Not run
-------

At the time of this record the sign-off run (``make eco13-signoff``),
its own checks and the release check of release 1.3 had not finished, so
no sign-off figure of release 1.3 is given here.
