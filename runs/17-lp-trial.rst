Run 17: the low-power build, trial and plan
===========================================

Run 17 is the trial of release 1.5, the 850 MHz block with its register file
clocks gated per bank (``hrm_lp``): the tree's RTL with eco/pfc_enable's
patches and grades/lp's, synthesized and laid out afresh at a ``clk``
period of 1,176 ps in release 1.0's outline, pins, floorplan, register file
places and grid, with release 1.4's scan order by clock leaf and register
file clocks two levels above the nearest leaf, in build/lp. It was built in
the work tree with the flow of commit 4a453a4 (``make lp-gds``, the 16 gates
resized to ``ICGx8DC_ASAP7_75t_R``, the tree with release 1.0's options) and
signed off there with ``signoff run signoff/hrm_lp.toml -j 8``, without
``--record``.
The plan below was then built and signed off in the same work tree; its
figures are in section Plan run. Every figure here comes from those runs.

Trial
-----

Synthesis took 52,439 cells with the 16 gates, and the register files'
clock pins are each driven by their own gate, as the tree stage checks
before and after the tree (``cts: 16 register file clock pins driven by
their gates``).

Setup slack at SS by path class (scripts/path_classes.tcl), at placement
with ideal clocks and placement parasitics, and on the routed layout with
its extracted parasitics and the built tree, in ps:

========================================  ==========  ============
class                                     placement   routed
========================================  ==========  ============
register file read into stage A           +21.7       +25.8
stage A compares (admit, pool, refusal)   +8.5        +33.1
stage A sums (new word, shared and        +10.2       +25.8
headroom usage)
pool view and totals                      +2.3        +26.9
ports in (updates, AXI, resets)           +101.9      +55.6
ports out (admits, pauses, AXI)           +353.7      +292.3
register file read gate enables           +621.5      +398.7
register file write gate enables          +697.8      +509.4
stage L                                   +32.4       +59.8
stage W                                   +14.7       +36.6
AXI slave and configuration               +182.4      +118.8
========================================  ==========  ============

The gates' enable paths, from stage L's registers and the counter read's
request registers to the eight read gates and from stage W's registers to
the eight write gates, have the most slack of any class: an enable is a
valid and one bit of the pair, two levels of logic, against the clock
gating check at the gate's clock input.

The sign-off of the trial passed every check but two:

- ``clocks``: the port skew in mode ``func`` at SS was 65.3 ps against its
  limit of 58.8 ps, on 12 of 6,058 port registers (the worst
  ``u_pipe0.u_pool_view.near_borrow[13]``, clocked at 0.406 ns against a
  mean of 0.340 ns);
- ``record``, which had no row for hrm_lp yet.

Its figures: setup +27.4 ps at SS, hold +10.1 ps at FF, shift setup
+4.38 ns; power 35.2 mW at the workload, leakage 1.13 mW, IR drop 1.10%;
59,778 placed cells, cell area 9,138.0 um2, utilization 62.7%, wire
446,662 um; SLVT 8.6%, LVT 9.8%, RVT 81.6% of cells; mean clock insertion
340 ps and clock skew 72 ps.

The worst setup path at SS runs from pipeline 1's bank 1 (read data bit 44)
through the bank select and forwarding into stage A's shared usage
(``u_pipe1.u_stage_a.shared_usage[25]``). Its register file is clocked at
0.399 ns: the tap that drives its read gate is a ``BUFx2`` with a slew of
132 ps, behind which the gate takes 73 ps. The worst hold path at FF runs
between two stage L registers of pipeline 1 (+10.1 ps).

The tree
--------

The tree builder made 813 buffers for ``clk`` (latency 337 to 349 ps at
placement, leaves at 37.7 ps of slew), against 285 in release 1.4 and 399
for release 1.3's sources laid out afresh at 850 MHz with the same settings
and no gates (263 to 282 ps, 45 ps). Taking the gates off the register file
pins before the tree as well gave the same 813, so the gates are not the
cause: where this placement's rows have room the builder aims the leaves at
the libraries' 37.5 ps, and more leaves mean more levels. The tree costs
0.8 mW against release 1.3's (4.2 against 3.4 mW), 160 ps of extra
insertion that the derates act on, the port skew above, and hold buffers.

Register file clocks
--------------------

Design review finding G1 is about the edge at the register file clock pins,
since ``ICGx1_ASAP7_75t_R`` at a pin's 25 fF gives about 385 ps of slew.
Both ways of driving the pins from a strong edge were laid out from the same
placement (scripts/rf_clocks.tcl, on the routed layout at SS, arrivals
midway between early and late):

==========================  ===========  ===========  ============  ==========
drive                       pin slew,    pin arrival  against the   flow's
                            worst        (mean)       flip-flops'   setup
                                                      mean          estimate
==========================  ===========  ===========  ============  ==========
release 1.4, buffer         57.4 ps      251.2 ps     -2.8 ps       (950 MHz)
(run 16)
gate resized to ICGx8DC     41.8 ps      340.0 ps     +6.6 ps       +25.8 ps
ICGx1 followed by BUFx12f   31.6 ps      355.4 ps     +23.8 ps      +15.4 ps
==========================  ===========  ===========  ============  ==========

Against the flip-flops, the resized gate clocks the register files 17 ps
earlier than the gate with a buffer behind it, and the flow's setup estimate
is 10.4 ps better, so the plan keeps ``RF_CLOCK_GATES=ICGx8DC``. Both are
later against the flip-flops than release 1.4, because of the tree described
above.

Hold buffers of the trial by the pins that they reach
(scripts/repair_classes.py --layout):

=========================  ===========  ===========  =====
hold buffers reaching      release 1.0  release 1.4  trial
=========================  ===========  ===========  =====
scan inputs (SI) alone     1,264        146          163
register file inputs       967          281          750
flip-flop D pins           741          903          891
other                      228          204          200
all                        3,200        1,534        2,004
=========================  ===========  ===========  =====

The register file class rose against release 1.4 by the later register file
clock.

Power by class
--------------

Power at the workload from the sign-off's power/instances.tsv
(scripts/power_classes.py: each register file clock pin's toggle rate in the
workload times its 1.345 pJ an edge, the rest of the register files' own
power, their leakage, and the estimate, then the sign-off's clock tree,
sequential and combinational figures), in mW:

========================  ======================  =======
class                     release 1.3 (run 14)    trial
========================  ======================  =======
register file clock pins  36.60                   11.96
register file other pins  0.07                    0.07
register file leakage     1.03                    1.03
register file estimate    12.00                   12.00
clock tree                3.38                    4.21
sequential                3.46                    3.46
combinational             2.55                    2.45
all                       59.08                   35.19
========================  ======================  =======

The gates take the clock pins from 36.6 to 12.0 mW: the workload reads and
writes each bank in about a third of its cycles (each pin toggles at
5.5 x 10^8 edges a second, against 1.7 x 10^9 ungated). The 16 gates
themselves draw 0.57 mW, within the clock tree figure.

Leakage is 1.13 mW, of which the register files take 1.03 mW and the cells
0.10 mW. Swapping cells on paths with slack toward RVT could save at most a
part of that 0.10 mW, so the plan has no threshold swap stage; the flow's
repair uses no more SLVT and LVT than its paths need (8.6% and 9.8%).

Where the hold paths into D pins start
---------------------------------------

scripts/hold_starts.tcl follows each hold buffer to the flip-flop D pins it
reaches and takes the start of each pin's worst hold path at FF; the
buffers on those paths are counted by start. Release 1.0 and release 1.4
from run 16's layouts (rebuilt byte for byte here), and this run's plan:

=============================================  ===========  ===========  ====
start of the hold path                         release 1.0  release 1.4  plan
=============================================  ===========  ===========  ====
update inputs (``upd*``)                       339          294          251
counter read registers (``clk``)               214          118          173
configuration registers (``axi_clk``)          33           336          134
stage L registers                              26           72           30
AXI inputs                                     122          98           113
other                                          40           19           61
all                                            774          937          762
=============================================  ===========  ===========  ====

Release 1.4's D-pin class grew at the configuration registers (pool sizes,
profiles and quanta): paths from ``axi_clk`` registers into ``clk``
flip-flops carry 33 ps of hold uncertainty (8 ps and the 25 ps pin skew),
and in release 1.4's tree the ``axi_clk`` leaves of those registers reach
them earlier against the ``clk`` leaves of their loads than in release
1.0's. The paths are static configuration timed as synchronous, as the
specification asks, so the cause is the two trees' relative arrival at
those endpoints rather than a path that could be cut. The plan run's tree
brings that start down to 134 buffers.

Plan
----

1. ``LP_CTS_ARGS`` (tools/tools.mk): the tree's leaves aimed at 45 ps of
   slew, the figure that the other builds' trees reach, instead of the
   libraries' 37.5 ps. The specification's clock slew limit is 60 ps.
2. ``RF_CLOCK_GATES=ICGx8DC``, as tried above.

Nothing else changes: release 1.0's outline, pins, floorplan, register file
places and grid, release 1.4's ``SCAN_ORDER=leaf`` and
``RF_CLOCK_LEVELS=2``. No threshold swap stage (section Power by class).

Plan run
--------

The plan was built in the work tree with the settings of commit 845aab7
(``make lp-gds``), which later commits up to the signing run's leave as they
are, and signed off there with ``signoff run signoff/hrm_lp.toml -j 8``, without
``--record``. It passed every check but ``record``, which still had no row
for hrm_lp. Against the trial:

===========================  ==============  ==============
figure                       trial           plan run
===========================  ==============  ==============
``clk`` tree buffers         813             286
tree latency at placement    337 to 349 ps   252 to 270 ps
flow's setup estimate        +25.8 ps        +23.4 ps
setup at SS (sign-off)       +27.4 ps        +25.3 ps
hold at FF (sign-off)        +10.1 ps        +8.7 ps
clock insertion, mean        340 ps          263 ps
clock skew                   72 ps           58 ps
port skew (limit 58.8 ps)    65.3 ps, fails  43.9 ps
register file clock pins     +6.6 ps         -5.5 ps
against the flip-flops
hold buffers                 2,004           1,651
cell area                    9,138.0 um2     8,983.3 um2
placed cells                 59,778          58,501
wire                         446,662 um      438,337 um
power at the workload        35.19 mW        34.07 mW
clock tree power             4.21 mW         3.24 mW
leakage                      1.135 mW        1.113 mW
SLVT, LVT, RVT               8.6, 9.8,       7.4, 9.8,
                             81.6%           82.7%
IR drop, worst rail          1.10%           1.77%
===========================  ==============  ==============

The register file clock pins keep 41 to 42 ps of slew, and the 16 pins lie
between 23 ps before and 12 ps after the flip-flops' mean arrival. Hold
buffers by class in the plan run: scan 120, register file inputs 489, D pins
734, other 308.

The worst setup path at SS is again a register file read into stage A's
shared usage, from pipeline 2's bank 1 (read data bit 45) to
``u_pipe2.u_stage_a.shared_usage[25]``: the register file is clocked at
0.291 ns, 75 ps of it in its read gate, and the capturing flip-flop, behind
stage A's clock gate, at 0.188 ns. The worst hold path at FF runs from
``scan_in[3]`` to the first flip-flop of its chain (+8.7 ps).

Goals for the signing run, in signoff/hrm_lp.toml, from the plan run: cell
area at most 9,080 um2 (8,983.3 um2 plus 1%) and leakage at most 1.13 mW
(1.113 mW plus 1%). Power is held by the locked limit of 45.0 mW.

What failed on the way
----------------------

- The first sign-off of the plan run stopped when the machine's disk filled
  (its bench did not build); old build folders were removed and it was run
  again.
- The second was stopped: a make of build/lp given only ``FLOW_DIR``, for a
  floorplan check, rebuilt that folder and build/grade_950 from release
  1.0's sources and settings while it ran. ``make lp-gds grade-route``
  rebuilt both (the grade's routed DEF byte for byte run 16's, the plan's
  byte for byte the one first built), and the third sign-off is the one
  above. Own checks of the low-power build run only through its own goals
  (``make lp-checks`` and the rest), which pass its sources and settings.
- The equivalence tool refused to take a second RTL reference as its
  candidate ("parameters on an instance"), so the proof of release 1.5's RTL
  against release 1.3's outside the wrapper runs in Yosys (tools/README.rst).
