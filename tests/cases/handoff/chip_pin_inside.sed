# file concentrator/concentrator.lef
# check chip
# The top's abstract with reg_req drawn 60 um inside the outline, under the obstructions, where no chip wire reaches it
/^  PIN reg_req$/,/^  END reg_req$/s/RECT  732.86 2219.28 733.06 2220 ;/RECT  732.86 2159.28 733.06 2160 ;/
