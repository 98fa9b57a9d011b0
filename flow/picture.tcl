# ----------------------------------------------------------------------
# picture.tcl
# Picture of the block from its DEF
# ----------------------------------------------------------------------

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/$::env(SRAM_MACRO).lef
read_def $::env(DEF)

# A placed block is shown without the routing layers, a routed one
# with its signal and clock wires but without the supply grid
set display_options {}
if {$::env(SHOW_ROUTING) == 0} {
    foreach layer {M1 M2 M3 M4 M5 M6 M7 V0 V1 V2 V3 V4 V5 V6} {
        lappend display_options -display_option [list Layers/$layer false]
    }
} else {
    foreach nets {Nets/Power Nets/Ground} {
        lappend display_options -display_option [list $nets false]
    }
}
save_image -width 2400 {*}$display_options $::env(IMAGE)
