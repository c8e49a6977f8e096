First detailed route
====================

The first route of the tree-stage database ran global routing, repair on
routed wires, antenna repair with a 10% margin and filler placement, then
detailed routing on 8 threads. Global routing had no overflow, and after
repair the worst slack at the slow corner on global-route parasitics was
+0.009 ns (setup) and +0.019 ns (hold, with 24 hold buffers added).

Detailed routing
----------------

The router's violation count fell from 8,779 in the first pass to about 300
by the sixth iteration and then slowly, with the late iterations running
almost alone on one thread for about 6 minutes each::

    [INFO DRT-0199]   Number of violations = 59.
    Viol/Layer      Metal4 Metal5 To..l1
    Metal Spacing        4      4      2
    Short               43      6      0

Most of the last markers were Metal4 shorts. The count reached 0 after about
70 minutes.

Failure
-------

The check after routing then found antenna violations, and the diode repair
could not place its diodes because filler already covered every free site::

    [INFO GRT-0012] Found 33 antenna violations.
    [INFO DPL-0035]  ANTENNA_130
    [ERROR DPL-0036] Detailed placement failed.

The script stopped before it wrote the database, so the routed design was
lost.

Changes
-------

- The database is written straight after detailed routing.
- Filler goes in after the last antenna repair, when the diodes have their
  sites.
- The antenna repair before detailed routing keeps a 20% margin instead of
  10%, since the detailed routes come out longer than the global ones.
