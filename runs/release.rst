Releases
========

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
