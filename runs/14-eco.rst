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
stage A, headroom choice, and the       8      AND2x2, OR2x2 on whole nets: six in stage
decode of the new address                     A (one in pipelines 0, 2 and 3, three in
                                              pipeline 1), two on the decode (write
                                              error, read response)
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
it: 32 inverters of the new registers stood at the die's lower left corner
and 34 slew buffers along its bottom edge, with nets up to 197 um long, and
the stage A copies of the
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

Of the 929 hold buffers, 897 sit on chains that release 1.0's cells drive
and that end only on release 1.0's registers, register files or logic, and
32 touch a patch cell or a new register. The stage repaired hold at the
flow's margin of 10 ps on every path, and release 1.0's own paths that its
estimate put between 0 and 10 ps (the sign-off read release 1.0's worst at
+8.4 ps) took buffers. Release 1.3 gives release 1.0's nets no buffer, and
the sign-off reads its hold at +8.2 ps, so the change did not call for them:
the largest class was not the patch's.

How it went
-----------

The stage's trial builds of this plan are in the commits before run 14
(50453f7 to 611f45f): the directed entry first (the patch fell from 2,300 to
784 cells, and its choice from 12 to 4 minutes), then the placement at the
median (wire growth from 22,500 um with the mean placement to 14,300 um),
then the repair held to the patch's nets and the swaps outside a routing
session. Two trials failed a sign-off check or lost margin, and the stage
does neither now:

- With all sixteen new registers of pipeline 0 on their nearest leaf (31
  sinks in place of 17), its output came 0.9 ps later at FF, and the worst
  hold path, a scan path that ends on a register of that leaf, fell to +5.9
  ps. A leaf now takes at most two.
- With each new register on the leaf of its scan neighbour, so that no scan
  path between them sees skew, the clock wires crossed the pipeline: clock
  slew reached 68.9 ps at TT (the limit is 60) and hold +5.8 ps.

Run 14 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit d5dbf71 with build/ a link to an empty folder and an empty HOME, 49
minutes for both configurations, beside CI. Its last lines::

    SIGNOFF PASS hrm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hrm_pfc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make release`` then ran in the same checkout, with the record that the run
had written, each configuration with ``--release`` on its own folder, in 38
minutes::

    SIGNOFF PASS hrm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hrm_pfc: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0's layout in build/flow and the ECO's layout are identical, DEF
for DEF, to those of the trial in the work tree.

From the sign-off report of hrm_pfc::

    frozen   cells_added=869 cells_removed=0 cells_resized=1958 cells_moved=0 nets_rerouted=2256
    frozen   ports, placement, pins, pin_order, outline, clock_tree: 0 changes
             (clock_tree: frozen.except allows 73 changes, the new registers and clock gate)
    goals    cells_added 869 (at most 1000), cells_removed 0 (at most 0),
             nets_rerouted 2256 (at most 2600), wire_length_um 4.4444e+05 (at most 4.46e+05),
             cells_moved 0 (at most 0)
    slack    setup/func/SS 0.020391 ns, u_pipe3.u_pool_view.near_borrow_delayed[0]$_SDFF_PP0_/QN to
             u_pipe3.u_pool_view.others_borrow[29]$_SDFF_PP0_/D
    slack    hold/func/FF 0.008247 ns, u_pipe0.u_pool_view.near_borrow[4]$_SDFF_PP0_/QN to
             u_pipe1.u_headroom.g_port[5].usage_q[14]$_SDFF_PP0_/SI
    slack    setup/shift/SS 4.3512 ns, scan_en to u_pipe1.u_lookup.g_port[10].u_index_gate.u_cell/SE
    clocks   slew/func/TT 36.032 ps (at most 60), u_pipe3.pfc_enable_w[0]$_DFF_P_/CLK

Both worst paths are release 1.0's own and carry no patch cell: the setup
path runs in pipeline 3's pool view, and the hold path is a scan path between
two release 1.0 registers. In the flow's own timing of the routed ECO
(``make eco-analysis``, build/eco/pfc_enable/reports/patch_paths.rpt, which
reads 4.4 ps below the sign-off on the worst path), the block's worst setup
path has +16.0 ps, and the worst one through a patch cell +43.0 ps: from
pipeline 0's stage L (``a_port[1]``) through stage A's headroom choice to
``u_pipe0.u_headroom.g_port[8].usage_q[17]``. One patch cell sits on it, the
OR2x2 that gates the headroom choice (``eco_gate_eco_n700``), for 26.5 ps;
the wire into it takes 0.1 ps, so another place would gain well under a
picosecond, and only a faster cell or a gate merged into release 1.0's
logic would save more.

The record of run 13 says that its worst setup path carried three of stage
A's patch gates. Its sign-off report does not show that: the path (pipeline
1's register file through stage A into ``shared_usage[27]``, +17.4 ps)
carries release 1.0's cells only, and one of them, ``_084314_`` (NAND2x2),
had been turned from SLVT to RVT by the threshold swaps of release 1.2's
stage, which then reached every release 1.0 cell. In run 14 no path of the
block is below +20.4 ps.

Planned against measured
------------------------

====================  =============  ===============  ===================
figure                release bound  plan, goal       run 14
====================  =============  ===============  ===================
cells added           2,000          about 870,       869 (784 patch,
                                     at most 1,000    85 repair)
cells removed         0              0                0
cells resized                        about 1,960      1,958
cells moved           0              0                0
nets rerouted         7,000          about 2,300,     2,256
                                     at most 2,600
wire length           451,600 um     about 444,500,   444,443 um
                                     at most 446,000
====================  =============  ===============  ===================

Releases 1.0, 1.2 and 1.3
-------------------------

===========================  ============  ============  ============
figure                       1.0, run 10   1.2, run 13   1.3, run 14
===========================  ============  ============  ============
setup slack, func, SS        +20.1 ps      +17.4 ps      +20.4 ps
hold slack, FF               +8.4 ps       +9.8 ps       +8.2 ps
setup slack, shift, SS       +4.35 ns      +4.41 ns      +4.35 ns
cells added                                3,737         869
cells removed                              1,111         0
cells resized                              1,874         1,958
cells moved                                0             0
nets rerouted                              14,014        2,256
wire length                  430,100 um    523,164 um    444,443 um
placed cells                 60,515        63,141        61,384
cell area                    9,085 um2     9,336 um2     9,206 um2
power                        58.9 mW       59.2 mW       59.1 mW
IR drop                      2.21%         2.21%         2.21%
clock insertion              274 ps        277 ps        274 ps
SLVT                         8.9%          10.3%         11.4%
===========================  ============  ============  ============

The wire by class, run 14 against release 1.0 (build/eco/pfc_enable/reports/
net_lengths.txt):

================  ======  ==========  ==========  ==========
class             nets    1.0, um     1.3, um     growth, um
================  ======  ==========  ==========  ==========
new nets          869     0           13,046      +13,046
pins changed      1,197   6,903       7,810       +907
clock             33      623         975         +353
re-laid           157     3,060       3,099       +38
kept              59,818  419,514     419,514     0
all               62,074  430,100     444,443     +14,343
================  ======  ==========  ==========  ==========

The wire grew by 14,343 um where release 1.2's grew by 93,064. The new nets
average 15 um; the longest are the enables, each of which a pipeline's pause
ports and stage A read across their width. The nets whose pins changed grew
by 907 um in all (release 1.2: 31,657), and 157 nets that did not change were
laid again by the router beside changed ones (release 1.2: 4,567, which a
routing session had stripped for the threshold swaps).

The repair by class (build/eco/pfc_enable/reports/repair_classes.txt), 85
cells in 65 chains, against release 1.2's 1,441 in 1,288:

=====  =====  ================================================================
kind   cells  driven by, reaching
=====  =====  ================================================================
hold   17     a new register, a new register's scan input
hold   11     a new register, a release 1.0 register's scan input
slew   11     a patch cell, a new register's D and patch cells
setup  10     a release 1.0 register, a new register's scan input
hold   6      a new register, a release 1.0 register's scan input and patch
              cells
hold   4      a patch cell, a new register's D
setup  4      release 1.0's logic, a new register's scan enable
other  33     in 15 smaller classes of one to three cells
=====  =====  ================================================================

Every chain now touches the patch: a new register, a patch cell or a pin
that the patch changed. The largest class is the hold of the new registers'
scan paths: a new register joins the chain beside the nearest release 1.0
register on a shortest chain, and with at most two new registers to a leaf
the two often hang on different leaves. The trial above that gave each the
same leaf broke the clock slew limit, so these 47 hold buffers stand.

.. image:: 14-eco.png
   :width: 300

The picture marks, in yellow, the 869 cells that release 1.3 adds to release
1.0's layout: the pause ports' multiplexers in the four clusters at the right
edge, one for each pipeline, and in the left half stage A's gates and enable
multiplexers, the configuration register and the read data entry beside the
AXI slave. Release 1.2's picture (run 13) had its copied read data cones and
929 hold buffers spread over the die.

What was not checked, and what failed
-------------------------------------

- The patch is chosen by simulation on seventeen vector sets; the proof of
  the routed netlist (``make eco-equivalence``, exit 0, and the sign-off's
  ``equiv`` and ``rtl``) carries its correctness. The directed entry is
  checked in the same way and by nothing else.
- 1,958 release 1.0 cells on the patch's paths changed threshold voltage in
  place (1,884 to a faster flavour, 72 to a slower one). Whether fewer would
  do was not tried: the swaps aim at 14 ps of the flow's estimate, which read
  4.4 ps below the sign-off here.
- The flow's timing of the patch's paths (patch_paths.rpt) is the flow's own,
  on its extracted wires; the sign-off's timing reports only its worst paths,
  none of which carries a patch cell.
- Antenna, rebuilt, levels and faults are not applicable to the block, and
  the record check is not applicable to a run that writes the record.
- The DRC deck ran on 41 of the die's 204 windows, as in every run.
- The register files have a typical view only, and their power is the
  specification's estimate.
