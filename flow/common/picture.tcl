# Layout picture from a DEF

source $::env(FLOW_ROOT)/flow/common/kit.tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs $::env(PICTURE_LEFS)] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Show cells, macros and pins without the power grid
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
