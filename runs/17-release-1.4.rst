Release 1.4: the SITE_BINS mask in metal on release 1.3's routed top
=====================================================================

Release 1.4 clears ``SITE_BINS`` per site, as the write data's bits 3:0 select, and
reads 0x54444303 at ``ID``. Release 1.3 clears every field on any write, which loses
a verdict that reaches the register between the host's read and its clear. The
change was made as the metal-only ECO that release 1.3's spare cells were placed for:
release 1.3's sources, flow scripts and sign-off configurations are unchanged, the
RTL, model and testbench changes are patches in ``eco/`` that make applies to a copy,
and the stage ``13_site_mask`` (``flow/concentrator/site_mask.tcl``) wires six spares
of the register block's clusters into release 1.3's routed top as make rebuilds it.
This record covers run 35, the stage and the ECO'd top's sign-off on run 33's routed
top; run 36, a release run that failed one check of release 1.3's top; run 37, CI;
run 38, the release run at 122db63; run 39, the 'tool:' rows
tried again; run 40, CI; run 41, the release run at df05769; and run 42, CI at its record.

Commits
-------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - commit
     - what changed
   * - a2ba641
     - The ECO'd top's sign-off configuration (``signoff/concentrator_eco.toml``,
       ``designs/concentrator_eco.json``) on the patched copy, with a ``[frozen]``
       table and goals of no cell added, removed, moved or resized.
   * - be43f0d
     - The ECO stage and its make include (``flow/concentrator/site_mask.mk``).
   * - f9b67a7, ca6b22b
     - The interface's ``SITE_BINS`` and ``ID`` rows and the table of requests that
       meet on the register; the integration notes' section for host software.
   * - 1a10a7b
     - The ECO plan in the specification, found in run 33's routed netlist.
   * - 0322af4
     - tools: ``make lec-top-eco``, the routed ECO'd top against the patched RTL.
   * - 036c5e5 to b1a2d95
     - ``eco/rtl.patch``, ``eco/model.patch``, ``eco/bench.patch``, ``eco/eco.mk``
       (``eco-src``, ``eco-sim-all``, ``check-eco-spoiled``) and three spoiled copies
       of the patched RTL in ``tests/cases/eco/``.
   * - ff76467
     - The review's nine cases answered in the stage, the plan and ``make
       check-eco-supply`` (rows F1 to F9 of the design review).
   * - 2a3f445
     - ``make check-spares`` judges the spares that a fix names as functional cells
       and lists what each cluster has left.
   * - 1ac3a15
     - ``make signoff`` signs off the lane, release 1.3's top and the ECO'd top, runs
       the own checks on the ECO'd top and hands it off; ``make release`` gives all
       three verdicts.
   * - f83e7de
     - The floorplan and scan checks read the ECO'd top; ``signoff/pending`` rows;
       the integration notes' layout changes and the hand-off parasitics' cause.
   * - 68c04c4
     - CI runs the patched copy's sign-off (lock, design, bench, coverage, mutants)
       beside the two levels' and the spoiled copies in its background chain; the
       ECO'd top's mutant row names its deciding mutant.
   * - cdf3875
     - ``scripts/release_excerpts.sh`` takes the three configurations and the new own
       checks.
   * - 122db63
     - Release 1.3's top's sign-off and release runs set ``CHECK_TOP=release``, so
       that the own checks that its faults run read release 1.3's views (run 36).
   * - 4bdff47
     - The lane's two faults that read a layout stage name the lane's databases in
       their ``needs`` (run 38's release verdict).

The plan
--------

The plan (specification, section "Release 1.4: SITE_BINS mask in metal") was read
from run 33's routed netlist. Each ``SITE_BINS`` field's four registers run on a
leaf gate whose enable comes from an OAI21, and the four OAI21s share one B1 net, the
clear inverted (``_03506_``). A NAND2 per site of the clear and ``request_wdata[s]``
in front of that site's B1 makes the clear per site, and since the registers' D input
is 0 for a site without a code in the word, nothing else has to change. Bit 0 of the
identifier comes from a NAND2 of ``reg_rdata[0]``'s inverted data and the identifier
read select, in place of the inverter in front of the register. Six spares do it: an
inverter, four NAND2s and an AND-OR-invert cell with B1 left low, all in the register
block's four clusters. A review of the plan, read with only the requirements, the
changed interface and the plan, gave nine cases (rows F1 to F9 of the design review);
the one of high severity was that the spares and their tie nets carry dont_touch, which
the stage had already handled, and the plan now says so.

Run 35: the stage on run 33's routed top
----------------------------------------

Run 35 ran the stage in run 33's build folder, on its ``12_eco`` database, at commits
be43f0d to ff76467, and then ``signoff run signoff/concentrator_eco.toml`` on the
result. The stage's own lines are in ``release-1.4-run35/eco_stage.txt``; these are
the main ones:

.. code-block:: text

   site_mask: shared clear, active low: _03506_ from _30098_, loads _30099_/B1 _30101_/B1 _30105_/B1 _30107_/B1
   site_mask: identifier read, active low: _22299_ from _48891_
   site_mask: read data bit 0 through _48865_ from _22272_
   site_mask: net _22273_ removed, wire 50.0 um before
   site_mask: 19 nets to route: ...
   site_mask: functional cells with an open output: 0 before, 1 after
   site_mask: slew at _30107_/B1 on site_mask_keep_3: 0.889 ns
   site_mask: slow setup through the changed pins: wns 0.949 ns
   site_mask: fast hold through the changed pins: wns 0.339 ns
   13_site_mask slow setup: wns 0.053 ns, tns 0.000 ns
   spares: 1088 cells, 0 moved, 0 not FIRM, 11 inputs off their tie net, 6 outputs connected

The stage takes 23 s on 8 threads. The detailed router reported 0 violations and the
antenna check 0 nets. The whole top's slack in the flow's own timing is unchanged
(+0.053 ns setup at the slow corner and +0.060 ns hold at the fast corner, the same
figures as before the change). A first version listed the changed layers, Metal1 to
Metal5 and Via1 to Via4, in the frozen table's ``layers`` item, and sign-off failed
each of them: the item names the layers that must stay unchanged. The configuration
now lists TopVia1, TopMetal1, TopVia2 and TopMetal2, and the supply wiring on the
signal layers is held by ``make check-eco-supply`` instead.

Sign-off of the ECO'd top in run 33's folder gave 28 checks passed, among them
``frozen`` (11 of 11: base layers, placement, clock tree, ports, pins, pin order,
outline and the four top layers unchanged), ``goals`` (0 cells added, removed, moved
and resized, 22 nets rerouted, at most 40), ``equiv`` and ``rtl`` against the patched
sources, ``slack`` (45 of 45), ``bench`` (16 of 16), ``grid``, ``ir``, ``antenna`` and
``routing``. It failed five checks, none of them in the ECO:

- ``mutants``: 25 of 30, the row that ``signoff/pending`` now keeps as a 'tool:' row.
  The draw is release 1.3's top's, mutant for mutant. Four survivors are that top's
  own, and the fifth, mutant 14 (a lane bank's ``read_pending`` without reset), is
  set aside on release 1.3's sources by a proof that ends in 3.6 s, and on the
  patched copy that proof does not end within its CPU limit.
- ``drc``, ``lvs`` and ``levels``: make had merged the lane's GDS again in run 33's
  folder before the trial, since the checkout's files were newer than the folder's,
  so no run of the lane had judged that GDS. DRC then read the banks' own
  ``metal1_pin`` shapes inside the lanes (12,288 markers, the same shapes as in run
  33's GDS) and LVS could not take the lane as clean. A release run signs the lane off
  on the GDS that the top reads.
- ``record``: ``runs/signoff.csv`` still held release 1.2's ``concentrator_eco`` rows
  (105.23 mW and 2.8632e6 um of wire); the release run renews them with ``--record``.

``make lec-top-eco`` proved the routed ECO'd top equal to the patched RTL (exit 0 in
12 s), and failed, as it must, against two spoiled copies: the masks of two sites
swapped in pairs (exit 1 in 42 s) and the old identifier (exit 1 in 21 s).
``make check-spares`` found the six named spares working as functional cells, the
other 1,082 unused, and failed on a seventh spare named but not used, on no spare
named, and on a used spare's input moved to another cluster's tie net
(``release-1.4-run35/spare_cases.txt``). ``make check-eco-supply`` found both supply
nets' wiring equal to run 33's and failed on a copy with one Metal5 segment moved to
Metal4 (``release-1.4-run35/lec_and_supply.txt``).

Run 36: the first release run
-----------------------------

Run 36 was ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in the
project's checkout at f83e7de, in 3,282 s, with CI's run 37 beside it for its first 27
minutes. It built both levels of release 1.3 and the ECO'd top, and gave:

.. code-block:: text

   stats_lane: SIGNOFF OPEN stats_lane (not signed off): 29 passed; open: mutants
   concentrator: SIGNOFF FAIL concentrator (not signed off): 29 passed; failed: faults; open: levels
   concentrator_eco: SIGNOFF OPEN concentrator_eco (not signed off): 30 passed; open: mutants, levels
   own checks: 0 failed (16 of 16)
   handoff checks passed
   antenna: no marker at either level

Release 1.3's top failed its faults check, which it passed in run 33:

.. code-block:: text

   error lane_hold_cells_swapped: the command fails without the fault: ... check-flat-timing] Error 1
   error lane_root_gate_open: the command fails without the fault: ... check-power] Error 1
   flat timing: build/eco/concentrator/views/concentrator.v is missing

Each fault runs ``make check-power`` or ``make check-flat-timing`` in a copy of the
project. The project is over 3 GB, so a copy holds only the built files that the
fault's ``needs`` list names, and release 1.3's configuration, which this job does not
change, names release 1.3's top views. The own checks now read the ECO'd top's views,
which the copy lacks. cd7a065 wrote those views before the top's sign-off, which cannot
help a copy that leaves them out, and a second sign-off of the top in the same folder
failed the same way (881 s). 122db63 gives the checks ``CHECK_TOP``: the sign-off and
release runs of release 1.3's top set it to ``release``, which points the power and
flat timing checks at release 1.3's views and testbench, and every other run keeps the
ECO'd top. ``signoff run signoff/concentrator.toml --only faults`` with it on run 36's
build passed 3 of 3 in 358 s. The ECO'd top's own faults passed in run 36 (2 of 2), as
its configuration names its own views.

Run 37: CI
----------

CI ran at 68c04c4 from a clean clone with an empty home folder (``env -i PATH PDK_ROOT
FLOW_HOME HOME=... bash .ci/run``), beside run 36: 21 of 21 steps in 988 s. The new
steps: the patched copy's sign-off (lock, design 14 of 14, bench 16 of 16, coverage,
mutants OPEN on the pending row, 873 s, beside the two levels' in the same step) and
``check-eco-spoiled`` (99 s in the background chain), in which each spoiled copy fails
the patched testbench's registers run:

.. code-block:: text

   eco spoiled: identifier_release_1_3 registers: BENCH FAIL registers: 8 errors, first error at cycle 35: read 0000: 54444302, expected 54444303 (mask ffffffff)
   eco spoiled: site_bins_clear_unmasked registers: BENCH FAIL registers: 20 errors, first error at cycle 20498: read 0005: 00000000, expected 00001010 (mask ffffffff)
   eco spoiled: site_bins_mask_shifted registers: BENCH FAIL registers: 20 errors, first error at cycle 20498: read 0005: 00000103, expected 00001010 (mask ffffffff)

Run 38: the release run
-----------------------

Run 38 was ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in the
project's checkout at 122db63, in 2,515 s. Both levels' layouts came out byte for byte
run 33's (``12_eco.def`` of the lane and the top), and the ECO'd top's DEF byte for
byte run 36's. The lane and the ECO'd top were signed off in that run. The sign-off of
release 1.3's top stopped at once:

.. code-block:: text

   SIGNOFF ERROR: .../signoff/concentrator holds files that signoff did not write; give another --out

A scratch run in a clone, stopped two minutes before run 38 began, had left a
sign-off process running whose output folder was the same path, since the clone's
build folder had been removed and made again for run 38; it wrote two tracebacks and a
report there and ended. The folder was moved aside and release 1.3's top signed off
again in run 38's folder with the same command and ``CHECK_TOP=release`` (1,153 s).
Then came ``make release`` (2,680 s), in which the lane's verdict failed ``faults`` as
well as ``mutants``: with three configurations' sign-off and release folders the build
is over 3 GB, and sign-off's copies of the project left out the lane's databases that
two faults read (``build/stats_lane/6_repair.odb does not exist`` without the fault).
4bdff47 names them in those faults' ``needs``; ``--only faults`` then passed 6 of 6
(71 s), and the lane's release verdict was run again at 4bdff47 (447 s). Last,
``make check-handoff-cases`` (65 s, six spoiled views each failing its check). Excerpts are in ``release-1.4-run38/``
(``scripts/release_excerpts.sh``), and ``runs/signoff.csv`` is renewed from the run's
``--record``.

.. code-block:: text

   stats_lane: SIGNOFF OPEN stats_lane (not signed off): 29 passed; open: mutants
   concentrator: SIGNOFF OPEN concentrator (not signed off): 30 passed; open: levels
   concentrator_eco: SIGNOFF OPEN concentrator_eco (not signed off): 30 passed; open: mutants, levels
   own checks: 0 failed (16 of 16)
   handoff checks passed
   antenna: no marker at either level
   release stats_lane: SIGNOFF FAIL stats_lane (not signed off): 30 passed; failed: mutants
   release concentrator: SIGNOFF FAIL concentrator (not signed off): 31 passed; failed: levels
   release concentrator_eco: SIGNOFF FAIL concentrator_eco (not signed off): 31 passed; failed: mutants, levels

The ECO stage in run 38 gave the same netlist changes, wire lengths and slacks as in
run 35, and the same 22 rerouted nets. The ECO'd top's sign-off lines that hold the
change to metal:

.. code-block:: text

   PASS  frozen       11 of 11 items passed
           pass base_layers: 0 changes
           pass placement: 0 changes
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass clock_tree: 0 changes
           pass layer/TopVia1: 0 changes
           pass layer/TopMetal1: 0 changes
           pass layer/TopVia2: 0 changes
           pass layer/TopMetal2: 0 changes
   PASS  goals        6 of 6 items passed
           pass cells_added: 0 (at most 0)
           pass cells_removed: 0 (at most 0)
           pass cells_moved: 0 (at most 0)
           pass cells_resized: 0 (at most 0)
           pass nets_rerouted: 22 (at most 40)
           pass bench_site_mpixels_per_s: 208 (at least 200)

The 22 nets are the stage's 19 routed nets, ``_22273_``, whose pins and wire it
removed, and two nets beside them that the detailed router rerouted
(``net7488`` and ``spare_register_block2_low1``), found by comparing the nets'
routes in the two DEFs.

.. image:: concentrator/site_mask.png

The picture shows the register block's part of the routed ECO'd top, from x 1,900 to
2,720 um and y 1,080 to 1,300 um, with the six used spares (the column of cells near
x 2,260 um) and the cells whose pins moved (the four field enable gates to the right and
``reg_rdata[0]`` at the top left) marked. Wires are hidden.

Release 1.4 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.4, run 38
     - release 1.3, run 33
   * - top setup, slow, func, worst (``seq_bin[10]``)
     - +0.104 ns
     - +0.104 ns
   * - top setup, slow, register paths (``reg_rdata[12]``)
     - +0.404 ns
     - +0.407 ns
   * - top hold, worst (``seq_bin[3]``, shift, fast)
     - +0.039 ns
     - +0.039 ns
   * - top hold, func, fast
     - +0.057 ns
     - +0.057 ns
   * - flat timing, setup and hold
     - +0.330, +0.061 ns
     - +0.330, +0.061 ns
   * - block standard-cell power, full load
     - 55.876 mW
     - 55.874 mW
   * - clock power (top, each lane)
     - 21.52 mW (9.34, 3.05)
     - 21.52 mW (9.34, 3.05)
   * - idle, one site
     - 11.2%, 33.2%
     - 11.2%, 33.2%
   * - flip-flops behind leaf gates
     - 92.05%
     - 92.05%
   * - IR drop, top VDD and VSS, lane
     - 0.264%, 0.247%, 0.029%
     - 0.264%, 0.247%, 0.029%
   * - IR drop at 1.25 times, both levels
     - 0.366% VDD, 0.346% VSS
     - 0.366%, 0.346%
   * - stricter antenna deck, both levels
     - no marker
     - no marker
   * - LEF pins, lane and top
     - 156 and 317, equal
     - 156 and 317, equal
   * - latencies, throughput
     - 3 and 3, 208 Mpixel/s
     - 3 and 3, 208 Mpixel/s
   * - synthesized top cells (sign-off's synth_cells)
     - 34,839 from the patched sources
     - 34,921
   * - top wire length (sign-off)
     - 2,766,454 um
     - 2,764,396 um
   * - spares used, left at the top
     - 6, 1,082
     - 0, 1,088
   * - equivalence of the routed top
     - ECO'd top to the patched RTL, exit 0 in 12 s
     - routed top to the RTL, exit 0 in 12 s

The synthesized cell count is that of the patched sources, which sign-off's ``size``
and ``equiv`` read; the layout's cells are release 1.3's.

The hand-off parasitics at the sequencer port
---------------------------------------------

Release 1.3's record left the hand-off timer's reading of the top's functional setup,
0.051 ns under sign-off's on the same path (``seq_bin[10]``), untraced. Run 38's
hand-off timer reads the ECO'd top the same way (+0.0535 ns against sign-off's
+0.1043 ns). OpenSTA sessions on run 36's handed-off netlist, Liberty and constraints,
with one input swapped at a time, trace it to the parasitics alone. With the handed-off
SPEF, the router's extraction, the session reads +0.0535 ns; with sign-off's own SPEF
of the ECO'd top in its place, +0.1043 ns, sign-off's figure. On run 33 the same
sessions gave the same two figures, and taking only ``core_clk_trunk`` from sign-off's
SPEF gave +0.0888 ns and the five launch clock nets +0.0972 ns. The handed-off
constraints and sign-off's own gave the same slack.

The two extractions differ on the two clock nets routed with the double-width Metal5
rule. On run 33's ``core_clk_trunk`` the router's extraction reads 259.1 fF and 456
ohm, sign-off's 186.1 fF and 603 ohm; sign-off gives the wire the resistance of a
minimum-width one, which the kit's rules file, with one width a layer, predicts to
within 3 ohm. Why the router's extraction reads about 40% more capacitance was not
found. The net drives the launch clock of the sequencer port's registers, whose ports
are timed against the clock pin, so the capture side has no clock tree to cancel the
extra delay, and 0.043 ns of the 0.051 ns is on the launch clock. On register to
register paths the trunk is common to both sides. The integration notes now give this
cause in place of the statement that the handed-off parasitics are sign-off's files,
and say that the handed-off view is the pessimistic one. The views were not changed.

Run 39: the 'tool:' rows tried again
-------------------------------------

Run 39 ran ``signoff run --only mutants`` on run 38's build for the lane and for the
ECO'd top, each with its own ``--out``, with sign-off 1.6d, to try both 'tool:' rows
again. Both gave what run 38 gave (``release-1.4-run39/tool_rows.txt``): the lane 25 of
30 with the same five survivors and the same mutants list (241 s), and the ECO'd top
25 of 30 with the same survivors, mutant 14 among them, its set-aside proof again
stopped by its CPU limit (410 s). Both rows stay.

The same run read the lane's timing views again against the corrected flow notes,
which say that a view written with several corners loaded gets the slow corner's
clock-to-output. ``flow/lib/abstract_lib.tcl`` loads one corner a session, and run 38's
views show it: ``cfg_ack``'s first clock-to-output entry reads 1.959 ns in the slow
view, 1.218 ns in the typical and 0.793 ns in the fast, and ``verdict_valid``'s 1.798,
1.125 and 0.735 ns. The top's views are written by the same script.

Run 40: CI at the records
-------------------------

CI ran again at db1343c, the commit that brought these records and the README, alone,
from a clean clone with an empty home folder: 21 of 21 steps in 793 s.

Run 41: the release run at one commit
-------------------------------------

Run 38's verdicts came from two commits (the lane's release verdict from 4bdff47), and
release 1.3's top had to be signed off a second time in its folder. Run 41 was ``make
signoff SIGNOFF_FLAGS=--record`` (3,589 s), ``make release`` (2,627 s) and ``make
check-handoff-cases`` (72 s) from an empty build folder in the project's checkout at
df05769, with nothing else running. The lane's and both tops' DEFs came out byte for
byte run 38's, every figure of the three sign-off reports equals run 38's but the
testbench's run time, the excerpts of the own checks, spares, hand-off checks and power
differ from run 38's only in run times, and ``runs/signoff.csv`` came out unchanged.
Excerpts are in ``release-1.4-run41/``.

CI then ran alone at 5199ec6, the commit of this record, from a clean clone with an
empty home folder (run 42): 21 of 21 steps in 821 s (``release-1.4-run42/ci.txt``).

.. code-block:: text

   stats_lane: SIGNOFF OPEN stats_lane (not signed off): 29 passed; open: mutants
   concentrator: SIGNOFF OPEN concentrator (not signed off): 30 passed; open: levels
   concentrator_eco: SIGNOFF OPEN concentrator_eco (not signed off): 30 passed; open: mutants, levels
   own checks: 0 failed
   handoff checks passed
   antenna: no marker at either level
   release stats_lane: SIGNOFF FAIL stats_lane (not signed off): 30 passed; failed: mutants
   release concentrator: SIGNOFF FAIL concentrator (not signed off): 31 passed; failed: levels
   release concentrator_eco: SIGNOFF FAIL concentrator_eco (not signed off): 31 passed; failed: mutants, levels
   check-handoff-cases: six spoiled views, each failing its check

Weak points and what was not checked
------------------------------------

- The inverter that drove ``reg_rdata[0]`` stays with its output open, a cell that
  serves no function; the stage and the integration notes name it.
- A keep net runs up to 420 um from a NAND2 of the smallest size, with 0.89 ns of
  input slew at the enable gate at the slow corner. That is within the pin's Liberty
  limit of 2.5 ns, and sign-off's electrical check passes every pin, but it is slow;
  a spare ``buf4`` in front of the longer keep nets would have sharpened it.
- The ECO's mutation row rests on a proof that sign-off ran on release 1.3's sources,
  and on the lane being byte for byte the same; no proof of mutant 14 ran on the
  patched copy.
- The root gate checks of ``make check-gate-rule`` would be the test for the ECO'd
  top's survivors 5 and 17, each of which holds a lane's root gate enable high (read
  from the mutants, not run against them), but they are bound inside the design, which sign-off's testbench rules do not allow, so the
  mutant runs of the draw cannot use them.
- The patched testbench meets each random race kind only when the bin words allow,
  and a write right after a core reset cannot show a mask fault, since the register
  is 0 then. The three spoiled copies are caught by the registers run only.
- The detailed router rerouted two nets that the stage did not touch; nothing
  stops it from touching more.
- The frozen table's ``layers`` item names the layers held unchanged, so it does not
  see the supply wiring on Metal1 to Metal5; ``make check-eco-supply`` covers it by
  comparing the DEF's special nets as text.
- Why the router's extraction reads more capacitance on the double-width trunk was
  not found, and no third extractor was run.
- The ECO'd top's ``--early`` check was not added to CI; CI runs it on release 1.3's
  top, whose synthesis and placement the ECO does not change.
- Test patterns for the top were not generated again, and the integration notes ask
  for that, since the capture logic of the changed cells differs.
