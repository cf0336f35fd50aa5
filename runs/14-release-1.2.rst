Release 1.2: the site verdict register as an ECO
================================================

Release 1.2 adds the register ``SITE_BINS`` (each site's last verdict code) and the
identifier 0x54444302 to release 1.1 as a functional ECO, the way a block owner changes
a released layout. Release 1.1's RTL, testbench and layout scripts are unchanged, so
make still rebuilds its databases. The RTL, model and top testbench changes are patches
in ``eco/`` that make applies to a copy under ``build/eco/src``, and
``flow/concentrator/site_bins.tcl`` edits release 1.1's routed top database
(``12_eco``) into ``13_site_bins``, a stage of its own in ``build/eco/concentrator``.
The ECO'd top has its own sign-off configuration, ``concentrator_eco``, with the top's
locked limits, a ``[frozen]`` table on release 1.1's routed DEF and goals of twice the
plan's estimates (the specification's section "Release 1.2: site verdict register").
The lane is not touched.

The change in the layout
------------------------

The script adds 106 cells by hand, each found and placed by query: 18 scan registers
(16 site fields, the toggle beside ``LAST_BIN`` and ``bin_seen``), five leaf gates on a
west level net with room, 17 delay cells at the west end of every new branch from the
east region, the decodes, the read data changes at the read data registers, three
buffers for fanout and one beside a slow driver. Every start cell is locked while the
new cells are legalised. The new registers join chains 18 and 19, and take reset and
scan enable from the nearest net of their kind with a free load. Before the change,
seven cells that limit the tightest read data paths are sized up in place. The stage
takes 15 s. The picture shows the new cells in the spine: the cluster by the read data
registers, with the decode of the upper address bits further west (left), and the
toggle beside ``LAST_BIN`` (right).

.. image:: concentrator/site_bins.png

Tries (run 23)
--------------

Run 23 is a series of tries of the script in a scratch checkout whose build folder was
a copy of run 22's, so each try started from release 1.1's routed top. A try took
15 s to route, so each was judged at global route (with ``SITE_BINS_STOP_AT_GROUTE``)
and on the routed, extracted database, and the last ones by sign-off's groups.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - try
     - what was seen
     - cause and fix
   * - 1
     - touched paths -0.502 ns setup at global route; a NOR4 of address bits 15:12
       took 3.25 ns
     - The upper address registers stand 1 mm west of the read data registers, and
       a NOR4 drove the wire. Bits 15:5 are now ORed beside their registers and sent
       east on a buffer.
   * - 2
     - the cells drifted east towards ``LAST_BIN``; ``bin_toggle`` to ``bin_seen``
       -0.173 ns hold at slow, ``LAST_BIN`` to ``site_bins`` -0.153 ns at fast
     - Placement by groups with a reach, so far ends of long nets no longer pull.
       The west registers are clocked 0.43 ns after the east ones, so every new west
       branch now starts with a delay cell (design review D1). No east level net has
       a free load, so ``bin_seen`` stays in the west.
   * - 3
     - +0.143 and +0.152 ns at global route, but +0.038 ns setup once routed, on the
       read path into ``reg_rdata[7]``
     - The AND-OR cell stood away from its register. An ``a21o_2`` read worse
       (+0.027 ns); the ``a21o_1`` is now placed at its register: +0.104 ns.
   * - 4
     - sign-off's structure, equiv and frozen could not read the netlist: a cell and
       a net both named ``site_bins_clear``
     - New nets take their driver's name with ``_net``. Equiv then proved 7,678
       registers, and frozen flagged only the new clock tree sinks, which its
       ``except`` list now names.
   * - 5
     - sign-off's electrical check: ``request_addr[0]`` drove 9 loads
     - A release net whose new loads pass the fanout limit gets a buffer for them.
   * - 6
     - the register port's ``request_write`` loaded with an 830 um branch; then
       +0.012 ns on ``reg_rdata[7]``, whose path had only +0.264 ns in release 1.1
     - New loads take the buffered copy of a signal nearest them. Paths into a read
       data register with less than 0.35 ns (the 0.25 ns AND-OR cell and 0.1 ns)
       have their slowest cell sized up where the next size fits: three cells,
       +0.104 ns.

In try 6, sign-off on the ECO'd top (all groups but the bench's) passed every check
but power and IR drop, whose bench was still release 1.1's and failed at the new ID,
and LVS, which wanted the lane's own run first.

Runs 24 to 26
-------------

Run 24 was ``make signoff`` at commit 7dc3040, in the project's checkout with ``build/``
linked to an empty folder (33 minutes). The ECO'd top came out SIGNOFF OPEN with 31
checks passed and only ``levels`` open, release 1.1's top as in run 22, but the lane
SIGNOFF FAIL on its faults check and one own check failed:

.. code-block:: text

   ERROR faults       4 of 6 items passed, 95 s
           error chain_short: the command fails without the fault: [ERROR ORD-0007]
           build/eco/concentrator/6_repair.odb does not exist.
   FAIL  check-clock (see build/signoff/check-clock.log)
   FAIL  no top port report build/eco/concentrator/13_site_bins.ports.rpt

The lane's faults pass ``CHECK_STAGE=6_repair`` on make's command line, and the top's
half of the scan and floorplan checks, now pointed at the ECO's folder, took it too.
The ECO's port report was not a prerequisite of its sign-off. Commit e507953 gives the
top's half its own stage and makes the report; the release step was stopped.

Run 25 repeated run 24 at commit ab7afc4: every configuration and own check passed or
was open as expected, but flat timing read +0.104 ns at ``reg_rdata[7]``, below
release 1.0's +0.170 ns, which the target names. The ECO's AND-OR cell had taken
0.24 ns of the 0.264 ns that the path had, and the margin of 0.1 ns that the sizing
aimed at was below flat timing's target. Commit 5ca8944 aims at 0.2 ns and gives a
buffer to a driver that cannot grow in place (a NOR3 driving 240 um at 1.29 ns); on
the scratch copy the touched paths then kept +0.246 ns. The release step was stopped.

Run 26 is the release run at commit 5ca8944, made as run 24 was (``make signoff``,
39 minutes), then ``make release`` and ``make check-handoff-cases``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - configuration
     - verdict of run 26
   * - ``stats_lane``
     - SIGNOFF OPEN, 29 passed; open: mutants
   * - ``concentrator``
     - SIGNOFF OPEN, 29 passed; open: mutants, levels (release 1.1's top, rebuilt)
   * - ``concentrator_eco``
     - SIGNOFF OPEN, 31 passed; open: levels
   * - release verdicts
     - SIGNOFF FAIL on the lane (mutants) and on the ECO'd top (levels), 30 and 32
       checks passed, as the release bars allow nothing open

Every own check on the ECO'd top passed, and so did every hand-off check and
``make check-handoff-cases``, whose six spoiled views each fail their check. Excerpts are in ``runs/release-1.2/``.

The ECO against its plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (sign-off's frozen check)
     - plan's estimate
     - goal
     - run 26
   * - cells added
     - 114
     - at most 228
     - 106
   * - cells removed
     - 0
     - 0
     - 0
   * - cells moved
     - 0
     - 0
     - 0
   * - cells resized
     - (not a goal)
     -
     - 7
   * - nets rerouted
     - 200
     - at most 400
     - 212

Ports, pins, pin order, outline and placement are unchanged, and the clock tree too but
for its 23 new sinks (the five gates and 18 registers), which the ``except`` list names.
Sign-off's equiv proved 7,678 registers of the ECO'd netlist equal to the synthesized
patched RTL, and the equivalence checker proved the netlist equal to the patched RTL
(exit 0 in 11 s); it failed, as it must, on a copy with one AND2 of the change made an
OR2 and against release 1.1's RTL.

Release 1.2 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (run 22)
     - release 1.2 (run 26)
   * - top setup and hold, sign-off
     - +0.082, +0.052 ns
     - +0.083, +0.052 ns
   * - flat setup and hold
     - +0.243, +0.053 ns
     - +0.247, +0.053 ns
   * - touched paths, setup and hold (the flow's, extracted)
     - read data paths +0.264 ns
     - +0.246, +0.101 ns
   * - block standard-cell power, full load
     - 55.932 mW
     - 55.953 mW (+0.021 mW)
   * - idle and one-site power
     - 11.38%, 33.28%
     - 11.42%, 33.30%
   * - IR drop at 1.25 times, levels added
     - 0.371%, 0.338%
     - 0.371%, 0.338%
   * - flip-flops behind leaf gates
     - 92.05%
     - 92.06%
   * - top chains 16 to 19
     - 956 each
     - 956, 956, 957, 973
   * - clock insertion, top core_clk mean
     - 1.900 ns
     - 1.903 ns
   * - throughput
     - 208 Mpixel/s
     - 208 Mpixel/s (patched bench)

The power added is the difference of two runs of different benches: the patched bench
reads ``SITE_BINS`` after each bin word, and its workload is 6 cycles longer (37,559
against 37,553). The top's clock power rose by 0.025 mW, about the plan's 32 uW for
five gate clock pins on an ungated net.

The patched copy
----------------

The patched bench checks ``SITE_BINS`` through the register port after every bin word
in all twelve runs, the new ``ID``, a read and a write in the first cycle after each
reset, and a read and a write taken at a bin word's edge and a write at the edge
after, counting each hit; nine runs fail if a count is 0. It passes all twelve runs in
Verilator and in the team's simulator, and the unpatched bench and the lane bench still
pass. Two spoiled copies fail it: a write that does not clear (``read 0005: 00004400,
expected 00000400``) and a code stored in another site's field. On the ECO'd top,
sign-off's mutants check caught 26 of 30 with the same draw as release 1.1's top: its
proof set mutant 14 aside within its limit this time, where on release 1.1's sources it
stopped unfinished, so the row that release 1.1's top keeps open is closed here. No
mutant was drawn in the new logic.

The lane's mutants 1, 3 and 15
------------------------------

Sign-off's proof finds each of these (a busy term of the lane's root gate enable
inverted) not equivalent in frame 2, and its run folder keeps no trace. The proofs
were rebuilt from the mutants run's own ``proof.blif`` with each mutant's switch set,
and a multi-output check wrote the witness, the same for all three: from a start of
zeros, with ``core_rst_n`` high, every port and every cut-out bank output 0, and
``test_mode`` high in frame 1, the only output that differs is the root gate's enable,
in frame 2, where the design's falls and the mutant's stays high. The proof compares
that enable because it cuts the gate cell out. This is the lane going idle after
reset: the difference is reachable from reset but is an extra lane clock edge while
the lane idles, which no port shows, and it uses no bank output. So no bench test can
show these mutants, and the lane's row stays a tool item with this reason. Lemmas
behind "no port shows it" (the other busy terms cover every cycle in which the
mutated term alone is high; with the gate closed every register holds) were proved by
ABC's pdr on the lane from reset in a scratch run that the project does not keep; the
step from them to the ports is reasoning, not a proof.

CI (``.ci/run`` in a clean clone with an empty home folder) passed 17 of 17 steps in
1,141 s at 5ca8944, the three sign-offs on the sources side by side taking 699 s of
it, within the 20-minute aim by a minute. Later commits change only documents and run
records.

Weak points and what was not checked
------------------------------------

- The read data paths keep their margin by sizing and one buffer chosen on release
  1.1's extracted wires before the change; the touched paths' +0.246 ns is the flow's
  figure on the routed ECO.
- The ECO's 17 hold delay cells were chosen by the plan, not by a repair pass; the
  touched paths' hold is +0.101 ns at the fast corner.
- ``bin_seen`` sits in the west region with its own gate for one register, since no
  east level net had a free load.
- The LEF pin comparison was seen to fail on two hand-made bad copies (a renamed pin,
  a moved rectangle), which are not kept as cases.
- The power added rests on two workloads of slightly different length.
- The root gate rule check (``make check-gate-rule``) runs on release 1.1's bench and
  RTL, not on the patched copy.
