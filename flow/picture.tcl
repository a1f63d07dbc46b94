source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $::env(FLOW_IN)

save_image -width 1600 -display_option {Layers/Metal1 false} -display_option {Misc/Instances/Names false} $::env(FLOW_OUT)
