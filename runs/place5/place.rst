Placement with shared tie cells
===============================

Every IHP flop has a reset pin, so each of the 5,600 flops without a reset
needs its reset pin tied high. The tie repair gives each load a tie cell of
its own, which left 7,187 tie cells (5% of the cell area) in ``runs/place4``.

Change
------

A new step, ``flow/share_ties.tcl``, runs after global placement. It sorts
the tie cells of each kind into 40 um squares and merges those in one square
until a cell drives eight loads, the library's fanout limit. A 20 um square
was tried first in a scratch copy and left 2,827 tie cells. The larger square
costs only wire on constant nets, which carry no timing.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - place4
     - 20 um squares (scratch)
     - place5, 40 um squares
   * - tie cells
     - 7,187
     - 2,827
     - 1,372
   * - cells (less buffers)
     - 40,934 (36,480)
     - 36,574 (32,120)
     - 35,119 (30,665)
   * - cell area
     - 812,399 um2
     - 780,756 um2
     - 770,196 um2
   * - utilization
     - 0.5813
     - 0.5728
     - 0.5700
   * - WNS / TNS placed
     - +0.430 / 0 ns
     - +0.430 / 0 ns
     - +0.421 / 0 ns
   * - WNS / TNS trial route
     - -0.013 / -0.013 ns
     - -0.004 / -0.004 ns
     - -0.002 / -0.002 ns
   * - global route overflow
     - none
     - none
     - none

The worst placed endpoints are the window reader's ``last_distance`` and the
buffer address, both at +0.42 ns. On the trial route one endpoint,
``u_packer.residue[15]``, misses by 2 ps. ``make check-floorplan`` passed
every check.

Not checked: scan chains are not stitched, there is no clock tree, and no
run has reached routing.
