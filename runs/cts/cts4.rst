Clock tree rebuilt for power
============================

Release 1.0 spent 37.05 of its 85.0 mW in the clock network
(``runs/power1/baseline.rst``). Most of it sat in a second leaf level over
the whole register tree: the builder's 595 buf_16 leaves drove one to three
regrouped leaf buffers each instead of flops. The builder was offered buf_8
and buf_16 only and left 406 dummy load cells. We rebuilt the tree at those
causes in two versions, each run with ``make cts`` on the placement of
release 1.0 (the placement scripts did not change) and judged on the tree
stage's placement estimate with the fitted wire values. Nothing here is
extracted; the full run of the second version is described at the end.

What changed
------------

- One leaf level. The builder's leaves drive the free flops. Port
  registers, gated flops and free flops more than 80 um from their driver
  are grouped again (at most 8 within 80 um).
- Gated groups hang below the builder's leaves of their gate, one level
  deeper than the free flops. They toggle rarely, so the extra level costs
  little.
- Port groups of the free domains hang on feeds of their own: a twin of
  the nearest leaf driver, beside it on the same net, drives port leaves
  only. Builder leaves that the groups empty are removed.
- No dummy loads.
- Every register-tree buffer is sized to its load from written slew targets
  at the slow corner (``flow/clock_sizing.tcl``): 150 ps on leaves, which
  are offered buf_4 to buf_16, and 80 ps on buffers that drive buffers or
  gates, offered buf_8 and buf_16.
- A buffer that drives more than 8 clock loads is cloned on its own input
  net instead of being split behind a new level.
- SRAM tree: a buf_16 at the middle of every run over 900 um.

The tool's lines (second version, commit 605fa14)::

    leaf buffers: 2067 new, 133 free and 0 gated tree leaves removed, 55 port feeds
    clock nets split for fanout: 1
    clock buffers before sizing: sg13g2_buf_16 1718 sg13g2_buf_4 2067
    clock buffers after sizing:  sg13g2_buf_16 265 sg13g2_buf_8 917 sg13g2_buf_4 2603, 56 enlarged in the last pass
    worst clock slew after sizing +0.317 ns against its target at the slow corner
    SRAM clock repeaters: 4
    clk_core register mean 2.480 ns after 3 pad cells
    port register leaves: 238, worst 0.101 ns off, trimmed 2 in round 9

Results
-------

.. list-table:: Tree stage, placement estimate, slow corner unless noted
   :header-rows: 1

   * - figure
     - release 1.0
     - first version (a745000)
     - second version (605fa14)
   * - clock tree cells / area
     - 5,072 / 139,526 um2
     - 3,409 / 66,730 um2
     - 4,005 / 76,591 um2
   * - clock power, typical, workload (estimate)
     - 38.1 mW
     - 19.4 mW
     - 19.5 mW
   * - block power on the same estimate
     - 91.2 mW
     - 72.3 mW
     - 72.4 mW
   * - ``clk_core`` register mean
     - 2.406 ns
     - 2.553 ns
     - 2.487 ns
   * - ``clk_core`` flops, earliest to latest
     - not read
     - 2.003 to 2.989 ns
     - 2.239 to 2.826 ns
   * - worst flop clock-pin slew, slow / typical
     - 82 / 53 ps
     - 132 / 83 ps
     - 112 / 70 ps
   * - worst port-register leaf against the mean
     - 0.084 ns
     - 0.195 ns
     - 0.101 ns
   * - setup WNS / hold at fast
     - +0.679 / +0.099 ns
     - +0.558 / +0.094 ns
     - +0.570 / +0.094 ns

The power estimate reads the release's workload activity onto the tree
stage's database with placement parasitics. On the release layout the same
method gave 38.1 mW of clock power where the sign-off command measured
37.05 mW, and 91.3 mW in all against 85.0 mW.

The first version went to a full run (clean checkout of a745000). Its
trim on the global routes read a ``clk_core`` flop spread of 1.039 ns and
left 0.932 ns after padding 406 leaves, against 0.639 and 0.513 ns on
release 1.0, so the run was stopped in the detailed route.

On the global routes
--------------------

The route stage of the second version's full run (clean checkout of
605fa14) saved its database after the global route, the clock trim and
the repairs. Read with the global-route parasitics and the fitted wire
values, against the same database of release 1.0:

.. list-table:: Global routes, slow corner; power typical, workload (estimate)
   :header-rows: 1

   * - figure
     - release 1.0
     - second version
   * - ``clk_core`` register mean
     - 2.406 ns
     - 2.495 ns
   * - unscheduled ``clk_core`` flops, earliest to latest
     - 2.219 to 2.732 ns (0.513)
     - 2.322 to 2.886 ns (0.563)
   * - port registers against the mean
     - -0.112 to +0.114 ns
     - -0.114 to +0.097 ns
   * - setup WNS / hold WNS, flow constraints
     - +0.086 / +0.079 ns
     - +0.515 / +0.081 ns
   * - clock power / block power
     - 37.6 / 89.8 mW
     - 19.1 / 71.0 mW

On release 1.0 the extraction then read the latest ``clk_core`` flop
0.207 ns earlier than the global routes (2.525 against 2.732 ns), and the
power check 85.0 mW against this estimate's 89.8 mW. The same shifts would
put the second version's insertion near 2.68 ns, inside the 2.7 ns limit
by little, and its power near 67 mW with about 19 mW in the clock network,
under both goals.

What the tries showed
---------------------

- The spread of the first version came from the gates' own tree: the gate
  clock pins arrived from 1.20 to 2.19 ns, against 1.34 to 1.91 ns on
  release 1.0. Offering the builder buf_4 (as leaf buffer and in its list)
  caused it; the sizing pass and the dummy loads did not (each tried
  alone). With buf_8 and buf_16 the gate clock pins lie within 1.44 to
  2.06 ns.
- With buf_4 still offered, hanging the gated groups at the free flops'
  depth, on the nets above the removed leaves, or leaving the builder's
  gated leaves alone, both left the gated flops spread over 0.9 ns. Neither
  was tried again with buf_8 and buf_16.
- Sizing to a single 150 ps target with buf_2 allowed made 2,871 buffers
  buf_2 and put the ``clk_core`` mean at 2.91 ns with the latest flop at
  3.76 ns. With the branch buffers at buf_8 or more, the mean is 0.03 ns
  later than with every branch at buf_16.
- The timer's incremental update after a cell swap left stale slews on the
  driving net, so the sizing re-estimates the parasitics after each batch
  of swaps, one depth at a time.
- Buffers 600 um apart gave 0.07 ns less insertion but 0.4 ns of slew on
  the upper nets and 0.39 ns at typical on a clock gate's input.
- Port groups on shared nets near them came out up to 0.37 ns late at the
  west and east edges, which the trim cannot undo. Twins one level higher
  put them 0.18 ns late again, through the longer nets above; twins beside
  the leaf drivers left the latest at +0.10 ns.
- Repeaters on the SRAM runs do not bring the farthest pin in: a buf_16
  takes about 0.2 ns at the slow corner, more than the wire delay it saves
  on runs under about 2 mm. Splitting each row into west and east drivers
  was worse. The latest SRAM pin (``u_rec0``, 1.47 ns) still sets the
  register mean, and the register root gets 3 pad cells.
- Dummy loads cost about 3 mW on the estimate and made no difference to the
  spread.

The detailed route
------------------

The same run's detailed route did not converge: 373 router markers after
11 iterations and 350 after 13, each iteration taking about 25 minutes
with one worker left, where release 1.0 reached none in 42 minutes in all.
The run was stopped there. A separate router run on the saved global
routes, to read the markers, put 337 of 346 on the middle-row macro
``u_lb4`` (x 1,095 to 1,320 um), on Metal4 (278), Metal5 (57) and TopMetal1
(11): signal nets shorted to the macro's Metal4 supply, and one clock net
to the macro itself. The nets there join cells in band A (y 840 to 900 um)
to cells in band B (y 430 to 620 um) straight across the macro, away from
the spine: repair buffers of the route stage (``net18878`` from a buf_4 at
1184, 616 to a buf_1 at 1181, 854) and the tree's own branches
(``clknet_5_7_0_clk_core_regs`` from 1179, 990 to four buffers at y 540 to
612). More nets cross the row there than Metal5 and TopMetal1 carry, so
the router falls back to Metal4, which the macro blocks. The global route
reported no overflow. The next attempt keeps branches of the tree and the
route stage's repair buffers from straddling a macro row outside the
spine, and is judged on the router's markers over the macros.

Not done
--------

The worst buffer still misses its slew target by 0.317 ns at buf_16, on an
upper net of the tree that drives buffers, not flops. The input-stage port
leaves end +0.10 ns off the mean on this estimate, inside the 0.15 ns
tolerance but with less room than release 1.0; the extraction decides.
