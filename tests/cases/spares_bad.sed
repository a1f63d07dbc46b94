# faults for a copy of the grade's placed DEF: input A of spare_g04_1 leaves its tie net for test_mode,
# output X of spare_g05_10 drives test_mode too, and a flop spare_g06_11 stands on spare_g06_10
s/ ( spare_g04_1 A )//
s/^\( *- test_mode ( PIN test_mode )\)/\1 ( spare_g04_1 A ) ( spare_g05_10 X )/
/^ *- spare_g06_10 /{p;s/spare_g06_10 sg13g2_buf_2/spare_g06_11 sg13g2_dfrbpq_1/}
