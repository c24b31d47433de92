Run 03: first routed layout and the whole sign-off
==================================================

The flow was extended with clock trees, global and detailed routing, the GDS
merge and the layout picture, and the whole sign-off was run three times on
the routed database as the faults it found were mended. The whole flow from
synthesis to GDS takes about three minutes at four threads; a whole sign-off
takes about 40 minutes.

First whole run (commit ee18f1c RTL, eight profiles)
----------------------------------------------------

Setup slack at SS was +10.6 ps (``u_pipe3.u_bank1.u_ram/rdata_out[44]`` to
``u_pipe3.u_stage_a.shared_usage[27]``), routing had no violation, LVS and
equivalence passed. The failures and their causes:

==========  =====================================================  ===========================================
check       report line                                            cause and fix
==========  =====================================================  ===========================================
mutants     with no mutant on, run test=workload ... does not      an indexed part-select write of a profile
            pass on the RTL as Yosys reads it                      index became a 24-bit select from a 3-bit
                                                                   vector after flattening, which the
                                                                   simulator read as zero; the lookup state now
                                                                   writes whole registers (commit 9fe52a1)
gatesim     write to 0010 never accepted (cycle 144)               the bench wrote the inputs from class code,
                                                                   after which the simulator did not evaluate
                                                                   the netlist's gates again; inputs now pass
                                                                   through module copies (commit b14966c)
structure   10 unread inputs ... s_axi_araddr[0] ...               address bits 1:0 and data bits 31:26 are
                                                                   unused by design; listed under [[allow]]
crossings   651552 crossings with no [[crossing]] entry            the two clocks are synchronous; stated as
                                                                   related clocks
power, ir   the workload fails on the final netlist: scan_out is   the bench checked ``scan_out`` low, which
            11011111                                               the chains drive in the netlist; dropped
drc         2136 of 'M5 horizontal width may not be an even        the via stacks from M2 to M9 had five cuts
            integer multiple of its minimum width'                 a row, whose M5 pads hit a barred width;
                                                                   four cuts a row keep them legal
record      runs/signoff.csv has no row for hrm                    no run with ``--record`` yet
==========  =====================================================  ===========================================

Third whole run (commit 12577fc, five profiles)
-----------------------------------------------

Every check passed but two: ``ir`` and ``record``.

=======================  ===============  ====================================
figure                   value            limit
=======================  ===============  ====================================
setup slack, func SS     +25.4 ps         0
hold slack, func FF      +9.4 ps          0
clock skew               31.4 ps
clock slew (TT)          31.2 ps          60 ps
port skew                17.2 ps          58.8 ps
router violations        0                0
DRC markers              0 (26,002
                         stock)
synthesized cells        51,568           150,000
placed cells             58,826
utilization              62.8%
power (workload)         58.7 mW
register file power      49.7 mW          1.5 mW each by the specification
IR drop VDD / VSS        8.43% / 7.96%    3%
mutants                  28 of 30,        26 of 30, 14 of 20
                         20 of 20
lines, branches          100%, 100%       90%
updates per ns           3.4014           3.4
admit latency            7 cycles         7
=======================  ===============  ====================================

The worst drop, 59 mV, sits at ``u_pipe0.u_bank1.u_ram``. Two causes add up.
The grid reached each register file from one M8 strap every 42 rows, so the
macros' current crossed long M5 and M4 paths; the next run doubles the M8
straps and joins M8 to M9 over the macros. And the register files draw
6.2 mW each in the sign-off's power, not the specification's 1.5 mW: their
Liberty has internal power tables (4.7 mW at the workload's activity), and
the configured 1.5 mW is added on top. That second cause is recorded as an
open item.

Global routing overflow was not recorded for these runs; detailed routing
ended with no violation each time.

The layout picture of this run was not kept; run 04 has the picture of the
layout after the grid change, which differs from this one in the M8 straps
and the routing that followed them.
