# ------------------------------------------------------------------------------
# whewellite_rtc_full1050.toml  Sign-off of the full-size layout at 1.05 GHz
# ------------------------------------------------------------------------------

include = "signoff/whewellite_rtc_1050.limits.toml"
design  = "design_full1050.json"

# Release 1.0's RTL with every patch of eco/, synthesized at 952 ps and
# laid out afresh on release 1.0's outline
[files]
synth = "build/whewellite_rtc_full1050/synth.v"
def   = "build/whewellite_rtc_full1050/final.def"
gds   = "build/whewellite_rtc_full1050/final.gds"

# ------------------------------------------------------------------------------
# Footprint of release 1.0
# ------------------------------------------------------------------------------
[frozen]
start  = "build/whewellite_rtc/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.0's final layout; chip integration places every full-size layout in the same spot of its floorplan, so outline, ports and pin shapes and order must match, while placement, clock tree and routing are built afresh"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------
# Workload power as the speed grade's. Throughput and die area come with the
# included limits.
[[goal]]
figure = "power_mw"
max    = 41.9

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func120"
sdc  = ["constraints/grade1050/func120.sdc"]

[[mode]]
name = "func90"
sdc  = ["constraints/grade1050/func90.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grade1050/shift.sdc"]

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
from   = ["u_ingress.write_gray_q", "u_ingress.read_gray_q", "u_egress.write_gray_q", "u_egress.read_gray_q", "u_frame.begun_gray"]
reason = "registered 7-bit Gray pointers of the two FIFOs and the registered 4-bit Gray count of frames begun in the core, which steps by one, two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pixel_in.frame_number_q[0]", "u_pixel_in.commit_ack_toggle", "u_ring.commit_req_toggle", "u_ring.table_req_toggle", "u_tables.table_ack_toggle", "u_frame.core_event_toggle", "u_pixel_in.pix_event_toggle", "u_frame.numbers_lapped"]
reason = "toggles of the frame start (the lowest bit of the pixel domain's frame count), the configuration and table handshakes and the status events, and the core's level of 16 waiting frames, two-stage synchronizers"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_pix_n", "rst_ring_n"]
to     = ["u_clocks.u_core_reset_sync.g_reset.g_bit[*].stage_q", "u_clocks.u_pixel_reset_sync.g_reset.g_bit[*].stage_q", "u_clocks.u_ring_reset_sync.g_reset.g_bit[*].stage_q"]
modes  = ["func120", "func90"]
reason = "reset inputs, asserted asynchronously and released through two-stage synchronizers in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_pix_n", "rst_ring_n", "u_pixel_in.refresh_90_q"]
to     = ["u_clocks.u_pix_gfmux.select_seen0_q", "u_clocks.u_pix_gfmux.select_seen1_q"]
modes  = ["func120", "func90"]
reason = "the refresh select and its reset rule reach the glitch-free mux through one select register of each input, whose first enable stage and busy register then follow it; each first stage also feeds its own busy register, so the chain is not a plain synchronizer (review table, mux hand-over)"

[[crossing]]
scheme = "other"
from   = ["u_clocks.u_pix_gfmux.busy0_q", "u_clocks.u_pix_gfmux.busy1_q"]
to     = ["u_clocks.u_pix_gfmux.*"]
modes  = ["func120", "func90"]
reason = "each input's busy register tells the other input's first enable stage and busy register, and its second stage, which holds the enable off only where both first stages set together in a select turned back by the reset rule; a second stage that goes metastable there resolves in the half period before its gate can pass a clock; the busy crossings are held to 500 ps (review table, mux hand-over; switch run ring_pixel_reset_in_sync)"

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
to       = ["u_pixel_in.refresh_90_q", "u_pixel_in.out_delay_q", "u_pixel_in.enable_q", "u_pixel_in.fields_q", "u_pixel_out.*"]
reason   = "committed set held by the ring node until the pixel domain acknowledges; the copy is enabled by the request synchronizer"

[[crossing]]
scheme   = "qualified"
from     = ["u_pixel_in.enable_q", "u_pixel_in.fields_q"]
to       = ["u_frame.*"]
reason   = "the pixel domain takes these fields only between frames and once the core has begun every accepted frame, and holds them until the frame has left, and the core copies them when it begins a frame, on the synchronized frame-start toggle or at the frame's first pair; while a pixel reset acts in the core the copy is also taken, every cycle, as the reset clears the frame-start state, and the pixel domain may return its set to the defaults under that copy; the core uses no value so taken before the copy of the next frame start (switch run item port_values with every such copy replaced by unknown and by random values, make switch-sim-inject)"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# make DERIVATIVE=full1050 views copies the abstract and the timing views into
# views/full1050/; each committed copy must equal the one that the build writes.
[[rebuilt]]
committed = "views/full1050/whewellite_rtc.lef"
built     = "build/whewellite_rtc_full1050/handoff/whewellite_rtc.lef"

[[rebuilt]]
committed = "views/full1050/whewellite_rtc_func120_slow.lib"
built     = "build/whewellite_rtc_full1050/handoff/whewellite_rtc_func120_slow.lib"

[[rebuilt]]
committed = "views/full1050/whewellite_rtc_func120_typical.lib"
built     = "build/whewellite_rtc_full1050/handoff/whewellite_rtc_func120_typical.lib"

[[rebuilt]]
committed = "views/full1050/whewellite_rtc_func120_fast.lib"
built     = "build/whewellite_rtc_full1050/handoff/whewellite_rtc_func120_fast.lib"

[[rebuilt]]
committed = "views/full1050/whewellite_rtc_func90_slow.lib"
built     = "build/whewellite_rtc_full1050/handoff/whewellite_rtc_func90_slow.lib"

[[rebuilt]]
committed = "views/full1050/whewellite_rtc_func90_typical.lib"
built     = "build/whewellite_rtc_full1050/handoff/whewellite_rtc_func90_typical.lib"

[[rebuilt]]
committed = "views/full1050/whewellite_rtc_func90_fast.lib"
built     = "build/whewellite_rtc_full1050/handoff/whewellite_rtc_func90_fast.lib"
