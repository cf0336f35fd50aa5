Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each row gives a case that failed, its severity, the fix
in the design and the testbench run or layout run that covers it. Rows R1 to R13
come from the first review of the plan. Rows S1 to S6 come from a second reading of
the plan, and their fixes changed the plan before the RTL was written.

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
