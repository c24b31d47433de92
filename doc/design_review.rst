Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each finding below was shown with a
failing case, and the plan was changed as stated. Findings R1 to R9 come from
that review. Findings P1 to P4 were found while the specification was written
from the plan, by working the same kind of cases through it. Findings S1 to S3
come from a second review of the plan and the requirements, made after the
first full layout. Finding E1 came after release 1.0, from the enable of PFC
per priority in IEEE 802.1Qbb. Findings G1 to G4 come from a reading of the
plan of release 1.5, the register file clocks gated per bank, for failures at
limits, on errors and at mode changes. Each was given a directed test or a
timing check, which was run on the design as it stood before any change.
Findings M1 to M4 come from a reading of the plan of release 1.6, spare cells
in the low-power build, against the project's flow, checks and budgets.

The run names in the last column are runs of the top-level testbench
(``+test=NAME``) or flow runs recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A pair below its limit whose next packet does not fit, or whose
       pipeline pool and reserve are full, sends every later packet to
       headroom with shared usage unchanged, so XOFF never fires and
       headroom fills with no pause sent.
     - serious
     - XOFF is desired when the pair holds headroom bytes, or its shared
       usage is above zero and at or above the limit or just refused. XON
       also needs zero headroom bytes.
     - bench run ``test=pools`` (1,500 and 9,600-byte packets across the
       limit; full pipeline pool and reserve)
   * - R2
     - Clock gates froze lock counts of an idle port, and kept synchronous
       resets from clearing gated registers.
     - serious
     - Every gate enable includes its own domain's reset. The pause state of
       a port is also clocked on each lock tick while a pair of it is locked.
     - bench runs ``test=pause_lock``, ``test=core_reset``,
       ``test=axi_reset``, on RTL and on both netlists (gate simulation)
   * - R3
     - With a zero limit a pair at zero usage met both the XOFF and the XON
       test and stayed paused with nothing buffered.
     - serious
     - XOFF from shared usage requires usage above zero, so a pair with no
       shared and no headroom bytes is always cleared.
     - bench runs ``test=pools`` (drain to zero with the pool exhausted)
       and ``test=axi_reset``
   * - R4
     - Stage L, not stage A, was the critical path: lookup, profile fetch,
       shift and subtract, with the threshold logic east of both banks.
     - serious
     - Stage L ends at the registered limit, its logic sits west of bank 0,
       and the compares move to stage A.
     - placed timing at the slow corner, by stage, in the run records
   * - R5
     - A lock counted in ticks of a free-running divider could end almost
       one tick early.
     - moderate
     - The count is loaded with *N* + 1, so a lock lasts between *N* x *T* +
       1 and (*N* + 1) x *T* clocks.
     - bench run ``test=pause_lock`` (assertion that no pair changes twice
       within *N* x *T* clocks; a change just before a tick)
   * - R6
     - The totals' age differed between the limit and the reserve check.
     - moderate
     - The specification states the cycle of the totals used by each
       compare, and the model follows it.
     - bench run ``test=pools``, compared cycle for cycle
   * - R7
     - Stage W read the pause state one clock before stage P wrote it.
     - moderate
     - Stage W passes set, clear or hold, and stage P applies it to its own
       state.
     - bench run ``test=incast`` (back-to-back enqueue and release at the
       limit)
   * - R8
     - A counter read survived a reset on either side and returned another
       pair's word or hung the R channel.
     - moderate
     - The request is a level cleared by ``axi_rst_n``; the core reset is
       stretched to two clocks toward the slave, and the read answers SLVERR.
     - bench runs ``test=core_reset`` and ``test=axi_reset`` (read pending
       under full load)
   * - R9
     - The stage A allowance was overstated and its compares sat across
       bank 1.
     - moderate
     - Allowance about 785 ps; compares, sums and headroom select sit in the
       channel.
     - placed and routed timing at the slow corner, worst stage A paths in
       the run records
   * - P1
     - An AXI ready that depends on the same cycle's valid makes a path
       from an input (1,180 ps budget) to an output (1,180 ps budget), 2,360
       ps on a 2,352 ps clock.
     - serious
     - Every AXI output comes from a register; ready rises the cycle after
       valid is seen.
     - ``early`` and sign-off timing in mode ``func``
   * - P2
     - When another pipeline has overdrawn the reserve, the plain reserve
       compare refused an update that fits its own pipeline pool.
     - moderate
     - The pool check passes when *U* + *B* fits the pipeline pool, and
       only a borrow is held against the reserve.
     - bench run ``test=pools``
   * - P3
     - Computing the free pool from the totals register in stage L put a
       30-bit subtract ahead of the shift on the stage L path.
     - moderate
     - The register beside each pipeline holds the free pool itself, loaded
       with the shared size at a core reset.
     - placed timing of stage L in the run records; bench run
       ``test=core_reset``
   * - P4
     - A refresh counter per port would cost 64 x 16 flip-flops.
     - minor
     - One block-wide refresh timer marks every paused port due; issue is
       round robin.
     - bench run ``test=pause_lock``
   * - S1
     - A port's headroom covers one round trip of the port. With the shared
       pool full, priority 0 is refused, paused and fills the headroom.
       Priority 1, with no bytes of its own, then sends at line rate, is
       refused by the shared check and dropped at the full headroom, and its
       stage W asks for XON, so it is never paused. The new test failed on
       the design as it stood (only priority 0 was paused).
     - serious
     - Each port has a headroom flag, one clock behind its headroom usage
       counter, that requests XOFF for all eight pairs of the port in stage
       P. When the counter returns to zero, each pair goes back to its own
       target without an update. The lock still applies to these changes.
     - bench run ``test=headroom_port``
   * - S2
     - The divider for ``axi_clk`` lies outside the block, so its edges can
       reach the pin later or earlier than those of ``clk``, by an amount
       that varies with the corner. A crossing that met hold with ideal pins
       fails by the difference, and the block's Liberty view has no inner
       register-to-register paths, so chip timing misses it.
     - serious
     - A pin skew of up to 25 ps in either direction is added to the setup
       and hold uncertainty of every path between the two clocks, in both
       modes, and the integration notes make it a chip-level constraint.
     - sign-off timing in modes ``func`` and ``shift`` with the added
       uncertainty (run records)
   * - S3
     - An update that reaches stage P on the tick that ends its pair's lock,
       with XON pending, could be read as applying the old XON first or as
       merging the update first, and the RTL and the model could differ.
     - moderate
     - Already settled: the specification merges the command into the
       target first, then applies the result on that tick. The case is now
       stated in the specification and the interface document. The new test
       passed on the design as it stood.
     - bench run ``test=pause_lock`` (set, hold and clear one clock before,
       on and after that tick; the run fails unless the update meets the
       tick in the model)
   * - E1
     - Release 1.0 treated every priority as lossless. On one port,
       priority 0 carries lossy incast and priority 3 is lossless. Priority 0
       fills its shared limit and its next enqueue is admitted to the port's
       headroom. The headroom flag pauses all eight priorities, and the bytes
       of priority 0 take the headroom that the in-flight packets of
       priority 3 need after their pause.
     - serious
     - Register PFC_ENABLE (0x0030, reset 0xFF) holds one bit per priority
       for the whole block. An enqueue of a priority whose bit is clear is
       dropped where it would have gone to headroom, and such a pair wants
       no pause, neither from its target nor from the headroom flag. Stage P
       reads a copy two clocks behind stage A, so an update is admitted and
       paused under one value. The fix is the ECO eco/pfc_enable on the
       frozen release 1.0, whose RTL in rtl/ is left unchanged.
     - three of the ECO's twelve bench runs, ``test=lossy_incast`` (the
       failing case, which fails on release 1.0's RTL and passes on the
       patched RTL), ``test=pfc_write`` (the register written mid-traffic on
       paused, locked and headroom-holding pairs, and after each reset) and
       ``test=pfc_mixed`` (lossy and lossless priorities mixed under incast
       on every pipeline), and the ECO's layout sign-off by
       signoff/hrm_pfc.toml
   * - G1
     - The register file wrapper's clock gate is ``ICGx1_ASAP7_75t_R``, the
       one gate cell that the bench models. Into a register file clock pin
       of 25 fF and its wire it gives about 385 ps of slew and 190 ps of
       delay at SS, against about 40 ps for the buffer at the pins before,
       so the register files would be clocked about 150 ps late, the reads
       into stage A would fail by over 100 ps, and at FF the later clock
       would add hold at the 624 register file inputs.
     - serious
     - ICGx1 stays in the RTL. In the layout each of the 16 gates is resized
       to ``ICGx8DC_ASAP7_75t_R`` beside its pin (``RF_CLOCK_GATES``); the
       trial laid out the other way too, ICGx1 followed by the pin buffer,
       which clocked the register files 17 ps later against the flip-flops.
       The specification names the 16 gates as the exception to its one
       gate cell.
     - runs 17 and 18: clock pin slew, register file insertion against the
       flip-flops, the stage A read class and hold buffers at register file
       inputs, against release 1.4 (scripts/rf_clocks.tcl,
       scripts/path_classes.tcl, scripts/repair_classes.py)
   * - G2
     - The tree stage takes every register file clock pin off its net and
       reconnects it to a buffer on a net found from a clock port. Behind a
       gate no port drives the net, so the stage stops; traced back through
       the gate, it would leave the 16 gates driving nothing, with the
       bench passing and only the power failing at sign-off.
     - serious
     - With ``RF_CLOCK_GATES`` the stage moves the gates instead: each
       gate's output stays on its pin, the gate goes beside the pin just
       outside the halo, and its clock input goes to the tap. The stage
       stops if a register file clock pin is driven by anything but its own
       gate, before the tree and again before it writes its database.
     - ``make lp-test-checks`` (the stage stops on a placed database with
       one pin taken back onto ``clk``); power by class in runs 17 and 18
   * - G3
     - A counter read enters stage L from the request registers of the
       counter read, so the read gates' enable paths start there as well
       as at stage L's registers.
     - moderate
     - The path classes take every path that ends at a gate's enable,
       whatever its start, as the classes of the read and write gate
       enables.
     - path class report of runs 17 and 18
   * - G4
     - The specification says that every clock gate's enable includes its
       domain's reset. The 16 register file gates' enables are exactly the
       register file's read and write enables, which are low from the first
       reset edge, since the stage valids run on the ungated clock, so a
       reset term would only make the gate's enable differ from the
       register file's.
     - moderate
     - The specification names the 16 gates as the exception, with that
       reason.
     - four-state reset simulation of release 1.5's RTL
       (``make lp-fourstate``)
   * - M1
     - Spare flip-flops made right after global placement reach the scan
       stitching, which traces every scan flip-flop's clock to a port and
       stops on a clock tied low. Made after it, they fail the flow's setup
       check (unclocked register pins), the chain cover check (scan
       flip-flops on no chain) and the scan shift simulation (more
       flip-flops than the chains hold).
     - serious
     - The spares are made in the tree stage, after the stitching, the tree
       and its repair, under one name pattern (``spare_*``). The setup check,
       the chain cover check and the scan shift simulation leave the spare
       flip-flops out by that pattern and count them.
     - the spare build's tree stage database through the flow's setup check
       and the floorplan check (``make spare-ci``, 96 spare flip-flops left
       out); scan shift through all eight chains of the routed netlist
       (``make spare-checks``); releases 1.0 to 1.5 rebuilt byte for byte
       (run 20)
   * - M2
     - With two rows of groups per stripe at quarter heights, a site on a
       stripe boundary above bank 0's column (x = 39.0 um) lies 20.3 um from
       the nearest spare flip-flop, other arrangements pass by about 0.1 um,
       and later legalization moves spares that are not fixed.
     - moderate
     - Four groups on every stripe boundary and core edge, between the banks
       of adjacent stripes, with seven in each stripe, so that every site lies
       within 16.6 um of a group's point. The spares are fixed where they are
       first placed.
     - the distance rule of the floorplan check on the tree stage's and the
       routed database (worst 18.79 um, run 19), and its bad input, a group
       moved 12 um north (``make spare-test-checks``)
   * - M3
     - A metal-only fix cannot reach the tightest paths. An RVT ``AO22x1``
       takes about 73 ps at SS before its wire, against +23.4 ps on the
       register file reads into stage A in release 1.5, and release 1.3's
       patch closed only after 1,958 threshold swaps on base cells, which
       change base layers.
     - moderate
     - The specification names the path classes that a metal-only fix can
       reach (ends with more than about 80 ps of setup slack) and drops
       release 1.3 as a precedent.
     - ends above 80 ps by class on the routed layout
       (scripts/path_classes.tcl, runs 19 and 20)
   * - M4
     - The plan's mix named a clock gate but held none, and one flip-flop a
       group, so an enabled register would need a hold multiplexer per bit,
       and an 8-bit field would draw on eight groups about 20 um apart.
     - moderate
     - Each group holds two ``SDFHx1`` and one ``ICGx1``, all inputs tied
       low.
     - spare counts by kind and group in the floorplan check (48 groups of
       the mix, runs 19 and 20)
