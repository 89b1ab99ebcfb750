HI9 to HI14: the integration notes on R131
==========================================

The integration notes quoted R121, the base before the FLUSH mend,
through R124, R125, HI4 to HI8 and the revisions HE33 to HE36, HO6 and
HO7. Main's make now builds R131, R128's build repaired again at
add675c. R133 signed off its top, R134 ran the project's checks on
R133's and R129's folders, and HO8 wrote its hand-off views. We read
these folders read-only, with copies and outputs in a scratch folder
outside the checkout, and brought every figure of the notes to R131
(HI9 to HI14). R121's build and R124's and R125's folders are gone, so
nothing was compared file against file with them: R121's figures were
taken from the notes and from record HI4 to HI8. The scripts are one-off
and are not committed. None of this is a project check.

HI9: pins, the row's files and the top's DEF
--------------------------------------------

A script read the ``PINS`` section of R131's final DEF and took each
pin's centre from its shape and placement:

::

   pins 337
   clk|rst_n 2 ['M5'] x 2.988 3.180 y 0.120 0.120 size [(0.024, 0.24)]
   desc_.* 149 ['M4'] x 0.120 0.120 y 8.508 36.924 size [(0.24, 0.024)]
   verd_.* 4 ['M4'] x 570.984 570.984 y 11.100 11.676 size [(0.24, 0.024)]
   s_axi_(?!aclken|aresetn).* 106 ['M5'] x 273.276 293.436 y 0.120 0.120
   scan_(in|out)\[(2[4-9]|3[0-4])\] 22 ['M5'] x 294.012 298.044 y 0.120 0.120
   VDD 71 {'M9'} width {2.0} y {(1.071, 141.759)} x 4.0 12.0 564.0
   VSS 71 {'M9'} width {2.0} y {(1.071, 141.877)} x 8.0 16.0 568.0

Every row of the notes' pin table holds as read, and so do the single
pins it names (``desc_key[0]`` at 8.700, ``desc_len[0]`` at 33.276,
``desc_class[0]`` at 35.964, ``s_axi_aclken`` at 272.892, ``scan_en``
and ``test_mode`` at 293.628 and 293.820, the rows' scan pins from 69.276
to 501.660). The die is 571.104 x 142.83 um. R121's DEF is gone, so the
comparison is with the table and not pin against pin.

The row's files in R131's build have the sha256 of R32's files in
R121's build (record HI4): ``9_final.def`` e530e49b..., ``9_final.odb``
3a07f244... and ``9_final_netlist.v`` 6d3102be.... Its ``final.gds`` is
b5944780... (R121's d5b25307...), the GDS that R129 judged and R133
lists. R131's DEF holds no ``useful_skew`` cell, and the AXI clock gate
is ``ICGx1_ASAP7_75t_L``.

Record HI4 found the top's signal wires ending at y = 45.045 um. A
second script took the highest routed point of any signal net in R131's
DEF, over the rows' outlines and outside them::

   over a row (44.973, 'row_cfg_wdata\\[124\\]$_DFF_P_.Q', 'M3', 460.125)
   outside the rows (45.612, 'row_cfg_wdata\\[31\\]$_DFF_P_.Q', 'M4', 140.22)

The rows stand at y = 44.55 um and their LEF's obstructions start 0.5 um
above that, so nothing of the top is routed over them. The point at
45.612 um lies in the channel between rows 0 and 1. HI4's script was not
kept, so the two figures were not made the same way.

HI10: port slack by interface group
-----------------------------------

HI5's script was not kept. We wrote it again from its record: for each
port group, mode and corner, the worst endpoint in ``sta.tsv`` of R133's
timing facts whose worst path starts or ends at a port of the group. No
folder with known figures was left to hold it to (R119's and R124's are
gone). Its worst port paths are the ones that R133's slack check names:
``verd_color[1]`` 88.7 ps of output setup at SS, ``s_axi_rvalid``
123.6 ps of output hold at SS, ``scan_out[19]`` 53.8 ps of output hold at
FF and ``s_axi_awaddr[2]`` 10.0 ps of hold in ``shift`` at FF::

   func SS desc setup 71.4 desc_key[43] -> u_desc_in.key_s1[43]/D
   func SS verd setup 88.7 verd_color[1]_reg/QN -> verd_color[1]
   func SS scan_in setup 62.5 scan_in[33] -> u_axi_regs.registers.request_wdata[24]/SI
   func SS resets setup 546.4 rst_n -> u_clock_reset.core_reset_sync.first_stage/D
   func FF scan_in hold 11.2 scan_in[28] -> u_desc_in.g_key_delay[6].key_held[40]/SI
   func FF aclken hold 17.0 s_axi_aclken -> u_clock_reset.axi_clock_gate.u_cell/ENA
   shift FF axi_in hold 10.0 s_axi_awaddr[2] -> u_axi_regs.registers.request_address[0]/D

.. list-table::
   :header-rows: 1

   * - figure, SS
     - R124 (R121), from the notes
     - R133 (R131)
   * - ``desc_*`` setup, hold
     - 71.8, 66.3 ps
     - 71.4, 63.4 ps
   * - ``verd_*`` setup, hold
     - 153.5, 127.8 ps
     - 88.7, 147.9 ps
   * - ``scan_in``, ``scan_out`` setup in ``func``
     - 67.5, 43.8 ps
     - 62.5, 158.2 ps
   * - ``rst_n`` to its first stage
     - 575.5 ps
     - 546.4 ps
   * - worst hold at a port (FF, ``shift``)
     - 4.6 ps, ``scan_in[28]``
     - 10.0 ps, ``s_axi_awaddr[2]``

``s_axi_aclken`` and the AXI4-Lite groups moved by less than 4 ps of
setup at SS. R131's top was
placed, clocked and routed again from an empty folder (R128), so the
port paths are new paths, and why ``verd_*`` lost 65 ps was not looked
into. It keeps 88.7 ps against its 400 ps budget.

HI11: clocks in R134's reports
------------------------------

The clock figures of the notes are R134's own lines, at SS::

   domain   level    sinks      min     mean      max   spread
   clk      top       7106    505.9    541.2    560.1     54.2
   clk      u_row0    1384    519.9    536.0    552.9     32.9
   clk      u_row1    1384    538.1    554.2    571.1     33.0
   clk      u_row2    1384    510.3    526.3    543.2     32.9
   clk      u_row3    1384    514.4    530.5    547.4     33.0
   clk      all      12642    505.9    539.3    571.1     65.2
   axi_clk  top         84    542.8    546.4    550.2      7.4
   FAIL  flat_func_SS_clk_skew_top            54.2 ps, limit 50

From the flat setup and hold reports at SS (late arrivals, the largest
figure of each buffer on a launch path) we read the root buffer at
36.0 ps, the trunk at 107.8 and 194.5 ps, the branch buffers at 293.2 ps
(``clock_branch_09056``, rows 0 and 1) and 287.8 ps
(``clock_branch_19057``, rows 2 and 3), and each row's pad buffer by the
row that follows it on the paths:

.. list-table::
   :header-rows: 1

   * - row
     - pad buffer
     - cell
     - output, SS late
     - mean of the row's sinks
   * - 0
     - ``clock_row_pad9089``
     - BUFx4f
     - 350.2 ps
     - 536.0 ps
   * - 1
     - ``clock_row_pad9090``
     - BUFx2
     - 365.6 ps
     - 554.2 ps
   * - 2
     - ``clock_row_pad9091``
     - BUFx12f
     - 342.3 ps
     - 526.3 ps
   * - 3
     - ``clock_row_pad9092``
     - BUFx2
     - 340.9 ps
     - 530.5 ps

The earliest and latest sinks at the top are ``request_pkt_level_s16[12]``
(505.9 ps, on ``u_color.clk_request``) and ``row_cfg_wdata[38]``
(560.1 ps, on ``u_row_bus.g_slice[1].clk_cfg``) in R133's clock arrivals
(``sink`` lines of ``sta.tsv``), whose 7,096 register sinks give the same
mean, 541.2 ps, as R134.

.. list-table::
   :header-rows: 1

   * - figure, SS
     - R121 (flat check on R124)
     - R131 (R134)
   * - ``clk`` insertion
     - 597.2 ps (misses 595)
     - 571.1 ps
   * - ``clk`` skew at the top
     - 49.8 ps
     - 54.2 ps (misses 50)
   * - ``clk`` skew across both levels
     - 56.9 ps
     - 65.2 ps
   * - ``axi_clk`` insertion, skew
     - 568.5 ps, 8.2 ps
     - 550.2 ps, 7.4 ps
   * - port registers from their mean (sign-off)
     - 22.4 ps
     - 24.0 ps (R133)

HI12: the top's scan chains in R133's netlist
---------------------------------------------

``build/policer/9_final_netlist.v`` in R131's build was written at
14:30 UTC from R128's database, before R131's repair, so we read the
netlist that R133 wrote from R131's database (``layout/final.v``, the
one that HO8 delivers). A script followed each chain from ``scan_in`` to
``scan_out`` through the scan inputs of the SDFH flops and the buffers,
hold cells and inverters between them::

   chain 24 length 652 true port scan_out[24]
   chain 25 length 653 inverted port scan_out[25]
   chain 26 length 653 inverted port scan_out[26]
   chain 31 length 652 true port scan_out[31]
   chain 34 length 653 inverted port scan_out[34]

The 11 chains hold 7,180 flops with HI6's lengths and outputs. This is a
trace of the connections, not the shift simulation, which is a make
target and was not run in this reading. The rows' chains were not
traced; the row netlist is the file that HI6 simulated.

HI13: HO8's views
-----------------

HO8 (``make handoff THREADS=1``, 16:45 to 17:14 UTC) ended with rc=0.
Both ``SHA256SUMS`` files check (0 of 13 fail in each).

.. list-table::
   :header-rows: 1

   * - view
     - read against
     - result
   * - GDS, both levels
     - R133's inputs
     - same sha256 (5b68276a..., b5944780...)
   * - DEF, both levels
     - ``9_final.def`` of the top and the row
     - equal byte for byte
   * - SPEF, both levels, each corner
     - ``9_final.spef``
     - equal but for ``*DATE``; 40,504 and 13,647 nets
   * - netlist without supplies
     - ``layout/final.v`` of R133 and R129
     - equal byte for byte
   * - top netlist, instances
     - R131's DEF, count by master
     - with supplies 540,784 of 154 masters, every count equal; without
       supplies 39,501 of 147, the DEF less 501,283 fill and tap cells
   * - row LEF and Liberty
     - the abstract stage's views in R133's inputs
     - same sha256
   * - top LEF, pins
     - R131's final DEF
     - 337 pins, 0 of 335 signal pins differ in direction, layer or
       shape; outline 571.104 x 142.83 um; 3,913 rectangles
   * - top LEF, band
     - HO8's GDS (KLayout, layers 19, 20 to 90, datatypes 0 and 251)
     - 1,486 pieces in the 1.08 um band, 0 outside an obstruction or pin
       of their layer, 0 signal pins overlapped, 327 of 335 touching
   * - top Liberty
     - R131's pins
     - 335 pins; 242 inputs with setup and hold, ``rst_n`` and
       ``s_axi_aresetn`` setup only, 78 outputs with a clock-to-output
       arc, 10 inputs and 2 outputs without an arc, at every corner
   * - top SDC
     - R133's clock arrivals
     - reference pin within 0.2 ps (``clk``) and 0.03 ps (``axi_clk``)
       of the mean at every mode and corner

HI7's band script was not kept either. Ours reads the GDS's units
(0.25 nm) and gives, by layer::

   M1 pieces 3 outside 0 pins overlapped 0
   M4 pieces 431 outside 0 pins overlapped 0
   M5 pieces 396 outside 0 pins overlapped 0
   M9 pieces 142 outside 0 pins overlapped 0
   total 1486 outside 0 pins overlapped 0 pins touching 327 of 335

Its first run took the LEF's rectangles in 1 nm units against the GDS's
0.25 nm and found every piece outside. R125's 1,445 pieces were counted
by HI7's script, so the two counts were not made the same way.

Clock tree arcs on rise, ps:

.. list-table::
   :header-rows: 1

   * - corner
     - HO8 min, max
     - R134 earliest, latest
     - offset
     - R125 and the check on R124 (record HI7)
   * - SS
     - 484.2, 564.8
     - 505.9, 571.1
     - 21.7, 6.3
     - 22.1, 6.4
   * - TT
     - 381.9, 445.5
     - 396.7, 448.6
     - 14.8, 3.1
     - 15.4, 3.2
   * - FF
     - 322.7, 379.6
     - 333.9, 380.7
     - 11.2, 1.1
     - 11.7, 1.7

HI14: the revisions on R131
---------------------------

HE43's row files (``9_final.def``, ``9_final.odb``, ``final.gds``,
``9_final_netlist.v``) have the sha256 that HE39's outputs had before
HE43 ran (2cb27f00..., 93059a3d..., c3ddd77d..., f4ec3857...), and so do
HE44's top files those of HE41 (fe1d1bc7..., 40478f53..., afe47219...,
0140d057...). HE40's scan shift log gives the row's chain 5 227 flops,
inverted, and ``SIGNOFF PASS sketch_row-eco_a: 30 passed``.

A script compared the components of HE44's DEF with R131's, fill and
tap cells aside::

   cells 39501 -> 39520 added 130 gone 111 moved 0 other master 57 of them other size 0
   flavour changes {('R', 'SL'): 35, ('L', 'SL'): 22}

HE44's ``PINS`` section equals R131's byte for byte, the die is the
same, and no clock buffer was added, removed or changed (1,818 clock
cells in both). The stage logged ``eco: 2 delay cells, 0 slew buffers,
130 cells added, 20 left of the specification's 150`` and ``eco: 75 cells
swapped to SLVT``. The chain trace of HI12 on HE44's netlist gives
chain 26 655 flops, inverted, and every other chain R131's.

HE46 (revision a's top sign-off, ``signoff run -j 6 --record`` on
``policer_eco_a.toml``) ran from 18:08 to 18:32 UTC. Its log ends::

   FAIL  levels       0 of 1 items passed, 0 s
         fail sketch_row: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL policer-eco_a (not signed off): 28 passed; failed: levels; open: goals; not applicable: antenna, rebuilt, faults, record

The row GDS in its inputs is ``build/eco_a/sketch_row/final.gds``
c3ddd77d..., the file that HE40's ``report.json`` lists, but HE40's
folder is in R128's ECO build and R131's build has no
``signoff/sketch_row-eco_a``. The power check's note then counts each
row only by what its Liberty view states, so HE46 reads 76.16 mW and
1.894% (VDD) and 1.841% (VSS) of IR drop, against R133's 309.2 mW and
2.11%. Its other figures:

.. list-table::
   :header-rows: 1

   * - figure
     - R133 (base)
     - HE46 (revision a)
   * - setup at SS
     - +2.9 ps
     - +3.9 ps, ``pkt_rate_s4[0]`` to ``pkt_sum_s5[9]``
   * - hold at FF
     - +10.0 ps (``shift``)
     - +8.2 ps, ``byte_addend_s6[23]`` to ``byte_addend_s6[20]`` (SI)
   * - port skew, ``clk`` at SS
     - 24.0 ps
     - 24.2 ps
   * - frozen pins, outline, clock tree
     -
     - 0, 0 and 0 changes
   * - cells added, moved
     -
     - 130, 0%
   * - equivalence
     - 7,190 registers
     - 7,192 registers, 45 outputs, 1,546 macro inputs
   * - mutants
     - 29 of 30
     - 29 of 30, the same survivor

HI10's script on HE46's folder gives every group, mode and corner
within 1.3 ps of R133's (``desc`` setup at SS, 72.7 ps against 71.4 ps).

HO9 (``make handoff REVISION=eco_a THREADS=1``, 18:00 to 18:33 UTC)
ended with rc=0, and we read it with the scripts of HI13:

.. list-table::
   :header-rows: 1

   * - view
     - read against
     - result
   * - ``SHA256SUMS``, both folders
     - the files
     - 0 of 13 fail in each
   * - GDS
     - HE46's and HE40's inputs
     - same sha256 (afe47219..., c3ddd77d...)
   * - DEF, SPEF
     - ``9_final.def`` and ``9_final.spef`` of HE44 and HE43
     - equal; SPEF but for ``*DATE``
   * - netlist without supplies
     - ``layout/final.v`` of HE46 and HE40
     - equal byte for byte
   * - row LEF and Liberty
     - HE43's abstract views
     - equal byte for byte
   * - top LEF
     - HO8's LEF; HO9's GDS in the band
     - 337 pins, none differs; 9 lines of obstructions differ, beside
       ``scan_en``; 1,484 pieces, 0 outside, 0 pins overlapped, 327 of
       335 touching
   * - top Liberty
     - HO8's views
     - the same ports and arc types; arcs within 1.97 ps at SS, 1.32 at
       TT and 1.05 at FF (``scan_in[4]``); clock tree arcs within
       0.06 ps
   * - top SDC
     - HO8's SDC; HE46's clock arrivals
     - the same lines once sorted and the reference pin masked;
       ``shift`` names ``u_exact_table.level_pending_s3[32]``; every
       reference pin within 0.2 ps of HE46's mean

HE45 (``make THREADS=8 eco-b`` on HE44, 17:59 to 18:32 UTC) logged
``eco: 1 delay cells, 11 slew buffers, 139 cells added, 11 left of the
specification's 150``, ``eco: 67 of 405 nets routed again have 150.7 um
of wire above M2-M5`` and ``eco: 328 cells swapped to SLVT``. Against
HE44's DEF::

   cells 39520 -> 39576 added 139 gone 83 moved 0 other master 321 of them other size 0
   flavour changes {('R', 'SL'): 241, ('L', 'SL'): 80}

Its ``PINS`` section equals R131's, the die is the same and the 1,818
clock cells are HE44's. The chain trace on its netlist gives chain 29
654 flops (true) and chain 30 663 flops (inverted), the other chains
revision a's. On R121 (HE35) the same patch put its registers in chains
31 and 32.

HE48 (revision a's row sign-off in R131's build) lists the same row GDS
(c3ddd77d...) and gives ``PASS``, 29 checks passed, setup +7.2 ps, hold
+6.9 ps, 58.295 mW and 0% moved. HE49's scan shift logs (``build/eco_sim``, each
folder's name and the log's last two lines joined) end::

   a_sketch_row  6 chains hold 1353 flops of 1353   SCAN SHIFT PASS
   a_policer    35 chains hold 12594 flops of 12594  SCAN SHIFT PASS
   b_policer    35 chains hold 12605 flops of 12605  SCAN SHIFT PASS

with chain 5 of the row at 227 flops (inverted), chain 26 at 655 in both
tops, and chains 29 and 30 at 654 (true) and 663 (inverted) in revision
b, as our traces gave them.

HE50 (revision a's top sign-off again, with HE48 in the build, from
18:41 UTC) wrote its ``report.json`` by 19:06: verdict ``OPEN``, 29
checks passed, only ``die_area_um2`` failing among the goals, ``levels``
reading ``build/signoff/sketch_row-eco_a/report.json says PASS``, setup
+3.9 ps, hold +8.2 ps, port skew 24.2 ps, 309.3 mW, IR drop 2.1126% on
VDD and 2.0521% on VSS, frozen pins, outline and clock tree 0 changes.
HE51 (revision b's top sign-off, from 18:44 UTC) had no ``report.json``
when the notes were written.

HO10 (``REVISION=eco_b``) ended with rc=0 by 19:05 UTC. The scripts of
HI13 give::

   0 of 13 fail in each SHA256SUMS
   6069bf6181ec  handoff/eco_b/policer/policer.gds = eco_b/policer/final.gds
   top def equal, top spef SS, TT, FF equal but DATE, row views = HO9's
   337 337 pins that differ 0 (138 lines of the LEF differ from HO8's)
   total 1466 outside 0 pins overlapped 0 pins touching 327 of 335
   SS same ports and arc types True worst arc change 8.20 ('s_axi_awaddr[7]', 'setup_rising')
   FF same ports and arc types True worst arc change 2.58 ('rst_n', 'setup_rising')

The clock tree arcs lie within 0.9 ps of HO8's (FF max path 380.5 ps
against 379.6 ps). The top netlist equals the export in HE51's folder,
written while HE51 was still running. The reference pins were not held
to HE51's arrivals. Their figures are written in the notes as not yet
read, and revision b's physical figures stay R121's, marked so.

What was not run
----------------

* The shift simulation on R131's own netlist (HI12 traced the top's
  chains only).
* HE51 had not ended, so revision b's top sign-off was not read, and
  HO10's SDC reference pins were not held to its arrivals. HI10's script
  was run on HE46's folder, not on HE50's.
* Our flat check (a make target) on HE46's folder.
* A line by line comparison of HO8's SDC with the source constraints, and
  of HO8's Liberty arcs with earlier views (R125's are gone).
* HO3's flat sessions of the delivered netlists and SPEF, and the views
  in a chip-level session.
* The row's netlist with supplies was not counted against its database.
