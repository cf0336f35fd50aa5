#!/bin/sh
# deliberate test bug: one NAND of the lane's flow netlist becomes a NOR, which the equivalence
# check must find
set -e
make build/stats_lane/lec/in/net.v
netlist=build/stats_lane/lec/in/net.v
line=$(grep -n 'sg13g2_nand2_1 ' $netlist | sed -n 200p | cut -d: -f1)
sed -i "${line}s/sg13g2_nand2_1 /sg13g2_nor2_1 /" $netlist
echo "swapped the cell on line $line of $netlist"
