# faults for a copy of the specification's spare table: group g05 moves 20 um east, g12 is left out,
# g20 swaps its NAND and NOR gates, and g33, which the layout lacks, repeats g32 before the closing rule
/^g[0-9]+ / { group = $1 }
/^=/ && group != "" { printf "%s", extra; extra = ""; group = "" }
group == "g12" { next }
$1 == "g05" { x = $2; sub(x, sprintf("%.2f", x + 20)) }
group == "g20" { sub(/sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4/, "sg13g2_nor2_2 1 2, sg13g2_nand2_2 3 4") }
group == "g32" { line = $0; sub(/^g32 /, "g33 ", line); extra = extra line "\n" }
{ print }
