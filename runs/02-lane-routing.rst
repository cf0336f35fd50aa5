Lane routing
============

The upper strip of banks reaches the column-sum pipeline only through the channels
beside the lower strip, since the banks block Metal1 to Metal4. With three equal
channels of 59 um, global route overflowed by 1,006 tracks in the middle channel and
by none at the sides. A middle channel of 88 um overflowed by 1,438, because the placer
filled the wider channel with cells.

The banks now sit one halo from the core's sides, the middle channel takes the rest of
the width, and a placement blockage keeps cells out of it beside the lower strip. The
layer adjustments went from 0.65, 0.5, 0.15 and 0.15 to 0.4, 0.3, 0.1 and 0.1 on
Metal2 to Metal5, keeping fewer tracks in hand for pin access.

.. list-table::
   :header-rows: 1

   * - floorplan
     - middle channel
     - overflow
   * - equal channels, stock adjustments
     - 58.7 um
     - 1,006
   * - middle 88 um
     - 88.0 um
     - 1,438
   * - middle channel blocked
     - 155.7 um
     - 51
   * - blocked, lower adjustments
     - 155.7 um
     - 2
   * - final die
     - 125.4 um
     - 12

The cell growth allowance was then set from 15% to the 9.7% measured on the routed
lane, which made the die one strap pitch narrower and brought utilization from 52.64%
into the band. Detailed routing ended with no router violation and no antenna
violation on the final die. The 12 tracks over the adjusted capacity at global route
all had free tracks and routed clean.

.. list-table::
   :header-rows: 1

   * - stage
     - setup ns
     - hold ns (fast)
     - utilization
   * - routed, 12_eco
     - +0.432
     - +0.089
     - 54.93%

Clock insertion is 1.435 ns mean at the slow corner (skew 0.132 ns), against the
plan's 0.8 ns. Fast-corner hold at the banks is 11 ps short of the 0.1 ns margin. Both
are open.

.. image:: stats_lane/route.png
   :width: 600
