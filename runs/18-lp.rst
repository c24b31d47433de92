Run 18: release 1.5, the low-power build, signed off
=====================================================

Run 18 built commit c1b3da1 in a clean checkout, with build/ linked to an
empty folder and an empty HOME, and ran ``make signoff
SIGNOFF_ARGS=--record`` and then ``make release`` in that checkout. The
first signs off the four configurations one after another after the
project's own checks, and the second runs the four with ``--release``, each
on its own folder. An earlier start of the same run on commit ecaa992 was
stopped after 16 minutes to take in the wrapper proof (``make
lp-wrapper-proof``), so that the signing commit carries every own check.

Verdicts
--------

``make signoff SIGNOFF_ARGS=--record`` ended with exit 0 after 5,701 s
(95 minutes), the own checks of all four builds first:

::

    SIGNOFF PASS hrm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hrm_pfc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hrm_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hrm_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` was not applicable because the run wrote the record: it added
hrm_lp's rows to runs/signoff.csv and left the other three configurations'
rows as they were. ``make release`` in the same checkout, with that record,
ran the four with ``--release`` side by side at four threads each, the recipe
of commit c1b3da1, while CI ran beside them. Three printed SIGNOFF PASS with
nothing open:

::

    SIGNOFF PASS hrm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hrm_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hrm_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.3's run was killed by the kernel for memory during its ``frozen``
check (exit 137), and ``make release`` ended with exit 2 after 2,559 s. Each
run takes up to about 11 GB, and four with CI came near the machine's 47 GB.
Commit 4eb922a runs the four two at a time at six threads each; it was
pulled into the same checkout, where it changes only that recipe and
documents, and ``make release`` ran again with the same record:

::

    SIGNOFF PASS hrm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hrm_pfc: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hrm_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hrm_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

That ``make release`` ended with exit 0 after 3,760 s (63 minutes, the own
checks included), with nothing open.

Releases 1.0, 1.3 and 1.4 rebuilt byte for byte: the routed DEFs of
build/flow, build/eco/pfc_enable and build/grade_950, and the grade's scan
chain report, equal run 16's. The low-power build's routed DEF equals the
plan run's of run 17 byte for byte, so the plan's figures in run 17's record
are this run's.

The build
---------

Release 1.5 is release 1.3's function with each register file's read and
write clocks gated by the register file's own enables (grades/lp), laid out
afresh at 1,176 ps in release 1.0's outline, pins, floorplan, register file
places and grid, with the settings of run 17's plan: ``SCAN_ORDER=leaf``,
``RF_CLOCK_LEVELS=2``, ``RF_CLOCK_GATES=ICGx8DC`` and ``LP_CTS_ARGS`` (leaves
aimed at 45 ps).

Own checks of the build, all passed in this run (``make signoff``):

- ``lp-rtl-equivalence``: the build's RTL equals release 1.3's outside the
  register file wrapper, 27,186 points proved; ``lp-test-checks`` shows it
  failing on bank 0 read with bank 1's enable, and the tree stage stopping
  on a register file clock pin taken back onto ``clk``;
- ``lp-wrapper-proof``: the gated wrapper, synthesized, equals its RTL and
  the ungated wrapper with the gates taken as enables and ``scan_en`` free;
  it fails on a read gate that opens on the complement of its enable;
- ``lp-wrapper``: 200,524 reads of the gated wrapper against the ungated
  register file in simulation, with the gate cell's latch model; it fails
  on a read gate that opens on the other bank's reads;
- ``lp-fourstate``: no control output unknown after either reset;
- ``lp-checks``: picture, scan shift through all eight chains (11,128
  flip-flops), routed and withdrawn-shape checks, equivalence of the routed
  netlist with the build's RTL, views check (no model optimistic by more
  than 1 ps against the block's own timing), and ``hrm.lef`` and
  ``hrm_pins.csv`` equal to release 1.0's.

Release 1.3 against release 1.5
-------------------------------

Both from their signing runs (run 14 and this one):

===========================  =====================  =====================
figure                       release 1.3 (run 14)   release 1.5 (run 18)
===========================  =====================  =====================
setup slack at SS            +20.4 ps               +25.3 ps
hold slack at FF             +8.2 ps                +8.7 ps
TNS                          0                      0
placed cells                 61,384                 58,501
cell area                    9,205.7 um2            8,983.3 um2
utilization                  63.1%                  61.8%
SLVT, LVT, RVT               11.4, 8.2, 80.4%       7.4, 9.8, 82.7%
hold buffers                 3,247                  1,651
wire length                  444,443 um             438,337 um
power at the workload        59.08 mW               34.07 mW
leakage                      1.150 mW               1.113 mW
IR drop, worst rail          2.21%                  1.77%
clock insertion, mean        274 ps                 263 ps
port skew                    32 ps                  44 ps
===========================  =====================  =====================

Hold buffers by the pins that they reach (scripts/repair_classes.py
--layout), against release 1.0's and release 1.4's:

=========================  ===========  ===========  ===========  ===========
hold buffers reaching      release 1.0  release 1.3  release 1.4  release 1.5
=========================  ===========  ===========  ===========  ===========
scan inputs (SI) alone     1,264        1,326        146          120
register file inputs       967          967          281          489
flip-flop D pins           741          726          903          734
other                      228          228          204          308
all                        3,200        3,247        1,534        1,651
=========================  ===========  ===========  ===========  ===========

Power at the workload by class (scripts/power_classes.py, from each run's
power/instances.tsv; ``make signoff`` writes build/signoff/power_classes.txt),
in mW:

==========================  =====================  =====================
class                       release 1.3 (run 14)   release 1.5 (run 18)
==========================  =====================  =====================
register file clock pins    36.60                  11.96
register file other pins    0.07                   0.07
register file leakage       1.03                   1.03
register file estimate      12.00                  12.00
clock tree                  3.38                   3.24
sequential                  3.46                   3.46
combinational               2.55                   2.31
all                         59.08                  34.07
leakage of the cells        0.12                   0.08
==========================  =====================  =====================

The gates take the register file clock pins from 36.6 to 12.0 mW, and the
build draws 34.1 mW against its limit of 45.0 mW. In the workload each bank
is read and written in about a third of its cycles. The 16 gates draw
0.57 mW, counted in the clock tree. Leakage is the register files' 1.03 mW
and the cells' 0.08 mW; no threshold swap stage was added, since the cells'
whole leakage is under a tenth of a milliwatt.

What the gates cost in timing
-----------------------------

The register files' clock pins and the reads into stage A, against release
1.4 (run 16, at 950 MHz) and release 1.3 (run 14), on each routed layout at
SS (scripts/rf_clocks.tcl, scripts/path_classes.tcl):

==============================  ===========  ===========  ===========
figure                          release 1.3  release 1.4  release 1.5
==============================  ===========  ===========  ===========
pin driver                      BUFx12f      BUFx12f      ICGx8DC
pin slew, worst                 57.6 ps      57.4 ps      42.1 ps
pin arrival, mean               287.4 ps     251.2 ps     243.8 ps
against the flip-flops' mean    +28.7 ps     -2.8 ps      -5.5 ps
register file read into stage   +16.5 ps     +12.9 ps     +23.4 ps
A, flow's timing                             (950 MHz)
register file input hold        967          281          489
buffers
==============================  ===========  ===========  ===========

Release 1.3's and 1.4's columns are read from run 16's layouts (release
1.3's routed DEF is run 14's byte for byte).

The gates cost no setup. Resized to ``ICGx8DC_ASAP7_75t_R`` and standing
beside their pins, each takes about 75 ps from the tap, where release 1.4's
buffer takes about 40 ps, but the tap is two levels above the nearest leaf,
so the register files are still clocked 5.5 ps before the flip-flops' mean
arrival. The gates' enable paths, stage L's registers and the counter
read's request registers to the read gates and stage W's registers to the
write gates, have +436.9 ps (read) and +519.4 ps (write) in the flow's
timing of the routed layout; the sign-off times the 16 enable pins with the
rest (its audit lists them as timed) within its worst setup of +25.3 ps. The
register file inputs take 208 more hold buffers than in release 1.4, where
the register files were clocked 2.8 ps before the flip-flops' mean arrival
against 5.5 ps here, and the gate adds its own spread between the pins (23 ps
before to 12 ps after the mean).

What closed the trial's miss was the tree, not the gates (run 17): with the
builder's leaves at 37.5 ps the tree had 813 buffers and 340 ps of
insertion, and the port skew failed the sign-off's ``clocks`` check at
65.3 ps; at 45 ps it has 286 buffers, 263 ps and 43.9 ps.

Worst paths
-----------

Setup at SS, mode ``func`` (build/signoff/hrm_lp/timing/func/SS/setup.rpt,
group ``clk``): +25.3 ps, from pipeline 2's bank 1 to stage A's shared usage
sum::

    0.2142 ^ clkbuf_4_12__f_clk/Y (BUFx8_ASAP7_75t_R), the tap
    0.2889 ^ u_pipe2.u_bank1.u_read_gate.u_cell/GCLK (ICGx8DC_ASAP7_75t_R)
    0.2905 ^ u_pipe2.u_bank1.u_ram/rclk (fakeregfile_64x64)
    0.5303 v u_pipe2.u_bank1.u_ram/rdata_out[45] (fakeregfile_64x64)
             ... forwarding, then the carry chain of the sum ...
    1.3262 ^ u_pipe2.u_stage_a.shared_usage[25]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
    1.3639 ^ u_pipe2.u_stage_a.u_stage_gate.u_cell/GCLK, next edge
    0.0253   slack (MET)

The capturing register sits behind stage A's clock gate and is clocked at
0.188 ns, 103 ps before the register file.

Hold at FF, mode ``func`` (FF/hold.rpt): +8.7 ps, from ``scan_in[3]`` to the
first flip-flop of its chain, ``u_pipe2.u_headroom.g_port[10].usage_q[8]``.

Layout
------

.. image:: 18-lp.png
   :width: 300

18-lp.png is flow/image.py drawn at 300 px from this run's GDS
(``IMAGE_WIDTH=300``; ``make lp-checks`` draws it at 600 px).

What failed on the way
----------------------

- The first start of this run, on commit ecaa992, was stopped to take in
  the wrapper proof; nothing had failed in it.
- The first ``make release`` lost release 1.3's run to the kernel's memory
  limit, as above; the release runs now go two at a time.
- Run 17's record lists what failed while the plan was built.

Not checked
-----------

- Power under full traffic on all four pipelines was not simulated; the
  clock pins would draw about 18 mW there.
- The wrapper proof takes each gate as an enable, from its Liberty; the
  gate's latch and glitches on the gated clocks rest on the simulation.
- The proof of the RTL outside the wrapper starts from equal register
  states, not from reset.
- The sign-off's ``rtl`` check proves most compare points and rests the
  rest on 20,000 random cycles, as its note says; the equivalence proof of
  the routed netlist against the build's RTL covers all.
- The DRC deck checks 41 of the die's 204 windows in a draw.
