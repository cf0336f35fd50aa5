Release 2.1: the lanes of one site kept together, a wide line counted once
==========================================================================

Release 2.0's lanes could begin a step or end a frame apart when several were armed
on one site, and then sent two bin words for the site, the later one replacing the
first in ``LAST_BIN`` and ``SITE_BINS``. Its parser also counted a RAW10 line over
2,048 columns with a bad or missing CRC in two error counters. Release 2.1 mends both
in the RTL and the reference model, adds a test for each case to the testbenches, and
lays both levels out again from the sources in release 1.3's outlines and pins. This
record covers runs 66 and 67, the layout trials; run 68, a whole sign-off that opened
the top on one mutant; run 69, the release run at a7c6e5b; and runs 70 and 71, CI.

Commits
-------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - commit
     - what changed
   * - a642e0b
     - The limits' ``func150`` sequencer budget against the clock pin replaces the
       project's own entry; the two pending sdc rows are gone.
   * - 67ec48a
     - The interface's nine gaps in its register and receive rules.
   * - 6dc37de, 64ba750
     - The retired ECO stages of releases 1.2 and 1.4 back in the tree, outside the
       build and CI (``eco/``, ``tools/retired/``).
   * - ead3392, b5067fb
     - The mend in the RTL and the model, the tests of both benches, the lane bench's
       three new runs, the specification and the interface.
   * - 847a4e4
     - The top's spare plan at the 67 clusters of the new placement.
   * - a7c6e5b
     - A top bench case that reads every lane's column sums while a narrower frame
       streams (run 68's surviving mutant); ``signoff/pending`` emptied.
   * - 767cbe4
     - CI's mutant-proof and gate-rule patches and miters rebased onto the mended
       lane (run 70).

Causes and mend
---------------

Each lane decided from its own queue which frame start began its step, and nothing
kept the lanes of one site together. The crossbar loads a joining lane's selection at
edge C+2, so a frame start that it had sent before then sat only in the lanes already
on the site, and began their step alone. An idle lane drains every event while a lane
in its column check takes none, so a frame start that the checking lane still held
began its step alone. A pending ``COLUMN_SUM`` read reserved its bank, which stalled
that lane's pairs while the other lanes of the site went on.

The lane now takes no event at edges C+3 and C+4, and at C+4 an armed lane drops all
that its queue holds and the event in its port register, so every lane armed by one
command holds the same events from C+5 on. A column-sum read never holds a pair back:
it takes its bank one edge after it is issued, in a cycle with no pair read and no
write due then or one cycle later. Pairs of one bank come at least four cycles apart
within a line, and a lane now waits one cycle after each line end, so lines of two pairs
cannot keep banks 0 and 1 busy in every cycle. In ``packet_parser`` the line's end no
longer counts a CRC error for a line whose header counted a range error.

Layout trials
-------------

Runs 66 and 67 built both levels from synthesis in the working tree; each lane flow
took about a minute and the top's three.

.. list-table::
   :header-rows: 1
   :widths: 7 43 50

   * - run
     - change
     - result
   * - 66
     - the mend with a read slot of three idle cycles in every 256, counted from the
       step command, in place of the line gap
     - lane routed at 55.21%, over its 55% bound: synthesis +1,292 um2 (a copy without
       the counter gave +390 um2), 23 spare clusters against 19 (+994 um2) and 84
       more hold buffers. A spare lattice at half the pitch gave 21 clusters and
       55.20%, and power recovery at a setup margin of 0.15 ns 55.18%; neither taken
   * - 67
     - the line gap, two flip-flops
     - lane 54.96%, 19 clusters, flow ``func150`` setup +0.185 ns; top flow +0.032 ns
       at a lane's ``scan_out``; sign-off's slack, clocks, sdc, electrical and
       crossings pass at both levels, the top's sdc with its ``func150`` sequencer
       items judged against the pin (30 of 30)

Run 68: a whole sign-off at 847a4e4
-----------------------------------

``make signoff`` from an empty build folder in a clone took 3,028 s. The lane gave
SIGNOFF PASS, 29 checks, its mutation score now 26 of 30 with the lane bench's new
runs. The top gave SIGNOFF FAIL on its levels row alone, which ``signoff/pending``
still listed although the lane passed, and OPEN on its mutation score::

    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row concentrator:levels: remove the row
    OPEN  mutants      1 of 2 items passed, 882 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
            note: survivor 0 (all): rtl/lane/column_sum.sv:331: u_lane3.u_column_sum.stage3_bank[0] stuck at 0
                  in 'stage3_bank == sum_bank', in the logic of u_lane3.u_column_sum.sum_issue

The survivor lets a read of an odd bank meet the write that a pair has due, and no top
bench case read lane 3's sums while pairs streamed. The multicast run now ends with a
case that does, for every lane, and compares 490 replies with a wide frame's sums. A
copy with the mutation in every lane fails the run on the bank's access assertion, and
with assertions off on 82 of lane 3's replies. Sign-off's mutation check on the top
alone then caught 26 of 30 (86.7%), with survivors 14, 16, 17 and 33 as in release 2.0.
The own checks, the hand-off checks and the stricter antenna deck passed.

Run 69: the release run at a7c6e5b
----------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in a clone took
2,459 s and exited 0. Between 847a4e4 and a7c6e5b only the top bench and the pending
list changed, so the layouts are run 68's, and every layout figure equals it. On the
same build ``make release`` took 1,564 s and ``make check-handoff-cases`` 54 s, and both
exited 0::

    stats_lane: SIGNOFF PASS stats_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    concentrator: SIGNOFF PASS concentrator: 30 passed; not applicable: lock, frozen, rebuilt, record
    release: stats_lane: SIGNOFF PASS stats_lane: 30 passed; not applicable: lock, frozen, rebuilt, levels
    release: concentrator: SIGNOFF PASS concentrator: 31 passed; not applicable: lock, frozen, rebuilt

The lock check is not applicable in a clone without the locked copy beside it; in the
project's own checkout ``signoff lock`` passes, with the limits copied unchanged.
``runs/signoff.csv`` is renewed from this run's record, ``doc/power.rst`` from its
hand-off power summaries, and ``runs/release-2.1-run69`` holds the excerpts and the
pictures (``concentrator/release21_route_small.png``, the routed lane, the top's
spares).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 2.0, run 63
     - release 2.1, run 69
   * - sign-off verdicts
     - lane FAIL (a fault), top OPEN
     - lane PASS, top PASS
   * - lane setup, ``func`` and ``func150``
     - +0.890, +0.253 ns
     - +0.969, +0.256 ns
   * - lane hold
     - +0.119 ns
     - +0.139 ns
   * - top setup, ``func`` and ``func150``
     - +0.315, +0.057 ns
     - +0.340, +0.082 ns
   * - top hold, ``func`` and ``shift``
     - +0.076, +0.033 ns
     - +0.108, +0.012 ns
   * - flat ``func`` setup and hold, ``func150`` setup
     - +0.876, +0.082, +0.051 ns
     - +0.919, +0.111, +0.094 ns
   * - lane utilization
     - 54.95%
     - 54.96%
   * - synthesized cells, lane and top
     - 14,515 and 34,712
     - 14,627 and 34,915
   * - mutation score, lane and top
     - 25 and 25 of 30
     - 26 and 26 of 30
   * - block standard-cell power, 133 and 150 MHz
     - 56.19, 63.36 mW
     - 56.06, 63.21 mW
   * - idle and one-site power
     - 10.8%, 32.7%
     - 11.3%, 32.9%
   * - flip-flops behind leaf clock gates
     - 92.05%
     - 92.04%
   * - spare clusters, lane and top
     - 19 and 70
     - 19 and 67

Runs 70 and 71: CI
------------------

Run 70 ran ``.ci/run`` at a7c6e5b from a clean clone with an empty home folder, beside
``make release``: 20 of 22 steps passed in 772 s. ``check-mutant-proof`` and
``check-gate-rule-cases`` stopped on patches that no longer applied to the event queue,
``column_sum`` and ``lane_control``::

    1 out of 1 hunk FAILED -- saving rejects to file rtl/lane/event_queue.sv.rej
    gate cases: column_sum_busy_write_inverted does not apply

767cbe4 rebases them; on its tree the queue, head and cancel miters are proved, each
any-cycle miter fails, and every spoiled copy of the gate cases fails the gate rule.
Run 71 ran CI the same way, alone, at 0850b96, the commit that records release 2.1:
22 of 22 steps passed in 678 s.

What failed or went unchecked
-----------------------------

- The shift mode's hold at ``seq_bin[3]`` fell from +0.033 to +0.012 ns, because the
  top's tree changed and sign-off times the port against another register's clock.
  It passes, but the sequencer outputs' window is narrower than in release 2.0.
- The lane's utilization (54.96%) and the gating ratio (92.04%) keep less than a tenth
  of a point over their bounds.
- ``ID`` is unchanged, so software cannot tell release 2.1 from release 2.0.
- The case C stimulus on release 2.0 splits the bin word in some step lengths and not
  others (2, 3 and 5 frames did, 4 did not), so the test steps over 2, 3 and 5.
- The release-2.0 cycles of cases A and B in the bench (P+73 and P+121, F+79 and
  F+127) differ from those measured on another stimulus (P+90 and P+152, F+108 and
  F+176); the bench's frames are shorter. The failure is the same.
- The lane bench's hold bound for a frame end that meets a column check (10 edges plus
  the groups) comes from the lane's check pipeline and is not stated in the interface.
