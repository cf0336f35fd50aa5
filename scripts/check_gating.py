#!/usr/bin/env python3
"""Clock gating check"""

import argparse
import sys

import netlist_graph

TARGET_PCT = 92.0


def gates_above(module, bit, memo):
    """Clock gates between a clock net and its source, nearest first"""
    if bit is None:
        return []
    if bit not in memo:
        memo[bit] = []
        above = []
        driver = module.driver.get(bit)
        if driver is not None:
            cell = driver[0]
            kind = module.kind(cell)
            inputs = module.inputs(cell)
            if kind == 'gate':
                clock = [pin for pin in inputs if module.is_clock_pin(cell, pin)]
                above = [cell] + gates_above(module, module.pin_bit(cell, clock[0]) if clock else None, memo)
            elif kind == 'logic' and len(inputs) == 1 and len(module.outputs(cell)) == 1:
                above = gates_above(module, module.pin_bit(cell, inputs[0]), memo)
        memo[bit] = above
    return memo[bit]


def count_module(module):
    memo = {}
    flops = []
    gates = []
    spares = {'flop': 0, 'gate': 0}
    for cell in module.cells:
        kind = module.kind(cell)
        if kind not in ('flop', 'gate'):
            continue
        # Spare flops and clock gates have their clock pin tied low, so they are counted apart
        if cell.startswith('spare_'):
            spares[kind] += 1
            continue
        clock = [pin for pin in module.inputs(cell) if module.is_clock_pin(cell, pin)]
        above = gates_above(module, module.pin_bit(cell, clock[0]), memo) if clock else []
        (flops if kind == 'flop' else gates).append((cell, above))

    # A gate that clocks another gate is a root gate, the others are leaf gates
    roots = {gate for _, above in gates for gate in above}
    counts = {'flops': len(flops), 'leaf': 0, 'root': 0, 'ungated': 0,
              'leaf_gates': len(gates) - len(roots), 'root_gates': len(roots),
              'spare_flops': spares['flop'], 'spare_gates': spares['gate']}
    for _, above in flops:
        if any(gate not in roots for gate in above):
            counts['leaf'] += 1
        if any(gate in roots for gate in above):
            counts['root'] += 1
        if not above:
            counts['ungated'] += 1
    return counts


def report(label, counts):
    flops = max(counts['flops'], 1)
    print(f"{label}: {counts['flops']} flops, {counts['leaf_gates']} leaf and {counts['root_gates']} root gates; "
          f"behind a leaf gate {counts['leaf']} ({100.0 * counts['leaf'] / flops:.1f}%), "
          f"behind a root gate {counts['root']} ({100.0 * counts['root'] / flops:.1f}%), "
          f"ungated {counts['ungated']}; set aside {counts['spare_flops']} spare flops and "
          f"{counts['spare_gates']} spare gates")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--lane', default='stats_lane')
    parser.add_argument('--top', default='concentrator')
    arguments = parser.parse_args()

    netlist, library = netlist_graph.load(arguments.netlist, arguments.lib)
    print(f"clock gating check on {arguments.netlist}")

    # Count the lane once and the top without its lanes
    lane = count_module(netlist_graph.Module(netlist, arguments.lane, library))
    report(arguments.lane, lane)
    total = dict(lane)
    if arguments.top in netlist['modules']:
        top_module = netlist_graph.Module(netlist, arguments.top, library)
        top = count_module(top_module)
        report(f"{arguments.top} without its lanes", top)
        lanes = sum(1 for cell in top_module.cells.values() if cell['type'] == arguments.lane)
        total = {key: lanes * lane[key] + top[key] for key in lane}
        report(f"whole design, {lanes} lanes and the top", total)
    else:
        print(f"no {arguments.top} in the netlist: the lane is judged alone")

    share = 100.0 * total['leaf'] / max(total['flops'], 1)
    passed = share > TARGET_PCT
    print(f"{'ok  ' if passed else 'FAIL'} {share:.2f}% of flops behind leaf clock gates, over {TARGET_PCT:.0f}%")
    if not passed:
        sys.exit(f"clock gating check failed: {share:.2f}% behind leaf gates")
    print("clock gating check passed")


if __name__ == '__main__':
    main()
