Power breakdown of release 1.0
==============================

The sign-off command's power check gives only group totals. For release 1.0
(layout of commit e08e578, sign-off run ``runs/signoff3``) it reported
85.04 mW in total, 37.05 mW of it in the clock network. We now split that
figure by clock domain, unit and clock-tree structure with
``scripts/power_breakdown.tcl`` and ``scripts/power_breakdown.py``, run by
``make power-breakdown`` on the folder that ``make signoff`` writes.

Every figure below is a typical-corner estimate (1.20 V, 25 C) of the
command's power check on the workload activity of the testbench (run
``test=workload``, 27.6 us simulated), not a measurement.

Method
------

The Tcl script loads the design exactly as the command's power check does:
the typical standard-cell Liberty, the run's macro Liberty copies, the final
layout, the typical SPEF, the port loads and the activity file, with no
clock defined. It walks the clock network from the ports ``clk_core``,
``clk_ro`` and ``clk_apb`` through buffers, inverters and clock gates, and
writes the power of every leaf instance. Cells are classed by structure
only, never by instance name:

- root and pads: from each port down to the cell that drives the first net
  with several loads, plus every ``sg13g2_dlygate*`` cell in the tree
- SRAM clock tree: cells whose cone reaches macro clock pins only
- leaf buffers: cells that drive flop clock pins
- tree levels: the rest, by depth from the port
- gate clones: grouped by the sources of their enable pins, traced back
  through buffers

The Python script sums the cells, compares the groups with the command's
``report.json`` and the instance list with ``power/instances.tsv``, and fails
when a group is more than 1% off, when the instance lists differ, or when an
input or a report section is missing.

We ran it on the release sign-off folder, writing the report outside the
checkout::

    make power-breakdown \
        POWER_RUN=/var/cache/logrunner_rwc/clean/build/signoff/logrunner_rwc \
        POWER_REPORT=/var/cache/logrunner_rwc/power1/power_breakdown.txt

It took 40 s and ended with::

    power breakdown written to /var/cache/logrunner_rwc/power1/power_breakdown.txt:
    85.036 mW, +0.000% against the command's 85.036 mW

Groups
------

Every group matches the command's figure to the last digit, and no cell
falls in another group than in the command's own grouping (``clocks.log``).

============== ====== =========== ============ ========
group           cells internal mW switching mW total mW
============== ====== =========== ============ ========
clock network   5,132      25.507       11.544   37.055
flops           8,464      24.590        0.735   25.331
logic         140,713       2.613        4.101    6.719
macros              9      15.912        0.015   15.930
total         154,318      68.622       16.394   85.036
============== ====== =========== ============ ========

The logic count includes fill, tap and tie cells. Leakage is 0.019 mW.

Clock domains and units
-----------------------

Rows hold the clock cells and the flops below each gate (clones merged).
Logic and macros are not split by domain.

================================ ====== ======== ======
domain                            flops total mW share
================================ ====== ======== ======
clk_core, ungated                 4,181   54.934  64.6%
clk_core, 46 gate domains         3,704    4.000   4.7%
clk_ro, ungated                     288    3.133   3.7%
clk_apb, ungated                     99    0.220   0.3%
clk_apb, ``u_copy_gate``            192    0.101   0.1%
macros                                -   15.930  18.7%
logic                                 -    6.719   7.9%
================================ ====== ======== ======

The largest gate domain is ``u_latency_buffer.u_din_gate`` (384 flops,
2.17 mW, enable 0.33). The 32 event-queue slot gates hold 1,472 flops for
0.12 mW in all, at an enable of 0.0003 to 0.0006.

================== ====== ======== =========== ========
unit                flops clock mW    flops mW total mW
================== ====== ======== =========== ========
u_record_table      1,972    8.332       9.847   18.448
top (shared tree)      18   14.230       0.079   16.635
u_latency_buffer      802    1.549       1.564   14.671
u_input_stage         480    3.933       2.549    7.199
u_output_fifo         208    0.972       1.062    5.772
u_packer              552    1.802       2.754    5.057
================== ====== ======== =========== ========

A clock cell is counted in a unit only when every sink below it belongs to
that unit. The upper tree, shared by several units, stays in top.

Clock network
-------------

================================ ===== ======== ===========================
class                            cells total mW main masters
================================ ===== ======== ===========================
root and pads                       15    0.120 dlygate4sd1/2/3, buf_8
SRAM clock tree                     29    0.486 buf_8, buf_2, buf_16
clock gates                         84    0.199 slgcp_1
tree levels, depth 3 to 11         930    5.342 buf_16
tree levels, depth 12 and 13       863   17.697 buf_16
tree level, depth 14                48    0.050 buf_16
leaf buffers, all depths         2,748   11.824 buf_4, buf_8, 74 buf_16
driving nothing                    415    1.335 inv_1, inv_4, 56 buf_16
clock network                    5,132   37.055
================================ ===== ======== ===========================

======== ===== ======= ====== ======= ====== ============
clock     nets wire pF pin pF wire mW pin mW switching mW
======== ===== ======= ====== ======= ====== ============
clk_core 4,480   63.72  70.83   4.361  6.614       10.975
clk_ro     119    1.29   2.29   0.185  0.330        0.515
clk_apb    127    1.10   2.38   0.017  0.037        0.054
======== ===== ======= ====== ======= ====== ============

Internal power is 25.5 of the 37.1 mW, so the size and number of buffers
matter more than the wires. Clock wire capacitance (66 pF) is below pin
capacitance (76 pF), and the wires carry 4.6 mW of switching.

The register tree ends in two leaf levels. The upper one is 863 cells at
depth 12 and 13, all but two of them buf_16, and it costs 17.7 mW, almost
half the clock network. Across the tree, 962 buffers drive nothing but leaf
buffers (9.3 mW), and 549 buf_16 have a fanout of one (7.0 mW). The lower
level is 2,748 leaf buffers, mostly buf_4 and buf_8, which clock about three
flops each (11.8 mW). In all, the 1,923 buf_16 carry
25.9 mW, 70% of the clock network.

The tree also holds 415 cells that drive nothing (1.34 mW). Most are the
dummy loads ``clkload*`` (330 inverters, but also 47 buf_16 and 29 buf_8), and
9 are buf_16 leaves left without a load. The root pads and the SRAM clock
tree cost only 0.6 mW together.

Clock gating
------------

=========== ====== ===== =======
clock        flops gated gated %
=========== ====== ===== =======
clk_core     7,885 3,704    47.0
clk_ro         288     0     0.0
clk_apb        291   192    66.0
=========== ====== ===== =======

Behind the gates, 3,896 flops and their subtrees cost about 4.1 mW. The
4,181 ungated clk_core flops with the tree above them cost 54.9 mW. The
ungated flops that idle most while being clocked are these:

================ ======== ===== =============== ============== =======
unit             clock    flops Q toggles/cycle never toggle % flop mW
================ ======== ===== =============== ============== =======
u_record_table   clk_core 1,972          0.0012           73.4   9.847
u_apb_regs       clk_core   238          0.0012           90.3   1.225
u_merger         clk_core    31          0.0101           61.3   0.155
u_apb_regs       clk_apb     95          0.0110           83.2   0.083
u_packer         clk_core   552          0.0610           19.4   2.754
u_readout        clk_ro     179          0.1332           59.2   0.884
================ ======== ===== =============== ============== =======

``u_record_table`` stands out: no gate, 1,972 flops that change about once
in 800 cycles, and 18.4 mW with its own part of the tree, 22% of the block.

Checks of the script
--------------------

We saw it fail on bad inputs, each in a scratch folder of links to the
release run:

- ``power/instances.tsv`` cut to 100,000 lines. The Python step stopped
  with ``POWER BREAKDOWN FAILED: instances.tsv and the layout differ: 54319
  instances not listed, 0 unknown``, make exited with status 2, and no
  report was written.
- The typical SPEF removed. The Tcl step stopped with ``missing or empty
  input: .../parasitics/typ_1p20V_25C.spef`` and make exited with status 2.
- ``clock_power_mw`` in ``report.json`` raised by 2%. The Python step
  stopped with ``groups differ from the command's figures by more than
  1.0%: clock network 37.055 mW against 37.796 mW``.

Not checked
-----------

- Power was estimated at the typical corner and on one workload only, as
  in the command's power check. Glitch power is not included, because the
  activity comes from a run without cell delays.
- The nets driven by the clock ports (0.13 pF of wire in all) are not part
  of the command's total and are left out of the wiring table.
- Units are assigned by structure where a cell has no hierarchy. Cells
  that serve several units are counted in top.
- ``make power-breakdown`` was not run inside ``make signoff``.
