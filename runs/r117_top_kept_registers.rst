R115 to R119: the top with the row bus's registers kept
=======================================================

R115 builds the top of commit eb6f76d from its synthesis: the row bus's
registers kept one for each row (``runs/row_bus_registers.rst``) and the
tree stage's balance of HC17 (``runs/top_clock_spread.rst``). Its tree
and global route stages are in ``runs/r111_top_corrected_views.rst``.
This record takes it through the detailed route, the repair after
routing and sign-off (R117), then through the repair stage again with
the useful skew on one gather gate only (R118, commit cb72546) and its
sign-off (R119).

The build
---------

R115's build was copied from HC17's, which was copied from R111's, and
holds R32's row. The row's synthesis ran again in it and gave the same
netlist, so none of the row's later stages ran. The hash file of the
row's GDS was written by make from R32's final DEF, and the row's GDS
(sha256 d5b253..., the file that R76 judged) was given a newer date, so
that the top's GDS rule did not stream the row again. ``make -n``
listed only the top's stages before each step below. The stages up to
global route ran at 6 threads, the detailed route and every step after
it by make at 10 threads. R118 ran in the same checkout with the change that
is cb72546 on main; the checkout's flow files and main's at cb72546 are
the same.

R115: detailed route and repair
-------------------------------

- Detailed route: 2 h 49 min, peak 22.4 GB, eight iterations (25,118,
  5,474, 4,050, 246, 34, 1, 1 and 0 violations), 486,950 um of wire.
  Setup -58.0 ps at SS (TNS -1,008.9 ps) after the route, from
  ``u_exact_table.valid_s5[1]`` to the enable of
  ``u_row_bus.g_slice[0].u_gate_late``, whose last net has a 227 ps
  slew; hold -1.5 ps at FF.
- Flavour swaps: 473 cells to SLVT in one round, setup -10.9 ps at SS,
  36 slew pins.
- Repair, one round (18 min): 62 hold buffers, 59 buffers on long nets,
  2 useful skew buffers (the two gather gates named in the level's
  repair settings), 159 cells, 278 nets routed again with 0 violations.
  Every mode and corner met in the flow's views and the stage ended::

     func   SS  hold    26.3 ps  setup     7.5 ps  slew   0  capacitance   0
     func   FF  hold     8.8 ps  setup   221.9 ps  slew   0  capacitance   0
     shift  FF  hold     5.7 ps  setup  4003.1 ps  slew   0  capacitance   0

- The nine long clock nets stay on M6 and M7 after the route (95.8 to
  286.2 um on M6 each, at most 5.5 um on M2 to M5, own probe of the
  routed wires as for R111).

R117: sign-off of R115
----------------------

``signoff run signoff/policer.toml -j 10 --record`` on R115's final
databases::

   SIGNOFF OPEN policer (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result (R117)
   * - slack
     - pass: setup +7.5 ps at SS (``u_desc_in.key_s1[18]`` to
       ``u_exact_table.meta_forward_s2``), hold +6.5 ps at FF in shift
       (``s_axi_awaddr[9]``), +9.2 ps in func
   * - clocks
     - pass: port skew 17.9 ps at SS on ``clk`` (``verd_exact_reg``,
       mean 561.5 ps), 4.3 ps on ``axi_clk``; clock slew 47.1 ps at TT
   * - electrical
     - pass: no pin over, worst slew 291.7 ps against 320
   * - ir, power
     - pass: 2.11% on VDD and 2.05% on VSS against 2.4%, 310.8 mW at the
       workload with the rows' power
   * - goals
     - open: die area 81,571 um2, the listed goal
   * - record
     - not applicable: the figures were written to ``runs/signoff.csv``
       and not compared
   * - the rest
     - pass: DRC, LVS, levels, equivalence, bench, coverage, mutants,
       gate simulation, routing, macros, grid, sdc, constrained

Both of R116's misses are gone: every row pin has its own register, and
the port registers stand within 17.9 ps of the mean (the
specification's 30 ps is met as well; R116 45.2 ps).

The project's flat check on R117's folder (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - check
     - func SS
     - func FF
     - shift SS, FF
   * - setup
     - +7.1 ps
     - +221.9 ps
     - met
   * - hold
     - +25.1 ps
     - +7.1 ps
     - +25.1 ps, +5.2 ps
   * - ``clk`` insertion
     - **596.0 ps** (595)
     - 402.3 ps
     - as func
   * - ``clk`` skew at the top
     - **52.5 ps** (50)
     - 34.2 ps
     - as func
   * - ``clk`` skew across the levels, each row
     - 64.2 ps (100), 32.9 to 33.0 ps
     - 44.7 ps, 24.9 ps
     - as func
   * - ``axi_clk`` insertion, skew
     - 561.3 ps, 8.4 ps
     - 388.8 ps, 6.7 ps
     - as func

Flat setup and hold now meet (R112 -6.9 ps). The clock check misses
insertion by 1.0 ps and the top's skew by 2.5 ps at SS, at one group of
sinks.

Cause of the clock miss
-----------------------

An own probe of R115's final database at SS (one corner loaded, the
midpoint of early and late arrival, as the check takes it) lists the top's
latest sinks: the 40 registers behind ``u_row_bus.g_gather[1]``'s gate,
593.1 to 596.0 ps, against a top mean of 561.5 ps. The next sink is at
580.2 ps, and the rows' latest at 589.4 ps. Both gather gates carry the
useful skew buffer that the level's repair settings name since R64
(20.9 ps in R115). The same probe read the setup slack into and out of
every gather register:

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - clock arrival
     - setup in, worst
     - setup out, worst
   * - ``g_gather[0]`` (rows 0 and 1)
     - 40
     - 577.8 to 580.2 ps
     - +9.9 ps
     - +339.8 ps
   * - ``g_gather[1]`` (rows 2 and 3)
     - 40
     - 593.1 to 596.0 ps
     - +35.4 ps
     - +470 ps or more

R64's reason holds for the gate of rows 0 and 1, which would miss by
about 11 ps without its buffer. The gate of rows 2 and 3 does not need
it. Commit cb72546 names only the first gate, so the second gate's 40
registers should come to about 575 ps, their paths in keep about 14 ps,
and the top's latest sink becomes the 580.2 ps one.

R118: the repair stage again
----------------------------

Commit cb72546 changes only the level's repair settings, an input of the
repair stage, so make ran the repair, the finish and the top's stream
again from R115's flavour swaps (R117's databases were kept aside). One
round (about 22 min): 61 hold buffers, 59 buffers on long nets, one
useful skew buffer (``g_gather[0]``), 157 cells, 274 nets routed again
with 0 violations::

   func   SS  hold    26.3 ps  setup     7.5 ps  slew   0  capacitance   0
   func   FF  hold     8.5 ps  setup   221.9 ps  slew   0  capacitance   0
   shift  FF  hold    12.0 ps  setup  4003.1 ps  slew   0  capacitance   0

The same probe on R118's final database:

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - clock arrival
     - setup in, worst
     - hold in, worst
     - setup out, worst
   * - ``g_gather[0]``
     - 40
     - 577.8 to 580.2 ps
     - +9.9 ps
     - +157.3 ps
     - +339.9 ps
   * - ``g_gather[1]``
     - 40
     - 571.1 to 574.0 ps
     - +14.6 ps
     - +156.4 ps
     - +498.4 ps

The top's latest sink is now ``gather_pkt_level_s12[15]`` at 580.2 ps.
The row's GDS kept its sha256 (d5b253...).

R119: sign-off of R118
----------------------

``signoff run signoff/policer.toml -j 10 --record`` on R118's final
databases, which wrote the top's rows of ``runs/signoff.csv``::

   SIGNOFF OPEN policer (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Setup +7.5 ps at SS (the same path as R117), hold +6.3 ps at FF in
shift (+9.0 ps in func), port skew 17.8 ps on ``clk`` and 4.3 ps on
``axi_clk``, clock slew 47.1 ps at TT, no slew or capacitance pin over
(worst slew 304.7 ps against 320), IR 2.11% on VDD and 2.05% on VSS at
310.8 mW, 0 DRC violations, and DRC, LVS, levels, equivalence, bench,
coverage, mutants and gate simulation pass. The die area goal is the
only item open.

The project's flat check on R119's folder (``make flat-timing``, func
and shift at SS and FF, then both modes at TT with ``FLAT_RUNS`` set to
the two TT runs at cb72546's scripts; TT is in the check's list since
e7df93d), every item passed:

.. list-table::
   :header-rows: 1

   * - check
     - func SS
     - func TT
     - func FF
     - shift SS, TT, FF
   * - setup
     - +7.1 ps
     - +146.0 ps
     - +221.9 ps
     - met
   * - hold
     - +25.1 ps
     - +14.4 ps
     - +7.5 ps
     - +25.1 ps, +14.4 ps, +4.9 ps
   * - ``clk`` insertion
     - 589.4 ps (595), ``u_row1``'s latest sink
     - 465.4 ps
     - 397.9 ps
     - as func
   * - ``clk`` skew at the top
     - 36.6 ps (50)
     - 30.6 ps
     - 29.7 ps
     - as func
   * - ``clk`` skew across the levels, each row
     - 57.6 ps (100), 32.9 to 33.0 ps
     - 44.1 ps
     - 40.2 ps, 24.9 ps
     - as func
   * - ``axi_clk`` insertion, skew
     - 561.4 ps (714), 8.4 ps
     - 451.8 ps, 7.1 ps
     - 388.8 ps, 6.7 ps
     - as func

With the row's sign-off (R76, ``SIGNOFF PASS``), R118 is the first top
whose sign-off has only the die area goal open while the project's flat
timing and clock checks pass. The top's own utilization check still
misses (32.3% against 50% on R119's folder, 31.4% on R107's; DR-6), as
listed.

R120: hand-off views
--------------------

``make THREADS=4 handoff`` in R115's checkout on R118's top and R32's
row wrote every view of both levels in 19 min. The top's GDS has the
sha256 of the one R119 judged. The views were not read against R119.

What was not run
----------------

- ``make signoff`` from a clean checkout of this flow.
- The project's row view check (``make row-views``) in R115's build
  (the row's views are R32's, as in R111).
- The ECO revisions on this base (they ran on R111's top, HE21 onward in
  ``runs/eco_top_revisions.rst``).
