set top $::env(POINTS_TOP)
set points $::env(POINTS)

# reference from the rtl, one wire for each register bit
yosys read_liberty -lib $::env(POINTS_CELL_LIB) $::env(POINTS_MACRO_LIB)
yosys read_slang --top $top --ignore-assertions {*}$::env(POINTS_SOURCES)
yosys hierarchy -top $top
yosys proc
yosys flatten -noscopeinfo
yosys opt_expr -keepdc
yosys opt_clean

# the reader writes a reset register as an asynchronous load of a constant, which expose cannot cut
yosys opt_dff -nodffe -nosdff {t:$aldff}
yosys memory_map
yosys techmap
yosys opt_clean
yosys splitnets -ports
yosys rename $top gold
yosys design -stash gold

# the netlist, with the functions of the library's cells
yosys read_liberty -ignore_miss_func $::env(POINTS_CELL_LIB)
yosys read_liberty -lib $::env(POINTS_MACRO_LIB)
yosys read_verilog $::env(POINTS_NETLIST)
yosys hierarchy -top $top
yosys flatten -noscopeinfo
yosys opt_clean
yosys splitnets -ports
yosys rename $top gate
yosys design -stash gate

yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate

# a register of the same name in both is cut: its output becomes an input, its next state an output
# a register that drives an output port is named by its port bit (apb_prdata[8] for u_regs.read_low[8]),
# and expose cuts it only because the ports of both sides were split
yosys expose -shared -evert-dff gold gate

# only the next states of the points stay outputs
set kept {}
foreach point $points {
  set pattern "w:[string map {[ ? ] ?} $point].d"
  foreach side {gold gate} {
    yosys select -assert-count 1 $side/$pattern
    lappend kept $side/$pattern
    if {[llength $kept] > 1} {
      lappend kept %u
    }
  }
}
yosys select -set kept {*}$kept
yosys delete -output gold/o:* gate/o:* %u @kept %d

# clock gates and memories are left out, so that only logic between registers remains
yosys delete gold/c:* {gold/t:$*} %d gate/c:* %u {gate/t:$*} %d
yosys opt_clean -purge gold gate

yosys miter -equiv -flatten -make_outputs gold gate miter
yosys hierarchy -top miter
yosys opt_clean -purge

# a register left here has no partner of its name, and the proof would not be combinational
yosys select -assert-none {t:$_*DFF*} {t:$_DLATCH*} %u

yosys log "points: $points"
yosys select -count i:* o:trigger %ci* %i
yosys sat -verify -prove trigger 0 -show-outputs
