Run 15: the 950 MHz grade, trial and plan
=========================================

Run 15 is the trial of release 1.4, the 950 MHz grade of release 1.3: the
tree's RTL with eco/pfc_enable's patches, synthesized and laid out afresh at
a ``clk`` period of 1,052.6 ps in release 1.0's outline, pins, floorplan,
grid and clock tree settings, in build/grade_950. It was built in the work
tree from commit 4a7b718 (``make grade-gds``, with ``GRADE_SETTINGS`` empty,
so every stage ran as for release 1.0 but for the grade's SDC), and signed
off there with ``signoff run signoff/hrm_950.toml -j 8``, without
``--record``. The plan below was then tried in the same work tree, and its
figures are in section Plan runs. Every figure here comes from those runs.

Trial
-----

Synthesis at the grade's period took 52,597 cells (release 1.3's patched
copy at 1,176 ps: 53,634), and the synthesis tool estimated the clock met
with 1 ps to spare.

Setup slack at SS by path class (``make grade-analysis``,
scripts/path_classes.tcl), at placement with ideal clocks and placement
parasitics, and on the routed layout with its extracted parasitics and the
built tree, in ps:

========================================  ==========  ============
class                                     placement   routed
========================================  ==========  ============
register file read into stage A           +32.3       +5.3
stage A compares (admit, pool, refusal)   +42.9       +23.5
stage A sums (new word, shared and        +0.2        +5.3
headroom usage)
pool view and totals                      +15.7       +13.6
ports in (updates, AXI, resets)           +38.2       +29.0
ports out (admits, pauses, AXI)           +221.9      +183.0
stage L                                   +51.6       +69.8
stage W                                   +37.1       +20.2
AXI slave and configuration               +66.8       +96.9
========================================  ==========  ============

No class had negative slack at either stage; the flow's repair after the
tree and on the global routes brings every class to its 0 ps target and
somewhat above. The sign-off of the trial passed every check but ``record``,
which had no row for hrm_950 yet:

- setup +9.8 ps at SS (clk), hold +9.0 ps at FF, shift setup +4.48 ns;
- power 66.3 mW (55.6 mW of it the register files at 1.7 mW each on top of
  their Liberty), leakage 1.19 mW, IR drop 2.47%;
- 60,791 placed cells, cell area 9,278.8 um2, utilization 63.5%, wire
  445,565 um; SLVT 12.9%, LVT 14.7%, RVT 72.4% of cells;
- clock slew 30 ps, mean insertion 266 ps, port skew 24 ps;
- throughput 3.8001 updates per ns and latency 7 on the bench's workload at
  the grade's period.

The worst setup path at SS runs from pipeline 2's bank 1 (read data bit 19)
through the bank select and forwarding into the 28-bit sum of stage A's
shared usage (``u_pipe2.u_stage_a.shared_usage[27]``), a carry chain of 16
MAJx2 cells in SLVT. Its register file is clocked at 0.315 ns and the
capturing flip-flop at 0.235 ns (after stage A's clock gate and a leaf), so
the path loses 80 ps to skew against it. The worst hold path at FF runs
between two configuration registers on ``axi_clk``.

Hold buffers of the trial by the pins that they reach
(scripts/repair_classes.py --layout), against release 1.0's routed layout:

=========================  ===========  =====
hold buffers reaching      release 1.0  trial
=========================  ===========  =====
scan inputs (SI) alone     1,264        1,200
register file inputs       967          722
flip-flop D pins           741          766
other                      228          228
all                        3,200        2,916
=========================  ===========  =====

What each class needs
---------------------

- Register file reads into stage A: the worst class at sign-off, bound by
  skew rather than logic. Release 1.0's tree drives each register file's
  clock buffer from the net one level above its nearest leaf, which clocks
  the register files about 80 ps after the stage A registers that read them.
  Useful skew is the fix: drive that buffer from higher in the tree. The
  writes into the register files (stage W, +20.2 ps) lose what the reads
  gain, and the register files' inputs need about 50 ps of hold, which an
  earlier clock eases.
- Stage A compares and sums: they run beside each other in the channel next
  to both banks, as the specification plans, and the sums are carry chains
  that synthesis already maps to MAJ cells in SLVT. No placement change is
  needed: both banks' pins face the channel.
- Pool view and totals (the worst class at 850 MHz): +13.6 ps routed, no
  change.
- Ports: inputs +29.0 ps (the reset tree from ``rst_n``), outputs over
  160 ps; no change.
- Threshold flavour: SLVT is at 12.9% against the cap of 28%, so the
  repair's flavour swaps have room; LVT is not capped. RVT stays the first
  flavour, so flip-flops and clock buffers keep release 1.0's flavour and
  leakage.
- Long nets across the block's height (the pool totals at mid-height): the
  flow's repair buffers them; no own buffering.
- Scan: the chains are stitched by location after global placement, before
  the tree, so 5,836 of their 11,120 links join flip-flops on different
  leaves, and shift hold at FF takes 1,200 buffers on scan paths alone.
  Ordering the chains by clock leaf after the tree removes the cause.

Plan
----

Two changes, each tried on its own before the signing run:

1. ``SCAN_ORDER=leaf``: flow/restitch.tcl, sourced by the tree stage before
   its timing repair, takes each clock domain's flip-flops leaf by leaf and
   cuts them into the domain's chains again; chains, clocks, lengths and
   scan ports stay as stitched.
2. ``RF_CLOCK_LEVELS=2``: each register file's clock buffer is driven from
   two levels of the tree above its nearest leaf instead of one.

Nothing else of release 1.0's floorplan, register file places, grid or
tree settings changes. Goals for the signing run, in signoff/hrm_950.toml,
from the plan runs below: cell area at most 9,200 um2, from the plan run's
9,106.3 um2 (the trial's 9,278.8 with 1,382 fewer hold buffers), plus 1%,
and power at most 67.0 mW, the trial's 66.3 mW plus 1%, since the plan
removes cells and the register files' power, 55.6 mW of it, does not move.
The power goal was committed before the plan run's own power (66.0 mW) had
been read.

Plan runs
---------

Each built the grade in the work tree with the setting named; the flow's
own setup slack on the routed layout, the hold buffers, and the sign-off's
slack where it was run:

===================  ==============  ============  ==========  ==========  ===========
setting              flow estimate   hold buffers  cell area   setup, SS   hold, FF
===================  ==============  ============  ==========  ==========  ===========
trial (none)         +5.3 ps         2,916         9,278.8     +9.8 ps     +9.0 ps
SCAN_ORDER=leaf      +14.6 ps        2,191         9,249.7     +12.4 ps    +10.0 ps
and RF_CLOCK_LEVELS  +12.5 ps        1,534         9,106.3     +18.8 ps    +9.6 ps
= 2
and RF_CLOCK_LEVELS  +10.8 ps        1,227         not run     not run     not run
= 3
===================  ==============  ============  ==========  ==========  ===========

Cell area is in um2, summed from the routed DEF and the cells' LEF sizes as
the sign-off counts it (the trial's sum equals its figure). The sign-off of
the setting ``SCAN_ORDER=leaf`` alone (with the stage mended as below)
passed every check but ``record``, with 66.4 mW. That of the plan run (both
settings) passed every check but ``record``, on a copy
of signoff/hrm_950.toml that named its files, with 66.0 mW, 1.13 mW of
leakage, an IR drop of 2.47%, 59,349 placed cells and 444,954 um of wire;
a commit message of its setting gives +10.1 ps for its hold, which was the
worst ``axi_clk`` path, while the block's worst is +9.6 ps.

Leaf order cut the links between leaves from 5,836 to 525 and the hold
buffers on scan paths from 1,200 to 159. The register files two levels up
are clocked at 0.275 ns (from 0.315), and the hold buffers at their inputs
fell from 824 to 281. Three levels cut more hold buffers but left stage W at
+18.1 ps and stage L at +27.0 ps in the flow's estimate, so two were kept.

What failed on the way
----------------------

The first version of flow/restitch.tcl walked back from each ``scan_out``
through every repeater to the chain's last flip-flop and reconnected the
first repeater's input. Placement's slew repair shares some of those
repeaters with functional loads, so the functional loads of five such
repeaters moved to other flip-flops. The sign-off of that build ran the workload on the final
netlist for power and stopped: "BENCH FAIL pipeline 0 admit: got valid 0
admit 1 pool 01, expected valid 1 admit 1 pool 1 (cycle 116, test
workload)". The sign-off was stopped there; the stage now reconnects only
a pin whose way to ``scan_out`` carries nothing else, and the grade's routed
netlist is proved equal to the patched RTL again (``make grade-checks``).

Not checked
-----------

- The trial's layout was signed off in the work tree, not from a clean
  checkout, and without ``--record``.
- Synthesis options (adder maps, effort) and the threshold flavour order
  were not tried, since the trial met timing with the flow's own repair.
