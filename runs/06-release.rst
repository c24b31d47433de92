Run 06: whole sign-off from a clean checkout, SIGNOFF PASS
==========================================================

Commit 851c153 was cloned into an empty folder and built
with ``make signoff`` in an empty environment (``env -i`` with PATH and an
empty HOME). The make target rebuilt the platform copy, synthesis and every
layout stage to the GDS and picture, ran the project's own checks (scan shift
through all eight chains, the four-state reset simulation, the floorplan and
scan items on the routed database, the withdrawn shape) and then the whole
sign-off. It took 31 minutes, 28 of them in the sign-off.

Every check passed, and the figures equal those of runs 04 and 05 to the
last digit, so the flow repeats exactly from committed files at its pinned
thread counts::

    PASS  slack        36 of 36 items passed, 478 s
    PASS  drc          3 of 3 items passed, 1059 s
    PASS  mutants      2 of 2 items passed, 1232 s
    PASS  ir           2 of 2 items passed, 1237 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=51568 ... power_mw=58.653 period_ns=1.176 setup_slack_ns=0.015999 hold_slack_ns=0.009434 ...
    SIGNOFF PASS hrm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone outside the project's work tree, since
the locked limits are compared from there. ``signoff lock`` in the work tree
printed LOCK PASS on the same commit.

Notes of the run that stay open: the DRC deck ran on 41 of the die's 204
windows, which the sign-off draws, and 26,420 markers lie in 16 rules that
stock blocks break too. The two surviving mutants (11 and 19) are those of
run 04.

This layout is superseded by run 07, which carries the headroom flag and the
clock pin skew of the second review.
