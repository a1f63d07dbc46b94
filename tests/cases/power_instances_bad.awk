# faults for a copy of instances.tsv: with fault=drop the line of raster entry flop u_raster.entry[3].value[17]
# is left out, and with fault=total the power of SRAM u_strip.bank[0].u_sram.u_macro is doubled in every column
BEGIN { FS = OFS = "\t"; CONVFMT = "%.17g" }
fault == "drop" && $1 == "u_raster.entry[3].value[17]$_DFF_P_" { next }
fault == "total" && $1 == "u_strip.bank[0].u_sram.u_macro" { for (column = 3; column <= 6; column++) $column = $column * 2 }
{ print }
