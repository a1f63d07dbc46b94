include = "signoff/neenah_idwt.limits.toml"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/1_synth.v"
def = "build/eco/13_eco.def"
gds = "build/eco/14_final.gds"

# release 1.0's layout is kept but for the patch's own cells
[frozen]
start = "build/flow/11_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is a functional eco on the released layout: the gates that it leaves without a load are removed and its five new registers join existing clock leaves"
except = [
  # released cone of u_regs.u_holder.ack, dead once it takes its patched cone
  "_18959_", "_34895_",
  # released cone of u_regs.u_holder.u_capture_gate.u_cell, dead once it takes its patched cone
  "_19839_", "_19840_",
  # released cone of u_regs.read_low[3], dead once it takes its patched cone
  "_20228_",
  # released cone of u_regs.read_low[8], dead once it takes its patched cone
  "_20234_", "_20235_",
  # released cone of u_regs.read_low[9], dead once it takes its patched cone
  "_20236_",
  # released cone of u_regs.u_events.flags[0], dead once it takes its patched cone
  "_33674_", "_33675_",
  # released cone of u_regs.u_events.flags[1], dead once it takes its patched cone
  "_33676_", "_33677_",
  # released cone of u_regs.u_events.flags[2], dead once it takes its patched cone
  "_33678_", "_33679_",
  # released cone of u_regs.u_events.flags[3], dead once it takes its patched cone
  "_33680_", "_33681_",
  # released cone of u_regs.u_events.request, dead once it takes its patched cone
  "_34838_", "_34839_",
  # released cone of u_regs.u_events.flags_seq, dead once it takes its patched cone
  "_34877_", "_34878_",
  # released cone of u_regs.u_holder.cfg_ok, dead once it takes its patched cone
  "_34911_",
  # released cone of u_regs.irq, dead once it takes its patched cone
  "_34930_", "_34931_", "_34932_",
  # new registers of release 1.1 on existing clock leaves
  "u_raster.frame_start$_DFF_PP0_", "u_regs.irq_enable[3]$_DFFE_PP0P_", "u_regs.irq_status[3]$_DFF_PP0_",
  "u_regs.u_events.flags[4]$_DFFE_PP_", "u_regs.u_events.held[4]$_DFF_PP0_",
]

# bounds from the eco plan in runs/eco_release_1_1.rst
[[goal]]
figure = "cells_added"
max = 140

[[goal]]
figure = "cells_removed"
max = 30

[[goal]]
figure = "nets_rerouted"
max = 350
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
