ECO (a): charge of preamble and gap
===================================

Every packet is charged its length on the line, the frame's length plus 8
bytes of preamble and 12 of inter-frame gap, in the rows and in the exact
table. The 20 bytes are added to the charge ahead of the addend, outside
the update loop (design review DR-16), so the loop itself is unchanged.

* ``rtl/row_drain.sv``: the row's byte charge is ``length + 20`` when
  charged. It feeds the addend (charge minus drain) and the charge-alone
  select of the update.
* ``rtl/exact_table.sv``: the exact table adds 20 to the length as it
  enters ``length_s5``, a stage ahead of the drain stage. ``length_s5``
  feeds the addend and, 15 bits wide in ``length_s6``, the charge-alone
  select. The length has no other load there, and the verdicts and levels
  are those of an add in the drain stage in every cycle.
* ``doc/``: the drain and charge rule, the update rule and the ECO note.

The base carries the charge 15 bits wide, but bit 14 is always 0 there and
synthesis removes it. The ECO adds it back:

.. list-table::
   :header-rows: 1

   * - level
     - new registers
     - cells
   * - ``sketch_row``
     - ``byte_charge_s7[14]``, on the ``clk_s7`` leaf of
       ``byte_addend_s7[1]``
     - 117 added, 66 swept and none moved on R32's row (run R73), signed
       off in run R75: the charge's adder of the 20 bytes
       (``byte_charge[2]`` to ``[13]``) and the result's bit 14 (50 cells),
       the addend's bits 10 to 24 (65), an inverter and the new register
   * - ``policer``
     - ``u_exact_table.length_s5[14]`` and ``length_s6[14]``, each on the
       clock leaf of a neighbour on its stage's gate
     - 148 added and 2 hold delay cells (150, the limit), 122 swept and
       none moved on R118 (run HE25): the exact table's addend bits 14 to
       24 rebuilt, the add of 20 ahead of ``length_s5`` and the two
       registers. Its sign-off HE26 gives ``SIGNOFF OPEN`` with only the
       base's die area goal open, setup +4.6 ps at SS

The first form of this patch added the 20 bytes in the exact table's drain
stage, beside the addend. Synthesis then makes the length and the drain
product's sum and carry one sum, no named net carries the charge ahead of
it, and the plan rebuilt the whole addend: 180 cells against R58's top
(174 against R29's), over the limit of 150.

The bench patch (``bench.patch``) carries the reference model's charge,
the top bench's cases at the byte edges, and a case in the row bench and
one in the top bench's directed run in which a forwarded level one byte
above its drain keeps that byte.
``make eco-a`` applies the patches to ``build/eco_a/src`` and builds both
levels; ``signoff/sketch_row_eco_a.toml`` and ``signoff/policer_eco_a.toml``
sign them off.
