Run 04: denser grid over the register files, whole sign-off
===========================================================

Run 03b failed the static IR drop at 8.43% on VDD and 7.96% on VSS, worst at
``u_pipe0.u_bank1.u_ram`` (59 mV), against the specification's 3%. The
register files sit where no rails run, so the mesh reached them only through
the M8 straps drawn over rails, one every 42 rows, and through the M5 straps
over each macro. The M8 straps now stand every 22 rows, and the mesh's own
M8-M9 connections (cut pitch 0.114 um) feed the macros. Nothing else changed
(commit f530d25; RTL of 9fe52a1).

The whole sign-off then passed every check but ``record``:

=======================  ===============  ==============  ====================
figure                   run 03b          run 04          limit
=======================  ===============  ==============  ====================
IR drop VDD              8.43%            2.14%           3%
IR drop VSS              7.96%            2.21%           3%
setup slack, func SS     +25.4 ps         +16.0 ps        0
hold slack, func FF      +9.4 ps          +9.4 ps         0
setup slack, shift SS    +7,973 ps        +7,966 ps       0
clock skew               31.4 ps          30.7 ps
clock slew (TT)          31.2 ps          33.0 ps         60 ps
port skew                17.2 ps          16.8 ps         58.8 ps
DRC, router markers      0, 0             0, 0            0
placed cells             58,826           58,809
cell area                8,870 um2        8,876 um2
utilization              62.8%            62.8%
power (workload)         58.7 mW          58.7 mW
=======================  ===============  ==============  ====================

Figures of the flow by stage, from its own timing reports (ps):

================================  =========  ==========  ========  =========  =======================
stage                             setup WNS  setup TNS   hold WNS  hold TNS   global route overflow
================================  =========  ==========  ========  =========  =======================
placement (ideal clocks)          +45.4      0           +8.7      0
clock tree, before repair         -655.0     -1,249,715  -58.1     -7,376
clock tree, repaired              +7.5       0           +10.0     0
global route, before repair       -9.9       -28.6       -1.3      -1.3       110 tracks, 109 edges
global route, repaired            +12.6      0           +9.7      0          54 tracks, 53 edges
detailed route, extracted         +7.6       0           +9.0      0
================================  =========  ==========  ========  =========  =======================

The -655 ps after the tree is almost all on ``scan_en``, whose case analysis
the flow lifts after the tree so that the shift paths get hold repair; it is
then timed at the functional clock to every scan enable pin until repair
sizes its tree. The overflow counts against the 25% routing reserve, with no
edge short of real tracks. Hold repair placed about 2,700 buffers. The DRC
deck checks 41 of the die's 204 windows a run; two more draws of windows
(seeds 2 and 3) found no marker either.

Lines of the sign-off report::

    PASS slack setup/func/SS   0.015999 ns (at least 0), u_pipe3.u_bank1.u_ram/rdata_out[44] to u_pipe3.u_stage_a.w_word[15]$_DFF_P_/D
    PASS slack hold/func/FF    0.009434 ns (at least 0), u_pipe3.u_stage_a.w_xon_offset[4]$_DFF_P_/QN to u_pipe3.u_stage_a.w_xon_offset[3]$_DFF_P_/SI
    PASS ir drop/VDD           2.1433 % (at most 3), 15 mV at u_pipe3.u_bank0.u_ram (34.312, 22.56)
    PASS ir drop/VSS           2.2139 % (at most 3), 15.5 mV at u_pipe1.u_bank1.u_ram (62.662, 102.48)
    PASS clocks port_skew/func/SS/clk  0.016756 ns (at most 0.0588); 0 of 5994 port registers over
    PASS lvs opens             0 of 59501 nets open
    PASS routing rules         0 violations
    PASS mutants all           93.333 % (at least 85), 28 of 30 caught
    PASS power total           58.65 mW on the run test=workload, mode func, corner TT
    ERROR record run           runs/signoff.csv has no row for hrm: run once with --record, and commit it

The worst setup path is still in stage A, from a register file's read data
through forwarding into the pipeline shared usage. Global routing ended with
54 overflowed tracks on 53 gcell edges, west of bank 0 in the stripes, and
detailed routing was started with that overflow and left no violation. It
remains a weakness of the placement density in stage L.

The register files draw 6.2 mW each in this power figure: 4.7 mW from their
Liberty's internal power tables at the workload's activity, and the
specification's 1.5 mW estimate added on top. The drop passes with that
overstatement.

Not run here: a whole run with ``--record``, which writes runs/signoff.csv.

.. image:: 04-signoff.png
   :width: 300
