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

![Routed concentrator of release 2.1: west head with four reorder buffers, four lanes about the spine](runs/concentrator/release21_route_small.png)

## Release 2.1

Release 2.1 stands on commit a7c6e5b and was built by run 69 with sign-off 1.6d
([record](runs/19-release-2.1.rst)): `make signoff` from an empty build folder in a
clone of the project at that commit (2,459 s), then `make release` (1,564 s) and `make
check-handoff-cases` (54 s) on the same build. **Both levels are signed off: `stats_lane` and
`concentrator` give SIGNOFF PASS in all three modes (`func`, `func150`, `shift`), and
both pass the release bars.** `signoff/pending` is empty. All 16 own checks, the
hand-off checks and the stricter antenna check pass. The commits after a7c6e5b rebase
two of CI's spoiled-copy checks onto the mended lane, add a register reset bench and a CI
step (87c67ba, below) and change documents and records; the design, the locked benches,
the constraints, the flow and the sign-off configurations are a7c6e5b's, so run 69's
verdicts stand.

Since release 2.1, a register reset bench (`tb/concentrator_reset_tb.sv`) drives the
top's ports with the top bench's class and model. Its run takes a command, asserts and
releases the core reset with none following, and reads `LAST_COMMAND` as zero with its
seen flag clear. Every core reset case of the top bench takes a command at the first
edges after the release, so a register block whose reset left the command field as it
was passed every test; the top bench is locked and cannot take the case. `make
check-register-reset-spoiled`, a CI step, shows the run failing on such a copy
([record](runs/20-last-command-reset.rst)).

Release 2.1 mends release 2.0's function in two places and lays both levels out again
from the sources in release 1.3's outlines, pins and pin positions:

- Lanes armed on one site by one command begin with the same frame and finish each
  frame in the same cycle, so every step gives one bin word per site. A command that
  arms a lane drops what the lane still holds four edges later, among them the events
  that reached it in the three edges before, and a `COLUMN_SUM` read no longer holds
  back the lane's pairs. The specification's sections "Crossbar and control", "Lane
  boundary" and "Statistics lane" give the rules.
- A RAW10 line over 2,048 columns with a bad or missing CRC counts in
  `SITE_RANGE_ERRORS` alone.

Sign-off's sdc check now judges the 150 MHz sequencer port at 4.333 ns against the clock
pin from the limits, and passes. The interface closes nine gaps in its register and
receive rules. The retired ECO stages of releases 1.2 and 1.4 are kept in `eco/` and
`tools/retired/`, outside the build and CI; they run at commits 5ca8944 and df05769
respectively ([eco/README.rst](eco/README.rst)). The [integration notes](doc/integration.rst), "Changes in
release 2.1", say what a chip sees.

To rebuild release 2.0 as it was released, `git checkout 7119be6`, then `make signoff`
and `make release` ([record](runs/18-release-2.0.rst)); release 1.4 is commit df05769
([record](runs/17-release-1.4.rst)), release 1.3 commit 1842429
([record](runs/16-release-1.3-ties.rst)), release 1.2 commit 5ca8944
([record](runs/14-release-1.2.rst)), release 1.1 commit 54d6bda
([record](runs/13-release-1.1.rst)) and release 1.0 commit 016e820
([record](runs/12-release-1.0.rst)).

## Targets and results

Release 2.1's figures are from run 69 at a7c6e5b and release 2.0's from run 63 (f67da5c
and 7119be6), unless a row names another run. Timing is sign-off's, at the slow corner
for setup and the fast corner for hold.

| target | limit | release 2.1, run 69 | release 2.0, run 63 | source |
|---|---|---|---|---|
| sign-off, all three modes | SIGNOFF PASS at both levels, nothing pending | lane SIGNOFF PASS with 29 checks passed, top with 30; under the release bars 30 and 31 | lane FAIL on a fault, mended; top OPEN on its mutation score, two `func150` sdc items and its levels row | sign-off, release |
| lane setup, slow | func >= +0.388 ns; func150 >= 0 | func +0.969 ns; func150 +0.256 ns (`column_min` to `column_fail_sum`) | +0.890, +0.253 ns | sign-off |
| lane hold, fast | func >= +0.115 ns; func150 >= 0 | +0.139 ns in every mode (a bank's `write_enable` to its macro) | +0.119 ns | sign-off |
| top setup, slow | func >= +0.104 ns; func150 >= 0 | func +0.340 ns; func150 +0.082 ns (both at `seq_bin[2]`) | +0.315, +0.057 ns | sign-off |
| top hold | func >= +0.039 ns; func150 and shift >= 0 | func and func150 +0.108 ns (site 0's de-skew data into its reorder buffer); shift +0.012 ns (`seq_bin[3]`) | +0.076, +0.033 ns | sign-off |
| flat timing across both levels | func >= +0.330 and +0.061 ns; func150 >= 0 | func +0.919 and +0.111 ns; func150 +0.094 and +0.111 ns; also from the handed-off views | +0.876, +0.082; +0.051 ns | check-flat-timing, hand-off checks |
| port budgets | func: rx 6.8, reg 3.0, seq 4.9 ns; func150: rx 6.8, reg 3.0, seq 4.333 ns against the clock pin | met: sign-off's sdc, slack and clocks pass in all three modes, the sequencer port against the pin in both functional modes; `make check-sdc` also checks every `seq_*` port at 4.9 and 4.333 ns against the pin | met; `func150` sequencer items pending | sign-off, check-sdc |
| port-register skew | within 300 ps of the mean (500 with macros) | lane 0.164 ns, top 0.368 ns | 0.221, 0.377 ns | sign-off clocks |
| clock slew at the registers, typical | <= 150 ps | lane 135 ps, top 128 ps | 133, 121 ps | sign-off |
| lane outline | 1,340.64 x 893.76 um, 54% +- 1 | as released; 54.96% routed with the spares | 54.95% | check-floorplan, sign-off |
| top die, LEF pins | as released; pins and positions equal release 1.3's | die 3,491.04 x 2,220.00 um; lane 156 and top 317 pins and both sizes equal | the same | check-lef-pins |
| channels between lanes | <= 30 um | 20.16 um | 20.16 um | check-floorplan |
| cells | against release 2.0's 14,515 a lane and 34,712 at the top | 14,627 a lane (+112: the arming hold and drop, the line gap), 34,915 at the top (+203) | 14,515, 34,712 | sign-off's synth_cells |
| block standard-cell power, full load | <= 58.7 mW at 133 MHz; 150 MHz reported | 56.06 mW at 133 MHz (clock 21.92, sequential 22.34, combinational 11.80); 63.21 mW at 150 MHz | 56.19, 63.36 mW | check-power, check-power-150, hand-off power |
| idle and one-site power | <= 15%, <= 40% at both clocks | 11.3% and 32.9% at both clocks | 10.8%, 32.7% | check-power, check-power-150 |
| flip-flops behind clock gates | > 92% | 92.04% (19,528 of 21,218) | 92.05% | check-gating-routed |
| SRAM enables | none without an access | each memory enable is the OR of its read and write enables (specification, "Statistics lane"); the routed netlists equal the RTL | the same | sign-off equiv, lec-top |
| IR drop, top and lane | 1.0%, 0.6% | 0.264%, 0.043% | 0.261%, 0.037% | sign-off |
| IR drop, levels added at 1.25 times full load | <= 2% per rail | 0.384% VDD, 0.342% VSS at 133 MHz; 0.433% and 0.385% at 150 MHz | 0.372/0.347%, 0.419/0.391% | check-ir, check-ir-150 |
| scan | every clocked flip-flop on a chain of at most 1,000 | 28 chains (4 a lane, 24 at the top), longest 961; shift simulation through every chain passes | longest 961 | check-scan, check-scan-shift |
| four-state run | control outputs known after reset | passes at both levels | passes | check-xprop |
| DRC and LVS | clean | clean at both levels | clean | sign-off |
| antennas | ratio <= 200, stricter deck | no net over; the stricter deck on both levels' merged GDS: no marker | no marker | sign-off, check-antenna-strict |
| equivalence | routed levels equal to the RTL | sign-off's equiv and rtl pass at both levels; routed top to the RTL, exit 0 in 14 s (`lec-top`); the lane's placed netlist to the RTL, exit 0 (`lec-lane`, in CI) | exit 0 | sign-off, lec-top, lec-lane |
| coverage | 90% lines and branches | lane 99.1% and 97.9%, top 98.3% and 97.8% | lane 99.1, 97.9%; top 98.1, 97.8% | sign-off |
| mutation score | 85% of 30 mutants at each level | lane 26 of 30 (86.7%), top 26 of 30 (86.7%) | 25 of 30 at each level | sign-off |
| spares | release 1.3's plan: clusters, every register within 200 um of a full cluster, <= 3% of standard-cell area | lane 19 clusters (5 unit, 14 grid), 189.6 um, 1.29%; top 67 (15 unit, 52 grid), 183.8 um, 1.97%; every spare tied and open | lane 19, top 70 clusters | check-spares |
| step and verdict latency | 3 and 3 | 3 and 3 on the routed netlists | 3 and 3 | check-latency-routed |
| one bin word per site and step | lanes armed on one site finish together | the top bench's multicast run (a lane joining a site with a frame start in flight, lanes of one site in different states, reads of one lane of a shared site) and the lane bench's arming and read_timing runs | two words in each case | bench |
| sustained throughput | >= 200 Mpixel/s a site; >= 225 at 150 MHz | 208 Mpixel/s at 133 MHz; 234 Mpixel/s at 150 MHz, derived from the same run's pixels per core cycle (208 x 7.518 / 6.667) | 208, 234 Mpixel/s | bench workload |
| clock insertion, derived budgets | lane 1.58, lane pins 0.96, core_clk 2.48, rx_clk 1.51, sequencer capture 0.80 and output 1.55 ns (means, slow) | 1.452, 0.831, 1.949, 1.409, 0.746 and 1.501 ns | 1.466, 0.834, 1.904, 1.398, 0.762, 1.507 ns | check-clock |
| each level's Liberty against its netlist | at most 10 ps optimistic | at most 3.3 ps optimistic at any port | 3.9 ps | hand-off checks |

## Closed and open

Closed: the RTL of every unit and all 20 SRAMs, with the lanes of one site kept
together and the wide-line counting rule mended; both testbenches (the top's twelve
runs and the lane's five pass in Verilator and in the team's simulator), with a case
for each of the mended defects that fails on release 2.0's sources; the register reset
bench, which passes in both simulators and fails on a copy whose reset leaves
`LAST_COMMAND` as it was; both levels laid out again in release 1.3's outlines and
pins, with every timing target of release 1.4
at 133 MHz and `func150` met at both levels and flat; sign-off at both levels with
nothing pending, the 150 MHz sequencer port judged by sign-off against the clock pin;
power and IR drop at both clocks on the routed netlists; the own checks, each seen to
fail on a bad input; and the hand-off: every view of both levels with constraints of
the three modes, loaded back in the timer and the router, linked, annotated, timed
flat, its Liberty compared with its netlist, the top's abstract routed to in a chip
trial, and the power and IR drop of the three workloads per level at both clocks.

Open: nothing in [signoff/pending](signoff/pending), which is empty.

Weak points, in the [record](runs/19-release-2.1.rst): the shift mode's hold at the
sequencer outputs is +0.012 ns, against release 2.0's +0.033 ns, and the window between
it and `func150` setup at the same outputs (+0.082 ns) rests on the output leaves'
delay; the lane's utilization is 54.96% against its 55% bound, and its gating ratio
92.04% against 92%; `ID` still reads 0x54444303, so software cannot tell release 2.1
from release 2.0; the flow's own view of the shift-mode port timing takes another
reference register than sign-off, so sign-off alone judges that hold; the lane's
equivalence check assumes its reset, as sign-off's does not; and the top bench's
random race coverage depends on absolute cycle numbers, so a latency change can move
its later stimulus, as it did in the skew run. No run reads `LAST_BIN` after a core reset
before a new bin word, or asserts the core reset with an `OVERFLOW` bit set or a
register access in flight, so a register block whose reset left `last_bin`, `overflow`,
`pending` or `reg_ack` as they were passes every run (a probe at 87c67ba, in the
[record](runs/20-last-command-reset.rst)).

## Building

You need the installed tools that [tools/README.rst](tools/README.rst) lists, the IHP
SG13G2 kit under `$PDK_ROOT`, and the installed `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS signs a level off. Make `build/` a link to a
folder with space, then:

| command | what it does |
|---|---|
| `make -f tools/sim.mk sim-all` | the twelve testbench runs in Verilator |
| `make -f tools/sim.mk sim-lane` | the lane's own bench, its design bench, five runs |
| `make check-gate-rule` | the twelve runs with the root clock gates' rule checked at every lane and site |
| `make report-clock-stages CLOCK=core_clk` | the top's clock tree by tap, depth and gates, and the walks to three sinks |
| `bash .ci/run` | the CI checks, the test command (`make ci`, 23 steps in 955 s at commit 87c67ba, run 74) |
| `make eco-lane abstract-lane` | the lane to routed GDS and its abstract |
| `make eco-top` | the top to routed GDS |
| `make check-sdc` | the constraints of every mode on the synthesized netlists, and the sequencer port's budgets against the clock pin (`make check-sdc-pin-case` shows it failing) |
| `make report-path-groups LEVEL=concentrator REPORT_MODE=func150 REPORT_SLACK=0.2` | the path groups of a level's final stage under a mode, split into launch, start, logic, buffers, wire and capture |
| `make check-site-bins-spoiled`, `make check-site-mask-spoiled`, `make check-register-reset-spoiled` | spoiled copies of the RTL's site verdict register and its clear mask, each of which must fail the top's testbench, and of `LAST_COMMAND`'s reset, which must fail the register reset bench |
| `make lec-top` | the routed top proved equal to the RTL |
| `make check-spares` | both levels' spares on the routed databases and the handed-off netlists, against the plan |
| `make check-spares-cases` | three spoiled copies of the lane's database, each of which must fail the spare check |
| `make check-power`, `make check-power-150` | the three workloads on the routed netlists at 133 and at 150 MHz, against the idle and one-site limits |
| `make check-ir`, `make check-ir-150` | both levels' static drop at 1.25 times full-load power, at 133 and at 150 MHz |
| `make signoff` | both levels from a clean checkout, the whole sign-off of each in all three modes, the own checks, the hand-off views and their checks, and the stricter antenna check beside the sign-off runs (2,459 s in run 69) |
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
