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
     - n/r
     - n/r
     - 1,497.6
     - :doc:`r1_first_placement`
   * - R2
     - 61ec023
     - policer
     - placement
     - -74.2
     - -3,040.5
     - n/r
     - see record
     - n/r
     - 5,587.2
     - :doc:`r1_first_placement`
