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
