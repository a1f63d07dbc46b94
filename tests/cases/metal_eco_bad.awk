# a released via of the ID select net dropped, and the new data net moved up to Metal4
$1 == "-" { net = $2; dropped = 0 }
net == "_02957_" && !dropped && $1 == "NEW" && $NF ~ /^Via1_/ { dropped = 1; next }
net == "eco13_read_low_8" && $1 == "+" && $2 == "ROUTED" { sub(/ROUTED Metal[123] /, "ROUTED Metal4 ") }
{ print }
