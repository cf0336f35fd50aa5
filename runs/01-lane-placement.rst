Lane placement
==============

The first placement of the lane at 1,370.88 x 913.92 um (52.1% utilization) missed
setup by 0.59 ns at the slow corner, with placed wires and ideal clocks. Every failing
path started at the read data registers of bank 1 and ran through the column-limit
comparator, a ripple of 20 ``a221oi_1`` cells, into the fail-log capture registers
and the bank's write data. The launching flip-flop drove 0.133 pF at 0.84 ns of slew.

.. code-block:: text

   register                         slack ps  logic ps  wire ps  distance um
   u_column_sum.column_fail_sum      -589.8    5062.2   1891.0     266.45
   u_column_sum.column_fail_cause    -391.7    5137.2   1782.4     615.78
   u_column_sum.column_fail_valid    -117.3    5071.6   1596.7     559.93

The placement stage had no timing repair. Setup repair with 0.2 ns of margin, run
after the first legalisation, resized the weak drivers and rebuilt the comparator
cones, and the stage then legalised again.

.. list-table::
   :header-rows: 1

   * - run
     - WNS ns
     - TNS ns
     - utilization
   * - before repair
     - -0.590
     - -10.877
     - 52.1%
   * - with repair
     - +1.135
     - 0
     - 54.5%

The repair rebuilt 341 cones of logic, which makes the equivalence proof longer. Hold
was not judged before the clock tree.
