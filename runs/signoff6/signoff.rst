Release 1.2 sign-off run
========================

Release 1.2 is the accept-queue change of ``eco/rtl.patch`` (finding OF1 of
the design review), made as an ECO on release 1.1's final database with the
placement kept. ``layout.png`` is the ECO's final layout, ``patch.png``
shows where the new cells sit, and ``skew_schedule.rst`` gives the clock
arrivals achieved on it.

How the run was made
--------------------

``make signoff`` ran once in a clean clone of commit 49df98a, next to the
project checkout so that the lock was compared, with an empty home folder.
It started at 15:35 and ended at 17:49 with exit code 0 (8,057 s). Nothing
was moved or restarted during the run. In that one run:

- the unchanged flow rebuilt release 1.1 from synthesis to GDS, and its
  views, configuration and own checks were run on it;
- beside release 1.1's sign-off, ``make eco-layout`` patched and
  synthesized the RTL copy, compared the two syntheses, wrote the cone
  patch and ran the ECO stage on release 1.1's ``8_final.odb``;
- ``make eco-signoff`` then wrote the ECO's views and ran its
  configuration and own checks in the ECO work root.

The run ended with::

    ECO sign-off: 0 parts failed
    sign-off: 0 parts failed

Release 1.1 came out as in ``runs/signoff5``. ``--record`` left its 14 rows
of ``runs/signoff.csv`` unchanged (setup +0.495303 ns, hold +0.034699 ns,
64.577 mW), and the clock check, the hold buffers (1,057 cells, 1.81%), scan
shift and the four-state run gave the figures of that record. The ECO's rows
were added by the same run.

The command on release 1.1's configuration::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  bench        17 of 17 items passed, 130 s
    PASS  slack        42 of 42 items passed, 184 s
    PASS  clocks       16 of 16 items passed, 400 s
    PASS  lvs          11 of 11 items passed, 649 s
    PASS  drc          3 of 3 items passed, 2069 s
    SIGNOFF PASS logrunner_rwc: 30 passed; not applicable: frozen, levels, faults, record

The command on the ECO's configuration::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 95 s
    PASS  slack        42 of 42 items passed, 148 s
    PASS  frozen       6 of 6 items passed, 178 s
            note: placement: frozen.except allows 555 changes
            note: clock_tree: frozen.except allows 36 changes
    PASS  coverage     6 of 6 items passed, 240 s
    PASS  gatesim      24 of 24 items passed, 275 s
    PASS  clocks       16 of 16 items passed, 277 s
    PASS  power        5 of 5 items passed, 282 s
    PASS  routing      6 of 6 items passed, 373 s
    PASS  equiv        6 of 6 items passed, 381 s
    PASS  mutants      2 of 2 items passed, 428 s
    PASS  ir           2 of 2 items passed, 464 s
    PASS  rtl          6 of 6 items passed, 520 s
    PASS  lvs          11 of 11 items passed, 583 s
    PASS  drc          3 of 3 items passed, 1827 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS logrunner_rwc_eco: 31 passed; not applicable: levels, faults, record

``record`` is not applicable in a run that writes the record. The
``--release`` runs of both configurations are in ``runs/release3``.

The patch
---------

The comparison of the two syntheses found 78 endpoints whose next state
changed: 70 register D pins and 8 clock-gate enables (the plan, section
"Changes after RTL freeze"). The patch copies their fan-in cones from the new
netlist, 774 cells and 774 nets fed from 478 existing register outputs. The
function stage gave::

    patch     build/eco/flow/results/function_patch.tcl: 774 cells, 774 nets, 478 sources, 78 endpoints
    endpoints 78 pins moved to new nets
    flops     no new flop
    removed   555 cells
    nets      1301 routed again, 774 of them new
    route     markers by iteration: 2665 724 730 7 0
    antennas  markers by iteration of the diode routes: 177 13 1 0, 46 diodes in the design
    markers   0 after the last route

The patch adds no flop, so no chain is stitched again and the chains keep
their lengths (1314 x 5, 1315, 288 and 291). Most new cells are small gates
(162 ``nand2_1``, 136 ``buf_1``, 129 ``inv_1``, 74 ``o21ai_1``, 49
``a221oi_1``, 44 ``a22oi_1`` and so on).

In ``patch.png`` the new cells are green and the 18 new clock ECO pads are
in the second highlight colour, with wires and all other standard cells
hidden. From the final DEF, 705 of the 774 patch cells sit in band A
between x = 1,200 and 2,000 um, around the spine and next to the window
reader and the accept queue, and 58 in band B between x = 680 and 1,200 um.
16 of the pads sit at the west end of band A among the candidate port
registers, and two in band B.

The command's counts for the frozen table were 838 cells added, 555
removed, 0 resized, 0 moved and 2,175 nets rerouted. The 838 are the 774
patch cells, 46 buffers of the first repair pass and the 18 clock ECO pads.

The route and what it moved
---------------------------

``make eco-moved`` compares the nets of the two final DEFs::

    nets      release 1.1 46450, ECO 46733
    unchanged              45112, length +0.0 um
    new                    838
    removed                555
    connections changed    549, length +16488.2 um
    signal, wiring moved   193, length +39.5 um
    clock, wiring moved    41, length +23.1 um

The router moved 193 signal nets and 41 clock nets whose pins did not change.
The clock nets are 38 leaf nets and three nets above the leaves: the root of
an accept queue entry gate (``g_slot[1]``, +4.7 um), the latency buffer's
capture clock clone (+0.4 um) and one branch of the ``clk_core`` register
tree (``clknet_3_6_0_clk_core_regs``, +1.0 um). The
root trunks of the three clocks kept their wiring. The largest leaf change
was +10.6 um.

Clock figures before and after
------------------------------

The clock check ran on three extractions of the slow corner.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - after the function route
     - release 1.2
   * - insertion ``clk_core`` / ``clk_ro`` / ``clk_apb`` (ns)
     - 2.255 / 1.995 / 1.990
     - 2.257 / 1.995 / 1.990
     - 2.257 / 1.995 / 1.990
   * - unscheduled spread ``clk_core``, ``func`` / ``scan_shift`` (ns)
     - 0.500 / 0.500
     - 0.501 / 0.501
     - 0.499 / 0.499
   * - SRAM pins, worst off -1.10 ns, ``func`` / ``scan_shift``
     - 0.068 / 0.067
     - 0.067 / 0.068
     - 0.068 / 0.067
   * - ``clk_core`` port registers, worst off zero, ``func`` / ``scan_shift``
     - 0.088 / 0.089
     - 0.086 / 0.087
     - 0.085 / 0.087
   * - trigger stages, worst off zero, ``func`` / ``scan_shift``
     - 0.049 / 0.050
     - 0.050 / 0.049
     - 0.053 / 0.054
   * - register mean ``clk_core``, slow / fast (ns)
     - 1.950 / 0.873
     - not read
     - 1.953 / 0.874

The function route moved no clock figure by more than 2 ps. The frozen clock
ECO still padded 17 port leaves whose earliest flop lay over 50 ps before
the mean and one early ``clk_core`` leaf (18 pads), as it does on any
extraction (design review ER7). Every release 1.1 goal holds: insertion
2.60 ns, spread 0.55 ns and each offset within 0.125 ns.

Timing of the changed paths
---------------------------

``make eco-paths`` times the 78 endpoints by group on each layout's sign-off
extraction (setup at the slow corner, hold at the fast corner, ``func``).

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - setup 1.1 (ns)
     - setup 1.2 (ns)
     - hold 1.1 (ns)
     - hold 1.2 (ns)
   * - ``u_record_table.tag_copy``
     - 9
     - +0.512
     - +0.589
     - +0.315
     - +0.449
   * - ``u_window_reader.step``
     - 2
     - +0.618
     - +0.790
     - +0.308
     - +0.506
   * - ``u_window_reader.state``
     - 2
     - +0.961
     - +1.659
     - +0.282
     - +0.304
   * - ``u_window_reader.held``
     - 3
     - +1.429
     - +2.120
     - +0.283
     - +0.350
   * - ``u_window_reader.first``
     - 16
     - +4.019
     - +1.552
     - +0.228
     - +0.304
   * - ``u_window_reader.event_bcid``
     - 12
     - +3.782
     - +1.635
     - +0.217
     - +0.279
   * - ``u_window_reader.event_id``
     - 12
     - +3.783
     - +2.559
     - +0.266
     - +0.279
   * - ``u_window_reader.last_allowed``, ``trunc``
     - 2
     - +4.033
     - +2.554
     - +0.254
     - +0.327
   * - ``u_apb_regs.u_lost_counter.pulse_q``
     - 1
     - +6.399
     - +2.139
     - +0.277
     - +0.343
   * - accept queue ``read_select``, ``write_pointer``
     - 11
     - +5.781
     - +3.484
     - +0.277
     - +0.320
   * - accept queue entry gates
     - 8
     - +5.359
     - +4.816
     - +0.396
     - +0.451
   * - paths from ``u_record_table.tag_copy``
     -
     - +0.495
     - +0.411
     -
     -
   * - whole design
     -
     - +0.495
     - +0.411
     - +0.035
     - +0.033

The tag's own cone got faster, but the paths that start at the tag lost
0.084 ns and are still the worst of the design. The worst path is the same
in both releases (``tag_copy[6]`` to ``g_entry[10].findable_bit``, 49
stages in the command's setup report). Its launch clock arrives 5 ps later,
and the flop's clock-to-output rises from 0.512 to 0.582 ns, because the
tag's output now also drives cells of the new cones. With the wire buffers
behind it the path is up to 0.145 ns later in its first half, and the
later stages give 0.06 ns of that back. The reader's wide registers (``first``,
``event_bcid``, ``event_id``) lost 1.2 to 2.5 ns against release 1.1,
because the cones were copied from the synthesis netlist without release
1.1's repair, but they keep over 1.5 ns.

Views
-----

``make eco-views`` wrote the ECO's views, and ``rebuilt`` found them equal
to ``views/eco/``. The LEF and the pin order equal release 1.1's.
``make eco-liberty`` compares the Liberty views of the two releases arc by
arc (slow corner)::

    pins             arc                     pin_ps   range before (ns)    range after (ns)
    cand_data[*]     setup_rising             106.7    -1.209..+0.358    -1.220..+0.357
    cand_data[*]     hold_rising              106.7    -0.281..+1.317    -0.280..+1.328
    trig_out[*]      rising_edge               99.8    +0.023..+5.464    +0.023..+5.464
    trig_in[*]       hold_rising               99.7    +0.514..+1.324    +0.514..+1.325
    cand_bcid[*]     hold_rising               95.0    +0.401..+1.321    +0.401..+1.322
    rst_core_n       setup_rising              30.3    -1.281..-0.374    -1.283..-0.344
    scan_out[*]      rising_edge               13.5    +0.024..+5.758    +0.024..+5.760

The pins that move are those of the 17 port leaves that the clock ECO
padded: each of their flops is clocked up to 0.107 ns later. Over each bus
the range of the arcs moves by 11 ps at most. The arcs of ``l1a_accept``
and ``l1a_id``, whose registers feed the patch, move by 1.5 ps at most.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - release 1.2 goal
   * - setup, ``func``, slow (ns)
     - +0.495
     - +0.411
     - +0.353 or more
   * - setup, ``scan_shift``, slow (ns)
     - +34.076
     - +34.058
     - met
   * - hold, worst, fast (ns)
     - +0.035
     - +0.033
     - +0.024 or more
   * - hold buffers
     - 1,057 cells, 1.81%
     - 1,057 cells, 1.81%
     - 10% or less
   * - power / clock network, typical (mW)
     - 64.58 / 16.81
     - 64.68 / 16.88
     - 72 / 24 or less
   * - IR drop
     - 0.10% (1.24 mV)
     - 0.10% (1.25 mV)
     - 3% or less
   * - standard-cell area (um2)
     - 951,586
     - 953,723
     -
   * - wire length (um)
     - 3,823,313
     - 3,869,897
     -
   * - full-event header interval (crossings)
     - 15.631
     - 15.631
     - 16 or less
   * - coverage, lines and branches
     - 100% / 100%
     - 100% / 100%
     - 90%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 26 of 30, 14 of 20

Own checks
----------

Every own check passed on both layouts. On the ECO's layout: the clock check
in both modes (above), 1,057 hold buffers (1.81% of 953,473 um2), no
TopMetal2 object in the GDS, scan shift through all eight chains (8,464
flops, 1,515 cycles), the four-state reset run (61 readout words, no unknown
control output), the views against each other and against timing on the
layout at each corner, and the power breakdown (64.683 mW, equal to the
command's figure).

Not run on this layout: the congestion maps (``make congestion``), which
draw the route stage's global routes and so are release 1.1's.
