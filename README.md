# Okanagan-TDC

Okanagan-TDC is the multisite image test data concentrator of a wafer-probe image
tester, in IHP SG13G2 at 133 MHz. It takes four probed sensors' CSI-2 streams from
external D-PHY receivers, turns them into tagged pixels, computes column sums, a value
histogram and hot and dead pixel counts on every frame in four statistics lanes, and
returns a 4-bit pass or fail bin per site to the test sequencer. A host loads the
limits of each test step through a register port. The top level `concentrator` holds
the receive front end, four reorder buffers, the packet parsers, the crossbar and the
control paths; the partition `stats_lane` is hardened once and placed four times.

![Routed concentrator of release 1.4: west head with four reorder buffers, four lanes about the spine](runs/concentrator/release14_route_small.png)

## Release 1.4

Release 1.4 stands on commit df05769 and was built by run 41: `make signoff` (3,589 s),
`make release` (2,627 s) and `make check-handoff-cases` (72 s) from an empty build
folder in the project's checkout at that commit, with sign-off 1.6d
([record](runs/17-release-1.4.rst)), which gives every level's sign-off and release
verdict at the one commit. The lane's and release 1.3's top's layouts are byte for byte
those of run 33 and run 38, and the ECO'd top's those of run 38 (at 122db63); every
sign-off and own check figure equals run 38's, which the tables below quote. The commits between 122db63 and df05769 name the lane's databases in two of
its faults, whose copies of the larger build had left them out, and change documents
and records; the commits after df05769 change documents and records.

Release 1.4 clears `SITE_BINS` per site: a write clears the field of each site whose
bit of the write data is 1, a write of 0 clears nothing, and `ID` reads 0x54444303
([interface](doc/interface.rst), and the [integration notes](doc/integration.rst) for
what host software must change). It is a metal-only ECO on release 1.3's routed top,
the fix that release 1.3's spare cells were placed for. Release 1.3's sources, flow
scripts and sign-off configurations are unchanged, and make rebuilds its routed top
as before. The RTL, model and testbench changes are patches in `eco/` that make
applies to a copy (`build/eco/src`), and the stage `13_site_mask`
(`flow/concentrator/site_mask.tcl`) wires six spares of the register block's four
clusters into that top: an inverter, four NAND2s and an AND-OR-invert cell, found and
connected by query as the specification's section "Release 1.4: SITE_BINS mask in
metal" plans them. No cell is added, removed, moved or resized. Only signal wires and
vias change, on Metal1 to Metal5 and Via1 to Via4. The base layers, the supply wiring,
TopVia1 and the layers above, the outline and the pins are release 1.3's, and so is
the lane.

`make signoff` rebuilds both levels of release 1.3, applies the ECO, signs off the
lane, release 1.3's top and the ECO'd top (`signoff/concentrator_eco.toml`, with a
`[frozen]` table and goals of no cell added, removed, moved or resized), runs the own
checks on the lane and the ECO'd top and hands off the ECO'd top. To rebuild release
1.3 as it was released, `git checkout 1842429`, then `make signoff` and `make
release`; release 1.2 is commit 5ca8944 ([record](runs/14-release-1.2.rst)), release
1.1 commit 54d6bda ([record](runs/13-release-1.1.rst)) and release 1.0 commit 016e820
([record](runs/12-release-1.0.rst)).

**Release 1.4 is not signed off.** Sign-off gives SIGNOFF OPEN on all three
configurations: the lane on its mutation score (a 'tool:' row, as in release 1.3), the
ECO'd top on its mutation score on the patched draw (a 'tool:' row: 25 of 30, because
sign-off's proof that sets one mutant of the unchanged lane aside on release 1.3's
sources does not end within its CPU limit on the patched copy) and on its verdict on
the lane, and release 1.3's top on its verdict on the lane alone. The release verdicts
(`make release`) are SIGNOFF FAIL on those rows, since the release bars allow nothing
open. Everything else that each configuration is judged on passes, among them the
ECO'd top's frozen check with `base_layers` kept, its goals of no cell added, removed,
moved or resized and 22 nets rerouted, its equivalence to the patched RTL, and all
16 own checks and the hand-off checks on the ECO'd top.

## Targets and results

Release 1.4's figures are from run 38 at commit 122db63, equal in run 41 at df05769,
its top's the ECO'd top's,
release 1.3's from run 33 at commit 1842429 and release 1.0's from run 20 at commit
016e820, unless a row names another run. Release 1.2's figures are in its
[record](runs/14-release-1.2.rst).

| target | limit | release 1.4, run 38 | release 1.3, run 33 | release 1.0, run 20 | source |
|---|---|---|---|---|---|
| sign-off | every check passes but the 'tool:' mutants rows and the levels rows that follow the lane's | lane SIGNOFF OPEN, 29 passed, open: mutants; release 1.3's top SIGNOFF OPEN, 30 passed, open: levels; ECO'd top SIGNOFF OPEN, 30 passed, open: mutants ('tool:' row) and levels | lane SIGNOFF OPEN, 29 passed, open: mutants; top SIGNOFF OPEN, 30 passed, open: levels | lane OPEN (mutants); top OPEN (mutants, levels) | sign-off |
| spare clusters, lane and top | the plan's 22 and 64, 17 cells each | as release 1.3; 6 of the top's spares used by the ECO, all in the register block's clusters, 1,082 left | 22 (5 unit, 17 grid), 374 cells; 64 (15 unit, 49 grid), 1,088 cells | none | check-spares |
| register to its nearest full cluster | <= 200 um | lane 188.2 um, top 182.9 um | lane 188.2 um, top 182.9 um |  | check-spares |
| spare area | <= 3% of standard-cell area | lane 1.50%, top 1.91%, as release 1.3 | lane 1.50% (5,469 of 365,104 um2), top 1.91% (15,909 of 831,240 um2) |  | check-spares |
| spare ties, outputs and clock pins | every input on its cluster's tie net, fanout <= 8; no output or clock pin on a net | lane as release 1.3; top: the 6 used spares work as functional cells (no input floating or on another cluster's tie), the other 1,082 tied and open as planned, in the routed database and the handed-off netlist | 594 and 1,728 inputs tied, widest tie fanout 7, 0 outputs and 0 clock pins on a net, in the routed databases and the handed-off netlists; no spare moved or changed at any stage |  | check-spares, each stage's report |
| metal-only change | base layers kept | the ECO: 6 spares wired in, 22 nets rerouted (goal at most 40), sign-off's frozen check 11 of 11 (`base_layers`, placement, clock tree, ports, pins, pin order, outline, TopVia1 to TopMetal2), 0 cells added, removed, moved or resized; supply wiring equal net by net | a trial on a scratch copy of the routed top: three spares wired into one net, 6 nets rerouted, sign-off's frozen check with `base_layers` passes (5 of 5), 0 cells added, removed or moved |  | sign-off frozen, scratch configuration |
| block standard-cell power, full load | <= 56.0 mW, spares' leakage in it | 55.88 mW (clock 21.52, sequential 22.37, combinational 11.99), spares included | 55.87 mW (clock 21.52, sequential 22.37, combinational 11.98), spares included | 62.25 mW | handoff-power |
| clock power | <= 22.02 mW (2% over release 1.2's) | 21.52 mW: top 9.34, each lane 3.05 mW | 21.52 mW: top 9.34, each lane 3.05 mW | 28.10 mW: 13.36, 3.68 mW | handoff-power |
| lane setup, slow, func | >= +0.270 ns | +0.388 ns (the lane is release 1.3's) | +0.388 ns | +0.270 ns | sign-off |
| lane hold, fast | >= +0.101 ns | +0.115 ns | +0.115 ns | +0.101 ns | sign-off |
| top setup, slow, all modes | >= +0.030 ns | +0.104 ns (output `seq_bin[10]`); the ECO's own paths +0.949 ns in the flow's timing | +0.104 ns (output `seq_bin[10]`) | +0.030 ns | sign-off |
| top hold, all modes and corners | >= +0.033 ns | +0.039 ns (output `seq_bin[3]`, shift, fast) | +0.039 ns (output `seq_bin[3]`, shift, fast) | +0.033 ns | sign-off |
| flat timing across both levels | >= +0.170, +0.039 ns | setup +0.330 ns, hold +0.061 ns, also from the handed-off views | setup +0.330 ns, hold +0.061 ns, also from the handed-off views | +0.170, +0.039 ns | check-flat-timing, hand-off checks |
| clock slew at the registers, typical | <= 150 ps | lane 133 ps, top 124 ps | lane 133 ps, top 124 ps | 132, 62 ps | sign-off |
| port budgets (rx 6.8, reg 3.0, seq 4.9 ns) | met | met, sign-off slack, sdc and clocks pass | met, sign-off slack, sdc and clocks pass | met | sign-off |
| each level's Liberty against its netlist | at most 10 ps optimistic | at most 5.4 ps optimistic at any port | at most 5.4 ps optimistic at any port | 2.6 ps | hand-off checks |
| step and verdict latency | <= 4 cycles | 3 and 3 (routed netlists) | 3 and 3 (routed netlists) | 3 and 3 | check-latency-routed |
| site throughput, full load | >= 200 Mpixel/s | 208 Mpixel/s | 208 Mpixel/s | 208 Mpixel/s | bench workload |
| lane outline | 1,340.64 x 893.76 um as released, 54% +- 1 | as released; 54.77% routed with the spares | as released; 54.77% routed with the spares | 54.83% | check-floorplan, check-spares |
| top outline | die and core as released | as release 1.3 | die 3,491.04 x 2,220.00 um, core as release 1.2's | the same | check-lef-pins, sign-off |
| LEF pins | equal release 1.2's | lane 156 and top 317 pins and both sizes equal | lane 156 pins and size equal, top 317 pins and size equal (the pins' antenna figures follow the new wires) |  | check-lef-pins |
| channels between lanes | <= 30 um | 20.16 um | 20.16 um | 20.16 um | check-floorplan |
| flip-flops behind clock gates | > 92% | 92.05% (19,528 of 21,214), as release 1.3 | 92.05% (19,528 of 21,214) behind leaf gates, 152 spare flip-flops and 152 spare gates set aside | 92.05% | check-gating-routed |
| scan | every clocked flip-flop on a chain of at most 1,000 | release 1.3's 24 chains, longest 961; shift simulation through every chain passes | 21,214 on 24 chains, longest 961, spare flip-flops set aside; shift simulation through every chain passes | 956 longest | check-scan, check-scan-shift |
| four-state run | control outputs known after reset | passes at both levels | passes at both levels | passes | check-xprop |
| idle and one-site power | <= 15%, <= 40% | 11.2%, 33.2% | 11.2%, 33.2% of full-load standard-cell power | 11.6%, 33.2% | check-power |
| IR drop, top and lane | 1.0%, 0.6% | 0.264%, 0.029% | 0.264%, 0.029% | 0.278%, 0.037% | sign-off |
| IR drop at 1.25x power, levels added | <= 2% per rail | 0.366% VDD, 0.346% VSS | 0.366% VDD, 0.346% VSS | 0.393%, 0.355% | check-ir |
| DRC and LVS | clean | clean at both levels (the kit's main rules at the top) | clean at both levels (the kit's main rules at the top) | clean | sign-off |
| antennas | ratio <= 200 | no net over; the stricter deck on both levels' merged GDS: no marker | no net over; the stricter deck on both levels' merged GDS: no marker | none over | sign-off, check-antenna-strict |
| equivalence | routed top equal to the RTL | ECO'd top equal to the patched RTL, exit 0 in 12 s (`lec-top-eco`); release 1.3's top to the RTL; sign-off's equiv and rtl pass on all three | exit 0 in 12 s; sign-off's equiv and rtl pass at both levels |  | lec-top, sign-off |
| coverage | 90% lines and branches | ECO'd top 98.1% and 97.8% on the patched sources, lane 99.1% and 97.9% | top 98.1% and 97.8%, lane 99.1% and 97.9% | pass | sign-off |
| mutants | 85%, control 70% | ECO'd top 83.3% (25 of 30) and 95% ('tool:' row); release 1.3's top 86.7%; lane 83.3% and 95% ('tool:' row) | top 86.7% (26 of 30) and 95%; lane 83.3% and 95% ('tool:' row) | 83.3% | sign-off |
| clock insertion, derived budgets | lane 1.58, lane pins 0.96, core_clk 2.48, rx_clk 1.51, sequencer branch 0.80 ns | 1.481, 0.861, 1.921, 1.401, 0.776 ns | 1.481, 0.861, 1.921, 1.401, 0.776 ns | 1.369, 0.840, 1.872, 1.688, 0.773 ns | check-clock |
| cells | synthesized as release 1.2's, spares apart | 14,400 a lane; 34,839 at the top from the patched sources (sign-off's synth_cells, 34,921 for release 1.3's); the layout is release 1.3's | 14,400 a lane and 34,921 at the top (sign-off's synth_cells), as release 1.2; the spares are added in layout, 374 a lane and 1,088 at the top | 14,400, 34,917 | sign-off, check-spares |
| power, typical corner, full load |  | 73.9 mW on the top's workload (55.88 mW standard cells, 18.05 mW SRAMs, estimate); sign-off reads 105.2 mW with each lane on its own bench | 73.9 mW on the top's workload (55.87 mW standard cells, 18.05 mW SRAMs, estimate); sign-off reads 105.2 mW with each lane on its own bench | 80.3 mW | handoff-power |

The top synthesizes to about twice its estimate. The difference is function that the
specification asks for: the 2-bit tags of the 1,024 reorder-buffer entries
(2,048 flip-flops) and the de-skew queues (1,596 flip-flops). `HIST_BINS` is 40, the
largest accepted count, and the lane still comes to 14,400 cells.

**RTL freeze** is declared at commit 6e94cad. Release 1.3's `rtl/` is release 1.1's
with release 1.2's RTL patch applied (commit f9df7c2), and CI measures coverage and
mutants on it. A later RTL change needs a reason from a report, a review or a failing
test, written in its commit. The lane's outline from 54% utilization is
1,340.64 x 893.76 um, 1,198,205 um2, and the locked limits hold it as a goal. The
testbench (`tb/`, `model/`) is locked as release 1.2 patched it.

## Closed and open

Closed: the RTL of every unit and all 20 SRAMs, both testbenches (the top's twelve runs
and the lane's two pass in Verilator and in the team's simulator), the first cycle each
port takes after each reset and the last column group counted after an abort, both
checked exactly, timing, DRC, LVS, antennas and IR drop of both levels, the power
ratios on the routed netlists, the clock insertion budgets derived in the
specification, the own checks, each seen to fail on a bad input, and the hand-off:
every view of both levels, loaded back in the timer and the router, linked, annotated,
timed flat, its Liberty compared with its netlist, the top's abstract routed to in a
chip trial, and the power and IR drop of the three workloads per level. Release 1.1
added the query-built clock trees, release 1.2 the register `SITE_BINS` as an ECO.
Release 1.3 makes that ECO source, lays both levels out again from RTL with every
timing target of release 1.0 kept and the block's standard-cell power 0.08 mW under
release 1.2's, and adds spare cells to both levels by a stage of the flow, placed by
query from the plan's unit list and grid, reported at every stage and checked on the
routed databases and handed-off netlists; a metal-only trial on the routed top kept
the base layers. Tied bank pins share tie cells, up to seven pins each, which keeps the
lane at 54.77% with its spares. The plan had the same kind of review as the earlier ones (rows E1 to
E8 of the [design review](doc/design_review.rst)). Release 1.4 makes the per-site
`SITE_BINS` clear and the new identifier as a metal-only ECO on release 1.3's routed
top with six of its spares, found and wired by query, with the patched testbench
checking each mask bit, the race that the change is for and every row of the
interface's table exactly, three spoiled copies of the patched RTL failing it in CI,
the routed ECO'd top proved equal to the patched RTL, the supply wiring compared net
by net, and every release 1.3 figure kept (rows F1 to F9 of the design review).

Open, each in [signoff/pending](signoff/pending):

- the lane's mutation score, 25 of 30 against 26 (a 'tool:' row: one equivalent
  mutant that sign-off's proof leaves undecided, which `make check-mutant-proof`, in
  CI, proves invisible at every port; without it the lane catches 25 of 29, 86.2%),
  and both tops' verdicts on the lane, which follow it;
- the ECO'd top's mutation score on the patched draw, 25 of 30 (a 'tool:' row: the
  draw is release 1.3's top's, and mutant 14, in the unchanged lane, is set aside by
  sign-off's proof on release 1.3's sources in 3.6 s but not within the proof's CPU
  limit on the patched copy; with it set aside the draw would catch 26 of 30).

Both 'tool:' rows were tried again alone in run 39 (`signoff run --only mutants`,
sign-off 1.6d, on run 38's build at 4bdff47) and gave the same scores and survivors.

Weak points of release 1.4 are in its [record](runs/17-release-1.4.rst): among them,
the inverter left with an open output in front of `reg_rdata[0]`, the keep nets'
slew of up to 0.89 ns from the smallest NAND2 over 420 um, and the hand-off
parasitics reading the sequencer port 0.05 ns under sign-off. Those of release 1.3 are
in the [record of run 33](runs/16-release-1.3-ties.rst): among them,
the top's hold margin at `seq_bin` in shift mode (+0.039 ns) is kept by no repair aim,
the lane's utilization before routing reads 53.33% and rests on the growth from the
tree and repair to reach its target, the distance rule for spares ignores the macros
in between, and no real fix has used a spare yet.

## Building

You need the installed tools that [tools/README.rst](tools/README.rst) lists, the IHP
SG13G2 kit under `$PDK_ROOT`, and the installed `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS signs a level off. Make `build/` a link to a folder with space, then:

| command | what it does |
|---|---|
| `make -f tools/sim.mk sim-all` | the twelve testbench runs in Verilator |
| `make -f tools/sim.mk sim-lane` | the lane's own bench, its design bench, two runs |
| `make check-gate-rule` | the twelve runs with the root clock gates' rule checked at every lane and site |
| `make report-clock-stages CLOCK=core_clk` | the top's clock tree by tap, depth and gates, and the walks to three sinks |
| `bash .ci/run` | the CI checks, the test command (`make ci`, 21 steps in 821 s at commit 5199ec6, run 42) |
| `make eco-lane abstract-lane` | the lane to routed GDS and its abstract |
| `make eco-top` | the top to routed GDS |
| `make check-site-bins-spoiled` | two spoiled copies of the RTL's site verdict register, each of which must fail the top's testbench |
| `make eco-src` | release 1.4's patched copy of the sources (`eco/*.patch` on `rtl/`, `model/`, `tb/`) in `build/eco/src` |
| `make eco-sim-all` | the patched testbench's twelve runs on the patched RTL |
| `make check-eco-spoiled` | three spoiled copies of the patched RTL, each of which must fail the patched testbench |
| `make eco-top-site-mask` | the release 1.4 ECO stage on release 1.3's routed top, its GDS, DEF and pictures |
| `make lec-top-eco` | the routed ECO'd top proved equal to the patched RTL |
| `make check-eco-supply` | the ECO'd top's supply wiring against release 1.3's, net by net (`check-eco-supply-case` shows it failing) |
| `make lec-top` | the routed top proved equal to the RTL |
| `make check-spares` | both levels' spares on the routed databases and the handed-off netlists, against the plan, with the ECO's six spares (`ECO_SPARES`) judged as functional cells |
| `make check-spares-cases` | three spoiled copies of the lane's database, each of which must fail the spare check (on the lane's spare stage, as CI runs it: `make check-spares-cases SPARE_CASE_STAGE=7_1_spares`) |
| `make signoff` | both levels of release 1.3 from a clean checkout and the ECO on the routed top, the whole sign-off of the lane, release 1.3's top and the ECO'd top, the own checks, the hand-off views and their checks, and the stricter antenna check beside the sign-off runs (3,589 s in run 41, 2,515 s in run 38) |
| `make check-antenna-strict` | a stricter copy of the kit's antenna deck, made at run time, on both levels' merged GDS (about 20 minutes; `make check-antenna-strict-case` shows it failing on a drawn gate with a long wire) |
| `make handoff` | the hand-off views again from a built checkout, with `handoff-power` and `handoff-checks` (about 3 minutes) |
| `make check-handoff-cases` | six spoiled views, each of which must fail its hand-off check (about a minute) |
| `make release` | the release verdicts of the lane, release 1.3's top and the ECO'd top, after `make signoff` |
| `make power-table RUN=N COMMIT=HASH` | writes `doc/power.rst` from the hand-off power summary of that run |
| `scripts/release_excerpts.sh N HASH runs/release-X` | writes a release run's report excerpts for its record, after `make signoff`, `make release` and `make check-handoff-cases` |
| `make clock-power STAGE=8_clock` | each level's clock network power at a layout stage, from each gate's workload activity |
| `make clock-activity RUN="run N (commit HASH)"` | writes that activity table, `scripts/clock_activity.txt`, from a build's workload run |

## Tools

The build runs four installed tools, for synthesis, place and route, simulation and
equivalence, and open tools for the rest: OpenSTA for the hand-off timing, OpenROAD
for the pictures, KLayout for the GDS merge and the stricter antenna check, Verilator for the gate-rule runs, and
Yosys with ABC for the mutant proofs. [tools/README.rst](tools/README.rst) gives their
versions and which tool runs each step, and `tools/` holds everything that names
them. The installed `signoff` command (1.6d) is the project's sign-off, and only its
SIGNOFF PASS signs a level off.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/`, `lane/`, `top/` |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow, a Tcl library and one folder per level |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes, power and IR drop |
| `runs/` | table of runs and their records |
