# Okanagan-TDC

Okanagan-TDC is the multisite image test data concentrator of a wafer-probe image
tester, in IHP SG13G2. It takes four probed sensors' CSI-2 streams from external
D-PHY receivers, turns them into tagged pixels, computes column sums, a value
histogram and hot and dead pixel counts on every frame in four statistics lanes, and
returns a 4-bit pass or fail bin per site to the test sequencer. A host loads the
limits of each test step through a register port. The top level `concentrator` holds
the receive front end, four reorder buffers, the packet parsers, the crossbar and the
control paths; the partition `stats_lane` is hardened once and placed four times.
One layout serves two speed grades: 133 MHz (mode `func`) and 150 MHz (mode
`func150`), with the receive clock at half the core clock in both.

![Routed concentrator of release 2.0: west head with four reorder buffers, four lanes about the spine](runs/concentrator/release20_route_small.png)

## Release 2.0

Release 2.0 stands on commit 7119be6 and was built by run 63 with sign-off 1.6d
([record](runs/18-release-2.0.rst)): `make signoff` (5,726 s) from an empty build
folder in a clone of the project at f67da5c, then, in that clone brought to 7119be6 and
on the same build, `make release` (3,089 s) and `make check-handoff-cases`
(156 s). Between the two commits only documents and the lane's equivalence job
changed, so the layouts are f67da5c's and 7119be6's alike. Together they give every
level's sign-off and release verdict in all three modes (`func`, `func150`, `shift`).
The commits after 7119be6 change documents and records, the power tables' generator (a note of the 150 MHz grade) and the job count of CI's sign-off runs.

Release 2.0 has release 1.4's function (`SITE_BINS` cleared per site, `ID` reads
0x54444303), now in the sources, and release 1.3's outlines, pins, pin positions and
port names, so a chip that takes release 1.4 takes release 2.0 unchanged at 133 MHz.
At 150 MHz the chip's side of the sequencer port has 4.333 ns each way in place of
4.9 ns ([integration notes](doc/integration.rst), "Changes in release 2.0"). Both
levels were synthesized, placed, clocked and routed again against `func150`; the
specification's section "Release 2.0: 150 MHz speed grade" gives the mode, the budgets,
release 1.4's failing path groups at 150 MHz and the fix of each, and rows G1 to G11
of the [design review](doc/design_review.rst) its review.

**Release 2.0 is not signed off.** In `make signoff` at f67da5c the top gave SIGNOFF
OPEN, 27 checks passed, open: its mutation score (a 'tool:' row, as in release 1.4),
the two `func150` items of its sdc check (below) and its verdict on the lane. The lane
gave SIGNOFF FAIL on one deliberate fault: the lane's equivalence check gave no answer
(exit 2) where the fault expects a difference (exit 1) on the new netlist with one NAND2
made a NOR2. Commit 7119be6 starts that check from the lane's reset, which proves the
clean netlist equal and finds the fault's difference, and `make release` ran at
7119be6 on the same build. In `make release` the lane passed 29 checks, its faults among them, and failed only its mutation score, and the top passed 28 and failed its mutation score, the two sdc items and its levels row: the release bars allow nothing open, so those rows, open in `make signoff`, fail there, as in release 1.4. Everything else that each level is judged
on passes in all three modes, among them DRC, LVS, antennas, equivalence, coverage,
the bench, gate-level simulation, power and IR drop, and all 16 own checks and the
hand-off checks.

Sign-off's configuration cannot state that the `func150` sequencer port is timed
against the clock pin: its lock fails any file outside the locked limits that sets
`timing.port.against`, the locked limits hold only `func`, and the lock cannot be left
open. The `func150` entry therefore counts from the mean clock arrival, and sign-off's
sdc check fails its two sequencer items, which `signoff/pending` lists as 'tool:' rows
with their figures. `make check-sdc` checks every `seq_*` port at 4.9 ns (`func`) and
4.333 ns (`func150`) against the clock pin in their place, and sign-off's slack judges
the ports as the constraints time them.

To rebuild release 1.4 as it was released, `git checkout df05769`, then `make signoff`
and `make release` ([record](runs/17-release-1.4.rst)); release 1.3 is commit 1842429
([record](runs/16-release-1.3-ties.rst)), release 1.2 commit 5ca8944
([record](runs/14-release-1.2.rst)), release 1.1 commit 54d6bda
([record](runs/13-release-1.1.rst)) and release 1.0 commit 016e820
([record](runs/12-release-1.0.rst)).

## Targets and results

Release 2.0's figures are from run 63 (f67da5c and 7119be6), release 1.4's from run 38 at
122db63, equal in run 41 at df05769, unless a row names another run. Timing is
sign-off's, at the slow corner for setup and the fast corner for hold.

| target | limit | release 2.0, run 63 | release 1.4 | source |
|---|---|---|---|---|
| sign-off, all three modes | every check passes but the 'tool:' rows and the levels rows that follow the lane's | lane: every check but its mutation score ('tool:' row) passes in `make release` at 7119be6, after a fault's FAIL in `make signoff` at f67da5c; top SIGNOFF OPEN, 27 passed, open: mutants and the two `func150` sequencer sdc items ('tool:' rows) and levels; the release verdicts fail on those rows | lane OPEN (mutants); ECO'd top OPEN (mutants, levels) | sign-off, release |
| lane setup, slow | func >= +0.388 ns; func150 >= 0 | func +0.890 ns; func150 +0.253 ns (`column_max` to `column_fail_sum`) | +0.388 ns | sign-off |
| lane hold, fast | func >= +0.115 ns; func150 >= 0 | +0.119 ns in every mode (`read_enable` to a bank's `A_MEN`) | +0.115 ns | sign-off |
| top setup, slow | func >= +0.104 ns; func150 >= 0 | func +0.315 ns; func150 +0.057 ns (both at `seq_bin[1]`) | +0.104 ns | sign-off |
| top hold | func >= +0.039 ns; func150 and shift >= 0 | func and func150 +0.076 ns (`cfg_valid` into lane 3); shift +0.033 ns (`seq_bin[3]`) | +0.039 ns (shift, `seq_bin[3]`) | sign-off |
| flat timing across both levels | func >= +0.330 and +0.061 ns; func150 >= 0 | func +0.876 and +0.082 ns; func150 +0.051 and +0.082 ns; also from the handed-off views | +0.330, +0.061 ns | check-flat-timing, hand-off checks |
| port budgets | func: rx 6.8, reg 3.0, seq 4.9 ns; func150: rx 6.8, reg 3.0, seq 4.333 ns against the clock pin | met: sign-off's slack and clocks pass in all three modes; sign-off's sdc passes func and lists func150's sequencer items as 'tool:' rows, and `make check-sdc` checks every `seq_*` port at 4.9 and 4.333 ns against the pin | met | sign-off, check-sdc |
| port-register skew | within 300 ps of the mean (500 with macros) | lane 0.221 ns, top 0.377 ns, in every mode | passes | sign-off clocks |
| clock slew at the registers, typical | <= 150 ps | lane 133 ps, top 121 ps | lane 133, top 124 ps | sign-off |
| lane outline | 1,340.64 x 893.76 um, 54% +- 1 | as released; 54.95% routed with the spares | 54.77% | check-floorplan, sign-off |
| top die, LEF pins | as released; pins and positions equal release 1.3's | die 3,491.04 x 2,220.00 um; lane 156 and top 317 pins and both sizes equal | the same | check-lef-pins |
| channels between lanes | <= 30 um | 20.16 um | 20.16 um | check-floorplan |
| cells | against release 1.4's 14,400 a lane and 34,839 at the top | 14,515 a lane (+115, synthesis for func150 with a 3.8 ns margin at the banks' write data), 34,712 at the top (-127) | 14,400, 34,839 | sign-off's synth_cells |
| block standard-cell power, full load | <= 58.7 mW at 133 MHz; 150 MHz reported | 56.19 mW at 133 MHz (clock 21.76, sequential 22.56, combinational 11.87); 63.36 mW at 150 MHz | 55.88 mW | check-power, check-power-150, hand-off power |
| idle and one-site power | <= 15%, <= 40% at both clocks | 10.8% and 32.7% at 133 MHz; 10.8% and 32.7% at 150 MHz | 11.2%, 33.2% | check-power, check-power-150 |
| flip-flops behind clock gates | > 92% | 92.05% (19,528 of 21,214) | 92.05% | check-gating-routed |
| SRAM enables | none without an access | each memory enable is the OR of its read and write enables (specification, "Statistics lane"); the routed netlists equal the RTL | the same | sign-off equiv, lec-top |
| IR drop, top and lane | 1.0%, 0.6% | 0.261%, 0.037% | 0.264%, 0.029% | sign-off |
| IR drop, levels added at 1.25 times full load | <= 2% per rail | 0.372% VDD, 0.347% VSS at 133 MHz; 0.419% and 0.391% at 150 MHz | 0.366%, 0.346% | check-ir, check-ir-150 |
| scan | every clocked flip-flop on a chain of at most 1,000 | 28 chains (4 a lane, 24 at the top), longest 961; shift simulation through every chain passes | longest 961 | check-scan, check-scan-shift |
| four-state run | control outputs known after reset | passes at both levels | passes | check-xprop |
| DRC and LVS | clean | clean at both levels | clean | sign-off |
| antennas | ratio <= 200, stricter deck | no net over; the stricter deck on both levels' merged GDS: no marker | no marker | sign-off, check-antenna-strict |
| equivalence | routed levels equal to the RTL | sign-off's equiv and rtl pass at both levels; routed top to the RTL, exit 0 in 26 s (`lec-top`); the lane's placed netlist to the RTL, exit 0 (`lec-lane`, in CI) | exit 0 | sign-off, lec-top, lec-lane |
| coverage | 90% lines and branches | lane 99.1% and 97.9%, top 98.1% and 97.8% | lane 99.1, 97.9%; top 98.1, 97.8% | sign-off |
| spares | release 1.3's plan: clusters, every register within 200 um of a full cluster, <= 3% of standard-cell area | lane 19 clusters (5 unit, 14 grid), 192.1 um, 1.29%; top 70 (15 unit, 55 grid), 183.6 um, 2.09%; every spare tied and open | lane 22, top 64 clusters | check-spares |
| step and verdict latency | 3 and 3 | 3 and 3 on the routed netlists | 3 and 3 | check-latency-routed |
| sustained throughput | >= 200 Mpixel/s a site; >= 225 at 150 MHz | 208 Mpixel/s at 133 MHz; 234 Mpixel/s at 150 MHz, derived from the same run's pixels per core cycle (208 x 7.518 / 6.667) | 208 Mpixel/s | bench workload |
| clock insertion, derived budgets | lane 1.58, lane pins 0.96, core_clk 2.48, rx_clk 1.51, sequencer capture 0.80 and output 1.55 ns (means, slow) | 1.466, 0.834, 1.904, 1.398, 0.762 and 1.507 ns | 1.481, 0.861, 1.921, 1.401, 0.776 ns | check-clock |
| each level's Liberty against its netlist | at most 10 ps optimistic | at most 3.9 ps optimistic at any port | 5.4 ps | hand-off checks |

## Closed and open

Closed: the RTL of every unit and all 20 SRAMs, with release 1.4's `SITE_BINS` mask in
the sources; both testbenches (the top's twelve runs and the lane's two pass in
Verilator and in the team's simulator); both levels laid out again in release 1.3's
outlines and pins against the 150 MHz mode, with every timing target of release 1.4
kept at 133 MHz and `func150` met at both levels and flat; the clock insertion budgets
derived again for 150 MHz; power and IR drop at both clocks on the routed netlists; the
own checks, each seen to fail on a bad input; and the hand-off: every view of both
levels with constraints of the three modes, loaded back in the timer and the router,
linked, annotated, timed flat, its Liberty compared with its netlist, the top's
abstract routed to in a chip trial, and the power and IR drop of the three workloads
per level at both clocks. The plan of the speed grade had a review with only the
requirements, its section and the reports (rows G1 to G11 of the design review).

Open, each in [signoff/pending](signoff/pending):

- the lane's mutation score, 25 of 30 against 26 (a 'tool:' row: one equivalent
  mutant that sign-off's proof leaves undecided, which `make check-mutant-proof`, in
  CI, proves invisible at every port), and the top's verdict on the lane, which
  follows it;
- the top's mutation score, 25 of 30 (a 'tool:' row: mutant 14, in the lane, is set
  aside by sign-off's proof on release 1.3's sources but not within the proof's CPU
  limit on the present ones);
- the top's two `func150` sequencer items of sign-off's sdc check ('tool:' rows,
  above), which `make check-sdc` stands in for.

Weak points, in the [record](runs/18-release-2.0.rst): the sequencer outputs' window
between `func150` setup (+0.057 ns) and the shift mode's hold (+0.033 ns) is about
0.14 ns wide at the slow corner and rests on the output leaves' delay; the lane's
utilization is 54.95% against its 55% bound; the lane's hold in `func` keeps 4 ps over
release 1.4's +0.115 ns; the flow's own view of the shift-mode port timing takes
another reference register than sign-off, so sign-off alone judges that hold; the
lane's equivalence check now assumes its reset, as sign-off's does not.

## Building

You need the installed tools that [tools/README.rst](tools/README.rst) lists, the IHP
SG13G2 kit under `$PDK_ROOT`, and the installed `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS signs a level off. Make `build/` a link to a
folder with space, then:

| command | what it does |
|---|---|
| `make -f tools/sim.mk sim-all` | the twelve testbench runs in Verilator |
| `make -f tools/sim.mk sim-lane` | the lane's own bench, its design bench, two runs |
| `make check-gate-rule` | the twelve runs with the root clock gates' rule checked at every lane and site |
| `make report-clock-stages CLOCK=core_clk` | the top's clock tree by tap, depth and gates, and the walks to three sinks |
| `bash .ci/run` | the CI checks, the test command (`make ci`, 22 steps in 1,056 s at commit 86c5eb8, run 65) |
| `make eco-lane abstract-lane` | the lane to routed GDS and its abstract |
| `make eco-top` | the top to routed GDS |
| `make check-sdc` | the constraints of every mode on the synthesized netlists, and the sequencer port's budgets against the clock pin (`make check-sdc-pin-case` shows it failing) |
| `make report-path-groups LEVEL=concentrator REPORT_MODE=func150 REPORT_SLACK=0.2` | the path groups of a level's final stage under a mode, split into launch, start, logic, buffers, wire and capture |
| `make check-site-bins-spoiled`, `make check-site-mask-spoiled` | spoiled copies of the RTL's site verdict register and its clear mask, each of which must fail the top's testbench |
| `make lec-top` | the routed top proved equal to the RTL |
| `make check-spares` | both levels' spares on the routed databases and the handed-off netlists, against the plan |
| `make check-spares-cases` | three spoiled copies of the lane's database, each of which must fail the spare check |
| `make check-power`, `make check-power-150` | the three workloads on the routed netlists at 133 and at 150 MHz, against the idle and one-site limits |
| `make check-ir`, `make check-ir-150` | both levels' static drop at 1.25 times full-load power, at 133 and at 150 MHz |
| `make signoff` | both levels from a clean checkout, the whole sign-off of each in all three modes, the own checks, the hand-off views and their checks, and the stricter antenna check beside the sign-off runs (5,726 s in run 63) |
| `make check-antenna-strict` | a stricter copy of the kit's antenna deck, made at run time, on both levels' merged GDS (`make check-antenna-strict-case` shows it failing on a drawn gate with a long wire) |
| `make handoff` | the hand-off views again from a built checkout, with the power and IR reports of both grades and `handoff-checks` |
| `make check-handoff-cases` | six spoiled views, each of which must fail its hand-off check (about a minute) |
| `make release` | the release verdicts of both levels, after `make signoff` |
| `make power-table RUN=N COMMIT=HASH` | writes `doc/power.rst` from the hand-off power summaries of both grades of that run |
| `scripts/release_excerpts.sh N HASH runs/release-X` | writes a release run's report excerpts for its record, after `make signoff`, `make release` and `make check-handoff-cases` |
| `make clock-power STAGE=8_clock` | each level's clock network power at a layout stage, from each gate's workload activity |

## Tools

The build runs four installed tools, for synthesis, place and route, simulation and
equivalence, and open tools for the rest: OpenSTA for the hand-off timing, OpenROAD
for the pictures, KLayout for the GDS merge and the stricter antenna check, Verilator
for the gate-rule runs, and Yosys with ABC for the mutant proofs.
[tools/README.rst](tools/README.rst) gives their versions and which tool runs each
step, and `tools/` holds everything that names them. The installed `signoff` command
(1.6d) is the project's sign-off, and only its SIGNOFF PASS signs a level off.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/`, `lane/`, `top/` |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by level and mode, and the lane's synthesis margins |
| `flow/` | the layout flow, a Tcl library and one folder per level |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes, power and IR drop |
| `runs/` | table of runs and their records |
