# Hand-off settings

# These stay out of setup.tcl, whose content every flow stamp hashes, so that
# the hand-off leaves the routed stages untouched.
source [file join [file dirname [info script]] setup.tcl]

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# typical corner, for the timing views only
set typical_liberty_files {}
foreach vt {RVT LVT SLVT} {
  lappend typical_liberty_files \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
lappend typical_liberty_files {*}$macro_liberty_files

set corner_liberty_files [dict create \
  ss $liberty_files \
  tt $typical_liberty_files \
  ff $fast_liberty_files]

# abstract
# Layers up to the top signal layer are covered whole. Above it the supply
# mesh is given shape by shape, so that the chip can route between the straps.
set abstract_covered_top $signal_top_layer
