Run 13: release 1.2, the flow control ECO made where the change enters
======================================================================

Release 1.1 brought the flow control change of design review finding E1 into
release 1.0's routed database by copying the whole fan-in cone of each of the
3,491 changed endpoints from a new synthesis: 6,596 cells added, 2,262
removed and 20,751 nets rerouted (run 12). Release 1.2 keeps release 1.0 in
the tree, holds the change as patches in eco/pfc_enable, and gates release
1.0's nets where the change enters.

Planned patch
-------------

``make eco-patch`` chose this patch from release 1.0's routed netlist and the
synthesis of the patched copy, before the layout and sign-off of this run.
3,475 endpoints change and 73 are new.

=====================================================  =======  ==============================
place                                                  cells    kind
=====================================================  =======  ==============================
pause ports, wanted term of 491 pairs                  491      AO22x1, one multiplexer a pair
pause ports, wanted term of 21 pairs                   84       AND2x2, OR2x2 on the inputs
                                                                that carry the term
stage A headroom choice, four pipelines                7        AND2x2, OR2x2 on one net, on two
                                                                in pipeline 1
register decode of the new address                     2        AND2x2, OR2x2
inverters of the enables                               56       INVx1
enable multiplexers of stage A                         about    copied from the new synthesis
                                                       40
AXI read data bits 7:0                                 about    copied cones, no entry point
                                                       1,550
new registers and clock gate                           73       72 DFFHQNx1, 1 ICGx1
patch in all                                           2,300
=====================================================  =======  ==============================

A pause pair's wanted term does not exist as a net in release 1.0's
netlist: synthesis merged it into the cell that compares it with the pause
state. Where the new netlist combines the enable in one gate with values that
release 1.0 also has, those values are forced at that cell while the enable
is clear, and where the cell's output then equals a base net (the pause
state), one multiplexer on the output stands for all the forcings. The eight
read data bits have no such point: the new register's bit meets the address
decode deep in a restructured read multiplexer, so their cones are copied,
which leaves release 1.0's read data logic of those bits without loads, and
the ECO stage removes it.

Besides the patch, the stage's repair adds buffers for setup, hold and slew
(1,435 in the trial layout of this patch), and base cells may only change
threshold voltage in place. The goals of signoff/hrm_pfc.toml come from this
plan: cells added at most 4,000, removed at most 1,111, nets rerouted at most
15,000, and no cell moved, each below release 1.1's figure.

How it went
-----------

The first patch of the new stage matched the new netlist on its nine vector
sets, yet the equivalence proof ended without one (exit 2), and a tenth set
showed pipeline 1's port headroom usage and one word bit differing. Stage A's
headroom choice reaches its cells there as two nets, and one gate on the
first had mended all but two endpoints on the choosing vectors; a later
round then patched those two at a net downstream. The stage now tries, for a
gated net, the nets that only its own cells read, gated alike; it searches a
whole net among 4,000 candidates; it searches every endpoint that still
differs after a round; and sixteen unseen sets check the patch. The patch
above then matched after three refinements (755 s), and the proof of the
ECO'd routed netlist against the patched RTL ended with exit 0.

Run 13 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit 5f6277b with build/ a link to an empty folder and an empty HOME, 56
minutes for both configurations. Its last lines::

    SIGNOFF PASS hrm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hrm_pfc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make release`` then ran in the same checkout, with the record that the run
had written, each configuration with ``--release`` on its own folder, in 33
minutes::

    SIGNOFF PASS hrm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hrm_pfc: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0's layout in build/flow is identical, DEF for DEF, to the base
that the history script rebuilt, which was run 10's; its figures equal run
10's. The ECO's DEF and patch are the same in the work tree, in this checkout
and in the CI checkout.

From the sign-off report of hrm_pfc::

    frozen   cells_added=3737 cells_removed=1111 cells_resized=1874 cells_moved=0 nets_rerouted=14014
    frozen   ports, placement, pins, pin_order, outline, clock_tree: 0 changes
             (except: 1,111 removed cells; 73 new registers and clock gate)
    goals    cells_added 3737 (at most 4000), cells_removed 1111 (at most 1111),
             nets_rerouted 14014 (at most 15000), cells_moved 0 (at most 0)
    slack    setup/func/SS 0.017419 ns, u_pipe1.u_bank1.u_ram/rdata_out[44] to
             u_pipe1.u_stage_a.shared_usage[27]$_SDFFE_PP0P_/D
    slack    hold/func/FF 0.009799 ns, u_pipe2.u_pause_gen.sent[58]$_SDFFE_PP0P_/QN to
             u_pipe2.u_pause_state.g_port[12].u_port.count[6]$_SDFF_PP0_/SI
    slack    setup/shift/SS 4.4063 ns, scan_en to u_pipe1.u_lookup.g_port[10].u_index_gate.u_cell/SE
    clocks   port_skew/func/SS/axi_clk 0.028667 ns, u_config.u_pfc_enable.value[7]$_SDFFE_PP1P_/CLK

The worst setup path is the known one, a register file's read data through
stage A into the shared usage, in pipeline 1, which carries three of the
patch's stage A gates. The worst hold path is a scan path.

Correction, from the analysis for run 14: the sign-off report of this run
shows no patch cell on that worst setup path. It carries release 1.0's cells
only, one of which (``_084314_``, NAND2x2) the stage's threshold swaps had
turned from SLVT to RVT.

Planned against measured
------------------------

====================  ===========  ===========  ===================
figure                release 1.1  plan, goal   release 1.2, run 13
====================  ===========  ===========  ===================
cells added           6,596        2,300 and    3,737
                                   repair,
                                   at most
                                   4,000
cells removed         2,262        1,111        1,111
cells resized         2,046                     1,874
cells moved           0            0            0
nets rerouted         20,751       at most      14,014
                                   15,000
====================  ===========  ===========  ===================

Of the 3,737 cells added, 2,300 are the patch and 1,437 the stage's repair.

Releases 1.0, 1.1 and 1.2
-------------------------

===========================  ============  ============  ============
figure                       1.0, run 10   1.1, run 12   1.2, run 13
===========================  ============  ============  ============
setup slack, func, SS        +20.1 ps      +24.5 ps      +17.4 ps
hold slack, FF               +8.4 ps       +9.9 ps       +9.8 ps
setup slack, shift, SS       +4.35 ns      +4.41 ns      +4.41 ns
cells at synthesis           52,362        53,634        53,634
placed cells                 60,515        64,849        63,141
cell area                    9,085 um2     9,444 um2     9,336 um2
wire length                  430,100 um    526,115 um    523,164 um
power                        58.9 mW       59.4 mW       59.2 mW
IR drop                      2.21%         2.21%         2.21%
clock insertion              274 ps        277 ps        277 ps
coverage, lines, branches    100%, 100%    100%, 100%    100%, 100%
mutants, all and control     28/30, 20/20  28/30, 20/20  28/30, 20/20
===========================  ============  ============  ============

.. image:: 13-eco.png
   :width: 300

The picture marks, in yellow, the 3,737 cells that release 1.2 adds to
release 1.0's layout: the pause ports' multiplexers of the four pipelines in
the four clusters at the right, the copied read data cones and the stage A
gates in the left half, and the repair's hold and setup buffers, which are
spread over the die (929 hold buffers, 374 setup buffers and 138 for slew).

What was not checked, and what failed
-------------------------------------

- The patch is chosen by simulation; the proof of the routed netlist
  (``make eco-equivalence``, and the sign-off's ``equiv`` and ``rtl``)
  carries its correctness. The first patch, which the simulation accepted,
  failed that proof, as above.
- Wire length is 22% above release 1.0's for 4% more cells, as in release
  1.1: the stage's incremental global route removes the wires of every net
  whose pins change (4,789 in the last session) and detailed routing lays
  them anew. This was not investigated further.
- Antenna, rebuilt, levels and faults are not applicable to the block, and
  the record check is not applicable to a run that writes the record.
- The DRC deck ran on 41 of the die's 204 windows, as in every run.
- The register files have a typical view only, and their power is the
  specification's estimate.
