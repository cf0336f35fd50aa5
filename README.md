# Okanagan-TDC

Okanagan-TDC is the multisite image test data concentrator of a wafer-probe image
tester, in IHP SG13G2 at 133 MHz. It takes four probed sensors' CSI-2 streams from
external D-PHY receivers, turns them into tagged pixels, computes column sums, a value
histogram and hot and dead pixel counts on every frame in four statistics lanes, and
returns a 4-bit pass or fail bin per site to the test sequencer. A host loads the
limits of each test step through a register port. The top level `concentrator` holds
the receive front end, four reorder buffers, the packet parsers, the crossbar and the
control paths; the partition `stats_lane` is hardened once and placed four times.

![Routed concentrator of release 1.1: west head with four reorder buffers, four lanes about the spine](runs/concentrator/route_small.png)

## Release 1.1

Release 1.1 stands on commit 54d6bda and was built by run 22: `make signoff` from an
empty build folder in the project's checkout, then `make release`, with sign-off 1.6d
([record](runs/13-release-1.1.rst)). It changes only the clock trees of both levels
and the repair around them: the trees are built by query (see the clock plan in the
[specification](doc/specification.rst)), each leaf gate drives its registers, and the
block's full-load standard-cell power falls from 62.25 to 55.93 mW, 10.1% less, with
every timing figure of release 1.0 kept. RTL, testbenches and constraints are those
of release 1.0. `make signoff` writes the views for chip integration into
`build/handoff/`; the [integration notes](doc/integration.rst) describe them, and
[doc/power.rst](doc/power.rst) gives the power and IR drop of the three workloads.
Later commits change only documents, run records and the clock power report.

**Release 1.1 is not signed off.** Sign-off gives SIGNOFF OPEN at both levels, as for
release 1.0: on the mutation scores alone, and at the top also on its verdict on the
lane, which follows the lane's. The release verdicts (`signoff run --release`) are
SIGNOFF FAIL at both levels, because the release bars allow nothing open. Everything
else that either level is judged on passes, and so do every own check and every
hand-off check.

Release 1.0 stays rebuildable from its commit: `git checkout 016e820`, then
`make signoff` and `make release` ([record](runs/12-release-1.0.rst)).

## Targets and results

Release 1.1's figures are from run 22 at commit 54d6bda, release 1.0's from run 20 at
commit 016e820, unless a row names another run.

| target | limit | release 1.1, run 22 | release 1.0, run 20 | source |
|---|---|---|---|---|
| block standard-cell power, full load | <= 56.0 mW for release 1.1 | 55.93 mW (clock 21.57, sequential 22.50, combinational 11.86) | 62.25 mW (clock 28.10, sequential 22.65, combinational 11.50) | handoff-power |
| clock power, top and each lane | | 9.43 and 3.04 mW | 13.36 and 3.68 mW | handoff-power |
| lane setup, slow, func | >= release 1.0 | +0.346 ns | +0.270 ns | sign-off |
| lane hold, fast | >= release 1.0 | +0.117 ns | +0.101 ns | sign-off |
| top setup, slow, all modes | >= release 1.0 | +0.082 ns (at a `seq_bin` port) | +0.030 ns (at `scan_out[3]`) | sign-off |
| top hold, all modes and corners | >= release 1.0 | +0.052 ns | +0.033 ns | sign-off |
| flat timing across both levels | >= release 1.0 | setup +0.243 ns, hold +0.053 ns, also from the handed-off views | setup +0.170 ns, hold +0.039 ns | check-flat-timing, hand-off checks |
| clock slew at the registers, typical | <= 150 ps | lane 133 ps, top 121 ps | lane 132 ps, top 62 ps | sign-off |
| port budgets (rx 6.8, reg 3.0, seq 4.9 ns) | met | met, sign-off sdc and slack pass | met | sign-off |
| each level's Liberty against its netlist | at most 10 ps optimistic | at most 3.1 ps optimistic at any port | at most 2.6 ps | hand-off checks |
| step and verdict latency | <= 4 cycles | 3 and 3 (netlist check and RTL assertions) | 3 and 3 | check-latency |
| site throughput, full load | >= 200 Mpixel/s | 208 Mpixel/s | 208 Mpixel/s | bench workload |
| lane outline | 1.5:1, 54% +- 1, <= 1,199,000 um2 | 1,340.64 x 893.76 um (1,198,205 um2), 54.50% routed | the same, 54.83% | check-floorplan and goals |
| channels between lanes | <= 30 um | 20.16 um | 20.16 um | check-floorplan |
| flip-flops behind clock gates | > 92% | 92.05% behind leaf gates (lane 93.7%, top 89.2%) | 92.05% | check-gating |
| idle and one-site power | <= 15%, <= 40% | 11.4%, 33.3% of full-load standard-cell power | 11.6%, 33.2% | check-power |
| root clock gates | open only as the specification states | every lane and site in all twelve bench runs | the same | check-gate-rule-cases, CI |
| IR drop, top and lane | 1.0%, 0.6% | 0.267%, 0.030% (the lane on its bench's histogram run) | 0.278%, 0.037% | sign-off |
| IR drop at 1.25x power, levels added | <= 2% per rail | 0.371% VDD, 0.338% VSS from sign-off's drops; 0.45% and 0.42% from the router's (estimates) | 0.393% and 0.355%; 0.81% and 0.77% from the router's before its layer fix | check-ir, handoff-power |
| DRC and LVS | clean | clean at both levels (the kit's main rules at the top) | clean | sign-off |
| antennas | ratio <= 200 | no net over at either level | none over | sign-off |
| coverage | 90% lines and branches | both levels pass, each with its own bench | pass | sign-off |
| mutants | 85%, control 70% | top 83.3% and 95%; lane 83.3% and 95% | the same | sign-off |
| clock insertion, derived budgets | release 1.1: lane 1.58, lane pins 0.96, core_clk 2.48, rx_clk 1.51, sequencer branch 0.80 ns | 1.432, 0.823, 1.900, 1.402, 0.762 ns | 1.369, 0.840, 1.872, 1.688, 0.773 ns against 1.58, 0.96, 2.18, 1.97, 0.80 | check-clock |
| cells | about 16,000 a lane and at the top | 14,400 a lane, 34,917 at the top (sign-off's synth_cells) | the same | sign-off |
| power, typical corner, full load | | 74.0 mW on the top's workload (55.9 mW standard cells, 18.1 mW SRAMs, estimate); sign-off reads 105.2 mW with each lane on its own bench | 80.3 mW; sign-off 112.3 mW | handoff-power |

The top synthesizes to about twice its estimate. The difference is function that the
specification asks for: the 2-bit tags of the 1,024 reorder-buffer entries
(2,048 flip-flops) and the de-skew queues (1,596 flip-flops). `HIST_BINS` is 40, the
largest accepted count, and the lane still comes to 14,400 cells.

**RTL freeze** is declared at commit 6e94cad: `rtl/` is as that commit left it, and CI
measures coverage from it on. A later RTL change needs a reason from a report, a review
or a failing test, written in its commit. The lane's outline from 54% utilization is
1,340.64 x 893.76 um, 1,198,205 um2, and the locked limits hold it as a goal. The
testbench (`tb/`, `model/`) is locked as it stood for release 1.0.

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
run on the flow's estimate resistances, now replaced by the kit's.

Open, each in [signoff/pending](signoff/pending): the mutation scores of both levels
(25 of 30 against 26) and the top's verdict on the lane, which follows the lane's. Each
level's shortfall is one equivalent mutant that sign-off's proof leaves undecided, tried
again in runs 19 to 22 with the same result, so both mutants rows are tool items:
`make check-mutant-proof` (in CI) proves the top's address compare equal for every
address and the lane's event queue entries' reset invisible at every port, and without
those mutants each level catches 25 of 29 (86.2%). The other four survivors of each
level show at no port from reset, and the root-gate terms among them are of the kind
that `make check-gate-rule` catches. Weak points of release 1.1 are in its
[record](runs/13-release-1.1.rst): the block's power is 0.07 mW under its target, and
the top's sequencer outputs and scan ports keep their timing by repair aims that the
record derives.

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
| `bash .ci/run` | the CI checks, the test command (`make ci`, about 20 minutes) |
| `make eco-lane abstract-lane` | the lane to routed GDS and its abstract |
| `make eco-top` | the top to routed GDS |
| `make signoff` | both levels from a clean checkout, their whole sign-off, the own checks, the hand-off views and their checks (about 31 minutes) |
| `make handoff` | the hand-off views again from a built checkout, with `handoff-power` and `handoff-checks` (about 3 minutes) |
| `make check-handoff-cases` | six spoiled views, each of which must fail its hand-off check (about a minute) |
| `make release` | each level's release verdict, after `make signoff` (about 22 minutes) |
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
