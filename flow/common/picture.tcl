# ============================================================================
# picture.tcl : PNG picture of a routed DEF
# ============================================================================
# Run by the open OpenROAD's GUI without a display (PICTURE_DEF, PICTURE_OUT,
# PICTURE_MACROS), since the router's own sessions draw nothing.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(PICTURE_MACROS) {
    read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(PICTURE_LEFS)]} {
    foreach lef $::env(PICTURE_LEFS) {
        read_lef $lef
    }
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible true
# The supply straps on M8 and M9 cover the whole die, so they are left out
# to show the lanes, SRAMs and signal routing beneath.
foreach layer {M8 V8 M9 V9 Pad} {
    gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false
# The window has no size without a display, so the die is given as the area.
set die [[[[ord::get_db] getChip] getBlock] getDieArea]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]
save_image -area $area -resolution $resolution [file normalize $::env(PICTURE_OUT)]
