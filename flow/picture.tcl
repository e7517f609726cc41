# ============================================================================
# picture.tcl : image of a placed or routed level
# ============================================================================

set platform $env(FLOW_HOME)/platforms/asap7
set build    $env(BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
read_def $build/$env(STAGE).def

# Supply wires hide the cells, so only cells, macros, pins and signal wires
# are drawn.
save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build/$env(IMAGE)
