# file stats_lane/stats_lane_fast.lib
# check liberty_stats_lane_fast
# The lane's fast view without the setup and hold arcs of pix_valid, which the chip would then leave untimed
/^    pin("pix_valid") {$/,/^    }$/{
/^      timing() {$/,/^      }$/d
}
