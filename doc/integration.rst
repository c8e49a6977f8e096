Logrunner-RWC integration notes
===============================

Logrunner-RWC is one flat hard macro, ``logrunner_rwc``, placed in the
chip's trigger readout region between the segment finder (west) and the
trigger serializers (east). The candidate bus and the trigger bus come in on
the west edge and the trigger bus leaves on the east edge. L1 accepts and
APB come from the north, and the readout stream leaves to the south. Ports
and registers are specified in the Logrunner-RWC interface, and the clock
trees and the floorplan in the Logrunner-RWC plan.

Measured figures name the run record they come from. The current layout is
release 1.3, that of ``runs/release13``, and its views are in
``views/release_1_3/``. It has release 1.2's function with three mends, and
it is a new layout made by the flow inside the frozen outline and pin order.
It is signed off: the sign-off command passes on it and so does every one of
our own checks. Releases 1.0 (``runs/signoff3``), 1.1 (``runs/signoff5``,
views in ``views/``) and 1.2 (``runs/signoff6``, views in ``views/eco/``)
have the same outline, pins and ports.

Changes in release 1.3
----------------------

Three cases in which release 1.2 departed from the interface are mended
(findings MR1, MR3 and MR4 of the design review). None of them arises in
normal operation with ``ro_ready`` high.

- An event leaves out the repeats of a crossing whenever it holds the
  crossing before it (the interface, section "Repeats"). Release 1.2 could
  send them when ``LATENCY`` was 495 or more and the window's read waited
  behind other accepts.
- A header-only event that a readout reset drops before its header has
  left is counted in ``DROPPED`` (the interface, section "Registers").
  Release 1.2 could leave it out of every counter.
- Counter copies keep coming through a register reset, so a read returns
  a copy at most 2 us old (the interface, section "Registers"). Release 1.2
  returned the copy from before a register reset longer than about 2 us.
- Ports, registers, the event format, throughput and the reset lengths do
  not change.

For the chip the layout is a drop-in replacement for release 1.2. The
outline, the pins and the pin order are unchanged, and the committed LEF
and pin order of release 1.3 equal release 1.2's. The placement and the
clock trees are new, so every Liberty arc moves and the chip must time the
block with release 1.3's views. Over each ``clk_core`` and ``clk_ro`` bus
the worst setup or hold requirement and the latest clock-to-output move by
at most 0.235 ns at the slow corner (the setup of ``l1a_id``, from -0.724
to -0.489 ns), and most of them get smaller (``make eco13-liberty`` lists
every group). Setup inside the block is +0.465 ns (release 1.2: +0.411) and
hold +0.033 ns (+0.033), the register means of the clocks lie 0.06 ns
later, and power on the workload rises from 64.68 to 65.93 mW.

The layout has a diode (``sg13g2_antennanp``) beside every SRAM input and
beside every gate that an SRAM output drives, 3,127 of them, so that the
antenna rule holds at the SRAMs' own gates. Releases 1.1 and 1.2 break it
there (see "Open items"). The diodes came with a new route, and against the
views of the release 1.3 layout without them the worst requirement or
clock-to-output of a port group moves by at most 0.038 ns at the slow corner
(setup of ``apb_paddr``, from +2.015 to +2.053 ns).

Changes in release 1.2
----------------------

The function changes only when L1 accepts come in consecutive ``clk_core``
cycles with 8 accepts waiting, which the TTC decoder never does in normal
operation (the interface, section "Queues and discarded accepts").

- The window reader takes the accept queue's head in every cycle in which
  it is idle. An accept that arrives at a full queue enters it in the cycle
  the head leaves, and is discarded and counted in ``LOST`` otherwise.
  Release 1.1 held the reader back under such a stream, so that readout
  stopped for as long as the stream lasted (finding OF1 of the design
  review).
- Every accept that is not counted in ``LOST`` has its window read within a
  written deadline of 144 crossings after its newest crossing (the
  interface, section "Read deadline"). Its event carries its crossings'
  items whenever ``LATENCY`` is at most 366.
- Ports, registers, the event format, throughput and the reset behaviour do
  not change.

For the chip release 1.2 was a drop-in replacement for release 1.1. The
outline, the pins and the pin order are unchanged, and the committed LEF and
pin order of release 1.2 equal release 1.1's. In the Liberty views single
pins of ``cand_data``, ``cand_bcid``, ``trig_in`` and ``trig_out`` move by
up to 0.107 ns at the slow corner and 0.044 ns at the fast corner, because
the ECO's clock step padded 17 port leaves whose earliest flop was more than
50 ps before the mean. Over each bus the worst setup and hold requirement
and the latest clock-to-output move by 11 ps at most, and the setup arc of
``rst_core_n`` by 30 ps. Setup inside the block is +0.411
ns (release 1.1: +0.495) and hold +0.033 ns (+0.035), the register means of
the clocks move by 3 ps at most, and power on the workload rises from 64.58
to 64.68 mW (``runs/signoff6``).

Outline and pins
----------------

The outline was fixed at RTL freeze (commit 18db89e) and does not change
(the plan, section "Floorplan"). Coordinates are in um from the lower-left
corner of the die.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 2738.88 x 1372.14 um
   * - core
     - 2729.28 x 1364.58 um
   * - layers used by the block
     - Metal1 to TopMetal1, all obstructed in the abstract over the whole
       outline
   * - layer left to the chip
     - TopMetal2
   * - signal pins
     - 805

The pins sit on the die edge, on Metal3 at a 0.84 um pitch on the west and
east edges and on Metal4 at a 0.96 um pitch on the north and south edges.
Each group below is continuous and in the order given, from south to north
on the west and east edges and from west to east on the other two. The
positions are pin centres in the layout of ``runs/release13``, which keeps
the pin order of release 1.0.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - span (um)
     - ports in order
   * - west
     - Metal3
     - y 514.08 to 620.76
     - ``trig_in[0]`` to ``trig_in[127]``
   * - west
     - Metal3
     - y 834.12 to 1166.76
     - ``cand_data[383]`` to ``cand_data[0]``, ``cand_bcid[11]`` to
       ``cand_bcid[0]``, ``cand_strobe``
   * - east
     - Metal3
     - y 402.36 to 509.04
     - ``trig_out[0]`` to ``trig_out[127]``
   * - east
     - Metal3
     - y 833.28 to 847.56
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[7]``,
       ``scan_out[0]`` to ``scan_out[7]``
   * - north
     - Metal4
     - x 1598.40 to 1691.52
     - ``clk_core``, ``rst_core_n``, ``l1a_accept``, ``l1a_id[0]`` to
       ``l1a_id[11]``, ``clk_apb``, ``rst_apb_n``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0]`` to
       ``apb_paddr[11]``, ``apb_pwdata[0]`` to ``apb_pwdata[31]``,
       ``apb_prdata[0]`` to ``apb_prdata[31]``, ``apb_pready``,
       ``apb_pslverr``
   * - south
     - Metal4
     - x 1734.72 to 1768.32
     - ``clk_ro``, ``rst_ro_n``, ``ro_ready``, ``ro_valid``, ``ro_data[0]``
       to ``ro_data[31]``

Note that the trigger bus leaves the east edge about 112 um lower than it
enters the west edge. The floorplan script (``flow/floorplan.tcl``) writes
every pin position to ``build/flow/results/pin_order.tcl``, which is part of
the hand-off.

Power
-----

The block has one supply pair, VDD and VSS, at 1.2 V. Its supply pins are
the TopMetal1 straps of its grid, which run north-south over the full die
height (``flow/pdn.tcl``):

- 36 straps of each net, 2.2 um wide at a 75.6 um pitch. The VSS straps are
  centred at x = 18.4 + 75.6k um and each VDD strap 6.2 um east of its VSS
  strap (k = 0 to 35).
- Two short straps of each net near the east edge, east of ``u_lb2`` and
  ``u_lb5`` (VDD at x = 2703.26 um, VSS at x = 2710.10 um).

The block draws nothing on TopMetal2. We judge its IR drop with the chip
grid taken as east-west TopMetal2 straps of each net every 150 um, VDD at
y = 37.5 + 150k um and VSS halfway between them at y = 112.5 + 150k um,
joined by TopVia2 to every block strap of the same net that they cross.
Nine straps of each net then cross the block, and each net has 327 feed
points. ``scripts/power_sources.tcl`` writes them from the grid to
``signoff/power_sources.toml``. A chip grid with a wider pitch, or with vias
left out at some crossings, raises the drop inside the block.

The static drop inside the block is 0.10% (1.24 mV) at the workload's
65.93 mW (``runs/release13``), against the specification's 3% per rail. In the
chip the drops of the two levels add, so the 3% must be shared out between
them. With the block at 0.10%, the chip's own grid may drop at most 2.90%
(34.7 mV) down to the feed points.

Timing at the boundary
----------------------

The port budgets are those of the specification. The minimum delay is 0 ns
on every port. Each input is driven by an ``sg13g2_buf_4`` and each output
carries 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ns)
     - output delay (ns)
   * - ``cand_data``, ``cand_strobe``, ``cand_bcid``
     - ``clk_core``
     - 3.3
     -
   * - ``trig_in``
     - ``clk_core``
     - 4.2
     -
   * - ``trig_out``
     - ``clk_core``
     -
     - 4.2
   * - ``l1a_accept``, ``l1a_id``
     - ``clk_core``
     - 3.7
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``clk_apb``
     - 20
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``clk_apb``
     -
     - 20
   * - ``ro_data``, ``ro_valid``
     - ``clk_ro``
     -
     - 5.0
   * - ``ro_ready``
     - ``clk_ro``
     - 5.5
     -

Each port is timed against its own clock only. ``clk_ro`` and ``clk_apb``
are asynchronous to ``clk_core`` and to each other, and every crossing
between them is inside the block.

Each clock is defined at its pin with no source latency. The budgets count
from the mean clock arrival at the registers of the port's clock, not from
the clock pin, and the constraints take as reference the register whose
arrival is nearest that mean at every corner. The block's registers see each
clock at the following delays after the edge at its pin (``runs/release13``,
``func``, and ``scan_shift`` for ``scan_clk``):

.. list-table::
   :header-rows: 1

   * - clock
     - register mean, slow (ns)
     - register mean, fast (ns)
     - insertion, slow (ns)
     - insertion, fast (ns)
   * - ``clk_core``
     - 2.016
     - 0.909
     - 2.280
     - 1.029
   * - ``clk_ro``
     - 2.007
     - 0.865
     - 2.085
     - 0.901
   * - ``clk_apb``
     - 2.018
     - 0.827
     - 2.049
     - 0.844
   * - ``scan_clk``
     - 2.016
     - 0.905
     - 2.280
     - 1.029

Insertion is the latest arrival at any clock sink, SRAM pins included,
against the specification's 2.7 ns at the slow corner. A neighbour gets
exactly the budget above when its register that talks to the port is
clocked together with the block's register mean, for ``clk_core`` 2.016 ns
after the edge at the block's ``clk_core`` pin at the slow corner and
0.909 ns at the fast corner. Release 1.2's were 1.953 and 0.874 ns, so a
neighbour balanced to release 1.2 must move its clock 0.063 ns later at the
slow corner. The block is closed against the budgets as
written, so any difference comes out of the neighbour's side. An earlier
neighbour clock leaves less setup time on the block's outputs and more on
its inputs, and moves the hold margins the other way.

Skew schedule
~~~~~~~~~~~~~

Every SRAM clock pin is scheduled 1.1 ns early against the register mean of
its clock (the plan, section "Clock tree and skew schedule"). This is not
seen at the ports. Port registers and both pass-through stages are held at
zero offset, so the segment finder and the trigger serializers keep their
4.2 ns budgets and the middle hop keeps a whole cycle. In ``runs/release13``
at the slow corner in both modes the ``clk_core`` port registers lie within
-0.056 to +0.111 ns of the mean and the pass-through stages within -0.056 to
+0.059 ns, inside the 0.15 ns tolerance, and the port registers of
``clk_ro`` and ``clk_apb`` within 0.057 ns. The SRAM clock pins lie within
0.070 ns of their written -1.10 ns in both modes.

The schedule as delivered lists every entry with its reason, every SRAM clock
pin with its written and achieved offsets, and the port and pass-through
groups with their count and range, at both corners in both modes. It is
written by ``scripts/check_clocks.tcl`` and kept with each run record as
``runs/<record>/skew_schedule.rst``, now ``runs/release13/skew_schedule.rst``
(release 1.2: ``runs/signoff6/skew_schedule.rst``).

Resets and test
---------------

Reset lengths, what each reset does alone, and what the ports do during a
reset are given in the interface, section "Resets". The resets need no
order. The testbench asserts them alone and together and releases them in
random order.

The test ports are described in the interface, section "Test mode". In
``scan_shift`` the block is timed with one scan clock edge at all three
clock pins at once, and the roots of ``clk_ro`` and ``clk_apb`` are padded and
sized so that their register means match ``clk_core``'s (within 0.01 ns at
the slow corner in ``runs/release13``). The chip must deliver the scan clock to the three clock
pins with matched delays, because the shift hold paths between the domains
keep little margin at the fast corner: the second ECO pass repairs them in
``scan_shift`` to 0.03 ns on its estimate, and every hold path of the block
keeps at least +0.033 ns on the extraction of ``runs/release13``, the removal
of ``rst_core_n`` at its reset synchronizer against the tester's input
timing included. The tester gets 10 ns on each side of
the 50 ns scan clock on every port (``sdc/scan_shift.sdc``).

Routing over the block
----------------------

The chip may route over the block on TopMetal2 only, where the block has no
shape (0 objects in the GDS, ``runs/release13``). Two TopMetal2 lines that run
side by side for more than 50 um must be at least 5 um apart where one of
them is wider than 5 um (the kit's rule TM2.bR). This holds for power
straps and rings as well as for signals, and so also for the chip grid's
straps over the block.

The block's GDS holds filler cells in every free site but no metal or
Activ fill, and the kit's density rules were not run on it. The chip's fill
step must cover the block's area on every layer, TopMetal2 included.

Hand-off views
--------------

``make views`` writes the views from the final database and collects them
under ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout
     - ``logrunner_rwc.gds``
   * - netlist, without and with supply pins (for LVS)
     - ``logrunner_rwc.v``, ``logrunner_rwc_power.v``
   * - parasitics, one file per corner
     - ``slow_1p08V_125C.spef``, ``typ_1p20V_25C.spef``,
       ``fast_1p32V_m40C.spef``
   * - abstract
     - ``logrunner_rwc.lef``
   * - timing, one view per corner
     - ``logrunner_rwc_slow.lib``, ``logrunner_rwc_typ.lib``,
       ``logrunner_rwc_fast.lib``
   * - pin order
     - ``pin_order.tcl``
   * - constraints of both modes
     - ``func.sdc``, ``scan_shift.sdc``, ``common.sdc``
   * - skew schedule
     - ``skew_schedule.tsv``, and ``skew_schedule.rst`` with the arrivals
       achieved at both corners once ``make check-clocks`` has run

The SPEF files are the sign-off command's own extraction of the final layout.
The two SDC files source the sign-off command's helper ``/opt/signoff/sdc.tcl``
for ``at_mean_arrival``, which sets each port budget against the register
mean of its clock. A chip flow without that command must replace it by a
clock latency equal to the register means given above, or time the block
through its Liberty views.
The LEF gives every signal pin on its edge (Metal3 east and west, Metal4
north and south), VDD and VSS on their TopMetal1 straps, and obstructions
over the whole outline on Metal1 to Metal5 and TopMetal1. Each Liberty view
is written in a session with only its own corner loaded, on that corner's
SPEF, and VDD and VSS are pg_pins in it. The views are timed from the clock
ports with no driver on them, so the chip adds its own. The insertion delay
of each tree is given on the clock pin as a clock-tree-path arc, and the
clock-to-output and check arcs count from the clock pin, so they hold once
the chip's clocks are propagated.

The LEF, the Liberty views and the pin order are also committed, release
1.3's in ``views/release_1_3/``, release 1.2's in ``views/eco/`` and release
1.1's in ``views/``, and each configuration's sign-off run checks that its
own equal the ones just built. ``make eco13-views`` writes release 1.3's
under ``build/eco_1_3/full/build/handoff/``. ``make compare-views`` holds
the views against each other and, at every corner, a few Liberty arcs
against timing on the final layout. The schedule of the current layout, as
generated by ``scripts/check_clocks.tcl``, is kept in
``runs/release13/skew_schedule.rst``.

Open items
----------

Nothing is open in release 1.3. The layouts of releases 1.1 and 1.2 break
the antenna rule at SRAM inputs, where the Metal2 on the SRAM's side joins
the driver only through a higher metal, so that the driver does not protect
the SRAM's gates while that metal is etched. Release 1.1 has 8 nets over the
ratio of 200 (worst 247.5 at Metal2, ``A_ADDR[5]`` of ``u_lb2`` and
``u_lb5``), and release 1.2 the same 8 nets. The sign-off command and the
kit's deck count the driver at every layer and pass them. They are listed in
``signoff/pending`` and are not mended. Findings MR1, MR3 and MR4 of
the design review are mended in release 1.3 and stand in releases 1.0 to
1.2, and finding OF1 (the window reader starved under an accept in every
cycle with a full accept queue) stands in releases 1.0 and 1.1. Two
weaknesses stand, and neither is seen at the ports in normal operation:

- A core reset that falls in the last ``clk_apb`` cycle of a counter copy
  can leave one read with a mix of the old and the cleared count, in every
  release (MR6 of the design review).
- The ``clk_core`` port registers lie up to 0.111 ns off zero in release
  1.3 (both modes, slow corner), which leaves 0.039 ns of their 0.15 ns
  offset tolerance. A change to the clock tree must be checked against it.
