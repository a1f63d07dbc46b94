include = "signoff/neenah_idwt_4k_135.limits.toml"
design = "eco/release_2_1/design.json"
patience = 3

[files]
synth = "build/r21/1_synth.v"
def = "build/r21/11_eco.def"
gds = "build/r21/12_final.gds"

[frozen]
start = "build/r20/11_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 4Kp30 grade is a drop-in for release 2.0: the chip keeps its floorplan, so the outline, ports, pin positions and pin order stay those of release 2.0, while synthesis, placement, clock tree and routing are new"

# the block's own bar: a static drop within the block's share of the chip's 2.5%
[[goal]]
figure = "ir_drop_pct"
max = 1.0

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func_4k_135.sdc"]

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
names = ["apb_prdata[12]", "apb_prdata[13]", "apb_prdata[14]", "apb_prdata[15]"]
reason = "no register has a bit in 15:12, so these read bits are tied low"

[[allow]]
what = "constant_output"
names = ["vid_tdata[30]", "vid_tdata[31]", "vid_tdata[62]", "vid_tdata[63]"]
reason = "a pixel is three 10-bit samples in the low 30 bits of each half of the beat, and the top two bits of each half are tied low"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register has a bit in 15:12 or 31:28"

[decks]
extra_rules = false
