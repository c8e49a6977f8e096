Release 1.1 sign-off run
========================

The layout of release 1.1 comes from the flow of commit d33e237: the tree
stage with the clock gates moved and Metal4 wire values
(``runs/cts/cts6.rst``), the route-stage trim on the clock nets' own
estimate (``runs/clock_rc``), and the ECO stage with the clock trim on the
extraction ahead of two repair passes (``runs/eco3``). The layout is
``layout.png`` and the clock arrivals achieved are ``skew_schedule.rst``.

How the run was made
--------------------

``make signoff`` ran in a clean clone of commit fd8e2ec. Before its ECO
stage started, the clone was moved to commit 4d8d814, whose flow differs
from fd8e2ec's in ``flow/eco.tcl`` only, so every stage up to the route
read the same files as at 4d8d814. The first attempt of the ECO stage
stopped on ``EST-0104`` (root chain sizes under extracted parasitics ahead
of the resizer), and ``make signoff`` was started again in the same clone at
4d8d814; the content stamps reran the ECO stage and everything after it.
Its ``make views`` wrote the views of this layout, and they were copied into
the clone's ``views/`` before the sign-off command compared them, then
committed as d33e237. Every file that a stage of this run read is therefore
the one of d33e237. A second ``make signoff`` in a clean clone of d33e237
was started as a check of that; it had not finished when these records were written. The
release 1.2 run (``runs/signoff6``) later rebuilt this layout in a clean clone
and reproduced every figure.

The command gave::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  electrical   19 of 19 items passed, 169 s
    PASS  slack        42 of 42 items passed, 174 s
    PASS  power        5 of 5 items passed, 369 s
    PASS  clocks       16 of 16 items passed, 408 s
    PASS  ir           2 of 2 items passed, 533 s
    PASS  lvs          11 of 11 items passed, 573 s
    PASS  drc          3 of 3 items passed, 2000 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS logrunner_rwc: 29 passed; not applicable: lock, frozen, levels, faults, record

Own checks
----------

Every own check passed on the same layout (``sign-off: 0 parts failed``):
floorplan and scan chains (lengths 1314 x 5, 1315, 288 and 291), the clock
check in both modes, hold buffers (1,057 cells, 1.81% of cell area), no
TopMetal2, scan shift through all eight chains (8,464 flops, 1,515
cycles), the four-state reset run, the views against each other and
against the layout, and the power breakdown (16.815 mW in the clock
network, equal to the command's figure).

The clock check on the command's extraction, slow corner::

    PASS insertion func clk_core: 2.255 ns at the slow corner, limit 2.7 ns
    PASS skew func clk_core: 0.500 ns among 7208 unscheduled registers, limit 0.6 ns
    PASS insertion func clk_apb: 1.990 ns at the slow corner, limit 2.7 ns
    PASS skew func clk_apb: 0.171 ns among 227 unscheduled registers, limit 0.6 ns
    PASS insertion func clk_ro: 1.995 ns at the slow corner, limit 2.7 ns
    PASS skew func clk_ro: 0.111 ns among 238 unscheduled registers, limit 0.6 ns
    PASS offset func sram_core: 11 sinks at -1.168 to -1.034 ns against -1.10 ns, worst 0.068 ns off, limit 0.15 ns
    PASS offset func sram_readout: 1 sinks at -1.148 to -1.148 ns against -1.10 ns, worst 0.048 ns off, limit 0.15 ns
    PASS offset func ports_core: 677 sinks at -0.054 to +0.088 ns against +0.00 ns, worst 0.088 ns off, limit 0.15 ns
    PASS offset func ports_readout: 50 sinks at -0.045 to +0.054 ns against +0.00 ns, worst 0.054 ns off, limit 0.15 ns
    PASS offset func ports_apb: 64 sinks at -0.034 to +0.043 ns against +0.00 ns, worst 0.043 ns off, limit 0.15 ns
    PASS offset func trigger_stages: 256 sinks at -0.049 to +0.049 ns against +0.00 ns, worst 0.049 ns off, limit 0.15 ns
    PASS insertion scan_shift scan_clk: 2.255 ns at the slow corner, limit 2.7 ns
    PASS skew scan_shift scan_clk: 0.500 ns among 7673 unscheduled registers, limit 0.6 ns
    PASS offset scan_shift sram_core: 11 sinks at -1.167 to -1.033 ns against -1.10 ns, worst 0.067 ns off, limit 0.15 ns
    PASS offset scan_shift sram_readout: 1 sinks at -1.156 to -1.156 ns against -1.10 ns, worst 0.056 ns off, limit 0.15 ns
    PASS offset scan_shift ports_core: 677 sinks at -0.053 to +0.089 ns against +0.00 ns, worst 0.089 ns off, limit 0.15 ns
    PASS offset scan_shift ports_readout: 50 sinks at -0.053 to +0.046 ns against +0.00 ns, worst 0.053 ns off, limit 0.15 ns
    PASS offset scan_shift ports_apb: 64 sinks at -0.050 to +0.027 ns against +0.00 ns, worst 0.050 ns off, limit 0.15 ns
    PASS offset scan_shift trigger_stages: 256 sinks at -0.048 to +0.050 ns against +0.00 ns, worst 0.050 ns off, limit 0.15 ns

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``runs/signoff3``)
     - first candidate (``runs/signoff4``)
     - release 1.1
   * - setup, ``func``, slow
     - +0.353 ns
     - +0.423 ns
     - +0.495 ns
   * - hold, worst
     - +0.024 ns
     - +0.030 ns
     - +0.035 ns
   * - insertion ``clk_core`` / ``clk_ro`` / ``clk_apb``
     - 2.525 / 2.355 / 2.326 ns
     - 2.446 / 2.204 / 2.028 ns
     - 2.255 / 1.995 / 1.990 ns
   * - register means ``clk_core`` / ``clk_ro`` / ``clk_apb``
     - 2.217 / 2.289 / 2.273 ns
     - 2.028 / 2.151 / 1.967 ns
     - 1.950 / 1.941 / 1.933 ns
   * - unscheduled spread, ``func`` / ``scan_shift``
     - 0.506 / 0.506 ns
     - 0.618 / 0.618 ns
     - 0.500 / 0.500 ns
   * - SRAM pins against -1.10 ns
     - within 0.125 ns
     - 0.129 ns, ofifo read clock 0.245 ns in ``scan_shift``
     - within 0.068 ns, both modes
   * - port registers and trigger stages
     - within 0.139 ns
     - 0.158 ns
     - within 0.089 ns
   * - power / clock network (typical)
     - 85.04 / 37.05 mW
     - 64.55 / 16.66 mW
     - 64.58 / 16.81 mW
   * - hold buffers
     - 2.51%
     - 2.94%
     - 1.81%
   * - IR drop
     - 0.11%
     - 0.10%
     - 0.10% (1.24 mV)
   * - standard-cell area
     - not read
     - 960,736 um2
     - 951,586 um2
   * - DRC, LVS
     - clean
     - clean
     - clean

The worst setup path is still the record-table lookup
(``u_record_table.tag_copy[6]`` to ``g_entry[10].findable_bit``, +0.495 ns),
and the worst hold paths are SRAM data inputs of ``u_lb3`` at the fast
corner (+0.035 ns), both modes.

How the flow got here
---------------------

Three whole runs of intermediate flows came before this one, each on its
own extraction:

- cf8d0c7: the sign-off command failed on ``rebuilt`` only, and every clock
  figure was inside the specification, but the SRAM pins were 0.137 ns off
  against the 0.125 ns goal, setup was +0.206 ns and hold +0.029 ns. The
  root-chain sizing read the chain's end, not the register mean, and left
  ``clk_apb`` 0.145 ns late, so the clock ECO padded the other two roots.
  The ECO passes repaired only below zero slack.
- 9d6b9d4 (root sizing on the register mean, ECO passes to 0.40 ns of setup
  and 0.03 ns of hold): setup +0.495 ns and hold +0.035 ns, but the clock
  ECO's reroute moved the ``clk_apb`` mean by 0.077 ns after it had been
  sized, and the ``clk_apb`` port registers missed in ``scan_shift`` by
  0.003 ns (+0.153 ns against 0.15).
- 4d8d814 (this run): the first ECO pass sizes the root chains once more
  on the extraction of the clock ECO's result, one size step
  (``sg13g2_buf_1`` to ``sg13g2_buf_2``), which read -0.019 ns before its
  reroute.

Not run
-------

The release check of this layout is recorded in ``runs/release2``. The
kit's density rules were not run, because the block carries no metal fill.
