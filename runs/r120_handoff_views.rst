HI1 to HI3: R120's views read against R118 and R119
====================================================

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

What was not run
----------------

* The top's views in a chip-level session: neither a route against the
  LEF nor a timing of the Liberty views against R119's slack beyond the
  one input above.
* The row's SDC read back alone against R76's slack.
* The ECO revisions' views, which have not been written.
