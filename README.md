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

*The routed `policer` (571.104 x 142.83 um), run R128's final database
(the mended base, routed with 0 violations and repaired at ff087f5,
judged by the sign-off run R130, SIGNOFF FAIL), drawn from its DEF
with the four rows
as their abstracts by `make doc/images/policer_final.png`. The placed row
(138.24 x 97.2 um, run R32) is in `doc/images/sketch_row_place.png`, the
top's placement of R126, the mended base (b3a30d0, placed with setup
-3.7 ps; R128's placement is the same by its figures), in `doc/images/policer_place.png` (`make
doc/images/policer_place.png`).*

## Status

The design is **not signed off**. Since b3a30d0 the register file
ignores a FLUSH written before READY, as the Interface (section Flush)
says; before it such a write started a flush at READY that dropped
every promotion request until all 128 sets were cleared
(`runs/r126_flush_before_ready.rst`). R128 builds the base again from
an empty folder with the mend and routes its top to 0 violations, with
every mode and corner met in the flow's views after one repair round
(`runs/r128_base_routed.rst`); its top sign-off is R130. The two ECO
revisions have not been laid out on the mended base: their top
sign-offs HE34 and HE36 are of R121, the base before the mend, so they
do not describe main's revisions, and their hand-off views and release
1.0 carry the fault.

| revision | `sketch_row` | `policer` |
|---|---|---|
| base | **SIGNOFF PASS**, 28 passed (R129 on R128's row, R32's databases) | **SIGNOFF FAIL**, 27 passed (R130 on R128): port skew of `clk` 45.1 ps against 40 at one gather register behind the useful skew buffer; the die area goal open |
| base with (a) | **SIGNOFF PASS**, 30 passed (HE40 on HE39, R128's row) | not laid out on the mended base. On R121, before the mend: **SIGNOFF OPEN**, 30 passed, only the die area goal open (HE34 on HE33) |
| base with (a) and (b) | revision a's row | not laid out on the mended base. On R121, before the mend: **SIGNOFF OPEN**, 30 passed, only the die area goal open (HE36 on HE35) |

- Base: main's make builds R32's row and, since the mend, R128's top.
  R128 is `make -j2 final abstract THREADS=12` from an empty folder at
  ff087f5: the row came out as R32's (its mirroring counts; R129 gives
  R76's figures), the top with R126's figures up to global route
  (27,187 cells synthesized, overflow 0, setup -24.7 ps, hold +3.6 ps),
  then 0 violations after eight detailed route passes (2 h 25 min at 14
  threads), 271 SLVT swaps and one repair round (1 useful skew buffer,
  73 hold buffers, 91 buffers on long nets): setup +2.5 ps at SS, hold
  +6.4 ps (shift, FF) in the flow's views. 3 h 59 min from an empty
  folder to the top's GDS.
  Every OpenROAD session starts through `flow/openroad.sh` with address
  randomization off and a fixed environment, since `optimize_mirroring`
  followed the session's memory layout (AP and EP probes,
  `runs/r122_clean_make_and_threads.rst`).
- Revision a's row (HE39, HE40) is the ECO stage and sign-off on R128's
  row at ff087f5: 117 cells added, 0 moved, setup +7.2 ps, hold +6.9 ps,
  58.295 mW, scan shift passes, HE9's figures (HE37 and HE38 gave the
  same on R126's row). Its bench, coverage and mutants ran with the new
  bench (FR5, FR7).
- ECO revisions at the top, on R121 before the mend
  (`runs/eco_top_revisions.rst`, "HE33 onward"): (a) added 150 cells
  (the limit) and moved none (HE33), (b) added 122 and moved none
  (HE35); both routed to 0 violations, passed scan shift and gave the
  base's verdict (HE34, HE36). Their ECO stages have not run on the
  mended base.
- Own flat check (`make project-checks`): on R124 (R121, before the
  mend) setup and hold are met in both modes at SS, TT and FF, and
  `clk` insertion is 597.2 ps at SS against 595 (597.1 on HE34 and
  HE36), since the top's tree reaches row 1's clock pin about 24 ps
  after row 0's (`runs/clock_row_pins.rst`). Not run on R128.
- Hand-off views and the integration notes (`doc/integration.rst`) are
  of R121 and its revisions (R125, HO6, HO7, HI4 to HI8), before the
  mend. `make handoff` has not run on R128.
- R128's make ran from an empty folder in one piece to the top's GDS
  in 3 h 59 min, of which 2 h 27 min was the top's detailed route stage
  (2 h 25 min of routing by the router's count). R126,
  the same inputs with that route at 10 threads, had five of its passes
  in 3 h 15 min beside other runs.
- The earlier bases (R106, R111, R115/R118, R121) and their runs are in
  `runs/index.rst`; R118 cannot be built again from main (mirroring),
  and R121 cannot since the mend changed the top's netlist.

The top's rows from its sign-off on give R121's figures, from before
the mend, where a row does not name R130 (R128's sign-off): the
project's own checks have not run on R128.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | at least 1.25 Gpps | 1.25 Gpps | R78, e0cff4c |
| verdict latency | at most 16 cycles | 16 cycles, every verdict checked | all bench runs, R78 |
| bench (RTL) | every run passes, at most 12 runs, 40 s | 12 runs at the top and the row's own bench, all pass; the registers run writes FLUSH before READY, which the register file before b3a30d0 fails (FR1) | R76, R78; FR1, FR4 |
| coverage | 90% of lines and branches | policer 99.9% / 99.5%, sketch_row 100% / 100% | R76, R78 |
| mutants, policer | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | R78 |
| mutants, sketch_row | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 (the survivor changes only a bank's clock power) | R76 |
| sketch_row sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 passed (R76's 27 and the record item) | R129 on R128's row (R32's databases), ff087f5; R127; R76 |
| setup / hold, sketch_row routed (sign-off) | met | +7.1 ps at SS / +8.6 ps at FF | R129, R127, R76 |
| clock, sketch_row (SS) | skew 50 ps in the row | 226.1 ps latency, 30.8 ps skew, clock slew 27.8 ps | R32, 65fb4c5 |
| IR drop, sketch_row | 0.6% | 0.595% VSS, 0.400% VDD; power 58.27 mW | R76; R127 the same |
| row outline, utilization | 46% at the start | 138.24 x 97.2 um, 47.9% placed, 49.6% routed | R31, R32, R80 |
| outline | about 4:1 | 571.104 x 142.83 um, 4.00:1 | R42, R64 |
| die area (goal) | at most 72,200 um2 | 81,571 um2 (misses; least die with upright 33.6 um macros 78,795 at 4.14:1) | R41, R78 |
| channels | at most 10 um | 5.184 um between rows, 9.87 um above the strip | R42 |
| top utilization (die less rows) | 50% | R121, before the mend: 32.3% routed (misses, DR-6); 31.4% on R106 | R119 (own script), cb72546; R107 |
| setup, policer placed (SS) | WNS no worse than -40 ps | +0.1 ps | R61, f9036c8 |
| global route, policer | no overflow, timing nearly met | overflow 0; R128 and R126: -24.7 ps, hold +3.6 ps; R121 (before the mend): -22.5 ps, hold -1.6 ps | R128, ff087f5; R126, b3a30d0; R121, 8ed8c19 |
| detailed route, policer | no violations | R128: 0 after eight passes (22,257, 5,330, 3,839, 353, 64, 54, 10, 0) at 14 threads, 2 h 25 min of routing; the repair's route 0 | R128, ff087f5 |
| policer sign-off | SIGNOFF PASS | R130 on R128, the mended base: **SIGNOFF FAIL**, 27 passed, port skew (`clk`, 45.1 ps against 40 at `gather_byte_level_s12[4]`) failed, the die area goal open. R121, before the mend: **SIGNOFF OPEN**, 29 passed, only the die area goal open (R124 on R121). R119 on R118: the same verdict, 28 passed; R117 on R115 the same, its flat clock check missed. Earlier: R111 SIGNOFF FAIL on setup and port skew (R116), R106 SIGNOFF OPEN against the earlier row views (R109) | R130 on R128, ff087f5; R124 on R121, 33642d4; R119 on R118, cb72546; R117 on R115, eb6f76d |
| setup / hold, policer (sign-off) | met | R130 on R128: +2.5 ps at SS / +9.1 ps. R124 on R121, before the mend: +4.1 ps at SS (row 0's byte level to `gather_byte_level_s12[6]`) / +4.6 ps at FF (shift). R119: +7.5 ps / +6.3 ps | R130 on R128, ff087f5; R124, 33642d4; R119, cb72546 |
| slew, policer | 320 ps | R121, before the mend: no pin over (worst 299.5 ps at SS, `op_key[397]/D`) | R124, 33642d4 |
| port skew, policer | 40 ps (clk), 80 ps (axi_clk); the specification's 30 ps | R130 on R128: 45.1 ps (clk, SS, **fails**, `gather_byte_level_s12[4]` behind the useful skew buffer). R124 on R121, before the mend: 22.4 ps (clk, SS). R119: 17.8 ps (clk, `verd_exact_reg`), 4.3 ps (axi_clk) | R130 on R128, ff087f5; R124, 33642d4; R119, cb72546 |
| IR drop, policer | 2.4% | R121, before the mend: 2.11% at 310.8 mW (R124); R119 2.11% VDD, 2.05% VSS | R124, R119 |
| power, policer | at the workload | R130 on R128: 309.2 mW. R121, before the mend: 310.8 mW with each row at its own run's 58.27 mW, 277.9 mW of it in the macros and rows; revision a 310.9 mW, revision b 311.0 mW | R130 on R128, ff087f5; R124; HE34, HE36 |
| flat timing across the levels (own) | met | R124 on R121, before the mend: setup +4.3 ps at SS, hold +4.1 ps at FF (func) and +2.6 ps (shift), met in every mode and corner. HE34: +3.2 ps, +2.7 ps; HE36: +3.2 ps, +2.5 ps | R124, HE34, HE36 (own script, 7cdcd89) |
| clock insertion and skew across the levels (own) | 595 ps, 100 ps, 50 ps at the top | R124 on R121, before the mend: clk 597.2 ps at SS (**misses** by 2.2 ps, at row 1's flops), 56.9 ps across, 49.8 ps at the top (403.0, 37.3 and 30.9 ps at FF); axi_clk 568.5 ps, 8.2 ps. HE34 and HE36: clk 597.1 ps (**misses**), 56.8 ps, 49.9 and 49.8 ps; axi_clk 568.6 and 569.3 ps. R119 on R118 met every item (589.4 ps) | R124, HE34, HE36 (own script); R119 |
| hold and slew after the repair stage | met | R128: one round (1 useful skew buffer, 73 hold buffers, 91 buffers on long nets) met every mode and corner in the flow's views, setup +2.5 ps at SS, hold +6.4 ps at FF (shift), no slew or capacitance pin over. R121, before the mend: the first try met every view but func SS setup (-1.6 ps at `gather_byte_level_s12[6]`, no SLVT twin left) and stopped; with the RVT useful skew buffer, one round met every mode and corner (setup +4.1 ps at SS, hold +5.4 ps at FF). R118: one round, every mode and corner met in the flow's views (setup +7.5 ps at SS, hold +8.5 ps at FF), no slew or capacitance miss | R128, ff087f5; R121, 33642d4; R118, cb72546 |
| scan chains | at most 700 flops | row 6 of at most 226 (R32, check_targets); top 11 chains for 7,180 flops; scan shift passes on R121's final netlists, 35 chains with 12,588 flops (HI6, R123), and on R128's (R130's record); revision a 12,594 (HE33), revision b 12,605 (HE35) on R121 | R32, HI6, R123, R128 (ff087f5), HE33, HE35 |
| cells | about 102,000 and 72 SRAMs | 10,032 a row and 27,156 at the top synthesized (27,171 with the row bus's registers kept, SY4, 7,180 flops), 27,187 at the top synthesized since the mend (R126, R128), 39,871 at the top routed (R119), 72 SRAMs | R78, R80, SY4, R126, R128 |
| ECO revisions, RTL | bench, coverage, mutants pass | with the bench of f328783: base plus (a) policer 99.9% / 99.5%, 29 of 30, 20 of 20 (FR5), row 100% / 100%, 29 of 30 (FR7); base plus both policer 99.9% / 99.5%, 29 of 30, 20 of 20 (FR6) | FR5 to FR7; R69, R74, R79 before |
| ECO (a), sketch_row | SIGNOFF PASS, at most 150 cells, 1% moved | **SIGNOFF PASS**, 30 passed; 117 added, 0 moved, setup +7.2 ps, hold +6.9 ps, scan shift passes (HE39, HE40 on R128's row; HE9's figures) | HE39, HE40 at ff087f5; HE37, HE38; R79, HE9 |
| ECO (a), policer | SIGNOFF PASS, at most 150 cells, 1% moved | not laid out on the mended base. On R121, before the mend: **SIGNOFF OPEN**, 30 passed, only the base's die area goal open; 150 added, 0 moved, setup +3.2 ps at SS, hold +5.0 ps, port skew 22.5 ps; own flat check: the base's one miss (clk 597.1 ps). On R118 the same verdict (HE26) | HE33, HE34 on R121 (33642d4); HE25, HE26 on R118 |
| ECO (b), policer | SIGNOFF PASS, at most 150 cells, 1% moved | not laid out on the mended base. On R121, before the mend: **SIGNOFF OPEN**, 30 passed, only the base's die area goal open; 122 added (2 delay cells, 1 slew buffer), 0 moved, setup +3.2 ps at SS, hold +2.5 ps at FF, port skew 22.7 ps, IR 2.11% at 311.0 mW; own flat check: the base's one miss (clk 597.1 ps). On R118 the same verdict (HE32), after HE28 and HE30 failed (electrical, then structure) | HE35, HE36 on HE33 (33642d4); HE31, HE32 on R118 |

## Open items

Each sign-off miss is in `signoff/pending` with its figure and cause.
The records of this round are `runs/r128_base_routed.rst` and
`runs/r126_flush_before_ready.rst`; of the
rounds before, `runs/r121_main_base.rst`,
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

- The mended base's top (R128) is routed and repaired, and its
  sign-off run R130 gives **SIGNOFF FAIL** on one item, port skew of `clk` at SS, 45.1 ps
  against 40 at `gather_byte_level_s12[4]`, one of the gather registers
  behind the useful skew buffer of the repair stage (22.4 ps on R121
  with the same buffer); the cause was not looked into, and the item is
  listed in `signoff/pending`. Still to run: the mend of that miss, the
  project's checks on R130 (`make project-checks`), the top's ECO
  stages of revisions a and b (`make eco-a eco-b`, about 45 to 55 min
  each at 4 threads on R121) and their sign-offs, `make handoff` for
  each revision, the readings of those views, and the integration
  notes' figures, which are R121's. Revision a's row is done (HE39,
  HE40). On a new machine, the base takes about 4 h to the top's GDS
  (R128).
- The hand-off views of R121 and its revisions (R125, HO6, HO7) were
  read in HI7 and HI8 (`runs/integration_r121.rst`): GDS, DEF, netlist
  and SPEF against R124's inputs, the top's LEF pins and edge band
  against the GDS, the Liberty clock arcs against our flat check, the
  SDC against HO1's. HO3's flat sessions with the views were not run on
  R121's. The first reading, on R118's views (HI1 to HI3, HO1 to HO3,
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
  mending that changes an input of both levels and waits for the row's
  next rebuild.
- The clean `make -j2 signoff` (R123) ran in two parts, stopped by hand
  at the top's detailed route and resumed after main's changes were
  pulled (only the top's repair settings, whose stage had not run, and
  comments). A run in one piece from an empty folder has not been
  timed; the two parts took 5 h 46 min. The ECO revisions are built by
  their own targets (`make eco-a eco-b`), not by `make signoff`, and were
  built in a copy of R121's build (HE33 to HE36), not from an empty
  folder.
- The own flat check misses `clk` insertion on R124 by 2.2 ps (597.2 ps
  at SS against 595), and on HE34 and HE36 by 2.1 ps, the tree they keep. The latest sinks are row 1's: the mean of its
  flops is 580.3 ps against 556.4 ps in row 0, so the top's tree reaches
  row 1's clock pin about 24 ps after row 0's. CK1 found the cause in the
  tree stage: row 1's pad is a BUFx2 (14.5 ps slower than row 0's
  BUFx12f, chosen while row 0 was tuned with row 1 unpadded) whose slow
  edge costs the row's first buffer 6 ps more. A patch of the tree stage
  (strong row pads, one more pad where a column root lands nearer) takes
  row 1's latest register 6.7 ps earlier at global route on R121's
  placement (CK4), an estimate of about 590.5 ps once routed against the
  top's own 593.4 ps. It is not in main's flow, since it reruns the top
  from its tree; it was not routed, repaired or signed off
  (`runs/clock_row_pins.rst`). The top's own skew is 49.8 ps against 50.
- The useful skew on the gather gate of rows 0 and 1 stays (R64's
  reason, +9.9 ps with it on R118); the gate of rows 2 and 3 has none
  since cb72546. The one buffer is named with its reason in the level's
  repair settings.
- The spare hold cells come off the descriptor's inputs because the
  tree stage and the global route stage repair hold against an estimated
  clock that puts those registers later than the routed tree does. The
  repair after routing mends it; the estimate is unchanged.
- The repair stage's comment on the gap between the flow's views and
  sign-off at the descriptor's inputs says up to 10 ps; R103 read about
  13 ps. Left as it is, since the stage's text is a hash input of both
  levels' repair stages (R32's row and R121's top).
- The repair after routing sets the non-default rule of the clock nets
  aside while it routes, so the clock nets it routes again (the two
  useful-skew nets among them) have no double spacing; not measured.
- Die area: 81,571 um2 against the goal of 72,200. Four rows over the
  33.6 um state macros span 72,327 um2 before any channel; the least die
  is 78,795 um2 at 4.14:1 (R41), which overflowed above the strip.
- The top's utilization is 32.3% routed against 50% (DR-6, own script on
  R119's folder; R107 31.4%).
- The route stage writes its database before its parasitics check, and
  make deletes a failed stage's target. Writing it under another name
  until the check passes changes an input of the row's stages too, so it
  waits for the row's next rebuild, as do the top's clock procs in
  `flow/lib/clock_structure.tcl` that belong in `flow/lib/clocks.tcl`.
- The row's IR drop is 0.595% on VSS against 0.6% (R76): the worst point
  is a bank clock buffer in a 5.8 um gap fed by one via stack.
- ECOs (`runs/eco_top_revisions.rst`): (a) is signed off on the row (R79,
  HE9 again with the present stage; HE19 with the mended stage gives
  HE9's DEF and netlist byte for byte). At the top, on R118: (a) adds
  150 cells, the limit, and moves none, routes to 0 violations, passes
  scan shift (HE25) and gives `SIGNOFF OPEN` with only the die area goal
  open (HE26); (b) on it adds 122 cells (one a slew buffer) and moves
  none, routes to 0 violations, passes scan shift (HE31) and gives the
  same verdict (HE32). The ECO's layer setting (M2 to M5
  for the nets it routes again) did not keep them off M6 and M7 in those
  runs (28 of 150 new nets in HE25, 40 of 122 in HE31). EL1 to EL5
  (`runs/ecolayer.rst`) found the cause in the incremental global
  route, whose grid reached M7 through the clock range, and f905d06
  routes those nets again on a grid held to the range. In HE33 on R121
  the second route took 88 nets down to M5, and after the detailed
  route 27 of the 385 nets routed again keep 42.9 um on M6 or M7, the
  detailed router's own detours; in HE35, 47 nets went down and 62 of
  365 keep 150.5 um. HE35 warned of 12 pins of the patch between 75%
  and 80% of the slew limit with no new driver to upsize (worst 245.7
  ps against 320); sign-off's slew items pass.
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
  HI2). At SS the clock tree arcs read 509.7 to 583.1 ps, against the
  flat check's 531.8 to 589.4 ps, which counts the input driver and the
  mean of early and late (HO3).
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

## Release 1.0

Release 1.0 is commit f1fea1d on main (`runs/release.rst`). Its
register file starts a flush for a FLUSH written before READY, the
fault mended at b3a30d0. Its flow,
scripts, constraints, RTL, ECO patches and sign-off configurations are
7cdcd89's, on which R123 ran; since then only documents, records and
the project's rows of `signoff/pending` changed. What it builds and what each target gave:

| target | result | runs |
|---|---|---|
| `make signoff`, from an empty `build/` | R32's row, **SIGNOFF PASS**, 28 passed (R76's 27 and the record item; R76's figures); R121's top, **SIGNOFF OPEN**, 29 passed, only the die area goal open (R124's figures); the project's checks with their two listed misses; scan shift passes at both levels; 5 h 46 min in two parts | R123 (eca5c5a, then 7cdcd89) |
| `make eco-a eco-b`, then each revision's sign-off configuration | revision a: row **SIGNOFF PASS**, 30 passed; top **SIGNOFF OPEN**, 30 passed, only the die area goal open. Revision b: the same at the top | R79, HE9, HE19; HE33, HE34; HE35, HE36 |
| `make handoff`, `REVISION=eco_a`, `REVISION=eco_b` | 13 views a level; each top GDS the file its sign-off judged | R125, HO6, HO7 |

Closed: every sign-off item of both levels but the die area goal, in
all three revisions, and the ECOs' goals (cells added and moved). Open:
the die area goal (sign-off), and two targets of our own checks, `clk`
insertion (597.2 ps against 595) and the top's utilization (32.3%
against 50%). The rest of the open items are in section Open items.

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
`make final abstract` first. They are generated, not committed.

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
a's. On R121's top and R32's row, R125 (`make THREADS=1 handoff`) wrote
every view of both levels in 28 min, and HO6 (`REVISION=eco_a`) and
HO7 (`REVISION=eco_b`) took 26 and 27 min in HE33's build; each top
GDS is the file that its sign-off judged (R124, HE34, HE36), and each
level's `SHA256SUMS` checks. HI7 and HI8 read them against R121, R124
and the revisions' sign-offs (`runs/integration_r121.rst`), as HI1 to
HI3 and HO1 to HO3 read R118's (`runs/r120_handoff_views.rst`). The top is
`SIGNOFF OPEN` with only the die area goal open in all three revisions,
not signed off.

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
