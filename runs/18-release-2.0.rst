Release 2.0: a 150 MHz speed grade in release 1.3's outlines and pins
======================================================================

Release 2.0 is release 1.4's block built again from its sources to sign off at 150 MHz
(mode ``func150``: ``core_clk`` 6.667 ns, ``rx_clk`` 13.333 ns) and, with every target
of release 1.4, at 133 MHz (mode ``func``), in release 1.3's outlines, pins and pin
positions. Release 1.4's ``SITE_BINS`` mask is folded into ``rtl/``, ``model/`` and
``tb/``, and its ECO stage is retired. This record covers run 43, release 1.4 timed at
150 MHz; runs 44 to 56, the attempts that built both levels against ``func150`` and
closed its failing groups; runs 57 to 62, the last fixes; run 63, the release run at
f67da5c; and runs 64 and 65, CI.

Commits
-------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - commit
     - what changed
   * - 85a9e5e
     - Release 1.4's patches applied to ``rtl/``, ``model/`` and ``tb/``; the ECO
       stage, its configuration and its CI steps retired; two spoiled copies of the
       register (``check-site-bins-spoiled``, ``check-site-mask-spoiled``) kept in CI.
   * - 8d10f39, 3b16aaa
     - tools: the ECO'd top's equivalence check dropped; the top's mutants row
       restated for the folded sources.
   * - 851218a
     - The specification's section "Release 2.0: 150 MHz speed grade", the
       ``func150`` constraints of both levels and ``make report-path-groups``.
   * - 6a8faad
     - ``func150`` in both sign-off configurations, with its own clocks and ports.
   * - d7deb45, efa1227, e92c590, 00fab1c
     - Both levels built against ``func150``; the spread-gate driver, the delayed
       sequencer output leaves, the reorder buffers' read clock one level early;
       synthesis margins from ``constraints/stats_lane.synth.sdc``; the lane's hold
       margin off the banks.
   * - ecb7ff4, 7bdcef8, 331e311
     - Power and IR drop at 150 MHz (``check-power-150``, ``check-ir-150``,
       ``handoff-power-150``), the sequencer output branch's budget in ``make
       check-clock``, and the resets' crossings listed in ``func150``.
   * - cfd3f26
     - The last fixes of runs 54 and 57 (below).
   * - ba1eb26, 9811c45
     - ``make check-sdc`` checks the sequencer port's budgets against the clock pin,
       with its spoiled case in CI; the ``func150`` sequencer entry without the
       ``against`` key, and its two sdc items in ``signoff/pending``.
   * - bed2fcb
     - The spare check's cluster counts from release 2.0's placement.
   * - b64b758
     - The lane's hold passes (scan data pins at 0.117 ns, bank pins at 0.085 ns),
       power recovery in its ECO and its scan output aim of ``func150`` (run 61).
   * - f67da5c
     - The sequencer output leaves at 1.75 ns, the ECO without its own shift-hold aim
       at ``seq_bin``, the output branch's budget of 1.55 ns, 19 lane spare clusters
       (runs 60 to 62).

Run 43: release 1.4 at 150 MHz
------------------------------

Run 43 timed release 1.4's routed lane and ECO'd top, as make rebuilt them in run 41,
under the ``func150`` constraints at 851218a. The specification's section "Release 1.4
at 150 MHz" tabulates the failing groups. Sign-off read the lane's setup at -0.437 ns
and the top's at -0.421 ns, with its outputs at -0.298 ns (``reg_rdata[3]``), recovery
at -0.080 ns and the lanes' clock pins 0.521 ns short of their views' period. Hold
was unchanged from ``func`` and passed.

Attempts
--------

Each attempt built both levels from synthesis and was judged by sign-off's slack,
clocks, electrical, antenna and crossings checks alone, unless the table says that
it was a whole run. Figures are sign-off's at the slow corner in ``func150`` for setup
and at the fast corner for hold, or the flow's where the table says so.

.. list-table::
   :header-rows: 1
   :widths: 7 43 50

   * - run
     - change
     - result
   * - 44
     - synthesis, placement, trees and repair aimed at ``func150`` in place of 7.518 ns
     - the top's register port, parser, unpacker and recovery groups closed; flow:
       lane -0.141 ns (bank read data to ``column_fail_sum`` and ``A_DIN``), top
       -0.10 ns; 14,496 cells a lane, 34,716 at the top
   * - 45
     - the lane's split gates join their registers late; sequencer budget 4.333 ns in
       the ECO
     - lane +0.006 ns; top: SRAM read data to the queue -0.001 ns, shift hold at
       ``seq_bin`` -0.005 ns, lane clock pins -0.066 ns against their views' period
   * - 46
     - a ``buf_8`` driver beside each spread leaf gate; the sequencer output
       registers on delayed leaves; the reorder buffers' read clock one level early
     - lane -0.022 ns; top ``seq_bin`` +0.123 ns, shift hold -0.023 ns; a clock net of
       fanout 9 failed electrical (mended)
   * - 47
     - the SRAM clock move aware of its level's fanout; three ``buf_1`` stages on the
       output leaves (target 1.40 ns)
     - top slack all passing (``seq_bin`` +0.047 ns, shift hold +0.004 ns), lane
       clock pins -0.103 ns against their views' period
   * - 48
     - the lane's repair at higher effort
     - no gain, taken back
   * - 49, 50
     - the column check's sums one and two register buffers late
     - flow: lane -0.083 and -0.078 ns; sign-off's lane slack passed in one trial
   * - 51
     - the banks clocked late
     - worse: hold repair put 1.3 ns of delay cells on ``A_DIN``, whose hold at the
       slow corner is 1.0 ns; taken back
   * - 52
     - synthesis margins of 3.8 ns to ``A_DIN`` and 5.0 ns to the sums
     - flow: lane +0.144 ns; sign-off's lane slack passed, hold +0.104 ns, under
       release 1.4's +0.115 ns (hence the lane's hold margin of 0.125 ns off the
       banks, 00fab1c)
   * - 53
     - a whole ``make signoff``, stopped: its build folder held earlier stages
     - none
   * - 54
     - the whole ``make signoff --record`` at 00fab1c from an empty build folder
     - lane FAIL: crossings unlisted in ``func150``, and its fault ``counter_ungated``
       because gating fell to 91.60%; top FAIL: the lock (``against``), an antenna
       ratio of 236.55 on a net into ``u_lane1/scan_in[2]`` in the stricter deck,
       crossings, shift hold -0.012 ns at ``seq_bin[3]``; ``seq_bin`` in ``func150``
       +0.064 ns; top functional hold +0.036 ns at a reorder buffer's ``B_ADDR``;
       own checks failing: gating, flat timing (``func150`` -0.009 ns, hold
       +0.043 ns), clock (the output branch against the capture branch's 0.80 ns) and
       spares (69 clusters against the plan's 64)
   * - 55
     - the sums four buffers late without their synthesis margin; CI at 00fab1c
     - flow: lane +0.025 ns at ``scan_out``; CI failed only ``check-gating``
       (91.60%); a top built with the ECO's port reference picked before extraction
       read ``scan_out`` at -0.49 and -0.71 ns in the flow and hold -0.038 ns on a
       scan input
   * - 56
     - the ECO's constraints read again on extracted wires
     - lost with its build folder before it ended

Runs 57 and 58: the last fixes
------------------------------

Run 57 built both levels from an empty build folder with the fixes of run 54 and 56:
the sums four register buffers late with the sums' synthesis margin taken out, the
ECO's constraints read again on extracted wires, the sequencer output leaves at
1.49 ns, a diode at a lane input from 80% of the antenna limit, and the resets'
crossings listed in ``func150``. Sign-off's slack, clocks, electrical, antenna and
crossings checks passed at both levels, and so did flat timing. Two figures fell under
release 1.4's:

.. code-block:: text

   stats_lane  slack hold/func/fast_1p32V_m40C 0.10939 ns, u_column_sum.write_enable[1]$_DFF_PP0_/Q
               to u_column_sum.g_bank[1].u_bank.u_macro/A_MEN
   flat timing func fast  hold WNS 0.048, u_site2.u_buffer.write_ptr[3]$_DFFE_PN0P_ to u_site2.u_buffer.u_memory

The lane's enable path was at the banks' hold margin of 0.07 ns, since the second hold
pass left every bank pin out. It now leaves out only the 384 data and mask pins, which
carry the read-modify-write's setup paths. The top's worst hold, a reorder buffer's
write address, had no margin at all in the ECO, so a second hold pass brings every
path but the sequencer outputs to 0.07 ns (``eco_hold_margin``). Run 58 built both
levels again with these two changes (cfd3f26):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - run 57
     - run 58
     - release 1.4
   * - lane hold, func, fast
     - +0.109 ns
     - +0.119 ns
     - +0.115 ns
   * - lane setup, func150, slow
     - +0.206 ns
     - +0.352 ns
     -
   * - top hold, func, fast
     - +0.044 ns
     - +0.109 ns
     - +0.039 ns
   * - flat hold, func, fast
     - +0.048 ns
     - +0.115 ns
     - +0.061 ns
   * - top setup, func150, slow (``seq_bin``)
     - +0.098 ns
     - +0.049 ns
     -
   * - top hold, shift, fast (``seq_bin``)
     - +0.012 ns
     - +0.001 ns
     - +0.039 ns

The sequencer output window lost 0.05 ns of setup to one more hold buffer and a
smaller port buffer on ``seq_bin[3]``, and the shift hold is the narrowest figure of
the design. Sign-off's ``--only lock,sdc`` on run 58 failed the lock, because the
``func150`` sequencer entry set ``against = "pin"``, which sign-off allows only in the
locked limits, and a pending row for the lock stopped the run with "the lock can't be
left open". Without the key, sign-off counts the ``func150`` budgets from the mean
clock arrival and fails its two sdc items; those are the two 'tool:' rows of
``signoff/pending``, and ``make check-sdc`` checks the pin budgets in their place.

Runs 59 to 62: the sequencer output window and the lane's area
---------------------------------------------------------------

Run 59 was the release run at bed2fcb from an empty build folder in a clone. Its
layouts equalled run 58's stage by stage, and it was stopped in the lane's sign-off
when run 60 showed a wider sequencer output window.

Run 58's report of ``seq_bin[3]`` in ``func150`` shows where the window went:

.. code-block:: text

   1.3025 ^ u_bin_merge.bin_out[3]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
   1.6553 ^ u_bin_merge.bin_out[3]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
   1.7992 ^ hold13831/X (sg13g2_buf_2)
   1.9083 ^ hold13879/X (sg13g2_buf_2)
   2.0794 ^ output1327/X (sg13g2_buf_4)
   2.1340   data required time, 0.0490 slack (MET)

The flow's branch target of 1.49 ns on placed wires gave 1.30 ns routed, so the shift
hold needed hold cells, which scale by about 2.8 from the fast corner to the slow one
against about 2.4 for clock buffers. Run 60 set the target at 1.75 ns on run 58's lane:
six ``buf_1`` stages, 1.51 ns routed, no hold cell on any ``seq_bin`` bit, and sign-off
read ``func150`` setup +0.065 ns and shift hold +0.026 ns. ``make check-clock`` then
failed the branch against its 1.37 ns budget, which had counted hold cells, and ``make
check-floorplan`` failed run 58's lane at 55.17%.

Run 61 traced the lane's area against release 1.4's lane, rebuilt from df05769 for the
comparison (cell area in um2, by name prefix):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - cells
     - release 1.4
     - run 61, first trial
     - change
   * - synthesized logic
     - 87,196
     - 88,586
     - +1,390
   * - repair: fanout, slew, rebuffer and remap buffers
     - 26,961
     - 29,649
     - +2,688
   * - clock cells added by the flow
     - 2,635
     - 3,186
     - +551
   * - hold cells
     - 8,305
     - 9,956
     - +1,651
   * - spares
     - 5,469
     - 4,971
     - -498
   * - every standard cell
     - 365,104
     - 370,542
     - +5,438

Synthesis and repair for the shorter period and the clock fixes account for about
4,600 um2, and the hold cells for the rest. Run 58's ECO had put 580 hold buffers in its
second pass, most on scan data pins, whose hold sign-off checks in every mode. In run
61 the scan data pins got their own pass at 0.117 ns, the flow's aim at the lane's scan
outputs followed ``func150`` (4.9 ns in place of 5.5 ns, which had left the flow at
-0.036 ns and blocked the next step), the ECO gave back area on paths with slack
(``repair_timing -recover_power``, 1,328 um2), and a last pass brought every bank pin to
0.085 ns. The trials, each a lane ECO and sign-off's slack check:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - trial
     - utilization
     - lane hold, func
     - func150 setup
   * - scan data pins at the bank margin
     - 54.99%
     - +0.105 ns (scan)
     - +0.211 ns
   * - scan data pins at 0.117 ns
     - 55.23%
     -
     -
   * - power recovery, blocked by the scan output aim
     - 55.23%
     -
     -
   * - scan output aim of ``func150`` and power recovery
     - 54.94%
     - +0.105 ns (bank data)
     - +0.248 ns
   * - and the last pass at the banks' pins
     - 54.95%
     - +0.119 ns
     - +0.253 ns

The top built on that lane read ``func150`` setup -0.003 ns at ``seq_bin[1]``: the ECO's
hold repair, which timed the shift hold from its own reference about 0.07 ns later than
sign-off's, had sized the bit's port buffer down to a ``buf_1``. Run 62 took that aim out
of the ECO, since the delayed leaves now carry the hold, and sign-off's slack at the top
passed in all three modes with ``seq_bin`` at +0.057 ns in ``func150`` and +0.033 ns in
``shift``.

Run 63: the release run
-----------------------

Run 63 was ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in a
clone of the project at f67da5c (5,726 s, with the stricter antenna check beside it for
2,600 s at the top). Both levels' layouts equalled runs 61 and 62 stage by stage. The
clone has no lock folder beside it, so sign-off's lock check was not applicable there;
``signoff run --only lock`` at 06679ca, in the project's own checkout, passed 3 of 3 at
both levels (lock63). The verdicts:

.. code-block:: text

   stats_lane: SIGNOFF FAIL stats_lane (not signed off): 27 passed; failed: faults; open: mutants;
     not applicable: lock, frozen, rebuilt, levels, record
   concentrator: SIGNOFF OPEN concentrator (not signed off): 27 passed; open: mutants, sdc, levels;
     not applicable: lock, frozen, rebuilt, record
   own checks: 0 failed
   handoff checks passed
   antenna: no marker at either level

The lane's fault ``netlist_gate_swapped`` makes one NAND2 of the lane's placed netlist a
NOR2 and expects the equivalence check to end with exit 1. On this netlist the swapped
gate sits in the fail cause logic, and the checker found no relation between the
registers without a named reset:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the
   reset, which may be core_rst_n=0
   stats_lane: equivalence exit 2

Commit 7119be6 names the reset in the lane's equivalence job (``core_rst_n`` low for
three ticks). Tried by hand on the same netlists, the clean one was equivalent (exit 0)
and the spoiled one not equivalent (exit 1), and ``signoff run --only faults`` on the
lane then passed 6 of 6. The claim of that check is now from the lane's reset, where it
was from any power-up before. ``make release`` (3,089 s) and ``make
check-handoff-cases`` (156 s) then ran in the same clone, brought to 7119be6, on
run 63's build:

.. code-block:: text

   stats_lane: SIGNOFF FAIL stats_lane (not signed off): 29 passed; failed: mutants;
     not applicable: lock, frozen, rebuilt, levels
   concentrator: SIGNOFF FAIL concentrator (not signed off): 28 passed; failed: mutants, sdc, levels;
     not applicable: lock, frozen, rebuilt
   PASS  faults       6 of 6 items passed (stats_lane)
   cases exit 0: every spoiled view fails its hand-off check

The release bars allow nothing open, so the 'tool:' rows of the mutation scores and the
sdc items, and the levels row that follows the lane's, fail there; every other check
of both levels passes, the lane's faults among them.

The excerpts in ``release-2.0-run63/`` hold the own checks' last lines, the release
verdicts, the hand-off checks and cases, the stricter antenna check, the spare reports
and both grades' power summaries. The pictures are the routed top
(``concentrator/release20_route_small.png``), the routed lane
(``release-2.0-run63/stats_lane_route.png``) and the top's spare clusters
(``release-2.0-run63/concentrator_spares.png``).

Release 2.0 against release 1.4
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0, run 63
     - release 1.4, run 38
   * - lane setup, slow, ``func`` and ``func150``
     - +0.890, +0.253 ns
     - +0.388 ns, -0.437 ns (run 43)
   * - lane hold, fast
     - +0.119 ns
     - +0.115 ns
   * - top setup, slow, ``func`` and ``func150``
     - +0.315, +0.057 ns
     - +0.104 ns, -0.421 ns (run 43)
   * - top hold, ``func`` and ``shift``, fast
     - +0.076, +0.033 ns
     - +0.057, +0.039 ns
   * - flat timing, ``func`` setup and hold, ``func150`` setup
     - +0.876, +0.082, +0.051 ns
     - +0.330, +0.061 ns, not timed
   * - sequencer output branch, slow and fast
     - 1.507, 0.585 ns
     - 0.776, 0.309 ns
   * - lane utilization
     - 54.95%
     - 54.77%
   * - synthesized cells, lane and top
     - 14,515 and 34,712
     - 14,400 and 34,839
   * - block standard-cell power, full load, 133 and 150 MHz
     - 56.19, 63.36 mW
     - 55.88 mW
   * - clock power at 133 MHz
     - 21.76 mW
     - 21.52 mW
   * - idle, one site, 133 MHz
     - 10.8%, 32.7%
     - 11.2%, 33.2%
   * - flip-flops behind leaf gates
     - 92.05%
     - 92.05%
   * - IR drop, top and lane
     - 0.261%, 0.037%
     - 0.264%, 0.029%
   * - IR drop at 1.25 times, both levels, 133 and 150 MHz
     - 0.372% and 0.347%; 0.419% and 0.391%
     - 0.366%, 0.346%
   * - spare clusters, lane and top
     - 19 and 70
     - 22 and 64
   * - top wire length (sign-off)
     - 2,786,919 um
     - 2,766,454 um
   * - latencies, throughput
     - 3 and 3; 208 Mpixel/s, 234 derived at 150 MHz
     - 3 and 3; 208 Mpixel/s

The lane grows by 115 synthesized cells: synthesis for 6.667 ns and the 3.8 ns margin at
the banks' write data (run 52). Its cell area grows by 2,161 um2 over release 1.4's, of
which run 61's comparison places about 4,600 um2 in synthesis, repair and clock cells
for the shorter period and the rest in hold cells, less the ECO's recovery. The top's
synthesized count falls by 127.

What was not checked
--------------------

The hand-off's power and IR reports at 150 MHz use the same workloads in less time, so
they hold the same cycles. The SRAMs' power is the typical Liberty's estimate at both
clocks. The sign-off command's lock check did not run in the release clone, and ran on
its own in the project's checkout (lock63). Runs 44 to 56 left no build folders, so
their figures are the ones noted while they ran.

Runs 64 and 65: CI
------------------

Run 64 ran CI at 9f96bbf from a clean clone with an empty home folder (``env -i PATH
PDK_ROOT FLOW_HOME HOME=... bash .ci/run``), alone: 22 of 22 steps passed, but in
1,295 s, over the 20-minute aim. Its sign-off step took 980 s, nearly all of it in the
two levels' mutants, 966 and 977 s side by side on four jobs each. Commit 86c5eb8 gives
those two runs six jobs each, and run 65 at 86c5eb8 passed 22 of 22 steps in 1,056 s
(the sign-off step in 734 s):

.. code-block:: text

   PASS signoff (734 s)
   PASS flow-lane (32 s)
   PASS flow-top (75 s)
   PASS check-sdc-pin-case (4 s)
   PASS lec-lane (36 s)
   PASS early-lane (58 s)
   PASS early-top (90 s)
   PASS check-floorplan (0 s)
   PASS check-scan (1 s)
   PASS check-gating (12 s)
   PASS check-latency (2 s)
   PASS check-ir-cases (1 s)
   PASS check-clock-cases (0 s)
   PASS check-mutant-proof (277 s beside the others)
   PASS check-abort-case (161 s beside the others)
   PASS check-gate-rule-cases (285 s beside the others)
   PASS check-power-report-cases (0 s)
   PASS check-site-bins-spoiled (144 s beside the others)
   PASS check-site-mask-spoiled (172 s beside the others)
   PASS check-spares-ci (1 s)
   PASS check-spares-cases-ci (0 s)
   PASS check-antenna-strict-case (10 s)
   == ci took 1056 s
   22 passed, 0 failed

