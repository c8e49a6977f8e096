Release 1.3 layout: the flow on release 1.3's RTL
=================================================

Release 1.3's mends reach the count of every record, so an ECO on release
1.2's database would copy 3,580 cells (``runs/mends_eco/layout.rst``). We
laid release 1.3 out instead by a new run of the flow, synthesis to GDS, on
a copy of its patched RTL in the work root ``build/eco_1_3/full``. The
outline, floorplan, macro rows and pin order are release 1.1's, and every
stage script is the frozen flow's except the tree stage's clock-gate step,
the clock ECO and the diodes at the SRAM pins in the route and ECO stages
(``eco/flow_1_3.patch``). ``layout.png`` is the final layout of the fourth
run, which is release 1.3.

First run: two clock nets over fanout 8
---------------------------------------

The first run used the frozen flow unchanged (commit 13c5252, started by
hand in the work root with the commands of ``make eco13-layout``). Its
final report read +0.992 ns of setup at the slow corner and +0.036 ns of
hold at the fast corner, and its sign-off run failed ``electrical``::

    FAIL  electrical   13 of 19 items passed, 303 s
            fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_leaf_15_clk_core/X 14 (at most 8), clkbuf_leaf_3_clk_core/X 10 (at most 8)

``clknet_leaf_15_clk_core`` drove 14 clock gates of the event queue and
``clknet_leaf_3_clk_core`` 10 gate clones of the compactor, merger and
latency buffer. Both nets were already over 8 in the tree stage's database
after the clock-gate step (``6_1_cts_tree.odb``). The fanout split runs
ahead of that step, which takes the tree nets with fewer than 8 loads as
taps once at the start of each round and does not count the gates it hangs
on a tap within the round. Nothing after it checks the fanout of clock
nets, and the repair passes leave clock nets alone. Release 1.1's tree came
out with no such net. The rest of that sign-off run passed, apart from a
crossing entry (the counter handshake's source flop takes the
synchronizer's input name once it has no reset, fixed in the
configuration at 97daedf) and ``rebuilt`` (views not yet committed).

The mend
--------

``eco/flow_1_3.patch`` changes release 1.3's copy of the flow only:

- The clock-gate step counts a tap's loads when it chooses a tap for a
  gate, so a tap with 8 loads takes no more.
- A delay cell that the step puts ahead of a gate is no tap for other
  gates. A first try with the count alone (stopped in the tree stage) hung
  ``u_latency_buffer.u_capture_gate.u_cell_clone_4`` on the ``sg13g2_buf_2``
  delay cell of ``u_din_gate.u_cell_clone_7``, whose domain then lay
  0.167 ns late against the register mean (0.045 ns in the first run).
- The tree stage stops with an error when a clock net has more than 8
  loads. On the first run's tree database the check stops with
  ``clock nets above 8 loads: clknet_leaf_15_clk_core (14),
  clknet_leaf_3_clk_core (10)``; on release 1.1's tree and on the second
  run's it passes.

The clock-gate report of the tree stage, first run against second run:

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - gates moved in rounds 0, 1, 2
     - 44, 21, 2
     - 44, 6, 0
   * - gates changed, delay cells, tree buffers removed
     - 50, 1, 14
     - 47, 2, 12
   * - worst gated domain after the step
     - +0.073 ns (``u_event_queue.g_slot[27]``)
     - -0.067 ns (``u_latency_buffer.u_capture_gate.u_cell_clone_6``)
   * - clock nets above 8 loads
     - 2
     - 0

Second run
----------

``make eco13-layout`` at commit 9f1976c, eight threads, in the work root.
Synthesis, floorplan and placement were the first run's, since their inputs
did not change. From the flow's own reports:

.. list-table::
   :header-rows: 1

   * - stage
     - first run
     - second run
   * - synthesis
     - 32,375 cells, 621,965 um2 without the macros
     - the same
   * - clock tree, setup at the slow corner (estimate)
     - +0.432 ns
     - +0.432 ns
   * - detailed route, markers by iteration
     - 16590 2509 2060 34 2 2 0
     - 16357 2513 1941 32 0
   * - clock ECO
     - 70 port leaves and 1 ``clk_core`` leaf padded, flop spread 0.518 ns
     - 71 port leaves padded, flop spread 0.469 ns, 0 router markers
   * - repair pass 1, on the extraction before, estimate after
     - setup +0.226 to +0.567 ns, hold -0.005 to +0.030 ns
     - setup +0.210 to +0.356 ns, hold +0.017 to +0.042 ns
   * - repair pass 2 (``scan_shift``), hold
     - +0.015 to +0.032 ns
     - +0.000 to +0.039 ns
   * - final report, slow corner
     - setup +0.992 ns, hold +0.136 ns
     - setup +0.791 ns, hold +0.124 ns
   * - final report, fast corner
     - setup +2.855 ns, hold +0.036 ns
     - setup +2.896 ns, hold +0.022 ns
   * - clock nets above 8 loads in the final database
     - 2
     - 0

The route took 3,846 s, the clock ECO 1,411 s and the two repair passes
817 and 805 s. The final report times both corners on the flow's own
extraction, so its fast-corner hold is not the sign-off figure.

The second run passed the sign-off command (SIGNOFF PASS, 31 checks,
``electrical`` 19 of 19 with the pending row removed; setup +0.407 ns,
hold +0.039 ns at the fast corner, 65.87 mW) and every own check but the
clock check::

    FAIL offset func ports_core: 677 sinks at -0.055 to +0.205 ns against +0.00 ns, worst 0.205 ns off, limit 0.15 ns

Third run: a late port leaf
---------------------------

The one late sink was ``u_event_queue.g_slot[13].data[33]``, the last flop
of scan chain 2, which drives ``scan_out[2]`` and so counts as a port
register. It sits behind the gate of event-queue slot 13, and the tree
stage hangs port leaves of gated flops below the gated tree's own leaves,
one level deeper than the free flops. Its port leaf
``clkleaf_port_328`` (buf_8, one load) took its input at 2.105 ns against
a register mean of 2.014 ns, and the flop saw the edge at 2.219 ns. The
clock ECO only pads early port leaves. Release 1.1's chain 2 also ends on
an event-queue flop (``g_slot[18].data[25]``), which lay inside the
tolerance there.

``eco/flow_1_3.patch`` now also makes the clock ECO take a port leaf whose
latest flop lies more than 0.125 ns (the offset goal) after the mean one
level up, onto the net that drives its feeder, when that net has fewer
than 8 loads. The net above (``clknet_2_2_0`` of the slot's gated tree)
arrives at 1.932 ns. ``make eco13-layout`` at commit 4bbfdda redid the ECO
stage from the second run's route::

    ports 71 port leaves padded, 1 moved one level up
    spread clk_core flops 0.469 ns, 0 leaves padded
    72 cells new, resized or moved, 140 nets routed again
    router markers 0

The repair passes came out as in the second run (pass 1 setup +0.210 to
+0.356 ns and hold +0.017 to +0.042 ns, pass 2 hold +0.000 to +0.039 ns,
on their estimates), and so did the final report. The clock check on the
extraction of the third run's views:

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - second run
     - third run
   * - ``clk_core`` port registers, both modes
     - -0.055 to +0.205 ns
     - -0.055 to +0.113 ns
   * - ``clk_core`` insertion, spread
     - 2.278 ns, 0.469 ns
     - 2.278 ns, 0.469 ns
   * - verdict
     - CHECK FAILED (4)
     - CHECK PASSED

Fourth run: antennas at the SRAM inputs
---------------------------------------

The third run passed the sign-off command's antenna check and the kit's
antenna deck, but the GDS broke the antenna rule at SRAM address inputs.
Both count a net's driver or diode as protection whatever metal joins it
to the gate. On the wafer a driver protects a gate only once the layers
etched so far join them, and on these nets the Metal2 on the SRAM's side
reached the driver only through Metal3 or above. The SRAM abstract gives each pin its gate area and its share
of the macro's own Metal2 (a ratio of up to 69 against the limit of 200 on
``A_ADDR``), and OpenROAD's check_antennas passes such a net because the
driver's diffusion counts at every layer.

We run the kit's deck with a driver or diode counted at a layer only when
the metals up to that layer join it (``make check-macro-antennas``,
``scripts/check_macro_antennas.py``, about 14 minutes on the full layout).
On one SRAM with 200 um of Metal2 on ``A_ADDR[5]`` it reports a ratio of
329.5 at Metal2 and fails, and on the SRAM alone it passes
(``make check-macro-antennas-test``, in CI). The third run's GDS was not
kept, so the check was not run on it. On release 1.1's GDS, rebuilt by
``make final`` from the frozen flow in the checkout, it fails with 8 nets,
and on release 1.2's, rebuilt by ``make eco-layout``, with the same 8 nets
and the same ratios::

    gate at (2281.28, 1220.14) in RM_IHPSG13_1P_512x64_c2_bm_bist at (1884.00, 1176.80): Ant.b_Metal2 first, cumulative ratio 247.5 (6 rules)
    gate at (379.12, 1220.14) in RM_IHPSG13_1P_512x64_c2_bm_bist at (4.80, 1176.80): Ant.b_Metal2 first, cumulative ratio 241.4 (6 rules)
    gate at (2258.32, 1220.14) in RM_IHPSG13_1P_512x64_c2_bm_bist at (1884.00, 1176.80): Ant.b_Metal2 first, cumulative ratio 240.0 (6 rules)
    ...
    gate at (312.19, 890.36): Ant.b_Metal5 first, cumulative ratio 200.4 (3 rules)
    CHECK FAILED (29)

Seven of the nets are SRAM inputs (ratios 247.5, 241.4, 240.0, 238.6,
236.5, 219.0 and 217.9 at Metal2). Six of them reach the gates of two
macros that share the net across the channel between their rows (``u_lb2``
and ``u_lb5``, or ``u_lb0`` and ``u_lb3``), such as ``net19228``, bit 5 of
``A_ADDR`` of ``u_lb2`` and ``u_lb5`` (247.5). The seventh is an input of
``u_rec0`` (219.0), and the eighth a net between standard cells (200.4 at
Metal5).

``eco/flow_1_3.patch`` now places an ``sg13g2_antennanp`` beside every SRAM
input and beside every gate that an SRAM output drives
(``flow/macro_diodes.tcl`` in the patched copy). The route stage places
them after its timing repair and ahead of the global route of the
repaired nets. A diode for an input goes in the pin's own Metal2 column, in
the first of twelve rows outside the halo with room there, so that the
router can join it to the pin on Metal2, and the other cells stay where
they are. Clock pins get none, because their nets start at Metal4. Each
repair pass of the ECO stage places a diode for every pin whose net has
lost its diode within 60 um, since a repair buffer can split the net. From
the route log and the ECO reports::

    macro pin diodes: 3080 placed, 2407 of them in their pin's column
    macro pins left without a diode: 23
    macro pin diodes: 24 placed        (repair pass 1)
    macro pin diodes: 23 placed        (repair pass 2)

The 23 pins lie at the west corners of ``u_lb0``, ``u_lb3`` and ``u_lb4``,
where the rows next to the core edge are full. Their diodes were each placed
40 to 90 um away, three times over, and the antenna check passes on them.
The layout holds 3,127 such diodes and 47 from repair_antennas, 3,174 in
all (17,277 um2), against 41 in release 1.1.

``make eco13-layout`` at commit 3fcb352 rebuilt release 1.3 from
synthesis. Synthesis, placement and the tree stage came out as in the
second run (the same clock-gate report), so the diodes change only the
route stage and what follows:

.. list-table::
   :header-rows: 1

   * - figure
     - third run
     - fourth run
   * - detailed route, markers by iteration
     - 16357 2513 1941 32 0
     - 17089 2456 2003 47 4 4 0
   * - clock ECO
     - 71 port leaves padded, 1 moved up, flop spread 0.469 ns, 0 markers
     - 70 port leaves padded, 1 moved up, flop spread 0.463 ns, 0 markers
   * - final report, slow corner
     - setup +0.791 ns, hold +0.124 ns
     - setup +0.842 ns, hold +0.136 ns
   * - final report, fast corner
     - setup +2.896 ns, hold +0.022 ns
     - setup +2.892 ns, hold +0.014 ns
   * - antenna check with drivers counted by layer
     - not run
     - CHECK PASSED, 0 gates over the limit

The sign-off of the fourth run is ``signoff.rst``: SIGNOFF PASS with every
own check passing, setup +0.465 ns and hold +0.033 ns at the fast corner.
