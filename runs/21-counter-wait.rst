Run 21: release 1.7 trial, the counter read's wait bounded
==========================================================

Run 21 is the trial of release 1.7, which bounds the wait of a pair counter
read in the two builds that are still delivered, the spare build
(``hrm_spare``) and the 950 MHz grade (``hrm_950``), and lays both out again.
The work tree at commit d336500 built both from synthesis to the GDS and the
views, ran their own checks, and signed off each with ``--record``. The
grade's recording run ran in a second checkout of the same commit on the
same build folder, so that the two runs did not write one record file, and
its rows were copied into runs/signoff.csv (commit 607c95d).

Cause and fix
-------------

The slave held the counter read's request from the AR handshake until the
core answered or reset, and the core entered the read into stage L only in a
cycle without an update. With an update on the pair's pipeline in every
clock the read was never served, ``s_axi_arready`` stayed low, and every read
behind it waited for the whole stream.

The fix (fixes/counter_wait) counts the cycles that a request waits in
``hrm_counter_read``. If stage L holds an update in each of the 512 cycles
*a*\ +2 to *a*\ +513, ``rd_fail`` rises, keeps the read out of stage L, and the
slave ends the request and answers SLVERR with zero data at edge *a*\ +514,
keeping COUNTER_HIGH. A read served in cycle *s* is answered at the first
``axi_clk`` edge from *s*\ +2 on, so every counter read is answered by edge
*a*\ +516. The fix adds 40 flip-flops, eight on each ``clk`` chain.

The bench's new test ``counter_wait`` runs in ``+test=axi,counter_wait``, so
the bench keeps twelve runs. It reads pair 9 with an update on every pipeline
in every clock and a STATUS read waiting behind it, reads a pair whose only
idle stage L cycle is *a*\ +513 (served) and one whose only idle cycle is
*a*\ +514 (refused), and reads pairs on an idle pipeline beside three
streams. The bench's counter read checker accepts SLVERR only where the
bound says so. The merged run on the RTL without the fix, and with
tests/cases/counter_wait_unbounded.sed (``make spare-test-bench``):

::

  BENCH FAIL counter read 2048 not answered at edge a+514 after 512 cycles with an update in stage L (cycle 1377, test counter_wait)

It also failed on each of these faults of the fixed RTL, made by hand and
kept out of the tree: the last slot at 255 or 510 (``answered SLVERR
without a core reset``), the request not ended on ``rd_fail`` (``rvalid
without an accepted read``), COUNTER_HIGH overwritten by a refused read
(``counter high read 204c gave 00000002, expected 00000006``) and OKAY on a
refused read. One fault survived: without ``!rd_fail`` in the wait term, a
refused read can still enter stage L in cycle *a*\ +514 if that cycle is idle,
but its answer comes after the slave has ended the request and its word is
overwritten before any later read uses it, so nothing differs at the pins.
That term keeps the refused read out of stage L, and no pin-level test sees
it.

Verdicts
--------

::

  SIGNOFF PASS hrm_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS hrm_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items of the spare build's report:

::

  size        cells             52384 cells (at most 75000), buffers and ties aside; 50000 planned
  slack       setup/func/SS     0.022398 ns (at least 0), u_pipe0.u_bank1.u_ram/rdata_out[45] to
                                u_pipe0.u_stage_a.shared_usage[13]$_SDFFE_PP0P_/D
  slack       hold/func/FF      0.010327 ns (at least 0), u_pipe0.u_pause_state.g_port[2].u_port.count[2]$_SDFF_PP0_/QN
                                to u_pipe0.u_pause_state.g_port[8].u_port.count[20]$_SDFF_PP0_
  goals       cell_area_um2     9136.3 (at most 9180)
  goals       leakage_power_mw  1.1152 (at most 1.13)

The mutants check passed in both builds with survivors 11 and 19, the two
that every release since run 08 has had. The record check is not applicable
in a recording run. Both builds' own
checks passed: scan shift through the eight chains, the routed and
withdrawn-shape checks, equivalence of the routed netlist with the build's
RTL, the views at the build's clock, the abstract against release 1.0's, the
four-state reset runs, and for the spare build the spare rules (worst
distance 18.90 um, ``SDFHx1``) and the RTL proof against the grade's copy
outside the register file wrapper (27,231 points).

Against the builds of release 1.6 and 1.4
-----------------------------------------

=====================  ==============  ==============  ==============  ==============
figure                 spare, run 20   spare, run 21   grade, run 16   grade, run 21
=====================  ==============  ==============  ==============  ==============
setup at SS            +25.7 ps        +22.4 ps        +18.8 ps        +27.1 ps
hold at FF             +8.9 ps         +10.3 ps        +9.6 ps         +9.6 ps
synthesized cells      52,439          52,505          52,597          52,921
placed cells           59,251          59,546          59,349          59,634
cell area              9,090.9 um2     9,136.3 um2     9,106.3 um2     9,162.7 um2
SLVT                   7.3%            7.3%            8.0%            12.9%
hold repair cells      1,633           1,609           1,534           1,349
wire                   438,765 um      444,401 um      444,954 um      443,715 um
power at the workload  34.07 mW        34.16 mW        66.03 mW        66.17 mW
leakage at TT          1.114 mW        1.115 mW                        1.175 mW
IR drop, worst rail    1.62%           1.13%           2.47%           2.47%
=====================  ==============  ==============  ==============  ==============

The new layouts are the flow's own, with unchanged scripts and settings, so
every path moved. The spare build's worst setup end is again a register
file read into stage A's shared usage sum. The grade met its period with
8.3 ps more slack than release 1.4 and more SLVT cells (12.9% against 8.0%,
within the 28% bar), and its goals held (9,162.7 um2 against 9,200, 66.17 mW
against 67.0). Global routing ended with overflow on 1 gcell edge in the
spare build and 3 in the grade, which detailed routing cleared.

The flow's routed timing at SS by class in the spare build, the reach of a
metal-only fix (``make spare-analysis``), ends / over 80 ps / worst:

=======================================  ======  ========  ========
class                                    ends    over 80   worst
=======================================  ======  ========  ========
register file read to stage A            1,668   103       +17.9 ps
stage A compares                         40      25        +22.7 ps
stage A sums                             3,296   1,683     +17.9 ps
pool view and totals                     1,240   1,188     +18.8 ps
ports in                                 9,875   9,857     +55.9 ps
ports out                                173     173       +273.4 ps
=======================================  ======  ========  ========

Release 1.6 had 286 register file reads over 80 ps; the new layout's tree
and placement leave 103.

The picture marks the 768 spare cells over the new layout.

.. image:: 21-counter-wait.png
   :width: 300

The machine and the locked limits
---------------------------------

The machine was replaced before this run. The locked limits now set the
planned size to the specification's 50,000 cells (commit 3794f61). A
``make signoff`` of that commit from a clean checkout was stopped in its own
checks, before any sign-off, to leave memory for the two trials; its routed
DEFs of releases 1.0, 1.3, 1.4 and 1.5 were byte for byte those of run 20
(SHA-256 6a857818..., ead08308..., b1e55128..., bad4ce78...).

CI (``bash .ci/run`` with an empty HOME, clean checkout of d336500) passed in
2,448 s beside the two trials. It now signs off the sources of hrm_spare and
hrm_950 as well (lock, design, bench, coverage, mutants), about seven minutes
each.

Not checked
-----------

- Release 1.0, 1.3 and 1.5 keep the unbounded wait. They are not delivered
  and were not changed.
- STATUS bit 1 is the counter read's request, which can never be read as 1,
  since the slave takes one read at a time. The bench checks that STATUS
  reads zero behind a refused read.
- The spare build's placement is no longer the low-power build's, so its
  CI goal runs an early sign-off of its own.
