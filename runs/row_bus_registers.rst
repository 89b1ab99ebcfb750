SY1 to SY4: the row bus's per-row registers kept apart in synthesis
===================================================================

The row bus registers every op, reset and configuration signal once for
each row, so that each row's copy is placed by its row. In R111's
netlist (the top's synthesis of 5c9ce84, which the build of b57f8c2
reproduces byte for byte) the four copies of the ungated registers were one flop, and
two of them were further merged with registers elsewhere. Row 3's
``op_valid`` then came from ``u_color``, which placement put at the east
end with its clock gate, and after six SLVT buffers it missed setup by
7.8 ps against the row's corrected view (R111). R107's flat miss of
-75.6 ps at row 3's ``op_sweep`` starts at ``u_exact_table.sweep_s3`` for
the same reason.

Drivers of the rows' pins
-------------------------

Read from the netlists with ``scripts/row_bus_registers.py``, which
follows each pin bit back through inverters and buffers to its flop.

================= ==================== ========================================= =============
row bus register  row pin              R111 (5c9ce84)                            SY4
================= ==================== ========================================= =============
``row_rst_n[r]``  ``rst_n``            row 0's, shared by all four rows          own, each row
``op_valid[r]``   ``op_valid``         ``u_color.valid_stage[3]``, all four rows own, each row
``op_sweep[r]``   ``op_sweep``         ``u_exact_table.sweep_s3``, all four rows own, each row
``op_charge[r]``  ``op_charge``        row 0's, shared by all four rows          own, each row
``key``           ``op_key`` (128)     own, each row (own gated clock)           own, each row
``length``        ``op_len`` (14)      own, each row (own gated clock)           own, each row
``now``           ``op_now`` (12)      own, each row (own gated clock)           own, each row
``byte_rate``     ``op_byte_rate`` (8) own, each row (own gated clock)           own, each row
``pkt_rate``      ``op_pkt_rate`` (8)  own, each row (own gated clock)           own, each row
``row_cfg_wr[r]`` ``cfg_wr``           own, each row (own input)                 own, each row
``row_cfg_rd[r]`` ``cfg_rd``           own, each row (own input)                 own, each row
``address``       ``cfg_addr`` (3)     own, each row (own gated clock)           own, each row
``write_data``    ``cfg_wdata`` (32)   own, each row (own gated clock)           own, each row
================= ==================== ========================================= =============

The row bus's other registers (``read_age``, ``read_data``, the gather
and event registers) have no copy in another row and drive no row pin.
In R111's netlist the flop for ``op_valid`` carries the name
``u_color.g_class_delay[4].u_gate.enable``, the net of ``u_color``'s
valid stage 3.

Cause
-----

``read_slang`` gives each register of a row slice its own single-bit
``$dff``. The four copies have the same input, reset and clock, so
``opt_merge`` makes them one cell, together with every other register
of the same input (``u_desc_in.valid_s3``, ``u_exact_table.lookup_s3``
and ``u_color``'s valid stage for ``valid_s2``,
``u_exact_table.sweep_s3`` for ``sweep_s2``). The gated registers are
not merged because each row's clock gate is its own cell.

We probed the passes on small cases with Yosys 0.69:

- A ``keep`` on the ``$dff`` cells after reading keeps them apart from
  each other, since two kept cells are never merged.
- A cell that is not kept is still merged into a kept cell of the same
  inputs. A kept cell also keeps its reset mux out of ``opt_dff``, and
  a register elsewhere that shares the mux then keeps it too.
- The bits of one multi-bit register are merged by ``wreduce`` in the
  coarse step ("Removed top 3 bits (of 4) from FF cell"), keep or not,
  when its input repeats one bit. The row bus's registers are single
  bits, so this does not apply here.

Runs
----

Each run is the top's synthesis only (``make build/policer/1_synth.v``,
4 threads), checked with ``scripts/row_bus_registers.py``.

==== ======================================================================= ======== ===== ======
run  change                                                                  failures flops cells
==== ======================================================================= ======== ===== ======
R111 none (5c9ce84)                                                          18       7,166 27,168
SY1  ``keep`` on the 16 row bus registers                                    2        7,180 27,333
SY2  SY1, and ``keep`` on ``u_desc_in.valid_s3``, ``u_exact_table.sweep_s3`` 1        7,182 27,180
SY3  SY2, and ``keep`` on ``u_exact_table.lookup_s3``                        0        7,183 27,177
SY4  ``keep`` on the 16, in their own module with their reset muxes          0        7,180 27,171
==== ======================================================================= ======== ===== ======

In SY1 row 0's ``op_valid`` and ``op_sweep`` flops took the loads of
``u_desc_in.valid_s3`` and ``u_exact_table.sweep_s3``, and in SY2 row 0's
``op_valid`` took ``u_exact_table.lookup_s3``'s. SY3 passes but keeps
three registers elsewhere from merging, and costs a fourth
(``u_exact_table.lookup_s4`` then no longer shares ``u_desc_in``'s stage
4 flop). SY4 is the change we keep.

Change
------

``flow/stages/synth.tcl`` takes a selection that a level may name in
``synth_keep_registers``. Right after reading it stops if the selection
matches nothing, sets ``keep`` on the cells, and moves them with their
reset muxes (``submod -hidden``) into a module that ``synth`` does not
flatten. Nothing outside can merge into them there, and the registers
elsewhere keep their own reset muxes and merge as before. The module is
flattened right after ``synth``, before the flops are named and mapped.
``flow/policer/setup.tcl`` names the flops behind ``u_row_bus.op_valid``,
``op_sweep``, ``op_charge`` and ``row_rst_n``. The RTL is unchanged. The
row does not name the variable, and its netlist is byte for byte R111's,
so the row's stages after synthesis keep their hashes.

``make row-bus-registers`` runs the check on the top's netlist, and
``make row-bus-registers-fails`` runs it on a copy edited by
``tests/cases/row_bus_registers/merged_op_valid.sed`` (rows 1 to 3 on row
0's ``op_valid`` register), where it must fail and does. Both are in
``ci``. On R111's netlist the check reports 18 failures: 14 pin bits on
a foreign register and 4 registers that drive all four rows.

Results
-------

From ``build/policer/reports/synth_stat.txt``:

================== ============= ============= ========
                   R111          SY4           change
================== ============= ============= ========
cells              27,168        27,171        +3
flops              7,166         7,180         +14
area (um2)         4,005.83      4,002.15      -3.67
sequential (um2)   2,089.61      2,093.69      +4.08
check failures     18            0
================== ============= ============= ========

The 14 new flops are exactly the row bus's copies (``op_valid`` and
``op_sweep`` for all four rows, ``op_charge`` and ``row_rst_n`` for rows
1 to 3), and every flop of R111's netlist is still there by name. Each
new flop drives one inverter, which drives only its row's pin. ABC maps
the logic a little differently around the changed nets, so the other
cells move by a few each way.

Not run
-------

Only the synthesis of the top was run. Placement and everything after
it, timing of the new netlist, equivalence against the RTL, scan
insertion and the bench on the netlist were not run. Whether row 3's
``op_valid`` and ``op_sweep`` now meet setup is therefore not known. The
top's databases from R106 and R111 still hold the merged flops, so an
ECO or sign-off on them does not see this change.
