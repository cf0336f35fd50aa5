Release 1.3 again: shared tie cells bring the lane's utilization inside its target
==================================================================================

Release 1.3's first release run (run 30 at ccd5ebe, :doc:`15-release-1.3`) left one
figure of the plan open: the routed lane's utilization with its spares was 55.07%,
over the outline's 54% within one point, so ``make check-floorplan`` and
``make check-spares`` failed on it. The outline is released and a smaller cluster
radius takes more clusters, so the area had to come from somewhere else. This record
covers runs 31 to 33: the cause, the change, a release run that stopped on a make
ordering fault, and run 33, the release run that now stands as release 1.3.

Commits
-------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - commit
     - what changed
   * - add93a9
     - The repair stage shares tie cells along a macro's pin edge
       (``flow/lib/repair.tcl``): groups of at most seven tied pins within 30 um keep
       the tie cell nearest the group's middle, whose net is dont_touch; the spare plan
       lists 64 clusters at the top; the specification's estimates follow.
   * - f682dca
     - The utilization rows dropped from ``signoff/pending``.
   * - a18aea9
     - The floorplan, scan and spare checks take the latest stage in flow order, so
       that with no stage given they read the spare stage ``7_1_spares`` and not
       ``7_place`` before it.
   * - 9389201
     - The top's sign-off waits for the top's routed views, which its faults read
       (run 32).
   * - 1842429
     - ``make check-antenna-strict`` (``scripts/antenna.mk``): the stricter antenna deck,
       made at run time from the kit's, on both levels' merged GDS, run by
       ``make signoff`` beside the hand-off; its bad case in CI.
   * - 06339bf
     - ``make signoff`` builds both levels first and runs the stricter antenna check
       beside the sign-off runs and the own checks (run 34).
   * - 2f114af
     - CI runs its simulation and proof steps (mutant proofs, abort case, gate rule
       cases, ``SITE_BINS`` copies) in one chain beside the other steps.

Cause
-----

A scratch count of the routed lane of run 30 by cell kind (not kept) showed 636 tie
cells outside the spares, 4,616 um2 or 0.39 points of utilization: 632 of them drove
one bank pin each. A bank has 158 tied pins along its south edge, its BIST inputs low
and its bit mask and ``A_DLY`` high, and the repair stage gave every tied pin a tie
cell of its own. One tie cell can drive up to eight pins, and the tied pins of a bank
stand a few microns apart in one row.

Run 31: scratch tries
---------------------

Run 31 was a series of layouts in a scratch clone, each from run 30's synthesis and
stages up to the scan stitch, judged at the spare stage and then routed at both levels
(the lane in 31 s, the top in 95 s).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - try
     - outcome
   * - tie cells merged after the repair stage's tie fanout repair, groups of eight
       within 30 um
     - the stage printed 632 tie cells shared as 140, but the database at the spare stage
       still held 639 tie cells with one load each: the design repair that follows in
       the same stage gave each pin its own tie cell again.
   * - the same, groups of seven, each shared net dont_touch
     - 147 tie cells outside the spares at the spare stage; standard-cell area there
       342,588 um2 against 346,554; routed lane 54.77%, setup +0.330 ns and hold
       +0.115 ns in the flow's ECO stage; sign-off timing alone +0.388 and +0.115 ns
       (lane), +0.104 and +0.039 ns (top). The top's grid took 49 clusters where it had
       taken 51, since the spare stage puts each grid cluster on the nearest free spot
       of a placement that has changed.

Seven is one under the Liberty fanout limit, as for the spares' tie cells. The scratch
routed top of run 31 also carried the metal-only trial below and the first run of the
stricter antenna check; its ``12_eco.def`` at both levels is byte for byte run 33's.

Run 32: release run, stopped
----------------------------

Run 32 was ``make signoff SIGNOFF_FLAGS=--record`` at f682dca in the project's checkout
with ``build/`` linked to an empty folder (2,173 s). The lane was SIGNOFF OPEN on its
mutants row as before; the top was SIGNOFF FAIL on its ``faults`` check: the power and
flat timing faults ran their commands without the fault first and found
``build/concentrator/views/concentrator.v`` missing, since make wrote the top's routed
views only for the own checks, after the top's sign-off. Every own check passed
(13 of 13) and so did the hand-off. 9389201 makes the views a prerequisite of the top's
sign-off. In run 30 the same make file had passed that check, with the views written
ahead of the top's sign-off in the log; why make took another order there was not
found. Run 32 was stopped during ``make release``, and its ``--record`` rows were not
kept.

CI at f682dca, run beside run 32, passed 18 of 19 steps in 1,196 s: the floorplan check
failed on the lane's utilization estimate of 52.86% on ``7_place``. The check took the
latest stage by name, where ``7_place`` sorts after ``7_1_spares``, and so read the
placement before the spares; the shared tie cells took 0.33 points off it. a18aea9 reads
stages in flow order: on the spare stage the estimate is 53.33%.

Run 33: release run
-------------------

Run 33 is the release run at 1842429: ``make signoff SIGNOFF_FLAGS=--record`` in the
project's checkout with ``build/`` linked to an empty folder (3,588 s, of which the
stricter antenna check took 21 minutes after the own checks), then ``make release``
(1,401 s) and ``make check-handoff-cases`` (68 s). Every figure below is run 33's.
Excerpts are in ``runs/release-1.3-run33/``, written by ``scripts/release_excerpts.sh``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - configuration
     - verdict of run 33
   * - ``stats_lane``
     - SIGNOFF OPEN, 29 passed; open: mutants (25 of 30, the 'tool:' row, tried
       again with the same result)
   * - ``concentrator``
     - SIGNOFF OPEN, 30 passed; open: levels, which follows the lane's verdict; its
       own mutants check passes (26 of 30, 86.7%)
   * - release verdicts
     - SIGNOFF FAIL on the lane (mutants) and on the top (levels), 30 and 31 checks
       passed, as the release bars allow nothing open
   * - own checks
     - 13 of 13 pass, ``check-floorplan`` and ``check-spares`` among them (lane
       utilization 54.77%)
   * - stricter antenna check
     - no marker in either level's merged GDS (lane 261 s, top in about 21 minutes)
   * - hand-off
     - every view written and every hand-off check passed; each of the six spoiled
       views of ``make check-handoff-cases`` fails its check (68 s)

The spares
----------

Every later stage's ``spares:`` line reads 0 moved, 0 not FIRM, 0 inputs off their tie
net and 0 outputs connected at both levels (``spare_stages.txt``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (``make check-spares`` on the routed databases, run 33)
     - lane
     - top
   * - clusters, unit and grid (the plan's list)
     - 22: 5 and 17 (22 planned)
     - 64: 15 and 49 (64 planned)
   * - spare cells, types off the plan
     - 374, 0
     - 1,088, 0
   * - spare inputs, floating or off their cluster's tie nets
     - 594, 0 and 0
     - 1,728, 0 and 0
   * - widest tie fanout, functional loads on tie nets
     - 7 (limit 8), 0
     - 7 (limit 8), 0
   * - spare outputs on a net, spare pins on a clock net
     - 0, 0
     - 0, 0
   * - worst register to its nearest full cluster
     - 188.2 um (``u_control.check_pairs[7]`` to ``g10``), at most 200
     - 182.9 um (``u_site0.u_buffer.g_fifo[1].data[31]`` to ``g04``), at most 200
   * - spare area
     - 5,469 um2, 1.50% of 365,104 um2 of standard cells
     - 15,909 um2, 1.91% of 831,240 um2
   * - utilization (lane)
     - 54.77% against 54% within one point
     -
   * - tie cells on bank pins
     - 140, from 632
     - 192, from 1,016
   * - spare flip-flops and clock gates set aside by the scan and gating checks
     - 22 and 22
     - 64 and 64; 152 and 152 in the whole design
   * - the handed-off netlist
     - 22 clusters, every input tied, no output on a net
     - 64 clusters, every input tied, no output on a net

Every rule of the spare check passes at both levels. The three spoiled copies of the
lane's database (an input left floating, an output driving lane control's register
``aborted``'s data net, the ``control`` cluster removed) each fail
``make check-spares-cases`` with their own reason on the routed lane itself, whose
unspoiled copy now passes (``spare_cases.txt``); CI runs them on the spare stage. The
check's log is in ``spares.txt`` and each stage's line in ``spare_stages.txt``.

.. image:: stats_lane/spares.png

The routed lane of run 33 with its 22 clusters marked in green.

.. image:: concentrator/spares_small.png

The routed top of run 33 with its 64 clusters marked in green.

Metal-only trial
----------------

The trial script ``runs/release-1.3/metal_trial.tcl`` ran unchanged on a scratch copy
of run 31's routed top, whose DEF is run 33's, and sign-off's ``frozen`` check ran
from a scratch configuration, not committed, as for run 30 (:doc:`15-release-1.3`).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - trial on run 33's top
   * - net and load
     - ``_03288_`` into ``_29881_/A``, setup 3.205 ns and hold 0.384 ns before, 2.927
       and 0.472 ns after (the flow's timer, extracted)
   * - spares used
     - ``spare_register_block_buf1``, ``_inv1``, ``_inv4``; their inputs came off
       ``spare_register_block_low3`` and ``_low1``
   * - nets routed again
     - 6, 0 router violations, 0 antenna violations
   * - sign-off ``frozen``
     - PASS, 5 of 5: ``base_layers``, ``ports``, ``pins``, ``pin_order`` and
       ``outline`` with 0 changes; cells added, removed, resized and moved 0, nets
       rerouted 6
   * - sign-off ``routing``, ``antenna``, ``grid``, ``slack``
     - PASS each: worst setup +0.104 ns and worst hold +0.039 ns, equal to the
       release's top

The base layers held. The lines are in ``runs/release-1.3-run33/metal_trial.txt``.

Run 34: rebuild from a clean clone
----------------------------------

Run 34 was ``make signoff`` at 06339bf in a scratch clone with its own empty build
folder, without ``--record``, to time the new order of ``make signoff`` and to see
whether the committed files rebuild release 1.3. It took 2,813 s, against run 33's
3,588 s. Both levels' ``12_eco.def`` are byte for byte run 33's, every sign-off figure
of both levels equals run 33's but the bench's own run time, the verdicts are run 33's
(sign-off's ``record`` check passed against ``runs/signoff.csv``; its ``lock`` check had
nothing to compare at the scratch clone's location and read N/A), all 13 own checks
and the hand-off checks pass, and the stricter antenna check finds no marker
(``rebuild_run34.txt``).

Release 1.3 against release 1.2 and run 30
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.2 (run 26)
     - run 30
     - run 33
   * - lane setup and hold, sign-off
     - +0.346, +0.117 ns (release 1.1's lane)
     - +0.338, +0.106 ns
     - +0.388, +0.115 ns
   * - top setup and hold, sign-off
     - +0.083, +0.052 ns
     - +0.168, +0.035 ns
     - +0.104 (``seq_bin[10]``), +0.039 ns (``seq_bin[3]``, shift, fast)
   * - flat setup and hold
     - +0.247, +0.053 ns
     - +0.223, +0.058 ns
     - +0.330, +0.061 ns
   * - block standard-cell power, full load
     - 55.953 mW
     - 55.894 mW
     - 55.874 mW, the spares in it
   * - clock power, block
     - 21.59 mW
     - 21.571 mW
     - 21.520 mW
   * - idle and one-site power
     - 11.42%, 33.30%
     - 11.36%, 33.41%
     - 11.20%, 33.23%
   * - IR drop at 1.25 times, levels added
     - 0.371%, 0.338%
     - 0.375%, 0.344%
     - 0.366%, 0.346%
   * - IR drop, top and lane, sign-off
     - 0.267%, 0.030%
     - 0.268%, 0.032%
     - 0.264%, 0.029%
   * - flip-flops behind leaf gates
     - 92.06%
     - 92.05%
     - 92.05% (19,528 of 21,214), spares set aside
   * - top chains 16 to 19
     - 956, 956, 957, 973
     - 961, 961, 961, 959
     - 961, 961, 961, 959
   * - clock insertion, lane tree and top ``core_clk`` means, slow
     - 1.432, 1.903 ns
     - 1.447, 1.925 ns
     - 1.481, 1.921 ns
   * - lane utilization, routed
     - 54.50%
     - 55.07% (open)
     - 54.77%
   * - standard-cell area, lane and top
     - top 816,690 um2 (the ECO'd top)
     - 368,741 and 837,451 um2
     - 365,104 and 831,240 um2
   * - synthesized cells, lane and top
     - 14,400 and 34,921
     - 14,400 and 34,921
     - 14,400 and 34,921
   * - Liberty against netlist, most optimistic port
     - 3.0 ps
     - 3.3 ps
     - 5.4 ps (``scan_out[19]`` of the top, slow setup)
   * - throughput
     - 208 Mpixel/s
     - 208.2 Mpixel/s
     - 208 Mpixel/s

The top's setup margin moved from +0.168 to +0.104 ns at the same place, the
``seq_bin`` outputs, whose registers sit on the tree's early branch; the top's hold
rose from +0.035 to +0.039 ns at the same outputs in shift mode. Both are the
placement's and the tree's, since no timed path goes through a tie cell.

CI
--

CI (``.ci/run`` in a clean clone of main with an empty home folder) passed 20 of 20
steps in 1,337 s at 1842429, run beside run 33's ``make signoff``, with the stricter
antenna check's bad case as the new step, and again in 1,383 s at c7bcff2 beside run
34. Alone at 06339bf it passed 20 of 20 in 1,342 s, over the 20-minute aim: on this
machine the benches and mutants of the sign-off step took 740 s (616 s in run 30's CI)
and the four simulation and proof steps after it 465 s. 2f114af runs those four in one
chain beside the other steps, and CI then passed 20 of 20 in 850 s at 2f114af, run
alone (``ci.txt``). Later commits change documents and run records only. In these
scratch clones sign-off's ``lock`` check found no locked files beside the clone and read
N/A; in run 33, in the project's checkout, it passed at both levels (3 of 3), and so
did the release runs' ``lock``.

Weak points and what was not checked
------------------------------------

- The lane's utilization before routing reads 53.33% on the spare stage, which CI
  checks, and the routed lane's 54.77% rests on the 1.4 points that the tree, hold
  buffers and repair add after it. A change that adds area after placement moves the
  routed figure and not CI's.
- The top's worst hold is at ``seq_bin[3]`` in shift mode at the fast corner
  (+0.039 ns): 6 ps above release 1.0's +0.033 ns, which the target names. No repair
  aims at it.
- The handed-off SDC read back in OpenSTA gives the top's functional setup as
  +0.054 ns on the same path as sign-off's +0.104 ns (``seq_bin[10]``), 0.051 ns under
  it (run 30: 0.039 ns under); the hand-off check passes it as positive, and the
  difference was not traced in this run.
- Why run 30's make wrote the top's views before its sign-off, and run 32's did not,
  was not found; the prerequisite now fixes the order.
- A shared tie net runs up to 30 um along a bank's pin row; the router routed it clean
  and no timed path goes through it, but no check measures its length.
- The distance rule for spares is Manhattan to a cluster's centre and ignores the banks
  and lanes in between; the metal-only trial used three buffering cells on one net, and
  no spare flip-flop, clock gate or long new wire has been tried.
- ``runs/signoff.csv`` still holds release 1.2's ``concentrator_eco`` rows.
- The plan's cluster list is tied to the placement, as run 31 showed at the top (51
  grid clusters became 49 once the tie cells changed the placement).
