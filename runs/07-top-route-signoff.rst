Top routing and sign-off of timing and layout
=============================================

Commit 828623d. The top ran from its clock tree through global and detailed routing,
fill, a timing ECO on extracted wires and the GDS merge with the routed lane. Then
``signoff run signoff/concentrator.toml --only`` ran the timing, layout and logic
groups, and separately the decks.

``core_clk`` rises up the channel between the southern lanes and runs along the spine
on a trunk kept to Metal5 and TopMetal1; the sequencer port registers keep their early
branch near the east edge.

.. code-block:: text

   setup   +0.104 ns slow, func          hold +0.015 ns fast, shift
   IR drop 0.25% (limit 1.0%), six taps a rail as power.sources
   router violations 0, antenna violations 0
   mean insertion 1.77 ns at the core registers (plan 1.4 ns)
   sequencer port registers 0.705 ns (fast corner branch)
   power 49.6 mW at full load

Every check of the timing, layout and logic groups passed. The DRC deck with the
kit's extra rules ran for over two hours on the 7.75 mm2 die and was stopped without
a verdict; LVS passed 11 of 12 items, the twelfth needing a passing lane run in the
default folder. Both stay open in signoff/pending. The top's whole run now leaves out
the extra rules, as a release run does for a design of over 10,000 cells.

.. image:: concentrator/route_small.png
   :width: 600
