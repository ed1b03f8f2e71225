# B0 limits

# B0 raises the hold uncertainty of every clock from 5 to 10 ps and lowers the limit on data transitions from
# 150 to 100 ps. The data limit is set on the clocks' data paths, so the clock networks keep the 150 ps of
# A0. Each B0 mode sources this file after the A0 mode that it tightens. Times are in ps.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition -data_path 100 [all_clocks]
