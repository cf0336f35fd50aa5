Okanagan-TDC specification
==========================

Okanagan-TDC concentrates the image data of four probed sensors in a wafer-probe
image tester. External D-PHY receivers deliver each sensor's four lanes, and the
block turns the CSI-2 packets into tagged pixels, computes statistics on every frame
in four statistics lanes and returns a pass or fail bin per site to the test
sequencer. A host loads the limits of each test step through a register port, so
that it can adapt them to the fail statistics of earlier steps, as described in
"Diagnosis-Assisted Adaptive Test" (Section I). The block is built in IHP SG13G2 with
the kit's standard cells and SRAM macros and runs at 133 MHz, or at 150 MHz in the faster grade of release 2.0.

What is seen at the ports and registers is given in :doc:`interface`. This document
covers the structure, the pipeline, the clocks, the floorplan and the budgets.

Levels
------

The top level ``concentrator`` holds the receive front end, the reorder buffers, the
packet parsers, the crossbar and the control paths. The partition ``stats_lane`` is
hardened once and placed four times, as ``u_lane0`` to ``u_lane3``. Lane ``n`` is
wired to crossbar output ``n``. The lane takes no parameter from the top, so its
sizes (``HIST_BINS`` among them) are constants of the package ``okanagan_pkg``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - clock
     - frequency
     - period
     - domain
   * - ``core_clk``
     - 133 MHz
     - 7.518 ns
     - parsers, crossbar, lanes, register and sequencer ports
   * - ``rx_clk``
     - 66.5 MHz
     - 15.037 ns
     - de-skew and reorder-buffer write side, asynchronous to ``core_clk``
   * - shift
     - 25 MHz
     - 40 ns
     - both clock ports in mode ``shift``

Mode ``func`` times the two functional clocks. Release 2.0 adds the mode ``func150``,
which times them at 150 MHz and 75 MHz (see "Release 2.0: 150 MHz speed grade"). Mode ``shift`` holds ``test_mode``
and ``scan_en`` at 1 and drives both clock ports at 25 MHz. Setup uncertainty is 3%
of the period and hold uncertainty 50 ps. Timing uses 5% on-chip variation derates,
early and late.

Crossings
^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - signal
     - direction
     - scheme
   * - reorder-buffer write pointer (Gray)
     - rx to core
     - two-stage synchroniser per bit
   * - reorder-buffer read pointer (Gray)
     - core to rx
     - two-stage synchroniser per bit
   * - buffer entries and their tags
     - rx to core
     - held data, read only at entries that the synchronised write pointer shows
       written
   * - ``core_rst_n``
     - to rx
     - reset synchroniser in the rx domain (write side held empty)
   * - ``rx_rst_n``
     - to core
     - reset synchroniser in the core domain (read side emptied)

Every crossing is bounded in timing by a maximum delay of one period of the faster
clock, ignoring clock latency, and has no hold check.

Units and pipeline
------------------

Receive side, one per site
^^^^^^^^^^^^^^^^^^^^^^^^^^

``lane_deskew`` (rx) keeps an 8-entry byte queue for each of the site's four lanes.
An end marker enters a lane's queue when its ``rx_valid`` falls. A word is formed
when every queue holds a byte or an end marker at its head, with a zero byte for
each lane at its end marker. The word is held for one cycle, so that it can be
written with its end-of-burst tag once all four queues show end markers. The queues
absorb the four cycles of lane skew.

``reorder_buffer`` (rx and core) wraps one ``RM_IHPSG13_2P_256x32_c2_bm_bist``,
written on port A at ``rx_clk`` and read on port B at ``core_clk``. Its pointers
are 9-bit binary counters with Gray copies, which cross through ``sync_2ff``. Each
entry has a 2-bit tag in flip-flops beside the macro (data, last word of a burst, or
overflow marker), written and read with the same pointers. The read side fetches
ahead, so that it presents one word per cycle, and registers the macro's read data
under its pins. The write side applies the overflow and restart rules of
:doc:`interface`.

Core side, one per site
^^^^^^^^^^^^^^^^^^^^^^^

``packet_parser`` (core) takes one word per cycle. It checks and corrects the header,
computes the CRC over four bytes per cycle, counts lines, keeps the frame state and
the frame's error flag, and passes the payload bytes of RAW10 lines to the unpacker
with their line number. It skips to the next end of burst after an uncorrectable
header and at the end of every packet.

``raw10_unpack`` (core) turns five bytes into four 10-bit pixels and sends two
pixels per cycle as one pair event, tagged with line and pair index. It drops
columns from 2,048 and lines from 4,096, and inserts the frame-start, line-end and
frame-end events in order with the pixels. A line-end event carries the line's pair
count and error flag, and a frame-end event carries the frame's error flag. So a
link error in a line that yields no pixels still reaches the lanes.

Crossbar and control, one each
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``pixel_crossbar`` (core) gives each lane the event stream of the site that the lane
selects, tagged with the site number. It holds each lane's selection, lane ``n``
selecting site ``n`` after reset, and loads the command's site for every lane in the
mask at edge C+2, when the command leaves the spine register. Events that it sent
before that edge reached only the lanes that selected the site then, and a lane that
the command arms drops them (see "Lane boundary"). A site selected by several lanes
advances only when all of them accept. A site that no lane selects is drained
and its frame starts are counted. Its output registers drive the lane ports.

``register_block`` (core) decodes the register port, holds the top registers and
counters, and forwards lane accesses over the configuration bus to the addressed
lane, waiting for its acknowledge.

``step_path`` (core) captures ``seq_cmd`` at the east edge, passes it through one
spine register and presents it at every lane's port register: three cycles.
``bin_merge`` (core) takes the lane verdicts through one spine register and a merge
register to the output register at the east edge: three cycles. When a command is
captured, the output register is cleared in the same edge, and the verdict pipeline
discards what the lanes launched before they saw the command, so that no verdict
crosses a command.

Lane boundary
^^^^^^^^^^^^^

The lane's ports are its partition boundary, so the top and the lane keep to these
rules. Every lane input is captured by a port register, and every output comes from
a register.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - ports
     - rule
   * - ``pix_*``
     - A transfer takes place in every cycle in which ``pix_valid`` is high. The
       crossbar may drive ``pix_valid`` high only in a cycle after one in which
       ``pix_ready`` was high, so the lane must take up to three transfers after it
       drops ``pix_ready``. ``pix_kind`` is the event (pair, frame start, line end,
       frame end), ``pix_data`` the two pixels of a pair (even column in bits 9:0),
       ``pix_line`` the line, ``pix_pair`` the pair index of a pair event or the
       pair count of a line-end event, ``pix_error`` the error flag of a line-end or
       frame-end event and ``pix_site`` the site. An armed or running lane
       discards events whose site differs from the site of its step. An idle lane
       drains every event. At edge C+4 a lane that the command arms drops every
       event that it holds, among them those that reached its port at edges C+1 to
       C+3, which the crossbar sent before it loaded the command's selections. Lanes
       armed on one site by one command therefore hold the same events from edge C+5
       on, and their step begins with the same frame start, the first that the
       crossbar sends at edge C+3 or later.
   * - ``step_*``
     - ``step_valid`` is high for one cycle for every command, on every lane, with
       ``step_arm`` (the lane is in the mask), ``step_site`` and ``step_frames``.
       The port register captures it at edge C+2 and the lane acts at edge C+3.
       The lane launches no verdict at that edge, nor later for an aborted step, and
       takes no event from its queue at edges C+3 and C+4.
       The groups of a running column check that still count are given in
       :doc:`interface` (command during the column check).
   * - ``verdict_*``
     - ``verdict_valid`` is high for one cycle with ``verdict_code``.
   * - ``cfg_*``
     - ``cfg_valid`` is high for one cycle, on the addressed lane only, with
       ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``. The lane answers with one
       cycle of ``cfg_ack`` and ``cfg_rdata`` (0 for a write), within 10 cycles of
       its port register, or 590 for ``COLUMN_SUM``. At most one request per lane
       is outstanding.

Statistics lane
^^^^^^^^^^^^^^^

Every lane input is captured by a register at the port, and every lane output comes
straight from a register.

``column_sum`` keeps 24-bit column sums in four ``column_bank`` wrappers of
``RM_IHPSG13_1P_256x48_c2_bm_bist``. Column pair ``p`` (columns ``2p`` and
``2p+1``) lies in bank ``p % 4`` at address ``p / 4``, the even column in bits 23:0.
A pair is read at cycle t, its sum written at t+2, so a bank streaming every fourth
pair is busy in two cycles of four. The pairs before the frame's first line-end event write without reading.
A pair is held while its bank has a write pending, which covers line changes, lines
of one or two pairs and widths of 8k+4 columns. In vertical blanking the check reads
the frame's own pairs, one word from each bank per cycle, W/8 cycles for a width of
W columns, and compares eight sums per cycle with the step's limits. A register read
of a column sum takes its bank at the edge after it is issued, in a cycle with no pair
read and no write due then or one cycle later. It never holds a pair back, so a lane's
pairs, column checks and verdict do not depend on the register traffic that it serves.
Pairs of one bank come at least four cycles apart within a line, and a lane issues no
pair in the cycle after it takes a line end, so every bank has such a cycle within a
few cycles while pairs stream. Without that cycle, lines of two pairs taken back to back
would keep banks 0 and 1 busy in every cycle. A read that is pending during a column
check is served in the cycle that the check ends.

``histogram`` holds ``HIST_BINS`` 24-bit saturating counters in flip-flops and adds
0, 1 or 2 to a bin per cycle. ``defect_counter`` compares both pixels of a pair
with the hot and dead thresholds and keeps 24-bit saturating counts. ``fail_log``
holds eight entries and takes up to two per cycle. ``lane_limits`` holds the shadow
and active limit sets; the active set is loaded when the lane is armed.
``lane_control`` holds the step state (idle, armed, running, checking), the site
selection, the frame count, the frame's error flag, the verdict and the register
decode. The lane's state when an event leaves its input queue decides what happens
to the event. An abort stops the column check at once.

SRAMs, clock gates and synchronisers are used only through the wrappers
``reorder_buffer``, ``column_bank``, ``clock_gate`` and ``sync_2ff``. Each SRAM's
memory enable is the OR of its read and write enables, so no SRAM is enabled
without an access. The BIST inputs are tied inactive and ``A_DLY`` and ``B_DLY`` are
tied to 1. Every read data bit of a macro is registered by a flip-flop with no logic
between, because read data comes about 5.3 ns after the clock at the slow corner.

Throughput and latency
----------------------

A site delivers four bytes per ``rx_clk`` cycle, 266 MB/s or 212.8 Mpixel/s of
RAW10. A lane takes one pair per cycle, 266 Mpixel/s, which is 25% headroom, and
waits one cycle after each line. The
column check of a frame of width W takes W/8 cycles, 256 at 2,048 columns. During
that time a site at full rate writes 128 of the 256 words of its buffer, and the
headroom drains the backlog within about 1,000 cycles, so frames of two or more lines
are taken at full rate at any width. A line of 2,048 pixels is 2,566 bytes, 642
words, 1,284 cycles at the receive rate, and is processed in 1,024 cycles.

Column sums need 22 bits (1,023 x 4,096) and histogram and defect counts 24 bits
(2,048 x 4,096 = 2^23 pixels per frame, and counts saturate over a step).

The step command passes the capture register, one spine register and the lane's
port register: three cycles. A verdict passes the lane's output register, a spine
register, the merge register and the output register: three cycles after the lane
launches it. The fourth cycle of each budget is margin.

Timing budgets
--------------

Every port is timed against a buffer-2 driver and a 20 fF load. The sequencer port
is timed against the clock pin, the other ports against the mean clock arrival at
the registers.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - ports
     - input
     - output
     - reason
   * - ``rx_data``, ``rx_valid``
     - 6.8 ns
     -
     - the D-PHY receivers' clock-to-output and the board, on ``rx_clk``
   * - ``reg_*``
     - 3.0 ns
     - 3.0 ns
     - the host's register logic, on ``core_clk``
   * - ``seq_*``
     - 4.9 ns
     - 4.9 ns
     - 65% of the period, since the sequencer is across the die
   * - lane ports
     - 5.0 ns
     - 5.0 ns
     - every lane port has a register behind it, so the spine keeps most of the cycle
   * - ``scan_*`` in ``func``
     - 5.0 ns
     - 5.0 ns
     - on the clock of the chain's own domain
   * - every port in ``shift``
     - 10.0 ns
     - 10.0 ns
     - a quarter of the 40 ns shift period

The sequencer budget leaves 7.518 - 4.9 - 0.226 = 2.39 ns for the clock's insertion,
the register's clock-to-output and the output buffer. A balanced tree of 1.4 to
1.6 ns would leave under 0.3 ns, so the ``seq_cmd`` capture and ``seq_bin`` output
registers sit within 100 um of the east edge on an early branch of about 0.7 ns and
are listed as registers clocked apart for pin timing. The paths between them and the
spine take the skew in setup, and hold buffers where needed. A lane's outputs come
from registers that its own tree clocks, so its Liberty views carry the lane's
insertion, and the top clocks the lane pins early by that amount.

Clock plan
----------

Each clock has a tree of the kit's buffers with at most eight loads per driver, the
fanout limit that sign-off holds on clock nets too. The clock scripts build every
tree from queries of the placed netlist (``flow/lib/clock_tree.tcl``); the router's
own tree builder is not used. Most of a tree's power goes into its last stage, so
the trees are planned from the leaf gates upwards.

Leaf gates and register groups
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Synthesis puts the flip-flops of each enable behind one leaf gate (``sg13g2_slgcp_1``)
with up to eight registers: 448 in a lane with 4 to 8 registers (median span 65 um),
and 619 at the top with 3 to 5 (median 33 um). Each leaf gate is placed at the centre
of its registers and drives them directly. A gate whose registers span more than
150 um gets a buffer for each near group, and a gate whose edge at its registers is
slower than 0.21 ns at the slow corner on extracted wires (about 0.14 ns at the
typical corner) gets one buffer ahead of all of them. That buffer is a ``buf_2``
where the registers lie within 120 um and a ``buf_4`` otherwise. Registers that no
leaf gate clocks, and the reorder buffers' memories, go in groups of up to eight
within 120 um under a ``buf_2``, whose delay is about a leaf gate's.

Levels and balance
^^^^^^^^^^^^^^^^^^

Above the leaves, each level clusters up to eight loads under a buffer at their
centre, the smallest whose group fits its span: ``buf_4`` up to 300 um, ``buf_8`` up
to 700 um and ``buf_16`` beyond. A gate with more than eight loads (a lane's root
gate, a site's core and receive gates, a reorder buffer's entry gates) gets a branch
of its own first, and a buffer beside it where its loads lie more than 150 um apart.
Loads of one net that reach their registers sooner than others take one more level
for each 0.23 ns that they lead, so that a branch arrives at about the same time
everywhere.

Trees
^^^^^

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - tree
     - drivers and layers
     - planned stages
   * - lane
     - root gate beside the ``core_clk`` pin, a ``buf_16`` beside it, eight
       ``buf_8`` across the lane, 63 leaf clusters
     - 448 leaf gates and 53 register groups give 501 loads, 63 clusters, 8 and 1;
       the 97 registers ahead of the root gate have an early branch of their own
   * - top ``core_clk``
     - ``buf_16`` entry buffer beside the pin, trunk up the channel on TopMetal1 and
       double-width Metal5 to the spine buffer, spine net on upper metal to five
       ``buf_16`` taps: head, west and east regions, and one for each column of lanes
     - each lane tap drives its two lanes' clock pins directly; each region tap
       drives its site root gates, entry gates, leaf gates and register groups
   * - top ``rx_clk``
     - ``buf_16`` beside the pin at the west edge
     - the four sites' receive gates with 894 registers each, 32 leaf gates and 128
       registers
   * - sequencer
     - two ``buf_16`` repeaters from the spine buffer's place to the east edge on
       upper metal, five ``buf_8`` leaves
     - 34 clock pins of the ``seq_cmd`` capture and ``seq_bin`` output registers and
       the gates that clock only them

A lane's port registers are clocked from its pin on a branch of their own, delayed
to the mean of its gated tree, so the top's registers that launch into a lane and
capture from it see the lane's mean insertion on top of its pin's. That skew is
reported by the clock check and taken by the spine's paths. Each region tap of
``core_clk`` is delayed by ``buf_4`` stages until its registers' mean arrival reaches
the first release's (head 2.08, west 2.13, east 1.70 ns at the slow corner on placed
wires), so that the lanes' clock pins and the sequencer branch keep their timing
against the top's registers. A region whose tree arrives later than that is left as
it is; the head's does, by about 0.19 ns. The receive clock's ports count from its own mean, and
it meets ``core_clk`` only through synchronizers, so its tree keeps the insertion
that its stages give.

Expected size and power
^^^^^^^^^^^^^^^^^^^^^^^

The tree cells and clock power below are the clock stage's, at the typical corner,
with each gate's activity from the first release's full-load workload
(``make clock-power``). Register clock pins and wires set most of what is left: the
leaf gates alone take 1.17 mW in a lane and 2.46 mW at the top.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - tree
     - first release, buffers
     - this plan, buffers
     - first release, clock power
     - this plan, clock power
   * - lane
     - 223 (689 routed)
     - 216 (450 routed)
     - 3.52 mW
     - 3.07 mW
   * - top ``core_clk``
     - 1,533
     - 536
     - 9.51 mW
     - 6.54 mW
   * - top ``rx_clk``
     - 663
     - 582
     - 3.89 mW
     - 2.93 mW

Split buffers added on extracted wires take a routed lane's tree from 216 to 450
buffers. They sit behind leaf gates that are closed most of the time, so the routed
lane's clock power (3.04 mW) stays at the clock stage's.

Insertion budgets
^^^^^^^^^^^^^^^^^

Insertion budgets are derived from the stages of each tree's longest planned branch,
with these delays at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - stage
     - delay
     - example
   * - clock port input
     - 0.06 ns
     - ``core_clk``, ``rx_clk``, a lane's ``core_clk`` pin
   * - trunk buffer, up to 2.6 mm of upper metal
     - 0.30 ns
     - entry, spine and tap buffers
   * - tree buffer, up to eight loads in its cluster
     - 0.23 ns
     - levels of a tree, the buffer beside a gate, a register group's or split
       gate's buffer
   * - clock gate
     - 0.30 ns
     - ``sg13g2_slgcp_1``, root or leaf

The mean insertion at the slow corner must stay within the budget of each tree:

.. list-table::
   :header-rows: 1
   :widths: 32 50 18

   * - tree
     - longest branch
     - budget
   * - inside a lane, from its pin
     - port, root gate, the buffer beside it, two levels, leaf gate, split buffer
     - 1.58 ns
   * - top, at the lanes' clock pins
     - port, entry, spine and lane tap buffers
     - 0.96 ns
   * - top, ``core_clk`` registers
     - port, entry, spine and region tap buffers, a site's root gate, the buffer
       beside it, two levels, leaf gate, split buffer
     - 2.48 ns
   * - top, ``rx_clk`` registers
     - port, root buffer, a site's receive gate, the buffer beside it, two levels,
       register group buffer
     - 1.51 ns
   * - top, sequencer port branch
     - the 2.39 ns of the sequencer budget less the output register's
       clock-to-output and path to the pin, 1.58 ns in run 16; the branch's stages
       are short, so it is held to this by its measured insertion, not by their sum
     - 0.80 ns

The first release's budgets of 2.18 ns and 1.97 ns at the top followed the levels of
the router's tree builder, which put a buffer behind every leaf gate.

Clock gating
^^^^^^^^^^^^

More than 92% of the flip-flops are behind leaf clock gates inferred by synthesis.
Every clock gate's test enable, root or leaf, is ``scan_en``. Leaf gates alone leave the tree above them running
when idle, which puts idle power near 25% of full load. So each lane's tree and each
site's two branches in the head also have a root ``clock_gate``, whose enable comes
from the unit's port registers and busy flags on the ungated clock. You can check
its enable at the unit's own ports, counting edges of the gate's clock from an edge t
at which an input is sampled. A lane's enable (``u_root_gate``) is high at t+1 after
every transfer, command and register request, and at t+2 after every transfer. It is
also high in a step, from the edge after the command that arms the lane to its
verdict or to the edge after a command that ends it, from a register request to its
acknowledge, at the verdict's edge and the five edges after it, and while
``core_rst_n`` is low and for three edges after. Beyond these edges it may stay high
for at most nine edges after a transfer or command and seven after a verdict, while
the events left in the lane's queue drain one per edge, and it is low at every other
edge.

A site's receive enable (``u_rx_gate``) is high at t+1 and t+2 after every
``rx_clk`` edge with a ``lane_valid`` bit high, and from ``rx_rst_n`` until the
de-skew logic has counted eight idle edges. Beyond these it may stay high for at most
four edges after the last byte, while the last word leaves the de-skew queues. The
site's core enable (``u_core_gate``) is high at every edge with ``event_valid`` or a
counter event, and while ``rx_reset_core_n`` is low and for one edge after. Beyond
these it may stay high for at most 280 cycles after the last of them or of a byte at
the site's pins. That covers the crossing and the skipping of a full reorder buffer
and the six words read ahead of it, one per cycle, in packets that send no event.
``make check-gate-rule`` checks this rule at every lane and site in all twelve
testbench runs. Idle standard-cell power must be at most 15% of full load and
one-site power at most 40%.

Floorplan
---------

The die is a west head, four lanes in two rows and a horizontal spine between the
rows. The head holds the receive pins, the de-skew logic, the four reorder buffers
and the parsers. Each buffer has its pin edge down, with a band of six rows under it
for its 128 read registers, and its site's logic below that. The spine holds the
crossbar, the register distribution and the step and verdict registers, and at its
east end the sequencer port registers and the bin merge. The register port enters at
the north edge of the head. Lanes 0 and 1 form the north row and are placed R0, and
lanes 2 and 3 the south row, placed MX, so every lane faces the spine with all its
ports. The even lanes stand next to the head.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - size
     - how it is set
   * - lane outline
     - 1,340.64 x 893.76 um
     - from synthesis (below)
   * - channel between the lanes of a row
     - 20.16 um
     - a whole number of strap pitches with the lane's width (limit 30 um)
   * - spine
     - 317.94 um
     - what the die height leaves between the rows
   * - power bands
     - about 50 um each
     - north and south, outside the lane outlines
   * - die
     - 3,491.04 x 2,220.00 um
     - head, two lanes and the channel wide; two lanes, the spine and the bands high

A lane is a 1.5:1 landscape rectangle with every port on its south edge, which faces
the spine. Its four banks lie in two strips of two along the north edge, pins down,
each bank one halo from the core's side, with an 82 um logic band under the north
strip. The middle channel between the banks of the south strip carries the north
strip's wiring and is kept free of cells beside the strip.

Lane outline. Utilization is the placed standard-cell and macro area over the core
area of the routed lane, and must be 54% within one point. With 40 histogram bins
the lane synthesizes to 14,612 cells and 278,844 um2 of standard cells without
buffers. Every flip-flop becomes a scan flip-flop, which makes 335,200 um2, and the
clock tree, hold buffers and repair added 9.7% on the routed lane, so the core is
(335,200 x 1.10 + 283,400) / 0.54 = 1.208 mm2 for the banks' 283,400 um2. At 1.5:1
that is 1,346 x 897 um, which the strap pitch rounds to 1,340.64 x 893.76 um.

Tied bank pins share tie cells. A bank has 158 tied pins along its south edge (its BIST
inputs low, its bit mask and ``A_DLY`` high), which with one
tie cell each took 632 tie cells and 4,590 um2 in a lane, 0.38 points of utilization.
After the repair stage has given each tied pin its own tie cell, the tie cells on one
macro edge are merged in groups of at most seven pins within 30 um, one under the
Liberty fanout limit of eight as for the spares' tie cells. The tie cell nearest the
middle of each group stays, and its net is dont_touch, since repair would else give
every pin its own tie cell again. A lane keeps 140 tie cells on its banks and the top
192 on its reorder buffers, where each level had 632 and 1,016. A tie cell on a
standard cell's input keeps its own tie cell.

Power grid and IR drop
----------------------

The lane's grid has Metal5 horizontal straps and TopMetal1 vertical straps, 2.2 um
wide at a pitch of 30.24 um with VDD 7.56 um from the lane's west edge. The TopMetal1
straps run the lane's full height and are its supply pins. Metal5 straps cross the
banks' Metal4 supply pins in a macro grid. The top's TopMetal1 straps have the same
pitch and offset, continue over the lanes and join their pins, and the lane width
plus the channel is a whole number of pitches, so both lanes of a row stay on the
grid.

Along the north and south die edges, a band outside the lane outlines holds a VDD and
a VSS bus, each 20 um wide on TopMetal1. The chip feeds each rail through six taps,
three on each edge at one sixth, one half and five sixths of the die width. VDD is
the outer bus on the north edge and VSS on the south. The straps of the outer bus's
rail pass under the inner bus on Metal5 jumpers as wide as the strap, with TopVia1
arrays at both ends.

The target is 2% static drop per rail at 1.25 times full-load power, which is 1.6% at
the workload's power. Since the drops of the levels add, 1.0% goes to the top and
0.6% to a lane.

Scan
----

Every flip-flop is a scan flip-flop. Chains hold at most 1,000 flip-flops, never mix
clock domains and never end on a synchroniser's first stage. Each lane has four
chains and the top eight, every one at its own port. In ``test_mode`` the reset
synchronisers are bypassed so that scan controls every reset.

Release 1.2: site verdict register
----------------------------------

Release 1.2 added the register ``SITE_BINS`` and the identifier 0x54444302 (see
:doc:`interface`). Both belong to ``register_block``, the only unit whose RTL differs
from release 1.1's. The lane did not change.

Registers
^^^^^^^^^

The bin word's output registers drive the sequencer port, whose setup slack was
+0.082 ns at a ``seq_bin`` pin in release 1.1, so the new registers add no load to
``seq_bin_valid`` or ``seq_bin``. They read the word from ``LAST_BIN``'s registers
instead, which are loaded at the edge B at which the sequencer samples the word.
That puts ``SITE_BINS`` one edge behind ``LAST_BIN``, at B+1. A toggle register
beside ``LAST_BIN`` marks each load of it, so that the new registers need no copy of
``seq_bin_valid`` either.

.. list-table::
   :header-rows: 1
   :widths: 18 8 40 34

   * - register
     - bits
     - next state
     - clock
   * - ``bin_toggle``
     - 1
     - inverted at every load of ``LAST_BIN``
     - one of ``LAST_BIN``'s leaf gates, whose enable it shares
   * - ``bin_seen``
     - 1
     - ``bin_toggle`` when ``bin_loaded``, where ``bin_loaded`` is
       ``bin_toggle`` XOR ``bin_seen``
     - ungated, a group of one below synthesis's gating threshold of four
   * - ``site_bins[4s+3:4s]``
     - 4 per site
     - ``LAST_BIN[4s+3:4s]`` when ``bin_loaded`` and that field is not 0, else 0 on a
       write to 0x0005 (from release 1.4, a write with bit ``s`` of the data set)
     - a leaf gate per site, enabled by either condition

``bin_loaded`` is high for exactly the cycle after each load, since ``bin_seen``
follows ``bin_toggle`` at the next edge. Two bin words at consecutive edges toggle
twice and give two one-cycle pulses, and each reads the ``LAST_BIN`` of its own word.

Layout change
^^^^^^^^^^^^^

Release 1.2 was laid out as a functional ECO on release 1.1's routed top (run 26), so
that release 1.1's layout stayed in place. The ECO added 106 cells, most of them by
the register block's read data registers: the 18 registers, five leaf gates (one of them
for ``bin_seen``, which synthesis leaves ungated), 17 delay
cells that kept the new paths from ``LAST_BIN``'s region clear of hold, an AND-OR cell
at each read data register, and the update logic, decodes and buffers. It also sized
up seven cells on the tightest read data paths. No cell of release 1.1 moved, but the
new cells changed the base layers and with them every mask of the top. From release
1.3 the top is laid out from the RTL, and synthesis gates the new registers as the
table above shows.

Release 1.3: spare cells
------------------------

A fix that needs new cells, such as release 1.2's, changes every mask. Release 1.3
therefore adds spare cells to the base layers of both levels, so that a later fix can
be made in metal alone. The spares are grouped in identical clusters. A unit cluster
stands among the registers of each unit where fixes are expected, and a grid of
clusters brings every other register within reach of one.

Cluster
^^^^^^^

A cluster has 17 cells in 65.76 um of row (248.6 um2).

.. list-table::
   :header-rows: 1
   :widths: 34 44 10 12

   * - type
     - cell
     - count
     - width (um)
   * - inverter
     - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - 1 + 1
     - 1.44, 2.88
   * - buffer
     - ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - 1 + 1
     - 1.92, 3.84
   * - NAND2, NOR2
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 + 1
     - 1.92, 1.92
   * - AND-OR-invert
     - ``sg13g2_a21oi_1``
     - 1
     - 2.40
   * - XOR2, XNOR2
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 + 1
     - 3.84, 3.84
   * - 2:1 multiplexer
     - ``sg13g2_mux2_1``
     - 1
     - 4.80
   * - hold delay
     - ``sg13g2_dlygate4sd3_1``
     - 1
     - 4.32
   * - scan flip-flop, asynchronous reset
     - ``sg13g2_sdfrbpq_1``
     - 1
     - 16.80
   * - clock gate
     - ``sg13g2_slgcp_1``
     - 1
     - 8.16
   * - tie low
     - ``sg13g2_tielo``
     - 4
     - 1.92

The cells cover the changes that a netlist fix most often needs. Inverters and
buffers come in two strengths, for a local load and for a long new wire. NAND2 and
NOR2 with the inverters make any two-input function, the AND-OR-invert gates a term
into an existing condition, and XOR2 and XNOR2 fix a polarity or a parity. The
multiplexer serves a changed selection, and the delay cell is the one that repair
inserts most often for hold. The flip-flop and the clock gate are the types of the
design's registers and leaf gates, so that a new register is clocked, reset and timed
as its neighbours are.

The 13 logic cells have 27 inputs, and each is tied low by one of the cluster's four
tie cells. A tie cell takes at most seven inputs, one under the Liberty fanout limit
of eight, so that a later fix can take a constant 0 from any tie cell. A tie cell
drives only spare inputs of its own cluster and never a functional net. Spare outputs
are left unconnected. With every input low, the flip-flop's clock is low and its
``RESET_B`` holds it in reset, and the clock gate's output stays low. No spare
toggles, and no clock net has a spare pin as a load.

Places
^^^^^^

Unit clusters go to the units that hold control state and registers, because fixes
land where decisions are made rather than in the pixel datapath. In a lane these are
the step control, the limits, the column check, the histogram and the fail log, which
decide and record a verdict. At the top they are the register block, which took
release 1.2's fix, the bin merge and step path, which carry the verdict and step
logic, each site's parser and unpacker, which parse the stream, and the crossbar,
which holds the lanes' site selection. The register block gets four clusters, since a
new readable field is the likeliest fix there. A unit cluster is placed at the centroid
of the flip-flops under its unit's instance, at the nearest free legal spot.

The grid covers the remaining registers. Its candidate points form a diamond lattice
of pitch P: points every P along a row, rows P/2 apart, and alternate rows offset by
P/2. Diamonds of Manhattan radius P/2 about these points tile the plane. The lattice
reaches half a pitch beyond each edge of the core, and a point outside the core, or
inside a macro or its halo, is moved to the nearest free spot, so that registers along
the edges are covered too. The lane uses P = 360 um with its phase at (P/2, 0) from the
core's lower left corner, and the top P = 300 um with its phase at (0, P/4). Points are
taken greedily, the one that covers most uncovered registers first, until every
register lies within the design radius R (Manhattan) of a cluster, unit clusters
included. A point that covers no register is not taken, and the stage stops with an
error that names any register left beyond R.

Spares are added by the stage ``7_1_spares`` (``flow/lib/spares.tcl``) between
timing-driven placement (``7_place``) and the clock tree (``8_clock``). The registers
then stand where they stay, apart from the small moves of legalisation after the tree,
and the chains are stitched, so no spare flip-flop joins one. Global placement and the
first repair run as they would without spares, and only legalisation moves the cells
that a cluster covers. R is therefore 195 um in the lane, which keeps its cluster count
down, and 185 um at the top. A cluster is placed as two abutting rows of cells, about
33 x 7.56 um, on the row and site grid and clear of macros, halos, blockages and other
clusters. Its cells are FIRM, so that no later stage moves them. The tie cells, their
nets and all spares but the flip-flop are dont_touch, so that repair neither removes
nor resizes them. The flip-flop is left free of the mark, which stops OpenROAD's clock
tree code on a flip-flop. Its clock pin is on a tie net, so no clock tree sees it, and
every stage reports any spare that moved, lost its FIRM status, changed master or had
a pin connected.

The stage also records the names of its clusters in the database. A spare flip-flop has a
constant clock and data, so the timer sees neither a clocked register nor a timed path
through it.

Expected size
^^^^^^^^^^^^^

The counts below come from the stage on release 1.3's placement with shared tie cells
(scratch runs ahead of the release run, which gives the measured figures).

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 18 30

   * - level
     - clusters (unit + grid)
     - worst distance
     - spare area
     - share of standard cells
   * - lane
     - 5 + 17 = 22
     - 188 um
     - 5,469 um2
     - 1.6% of 343,000 um2
   * - top
     - 15 + 49 = 64
     - 183 um
     - 15,909 um2
     - 2.0% of 796,000 um2

The lane's utilization was 54.50% in release 1.2. Its spares add 0.46 points, and the
repair and hold cells that the tree and routing add around them about 0.1 more, which
took the lane to 55.07% in release 1.3's first layout, over the outline's 54% within
one point. The lane has no room for fewer clusters at this radius or for a larger
outline, since the outline is released. Shared tie cells on the banks take 0.30 points
off, and the lane comes to about 54.8%.

A cluster holds one flip-flop, one clock gate and eleven logic cells. A unit has its
own cluster and two or three grid clusters within reach, and the register block four
of its own, so a fix of a few registers and a few tens of gates in one unit can be
made in metal. A fix of release 1.2's size (18 registers, 17 delay cells) still needs
new cells.

Names
^^^^^

Scripts find spares by name. Every spare instance name starts with ``spare_``, and no
functional instance name does.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - name
   * - lane unit cluster (instance)
     - ``control`` (``u_control``), ``limits`` (``u_limits``), ``column_sum``
       (``u_column_sum``), ``histogram`` (``u_histogram``), ``fail_log``
       (``u_fail_log``)
   * - top unit cluster (instance)
     - ``register_block`` to ``register_block4`` (``u_register_block``), ``bin_merge`` (``u_bin_merge``),
       ``step_path`` (``u_step_path``), ``crossbar`` (``u_crossbar``), and for each
       site N from 0 to 3 ``siteN_parser`` (``u_siteN.u_parser``) and
       ``siteN_unpack`` (``u_siteN.u_unpack``)
   * - grid cluster
     - ``g`` and two digits, in order of placement (``g07``)
   * - logic cell
     - ``spare_<cluster>_<kind>``, kind one of ``inv1``, ``inv4``, ``buf1``, ``buf4``,
       ``nand2``, ``nor2``, ``a21oi``, ``xor2``, ``xnor2``, ``mux2``, ``dly``,
       ``flop``, ``gate`` (``spare_histogram_mux2``)
   * - tie cell
     - ``spare_<cluster>_tie0`` to ``spare_<cluster>_tie3`` (``spare_g07_tie1``)
   * - tie net
     - ``spare_<cluster>_low0`` to ``spare_<cluster>_low3``, apart from the cell names,
       since a Verilog netlist cannot give a net and a cell one name

Metal-only ECO
^^^^^^^^^^^^^^

A fix with spares connects their pins by wires and vias alone. Each spare input that
the fix uses is taken off its tie net, and the spare's output drives the new net. Only
signal wires on Metal1 to Metal5 and Via1 to Via4 change. The supply shapes stay as
they are on every layer: the Metal1 rails, the Metal5 straps and the TopMetal1 straps
(the lane's supply pins) and their via stacks. No cell is added, moved or removed, fill
cells included, so the base layers are those of the release. The fix's sign-off
configuration holds this with a ``[frozen]`` table that keeps ``base_layers`` together
with ``ports``, ``pins``, ``pin_order`` and ``outline``, and sign-off's grid, IR drop
and antenna checks run again, with ``make check-antenna-strict`` on the merged GDS of
both levels, which also sees a lane's own wires inside the top. No antenna diode can be added in metal, so a long new
wire to a spare input is repaired by moving its last stretch to a higher layer near
the gate.

A used spare flip-flop is a functional register. The fix stitches it into a chain in
metal (its scan input from a chain's neighbour, ``SCE`` on the scan enable), and the
chain list that the scan shift simulation reads is renewed. A used clock gate takes a
leaf-gate enable and the tree's level net. The fix lists the spares it uses, and
``make check-spares SPARES_USED_stats_lane="..." SPARES_USED_concentrator="..."``
then judges the others as unused and the listed
ones as functional cells.

Checks
^^^^^^

``make check-spares`` reads each level's routed database and prints each figure. It
fails when:

* a cluster of the plan's list is missing or one beyond it is found, or a cluster has
  another number of cells of a type than this plan. The list holds the unit clusters
  and the grid's ``g00`` onwards, 22 in the lane and 64 at the top, as the stage gives
  them on release 1.3's placement, and is renewed with any change of the placement
* a spare input is not on a spare tie net of its cluster
* a spare output is connected
* a spare pin is on a clock net
* a functional register lies more than 200 um (Manhattan) from the centre of the
  nearest full cluster
* the spares take more than 3% of the level's standard-cell area
* the lane's utilization is outside the outline's target

It checks the handed-off netlists for the counts, ties and open outputs. The gating
and scan checks set the spare flip-flops apart by name and print how many, so that
the gating target and the chain rules apply to the functional flip-flops alone.

Release 1.4: SITE_BINS mask in metal
------------------------------------

Release 1.4 clears ``SITE_BINS`` per site and reads 0x54444303 at ``ID`` (see
:doc:`interface`). In the RTL of ``register_block`` the clear of site ``s`` becomes
``site_bins_clear`` AND ``request_wdata[s]``, and a new verdict of a site still wins
over the clear in that site. The identifier constant becomes 0x54444303. The RTL has
no other change. The change is made as a metal-only
ECO on release 1.3's routed top, with the register block's spare cells, so that the
base layers of release 1.3 stay. The lane is release 1.3's.

Release 2.0 folds this change into ``rtl/``, ``model/`` and ``tb/`` and retires the
ECO stage, its configuration and its checks. What follows describes release 1.4 as
commit df05769 builds it.

Release 1.3 stays as it is. ``rtl/``, ``model/``, ``tb/``, the flow scripts and the
sign-off configurations of release 1.3 are unchanged, and make rebuilds its routed top
as before. The RTL, model and testbench changes are patches in ``eco/`` that make
applies to a copy of the sources (``build/eco/src``), and the ECO is the stage
``13_site_mask`` (``flow/concentrator/site_mask.tcl``) on the rebuilt ``12_eco``
database. Synthesis of the patched copy gives the netlist that sign-off compares the
ECO'd top with.

Logic in release 1.3's routed top
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The plan is read from release 1.3's routed netlist (run 33), whose generated net names
it gives. The stage finds each object again by query and stops if the structure is not
as described here.

The four registers of each ``SITE_BINS`` field run on a leaf clock gate of their own
(``clockgate$_168`` to ``clockgate$_171`` for sites 0 to 3). The gate's enable comes
from an OAI21 (``_30099_``, ``_30101_``, ``_30105_``, ``_30107_``) that gives the new
verdict of the site OR the clear. Its B1 input takes the clear inverted (net
``_03506_``, a NAND3 of the address decode and the local write), and this net has the
four B1 pins as its only loads. Each register's D input is ``bin_loaded`` AND the
word's bit, which is 0 for a site without a code in the word, so a field that its
gate opens without a new verdict loads 0. The mask therefore only has to reach the
enables.

Read data bit 0 (``reg_rdata[0]``) takes its D input from an inverter (``_48865_``)
whose input, net ``_22272_``, is the bit inverted. Of the top registers only the
identifier has bits set in 31:17 (18, 22, 26, 28 and 30), and a lane's answer reaches
every bit. The one net within two gates of the D inputs of those five bits and of none
of the other bits in 31:17 is the local read of address 0, active low (``_22299_``,
a NAND2 of the address decode and the local read of a top register, which carries
the read qualifier and ``reg_addr[15:12]`` = 0). Bit 0 then becomes
NOT(``_22272_`` AND ``_22299_``), the old bit OR an identifier read.

Change
^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - function
     - spare cell (cluster)
     - inputs and output
   * - clear, active high
     - ``spare_register_block_inv1`` (``register_block``)
     - A from ``_03506_``, Y drives ``site_mask_clear``
   * - NAND2 of site 0
     - ``spare_register_block_nand2`` (``register_block``)
     - ``site_mask_clear`` and ``request_wdata[0]``, Y drives ``site_mask_keep_0``
   * - NAND2 of site 1
     - ``spare_register_block2_nand2`` (``register_block2``)
     - ``site_mask_clear`` and ``request_wdata[1]``, Y drives ``site_mask_keep_1``
   * - NAND2 of site 2
     - ``spare_register_block3_nand2`` (``register_block3``)
     - ``site_mask_clear`` and ``request_wdata[2]``, Y drives ``site_mask_keep_2``
   * - NAND2 of site 3
     - ``spare_register_block4_nand2`` (``register_block4``)
     - ``site_mask_clear`` and ``request_wdata[3]``, Y drives ``site_mask_keep_3``
   * - NAND2 of bit 0
     - ``spare_register_block3_a21oi`` (``register_block3``), B1 left on its tie net
     - A1 from ``_22272_``, A2 from ``_22299_``, Y drives ``site_mask_read_bit_0``

The cuts are these. B1 of each site's OAI21 leaves ``_03506_`` for
``site_mask_keep_s``, D of ``reg_rdata[0]`` leaves ``_22273_`` for
``site_mask_read_bit_0``, and the output of ``_48865_`` is left open, so that net
``_22273_`` has no pin left and is removed with its wire. The AND-OR-invert cell with
its third input low serves as the fifth NAND2, because the four clusters hold four,
and a tie cell may give a fix its constant 0 (section "Release 1.3: spare cells").

The stage takes each spare from the register block's four clusters, the free one
nearest to the pin that it serves, and stops unless the six that it takes are the six
of the table, which make names once (``ECO_SPARES``) for the stage and for ``make
check-spares``. A spare and its tie net carry dont_touch, so the stage lifts the mark
for each connection, puts it back on the tie net, and marks the used spare again as a
functional cell. The used AND-OR-invert cell keeps B1 on a tie net of its own cluster,
which the spare check accepts for a cell that it is told is used.

The four clusters stand side by side at about (2246, 1157) um, between the write data
registers (x about 1945 um) and the field gates (x 2420 to 2670 um). The new and
changed nets on the trial of the stage on run 33's routed top:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - net
     - wire before (um)
     - wire after (um)
   * - ``site_mask_keep_0`` to ``_3``
     - none
     - 191, 409, 397, 421
   * - ``site_mask_clear``
     - none
     - 24
   * - ``site_mask_read_bit_0``
     - none
     - 140
   * - ``request_wdata[0]`` to ``[3]`` (4 loads each)
     - 290, 257, 269, 460
     - 435, 419, 442, 515
   * - ``_03506_``
     - 293
     - 143
   * - ``_22272_``
     - 41
     - 116
   * - ``_22299_``
     - 259
     - 328
   * - ``_22273_``
     - 50
     - removed

A NAND2 of the smallest size drives each keep net, and the slowest input slew at the
slow corner is 0.89 ns at site 3's enable gate, against the Liberty's 2.5 ns. The plan
uses no spare flip-flop or clock gate, so no chain or clock net changes. The inverter
``_48865_`` stays in place with its output open. It has no load and no timed path, and
the stage stops unless the functional cells with an open output grow by exactly this
one.

Routing
^^^^^^^

The stage takes the wires off every net whose pins change and routes those nets again,
incrementally in the global router and then in detail, and leaves every other wire in
place. The estimate is 20 nets: 7 release nets that gain or lose a pin
(``_03506_``, ``_22272_``, ``_22299_`` and ``request_wdata[0]`` to ``[3]``), the 6 tie
nets whose spare inputs leave them (``spare_register_block_low1`` and ``_low3``,
``spare_register_block2_low3``, ``spare_register_block3_low1`` and ``_low3``,
``spare_register_block4_low3``), the 6 new nets and ``_22273_``, which loses its
wire. The detailed router may also reroute a few nets beside them to clear a spacing
conflict, and sign-off counts every net whose wires differ. The goal allows twice the
estimate, 40.

Signal wires and vias change on Metal1 to Metal5 and Via1 to Via4, the layers of the
signal routes. TopVia1 and TopMetal1, which carry the top's supply straps, TopVia2 and
TopMetal2, which the top does not use, and every base layer stay as they are. The ECO configuration's ``[frozen]`` table keeps
``base_layers``, ``placement``, ``ports``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree``, and its ``layers`` item names the four layers held unchanged, since
sign-off compares the layers listed there. Its goals are 0 cells added, removed, moved
and resized, and at most 40 nets rerouted. The supply wiring on the changed layers
(the Metal1 rails, the Metal5 straps and their via stacks) is compared net by net by
``make check-eco-supply``, since the frozen table does not see it there.

Timing
^^^^^^

The new paths run from the request registers through the clear's decode to the field
gates' enables, and from the request and answer registers to ``reg_rdata[0]``, all in
the core clock. On the flow's own extraction of the trial (functional mode, no OCV) the worst of
them has +0.95 ns of setup slack at the slow corner and +0.34 ns of hold slack at the
fast corner, so no spare is needed for a timing, slew or hold fix. The paths to the
other loads of the rerouted nets, the shift mode and the 5% OCV are judged by
sign-off's timing of the whole ECO'd top. The sequencer port paths, which set the
top's worst slack, are not touched.

Checks
^^^^^^

* ``signoff run signoff/concentrator_eco.toml``: every check on the ECO'd top and the
  patched sources, with the frozen table and goals above
* ``make lec-top-eco``: the routed netlist of ``13_site_mask`` proved equal to the
  patched RTL, with the clock gates' enables compared, so that two sites' masks
  swapped or the old identifier fail it
* ``make check-spares``: the six spares above named as functional cells, which must
  drive a net and have no floating input, and every other spare unused, with what is
  left in each cluster printed. A cluster stays full for the distance rule while its
  cells are all present, used or not.
* ``make check-eco-supply``: the supply nets' wiring of the ECO'd DEF equal to release
  1.3's, with ``make check-eco-supply-case`` failing on a copy with one strap moved
* ``make eco-sim-all`` and ``make check-eco-spoiled``: the patched testbench on the
  patched RTL, and three spoiled copies of it that the testbench must fail
* the own checks and the hand-off on the ECO'd top, with the stricter antenna deck on
  its merged GDS

Release 2.0: 150 MHz speed grade
--------------------------------

Release 2.0 is a faster grade of the same block. Testers whose sensors run their
D-PHY lanes at 600 Mbit/s need the core clock at 150 MHz and the receive clock at
75 MHz, still twice the byte rate. One layout serves both grades: it signs off in the
mode ``func150`` and, with every target of release 1.4, in ``func`` at 133 MHz. Both
levels keep release 1.3's outlines, pins, pin positions and port names, and every port
keeps its cycle behaviour, so a chip that takes release 1.4 takes release 2.0 unchanged
at 133 MHz. At 150 MHz the chip's side of the sequencer port has 4.333 ns each way in
place of 4.9 ns (see the integration notes).
The function is release 1.4's: the ``SITE_BINS`` mask is now in the sources, and
``ID`` stays 0x54444303. Release 1.4 rebuilds from commit df05769.

Mode func150
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 20 38

   * - clock
     - frequency
     - period
     - setup uncertainty
     - domain
   * - ``core_clk``
     - 150 MHz
     - 6.667 ns
     - 0.200 ns
     - as in ``func``
   * - ``rx_clk``
     - 75 MHz
     - 13.333 ns
     - 0.400 ns
     - as in ``func``

Hold uncertainty is 50 ps and the derates are 5%, as in ``func``. The crossings and
the resets are bounded by one core period, 6.667 ns, and the receive reset by one
receive period, 13.333 ns. The mode ``shift`` does not change.

.. list-table:: Port budgets in ``func150``
   :header-rows: 1
   :widths: 24 14 14 48

   * - ports
     - input
     - output
     - reason
   * - ``rx_data``, ``rx_valid``
     - 6.8 ns
     -
     - the receivers' clock-to-output, which does not shrink with the clock
   * - ``reg_*``
     - 3.0 ns
     - 3.0 ns
     - the host's register logic, as in ``func``
   * - ``seq_*``
     - 4.333 ns
     - 4.333 ns
     - 65% of the period, against the clock pin as in ``func``
   * - lane ports
     - 4.4 ns
     - 4.4 ns
     - the same 66% of the period as the 5.0 ns of ``func``
   * - ``scan_*``
     - 4.4 ns
     - 4.4 ns
     - as the lane ports, on the clock of the chain's own domain

The constraints time the sequencer port against the clock pin in both functional
modes, and sign-off's limits hold both budgets against the pin, so its sdc check
judges the port in ``func150`` as in ``func``. ``make check-sdc`` checks every
``seq_*`` port at 4.9 ns (``func``) and 4.333 ns (``func150``) against the clock pin
as well.

The sequencer budget leaves 6.667 - 4.333 - 0.200 = 2.134 ns for the output
register's clock insertion, its clock-to-output and the output buffer, 0.258 ns less
than in ``func``.

``func150`` covers ``func``. Every setup check in ``func150`` leaves less time: the
periods less their uncertainty are 6.467 ns against 7.292 ns for ``core_clk`` and
12.933 ns against 14.585 ns for ``rx_clk``, and the time left after each port delay is
shorter (2.134 against 2.392 ns at the sequencer port, 2.067 against 2.292 ns at the
lane and scan ports, 3.467 against 4.292 ns at the register port, 6.133 against
7.785 ns at the receive bus), as are the crossings' bounds. The sequencer, lane and
scan delays take a slightly smaller share of the shorter period (65.0% against 65.2%,
66.0% against 66.5%), which is why the argument rests on the time left. Hold in the
two modes is the same check: the same uncertainty, derates, minimum delays and clock
trees. The flow therefore synthesizes, places, builds the trees and repairs against
``func150`` alone (``constraints/*.func150.sdc``), and sign-off judges ``func``,
``func150`` and ``shift`` at both corners in one run. The shift mode's hold at the
sequencer outputs is not covered by ``func150``: the output registers' delayed leaves
carry it (see "Sequencer output window").

Release 1.4 at 150 MHz
^^^^^^^^^^^^^^^^^^^^^^

Run 43 timed release 1.4's routed lane and ECO'd top, as make rebuilt them in run 41,
under the ``func150`` constraints: sign-off's slack, clocks and constraint checks at
every corner, and ``make report-path-groups`` (``scripts/report_path_groups.tcl``) for
the failing path groups on the flow's own extraction, which reads up to 0.06 ns worse
than sign-off. Hold is unchanged from ``func`` and passes. The tables split the worst
path of each group, at the slow corner, in ns: the start register's clock arrival
(launch), its clock-to-output or an SRAM's access (start), the logic cells with their
count (depth), buffers and inverters, wires, and the capture register's clock arrival.

.. list-table:: Lane, setup at the slow corner (sign-off: -0.437 ns)
   :header-rows: 1
   :widths: 34 8 6 8 8 8 8 8 8

   * - group
     - slack
     - depth
     - launch
     - start
     - logic
     - buffers
     - wire
     - capture
   * - bank read data to ``column_fail_sum`` (17 ends)
     - -0.495
     - 24
     - 1.595
     - 0.459
     - 5.021
     - 0.758
     - 0.055
     - 1.360
   * - bank read data to a bank's ``A_DIN`` (8)
     - -0.487
     - 27
     - 2.267
     - 0.486
     - 5.492
     - 0.867
     - 0.046
     - 1.170
   * - ``stage4_data`` to a bank's ``A_DIN`` (9)
     - -0.442
     - 25
     - 1.534
     - 0.718
     - 5.733
     - 0.966
     - 0.044
     - 1.103
   * - ``column_max`` to ``column_fail_sum`` (5)
     - -0.407
     - 26
     - 1.440
     - 0.639
     - 5.018
     - 0.656
     - 0.068
     - 1.405
   * - ``stage4_first_line`` to a bank's ``A_DIN`` (6)
     - -0.372
     - 4
     - 1.430
     - 0.395
     - 3.185
     - 3.674
     - 0.124
     - 1.077
   * - bank read data to ``column_fail_cause`` (3)
     - -0.083
     - 23
     - 1.595
     - 0.459
     - 4.414
     - 1.079
     - 0.060
     - 1.311
   * - ``cfg_addr_q`` to the histogram's ``read_count`` (1)
     - -0.076
     - 7
     - 1.455
     - 0.505
     - 4.147
     - 1.260
     - 0.080
     - 1.372

.. list-table:: Top, setup at the slow corner (sign-off: -0.421 ns, outputs -0.298 ns, recovery -0.080 ns)
   :header-rows: 1
   :widths: 34 8 6 8 8 8 8 8 8

   * - group
     - slack
     - depth
     - launch
     - start
     - logic
     - buffers
     - wire
     - capture
   * - ``request_addr`` to ``reg_rdata`` registers (8)
     - -0.426
     - 10
     - 2.150
     - 0.543
     - 4.082
     - 0.775
     - 0.334
     - 1.434
   * - ``reg_rdata`` registers to the port (6)
     - -0.346
     - 0
     - 1.569
     - 0.378
     - 0
     - 3.428
     - 0.285
     - 1.795
   * - ``fifo_read_ptr`` to the parser's ``header_bad`` (1)
     - -0.284
     - 18
     - 2.126
     - 0.427
     - 3.950
     - 1.445
     - 0.185
     - 1.685
   * - ``bin_out`` to ``seq_bin`` (16)
     - -0.205
     - 1
     - 0.777
     - 0.516
     - 0.590
     - 0.444
     - 0.012
     - 0
   * - core reset synchronizer to the sequencer port registers, recovery (16)
     - -0.199
     - 1
     - 2.062
     - 0.338
     - 0.177
     - 4.466
     - 0.079
     - 0.688
   * - ``held_count`` to leaf gate enables in ``raw10_unpack`` (6)
     - -0.186
     - 8
     - 2.020
     - 0.518
     - 3.136
     - 2.214
     - 0.083
     - 1.533
   * - ``reg_addr`` to ``request_addr`` (1)
     - -0.112
     - 0
     - 0
     - 5.022
     - 0
     - 2.618
     - 0.116
     - 1.767
   * - reorder buffer read data to its output queue (2)
     - -0.029
     - 0
     - 1.407
     - 6.344
     - 0
     - 0.205
     - 0.007
     - 1.717

The lanes' clock pins also missed the period of their timing views by 0.521 ns, since
those views follow the lane's own worst path. The flow alone reported ``scan_en`` into
the lanes at -0.26 ns, a path that sign-off holds still by case analysis.

Of the sequencer port paths, the inputs kept +0.667 ns. The worst output,
``seq_bin[10]``, arrived at 2.339 ns against the 2.134 ns allowed: 0.777 ns of early
branch, 0.516 ns of clock-to-output, 0.590 ns in a hold cell and 0.444 ns in buffers,
most of them hold padding for the shift mode. That padding is the second bound on the
port. In ``shift`` the outputs are timed against the mean register arrival, so a
``seq_bin`` bit must reach its pin no earlier than that mean plus 50 ps at every
corner. Sign-off takes the register nearest the mean arrival of the top's own
registers, one corner at a time: 1.7135 ns at the slow corner and 0.6994 ns at the fast
one in run 57, so a bit must arrive no earlier than 0.7494 ns at the fast corner, and no
later than 2.134 ns at the slow corner in ``func150``.

Causes and fixes
^^^^^^^^^^^^^^^^

Every failing group was first built again against ``func150``, since synthesis,
placement and repair had aimed at 7.518 ns. That alone cleared the top's register
port paths, its parser, unpacker and recovery paths, and took the lane to -0.14 ns
on the flow's extraction (run 44). The fixes below treat what was left, each at its
cause.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - group
     - cause and fix
   * - lane: bank read data to ``column_fail_sum`` and to ``A_DIN``
     - The 24-cell column check and the 48-bit read-modify-write keep their depth, but
       their start registers were clocked up to 0.9 ns after their ends. The read data
       registers of a bank lie along its 300 um pin edge, and their leaf gate, a
       ``slgcp_1``, took 0.60 ns to drive the wires to the spread buffers. A ``buf_8``
       beside each such gate now drives them (``clock_spread_driver``). The column
       check's sums (``column_fail_sum``), whose own paths onward keep over 1.5 ns,
       are clocked four register buffers late (``late_clock_pins``), about 0.45 ns at
       the slow corner; two left -0.08 ns on the flow's extraction (run 50). The check
       runs in vertical blanking, once per column group, but the RTL was left alone,
       since the clock fixes close it.
   * - lane: read-modify-write into ``A_DIN``, hold padding
     - A bank holds its data pins 1.0 ns past its clock at the slow corner, so hold
       repair pads the first line's short paths into ``A_DIN``, and the padding sits on
       the adders' setup paths too. Clocking the banks late to pay that hold put 1.3 ns
       of delay cells on those pins (run 51). Synthesis instead builds the adders for
       3.8 ns to ``A_DIN`` (``constraints/stats_lane.synth.sdc``), which took the lane's
       flow to +0.14 ns (run 52). The same margin on the sums cost 24 gated bits and put
       the lane's clock gating at 91.60%, under its 92% (run 54), so the sums are
       clocked late instead.
   * - lane: hold at the banks' pins and scan data pins, and the lane's utilization
     - With the banks' pins at the first hold pass's margin (0.07 ns), sign-off read a
       bank enable at +0.109 ns and write data at +0.105 ns at the fast corner, under
       release 1.4's +0.115 ns (runs 57 and 61). A last hold pass brings every bank pin
       to 0.085 ns, which sign-off reads about 0.04 ns higher, and keeps the
       read-modify-write's setup margin. The second pass (0.125 ns) had also padded
       all 3,405 scan data pins, whose hold every mode checks: with 580 hold buffers
       the lane read 55.17%, over its 55% (run 58). They now get 0.117 ns, since
       sign-off reads them within a picosecond of the flow.
   * - lane: cell area from the ``func150`` build
     - Against release 1.4's lane (365,104 um2 of cells, 54.77%), synthesis for
       ``func150`` and the repairs that follow from it added about 4,000 um2, and the
       lane's ECO now gives the area back that they spent on paths with slack to spare
       (``repair_timing -recover_power``, about 1,300 um2). The flow's aim at the scan
       outputs followed the top's budget of ``func`` (5.5 ns from the lane's mean), which
       left the lane's flow at -0.036 ns under the shorter period and blocked that
       recovery; it now follows ``func150`` (4.4 ns at the top and 0.5 ns of lane
       insertion, 4.9 ns).
   * - top: ``bin_out`` to ``seq_bin``
     - Hold buffers on the data path take about 2.8 times their fast-corner delay at
       the slow corner, while clock buffers take about 2.4 times, so padding the data
       path closes the window between the two bounds above. The output registers get
       leaves of their own on the early branch, delayed by six ``buf_1`` stages to a
       mean arrival of 1.75 ns on placed wires (``sequencer_output_clock``), about
       1.51 ns once routed, and their data path keeps only the clock-to-output and the
       port buffer. The capture registers stay at about 0.76 ns. The flow's ECO takes
       the output budget from the ``func150`` constraints (4.333 ns) and no longer
       times the shift hold from its own reference, which stood about 0.07 ns later
       than sign-off's at the fast corner. Runs 54 to 61 show the steps: at 1.40 ns
       ``func150`` setup +0.064 ns and shift hold -0.012 ns (run 54); at 1.49 ns, with
       hold cells, +0.049 and +0.001 ns (run 58); at 1.75 ns +0.057 and +0.033 ns
       (run 62).
   * - top: reorder buffer read data to its queue
     - The SRAM's read access takes 5.61 ns at the slow corner, and its read clock
       pin arrived about 0.4 ns after the queue's registers. Each macro's read clock
       pin moves one tree level up where that level has room, and where it has none
       the pin's buffer is sized up to a ``buf_8``. The path stays the top's worst in
       ``func150`` (+0.098 ns in run 57).
   * - top: hold on a reorder buffer's write address
     - Sign-off read the top's worst hold at +0.044 ns and flat timing at +0.048 ns,
       under release 1.4's flat +0.061 ns (run 57). The ECO's second hold pass repairs
       every path but the sequencer outputs to 0.07 ns (``eco_hold_margin``).
   * - top: port timing in the ECO
     - The ECO times the scan and register ports against the mean arrival of a chosen
       register. Chosen before the routed wires were extracted, it stood 1.3 ns off the
       extracted mean, and the ECO repaired the top's ``scan_out`` and register ports
       against the wrong edge (run 54: ``scan_out`` setup -0.49 ns in the flow). The ECO
       now reads its constraints again on the extracted wires.
   * - top: lane clock pins against their views' period
     - Follows the lane's worst path, so it closes with the lane.
   * - top: antenna at a lane's scan input
     - The stricter antenna deck read a ratio of 236.55 on a net into lane 1's
       ``scan_in[2]`` (run 54). A lane input now gets a diode at its pin in the ECO
       from 80% of the antenna limit (``antenna_pin_share``), in place of 90%.

No group called for a change of the RTL, so the step and verdict latencies stay 3 and
3 and every port keeps its cycle behaviour.

Insertion budgets at 150 MHz
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The stage delays of the clock plan do not depend on the period, so the budgets of the
lane, the lane pins and the two top trees stay as derived above (1.58, 0.96, 2.48 and
1.51 ns). Each budget bounds the mean insertion at the slow corner, as ``make
check-clock`` judges it. Registers that a fix clocks apart, such as the column check's
late sums, and the longest branches are judged by their slack. A spread gate's driver adds a ``buf_8`` at the gate and removes most of the
gate's own delay, so the lane's longest branch keeps its stage count. The sequencer
branch is derived again from the 2.134 ns left by the ``func150`` budget:

.. list-table::
   :header-rows: 1
   :widths: 32 50 18

   * - branch
     - derivation
     - budget
   * - sequencer capture registers
     - the capture registers keep release 1.4's branch. The worst sequencer input
       path is ``seq_cmd_valid`` into the output registers (see "Sequencer output
       window"), which the output branch bounds
     - 0.80 ns
   * - sequencer output registers, slow corner
     - 2.134 ns less 0.42 ns of clock-to-output and 0.17 ns in the port buffer, with no
       hold cell on the data path, at most
     - 1.55 ns
   * - sequencer output registers, fast corner
     - sign-off's reference arrival at the fast corner (0.70 to 0.71 ns in runs 57 to
       62) and 50 ps of hold, less the data path of about 0.19 ns (clock-to-output
       0.13 ns and the port buffer 0.06 ns), at least
     - 0.57 ns

The output branch is judged by the sign-off slack at the ``seq_bin`` pins in both
modes and by ``make check-clock``, which reports the output registers' insertion.
The routed branch is 1.507 ns at the slow corner and 0.585 ns at the fast one (run 62),
inside both bounds. The flow's target of 1.75 ns is on placed wires, which read about
0.2 ns later than the routed tree.

Sequencer output window
^^^^^^^^^^^^^^^^^^^^^^^

A ``seq_bin`` bit must reach its pin no later than 2.134 ns at the slow corner in
``func150`` and no earlier than sign-off's reference arrival plus 50 ps at the fast
corner in ``shift``. A path whose delay scales by a ratio r from the fast corner to the
slow one fits only if r stays under 2.134 / 0.76, about 2.8. Clock buffers scale by
about 2.4, the flip-flop's clock-to-output by about 2.8 and ``buf_1`` hold cells by
about 2.8 to 3.1, so the window is widest when the delay sits in the clock and the data
path holds only the clock-to-output and the port buffer. With hold cells on the data
path (runs 57 and 58) setup kept +0.098 and +0.049 ns and shift hold +0.012 and
+0.001 ns. With the delay in six clock buffers (run 62) they keep +0.057 and
+0.033 ns, which in slow-corner terms is a window about 0.14 ns wide.

``seq_cmd_valid`` feeds the output registers directly. Its ``func150`` hold is taken
against the clock pin with a minimum input delay of 0 ns, and the output registers'
clock makes that a hold path, so hold repair puts delay cells on it. It is the worst
sequencer input, and it ends at the same registers, so moving the output branch later
costs this path hold padding and gives it the same setup. In the flow it kept +0.26 ns
of setup with the branch at 1.33 ns (run 57) and +0.53 ns with the branch at 1.51 ns
(run 62).
