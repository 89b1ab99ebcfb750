Integration notes
=================

Ishikawaite-POL is the heavy-hitter policer of one 800GbE port, and the
chip places four of them. Each takes one descriptor per cycle from the
adjacent parser and gives the marker a verdict a fixed number of cycles
later (Interface, section Descriptor and verdict). These notes cover what
the chip needs at the block's boundary: pins, clocks, budgets, power,
test, resets, the three revisions and the delivered views. Port and
register behaviour is in the Interface document, and the structure and
its derivations are in the Specification.

The figures below are from run R29 (top built at commit c644f13, its
sign-off and our own checks run at commit 5603281) and, for the row, from
run R22. **R29 is not signed off**: its ``signoff run`` gives SIGNOFF
OPEN, with the misses listed under Open items. Every figure will be
replaced by those of the signed-off revisions, and each table names the
run that gave it.

R29 predates the changes made after the RTL freeze, so three of its
figures no longer describe the design. The verdict now comes 16 cycles
after its descriptor (Interface, section Descriptor and verdict). The die
is 571.104 x 142.83 um with 138.24 x 97.2 um rows (Specification, section
Outline with the re-shaped row). The block has 35 scan chains on
``scan_in[34:0]`` and ``scan_out[34:0]``, chains 24 to 34 being the
top's. Pin positions, clock and power figures below are R29's until the
routed top of the new outline replaces them.

Outline and pins
----------------

The block is 626 x 156 um. Its four ``sketch_row`` partitions sit along
the north and its own logic and macros in a strip along the south
(Specification, section Floorplan). Signals use M1 to M7 at the top and
M1 to M6 in the rows. M8 and M9 carry only power, so the chip routes
nothing over the block.

Every signal pin is 0.024 x 0.24 um on a 0.192 um pitch, at the die edge.
The positions below are pin centres read from R29's final DEF. The exact
shapes are in the delivered LEF.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position (um)
   * - ``clk``, ``rst_n``
     - south, at the west corner
     - M5
     - x 2.988 and 3.180
   * - ``desc_valid``, ``desc_key[127:0]``, ``desc_len[13:0]``,
       ``desc_class[5:0]``
     - west
     - M4
     - y 19.548 (``desc_valid``) to 47.964, the key's bits upward from
       ``desc_key[0]`` at 19.740
   * - ``verd_valid``, ``verd_color[1:0]``, ``verd_exact``
     - east
     - M4
     - y 11.100 to 11.676
   * - ``s_axi_aclken``, ``s_axi_aresetn`` and the AXI4-Lite channels
     - south
     - M5
     - x 300.540 to 321.084
   * - ``scan_en``, ``test_mode``
     - south
     - M5
     - x 321.276 and 321.468
   * - ``scan_in``, ``scan_out`` of chains 0 to 5, 6 to 11, 12 to 17,
       18 to 23 (rows 0 to 3)
     - south
     - M5
     - x 76.332 to 78.444, 233.340 to 235.452, 390.348 to 392.460,
       547.356 to 549.468
   * - ``scan_in``, ``scan_out`` of chains 24 to 33 (top)
     - south
     - M5
     - x 321.660 to 325.308
   * - ``VDD``, ``VSS``
     - whole die
     - M9
     - 78 straps of each net, 1.8 um wide and 153.6 um tall, VDD
       centred at x = 4 + 8\ *k* and VSS at x = 8 + 8\ *k*

Each row has its 301 signal pins on M5 at the centre of its own south
edge (x 42.780 to 100.380 in the row) and its supply pins as 16 shapes of
each net on M6. The chip reaches only the top's pins.

Clocks
------

``clk`` enters at the ``clk`` pin at the southwest corner, where the
chip's spine ends. It is the core clock, 1.25 GHz in ``func`` and 100 MHz
in ``shift``. The block builds its own trunk from the pin, on M6 in LVT
clock buffers, to its centre and the rows (Specification, section Clock
tree). ``axi_clk`` is ``clk`` passed by one clock gate in every other
cycle, so it runs at 625 MHz and shares its rising edges with ``clk``.
The block has no divider of its own.

The limits count from the ``clk`` pin: at most 595 ps of insertion on
``clk`` and 714 ps on ``axi_clk``, so that the chip can match the parser
and the marker on the same spine, and at most 100 ps of skew per domain
across both levels (50 ps at the top and 50 ps in each row). The top's
Liberty view carries the latency to its port registers.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
     - source, run
   * - ``clk`` insertion, latest sink of both levels
     - 595 ps
     - 721.3 ps
     - 484.1 ps
     - own flat check, R29
   * - ``clk`` mean arrival at the top's registers
     -
     - 499.6 ps
     - 326.8 ps (TT 389.2)
     - sign-off, R29
   * - ``clk`` latency in the top's Liberty view, earliest to latest
     -
     - 359.5 to 722.6 ps
     - 240.3 to 486.3 ps (TT 283.9 to 571.6)
     - ``make handoff``, R29
   * - ``clk`` skew across both levels
     - 100 ps
     - 348.5 ps
     - 236.4 ps
     - own flat check, R29
   * - ``clk`` skew inside each row
     - 50 ps
     - 31.3 ps
     - 23.2 ps
     - own flat check, R29 (sign-off R22)
   * - ``clk`` port registers from their mean
     - 30 ps (sign-off 40)
     - 91.2 ps
     - 46.0 ps
     - sign-off, R29
   * - ``axi_clk`` insertion
     - 714 ps
     - 486.4 ps
     - 322.7 ps
     - own flat check, R29
   * - ``axi_clk`` skew
     - 100 ps
     - 5.3 ps
     - 3.7 ps
     - own flat check, R29
   * - ``axi_clk`` port registers from their mean
     - 30 ps (sign-off 80)
     - 2.8 ps
     - 2.1 ps
     - sign-off, R29
   * - clock slew at register pins, TT
     - 60 ps
     - 48.9 ps at the top, 38.1 ps in the row
     -
     - sign-off, R29 and R22

Driving ``s_axi_aclken``
~~~~~~~~~~~~~~~~~~~~~~~~

``s_axi_aclken`` is the phase of the chip's divided AXI clock. It drives
the enable of the AXI clock gate (``u_clock_reset.axi_clock_gate``, an
``ICGx1_ASAP7_75t_R``), whose latch is open while ``clk`` is low. When
``s_axi_aclken`` is high in cycle *n*, edge *n* is an ``axi_clk`` edge.

* Drive it from a register of the chip's divider on ``clk`` that is high
  in every other cycle, in the phase in which the fabric's divided clock
  rises at edge *n*. The fabric then launches and samples AXI4-Lite
  signals on the same edges as the block.
* It is timed as an input on ``clk``, at most 200 ps and at least 0 after
  the block's mean clock arrival (table below).
* Keep it toggling through both resets, so that the AXI slave sees edges
  while its own reset is asserted.
* In ``shift`` mode ``test_mode`` opens the gate on every edge, and
  ``s_axi_aclken`` is not used.

Port budgets and slack
----------------------

The budgets count from the mean clock arrival at the block's registers
(the constraints name a register pin near that mean, at every corner),
with 24 ps of setup and 10 ps of hold uncertainty and 5% derates. Every
input is driven by a ``BUFx2_ASAP7_75t_R`` and every output loads 10 fF.
The minimum delay outside is 0 everywhere. An input may therefore change,
and an output be sampled, no earlier than the block's mean clock arrival.
The chip meets that by clocking the parser, the marker and the fabric at
the block's insertion on the same spine.

The slack is that of the worst endpoint whose worst path starts or ends
at the port group, in ``func``. Setup is worst at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside (max, min)
     - setup slack, SS
     - hold slack, FF
     - run
   * - ``desc_*``
     - ``clk``
     - input 320 ps, 0
     - 86.0 ps
     - 15.8 ps
     - R29
   * - ``verd_*``
     - ``clk``
     - output 400 ps, 0
     - 137.0 ps
     - 64.5 ps
     - R29
   * - ``s_axi_aclken``
     - ``clk``
     - input 200 ps, 0
     - 312.8 ps
     - 33.3 ps
     - R29
   * - AXI4-Lite inputs
     - ``axi_clk``
     - input 880 ps, 0
     - 145.1 ps
     - 58.9 ps
     - R29
   * - AXI4-Lite outputs
     - ``axi_clk``
     - output 880 ps, 0
     - 403.9 ps
     - 58.2 ps
     - R29
   * - ``rst_n``, ``s_axi_aresetn``
     -
     - 800 ps from the pin to the first synchronizer stage, no hold
     - 495.2 ps
     -
     - R29
   * - ``scan_in`` in ``func``
     - ``clk``
     - input 300 ps, 0
     - 82.1 ps
     - 7.5 ps
     - R29
   * - ``scan_out`` in ``func``
     - ``clk``
     - output 300 ps, 0
     - 87.5 ps
     - 59.6 ps
     - R29
   * - ``scan_in`` in ``shift``
     - ``clk``, 10 ns
     - input 2,000 ps, 0
     - 7,582.4 ps
     - 7.4 ps
     - R29
   * - ``scan_out`` in ``shift``
     - ``clk``, 10 ns
     - output 2,000 ps, 0
     - 7,587.2 ps
     - 59.6 ps
     - R29

The rows' budgets are internal to the block. Each row input and output is
registered at the row's edge, and the row's constraints give the top's
share of each path across the channel.

Power and IR drop
-----------------

The block is fed from bumps on M9 at a 40 um pitch, each on the centre of
a strap of its net (64 points for VDD and 60 for VSS in the analysis).
The drop ahead of the bumps is the chip's. Static IR drop is at most 3%
per rail, of which 2.4% is the top's, from the bumps to each row's M6
pins, and 0.6% each row's.

Power is that of the bench's sustained workload at 1.25 Gpps, at TT with
extracted parasitics. Each row counts with its own run's power, and each
SRAM with its Liberty power plus 2.5 mW for a two-port and 1.5 mW for a
single-port macro. The SRAMs have only typical views, so both figures are
estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
     - run
   * - block power at the workload
     -
     - 708.2 mW
     - R29 sign-off
   * - of which the four rows
     -
     - 633.2 mW (158.3 mW each, 149.7 mW of it the 16 banks)
     - R22 sign-off
   * - of which the top's 8 SRAMs
     -
     - 48.7 mW
     - R29 sign-off
   * - of which the top's clock, sequential and combinational cells
     -
     - 9.9, 10.0 and 6.4 mW
     - R29 sign-off
   * - IR drop, VDD, bumps to row pins
     - 2.4%
     - 5.62% (39.3 mV), at ``u_row0``
     - R29 sign-off
   * - IR drop, VSS, bumps to row pins
     - 2.4%
     - 6.62% (46.3 mV), at ``u_row3``
     - R29 sign-off
   * - IR drop inside a row, VDD and VSS
     - 0.6%
     - 0.53% (3.7 mV)
     - R22 sign-off

Scan and test mode
------------------

The block has full scan with SDFH flops stitched by location, 34 chains
on ``scan_in[33:0]`` and ``scan_out[33:0]``. Chains 0 to 23 are the
rows' own, six each in row order (0 to 5 in ``u_row0``), and chains 24 to
33 are the top's. The kit's SDFH flops have only an inverted output, so a
chain passes a bit through unchanged or inverted, as the table gives. The
chain order is in the delivered netlist. The block has no memory test, and the SRAMs are
on no chain.

.. list-table::
   :header-rows: 1

   * - chains
     - flops in each
     - output
     - run
   * - 0, 1, 3, 4 of each row (0, 1, 3, 4, 6, 7, ... 22)
     - 225
     - inverted
     - R29 scan shift simulation
   * - 2 and 5 of each row (2, 5, 8, ... 23)
     - 226
     - true
     - R29 scan shift simulation
   * - 24 to 32
     - 692
     - true
     - R29 scan shift simulation
   * - 33
     - 693
     - inverted
     - R29 scan shift simulation
   * - all 34
     - 12,329
     -
     - R29 scan shift simulation

The test sequence:

1. Hold ``rst_n`` and ``s_axi_aresetn`` high. In test mode they bypass
   their synchronizers and reach every flop's reset logic, so they must
   not change during shift.
2. Set ``test_mode`` high. It bypasses both reset synchronizers and opens
   the AXI clock gate on every edge, so ``clk`` alone clocks every flop.
3. Set ``scan_en`` high and shift at 100 MHz, 693 cycles for the longest
   chain. Inputs change and outputs are sampled within the budgets above.
4. Take ``scan_en`` low for the capture cycles, with ``test_mode`` still
   high, then shift the response out while the next pattern goes in.
5. To leave test, take ``scan_en`` and ``test_mode`` low, then reset the
   block with both resets (below), because every flop holds a pattern.

Only ``func`` (``scan_en`` and ``test_mode`` low) and ``shift`` (both
high) are timed. A capture cycle, with ``test_mode`` high and
``scan_en`` low, is not a mode of the constraints and has not been
timed. The scan shift simulation (every chain flushed, measured and
checked with a random pattern) passes on R29's final netlists.

Resets
------

``rst_n`` resets the core and ``s_axi_aresetn`` the AXI slave. Both are
active low and asynchronous at the pins. The block synchronizes each in
assertion and in release, with two flops on ``clk`` for the core and two
on ``axi_clk`` for the slave. The rules for the chip:

* Hold each reset low for at least 16 ``clk`` cycles, with ``clk``
  running and ``s_axi_aclken`` toggling. A shorter reset may be missed.
* The wire from each pin to its first synchronizer stage is bounded by
  one ``clk`` cycle (800 ps). No hold check applies.
* After ``rst_n`` rises the block clears its tables and sets
  STATUS.READY, within 150 cycles. Descriptors before then get no verdict,
  so the parser may send and the marker sees ``verd_valid`` low.
* The first AXI4-Lite transfer is accepted in the first ``axi_clk`` cycle
  after both resets have passed their synchronizers, at most 6 ``clk``
  cycles after the later reset pin rises.
* A core reset alone leaves the AXI slave running. It accepts no transfer
  until the core is out of reset, and a transfer that it had accepted
  ends with SLVERR.
* An AXI reset alone leaves policing running with its configuration.
* In ``test_mode`` the synchronizers are bypassed (above).

What each reset clears is in Interface, section Resets.

Revisions
---------

The block is delivered in three revisions. Each ECO adds at most 150
cells and moves at most 1% of the instances of each level. Macros, pins
and clock buffers stay, so the LEF outline and pins are the same in all
three, and new flops join existing clock leaves and scan chains.

.. list-table::
   :header-rows: 1

   * - revision
     - change
     - what the chip sees
   * - base
     - as specified
     - a packet's byte charge is its ``desc_len``
   * - base with ECO (a)
     - the rows and the exact table charge the length plus 20 bytes of
       preamble and inter-frame gap, added to the charge ahead of the
       drain stage's addend
     - byte levels rise by 20 more per packet, so byte thresholds and
       rates count line bytes; no port, register or budget changes
   * - base with both ECOs
     - ECO (a), and a sticky flag with an 8-bit saturating count of
       promotions refused with both ways full, read and cleared over
       AXI4-Lite
     - one register at an address that the other revisions read as zero
       with OKAY; its address and fields join the Interface document with
       the ECO

Neither ECO revision has been built yet. Their databases will stand
beside the base's, and their views are made the same way (below).

Delivered views
---------------

``make handoff`` writes the views of both levels from the final databases
of one revision, ``REVISION=base`` (the default), ``eco_a`` or ``eco_b``
(base with both ECOs), into ``build/handoff/LEVEL`` for the base and
``build/handoff/REVISION/LEVEL`` for an ECO. It stops with the name of
the first missing input and builds no database. ``SHA256SUMS`` in each
folder lists the views.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - the full layout, the rows' included in the top's
   * - ``LEVEL.lef``
     - outline, pins, and each layer that the level uses as one
       obstruction over its core, from the final database
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing model at each corner, each written in a session with that
       corner alone and without the ports' driving cell, so that the
       reader adds its own driver
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - final netlist without cells that have no signal pin, and with
       supply pins and every cell
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics of the final layout at each corner; the kit has one set
       of extraction rules, so the three carry the same values
   * - ``LEVEL.def``
     - the final placement and routing
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode as the final session reads them, with
       the reference pin of the port budgets resolved

The top's netlist and SPEF hold ``sketch_row`` as a cell. For flat timing
the chip reads both netlists and each row's SPEF with ``-path u_rowN``.
The constraints are in ps and fF, as the kit's Liberty. They name one
reference pin for every corner, the register nearest the mean arrival at
all three, where the sign-off sessions choose one for each corner. Their
source, with the reason for each exception, is ``constraints/``.

Each view was compared with what the flow and sign-off wrote or read:

.. list-table::
   :header-rows: 1

   * - view
     - compared with
     - result
     - run
   * - Liberty, row
     - the row's views that the top was built and signed off with
     - equal at SS, TT and FF
     - R22
   * - SPEF, both levels
     - the flow's final SPEF and the sign-off extraction
     - equal but for the date line, at every corner
     - R22, R29
   * - netlist without supplies, both levels
     - the netlist that sign-off wrote
     - equal
     - R22, R29
   * - DEF and GDS, both levels
     - the flow's final DEF and GDS
     - equal
     - R22, R29
   * - SDC, row, read back alone at each corner and mode
     - the row's sign-off slack
     - setup and hold within 0.3 ps
     - R22
   * - SDC, top
     - not read back, since the top's database was opened once, for the
       views
     -
     - R29

The kit's clock gates carry a condition on their falling clock arc, so
under the ``shift`` mode's case analysis the timer passes no clock through
a gate and leaves the gated registers untimed. We time ``shift`` with
copies of the kit's sequential Liberty without that condition (the rule
in ``flow/signoff.mk``), and the chip's own timing of the netlists needs
the same.

Software after reset
--------------------

After a core reset, or both resets, every register holds its reset value,
and software sets the block up in this order. After an AXI reset alone the
configuration stays as it was.

1. Wait for STATUS.READY. A threshold command before then is refused with
   SLVERR. Other registers can be written as soon as the slave accepts
   transfers.
2. Write a different 160-bit seed into each row (SEED, five words a row).
   Every row resets to the same seed, so until then the four rows index
   alike and the sketch is no better than one row.
3. Set TICK_LEN. The rates are in bytes and packets per tick, so one byte
   per tick is 10 / TICK_LEN Gb/s (80 Mb/s at the reset value of 125). The
   sweep keeps up at full line rate only with at least 21 cycles a tick.
4. Write RATE for every class in use. At reset every rate is 0, so the
   buckets never drain.
5. Set FREE_RATE, the drain at which a paused exact entry's debt counts
   as paid (Specification, section Freeing exact entries).
6. Write the committed and peak thresholds of each class through
   THR_ADDR, THR_WDATA and THR_CMD, and wait for THR_BUSY to fall between
   commands. Set them after the rates, because with rates at 0 every
   bucket only fills.
7. Clear ECC_CORR, ECC_UNCORR, PROMOTED and SWEEP_BACKLOG.

A configuration write during traffic takes effect within 8 cycles of its
response (Interface, section Configuration during traffic). In service,
software watches SWEEP_BACKLOG and the error and promotion counters.

Open items
----------

Each item below is open in R29 and stands in the project's pending list
or its run records.

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - figure
     - run
   * - setup, ``func``, SS (gather registers of row 0 and the color stage)
     - 0
     - -42.8 ps, 38 endpoints, -785.9 ps in all
     - R29 sign-off and flat timing
   * - hold, every mode (a scan path of the rate table)
     - 0
     - -9.7 ps at FF, -7.6 at TT, -6.0 at SS
     - R29 sign-off and flat timing
   * - slew at SS
     - 320 ps
     - 15 pins over, worst 369.9 ps
     - R29 sign-off
   * - ``clk`` port registers from their mean, SS
     - 40 ps
     - 91.2 ps (``lookup_s1`` and five more)
     - R29 sign-off
   * - ``clk`` insertion across the levels, SS
     - 595 ps
     - 721.3 ps
     - R29 own flat check
   * - ``clk`` skew across the levels and at the top, SS
     - 100 and 50 ps
     - 348.5 ps
     - R29 own flat check
   * - IR drop at the top
     - 2.4%
     - 5.62% VDD, 6.62% VSS
     - R29 sign-off
   * - die area
     - 72,200 um²
     - 97,656 um²
     - R29
   * - top utilization, die less the rows
     - 50%
     - 19.3% (design review DR-6)
     - R29 own script
   * - capture cycle (``test_mode`` high, ``scan_en`` low)
     - timed
     - not timed
     -
   * - ECO revisions
     - signed off
     - not built
     -
