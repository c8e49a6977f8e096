Logrunner-RWC plan
==================

Logrunner-RWC is the readout window compressor of the muon trigger readout
ASIC. It keeps 512 crossings of trigger candidates in a latency buffer, reads
a window of three crossings on each L1 accept, drops candidates repeated from
the previous crossing, and sends the survivors as a packed event on a 32-bit
readout stream. A 128-bit trigger bus passes through on its way east. The
block is one flat hard macro, ``logrunner_rwc``, in IHP SG13G2 at 120.24 MHz.
What is seen at the ports and registers is specified in the interface
document. This plan gives the units, the memories, the clocks and the
physical design.

We keep one flat level. At about 30,000 cells a flat run fits the machine,
and a partition boundary would cut the macro paths beside the two
single-cycle loops and split the clock tree that the skew schedule needs.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - function
   * - input stage
     - ``rwc_input_stage``
     - clk_core
     - port flops for candidates, strobe and BCID; sector mask; crossing
       phase; write pointer; written-crossing count; newest-crossing pair
   * - latency buffer
     - ``rwc_latency_buffer``
     - clk_core
     - six 512x64 single-port macros, one write per crossing, reads in the
       two free cycles
   * - window reader
     - ``rwc_window_reader``
     - clk_core
     - accept queue, window arithmetic, held check, record lookup and
       allocation, buffer reads, event queue
   * - merger
     - ``rwc_merger``
     - clk_core
     - ``LANES`` comparators of a candidate against three sectors of the
       previous crossing
   * - compactor
     - ``rwc_compactor``
     - clk_core
     - writes the valid candidates of a crossing as a record, two words a
       cycle
   * - record table
     - ``rwc_record_table``
     - clk_core
     - 64 record entries, allocation, lookup, tag invalidation and release
   * - packer
     - ``rwc_packer``
     - clk_core
     - header, then 25-bit items packed across 32-bit words, one word a
       cycle
   * - output FIFO
     - ``rwc_output_fifo``
     - clk_core, clk_ro
     - 512x32 two-port macro with Gray pointers
   * - readout port
     - ``rwc_readout``
     - clk_ro
     - output buffer filled by credit, framing, filler after a core reset
   * - registers
     - ``rwc_apb_regs``
     - clk_apb, clk_core
     - APB slave, configuration and counter handshakes
   * - trigger pass-through
     - ``rwc_trigger_pipe``
     - clk_core
     - two flop stages
   * - wrappers
     - ``rwc_sram_sp512x64``, ``rwc_sram_tp512x32``, ``rwc_clock_gate``,
       ``rwc_sync``, ``rwc_reset_sync``
     -
     - the only modules that instantiate kit cells or macros

``LANES`` (8 to 16) sets how many candidates the merger compares in one
cycle. A crossing takes ceil(16 / ``LANES``) merge cycles.

Crossing phase and the latency buffer
-------------------------------------

One crossing is three ``clk_core`` cycles. The input stage registers the
candidate bus at the pins, clears the valid bit of masked sectors in a second
register stage, and writes the 384-bit crossing into the six buffer macros
in one cycle. The other two cycles of the crossing are free for reads. A
write has priority over a read in the same cycle.

Each written crossing gets a sequence number. The write address is the
sequence number modulo 512. The sequence number and BCID of the newest
written crossing are kept as one registered pair and change in the cycle in
which the write reaches the macros. An accept sampled at edge t reads the
pair as registered at edge t, which holds the crossing whose strobe was
sampled at edge t-2 or earlier. The central address and the central BCID of
an accept are both derived from this one pair, so they always name the same
crossing.

A saturating count of crossings written since the core reset (0 to 512)
tells which buffer entries hold data written since then.

Window reader
-------------

Accepts wait in an 8-entry queue as (L1 ID, central sequence number, central
BCID). The reader takes the crossings of the head accept in the order C-1, C,
C+1. For each crossing X it first decides whether X is held: X must not be
later than the accept's newest crossing, must have been written since the
core reset, and must be no more than 511 crossings old at the moment of the
read or lookup. The age check and the read are made against one state of
the write pointer, so a write that overwrites X before it is read makes X not
held.

For a held X the reader looks for a findable record whose tag equals X's
buffer address. A hit raises the record's reference count. A miss allocates
a free record and reads X from the buffer. Before that read, the reader makes
sure that the merger holds X-1, reading it again for comparison only when the
last crossing read was another one. The new record's flags are then always
computed against its true predecessor, and its flags-valid bit says that X-1
was still in the buffer. When no record is free, X is not held.

A hit on C-1, or on C when C+1 is in the window, is also read from the
buffer for comparison in the lookup cycle, and that lookup waits for a cycle
in which the buffer port is free. The write that overwrites X-1 can come
between X-1's lookup and a later read, so without this read a miss on X
after a hit on X-1 would find X-1 gone and leave X's flags invalid although
the event holds both. With it, an event that holds X and X-1 always has the
merger holding X-1 when X is read. The flags-valid bit is clear only when X-1
had been overwritten before X's record was made, and then no event can hold
both.

The event (L1 ID, central BCID, three record numbers with their held bits,
truncation flag) enters a 32-entry event queue in accept order. An accept
taken while the event queue is full is discarded and counted.

Records
-------

A record holds the surviving candidates of one crossing, at most 16, in two
two-port 512x32 banks. Item k of record r is in bank k mod 2 at address
8r + k/2. A stored word is the 23-bit candidate in bits 22 to 0 and the
repeat flag in bit 23.

.. list-table::
   :header-rows: 1

   * - record table field
     - bits
     - meaning
   * - tag
     - 9
     - buffer address of the crossing
   * - findable
     - 1
     - the buffer entry still holds this crossing; cleared by the write
       that overwrites it
   * - flags-valid
     - 1
     - repeat flags were computed against the crossing just before
   * - ready
     - 1
     - the compactor has written every item
   * - count
     - 4
     - number of queued events that hold the record
   * - items
     - 5
     - number of items
   * - flagged
     - 5
     - number of items with the repeat flag

Allocation is one cycle: a registered one-hot pick of the first free entry,
gated by the reader's allocate enable, marks the entry and sets its count to
one. The pick itself is made from the free map into registers, in two parts
(the first free entry of each group of eight and the first group with one),
so it is not inside the loop. It lags an allocation by a cycle, which is safe
because the reader never allocates in two consecutive cycles.

In every buffer write the write address is copied beside the table and
compared with all 64 tags, and a matching record loses its findable bit two
cycles after the write. No lookup of the overwritten crossing comes in those
cycles, because the reader's held check already counts the write. The record
stays readable by the events that hold it and is freed when its count
reaches zero. Lookup matches are registered per entry and used one cycle
later. A record whose count has reached 15 is not found by a lookup, so a new
one is allocated. A release and a reuse of one record in the same cycle leave
the count unchanged.

Merger and compactor
--------------------

The merger compares the position field (bits 22 to 12) of each valid
candidate of X with the valid candidates of X-1 in the same sector and the
two adjacent ones, around the ring of 16 sectors. A match sets the repeat
flag. The compactor then writes the valid candidates of X in slot order, two
per cycle, one into each bank, and stores the item and flagged counts in the
table before it sets the ready bit. A full crossing takes 8 cycles, so a
window of three new records takes 24 cycles, or 8 crossings.

Packer
------

The packer takes the head of the event queue once every held record of the
event is ready. It first computes the header count from the table, so that
the header leaves before any item:

   count = items(C-1) + items(C) - d(C) x flagged(C) + items(C+1) - d(C+1) x flagged(C+1)

where d(X) is 1 when the event holds both X and X-1. The packer also requires
the flags-valid bit, which is always set in that case. The header is written to the output FIFO, followed by the items.
Each item is the stored candidate with the crossing delta in bits 24 and 23.
Items are read two at a time, one from each bank, and a repeat whose d(X) is
1 is skipped.

The packing loop keeps a residual of fewer than 32 bits. In each cycle it
adds one item when the residual holds 7 bits or more, and two items
otherwise, then sends the low 32 bits as one word. The funnel is therefore
57 bits wide and the packer writes one word per cycle. Full events back to
back take 43 cycles each, header included, against 47.9 cycles for 16
crossings. A record is released once its last pair of items has been read.

The packer takes the readout reset from a register of its own, one cycle
after the FIFO's write side sees it. The FIFO is cleared first, and the
packer then acts as if the reset had come a cycle later. An event of a
header alone stays the packer's current one until the header has left the
output register for the FIFO, since it can wait there behind a full FIFO.
Any other event's header has reached the FIFO before its last item is
packed. A readout reset therefore finds every event that the packer has
taken either counted in ``EVENTS`` or current, and the current one is
abandoned and counted in ``DROPPED``.

Output FIFO and readout port
----------------------------

The output FIFO is one 512x32 two-port macro. Port A writes on
``clk_core``, port B reads on ``clk_ro``. The pointers are Gray-coded and
cross in three-stage synchronizers, one stage more than the reset
synchronizers, so a clear brought over from the other side always arrives
before the pointer change it causes.

The FIFO read loop (pop decision, address flop, macro, capture flop) is
longer than one cycle. The readout port therefore keeps an output buffer at
least as deep as the loop and issues reads by credit, so one word leaves in
every ``clk_ro`` cycle while words wait and ``ro_ready`` is high. The
receiver needs 39 words per full event, which is 390 ns or 15.6 crossings at
100 MHz.

The port counts the words left in the current event from each header. When
a core reset empties the FIFO in mid-event, the port drops what it holds,
completes the event with filler words and sets bit 31 of the next header.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - domain
   * - ``clk_core``
     - 8.3167 ns
     - chip pad through the board jitter cleaner
     - all but the readout side and the registers
   * - ``clk_ro``
     - 10 ns
     - readout link FPGA, asynchronous
     - FIFO read side, readout port
   * - ``clk_apb``
     - 50 ns
     - slow-control bridge, asynchronous
     - APB registers
   * - ``scan_clk``
     - 50 ns
     - tester, on all three clock ports at once
     - every flop, in scan shift only

The modes are ``func`` and ``scan_shift``. In ``scan_shift``, ``test_mode``
and ``scan_en`` are 1 and one clock, ``scan_clk``, is created on all three
clock ports. Setup uncertainty is 3% of each period and hold uncertainty is
50 ps.

Only three kinds of signal cross between clocks: the FIFO's Gray pointers,
the configuration (``clk_apb`` to ``clk_core``) and the counter copies
(``clk_core`` to ``clk_apb``), each as held data with a toggle handshake,
and the resets. Each crossing is bounded in the constraints by a maximum
delay of one period of the receiving clock.

Clock gating
~~~~~~~~~~~~

Register groups that load only on an event are clocked through
``rwc_clock_gate``, which is open while ``scan_en`` is high. On the workload
of release 1.0, 3,896 of the 8,464 flops sit behind 47 gates (clones
merged), and together with their subtrees they draw about 4.1 mW. The
4,181 free ``clk_core`` flops and the tree above them draw 54.9 mW
(``runs/power1/baseline.rst``, typical-corner estimates).

The largest group of free flops that idle is the record table: 1,972 flops
that change about once in 800 cycles. Its tags and item counts load only on
an allocation or a completion of their own entry. Gating them, with the
register counters, the packer's item queue and the reader's event fields,
was built and verified as a change after RTL freeze (151 gates over 1,842
flops, about 8.6 mW by estimate), but it is not in release 1.1. On the frozen
outline it places at 52.2% utilization, and on the release 1.1 tree its
latest flop is projected near 2.76 ns against the 2.7 ns insertion limit,
because most flops are then gated and sit a level deeper
(``runs/power1/gating.rst``, finding CR1 of the design review). The RTL of
release 1.1 is that of release 1.0.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and
released through a two-stage synchronizer. In ``test_mode`` the
synchronizers are bypassed. The resets of the other domains that share
state are brought in through two-stage synchronizers and act as synchronous
clears: the readout reset in ``clk_core`` (FIFO write side, packer), the core
reset in ``clk_ro`` (FIFO read side, readout port) and in ``clk_apb``
(register access, configuration and counter handshakes), and the register reset in
``clk_core`` (configuration copy and handshake). A synchronous clear keeps
every flop of the running domain in step, which an asynchronous assertion
brought across a clock boundary would not.

The minimum reset length is 200 ns with all clocks running. The slowest
receiver is a two-stage synchronizer on ``clk_apb``, which needs up to three
of its 50 ns cycles to pass the reset, and the remaining cycle is margin.

Configuration and counters
--------------------------

``LATENCY`` and ``SECTOR_MASK`` live on the register side. Each write, and
the end of either the core or the register reset, starts a transfer of both
values together to the core. The core ignores and counts accepts from its
reset until the first transfer after it has landed, so accepts never use a
``LATENCY`` that differs from what the register reads back. The six
counters live in the core and are copied to the register side by a second
handshake that runs all the time. Only the core reset clears it, on both
sides, so copies keep landing through a register reset and the first read
after it returns a recent copy.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - use
   * - ``u_lb0`` to ``u_lb5``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - latency buffer, 64 bits of the 384-bit crossing each
   * - ``u_rec0``, ``u_rec1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - record banks, port A written by the compactor, port B read by the
       packer
   * - ``u_ofifo``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - output FIFO

The macros' read data arrive 6.4 to 6.7 ns after the clock at the slow
corner and their inputs need up to 1.03 ns of hold. Every macro output
therefore goes straight into a flop at its pins, and every macro input comes
straight from a flop. The bit-mask pins are tied high, the BIST pins low and
the delay pins high in the wrappers. After global placement the flow moves
each of these flops next to the pin it serves, unless it serves several
macros.

Floorplan
---------

The outline is a 2:1 rectangle with the long side east-west. The starting
utilization is 53% of the core, counting macros and standard cells. The
core was computed from the synthesized area at RTL freeze:

   core area = (macro area + standard-cell area) / 0.53,
   height = sqrt(core area / 2), width = 2 x height.

The macros take 1.353 mm2. The RTL is frozen at commit 18db89e, and the
outline that its synthesis gave is fixed from then on. The floorplan script
writes it as fixed figures, and the utilization is a result of the netlist
(52.99% for release 1.0's). The floorplan check requires this outline and a
utilization from 51.5% to 53%, since a netlist far under the frozen area has
most likely lost logic in synthesis.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells at floorplan (synthesized, before scan)
     - 621,051 um2
   * - macros
     - 1,352,565 um2
   * - core area at 53%
     - (621,051 + 1,352,565) / 0.53 = 3,723,804 um2
   * - core
     - 2729.28 x 1364.58 um (361 rows of 3.78 um, 3,724,321 um2)
   * - die, with the margins to the core
     - 2738.88 x 1372.14 um, 3,758,127 um2

The core height is sqrt(core area / 2) rounded to whole rows, and the width
is twice the height. The outline never grows after freeze.

We use three macro rows and two logic bands, so every macro faces logic and
the wide buses enter between rows.

- North row, flush with the north core edge: ``u_lb0``, ``u_lb1``,
  ``u_lb2``, pins facing south.
- Middle row: ``u_lb3``, ``u_lb4``, ``u_lb5``, pins facing north.
- South row, flush with the south core edge: ``u_rec0``, ``u_rec1``,
  ``u_ofifo``, pins facing north.
- Band A lies between the north and middle rows. It holds the input stage at
  its west end, the buffer's write and capture flops under each macro, the
  window reader, the merger and the compactor. It takes the 397 candidate
  pins on the west edge and the pins of six macros.
- Band B lies between the middle and south rows. It holds the record table,
  the packer, the FIFO write side, the trigger pass-through and the readout
  port.
- A gap of about 300 um in each row, at the same x, forms a north-south
  spine for the north pins, the clock root and the compactor-to-record
  traffic. The readout pins sit in the south row's gap beside ``u_ofifo``.

The band heights follow the cell area of each band's units, and band A is at
least as tall as its candidate pins need at two Metal3 tracks each (333 um).
As built, band B holds two thirds of the logic, because the record table and
the 32-entry event queue sit there, so band B is the taller band (389 um in
the run recorded under ``runs/place3``), against the first estimate, which
expected band A to be taller.

Signals that must cross a macro row elsewhere use TopMetal1, the only
vertical layer above the macros' Metal4, beside the grid's straps. TopMetal1
wires are 1.64 um wide and 1.64 um apart, so its tracks lie on 3.28 um. On
the platform's 2.28 um tracks the detailed router could use only every other
track while the global router counted all of them, and a candidate layout
whose global route showed no overflow did not route over ``u_lb4``
(``runs/route4/route.rst``). About 130 nets cross the middle row outside the
spine, mostly the compactor's writes into the record banks and the record
table's lookups, against about 19 usable tracks in every 72 um. Macro
placement, pin placement and the grid are scripts that find macros and ports
by name pattern.

Power grid
----------

Metal1 rails feed the rows. Metal5 straps cross the macros' Metal4 supply
pins and the logic bands. TopMetal1 straps run over the whole block and are
its supply pins. TopMetal2 is never used, because it carries the chip grid.
Static IR drop is judged with feed points where the chip's TopMetal2 grid
lands on the TopMetal1 straps, given in the integration notes.

Clock tree and skew schedule
----------------------------

The schedule has one entry that moves a clock: every SRAM clock pin is
1.1 ns early against the mean register arrival of its clock. The macro data
inputs need 1.03 ns of hold at the slow corner. With the launching flop's
derated clock-to-Q of 0.32 ns, 0.12 ns of variation on the unshared clock
path and 50 ps of uncertainty, 1.1 ns leaves about 0.2 ns of hold slack.
Without it about 600 input pins would need delay cells, and the read path
would keep only about 0.6 ns. Port registers and both trigger stages stay at
zero offset, because the port budgets count from the mean. The written
schedule, with each reason, is ``flow/skew_schedule.tsv``. Further entries
come only from timing reports.

The trees are built in this order. The flow rebuilt them for power after
release 1.0 (``runs/cts/cts4.rst``) and for insertion margin in release 1.1
(``runs/cts/cts5.rst``). Release 1.0 had a second leaf level over the whole
register tree and buf_16 cells wherever the builder put them, which took
37.05 of the block's 85.0 mW (``runs/power1/baseline.rst``); its tree is
described in ``runs/cts/cts3.rst`` and is rebuilt by its own commit.

- Clock gates that drive more than 64 flops are cloned, so that every copy
  drives at most 48 flops that lie together. Several gates would otherwise
  clock a few hundred flops along a whole band, such as the latency buffer's
  input and capture flops under six macros.
- The register trees are built with buf_8 and buf_16, buffers 250 um apart,
  leaf clusters of at most 8 flops within 60 um, and no dummy loads. Clock
  nets are routed on Metal4 to TopMetal1, and the tree stage estimates them
  with Metal4's values. The fitted clock-wire value (1.7 ohm/um, see "Wire
  estimates") comes from short leaf nets full of vias and made the long
  upper nets slow, so compact subtrees, such as those below the clock
  gates, came out about 0.1 ns late on the global routes against the
  rest. With Metal4's values the tree stage follows the global routes of
  the same tree with a deviation per flop of 0.023 ns against 0.036 ns.
  With buf_4 offered as well, the tree that feeds the clock gates spread
  their clock pins over 1.0 ns instead of 0.6 ns.
- Each clock gate then takes its clock input from the tree net whose
  arrival suits its domain. The builder hangs every gate on a net of its
  own choosing, and on the extraction of the first release 1.1 candidate
  the gated domains lay from 0.18 ns early (``u_apb_regs.u_hold_gate``) to
  0.40 ns late (a clone of ``u_merger.u_previous_gate`` below two of the
  builder's delay buffers) against the register mean. They set both ends
  of the spread and the insertion. A gate whose domain mean is more than
  40 ps off moves to the buffer net of its clock, outside every gated
  domain, within 300 um and with room for a load, that comes nearest the
  arrival it needs, and an early domain with no such net gets a delay cell
  ahead of its gate (``flow/clock_gates.tcl``).
- The builder's leaves drive the free flops, one level of buffers for every
  free flop. Three kinds of flops are grouped again by location, at most 8
  within 80 um. The flops behind a gate are, because the builder clusters
  sinks only on nets of more than 200 and left gated leaves up to 500 um
  across; their groups hang below the builder's leaves of their gate, one
  level deeper than the free flops, which costs little because they toggle
  rarely. The port registers of the free domains are, so that their leaves
  can be trimmed alone; their groups hang on feeds of their own, a twin of
  the nearest leaf driver beside it on the same net, so they keep the free
  flops' depth on a lighter net and come out early rather than late. Free
  flops more than 80 um from their driver are grouped too. Builder leaves
  that these groups empty are removed.
- A buffer that drives more than 8 clock loads is cloned on its own input
  net and the loads are shared out, so no branch gains a level; a net
  driven by a port or a gate gets buffers of at most 8 loads each.
- Every buffer of the register trees is sized to its load and wire
  (``flow/clock_sizing.tcl``): the smallest size whose loads see a
  transition within the target at the slow corner. Leaves may reach 150 ps,
  about 100 ps at typical, a third under the 150 ps limit on clock pins
  there, and are offered buf_4, buf_8 and buf_16. Buffers that drive buffers
  or gates keep 80 ps and are offered buf_8 and buf_16, because about twelve
  such levels must stay within the 2.7 ns insertion limit. Leaves of buf_2
  were tried and put the ``clk_core`` mean 0.3 ns later with 1.4 ns of
  spread. 73 branch buffers miss the 80 ps target even at buf_16 on
  release 1.1's tree-stage estimate, the worst by 0.317 ns on a net that
  spans 1,610 um; their nets span up to 1,610 um (median 315 um) and drive
  up to eight buf_16 inputs. Each is written to ``clock_sizing.txt`` and
  left as it is, because a repeater adds a level to a balanced branch and
  the flops' clock pins stay within their own limit.
- The SRAM clock pins are kept off the register trees. They get a tree of
  their own from the port, with one buf_16 at the port, one for each macro
  row and a buf_8 at each pin, and no repeaters. The register tree of each
  port with an SRAM tree is driven by a buf_16 of its own beside the SRAM
  root, so that the port's buf_4 drives two buffers at its pin.
- Delay cells between each port and its register tree's driver raise the
  register mean until the latest SRAM pin is 1.1 ns early, when it is not
  already. Delay cells then trim every SRAM pin to within about 70 ps of its
  target. The SRAM arrivals here are estimated with Metal5's wire values,
  because the long SRAM runs are routed with few vias on Metal4 to
  TopMetal1.
- In ``scan_shift`` one clock reaches all three trees, so the ``clk_ro`` and
  ``clk_apb`` roots are padded until their register means match
  ``clk_core``'s. The delay cells step by 0.15 to 0.25 ns, so every cell of
  the root chain, and the buffer that drives it, is then tried at each size
  from buf_1 to buf_16 and dlygate4sd1 to sd3, and the size that brings the
  mean nearest is kept (steps of 10 to 50 ps). Skew and offsets then hold
  in both modes.
- Each port-register leaf is trimmed on its own toward the register mean,
  with delay cells, resizing and at most one move to a nearby net of the
  same gated domain.
- After the first global route of the route stage, the clock nets are
  estimated with their own wire values and the trees are trimmed. The
  ``clk_ro`` and ``clk_apb`` root chains are sized again to ``clk_core``'s
  mean. A late SRAM pin loses or shrinks one delay cell ahead of it. The
  register roots get one more pad only when the latest ``clk_core`` SRAM
  pin is still late. Every SRAM pin more than 80 ps early gets the pad
  (sg13g2_buf_2, sg13g2_dlygate4sd1_1 or sg13g2_dlygate4sd2_1) nearest its
  error, and every ``clk_core`` leaf whose earliest flop is more than
  0.50 ns before the latest flop gets a sg13g2_buf_2. A port leaf more
  than 50 ps early gets the pad nearest its error, one more than 40 ps late
  a larger size, and after the incremental route each port leaf still
  30 ps off is tried one size up or down and keeps the size that brings it
  nearer. The stage's repairs and the detailed route then see the trimmed
  clocks.

The fitted clock wire value (1.7 ohm/um) comes mostly from short leaf nets
with many vias. On the long SRAM runs it read the latest pin about 0.27 ns
later than the global routes did, and on those routes a buf_16 repeater
every 900 um made the latest pin 0.17 ns later than the bare run, because
the buffer takes about 0.2 ns and the wire it saves on Metal4 to TopMetal1
costs little. Release 1.0 and the first release 1.1 candidate therefore
padded the register roots for an SRAM tree that was faster than estimated
(three pad cells, register mean about 2.49 ns). With the changes above the
``clk_core`` register mean needs no pad on the tree-stage estimate
(2.294 ns with the fitted clock-wire value, 1.920 ns with Metal4's, and
1.950 ns on the extraction of release 1.1). On the extraction of the earlier layouts the register tree came
out about 0.2 ns faster than estimated and the SRAM tree less so. The
global-route estimate follows the extraction much more closely for offsets
against the register mean. With the clock nets' own wire values (see "Wire
estimates") it puts the ``clk_core`` SRAM pins on the extraction's offsets
on average, so the trim on the global routes aims at the written -1.10 ns.

Release 1.1 keeps the insertion at 2.60 ns or less on every clock, 0.1 ns
inside the specification's limit, as a goal of its own that the clock check
holds beside the limit.

``scripts/check_clocks.tcl`` measures insertion, the spread of the
registers outside the schedule and every offset in both modes, and writes the
arrivals achieved at both corners for the hand-off.

Timing plan
-----------

.. list-table::
   :header-rows: 1

   * - path
     - budget at the slow corner
     - plan
   * - macro read data to flop
     - 8.32 less 6.7 and 0.25, plus 1.1 from the schedule
     - capture flop at the pins
   * - record allocation loop
     - one cycle
     - registered first-free pick, mark and count; registered tag matches
   * - packer bit-offset loop
     - one cycle
     - offset add modulo 32 and a 57-bit funnel
   * - candidate input
     - 8.32 less 3.3 and 0.25
     - input flops at the west end of band A
   * - trigger pass-through
     - 3.87 ns at each port hop, one cycle across the block
     - stage 1 at the west edge, stage 2 at the east edge
   * - readout ready
     - 10 less 5.5 and 0.3
     - ``ro_ready`` into flops and the output buffer's control only

Placed timing with scan flops, clock gates, variation and uncertainty must
be within about 5% of the period before the first full pass. Long paths are
fixed in the RTL.

Wire estimates
~~~~~~~~~~~~~~

Placement, the clock-tree stage and the global route estimate wires with
the values of ``flow/layer_rc.tcl``, which are fitted to the sign-off
extraction of the first routed layout (``runs/rc_fit``). Each routed net's
length per layer was regressed against its extracted capacitance, coupling
included, and the fit was scaled so that the median over nets longer than
200 um matches. At the slow corner Metal2 to Metal5 carry 0.16 to
0.22 fF/um and 0.44 ohm/um, with 20 ohm per via cut, and the placement
estimate uses 0.20 fF/um and 1.19 ohm/um, vias included. The fast corner
takes 0.88/1.12 of the slow capacitance, as the extraction does. A 1 mm
route on Metal5 therefore loads its driver with about 0.22 pF at the slow
corner, where a ``sg13g2_nor2b_1`` gives a slew of 4.2 ns at 0.33 pF. The
values hold for this design's routing density, and the fit is repeated
after a change that moves it.

The global-route estimate joins every pin to the centre of its gcell with
a Metal2 wire that the routed length already contains, about 0.6 fF per pin
at the slow corner, and clock nets carry less coupling per um than the
signal nets that the values above come from. On the release 1.1 candidate
the estimate gave the clock nets 83.6 pF against 70.1 pF extracted, and put
every register mean 0.11 to 0.23 ns late. Clock nets are therefore
estimated on the global routes with values of their own,
``flow/clock_rc.tcl``, fitted on the guide lengths with the stubs
(``runs/clock_rc``). The signal values stay as they are.

Electrical repair follows from these figures:

- Nets longer than 400 um get repeaters. The 2.5 mm candidate slices to
  ``u_lb2`` and ``u_lb5`` then get about six, and each flop drives one
  segment of about 90 fF.
- Slew and capacitance keep 20% from their limits at placement and after
  the tree, and 10% after the global route, for the spread of the
  extraction about the fit (90th percentile 1.29 on long nets).
- The ECO stage first trims the clocks on the sign-off extraction of the
  routed database with the rules of the route-stage trim (root chain
  sizes, SRAM pads and reliefs, early port leaves and leaves), where the
  global-route estimate left them off. Cells that it adds or resizes are
  legalized with every other cell locked, their nets lose their wires and
  are routed again, and diodes go in only after that detailed route: a
  diode pass ahead of it turns the global routes of the changed nets into
  wires that the router keeps (``runs/eco3``).
- What is left after routing is mended by the ECO stage on the sign-off
  extraction itself, to 0.40 ns of setup and 0.03 ns of hold, in two
  passes: the first with the flow's constraints,
  the second in scan shift, where one clock reaches all three trees and the
  paths between them are timed for hold. The flow's constraints leave those
  paths to the synchronizers, and a ``clk_apb`` to ``clk_core`` crossing
  missed hold by 0.050 ns at the fast corner in scan shift before the
  second pass read that mode.

Test
----

Scan uses eight chains, each within one clock domain: six on ``clk_core``,
one on ``clk_ro`` and one on ``clk_apb``. No chain ends on a synchronizer's
first stage. Clock gates are open while ``scan_en`` is high.

Every flop is replaced by a scan flop before the power grid is built. The
chains are stitched after global placement, by location: each domain's flops
are put in one snake order (band A west to east, then band B east to west,
in 60 um columns walked alternately up and down), and the ``clk_core`` order
is cut into six equal parts. A flop that would end a chain on a synchronizer
stage is moved one place up.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0 to 4
     - ``clk_core``
     - 1,314 each
   * - 5
     - ``clk_core``
     - 1,315
   * - 6
     - ``clk_ro``
     - 288
   * - 7
     - ``clk_apb``
     - 291

The scan enable reaches all 8,464 flops and every clock gate through its own
tree of 8-load buffer groups, built in chain order. The flow repairs timing
with ``scan_en`` and ``test_mode`` free (``sdc/flow.sdc``), so the chains get
their hold buffers beside the functional paths. ``scripts/check_floorplan.tcl``
follows every chain in the placed database, and ``scripts/scan_shift.sh``
shifts a pattern through all eight on the final netlist.

Changes after RTL freeze
------------------------

Release 1.2 carries one change of function, made as an ECO on release 1.1's
routed database with the placement kept. In release 1.1 the window reader
does not take the accept queue's head in a cycle in which an arriving accept
is discarded, so that two discards never fall in one cycle. A stream of
accepts in consecutive cycles with 8 accepts waiting then discards an accept
in every cycle and the head is never taken (finding OF1 of the design
review). A decoder fault or a stuck ``l1a_accept`` would stop all readout for
as long as it lasts.

The fix is in ``eco/rtl.patch``. The reader takes the head in every cycle in
which it is idle and the queue is not empty. The accept queue gets the
parameter ``REFILL``, so that an arrival that finds the queue full enters in
the cycle the head leaves. A discard at the input then needs a cycle without
a take, and a discard at the take a full event queue, so at most one accept
is discarded in a cycle and ``LOST`` still counts by one. The event queue
keeps ``REFILL`` at 0.

The registers whose next state changes were found by comparing the two
syntheses endpoint by endpoint (``eco/compare_registers.py``), not by
reading the patch. There are 78:

.. list-table::
   :header-rows: 1

   * - unit
     - registers and gates
     - count
   * - window reader
     - ``state`` (two one-hot bits), ``step``, ``event_id``, ``event_bcid``,
       ``first``, ``last_allowed``, ``trunc``, ``held``
     - 49
   * - accept queue
     - ``read_select``, ``write_pointer``, enables of the eight entry gates
     - 19
   * - record table
     - ``tag_copy``, which holds the crossing looked up in the next cycle
     - 9
   * - counters
     - ``u_lost_counter.pulse_q``
     - 1
   * - total
     -
     - 78

Each release is built from its own sources. ``make`` builds release 1.1 from
``rtl/``, ``tb/``, ``model/`` and the flow, unchanged since its sign-off. The
release 1.2 patches in ``eco/`` are applied to copies in ``build/eco/src``,
the patched RTL is synthesized on its own, and the ECO stage copies the fan-in
cones of the changed registers from that netlist into release 1.1's final
database. ``signoff/logrunner_rwc_eco.toml`` judges the result with the same
limits, against the new synthesis and with release 1.1's database as its
frozen start.

Release 1.3 carries three mends of release 1.2 (``eco/rtl_1_3.patch``,
findings MR1, MR3 and MR4 of the design review), laid out by a new run of
the flow inside the frozen outline, floorplan and pin order:

- The window reader reads a crossing found through a hit for comparison in
  the lookup cycle when another window crossing follows it, and that lookup
  waits for a free buffer port (section "Window reader").
- The packer keeps an event of a header alone current until the header has
  left the output register (section "Packer").
- The counter handshake is cleared by the core reset only (section
  "Configuration and counters").

Release 1.3's synthesis differs from release 1.2's in 382 endpoints. The
lookup enable reaches every record's count, so the record table's counts
and used bits make up 320 of them. An ECO would copy the fan-in cones of
all of them, which is why the layout is a new run:

.. list-table::
   :header-rows: 1

   * - unit
     - registers and gates
     - count
   * - record table
     - ``count`` and ``used_bit`` of the 64 entries, ``tag_copy``
     - 329
   * - window reader
     - ``state``, ``step``, ``held``, ``records`` (event fields),
       ``flags_valid``, ``last_distance``
     - 34
   * - latency buffer
     - ``macro_addr``, ``macro_enable``, ``access_valid``, ``access_tag``
     - 12
   * - APB registers
     - ``snapshot_request``, ``snapshot_seen``, the request synchronizer,
       the hold gate's enable
     - 6
   * - packer
     - ``active``
     - 1
   * - total
     -
     - 382

``make eco13-sources`` applies release 1.2's patches and then release 1.3's
to copies in ``build/eco_1_3/src``. ``make eco13-layout`` runs the flow on
a copy of that RTL in the work root ``build/eco_1_3/full``, and
``signoff/logrunner_rwc_1_3.toml`` judges the result with the same limits,
with release 1.2's database as its frozen start for the outline, the pins
and the pin order.

Release 1.3's flow is a copy of the frozen flow with changes in the tree
stage and the clock ECO, ``eco/flow_1_3.patch``, which ``make eco13-root``
applies:

- The clock-gate step counts a tap's loads as it hangs gates on it, so a
  tap never takes more than 8. The frozen step counted them once per round
  and could hang several gates on one tap.
- A delay cell put ahead of a gate feeds that gate alone and is never a
  tap for another gate.
- The tree stage stops when any clock net has more than 8 loads, the
  kit's fanout limit.
- The clock ECO takes a port leaf whose latest flop lies more than
  0.125 ns after the register mean one level up the tree, onto the net
  that drives its feeder. A port register behind a clock gate (the last
  flop of a scan chain can be one) hangs one level deeper than the free
  flops.

Release 1.1's tree had no clock net above 8 loads and no port register
that late with the frozen scripts, so releases 1.1 and 1.2 keep them
unchanged.
