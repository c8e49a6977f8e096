Release 1.2 bench: accept stream and read deadline
==================================================

Release 1.2 changes the window reader so that it takes the head of the
accept queue whenever it is idle, and an accept that finds the queue full
enters in the cycle in which the head leaves (``eco/rtl.patch``). The
interface then gives a read deadline. An accept that is not counted in
``LOST`` has its whole window read within 144 crossings of its newest
crossing, because at most eight accepts are ahead of it and each takes at
most 16 crossings. With ``LATENCY`` at most 366 and records free, its three
crossings are therefore held. The bench and model changes are in
``eco/bench.patch``, which ``make eco-sources`` applies to copies of
``tb/`` and ``model/``. The locked testbench and model are unchanged.

Model
-----

The holding rule of ``hold_status`` now bounds the read of every accept by
its newest crossing plus ``READ_DEADLINE`` (144 crossings, nine times
``READ_CROSSINGS``), and by the newest crossing at its header where that
comes first. An accept with none ahead of it keeps the bound of 16
crossings. Release 1.1's rule let an accept behind others be read as late
as its header, so a starved event passed as long as its header carried the
truncation flag. The record pool bound and the rest of the model are as in
release 1.1.

Accept stream
-------------

The bench keeps its 12 runs, so the stream is a phase at the end of
``test=overwrite``, the run that already fills both queues. The phase runs
as follows:

- ``LATENCY`` is set to 366, and the bench waits until every window of the
  phase lies in crossings of random occupancy (20% of slots valid, 30%
  repeats), with ``ro_ready`` high.
- ``l1a_accept`` is driven high in 3,600 consecutive ``clk_core`` cycles,
  so the accept queue fills in the first few and stays full.
- 200 accepts follow at one per crossing, and the run drains and reads the
  counters.

The accept-spacing check skips an accept only when the stream drove it, so
the first accept after the stream must still come three cycles after the
last one. Every other run and check of release 1.1's bench is kept.

Checks at the ports, in the phase and after it:

- Every event is compared word for word with the model under the new
  holding rule. Crossings that the rule holds must carry their items.
- An event whose three crossings are all held by the rule must not carry
  the truncation flag. This gives a direct message at the header.
- After the drain, ``ACCEPTS`` must equal ``IGNORED`` plus ``LOST`` plus
  ``EVENTS``, with up to ``DROPPED`` more, and ``LOST`` must stay within the
  model's bound (accepts that arrived behind eight outstanding ones).
- At least 100 events of the stream must have their whole window held by
  the rule, and the stream's events must carry items. This keeps the phase
  from passing on windows that the record pool alone could explain.

Results
-------

Both runs used the ECO configuration on the patches of commit 4d4f66a:
``signoff run signoff/logrunner_rwc_eco.toml --only lock,design,bench``.
For release 1.1 the files of ``rtl/`` were copied over
``build/eco/src/rtl`` after ``make eco-sources``, so the patched testbench
and model ran against the frozen RTL.

.. list-table::
   :header-rows: 1

   * - RTL
     - bench
     - ``test=overwrite,seed=6``
   * - release 1.1 (``rtl/``)
     - FAIL, 16 of 17 items
     - truncated event 1,210 crossings after its newest
   * - release 1.2 (``eco/rtl.patch``)
     - PASS, 17 of 17 items
     - 244 stream events, 203 held by the rule, no stream event truncated

Release 1.1's RTL starves the reader as expected. The accepts queued in the
first cycles of the stream wait through all of it, and the first of them to
leave afterwards has no items::

    FAIL  bench        16 of 17 items passed, 80 s
            fail run/test=overwrite,seed=6: BENCH FAIL event for L1 ID 2202 is truncated, but the read deadline holds its window (newest crossing 3080, latency 366, header at crossing 4290) (at 1793967.977 ns), ...
    INFO counters ACCEPTS 67720 IGNORED 0 LOST 67569 EVENTS 151 TRUNCATED 95 DROPPED 0
    INFO accept L1 ID 2202 at 1763785.6 ns, newest crossing 3080, latencies '{'h16e}, skip reasons:, pool short 0
    INFO received: 40beb89a
    INFO expected: 06beb89a 419c2f9d dd6f87f4 433040f4 872a3c90 0012b47a

The other 11 runs passed on release 1.1's RTL under the new rule, so the
deadline is broken only by accepts in consecutive cycles.

On the patched RTL (``make eco-bench``)::

    PASS  bench        17 of 17 items passed, 74 s
    INFO counters ACCEPTS 71520 IGNORED 0 LOST 71072 EVENTS 448 TRUNCATED 95 DROPPED 0
    INFO accept stream: 244 events, 203 of them held by the read deadline, 2329 items, LOST rose by 3503
    BENCH PASS

``TRUNCATED`` did not rise over the stream. The 41 stream events that the
rule does not fully hold belong to accepts that arrived while the windows
of the outstanding accepts covered more than the 64 records, the model's
bound on records in use. On a scratch build of the same sources (with the
minimum of held events at 1), seeds 1, 2, 3, 4, 21 and 33 of
``test=overwrite`` also passed, with 191 to 232 events held by the rule.

Run times
---------

Simulation wall times of the 12 runs from the command's logs, release 1.2
from ``make eco-bench`` and release 1.1 from the base configuration
(``signoff/logrunner_rwc.toml``, locked testbench and model) on the same
machine:

.. list-table::
   :header-rows: 1

   * - run
     - release 1.2 (s)
     - release 1.1 (s)
   * - ``test=workload,seed=1``
     - 0.037
     - 0.054
   * - ``test=overlap,seed=2``
     - 0.064
     - 0.062
   * - ``test=phase,seed=3``
     - 0.075
     - 0.090
   * - ``test=registers,seed=4``
     - 1.770
     - 1.961
   * - ``test=pool,seed=5``
     - 0.563
     - 0.714
   * - ``test=overwrite,seed=6``
     - 2.052
     - 2.097
   * - ``test=resets,seed=7``
     - 0.140
     - 0.171
   * - ``test=reset_words,seed=8``
     - 0.262
     - 0.258
   * - ``test=reset_sweep,seed=9``
     - 0.349
     - 0.372
   * - ``test=random,seed=10``
     - 0.106
     - 0.109
   * - ``test=random,seed=11,resets=1``
     - 0.151
     - 0.126
   * - ``test=random,seed=12,resets=1``
     - 0.105
     - 0.092
   * - total (``rtl_simulation_s``)
     - 5.58
     - 5.88

The stream adds 55 us of simulated time to ``test=overwrite`` (1,806 us
against 1,751 us), which is lost in the machine's load. An earlier run of
the same release 1.2 bench read 6.56 s in all. Both are far inside the
40 s limit. The failing run on release 1.1's RTL takes longer (3.98 s),
because every accept of the starved stream stays outstanding and the
model's record bound is recomputed over all of them.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - check (ECO configuration)
     - command
     - result
   * - coverage
     - ``--only coverage`` (and ``make eco-coverage``)
     - lines 100% (862 of 862), branches 100% (339 of 339), 93 s
   * - mutants
     - ``--only mutants -j 6``
     - 30 of 30 caught (2 proved equivalent), control 19 of 20 (3 proved
       equivalent), 201 s
   * - bench, base configuration
     - ``signoff/logrunner_rwc.toml --only lock,design,bench``
     - PASS, 17 of 17 items

The one survivor is release 1.1's survivor 93, ``u_window_reader.try_hit``
stuck at 1 as the condition of ``if (try_hit) begin`` (line 307 of the
patched ``rwc_window_reader.v``). It changes only the record slot of a step
that skips its crossing. That slot's held bit stays low, and the packer
qualifies every use of a record number by its held bit, so no port,
counter or word timing depends on it. The case is worked through in
"Bench: accept spacing and the try_hit survivor", section "Surviving
mutant" (``runs/bench``). The draw holds no mutant of the changed take or
of ``REFILL``. Release 1.1's RTL, which differs from the patch only in the
take and the queue's refill, serves as the hand mutant of both and fails
the stream.

Not run
-------

- Gate-level runs of the stream (``gatesim``) on the ECO synthesis and
  the ECO layout's netlist. They need ``make eco-synth`` and the ECO
  stage.
- ``make eco-mutants`` itself, which runs with 12 jobs like ``make
  mutants``. We ran the same command with 6 jobs.
- ``make ci`` as a whole. The three ECO checks took about 6 minutes here
  (bench 75 s, coverage 90 s, mutants 201 s with 6 jobs).
- A mutant draw with another seed, to put mutants on the new take.
- Counter steps of two in ``LOST`` at 0x0000FFFE (design review ER3).
  The phase shows ``ACCEPTS`` equal to the sum of the counters, not the
  carry of a double step.
