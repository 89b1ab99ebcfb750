R65 to R70: ECO (a) on the signed-off row, and the top's plan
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

R67 to R70: the top's plan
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

What was not run
----------------

* The top's ECO stage was not placed or routed. The base top is not
  signed off, and its routed database (R59) did not exist when the plans
  ran.
* ECO (b) was not rerun. Its patch changed only in its context lines.
