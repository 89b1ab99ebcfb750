Releases
========

Release 1.2
-----------

Commit 8094105 on main, marked on 2026-12-30 by the commit after it,
which changes only this file. Its flow, scripts, constraints, RTL, ECO
patches and sign-off configurations are 9ee3746's, on which every
database below was made from an empty ``build/``; later commits change
only the top bench (46341ee, c4f8ca8, 452375c, which no stage reads),
documents, records, the layout picture and the project's rows of
``signoff/pending``. The top's repair stage pads its earliest clock
heads (d572558).

.. list-table::
   :header-rows: 1

   * - what
     - verdict and figures
     - runs
   * - base
     - row ``SIGNOFF PASS``, 28 passed, R76's figures (R32's files byte
       for byte); top ``SIGNOFF OPEN``, 29 passed, only the die area
       goal open, setup +2.5 ps, hold +7.9 ps, clock skew 39.9 ps, port
       skew 16.6 ps, 309.3 mW; the project's checks with one listed
       miss (utilization 31.9%), the top's own ``clk`` skew 39.9, 37.5
       and 37.1 ps at SS, TT and FF; each failing case fails; scan shift
       and four-state pass
     - R142, R143, R144, R145, R147, R146
   * - base with ECO (a)
     - row ``SIGNOFF PASS``, 30 passed, 117 cells added, 0 moved; top
       ``SIGNOFF OPEN``, 30 passed, only the die area goal open, 130
       cells added, 0 moved; the project's checks met but utilization;
       scan shift passes
     - HE66, HE67, HE76, HE70, HE73, HE72
   * - base with both ECOs
     - top ``SIGNOFF OPEN``, 30 passed, only the die area goal open; 142
       cells added, 0 moved; the project's checks met but utilization;
       scan shift passes
     - HE68, HE71, HE75, HE74
   * - hand-off views
     - 13 views a level for each revision, each top GDS the file its
       sign-off judged
     - HO12, HO13, HO14

Open at the release: the top's die area goal (81,571 um2 against
72,200) in every revision, and one target of the project's own checks,
the top's utilization. The README's section Open items lists the rest.

Release 1.1
-----------

Commit 93ad39b on main, marked on 2026-12-28 by the commit after it,
which changes only this file. Its flow, scripts,
constraints, RTL, ECO patches and sign-off configurations are 3fb8052's.
The base's stages ran at add675c and before (R128, R131); later commits
change only the ECO stage (be970c7, 3fb8052), documents, records and the
project's rows of ``signoff/pending``. The register file ignores a
FLUSH written before READY (b3a30d0).

.. list-table::
   :header-rows: 1

   * - what
     - verdict and figures
     - runs
   * - base
     - row ``SIGNOFF PASS``, 28 passed, R76's figures; top ``SIGNOFF
       OPEN``, 28 passed, only the die area goal open, setup +2.9 ps,
       hold +10.0 ps, port skew 24.0 ps, 309.2 mW; the project's checks
       with two listed misses (the top's own ``clk`` skew 54.2 ps at SS
       against 50, utilization 31.9%); scan shift and four-state pass
     - R128, R131, R129, R133, R134, R135
   * - base with ECO (a)
     - row ``SIGNOFF PASS``, 29 passed, 117 cells added, 0 moved; top
       ``SIGNOFF OPEN``, 29 passed, only the die area goal open, 130
       cells added, 0 moved; scan shift passes
     - HE43, HE44, HE48, HE50, HE49
   * - base with both ECOs
     - top ``SIGNOFF OPEN``, 29 passed, only the die area goal open; 142 cells added, 0 moved; scan shift passes
     - HE52, HE53, HE56
   * - hand-off views
     - 13 views a level for each revision, each top GDS the file its
       sign-off judged
     - HO8, HO9, HO11; read in HI9 to HI14

Open at the release: the top's die area goal (81,571 um2 against
72,200) in every revision, and two targets of the project's own checks
at the top, its own ``clk`` skew at SS and its utilization. The README's
section Open items lists the rest.

Release 1.0
-----------

Commit f1fea1d on main, marked on 2026-12-27. Its register file starts
a flush for a FLUSH written before READY, against the Interface (section
Flush); b3a30d0 mends it after the release
(``runs/r126_flush_before_ready.rst``). Between 7cdcd89 and
f1fea1d only the README, ``doc/integration.rst``, files under ``runs/``
and two rows of ``signoff/pending`` changed: the own flat check's
``clk`` insertion miss was added and the utilization row names R124.
Sign-off reads rows with the project's own keys as the project's, so
every stage, script and verdict is 7cdcd89's. 19f2f16 was marked first
and lacked the insertion row.

.. list-table::
   :header-rows: 1

   * - what
     - verdict and figures
     - runs
   * - ``make signoff`` from an empty ``build/``
     - row ``SIGNOFF PASS``, 28 passed (R76's 27 and the record item),
       R76's figures; top ``SIGNOFF
       OPEN``, 29 passed, only the die area goal open, R124's figures;
       the project's checks with the two listed misses; scan shift
       passes at both levels. The row's databases are R32's and the
       top's R121's, byte for byte; 5 h 46 min in two parts
     - R123
   * - base with ECO (a)
     - row ``SIGNOFF PASS``, 30 passed; top ``SIGNOFF OPEN``, 30
       passed, only the die area goal open; 150 cells added, 0 moved
     - R79, HE9, HE19; HE33, HE34
   * - base with both ECOs
     - top ``SIGNOFF OPEN``, 30 passed, only the die area goal open;
       122 cells added, 0 moved
     - HE35, HE36
   * - hand-off views
     - 13 views a level for each revision, each top GDS the file its
       sign-off judged
     - R125, HO6, HO7; read in HI7, HI8

Open at the release: the top's die area goal (81,571 um2 against
72,200), and two targets of the project's own checks, ``clk``
insertion across both levels (597.2 ps against 595 on the base, 597.1
ps on both revisions) and the top's utilization (32.3% against 50%).
The README's section Open items lists the rest.
