Routing and hold at the macro inputs
====================================

The routing stage runs global route with capacity cut by 0.65 on Metal2, 0.5
on Metal3 and 0.15 from Metal4 to TopMetal1, on the tracks of 0.48 um and
0.42 um that the floorplan makes. It stops on overflow. The first route had
none::

    [INFO GRT-9010] 22 gcell edges exceed the adjusted capacity by 22 tracks; all have free tracks.

The edges over the cut capacity lie at the pin edges of the macros, where
A_DIN and A_DOUT wires meet their capture and write registers (strip bank 0
at y = 310 to 331 um, line-memory bank 0 at y = 547 to 569 um). They have
free tracks on the uncut layer, so the map needed no mending. Antenna
repair, fillers without decap and detailed routing then finished clean in
22 s::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Hold after extraction
---------------------

The first final report read -0.651 ns of hold at the slow corner. Its paths
carried pin loads only, because the extraction had not been handed to the
timer (STA-9772). With that mended, nine strip inputs missed hold by up to
0.097 ns::

    slow | u_strip.bank[1].u_queue.data_0[45]$_DFF_P_ | u_strip.bank[1].u_sram.u_macro | -0.097
    fast | u_strip.bank[2].u_queue.data_0[40]$_DFF_P_ | u_strip.bank[2].u_sram.u_macro | -0.030

The placement estimate had given these wires less delay than the route.
The routing stage now repairs setup and hold on the global routes, with the
same two margins as the clock tree stage, before antenna repair and detailed
routing.

=================== =============== ===============
extracted, ns       repaired before repaired at
                    routing only    global route too
=================== =============== ===============
setup, slow         +1.079          +1.226
hold, slow          -0.097          +0.132
hold, fast          -0.051          +0.016
hold cells added    943             943 + 427
=================== =============== ===============

Shift mode
----------

The first sign-off run failed hold in shift mode on 30 endpoints, the
snapshot registers that cross from pclk into the core's configuration::

    fail hold/shift/slow_1p08V_125C: -0.8847 ns (at least 0), u_regs.u_snapshot.snapshot_width[1]$_DFF_P_/Q to u_regs.u_holder.cfg_width[1]$_DFF_PP0_/D; 30 of 18657 endpoints miss, by 25.89 ns in all

In shift both clocks are one tester clock, so these crossings get a hold
check that the functional constraints waive, and the pclk tree (0.78 ns)
launches 1.4 ns ahead of the clk tree (2.18 ns). The flow had repaired hold
in the functional constraints only. A session in shift mode now follows the
clock tree stage and repairs hold there with a margin of 0.1 ns, which took
411 cells. The same run also found 70 ports without a buffer, so the
detailed placement step now runs ``buffer_ports``, and one unbuffered net of
1.1 mm with a slew of 2.67 ns (limit 2.51), so ``repair_design`` with 20%
margins runs after the tree and again on the global routes.

Not checked: crosstalk, which no limit asks for.
