R65 to R75: ECO (a) on the signed-off row, and the top's plan
=============================================================

R65 and R66: the row
--------------------

R65 ran the row part of ``make eco-a`` (2 threads) on a copy of R32's
signed-off row (``build/sketch_row/9_final.odb``, commit 65fb4c5) with
the patches of commit 70eef09. The stage rebuilt ``byte_charge[2]`` to
``[13]`` and ``byte_level[14]`` in a first round of named nets (50 cells)
and the addend's bits 10 to 24 in a second (65 cells), then added one
inverter and the new register, 117 cells in all, and swept 66.

::

   eco: 117 new cells placed, at most 22.4 um from their targets
   eco: byte_charge_s7\[14\] on clock leaf clknet_4_11__leaf_clk_s7 of byte_addend_s7\[3\], 3.0 um away
   eco: byte_charge_s7\[14\] spliced into the chain after byte_drain\[3\]
   routing violations 0

The legalizer moved the new cells 77.1 um in all (0.7 um on average),
with 1,479 fill cells taken out within 1.0 um of their targets and every
other cell locked. The detailed route took 37 minutes at a peak of 8.0 GB.
The finishing session found setup at -54.4 ps (TNS -225.1 ps) on the
extracted route, and three rounds of SLVT swaps (34 cells) took it to
+7.1 ps. The worst ECO path after them is ``length_s6[2]`` to
``byte_addend_s7[23]`` at +10.1 ps in sign-off; the row's worst path is
the base's own (``syndrome_s4[3]`` to ``time_s5[16]``, +7.1 ps).

R66 is ``signoff run signoff/sketch_row_eco_a.toml -j 2 --record`` on
R65: ``SIGNOFF PASS``, 29 passed (antenna, rebuilt, levels, faults and
the first record not applicable).

.. list-table::
   :header-rows: 1

   * - figure
     - R57 (R22's row)
     - R66 (R32's row)
   * - cells added / removed / resized
     - 95 / 55 / 36
     - 117 / 66 / 17
   * - cells moved
     - 0
     - 0 (0% of 12,455)
   * - nets rerouted
     - 330
     - 409
   * - equiv, rtl
     - pass
     - pass
   * - setup at SS / hold at FF
     - -27.2 ps / +7.7 ps
     - +7.1 ps / +8.3 ps
   * - DRC, LVS, routing
     - 0, pass, pass
     - 0 (19,415 stock markers not judged), pass, pass
   * - clock skew, latency (SS)
     - 31.4 ps, 226 ps
     - 30.5 ps, 226.3 ps
   * - IR drop, power
     - not run
     - 0.594%, 58.3 mW
   * - bench, coverage, mutants, gate simulation
     - not run
     - pass (100% lines and branches, 93.3% of mutants)
   * - verdict
     - FAIL
     - PASS

Two mutants survive, as listed before: ``row_update.sv`` line 26
(``level_s8[5]`` stuck at 0 in the forward compare) and a bank read
gate's enable stuck at 1, which costs only power.

R67 to R72: the top's plan
--------------------------

With the 20 bytes added in the exact table's drain stage, synthesis makes
``length_s5 + 20 - sum - carry`` one sum, and no net of the base carries
the length ahead of it, so the stage rebuilds the whole addend. The patch
now adds the 20 bytes as the length enters ``length_s5``, whose only
loads are the addend and ``length_s6``. The addend's low bits then keep
their function and only bits 14 to 24 change.

R67 ran the stage's plan (``PLAN_ONLY=1`` in
``flow/stages/eco_function.tcl``, the count that R55's plans gave) for
both forms against R58's globally routed top (``7_grt.odb``), each with
the project's synthesis of the patched tree:

.. list-table::
   :header-rows: 1

   * - patch
     - named nets rebuilt
     - copied
     - new registers
     - cells to add
   * - add in the drain stage (first form)
     - 173 (the addend's 25 bits, the forward level's bit 14)
     - 4
     - 3
     - 180
   * - add into ``length_s5``
     - 66 (the addend's bits 14 to 24, the forward level's bit 14)
     - 27
     - 2
     - 95

R68 ran the top's bench on revision a with the new patch
(``signoff run signoff/policer_eco_a.toml --only bench``): 15 of 15
passed, with the bench patch as it was. R69 ran design, bench, coverage
and mutants on it: all pass, 99.9% of lines and 99.5% of branches, 29 of
30 mutants and 20 of 20 control mutants (the survivor inverts bit 7 of the
elapsed time in the free check's packet product, ``exact_product.sv``
line 15, outside the ECO's logic).

Both plans list 157 registers gone from R58's database. They are clock
gates that the tree builder cloned (``*_cloneN``), which the new netlist
lacks, and the patch step would stop on the first of them, since it takes
out only flops. The stage now leaves clones in place and gives them their
original's changed inputs. R70 ran the plan of the new form again with
that change: 0 registers gone, the same 28 changed inputs and 95 cells.

R71 and R72 ran the stage on R58's top with the new form up to its
placement, clock leaves and scan chains, without routing (a copy of
``eco_function.tcl`` cut before its routing section, in the build
folder). R71 added 95 cells and swept 102, placed them at most 1.1 um from
their targets (the global route's database holds no fill), put
``length_s5[14]`` on a ``clk_s5`` leaf 46.6 um away and ``length_s6[14]``
on a ``clk_s6`` leaf 9.7 um away, and spliced both into chains. Timed
without routed parasitics, the addend's bit 23 fell from +55.0 ps in the
base to +2.3 ps: the rebuilt bits read the base's carry at the far end of
two repair buffers (``rebuffer8947``, ``place5008``, 46.7 ps), where the
carry's own net was free of them. The stage now takes, of the database
nets that carry a value, the one with the fewest buffers ahead of it.
R72, with that choice, gave the same 95 cells and +28.4 ps on that path
(the design's worst then, the base's worst being +47.5 ps on
``meta_s4[13]``).

R73 to R75: the row again
-------------------------

The two changes of the stage (clock gate clones, nearest nets) are inputs
of the row's ECO, so R73 ran it again on R32's row (2 threads). It gave
the same counts (117 added, 66 swept) with other database nets, placed
the cells at most 18.7 um from their targets, put the new register on the
``clk_s7`` leaf of ``byte_addend_s7[1]`` 5.1 um away and routed in 32
minutes with 0 violations. Setup was -53.4 ps before the swaps and +5.2
ps after 28 of them. R75 is the sign-off of R73 (``-j 4``, no record):
``SIGNOFF PASS``, 30 passed, the record check within its 2% of R66's row.

.. list-table::
   :header-rows: 1

   * - figure
     - R66 (R65's database)
     - R75 (R73's database)
   * - cells added / removed / resized / moved
     - 117 / 66 / 17 / 0
     - 117 / 66 / 14 / 0
   * - nets rerouted
     - 409
     - 411
   * - setup at SS / hold at FF
     - +7.1 ps / +8.3 ps
     - +5.2 ps / +6.6 ps
   * - worst setup path
     - the base's ``syndrome_s4[3]`` to ``time_s5[16]``
     - ``length_s6[2]`` to ``byte_addend_s7[23]``
   * - DRC (stock markers not judged)
     - 0 (19,415)
     - 0 (19,419)
   * - skew, latency, IR drop, power
     - 30.5 ps, 226.3 ps, 0.594%, 58.3 mW
     - 30.5 ps, 226.3 ps, 0.594%, 58.3 mW
   * - verdict
     - PASS, 29 passed
     - PASS, 30 passed

R74 ran design, bench, coverage and mutants on revision b with the new
form of ECO (a) underneath: all pass, 99.9% of lines, 99.5% of branches,
29 of 30 mutants (the same survivor as in R69).

What was not run
----------------

* The top's ECO stage was not routed, and no top revision was signed
  off. The base top is not signed off, and R59's route of it stopped
  before it wrote a database.
* ``runs/signoff.csv`` holds R66's figures for the row of revision a;
  R75's lie within 2% of them.
* ECO (b) was not rerun. Its patch changed only in its context lines.

R83: the top's plan on R64
--------------------------

R83 ran the stage's plan (``PLAN_ONLY=1``) of revision a's top netlist
against R64's final database, the routed top of R61's synthesis (commit
4392bca). It counts 139 cells: 109 that rebuild named nets (106 and 3 in
two rounds, the addend's bits 14 to 24 and ``target_forward_next[14]``),
27 copied, 2 new registers and 1 inverter, with no register gone. R67's
95 cells were counted against R58's netlist, whose addend had Brent-Kung
carries; the Kogge-Stone carries of R61 take more cells to rebuild. The
plan stays under the 150 allowed, with 11 to spare. The stage was not run
past its plan.
