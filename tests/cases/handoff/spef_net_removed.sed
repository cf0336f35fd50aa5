# file stats_lane/stats_lane_slow.spef
# check annotation_stats_lane_slow
# The lane's slow parasitics without those of net _00002_, a signal net
/^\*D_NET \*2 /,/^\*END/d
