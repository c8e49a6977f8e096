ECO stage on the sign-off extraction
====================================

The first ECO (``runs/eco1``) sized new and changed nets on wire-load models
(EST-0027), made setup worse and broke hold. The stage was rewritten
(``flow/eco.tcl``) and tried once on the first routed layout (the database
of ``runs/signoff1``) before it went into the chain to GDS.

How the stage works
-------------------

* The sign-off command extracts the stage's input
  (``signoff run --only parasitics``).
* Incremental global routing starts, every net gets its global-route
  estimate with the fitted wire values, and the extraction is then read over
  it. The resizer routes and estimates every net that it creates or changes,
  so no net falls back to a wire-load model, while untouched nets keep their
  extracted parasitics.
* Misses are counted as sign-off counts them (setup at slow, hold at both
  corners, slew, capacitance, and fanout without antenna diodes). A pass
  without misses copies its input unchanged.
* Otherwise repair_design (10% margins), repair_timing for setup (0.05 ns)
  and hold (0.03 ns), legalization, new wires for the nets of every new,
  resized or moved cell, diodes on the global routes and one detailed route.
* ``make eco`` runs two passes, the second on a fresh extraction of the
  first one's result, and ``make final`` takes the second pass's database.

Trial on the first routed layout
--------------------------------

The first pass read the extraction exactly as sign-off times it, and the
repair on it was::

    before  setup -1.541 hold 0.032 slew 63 capacitance 67 fanout 19
    190 cells new, resized or moved, 460 nets routed again
    after   setup 0.058 hold 0.032 slew 16 capacitance 35 fanout 2 (estimates on changed nets)

The fanout count of this trial still included antenna diodes; the stage now
leaves them out and reads 1 on the same database, the ``clk_apb`` root that
sign-off also reports. The detailed route of the 460 nets reached 0 markers
after 43 iterations (about 40 minutes on 4 threads beside other runs). The
antenna rounds that followed it, one detailed route each, were still running
after 1 h 40 min, and the trial was stopped there. The stage now places
diodes on the global routes before its detailed route, as the route stage
does. The repaired trial layout was never extracted, so the "after" figures
above are estimates on the changed nets.

In the chain, on the second layout
----------------------------------

``make signoff`` ran both passes on the second route (``runs/route2``).
The first pass found no timing or electrical miss on the extraction and
routed again only the four nets of the route stage's six markers::

    before  setup 0.306 hold 0.044 slew 0 capacitance 0 fanout 0 markers 4
    0 cells new, resized or moved, 4 nets routed again

Its diode step inserted 34 diodes on two nets of the new global routes. The
detailed route started at 265 markers and reached 0 after 43 iterations,
with no antenna left, in about 17 minutes on 8 threads. The second pass read
a fresh extraction and copied its input::

    before  setup 0.278 hold 0.044 slew 0 capacitance 0 fanout 0 markers 0
    no misses, database unchanged

.. list-table:: Extracted, slow corner, flow SDC
   :header-rows: 1

   * - figure
     - route stage output
     - after the ECO
   * - setup WNS
     - +0.306 ns
     - +0.278 ns
   * - hold WNS (both corners)
     - +0.044 ns
     - +0.044 ns
   * - router markers
     - 6
     - 0

The rerouted ``u_record_table.tag_copy[4]`` took 28 ps of setup slack.
The ECO's own clock trim on the extraction (SRAM pins and the earliest
register leaves, see the sign-off record) is not written yet.

Clock trim trial
----------------

To close the two own clock misses of ``runs/signoff2``, a scratch copy of
the stage added, on the extraction of the final layout, a delay cell ahead
of every SRAM clock buffer more than 80 ps early (8 pins: a
``sg13g2_dlygate4sd1_1`` for the two ``u_rec0`` pins at -0.22 ns, a
``sg13g2_buf_2`` for the rest) and a ``sg13g2_buf_2`` ahead of every
``clk_core`` leaf whose flops were all more than 0.24 ns early (44 leaves,
the ``u_apb_regs.counter_hold`` group among them). The cells went in by odb,
because ``insert_buffer`` in the ECO session crashed in the legalizer::

    Signal 8 received
     2# dpl::Opendp::pointOffMacro(dpl::Node const&)

Legalization moved 93 cells and 163 nets were routed again, but the
detailed route stopped on a tree buffer beside one of the new cells::

    [ERROR DRT-1231] Pin clkbuf_3_7__f_u_apb_regs.hold_clock_clone_3/X does not have access point

A second trial placed each new cell 4 um beside its driver. Legalization
then moved 107 cells, and the router stopped on the same tree buffer and on
one logic cell next to it::

    [ERROR DRT-1231] Pin _26485_/A1 does not have access point
    [ERROR DRT-1231] Pin clkbuf_3_7__f_u_apb_regs.hold_clock_clone_3/X does not have access point

The error reaches Tcl only as ``DRT-1231``, without the pin, so the stage
cannot give those nets new wires by itself.

A third trial (flow of 2e01247 with the trim still in the ECO) ran the router
under ``tee`` so that the stage reads the failing pins from its own log,
takes the wires off their nets and starts the router again, up to four
times. Every cell that repair had left alone was locked during legalization,
which then moved only the 60 new cells (52 pads and 8 hold buffers, at most
23 um). The router still stopped on a new pin at each attempt, and its
violation count at the end of the first iteration grew from 1,102 to
11,380::

    [ERROR DRT-1231] Pin clkbuf_3_7__f_u_apb_regs.hold_clock_clone_3/X does not have access point
    [ERROR DRT-1231] Pin clkbuf_3_2__f_u_apb_regs.hold_clock_clone_2/X does not have access point
    [ERROR DRT-1231] Pin clkbuf_3_1__f_u_apb_regs.hold_clock_clone_2/X does not have access point
    [ERROR DRT-1231] Pin u_record_table.g_entry\[9\].count\[1\]$_DFFE_PN0P_/SCD does not have access point
    Error: eco.tcl, 270 detailed route stopped on pin access 4 times

Three pins of the four are outputs of the tree buffers that drive the padded
``counter_hold`` leaves, so the router fails where many pads join one routed
tree net. We stopped trimming on the routed database. The trim moved to the
route stage, on the global routes, before the detailed route (runs/route3).
The ECO stage kept the locked legalization and the restart on DRT-1231,
which serve a small repair.
