Clock trees and the skew schedule
=================================

The first full pass builds the three register trees, a separate tree for the
SRAM clock pins, and the schedule of the plan: SRAM pins 1.1 ns early against
their clock's register mean, port registers and both trigger stages at the
mean, ``clk_ro`` and ``clk_apb`` padded to ``clk_core``'s mean. Figures are
at the slow corner with placement parasitics, clock wires estimated on
Metal4, and come from ``flow/cts.tcl``, ``flow/clock_schedule.tcl`` and
``scripts/check_clocks.tcl``.

First attempt
-------------

The tree was built with buffers every 100 um and the platform's clock wire
estimate (2.5 ohm/um), with the SRAM pins hung on register-tree nets whose
arrival fitted their target. The tree builder reported::

    [INFO CTS-0098] Clock net "clk_core_regs"
    [INFO CTS-0099]  Sinks 4381
    [INFO CTS-0101]  Average sink wire length 1806.18 um
    [INFO CTS-0102]  Path depth 13 - 14

The register mean was 2.725 ns before any schedule work, over the 2.7 ns
insertion limit. No tree net near the SRAM pins was early enough, and the tap
search fell back to the clock port net itself, which then carried 11 long
branches (0.81 pF, 1.27 ns of slew at the port). After repair the
``clk_core`` mean was 2.919 ns and the latest register 3.164 ns.

Causes and changes
------------------

- Several clock gates drive 192 to 384 flops spread along a whole band (the
  latency buffer's input and capture flops under six macros, the merger and
  compactor registers). Each gate is now cloned so that every copy drives at
  most 48 flops that lie together in x (37 copies), which keeps the gated
  subtrees short.
- Buffers now stand 250 um apart, and clock wires are estimated on Metal4,
  the lowest layer that the router gives clock nets (0.63 ohm/um).
- The SRAM pins get a tree of their own from the port: a buf_16 at the port,
  one per macro row, and a buf_8 at each pin. It reaches the pins in 0.90 to
  1.04 ns. The register roots are then delayed by delay cells until the
  latest SRAM pin is 1.1 ns early, and each SRAM pin is trimmed with delay
  cells to within about 70 ps of its target.
- Leaf buffers of port registers that come out more than 80 ps early get a
  delay cell ahead of them, and late ones move one level up the tree.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - first attempt
     - final tree stage
   * - ``clk_core`` tree depth (register tree)
     - 13 to 14
     - 8 to 9
   * - ``clk_core`` register mean
     - 2.919 ns
     - 2.188 ns
   * - ``clk_ro`` / ``clk_apb`` register mean
     - 2.218 / 1.905 ns
     - 2.178 / 2.185 ns
   * - ``clk_core`` insertion (latest sink)
     - 3.164 ns
     - 2.498 ns
   * - ``clk_core`` spread outside the schedule
     - not measured
     - 0.494 ns
   * - SRAM pins against -1.10 ns
     - about -0.4 ns at best, not trimmed
     - -1.14 to -1.00 ns
   * - setup WNS after repair (slow)
     - +0.202 ns
     - +0.206 ns
   * - hold WNS after repair (fast)
     - +0.093 ns
     - +0.099 ns
   * - hold buffers
     - 1,103
     - 1,099 (2.02% of cell area)

What failed or was left
-----------------------

``scripts/check_clocks.tcl`` on the tree-stage database, with the same
Metal4 estimate, passes insertion (2.498, 2.206 and 2.224 ns), the spread
outside the schedule (0.494 ns on ``clk_core``), both SRAM entries (worst
0.10 ns off) and the trigger stages (worst 0.112 ns off) in both modes. It
fails the ``clk_core`` port registers: 677 of them lie from -0.095 to
+0.310 ns. The port-register trim moved 25 leaves in four rounds and did not
converge on the latest ones. These offsets are judged again on the routed
database with extracted parasitics.
