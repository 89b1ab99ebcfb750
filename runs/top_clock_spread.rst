HC13 to HC17: the spread of the top's clock sinks
=================================================

The project's clock check limits the spread of ``clk`` arrivals over the
top's own sinks (register and SRAM clock pins outside the rows) to 50 ps.
Routed tops missed it (R107: 69.2 ps at SS, 59.8 ps at FF), and with the
long clock nets on M6 and M7 (``runs/top_clock_upper_layers.rst``) R111
reads 53.7 ps at global route and 51.1 ps on the tree stage's own
estimate. The taps of the H-tree are within 2.5 ps of each other there,
so the spread comes from the structure below them.

Measurement
-----------

We took every top sink as the clock check does (SS, the midpoint of the
early and late rising arrival, register and macro clock pins outside
``u_row*``, ``clk`` only) on copies of R111's tree database (wires
estimated as in the stage) and global route database (its merged guides),
and followed each pin up its tree to the column root. "Cells" counts the
cells between the column root and the pin (gate feed, pads, gate and the
builder's buffers); "from root" is the pin's distance from the root.

.. list-table:: R111, SS, midpoint, ``clk`` (ps)
   :header-rows: 1

   * - sinks
     - pins
     - cells
     - from root (um)
     - tree stage min / mean / max
     - global route min / mean / max
   * - column 0, gated registers
     - 785
     - 6 to 7
     - 1 to 99
     - 502.3 / 514.3 / 525.0
     - 464.8 / 480.1 / 492.2
   * - column 0, ungated registers
     - 78
     - 3
     - 6 to 67
     - 488.9 / 491.3 / 494.6
     - 453.6 / 456.9 / 460.1
   * - column 1, gated registers
     - 3,388
     - 4 to 6
     - 1 to 100
     - 492.6 / 511.0 / 528.8
     - 451.3 / 472.3 / 494.6
   * - column 1, ungated registers
     - 67
     - 3
     - 12 to 89
     - 498.3 / 505.6 / 516.0
     - 458.9 / 466.7 / 475.2
   * - column 2, gated registers
     - 1,977
     - 4 to 6
     - 1 to 144
     - 502.8 / 514.9 / 532.9
     - 457.4 / 472.5 / 488.2
   * - column 2, ungated registers
     - 362
     - 3
     - 0 to 88
     - 489.1 / 497.8 / 502.7
     - 449.4 / 458.0 / 464.4
   * - column 3, gated registers
     - 220
     - 6
     - 40 to 98
     - 509.9 / 517.1 / 520.8
     - 461.9 / 470.9 / 474.7
   * - column 3, ungated registers
     - 37
     - 2
     - 27 to 67
     - 481.7 / 490.0 / 498.4
     - 440.8 / 449.8 / 456.0
   * - SRAM clock pins
     - 10
     - 4 to 5
     - 19 to 82
     - 501.5 / 514.4 / 524.0
     - 464.1 / 475.6 / 486.6
   * - descriptor input registers (west end, ``u_desc_in.u_gate_s1``)
     - 148
     - 6
     - 64 to 94
     - 516.0 / 518.1 / 519.8
     - 480.7 / 483.5 / 485.9
   * - verdict registers (east end)
     - 4
     - 2
     - 15 to 61
     - 485.3 / 497.2 / 509.5
     - 444.1 / 459.9 / 477.5
   * - all
     - 7,076
     -
     -
     - 481.7 / 511.7 / 532.9 (51.1)
     - 440.8 / 472.4 / 494.6 (53.7)

The earliest pins are column 3's ungated registers (``u_color.fill_count``,
440.8 ps, a leaf of six registers 28 um from the root), the latest the
registers of ``u_exact_table.u_gate_s4.u_cell_clone4`` (494.6 ps, 86 to
91 um from column 1's root, five cells). The SRAM clock pins and the
descriptor's input registers sit inside the spread. The tree and global
route stages name no useful skew (the gather gates' extra buffer is added
only in the repair after routing), so none of it is in these figures. The
spread has five parts:

- The rows are padded after the register roots. A pad in front of a row
  pin takes the row's clock pin off the branch net, so everything on the
  branch comes earlier. Timed inside a copy of the stage with extra
  reports on R111's placement (late arrival), the four columns' ungated
  registers ended at 523.1 to 540.1 ps against a target of 552.2 ps, and
  they are the earliest groups in every column.
- The gates are padded by whole steps of 23.4 ps counted from one timing.
  Right after the padding their registers' means spanned 533.3 to
  572.8 ps (late), and a gate up to 15 ps after the target keeps no pad
  and cannot come earlier.
- The stage estimates every clock wire on M5, while the gate roots' nets
  route on M6 and M7. From estimate to global route the groups' means
  moved by -50.1 to -26.0 ps: a gate root's far loads gained 7.5 ps over
  its near ones. Read with the clock wires on M6 and M7, the same tree
  moves by 12.1 to 27.1 ps, a per-pin standard deviation of 2.9 ps
  against 5.6 ps.
- The builder's trees under the register roots are uneven. Column 3's
  leaves came 37 ps apart at global route, a leaf of six registers
  against one that spans 110 um and reaches the verdict register at the
  east end 82 um from its leaf, at 105 ps of slew (``verd_exact_reg``,
  477.5 ps). Column 1 has two registers 68 um from their leaf.
- ``u_row_bus.g_slice[1].u_gate_cfg.u_cell`` is placed at x = 287 um, just
  east of the bound between columns 1 and 2 (285.6 um), 68 um from its
  registers. It is fed from column 2's gates and ends beside its
  registers at 220 um, so its registers came 13 ps after the median
  (HC13). We did not find which step moves it there.

Changes
-------

All in ``flow/policer/clock.tcl`` and ``flow/lib/clock_structure.tcl``:

- The balance and the rest of the tree stage estimate the clock wires on
  M6 and M7 (``set_wire_rc -clock -layers {M6 M7}``), after the builder.
- A gate more than 25 um from its registers moves beside them before the
  columns are drawn (``clone_far_gates``).
- A register more than 50 um from its builder leaf hangs, through a
  buffer beside it, on the net that feeds the leaf.
- The target is raised to the latest gate that has no pad, by at most
  15 ps.
- The rows are padded first, then the register roots, each root until its
  latest leaf reaches the target. The earlier leaves of the register
  trees are padded like the gates.
- The gates are timed again after their pads and set to the nearest
  step twice, then fitted twice: one pad more or fewer, and each pad but
  the first takes the master (BUFx2, BUFx3, BUFx4f, BUFx12 or BUFx12f in
  LVT) whose measured change in delay leaves the least error. The last pad
  of each row and register root takes the master that lands nearest,
  timed for each.

Runs
----

Each run is the tree stage and the global route stage on R111's
``5_place.odb`` with the hashes of R111's build, 4 threads; ``make -n``
listed only those two stages. The figures are measured as above; the
insertion is the latest row pin plus the routed row's 222.0 ps, as in the
earlier records.

- HC13: the balance on M6 and M7, the rows padded first, the gates
  trimmed twice, and the last pad of each gate given the master (of nine)
  whose change in delay, measured on six sampled pads, leaves the least
  error. No far registers, leaves or gate moves, the target the median.
- HC14: HC13, every pad of a gate fitted, the target raised to the
  latest gate without a cap. Stopped in the tree stage: one gate raised
  the target from 497.5 to 532.5 ps (late), 35 ps of insertion.
- HC15: HC14 with the cap of 15 ps, the far registers and the register
  leaves. Stopped after the balance: with every pad's master changed the
  gates' means spread over 493.3 to 522.7 ps (late), since a pad on a
  shared feed moves its neighbours too.
- HC16: HC15 with the first pad of each gate kept as it is and the far
  gates moved beside their registers (ten of them). HC17 is the same
  flow with comments edited.

.. list-table:: SS, midpoint, ``clk`` at the top (ps); setup and hold from the stages' summaries
   :header-rows: 1

   * - run, database
     - top min / mean / max
     - top spread
     - row pins
     - insertion
     - across levels
     - setup / hold
   * - R111, tree stage (estimate on M5)
     - 481.7 / 511.7 / 532.9
     - 51.1
     - 335.8 to 340.9
     - 562.9
     - 81.2
     - -4.6 / -6.1
   * - R111, global route
     - 440.8 / 472.4 / 494.6
     - 53.7
     - 295.0 to 297.2
     - 519.2
     - 78.4
     - -11.8 / +7.7
   * - HC13, tree stage (estimate on M6 and M7)
     - 449.4 / 467.4 / 488.5
     - 39.2
     - 269.9 to 294.5
     - 516.5
     - 67.1
     - +10.5 / +7.7
   * - HC13, global route
     - 445.9 / 466.5 / 495.4
     - 49.6
     - 261.6 to 289.9
     - 511.9
     - 66.0
     - +3.2 / +8.5
   * - HC16, tree stage (estimate on M6 and M7)
     - 465.9 / 477.8 / 492.0
     - 26.1
     - 276.9 to 290.5
     - 512.5
     - 46.7
     - +11.0 / +6.8
   * - HC16, global route
     - 484.6 / 497.5 / 511.7
     - 27.2
     - 286.9 to 300.1
     - 522.1
     - 46.3
     - +2.2 / +7.5

Both global routes have no overflow. At FF, on the same global route
databases, the top's spread reads 24.4 ps in HC16 against 38.6 ps in
R111 (316.3 to 340.7 ps against 292.2 to 330.8 ps).

In HC16 every group of the measurement table lies between 484.6 and
511.7 ps at global route. The widest are column 1's gated registers
(484.6 to 510.0 ps, 3,423 pins) and column 2's ungated registers (486.2
to 511.7 ps), the verdict registers read 489.9 to 498.9 ps and the SRAM
clock pins 495.4 to 501.9 ps. From the stage's estimate to the global
route the groups moved by 13.7 to 24.8 ps (R111: -50.1 to -26.0 ps on
its M5 estimate), a per-pin standard deviation of 2.0 ps.

The price is clock buffers: HC16's tree holds 1,730 buffers, 629 of
them pads, against R111's 1,315 and 217. The top's cell area at global
route rose from 5,948.5 to 6,084.9 um2 (utilization 31.2 to 31.7%). The
clock power of the extra pads was not measured. The tree stage takes
about 20 minutes against R111's 10, most of it in timing each master of
the rows' and register roots' last pads and of the sampled gate pads.

The comments and one variable's name in ``flow/policer/clock.tcl`` were
edited after HC16. HC17 ran both stages again with the flow as committed
and gave HC16's figures to the last digit (27.2 ps at global route,
setup +2.2 ps, hold +7.5 ps), so no hash was rewritten by hand.

Not run or not checked
----------------------

- Detailed routing, extraction and the project's clock check on any HC
  run. Every figure is a global route estimate or the tree stage's own,
  at SS. The FF corner was not measured.
- The run-to-run difference of the global route was not measured here.
- What routing adds. R107's routed top read 69.2 ps against R111's
  53.7 ps at global route, so HC16's 27.2 ps leaves about 23 ps for it
  if the difference stays the same, which we did not check.
- The register leaves' fit changed nothing in HC16, since most leaves
  carry one pad, which stays the buffer's master. Their means spread over
  501.1 to 524.4 ps (late) at the end of the balance.
- The clock power of the 412 extra pads, and hold at FF on routed wires.
- Which step moves ``u_row_bus.g_slice[1].u_gate_cfg.u_cell`` from
  287 um to its registers in R111's tree stage.
