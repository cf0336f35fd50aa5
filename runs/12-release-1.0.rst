Release 1.0: hand-off views, workload power and the release verdicts
====================================================================

Two whole runs are recorded here. Run 19 rebuilt both levels from a clean clone at
commit 936218f with ``make signoff``, to try the two ``tool:`` rows again with
sign-off 1.6d. Run 20 is the release run. It rebuilt both levels at commit 016e820 in
the project's checkout, with ``build/`` linked to an empty folder, ran
``make signoff`` (35.5 minutes, which now ends with the hand-off views, their power
reports and their checks), then ``make release`` and ``make check-handoff-cases``.
The layout is unchanged since run 16, and every layout figure of run 18 repeated in
both runs.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - run
     - level
     - verdict
   * - 19
     - stats_lane
     - SIGNOFF OPEN, 29 passed; open: mutants; not applicable: lock, frozen, rebuilt,
       levels
   * - 19
     - concentrator
     - SIGNOFF OPEN, 29 passed; open: mutants, levels; not applicable: lock, frozen,
       rebuilt
   * - 20
     - stats_lane
     - SIGNOFF OPEN, 30 passed; open: mutants; not applicable: frozen, rebuilt, levels
   * - 20
     - concentrator
     - SIGNOFF OPEN, 30 passed; open: mutants, levels; not applicable: frozen, rebuilt

The lock check is not applicable in a clone and passes in the project's checkout.
The record check passes in both runs against ``runs/signoff.csv`` of run 18.

The ``tool:`` rows were tried again in both runs. Each level catches 25 of 30 mutants
and 19 of 20 control mutants, as in run 18. The top's mutant 33 (bit 0 of the lane
address inverted at its compare with 5) survives again, its proof stopped at the
20 s CPU limit, and the lane's mutant 9 (the event queue's entries without reset)
survives again, its proof stopped at the conflict limit. Both rows stay.

In run 20 every own check passes (check-floorplan, check-scan, check-gating,
check-latency, check-scan-shift, check-xprop, check-power, check-ir,
check-flat-timing, check-clock), with the figures of run 18: idle 11.6% and one site
33.2% of full-load standard-cell power, both levels at 1.25 times 0.393% VDD and
0.355% VSS from sign-off's drops, flat timing +0.170 ns setup and +0.039 ns hold.

Release verdicts
----------------

``make release`` ran ``signoff run --release`` on each level after ``make signoff``
(29 minutes for both). The release bars allow nothing open, so every row of
``signoff/pending`` fails there (``release-1.0/release.txt``).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - level
     - release verdict
   * - stats_lane
     - SIGNOFF FAIL, 30 passed; failed: mutants (25 of 30, 83.3% against 85%);
       not applicable: frozen, rebuilt, levels
   * - concentrator
     - SIGNOFF FAIL, 30 passed; failed: mutants (25 of 30), levels (it reads the
       lane's release report, which says FAIL); not applicable: frozen, rebuilt

Release 1.0 is therefore not signed off. Everything else that both levels are
judged on passes at the release bars.

Hand-off
--------

``make handoff`` wrote every view of both levels and then ran the hand-off checks on
the handed-off files alone, in 91 s. All passed (``release-1.0/handoff_checks.txt``).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - check
     - run 20
   * - views
     - 26 files, each level's GDS, LEF, DEF, netlist, Liberty and SPEF at three
       corners, SDC of two modes and scan chains
   * - sdc
     - each handed-off SDC read back in a fresh session gives the project's slack at
       three corners, difference 0.0000 ns, and sources no file
   * - timer
     - top with the lane's Liberty: func setup +0.0313 ns (sign-off +0.0297), func
       hold +0.0349 (+0.0357), shift setup +24.766 (+24.804), shift hold +0.0133
       (+0.0333); no unresolved cell, no untimed endpoint
   * - router
     - four lanes on the abstract's master, 154 pins agree in LEF, Liberty and
       netlist, every lane pin reached by a wire, placement clean
   * - link
     - lane 18,862 and top 43,894 instances, none unresolved
   * - annotation
     - lane none unannotated; top 128 at each corner, all unconnected read outputs
       of the reorder-buffer SRAMs
   * - flat
     - func setup +0.170, hold +0.039, shift setup +29.354, hold +0.039 ns, equal to
       check-flat-timing on the flow's views
   * - chip
     - 315 nets routed from the top's abstract to the die edge, none without wire, no
       routing violation
   * - liberty
     - no port of either level's view more than 2.6 ps optimistic against its
       routed netlist, none timed on one side only

``make check-handoff-cases`` spoiled one view a case and each check failed as it
must: a lane pin renamed in its LEF (router), a net removed from the lane's SPEF
(annotation), the sign-off helper sourced again (sdc), a top pin drawn inside its
obstructions (chip: global routing stops), a lane arc made 1 ns faster (liberty,
+0.998 ns optimistic) and a lane port without arcs (liberty, timed on one side).
The six cases took 84 s.

CI (``.ci/run`` in a clean clone with an empty home folder) passed 16 of 16 steps in
1,213 s at 016e820, with the power report cases among them.

Workload power and IR drop
--------------------------

``make handoff-power`` split each workload's power by lane, top level and block and
by kind, and ran the router's grid analysis of each level per workload. The figures
are in ``doc/power.rst``, written by ``make power-table`` from run 20's summary.
The levels add up to check-power's report within 0.1 uW.

Three things in these figures need a note.

- The router's grid analysis reads the worst drop two to four times higher than
  sign-off's: the top at full load 0.495% VDD against sign-off's 0.278% at 112 mW,
  the lane 0.156% against 0.037%. Given sign-off's own cell powers and sources in a
  scratch session, the router still read 2.29 mV against 0.44 mV in the lane and
  7.22 against 3.34 mV at the top, while the lane's average drop agreed (0.047
  against 0.048 mV). So the gap is in how the two solvers treat the worst points,
  and it was not resolved. Both figures are within the limits, and the table gives
  both sums at 1.25 times (0.81% and 0.39% VDD).
- The lane's idle VSS drop, 0.110%, is close to its full-load one. It sits at the
  early clock branch's delay cells (``clock_early_delay_*``, x 704 um, y 57 um),
  which toggle on the ungated clock in every workload, so the local drop there is
  the same at idle (1.32 mV) and at full load (1.37 mV).
- Every figure that includes SRAM power is an estimate. The SRAM models give a fixed
  energy per access and no split by supply, and the SRAMs' own grids are not in the
  layouts.

The README's table gave the top's IR drop as 0.272% since run 16; sign-off's figure
is 0.278% in runs 18, 19 and 20, and the table now says so.

Views
-----

Each corner's Liberty is written in a session of its own, as before. The first
clock-to-output arc of the lane's views reads 1.862 ns slow, 1.171 typical and
0.774 fast, so the fast view does not carry slow delays. The liberty check found
the reset arcs pessimistic by up to 5 ns, because the views were written with
``test_mode`` free and so include the test-mode reset paths, and the inputs' checks
carrying the block's 5% derates; the integration notes say both.

Not checked
-----------

- Flat timing, the hand-off checks, the workload power and IR drop and the chip trial
  are the project's own scripts, not sign-off's.
- The chip trial routes only to the die edge with no other cells, at R0 only.
- The router's timer, given the handed-off netlist, parasitics and the project's
  SDC in a session of its own, read func setup -0.087 ns at ``scan_out[3]`` where
  OpenSTA and sign-off read +0.031 and +0.030, and where the flow's own report on the
  final database reads +0.031. The likely cause is another choice of the
  mean-arrival reference register, which was not looked into. The handed-off SDC
  fixes the reference pins, and every hand-off timing figure is OpenSTA's.
- The chip-level constraints of the liberty check move the mean-arrival budgets by
  the mean insertion that the check measures (1.772 ns slow for the top's
  ``core_clk``), about 0.1 ns below check-clock's mean (1.872 ns), which counts
  another set of registers. Both sides of the comparison read the same file, so
  the comparison holds, but the absolute slacks there are not sign-off's.
