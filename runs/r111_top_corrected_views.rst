R111 to R116: the top against the corrected row views
=====================================================

R106 was built and repaired against the row's earlier timing views, which
were short at every port (``runs/row_view_checks.rst``). R111 builds the
top again from R106's placement with the corrected views and the long
clock nets on M6 and M7, through the detailed route and the repair
stage. R113 does the same with the tree stage's new balance
(``runs/top_clock_spread.rst``). R114 builds the row from a clean
checkout.

R111: detailed route and repair
-------------------------------

R111's tree and global route stages are described in
``runs/r102_top_spare_hold_cells.rst``. Commit befe4f3 wrote the row's
views again in R111's build (the abstract stage's text changed, the
views came out byte-identical), so the rest of R111 is befe4f3's flow.
Route, flavour swaps and repair ran by make at 10 threads beside other
runs.

- Detailed route: 2 h 27 min, eight iterations (21,648, 4,343, 3,288,
  153, 11, 2, 1, 1 and 0 violations). Setup -55.8 ps at SS after the
  route, ``class_s2[2]`` into the rate registers, whose launch gate clone
  sits behind four pad buffers (557.1 ps of clock against 453.6 ps at
  the capture).
- The nine long clock nets stay on M6 and M7 after the detailed route.
  Each holds 95 to 286 um on M6 and up to 68 um on M7, and at most
  3.3 um on M2 to M5, which is the via stacks at its ends (own probe
  reading the routed wires of the nets that carry the layer property).
- Flavour swaps: 338 cells to SLVT, setup -21.1 ps at SS
  (``gather_pkt_level_s12[5]``), 28 slew pins.
- Repair round 1: 71 hold buffers, 99 buffers on long nets, 3 useful
  skew buffers, 213 cells in all and 371 nets routed again. Setup
  -7.8 ps at SS at ``u_row3/op_valid``, hold +4.3 ps at FF (+1.4 ps in
  shift), no slew or capacitance pin over. Round 2 added 4 hold buffers.
  Round 3 found no spare hold cell and no cell on the path with an SLVT
  twin left, and the stage stopped::

     Error: repair.tcl, 784 setup is missed and no cell on the worst paths has an SLVT twin left

The path (round 2's database, the stage's own SS session)::

   u_color.g_class_delay[4].u_gate.enable/CLK   525.7 ps
   QN, place7821, _23820_, place7550, place7549, place7548, place7547 (all SLVT)
   u_row3/op_valid                               898.8 ps
   u_row3/clk 292.1 ps, library setup time of the row's view 200.5 ps
   slack                                          -7.8 ps

The row bus registers ``op_valid[r] <= valid_s2`` for each row, and the
color stage registers ``valid_stage[3] <= valid_s2`` for its class delay
line. Synthesis keeps one register for these equal flops, named after the
class delay gate's enable net, and places it with that gate in
``u_color``. The operation valid bit then crosses to row 3 through six
SLVT buffers (311 ps). R108 read the same input at -15.2 ps on R106. The
corrected view asks 200.5 ps of setup at this pin, and R111's routed
wires leave 7.8 ps too little. R107's flat miss at ``op_sweep`` starts in
the same way, at ``u_exact_table.sweep_s3`` (not read further here). Not
mended. Keeping the row bus's registers apart in synthesis, so that
each is placed by its row, is a change before placement.

R112: sign-off of R111's second repair round
--------------------------------------------

The repair stage's second round's database (``repair/round2.routed.odb``)
was copied to ``8_eco.odb`` by hand, as the stage would have done had
setup been met, and the finish stage, the stream and sign-off ran on it
by make and ``signoff run signoff/policer.toml -j 6``.

Sign-off::

   SIGNOFF FAIL policer (not signed off): 25 passed; failed: slack, clocks, levels, record; open: goals; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - check
     - result (R112)
   * - slack
     - fail: setup -7.8 ps at SS in func, ``u_color.g_class_delay[4].u_gate.enable``
       to ``u_row3/op_valid``, 1 of 15,973 endpoints; hold +12.0 ps
   * - clocks
     - fail: port skew 45.2 ps at SS against 40, ``verd_valid_reg``
       early (454.3 ps against a mean of 499.5 ps)
   * - levels
     - fail: the row's GDS was not the one R76 judged. R111's build had no
       hash file of the row's GDS, so its make streamed the row again
       (the same fault as R103's). R116 repeats the sign-off with that GDS
       put back
   * - record
     - fail: power 72.8 mW against the recorded 305.99, the rows' power
       left out with their GDS unjudged
   * - goals
     - open: die area 81,571 um2, the listed goal
   * - the rest
     - pass: DRC, LVS, equivalence, bench, coverage, mutants, gate
       simulation, electrical (no slew pin over), routing, macros, grid

The project's flat check on R112's folder (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - check
     - func SS
     - func FF
     - shift SS, FF
   * - setup
     - -6.9 ps, ``u_row3/u_gate_s1`` enable from the merged ``op_valid``
       register; ``op_sweep`` meets
     - +205.8 ps
     - met
   * - hold
     - +25.1 ps
     - +8.6 ps
     - met
   * - ``clk`` insertion
     - 550.4 ps (595)
     - 369.0 ps
     - as func
   * - ``clk`` skew at the top
     - 76.7 ps (50)
     - 57.1 ps
     - as func
   * - ``clk`` skew across the levels, each row
     - 99.4 ps (100), 32.9 ps
     - 65.2 ps, 24.9 ps
     - as func
   * - ``axi_clk`` insertion, skew
     - 513.7 ps, 6.2 ps
     - 353.4 ps, 5.1 ps
     - as func

With the long nets on M6 and M7 routed, ``clk`` insertion meets its
limit for the first time (R107 622.5 ps). The top's spread is R111's
tree's (53.7 ps at global route), which HC17's balance takes on.

R113: the new tree balance, detailed route, stopped
---------------------------------------------------

R113 is commit c35d646's flow (the tree stage's balance of HC17) from
HC17's global route, in a build copied from HC17's: ``make -n`` listed
the detailed route alone. It started at 10:07 at 10 threads beside
R111's repair and R112, and its first iteration left 20,995 violations
(R111 21,648) after 1 h 30 min. It was stopped at 11:38 in its second
iteration, with nothing written: it could not end before this session's
close, and the netlist it routes is superseded by the row bus's kept
registers (``runs/row_bus_registers.rst``). R115 builds the top of that
netlist with HC17's tree.

R116: R112 again with the row's GDS that R76 judged
---------------------------------------------------

The row's GDS of R106's build (the one R76 judged, the same content as
R32's stream) was put back in R111's build, the top's GDS streamed again
by make, and the whole sign-off run again (``-j 10``)::

   SIGNOFF FAIL policer (not signed off): 27 passed; failed: slack, clocks; open: goals; not applicable: frozen, antenna, rebuilt, faults

Levels and the record now pass. Slack and clocks fail as in R112 (setup
-7.8 ps at ``u_row3/op_valid``, port skew 45.2 ps at
``verd_valid_reg``), hold +12.0 ps, no slew pin over. IR drop is 2.10% on
VDD and 2.05% on VSS at 305.91 mW with the rows' power (R107 2.11%,
2.06%, 306.0 mW). Both misses are in ``signoff/pending`` with their
causes.

R115: the top of the new netlist to global route
------------------------------------------------

R115 is commit eb6f76d's flow (the row bus's registers kept in
synthesis, HC17's tree balance) in a build holding R32's row: the row's
synthesis ran again and gave the same netlist, so none of its later
stages ran. The top ran from synthesis at 6 threads: 7,180 flops, every
row pin on its own row's register (``make row-bus-registers``: 4 rows, 0
failures), setup -0.2 ps at placement, utilization 26.7% placed.

The tree stage (HC17's balance on this placement)::

   clock gates cloned: 173, moved beside their registers: 1
   far registers hung one level up: 2
   clock target latency 516.4 ps after the moves, latest gate u_desc_in.g_key_delay\[9\].u_gate.u_cell_clone4 at 530.7 ps
   column 0 registers: 5 pad buffers, last BUFx12f_ASAP7_75t_L, latest leaf 515.8 ps, mean 513.0 ps
   column 3 registers: 6 pad buffers, last BUFx12f_ASAP7_75t_L, latest leaf 520.8 ps, mean 517.0 ps
   clock gates: registers' means 507.9 to 524.7 ps

and setup +16.6 ps, hold +8.8 ps after its repair (R111 -4.6 ps and
-6.1 ps). Global route: overflow 0, setup -16.8 ps at SS (TNS
-136.4 ps, ``free_pkt_rate[4]`` into ``u_exact_table.free_pkt_sum_s4[32]``,
then ``free_byte_rate[3]`` into ``free_byte_sum_s4[8]`` at -11.6 ps),
hold +7.0 ps. The placement differs from R111's (new netlist), so these
paths are not HC17's. The top's spread was not measured on R115, and its
detailed route did not start.

R114: the row from a clean checkout
-----------------------------------

A fresh clone of befe4f3 with an empty build ran
``make build/sketch_row/9_final.odb build/sketch_row/final.gds`` at the
default four threads (1 h 53 min, beside the other runs). Its
``1_synth.v``, ``5_place.def`` and ``9_final.def`` are byte-identical to
those of R32, the row that R76 signed off, and its repair stage's summary
reads setup +7.1 ps at SS and hold +8.6 ps at FF, R76's sign-off figures. Its
``final.gds`` differs from the one R76 judged, since the stream writes
its date into the file; the row's sign-off of a clean build judges its
own. The row's sign-off did not run on R114.

Not run
-------

- Sign-off and the project's checks on R113, and its repair stage.
- The project's row view check on R112's folder.
- Any change for ``op_valid``.
