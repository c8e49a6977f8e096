Merge lanes and cell count
==========================

The plan sizes the block with ``LANES`` (8 to 16) and aims at about 30,000
standard cells. We synthesized the full RTL with ORFS (ABC area script,
slow-corner Liberty, flat) at three values and counted the cells of the
netlist, with and without the buffers that ABC inserts. Placement removes
those buffers and rebuilds what it needs, so the count without them is the
one that compares with the plan.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - ABC buffers
     - cells less buffers
     - cell area (um2)
   * - 8
     - 38,166
     - 7,592
     - 30,574
     - 654,217
   * - 12
     - 45,931
     - 9,523
     - 36,408
     - 727,165
   * - 16
     - 37,686
     - 7,502
     - 30,184
     - 649,207

Cell areas exclude the nine macros (1,352,565 um2). All three runs used the
RTL of commit bac32f1 with only the default of ``LANES`` changed.

``LANES = 16`` comes nearest to 30,000 and is kept. Below 16 lanes a
crossing takes two merge passes, and each lane selects its candidate and its
three neighbours from the pass number, so the saving in comparators goes into
selection muxes. At 12 lanes the second pass also needs guards for the slots
beyond 15, which makes it the largest of the three.
