read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] { read_lef $lef }
read_def $env(DEF)

# about 2.5 pixels a micron, at least 800 across, unless a width is given
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set pixels [expr {int(max(800, 2.5 * $width))}]
if {[info exists env(IMAGE_WIDTH)]} { set pixels $env(IMAGE_WIDTH) }
# supply straps cover the whole die, so they are left out of the picture
save_image -width $pixels \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(IMAGE)
