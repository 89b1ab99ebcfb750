Interface
=========

This note defines what is seen at the ports and registers of ``policer``
and of its partition ``sketch_row``. It is written to verify from: the
reference model and the testbench follow it, and where two requests can
meet on one address or resource it gives the outcome, or says that the
order is free.

Conventions
-----------

* Cycle *n* is the ``clk`` cycle that ends with rising edge *n*. A signal
  "in cycle *n*" is sampled at that edge.
* All widths are in bits. Levels and counts saturate at their maximum.
* ``now`` is the 12-bit tick count, ``credit`` the sweep credit count.
* The block is *ready* once its post-reset clear has finished
  (``STATUS.READY``). Before that it ignores descriptors.

Ports of policer
----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - south, west corner
     - core clock, 1.25 GHz
   * - ``rst_n``
     - in
     - 1
     - south, west corner
     - core reset, active low, asynchronous to ``clk``
   * - ``desc_valid``
     - in
     - 1
     - west
     - a descriptor is present in this cycle
   * - ``desc_key``
     - in
     - 128
     - west
     - policing key
   * - ``desc_len``
     - in
     - 14
     - west
     - packet length in bytes
   * - ``desc_class``
     - in
     - 6
     - west
     - traffic class
   * - ``verd_valid``
     - out
     - 1
     - east
     - a verdict is present in this cycle
   * - ``verd_color``
     - out
     - 2
     - east
     - 0 green, 1 yellow, 2 red (3 is never driven)
   * - ``verd_exact``
     - out
     - 1
     - east
     - the key hit the exact policer table
   * - ``s_axi_aclken``
     - in
     - 1
     - south
     - AXI clock phase from the chip's divider, timed to ``clk``
   * - ``s_axi_aresetn``
     - in
     - 1
     - south
     - AXI reset, active low, asynchronous
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     -
     - south
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - south
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - south
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     -
     - south
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - south
     - read data channel
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - south
     - bypasses the reset synchronizers and opens the AXI clock gate
   * - ``scan_in``
     - in
     - 35
     - south
     - scan chain inputs (chains 0 to 23 are the rows', six each)
   * - ``scan_out``
     - out
     - 35
     - south
     - scan chain outputs, driven 0 outside shift until scan is stitched

The AXI clock
~~~~~~~~~~~~~

``axi_clk`` is ``clk`` gated by ``s_axi_aclken``. When ``s_axi_aclken`` is
high in cycle *n*, edge *n* is an ``axi_clk`` edge. The chip's divider
drives ``s_axi_aclken`` high every other cycle, so ``axi_clk`` runs at
625 MHz and its phase is the chip's, the same one that clocks the fabric.
The fabric must launch and sample AXI4-Lite signals only on those edges.
``s_axi_aclken`` must keep toggling through both resets. In ``shift``
mode ``test_mode`` opens the gate on every edge.

Descriptor and verdict
~~~~~~~~~~~~~~~~~~~~~~

A descriptor is taken in every cycle in which ``desc_valid`` is high and
the block is ready. There is no back-pressure. Its verdict is driven in
cycle *n* + 16, where *n* is the descriptor's cycle: ``verd_valid`` is
high there and low in every cycle that carries no verdict, and
``verd_color`` and ``verd_exact`` are 0 in every cycle without a verdict,
in reset too from the fourth cycle after ``rst_n`` falls. Verdicts keep
descriptor order. A descriptor taken while the block is not ready gets
no verdict, and has no other effect.

A cycle in which the block is ready and ``desc_valid`` is low is an
*idle slot*. Idle slots carry all maintenance (see below).

Ports of sketch_row
-------------------

Every input is registered at the row's edge and every output comes from
a register. Times are in cycles relative to the op's cycle *k*, the cycle
in which ``op_valid`` or ``op_sweep`` is high at the row's ports.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - cycle
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     -
     - synchronous reset, active low, registered at the top
   * - ``op_valid``
     - in
     - 1
     - k
     - a packet op
   * - ``op_sweep``
     - in
     - 1
     - k
     - a sweep op (never together with ``op_valid``)
   * - ``op_key``
     - in
     - 128
     - k
     - key
   * - ``op_len``
     - in
     - 14
     - k
     - length in bytes
   * - ``op_now``
     - in
     - 12
     - k
     - tick count of the descriptor's or idle slot's cycle
   * - ``op_charge``
     - in
     - 1
     - k + 2
     - charge this packet (low for an exact hit)
   * - ``op_byte_rate``
     - in
     - 8
     - k + 2
     - class byte drain rate, bytes per tick
   * - ``op_pkt_rate``
     - in
     - 8
     - k + 2
     - class packet drain rate, packets per tick
   * - ``res_valid``
     - out
     - 1
     - k + 8
     - result of a packet op
   * - ``res_byte_level``
     - out
     - 24
     - k + 8
     - the bucket's byte level after the op
   * - ``res_pkt_level``
     - out
     - 16
     - k + 8
     - the bucket's packet level after the op
   * - ``res_ecc_corr``
     - out
     - 1
     - k + 8
     - the op or sweep read a word with a single error
   * - ``res_ecc_uncorr``
     - out
     - 1
     - k + 8
     - the op or sweep read a word with a double error
   * - ``res_ready``
     - out
     - 1
     -
     - the row's post-reset clear has finished
   * - ``cfg_wr``, ``cfg_rd``
     - in
     - 1, 1
     -
     - configuration write or read, one cycle each
   * - ``cfg_addr``
     - in
     - 3
     -
     - configuration word
   * - ``cfg_wdata``
     - in
     - 32
     -
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - read + 2
     - read data, held until the next read
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6, 6
     -
     - the row's own scan chains

Row configuration words: 0 to 4 are the seed, bits 32\ *w* + 31 to 32\ *w*
in word *w*. Word 5 is the error injection word (see registers); it reads
back bits 5:0, 13:8 and 16 as last written (zero after reset), whether or
not the injection has fired, and the top does not read it. Words 6 and 7
read zero. Every row resets its seed to
``160'h9e3779b97f4a7c15f39cc0605cedc8341082276b``; software is expected
to give each row its own seed.

Register map
------------

Every register is 32 bits at a word address. Address bits 1:0 and the
byte strobes are ignored (a write writes the whole word). Unmapped
addresses read zero with OKAY and ignore writes. Fields not listed read
zero, and so do the write-only registers (W).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CONTROL
     - W
     - 0
     - bit 0 FLUSH: writing 1 starts an exact table flush
   * - 0x004
     - STATUS
     - R, W1C
     - 0
     - bit 0 READY (RO), bit 1 SWEEP_BACKLOG (sticky, write 1 to clear),
       bit 2 FLUSH_BUSY (RO), bit 3 THR_BUSY (RO)
   * - 0x008
     - TICK_LEN
     - RW
     - 125
     - bits 15:0, cycles per tick (0 acts as 1)
   * - 0x00C
     - FREE_RATE
     - RW
     - 0x0101
     - bits 7:0 byte rate, bits 15:8 packet rate, for freeing exact entries
   * - 0x010
     - ECC_CORR
     - R, W clears
     - 0
     - bits 15:0, single errors corrected, saturating
   * - 0x014
     - ECC_UNCORR
     - R, W clears
     - 0
     - bits 15:0, double errors seen, saturating
   * - 0x018
     - PROMOTED
     - R, W clears
     - 0
     - bits 15:0, keys written into the exact table, saturating
   * - 0x01C
     - NOW
     - R
     - 0
     - bits 11:0 ``now``, bits 26:16 ``credit``
   * - 0x020
     - INJECT
     - W
     - 0
     - bits 5:0 first bit, bits 13:8 second bit, bit 16 second bit on,
       bits 21:20 row or way, bit 24 target (0 row, 1 exact way)
   * - 0x040 + 0x20\ *r* + 4\ *w*
     - SEED
     - RW
     - see above
     - row *r* (0 to 3), seed word *w* (0 to 4)
   * - 0x100 + 4\ *c*
     - RATE
     - RW
     - 0
     - class *c* (0 to 63): bits 7:0 byte rate, bits 15:8 packet rate
   * - 0x200
     - THR_ADDR
     - RW
     - 0
     - bits 5:0 class
   * - 0x204
     - THR_WDATA
     - RW
     - 0
     - bits 15:0 byte threshold (256-byte units), bits 27:16 packet
       threshold (16-packet units)
   * - 0x208
     - THR_RDATA
     - R
     - 0
     - result of the last threshold read, same layout
   * - 0x20C
     - THR_CMD
     - W
     - 0
     - bit 0 write, bit 1 read, bit 2 table (0 committed, 1 peak); a
       write with neither bit 0 nor bit 1 starts no command

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

* The slave serves one transfer at a time. A write is accepted when
  ``AWVALID`` and ``WVALID`` are both high: ``AWREADY`` and ``WREADY`` rise
  together for one ``axi_clk`` cycle. A read is accepted by ``ARREADY``.
* Writes take priority whenever the slave is free, so a read waits while
  writes are presented back to back. A read presented on the same edge
  as a write of the same register returns the written value.
* Responses are OKAY, except SLVERR for a THR_CMD write while THR_BUSY is
  set or the block is not ready (the command is dropped), and SLVERR for
  a transfer cut by a core reset (below).
* Writing THR_CMD with both bit 0 and bit 1 set is a write.

Counters and events
~~~~~~~~~~~~~~~~~~~

* ECC_CORR and ECC_UNCORR add every word read with an error in any row
  or in the exact state, up to four rows and two ways in one cycle. An
  error is counted by the 14th cycle after the slot of its access, and a
  clear that meets it may drop it.
* A write to a counter clears it. PROMOTED counts a promotion four cycles
  after its slot B, so a clear that takes effect in between leaves that
  promotion counted.
* NOW shows the ``credit`` spent by a sweep slot one cycle after the slot,
  while ``now`` and the credit of a tick are shown at once.
* SWEEP_BACKLOG sets in every cycle in which ``credit``, as NOW shows it,
  is 1,024 or more. A write of 1 clears it unless it sets again in that
  cycle.

Error injection
~~~~~~~~~~~~~~~

A write to INJECT arms one injection. Target 0 flips the given bit (and
the second bit when bit 16 is set) of the next bucket word written by row
*r*. Target 1 does the same to the next state word written to exact way
*r* mod 2. Bits are positions in the 64-bit stored word, and a second bit
equal to the first flips that one bit once. The flipped word
is seen by the first access to that bucket or set that starts at least
16 cycles after the flipped word was written. Accesses within those 16
cycles may or may not see it. A post-reset clear write does not fire an
injection. Each row and the exact table hold one armed injection. A new
INJECT write replaces the unfired injection of its own target (row *r*,
or the exact table for either way), and an injection armed in another row
or in the exact table stays armed until it fires.

Policing
--------

The rules below are stated in slot order: the block behaves as if every
cycle's descriptor or idle slot were handled completely, in order. The
RTL forwards between pipeline stages so that this holds. Threshold
commands and configuration writes have order-free windows instead
(section Meeting requests).

Hash and index
~~~~~~~~~~~~~~

Row *r* has a 160-bit seed *S*. Its 32-bit Toeplitz hash of key *K* is
``h[i] = XOR over j = 0..127 of (K[j] AND S[i + j])``, for i = 0 to 31.
The bucket index is ``h[10:0]`` (``BUCKETS`` = 2,048): bank ``h[10:7]``,
word ``h[6:0]``.

The exact table set is ``set[i] = XOR of K[j] over all j with j mod 7 = i``,
for i = 0 to 6.

Bucket and state words
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - field
     - bucket word
     - exact state word
   * - byte level
     - 23:0
     - 23:0
   * - packet level
     - 39:24
     - 39:24
   * - timestamp
     - 51:40
     - 51:40
   * - removed time (units of 1,024 ticks)
     - 56:52 (5 bits)
     - 55:52 (4 bits)
   * - valid
     -
     - 56
   * - SEC-DED check bits
     - 63:57
     - 63:57

The check bits are an extended Hamming code over the 57 data bits (six
Hamming bits and an overall parity). A single error anywhere in the 64
bits is corrected. A double error is detected.

Drain and charge
~~~~~~~~~~~~~~~~

For a word read at tick ``now``:

* ``age = (now - timestamp) mod 4096``
* ``elapsed = age + 1024 * removed``
* ``drain_bytes = byte_rate * elapsed``, ``drain_pkts = pkt_rate * elapsed``
  (rates of the descriptor's class)
* ``byte_level' = min(2^24 - 1, max(0, byte_level - drain_bytes) + len)``
* ``pkt_level' = min(2^16 - 1, max(0, pkt_level - drain_pkts) + 1)``
* timestamp' = ``now``, removed' = 0.

The drain comes first and the charge after it, so a bucket drained past
empty still gets the whole charge. A packet op with ``op_charge`` low
leaves the word as it was (it is read and written back unchanged). The
row reports the levels after the op.

Sweep of a word (no drain): when ``age`` is 1,024 or more, with
``units = age div 1024`` (1 to 3), timestamp' = ``timestamp + 1024 * units``
(mod 4096) and removed' = ``min(max, removed + units)`` (31 for a bucket,
15 for a state word). Levels are kept. So the elapsed time that the next
packet sees is exact up to 31 units (15 for the exact table), and
saturates after that.

Errors: a word read with a single error is corrected, counted, and used.
A word read with a double error is counted and taken as both levels at
their maximum, timestamp ``now``, removed 0 (and valid, for a state word),
before the op or sweep applies. Every op and sweep writes its word back
with a good code.

Row clear: after reset each row writes every bucket as zero levels,
timestamp 0, removed 0, with a good code, and then raises ``res_ready``.

Exact table
~~~~~~~~~~~

The table has 128 sets of two ways. A descriptor *hits* when a valid way
of its set holds its key. At most one way can match.

* A hit updates that way's state word by the drain and charge rule, with
  the class rates and ``len``, and the verdict is colored from the updated
  levels, with ``verd_exact`` high. The rows are not charged
  (``op_charge`` low).
* A miss charges the rows. The verdict is colored from the minimum byte
  level over the four rows and, independently, the minimum packet level.

Coloring
~~~~~~~~

The class's committed word (*cb*, *cp*) and peak word (*pb*, *pp*) are
read from the threshold tables. With ``B = byte_level >> 8`` and
``P = pkt_level >> 4``:

* red when ``B > pb`` or ``P > pp``,
* else yellow when ``B > cb`` or ``P > cp``,
* else green.

After reset both tables hold all ones, so every packet is green until
software writes thresholds.

Idle slots and maintenance
--------------------------

Ticks and credit
~~~~~~~~~~~~~~~~

While the block is ready, a cycle counter runs. In each cycle, if
``count + 1 >= TICK_LEN`` the counter returns to 0, ``now`` advances by
one and ``credit`` by one (saturating at 2,047); otherwise the counter
advances. A packet or idle slot in cycle *n* uses the value of ``now``
held during cycle *n* (before that cycle's tick). A sweep slot's spend is
taken off in the cycle after the slot, before that cycle's tick is added
and saturated. Lowering TICK_LEN below the counter takes effect at once.

Use of an idle slot
~~~~~~~~~~~~~~~~~~~

Each idle slot is given to the first of these that wants it:

1. the flush, one set per slot,
2. a promotion, in its slot A or slot B,
3. the sweep, when ``credit`` is above zero (it spends one).

Threshold commands use idle slots independently of this list (below).

Promotion
~~~~~~~~~

* A descriptor in cycle *n* that missed the exact table and was colored
  red requests promotion in cycle *n* + 17, carrying its key and the
  minimum levels that colored it. The one-deep buffer takes it if it is
  empty. A request for the key already in the buffer, or any request
  while the buffer is full or a flush is pending or running, is dropped.
* Slot A is the first idle slot in or after cycle *n* + 17. It reads the
  set again. When a valid way holds the key, the promotion is dropped.
  When both ways are valid, it is refused. Otherwise the first invalid way
  (way 0 before way 1) is chosen. The outcome is known four cycles after
  slot A, so idle slots A + 1 to A + 3 are unused whatever it is, and
  after a drop or a refusal the buffer is empty from cycle A + 4 on.
* Slot B is the first idle slot at least 4 cycles after slot A. Slot B
  writes the key into the chosen way with the state word: the buffered
  levels, timestamp ``now`` of slot B, removed 0, valid. PROMOTED counts
  one and the buffer is empty from cycle B + 1 on, so a request in the
  cycle of slot B is dropped. Descriptors from slot B + 1 on see the new
  entry.
* A request in cycle *c* sees the buffer as the slots before *c* left it,
  so the idle slot of cycle *c* can be its slot A.

Sweep
~~~~~

A sweep slot visits bucket *p* in every row and set *p* mod 128 of the
exact table, where *p* is a pointer that starts at 0 after reset and
advances by one (mod 2,048) at every sweep slot. Each bucket is swept as
above. Each valid exact way is freed (valid cleared) when ``age`` is
1,024 or more and draining it for ``elapsed`` at the FREE_RATE rates
would empty both of its levels; otherwise it is swept as above. Invalid
ways are left alone. The free decision is taken on the word as read from
the macro, so a way whose word had a single error corrected by this sweep
visit, or by the access to the same set in the cycle before, is not freed
at this visit (it is swept as above and can be freed at a later one).

Every lookup, slot A, slot B and sweep slot reads both ways of its set
and writes both back with a good code; a flush and the post-reset clear
write without reading. When both ways hold the key, which is possible
only after a double error has made a stale way valid, which way hits is
not specified.

Flush
~~~~~

Writing CONTROL.FLUSH sets FLUSH_BUSY and empties the promotion buffer at
the first idle slot that is neither a slot B nor between a slot A and its
slot B, so a promotion that has passed slot A completes first. From
that slot on, idle slots clear sets 0 to 127 in order, one per slot
(both ways invalid). FLUSH_BUSY falls two cycles after the idle slot that
clears set 127, and a promotion request while it is set is dropped. A descriptor
looks up the table as it is at its own slot, so a descriptor of a set not
yet cleared can still hit. A FLUSH write while FLUSH_BUSY is set, or while
the block is not ready, is ignored.

Threshold commands
~~~~~~~~~~~~~~~~~~

A THR_CMD write sets THR_BUSY. The command takes THR_ADDR and THR_WDATA
as they are when THR_CMD is written. It is done in the first idle slot
that reaches the threshold tables after the write, and a read leaves its
word in THR_RDATA. THR_BUSY falls three cycles after the command is done.
A packet of the written class whose descriptor arrives within 16 cycles
before the THR_CMD write is accepted, or while THR_BUSY is set, may be
colored against either word. Packets whose descriptors arrive after
THR_BUSY reads low see the new word.

Configuration during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to any register takes effect by the eighth cycle after BVALID
rises. Descriptors and slots in between may see either value. A seed
change remaps the row's keys and leaves the buckets' contents as they
were.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - Clears all core logic: pipelines, register file, counters, tick,
       sweep pointer, promotion buffer. Rows and the exact table are
       cleared again and thresholds reset to all ones. Verdicts in flight
       are lost. The AXI slave keeps running but accepts no transfer while
       the core is in reset; a transfer it had accepted ends with SLVERR,
       and a write so cut leaves its register at the reset value.
   * - ``s_axi_aresetn`` alone
     - 16 ``clk`` cycles
     - Clears the AXI slave: ready and valid outputs fall, and a transfer
       not yet accepted is lost. A write whose address and data were both
       accepted before the reset takes effect. Policing runs on with its
       configuration.
   * - both together
     - 16 ``clk`` cycles
     - As both rows above. The block is ready again after the clears,
       at most 150 cycles after ``rst_n`` rises.

Both resets are synchronized in assertion and in release, on ``clk``
for the core and on ``axi_clk`` for the slave, so a reset shorter than
its minimum may be missed. While ``rst_n`` is low, or until READY is set,
descriptors get no verdict. While either reset is in force the AXI slave
holds ``AWREADY``, ``WREADY`` and ``ARREADY`` low, so the first transfer
is accepted in the first ``axi_clk`` cycle after both resets have been
released through their synchronizers (at most 6 ``clk`` cycles after the
later reset pin rises).

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AXI read and write of one register on one edge
     - write first, then read; the read returns the new value
   * - threshold command and a packet of the same class
     - order free from 16 cycles before the write until THR_BUSY reads
       low, new word after
   * - promotion and a lookup of the same set
     - lookups before slot B + 1 see the old set, from B + 1 the new entry
   * - sweep and a packet on one bucket
     - slot order: the packet before the sweep slot drains first, the
       sweep then sees a young word
   * - flush during traffic
     - each set is cleared at its own slot; lookups see the set as it is
   * - configuration write during traffic
     - order free until the eighth cycle after BVALID rises
   * - two packets of one key in consecutive cycles
     - the second sees the first's update (forwarding)
   * - promotion and PROMOTED clear within four cycles
     - the promotion stays counted
