# The outline of the first signed-off top, 2,473.92 x 1,954.26 um (1.27:1),
# which the floorplan check must refuse
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
[ord::get_db_block] setDieArea [odb::Rect 0 0 [expr {round(2473.92 * $dbu)}] [expr {round(1954.26 * $dbu)}]]
