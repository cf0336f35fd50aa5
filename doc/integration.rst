Integration notes
=================

This note is for the chip integrator who places the concentrator as a hard block.
The block's function and ports are in :doc:`interface`, and its structure and
budgets in :doc:`specification`.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into ``build/handoff/``,
one folder a level. The lane's views are included so that you can run flat timing.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - view
     - content
   * - ``NAME.gds``
     - merged layout, kit cells and SRAMs included
   * - ``NAME.lef``
     - abstract: outline, pins and obstructions, the TopMetal1 straps as supply pins
   * - ``NAME_slow.lib``, ``_typ``, ``_fast``
     - timing views at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C, each written
       with only its own corner loaded
   * - ``NAME.v``
     - the routed netlist, with scan and the clock trees, without fill and tap cells
   * - ``NAME_slow.spef``, ``_typ``, ``_fast``
     - parasitics extracted from the final layout with the kit's rules and via
       resistances, with the wire capacitance at 1.12 times the typical at the slow
       corner and 0.88 times at the fast one, as the sign-off timing reads it
   * - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - constraints of the two modes
   * - power reports
     - standard-cell power of the full-load, idle and one-site runs, and the static
       IR drop per rail

Placement
---------

The block is 3,491.04 x 2,220.00 um and is placed R0. Its pins are on the edges
below, on Metal2 and Metal3. Keep other signal routing off the block: it uses every
layer up to TopMetal1.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - pins
   * - west
     - ``rx_clk``, ``rx_rst_n``, ``rx_valid``, ``rx_data`` (146 pins)
   * - north
     - ``reg_*`` above the head (83 pins)
   * - east
     - ``seq_*`` at the height of the spine (34 pins)
   * - south
     - ``core_clk`` and ``core_rst_n`` at the channel between the southern lanes,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (52 pins)

Power
-----

The block's supply is VDD and VSS at 1.2 V. Its top layer is TopMetal1, and it
expects the chip's TopMetal2 to reach its two edge buses through six taps per rail.
Place the TopMetal2 taps over these points (um, from the block's lower left corner).

.. list-table::
   :header-rows: 1

   * - rail
     - edge
     - x
     - y
   * - VDD
     - north (outer bus)
     - 581.84, 1,745.52, 2,909.20
     - 2,207.92
   * - VSS
     - north (inner bus)
     - 581.84, 1,745.52, 2,909.20
     - 2,186.22
   * - VDD
     - south (inner bus)
     - 581.84, 1,745.52, 2,909.20
     - 36.42
   * - VSS
     - south (outer bus)
     - 581.84, 1,745.52, 2,909.20
     - 14.72

The static IR drop budget is 2% per rail at 1.25 times full-load power. The block
takes 1.0% at the top level and 0.6% inside a lane at full-load power, which leaves
nothing for the chip's grid at that margin: plan the TopMetal2 taps as low-resistance
connections.

Clocks, resets and timing
-------------------------

``core_clk`` is 133 MHz and ``rx_clk`` 66.5 MHz, asynchronous to each other. Every
port's budget is in the specification's timing budgets. The sequencer port is timed
against the clock pin, so its registers are clocked early inside the block. The
register and receive ports are timed against the mean clock arrival at the block's
registers, which the timing views include. Drive every input from a cell of at least
the strength of ``sg13g2_buf_2`` and keep each output's load at or below 20 fF, as the
views assume.

Both resets are asynchronous. Hold ``test_mode`` and ``scan_en`` at 0 in functional
use.

Scan
----

The block has 24 chains, each at its own port pair, at most 1,000 flip-flops each.
Chains 0 to 15 run through the lanes (chain ``4n+j`` is chain ``j`` of lane ``n``),
16 to 19 hold ``core_clk`` flip-flops and 20 to 23 ``rx_clk`` ones. In shift mode hold
``test_mode`` and ``scan_en`` at 1 and clock both clock ports at 25 MHz. The chains'
lengths and their first and last flip-flops are in ``scan_chains.txt`` of each
level's hand-off folder.
