Third route: clock trim on the global routes
============================================

The second layout (``runs/signoff2``) passed the sign-off command but missed
two of our own clock checks on the extraction: ``clk_core`` registers outside
the schedule spread 0.620 ns (limit 0.6 ns), and the SRAM clock pins lay at
-1.017 to -1.320 ns against -1.10 ns (limit 0.15 ns). The tree stage had put
the SRAM pins within 0.045 ns of their target on placement estimates, but the
extraction made the register tree about 0.2 ns faster and the SRAM tree less
so. Three trials of a trim on the routed database failed in the detailed
route (``runs/eco2``), so the trim moved to the route stage, ahead of the
repair and the detailed route.

Estimate on the global routes against extraction
------------------------------------------------

We ran ``scripts/check_clocks.tcl`` on the global-route database of the
second layout (``7_global_route.odb``, the fitted layer values) and compared
each offset with the extraction of the same layout. The absolute insertion
comes out 0.21 ns high on the global routes (2.732 against 2.522 ns for
``clk_core``), but the offsets against the register mean, which the checks
judge, follow the extraction closely:

.. list-table:: Offsets at the slow corner in ``func`` (ns)
   :header-rows: 1

   * - sink
     - global-route estimate
     - extraction, ``func``
     - difference
   * - ``u_lb0`` A_CLK
     - -1.282
     - -1.212
     - -0.070
   * - ``u_lb1`` A_CLK
     - -1.065
     - -1.017
     - -0.048
   * - ``u_lb2`` A_CLK
     - -1.133
     - -1.092
     - -0.041
   * - ``u_lb3`` A_CLK
     - -1.306
     - -1.241
     - -0.065
   * - ``u_lb4`` A_CLK
     - -1.240
     - -1.188
     - -0.052
   * - ``u_lb5`` A_CLK
     - -1.179
     - -1.084
     - -0.095
   * - ``u_ofifo`` A_CLK
     - -1.219
     - -1.192
     - -0.027
   * - ``u_ofifo`` B_CLK (``clk_ro``)
     - -1.060
     - -1.042
     - -0.018
   * - ``u_rec0`` A_CLK
     - -1.329
     - -1.320
     - -0.009
   * - ``u_rec0`` B_CLK
     - -1.330
     - -1.319
     - -0.011
   * - ``u_rec1`` A_CLK
     - -1.243
     - -1.228
     - -0.015
   * - ``u_rec1`` B_CLK
     - -1.234
     - -1.226
     - -0.008
   * - ``clk_core`` unscheduled spread
     - 0.639
     - 0.620
     - +0.019

The estimate puts every SRAM pin early by 0.008 to 0.095 ns, 0.038 ns on
average, so the trim aims 0.04 ns earlier than the written offset (-1.14 ns
on the estimate).

Trim
----

``flow/clock_trim.tcl`` runs right after the first global route. An SRAM
pin more than 80 ps off its target gets the pad (``sg13g2_buf_2``, 0.10 ns,
or ``sg13g2_dlygate4sd1_1``, 0.25 ns) whose delay is nearest to its error,
ahead of its buffer. A ``clk_core`` leaf whose earliest flop is more than
0.55 ns before the latest flop gets a ``sg13g2_buf_2`` ahead of its leaf
buffer, unless that would make it the latest. The pads go in by odb and are
legalized with every other cell locked. The nets are then routed again
incrementally, and the repair of the stage sees the trimmed clocks.

Result
------

The route stage of the flow at commit e08e578 (clean checkout) logged:

.. code-block:: text

   worst slack max 0.313
   worst slack min -0.011
   before u_record_banks.u_rec0.u_mem         A_CLK error -0.189 pad sg13g2_dlygate4sd1_1
   before clk_core flop spread 0.639 ns, 53 leaves padded
   after  u_record_banks.u_rec0.u_mem         A_CLK error +0.056
   after  clk_core flop spread 0.513 ns, 60 pad cells
   [INFO RSZ-0032] Inserted 47 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

Six SRAM pins were padded (three ``sg13g2_buf_2``, one ``sg13g2_buf_2`` on
each port of ``u_rec1``, one ``sg13g2_dlygate4sd1_1`` on each port of
``u_rec0``) and 53 ``clk_core`` leaves got a ``sg13g2_buf_2``. The route stage
took 42 minutes at eight threads and ended with no router marker. Both ECO
passes then found no miss on the extraction (setup +0.353 ns, hold +0.041 ns
with the flow's constraints) and left the database unchanged.

We ran ``scripts/check_clocks.tcl`` on the routed database with the sign-off
command's extraction of it (the ECO's first parasitics run). The offsets on
the global routes after the trim, against the write target of -1.14 ns,
came out 0.018 to 0.095 ns later on the extraction, as the table above
predicted:

.. list-table:: SRAM clock offsets at the slow corner (ns)
   :header-rows: 1

   * - pin
     - global route after trim, ``func``
     - extraction, ``func``
     - off the written -1.10, worse of the two modes
   * - ``u_lb0`` A_CLK
     - -1.172
     - -1.114
     - 0.018
   * - ``u_lb1`` A_CLK
     - -1.069
     - -1.021
     - 0.079
   * - ``u_lb2`` A_CLK
     - -1.137
     - -1.099
     - 0.003
   * - ``u_lb3`` A_CLK
     - -1.175
     - -1.129
     - 0.033
   * - ``u_lb4`` A_CLK
     - -1.071
     - -1.041
     - 0.059
   * - ``u_lb5`` A_CLK
     - -1.184
     - -1.089
     - 0.011
   * - ``u_ofifo`` A_CLK
     - -1.225
     - -1.184
     - 0.089
   * - ``u_ofifo`` B_CLK (``clk_ro``)
     - -1.060
     - -1.042
     - 0.125
   * - ``u_rec0`` A_CLK
     - -1.084
     - -1.038
     - 0.062
   * - ``u_rec0`` B_CLK
     - -1.086
     - -1.038
     - 0.062
   * - ``u_rec1`` A_CLK
     - -1.137
     - -1.110
     - 0.015
   * - ``u_rec1`` B_CLK
     - -1.133
     - -1.107
     - 0.012

.. list-table:: Clock checks on the extraction, before and after the trim
   :header-rows: 1

   * - figure
     - limit
     - second layout (``runs/signoff2``)
     - third layout, routed database
   * - ``clk_core`` unscheduled spread
     - 0.6 ns
     - 0.620 ns
     - 0.506 ns
   * - SRAM pins, worst off the written offset (both modes)
     - 0.15 ns
     - 0.225 ns
     - 0.125 ns (``u_ofifo`` B_CLK in ``scan_shift``)
   * - port registers and trigger stages, worst off zero
     - 0.15 ns
     - 0.134 ns
     - 0.139 ns
   * - ``clk_core`` insertion
     - 2.7 ns
     - 2.522 ns
     - 2.525 ns

The port registers and the trigger stages stay the tightest group, at 0.139
ns from zero in ``scan_shift``. The padded leaves were chosen by their
earliest flop only, so a leaf that also drives port registers can move them
toward the limit. The whole sign-off run of this layout is
``runs/signoff3``.

Congestion
----------

``make congestion`` (``flow/picture_congestion.tcl``) routes the route
stage's repaired database globally again with the stage's layers and
adjustments and draws the usage of each layer. It needs a window, so it runs
under Xvfb, which is why the maps of the second route could not be made. On
this layout it gave no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          211387         85687           40.54%             0 /  0 /  0
    Metal3          371451        192124           51.72%             0 /  0 /  0
    Metal4          519913         79759           15.34%             0 /  0 /  0
    Metal5          745068        169050           22.69%             0 /  0 /  0
    TopMetal1         137473          4268            3.10%             0 /  0 /  0

The maps (``congestion_Metal2.png`` to ``congestion_Metal5.png``) count the
tracks that the adjustment takes away, and those under macro blockages and
the macro grid's straps, as used. An empty area therefore reads about 50% on
Metal3 and about 15% on Metal4 and Metal5, and the macros read full.
Metal3 runs close to its adjusted capacity through band A from the west
edge to the spine and through the middle of band B. Metal4 is busiest in
the spine and in an arc of band B east of the spine, under ``u_lb5``. The
east ends of both bands stay lightly used on Metal3 and Metal4.
