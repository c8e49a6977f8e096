Release 1.2
===========

Release 1.2 is commit 3a11d59. It holds the flow, the constraints, the
patches in ``eco/`` and the committed views of both layouts of
``runs/signoff6``, which ``make signoff`` of commit 49df98a built and
signed off in one run. The commits between 49df98a and 3a11d59 add
``runs/signoff.csv`` and two record targets to the Makefile
(``eco-moved``, ``eco-picture`` and their scripts), and change no stage
script, constraint, patch or view.

We ran the release check of each configuration in the clone of that run,
moved to 3a11d59 once the run had ended, with nothing uncommitted and an
empty home folder, both at once::

    signoff run signoff/logrunner_rwc_eco.toml --release -j 8 --out build/signoff/release_eco
    signoff run signoff/logrunner_rwc.toml --release -j 6 --out build/signoff/release_base

Each took about 15 minutes. Release 1.2 gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 153 s
            note: placement: frozen.except allows 555 changes
            note: clock_tree: frozen.except allows 36 changes
    PASS  drc          3 of 3 items passed, 592 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS logrunner_rwc_eco: 32 passed; not applicable: levels, faults

Release 1.1 gave::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS logrunner_rwc: 31 passed; not applicable: frozen, levels, faults

The verdicts of every check are in ``verdicts.txt``. Each release compared
the locked limits and its own rows of ``runs/signoff.csv``.
``signoff/pending`` was empty, so nothing was open.

Not run
-------

At a release of over 10,000 cells the command leaves out the kit's extra
DRC rules. They passed with no marker on both layouts in the sign-off run
of ``runs/signoff6``. The kit's density rules were not run in either,
because the block carries no metal fill (see the integration notes,
section "Routing over the block").
