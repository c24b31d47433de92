Traunsee-HRM interface specification
====================================

This document gives what is seen at the ports and registers of ``hrm``, and
the outcome wherever requests meet on one address or resource. Behaviour
behind the ports is in the Traunsee-HRM specification.

Ports
-----

Every port is synchronous to the clock given. ``p`` is the pipeline, 0 to 3.

Update inputs, west edge, pipeline 0 northmost
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================  =====  =======  =====================================
port                      width  clock    meaning
========================  =====  =======  =====================================
``upd{p}_valid``          1      clk      an update is on the bus this cycle
``upd{p}_release``        1      clk      1 release, 0 enqueue
``upd{p}_port``           4      clk      port of the pipeline
``upd{p}_prio``           3      clk      priority
``upd{p}_bytes``          14     clk      byte count
========================  =====  =======  =====================================

The stream has no backpressure. The other fields are ignored when
``upd{p}_valid`` is low.

Admit and pause outputs, east edge, pipeline 0 northmost
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pipeline's admit ports come first, then its pause ports.

========================  =====  =======  =====================================
port                      width  clock    meaning
========================  =====  =======  =====================================
``adm{p}_valid``          1      clk      the decision for the update on the
                                          inputs seven cycles earlier
``adm{p}_admit``          1      clk      1 admitted; 0 dropped, or a release
                                          that underflowed
``adm{p}_pool``           2      clk      0 min guarantee, 1 shared,
                                          2 headroom, 3 dropped
``pause{p}_valid``        1      clk      a pause frame request this cycle
``pause{p}_port``         4      clk      port of the pipeline
``pause{p}_xoff``         8      clk      bit *i* set: priority *i* paused;
                                          cleared: resume
``pause{p}_quanta``       16     clk      the quanta register
========================  =====  =======  =====================================

When ``adm{p}_valid`` or ``pause{p}_valid`` is low the other outputs of that
group are zero.

AXI4-Lite slave, north edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All on ``axi_clk``: ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_awaddr[15:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[15:0]``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``. Protection signals are not
ported.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ====================================================
port                width  meaning
==================  =====  ====================================================
``clk``             1      core clock, north centre
``rst_n``           1      core reset, active low, synchronous to ``clk``
``axi_clk``         1      AXI clock, ``clk`` divided by two, rising edges
                           aligned with every second rising edge of ``clk``
``axi_rst_n``       1      AXI reset, active low, synchronous to ``axi_clk``
``scan_en``         1      scan shift enable, south; also the clock gates'
                           test enable; low in functional mode
``scan_in``         8      scan chain inputs, south
``scan_out``        8      scan chain outputs, south; driven low until the
                           chains are stitched
==================  =====  ====================================================

AXI transfers
-------------

The slave handles one write and one read at a time, independently.

Write. When ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, no write
response is waiting and ``axi_rst_n`` is high, the slave raises
``s_axi_awready`` and ``s_axi_wready`` together for one cycle, ending with
the handshake edge. The register is written at the next ``axi_clk`` edge
after the handshake edge, with ``s_axi_wstrb`` selecting the bytes, and the
core sees the new value from the ``clk`` cycle that follows that edge.
``s_axi_bvalid`` rises at the same edge as the write and holds until
``s_axi_bready``.

Read. When ``s_axi_arvalid`` is high, no read is in progress and
``axi_rst_n`` is high, the slave raises ``s_axi_arready`` for one cycle.
Every read other than a pair counter read raises ``s_axi_rvalid`` at the
first ``axi_clk`` edge after the handshake edge, and so does a counter read
issued while the core is in reset. A pair counter read waits for the core
(see Counter reads in the Traunsee-HRM specification). With the handshake at
``clk`` edge *a*, a read served in cycle *s* raises ``s_axi_rvalid`` at the
first ``axi_clk`` edge from edge *s*\ +2 on, and a refused read raises it at
edge *a*\ +514 with SLVERR. In the builds of release 1.7 every counter read
is therefore answered by edge *a*\ +516, the 258th ``axi_clk`` edge after
the handshake edge, and in earlier builds a counter read has no such bound.
``s_axi_rvalid`` holds, with its data and response, until
``s_axi_rready``.

=======  =========  ===========================================================
resp     code       when
=======  =========  ===========================================================
OKAY     0          a mapped register
SLVERR   2          a pair counter read that meets a core reset, is issued
                    while the core is in reset, or is refused because stage L
                    of its pipeline held an update in each of the 512 cycles
                    in which it could be served (release 1.7)
DECERR   3          an address outside the map; a write there changes nothing
                    and a read returns zero
=======  =========  ===========================================================

Writes to read-only registers change nothing and answer OKAY. SLVERR and
DECERR reads return zero. While ``s_axi_bvalid`` or ``s_axi_rvalid`` is low,
the response and data of that channel hold their last values; after
``axi_rst_n`` they are zero. Address bits 1:0 are ignored. A new write is
accepted one cycle after the B handshake at the earliest, and a new read one
cycle after the R handshake. A read of a register in the cycle in which it is
written returns the old or the new value. If ``axi_rst_n`` is low at the write
edge, the reset wins and no response comes.

Registers
---------

Every register is 32 bits wide at a word address; unused bits read zero and
ignore writes. Configuration registers reset with ``axi_rst_n``, PFC_ENABLE to
0xFF and the others to zero, and keep their value through ``rst_n``.

Control and pools
~~~~~~~~~~~~~~~~~

=======  ===============  ======  ======  =======================================
offset   name             bits    access  meaning
=======  ===============  ======  ======  =======================================
0x0000   CONTROL          0       RW      pause issue enable
0x0004   STATUS           0       RO      the core is in reset, as the slave
                                          sees it (high for two clocks after
                                          each edge with ``rst_n`` low)
0x0008   ERRORS           3:0     W1C     sticky release underflow, one bit per
                                          pipeline; cleared by ``rst_n`` or by
                                          writing 1; kept through
                                          ``axi_rst_n``. A release on the pins
                                          in cycle *j* that underflows sets
                                          its flag at the end of its stage W,
                                          cycle *j*\ +3. A clear acts at its
                                          write edge: a flag set at that edge
                                          stays set, and every flag set
                                          earlier is cleared
0x0010   SHARED_SIZE      25:0    RW      shared pool size in bytes
0x0014   RESERVE_SIZE     25:0    RW      common reserve in bytes
0x0018   QUANTA           15:0    RW      quanta carried by every pause
0x001C   REFRESH          15:0    RW      refresh interval in clocks; 0 never
0x0020   LOCK_TICKS       2:0     RW      *N*, ticks of lock after a change;
                                          7 acts as 6
0x0024   LOCK_PERIOD      15:0    RW      a lock tick every LOCK_PERIOD + 1
                                          clocks
0x0030   PFC_ENABLE       7:0     RW      bit *p* set: priority *p* of every
                                          port is lossless, may take headroom
                                          and be paused; clear: lossy; reset
                                          0xFF
0x0040   POOL_SIZE0..3    25:0    RW      pipeline pool sizes, at 0x0040 +
                                          4 x pipeline
=======  ===============  ======  ======  =======================================

PFC_ENABLE and its function come with the ECO eco/pfc_enable, in releases 1.2
and 1.3 as in release 1.1 before them. Release 1.0's RTL in rtl/ has no
PFC_ENABLE. There 0x0030 is outside the map, so a read or a write returns
DECERR, and every priority is lossless.

Profiles
~~~~~~~~

Profile *k* (0 to ``PROFILES`` - 1) is at 0x0100 + 16 x *k*. Offsets of
profiles at or above ``PROFILES`` are outside the map. Every build has
``PROFILES`` = 5, so profiles 0 to 4 are mapped.

=======  ===============  ======  ======  =======================================
offset   name             bits    access  meaning
=======  ===============  ======  ======  =======================================
+0x0     FACTOR           3:0     RW      factor code *f*, 2^(*f* - 7); 11 to
                                          15 act as 10
+0x4     MIN_GUARANTEE    17:0    RW      *G* in bytes
+0x8     XON_OFFSET       25:0    RW      XON hysteresis in bytes
=======  ===============  ======  ======  =======================================

Pairs and ports
~~~~~~~~~~~~~~~

==================  ===================  ======  ======  ============================
offset              name                 bits    access  meaning
==================  ===================  ======  ======  ============================
0x0800 + 4 x pair   PROFILE_INDEX        see     RW      the pair's profile; width
                                         note            ceil(log2(``PROFILES``))
0x1000 + 4 x port   HEADROOM_SIZE        19:0    RW      port headroom size in bytes
0x2000 + 8 x pair   COUNTER_LOW          31:0    RO      word bits 31:0; the read
                                                         takes a snapshot of the
                                                         whole word from the core
0x2004 + 8 x pair   COUNTER_HIGH         31:0    RO      bits 63:32 of the last
                                                         snapshot, whatever its pair;
                                                         zero after ``axi_rst_n``; a
                                                         counter read answered
                                                         SLVERR takes none
0x3000 + 4 x port   HEADROOM_USAGE       19:0    RO      port headroom usage
0x3100 + 4 x pipe   PIPE_SHARED          27:0    RO      pipeline shared usage *U*
0x3110 + 4 x pipe   PIPE_BORROW          27:0    RO      pipeline borrow, from the
                                                         borrow register beside the
                                                         pipeline, the first
                                                         register of the totals path,
                                                         one clock behind the *U*
                                                         that PIPE_SHARED returns
0x3120              TOTAL_SHARED         29:0    RO      block shared total
0x3124              TOTAL_BORROW         29:0    RO      block borrow total
==================  ===================  ======  ======  ============================

``pair`` is the pair index and ``port`` the port index. The registers at
0x3000 and above are read from the core directly; the value is one that the
register held during the read transfer. The block totals are those of the
centre adder register.

Where requests meet
-------------------

===========================================  ==================================================
case                                         outcome
===========================================  ==================================================
same pair in consecutive cycles              each update sees every earlier one (forwarding);
                                             the admits are those of the updates in order
same pair two cycles apart                   as above, from the X register
same port, two priorities in turn            the second sees the port headroom usage after the
                                             first
a pair changes state while locked            the change waits in the target, and is applied on
                                             the tick that ends the lock if it still differs
an update reaches stage P on the tick that   the command is merged first: a set keeps the pair
ends its pair's lock, with XON pending       paused and unlocked; a hold or a clear lets the
                                             pair resume on that tick
the first headroom admission on a port       every lossless priority of the port is paused in
                                             the same cycle as that update's own command,
                                             unless locked
the port's headroom usage returns to zero    each lossless priority returns to its own target,
                                             at once or on the tick that ends its lock
two ports of a pipeline request a pause      one per cycle, round robin from the pointer
refresh pulse while a port's vector changes  one pause, carrying the vector of its issue cycle
counter read of a pair with updates in       the word includes every update that was in stage
flight                                       L before the read was served, and no later one
counter read under a continuous stream       served in the first cycle in which that
                                             pipeline's stage L is empty; in release 1.7
                                             refused with SLVERR if none comes in 512
                                             cycles, and in earlier builds held until one
                                             comes
configuration write while updates flow       a stage uses the register content of its own
                                             cycle: profile index, profile fields and free pool
                                             in stage L; guarantee, limit and XON offset are
                                             carried from stage L; headroom size, pool size
                                             and reserve in stage A; pool sizes for the others'
                                             borrow three cycles earlier; quanta at pause
                                             arbitration; PFC_ENABLE as in the next row
PFC_ENABLE write while updates flow          stage A sees the new value from the ``clk`` cycle
                                             that follows the write edge, and stage P two
                                             cycles later; an update in stage A in the cycle
                                             that ends with the write edge or earlier uses the
                                             old value in both stages, and every later update
                                             the new value, so its admit and any pause agree
PFC_ENABLE bit cleared on a paused pair      the pair resumes in the first cycle in which stage
that is unlocked                             P sees the bit clear, and the change loads its
                                             lock; the port's generator sends the new vector
                                             as for any change
PFC_ENABLE bit cleared on a paused pair      the pair resumes on the tick that ends its lock,
that is locked                               if the bit is still clear
PFC_ENABLE bit cleared on a pair that holds  the pair keeps its headroom bytes until they are
headroom bytes                               released, and its releases work as before; until
                                             then the bytes keep the port's headroom flag set,
                                             which pauses the port's lossless pairs; its later
                                             enqueues never take headroom
PFC_ENABLE bit set again                     the pair goes to its target or its port's
                                             headroom flag when its lock allows; the target
                                             has followed every command while the bit was
                                             clear
``rst_n`` during traffic                     updates on the pins in cycles *j* with ``rst_n``
                                             low in any of *j* to *j*\ +6 get no admit; the
                                             update in the first cycle after the reset is
                                             admitted normally against zero usage
``rst_n`` with a counter read waiting        the read is answered with SLVERR; no data
``axi_rst_n`` during traffic                 configuration returns to its reset value at once;
                                             updates continue and enqueues of one byte or more
                                             are dropped; a pending read or write is abandoned
                                             without a response; stage P sees PFC_ENABLE at
                                             0xFF two cycles after stage A, and a bit that was
                                             clear acts as set again
AXI access in the first cycle after reset    accepted normally
PFC_ENABLE access in the first cycle after   accepted normally, as for any configuration
``axi_rst_n`` or ``rst_n``                   register; a read returns 0xFF after ``axi_rst_n``
                                             and the kept value after ``rst_n`` alone; a write
                                             reaches stages A and P as during traffic
===========================================  ==================================================
