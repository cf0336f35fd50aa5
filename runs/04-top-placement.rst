Top placement and first clock tree
==================================

The top was placed on the routed lane's abstract, 3,491.04 x 2,220.00 um with a spine
of 317.94 um and channels of 20.16 um between the lanes of a row. Three faults of the
first placement were fixed before this run:

- Lane ``scan_out`` paths to pins under the head missed by 0.545 ns: the lane scan
  pins moved to the south edge beside the channel.
- ``core_rst_n`` recovery missed by 0.391 ns, because the pin's driver pulled about
  800 um of wire with no rows near the pin: two entry rows now stand beside the
  channel under the southern lanes.
- The reorder buffers' read data exceeded their 0.06 pF limit: each buffer's 128 read
  registers are kept in a band of six rows under its pin edge.

At placement the worst path, ``scan_in[15]`` into lane 3, missed by 0.169 ns.

The first clock tree gave 2.60 ns mean insertion at the core registers against the
plan's 1.4 ns. The trunk up the channel takes 0.58 ns, the 2.7 mm from the channel to
the head about 1.3 ns, and the leaf clock gate and its buffer 0.35 ns. The sequencer
port registers sit on a hand-built early branch at 1.14 ns, which meets the port
budget.

.. code-block:: text

   insertion slow seq_cmd capture          17 pins: mean 1.135 ns
   insertion slow other core_clk         3790 pins: mean 2.598 ns
   insertion slow other rx_clk           3832 pins: mean 1.633 ns
   port seq_bin setup slow: worst slack 0.225 ns
   port seq_cmd hold fast: worst slack 0.076 ns

After the tree, setup failed by 1.262 ns on the scan ports of the ``rx_clk`` chains,
which the constraints timed on ``core_clk``. Chains 20 to 23 are now timed on
``rx_clk``.

.. image:: concentrator/place.png
   :width: 600
