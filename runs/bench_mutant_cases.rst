Bench cases for the surviving mutants
=====================================

Two mutants survived the benches: a bank read clock gate whose enable is
stuck at 1 in the base row, and a bit of the forward compare in the row of
revision a. The reference model also held two rules that no bench case
reached. We added cases for all four and ran
``signoff run CONFIG --only bench,coverage,mutants -j 3`` on the base row
and top, with ``design`` added on the patched copies of revision a (row
and top) and of revisions a and b (top). Before is commit 70eef09. After
is dda6d8a for the base and 8ec0b8e for the revisions, whose later commits
change only the ECO (a) bench patch.

Cases
-----

* Base row, ``clock_gate.sv:9``: ``read_enable_s2[14]`` stuck at 1 at the
  enable of bank 14's read gate. The extra edges read nothing, so no port
  shows them. A monitor bound to every register file macro, which counted
  the edges at ``rclk`` and ``wclk`` against the ops on each bank
  (Specification, Bank clock gates), caught it in a trial, but it was
  taken out again before landing: a bench that binds into the macros
  reaches inside the design under test, which the sign-off's function
  rules exclude. The mutant stays a listed survivor (power only).
* Revision a's row, ``row_update.sv:26``: ``level_s8[5]`` stuck at 0 in
  the compare of the forwarded level with the drain. A bit of that compare
  matters only when the op right behind another on its bucket drains to
  between the forwarded level with the bit cleared and the level itself.
  With the 20 bytes of ECO (a) on every charge, no random op landed there.
  The ECO (a) bench patch adds two ops on an empty bucket in consecutive
  cycles to the row bench, the second draining the forwarded level to one
  byte (255 at 254 bytes a tick for one tick, then 16,321 at 255 bytes a
  tick for 64 ticks, which covers bits 1 to 13). The top bench's directed
  run does the same across a tick: the second verdict is yellow at 256
  bytes and would be green at the charge alone.
* Slot B's error count. A flipped word can reach slot B only as slot A's
  own write-back, so the ecc run accepts an INJECT write in the idle slots
  between a promoted key's lookup and its slot A, holds slot B off with 16
  descriptors in sets of their own, and reads ECC_CORR after slot B. The
  interface gives no cycle for an INJECT write to take effect, so the
  bench's candidates also fire it on each later write, and every word
  written after slot A is read again before the count is checked.
* A way corrected at a sweep visit, or by the lookup in the cycle before,
  is not freed there. Two promoted keys, each in a set of its own, get a
  flipped bit from a lookup of another key of their set, are aged past
  1,024 ticks by descriptors of other sets at a tick a cycle (no idle
  slot, so no sweep), and are then visited with FREE_RATE at 255. The
  second set's other key is looked up in the cycle before its visit. Both
  keys must still hit afterwards.

The last two cases were checked on edited copies of the RTL, not kept: with
slot B's errors left out of the count, the ecc run fails ("the word
flipped at slot A should be counted once"), and with ``fast_error_s4`` left
out of the free decision it fails on the first kept key's verdict. The
bench of 70eef09 passed both copies in the ecc run, and the second also in
the sweep, exact and directed runs (the others were not run on them).

Results
-------

Mutants are caught of the draw of 30 and of 20 in control logic; coverage
is lines and branches.

.. list-table::
   :header-rows: 1

   * - configuration
     - before
     - after
   * - ``sketch_row``, base
     - 29 of 30, 20 of 20; 100% / 100%
     - 29 of 30, 20 of 20; 100% / 100% (30 of 30 with the monitor, taken out)
   * - ``policer``, base
     - 29 of 30, 20 of 20; 99.9% / 99.5%
     - 29 of 30, 20 of 20; 99.9% / 99.5%
   * - ``sketch_row-eco_a``
     - 28 of 30, 20 of 20; 100% / 100%
     - 29 of 30, 20 of 20 expected without the monitor (30 of 30 measured
       with it); 100% / 100%
   * - ``policer-eco_a``
     - 29 of 30, 20 of 20; 99.9% / 99.5%
     - 29 of 30, 20 of 20; 99.9% / 99.5%
   * - ``policer-eco_b``
     - 29 of 30, 20 of 20; 99.9% / 99.5%
     - 29 of 30, 20 of 20; 99.9% / 99.5%

The recorded bench cycles (the workload's run) stay at 4,552 in the base
and revision a and 4,564 in revision b, with 2,546 to 40,962 cycles over
the runs (2,558 to 40,974 in revision b). The ecc run grew from 5,468 to
7,418 cycles and the directed run of revision a from 6,638 to 6,768 (of
revision b from 10,506 to 10,636). Mutant 4 of revision a's row is caught
by the directed run and by the row bench. The runs of the "after" column
had the bank clock monitor in the row bench; without it mutant 10 of the
base row and of revision a's row survives again (not run again after the
monitor was taken out).

* The survivor at the top in every revision is ``exact_product.sv:15``,
  bit 7 of the elapsed time inverted in row 7 of way 0's packet free
  product. That row counts only when FREE_RATE's packet rate has bit 7
  set, and then the product of an old way (elapsed 1,024 or more) is at
  least 131,072, over any 16-bit packet level. The inverted bit moves it
  by 16,384, so the free decision cannot change. Signoff's proof did not
  finish in its time, and no bench case can catch it.
* The ECO (b) bench still prints where a refusal racing a REFUSED clear
  is counted: "REFUSED counts a refusal whose slot A trails the clear's
  acceptance by -3 cycles or more, and loses it at -4 or fewer". The
  interface fixes the count in cycle A + 5 and that a refusal counted in
  the clear's cycle counts after it, but not the cycle in which a clear
  takes effect after the write's acceptance, so the bench checks only
  that the outcome follows the distance.
* Not run: gatesim, and the whole sign-off of any configuration.

Levels of a saturated minimum
-----------------------------

Four one-line faults in the colour unit's east registers passed every
bench run. Each drops the top bit of a level's units on its way to the
threshold compare:

* ``color.sv:204``, the sketch's packet units from
  ``pkt_level_s14[14:4]`` for ``[15:4]`` (the packet fault);
* ``color.sv:203``, the sketch's byte units from ``byte_level_s14[22:8]``
  for ``[23:8]`` (the byte fault);
* the other operand of the same lines, the exact table's packet units
  from ``exact_stage[14][26:16]`` for ``[27:16]`` and its byte units from
  ``[14:0]`` for ``[15:0]``, each with a zero on top (the exact faults).

No run brought a level to 32,768 packets or 8,388,608 bytes. For the
sketch that takes 32,768 packets of one key that no drain or promotion
takes away, or a double error in every row, and the ecc run put its
double errors in one row at a time. Its saturated exact way was colored
only against thresholds of 4,095 units, which the units pass with the top
bit or without it.

The ecc run now arms a double error in each of the four rows and fires
all four with one packet of a new key in class 6, whose rates are zero.
The ticks are stopped, so no sweep write fires an injection first. The
key's second packet reads a double error in every row, so the minimum is
itself saturated: 65,535 packets and 16,777,215 bytes, and ECC_UNCORR
grows by four.

* Committed thresholds of 65,535 byte units and 2,100 packet units, peak
  65,535 and 4,095: the packet units (4,095) pass the committed
  threshold and the verdict is yellow. With the packet fault they read
  2,047 and the verdict is green.
* The committed threshold then becomes 40,000 byte units and 4,095
  packet units, and a third packet follows: the byte units (65,535) pass
  it and the verdict is yellow. With the byte fault they read 32,767 and
  the verdict is green.

The exact way that a double error saturated earlier in the run (class 4,
rates zero) is then hit against the same two pairs of thresholds, and
both verdicts must be yellow; with either exact fault one is green.
Class 4 gets its thresholds of 4,095 back afterwards. No units value
passes a threshold that it equals, so no verdict of these cases is red,
and the sketch key is not promoted.

Runs, each ``signoff run signoff/policer.toml --only bench`` on a copy of
the tree with one fault, except the last:

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - RTL
     - result
   * - FR8
     - 9ee3746
     - packet fault
     - every run passes
   * - FR9
     - 46341ee (the sketch case without its third packet)
     - packet fault
     - the ecc run fails: "expected color 1 exact 0, got color 0 exact 0
       (model level bytes 16777215 packets 65535)"; the other runs pass
   * - FR10
     - 46341ee
     - byte fault
     - every run passes
   * - FR11
     - c4f8ca8
     - packet fault, byte fault
     - the ecc run fails on each, at the sketch key's second verdict and
       at its third, with the same message; the other runs pass
   * - FR12 to FR14
     - c4f8ca8
     - base, revision a, revision b
     - ``--only design,bench,coverage,mutants -j 3``: pass, with FR4 to
       FR7's coverage and mutant figures
   * - FR15
     - c4f8ca8
     - each exact fault
     - every run passes
   * - FR16
     - 452375c
     - each of the four faults, and the base
     - the ecc run fails on each fault ("expected color 1 exact 1, got
       color 0 exact 1" for the exact faults); the base passes
   * - FR17 to FR19
     - 452375c
     - base, revision a, revision b
     - ``--only design,bench,coverage,mutants -j 3``: see below

FR17 to FR19 passed every check they ran, with the figures of FR4 to
FR7: 99.9% of lines and 99.5% of branches, 29 of 30 mutants and 20 of
20 in control logic in each of the base and both revisions, the same
survivor (``exact_product.sv:15``, above) in each. The recorded bench
cycles stay at 4,552 (4,564 in revision b). The ecc run takes 8,068
cycles (8,422 in revision b), and the simulation of all twelve runs
6.3 to 7.7 s. Not run on 452375c: the row's bench (unchanged), gatesim,
and the sign-off of any level.
