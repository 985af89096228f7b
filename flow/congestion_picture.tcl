# ===========================================================================
# congestion_picture.tcl -- global-route congestion map of the clocked design
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

read_lef $tech_lef
foreach lef $lef_files { read_lef $lef }
read_def $build_dir/cts/$design.def

# The same layers and reserve as the route stage
set_routing_layers -signal $routing_layers -clock $routing_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

save_image -width 1000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $::env(PICTURE_FILE)
