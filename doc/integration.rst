Traunsee-HRM integration notes
==============================

``hrm`` is delivered as one hardened block with its own clock trees, power
grid up to M9 and scan chains. This document gives what chip integration
needs to place it, connect it and time it. The ports and registers are in the
Traunsee-HRM interface specification, and the behaviour behind them in the
Traunsee-HRM specification.

Changes in release 1.7
----------------------

Release 1.7 lays out the two delivered builds again, the spare build
``hrm_spare`` that the chip takes at 850 MHz and the 950 MHz grade
``hrm_950``, from sources that bound the wait of a pair counter read. A
counter read whose pipeline has an update in stage L in each of the 512
cycles in which it could be served is refused, and the slave answers it with
SLVERR and zero data at the 257th ``axi_clk`` edge after its handshake, so
that an update in every clock no longer holds the AXI read channel, and
every read behind it, for as long as the stream lasts. Software should read
the counter again after such an answer. The Traunsee-HRM specification
(Counter reads) and the interface specification (AXI transfers) give the
cycles.

Outline, pins, pin order, clocks, constraints, spare groups and scan
structure stay as in releases 1.6 and 1.4, and ``hrm.lef`` and
``hrm_pins.csv`` equal release 1.0's (``make spare-checks`` and ``make
grade-checks`` compare them). The netlist, parasitics, timing models, GDS,
spare list and scan order come from each build's new layout, so chip timing
must be run again with them. The fix adds 40 flip-flops on the ``clk``
chains, eight on each (see Scan). Releases 1.0,
1.3 and 1.5 in the tree keep the unbounded wait and are not delivered.

Changes in release 1.6
----------------------

Release 1.6 is the build that the chip takes at 850 MHz, ``hrm_spare``. It is
the low-power build of release 1.5 laid out again with 48 groups of spare
cells for a later fix on the metal and via layers alone, and keeps release
1.5's function, power, clock gates, outline, pins and pin order. No released
layout before it holds spare cells, so any logic fix after tape-out would
need new base layers. The spares, their places and what a metal-only fix can
reach are described in the Traunsee-HRM specification (Spare cells).

==================  ==============================================  ==============================================
view                low-power build, release 1.5                    spare build, release 1.6
==================  ==============================================  ==============================================
folder              build/lp/views (``make lp-views``)              build/spare/views (``make spare-views``)
``hrm.gds``         build/lp/results (``make lp-gds``)              build/spare/results (``make spare-gds``)
``hrm.lef``,        equal to release 1.0's                          equal to release 1.0's (``make spare-checks``
``hrm_pins.csv``                                                    compares them)
timing models       timed at 850 MHz from its own layout            timed at 850 MHz from its own layout
``hrm_func.sdc``,   periods 1,176 and 2,352 ps; 10,000 ps           the same
``hrm_shift.sdc``
``hrm.v``,          the build's own netlist, with 16 clock gates    the build's own netlist, with the 16 clock
``hrm.spef``        ``ICGx8DC_ASAP7_75t_R`` at the register files   gates and 768 spare cells
``hrm_spares.csv``  none                                            each spare cell: instance, cell, group, lower
                                                                    left corner in um, orientation and tie net
scan chains         ordered by clock leaf                           ordered by clock leaf; no spare on a chain
==================  ==============================================  ==============================================

For the chip, the spares change nothing. They are tied low with their
outputs open, so they add no clock sink, no scan flip-flop and no timed
path, and draw only leakage. A later metal-only fix changes the block's
netlist, parasitics and timing models, and is delivered with its own views
and the list of the spares that it used.

Changes in release 1.5
----------------------

Release 1.5 adds a low-power build of the 850 MHz block (``hrm_lp``): release
1.3's function, registers and ports, cycle for cycle, with each register
file's read and write clocks gated by the register file's own read and write
enables, laid out afresh at 1,176 ps in release 1.0's outline, pins and pin
order. At the workload it draws 34.1 mW against release 1.3's 59.1 mW (run
18). Release 1.3 stays the 850 MHz block and release 1.4 the 950 MHz grade,
both unchanged. Each build's views come from its own layout and must not be
mixed with another's:

==================  ==============================================  ==============================================
view                850 MHz, release 1.3                            low-power build, release 1.5
==================  ==============================================  ==============================================
folder              build/eco/pfc_enable/views (``make views``)     build/lp/views (``make lp-views``)
``hrm.gds``         build/eco/pfc_enable/results                    build/lp/results (``make lp-gds``)
``hrm.lef``,        release 1.0's                                   equal to release 1.0's (``make lp-checks``
``hrm_pins.csv``                                                    compares them)
timing models       timed at 850 MHz                                timed at 850 MHz from its own layout
``hrm_func.sdc``,   periods 1,176 and 2,352 ps; 10,000 ps           the same
``hrm_shift.sdc``
``hrm.v``,          release 1.0's netlist with the ECO              the build's own netlist, with 16 clock gates
``hrm.spef``                                                        ``ICGx8DC_ASAP7_75t_R`` at the register files
scan chains         release 1.0's order, the ECO's flip-flops       ordered by clock leaf; same count, clocks,
                    added                                           lengths and ports
==================  ==============================================  ==============================================

For the chip, the differences are in power and clocking. The register files
are clocked only in the cycles that read or write them, so the block's
current follows its traffic more than release 1.3's, and each register file
is clocked from a gate beside its pins, two levels of the tree above its
nearest leaf. In mode ``shift`` ``scan_en`` opens the 16 gates, so the
register files are clocked every cycle, as in release 1.3. Chip timing must
be run with the build's own models.

Changes in release 1.4
----------------------

Release 1.4 adds a 950 MHz grade of release 1.3 (``hrm_950``): the same
function, registers and ports, laid out afresh at a ``clk`` period of
1,052.6 ps (``axi_clk`` 2,105.2 ps) in release 1.0's outline, pins and pin
order, so that it drops into the same slot of the chip's floorplan. Release
1.3 stays the 850 MHz block, unchanged. The two grades' views differ as
follows; each set comes from its own layout and must not be mixed with the
other's.

==================  ==============================================  ==============================================
view                850 MHz, release 1.3                            950 MHz grade, release 1.4
==================  ==============================================  ==============================================
folder              build/eco/pfc_enable/views (``make views``)     build/grade_950/views (``make grade-views``)
``hrm.gds``         build/eco/pfc_enable/results                    build/grade_950/results (``make grade-gds``)
``hrm.lef``,        release 1.0's                                   equal to release 1.0's (``make grade-checks``
``hrm_pins.csv``                                                    compares them)
timing models       timed at 850 MHz                                timed at 950 MHz
``hrm_func.sdc``    periods 1,176 and 2,352 ps                      periods 1,052.6 and 2,105.2 ps; port budgets
                                                                    the same in ps
``hrm_shift.sdc``   10,000 ps                                       the same
``hrm.v``,          release 1.0's netlist with the ECO              the grade's own netlist and parasitics
``hrm.spef``
scan chains         release 1.0's order, the ECO's flip-flops       ordered by clock leaf; same count, clocks,
                    added                                           lengths and ports
==================  ==============================================  ==============================================

In the grade the register files are clocked from two levels of the tree
above their nearest leaf, about 40 ps earlier than in release 1.0's tree, and
the register file power estimate for the IR drop is 1.7 mW each. The figures
of the grade, from its signing run, are in the sections below.

Changes in release 1.3
----------------------

Release 1.3 has release 1.2's function, register and views in kind; only
the ECO that brings the change into release 1.0's routed database is
smaller. It adds 869 cells (release 1.2: 3,737) and removes none (1,111),
reroutes 2,256 nets (14,014), and its wire is 444,443 um (523,164), 3.3%
above release 1.0's (run 14). Setup slack at SS is +20.4 ps (release 1.2
+17.4, release 1.0 +20.1) and hold at FF +8.2 ps (+9.8, +8.4): the paths that
the change does not reach keep release 1.0's cells, where release 1.2 had
added hold buffers to some of them. ``hrm.lef`` and ``hrm_pins.csv`` equal
release 1.0's, as ``make check-abstract`` checks. The timing models are
re-derived from release 1.3's layout, so chip timing must be run again with
them, and the scan chains' order changed (see Scan).

Changes in release 1.2
----------------------

Release 1.2 is release 1.0's routed database changed by the ECO
eco/pfc_enable. Its function is that of release 1.1, the register PFC_ENABLE
at 0x0030 (bits 7:0, reset 0xFF), which enables flow control per priority.
The reset value keeps the function of release 1.0, so a top that never writes
the register sees release 1.0's function. The views compare with those of
release 1.0 as follows.

==================  ==========================================================
view                change from release 1.0
==================  ==========================================================
``hrm.lef``         none; ``make check-abstract`` checks that the abstract
                    equals release 1.0's
``hrm_pins.csv``    none; ``make check-abstract`` checks that pins, sides,
                    layers and order equal release 1.0's
timing models       re-derived from the ECO'd layout, so chip timing must be
                    run again with the release 1.2 models
scan chains         the ECO's new flip-flops are added to the chains (see
                    Scan)
``hrm.v``,          the ECO'd netlist and its parasitics
``hrm.spef``
==================  ==========================================================

Run 13 measured the change: 3,737 cells added, 1,111 removed, 1,874
resized, none moved, and 14,014 nets rerouted, within the outline and under
the pins of release 1.0. Setup slack at SS is +17.4 ps against release 1.0's
+20.1 ps, and hold at FF +9.8 ps against +8.4 ps.

Release 1.1 had the same function and register, written into the RTL itself
and brought into release 1.0's routed database by an earlier ECO. Release 1.2
replaces it. Its patch of release 1.0's layout is made where the change enters
release 1.0's netlist, and it is much smaller than release 1.1's.

Views
-----

``make views`` writes the views of release 1.3, taken from the ECO'd layout,
into build/eco/pfc_enable/views/, and ``make check-views`` checks that they
agree with each other. Release 1.0's layout is built in build/flow by ``make
route``, which writes the routed database, and ``make gds``, which writes
``hrm.gds``, both in build/flow/results/.

======================  ========================================================
file                    content
======================  ========================================================
``hrm.gds``             layout, in build/eco/pfc_enable/results/ (``make
                        eco-gds``); the register files are empty cells
``hrm.lef``             abstract: pins, M1 to M7 blocked over the whole block,
                        the M8 and M9 supply straps as pins
``hrm.v``               routed netlist without filler and tap cells
``hrm.spef``            parasitics of the routed block
``hrm_func_slow.lib``   timing model of mode ``func`` at SS, 0.63 V, 100 C
``hrm_func_fast.lib``   timing model of mode ``func`` at FF, 0.77 V, 0 C
``hrm_shift_slow.lib``  timing model of mode ``shift`` at SS
``hrm_shift_fast.lib``  timing model of mode ``shift`` at FF
``hrm_func.sdc``        constraints of mode ``func`` as resolved after the trees
``hrm_shift.sdc``       constraints of mode ``shift`` as resolved after the
                        trees
``hrm_pins.csv``        pin order: name, direction, side, layer and centre
======================  ========================================================

Timing models
~~~~~~~~~~~~~

Each timing model is written in a session of its own, which loads only the
libraries of its corner and the constraints of its mode, so that the fast
model cannot carry slow clock-to-output delays. The constraints are read
without their driving cells, so every arc starts from an ideal transition at
the clock and input ports. The mode ``func`` models have no arcs on ``scan_en``,
because that mode holds it low. The mode ``shift`` models time every port at
the shift clock, with the scan budgets of section Scan.

Every arc carries the block's derates. Late arcs are derated by 1.05 and
early arcs by 0.95, and the register files' cell arcs by 1.10 and 0.90 where
a path passes through one. The early clock-to-output arcs are the timing
groups with an ``sdf_cond``. The timer derates the setup and hold arcs as it
writes them, but leaves the clock-to-output and clock tree arcs nominal, so
the views step corrects them in the same session:

1. Every output is timed with the derates and again without them, for each
   clock, edge and side.
2. Each clock-to-output table is scaled by the cells' and nets' derate,
   which is the smallest late ratio (1.05) or the largest early ratio (0.95)
   of the two timings over all outputs.
3. A constant is added to the table so that the arc equals the derated
   arrival at the port, with an ideal clock transition and the 2 fF load of
   section Port budgets.
4. The clock tree arcs are scaled by the same two factors.

The load and the clock transition act only on cells and nets, which is why
the tables are scaled by their derate and never by a larger ratio. The
constant holds whatever a path adds beyond that derate, which only a register
file can bring. No output path passes through a register file, so the
constant is close to zero for every output.

Note that the timer adds the model pin's own capacitance to the load on the
port, so the reference point of a clock-to-output table lies at 2 fF plus that
capacitance. At that point the arcs differ from the block's own timing only
by the timer's interpolation in its nominal tables.

In run 14 the arcs that ``make check-views`` compares lie within 0.5 ps of
the block's own timing; for example ``adm0_admit`` rises 400.33 ps after
``clk`` in the slow model of mode ``func``, against 399.87 ps in the block.

``make check-views`` compares arcs of each model with the block's timing of
the same paths. A further session of the timer reports those paths for
each mode and corner into build/eco/pfc_enable/reports/views/, under the
conditions that the models are written in. The clock uncertainty is left out
on both sides, because the top applies its own. A model fails when it is
optimistic by more than 1 ps:

- a late clock-to-output delay or a setup time below the block's,
- an early clock-to-output delay above the block's,
- a hold time below the block's.

=========  ===============  ===================================================
mode       output arc       input arc
=========  ===============  ===================================================
``func``   ``adm0_admit``   ``upd0_valid``
``shift``  ``scan_out[0]``  ``scan_en``, at the scan flip-flops and clock gates
                            of both clocks
=========  ===============  ===================================================

Each arc is compared for both edges, late and early, in both models of its
mode.

Floorplan and pins
------------------

The die is 112.320 by 168.480 um. Pins are on M4 at the west and east edges
and on M5 at the north and south edges.

=====  =====  ====================================================================
side   pins   contents
=====  =====  ====================================================================
west   92     update inputs, pipeline 0 northmost
east   132    admit then pause outputs of each pipeline, pipeline 0 northmost
north  118    AXI slave, ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``
south  17     ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
=====  =====  ====================================================================

Signal routing inside the block uses M1 to M7, so the top can cross the block
on M8 and M9 only where its own grid leaves room.

Clocks
------

``clk`` runs at 1,176 ps and ``axi_clk`` at 2,352 ps. ``axi_clk`` is divided
from ``clk`` outside the block, and its rising edges must coincide with every
second rising edge of ``clk``. Paths between the two clocks are timed as
synchronous and have no synchroniser.

The two clock pins may be at most 25 ps apart, in either direction, at every
corner. The block's constraints add this skew to the uncertainty of every path
between the clocks, so a larger difference at the pins can break setup or
hold inside the block, where the timing models cannot show it. Chip timing
must check it as a skew between the two pins, for the edges that coincide.

The block balances both trees from the north pins. The ECO keeps release
1.0's trees and adds its new flip-flops and the clock gate of PFC_ENABLE at
the leaves. Release 1.0 has a mean insertion delay of 274 ps (run 10). The
port budgets count from the mean clock arrival at the block's registers, so
the top sees the block's insertion delay in the models' arcs.

In release 1.3 (run 14) the insertion delay is 274 ps, as in release 1.0,
and the pins of each clock's registers lie within 23 ps of their mean arrival
in mode ``func`` (release 1.2, run 13: 277 ps and 29 ps).

The 950 MHz grade runs ``clk`` at 1,052.6 ps and ``axi_clk`` at 2,105.2 ps,
with the same relation and the same 25 ps between the pins. Its trees are
built afresh with release 1.0's settings, but each register file's clock
buffer hangs two levels above its nearest leaf; its mean insertion delay is
265 ps at SS and the sign-off's port skew 21 ps (run 16).

The low-power build's trees are built afresh with release 1.0's settings but
for leaves aimed at 45 ps of slew, and each register file's two clock gates
hang two levels above its nearest leaf. Its mean insertion delay is 263 ps
at SS and the sign-off's port skew 44 ps (run 18). The spare build's trees
are the low-power build's, since its spares are made after the tree, and
its port skew is 43 ps (run 20). Its spare flip-flops and clock gates have
their clock pins tied low and are sinks of neither tree.

Resets
------

``rst_n`` and ``axi_rst_n`` are active low and synchronous to ``clk`` and
``axi_clk``. Each must come from a register of its own clock outside the
block, with at most half of its clock period outside (588 ps and 1,176 ps).
The 950 MHz grade keeps the same budgets in ps.

Port budgets
------------

==================  =============  ===============================================
ports               clock          budget outside the block, mode ``func``
==================  =============  ===============================================
``upd*``            ``clk``        input arrives at most 530 ps after the edge
``adm*``            ``clk``        output needed at most 470 ps after the edge
``pause*``          ``clk``        output needed at most 640 ps after the edge
``s_axi_*``         ``axi_clk``    1,180 ps each way
``rst_n``           ``clk``        588 ps
``axi_rst_n``       ``axi_clk``    1,176 ps
==================  =============  ===============================================

The 950 MHz grade keeps every budget of this table in ps, against its
shorter periods.

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every
output to drive 2 fF. Hold is met with inputs that change at the clock edge
or later.

Scan
----

In mode ``shift`` both clocks run at 10,000 ps. ``scan_en`` is high while the
chains shift and low in the capture cycle, and it must be low in mode
``func``. Eight chains run from ``scan_in[i]`` to ``scan_out[i]``.
``SDFHx1`` has only an inverted output, so a chain may invert along its
length. The order of each chain of release 1.3 is in
build/eco/pfc_enable/reports/scan_chains.rpt, and that of release 1.0 in
build/flow/reports/scan_chains.rpt. The ECO inserts each new flip-flop into
a shortest chain of its clock, so the chains of one clock stay within one
flip-flop of each other.

========  ===========  ===========================
chains    clock        flip-flops in release 1.0
========  ===========  ===========================
0 to 4    ``clk``      1,532 each
5 to 7    ``axi_clk``  1,132 each
========  ===========  ===========================

========  ===========  ===================================
chains    clock        flip-flops in release 1.3 (run 14)
========  ===========  ===================================
0         ``clk``      1,544
1 to 4    ``clk``      1,545 each
5         ``axi_clk``  1,134
6, 7      ``axi_clk``  1,135 each
========  ===========  ===================================

The low-power build's chains have release 1.3's lengths, but each clock
domain's flip-flops are ordered by clock leaf once the tree is built, so the
order differs; it is in build/lp/reports/scan_chains.rpt. The grade and the
spare build of release 1.7 are ordered the same way, with chain 0 of 1,552
flip-flops and chains 1 to 4 of 1,553 each on ``clk`` and release 1.3's
``axi_clk`` chains, in build/grade_950/reports/scan_chains.rpt and
build/spare/reports/scan_chains.rpt. The spare flip-flops are on no chain.

In the mode ``shift`` models, the arcs of ``scan_in[i]`` and ``scan_out[i]``
are related to the clock of chain i, and ``scan_en`` has setup and hold arcs
to both clocks. The constraints time every scan port against ``clk``, with
these budgets outside the block:

==================  ==================================================
ports               budget outside the block, mode ``shift``
==================  ==================================================
``scan_in*``        input arrives at most 500 ps after the edge
``scan_out*``       output needed at most 500 ps after the edge
``scan_en``         5,000 ps, half of the shift period, for the test
                    controller and the wiring outside the block
==================  ==================================================

Power
-----

The block's supply pins are its M9 straps, with the M8 straps below them,
for ``VDD`` and ``VSS``. The block's own static drop in release 1.0 is
2.21% of the supply on the worst rail with every M9 strap fed (run 10),
against the specification's 3% for the chip. The top's own drop adds to it,
so the top has about 0.8% left between its bumps and the block's straps. The
register files are counted at the specification's 1.5 mW each on top of their
Liberty power.

In release 1.3 the drop is also 2.21% (run 14), since the ECO adds 1.4% to
the cells and changes no strap.

The 950 MHz grade counts the register files at 1.7 mW each, the estimate
scaled with the clock, and drops 2.47% on the worst rail (run 16), with
release 1.0's grid; its power at the workload is 66.0 mW, 55.6 mW of it in
the register files.

The low-power build draws 34.1 mW at the workload (run 18), with the
register files at 1.5 mW each on top of their Liberty power: 12.0 mW in
their clock pins (36.6 mW in release 1.3), 12.0 mW of estimate and 1.0 mW
of their leakage, and 9.0 mW in the cells. It drops 1.77% on the worst rail
with release 1.0's grid. Under full traffic on all four pipelines, where each
bank is read and written in half of the cycles, the clock pins draw about
18 mW, 6 mW more than at the workload; that case was not simulated.

The spare build of release 1.7 draws 34.2 mW at the workload and drops
1.13% on the worst rail, and the grade of release 1.7 draws 66.2 mW and drops
2.47% (run 22). The 768 spare cells add 0.0001 mW of leakage at TT and
nothing else.

Register files
--------------

The eight ``fakeregfile_64x64`` instances have no layout in the kit, so they
are empty cells in the GDS, and the chip's memory compiler output must be
merged in their place. ``fakeregfile_128x64`` is not used.

In the low-power and the spare build each register file's ``rclk`` and
``wclk`` are driven by a clock gate of their own (``ICGx8DC_ASAP7_75t_R``)
just outside the register file's halo, beside the pin. The chip's memory must
keep the behaviour of ``fakeregfile_64x64`` with a stopped clock: its read
data holds while ``rclk`` stands still, and nothing is written while ``wclk``
does.
