Specification
=============

Ishikawaite-POL polices the packets of one 800GbE port of a
traffic-scrubbing ASIC. The parser sends at most one descriptor per cycle
(a 128-bit key, a 14-bit length and a 6-bit class), and every descriptor
gets a verdict 16 cycles later: valid, a 2-bit color and an exact-hit
flag. The block runs at 1.25 GHz, so it takes 1.25 Gpps against the
1.19 Gpps of minimum-size frames at line rate, with no back-pressure.

Each key is policed by two leaky buckets, one counting bytes and one
counting packets, which drain at the rates of the packet's class. A key
that has an entry in the 256-entry exact table is colored from its own
buckets. Any other key is charged to a four-row count-min sketch of
decaying buckets, 2,048 per row, each row indexed by a Toeplitz hash with
its own seed. The packet is then colored from the minimum level over the
rows, so that a light key is harmed only when all four of its buckets are
shared with heavy ones. The levels are compared with the class's committed
and peak thresholds to give green, yellow or red. A key that the sketch
colors red is promoted into the exact table, where it no longer shares
buckets with other keys.

The block is a top level, ``policer``, with one hardened partition,
``sketch_row``, placed four times. What is seen at the ports and
registers, and every rule that verification needs, is in the Interface
document. This specification gives the structure that implements it and
derives the sizes, budgets and margins behind that structure.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - job
   * - ``desc_in``
     - policer
     - input registers at the west edge, idle-slot detection, class rate
       lookup, op launch to the rows
   * - ``exact_table``
     - policer
     - two-way exact table of 128 sets: lookup, state update with its own
       forwarding loop, promotion buffer, sweep, flush
   * - ``row_bus``
     - policer
     - op registers and result gather registers at the foot of each row,
       row configuration bus
   * - ``color``
     - policer
     - centre registers of the pairwise minima, last minimum over the rows,
       threshold tables, coloring, verdict registers at the east edge
   * - ``axi_regs``
     - policer
     - AXI4-Lite slave on ``axi_clk``, register file, counters and sticky
       bits on ``clk``, indirect threshold access
   * - ``clock_reset``
     - policer
     - AXI clock gate on ``s_axi_aclken``, reset synchronizers, test bypass
   * - ``sketch_row``
     - partition
     - Toeplitz hash, 16 bank macros, SEC-DED, drain, charge, write-back,
       post-reset clear

Every SRAM, clock gate and synchronizer sits behind a wrapper:
``bank_ram``, ``key_ram``, ``state_ram``, ``threshold_ram``,
``clock_gate`` and ``reset_sync``. Each SRAM wrapper has its own
behavioural model, because the kit's models for these macros are missing
or have the wrong ports. The SEC-DED encoder and decoder are shared by the
rows and the exact table.

.. list-table::
   :header-rows: 1

   * - macro
     - kit cell
     - count
     - where
     - contents
   * - bank
     - fakeregfile_128x64 (1R1W)
     - 16 per row, 64 in all
     - sketch_row
     - 128 buckets each, 2,048 per row
   * - exact key
     - fakeram7_128x64 (1RW)
     - 4
     - policer
     - way 0 and way 1, key bits 63:0 and 127:64
   * - exact state
     - fakeregfile_128x64 (1R1W)
     - 2
     - policer
     - one per way, 128 sets
   * - threshold
     - fakeram7_64x28 (1RW)
     - 2
     - policer
     - committed and peak words, one per class

The bucket count per row is the parameter ``BUCKETS``, planned at 2,048
and accepted from 1,536 to 2,560 in steps of 128 (one macro a step). It is
set once, after the first synthesis. The sweep margin below is derived for
2,048 and must be derived again if ``BUCKETS`` changes.

Pipeline and latency
--------------------

The verdict latency is 16 cycles, the requirement's limit, so no cycle is
left for a later change. Cycle *n* is the descriptor's cycle at the ports.
Each line gives what is held or done in that cycle, and the result is
registered at its end.

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - what
   * - *n*
     - ports
     - descriptor at ``desc_*``
   * - *n* + 1
     - desc_in (west)
     - input registers hold it, with ``now`` of cycle *n*; exact set index;
       key and state SRAM addresses presented (captured at the end of the
       cycle); class rate lookup
   * - *n* + 2
     - desc_in
     - key SRAM data out, the two 64-bit half matches of each way
       registered; op launch registers hold key, length, ``now``, valid
       and sweep
   * - *n* + 3
     - row_bus
     - op registers at the foot of each row drive ``op_*`` of every row
       (row cycle *k*); full exact match registered
   * - *n* + 4
     - desc_in, exact_table
     - hit known; late group (``op_charge``, rates) registered into the
       row_bus late registers
   * - *n* + 5
     - row_bus
     - late group at the row ports (*k* + 2)
   * - *n* + 11
     - rows
     - ``res_*`` at the row outputs (*k* + 8)
   * - *n* + 12
     - row_bus
     - gather registers hold min(row 0, row 1) and min(row 2, row 3)
   * - *n* + 13
     - color (centre)
     - centre registers at the strip's centre hold both pairwise minima;
       last compare
   * - *n* + 14
     - color
     - last minimum registered; exact-or-sketch select; threshold SRAM
       addresses presented (captured at the end of the cycle)
   * - *n* + 15
     - color (east)
     - threshold data, compare
   * - *n* + 16
     - ports
     - verdict registers drive ``verd_*``

A row takes 8 cycles from its ports to its results, in this order:

.. list-table::
   :header-rows: 1

   * - row cycle
     - stage
   * - *k*
     - op at the row ports, captured by the input registers
   * - *k* + 1
     - Toeplitz hash of the key (the 11 index bits)
   * - *k* + 2
     - address fan-out to the 16 banks; late group at the ports
   * - *k* + 3
     - macro read and 16-way bank mux
   * - *k* + 4
     - SEC-DED decode and correct
   * - *k* + 5
     - age and elapsed time, drain products in carry-save form
   * - *k* + 6
     - drain: final add of the product folded into charge minus drain,
       drain resolved for the compare
   * - *k* + 7
     - update loop, write-back data and result registers
   * - *k* + 8
     - ``res_*`` driven from the result registers

By segment the budget is 1 cycle of input registers, 1 of exact set index,
SRAM reads and rate lookup, 1 of row op registers, 8 in the row, 1 of
gather registers, 1 of centre registers and 3 in ``color``, which makes 16.

The gather registers sit between rows 0 and 1 and between rows 2 and 3,
about 80 um from each row's pins, so the rows' output budget (400 ps at
the top for the wire and the pairwise minimum) is as before. Each pairwise
minimum then goes to the centre registers at the strip's centre, about
160 um, with no logic in front of them. The last minimum is registered
after them, and the east registers hold the units that the threshold
compare reads. With 15 cycles the pairwise minimum of rows 0 and 1 went
about 230 um east and through the last 24-bit compare in one cycle, and
the routed top missed setup there by 42.8 ps at SS (run R29). Useful
skew on the gather registers only moved the miss to the compare behind
row 0's outputs. The threshold macros stay at the east end.

The exact lookup registers the half matches and finishes the match a cycle
later (DR-13), so the hit is known four cycles after the descriptor. It
reaches the rows as ``op_charge`` in the late group, two cycles behind the
op, so that a hit key is not charged to the sketch. The rates travel in
the same group, in time for the drain product at *k* + 5.

The exact state update runs at the west end between *n* + 1 and *n* + 13
with the same stages as a row after the read and its own forwarding loop.
It finishes well before the sketch, so its levels and hit flag are
registered along the strip on their way east and reach the east registers
of ``color`` by *n* + 15. A red sketch verdict becomes a promotion request
at the promotion buffer for an idle slot in cycle *n* + 17, whose key SRAM
access is in cycle *n* + 18. The key reaches the buffer through a delay
line of 128 bits from *n* + 1, clock-gated on valid.

Word formats
------------

Bit positions are in Interface, section Bucket and state words, and the
threshold layout in Interface, sections Register map (THR_WDATA) and
Coloring.

* A bucket word has 57 data bits: a 24-bit byte level, a 16-bit packet
  level, a 12-bit timestamp and a 5-bit removed time in units of 1,024
  ticks. Seven check bits (six Hamming bits and an overall parity) make
  it 64 bits, which fills one word of a 128x64 macro. Six Hamming bits
  cover at most 57 data bits, so the word has no spare bit.
* An exact state word has the same levels and timestamp, a 4-bit removed
  time and a valid bit in the place of the bucket's fifth removed bit.
* A threshold word holds a 16-bit byte threshold in units of 256 bytes
  and a 12-bit packet threshold in units of 16 packets (DR-14), so that
  both fit the 28-bit macro word. The levels are shifted right by 8 and
  4 bits before the compare.

Update rule and loop
--------------------

A packet op drains the bucket for its elapsed time at the class rates and
then charges the packet: the new byte level is
max(0, level minus drain) plus length, saturated at 2\ :sup:`24` - 1, and
the packet level takes the same rule with a charge of 1. The drain comes
first, so a bucket drained past empty still gets the whole charge (DR-1).
A clamp of level plus (charge minus drain) at zero is wrong: level 10,
drain 100 and charge 50 must give 50, not 0.

In a row, a bucket's new level feeds the next cycle's update of the same
bucket, since a flood repeats one key. The loop stage holds only these:

* a saturating add of a level and a signed addend (charge minus drain),
* beside the add, a compare of the level with the drain,
* a select of the charge alone when the drain is larger,
* the forwarding select, last: the update is computed both for the level
  that the op one cycle ahead has just written and for the op's own level
  (the youngest older match or the SRAM word), and the select picks one.

Keeping the forwarding select after the add takes its 40-bit select out
of the carry path. The exact table's loop has the same order, and its
per-way selects are made a stage earlier.

Every op between the SRAM read and the write-back is compared on its
index, and the youngest match forwards. A read and a write to one address
in the same cycle are never relied on. The source's timestamp is known
before its level (a forwarded op's timestamp is its own ``now`` and its
removed time is 0), so the drain for the forwarded value is computed a
stage early and only the level enters the loop late.

The drain product (an 8-bit rate times the elapsed time) is kept in
carry-save form at the stage boundary, and its final add is folded into
the drain stage's subtraction (DR-8). The removed time widens the elapsed
time from 12 to 16 bits, so the product is 24 bits wide. The carry-save
tree still has eight rows (four full-adder levels), and the final add
grows from 20 to 24 bits.

A packet op with ``op_charge`` low (an exact hit) writes its word back
unchanged. The exact table has the same loop on its state words. The
length is carried 14 bits wide from the descriptor to the row ports and
through the exact table. A row's registers from its input registers to
the update stage are 15 bits wide, but bit 14 is zero from the input
registers on, so synthesis removes it. The 20 bytes of ECO (a) join the
charge ahead of the addend, outside the loop (DR-16), and the sum needs
the 15th bit (16,383 plus 20 is 16,403).

Sweep and tracked time
----------------------

The timestamp is 12 bits, so a bucket that no packet touches must be
visited before its age wraps at 4,096 ticks. The sweep visits one bucket
in every row and one exact set per sweep slot, and it never drains: a
sweep at any rate would drain active keys at the wrong rate (DR-3). A
word younger than 1,024 ticks keeps its timestamp. For an older word, the
sweep moves the timestamp forward by whole units of 1,024 ticks and adds
the same units to the removed time, so the elapsed time that the next
packet sees (age plus 1,024 times removed) is kept (R2-2). The exact rule
is in Interface, section Drain and charge.

The removed time saturates at 31 units in a bucket and 15 in a state
word, and the elapsed time then stops growing. After a long idle time a
bucket is therefore drained for at least 31 x 1,024 = 31,744 ticks and at
most that plus an age of up to 4,095 ticks. An exact entry is drained for
at least 15 x 1,024 = 15,360 ticks. A rate *r* is sure to empty a level of
*r* x 31,744 in a bucket and *r* x 15,360 in an exact entry:

.. list-table::
   :header-rows: 1

   * - rate per tick
     - bucket level emptied
     - exact level emptied
   * - 1
     - 31,744
     - 15,360
   * - 2
     - 63,488
     - 30,720
   * - 3
     - 95,232
     - 46,080
   * - 5
     - 158,720
     - 76,800
   * - 16
     - 507,904
     - 245,760
   * - 64
     - 2,031,616
     - 983,040
   * - 128
     - 4,063,232
     - 1,966,080
   * - 255
     - 8,094,720
     - 3,916,800

* A full packet level of 65,535 needs a packet rate of at least 3 per tick
  in a bucket (2 gives 63,488) and at least 5 per tick in an exact entry.
* No 8-bit byte rate empties a full 24-bit byte level in the tracked
  range. That would take 529 bytes per tick in a bucket and 1,093 in an
  exact entry. The largest rate, 255, empties 8,094,720 bytes, about 48% of
  full scale.

A bucket that holds more than its rate can empty in the tracked range
meets its next packet with the remainder. That packet refreshes the
timestamp, so the remainder then drains at the class rate as usual.

Freeing exact entries
~~~~~~~~~~~~~~~~~~~~~

A valid exact way is freed by the sweep only when its age is 1,024 ticks
or more and draining it for its elapsed time at the FREE_RATE rates would
empty both of its levels (Interface, section Sweep). Otherwise it is swept
like a bucket.

The rule is about debt, not age. While a key has an exact entry its
sketch buckets are not charged, and they drain. If the entry were freed at
a fixed age, a heavy hitter could pause for 1,024 ticks, lose its entry
with its debt, and come back green on drained buckets (R2-3). With the
rule above, a key that pauses keeps its entry until the debt is paid at
the FREE_RATE rate, and its next packet is colored from that debt.

Since the state word's removed time stops at 15 units, the elapsed time
of a freeing decision is 15,360 ticks plus the age. An exact set is
visited every 128 ticks, so while the sweep keeps up its age at a visit is
under 1,152 ticks and the elapsed time under about 16,500 ticks. An entry
whose levels exceed that much drain at FREE_RATE stays until a flush or
until packets of its key drain it. With the reset value of FREE_RATE
(1 byte and 1 packet per tick) that is any entry above about 16,500 bytes
or 16,500 packets, so software sets FREE_RATE for the thresholds in use.

Idle slots and maintenance
--------------------------

An idle slot is a cycle in which the block is ready and no descriptor
arrives. Idle slots carry all maintenance. The flush, promotion and the
sweep take them in the order of Interface, section Use of an idle slot,
and threshold commands use them beside that order. A stream at one
descriptor every cycle delays maintenance but never loses a packet, and
no AXI4-Lite access waits on an idle slot (DR-2).

At line rate a minimum-size frame takes 84 bytes on the wire (64 bytes of
frame, 8 of preamble and 12 of inter-frame gap), or 672 bits. At
800 Gb/s that is 800 / 672 = 1.19 Gpps, one frame every 1.05 cycles at
1.25 GHz, so on average 0.05 of every 1.05 cycles, one cycle in 21, is
idle.

* The sweep spends one credit per sweep slot, and a credit accrues every
  tick. At one idle slot in 21 cycles the sweep keeps up only with a
  TICK_LEN of at least 21 cycles, and of more once promotions and flushes
  take their slots. The reset value of 125 leaves about six idle slots a
  tick.
* A promotion takes slot A, then slot B at least 4 cycles later, and owns
  the exact table in both (DR-4). Its initial state goes down the exact
  update pipeline as an op, so that hits in the following cycles forward
  from it.
* The threshold tables are single-port and read for every packet, so a
  threshold command is posted at once and done in an idle slot. A command
  while one is busy is refused with SLVERR.

Sweep backlog margin
~~~~~~~~~~~~~~~~~~~~

The sweep pointer takes 2,048 sweep slots, one a tick, for a pass. Just
after a visit a bucket's age is under 1,024 ticks, so at its next visit it
is under 1,024 + 2,048 = 3,072 ticks. The age wraps at 4,096 ticks, which
leaves 4,096 - 3,072 = 1,024 ticks of credit backlog before an unvisited
bucket can wrap. SWEEP_BACKLOG sets when the credit reaches 1,024, so the
flag rises at that margin. An exact set is visited 16 times a pass and has
more margin. With ``BUCKETS`` at 2,560 a pass would take 2,560 ticks and
the margin would fall to 512 ticks, below the flag's threshold.

Errors
------

Every bucket and state word is written with a good code and checked on
every read by an op or the sweep, so each sweep pass also scrubs every
bucket and every valid exact way.

* A single error anywhere in the 64 bits is corrected, counted and used,
  and the word is written back corrected.
* A double error is counted, and the word is taken as both levels at
  their maximum, timestamp ``now`` and removed time 0 before the op or
  sweep applies. Written back so, the row reads high, the minimum over
  the rows passes over it, and it drains from full (DR-11). A low value
  would instead make that row the minimum and turn a flood key green.
* ECC_CORR and ECC_UNCORR add up to six words a cycle (four rows, two
  ways).
* Error injection flips one or two bits in the write data of the next
  word written by a row or an exact way (Interface, section Error
  injection).

The key and threshold macros carry no code.

A double error in an exact way that was invalid makes the way valid with
saturated levels, since the valid bit is one of the word's bits. The key
macro of that way may hold a stale key, which then stays red until its
level drains or software flushes the table. We accept this, because the
alternative, freeing a way on a double error, would free a valid heavy
hitter and return it to buckets that were not charged while it was
exact.

Resets
------

The core reset ``rst_n`` and the AXI reset ``s_axi_aresetn`` are
asynchronous at the pins. Each is synchronized in assertion and in
release by ``reset_sync`` (two flops) in its own domain, ``clk`` for the
core and ``axi_clk`` for the slave (R2-4). Every other flop has a
synchronous reset, because the kit's scan flops have no asynchronous one,
or none at all for a datapath register that a valid bit qualifies.
``test_mode`` bypasses both synchronizers.

* The core reset reaches each row through a register at the top and
  others inside the row. After release, each row writes every bucket as
  zero with a good code, 16 banks at a time (128 cycles for 2,048
  buckets), and raises ``res_ready`` (DR-12). The top clears the exact
  table's valid bits and writes all ones into both threshold tables, so
  every packet is green until software sets thresholds (DR-9). The block
  is ready when all four rows and its own clear are done.
* Descriptors before READY get no verdict and have no effect.
* While either reset is in force the slave accepts no transfer. A transfer
  already accepted when the core reset comes ends with SLVERR, so the
  fabric is never left waiting (R2-6). An AXI reset alone leaves policing
  running with its configuration.

The minimum lengths, which count the synchronizers' delay in assertion,
and the behaviour of each reset alone and of both together are in
Interface, section Resets.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period, func
     - period, shift
     - used by
   * - ``clk``
     - port ``clk``, south edge at the west corner
     - 0.8 ns
     - 10 ns
     - all core logic at both levels
   * - ``axi_clk``
     - ``clock_gate`` on ``clk``, enabled by ``s_axi_aclken``
     - 1.6 ns
     - 10 ns
     - AXI4-Lite handshake

The block has no divider of its own. The chip's divider drives
``s_axi_aclken`` high every other cycle, timed to ``clk``, and an
``axi_clk`` edge is each ``clk`` edge at which it is high. The AXI ports
therefore carry the phase of the chip's divided clock at the boundary, the
same phase that clocks the fabric (R2-1). ``s_axi_aclken`` keeps toggling
through both resets, so the AXI flops see edges while their own reset is
asserted (DR-10).

Only the AXI4-Lite handshake runs on ``axi_clk``. The register file,
counters and sticky bits run on ``clk``, because a one-cycle core event
falls between two ``axi_clk`` edges (DR-5). A request crosses from the AXI
side as one ``clk`` cycle aligned to the phase, and the response crosses
back the same way. The two clocks share their rising edges, so these
crossings are single-cycle paths of ``clk`` with no synchronizer.

The modes are ``func`` (``test_mode`` and ``scan_en`` low) and ``shift``
(both high, 100 MHz). In shift mode ``test_mode`` opens the AXI clock gate
on every edge and every clock gate in the RTL passes every edge, so one
clock shifts every chain. The RTL's clock gates serve the pipeline
registers (on op valid), the key delay line, the configuration registers,
each bank's two clocks in the rows, and the top's SRAMs.

Bank clock gates
~~~~~~~~~~~~~~~~

The register file's Liberty charges 1.345 pJ at every rising and every
falling edge of ``rclk`` and of ``wclk``, whether or not the macro reads
or writes, which is 6.7 mW a bank at 1.25 GHz. With both pins on the row
clock, the 16 banks took 149.7 of a row's 158.3 mW at the workload (R22),
each at 6.86 mW of Liberty power plus the 2.5 mW that the analysis adds
for a two-port macro. That row power is what the top's IR drop analysis
loads at each row (R29). Only one bank is read and one written in a
cycle, so ``bank_ram`` gates each of its two clocks with a
``clock_gate`` of its own, 32 in a row.

* The read gate is enabled by the bank's read enable. The address
  registers set it from the index of the hash stage (row cycle *k* + 1)
  and present it in *k* + 2, and the macro reads at the edge that ends
  *k* + 2.
* The write gate is enabled by the bank's write enable. The result
  registers set it from the index in *k* + 7 and present it in *k* + 8,
  and the macro writes at the edge that ends *k* + 8. The post-reset
  clear enables all 16 write gates.
* Each gate's enable is the net on the macro's own ``ren_in`` or
  ``wen_in`` pin. Both are formed from flops, so they are steady while
  the gate's latch is open in the low phase, and the gate passes an edge
  exactly at the edges at which the macro samples an enable that is high.
  A bank that is not read keeps its last read data, which the bank mux
  masks.
* The test enable is ``scan_en``, as for the row's other gates, so every
  bank clock toggles in shift mode.

The row's ports and cycles do not change. At one op a cycle a row then
has one read and one write edge pair a cycle instead of 16 of each, so
the banks' clock power falls from 108 mW to about 7 mW and the row to
about 58 mW, with the 40 mW that the analysis adds for the banks
unchanged. This is an estimate from the Liberty figures; no power run
has measured it yet.

Top SRAM clock gates
~~~~~~~~~~~~~~~~~~~~

Each of the top's eight SRAMs has a clock gate in its wrapper (one per
port for the two-port state macros), enabled by the macro's own chip
select, read enable or write enable. These come from the stage that forms
the address, so a macro sees an edge in exactly the cycles in which it
reads or writes, and no new logic is added. In the routed top of run R29
these enables had 143 to 309 ps of setup slack at SS at the macros' pins
(macro setup 50 ps). A gate's enable needs about 60 to 100 ps of setup at
SS, one gate delay (about 30 ps) ahead of the macro's clock pin, so at
least about 70 ps remain.

Clock tree
~~~~~~~~~~

The chip's spine enters at the southwest corner, about 400 um from the
centre of the rows. The limits, from the ``clk`` pin, are 595 ps of
insertion on ``clk`` and 714 ps on ``axi_clk``, to match the parser and
marker on the same spine, and 100 ps of skew per domain across both
levels.

* A buffered trunk of LVT clock buffers runs east on M6 (M7 is vertical)
  along the channel above the strip to the centre of the four row clock
  pins, the die's centre when the pins are at the rows' centres (DR-18).
  RVT repeaters would give about 539 to 566 ps.
* From the centre an H-tree reaches the four row clock pins, with equal
  wire to every row through branch buffers midway between rows 0 and 1
  and between rows 2 and 3. At each row pin the H-tree also feeds two
  roots for the strip's column under that row: one for its clock gates
  and one for its ungated registers.
* The nine long nets of this structure (the root's, the trunk's, the
  branch buffers' and the gate roots') are routed alone on M6 and M7
  before the other nets; the rest of the tree takes the clock range, M4
  to M7. At global route this took the taps 56 to 73 ps earlier than
  R97's route of the same tree, which had these nets on M4 with pieces
  on M2 to M5 (run HC10).
* Every register and SRAM clock pin of the top is brought to one target
  latency *T*, and each row's pin to *T* less the row's own insertion,
  the middle of the clock tree arcs of the row's slow view. The gated
  registers are the slowest branch, so *T* is the median of the gates'
  registers' mean arrival, raised by at most 15 ps to the latest gate
  that no pad can bring in, and every other group is delayed to it by
  buffers in front of its root. The rows are padded first, since their
  pads unload the branch nets. Each register root is padded until its
  latest leaf reaches *T*, and the earlier leaves and the gates get pads
  of their own, fitted in whole buffers and then in the pad buffers'
  masters. A register more than 50 um from its leaf hangs, through a
  buffer beside it, one level up. The arrivals are read on wires
  estimated on M6 and M7, the layers of the long nets, since on M5 the
  gate roots' loads moved 24 ps apart between the estimate and the
  global route (runs HC13 to HC16). Reading them on globally routed wires in the tree
  stage, with a buffer beside each SRAM clock pin behind its own gate,
  was tried in run R44 (commit d4694f4) and is not in the flow, since its
  global route came out at -56.3 ps against R50's -41.5 ps and still
  missed the insertion limit.
* Clock gates are fed in two levels from their root and sit beside their
  registers: a gate whose registers lie more than 25 um apart along the
  strip is cloned for each group, and a gate more than 25 um from its
  registers moves beside them. The gates are LVT, like the clock
  buffers. The AXI clock gate stays one cell, since ``axi_clk`` is defined
  on its output.
* One use of useful skew at the top: the two gather gates
  (``u_row_bus.g_gather[*].u_gate_gather``) take one BUFx12 more in front
  of their clock pin in the repair after routing, about 20 ps at SS (run
  R88). Row 0's packet level reaches the gather registers through the
  row's 487 ps from its clock pin and a compare of 14 cells, and missed
  setup by 13.2 ps once routed (run R64), while the gather registers'
  own paths out had 352 ps. The list is ``routed_useful_skew`` in the
  top's repair settings, each entry with its reason.
* Each row balances its own tree to its flops. The banks' clock gates sit
  beside the macros' clock pins, and their clock inputs are hung on the
  register tree once it is built, not on a separate macro tree (DR-15).
  The top balances against the latency that the rows' timing views give.
* Skew is split as 50 ps inside each row and 50 ps at the top, row pin
  mismatch included.
* The port registers (descriptor at the west end, verdict at the east end,
  AXI4-Lite at the middle of the south edge) sit within 30 ps of their
  clock's mean arrival. The descriptor registers lie near the root, but
  their gate's branch comes from the centre and is delayed to *T* like
  every other.

The latency is budgeted by segment at the slow corner as follows. The
figures are late arrivals with estimated wires on the placed top (run
R42), with the row's insertion from its view.

.. list-table::
   :header-rows: 1

   * - segment
     - budget
     - arrival at its end
   * - port and root buffer
     - 40 ps
     - 40 ps
   * - trunk, three buffers over about 300 um
     - 190 ps
     - 230 ps
   * - centre to the branch buffers (143 um)
     - 85 ps
     - 315 ps
   * - branch to the row pins
     - 55 to 65 ps
     - 370 to 380 ps, *T* less the row's insertion
   * - row's own tree, pin to registers
     - 180 to 225 ps (202 in the middle)
     - *T* plus or minus 21 ps
   * - branch to the gates, through their root and feed buffer
     - 170 ps
     - about 480 ps
   * - gate and its own tree
     - 90 ps
     - *T*, about 568 ps
   * - branch to the ungated registers: pad buffers, root and tree
     - 150 to 250 ps
     - *T*

The project's clock check reads each pin midway between its early and
late arrival, which takes the derates out. There the top's registers came
at 492 to 563 ps, and the latest row register at about 579 ps with the
previous row's tree, 16 ps inside the 595 ps (run R42). On globally routed
wires the same structure is slower: the top's registers came at 597 to
713 ps at SS (run R44), so the budget above does not hold yet once the
tree is routed. The trunk and the H-tree take about 400 ps there against
315 estimated.

Power
-----

* Rows have M1 and M2 rails and M5 and M6 straps, with their supply pins
  on M6. The macros' M4 rails run along M4, and the M5 straps cross them.
* The top adds an M8 and M9 mesh over the whole die, with via stacks down
  to the rows' M6 pins. In the strip, M7 straps at the mesh's 40 um pitch
  join the M6 straps to M8, because M6 and M8 run the same way and a stack
  from M6 to M9 cannot pass an M8 strap of the other net.
* The top is fed at bump points on M9 on a 40 um pitch, 14 by 4 points of
  each net on the 571 x 143 um die, in rows centred on its height, which
  are listed as its power sources.
* Static IR drop is at most 3% per rail. The drops of the levels add, so
  we give 0.6% to each row and 2.4% to the top. The first split was 1%
  and 2%. It moved after the routed row measured 0.53% and the top missed
  its 2%.
* The analysis adds 2.5 mW for each two-port macro and 1.5 mW for each
  single-port macro to the Liberty energy of the clock edges that the
  macro receives.
* The banks' clocks are gated on their own read and write enables
  (section Bank clock gates), because the banks took 149.7 of a row's
  158.3 mW (R22), most of it Liberty power at clock edges that did no
  access. The top's SRAM clocks are gated on their selects for the same
  reason.
* At an estimated 300 mW on about 0.1 mm² the grid is a real budget.
* At most 35% of cells are SLVT.

Floorplan
---------

We size from the first synthesis. The estimates below take 0.16 um² a
cell. Utilization is cells, taps and macros over the core. For the top,
the core is the die less the rows' outlines, so the strip and the
channels both count.

.. list-table::
   :header-rows: 1

   * - region
     - contents
     - size
   * - sketch_row
     - 16 banks (4,494 um²), about 22,000 cells (3,520 um²)
     - planned 152 x 114 um at 46%; 152 x 88 um after the first
       synthesis; 138.24 x 97.2 um since R31
   * - top
     - 8 macros (2,182 um²), about 14,000 cells (2,240 um²)
     - planned strip 36 um high; about 65 um after the first synthesis;
       34.7 um and a 9.87 um channel with the re-shaped row
   * - die
     - four rows along the north, 5 um channels, the strip along the south
     - 626 x 156 um, 4:1 until run R29; 571.104 x 142.83 um, 4:1, with the
       re-shaped row

The sizes follow from four constraints: the 4:1 outline, 46% in the rows,
5 um channels, and a strip whose height is set by the tallest top macro.

* A row holds 8,014 um² of macros and cells, so 46% needs about
  17,400 um².
* The strip is 36 um high, because the exact state macros are 33.6 um tall
  in R0. Macros are placed only in R0, R180, MX or MY. A 90-degree
  rotation puts the transistors across the kit's single fin direction, so
  a rotated macro cannot be built (R2-5).
* With row width *w* and height *h*, the die is 4\ *w* + 15 um wide and
  *h* + 5 + 36 um high. At 4:1 and *w* x *h* = 17,400 um² this gives *h*
  of about 114 um and *w* of about 152 um, so the die is 623 x 155 um
  before edge clearance, about 625 x 156 um.
* The top's core is 97,500 - 69,312 = 28,188 um², and its 4,422 um² of
  macros and cells fill about 16% of it.

The requirements ask for 50% at the top, and that cannot hold with the
other targets. At 50% the top's core would be about 8,800 um², and at
4:1 with the rows at 46% that leaves a strip about 7.5 um high,
below every top macro but the 6 um threshold macros. We keep the outline,
which is the chip's, and the rows' 46%, because the rows are the
wire-bound part. The top is then as dense as its R0 macros allow, and the
figure stays listed against 50% with this cause (DR-6).

The first synthesis gave about 9,900 cells a row, 45% of the estimate, so
the 152 x 114 um row started at 36%. We keep the row's width, which sets
the die's width and the row's pin positions, and cut its height to 88 um.
It then starts at 47.4% with its banks, and the 4:1 die gives the strip
the 26 um that the rows gave up, about 65 um in all. The taller strip
also serves the top, whose first placement in the 40 um strip left by
152 x 114 um rows overflowed global routing (run R2).

The row was later reshaped to 138.24 x 97.2 um, so that four rows and
their channels fit a die of about 571 x 140 um at 4:1. The width is 2,880
M5 pitches and 2,560 sites, and the height 360 rows. The banks keep their
two stacked rows of eight, and the gaps between pairs shrink to 5.8 um.
The band under the banks grows from 18 to 27 um, and the row is placed at
47.9% (R31) against 48.4% at 152 x 88 um.

Outline with the re-shaped row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The row is re-shaped to 138.24 x 97.2 um, with its pins on track at the
centre of its south edge, and the die is sized from it again.

* Rows stand on a 0.432 um grid in x, the least common multiple of the
  site (0.054 um) and the M5 pitch (0.048 um), so that their pins stay on
  the top's M5 tracks, and on the 0.27 um cell rows in y. The row is 320
  steps of that grid wide, and a 5 um channel rounds up to 5.184 um, so
  the rows stand 143.424 um apart from x = 1.296 um.
* The die is 2 x 1.296 + 3 x 143.424 + 138.24 = 571.104 um wide.
* The strip holds the exact state macros' 33.6 um above the 1.08 um core
  margin. A 4:1 outline is 142.8 um high, which leaves a channel of
  9.87 um between the strip and the rows, within the 10 um allowed. The
  rows start at y = 44.55 um, and the die is 571.104 x 142.83 um, 4.00:1,
  81,571 um².
* The top's core, the die's core less the rows, is 26,286 um², and the
  placed top fills 26.3% of it (run R42).

The locked goal of at most 72,200 um² of die cannot be met. Four rows
side by side are 552.96 um wide and the rows over the state macros are
130.8 um high, so their bounding box alone is 72,327 um², before any
channel or margin. With 5 um channels and the 1.08 um margins the
smallest die is 571.104 x 137.97 um (78,795 um², 4.14:1), and at 4:1 the
width alone gives 571.104²/4 = 81,540 um². The limit is the state macros'
33.6 um upright height. Turned, they would leave the strip to the 21.6 um
key macros and the die at 571.104 x 125.97 um (71,943 um²), but a turned
macro cannot be built (R2-5). We take the 4:1 outline, because the
channel above the strip carries all the traffic from the west end over
the exact table's macros. With a 5 um channel the first placement
overflowed global routing there by 1,160 (run R41), and with 9.87 um it
routed with none (run R42).

Placement
~~~~~~~~~

* The rows sit side by side along the north, all in R0. Each keeps its banks
  in two stacked rows of eight along its north edge, in facing pairs (MY
  then R0, west to east) so that each pair shares one pin channel. The
  four pair columns spread across the 138 um width, and the datapath
  fills the band to the south, under the banks.
* A row's 301 signal, clock and scan pins sit at the centre of its south
  edge, facing the top, on M5 tracks 0.144 um apart, so two free tracks
  separate neighbours. From west to east they follow the ``row_bus``
  slice: ``rst_n`` and the ops, the late group, ``clk`` on the track
  nearest the centre, the scan ports, the configuration bus and the
  results, each bus in bit order.
* The pins are 0.72 um deep. The row keeps its M2, M4 and M6 wires out of
  the band 0.5 um deep along its south edge, and its LEF's obstructions
  start above that band, so the top reaches each pin by a via from M4 or
  M6 or along M5. With obstructions over the whole pin, each pin had a
  single access point at the top, and a repair after routing stopped on
  one (DRT-1231, R30).
* The top places each row with its origin at a multiple of 0.048 um in x
  and 0.192 um in y. The row's M5 tracks (0.048 um in x) and its M4 and
  M6 tracks (0.048 and 0.064 um in y) then lie on the top's, and with
  them the pins and their access points.
* In the strip, the descriptor pins and ``desc_in`` are at the west end
  with the exact table's six macros, and ``color``, the threshold macros
  and the verdict pins are at the east end. Each ``row_bus`` slice sits
  under its row, and ``axi_regs`` near the middle of the south edge with
  the AXI4-Lite and test pins.
* Channels are 5 um, within the requirement's 10 um, wide enough for
  repeaters, clock branches and supply straps.
* Rows route M1 to M6 and the top M1 to M7. M8 and M9 carry only power.

Sizes from the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures are filled from the first synthesis, and the floorplan is
then sized again from them.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - first synthesis
   * - ``BUCKETS``
     - 2,048
     - 2,048 (kept)
   * - cells per row
     - 22,000
     - 9,868
   * - flops per row (6 chains hold 4,200)
     -
     - 1,289
   * - row utilization at 152 x 114 um
     - 46%
     - 36.4%, so the row was cut to 152 x 88 um (47.4%)
   * - cells at the top
     - 14,000
     - 25,878
   * - flops at the top (10 chains hold 7,000)
     -
     - 6,843
   * - top utilization, die less the rows
     - 16%
     - 24.7% at the first floorplan (40 um strip)
   * - cells in all
     - 102,000
     - 65,350 and 72 SRAMs

We keep ``BUCKETS`` at 2,048. Each step of 128 buckets is one macro a
row, which moves the cell count by a few dozen mux cells and leaves it far
from the plan either way, while 2,048 keeps the 72 SRAMs of the
requirements and the power-of-two index. The row came out smaller than
planned because its hash needs only the 11 index bits of the Toeplitz
product. The top came out larger, mostly from the 128-bit key delay line
that carries each key to the promotion buffer (about 1,800 flops) and the
class rate table (1,024 flops).

Scan
----

* Full scan with SDFH flops, stitched by location, in chains of at most
  700 flops. No chain ends on a synchronizer's first stage.
* Each row has six chains on its own ``scan_in`` and ``scan_out`` ports.
  The top has eleven, since the centre registers took its flops to 7,166,
  past ten chains of 700. The top brings every chain to its own ports, 35
  in all: chains 0 to 23 are the rows', six each in row order, and 24 to
  34 are the top's.
* Shift runs at 100 MHz in ``shift`` mode, with ``test_mode`` bypassing
  the reset synchronizers and opening the AXI clock gate.

ECOs
----

Two ECOs follow netlist freeze. Each adds at most 150 cells and moves at
most 1% of instances a level. Macros, pins and clock buffers stay, and
new flops join existing clock leaves and scan chains. The base is built so
that both fit.

* ECO (a) charges the length plus 20 bytes of preamble and gap, in the
  rows and the exact table. The 20 bytes are added ahead of the addend,
  outside the loop (DR-16). The update stages keep some free placement
  space beside the bank mux. The ECO adds these flops:

  * In each row, one: bit 14 of the registered charge
    (``byte_charge_s7``). The row adds 20 to the length in ``row_drain``
    (*k* + 6), and the sum feeds both the signed addend and the charge
    alone. Bits 13 to 0 of the charge and the 25-bit addend are already
    registered, and the length registers before the add stay 14 bits in
    the netlist.
  * In the exact table, two: bit 14 of ``length_s5`` and of
    ``length_s6``. The table adds 20 to the length as it enters
    ``length_s5``, a stage ahead of the drain stage, where the length has
    no other load. The addend and, through ``length_s6``, the charge
    alone then read the sum from registers. The table's ``length_s1`` to
    ``length_s4``, the descriptor input and the rows' ``op_len`` stay 14
    bits. The update's overflow split (``CHARGE`` = 15) already allows a
    15-bit charge. An add in the drain stage would make the length and
    the drain product's sum and carry one sum, with no net that carries
    the charge ahead of the addend, so the ECO would rebuild the whole
    addend. Adding 20 after ``length_s6`` would save a flop but put a
    second adder before the select of the charge alone.
  * At the top outside the exact table, none.

  That is one flop in the row's netlist (four in the block) and two in
  the top's own netlist. Each is clocked by its stage's existing clock
  gate and joins an existing scan chain.
* ECO (b) adds a sticky flag and an 8-bit saturating count of promotions
  refused with both ways full, read and cleared over AXI4-Lite. The
  refused-promotion signal exists in the base (slot A with both ways
  valid). The new flops run on ``clk``, on an ungated leaf near the
  promotion buffer, and join an existing scan chain. The register takes
  an address that the base leaves unmapped, which reads zero with OKAY.

Each ECO is proved equivalent to its patched RTL and has its own sign-off
with the same limits.

The ECOs stand as patches in ``eco/a`` and ``eco/b``, each with a short
note, and this specification describes the base. ``make eco`` applies the
patches of each revision in name order to a copy of the tree
(``build/eco_a/src`` holds the base with ECO (a), ``build/eco_b/src`` the
base with both), synthesizes the copy with the project's script, and runs
the ECO stage (``flow/stages/eco_function.tcl``, then
``eco_finish.tcl``) on the previous revision's final database of each
level that the revision changes. The stage rebuilds the named nets whose
function changes, copies the changed registers' fan-in cones where the
database has no equal net, places the new cells with every other cell
locked, routes the nets that it touched, and swaps cells on failing
setup paths to their SLVT twins. The top's stages of either revision are
timed against revision (a)'s row views (the rows' timing views from the
row's ECO database and the base's LEF), which its sign-off reads too.
``signoff/sketch_row_eco_a.toml``, ``signoff/policer_eco_a.toml`` and
``signoff/policer_eco_b.toml`` sign the revisions off.
