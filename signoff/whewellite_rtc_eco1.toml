# ------------------------------------------------------------------------------
# whewellite_rtc_eco1.toml  Sign-off of the pixel clock mux ECO
# ------------------------------------------------------------------------------

include = "signoff/whewellite_rtc.limits.toml"
design  = "eco/design_eco1.json"

# The patched RTL is synthesized again as the reference of equivalence; the
# layout is the release's final database with the ECO applied.
[files]
synth = "build/whewellite_rtc_eco1/synth.v"
def   = "build/whewellite_rtc_eco1/final.def"
gds   = "build/whewellite_rtc_eco1/final.gds"

# ------------------------------------------------------------------------------
# Frozen against the release
# ------------------------------------------------------------------------------
# Ports, pins, outline, placement and clock tree stay as the release left
# them, but for the cells of the two pixel clock paths up to the mux output.
[frozen]
start  = "build/whewellite_rtc/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # test selects: the AO22 of each is replaced by a NAND2 of its name, fed by two new NAND2
    "u_clocks.u_pix120_tmux.u_select", "u_clocks.u_pix120_tmux.u_pass", "u_clocks.u_pix120_tmux.u_test",
    "u_clocks.u_pix90_tmux.u_select", "u_clocks.u_pix90_tmux.u_pass", "u_clocks.u_pix90_tmux.u_test",
    # clock gates and combine: two ICG and the OR2 become three NAND2
    "u_clocks.u_pix_gfmux.u_gate0.u_icg", "u_clocks.u_pix_gfmux.u_gate1.u_icg",
    "u_clocks.u_pix_gfmux.u_gate0", "u_clocks.u_pix_gfmux.u_gate1", "u_clocks.u_pix_gfmux.u_combine",
    # gate enables: the inverter of enable0_q and the tie of the unused test enable go; the NAND2
    # that takes the inverter's part (u_pix_gfmux.u_pass0) is new logic and needs no entry
    "_051278_", "u_clocks.u_pix_gfmux.u_gate1.u_icg_3794",
]
reason = "release 1.0's final layout; the ECO replaces the cells of the two pixel clock paths up to the glitch-free mux output by matched NAND2 stages, and changes nothing else"

# ------------------------------------------------------------------------------
# ECO plan
# ------------------------------------------------------------------------------
# Seven NAND2 cells are added, three take the place and name of the two AO22
# test selects and the OR2 combine, and the two clock gates, the gate
# enable's inverter and a tie cell are removed. No standing cell moves. The
# 19 nets whose pins change are routed again (those of the cells replaced
# under their names included); the count allows the net of the removed tie
# cell and two neighbours whose tracks the detailed router takes.
[[goal]]
figure = "cells_added"
max    = 7

[[goal]]
figure = "cells_removed"
max    = 4

[[goal]]
figure = "cells_resized"
max    = 3

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 22

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func120"
sdc  = ["constraints/func120.sdc"]

[[mode]]
name = "func90"
sdc  = ["constraints/func90.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ------------------------------------------------------------------------------
# The scan ports carry half a scan_clk period in shift mode, as the interface
# specification gives them; in the functional modes scan_out is driven by the
# last register of a chain and is held to half a pixel or core period too.
[[timing.port]]
name       = "scan_*"
modes      = ["func120", "func90"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# ------------------------------------------------------------------------------
# Power workload
# ------------------------------------------------------------------------------
# The power run keeps the ring clock at its own period through the table load,
# and the window covers the frames alone.
[power]
workload = "test=workload +ring_fast_ps=20000"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# ------------------------------------------------------------------------------
# Scan, added in layout
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; scan_out is tied low in the RTL"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["axi_arid", "axi_arsize", "axi_arburst", "axi_awid", "axi_awlen", "axi_awsize", "axi_awburst", "axi_wstrb", "axi_wlast"]
reason = "fixed by the block's AXI profile: ID 0, 16-byte beats, INCR bursts, single-beat writes with all strobes (interface specification, AXI4 master)"

[[allow]]
what   = "unread_input"
names  = ["axi_rid", "axi_bid"]
reason = "every request uses ID 0 and responses return in order, so the response IDs carry nothing"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.write_gray_q", "u_ingress.read_gray_q", "u_egress.write_gray_q", "u_egress.read_gray_q"]
reason = "registered 7-bit Gray pointers of the two FIFOs, two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pixel_in.frame_toggle", "u_pixel_in.commit_ack_toggle", "u_ring.commit_req_toggle", "u_ring.table_req_toggle", "u_tables.table_ack_toggle", "u_frame.core_event_toggle", "u_pixel_in.pix_event_toggle"]
reason = "toggles of the frame start, the configuration and table handshakes and the status events, two-stage synchronizers"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_pix_n", "rst_ring_n"]
to     = ["u_clocks.u_core_reset_sync.g_reset.g_bit[*].stage_q", "u_clocks.u_pixel_reset_sync.g_reset.g_bit[*].stage_q", "u_clocks.u_ring_reset_sync.g_reset.g_bit[*].stage_q"]
modes  = ["func120", "func90"]
reason = "reset inputs, asserted asynchronously and released through two-stage synchronizers in each domain"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_pix_n", "rst_ring_n"]
to     = ["u_clocks.u_pix_gfmux.enable0_sync_q", "u_clocks.u_pix_gfmux.enable1_sync_q"]
modes  = ["func120", "func90"]
reason = "the refresh select's reset rule steers the glitch-free mux to the 120 Hz input through its own enable synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_ring_n"]
to     = ["u_ring.*"]
modes  = ["func120", "func90"]
reason = "assertion of the ring reset reaches the ring registers through the reset synchronizer's asynchronous clear; release is synchronized"

[[crossing]]
scheme   = "qualified"
from     = ["u_ring.table_data", "u_ring.table_addr", "u_ring.table_colour"]
to       = ["u_tables.*"]
reason   = "table word held by the ring node from its request toggle until the acknowledge; the write enable follows the request synchronizer"

[[crossing]]
scheme   = "qualified"
from     = ["u_ring.commit_config"]
to       = ["u_pixel_in.pix_config", "u_pixel_out.*"]
reason   = "committed set held by the ring node until the pixel domain acknowledges; the copy is enabled by the request synchronizer"

[[crossing]]
scheme   = "qualified"
from     = ["u_pixel_in.pix_config"]
to       = ["u_frame.*"]
reason   = "the pixel domain holds its set from between frames until the frame has left, and the core copies it on the synchronized frame-start toggle; while a pixel reset acts in the core the copy is also taken, every cycle, as the reset clears the frame-start state, and the pixel domain may return its set to the defaults under that copy; the core uses no value so taken before the copy of the next frame start (switch run item port_values with every such copy replaced by unknown and by random values, make switch-sim-inject)"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# make ECO=eco1 views copies the abstract and the timing views into
# views/eco1/; each committed copy must equal the one that the build writes.
[[rebuilt]]
committed = "views/eco1/whewellite_rtc.lef"
built     = "build/whewellite_rtc_eco1/handoff/whewellite_rtc.lef"

[[rebuilt]]
committed = "views/eco1/whewellite_rtc_func120_slow.lib"
built     = "build/whewellite_rtc_eco1/handoff/whewellite_rtc_func120_slow.lib"

[[rebuilt]]
committed = "views/eco1/whewellite_rtc_func120_typical.lib"
built     = "build/whewellite_rtc_eco1/handoff/whewellite_rtc_func120_typical.lib"

[[rebuilt]]
committed = "views/eco1/whewellite_rtc_func120_fast.lib"
built     = "build/whewellite_rtc_eco1/handoff/whewellite_rtc_func120_fast.lib"

[[rebuilt]]
committed = "views/eco1/whewellite_rtc_func90_slow.lib"
built     = "build/whewellite_rtc_eco1/handoff/whewellite_rtc_func90_slow.lib"

[[rebuilt]]
committed = "views/eco1/whewellite_rtc_func90_typical.lib"
built     = "build/whewellite_rtc_eco1/handoff/whewellite_rtc_func90_typical.lib"

[[rebuilt]]
committed = "views/eco1/whewellite_rtc_func90_fast.lib"
built     = "build/whewellite_rtc_eco1/handoff/whewellite_rtc_func90_fast.lib"
