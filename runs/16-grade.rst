Run 16: release 1.4, the 950 MHz grade signed off
=================================================

Run 16 is the signing run of release 1.4. From a clean checkout of commit
b8f5472, with build/ a link to an empty folder and an empty HOME, ``make
signoff SIGNOFF_ARGS=--record`` built release 1.0, release 1.3's ECO and the
950 MHz grade from their sources, ran the project's own checks on all three
and signed off the three configurations one after another, writing
runs/signoff.csv. ``make release`` then ran the three with ``--release``
side by side in the same checkout, each on its own folder. The grade's
settings are the plan of run 15: scan chains ordered by clock leaf after the
tree (``SCAN_ORDER=leaf``) and register file clocks two levels above their
nearest leaf (``RF_CLOCK_LEVELS=2``).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ended with exit 0 after 3,826 s
(64 minutes); its three sign-offs printed::

    SIGNOFF PASS hrm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hrm_pfc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hrm_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The grade's figures, as its run wrote them into runs/signoff.csv::

    figures: bench_updates_per_ns=3.8001 bench_admit_latency_cycles=7 bench_cycles=4046
    synth_cells=52597 die_area_um2=18924 core_area_um2=17729 cell_area_um2=9106.3
    wire_length_um=4.4495e+05 power_mw=66.025 period_ns=1.0526 setup_slack_ns=0.018777
    hold_slack_ns=0.00961 timed_endpoints=58375 exceptions=1 excepted_endpoints=0

The rows of hrm and hrm_pfc came out as run 14 wrote them. ``make release``
in the same checkout, with that record, ended with exit 0 after 1,599 s (27
minutes, the three side by side with five threads each)::

    SIGNOFF PASS hrm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hrm_pfc: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hrm_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In the grade's release run ``goals`` passed 7 of 7 items (the locked
throughput, latency and die area, and the plan's cell area and power) and
``record`` 17 of 17.

Release 1.0's and release 1.3's routed DEFs from this run are byte for byte
those of run 14, and the grade's is byte for byte the plan run's of run 15.
The project's own checks passed on the grade in the same run (``make
grade-checks``): scan shift through all eight chains of the routed netlist
(1,544, 1,545 x4, 1,134, 1,135 x2 flip-flops), the floorplan items on the
routed database (outline, utilization 53.17% of the netlist as built against
53%, register files, pins, routing layers, scan chains, SLVT 8.0% of 59,349
cells), no withdrawn register file in five files, the equivalence proof of
the routed netlist against the patched RTL (exit 0), the views check (no
model optimistic by more than 1 ps; the largest gap 0.55 ps, on an early
arc, where the model is the more pessimistic) and the abstract check
(``hrm.lef`` and ``hrm_pins.csv`` equal to release 1.0's). ``bash .ci/run``
with an empty HOME passed on a clean checkout of the same commit in 1,048 s,
beside this run.

Against the plan
----------------

=====================  ========================  =================
figure                 plan (run 15)             run 16
=====================  ========================  =================
setup slack at SS      +18.8 ps (plan run)       +18.8 ps
hold slack at FF       +9.6 ps (plan run)        +9.6 ps
cell area              at most 9,200 um2 (goal)  9,106.3 um2
power                  at most 67.0 mW (goal)    66.0 mW
hold buffers           1,534 (plan run)          1,534
=====================  ========================  =================

Release 1.3 against the grade
-----------------------------

Both from their signing runs (run 14 for release 1.3); every figure is the
sign-off's but the flavour shares and hold buffers, which are counted in
the routed DEFs.

========================  ====================  ====================
figure                    release 1.3, 850 MHz  grade, 950 MHz
========================  ====================  ====================
setup slack at SS         +20.4 ps              +18.8 ps
TNS at SS                 0                     0
hold slack at FF          +8.2 ps               +9.6 ps
shift setup at SS         +4.35 ns              +4.49 ns
placed cells              61,384                59,349
cells at synthesis        53,634                52,597
cell area                 9,205.7 um2           9,106.3 um2
utilization               63.1%                 62.5%
SLVT, LVT, RVT            11.4, 8.2, 80.4%      8.0, 12.0, 80.0%
hold buffers              3,247                 1,534
wire length               444,443 um            444,954 um
power at the workload     59.1 mW               66.0 mW
leakage                   1.15 mW               1.13 mW
register files' power     49.7 mW               55.6 mW
IR drop, worst rail       2.21%                 2.47%
clock slew                36 ps                 31 ps
mean insertion at SS      274 ps                265 ps
========================  ====================  ====================

The grade trades 6.9 mW for speed, nearly all of it (5.9 mW) in the
register files, which the sign-off counts at 1.7 mW each on top of their
Liberty power at the higher clock. Its cells are fewer than release 1.3's:
release 1.3 carries release 1.0's 3,200 hold buffers and the ECO's, while
the grade's scan order and register file clocks leave 1,534.

Path classes
------------

Setup slack at SS by class in ps (scripts/path_classes.tcl), before (the
trial, run 15) and after, on the routed layouts with their extracted
parasitics; the flow's repair brings every class to about the same margin:

========================================  ============  =========
class                                     trial (15)    run 16
========================================  ============  =========
register file read into stage A           +5.3          +12.9
stage A compares                          +23.5         +23.5
stage A sums                              +5.3          +12.5
pool view and totals                      +13.6         +13.3
ports in                                  +29.0         +25.0
ports out                                 +183.0        +178.2
stage L                                   +69.8         +33.5
stage W                                   +20.2         +28.2
AXI slave and configuration               +96.9         +74.4
========================================  ============  =========

Worst paths
-----------

Setup at SS, mode ``func`` (build/signoff/hrm_950/timing/func/SS/setup.rpt,
group ``clk``): +18.8 ps, from pipeline 0's bank 1 to stage A's shared usage
sum, the class of register file reads into stage A::

    0.2748 ^ u_pipe0.u_bank1.u_ram/rclk (fakeregfile_64x64)
    0.5146 v u_pipe0.u_bank1.u_ram/rdata_out[18] (fakeregfile_64x64)
             ... forwarding, then a carry chain of 11 MAJx2 ...
    1.2481 v u_pipe0.u_stage_a.shared_usage[15]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
    1.2942 ^ u_pipe0.u_stage_a.shared_usage[15]$_SDFFE_PP0P_/CLK, next edge
             clock uncertainty -35.0 ps, reconvergence +27.8 ps, setup -20.2 ps
    0.0188   slack (MET)

The register file is clocked 33 ps after the capturing register (0.2748
against 0.2416 ns), where the trial had 80 ps. In the trial the same class
held the worst path, into ``u_pipe2.u_stage_a.shared_usage[27]`` at +9.8 ps.
The worst ``axi_clk`` path at SS, from a port's headroom usage to the AXI
read data, has +83.1 ps.

Hold at FF, mode ``func`` (FF/hold.rpt): +9.6 ps, a scan path between two of
stage A's registers on one leaf, which needs no buffer::

    0.1356 ^ u_pipe2.u_stage_a.w_xon_offset[8]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
    0.1611 v u_pipe2.u_stage_a.w_xon_offset[8]$_DFF_P_/QN
    0.1614 v u_pipe2.u_stage_a.w_xon_offset[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_SL)
    0.1605 ^ u_pipe2.u_stage_a.w_xon_offset[3]$_DFF_P_/CLK, same edge
             uncertainty +8.0 ps, reconvergence -24.5 ps, hold +7.8 ps
    0.0096   slack (MET)

The trial's worst hold path at FF (+9.0 ps) ran between two configuration
registers on ``axi_clk``.

Hold buffers by class
---------------------

Hold buffers by the pins that they reach (scripts/repair_classes.py
--layout, ``make grade-analysis``):

=========================  ===========  ===========  ======
hold buffers reaching      release 1.0  trial (15)   run 16
=========================  ===========  ===========  ======
scan inputs (SI) alone     1,264        1,200        146
register file inputs       967          722          281
flip-flop D pins           741          766          903
other                      228          228          204
all                        3,200        2,916        1,534
=========================  ===========  ===========  ======

The scan class fell by the leaf order: of the chains' 11,120 links, 525
still join two leaves (5,836 in the trial), at the ends of leaves and of
chains. The register file class fell by the earlier register file clock.
Hold at the flip-flops' D pins rose by 137 buffers against the trial,
mostly on chains that logic drives into registers on ``clk`` (496 to 608);
where those paths start was not traced, and the earlier register file
clock, which shortens hold paths from the read data, is a likely cause that
was not checked.

What failed on the way
----------------------

- The first scan ordering stage moved functional loads (run 15's record,
  What failed on the way); it was mended and the mended stage is what this
  run built.
- Nothing failed in this run.

Not checked
-----------

- The sign-off's ``rtl`` check proves most compare points and rests the
  rest on 20,000 random cycles, as it says in its note; the equivalence
  proof of the routed netlist against the patched RTL (exit 0) covers all.
- The DRC deck checked 41 of the die's 204 windows in its draw; the other
  windows were not checked by the deck.
- The register files' timing views are typical only, so paths through them
  are estimates with a 10% derate, and their layout is empty in the GDS.
- The grade's four-state reset simulation is release 1.3's, on the same
  patched RTL.

The picture, 16-grade.png, is flow/image.py drawn at 300 px from the
grade's GDS of this run (``IMAGE_WIDTH=300``; ``make grade-checks`` draws it
at 600 px in build/grade_950/reports/hrm.png).

.. image:: 16-grade.png
