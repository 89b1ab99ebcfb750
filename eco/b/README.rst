ECO (b): refused promotions
===========================

REFUSED, at AXI4-Lite address 0x024 (unmapped in the base), counts the
promotions that slot A refuses with both ways full: bits 7:0 are a
saturating count and bit 8 a sticky flag. It is read-only, but any write
clears both. A refusal in the cycle in which the clear takes effect is
counted after it, so the register then reads count 1 with the flag set.

* ``rtl/register_file.sv``: the REFUSED decode, the count, the flag and
  their read select, on ``clk`` without a clock gate.
* ``rtl/axi_regs.sv``, ``rtl/policer.sv``: the exact table's ``refused``
  pulse, which nothing reads in the base, is brought to the register
  file.
* ``doc/``: the register map, the counters' timing and the ECO note.

The patch applies on top of ECO (a). Only the top changes:

.. list-table::
   :header-rows: 1

   * - level
     - new registers
     - cells
   * - ``policer``
     - ``refused`` (removed from the base as unread), ``select_refused``,
       ``refused_count[7:0]``, ``refused_flag``: eleven, on ungated
       ``clk`` leaves of the AXI4-Lite registers (HE31)
     - 119 added, 2 hold delay cells and 1 slew buffer (122), 73 swept
       and none moved on HE25, revision a's top on R118 (run HE31): the
       eleven registers, the count's increment and clear, the decode, and
       the read select of ``read_word`` bits 8:0

The ECO stage places the new cells around the promotion buffer's
registers, and buffers a new net whose driver has no stronger cell and
whose pin passes 75% of the slew limit (``eco/b/policer.tcl``; HE28
failed at 442 ps on such a net of 173 um). ``make eco-b`` builds the
revision and ``signoff/policer_eco_b.toml`` signs it off, with the rows
of revision a.
