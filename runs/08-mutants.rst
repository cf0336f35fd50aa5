Mutants after the first bench
=============================

Commit 6fdb3c4. ``signoff run --only mutants`` at both levels, after the bench gained
the tests that the survivors of the first run showed missing: writes to one register
leaving the others alone, writes to unused lane offsets, thresholds and limits over
their whole range on every lane, both fail-log words on every lane, histogram bins
past 4,096 counts, a lane moving between sites on consecutive commands, overflow
markers at each position of the read queue, and every link-error case on every site.

.. code-block:: text

   concentrator  17 of 30 caught before, 25 of 30 after (83.3%, bar 85%)
                 control 14 of 20 before, 19 of 20 after
   stats_lane    16 of 30 caught (53.3%), control 14 of 20

The five survivors at the top change nothing that the ports show: the lane root
gate's enable held on or inverted (power only), two lost resets ahead of reset
release, and an address compare that a proof did not settle in time. The lane's
survivors sit in histogram counters of bins that the bench does not take past 4,096,
in counts that need 2^14 to 2^24 pixels, and in root-gate enables. Both stay open in
signoff/pending.
