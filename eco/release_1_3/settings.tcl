# a metal-only change keeps every mask from Via3 up
set metal_eco_layers Metal1-Metal3
