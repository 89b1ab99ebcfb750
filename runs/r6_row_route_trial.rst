R6: the row from placement to GDS, a trial
==========================================

The placed row of R3 was taken through a clock tree, global and detailed
routing, fill and a GDS stream, with the stage scripts of commit 0639912
(``flow/stages/cts.tcl``, ``grt.tcl``, ``route.tcl``, ``finish.tcl``,
``stream.py`` and ``flow/sketch_row/clock.tcl``), and the full sign-off
was started on it once. This was a trial for the next pass, not a
sign-off.

Clock tree
----------

The banks' clock pins are taken off the clock net before the tree is
built, and after it each bank gets a BUFx12 beside its pins, fed by one
trunk buffer hung on the free register branch. With estimated wires the
insertion and the spread over flops and bank pins were:

.. list-table::
   :header-rows: 1

   * - corner
     - mean insertion
     - spread
   * - slow
     - 230 ps
     - 46.8 ps
   * - fast
     - 132 ps
     - 31.8 ps

These are estimates. The routed database was not measured.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS / TNS (ps)
     - slow hold
     - fast hold WNS / TNS
   * - placement (ideal clocks)
     - -5.8 / -8.6
     -
     - -13.6
   * - clock tree (estimated wires)
     - +4.3 / 0
     - +17.3
     - +3.9 / 0
   * - global route, after repair
     - -75.3 / -2,251
     - -13.4
     - -21.5 / -487
   * - detailed route (flow's extraction)
     - +78.7 / 0
     - -12.1
     - -17.1 / -788

Global routing had no overflow once the reserve on M4 to M6 was 0.1.
Detailed routing took 37 minutes over five passes and ended with no
router violation. Detailed routing started with timing not met at global
route, to fit the trial in its time.

Sign-off
--------

The sign-off run ended without a verdict: it was stopped with the trial
before it reached routing, DRC, the grid, the clock and constraint checks
and the function checks. It had passed lock, size, design, corners,
placement and LVS (7 of 7: the GDS's metal and vias traced to the cells'
pins, the banks as black boxes), and reported these misses::

    slack: setup/func/SS: -0.10894 ns, u_config.second_on/QN to
           g_bank[12].u_bank.u_macro/wdata_in[24]; 304 of 3870 endpoints miss
    slack: hold/func/FF: -0.019199 ns, level_s5[28]/QN to word_s9[36]/SI;
           35 of 3870 endpoints miss
    electrical: slew/func/SS: 106 pins over; worst place2246/A 0.4671 ns
           (at most 0.32)
    electrical: port_buffers: 8 ports meet logic with no buffer or pad
           between: op_sweep, op_valid, scan_out[0], ...
    parasitics: 73 of 13283 loaded nets have no or partial parasitics
    rtl, structure, crossings, equiv, power, ir: yosys exited with 1:
           Cannot add cell `\bank_clock_trunk3345' because a signal with
           the same name was already created

The last is a fault of the trial's clock script, which gave the trunk
buffer and its net one name; the script now names the buffer
``bank_clock_trunk_buffer``, and the stages were not rerun with it.

Diagnosis and next steps
------------------------

* Setup at sign-off is 109 ps short where the flow's extraction read
  +78.7 ps. The flow's extraction does not agree with sign-off's, and the
  73 nets without parasitics (port nets such as ``cfg_rdata``) are the
  first suspect.
* The injection word fans out to all 16 banks' write data in one cycle
  (``u_config.second_on`` to ``wdata_in``); it needs a register stage or
  buffering by placement.
* Hold at the fast corner misses by 17 to 19 ps: repair with more margin
  and a second global-route repair round.
* Slew repair must use sign-off's 0.32 ns limit.
* One tie-high cell drives the 1,024 ``wmask_in`` pins of the banks.
* Scan stitching leaves long scan-input branches (about 40 um).

* Eight ports reach logic with no buffer between (``op_valid``,
  ``op_sweep``, ``scan_out``): the flow must buffer every port.

Not checked: DRC (the sign-off run had not reached it), the routed clock
tree's insertion and skew, IR drop.
