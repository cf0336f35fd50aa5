#!/usr/bin/env python3
"""Write the documents' table of workload power and IR drop from the hand-off summaries.

    power_table.py SUMMARY.txt RUN COMMIT [SUMMARY_150.txt] > doc/power.rst

The first summary is the 133 MHz grade's; a second, the 150 MHz grade's, adds the same tables.
"""
import re
import sys

if len(sys.argv) not in (4, 5):
    sys.exit(__doc__)
summaries = [(sys.argv[1], "133 MHz")]
run, commit = sys.argv[2:4]
if len(sys.argv) == 5:
    summaries.append((sys.argv[4], "150 MHz"))
source = f"run {run}, {commit}"
rows = {}
summary = None


def read_summary(path):
    global summary
    summary = path
    rows.clear()
    for line in open(path).read().splitlines()[1:]:
        match = re.match(r"^(\S.*?)\s{2,}(\S.*?)\s{2,}(\S+)\s+([0-9.eE+-]+) (\S+)\s+(\S+)(?:\s+(\S+))?$", line.strip())
        if not match:
            sys.exit(f"power table: unreadable line in {path}: {line}")
        figure, level, workload, value, unit, limit, note = match.groups()
        rows[(figure, level, workload)] = (value, unit, limit, note)


def get(figure, level, workload):
    key = (figure, level, workload)
    if key not in rows:
        sys.exit(f"power table: {summary} has no row '{figure}' of {level} in {workload}")
    return rows[key]


def lane_in(workload, figure="IR drop VDD"):
    for (name, level, load) in rows:
        if name == figure and load == workload and level.startswith("stats_lane"):
            return level
    sys.exit(f"power table: {summary} has no lane drop in {workload}")


def table(header, body, widths):
    out = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + body:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(out) + "\n"


workloads = [("workload", "full load"), ("idle", "idle"), ("one_site", "one site")]
levels = [("u_lane0", "lane 0"), ("u_lane1", "lane 1"), ("u_lane2", "lane 2"), ("u_lane3", "lane 3"),
          ("top", "top level without the lanes"), ("block", "block")]


def grade(label):
    text = [f"Power at {label}", "-" * len(f"Power at {label}"), ""]
    body = []
    for level, name in levels:
        row = [name]
        for workload, _ in workloads:
            cells = get("power, standard cells", level, workload)[0]
            macros = get("power, macros", level, workload)[0]
            row.append(f"{cells} + {macros}")
        row.append(source)
        body.append(row)
    text.append("Each entry is standard-cell power plus SRAM power (estimate), in mW.")
    text.append("")
    text.append(table(["level"] + [name for _, name in workloads] + ["run, commit"], body, [28, 18, 18, 18, 18]))

    kinds = [("sequential", "sequential"), ("combinational", "combinational"), ("clock", "clock"),
             ("standard cells", "standard cells")]
    body = []
    for level, name in levels:
        body.append([name] + [get(f"power, {kind}", level, "workload")[0] for kind, _ in kinds] + [source])
    text.append("At full load the standard cells split by kind as below, in mW. Clock power is that")
    text.append("of the cells that drive only clock pins, with the pins and wires that they drive.")
    text.append("")
    text.append(table(["level"] + [name for _, name in kinds] + ["run, commit"], body, [24, 14, 14, 12, 14, 22]))

    body = []
    for workload, name in workloads[1:]:
        value, unit, limit, _ = get("standard cells against full load", "block", workload)
        body.append([name, f"{value}%", f"{limit}%", source])
    text.append("The idle and one-site targets compare the whole block's standard-cell power with")
    text.append("that of the full load.")
    text.append("")
    text.append(table(["workload", "standard cells against full load", "limit", "run, commit"], body, [20, 30, 20, 30]))

    text += [f"Static IR drop at {label}", "-" * len(f"Static IR drop at {label}"), "",
             "Drops are the worst instance pin's, in percent of 1.2 V, from the router's grid",
             "analysis of each level's routed layout with the workload's cell powers. The lane",
             "takes the busiest lane's powers and is fed at its TopMetal1 supply pins. The top",
             "takes its own cells' powers and each lane's total, and is fed at the six TopMetal2",
             "tap points of each rail. The memories' own grids are not in the layouts, so every",
             "drop is an estimate.", ""]
    body = []
    for workload, name in workloads:
        lane = lane_in(workload)
        for level, short, limit in ((lane, "lane", "0.6%"), ("concentrator", "top", "1.0%")):
            vdd = get("IR drop VDD", level, workload)[0]
            vss = get("IR drop VSS", level, workload)[0]
            body.append([f"{short}, {name}", f"{vdd}%", f"{vss}%", limit, source])
    vdd = get("IR drop VDD, both levels at 1.25 times", "block", "workload")
    vss = get("IR drop VSS, both levels at 1.25 times", "block", "workload")
    body.append(["both levels at 1.25 times full load", f"{vdd[0]}%", f"{vss[0]}%", f"{vdd[2]}%", source])
    vdd = get("IR drop VDD, both levels at 1.25 times, sign-off's figures", "block", "sign-off")
    vss = get("IR drop VSS, both levels at 1.25 times, sign-off's figures", "block", "sign-off")
    body.append(["both levels at 1.25 times, from sign-off's drops", f"{vdd[0]}%", f"{vss[0]}%", f"{vdd[2]}%", source])
    text.append(table(["level and workload", "VDD", "VSS", "limit", "run, commit"], body, [36, 14, 14, 12, 24]))
    text += ["The router's analysis runs with the technology LEF's layer resistances, because the",
             "flow's wire estimates overwrite the routing layers' values in the saved databases.",
             "It still reads the worst drop higher than sign-off's solver, which joins all supply",
             "pin shapes of an instance at one node. Under abutting cells that bypasses much of",
             "the Metal1 rail, and at the top it joins the two ends of each lane's straps, so",
             "current crosses a lane without the straps' resistance. Fed with sign-off's own cell",
             "powers, the router read 0.71 mV in the lane and 5.54 mV at the top on the first",
             "release's layouts, against sign-off's 0.44 and 3.34 mV; with those shapes taken",
             "apart in sign-off's solver the two agreed within 1.4% and 5%. Take sign-off's figures",
             "for the limits and the router's as the more pessimistic view of the top. The last",
             "row scales sign-off's drops, each at its own bench's power, and adds them as the",
             "project's IR check does."]
    if label == "150 MHz":
        text += ["At 150 MHz the sign-off drops scale further by the block's full-load power at",
                 "150 MHz over that at 133 MHz (make check-ir-150)."]
    text += [""]

    return text

text = ["Power and IR drop", "=================", "",
        ".. This file is generated by scripts/power_table.py from build/handoff/power/summary.txt",
        "   and build/handoff/power150/summary.txt (make power-table). Edit the generator, not this file.", "",
        f"These figures come from {source}, on the routed netlists with their typical-corner",
        "parasitics and the activity of the top testbench's three workloads in gate-level",
        "simulation. Power is at the typical corner (1.20 V, 25 C). An SRAM's power rests on",
        "its typical-only Liberty model, which gives a fixed energy per access and no split by",
        "supply, so every figure that includes SRAM power is an estimate.", "",
        ]
text += ["The 133 MHz grade runs the core at 7.518 ns and the receive clock at 15.037 ns; the",
         "150 MHz grade at 6.667 and 13.333 ns, with the same workloads, so each figure at",
         "150 MHz rests on the same cycles in less time.", ""] if len(summaries) > 1 else []
for path, label in summaries:
    read_summary(path)
    text += grade(label)
sys.stdout.write("\n".join(text))
