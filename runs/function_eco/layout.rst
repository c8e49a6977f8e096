Release 1.2 layout: the cone patch on release 1.1's database
=============================================================

``make eco-layout`` reads release 1.1's ``8_final.odb`` as ``make final``
rebuilds it, applies the cone patch with ``eco/function.tcl``, and then runs
the frozen clock ECO, both repair passes, the final stage and the GDS on the
result. The frozen scripts write under ``build/flow`` and ``build/signoff``,
so they run in ``build/eco/layout``, where ``flow``, ``sdc``, ``scripts``,
``signoff``, ``eco`` and ``build/eco`` are links to the checkout's folders.

The run below used ``eco/function.tcl`` of commit 2d261ef and the Makefile
of commit fdeb1aa, on the patch that ``make eco-cones`` wrote from the
patched RTL's synthesis: 774 cells, 774 nets, 478 register outputs as
sources and 78 endpoints (70 register D pins, 8 clock-gate enables). Runs on
8 threads, the extractions on 4.

Function stage
--------------

The stage removes the filler, sources the patch, moves the 78 endpoint pins
onto the new nets and removes every gate left without loads, repeatedly. It
places each new cell at the mean of its nets' other pins and legalizes the
new cells with every other cell locked. The nets of new cells and every net
that lost or gained a pin then lose their wires and are routed again::

    patch     build/eco/flow/results/function_patch.tcl: 774 cells, 774 nets, 478 sources, 78 endpoints
    endpoints 78 pins moved to new nets
    flops     no new flop
    removed   555 cells
    unloaded  flops whose outputs now drive nothing: none
    nets      1301 routed again, 774 of them new
    route     markers by iteration: 2665 724 730 7 0
    antennas  markers by iteration of the diode routes: 177 13 1 0, 46 diodes in the design
    markers   0 after the last route

The 555 removed gates match, master by master, the cells that the cone
generator's report expects to lose their loads. Legalization moved new
cells by at most 102 um from their start points. One round of diodes added 5
(2 nets). On the global routes the worst new path was the lookup tag
(``u_record_table.tag_copy[8]``) at -1.216 ns, from ``hit_vector`` through
15 new gates.

A hand patch (two registers re-driven through an equivalent nand2 and
inverter pair, one input through an and2 with a new tie cell) ran first. It
added 6 cells, removed 4, routed 10 nets (markers 18, 10, 11, 0) in 297 s,
and ran through to GDS in 22 minutes.

Clock ECO and repair passes
---------------------------

The clock check on the extraction of the function route found every figure
within 2 ps of release 1.1's. The frozen clock ECO still padded 17 port
leaves whose earliest flop lay more than 50 ps before the mean, and one
early ``clk_core`` leaf (``18 pads added``, markers 15, 12, 12, 0).

The first repair pass read the extraction of the clock ECO's result::

    before  setup -0.6109 hold 0.0331 slew 0 capacitance 0 fanout 46 markers 0
    [INFO RSZ-0038] Inserted 46 buffers in 46 nets.
    [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT
    52 cells new, resized or moved, 116 nets routed again

The 46 fanout misses are register outputs that now also feed new cones. Its
route went 915, 326, 333, 13, 0 markers. The scan-shift pass found nothing to
mend and copied the database.

Results
-------

Release 1.1 is the sign-off run of ``runs/signoff5``. Release 1.2 is
``signoff run signoff/logrunner_rwc_eco.toml --only
frozen,equiv,timing,routing,antenna,placement -j 8`` on this run's final
database, and ``scripts/check_clocks.tcl`` on that run's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - after the function route
     - release 1.2 trial
   * - setup, slow, ``func`` (ns)
     - +0.495
     - not read
     - +0.411
   * - hold, fast (ns)
     - +0.035
     - not read
     - +0.033
   * - ``clk_core`` spread, both modes (ns)
     - 0.500
     - 0.501
     - 0.499
   * - insertion ``clk_core`` / ``clk_ro`` / ``clk_apb`` (ns)
     - 2.255 / 1.995 / 1.990
     - 2.257 / 1.995 / 1.990
     - 2.257 / 1.995 / 1.990
   * - port flops, worst offset (ns)
     - 0.089
     - 0.087
     - 0.087
   * - SRAM pins, worst off -1.10 ns
     - 0.068
     - 0.068
     - 0.068
   * - trigger stages, worst offset (ns)
     - 0.050
     - 0.050
     - 0.054
   * - standard-cell area (um2)
     - 951,586
     - not read
     - 953,723
   * - wire length (um)
     - 3,823,310
     - not read
     - 3,869,897

The command's frozen figures were 838 cells added, 555 removed, none resized
or moved, and 2,175 nets rerouted. ``equiv`` proved all 8,464 registers, 195
outputs and 2,640 macro inputs equal to the patched RTL's synthesis. Routing,
antenna, placement and every timing check passed. ``frozen`` failed on the
555 removed gates and on 36 clock-tree changes (the 18 pads and the 18 leaf
buffers behind them), and passed once they stood in ``[frozen].except``. In
an openroad session on the same extraction, the new cones' worst setup is
+0.589 ns (``tag_copy[7]``) and their worst hold +0.279 ns.

Run times: function stage 742 s, each extraction about 2 minutes, clock
check 86 s, clock ECO 302 s, first pass 533 s, second pass 34 s, final stage
and GDS about 70 s, 36 minutes in all. The trial took 4 minutes.

Not run: ``drc``, ``lvs``, ``power``, ``ir``, the bench, gate simulation,
crossings, scan shift and the four-state run on this layout.
