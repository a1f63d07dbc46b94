# stand-in for the release 1.3 layout until it is routed: the netlist of the release 1.2 layout with the
# connections of the metal change, spare_g32_7 inverting _02957_ onto eco13_id_select and spare_g32_6 taking
# _02955_ and eco13_id_select onto eco13_read_low_8, which drives D of u_regs.read_low[8]; the wiring is left as it was
function cut(text, piece,    at) {
    while ((at = index(text, piece)) > 0)
        text = substr(text, 1, at - 1) substr(text, at + length(piece))
    return text
}

BEGIN { flop_d = " ( u_regs.read_low\\[8\\]$_DFF_PP0_ D )" }

/^NETS [0-9]+ ;/ { $2 += 2 }

{
    $0 = cut($0, " ( spare_g32_7 A )")
    $0 = cut($0, " ( spare_g32_6 A )")
    $0 = cut($0, " ( spare_g32_6 B )")
    $0 = cut($0, flop_d)
}

$1 == "-" && $2 == "_02957_" { sub(/_02957_/, "& ( spare_g32_7 A )") }
$1 == "-" && $2 == "_02955_" { sub(/_02955_/, "& ( spare_g32_6 A )") }

/^END NETS/ {
    print "    - eco13_id_select ( spare_g32_7 Y ) ( spare_g32_6 B ) + USE SIGNAL ;"
    print "    - eco13_read_low_8 ( spare_g32_6 X )" flop_d " + USE SIGNAL ;"
}

{ print }
