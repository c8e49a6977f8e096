Release 1.3
===========

Release 1.3 is commit a0e40d5. It holds the flow with ``eco/flow_1_3.patch``,
the patches in ``eco/``, the committed views of ``views/release_1_3/`` and
the records of ``runs/release13``, whose ``make eco13-signoff`` at 1511ef6
signed the layout off. The commits after 1511ef6 change only the Makefile's
comments and record targets, the documents, the run records and
``runs/signoff.csv``, and no stage script, constraint, patch or view.

We ran the release check in the project checkout at a0e40d5, with nothing
uncommitted::

    signoff run signoff/logrunner_rwc_1_3.toml --release -j 12 --out build/signoff/release_1_3

It took about 23 minutes and gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  frozen       3 of 3 items passed, 404 s
    PASS  lvs          11 of 11 items passed, 1333 s
    PASS  drc          3 of 3 items passed, 1365 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS logrunner_rwc_1_3: 32 passed; not applicable: levels, faults

The verdicts of every check are in ``verdicts.txt``. ``signoff/pending``
was empty, so nothing was open.

Not run
-------

At a release of over 10,000 cells the command leaves out the kit's extra
DRC rules. They passed with no marker in the sign-off run of
``runs/release13/signoff.rst``. The kit's density rules were not run,
because the block carries no metal fill (see the integration notes,
section "Routing over the block"). The release check was not repeated in
a clean clone.
