#!/usr/bin/env python3
"""Chip trial: place a block's abstract in a die with a margin all round and give every
signal pin a net to a chip pin on the facing die edge.

    handoff_chip_def.py BLOCK.lef MARGIN_UM OUT.def
"""
import re
import sys

lef_file, margin, def_file = sys.argv[1], float(sys.argv[2]), sys.argv[3]
dbu = 1000
text = open(lef_file).read()

macro = re.search(r"^MACRO (\S+)", text, re.M)
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
if not macro or not size:
    sys.exit(f"chip trial: no macro or size in {lef_file}")
block = macro.group(1)
width, height = map(float, size.groups())
die_width, die_height = width + 2 * margin, height + 2 * margin

# Signal pins and the edge each stands on
pins = []
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
    if re.search(r"USE (POWER|GROUND)", body):
        continue
    layer = re.search(r"LAYER (\S+)", body)
    rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
    if not layer or not rect:
        sys.exit(f"chip trial: pin {name} has no shape")
    x1, y1, x2, y2 = map(float, rect.groups())
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    gaps = {"west": x, "east": width - x, "south": y, "north": height - y}
    pins.append((name, layer.group(1), x + margin, y + margin, min(gaps, key=gaps.get)))

# Write the die, the block, the chip pins and one net a pin
out = [
    "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN chip_trial ;\n",
    f"UNITS DISTANCE MICRONS {dbu} ;\n",
    f"DIEAREA ( 0 0 ) ( {round(die_width * dbu)} {round(die_height * dbu)} ) ;\n",
    f"COMPONENTS 1 ;\n- u_block {block} + FIXED ( {round(margin * dbu)} {round(margin * dbu)} ) N ;\nEND COMPONENTS\n",
    f"PINS {len(pins)} ;\n",
]
nets = []
for name, layer, x, y, edge in pins:
    net = "p_" + name.replace("[", "_").replace("]", "")
    place = {"west": (0.5, y), "east": (die_width - 0.5, y), "south": (x, 0.5), "north": (x, die_height - 0.5)}[edge]
    shape = "( -100 -500 ) ( 100 500 )" if edge in ("south", "north") else "( -500 -100 ) ( 500 100 )"
    out.append(f"- {net} + NET {net} + DIRECTION INPUT + USE SIGNAL\n  + LAYER {layer} {shape} "
               f"+ PLACED ( {round(place[0] * dbu)} {round(place[1] * dbu)} ) N ;\n")
    nets.append(f"- {net} ( PIN {net} ) ( u_block {name} ) ;\n")
out.append("END PINS\n")
out.append(f"NETS {len(nets)} ;\n")
out.extend(nets)
out.append("END NETS\nEND DESIGN\n")
open(def_file, "w").write("".join(out))
print(f"chip trial: {block} {width} x {height} um in a die with {margin} um margins, {len(pins)} signal pins")
