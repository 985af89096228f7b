# ===========================================================================
# picture.tcl -- placement picture of a stage from its DEF
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $lef_files { read_lef $lef }
read_def $build_dir/$::env(PICTURE_STAGE)/$design.def

# The grid would hide the cells, so supplies and the strap layers stay off.
save_image -width 1000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Misc/Instances/Pins false} \
    $::env(PICTURE_FILE)
