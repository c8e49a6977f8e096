Placement after the core path changes
=====================================

This run takes the RTL with the shortened core paths through ``make place``
and ``make check-floorplan``. The flow now asks ``repair_timing`` for a setup
margin of 0.5 ns. Timing is at the slow corner in ``func`` with ideal clocks,
scan flops, clock gates, 5% OCV and the specification's uncertainty.

Changes
-------

The previous placement (``runs/place2``) ended at -2.053 ns, with the
record table's free flag behind the whole allocation loop. The RTL now picks
the first free record into registers from the free map, registers the tag
matches, keeps C-1 in the accept queue, flags the compactor's last pair a
cycle ahead, selects packer records and queue entries by registered one-hot
pointers, gives the packer its own copy of the readout clear, and lets
``ro_ready`` only select between precomputed next states of the readout
port.

The first placement of that RTL gave -0.066 ns placed and -0.278 ns on the
trial route, with about ten endpoint groups at 7.0 to 7.7 ns of arrival. Most
of their delay sat in weak ``sg13g2_buf_1`` fanout trees, which repair leaves
once slack is positive. A setup margin of 0.5 ns makes repair size them. It
added 0.1% of cell area.

.. list-table::
   :header-rows: 1

   * - figure
     - place2 (5a4127d)
     - RTL change, no margin
     - RTL change, margin 0.5 ns
   * - cells (less buffers)
     - 43,157 (37,536)
     - 41,517 (36,480)
     - 41,538 (36,480)
   * - cell area
     - 811,333 um2
     - 820,822 um2
     - 821,471 um2
   * - utilization
     - 0.5715
     - 0.5836
     - 0.5837
   * - WNS / TNS placed
     - -2.053 / -49.8 ns
     - -0.066 / -0.74 ns
     - +0.035 / 0 ns
   * - WNS / TNS trial route
     - -2.230 / -134.4 ns
     - -0.278 / -2.25 ns
     - -0.010 / -0.01 ns
   * - hold at fast, ideal clocks
     - -0.306 ns
     - -0.304 ns
     - -0.304 ns
   * - global route overflow
     - none
     - none
     - none

Synthesis gave 32,400 cells, 29,304 without ABC's buffers, and 8,464 flops,
all replaced by scan flops. The outline follows the new area: core
2729.28 x 1364.58 um at 0.530 utilization on the floorplan.

What limits timing now
----------------------

The worst endpoints are the latency buffer's capture flops, 6.83 ns after
the clock at the macro pin. ``worst_paths.txt`` shows the worst one: the
capture flop of ``u_lb2`` bit 63 sits about a millimetre from the macro, with
five repeaters on the wire. The plan places every capture flop at its
macro's pins. The placer pulled them toward the merger instead, because the
merger reads all 384 bits. The next run must hold them at their macros (by
placement regions), and the clock tree's 1.1 ns macro offset will add its
margin there. On the trial route ``u_packer.residue`` reads -0.010 ns.

Hold is the SRAM data-input hold with ideal clocks, which the schedule's
macro offset covers once the tree is built.

Checks
------

``make check-floorplan`` passed every check, among them
``PASS unconstrained: 0 unconstrained endpoints in func``. ``make early``
gave SIGNOFF PARTIAL with lock, constrained, exceptions and sdc passed.

Not checked: scan chains are not stitched, there is no clock tree, and no
run has reached routing.
