Placement with the macro flops at their pins
============================================

The previous run (``runs/place3``) met placed timing by 35 ps, and its worst
endpoints were the latency buffer's capture flops. The placer had pulled them
toward the merger, up to a millimetre from their macros, behind five
repeaters. The plan wants every flop on a macro path at the macro's pins.

Change
------

A new step, ``flow/macro_flops.tcl``, runs right after global placement. It
finds, by connectivity, the flops that load each SRAM's data outputs and the
flops that drive only that SRAM, and moves each one next to the pin it serves,
14 um from the pin edge (past the 10 um keep-out). Detailed placement then
legalizes them there. Flops shared by several macros, such as the latency
buffer's address, stay where the placer put them. It moved 946 flops: 128 for
each latency-buffer macro, 48 for each record bank and 82 for the output
FIFO.

A first attempt held the same flops in inclusive placement regions during
global placement. RePlAce diverged at its first iteration::

    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Moving the flops after global placement avoids the regions altogether.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - place3
     - place4
   * - cells (less buffers)
     - 41,538 (36,480)
     - 40,934 (36,480)
   * - cell area
     - 821,471 um2
     - 812,399 um2
   * - utilization
     - 0.5837
     - 0.5813
   * - WNS / TNS placed
     - +0.035 / 0 ns
     - +0.430 / 0 ns
   * - WNS / TNS trial route
     - -0.010 / -0.01 ns
     - -0.013 / -0.013 ns
   * - worst placed endpoint
     - ``u_latency_buffer.capture[191]``
     - ``u_latency_buffer.macro_addr[8]``
   * - hold at fast, ideal clocks
     - -0.304 ns
     - -0.310 ns
   * - global route overflow
     - none
     - none

The capture paths left the worst list, and 600 repeaters fewer were needed.
The worst placed path now runs from the record table's lookup-tag copy
through a chain of ``sg13g2_buf_1`` fanout buffers into the buffer address.
On the trial route, ``u_packer.residue[15]`` misses by 13 ps. A rerun of the
same stage gave the same figures.

``make check-floorplan`` passed every check. Not checked: scan chains are not
stitched, there is no clock tree, and no run has reached routing.
