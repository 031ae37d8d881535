# ----------------------------------------------------------------------------
# global_place.tcl    Top global placement and pin assignment
# ----------------------------------------------------------------------------

source flow/common/load.tcl
source flow/sampler/settings.tcl

read_corners $top_macros
read_liberty -corner slow $::env(LANE_LIB_SLOW)
read_liberty -corner fast $::env(LANE_LIB_FAST)
open_stage 2_3_pdn $top_sdc
source flow/kit/layer_rc.tcl
source flow/kit/corner_rc.tcl
scale_corner_rc flow/kit/layer_rc.tcl
routing_layers top

# The pins wait on their edges from the floorplan. One timing-driven pass
# places the cells, then each pin moves along its edge to its logic, which
# saves a second full pass.
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

source flow/sampler/pins.tcl
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

# Buffers from the resizer need their supply pins joined
global_connect

save_stage 3_1_global
