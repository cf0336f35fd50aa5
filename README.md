# Okanagan-TDC

Okanagan-TDC is the multisite image test data concentrator of a wafer-probe image
tester, in IHP SG13G2 at 133 MHz. It takes four probed sensors' CSI-2 streams from
external D-PHY receivers, turns them into tagged pixels, computes column sums, a value
histogram and hot and dead pixel counts on every frame in four statistics lanes, and
returns a 4-bit pass or fail bin per site to the test sequencer. A host loads the
limits of each test step through a register port. The top level `concentrator` holds
the receive front end, four reorder buffers, the packet parsers, the crossbar and the
control paths; the partition `stats_lane` is hardened once and placed four times.

![Routed concentrator of release 1.2: west head with four reorder buffers, four lanes about the spine](runs/concentrator/eco_route_small.png)

## Work on release 1.3

Main now holds release 1.2's site verdict register in its sources: the RTL, model and
testbench changes that release 1.2 kept as patches are applied to `rtl/`, `model/` and
`tb/`, and both levels are built from RTL again. The patch copy, the ECO stage and the
ECO's sign-off configuration are retired from the build; release 1.2 rebuilds from its
commit. Until release 1.3 is recorded, the figures below are release 1.2's.

## Release 1.2

Release 1.2 stands on commit 5ca8944 and was built by run 26: `make signoff` from an
empty build folder in the project's checkout, then `make release`, with sign-off 1.6d
([record](runs/14-release-1.2.rst)). It adds the register `SITE_BINS` (each site's
last verdict code) and the identifier 0x54444302 to release 1.1 as a functional ECO.
Release 1.1's RTL, testbench and layout scripts are unchanged; the RTL, model and
testbench changes are patches in `eco/`, which make applies to a copy, and
`flow/concentrator/site_bins.tcl` edits release 1.1's routed top into the ECO'd top
(106 cells added, none moved or removed, seven sized, 212 nets rerouted). The lane is
release 1.1's. `make signoff` rebuilds both levels of release 1.1, applies the ECO,
signs off the lane, release 1.1's top (`signoff/concentrator.toml`) and the ECO'd top
(`signoff/concentrator_eco.toml`), runs the own checks on the ECO'd top and writes the
hand-off views from it into `build/handoff/`; the [integration notes](doc/integration.rst)
say what changes for an integrator, and [doc/power.rst](doc/power.rst) gives the power
and IR drop of the three workloads.

**Release 1.2 is not signed off.** Sign-off gives SIGNOFF OPEN: the lane on its
mutation score, release 1.1's top on its mutation score and its verdict on the lane,
and the ECO'd top only on its verdict on the lane, which follows the lane's (its own
mutants check passes, 26 of 30). The release verdicts (`signoff run --release`, on the
lane and the ECO'd top) are SIGNOFF FAIL on those rows, because the release bars allow
nothing open. Everything else that each configuration is judged on passes, and so do
every own check and every hand-off check.

Earlier releases stay rebuildable from their commits: `git checkout 54d6bda` for
release 1.1 ([record](runs/13-release-1.1.rst)) or `git checkout 016e820` for release
1.0 ([record](runs/12-release-1.0.rst)), then `make signoff` and `make release`.

## Targets and results

Release 1.2's figures are from run 26 at commit 5ca8944, release 1.1's from run 22 at
commit 54d6bda and release 1.0's from run 20 at commit 016e820, unless a row names
another run. The top's figures of release 1.2 are the ECO'd top's.

| target | limit | release 1.2, run 26 | release 1.1, run 22 | release 1.0, run 20 | source |
|---|---|---|---|---|---|
| ECO: cells added, removed, moved; nets rerouted | at most 228, 0, 0; 400 (twice the plan's estimate) | 106, 0, 0 (7 sized); 212 | | | sign-off frozen and goals |
| ECO: ports, pins, pin order, outline, placement, clock tree of release 1.1 kept | unchanged but the new cells | kept, 23 new clock tree sinks excepted; LEF pins equal release 1.1's (317 pins) | | | sign-off frozen, check-lef-pins |
| ECO: equal to the patched RTL | proved | sign-off equiv (7,678 registers) and the equivalence checker (exit 0) | | | sign-off, lec-top-eco |
| ECO: added full-load standard-cell power | <= 0.05 mW | +0.021 mW (block 55.953 against 55.932 mW; the patched bench's workload is 6 cycles longer) | | | handoff-power |
| block standard-cell power, full load | | 55.95 mW (clock 21.59, sequential 22.50, combinational 11.86) | 55.93 mW | 62.25 mW | handoff-power |
| clock power, top and each lane | | 9.45 and 3.04 mW | 9.43 and 3.04 mW | 13.36 and 3.68 mW | handoff-power |
| lane setup, slow, func | >= release 1.0 | +0.346 ns (the lane is release 1.1's) | +0.346 ns | +0.270 ns | sign-off |
| lane hold, fast | >= release 1.0 | +0.117 ns | +0.117 ns | +0.101 ns | sign-off |
| top setup, slow, all modes | >= release 1.0 | +0.083 ns (at a `seq_bin` port) | +0.082 ns | +0.030 ns (at `scan_out[3]`) | sign-off |
| top hold, all modes and corners | >= release 1.0 | +0.052 ns | +0.052 ns | +0.033 ns | sign-off |
| flat timing across both levels | >= release 1.0 | setup +0.247 ns, hold +0.053 ns, also from the handed-off views | +0.243, +0.053 ns | +0.170, +0.039 ns | check-flat-timing, hand-off checks |
| clock slew at the registers, typical | <= 150 ps | lane 133 ps, top 121 ps | the same | lane 132 ps, top 62 ps | sign-off |
| port budgets (rx 6.8, reg 3.0, seq 4.9 ns) | met | met, sign-off sdc and slack pass | met | met | sign-off |
| each level's Liberty against its netlist | at most 10 ps optimistic | at most 3.0 ps optimistic at any port | 3.1 ps | 2.6 ps | hand-off checks |
| step and verdict latency | <= 4 cycles | 3 and 3 (routed netlists) | 3 and 3 | 3 and 3 | check-latency-routed |
| site throughput, full load | >= 200 Mpixel/s | 208 Mpixel/s (patched bench) | 208 Mpixel/s | 208 Mpixel/s | bench workload |
| lane outline | 1.5:1, 54% +- 1, <= 1,199,000 um2 | release 1.1's: 1,340.64 x 893.76 um, 54.50% routed | the same | 54.83% | check-floorplan and goals |
| channels between lanes | <= 30 um | 20.16 um | 20.16 um | 20.16 um | check-floorplan |
| flip-flops behind clock gates | > 92% | 92.06% behind leaf gates, every new flip-flop behind one | 92.05% | 92.05% | check-gating-routed |
| scan | every flip-flop on a chain of at most 1,000 | 21,214 on 24 chains, longest 973; shift simulation through every chain passes | 956 longest at the top | the same | check-scan, check-scan-shift |
| idle and one-site power | <= 15%, <= 40% | 11.4%, 33.3% of full-load standard-cell power | 11.4%, 33.3% | 11.6%, 33.2% | check-power |
| root clock gates | open only as the specification states | every lane and site in all twelve bench runs (release 1.1's bench) | the same | the same | check-gate-rule-cases, CI |
| IR drop, top and lane | 1.0%, 0.6% | 0.267%, 0.030% | 0.267%, 0.030% | 0.278%, 0.037% | sign-off |
| IR drop at 1.25x power, levels added | <= 2% per rail | 0.371% VDD, 0.338% VSS | the same | 0.393%, 0.355% | check-ir |
| DRC and LVS | clean | clean at every configuration (the kit's main rules at the top) | clean | clean | sign-off |
| antennas | ratio <= 200 | no net over | none over | none over | sign-off |
| coverage | 90% lines and branches | ECO'd top 98.1% and 97.8% on the patched sources; every level passes | pass | pass | sign-off |
| mutants | 85%, control 70% | ECO'd top 86.7% and 95%; lane and release 1.1's top 83.3% and 95% | 83.3% and 95% | the same | sign-off |
| clock insertion, derived budgets | lane 1.58, lane pins 0.96, core_clk 2.48, rx_clk 1.51, sequencer branch 0.80 ns | 1.432, 0.824, 1.903, 1.402, 0.762 ns | 1.432, 0.823, 1.900, 1.402, 0.762 ns | 1.369, 0.840, 1.872, 1.688, 0.773 ns | check-clock |
| cells | about 16,000 a lane and at the top | 14,400 a lane, 34,921 at the top (sign-off's synth_cells of the patched sources) | 34,917 | the same | sign-off |
| power, typical corner, full load | | 74.0 mW on the top's workload (55.95 mW standard cells, 18.05 mW SRAMs, estimate); sign-off reads 105.2 mW with each lane on its own bench | 74.0 mW | 80.3 mW | handoff-power |

The top synthesizes to about twice its estimate. The difference is function that the
specification asks for: the 2-bit tags of the 1,024 reorder-buffer entries
(2,048 flip-flops) and the de-skew queues (1,596 flip-flops). `HIST_BINS` is 40, the
largest accepted count, and the lane still comes to 14,400 cells.

**RTL freeze** is declared at commit 6e94cad: `rtl/` is as that commit left it, and CI
measures coverage from it on. A later RTL change needs a reason from a report, a review
or a failing test, written in its commit. The lane's outline from 54% utilization is
1,340.64 x 893.76 um, 1,198,205 um2, and the locked limits hold it as a goal. The
testbench (`tb/`, `model/`) is locked as it stood for release 1.0. Release 1.2's RTL,
model and testbench changes are the patches in `eco/`, so `rtl/`, `model/` and `tb/`
stay as release 1.1 has them.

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
adds the query-built clock trees at 10.1% less standard-cell power, with every timing
figure of release 1.0 kept, and settles release 1.0's two open points on the hand-off
figures: the router's timer reads outputs with a reference pin by another convention
than sign-off (the integration notes say which to trust), and its grid analysis had
run on the flow's estimate resistances, now replaced by the kit's. Release 1.2 adds
`SITE_BINS` and the new identifier as an ECO on release 1.1's routed top, within its
plan's estimates and its own sign-off configuration, with every timing figure and the
power of release 1.1 kept within 0.021 mW; its plan had the same kind of review as
release 1.1's (rows D1 to D5 of the [design review](doc/design_review.rst)).

Open, each in [signoff/pending](signoff/pending): the mutation scores of the lane and
of release 1.1's top (25 of 30 against 26), and the verdict of both tops on the lane,
which follows the lane's. The ECO'd top's own mutants check passes (26 of 30, with the
same draw, since its proof of one more mutant ends within its time limit). Each
level's shortfall is one equivalent mutant that sign-off's proof leaves undecided, tried
again in runs 19 to 26 with the same result, so both mutants rows are tool items:
`make check-mutant-proof` (in CI) proves the top's address compare equal for every
address and the lane's event queue entries' reset invisible at every port, and without
those mutants each level catches 25 of 29 (86.2%). The other four survivors of each
level show at no port from reset, and the root-gate terms among them are of the kind
that `make check-gate-rule` catches; for the lane's three, sign-off's counterexample
differs only at the root gate's enable ([record](runs/14-release-1.2.rst)). Weak points
are in the records of [release 1.1](runs/13-release-1.1.rst) and
[release 1.2](runs/14-release-1.2.rst): the top's sequencer outputs and scan ports keep
their timing by repair aims, and release 1.2's read data paths by sizing and one buffer
chosen on release 1.1's extracted wires.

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
| `bash .ci/run` | the CI checks, the test command (`make ci`, about 19 minutes) |
| `make eco-lane abstract-lane` | the lane to routed GDS and its abstract |
| `make eco-top` | the top to routed GDS |
| `make check-site-bins-spoiled` | two spoiled copies of the RTL's site verdict register, each of which must fail the top's testbench |
| `make lec-top` | the routed top proved equal to the RTL |
| `make signoff` | both levels from a clean checkout, the whole sign-off of both, the own checks, the hand-off views and their checks |
| `make handoff` | the hand-off views again from a built checkout, with `handoff-power` and `handoff-checks` (about 3 minutes) |
| `make check-handoff-cases` | six spoiled views, each of which must fail its hand-off check (about a minute) |
| `make release` | the release verdicts of both levels, after `make signoff` |
| `make power-table RUN=N COMMIT=HASH` | writes `doc/power.rst` from the hand-off power summary of that run |
| `make clock-power STAGE=8_clock` | each level's clock network power at a layout stage, from each gate's workload activity |
| `make clock-activity RUN="run N (commit HASH)"` | writes that activity table, `scripts/clock_activity.txt`, from a build's workload run |

## Tools

The build runs four installed tools, for synthesis, place and route, simulation and
equivalence, and open tools for the rest: OpenSTA for the hand-off timing, OpenROAD
for the pictures, KLayout for the GDS merge, Verilator for the gate-rule runs, and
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
