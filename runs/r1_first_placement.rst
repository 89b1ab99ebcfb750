R1 and R2: first placement of both levels
=========================================

Both levels were synthesized at the slow corner, given scan flops and
taken through the designed floorplan, the power grid and placement at
commit 61ec023. The row was 152 x 114 um and the top 626 x 156 um, as the
plan sized them from its cell estimate.

Row (R1)
--------

The row met the placement target. Its worst path is a carry chain in the
packet drain, and the bank read into the syndrome tree comes next::

    Startpoint: packet_carry_s6[5]
    Endpoint: packet_over_s7
    worst slack max -2.2
    tns max -3.7

Global routing found 15.4% of the resources used and no overflow. The
row is logic-bound, not wire-bound as the plan expected. It started at
36.4% utilization against the planned 46%, because it has 9,868 cells
where the plan had 22,000.

Top (R2)
--------

The top missed. After repair its worst paths were all in the exact
table, 49 of the 57 failing endpoints in the state update loop::

    Startpoint: u_exact_table.target_s6
    Endpoint: u_exact_table.g_encode[0].encoded[7]
      ... 22 cells, a ripple of MAJx2 in the saturating add ...
    811.7   data arrival time
    737.5   data required time
    -74.2   slack (VIOLATED)
    tns max -3040.5

The loop held the forward select, the 24-bit compare, the add and the
saturation in one stage, where the row's loop has the forward select
last. Global routing of the placed top overflowed badly::

    M2   501948   596660   118.87%   16 / 2 / 314012
    M4   733824   642077    87.50%   14 / 1 / 217427
    Total                  59.16%    44 / 27 / 707898

The picture showed all of the top's logic in the west half of a 40 um
strip, at a placement density of 0.60. The rows' abstracts block M1 to
M6, so every horizontal wire of the top runs in the strip.
``repair_design`` took 16 to 25 minutes and the whole stage 56 minutes.

Fixes for the next run
----------------------

* The exact table's loop was rebuilt like the row's: per-way selects a
  stage earlier, both candidates updated, the forward select last. The
  loop stage's isolated slack went from -37.7 ps to +72.1 ps (commit
  36cf417).
* The row was cut to 152 x 88 um. It keeps its width and pins, starts at
  47.4%, and places at -5.8 ps (R3, commit 530cc84). The 4:1 die then
  gives the top a strip of about 65 um.
* The top's placement density went from 0.60 to 0.40, so that its logic
  spreads along the strip under the rows.
* The taller strip broke the top's grid: stacks from M6 to M9 cannot pass
  an M8 strap of the other net (PDN-0179), and joining M5 to M8 instead
  left rails unconnected (PSM-0069). M7 straps at the mesh's pitch now
  join M6 to M8 (commit a57301f).

Not checked in these runs: hold, the clock tree, routing, DRC and any
corner but the slow one.
