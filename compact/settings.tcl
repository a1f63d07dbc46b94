# compact outline of the 135 MHz grade (release 1.4): the grade's settings, then the ones that differ
source grade/settings.tcl

# floorplan
set target_utilization 0.70

# The line-memory column stands on the south edge of the core rather than centred. Centred, it splits hsynth into
# rows north and south of it and the lanes reach the align stage under the column, which cost 0.5 mW of wire.
set linemem_south_share 0.0

# spare gates: about one group for each 300 um square of the compact rows
set spare_groups 18
