Run 08: release on the final bench, SIGNOFF PASS with the figures compared
==========================================================================

Run 08 is ``make signoff`` from a clean checkout of commit b999487, which
adds to run 07's commit only the bench phase that catches mutant 23, the
documents and runs/signoff.csv. The flow rebuilt the layout of run 07 to the
same figures, and ``record`` compared them with runs/signoff.csv. The run took
36 minutes, 32 of them in the sign-off::

    PASS  mutants      2 of 2 items passed, 1323 s
            note: survivor 11 (all): rtl/hrm_pool_view.v:28: bit 15 of a constant inverted ...
            note: survivor 19 (all): rtl/hrm_sram.v:11: u_pipe2.u_bank1.read_enable stuck at 1 ...
    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=52362 ... power_mw=58.895 period_ns=1.176 setup_slack_ns=0.020144 hold_slack_ns=0.008371 ...
    SIGNOFF PASS hrm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Mutants are 28 of 30 and 20 of 20 in control, with the two survivors argued
in the record of run 07. ``lock`` is not applicable in a clone outside the
work tree; ``signoff lock`` in the work tree prints LOCK PASS.
