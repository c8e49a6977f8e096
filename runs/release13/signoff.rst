Release 1.3 sign-off run
========================

Release 1.3 is the third layout of ``layout.rst``: release 1.2's function
with the mends of ``eco/rtl_1_3.patch``, laid out by the flow with
``eco/flow_1_3.patch`` inside the frozen outline, floorplan and pin order.
``skew_schedule.rst`` gives the clock arrivals achieved on it.

How the run was made
--------------------

The layout was built in the project checkout by ``make eco13-layout``: the
stages up to placement at commit 13c5252, the tree stage and route at
9f1976c, and the ECO stage and final stage at 4bbfdda, each stage redone
only where its inputs' content changed. The flow files that each stage
read are those of 4bbfdda, which ``make eco13-layout`` at that commit finds
up to date. The views of that layout were committed at 1511ef6, and
``make eco13-signoff`` then ran once at that commit, with the views,
the configuration of ``signoff/logrunner_rwc_1_3.toml`` and ``--record``,
and the own checks after it. It was not a ``make signoff`` from a clean
clone: releases 1.1 and 1.2 were not rebuilt in the same run.

The command on release 1.3's configuration (``make eco13-signoff``)::

    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  bench        17 of 17 items passed, 211 s
    PASS  equiv        6 of 6 items passed, 229 s
    PASS  crossings    7 of 7 items passed, 309 s
    PASS  electrical   19 of 19 items passed, 348 s
    PASS  slack        42 of 42 items passed, 352 s
    PASS  frozen       3 of 3 items passed, 436 s
    PASS  clocks       16 of 16 items passed, 811 s
    PASS  power        5 of 5 items passed, 820 s
    PASS  ir           2 of 2 items passed, 1175 s
    PASS  rtl          6 of 6 items passed, 1336 s
    PASS  lvs          11 of 11 items passed, 1452 s
    PASS  drc          3 of 3 items passed, 4465 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS logrunner_rwc_1_3: 31 passed; not applicable: levels, faults, record

Every other check passed too (lock, design, size, structure, placement,
grid, antenna, parasitics, corners, macros, coverage, gatesim,
constrained, exceptions, sdc, routing, mutants). ``signoff/pending`` was
empty. Its figures: setup +0.407 ns (slow, ``func``), +33.65 ns
(``scan_shift``), hold +0.039 ns at the fast corner in both modes, power
65.87 mW on the workload with 18.08 mW in the clock network, static IR drop
0.10% (1.24 mV), 0 DRC markers, full-event header interval 15.631
crossings, 29,377 logic cells and 952,832 um2 of standard cells.

Own checks
----------

The make target then ran the project's own checks on the same
extraction and ended with ``release 1.3 sign-off: 0 parts failed``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clocks, both modes
     - CHECK PASSED: insertion 2.278 ns (``clk_core``), 2.084 (``clk_ro``),
       2.049 (``clk_apb``); spread 0.469 ns; SRAM pins within 0.070 ns of
       -1.10 ns; ``clk_core`` port registers -0.055 to +0.113 ns,
       pass-through -0.052 to +0.060 ns, ``clk_ro`` and ``clk_apb`` port
       registers within 0.055 ns
   * - hold buffers
     - 1,036 cells, 1.78% of standard-cell area
   * - TopMetal2
     - 0 objects
   * - scan shift
     - 8 chains, 8,464 flops, 1,515 cycles
   * - four-state reset
     - 61 readout words, no unknown control output after reset
   * - views
     - 805 ports agree in netlist, LEF, GDS and Liberty; Liberty arcs
       within their limits of timing on the layout
   * - power breakdown
     - 65.868 mW, equal to the command's figure

The release check (``--release``) of this configuration passed with
nothing open (``runs/release4``).

The bench on release 1.2's RTL
------------------------------

``make eco13-bench R13_MENDS=`` in a clean clone of 1511ef6 runs release
1.3's bench on release 1.2's RTL. Exactly the three phases of the mends
fail, as they must::

    FAIL  bench        14 of 17 items passed, 148 s
            fail run/test=overwrite,seed=6: BENCH FAIL event for L1 ID 1947 keeps 6 repeats of crossing 5126 although it holds crossing 5125 too (header 2176a79b, 33 items)
            fail run/test=resets,seed=7: BENCH FAIL ACCEPTS reads 33 at 169.5 ns after a 2500 ns register reset, but 35 accepts were counted more than 2 us before
            fail run/test=reset_words,seed=8: BENCH FAIL ACCEPTS rose by 600, but IGNORED, LOST and EVENTS by 0, 48 and 550, and DROPPED by 1, with header-only events at a readout reset

On release 1.3's RTL the same bench passes 17 of 17 in the sign-off run
above.
