Integration notes
=================

Ishikawaite-POL is the heavy-hitter policer of one 800GbE port, and the
chip places four of them. Each takes one descriptor per cycle from the
adjacent parser and gives the marker a verdict a fixed number of cycles
later (Interface, section Descriptor and verdict). These notes cover what
the chip needs at the block's boundary: pins, clocks, budgets, power,
test, resets, the three revisions and the delivered views. Port and
register behaviour is in the Interface document, and the structure and
its derivations are in the Specification.

The base is R118: the top of commit cb72546's flow, routed in R115 and
repaired after routing in R118. Its figures come from these runs:

* R119, sign-off of R118's databases.
* Our flat timing and clock checks on R119's folder, in ``func`` and
  ``shift`` at SS, TT and FF (record R115 to R119, section R119).
* R120, ``make THREADS=4 handoff`` on R118's top and R32's row.
* HI1 to HI3, our reading of R120's views against R118 and R119, our own
  timing sessions on R118 with those views, and the scan shift
  simulation of R118's netlist (record HI1 to HI3 and HO1 to HO3).
* HO1, ``make THREADS=3 handoff`` on the same databases with the
  hand-off stage of commit 56b05d3, which writes the delivered LEF and
  Liberty views, and HO2 and HO3, our reading of them against R118's GDS
  and our own flat timing sessions (same record).

The row is R32's, and its figures are those of its own sign-off R76.
They still hold for R118, because R118 places that row unchanged: the
row's GDS that R119 judged, its final database and its timing views are
the files that R76 judged or that were made from them (same sha256, HI1),
and R119's levels check reads R76's SIGNOFF PASS.

**The top is not signed off.** R119 gives SIGNOFF OPEN, 28 passed, with
only the die area goal open (81,571 um² against 72,200 um², section Open
items). The row is signed off (R76, SIGNOFF PASS, 27 passed).

.. list-table::
   :header-rows: 1

   * - item
     - R118
     - run
   * - setup, hold
     - +7.5 ps at SS (``u_desc_in.key_s1[18]`` to
       ``u_exact_table.meta_forward_s2``), +6.3 ps at FF in ``shift``
       (+9.0 ps in ``func``); flat +7.1 ps at SS, +4.9 ps at FF
     - R119; own flat check
   * - ``clk`` insertion, skew
     - 589.4 ps at SS (465.4 at TT, 397.9 at FF); 36.6 ps at the top,
       57.6 ps across the levels
     - own flat check
   * - ``axi_clk`` insertion, skew
     - 561.4 ps at SS, 8.4 ps
     - own flat check
   * - port registers from their mean
     - 17.8 ps on ``clk`` at SS, 4.3 ps on ``axi_clk``
     - R119
   * - power, IR drop
     - 310.8 mW at the workload, 2.11% on VDD and 2.05% on VSS
     - R119
   * - cells
     - 39,871 placed at the top, 7,180 flops; 12,404 in each row, 1,352
       flops
     - R119, R76
   * - scan shift
     - 35 chains with 12,588 flops, passes
     - HI3

The verdict comes 16 cycles after its descriptor (Interface, section
Descriptor and verdict). The die is 571.104 x 142.83 um with 138.24 x
97.2 um rows (Specification, section Outline with the re-shaped row). The
block has 35 scan chains on ``scan_in[34:0]`` and ``scan_out[34:0]``,
chains 24 to 34 being the top's.

Outline and pins
----------------

The block is 571.104 x 142.83 um (81,571 um², R119). Its four
``sketch_row`` partitions sit along the north and its own logic and
macros in a strip along the south (Specification, section Floorplan).
Signals use M1 to M7 at the top and M1 to M6 in the rows (sign-off finds
no net above M7 and no wire on M8 or M9, R119). M8 and M9 carry only
power, so the chip routes nothing over the block.

Every signal pin is 0.024 x 0.24 um on a 0.192 um pitch, at the die edge.
The positions below are pin centres read from R118's final DEF (HI1).
They are the positions that these notes gave for R64 and R106, and the
delivered LEF has the same 335 signal pins with the same layers and
shapes (section Delivered views).

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position (um), R118
   * - ``clk``, ``rst_n``
     - south, at the west corner
     - M5
     - x 2.988 and 3.180
   * - ``desc_valid``, ``desc_key[127:0]``, ``desc_len[13:0]``,
       ``desc_class[5:0]``
     - west
     - M4
     - y 8.508 (``desc_valid``) to 36.924, the key's bits upward from
       ``desc_key[0]`` at 8.700, then the length from 33.276 and the
       class from 35.964
   * - ``verd_valid``, ``verd_color[1:0]``, ``verd_exact``
     - east
     - M4
     - y 11.100 to 11.676
   * - ``s_axi_aclken``, ``s_axi_aresetn`` and the AXI4-Lite channels
     - south
     - M5
     - x 272.892 (``s_axi_aclken``), 273.084 (``s_axi_aresetn``), then
       the channels from 273.276 to 293.436
   * - ``scan_en``, ``test_mode``
     - south
     - M5
     - x 293.628 and 293.820
   * - ``scan_in``, ``scan_out`` of chains 0 to 5, 6 to 11, 12 to 17,
       18 to 23 (rows 0 to 3)
     - south
     - M5
     - x 69.276 to 71.388, 212.700 to 214.812, 356.124 to 358.236,
       499.548 to 501.660
   * - ``scan_in``, ``scan_out`` of chains 24 to 34 (top)
     - south
     - M5
     - x 294.012 to 298.044
   * - ``VDD``, ``VSS``
     - whole die
     - M9
     - 71 straps of each net, 2.0 um wide, VDD from y 1.071 to 141.759
       and VSS from 1.071 to 141.877, VDD centred at x = 4 + 8\ *k* and
       VSS at x = 8 + 8\ *k*, *k* from 0 to 70

Each row has its 301 signal pins on M5 along its own south edge (x 44.076
to 87.276 in the row, each 0.024 x 0.72 um) and its supply pins as 18
shapes of each net on M6, read from R32's final DEF (HI1). The chip
reaches only the top's pins.

Clocks
------

``clk`` enters at the ``clk`` pin on the south edge at the west corner (x
2.988 um), where the chip's spine ends. It is the core clock, 1.25 GHz in
``func`` and 100 MHz in ``shift``. The block builds its own trunk from
the pin, on M6 in LVT clock buffers, to its centre and the rows
(Specification, section Clock tree). In the flat setup report of our own
check at SS (late arrivals, with derates) the root buffer's output comes
at 36.2 ps, the two trunk buffers' at 102.0 and 204.5 ps and the branch
buffer of rows 0 and 1 at 311.2 ps, where the specification's segment
budget puts the trunk's end at 230 ps and the branch buffers at 315 ps.
``axi_clk`` is ``clk`` passed by one clock gate in every other cycle, so
it runs at 625 MHz and shares its rising edges with ``clk``. The block
has no divider of its own.

The limits count from the ``clk`` pin: at most 595 ps of insertion on
``clk`` and 714 ps on ``axi_clk``, so that the chip can match the parser
and the marker on the same spine, and at most 100 ps of skew per domain
across both levels (50 ps at the top and 50 ps in each row). Our flat
check times both levels together, reads every sink midway between its
early and late arrival (so the derates drop out) and gives the same clock
figures in ``func`` and ``shift``. Sign-off reads the top alone, with the
rows as their timing views.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS
     - TT
     - FF
     - source
   * - ``clk`` insertion, latest sink of both levels
     - 595 ps
     - 589.4 ps (row 1)
     - 465.4 ps
     - 397.9 ps
     - own flat check
   * - ``clk`` earliest sink of both levels
     -
     - 531.8 ps (row 0)
     - 421.3 ps
     - 357.7 ps
     - own flat check
   * - ``clk`` mean arrival at the top's registers
     -
     - 561.4 ps
     - 447.0 ps
     - 381.3 ps
     - R119
   * - ``clk`` skew across both levels
     - 100 ps
     - 57.6 ps
     - 44.1 ps
     - 40.2 ps
     - own flat check
   * - ``clk`` skew at the top
     - 50 ps
     - 36.6 ps
     - 30.6 ps
     - 29.7 ps
     - own flat check
   * - ``clk`` skew inside each row
     - 50 ps
     - 32.9 to 33.0 ps
     - 26.6 ps
     - 24.9 ps
     - own flat check (the row alone 30.8 ps at SS, R76)
   * - ``clk`` port registers from their mean
     - 30 ps (sign-off 40)
     - 17.8 ps
     - 13.8 ps
     - 11.4 ps
     - R119
   * - ``axi_clk`` insertion
     - 714 ps
     - 561.4 ps
     - 451.8 ps
     - 388.8 ps
     - own flat check
   * - ``axi_clk`` mean arrival at the top's registers
     -
     - 557.0 ps
     - 448.1 ps
     - 385.2 ps
     - R119
   * - ``axi_clk`` skew
     - 100 ps (50 at the top)
     - 8.4 ps
     - 7.1 ps
     - 6.7 ps
     - own flat check
   * - ``axi_clk`` port registers from their mean
     - 30 ps (sign-off 80)
     - 4.3 ps
     - 3.7 ps
     - 3.5 ps
     - R119
   * - clock slew at register pins
     - 60 ps
     -
     - 47.1 ps at the top (``thr_rdata[1]``), 27.8 ps in the row
     -
     - R119, R76
   * - ``clk`` clock tree arcs of the top's Liberty view, min and max
       path, rise
     -
     - 509.7 and 583.1 ps
     - 405.9 and 462.3 ps
     - 346.0 and 397.4 ps
     - HO1 (see below)

At SS the clock sinks of the four rows have their mean arrival at 547.9,
572.5, 558.7 and 570.9 ps from row 0 to row 3, and the top's sinks run
from 543.6 to 580.2 ps with their mean at 561.4 ps (own flat check). The
insertion is set by row 1's latest sink, 5.6 ps inside its limit. The
top's earliest sink is ``verd_exact_reg`` (543.6 ps in R119) and its
latest ``gather_pkt_level_s12[15]`` (580.2 ps), a register of the gather
gate of rows 0 and 1.

The top has one use of useful skew (Specification, section Clock tree).
The gather gate of rows 0 and 1, ``u_row_bus.g_gather[0].u_gate_gather``,
takes one BUFx12 more in front of its clock pin in the repair after
routing (``useful_skew17150``, ``BUFx12_ASAP7_75t_L``, in R118's DEF,
HI1), so its 40 gather registers capture later than the registers around
them. The gate of rows 2 and 3 has none since commit cb72546. A probe of
R118's database at SS (record R115 to R119, section R118) puts the
registers of rows 0 and 1 at 577.8 to 580.2 ps, with +9.9 ps of setup on
their worst path in, and those of rows 2 and 3 at 571.1 to 574.0 ps, with
+14.6 ps.

Sign-off reads ``verd_exact_reg`` at 543.6 ps against a mean of 561.4 ps
at SS, 17.8 ps early, and no port register of the 173 on ``clk`` or the
82 on ``axi_clk`` over its limit (R119). The specification's 30 ps is
met at every corner. In ``shift`` the port registers of ``clk`` lie
within 17.7 ps of their mean at SS (sign-off limit 500 ps, R119).

The clock tree arcs of the top's Liberty view carry the latency of both
levels since HO1. The view is written with the rows linked as their
netlists, so its min and max paths are the earliest and the latest
register or macro clock pin of the block: at SS ``u_row0/key_s1[76]``
at 509.7 ps and a bank of row 1 at 583.1 ps on rise (552.4 and 627.8 ps
on fall). Each is the timer's early or late arrival without derates and
without a driver at the ``clk`` pin, so the chip adds its own driver's
delay. Our flat check reads 531.8 to 589.4 ps at SS. It takes each sink
midway between its early and late arrival, 7.9 ps inside the view's
figures at both ends, and drives the pin with the constraints' BUFx2,
which adds 13.8 ps to every sink (and the derates' midpoint 0.4 ps more).
At TT and FF the view gives 405.9 to 462.3 ps and 346.0 to 397.4 ps
against the flat check's 421.3 to 465.4 ps and 357.7 to 397.9 ps (HO3,
in the record HI1 to HI3 and HO1 to HO3).

R120's view, written with the rows as their timing views, had only the
latency to a row's clock pin on its min path (326.8 ps at SS), because
``write_timing_model`` leaves out a sink's own internal latency (R84).

Driving ``s_axi_aclken``
~~~~~~~~~~~~~~~~~~~~~~~~

``s_axi_aclken`` is the phase of the chip's divided AXI clock. It drives
the enable of the AXI clock gate (``u_clock_reset.axi_clock_gate``, an
``ICGx1_ASAP7_75t_L`` in R118), whose latch is open while ``clk`` is
low. When ``s_axi_aclken`` is high in cycle *n*, edge *n* is an
``axi_clk`` edge.

* Drive it from a register of the chip's divider on ``clk`` that is high
  in every other cycle, in the phase in which the fabric's divided clock
  rises at edge *n*. The fabric then launches and samples AXI4-Lite
  signals on the same edges as the block.
* It is timed as an input on ``clk``, at most 200 ps and at least 0 after
  the block's mean clock arrival. R119 reads +324.5 ps of setup and
  +67.4 ps of hold at SS at the gate's enable, and +21.1 ps of hold at FF
  (section Port budgets and slack).
* Keep it toggling through both resets, so that the AXI slave sees edges
  while its own reset is asserted.
* In ``shift`` mode ``test_mode`` opens the gate on every edge, and
  ``s_axi_aclken`` is not used.

Port budgets and slack
----------------------

The budgets count from the mean clock arrival at the block's registers
(the constraints name a register pin near that mean), with 24 ps of setup
and 10 ps of hold uncertainty and 5% derates. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output loads 10 fF. The minimum delay
outside is 0 everywhere. An input may therefore change, and an output be
sampled, no earlier than the block's mean clock arrival. The chip meets
that by clocking the parser, the marker and the fabric at the block's
insertion on the same spine.

The slack is that of the worst endpoint whose worst path starts or ends
at the port group, read by a script of our own from the slack of every
endpoint in R119's timing facts of each mode and corner (HI1, in the
record HI1 to HI3 and HO1 to HO3). Each cell gives SS, TT and FF in that order, in ps. A row without
a mode is read in ``func``.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside (max, min)
     - setup slack, SS, TT, FF
     - hold slack, SS, TT, FF
     - run
   * - ``desc_*``
     - ``clk``
     - input 320 ps, 0
     - 69.2, 190.0, 247.0
     - 66.4, 44.0, 31.9
     - R119
   * - ``verd_*``
     - ``clk``
     - output 400 ps, 0
     - 150.9, 218.1, 255.6
     - 133.4, 88.3, 62.1
     - R119
   * - ``s_axi_aclken``
     - ``clk``
     - input 200 ps, 0
     - 324.5, 396.6, 434.9
     - 67.4, 38.1, 21.1
     - R119
   * - AXI4-Lite inputs
     - ``axi_clk``
     - input 880 ps, 0
     - 97.0, 292.8, 386.9
     - 117.9, 77.0, 54.5 in ``func``; 57.4, 24.1, 6.3 in ``shift``
     - R119
   * - AXI4-Lite outputs
     - ``axi_clk``
     - output 880 ps, 0
     - 381.5, 482.6, 537.8
     - 119.7, 79.8, 56.0
     - R119
   * - ``rst_n``, ``s_axi_aresetn``
     -
     - 800 ps from the pin to the first synchronizer stage, no hold
     - 575.6, 624.1, 652.0
     -
     - R119
   * - ``scan_in`` in ``func``
     - ``clk``
     - input 300 ps, 0
     - 73.6, 197.4, 238.6
     - 53.2, 24.7, 9.0
     - R119
   * - ``scan_out`` in ``func``
     - ``clk``
     - output 300 ps, 0
     - 49.2, 172.7, 246.0
     - 129.2, 84.4, 58.9
     - R119
   * - ``scan_in`` in ``shift``
     - ``clk``, 10 ns
     - input 2,000 ps, 0
     - 7,574.2, 7,697.4, 7,738.6
     - 53.6, 24.8, 9.1
     - R119
   * - ``scan_out`` in ``shift``
     - ``clk``, 10 ns
     - output 2,000 ps, 0
     - 7,548.7, 7,672.7, 7,746.0
     - 128.7, 84.3, 58.8
     - R119

Every port group meets its budget in both modes at every corner (R119).
The closest setup at a functional port is ``desc_key[45]`` into
``u_desc_in.key_s1[45]``, 69.2 ps at SS, and at any port ``scan_out[24]``
from ``u_exact_table.g_encode[1].encoded[45]``, 49.2 ps in ``func``. The
closest hold is ``s_axi_awaddr[9]`` into
``u_axi_regs.registers.request_address[7]``, 6.3 ps in ``shift`` at FF,
which is also the top's worst hold. The shift mode counts these inputs
from ``clk``'s registers with an 880 ps budget. In ``func`` it is
``scan_in[28]`` into ``u_desc_in.g_key_delay[9].key_held[61]`` at 9.0 ps,
then ``desc_valid`` into the enable of ``u_desc_in.u_gate_s1`` at
31.9 ps.

The rows' budgets are internal to the block. Each row input and output is
registered at the row's edge, and the row's constraints give the top's
share of each path across the channel. Some inputs also reach a clock
gate's enable in the row: ``op_sweep`` and ``op_valid`` enable the row's
first gate, ``u_gate_s1``, behind the row's input hold buffers. Since
R111 the top is built against the row views of the abstract stage, which
give each input's setup and hold as tables over the pin slews and each
output a latest and an earliest arc, from the row timed with its derates
(record HM1 to HM4). R119 times the rows by these views and our flat
check times them as their netlists, and both meet (setup +7.5 and
+7.1 ps at SS). Every row pin has its own register at the top since the
synthesis of R115, so the path into row 3's ``op_valid`` that missed in
R116 is gone.

Power and IR drop
-----------------

The block is fed from bumps on M9 on a 40 um grid, each on the centre of
a strap of its net, in four rows centred on the die's height (56 points
for VDD and 56 for VSS in the analysis, R119). The drop ahead of the
bumps is the chip's. Static IR drop is at most 3% per rail, of which 2.4%
is the top's, from the bumps to each row's M6 pins, and 0.6% each row's.

Power is that of the bench's sustained workload at 1.25 Gpps, at TT with
extracted parasitics. Each row counts with its own run's power, and each
SRAM with its Liberty power plus 2.5 mW for a two-port and 1.5 mW for a
single-port macro. The SRAMs have only typical views, so both figures are
estimates. The activity comes from a run without cell delays, so glitch
power is left out.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
     - run
   * - block power at the workload
     -
     - 310.8 mW
     - R119
   * - of which the macros, the four rows included
     -
     - 277.9 mW
     - R119
   * - of which the four rows
     -
     - 233.1 mW (58.27 mW each)
     - R76
   * - of which the top's 8 SRAMs
     -
     - 44.8 mW, the macros' 277.9 mW less the rows' 233.1 mW (30.8 mW of
       it Liberty power in R119's instance report)
     - R119
   * - of which the top's clock, sequential and combinational cells
     -
     - 16.2, 10.4 and 6.3 mW
     - R119
   * - IR drop, VDD, at the top
     - 2.4%
     - 2.11% (14.7 mV), at ``u_exact_table.u_state_way1``
       (43.62, 18.048 um)
     - R119
   * - IR drop, VSS, at the top
     - 2.4%
     - 2.05% (14.3 mV), at ``u_exact_table.u_state_way0``
       (25.26, 17.664 um)
     - R119
   * - IR drop inside a row, VDD
     - 0.6%
     - 0.400% (2.8 mV), at a clock buffer of the row's registers
     - R76
   * - IR drop inside a row, VSS
     - 0.6%
     - 0.595% (4.16 mV), at a bank clock buffer
     - R76

The drops of the two levels add to at most 2.51% on VDD and 2.64% on VSS,
within the 3%. The top's worst points are at the exact table's two state
macros at the strip's west end, the same points that R107 found on R106.

Scan and test mode
------------------

The block has full scan with SDFH flops stitched by location, 35 chains
on ``scan_in[34:0]`` and ``scan_out[34:0]``. Chains 0 to 23 are the
rows' own, six each in row order (0 to 5 in ``u_row0``), and chains 24 to
34 are the top's. The kit's SDFH flops have only an inverted output, so a
chain passes a bit through unchanged or inverted, as the table gives. The
chain order is in the delivered netlist. The block has no memory test,
and the SRAMs are on no chain.

.. list-table::
   :header-rows: 1

   * - chains
     - flops in each
     - output
     - run
   * - 0, 1, 3, 4 of each row (0, 1, 3, 4, 6, 7, ... 22)
     - 225
     - inverted
     - HI3
   * - 2 and 5 of each row (2, 5, 8, ... 23)
     - 226
     - true
     - HI3
   * - 24, 27, 31
     - 652
     - true
     - HI3
   * - 25, 26, 28, 29, 30, 32, 33, 34
     - 653
     - inverted
     - HI3
   * - all 35
     - 12,588 (5,408 in the rows, 7,180 at the top)
     -
     - HI3

HI3 is the project's scan shift simulation on R118's final netlist with
R32's row netlist linked in (every chain flushed, measured and checked
with a random pattern): ``SCAN SHIFT PASS``, 35 chains with 12,588
flops of 12,588. The top's chains grew from 7,166 flops (R88's netlist)
to 7,180 when the row bus's registers were kept one for each row.

The test sequence:

1. Hold ``rst_n`` and ``s_axi_aresetn`` high. In test mode they bypass
   their synchronizers and reach every flop's reset logic, so they must
   not change during shift.
2. Set ``test_mode`` high. It bypasses both reset synchronizers and opens
   the AXI clock gate on every edge, so ``clk`` alone clocks every flop.
3. Set ``scan_en`` high and shift at 100 MHz, 653 cycles for the longest
   chain. Inputs change and outputs are sampled within the budgets above.
4. Take ``scan_en`` low for the capture cycles, with ``test_mode`` still
   high, then shift the response out while the next pattern goes in.
5. To leave test, take ``scan_en`` and ``test_mode`` low, then reset the
   block with both resets (below), because every flop holds a pattern.

Only ``func`` (``scan_en`` and ``test_mode`` low) and ``shift`` (both
high) are timed. A capture cycle, with ``test_mode`` high and
``scan_en`` low, is not a mode of the constraints and has not been
timed. Sign-off's equivalence check compares the netlists with
``scan_en`` low only, so it does not cover the chains (R119).

Resets
------

``rst_n`` resets the core and ``s_axi_aresetn`` the AXI slave. Both are
active low and asynchronous at the pins. The block synchronizes each in
assertion and in release, with two flops on ``clk`` for the core and two
on ``axi_clk`` for the slave. The rules for the chip:

* Hold each reset low for at least 16 ``clk`` cycles, with ``clk``
  running and ``s_axi_aclken`` toggling. A shorter reset may be missed.
* The wire from each pin to its first synchronizer stage is bounded by
  one ``clk`` cycle (800 ps), met with 575.6 ps to spare at SS (R119).
  No hold check applies.
* After ``rst_n`` rises the block clears its tables and sets
  STATUS.READY, within 150 cycles. Descriptors before then get no verdict,
  so the parser may send and the marker sees ``verd_valid`` low.
* The first AXI4-Lite transfer is accepted in the first ``axi_clk`` cycle
  after both resets have passed their synchronizers, at most 6 ``clk``
  cycles after the later reset pin rises.
* A core reset alone leaves the AXI slave running. It accepts no transfer
  until the core is out of reset, and a transfer that it had accepted
  ends with SLVERR.
* An AXI reset alone leaves policing running with its configuration.
* In ``test_mode`` the synchronizers are bypassed (above).

What each reset clears is in Interface, section Resets.

Revisions
---------

The block is delivered in three revisions: the base, the base with ECO
(a), and the base with both ECOs. Each ECO adds at most 150 cells and
moves at most 1% of the instances of each level. Macros, pins and clock
buffers stay, so the LEF outline and pins are the same in all three, and
new flops join existing clock leaves and scan chains (Specification,
section ECOs).

.. list-table::
   :header-rows: 1

   * - revision
     - function
     - what the chip sees
   * - base
     - as specified
     - a packet's byte charge is its ``desc_len``
   * - base with ECO (a)
     - the rows and the exact table charge the frame's length plus 8
       bytes of preamble and 12 of inter-frame gap, added to the charge
       ahead of the update's addend, outside the loop
     - byte levels rise by 20 more per packet, so byte thresholds and
       rates count line bytes; no port, register or budget changes
   * - base with both ECOs
     - ECO (a), and REFUSED at AXI4-Lite address 0x024: bits 7:0 a
       saturating count of the promotions refused with both ways full,
       bit 8 a sticky flag. It is read-only, and any write clears both
     - one register at an address that the other revisions read as zero
       with OKAY. A refusal in the cycle in which the clear takes effect
       is counted after it, so the register then reads 1 with the flag
       set

The physical changes, as the ECO notes and the runs of the ECO stage give
them:

* ECO (a) in the row adds one register, ``byte_charge_s7[14]``, on the
  ``clk_s7`` leaf of its neighbours, and the adder of the 20 bytes with
  the addend's upper bits: 117 cells added, 66 swept, 17 resized and none
  moved of 12,455 on R32's row (HE9, as R77). Its sign-off's frozen
  check finds the base's pins, outline and clock tree (HE9).
* ECO (a) at the top adds ``u_exact_table.length_s5[14]`` and
  ``length_s6[14]``, each on a clock leaf of its stage's gate, and the add
  of 20 to the length as it enters ``length_s5``: 150 cells added (two of
  them hold delay cells), 122 swept, 55 resized, none moved (HE25 on
  R118). 83 cells then take SLVT in the finish stage.
* ECO (b) changes only the top. It adds eleven registers (``refused``,
  ``select_refused``, ``refused_count[7:0]``, ``refused_flag``) on
  ungated leaves of the AXI4-Lite registers' clock, spliced into existing
  chains, with the count's increment and clear, the decode and the read
  select: 122 cells added (two hold delay cells and one slew buffer), 73
  swept, none moved (HE31 on HE25). 301 cells then take SLVT. Scan shift
  holds 12,605 flops in the 35 chains (12,594 in revision a, 12,588 in
  the base).
* Both top revisions are timed against revision (a)'s row views, and
  revision (b) keeps revision (a)'s rows. Pins, outline and clock tree
  are those of R118 in both (the frozen check of HE26 and HE32).

The row's revision (a) is signed off on R32's row: SIGNOFF PASS, 30
passed (R79 on R77, and HE9 again with the present ECO stage), and HE19
gives HE9's DEF and netlist byte for byte.

.. list-table::
   :header-rows: 1

   * - revision
     - run
     - verdict
     - setup at SS, hold
     - port skew, ``clk`` insertion (own flat check)
   * - base
     - R119 on R118
     - SIGNOFF OPEN, 28 passed, only the die area goal open
     - +7.5 ps, +6.3 ps
     - 17.8 ps, 589.4 ps
   * - a
     - HE26 on HE25
     - SIGNOFF OPEN, 29 passed, only the die area goal open
     - +4.6 ps, +7.2 ps
     - 17.8 ps, 590.9 ps
   * - b
     - HE32 on HE31
     - SIGNOFF OPEN, 29 passed, only the die area goal open
     - +4.7 ps, +4.1 ps
     - 18.1 ps, 590.9 ps

On R111, the base before SY4, both revisions had failed on that base's
own two misses (HE21 to HE24, record HE21 onward); those databases are
not the released base plus an ECO.

Delivered views
---------------

``make handoff`` writes the views of both levels from the final databases
of one revision, ``REVISION=base`` (the default), ``eco_a`` or ``eco_b``
(base with both ECOs), into ``build/handoff/LEVEL`` for the base and
``build/handoff/REVISION/LEVEL`` for an ECO. It stops with the name of
the first missing input and builds no database. ``SHA256SUMS`` in each
folder lists the views.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - the full layout, the rows' included in the top's
   * - ``LEVEL.lef``
     - outline, pins and obstructions. The top's cover each layer that it
       uses, but for a band of 1.08 um (its core margin, where no cell
       stands) along the west, east and south edges, where the pins are.
       In that band they are the top's own wires, vias and supply shapes,
       less the pins, so every pin is clear on its layer. The row's LEF is
       the abstract stage's, with which the top was built, with its
       obstructions from 0.5 um above the south edge
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing model at each corner, each written in a session with that
       corner alone and without the ports' driving cell, so that the
       reader adds its own driver. The row's ports carry the row's own
       timing with its derates: each input's setup and hold as a table
       over the clock pin's slew (10 to 60 ps) and the input's slew (5
       to 320 ps), each output two clock-to-output arcs over the clock
       pin's slew and the load, the latest and the earliest divided by
       the reader's 5% late and early derates (the early arc carries the
       condition ``clk`` only to keep the two apart). The top's is the
       model of ``write_timing_model`` with both levels timed together,
       the rows linked as their delivered netlists and SPEF, without
       derates, and with the AXI4-Lite registers timed on ``clk``
       through their clock gate, so its AXI4-Lite arcs stand against the
       ``clk`` pin (below)
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - final netlist without cells that have no signal pin, and with
       supply pins and every cell
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics of the final layout at each corner; the kit has one set
       of extraction rules, so the three carry the same values
   * - ``LEVEL.def``
     - the final placement and routing
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode as the final session reads them, with
       the reference pin of the port budgets resolved

The top's netlist and SPEF hold ``sketch_row`` as a cell. For flat timing
the chip reads both netlists and each row's SPEF with ``-path u_rowN``.
The constraints are in ps and fF, as the kit's Liberty. They name one
reference pin for every corner, the register nearest the mean arrival at
all three, where the sign-off sessions choose one for each corner. Their
source, with the reason for each exception, is ``constraints/``.

HO1 (``make THREADS=3 handoff`` at commit 56b05d3, on copies of the
databases that R120 read) wrote the 13 views of each level in 19 min 28
s, and both ``SHA256SUMS`` files check. Its inputs are the files that
R119 judged: R118's final database and GDS, the row's GDS, the row views
and the top's constraints have the sha256 that R119's report lists.
``make -n handoff`` listed only the hand-off targets, so no stage before
them ran. The top's views are of a design that is not signed off (R119,
the die area goal). Against R120, written by the stage before commit
56b05d3, HO1's GDS, DEF, netlists, SDC files and the row's Liberty views
have the same sha256 and its SPEF files differ only in their date line,
so HI1's reading below holds for them. HO1 changed the top's LEF, the
row's LEF and the top's Liberty views, which HO2 and HO3 read (below).

The ECO revisions' views were written the same way at commit 8ed8c19
(the stage of HO1): HO4 (``make THREADS=3 REVISION=eco_a handoff``) in
20 min, and HO5 (``REVISION=eco_b``) in 29 min. Both top GDS files are the files that their sign-off
runs judged (HE26, HE32: same sha256), as are the row's of revision a
(HE9). Beyond that sha256 and the ``SHA256SUMS`` check, the views of the
revisions were not read against their databases.

In HI1 we read every view of R120 against what R118's build and sign-off
wrote or read, file against file, with small scripts of our own (not
project checks):

.. list-table::
   :header-rows: 1

   * - view
     - compared with
     - result
   * - GDS, both levels
     - the GDS files in R119's inputs
     - the same sha256 (30717a4e... at the top, d5b25307... in the row,
       the one that R76 judged)
   * - DEF, both levels
     - the final DEF of R118 and of R32's row
     - equal byte for byte
   * - LEF, top
     - R118's final DEF
     - the same 337 pins (335 signal, ``VDD``, ``VSS``) with the same
       direction, use, layer and shapes, every position equal, and the
       same outline (571.104 x 142.83 um). R120's obstructions covered M1
       to M9 and the threshold-voltage implant layers from (0, 0) to
       (571.104, 141.877), so they also covered every signal pin. HO1's
       have the same pins and outline (HO2, below)
   * - LEF, row
     - R32's final DEF, and the row's LEF of the abstract stage that
       R118's flow and R119 read
     - the same 303 pins, directions, layers and shapes as the DEF.
       R120's LEF was written from the final database, with obstructions
       from the south edge to 96.365 um, where the abstract stage's start
       0.5 um above the edge and end at 96.143 um. HO1's is the abstract
       stage's LEF (same sha256)
   * - netlist without supplies, top
     - R118's database (cell count by master, own OpenROAD session) and
       the netlist that R119 wrote
     - 39,883 instances (39,871 cells, 8 SRAMs and 4 rows) of 144
       masters, the database's 537,751 less its 497,868 fill and tap
       cells and every other master's count equal; equal byte for byte
       to R119's
   * - netlist without supplies, row
     - R32's database and the netlist that R76 wrote
     - 12,420 instances (12,404 cells and 16 banks), the database's
       203,793 less its fill and tap cells; equal byte for byte to R76's
   * - netlist with supplies, both levels
     - the databases
     - every instance, 537,751 and 203,793, and the same count of every
       master
   * - SPEF, both levels
     - the final SPEF of R118 and of R32's row
     - equal but for the date line, at every corner; 40,886 nets at the
       top, the loaded nets that R119's parasitics check counts, and
       13,647 in the row, the row DEF's nets
   * - Liberty, row
     - the row views of the abstract stage, which R118's flow and R119
       timed the top with
     - the same sha256 at SS, TT and FF. Every one of the 301 signal
       pins is present with its DEF direction, and every pin but
       ``scan_en`` (constant in both modes) has its arcs: setup and hold
       on ``clk`` at each input, a clock-to-output arc at each output,
       and the clock tree arcs at ``clk``
   * - Liberty, top
     - R118's pins, and the timing of R118 in our own sessions (HI2)
     - every one of the 335 signal pins present at SS, TT and FF with its
       DEF direction. Inputs ``desc_*``, ``s_axi_aclken`` and
       ``scan_in`` have setup and hold on ``clk``, ``rst_n`` setup only,
       and ``verd_*`` and ``scan_out`` a clock-to-output arc. In R120 the
       65 AXI4-Lite inputs, the 41 AXI4-Lite outputs and
       ``s_axi_aresetn`` had no arc at all, and the clock tree arcs left
       out the rows' own latency. ``scan_en`` and ``test_mode``, which
       are constant in each mode, have no arc. HO1's views are read in
       HO3 (below)
   * - SDC, both levels, each mode
     - the constraints that R119 and R76 read, as each sign-off session
       wrote them out at each corner
     - the same commands line for line, once sign-off's ns are taken as
       ps, but for the reference pin, which is one for all corners here
       and one for each corner there, and the macro derates, which are
       written here once for each corner loaded. At the top the
       reference pin
       (``u_exact_table.free_pkt_carry_s4[19]`` on ``clk``,
       ``s_axi_rdata[21]_reg`` on ``axi_clk``) is within 0.4 ps of
       sign-off's at every corner, in the row (``hash_seed[60]``) within
       0.3 ps

HO2 and HO3 read HO1's changed views with one-off scripts of our own:

.. list-table::
   :header-rows: 1

   * - view
     - compared with
     - result
   * - LEF, top
     - R118's final GDS, in the 1.08 um band along the west, east and
       south edges (KLayout)
     - every drawn shape of M1 to M9 in the band (1,428) lies in an
       obstruction of its layer or in a pin, and no obstruction overlaps
       a signal pin. The band is left 98.4% to 100% free by layer. R120's
       LEF covered the same shapes and all 335 pins
   * - LEF, row
     - R32's final GDS
     - no drawn shape in the 0.5 um band along the south edge. The M5
       obstructions cover the upper 0.22 um of each 0.72 um pin, where
       the row's wires join it. The routed row's M2 to M4 wires reach
       96.365 um, above the obstructions' 96.143 um, which come from the
       placed row. The top routes no signal above y = 45.085 um (R118's
       DEF), on the rows' pins, so it never comes near the rows' north
       edges
   * - Liberty, top
     - R120's views, and flat sessions of HO1's netlists and SPEF with
       the sign-off constraints, without derates, uncertainty and driver
     - ``desc_*``, ``verd_*``, ``s_axi_aclken`` and ``rst_n`` equal
       R120's to 0.00001 ps at every corner. 57 AXI4-Lite inputs have
       setup and hold and 39 outputs a clock-to-output arc on ``clk``,
       and ``s_axi_aresetn`` has setup, as ``rst_n``. The eight inputs
       without an arc (``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``,
       ``s_axi_wstrb[3:0]``) drive nothing, and ``s_axi_bresp[0]`` and
       ``s_axi_rresp[0]`` are tied low. Each AXI4-Lite arc equals the
       session's figure against ``axi_clk`` plus the arrival of ``clk``
       at the AXI clock gate's output (469.7 ps early for setup, 481.7 ps
       late for hold and outputs at SS), to 0.002 ps. ``scan_in`` and
       ``scan_out`` of the rows' chains moved by up to 18.9 and 1.4 ps at
       SS, since the rows are now timed as cells without derates where
       R120 took the row views' derated tables. The clock tree arcs are
       the block's earliest and latest sink (section Clocks)

The top's view times the AXI4-Lite ports against the ``clk`` pin,
because a timing model can hold a clock only at a port. These ports are
launched and sampled only on ``axi_clk`` edges, every other ``clk`` edge
as ``s_axi_aclken`` selects it, as the block's constraints give them. A
chip that times the fabric on its divided clock against this view gives
these ports two ``clk`` cycles for setup and the launching edge for hold
(``set_multicycle_path -setup 2`` and ``-hold 1``, at the end for the
inputs and at the start for the outputs). Without it the view is one
``clk`` cycle pessimistic on setup.

Against the project's source constraints the views are the same
constraints resolved: each port list is written out port by port, each
budget's reference (the mean arrival, found by a command of the sign-off
kit) is a named register pin, and the derates on the SRAMs name each
macro's library cell.

What was not compared:

* The top's Liberty arcs number for number with R119's slack. We read
  one input at SS: the view lets ``desc_key[45]`` fall as late as
  248.6 ps after the edge at the ``clk`` pin, where the same path in our
  own session with the block's driving cell, derates and uncertainty
  allows 189.5 ps (HI2). The difference is about the 24 ps of
  uncertainty and the 5% derates on this path's clock and data (about
  40 ps), so the view appears to carry neither. We did not check this
  further. HO3 held the AXI4-Lite arcs to the same clocking without
  derates and uncertainty only.
* The top's views in a chip-level session: no chip route against the
  LEF and no chip timing with the Liberty views. The row's SDC read back
  alone against the row's sign-off slack on R32's row (on R22's row
  setup and hold came within 0.3 ps) was not run either.
* The GDS against the DEF beyond its sha256: R119's DRC and LVS read
  this GDS against R118's database.

The kit's clock gates carry a condition on their falling clock arc, so
under the ``shift`` mode's case analysis the timer passes no clock through
a gate and leaves the gated registers untimed. We time ``shift`` with
copies of the kit's sequential Liberty without that condition (the rule
in ``flow/signoff.mk``), and the chip's own timing of the netlists needs
the same.

Software after reset
--------------------

After a core reset, or both resets, every register holds its reset value,
and software sets the block up in this order. After an AXI reset alone the
configuration stays as it was.

1. Wait for STATUS.READY. A threshold command before then is refused with
   SLVERR. Other registers can be written as soon as the slave accepts
   transfers.
2. Write a different 160-bit seed into each row (SEED, five words a row).
   Every row resets to the same seed, so until then the four rows index
   alike and the sketch is no better than one row.
3. Set TICK_LEN. The rates are in bytes and packets per tick, so one byte
   per tick is 10 / TICK_LEN Gb/s (80 Mb/s at the reset value of 125). The
   sweep keeps up at full line rate only with at least 21 cycles a tick.
4. Write RATE for every class in use. At reset every rate is 0, so the
   buckets never drain.
5. Set FREE_RATE, the drain at which a paused exact entry's debt counts
   as paid (Specification, section Freeing exact entries).
6. Write the committed and peak thresholds of each class through
   THR_ADDR, THR_WDATA and THR_CMD, and wait for THR_BUSY to fall between
   commands. Set them after the rates, because with rates at 0 every
   bucket only fills.
7. Clear ECC_CORR, ECC_UNCORR, PROMOTED and SWEEP_BACKLOG.

A configuration write during traffic takes effect within 8 cycles of its
response (Interface, section Configuration during traffic). In service,
software watches SWEEP_BACKLOG and the error and promotion counters.

Open items
----------

Each item below is open on R118, the base that is handed off. The die
area and the top's utilization stand in the project's pending list and
the rest in its run records, except the views' item, which we read in
HI1 to HI3 and HO1 to HO3. The top of R115 closed R116's two sign-off
misses (setup at row 3's ``op_valid`` and port skew), and R118 closed
R117's flat clock misses (insertion and the top's skew).

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - figure
     - run
   * - sign-off of the top
     - SIGNOFF PASS
     - SIGNOFF OPEN, 28 passed, only the die area goal open
     - R119
   * - die area
     - 72,200 um²
     - 81,571 um² (least die with the upright 33.6 um macros 78,795 um²
       at 4.14:1, R41)
     - R119
   * - top utilization, die less the rows
     - 50%
     - 32.3% routed (design review DR-6)
     - own script on R119's folder
   * - the top's views at chip level
     - routed and timed by the chip
     - not tried. HO1 fixed R120's three faults (obstructions over every
       pin, no AXI4-Lite arc, clock tree arcs without the rows' trees),
       and HO2 and HO3 read the new LEF against the GDS and the Liberty
       views against our own flat sessions only. The view's AXI4-Lite
       arcs stand against every ``clk`` edge and need the chip's
       two-cycle setup (section Delivered views)
     - HO1 to HO3
   * - IR drop inside a row, VSS
     - 0.6%
     - 0.595% (passes, at a bank clock buffer in a 5.8 um gap fed by one
       via stack)
     - R76
   * - capture cycle (``test_mode`` high, ``scan_en`` low)
     - timed
     - not timed
     -
   * - ECO (a) at the top
     - signed off
     - not run on R118; on R111 SIGNOFF FAIL (section Revisions)
     - HE21, HE22
   * - ECO (b)
     - signed off
     - not run on R118; on R111 SIGNOFF FAIL (section Revisions)
     - HE23, HE24
   * - ``make signoff`` from a clean checkout
     - runs and gives R118's database
     - not run. R115 ran its stages up to global route at 6 threads and
       the rest at 10; the Makefile now runs the top's stages at those
       counts, but whether the result depends on them has not been
       checked
     - R115

Items of the flow, the bench and the design that change nothing at the
block's boundary are open too:

* The tree stage and the global route stage repair hold against an
  estimated clock that puts the descriptor's registers later than the
  routed tree does, so they add hold cells on the descriptor's inputs that
  the repair after routing takes out again (R102 to R106). The estimate
  is unchanged.
* The repair stage's comment on the gap between the flow's views and
  sign-off at the descriptor's inputs says up to 10 ps, where R103 read
  about 13 ps. It stays as it is, since the stage's text is an input of
  R118's database.
* The route stage writes its database before its parasitics check, so
  make deletes a failed route. The fix changes an input of the row's
  stages and waits for the row's next rebuild, as does moving the top's
  clock procs into ``flow/lib/clocks.tcl``.
* The repair after routing sets the clock nets' non-default rule (double
  spacing) aside while it routes, so the clock nets that it routes again,
  the useful-skew net among them, have none. Not measured.
* The row's timing views are of the ``func`` mode. The top's ``shift``
  mode reads them too, and the row's own shift timing was not compared
  with them. ``scan_en`` is constant in every mode and keeps no arc
  (record HM1 to HM4).
* The row's delivered LEF is the abstract stage's, which the top's flow
  and sign-off read. It was written from the placed row, and the routed
  row's M2 to M4 wires reach 0.222 um above its obstructions, at its north
  edge, where the top routes nothing (HO2). The chip places only the
  top, whose GDS holds the rows.
* The top's timing model is written by the standalone timer, which keeps
  a constraint's output load in its clock-to-output arcs, so its session
  reads the constraints without ``set_load`` (record HI1 to HI3 and HO1
  to HO3). The row's view is still written in OpenROAD from the row's own
  database.
* ECO (b)'s bench prints where a refusal racing a REFUSED clear is
  counted, since the Interface document does not give the cycle in which
  a clear acts.
* Mutants: in the base row a bank read gate's enable stuck at 1 survives
  and changes only power (R76). At the top ``exact_product.sv`` line 15
  survives in every revision and cannot change a free decision (29 of 30
  caught, R119).
* The first synthesis gave 65,350 cells where the plan had 102,000, and
  ``BUCKETS`` stays 2,048 (Specification, section Sizes from the first
  synthesis).
* A double error in an invalid exact way makes that way valid with
  saturated levels, so a stale key can stay red until a flush
  (Specification, section Errors).
* The row's error injection fields feed only row word 5's read data,
  which the top never reads. An injection shows at the top in ECC_CORR
  and ECC_UNCORR.
