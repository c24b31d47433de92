Run 02: floorplan and placement at the slow corner
==================================================

The RTL of commit ee18f1c (eight profiles) was taken through floorplan, power
grid, scan flip-flop swap, guided global placement, chain stitching and
detailed placement, with the clocks ideal, at SS with 5% derates and 35 ps of
uncertainty.

Floorplan. 7,410 um2 of cells and 1,873 um2 of macros at 53% gave a core of
108.0 by 164.2 um and a die of 112.3 by 168.5 um, exactly 1.5 to 1. Stripe
heights snap to whole row pairs, so the utilization came out at 52.4%. After
placement the design held 56,723 cells at 59.5%, SLVT 8.5%. Scan: five chains
on ``clk`` of 1,519 or 1,520 flip-flops and three on ``axi_clk`` of 1,180 or
1,181.

Slack by group (ps):

============  ================  ==================
group         global placement  detailed placement
============  ================  ==================
L             +89.2             +72.1
A             +46.2             +41.6
W             +48.4             +30.3
pool totals   +51.4             +32.1
AXI           +210.1            +207.6
============  ================  ==================

The worst path ran from ``u_pipe1.u_stage_a.w_limit[0]`` to
``u_pipe1.u_stage_w.p_clear`` (the XON level subtract and compare of stage W),
about 37 cell levels and 1.07 ns of logic on short wires. The worst stage A
path ran from ``u_pipe3.u_bank1.u_ram/rdata_out[44]`` to
``u_pipe3.u_stage_a.shared_usage[25]`` at +41.6 ps.

Two changes came from the first tries of this run. Barring the full-adder cell
``FAx1`` (whose carry output cost 250 ps on the stage W path) and running
synthesis at high effort took the placed slack from -258 ps to positive. A
partial placement blockage in the channels, meant to keep room for hold
buffers, cost about 300 ps in legalization and was dropped.

The slack depends on the placement seed: +30.3 ps with the fixed seed, and
-14.9, +22.9 and +20.9 ps with three others. The AXI slave is placed toward
the configuration registers in the middle of the die, not along the north
edge. Hold was not analysed here.
