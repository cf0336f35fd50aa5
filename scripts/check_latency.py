#!/usr/bin/env python3
"""Step and verdict latency check"""

import argparse
import collections
import sys

import netlist_graph

# Register stages at the top: the capture and spine registers before each lane's port register,
# and the spine, merge and output registers after each lane's verdict register
STEP_STAGES = 2
VERDICT_STAGES = 3


def stages_from(module, start_bits):
    """Fewest registers on a path from the start nets to every net that it reaches"""
    depth = {bit: 0 for bit in start_bits}
    queue = collections.deque(start_bits)
    while queue:
        bit = queue.popleft()
        for cell, pin in module.loads.get(bit, []):
            kind = module.kind(cell)
            if kind == 'logic':
                step = 0
            elif kind == 'flop' and not module.is_clock_pin(cell, pin) and not module.is_async_pin(cell, pin):
                step = 1
            else:
                continue
            for out in module.outputs(cell):
                reached = depth[bit] + step
                if out not in depth or reached < depth[out]:
                    depth[out] = reached
                    if step:
                        queue.append(out)
                    else:
                        queue.appendleft(out)
    return depth


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--top', default='concentrator')
    parser.add_argument('--lane', default='stats_lane')
    arguments = parser.parse_args()

    netlist, library = netlist_graph.load(arguments.netlist, arguments.lib)
    module = netlist_graph.Module(netlist, arguments.top, library)
    lanes = sorted(name for name, cell in module.cells.items() if cell['type'] == arguments.lane)
    print(f"latency check on {arguments.netlist}: {len(lanes)} lanes")
    if not lanes:
        sys.exit(f"no instance of {arguments.lane} in {arguments.top}")
    failures = 0

    # Step command from the sequencer pin to each lane's step_valid port
    depth = stages_from(module, module.port_bits('seq_cmd_valid'))
    for lane in lanes:
        bit = module.pin_bit(lane, 'step_valid')
        count = depth.get(bit)
        passed = count == STEP_STAGES
        failures += not passed
        print(f"{'ok  ' if passed else 'FAIL'} seq_cmd_valid to {lane}.step_valid: "
              f"{'no path' if count is None else count} registers, {STEP_STAGES} expected "
              f"({'no path' if count is None else count + 1} with the lane's port register)")

    # Verdict from each lane's verdict_valid port to the bin word's valid pin
    target = module.port_bits('seq_bin_valid')[0]
    for lane in lanes:
        depth = stages_from(module, [module.pin_bit(lane, 'verdict_valid')])
        count = depth.get(target)
        passed = count == VERDICT_STAGES
        failures += not passed
        print(f"{'ok  ' if passed else 'FAIL'} {lane}.verdict_valid to seq_bin_valid: "
              f"{'no path' if count is None else count} registers, {VERDICT_STAGES} expected")

    if failures:
        sys.exit(f"latency check: {failures} failed")
    print("latency check passed")


if __name__ == '__main__':
    main()
