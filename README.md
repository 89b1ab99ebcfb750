# Ishikawaite-POL

Ishikawaite-POL is the heavy-hitter policer of a 3.2T traffic-scrubbing
ASIC, one instance per 800GbE port. Every descriptor from the parser (a
128-bit key, a length and a class) gets a verdict 15 cycles later: green,
yellow or red, and whether the key hit the exact table. Keys without an
exact policer are charged to a four-row count-min sketch of decaying
buckets and colored from the minimum over the rows; keys that the sketch
colors red are promoted into a 256-entry two-way exact table. The block
takes one descriptor every cycle at 1.25 GHz and is configured over
AXI4-Lite.

It is built in ASAP7 as a top level, `policer`, with one hardened
partition, `sketch_row`, placed four times: about 65,000 cells and 72
SRAMs at the first synthesis.

![The placed top level: four sketch_row partitions along the north edge, the strip with the exact table's macros at the west end and the threshold macros at the east end](doc/images/policer_place.png)

*The placed `policer` (626 x 156 um), run R29's placement (commit
c644f13), before its route; the four rows are drawn as their
abstracts, and the power grid's M8 and M9 straps are drawn over the
whole die. The placed row is in `doc/images/sketch_row_place.png`.*

## Status

The design is **not signed off**. The row, `sketch_row`, is routed to a
GDS and **signed off** (`SIGNOFF PASS`, run R22). The top, `policer`,
is routed without violations and streamed to a GDS with the rows (run
R29, commit c644f13, with a new power grid and state machines kept in
synthesis), and its whole `signoff run` gives `SIGNOFF OPEN`: every
check passes (rtl, crossings and drc among them, which failed in R28)
except slack (setup -42.8 ps, hold -9.7 ps), clocks (port skew 91 ps),
electrical (15 pins over 320 ps) and ir (5.6% and 6.6% against 2%),
each on the pending list. The project's own clock checks on the routed
top miss the insertion and skew limits. **RTL freeze** is declared at
commit 3e33399 (the RTL of every routed run since R24).

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | at least 1.25 Gpps | 1.25 Gpps | bench run workload, `signoff --only bench`, d0db0b8 |
| verdict latency | at most 16 cycles | 15 cycles, every verdict checked | all bench runs, d0db0b8 |
| bench (RTL) | every run passes, at most 12 runs, 40 s | 11 runs at the top and the row's own bench, all pass, about 4 s | `signoff --only lock,design,bench`, a9dbd22 |
| coverage | 90% of lines and branches | policer 99.9% / 99.5%, sketch_row 100% / 100% | `signoff --only coverage`, a9dbd22 |
| mutants, policer | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | `signoff --only mutants`, a9dbd22 |
| mutants, sketch_row | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | `signoff --only mutants`, a9dbd22 |
| setup, sketch_row placed (SS) | WNS no worse than -40 ps | +1.1 ps, TNS 0 | R18, 800ae4b |
| setup, policer placed (SS) | WNS no worse than -40 ps | -3.4 ps, TNS -17.6 (+1.1 ps in R18 before the rows' cones were mapped alone) | R24, 84d378c |
| global route, policer | no overflow, timing nearly met | overflow 0; setup -30.6 ps, hold +0.8 ps in the flow (R28: -10.1 / -4.5) | R29, c644f13 |
| setup, policer routed (SS) | met | -42.8 ps, TNS -785.9, in the flow and at sign-off after 248 cells to SLVT; the gather registers between row 0 and the color stage | R29, c644f13 |
| hold, policer routed (FF) | met | -9.7 ps in the flow and at sign-off (-6.0 at SS), a scan path; the repair after routing stopped on DRT-1231 (R30) | R29, c644f13 |
| detailed route, policer | no violations | 0 violations after eight passes (100 min), GDS written | R29, c644f13 |
| setup, sketch_row routed (sign-off, SS) | met | +4.4 ps (-6.1 before the timing ECO, R20) | R22, sign-off, 216047e |
| hold, sketch_row routed (sign-off, FF) | met | +7.6 ps | R22, 216047e |
| sketch_row sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks passed | R22, `signoff run signoff/sketch_row.toml`, 216047e |
| clock, sketch_row (SS) | insertion 595 ps across levels, skew 50 ps in the row | 225 ps latency, 31.3 ps skew, clock slew 38 ps | R22, 216047e |
| IR drop, sketch_row | as locked | 0.53% (3.7 mV); power 158.3 mW, 149.7 of it the banks | R22, 216047e |
| row starting utilization | 46% | 47.6% (48.4% placed) | R18, 800ae4b |
| top utilization (die less rows) | 50% | 19.3% routed (misses, DR-6; 16.4% placed in R18) | R29 (own script) |
| outline | about 4:1 | 626 x 156 um, 4.0:1 | R18 |
| channels | at most 10 um | 5 um between rows, 10 um bank pin channels | R18 (check_targets) |
| SLVT share | at most 35% of cells | row 10.3%, top 9.1%, chip 9.8% routed (own script) | R29 |
| scan chains | at most 700 flops | row 6 of at most 226, top 10 of at most 693, all flops on chains; shift simulation passes | R18 (check_targets), CI |
| cells | about 102,000 and 72 SRAMs | 65,350 and 72 SRAMs at the first synthesis | 61ec023 |
| policer sign-off | SIGNOFF PASS | **SIGNOFF OPEN**, 25 passed; open slack, clocks (port skew), electrical and ir (R28 also failed rtl, crossings and drc) | R29 (built at c644f13), `signoff run signoff/policer.toml --record` |
| IR drop, policer | 2% | 5.6% VDD at row 0, 6.6% VSS at row 3 (R28: 29.1% and 32.6%) | R29, c644f13 |
| top: flat timing (own script) | met | setup -42.8 ps (SS), hold -9.7 ps (FF), -6.0 (SS) | R29 |
| clock insertion, clk, across levels (own script) | 595 ps | 721.3 ps at SS (misses; 661.1 in R28) | R29 |
| clock skew, clk (own script) | 100 ps across levels, 50 at the top and in each row | 348.5 ps at SS (misses; 299.8 in R28); rows 31.3 ps | R29 |
| scan shift and four-state simulations, routed netlists | pass | pass: 34 chains, 12,329 flops (12,332 in R28) | R29, `make signoff` at 5603281 |

## Open items

Each sign-off miss is in `signoff/pending` with its figure and cause;
the records are `runs/r25_to_r28_top_routed.rst` and
`runs/r29_r30_top_grid_and_repair.rst`.

- Setup: the top misses by 42.8 ps at SS (R29) on both sides of the
  gather registers of row 0: a compare of twelve cells behind row 0's
  outputs, then the color stage. Useful skew on the gather clock only
  moves the miss from one side to the other. An RTL change there is
  allowed after the freeze only with this report as its reason.
- Hold: -9.7 ps at FF and -6.0 ps at SS on a scan path of the rate
  table (R29). A repair after routing (slew and hold, touched nets
  routed again) took R28's database to +5.1 ps of hold and from 14 to 4
  slew misses, but on R29's database the router stopped with DRT-1231 on
  a row pin (`u_row1/res_byte_level[18]`), also with the rows' output
  nets untouched, and the repair was taken out (R30).
- Slew: 15 pins over 320 ps at SS (R29, worst 369.9 ps).
- Port skew: `lookup_s1` and five more port registers up to 91 ps
  before the mean (R29) against 40 ps.
- IR drop: 5.6% and 6.6% at the rows (R29) against 2%. The analysis loads
  each row's 158 mW at the centre of each of its M6 supply pins. Of those
  158 mW, 149.7 are the row's 16 register files, each counted at its
  Liberty power at the workload (6.86 mW) plus the limits' 2.5 mW, where
  the requirements take 2.5 mW for a two-port macro: that reading of the
  limit is on the pending list.
- Clocks across the levels (own scripts, R29): 721.3 ps of insertion
  at SS against 595, and 348.5 ps of skew against 100 (50 at the top):
  the exact table's SRAMs hang early on purpose, and the gather
  registers, behind a useful-skew buffer and far-sink buffers, come
  late. The top's tree is not balanced to one target.
- The routed top's timing ECO gave one clock gate
  (`u_row_bus.g_slice[2].u_gate_late`) its SLVT twin, although the
  stage means to leave the clock network's cells alone: it skips clock
  pins, and a clock gate's enable is not one. Sign-off times the result;
  the scan simulation now has a model of that cell.
- The top's utilization stays far below the requirements' 50% (19.2% of
  the die less the rows, routed R28): a 4:1 outline with the rows at 46%
  leaves the top a strip much larger than its logic (design review DR-6).
- The first synthesis gave 65,350 cells where the plan had 102,000.
  `BUCKETS` stays 2,048 (specification, Sizes from the first synthesis).
- `make signoff` ran end to end once, at commit 5603281 on the built
  tree (34 minutes on 12 threads; no stage was rebuilt), not from a
  clean checkout: the row SIGNOFF PASS (28 passed), the top SIGNOFF OPEN
  (26 passed; open ir, slack, clocks, electrical), flat timing and the
  top's utilization fail as above, the SLVT share, both scan shift
  simulations, the four-state simulation and every failing case pass;
  the target fails, as it must with those misses. A run from a clean
  checkout takes both levels through the whole flow (about four hours)
  and has not run.
- A double error in an invalid exact way makes that way valid with
  saturated levels, so a stale key can stay red until a flush
  (specification, Errors).
- The row's injection fields (first bit, second bit, second on) feed
  only row word 5's read data, which the top never reads.

## RTL freeze

RTL freeze is declared at commit 3e33399: `rtl/` has not changed since,
and every routed run of the top (R24 to R29) was built from it. From
here on an RTL change needs a reason from a report, a review or a
failing test, named in its commit. Coverage of all runs together is
99.9% of lines and 99.5% of branches at the top and 100% in the row
(`signoff --only coverage`, in CI).

## Using it

The project needs these installed tools: `signoff` (the sign-off
command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog and KLayout, with the ASAP7 platform under `$FLOW_HOME`.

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
- `build/` holds every result; each stage reruns when the content of its
  inputs changes.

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
