Run 12: release 1.1, SIGNOFF PASS and the release bars
======================================================

Run 12 is the release run of commit 8acca14, which adds to run 11's commit
its record, runs/signoff.csv with run 11's figures, and one line of the
Makefile that makes the results folder for the ECO patch in a clean
checkout. From a clean checkout, with build/ a link to an empty folder and an
empty HOME, ``make signoff`` rebuilt release 1.0's routed database with the
release commit's own flow (``make base``), synthesized the new RTL, ran the
ECO stage, and ran the whole sign-off with the project's own checks. The
ECO'd DEF is bit for bit that of run 11. It took 29 minutes, 20 of them in
the sign-off::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 287 s
            note: placement: frozen.except allows 2262 changes
    PASS  slack        36 of 36 items passed, 411 s
    PASS  gatesim      24 of 24 items passed, 850 s
    PASS  ir           2 of 2 items passed, 865 s
    PASS  drc          3 of 3 items passed, 867 s
            note: the deck ran on 41 of the die's 204 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 937 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=53634 die_area_um2=18924 core_area_um2=17729 cell_area_um2=9443.7 wire_length_um=5.2611e+05 power_mw=59.352 period_ns=1.176 setup_slack_ns=0.024465 hold_slack_ns=0.009862 timed_endpoints=58375 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS hrm: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``frozen`` figures against release 1.0's routed DEF: cells added 6,596,
removed 2,262 (each listed in signoff/hrm.eco.toml), resized 2,046, moved 0,
nets rerouted 20,751.

The project's own checks passed in the same run: the views check (no model
optimistic by more than 1 ps), scan shift through all eight chains of the
ECO'd netlist, the four-state reset simulation, the floorplan items on the
routed database (53.38% starting utilization in the frozen outline, 11.0%
SLVT of 64,849 cells) and the withdrawn shape in the netlists, DEFs and the
database.

In the same checkout, ``signoff run signoff/hrm.toml --release -j 8 --out
build/signoff/release`` ran every check again under the release bars, with
the pending list empty and without the extra bench, which does not count at a
release. It took 16 minutes::

    PASS  frozen       6 of 6 items passed, 264 s
    PASS  drc          3 of 3 items passed, 820 s
    PASS  gatesim      24 of 24 items passed, 835 s
    PASS  mutants      2 of 2 items passed, 911 s
            note: survivor 11 (all): rtl/hrm_pool_view.v:28: bit 15 of a constant inverted in 'if (!rst_n) begin', ...
            note: survivor 19 (all): rtl/hrm_sram.v:11: u_pipe2.u_bank1.read_enable stuck at 1 at pin ren_in of u_pipe2.u_bank1.u_ram
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hrm: 30 passed; not applicable: antenna, rebuilt, levels, faults

The DRC deck checked 41 of the die's 204 windows, and the windows outside
this draw were not checked by the deck.

``bash .ci/run`` passed on a clean clone of the same commit in 17 minutes 39
seconds, with an empty HOME, while the release run took the other cores.

The figures equal those of run 11 (runs/11-eco.rst, with the table against
release 1.0), and so does the layout picture (11-eco.png).
