Mutant survivors, reset cycles, the abort rule and the clock budgets
====================================================================

Run 17 rebuilt both levels from a clean clone at commit 0c00ba8 with sign-off 1.6d and
judged them with ``make signoff``. The layout is unchanged from run 16, and every
layout figure repeated. This record covers what was done about the open items of run
16: the mutation scores, the last column group counted after an abort, and the clock
insertion budgets.

Mutant survivors
----------------

Both levels catch 25 of the 30 mutants drawn over all modules, against a bar of 26.
Each survivor was read at its place and an input sequence was looked for that shows it
at a port.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - level
     - survivor
     - why no port shows it
   * - lane
     - 1, 3, 15: a busy term of the root gate's enable inverted (defect counter,
       histogram clear stage, bank 0 write enable)
     - Each holds the lane clock open while the unit is idle. The only other effect
       would close the clock while that unit alone has work, and in every case another
       unit's busy term covers the same cycles (the column-sum pipeline for the defect
       counter's compare and log stages, the step state and the histogram's own busy
       register for a clear). Every register behind the root gate holds its value when
       its own enable is low, so extra edges change nothing.
   * - lane
     - 9: the event queue's entries without reset
     - An entry is read only while the queue's count says it is valid, and the count
       and pointers have their reset.
   * - lane
     - 14: ``check_cancel`` stuck at 0 in ``check_low``
     - A command in the cycle in which a group with a low column leaves the last compare
       stage sets the step's low flag. The flag feeds only the verdict code, the
       verdict comes only at the end of a step, and the next step's first frame start
       clears the flag before that. ``STATUS`` does not show it.
   * - top
     - 5, 17: lane 2's control busy stuck at 1, and its column-sum busy term inverted
       in the root enable
     - As for the lane's 1, 3 and 15.
   * - top
     - 14: a bank's ``read_pending`` without reset
     - The lane clock is gated off in reset, so the flag keeps its value and the first
       edge after reset may load the bank's output into its read register. That
       register is read only after a read of its own has loaded it again.
   * - top
     - 16: lane 1's reset synchroniser's first stage without reset
     - The lane leaves reset one cycle early. No lane input moves before edge E5
       after the reset (the top's registers that drive them are in reset until E2 and
       the first command or request reaches a lane at E5), so the lane sees only
       zeros in the cycle that it gains.
   * - top
     - 33: bit 0 of the lane address inverted at its compare with 5
     - Equivalent for all sixteen addresses, left undecided by sign-off's proof
       (``make check-mutant-proof``).

Sign-off's proof was read for each survivor (``mutants/proofs``). From its start of
zeros, with latches and instances cut out, it finds the lane's 1, 3 and 15 not
equivalent within two frames, and stops on its limits for 9 (conflicts) and 14
(timeframes). At the top each proof is cut off by a CPU limit of 20 s, which stays at
20 s with ``patience = 10``, so mutant 33 stays undecided at every patience; with
patience 10 both levels again caught 25 of 30.

Two lane survivors were then proved with ABC's property-directed reachability (pdr),
on miters of the units they touch, from a start of zeros with every input free, reset
included (``make check-mutant-proof``, in CI, each proof
beside a miter that must fail):

.. code-block:: text

   proof queue_miter: proved (Time =    79.59 sec)
   proof queue_miter_any_cycle: fails, asserted in frame 1
   proof head_miter: proved (Time =     3.07 sec)
   proof head_miter_any_cycle: fails, asserted in frame 3
   proof cancel_miter: proved (Time =     3.18 sec)
   proof cancel_miter_any_cycle: fails, asserted in frame 4

The queue without its entries' reset keeps valid, ready, busy and the valid head equal
to the design's in every cycle, and lane control, the head's only reader, ignores the
head's fields while it is not valid. Both copies see the same gated edges, so mutant 9
changes no port and is equivalent, and the lane's row becomes a tool item like the
top's: without it 25 of 29 are caught (86.2%). For mutant 14 the proof covers lane
control only: the extra ``check_low`` pulse after a command changes none of its
outputs, but the pulse also holds the column sum's busy term, and so the lane clock,
one edge longer, which no proof here covers.

The enable terms are answered by an own check, since the sign-off bench may not look
inside the design. The specification now states when each root gate must be open and
when it must be closed, and ``make check-gate-rule`` binds a checker to every lane and
site and runs the twelve testbench runs with it (36 s). Four lane copies that hold the
root gate open, among them the survivors 1, 3 and 15 and the top's 5, fail the idle
and one_site runs at edge 18 (``make check-gate-rule-cases``, in CI).

The reset survivors are answered by exact first cycles after each reset. The top's
bench now makes an access in the first cycle that each port takes and one a cycle
before, in every reset-alone case. A copy of the top with the synchroniser's first
stage unreset fails the resets, overflow and lane_stress runs, and one with the test
bypass stuck on fails resets. The same faults inside a lane only pass all twelve runs,
for the reason in the table, and fail the lane bench's control run.

The lane's own bench is now its design bench, which counts at a release. Run alone,
with sign-off 1.6d on the lane's sources and netlists, it passes bench, coverage and
gatesim and catches 25 of 30 and 19 of 20, where the top's bench caught 23 of 30 at
the lane. No bench can reach 26 of 30 with these draws: the five survivors of each
level show at no port.

The last group counted after an abort
-------------------------------------

A command stops the column check, and the interface now states which groups still
count: with the frame end sampled at edge F and the command at F+d, the first
max(0, min(G, d-8)) groups. Group g is issued at F+5+g and its result enters the fail
register at F+9+g, and the command clears every stage from the edge after F+d. The
lane bench's abort sweep holds the fail count and log to this at every delay. A copy
of ``column_sum`` that keeps the group in its last compare stage passed the old sweep,
which took any leading run of groups, and fails the new one at delay 8
(``make check-abort-case``, in CI).

Clock trees
-----------

``make report-clock-stages`` groups the top's register clock pins by tap, depth and
the gates on their way, and walks to the earliest, a mean and the latest sink. On run
17, ``core_clk``:

.. code-block:: text

   core_clk at the slow corner: 3824 register clock pins, mean 1.863 ns, min 0.757, max 2.135
     u_clock_east            7 stages, 1 gates:   690 pins, mean 1.573 ns
     u_clock_head            8 stages, 1 gates:   554 pins, mean 1.813 ns
     u_clock_west            9 stages, 1 gates:   563 pins, mean 1.991 ns
     u_clock_west            9 stages, 2 gates:  1664 pins, mean 1.995 ns
   mean sink:
     u_clock_entry        sg13g2_buf_16   in 0.058 out 0.248 ns,  2 loads over 1649 um
     u_clock_spine        sg13g2_buf_16   in 0.273 out 0.518 ns,  5 loads over 2554 um
     u_clock_head         sg13g2_buf_16   in 0.622 out 0.888 ns,  2 loads over 1108 um
     (two tree levels, a reorder buffer entry gate, its buffer, a leaf buffer)  1.851 ns

The trunk takes 0.81 to 0.89 ns to the taps: the entry buffer, the spine buffer, whose
net spans 2.5 mm, and the tap. The west spine holds 2,267 of the 3,790 registers, most
behind a site's root gate and a leaf gate, and reaches them in six stages below its
tap at 0.15 to 0.27 ns a stage. The tree builder aimed at a slew of 83.6 ps at the
registers, so it put a buffer behind every gate and filled its leaves with 2.6 pins on
average: 1,535 buffers, 1,450 of them leaves.

The one attempt was at that aim: the tree built with ``-max_slew 0.18`` (ns). Judged
at the flow's ECO stage:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 17
     - slew aim 0.18 ns
   * - core_clk tree buffers, leaves
     - 1,535, 1,450
     - 415, 363
   * - core_clk registers, mean insertion
     - 1.872 ns
     - 1.805 ns
   * - rx_clk registers, mean insertion
     - 1.688 ns
     - 1.777 ns
   * - flow's setup at the slow corner
     - +0.031 ns
     - -0.074 ns
   * - flow's hold at the fast corner
     - -0.055 ns
     - -0.010 ns

The gain was 0.07 ns, since the depth comes from the trunk and the two gates rather
than from the leaves, and setup moved the wrong way, so the change was not taken.

The insertion budgets are now derived in the specification from each tree's longest
planned branch, at 0.06 ns for a clock port, 0.30 ns for a trunk buffer or a clock
gate and 0.23 ns for a tree buffer, and from the sequencer port's budget for its early
branch. ``check-clock`` holds them and reports the skew between the top's registers
and the lanes' port registers from the flat timing session:

.. code-block:: text

   pass  stats_lane tree              slow mean 1.369 ns, budget 1.58 ns (3389 of 3393 clock pins)
   pass  concentrator seq_bin output  slow mean 0.773 ns, budget 0.80 ns (17 pins)
   pass  concentrator other core_clk  slow mean 1.872 ns, budget 2.18 ns (3790 pins)
   pass  concentrator other rx_clk    slow mean 1.688 ns, budget 1.97 ns (3832 pins)
   pass  concentrator seq_cmd capture slow mean 0.771 ns, budget 0.80 ns (17 pins)
   pass  concentrator lane core_clk   slow mean 0.840 ns, budget 0.96 ns (4 pins)
         skew slow all  lane ports minus top launch      0.403 ns  (lanes 0 and 2: 0.26, 1 and 3: 0.47)
         skew slow all  top capture minus lane launch   -0.378 ns
         skew fast all  lane ports minus top launch      0.159 ns
         skew fast all  top capture minus lane launch   -0.170 ns
   clock check passed

The lanes' port registers are clocked about 0.4 ns after the top's registers that
launch into them, which the paths into the lanes gain in setup and pay in hold
buffers, and the top captures the lanes' outputs about 0.4 ns before they launch,
which those paths pay in setup out of the spine's 2.5 ns. Flat timing across both
levels meets setup by 0.170 ns and hold by 0.039 ns with it.

Weak points of the new checks
-----------------------------

- The gate rule allows a drain after the last activity: nine edges after a transfer or
  command and seven after a verdict at a lane, four ``rx_clk`` edges and 280 cycles at
  a site. The twelve runs drained in at most three, none, four and 133. A copy that
  holds a gate open a little longer than it should, within those allowances, passes.
  The four failing copies all hold the gate open for good. The rule's "must be high"
  part covers only work that shows at the unit's ports; words waiting in a site's
  reorder buffer are covered by the 280-cycle allowance. The gate-rule runs were made
  in Verilator only.
- Two of the lane bench's new reset messages (a write driven at E2 taken, a frame start
  at E5 not taken) fired on none of the faulty copies, and the lane bench's control
  run stops at its twentieth error inside its first reset case, so the later reset
  cases were not seen failing on their own.

Results
-------

.. code-block:: text

   stats_lane    SIGNOFF OPEN  28 passed; open: mutants (lock not applicable in a clone)
   concentrator  SIGNOFF OPEN  28 passed; open: mutants, levels
   own checks    0 failed (check-clock now passes; idle 11.6%, one site 33.2%,
                 IR at 1.25 times 0.376% VDD and 0.340% VSS)
   top           setup +0.030 ns, hold +0.033 ns, power 93.6 mW, DRC, LVS and antennas clean
   lane          setup +0.270 ns, hold +0.101 ns, power 11.1 mW, die 1,198,205 um2 against
                 the locked goal of 1,199,000 um2

Run 18 repeated both levels from a clean clone at commit c810f14, with the lane's own
bench as its design bench. Every layout figure, the top's sign-off and every own check
came out as in run 17, and so did the lane's mutants, 25 of 30 and 19 of 20, now by
the bench that counts at a release. The lane's sign-off takes its power from its
bench's histogram run, which streams a pair every cycle: 15.73 mW, where the top's
workload gave 11.05 mW. The top adds each lane's figure from the lane's own run, so its
sign-off power reads 112.29 mW (93.60 in run 17), and the combined IR drop at 1.25
times power 0.393% on VDD and 0.355% on VSS. The power targets are judged by
check-power on the top's three workloads over both levels' routed netlists, which
read 11.6% idle and 33.2% for one site, as before.

Sign-off 1.6d still leaves the top's mutant 33 undecided, so that row stays a tool
item; with it counted the top misses 26 of 30. Still open: the mutants of both levels,
25 of 30 against 26, with the survivors above, and the top's verdict on the lane,
which follows the lane's. The lane's run here used the top's bench; run 18 repeats
both levels with the lane's own bench as its design bench.

CI (``bash .ci/run`` in a clean clone with an empty home folder) passed 15 of 15
steps in 985 s at commit c810f14, and again in 967 s at commit 86955c2 with the lane's
mutant proofs in check-mutant-proof (92 s), beside the abort case (76 s) and the
gate-rule cases (97 s). At 86955c2 the top's twelve runs also passed in the team's
simulator.
