Lane clock tree and first whole sign-off
========================================

Commit f0ff984. The lane was built from synthesis to its ECO stage (12_eco) with the
scripted clock tree, then ``signoff run signoff/stats_lane.toml`` ran whole into a
folder of its own.

The clock tree
--------------

The first trees gave 1.435 ns of mean insertion at the slow corner against the plan's
0.8 ns. Synthesis had made 695 leaf clock gates, so the tree needed four buffer levels
under the root gate at IHP's fanout limit of 8. With leaf gates of four to eight
registers there are 448, and a tree of three buffer levels under the root gate,
placed beside the clock pin, serves them. The ECO splits leaf nets whose edge is too
slow on extracted wires and repairs fast-corner hold to 0.1 ns at the banks.

.. code-block:: text

   12_eco  mean insertion 1.296 ns slow (before 1.435 ns, plan 0.8 ns)
   12_eco  setup +0.442 ns slow, hold +0.129 ns fast, DRC 0, utilization 54.91%

The floor of the insertion is the chain of two clock gates (root and leaf) and three
buffer levels; it stays open in signoff/pending as check-clock.

Whole sign-off
--------------

26 checks passed and 4 failed. Sign-off's own extraction read setup +0.198 ns (slow,
``func``) and hold +0.118 ns (fast); mean insertion 1.286 ns; IR drop 0.029%; line
coverage 98.7% and branch coverage 97.3%; power 11 mW at full load.

- ``mutants``: 16 of 30 caught (53.3%), control 14 of 20. Run 11 follows them up.
- ``gatesim``: from a random and an all-ones start state the reorder buffer's queue
  assertion fired at the first clock edge, before the resets had acted. The bench
  now drops both resets at 1 ns (5e4520b); not re-run whole in this run.
- ``faults``: the scan and four-state faults read the netlist under the default
  output folder, and this run wrote elsewhere.
- ``record``: there was no runs/signoff.csv yet.

.. image:: stats_lane/route.png
   :width: 400
