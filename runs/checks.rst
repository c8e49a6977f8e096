Own checks on bad inputs
========================

Each check that the project writes was run once on a damaged input, to see it
fail. The damaged copies lived outside the repository.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` on a copy of the place4 database in which
``u_latency_buffer.u_lb0.u_mem`` was unfixed and flipped to ``MX``::

    FAIL macro_legal: u_latency_buffer.u_lb0.u_mem not fixed
    FAIL keep_outs: u_latency_buffer.u_lb0.u_mem has no placement blockage 5 um around it; 1419 cells within 5 um of u_latency_buffer.u_lb0.u_mem
    FAIL macro_rows: u_latency_buffer.u_lb0.u_mem pins face north, not south; u_latency_buffer.u_lb0.u_mem not flush with the north core edge
    CHECK FAILED (3)

The script exited with 1. While the check was written, it also failed on a
database with a candidate pin moved east, a TopMetal2 strap and an unplaced
cell off its supply, together with an SDC naming a missing instance (eight
FAIL lines), on a missing database, and on an SDC without ``clk_ro`` (340
unconstrained endpoints).

Four-state reset run
--------------------

``scripts/fourstate_reset.sh`` failed with exit 1 and ``ro_valid unknown`` on
a copy of the RTL whose readout output-valid flop had lost its reset, and it
fails when the kit's models are missing (``PDK_ROOT=/nonexistent`` gives
``FOURSTATE FAIL missing ...``).

CI summary
----------

``make ci CI_CHECKS=fourstate PDK_ROOT=/nonexistent`` printed
``CI CHECK FAILED: fourstate`` and ``0 passed, 1 failed``, and make exited
with an error.
