First ECO on the routed database
================================

The ECO stage read the sign-off extraction of the routed database (the
layout of ``runs/signoff1``), split the two clock nets over the fanout limit
and 15 clock leaf nets whose sinks saw more than 0.18 ns of slew at the slow
corner, and ran repair_design (20% slew and capacitance margin) and
repair_timing (0.15 ns setup margin) on those parasitics. It then routed the
1,570 changed nets again, with three rounds of antenna diodes, in 28
minutes::

    [INFO RSZ-0038] Inserted 161 buffers in 191 nets.
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    ECO: 770 cells new, resized or moved, 1570 nets to route again

A whole sign-off run was started on the result and stopped after the timing
checks, because they showed the ECO had made timing worse:

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless named)
     - ``runs/signoff1``
     - after the first ECO
   * - setup WNS, ``func``
     - -1.541 ns, 117 endpoints
     - -1.886 ns, 105 endpoints
   * - hold WNS, both modes
     - +0.029 ns (fast)
     - -0.281 ns, 16 endpoints (33 at fast)
   * - slew misses
     - 63
     - 103
   * - capacitance misses
     - 66
     - 30
   * - clock fanout misses
     - 1
     - 0
   * - structure, antenna, equivalence, crossings, bench
     - pass (structure after the allow list)
     - pass

Diagnosis
---------

The resizer had parasitics only for the nets in the extraction. Every net
that it created or changed fell back to wire-load models (EST-0027), so the
new buffers were sized for loads they do not see, and the split clock leaves
had no wire delay in the hold repair. The hold misses are scan paths between
event-queue slots, from a flop on an unchanged leaf to a flop on a split one
(``u_event_queue.g_slot[0].data[43]`` to ``u_event_queue.g_slot[28].data[24]``
at the scan data pin, -0.281 ns).

What was tried next
-------------------

Placement estimates were made before the extraction was read, so that new
nets might get an estimate of their own. The second run gave the same three
EST-0027 warnings and the same repair counts (770 changed cells, 1,570 nets),
so it was stopped before routing and the change was taken out again. Reading
the extraction turns the resizer's own estimates off. A working ECO needs the
changed nets estimated from their global routes after the repair, or an
extraction between repair rounds. The layout of ``runs/signoff1`` stays the
best routed database until an ECO beats it.

Trial without the clock leaf split
----------------------------------

A third run kept the fanout split and repair_design but left out the clock
leaf split, and repaired setup by sizing only (``-skip_buffering``, 0.05 ns
margin). It changed fewer cells::

    [INFO RSZ-0094] Found 133 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    ECO: 601 cells new, resized or moved, 1316 nets to route again

Its detailed route had not settled after 27 minutes (1 to 17 markers
between iterations) and was stopped, so it has no sign-off figures. The
script of this trial was not kept.
