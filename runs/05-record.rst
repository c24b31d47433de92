Run 05: whole sign-off with the figures recorded
================================================

The whole sign-off was run again on commit f530d25 with ``--record``, which
wrote runs/signoff.csv (15 figures). Every check passed on the design, with
the figures of run 04 (setup +16.0 ps at SS, hold +9.4 ps at FF, IR drop
within 3%, no DRC or router marker, 28 of 30 and 20 of 20 mutants). The run
ended as SIGNOFF FAIL only through two rows of signoff/pending that the run
had started with, for ``ir`` and ``record``, under which nothing failed any
more::

    FAIL  ir           2 of 3 items passed, 1666 s
            fail pending/drop/*: nothing fails under the pending row hrm:ir:drop/*: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row hrm:record: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL hrm (not signed off): 27 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

Both rows are removed. No run has yet printed SIGNOFF PASS on this layout;
the next whole run, with the recorded figures, is the one to show it.
