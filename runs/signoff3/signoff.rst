Third whole sign-off run
========================

``make signoff`` in a clean checkout of commit e08e578: synthesis to GDS
with the clock trim on the global routes (``runs/route3``), both ECO passes,
``make views``, the sign-off command over every check and the project's own
checks on the command's extraction. The stages took 59 minutes to GDS at
eight threads (route 42 minutes), the views 5 minutes and the sign-off run
about 31 minutes at twelve, most of it in DRC.

The command gave::

    PASS  slack        42 of 42 items passed, 196 s
    PASS  clocks       16 of 16 items passed, 396 s
    PASS  drc          3 of 3 items passed, 1979 s
    SIGNOFF PASS logrunner_rwc: 29 passed; not applicable: lock, frozen, levels, faults, record

and the own checks::

    PASS skew func clk_core: 0.506 ns among 7208 unscheduled registers, limit 0.6 ns
    PASS offset func sram_core: 11 sinks at -1.184 to -1.021 ns against -1.10 ns, worst 0.084 ns off, limit 0.15 ns
    PASS offset scan_shift sram_readout: 1 sinks at -0.975 to -0.975 ns against -1.10 ns, worst 0.125 ns off, limit 0.15 ns
    PASS offset scan_shift ports_core: 677 sinks at -0.139 to +0.093 ns against +0.00 ns, worst 0.139 ns off, limit 0.15 ns
    PASS hold_buffers: 1567 hold buffers of 25588 um2 in 46665 standard cells of 1019907 um2, 2.51%, limit 10% (1567 sg13g2_dlygate4sd3_1)
    SCAN SHIFT PASS: 8 chains, 8464 flops, 1515 cycles
    FOURSTATE PASS 61 readout words, no unknown control output after reset
    sign-off: 0 parts failed

The lock check reads N/A here because the clean checkout lies outside the
folder that holds the locked limits. The release run on the same layout,
from the project's own checkout, compared them. The command's verdicts are
in ``verdicts.txt``, its worst ``clk_core`` setup path in
``worst_setup.txt``, and the skew schedule with the arrivals achieved in
``skew_schedule.rst``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``runs/signoff2``
     - this run
   * - setup WNS, ``func``, slow
     - +0.278 ns
     - +0.353 ns
   * - setup WNS, ``scan_shift``, slow
     - +34.10 ns
     - +34.04 ns
   * - hold WNS, ``func``, fast
     - +0.044 ns
     - +0.041 ns
   * - hold WNS, ``scan_shift``, fast
     - +0.002 ns
     - +0.024 ns
   * - slew, capacitance, fanout misses
     - 0, 0, 0
     - 0, 0, 0
   * - ``clk_core`` insertion, slow
     - 2.522 ns
     - 2.525 ns
   * - ``clk_core`` unscheduled spread, slow
     - 0.620 ns
     - 0.506 ns
   * - SRAM clock pins, worst off -1.10 ns
     - 0.225 ns
     - 0.125 ns
   * - port registers and pass-through stages, worst off zero
     - 0.134 ns
     - 0.139 ns
   * - hold buffers
     - 2.54%
     - 2.51%
   * - cell area, cells
     - 1,020,157 um2, 46,711
     - 1,020,146 um2, 46,709 (63.7% with macros)
   * - wire length
     - 3,882 mm
     - 3,883 mm, 376,351 vias, none on TopMetal2
   * - power (workload)
     - 85.0 mW
     - 85.0 mW, of which clock 37.1 mW
   * - static IR drop
     - 0.11%
     - 0.11% (1.34 mV)
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers (main and extra rules), clean

Both clock checks that missed on the second layout now pass, so
``signoff/pending`` is empty. Hold in ``scan_shift`` at the fast corner rose
from +0.002 to +0.024 ns. Its worst path is now the removal check from the
``rst_ro_n`` port into the ``clk_ro`` reset synchronizer, which the tester's
input timing sets. The counter snapshot path that held +0.002 ns on the
second layout is no longer the worst.

The worst setup path runs from ``u_window_reader.step[1]`` through the
record lookup into ``u_record_table.tag_copy[1]``, with size-1 gates on 40 to
96 fF (``sg13g2_nor2_1`` at 0.87 ns slew, ``sg13g2_inv_1`` at 0.50 ns). The
record allocation loop is no longer the worst path.

What was not run
----------------

The ECO passes found nothing to repair and left the database unchanged, so
the ECO's edit path was not exercised on this layout (it was on the second,
``runs/eco2``). The antenna check of the kit's stricter deck, which the
command does not run, was not run.
