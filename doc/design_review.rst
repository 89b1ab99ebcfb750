Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and every finding was reported with a failing
case worked through the plan. The first review gave DR-1 to DR-18. The
plan as fixed was reviewed again in the same way, which gave R2-1 to
R2-6. The changes after the RTL freeze (a verdict latency of 16 with
centre registers, clock gates on every SRAM clock, eleven top chains, the
re-shaped row and the designed clock tree) were reviewed the same way,
which gave R3-1 to R3-6. The rows S-1 to S-6 are the classes of misses
of the routed top of R29, each with the change made at its cause and the
run that covers it; S-7 is a fault of the row's timing views found in
the round after. Where a later finding changed an earlier fix, the fix
below is the one that stands.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Level 10, drain 100, charge 50. Clamping level plus (charge minus
       drain) at zero gives 0 where drain-then-charge gives 50. Two
       64-byte packets of one key across a tick at 100 B/tick leave 28
       instead of 64.
     - serious
     - Compare level with drain beside the adder and take the charge
       alone when the drain is larger, in the rows, the exact table and
       the model.
     - bench runs directed and exact (pass): a bucket or exact entry
       drained past empty and charged, back to back and across a tick
   * - DR-2
     - At one descriptor every cycle there is no idle slot. A threshold
       write that waits for one holds its B response and hangs the CPU,
       and an unswept timestamp can wrap.
     - serious
     - Every descriptor is still taken. Threshold access is indirect and
       posted, with SLVERR on a command while busy. The sweep has 1,024
       ticks of backlog margin and a sticky flag. Promotion waits.
     - bench run workload (passes): 3,000 cycles of one descriptor a cycle
       at a one-cycle tick, a verdict checked every cycle, SWEEP_BACKLOG,
       and a threshold command answered during the stream
   * - DR-3
     - A sweep that drains at a sweep rate drains active keys at the wrong
       rate. A key at its class rate of 8 B/tick, swept every 128 ticks at
       1 B/tick, drifts to red after about 37,000 ticks.
     - serious
     - The sweep never drains. It leaves words younger than 1,024 ticks
       alone and moves older timestamps forward by whole units of 1,024
       ticks, counted in the removed time (R2-2).
     - bench run sweep (passes): a key at its exact rate over three
       passes, against the model
   * - DR-4
     - A promotion's re-read and the sweep share one idle slot and both
       need the state macros' ports. When the sets are equal the sweep
       writes the old word back over the promotion's initial state.
     - serious
     - Promotion owns the exact table in its slots A and B, and the sweep
       takes a later slot. The initial state goes down the exact update
       pipeline as an op, so the next hits forward from it.
     - bench runs linerate and exact (pass): a flooding key promoted with
       sweep credits pending and the sweep on the promoted set, with hits
       right after slot B
   * - DR-5
     - A refused promotion is a one-cycle pulse between two ``axi_clk``
       edges, so a counter on ``axi_clk`` never sees it. Two ECC
       corrections in consecutive cycles count once.
     - serious
     - Register file, counters and sticky bits on ``clk``, and only the
       AXI4-Lite handshake on ``axi_clk``. Requests cross as one ``clk``
       cycle aligned to the phase. The ECO (b) flops go on an ungated
       ``clk`` leaf.
     - bench run ecc (passes): errors in consecutive cycles and in one
       cycle, read back over AXI4-Lite; promotions land on both phases in
       linerate and exact
   * - DR-6
     - The rows at 46% take about 69,400 um². At 4:1 the strip left for
       the top is under 9 um high, below its macros of 21.6 and 33.6 um,
       so the top cannot reach 50%.
     - serious
     - None keeps every target. We keep the outline and the rows' 46%,
       measure the top over the die less the rows (about 16% with R0
       macros), and list the shortfall with its cause. The rotated-macro
       trial of the first fix is dropped (R2-5).
     - layout runs R2 to R5 and R18 (runs table): the top measured 25.9%
       of the die less the rows with a 40 um strip, 19.1% with the 65 um
       strip of the cut rows, and 16.4% in R18 once the scan chains no
       longer needed 5,000 repeaters; the routed top of R28 measured
       19.2% with the project's utilization script; still open against
       50%
   * - DR-7
     - The far gather register is about 525 um from the color unit
       (289 ps of repeated wire), and a four-way minimum of 24-bit levels
       takes about 525 ps, about 1,020 ps in one stage.
     - serious
     - Gather registers between rows 0 and 1 and between rows 2 and 3
       take the pairwise minima, the last minimum is registered at the die
       centre, and the threshold compare follows at the east end. After
       the routed top of R29 missed by 42.8 ps on both sides of the gather
       of rows 0 and 1, centre registers take both pairwise minima at the
       strip's centre and the latency becomes 16 (R3-1).
     - layout runs R4, R9 and R18 (runs table): the pairwise gather and
       the centre minimum are off the worst paths of the placed top. The
       coloring stage missed in R4 (-193.9 ps); with its units chosen a
       cycle earlier (commit e0ea430) and its registers held at the east
       end (R18) the placed top meets at +1.1 ps. Routed (R28, R29), the
       compare behind row 0 into the gather registers is the top's worst
       setup path (-41.5 ps in the flow in R28): open
   * - DR-8
     - An 8-bit rate times a 12-bit elapsed time needs four full-adder
       levels and a 20-bit add, about 940 ps with uncertainty and OCV.
     - serious
     - The product is kept in carry-save form at the stage boundary, and
       its final add is folded into the drain stage's subtraction. With
       the removed time the elapsed time is 16 bits and the final add
       24 bits.
     - layout runs R1, R3, R8 and R18 (runs table): the placed row meets
       within 6 ps at the slow corner with ideal clocks (+1.1 ps in R18).
       Routed (R8), the row's worst paths are the reset's clear to the
       banks' write data and the bank reads, not the product; the row's
       sign-off (R22) meets setup at +4.4 ps
   * - DR-9
     - The threshold SRAMs are not cleared, so the first packets are
       colored against power-up contents, which read as X in four-state
       simulation.
     - moderate
     - The post-reset clear writes all ones into both threshold tables,
       so every packet is green until software sets thresholds.
     - bench run registers (passes) reads the threshold tables' reset
       value, and every run checks the first verdicts after reset. The
       project's four-state simulation is not written yet.
   * - DR-10
     - A divider reset by ``rst_n`` stops ``axi_clk`` during a core reset
       and the AXI slave with it. One reset by the AXI reset with its
       enable low gives the AXI flops no edge during their own reset.
     - moderate
     - The block has no divider (R2-1). ``s_axi_aclken`` comes from the
       chip's divider and keeps toggling through both resets, as
       Interface, section The AXI clock, requires.
     - bench runs reset_core, reset_axi and reset_both (pass): each reset
       alone in mid-traffic, both together, and an access in the first
       cycle after each
   * - DR-11
     - A flood key's bucket holds 0x900000 and two bits flip. Written back
       as zero, that row becomes the minimum and the key goes green.
     - moderate
     - On a double error, take both levels at their maximum, count it and
       write the word back with a good code.
     - bench run ecc (passes): single and double errors injected in each
       row and exact way, and a double error in all four rows at once;
       the saturated minimum and a saturated exact way color their keys
       from their full levels
   * - DR-12
     - The reset is registered across the channel and inside each row, so
       the top cannot know when a row's clear ends, and a first op can
       read an uncleared word.
     - moderate
     - Each row raises ``res_ready`` when its clear is done, and the block
       is ready only when all four are.
     - every bench run streams descriptors from reset on, so the first
       one after READY is checked (all pass)
   * - DR-13
     - SRAM output (240 ps), XNOR and a 128-input AND in seven levels,
       then the OR over the ways, about 860 ps for the exact hit.
     - moderate
     - Register the 64-bit half matches and finish the match a cycle
       later. ``op_charge`` still reaches the rows in time.
     - layout runs R2, R4, R11 and R18 (runs table): the split match is
       met after placement repair; it was the worst path of R11 (-26.5
       ps, with the scan chains along the strip) and meets in R18; it is
       not among the ten worst paths of the routed top in R28
   * - DR-14
     - Thresholds of 24 and 16 bits do not fit a 28-bit word.
     - moderate
     - 16 bits of bytes in 256-byte units and 12 bits of packets in
       16-packet units, compared with levels shifted to match.
     - bench run directed (passes), with packets at each threshold's
       edge
   * - DR-15
     - Gated branches under an own trunk have shown 84 ps of skew, and
       macro clock pins on a separate tree 150 ps ahead of the flops,
       against 100 ps for the whole hierarchy.
     - moderate
     - Split the skew as 50 ps inside each row and 50 ps at the top, and
       hang the bank clock pins on the register tree.
     - layout run R8 (runs table): the routed row's sign-off gives 232
       ps of latency and 48.9 ps of skew at SS; its banks hang on the
       register tree, with bank 14 at 288 ps against a flop mean of 250.
       The row signed off in R22 has 31.3 ps of skew. Across the levels,
       the project's flat clock check on the routed top (R28) reads 299.8
       ps of skew at SS on clk (the exact table's SRAMs at 361 ps, hung
       early on purpose, to 661 ps at op_now[0]): open
   * - DR-16
     - ECO (a) as a third operand in the loop adds a full-adder level,
       about 760 to 820 ps.
     - moderate
     - Add the 20 bytes where the charge enters the addend, outside the
       loop. The base carries the length 14 bits wide and synthesis removes
       the row's bit 14, so the ECO adds one flop a row and two in the exact
       table (specification, ECOs).
     - ECO (a) sign-off runs: the row SIGNOFF PASS (R66), the top not run
       yet
   * - DR-17
     - With an equality compare, lowering the tick length below the
       counter's value stalls ticks until the counter wraps.
     - minor
     - Compare with greater-or-equal.
     - bench run sweep (passes), with TICK_LEN shortened mid-traffic
   * - DR-18
     - M7 is vertical, and RVT repeaters give about 539 to 566 ps of
       insertion, within 30 ps of the 595 ps limit.
     - minor
     - Trunk on M6 in LVT clock buffers, about 460 ps estimated.
     - trials R14 and R19 (runs table): the stock builder gave 2.5 ns;
       the top's clock script (root at the port, buffered root wire,
       macros on the register tree) gives about 600 ps at the strip's
       gated registers with estimated wires, against 595 ps. Routed (R28),
       the project's flat clock check reads 661.1 ps at SS at op_now[0]
       behind a far-sink buffer, and three sinks over 595 ps: open
   * - R2-1
     - The plan divides ``axi_clk`` inside the block, so no port carries
       its phase. When the block's divider and the chip's come up on
       opposite phases, the fabric launches on edges where ``axi_clk``
       has none, and the 880 ps budgets hold against the wrong edge.
     - serious
     - A port ``s_axi_aclken`` carries the chip divider's phase, timed to
       ``clk``, and ``axi_clk`` is ``clk`` gated by it. The block has no
       divider of its own.
     - every bench run drives ``s_axi_aclken`` as the chip's divider,
       times its AXI4-Lite master on those edges and checks that the
       slave's outputs change only after an ``axi_clk`` edge; bench run
       registers with ``aclken_phase=1`` starts the divider on the other
       phase. AXI4-Lite port timing on ``axi_clk`` waits for the layout
       runs.
   * - R2-2
     - The sweep sets an old timestamp to now minus 1,024 and so discards
       the time before. A bucket left at 1,000,000 bytes by a flood, at a
       class rate of 100 B/tick, is drained for at most about 3,072 ticks
       (307,200 bytes) at its next packet however long it was idle, and
       stays red.
     - serious
     - A removed-time field (5 bits in a bucket, units of 1,024 ticks)
       takes the units that the sweep moves the timestamp by. The elapsed
       time is exact up to 31 units and saturates after that.
     - bench run sweep (passes): a key idle 1,500 ticks and a bucket idle
       about 6,900 ticks, against the model
   * - R2-3
     - An exact entry freed once it is 1,024 ticks old loses its debt. A
       heavy hitter pauses for 1,025 ticks, its entry is freed, and it
       returns to sketch buckets that were not charged while it was exact
       and have drained, so it is green.
     - serious
     - Free an entry only when draining it for its elapsed time at the
       FREE_RATE rates would empty both levels. The state word tracks the
       elapsed time with a 4-bit removed field beside its valid bit.
     - bench run exact (passes): a heavy hitter that pauses 1,200 ticks
       stays red, and entries freed on bytes and on packets
   * - R2-4
     - The resets are asserted asynchronously into flops with synchronous
       resets. A reset pin that falls just before a ``clk`` edge reaches
       some flops in time and others not, and can cut an AXI request
       crossing to ``clk`` so that half of it is taken.
     - serious
     - Synchronize assertion and release in each domain (``clk`` for the
       core, ``axi_clk`` for the slave), with the test bypass. The
       synchronizers' delay is counted in the 16-cycle minimum length.
     - bench runs reset_core, reset_axi and reset_both (pass): each reset
       at 16 cycles, alone and together, after random inputs and in each
       cycle of a write and of a read crossing between the clocks
   * - R2-5
     - The plan's fallback turns the top macros by 90 degrees. That puts
       their transistors across the kit's single fin direction, so the
       layout cannot be built.
     - serious
     - Macros only in R0, R180, MX or MY. The strip must hold the 33.6 um
       state macros, and the rows become about 152 x 114 um at 46% so that
       the die stays near 625 x 156 um at 4:1. After the first synthesis
       the rows are 152 x 88 um and the strip about 65 um.
     - the flow's macro check stops a stage on any other orientation (seen
       on a bank turned R90), and the target check holds the placed row to
       it in CI; the row was later cut to 152 x 88 um, which gives the top
       a 65 um strip (runs R3 to R5)
   * - R2-6
     - A core reset arrives after the slave has accepted a write but
       before its response. The logic that would answer is cleared,
       BVALID never rises, and the fabric waits forever.
     - serious
     - A transfer that a core reset cuts ends with SLVERR, and a write so
       cut leaves its register at the reset value. No transfer is accepted
       while the core is in reset.
     - bench run reset_core (passes): a core reset in each cycle of a
       read and of a write, answered SLVERR without a hang
   * - R3-1
     - With the SRAMs gated, the clock stage of either level detaches
       each macro's clock pin, which now sits on its gate's output, and
       finds no register tree under it ("no leaf buffer under
       g_bank[0].u_bank.u_write_gate.gated_clk"). Hanging the pins on the
       register tree instead would bypass the gates and lose the saving.
     - serious
     - Both clock scripts hang the gates' clock inputs on the tree and
       leave each macro pin on its own gate.
     - the row's tree stage and sign-off (R32, SIGNOFF PASS, 58.3 mW a
       row); the top's tree stage of R50
   * - R3-2
     - An ICGx1 into a 25 fF macro clock pin gives 196 ps and a 385 ps
       slew at SS, over the 320 ps limit, and the trial tree read the
       macro pins 48.5 ps after the row's flops at SS and 2.3 ps before
       them at FF.
     - serious
     - The row's bank gates are ICGx3 LVT beside their banks' pins, and
       the top's gates take their LVT twins.
     - row sign-off R32: clock slew 27.8 ps, skew 30.8 ps, no slew miss;
       the top's routed R50 (electrical check)
   * - R3-3
     - The clock pin at (3, 0) is 539 um of wire from row 3's clock pin
       once the tree is balanced. At 60 to 70 ps a 100 um the top's part
       is 323 to 377 ps, and with the row's 225 ps the insertion is 548 to
       602 ps against 595.
     - moderate
     - An LVT trunk of BUFx16f on the channel above the strip to the
       centre of the row pins, and one target latency for every sink, with
       the row pins earlier by the row's own insertion.
     - the top's tree stage of R50 (target 554.9 ps at SS) and the
       project's clock check on the routed top
   * - R3-4
     - 571 x 140 um is 79,940 um2, 10.7% over the die area goal of
       72,200. With these rows no 4:1 outline can reach the goal unless
       each row shrinks to about 12,300 um2 (52% with the row's present
       contents).
     - moderate
     - None that keeps the 4:1 outline and upright macros. The die is
       571.104 x 142.83 um (81,571 um2), and the goal stays on the pending
       list with its limit (DR-6).
     - the goals check of the top's sign-off run (R50)
   * - R3-5
     - Gated rows at 58 mW scale R29's 6.6% drop to 2.4% before the top's
       own 75 mW, and the smaller die holds fewer bumps a net.
     - moderate
     - The top's grid and bumps are laid out for the new die, and the
       drop is measured on the routed, gated design.
     - the ir check of the top's sign-off run (R50)
   * - R3-6
     - The integration notes gave a verdict 15 cycles after its
       descriptor, where the RTL, the interface and the bench give 16. A
       marker buffer set from the notes would pair each verdict with the
       wrong descriptor.
     - moderate
     - The notes give 16 cycles and the new outline.
     - the integration notes read against the interface
   * - S-1
     - R29's IR drop, 5.6% on VDD and 6.6% on VSS: each row's 158 mW is
       loaded at its pins, and 149.7 mW of it are clock edges of banks
       that neither read nor write in that cycle.
     - serious
     - A clock gate on each bank's read and write clock and on each of the
       top's SRAM clocks, enabled by the macro's own enable.
     - row sign-off R32 and R76 (58.3 mW a row, IR 0.595% against 0.6%);
       the top at 306.0 mW against 708.2 mW in R29, IR 2.71% against 2.4%
       at the south-east threshold macro (R78); with the grid of the IR
       estimate 2.11% on VDD and 2.06% on VSS at 306.0 mW on R106, whose
       sign-off passes every item but the die area goal (R107, R109):
       closed
   * - S-2
     - R29 missed setup by 42.8 ps on both sides of the gather of rows 0
       and 1, one cycle carrying the pairwise minimum 400 um east behind a
       12-cell compare.
     - serious
     - Centre registers at the strip's centre, verdict latency 16.
     - bench (every verdict at 16 cycles); the gather's far hop is off the
       worst paths. With the exact table's addend and the SRAM gates
       mended (R61) row 0 into the gather missed by 13.2 ps in sign-off
       (R78), the row's pins fed about 120 ps before the gather registers.
       One named useful skew, a clock buffer before each gather gate in
       the repair after routing (R88): setup +4.0 ps in sign-off (R90);
       +7.3 ps on R106 (R107), the worst path now in the exact table.
       On R115's route the gate of rows 2 and 3 kept 35.4 ps without
       needing its buffer, which put its registers past the top's skew
       limit (R117); the buffer stays on the gate of rows 0 and 1 alone
       (cb72546), +9.9 ps there, setup +7.5 ps in sign-off (R119): closed
   * - S-3
     - R29's clock tree had no target: 721 ps of insertion and 348 ps of
       skew across the levels at SS.
     - serious
     - A designed tree with one target latency for every sink of both
       levels (R41 to R46, R50); one named useful skew at the gather
       (R88).
     - R42 on estimated wires (about 579 ps and 87 ps); routed (R80):
       634.1 ps of insertion, 90.6 ps across the levels against 100, 73.8
       ps at the top against 50; port skew 21.7 ps against 40 (R78). On
       R106 (R107): 622.5 ps, 90.2 ps across, 69.2 ps at the top, port
       skew 30.5 ps. HC17's balance of the top's sinks, routed (R115)
       with the useful skew on one gather gate (R118): 589.4 ps of
       insertion, 57.6 ps across the levels, 36.6 ps at the top, port
       skew 17.8 ps in sign-off (R119): closed
   * - S-4
     - R29's repair after routing stopped on DRT-1231 at
       ``u_row1/res_byte_level[18]``: the row's abstract blocked every
       via onto its pins.
     - serious
     - Row pins on the top's tracks at 0.144 um with a band kept free
       below the obstructions (R31, R32), and a repair stage after routing.
     - R37 and R38 on R29's database (hold +10.4 ps at FF in both modes,
       no slew or capacitance miss, 0 violations); 1,806 via access points
       on the new abstract (R32); R50's and R64's routes of the new pins:
       0 violations. On R64 the repair stage stopped on its own check
       (its session and the modes disagree on input-port hold). The stage
       now times each mode and corner first and repairs to the worst
       view's figure (R88, one DRT-1231 retried): hold +7.7 ps, no slew
       or capacitance miss in sign-off (R90). On the new grid's route the
       stage also takes spare hold cells off the descriptor's inputs and
       buffers a row output's long net (R106): hold +9.0 ps, setup
       +7.3 ps, no slew miss in sign-off (R107): closed
   * - S-5
     - R29's timing ECO gave a clock gate its SLVT twin.
     - moderate
     - The ECO finds the clock network from the clock nets and skips it.
     - R35 on R29's database and R64's timing ECO (206 swaps): no gate or
       clock buffer changed master
   * - S-6
     - R29's die was 97,656 um2 against the goal of 72,200.
     - moderate
     - The row re-shaped to 138.24 x 97.2 um and the die to 571.104 x
       142.83 um (81,571 um2) at 4:1.
     - R42 and R50; the goal stays open (R3-4)
   * - S-7
     - The row's timing views, from ``write_timing_model``, set the
       derates aside and timed each port at a step: every input's setup
       and hold and every output's early arrival fell short of the row,
       ``op_sweep``'s setup by 32.9 ps at a 75 ps pin slew, which hid row
       3's first gate enable from the top's flow and sign-off (HM1).
     - serious
     - Port tables over the pin slews from the row timed with its
       derates, and a check of every port of the views against the row
       (``make row-views``).
     - HM2: every port within 1 ps at SS, TT and FF. R106's top, timed
       with the new views, misses setup by 75.8 ps at row 3's
       ``op_sweep`` (R108). Built against them (R111), ``op_sweep`` meets
       in sign-off and the flat check; ``op_valid`` misses by 7.8 ps from a
       register that synthesis shared with ``u_color`` (R116), kept apart
       since SY4. With the registers kept (R115), setup is +7.5 ps in
       sign-off and +7.1 ps in the flat check (R119): closed
