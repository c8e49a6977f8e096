Release 1.0
===========

Release 1.0 is commit 9f236bb. It holds the flow, the constraints and the
committed views of the third layout (``runs/signoff3``), signed off by
``make signoff`` in a clean checkout of commit e08e578. The commits between
the two change only run records and documents.

We ran the release check on that layout from the project's checkout at
9f236bb, with nothing uncommitted::

    signoff run signoff/logrunner_rwc.toml --release -j 12 --out build/signoff/release

It took about 11 minutes and gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  drc          3 of 3 items passed, 664 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS logrunner_rwc: 31 passed; not applicable: frozen, levels, faults

The verdicts are in ``verdicts.txt``. Against the sign-off run, the release
also compared the locked limits (the clean checkout lay outside the folder
that holds them) and the 16 figures of ``runs/signoff.csv``, all within
their tolerance. ``signoff/pending`` was empty, so nothing was open.

Not run
-------

At a release of over 10,000 cells the command leaves out the kit's extra
DRC rules; they passed with no marker in ``runs/signoff3``. The kit's
density rules were not run in either, because the block carries no metal
fill (see the integration notes, section "Routing over the block").
