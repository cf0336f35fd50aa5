# Port buffers and design repair

source [file dirname [info script]]/common.tcl
open_stage 5_stitch

# Give every tied pin its own tie cell beside it
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# Buffer the ports, then fix slew, load and fanout on placed wires
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
estimate_parasitics -placement
repair_design
save_stage 6_repair
