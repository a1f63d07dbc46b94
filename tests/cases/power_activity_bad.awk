# faults for a copy of activity.tcl: with fault=missing the D entry of level buffer flop
# u_hsynth.u_lanes.gen_level_buffer[2].u_buffer.sample[5] is left out, and with fault=garbled its CLK entry loses
# the closing brace of its value
fault == "missing" && index($0, "gen_level_buffer\\[2\\].u_buffer.sample\\[5\\]\\$_DFF_P_.D)\"") { next }
fault == "garbled" && index($0, "gen_level_buffer\\[2\\].u_buffer.sample\\[5\\]\\$_DFF_P_.CLK)\"") { sub(/}$/, "") }
{ print }
