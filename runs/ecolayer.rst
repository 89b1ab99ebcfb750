EL1 to EL5: ECO nets on M6 despite the M2 to M5 setting
=======================================================

Both revisions' settings for the top set ``eco_signal_layers M2-M5``, so
that the nets which the ECO routes again stay off the M6 and M7 tracks
beside the nine long clock nets (HE21 lost about 4 ps at ``u_color``'s
register to two ECO nets on M6 beside a trunk net). In HE25 28 of the 150
new nets still had wire on M6 or M7, and in HE31 40 of 122. We found the
cause in the incremental global route, changed the ECO stage, and showed
the change on the global route alone. No detailed route of the top was
run.

Cause
-----

The stage set ``-signal M2-M5 -clock M4-M7`` before
``global_route -start_incremental``. The global router builds its grid up
to the top of both ranges, so M6 and M7 were in the grid, and inside the
grid a signal net's own range did not hold. In HE25's database 41 of the
150 new nets and 42 of the 122 rewired nets carry guides on M6. These are
whole runs of 1.1 to 55 um (median 3.4 um) between vias from M5, not pin
access (HE31: 50 nets, median 8.6 um). They are the longer nets of the
patch (half-perimeter median 8.4 um against 3.9 um for the rest) in the
exact table's logic at x 74 to 218 um, and none of them reaches a row.
The detailed router then followed those guides.

A smaller part comes from the detailed router, which leaves the guides
where it repairs and may use every layer up to the level's top (M7, as it
must read the base's guides). It also moves nets that the patch did not
touch.

We read HE25's and HE31's guides (``8_route.odb``) and wires
(``9_final.def``) against their start databases (EL1). Wire outside the
guides lies outside every guide of its net on its layer. The other nets
are the four pin stubs that the stage routes again in HE25, two nets of
HE31 that kept the base's guides, and nets that the detailed router
moved.

.. list-table::
   :header-rows: 1

   * - run, nets
     - count
     - guides above M5
     - nets with M6/M7 wire
     - M6/M7 wire (um)
     - of it outside guides (um)
   * - HE25, new
     - 150
     - 41
     - 28 (26 with M6 guides)
     - 101.7
     - 29.7
   * - HE25, rewired
     - 122
     - 42
     - 33 (29 with M6 guides)
     - 338.9 (29.8 before)
     - 112.6
   * - HE25, other nets whose wire changed
     - 241
     - 13 (the base's)
     - 62
     - 1129.2 (977.0 before)
     - 396.7
   * - HE31, new
     - 122
     - 23
     - 40 (23 with M6 guides)
     - 390.5
     - 57.3
   * - HE31, rewired
     - 182
     - 27
     - 37
     - 412.6 (344.6 before)
     - 49.2
   * - HE31, other nets whose wire changed
     - 132
     - 5 (the base's)
     - 35
     - 376.3 (329.1 before)
     - 100.1

Beside the long clock nets, the nets that came within one track of their
M6 and M7 wire in HE25 were ``_10903_`` (5.4 um), ``_02405_`` (3.7 um),
``eco_a_net_137`` (2.1 um) and ``_10759_`` (0.6 um), all on M6 guides,
and ``net5996`` (3.8 um more), which the detailed router moved. In HE31
it was ``eco_b_net_2`` (1.4 um), on M6 guides. The base already has
1588.4 um of other nets' wire within one track of the 1611.1 um of long
clock wire (140 nets, R118), and HE25 1596.2 um.

Replays
-------

Each replay ran a copy of the ECO stage in its own build, read-only on
the start database and the revision's logic file, and stopped after the
incremental global route to write the guides. None routes in detail.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - EL2
     - R118, the 122 nets that HE25 rewired moved to new nets, then the
       incremental global route alone, no timing (8 s each)
     - signal M2-M5 with clock M4-M7: 30 nets with M6 guides (619 um of
       2349 um). Clock M4-M6: 34. Signal M2-M6: 16, none on M7. A layer
       adjustment of 1.0 on M6 and M7, or obstructions over the die on
       them: no change. Clock held to M2-M5 as well: none (2660 um).
       Signal M2-M4: GRT-0029, the rows' pins are on M5
   * - EL3
     - HE25's stage as it was, on R118 with HE25's logic
     - guides of all 387 nets routed again equal to HE25's
   * - EL4
     - as EL3, both ranges held to M2-M5 in the one route
     - revision a aborted in ``GlobalRouter::removeWireUsage`` (a
       vector index assertion) at the end of the incremental route.
       Revision b ran through
   * - EL5
     - the committed stage, revision a on R118, revision b on HE25
     - a: 83 nets routed again in the second route, none above M5
       after it, the other 304 nets' guides equal to EL3's, the 83 nets'
       guides 1589 um before and 1869 um after, no congested guide.
       b: 52 nets (two of them had kept the base's guides), none above
       M5 after, the other 313 equal to HE31's, 2350 um before and after

Fix
---

``flow/stages/eco_function.tcl`` keeps its first incremental route as it
was. Then every net routed again whose guides reach above the ECO's range
is routed again alone, with both ranges held to the ECO's range, so that
the grid ends at M5. The router routes a net again only when its pins
move on the grid, so one pin of each net is disconnected across
``global_route -start_incremental`` and connected again before
``-end_incremental``. The stage stops if a guide above the range is left,
and after the detailed route it logs how many nets routed again have wire
above the range (on HE25's database with EL1's net list: 61 of 272 nets,
445.4 um).

Not run
-------

* No detailed route, extraction or sign-off of either revision with the
  fix. Whether the detailed route stays clean, and what the longer guides
  (18% more on revision a's 83 nets) do to the patch's timing, is not
  known. EL5's revision b started from HE25, not from a revision a made
  with the fix.
* The detailed router's own detours stay (HE25: 11.5 um on six nets
  routed again whose guides end at M5, and 396.7 um outside the guides
  of the other nets whose wire changed). A
  routing blockage on the free M6 and M7 tracks beside the long clock
  nets, held for the ECO's detailed route only, would cover them. It was
  not tried.
* Why the router uses M6 but not M7 for a net whose range ends at M5, and
  why EL4 aborted on revision a alone, were not traced in its source.
