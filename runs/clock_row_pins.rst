CK1 to CK5: the late clock pin of row 1
========================================

The project's flat check on R124 (R121's routed top) misses the
specification's ``clk`` insertion by 2.2 ps: 597.2 ps at SS against
595. The latest sink is a register of row 1, whose registers come 24 ps
after row 0's (mean 580.3 against 556.4 ps). Row 3 is 12 ps after row 2.
We traced the clock from the ``clk`` port to each row's clock pin on
R121's tree, global route and final databases, found the cause in the
tree stage's pads in front of the row pins, and tried changes to the
stage on R121's placement.

Measurement
-----------

Each database was read in an OpenROAD session of its own through
``flow/openroad.sh`` (4 threads) with the slow corner's Liberty, the rows'
slow view and the flow's constraints, every pin taken at the midpoint of
its early and late rising arrival, as the flat check takes it. The tree
database was timed on wires estimated as the stage leaves them (clock
wires on M6 and M7), the global route database on the stage's merged
guides (``7_grt_merged.segments``), the final one with its
``9_final.spef``. The flat figures are R124's own netlists and SPEF
files in an sta session that reads them as ``scripts/flat_timing.tcl``
does, and reproduce its level table to the last digit. These sessions
are run CK1.

.. list-table:: R121, rows 0 and 1, SS, midpoint (ps); slew at the row pin in parentheses
   :header-rows: 1

   * - point
     - tree stage
     - global route
     - final
   * - branch buffer 0, output
     - 239.5
     - 245.0
     - 301.5
   * - pad input, row 0 / row 1
     - 251.4 / 253.8
     - 260.0 / 261.8
     - 321.9 / 325.9
   * - pad, row 0 (BUFx12f) / row 1 (BUFx2)
     - 26.6 / 40.6
     - 27.7 / 41.6
     - 30.0 / 44.5
   * - row pin, row 0
     - 278.4 (13.1)
     - 288.4 (13.8)
     - 352.3 (14.3)
   * - row pin, row 1
     - 294.7 (35.1)
     - 304.0 (35.5)
     - 370.9 (35.6)
   * - row pins, rows 2 / 3 (BUFx12f / BUFx2)
     - 279.3 / 290.1
     - 288.5 / 298.8
     - 354.5 / 361.7

Row 1 is late already in the stage's own estimate, by 16.3 ps, and by
15.6 ps at global route and 18.6 ps on the final wires. Of the 18.6 ps,
14.5 ps is the pad's master and 4.0 ps the branch net's wire to row 1's
side, which is the longer one (column 1's register root pad sits 12.5 um
further south than column 0's). In the flat timing the
row's first buffer (``clkbuf_0_clk``, BUFx12) then takes 31.0 ps behind
the pad's 36.8 ps edge against 25.0 ps at 15.4 ps behind row 0's, so row
1's registers come 6.0 ps later again: the row pins are 17.7 ps apart
there and the rows' register means 23.9 ps.

The wire is not the cause. The nine long nets of the structure run on
M6 and M7 in the guides and in the route alike (branch net 0: guides
M6 162.4 um and M7 31.9 um, routed M6 161.6 um, M7 28.4 um and 3.1 um on
M2 to M5), and each pad's net to its row pin is 1.5 um long. Rows 0 and 1
take the same branch buffer and net.

Cause
-----

The stage pads each row pin to the target less the row's insertion
(516.4 less 200.3 ps, late) and then gives the last pad the master that
lands nearest. Its log:

::

   clock target latency 516.4 ps after the moves, latest gate u_desc_in.g_key_delay\[9\].u_gate.u_cell_clone4 at 530.7 ps
   u_row0: 1 pad buffers, last BUFx12f_ASAP7_75t_L, pin at 315.4 ps
   u_row1: 1 pad buffers, last BUFx2_ASAP7_75t_L, pin at 315.2 ps
   u_row2: 1 pad buffers, last BUFx12f_ASAP7_75t_L, pin at 320.3 ps
   u_row3: 1 pad buffers, last BUFx2_ASAP7_75t_L, pin at 309.8 ps

All four were within 6.3 ps of the target (316.1 ps) when they were
padded. At the end of the stage rows 0 and 2 read 296.9 and 298.0 ps
(late), 18 ps under it, and rows 1 and 3 read 314.0 and 309.1 ps. Two things made the difference.

- Rows 0 and 2 were tuned while their partner's pin still hung on the
  branch net unpadded. In R121's tree database, row 1's pin put back on
  the branch net took row 0's pad input from 268.3 to 279.2 ps (late) in
  the stage's estimate, and row 0's pin from 296.9 to 311.6 ps. Row 0
  took the fastest master for a state that the next row's pad removed.
  Rows 1 and 3 were tuned with their partner padded, took the slowest
  master, and stayed near the target.
- The row's view gives its insertion as a fixed clock tree arc, so the
  stage does not see the edge that a pad leaves at the pin. BUFx2 leaves
  35 ps there, and the row's own tree is 6 ps slower behind it in the
  flat timing.

The insertion limit is set by the latest row register, which lies half
the row's spread (20.7 ps in its view) above the middle that the stage
aims at. With every row on the target behind a
strong pad, a row's latest register would land about where R124's top
sinks end, so rows 0 and 2 met the limit in R124 by the early tuning
rather than by design.

.. list-table:: Row 1's pad in each master, R121's tree database, late (ps)
   :header-rows: 1

   * - master
     - row 1 pin
     - slew at the pin
   * - BUFx2
     - 314.0
     - 35.1
   * - BUFx3
     - 308.5
     - 26.0
   * - BUFx4f
     - 306.2
     - 21.4
   * - BUFx12
     - 311.8
     - 16.6
   * - BUFx12f
     - 302.3
     - 13.6
   * - BUFx16f
     - 306.4
     - 13.9

CK1 also changed the pads of rows 1 and 3 in the flat session on R124's
routed netlist and SPEF, the wires left as they are (no placement or
route of the new cells):

.. list-table:: CK1, R124 flat, SS, midpoint (ps)
   :header-rows: 1

   * - pads of rows 1 and 3
     - row 1 max
     - top max
     - insertion
     - row 1 first buffer (its input slew)
   * - BUFx2 (R124)
     - 597.2
     - 593.4
     - 597.2
     - 31.0 (36.8)
   * - BUFx4f
     - 586.1
     - 593.8
     - 593.8
     - 27.4 (23.8)
   * - BUFx12
     - 592.0
     - 594.0
     - 594.0
     - 26.2 (19.3)
   * - BUFx16f
     - 584.8
     - 595.1
     - 595.1
     - 25.3 (16.2)
   * - BUFx12f
     - 580.0
     - 595.2
     - 595.2
     - 25.2 (15.9)

A larger pad loads the branch nets more, and every top sink behind them
comes up to 1.8 ps later. R124's latest top sinks are the gather
registers behind the repair's useful skew buffer (593.2 to 593.4 ps), so
with row 1 fixed the limit is held by 1.6 ps at most.

Change
------

Two changes to the top's tree stage. They are not in main's flow,
since main's make builds R121, the released base, and a change of the
tree stage reruns the top from its tree. The patch is kept at the end of
this record. The specification's clock tree section describes main's
flow and was not changed.

- ``flow/policer/clock.tcl`` gives a row's last pad only the strong
  masters, BUFx12, BUFx12f and BUFx16f, which leave 13 to 17 ps at the
  pin. The order of the rows is as before (run CK2).
- A column's register root that pad counting leaves under the target
  takes one pad more where that lands nearer to it
  (``add_pad_if_nearer`` in ``flow/lib/clock_structure.tcl``). The last
  pad's masters only make a pad faster, so a root could stay up to half a
  pad (about 12 ps) under the target, and CK2 showed how a small change
  upstream moves a root across that line (run CK4).

Runs
----

Each run is the tree stage and the global route stage of main's
Makefile on copies of R121's ``5_place.odb`` and its hashes (``make -n``
listed only those two stages), the tree stage on one thread with
``SESSION_TZ=UTC`` and the global route on six, through
``flow/openroad.sh``. The figures are read as above.

- CK2: the first committed change. The stage's lines up to the rows equal
  R121's (target 501.4, then 516.4 ps). Rows 1 and 3 take BUFx12 (pins
  at 313.5 and 307.9 ps late when padded).
- CK3: CK2 with every row padded before any row's last pad is chosen.
  Every row takes BUFx12 and the pins come within 5 ps of each other,
  but rows 0 and 2 come 9 ps later at global route, and row 0's level
  reaches the gather registers at -10.9 ps (R121 +4.3 ps) before the
  repair's useful skew. Not kept.
- CK4: CK2, and a column's register root left under the target takes
  one pad more where that lands nearer. Columns 1 and 3 come back to
  5 and 6 pads at 521.6 and 520.9 ps (R121 521.3 and 520.8), and the
  register leaves need 1 pad as in R121. Both committed changes.
- CK5: the tree stage again at the committed flow, started by removing
  CK4's ``6_cts.odb``. It wrote a database with CK4's sha256 (d89c8a3f)
  and the same report lines, so ``make -n`` then listed no global route.

.. list-table:: SS, midpoint (ps); setup and hold from the stages' summaries
   :header-rows: 1

   * - run, database
     - row pins 0 / 1 / 2 / 3 (pads)
     - row 1 latest register
     - top min / mean / max
     - top spread
     - setup / hold
   * - R121, tree stage
     - 278.4 / 294.7 / 279.3 / 290.1 (x12f, x2, x12f, x2)
     - 522.7
     - 471.2 / 481.2 / 491.6
     - 20.4
     - +16.6 / +8.8
   * - R121, global route
     - 288.4 / 304.0 / 288.5 / 298.8
     - 532.0
     - 488.0 / 501.8 / 515.8
     - 27.8
     - -16.8 / +7.0
   * - CK2, tree stage
     - 278.5 / 292.4 / 279.5 / 287.5 (x12f, x12, x12f, x12)
     - 515.3
     - 465.3 / 480.7 / 495.4
     - 30.1
     - +17.5 / +8.9
   * - CK2, global route
     - 288.6 / 302.4 / 288.8 / 296.8
     - 525.3
     - 480.6 / 501.4 / 514.5
     - 33.9
     - -13.0 / +10.1
   * - CK3, tree stage
     - 287.2 / 292.1 / 288.2 / 287.0 (all x12)
     - 515.0
     - 470.4 / 481.0 / 496.3
     - 25.9
     - -1.7 / +8.9
   * - CK3, global route
     - 297.7 / 301.9 / 297.7 / 296.3
     - 524.8
     - 487.9 / 501.5 / 516.8
     - 28.9
     - -19.0 / +9.8
   * - CK4, tree stage
     - 278.5 / 292.4 / 279.5 / 287.5 (x12f, x12, x12f, x12)
     - 515.3
     - 470.8 / 480.7 / 492.2
     - 21.4
     - +17.5 / +8.9
   * - CK4, global route
     - 288.6 / 302.4 / 288.8 / 296.8
     - 525.3
     - 488.5 / 501.4 / 513.0
     - 24.5
     - -5.9 / +9.2

"Row 1 latest register" is the pin plus the row's spread after its pin
in R124's flat timing behind the same master (228.0 ps behind BUFx2,
222.9 ps behind BUFx12, from CK1). The view alone would give the pin plus
221.0 ps for every master. Global route overflow is 0 in every run, and
the worst setup path at global route is the exact table's rate sum in
all of them (``free_byte_rate`` or ``free_pkt_rate`` into the exact
table's ``*_sum_s4``), which routing and the repair closed in R121.

In CK2 and CK4 row 1's latest register comes 6.7 ps earlier at global
route than in R121. Taken with R121's difference between global route
and the routed, extracted top, that is about 590.5 ps for row 1 once
routed, and the top's own sinks (593.4 ps in R124, the gather registers
behind the repair's useful skew buffer) would hold the insertion, with
about 1.6 ps to spare.

CK2 also moved the top's earliest sinks. The rows' new pads load the
branch nets a little more, and the register roots of columns 1 and 3
stopped one pad short of R121's count:

::

   column 1 registers: 4 pad buffers, last BUFx2_ASAP7_75t_L, latest leaf 507.5 ps, mean 503.7 ps
   column 3 registers: 5 pad buffers, last BUFx2_ASAP7_75t_L, latest leaf 506.8 ps, mean 502.9 ps

against 5 and 6 pads at 521.3 and 520.8 ps in R121. The last pad's
masters only make a pad faster, so a root left up to half a pad under
the target stays there. Column 3's registers at the east end
(``u_color.fill_count[1]``, ``u_color.u_gate_east``) came at 480.6 ps
at global route against R121's earliest top sink at 488.0 ps. The
earliest top sinks of R124's flat check are the verdict and
``fill_count`` registers of the same column (543.6 ps), and its top
spread is 49.8 ps against the limit of 50, so CK2 alone would likely
trade the insertion miss for a top skew miss once routed.

CK4 keeps R121's column roots, and its top sinks at global route span
24.5 ps against R121's 27.8 ps (R124 read 49.8 ps once routed), so it
does not trade one miss for the other on this estimate.

Row-to-top setup at global route (the gather registers) was +4.3, +88.9,
+32.6 and +3.9 ps from rows 0 to 3 in R121, +2.5, +99.5, +33.6 and
+11.4 ps in CK2, -10.9, +84.6, +39.5 and +11.2 ps in CK3, and +8.1,
+99.5, +34.4 and +11.8 ps in CK4. CK4's global route reads setup
-5.9 ps (TNS -36.4 ps) against R121's -16.8 ps (TNS -136.0 ps), hold
+9.2 ps against +7.0 ps, on the same worst path, and its cell area
6,201.2 um2 against 6,217.4 um2.

Not run or not checked
----------------------

- Detailed routing, the flavour swaps, the repair stage with its useful
  skew, extraction and sign-off on any CK run, so no CK run has a flat
  check of its own. The routed figures above are estimates from R121's
  difference between global route and R124.
- The FF and TT corners. Every figure is SS.
- The CK1 figures on R124 change a master in the timer only, without
  legalizing or routing the larger cell.
- Whether the global route of a CK database repeats was not run again.
  The tree stage repeats R121's lines up to the rows in every CK run,
  and CK4's database exactly in CK5.
- Whether the insertion is met once routed. The estimate leaves about
  1.6 ps and takes R121's difference between global route and the routed
  top as it is, which a new route need not repeat.

The patch
---------

The two changes against main's flow at 7cdcd89, as CK4 and CK5 ran
them (``git apply`` from the repository's top folder):

::

   diff --git a/flow/lib/clock_structure.tcl b/flow/lib/clock_structure.tcl
   index 42c3c70..f3be3b8 100644
   --- a/flow/lib/clock_structure.tcl
   +++ b/flow/lib/clock_structure.tcl
   @@ -154,6 +154,35 @@ proc tune_last_pad {sinks pin target masters} {
        return $best
    }
    
   +# One more pad in front of a pin, its master tuned as the last pad's, is
   +# kept where it brings the mean arrival at some sinks nearer to a target
   +# than the pads already there. The masters only make a pad faster, so a
   +# group left up to half a pad under the target stays there without it.
   +# Returns the added pad's master, or nothing.
   +proc add_pad_if_nearer {sinks pin target masters buffer name} {
   +    estimate_parasitics -placement
   +    set before [expr {abs([mean_arrival $sinks] - $target)}]
   +    set net [get_full_name [get_nets -of_objects $pin]]
   +    insert_buffer -buffer_cell $buffer -net $net -load_pins [list $pin] -location [pins_centre [list $pin]] \
   +        -buffer_name ${name}_pad -net_name ${name}_pad_net
   +    set master [tune_last_pad $sinks $pin $target $masters]
   +    if {abs([mean_arrival $sinks] - $target) < $before} {
   +        return $master
   +    }
   +
   +    # Back to the pads before
   +    set iterm [sta::sta_to_db_pin $pin]
   +    set pad_net [$iterm getNet]
   +    set pad [[$pad_net getFirstOutput] getInst]
   +    set above [[$pad findITerm A] getNet]
   +    $iterm disconnect
   +    $iterm connect $above
   +    odb::dbInst_destroy $pad
   +    odb::dbNet_destroy $pad_net
   +    estimate_parasitics -placement
   +    return ""
   +}
   +
    # The clock input of a gate, or of a buffer of a tree.
    proc clock_input {inst_name} {
        if {[[[ord::get_db_block] findInst $inst_name] findITerm CLK] ne "NULL"} {
   diff --git a/flow/policer/clock.tcl b/flow/policer/clock.tcl
   index 667b81d..9071f1d 100644
   --- a/flow/policer/clock.tcl
   +++ b/flow/policer/clock.tcl
   @@ -339,10 +339,16 @@ set pad_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx12_A
    # Rows first, since a pad in front of a row pin unloads its branch net:
    # padded after the register roots, the rows left every column's ungated
    # registers 12 to 29 ps under the target (R111's tree).
   +# A row's last pad takes only the strong masters. The row's view gives
   +# its insertion as a fixed arc, so the slew that a weak pad leaves at the
   +# pin is not seen here. BUFx2 left 36 ps at the pins of rows 1 and 3, and
   +# the rows' first buffer took 6 ps more than behind BUFx12f, in the flat
   +# timing of R124 (run CK1).
   +set row_pad_masters {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    foreach row $rows {
        set pin [sta::find_pin $row/clk]
        lassign [pad_to_target [list $row/clk] $pin [expr {$target - $row_latency}] $clock_buffer clock_row 15.0] count
   -    set master [tune_last_pad [list $row/clk] $pin [expr {$target - $row_latency}] $pad_masters]
   +    set master [tune_last_pad [list $row/clk] $pin [expr {$target - $row_latency}] $row_pad_masters]
        puts [format "%s: %d pad buffers, last %s, pin at %.1f ps" $row $count $master [arrival $row/clk]]
    }
    
   @@ -350,6 +356,10 @@ foreach row $rows {
    # reach the target, and the earlier leaves are padded below as the gates
    # are. The builder's leaves under one root came up to 30 ps apart, a leaf
    # of 6 registers beside one of 15 over 110 um in column 3 (R111).
   +# A root left under the target takes one pad more where that lands
   +# nearer. With the rows' pads changed, column 3 stopped one pad short,
   +# 9.6 ps under, and its registers at the east end came 7 ps earlier at
   +# global route (R121's placement, run CK2).
    set steps {}
    dict for {column sinks} $register_sinks {
        set latest_leaf {}
   @@ -364,6 +374,11 @@ dict for {column sinks} $register_sinks {
        lassign [pad_to_target $latest_leaf $root $target $clock_buffer clock_registers_${column} 15.0] count step
        lappend steps $step
        set master [tune_last_pad $latest_leaf $root $target $pad_masters]
   +    set added [add_pad_if_nearer $latest_leaf $root $target $pad_masters $clock_buffer clock_registers_${column}]
   +    if {$added ne ""} {
   +        incr count
   +        set master $added
   +    }
        puts [format "column %s registers: %d pad buffers, last %s, latest leaf %.1f ps, mean %.1f ps" $column $count $master \
            [mean_arrival $latest_leaf] [mean_arrival $sinks]]
    }
