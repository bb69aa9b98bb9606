2026-12-24-signoff-g: make signoff of b85ac1b stopped in the detailed route
===========================================================================

``make signoff REVISIONS=base NUM_CORES=8`` was started on a clean checkout of
b85ac1b, which has the fixed clock hook of run 2026-12-24-signoff-f. The tree stage
finished, and the ungated group stayed under its own head::

    clock_repair: 1608 port registers, mean 362.7 ps, worst 33.6 ps from it, 41 port buffers

Global route had no overflow, +0.05 ps of setup and +9.1 ps of hold after its repair,
with 74,914 standard cells at 48.7% of the free core. The detailed route started at
13:34 UTC and held 37 GB at 14:23 UTC, more than the 29.7 GB peak of run
2026-12-24-signoff-e. The run was stopped while the detailed route was still running, and the run's folder
did not survive, so there is no routed figure from it.

Not run: the detailed route to its end, the ECO stage, sign-off and our own checks.
The base RTL of b85ac1b is that of the next whole run (2026-12-24-signoff-h, commit
e5f6d12), whose only RTL change is in the final revision.
