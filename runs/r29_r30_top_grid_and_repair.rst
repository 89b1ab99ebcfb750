R29 and R30: the top's power grid, state machines kept, repair after routing
==========================================================================

R28's own checks on the routed top
----------------------------------

The project's own checks ran on R28's sign-off folders (second checkout,
4 threads): ``make project-checks project-checks-fail`` and the scan shift
simulation through every chain of the final netlists.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - flat timing, func SS
     - fails
     - setup -47.1 ps (gather behind row 0); sign-off read -41.5
   * - flat timing, func and shift FF
     - fails
     - hold -6.1 ps (``now_s1`` to ``now_s2``)
   * - clock insertion, clk, SS
     - fails
     - 661.1 ps at ``op_now[0]`` (behind ``u_gate_op`` and a far-sink
       buffer) against 595; two more sinks over 595
   * - clock skew, clk, SS and FF
     - fails
     - 299.8 and 180.8 ps at the top and across the levels against 50
       and 100; the exact table's key SRAMs at 361 ps, hung early on
       purpose, to 661 ps; each row 31.3 and 23.2 ps
   * - axi_clk
     - passes
     - 493.3 ps insertion, 4.4 ps skew at SS
   * - clock-path slew
     - no limit set
     - the SDC sets no clock-path slew limit; 17,029 tree pins within
       their Liberty limits
   * - SLVT share
     - passes
     - row 10.3%, top 7.8%, whole chip 9.2%
   * - utilization
     - row passes, top fails
     - row 49.9% (46 +- 4); top 19.2% of the die less the rows (DR-6)
   * - scan shift, row and top
     - passes
     - 34 chains of the top (24 through the rows) hold all 12,332 flops
   * - four-state simulation
     - passes
     - 280 cycles after reset, no control output unknown
   * - failing cases
     - each fails as it must
     - flat timing, clock tree, SLVT share, utilization, scan shift,
       four-state

The scan shift simulation is zero-delay, so it does not see the
shift-mode hold miss.

The IR drop of R28
------------------

Sign-off read 29.1% on VDD and 32.6% on VSS at the rows against 2%. Its
per-segment currents (``ir/VDD.current.csv``) show each row's power
entering at the centre of each of its 16 M6 supply pins. R28's grid fed a
pin only where an M9 strap crossed it, 2 to 12 um from that centre, and
the 0.288 um pin carried up to 31 mA over that stretch (about 90 mV on
row 0). In the strip, the west end read 26%: the bumps sat at y = 20 um on
M9 while the M8 strap of the same net ran at y = 40 um, and the M7 straps
were 0.544 um wide at a 40 um pitch.

A probe of our own (OpenROAD's drop analysis on the floorplan with its
grid, each row at 158 mW, the bumps as sources) read 21.8 to 32.6% at the
rows with R28's grid, as sign-off did, and 5.1 to 7.6% with the new one.
It gives no usable figure for the strip, since the floorplan has no
placed cells. The probe is not part of the project.

The new grid (commit c644f13): M7 straps every 10.8 um, M8 straps of
1.6 um every 5.4 um over each of the rows' M6 pins, M9 straps of 1.8 um
4 um apart, bumps on the centre of every fifth M9 strap of each net, M7
straps over each row every 10.8 um and a VDD and a VSS strap 0.3 um
either side of its centre line, and no stacks from M6 straight to M9
(which left the M7 landings that broke M7.W.2).

Of a row's 158.3 mW, 149.7 mW are its 16 register files. Sign-off counts
each at its Liberty power at the workload (6.86 mW) plus the limits'
``macro_mw`` of 2.5 mW, 9.36 mW, where the requirements take 2.5 mW for a
two-port macro.

R29: synthesis to sign-off with the new grid
--------------------------------------------

R29 (commit c644f13, 8 threads) also synthesises with ``-nofsm``, so the
promotion buffer's state register keeps the RTL's encoding, and buffers
far clock sinks in groups within 40 um of each other.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (SS)
     - hold (flow)
     - other
   * - placement
     - -78.0 / -241.5
     -
     - the gather registers of row 0 placed far from their compare
   * - tree
     - -22.8 / -622.0
     - +0.5
     - 12 groups of far sinks; the gather registers' clock 730 ps at SS
   * - global route
     - -30.6 / -1,070.3
     - +0.8
     - overflow 0; -37.3 before repair
   * - detailed route
     -
     -
     - 13,510 markers after the first pass, then 2,465, 1,317, 43, 4, 2,
       2 and 0; 100 minutes, 24.1 GB peak (R28: 13,643 to 0 in about 90)
   * - after 248 cells to SLVT
     - -42.8 / -785.9
     - -9.7
     - extracted

Sign-off of R29's database (``signoff run -j 6`` with a copy of
``signoff/policer.toml`` pointing at R29's files, 33 minutes): SIGNOFF
FAIL, 23 passed.

.. list-table::
   :header-rows: 1

   * - check
     - R28
     - R29
   * - rtl
     - 187 registers differ
     - passes (the two pending rows were then removed)
   * - crossings
     - ``s_axi_aresetn`` unmatched
     - passes
   * - drc
     - M7.W.2 on 33 straps
     - passes (pending row then removed)
   * - ir
     - 29.1% VDD, 32.6% VSS
     - 5.6% VDD at ``u_row0``, 6.6% VSS at ``u_row3``
   * - clocks
     - clock slew 114 ps; port skew 116 ps
     - clock slew passes; port skew 91.2 ps at ``lookup_s1`` (SS)
   * - slack
     - setup -41.5, hold -6.1 (FF)
     - setup -42.8 (``gather_pkt_level_s12[2]`` to the color stage);
       hold -9.7 at FF and -6.0 at SS, ``rate_table[722]`` to
       ``rate_table[978]/SI``
   * - electrical
     - 14 pins over 320 ps at SS
     - 15 pins, worst 369.9 ps
   * - record
     - no row
     - figures differ from the recorded R28 row

Power 708.2 mW.

Repair after routing
--------------------

The ECO stage of the top now repairs slew and hold on the routed
database and routes the touched nets again (commit daf9d73). A trial on
R28's routed database in a second checkout: ``repair_design`` and hold
repair added 48 buffers and resized 10 cells, 142 nets were routed again
with 0 markers in 19 minutes; extracted, FF hold went from -6.1 to +5.1
ps and slew over 320 ps from 14 pins to 4. Setup repair in the same
step expected -30.8 ps and gave -45.7 once routed, so it is left out. The
clock nets' non-default rules, read back from the database, left about
740 markers on M1 and M2 against the rails on clock nets that the repair
had not touched; they are set aside for that route and given back before
the database is written.

R30 is this stage on R29's routed database. Its first two attempts
stopped with DRT-1231 on ``u_row1/res_byte_level[18]``, then ``[19]``,
whose M5 pins stand 0.192 um apart; hold buffers had cut the nets from
the rows' outputs. With those nets left untouched (commit 28f9cae; with
every row net untouched, 14 pins stayed over the slew limit in the
estimate, with only the output nets, 8), repair added 6 buffers, resized
6 cells and added 31 hold buffers (estimated hold +5.1 ps at FF), and
the router stopped again on ``u_row1/res_byte_level[18]`` in its second
pass. So the stop does not come from a cell on that net. Each attempt
takes about 20 minutes, and the stage allows four; with the session's
time the repair was taken out again (commit 035156b). The ECO stage is
flavour swaps only, as in R29, and ``make final`` at that commit gave
R29's databases byte for byte.

R29's official sign-off run
---------------------------

``signoff run -j 12 --record signoff/policer.toml`` on R29's database
in the build folder, with the pending rows updated to R29's figures, at
the commit that lands this record, took 18 minutes (DRC 1,027 s): SIGNOFF
OPEN, 25 checks passed; open ir, slack, clocks (port skew) and
electrical, each with R29's figure above. It wrote the top's figures to
``runs/signoff.csv``: power 708.2 mW, cell area 5,895 um2, setup -42.8
ps, hold -9.7 ps.

R29's own checks
----------------

The same checks on R29's sign-off folder (second checkout, 3 threads):
flat setup -42.8 ps at SS (equal to sign-off's), hold -9.7 ps at FF and
-6.0 at SS in func and shift; clk insertion 721.3 ps at SS (484.1 at FF)
against 595; clk skew 348.5 ps at SS and 236.4 at FF at the top and
across the levels against 50 and 100, each row 31.3 and 23.2; axi_clk
486.4 ps and 5.3 ps; SLVT row 10.3%, top 9.1%, chip 9.8%; utilization
row 49.9%, top 19.3%; each failing case fails as it must. The scan shift
simulation of the top first stopped at compile: the routed top's timing
ECO had given the clock gate ``u_row_bus.g_slice[2].u_gate_late`` its
SLVT twin, which the simulation had no model of. With a model of that
cell, 34 chains hold all 12,329 flops, and the row's failing case fails.
The four-state simulation passes and its failing case fails.

make signoff
------------

``make signoff THREADS=12`` at commit 5603281 on the built tree (no
stage rebuilt; not a clean checkout) took 34 minutes and ended with the
failures that the misses call for: ``sketch_row`` SIGNOFF PASS, 28
passed; ``policer`` SIGNOFF OPEN, 26 passed, open ir, slack, clocks and
electrical with R29's figures; flat timing fails in each mode and corner
(the figures of R29's own checks above), the top's utilization fails at
19.3%; the SLVT share, the scan shift simulations of the row and the top
(34 chains, 12,329 flops), the four-state simulation and every failing
case pass.

