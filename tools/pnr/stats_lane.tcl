# Router options for the statistics lane

# Tree builder: bound skew, which it would otherwise spend on data paths, and leaf slew
set cts_options {-max_skew 0.15 -max_slew 0.2}
