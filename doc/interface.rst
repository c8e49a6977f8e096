Logrunner-RWC interface
=======================

Logrunner-RWC takes one crossing of trigger candidates every three ``clk_core``
cycles, keeps the last 512 crossings, and on each L1 accept sends the
candidates of three crossings around the accepted one as a packed event on a
32-bit readout stream. Repeated candidates in consecutive crossings are sent
once. A 128-bit trigger bus passes through in exactly two cycles. This
document gives what is seen at the ports and registers. Internal structure is
in the plan.

A cycle below is one rising edge of the named clock. An input is "sampled in
cycle n" when it is high at rising edge n.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - 120.24 MHz core clock, three times the bunch-crossing rate
   * - ``rst_core_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous
   * - ``clk_ro``
     - in
     - 1
     -
     - 100 MHz readout clock, asynchronous to ``clk_core``
   * - ``rst_ro_n``
     - in
     - 1
     -
     - readout reset, active low, asynchronous
   * - ``clk_apb``
     - in
     - 1
     -
     - 20 MHz register clock, asynchronous to both
   * - ``rst_apb_n``
     - in
     - 1
     -
     - register reset, active low, asynchronous
   * - ``cand_data``
     - in
     - 384
     - clk_core
     - 16 slots of 24 bits, slot s in bits 24s+23 to 24s
   * - ``cand_strobe``
     - in
     - 1
     - clk_core
     - first cycle of a crossing
   * - ``cand_bcid``
     - in
     - 12
     - clk_core
     - bunch-crossing number of the crossing
   * - ``trig_in``
     - in
     - 128
     - clk_core
     - trigger bus from the segment finder
   * - ``trig_out``
     - out
     - 128
     - clk_core
     - ``trig_in`` two cycles later
   * - ``l1a_accept``
     - in
     - 1
     - clk_core
     - L1 accept, one cycle per accept
   * - ``l1a_id``
     - in
     - 12
     - clk_core
     - L1 ID of the accept
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - clk_apb
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - clk_apb
     - byte address, bits 1 and 0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - clk_apb
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - clk_apb
     - read data
   * - ``apb_pready``
     - out
     - 1
     - clk_apb
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - clk_apb
     - transfer error
   * - ``ro_data``
     - out
     - 32
     - clk_ro
     - readout word
   * - ``ro_valid``
     - out
     - 1
     - clk_ro
     - ``ro_data`` holds a word
   * - ``ro_ready``
     - in
     - 1
     - clk_ro
     - the receiver takes the word
   * - ``scan_en``
     - in
     - 1
     - scan clock
     - shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - scan clock
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan clock
     - scan chain outputs

Outputs ``trig_out``, ``ro_data``, ``ro_valid``, ``apb_prdata``,
``apb_pready`` and ``apb_pslverr`` come straight from flip-flops.

Candidates
----------

A crossing lasts three ``clk_core`` cycles (24.95 ns). The segment finder
asserts ``cand_strobe`` for one cycle at the start of each crossing, with
``cand_data`` and ``cand_bcid`` valid in that cycle. Both are ignored in the
other two cycles. A strobe sampled in either of the two cycles after an
accepted strobe is ignored. A crossing without a strobe is not written and
does not count as a crossing anywhere below.

Each slot carries one candidate and a valid bit:

.. list-table::
   :header-rows: 1

   * - bits of slot s
     - field
   * - 24s+23
     - valid
   * - 24s+22 to 24s+12
     - position (11 bits)
   * - 24s+11 to 24s
     - attributes (not interpreted)

The slot number is the sector number. The 16 sectors form a full ring, so
sector 15 and sector 0 are adjacent. A candidate of a sector disabled in
``SECTOR_MASK`` is treated as not valid. Each crossing is masked as it is
written, with the mask that the core holds then, so one event can hold
crossings masked with the old and with the new value.

Crossings are numbered in the order they are written since the last core
reset. The block holds the last 512 of them.

L1 accepts and windows
----------------------

An accept is ``l1a_accept`` sampled high. Its newest crossing N is the last
crossing whose strobe was sampled two or more cycles before the accept. Its
central crossing is C = N - L, where L is ``LATENCY``, and its window is
C-1, C and C+1.

The event's central BCID is (BCID(N) - L) modulo 3564, where BCID(N) is the
``cand_bcid`` sampled with N. With no crossing written since the core reset,
BCID(N) is taken as 0. The block does not check that the incoming BCIDs
count up.

A window crossing X is held by the event when all of the following are true:

- X is not later than N.
- X was written after the last core reset.
- Fewer than 512 crossings had been written after X when the block read X or
  found its stored copy. Accepts can wait in a queue behind earlier ones, so
  this is judged at the read, not at the accept.
- A record was free for X, or X already had one.

Each crossing that is not held contributes no items and sets the event's
truncation flag. Every crossing written after the last core reset is held
when L is between 2 and 500, no other accept is waiting or being read when
the accept arrives, and a record is free for each crossing.

Repeats
-------

A candidate a in crossing X is a repeat when crossing X-1 has a valid
candidate b in the same sector or in one of the two adjacent sectors, and
the positions of a and b are equal. A repeat is left out of event E when
X-1 is also in E's window and E holds both X and X-1. The rule therefore
applies to the central and last crossings only. The first crossing of a
window always keeps all its candidates.

Events
------

Every accept that is not discarded or ignored produces one event. Events
leave in the order of their accepts. An event is one header word followed by
ceil(25 x count / 32) payload words, at most 39 words.

Header word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - previous event cut: the event sent before this one was ended with
       filler words after a core reset
   * - 30
     - truncated: a window crossing is not held
   * - 29 to 24
     - count of items, 0 to 48
   * - 23 to 12
     - central BCID
   * - 11 to 0
     - L1 ID

An item is 25 bits: the 23-bit candidate (valid bit removed) in bits 22 to 0
and the crossing's offset from the centre in bits 24 and 23, as a two's
complement number (11 for C-1, 00 for C, 01 for C+1). Items come in crossing
order C-1, C, C+1, and within a crossing in ascending slot order. Item i
takes bits 25i to 25i+24 of the payload, and payload word j carries payload
bits 32j to 32j+31, least significant bit first. Bits after the last item are
zero.

A full event has 48 items, 1200 bits, 38 payload words and 39 words in all.

Readout stream
--------------

``ro_valid`` and ``ro_data`` follow the usual valid/ready rule. A word moves
at a ``clk_ro`` edge where both ``ro_valid`` and ``ro_ready`` are high. Once
``ro_valid`` is high, it stays high and ``ro_data`` stays unchanged until the
word moves. ``ro_ready`` may be held low for any time. The block then holds up to
518 words (512 in the output FIFO, up to five in the readout port and one in
the packer's output register), after which the event queue fills (see
below). A readout reset empties all of them.

While words are waiting and ``ro_ready`` is high, one word leaves in every
``clk_ro`` cycle. With full events queued back to back the headers leave at
most 16 crossings apart on average (the workload figure
``full_event_interval_crossings``). The drain itself needs 15.6.

Queues and discarded accepts
----------------------------

Up to 8 accepts wait for the window reader, and up to 33 events wait for the
packer, 32 in the event queue and one that the packer has taken ahead. An
accept is discarded when 8 accepts are waiting at its arrival, or when the
event queue is full as the window reader takes it. A discarded accept
produces no event and is counted in ``LOST``. Queued events are never
changed by a discard. The receiver sees the loss as a gap in L1 IDs.

Accepts are expected at most once per crossing, as the TTC decoder gives
them, but any pattern is allowed. The two releases differ when accepts come
in consecutive cycles with 8 accepts waiting:

- Release 1.2 takes the queue's head in every cycle in which the window
  reader is idle and an accept waits. An accept that arrives while 8 accepts
  wait enters the queue if the head leaves in that cycle, and is discarded
  otherwise. At most one accept is therefore discarded in a cycle, and
  ``LOST`` counts every discard once.
- Release 1.1 does not take the head in a cycle in which an arriving accept
  is discarded. A stream of accepts in consecutive cycles then holds the
  window reader back for as long as it lasts, and the accepts that waited
  leave truncated once their crossings are overwritten (finding OF1 of the
  design review).

Read deadline
-------------

An accept with no accept waiting ahead of it has its window read before more
than 16 crossings newer than its newest crossing N are written, in both
releases.

In release 1.2 every accept that is not counted in ``LOST`` has its window
read before more than 144 crossings newer than its newest crossing N are
written (432 ``clk_core`` cycles). At most 8 accepts are ahead of it, and
each of them is read within 16 crossings of reaching the reader. Every
crossing of its window is therefore held when ``LATENCY`` is at most 366,
the crossing was written after the last core reset, and a record is free
for it.

Release 1.1 gives no such bound to an accept behind others. Its read can come
as late as its header leaves.

The window reader needs a record for each held crossing. 64 records are
shared by all queued events, and a crossing already used by a queued event
shares its record. A record serves at most 15 events. The next event that
uses the crossing gets a new record, and from then on only the crossing's
newest record is shared. When none is free the crossing is not held.

Registers
---------

The APB slave has no wait states. ``apb_pready`` is high in every access
phase while ``clk_apb``'s logic is out of reset. Bits not listed read 0 and
are ignored on writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x52574301
     - block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 0x1 in core reset
     - bit 0: core in reset; bit 1: configuration transfer in progress
   * - 0x008
     - ``LATENCY``
     - RW
     - 100
     - bits 8 to 0: latency offset L in crossings
   * - 0x00C
     - ``SECTOR_MASK``
     - RW
     - 0
     - bit s set: sector s disabled
   * - 0x010
     - ``ACCEPTS``
     - RO
     - 0
     - accepts sampled while the core was out of reset
   * - 0x014
     - ``IGNORED``
     - RO
     - 0
     - accepts ignored because the configuration had not yet reached the core
   * - 0x018
     - ``LOST``
     - RO
     - 0
     - accepts discarded at a full queue
   * - 0x01C
     - ``EVENTS``
     - RO
     - 0
     - headers written for the readout
   * - 0x020
     - ``TRUNCATED``
     - RO
     - 0
     - headers written with the truncation flag
   * - 0x024
     - ``DROPPED``
     - RO
     - 0
     - events abandoned by the packer at a readout reset

Counters are 32 bits and wrap. They live in the core, so only a core reset
clears them. A counter read returns a copy taken in the core at most 2 us
earlier. When the block is quiet, every accept is in exactly one of
``IGNORED``, ``LOST`` and ``EVENTS``, except an event dropped at a readout
reset before its header was written, which is in ``DROPPED`` alone. An event
dropped after its header counts in both ``EVENTS`` and ``DROPPED``. ``LATENCY`` and ``SECTOR_MASK`` are held on the
register side and copied to the core after every write and after every
reset. An accept sampled more than 2 us after the write's access phase uses
the new ``LATENCY``, and a crossing written more than 2 us after it is
masked with the new ``SECTOR_MASK``. Both values reach the core together. Two writes to the same
register leave the second value, in the register and in the core.

An access to an unlisted address, or a write to a read-only register, ends
with ``apb_pslverr`` high, changes nothing and reads 0. While the core is in
reset as seen from ``clk_apb`` (``STATUS`` bit 0), every access to
``LATENCY``, ``SECTOR_MASK`` and the counters ends with ``apb_pslverr`` high,
changes nothing and reads 0. ``ID`` and ``STATUS`` can always be read.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. Each reset is also brought to the other
domains that share state with it, through a two-stage synchronizer there,
and acts there as a synchronous clear. Every reset must be held low for at
least 200 ns with all three clocks running. This covers four ``clk_apb``
cycles, so every domain sees every reset. After power is applied, each of
the three resets must be asserted once before the block is used.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n``
     - Clears the core: no crossing is held, queues and records are empty,
       counters are 0 and the core's configuration copy is at its reset
       value. The output FIFO is emptied on both sides. If the readout port
       was inside an event, it sends the rest of that event as filler words
       (0x00000000) and sets bit 31 in the next header. APB accesses to
       core-backed registers fail as above. The trigger pass-through keeps
       running. Crossings written after a core reset and before the
       configuration copy lands are written with no sector masked, so
       accepts after the landing whose windows reach back to them carry
       candidates of disabled sectors.
   * - ``rst_ro_n``
     - Clears the readout port (``ro_valid`` low) and empties the output
       FIFO on both sides. The packer abandons the event it is writing, if
       any, whether or not its header was written, frees its records,
       counts it in ``DROPPED``, and starts the next event with its header
       once the reset has ended. The event taken ahead and the queued events
       are kept. A readout reset clears a pending bit 31.
   * - ``rst_apb_n``
     - Sets the registers to their reset values. ``apb_pready``,
       ``apb_pslverr`` and ``apb_prdata`` are low during the reset. Counter
       copies keep coming from the core through it, so the first counter
       read after it already returns a recent copy.
   * - ``rst_core_n`` or ``rst_apb_n``
     - When either ends, both configuration registers are copied to the core
       again, within 2 us of the later release. From the start of a
       register reset, and from the end of a core reset, until that copy
       lands, the core ignores accepts and counts them in ``IGNORED``.

No port takes a transfer while the logic behind it is in reset. Candidates,
strobes and accepts sampled before the core's synchronized reset has ended
are ignored. An APB access during the register reset is held off by
``apb_pready`` low.

Test mode
---------

With ``test_mode`` high the reset synchronizers are bypassed, so each reset
port drives its flip-flops directly. With ``scan_en`` also high, one scan
clock on all three clock ports shifts eight chains from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 5 hold ``clk_core`` flip-flops, chain 6
``clk_ro`` and chain 7 ``clk_apb``. Every clock gate is open while
``scan_en`` is high. In functional mode both inputs must be 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - strobe and accept in the same cycle, or the accept one cycle after
     - the crossing is not yet the accept's newest
   * - buffer write and window read of the same entry
     - the write comes first; the old crossing is no longer held
   * - buffer write and the lookup that finds the overwritten crossing's
       record, in the same cycle
     - as C-1, or as C with C+1 in the window, the lookup waits for the
       next cycle and the crossing is not held; as C+1 it is held
   * - accept and a full queue
     - the accept is discarded and counted, queued events are unchanged
   * - accept and a full queue whose head the window reader takes in the
       same cycle
     - release 1.2: the accept enters the queue; release 1.1: the accept is
       discarded and the take waits a cycle
   * - accept discarded at the queue and a take discarded by a full event
       queue in the same cycle
     - release 1.2: cannot happen; release 1.1: cannot happen, because the
       take waits
   * - accept and the last free record
     - the crossings are taken in window order; later ones are not held
   * - two accepts sharing a crossing
     - both events carry its items, from one shared record
   * - shared record released by one event and reused by another in the
       same cycle
     - the record stays, with one holder
   * - ``LATENCY`` or ``SECTOR_MASK`` write during traffic
     - accepts use the old or the new ``LATENCY``, never a mix, and the new
       one within 2 us; crossings written more than 2 us after a
       ``SECTOR_MASK`` write are masked with the new value
   * - output FIFO full
     - the packer waits, nothing is lost
   * - output FIFO empty
     - ``ro_valid`` is low
   * - core reset inside an event on ``ro_data``
     - filler to the event's end, then bit 31 of the next header
   * - readout reset while the packer writes an event
     - the event is dropped and counted, the next event starts with its
       header
   * - APB access during core reset
     - ``apb_pslverr`` for core-backed registers
   * - accept during a configuration transfer after a reset
     - ignored and counted in ``IGNORED``
