# Release 3.1, the repair of release 3.0 on the same outline: the copy that make writes from eco/, v3/
# and v31/
include = "signoff/dolerite_dpd_v3.limits.toml"
design = "$v31_src/design.json"
# About 90,000 cells with fill and a DRC over a fifth of the 10 um windows: every tool gets three times its time
patience = 3

[vars]
v31_src = "build/v31/src"
layout_def = "build/v31/flow/final.def"

[files]
synth = "build/v31/flow/1_synth.v"
def = "$layout_def"
gds = "build/v31/flow/final.gds"

# The block takes 2.0% of the rail's 3% of static drop, and leaves 1.0% to the chip's grid up to
# the feed points (specification, Power grid)
[[goal]]
figure = "ir_drop_pct"
max = 2.0

# Placed cells of the design with the spares (specification, Size)
[[goal]]
figure = "placed_cells"
max = 93000

# Die area of the outline fixed at release 3.0's RTL freeze, 433.78 x 123.93 um (specification,
# Floorplan of release 3.0)
[[goal]]
figure = "die_area_um2"
max = 53759

# A raw decode of CTRL[9] at the pending bits (the design review, DR-26 and DR-29): the swap run's
# discards during the update must catch it
[[fault]]
name = "raw_discard_decode"
build = "make v31-source V31_FAULT=tests/cases/v3_raw_discard.patch"
fails = "bench"

# Mutant 15 of release 3.0's draw (the Q divider's step counter stuck) survives the top-level bench,
# because that divider's done is not used; the divider's unit bench must catch it
[[fault]]
patch = "tests/cases/divider_steps_stuck.patch"
command = "make unit-divider"
says = "UNIT FAIL divider"

[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

# Seven-layer stack from scripts/stack_setup.tcl
[platform]
lef = [
  "build/stack/asap7_tech_1x_201209.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[corner]]
name = "SS"
rcx = "build/stack/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/stack/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/stack/rcx_patterns.rules"

# Memories, with the project's own models
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.v"]

# Port drivers and loads, and the shift mode's budgets at 30% of its period
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Supply feed points on the M7 straps, one of each net every 40 um in x on three rows 40 um apart,
# so that every point of the core lies within 22 um of a row. The straps stand every 10 um, VDD at
# x = 10 + 10k and VSS at x = 15 + 10k, and each fed strap is a bundle of three, 1.28 um apart,
# centred on its feed points.
[power]
sources.VDD = [
  ["M7", 10.0, 22.0], ["M7", 50.0, 22.0], ["M7", 90.0, 22.0], ["M7", 130.0, 22.0], ["M7", 170.0, 22.0], ["M7", 210.0, 22.0], ["M7", 250.0, 22.0], ["M7", 290.0, 22.0], ["M7", 330.0, 22.0], ["M7", 370.0, 22.0], ["M7", 410.0, 22.0],
  ["M7", 10.0, 62.0], ["M7", 50.0, 62.0], ["M7", 90.0, 62.0], ["M7", 130.0, 62.0], ["M7", 170.0, 62.0], ["M7", 210.0, 62.0], ["M7", 250.0, 62.0], ["M7", 290.0, 62.0], ["M7", 330.0, 62.0], ["M7", 370.0, 62.0], ["M7", 410.0, 62.0],
  ["M7", 10.0, 102.0], ["M7", 50.0, 102.0], ["M7", 90.0, 102.0], ["M7", 130.0, 102.0], ["M7", 170.0, 102.0], ["M7", 210.0, 102.0], ["M7", 250.0, 102.0], ["M7", 290.0, 102.0], ["M7", 330.0, 102.0], ["M7", 370.0, 102.0], ["M7", 410.0, 102.0],
]
sources.VSS = [
  ["M7", 15.0, 22.0], ["M7", 55.0, 22.0], ["M7", 95.0, 22.0], ["M7", 135.0, 22.0], ["M7", 175.0, 22.0], ["M7", 215.0, 22.0], ["M7", 255.0, 22.0], ["M7", 295.0, 22.0], ["M7", 335.0, 22.0], ["M7", 375.0, 22.0], ["M7", 415.0, 22.0],
  ["M7", 15.0, 62.0], ["M7", 55.0, 62.0], ["M7", 95.0, 62.0], ["M7", 135.0, 62.0], ["M7", 175.0, 62.0], ["M7", 215.0, 62.0], ["M7", 255.0, 62.0], ["M7", 295.0, 62.0], ["M7", 335.0, 62.0], ["M7", 375.0, 62.0], ["M7", 415.0, 62.0],
  ["M7", 15.0, 102.0], ["M7", 55.0, 102.0], ["M7", 95.0, 102.0], ["M7", 135.0, 102.0], ["M7", 175.0, 102.0], ["M7", 215.0, 102.0], ["M7", 255.0, 102.0], ["M7", 295.0, 102.0], ["M7", 335.0, 102.0], ["M7", 375.0, 102.0], ["M7", 415.0, 102.0],
]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, and the chains are stitched after the first global placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "obs_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset pin enters its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.req", "u_cfg_sync.ack", "u_cfg_sync.event_req", "u_cfg_sync.event_ack"]
reason = "four-phase request and acknowledge lines between apb_clk and core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.core_down_flag", "u_cfg_sync.core_down_echo"]
reason = "core reset flag and its echo, which hold each end of the handshakes until both are idle"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset_sync.rst_n_out"]
reason = "the APB domain's reset, carried into the core so that the core end of each handshake waits for it, and so that the handshakes are cleared only when both sides are in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.status_busy", "u_cfg_sync.status_update_ready", "u_tap_tables.tt_init_done"]
reason = "core status levels read in the APB STATUS register; busy and update-ready follow the core only while no event waits, and otherwise change in the edge that completes a delivery"

[[crossing]]
scheme = "synchroniser"
from = ["u_obs_fifo.write_gray", "u_obs_fifo.write_idle", "u_obs_fifo.link_request"]
reason = "observation FIFO write pointer in Gray code, and the link lines that empty both ends after either reset"

[[crossing]]
scheme = "qualified"
from = ["u_obs_fifo.entry"]
reason = "FIFO entries, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.regs_req_kind", "u_apb_regs.regs_req_index", "u_apb_regs.regs_req_data"]
reason = "request payload, held stable while req is high and taken by the core only behind its synchronizer"

[[crossing]]
scheme = "qualified"
from = [
  "u_cfg_sync.ack_error", "u_cfg_sync.sync_ev_flags", "u_cfg_sync.sync_ev_error_code", "u_cfg_sync.sync_ev_lag",
  "u_cfg_sync.sync_ev_phase", "u_cfg_sync.sync_ev_gain", "u_cfg_sync.sync_ev_peak",
]
reason = "acknowledge error, written with ack, and the event's flags and results, written before its request rises; none changes, also through a reset of either side, until the APB end has taken them behind the matching synchroniser"

# Pad bits of the observation lanes
[[allow]]
what = "unread_input"
names = ["obs_tdata[0]", "obs_tdata[1]", "obs_tdata[16]", "obs_tdata[17]"]
reason = "the two low bits of each 16-bit observation lane pad the 14-bit sample and carry no data"

# Byte offset of the APB address
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within a word is ignored, as the interface specification states"
