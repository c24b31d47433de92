Run 19: the spare build, trial and plan
=======================================

Run 19 is the trial of release 1.6, the low-power build laid out again with
spare cells for metal-only fixes (``hrm_spare``): release 1.5's sources as
``make lp-src`` copies them, synthesized and laid out in build/spare with
release 1.5's settings and ``SPARE_CELLS=1``. Three ways of making the
spares were laid out in the work tree, each through global routing or
detailed routing. The third, in the flow of commit 6cf6e05, was taken to the
GDS and views, through the spare build's own checks, and signed off there
with ``signoff run signoff/hrm_spare.toml -j 6 --record`` (SIGNOFF PASS, 28
passed, in 26 minutes). Every figure here comes from those runs. Release
1.5's figures are from run 18, and its flow's figures from a rebuild of
commit dcc7775 on this machine, whose routed DEFs have the hashes given in
run 20's record.

Where the spares are made
-------------------------

The plan made the spares after ``repair_design`` and before detailed
placement. Laid out so (way A), the spares changed the clock tree, and the
flow's setup estimate on the routed layout fell from +23.4 to +13.2 ps:

==============================  ============  ==============  ==============  ==============
figure                          release 1.5   A: before       B: free sites,  C: free sites,
                                              detailed        before the      after the tree
                                              placement       tree
==============================  ============  ==============  ==============  ==============
design cells moved by the                     2,080, up to    none            none
spares                                        1.08 um
``clk`` tree buffers            286           356             338             286
``clk`` latency at SS           252 to 270    273 to 285      254 to 271      252 to 270
                                ps            ps              ps              ps
``axi_clk`` tree buffers        85            100             113             85
``axi_clk`` latency at SS       233 to 248    249 to 257      270 to 285      233 to 248
                                ps            ps              ps              ps
setup after the tree's repair   +25.5 ps      +7.1 ps         +12.7 ps        +25.5 ps
setup after global routing      +15.6 ps      +11.3 ps        not routed      +14.0 ps
setup on the routed layout      +23.4 ps      +13.2 ps                        +21.3 ps
==============================  ============  ==============  ==============  ==============

In way A, detailed placement legalized the 768 spare cells together with the
design and moved 2,080 design cells, by 0.24 um on average. The worst path
on the routed layout, into ``u_pipe1.u_pool_view.others_borrow[28]``, was
launched at 291.9 ps against 275.5 ps in release 1.5, a clock arrival that
the new tree set. Way B placed the spares on the free sites left by detailed
placement, so that no design cell moved (the placement's path report is
byte for byte release 1.5's), and the tree still differed, since the tree
builder reads which sites are taken: ``axi_clk`` got six levels instead of
four and came 20 ps later. Way C makes the spares in the tree stage, after
the tree, the scan order by leaf and the tree's repair, on the free sites
nearest each group's point. The tree stage then equals release 1.5's, and
global routing's repair, which works around the spares, leaves 2.1 ps less
in the flow's estimate. Way C is the flow's (flow/spare.tcl, sourced by
flow/cts.tcl). Tie repair, the scan stitching and the tree builder never
see the spares, and no design cell moves for them.

Places and the distance rule
----------------------------

The 48 group points, seven in each stripe and four on each stripe boundary
and core edge, were chosen by searching regular arrangements for the
largest distance from any row site to the nearest point. Two rows of groups
a stripe with boundary groups in the bank columns reached 19.0 um with 58
groups, which leaves no room for the spread of a group's cells. The points
in the specification (Spare cells) reach 16.6 um with 48. The group's cells
take the free sites nearest the point, within 10.6 um of each other
(largest half perimeter of a group's box).

The floorplan check's distance rule, from every row site's centre to the
nearest spare's centre of each kind, on the tree stage's and the routed
database (the same figures, since the spares are fixed):

=============  ============  ==================
kind           worst, um     at (um)
=============  ============  ==================
``INVx2``      16.85         52.11, 166.19
``NAND2x1``    17.09         57.91, 63.31
``NOR2x1``     16.98         40.15, 103.28
``AND2x2``     17.31         2.19, 104.62
``OR2x2``      17.74         40.15, 62.77
``AO22x1``     17.93         57.91, 63.31
``AOI22x1``    18.01         40.15, 145.40
``XOR2x1``     18.06         57.91, 145.66
``BUFx4f``     18.06         57.91, 104.08
``SDFHx1``     17.60         40.09, 119.47
``ICGx1``      18.79         52.27, 166.19
=============  ============  ==================

The worst sites lie along the channel's edges beside the banks and at the
core's north edge above the channel. The check's other rules passed on both
databases: 48 groups of the mix (720 spares and 48 ties), every input on its
group's tie, every output open, no spare on a clock net or a chain, every
spare fixed, and ``dont_touch`` on the gates, clock gates and ties alone.

.. image:: 19-spare-trial.png
   :width: 300

The picture (``make spare-picture``) marks the spare cells in yellow over the
routed layout, with the register files in white.

Path classes and the reach of a metal-only fix
----------------------------------------------

Setup slack at SS by class on the routed layout, timed by the flow with its
own parasitics and the built tree (scripts/path_classes.tcl), with the ends
that have more than 80 ps, in ps:

========================================  ===========  ==========  ======  ==========
class                                     release 1.5  run 19      ends    over 80 ps
========================================  ===========  ==========  ======  ==========
register file read to stage A             +23.4        +21.3       1,668   286
stage A compares                          +29.8        +25.4       40      29
stage A sums                              +23.4        +21.3       3,296   1,722
pool view and totals                      +24.5        +25.0       1,240   1,217
ports in                                  +81.9        +55.9       9,835   9,834
ports out                                 +254.5       +262.4      173     173
register file read gate enables           +436.9       +442.6      8       8
register file write gate enables          +519.4       +515.4      8       8
stage L and the rest of its group         +62.0        +61.8       5,280   5,258
stage W and the rest of its group         +27.7        +27.4       676     669
stage AXI and the rest of its group       +129.7       +120.7      1,211   1,211
========================================  ===========  ==========  ======  ==========

Release 1.5's own counts over 80 ps differ by at most 46 ends a class (240
in the register file reads). The worst end of ``ports in`` is ``rst_n`` into
stage L's valid, which the spares do not touch. The specification (Spare
cells) takes the reach from this table.

Against release 1.5
-------------------

The trial's sign-off against release 1.5's (run 18):

===========================  =====================  =====================
figure                       release 1.5 (run 18)   release 1.6 trial
===========================  =====================  =====================
setup at SS                  +25.3 ps               +25.7 ps
hold at FF                   +8.7 ps                +8.9 ps
TNS                          0                      0
placed cells                 58,501                 59,251
cell area                    8,983.3 um2            9,090.9 um2
utilization                  61.8%                  62.5%
SLVT, LVT, RVT               7.4, 9.8, 82.7%        7.3, 9.7, 82.9%
hold buffers                 1,651                  1,633
wire                         438,337 um             438,765 um
power at the workload        34.07 mW               34.07 mW
leakage at TT                1.113 mW               1.114 mW
IR drop, worst rail          1.77%                  1.62%
port skew                    44 ps                  43 ps
===========================  =====================  =====================

The 768 cells add 107.6 um2 of cells and 0.7 points of utilization. Their
leakage is 0.0001 mW at TT (power/instances.tsv of the sign-off), and they
draw nothing else.
Hold buffers by the pins that they reach (scripts/repair_classes.py
--layout): scan inputs alone 120 (release 1.5 120), register file inputs 501
(489), flip-flop D pins 727 (734), other 285 (308). Power by class
(scripts/power_classes.py) is release 1.5's to the hundredth of a mW:
register file clock pins 11.96, clock tree 3.24, sequential 3.46,
combinational 2.31.

Plan and goals
--------------

The plan is way C as laid out, with the points and the mix of the
specification. signoff/hrm_spare.toml sets two goals of its own from the
trial: cell area at most 9,180 um2 (9,091 and about 1%) and leakage at most
1.13 mW (1.114 and about 1%), as release 1.5's goals did for its build. The
record rows of hrm_spare in runs/signoff.csv are this run's.

What failed on the way
----------------------

- The first version of the spare step left the spares' supply pins off the
  supply nets (the flow check's ``supply_pins`` counted 1,536), since
  instances made by the database are joined only by ``global_connect``.
  The step now calls it.
- The flow's setup check counted 96 unclocked register pins, the spare
  flip-flops' clock pins tied low, and failed. It now leaves out pins of
  ``spare_*`` cells and counts them.
- The first bad input could not be written, because the database refuses to
  disconnect a pin of a ``dont_touch`` cell or net. The case lifts
  ``dont_touch`` as a metal-only fix would, and sets it again.
- The tree stage's repair reports that the 48 tie nets hold too many pins or
  too much wire (RSZ-9918) and leaves them, since they are ``dont_touch``.
  Tie nets carry no transition, and the sign-off's electrical check passed.

Not checked
-----------

Ways A and B were judged on the flow's own timing alone, not signed off. The
reach above is the flow's timing of the routed layout, not the sign-off's,
which reads the worst end 4.4 ps better (+25.7 against +21.3 ps).
