"""Supply wiring of an ECO'd layout against its start"""

import re
import sys


def special_nets(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nSPECIALNETS")
    end = text.find("\nEND SPECIALNETS")
    if start < 0 or end < 0:
        sys.exit(f"FAIL: no SPECIALNETS section in {path}")
    nets = {}
    for statement in text[start:end].split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)", statement)
        if match:
            nets[match.group(1)] = statement.strip()
    return nets


start_path, final_path = sys.argv[1:3]
print(f"supply: {final_path} against {start_path}")
start = special_nets(start_path)
final = special_nets(final_path)
changed = sorted(name for name in set(start) | set(final) if start.get(name) != final.get(name))
for name in sorted(start):
    shapes = len(re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\b", start[name]))
    print(f"supply: net {name}, {shapes} wire and via statements")
if changed:
    print(f"FAIL: special nets changed: {len(changed)} of {len(start)}, such as {', '.join(changed[:3])}")
    sys.exit(1)
print(f"PASS supply wiring unchanged: {len(start)} special nets")
