Release 1.3 layout: the cone patch on release 1.2's database
=============================================================

Release 1.3's mends were first to be copied into release 1.2's final
database by the same steps as release 1.2's: the fan-in cones of the
changed endpoints from the new synthesis, the dead gates swept, the clock
ECO and the repair passes on fresh extractions, then the final stage. This
record covers the runs of that chain, which was stopped after its function
route.

Patch
-----

``make eco13-cones`` on release 1.2's synthesis, release 1.3's and release
1.2's ``8_final.v`` (commit 366442f)::

    changed endpoints: 382 (clock_gate 1, register 381)
    endpoint pins in the routed database: 385
    new cells: 3579
    new cell area: 28518.1 um2 (typical Liberty)
    existing nets used: 686 (constant 1, driver 685)

The window reader's lookup enable now waits for a free buffer port, and it
reaches the count of every record, so most of the patch is the record
table's count logic:

.. list-table::
   :header-rows: 1

   * - endpoints
     - cone cells
   * - ``u_record_table`` ``count`` (256) and ``used_bit`` (64)
     - 2,446 and 1,021
   * - ``u_record_table.tag_copy`` (9)
     - 360
   * - window reader (``state``, ``step``, ``held``, ``records``,
       ``flags_valid``, ``last_distance``, 34)
     - 1,440
   * - latency buffer address, enable and tag (12)
     - 648
   * - packer ``active``, APB handshake (3), reset pins of the handshake
       flops (4)
     - 67

Cells shared by several groups count in each, so the column adds up to more
than 3,579. Before this, ``eco/cones.py`` matched routed registers to the
base synthesis by instance name, which fails on a database built from an
earlier synthesis: release 1.2's synthesis gives registers such as the
window reader's ``records`` names of their own, where release 1.2's
database keeps release 1.1's automatic ones. It now
matches by the instance name without the flop suffix, else by output net;
the release 1.2 patch comes out byte for byte the same.

Function route
--------------

The first run (``make eco13-layout`` at commit 047df5e) placed the 3,579
cells (largest legalization move 129.6 um) and then stopped in the global
router::

    Signal 11 received
     2# grt::GlobalRouter::updateDirtyRoutes(bool) in /usr/local/bin/openroad.bin
     3# grt::GlobalRouter::endIncremental(bool) in /usr/local/bin/openroad.bin

Release 1.2's order starts the incremental global route before the edits,
so the router follows every connection change and every net that the sweep
destroys. We did not find which net it tripped on. With
``ECO_ROUTER_AFTER_EDITS`` (commit d2f43bb) the router starts once the new
cells stand at their first positions, after the sweep, and every net whose
pins changed is connected again so that it counts as changed. That run
passed the global route. It was started by hand from a copy of the script
with the same commands, ahead of the commit.

The estimate on its global routes, before any repair, shows what the
repair passes face. The copied cones come from the synthesis netlist,
unsized and unbuffered::

    Startpoint: u_record_table.hit_vector[63]$_DFF_PN0_
    Endpoint: _47331_ (rising edge-triggered flip-flop clocked by clk_core)
         2    0.167    2.110    1.699    9.743 ^ eco13__23551_/Y (sg13g2_nor2_1)
                                       -3.776   slack (VIOLATED)

The worst paths run from the table's registered hit vector through 18
copied gates to the reader's ``records`` registers, with single-drive
gates on loads up to 0.216 pF and slews up to 2.1 ns. Hold on the same
estimate was +0.226 ns. Release 1.2's patch started from -0.611 ns on the
clock ECO's extraction, which its first repair pass mended (design review
ER6).

The function stage then finished clean::

    added     3580 cells: sg13g2_tiehi 1, sg13g2_inv_1 735, ...
    removed   2000 cells
    nets      4966 routed again, 3579 of them new
    route     markers by iteration: 9236 4129 4058 486 163 37 37 0
    antennas  markers by iteration of the diode routes: 7 1 0, 47 diodes in the design
    markers   0 after the last route

Release 1.2's patch, for comparison, added 774 cells, removed 555, routed
1,301 nets again and its route went 2665 724 730 7 0. The function route
took 72 minutes here, against about 40 for release 1.2's.

Open nets and the second function route
---------------------------------------

The clock ECO's extraction of that route stopped at once::

    fail slow_1p08V_125C: 447 of 48279 loaded nets have no or partial parasitics
    (unrouted or open?): eco13__03559_, eco13__03601_, eco13__03543_, ...

All 447 are new nets of the patch, and none had a wire or a route guide.
With the router started after the edits, the incremental global route
routes only the nets that it sees made or changed, and a new net got a
guide only when legalization moved one of its cells. Connecting a pin
again or moving a cell inside the incremental route gave none of the 447 a
guide ("rerouting 0 nets"); destroying each net and making it again inside
the incremental route gave all 447 one. A check for signal nets without a
wire after the route reported the 447 on that database and none on release
1.2's final one.

With both changes, a second function route reached 0 markers (16 iterations
down from 10,107) and then stopped at ``write_db`` with STA-0565 ("requires
one positional argument"), 80 minutes in, for a cause we did not find; the
same lines ran clean on release 1.2's database. Its global-route estimate,
now with every net routed, read -5.301 ns on the same path as before::

     4    0.226    1.430    1.059    8.879 ^ eco13__23549_/Y (sg13g2_nand2_1)
     2    0.202    2.557    2.020   11.196 ^ eco13__23551_/Y (sg13g2_nor2_1)
                                       -5.301   slack (VIOLATED)

Outcome
-------

The ECO was stopped there. With 3,580 copied cells, 12% of the logic, and
-5.301 ns on the unsized cones, we laid release 1.3 out by a new run of
the frozen flow from its own synthesis instead (``runs/release13``). The
changes to ``eco/function.tcl`` that made the new nets again and checked
for open nets were not committed, because their run did not write its
database. ``make eco13-layout`` ran the ECO recipes at commit 2106769;
they are not in the Makefile after it.

Not run
-------

The clock ECO, the repair passes, the final stage and the sign-off of the
ECO. Whether the frozen repair passes could mend the copied cones is
therefore not known.
