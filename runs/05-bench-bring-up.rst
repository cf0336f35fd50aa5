Testbench bring-up
==================

The first runs of the testbench in Verilator passed only ``idle``: no frame reached a
lane. The same build passed ``workload`` in the team's simulator. Verilator does not
re-evaluate the design's continuous assignments after a write through a virtual
interface, so the receive bytes, which the top regroups by site in a concatenation,
never reached the de-skew logic. The bench module now copies every input from its
bundle at the falling edges of the clocks, and resets at the next falling edge of
either clock, which keeps each change between the same two rising edges.

Seven runs still failed, and reading each against the interface found two faults in
the lane and one in the bench:

- Fail-log entries that a new step had not filled kept an earlier step's contents
  with the valid bit clear, where the model expected 0 (multicast, link_errors, skew,
  sizes, resets). The interface now says that unfilled entries read 0, and so does
  the lane.
- A command that reached an idle lane cleared the aborted bit of ``STATUS``, although
  its last step had been aborted and no verdict had followed (steps).
- The overflow run flagged a line that did not overflow at its receive rate, and the
  model closed the frame at the frame end instead of at the marker (overflow).

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - passing runs
     - 1 of 11
     - 11 of 11
   * - time in Verilator
     -
     - 25 s

The full-load run gives 208 Mpixel/s for the slowest site.
