Integration notes
=================

The concentrator is handed to chip integration as a hard block: a routed layout with
its four statistics lanes inside, an abstract for the chip's placer and router, and
timing views for the chip's timer. Its function and ports are in :doc:`interface`,
its structure and budgets in :doc:`specification`. Figures in this note come from
the release run that the README names.

Changes in release 2.1
----------------------

Release 2.1 mends three ways in which lanes armed on one site could begin a step or end
a frame apart and send two bin words for the site, and one counter rule. The ports,
budgets, modes and both levels' outlines, pins and pin positions are release 2.0's, so
a chip that takes release 2.0 takes release 2.1 unchanged at either grade. What
changes in the function:

- A command that arms a lane drops every event that the lane still holds four edges
  after the command is sampled, among them those that reached it in the three edges
  before. Lanes armed on one site by one command therefore begin with the same frame
  and finish each frame in the same cycle, so each step gives one bin word per site.
  A frame start that such a lane drops counts in no register, ``DRAINED_FRAMES``
  included.
- A ``COLUMN_SUM`` read is acknowledged one cycle sooner and never delays the lane's
  pixels. A lane waits one cycle after each line, which the receive rate does not
  notice.
- A RAW10 line over 2,048 columns whose CRC is wrong or missing counts in
  ``SITE_RANGE_ERRORS`` alone, no longer also in ``SITE_CRC_ERRORS``.

``ID`` still reads 0x54444303, so software cannot tell release 2.1 from release 2.0 by
it. Both levels were laid out again from the sources, so every view is new: GDS, DEF,
netlists, parasitics, timing views and abstracts. The scan chains were stitched again,
so test patterns of release 2.0 do not apply. The spares are planned as before, with
19 clusters in each lane and 67 at the top.

Changes in release 2.0
----------------------

Release 2.0 is a faster grade of release 1.4's block in release 1.3's outlines, pins,
pin positions and port names, with release 1.4's function (``ID`` reads 0x54444303).
One layout serves both grades: it signs off at 133 MHz (mode ``func``) with every
budget of release 1.4 and at 150 MHz (mode ``func150``), with ``core_clk`` at 6.667 ns
and ``rx_clk`` at 13.333 ns, still twice the byte period of a 600 Mbit/s D-PHY lane.
A chip that takes release 1.4 takes release 2.0 unchanged at 133 MHz. To run it at
150 MHz, the chip must meet these budgets:

- the sequencer port gets 4.333 ns in and out against the ``core_clk`` pin, in place
  of 4.9 ns, so the sequencer and its wires across the die lose 0.567 ns each way;
- the register port keeps 3.0 ns and the receive bus 6.8 ns, since the receivers'
  clock-to-output does not shrink with the clock;
- the shift mode is unchanged at 25 MHz.

Time the chip with ``NAME.func150.sdc`` for the 150 MHz grade and ``NAME.func.sdc`` for
the 133 MHz one. The power and IR drop figures of both grades are in :doc:`power`. The
block's layout was built again from the sources against ``func150``, so every cell
position, tree and route differs from release 1.4's inside the unchanged outline.

Changes in release 1.4
----------------------

Release 1.4 changes one register. A write to ``SITE_BINS`` (0x0005) now clears only
the fields of the sites whose bits are 1 in the write data, and ``ID`` reads
0x54444303. The change is made in metal on release 1.3's routed top with its spare
cells, so the lane and both levels' outlines, pins and base layers are release 1.3's.

What changes in the layout:

- Only the top changes, and only in metal. Six spare cells of the register block's
  clusters are wired in (``spare_register_block_inv1``, ``spare_register_block_nand2``,
  ``spare_register_block2_nand2`` to ``spare_register_block4_nand2`` and
  ``spare_register_block3_a21oi``), and 22 nets are routed again. No cell is added,
  removed, moved or resized, so the base layers and the fill are release 1.3's.
- Signal wires and vias change on Metal1 to Metal5 and Via1 to Via4. The supply
  wiring on every layer, TopVia1, TopMetal1 and the layers above, the outline, the
  pins and the pin order are release 1.3's. Mask sets of release 1.3 keep every other
  layer.
- The top's GDS, DEF, netlist, parasitics and timing views are new, and its LEF equals
  release 1.3's pin by pin. The lane's views are release 1.3's, unchanged.
- The inverter that drove ``reg_rdata[0]`` stays in place with its output open. It has
  no load and no timed path.
- Scan: the chains and their order are release 1.3's, and ``scan_chains.txt`` is
  unchanged. The capture logic of the ``SITE_BINS`` fields' clock gates and of
  ``reg_rdata[0]`` changed, so generate the top's test patterns again.
- Spares: the top has 1,082 unused spare cells left, the register block's clusters 46
  of their 52 logic cells. ``make check-spares`` lists what each cluster has left.

Host software
^^^^^^^^^^^^^

In releases 1.2 and 1.3 any write to ``SITE_BINS`` clears the field of every site,
which loses a verdict that reaches the register between your read and your clear.
Suppose that a read taken at edge B returns site 0's verdict, that a bin word brings
a code for site 2 to the register at B+1, and that your write to clear site 0 is
taken at B+3. The write clears site 2's code as well. Once a later bin word replaces
``LAST_BIN``, site 2's verdict is gone and nothing tells you so. In release 1.4 you
write 0x1 instead, and site 2's code stays.

Software that clears ``SITE_BINS`` must change as follows:

- A write that cleared the register with any data must now write 0xF to clear every
  field, or set only the bits of the sites to clear (bit ``s`` for site ``s``). Bits
  31:4 are ignored.
- A write of 0 now clears nothing.
- Read ``ID`` to tell the releases apart. Release 1.4 reads 0x54444303, and the
  interface's section "Top registers" gives the values of the earlier releases.

To collect verdicts without the loss above, follow this procedure:

1. Read ``SITE_BINS``.
2. Take the code of each site whose field is not 0 as that site's verdict.
3. If any field was not 0, write ``SITE_BINS`` with bit ``s`` set for exactly the
   sites of step 2 and every other bit 0. Make it the next request after the read.

The write clears only the fields that you have read. A verdict of any other site
that reaches the register after the read stays for your next read, and a verdict
that reaches it at the edge at which the write acts wins over the clear, even in a
site that you clear. A new verdict of a site that you clear is still lost if it
reaches the register after the read and before the write acts, as in earlier
releases. That window runs from the edge at which the read is taken to the one at
which the write is taken, three cycles at the least, so issue the write as soon as
you have the read data. On releases 1.2 and 1.3 the same procedure runs unchanged,
its write clearing every field with the loss described above.

Changes in release 1.3
----------------------

Release 1.3 has the function of release 1.2: ``SITE_BINS`` at 0x0005 and the
identifier 0x54444302 are now in the sources, and both levels are laid out again from
RTL with clusters of spare cells added. The outlines, pins, pin order and supply pins
are release 1.2's: both levels' abstracts are checked pin by pin against release 1.2's
(156 lane pins, 317 top pins, and each size), so a chip floorplan and routing made for
release 1.2 take release 1.3 unchanged. What changes for you:

- Every view of both levels is new: GDS, DEF, netlists, parasitics, timing views and
  the abstracts' antenna figures, which follow the new wires. Load them all together.
- The netlists hold spare cells (374 in each lane, 1,088 at the top), named
  ``spare_*``, with inputs on tie cells and outputs open. They are not part of the
  function; the section on spare cells below gives the rules for using them.
- Scan: the chains were stitched again, so test patterns of release 1.2 do not apply.
  The spare flip-flops are on no chain. ``scan_chains.txt`` gives the new first and
  last flip-flops, and the table below the lengths.
- Timing, clock insertion and power stay within the release targets; the release
  run's figures are in the README. Software sees no change.

Hand-off views
--------------

``make signoff`` builds both levels from a clean checkout, judges both and writes their
views into ``build/handoff/``, one folder a level with ``power/`` and ``checks/`` beside
them. ``make handoff`` writes the views again from a built checkout. The lane's views
are included so that you can run flat timing across both levels.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - content
   * - ``NAME.gds``
     - merged layout, the kit's cells and SRAMs included
   * - ``NAME.lef``
     - abstract: outline, signal pins, supply pins and obstructions
   * - ``NAME.def``
     - the routed layout as the router leaves it, for flat analysis
   * - ``NAME_slow.lib``, ``_typ``, ``_fast``
     - timing views at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C, each written in
       a session with only its own corner loaded, from constraints without the port
       driver
   * - ``NAME.v``
     - the routed netlist, with scan and the clock trees, without fill and tap cells
   * - ``NAME_slow.spef``, ``_typ``, ``_fast``
     - parasitics of the final layout, extracted with the kit's rules and via
       resistances, with wire capacitance at 1.12 times the typical at the slow
       corner and 0.88 times at the fast one, as sign-off reads it
   * - ``NAME.func.sdc``, ``NAME.func150.sdc``, ``NAME.shift.sdc``
     - constraints of the three modes, written by the timer from the project's own
       with every clock arrival resolved, so that they read without the project's
       scripts
   * - ``scan_chains.txt``
     - each chain's clock, length and first and last flip-flop
   * - ``power/``, ``power150/``
     - power of the three workloads per level and for the block, and the static IR
       drop per rail, at 133 MHz and at 150 MHz (see Power below)
   * - ``checks/``
     - what the hand-off checks found when they loaded these views (see Checks on
       the views)

Outline and orientation
-----------------------

The block is 3,491.04 x 2,220.00 um with its origin at the lower left corner. It is
placed R0, and only R0 was checked: the pins' edges, the supply buses and the tap
points below all assume it. The abstract obstructs Metal1 to TopMetal1 over the whole
outline, so the chip can route over the block only on TopMetal2. Each pin carries its
antenna figures (gate area behind an input, diffusion area behind an output, and the
block's own metal on the pin's net), so the chip's router can judge the antenna rule
on nets that reach the block.

Signal pins stand on all four edges, each on the edge's own layer.

.. list-table::
   :header-rows: 1
   :widths: 12 12 46 30

   * - edge
     - layer
     - ports
     - place along the edge
   * - west
     - Metal3
     - ``rx_clk``, ``rx_rst_n``, ``rx_valid[15:0]``, ``rx_data[127:0]`` (146 pins)
     - y 164 to 1,970 um; ``rx_clk`` at y 1,134.42
   * - north
     - Metal2
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_rdata``,
       ``reg_ack`` (83 pins)
     - x 701 to 780 um, above the head
   * - east
     - Metal3
     - ``seq_cmd_valid``, ``seq_cmd[15:0]``, ``seq_bin_valid``, ``seq_bin[15:0]``
       (34 pins)
     - y 1,017 to 1,228 um, at the spine
   * - south
     - Metal2
     - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[23:0]``,
       ``scan_out[23:0]`` (52 pins)
     - ``core_clk`` at x 2,121.12 in the channel between the southern lanes; scan
       pins from x 10 to 2,240 um

Pin places to the hundredth are in the abstract. Keep standard cells and other blocks
far enough from the pin edges to route the block's 315 signal nets to them on Metal2
and Metal3; sign-off did not judge the block's surroundings.

Power
-----

The block's supplies are VDD and VSS at 1.2 V. Its supply pins are two edge buses a
rail on TopMetal1, 20 um wide and running the block's width (1 to 3,490.04 um in x).

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - rail
     - bus
     - y of the bus, um
   * - VDD
     - north, outer
     - 2,197.92 to 2,217.92
   * - VSS
     - north, inner
     - 2,176.22 to 2,196.22
   * - VDD
     - south, inner
     - 26.42 to 46.42
   * - VSS
     - south, outer
     - 4.72 to 24.72

Feed each rail from the chip's TopMetal2 through six taps, three on each edge bus at
one sixth, one half and five sixths of the block's width. Sign-off's drop analysis and
the figures below put the sources at these points.

.. list-table::
   :header-rows: 1

   * - rail
     - edge
     - x, um
     - y, um
   * - VDD
     - north
     - 581.84, 1,745.52, 2,909.20
     - 2,207.92
   * - VSS
     - north
     - 581.84, 1,745.52, 2,909.20
     - 2,186.22
   * - VDD
     - south
     - 581.84, 1,745.52, 2,909.20
     - 36.42
   * - VSS
     - south
     - 581.84, 1,745.52, 2,909.20
     - 14.72

The static IR drop budget is 2% per rail at 1.25 times full-load power, with 1.0% at
the top level and 0.6% inside a lane at full-load power. Both levels added at 1.25
times full load come to 0.37% VDD and 0.35% VSS at 133 MHz and 0.42% and 0.39% at
150 MHz from sign-off's drops, and to 0.43% and 0.42% at 133 MHz and 0.48% and 0.47%
at 150 MHz from the router's analysis of the full-load run (:doc:`power`, run 63). The
chip's grid from its supply to the taps may take what the larger figure of its grade
leaves of the 2%.

Clocks
------

``core_clk`` is 133 MHz and ``rx_clk`` 66.5 MHz in the 133 MHz grade, and 150 MHz and
75 MHz in the 150 MHz grade, asynchronous to each other; both run at 25 MHz in shift.
Each clock pin drives a tree inside the block, built as the specification's clock plan
describes. The insertion from the pin to the registers, from release 2.0's top (run
63), is:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - clock pin and sinks
     - slow corner, min, mean, max
     - fast corner, min, mean, max
   * - ``core_clk``, the top's registers
     - 1.303, 1.904, 2.781 ns
     - 0.484, 0.714, 0.952 ns
   * - ``core_clk``, the lanes' clock pins
     - 0.809, 0.834, 0.860 ns
     - 0.305, 0.322, 0.339 ns
   * - ``core_clk``, the sequencer port's capture registers
     - 0.741, 0.762, 0.767 ns
     - 0.292, 0.301, 0.303 ns
   * - ``core_clk``, the sequencer port's output registers
     - 1.490, 1.507, 1.509 ns
     - 0.578, 0.585, 0.587 ns
   * - ``core_clk``, the reorder buffers' memories
     - 1.361, 1.731, 2.092 ns
     - 0.509, 0.661, 0.804 ns
   * - ``rx_clk``, the top's registers
     - 1.183, 1.398, 1.564 ns
     - 0.455, 0.529, 0.610 ns

Inside each lane the tree adds a mean of 1.466 ns at the slow corner from the lane's
pin, and 0.555 ns at the fast corner. The sequencer port's capture registers hang on an
early branch of the ``core_clk`` tree near the east edge, and its output registers on
delayed leaves of that branch, late enough for the shift mode's hold at the pins and
early enough for the 150 MHz budget. That port is timed against the clock pin, and its
budget leaves room for the insertion in the table. The register and receive ports are
timed against the mean arrival at the block's registers, which the timing views
include. Release 1.4's trees gave the top's ``core_clk`` registers a mean of 1.921 ns
and both sequencer branches about 0.776 ns.

Timing views
------------

The views were written from the flow's constraints, those of ``func150``, with
``test_mode`` and ``scan_en`` left free, and the hand-off checks time both grades with
the same views. The reset ports' arcs include the test-mode paths, which bypass the
synchronisers: their checks are pessimistic by several nanoseconds when
``test_mode`` is held at 0. The setup and hold arcs of the inputs include the block's
own on-chip-variation derates of 5%, and the clock-to-output arcs do not, so apply
your own derate to the view as to any cell. The views' figures agree with the routed
netlist within 3.9 ps where the view is optimistic (run 63).

The handed-off SDC times the register port's and the scan ports' outputs against a
reference register, the one nearest the mean clock arrival. Timers read
``-reference_pin`` in two ways. OpenSTA, and so sign-off, counts a setup budget from
the late clock arrival at that register and gives no credit for the clock path that
it shares with the launching register. The router's own timer treats the reference
register as a capturing clock: it takes the early arrival for setup and the late one
for hold, and credits the shared path. On the first release's netlist, parasitics and
SDC at the slow corner, it read ``scan_out[3]`` at -0.088 ns where OpenSTA read
+0.040 ns, and every output with a reference pin (``scan_out``, ``reg_rdata``,
``reg_ack``) 0.09 to 0.13 ns lower, at setup and at hold alike. Inputs and the
sequencer port read the same in both within 2 ps. Trust the OpenSTA figure, because
it is the reading that sign-off judges. If your timer reads the reference pin as a
capturing clock, expect those outputs to read up to 0.13 ns lower. Both timers agree
on when the data leaves the block: on the first release, ``scan_out[3]`` was valid
4.099 ns after the ``core_clk`` edge at the block's clock pin, at the slow corner with
the late derate.

Port budgets
------------

Each input is driven from a cell of at least the strength of ``sg13g2_buf_2`` and
each output sees at most 20 fF, as the views assume. The budget is the part of the
period that the chip may take outside the block: the input's arrival after its clock,
or the output's required time before the next edge.

.. list-table::
   :header-rows: 1
   :widths: 28 12 14 14 32

   * - ports
     - mode
     - input
     - output
     - timed against
   * - ``rx_data``, ``rx_valid``
     - func
     - 6.8 ns
     -
     - ``rx_clk``, mean arrival
   * - ``reg_*``
     - func
     - 3.0 ns
     - 3.0 ns
     - ``core_clk``, mean arrival
   * - ``seq_*``
     - func
     - 4.9 ns
     - 4.9 ns
     - ``core_clk`` at the pin
   * - ``scan_*``
     - func
     - 5.0 ns
     - 5.0 ns
     - the clock of the chain's domain, mean arrival
   * - ``rx_data``, ``rx_valid``
     - func150
     - 6.8 ns
     -
     - ``rx_clk``, mean arrival
   * - ``reg_*``
     - func150
     - 3.0 ns
     - 3.0 ns
     - ``core_clk``, mean arrival
   * - ``seq_*``
     - func150
     - 4.333 ns
     - 4.333 ns
     - ``core_clk`` at the pin
   * - ``scan_*``
     - func150
     - 4.4 ns
     - 4.4 ns
     - the clock of the chain's domain, mean arrival
   * - every port
     - shift
     - 10.0 ns
     - 10.0 ns
     - the clock of the port's domain, mean arrival

Hold is checked with a minimum of 0 ns on every port. Both clocks cross inside the
block only through two-stage synchronisers, and the chip needs no constraint between
them.

Resets
------

``core_rst_n`` and ``rx_rst_n`` are asserted asynchronously and released through
two-stage synchronisers in their own domains, one in each lane for ``core_rst_n``.
Release each reset at least 1 ns away from a rising edge of both clocks. The first
transfer that each port takes after a release is given to the cycle in the
interface's Resets section. In short, after ``core_rst_n`` rises between edges E0 and
E1, the register and sequencer ports take their first transfer at E3, and a burst on
the receive port is taken only if the last of its lanes to start does so at the
``rx_clk`` edge R0 or later. After ``rx_rst_n`` rises between R0 and R1, each site
takes a burst only once all four of its lanes have been idle from R3 for 8 cycles.

Either reset may be asserted alone. A core reset leaves the receive logic running and
discards whole bursts until the write side is released. A receive reset leaves the
register and sequencer ports as they are, closes each site's open frame with an error
and so bins a running step as a link error.

Test mode and scan
------------------

Hold ``test_mode`` and ``scan_en`` at 0 in functional use. In ``test_mode`` the reset
synchronisers are bypassed, so both reset ports reach every flip-flop, and every
clock gate, root and leaf, is open while ``scan_en`` is high. To shift, hold
``test_mode`` and ``scan_en`` at 1, hold both resets high, and clock both clock ports
at 25 MHz.

The block has 24 chains, each between ``scan_in[n]`` and ``scan_out[n]``. No chain
mixes clocks or ends on a synchroniser's first stage.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - chains
     - clock
     - flip-flops
     - where
   * - 0 to 15
     - ``core_clk``
     - 847, 847, 847, 844 in each lane
     - chain ``4n+j`` is chain ``j`` of lane ``n``
   * - 16 to 19
     - ``core_clk``
     - 961, 961, 961, 959
     - the top's core logic (956, 956, 957, 973 in release 1.2)
   * - 20 to 23
     - ``rx_clk``
     - 958 each
     - the top's receive logic

``scan_chains.txt`` in each level's hand-off folder gives every chain's first and last
flip-flop.

Spare cells
-----------

Both levels carry spare cells for later fixes in metal alone, as the specification's
section "Release 1.3: spare cells" plans them. A cluster holds 17 cells in two
abutting rows of about 33 x 7.56 um: two inverters and two buffers in two strengths,
NAND2, NOR2, an AND-OR-invert, XOR2, XNOR2, a 2:1 multiplexer, a hold delay cell, a
scan flip-flop with asynchronous reset, a clock gate and four tie-low cells. In release
2.0 each lane has 19 clusters (five among the registers of lane control, the limits,
the column check, the histogram and the fail log, and 14 on a grid), and the top has
70 (four at the register block, one each at the bin merge, step path and crossbar and
at each site's parser and unpacker, and 55 on a grid). The grid follows the placed
registers, so the counts differ from release 1.3's 22 and 64. Every register lies
within 200 um (Manhattan) of a full cluster's centre: 192.2 um at most in the lane and
183.6 um at the top (run 63).

Find them by name. Every spare instance starts with ``spare_``: a logic cell is
``spare_<cluster>_<kind>`` (``inv1``, ``inv4``, ``buf1``, ``buf4``, ``nand2``,
``nor2``, ``a21oi``, ``xor2``, ``xnor2``, ``mux2``, ``dly``, ``flop``, ``gate``), a tie
cell ``spare_<cluster>_tie0`` to ``_tie3``, and a tie net ``spare_<cluster>_low0`` to
``_low3``. The clusters are named after their unit (``register_block`` to
``register_block4``, ``bin_merge``, ``site2_parser``, ``histogram``) or ``g`` and two
digits on the grid; the project's layout databases keep the list in the block
property ``spare_clusters``. As handed off, every spare input is on a tie net of its own
cluster, each tie cell drives at most seven inputs, every output is open, and the
flip-flop's clock and the clock gate's clock are tied low, so no spare toggles, no
clock net has a spare load and the timer sees no path through a spare. Their leakage
is in the power figures.

A fix in metal alone follows these rules:

- Take each spare input that the fix uses off its tie net, and let the spare's output
  drive the new net. A tie cell may also give a constant 0 to the fix.
- Change only signal wires on Metal1 to Metal5 and Via1 to Via4. Keep every supply
  shape, and add, move or remove no cell, fill cells included.
- Judge the fix with a sign-off configuration whose ``[frozen]`` table starts from the
  released DEF and keeps ``base_layers``, ``ports``, ``pins``, ``pin_order`` and
  ``outline``, and run the grid, IR drop and antenna checks again. No diode can be
  added, so move the last stretch of a long new wire to a higher layer near the gate.
- A used flip-flop is a functional register: clock it from a leaf gate's net or a
  level net of the tree, reset it from a reset net nearby, stitch it into a chain in
  metal and renew ``scan_chains.txt``. A used clock gate takes a leaf-gate enable and
  a level net of the tree.
- Name the spares used, and run
  ``make check-spares SPARES_USED_stats_lane="..." SPARES_USED_concentrator="..."``,
  which judges the named spares as functional cells and the others as unused.
- A lane is one layout placed four times, so a fix in a lane's spares changes all
  four lanes.

A trial on a scratch copy of release 1.3's routed top wired three spares of the
register block's first cluster into one net, routed six nets again and kept the base
layers, by sign-off's ``frozen`` check (the run record "Release 1.3: release 1.2
folded into the sources, and spare cells", section "Metal-only trial"). A fix of
release 1.2's size (18 registers, 17 delay cells) is beyond the spares of one unit and
still needs new cells.

Checks on the views
-------------------

``make handoff`` ends with checks that read only the handed-off files and the kit's
views, and writes their reports to ``build/handoff/checks/`` with a line a check in
``summary.txt``. All timing there is OpenSTA's (``sta``).

- Each handed-off SDC is read in a fresh session and gives the same worst slack as
  the project's own constraints.
- The timer loads the top's netlist with the lane's Liberty, each corner's
  parasitics and each mode's constraints, and its worst slack is compared with
  sign-off's.
- The router loads the top's layout with the lane's abstract and timing view. Every
  lane instance must take the abstract's master, every lane pin must match in the
  abstract, the Liberty and the netlist, and every lane pin must be reached by a
  routed wire.
- Every netlist is linked, every parasitics file is annotated, and its unannotated
  nets are listed. The only ones are the spare cells' open outputs (286 in the lane,
  832 at the top) and, at the top, the reorder-buffer SRAMs' 128 unused read outputs.
- Flat timing across both levels is run from the handed-off netlists, parasitics and
  constraints and compared with sign-off and with ``make check-flat-timing``.
- Each level's Liberty view is timed in a wrapper and compared port by port with
  its routed netlist and parasitics, under one set of plain chip-level constraints
  at the slow corner for setup and the fast corner for hold. A port fails if the
  view is more than 10 ps optimistic or is timed on one side only.
- The chip trial routes the top's abstract as described below.

The handed-off GDS and netlists are copies of the files that sign-off judged. The
handed-off parasitics are the router's extraction of the same layout, with the kit's
rules and via resistances, and sign-off extracts the layout again with OpenROAD's
extractor. The two agree but for the clock nets routed with the double-width Metal5
rule (``core_clk_trunk`` and ``core_clk_spine``). Sign-off gives them the resistance
of a minimum-width wire, and the router's extraction reads about 40% more capacitance
on them (release 1.3's ``core_clk_trunk``: 259 fF against 186 fF). Both nets are on
the launch clock of the sequencer port's registers, whose ports are timed against the
clock pin, so nothing on the capture side cancels the extra delay. Read with the
handed-off parasitics, the setup slack at ``seq_bin[10]`` is 0.05 ns under sign-off's
on the same path. With sign-off's parasitics in their place, the same session gives
sign-off's figure exactly, and the handed-off constraints give the same figure as
sign-off's own. The handed-off view is the pessimistic one, and it passes. Not run on the views: any timer other than OpenSTA (the router's own timer
reads the outputs with a reference pin another way, as the section on the timing
views explains), a fresh extraction from the handed-off DEF or GDS, and DRC or LVS of
the GDS outside sign-off. The figures of the
release run are in the README.

What sign-off did not check
---------------------------

The project's sign-off judges each level on its own, the top with the lanes' views.
These were checked by the project's own scripts, not by sign-off:

- flat timing across both levels, with every lane's netlist and parasitics beneath
  the top's (``make check-flat-timing``, and again from the handed-off views);
- the idle and one-site power ratios and the IR drop of both levels added at 1.25
  times full-load power (``make check-power``, ``make check-ir`` and
  ``make handoff-power``);
- the clock insertion budgets (``make check-clock``) and the root clock gates'
  enable rule (``make check-gate-rule``);
- scan shift through every chain on the routed netlists (``make check-scan-shift``);
- antennas in both levels' merged GDS with a stricter copy of the kit's antenna deck,
  which credits a diode only where the metal up to the layer judged joins it, and
  which sees the lanes' own wires inside the top (``make check-antenna-strict``, run
  by ``make signoff``; no marker in either level).

A chip trial in the hand-off checks places the block's abstract R0 in a die with
200 um margins and routes each of its 315 signal pins to the facing die edge, so the
pins are reachable through the abstract's obstructions. Nothing checked the block in
a real chip: the chip's grid and taps, the antenna rule on chip nets across the
block's pins, timing across its ports with a chip's wiring, and orientations other
than R0.
