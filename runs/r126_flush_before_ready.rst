R126: a FLUSH written before READY, and a new run of the base
=============================================================

The Interface (section Flush) says that a FLUSH write while the block is
not ready is ignored. The slave takes transfers at most 6 cycles after
the later reset pin rises, long before READY, and the integration notes
let software write every register but THR_CMD from then on. Before
b3a30d0 the register file started a flush for such a write:
``flush_start`` had no READY term, ``desc_in`` latched the flush as
pending during the post-reset clear, STATUS read 0x4 (FLUSH_BUSY set,
READY low), and after READY the flush cleared all 128 sets in the first
idle slots and dropped every promotion request in that time. The
threshold command's refusal had the READY term
(``thr_refused = thr_busy | ~ready``). No other write that the Interface
ignores or refuses while the block is not ready exists.

Mend
----

* b3a30d0: ``flush_start`` takes ``& ready``.
* d7cd3a4: the reference model had the same fault. The scoreboard applies
  writes that end before READY to the fresh model before its first step,
  and ``write_register`` started a flush there, so the bench agreed with
  the RTL. The model now holds a ready bit, set by its first step, and
  takes FLUSH only with it.
* f328783: the registers run (both divider phases) writes CONTROL.FLUSH
  in the first transfer after power-on (accepted 4 or 5 cycles after
  ``rst_n`` rises, READY at 139), reads STATUS during the clear (READY
  and FLUSH_BUSY low) and after READY (0x1), then promotes a red key
  within 128 cycles of READY and checks its exact hit and PROMOTED. The
  run grew by about 200 cycles. No run is added, so the bench keeps the
  specification's 12.
* 19664f6: the ECO bench patches are made again on the changed base
  (hunk positions and index lines only).

Bench runs
----------

Each is ``signoff run -j 4 CONFIG --only ...`` in a folder of its own.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - FR1
     - the new bench on a copy with the register file before b3a30d0,
       ``--only design,bench``
     - ``FAIL bench 13 of 15``: both registers runs, ``STATUS read
       0x00000004 during the post-reset clear after a FLUSH write,
       expected READY and FLUSH_BUSY low`` (cycles 60 and 59)
   * - FR2
     - the bench before f328783 on that copy
     - ``PASS bench 15 of 15``: the old bench did not see the fault
   * - FR3
     - the new test with the model before d7cd3a4, on the mended RTL
     - fails: STATUS 0x1 against the model's 0x5, and the promoted key
       missing in the model
   * - FR4
     - base, ``--only lock,design,bench,coverage,mutants``
     - pass: 15 of 15, 99.9% of lines and 99.5% of branches, mutants 29
       of 30 and 20 of 20 (as R78)
   * - FR5
     - revision a, the same
     - pass: 15 of 15, 99.9% / 99.49%, 29 of 30 and 20 of 20
   * - FR6
     - revision b, the same
     - pass: 15 of 15, 99.906% / 99.495%, 29 of 30 and 20 of 20
   * - FR7
     - ``sketch_row`` and its revision a, the same
     - pass: 15 of 15, 100% / 100%, 29 of 30 and 20 of 20 (as R76, R79)

With its own Verilator build and more errors allowed, the old RTL also
failed the model's check of the clear-time STATUS read, STATUS 0x5
after READY, the promoted key's exact hit and PROMOTED. The registers
run's check that the first write is accepted within 6 cycles of the pin
was seen to fail on a scratch register file with a four-flop reset
synchronizer (11 cycles).

Not tested or not seen failing:

* The reset runs write no FLUSH before READY after a core reset in the
  middle of a run. The RTL path is the same.
* In the model "ready" is its first step. A FLUSH whose 8-cycle window
  spans READY may go either way, and the bench takes either.
* Two of the bench's own guards (the STATUS read came after READY, the
  promotion request came too late to meet a flush started at READY)
  were never seen failing.

R126: a new run of the base
---------------------------

The mend changes the top's netlist after netlist freeze. We chose a new
run of the base over a functional ECO on R121's database: main's make
reruns the top from synthesis once its RTL changes, a functional ECO
would have needed R121 rebuilt first on this machine (about 4 h 50 min
to its final database, whose build was gone), and the ECO revisions
start from the base's final database in either case.

R126 is ``make -j2 signoff`` from a fresh clone at b3a30d0 with an empty
``build/``, started at 01:33 UTC on 2026-12-28. The clone was pulled to
19664f6 at 02:40 (bench, model, documents and ECO patches, no input of
a layout stage). It ran in one piece under make until this session
landed, with the top in its detailed route.

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC)
     - result
   * - both syntheses
     - 01:33
     - row R32's netlist; top 27,187 cells (R121's netlist 27,171)
   * - row, placement to GDS and views
     - 01:33 to 03:02
     - R32's databases by the mirroring counts (3,981 placed, 4,595 in
       the tree stage); the route took 70 min at 4 threads beside CI and
       the bench runs (R123: 49 min)
   * - top, floorplan to global route
     - 03:02 to 03:58
     - placement -3.7 ps, 12,382 cells mirrored; tree stage 37 min on
       one thread, 16,692 mirrored; global route overflow 0, setup
       -24.7 ps, hold +3.6 ps (R121: -22.5 ps, -1.6 ps)
   * - top, detailed route, 10 threads
     - from 03:58, still running at 07:13
     - 22,257, 5,330, 3,839, 353 and 64 violations after the first five
       passes (R121: 25,447, 5,654, 3,847, 328, 18, then 0 after nine);
       the fifth pass ended at about 07:13
   * - the row's sign-off, R127 (by hand at 19664f6, beside the top,
       ``signoff run -j 4 signoff/sketch_row.toml`` in the clone)
     - 03:02 to 03:20
     - ``SIGNOFF PASS``, 28 passed: setup +7.1 ps, hold +8.6 ps, IR
       0.595%, 58.27 mW, 10,032 cells synthesized, R76's figures

The session had to land before the route could end, so R126's top has
no final database, and the run ends with the session. The top's swaps,
repair, GDS, sign-off, the project's checks and the scan shift
simulation were not reached. The row's databases were not compared
byte for byte with R32's, whose build is gone; the mirroring counts and
R127's figures are R32's and R76's.

The placed top is drawn in ``doc/images/policer_place.png``. The
stages' log lines, the route's five counts joined on one line::

   5_place.log   [INFO DPL-0020] Mirrored 12382 instances   worst slack max -3.7
   6_cts.log     [INFO DPL-0020] Mirrored 16692 instances
   7_grt.log     global route overflow in 0 grid cells   worst slack max -24.7   worst slack min 3.6
   8_route.log   Number of violations = 22257, 5330, 3839, 353, 64 (passes 0 to 4)

Judged at global route, R126's top is as near to closing as R121 was:
overflow 0, setup -24.7 ps against -22.5 ps, and hold +3.6 ps against
-1.6 ps. Whether the repair stage's one round, with the useful skew
buffer that R121 needed, meets every view on R126 is not known.

HE37 and HE38: revision a's row
-------------------------------

The row's RTL is unchanged by the mend, so revision a's row starts from
R126's row, which is R32's. HE37 ran revision a's row targets
(``build/eco_a/sketch_row/final.gds``, its three timing views and the
design files) with ``make THREADS=4`` in a second clone at d41a30e,
on a copy of R126's row databases and their hash files, from 03:04 to
03:39 UTC; ``make -n`` listed no stage of the base. Then
``make eco-scan-a-row`` and the sign-off, HE38:

::

   SIGNOFF PASS sketch_row-eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - HE38
     - HE9 (before the mend)
   * - cells added, removed, resized, moved
     - 117, 66, 17, 0
     - 117, 66, 17, 0
   * - setup at SS, hold at FF
     - +7.2 ps, +6.9 ps
     - +7.2 ps, +6.9 ps
   * - IR drop, power
     - 0.594%, 58.29 mW
     - 0.594%, 58.29 mW
   * - scan shift
     - ``SCAN SHIFT PASS``
     - ``SCAN SHIFT PASS``

The databases were not compared with HE9's, whose build is gone.
