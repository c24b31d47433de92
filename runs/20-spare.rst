Run 20: release 1.6, the spare build, signed off
================================================

Run 20 built commit 364e24d from a clean checkout, with build/ a link to an
empty folder and an empty HOME, and signed off all five configurations:
``make signoff`` first, then ``make release`` in the same checkout. The
commits after 364e24d change the make goal of CI for the spare build, the
run records and the documents, and build nothing else.

Verdicts
--------

``make signoff`` ran the project's own checks of all five builds, then the
five sign-offs two at a time at six threads each, in the order of the
Makefile: release 1.0 beside release 1.3 (30 minutes), then the grade
beside the low-power build (30 minutes), then the spare build alone (28
minutes). It ended with exit 0 after 132 minutes, 45 of them in the own
checks. A
CI run (``bash .ci/run`` with an empty HOME, on a clean checkout of the same
commit) ran beside the own checks and passed in 1,611 s.

::

  SIGNOFF PASS hrm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hrm_pfc: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS hrm_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hrm_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hrm_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make release SIGNOFF_PARALLEL=3 SIGNOFF_CORES=5`` then ran the five with
``--release``, three at a time at five threads each, on their own folders,
to finish within the session. Four minutes into the sign-offs the kernel
killed release 1.0's run for memory (exit 137, 7 GB resident, with three
runs side by side), so ``make release`` ended with exit 1. The queue was
then held so that no more than two ran at once: hrm_spare's run went on from
it, and release 1.0's release run was started again by hand with the same
command on a folder of its own (build/signoff/hrm_release2) beside it. The
last lines of the five runs that completed:

::

  SIGNOFF PASS hrm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (run again)
  SIGNOFF PASS hrm_pfc: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS hrm_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hrm_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hrm_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Two at a time, as ``make release`` runs by default, ran all four of run 18
and all five sign-offs of run 20 without a kill.

The five records of runs/signoff.csv held: releases 1.0 to 1.5 from their
own runs, and hrm_spare from run 19, whose layout run 20 rebuilt byte for
byte.

Releases 1.0 to 1.5 rebuilt
---------------------------

The routed DEFs of the four earlier builds are byte for byte those of a
rebuild of release 1.5's commit dcc7775 on this machine, made at the start of
the work on release 1.6, and the spare build's equals run 19's:

==============================  ================================================================
routed DEF                      SHA-256
==============================  ================================================================
``build/flow`` (release 1.0)    6a857818282c5f9148fbde70c0f5748e2effe827e1547b3524e617d8268e4b6f
``build/eco/pfc_enable`` (1.3)  ead083087fe083470a9e21f4ac72cce2e0f0074c9cb333b1fda7d3cc420f54c3
``build/grade_950`` (1.4)       b1e55128006794b82569714dbc8568fe6faf519ceb29651c66b89ed94a668bc5
``build/lp`` (1.5)              bad4ce787ac721d0ce1b821cea710629b366ce60d0f0378e8662d21d8dead192
``build/spare`` (1.6)           752c18bf1d4c95976070b0b717163370ebabe449e1617c98733b128b38ded9d8
==============================  ================================================================

Run 18's own files were on a machine that has since been replaced, so they
were not compared with these. The rebuild of dcc7775 reproduces run 18's
sign-off figures of the low-power build exactly (setup +25.3 ps, hold
+8.7 ps, 8,983.3 um2, 34.07 mW), and the record check passed on all four.

The project's own checks
------------------------

All passed in ``make signoff`` before the sign-offs:

- release 1.0 and 1.3: frozen cells, pictures, scan shift, four-state reset,
  routed and withdrawn-shape checks, equivalence, views and abstract;
- the grade and the low-power build: ``make grade-checks`` and ``make
  lp-checks``, and the low-power build's wrapper simulation and proof, RTL
  equivalence (27,186 points) and bad inputs;
- the spare build (``make spare-checks``): GDS picture, scan shift through
  the eight chains with the 96 spare flip-flops left out and counted, the
  routed database's floorplan check (48 groups of the mix, ties, open
  outputs, no spare on a clock net or a chain, fixed, ``dont_touch`` on the
  gates, clock gates and ties, worst distance 18.79 um), withdrawn-shape
  check, equivalence of the routed netlist with the build's RTL, the views
  check at 850 MHz with the spare list (768 spares as the netlist holds
  them), and ``hrm.lef`` and ``hrm_pins.csv`` equal to release 1.0's;
- ``make spare-test-checks`` and ``make spare-test-views``: the floorplan
  check failed on a spare input moved onto a signal net and on a group moved
  12 um, and the views check on a spare list without one spare.

The floorplan check and the flow's setup check on the tree stage's
database, where the spares are made, ran in the CI run on the same commit
(``make spare-ci``: the same figures as run 19).

Against release 1.5
-------------------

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
===========================  =====================  =====================

Hold buffers by the pins that they reach (scripts/repair_classes.py
--layout): scan inputs alone 120 (release 1.5 120), register file inputs 501
(489), flip-flop D pins 727 (734), other 285 (308). Power by class
(build/signoff/power_classes.txt), in mW, release 1.3, 1.5 and 1.6:

===============================  ===========  ===========  ===========
class                            release 1.3  release 1.5  release 1.6
===============================  ===========  ===========  ===========
register file clock pins         36.60        11.96        11.96
register file other pins         0.07         0.07         0.07
register file leakage            1.03         1.03         1.03
register file estimate           12.00        12.00        12.00
clock tree                       3.38         3.24         3.24
sequential                       3.46         3.46         3.46
combinational                    2.55         2.31         2.31
all                              59.08        34.07        34.07
leakage of the cells             0.12         0.08         0.08
===============================  ===========  ===========  ===========

The spares' leakage is 0.0001 mW at TT (the sign-off's
power/instances.tsv), and the goals passed: cell area 9,090.9 um2 (at most
9,180) and leakage 1.114 mW (at most 1.13).

Worst paths
-----------

The sign-off's worst setup path at SS is a register file read into stage
A's shared usage sum, as in release 1.5:

::

  setup/func/SS  +25.7 ps  u_pipe2.u_bank1.u_ram/rdata_out[44]
                           to u_pipe2.u_stage_a.shared_usage[26]$_SDFFE_PP0P_/D
  hold/func/FF   +8.9 ps   scan_in[3]
                           to u_pipe2.u_headroom.g_port[10].usage_q[8]$_SDFF_PP0_/SI
  hold/func/SS   +20.6 ps  u_config.u_shared_size.value[0]$_SDFFE_PP0P_/QN
                           to u_config.u_shared_size.value[8]$_SDFFE_PP0P_/SI

Layout
------

.. image:: 20-spare.png
   :width: 300

The spare build as routed (``make spare-checks``). Run 19's record marks the
spare groups over it.

What failed on the way
----------------------

``make signoff`` passed as it stood. ``make release`` was started with three
runs at a time instead of the default two, for time, and the kernel killed
release 1.0's run for memory four minutes in; that run was repeated by hand
with the same command and passed (section Verdicts). ``make release`` itself
therefore ended with exit 1, and no single ``make release`` printed all five
verdicts in run 20.

Not checked
-----------

- Run 18's own routed DEFs, lost with the earlier machine; the comparison is
  against a rebuild of its commit.
- The floorplan check on the tree stage's database ran in CI, not in ``make
  signoff``.
- No metal-only fix was tried on the spares; their use is described in the
  specification (Spare cells) but not exercised.
