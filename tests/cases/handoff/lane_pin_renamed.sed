# file stats_lane/stats_lane.lef
# check router
# The lane's abstract with step_arm renamed, so that its LEF no longer matches the Liberty and the netlist
s/^\(  PIN\|  END\) step_arm$/\1 step_armed/
