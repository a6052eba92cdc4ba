# ============================================================================
# picture.tcl : ECO 1 cells beside the register port, as a PNG
# ============================================================================
# Run in the OpenROAD GUI, offscreen, since only the GUI highlights cells.

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# New cells and the counter registers, in the first highlight colour
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match eco1_* $name] || [string match *axi_errors* $name]} {
        gui::highlight_inst $name 0
        incr count
    }
}
puts "picture: $count cells of the ECO highlighted"

gui::set_display_controls "Layers/*" visible false
save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
exit
