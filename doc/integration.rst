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

The figures in these notes are of R121 and its revisions, whose
register file starts a flush for a FLUSH written before READY. Main's
make now builds the base with that write ignored, as the Interface
says (R126, whose top is not yet routed). Its views have not been
written and these notes have not been read against it. Its ports are
R121's, at the same positions: the floorplan script fixes them, and
``clk``, ``rst_n``, ``desc_valid``, ``s_axi_aclken`` and
``s_axi_aresetn`` were read in R126's placed DEF.

R121 is R32's row, and the top from R115's floorplan with its placement
and clock tree stages through the flow's session launcher, routed again
in R121 and repaired after routing at commit 33642d4. Its figures come
from these runs:

* R124, sign-off of R121's databases.
* The project's checks on R124's folder: flat timing and clock checks in
  ``func`` and ``shift`` at SS, TT and FF (record R121 and R124).
* R125, ``make THREADS=1 handoff`` on R121's top and R32's row.
* HI4 to HI7, our readings on R121: its pins against these notes' table
  and R118's DEF, the port slack of each interface group from R124's
  timing facts, the scan shift simulation of R121's netlist, and R125's
  views against R121 and R124 (record HI4 to HI8).
* For the revisions on R121: HE33 to HE36 (ECO stage and sign-off of
  each), our flat check on HE34's and HE36's folders, HO6 and HO7 (their
  hand-off views) and HI8, our reading of those views.

The earlier base R118 (sign-off R119, views R120 and HO1) can no longer
be built from main. Where a figure below is still R118's, it says so.

The row is R32's, unchanged since its sign-off R76, and its figures are
those of R76. They still hold for R121, because R121 places that row
unchanged: the row's GDS that R124 judged is the one that R76 judged
(sha256 d5b25307...), the row's final DEF, database and netlist in R121's
build are the files of R118's build (same sha256, HI4), and R124's levels
check reads R76's SIGNOFF PASS. Readings of the row alone that were made
on R32's files for R118 (HI1, HO2) still hold for that reason.

**The top is not signed off.** R124 gives SIGNOFF OPEN, 29 passed, with
only the die area goal open (81,571 um² against 72,200 um², section Open
items). Our flat check on R124 also misses ``clk`` insertion by 2.2 ps at
SS (section Clocks). The row is signed off (R76, SIGNOFF PASS, 27
passed).

.. list-table::
   :header-rows: 1

   * - item
     - R121
     - run
   * - setup, hold
     - +4.1 ps at SS (``u_row0/res_byte_level[1]`` to
       ``gather_byte_level_s12[6]``), +4.6 ps at FF in ``shift``
       (+4.8 ps in ``func``); flat +4.3 ps at SS, +2.6 ps at FF in
       ``shift`` (+4.1 ps in ``func``)
     - R124; flat check on R124
   * - ``clk`` insertion, skew
     - 597.2 ps at SS (row 1, 2.2 ps over the 595 ps), 472.8 at TT,
       403.0 at FF; 49.8 ps at the top, 56.9 ps across the levels
     - flat check on R124
   * - ``axi_clk`` insertion, skew
     - 568.5 ps at SS, 8.2 ps
     - flat check on R124
   * - port registers from their mean
     - 22.4 ps on ``clk`` at SS, 4.2 ps on ``axi_clk``
     - R124
   * - power, IR drop
     - 310.8 mW at the workload, 2.11% on VDD and 2.05% on VSS
     - R124
   * - cells
     - 39,871 placed at the top, 7,180 flops; 12,404 in each row, 1,352
       flops
     - R124, R76
   * - scan shift
     - 35 chains with 12,588 flops, passes
     - HI6

The verdict comes 16 cycles after its descriptor (Interface, section
Descriptor and verdict). The die is 571.104 x 142.83 um with 138.24 x
97.2 um rows (Specification, section Outline with the re-shaped row). The
block has 35 scan chains on ``scan_in[34:0]`` and ``scan_out[34:0]``,
chains 24 to 34 being the top's.

Outline and pins
----------------

The block is 571.104 x 142.83 um (81,571 um², R124). Its four
``sketch_row`` partitions sit along the north and its own logic and
macros in a strip along the south (Specification, section Floorplan).
Signals use M1 to M7 at the top and M1 to M6 in the rows (sign-off finds
no net above M7 and no wire on M8 or M9, R124). M8 and M9 carry only
power, so the chip routes nothing over the block.

Every signal pin is 0.024 x 0.24 um on a 0.192 um pitch, at the die edge.
The positions below are pin centres read from R121's final DEF (HI4).
Every one of the 337 pins, supplies included, has the same direction,
layer, shapes and position as in R118's final DEF, and the die is the
same, so these are the positions that these notes gave for R64, R106
and R118. The delivered LEF has the same 335 signal pins with the same
layers and shapes (HI7, section Delivered views).

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position (um), R121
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
shapes of each net on M6, read from R32's final DEF for R118 (HI1). R121
places the same row (its final DEF has the same sha256, HI4). The chip
reaches only the top's pins.

Clocks
------

``clk`` enters at the ``clk`` pin on the south edge at the west corner (x
2.988 um), where the chip's spine ends. It is the core clock, 1.25 GHz in
``func`` and 100 MHz in ``shift``. The block builds its own trunk from
the pin, on M6 in LVT clock buffers, to its centre and the rows
(Specification, section Clock tree). In the flat setup report of the
project's check on R124 at SS (late arrivals, with derates) the root
buffer's output comes at 36.1 ps, the two trunk buffers' at 101.5 and
203.4 ps and the branch buffers at 320.3 ps (rows 0 and 1) and 318.8 ps
(rows 2 and 3), where the specification's segment budget puts the
trunk's end at 230 ps and the branch buffers at 315 ps. On R118 the
branch of rows 0 and 1 came at 311.2 ps.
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
rows as their timing views. The figures below are R121's, from R124 and
from the project's flat check on R124's folder.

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
     - 597.2 ps (row 1), **misses by 2.2 ps**
     - 472.8 ps
     - 403.0 ps
     - flat check on R124
   * - ``clk`` earliest sink of both levels
     -
     - 540.3 ps (row 0)
     - 429.5 ps
     - 365.7 ps
     - flat check on R124
   * - ``clk`` mean arrival at the top's registers
     -
     - 566.0 ps
     - 451.6 ps
     - 385.9 ps
     - R124
   * - ``clk`` skew across both levels
     - 100 ps
     - 56.9 ps
     - 43.3 ps
     - 37.3 ps
     - flat check on R124
   * - ``clk`` skew at the top
     - 50 ps
     - 49.8 ps
     - 36.0 ps
     - 30.9 ps
     - flat check on R124
   * - ``clk`` skew inside each row
     - 50 ps
     - 32.9 to 33.0 ps
     - 26.6 ps
     - 24.9 ps
     - flat check on R124 (the row alone 30.8 ps at SS, R76)
   * - ``clk`` port registers from their mean
     - 30 ps (sign-off 40)
     - 22.4 ps
     - 18.1 ps
     - 15.3 ps
     - R124
   * - ``axi_clk`` insertion
     - 714 ps
     - 568.5 ps
     - 458.7 ps
     - 395.5 ps
     - flat check on R124
   * - ``axi_clk`` mean arrival at the top's registers
     -
     - 564.2 ps
     - 455.1 ps
     - 392.1 ps
     - R124
   * - ``axi_clk`` skew
     - 100 ps (50 at the top)
     - 8.2 ps
     - 7.0 ps
     - 6.6 ps
     - flat check on R124
   * - ``axi_clk`` port registers from their mean
     - 30 ps (sign-off 80)
     - 4.2 ps
     - 3.6 ps
     - 3.4 ps
     - R124
   * - clock slew at register pins
     - 60 ps
     -
     - 47.3 ps at the top (``thr_rdata[1]``), 27.8 ps in the row
     -
     - R124, R76
   * - ``clk`` clock tree arcs of the top's Liberty view, min and max
       path, rise
     -
     - 518.2 and 590.8 ps
     - 414.1 and 469.6 ps
     - 354.0 and 401.3 ps
     - R125, HI7 (see below)

At SS the clock sinks of the four rows have their mean arrival at 556.4,
580.3, 558.7 and 570.9 ps from row 0 to row 3, and the top's sinks run
from 543.6 to 593.4 ps with their mean at 566.0 ps (flat check on R124).
The insertion is set by row 1's latest sink, 597.2 ps, 2.2 ps over its
limit. This is a listed miss (section Open items). Row 1's flops come
about 24 ps after row 0's because the top's tree reaches row 1's clock
pin that much later: in the flat reports of R124 row 1's pad buffer
(``clock_row_pad9085``) is a BUFx2 where row 0's is a BUFx12f. Its
output comes at 392.8 ps against 373.8 ps, and the row's first tree
buffer at 428.1 ps against 402.4 ps (late arrivals at SS). R118 had
the same pad cells and row 1 as far behind row 0 (means 547.9 and 572.5
ps). Rows 0 and 1 are about 8 ps later in R121 than in R118, as is
their branch buffer, while rows 2 and 3 have the same means as in R118.
The top's earliest sink is ``verd_exact_reg`` (543.6 ps) and its latest
``gather_pkt_level_s12[15]`` (593.4 ps), a register of the gather gate of
rows 0 and 1 (R124).

The top has one use of useful skew (Specification, section Clock tree).
The gather gate of rows 0 and 1, ``u_row_bus.g_gather[0].u_gate_gather``,
takes one BUFx12 more in front of its clock pin in the repair after
routing (``useful_skew17148``, ``BUFx12_ASAP7_75t_R`` in R121's DEF, HI4;
the RVT cell since commit 33642d4), so its 40 gather registers capture
later than the registers around them. The gate of rows 2 and 3 has none
since commit cb72546. R124's clock arrivals at SS put the registers of
rows 0 and 1 at 590.9 to 593.4 ps, with +4.1 ps of setup on their worst
path in (the block's worst path), and those of rows 2 and 3 at 570.8 to
573.6 ps, with +14.9 ps (HI5).

Sign-off reads ``verd_exact_reg`` at 543.6 ps against a mean of 566.0 ps
at SS, 22.4 ps early, and no port register of the 173 on ``clk`` or the
82 on ``axi_clk`` over its limit (R124). The specification's 30 ps is
met at every corner. In ``shift`` the port registers of ``clk`` lie
within 22.4 ps of their mean at SS (sign-off limit 500 ps, R124).

The clock tree arcs of the top's Liberty view carry the latency of both
levels. The view is written with the rows linked as their netlists, so
its min and max paths are the earliest and the latest register or macro
clock pin of the block: at SS 518.2 and 590.8 ps on rise (561.7 and
636.4 ps on fall) in R125's view (HI7). Each is the timer's early or late
arrival without derates and without a driver at the ``clk`` pin, so the
chip adds its own driver's delay. Our flat check on R124 reads 540.3 to
597.2 ps at SS. It takes each sink midway between its early and late
arrival and drives the pin with the constraints' BUFx2, which puts it
22.1 ps above the view's min path and 6.4 ps above its max path, where
on R118 the same comparison gave 22.1 and 6.3 ps (HO3). At TT and FF the
view gives 414.1 to 469.6 ps and 354.0 to 401.3 ps against the flat
check's 429.5 to 472.8 ps and 365.7 to 403.0 ps, the same offsets as on
R118 within 1.2 ps. We did not run HO3's flat sessions on R125's views,
so which sinks the view's paths end at was not read on R121.

R120's view of R118, written with the rows as their timing views, had
only the latency to a row's clock pin on its min path (326.8 ps at SS),
because ``write_timing_model`` leaves out a sink's own internal latency
(R84). The hand-off stage has written the top's view with the rows as
netlists since HO1.

Driving ``s_axi_aclken``
~~~~~~~~~~~~~~~~~~~~~~~~

``s_axi_aclken`` is the phase of the chip's divided AXI clock. It drives
the enable of the AXI clock gate (``u_clock_reset.axi_clock_gate``, an
``ICGx1_ASAP7_75t_L`` in R121's DEF, HI4), whose latch is open while
``clk`` is low. When ``s_axi_aclken`` is high in cycle *n*, edge *n* is
an ``axi_clk`` edge.

* Drive it from a register of the chip's divider on ``clk`` that is high
  in every other cycle, in the phase in which the fabric's divided clock
  rises at edge *n*. The fabric then launches and samples AXI4-Lite
  signals on the same edges as the block.
* It is timed as an input on ``clk``, at most 200 ps and at least 0 after
  the block's mean clock arrival. R124 reads +327.0 ps of setup and
  +65.1 ps of hold at SS at the gate's enable, and +18.8 ps of hold at FF
  (HI5, section Port budgets and slack).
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
endpoint in R124's timing facts of each mode and corner (HI5, in the
record HI4 to HI8). The same script on R119's facts gives every figure
that these notes gave for R118. Each cell gives SS, TT and FF in that
order, in ps. A row without a mode is read in ``func``.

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
     - 71.8, 191.3, 246.2
     - 66.3, 42.9, 31.2
     - R124
   * - ``verd_*``
     - ``clk``
     - output 400 ps, 0
     - 153.5, 222.6, 259.4
     - 127.8, 83.8, 57.4
     - R124
   * - ``s_axi_aclken``
     - ``clk``
     - input 200 ps, 0
     - 327.0, 398.4, 437.1
     - 65.1, 35.3, 18.8
     - R124
   * - AXI4-Lite inputs
     - ``axi_clk``
     - input 880 ps, 0
     - 96.0, 291.5, 385.0
     - 123.1, 80.0, 55.7 in ``func``; 58.3, 24.4, 5.0 in ``shift``
     - R124
   * - AXI4-Lite outputs
     - ``axi_clk``
     - output 880 ps, 0
     - 383.0, 481.9, 537.3
     - 119.8, 79.8, 56.1
     - R124
   * - ``rst_n``, ``s_axi_aresetn``
     -
     - 800 ps from the pin to the first synchronizer stage, no hold
     - 575.5, 624.0, 651.9
     -
     - R124
   * - ``scan_in`` in ``func``
     - ``clk``
     - input 300 ps, 0
     - 67.5, 197.5, 244.0
     - 48.1, 19.8, 4.8
     - R124
   * - ``scan_out`` in ``func``
     - ``clk``
     - output 300 ps, 0
     - 43.8, 167.6, 240.3
     - 132.2, 87.8, 61.7
     - R124
   * - ``scan_in`` in ``shift``
     - ``clk``, 10 ns
     - input 2,000 ps, 0
     - 7,566.2, 7,697.6, 7,743.7
     - 46.8, 20.0, 4.6
     - R124
   * - ``scan_out`` in ``shift``
     - ``clk``, 10 ns
     - output 2,000 ps, 0
     - 7,545.0, 7,667.6, 7,740.7
     - 133.5, 87.6, 61.8
     - R124

Every port group meets its budget in both modes at every corner (R124).
The closest setup at a functional port is ``desc_key[54]`` into
``u_desc_in.key_s1[54]``, 71.8 ps at SS, and at any port ``scan_out[24]``
from ``u_exact_table.g_encode[1].encoded[45]``, 43.8 ps in ``func``. The
closest hold is ``scan_in[28]`` into
``u_desc_in.g_key_delay[9].key_held[61]``, 4.6 ps in ``shift`` at FF
(4.8 ps in ``func``), which is also the top's worst hold. The closest at
a functional port is ``s_axi_wdata[1]`` into
``u_axi_regs.registers.request_wdata[1]``, 5.0 ps in ``shift`` at FF,
where the shift mode counts these inputs from ``clk``'s registers with
an 880 ps budget. In ``func`` it is ``s_axi_aclken`` into the AXI clock
gate's enable at 18.8 ps, then ``desc_valid`` into the enable of
``u_desc_in.u_gate_s1`` at 31.2 ps. Against R118 (R119) the scan ports
lost 5.4 to 6.1 ps of setup at SS and the other groups moved by less
than 3 ps. On R118 the closest hold was ``s_axi_awaddr[9]`` at 6.3 ps in
``shift`` at FF.

The rows' budgets are internal to the block. Each row input and output is
registered at the row's edge, and the row's constraints give the top's
share of each path across the channel. Some inputs also reach a clock
gate's enable in the row: ``op_sweep`` and ``op_valid`` enable the row's
first gate, ``u_gate_s1``, behind the row's input hold buffers. Since
R111 the top is built against the row views of the abstract stage, which
give each input's setup and hold as tables over the pin slews and each
output a latest and an earliest arc, from the row timed with its derates
(record HM1 to HM4). R124 times the rows by these views and our flat
check times them as their netlists, and both meet (setup +4.1 and
+4.3 ps at SS). The project's check of the row views against the row's
own timing finds no port of the views optimistic at any corner (worst
0.0 ps, on R124's folder). Every row pin has its own register at the top
since the synthesis of R115, so the path into row 3's ``op_valid`` that
missed in R116 is gone.

Power and IR drop
-----------------

The block is fed from bumps on M9 on a 40 um grid, each on the centre of
a strap of its net, in four rows centred on the die's height (56 points
for VDD and 56 for VSS in the analysis, R124). The drop ahead of the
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
     - R124
   * - of which the macros, the four rows included
     -
     - 277.9 mW
     - R124
   * - of which the four rows
     -
     - 233.1 mW (58.27 mW each)
     - R76
   * - of which the top's 8 SRAMs
     -
     - 44.8 mW, the macros' 277.9 mW less the rows' 233.1 mW (30.8 mW of
       it Liberty power in R124's instance report)
     - R124
   * - of which the top's clock, sequential and combinational cells
     -
     - 16.2, 10.4 and 6.3 mW
     - R124
   * - IR drop, VDD, at the top
     - 2.4%
     - 2.11% (14.7 mV), at ``u_exact_table.u_state_way1``
       (43.62, 18.048 um)
     - R124
   * - IR drop, VSS, at the top
     - 2.4%
     - 2.05% (14.3 mV), at ``u_exact_table.u_state_way0``
       (25.26, 17.664 um)
     - R124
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
macros at the strip's west end, the same points and the same figures as
on R118 (R119) and the same points as on R106 (R107).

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
     - HI6
   * - 2 and 5 of each row (2, 5, 8, ... 23)
     - 226
     - true
     - HI6
   * - 24, 27, 31
     - 652
     - true
     - HI6
   * - 25, 26, 28, 29, 30, 32, 33, 34
     - 653
     - inverted
     - HI6
   * - all 35
     - 12,588 (5,408 in the rows, 7,180 at the top)
     -
     - HI6

HI6 is the project's scan shift simulation on R121's final netlist with
R32's row netlist linked in (every chain flushed, measured and checked
with a random pattern): ``SCAN SHIFT PASS``, 35 chains with 12,588
flops of 12,588, every chain of the same length and output as on R118
(HI3). The top's chains grew from 7,166 flops (R88's netlist) to 7,180
when the row bus's registers were kept one for each row. The revisions'
chains are in section Revisions.

The test sequence:

1. Hold ``rst_n`` and ``s_axi_aresetn`` high. In test mode they bypass
   their synchronizers and reach every flop's reset logic, so they must
   not change during shift.
2. Set ``test_mode`` high. It bypasses both reset synchronizers and opens
   the AXI clock gate on every edge, so ``clk`` alone clocks every flop.
3. Set ``scan_en`` high and shift at 100 MHz, 653 cycles for the longest
   chain (655 in revision a and 662 in revision b, section Revisions).
   Inputs change and outputs are sampled within the budgets above.
4. Take ``scan_en`` low for the capture cycles, with ``test_mode`` still
   high, then shift the response out while the next pattern goes in.
5. To leave test, take ``scan_en`` and ``test_mode`` low, then reset the
   block with both resets (below), because every flop holds a pattern.

Only ``func`` (``scan_en`` and ``test_mode`` low) and ``shift`` (both
high) are timed. A capture cycle, with ``test_mode`` high and
``scan_en`` low, is not a mode of the constraints and has not been
timed. Sign-off's equivalence check compares the netlists with
``scan_en`` low only, so it does not cover the chains (R124).

Resets
------

``rst_n`` resets the core and ``s_axi_aresetn`` the AXI slave. Both are
active low and asynchronous at the pins. The block synchronizes each in
assertion and in release, with two flops on ``clk`` for the core and two
on ``axi_clk`` for the slave. The rules for the chip:

* Hold each reset low for at least 16 ``clk`` cycles, with ``clk``
  running and ``s_axi_aclken`` toggling. A shorter reset may be missed.
* The wire from each pin to its first synchronizer stage is bounded by
  one ``clk`` cycle (800 ps), met with 575.5 ps to spare at SS (R124).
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
  them hold delay cells), 122 swept, 53 resized, none moved (HE33 on
  R121). 82 cells then take SLVT in the finish stage. The scan shift
  simulation of HE33 holds 12,594 flops in the 35 chains: chain 5 of
  each row takes the row's new register (227 flops, its output now
  inverted) and chain 26 the top's two (655 flops). The same patch on
  R118 (HE25) resized 55 cells and swapped 83.
* ECO (b) changes only the top. It adds eleven registers (``refused``,
  ``select_refused``, ``refused_count[7:0]``, ``refused_flag``) on
  ungated leaves of the AXI4-Lite registers' clock, spliced into existing
  chains, with the count's increment and clear, the decode and the read
  select: 122 cells added (two hold delay cells and one slew buffer), 73
  swept, 243 resized, none moved (HE35 on HE33, counted by HE36). 250
  cells take SLVT in the finish stage. The scan shift simulation of HE35
  holds 12,605 flops in the 35 chains: chain 31 takes ten of the new
  registers (662 flops) and chain 32 one (654 flops, its output now
  true), beside revision a's chains. On R118 (HE31 on HE25) the same
  patch took 301 SLVT cells.
* Both top revisions are timed against revision (a)'s row views, and
  revision (b) keeps revision (a)'s rows. Pins, outline and clock tree
  are those of R121: the frozen checks of HE34 and HE36 find no change
  of any of them. Revision a's row counts 58.29 mW in their power, its
  own run's.

The row's revision (a) is signed off on R32's row: SIGNOFF PASS, 30
passed (R79 on R77, and HE9 again with the present ECO stage), and HE19
gives HE9's DEF and netlist byte for byte. Both bases place that row.

.. list-table::
   :header-rows: 1

   * - revision
     - run
     - verdict
     - setup at SS, hold
     - port skew, IR drop, power
     - ``clk`` insertion (own flat check)
   * - base
     - R124 on R121
     - SIGNOFF OPEN, 29 passed, only the die area goal open
     - +4.1 ps, +4.6 ps
     - 22.4 ps, 2.11%, 310.8 mW
     - 597.2 ps (misses 595)
   * - a
     - HE34 on HE33
     - SIGNOFF OPEN, 30 passed, only the die area goal open
     - +3.2 ps, +5.0 ps
     - 22.5 ps, 2.11%, 310.9 mW
     - 597.1 ps (misses 595)
   * - b
     - HE36 on HE35
     - SIGNOFF OPEN, 30 passed, only the die area goal open
     - +3.2 ps, +2.5 ps
     - 22.7 ps, 2.11%, 311.0 mW
     - 597.1 ps (misses 595)

HE34's worst setup path is ``u_exact_table.byte_drain[2]`` into
``byte_addend_s6[22]``, in the patch's adder, and its worst hold is the
base's, ``scan_in[28]`` at FF. HE36 has the same worst setup path, and
its worst hold is a new register's scan input, ``rate_table[623]`` into
``u_axi_regs.registers.select_refused`` (SI), +2.5 ps at FF in both
modes. Equivalence proved 45 of 45 outputs, 1,546 of 1,546 macro inputs
and every register's next state (7,192 in revision a, 7,203 in b). HI5's
script on the two sign-off folders puts every port group within 1.5 ps
of the base's slack in revision a and within 3.7 ps in revision b
(``s_axi_awaddr[5]`` hold at SS, 119.4 ps), so the budgets and slack of
section Port budgets and slack hold for all three revisions to that
margin.

Our flat check on the sign-off folders of both revisions, with revision
a's row, meets every item but the base's miss, in both modes at SS, TT
and FF: ``clk`` insertion is 597.1 ps at SS at row 1's flops in both
(the base's 597.2 ps), and 106 of the 108 items pass. Revision a reads
49.9 ps of skew at the top, setup +3.2 ps at SS and hold +2.7 ps at FF
(``scan_in[28]``, as the base). Revision b reads 49.8 ps, +3.2 ps and
+2.5 ps (``rate_table[623]`` into ``select_refused`` in ``func``,
``scan_in[28]`` in ``shift``).

On R118 both revisions gave the same verdict: revision a SIGNOFF OPEN,
29 passed (HE26 on HE25, setup +4.6 ps, hold +7.2 ps, port skew
17.8 ps), and revision b the same (HE32 on HE31, +4.7 ps, +4.1 ps,
18.1 ps), with our flat check met on both (``clk`` 590.9 ps). On R111,
the base before SY4, both revisions had failed on that base's own two
misses (HE21 to HE24, record HE21 onward); those databases are not the
released base plus an ECO.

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

R125 (``make THREADS=1 handoff`` in main's build of R121, from 07:21 to
07:50 UTC) wrote the 13 views of each level, and both ``SHA256SUMS``
files check. Its inputs are the files that R124 judged: R121's final
database and GDS, the row's GDS, the row views and the top's constraints
have the sha256 that R124's report lists. The hand-off stage is the one
of HO1 (commit 56b05d3), which mended three faults of R118's first views
(R120): the top's LEF covered its pins, its Liberty views had no arc on
the AXI4-Lite ports, and their clock tree arcs left out the rows' own
trees (record HI1 to HI3 and HO1 to HO3). The top's views are of a
design that is not signed off (R124, the die area goal, and our flat
check's ``clk`` insertion).

The ECO revisions' views on R121 were written by HO6 (``make THREADS=1
REVISION=eco_a handoff``, 26 min) and HO7 (``REVISION=eco_b``, 27 min)
with the same stage, and we read them in HI8 (below). HO4 and HO5 wrote
the views of R118's revisions.

In HI7 we read every view of R125 against what R121's build and R124
wrote or read, and against HO1's views of R118, file against file, with
small scripts of our own (not project checks):

.. list-table::
   :header-rows: 1

   * - view
     - compared with
     - result
   * - GDS, both levels
     - the GDS files in R124's inputs
     - the same sha256 (443f9d95... at the top, d5b25307... in the row,
       the one that R76 judged)
   * - DEF, both levels
     - the final DEF of R121 and of R32's row
     - equal byte for byte
   * - LEF, top
     - R121's final DEF
     - the same 337 pins (335 signal, ``VDD``, ``VSS``) with the same
       direction, layer and shapes, every position equal, and the same
       outline (571.104 x 142.83 um). HO1's LEF of R118 has the same pins
       and outline
   * - LEF, top, obstructions
     - R121's final GDS, in the 1.08 um band along the west, east and
       south edges (KLayout)
     - every drawn shape of M1 to M9 in the band (1,445 merged pieces)
       lies in an obstruction of its layer or in a pin, and no
       obstruction overlaps a signal pin. The band is left 98.4% (M2,
       M4) to 100% (M7, M8) free by layer, and 327 of the 335 signal pins
       touch an obstruction of their layer, as in HO2 on R118. The same
       script on HO1's LEF and R118's GDS gives HO2's result (1,436
       pieces by our count)
   * - LEF, row
     - the row's LEF of the abstract stage that R121's flow and R124 read
     - the same sha256, as HO1's
   * - netlist without supplies, top
     - R121's database (cell count by master, own OpenROAD session) and
       the netlist that R124 wrote
     - 39,883 instances (39,871 cells, 8 SRAMs and 4 rows) of 144
       masters, the database's 537,762 less its 497,879 fill and tap
       cells; equal byte for byte to R124's
   * - netlist without supplies, row
     - the netlist that R76 wrote, and HO1's
     - equal byte for byte (12,420 instances, HI1)
   * - netlist with supplies, both levels
     - the databases; HO1's row netlist
     - the top's holds every instance of the database, 537,762 of 151
       masters, each master's count equal; the row's has HO1's sha256
   * - SPEF, both levels
     - R121's final SPEF; HO1's row SPEF
     - equal but for the date line, at every corner; 40,886 nets at the
       top, the loaded nets that R124's timing counts, and 13,647 in the
       row
   * - Liberty, row
     - the row views of the abstract stage, which R121's flow and R124
       timed the top with
     - the same sha256 at SS, TT and FF, as HO1's
   * - Liberty, top
     - R121's pins, HO1's views of R118, and the flat check on R124
     - every one of the 335 signal pins present at SS, TT and FF with its
       direction. Inputs ``desc_*``, ``s_axi_aclken``, ``scan_in`` and 57
       AXI4-Lite inputs have setup and hold on ``clk``, ``rst_n`` and
       ``s_axi_aresetn`` setup only, and ``verd_*``, ``scan_out`` and 39
       AXI4-Lite outputs a clock-to-output arc, the same ports as in
       HO1's view. Against HO1's, the arcs moved by at most 15 ps at SS
       (``scan_in[17]``), but for ``s_axi_awaddr[9]``, whose path to its
       register is about 100 ps longer in R121. The clock tree arcs are
       compared with the flat check in section Clocks
   * - SDC, both levels, each mode
     - HO1's SDC files, and R124's clock arrivals
     - the row's have HO1's sha256. The top's are HO1's line for line
       but for the reference pin and the order of two SRAM derate lines.
       The reference pin (``u_exact_table.free_pkt_carry_s4[43]`` on
       ``clk``, ``s_axi_rdata[18]_reg`` on ``axi_clk``) lies within
       0.2 ps of R124's mean arrival at every corner. HI1 held HO1's SDC
       files to R119's sessions line for line

In HI8 we read HO6's and HO7's views the same way, against the
revisions' databases, their sign-off runs HE34 and HE36 and R125's
views:

* Every ``SHA256SUMS`` file checks. The top GDS files are the ones that
  HE34 and HE36 judged (5ef291ed... and 4333dc00...), and the row's GDS
  in both is revision a's row that they judged (26b65f9e..., HE9's
  row).
* Each top DEF equals its revision's final DEF byte for byte, and each
  SPEF the final SPEF but for the date line. The top netlists without
  supplies equal the ones that HE34 and HE36 wrote, and the row's the
  one of revision a's row sign-off.
* Both top LEF files are R125's, byte for byte, so the pins and outline
  are the base's. The band check on each revision's GDS gives the
  base's result (1,445 pieces, each in an obstruction or pin of its
  layer, no signal pin overlapped).
* The top's Liberty views have the base's ports and arc types at every
  corner. At SS their arcs lie within 2.5 ps of R125's in revision a and
  within 6.7 ps in revision b (``s_axi_awaddr[5]``), and the clock tree
  arcs within 0.05 ps of R125's at every corner.
* Each top SDC file has R125's lines but for the reference pin, which
  lies within 0.3 ps of its sign-off run's mean arrival at every corner,
  and the order of the SRAM derate lines.
* Both revisions deliver the same row views (revision a's row), but for
  the SPEF date line, with the row views that HE34 and HE36 read.

The netlists with supplies of the revisions were not counted against
their databases.

The top's view times the AXI4-Lite ports against the ``clk`` pin,
because a timing model can hold a clock only at a port. These ports are
launched and sampled only on ``axi_clk`` edges, every other ``clk`` edge
as ``s_axi_aclken`` selects it, as the block's constraints give them. A
chip that times the fabric on its divided clock against this view gives
these ports two ``clk`` cycles for setup and the launching edge for hold
(``set_multicycle_path -setup 2`` and ``-hold 1``, at the end for the
inputs and at the start for the outputs). Without it the view is one
``clk`` cycle pessimistic on setup. On R118 each AXI4-Lite arc equalled
the figure of a flat session against ``axi_clk`` plus the arrival of
``clk`` at the AXI clock gate's output, to 0.002 ps (HO3). That session
was not run on R121.

Against the project's source constraints the views are the same
constraints resolved: each port list is written out port by port, each
budget's reference (the mean arrival, found by a command of the sign-off
kit) is a named register pin, and the derates on the SRAMs name each
macro's library cell.

What was not compared:

* The top's Liberty arcs number for number with R124's slack. On R118 we
  read one input at SS: the view let ``desc_key[45]`` fall as late as
  248.6 ps after the edge at the ``clk`` pin, where the same path in our
  own session with the block's driving cell, derates and uncertainty
  allowed 189.5 ps (HI2). The difference is about the 24 ps of
  uncertainty and the 5% derates on this path's clock and data (about
  40 ps), so the view appears to carry neither. We did not check this
  further, and not on R121.
* HO3's flat sessions (the AXI4-Lite arcs and the clock tree arcs held
  to timing sessions of the delivered netlists and SPEF) were not run on
  R125's views. The clock tree arcs were read against the flat check on
  R124 only.
* The top's views in a chip-level session: no chip route against the
  LEF and no chip timing with the Liberty views. The row's SDC read back
  alone against the row's sign-off slack on R32's row (on R22's row
  setup and hold came within 0.3 ps) was not run either.
* The GDS against the DEF beyond its sha256: R124's DRC and LVS read
  this GDS against R121's database.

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

In service, software watches SWEEP_BACKLOG and the error and promotion
counters.

Open items
----------

Each item below is open on R121, the base that is handed off. The die
area and the top's utilization stand in the project's pending list and
the rest in its run records, except the views' items, which we read in
HI7 and HI8. R118 had closed R117's flat clock misses, and on R121 the ``clk``
insertion misses again, by 2.2 ps at row 1's flops.

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - figure
     - run
   * - sign-off of the top
     - SIGNOFF PASS
     - SIGNOFF OPEN, 29 passed, only the die area goal open
     - R124
   * - die area
     - 72,200 um²
     - 81,571 um² (least die with the upright 33.6 um macros 78,795 um²
       at 4.14:1, R41)
     - R124
   * - top utilization, die less the rows
     - 50%
     - 32.3% routed (design review DR-6)
     - project checks on R124
   * - ``clk`` insertion, flat across both levels
     - 595 ps
     - 597.2 ps at SS, at row 1's flops, whose mean arrival is 580.3 ps
       against row 0's 556.4 ps: the top's tree reaches row 1's clock pin
       about 24 ps after row 0's (section Clocks). Not mended. The top's
       own skew is 49.8 ps against 50
     - flat check on R124
   * - the top's views at chip level
     - routed and timed by the chip
     - not tried. R125's LEF was read against R121's GDS and its
       Liberty views against R124's clock figures and HO1's views only
       (HI7). The view's AXI4-Lite arcs stand against every ``clk``
       edge and need the chip's two-cycle setup (section Delivered
       views)
     - R125, HI7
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
     - SIGNOFF OPEN, 30 passed, only the base's die area goal open
       (section Revisions). Our flat check on HE34's folder misses
       ``clk`` insertion as the base does, 597.1 ps at SS at row 1's
       flops, and meets the other 106 items
     - HE33, HE34, flat check on HE34
   * - ECO (b) at the top
     - signed off
     - SIGNOFF OPEN, 30 passed, only the base's die area goal open
       (section Revisions). Our flat check on HE36's folder misses
       ``clk`` insertion as the base does, 597.1 ps at SS, and meets the
       other 106 items
     - HE35, HE36, flat check on HE36
   * - hand-off views of the revisions at chip level
     - routed and timed by the chip
     - not tried. HO6 and HO7 were read file against file only (HI8)
     - HO6, HO7, HI8
   * - ``make signoff`` from a clean checkout
     - runs and gives R121's database
     - gives R121's databases byte for byte (the GDS files but for their
       dates) and R76's and R124's verdicts, in two parts: from an empty
       folder to the top's global route, then resumed at the top's
       detailed route after a change of the top's repair settings only.
       Not timed in one piece (5 h 46 min in the two)
     - R123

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
  R121's database.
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
  edge (HO2, on R32's row, which R121 places unchanged). The top routes
  nothing there: in R121's DEF, as in R118's, its signal wires end at
  y = 45.045 um, on the rows' pins along their south edges (HI4). The
  chip places only the top, whose GDS holds the rows.
* The top's timing model is written by the standalone timer, which keeps
  a constraint's output load in its clock-to-output arcs, so its session
  reads the constraints without ``set_load`` (record HI1 to HI3 and HO1
  to HO3). The row's view is still written in OpenROAD from the row's own
  database.
* The ECO stage routes the nets it changes on M2 to M5, away from the
  long clock nets on M6 and M7. After the detailed route some keep wire
  above M5: 27 of the 385 nets routed again in HE33 with 42.9 um, and 62
  of the 365 in HE35 with 150.5 um (the stage's own count). Sign-off
  passes both; the wire was not traced further.
* ECO (b)'s bench prints where a refusal racing a REFUSED clear is
  counted, since the Interface document does not give the cycle in which
  a clear acts.
* Mutants: in the base row a bank read gate's enable stuck at 1 survives
  and changes only power (R76). At the top ``exact_product.sv`` line 15
  survives in every revision and cannot change a free decision (29 of 30
  caught, R124).
* The first synthesis gave 65,350 cells where the plan had 102,000, and
  ``BUCKETS`` stays 2,048 (Specification, section Sizes from the first
  synthesis).
* A double error in an invalid exact way makes that way valid with
  saturated levels, so a stale key can stay red until a flush
  (Specification, section Errors).
* The row's error injection fields feed only row word 5's read data,
  which the top never reads. An injection shows at the top in ECC_CORR
  and ECC_UNCORR.
