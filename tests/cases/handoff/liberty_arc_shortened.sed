# file stats_lane/stats_lane_slow.lib
# check liberty_stats_lane_slow
# The lane's slow view with the clock-to-output of verdict_valid 1 ns short, so that the view is optimistic at that port
/^    pin("verdict_valid") {$/,/^    }$/{
/cell_\(rise\|fall\)/,/}/{
s/\([",]\)1\./\10./g
s/\([",]\)2\./\11./g
}
}
