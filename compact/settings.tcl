# compact outline of the 135 MHz grade (release 1.4): the grade's settings, then the ones that differ
source grade/settings.tcl

# floorplan
set target_utilization 0.70

# spare gates: about one group for each 300 um square of the compact rows
set spare_groups 18
