Run 11: release 1.1 by ECO on release 1.0's routed database, SIGNOFF PASS
==========================================================================

Run 11 is the first whole sign-off of release 1.1, made in the work tree on
commit bed0598 with ``--record``, which wrote the figures into
runs/signoff.csv. The RTL of commit 3aeb6fc adds flow control per priority
(register PFC_ENABLE, design review finding E1). The layout is not a new run
of the flow. ``make base`` rebuilt release 1.0's routed database with the
release commit's own sources and flow, bit for bit the layout of run 10, and
the ECO stage (``make eco-patch eco eco-route``) changed it:

1. ``flow/eco_patch.py`` simulated the base's routed netlist and the new
   synthesis (53,634 cells) with the same values on registers, ports and
   register files. 3,491 endpoints changed and 73 registers and clock gates
   are new. It replaced 688 base nets where the change enters, copied the
   rest of the changed cones from the new netlist, and kept the 43,469 nets
   that unchanged endpoints read. Eight vector sets that did not choose the
   patch checked it, and ten vectors that found a difference joined the
   choosing set in two refinements.
2. ``flow/eco.tcl`` placed the new cells in free sites next to their
   connections with every base cell locked, hung the new flip-flops on the
   nearest leaves of their clocks and on the shortest chains nearby, removed
   the logic left without loads, took the register files' clock buffers one
   level up the tree (two levels for pipeline 1's bank 0), and repaired the
   new cells in three rounds and the base by threshold swaps alone.
3. The router rerouted the touched nets, and fill was placed again.

The ``frozen`` check compared the result with the base's routed DEF and kept
ports, placement, pins, pin order and outline::

    PASS  frozen       6 of 6 items passed, 280 s
            note: placement: frozen.except allows 2262 changes
    cells_added=6596 cells_removed=2262 cells_resized=2046 cells_moved=0 nets_rerouted=20751

The 2,262 exceptions are the removed cells, each named in
signoff/hrm.eco.toml. The resized cells are threshold swaps of base cells and
sizes of new ones. No base cell moved: repair steps shifted base cells 164
times, and the stage put each back before legalizing.

The whole sign-off::

    PASS  slack        36 of 36 items passed, 341 s
            note: paths that touch fakeregfile_64x64 are estimates: the timing views are typical only
    PASS  gatesim      24 of 24 items passed, 731 s
    PASS  drc          3 of 3 items passed, 760 s
            note: the deck ran on 41 of the die's 204 windows; --seed draws others
    PASS  rtl          7 of 7 items passed, 724 s
            note: not a full proof: 1832 of 34709 compare points rest on 20000 random cycles (...)
    PASS  ir           2 of 2 items passed, 839 s
    PASS  mutants      2 of 2 items passed, 848 s
    figures: ... synth_cells=53634 die_area_um2=18924 core_area_um2=17729 cell_area_um2=9443.7 wire_length_um=5.2611e+05 power_mw=59.352 period_ns=1.176 setup_slack_ns=0.024465 hold_slack_ns=0.009862 timed_endpoints=58375 ...
    SIGNOFF PASS hrm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Worst setup path at SS: u_pipe0.u_bank1.u_ram/rdata_out[45] to
u_pipe0.u_stage_a.shared_usage[24], +24.5 ps. Worst hold at FF: a scan path
between two profile registers, +9.9 ps.

The project's own checks passed on the same build: scan shift through all
eight chains of the ECO'd netlist (1,544 or 1,545 flip-flops on ``clk``,
1,134 or 1,135 on ``axi_clk``), the floorplan items on the routed database
(11.0% SLVT of 64,849 cells), the withdrawn shape, the flow settings, the
views and the test-checks bad inputs. Equivalence ended with exit 0 for both
proofs: the ECO'd routed netlist against the new RTL, and the base's routed
netlist against release 1.0's RTL.

The failing case
----------------

``test=lossy_incast`` on release 1.0's RTL (commit faa7e1f), with the bench
of this commit, stops at its first failure, the write of PFC_ENABLE, which
release 1.0 answers with DECERR::

    FAIL +test=lossy_incast (0.09 s): BENCH FAIL bresp is 3, expected 0 for 0030 (cycle 725, test lossy_incast)

Run on with ``+failures=1000``, it shows the finding itself::

    BENCH FAIL pipeline 1 admit: got valid 1 admit 1 pool 10, expected valid 1 admit 0 pool 3 (cycle 758, test lossy_incast)
    BENCH FAIL pipeline 1 pause: got valid 1 port 6 xoff 11111111 quanta 0100, expected valid 0 port 0 xoff 00000000 quanta 0000 (cycle 758, test lossy_incast)
    BENCH FAIL pipeline 1 admitted an enqueue of lossy priority 0 to headroom (port 6) (cycle 758, test lossy_incast)

On the RTL of release 1.1 it passes: ``PASS +test=lossy_incast (0.13 s)``,
as do ``test=pfc_write`` and ``test=pfc_mixed``. The three runs stand as an
extra bench in signoff/hrm.toml, because design.json may list twelve runs
and release 1.0's twelve stay as they are. The sign-off runs the extra bench
for coverage and mutants but not at a release, so ``make bench`` in
``make ci`` runs all fifteen.

Cause and fix during the stage's development
--------------------------------------------

The first patches were chosen on one vector set alone. Gate simulation of the
ECO'd netlist then failed five bench runs on one bit of a register read, and
equivalence found the same difference. The vectors had held register values
in the flip-flops' inverted sense, so that their small and sparse values
never came up, and two rare cases of a carry and of an address decode were
missed. The values now stand for the registers' state, eight unseen vector
sets check every patch, and a vector that finds a difference joins the
choosing set.

A single round of repair left stage A between +2 and -24 ps at global route,
depending on small changes elsewhere, because the paths from the register
files carry the new logic. The stage now repairs in up to three rounds and
moves a register file's clock further up where its read paths still miss.
The clock gate of PFC_ENABLE, at ICGx1, gave its eight flip-flops a clock
slew of 106 ps against 60, and new clock gates now take ICGx4.

==============================  ===========  ===========
figure                          run 10       run 11
                                (1.0)        (1.1)
==============================  ===========  ===========
cells at synthesis              52,362       53,634
placed cells                    60,515       64,849
cell area                       9,085 um2    9,444 um2
setup slack, func SS            +20.1 ps     +24.5 ps
hold slack, func FF             +8.4 ps      +9.9 ps
setup slack, shift SS           +4,352 ps    +4,411 ps
power, workload at TT           58.9 mW      59.4 mW
IR drop, worst rail             2.21%        2.21%
SLVT share                      8.9%         11.0%
clock insertion, mean           274 ps       277 ps
wire length                     430,100 um   526,115 um
cells added / removed           -            6,596 / 2,262
cells resized / moved           -            2,046 / 0
nets rerouted                   -            20,751
==============================  ===========  ===========

The wire length grew by 22%, more than the patch's share of the cells: the
new cells stand in the free sites nearest their connections, up to 18 um
away, and the signals of the new registers reach every port of a pipeline.

Not checked: the DRC deck's windows outside this draw, and the 1,832 compare
points of the ``rtl`` check that rest on random cycles (the equivalence proof
of the same netlist covers them).

.. image:: 11-eco.png
   :width: 300
