Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each row gives a case that failed, its severity, the fix
in the design and the testbench run or layout run that covers it. Rows R1 to R13
come from the first review of the plan. Rows S1 to S6 come from a second reading of
the plan, and their fixes changed the plan before the RTL was written. Rows C1 to C8
come from a review of release 1.1's clock plan, with the RTL unchanged; the reviewer
took stage delays from the plan and slews from two points of each cell's table. Rows
D1 to D5 come from a review of release 1.2's plan, the site verdict register added as
an ECO, read with only the requirements, the specification and the interface. Rows
E1 to E8 come from a review of release 1.3's plan, release 1.2's register folded into
the sources and spare cells added to both levels, read with only the requirements and
the changed plan. Rows F1 to F9 come from a review of release 1.4's plan, the
``SITE_BINS`` mask made in metal with the register block's spares, read with only the
requirements, the changed interface and the ECO plan. Run 35 is the ECO stage on run
33's routed top, and run 38 the release run of 1.4. Rows G1 to G11 come from a review
of release 2.0's plan, the 150 MHz grade, read with only the requirements, the
specification's section "Release 2.0: 150 MHz speed grade" and the reports of runs 57
and 58. Run 63 is the release run of 2.0.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A command in mid-frame split a 2,048 x 64 frame between two steps' thresholds,
       and the column check used the new step's limits on both parts.
     - high
     - The command arms the lane. The step starts at the next frame start of its
       site, where statistics are cleared.
     - ``test=steps``: commands at random lines and in each phase of the check,
       unaligned sites; passes on the RTL and on the routed netlists (run 16)
   * - R2
     - One bin word carries four sites without a valid per site. Waiting for all
       four breaks the four-cycle budget, and silent lanes never answer.
     - high
     - A bin word is sent three cycles after any cycle with a verdict. Code 0 marks
       a site without one.
     - ``test=one_site``, unaligned sites in ``test=steps``, latency assertion in
       ``bin_merge``; passes on the RTL and on the routed netlists (run 16)
   * - R3
     - At a line change of a 2,044-column line the next line restarts in bank 0
       two slots early, and a read meets the pending write of the single-port bank.
       Lines of one or two pairs read a sum before its write.
     - medium
     - A pair is held while its bank has a write pending.
     - ``test=sizes``: widths of 8k+4 columns back to back and with one idle
       cycle, lines of two and four pairs; interlock assertion in ``column_sum``; passes on the RTL and on the routed netlists (run 16)
   * - R4
     - Per-frame counts were cleared before the host could read them, or wrapped
       after two frames of a dark sensor.
     - medium
     - Counts accumulate over the step, saturate and are held until the next step
       begins. Frames outside a step are drained and counted.
     - ``test=registers``: reads between a verdict and the next step; saturation
       assertions in the counters; passes on the RTL and on the routed netlists (run 16)
   * - R5
     - The lane outline arithmetic was wrong, so the first outline gave 55.4%
       utilization, outside 54% within one point.
     - medium
     - The outline is derived from the synthesized area of the bin count built.
     - the floorplan check on the routed lane: 54.83% utilization, aspect 1.5 (check-floorplan, run 16)
   * - R6
     - A link error was found after its pixels had reached the statistics: a CRC
       error at the end of a line, an overflow in mid-line, a skipped line 0.
     - medium
     - Line and frame error flags travel with the pixel stream. A frame with its
       flag set bins as link error, above every statistic.
     - ``test=link_errors``, ``test=overflow``; passes on the RTL and on the routed netlists (run 16)
   * - R7
     - After an uncorrectable header the parser could not find the next packet,
       because every buffer bit is data.
     - medium
     - Each buffer entry has a tag in flip-flops beside the macro that marks the
       last word of a burst.
     - ``test=link_errors``: uncorrectable header, then good frames; passes on the RTL and on the routed netlists (run 16)
   * - R8
     - A fixed 256-cycle check on every frame used up the headroom, and narrow
       frames overflowed the buffer. Pairs outside a narrow frame were checked
       against stale sums.
     - medium
     - The check reads only the frame's own pairs, W/8 cycles.
     - ``test=sizes``: 2,048 x 2 frames and narrow frames back to back; passes on the RTL and on the routed netlists (run 16)
   * - R9
     - Back-to-back commands had no defined outcome, and a lane moved to another
       site joined it in mid-frame.
     - medium
     - A command aborts every step whose verdict has not been sent. Site changes
       take effect at a frame start.
     - ``test=steps``: back-to-back commands, a command before the bin word; passes on the RTL and on the routed netlists (run 16)
   * - R10
     - A 2,056-pixel line wrapped to address 0 and doubled columns 0 to 7. Line
       4,096 wrapped to a first line and overwrote every sum.
     - medium
     - Columns from 2,048 and lines from 4,096 are dropped, counted and flagged.
     - ``test=sizes``: a 2,056-pixel line and a 4,097-line frame; passes on the RTL and on the routed netlists (run 16)
   * - R11
     - Leaf clock gates alone leave the tree above them running, so idle power came
       to 21% to 30% of full load and one site to about 44%.
     - high
     - Each lane's tree and each site's branch has a root clock gate, enabled only
       while work is in progress.
     - idle and one-site power ratios on the routed netlists (check-power): 11.6% and
       33.2% of full load, limits 15% and 40% (run 16)
   * - R12
     - The VDD and VSS edge buses on TopMetal1 crossed the other rail's TopMetal1
       straps, a short. A Metal5 bus dropped 1.5% on its own.
     - high
     - Both buses lie in a band outside the lane outlines on TopMetal1, at least
       20 um wide, and the outer rail's straps pass under the inner bus on Metal5.
     - top-level routing, grid and IR checks with the six taps per rail as the power
       sources: all pass, IR drop 0.273% against 1% (run 16)
   * - R13
     - With a balanced top tree of 1.6 ns, the sequencer output kept 0.08 ns of its
       budget.
     - medium
     - The command capture and bin output registers lie near the east edge on an
       early clock branch, listed as registers clocked apart for pin timing.
     - sign-off timing of the sequencer port, slow and fast, both modes: every port
       budget met, output hold at seq_bin +0.033 ns in shift at the fast corner, early
       branch at 0.77 ns against 1.87 ns for the other registers (run 16)
   * - S1
     - A header error in a line that yields no pixels never reached the lane, so a
       damaged frame could bin as pass. Line 4,096 of a 4,097-line frame did the
       same.
     - high
     - The parser keeps an error flag per frame, set by any header, CRC, format,
       overflow or range error, and sends it with an explicit frame-end event in
       order with the pixels.
     - ``test=link_errors``, ``test=sizes``; passes on the RTL and on the routed netlists (run 16)
   * - S2
     - Limits were copied at the frame start, so shadow writes made after the
       command changed the step already ordered, and unaligned lanes could use
       different sets.
     - high
     - The shadow set is copied when the command arms the lane. A write is
       acknowledged only once the lane holds it.
     - ``test=registers``: shadow writes between the command and the first frame; passes on the RTL and on the routed netlists (run 16)
   * - S3
     - A verdict launched just before the lane saw a new command appeared as the new
       step's result.
     - high
     - The bin output register is cleared in the edge that captures a command, and
       the verdict pipeline discards what lanes launched before they saw it.
     - ``test=steps``: a command racing a verdict; passes on the RTL and on the routed netlists (run 16)
   * - S4
     - A reorder-buffer overflow dropped the end-of-burst word, and the parser then
       consumed the frame-end packet as a CRC, so the step never ended.
     - medium
     - An overflow marker takes the last free entry, later bursts are discarded
       until space returns, and at the marker the parser closes the open frame
       with an error.
     - ``test=overflow``: an overflow that hides a frame end; passes on the RTL and on the routed netlists (run 16)
   * - S5
     - After a core reset in mid-burst, a dark payload word of zeros decoded as a
       good frame start.
     - medium
     - After a core reset the buffer resumes writing at the first word of a burst.
       After a receive reset, alignment waits until all four lanes have been idle
       for 8 cycles.
     - ``test=resets``; passes on the RTL and on the routed netlists (run 16)
   * - S6
     - No rule merged the verdicts of several lanes on one site.
     - medium
     - Codes are ranked by priority, link error first, and lanes on one site are
       merged by taking the highest code.
     - ``test=multicast``; passes on the RTL and on the routed netlists (run 16)
   * - C1
     - Costed stage by stage, the sequencer branch (port, entry buffer, two repeaters,
       leaf buffer) takes 1.19 ns at the slow corner, against the 0.80 ns that the
       ``seq_bin`` output budget leaves, and 0.80 ns with the 5% late derate leaves
       only 0.77 ns.
     - high
     - None to the tree: the branch's stages are short, and its insertion measures
       0.77 ns. The plan now says that this branch is held to its budget by
       measurement, not by its stage sum.
     - ``make check-clock`` and sign-off's output setup at ``seq_bin`` (run 21)
   * - C2
     - The plan names ``scan_en`` as the test enable of the leaf gates only. If the root
       gates' enables come from registers on the chains, shift drops clock pulses.
     - high
     - None to the design: every root gate's test enable is ``scan_en`` in the RTL. The
       plan now says so.
     - ``make check-scan-shift`` on the routed netlists (run 21)
   * - C3
     - The east region's target of 1.70 ns lies 0.6 to 0.8 ns ahead of the lanes' port
       registers, which asks for hold delay on about 100 input bits a lane.
     - medium
     - None: the first release had the same region means, and one mean for every
       region moved the sequencer outputs' shift-mode hold past repair (try 6 of
       run 21's record). Hold is repaired at the top.
     - sign-off's hold and ``make check-flat-timing`` (run 21)
   * - C4
     - A lane's slow leaf gates get their buffer only on extracted wires, after the tree
       is balanced, which delays those registers by 0.1 to 0.23 ns.
     - medium
     - Kept as in the first release: the buffer comes ahead of the lane's hold repair
       in the ECO, and the lane's mean insertion stays within its budget. The top
       also splits slow gates at the clock stage.
     - sign-off's lane setup and hold, ``make check-clock`` (run 21)
   * - C5
     - By the span rules a ``buf_2`` with eight registers within 120 um gives about
       0.16 ns of clock slew at the typical corner, and a ``buf_4`` with eight gates over
       300 um about 0.18 ns, against sign-off's 150 ps.
     - medium
     - None: on the routed layouts the slowest register clock edge is 138 ps in a lane
       and 128 ps at the top, since a group's wire is shorter than its span. The
       margin is small, and a gate's slow edge is split on extracted wires.
     - sign-off's clock slew (run 21)
   * - C6
     - By the plan's counts, fewer than 92% of the flip-flops sit behind leaf gates.
     - medium
     - None: synthesis is unchanged, and the netlist puts 92.05% behind leaf gates.
     - ``make check-gating`` (run 21)
   * - C7
     - The lane's buffer beside its root gate and the receive clock's root buffer each
       drive more than 1.5 mm of wire, so a trunk stage of 0.30 ns fits them better
       than 0.23 ns, which gives budgets of 1.65 and 1.58 ns.
     - low
     - The tighter budgets of 1.58 and 1.51 ns are kept; the measured means are
       within them.
     - ``make check-clock`` (run 21)
   * - C8
     - The head's target of 2.08 ns cannot be reached by adding delay, since its
       registers behind a site's root gate arrive later.
     - low
     - The plan now says that a region whose tree arrives later than its target is
       left as it is; the head's arrives 0.19 ns later on placed wires.
     - sign-off's port skew and slack at the top (run 21)
   * - D1
     - ``bin_toggle`` is clocked from an east leaf gate and ``bin_seen`` from a west one
       about 0.43 ns later, so with bin words at B and B+1 the toggle flips back under
       ``bin_seen``'s edge, ``bin_loaded`` stays low and the second word never reaches
       ``SITE_BINS``. The plan listed only the ``LAST_BIN`` paths as hold risks.
     - medium
     - Every new west branch of the toggle and of ``LAST_BIN`` starts with a delay cell
       at its west end (17 cells). ``bin_seen`` stays in the west, since no east level
       net has a free load for its gate.
     - sign-off's hold at both corners on the ECO'd top; the patched bench's bin words
       at consecutive edges (run 26)
   * - D2
     - The plan put the new registers 700 um west of ``LAST_BIN`` and beside the register
       port without coordinates, and the two cannot both hold.
     - medium
     - The plan now gives release 1.1's coordinates: ``LAST_BIN`` at x 2,760 to
       2,870 um, the read data registers at x 1,920 to 2,150 um, the leaf-gate level
       net 135 um from them, and the upper address bits 1 mm further west, decoded there.
     - the ECO's layout, sign-off's timing and ``frozen`` check (run 26)
   * - D3
     - Nothing keeps a repair pass off the sequencer port, whose setup slack is
       +0.082 ns, and the toggle's clock pin loads ``LAST_BIN``'s gate.
     - low
     - The script runs no repair command. It adds only the cells of the plan, sizes
       only cells on paths into the read data registers, and reports the touched
       paths, ``LAST_BIN``'s inputs among them, before and after.
     - ``frozen`` figures, sign-off's port budgets (run 26)
   * - D4
     - The power estimate counts the gates' internal power and not the clock pins and
       wires that they add to an ungated level net, about 13 uW more, also at idle.
     - low
     - The plan now estimates about 32 uW at full load and at idle.
     - ``make check-power`` on the ECO'd top (run 26)
   * - D5
     - The ECO's targets (no cell moved, the lane and the sequencer port untouched, the
       power allowance) have no check.
     - low
     - The ECO has its own sign-off configuration with a ``[frozen]`` table and goals,
       and the plan lists each target with the check that measures it.
     - sign-off of ``concentrator_eco`` (run 26)
   * - E1
     - The lane's spares take it from 54.50% to about 54.98% utilization, 0.02 points
       under the outline's bound, so any growth of its repair cells breaks the bound.
     - high
     - Spares are added after timing-driven placement (stage ``7_1_spares``), so that
       global placement and the first repair run as without spares, and the lane's
       radius is 195 um, which gives 22 clusters (5,469 um2, 0.46 points). The tree
       and routing still add about 0.1 points around the clusters, and the outline is
       released, so the lane's utilization stays over the bound and is listed as open.
     - ``make check-spares`` (run 30)
   * - E2
     - A cluster count fixed from release 1.2's placement cannot match a count that the
       stage picks again, and lattice points kept inside the core leave registers along
       the edges beyond the radius, with no rule for when the greedy choice stops.
     - medium
     - The lattice reaches half a pitch beyond the core and its points are moved to the
       nearest free spot. The stage stops with an error naming a register left beyond
       the radius. The plan's cluster counts are those that the stage gives on release
       1.3's placement (22 and 66), and the check holds the layout to that list and to
       the area limit.
     - the stage's error on an inside-only lattice (run 27), the removed-cluster case
       of ``make check-spares-cases`` (in CI)
   * - E3
     - One cluster a unit cannot make a fix of release 1.2's kind (18 registers, 17
       delay cells), which is the reason given for the spares.
     - medium
     - The register block gets four clusters. The plan states the largest fix that the
       spares serve (a few registers and a few tens of gates in one unit) and that a
       fix of release 1.2's size still needs new cells.
     - the plan's cluster list, ``make check-spares`` (run 30)
   * - E4
     - Manhattan distance ignores the banks and lanes in between, so a cluster across a
       macro passes the check but is far by wire.
     - medium
     - Not changed. The rule is set as a Manhattan distance to the cluster's centre, and
       the plan says so. Points inside a macro are moved out of it, and the greedy
       choice covers registers from their own side in most cases. A fix's route is
       judged by its own routing and timing.
     - open, no check
   * - E5
     - A metal-only fix that uses spares fails the tie and open-output rules, and a used
       spare flip-flop escapes the scan and gating checks by its name.
     - medium
     - A fix lists the spares it uses at each level (``SPARES_USED_stats_lane``,
       ``SPARES_USED_concentrator``), and the check judges the others
       as unused. The plan says that a used flip-flop is stitched into a chain in metal
       and the chain list renewed. The scan and gating checks match the leaf name, so
       a lane's spares in the flat netlist are set apart too.
     - ``make check-spares`` (run 30); no fix has used a spare yet
   * - E6
     - The metal-only rule named Metal1 to Metal5 as free although the lane's grid uses
       Metal1, Metal5 and TopMetal1, and no diode can be added for a long new wire.
     - medium
     - The plan keeps every supply shape and lets only signal wires change, with sign-off's
       grid, IR drop and antenna checks run again. A long wire is repaired by a layer
       change near the gate.
     - the metal-only trials on scratch copies of the routed top (runs 27 and 30):
       ``frozen`` with ``base_layers`` passed, and in run 30 ``grid``, ``antenna``,
       ``routing`` and ``slack`` too
   * - E7
     - A spare flip-flop without dont_touch could be resized or removed by repair, and its
       constant clock and data are not described.
     - low
     - Every stage reports spares that moved, changed master or lost their status. The
       plan states that the flip-flop's clock and data are constant, so the timer sees
       no path through it.
     - the ``spares:`` line of every stage (run 30)
   * - E8
     - Release 1.2's "five leaf gates" does not follow from the register table, which
       gives four new gates.
     - low
     - The fifth was the ECO's own gate for ``bin_seen``, which synthesis of the folded
       sources leaves ungated. The plan now says so.
     - synthesis of the folded sources (run 30)
   * - F1
     - The spares and their tie nets carry dont_touch from release 1.3, so the stage's
       first move of a spare input off its tie net fails, and with it all 17 pin
       changes.
     - high
     - The stage lifts the mark for each connection, puts it back on the tie net and
       marks each used spare again as a functional cell. The plan says so.
     - the stage's log (run 35), every pin change listed
   * - F2
     - Bits 18, 22, 26, 28 and 30 also carry a lane's answer, so a lane-answer select
       could be the net common to their inputs, and bit 0 would then read 1 on a lane
       read.
     - medium
     - The stage takes the net common to the identifier's set bits in 31:17 that
       reaches none of the bits that the identifier leaves 0. The patched testbench
       reads the identifier and lane registers, and equivalence compares every read
       data bit.
     - ``make lec-top-eco`` (run 35: the old identifier fails it), the patched
       testbench (run 38)
   * - F3
     - The frozen table compares only the layers that it lists, so a changed Metal1
       rail, Metal5 strap or via stack on the signal layers would pass it, and the plan
       called TopMetal2 a supply layer of the top, which uses up to TopMetal1.
     - medium
     - ``make check-eco-supply`` compares the supply nets' wiring of the ECO'd DEF with
       release 1.3's net by net, and its case must fail on a copy with one strap
       moved. The plan's layer text is corrected.
     - ``make check-eco-supply`` and ``check-eco-supply-case`` (runs 35 and 38)
   * - F4
     - The plan picks the nearest free spare but names fixed instances, so a different
       pick would fail ``make check-spares``.
     - low
     - Make names the six spares once (``ECO_SPARES``); the stage stops unless its
       picks are those, and the spare check reads the same list.
     - the stage's log, ``make check-spares`` (run 35)
   * - F5
     - The timing figures cover functional setup at the slow corner and hold at the
       fast corner only, and not the other loads of the rerouted nets.
     - low
     - The plan says that sign-off's timing of the whole ECO'd top judges every mode,
       corner and path with 5% OCV.
     - sign-off of ``concentrator_eco`` (run 38)
   * - F6
     - The six tie nets of the estimate are not derived; the 11 spare inputs could sit
       on 4 to 11 of them.
     - low
     - The plan names the six tie nets from release 1.3's database.
     - the stage's net list (run 35)
   * - F7
     - "Nothing else changes" overlooks the identifier constant in the RTL.
     - low
     - The plan lists both RTL changes.
     - ``eco/rtl.patch``
   * - F8
     - The inverter in front of ``reg_rdata[0]`` stays with its output open, a cell
       that serves no function, and no check accounts for it.
     - low
     - The plan and the integration notes record it, and the stage stops unless the
       functional cells with an open output grow by exactly one.
     - the stage's log (run 35)
   * - F9
     - The used AND-OR-invert cell keeps B1 on a tie net, against the rule that a tie
       cell drives only spare inputs.
     - low
     - The cell stays a spare of its cluster, and ``make check-spares`` accepts a tie
       net on a used spare's input only if it is that cluster's own.
     - ``make check-spares`` (run 35)
   * - G1
     - The lower bound of the sequencer output window in ``shift`` has no fixed
       reference. Sign-off, the flow's ECO and flat timing each take another register
       at the mean clock arrival, and they disagree by more than the margin.
     - high
     - The specification defines the bound as sign-off's: the register nearest the
       mean arrival of the top's own registers, one corner at a time (0.7494 ns
       required at the fast corner in run 57). The ECO's own reference stood about
       0.07 ns later at the fast corner, and its hold repair sized the port buffers
       down (run 61), so the ECO no longer times this hold: the output registers'
       delayed leaves carry it. Flat timing judges the paths inside the design and
       lists port paths as not judged, because its mean includes the lanes' inner
       registers.
     - sign-off's ``output_hold/shift`` items at three corners (runs 62 and 63)
   * - G2
     - The fast-corner floor of the output registers' branch assumed 0.28 ns of data
       path without hold cells, but every ``seq_bin`` bit keeps a small hold buffer
       and the path takes 0.247 ns.
     - high
     - The output leaves now carry the delay in six clock buffers (1.51 ns routed at
       the slow corner, 0.585 ns at the fast one), and the data path holds no hold cell.
       The insertion table derives the floor from that data path (about 0.19 ns), at
       least 0.57 ns, and the ceiling at 1.55 ns.
     - sign-off's ``output_hold/shift/fast_1p32V_m40C`` and ``make check-clock``
       (runs 62 and 63)
   * - G3
     - The branch's figures disagree: a target of 1.49 ns above the 1.37 ns budget,
       and slacks that the quoted ratios do not predict.
     - medium
     - The flow's target is on placed wires, which read about 0.2 ns later than the
       routed tree. The specification now quotes routed figures of each step and the
       ratios that the reports show, and the budget follows the data path without hold
       cells (1.55 ns).
     - ``make check-clock`` (run 63)
   * - G4
     - ``seq_cmd_valid`` feeds the output registers directly, through three hold
       cells, and that path has the worst sequencer input slack, which the window's
       derivation leaves out.
     - medium
     - The window section adds the path. Its hold in ``func150`` is taken against the
       clock pin with a minimum of 0 ns, so the output registers' early clock needs
       the padding, and its setup keeps a positive slack at the slow corner. The RTL
       is unchanged, since the step and bin latencies must stay 3 and 3.
     - sign-off's ``setup/func150`` items (run 63)
   * - G5
     - The claim that every delay takes a larger share of the shorter period is false
       for the sequencer, lane and scan ports, and the flow, which repairs against
       ``func150`` alone, does not see the shift-mode hold at ``seq_bin``.
     - medium
     - The argument rests on the time left after each delay, which is shorter in
       ``func150`` at every port. The specification says that ``func150`` does not
       cover the shift-mode hold at the sequencer outputs, which the output
       registers' delayed leaves carry by design and sign-off judges.
     - sign-off's ``shift`` items (run 63)
   * - G6
     - The lane's flow reads -0.036 ns at ``scan_out[3]`` against a 5.5 ns output
       delay that the port table does not give, and run 58's lane had no sign-off.
     - medium
     - The 5.5 ns aim was the top's ``func`` budget plus 0.5 ns of lane insertion. It
       now follows ``func150`` (4.4 ns plus 0.5 ns, 4.9 ns), which cleared the miss and
       let the ECO give back area on paths with slack.
     - the lane's flow and sign-off (runs 61 and 63)
   * - G7
     - Three of the four insertion budgets are exceeded by the largest insertion, the
       statistic that each budget bounds is not stated, and the late sums contradict
       the lane's stage count.
     - medium
     - Each budget bounds the mean insertion at the slow corner, as ``make
       check-clock`` judges it, and the specification says so. The longest registers
       (the sums behind four buffers, the register block's bus registers) are timed
       by their slack, and the sums' offset is a deliberate 0.45 ns.
     - ``make check-clock`` and sign-off's slack (run 63)
   * - G8
     - The top's second hold pass had no run, the reorder buffer's read clock still
       arrives after its capture register, and the read access is 5.61 ns, not about
       6.3 ns.
     - medium
     - Run 58 carries the pass: the top's functional hold rose from +0.044 to
       +0.109 ns and flat hold from +0.048 to +0.115 ns. The SRAM figures are
       corrected to the report's, and the claim about the memory's address and
       enables, which no report showed, is taken out.
     - sign-off of runs 58 and 63, ``make check-flat-timing``
   * - G9
     - The added clock cells and the new synthesis could break targets of both
       grades: the idle and one-site power shares, the gating share and the lane's
       utilization, which no report of runs 57 and 58 measured.
     - medium
     - The release run measures every one of them at 133 MHz, and the power shares at
       150 MHz as well (``make check-power-150``).
     - ``make check-gating-routed``, ``check-power``, ``check-power-150``,
       ``check-floorplan`` (run 63)
   * - G10
     - Runs 57 and 58 were partial sign-offs, and flat timing noted 2,078 drivers
       without parasitics.
     - medium
     - Those runs were sign-off's slack, clocks, electrical, antenna and crossings
       alone, and the records say so. The 2,078 drivers are the open outputs of the
       spare cells and the 128 unused read outputs of the reorder buffers' write
       ports (read in run 58's views): no net, so nothing to extract.
     - the whole sign-off of run 63
   * - G11
     - The section leaves out what a chip needs for the 150 MHz grade, and says that a
       chip takes release 2.0 unchanged.
     - medium
     - The integration notes' "Changes in release 2.0" gives the 150 MHz budgets from
       the chip's side, the constraint files and the power and IR figures of both
       grades, and the specification says that the chip takes release 2.0 unchanged
       at 133 MHz.
     - the hand-off of run 63
