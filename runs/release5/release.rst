Release 1.3 with the SRAM pin diodes
====================================

This release check covers commit da493bc. It holds the flow with
``eco/flow_1_3.patch`` (diodes at the SRAM pins included), the committed
views of ``views/release_1_3/`` and the records of ``runs/release13``,
whose ``make eco13-signoff`` with the views of 2d1b480 signed the fourth
layout off. The commits after 2d1b480 change only the Makefile's default
for ``PYTHON_EXE``, the documents, the run records, ``runs/signoff.csv``
and ``signoff/pending``, and no stage script, constraint, patch or view.

We ran the release check in the project checkout at da493bc, with nothing
uncommitted::

    signoff run signoff/logrunner_rwc_1_3.toml --release -j 12 --out build/signoff/release_1_3

It took about 15 minutes and gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  frozen       3 of 3 items passed, 214 s
    PASS  lvs          11 of 11 items passed, 790 s
    PASS  drc          3 of 3 items passed, 792 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS logrunner_rwc_1_3: 32 passed; not applicable: levels, faults

The verdicts of every check are in ``verdicts.txt``. ``signoff/pending``
held only the antenna rows of releases 1.1 and 1.2, which are the project's
own keys and not this configuration's, so nothing of release 1.3 was open.

Not run
-------

At a release of over 10,000 cells the command leaves out the kit's extra
DRC rules. They passed with no marker in the sign-off run of
``runs/release13/signoff.rst``. The kit's density rules were not run,
because the block carries no metal fill. The sign-off command does not run
the antenna check by layer (``make check-macro-antennas``), which passed in
the sign-off run. The release check was not repeated in a clean clone.
