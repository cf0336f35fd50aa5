Release 1.1: clock trees built by query
=======================================

Release 1.0's full-load workload put 28.10 mW of the block's 62.25 mW of
standard-cell power into the clock network: 13.36 mW at the top and 3.68 mW in each
lane. The top's trees came from the router's tree builder, which put a buffer behind
every leaf gate (1,533 buffers on ``core_clk``, 663 on ``rx_clk``). Release 1.1 builds
every tree of both levels in the clock scripts, as the clock plan in the
specification now describes, with the RTL, the testbenches and the constraints
unchanged.

A whole layout of both levels took about two minutes, so every try below was routed
and judged on its routed databases: by ``make clock-power``, by the flow's own timing
reports, and, from try 3 on, by sign-off's timing groups (``signoff run --only
timing``), ``make check-power`` and ``make check-flat-timing``. The clock-stage and
global-route figures were read for the first tries and for the released trees, in the
table of the next section. Power is at the typical corner with the workload's
activity; timing is sign-off's unless marked as the flow's.

Trees of the first release and of release 1.1
---------------------------------------------

``make clock-power`` on run 20's and run 22's databases. Cells are the clock gates and
the tree's buffers; the lane's figure is one lane.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - stage
     - lane, 1.0
     - lane, 1.1
     - top, 1.0
     - top, 1.1
   * - clock stage
     - 3.52 mW, 672 cells
     - 3.07 mW, 665 cells
     - 13.40 mW, 2,839 cells
     - 9.47 mW, 1,761 cells
   * - global route
     - 3.43 mW, 672 cells
     - 2.97 mW, 665 cells
     - 13.52 mW, 2,839 cells
     - 9.35 mW, 1,761 cells
   * - routed
     - 3.68 mW, 1,138 cells
     - 3.04 mW, 899 cells
     - 13.36 mW, 2,839 cells
     - 9.43 mW, 1,765 cells

Tries
-----

.. list-table::
   :header-rows: 1
   :widths: 5 33 16 16 30

   * - try
     - change, and the reason from the try before
     - clock power, routed lane and top
     - block standard cells
     - timing and decision
   * - 1
     - Top built by query from the taps: leaf gates drive their registers, register
       groups of eight under a ``buf_2``, balanced levels. Lane: one buffer for all of a
       slow gate's registers instead of two, register groups filled to eight. The
       router's tree had 2.6 registers a leaf buffer.
     - 3.51, 9.92 mW
     - about 58.1 mW (clock figure only)
     - flow's top setup +0.016 ns at ``seq_bin``. Kept; the power target missed.
   * - 2
     - Each level's buffer the smallest for its group's span (``buf_4`` to 300 um,
       ``buf_8`` to 700 um), at both levels: the levels above the leaves ran at full
       rate in ``buf_8`` and ``buf_16``.
     - 3.11, 9.41 mW
     - about 56.0 mW
     - flow's top setup -0.404 ns at ``scan_out[3]``: the lane's arc to that port grew
       from 2.43 to 2.76 ns, since repair strung buffers on the chain's last register's
       functional loads. Rejected at the lane.
   * - 3
     - Lane leaf clusters back on ``buf_8``. Top: a slow leaf gate gets its buffer on
       extracted wires too, since its registers' edge read 157 ps at the typical
       corner.
     - 3.42, 9.44 mW
     - 57.40 mW
     - lane +0.569 and +0.103, top +0.040 and +0.046 ns. Every timing figure kept; the
       power target missed by 1.4 mW.
   * - 4
     - Lane leaf clusters on ``buf_4`` again, with the lane's repair aiming its scan
       outputs 0.5 ns inside their budget, as the top needs (try 2's cause).
     - 3.12, 9.44 mW
     - 56.22 mW
     - lane +0.589 and +0.105, top +0.082 and +0.0327 ns: the top's hold 0.6 ps short of
       the first release at a sequencer output in the shift mode.
   * - 5
     - A spread or split buffer behind a leaf gate is a ``buf_2`` where its registers
       lie within 120 um; the sequencer outputs' shift-mode hold gets 20 ps in hand.
     - 3.04, 9.43 mW
     - 55.71 mW
     - lane +0.346 and +0.1006, top +0.064 and +0.039 ns; flat setup +0.037 ns: the
       register block's requests (west region, 2.0 ns) to its read data (east, 1.4 ns).
   * - 6
     - One mean for every ``core_clk`` region, the head's 2.08 ns, in place of the
       first release's 2.08, 2.13 and 1.70 ns; the receive clock's delay stages out.
     - 3.04, 9.45 mW
     -
     - with the east region's registers 0.4 ns later, the flow read the sequencer
       outputs' shift-mode hold at -0.086 ns, past what repair could pad. Rejected.
   * - 7, 8
     - Each unit whole to the region of its centre, so that no unit's paths cross from
       one tap to another; try 8 also repaired setup at the clock stage to 0.2 ns.
     - 3.04 mW; 9.34 and 9.37 mW
     -
     - the west region emptied into the head, a register port's register sat 0.53 ns
       before the mean (port skew over 0.5 ns), and the shift-mode hold read
       +0.0017 ns. Rejected.
   * - 9
     - Regions by place again; the top's ECO repairs setup inside the top to 0.2 ns,
       with the sequencer outputs eased out of that pass.
     - 3.04, 9.41 mW
     -
     - flat +0.242 ns, but the shift-mode hold read -0.0075 ns: the sequencer output
       registers were left at ``sdfrbpq_1``, which the first release's repair had sized
       to ``sdfrbpq_2``. The ECO now sizes them up: top +0.077 and +0.053 ns.
   * - 10
     - Lane hold margin 0.075 ns in place of 0.07, for the lane's hold of +0.1006 ns
       against the first release's +0.1007 ns.
     -
     -
     - lane setup +0.0995 ns: repair put 1.2 ns of hold cells ahead of a wide net into
       the banks. Rejected.
   * - 11, 12
     - A second hold pass on the paths that do not end at a bank, at 0.072 ns and then
       0.105 ns; the lane's worst hold path was not padded at 0.072 ns, since the flow
       read it at 0.10 ns.
     - 3.04, 9.43 mW
     - 55.93 mW
     - lane +0.346 and +0.117, top +0.082 and +0.052, flat +0.243 and +0.053 ns.
       Released as commit 7dadd0a.

Three different tries aimed at the power target: removing the leaf buffers (try 1),
smaller buffers above the leaves (tries 2 and 4), and register-sized buffers behind
the gates (try 5). The second and third reached it, and tries 9 to 12 then won back
every timing figure of the first release without losing it.

Causes
------

The router's tree put a buffer behind every leaf gate to meet its own slew aim, so a
buffer toggled wherever a gate did. A leaf gate drives up to eight registers, and at
the top its registers span 33 um at the median, so the gate can drive them; in a lane
half the gates' registers spread wider, and 234 gates a lane still get one buffer on
extracted wires. Most of what is left is the gates themselves (2.43 mW at the top,
1.00 mW a lane) and the registers' clock pins and wires that every tree must drive.

The top's timing turns on three things that the tree moves. The lanes' scan outputs
are timed at the top against the top's mean arrival, which the lane's clock pin and
tree reach about 0.5 ns later, so the lane's repair now aims at that. The sequencer
outputs meet setup against the clock pin and, in the shift mode, hold against the
mean: their margin is the difference of the two, and the router's timer reads the
mean's reference register late for hold (see the integration notes), so the ECO sizes
the output registers up and pads hold with 20 ps in hand. Paths between regions see
the first release's region means, 0.43 ns apart between west and east, so setup
inside the top is repaired to 0.2 ns.

Two open points of release 1.0
------------------------------

**The router's timer at the scan ports.** With release 1.0's handed-off netlist,
parasitics and the project's SDC at the slow corner, the router's timer read
``scan_out[3]`` at -0.087 ns and OpenSTA at +0.044 ns. With the handed-off SDC both
resolve the same reference register (``u_site2.u_buffer.g_fifo[2].data[25]``) and
still read -0.088 and +0.040 ns, so the choice of register is not the cause. OpenSTA,
and so sign-off, counts an output budget with ``-reference_pin`` from the late clock
arrival at the reference register (1.847 ns) with no common-path credit. The router's
timer treats the reference as a capturing clock: the early arrival (1.671 ns) for
setup, the late one for hold, and 0.049 ns of credit for the shared clock path. The
two agree on every delay within 1.5 ps, and the difference,
0.176 - 0.049 + 0.002 = 0.128 ns, is the whole gap. Every output with a reference pin
(``scan_out``, ``reg_rdata``, ``reg_ack``) reads 0.09 to 0.13 ns lower in the router,
at setup and hold alike; inputs and the sequencer port agree within 2 ps. The flow's
own report landed near sign-off's only because the flow reads the SDC before the
parasitics and so picked a register 0.126 ns later. The integration notes say to trust
the OpenSTA figure. The same convention made the flow read the sequencer outputs'
shift-mode hold about 0.07 ns short of sign-off in this release's tries. Not run:
another timer, the shift mode and fast-corner hold at the ports in the router.

**The router's grid analysis.** It read the worst drop two to four times sign-off's
because the flow's wire estimates write their own values into the database's routing
layers (Metal1 at 1.367 ohm a square against the kit's 0.135, Metal2 to Metal5 1.2 to
4.9 times the kit's), and the flow restored only the cut layers. ``grid_drop.tcl`` now
sets every layer from the technology LEF. With the kit's values and sign-off's cell
powers, the router read 0.71 mV in the lane and 5.54 mV at the top, against sign-off's
0.44 and 3.34 mV (before: 2.29 and 7.22 mV). The rest is a difference of models:
sign-off's solver joins all supply pin shapes of an instance at one node, which
bypasses much of the Metal1 rail under abutting cells and joins the two ends of each
lane's straps at the top. With those shapes taken apart, the two solvers agreed within
1.4% on one cell in the lane and within 5% at the top. Both solvers put the lane's
worst drop at the same cell (``clock_lane_level2_0`` of release 1.0, beside the root
gate); at the top sign-off's lies under the west region's reorder buffers and the
router's in the spine. The flow's extraction for timing is not affected: a routed
lane extracted with either set of layer values gave the same parasitics, since the
extraction takes resistance from its rules. Not run: a third solver on the top.

Runs 21 and 22
--------------

Run 21 rebuilt both levels at commit fa28e3d in the project's checkout, with
``build/`` linked to an empty folder, and ran ``make signoff`` with ``--record``
(34 minutes). The lane came out SIGNOFF OPEN on its mutants alone. The top came out
SIGNOFF FAIL on one antenna: the net ``u_crossbar.pix_pair[12]`` into lane 2's
``pix_pair[1]`` at a ratio of 200.22 on Metal3 against 200, which the router's own
check read at 181.23. The router leaves out the lane pin's own Metal2 (a ratio of 26.7
in sign-off's report), and release 1.0's routes had kept every lane input under the
limit by more than that. The release step was stopped. Commit 54d6bda gives a diode
at the pin to each lane input that the router reads above 90% of the limit, in the
top's ECO; on run 21's databases that took this net alone, sign-off's antenna check
passed, and the top's timing did not move.

Run 22 is the release run at commit 54d6bda, made as run 21 was (``make signoff``,
31 minutes), then ``make release`` and ``make check-handoff-cases``. Every layout
figure of run 21 repeated, apart from the one diode.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - run
     - level
     - verdict
   * - 21
     - stats_lane
     - SIGNOFF OPEN, 29 passed; open: mutants; not applicable: frozen, rebuilt,
       levels, record
   * - 21
     - concentrator
     - SIGNOFF FAIL, 28 passed; failed: antenna; open: mutants, levels; not
       applicable: frozen, rebuilt, record
   * - 22
     - stats_lane
     - SIGNOFF OPEN, 29 passed; open: mutants; not applicable: frozen, rebuilt,
       levels, record
   * - 22
     - concentrator
     - SIGNOFF OPEN, 29 passed; open: mutants, levels; not applicable: frozen,
       rebuilt, record

The record check is not applicable in a run that renews ``runs/signoff.csv``; run 22
renewed it. The ``tool:`` rows were tried again: each level catches 25 of 30 mutants and 19 of 20 control mutants, as in runs 18 to
20, and the same two survive: the lane's mutant 9 (the event queue's entries without
reset), its proof stopped at the conflict limit, and the top's mutant 33 (bit 0 of the
lane address inverted at its compare with 5). Both rows stay as release 1.0 left them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0, run 20
     - release 1.1, run 22
   * - block standard cells, full load
     - 62.25 mW
     - 55.93 mW (10.1% less)
   * - clock, sequential, combinational
     - 28.10, 22.65, 11.50 mW
     - 21.57, 22.50, 11.86 mW
   * - clock power, top and a lane
     - 13.36 and 3.68 mW
     - 9.43 and 3.04 mW
   * - idle and one site, of full load
     - 11.6% and 33.2%
     - 11.4% and 33.3%
   * - lane setup and hold
     - +0.270 and +0.101 ns
     - +0.346 and +0.117 ns
   * - top setup and hold
     - +0.030 and +0.033 ns
     - +0.082 and +0.052 ns
   * - flat setup and hold
     - +0.170 and +0.039 ns
     - +0.243 and +0.053 ns
   * - clock slew at the registers, lane and top
     - 132 and 62 ps
     - 133 and 121 ps
   * - lane ports minus top launch, slow
     - 0.26 (lanes 0, 2) and 0.47 ns (1, 3)
     - 0.33 and 0.36 ns (lanes 0, 2), 0.46 and 0.45 ns (1, 3)
   * - top capture minus lane launch, slow
     - -0.378 ns
     - -0.561 ns
   * - IR drop, top and lane (sign-off)
     - 0.278% and 0.037%
     - 0.267% and 0.030%
   * - IR drop at 1.25 times, levels added
     - 0.393% and 0.355%
     - 0.371% and 0.338%
   * - cell area, lane and top
     - 365,798 and 829,736 um2
     - 361,955 and 814,339 um2

Every own check passed in run 22: check-floorplan (lane at 54.50%), check-scan, check-gating (92.05% behind
leaf gates), check-latency, check-scan-shift, check-xprop, check-power, check-ir,
check-flat-timing and check-clock. The hand-off checks passed (excerpts in
``release-1.1/``), and ``make check-handoff-cases`` showed its six spoiled views
failing. ``make release`` (22 minutes) gave SIGNOFF FAIL at both levels, with 30 checks
passed each: the lane on mutants, the top on mutants and levels, as for release 1.0,
because the release bars allow nothing open (``release-1.1/release.txt``). Both ``tool:`` rows and the top's verdict on the
lane stay in ``signoff/pending`` as release 1.0 left them.

CI (``.ci/run`` in a clean clone with an empty home folder) passed 16 of 16 steps in
990 s at fa28e3d and again at 03e1aa7.

Weak points
-----------

- The block's full-load standard-cell power is 55.93 mW against the target of 56.0 mW,
  0.07 mW in hand. The lane's second hold pass costs about 0.2 mW of it.
- The sequencer outputs' setup and shift-mode hold share one delay. They now read
  +0.082 ns and +0.064 ns, where the tries between ranged from -0.008 to +0.064 ns of
  hold as repair chose other cells; the ECO's sizing and 20 ps of hold in hand make
  the margin, not the tree.
- The lane's scan outputs hold the top's margin by a repair aim 0.5 ns inside the
  lane's budget, which only the flow sets; sign-off judges the lane against its own
  5.0 ns.
- The east region stays 0.43 ns ahead of the west, as in release 1.0, so paths from
  the west to the east pay it; the top's ECO repairs them to 0.2 ns of setup.
- A lane input's antenna margin rests on the ECO's own reading of the router's report,
  which leaves the pin's Metal2 out; the share of 90% covers the one net seen.
- The tries were judged on routed databases, since a layout took two minutes; the
  clock-stage and global-route figures were read only for the trees released.
- Not run: another timer on the hand-off views, a third IR solver, and DRC or LVS
  outside sign-off.


