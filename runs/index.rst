Runs
====

Each row is a run that decided something; its record is the file of the
same number. Slack is at the slow corner for setup and at the fast corner for
hold, in ps. Overflow is that of global routing's last iteration, DRC the
router's and the deck's markers beyond a stock block's.

===  =======  ==================  =====  ===  =====  ========  ====  ==========  ======
run  commit   stage reached       WNS    TNS  hold   overflow  DRC   cell area   cells
===  =======  ==================  =====  ===  =====  ========  ====  ==========  ======
01   ee18f1c  synthesis                                              7,407 um2   52,227
02   ee18f1c  detailed placement  +30.3  0                           59.5% util  56,723
03a  ee18f1c  sign-off            +10.6  0                     2136              52,106
03b  12577fc  sign-off            +25.4  0    +9.4             0     8,870 um2   58,826
04   f530d25  sign-off            +16.0  0    +9.4   54        0     8,876 um2   58,809
05   f530d25  sign-off, recorded  +16.0  0    +9.4   54        0     8,876 um2   58,809
06   851c153  release, PASS       +16.0  0    +9.4   54        0     8,876 um2   58,809
07   e079c81  release, PASS       +20.1  0    +8.4   1         0     9,085 um2   60,515
08   b999487  release, PASS       +20.1  0    +8.4   1         0     9,085 um2   60,515
09   8d621a2  sign-off, record    +20.1  0    +8.4   1         0     9,085 um2   60,515
10   faa7e1f  release 1.0, PASS   +20.1  0    +8.4   1         0     9,085 um2   60,515
11   bed0598  ECO sign-off, PASS  +24.5  0    +9.9   104       0     9,444 um2   64,849
12   8acca14  release 1.1, PASS   +24.5  0    +9.9   104       0     9,444 um2   64,849
13   5f6277b  release 1.2, PASS   +17.4  0    +9.8             0     9,336 um2   63,141
14   d5dbf71  release 1.3, PASS   +20.4  0    +8.2             0     9,206 um2   61,384
15   4a7b718  grade trial,        +9.8   0    +9.0   1         0     9,279 um2   60,791
              sign-off
16   b8f5472  release 1.4, PASS   +18.8  0    +9.6   2         0     9,106 um2   59,349
17   4a453a4  low-power trial,    +27.4  0    +10.1  1         0     9,138 um2   59,778
              sign-off
18   c1b3da1  release 1.5, PASS   +25.3  0    +8.7   1         0     8,983 um2   58,501
19   6cf6e05  spare trial,        +25.7  0    +8.9   1         0     9,091 um2   59,251
              sign-off
20   364e24d  release 1.6, PASS   +25.7  0    +8.9   1         0     9,091 um2   59,251
21   d336500  release 1.7 trial,  +22.4  0    +10.3  1         0     9,136 um2   59,546
              sign-off
22   607c95d  release 1.7, PASS   +22.4  0    +10.3  1         0     9,136 um2   59,546
===  =======  ==================  =====  ===  =====  ========  ====  ==========  ======

Run 03a is the first whole sign-off of run 03, at eight profiles; 03b the
third, at five. Cells are at synthesis for runs 01 and 03a, and placed cells
otherwise. An empty cell was not recorded for that run.

Runs 06 to 10 are whole sign-offs from a clean checkout with ``make
signoff``. Run 08 printed SIGNOFF PASS on the layout of run 07, with the
figures compared against the record. Run 09 built the same layout at the
frozen outline, with ``scan_en`` timed in mode ``shift``, and failed only
``record`` on the two figures that this moved. Run 10, on the commit that
records them, printed SIGNOFF PASS and passed the release bars.

Run 11 is release 1.1: release 1.0's routed database, rebuilt by ``make
base``, changed by the ECO stage for design review finding E1, and signed off
in the work tree with ``--record``. Its overflow is that of the stage's last
incremental global route, which detailed routing cleared. Run 12, from a
clean checkout of the commit that records run 11, rebuilt the same layout,
printed SIGNOFF PASS and passed the release bars.

Run 13 is release 1.2: release 1.0 is the tree again and signs off as
hrm, with run 10's figures, and the flow control change is the ECO of
eco/pfc_enable, signed off as hrm_pfc, whose figures are in the row. Its
patch gates release 1.0's nets where the change enters, and adds 3,737
cells where release 1.1 added 6,596. A whole ``make signoff`` from a clean
checkout with ``--record`` printed SIGNOFF PASS for both, and ``make
release`` in the same checkout printed SIGNOFF PASS for both with the release
bars. Overflow was not recorded for this run.

Run 14 is release 1.3: the same function and patches as release 1.2, with
an ECO stage that makes the patch the size of the change. The AXI read data
takes a directed entry (eco/pfc_enable/entries) in place of copied cones,
new cells are placed after every connection is made, and the repair buffers
only the patch's nets, so 869 cells are added and none of release 1.0's is
removed or moved; 2,256 nets are rerouted and the wire is 444,443 um, within
the goals that its record planned. A whole ``make signoff`` from a clean
checkout with ``--record`` printed SIGNOFF PASS for both configurations, and
``make release`` in the same checkout printed SIGNOFF PASS for both with the
release bars. The row gives hrm_pfc's figures; hrm's are run 10's. Overflow
was not recorded for this run.

Run 15 is the trial of release 1.4, the 950 MHz grade (signoff/hrm_950.toml):
release 1.3's sources synthesized and laid out afresh at 1,052.6 ps by the
flow's own stages, signed off in the work tree without ``--record``. Every
check passed but ``record``, which had no row for the grade yet. Its record
holds the path classes, the plan and its goals, and the plan's own runs.

Run 16 is release 1.4: from a clean checkout with ``--record``, ``make
signoff`` built all three configurations and printed SIGNOFF PASS for each,
and ``make release`` in the same checkout printed SIGNOFF PASS for each with
the release bars. Its row gives the grade's figures (hrm_950); hrm's and
hrm_pfc's are those of runs 10 and 14, whose routed DEFs it rebuilt byte for
byte. The overflow of runs 15 and 16 is the grade's, which detailed routing
cleared.

Run 17 is the trial of release 1.5, the low-power build (signoff/hrm_lp.toml):
release 1.3's sources with the register file clocks gated per bank,
synthesized and laid out afresh at 1,176 ps, signed off in the work tree
without ``--record``. It failed ``clocks`` (port skew 65.3 ps against
58.8 ps, from a tree of 813 buffers) and ``record``. Its record holds the
path classes, both ways of driving the register file clock pins, power by
class, the plan with its goals and the plan run, which passed every check
but ``record``.

Run 18 is release 1.5: from a clean checkout with ``--record``, ``make
signoff`` built all four configurations and printed SIGNOFF PASS for each,
and ``make release`` in the same checkout printed SIGNOFF PASS for each with
the release bars. Its row gives the low-power build's figures (hrm_lp);
the others' are those of runs 10, 14 and 16, whose routed DEFs it rebuilt
byte for byte. The overflow of runs 17 and 18 is the low-power build's,
which detailed routing cleared.

Run 19 is the trial of release 1.6, the low-power build laid out again with
48 groups of spare cells (``hrm_spare``). It laid the spares out three ways:
before detailed placement, as planned, the clock tree changed and the flow's
routed setup estimate fell from +23.4 to +13.2 ps, and made in the tree stage
on free sites it is +21.3 ps with the tree unchanged. That way was signed off
in the work tree with ``--record`` (SIGNOFF PASS), and its record holds the
distance rule by kind, the path classes with the ends above 80 ps, the plan
and its goals.

Run 20 is release 1.6: from a clean checkout, ``make signoff`` built all
five configurations, ran the own checks and printed SIGNOFF PASS for each,
two sign-offs at a time. ``make release`` in the same checkout, three at a
time, lost release 1.0's run to the kernel for memory; repeated by hand, it
passed, and all five printed SIGNOFF PASS with the release bars. Its row gives
the spare build's figures, which equal run 19's. The routed DEFs of releases
1.0 to 1.5 are byte for byte those of a rebuild of release 1.5's commit.

Run 21 is the trial of release 1.7: the spare build and the grade laid out
again from sources whose counter read waits at most 512 cycles for a slot
(fixes/counter_wait), their own checks, and a sign-off of each in the work
tree with ``--record`` (SIGNOFF PASS for both). Its row gives the spare
build's figures; the grade's are +27.1 ps, +9.6 ps, overflow 3, 9,163 um2
and 59,634 cells.

Run 22 is release 1.7: from a clean checkout, ``make signoff`` built all
five configurations, ran the own checks and printed SIGNOFF PASS for each,
two sign-offs at a time, with the locked planned size of 50,000 cells. Its
row gives the spare build's figures, which equal run 21's, as do the
grade's. The routed DEFs of releases 1.0, 1.3 and 1.5 are byte for byte run
20's.

RTL freeze
----------

The RTL was first frozen after run 03b at commit 9fe52a1, with 51,568 cells
at synthesis, ``PROFILES`` = 5, and the die of 111.024 by 166.320 um (core
106.704 by 162.0 um) that the floorplan sized from that synthesis.

The second review of the plan (findings S1 to S3) changed the RTL once more,
at commit 474ba5d, for the headroom flag of finding S1. The RTL is frozen
again there, with 52,362 cells at synthesis and a die of 112.320 by 168.480
um (core 108.0 by 164.16 um). From commit 6566f6e the floorplan sets that
outline instead of deriving it from each synthesis. Later RTL changes need a
reason from a report, a review or a failing test. The bound on the counter
read's wait in release 1.7 has the bench's run ``+test=axi,counter_wait``,
which fails on the RTL without it.
