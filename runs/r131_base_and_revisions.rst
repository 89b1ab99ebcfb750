R131: the base without the useful skew buffer, and its revisions
================================================================

R130 judged R128's top and failed port skew of ``clk`` at SS: 45.1 ps
against 40 at ``gather_byte_level_s12[4]``, one of the 40 gather registers
of rows 0 and 1. They sit behind the clock buffer that the repair stage
puts in front of their clock gate for useful skew. We read R128's final
database in a session with the flow's views at SS:

.. list-table::
   :header-rows: 1

   * - item
     - R128
   * - the buffer (``BUFx12_ASAP7_75t_R``) on the gate's clock pin
     - 25.7 ps
   * - worst setup slack into the gate's 40 registers
     - +34.0 ps (``gather_pkt_level_s12[4]``)
   * - setup slack of ``gather_byte_level_s12[6]``, R121's worst
     - +47.8 ps
   * - worst setup slack out of them
     - +212.5 ps

R121 needed the buffer for row 0's byte level at
``gather_byte_level_s12[6]`` (-1.6 ps without it). On R128's route those
paths have 34 ps left with it, and the buffer puts the register 45.1 ps
above the port registers' mean. The LVT buffer is about 6 ps faster,
which would leave the register near 39 ps. add675c drops the buffer
(``flow/policer/repair.tcl``), which reruns the top from its repair
stage on R128's swapped database.

R131: repair and finish
-----------------------

``make final abstract THREADS=12`` at add675c, in a new clone on R128's build, from
15:56 to 16:15 UTC. ``make -n`` listed only the top's repair, finish and
GDS. One round: no useful skew buffer, 1 hold buffer (R128 had 73), 91
buffers on long nets, 208 cells new, moved or resized, 356 nets routed
again to 0 violations. The stage printed::

   func   SS  hold    27.0 ps  setup     2.9 ps  slew   0  capacitance   0
   func   TT  hold    16.6 ps  setup   148.3 ps  slew   0  capacitance   0
   func   FF  hold     9.0 ps  setup   227.2 ps  slew   0  capacitance   0
   shift  SS  hold    27.0 ps  setup  3879.0 ps  slew   0  capacitance   0
   shift  TT  hold    16.6 ps  setup  3961.1 ps  slew   0  capacitance   0
   shift  FF  hold     6.4 ps  setup  4006.6 ps  slew   0  capacitance   0

R132 and R133: the top's sign-off
---------------------------------

R132 (``signoff run -j 6 --record``, 16:20 to 16:45) passed port skew
and failed only because the pending row of that item had nothing left
under it. fff75a7 removes the row, and R133 ran the whole
configuration again at fff75a7 (16:45 to 17:10)::

   SIGNOFF OPEN policer (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R130 on R128
     - R133 on R131
   * - port skew, ``clk`` at SS
     - 45.1 ps (fails)
     - 24.0 ps
   * - setup at SS
     - +2.5 ps
     - +2.9 ps
   * - hold
     - +9.1 ps
     - +10.0 ps (shift, FF)
   * - clock latency, skew, slew
     - not read
     - 546.4 ps, 54.2 ps, 34.4 ps
   * - IR drop
     - not read
     - 2.11% at 309.2 mW
   * - wire
     - 483,640 um
     - 483,237 um
   * - cells placed
     - not read
     - 39,489

Only the die area goal is open. R133's figures are in
``runs/signoff.csv``.

R134: the project's checks
--------------------------

``make -k -j3 THREADS=2 project-checks project-checks-fail`` on R133's
and R129's folders. Every item passed but two, and each failing case
failed as it must:

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - R124 on R121
     - R134 on R131
   * - flat setup / hold, func
     - met
     - +4.3 ps / +4.1 ps
     - +2.9 ps (SS) / +7.9 ps (FF)
   * - flat hold, shift
     - met
     - +2.6 ps
     - +5.6 ps (FF)
   * - ``clk`` insertion at SS
     - 595 ps
     - 597.2 ps (misses)
     - 571.1 ps
   * - ``clk`` skew at the top, SS
     - 50 ps
     - 49.8 ps
     - **54.2 ps (misses)**, 49.5 ps at TT, 46.8 ps at FF
   * - ``clk`` skew across both levels, SS
     - 100 ps
     - 56.9 ps
     - 65.2 ps
   * - SLVT share, top / row / chip
     - 35%
     - not read
     - 6.1% / 11.3% / 9.0%
   * - top utilization
     - 50%
     - 32.3% (misses)
     - 31.9% (misses)

The top's tree spreads 54.2 ps at SS among its own sinks (505.9 to
560.1 ps). Read with the flow's views on R131's database, the earliest
are the 40 request registers of the colour unit behind their gate
(``u_color.u_gate_request``) and the threshold peak macro, the latest
the row bus registers behind slice 1's configuration and operation
gates. The request registers have at least 515 ps of setup in, 365 ps out,
and 13.1 ps of hold in. One clock buffer on their gate would leave the
macro, 5 ps later, as the minimum, about 49 ps of skew. That was not
tried, since it reruns the base's repair, sign-off and both revisions.
The miss is listed in ``signoff/pending``.

HO8: the base's hand-off views
------------------------------

``make handoff THREADS=1`` from 16:45 to 17:14: every view of both
levels, ``SHA256SUMS`` checks, and the top's GDS is R133's (sha256
5b68276a...).

HE41 to HE45: the ECO revisions
-------------------------------

HE41 is ``make eco-a THREADS=8`` at add675c on R131, 16:21 to 16:45.
Revision a's row was HE39's, copied into the build. At the top 130
cells were added (2 delay cells, 20 under the limit of 150) and none
moved, the route gave 0 violations, and 75 cells went to SLVT in two
rounds. The stage's views read setup +3.9 ps and hold +8.2 ps.

HE42 is ``make eco-b THREADS=8`` on HE41, which stopped in the
legalizer::

   [INFO DPL-0034] Detailed placement failed on the following 6 instances:
   [INFO DPL-0035]  u_axi_regs.registers.refused_count\[4\]
   ...
   [ERROR DPL-0036] Detailed placement failed.

Revision b's eleven registers all start at one target, the mean of the
promotion buffer's cells (``eco/b/policer.tcl``). The stage frees fill
around each new cell until one row of its window holds a free run twice
its width. The first register widened its window to 2.0 um, and the ten
after it found that same run and freed nothing more, so six found no
site. On R121 (HE35) the fill there happened to leave room. be970c7
gives each anchored register one free slot of its width more than the
anchored registers before it (``flow/eco/logic.tcl``). Cells without an
anchor keep their windows, and only revision b's settings name an
anchor.

The change is an input of every ECO stage, so HE43 (revision a's row,
``make THREADS=4`` of its targets, 17:04 to 17:28), HE44 (``make eco-a
THREADS=8``, 17:28 to 17:59) and HE45 (``make eco-b THREADS=8``, from
17:59) ran at be970c7. HE43's final DEF, database, GDS, netlist and
three timing views, and HE44's DEF, database, GDS and netlist, have
HE39's and HE41's sha256, so HE40's row sign-off stands for HE43.

HE45 (revision b's top) routed to 0 violations from 17:59 to 18:32. It
added 139 cells (1 delay cell and 11 slew buffers on new drivers) and
moved none. The eleven registers were placed at most 5.0 um from their
target, the last of them after freeing fill within 5.0 um. Setup read
-89.4 ps at SS after the route and +3.9 ps after 328 cells went to SLVT;
hold +2.0 ps at FF in the flow's views. The stage left ten pins of the
patch over 75% of the slew limit on estimated wires, all on nets that
database cells drive, since it buffers only new drivers::

   eco: slew over 75% of the limit on a net of the patch, no new driver to upsize: eco_b_2/B 240.0 356.5
   eco: slew over 75% of the limit on a net of the patch, no new driver to upsize: eco_b_2/D 240.0 336.0

HE46 to HE51: sign-off of the revisions
---------------------------------------

HE46 (``signoff run -j 6 --record signoff/policer_eco_a.toml``, on
HE44) failed ``levels``::

   fail sketch_row: no run of its own has judged this GDS; see 'signoff help levels'

HE40 had judged revision a's row in another build, and sign-off reads
the row's run from this build's ``build/signoff``. Its power figure
(76.156 mW) left the rows out for the same reason. HE48 ran the row's
configuration in R131's build (18:33 to 18:39): ``SIGNOFF PASS
sketch_row-eco_a: 29 passed``, HE40's figures (setup +7.2 ps, hold
+6.9 ps, 58.295 mW); the record item is N/A under ``--record``. HE49,
``make -k eco-scan THREADS=2``, gave ``SCAN SHIFT PASS`` on revision a's
row, its top and revision b's top.

HE50 ran revision a's top again (18:41 to 19:05)::

   SIGNOFF OPEN policer-eco_a (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

with setup +3.9 ps, hold +8.2 ps, 309.3 mW and 0% of cells moved.
HE51 on HE45 (18:44 to 19:07) failed electrical::

   fail slew/func/SS: 13 pins over; worst eco_b_2/B 0.3793 ns (at most 0.32), eco_b_2/D 0.3586 ns (at most 0.32)

``eco_b_2`` is a new gate at (230.7, 29.7) um whose inputs come from an
inverter 125 um east (``_00936_``, with four other loads) and from two
weak drivers about 105 um west (``_21044_``, ``_20590_``). The patch
stretched those database nets to it. 3fb8052 lets the ECO stage give
such a net one slew buffer for the patch's loads over the share, placed
halfway between the driver and them, under the same setting as the
buffers of new drivers, which only revision b gives. Revision a's
stages cannot take that path, so their hashes were written with
``make -t eco-a`` and not run again; be970c7's change, which also left
revision a's path alone, gave byte-identical files when it was run
(HE43, HE44).

HE52 to HE56: revision b again
------------------------------

HE52 is ``make eco-b THREADS=8`` at 3fb8052 on HE44, from 19:08 to
19:35. The stage buffered the three database nets::

   eco: buffer on _00936_ for 2 loads of the patch: eco_b_2/B eco_b_90/C
   eco: buffer on _20590_ for 1 loads of the patch: eco_b_2/D
   eco: buffer on _21044_ for 1 loads of the patch: eco_b_2/C
   eco: 1 delay cells, 14 slew buffers, 142 cells added, 8 left of the specification's 150

and no pin of the patch was left over the share. The route gave 0
violations; setup read -85.2 ps at SS after it and +3.9 ps after 326
cells went to SLVT, hold +2.2 ps in the flow's views. 66 of the 408 nets
routed again keep 195.9 um above M5. The paths of -85.2 ps were not
read.

HE53 is revision b's sign-off on HE52 (``signoff run -j 10 --record
signoff/policer_eco_b.toml``, 19:35 to 19:55)::

   SIGNOFF OPEN policer-eco_b (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - HE51 on HE45
     - HE53 on HE52
   * - cells added (limit 150)
     - 139
     - 142
   * - slew at SS
     - 13 pins over, worst 379.3 ps (``eco_b_2/B``)
     - none over, worst 305.9 ps (``eco_b_2/A``, a new net)
   * - setup at SS / hold
     - +3.9 ps / +2.0 ps
     - +3.9 ps / +2.2 ps
   * - port skew, IR drop, power
     - not read
     - 24.7 ps, 2.11%, 309.4 mW
   * - cells moved
     - 0%
     - 0%

HE56 (``make -k eco-scan-b-top THREADS=2``) gives ``SCAN SHIFT PASS``
with 35 chains and 12,605 flops. HO11 (``make -j3 handoff
REVISION=eco_b THREADS=1``, 19:35 to 19:38) wrote the top's views
again; both ``SHA256SUMS`` check, and the top's GDS is HE53's
(bc8677d7...).

HE55, the project's flat checks on HE53's and HE48's folders, meets
every item but the top's own ``clk`` skew at SS, 56.7 ps against 50.
The latest top sink is at 562.5 ps, against 560.1 ps on the base, and
was not traced. Setup is +3.9 ps at SS, hold +2.2 ps at FF in both
modes, and ``clk`` insertion 571.1 ps.

Other runs
----------

* HE54: the project's flat checks on HE50's and HE48's folders
  (``make -k -j2 THREADS=2 flat-timing`` with those folders). Every
  item met but the top's own ``clk`` skew at SS, 54.3 ps against 50 in
  both modes, as on the base: setup +3.9 ps at SS, hold +6.9 ps (func,
  FF) and +5.6 ps (shift, FF), ``clk`` insertion 571.1 ps.
* R135: ``make -k THREADS=2 simulation SCAN_STAGE=9_final`` on R131:
  ``SCAN SHIFT PASS`` at both levels (35 chains, 12,588 flops at the
  top), ``FOUR STATE PASS``, and the failing cases fail.
* HO9 (``make handoff REVISION=eco_a THREADS=1``, 18:00 to 18:33):
  every view, ``SHA256SUMS`` checks, and the top's GDS is HE50's. HO10
  wrote revision b's views of HE45 (18:33 to 19:02), which HO11
  replaces.

Not run in this round: the project's utilization, SLVT share and row
view checks on the revisions' folders, and ``make signoff`` in one piece
from an empty folder.

After the landing, ``eco_free_slots`` and ``eco_free_run`` came to read
one proc that joins a window's free runs, and both kinds of slew buffer
one proc in the ECO stage. HE57 (``make eco-b THREADS=8``, 20:19 to
20:45, with revision a's stages marked built by ``make -t``) gave HE52's
final DEF, database, netlist and routed database byte for byte.
