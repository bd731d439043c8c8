# ==========================================================================
# layout_picture.tcl: PNG picture of a placed or routed DEF
# ==========================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# Supply straps hide the cells below them, so only signal nets are drawn
set options [list {Nets/Power false} {Nets/Ground false} {Misc/Instances/Pins false}]
if {$::env(PICTURE_NETS) != 1} {
    lappend options {Nets/Signal false} {Nets/Clock false}
}
set arguments [list -width $::env(PICTURE_WIDTH)]
foreach option $options {
    lappend arguments -display_option $option
}
save_image {*}$arguments $::env(PICTURE_PNG)
