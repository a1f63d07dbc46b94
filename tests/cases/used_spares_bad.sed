# faults for a copy of the release 1.3 layout: input A of the used spare_g32_7 moves to test_mode, input A of
# the unused spare_g32_8 leaves its tie net for _02957_, and D of u_regs.read_low[8] goes back to _02955_
s/ ( spare_g32_7 A )//
s/ ( spare_g32_8 A )//
s/ ( u_regs\.read_low\\\[8\\\]\$_DFF_PP0_ D )//
s/^\( *- test_mode ( PIN test_mode )\)/\1 ( spare_g32_7 A )/
s/^\( *- _02957_\) /\1 ( spare_g32_8 A ) /
s/^\( *- _02955_\) /\1 ( u_regs.read_low\\[8\\]$_DFF_PP0_ D ) /
