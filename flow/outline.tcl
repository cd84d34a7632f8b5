# FROZEN OUTLINE
# The outline of RTL revision r11, held from then on so that the top level's reservation and the
# power sources stay put. The core sits 20.16 um inside the die east and west and 18.90 um north
# and south, so that rows (3.78 um), sites (0.48 um) and horizontal tracks (0.42 um) all start on
# the core's corner.
set die_width 2736.48
set die_height 1712.34
set inset_x 20.16
set inset_y 18.90
