# B0 limits

# B0 raises the hold uncertainty of every clock from 5 to 10 ps and lowers the data transition limit from
# 150 to 100 ps. Each B0 mode sources this file after the A0 mode that it tightens. Times are in ps.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 100 [current_design]
