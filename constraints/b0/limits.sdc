# B0 limits

# B0 raises the hold uncertainty of every clock from 5 to 10 ps and lowers the limit on transitions from 150
# to 100 ps. Each B0 mode sources this file after the A0 mode that it tightens. Times are in ps.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 100 [current_design]
set_max_transition -data_path 100 [all_clocks]

# The clock networks take the same 100 ps, since the B0 limits give them no other. The ECO may not change
# the tree, so the A0 flow builds it under 85 ps.
set_max_transition -clock_path 100 [all_clocks]
