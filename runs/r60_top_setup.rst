R60 to R63: the top's setup misses of R50 at their causes
=========================================================

The runs take R50's three worst path groups at global route (gather of
rows 0 and 1 -41.5 ps, state macro read -37.7 ps, exact table addend
-35.1 ps, TNS -1,390.7 ps) and judge each fix at placement, tree and global
route. Every run starts from a copy of R58's build folder (R50's flow at
70eef09), runs the stages by ``make`` on 2 threads and stops at global
route. None was routed in detail or signed off. The figures are the
flow's own, at SS with 24 ps of uncertainty and 5% derate, hold over both
corners.

Causes and changes
------------------

* **Exact table addend.** The RTL's ``length - sum - carry`` came out of
  ``alumacc`` as two chained ``$alu`` cells (length less the sum, then
  less the carry), not one ``$macc``. Each took the default Brent-Kung
  carries, and ABC, at ``-D 600``, mapped the carries as a ripple of MAJ
  cells (ten on R50's path of 24 levels and 714 ps of cells, nine in a row
  in the unit alone below).
  Neither ``share`` nor the drain's own adder is on the path. We timed the
  exact table alone, synthesized with the flow's recipe, ideal clock, no
  wires:

  .. list-table::
     :header-rows: 1

     * - carries
       - addend slack
       - worst of the unit
       - unit area
     * - Brent-Kung (as R50)
       - +37.9 ps
       - +37.9 ps
       - 1,547.5 um2
     * - ``synth -arith_tree``
       - +42.9 ps
       - +42.9 ps
       - 1,569.2 um2
     * - Kogge-Stone
       - +87.3 ps
       - +58.1 ps
       - 1,567.0 um2
     * - Kogge-Stone and ``-arith_tree``
       - +75.7 ps
       - +61.2 ps
       - 1,596.3 um2
     * - Sklansky
       - +51.9 ps
       - +38.6 ps
       - 1,547.6 um2
     * - Han-Carlson
       - +84.6 ps
       - +39.4 ps
       - 1,546.9 um2

  The top's synthesis now takes ``synth -extra-map`` of yosys's
  Kogge-Stone carries (``synth_extra_maps`` in ``flow/policer/setup.tcl``).
  ``flow/stages/synth.tcl`` passes the option only where a level sets it.
  The row's ``1_synth.v`` came out byte-identical to the signed-off one, so
  nothing after the row's synthesis ran again. The top's cell area after
  synthesis is 4,005.8 um2, 31.5 um2 more than R50's.
* **Gather of rows 0 and 1.** R51's region (commit cf16b84) with the
  compare joined: the gather registers' and gate's inputs followed back
  through the logic to a register, macro or port (213 cells for pair 0,
  205 for pair 1, 34 um2 each), held with the registers in a 24 um wide
  box that fills the channel under the two rows. Run R60 has it, R61 not.
* **State SRAM clock.** The ten SRAM clock pins that a gate drives alone
  take the kit's ICGx3 in LVT (``flow/policer/clock.tcl``), as the row's
  bank gates do. The tree brings them to its one target as before. No
  useful skew is added. With ICGx1, the state macros' read gate was moved
  up onto its column root (13 loads, 95.5 ps routed against 59.9 ps
  estimated). With ICGx3 it stays on its feed buffer with three pad
  buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - R50
     - R60 (all three)
     - R61 (no gather region)
   * - placement (ideal clocks)
     - WNS / TNS
     - -17.6 / -65.4
     - -4.6 / -16.9
     - +0.1 / 0
   * - placement
     - cells
     - 29,539
     - 29,887
     - 29,433
   * - tree, before repair
     - WNS / TNS, hold
     - -152.1 / -13,025.6, -68.5
     - -299.0 / -11,368.7, -78.5
     - -141.0 / -14,539.1, -72.7
   * - tree
     - WNS / TNS, hold
     - -29.0 / -487.4, +3.4
     - +13.5 / 0, +1.4
     - +13.9 / 0, +8.3
   * - global route, before repair
     - WNS / TNS, hold
     - -56.0 / -2,390.4, -27.6
     - -41.1 / -526.6, -24.1
     - -35.3 / -167.2, -8.1
   * - global route
     - WNS / TNS
     - -41.5 / -1,390.7
     - -52.5 / -120.5
     - -8.0 / -13.2
   * - global route
     - hold (TNS)
     - +1.0 (0)
     - -4.0 (-4.0)
     - +9.6 (0)
   * - global route
     - overflow
     - 0
     - 0
     - 0
   * - global route
     - cells, utilization
     - 39,021, 31.7%
     - 38,837, 31.6%
     - 38,288, 31.3%

Worst endpoint of each group, timed on each database with its stage's
parasitics (placement and tree estimated, global route from the route):

.. list-table::
   :header-rows: 1

   * - group
     - R50 grt
     - R60 grt
     - R61 place
     - R61 tree
     - R61 grt
   * - addend (``byte_addend_s6``)
     - -35.1
     - +13.9
     - +2.6
     - +20.9
     - +10.6
   * - gather (``gather_*_level_s12``)
     - -41.5
     - +13.0
     - +6.6
     - +13.9
     - +14.2
   * - state read (``decoded_s3``)
     - -37.7
     - +17.2
     - +35.3
     - +19.6
     - +3.2
   * - encoders (``g_encode``)
     - -32.3
     - +3.1
     - +3.2
     - +19.6
     - +6.7
   * - state macros' inputs
     - +3.8
     - -52.5
     - +49.0
     - +23.8
     - -8.0

* Addend (R61): ``byte_drain[0]`` to ``byte_addend_s6[21]`` is 16 logic
  cells and two buffers, 657 ps after the register's output against 714 ps
  in R50, and many of its cells are still RVT.
* Gather (R61): row 3's ``res_pkt_level[1]`` to ``gather_pkt_level_s12[25]``,
  twelve cells, +14.2 ps. Rows 0 and 1 are no longer among the worst.
* State read (R61): ``rclk`` of state way 0 at 596.4 ps (606.8 in R50),
  the gate 62.1 ps at 110 ps of slew (148.5 ps at 315 ps in R50). The
  decode still reaches the register through an AND2 that drives 26.2 fF
  (154 ps in the next cell), so the strip is still crossed.
* The worst three endpoints of R61 at global route are the state macros'
  write data, ``u_state_way0.u_macro/wdata_in[58]`` -8.0 ps and
  ``u_state_way1.u_macro`` -5.2 ps from the encoders, and
  ``valid_s5[1]`` +3.1 ps. The write clock came at 524 ps, 33 ps before the
  target, with the ICGx3, and the encoder register drives 26.2 fF at 223 ps
  of slew through six RVT XNOR cells. At the tree they were the gather
  registers of rows 2 and 3 (+13.9 to +15.5 ps), at placement
  ``byte_drain_s6[22]`` +0.1 ps, ``meta_s4[30]`` +0.6 ps and
  ``free_byte_sum_s4[37]`` +0.7 ps.

The gather region with its compare (R60) holds the compare in the channel
and its own group gains, but the exact table's late stages still moved
east (``target_level_s6`` to x = 205 um against 177 um in R61, the
encoders to 199 um against 171 um), and the write-back into the state
macros missed by 52.5 ps as in R51. The region is taken out again (commit
8f5776d). R61 is the flow as it stands.

R62 and R63: the write clock gates left as ICGx1
------------------------------------------------

Two more runs rebuilt the tree and global route with the state macros'
two write clock gates left as ICGx1 (the read gates and the single-clock
SRAMs' gates still ICGx3), R62 on R61's placement and R63 on R60's. Both
are worse than R61, and neither is kept in the flow.

.. list-table::
   :header-rows: 1

   * - run
     - tree WNS / TNS, hold
     - global route WNS / TNS
     - hold
     - cells
     - worst endpoint at global route
   * - R61
     - +13.9 / 0, +8.3
     - -8.0 / -13.2
     - +9.6
     - 38,288
     - ``u_state_way0.u_macro/wdata_in[58]``
   * - R62
     - +13.6 / 0, +8.3
     - -10.8 / -10.8
     - -1.0
     - 38,308
     - ``decoded_s3[56]``
   * - R63
     - +13.5 / 0, +1.3
     - -30.9 / -78.2
     - -3.4
     - 38,730
     - ``u_state_way1.u_macro`` (write data)

In R62 the write data gained (the state macros' inputs +1.1 ps), but the
read into ``decoded_s3`` lost 14 ps and hold ended at -1.0 ps. As in R52,
a change at two pins moved other gates' pad counts, so a tree change of
this size is judged only by a run.

What failed or went unchecked
-----------------------------

* No run was routed in detail, and no sign-off, timing ECO or repair stage
  ran on them.
* The timings of the exact table alone and of the whole netlist are on
  unplaced cells with ideal clocks; they compare carries only.
* The clock insertion and skew limits were not measured.
* Every ``make`` of the top ran the row's repair stage again: the stage
  copies the swap database to ``8_eco.odb`` with its date, so that it is
  older than its own hash file. The stage found nothing to repair and
  left ``8_eco.odb`` byte-identical, and nothing after it ran again.
