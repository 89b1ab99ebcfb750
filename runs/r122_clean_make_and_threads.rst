R122: a clean make signoff, and the thread count of the mirroring
=================================================================

R122 is ``make -j2 signoff`` from a fresh clone with an empty ``build/``.
It did not reach sign-off. Its first try found a missing prerequisite in
the Makefile, and its second was stopped by hand once the row's tree
stage gave a database other than R32's. Probes DP1 to DP6 then traced
that to ``optimize_mirroring`` on several threads, and the Makefile now
runs the placement and tree stages of both levels on one thread. R121 is
the top built again from R115's global placement with that change.

R122: the two tries
-------------------

.. list-table::
   :header-rows: 1

   * - try
     - commit
     - what happened
   * - 1
     - d4be3b3
     - stopped after 4 min: ``Error: floorplan.tcl, 11 cannot read file
       build/sketch_row/abstract/sketch_row_SS.lib``. With ``-j2`` the
       top's floorplan ran as soon as the row's LEF existed, but its
       session reads the row's timing views too
   * - 2
     - 21b7aad
     - started 18:50 UTC. The row's synthesis and placement equal R32's
       (``1_synth.v`` and ``5_place.def`` byte for byte), its tree stage
       does not: ``Mirrored 4594 instances`` against R32's 4,595, the
       first line of the two logs that differs. The row's route then took
       49 min and its final DEF differs from R32's. Stopped at 19:53,
       during the row's timing views, since the top built on that row
       could not be R118

21b7aad makes the top's floorplan wait for the row's three timing views
and makes those views hash inputs of the top's two placement stages,
whose placement is timing-driven. The row's views were dated 07:03 UTC
on 2026-12-26, before R115 placed the top at 11:34, so R115's placement
read these same files; in the build of the ECO runs their new hashes
were written with ``make -t``.

DP1 to DP6: the probes
----------------------

Each probe ran one stage script by hand on a copy of R115's databases,
in a folder of its own, and compared the written database by its md5.

.. list-table::
   :header-rows: 1

   * - probe
     - stage, threads
     - runs
     - result
   * - DP1
     - row tree stage, 4
     - 3
     - 1 gives R32's ``6_cts.odb`` (4,595 cells mirrored), 2 another
       (4,594, as in R122)
   * - DP2
     - row tree stage, 1
     - 1
     - R32's
   * - DP3
     - row tree stage with a database written after each step, 4 and 1
     - 3 and 3
     - the tree, ``repair_design``, both ``repair_timing`` runs and
       ``detailed_placement`` give the same database in all six. After
       ``optimize_mirroring`` the three runs on 4 threads give the other
       database and the three on one thread R32's
   * - DP4
     - row placement stage, 1
     - 1
     - R32's ``5_place.odb`` (3,981 cells mirrored, as in R32)
   * - DP5
     - top tree stage on R115's placement, 1
     - 1
     - not R115's ``6_cts.odb``: 16,617 cells mirrored against 16,618
       (24 min)
   * - DP6
     - top placement stage on R115's global placement, 1, and the top's
       global placement, 6
     - 1 and 1
     - placement not R115's (12,175 mirrored against 12,178); global
       placement at 6 threads gives R115's ``4_gpl.odb``

``optimize_mirroring`` on several threads is not repeatable here. The
row's tree stage on 4 threads gave R32's database in 2 of 8 runs (R114
and one of DP1; R122, two of DP1 and DP3's three did not), and on one
thread in 4 of 4 (DP2, DP3). R115 placed the top and built its
tree at 6 threads, so its databases are one draw of several, and a make
on one thread gives another placement. R118, the signed-off base, cannot
be built again from the final main.

8ed8c19 runs ``5_place`` and ``6_cts`` of both levels on one thread
(``MIRROR_THREADS`` in the Makefile). A stage's thread count is not a
hash input, so no stage reran for it. The row's placement and tree stage
then give R32's databases (DP2, DP4). The other stages keep their thread
counts: the row's at ``THREADS``, the top's at 6 up to global route and
10 from the detailed route on, the counts of R115.

R121: the top again from R115's global placement
------------------------------------------------

R121 runs the top from R115's ``3_pdn.odb`` with 8ed8c19's Makefile,
global placement again at 6 threads, then placement and tree on one
thread, global route at 6 and the detailed route, swaps and repair at
10. It was started at 20:48 UTC. Its global placement equals R115's (as
DP6), and its placement equals DP6's (12,175 cells mirrored), the second
run on one thread that gives it. Its tree stage mirrored 16,610 cells.
At global route it has no overflow, setup -22.5 ps and hold -1.6 ps
(R115: -16.8 ps and +7.0 ps). Its detailed route ran beside the ECO
runs and was still in its first pass after 1 h 56 min, so we stopped it
at 23:24, since it could not end before this landing. The databases up
to global route are kept.

R123, AP and EP probes: address layout
--------------------------------------

R123 is the next clean make signoff, from a fresh clone with an empty
``build/``. Its first try, at 59daf16 (started 00:26 UTC on
2026-12-27), gave R32's databases up to the row's placement, but the
row's tree stage on one thread mirrored 4,594 cells (R32 4,595), so
one thread was not enough. We stopped it at 01:00, in the row's route.

The probes ran one stage in a folder of its own on R32's or R121's
input database and compared the written database by its md5.
``setarch -R`` turns address randomization off for the session.

.. list-table::
   :header-rows: 1

   * - probe
     - stage, how run
     - result
   * - AP1 to AP3
     - the row's tree stage, by hand, randomization off, three runs
     - all R32's ``6_cts.odb`` (4,595 cells mirrored)
   * - AP4, AP5
     - the top's placement and tree stages, the same way
     - R121's ``5_place.odb`` (12,175) and ``6_cts.odb`` (16,610)
   * - R123, second try
     - bf75a65, every session of make under ``setarch -R``
     - the row's tree stage mirrored 4,594 again
   * - EP1, EP2
     - the row's tree stage by make, randomization off
     - 4,594 both
   * - EP3
     - the same by hand
     - 4,595, R32's
   * - EP4 to EP6
     - by hand with make's added variables (``TMPDIR``; ``MAKEFLAGS``,
       ``MAKELEVEL``, ``MFLAGS``; all four)
     - 4,594, 4,594 and 4,595
   * - EP7 to EP10
     - through a launcher that starts the session with a fixed
       environment, by make, under nice, by hand with other variables
       set, in a clone with a longer path
     - 4,594 in all four
   * - EP11 to EP14
     - that launcher with ``LANG=C``, ``LC_ALL=C``, both, ``LANG=C.UTF-8``
     - 4,595, 4,594, 4,594, 4,595
   * - EP15 to EP18
     - that launcher with ``LANG=C.UTF-8``: the top's global placement
       (6 threads), placement and tree (one thread), global route
       (6 threads) on R121's inputs, and the row's placement
     - R121's ``4_gpl.odb``, ``5_place.odb`` and ``7_grt.odb``, R32's
       ``5_place.odb``; but the top's tree stage mirrored 16,609 cells
       (R121 16,610)
   * - EP19 to EP22
     - the top's tree stage with ``LANG=C``, ``LANG=C TZ=UTC``,
       ``LANG=C.UTF-8 TZ=UTC``, ``LANG=C.UTF-8 TZ=Etc/UTC``
     - 16,609, then R121's in the other three
   * - EP23 to EP25
     - the row's tree stage with the three sets with a time zone
     - 4,594 in all three

What ``optimize_mirroring`` mirrors depends on where the session's
objects lie in memory: on address randomization, and with it off on
the environment. In the probes an entry acted through the environment's
length and count, not its meaning (``LANG=C`` and ``LANG=C.UTF-8`` gave
the same, ``TZ=UTC`` and ``TZ=Etc/UTC`` too). The other steps of DP3 repeated whatever the layout.
So each session now starts through ``flow/openroad.sh``
(a4bfac0): randomization off, and an environment that is the
same in any checkout and shell, a fixed PATH and locale and the
variables that the flow's scripts read. The kit's launcher is passed
by, since its shell adds the working folder to the environment. One
fixed environment repeated across callers and paths (EP7 to EP10); we
keep the one that gives
the closed databases: the host's locale, ``LANG=C.UTF-8``, for every
session, and ``TZ=UTC`` added for the top's tree stage alone
(``SESSION_TZ`` in the Makefile). The launcher is not a hash input, and
no stage reran.

The repair stage starts its step sessions itself, through the kit's
launcher, so they still see the working folder. Whether that changes
their results was not probed. Mending it changes the repair stage's
script, a hash input of both levels, and waits for the row's next
rebuild, as the other items of that kind.

Not run or not known
--------------------

* Whether the top's global route at 6 threads repeats: it was run
  again only on R121's inputs (EP18) and in R123, both through the
  launcher. The top's detailed route at 10 threads gave R121's database
  twice, outside the launcher (R121) and through it (R123, below). The
  row's route was run twice in R114 at 4 threads, which gave R32's.
* The time of a clean make signoff in one piece. R123 ran in two parts
  (below), 5 h 46 min of run time together.

R123, second part: from the top's detailed route to the end
-----------------------------------------------------------

R123's build was left as its first part stopped it, at the start of the
top's detailed route. Before we resumed it we pulled main into its clone,
from eca5c5a to 7cdcd89. Of the files that the stages read, only the
top's repair settings changed (33642d4, the RVT useful skew buffer), an
input of the top's repair stage alone, which had not run; the Makefile
and ``flow/openroad.sh`` changed only in comments. ``make -n signoff``
then listed the top's route, swaps, repair and final stages, the GDS,
both sign-off runs, the project's checks and the simulation, and no
stage of the row.

``make -j2 signoff`` ran from 07:17 to 11:26 UTC on 2026-12-27 (4 h 9
min, peak 22.4 GB), beside the ECO runs HE35 and HE36, the hand-off runs
R125, HO6 and HO7, and probes of four threads:

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC)
     - result against R121, R124 and R76
   * - the top's detailed route, 10 threads
     - 07:20 to 10:07
     - 0 violations after nine passes (25,447, 5,654, 3,847, 328, 18, 7,
       6, 6, 0), R121's counts; ``8_route.odb`` R121's byte for byte
       (md5 7ce55b58)
   * - flavour swaps
     - 10:07 to 10:08
     - 506 cells to SLVT; ``8_swap.odb`` R121's
   * - repair after routing
     - 10:08 to 10:30
     - one round; ``8_eco.odb`` and ``9_final.odb`` R121's (md5 7c2ad60c)
   * - the top's GDS (the row's is the first part's, 03:48)
     - 10:32
     - streamed again, so the sha256 differ from the judged files (top
       599910c3, row 37c07275). Record for record both equal R121's
       judged files (443f9d95, d5b25307) but for the dates of the
       library and of each structure, read with a one-off script of
       ours, not kept
   * - the row's sign-off
     - to 10:43
     - ``SIGNOFF PASS``, 28 passed (R76's 27 and the record item), setup
       +7.1 ps, hold +8.6 ps, IR 0.595%, 58.27 mW: R76's figures
   * - the top's sign-off
     - to 11:18
     - ``SIGNOFF OPEN``, 29 passed, only the die area goal open; every
       figure of its report equals R124's but the RTL simulation's time,
       and every check has R124's status
   * - the project's checks
     - to 11:25
     - the PASS and FAIL lines of the flat timing and row view logs
       equal R124's (``clk`` insertion 597.2 ps against 595 fails at SS
       in both modes, the listed miss). Utilization 32.3% fails (the
       listed miss). SLVT share passes. Each check fails on its bad
       input
   * - simulation
     - to 11:26
     - ``SCAN SHIFT PASS`` on both levels' final netlists (35 chains with
       12,588 flops at the top)

Make ends with status 2, as it must while the top is not signed off
and the project's checks have the two listed misses. The two parts
together took 5 h 46 min of run time. The top's detailed route, the
longest step, ran at 10 threads beside other runs both in R121 (3 h 29
min) and here (2 h 47 min).

So R123 gives what the README and the records give for the base: R76
on R32's row, R124 on R121's top, and the project's checks of R124. The
question left open in R121's record is answered: the top's detailed
route through the launcher gives R121's database. R123 did not run in
one piece, and the ECO revisions are not part of ``make signoff``.
