ECO (a): charge of preamble and gap
===================================

Every packet is charged its length on the line, the frame's length plus 8
bytes of preamble and 12 of inter-frame gap, in the rows and in the exact
table. The 20 bytes are added where the charge enters the addend, in the
drain stage ahead of the update loop (design review DR-16), so the loop
itself is unchanged.

* ``rtl/row_drain.sv``: the row's byte charge is ``length + 20`` when
  charged. It feeds the addend (charge minus drain) and the charge-alone
  select of the update.
* ``rtl/exact_table.sv``: the exact table's charge is ``length_s5 + 20``,
  which feeds its addend and, 15 bits wide in ``length_s6``, the
  charge-alone select.
* ``doc/``: the drain and charge rule, the update rule and the ECO note.

The base carries the charge 15 bits wide, but bit 14 is always 0 there and
synthesis removes it. The ECO adds it back:

.. list-table::
   :header-rows: 1

   * - level
     - new register
     - cells
   * - ``sketch_row``
     - ``byte_charge_s7[14]``, on the ``clk_s7`` leaf of its neighbours
     - 95 added and 55 swept on R22's row (run R57): the charge's adder
       of the 20 bytes (``byte_charge[2]`` to ``[13]`` rebuilt), the
       addend's bits 14 to 24, the result's bit 14 and the new register
   * - ``policer``
     - ``length_s6[14]``, on the ``clk_s6`` leaf of its neighbours
     - not routed yet. The stage's plan against the top of run R29 gives
       174 cells, over the limit of 150: no named net there carries the
       charge ahead of the adder, so the whole addend is rebuilt

The bench patch (``bench.patch``) carries the reference model's charge,
the top bench's cases at the byte edges, and a case in the row bench and
one in the top bench's directed run in which a forwarded level one byte
above its drain keeps that byte.
``make eco-a`` applies the patches to ``build/eco_a/src`` and builds both
levels; ``signoff/sketch_row_eco_a.toml`` and ``signoff/policer_eco_a.toml``
sign them off.
