Release 1.3 bench: three mends, each with a failing phase
=========================================================

Directed runs at the ports of release 1.2 showed three departures from the
interface. Release 1.3 mends each at its cause in ``eco/rtl_1_3.patch``, and
``eco/bench_1_3.patch`` adds one phase for each case to the release 1.2
bench. The bench is at the sign-off command's limit of 12 runs, so each
phase goes at the end of an existing run, after every earlier phase has run
as before. The model is unchanged, and the locked testbench and model stay
as they are: ``make eco13-sources`` applies both patches to copies.

All lines below come from ``make eco13-bench`` (release 1.3's RTL) and
``make eco13-bench R13_MENDS=`` (the same bench on release 1.2's RTL) at
commit 2cd98a2.

The mends
---------

- Window reader. A crossing found through a record hit is read from the
  buffer for comparison in the lookup cycle when another window crossing
  follows it, and such a lookup waits for a cycle in which the buffer port
  is free. Before, a miss on X after a hit on X-1 read X-1 again later, and
  at a ``LATENCY`` of about 495 or more that read could find X-1
  overwritten. X's record then had no valid flags, and the event sent X's
  repeats although it held both crossings.
- Packer. An event of a header alone stays current until its header has
  left the output register. Before, it ended while the header waited behind
  a full FIFO, and a readout reset then cleared the header with the event
  in no counter.
- APB registers. The counter handshake is cleared by the core reset alone.
  Before, a register reset cleared its ``clk_apb`` side and held its
  ``clk_core`` side, so the first reads after a long register reset
  returned the copy from before it.

Phases
------

.. list-table::
   :header-rows: 1

   * - case
     - run and phase
     - input
     - check
   * - repeats behind a shared record
     - ``test=overwrite,seed=6``, last phase
     - ``LATENCY`` 240 and ``ro_ready`` low, 32 accepts, then A1, then 8
       more, 45 cycles apart. ``LATENCY`` 508 and a drain of about one
       ``clk_ro`` cycle in 8. A2 three cycles after the strobe of c+509, so
       its window is c to c+2 and c and c+1 are found in A1's records.
     - A2's items by the repeat rule: of two held crossings in a row, the
       later sends none of its repeats. Guards: A2's window, more than 512
       words between A2's accept and A1's header (609), at least one repeat
       judged (7).
   * - header-only events at a readout reset
     - ``test=reset_words,seed=8``, last phase
     - ``LATENCY`` 1, strobes stop after empty crossings. 600 accepts 12
       cycles apart with ``ro_ready`` low, ``rst_ro_n`` low for 300 ns
       3 us later, then a drain.
     - The counter identity over the phase's own rises. Guards: ``LOST``
       and ``DROPPED`` rise.
   * - counter copy after a long register reset
     - ``test=resets,seed=7``, last phase
     - An accept every 60 cycles, ``rst_apb_n`` low for 2.5 us, five
       ``ACCEPTS`` reads from the first access after the release.
     - Each read is at least the accepts sampled more than 2 us earlier
       (25 ns allowed from pin to counter) and at most the accepts so far.

Results
-------

Release 1.2's RTL, ``FAIL  bench        14 of 17 items passed, 151 s``::

    BENCH FAIL event for L1 ID 1947 keeps 6 repeats of crossing 5126 although it holds crossing 5125 too (header 2176a79b, 33 items) (at 1882238.803 ns)
    BENCH FAIL ACCEPTS rose by 600, but IGNORED, LOST and EVENTS by 0, 48 and 550, and DROPPED by 1, with header-only events at a readout reset (at 275001.927 ns)
    BENCH FAIL ACCEPTS reads 33 at 169.5 ns after a 2500 ns register reset, but 35 accepts were counted more than 2 us before (at 82367.912 ns)

Release 1.3's RTL, ``PASS  bench        17 of 17 items passed, 165 s``,
``bench_full_event_interval_crossings=15.631`` (unchanged)::

    INFO shared records: L1 ID 1947 on crossings 5100 to 5102, 609 words between it and the header of L1 ID 1938, 7 repeats judged
    INFO header-only events: ACCEPTS 600 IGNORED 0 LOST 49 EVENTS 550 DROPPED 1
    INFO ACCEPTS reads 38 at 169.5 ns after a 2500 ns register reset, 35 to 39 expected

Seeds 1 to 4 of ``test=overwrite`` and 21 to 23 of ``test=resets`` and
``test=reset_words`` gave the same verdicts on both RTLs in scratch runs.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 bench
     - release 1.3 bench
   * - simulated time, 12 runs
     - 4,947.7 us
     - 5,105.6 us
   * - ``overwrite`` / ``resets`` / ``reset_words``
     - 1,805 / 75 / 209 us
     - 1,884 / 87 / 277 us
   * - CPU time of the 12 runs, back to back, two tries
     - 14.8 and 15.3 s
     - 15.1 and 15.0 s

On release 1.3's sources ``make eco13-coverage`` gave ``PASS  coverage     6
of 6 items passed`` with lines 858 of 858 and branches 337 of 337, and the
mutants check (``-j 6``) gave ``PASS  mutants      2 of 2 items passed``
with 30 of 30 and 19 of 20 in control logic. The survivor is the one of
earlier releases, ``u_window_reader.try_hit`` stuck at 1 in the logic of
``records``, which only changes the record number of a crossing that the
event does not hold.

What is weak or unchecked
-------------------------

- The shared-record phase depends on A2's cycle. Three cycles after the
  strobe fails release 1.2 in every seed tried. Two cycles after does not,
  because c+1 is still in the buffer when it is read again. Four and five
  were not tried.
- The phase takes a crossing as held only when it sent an item, so a held
  crossing whose candidates were all repeats is not judged. It can miss a
  fault but never fires falsely. The word-by-word comparison with the model
  also fails release 1.2 there, with a less specific message.
- Some guards were seen to fail only on deliberately weakened scratch copies
  of the phase (100 accepts, no repeats, a wrong accept cycle, a tighter word
  bound). The guards "no header-only event dropped", "every counter read
  ended with ``apb_pslverr``", the upper bound of the copy check and "no
  event for the watched L1 ID" were never seen to fail.
- The bench accepts ``apb_pslverr`` on core-backed reads for 400 ns after a
  register reset, which is looser than the interface. The copy phase skips
  a read that errs, and none did.
- The bench runs at the built 16 lanes only. A scratch build of the release
  1.2 bench at ``LANES`` 8, on release 1.2's and on release 1.3's RTL,
  passed every run except the accept stream of ``test=overwrite``, whose
  bar of 100 held events is set for 16 lanes: 29 events (release 1.2's RTL)
  and 33 (release 1.3's) reached it. The three new phases were not run at
  8 lanes.
