R50: the top on the re-shaped row
=================================

R50 built the top from the RTL after the freeze (centre registers, gated
SRAMs, eleven top chains) on the re-shaped, signed-off row of R32, with
the outline and the first designed clock tree of R42 (commit ee69790;
the flow through detailed route is the same at 5616d82). Every stage ran
on 8 threads, detailed route on 10.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - hold
     - overflow
     - notes
   * - placement
     - -17.6 ps
     - n/r
     - 1 (M6, placement's route)
     - 29,539 cells, 7,166 flops, 26.7% of the die less the rows
   * - clock tree, before repair
     - -152.1 ps
     - -68.5 ps
     -
     - target 554.9 ps at SS; 719 buffers in 3 nets, 88 hold buffers
   * - clock tree, after repair
     - -29.0 ps
     - +3.4 ps
     -
     - worst: ``u_exact_table.length_s5[7]`` to ``byte_addend_s6[23]``
   * - global route, after repair
     - -41.5 ps
     - +1.0 ps
     - 0
     - 1,681 hold buffers; 39,021 cells, 31.7%
   * - detailed route
     - n/r
     - n/r
     - 0 violations
     - 1 h 46 min, peak 21.0 GB; the stage then stopped (below)

The tree stage's latency report read 308.3 ps at the key SRAMs' clock
pins and 539.1 ps at the verdict registers (230.8 ps, SS, estimated
wires). The SRAM pins sit alone behind their gates and came early.

At global route the worst paths are row 0's outputs into the gather
registers of rows 0 and 1 (-41.5 ps at ``gather_byte_level_s12[2]``),
the exact table's state read into ``decoded_s3`` (-37.7 ps) and its
update from ``byte_drain`` and ``length_s5`` into ``byte_addend_s6``
(-35.1 ps). Placement put the gather registers of rows 0 and 1 as far
east as 263 um, far from row 0's pins near 70 um.

The route stage's stop
----------------------

Detailed route ended with 0 violations after seven passes (15,701, 2,812,
2,011, 58, 7, 7, 0). The stage then extracted the wires and read the
SPEF back, and the project's annotation check stopped it::

    [WARNING STA-1652] build/policer/8_route.spef line 86658, pin clock_gate_pad9848:10 not found.
    Error: route.tcl, 32 build/policer/8_route.spef leaves drivers without parasitics: clock_gate_feed_39707/Y clock_gate_pad9747/Y ...

The warning came 1,001 times. The tree stage's pad buffers are made by
``insert_buffer -buffer_name clock_gate_pad -net_name clock_gate_pad``,
which numbers buffers and nets from one counter each, so that a net and
another buffer took the same name (net ``clock_gate_pad9750`` joins
``clock_gate_pad9771/Y`` to a gate, while buffer ``clock_gate_pad9750``
drives net ``clock_gate_pad9729``). The SPEF reader then read the
net's internal nodes (``clock_gate_pad9750:10``) as pins of that buffer
and left the net without parasitics. We read R50's SPEF onto its
global-route database in a session of its own and saw the same warnings,
with buffer and net of one name found in the database.

The fix (e6a7fc7) gives every net that the top's tree makes a name of its
own (``_net``). The row's procs already name buffers and nets apart.

The stage had written the routed database before the check, and make
deleted it as the target of a failed stage, so the clean route was lost.
Writing the database under another name until the check passes would
keep it, but ``flow/stages/route.tcl`` is an input of the row's stages
too, and changing it would send the signed-off row through routing and
sign-off again. That change waits for the row's next rebuild.

What was not reached
--------------------

The timing ECO, the repair stage, the final stage, the GDS, the sign-off
run and the project's own checks did not run on R50. The top has no
figure of routed timing, IR drop, clock insertion or skew on the new
outline.

R58: the fix through global route
---------------------------------

R58 rebuilt the tree stage and the global route from R50's placement
with the fix (commit e6a7fc7, 10 threads). Both ended at R50's figures:
tree -29.0 ps of setup and +3.4 ps of hold, global route -41.5 ps and
+1.0 ps with no overflow. In R50's global-route database 249 nets bore
the name of an instance; in R58's none do (a query of every net's name
against the instances). R58 was not routed in detail, since its route
(about 1 h 46 min) and the stages after it could not end within this
round.

R59: R58's detailed route, stopped
----------------------------------

R59 routed R58's global route in detail (commit 70eef09, 8 threads). Its
first three passes gave R50's counts (15,701, 2,812 and 2,011 violations).
It was stopped by hand after 1 h 29 min, in the fourth pass, when R61
(runs/r60_top_setup.rst) came out at -8.0 ps of setup at global route
against R58's -41.5 ps: both routes at once do not fit the machine's
memory, and R61 is the one routed next (R64).
