read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] { read_lef $lef }
read_def $env(DEF)

# about 2.5 pixels a micron, at least 800 across
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
# supply straps cover the whole die, so they are left out of the picture
save_image -width [expr {int(max(800, 2.5 * $width))}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(IMAGE)
