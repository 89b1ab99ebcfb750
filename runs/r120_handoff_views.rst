HI1 to HI3 and HO1 to HO3: R120's views read against R118 and R119, then fixed
==============================================================================

R120 wrote every hand-off view of R118's top and R32's row, but the
views had not been read against the databases and the sign-off that they
come from, and the integration notes still quoted R106, R107 and R110.
We read the views (HI1), timed R118 with them in sessions of our own
(HI2) and ran the scan shift simulation on R118's netlist (HI3), all on
R115's build, read-only, with the outputs in a build folder of our own.
None of this is a project check: the comparisons are one-off scripts and
are not committed.

HI1: the views file against file
--------------------------------

R120's input hashes equal R119's inputs (R118's ``9_final.odb``
0865dec9..., ``final.gds`` 30717a4e..., the row's GDS d5b25307..., the
row views and both top constraints), and its scripts and constraints
equal those of the present tree. Both ``SHA256SUMS`` files check.

.. list-table::
   :header-rows: 1

   * - view
     - read against
     - result
   * - GDS
     - R119's inputs
     - same sha256, both levels
   * - DEF
     - ``9_final.def`` of each level
     - equal byte for byte
   * - SPEF, SS, TT, FF
     - ``9_final.spef``
     - equal but for ``*DATE``; 40,886 and 13,647 nets
   * - netlist
     - R119's and R76's exported netlists; each database's cell count by
       master (OpenROAD, 2 threads)
     - equal byte for byte; 39,883 and 12,420 instances, the databases'
       537,751 and 203,793 less fill and tap cells; the powered netlists
       hold every instance
   * - LEF
     - the final DEF's pins
     - 337 and 303 pins, no difference of direction, use, layer or shape
   * - Liberty
     - the DEF's pins; arcs by port group
     - every signal pin present with its direction at each corner; the
       row's equal to the abstract stage's views by sha256
   * - SDC
     - R119's and R76's ``effective.sdc`` of each mode and corner
     - 0 lines differ once ns are taken as ps, the reference pin is
       masked and repeated derate lines are merged

The LEF and Liberty readings found three things the chip must know:

* The top's LEF obstructions are one rectangle per layer from (0, 0) to
  (571.104, 141.877) on M1 to M9, over every signal pin::

     OBS: ... ('M4', 0, 0, 571104, 141877), ('M5', 0, 0, 571104, 141877), ...

* The top's Liberty views carry no arc on the 106 AXI4-Lite channel
  ports or ``s_axi_aresetn`` at any corner (``s_axi_in {(): 65}``,
  ``s_axi_out {(): 41}``). Their clock, ``axi_clk``, is generated inside
  the block. Why ``write_timing_model`` leaves them out was not looked
  into.
* The row's delivered LEF is written from its final database, and its
  obstructions start at the south edge, where those of the abstract
  stage's LEF (which the top's flow and R119 read) start 0.5 um above it.

The port slack of the integration notes was read from R119's
``timing/MODE/CORNER/sta.tsv`` in the same pass: for each port group,
the worst endpoint whose worst path starts or ends at one of its ports.

HI2: timing sessions on R118 with R120's views
----------------------------------------------

One OpenROAD session a corner (2 threads, 1.3 GB, 38 s): R118's final
database, the kit's Liberty of that corner, R120's row views and SPEF,
``constraints/policer.func.sdc`` with ``set_driving_cell`` ignored, as
the view's own session reads them. With the derates unset,
``report_clock_latency -include_internal_latency`` at SS gives::

   rise -> rise
    326.82         network latency u_row0/clk
            574.75 network latency gather_pkt_level_s12[15]/CLK
    179.67    0.00 internal clock latency
   fall -> fall
    348.99         network latency u_row0/clk
            374.15 network latency u_row1/clk
    200.25  245.15 internal clock latency

The view's clock tree arcs are the network latencies alone, to 0.01 ps,
at all three corners (SS min 326.8 and 349.0 ps, max 574.7 and 374.1 ps),
so wherever the arc's sink is a row's clock pin the row's own tree is
missing. The flat check's 531.8 to 589.4 ps at SS stays the latency to
use.

A second session at SS, with the driving cell and derates, timed
``desc_key[45]`` into ``u_desc_in.key_s1[45]``: slack 68.0 ps on a
falling input (R119 69.2 ps, with sign-off's own reference pin), so the
input may fall 189.5 ps after the ``clk`` pin's edge, where the view's
fall constraint allows 248.6 ps.

HI3: scan shift on R118's netlist
---------------------------------

``sim/write_netlist.tcl`` on R118's ``9_final.odb``, then ``make
THREADS=2 scan-shift-top`` with ``SCAN_TOP_NETLIST`` set to that netlist
and ``SCAN_ROW_NETLIST`` to R32's ``9_final_netlist.v`` (``make -n``
listed only the simulation)::

   chain 24  length  652      true
   chain 25  length  653  inverted
   ...
   35 chains hold 12588 flops of 12588
   SCAN SHIFT PASS

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - HI3 (R118)
   * - scan shift at the top
     - pass, 12,574 flops (R92 on R88); not run on R106 or R118
     - pass, 12,588 flops
   * - the top's chains
     - 651 and 652 flops (R88)
     - 652 and 653 flops, 7,180 in all

HO1 to HO3: the top's LEF and Liberty views made usable
-------------------------------------------------------

HI1 and HI2 left three faults in R120's views: the top's LEF covered
every pin, its Liberty views had no arc on the AXI4-Lite ports, and
their clock tree arcs left out the rows' own trees. We found the causes
in our own sessions on R118's views, changed the hand-off stage
(``flow/stages/handoff.tcl``, ``flow/handoff.mk``), ran it again (HO1)
and read the new views against R118's GDS (HO2) and against flat timing
sessions of the delivered netlists and SPEF (HO3). The comparison scripts
are one-off and are not committed.

Causes
~~~~~~

* The LEF. ``write_abstract_lef -bloat_occupied_layers`` writes one
  rectangle per layer over the block's bounding box. The row's abstract
  stage raises its rectangles above the 0.5 um band that its floorplan
  keeps free of its own wires. The top keeps no such band and routes up
  to its pins: in R118's GDS its wires come within 0.025 to 0.036 um of
  the west edge on M2 to M4 and 0.085 to 0.096 um of the south edge on M3
  to M5, and ``net6254`` runs 21 um along the south edge on M2, 0.414 um
  above it. A
  plain band cut out of the rectangles would hide these shapes from the
  chip's router.
* The AXI4-Lite arcs. ``write_timing_model`` makes a check or
  clock-to-output arc only against the source pins of the clock that
  captures or launches, and only where such a pin is a port of the cell.
  The source of ``axi_clk`` is the clock gate's output
  (``u_clock_reset.axi_clock_gate.u_cell/GCLK``), so every arc of its
  registers is dropped. The constraints have no multicycle path, and the
  way the view is read in does not matter: a flat session of the
  delivered netlists with the sign-off constraints writes a model with no
  arc on the same ports (HO3), and the same session with the flow's
  constraints, which time the AXI registers on ``clk`` through their gate
  (``flow/policer/setup.tcl``), writes all of them.
* The clock tree arcs. The model takes the latency to each clock sink
  without the sink's own internal latency, and with the rows as their
  timing views each row's clock pin is a sink (R84). The tool has no
  option for this, so a view of the rows as cells cannot carry their
  trees.
* Found on the way: the standalone timer (OpenSTA 3.1.0) keeps the
  constraints' 10 fF output load in its clock-to-output arcs and adds the
  reader's load on top. Its view read 747.5 ps at ``verd_exact`` for an
  11.52 fF load at SS, where OpenROAD's view of R120 reads 719.4 ps and
  the path is 716.3 ps at 10 fF. Without the ``set_load`` the two agree
  to 0.00001 ps at every descriptor and verdict port.

Fix
~~~

* The top's LEF keeps one rectangle per routing layer, stopped short of
  each edge that has pins (west, east and south) by the core margin of
  1.08 um, which holds no cell. Inside that band the obstructions are the
  top's own shapes, less its pins: the wires and vias of every net from
  the database, the router's patches from the DEF written in the same
  session (the Tcl interface of the database cannot return them), and the
  supply shapes. The stage stops if a cell lies in the band or a patch
  line does not parse.
* The row's hand-off LEF is the abstract stage's LEF, with which the top
  was placed, routed and signed off (as the row's Liberty views already
  were).
* The top's Liberty views are written in an ``sta`` session with both
  levels linked as their delivered netlists and SPEF, so the rows'
  registers and banks are the block's own clock sinks. The session reads
  the flow's constraints, without the ports' driving cell and load.

HO1: ``make THREADS=3 handoff``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a build of our own with copies of R115's ``kit/``, ``sketch_row/``
(R32's row, GDS d5b25307...) and ``policer/`` (R118). ``make -n handoff``
listed only the hand-off targets, so no stage before the hand-off ran
and no database was written. The 26 views took 19 min 28 s (2.4 GB at
most), and both ``SHA256SUMS`` files check. The layout session of the
top logs::

   pin bands of 1.08 um on east, south, west, 64238 patches read: M1 6,
   M2 345, M3 1030, M4 932, M5 466, M6 30, M7 7, M8 0, M9 142 band
   obstructions

.. list-table::
   :header-rows: 1

   * - views
     - against R120
   * - GDS, DEF, both netlists, both SDC files, the row's Liberty views,
       both levels
     - same sha256
   * - SPEF, both levels, every corner
     - equal but for ``*DATE``
   * - ``sketch_row.lef``
     - differs; same sha256 as the abstract stage's LEF
   * - ``policer.lef``, ``policer_SS.lib``, ``policer_TT.lib``,
       ``policer_FF.lib``
     - differ (HO2, HO3)

HO2: the LEFs against the GDS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A KLayout script read each LEF against its level's final GDS: in the
band along each edge with pins, every drawn shape of M1 to M9 must lie in
an obstruction of its layer or in a pin, and no obstruction may overlap
a pin of its layer.

.. list-table::
   :header-rows: 1

   * - LEF
     - drawn shapes in the band
     - not covered
     - obstructions over pins
     - band left free
   * - R120's ``policer.lef``
     - 1,428 on M1 to M9
     - 0
     - every one of the 335 pins (M4 and M5)
     - 0.2%
   * - HO1's ``policer.lef``
     - 1,428 on M1 to M9
     - 0
     - 0
     - 98.4% (M2, M4) to 100% (M7, M8)

HO1's top LEF has 3,787 rectangles, pins included, where R120's had
829. Every signal pin is clear on its layer, and 327 of the 335 touch an
obstruction of their layer (a one-off reading of the LEF against the
DEF), so the chip's wire lands on a pin from outside the die. The row's LEF, read the same way
against R32's GDS, has no drawn shape in its 0.5 um band, and its M5
obstructions cover the upper 0.22 um of each 0.72 um pin, where the row's
wires join them (the row's design since R31). Over the whole row, M2 to
M4 wires of the routed row reach 96.365 um, above the abstract's 96.143
um, since that LEF was written from the placed row. In R118's DEF the top
routes no signal shape above y = 45.085 um on any layer, 0.535 um above
the rows' south edge, on their pins, so it never comes near that strip at
the rows' north edge.

HO3: the top's Liberty views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sessions of our own in ``sta`` on HO1's netlists and SPEF, both levels
linked, one corner each (1.4 GB, about a minute).

Arcs against R120, every corner:

.. list-table::
   :header-rows: 1

   * - ports
     - R120
     - HO1
   * - ``desc_*``, ``verd_*``, ``s_axi_aclken``, ``rst_n``
     - arcs on ``clk``
     - the same values to 0.00001 ps
   * - AXI4-Lite inputs (65)
     - no arc
     - setup and hold on ``clk`` at 57; none at ``s_axi_awaddr[1:0]``,
       ``s_axi_araddr[1:0]`` and ``s_axi_wstrb[3:0]``, which drive
       nothing
   * - AXI4-Lite outputs (41)
     - no arc
     - a clock-to-output arc on ``clk`` at 39; none at ``s_axi_bresp[0]``
       and ``s_axi_rresp[0]``, which are tied low
   * - ``s_axi_aresetn``
     - no arc
     - setup on ``clk``, as ``rst_n``
   * - ``scan_in``, ``scan_out``
     - arcs on ``clk``
     - up to 18.9 ps and 1.4 ps apart at SS (13.4 and 1.0 ps at TT, 10.4
       and 1.1 ps at FF), at the rows' chains: R120 took the row views'
       tables, which carry the row's derates, and HO1 times the row's
       cells without derates, as every other arc of the model
   * - ``clk`` clock tree arcs
     - the latency to a row's clock pin
     - the latency to the block's earliest and latest sink (below)

The AXI4-Lite arcs were held to the sign-off clocking: the same flat
session with the sign-off constraints, derates, uncertainty and port
delays removed, gave each AXI port's setup, hold and clock-to-output
figure against ``axi_clk`` (the project's ``port_figures``). Every one
of the 114 setup, 114 hold and 78 output figures differs from the view's
arc by one constant at each corner, 469.672 ps for setup and 481.666 ps
for hold and outputs at SS (383.388 and 393.225 ps at TT, 333.218 and
341.510 ps at FF), to 0.002 ps. At SS these are the early and late
arrival of ``clk`` at the gate's output (469.672 and 481.665 ps in a
session with the flow's constraints), where the port delays of
``axi_clk`` count from. The view
counts from the ``clk`` pin, as for every other port.

Clock tree arcs on rise, ps, against the flat sessions (sign-off
constraints, 12,642 sinks of ``clk``):

.. list-table::
   :header-rows: 1

   * - corner
     - R120 min, max
     - HO1 min, max
     - earliest early, latest late arrival
     - midpoints
     - midpoints with the BUFx2 at ``clk``
     - own flat check
   * - SS
     - 326.8, 574.7
     - 509.7, 583.1
     - 509.7 (``u_row0/key_s1[76]``), 583.1 (a bank of row 1)
     - 517.6, 575.2
     - 531.4, 589.0
     - 531.8, 589.4
   * - TT
     - 270.9, 461.9
     - 405.9, 462.3
     - 405.9, 462.3
     - 412.0, 456.0
     -
     - 421.3, 465.4
   * - FF
     - 237.9, 397.4
     - 346.0, 397.4
     - 346.0, 397.4 (``rate_table[266]``)
     - 350.8, 391.0
     -
     - 357.7, 397.9

The view's arcs are the earliest early and the latest late arrival
without derates and without a driver at the ``clk`` pin, to 0.01 ps. On
fall they are 552.4 and 627.8 ps at SS. Our flat check reads each sink
midway between its early and late arrival and drives the pin with the
constraints' BUFx2: at SS the driver adds 13.8 ps to every sink and the
derates' midpoint 0.4 ps more. The reader adds its own driver's delay to
the view's arcs.

The sign-off constraints' ``axi_clk`` has its 84 sinks at 530.7 to
555.8 ps at SS in the same session, inside the range of ``clk``. With
the flow's constraints they count as ``clk`` sinks of the view and
change neither arc.

What was not run
----------------

* The top's views in a chip-level session: neither a route against the
  LEF (HO2 reads it against the GDS only) nor a chip-level timing with
  the Liberty views (HO3 reads them against our own flat sessions).
* The row's SDC read back alone against R76's slack.
* The ECO revisions' views, which have not been written.
