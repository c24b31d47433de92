Traunsee-HRM specification
==========================

Traunsee-HRM (level ``hrm``) is the headroom and shared-buffer admission
manager for four packet pipelines of a 12.8 Tb/s switch. Each pipeline sends
one enqueue or release update per clock, and the block returns an admit
decision for every update exactly seven clocks later, with no backpressure.
The block keeps byte counters for the 512 port-priority pairs of its four
pipelines in eight 64x64 1R1W SRAMs (``fakeregfile_64x64``), computes dynamic
thresholds from the free shared pool, and raises and clears PFC pause for each
pair. It is implemented flat on ASAP7 at 850 MHz, as a 950 MHz grade of the
same function in the same outline and pins (see Clocks and modes), and as a
low-power build of the 850 MHz block whose register file clocks are gated per
bank (see Counters and Power).

Ports, registers and the outcome of colliding requests are given in the
Traunsee-HRM interface specification. This document gives the behaviour, the
pipeline, the clocking and the physical plan.

Terms
-----

==================  ==========================================================
term                meaning
==================  ==========================================================
pair                ``{pipeline[1:0], port[3:0], priority[2:0]}``, 512 in all
pair index          the pair as a 9-bit number, pipeline in the top bits
port index          ``{pipeline[1:0], port[3:0]}``, 64 in all
bank                ``port[3]``; bank 0 holds ports 0 to 7, bank 1 ports 8 to 15
bank address        ``{port[2:0], priority[2:0]}``
cycle *k*           the clock period that ends with rising edge *k* of ``clk``
register content    what a register holds during a cycle, that is, after the
                    edge that starts the cycle
==================  ==========================================================

A value "in cycle *k*" is always a register's content during cycle *k*. A
register written "at the end of cycle *k*" holds the new value from cycle
*k+1* on.

Sizes and widths
----------------

==============================  =======  =====================================
quantity                        bits     note
==============================  =======  =====================================
update byte count *B*           14       0 to 16,383
pair min-guarantee usage *m*    18       word bits 17:0
pair shared usage *s*           26       word bits 43:18
pair headroom usage *h*         20       word bits 63:44
profile min guarantee *G*       18
profile factor code *f*         4        codes 0 to 10, see Limit
profile XON offset              26
shared size, reserve size       26
pipeline pool size              26
port headroom size              20
port headroom usage             20
pipeline shared usage *U*       28
pipeline borrow                 28
block totals                    30
limit                           29
lock ticks *N*                  3        0 to 6
lock count                      3        holds up to *N* + 1
==============================  =======  =====================================

``PROFILES``, the number of threshold profiles, is a parameter from 4 to 16.
It sets the width of a pair's profile index to ceil(log2(``PROFILES``)) bits.
An index at or above ``PROFILES`` selects a profile whose fields are all zero
(factor 2^-7, no guarantee, no XON offset). Every build has ``PROFILES`` = 5,
so profile indexes are 3 bits and indexes 5 to 7 select the zero profile.

Counters
--------

Each pair has one 64-bit word in the SRAM bank of its pipeline and port:
min-guarantee usage in bits 17:0, shared usage in bits 43:18 and headroom
usage in bits 63:44. A word is valid only after the pair's first update since
the core reset. Each pair has a written flag, a flip-flop cleared by the core
reset and set when the pair's word is written. A pair whose flag is clear
reads as zero, so the SRAMs need no initialisation, and an update in the first
cycle after a reset is handled normally.

Each port has a headroom usage counter (64 in all), the sum of the headroom
usage of its eight pairs. Each pipeline has a shared usage register *U*, the
sum of the shared usage of its 128 pairs.

An update reads one bank of its pipeline in stage L (``bank0_read`` or
``bank1_read``, chosen by ``port[3]``) and writes the same bank at the end of
stage W (``w_valid`` with the same bit). A counter read takes a stage L slot
in which no update arrives and reads one bank the same way. In the low-power
build (release 1.5, configuration ``hrm_lp``) the register file wrapper
passes the read clock ``rclk`` through a clock gate enabled by the read
enable, and the write clock ``wclk`` through a second gate enabled by the
write enable, 16 gates in all. The enables are the ones on ``ren_in`` and
``wen_in``, so a closed gate leaves the register file as a low enable does:
the read data holds and nothing is written. The function is release 1.3's,
cycle for cycle.

Admission
---------

An enqueue of *B* bytes on a pair with usage (*m*, *s*, *h*) is checked whole
against one pool at a time, in this order, and takes the first that fits:

1. Min guarantee: *m* + *B* <= *G*. Then *m* grows by *B*, and the admit
   reports pool 0.
2. Shared: *s* + *B* <= limit, and the pipeline pool check passes (see Pool
   totals). Then *s* and *U* grow by *B*, and the admit reports pool 1. The
   26-bit field cannot wrap: the limit is at most eight times the free pool,
   and the free pool is at most the shared size less the pair's own usage of
   three clocks before, so *s* stays below 8/9 of 2^26 plus three updates.
3. Headroom, for a lossless priority only (see below): port headroom
   usage + *B* <= port headroom size. Then *h* and the port headroom usage
   grow by *B*, and the admit reports pool 2. Headroom takes what the shared
   check refuses, because packets sent before the pause takes effect must not
   be lost.
4. Otherwise the packet is dropped: the admit reports not admitted and pool
   3, and nothing changes.

An enqueue that fails the shared check (step 2) is *refused by the shared
check*, whether it then goes to headroom or is dropped. Its pair's pause
decision takes that into account.

Every update writes its pair's word and sets the written flag, a dropped
enqueue too, with the word unchanged.

A release of *B* bytes is taken from headroom first, then shared, then min
guarantee:

=====================================  ==========================================
condition                              new usage
=====================================  ==========================================
*h* >= *B*                             *h* - *B*, *s*, *m*
*h* < *B* <= *h* + *s*                 0, *h* + *s* - *B*, *m*
*h* + *s* < *B* <= *h* + *s* + *m*     0, 0, *h* + *s* + *m* - *B*
*B* > *h* + *s* + *m* (underflow)      0, 0, 0
=====================================  ==========================================

The port headroom usage falls by what the release took from *h*, and *U* by
what it took from *s*. An underflow clears the pair, sets the pipeline's
sticky underflow flag and reports not admitted. Otherwise a release is
admitted. The pool of a release's admit is 2 if *h* > 0, else 1 if *s* > 0,
else 0, from the usage before the release, also for a release that
underflows.

Bit *p* of the PFC enable register (PFC_ENABLE) makes priority *p* lossless
when set and lossy when clear, since IEEE 802.1Qbb enables PFC per priority
and a switch carries lossy traffic beside lossless. A lossy priority wants no
pause (see Pause and lock), so it must not take the headroom that the
in-flight packets of its port's lossless priorities need after their pause.
Its enqueue skips step 3, so it is dropped where a lossless one would go to
headroom, and its min-guarantee and shared accounting are those of any
priority. The register is one vector for the whole block, because an enable
per port and priority would take 512 flip-flops (64 ports x 8). Its reset
value 0xFF makes every priority lossless.

PFC_ENABLE and its function come with the ECO eco/pfc_enable, in releases 1.2
and 1.3 as in release 1.1 before them. Release 1.0's RTL in rtl/ has no
PFC_ENABLE. There 0x0030 is unmapped (a read or a write returns DECERR), and
every priority is lossless.

Limit
-----

The free shared pool is the shared size minus the block's total shared usage,
clamped at zero. A pair's limit is the free pool scaled by its profile's
factor 2^(*f* - 7): shifted right by 7 - *f* for *f* < 7, and left by *f* - 7
for *f* >= 7. Codes 11 to 15 act as 10, so the factor runs from 2^-7 to 2^3.
The XON level is the limit minus the profile's XON offset, clamped at zero.

Pool totals
-----------

Each pipeline has a configured pool size. Its borrow is its shared usage above
that size, max(*U* - pool size, 0), taken from a common reserve. The totals
path sums the four pipelines' shared usage and borrow through three
registers: one beside each pipeline, the adder at the centre of the block,
and one beside each pipeline again. In cycle *k* a pipeline sees:

- the free pool *F*\ (*k*) = max(shared size in cycle *k*-1 - sum over *q* of
  *U*\ :sub:`q`\ (*k*-3), 0);
- the others' borrow *O*\ (*k*) = sum over *q* other than itself of
  max(*U*\ :sub:`q`\ (*k*-3) - pool size\ :sub:`q` in cycle *k*-3, 0).

At a core reset edge all three registers are cleared and the free pool
register is loaded with the shared size, as for a zero total.

Stage L of an update in cycle *k* computes the limit from *F*\ (*k*). Stage A
of the same update, in cycle *k*\ +1, runs the pipeline pool check against
*O*\ (*k*\ +1), with the pipeline's own borrow taken at its current value:

    pool check passes when *U* + *B* <= pool size, or
    *O*\ (*k*\ +1) + max(*U* + *B* - pool size, 0) <= reserve size,

with *U*, pool size and reserve size in cycle *k*\ +1. Since the others'
borrow is three clocks old, up to three updates of each of the four pipelines
can pass the check unseen by the others, so the reserve may be overdrawn by
at most 12 x 16,383 = 196,596 bytes.

Pause decision
--------------

After every update, stage W takes the pair's usage after the update
(*m'*, *s'*, *h'*), the limit and XON level that the update's stage L
computed, and whether the shared check refused it, and passes one command to
stage P:

- set (XOFF) when *h'* > 0, or when *s'* > 0 and either *s'* >= limit or the
  update was refused by the shared check;
- otherwise clear (XON) when *h'* = 0 and *s'* <= XON level;
- otherwise hold.

A pair with no shared and no headroom bytes is therefore always cleared, since
nothing would re-evaluate it once it was paused and empty, and a pair whose
packets go to headroom is always set. A release that underflows is judged on
the cleared pair, so it clears.

The command sets the pair's own target. A port's headroom is sized per port,
not per priority, so the first headroom admission on a port must pause all of
its lossless priorities. Otherwise a priority
with no bytes of its own, sending at line rate into a full port, is never
paused and loses packets until space frees. Each port therefore has a
headroom flag, which is 1 in cycle *k* when the port's headroom usage counter
was above zero in cycle *k*-1. The flag reaches stage P in the same cycle as
the update that made the counter nonzero, and it requests XOFF for every
lossless pair of the port (see Pause and lock). When the counter returns to
zero, each lossless pair goes back to its own target without waiting for an
update of its own.

Pause and lock
--------------

Each pair has a pause state (1 means XOFF), a target state and a 3-bit lock
count, all cleared by the core reset. A block-wide divider gives a lock tick
every *T* clocks (*T* is the lock period register plus one). The divider and
the refresh timer count from zero after the core reset, and each pulse comes
from a register one clock after its compare. Each timer compares its count
with its register in every cycle, so a period written below the count ends
the current one at once, and one written above it lets the count run on to
it. While REFRESH is 0 the refresh timer holds at zero. In every cycle,
for every pair, with the command *c* from stage W (none when the pair is not
in stage P), the headroom flag *H* of the pair's port and the PFC_ENABLE bit
*E* of the pair's priority as stage P sees it (see Update pipeline and
latency):

1. target' = 1 on set, 0 on clear, else target;
2. wanted = *E* and (target' or *H*);
3. count' = count - 1 on a tick when count > 0, else count;
4. if count' = 0 and wanted differs from the pause state, the pause state
   becomes wanted and the count is loaded with *N* + 1 (a change is
   applied); otherwise the pause state holds and the count becomes count'.

The command is merged into the target before the lock is looked at, also on
the tick that ends a lock. A set that reaches stage P on that tick replaces a
pending XON, so the pair stays paused and is not locked again. A hold keeps
the pending XON and a clear renews it, so the pair resumes on that tick.

*N* is the lock ticks register, 0 to 6 (7 acts as 6). A change is applied at
once unless the pair is locked (count > 0). A change that arrives while the
pair is locked, from a command, the headroom flag or *E*, is applied on the
tick that ends the lock, if it still differs, without waiting for another
update. A pair that resumed less than one lock before its port's first
headroom admission is therefore paused only when its lock ends. Two applied
changes of one pair are therefore at least *N* x *T* + 1 clocks apart, and a
lock lasts between *N* x *T* + 1 and (*N* + 1) x *T* clocks. Software sets
*N* x *T* to at least one link round trip, and HEADROOM_SIZE to at least what
the port receives at line rate in (*N* + 1) x *T* clocks plus one round trip,
plus one packet, because a pair that resumed less than one lock before its
port's first headroom admission is paused only when its lock ends.

Stage W computes the command of a lossy pair as for any pair, and the target
follows it whatever *E* is. A change of *E* acts only through wanted and is
applied as any other change. A paused pair whose bit is cleared resumes at
once if it is unlocked, otherwise on the tick that ends its lock, and the
change loads the lock. A pair whose bit is set again goes to its target or
*H* when its lock allows. The bit does not touch usage. A pair that holds
headroom bytes when its bit is cleared keeps them until they are released,
and until then they keep its port's headroom flag set for the lossless pairs.

Because stage W passes a command and stage P applies it to its own state, an
update right behind a change is judged against the new state.

Pause generators
----------------

Each port has a generator with its 8-bit vector *V* (the pause states of its
eight priorities), the vector *S* that it last sent, and a refresh-due flag.
A block-wide refresh timer pulses every refresh interval clocks (interval 0:
never). On a pulse in cycle *k*, every port with *V* != 0 sets its refresh-due
flag at the end of cycle *k*.

In cycle *k* a port requests when pause issue is enabled (control register)
and either *V* != *S* or its refresh-due flag is set with *V* != 0. Each
pipeline issues at most one pause per cycle: the first requesting port at or
after its round-robin pointer, in ascending port order with wrap-around. At
the end of cycle *k* the chosen port's *S* becomes *V*, its refresh-due flag
is cleared (also when a refresh pulse falls in the same cycle, so only one
pause goes out), and the pointer moves to the port after it. The pause carries the
port, *V* as the XOFF vector (a cleared bit means resume) and the quanta
register, all as in cycle *k*, and is on the pins in cycle *k*\ +2.

The core reset clears every *V*, *S*, refresh-due flag and pointer, so a reset
sends no resume for ports that were paused; the far end resumes when its
quanta run out.

Update pipeline and latency
---------------------------

An update on the pins in cycle 0 returns its admit on the pins in cycle 7.
Each stage is one cycle, and its results are registered at the end of it.

=====  =====  ================================================================
stage  cycle  work
=====  =====  ================================================================
I      0      input port registers at the west edge
L      1      SRAM read address, written flag and profile index lookup,
              profile fetch, limit, forwarding matches against the two older
              updates
A      2      read data from the selected bank, forwarding, admission compares
              and sums, new word, port headroom usage, pipeline shared usage
W      3      SRAM write of the new word, XON level, pause command
P      4      lock and pause state update
T      5      transport to the east edge, pause arbitration
O      6      output port registers at the east edge
=====  =====  ================================================================

The SRAM reads at the end of cycle 1 and writes at the end of cycle 3. In
stage A an update takes its pair's word from, in this order of priority:

1. the W register, when the update one ahead (now in stage W) is of the same
   pair;
2. the X register, a copy of the word written at the end of the previous
   cycle, when the update two ahead (now in stage P) is of the same pair,
   because that write and this update's read fall on the same edge;
3. the read data of the bank selected by ``port[3]``, when the pair's written
   flag was set in stage L;
4. zero.

The forwarding matches and the bank select are computed in stage L and
registered, so stage A sees only register-selected multiplexers. A read and a
write of one address on the same edge is never relied on: the SRAM model
returns an unknown word then.

Pause arbitration runs in stage T of the cycle after the pause states change,
so a pause caused by an update reaches the pins with that update's admit at
the earliest.

Stage A reads PFC_ENABLE directly, as the core reads every configuration
register. Stage P reads a copy that two free-running ``clk`` registers in
each pipeline keep two clocks behind, so an update meets the same value in
stage A and in stage P, and its admit and the pause that follows from it
agree. A write that
changes the register at the end of cycle *k* (an ``axi_clk`` edge) reaches
stage A in cycle *k*\ +1 and stage P in cycle *k*\ +3. An update in stage A
in cycle *k* or earlier uses the old value in both stages, and one in stage A
in cycle *k*\ +1 or later uses the new value in both.

Counter reads
-------------

A counter read from the AXI slave uses a cycle in which stage L of the pair's
pipeline holds no update. The slave holds the request as a level, cleared by
the AXI reset, and the core serves it only while the level is held. The read
passes stages L and A with the same forwarding as an update, so it returns the
word with every update that was in stage L before it, and it writes nothing.
With the AR handshake at edge *a* (an ``axi_clk`` edge), the read is served
in the first cycle from cycle *a*\ +2 on in which stage L of that pipeline
holds no update. If stage L holds an update in every one of the 512 cycles
*a*\ +2 to *a*\ +513, the read is refused. It then never enters stage L, and
the slave answers SLVERR at edge *a*\ +514, the 257th ``axi_clk`` edge after
the handshake edge, so that a continuous stream of updates holds the AXI read
channel for a bounded time and software can retry the read. The bound is in
the builds of release 1.7, ``hrm_spare`` and ``hrm_950``. In the builds of
earlier releases a counter read under a continuous stream waits until the
stream has a gap, and every later read waits behind it.

Resets
------

Both resets are active low and synchronous to their own clock, and act at
every rising edge at which they are low.

``rst_n`` alone clears the written flags, the pause, target and lock states,
the usage registers, the headroom flags, the pool totals path, the lock and
refresh timers, the pause generators, the sticky underflow flags and every
pipeline valid.
Configuration is kept, PFC_ENABLE included. An update on the pins in cycle
*j* is admitted in cycle *j*\ +7 only if ``rst_n`` is high in cycles *j* to
*j*\ +6; the input registers take no update while ``rst_n`` is low. The core
reset is stretched to two clocks toward the AXI slave, so that an ``axi_clk``
edge sees even a one-clock ``rst_n``. A counter read that is waiting when the
slave sees the core reset is answered with SLVERR.

``axi_rst_n`` alone resets the slave and the configuration registers,
PFC_ENABLE to 0xFF and the others to zero. The core runs on with zero pools,
so every enqueue of one byte or more is dropped. The two copies of
PFC_ENABLE have no reset and follow the register through either reset, so
stage P sees 0xFF two clocks after stage A, as after a write.
The slave accepts no transfer while ``axi_rst_n`` is low, and a counter read
level is cleared, so the core abandons it.

Clocks and modes
----------------

===========  ==========  ===========================================================
clock        period      note
===========  ==========  ===========================================================
``clk``      1,176 ps    core, 850 MHz
``axi_clk``  2,352 ps    divided from ``clk`` outside the block; its rising edges
                         coincide with every second rising edge of ``clk``
===========  ==========  ===========================================================

The 950 MHz grade (``hrm_950``, release 1.4, laid out again in release 1.7)
carries the same function at shorter periods:

===========  ==========  ===========================================================
clock        period      note
===========  ==========  ===========================================================
``clk``      1,052.6 ps  core, 950 MHz
``axi_clk``  2,105.2 ps  divided from ``clk`` as above
===========  ==========  ===========================================================

At four updates a clock, the 850 MHz block takes 3.4 updates per ns and the
grade 3.8. The admit latency stays seven clocks: 8.23 ns at 850 MHz and
7.37 ns in the grade. Every port budget, the pin skew of 25 ps, the
uncertainty, the derates and the shift mode at 10,000 ps are the same in ps
in both, since the far ends and the test controller do not speed up with the
block; so are the two resets' budgets (588 and 1,176 ps), which come from
registers outside the block. The grade's register file estimate for the IR
drop is 1.7 mW each, 1.5 mW scaled with the clock.

Paths between the clocks are timed as synchronous, with no synchroniser. The
configuration registers are on ``axi_clk``, and the core reads them directly.
The divider and the ``axi_clk`` branch lie outside the block, so the edges of
the two clocks may be up to 25 ps apart at the block's pins, in either
direction and at every corner. The constraints add that skew to the
uncertainty of every path between the clocks (60 ps for setup, 33 ps for
hold), and chip integration must keep the two pins within it.
In mode ``shift`` both clocks run at 10,000 ps. Every flip-flop is a scan
flip-flop on one of eight chains of one clock each. ``scan_en`` is high while
the chains shift and low in the capture cycle. Mode ``func`` holds it low,
and mode ``shift`` leaves it free, so that its switch at the scan-enable pins
of every scan flip-flop and clock gate is timed there, setup at SS and hold
at FF, together with the capture paths.

Clock gates (``ICGx1_ASAP7_75t_R`` behind a wrapper, test enable on
``scan_en``) sit on the pipeline data registers (enabled by valid), the
configuration registers (by write enable), the lookup state (by write) and
the pause state of each port (by a command for that port, a lock tick
while a pair of the port is locked, or a change that the port's headroom flag
or PFC_ENABLE makes). Every enable also includes its own domain's reset,
because the resets are synchronous and a closed gate would keep a register
from being cleared.

The 16 register file clock gates of the low-power build are the exception to
both rules. Their enables are the register file's own read and write enables,
which come from stage valids on the ungated clock and are low from the first
reset edge, so a reset term would only make the gate's enable differ from
the register file's. The RTL keeps ``ICGx1_ASAP7_75t_R``, but that cell
would give a register file clock pin about 385 ps of slew, so in the layout
each gate is resized to ``ICGx8DC_ASAP7_75t_R`` and placed beside its pin,
just outside the halo, with its clock input on the tap that drives the
register file's clock (two levels above the nearest leaf of the tree). In
mode ``shift`` ``scan_en`` opens every gate, so the register files are
clocked as in release 1.3. The gates' enable paths, from stage L's registers
and the counter read's request registers to the read gates and from stage
W's registers to the write gates, are timed by the clock gating checks.

Power
-----

Power is judged at the workload (``+test=workload``) with the register files'
Liberty power and an estimate of 1.5 mW each on top of it. Each register file
clock pin takes 1.345 pJ an edge, so a pin clocked every cycle at 850 MHz
draws 2.29 mW and the 16 pins 36.6 mW. That is most of release 1.3's
59.1 mW at the workload (run 14), with 12.0 mW of estimate, 1.0 mW of
register file leakage, 3.4 mW of clock tree, 3.5 mW of flip-flops and
2.6 mW of logic.

The low-power build clocks each register file port only in the cycles that
use it. Under full traffic on all four pipelines each bank is read and
written in about half of the cycles, which halves the clock pins' power to
about 18 mW. The workload reads and writes each bank in about a third of its
cycles, which brings the pins to about 12 mW. The build's limit is 45.0 mW
at the workload; its measured figures by class are in the run records.

Timing budgets
--------------

Port budgets count from the mean clock arrival in mode ``func``: 530 ps on
update inputs, 470 ps on admits, 640 ps on pauses and 1,180 ps each way on AXI
against ``axi_clk``. Scan inputs and outputs have 500 ps against ``clk``. In
mode ``shift`` the ports keep these budgets against clocks of 10,000 ps,
and ``scan_en`` has 5,000 ps, half of the shift period, for the test
controller and the wiring outside the block. Setup is judged at SS, 0.63 V,
100 C with 5% OCV and 35 ps uncertainty, hold at FF as well with 8 ps.

Stage A is a one-clock loop from the W register through the forwarding
multiplexer, the sums and the compares back to the W register. From the SRAM
side its budget is the period less uncertainty, skew and scan flip-flop setup,
divided by the 1.05 derate, less the SRAM's clock-to-output (218 ps typical,
240 ps with the 10% derate on a typical-only view):

    (1,176 - 35 - 30 - 35) / 1.05 - 240 = 785 ps for wire and logic,

and in the 950 MHz grade

    (1,052.6 - 35 - 30 - 35) / 1.05 - 240 = 667 ps.

The compares against guarantee, limit and headroom size run beside the three
sums, and the channel between the two banks of a pipeline holds all of stage
A. Stage L runs from the input registers through the 128-way profile index
lookup, the profile fetch and the shift of the free pool to the registered
limit, so the lookup state, profile table and shifter sit west of bank 0.

Floorplan
---------

Data flows west to east. The four pipelines are horizontal stripes of equal
height, pipeline 0 at the north. In each stripe, from west to east, lie the
input registers and stage L, bank 0 mirrored (MY) with its pins facing east,
the channel that holds stage A and the W and X registers, bank 1 unmirrored
(R0) with its pins facing west into the same channel, then the pause state,
lock and pause generators and the output registers at the east edge. The pool
totals adder sits at mid-height near the channels, and the AXI slave along the
north edge.

The outline was derived once from the synthesis of the frozen RTL (commit
474ba5d) and is frozen with it, because it is the budget of the top
floorplan. Its cells take 7,439.2 um2 and the eight register files
(8.36 by 28.00 um) 1,872.6 um2, 9,311.9 um2 in all. At 53% starting
utilization the core needs 17,569.6 um2. The die is 1.5 times as tall as wide
with a margin of 2.16 um (eight rows) around the core, which gives a die
height of 167.74 um before rounding. The core height is rounded to four
stripes of whole row pairs, and the core width to both the site (0.054 um)
and the M5 pitch:

=====================  ======================================  ==============
size                   derivation                              value
=====================  ======================================  ==============
stripe height          (167.74 - 4.32) / 4, in row pairs       41.04 um
die height             4 x 41.04 + 2 x 2.16                    168.48 um
core width             168.48 / 1.5 - 4.32, on a 0.432 um      108.0 um
                       grid
die width              108.0 + 2 x 2.16                        112.32 um
die area               limit 18,900 to 18,950 um2              18,923.7 um2
starting utilization   9,311.9 / (108.0 x 164.16)              52.52%
=====================  ======================================  ==============

The floorplan check reports the starting utilization of the netlist as built
and fails when it is more than one point from 53%, because the outline then
no longer fits the synthesis.

Stage A must stay within one clock, so the channel holds it next to the
pins of both banks. Its 224 flip-flops per pipeline take 82 um2, and with
the three sums, the compares and the forwarding multiplexer the cells beside
the banks come to about 300 um2. A channel of 20 um (19.99 um on the site
grid) leaves 17.83 um of rows between the halos, 499 um2 beside a bank's
28 um, so stage A fills it to
about 60%, and every row segment beside a macro is longer than the 15 um
that it needs to get taps. The register files are placed as follows:

=====================  ======================================  ==============
item                   derivation                              value
=====================  ======================================  ==============
logic width            108.0 - 2 x 8.36 - 20                   71.28 um
bank 0, x              2.16 + 40% of the logic width, on the   30.672 um
                       site grid
bank 1, x              bank 0 + 8.36 + 20, on the site grid    59.022 um
bank y                 stripe centre, on a 2.16 um grid (rows  8.64, 49.68,
                       and M4 tracks), pipelines 3 to 0        90.72, 131.76 um
halo                   20 sites by two rows                    1.08 by 0.54 um
=====================  ======================================  ==============

The logic outside the channel is split between the two sides about as their
flip-flops are. West of bank 0 lie stage L, the lookup state and the profile
table (636 flip-flops a pipeline), and east of bank 1 the pause state, the
pause generator and the output registers (858), so the west side gets 40% of
the logic width.

Pins are on M4 at the west and east edges and on M5 at the north and south
edges, each on the nearest track (0.048 um), spread evenly as below. Each
pipeline's pins stay within its stripe, 2 um in from its ends.

=====  ================================  =====  ==========  ==========
side   pins                              count  span        pitch
=====  ================================  =====  ==========  ==========
west   updates of one pipeline           23     37.04 um    1.684 um
east   admits and pauses of one          33     37.04 um    1.158 um
       pipeline
north  AXI write channels                60     50.0 um     0.847 um
north  clocks and resets, at the centre  4      3.0 um      1.0 um
north  AXI read channels                 54     50.0 um     0.943 um
south  scan enable, inputs and outputs   17     108.0 um    6.75 um
=====  ================================  =====  ==========  ==========

Signals use M1 to M7. The grid is the M1 and M2 rails with a mesh on M8 and
M9, joined by via stacks, with M5 straps over each SRAM reaching its M4
supply pins. The block's supply pins are its M9 straps. Static IR drop is
held within 3% (21 mV) on each rail at 1.5 mW per SRAM on top of the power
in its Liberty, 6.2 mW in all at the workload. The straps are sized from the
drop of a distributed load fed from its ends (I R L / 2 from one end,
I r L^2 / 8 between two feeds), at about 0.34 ohm a square on M8 and
0.46 on M5:

=========  ==========  ===========  =====================================  ========
layer      width       pitch        load and feed                          drop
=========  ==========  ===========  =====================================  ========
M1, M2     0.018 um    every row    0.45 uA per um of rail, a stack to M9   0.2 mV
                                    every 10.8 um
M9         1.6 um      10.8 um      fed by the top over its whole length   (top)
M8         0.216 um    5.94 um a    1.9 mA of a register file on each       12 mV
                       net          strap, fed from one end over 8.36 um
M5         0.12 um     2.016 um     2.2 mA on each strap over 28 um, fed    1.4 mV
           (SRAMs)                  every 5.94 um
=========  ==========  ===========  =====================================  ========

The register files therefore set the drop at about 14 mV (2.0%). SLVT cells are at most 28% of all cells. The
measured sizes, utilization and drop are in the run records.

Spare cells
-----------

The build that the chip takes at 850 MHz (``hrm_spare``, release 1.6, laid
out again in release 1.7) holds 48 groups of spare cells, so that a small
logic fix after tape-out can be made on the metal and via layers alone. Its
RTL is the low-power build's with the bound on the counter read's wait (see
Counter reads), and its constraints, clock gates and trees are made as in the
low-power build. Every group holds the same
cells, all RVT:

=============  =========  ========
cell           a group    in all
=============  =========  ========
``INVx2``      2          96
``NAND2x1``    2          96
``NOR2x1``     2          96
``AND2x2``     1          48
``OR2x2``      1          48
``AO22x1``     1          48
``AOI22x1``    1          48
``XOR2x1``     1          48
``BUFx4f``     1          48
``SDFHx1``     2          96
``ICGx1``      1          48
``TIELOx1``    1          48
all            16         768
=============  =========  ========

One group can build a register pair with an enable through its clock gate, a
synchronous reset and true outputs. The 36 inputs of a group, clock and scan
pins included, are tied to the group's own ``TIELOx1`` and every output is
left open, so no spare is on a clock net, a scan chain or a timed path, and
the spares draw only leakage. The cells are named ``spare_GG_KIND_N`` and the
tie ``spare_GG_tie``, and every check of the project finds them by that name.

Every row site lies within 20 um (Manhattan, to the cell's centre) of a spare
of each kind. The groups are centred on fixed points, seven in each pipeline
stripe and four on each stripe boundary and core edge, where the bank columns
leave sites that no point inside a stripe reaches. Heights are given as a
share of the stripe above its south edge, and the edge points lie 1.5 um
inside the core:

==========================  =================================================
where                       points (x in um)
==========================  =================================================
west of bank 0              7.2 at 0.22, 20.4 at 0.48, 6.7 at 0.78
channel                     49.3 at 0.30, 48.8 at 0.68
east of bank 1              78.7 at 0.53, 100.4 at 0.50
boundaries and core edges   29.9, 68.2, 88.8 and 108.7
==========================  =================================================

Every row site lies within 16.6 um of a point, which leaves 3.4 um for the
spread of a group's cells around it. The tree stage makes the spares once
the clock trees and their repair are placed, on the free sites nearest each
point, and fixes them there, so that no design cell moves for them and later
legalization moves the design around them. The gates, clock gates and ties
are ``dont_touch``. The flip-flops are not, because the tree builder stops on
a ``dont_touch`` flip-flop.

A metal-only fix takes a spare's inputs off its tie and its output onto the
logic, and keeps every cell's place and threshold voltage. It must lift
``dont_touch`` from the spare and from its tie net. A spare flip-flop that
it uses is clocked from the nearest leaf net of its clock, or through a spare
clock gate, keeps its scan enable and scan input tied low and stays out of
the chains, and the change's record must say so.

A spare gate at RVT takes about 70 ps at SS before its wire, so a fix can
reach only ends with more than about 80 ps of setup slack at the spare's
place. The routed layout of release 1.7 (run 22), timed by the flow at SS
with its own parasitics, has these ends by class (a path may count in more
than one):

========================================  ======  ==============  =========
class                                     ends    over 80 ps      worst
========================================  ======  ==============  =========
register file read to stage A             1,668   103             +17.9 ps
stage A compares                          40      25              +22.7 ps
stage A sums                              3,296   1,683           +17.9 ps
pool view and totals                      1,240   1,188           +18.8 ps
ports in                                  9,875   9,857           +55.9 ps
ports out                                 173     173             +273.4 ps
register file gate enables                16      16              +539.6 ps
stage L and the rest of its group         5,280   5,235           +37.6 ps
stage W and the rest of its group         676     669             +26.5 ps
AXI slave and configuration               1,211   1,211           +142.0 ps
========================================  ======  ==============  =========

Configuration, pause and lock control, the AXI slave, the ports and the
output side can therefore be changed on metal, after the few ends in their
classes with less room are checked. Stage A's loop and the register file
reads cannot, because most of the register file reads' ends and half of
stage A's sums lie within 80 ps of the clock, and a fix there needs new base
layers. Release 1.3's patch is no precedent, because it closed only after
threshold swaps on base cells.
