# ============================================================================
# image.tcl  Layout picture of a stage from its DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_FLAVOURS) {
    set tag [dict get {RVT R LVT L SLVT SL} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, macros and pins; the supply straps would hide the cells
save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_PNG)
