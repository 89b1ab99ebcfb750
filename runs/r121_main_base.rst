R121 and R124: the top that main builds
=======================================

R121 is the top that main's make builds since the session launcher
(a4bfac0): R32's row, and the top from R115's floorplan with its global
placement, placement and tree stage as the launcher gives them (EP15 to
EP22, ``runs/r122_clean_make_and_threads.rst``). R123, a clean make
from an empty folder, gave the same databases up to the top's global
route. R124 is R121's sign-off.

Detailed route
--------------

The route ran again from R121's global route at 10 threads, from 00:26
to 03:55 UTC on 2026-12-27, beside the probes and R123, in the session
of 8ed8c19's Makefile (not through the launcher). Nine passes took it
to 0 violations (25,447 after the first). Its end read setup -62.2 ps
and hold -5.1 ps in the stage's own session (R115: -58.0 and -1.5).

We held that make once the route was under way and ran the stages
after it with main's Makefile, through the launcher.

Swaps and repair
----------------

The flavour swaps took 506 cells to SLVT (R115 473) and left setup at
-23.1 ps. The repair stage's first round placed 67 hold buffers, 55
buffers on long nets and the useful skew buffer on the gather gate of
rows 0 and 1, and routed them to 0 violations in 18 min. It met every
view but one:

::

   func   SS  hold    26.3 ps  setup    -1.6 ps  slew   0  capacitance   0
   func   FF  hold     5.4 ps  setup   226.9 ps  slew   0  capacitance   0

The worst path runs from row 0's ``res_byte_level[1]`` through the
gather's compare to ``gather_byte_level_s12[6]``, every cell of it
already SLVT, so the second round's swaps found nothing and the stage
stopped, as it must. The gather gate's LVT buffer gave 20.9 ps.
33642d4 makes that buffer the RVT BUFx12, about 6 ps slower at its
load, and the stage ran again from the swaps (04:29 to 04:54):

::

   func   SS  hold    26.3 ps  setup     4.1 ps  slew   0  capacitance   0
   func   TT  hold    18.6 ps  setup   150.7 ps  slew   0  capacitance   0
   func   FF  hold     5.4 ps  setup   226.9 ps  slew   0  capacitance   0
   shift  SS  hold    26.3 ps  setup  3872.2 ps  slew   0  capacitance   0
   shift  TT  hold    18.6 ps  setup  3956.1 ps  slew   0  capacitance   0
   shift  FF  hold     7.2 ps  setup  4003.4 ps  slew   0  capacitance   0

The finish stage read setup +4.1 ps and hold +5.4 ps. The top's GDS
was streamed with the row's GDS that R76 judged (sha256 d5b253).

R124: sign-off
--------------

We ran ``signoff run signoff/policer.toml -j 10`` on R121's final
databases at 33642d4, with the row's own sign-off folder (R76's run on
R32) copied in, from 04:56 to 05:13 UTC. It gives ``SIGNOFF OPEN``, 29
passed, and only the die area goal open, as R119 on R118:

::

   OPEN  goals        1 of 2 items passed, 0 s
         fail die_area_um2: 81571 (at most 72200)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN policer (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - R124 on R121
     - R119 on R118
   * - setup, func SS
     - +4.1 ps
     - +7.5 ps
   * - hold, worst (shift FF)
     - +4.6 ps
     - +6.3 ps
   * - port skew, clk
     - 22.4 ps
     - 17.8 ps
   * - clock latency, clk SS / skew
     - 566.0 ps / 49.8 ps
     - 561.4 ps / 36.6 ps
   * - IR drop
     - 2.11%
     - 2.11%
   * - power
     - 310.8 mW
     - 310.8 mW

Project checks on R124
----------------------

``make -k project-checks`` on R124's folder (build/project_checks_r124)
meets every flat timing item in both modes at SS, TT and FF (setup
+4.3 ps at SS, hold +4.1 ps at FF in func) and misses one clock item:

::

   FAIL  flat_func_SS_clk_insertion           597.2 ps, limit 595
   PASS  flat_func_SS_clk_skew_top            49.8 ps, limit 50

   domain   level    sinks      min     mean      max   spread
   clk      top       7106    543.6    566.0    593.4     49.8
   clk      u_row0    1384    540.3    556.4    573.2     32.9
   clk      u_row1    1384    564.2    580.3    597.2     33.0
   clk      u_row2    1384    542.6    558.7    575.5     32.9
   clk      u_row3    1384    554.8    570.9    587.8     33.0

The latest sinks are row 1's. The top's tree reaches its clock pin
about 24 ps after row 0's, so this comes from R121's tree stage, not
from the useful skew buffer, whose registers are at the top. It is a
listed miss of our own check; sign-off's clock items pass.

The other checks give what R119's did: SLVT 6.6% of the top's 39,871
cells (9.2% of the chip), the row views short by at most 0.0 ps at
every corner, and the top's utilization 32.3% against 50% (the listed
miss, DR-6).

Not run or not known
--------------------

* R121's detailed route ran outside the launcher. R123's second part
  routed it through the launcher and gave R121's database byte for byte,
  and its repair and final stages too
  (``runs/r122_clean_make_and_threads.rst``).
* The useful skew buffer's effect on the flat clock check (insertion
  and the top's skew at the gather registers) is in the project's
  checks on R124's folder, below.

R125: hand-off views of R121
----------------------------

``make THREADS=1 handoff`` ran in R121's build from 07:21 to 07:49 UTC
on 2026-12-27, at 2d8c419 (its flow files equal to 7cdcd89's), and
wrote the 13 views of each level under ``build/handoff``. The top's GDS
is R124's judged file (sha256 443f9d95) and the row's is R32's (d5b25307).
Each level's ``SHA256SUMS`` checks (13 of 13). The integration notes
read these views; what they read is said there.
