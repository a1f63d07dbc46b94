include = "signoff/neenah_idwt_135_lp.limits.toml"
design = "eco/release_1_5/design.json"
patience = 3

[files]
synth = "build/r15/1_synth.v"
def = "build/r15/14_fix.def"
gds = "build/r15/15_final.gds"

[frozen]
start = "build/compact/11_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.5 is a power ECO on release 1.4's routed layout and must drop in where 1.4 stands: ports, pin positions, pin order and outline stay, and the clock tree stays so that the clock arrivals at the port registers do not move"

# the block's own bars: power 10% below release 1.4's 54.8 mW, and a static drop within the block's share of the chip's 2.5%
[[goal]]
figure = "power_mw"
max = 49.3

[[goal]]
figure = "ir_drop_pct"
max = 1.0

# the eco's size, bounded by the plan's counts with about 10% to spare, as derived in runs/power_eco_1_5.rst: 3,000 cells
# of the patch, about 450 buffers for the selects' new loads and about 300 for the repair of the data paths; released
# cells move or go only where repair resized or replaced them
[[goal]]
figure = "cells_added"
max = 4200

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "cells_moved"
max = 250

[[goal]]
figure = "nets_rerouted"
max = 9000

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func_135.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_135.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout flow"

# pclk to clk handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_snapshot.request", "u_regs.flush_request", "u_regs.event_ack"]
reason = "snapshot request, event flush request and event acknowledge, each into a sync_2ff in the core domain"

# clk to pclk handshakes and status
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_holder.ack", "u_regs.u_holder.cfg_ok", "u_regs.u_holder.cfg_seq", "u_regs.u_events.request", "u_regs.u_events.busy_level", "u_regs.u_events.running", "u_regs.u_events.u_flush_sync.q"]
reason = "snapshot acknowledge, status, event request and flush acknowledge, each into a sync_2ff in the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_snapshot.snapshot_*"]
to = ["u_regs.u_holder.cfg_*"]
reason = "the snapshot is held while its request is high, and the core captures it through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_events.flags", "u_regs.u_events.flags_seq"]
reason = "event flags are held while the event request is high, and the APB side takes them only when u_event_request_sync shows a new request"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.*"]
modes = ["func"]
reason = "asserted asynchronously and released through the core domain's reset_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.u_sync.*"]
modes = ["func"]
reason = "asserted asynchronously and released through the APB domain's reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode passes both reset ports straight to the registers, so the tester holds reset steady through shift and capture"

# structure
[[allow]]
what = "latch"
names = ["scan_cell_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain passes from one clock tree to the other"

[[allow]]
what = "constant_output"
names = ["apb_prdata[11]", "apb_prdata[12]", "apb_prdata[13]", "apb_prdata[14]", "apb_prdata[15]"]
reason = "no register has a bit in 15:11, so these read bits are tied low"

[[allow]]
what = "constant_output"
names = ["vid_tdata[30]", "vid_tdata[31]", "vid_tdata[62]", "vid_tdata[63]"]
reason = "a pixel is three 10-bit samples in the low 30 bits of each half of the beat, and the top two bits of each half are tied low"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register has a bit in 15:11 or 31:28"

[decks]
extra_rules = false
