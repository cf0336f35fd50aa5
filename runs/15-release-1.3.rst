Release 1.3: release 1.2 folded into the sources, and spare cells
=================================================================

Release 1.2 added the register ``SITE_BINS`` as a functional ECO on release 1.1's
routed top: 106 new cells, so every mask of the top changed, and later layouts would
have had to start from a patch on an old database. Release 1.3 is the base-layer respin
that follows such an ECO. The ECO's RTL, model and testbench patches are now the
sources, both levels are laid out again from RTL, and both levels carry clusters of
spare cells, so that the next fix can be made in metal alone. The plan of the spares,
with the reasons for the mix, the places and the ties, is the specification's section
"Release 1.3: spare cells", and its review is rows E1 to E8 of the design review.

Run 30, the release run recorded here, left the lane's utilization open (55.07%).
Runs 31 to 33 (:doc:`16-release-1.3-ties`) shared the tie cells on the banks' pins and
made release 1.3 again at 1842429, which now stands as release 1.3. The pictures that
this record shows (``stats_lane/spares.png``, ``concentrator/spares_small.png``) are
now run 33's; run 30's are in the repository's history at ccaeb6e. Run 30's excerpts
stay in ``runs/release-1.3/``.

Commits
-------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - commit
     - what changed
   * - f9df7c2
     - Release 1.2's three patches applied to ``rtl/``, ``model/`` and ``tb/``; the
       patch copy, the ECO stage and the ECO's sign-off configuration retired (release
       1.2 rebuilds from 5ca8944); the two spoiled copies of ``SITE_BINS`` (a write
       that does not clear, a code stored in another site's field) kept as patches in
       ``tests/cases/site_bins/`` that must fail the top bench on the folded sources
       (``make check-site-bins-spoiled``, in CI); the LEF pin tables of release 1.2
       (``runs/release-1.2/*.pins.lef``, written by ``scripts/lef_pin_table.tcl``) as
       the reference of ``make check-lef-pins``. ``rtl/`` differs from release 1.1's by
       the RTL patch alone, and no later commit of this release changes ``rtl/``.
   * - fc9df65
     - ``make lec-top``: the routed top proved equal to the RTL by the equivalence
       checker.
   * - f9c0c1a
     - The plan of the spares in the specification, and its review (E1 to E8).
   * - 20993fc, dbcb8a6
     - The stage ``7_1_spares`` at both levels (``flow/lib/spares.tcl``, with each
       level's unit list and grid in ``flow/*/spares.tcl``), the ``spares:`` report of
       every later stage, and each level's routed layout drawn with the spares marked.
   * - 71f6ce8
     - ``make check-spares`` on both levels' routed databases and handed-off netlists,
       with three spoiled copies of the lane's database (``make check-spares-cases``;
       in CI on the lane's spare stage); the scan and gating checks set spare
       flip-flops apart by name and print how many.
   * - e1627b9
     - The lane's utilization over its bound listed as open in ``check-floorplan`` and
       ``check-spares``.
   * - de185a3
     - The top's pins placed from release 1.2's pin table in the floorplan, so both
       levels' LEF pins equal release 1.2's; the LEF comparison leaves the pins' antenna
       figures out, since they follow the new layout.
   * - 27de6bb
     - The top's mutants row dropped from the pending list: on the folded sources the
       top's mutants check passes.
   * - ccd5ebe
     - The lane's scan chain fault and the placed check of CI skip the spare
       flip-flops (run 28).

Runs 27 to 30
-------------

Run 27 was a series of scratch tries at 20993fc and the commits after it, each in a
scratch clone with its own build folder, then a whole ``make signoff`` at 20993fc. It
found a tie cell and a tie net of one name in the first metal-only trial (a Verilog
netlist cannot hold both, so the tie nets are now named ``spare_<cluster>_lowN``), the
stage's error on a lattice kept inside the core (E2), the lane's utilization of 55.07%
(E1), the top's pins moved by the new layout against release 1.2's abstract
(de185a3), and the top's mutants check passing on the folded sources (27de6bb).

Run 28 was ``make signoff`` at 27de6bb in the project's checkout with ``build/``
linked to an empty folder. The lane's ``scan_chain_cut`` fault tied the first scan data
input of the routed netlist, which was a spare flip-flop's and tied already, so the
shift still passed and the fault was not seen; and CI's placed check failed on the
lane's 22 spare flip-flops, whose clock pins the timer reports as unclocked. Commit
ccd5ebe makes the fault cut the first flip-flop that is not a spare (seen failing the
shift again: the pattern never reached ``scan_out`` on chain 3) and makes the placed
check look for a clock at every register clock pin, setting the spares apart by name.
The release step was stopped.

Run 29 was the release run at ccd5ebe (``make signoff``, 2,195 s); its machine was
shut down during ``make release``. Its build folder went with that machine, so this
record keeps nothing of runs 27 to 29 but the findings above and run 29's worst
slacks in the table of runs, which run 30 repeats.

Run 30 is the release run at ccd5ebe on a new machine, made as run 29 was:
``make signoff SIGNOFF_FLAGS=--record`` in the project's checkout with ``build/``
linked to an empty folder (2,073 s), then ``make release`` (1,319 s) and
``make check-handoff-cases``. Every figure below is run 30's. Excerpts are in
``runs/release-1.3/``, written by ``scripts/release_excerpts.sh``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - configuration
     - verdict of run 30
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
     - 11 of 13 pass; ``check-floorplan`` and ``check-spares`` fail on the lane's
       utilization alone (55.07%), listed in ``signoff/pending``
   * - hand-off
     - every view written and every hand-off check passed; each of the six spoiled
       views of ``make check-handoff-cases`` fails its check (52 s)

The lane's timing views were each written in a session with only their own corner
loaded, as the flow's abstract stage does: the fast view's clock-to-output of
``cfg_ack`` reads 0.840 ns against 2.109 ns in the slow view.

The spares
----------

The stage ``7_1_spares`` runs between timing-driven placement and the clock tree, as
the plan sets out. Every later stage prints a ``spares:`` line with the count of spare
cells, and of those that moved, lost their FIRM status, had an input taken off its tie
net or an output connected, with a line of its own for any that changed master. Every
count but the first was 0 at every stage of both levels, and no stage printed a changed
master (``spare_stages.txt``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (``make check-spares`` on the routed databases, run 30)
     - lane
     - top
   * - clusters, unit and grid (the plan's list)
     - 22: 5 and 17 (22 planned)
     - 66: 15 and 51 (66 planned)
   * - spare cells, types off the plan
     - 374, 0
     - 1,122, 0
   * - spare inputs, floating or off their cluster's tie nets
     - 594, 0 and 0
     - 1,782, 0 and 0
   * - widest tie fanout, functional loads on tie nets
     - 7 (limit 8), 0
     - 7 (limit 8), 0
   * - spare outputs on a net, spare pins on a clock net
     - 0, 0
     - 0, 0
   * - worst register to its nearest full cluster
     - 186.9 um (``u_defects.dead[0]`` to ``g10``), at most 200
     - 184.7 um (``u_site0.u_buffer.g_fifo[3].data[15]`` to ``g33``), at most 200
   * - spare area
     - 5,469 um2, 1.48% of 368,741 um2 of standard cells
     - 16,406 um2, 1.96% of 837,451 um2
   * - the same at the spare stage
     - 1.58% of 346,554 um2
     - 2.05% of 800,978 um2
   * - utilization (lane)
     - 55.07% against 54% within one point: open
     -
   * - setup at the slow corner before and after the spare stage (the flow's)
     - +0.664 and +0.664 ns
     - +0.072 and +0.072 ns
   * - spare flip-flops and clock gates set aside by the scan and gating checks
     - 22 and 22 (44 scan enable pins)
     - 66 and 66 (132 scan enable pins); 154 and 154 in the whole design
   * - the handed-off netlist
     - 22 clusters, 374 cells, every input tied, no output on a net
     - 66 clusters, 1,122 cells, every input tied, no output on a net

The lane's spare check fails on its utilization alone, which ``signoff/pending`` lists
under ``check-floorplan`` and ``check-spares``; every other rule passes at both levels.
The three spoiled copies of the lane's database (an input left floating, an output
driving lane control's first register's data net, the ``control`` cluster removed)
each fail ``make check-spares-cases`` with their own reason on the lane's spare stage,
in CI and on run 30's build (``spare_cases.txt``); the routed lane cannot serve, since
its unspoiled copy already fails the utilization rule. The check's
log is in ``spares.txt`` and each stage's line in ``spare_stages.txt``.

.. image:: stats_lane/spares.png

The routed lane with its 22 clusters marked in green, in the rows between and below the
four banks.

.. image:: concentrator/spares_small.png

The routed top with its 66 clusters marked in green, in the west head and along the
spine; the register block's four clusters stand together in the middle of the spine.

Metal-only trial
----------------

Before ``make release``, the trial script ``runs/release-1.3/metal_trial.tcl`` ran on a
scratch copy of run 30's routed top (``12_eco``), in a scratch clone. It finds by query
the nearest input pin, within 60 um of the register block's first cluster, of a
functional gate on a small signal net with at least 3 ns of setup slack and 0.2 ns of
hold slack, and puts the cluster's ``buf1``, ``inv1`` and ``inv4`` in series in front
of it, so the logic is unchanged. The three spare inputs leave their tie nets, the six
touched nets lose their wires, and the router routes them again incrementally, globally
and in detail. It then ran sign-off's ``frozen`` check from a scratch configuration,
not committed: the top's configuration with ``files.def`` on the changed top and a
``[frozen]`` table whose start is the routed top and which keeps ``base_layers``,
``ports``, ``pins``, ``pin_order`` and ``outline``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - trial on run 30's top
   * - net and load
     - ``_03288_`` into ``_49998_/B_N`` (a gate within 60 um of the register
       block's first cluster), setup 5.016 ns and hold 0.358 ns before, 4.760 and 0.446 ns
       after (the flow's timer, extracted)
   * - spares used
     - ``spare_register_block_buf1``, ``_inv1``, ``_inv4``; their inputs came off
       ``spare_register_block_low3`` and ``_low1``
   * - nets routed again
     - 6: ``_03288_``, the two tie nets and three new nets; 0 router violations, 0
       antenna violations
   * - sign-off ``frozen``
     - PASS, 5 of 5: ``base_layers``, ``ports``, ``pins``, ``pin_order`` and
       ``outline`` with 0 changes; cells added, removed, resized and moved 0, nets
       rerouted 6
   * - sign-off ``routing``, ``antenna``, ``grid``, ``slack``
     - PASS each (the same scratch configuration): worst setup +0.168 ns and worst
       hold +0.035 ns over both modes and all corners, equal to the release's top
   * - worst slack, the flow's timer
     - unchanged at both corners: setup +0.129 and +1.239 ns, hold +0.128 and
       +0.050 ns

The base layers held, so the plan and the stage stand as they are. The script's log
lines and the checks' lines are in ``metal_trial.txt``. Run 27 had made a trial of
the same kind on a scratch top from before the pin fix, with the same outcome (frozen
5 of 5, 6 nets rerouted), once the tie nets had names of their own.

Release 1.3 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 (run 26)
     - release 1.3 (run 30)
   * - lane setup and hold, sign-off
     - +0.346, +0.117 ns (release 1.1's lane)
     - +0.338, +0.106 ns
   * - top setup and hold, sign-off
     - +0.083, +0.052 ns
     - +0.168, +0.035 ns
   * - flat setup and hold
     - +0.247, +0.053 ns
     - +0.223, +0.058 ns
   * - block standard-cell power, full load
     - 55.953 mW
     - 55.894 mW, the spares in it
   * - clock power, block
     - 21.59 mW
     - 21.571 mW
   * - idle and one-site power
     - 11.42%, 33.30%
     - 11.36%, 33.41%
   * - IR drop at 1.25 times, levels added
     - 0.371%, 0.338%
     - 0.375%, 0.344%
   * - flip-flops behind leaf gates
     - 92.06%
     - 92.05%, spares set aside
   * - top chains 16 to 19
     - 956, 956, 957, 973
     - 961, 961, 961, 959
   * - clock insertion, top ``core_clk`` mean, slow
     - 1.903 ns
     - 1.925 ns
   * - lane utilization, routed
     - 54.50%
     - 55.07% (open)
   * - synthesized cells, lane and top
     - 14,400 and 34,921
     - 14,400 and 34,921, spares added in layout
   * - top mutants
     - 26 of 30 (ECO'd top); release 1.1's top 25 of 30
     - 26 of 30, 86.7%, on the folded sources
   * - throughput
     - 208 Mpixel/s
     - 208.2 Mpixel/s

The top's layout from RTL reads +0.168 ns of setup, at the ``seq_bin[15]`` output, where
release 1.2's ECO'd top read +0.083 ns; its hold fell to +0.035 ns at ``seq_bin[7]`` in
shift mode at the fast corner, from the sequencer port's output registers on the early
branch of the tree, which no repair aims at. The top's mutants check catches 26 of 30 on the folded
sources (bar 85%); its four survivors are all in the lanes' RTL as the top reads it
(lane control's ``busy`` stuck at 1, a lane reset synchroniser's first stage without
reset, a busy term of a lane's root gate enable inverted, and a lane port's address
bit inverted in a limit write decode), and the control draw's one survivor is a
histogram counter's flag without reset. Their lines are in ``signoff.txt``.

CI
--

CI (``.ci/run`` in a clean clone of main with an empty home folder) passed 19 of 19
steps in 1,027 s at f364e74, the commit that first recorded this release, and again in
1,047 s at 2bf3d63, after the floorplan check's change, each run alone after
``make release``: the lock, design, bench, coverage and mutants of both levels on
the sources (616 s, the lane's mutants open as listed), the flow of both levels through
global placement with the equivalence checker on the lane, the early sign-off groups,
the structural checks, the fault and case copies (``SITE_BINS``, the spare check's
three cases, clock, power, IR, gate rule, abort case) and the mutant proofs. Its step
lines at 2bf3d63 are in ``ci.txt``. In run 29, CI had passed 19 of 19 in 1,252 s at
ccd5ebe, beside ``make release``. The commits after f364e74 change documents, run
records, the excerpt script, which CI does not run, and the floorplan check's recipe,
which the second CI run covers.

Weak points and what was not checked
------------------------------------

- The lane's utilization is 55.07%, over the outline's 54% within one point; it is
  listed as open under ``check-floorplan`` and ``check-spares``, and the outline is
  released. Passing it would take at least four clusters fewer (830 um2). A scratch
  set-cover estimate on run 30's placed lane (not kept), with the five unit clusters
  fixed and candidate points on a 10 or 30 um grid clear of the banks, still needed 17
  to 19 grid clusters at a radius of 195 or 198 um, as the stage's 17.
- The distance rule is Manhattan to a cluster's centre and ignores the banks and
  lanes in between (E4); a fix's route is judged only by its own routing and timing.
- The top's worst hold is at ``seq_bin[7]`` in shift mode at the fast corner
  (+0.035 ns): 2 ps above release 1.0's +0.033 ns, which the target names, and below
  release 1.2's +0.052 ns. No repair aims at it.
- The lane's setup (+0.338 ns) rests on the flow's timing ECO stage, run with a setup
  margin of 0.3 ns.
- ``runs/signoff.csv`` still holds release 1.2's ``concentrator_eco`` rows, since
  ``--record`` renews only the configurations that it runs and that configuration is
  retired.
- In run 30, ``make check-floorplan`` stopped at the lane's failure, so its top half is
  not in ``make signoff``'s log; it ran on its own after ``make signoff`` and passed
  (channels 20.16 um, ``floorplan_top.txt``). A later commit makes the target run both
  halves and fail at the end; on run 30's build it then fails on the lane and passes the
  top, as run 30 found.
- The check of unclocked placed registers in CI was seen to fail on the spare
  flip-flops (run 28) and, after run 30, on a scratch copy of the lane's spare-stage
  database with one functional register's clock pin taken off its net
  (``placed_unclocked.tcl`` and ``.txt``); that copy is not a CI case.
- The metal-only trial used three buffering cells on one net with slack to spare; no
  spare flip-flop, clock gate or long new wire has been tried, and the scan chain list
  and ``SPARES_USED_*`` path of a real fix have not run.
- Sign-off's antenna check does not see every net across a lane's edge. A stricter copy
  of the kit's antenna deck, which credits a diode or driver only where the metal up to
  the layer being judged joins it, ran after run 30 on both levels' GDS (4 and 15
  minutes) and reported no marker (``antenna_strict.txt``). It runs outside make and is
  no own check; on a small generated layout with a long Metal1 wire on a gate and no
  diode (``antenna_bad_case.py``) it reported seven markers, one a layer.
- The plan's cluster list is tied to release 1.3's placement: a change of the
  placement that moves a grid point changes the list, which the check then fails
  until the plan is renewed.
