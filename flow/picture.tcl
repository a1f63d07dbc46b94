source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $::env(FLOW_IN)

set width 1600
if {[info exists ::env(FLOW_PICTURE_WIDTH)]} {
  set width $::env(FLOW_PICTURE_WIDTH)
}
save_image -width $width -display_option {Layers/Metal1 false} -display_option {Misc/Instances/Names false} $::env(FLOW_OUT)
