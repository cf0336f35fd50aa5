Okanagan-TDC specification
==========================

Okanagan-TDC concentrates the image data of four probed sensors in a wafer-probe
image tester. External D-PHY receivers deliver each sensor's four lanes, and the
block turns the CSI-2 packets into tagged pixels, computes statistics on every frame
in four statistics lanes and returns a pass or fail bin per site to the test
sequencer. A host loads the limits of each test step through a register port, so
that it can adapt them to the fail statistics of earlier steps, as described in
"Diagnosis-Assisted Adaptive Test" (Section I). The block is built in IHP SG13G2 with
the kit's standard cells and SRAM macros and runs at 133 MHz.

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

Mode ``func`` times the two functional clocks. Mode ``shift`` holds ``test_mode``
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
mask at edge C+2, when the command leaves the spine register. A site selected by several
lanes advances only when all of them accept. A site that no lane selects is drained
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
       drains every event.
   * - ``step_*``
     - ``step_valid`` is high for one cycle for every command, on every lane, with
       ``step_arm`` (the lane is in the mask), ``step_site`` and ``step_frames``.
       The port register captures it at edge C+2 and the lane acts at edge C+3.
       The lane launches no verdict at that edge, nor later for an aborted step.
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
of a column sum takes a bank cycle that the pipeline leaves free.

``histogram`` holds ``HIST_BINS`` 24-bit saturating counters in flip-flops and adds
0, 1 or 2 to a bin per cycle. ``defect_counter`` compares both pixels of a pair
with the hot and dead thresholds and keeps 24-bit saturating counts. ``fail_log``
holds eight entries and takes up to two per cycle. ``lane_limits`` holds the shadow
and active limit sets; the active set is loaded when the lane is armed.
``lane_control`` holds the step state (idle, armed, running, checking), the site
selection, the frame count, the frame's error flag, the verdict and the register
decode. The lane's state when an event leaves its input queue decides what happens
to the event, and no event moves in the edge at which a command acts. An abort stops
the column check at once. A pending ``COLUMN_SUM`` read reserves its bank, so that
the pixel stream cannot starve it.

SRAMs, clock gates and synchronisers are used only through the wrappers
``reorder_buffer``, ``column_bank``, ``clock_gate`` and ``sync_2ff``. Each SRAM's
memory enable is the OR of its read and write enables, so no SRAM is enabled
without an access. The BIST inputs are tied inactive and ``A_DLY`` and ``B_DLY`` are
tied to 1. Every read data bit of a macro is registered by a flip-flop with no logic
between, because read data comes about 5.3 ns after the clock at the slow corner.

Throughput and latency
----------------------

A site delivers four bytes per ``rx_clk`` cycle, 266 MB/s or 212.8 Mpixel/s of
RAW10. A lane takes one pair per cycle, 266 Mpixel/s, which is 25% headroom. The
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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~

Above the leaves, each level clusters up to eight loads under a buffer at their
centre, the smallest whose group fits its span: ``buf_4`` up to 300 um, ``buf_8`` up
to 700 um and ``buf_16`` beyond. A gate with more than eight loads (a lane's root
gate, a site's core and receive gates, a reorder buffer's entry gates) gets a branch
of its own first, and a buffer beside it where its loads lie more than 150 um apart.
Loads of one net that reach their registers sooner than others take one more level
for each 0.23 ns that they lead, so that a branch arrives at about the same time
everywhere.

Trees
~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~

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

Release 1.2 adds the register ``SITE_BINS`` and the identifier 0x54444302 (see
:doc:`interface`) to release 1.1 as a functional ECO. The RTL change touches only
``register_block`` and is kept as a patch (``eco/rtl.patch``) beside release 1.1's
sources, which stay as they are so that make still rebuilds release 1.1. The layout
change is a script on release 1.1's routed top database, and the lane is not touched.

Registers
^^^^^^^^^

The bin word's output registers drive the sequencer port, whose setup slack was
+0.082 ns at a ``seq_bin`` pin in release 1.1, so the change adds no load to
``seq_bin_valid`` or ``seq_bin``. It reads the word from ``LAST_BIN``'s registers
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
     - ``LAST_BIN``'s leaf gate of bits 3:0, which has four registers
   * - ``bin_seen``
     - 1
     - ``bin_toggle`` when ``bin_loaded``, where ``bin_loaded`` is
       ``bin_toggle`` XOR ``bin_seen``
     - a new leaf gate, enable ``bin_loaded``
   * - ``site_bins[4s+3:4s]``
     - 4 per site
     - ``LAST_BIN[4s+3:4s]`` when ``bin_loaded`` and that field is not 0, else 0 on a
       write to 0x0005
     - a new leaf gate per site, enable the same condition

``bin_loaded`` is high for exactly the cycle after each load, since ``bin_seen``
follows ``bin_toggle`` at the next edge. Two bin words at consecutive edges toggle
twice and give two one-cycle pulses, and each reads the ``LAST_BIN`` of its own word.
Synthesis of the patched RTL leaves ``bin_seen`` ungated, a group of one below the
gating threshold of four; the layout gives it its own leaf gate, which equivalence
proves as an enable.

Layout change
^^^^^^^^^^^^^

In release 1.1's layout the ``LAST_BIN`` registers stand at the east end of the
spine (x about 2,760 to 2,870 um) and the read data registers about 700 um west of
them (x about 1,920 to 2,150 um), where the read multiplexer is. The toggle register
joins ``LAST_BIN``'s gate, which drives four registers. Every other new register stands
by the read data registers, behind five new leaf gates on the leaf-gate level net of
the west region nearest them, which drives two leaf gates in release 1.1, so the new
gates get the insertion of their neighbours. No level net of the east region near
``LAST_BIN`` has a free load, which is why ``bin_seen`` is not placed beside the toggle.

The west registers are clocked about 0.4 ns after ``LAST_BIN`` and the toggle, the
difference between the west and east regions' insertion, so every new path from the
east would miss hold: a bin word that ``LAST_BIN`` takes at edge B would reach
``site_bins`` at the same edge, and a second word at B+1 would flip the toggle under
``bin_seen`` and lose its pulse. The toggle's and each ``LAST_BIN`` bit's new west
branch therefore starts with a delay cell, 17 in all, placed at the west end, where
they drive only the new loads. The ``LAST_BIN`` nets gain their new loads at that end,
and the toggle's output is the only new net that crosses the 700 um.

The read multiplexer is changed at the ``D`` pins of the read data registers, not
inside the synthesized logic. A read of 0x0005 read 0 before, so each of bits 15:0
takes ``site_bins`` ANDed with a decode of a read of 0x0005 in one AND-OR cell placed at
its register. The identifier differs from release 1.1's in bits 1:0, so a decode of a
read of 0x0000 clears bit 0 and sets bit 1. The decodes use the held request
(``request_addr``, ``request_write``), ``pending`` and ``reg_ack``, as the synthesized
decode does. Address bits 15:5 are held about 1 mm further west (x about 990 to
1,220 um), so they are ORed there and the result is sent east on a buffer.

The new registers are scan registers. The toggle joins the chain at its nearest
neighbour in the register block, and the other 17 join the chain at the nearest read
data register, in order of place, so two chains grow by 1 and 17 registers, within
1,000. Each new register and gate takes its reset and scan enable from the nearest net
of that kind in the register block that drives fewer than eight loads, so no driver
exceeds the fanout limit.

.. list-table::
   :header-rows: 1
   :widths: 56 10 34

   * - cells
     - number
     - note
   * - scan registers
     - 18
     - 16 site fields, toggle, seen
   * - leaf clock gates
     - 5
     - four sites and ``bin_seen``
   * - toggle inverter, ``bin_loaded`` XOR
     - 2
     -
   * - delay cells on the new west branches of the toggle and ``LAST_BIN``
     - 17
     - hold across the regions
   * - per site: OR4 of the field, AND2 for the update, OR2 for the enable, four AND2
       for the data
     - 28
     -
   * - address decodes: OR of bits 15:5 and its buffer (5), matches of 0x0005 and
       0x0000, access, read and write terms (9)
     - 14
     -
   * - buffers of the read select, one for each eight bits, and of a request address
       bit whose new loads would exceed the fanout limit
     - 3
     - fanout limit
   * - buffer beside a slow driver on a read data path
     - 1
     - setup
   * - read data changes
     - 18
     - one AND-OR cell for each bit, one more for each of bits 1:0
   * - allowance for antenna diodes and hold cells that the routed checks may ask for
     - 8
     - none is planned
   * - total
     - 114
     -

Nets. The change adds one net for each new cell's output, 106, and changes the pins
of 78 of release 1.1's nets: 16 ``LAST_BIN`` outputs, 16 address and 3 control outputs
of the request registers, 16 read data inputs, the clock nets of the toggle and of
the new gates, the chain links that the new registers break, and the reset and scan
enable nets that they join. The router's incremental pass also reroutes some
neighbours of these nets, so the estimate is 200 rerouted nets. No cell of release 1.1
is moved or removed: the script locks every start cell while it places the new ones,
and the fill cells that make room are not counted.

The ECO's own sign-off configuration holds the design to this plan. Its ``[frozen]``
table keeps release 1.1's ports, pins, pin order, outline, placement and clock tree,
with the new gates and registers as the only exceptions to the clock tree, and its
targets are at most twice the estimates above: 228 cells added, 400 nets rerouted, and no cell removed or moved.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - target
     - measured by
   * - ports, pins, pin order, outline, placement, clock tree kept
     - sign-off's ``frozen`` check against release 1.1's routed top
   * - cells added, removed, moved, nets rerouted
     - its ``goals`` on the figures of that check
   * - the lane unchanged
     - the lane's database and views rebuilt as release 1.1's
   * - the sequencer port untouched
     - port budgets in sign-off's timing, and the top's LEF pins equal release 1.1's
   * - power added at most 0.05 mW
     - ``make check-power`` on the ECO'd top beside release 1.1's figure

Timing. The new paths are short, but the read path gains an AND-OR cell of about
0.25 ns ahead of each read data register, and in release 1.1 the path into bit 7 had
only 0.264 ns of setup slack. So before the change, each path into a read data
register with less than 0.45 ns (the cell and a margin of 0.2 ns, which keeps flat
timing above release 1.0's +0.170 ns) has its slowest cell sized up, where the next
size fits in the room that the fill leaves, so that no start cell moves. A cell that
still limits such a path, cannot grow in place and takes over 0.8 ns to drive its wire
gets a buffer beside it. The new decodes take the request registers' outputs from the buffered
copy nearest the read data registers, so they add no long wire to a register's output.
The sequencer port is not touched, and no repair command runs on the whole design:
the only cells that the script adds are the ones listed, and the only ones it changes
are the sized ones (seven in the release run).

Power. The gates are closed but at a bin word or a write, so the new power is that of
five gate clock pins on an ungated level net and their wiring. At release 1.1's
3.8 uW per leaf gate (clock power report of run 22) and about 13 uW for the pins and
wires on the level net, that is about 32 uW at full load and at idle, within the
0.05 mW that the change may add.
