R128: the mended base routed at the top
=======================================

R128 is ``make -j2 final abstract THREADS=12`` from a fresh clone at
ff087f5 with an empty ``build/``, started at 08:23 UTC on 2026-12-28.
ff087f5 changes only the thread count of the top's stages from the
detailed route on (14 in place of 10); no input of a stage changed since
R126 (b3a30d0 and its bench, model and document commits). The row's
sign-off R129 and revision a's row HE39 and HE40 ran by hand beside it,
the top's sign-off R130 after it.

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC)
     - result
   * - both syntheses
     - 08:23
     - row R32's netlist; top 27,187 cells, R126's count
   * - row, placement to GDS and views
     - 08:23 to 08:57
     - R32's databases by the mirroring counts (3,981 placed, 4,595 in
       the tree stage); the fast view took 8 min, the slow and typical
       3 min each
   * - top, floorplan to global route
     - 08:57 to 09:31
     - placement -3.7 ps, 12,382 cells mirrored; tree stage 22 min on
       one thread, 16,692 mirrored; global route overflow 0, setup
       -24.7 ps, hold +3.6 ps: R126's figures at every stage
   * - top, detailed route, 14 threads
     - 09:31 to 11:58
     - 22,257, 5,330, 3,839, 353, 64, 54, 10 and 0 violations after the
       eight passes (the first five R126's counts at 10 threads), 2 h
       25 min of routing, peak 23.7 GB; setup -86.3 ps at SS, hold
       -2.7 ps after extraction
   * - flavour swaps
     - 11:58 to 11:59
     - 271 cells to SLVT in one round, setup +3.2 ps at SS
   * - repair, one round
     - 11:59 to 12:18
     - 1 useful skew buffer (the level's RVT buffer on the gather gate of
       rows 0 and 1), 73 hold buffers, 91 buffers on long nets, 215
       cells new, moved or resized, 369 nets routed again to 0
       violations; every mode and corner met in the flow's views
   * - finish and GDS
     - 12:18 to 12:22
     - setup +2.5 ps at SS, hold +11.7 ps at FF (func)

The repair stage's round, as the stage printed it::

   func   SS  hold    27.4 ps  setup     2.5 ps  slew   0  capacitance   0
   func   TT  hold    16.9 ps  setup   148.2 ps  slew   0  capacitance   0
   func   FF  hold    11.7 ps  setup   227.1 ps  slew   0  capacitance   0
   shift  SS  hold    27.4 ps  setup  3878.6 ps  slew   0  capacitance   0
   shift  TT  hold    16.9 ps  setup  3960.9 ps  slew   0  capacitance   0
   shift  FF  hold     6.4 ps  setup  4006.4 ps  slew   0  capacitance   0

The make took 3 h 59 min from an empty folder to the top's GDS. The
route's five first counts equal R126's at 10 threads, so the detailed
route gave the same result at both thread counts as far as R126 reached;
its databases were not compared, since R126's build is gone.

The first pass's violations lie on M2 to M4: 3,150 end-of-line
keep-out and 1,210 shorts on M2, 2,981 and 2,336 on M4, and 1,089
cut spacing misses on V3. M5 carries 21,924 um of the 482,933 um and M7
1,577 um, against 101,332 um on M6. Why M5 takes so little (the grid's
M5 straps every 2.7 um and their via stacks to M2, or the layer
adjustments) was not looked into.

R129: the row's sign-off
------------------------

``signoff run -j 4 signoff/sketch_row.toml`` in the clone, 08:57 to
09:21: ``SIGNOFF PASS sketch_row: 28 passed``, setup +7.1 ps, hold
+8.6 ps, 58.27 mW, 10,032 cells synthesized, R76's figures.

HE39 and HE40: revision a's row
-------------------------------

HE39 is revision a's row targets (``make THREADS=4`` of its GDS, netlist,
three timing views and design files) in a second clone at ff087f5, on a
copy of R128's row databases and their hash files, from 08:58 to 09:23
UTC; ``make -n`` listed no stage of the base. ``eco: 117 cells added``,
0 routing violations. HE40 is ``make eco-scan-a-row`` and
``signoff run -j 6 signoff/sketch_row_eco_a.toml``, 09:24 to 09:37:
``SCAN SHIFT PASS``, and ``SIGNOFF PASS sketch_row-eco_a: 30 passed``,
setup +7.2 ps, hold +6.9 ps, 58.295 mW, 0 cells moved (HE9's figures).

Revision a's and b's top netlists and logic files were written in
R128's build (``make THREADS=1 build/eco_a/policer/logic.tcl``, and
the same for b: 27,117 and 27,224 cells synthesized); their ECO stages did
not run.

R130: the top's sign-off
------------------------

``signoff run -j 12 --record signoff/policer.toml`` in R128's clone,
from 14:28 to 14:41 UTC, writing its figures to ``runs/signoff.csv``::

   SIGNOFF FAIL policer (not signed off): 27 passed; failed: clocks; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed but two:

   FAIL  clocks       12 of 13 items passed, 378 s
         fail port_skew/func/SS/clk: 0.045149 ns (at most 0.04), gather_byte_level_s12[4]/CLK at 0.5868, mean 0.5417; 1 of 172 port registers over

   OPEN  goals        1 of 2 items passed
         fail die_area_um2: 81571 (at most 72200) [open: ...]

drc passed in 808 s; slack, electrical, corners, power, ir, lvs,
routing, gatesim, equiv, structure, macros, sdc and the rest passed.
Figures: setup +2.5 ps, hold +9.1 ps, 309.2 mW, 27,175 cells
synthesized (the sign-off's own synthesis), 483,640 um of wire. The register is one of the
gather registers of rows 0 and 1, behind the useful skew buffer that
the repair stage adds on their clock gate (``flow/policer/repair.tcl``);
on R121 the same buffer left the port skew at 22.4 ps. Why it reaches
45.1 ps on R128 was not looked into: the tree below the gate, the
buffer's place and the gate's load were not read. The miss is listed
in ``signoff/pending``.

``make -k THREADS=2 simulation SCAN_STAGE=9_final`` in the clone:
``SCAN SHIFT PASS`` at both levels (the top's chains hold 12,588 flops),
and the scan and four-state cases fail as they must.

Not run: the project's checks (``make project-checks``, whose flat
check reads the sign-off folder), the top's ECO stages of revisions a
and b, their sign-offs, ``make handoff``. The wait for the route's end
ran past the session's sixth hour, so the session landed with these
open.
