# Mannheim-FEC layout settings

set design mannheim_fec
set build_dir $::env(BUILD)
set_thread_count 4

foreach library [lsort [glob [file join [file dirname [info script]] .. lib *.tcl]]] {
  source $library
}

# kit views
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeregfile_64x64.lef]

# slow corner, every threshold voltage that synthesis may use
set liberty_files {}
foreach vt {RVT LVT SLVT} {
  lappend liberty_files \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_liberty_files [list \
  $platform_dir/lib/NLDM/fakeram_256x128.lib \
  $platform_dir/lib/NLDM/fakeregfile_64x64.lib]
lappend liberty_files {*}$macro_liberty_files

# fast corner, for hold from the clock tree on
# The macros have a typical view only, which serves both corners.
set fast_liberty_files {}
foreach vt {RVT LVT SLVT} {
  lappend fast_liberty_files \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
lappend fast_liberty_files {*}$macro_liberty_files
set extraction_rules $platform_dir/rcx_patterns.rules
set rc_file $platform_dir/setRC.tcl
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# floorplan
# The outline is set for 48% utilization of the placed design over the core.
# After placement the cells, repair buffers and taps took 20,181 um2 (142,921
# cells and 5,767 taps), and the macros take 22,003.5 um2 (14 x 16.72 x 84
# plus 10 x 8.36 x 28), 42,185 um2 in all, so the core needs 87,885 um2. With
# the 2.16 um margin on each side, a 3:2 die of 368.4 x 245.6 um has a core of
# 364.08 x 241.28 = 87,845 um2. The outline is fixed at RTL freeze, where the
# placed design of the frozen RTL measures 48.2% of the core.
set die_width 368.4
set die_height 245.6
set core_margin 2.16
set site asap7sc7p5t
set utilization_target 48.0
set utilization_tolerance 6.0

# macros
set data_macro fakeram_256x128
set data_macro_count 14
set syndrome_macro fakeregfile_64x64
set syndrome_macro_count 10
set syndrome_channel 8.0
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_R

# Taps 25 um apart keep every cell within the kit's 30 um of one, with margin
# for the rows that the macros shorten.
set tap_distance 25
set row_min_width 14.0

# pins, by edge
set pin_sides {
  left  {clk rst_n in_* scan_en scan_in*}
  right {out_* scan_out*}
  top   {aclk aresetn s_axi_*}
}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_avoidance 5.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set signal_top_layer M7

# power grid
set power_net VDD
set ground_net VSS
set strap_free_layers {M5 M6 M7 M8 M9}
set pin_edge_keepout 1.0
set mesh_width 1.6
set mesh_spacing 1.0
set mesh_inset 0.5
set strap_width 0.544
set macro_strap_pitch 2.09
set syndrome_strap_pitch 2.7

# scan
set scan_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$}
set scan_flop_replacement {SDFHx\1_ASAP7_75t_\2}
set scan_tie_cell TIELOx1_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_chains_core 15
set scan_core_clock clk
set scan_register_clock aclk
set scan_westward_weight 2.0
# The flow times the functional mode, whose constraints hold scan_en at 0.
set scan_enable_value 0

# placement
set place_density 0.60
set port_buffer BUFx4_ASAP7_75t_R

# The deinterleaver link's registers are held in a strip along the west edge,
# as deep as link_region_depth and link_region_margin beyond the pins' span.
set link_ports {in_*}
set link_levels 2
set link_region_depth 15.0
set link_region_margin 5.0

# clock tree
# Clock wires are priced as M5, which carries the trunks; the platform's
# average of the lower layers makes the tree look twice as slow as it routes.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_leaf_size 24
set clock_leaf_diameter 40
set clock_max_skew 25
set clock_ndr half
set core_clock clk
set register_clock aclk

# Each macro clock pin hangs on a leaf buffer of its own, lifted up the tree
# until it arrives about 50 ps before the registers that drive the macro.
set macro_clock_pins {clk rclk wclk}
set macro_clock_buffer BUFx6f_ASAP7_75t_L
set macro_clock_lead 50
set macro_clock_tolerance 8
set macro_clock_disturbance 3
set macro_delay_buffer BUFx2_ASAP7_75t_L

# After detailed routing the leads and the aclk balance are trimmed on the
# extracted wires where they stray more than 15 ps from their aims, in up to
# three rounds of routing and extraction. The wire estimates before routing
# price the long clk trunks about 35 ps slower than they extract and the short
# aclk tree about 5 ps slower.
set routed_clock_tolerance 15
set clock_trim_rounds 3

# After the trim, every pin of the clock network is brought to 85 ps at the
# slow corner on the flow's extraction, which sign-off reads about 4 ps
# slower, so that the tree needs no change when B0 tightens the data
# transitions to 100 ps. A tree buffer whose loads are slower takes the next
# size of clock_buffers. A macro clock pin further than 90 um from its leaf
# buffer gets a repeater half-way, which takes about as much delay as the
# shorter wires give back: on A0's route-10 the 115 um wire to data bank 8
# read 115.5 ps and a spacing-only or wider rule made it slower, since the
# extraction rules give each layer one width.
set clock_slew_target 85
set macro_leaf_reach 90
set macro_repeater BUFx12f_ASAP7_75t_L

# aclk is delayed at its port until its registers' mean arrival meets clk's.
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_offset_tolerance 6

# timing repair
# Hold is repaired to 10 ps: the hold-and-slew ECO raises the hold uncertainty
# from 5 to 10 ps, and extraction moves fast-corner hold by about 5 ps against
# the placement estimate.
set setup_margin 0
set hold_margin 10
set hold_buffer_percent 20

# Setup repair after placement sizes and buffers only. It swaps no pins,
# rebuilds no logic and copies no gates, so the routed netlist keeps the logic
# of the placed one.
set setup_repair_options {-skip_pin_swap -skip_gate_cloning}

# Registers behind input ports that miss setup may be clocked up to 25 ps after
# the mean arrival, inside the 30 ps that the port budgets allow, keeping 5 ps
# of setup slack on their own outputs. The smallest delay buffer adds 24 ps
# ahead of a register, so registers with less room than 20 ps are left alone.
set port_register_lag 25
set port_register_margin 5
set port_register_least_lag 20
set port_lag_buffer BUFx2_ASAP7_75t_L

# global routing
# With a flat 25% reserve the first global route overflowed only on the
# horizontal layers (M4 62 and M6 127 gcell edges), while detailed routing of
# the same guides closed at once. At 15% on both, M6 still overflowed over the
# syndrome macro row, whose obstructions leave M6 as the only horizontal layer
# across it. M6 therefore keeps 5% and M4 10%, the vertical layers 20%, and
# M2, which serves most pin access, 30%.
set route_layer_adjustments {M2 0.30 M3 0.20 M4 0.10 M5 0.20 M6 0.05 M7 0.20}

# detailed routing
set route_threads 8

# fill
# Each threshold voltage needs its own fill, which continues its implant.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
