Placement of the full RTL
=========================

This run takes the full RTL (LANES = 16) through ORFS synthesis and our own floorplan, scan,
power grid and placement stages (``make place``), and then through ``make check-floorplan`` and
an early sign-off run. Timing is at the slow corner in ``func``, with ideal clocks, scan flops,
clock gates, 5 % OCV and the specification's uncertainty.

Floorplan
---------

The synthesized netlist holds 649,247 um2 of cells and 1,352,565 um2 of SRAM. At 53 % the core
comes to 2751.84 x 1375.92 um, on the site and row grid, with the die 4.8 um wider on each side and
3.78 um taller. Utilization at floorplan reads 0.5287 because the height is rounded to whole rows.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - band A (y 843.94 to 1178.36 um)
     - 333.48 um, held at the floor set by the candidate pins
   * - band B (y 233.55 to 632.60 um)
     - 399.99 um
   * - cells that belong to band A units
     - 196,485 um2
   * - cells that belong to band B units
     - 401,093 um2
   * - spine
     - x 1584.00 to 1884.00 um, two macros of each row west of it
   * - macro halo
     - 10 um, placement blockage and cut rows

The band split follows the cell area of each band's units, and that puts two thirds of the logic
in band B (record table 1,728 flops, event queue 1,488 flops). Band A is therefore held at the
height that its 397 west pins need at two Metal3 tracks each, and band B is the taller one. This
differs from the plan, which expected band A to be taller.

Timing after placement
----------------------

The first pass kept the buffer trees that ABC had built and ran only ``repair_design`` after
global placement::

    wns slow func       -2.432 ns
    tns slow func       -1442.539 ns

Its worst path ran from ``u_record_table.g_entry[1].used_bit`` through the find-first-free chain
to ``u_record_table.g_entry[24].findable_bit``, with about fifteen ABC buffers and a 1.17 ns
``sg13g2_nor3_1`` stage on a long wire. We now remove the synthesis buffers before global
placement and run ``repair_timing -setup`` after ``repair_design``.

.. list-table::
   :header-rows: 1

   * - figure
     - ABC buffers kept, repair_design
     - ABC buffers removed, repair_timing
   * - cells (less buffers)
     - 47,322 (37,295)
     - 42,596 (37,295)
   * - tie cells
     - 7,122
     - 7,122
   * - cell area
     - 845,050 um2
     - 805,537 um2
   * - utilization
     - 0.5804
     - 0.5700
   * - WNS / TNS, placement parasitics
     - -2.432 / -1442.5 ns
     - -0.169 / -3.215 ns
   * - WNS / TNS, trial global route
     - not run
     - -1.050 / -159.8 ns
   * - global route overflow
     - not run
     - none
   * - hold at fast (ideal clocks)
     - not read
     - -0.305 ns
   * - place stage runtime (8 threads)
     - 59 s
     - 149 s

Runtimes of the other stages: synthesis 38 s, floorplan 4 s, scan 0 s, power grid 5 s.

The remaining failures sit in the RTL. ``worst_paths.txt`` has the endpoints and the worst path.

- ``u_compactor.remain`` loops back onto itself through the first and second candidate select and
  through the enable that goes to every data register of the compactor (-0.169 ns placed,
  -1.050 ns routed). The enable needs a register of its own, or ``remain`` an update that does not
  wait for it.
- ``u_window_reader.crossing_addr`` and ``distance``, from ``u_accept_queue.read_pointer``
  (-0.112 ns placed, -0.808 ns routed).
- The record allocation loop, ``u_record_table.g_entry[*].used_bit`` to ``tag``, ``count`` and
  ``findable_bit`` (-0.101 ns placed, -0.932 ns routed), and from it ``u_latency_buffer.macro_addr``
  (-0.537 ns routed).
- ``u_packer.prep_items`` and ``prep_flagged`` from ``prep_records`` (-0.568 ns routed).
- The clear from ``u_sync_ro_to_core.stage2`` fans out to the whole record table and the counters
  (-0.450 ns routed). A registered copy of the clear for each unit would shorten it.
- ``ro_ready`` loads the 32 ``u_readout.output_data`` flops through their enable (-0.159 ns
  routed), against the plan's rule that it reaches flops and the buffer control only.

Hold at the fast corner is the SRAM data-input hold, which the 1.1 ns clock offset of the plan is
there to cover once the tree is built.

Checks
------

``make check-floorplan`` passed all 15 checks::

    PASS macro_rows: three rows, pins facing the bands, spine 300.3 um wide at x 1583.7
    PASS unconstrained: 0 unconstrained endpoints in func, 4 bounded by set_max_delay alone,
         15944 open scan pins left for the chains

The early sign-off run gave SIGNOFF PARTIAL with lock, constrained, exceptions and sdc passed,
once the configuration had a ``[[timing.port]]`` entry for the driver and load and one for the
scan-shift port budgets. Without them ``sdc`` fails on every port.

Not checked
-----------

- Scan chains are not stitched, so SCD and SCE of every flop are open and the scan ports drive
  nothing. Shift timing and the scan ports in ``func`` are therefore untimed.
- The clock tree, routing, DRC, LVS and IR drop come in later stages.
- Every slack figure here uses ideal clocks and estimated parasitics (placement or trial route).
