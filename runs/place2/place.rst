Placement after the allocation-flag change
==========================================

The record table's free flag was moved into a register computed from the
next free map, to take the allocation decision off the find-first path. With
the same flow as the previous placement, slack became much worse::

    wns slow func       -2.053 ns
    tns slow func       -49.812 ns
    wns slow, routed    -2.230 ns

The worst path runs from ``u_record_table.g_entry[0].used_bit`` through the
find-first-free logic, a chain of about forty ``rebuffer`` cells that
``repair_timing`` strung onto a side load, a ``sg13g2_nand4_1`` driving 77 fF
(1.2 ns), and into ``u_record_table.free_flag``. The registered flag now sits
behind the whole loop (find first, allocate, next free map, 64-input AND)
instead of in front of it.

We tried removing every ``rebuffer`` cell (316) from the placed database and
repairing again without buffering. Slack went to -3.27 ns, because those
buffers were isolating heavy loads, so the chain is a symptom and not the
cause. The next RTL change precomputes the first free entry in a register
from the next free map, so that the loop itself is only the registered
one-hot, the allocate enable and the entry update.

.. list-table::
   :header-rows: 1

   * - figure
     - bac32f1
     - 5a4127d
   * - WNS / TNS placed
     - -0.169 / -3.2 ns
     - -2.053 / -49.8 ns
   * - WNS / TNS routed estimate
     - -1.050 / -159.8 ns
     - -2.230 / -134.4 ns
   * - cells
     - 42,596
     - 43,157
