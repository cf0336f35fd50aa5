Sign-off's wire values in the flow, the lane's pin band, and own checks on routed views
======================================================================================

Run 14 repeated run 13 on a new machine from a clean checkout at commit cf3337d: every
layout and sign-off figure came out as in run 13, so the flow repeats at pinned threads
from one machine to the next. Three causes were then read from the reports.

- Setup, -0.023 ns on the register block's read path, which the flow's ECO had read at
  +0.124 ns. Sign-off extracts with each cut layer at the kit's technology LEF value (20
  ohm a via, 22 on contacts, 4.0 and 2.2 on the top vias); the flow had the platform's
  2 ohm a via, which its wire settings write into the layers and extraction then takes.
  With the kit's values the top's detailed route read -0.672 ns where it had read +0.397.
- M2.b, ten markers, each a 0.175 um notch inside a lane's pin band: the top's router came
  down a track beside a pin and jogged sideways 0.3 to 0.5 um inside the lane outline, next
  to the lane's own Metal2 via pads. The lane's abstract left the whole 1.5 um band open.
- Antenna, one net into lane 2 at a ratio of 218.76: the router's check passes nets that
  sign-off reads up to about 20% higher, and the flow repaired only above 90% of the limit.

Run 14b (commit 48414cc) carried the kit's via resistances, the band closed between pins
(a column a layer spacing wider than each pin stays open), an antenna margin of 30%, and
the own checks reading the flow's exported views (``build/LEVEL/views``) in place of the
sign-off folder.

.. code-block:: text

   stats_lane    SIGNOFF FAIL  27 passed; failed: faults (pending row no longer failing); open: mutants
   concentrator  SIGNOFF FAIL  25 passed; failed: antenna, drc, faults (pending rows no longer failing)
                 open: mutants, slack, levels
   drc           0 markers in the main rules (was 10 M2.b)
   antenna       0 nets (was 1)
   faults        all six lane faults and all three top faults caught
   setup         -0.383 ns, u_register_block.request_addr[12] to answer_data[6], 14 endpoints
   output setup  -0.435 ns, reg_rdata[20], 3 endpoints

The flow had read +0.055 ns after its ECO. On the net from request_addr[12] the flow read
0.273 pF and sign-off 0.304 pF. Sign-off extracts one SPEF but times the slow corner with
1.12 times the typical wire capacitance and the fast corner with 0.88 times (its
wire_capacitance figures on the top: 491.0, 438.4 and 385.8 pF). The flow library now
scales each corner's copy of its extraction the same way, in every routed stage, tree
report, single-corner timing view and exported view.

Run 15 (commit 2844e27, with the twelfth testbench run, lane_stress):

.. code-block:: text

   stats_lane    SIGNOFF OPEN  28 passed; open: mutants
   concentrator  SIGNOFF FAIL  28 passed; failed: slack (pending row no longer failing); open: mutants, levels
   setup, slow   +0.025 ns (output reg_rdata[3]); +0.069 ns inside, register block
   hold, fast    +0.028 ns (shift), +0.038 ns (func)
   drc 0, antenna 0, LVS clean, IR 0.280% VDD and 0.255% VSS (limit 1%), power 93.9 mW
   flow's 12_eco +0.045 ns at the slow corner, 20 ps from sign-off

The top's detailed route read -0.318 ns, and the ECO repaired it. The lane came out at
+0.195 ns setup and +0.133 ns hold. The top's mutants stay at 25 of 30; the lane's are 25
of 30 with its own bench, and 23 of 30 by the top's bench alone (76.7%, was 53.3%), which is
what counts at a release.

Own checks of run 15 on the exported views:

.. code-block:: text

   PASS  check-scan, check-gating, check-latency, check-scan-shift (4 and 24 chains), check-xprop
   PASS  check-power      idle 11.9%, one site 33.5% of full load (62.5 mW standard cells)
   PASS  check-ir         both levels at 1.25 times: 0.383% VDD, 0.355% VSS (limit 2%)
   PASS  check-flat-timing  func slow +0.060 ns setup, func fast +0.041 ns hold
   FAIL  check-floorplan  lane utilization 55.06%, bound 54% within one point
   FAIL  check-clock      mean insertion, slow: lane 1.373 ns (0.8), top core_clk 1.887 ns
                          and rx_clk 1.675 ns (1.4)

The lane's ECO added 455 hold cells at its 0.1 ns margin and split 232 leaf gates once it
read sign-off's wire values, 1,800 um2 more than in run 13.

Run 16 (commit 15932c2) held the lane's ECO to a 0.07 ns hold margin, where sign-off had
read +0.133 ns at 0.1 ns, and let the top's ECO repair setup whenever it fell short of its
0.05 ns margin: the new lane views gave the top a route at +0.008 ns, which the ECO had left
alone. The lane's ECO added 290 hold cells in place of 455.

.. code-block:: text

   stats_lane    SIGNOFF OPEN  28 passed; open: mutants
                 setup +0.270 ns, hold +0.101 ns, utilization 54.83%, IR 0.030%
   concentrator  SIGNOFF OPEN  29 passed; open: mutants, levels
                 setup +0.030 ns (scan_out[3] at the port), +0.218 ns inside; hold +0.033 ns
                 drc 0, antenna 0, LVS clean, IR 0.273%, power 93.6 mW
   own checks    all pass but check-clock: idle 11.6%, one site 33.2%, IR at 1.25 times
                 0.376% VDD and 0.340% VSS, flat func slow +0.170 ns and fast hold +0.039 ns,
                 lane utilization 54.83%; mean insertion lane 1.369 ns, top 1.872 ns (core_clk)
                 and 1.688 ns (rx_clk)

Both levels now miss only their mutation scores (25 of 30 each, bar 26), whose survivors
change no port, and the top's verdict on the lane follows the lane's. The clock insertion
budgets of the plan stay missed.

The CI script ran in a clean clone with an empty home folder at commit 4d1098e (13 steps
passed in 1,329 s) and at cb043ae (14 steps, with the mutant proof, passed in 1,357 s), each
beside a whole sign-off run on the same machine. With the two levels' sign-off steps side by
side (commit 532ed3c), it passed 13 steps in 682 s.

A second clean clone at cb043ae ran ``make -j2 signoff`` into an empty build folder, without
recording: both levels came out SIGNOFF OPEN on their mutants alone, with the record check
passing (every main figure within 2% of run 16's in ``runs/signoff.csv``), and the own checks
as in run 16. Run 16's results rebuild from the committed files.
