Runs
====

One row for each run that decided something. Slack is setup at the slow
corner (SS, 0.8 ns, 24 ps uncertainty, 5% derate, ideal clocks before the
tree), in ps. Hold, overflow and DRC are given once the stage that
measures them has run; "n/r" means the run did not reach it. Area is the
standard-cell area without taps, in um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area
     - record
   * - R1
     - 61ec023
     - sketch_row
     - placement
     - -2.2
     - -3.7
     - n/r
     - 0
     - n/r
     - 1,497.6
     - R1 and R2: first placement of both levels
   * - R2
     - 61ec023
     - policer
     - placement
     - -74.2
     - -3,040.5
     - n/r
     - 707,898
     - n/r
     - 5,587.2
     - R1 and R2: first placement of both levels
   * - R3
     - 530cc84
     - sketch_row
     - placement
     - -5.8
     - -8.6
     - n/r
     - 28
     - n/r
     - 1,499.5
     - R3 to R7: cut rows, a taller strip and the coloring region
   * - R4
     - 680e3da, M7 straps
     - policer
     - placement
     - -193.9
     - -497.1
     - n/r
     - 325,267
     - n/r
     - 5,793.2
     - R3 to R7: cut rows, a taller strip and the coloring region
   * - R5
     - a57301f
     - policer
     - timing repair, stopped
     - -424.2 at repair start
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - R3 to R7: cut rows, a taller strip and the coloring region
   * - R6
     - 0639912
     - sketch_row
     - detailed route, GDS; sign-off stopped early
     - +78.7 (flow), -108.9 (sign-off)
     - 0 (flow)
     - -17.1 (flow, FF)
     - 0
     - 0 router markers
     - n/r
     - R6: the row from placement to GDS, a trial
   * - R7
     - 204208e, region trial
     - policer
     - timing repair; legalization failed
     - -46.0 after repair
     - -280.3 (end)
     - n/r
     - n/r
     - n/r
     - n/r
     - R3 to R7: cut rows, a taller strip and the coloring region
   * - R8
     - e0ea430 and the flow changes of R8
     - sketch_row
     - detailed route, GDS, abstracts; full sign-off FAIL
     - -142.7 (flow and sign-off)
     - -5,953.3
     - -2.5 (FF)
     - 0 (17 before the incremental route)
     - 0 router markers; DRC passes
     - 1,782.9
     - R8: the row from RTL to a routed GDS and its first full sign-off
   * - R9
     - e0ea430
     - policer
     - placement
     - -46.6
     - -247.7
     - n/r
     - 338,132
     - n/r
     - 5,852.2
     - R9 to R12: the coloring fix, and where the top's logic goes
   * - R10
     - e0ea430, density 0.30
     - policer
     - placement
     - -66.5
     - -364.8
     - n/r
     - 330,777
     - n/r
     - 5,838.3
     - R9 to R12: the coloring fix, and where the top's logic goes
   * - R11
     - 3e33399, density 0.25
     - policer
     - placement
     - -26.5
     - -86.0
     - n/r
     - 373,364
     - n/r
     - 6,124.5
     - R9 to R12: the coloring fix, and where the top's logic goes
   * - R12
     - 3e33399, density 0.20
     - policer
     - placement
     - -4.1
     - -10.2
     - n/r
     - 479,215
     - n/r
     - 6,600.5
     - R9 to R12: the coloring fix, and where the top's logic goes
   * - R14
     - 3e33399, on R12
     - policer
     - clock tree, trial
     - -1,725 (propagated clock, estimated)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - R14: a first clock tree at the top, a trial
   * - R15
     - 3e33399, density 0.25, scan order fixed
     - policer
     - placement
     - -7.0
     - -11.2
     - n/r
     - 0
     - n/r
     - 4,692.2
     - R15 and R16: the scan chain order and the strip's congestion
   * - R16
     - 3e33399, density 0.40, scan order fixed
     - policer
     - placement
     - -3.6
     - -3.6
     - n/r
     - 0
     - n/r
     - 4,668.4
     - R15 and R16: the scan chain order and the strip's congestion
   * - R17
     - eb281f4, no region
     - policer
     - placement
     - -71.5
     - -71.5
     - n/r
     - 0
     - n/r
     - 4,659.8
     - R17 to R19: the top placed within its aim, and its clock script
   * - R18
     - 800ae4b
     - policer
     - placement
     - +1.1
     - 0
     - n/r
     - 0
     - n/r
     - 4,663.3
     - R17 to R19: the top placed within its aim, and its clock script
   * - R20
     - eb281f4
     - sketch_row
     - detailed route, GDS, views; sign-off FAIL (slack only)
     - -6.1 (sign-off)
     - -10.3
     - +7.6 (FF)
     - 0
     - 0 router markers; DRC passes
     - 1,767.3
     - R20 and R22: the row routed with the column-stitched chains, and its timing ECO
   * - R22
     - R20 and the timing ECO stage
     - sketch_row
     - timing ECO, GDS, views; SIGNOFF PASS
     - +4.4 (sign-off)
     - 0
     - +7.6 (FF)
     - 0
     - DRC passes
     - 1,767.3
     - R20 and R22: the row routed with the column-stitched chains, and its timing ECO
   * - R21
     - 800ae4b, trial on R18 with the placed row's views
     - policer
     - clock tree; legalization failed
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - R21, R23 and R24: the top's clock tree and global route
   * - R23
     - 216047e, from R18
     - policer
     - global route
     - -189.7
     - n/r
     - -199.3 (flow, both corners)
     - 0
     - n/r
     - n/r
     - R21, R23 and R24: the top's clock tree and global route
   * - R24
     - 84d378c
     - policer
     - global route
     - -90.0
     - -7,030.1
     - -252.6 (flow, scan input)
     - 0
     - n/r
     - 5,846.7
     - R21, R23 and R24: the top's clock tree and global route
   * - R25
     - 9665281 (cones at 450 ps)
     - policer
     - global route
     - -46.3
     - -2,382.2
     - +3.0 (flow)
     - 0
     - n/r
     - n/r
     - R25 to R28: the top's clocks timed per corner, and its first route
   * - R26
     - 9665281
     - policer
     - detailed route (0 violations); stopped at the parasitics check
     - -33.5 (global route)
     - -629.1
     - -11.7 (flow)
     - 0
     - 0
     - 5,835.3
     - R25 to R28: the top's clocks timed per corner, and its first route
   * - R27
     - 0579016 without the far-sink buffers
     - policer
     - global route
     - -12.4
     - -37.1
     - -10.2 (flow)
     - 0
     - n/r
     - n/r
     - R25 to R28: the top's clocks timed per corner, and its first route
   * - R28
     - 0579016, c5faefa
     - policer
     - GDS
     - -41.5 (flow, extracted)
     - -527.8
     - -6.1 (flow, FF)
     - 0
     - 0
     - 5,829.0 (global route)
     - R25 to R28: the top's clocks timed per corner, and its first route
   * - R29
     - c644f13
     - policer
     - GDS, sign-off
     - -42.8 (flow, extracted)
     - -785.9
     - -9.7 (flow, FF)
     - 0
     - 0 (drc passes)
     - 5,895.0 (global route)
     - R29 and R30: the top's power grid, state machines kept, repair after routing
   * - R30
     - daf9d73, 28f9cae
     - policer
     - repair after routing (stopped)
     - n/r
     - n/r
     - +5.1 (estimated, FF)
     - 0
     - DRT-1231
     - n/r
     - R29 and R30: the top's power grid, state machines kept, repair after routing
   * - R31
     - f75d597
     - sketch_row
     - global route
     - -9.7
     - n/r
     - +5.9
     - 0
     - n/r
     - n/r
     - R31 and R32: the row reshaped, its pins re-planned, gated bank clocks
   * - R32
     - 169ed79, 65fb4c5
     - sketch_row
     - GDS, sign-off (SIGNOFF PASS)
     - +7.1 (sign-off)
     - 0
     - +8.6 (sign-off, FF)
     - 0
     - 0
     - 1,775.1
     - R31 and R32: the row reshaped, its pins re-planned, gated bank clocks
   * - R35
     - c2f8d50
     - policer (R29's route)
     - timing ECO without the clock network
     - -42.8
     - n/r
     - -9.7 (flow, FF)
     - 0
     - n/r
     - n/r
     - R35 to R39: the clock network kept out of the ECO, and a routed repair stage
   * - R36
     - c2f8d50
     - policer (R29's route)
     - repair trial, stopped
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - R35 to R39: the clock network kept out of the ECO, and a routed repair stage
   * - R37
     - d726453
     - policer (R29's route)
     - repair, first round
     - n/r
     - n/r
     - -1.6 (FF, func and shift)
     - 0
     - 0
     - n/r
     - R35 to R39: the clock network kept out of the ECO, and a routed repair stage
   * - R38
     - d726453
     - policer (R29's route)
     - repair, second round
     - -42.1
     - n/r
     - +10.4 (FF, func and shift)
     - 0
     - 0
     - n/r
     - R35 to R39: the clock network kept out of the ECO, and a routed repair stage
   * - R39
     - d726453
     - sketch_row (R22)
     - repair stage, nothing to repair
     - +4.4
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - n/r
     - R35 to R39: the clock network kept out of the ECO, and a routed repair stage
   * - R41
     - 6998ba0
     - policer (stand-in row)
     - placement
     - -33.6
     - -272.7
     - n/r
     - 1,160
     - n/r
     - n/r
     - R41 to R46: the top's outline for the re-shaped row and its clock tree
   * - R42
     - 8b10629
     - policer (stand-in row)
     - global route
     - -107.4
     - -2,127
     - -14.7
     - 0
     - n/r
     - n/r
     - R41 to R46: the top's outline for the re-shaped row and its clock tree
   * - R43
     - 8b10629
     - policer (stand-in row)
     - placement
     - -9.5
     - -18.2
     - n/r
     - 0
     - n/r
     - n/r
     - R41 to R46: the top's outline for the re-shaped row and its clock tree
   * - R44
     - d4694f4
     - policer (stand-in row)
     - global route
     - -56.3
     - -3,305
     - -11.7 (FF)
     - 0
     - n/r
     - n/r
     - R41 to R46: the top's outline for the re-shaped row and its clock tree
   * - R45
     - d4694f4
     - policer (stand-in row)
     - clock tree stage only
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - R41 to R46: the top's outline for the re-shaped row and its clock tree
   * - R46
     - d4694f4
     - policer
     - clock tree
     - -39.2
     - -814.3
     - +7.6
     - 1 (placement)
     - n/r
     - n/r
     - R41 to R46: the top's outline for the re-shaped row and its clock tree
   * - R50
     - ee69790
     - policer
     - detailed route (0 violations), then stopped on its parasitics check; database lost
     - -41.5 (global route)
     - -1,390.7
     - +1.0 (global route)
     - 0
     - 0 (router)
     - 6,092.3 (global route)
     - R50: the top on the re-shaped row
   * - R51
     - cf16b84
     - policer
     - global route
     - -126.3
     - -2,417.4
     - -8.9 (FF)
     - 0
     - n/r
     - n/r
     - R51 and R52: the top's worst paths at global route
   * - R52
     - 92cf186, 515def2
     - policer (R50's placement)
     - global route
     - -64.3
     - -2,330.3
     - -20.6 (FF)
     - 0
     - n/r
     - n/r
     - R51 and R52: the top's worst paths at global route
   * - R55
     - 7070106
     - sketch_row (R22), ECO (a)
     - ECO stage, sign-off subset
     - +4.6
     - n/r
     - +7.7
     - 0
     - 0
     - n/r
     - R55 to R57: ECO (a) on R22's row
   * - R56
     - e431b51
     - sketch_row (R22), ECO (a)
     - ECO stage, stopped in detailed route
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - R55 to R57: ECO (a) on R22's row
   * - R57
     - b79688c
     - sketch_row (R22), ECO (a)
     - ECO stage, sign-off subset
     - -27.2
     - n/r
     - +7.7
     - 0
     - 0
     - n/r
     - R55 to R57: ECO (a) on R22's row
   * - R58
     - e6a7fc7
     - policer (R50's placement)
     - global route
     - -41.5
     - n/r
     - +1.0
     - 0
     - n/r
     - 6,092.3 (global route)
     - R50: the top on the re-shaped row
   * - R59
     - 70eef09
     - policer (R58's global route)
     - detailed route, stopped by hand in its third pass
     - n/r
     - n/r
     - n/r
     - 0
     - 2,011 (third pass)
     - n/r
     - R50: the top on the re-shaped row
   * - R60
     - bbce60d
     - policer
     - global route
     - -52.5
     - -120.5
     - -4.0 (FF)
     - 0
     - n/r
     - n/r
     - R60 to R63: the top's setup misses of R50
   * - R61
     - 8f5776d
     - policer
     - global route
     - -8.0
     - -13.2
     - +9.6
     - 0
     - n/r
     - n/r
     - R60 to R63: the top's setup misses of R50
   * - R62
     - 8f5776d (write gates ICGx1)
     - policer (R61's placement)
     - global route
     - -10.8
     - -10.8
     - -1.0 (FF)
     - 0
     - n/r
     - n/r
     - R60 to R63: the top's setup misses of R50
   * - R63
     - bbce60d (write gates ICGx1)
     - policer (R60's placement)
     - global route
     - -30.9
     - -78.2
     - -3.4 (FF)
     - 0
     - n/r
     - n/r
     - R60 to R63: the top's setup misses of R50
   * - R64
     - 247e219 (flow of f9036c8)
     - policer (R61's global route)
     - detailed route, timing ECO, repair (stopped, round 2 taken by hand), final
     - -13.2
     - -70.4
     - -24.5 (FF, shift, repair's modes)
     - 0
     - 0 (router)
     - 5,980.3
     - R64 and R78: the top routed and signed off
   * - R65
     - 70eef09 (ECO a, first form)
     - sketch_row (R32), ECO (a)
     - ECO stage
     - +7.1
     - n/r
     - +8.3
     - 0
     - 0
     - n/r
     - R65 to R75: ECO (a) on the signed-off row
   * - R66
     - 01b572c
     - sketch_row (R32), ECO (a)
     - sign-off, SIGNOFF PASS (29)
     - +7.1
     - n/r
     - +8.3
     - 0
     - 0
     - n/r
     - R65 to R75: ECO (a) on the signed-off row
   * - R67
     - e8a9cb6
     - policer (R58), ECO (a)
     - plan only: 95 cells (180 in the first form)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - R65 to R75: ECO (a) on the signed-off row
   * - R71
     - abc5943
     - policer (R58), ECO (a)
     - ECO stage to placement, no routing
     - +2.3 (bit 23, estimated wires)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - R65 to R75: ECO (a) on the signed-off row
   * - R72
     - 6072f82
     - policer (R58), ECO (a)
     - ECO stage to placement, no routing
     - +28.4 (bit 23, estimated wires)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - R65 to R75: ECO (a) on the signed-off row
   * - R73
     - 6072f82
     - sketch_row (R32), ECO (a)
     - ECO stage
     - +5.2
     - n/r
     - +6.6
     - 0
     - 0
     - n/r
     - R65 to R75: ECO (a) on the signed-off row
   * - R75
     - 6072f82
     - sketch_row (R32), ECO (a)
     - sign-off, SIGNOFF PASS (30)
     - +5.2
     - n/r
     - +6.6
     - 0
     - 0
     - n/r
     - R65 to R75: ECO (a) on the signed-off row
   * - R76
     - 310f430
     - sketch_row (R32's databases)
     - whole sign-off, SIGNOFF PASS (27 passed, record written)
     - +7.1
     - n/r
     - +8.6
     - 0
     - 0
     - 1,775.1
     - R31 and R32: the row reshaped, its pins re-planned, gated bank clocks
   * - R77
     - e0cff4c
     - sketch_row (R32), ECO (a)
     - ECO stage in main's build (117 added, 66 swept, 28 to SLVT)
     - n/r
     - n/r
     - n/r
     - 0
     - 0 (router)
     - n/r
     - R65 to R75: ECO (a) on the signed-off row
   * - R78
     - e0cff4c
     - policer (R64)
     - whole sign-off, SIGNOFF FAIL (24 passed; failed clocks, electrical; open ir, slack, goals)
     - -13.2
     - -70.4
     - -11.5 (FF, shift)
     - 0
     - 0
     - 5,980.3
     - R64 and R78: the top routed and signed off
   * - R79
     - e0cff4c
     - sketch_row (R77), ECO (a)
     - whole sign-off, SIGNOFF PASS (30 passed)
     - n/r
     - n/r
     - n/r
     - 0
     - 0
     - n/r
     - R65 to R75: ECO (a) on the signed-off row
   * - R80
     - e0cff4c
     - both levels (R76, R78)
     - own checks: flat timing, clocks, SLVT share, utilization, scan shift
     - -66.6 (flat)
     - -193.6 (flat)
     - -7.3 (FF, shift, flat)
     - n/r
     - n/r
     - n/r
     - R64 and R78: the top routed and signed off
   * - R81
     - e0cff4c
     - both levels (R64, R32)
     - make handoff: GDS, LEF, Liberty and SPEF per corner, netlists, DEF, SDC per mode
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - R64 and R78: the top routed and signed off
   * - R83
     - 4392bca
     - policer (R64), ECO (a)
     - plan only against R64's final database
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - R65 to R75: ECO (a) on the signed-off row
   * - R82
     - d3d43ff
     - policer (R64)
     - whole sign-off, SIGNOFF OPEN (26 passed; open ir, slack, electrical, goals)
     - -13.2
     - -70.4
     - -11.5 (FF, shift)
     - 0
     - 0
     - 5,980.3
     - R64 and R78: the top routed and signed off
   * - R84
     - a8054f3
     - policer (R64, R81's views)
     - the slow timing view's clock tree paths read again; cause in the tool
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - R84: the slow view's clock tree path
   * - R85
     - cb2b749 (earlier states)
     - policer (R64)
     - repair stage, five starts: stopped on RSZ-3009, RSZ-3006, by hand, on setup -33.0 ps, on a partly annotated SPEF
     - -33.0 (one start)
     - n/r
     - +2.4 (FF, shift)
     - 0
     - 0
     - n/r
     - R85 to R89: the top's repair timed as the modes read it
   * - R86
     - cb2b749 (tree stage as f9036c8 with the gather gates one step late)
     - policer
     - global route
     - -20.4
     - -53.7
     - +2.0
     - 0
     - n/r
     - n/r
     - R85 to R89: the top's repair timed as the modes read it
   * - R87
     - cb2b749 (trunk buffers 75 um apart)
     - policer
     - global route, stopped in its hold repair
     - -13.7
     - -163.8
     - -15.0 (before repair)
     - 0
     - n/r
     - n/r
     - R85 to R89: the top's repair timed as the modes read it
   * - R88
     - cb2b749
     - policer (R64)
     - repair after routing, final, GDS; every mode and corner met in the flow
     - +4.0
     - 0
     - +2.4 (FF, shift)
     - 0
     - 0
     - n/r
     - R85 to R89: the top's repair timed as the modes read it
   * - R89
     - cb2b749 (grid of the IR estimate, 3de24e2 and a168346)
     - policer
     - global route
     - -61.2
     - -2,350.3
     - -2.7
     - 0
     - n/r
     - n/r
     - Top IR drop at the strip's macros: grid estimate
   * - R90
     - cb2b749
     - policer (R88)
     - whole sign-off, --record; SIGNOFF FAIL only on three pending rows with nothing under them
     - +4.0
     - 0
     - +7.7
     - 0
     - 0
     - 5,991.9
     - R85 to R89: the top's repair timed as the modes read it
   * - R91
     - 6e25e9f
     - policer (R88)
     - whole sign-off, SIGNOFF OPEN (28 passed; open ir, goals)
     - +4.0
     - 0
     - +7.7
     - 0
     - 0
     - 5,991.9
     - R85 to R89: the top's repair timed as the modes read it
   * - R92
     - 6e25e9f
     - policer (R90's folder), sketch_row (R76's)
     - the project's own checks: flat setup -66.2 ps at SS, flat hold met, clk insertion 634.1 ps, top skew 76.9 ps, scan shift passes
     - -66.2 (flat)
     - -66.2 (flat)
     - +7.7 (flat, FF)
     - n/r
     - n/r
     - n/r
     - R85 to R89: the top's repair timed as the modes read it
   * - R93
     - this commit (repair settings), ac771a2 (tree)
     - policer (R64)
     - repair after routing with two repeaters on row 3's op_sweep net, final, GDS
     - +4.0
     - 0
     - +2.4 (FF, shift)
     - 0
     - 0
     - n/r
     - R85 to R89: the top's repair timed as the modes read it
   * - R94
     - ac771a2
     - policer (R93)
     - whole sign-off, SIGNOFF OPEN (28 passed; open ir, goals)
     - +4.0
     - 0
     - +7.7
     - 0
     - 0
     - 5,992.2
     - R85 to R89: the top's repair timed as the modes read it
   * - R95
     - ac771a2
     - policer (R94's folder), sketch_row (R76's)
     - flat timing: setup -16.3 ps at SS at one endpoint, hold met
     - -16.3 (flat)
     - -16.3 (flat)
     - +7.7 (flat, FF)
     - n/r
     - n/r
     - n/r
     - R85 to R89: the top's repair timed as the modes read it
   * - R96
     - uncommitted (every op input of row 3)
     - policer (R64)
     - repair, lost in its route when a second make restarted the stage in the same build
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - R85 to R89: the top's repair timed as the modes read it
   * - R97
     - 06c94aa (R89's databases to global route)
     - policer
     - detailed route on the grid of the IR estimate: 0 violations after nine passes; flavour swaps (741 cells)
     - -57.9 (routed), -0.5 (swaps)
     - -1,515.0, -1.0
     - -8.8 (FF)
     - 0
     - 0 (router)
     - n/r
     - R97 to R99: the top on the grid of the IR estimate
   * - R98
     - 67087bd with the repair settings naming every op input of row 3 (not committed)
     - policer (R64)
     - repair after routing, final; every mode and corner met in the flow
     - +3.5
     - 0
     - +2.1 (FF)
     - 0
     - n/r
     - n/r
     - R97 to R99: the top on the grid of the IR estimate
   * - R99
     - same as R98
     - policer (R98), sketch_row (R76's folder)
     - sign-off's timing group alone (SIGNOFF PARTIAL, 8 passed); flat timing: setup -12.6 ps at one endpoint, clk insertion 633.9 ps, top skew 78.7 ps
     - +3.5, -12.6 (flat)
     - 0, -12.9 (flat)
     - +11.3, +21.7 (flat, SS)
     - n/r
     - n/r
     - n/r
     - R97 to R99: the top on the grid of the IR estimate
   * - R97 (repair)
     - a03ea12 (no named repeaters), 10 threads
     - policer (R97's 8_swap)
     - repair after routing: stopped after two rounds on setup -0.8 ps and one slew pin (331.4 ps) that it cannot mend; a first start with R93's repeaters read -71.4 ps at row 3's op_sweep and was stopped
     - -0.8
     - -0.8
     - +5.4 (FF, shift)
     - 0
     - n/r
     - n/r
     - R97 to R99: the top on the grid of the IR estimate
   * - R100
     - a03ea12
     - policer (R97's second repair round, finished by hand)
     - sign-off's timing and layout groups: SIGNOFF FAIL on setup and one slew pin; flat -72.0 ps, clk insertion 620.0 ps, top skew 69.0 ps
     - -9.5, -72.0 (flat)
     - -135.6
     - +12.0
     - 0
     - n/r
     - 6,007.2
     - R97 to R99: the top on the grid of the IR estimate
   * - R101
     - a03ea12
     - policer (as R100), with R76's row sign-off run in the build
     - sign-off's layout group: IR 2.11% VDD, 2.06% VSS at 306.0 mW (IR passes; R100 without the row's run counted the rows at 0 W, 72.9 mW)
     - n/r
     - n/r
     - n/r
     - 0
     - n/r
     - 6,007.2
     - R97 to R99: the top on the grid of the IR estimate
   * - R102
     - 995460d
     - policer (R97's route, swaps made again)
     - repair after routing with spare hold cells (target 10 ps, a cell taken as 45 ps): 29 hold cells out, 149 hold buffers, 99 long-net buffers; every view met after two rounds
     - +7.3
     - 0
     - +3.6 (FF, shift)
     - 0
     - 0
     - n/r
     - R102 to R107: spare hold cells and a row output's long net
   * - R103
     - 995460d
     - policer (R102), R76's row run in the build
     - whole sign-off: SIGNOFF FAIL, 25 passed; setup -1.3 ps at three descriptor registers, the pending slew row empty, levels (the row's GDS streamed again)
     - -1.3
     - -2.5
     - +9.0
     - 0
     - 0
     - 6,004.3
     - R102 to R107: spare hold cells and a row output's long net
   * - R104
     - bb8db02
     - policer (R97's route)
     - repair with a 20 ps target, stopped by hand in round 1 (three registers kept their cells at 58.2 to 59.0 ps of hold)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - R102 to R107: spare hold cells and a row output's long net
   * - R106
     - 8046a9c
     - policer (R97's route, swaps made again), 10 threads
     - repair with a 20 ps target and a 40 ps cell: 43 hold cells out, 149 hold buffers, 99 long-net buffers; every view met after two rounds
     - +7.3
     - 0
     - +3.6 (FF, shift)
     - 0
     - 0
     - n/r
     - R102 to R107: spare hold cells and a row output's long net
   * - R107
     - 8046a9c
     - policer (R106), R76's row run in the build
     - whole sign-off, figures recorded: SIGNOFF FAIL, 26 passed (two pending rows with nothing under them, die area goal open); IR 2.11% / 2.06% at 306.0 mW; own checks: flat -75.6 ps, clk insertion 622.5 ps, top skew 69.2 ps
     - +7.3, -75.6 (flat)
     - 0
     - +9.0
     - 0
     - 0
     - 6,002.9
     - R102 to R107: spare hold cells and a row output's long net
   * - R108
     - 429988d (row views of the merged HM change)
     - policer (R106), row views written again by the abstract stage
     - sign-off's timing group with the corrected row views: setup -75.8 ps at u_row3/op_sweep, 2 endpoints
     - -75.8
     - -91.0
     - n/r
     - n/r
     - n/r
     - 6,002.9
     - R102 to R107: spare hold cells and a row output's long net
   * - R109
     - 8046a9c with e204846's pending list
     - policer (R106), R76's row run in the build
     - whole sign-off, figures recorded: SIGNOFF OPEN, 28 passed, open goals (die area)
     - +7.3
     - 0
     - +9.0
     - 0
     - 0
     - 6,002.9
     - R102 to R107: spare hold cells and a row output's long net
   * - R110
     - 429988d
     - both levels (R106's top, R32's row, the row views of R108)
     - make handoff: every view of both levels in 21 min; the row's Liberty with its own port tables
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - R102 to R107: spare hold cells and a row output's long net
   * - HC10
     - ba140eb (h_clock3 series)
     - policer (R97's tree database), global route stage only, 2 threads
     - the nine long clock nets routed alone on M6/M7 (HC6 to HC9 the steps before it): insertion 519.3 ps at global route against 595.7, top spread 53.7 ps
     - -6.4
     - -7.6
     - +8.0 (FF)
     - 0
     - n/r
     - n/r
     - HC6 to HC12: the top's long clock nets on M6 and M7
   * - HC12
     - 435230c (h_clock3 series)
     - policer (R97's placement), tree and global route stages as committed
     - the tree stage's lines equal R97's; global route as HC10; a shortened detailed route stopped with nothing written
     - -6.4
     - -7.6
     - +8.0 (FF)
     - 0
     - n/r
     - n/r
     - HC6 to HC12: the top's long clock nets on M6 and M7
   * - R111
     - 5c9ce84, befe4f3 from the detailed route
     - policer (R106's placement), the corrected row views, long clock nets on M6/M7
     - tree and global route stages (-11.8 ps); detailed route, 0 violations in 2 h 27 min, nine long nets still on M6/M7; repair stage stopped at setup -7.8 ps at ``u_row3/op_valid``, no SLVT twin left
     - -7.8
     - -7.8
     - +3.7 (FF, shift)
     - 0
     - 0
     - 5,972.6
     - R111 to R116: the top against the corrected row views
   * - R112
     - befe4f3
     - policer, R111's second repair round taken on by hand
     - whole sign-off: SIGNOFF FAIL on setup (op_valid), port skew 45.2 ps, levels (row's GDS streamed again) and record (rows' power left out); flat check: setup -6.9 ps, clk insertion 550.4 ps, top skew 76.7 ps
     - -7.8
     - -7.8
     - +12.0 (FF)
     - 0
     - pass
     - 5,972.6
     - R111 to R116: the top against the corrected row views
   * - HC17
     - 4b8e043 (h_clock4 series)
     - policer (R111's placement), the tree stage's balance
     - tree and global route stages: top spread 27.2 ps at global route (R111 53.7), insertion 522.1 ps
     - +2.2
     - n/r
     - +7.5 (FF)
     - 0
     - n/r
     - 6,084.9
     - runs/top_clock_spread.rst
   * - R113
     - c35d646
     - policer, HC17's global route
     - detailed route stopped in its second iteration (20,995 violations after the first), nothing written
     - n/r
     - n/r
     - n/r
     - 0
     - n/r
     - 6,084.9
     - R111 to R116: the top against the corrected row views
   * - R114
     - befe4f3
     - sketch_row from a clean checkout
     - final and GDS: 1_synth.v, 5_place.def and 9_final.def byte-identical to R32's; sign-off not run
     - +7.1
     - n/r
     - +8.6 (FF)
     - n/r
     - n/r
     - as R32
     - R111 to R116: the top against the corrected row views
   * - R116
     - befe4f3
     - policer, R112's database with the row's GDS that R76 judged put back
     - whole sign-off: SIGNOFF FAIL, 27 passed, on setup (-7.8 ps at ``u_row3/op_valid``) and port skew (45.2 ps); IR 2.10% / 2.05% at 305.91 mW; die area open
     - -7.8
     - -7.8
     - +12.0 (FF)
     - 0
     - pass
     - 5,972.6
     - R111 to R116: the top against the corrected row views
   * - R115
     - eb6f76d
     - policer from synthesis (row bus registers kept, HC17's tree balance), R32's row
     - tree stage: setup +16.6 ps, hold +8.8 ps; global route -16.8 ps (``free_pkt_rate[4]`` into the exact table's free sum), overflow 0; detailed route 0 violations (2 h 49 min, 10 threads); swaps -10.9 ps; repair in one round: every mode and corner met in the flow's views
     - +7.5
     - 0
     - +5.7 (FF)
     - 0
     - pass (R117)
     - 6,234.2 (sign-off)
     - R111 to R116: the top against the corrected row views; R115 to R119: the top with the row bus's registers kept
   * - R117
     - eb6f76d
     - policer, R115's final databases
     - whole sign-off: SIGNOFF OPEN, 28 passed, only the die area goal open; port skew 17.9 ps; IR 2.11% / 2.05% at 310.8 mW; own flat check: timing met, clk insertion 596.0 ps and top skew 52.5 ps at SS miss (the second gather gate's useful skew buffer)
     - +7.5
     - 0
     - +6.5 (FF)
     - 0
     - pass
     - 6,234.2 (sign-off)
     - R115 to R119: the top with the row bus's registers kept
   * - R118
     - cb72546
     - policer, R115's route and swaps, the repair stage again with useful skew on the gather gate of rows 0 and 1 alone
     - repair in one round: 61 hold buffers, 59 long-net buffers, 1 useful skew buffer, every mode and corner met in the flow's views
     - +7.5
     - 0
     - +8.5 (FF)
     - 0
     - pass (R119)
     - 6,233.9 (sign-off)
     - R115 to R119: the top with the row bus's registers kept
   * - R119
     - cb72546
     - policer, R118's final databases
     - whole sign-off: SIGNOFF OPEN, 28 passed, only the die area goal open; port skew 17.8 ps; IR 2.11% / 2.05% at 310.8 mW; own flat check: every item met (setup +7.1 ps, hold +4.9 ps, clk insertion 589.4 ps, top skew 36.6 ps, 57.6 ps across the levels)
     - +7.5
     - 0
     - +6.3 (FF)
     - 0
     - pass
     - 6,233.9 (sign-off)
     - R115 to R119: the top with the row bus's registers kept
   * - R120
     - cb72546
     - both levels, R118's top and R32's row
     - ``make THREADS=4 handoff``: every view of both levels in 19 min, the top's GDS the one R119 judged
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - R115 to R119: the top with the row bus's registers kept
   * - R121
     - 8ed8c19
     - policer, from R115's floorplan with placement and tree on one thread
     - global placement gives R115's database again; placement and tree give another (as DP5, DP6); global route: overflow 0, setup -22.5 ps, hold -1.6 ps (R115 -16.8 and +7.0). Routed again to 0 violations in nine passes (3 h 29 min); swaps 506 cells; the repair stage missed func SS setup by 1.6 ps and stopped, then met every view in one round with the RVT useful skew buffer (33642d4): setup +4.1 ps, hold +5.4 ps
     - +4.1
     - 0.0
     - +5.4
     - 0
     - 0
     - n/r
     - R121 and R124: the top that main builds
   * - R122
     - d4be3b3, 21b7aad
     - both levels, ``make -j2 signoff`` from a fresh clone
     - stopped twice: the top's floorplan without the row's timing views (21b7aad mends the Makefile), then by hand after the row's tree stage gave a database other than R32's (4,594 cells mirrored against 4,595)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - R122: a clean make signoff, and the thread count of the mirroring
   * - DP1 to DP6
     - 8ed8c19's stage scripts
     - both levels, single stages on copies of R115's databases
     - ``optimize_mirroring`` on several threads is not repeatable (row tree stage on 4 threads R32's in 1 of 3 runs, on one thread 4 of 4); the top's placement and tree on one thread are not R115's; its global placement on 6 threads is
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - R122: a clean make signoff, and the thread count of the mirroring
   * - AP1 to AP5
     - 8ed8c19's stage scripts
     - both levels, the tree and placement stages by hand with address randomization off
     - the row's tree stage gives R32's database in 3 of 3 runs; the top's placement and tree give R121's
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - R122: a clean make signoff, and the thread count of the mirroring (R123, AP and EP probes)
   * - EP1 to EP25
     - bf75a65 to a4bfac0
     - both levels, the mirroring stages under make, by hand, and through a launcher with a fixed environment
     - the mirroring follows the session's environment as well: under make the row's tree stage mirrored 4,594 cells, by hand 4,595; one fixed environment repeated in any checkout (EP7 to EP10); ``LANG=C.UTF-8``, with ``TZ=UTC`` for the top's tree stage, gives R32's row and R121's top up to global route (a4bfac0)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - R122: a clean make signoff, and the thread count of the mirroring (R123, AP and EP probes)
   * - EL1 to EL5
     - f905d06
     - policer, the ECO stage's incremental global route replayed on copies of R118, HE25 and HE31
     - the ECO nets' M6 wires come from the incremental global route, whose grid reached M7 through the clock range; a second route of those nets alone on a grid held to M2 to M5 leaves none above M5 (83 nets in revision a, 52 in b); no detailed route run
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - EL1 to EL5: ECO nets on M6 despite the M2 to M5 setting
   * - R123
     - eca5c5a, then 7cdcd89
     - both levels, ``make -j2 signoff`` from a fresh clone with an empty folder (fourth try; the first three at 59daf16, bf75a65 and a4bfac0 stopped at the row's tree stage or on the launcher), in two parts
     - first part (eca5c5a, 1 h 37 min): R32's row through its GDS and views and R121's top through global route, stopped by hand at the top's detailed route; second part (resumed at 7cdcd89, 4 h 9 min): the top's route, swaps, repair and final database byte for byte R121's, both sign-offs with R76's and R124's verdicts and figures, the project's checks as on R124 (the two listed misses), scan shift passes at both levels
     - +4.1
     - 0.0
     - +4.6
     - 0
     - 0
     - n/r
     - R122: a clean make signoff, and the thread count of the mirroring (R123, AP and EP probes)
   * - R124
     - 33642d4
     - policer, sign-off of R121 (``signoff run``, 17 min)
     - ``SIGNOFF OPEN``, 29 passed, only the die area goal open: setup +4.1 ps, hold +4.6 ps, port skew 22.4 ps, IR 2.11% at 310.8 mW; own flat check met but ``clk`` insertion, 597.2 ps at row 1's flops against 595
     - +4.1
     - 0.0
     - +4.6
     - n/r
     - 0
     - n/r
     - R121 and R124: the top that main builds
   * - R125
     - 2d8c419
     - both, ``make THREADS=1 handoff`` on R121 and R32 (28 min)
     - 13 views a level; the top's GDS is R124's judged file, the row's R32's; ``SHA256SUMS`` checks
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - R121 and R124: the top that main builds (R125)
   * - CK1 to CK5
     - 7cdcd89, and a patch of the top's tree stage (not in main's flow)
     - policer, timing of R121's tree, global route and final databases (CK1); the tree and global route stages with the patch on copies of R121's placement (CK2 to CK5)
     - row 1's clock pin is late by the tree stage's BUFx2 pad (14.5 ps) and its slow edge (6.0 ps); with strong row pads and one more pad where a column root lands nearer (CK4), row 1's latest register is 6.7 ps earlier at global route, setup -5.9 ps, hold +9.2 ps; not routed
     - -5.9
     - -36.4
     - +9.2
     - 0
     - n/r
     - 6,201.2
     - CK1 to CK5: the late clock pin of row 1
   * - FR1 to FR7
     - b3a30d0 to 19664f6
     - both, ``signoff run --only`` function stages with the FLUSH test: on the register file before b3a30d0 (FR1), the bench before f328783 (FR2), the model before d7cd3a4 (FR3), then the base and both revisions (FR4 to FR7)
     - FR1 fails both registers runs (STATUS 0x4 during the clear), FR2 passes (the old bench missed it), FR3 fails on the old model; FR4 to FR7 pass with R78's, R76's and R79's coverage and mutant figures
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - R126: a FLUSH written before READY, and a new run of the base
   * - R126
     - b3a30d0
     - both levels, ``make -j2 signoff`` from a fresh clone with an empty folder; the top's detailed route was still running when the session landed
     - row R32's databases (mirroring counts 3,981 and 4,595) through GDS and views; top from its new netlist (27,187 cells): global route overflow 0, setup -24.7 ps, hold +3.6 ps; detailed route 64 violations after five passes, not finished
     - -24.7
     - n/r
     - +3.6
     - 0
     - 64 after five passes
     - n/r
     - R126: a FLUSH written before READY, and a new run of the base
   * - R127
     - 19664f6
     - sketch_row, sign-off of R126's row (``signoff run -j 4``, 17 min)
     - ``SIGNOFF PASS``, 28 passed: setup +7.1 ps, hold +8.6 ps, IR 0.595%, 58.27 mW (R76's figures)
     - +7.1
     - 0.0
     - +8.6
     - n/r
     - 0
     - 1,775.1
     - R126: a FLUSH written before READY, and a new run of the base
   * - HE37, HE38
     - d41a30e
     - sketch_row, ECO (a) on R126's row (``make THREADS=4`` of revision a's row targets in a copy of R126's row databases, 36 min), ``make eco-scan-a-row``, and its sign-off (``signoff run -j 4 signoff/sketch_row_eco_a.toml``, 18 min)
     - 117 cells added, 0 moved; ``SIGNOFF PASS``, 30 passed: setup +7.2 ps, hold +6.9 ps, IR 0.594%, 58.29 mW (HE9's figures); scan shift passes
     - +7.2
     - 0.0
     - +6.9
     - n/r
     - 0
     - 1,779.4
     - R126: a FLUSH written before READY, and a new run of the base
   * - R128
     - ff087f5
     - both levels, ``make -j2 final abstract THREADS=12`` from a fresh clone with an empty folder, 3 h 59 min to the top's GDS
     - row R32's databases (mirroring counts 3,981 and 4,595); top R126's figures to global route, then 0 violations after eight detailed route passes (2 h 25 min at 14 threads), 271 SLVT swaps, one repair round (1 useful skew buffer, 73 hold buffers, 91 long-net buffers): every mode and corner met in the flow's views
     - +2.5
     - n/r
     - +6.4
     - 0
     - 0
     - n/r
     - R128: the mended base routed at the top
   * - R129
     - ff087f5
     - sketch_row, sign-off of R128's row (``signoff run -j 4``, 24 min)
     - ``SIGNOFF PASS``, 28 passed: setup +7.1 ps, hold +8.6 ps, 58.27 mW (R76's figures)
     - +7.1
     - 0.0
     - +8.6
     - n/r
     - 0
     - 1,775.1
     - R128: the mended base routed at the top
   * - HE39, HE40
     - ff087f5
     - sketch_row, ECO (a) on R128's row (``make THREADS=4`` of revision a's row targets in a copy of R128's row databases, 25 min), ``make eco-scan-a-row``, and its sign-off (``signoff run -j 6 signoff/sketch_row_eco_a.toml``, 13 min)
     - 117 cells added, 0 moved; ``SIGNOFF PASS``, 30 passed: setup +7.2 ps, hold +6.9 ps, 58.295 mW (HE9's figures); scan shift passes
     - +7.2
     - 0.0
     - +6.9
     - n/r
     - 0
     - 1,779.4
     - R128: the mended base routed at the top
   * - R130
     - ff087f5
     - policer, sign-off of R128's top (``signoff run -j 12 --record``, 13 min)
     - ``SIGNOFF FAIL``, 27 passed: port skew of clk 45.1 ps against 40 at ``gather_byte_level_s12[4]``, die area goal open; setup +2.5 ps, hold +9.1 ps, 309.2 mW, drc passed
     - +2.5
     - n/r
     - +9.1
     - n/r
     - 0
     - 6,136.5
     - R128: the mended base routed at the top
   * - R131
     - add675c
     - policer, ``make final abstract THREADS=12`` in R128's build: the repair stage without the useful skew buffer, finish and GDS (19 min)
     - one repair round: 1 hold buffer, 91 long-net buffers, 208 cells, 356 nets routed again to 0 violations; every mode and corner met in the flow's views
     - +2.9
     - n/r
     - +6.4
     - 0
     - 0
     - n/r
     - R131: the base without the useful skew buffer, and its revisions
   * - R132
     - add675c
     - policer, sign-off of R131 (``signoff run -j 6 --record``, 25 min)
     - ``SIGNOFF FAIL``: port skew passed, and its pending row, with nothing left under it, failed; figures not kept
     - +2.9
     - n/r
     - +10.0
     - n/r
     - 0
     - n/r
     - R131: the base without the useful skew buffer, and its revisions
   * - R133
     - fff75a7
     - policer, sign-off of R131 (``signoff run -j 6 --record``, 25 min)
     - ``SIGNOFF OPEN``, 28 passed, only the die area goal open: port skew 24.0 ps, setup +2.9 ps, hold +10.0 ps, IR 2.11% at 309.2 mW
     - +2.9
     - 0.0
     - +10.0
     - n/r
     - 0
     - 6,135.6
     - R131: the base without the useful skew buffer, and its revisions
   * - R134
     - fff75a7
     - both, ``make -k -j3 THREADS=2 project-checks project-checks-fail`` on R133's and R129's folders
     - every item met but the top's own ``clk`` skew at SS (54.2 ps against 50) and utilization (31.9%); ``clk`` insertion 571.1 ps; every failing case fails
     - +2.9
     - 0.0
     - +5.6
     - n/r
     - n/r
     - n/r
     - R131: the base without the useful skew buffer, and its revisions
   * - HO8
     - fff75a7
     - both, ``make handoff THREADS=1`` on R131 and R128's row (29 min)
     - 13 views a level, ``SHA256SUMS`` checks; the top's GDS is R133's judged file
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - R131: the base without the useful skew buffer, and its revisions
   * - HE41
     - add675c
     - policer, ``make eco-a THREADS=8`` on R131 with HE39's row (24 min)
     - 130 cells added (2 delay cells), 0 moved, 0 routing violations, 75 cells to SLVT; the flow's views: setup +3.9 ps, hold +8.2 ps
     - +3.9
     - n/r
     - +8.2
     - n/r
     - 0
     - n/r
     - R131: the base without the useful skew buffer, and its revisions
   * - HE42
     - add675c
     - policer, ``make eco-b THREADS=8`` on HE41
     - stopped in the ECO stage's legalizer (DPL-0036): six of revision b's eleven registers, all at one anchored target, found no site
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - R131: the base without the useful skew buffer, and its revisions
   * - HE43, HE44
     - be970c7
     - sketch_row, revision a's row targets (``make THREADS=4``, 24 min), then policer, ``make eco-a THREADS=8`` (31 min)
     - the row's DEF, database, GDS, netlist and views have HE39's sha256, the top's DEF, database, GDS and netlist HE41's
     - +3.9
     - n/r
     - +8.2
     - n/r
     - 0
     - n/r
     - R131: the base without the useful skew buffer, and its revisions
   * - HE45
     - be970c7
     - policer, ``make eco-b THREADS=8`` on HE44 (33 min)
     - 139 cells added (1 delay cell, 11 slew buffers), 0 moved, 0 routing violations; setup -89.4 ps after the route, +3.9 ps after 328 cells to SLVT; hold +2.0 ps in the flow's views; 10 pins of the patch over 75% of the slew limit on database nets, left
     - +3.9
     - n/r
     - +2.0
     - n/r
     - 0
     - n/r
     - R131: the base without the useful skew buffer, and its revisions
   * - HE46
     - be970c7
     - policer, sign-off of HE44 (``signoff run -j 6 --record signoff/policer_eco_a.toml``, 25 min)
     - ``SIGNOFF FAIL``, 28 passed: ``levels`` failed, since no row sign-off in this build had judged revision a's row GDS (HE40 ran in another build); die area goal open
     - +3.9
     - n/r
     - +8.2
     - n/r
     - 0
     - 6,138.9
     - R131: the base without the useful skew buffer, and its revisions
   * - HE48
     - be970c7
     - sketch_row, sign-off of HE43 (``signoff run -j 8 --record signoff/sketch_row_eco_a.toml``, 6 min)
     - ``SIGNOFF PASS``, 29 passed (HE40's 30 less the record item): setup +7.2 ps, hold +6.9 ps, 58.295 mW, 0% moved
     - +7.2
     - 0.0
     - +6.9
     - n/r
     - 0
     - 1,779.4
     - R131: the base without the useful skew buffer, and its revisions
   * - HE49
     - be970c7
     - both, ``make -k eco-scan THREADS=2`` on HE43, HE44 and HE45
     - ``SCAN SHIFT PASS`` on revision a's row and top and on revision b's top
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - R131: the base without the useful skew buffer, and its revisions
   * - HE50
     - be970c7
     - policer, sign-off of HE44 after HE48 (``signoff run -j 7 --record signoff/policer_eco_a.toml``, 24 min)
     - ``SIGNOFF OPEN``, 29 passed, only the die area goal open: setup +3.9 ps, hold +8.2 ps, 309.3 mW, 0% moved
     - +3.9
     - 0.0
     - +8.2
     - n/r
     - 0
     - 6,138.9
     - R131: the base without the useful skew buffer, and its revisions
   * - HE51
     - be970c7
     - policer, sign-off of HE45 (``signoff run -j 7 --record signoff/policer_eco_b.toml``, 23 min)
     - ``SIGNOFF FAIL``, 28 passed: slew at SS, 13 pins over, worst ``eco_b_2/B`` 379.3 ps against 320; die area goal open; setup +3.9 ps, hold +2.0 ps
     - +3.9
     - 0.0
     - +2.0
     - n/r
     - 0
     - 6,147.4
     - R131: the base without the useful skew buffer, and its revisions
   * - HE54
     - 3fb8052
     - both, the project's flat checks on HE50's and HE48's folders (``make -k -j2 THREADS=2 flat-timing`` with their folders)
     - every item met but the top's own ``clk`` skew at SS, 54.3 ps against 50 (both modes): setup +3.9 ps at SS, hold +6.9 ps (func, FF), +5.6 ps (shift, FF), ``clk`` insertion 571.1 ps
     - +3.9
     - 0.0
     - +5.6
     - n/r
     - n/r
     - n/r
     - R131: the base without the useful skew buffer, and its revisions
   * - R135
     - 3fb8052
     - both, ``make -k THREADS=2 simulation SCAN_STAGE=9_final`` on R131
     - ``SCAN SHIFT PASS`` at both levels (35 chains, 12,588 flops at the top), ``FOUR STATE PASS``; the failing cases fail
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - R131: the base without the useful skew buffer, and its revisions
   * - HO9
     - be970c7
     - both, ``make handoff REVISION=eco_a THREADS=1`` (33 min)
     - 13 views a level, ``SHA256SUMS`` checks; the top's GDS is HE50's judged file
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - R131: the base without the useful skew buffer, and its revisions
   * - HO10
     - be970c7
     - both, ``make handoff REVISION=eco_b THREADS=1`` on HE45 (29 min)
     - views of HE45, which HE51 failed; superseded by HO11
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - R131: the base without the useful skew buffer, and its revisions
   * - HE52
     - 3fb8052
     - policer, ``make eco-b THREADS=8`` on HE44 (27 min)
     - 142 cells added (1 delay cell, 14 slew buffers, 3 of them on database nets), 0 moved, 0 routing violations; setup -85.2 ps after the route, +3.9 ps after 326 cells to SLVT; hold +2.2 ps in the flow's views
     - +3.9
     - n/r
     - +2.2
     - n/r
     - 0
     - n/r
     - R131: the base without the useful skew buffer, and its revisions
   * - HE53
     - 3fb8052
     - policer, sign-off of HE52 (``signoff run -j 10 --record signoff/policer_eco_b.toml``, 20 min)
     - ``SIGNOFF OPEN``, 29 passed, only the die area goal open: setup +3.9 ps, hold +2.2 ps, port skew 24.7 ps, worst slew 305.9 ps, 309.4 mW, 0% moved
     - +3.9
     - 0.0
     - +2.2
     - n/r
     - 0
     - 6,147.7
     - R131: the base without the useful skew buffer, and its revisions
   * - HE56
     - 3fb8052
     - policer, ``make -k eco-scan-b-top THREADS=2`` on HE52
     - ``SCAN SHIFT PASS``, 35 chains, 12,605 flops
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - R131: the base without the useful skew buffer, and its revisions
   * - HO11
     - 3fb8052
     - both, ``make -j3 handoff REVISION=eco_b THREADS=1`` on HE52 (3 min, the top's views)
     - ``SHA256SUMS`` checks; the top's GDS is HE53's judged file
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - R131: the base without the useful skew buffer, and its revisions
   * - HE55
     - 3fb8052
     - both, the project's flat checks on HE53's and HE48's folders (``make -k -j3 THREADS=2 flat-timing`` with their folders)
     - every item met but the top's own ``clk`` skew at SS, 56.7 ps against 50 (both modes): setup +3.9 ps at SS, hold +2.2 ps at FF, ``clk`` insertion 571.1 ps
     - +3.9
     - 0.0
     - +2.2
     - n/r
     - n/r
     - n/r
     - R131: the base without the useful skew buffer, and its revisions
   * - HE57
     - 5acbdb7 (its flow files, run before the commit)
     - policer, ``make eco-b THREADS=8`` on HE44 after one proc came to serve the ECO stage's two free-space queries and one its two kinds of slew buffer; revision a's stages marked built with ``make -t`` (27 min)
     - the final DEF, database, netlist and routed database have HE52's sha256
     - +3.9
     - n/r
     - +2.2
     - n/r
     - 0
     - n/r
     - R131: the base without the useful skew buffer, and its revisions
