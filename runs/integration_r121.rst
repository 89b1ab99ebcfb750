HI4 to HI8: the integration notes on R121
=========================================

The integration notes quoted R118, the base that main can no longer
build, through R119, R120, HI1 to HI3 and HO1 to HO5. Main's make now
builds R121, signed off as R124 with the project's checks on its folder,
and R125 wrote its hand-off views. HO6 and HO7 wrote the views of the
revisions on R121 (HE33 to HE36). We read these folders read-only, with
copies and outputs in a build folder of our own, and brought every
figure of the notes to R121 (HI4 to HI8). The scripts are one-off and
are not committed. None of this is a project check.

HI4: pins and the row's files
-----------------------------

A script read the ``PINS`` section of R121's and R118's final DEF:

::

   die equal True pins 337 337 names equal True
   pins that differ 0 []
   desc_.* 149 ['M4'] x 0.12 0.12 y 8.508 36.924
   verd_.* 4 ['M4'] x 570.984 570.984 y 11.1 11.676
   s_axi_(?!aclken|aresetn).* 106 ['M5'] x 273.276 293.436 y 0.12 0.12
   scan_(in|out)\[(2[4-9]|3[0-4])\] 22 ['M5'] x 294.012 298.044 y 0.12 0.12

Every pin has the same direction, layer shapes and position in both, so
each position of the notes' pin table holds for R121 as read. The row's
files in R121's build are those of R118's build (same sha256):
``9_final.def`` e530e49b..., ``9_final.odb`` 3a07f244..., ``final.gds``
d5b25307... and ``9_final_netlist.v`` 6d3102be.... In both top DEFs the
signal wires end at y = 45.045 um (net ``_05176_`` on M2, centre line),
on the rows' pins. R121's DEF has the useful skew buffer
``useful_skew17148`` (``BUFx12_ASAP7_75t_R``) in front of the clock pin
of ``u_row_bus.g_gather[0].u_gate_gather`` and the AXI clock gate as
``ICGx1_ASAP7_75t_L``. An OpenROAD session (one thread) counted the
database's instances by master for HI7: 537,762 of 151 masters, 497,879
of them fill and tap cells.

HI5: port slack by interface group
----------------------------------

A script takes, for each port group, mode and corner, the worst endpoint
in the timing facts (``timing/MODE/CORNER/sta.tsv``) whose worst path
starts or ends at a port of the group. On R119's folder it gives every
figure of the notes' table for R118 (``desc_*`` 69.2, 190.0, 247.0 ps of
setup and 66.4, 44.0, 31.9 ps of hold, and so on), so we ran it on
R124's:

::

   func SS desc setup 71.8 desc_key[54] -> u_desc_in.key_s1[54]/D
   func SS scan_out setup 43.8 u_exact_table.g_encode[1].encoded[45]/QN -> scan_out[24]
   func FF scan_in hold 4.8 scan_in[28] -> u_desc_in.g_key_delay[9].key_held[61]/SI
   func FF aclken hold 18.8 s_axi_aclken -> u_clock_reset.axi_clock_gate.u_cell/ENA
   shift FF scan_in hold 4.6 scan_in[28] -> u_desc_in.g_key_delay[9].key_held[61]/SI
   shift FF axi_in hold 5.0 s_axi_wdata[1] -> u_axi_regs.registers.request_wdata[1]/D

On the sign-off folders of the revisions every group's slack lies within
1.5 ps of R124's in revision a (HE34) and within 3.7 ps in revision b
(HE36, ``s_axi_awaddr[5]`` into ``request_address[3]``, hold 119.4 ps
at SS against 123.1 ps).

The same facts' clock sinks at SS put the 40 gather registers of rows 0
and 1 at 590.9 to 593.4 ps (worst setup in +4.1 ps) and those of rows 2
and 3 at 570.8 to 573.6 ps (+14.9 ps).

.. list-table::
   :header-rows: 1

   * - figure, SS
     - R119 (R118)
     - R124 (R121)
   * - ``desc_*`` setup, hold
     - 69.2, 66.4 ps
     - 71.8, 66.3 ps
   * - ``scan_in``, ``scan_out`` setup in ``func``
     - 73.6, 49.2 ps
     - 67.5, 43.8 ps
   * - worst hold at a port (FF, ``shift``)
     - 6.3 ps, ``s_axi_awaddr[9]``
     - 4.6 ps, ``scan_in[28]``

HI6: scan shift on R121's netlist
---------------------------------

``sim/write_netlist.tcl`` through ``flow/openroad.sh`` (one thread) on a
copy of R121's ``9_final.odb``, then ``make THREADS=2 scan-shift-top``
with ``SCAN_TOP_NETLIST`` set to that netlist and ``SCAN_ROW_NETLIST`` to
a copy of R32's ``9_final_netlist.v`` (``make -n`` listed only the
simulation). It ran from 07:23 to 07:26 UTC::

   chain  2  length  226      true
   chain 24  length  652      true
   chain 25  length  653  inverted
   35 chains hold 12588 flops of 12588
   SCAN SHIFT PASS

Every chain has the length and output of HI3 on R118. The order of the
flops within the chains was not compared.

HI7: R125's views
-----------------

R125 (``make THREADS=1 handoff``, 07:21 to 07:50 UTC) took its inputs
with the sha256 that R124 lists (``9_final.odb`` 2d11d49d...,
``final.gds`` 443f9d95..., the row views and both constraints), and the
hand-off stage's script has the sha256 of the present tree's (unchanged
since 56b05d3; 4408a5a changed only revision b's row folder in
``flow/handoff.mk``). Both ``SHA256SUMS`` files check.

.. list-table::
   :header-rows: 1

   * - view
     - read against
     - result
   * - GDS, DEF, netlists
     - R124's inputs and export, R121's and R32's DEF
     - same sha256, equal byte for byte
   * - row views but the SPEF
     - HO1's row views
     - same sha256 (GDS, LEF, both netlists, DEF, Liberty, SDC)
   * - SPEF
     - ``9_final.spef``, HO1's row SPEF
     - equal but for ``*DATE``; 40,886 and 13,647 nets
   * - netlist with supplies
     - the database's count by master (HI4)
     - 537,762 instances, every master's count equal
   * - top LEF, pins
     - R121's final DEF
     - 337 pins, no difference of direction, layer or shape
   * - top LEF, band
     - R125's GDS (KLayout, layers 19, 20 to 90 datatypes 0 and 251)
     - 1,445 pieces in the 1.08 um band, 0 outside an obstruction or pin
       of their layer, 0 signal pins overlapped, 327 of 335 touching; on
       HO1's LEF and R118's GDS the same script gives 1,436, 0, 0, 327
   * - top Liberty
     - HO1's views; the flat check on R124
     - the same ports with the same arc types at every corner; arcs
       within 15 ps of HO1's at SS but ``s_axi_awaddr[9]`` (about
       100 ps); clock tree arcs below
   * - top SDC
     - HO1's SDC
     - equal line for line once the reference pin is masked, but for the
       order of two SRAM derate lines in each mode

The top LEF has 3,810 rectangles, pins included (HO1's 3,787). Its
layout session logs::

   pin bands of 1.08 um on east, south, west, 64569 patches read: M1 6,
   M2 353, M3 1048, M4 933, M5 462, M6 30, M7 7, M8 0, M9 142 band
   obstructions

Clock tree arcs on rise, ps:

.. list-table::
   :header-rows: 1

   * - corner
     - R125 min, max
     - flat check on R124, earliest, latest
     - HO1 min, max
     - flat check on R119
   * - SS
     - 518.2, 590.8
     - 540.3, 597.2
     - 509.7, 583.1
     - 531.8, 589.4
   * - TT
     - 414.1, 469.6
     - 429.5, 472.8
     - 405.9, 462.3
     - 421.3, 465.4
   * - FF
     - 354.0, 401.3
     - 365.7, 403.0
     - 346.0, 397.4
     - 357.7, 397.9

The flat check stands above the view by 22.1 and 6.4 ps at SS (R118
22.1 and 6.3), 15.4 and 3.2 ps at TT and 11.7 and 1.7 ps at FF (R118
11.7 and 0.5).

HI8: the revisions' views on R121
---------------------------------

HO6 (``make THREADS=1 REVISION=eco_a handoff``, 08:17 to 08:43 UTC) and
HO7 (``REVISION=eco_b``, 08:43 to 09:10) ended with rc=0. We read their
views with the scripts of HI7.

.. list-table::
   :header-rows: 1

   * - view
     - read against
     - result, revision a and b
   * - ``SHA256SUMS``, four folders
     - the files
     - 0 of 13 fail in each
   * - top GDS
     - HE34's and HE36's inputs
     - same sha256 (5ef291ed..., 4333dc00...)
   * - row GDS, LEF, Liberty
     - the inputs of HE34 and HE36
     - same sha256 (26b65f9e..., revision a's row of HE9)
   * - DEF, SPEF
     - each revision's ``9_final.def`` and ``9_final.spef``
     - equal; SPEF but for ``*DATE``
   * - top netlist without supplies
     - ``layout/final.v`` of HE34 and HE36
     - equal byte for byte
   * - top LEF
     - R125's LEF; each revision's GDS in the band
     - equal byte for byte to R125's; 1,445 pieces, 0 outside, 0 pins
       overlapped, 327 of 335 touching
   * - top Liberty
     - R125's views
     - the same ports and arc types; at SS arcs within 2.5 ps (a) and
       6.7 ps (b, ``s_axi_awaddr[5]`` setup); clock tree arcs within
       0.05 ps at every corner
   * - top SDC
     - R125's SDC; the reference pin against each sign-off run's mean
     - the same lines once the reference pin is masked and sorted; the
       pin within 0.3 ps of the mean at every mode and corner

The row's SDC of revision a differs from the base row's (another row),
and the two revisions' row views differ only in their SPEF date line.
The netlists with supplies differ from the sign-off runs' exports and
were not counted against the databases.

What was not run
----------------

* HO3's flat sessions of the delivered netlists and SPEF, which held the
  AXI4-Lite arcs and the clock tree arcs of R118's view to the timer; on
  R121 the arcs were read against HO1's view and the flat check only.
* HI2's timing sessions with the views, and a comparison of R125's SDC
  with R124's own sessions' constraints (HI1 made it for HO1's files,
  whose lines R125's repeat).
* The views in a chip-level session.
