Interface
=========

The concentrator takes the CSI-2 streams of four sensors (the sites) on the receive
port and returns a 4-bit bin for each site on the sequencer port. You load the
limits of each statistics lane through the register port, then start a test step
with a command on the sequencer port. This document gives what is seen at every
port and register, with the exact cycle where the outcome depends on it.

A cycle below is a period of ``core_clk`` unless it is named an ``rx_clk`` cycle.
"Sampled at edge k" means that the signal is high at rising edge k of its clock.
A signal is "in cycle k" when it is sampled at edge k.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 133 MHz (7.518 ns)
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``rx_clk``
     - in
     -
     - receive clock, 66.5 MHz (15.037 ns), asynchronous to ``core_clk``
   * - ``rx_rst_n``
     - in
     - async
     - receive reset, active low
   * - ``rx_valid[15:0]``
     - in
     - rx
     - byte ``b`` of ``rx_data`` is valid
   * - ``rx_data[127:0]``
     - in
     - rx
     - byte ``b`` is ``rx_data[8b+7:8b]``, D-PHY lane ``b / 4`` of site ``b % 4``
   * - ``reg_req``
     - in
     - core
     - register request, held until ``reg_ack``
   * - ``reg_write``
     - in
     - core
     - 1 for a write, 0 for a read
   * - ``reg_addr[15:0]``
     - in
     - core
     - word address
   * - ``reg_wdata[31:0]``
     - in
     - core
     - write data
   * - ``reg_ack``
     - out
     - core
     - one-cycle acknowledge
   * - ``reg_rdata[31:0]``
     - out
     - core
     - read data, valid with ``reg_ack``; 0 with the acknowledge of a write
   * - ``seq_cmd_valid``
     - in
     - core
     - one step command per cycle in which it is high
   * - ``seq_cmd[15:0]``
     - in
     - core
     - step command
   * - ``seq_bin_valid``
     - out
     - core
     - one bin word per cycle in which it is high
   * - ``seq_bin[15:0]``
     - out
     - core
     - bin word, site ``s`` in bits ``4s+3:4s``; 0 while ``seq_bin_valid`` is low
   * - ``test_mode``
     - in
     - static
     - 1 bypasses the reset synchronisers for scan
   * - ``scan_en``
     - in
     - static
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in[23:0]``
     - in
     - shift
     - scan chain inputs
   * - ``scan_out[23:0]``
     - out
     - shift
     - scan chain outputs

Chains 0 to 15 run through the lanes, chain ``4n+j`` being chain ``j`` of lane ``n``.
Chains 16 to 23 are the top's own: 16 to 19 hold ``core_clk`` flip-flops and 20 to
23 ``rx_clk`` ones. Every chain holds flip-flops of one clock only.
In functional use ``test_mode`` and ``scan_en`` must be held at 0.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchroniser
in its own clock domain. Every lane has its own synchroniser on ``core_rst_n``, and
leaves reset in the same cycle as the top when ``core_rst_n`` rises at least 1 ns
away from a rising edge of ``core_clk``.

If ``core_rst_n`` rises between edges E0 and E1 of ``core_clk``, the core logic
takes its first transfer at edge E3. If ``rx_rst_n`` rises between edges R0 and R1
of ``rx_clk``, the receive logic leaves reset at R3 in the same way. The copy of the
core reset in the ``rx_clk`` domain counts from the ``rx_clk`` edges R0 and R1
between which ``core_rst_n`` rises, so the write side of the reorder buffers leaves
reset at R3. These counts hold when the reset rises at least 1 ns away from the edges
of both clocks. The de-skew logic hands the first word of a burst to the buffer three
edges after the first byte of the last lane to start. Each port takes its first
transfer as follows, and a receive reset leaves the register and sequencer ports as
they are.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - reset
     - port
     - first transfer taken
     - transfer one cycle earlier
   * - ``core_rst_n``
     - register
     - the request sampled at E3, acknowledged at E5 if it addresses a top register
     - a request sampled at E2 is not taken but stays on the port, so a request
       held from E1 or earlier is also acknowledged at E5
   * - ``core_rst_n``
     - sequencer
     - the step command sampled at E3
     - a command sampled at E2 is ignored
   * - ``core_rst_n``
     - receive
     - a burst whose last lane to start has its first byte sampled at R0
     - a burst whose last lane starts at the edge before R0 is discarded whole
   * - ``rx_rst_n``
     - receive
     - a burst that starts at R10, all four lanes of its site being low from R3 to R9
     - a burst that starts at R9 is discarded whole, and the site then waits for
       8 more idle cycles

Inside the concentrator no lane input is active before E5. A command sampled at E3
reaches the step port of every lane at E5, and a request taken at E3 raises
``cfg_valid`` at E5. The next table therefore matters only where you drive a lane on
its own, as its testbench does. It counts from the edges E0 and E1 of ``core_clk``
between which the lane's own ``core_rst_n`` rises.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - lane port
     - first transfer taken
     - transfer one cycle earlier
   * - ``step_*``
     - the command sampled at E3, which arms the lane at E4
     - a command sampled at E2 is ignored
   * - ``cfg_*``
     - the request sampled at E3, acknowledged at E6 if it reads a register other
       than ``COLUMN_SUM``
     - a request sampled at E2 is ignored
   * - ``pix_*``
     - the event sampled at E5, because ``pix_ready`` is first high at E4
     - ``pix_ready`` is low at E3, so no event may come at E4

While ``core_rst_n`` is low:

- ``reg_ack`` and ``seq_bin_valid`` stay low and step commands are ignored.
- Every register, lane state and counter returns to its reset value. Steps in
  progress end without a bin word. The column-sum banks keep their contents, which
  read as undefined until a lane has processed a frame.
- A copy of the core reset, synchronised to ``rx_clk``, holds the write side of
  every reorder buffer empty, so every received word is discarded. The de-skew
  logic keeps running.
- After the copy is released, writing resumes at the first word of the next burst
  to reach the buffers. A burst whose first word came earlier is discarded whole.

While ``rx_rst_n`` is low:

- The receive logic writes nothing into the reorder buffers.
- A copy of the receive reset, synchronised to ``core_clk``, empties the read side
  of every reorder buffer, ends any packet in progress and closes the open frame of
  each site with an error. A lane that runs a step on that site therefore counts the
  frame and bins the step as a link error.
- After the release, each site's de-skew logic waits until all four of its lanes
  have had ``rx_valid`` low for 8 consecutive ``rx_clk`` cycles, then takes the
  next burst.

After either reset the first data that a lane can see is the next complete frame
start packet. A line packet that arrives before it is dropped.

Receive port
------------

Each site sends one CSI-2 packet per high-speed burst. Byte ``k`` of the packet is
carried by lane ``k % 4`` of the site, in the ``k / 4``-th cycle of that lane's
share of the burst. The lanes of a site start a burst in any order, at most four
``rx_clk`` cycles apart. A lane's ``rx_valid`` is high for each of its bytes of the
burst without a gap, and low for at least two ``rx_clk`` cycles between bursts.
Every packet is at least 4 bytes long, so every lane carries at least one byte of
each burst.

The de-skew logic joins the four lanes into 32-bit words in packet order (byte
``4i+j`` in bits ``8j+7:8j`` of word ``i``) and pads the last word of a burst with
zero bytes. The pad bytes count as received, both for a burst that ends before the CRC
and for the complete 5-byte groups received. At full rate a site delivers one word per ``rx_clk`` cycle.

Packets
^^^^^^^

Every packet starts with a 4-byte header: the data identifier (bits 7:6 the virtual
channel, bits 5:0 the data type), the 16-bit word count (low byte first) and the
ECC byte. The ECC covers the 24 bits D[23:0] of the first three bytes (D[7:0] is the
data identifier). Parity bit ``Pi`` is bit ``i`` of the ECC byte, and bits 7:6 of
that byte are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - parity
     - data bits whose exclusive OR it is
   * - P0
     - D0 D1 D2 D4 D5 D7 D10 D11 D13 D16 D20 D21 D22 D23
   * - P1
     - D0 D1 D3 D4 D6 D8 D10 D12 D14 D17 D20 D21 D22 D23
   * - P2
     - D0 D2 D3 D5 D6 D9 D11 D12 D15 D18 D20 D21 D22
   * - P3
     - D1 D2 D3 D7 D8 D9 D13 D14 D15 D19 D20 D21 D23
   * - P4
     - D4 D5 D6 D7 D8 D9 D16 D17 D18 D19 D20 D22 D23
   * - P5
     - D10 D11 D12 D13 D14 D15 D16 D17 D18 D19 D21 D22 D23

The syndrome is the received ECC exclusive-ORed with the ECC computed from the
received bits. A zero syndrome is a good header. A syndrome that equals the column
of one data bit (the set of parity bits that the bit enters) corrects that bit. A
syndrome with a single bit set is an error in the ECC byte alone, and the header is
used as received. Both are corrected headers. Every other syndrome is an
uncorrectable header: the rest of the burst is skipped.

Data types 0x00 to 0x0F are short packets, which have no payload. All others are
long packets, whose header is followed by word-count payload bytes and a 16-bit CRC,
low byte first. The CRC uses the polynomial x^16 + x^12 + x^5 + 1, starts at 0xFFFF,
takes each payload byte least significant bit first and is not inverted at the end.
Bytes of the burst after the CRC are padding and are ignored.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - packet
     - handling
   * - frame start (0x00)
     - opens a frame on the site; if a frame is open, that frame is first closed
       with an error
   * - frame end (0x01)
     - closes the open frame; ignored when no frame is open
   * - RAW10 (0x2B)
     - one line of the open frame; dropped when no frame is open
   * - other short packets
     - ignored
   * - other long packets
     - payload and CRC skipped
   * - virtual channel other than 0
     - skipped like an unknown type

A RAW10 payload holds groups of five bytes: the upper eight bits of pixels 0 to 3,
then a byte with bits 1:0 of pixel 0 in its bits 1:0, of pixel 1 in 3:2, of pixel 2
in 5:4 and of pixel 3 in 7:6. Lines of a frame are numbered from 0 in the order of
their RAW10 headers, corrected ones included. Columns are numbered from 0.

Line and frame errors
^^^^^^^^^^^^^^^^^^^^^

A line carries an error flag, set by any of the following. A frame's error flag is
the OR of its lines' flags and of the events marked "frame".

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - event
     - flag
     - pixels delivered
   * - CRC mismatch
     - line
     - all of the line (the CRC comes after them)
   * - burst ends before the CRC
     - line
     - those of complete 5-byte groups received
   * - word count 0, not a multiple of 5, or other than the frame's first line's (even
       if that line has an error)
     - line
     - none
   * - columns from 2,048 (word count over 2,560)
     - line
     - columns 0 to 2,047; the line's pair count stays at 1,024
   * - line number 4,096 or more
     - frame
     - none, and no line-end event
   * - uncorrectable header in an open frame
     - frame
     - none
   * - reorder-buffer overflow
     - line and frame
     - those before the lost word; the open line and then the open frame are
       closed at once
   * - frame start in an open frame, receive reset
     - frame
     - the open frame is closed at once

Reorder buffer and overflow
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each site has a 256-word reorder buffer. A word is written only while at least two
entries are free, as seen by the write side. A word that arrives with only one entry
free is lost: an overflow marker takes that entry instead, and the rest of the burst
and every later burst are discarded until a burst starts with at least two entries
free. At the marker the parser ends the packet in progress and closes the open frame
with an error, so the frame end that may have been lost does not stall a step. Each
marker sets the site's bit in ``OVERFLOW`` and counts in ``SITE_OVERFLOWS``.

A lane takes two pixels per cycle, 266 Mpixel/s, against a site's 212.8 Mpixel/s.
Frames of two or more lines at the full receive rate never overflow the buffer (see
the specification for the derivation).

Sequencer port
--------------

Step command
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - bits
     - field
   * - 3:0
     - frames in the step, minus 1 (1 to 16 frames)
   * - 7:4
     - lane mask; bit ``n`` arms lane ``n``
   * - 15:8
     - site of lane ``n`` in bits ``9+2n:8+2n``

A command sampled at edge C does the following:

1. Every lane whose verdict has not appeared on ``seq_bin`` in cycle C or earlier
   ends its step without a verdict (an abort). A lane whose verdict came in cycle C
   or earlier is not affected.
2. Each lane in the mask is armed at edge C+3. It copies its shadow limits to its
   active limits and selects its site. A lane outside the mask becomes idle and
   keeps its selection.
3. An armed lane waits for the first frame start of its site that reaches it after
   edge C+3. That frame start begins the step. The lane then clears its histogram,
   hot and dead counts, pixel count, fail log and fail count, and processes the
   step's frames. Statistics are held after the verdict until the next step begins.
4. After the last frame's column check, the lane sends its verdict.

A frame start reaches a lane between 10 and 1,000 cycles after its last byte arrives
on the receive pins, the delay depending on the backlog in the reorder buffer. A
frame whose frame start is still in the reorder buffer or the parser when the
command is sampled may therefore begin the step. A frame whose frame start arrives
on the pins after edge C always lies in the step, unless an earlier one begins it.
Frames that reach an idle lane are drained and counted in ``DRAINED_FRAMES``. A lane
that a command arms drops, uncounted, the events that it still holds at edge C+4,
among them every one that reached it at edges C+1 to C+3.

A command with mask 0 aborts only. Lanes armed on one site receive its pixels
together and finish its frames in the same cycle.

Bin word
^^^^^^^^

A lane's verdict reaches ``seq_bin`` three cycles after the lane sends it. A bin
word is sent in every cycle in which at least one verdict arrives, and holds code 0
for the sites that have none. Verdicts of several lanes on one site in one cycle are
merged by taking the highest code. The codes, in rising priority:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - code
     - name
     - condition, over all frames of the step
   * - 0
     - none
     - no verdict for this site in this word
   * - 1
     - pass
     - no condition below holds
   * - 2
     - dead
     - dead pixel count greater than ``DEAD_LIMIT``
   * - 3
     - hot
     - hot pixel count greater than ``HOT_LIMIT``
   * - 4
     - column low
     - some column sum less than ``COLUMN_MIN``
   * - 5
     - column high
     - some column sum greater than ``COLUMN_MAX``
   * - 15
     - link error
     - a frame of the step was closed with its error flag set

Codes 6 to 14 are not used. A lane's own verdict is the highest code whose condition
holds.

If a command is sampled at edge C, every bin word in cycle C or earlier carries only
verdicts of the steps before it, and every bin word in cycle C+1 or later carries
only verdicts of that command's step or later ones. The step command reaches every
lane within three cycles and a verdict reaches the bin word in three cycles, both
within the budget of four.

Register port
-------------

A request is taken when ``reg_req`` is sampled high and no acknowledge is pending.
You hold ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` until
``reg_ack`` is sampled high, then either drop ``reg_req`` or present the next
request in the following cycle. Requests are served one at a time in order.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - access
     - cycles from the request to ``reg_ack``, at most
   * - top registers
     - 4
   * - lane registers other than ``COLUMN_SUM``
     - 16
   * - ``COLUMN_SUM``
     - 600 (the read waits for a free bank cycle)

Top registers, and addresses with ``reg_addr[15:12]`` of 5 or more, acknowledge two
cycles after the request is taken. Unused addresses read as 0 and ignore writes. Writes to read-only registers are
ignored. Every access is acknowledged. Reads of counters return their value at some
cycle between the request and the acknowledge, so their order against the pixel
stream is free.

Top registers
^^^^^^^^^^^^^

``reg_addr[15:12]`` is 0. Counters are 16 bits, saturate at 0xFFFF and are cleared
by any write.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 14 42

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ``ID``
     - R
     - 0x54444303
     - identifier (0x54444302 in releases 1.2 and 1.3, 0x54444301 in release 1.1
       and earlier)
   * - 0x0001
     - ``BUILD``
     - R
     - see content
     - [7:0] ``HIST_BINS``, [11:8] lanes (4), [15:12] sites (4)
   * - 0x0002
     - ``OVERFLOW``
     - R/W1C
     - 0
     - [3:0] sticky overflow of each site's reorder buffer; writing 1 clears a bit
   * - 0x0003
     - ``LAST_COMMAND``
     - R
     - 0
     - [15:0] last step command taken, [16] a command was taken since reset; a read
       taken at edge C+1 or later returns a command sampled at edge C, one taken at C
       or earlier does not
   * - 0x0004
     - ``LAST_BIN``
     - R
     - 0
     - [15:0] last bin word sent
   * - 0x0005
     - ``SITE_BINS``
     - R/W1C
     - 0
     - [4s+3:4s] code of the last verdict for site ``s``. Writing 1 to bit ``s``
       clears the field of site ``s``. Bits 31:4 of the write are ignored.
   * - 0x0010 + 8s + k
     - site ``s`` counters
     - R/W
     - 0
     - k = 0 ``SITE_FRAMES`` (frames opened), 1 ``SITE_LINES`` (RAW10 lines in open
       frames), 2 ``SITE_CORRECTED`` (corrected headers), 3 ``SITE_HEADER_ERRORS``
       (uncorrectable headers), 4 ``SITE_CRC_ERRORS``, 5 ``SITE_OVERFLOWS``,
       6 ``SITE_RANGE_ERRORS`` (lines with a word-count, column or line-number
       error), 7 ``SITE_DRAINED`` (frame starts that no lane selected)

``SITE_BINS`` keeps, for each site, the code that the last bin word with a verdict
for that site carried, so that you can read a site's verdict after words for other
sites have replaced ``LAST_BIN``. The register follows ``LAST_BIN`` by one cycle. If
the sequencer samples a bin word at edge B, ``LAST_BIN`` holds it from edge B and
``SITE_BINS`` takes its codes at edge B+1, each site with a code other than 0 in the
word replacing its field. A read returns the registers as they stand after the edge
at which its request is taken. A write acts at the edge after the one at which its
request is taken. Release 1.1 and earlier read 0 at this address, and in releases
1.2 and 1.3 any write clears every field, whatever its data. A write of 0xF clears
every field as those releases did.

Requests and bin words meet on the register as follows. Edge B is the edge at which
the sequencer samples the bin word.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - read of ``SITE_BINS`` taken at B
     - returns the fields before the word, which appears in a read taken at B+1
       or later (``LAST_BIN`` read at B already returns the word)
   * - write of ``SITE_BINS`` taken at B
     - at B+1 a site with a verdict in the word takes its code, whatever its bit in
       the write data. A site without one is cleared if its bit is 1 and keeps its
       field if its bit is 0.
   * - write of ``SITE_BINS`` taken at B+1
     - the word's codes are in the register from B+1. At B+2 each site whose bit is
       1 is cleared, even if its field holds a code of the word, and each other
       site keeps its field.
   * - read of ``SITE_BINS`` taken at B that returns a code for site 0 and none for
       site 2, a word with a code for site 2 and none for site 0, then a write of
       0x1 taken at B+3, the next request after the read
     - at B+1 site 2 takes its code. The read is acknowledged at B+2 and the write
       taken at B+3. At B+4 site 0 is cleared and site 2 keeps its code.
   * - write of 0, taken at any edge
     - clears no field. A word sampled at the same edge updates the register at the
       next edge as it would without the write.
   * - first request after a core reset, taken at E3
     - a read returns 0, and a write leaves the register 0 whatever its data. No bin
       word reaches the register before a step command has been taken, so this
       request meets no update.

A header counts in at most one of ``SITE_CORRECTED`` and ``SITE_HEADER_ERRORS``. A
RAW10 line in an open frame counts in ``SITE_LINES`` and in at most one of
``SITE_CRC_ERRORS`` and ``SITE_RANGE_ERRORS``, in ``SITE_RANGE_ERRORS`` alone if it has
a range error. A corrected header counts in
``SITE_CORRECTED`` whatever its type or virtual channel. An uncorrectable header
counts whether or not a frame is open. A burst that ends before its CRC counts in
``SITE_CRC_ERRORS`` unless its line has a range error. An overflow counts only in ``SITE_OVERFLOWS``, and a receive
reset in no counter. A write to a counter wins over an event in the same cycle,
and a new overflow wins over a write that clears its ``OVERFLOW`` bit.

Lane registers
^^^^^^^^^^^^^^

``reg_addr[15:12]`` is ``n + 1`` for lane ``n``; the offset is ``reg_addr[11:0]``.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 12 44

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``HOT_THRESHOLD``
     - R/W
     - 0x3FF
     - [9:0] a pixel at or above it is hot
   * - 0x001
     - ``DEAD_THRESHOLD``
     - R/W
     - 0x000
     - [9:0] a pixel at or below it is dead
   * - 0x002
     - ``HOT_LIMIT``
     - R/W
     - 0xFFFFFF
     - [23:0] largest passing hot pixel count
   * - 0x003
     - ``DEAD_LIMIT``
     - R/W
     - 0xFFFFFF
     - [23:0] largest passing dead pixel count
   * - 0x004
     - ``COLUMN_MIN``
     - R/W
     - 0x000000
     - [23:0] smallest passing column sum
   * - 0x005
     - ``COLUMN_MAX``
     - R/W
     - 0xFFFFFF
     - [23:0] largest passing column sum
   * - 0x008 to 0x00D
     - ``ACTIVE_*``
     - R
     - as above
     - the active copies of 0x000 to 0x005, in the same order
   * - 0x010
     - ``STATUS``
     - R
     - 0
     - [1:0] state (0 idle, 1 armed, 2 running, 3 checking), [3:2] site of the current or last step,
       [8:4] frames of the current or last step whose check is done (cleared when
       the lane is armed), [15:12] code of the last verdict that the lane launched,
       even one that a command dropped (for a command sampled at edge C, a verdict
       due on ``seq_bin`` in cycle C+6 or earlier was launched, one due in cycle C+7
       or later was not), [16] the last step was aborted (set when a
       command ends a step without a verdict on ``seq_bin``, cleared when a verdict
       is launched)
   * - 0x011
     - ``HOT_COUNT``
     - R
     - 0
     - [23:0] hot pixels in the step, saturating
   * - 0x012
     - ``DEAD_COUNT``
     - R
     - 0
     - [23:0] dead pixels in the step, saturating
   * - 0x013
     - ``PIXEL_COUNT``
     - R
     - 0
     - [23:0] pixels processed in the step, saturating
   * - 0x014
     - ``DRAINED_FRAMES``
     - R/W
     - 0
     - [15:0] frame starts of any site received while idle, saturating; cleared by
       any write, which wins over a count in the same cycle
   * - 0x015
     - ``FAIL_COUNT``
     - R
     - 0
     - [15:0] failing pixels and failing columns in the step, saturating
   * - 0x016
     - ``FRAME_SIZE``
     - R
     - 0
     - [10:0] pair count of the first line end (0 if the frame has no line end) and
       [28:16] line ends (saturating) of the last frame processed in a step
   * - 0x020 + 2e
     - ``FAIL_ENTRY_A`` (e = 0 to 7)
     - R
     - 0
     - [31] valid, [30:28] cause, [27:24] frame within the step (from 0), [23:12] line,
       [10:0] column
   * - 0x021 + 2e
     - ``FAIL_ENTRY_B``
     - R
     - 0
     - [23:0] value, [27:24] failing columns in the group (0 for a pixel entry)
   * - 0x040 + b
     - ``HISTOGRAM`` (b below ``HIST_BINS``)
     - R
     - 0
     - [23:0] pixels of the step in bin b, saturating
   * - 0x800 + c
     - ``COLUMN_SUM`` (c = 0 to 2,047)
     - R
     - undefined
     - [23:0] sum of column c over the last frame processed, undefined for a column
       at or beyond that frame's width

The limit registers at 0x000 to 0x005 are the shadow set. You can write them at any
time. A write is acknowledged only once the lane holds it. A shadow write
acknowledged in cycle C or earlier is part of the active set of a command sampled at
C or later. A write acknowledged in cycles C+1 to C+20 may be part of that step or
of the next, so the order is free; avoid that window when the outcome matters.

Hot and dead pixels. Each pixel of a step's frames is compared with both thresholds,
and a pixel that is both counts in both counts. Histogram bin ``b`` of a pixel with
value ``v`` is ``(v * HIST_BINS) >> 10``. Both pixels of a pair can fall in one bin.

Hot and dead counts are compared with their limits once, after the last frame's
check. After an abort the statistics are those of the aborted step, with or without
the pixels that were in the lane's pipeline, until the next step begins.

Column check. After each frame of the step, the lane reads the sums of the frame's
own columns (twice the pairs of its first line) and compares each with
``COLUMN_MIN`` and ``COLUMN_MAX``. A column sum covers the frame's lines that
delivered pixels to that column. The sums of a frame with its error flag set are
undefined, but its check still runs.

Fail log. The log holds the first eight failing events of the step, in the order in
which the lane meets them, so a frame's failing column groups come before the next
frame's failing pixels. A
failing pixel is a hot or dead pixel, logged with cause 1 (hot, if it is both) or 2
(dead), its line, column and value; of the two pixels of a pair the even column
comes first. The column check compares eight columns per cycle, in rising order. A
group of eight with failing columns makes one event, logged with cause 3 (low) or 4
(high) for its lowest failing column, that column, the frame within the step, line
0, the column's sum as value and the number of failing columns of the group. A column
below ``COLUMN_MIN`` and above ``COLUMN_MAX`` (possible when ``COLUMN_MIN`` is above
``COLUMN_MAX``) is logged with cause 3.
``FAIL_COUNT`` counts failing pixels and failing columns one by one. Entries that the
step has not filled read as 0.

Command during the column check. A command stops the check at the edge where the lane
acts on it, and the groups whose results were registered before that edge still count
in ``FAIL_COUNT`` and the fail log. At the lane's ports (see the specification, Lane
boundary), let the frame-end event be sampled at edge F and the command at edge F+d,
and let G be the frame's number of groups, the pair count of its first line divided
by 4 and rounded up. The first ``max(0, min(G, d - 8))`` groups of the frame then
count, and no later group does. This follows from the check pipeline: the frame end
leaves the event queue at edge F+2, the check issues group g at edge F+5+g, and the
group's result enters the fail register at edge F+9+g. The lane's port register holds
the command from edge F+d and clears every stage of the check, the fail register
included, from the next edge on. A command sampled at edge C on the sequencer port is
sampled at the lane's step port at edge C+2, so there d is C+2-F. The count holds when
the frame-end event finds the lane's event queue empty and no pair in its pipeline. A
frame end that waits behind earlier events delays every group by the edges that it
waits, so then no more groups count than the rule gives.

Throughput figure
-----------------

The testbench's full-load run prints ``FIGURE site_mpixels_per_s N``. For each site,
the rate is the pixels of all frames that it sent in the run over the time from the
start of its first burst to the bin word that carries its last verdict, counted in
cycles of 7.518 ns. N is the lowest of the four rates. The goal is 200 or more, and
an overflow fails the run.
