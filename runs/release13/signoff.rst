Release 1.3 sign-off run
========================

Release 1.3 is the fourth layout of ``layout.rst``: release 1.2's function
with the mends of ``eco/rtl_1_3.patch``, laid out by the flow with
``eco/flow_1_3.patch`` (clock-gate taps, late port leaves and the diodes at
the SRAM pins) inside the frozen outline, floorplan and pin order.
``skew_schedule.rst`` gives the clock arrivals achieved on it.

How the run was made
--------------------

The layout was built in the project checkout with an empty build folder:
synthesis to the tree stage by ``make eco13-layout``'s commands at commit
9848ec1, and the route, ECO and final stages at 3fcb352, whose patch adds
the diodes to the route and ECO stages only. The tree stage's inputs are
equal at both commits, so ``make eco13-layout`` at 3fcb352 finds every
stage up to date. The views were committed at 2d1b480, and
``make eco13-signoff`` then ran once, with the configuration of
``signoff/logrunner_rwc_1_3.toml`` and ``--record``, and the own checks
after it. During the own checks the Makefile gained a default for
``PYTHON_EXE`` (38412e6), which was set in that run. It was not a
``make signoff`` from a clean clone. Releases 1.1 and 1.2 were rebuilt in
the same checkout by ``make final`` and ``make eco-layout`` for the antenna
check only, and their sign-off was not run again.

The command on release 1.3's configuration (``make eco13-signoff``)::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  antenna      1 of 1 items passed, 63 s
    PASS  electrical   19 of 19 items passed, 89 s
    PASS  slack        42 of 42 items passed, 91 s
    PASS  frozen       3 of 3 items passed, 192 s
    PASS  clocks       16 of 16 items passed, 271 s
    PASS  bench        17 of 17 items passed, 310 s
    PASS  power        5 of 5 items passed, 418 s
    PASS  ir           2 of 2 items passed, 561 s
    PASS  lvs          11 of 11 items passed, 659 s
    PASS  drc          3 of 3 items passed, 2198 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS logrunner_rwc_1_3: 31 passed; not applicable: levels, faults, record

Every other check passed too (lock, design, size, structure, placement,
grid, parasitics, corners, macros, coverage, gatesim, constrained,
exceptions, sdc, routing, mutants, equiv, crossings, rtl). ``signoff/pending``
held only the two antenna rows of releases 1.1 and 1.2, which this
configuration does not judge. Its figures: setup +0.465 ns (slow,
``func``), +33.67 ns (``scan_shift``), hold +0.033 ns at the fast corner in
both modes, power 65.93 mW on the workload with 18.08 mW in the clock
network, static IR drop 0.10% (1.24 mV), 0 DRC markers, full-event header
interval 15.631 crossings, 29,377 logic cells and 969,810 um2 of standard
cells (the diodes included).

Own checks
----------

The make target then ran the project's own checks on the same
extraction and ended with ``release 1.3 sign-off: 0 parts failed``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clocks, both modes
     - CHECK PASSED: insertion 2.280 ns (``clk_core``), 2.085 (``clk_ro``),
       2.049 (``clk_apb``); spread 0.462 ns; SRAM pins within 0.070 ns of
       -1.10 ns; ``clk_core`` port registers -0.056 to +0.111 ns,
       pass-through -0.056 to +0.059 ns, ``clk_ro`` and ``clk_apb`` port
       registers within 0.057 ns
   * - hold buffers
     - 1,032 cells, 1.77% of standard-cell area
   * - TopMetal2
     - 0 objects
   * - antennas with drivers counted by layer
     - CHECK PASSED, 0 gates over the ratio of 200
   * - scan shift
     - 8 chains, 8,464 flops, 1,515 cycles
   * - four-state reset
     - 61 readout words, no unknown control output after reset
   * - views
     - 805 ports agree in netlist, LEF, GDS and Liberty; Liberty arcs
       within their limits of timing on the layout
   * - power breakdown
     - 65.927 mW, equal to the command's figure

The release check (``--release``) of this configuration passed
(``runs/release5``).

Against the third layout (sign-off at 1511ef6), setup rose from +0.407 to
+0.465 ns and hold at the fast corner fell from +0.039 to +0.033 ns, still
above release 1.0's +0.024 ns. Power rose from 65.87 to 65.93 mW and the
clock network stayed at 18.08 mW.

The bench on release 1.2's RTL
------------------------------

``make eco13-bench R13_MENDS=`` in a clean clone of 1511ef6 ran release
1.3's bench on release 1.2's RTL. Exactly the three phases of the mends
fail, as they must::

    FAIL  bench        14 of 17 items passed, 148 s
            fail run/test=overwrite,seed=6: BENCH FAIL event for L1 ID 1947 keeps 6 repeats of crossing 5126 although it holds crossing 5125 too (header 2176a79b, 33 items)
            fail run/test=resets,seed=7: BENCH FAIL ACCEPTS reads 33 at 169.5 ns after a 2500 ns register reset, but 35 accepts were counted more than 2 us before
            fail run/test=reset_words,seed=8: BENCH FAIL ACCEPTS rose by 600, but IGNORED, LOST and EVENTS by 0, 48 and 550, and DROPPED by 1, with header-only events at a readout reset

On release 1.3's RTL the same bench passes 17 of 17 in the sign-off run
above.
