Run 10: release 1.0, SIGNOFF PASS and the release bars
======================================================

Run 10 is the release run of commit faa7e1f, which adds to run 09's commit
only runs/signoff.csv with the two figures that run 09 moved, and run 09's
record. From a clean checkout, with build/ a link to an empty folder and an
empty HOME, ``make signoff`` rebuilt the
layout of runs 07 to 09 and ran the whole sign-off with the project's own
checks. It took 21 minutes, 18 of them in the sign-off::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 375 s
    PASS  drc          3 of 3 items passed, 731 s
            note: the deck ran on 41 of the die's 204 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 810 s
    PASS  ir           2 of 2 items passed, 838 s
    PASS  sdc          21 of 21 items passed, 1067 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=52362 die_area_um2=18924 ... power_mw=58.895 period_ns=1.176 setup_slack_ns=0.020144 hold_slack_ns=0.008371 timed_endpoints=58012 exceptions=1 ...
    SIGNOFF PASS hrm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks passed in the same run: the views check (no model
optimistic by more than 1 ps), scan shift through all eight chains of the
routed netlist, the four-state reset simulation, and the floorplan items on
the routed database (8.9% SLVT of 60,515 cells).

In the same checkout, ``signoff run signoff/hrm.toml --release -j 8 --out
build/signoff/release`` ran every check again under the release bars, with
the pending list empty and no extra bench. It took 16 minutes::

    PASS  drc          3 of 3 items passed, 831 s
    PASS  mutants      2 of 2 items passed, 905 s
            note: survivor 11 (all): rtl/hrm_pool_view.v:28: bit 15 of a constant inverted in 'if (!rst_n) begin', ...
            note: survivor 19 (all): rtl/hrm_sram.v:11: u_pipe2.u_bank1.read_enable stuck at 1 at pin ren_in of u_pipe2.u_bank1.u_ram
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hrm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The deck checks 41 of the die's 204 windows in a draw. Two more draws of the
same layout (``--only drc --seed 2`` and ``--seed 3``, on the work tree's
build) found no marker either; windows outside the three draws were not
checked by the deck. ``bash .ci/run`` passed on a clean clone of the same
commit in 9 minutes 47 seconds, with an empty HOME.

==============================  ===========  ===========
figure                          run 08       run 10
==============================  ===========  ===========
setup slack, func SS            +20.1 ps     +20.1 ps
hold slack, func FF             +8.4 ps      +8.4 ps
setup slack, shift SS           +7,866 ps    +4,352 ps
``scan_en`` hold, shift FF      not timed    +51.6 ps
IR drop, worst rail             2.21%        2.21%
clock insertion, mean           274 ps       274 ps
die area                        18,923.7     18,923.7
                                um2          um2
timed endpoints                 46,582       58,012
exceptions                      2            1
==============================  ===========  ===========

The layout, and so the picture, is that of run 09 (09-signoff.png).
