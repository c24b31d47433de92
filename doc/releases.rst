Releases
========

Traunsee-HRM has been released eight times since its RTL freeze. Release 1.0
is the tree's RTL laid out by the flow. Releases 1.1, 1.2 and 1.3 bring the
flow control change of design review finding E1 into release 1.0's routed
database by ECO, each one replacing the one before. Release 1.4 adds a
950 MHz grade and release 1.5 a low-power build of the 850 MHz block, both
laid out afresh from release 1.3's sources in release 1.0's outline, pins and
pin order. Release 1.6 lays the low-power build out again with spare cells
for metal-only fixes. Release 1.7 bounds the wait of a pair counter read in
the two builds that are still delivered, the spare build and the grade, and
lays both out again. Five builds stand in the tree, each with its own
sign-off configuration in signoff/.

=======  =========  ==========================================  ======  =======
release  build      content                                     run     commit
=======  =========  ==========================================  ======  =======
1.7      hrm_spare  the spare build and the grade with the      22      607c95d
         hrm_950    counter read's wait bounded, laid out
                    again
1.6                 the low-power build with 48 groups of       20      364e24d
                    spare cells; replaced by release 1.7
1.5      hrm_lp     low-power build, 850 MHz, register file     18      c1b3da1
                    clocks gated per bank
1.4                 950 MHz grade; replaced by release 1.7      16      b8f5472
1.3      hrm_pfc    release 1.0's routed database with the ECO  14      d5dbf71
                    of eco/pfc_enable
1.2                 replaced by release 1.3                     13      5f6277b
1.1                 replaced by release 1.2                     12      8acca14
1.0      hrm        the tree's RTL, 850 MHz                     10      faa7e1f
=======  =========  ==========================================  ======  =======

The commit is the one that the signing run built from a clean checkout.
Release 1.2 itself is commit 61ff464, which records run 13.

Targets of the builds
---------------------

The table gives the specification's targets against release 1.3, release
1.7's grade and release 1.5, with the project's own check of each where it
has one. Release 1.3's figures come from run 14 (commit d5dbf71), the
grade's from run 22 (commit 607c95d) and the low-power build's from run 18
(commit c1b3da1). The README gives the spare build's, and the sections below
those of release 1.4's grade.

======================================  ====================  ====================  ====================  ===============
target (the specification's)            release 1.3, 850 MHz  grade 1.7, 950 MHz    low-power, 850 MHz    own check
======================================  ====================  ====================  ====================  ===============
core clock at SS with 5% OCV            +20.4 ps setup slack  +27.1 ps setup slack  +25.3 ps setup slack
hold at FF                              +8.2 ps               +9.6 ps               +8.7 ps
AXI clock at half, synchronous          met in mode func,     met in mode func,     met in mode func,
                                        23 ps pin skew        23 ps port skew       44 ps port skew
scan shift at 100 MHz, ``scan_en``      +4.35 ns setup        +4.48 ns setup        +4.41 ns setup
timed
4 updates a clock (3.4 and 3.8 per ns)  3.4014 per ns         3.8001 per ns         3.4014 per ns         bench
                                                                                                          test=workload
admit latency 7 clocks                  7 (8.23 ns)           7 (7.37 ns)           7 (8.23 ns)           bench
                                                                                                          test=workload
about 50,000 cells                      53,634 at synthesis   52,921 at synthesis   52,439 at synthesis   PROFILES = 5
eight 64x64 register files, no 128x64   8; none found         8; none found         8; none found         check-withdrawn
1.5:1 outline frozen at 53%             112.32 x 168.48 um    112.32 x 168.48 um    112.32 x 168.48 um    frozen outline
signals on M1 to M7, grid on M8, M9     met                   met                   met                   check-routed
IR drop within 3% per rail              2.21% worst rail      2.47% worst rail      1.77% worst rail
                                        (1.5 mW a register    (1.7 mW a register    (1.5 mW a register
                                        file)                 file)                 file)
SLVT at most 28% of cells               11.4%                 12.9%                 7.4%                  check-routed
pins by side in pipeline order          met, equal to 1.0's   met, equal to 1.0's   met, equal to 1.0's   check-abstract
DRC, LVS, routing                       0 markers, clean      0 markers, clean      0 markers, clean
coverage 90% of lines and branches      100%, 100%            100%, 100%            100%, 100%
mutants 26 of 30, 14 of 20 in control   28 of 30, 20 of 20    28 of 30, 20 of 20    28 of 30, 20 of 20
timing models not optimistic            within 1 ps of the    within 1 ps of the    within 1 ps of the    check-views
                                        block's own timing    block's own timing    block's own timing
power at the workload (low-power        59.1 mW               66.2 mW               34.1 mW
build: at most 45.0 mW)
the build's goals (runs 15 and 17's                           66.2 mW (at most      8,983 um2 of cells
plans)                                                        67.0); 9,163 um2      (at most 9,080);
                                                              of cells (at most     leakage 1.113 mW
                                                              9,200)                (at most 1.13)
counter read answered within 258        no bound              met                   no bound              bench
``axi_clk`` edges                                                                                         test=axi,
                                                                                                          counter_wait
======================================  ====================  ====================  ====================  ===============

Release 1.7
-----------

Release 1.7 bounds the wait of a pair counter read in the builds that are
still delivered, the spare build ``hrm_spare`` that the chip takes at
850 MHz and the 950 MHz grade ``hrm_950``, and lays both out again with
their settings, outline, pins and floorplan unchanged. Before it, a counter
read under an update on its pipeline in every clock was never served, and
the AXI read channel, with every read behind the counter read, was held for
as long as the stream lasted. Now a read whose pipeline holds an update in
stage L in each of the 512 cycles in which it could be served is refused
and answered SLVERR at the 257th ``axi_clk`` edge after its handshake
(specification, Counter reads). Releases 1.0, 1.3 and 1.5 keep the
unbounded wait; they stay in the tree to be rebuilt and are not delivered.

The fix is fixes/counter_wait: the RTL, the bench's test ``counter_wait``
(run ``+test=axi,counter_wait``, so that the bench keeps twelve runs) and
the run list, which ``make grade-src`` and ``make spare-src`` apply after the
builds' own patches. The spare build has a copy of its own sources
(build/spare/src, paths from grades/spare/design.patch), so that the
low-power build stays release 1.5. The build's figures below come from
run 22 (commit 607c95d), and the trial that planned them from run 21.

Run 22 was a whole ``make signoff`` from a clean checkout of commit 607c95d,
with build/ a link to an empty folder and an empty HOME, and printed SIGNOFF
PASS for all five configurations with the locked planned size of 50,000
cells. The routed DEFs of releases 1.0, 1.3 and 1.5 are byte for byte run
20's, and the grade's and the spare build's run 21's. The release bars
passed on hrm_spare in the same checkout; on the grade's new layout they
were started and did not complete in the session.

The project's new checks on the fixed sources are the four-state reset runs
of both copies (``make grade-fourstate``, ``make spare-fourstate``), the spare
copy proved equal to the grade's outside the register file wrapper, whose
file is compared with the low-power build's (``make spare-rtl-equivalence``,
27,231 points), and the bench failing on the copy without the bound (``make
spare-test-bench``). With release 1.7, ``make ci`` signs off the sources of
hrm_spare and hrm_950 (lock, design, bench, coverage and mutants) as it does
those of hrm and hrm_pfc, runs these checks, and runs the spare build's
early sign-off, since its placement is no longer the low-power build's.

===========================  ==========  ==========  ==========  ==========
figure                       spare 1.6   spare 1.7   grade 1.4   grade 1.7
===========================  ==========  ==========  ==========  ==========
setup at SS                  +25.7 ps    +22.4 ps    +18.8 ps    +27.1 ps
hold at FF                   +8.9 ps     +10.3 ps    +9.6 ps     +9.6 ps
synthesized cells            52,439      52,505      52,597      52,921
placed cells                 59,251      59,546      59,349      59,634
cell area                    9,091 um2   9,136 um2   9,106 um2   9,163 um2
SLVT                         7.3%        7.3%        8.0%        12.9%
wire                         438,765 um  444,401 um  444,954 um  443,715 um
power at the workload        34.07 mW    34.16 mW    66.03 mW    66.17 mW
leakage at TT                1.114 mW    1.115 mW                1.175 mW
IR drop, worst rail          1.62%       1.13%       2.47%       2.47%
worst spare distance         18.79 um    18.90 um
===========================  ==========  ==========  ==========  ==========

The 40 new flip-flops are on the ``clk`` chains, eight on each. Both builds'
goals hold: the spare build's cell area 9,136 um2 (at most 9,180) and
leakage 1.115 mW (at most 1.13), the grade's cell area 9,163 um2 (at most
9,200) and power 66.2 mW (at most 67.0).

Open items of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~

None of these fails a check.

- A refused read is kept out of stage L by a term of the wait that changes
  nothing at the pins: without it, the read could enter stage L in cycle
  *a*\ +514, after the slave has answered, and its word would be overwritten
  before any read used it. No bench test covers that term (run 21).
- Releases 1.0, 1.3 and 1.5 keep the unbounded wait.
- The fix was laid out afresh, not made with the spares, whose reach is
  described in the specification (Spare cells).

Release 1.6
-----------

Release 1.6 adds the spare build ``hrm_spare`` (signoff/hrm_spare.toml), the
build that the chip takes at 850 MHz, and releases 1.0, 1.3, 1.4 and 1.5
build what they built before. It is release 1.5's low-power build, from the
same sources (``make lp-src``), settings, outline, pins and floorplan, laid
out again in build/spare with 48 groups of spare cells for a later fix on
the metal and via layers alone. The spares, their places and the reach of a
metal-only fix are in the specification (Spare cells). The build's figures
below come from run 20 (commit 364e24d), and the way the spares are made
from run 19's trial (commit 6cf6e05).

Run 20 was a whole ``make signoff`` from a clean checkout of commit 364e24d,
with build/ a link to an empty folder and an empty HOME. After the project's
own checks it ran the five sign-offs two at a time and printed SIGNOFF PASS
for all five in 132 minutes. ``make release`` in the same checkout ran the
five with ``--release`` three at a time, for time. The kernel killed release
1.0's run for memory four minutes in, and ``make release`` ended with exit
1; that run was repeated by hand with the same command beside the spare
build's, and all five printed SIGNOFF PASS with nothing open. The commits after 364e24d change CI's goal
for the spare build, the run records and the documents. The routed DEFs of releases 1.0, 1.3, 1.4 and 1.5 from run 20
are byte for byte those of a rebuild of release 1.5's commit dcc7775, whose
hashes run 20's record gives. Run 18's own files were on a machine that has
since been replaced, so they were not compared.

The tree stage makes the spares after the tree, the scan order by leaf and
the tree's repair (``SPARE_CELLS=1``, flow/spare.tcl), on the free sites
nearest each group's point, fixed there, with the gates, clock gates and
ties ``dont_touch``. Made before detailed placement, as planned, they moved
2,080 design cells, the tree changed and the flow's routed setup estimate
fell by 10 ps. Made in the tree stage, the tree is release 1.5's. The
project's checks on the build:

- The floorplan check, on the tree stage's and the routed database, counts
  48 groups of the mix (720 spares and 48 ties), every input on its group's
  tie, every output open, no spare on a clock net or a chain, every spare
  fixed and the 20 um rule (worst 18.79 um, ``ICGx1``). It fails on a spare
  input moved onto a signal net and on a group moved 12 um (``make
  spare-test-checks``).
- The flow's setup check, the chain cover check and the scan shift
  simulation leave out the 96 spare flip-flops by name and count them.
- The views check compares the spare list with the netlist, and fails on a
  list without one spare (``make spare-test-views``).
- ``make spare-checks`` adds the GDS picture, scan shift through all eight
  chains, the routed and withdrawn-shape checks, equivalence of the routed
  netlist with the build's RTL, the views check at 850 MHz and the abstract
  check against release 1.0's.

The build against release 1.5 (run 18):

===========================  =====================  =====================
figure                       release 1.5 (run 18)   release 1.6 (run 20)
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
spare cells                  none                   768 (48 groups)
===========================  =====================  =====================

Hold buffers by the pins that they reach: scan inputs alone 120 (release
1.5 120), register file inputs 501 (489), flip-flop D pins 727 (734), other
285 (308). Power by class is release 1.5's to the hundredth of a mW
(register file clock pins 11.96, clock tree 3.24, sequential 3.46,
combinational 2.31), and the spares' leakage is 0.0001 mW. The build's goals
from run 19's plan passed: cell area 9,090.9 um2 (at most 9,180) and leakage
1.114 mW (at most 1.13).

Open items of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~

None of these fails a check.

- The spares are made in the tree stage, not before detailed placement as
  the plan had them, since that changed the tree and cost 10 ps (run 19).
  The distance rule is checked on the tree stage's database and the routed
  one, and the placed database holds no spares.
- The reach of a metal-only fix is the flow's timing of the routed layout at
  SS, which reads the worst end 4.4 ps below the sign-off.
- No metal-only fix has been made. The floorplan and views checks expect
  every spare tied and listed as built, so a fix must give them the list of
  the spares that it uses.
- ``make ci`` takes the build to its tree stage (synthesis, flow, floorplan
  check with the spare rules, flow checks and the bad inputs); its routing,
  GDS, views, scan shift, equivalence and sign-off run in ``make signoff``
  and ``make release``, for time.

Release 1.5
-----------

Release 1.5 adds the low-power build ``hrm_lp`` (signoff/hrm_lp.toml), and
releases 1.0, 1.3 and 1.4 build what they built before. The build is release
1.3's function, cycle for cycle, with each register file's read and write
clocks gated by the register file's own read and write enables, synthesized
and laid out afresh at a ``clk`` period of 1,176 ps in release 1.0's outline,
pins and pin order, in build/lp. The build's figures below come from run 18
(commit c1b3da1), and the reasons for its two settings from run 17's trial
(commit 4a453a4).

Run 18 was a whole ``make signoff`` from a clean checkout of commit c1b3da1,
with build/ a link to an empty folder and an empty HOME. After the project's
own checks it printed SIGNOFF PASS for all four configurations in 95
minutes: signoff/hrm.toml (release 1.0), signoff/hrm_pfc.toml (release 1.3),
signoff/hrm_950.toml (the grade) and signoff/hrm_lp.toml (the low-power
build). ``make release`` in the same checkout, with the record that run 18
wrote, printed SIGNOFF PASS for three. Release 1.3's run was killed for
memory with four runs and CI side by side. Commit 4eb922a runs them two at a
time, and with it ``make release`` in the same checkout ran all four with
``--release`` on their own folders and printed SIGNOFF PASS for all four with
nothing open (63 minutes). Commits after c1b3da1 change that recipe, the
record that run 18 wrote, the run records and the documents. The routed DEFs
of releases 1.0, 1.3 and 1.4 from run 18 are byte for byte run 16's, as they
were run 14's.

The build's sources are release 1.3's, copied with eco/pfc_enable's patches
and grades/lp's by ``make lp-src``. grades/lp changes the register file
wrapper alone (rtl/hrm_sram.v). ``rclk`` goes through a clock gate enabled by
the read enable and ``wclk`` through a second enabled by the write enable,
both the project's clock gate wrapper with the test enable on ``scan_en``
(rtl/hrm_pipe.v passes it in), 16 gates in all. The locked bench runs its
twelve runs on it unchanged. Its checks:

- ``make lp-rtl-equivalence`` proves the build's RTL equal to release 1.3's
  outside the wrapper (27,186 points, in Yosys, since the equivalence tool
  refused a second RTL reference), and fails on bank 0 read with bank 1's
  enable.
- ``make lp-wrapper-proof`` proves the gated wrapper, synthesized with its
  gates kept, equal to its RTL and to the ungated wrapper with the gates
  taken as enables and ``scan_en`` free, and fails on a read gate that opens
  on the complement of its enable.
- ``make lp-wrapper`` simulates the gated wrapper, with the gate cell's
  latch model, against the ungated register file on random enables,
  addresses and data, 200,524 reads with the gates closed on about half of
  them, and fails on a read gate that opens on the other bank's reads.
- ``make lp-fourstate`` runs the four-state reset simulation on its RTL.
- The sign-off's ``equiv`` and ``rtl`` checks pass on the build.

The flow's own stages run in build/lp from synthesis at 1,176 ps to the GDS
and views, with release 1.0's floorplan, register file places and grid,
release 1.4's scan order by clock leaf (``SCAN_ORDER=leaf``) and register
file clocks two levels above the nearest leaf (``RF_CLOCK_LEVELS=2``). Two
settings are the build's own, each with its reason in run 17's record:

- ``RF_CLOCK_GATES=ICGx8DC`` makes the tree stage move the gates instead of
  the register file pins. Each gate keeps its pin, stands beside it just
  outside the halo and takes its clock from the tap, and is resized from the
  RTL's ``ICGx1_ASAP7_75t_R`` to ``ICGx8DC_ASAP7_75t_R`` (at most 42 ps of
  slew at the pins). The stage stops if a pin is driven by anything but its
  own gate, as ``make lp-test-checks`` shows. The gate followed by the pin
  buffer was tried too and clocked the register files 17 ps later against
  the flip-flops.
- ``LP_CTS_ARGS`` aims the tree's leaves at 45 ps of slew. With this build's
  placement the tree builder otherwise aimed at 37.5 ps and made 813 buffers
  where the other builds make about 300, with 77 ps more insertion and a
  port skew over the limit.

The build against release 1.3, both from their signing runs:

==========================  ==================  ==================
figure                      release 1.3 (run    low-power (run 18)
                            14)
==========================  ==================  ==================
setup slack at SS           +20.4 ps            +25.3 ps
hold slack at FF            +8.2 ps             +8.7 ps
gate enable slack at SS,    none                +436.9 ps read,
routed, flow's timing                           +519.4 ps write
placed cells                61,384              58,501
cell area                   9,205.7 um2         8,983.3 um2
hold buffers                3,247               1,651
power at the workload       59.1 mW             34.1 mW
register file clock pins    36.6 mW             12.0 mW
leakage                     1.15 mW             1.11 mW
IR drop, worst rail         2.21%               1.77%
==========================  ==================  ==================

The gates cost no setup. The register files are clocked from a gate beside
their pins at the tap that release 1.4 uses, 5.5 ps before the flip-flops'
mean arrival on average, and the gates' enable paths have over 400 ps to
spare. Run 18's record has the rest, and power by class.

.. figure:: ../runs/18-lp.png
   :width: 300

   The low-power build's layout (run 18).

With release 1.5, ``make ci`` runs the bench runs, the model cases and the
sign-off command on the sources (lock, design, the bench on the RTL, coverage
and mutants) for release 1.0 and for the ECO's patched copy. Beside them it
runs release 1.0's flow to its routed database with the flow checks, its
equivalence proof and early sign-off, and the ECO from the patches to its
routed database with its equivalence proof, early sign-off, ``[frozen]``
exceptions, views, abstract check and scan shift. The grade and the
low-power build go through synthesis and the flow to global placement with
their early sign-off and floorplan and flow checks. It also runs the own
checks' bad inputs (a patch that no longer applies exactly among them), the
four-state reset simulations and the low-power build's wrapper simulation
and proof. ``bash .ci/run`` with an empty HOME passed on a clean checkout of
commit ecaa992 in 1,176 s (20 minutes), before the wrapper proof was added.
It passed on commit 10099e7, which records run 18, in 1,321 s beside the
release run, and on commit 4eb922a in 1,287 s.

Open items of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

None of these fails a check.

- The wrapper proof takes each gate as the enable of the register file that
  it clocks, as read from the gate's Liberty. The gate's latch, glitches on
  the gated clocks and the register file model's unknown read data on a read
  of the address being written (compared as don't care) are left to the
  simulation (``make lp-wrapper``).
- The proof outside the wrapper runs in Yosys, since the equivalence tool
  refused a second RTL reference as its candidate. It starts from equal
  register states, as after a common reset, not from reset itself.
- Power is judged at the workload, in which each bank is read and written in
  about a third of the cycles. Under full traffic the clock pins draw about
  18 mW instead of 12 mW, which was not simulated.
- The build's hold buffers are 1,651 against release 1.4's 1,534, with 489
  at register file inputs (281) and 308 in other chains (204). Into D pins
  there are 734 (release 1.4 903). Release 1.4's growth there came from
  configuration registers on ``axi_clk`` into ``clk`` flip-flops (336
  buffers against release 1.0's 33), which depends on where the two trees'
  leaves reach those endpoints, and it is 134 here. No path was changed for
  it.
- ``make ci`` takes the build only to global placement (synthesis, flow,
  early sign-off, floorplan and flow checks) with its wrapper simulation,
  wrapper proof and four-state simulation. Its routing, GDS, views, the
  proof of its RTL outside the wrapper (12 minutes with its bad input), the
  proof of its routed netlist, scan shift and sign-off run in ``make
  signoff`` and ``make release``, for time.
- Mutant 19 of the draw now holds a gated register file's read enable at 1
  at its ``ren_in`` pin. It survives as before (run 07's record), since the
  gate opens only when the enable is high anyway, and extra reads change no
  output.
- The register files draw 3.1 mW each in the build's sign-off power (1.6 mW
  from their Liberty tables plus the specification's 1.5 mW estimate), so
  power and IR drop are overstated.

Release 1.4
-----------

Release 1.4 adds the 950 MHz grade ``hrm_950`` (signoff/hrm_950.toml), and
releases 1.0 and 1.3 build what they built before. Run 16, from a clean
checkout of commit b8f5472, signed off release 1.0, release 1.3 and the grade
with SIGNOFF PASS, and ``make release`` passed all three with nothing open.
The grade's figures below come from run 16, and the reasons for its two
settings from run 15's trial (commit 4a7b718).

The grade's sources are release 1.3's, copied with eco/pfc_enable's patches
and grades/950/design.patch by ``make grade-src``. The patch sets the grade's
clocks, so that the bench runs at 1.0526 ns, and no RTL changed. Its
constraints are constraints/hrm_950_func.sdc (the two periods) with release
1.0's port and shift constraints, since the port budgets stay the same in
ps. The flow's own stages run on it in build/grade_950 from synthesis at the
grade's period to the GDS and views, with release 1.0's floorplan, register
file places, grid and tree settings but two:

- ``SCAN_ORDER=leaf`` makes flow/restitch.tcl order each clock domain's scan
  chains leaf by leaf once the clock tree is built, so that neighbours on a
  chain share a clock leaf (links between leaves 5,836 to 525, hold buffers
  on scan paths 1,200 to 146). Count, clocks, lengths and ports of the
  chains stay as the specification gives them.
- ``RF_CLOCK_LEVELS=2`` drives each register file's clock buffer from two
  levels of the tree above its nearest leaf instead of one. The worst class
  of paths, the register file reads into stage A, had lost 80 ps to the
  register files' later clock, and with the chains ordered by leaf their
  inputs took 824 hold buffers (now 281).

Run 15's record holds the trial, which met timing at
sign-off with +9.8 ps and no change, the path classes at placement and
routed, the plan and its goals. Run 16's record holds the signing run. The
grade against release 1.3, both from their signing runs:

==========================  ==================  ==================
figure                      release 1.3 (run    grade (run 16)
                            14)
==========================  ==================  ==================
period of ``clk``           1,176 ps            1,052.6 ps
setup slack at SS           +20.4 ps            +18.8 ps
hold slack at FF            +8.2 ps             +9.6 ps
placed cells                61,384              59,349
cell area                   9,205.7 um2         9,106.3 um2
utilization                 63.1%               62.5%
SLVT, LVT, RVT              11.4, 8.2, 80.4%    8.0, 12.0, 80.0%
hold buffers                3,247               1,534
wire length                 444,443 um          444,954 um
power, leakage              59.1, 1.15 mW       66.0, 1.13 mW
IR drop, worst rail         2.21%               2.47%
==========================  ==================  ==================

``make grade-route`` builds the grade's routed database, ``make grade-gds``
its GDS and ``make grade-views`` its hand-off views, which the integration
notes describe. ``make grade-analysis`` writes the path classes and repair
classes that the records quote.

.. figure:: ../runs/16-grade.png
   :width: 300

   The 950 MHz grade's layout (run 16).

Open items of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

None of these fails a check.

- The grade's margin is +18.8 ps of setup at SS, on a register file read
  into stage A's shared usage sum. The flow's repair stops near its own
  target once paths are met, so the grade was not pushed further.
- ``make ci`` takes the grade only to global placement (synthesis, flow,
  early sign-off, floorplan and flow checks). Its routing, GDS, views,
  equivalence, scan shift and sign-off run in ``make signoff`` and ``make
  release``, for time.
- The grade's four-state reset simulation is release 1.3's (``make
  eco-fourstate``), since the grade's RTL is the same patched copy, file for
  file.
- In the grade the register files draw 6.95 mW each in the sign-off's power
  (their Liberty tables at 950 MHz plus the 1.7 mW estimate), 55.6 of its
  66.0 mW.

Release 1.3
-----------

The function, the bench, the patches of eco/pfc_enable and release 1.0 are
release 1.2's. The ECO stage changed, so that the patch is the size of the
change. The build is signed off as signoff/hrm_pfc.toml. Its figures come
from run 14, a whole sign-off from a clean checkout of commit d5dbf71, and
release 1.2's below from run 13 (commit 5f6277b). Run 14's record holds the
plan, written before the run, and what came of it.

- The AXI read data bits 7:0 take a directed entry (eco/pfc_enable/entries).
  Release 1.0 answers zero at 0x0030, so each new bit is release 1.0's bit
  ORed with the register's bit while a read of 0x0030 is captured, 22 cells
  at the D pins of ``s_axi_rdata``. Release 1.2 copied about 1,550 cells of
  read data cones for them and removed 1,111 of release 1.0's.
- New cells are placed after every connection of the patch is made, at the
  median of their nets' spans, registers included. Drivers of more than
  eight loads take the strongest drive of their kind, and a clock leaf takes
  at most two new registers. Release 1.2 placed each new cell at the mean of
  its placed neighbours before its loads were joined, which left cells at
  the die's corner and the enable copies of stage A beside the configuration
  register. Its new nets averaged 20 um.
- The repair buffers only the patch's nets. Release 1.2's hold repair put
  897 buffers on chains that release 1.0's cells drive and that end on
  release 1.0's registers, register files or logic, where its estimate was
  below the flow's 10 ps margin. Those paths now keep release 1.0's cells,
  and hold at FF is +8.2 ps, near release 1.0's +8.4 ps, rather than release
  1.2's +9.8 ps.
- Threshold swaps happen outside an incremental routing session, and only on
  the cells that the patch's paths run through. Inside a session, release
  1.2's swaps had removed the wires of 5,148 nets, which the router laid
  again.

The ECO's own targets, from the plan, against release 1.2 and the bounds set
for release 1.3:

====================  ===========  ============  ==============  ===================
figure                release 1.2  bound         goal (plan)     release 1.3, run 14
====================  ===========  ============  ==============  ===================
cells added           3,737        2,000         at most 1,000   869
cells removed         1,111        0             0               0
cells resized         1,874                                      1,958
cells moved           0            0             0               0
nets rerouted         14,014       7,000         at most 2,600   2,256
wire length           523,164 um   451,600 um    at most         444,443 um
                                                 446,000 um
====================  ===========  ============  ==============  ===================

The patch is 784 cells: one multiplexer for each of 491 pause pairs, four
gates for each of the other 21, 37 inverters of the enables, eight gates on
stage A's headroom choice and the register decode, 68 cells of the enable
multiplexer and register write copied from the new synthesis, the 22 cells
of the read data entry, and 73 new registers and clock gate. The repair adds
85 cells. The resized cells are release 1.0 cells on the patch's paths that
changed threshold voltage in place. ``[frozen]`` keeps ports, placement,
pins, pin order, outline and clock tree. Its only exceptions are the new
registers and their clock gate, generated into signoff/hrm_pfc.eco.toml. The
ECO'd routed netlist is proved equal to the patched RTL, and release 1.0's
to the tree's.

To build release 1.3 from a checkout, ``make eco-route`` makes the patched
copy of the sources (``make eco-src``, build/eco/pfc_enable/src), synthesizes
it, rebuilds release 1.0's routed database, chooses the patch (``make
eco-patch``), and applies, repairs and routes it. ``make eco-gds`` and
``make views`` write the GDS and the hand-off views. At release 1.3, ``make
signoff`` signed off all three configurations and ``make release`` ran them
with ``--release``. ``make eco-analysis`` writes the wire by class, the
repair by path and the patch on the slowest paths that the record quotes.

.. figure:: ../runs/14-eco.png
   :width: 300

   Release 1.3's layout at 850 MHz (run 14). The 869 cells that the ECO
   adds to release 1.0's layout are marked in yellow.

Open items of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

None of these fails a check.

- The ECO stage chooses and checks its patch by simulating the two netlists
  on seventeen vector sets, which is no proof. Choosing takes two
  refinements (about 4 minutes). Correctness rests on the equivalence proof
  (``make eco-equivalence``) and on the sign-off's ``equiv`` and ``rtl``
  checks.
- 1,958 cells of release 1.0 on the patch's paths changed threshold voltage
  in place (1,884 to a faster flavour, 72 to a slower one). The swaps aim at
  14 ps of the flow's own estimate, which reads about 4 to 6 ps below the
  sign-off's. Without them the patch's paths came to -3.5 ps in that
  estimate. The swaps keep footprint, pins and wires.
- Hold buffers are the repair's largest kind, 47 cells, 37 of them on the
  scan paths of the new registers, whose clock leaves can differ from their
  scan neighbours'. Giving each new register its scan neighbour's leaf was
  tried. Its clock wires crossed the pipeline and broke the clock slew limit
  (68.9 ps against 60), and hold fell to +5.8 ps.
- The bench of the ECO merges release 1.0's two reset runs into one run and
  its three random seeds into another, so that its twelve runs hold the three
  flow control runs. Each part runs from its own resets and keeps every check.
- The register files draw 6.2 mW each in release 1.3's sign-off power
  (4.7 mW from their Liberty tables plus the specification's 1.5 mW
  estimate), so power and IR drop are overstated.

Release 1.2
-----------

Release 1.2 is commit 61ff464, and its figures come from run 13, which built
commit 5f6277b from a clean checkout. It had release 1.3's function and
patches. Its ECO copied the read data cones (about 1,550 cells) and removed
1,111 cells of release 1.0, and it placed and repaired the patch as run 14's
record describes: 3,737 cells added, 14,014 nets rerouted, 523,164 um of
wire. Release 1.3 replaces it.

Release 1.1
-----------

Release 1.1 is commit 8acca14, signed by run 12. It had the same function in
the tree's RTL and reached the layout by an ECO that copied each changed
endpoint's cone: 6,596 cells added, 2,262 removed, 20,751 nets rerouted.
Release 1.2 replaced it.

Release 1.0
-----------

Release 1.0 is commit faa7e1f, signed by run 10. Its RTL, bench, constraints
and flow are the tree's. ``make route`` rebuilds its routed database in
build/flow, identical to run 10's, and ``make gds`` its GDS.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 474ba5d, after the change for the second
review's finding S1, with 52,362 cells at synthesis and ``PROFILES`` = 5.
The outline derived from that synthesis, a die of 112.320 by 168.480 um
(core 108.0 by 164.16 um), is frozen in the floorplan with it. The first
freeze, at commit 9fe52a1, is recorded in the run table. The tree's RTL is
release 1.0's. The change for design review finding E1 stands in
eco/pfc_enable (53,634 cells at synthesis of the patched copy) and reaches
the layout by ECO, within the frozen outline.
