Design review
=============

The plan was reviewed before design work by reading concrete cases through
it: budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Each row gives the failing case, its severity, the fix
that the plan now carries, and the bench run or flow check that covers it.
Bench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Full events back to back with ``ro_ready`` high. The FIFO read loop
       is four to five ``clk_ro`` cycles, so a two-entry output buffer moves
       0.4 to 0.8 words a cycle and a 39-word event takes 19.5 to 39
       crossings against a bound of 16.
     - high
     - Output buffer as deep as the read loop, filled by credit.
     - ``test=workload``, figure ``full_event_interval_crossings``
   * - DR2
     - ``ro_ready`` low for 15 us while accepts continue. Records outlive
       512 crossings, and a later window holding crossing X+512 matches X's
       9-bit tag and ships X's candidates under its own L1 ID.
     - high
     - Every buffer write clears the findable bit of a record with the same
       tag. The record stays readable and is freed by its count.
     - ``test=pool`` (``ro_ready`` low for 20 us while accepts run)
   * - DR3
     - A readout reset alone while the packer has written 20 of 39 words
       lets the packer resume at word 21, and a core reset alone after 11
       words have left leaves the receiver reading the next header as items.
     - high
     - After a readout reset the packer drops the event and restarts at the
       next header. After a core reset the readout port fills the event and
       flags it in the next header.
     - ``test=reset_words`` (each reset alone at every word position)
   * - DR4
     - Latency 100 and an accept 10 crossings after a core reset read
       entries not written since the reset.
     - high
     - A saturating count of crossings written since the reset. An older
       crossing is not held.
     - ``test=resets`` (accepts right after a core reset); four-state
       reset simulation
   * - DR5
     - Two APB writes, then a core reset alone: the core's copy returns to
       its reset value while the registers read back the written one. An
       APB reset alone gives the mirror case.
     - medium
     - Both resets are brought to the other side. At the end of either, the
       configuration is sent again and accepts are ignored and counted until
       it lands. Core-backed registers answer with an error during a core
       reset.
     - ``test=resets`` (core and register resets alone, then read-back
       and traffic)
   * - DR6
     - Latency raised from 100 to 102 between accepts one crossing apart.
       The second window's middle crossing reuses a record whose flags were
       computed against an unrelated crossing, and real candidates are
       dropped. A truncated middle crossing does the same to the last.
     - medium
     - Flags-valid bit per record, and flags always computed against the
       crossing just before. A repeat is dropped only when the event holds
       both crossings.
     - ``test=registers`` (latency raised under traffic, latencies 0 to 2
       and 509 to 511)
   * - DR7
     - Newest crossing at address 100 with BCID 2000 and latency 400: by
       pointer convention and accept phase the reader fetches BCID 1601
       while the header says 1600.
     - medium
     - The newest crossing's address and BCID are one registered pair, and
       both central values come from it.
     - ``test=phase`` (accepts in each cycle of a crossing, latency 400,
       BCID wrap)
   * - DR8
     - Macro clocks 0.8 ns early leave -0.08 ns of hold on about 480 macro
       data pins at the slow corner.
     - medium
     - Macro clock offset of 1.1 ns early in the skew schedule.
     - routed timing at both corners and the schedule check
       (``runs/signoff3``: SRAM pins within 0.125 ns of -1.10 ns, hold met
       at both corners)
   * - DR9
     - With ``scan_clk`` on all three ports, the ``clk_ro`` and ``clk_apb``
       registers arrive about 1 ns before the ``clk_core`` ones, so skew
       outside the schedule is 1.0 to 1.5 ns in ``scan_shift``.
     - medium
     - The ``clk_ro`` and ``clk_apb`` roots are padded to ``clk_core``'s
       register mean, and the schedule check runs in both modes.
     - schedule check in ``scan_shift`` (``runs/signoff3``: 0.506 ns
       among the unscheduled registers)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR1
     - Latency 480, every slot valid and accepts every 3 crossings. Each
       window needs three new records, so each accept waits longer than the
       last, and the eighth is read after its first crossing has been
       overwritten. The written-crossing count only marks entries never
       written, so the event carries a later crossing's candidates without
       the truncation flag.
     - high
     - A crossing is held only if it is no more than 511 crossings old at
       its read or lookup, judged against the same write pointer state as
       the read.
     - ``test=overwrite`` (latency 480, accepts every 3 crossings)
   * - SR2
     - Accept B centred one crossing after accept A reuses A's records for
       its first two crossings and reads only its last one. That crossing's
       flags were never computed against its predecessor, so a repeat is
       sent twice in event B.
     - medium
     - A new record's flags are always computed against its true
       predecessor, which is read again for comparison when it was not the
       last crossing read.
     - ``test=overlap``
   * - SR3
     - A reset from another domain asserted asynchronously into running
       logic reaches its flops in different cycles, so a record can be
       freed twice or never.
     - high
     - Foreign resets pass a two-stage synchronizer and act as synchronous
       clears. FIFO pointers have three synchronizer stages.
     - ``test=reset_sweep`` (reset moment swept across clock transfers)
   * - SR4
     - A core reset in mid-event leads the readout port to fill the event
       with filler words, which the receiver decodes as candidates, and
       nothing in the stream marks the event as bad.
     - medium
     - The readout port sets bit 31 of the next header.
     - ``test=reset_words`` (core reset at every word position)
   * - SR5
     - With ``ro_ready`` held low the event queue fills, and an accept that
       finds it full has nowhere to keep its L1 ID and BCID for a truncated
       header.
     - medium
     - Queue depths are specified (8 accepts, 32 events). An accept at a
       full queue is discarded and counted in ``LOST``; queued events stay
       intact and the receiver sees a gap in L1 IDs.
     - ``test=pool`` (event queue full, ``LOST`` and the L1 ID gap)
   * - SR6
     - The candidate's fields, the source of its sector and whether the end
       sectors are adjacent were not defined, so the repeat rule could
       differ from the segment finder's.
     - medium
     - The interface specifies the position field (bits 22 to 12), the
       sector as the slot number and the 16 sectors as a ring.
     - ``test=overlap`` (sector 15 and 0 repeats)

Review of the clock changes
---------------------------

The rebuilt clock tree of release 1.1 and the clock gating proposed after
RTL freeze (``runs/power1/gating.rst``) were reviewed the same way, on the
tree-stage database of each and the gated RTL. Tree figures are placement
estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR1
     - The gated netlist on the release 1.1 tree flow: 5,546 of the 7,885
       ``clk_core`` flops are gated and sit one level deeper than the free
       ones, and the builder adds 66 balancing delay buffers against 18.
       The flops span 2.429 to 2.949 ns (mean 2.690 ns). With the extraction
       about 0.19 ns faster than the estimate, as on release 1.0, the latest
       flop lands near 2.76 ns against the 2.7 ns insertion limit; release
       1.1 on the same basis lands near 2.64 ns.
     - high
     - The gated RTL is not in release 1.1. Before it is taken, the new
       gates are to hang on the nets that feed the builder's leaves, so
       that a gate and its group leaf replace a leaf level.
     - tree stage of the gated netlist (``runs/power1/gating.rst``); the
       insertion check on its extraction once it is built
   * - CR2
     - The gating record gave tree figures (means 2.71 to 2.79 ns, port
       trim stalled at 0.137 ns) from the first tree version, not from the
       release 1.1 flow, and so gave the wrong reason for deferring.
     - low
     - Corrected to the figures of the release 1.1 flow (port trim
       0.086 ns, insertion as in CR1).
     - ``runs/power1/gating.rst``
   * - CR3
     - The gating saving of about 8.6 mW is release 1.0's flop power times
       each gate's shut share. It leaves out the extra balancing and hold
       buffers and the later SRAM pads, and the leaves taken off the free
       tree. The packer's item-queue slots are open about one cycle in
       eight when busy, not idle.
     - low
     - The figure is marked as an estimate; the power breakdown of the
       gated layout's sign-off run replaces it.
     - not run
   * - CR4
     - The floorplan check of the gated change accepts any utilization up
       to 0.53 at the frozen outline, so a netlist that lost a unit in
       synthesis and placed at 45% would pass.
     - low
     - Bounded to 0.515 to 0.53 with the frozen outline (CR8).
     - ``scripts/check_floorplan.tcl``, seen to fail at 0.5132 on a
       floorplan with a tenth of its cells removed

Review of the release 1.1 route and clocks
------------------------------------------

The full run of the first release 1.1 candidate (commit 605fa14) stopped in
the detailed route. Its saved databases were read against release 1.0's,
and the flow defects found in the gating trial were taken up at the same
time. Each fix is in the flow of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR5
     - The global route of 605fa14 reported no overflow, and the detailed
       route then stopped at 350 markers, 337 over ``u_lb4``. TopMetal1
       (1.64 um wide and apart) had tracks on 2.28 um, so the global router
       counted twice the crossings that the detailed router can place over
       a macro row. The saved routes exceed the usable tracks by 7 at x
       1,087 to 1,303 um, where the markers were.
     - high
     - TopMetal1 tracks on 3.28 um, so both routers count the same tracks.
     - ``runs/route4/route.rst`` (0 markers after six iterations on the
       same design, and in both whole runs of the new flow)
   * - CR6
     - The latest ``clk_core`` flop of 605fa14 was projected near 2.68 ns
       on the extraction, against release 1.0's 2.525 ns and the 2.7 ns
       limit. The SRAM tree was estimated with the leaf-dominated clock
       wire value, its repeaters cost 0.17 ns on the global routes, and the
       port's buf_4 drove the register root 1 mm away, so the register
       roots carried three pad cells.
     - medium
     - SRAM runs estimated with Metal5's values and built without
       repeaters, a buf_16 at each port for the register tree, and late
       SRAM pads taken out on the global routes instead of padding the
       register roots. Release 1.1 goal of 2.60 ns.
     - ``insertion_goal`` in ``scripts/check_clocks.tcl`` on the sign-off
       extraction (2.446 ns, ``runs/signoff4``); ``runs/cts/cts5.rst``
   * - CR7
     - 73 register-tree buffers miss their written slew target at buf_16
       on the tree-stage estimate, the worst by 0.317 ns, on branch nets
       that span up to 1,610 um (median 315 um) and drive up to eight
       buf_16 inputs. Only the worst was reported.
     - low
     - Every miss is written to ``clock_sizing.txt`` with its load count
       and span. They are not repeated: a repeater adds a level to a
       balanced branch, and the clock-pin slew stays inside the limit.
     - the sign-off command's clock-pin slew; ``runs/cts/cts5.rst``
   * - CR8
     - The floorplan script derived the die from the synthesized area, so a
       smaller netlist drew a smaller outline than the one frozen at RTL
       freeze (2716.32 against 2738.88 um for the gated netlist).
     - medium
     - The frozen die and core are fixed figures and the utilization is a
       result; the floorplan check requires them.
     - ``scripts/check_floorplan.tcl``, seen to fail on a 2716.32 um die
   * - CR9
     - Repair in the place stage walked pins that the chain stitching and
       tie sharing had removed (``ORD-2018``, once signal 11), because the
       resizer kept its driver list from timing-driven placement.
     - medium
     - The repairs run in a fresh process on the saved global placement.
     - CI's flow through placement; on release 1.0's netlist slack moved
       from 0.714 to 0.713 ns
   * - CR10
     - The first whole run of the new flow missed hold in scan shift at the
       fast corner by 0.050 ns, on ``u_apb_regs.snapshot_seen`` into the
       first stage of its ``clk_core`` synchronizer. In scan shift the
       three trees share one clock, and the flow's repairs, timed with the
       functional constraints, never see that path.
     - medium
     - The second ECO pass repairs with the scan-shift constraints.
     - the command's ``slack`` check, +0.030 ns at worst (``runs/signoff4``)
   * - CR11
     - On the extraction of the new flow the unscheduled ``clk_core``
       flops spread over 0.618 ns, the trigger stages reach -0.155 ns, and
       in scan shift the ``clk_ro`` SRAM pin is 0.245 ns off and the readout
       port registers 0.155 ns, because the ``clk_ro`` mean lies 0.123 ns
       after ``clk_core``'s. The route stage trims on the global routes, and
       the extraction moves the trees and the port leaves by different
       amounts; the ``clk_ro`` root had no pad change near 0.13 ns.
     - high
     - Closed at the causes, CR12 to CR16: clock gates moved to the depth
       their domains need, trees balanced with Metal4's values, root chains
       sized to ``clk_core``'s mean, clock nets estimated with their own
       values, and a clock trim on the extraction that the ECO stage can
       now route. On release 1.1 the spread is 0.500 ns in both modes,
       ports and trigger stages within 0.089 ns, and SRAM pins within
       0.068 ns.
     - ``scripts/check_clocks.tcl`` on ``runs/signoff5``
   * - CR12
     - The global-route estimate put every clock register mean 0.11 to
       0.23 ns late against the extraction of the first candidate, and the
       port leaves 0.06 ns more. It joins every pin to its gcell centre
       with a Metal2 wire that the routed length already holds, and its
       layer values carry the coupling of signal nets (83.6 pF of clock
       wire estimated, 70.1 pF extracted).
     - high
     - Clock nets are estimated for the trims with values of their own,
       fitted on the guide lengths with the stubs (``flow/clock_rc.tcl``).
       The spread of coupling from net to net (0.63 to 1.27 times the fit)
       remains, so the clock ECO on the extraction makes the last
       correction.
     - ``runs/clock_rc`` (``clk_core`` mean within 0.014 ns on the same
       layout)
   * - CR13
     - The tree stage padded the ``clk_ro`` and ``clk_apb`` roots with
       delay cells that step by 0.25 ns and checked the means on a
       placement estimate that moves each clock by a different amount, so
       the ``clk_ro`` mean lay 0.123 ns after ``clk_core``'s on the
       extraction and no trim step came near it.
     - high
     - Every cell of each root chain is sized at every trim (tree stage,
       global routes, extraction) until the mean lies within 10 ps where
       the sizes allow (``balance_root``).
     - ``scripts/check_clocks.tcl`` in ``scan_shift``
   * - CR14
     - The builder hung each clock gate at an input arrival of its own
       choosing (0.97 to 1.66 ns), so whole gated domains lay 0.18 ns
       early (``u_apb_regs.u_hold_gate``) to 0.40 ns late
       (``u_merger.u_previous_gate`` clone 1) and set both ends of the
       spread. A leaf pad cannot move them, because every leaf of a domain
       shares its gate's arrival.
     - high
     - Each gate takes its clock input from the tree net that suits its
       domain, or a delay cell (``flow/clock_gates.tcl``).
     - ``clock_gates.txt`` of the tree stage; ``scripts/check_clocks.tcl``
   * - CR15
     - The latest flops, which set the insertion (2.447 ns), were the
       domain of a merger gate hung below two of the builder's delay
       buffers, and the fitted clock-wire value made compact subtrees about
       0.1 ns slower against the rest once on the global routes.
     - medium
     - CR14's gate moves, and the tree estimated with Metal4's values.
     - ``runs/cts/cts6.rst``; the insertion goal of the clock check
   * - CR16
     - The ECO stage could not add cells to the routed database: a clock
       trim of 178 pads left 12,000 to 13,000 router markers, so no
       functional or metal ECO could have been taken either. The diode
       step ahead of the router turned the global routes of every changed
       net into wires that the router then kept.
     - high
     - Diodes go in after the detailed route of the changes, and the stage
       stops if an unrouted net holds a wire before the router.
     - ``runs/eco3`` (204 pads routed to 0 markers)

Open findings
-------------

Found after the second review, while coverage was raised. Not fixed in the
frozen RTL of release 1.1, and fixed by the ECO of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - OF1
     - ``l1a_accept`` high in every ``clk_core`` cycle with the accept queue
       full. The window reader skips its take in any cycle in which an
       arriving accept is discarded, so that the two discards are never
       counted in one cycle. Such a stream discards an accept in every cycle
       and the reader never takes the queue's head: in a scratch run with
       3,000 accepts in a row, 8 accepts waited 24.7 us and then left
       truncated with no items.
     - low
     - None yet. Accepts from the TTC decoder come at most once per
       crossing (three cycles), and the reader then takes in the other two
       cycles. A fix counts two discards in one cycle and lets the take go
       ahead.
     - Closed in release 1.2 (ER1 to ER3): the reader takes the head
       whenever it is idle, and an arrival enters a full queue in the
       cycle the head leaves. The accept stream of ``test=overwrite``
       fails on release 1.1's RTL and passes on release 1.2's
       (``runs/function_eco/bench.rst``, ``runs/signoff6``). Release 1.1
       keeps the input rule.

Review of the release 1.2 ECO
-----------------------------

The plan of the release 1.2 change (section "Changes after RTL freeze" of the
plan) was reviewed the same way before the patch was written, and the ECO's
own runs added the last rows.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ER1
     - The bench already has 12 runs, the sign-off command's limit, so
       the failing case of OF1 cannot get a run of its own.
     - medium
     - The accept stream is a phase at the end of ``test=overwrite``:
       3,600 accepts in consecutive ``clk_core`` cycles at ``LATENCY``
       366 with the accept queue full, then 200 accepts one per crossing.
       The spacing check skips only the stream's own accepts.
     - ``test=overwrite,seed=6`` under ``signoff/logrunner_rwc_eco.toml``
       (``runs/function_eco/bench.rst``)
   * - ER2
     - The model bounds only ``LOST`` and lets an accept behind others be
       read as late as its header, so release 1.1 passes a starved burst
       that the bench can see.
     - high
     - The interface gives a read deadline of 144 crossings after the
       accept's newest crossing, and the patched model holds every accept
       that produces an event to it. The header check fails an event that
       is truncated although the deadline holds its window.
     - The stream phase fails on release 1.1's RTL (event for L1 ID 2202
       truncated, header 1,210 crossings after its newest) and passes on
       the patch (``runs/function_eco/bench.rst``)
   * - ER3
     - Two discards in one cycle would step ``LOST`` by two, past the
       carry flag that ``rwc_counter`` sets at 0x0000FFFF, and the high
       half would miss its carry from 0x0000FFFE. No run reaches it.
     - medium
     - Not reachable in release 1.2. A discard at the input needs a cycle
       without a take (``lost_arrival`` carries ``~take``) and a discard at
       the take needs a take, so ``cnt_lost`` stays one pulse a cycle and
       the counter is unchanged.
     - ACCEPTS = IGNORED + LOST + EVENTS exactly after the stream phase,
       with 3,503 discards in it (``runs/function_eco/bench.rst``); the
       comparison of the two syntheses finds the counter's own registers
       unchanged (``runs/function_eco/compare.rst``)
   * - ER4
     - The detailed route of a change on a routed database also moves
       neighbouring nets and the clock trunks, while release 1.1 keeps
       only 0.036 ns of its 0.125 ns port and trigger offset goal and
       0.05 ns of its 0.55 ns spread goal.
     - high
     - The ECO stage runs the clock check on the extraction of the
       function route, then the frozen clock ECO and root sizing, and the
       repair passes on fresh extractions, before the final stage.
     - ``scripts/check_clocks.tcl`` on the function route's extraction
       (every figure within 2 ps of release 1.1) and on the sign-off
       extraction of the ECO (``runs/function_eco/layout.rst``,
       ``runs/signoff6``)
   * - ER5
     - The take also sets the next state of ``u_record_table.tag_copy``,
       where release 1.1's worst setup path starts (+0.495 ns). A copied
       cone that is slower there costs the worst path directly.
     - medium
     - The new take is shallower (``~lost_arrival`` leaves it). The
       tag's new cone is placed next to its fan-in, and the first repair
       pass mends what the extraction shows.
     - ``make eco-paths`` on both sign-off extractions: setup at
       ``tag_copy`` and on the paths from it, before and after
       (``runs/signoff6``)
   * - ER6
     - A cone copied from the synthesis netlist comes without the buffers
       that repair gave release 1.1. On the extraction of the clock ECO's
       result 46 nets of the copied cones were over the fanout limit and
       setup was -0.611 ns.
     - medium
     - The frozen first repair pass runs on that extraction and mends
       them (46 buffers, 6 cells upsized).
     - the command's ``electrical`` and ``slack`` checks on the ECO
       (``runs/function_eco/layout.rst``)
   * - ER7
     - The frozen clock ECO pads every port leaf whose earliest flop lies
       over 50 ps before the mean, whether the ECO moved it or not. On
       release 1.1's own layout it adds 7 pads, and 18 after the cone
       patch.
     - low
     - Left as it is: the pads only bring port flops nearer the mean, and
       each added pad and the leaf buffer behind it are named exceptions
       of ``[frozen]``.
     - the command's ``frozen`` check with its exception list
   * - ER8
     - The frozen flow scripts write under ``build/flow`` and
       ``build/signoff``, so an ECO run beside them would overwrite
       release 1.1's database.
     - medium
     - The ECO runs in a work root of its own (``build/eco/layout``),
       whose ``build/flow`` holds only the ECO's files.
     - ``make signoff`` judges both configurations in one run
       (``runs/signoff6``)

Review of the release 1.3 mends
-------------------------------

Directed runs at the ports of release 1.2 found three departures from the
interface (MR1, MR3, MR4). Each is mended in ``eco/rtl_1_3.patch`` and has
a bench phase that fails on release 1.2's RTL and passes on release 1.3's.
MR2, MR5 and MR7 are what the mends change beyond the cases, and MR6 was
found while they were reviewed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - MR1
     - ``LATENCY`` 508 with the packer draining slowly. A2's window is c,
       c+1, c+2, and c and c+1 are found through the records of an earlier
       event. c+2 misses and the reader reads c+1 again for the
       comparison, but c+1 has been overwritten since its lookup. c+2's
       record gets no valid flags, and the header counts 30 items where 25
       are due: five repeats of c+1 are sent although the event holds
       both crossings. Reached from a ``LATENCY`` of about 495 when the
       read waits behind earlier accepts.
     - high
     - A hit on a crossing that another window crossing follows is read
       for comparison in the lookup cycle, and the lookup waits for a free
       buffer port. The merger then holds X-1 whenever the event holds it.
     - last phase of ``test=overwrite,seed=6`` under
       ``signoff/logrunner_rwc_1_3.toml``: fails on release 1.2's RTL (6
       repeats kept), passes on release 1.3's (``runs/mends_eco/bench.rst``)
   * - MR2
     - The lookup of C-1, and of C when C+1 is in the window, now waits
       for a cycle without a buffer write. When the write of the waiting
       cycle overwrites the crossing, it is found one cycle later and is
       not held, where release 1.2 held it. The lookup of C+1 does not
       wait, so a crossing found in the cycle of the write that overwrites
       it is held as C+1 but not as C-1 or C. The wait also delays misses,
       so at the extreme rate of one header-only event every 3.3 crossings
       at ``LATENCY`` 1 a scratch run counted 725 accepts in ``LOST`` of
       2,940, against 655 on release 1.2.
     - low
     - Accepted. The crossing's data is gone before any read could bring
       it to the merger, so holding it would send the next crossing's
       repeats whenever that crossing misses. The held rule is judged when
       the crossing is found, and the interface's table of meeting
       requests gives both outcomes. Letting misses skip the wait would
       remove the extra discards; it is not in release 1.3.
     - the read deadlines of the interface, which every bench run holds
       each event to (``runs/mends_eco/bench.rst``); a scratch bench of
       about 300 runs at ``LATENCY`` 0 to 507 and 8 and 16 lanes, in which
       no accept with none ahead was read later than 16 crossings
   * - MR3
     - ``LATENCY`` 1, every event a header alone, ``ro_ready`` low until
       the store is full, then a readout reset. The event whose header
       waits in the packer's output register has already ended, so the
       reset clears the header and the event is in no counter: 599 of 600
       accepts are accounted for.
     - medium
     - A header-only event stays the packer's current event until its
       header has left the output register, so the readout reset
       abandons it and counts it in ``DROPPED``.
     - last phase of ``test=reset_words,seed=8``: fails on release 1.2's
       RTL (599 of 600 accepts counted), passes on release 1.3's
       (``runs/mends_eco/bench.rst``)
   * - MR4
     - ``rst_apb_n`` low for 2.5 us in traffic, then ``ACCEPTS`` read back
       to back. The first two reads return the count from before the
       reset, 2.7 us old, because the register reset clears the register
       side of the counter handshake and holds the core side.
     - medium
     - The counter handshake is cleared by the core reset alone, on both
       sides, so copies keep landing through a register reset.
     - last phase of ``test=resets,seed=7``: fails on release 1.2's RTL
       (first read 33, 35 due), passes on release 1.3's
       (``runs/mends_eco/bench.rst``)
   * - MR5
     - The counter handshake's ``clk_apb`` flops (``snapshot_seen`` and the
       request synchronizer) no longer take the register reset. After power
       is applied they are unknown until a reset clears them.
     - low
     - The core reset, seen on ``clk_apb``, clears ``snapshot_seen`` and the
       copy, and the synchronizer takes the core's cleared request within
       three cycles. The block needs a core reset after power is applied in
       any case, and the 200 ns minimum covers four ``clk_apb`` cycles.
     - ``make eco13-fourstate`` (four-state reset run on release 1.3's RTL:
       no unknown control output) and ``test=resets``
   * - MR6
     - A core reset while a counter copy is on its way to ``clk_apb``. The
       reset clears the toggles at once, the hold register loads the
       cleared counters about 6 ns before the ``clk_apb`` edge that takes
       the copy, and the core reset reaches ``clk_apb`` only at that edge.
       The copy can then hold a mix of the old and the cleared count, and a
       read in the next access returns it without ``apb_pslverr``. Release
       1.2 behaves the same; the release 1.3 mend does not change it.
     - low
     - None yet. Holding ``counter_hold`` while the core is in reset (a
       flop cleared by the core reset and set in the first cycle after it,
       in the enable of the hold gate) would close it. The value is wrong
       for at most one read, in the two ``clk_apb`` cycles before the copy
       is cleared.
     - a scratch bench of the register block with the core reset placed
       in the copy's last ``clk_apb`` cycle; no bench run of the project
   * - MR7
     - The lookup enable of MR1's mend reaches the count of every record,
       so an ECO on release 1.2's database copies the record table's whole
       count logic: 382 endpoints and 3,580 cells, against 78 and 774 for
       release 1.2. On the global routes of its function route, before any
       repair, the copied cones read -5.301 ns of setup from the table's
       hit vector to the reader's ``records``, with single-drive gates on
       loads up to 0.226 pF.
     - high
     - Closed. Release 1.3 is laid out by a new run of the flow inside the
       frozen outline and pin order instead, with ``eco/flow_1_3.patch``:
       the tree stage's clock-gate step counts a tap's loads as it hangs
       gates, so no clock net exceeds the fanout limit of 8, and the clock
       ECO moves a port leaf that lies more than 0.125 ns late one level
       up the tree.
     - ``runs/mends_eco/layout.rst``, ``runs/release13/layout.rst``; the
       sign-off run and release check of release 1.3
       (``runs/release13/signoff.rst``, ``runs/release5``)
