# Ishikawaite-POL

Ishikawaite-POL is the heavy-hitter policer of a 3.2T traffic-scrubbing
ASIC, one instance per 800GbE port. Every descriptor from the parser (a
128-bit key, a length and a class) gets a verdict 16 cycles later: green,
yellow or red, and whether the key hit the exact table. Keys without an
exact policer are charged to a four-row count-min sketch of decaying
buckets and colored from the minimum over the rows; keys that the sketch
colors red are promoted into a 256-entry two-way exact table. The block
takes one descriptor every cycle at 1.25 GHz and is configured over
AXI4-Lite.

It is built in ASAP7 as a top level, `policer`, with one hardened
partition, `sketch_row`, placed four times: about 65,000 cells and 72
SRAMs at the first synthesis.

![The routed top level: four sketch_row partitions along the north edge, the strip with the exact table's macros at the west end and the threshold macros at the east end](doc/images/policer_final.png)

*The routed `policer` (571.104 x 142.83 um), run R142's final database
(9ee3746, judged by the sign-off run R144), drawn from its DEF with the
four rows as their abstracts by `make doc/images/policer_final.png`.
The placed row (138.24 x 97.2 um, run R32) is in
`doc/images/sketch_row_place.png`, and the top's placement of R126 (the
same as R128's by its figures) in `doc/images/policer_place.png`.*

## Status

The design is **not signed off**. The top's own `clk` skew, which
missed on R131 (54.2 ps against 50 at SS), is mended in the flow: the
top's repair stage pads its earliest clock gates and leaves after
routing (d572558, `runs/r137_top_clock_balance.rst`).

- The base was built again whole from an empty `build/` (R142, 4 h).
  It gave R32's row byte for byte and R137's padded top with its
  figures. The row signs off (R143, **SIGNOFF PASS**, 28 passed). The
  top's sign-off (R144) gives SIGNOFF OPEN with only the die area goal
  open, and R138's figures.
- The project's checks on R143's and R144's folders (R145) meet every
  flat timing and clock item at SS, TT and FF in both modes. The top's
  own `clk` skew is 39.9, 37.5 and 37.1 ps against 50. Only the top's
  utilization misses (31.9% against 50). Scan shift and the four-state
  simulation pass on the final netlists (R146).
- Both revisions are laid out again on the padded top: revision a's
  row (HE66, HE43's files byte for byte) and top (HE67, 130 cells
  added), and revision b's top (HE68, 142 cells added). Revision a's row
  signs off (HE76, **SIGNOFF PASS**, 30 passed), and each revision's top
  gives SIGNOFF OPEN with only the base's die area goal open (HE70,
  HE71). The project's checks on their folders (HE73, HE75) meet every
  flat item at every corner and mode, the top's own `clk` skew at most
  40.0 ps in revision a and 38.6 ps in revision b, and miss only the
  utilization. Scan shift passes on both (HE72, HE74). The skew row is
  out of `signoff/pending`.
- The hand-off views of all three revisions are written from the padded
  top (HO12 to HO14); each top GDS is the one its sign-off judged.

| revision | `sketch_row` | `policer` |
|---|---|---|
| base | **SIGNOFF PASS**, 28 passed (R143 on R142's row, R32's databases) | **SIGNOFF OPEN**, 29 passed, only the die area goal open (R144 on R142, the padded top) |
| base with (a) | **SIGNOFF PASS**, 30 passed (HE76 on HE66) | **SIGNOFF OPEN**, 30 passed, only the die area goal open (HE70 on HE67, the padded top) |
| base with (a) and (b) | revision a's row | **SIGNOFF OPEN**, 30 passed, only the die area goal open (HE71 on HE68, the padded top) |

- The register file ignores a FLUSH written before READY (b3a30d0, the
  Interface's section Flush). That mend and the clock balance are both
  stages of the flow, so no ECO or metal-change script exists for
  either. The clock balance reaches the revisions only through new runs
  of their ECO stages on the padded top.
- Every OpenROAD session starts through `flow/openroad.sh` with address
  randomization off and a fixed environment, since `optimize_mirroring`
  followed the session's memory layout (`runs/r122_clean_make_and_threads.rst`).
- From an empty folder, R142 took 33 min for the row with its views,
  1 h 10 min for the top to global route, 2 h 24 min for its detailed
  route and 24 min for the repair, finish and GDS. R140's route, on
  the same inputs, took 4 h 45 min (open items).

The top's routed figures below are of R142 and its sign-off R144,
and the project's checks of R145, where a row does not name another
run.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | at least 1.25 Gpps | 1.25 Gpps | R78, e0cff4c |
| verdict latency | at most 16 cycles | 16 cycles, every verdict checked | all bench runs, R78 |
| bench (RTL) | every run passes, at most 12 runs, 40 s | 12 runs at the top (6.3 s of simulation) and the row's own bench, all pass, a FLUSH written before READY and sketch and exact levels saturated by double errors among them | R76, R78, FR4; FR17, 452375c |
| coverage | 90% of lines and branches | policer 99.9% / 99.5%, sketch_row 100% / 100% | FR17, 452375c; R76 |
| mutants, policer | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | FR17, 452375c; R78 |
| mutants, sketch_row | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 (the survivor changes only a bank's clock power) | R76 |
| sketch_row sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 passed (R76's 27 and the record item) | R143 on R142's row (R32's databases), 6aa403d; R76 |
| setup / hold, sketch_row routed (sign-off) | met | +7.1 ps at SS / +8.6 ps at FF | R143, R76 |
| clock, sketch_row (SS) | skew 50 ps in the row | 226.1 ps latency, 30.8 ps skew, clock slew 27.8 ps | R32, 65fb4c5 |
| IR drop, sketch_row | 0.6% | 0.595% VSS, 0.400% VDD; power 58.27 mW | R76; R127 the same |
| row outline, utilization | 46% at the start | 138.24 x 97.2 um, 47.9% placed, 49.6% routed | R31, R32, R80 |
| outline | about 4:1 | 571.104 x 142.83 um, 4.00:1 | R42, R64 |
| die area (goal) | at most 72,200 um2 | 81,571 um2 (misses; least die with upright 33.6 um macros 78,795 at 4.14:1) | R41, R78 |
| channels | at most 10 um | 5.184 um between rows, 9.87 um above the strip | R42 |
| top utilization (die less rows) | 50% | 31.9% routed (**misses**, DR-6) | R145 on R144 (own script), 5979f99 |
| setup, policer placed (SS) | WNS no worse than -40 ps | +0.1 ps | R61, f9036c8 |
| global route, policer | no overflow, timing nearly met | overflow 0, setup -24.7 ps, hold +3.6 ps | R142, 9ee3746 (R128's figures) |
| detailed route, policer | no violations | 0 after eight passes (22,257, 5,330, 3,839, 353, 64, 54, 10, 0) at 14 threads, in R128, R140 and R142; the repair route 0 | R142, 9ee3746 |
| policer sign-off | SIGNOFF PASS | **SIGNOFF OPEN**, 29 passed, only the die area goal open | R144 on R142, 5979f99 |
| setup / hold, policer (sign-off) | met | +2.5 ps at SS / +7.9 ps at FF | R144 on R142, 5979f99 |
| slew, policer | 320 ps | no pin over; clock pins 34.4 ps against 60 | R144 on R142, 5979f99 |
| port skew, policer | 40 ps (clk), 80 ps (axi_clk); the specification's 30 ps | 16.6 ps (clk, SS) | R144 on R142, 5979f99 |
| IR drop, policer | 2.4% | 2.11% VDD, 2.05% VSS at 309.3 mW | R144 on R142, 5979f99 |
| power, policer | at the workload | 309.3 mW with each row at its own run's 58.27 mW; revision a 309.4 mW, revision b 309.5 mW | R144; HE70, HE71 |
| flat timing across the levels (own) | met | every mode and corner: setup +2.5 ps at SS, hold +7.7 ps at FF (func) and +4.7 ps (shift); revision a +3.8, +6.9, +5.9 ps (HE73); revision b +3.1, +5.0, +5.0 ps (HE75) | R145, HE73, HE75, 5979f99 (own script) |
| clock insertion and skew across the levels (own) | 595 ps, 100 ps, 50 ps at the top | clk insertion 571.4 ps at SS; across both levels 60.7, 48.2, 45.7 ps at SS, TT, FF; the top's own 39.9, 37.5, 37.1 ps (both modes); revision a 40.0, 37.5, 37.1 ps and revision b 38.6, 37.6, 38.3 ps at the top, insertion 572.0 ps | R145, HE73, HE75, 5979f99 (own script) |
| hold and slew after the repair stage | met | one round (13 clock balance pads, 74 hold buffers, 91 buffers on long nets) met every mode and corner in the flow's views, setup +2.5 ps at SS, hold +7.9 ps at FF | R142, 9ee3746; R137 |
| scan chains | at most 700 flops | row 6 of at most 226 (R32, check_targets); top 11 chains for 7,180 flops; scan shift passes on R142's final netlists, 35 chains with 12,588 flops (R146), on revision a's row and top (HE72, 12,594 flops) and revision b's top (HE74, 12,605 flops) | R32, R146, HE72, HE74 |
| cells | about 102,000 and 72 SRAMs | 10,032 a row and 27,187 at the top synthesized (7,180 flops at the top), 39,509 cells at the top routed (R144 on R142), 72 SRAMs | R78, R80, R128, R144 |
| ECO revisions, RTL | bench, coverage, mutants pass | base plus (a) policer 99.9% / 99.5%, 29 of 30, 20 of 20 (FR18), row 100% / 100%, 29 of 30 (FR7, the row's bench of f328783); base plus both policer 99.9% / 99.5%, 29 of 30, 20 of 20 (FR19) | FR18, FR19 at 452375c; FR7 |
| ECO (a), sketch_row | SIGNOFF PASS, at most 150 cells, 1% moved | **SIGNOFF PASS**, 30 passed; 117 added, 0 moved, setup +7.2 ps, hold +6.9 ps, 58.295 mW, scan shift passes | HE66, HE76, HE72 at 5979f99 (HE43's files) |
| ECO (a), policer | SIGNOFF PASS, at most 150 cells, 1% moved | **SIGNOFF OPEN**, 30 passed, only the base's die area goal open; 130 added (2 delay cells), 0 moved, 84 cells to SLVT, setup +3.8 ps at SS, hold +7.9 ps, 309.4 mW | HE67, HE70 at 5979f99 |
| ECO (b), policer | SIGNOFF PASS, at most 150 cells, 1% moved | **SIGNOFF OPEN**, 30 passed, only the base's die area goal open; 142 added (1 delay cell, 14 slew buffers), 0 moved, 331 cells to SLVT, setup +3.1 ps at SS, hold +5.0 ps at FF, 309.5 mW | HE68, HE71 at 5979f99 |

## Open items

Each sign-off miss is in `signoff/pending` with its figure and cause.
The record of this round is `runs/r137_top_clock_balance.rst`; of the
rounds before,
`runs/r131_base_and_revisions.rst`, `runs/integration_r131.rst`,
`runs/r128_base_routed.rst`, `runs/r126_flush_before_ready.rst`,
`runs/r121_main_base.rst`,
`runs/r122_clean_make_and_threads.rst`, `runs/ecolayer.rst`,
`runs/eco_top_revisions.rst`,
`runs/r117_top_kept_registers.rst`,
`runs/r111_top_corrected_views.rst`, `runs/top_clock_spread.rst`,
`runs/row_bus_registers.rst`,
`runs/r102_top_spare_hold_cells.rst`, `runs/row_view_checks.rst`,
`runs/r97_top_grid_routed.rst`, `runs/top_clock_insertion.rst`, `runs/eco_a_top.rst`,
`runs/r85_top_repair_by_mode.rst`, `runs/ir_grid_estimate.rst`,
`runs/r84_slow_view_clock_tree.rst`, `runs/r60_top_setup.rst`,
`runs/r64_top_routed.rst`, `runs/r65_eco_a_signed_off_row.rst`,
`runs/bench_mutant_cases.rst`, `runs/r31_row_reshape.rst`,
`runs/r35_routed_repair.rst`, `runs/r41_top_outline_and_clock.rst`,
`runs/r50_top_reshaped.rst`, `runs/r51_top_setup.rst` and
`runs/r55_eco_a_trial.rst`.

- The die area goal is open at the top in all three revisions, so the
  design is not signed off. The project's own checks miss the top's
  utilization (31.9% against 50%, R145 on R144, and in both
  revisions). Both are in `signoff/pending`.
- Revision b's top took 331 cells to SLVT after its route before it
  met (HE68, +3.1 ps; it read -85.2 ps before its swaps in HE52), and
  revision a 84 (HE67). Those paths were not read.
- The top's first detailed route pass puts its violations on M2 to M4,
  while M5 carries 22,674 um of the 483,583 um of wire (R144). Whether
  the grid's M5 straps every 2.7 um and their via stacks, or the layer
  adjustments, cause it, and whether it is why the route takes over two
  hours, was not looked into.
- The hand-off views of R142 and its revisions (HO12 to HO14) were
  checked only by their `SHA256SUMS` and their top GDS against the
  sign-offs' files, not read against the runs.
- The hand-off views of R131 (HO8) and revision a (HO9) were read in
  HI9 to HI14 (`runs/integration_r131.rst`) against R131, R133, R134
  and the revisions' runs. Revision b's final views (HO11, of HE52) were
  checked only by their `SHA256SUMS` and their GDS against HE53's; HI14
  read HO10, the views of HE45, which HO11 replaces. The first reading,
  on R118's views (HI1 to HI3, HO1 to HO3,
  `runs/r120_handoff_views.rst`), found three faults, which the
  hand-off stage mends: the top's LEF covered its
  pins, its Liberty had no arc on the AXI4-Lite ports, and its clock
  tree arcs left out the rows' own latency. A Liberty model cannot hold
  the divided `axi_clk`, so the top's AXI4-Lite arcs stand against
  `clk` and the chip gives them two `clk` cycles (integration notes,
  Delivered views). The chip-level use of the views (a route against
  the LEF, timing with the Liberty) has not been tried.
- R118 cannot be built again from main. `optimize_mirroring` follows the
  session's memory layout, on one thread too: with address
  randomization on, and with it off through the environment's size (AP1
  to AP5, EP1 to EP25). The launcher `flow/openroad.sh` fixes both
  (a4bfac0), and its environment was chosen among fixed ones so that
  the flow gives R32's row and R121's top: the host's locale for every
  session and `TZ=UTC` added for the top's tree stage. That choice
  holds for these databases; a change of an input of those stages may
  need it again. The repair stage's step sessions start through the
  kit's launcher, which adds the working folder to their environment;
  mending that changes an input of both levels' repair stages and was
  not taken up.
- R140's sixth and seventh detailed route passes (54 and 10
  violations left) each ran about 1 h on one thread, with one worker in
  `FlexDRWorker::initMazeCost_connFig` (a backtrace in
  `runs/r137_top_clock_balance.rst`). R128's and R142's whole routes,
  with the same inputs, counts and 14 threads, took 2 h 27 min and
  2 h 24 min. The worker and the cause were not found.
- `make signoff` has not ended in one piece from an empty folder. R142
  ran its `make final abstract` from an empty folder, and its sign-off
  runs and checks were started by hand (R143 to R146). The ECO revisions are
  built and signed off by their own targets (`make eco-a eco-b`, `make
  eco-signoff`), not by `make signoff`, although the requirements have
  `make signoff` rebuild the ECOs too.
- The clock balance pads (`flow/policer/repair.tcl`) leave one early
  head: leaf 36 of the ungated registers, whose registers launch with
  17.2 ps of setup, under the repair's target plus a pad. The hold
  repair after the pads took 74 hold buffers where R131's round took
  one; their cost in area and power is in R144's figures and was not
  read apart. The tree stage patch of `runs/clock_row_pins.rst` for row
  1's pad is not in the flow.
- The useful skew list is empty (`flow/policer/repair.tcl` gives the
  reason). Its buffers would go in before the incremental route starts,
  where R136's clock pads got no wire, so a list given again needs its
  insertion moved after the start, as the clock pads' was.
- The spare hold cells come off the descriptor's inputs because the
  tree stage and the global route stage repair hold against an estimated
  clock that puts those registers later than the routed tree does. The
  repair after routing mends it; the estimate is unchanged.
- The repair after routing sets the non-default rule of the clock nets
  aside while it routes, so the clock nets it routes again have no
  double spacing; not measured.
- Die area: 81,571 um2 against the goal of 72,200. Four rows over the
  33.6 um state macros span 72,327 um2 before any channel; the least die
  is 78,795 um2 at 4.14:1 (R41), which overflowed above the strip.
- The top's utilization is 31.9% routed against 50% (DR-6, own script
  on R144's folder, R145).
- The route stage writes its database before its parasitics check, and
  make deletes a failed stage's target. Writing it under another name
  until the check passes changes an input of the row's stages too, so it
  waits for the row's next rebuild, as do the top's clock procs in
  `flow/lib/clock_structure.tcl` that belong in `flow/lib/clocks.tcl`.
- The row's IR drop is 0.595% on VSS against 0.6% (R76): the worst point
  is a bank clock buffer in a 5.8 um gap fed by one via stack.
- ECOs (`runs/eco_top_revisions.rst`, `runs/r131_base_and_revisions.rst`):
  the ECO's layer setting routes the nets that it touches on M2 to M5,
  but the detailed router's own detours leave some on M6 and M7: 12 of
  the 322 nets routed again keep 26.7 um there in HE44, and 66 of 408
  keep 195.9 um in HE52 (`runs/ecolayer.rst` for the cause found in
  EL1 to EL5). Revision b's patch joins nets that run about 110 um from
  the exact table and from the AXI4-Lite registers. The stage buffers
  such a database net for its new loads since 3fb8052 (HE51 read
  379.3 ps at SS without it). HE53 reads the patch's worst slew at
  305.9 ps (`eco_b_2/A`, a new net of about 76 um) against 320.
- Mutants: the base row's bank read gate enable stuck at 1 survives (power
  only; a bench monitor of the macros' clock pins caught it but reached
  inside the design under test and was taken out); the top's
  `exact_product.sv:15` survivor in every revision cannot change a free
  decision (`runs/bench_mutant_cases.rst`).
- The ECO (b) bench prints where a refusal racing a REFUSED clear is
  counted, since the interface does not give the cycle in which a clear
  acts.
- Capture mode (`test_mode` high, `scan_en` low) is not a mode of the
  constraints and is untimed.
- The top's Liberty views are now written in a flat session with both
  levels linked as their delivered netlists and SPEF (HO1), since with
  the rows as views `write_timing_model` left out their own tree (R84,
  HI2). At SS the clock tree arcs of R118's views read 509.7 to 583.1
  ps, against the flat check's 531.8 to 589.4 ps, which counts the input
  driver and the mean of early and late (HO3). HO8's arcs read 484.2 to
  564.8 ps, 21.7 and 6.3 ps below R134's flat check (HI13).
- R108 reads -15.2 ps at row 3's `op_valid` with the corrected row views,
  where flat timing on R107 has no path under +7.1 ps but `op_sweep` and
  `class_s1`; the difference was not looked into (the register that
  caused it is gone since SY4).
- The first synthesis gave 65,350 cells where the plan had 102,000.
  `BUCKETS` stays 2,048 (specification, Sizes from the first synthesis).
- A double error in an invalid exact way makes that way valid with
  saturated levels, so a stale key can stay red until a flush
  (specification, Errors).
- The row's injection fields (first bit, second bit, second on) feed
  only row word 5's read data, which the top never reads; an injection's
  effect shows at the top in ECC_CORR and ECC_UNCORR, which the bench
  checks for each row and way.

## Release 1.2

Release 1.2 is the commit of main that `runs/release.rst` names. Its
flow, scripts, constraints, RTL, ECO patches and sign-off configurations
are 9ee3746's, on which every database of the release was made; later
commits change only the top bench, documents, records, the layout
picture and the project's rows of `signoff/pending`. The top's repair
stage pads its earliest clock heads (d572558).

| target | result | runs |
|---|---|---|
| `make final abstract`, from an empty `build/` | R32's row; the padded top | R142 (9ee3746) |
| each level's sign-off configuration | row **SIGNOFF PASS**, 28 passed; top **SIGNOFF OPEN**, 29 passed, only the die area goal open | R143, R144 |
| `make project-checks project-checks-fail` | every item met but utilization (31.9%); each failing case fails | R145, R147 |
| `make eco-a eco-b`, then each revision's sign-off configuration and `eco-project-checks` | revision a: row **SIGNOFF PASS**, 30 passed; top **SIGNOFF OPEN**, 30 passed, only the die area goal open. Revision b: top **SIGNOFF OPEN**, 30 passed, only the die area goal open. Checks met but utilization | HE66 to HE68, HE76, HE70, HE71, HE73, HE75 |
| scan shift and four-state simulations | pass at both levels of every revision | R146, HE72, HE74 |
| `make handoff`, `REVISION=eco_a`, `REVISION=eco_b` | 13 views a level; each top GDS the file its sign-off judged; every `SHA256SUMS` checks | HO12, HO13, HO14 |

Open at the release: the top's die area goal (81,571 um2 against
72,200) in all three revisions, and one target of the project's own
checks, the top's utilization. The rest of the open items are in
section Open items.

Release 1.1 (93ad39b, `runs/release.rst`) is of R131, the top without
the clock balance pads, whose own `clk` skew missed (54.2 ps), and is
superseded.

Release 1.0 (f1fea1d, `runs/release.rst`) started a flush for a FLUSH
written before READY and is superseded.

## RTL freeze

RTL freeze was declared at commit 3e33399. The RTL changed after it, each
change with its reason in its commit: the banks' clock gates (6d6ffc0,
R29's IR drop and the row's power), the centre registers and the top's
SRAM clock gates (030eed3, b4b506f, R29's setup miss at the gather and
the workload power), the eleventh top scan chain (2309177, the
centre registers' flops), and the READY term of the FLUSH write
(b3a30d0, the Interface's Flush rule). The design review's third round
(R3-1 to R3-6) covers all but the last. Coverage of all runs together
is 99.9% of lines and 99.5%
of branches at the top and 100% in the row (`signoff --only coverage`,
in CI).

## Using it

The project needs these installed tools: `signoff` (the sign-off
command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog and KLayout, with the ASAP7 platform under `$FLOW_HOME`,
and `setarch` (util-linux).

- Every OpenROAD session of the Makefile starts through
  `flow/openroad.sh`, with address randomization off and a fixed
  environment, since what `optimize_mirroring` mirrors follows the
  session's memory layout (runs AP and EP,
  `runs/r122_clean_make_and_threads.rst`). A variable that a flow script
  reads must be on the launcher's list, or the session does not see it;
  `make launcher-env` (in `make ci`) checks the scripts against the list.

- Test command (what CI runs): `make ci`. It runs `signoff` with
  `--only lock,design,bench,coverage,mutants` on both levels, takes
  `sketch_row` through placement, holds it to the floorplan and scan
  targets with `scripts/check_targets.tcl`, runs the scan shift
  simulation on the placed row and the four-state simulation of the top
  (`make simulation-ci`), checks that each of these scripts fails on its
  bad input in `tests/cases/`, and runs `signoff --early` on both levels.
- `make place` builds both levels to placement, `make abstract` the
  row's views for the top (the LEF from the placed row, the timing
  views from the routed row), `make picture` the layout pictures,
  `make final` both levels through clock tree, routing, fill and GDS,
  and `make signoff` all of it, the `signoff run` of each level, and
  the project's own checks (`flow/signoff.mk`, `flow/simulation.mk`).
- `make eco-a` and `make eco-b` build the two ECO revisions: each applies
  the patches in `eco/a/` (and `eco/b/`) to a copy of the tree under
  `build/eco_a/src` (`build/eco_b/src`) and runs the ECO stage on the
  previous revision's routed database; `make eco-signoff` runs their
  sign-off configurations (`signoff/*_eco_*.toml`).
- `build/` holds every result; each stage reruns when the content of its
  inputs changes, the ECO stages of `flow/eco.mk` included. `make -n`
  lists the stages that make would redo, and `make -t` records the
  present inputs as built.

## Hand-off views

`make handoff` writes the views that the chip takes of both levels, from
the final databases of one revision, into `build/handoff/LEVEL/`. The
target builds no database and stops on the first missing input, so run
`make final abstract` first. They are generated, not committed. The
views of the padded top are HO12 to HO14.

| file | view |
|---|---|
| `LEVEL.gds` | layout (the top's holds the rows) |
| `LEVEL.lef` | abstract from the final database |
| `LEVEL_SS.lib`, `_TT`, `_FF` | timing model, one corner a session, without the ports' driving cells |
| `LEVEL.v`, `LEVEL.pg.v` | final netlist without and with supply pins |
| `LEVEL_SS.spef`, `_TT`, `_FF` | parasitics, extracted once a corner |
| `LEVEL.def` | final placement and routing |
| `LEVEL.func.sdc`, `LEVEL.shift.sdc` | each mode's constraints with the reference pins resolved |
| `SHA256SUMS` | checksums of the above |

`REVISION=eco_a` or `REVISION=eco_b` reads `build/REVISION/LEVEL/` and
writes `build/handoff/REVISION/LEVEL/`. `make handoff-sketch_row` and
`make handoff-policer` write one level. Revision b's row is revision
a's. On R142 and its revisions, HO12 (`make handoff THREADS=1`), HO13
(`REVISION=eco_a`) and HO14 (`REVISION=eco_b`), run side by side, wrote
every view of both levels in 25 min. Each top GDS is the file that its
sign-off judged (R144, HE70, HE71), and each level's `SHA256SUMS`
checks. HI9 to HI14 read R131's views (HO8, HO9, HO11) against R131,
R133, R134 and the revisions' runs (`runs/integration_r131.rst`); the
views of R142 were not read so. The top is not signed off in any
revision: R144, HE70 and HE71 give SIGNOFF OPEN with only the die area
goal open.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` the SRAM models |
| `model/`, `tb/` | reference model and the self-checking bench |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow: `lib/`, `stages/`, and setup, floorplan, grid, clock and ECO files per level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
| `scripts/`, `tests/cases/` | the project's own checks and their test inputs |
