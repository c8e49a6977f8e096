Logrunner-RWC integration notes
===============================

Logrunner-RWC is delivered as one flat hard macro, ``logrunner_rwc``, for
placement in the chip's trigger readout region between the segment finder
(west) and the trigger serializers (east). These notes give what the chip
needs from the block and what the block needs from the chip. Ports and
registers are specified in the interface document.

Outline and pins
----------------

The outline is a 2:1 rectangle, long side east-west, fixed since RTL freeze
(commit 18db89e):

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 2738.88 x 1372.14 um
   * - core
     - 2729.28 x 1364.58 um
   * - routing layers
     - Metal1 to TopMetal1
   * - supply pins
     - VDD and VSS on TopMetal1 straps

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - west, upper logic band
     - ``cand_data``, ``cand_bcid``, ``cand_strobe``
     - Metal3
   * - west, lower logic band
     - ``trig_in``
     - Metal3
   * - east, upper logic band
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - Metal3
   * - east, lower logic band
     - ``trig_out``
     - Metal3
   * - north, spine
     - ``clk_core``, ``rst_core_n``, ``l1a_accept``, ``l1a_id``,
       ``clk_apb``, ``rst_apb_n``, APB
     - Metal4
   * - south, beside the output FIFO
     - ``clk_ro``, ``rst_ro_n``, ``ro_ready``, ``ro_valid``, ``ro_data``
     - Metal4

The floorplan script writes the exact pin order to
``build/flow/results/pin_order.tcl``, which is part of the hand-off.

Timing at the boundary
----------------------

Port budgets count from the mean clock arrival at the block's registers, and
are those of the specification: candidates 3.3 ns, trigger bus 4.2 ns in and
out, L1 inputs 3.7 ns, APB 20 ns in and out, ``ro_data`` and ``ro_valid``
5.0 ns, ``ro_ready`` 5.5 ns. The trigger bus passes in exactly two
``clk_core`` cycles from pin to pin. The block is timed with a
``sg13g2_buf_4`` driving each input and 10 fF on each output.

``clk_ro`` and ``clk_apb`` are asynchronous to ``clk_core``. The chip must
not time paths between them through the block. Inside, every crossing is
bounded by a maximum delay.

Clocks, resets and test
-----------------------

Each reset is asynchronous, active low, and must be held for at least 200 ns
with all three clocks running. In scan shift the tester drives one scan clock
on all three clock ports, with ``test_mode`` and ``scan_en`` high. Eight
chains run from ``scan_in[k]`` to ``scan_out[k]``. In functional mode
``test_mode`` and ``scan_en`` must be tied low by the chip's test controller.

Power
-----

The block takes one supply pair. TopMetal1 straps run north-south over the
whole block, 2.2 um wide at a 75.6 um pitch for each net, and are its supply
pins. The block draws nothing on TopMetal2, which is left to the chip grid.

We assume a chip grid of east-west TopMetal2 straps for each net every
150 um, the first VDD strap 37.5 um above the die's south edge and each VSS
strap halfway between two VDD straps, joined to the block's straps by
TopVia2 wherever they cross. Static IR drop inside the block is judged with
feed points at exactly those crossings (327 for each net), which
``scripts/power_sources.tcl`` writes to ``signoff/power_sources.toml`` from
the power grid. A chip grid with a wider pitch raises the block's drop. The
chip's own drop down to TopMetal1 adds to the block's, so the specification's
3% limit is shared out between the two levels.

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
The LEF gives every signal pin on its edge (Metal3 east and west, Metal4
north and south), VDD and VSS on their TopMetal1 straps, and obstructions
over the whole outline on Metal1 to Metal5 and TopMetal1. Each Liberty view
is written in a session with only its own corner loaded, on that corner's
SPEF, and VDD and VSS are pg_pins in it. The views are timed from the clock
ports with no driver on them, so the chip adds its own. The insertion delay
of each tree is given on the clock pin as a clock-tree-path arc, and the
clock-to-output and check arcs count from the clock pin, so they hold once
the chip's clocks are propagated.

The LEF, the Liberty views and the pin order are also committed in
``views/``, and the sign-off run checks that they equal the ones just built.
``make compare-views`` holds the views against each other and, at every
corner, a few Liberty arcs against timing on the final layout. The schedule
of the current layout, as generated by ``scripts/check_clocks.tcl``, is kept
in ``runs/signoff2/skew_schedule.rst``.

The clock trees and the schedule are described in the plan. The chip sees
the block's clock ports with the insertion delay of its trees, about 2.2 ns
at the slow corner to the registers' mean on all three clocks (2.211 ns on
``clk_core`` in ``runs/signoff2``), and must
balance its own registers that talk to the port registers against that mean.
