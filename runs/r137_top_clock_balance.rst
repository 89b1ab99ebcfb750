R137: the top's own clk skew, balanced after routing
====================================================

The project's flat clock check read 54.2 ps of ``clk`` skew among the
top's own sinks at SS on R131 (R134 on R133's folder), against the 50 ps
that the top keeps of the 100 ps budget, and 54.3 ps and 56.7 ps on the
revisions (HE54, HE55). R121, the layout before the FLUSH mend, met it
at 49.8 ps. The sinks ran from 505.9 to 560.1 ps.

Cause
-----

The tree stage balances the top's sinks on estimated wires. Once routed,
the earliest sinks are the colour unit's request gate
(``u_color.u_gate_request``, 40 registers), its east gate, the threshold
macros and a few leaves of the ungated registers in columns 2 and 3, 25
to 35 ps before the top's mean. The latest are the row bus registers
behind slice 1's configuration and operation gates, whose registers have
no setup to give at their inputs, so the spread can only close from
below. The request registers have over 500 ps of setup in and 365 ps
out.

Fix
---

d572558 lets a level bound the spread of its own clock sinks after
routing (``flow/stages/repair.tcl``, section CLOCK BALANCE, with the
top's settings in ``flow/policer/repair.tcl``). On the routed and
extracted database, the repair stage takes every ``clk`` sink of the
top, without the rows and the AXI gate's sinks, and the head above each
sink (the nearest clock gate, else the driving clock buffer). A head
whose earliest sink comes more than 45 ps of late arrival before the
latest sink takes LVT ``BUFx12f`` pads in front of its clock pin, one
for each 16 ps of the gap, at most three. A head keeps its place when
its latest sink would pass the clock's latest, or when its registers
launch with less setup than the repair's target plus the pads. The
pads go in after ``global_route -start_incremental``, so that the
incremental route wires them, and the hold repair after them sees their
delay. The repair stage also runs a first round on a clean database when
the level sets the spread, since only that round measures it.

No ECO or metal-change script was written for this mend. It is a stage
of the flow, so the flow makes every database from the top's repair on
again, the revisions' ECO stages included.

R136: pads without wire
-----------------------

R136 (``make final abstract THREADS=12`` on R131's build, 21:16 to 21:51
on 2026-12-28) put the pads in before the incremental route started.
Legalization left three of them where they stood, the route never saw
their nets, and the finish stage stopped on the outputs of
``clock_balance_pad17029``, ``17031`` and ``17035``, which had no
parasitics. Its log went with the build (section R137 and R138). A
second try with the pads after the route's start met ``RSZ-3017`` on the
clock cells' dont_touch, which the stage now lifts around the
insertion.

R137 and R138: the padded top
-----------------------------

R137 (``make final abstract THREADS=12`` at d572558 on R131's build,
21:56 to 22:17) gave 13 pads, one for each head: column 3's leaves
``clkbuf_1_0`` and ``clkbuf_1_1``, column 2's leaves 17, 29, 32, 33, 34
and 35, the colour unit's east, request, ``threshold_committed`` and
``threshold_peak`` gates, and the gather gate clone 2 of row 1. Leaf 36
was left early, since its registers launch with 17.2 ps of setup. The
round added 74 hold buffers and 91 buffers on long nets, and routed 390
nets again to 0 violations in 742 s. The flow's views read setup +2.5 ps
at SS and hold +7.9 ps at FF.

R138 (``signoff run -j 6 --record signoff/policer.toml``, 22:17 to
22:50) gave::

   SIGNOFF OPEN policer (not signed off): 28 passed; open: goals

Our flat check on R138's folder (func, SS), run by hand, read the top's
own sinks from 520.5 to 560.4 ps, 39.9 ps. R139 (the project's checks
on R138's folder) and HE58 (``make eco-a THREADS=8`` on R137) ran next,
but the machine stopped at 23:35 and the build went with it, before
their results were read. R138's figures are in ``runs/signoff.csv``.

R140: the whole base again
--------------------------

R140 is ``make -j2 signoff THREADS=12`` from a fresh clone at dac3732
with an empty ``build/``, started at 01:13 UTC on 2026-12-29. dac3732
has d572558's flow, the repair stage's comments of d665d59, and R138's
figures in ``runs/signoff.csv``, so that the top's record item judges
the rebuild against R137.

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC)
     - result
   * - row, synthesis to GDS and views
     - 01:13 to 02:08
     - ``9_final.def`` e530e49b... and ``9_final.odb`` 3a07f244..., R32's
       files as in R131's build; ``final.gds`` differs by its write
   * - top, floorplan to global route
     - 02:08 to 03:04
     - 12,382 cells mirrored in placement and 16,692 in the tree stage;
       overflow 0, setup -24.7 ps, hold +3.6 ps: R128's figures
   * - top, detailed route, 14 threads
     - 03:04 to 07:53
     - 22,257, 5,330, 3,839, 353, 64, 54, 10 and 0 violations, R128's
       counts; the sixth and seventh passes took 1 h 03 min each with
       CPU time equal to elapsed time, on one thread
   * - flavour swaps
     - 07:53 to 07:55
     - 271 cells to SLVT in one round, R128's count
   * - repair, round 1
     - from 07:55
     - R137's plan: 13 pads, leaf 36 left early at 17.2 ps, 74 hold
       buffers; stopped by hand at 08:02 in the round's route

R128's whole route took 2 h 27 min. A backtrace of R140's router at
07:15 (gdb, attached for a few seconds), in the seventh pass, shows its
one busy thread in a single worker of a batch, still setting up its
maze costs::

   #0  drt::frLayer::getMinSpacingValue(int, int, int, bool) ()
   #4  drt::FlexDRWorker::initMazeCost_connFig() ()
   #5  drt::FlexDRWorker::init(drt::frDesign const*) ()
   #6  drt::FlexDRWorker::main(drt::frDesign*) ()
   #9  drt::FlexDR::processWorkersBatch(...)
   #10 drt::FlexDR::guideTilesFlow(...)

Which worker it is, and why R128's route did not stall there with the
same inputs and thread count, was not found. The session had no time
left for the top's repair, sign-off and checks after the route, so R140
was stopped at 08:02 in the repair and has no final top. Its routed
and swapped databases are in that session's build only.

R141 is the row's sign-off on R140's row, run by hand while the top
routed (``signoff run -j 8 signoff/sketch_row.toml``, 06:35 to 06:55)::

   SIGNOFF PASS sketch_row: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with setup +7.1 ps, hold +8.6 ps and 58.268 mW, R129's and R76's
figures, so the record item passed against ``runs/signoff.csv``.

Revision a's row
----------------

HE59 is ``make THREADS=4`` of revision a's row targets on R140's row
(01:58 to 02:38). Its ``9_final.def``, ``9_final.odb`` and
``9_final_netlist.v`` have HE43's sha256 (2cb27f00..., 93059a3d...,
f4ec3857...), with 117 cells added. HE65's row part (``make -k
eco-scan-a-row THREADS=2``) gives ``SCAN SHIFT PASS``. HE62 (``signoff
run -j 4 --record signoff/sketch_row_eco_a.toml``, 02:53 to 03:19)
gives::

   SIGNOFF PASS sketch_row-eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +7.2 ps, hold +6.9 ps and 58.295 mW, HE48's figures. A first
try at 02:38 stopped on every check, since ``build/eco_a/sketch_row.json``
had not been made (only the row's databases and views had).

R142 to R146: the base again, whole
-----------------------------------

R142 is ``make -j2 final abstract THREADS=12`` from a fresh clone at
9ee3746 with an empty ``build/``, started at 21:46 UTC on 2026-12-29.
Later commits of that session change only the top bench and text, which
no stage reads.

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC)
     - result
   * - row, synthesis to GDS and views
     - 21:46 to 22:19
     - ``9_final.def`` e530e49b... and ``9_final.odb`` 3a07f244...,
       R32's files again
   * - top, floorplan to global route
     - to 22:57 (synthesis at 21:47, beside the row)
     - overflow 0, R128's figures
   * - top, detailed route, 14 threads
     - 22:57 to 01:21
     - 22,257, 5,330, 3,839, 353, 64, 54, 10 and 0 violations, R128's
       counts, in 2 h 24 min; the sixth pass ran on one thread for a
       while again, but the route ended in R128's time
   * - flavour swaps, repair round 1, finish, GDS
     - 01:21 to 01:45
     - R137's plan (13 pads, leaf 36 left early, 74 hold buffers); the
       round's cells 162 s, route 824 s to 0 violations; setup +2.5 ps
       at SS, hold +7.9 ps at FF in the flow's views, R137's figures

R143 (``signoff run -j 8 signoff/sketch_row.toml``, by hand while the
top routed) gives ``SIGNOFF PASS sketch_row: 28 passed``, R141's
figures. R144 (``signoff run -j 12 signoff/policer.toml``, 01:46 to
02:04) gives::

   SIGNOFF OPEN policer (not signed off): 29 passed; open: goals

with R138's figures, so the record item passes against
``runs/signoff.csv``: setup +2.5 ps, hold +7.9 ps, clock latency
546.7 ps, skew 39.9 ps, slew 34.4 ps, port skew 16.6 ps, IR 2.11% at
309.3 mW, 483,583 um of wire, 0 DRC.

R145 (``make -k -j3 project-checks THREADS=4`` on R143's and R144's
folders) passes every flat item at every corner in both modes. The
top's own ``clk`` skew is 39.9 ps at SS, 37.5 ps at TT and 37.1 ps at
FF (the same in shift), against 50. Across both levels it is 60.7,
48.2 and 45.7 ps, against 100, with insertion 571.4 ps at SS against
595. Flat setup is +2.5 ps at SS, and flat hold is +7.7 ps at FF in
func and +4.7 ps in shift. The SLVT share is 6.1% at the top and 9.0%
over the chip. The utilization check fails as before: 31.9% against 50
(``signoff/pending``). R146 (``make -k simulation SCAN_STAGE=9_final``)
gives ``SCAN SHIFT PASS`` on the row and the top (35 chains, 12,588
flops), the four-state pass, and both failing cases fail as they must.
R147 (``make -k project-checks-fail THREADS=2`` on R143's and R144's
folders) sees each of the five checks fail on its bad input, as it
must.

Revisions on the padded top
---------------------------

HE66 is ``make THREADS=4`` of revision a's row targets on R142's row:
HE43's ``9_final.def``, ``9_final.odb`` and ``9_final_netlist.v`` byte
for byte (2cb27f00..., 93059a3d..., f4ec3857...). HE67 is ``make eco-a
THREADS=8`` on R142's top (01:55 to 02:26): 128 cells added and 111
swept, 2 delay cells, 130 cells added against the specification's 150,
0 routing violations, 84 cells to SLVT, and setup +3.8 ps, hold +7.9 ps
in the flow's views. HE68 is ``make eco-b THREADS=8`` on HE67 (02:26 to
02:58): 142 cells added (1 delay cell, 14 slew buffers), 83 swept, 0
routing violations, 331 cells to SLVT, setup +3.1 ps, hold +5.0 ps.

The first sign-off of HE66 (HE69) started before
``build/eco_a/sketch_row/1_synth.v`` had been copied, so size, equiv and
gatesim stopped on the missing file and the record item missed
``synth_cells``; its 26 other checks passed. HE76 ran it again after
the copy (``signoff run -j 8``, 02:42 to 02:51)::

   SIGNOFF PASS sketch_row-eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults

Then the tops' sign-offs, each after HE76:

* HE70 (``signoff run -j 6 signoff/policer_eco_a.toml``, 02:51 to 03:15):
  ``SIGNOFF OPEN``, 30 passed, only the base's die area goal open;
  setup +3.8 ps, hold +7.9 ps, clock skew 40.0 ps, port skew 16.5 ps,
  IR 2.11% at 309.4 mW, 0 cells moved, record item passed.
* HE71 (``signoff run -j 8 signoff/policer_eco_b.toml``, 02:58 to
  03:17): ``SIGNOFF OPEN``, 30 passed, only the base's die area goal
  open; setup +3.1 ps, hold +5.0 ps, clock skew 38.6 ps, port skew
  16.2 ps, IR 2.11% at 309.5 mW, 0 cells moved, record item passed.

The project's checks on each revision's folders (HE73, ``make -k -j3
eco-project-checks-a THREADS=4``; HE75, the same for b) meet every flat
item at SS, TT and FF in both modes. The top's own ``clk`` skew is 40.0,
37.5 and 37.1 ps in revision a and 38.6, 37.6 and 38.3 ps in revision b.
Flat hold at FF is +6.9 ps (func) and +5.9 ps (shift) in a, and +5.0 ps
in both modes in b. The SLVT share at the top is 6.3% and 7.2%.
Utilization fails as in the base (31.9%). Scan shift passes on
revision a's row and top (HE72, 35 chains, 12,594 flops) and on
revision b's top (HE74, 12,605 flops).

HO12 to HO14 (``make handoff THREADS=1`` for the base, ``REVISION=eco_a``
and ``REVISION=eco_b``, side by side, 03:21 to 03:47) wrote 13 views a
level for each revision. Each top GDS has the sha256 of the file that
its sign-off judged (b2423a63..., 84669aac..., 7c2f4f74...), and every
``SHA256SUMS`` checks. The views were not read against the runs as
HI9 to HI14 read R131's.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - R131 (R133, R134)
     - R137 (R138, our check by hand)
   * - the top's own ``clk`` skew, SS, func
     - 505.9 to 560.1 ps, 54.2 ps (misses)
     - 520.5 to 560.4 ps, 39.9 ps
   * - ``clk`` skew across both levels, SS
     - 65.2 ps
     - 60.7 ps
   * - ``clk`` insertion, SS
     - 571.1 ps
     - 571.4 ps
   * - setup at SS / hold (sign-off)
     - +2.9 ps / +10.0 ps
     - +2.5 ps / +7.9 ps
   * - port skew, ``clk``
     - 24.0 ps
     - 16.6 ps
   * - clock latency, skew, slew (sign-off)
     - 546.4, 54.2, 34.4 ps
     - 546.7, 39.9, 34.4 ps
   * - IR drop, power
     - 2.11% at 309.2 mW
     - 2.11% at 309.3 mW
   * - wire
     - 483,237 um
     - 483,583 um (M5 22,674 um)
   * - repair round
     - 1 hold buffer, 91 long-net buffers, 208 cells, 356 nets
     - 13 pads, 74 hold buffers, 91 long-net buffers, 228 cells, 390 nets

Not run or not checked
----------------------

* The 74 hold buffers against R131's one were not read path by path.
* Leaf 36 of the ungated registers stays early (17.2 ps of setup at its
  registers' outputs); it was not padded.
* The revisions' setup paths before their SLVT swaps were not read.
* The integration notes were not read again on the padded top. They
  give R131's figures, with R137's skew beside R131's.
* Why the sixth and seventh route passes of R140 ran about 1 h each on
  one thread, where R142's route ended in R128's time on the same
  inputs, was not found.
