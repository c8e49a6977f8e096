Runs
====

One line per run that decided something. Slack is at the slow corner in
``func``, with 5% OCV and the specification's uncertainty. "Placed" uses placement parasitics, "routed est." a trial global
route. Area is standard-cell area without the macros (1,352,565 um2).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - ``synth/lanes``
     - bac32f1
     - synthesis
     -
     -
     -
     -
     -
     - 649,207
   * - ``place`` first pass, ABC buffers kept
     - bac32f1
     - placement
     - -2.432
     - -1442.5
     - not read
     - not run
     - not run
     - 845,050
   * - ``place`` ABC buffers removed, repair_timing
     - bac32f1
     - placement
     - -0.169 (routed est. -1.050)
     - -3.2 (routed est. -159.8)
     - -0.305 at fast
     - none
     - not run
     - 805,537
   * - ``place`` after the allocation-flag change
     - 5a4127d
     - placement
     - -2.053 (routed est. -2.230)
     - -49.8 (routed est. -134.4)
     - -0.306 at fast
     - none
     - not run
     - 811,333
   * - ``place3`` core paths shortened, repair margin 0.5 ns
     - 251e21b
     - placement
     - +0.035 (routed est. -0.010)
     - 0 (routed est. -0.01)
     - -0.304 at fast
     - none
     - not run
     - 821,471
   * - ``place4`` macro flops moved to their pins
     - e694fab
     - placement
     - +0.430 (routed est. -0.013)
     - 0 (routed est. -0.013)
     - -0.310 at fast
     - none
     - not run
     - 812,399
   * - ``place5`` tie cells shared
     - b29c573
     - placement
     - +0.421 (routed est. -0.002)
     - 0 (routed est. -0.002)
     - -0.310 at fast
     - none
     - not run
     - 770,196

   * - ``place`` chains stitched, scan enable tree
     - 14bfb95
     - placement
     - +0.329 (routed est. +0.147)
     - 0 (routed est. 0)
     - -0.294 at fast
     - none
     - not run
     - 782,231
   * - ``cts`` first attempt (taps on the register tree)
     - 14bfb95
     - clock tree
     - +0.202
     - 0
     - +0.093 at fast
     - not run
     - not run
     - not read
   * - ``cts`` gate clones, SRAM tree, root pads
     - 688421c
     - clock tree
     - +0.206
     - 0
     - +0.099 at fast
     - not run
     - not run
     - 886,935
   * - ``route1`` first detailed route (lost)
     - 688421c
     - detailed route
     - +0.009 at global route
     - 0
     - +0.019 at global route
     - none
     - 0 router markers, 33 antennas
     - not read
   * - ``route`` second route (filler after diodes)
     - bb7f040
     - detailed route
     - +0.009 at global route
     - 0
     - +0.019 at global route
     - none
     - 0 router markers, 0 antennas
     - not read
   * - ``signoff1`` whole sign-off run, no ECO
     - bb7f040
     - sign-off
     - -1.541
     - -44.61
     - +0.029 (fast, ``scan_shift``)
     - none
     - 0 (KLayout deck), LVS clean
     - 888,337
   * - ``eco1`` first ECO, timing checks of a stopped sign-off run
     - 18fa2aa
     - ECO on the routed database
     - -1.886
     - -60.01
     - -0.281 (slow), 33 endpoints at fast
     - none
     - not run
     - not read
   * - ``rc_fit`` global-route estimate of ``route`` with fitted wire RC
     - facb5f0
     - global route (estimate only)
     - -1.522
     - -85.97
     - not read
     -
     -
     -
   * - ``place6`` fitted estimates, wire limit, timing-driven placement
     - 275ed09
     - placement
     - +0.714 (routed est. +0.797)
     - 0 (routed est. 0)
     - -0.295 at fast
     - none
     - not run
     - 843,487
   * - ``cts3`` leaf regrouping, fanout split, padding read again
     - 5982255
     - clock tree
     - +0.679
     - 0
     - +0.099 at fast
     - not run
     - not run
     - not read
   * - ``route2`` second route on the fitted estimates
     - 5982255
     - detailed route
     - +0.313 at global route
     - 0
     - -0.011 at global route
     - none
     - 6 router markers (one net), 0 antennas
     - not read
   * - ``eco2`` ECO in the chain: two passes on the extraction
     - 272d135
     - ECO on the routed database
     - +0.306 before, +0.278 after (extracted)
     - 0
     - +0.044 (flow SDC)
     - none
     - 0 router markers
     - 1,020,157
   * - ``signoff2`` whole sign-off run of the second layout
     - 272d135
     - sign-off
     - +0.278
     - 0
     - +0.002 (fast, ``scan_shift``)
     - none
     - see the record
     - 1,020,157
   * - ``route3`` clock trim on the global routes, ECO passes
     - e08e578
     - detailed route and ECO
     - +0.313 at global route, +0.353 extracted
     - 0
     - -0.011 at global route, +0.041 extracted (flow SDC)
     - none
     - 0 router markers, 0 antennas
     - 1,020,146
   * - ``signoff3`` whole sign-off run of the third layout
     - e08e578
     - sign-off
     - +0.353
     - 0
     - +0.024 (fast, ``scan_shift``)
     - none
     - 0 markers
     - 1,020,146
   * - ``release1`` release check of the third layout
     - 9f236bb
     - release
     - +0.353
     - 0
     - +0.024 (fast, ``scan_shift``)
     - none
     - 0 markers (main rules)
     - 1,020,146
   * - ``cts4`` tree for power, first version (one leaf level, buf_4 offered)
     - a745000
     - clock tree
     - +0.558
     - 0
     - +0.094 (fast)
     - not run
     - not run
     - not read
   * - full run of the first version, stopped: ``clk_core`` spread 0.932 ns after the global-route trim
     - a745000
     - detailed route, stopped
     - -1.126 at global route, before repair
     - not read
     - -0.005 at global route, before repair
     - not read
     - not run
     - not read
   * - ``cts4`` tree for power, second version (buf_8 and buf_16 offered, port feeds)
     - 605fa14
     - clock tree
     - +0.570
     - 0
     - +0.094 (fast)
     - not run
     - not run
     - not read
   * - full run of the second version, global routes (``runs/cts/cts4.rst``)
     - 605fa14
     - global route and repairs
     - +0.515 (flow constraints)
     - 0
     - +0.081
     - none
     - not run
     - not read
   * - full run of the second version, detailed route not converging and stopped: 350 router markers after 13 iterations, 25 minutes each, 337 of them over ``u_lb4``
     - 605fa14
     - detailed route, stopped
     - not read
     - not read
     - not read
     - none at global route
     - 350 router markers (Metal4 to TopMetal1)
     - not read
   * - router trial on the saved global routes of 605fa14, TopMetal1 derated to the usable half (``runs/route4``)
     - 605fa14
     - detailed route, 6 iterations
     - not read
     - not read
     - not read
     - none
     - 11 router markers after iteration 5
     - not read
   * - router trial on the same design, TopMetal1 tracks on 3.28 um (``runs/route4``)
     - 605fa14
     - detailed route, 6 iterations
     - not read
     - not read
     - not read
     - none
     - 0 router markers after iteration 5
     - not read
   * - tree-stage and global-route trials for insertion (``runs/cts/cts5.rst``), last trial
     - working copy before 7651414
     - global route and repairs
     - +0.050 (flow constraints)
     - 0
     - +0.079
     - none
     - not run
     - not read
   * - full run of 7651414 (``runs/signoff4``): SIGNOFF FAIL on hold in ``scan_shift`` at fast and on ``rebuilt``; clock check fails on spread and port and scan offsets
     - 7651414
     - sign-off
     - +0.423
     - 0
     - -0.050 (fast, ``scan_shift``)
     - none
     - 0
     - 960,556
   * - full run of e1c2dd8 (``runs/signoff4``): SIGNOFF FAIL on ``rebuilt`` only; clock check fails on spread 0.618 ns and port and scan offsets up to 0.245 ns
     - e1c2dd8
     - sign-off
     - +0.423
     - 0
     - +0.030
     - none
     - 0
     - 960,736
   * - ``eco3`` clock ECO on the extraction of e1c2dd8's ``7_3_eco``: 204 pads, 0 router markers; spread 0.552 ns in ``func``, 0.635 ns in ``scan_shift``
     - c14b604
     - ECO on the routed database
     - +0.425 (extracted, openroad)
     - 0
     - +0.024 (fast, ``func``)
     - none
     - 0 router markers
     - 960,736 + 1,851 (pads)
   * - gates moved at the tree stage, old trim (``runs/cts/cts6.rst``): spread 0.511 ns, latest flop 2.367 ns on the global routes
     - bbb33ff
     - global route
     - +0.077 (routed est.)
     - not read
     - +0.080
     - none
     - not run
     - not read
   * - double spacing on the clock nets above the leaves, Metal2 to TopMetal1 (``runs/cts/cts6.rst``): global route 20 min, stopped at the first repair on ``EST-0104``
     - working copy before cf8d0c7
     - global route
     - not read
     - not read
     - not read
     - none reported
     - not run
     - not read
   * - the same rule on Metal4 and above: global route over 13 min, stopped
     - working copy before cf8d0c7
     - global route
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
   * - route-stage trial of the new flow with its extraction (``runs/clock_rc``): spread 0.534 / 0.667 ns (``func`` / ``scan_shift``), ``clk_apb`` mean 0.209 ns earlier than estimated; after the clock ECO every clock figure inside the limits
     - cf8d0c7
     - routed, extracted
     - +0.143 (routed est.)
     - not read
     - +0.078
     - none
     - 0
     - not read
   * - full run of cf8d0c7: SIGNOFF FAIL on ``rebuilt`` only (views are release 1.0's); every own clock check inside the specification, the SRAM pins 0.137 ns against the 0.125 ns goal; setup under release 1.0's
     - cf8d0c7
     - sign-off
     - +0.206
     - 0
     - +0.029 (fast, ``scan_shift``)
     - none
     - 0
     - 951,595
   * - run of 9d6b9d4 (route stage of e589046, the same content; ECO stage and sign-off of 9d6b9d4): SIGNOFF FAIL on ``rebuilt`` only; own clock check fails on the ``clk_apb`` port registers in ``scan_shift`` (+0.076 to +0.153 ns), because the clock ECO's reroute moved the ``clk_apb`` mean by 0.077 ns
     - 9d6b9d4
     - sign-off
     - +0.495
     - 0
     - +0.035 (fast, ``func``)
     - none
     - 0
     - 951,861
   * - release 1.1 run (``runs/signoff5``): SIGNOFF PASS, every own check passed; spread 0.500 ns, ports within 0.089 ns, SRAM pins within 0.068 ns, insertion 2.255 ns, power 64.58 mW
     - d33e237
     - sign-off
     - +0.495
     - 0
     - +0.035 (fast, both modes)
     - none
     - 0
     - 951,586
   * - release 1.2 trial (``runs/function_eco/layout.rst``): cone patch of 774 cells on release 1.1's database, 555 dead gates removed, clock ECO and repair passes again; equiv, timing, routing, antenna and placement pass, frozen passes with its exceptions; spread 0.499 ns, ports within 0.087 ns, SRAM pins within 0.068 ns
     - fdeb1aa
     - sign-off (trial)
     - +0.411
     - 0
     - +0.033 (fast, both modes)
     - none
     - not run
     - 953,723
   * - release 1.2 run (``runs/signoff6``): one ``make signoff`` of both configurations, SIGNOFF PASS for each and every own check passed; release 1.1 reproduced exactly; ECO spread 0.499 ns, ports within 0.087 ns, SRAM pins within 0.068 ns, insertion 2.257 ns, 64.68 mW; 838 cells added, 555 removed, 2,175 nets rerouted
     - 49df98a
     - sign-off
     - +0.411
     - 0
     - +0.033 (fast, ``func``)
     - none
     - 0
     - 953,723
   * - ``release3`` release checks of release 1.2 and 1.1 (``runs/release3``): SIGNOFF PASS for both with nothing open, record compared
     - 3a11d59
     - release
     - +0.411
     - 0
     - +0.033 (fast, ``func``)
     - none
     - 0 markers (main rules)
     - 953,723
   * - release 1.3 function route, first run (``runs/mends_eco/layout.rst``): cone patch of 3,579 cells on release 1.2's database; stopped with signal 11 in the global router at the end of its incremental route
     - 047df5e
     - function route (stopped)
     -
     -
     -
     -
     -
     -
   * - release 1.3 function route, router started after the edits (``runs/mends_eco/layout.rst``): 3,580 cells added, 2,000 removed, 4,966 nets routed again; setup and hold are the global-route estimate before any repair; clock ECO, repairs, final stage and sign-off not run
     - d2f43bb
     - function route
     - -3.776 (estimate)
     - not measured
     - +0.226 (estimate)
     - none reported
     - 0 markers (9236 4129 4058 486 163 37 37 0)
     - not measured
   * - release 1.3 function route with every new net made again inside the incremental global route (``runs/mends_eco/layout.rst``): route reached 0 markers, then the stage stopped at ``write_db`` (STA-0565); setup is the global-route estimate before repair; ECO stopped
     - 2106769 and an uncommitted change of ``eco/function.tcl``
     - function route
     - -5.301 (estimate)
     - not measured
     - not measured
     - none reported
     - 0 markers (10107 ... 0), database not written
     - not measured
   * - release 1.3, first run of the frozen flow on release 1.3's RTL (``runs/release13/layout.rst``): flow's final report; two clock leaf nets above the fanout limit of 8 fail ``electrical``
     - 13c5252
     - GDS
     - +0.992
     - 0.000
     - +0.036 (fast)
     - none reported
     - 0 markers
     - 621,965 (synthesis)
   * - release 1.3, second run, clock-gate taps counted (``runs/release13/layout.rst``): sign-off command passes; the clock check fails on one port register at +0.205 ns
     - 9f1976c
     - GDS
     - +0.407
     - 0.000
     - +0.039 (fast)
     - none reported
     - 0 (DRC and LVS clean)
     - 952,832
   * - release 1.3, third run, late port leaf moved up in the clock ECO (``runs/release13/layout.rst``, ``runs/release13/signoff.rst``): release 1.3
     - 4bbfdda
     - GDS
     - +0.407
     - 0.000
     - +0.039 (fast)
     - none reported
     - 0 (DRC and LVS clean)
     - 952,832
   * - ``release4`` release check of release 1.3 (``runs/release4``): SIGNOFF PASS with nothing open, record compared
     - a0e40d5
     - release
     - +0.407
     - 0
     - +0.039 (fast, both modes)
     - none
     - 0 markers (main rules)
     - 952,832
   * - ``release13`` fourth run, a diode at every SRAM input and SRAM-driven gate (``runs/release13/layout.rst``, ``signoff.rst``): SIGNOFF PASS, antennas by layer 0 nets over
     - 2d1b480
     - GDS
     - +0.465
     - 0.000
     - +0.033 (fast, both modes)
     - none reported
     - 0 (DRC and LVS clean)
     - 969,810
   * - ``release5`` release check of release 1.3 with the SRAM pin diodes (``runs/release5``): SIGNOFF PASS, record compared
     - da493bc
     - release
     - +0.465
     - 0
     - +0.033 (fast, both modes)
     - none
     - 0 markers (main rules)
     - 969,810

Placement rows read hold with ideal clocks: that is the SRAM data-input hold
that the macro clock offset of the skew schedule covers once the tree is
built. From the tree stage on, clocks are propagated.
