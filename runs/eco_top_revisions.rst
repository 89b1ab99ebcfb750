HE9 onward: ECO revisions at the top on the new grid
====================================================

We ran both functional ECOs again at the top built on the grid of the IR
estimate, first on a stand-in base and then on the base of R102. The row
is R76's signed-off row (R32's databases) in both.

* Stand-in base: R97's route with its second repair round finished by
  hand (not a stage result), the database of R100 and R101.
* Base of R102: R97's route with the repair stage of commit 995460d
  (every flow view met: setup +7.3 ps at SS, hold +3.6 ps in shift at
  FF, no slew or capacitance miss, as that run reports).

Base and overrides
------------------

The bases' hash files were written for older text of some stage
scripts, so a plain ``make eco-a`` would rebuild the base. We copied the
databases into this build and pointed the ECO starts at copies that no
stage rule makes.

.. list-table::
   :header-rows: 1

   * - copy in ``build/``
     - from the base's build
   * - ``sketch_row/`` (whole folder, hash files included)
     - the row of R76 (R32's databases), the same files in both bases'
       builds
   * - ``base/sketch_row/start.odb``, ``start.spef``
     - the row's ``9_final.odb`` and ``9_final.spef``
   * - ``base/policer/start.odb``, ``start.spef``, ``start.def``,
       ``start.lefs``
     - the top's ``9_final.*``
   * - ``signoff/sketch_row/``
     - the row's own sign-off run (R76), so that sign-off counts the
       rows' power at the top

Every make of the ECO targets, scan shift included, is given
``ECO_START_a_sketch_row=build/base/sketch_row/start.odb`` and
``ECO_START_a_policer=build/base/policer/start.odb``. A name
``9_final.odb`` under ``build/`` would match the base's stage rules, so
the copies are named ``start.odb``. ``make -n`` then listed only the
copy's synthesis and the ECO stages of the level asked for. The top's
sign-off takes ``-D start=build/base/policer/start.odb`` for its frozen
check. One ``make eco-scan-a-row`` without the overrides started the
base row's ``8_swap`` stage in this build. It was stopped within
seconds, before it wrote a database, and the row's ``8_swap.hash`` was
copied back from the base's build.

The runs on R102's base use a second checkout of the same commits whose
build is the subfolder ``r102/build`` of this build. Its ``eco_a/src``,
``eco_a/sketch_row`` (with hash files) and ``signoff/sketch_row-eco_a``
are copies of HE9's, since the row and its start are the same files, and
``make -n`` listed only the top's stages.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - base
     - what
   * - HE9
     - R76's row
     - row ECO (a) (commit 4a23823), ``make eco-scan-a-row``,
       ``signoff run -j 4 signoff/sketch_row_eco_a.toml``
   * - HE10
     - stand-in
     - top ECO (a) with the scan enable fix of 7788fb4 (commit 4a23823,
       ``make THREADS=4``), ``make eco-scan-a-top``
   * - HE11
     - stand-in
     - ``signoff run -j 6 signoff/policer_eco_a.toml -D
       start=build/base/policer/start.odb`` on HE10
   * - HE12
     - stand-in
     - top ECO (b) on HE10: bench of the patched RTL, plan; the stage
       itself was stopped after its netlist session (see below)
   * - HE13
     - R102
     - top ECO (a) (commit 5068474), ``make eco-scan-a-top``
   * - HE14
     - R102
     - ``signoff run signoff/policer_eco_a.toml`` on HE13
   * - HE15
     - R102
     - top ECO (b) on HE13, ``make eco-scan-b-top``
   * - HE16
     - R102
     - ``signoff run signoff/policer_eco_b.toml`` on HE15

HE9: ECO (a) in the row
-----------------------

The stage made the same patch as R77 with the present stage (hold and
slew steps, room for wide cells, the clock rules set aside in the
route). No hold endpoint of the patch read under 4 ps before the route,
so no delay cell was added, and no pin of the patch's nets was over 90%
of the slew limit::

   eco: 117 cells added, 66 cells swept
   eco: byte_charge_s7\[14\] on clock leaf clknet_4_11__leaf_clk_s7 of byte_charge_s7\[4\], 2.3 um away
   eco: byte_charge_s7\[14\] spliced into the chain after byte_sum_s6\[5\], scan enable net3556
   eco: 0 delay cells, 117 cells added, 33 left of the specification's 150
   eco: 38 cells swapped to SLVT

The scan shift simulation passes (``SCAN SHIFT PASS``, 6 chains with
1,353 flops, the base's 1,352 and the new one; the longest chain holds
227). Sign-off::

   SIGNOFF PASS sketch_row-eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure (HE9)
     - value
   * - cells added, removed, resized, moved
     - 117, 66, 17, 0 of 12,455
   * - setup at SS, hold at FF (worst of func and shift)
     - +7.2 ps, +6.9 ps
   * - hold at SS and TT
     - +23.0 ps, +13.5 ps
   * - IR drop, power
     - 0.594%, 58.29 mW
   * - clock latency, skew, clock slew (SS)
     - 226.4 ps, 30.8 ps, 27.8 ps
   * - equivalence, record
     - pass, pass (within 2% of R79's row)

Sign-off folder: ``build/signoff/sketch_row-eco_a``.

HE10 and HE11: ECO (a) at the top on the stand-in
-------------------------------------------------

The stage placed both new registers by their logic and gave each the
scan enable net of the register before it in the chain (7788fb4's
fix), so neither reads the port's own net::

   eco: 139 cells added, 128 cells swept
   eco: u_exact_table.length_s5\[14\] on clock leaf clknet_3_7__leaf_u_exact_table.clk_s5_clone4 of u_exact_table.length_s5\[12\], 4.0 um away
   eco: u_exact_table.length_s6\[14\] on clock leaf clknet_3_6__leaf_u_exact_table.clk_s6_clone4 of u_exact_table.byte_addend_s6\[19\], 0.4 um away
   eco: u_exact_table.length_s5\[14\] spliced into the chain after u_exact_table.byte_drain_s6\[9\], scan enable net8423
   eco: u_exact_table.length_s6\[14\] spliced into the chain after u_exact_table.byte_addend_s6\[19\], scan enable net8424
   eco: hold at u_exact_table.length_s5[14]/SI 2.4 ps, 21.7 ps after delay cells HB1xp67_ASAP7_75t_R, setup 595.0 ps
   eco: 1 delay cells, 140 cells added, 10 left of the specification's 150
   eco: 357 nets routed again
   routing violations 0
   eco: 116 cells swapped to SLVT

The detailed route took four passes (974 markers after the first). The
flow's session read setup -93.4 ps at SS before the swaps and +3.1 ps
after them, hold +9.4 ps at FF. The whole make took 59 min at 4 threads.
The scan shift simulation of its netlist with revision a's rows passes:
``SCAN SHIFT PASS``, 35 chains with 12,580 flops.

HE11's verdict::

   SIGNOFF FAIL policer-eco_a (not signed off): 27 passed; failed: slack, electrical, goals, record; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - fail: setup -5.3 ps at SS in func, ``desc_class[2]`` to
       ``u_desc_in.class_s1[2]``, 16 of 15,977 endpoints, all from
       descriptor input ports; the base's listed miss (-9.5 ps in
       R100). Hold passes in every mode and corner
   * - electrical
     - fail: ``place7574/A`` at 331.4 ps at SS in func and shift, the
       base's listed pin (R100). No pin of the new registers is over
   * - goals
     - fail: die area 81,571 um2 against 72,200, the base's listed goal.
       cells_added 140 of 150 and cells_moved 0% pass
   * - record
     - error: ``runs/signoff.csv`` has no row for ``policer-eco_a``
   * - levels, ir, equiv, frozen, clocks, drc, lvs and the rest
     - pass: levels with revision a's row run (HE9) in the build, IR
       2.11% with the rows' power in (306.1 mW)

.. list-table::
   :header-rows: 1

   * - figure
     - HE8 (R93, old grid)
     - HE11 (stand-in)
   * - cells added, removed, resized, moved
     - 142, 121, 33, 0
     - 140, 128, 93, 0 of 38,615
   * - setup at SS
     - +3.1 ps
     - -5.3 ps (descriptor inputs, the base's)
   * - hold at FF, TT, SS
     - +6.0, +14.7, +21.6 ps
     - +9.4, +15.2, +25.9 ps
   * - hold at ``length_s5[2]`` (FF)
     - not in the report's head
     - +11.6 ps
   * - slew at the new registers' SE pins
     - 326.4 and 325.5 ps
     - under the limit, no pin listed
   * - IR drop, power
     - 2.60%, 73.0 mW (rows left out)
     - 2.11%, 306.1 mW
   * - clock latency, skew, clock slew
     -
     - 576.7 ps, 69.0 ps, 59.5 ps

Equivalence proved 45 of 45 outputs, 7,178 of 7,178 registers' next
states and 1,546 of 1,546 macro inputs. Sign-off folder:
``build/signoff/policer-eco_a``.

HE12: ECO (b) on the stand-in
-----------------------------

eco/b's patches still apply to the present tree after eco/a's (one
hunk of the specification at an offset of 7 lines). REFUSED stays at
0x024, which the base's register file leaves unmapped (INJECT is the
last word below 0x080 at 0x020).

The bench of the patched RTL (``signoff run signoff/policer_eco_b.toml
--only design,bench``) passes, 15 of 15 runs. The directed run streams
260 refusals, one every five cycles, reads REFUSED (saturated at 255
with its flag) against the model, clears it with a write and reads it
again, reads the flag after the next refusal, then races a refusal
against a clear in every cycle from one to the request delay plus 8, on
both clock phases::

   cycle 6202: REFUSED counts a refusal whose slot A trails the clear's acceptance by -3 cycles or more, and loses it at -4 or fewer

The first start of the ECO stage on HE10 stopped in its first rewiring
round::

   Error: eco_function.tcl, 52 can't read "::eco_nets": no such variable

The round found named nets to move but built no cell, and ``eco_apply``
read the list of new nets before any had been made. The stage now makes
the list empty first, and a round that builds no cell ends the rounds
unless it moved loads, after which the database is read again (commit
5068474). HE9 and HE10 moved no loads in a round without cells, so the
change leaves them as they are; their hash files were written again with
``make -t``. The plan then reads (a session of the stage with
``PLAN_ONLY`` set)::

   eco: 20 changed inputs, 0 changed outputs, 11 new registers, 0 registers gone, 118 cells copied, 1 inverters
   eco: 130 cells to add

The eleven new registers are those that ``signoff/policer_eco_b.toml``
lists. We stopped the stage after its netlist session when R102's base
was ready, so that the top's ECO stages ran one at a time on that base;
ECO (b) on the stand-in was not run further.

HE13 and HE14: ECO (a) at the top on R102's base
------------------------------------------------

The stage made the same patch as HE10, with the same placement, clock
leaves, scan splices, scan enable nets and one HB1xp67 at
``length_s5[14]/SI`` (140 cells added, 128 swept). The detailed route
took four passes (975 markers after the first) to 0 violations. The
flow's session read setup -95.1 ps at SS before the swaps and +4.4 ps
after 59 SLVT swaps, hold +11.4 ps at FF. The make took 94 min at 4
threads beside two other routed tops on the machine. The scan shift
simulation of its netlist passes: ``SCAN SHIFT PASS``, 35 chains with
12,580 flops.

HE14 ran from the second checkout. Its first start found no locked
limits beside that checkout (``N/A lock``) and was stopped; the second
start had them in place. It ran with ``--record``,
which wrote the revision's 16 figures to ``runs/signoff.csv``::

   SIGNOFF FAIL policer-eco_a (not signed off): 28 passed; failed: slack, goals; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - fail: setup -1.2 ps at SS in func, ``desc_class[5]`` to
       ``u_desc_in.class_s1[5]``, 3 of 15,977 endpoints (2.2 ps in all).
       The base's own sign-off R103 reads the same three endpoints at
       -1.3 ps, under the pending row of the base's setup
   * - goals
     - fail: die area 81,571 um2 against 72,200, the base's listed goal.
       cells_added 140 of 150 and cells_moved 0% pass
   * - record
     - not applicable: the figures were written by this run, not
       compared
   * - electrical
     - pass: no pin over the slew limit (the base's pin is mended in
       R102)
   * - levels, ir, equiv, frozen, clocks, drc, lvs and the rest
     - pass

.. list-table::
   :header-rows: 1

   * - figure
     - HE11 (stand-in)
     - HE14 (R102)
   * - cells added, removed, resized, moved
     - 140, 128, 93, 0 of 38,615
     - 140, 128, 39, 0 of 38,586
   * - setup at SS
     - -5.3 ps
     - -1.2 ps (the base's -1.3 ps)
   * - hold at FF, TT, SS (func)
     - +9.4, +15.2, +25.9 ps
     - +11.4, +18.8, +29.5 ps
   * - hold in shift at FF
     - +9.4 ps
     - +8.9 ps
   * - hold at ``length_s5[2]`` (FF)
     - +11.6 ps
     - +11.4 ps
   * - IR drop, power
     - 2.11%, 306.1 mW
     - 2.11%, 306.1 mW
   * - clock latency, skew, port skew, clock slew
     - 576.7, 69.0, 31.9, 59.5 ps
     - 577.7, 69.2, 30.8, 59.5 ps

Equivalence proved 45 of 45 outputs, 7,178 of 7,178 registers' next
states and 1,546 of 1,546 macro inputs. Sign-off folder:
``r102/build/signoff/policer-eco_a`` in this build.

HE15 and HE16: ECO (b) at the top on R102's base
------------------------------------------------

The first start of HE15 was killed by the kernel's out-of-memory killer
in its detailed route (18.8 GB resident, with HE14's sign-off and
another routed top on the machine); it was started again alone. Its
stage, up to the route::

   eco: 20 changed inputs, 0 changed outputs, 11 new registers, 0 registers gone, 118 cells copied, 1 inverters
   eco: 130 cells added, 79 cells swept
   eco: anchor u_promotion_buffer.*, 48 cells
   eco: 130 new cells placed, at most 22.3 um from their targets
   eco: hold at u_desc_in.g_key_delay[5].key_held[99]/SI -8.2 ps, 12.3 ps after delay cells HB1xp67_ASAP7_75t_R, setup 624.7 ps
   eco: hold at u_desc_in.g_key_delay[7].key_held[70]/SI -6.6 ps, 13.6 ps after delay cells HB1xp67_ASAP7_75t_R, setup 598.6 ps
   eco: hold at u_desc_in.g_key_delay[8].key_held[104]/SI 2.0 ps, 23.9 ps after delay cells HB1xp67_ASAP7_75t_R, setup 587.4 ps
   eco: hold at u_axi_regs.registers.refused_count[4]/SI 3.2 ps, 17.3 ps after delay cells HB1xp67_ASAP7_75t_R, setup 607.9 ps
   eco: 4 delay cells, 134 cells added, 16 left of the specification's 150
   eco: 396 nets routed again

The first pass of its detailed route left 1,789 markers. Eight of the
eleven registers took the leaf of a promotion buffer register
(``clknet_3_7__leaf_clock_registers_1_net9030``). The other three,
``refused_count[7]``, ``refused_flag`` and ``select_refused``, took
``clock_gate_feed_1_net9036``, the ungated net that feeds the clock gate
of ``u_desc_in.g_key_delay[13]``: the stage takes the nearest cell that
shares the clock in the new netlist, and a clock gate qualifies. The net
is ungated ``clk``, but it is a gate's input, not a register leaf, so
these registers see the clock ahead of their neighbours. Sign-off will
show whether this costs slack or skew; the stage was not changed.
Five new registers were spliced after one chain register
(``u_desc_in.g_key_delay[12].key_held[60]``), which stacks them in that
chain in reverse order.

The second pass left 217 markers, and the third stopped the stage::

   [ERROR DRT-1231] Pin cfg_wdata\[19\]/SE does not have access point
   Error: eco_function.tcl, 266 DRT-1231

``cfg_wdata[19]`` is a register of the base, and its scan enable net
(``net8938`` in HE13's netlist) is none of the six that the new
registers took (``net8657``, ``net8666``, ``net8687``, ``net8689``,
``net8719``, ``net8729``). We did not find which edit reached that pin
(a new or delay cell placed against it, or a net of its routed again);
HE15 has no database and HE16 did not run. ECO (b) is not signed off on either base.

What was not run
----------------

* ECO (b) on the stand-in past its netlist session and plan: the stage
  was stopped when R102's base was ready (HE12).
* ECO (b) on R102's base past its route (HE15 stopped on DRT-1231), its
  scan shift simulation and its sign-off (HE16).
* The row's ECO (a) was not run again on R102's base, whose row is the
  same files as the stand-in's; HE9's row and its sign-off run were
  copied.
* HE11's and HE14's record check: HE11 ran without ``--record`` (no row
  for ``policer-eco_a`` then); HE14 wrote its figures, so its record
  check compared nothing.
* The longest chain of revision a's row holds 227 flops (base 226); we
  did not run the project's placement and scan target script on it.

HE17 onward: the ECO stage's three faults
=========================================

We mended the three faults that HE15 showed in the ECO stage and started
both revisions again on R106, the top that is signed off to ``SIGNOFF
OPEN`` (R109). The base's final database and SPEF were copied from R106's
build into ``build/base/policer/start.*``, R76's row into
``build/sketch_row``, and the row's own sign-off runs (R76, HE9) into
``build/signoff``, as for HE9 to HE16. The row's timing views of revision
a were written again by the present abstract stage (port tables of the
row timed with its derates), one corner a session. Neither top revision
reached a database: the top's ECO stage needs about 21 GB in its detailed
route, and both starts were stopped beside other routed tops.

.. list-table::
   :header-rows: 1

   * - run
     - base
     - what
   * - HE17
     - R106
     - top ECO (a) with the stage of befe4f3, ``make eco-scan-a-top``;
       killed for memory in its detailed route
   * - HE18
     - HE13
     - HE15's stage again up to its route, on the same inputs, then the
       mended stage on the same inputs up to its route
   * - HE19
     - R76's row
     - row ECO (a) with the mended stage (f17b4e3),
       ``make eco-scan-a-row`` and the row's views
   * - HE20
     - R106
     - top ECO (a) with the mended stage (f17b4e3),
       ``make eco-scan-a-top``; stopped in its detailed route

HE17: ECO (a) on R106, stopped
------------------------------

Up to its route the stage made HE13's patch on R106: 139 cells placed at
most 2.5 um from their targets, the same clock leaves, splices and scan
enable nets, one HB1xp67 at ``length_s5[14]/SI`` (2.4 ps, 28.3 ps once
placed), 140 cells added and 357 nets routed again. The kernel's
out-of-memory killer stopped the session in the first pass of its
detailed route at 21.2 GB resident, beside R111's route (21 GB) and a
row's route (7 GB) of other builds; the session had been given the
higher out-of-memory score, so that R111's route was kept. Since the
stage had to run again, we mended it first.

HE18: the three faults
----------------------

The stage of HE15 (the same scripts, logic, start and row views) was run
again up to the line before its detailed route, with the database written
there. Its lines up to that point equal HE15's.

*Clock leaves.* ``eco_clock`` took the nearest cell whose ``CLK`` pin
shares the new register's clock in the new netlist. The clock gate of
``u_desc_in.g_key_delay[13]`` has such a pin, so three registers took its
input net ``clock_gate_feed_1_net9036``, which feeds fifteen clock gates
and no register. A new register now takes the leaf of the nearest register
whose clock net is driven by a cell of the clock network
(``clock_network_cells``) and reaches registers alone, and
``eco_check_clock_leaves`` stops the stage when a new register is
elsewhere. On HE15's state the check stops the session::

   Error: check_he15.tcl, 6 new registers off the clock leaves:
   u_axi_regs.registers.refused_count\[7\]: clock net clock_gate_feed_1_net9036 is no register leaf, it feeds u_promotion_buffer.u_gate_buffer.u_cell_clone4 (ICGx1_ASAP7_75t_L) of the clock network

(the same line for ``refused_flag`` and ``select_refused``), and so it
does in ``make eco-clock-fails``, which moves ECO (a)'s
``length_s5[14]`` onto the input net of the nearest clock gate
(``tests/cases/eco_clock/gate_input.tcl``, run on HE13's top)::

   u_exact_table.length_s5\[14\]: clock net clock_gate_pad_net9205 is no register leaf, it feeds u_desc_in.u_gate_launch_s2.u_cell_clone3 (ICGx1_ASAP7_75t_L) of the clock network

*Scan splices.* Each new register was spliced right after the nearest
chained register, so five that chose ``key_held[60]`` stood behind it in
reverse order. A register that picks a register already taken now
follows the last new register spliced there, and the stage walks each
chain from the chained register and stops if it does not meet them in
that order.

*DRT-1231 at* ``cfg_wdata[19]/SE``. Neither the register nor any of its
nets was moved or taken by the ECO, and no new or delay cell sits within
3 um of it in its row or the rows beside it. The register's scan enable
net ``net8938``, a net of R102's base, reaches the pin's M2 shape (x
352.237 to 353.255 um) with a stub that ends at x = 352.260 um, 23 nm
inside it::

   NEW M2 ( 352161 30825 ) ( 352260 * 0 )

x = 352.260 um is gcell line 618 (0.57 um gcells), an edge of every
worker of the router's second optimization iteration, whose workers are
seven gcells wide from an offset of -5. A worker after the first pass is
routed only if it holds markers, and the one from x = 348.27 to 352.26
um and y = 29.07 to 33.06 um held at least five new cells of ECO (b)
(``eco_b_5``, ``eco_b_49``, ``eco_b_80``, ``eco_b_86``, ``eco_b_87``).
The router took the pin into that worker through the stub's end, found
none of the pin's access points inside the worker and stopped. HE13's
route passed the same stub without stopping, so that worker had no
marker to route then. The stage now routes again, before the detailed
route, every net whose wire ends on a line of the global routing grid
inside the box of one of its own cell pins (``pin_stub_nets``, 4 s on
the top). On HE15's state it finds ``net8938`` and five others
(``_00339_``, ``net8880``, ``net8890``, ``net10362`` and
``u_exact_table.target_forward_next[32]``).

The mended stage on HE15's inputs, up to its route::

   eco: u_axi_regs.registers.refused_count\[7\] on clock leaf clknet_leaf_37_clock_registers_2_net9039 of u_color.g_class_delay\[14\].u_gate.enable, 7.6 um away
   eco: u_axi_regs.registers.refused_flag on clock leaf clknet_3_7__leaf_clock_registers_1_net9030 of flush_start, 11.3 um away
   eco: u_axi_regs.registers.select_refused on clock leaf clknet_3_7__leaf_clock_registers_1_net9030 of flush_start, 11.4 um away
   eco: 11 new registers on register clock leaves
   eco: chain u_desc_in.g_key_delay\[12\].key_held\[60\] -> refused -> u_axi_regs.registers.refused_count\[1\] -> u_axi_regs.registers.refused_count\[2\] -> u_axi_regs.registers.refused_count\[3\] -> u_axi_regs.registers.refused_count\[4\] -> u_desc_in.flush_pending
   eco: 2 delay cells, 132 cells added, 18 left of the specification's 150
   eco: net8938 routed again, its wire ends at (352.26, 30.825) um on M2 over cfg_wdata\[19\]/SE
   eco: 400 nets routed again

The other eight registers keep HE15's leaves. The delay cells moved with
the chains: HE15's four at three ``key_held`` scan inputs and
``refused_count[4]/SI`` became two, at ``refused/SI`` and
``refused_count[5]/SI``. On estimated wires the worst hold is +7.2 ps
(HE15 +4.5 ps) and the worst setup -56.1 ps, as in HE15, before the
finish stage's swaps. These lines are from the stage of dab7c35; its
route was not run on HE13's top.

HE19: ECO (a) in the row again
------------------------------

The mended stage gave HE9's row exactly: the same leaf and splice, no
stub found, 117 cells added, 290 nets routed again, 38 SLVT swaps, and a
final DEF and netlist byte for byte equal to HE9's, so the GDS was not
streamed again and HE9's sign-off run (``SIGNOFF PASS``, 30 passed)
stands for it. The scan shift simulation passes (6 chains, 1,353 flops).

HE20: ECO (a) on R106 with the mended stage, stopped
----------------------------------------------------

Up to its route the stage repeated HE17, and found on R106 the same six
stubs as on HE13's top::

   eco: 2 new registers on register clock leaves
   eco: chain u_exact_table.byte_drain_s6\[9\] -> u_exact_table.length_s5\[14\] -> u_exact_table.byte_addend_s6\[10\]
   eco: chain u_exact_table.byte_addend_s6\[19\] -> u_exact_table.length_s6\[14\] -> u_exact_table.byte_addend_s6\[18\]
   eco: 1 delay cells, 140 cells added, 10 left of the specification's 150
   eco: net8938 routed again, its wire ends at (352.26, 30.825) um on M2 over cfg_wdata\[19\]/SE
   eco: 363 nets routed again

The first pass of the detailed route left 992 markers (HE13 975, HE15
1,789). The session was held whenever less than 6 GB of memory was free,
from 09:05 to 09:38 and from 09:54, at 21.7 GB resident, beside other
builds' routed tops (a detailed route, then a repair), and it was killed
(SIGKILL) in its second pass at about 10:07, to give its memory to
R113's detailed route. No database was written, and neither ``make eco-scan-a-top`` nor
the rest ran.

The chain check was then made a proc of its own (dab7c35), with the same
output, and given a failing case: ``make eco-scan-order-fails`` gives it
two registers of a chain in reverse order, and it stops the session on
HE13's top::

   Error: reverse_order.tcl, 32 the chain after cfg_rd\[2\] runs cfg_rd\[2\] -> u_axi_regs.registers.read_word\[7\] -> cfg_wdata\[14\] -> row_rst_n\[0\], not in the order spliced

``make eco-clock-fails`` passes in the same way (both with
``ECO_CLOCK_CASE_DB`` set to HE13's top, since HE20 wrote none). A make
of this commit runs the ECO stages of both levels again, because their
scripts changed.

What was not run
----------------

* HE20's detailed route past its second pass, its finish, and the scan
  shift simulation of revision a on R106.
* The sign-off of revision a on R106 (``signoff run
  signoff/policer_eco_a.toml --out build/signoff/policer-eco_a_h_eco4``),
  and all of revision b: its stage, scan shift and sign-off.
* A detailed route of the mended stage on HE15's inputs. That the stub
  search removes DRT-1231 rests on the geometry of HE15's stop (the stub
  found is the pin and the worker edge of the error); no route has shown
  it.
* The top's revisions on R111, the base built against the corrected row
  views, which was not ready.
* The top's ECO stage needs about 21 GB in its detailed route (HE15,
  HE17, HE20), as much as a routed top's own route, so it cannot run
  beside one on this machine; the router loads the whole top, although
  only workers with markers are routed after the first pass.

HE21 onward: both revisions on R111
===================================

We ran ECO (a) and then ECO (b) at the top on R111's routed and repaired
top, the database that R116 judged (``SIGNOFF FAIL`` on setup -7.8 ps at
``u_row3/op_valid`` and port skew 45.2 ps). The rows are revision a's row
of HE19.

Base and overrides
------------------

R111's netlist is the top's synthesis before SY4. Since eb6f76d the top's
synthesis keeps the row bus's registers one for each row (7,180 flops
against R111's 7,166), so the patched copy of the present tree would hand
the ECO stage fourteen registers and their rewiring that belong to
neither ECO. We therefore ran the ECO targets from a checkout of b57f8c2,
the last commit before SY4. Its ECO scripts, patches, RTL, constraints
and sign-off configurations equal those of 4cda8dd, and the patched
copy's synthesis gives 7,168 flops, R111's 7,166 and ECO (a)'s two.

.. list-table::
   :header-rows: 1

   * - copy in ``build/``
     - from
   * - ``sketch_row/`` (whole folder, hash files included)
     - R111's build, R32's row
   * - ``base/policer/start.odb``, ``.spef``, ``.def``, ``.lefs``
     - R111's ``9_final.*``
   * - ``base/sketch_row/start.odb``, ``.spef``
     - the row's ``9_final.*``, the same files as HE19's start
   * - ``eco_a/sketch_row/`` (whole folder, hash files included)
     - HE19
   * - ``eco_a/src/build/sketch_row``, ``eco_a/src/build/policer``
     - the patched copy's synthesis of HE19 and HE20 (its hash matched)
   * - ``signoff/sketch_row``, ``signoff/sketch_row-eco_a``
     - R111's build (the row's run), HE9

The row's ECO stage hashes still named ``pin_stub_nets`` in
``flow/lib/eco.tcl``, which b57f8c2 moved to ``flow/eco/logic.tcl`` with
the same text, so make would have run the row's ECO (a) again. We
recorded the present inputs as built with ``make -t`` on the row's
targets alone, so the row is HE19's files. ``make -n`` then listed only
the top's netlist session, ECO stage, finish, GDS, design files and scan
shift simulation. Every make had ``ECO_START_a_sketch_row`` and
``ECO_START_a_policer`` pointed at the copies, as for HE9 to HE20, and the
sign-off had ``-D start=build/base/policer/start.odb``. The sign-off ran
from a checkout of 4cda8dd on the same build folder, for the present
pending list.

.. list-table::
   :header-rows: 1

   * - run
     - base
     - what
   * - HE21
     - R111
     - top ECO (a), ``make THREADS=4 eco-a eco-scan-a-top``
   * - HE22
     - R111
     - ``signoff run signoff/policer_eco_a.toml -j 4 --record --out
       build/signoff/policer-eco_a_h_eco5`` on HE21
   * - HE23
     - HE21
     - top ECO (b), ``make THREADS=4 eco-b eco-scan-b-top``
   * - HE24
     - HE21
     - ``signoff run signoff/policer_eco_b.toml -j 4 --out
       build/signoff/policer-eco_b_h_eco5`` on HE23

HE21: ECO (a) on R111
---------------------

Up to its route the stage made HE20's patch, with one cell more swept
(129) and six stubs of R111's route found over pins::

   eco: round 1, 106 cells rebuild named nets; 30963 logic cells simulated again
   eco: 139 cells added, 129 cells swept
   eco: 139 new cells placed, at most 1.7 um from their targets
   eco: 2 new registers on register clock leaves
   eco: chain u_exact_table.byte_drain_s6\[9\] -> u_exact_table.length_s5\[14\] -> u_exact_table.byte_addend_s6\[10\]
   eco: chain u_exact_table.byte_addend_s6\[19\] -> u_exact_table.length_s6\[14\] -> u_exact_table.byte_addend_s6\[18\]
   eco: hold at u_exact_table.length_s5[14]/SI 28.3 ps once placed
   eco: 1 delay cells, 140 cells added, 10 left of the specification's 150
   eco: 363 nets routed again

The stubs were on ``_00339_``, ``net8362``, ``net8379``, ``net8451``,
``net8880`` and ``net11444``. The detailed route took five passes (975,
160, 123, 1 and 0 markers) to ``routing violations 0``, with a peak of
21.3 GB. The finish stage's session read setup -92.4 ps at SS before 67
SLVT swaps and -12.7 ps after them (``u_row3/op_valid``), hold +7.1 ps.
The scan shift simulation passes: ``SCAN SHIFT PASS``, 35 chains with
12,580 flops.

The make ran from 12:57 to 16:03 UTC. The memory guard held the session
in its first detailed route pass from 13:24:47 to 15:43:09 (2 h 18 min),
at 21.2 GB resident, beside another build's detailed route of the top, so
the stage ran for about 48 min in all.

HE22: sign-off of revision a
----------------------------

::

   SIGNOFF FAIL policer-eco_a (not signed off): 27 passed; failed: slack, clocks, goals; not applicable: antenna, rebuilt, faults, record

The pending rows of the base are keyed ``policer:``, which does not
cover ``policer-eco_a``, so the base's misses count as failures here.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - fail: setup -12.7 ps at SS in func,
       ``u_color.g_class_delay[4].u_gate.enable`` to ``u_row3/op_valid``,
       1 of 15,977 endpoints, the base's miss (R116 -7.8 ps on the same
       path). Hold passes in every mode and corner
   * - clocks
     - fail: port skew 48.0 ps at SS on ``clk`` against 40,
       ``verd_valid_reg`` at 454.3 ps against a mean of 502.3 ps, 2 of 172
       port registers over (R116 45.2 ps, mean 499.5 ps, 1 over)
   * - goals
     - fail: die area 81,571 um2 against 72,200, the base's listed goal.
       cells_added 140 of 150 and cells_moved 0% pass
   * - record
     - not applicable: ``--record`` wrote the revision's figures
   * - equiv, frozen, electrical, ir, levels, drc, lvs and the rest
     - pass

Equivalence proved 45 of 45 outputs, 7,178 of 7,178 registers' next
states and 1,546 of 1,546 macro inputs. Frozen found no change of pins,
outline or clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - R116 (base)
     - HE22
   * - cells added, removed, resized, moved
     -
     - 140, 129, 49, 0 of 38,281
   * - setup at SS
     - -7.8 ps
     - -12.7 ps
   * - hold at FF, TT, SS (func)
     - +12.0, +19.4, +26.8 ps
     - +7.1, +11.3, +19.7 ps
   * - port skew, clock skew (SS)
     - 45.2, 76.7 ps
     - 48.0, 81.1 ps
   * - mean clk arrival at SS, axi_clk latency
     - 499.5, 510.3 ps
     - 502.3, 514.8 ps
   * - IR drop, power
     - 2.10%, 305.91 mW
     - 2.10%, 306.05 mW

The worst hold is now ``byte_addend_s6[15]`` into
``fast_elapsed_s3[7]/SI`` at FF.

Both misses grew because the clock reaches the registers under
``clock_branch_09031`` about 4.7 ps later. The ECO did not move that
buffer or change the wires of the nine long clock nets (their DEF
routes are equal to R111's), but two of its nets took the M6 track
next to the trunk net ``clock_trunk_net9019`` (y = 38.736 um, 64 nm
apart): ``eco_a_net_126`` (``eco_a_14`` to ``length_s5[12]/D``, x 153.1
to 177.9 um) and ``eco_a_1_named_net_95`` (x 180.6 to 186.8 um). In the
extracted parasitics they add 2.8 fF and 0.7 fF of coupling to that net,
whose total goes from 63.5 to 65.2 fF. The delay from
``clock_trunk9030/Y`` through ``clock_branch_09031`` grows from 98.8 to
103.5 ps at SS, so ``u_color``'s register launches at 529.8 ps against
525.7 ps. ``u_row3/clk`` is under ``clock_branch_19032``, and
``verd_valid_reg`` arrives at 454.3 ps as in R116, while the mean of the
port registers moves up. The long clock nets carry no
non-default rule, and the ECO's route may use M6 and M7 for the nets it
routes again, so nothing keeps its wires off the tracks beside them. Not
mended in this round (see below).

Sign-off folder: ``build/signoff/policer-eco_a_h_eco5``.

HE23: ECO (b) on HE21
---------------------

The plan is HE15's (20 changed inputs, 11 new registers, 118 cells
copied, 130 cells). Up to its route::

   eco: 130 cells added, 79 cells swept
   eco: anchor u_promotion_buffer.*, 48 cells
   eco: 130 new cells placed, at most 22.3 um from their targets
   eco: u_axi_regs.registers.refused_count\[7\] on clock leaf clknet_leaf_37_clock_registers_2_net9039 of u_color.g_class_delay\[14\].u_gate.enable, 7.6 um away
   eco: 11 new registers on register clock leaves
   eco: chain key_s17\[63\] -> refused -> u_axi_regs.registers.refused_count\[0\] -> u_axi_regs.registers.refused_count\[1\] -> u_desc_in.g_key_delay\[14\].key_held\[46\]
   eco: chain u_desc_in.g_key_delay\[15\].key_held\[102\] -> u_axi_regs.registers.refused_count\[5\] -> u_axi_regs.registers.refused_count\[6\] -> u_desc_in.g_key_delay\[13\].key_held\[116\]
   eco: hold at u_axi_regs.registers.refused_count[4]/SI 14.0 ps once placed
   eco: hold at u_axi_regs.registers.refused_count[5]/SI 16.2 ps once placed
   eco: 2 delay cells, 132 cells added, 18 left of the specification's 150
   eco: 398 nets routed again

The other ten registers took ``clknet_3_7__leaf_clock_registers_1_net9030``,
the promotion buffer's leaf, as in HE18. The eleven were spliced into
seven chains, each run in the order spliced. Two stubs were found
(``net8451``, ``net11444``, both also in HE21). The detailed route took
five passes (1,702, 259, 220, 5 and 0 markers) to ``routing violations
0``, with a peak of 20.9 GB, so the first detailed route of ECO (b) at
the top ends without DRT-1231. The finish stage's session read setup
-102.6 ps at SS before 357 SLVT swaps (200 endpoints within 3 ps in the
first round) and -14.8 ps after them, again at ``u_row3/op_valid``, and
hold +6.8 ps. The scan shift simulation passes: ``SCAN SHIFT PASS``, 35
chains with 12,591 flops.

The make ran from 16:04 to 16:57 UTC, beside HE22, and the memory guard
held it from 16:23:45 to 16:32:54 (9 min) in its first detailed route
pass.

At ``u_row3/op_valid`` ``u_color``'s register now launches at 531.9 ps
(HE21 529.8 ps). Ten new registers hang on the leaf below
``clock_registers_1``, the buffer that also feeds ``u_color``'s
register, and ``clkbuf_0_clock_registers_1_net9030`` drives 9.6 fF
against 8.2 fF.

HE24: sign-off of revision b
----------------------------

::

   SIGNOFF FAIL policer-eco_b (not signed off): 27 passed; failed: slack, clocks, goals; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - fail: setup -14.8 ps at SS in func, the same path to
       ``u_row3/op_valid``, 1 of 15,999 endpoints. Hold passes in every
       mode and corner
   * - clocks
     - fail: port skew on ``clk`` 48.5 ps at SS (2 of 172 over) and
       40.3 ps at TT (1 over) against 40, ``verd_valid_reg`` early in
       both. The TT item is new: HE22 read 40.0 ps there and passed
   * - goals
     - fail: die area, the base's listed goal. cells_added 132 of 150
       and cells_moved 0% pass
   * - record
     - not applicable: ``--record`` wrote the revision's first figures
   * - equiv, frozen, electrical, ir, levels, drc, lvs and the rest
     - pass

Equivalence proved 45 of 45 outputs, 7,189 of 7,189 registers' next
states and 1,546 of 1,546 macro inputs. The bench of the patched RTL
passes (15 of 15).

.. list-table::
   :header-rows: 1

   * - figure
     - HE22 (a)
     - HE24 (b)
   * - cells added, removed, resized, moved
     - 140, 129, 49, 0 of 38,281
     - 132, 79, 356, 0 of 38,334
   * - setup at SS
     - -12.7 ps
     - -14.8 ps
   * - hold at FF, TT, SS (func)
     - +7.1, +11.3, +19.7 ps
     - +6.8, +11.3, +19.7 ps
   * - port skew at SS, clock skew
     - 48.0, 81.1 ps
     - 48.5, 81.1 ps
   * - IR drop, power
     - 2.10%, 306.05 mW
     - 2.10%, 306.13 mW

The worst hold of revision b is ``u_axi_regs.registers.read_word[26]``
into ``request_wdata[7]/SI`` at FF. Sign-off folder:
``build/signoff/policer-eco_b_h_eco5``.

Failing cases on HE21
---------------------

``make eco-clock-fails`` and ``make eco-scan-order-fails`` ran with their
default database, HE21's top, for the first time. Both stop the session
as they must, with the lines of HE20 (``clock_gate_pad_net9205`` for the
moved ``length_s5[14]``, and the chain after ``cfg_rd[2]``).

What was not run
----------------

* A fix of the coupling onto the clock trunk. The ECO's route could keep
  the nets that it routes again off M6 and M7, the long clock nets'
  layers, or off the tracks beside those nets. Neither was tried, since a
  detailed route of the top is needed to show it, and revision b starts
  from HE21's database.
* The row's ECO (a) with the scripts of b57f8c2. Its hashes were written
  again with ``make -t``, on the grounds that the moved procedure has the
  same text and the row's session sources both files.
* Both revisions on the base of SY4 (R115 onward). A make of 4cda8dd
  synthesizes the patched copies with the row bus's registers kept
  apart, so its ECO stage must start from a top built on that netlist.
* The GDS of either revision streamed again from a clean checkout, and
  the project's own flat timing and clock checks on either revision.
* Neither revision of the top is signed off. Their misses are the
  base's setup and port skew at larger figures, and revision b adds the
  TT port skew item. The base's pending rows are keyed ``policer:``, which
  does not cover ``policer-eco_a`` or ``policer-eco_b``.

HE25 onward: both revisions on R118
===================================

We ran ECO (a) and then ECO (b) at the top on R118, the signed-off base
(R119, ``SIGNOFF OPEN`` with only the die area goal open). The rows are
revision a's row of HE19.

Base and overrides
------------------

The build is a copy of R115's: R118's top, R32's row, the row's own
sign-off run, and HE19's revision-a row with its hash files, the patched
copy's synthesis of that row and its sign-off run (HE9). The top's
patched copy is synthesized from the present tree, which gives R118's
netlist plus each ECO, so no override of ``ECO_START_*`` was needed.

Every change of a tracked file makes the patched copy again, and the
ECO stage's script changed three times in these runs. Each time we wrote
the present hashes of revision a's row with ``make -t`` on its targets,
and for HE29 those of revision a's top as well, after checking that the
change acts only under a setting that these levels do not make (the
row's and revision a's top logs have no line of the slew step that
changed). ``make -t`` also wrote the new hashes of the base top's two
placement stages after 21b7aad, whose new inputs, the row's timing
views, are the files that R115's placement read. The files of revision
a's top kept their sha256 through these marks.

Two settings of the ECO stage were added in these runs, each in the
revision's settings for the top:

* ``eco_signal_layers``: the nets that the ECO routes again were to stay
  on M2 to M5, off the tracks beside the long clock nets that HE21's nets
  took. The first try of HE25 stopped in the detailed route (DRT-0155,
  a guide of the base on M6 outside the range), so the detailed route
  takes the level's range back. The setting did not do its job: in HE25
  28 of the 150 nets named ``eco_a`` have wires on M6 or M7 (HE21 26 of
  140), in HE27 42 of 121 and in HE29 40 of 123 (HE23 27 of 132). Why the incremental global
  route still gave them M6 was not looked into. The setting stays, since
  the revisions' final databases were made with it, and is listed.
* ``eco_slew_share`` and ``eco_slew_buffer`` (HE29, below).

HE25: ECO (a) on R118
---------------------

::

   eco: round 1, 119 cells rebuild named nets; 32486 logic cells simulated again
   eco: 148 cells added, 122 cells swept
   eco: 148 new cells placed, at most 1.7 um from their targets
   eco: 2 new registers on register clock leaves
   eco: chain u_exact_table.byte_drain_s6\[13\] -> u_exact_table.length_s5\[14\] -> u_exact_table.byte_drain_s6\[15\]
   eco: chain u_exact_table.byte_addend_s6\[16\] -> u_exact_table.length_s6\[14\] -> op_key\[133\]
   eco: hold at u_exact_table.length_s5[14]/SI 17.2 ps once placed
   eco: hold at u_exact_table.length_s5[2]/D 22.7 ps once placed
   eco: 2 delay cells, 150 cells added, 0 left of the specification's 150
   eco: 387 nets routed again

The patch rebuilds the exact table's addend bits 14 to 24 and adds the
20 bytes ahead of ``length_s5``, as planned. It takes the whole limit of
150 cells, against 140 on R111. The detailed route took five passes
(1,179, 251, 181, 72 and 0 markers) in 43 min at 4 threads, with a peak
of 21.4 GB. The finish stage's session read setup -108.3 ps at SS before
83 SLVT swaps in three rounds and +4.6 ps after them, hold +8.4 ps at
FF. The scan shift simulation passes: ``SCAN SHIFT PASS``, 35 chains
with 12,594 flops. The make ran from 19:01 to 19:59 UTC.

HE26: sign-off of revision a
----------------------------

::

   SIGNOFF OPEN policer-eco_a (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R119 (base)
     - HE26 (a)
   * - cells added, removed, resized, moved
     - n/a
     - 150, 122, 55, 0
   * - setup at SS (func)
     - +7.5 ps
     - +4.6 ps, ``u_exact_table.byte_drain[3]`` to ``byte_addend_s6[21]``
   * - hold at FF (shift)
     - +6.3 ps
     - +7.2 ps
   * - port skew on ``clk`` at SS
     - 17.8 ps
     - 17.8 ps
   * - IR drop, power
     - 2.11% / 2.05%, 310.8 mW
     - 2.11% / 2.05%, 310.9 mW

The only open item is the die area goal, the base's, listed for this
configuration as ``policer_eco_a:goals:die_area_um2``. Equivalence
proved 45 of 45 outputs, 7,192 of 7,192 registers' next states and 1,546
of 1,546 macro inputs. The frozen check found no change of pins, outline
or clock tree beyond the two new registers that it lists. The figures
went into ``runs/signoff.csv`` with ``--record``.

Our flat check on HE26's folder (``make flat-timing`` with the folders
of HE26 and HE9) passes every item at SS, TT and FF in both modes: setup
+4.6 ps, hold +5.0 ps (shift, FF), ``clk`` insertion 590.9 ps (595), skew
36.6 ps at the top and 57.5 ps across the levels, ``axi_clk`` 562.7 ps.

HE27 and HE28: ECO (b) on HE25, failed
--------------------------------------

HE27 added 119 cells and 2 delay cells (121), with the 11 new registers
on leaves of ``clock_registers_2`` beside the AXI4-Lite registers, and
routed to 0 violations in five passes (1,944, 224, 201, 52, 0) in 35
min. The finish stage read -126.4 ps at SS before 301 SLVT swaps and
+4.6 ps after them, hold +2.8 ps at FF. Scan shift passed (35 chains,
12,605 flops). The stage warned of one pin::

   eco: slew over 90% of the limit on a net of the patch, no new driver to upsize: eco_b_4/C 288.0 364.1

Its sign-off HE28 failed the electrical check, and we stopped it after
the bench, with 19 checks passed::

   fail slew/func/SS: 2 pins over; worst eco_b_4/C 0.4422 ns (at most 0.32), eco_b_2/A 0.3389 ns (at most 0.32)

``eco_b_3`` (OA21x2, which has no stronger cell) at x = 143 um drives
``eco_b_4/C`` at x = 316 um, and ``eco_b_1`` (OR3x1) at 136 um drives
``eco_b_2/A`` at 226 um. The patch joins the promotion buffer's
neighbourhood to registers far east of it, and its cells are placed
beside their own nets. The routed slew of ``eco_b_4/C`` is a fifth above
the stage's estimate, and ``eco_b_2/A`` was under 90% there.

40a42d1 lets a level's settings hold the patch's pins to a share of the
limit (``eco_slew_share``) and give a buffer (``eco_slew_buffer``) to a
pin that stays over and whose driver the patch added, placed halfway
between the two. Revision b's top takes 75% and ``BUFx4_ASAP7_75t_R``.

HE29 and HE30: ECO (b) with the slew buffers, failed
----------------------------------------------------

HE29 ran the stage again with 40a42d1. Two drivers were upsized and two
buffers inserted, and thirteen pins stayed between 241 and 246 ps on
estimated wires (75% is 240 ps), each driven by a cell of the base::

   eco: slew round 1, 2 new cells upsized
   eco: slew over 75% of the limit on a net of the patch, no new driver to upsize: eco_b_15/A2 240.0 245.7
   eco: 2 delay cells, 2 slew buffers, 123 cells added, 27 left of the specification's 150

The route took five passes (1,898, 217, 187, 29, 0) in 38 min, with a
peak of 21.5 GB, beside R121's detailed route. The finish read -124.7
ps before 301 SLVT swaps and +4.6 ps after them, hold +4.1 ps at FF.
Scan shift passed (35 chains, 12,605 flops).

Its sign-off HE30 failed the structure check, and we stopped it::

   fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": eco_b_slew_buffer17275.A
   fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": eco_b_slew_net17264

The slew report lists the driver's output pin ``eco_b_3/Y`` beside its
far load ``eco_b_4/C``. The first buffer went in front of ``eco_b_4/C``
as meant; the second took ``eco_b_3/Y`` as its load, so its output and
``eco_b_3`` drive one net, and the first buffer's input net has no
driver. The stage's own checks did not see it, and the route, the
finish and the scan shift simulation all ran on that netlist (the
simulation's chains do not pass through those cells). 64e9bc5 leaves
out a pin that is not an input.

HE31 and HE32: ECO (b) on HE25
------------------------------

HE31 is HE29 with 64e9bc5. The stage inserted one slew buffer, in front
of ``eco_b_4/C``, and left out ``eco_b_3/Y``::

   eco: 119 cells added, 73 cells swept
   eco: 119 new cells placed, at most 17.5 um from their targets
   eco: 11 new registers on register clock leaves
   eco: slew round 1, 2 new cells upsized
   eco: 2 delay cells, 1 slew buffers, 122 cells added, 28 left of the specification's 150

The same thirteen pins of base cells stay between 241 and 246 ps on
estimated wires. The route took five passes (1,869, 194, 179, 31, 0) in
39 min at 4 threads, with a peak of 21.4 GB. The finish read -124.8 ps
at SS before 301 SLVT swaps in one round (71 endpoints within 3 ps) and
+4.7 ps after them, hold +4.1 ps at FF. The scan shift simulation
passes: ``SCAN SHIFT PASS``, 35 chains with 12,605 flops. The make ran
from 22:04 to 23:01 UTC. 40 of the 122 new nets have wires on M6 or M7.

HE32, its sign-off::

   SIGNOFF OPEN policer-eco_b (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - HE26 (a)
     - HE32 (b)
   * - cells added, moved
     - 150, 0
     - 122, 0
   * - setup at SS (func)
     - +4.6 ps
     - +4.7 ps
   * - hold (worst, FF)
     - +7.2 ps
     - +4.1 ps
   * - port skew on ``clk`` at SS
     - 17.8 ps
     - 18.1 ps
   * - IR drop, power
     - 2.11%, 310.9 mW
     - 2.11%, 311.0 mW

The only open item is the base's die area goal
(``policer_eco_b:goals:die_area_um2``). Electrical and structure pass.
The figures went into ``runs/signoff.csv`` with ``--record``.

Our flat check on HE32's folder (with HE9's row folder) passes all 108
items at SS, TT and FF in both modes: setup +4.7 ps, hold +4.1 ps (FF),
``clk`` insertion 590.9 ps (595), skew 36.6 ps at the top and 57.5 ps
across the levels, ``axi_clk`` 563.7 ps.

Hand-off views of the revisions
-------------------------------

HO4 (``make THREADS=3 REVISION=eco_a handoff``) and HO5
(``REVISION=eco_b``) wrote every view of both levels in 20 and 29 min,
with the hand-off stage of 8ed8c19. Both ``SHA256SUMS`` files check, and
the top GDS files have the sha256 that HE26 and HE32 judged (the row's,
revision a's, that of HE9). The views were not read further.

What was not run
----------------

* ``make eco-signoff`` from main, and the row's ECO (a) with the present
  ECO stage (its hashes were written with ``make -t``, since the stage's
  changes act only under settings that the row does not make).
* Either revision on R121, the top that main's make now builds.
