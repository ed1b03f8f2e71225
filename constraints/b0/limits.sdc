# B0 limits

# B0 raises the hold uncertainty of every clock from 5 to 10 ps and lowers the limit on data transitions from
# 150 to 100 ps. Each B0 mode sources this file after the A0 mode that it tightens. Times are in ps.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition -data_path 100 [all_clocks]

# Keep A0's 150 ps on the clock networks, which the ECO may not change.
# Note that the sign-off timer still holds clock buffer inputs and macro clock pins to the data limit.
set_max_transition -clock_path 150 [all_clocks]
