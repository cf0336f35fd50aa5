Lane sign-off trial
===================

Sign-off ran on the routed lane (12_eco) in three parts: timing, layout and logic;
then decks and structure; then LVS again after a fix. The bench-based checks did not
run here.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing       6 of 6 items passed
   PASS  equiv         6 of 6 items passed
   PASS  rtl           6 of 6 items passed
   FAIL  structure     5 of 6 items passed
   ERROR power         0 of 1 items passed
   PASS  drc           3 of 3 items passed
   FAIL  lvs           7 of 61 items passed
   figures: setup_slack_ns=0.31292 hold_slack_ns=0.053783 core_area_um2=1.1841e+06

Three faults were found and fixed:

- ``structure`` listed eight unread inputs, ``cfg_wdata[31:24]``. The configuration
  bus carries the register port's 32 bits and no lane register is wider than 24, so
  they are now listed with that reason.
- ``power`` and ``ir`` could not build the bench, which is the top's and holds the
  reorder buffers: the lane's configuration now names that macro too.
- ``lvs`` found no pin labels in any cell. The GDS merge had taken the cells through
  the LEF reader, which drops the kit GDS's labels. The merge now reads the routed DEF
  with empty cells and fills each from the kit's GDS whole. LVS then passed, 10 of 10
  items, with the banks compared at their pins.

Setup and hold slack from sign-off's own extraction (+0.313 and +0.054 ns) are below
the flow's figures on the same database (+0.432 and +0.089 ns).
