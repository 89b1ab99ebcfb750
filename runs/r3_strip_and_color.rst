R3 to R7: cut rows, a taller strip and the coloring region
===========================================================

Row cut (R3)
------------

The row was cut from 152 x 114 um to 152 x 88 um (commit 530cc84). It
starts at 47.4% and places at 47.8%::

    worst slack max -5.8
    tns max -8.6
    Total   1169726   301147   25.75%   4 / 0 / 28

The worst path is still the packet drain's carry chain. The target check
passes every item on the placed row.

Top with the taller strip (R4)
------------------------------

The top was run with the loop fix, the 65 um strip and a placement
density of 0.40 (commits 36cf417 to 680e3da, with the grid's M7 straps).
Before repair the worst path had moved to the coloring stage::

    Startpoint: u_color.hit_stage[14]
    Endpoint: u_color.u_gate_request.u_cell
      ... three BUFx6f on 16 to 21 fF of wire ...
    -604.6   slack (VIOLATED)

After repair the exact table's loop no longer fails, and the coloring
stage is what is left::

    Endpoint: u_color.u_gate_request.u_cell      -193.9
    Endpoint: request_s15                        -184.5
    Endpoint: verd_color[1]                       -33.0
    Endpoint: u_exact_table.fast_elapsed_s3[11]   -22.4
    worst slack max -193.9
    tns max -497.1

The picture shows why. At the lower density the placer spread the
coloring registers along the strip, so one cycle carried the exact
levels, the centre minimum and the threshold words to a compare that sat
far from all of them. Global routing improved but stays congested, with
the horizontal layers carrying almost all of the demand and M7 nearly
unused::

    M2   785438   569473   72.50%    9 / 1 / 156717
    M4  1144144   694356   60.69%   10 / 2 / 111366
    M7   923139    23142    2.51%    1 / 5 /    244
    Total                  40.48%   32 / 19 / 325267

Coloring region (R5)
--------------------

We tried holding the coloring registers in a region of the east 110 um
of the strip, next to the threshold macros and the verdict pins, as the
plan places ``color``. A trial from R4's grid, with the region made just
before global placement, moved the worst path before repair back to the
exact table's lookup, which placement repair had met in R2. Its placement
stage then failed::

    [INFO DPL-0034] Detailed placement failed on the following 50 instances:
    [INFO DPL-0035]  place6694
    ...
    [ERROR DPL-0036] Detailed placement failed.

The 50 cells are buffers from ``repair_design``. They belong to no group,
so the legalizer must take them out of the region, and it could not. The
same region made in the floorplan stage (commit a57301f) did not help:
global placement gave -607.5 ps and timing repair started at -424.2 ps on
the same clock-gate enable. We stopped that run and took the region out
of the flow, which is again R4's.

Region after the scan swap (R7)
-------------------------------

The floorplan-stage region had held nothing: the scan swap replaces the
flops with new instances after the floorplan, so the group lost them. R7
made the region in the global placement stage, after the swap, and before
legalization put the cells that repair had added inside the region into
its group (379 of them). Timing repair then started from the exact
table's state read instead of the coloring stage, and nearly closed::

    0*    | ... | -188.037 | -18690.9 | -31072.3 | 634 | u_exact_table.fast_elapsed_s3[27]/D
    final | ... |  -45.986 |  -7040.0 |   -280.3 |   7 | u_exact_table.fast_elapsed_s3[13]/D

Legalization then failed on one repeater::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire16011
    [ERROR DPL-0036] Detailed placement failed.

So R7 left no placed database, and the region is not in the flow, which
stays R4's. Next: find where repair put ``wire16011`` (the 5 um channels
between rows have no rows), give legalization the room it needs, and
split the exact table's state read stage, which sets the last 46 ps.

Not checked in these runs: hold, the clock tree, routing, DRC and any
corner but the slow one.
