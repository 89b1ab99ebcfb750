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

Main's make builds R131's flow with one change, the clock balance pads
of the top's repair stage (commit d572558). R142 is that build, made
from an empty folder; its sign-off is R144 and the project's checks on
it R145. The pads change the top's clock arrivals, hold buffers and
timing figures, and leave its pins, floorplan and rows as they are. On
R142 the top's own ``clk`` sinks spread 39.9, 37.5 and 37.1 ps at SS,
TT and FF (R145), against R131's 54.2 ps at SS, and 40.0 and 38.6 ps at
SS in revisions a and b laid out on it (HE73, HE75). The summary table
below gives R142's figures. The sections after it give R131's, the last
base whose interfaces, views and scan chains were read in full (HI9 to
HI14); they have not been read again on R142. R131's register file
ignores a FLUSH written before READY, as the Interface says (section Flush), since
commit b3a30d0. R131 is R128's
build (R32's row, and the top made from an empty folder), repaired after
routing again at commit add675c without the useful skew buffer. Its
figures come from these runs:

* R133, sign-off of R131's top at commit fff75a7, and R129, sign-off of
  the row in R128's build.
* R134, the project's checks on R133's and R129's folders: flat timing
  and clock checks in ``func`` and ``shift`` at SS, TT and FF,
  utilization, SLVT share and the row views.
* HO8, ``make handoff THREADS=1`` on R131's top and R128's row.
* HI9 to HI13, our readings on R131: its pins against these notes' table,
  the port slack of each interface group from R133's timing facts, the
  clock arrivals in R134's reports, the top's scan chains in R133's
  netlist, and HO8's views against R131, R133 and R134 (record HI9 to
  HI14).
* For the revisions on R131: HE43 and HE44 (ECO stage of revision a's
  row and top), HE52 (revision b's top, after HE45), HE48 (sign-off of
  revision a's row in R131's build), HE49 and HE56 (their scan shift
  simulations), the top sign-offs HE50 and HE53 (after HE46 and HE51),
  our flat check on their folders (HE54, HE55), HO9 and HO11 (their
  hand-off views) and
  HI14, our reading of what had ended when these notes were written.

The earlier bases R121 (sign-off R124, views R125) and R118 (sign-off
R119, views R120 and HO1) can no longer be built from main. Where a
figure below is still R121's or R118's, it says so and why.

The row is R32's, unchanged since its sign-off R76. R128 made it again
from an empty folder: its final DEF, database and netlist have the
sha256 of R32's files (e530e49b..., 3a07f244... and 6d3102be..., HI9),
and its GDS was written again (b5944780...). R129 signs these files off
with R76's figures, and R133's levels check reads that SIGNOFF PASS.
Readings of the row alone that were made on R32's files for R118 (HI1,
HO2) still hold for that reason.

**The top is not signed off.** R144 gives SIGNOFF OPEN, 29 passed, with
only the die area goal open (81,571 um² against 72,200 um², section Open
items), and so do the revisions' sign-offs on it (HE70, HE71). The
project's checks on R144 (R145) list one miss, the top's utilization,
31.9% against 50%. The row is signed off (R143, SIGNOFF PASS, 28
passed), and revision a's row too (HE76, 30 passed).

.. list-table::
   :header-rows: 1

   * - item
     - R142
     - run
   * - setup, hold
     - +2.5 ps at SS, +7.9 ps at FF; flat +2.5 ps at SS, +7.7 ps at FF
       in ``func`` and +4.7 ps in ``shift``
     - R144; R145
   * - ``clk`` insertion, skew
     - 571.4 ps at SS, 448.9 at TT, 381.0 at FF; 39.9, 37.5 and 37.1 ps
       at the top, 60.7, 48.2 and 45.7 ps across the levels
     - R145
   * - ``axi_clk`` insertion, skew
     - 550.5 ps at SS, 7.4 ps
     - R145
   * - port registers from their mean
     - 16.6 ps on ``clk`` at SS, 3.8 ps on ``axi_clk``
     - R144
   * - power, IR drop
     - 309.3 mW at the workload, 2.11% on VDD and 2.05% on VSS
     - R144
   * - cells
     - 39,509 placed at the top, 7,180 flops; 12,404 in each row, 1,352
       flops
     - R144, R143
   * - scan chains
     - 35 chains with 12,588 flops; the shift simulation passes on
       R142's final netlists
     - R146

The verdict comes 16 cycles after its descriptor (Interface, section
Descriptor and verdict). The die is 571.104 x 142.83 um with 138.24 x
97.2 um rows (Specification, section Outline with the re-shaped row). The
block has 35 scan chains on ``scan_in[34:0]`` and ``scan_out[34:0]``,
chains 24 to 34 being the top's.

Outline and pins
----------------

The block is 571.104 x 142.83 um (81,571 um², R133). Its four
``sketch_row`` partitions sit along the north and its own logic and
macros in a strip along the south (Specification, section Floorplan).
Signals use M1 to M7 at the top and M1 to M6 in the rows (sign-off finds
no net above M7 and no wire on M8 or M9, R133). M8 and M9 carry only
power, so the chip routes nothing over the block.

Every signal pin is 0.024 x 0.24 um on a 0.192 um pitch, at the die edge.
The positions below are pin centres read from R131's final DEF (HI9).
Every one of the 337 pins, supplies included, has the layer, size and
position that this table gave for R121, R118 and R106, and the die is
the same. The delivered LEF has the same 335 signal pins with the same
direction, layer and shape (HI13, section Delivered views).

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position (um), R131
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
shapes of each net on M6, read from R32's final DEF for R118 (HI1). R131
places the same row (its final DEF has the same sha256, HI9). The chip
reaches only the top's pins.

Clocks
------

``clk`` enters at the ``clk`` pin on the south edge at the west corner (x
2.988 um), where the chip's spine ends. It is the core clock, 1.25 GHz in
``func`` and 100 MHz in ``shift``. The block builds its own trunk from
the pin, on M6 in LVT clock buffers, to its centre and the rows
(Specification, section Clock tree). In the flat setup report of R134 at
SS (late arrivals, with derates) the root buffer's output comes at
36.0 ps, the two trunk buffers' at 107.8 and 194.5 ps and the branch
buffers at 293.2 ps (rows 0 and 1) and 287.8 ps (rows 2 and 3), where
the specification's segment budget puts the trunk's end at 230 ps and
the branch buffers at 315 ps (HI11).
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
rows as their timing views. The figures below are R131's, from R133 and
from the project's checks on R133's folder (R134).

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
     - 571.1 ps (row 1)
     - 448.6 ps
     - 380.7 ps
     - R134
   * - ``clk`` earliest sink of both levels
     -
     - 505.9 ps (top)
     - 396.7 ps
     - 333.9 ps
     - R134
   * - ``clk`` mean arrival at the top's registers
     -
     - 541.2 ps
     - 428.9 ps
     - 364.5 ps
     - R133
   * - ``clk`` skew across both levels
     - 100 ps
     - 65.2 ps
     - 52.0 ps
     - 46.8 ps
     - R134
   * - ``clk`` skew at the top
     - 50 ps
     - 54.2 ps, **misses by 4.2 ps**; 39.9 ps on R142 with the pads (R145)
     - 49.5 ps
     - 46.8 ps
     - R134
   * - ``clk`` skew inside each row
     - 50 ps
     - 32.9 to 33.0 ps
     - 26.6 ps
     - 24.9 ps
     - R134 (the row alone 30.8 ps at SS, R129)
   * - ``clk`` port registers from their mean
     - 30 ps (sign-off 40)
     - 24.0 ps
     - 22.9 ps
     - 22.1 ps
     - R133
   * - ``axi_clk`` insertion
     - 714 ps
     - 550.2 ps
     - 441.5 ps
     - 379.3 ps
     - R134
   * - ``axi_clk`` mean arrival at the top's registers
     -
     - 546.4 ps
     - 438.0 ps
     - 375.8 ps
     - R133
   * - ``axi_clk`` skew
     - 100 ps (50 at the top)
     - 7.4 ps
     - 6.5 ps
     - 6.4 ps
     - R134
   * - ``axi_clk`` port registers from their mean
     - 30 ps (sign-off 80)
     - 3.8 ps
     - 3.5 ps
     - 3.5 ps
     - R133
   * - clock slew at register pins
     - 60 ps
     -
     - 34.4 ps at the top (``rate_table[650]``), 27.8 ps in the row
     -
     - R133, R129
   * - ``clk`` clock tree arcs of the top's Liberty view, min and max
       path, rise
     -
     - 484.2 and 564.8 ps
     - 381.9 and 445.5 ps
     - 322.7 and 379.6 ps
     - HO8, HI13 (see below)

At SS the clock sinks of the four rows have their mean arrival at 536.0,
554.2, 526.3 and 530.5 ps from row 0 to row 3, and the top's sinks run
from 505.9 to 560.1 ps with their mean at 541.2 ps (R134). The insertion
is set by row 1's latest sink, 571.1 ps, 23.9 ps inside its limit. Row
1's flops come about 18 ps after row 0's, most of it in the top's tree:
row 1's pad buffer (``clock_row_pad9090``) is a BUFx2 where row 0's
(``clock_row_pad9089``) is a BUFx4f, and its output comes at 365.6 ps
against 350.2 ps (late arrivals at SS in R134's reports, HI11). The
top's earliest sinks are the request registers on the colour unit's
gated clock (``u_color.clk_request``), from
``request_pkt_level_s16[12]`` at 505.9 ps, and its latest the
configuration registers of row bus slice 1 (``clk_cfg``), to
``row_cfg_wdata[38]`` at 560.1 ps (R133). Their spread, 54.2 ps at SS
in both modes, missed the top's 50 ps on R131. The repair stage's clock
balance pads in front of the earliest heads bring it to 39.9 ps at SS
on R142 (37.5 ps at TT, 37.1 ps at FF, R145).

The Specification (section Clock tree) names one use of useful skew, a
buffer in front of the gather gates' clock pins. R131 has none: the
repair after routing adds no buffer on a clock gate since commit
add675c, and R131's DEF holds no useful skew cell (HI9). R133's clock
arrivals at SS put the 81 gather registers at 516.5 to 558.9 ps, with
+4.5 ps of setup on their worst path in (``gather_pkt_level_s12[4]``).

Sign-off reads ``verd_valid_reg`` at 517.3 ps against a mean of 541.2 ps
at SS, 24.0 ps early, and no port register of the 172 on ``clk`` or the
82 on ``axi_clk`` over its limit (R133). The specification's 30 ps is
met at every corner. In ``shift`` the 253 port registers of ``clk`` lie
within 24.0 ps of their mean at SS (sign-off limit 500 ps, R133).

The clock tree arcs of the top's Liberty view carry the latency of both
levels. The view is written with the rows linked as their netlists, so
its min and max paths are the earliest and the latest register or macro
clock pin of the block: at SS 484.2 and 564.8 ps on rise (520.9 and
607.2 ps on fall) in HO8's view (HI13). Each is the timer's early or late
arrival without derates and without a driver at the ``clk`` pin, so the
chip adds its own driver's delay. R134's flat check reads 505.9 to
571.1 ps at SS. It takes each sink midway between its early and late
arrival and drives the pin with the constraints' BUFx2, which puts it
21.7 ps above the view's min path and 6.3 ps above its max path. At TT
and FF the view gives 381.9 to 445.5 ps and 322.7 to 379.6 ps against
the flat check's 396.7 to 448.6 ps and 333.9 to 380.7 ps, 14.8 and 3.1 ps
and 11.2 and 1.1 ps above. The offsets are those of R121's view and
check within 0.6 ps. We did not run HO3's flat sessions on HO8's views,
so which sinks the view's paths end at was not read on R131.

R120's view of R118, written with the rows as their timing views, had
only the latency to a row's clock pin on its min path (326.8 ps at SS),
because ``write_timing_model`` leaves out a sink's own internal latency
(R84). The hand-off stage has written the top's view with the rows as
netlists since HO1.

Driving ``s_axi_aclken``
~~~~~~~~~~~~~~~~~~~~~~~~

``s_axi_aclken`` is the phase of the chip's divided AXI clock. It drives
the enable of the AXI clock gate (``u_clock_reset.axi_clock_gate``, an
``ICGx1_ASAP7_75t_L`` in R131's DEF, HI9), whose latch is open while
``clk`` is low. When ``s_axi_aclken`` is high in cycle *n*, edge *n* is
an ``axi_clk`` edge.

* Drive it from a register of the chip's divider on ``clk`` that is high
  in every other cycle, in the phase in which the fabric's divided clock
  rises at edge *n*. The fabric then launches and samples AXI4-Lite
  signals on the same edges as the block.
* It is timed as an input on ``clk``, at most 200 ps and at least 0 after
  the block's mean clock arrival. R133 reads +328.6 ps of setup and
  +63.9 ps of hold at SS at the gate's enable, and +17.0 ps of hold at FF
  (HI10, section Port budgets and slack).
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
endpoint in R133's timing facts of each mode and corner (HI10, in the
record HI9 to HI14). The script was written again for R131 from its
record (HI5), and no folder with known figures was left to hold it to.
Its worst port paths are those of R133's own slack check. Each cell gives
SS, TT and FF in that order, in ps. A row without a mode is read in
``func``.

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
     - 71.4, 191.8, 254.7
     - 63.4, 41.9, 30.3
     - R133
   * - ``verd_*``
     - ``clk``
     - output 400 ps, 0
     - 88.7, 183.9, 239.4
     - 147.9, 100.1, 69.1
     - R133
   * - ``s_axi_aclken``
     - ``clk``
     - input 200 ps, 0
     - 328.6, 401.5, 440.2
     - 63.9, 34.5, 17.0
     - R133
   * - AXI4-Lite inputs
     - ``axi_clk``
     - input 880 ps, 0
     - 97.1, 293.5, 384.2
     - 140.4, 90.7, 63.5 in ``func``; 72.6, 31.1, 10.0 in ``shift``
     - R133
   * - AXI4-Lite outputs
     - ``axi_clk``
     - output 880 ps, 0
     - 386.8, 489.7, 547.2
     - 123.6, 82.5, 58.3
     - R133
   * - ``rst_n``, ``s_axi_aresetn``
     -
     - 800 ps from the pin to the first synchronizer stage, no hold
     - 546.4, 605.4, 640.2
     -
     - R133
   * - ``scan_in`` in ``func``
     - ``clk``
     - input 300 ps, 0
     - 62.5, 195.8, 241.7
     - 55.4, 27.9, 11.2
     - R133
   * - ``scan_out`` in ``func``
     - ``clk``
     - output 300 ps, 0
     - 158.2, 246.6, 299.6
     - 132.2, 82.7, 53.8
     - R133
   * - ``scan_in`` in ``shift``
     - ``clk``, 10 ns
     - input 2,000 ps, 0
     - 7,564.1, 7,696.4, 7,742.9
     - 57.0, 28.7, 12.6
     - R133
   * - ``scan_out`` in ``shift``
     - ``clk``, 10 ns
     - output 2,000 ps, 0
     - 7,656.7, 7,746.0, 7,798.4
     - 130.5, 81.9, 52.4
     - R133

Every port group meets its budget in both modes at every corner (R133).
The closest setup at a functional port is ``desc_key[43]`` into
``u_desc_in.key_s1[43]``, 71.4 ps at SS, and at any port ``scan_in[33]``
into ``u_axi_regs.registers.request_wdata[24]`` (scan input), 62.5 ps in
``func``. The closest hold is ``s_axi_awaddr[2]`` into
``u_axi_regs.registers.request_address[0]``, 10.0 ps in ``shift`` at FF,
which is also the top's worst hold (R133). The shift mode counts these
inputs from ``clk``'s registers with an 880 ps budget. In ``func`` the
closest hold is ``scan_in[28]`` into
``u_desc_in.g_key_delay[6].key_held[40]`` at 11.2 ps at FF, and at a
functional port ``s_axi_aclken`` into the AXI clock gate's enable at
17.0 ps, then ``desc_valid`` into the enable of ``u_desc_in.u_gate_s1``
at 30.3 ps. The closest output is ``verd_color[1]`` from its register,
88.7 ps of setup at SS.

The rows' budgets are internal to the block. Each row input and output is
registered at the row's edge, and the row's constraints give the top's
share of each path across the channel. Some inputs also reach a clock
gate's enable in the row: ``op_sweep`` and ``op_valid`` enable the row's
first gate, ``u_gate_s1``, behind the row's input hold buffers. Since
R111 the top is built against the row views of the abstract stage, which
give each input's setup and hold as tables over the pin slews and each
output a latest and an earliest arc, from the row timed with its derates
(record HM1 to HM4). R133 times the rows by these views and our flat
check (R134) times them as their netlists, and both meet (setup +2.9 ps
at SS in each). The project's check of the row views against the row's
own timing finds no port of the views optimistic at any corner (worst
0.0 ps, R134). Every row pin has its own register at the top
since the synthesis of R115, so the path into row 3's ``op_valid`` that
missed in R116 is gone.

Power and IR drop
-----------------

The block is fed from bumps on M9 on a 40 um grid, each on the centre of
a strap of its net, in four rows centred on the die's height (56 points
for VDD and 56 for VSS in the analysis, R133). The drop ahead of the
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
     - 309.2 mW
     - R133
   * - of which the macros, the four rows included
     -
     - 277.9 mW
     - R133
   * - of which the four rows
     -
     - 233.1 mW (58.27 mW each)
     - R129
   * - of which the top's 8 SRAMs
     -
     - 44.9 mW, the macros' 277.9 mW less the rows' 233.1 mW (30.9 mW of
       it Liberty power in R133's instance report)
     - R133
   * - of which the top's clock, sequential and combinational cells
     -
     - 14.6, 10.4 and 6.3 mW
     - R133
   * - IR drop, VDD, at the top
     - 2.4%
     - 2.11% (14.8 mV), at ``u_exact_table.u_state_way1``
       (43.62, 18.048 um)
     - R133
   * - IR drop, VSS, at the top
     - 2.4%
     - 2.05% (14.4 mV), at ``u_exact_table.u_state_way0``
       (25.26, 17.664 um)
     - R133
   * - IR drop inside a row, VDD
     - 0.6%
     - 0.400% (2.8 mV), at a clock buffer of the row's registers
     - R129
   * - IR drop inside a row, VSS
     - 0.6%
     - 0.595% (4.16 mV), at a bank clock buffer
     - R129

The drops of the two levels add to at most 2.51% on VDD and 2.65% on VSS,
within the 3%. The top's worst points are at the exact table's two state
macros at the strip's west end.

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
     - HI6 (R32's row netlist)
   * - 2 and 5 of each row (2, 5, 8, ... 23)
     - 226
     - true
     - HI6 (R32's row netlist)
   * - 24, 27, 31
     - 652
     - true
     - HI12
   * - 25, 26, 28, 29, 30, 32, 33, 34
     - 653
     - inverted
     - HI12
   * - all 35
     - 12,588 (5,408 in the rows, 7,180 at the top)
     -
     - HI6, HI12

The project's scan shift simulation (every chain flushed, measured and
checked with a random pattern) passes on R131's final netlists at both
levels (R135: ``SCAN SHIFT PASS``, 35 chains with 12,588 flops at the
top). In R133's netlist
of R131 the top's 11 chains run from ``scan_in`` to ``scan_out`` with the
lengths and outputs of the table, traced through the buffers between
their flops (HI12). The rows' chains are in R32's row netlist, the file
that HI6 simulated. The revisions' chains are in section Revisions.

The test sequence:

1. Hold ``rst_n`` and ``s_axi_aresetn`` high. In test mode they bypass
   their synchronizers and reach every flop's reset logic, so they must
   not change during shift.
2. Set ``test_mode`` high. It bypasses both reset synchronizers and opens
   the AXI clock gate on every edge, so ``clk`` alone clocks every flop.
3. Set ``scan_en`` high and shift at 100 MHz, 653 cycles for the longest
   chain (655 in revision a and 663 in revision b, section Revisions).
   Inputs change and outputs are sampled within the budgets above.
4. Take ``scan_en`` low for the capture cycles, with ``test_mode`` still
   high, then shift the response out while the next pattern goes in.
5. To leave test, take ``scan_en`` and ``test_mode`` low, then reset the
   block with both resets (below), because every flop holds a pattern.

Only ``func`` (``scan_en`` and ``test_mode`` low) and ``shift`` (both
high) are timed. A capture cycle, with ``test_mode`` high and
``scan_en`` low, is not a mode of the constraints and has not been
timed. Sign-off's equivalence check compares the netlists with
``scan_en`` low only, so it does not cover the chains (R133).

Resets
------

``rst_n`` resets the core and ``s_axi_aresetn`` the AXI slave. Both are
active low and asynchronous at the pins. The block synchronizes each in
assertion and in release, with two flops on ``clk`` for the core and two
on ``axi_clk`` for the slave. The rules for the chip:

* Hold each reset low for at least 16 ``clk`` cycles, with ``clk``
  running and ``s_axi_aclken`` toggling. A shorter reset may be missed.
* The wire from each pin to its first synchronizer stage is bounded by
  one ``clk`` cycle (800 ps), met with 546.4 ps to spare at SS (R133).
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
  of 20 to the length as it enters ``length_s5``: 130 cells added (two of
  them hold delay cells), 111 swept, none moved and none resized (HE44 on
  R131, and our count against R131's DEF, HI14). The finish stage then
  swaps 75 cells to SLVT in two rounds, 57 of them the base's. HE49's
  scan shift simulation passes with 12,594 flops in the 35 chains: chain
  26 takes both new registers (655 flops), and chain 5 of each row the
  row's new register (227 flops, its output now inverted). The stage's
  own views read +3.9 ps of setup and +8.2 ps of hold (HE44).
* ECO (b) changes only the top. It adds eleven registers (``refused``,
  ``select_refused``, ``refused_count[7:0]``, ``refused_flag``) on
  ungated leaves of the AXI4-Lite registers' clock, spliced into existing
  chains, with the count's increment and clear, the decode and the read
  select: 142 cells added (one hold delay cell and 14 slew buffers,
  three of them on database nets that the patch stretched about 110 um)
  and none moved (HE52 on HE44, 19:08 to 19:35 UTC). The finish stage
  swaps 326 cells to SLVT. HE56's scan shift simulation passes with
  12,605 flops in the 35 chains. The stage's own views read +3.9 ps of
  setup and +2.2 ps of hold. HE45, the same revision before the stage
  buffered database nets (139 cells added, counted against HE44's DEF
  in HI14, chain 30 taking ten of the new registers and chain 29 one),
  failed sign-off on slew (HE51, 379.3 ps at ``eco_b_2/B``).
* Both top revisions are timed against revision (a)'s row views, and
  revision (b) keeps revision (a)'s rows. HE44's and HE45's DEF have
  R131's pins section byte for byte and R131's die, and add, remove or
  resize no clock buffer (HI14; HE52's DEF was not read this way). The
  frozen checks of HE46, HE50 and HE53 find no change of pins, outline
  or clock tree beyond the allowed leaf changes.
  Revision a's row counts 58.295 mW in its own run (HE40).

Revision a's row is signed off on R128's row, R32's databases: HE39 is
its ECO stage and HE40 its sign-off, SIGNOFF PASS, 30 passed, 117 cells
added and none moved, setup +7.2 ps, hold +6.9 ps, HE9's figures on R32's
row. HE43 made it again in R131's build at commit be970c7 and gave
HE39's final DEF, database, GDS and netlist byte for byte, and HE48
signs it off in R131's build: SIGNOFF PASS, 29 passed (the record item
is not applicable when the run records), setup +7.2 ps, hold +6.9 ps,
58.295 mW, none moved.

.. list-table::
   :header-rows: 1

   * - revision
     - run
     - verdict
     - setup at SS, hold
     - port skew, IR drop, power
     - ``clk`` insertion, skew at the top (own flat check)
   * - base
     - R144 on R142
     - SIGNOFF OPEN, 29 passed, only the die area goal open
     - +2.5 ps, +7.9 ps
     - 16.6 ps, 2.11%, 309.3 mW
     - 571.4 ps, 39.9 ps, R145
   * - a
     - HE70 on HE67, with HE76
     - SIGNOFF OPEN, 30 passed, only the die area goal open
     - +3.8 ps, +7.9 ps
     - 16.5 ps, 2.11%, 309.4 mW
     - 572.0 ps, 40.0 ps, HE73
   * - b
     - HE71 on HE68, with HE76
     - SIGNOFF OPEN, 30 passed, only the die area goal open
     - +3.1 ps, +5.0 ps
     - 16.2 ps, 2.11%, 309.5 mW
     - 572.0 ps, 38.6 ps, HE75

Each revision's levels check reads HE76's SIGNOFF PASS of revision a's
row, and its frozen check finds no change of pins, outline or clock
tree, with 0 cells moved. Our flat check on each revision's folders
(HE73, HE75) meets every item at SS, TT and FF in both modes but the
top's utilization; flat hold at FF is +6.9 ps (func) and +5.9 ps
(shift) in revision a and +5.0 ps in both modes in revision b. HI10's
port-group script was run on revision a on R131 only (within 1.3 ps of
the base's slack), not on the revisions of R142.

On R118 revision a gave SIGNOFF OPEN, 29 passed (HE26 on HE25, setup
+4.6 ps, hold +7.2 ps, port skew 17.8 ps), and revision b the same
(HE32 on HE31, +4.7 ps, +4.1 ps, 18.1 ps), with our flat check met on
both (``clk`` 590.9 ps). On R111, the base before SY4, both revisions
had failed on that base's own two misses (HE21 to HE24, record HE21
onward); those databases are not the released base plus an ECO.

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

HO8 (``make handoff THREADS=1`` in R131's build, from 16:45 to 17:14
UTC) wrote the 13 views of each level, and both ``SHA256SUMS`` files
check. Its inputs are the files that R133 judged: the top's GDS, the
row's GDS and the row views have the sha256 that R133's report lists,
and the top's netlist is the one that R133 wrote. The hand-off stage is
the one of HO1 (commit 56b05d3; 4408a5a changed only revision b's row
folder), which mended three faults of R118's first views (R120): the
top's LEF covered its pins, its Liberty views had no arc on the
AXI4-Lite ports, and their clock tree arcs left out the rows' own trees
(record HI1 to HI3 and HO1 to HO3). The top's views are of a design
that is not signed off (R133, the die area goal, and R134, the top's
own ``clk`` skew).

The ECO revisions' views on R131 are written by HO9 (``make handoff
REVISION=eco_a THREADS=1``, 18:00 to 18:33 UTC) and HO11
(``make -j3 handoff REVISION=eco_b THREADS=1``, 19:35 to 19:38 UTC, after
HE52) with the same stage. We read HO9 and HO10, the views of HE45 that
HO11 replaces, in HI14 (below). HO11's views were checked only by their
``SHA256SUMS`` and their GDS against HE53's (bc8677d7...). HO6 and HO7 wrote the views of R121's revisions, and
HO4 and HO5 those of R118's.

In HI13 we read every view of HO8 against what R131's build, R133 and
R134 wrote or read, file against file, with small scripts of our own
(not project checks). The views of R125 are gone, so HO8's were not
compared with an earlier hand-off.

.. list-table::
   :header-rows: 1

   * - view
     - compared with
     - result
   * - GDS, both levels
     - the GDS files in R133's inputs
     - the same sha256 (5b68276a... at the top, b5944780... in the row,
       the one that R129 judged)
   * - DEF, both levels
     - the final DEF of R131 and of R128's row
     - equal byte for byte
   * - LEF, top
     - R131's final DEF
     - the same 337 pins (335 signal, ``VDD``, ``VSS``) with the same
       direction, layer and shape, every position equal, and the same
       outline (571.104 x 142.83 um)
   * - LEF, top, obstructions
     - HO8's GDS (R131's), in the 1.08 um band along the west, east and
       south edges (KLayout)
     - every drawn shape of M1 to M9 in the band (1,486 merged pieces)
       lies in an obstruction of its layer or in a pin, no obstruction
       overlaps a signal pin, and 327 of the 335 signal pins touch an
       obstruction of their layer. Our script was written again for
       R131 (HI7's was not kept) and was not held to an earlier LEF
   * - LEF, row
     - the row's LEF of the abstract stage that R131's flow and R133 read
     - the same sha256 (a1f11e44...)
   * - netlist without supplies, top
     - the netlist that R133 wrote; R131's DEF
     - equal byte for byte to R133's; 39,501 instances (39,489 cells,
       8 SRAMs and 4 rows) of 147 masters, the DEF's 540,784 components
       less its 501,283 fill and tap cells
   * - netlist without supplies, row
     - the netlist that R129 wrote
     - equal byte for byte
   * - netlist with supplies, top
     - R131's DEF (count by master)
     - every component of the DEF, 540,784 of 154 masters, each
       master's count equal. The row's was not counted
   * - SPEF, both levels
     - R131's final SPEF and the row's
     - equal but for the date line, at every corner; 40,504 nets at the
       top, the loaded nets that R133's timing counts, and 13,647 in the
       row
   * - Liberty, row
     - the row views of the abstract stage, which R131's flow and R133
       timed the top with
     - the same sha256 at SS, TT and FF
   * - Liberty, top
     - R131's pins, and R134's flat check
     - every one of the 335 signal pins present at SS, TT and FF with its
       direction. 242 inputs (``desc_*``, ``s_axi_aclken``, ``scan_in``
       and 57 AXI4-Lite inputs) have setup and hold on ``clk``, ``rst_n``
       and ``s_axi_aresetn`` setup only, and 78 outputs (``verd_*``,
       ``scan_out`` and 39 AXI4-Lite outputs) a clock-to-output arc.
       ``scan_en``, ``test_mode``, eight AXI4-Lite address and strobe
       inputs and two response bits have none. The clock tree arcs are
       compared with the flat check in section Clocks
   * - SDC, both levels, each mode
     - R133's clock arrivals
     - the top's reference pin (``u_desc_in.g_key_delay[4].key_held[32]``
       on ``clk``, ``u_axi_regs.registers.request_address[0]`` on
       ``axi_clk``) lies within 0.2 ps of R133's mean arrival at every
       mode and corner. The files were not compared line by line with
       the source constraints or with earlier views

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
was not run on R131.

Against the project's source constraints the views are the same
constraints resolved: each port list is written out port by port, each
budget's reference (the mean arrival, found by a command of the sign-off
kit) is a named register pin, and the derates on the SRAMs name each
macro's library cell.

What was not compared:

* The top's Liberty arcs number for number with R133's slack. On R118 we
  read one input at SS: the view let ``desc_key[45]`` fall as late as
  248.6 ps after the edge at the ``clk`` pin, where the same path in our
  own session with the block's driving cell, derates and uncertainty
  allowed 189.5 ps (HI2). The difference is about the 24 ps of
  uncertainty and the 5% derates on this path's clock and data (about
  40 ps), so the view appears to carry neither. We did not check this
  further, and not on R131.
* HO3's flat sessions (the AXI4-Lite arcs and the clock tree arcs held
  to timing sessions of the delivered netlists and SPEF) were not run on
  HO8's views. The clock tree arcs were read against R134's flat check
  only.
* The top's views in a chip-level session: no chip route against the
  LEF and no chip timing with the Liberty views. The row's SDC read back
  alone against the row's sign-off slack on R32's row (on R22's row
  setup and hold came within 0.3 ps) was not run either.
* The GDS against the DEF beyond its sha256: R133's DRC and LVS read
  this GDS against R131's database.

In HI14 we read HO9's views the same way, against revision a's
databases, its sign-off HE46 and HO8's views:

* Both ``SHA256SUMS`` files check. The top GDS is the one that HE46
  judged (afe47219...), and the row's is revision a's row that HE40
  judged (c3ddd77d...).
* The top DEF equals HE44's final DEF byte for byte, and each SPEF the
  final SPEF but for the date line. The top netlist without supplies
  equals the one that HE46 wrote, and the row's the one that HE40 wrote.
  The row's LEF and Liberty views are HE43's abstract views.
* The top LEF has HO8's 337 pins and outline. Its obstructions differ
  from HO8's in nine lines, rectangles beside ``scan_en`` (x 293.6 um).
  The band check gives 1,484 pieces, 0 outside an obstruction or pin, no
  signal pin overlapped and 327 of 335 pins touching.
* The top's Liberty views have HO8's ports and arc types at every
  corner. Their arcs lie within 2.0 ps of HO8's at SS (``scan_in[4]``),
  and the clock tree arcs within 0.06 ps at every corner.
* The top's SDC files have HO8's lines but for the order of the SRAM
  derate lines and, in ``shift``, the reference pin, which lies within
  0.2 ps of HE46's mean arrival at every mode and corner.

HO10's views of revision b (of HE45, replaced by HO11), read the same way against HE45's
databases and HO8's views: both ``SHA256SUMS`` files check, the top GDS
(6069bf61...), DEF and SPEF are HE45's, the top netlist without
supplies is the one that HE51 wrote, and every row view is HO9's. The
top LEF has HO8's 337 pins and outline, its obstructions differ in 138
lines, and the band check gives 1,466 pieces, 0 outside, no signal pin
overlapped and 327 of 335 touching. The Liberty views have HO8's ports
and arc types, with arcs within 8.2 ps of HO8's at SS
(``s_axi_awaddr[7]``) and clock tree arcs within 0.9 ps at every corner.
The SDC files have HO8's lines once sorted and the reference pins
masked. Their reference pins were not held to HE51's arrivals.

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

Each item below is open on R131, the base that is handed off. The die
area, the top's utilization and the top's own ``clk`` skew stand in the
project's pending list and the rest in its run records, except the
views' items, which we read in HI13 and HI14.

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - figure
     - run
   * - sign-off of the top
     - SIGNOFF PASS
     - SIGNOFF OPEN, 28 passed, only the die area goal open
     - R133
   * - die area
     - 72,200 um²
     - 81,571 um² (least die with the upright 33.6 um macros 78,795 um²
       at 4.14:1, R41)
     - R133
   * - top utilization, die less the rows
     - 50%
     - 31.9% routed (design review DR-6)
     - R134
   * - ``clk`` skew among the top's own sinks
     - 50 ps
     - 54.2 ps at SS in both modes (49.5 ps at TT, 46.8 ps at FF), from
       the colour unit's request registers to the configuration
       registers of row bus slice 1 (section Clocks). One clock buffer on
       the request registers' gate would leave an estimated 49 ps, not
       tried. The skew across both levels is 65.2 ps against 100
     - R134
   * - the top's views at chip level
     - routed and timed by the chip
     - not tried. HO8's LEF was read against R131's DEF and its Liberty
       views against R134's clock figures only (HI13). The view's
       AXI4-Lite arcs stand against every ``clk`` edge and need the
       chip's two-cycle setup (section Delivered views)
     - HO8, HI13
   * - IR drop inside a row, VSS
     - 0.6%
     - 0.595% (passes, at a bank clock buffer in a 5.8 um gap fed by one
       via stack)
     - R129
   * - capture cycle (``test_mode`` high, ``scan_en`` low)
     - timed
     - not timed
     -
   * - scan shift simulation of R131's netlist
     - ``SCAN SHIFT PASS``
     - passes at both levels, 35 chains and 12,588 flops at the top
       (R135), and on both revisions' netlists on R131
     - R135, HE49, HE56
   * - ECO (a) at the top
     - signed off
     - SIGNOFF OPEN, 29 passed, only the die area goal open (HE50, with
       revision a's row signed off in R131's build by HE48). HE46, run
       before HE48, failed ``levels``. Our flat check was not run on it
       (section Revisions)
     - HE44, HE46, HE48, HE50
   * - ECO (b) at the top
     - signed off
     - SIGNOFF OPEN, 29 passed, only the die area goal open (HE53 on
       HE52, 142 cells added, none moved). HE51 on HE45 failed slew
       before the ECO stage buffered database nets
     - HE45, HE51, HE52, HE53
   * - hand-off views of the revisions
     - written, and routed and timed by the chip
     - HO9's views of revision a read file against file only (HI14), not
       tried at chip level; HO11's of revision b checked by checksums
       and GDS only
     - HO9, HO11, HI14
   * - ``make signoff`` from a clean checkout
     - runs and gives the base's databases
     - not run in one piece at R131's commit. R128 made the base from an
       empty folder to the top's GDS in one make (3 h 59 min, at
       ff087f5), and R131 ran again only the top's repair, finish and
       GDS at add675c
     - R128, R131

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
  R131's database.
* The route stage writes its database before its parasitics check, so
  make deletes a failed route. The fix changes an input of the row's
  stages and waits for the row's next rebuild, as does moving the top's
  clock procs into ``flow/lib/clocks.tcl``.
* The repair after routing sets the clock nets' non-default rule (double
  spacing) aside while it routes, so the clock nets that it routes again
  have none. Not measured.
* The row's timing views are of the ``func`` mode. The top's ``shift``
  mode reads them too, and the row's own shift timing was not compared
  with them. ``scan_en`` is constant in every mode and keeps no arc
  (record HM1 to HM4).
* The row's delivered LEF is the abstract stage's, which the top's flow
  and sign-off read. It was written from the placed row, and the routed
  row's M2 to M4 wires reach 0.222 um above its obstructions, at its north
  edge (HO2, on R32's row, which R131 places unchanged). The top routes
  nothing there: in R131's DEF its signal wires over the rows reach
  y = 44.973 um, below the rows' obstructions, which start 0.5 um above
  their south edges at y = 44.55 um, and in the channels between the rows
  y = 45.612 um (HI9). The chip places only the top, whose GDS holds the
  rows.
* The top's timing model is written by the standalone timer, which keeps
  a constraint's output load in its clock-to-output arcs, so its session
  reads the constraints without ``set_load`` (record HI1 to HI3 and HO1
  to HO3). The row's view is still written in OpenROAD from the row's own
  database.
* The ECO stage routes the nets it changes on M2 to M5, away from the
  long clock nets on M6 and M7. After the detailed route some keep wire
  above M5: 12 of the 322 nets routed again in HE44 with 26.7 um, and 67
  of the 408 in HE52 with 195.9 um (the stage's own count). The routing
  checks of HE50 and HE53 pass. The wire was not
  traced further.
* ECO (b)'s bench prints where a refusal racing a REFUSED clear is
  counted, since the Interface document does not give the cycle in which
  a clear acts.
* Mutants: in the base row a bank read gate's enable stuck at 1 survives
  and changes only power (R129). At the top ``exact_product.sv`` line 15
  survives and cannot change a free decision (29 of 30 caught, R133, and
  HE50 in revision a, HE53 in revision b).
* The first synthesis gave 65,350 cells where the plan had 102,000, and
  ``BUCKETS`` stays 2,048 (Specification, section Sizes from the first
  synthesis).
* A double error in an invalid exact way makes that way valid with
  saturated levels, so a stale key can stay red until a flush
  (Specification, section Errors).
* The row's error injection fields feed only row word 5's read data,
  which the top never reads. An injection shows at the top in ECC_CORR
  and ECC_UNCORR.
