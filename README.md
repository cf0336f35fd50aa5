# Okanagan-TDC

Okanagan-TDC is the multisite image test data concentrator of a wafer-probe image
tester, in IHP SG13G2 at 133 MHz. It takes four probed sensors' CSI-2 streams from
external D-PHY receivers, turns them into tagged pixels, computes column sums, a value
histogram and hot and dead pixel counts on every frame in four statistics lanes, and
returns a 4-bit pass or fail bin per site to the test sequencer. A host loads the
limits of each test step through a register port. The top level `concentrator` holds
the receive front end, four reorder buffers, the packet parsers, the crossbar and the
control paths; the partition `stats_lane` is hardened once and placed four times.

![Routed concentrator: west head with four reorder buffers, four lanes about the spine](runs/concentrator/route_small.png)

## Targets and results

The design is **not signed off**. Both levels are rebuilt from a clean checkout to GDS
and judged whole by `make signoff` (run 13). The lane's `signoff run` is OPEN with 27
checks passed and its mutants and faults open. The top's run fails setup by 0.023 ns on
one path and one antenna ratio, with 10 DRC markers left of the main rules. Every miss stands in
[signoff/pending](signoff/pending). Figures name their run in [runs/](runs/README.rst)
and the commit that produced them. Figures from the placed or clock-tree top, or from
shortened runs, are marked as estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| lane setup, slow, func | >= 0 | +0.198 ns | lane sign-off, run 9, f0ff984 |
| lane hold, fast | >= 0 | +0.118 ns | lane sign-off, run 9, f0ff984 |
| top setup, slow, func | >= 0 | -0.023 ns (one endpoint) | top whole sign-off, run 13 |
| top hold, all modes and corners | >= 0 | +0.022 ns | top whole sign-off, run 13 |
| port budgets (rx 6.8, reg 3.0, seq 4.9 ns) | met | met, sign-off sdc and slack pass | run 10, 828623d |
| step and verdict latency | <= 4 cycles | 3 and 3 (netlist check and RTL assertions) | CI check-latency, 63c0fe3 |
| site throughput, full load | >= 200 Mpixel/s | 208 Mpixel/s | bench workload, 6fdb3c4 |
| lane outline | 1.5:1, 54% +- 1 | 1,340.64 x 893.76 um, 54.91% | run 9, f0ff984 |
| channels between lanes | <= 30 um | 20.16 um | run 10, 828623d |
| flip-flops behind clock gates | > 92% | 92.05% behind leaf gates (lane 93.7%, top 89.2%) | CI check-gating, 63c0fe3 |
| idle and one-site power | <= 15%, <= 40% | 11.7%, 33.4% (routed netlists) | check-power, run 13 |
| IR drop, top and lane | 1.0%, 0.6% | 0.27%, 0.029% | run 13 |
| IR drop at 1.25x power, levels added | <= 2% per rail | 0.365% | check-power, run 13 |
| DRC and LVS | clean | lane clean; top LVS clean, DRC main rules 10 markers (M2.b) | run 13 |
| coverage | 90% lines and branches | 98.7% lines, 97.3% branches | lane sign-off, run 9 |
| mutants | 85%, control 70% | top 83.3% and 95%; lane 53.3% and 70% | run 11, 6fdb3c4 |
| lane clock insertion (plan) | <= 0.8 ns | 1.296 ns | run 9, f0ff984 |
| top mean clock insertion (plan) | <= 1.4 ns | 1.77 ns | run 10, 828623d |
| cells | about 16,000 a lane and at the top | 14,612 a lane, 34,917 at the top | synthesis, 828623d |

The top synthesizes to about twice its estimate. The difference is function that the
specification asks for: the 2-bit tags of the 1,024 reorder-buffer entries
(2,048 flip-flops) and the de-skew queues (1,596 flip-flops). `HIST_BINS` is 40, the
largest accepted count, and the lane still comes to 14,612 cells.

Closed: the RTL of every unit and all 20 SRAMs, the testbench (eleven runs pass in
Verilator and in the team's simulator), the lane's layout with DRC, LVS, timing and its
gate-level runs, the top's LVS and IR drop, the power ratios on the routed netlists, and
whole runs of both levels recorded in `runs/signoff.csv` (run 13). Open, each in
[signoff/pending](signoff/pending): the mutation scores, the faults of the own checks
that read sign-off's folder, the top's last setup path, antenna net and ten DRC markers,
the top's hand-off abstract, the plan's clock insertion budgets, and RTL freeze, which is
not declared yet.

## Building

You need the installed tools that [tools/README.rst](tools/README.rst) lists, the IHP
SG13G2 kit under `$PDK_ROOT`, and the installed `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS signs a level off. Make `build/` a link to a folder with space, then:

| command | what it does |
|---|---|
| `make -f tools/sim.mk sim-all` | the eleven testbench runs in Verilator |
| `bash .ci/run` | the CI checks, the test command (`make ci`, about 25 minutes) |
| `make eco-lane abstract-lane` | the lane to routed GDS and its abstract |
| `make eco-top` | the top to routed GDS |
| `make signoff` | both levels from a clean checkout, their whole sign-off, the own checks and the hand-off views |

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/`, `lane/`, `top/` |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow, a Tcl library and one folder per level |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and their records |
