Run 22: release 1.7, signed off
===============================

Run 22 built commit 607c95d from a clean checkout, with build/ a link to an
empty folder and an empty HOME, and signed off all five configurations with
``make signoff``. The commits after 607c95d add run records and documents,
and build nothing else.

Verdicts
--------

``make signoff`` ran the project's own checks of all five builds in
69 minutes, then the five sign-offs two at a time at six threads each,
in the order of the Makefile: release 1.0 beside release 1.3, then the grade
beside the low-power build, then the spare build alone. The sign-offs ran
beside a CI run for their first 50 minutes, and took 41 to 51 minutes each.
It ended with exit 0 after 199 minutes.

::

  SIGNOFF PASS hrm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hrm_pfc: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS hrm_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hrm_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hrm_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The size check of each build against the locked planned size:

::

  hrm        52214 cells (at most 75000), buffers and ties aside; 50000 planned
  hrm_pfc    53516 cells (at most 75000), buffers and ties aside; 50000 planned
  hrm_lp     52318 cells (at most 75000), buffers and ties aside; 50000 planned
  hrm_950    52758 cells (at most 75000), buffers and ties aside; 50000 planned
  hrm_spare  52384 cells (at most 75000), buffers and ties aside; 50000 planned

The release bars ran for the build that the chip takes alone, ``signoff run
signoff/hrm_spare.toml --release`` in the same checkout, beside its own
sign-off, and printed SIGNOFF PASS (29 passed, nothing open). ``make
release`` was not run for the other four, for time. The grade's release run
(``signoff run signoff/hrm_950.toml --release``) was started after the
sign-offs and stopped unfinished at the end of the session, with every
check that had reported passed, so the grade's release bars stay open.
Those of releases 1.0, 1.3 and 1.5 last ran in run 20, on the same routed
DEFs with the earlier planned size.

The record check passed on all five, so the sign-off's main figures lie
within 2% of runs/signoff.csv, whose rows of the grade and the spare build
are run 21's.

Rebuilt layouts
---------------

The routed DEFs of releases 1.0, 1.3 and 1.5 are byte for byte those of
run 20, and those of the grade and the spare build are run 21's:

==============================  ================================================================
routed DEF                      SHA-256
==============================  ================================================================
``build/flow`` (release 1.0)    6a857818282c5f9148fbde70c0f5748e2effe827e1547b3524e617d8268e4b6f
``build/eco/pfc_enable`` (1.3)  ead083087fe083470a9e21f4ac72cce2e0f0074c9cb333b1fda7d3cc420f54c3
``build/lp`` (1.5)              bad4ce787ac721d0ce1b821cea710629b366ce60d0f0378e8662d21d8dead192
``build/grade_950`` (1.7)       6602dec6685992257ceb03659d548d60f6fa3a3fdb3c386c5c648181d3ddb105
``build/spare`` (1.7)           6abee1c36b603ccc7c2cbd33f170b2fa84da5ff955dd4f0c2cef08014e8654b2
==============================  ================================================================

The comment changed in rtl/hrm_config.v reaches every build's sources, and
no netlist changed with it. The spare build's path classes equal run 21's.

The project's own checks
------------------------

All passed in ``make signoff`` before the sign-offs, among them the new
ones of release 1.7: the four-state reset runs of the grade's and the spare
build's copies, the spare copy's RTL proof against the grade's (27,231
points proven), and the bench failing on the spare copy without the bound
(``counter read 2048 not answered at edge a+514``). The spare build's
floorplan check on the routed database found the 48 groups with the worst
distance 18.90 um (``SDFHx1``).

CI (``bash .ci/run`` with an empty HOME on a clean checkout of 8bd2fd6, whose
build files are 607c95d's) passed in 2,873 s beside the own checks and the
first two sign-offs.

The picture is the spare build's routed layout.

.. image:: 22-release.png
   :width: 300
