Run 14: release 1.3, the flow control ECO made local
====================================================

Release 1.2 (run 13) brought the flow control change of design review
finding E1 into release 1.0's routed database by gates where the change
enters, except for the AXI read data, whose cones it copied: 3,737 cells
added (2,300 patch, 1,437 repair), 1,111 removed, 14,014 nets rerouted and
523,164 um of wire, 22% above release 1.0's. Release 1.3 keeps the function,
the bench, release 1.0 and the patches of eco/pfc_enable, and changes only
how the ECO stage builds, places and repairs the patch.

Plan
----

This plan was written from the ECO stage's trial layout of the commit that
run 14 signs off, before run 14.

The patch (``make eco-patch``, build/eco/pfc_enable/results/eco_patch.json):
3,475 endpoints change and 73 are new; 784 cells.

=====================================  =====  ===========================================
place                                  cells  kind
=====================================  =====  ===========================================
pause ports, wanted term of 491 pairs  491    AO22x1, one multiplexer a pair
pause ports, wanted term of 21 pairs   84     AND2x2, OR2x2 on the two inputs that carry
                                              the term
pause ports, inverted enables          37     INVx1
stage A, headroom choice               8      AND2x2, OR2x2 on whole nets: one in each
                                              pipeline, two in pipeline 1, and the
                                              register decode's two
stage A, enable multiplexer and        68     copied from the new synthesis: the
register write                                multiplexer of ``pfc_enable[a_prio]`` in
                                              each pipeline (AO33, AO331, AO32, OA22)
                                              and the new register's write enable
AXI slave, read data bits 7:0          22     the directed entry of eco/pfc_enable/entries:
                                              the read address decode (NOR3x1, four
                                              AND4x1, AND2x2), and for each bit an INVx1
                                              of the register and one AO21x1 at the D pin
                                              of ``s_axi_rdata[i]``
new registers and clock gate           73     8 in the configuration, 64 copies in the
                                              pipelines (stage A and stage P), 1 ICG
patch in all                           784    nothing copied beyond the enable logic,
                                              nothing removed
=====================================  =====  ===========================================

The read data needs no copied cone. Release 1.0's ``hrm_config`` drives
``config_rdata`` with zero at every address that its case does not name
(0x0030 among them), every other source of the read data is zero outside its
own addresses, and ``hrm_axi_slave`` captures their OR while ``read_lookup``
is set and ``axi_rst_n`` is high. So each new bit is release 1.0's bit ORed
with the register's bit while a read of 0x0030 is captured. No net of the new
synthesis carries that term alone, so the stage builds it from release 1.0's
``read_lookup``, ``cfg_raddr`` and reset and the new register's output, as
the line of eco/pfc_enable/entries says with its reason; a rebuilt patch
finds it again.

The placement: every new cell at the median of its nets' spans among the
placed cells, the new registers included, after every connection of the
patch is made; a new cell with more than eight loads takes the strongest
drive of its kind; each clock leaf takes at most two new registers.

The repair: buffers only on the patch's own nets (new nets and release 1.0's
nets whose pins the patch changes), none on release 1.0's other nets; about
100 cells, most for the scan and data paths of the new registers. Threshold
swaps in place, with no smaller size, on the cells that the patch's paths run
through (the trial: 1,958 cells, 1,884 to a faster flavour and 72 to a slower
one), outside an incremental routing session, so that no net loses its wires
for a swap.

Expected: about 870 cells added, none removed or moved, about 2,300 nets
rerouted (870 new, 1,200 whose pins change, the rest clock leaves and
neighbours that the router lays anew), and wire length about 444,500 um (3%
above release 1.0's). The goals of signoff/hrm_pfc.toml come from this plan:
cells added at most 1,000, removed 0, nets rerouted at most 2,600, wire
length at most 446,000 um, moved 0, each below the bounds that the release
sets (2,000, 0, 7,000, 451,600 um, 0).

Where release 1.2's wire went
-----------------------------

``scripts/net_lengths.py`` compares each net's routed length in release
1.0's DEF and an ECO's, by class. Run 13, release 1.2:

================  ======  ==========  ==========  ==========
class             nets    1.0, um     1.2, um     growth, um
================  ======  ==========  ==========  ==========
new nets          3,737   0           73,543      +73,543
pins changed      4,557   54,973      86,630      +31,657
re-laid           4,567   70,372      71,087      +715
clock             42      1,210       1,318       +108
removed           1,111   12,959      0           -12,959
kept              50,928  290,585     290,585     0
all               64,942  430,100     523,164     +93,064
================  ======  ==========  ==========  ==========

The new nets averaged 20 um, against 7 um for release 1.0's. The stage placed
each new cell at the mean of its placed neighbours before the reconnections
gave it its loads, and skipped nets of more than 40 pins, so a cell that
reads only new registers or drives only an enable net had nothing to pull
it: 32 inverters of the new registers and 34 slew buffers stood at the die's
lower left corner, with nets up to 197 um long, and the stage A copies of the
enable, in all four pipelines, sat beside the configuration register. The
copied read data cones (1,550 cells over the left half of the die) and the
repair's 929 hold buffers on release 1.0's own paths added the rest. The
router itself added little: the 4,567 re-laid nets, whose pins did not
change, grew by 715 um in all. They lost their wires because the threshold
swaps ran inside an incremental routing session, which removes the wires of
every net of a swapped cell (the router's log: "This incremental session
removed the detailed wires of 5148 net(s) whose global routes it kept").

Where release 1.2's repair went
-------------------------------

``scripts/repair_classes.py`` follows each chain of repair cells back to its
driver and on to the pins that it reaches. Run 13, the largest classes of
1,441 repair cells:

=====  =====  ================================================================
kind   cells  driven by, reaching
=====  =====  ================================================================
hold   215    release 1.0's logic, a release 1.0 register's scan input (clk)
hold   203    release 1.0's logic, a release 1.0 register's D (clk)
hold   164    release 1.0's logic, a register file's input
hold   159    release 1.0's register, a release 1.0 register's scan input (clk)
hold   106    release 1.0's logic, a release 1.0 register's D (axi_clk)
setup  103    release 1.0's logic, release 1.0's logic
setup  88     release 1.0's logic, a patch cell
hold   32     release 1.0's logic, release 1.0's logic
slew   32     a patch cell, a new register's D
=====  =====  ================================================================

About 880 of the 929 hold buffers mend paths that no patch cell drives or
reaches. The stage repaired hold at the flow's margin of 10 ps on every path,
and release 1.0's own paths that its estimate put between 0 and 10 ps (the
sign-off read release 1.0's worst at +8.4 ps) took buffers that the change
did not call for. The largest class is therefore not the patch's.
