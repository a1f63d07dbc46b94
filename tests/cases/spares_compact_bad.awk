# faults for a copy of the specification's compact spare table: group g05 moves 20 um east, g12 is left out,
# g14 swaps its NAND and NOR gates, and g19, which the layout lacks, repeats g18 before the closing rule
/^\.\. spare table, written by flow\/spare_table.py from the compact layout$/ { inside = 1 }
/^\.\. end of the compact spare table$/ { inside = 0 }
inside && /^g[0-9]+ / { group = $1 }
inside && /^=/ && group != "" { printf "%s", extra; extra = ""; group = "" }
inside && group == "g12" { next }
inside && $1 == "g05" { x = $2; sub(x, sprintf("%.2f", x + 20)) }
inside && group == "g14" { sub(/sg13g2_nand2_2 1 2, sg13g2_nor2_2 3 4/, "sg13g2_nor2_2 1 2, sg13g2_nand2_2 3 4") }
inside && group == "g18" { line = $0; sub(/^g18 /, "g19 ", line); extra = extra line "\n" }
{ print }
