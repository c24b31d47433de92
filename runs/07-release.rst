Run 07: headroom flag, clock pin skew and M6 margin, SIGNOFF PASS
=================================================================

Run 07 is the whole sign-off of commit e079c81 from a clean checkout
(``make signoff SIGNOFF_ARGS=--record`` in an empty folder,
empty HOME). It carries three changes from the second review of the plan and
one from the global route:

- the headroom flag of each port, which pauses every priority of a port from
  its first headroom admission (review S1, 802 more cells at synthesis);
- 25 ps of pin skew between ``clk`` and ``axi_clk`` added to the setup and
  hold uncertainty of every crossing path, in both modes (review S2);
- the lock-end order stated and tested (review S3, no design change);
- no global-route margin on M6, the only horizontal layer over the register
  files.

The floorplan sizes the die from the synthesis, so the die grew from 111.024
by 166.320 um to 112.320 by 168.480 um at the same 53% target.

Global route
------------

The congestion report of the first flow run on the new RTL (commit 6c63d58)
put 68 of its 73 overflowed tracks on M6 over the banks, where the macros
block M1 to M4 and the grid's via stacks down to the macros' M5 straps take
tracks of their own. The stock margin of 25% on M6 counted those tracks a
second time. With the margin off M6 alone (M6 is 25% used over the die), the
overflow fell to one track on M5 in a channel::

    before  [INFO GRT-9038] Overflow: 73 tracks on 73 gcell edges, 0 edges short of tracks.
    after   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.

=========================  ===========  ===========
flow timing, ps            M6 at 0.25   M6 at 0.0
=========================  ===========  ===========
setup after global route   +8.7         +13.9
setup after routing        +8.8         +13.6
hold after routing         +9.3         +8.7
=========================  ===========  ===========

Sign-off
--------

The run took 39 minutes, 34 of them in the sign-off, while a four-thread
bench and mutant run shared the machine. Every check passed, and ``record``
wrote runs/signoff.csv::

    PASS  slack        36 of 36 items passed, 445 s
    PASS  ir           2 of 2 items passed, 1355 s
    PASS  drc          3 of 3 items passed, 1478 s
    PASS  mutants      2 of 2 items passed, 1608 s
            note: survivor 23 (all): rtl/hrm_pause_port.v:39: u_pipe3.u_pause_state.g_port[10].u_port.target[5] stuck at 0 ...
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hrm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

==============================  ===========  ===========
figure                          run 06       run 07
==============================  ===========  ===========
cells at synthesis              51,568       52,362
placed cells                    58,809       60,515
die, um                         111.0x166.3  112.3x168.5
setup slack at SS, ps           +16.0        +20.1
hold slack at FF, ps            +9.4         +8.4
IR drop, worst rail             2.21%        2.21%
power at the workload, mW       58.65        58.90
mutants caught                  28 of 30     27 of 30
==============================  ===========  ===========

Mutant 23 survived because every directed pause in the bench was followed by
a release, or was masked by the port's new headroom flag. Commit bbb6fa2
adds to the ``pause_lock`` run a phase that pauses all 512 pairs through the
shared check with no headroom and holds them past six lock periods; the
sign-off's bench, coverage and mutant checks on that commit caught mutant 23
(28 of 30), with survivors 11 and 19 as before. The layout does not depend on
the bench, so this run's layout figures stand for the later commits.

Surviving mutants
-----------------

Two mutants survive every run, and no test can catch them, because the
design's outputs do not depend on what they change:

- Mutant 11 inverts bit 15 of the reset value of ``others_borrow`` in the
  pool view. Its only reader is the reserve compare of stage A. The reset
  edge that loads the value also clears the pipeline valids, and the input
  registers take no update while ``rst_n`` is low, so stage A is empty in the
  cycle after every reset edge, and the next edge loads the register from
  the cleared totals path.
- Mutant 19 holds a register file's read enable at 1. Stage A uses a bank's
  read data only in the cycle after that bank was read for an update or a
  counter read, so extra reads change no output. They cost power only.
