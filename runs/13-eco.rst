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
