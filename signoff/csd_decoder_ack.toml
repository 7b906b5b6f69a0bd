# ------------------------------------------------------------------------------
# csd_decoder_ack.toml    Sign-off configuration of release 1.3
# ------------------------------------------------------------------------------

# Release 1.3 is held to release 1.2's limits.
include  = "signoff/csd_decoder_lp.limits.toml"
design   = "build/ack/src/design.json"

# Every tool's time-out is doubled for a flat block of over 50,000 cells.
patience = 2

[files]
synth = "build/flow_ack/results/ihp-sg13g2/csd_decoder/ack/1_2_yosys.v"
odb   = "build/flow_ack/results/ihp-sg13g2/csd_decoder/ack/6_final.odb"
gds   = "build/flow_ack/results/ihp-sg13g2/csd_decoder/ack/6_final_fill.gds"

# The GDS carries the fill stage's shapes, and drc runs the kit's density
# rules on it.
[decks]
density = true

# ------------------------------------------------------------------------------
# Frozen interface
# ------------------------------------------------------------------------------

# Release 1.3 is laid out anew on an outline sized for 52%, so pins and taps
# move with the edges. Chip integration keeps release 1.2's ports and the
# order of the pins along each edge.
[frozen]
start  = "build/flow/results/ihp-sg13g2/csd_decoder/lp/6_final.odb"
keep   = ["ports", "pin_order"]
reason = "all-layer revision on a smaller outline with release 1.2's ports and pin order"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Release 1.2's register file and arbiter, with release 1.3's bench. The
# window write probes must fail on them.
[[fault]]
name  = "release_1_2_window_write"
build = "make ack_sources ACK_PATCHES='eco/low_power.patch eco/window_write_bench.patch'"
fails = "bench"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/csd_decoder.sdc"]

[[mode]]
name = "scan"
sdc  = ["flow/csd_decoder.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Register requests reach clk through u_req_sync, acknowledges and the main
# side's alive flag return to ring_clk through u_ack_sync and u_alive_sync.
[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request", "u_bridge.acknowledge", "u_bridge.main_alive"]
reason = "request and acknowledge handshake of the register crossing"

# The request's address, data and sequence bit stay still while the request
# is up, and the reply while the acknowledge is up. Synthesis names the held
# registers after the ports they drive (access_*).
[[crossing]]
scheme = "qualified"
from   = ["u_ring.access_write", "u_ring.access_addr", "u_ring.access_wdata", "u_bridge.req_sequence",
          "u_bridge.reply_sequence", "u_bridge.reply_error", "u_bridge.access_rdata"]
reason = "held request and reply registers, sampled only after the synchronized handshake"

# Both resets assert asynchronously and release through csd_reset_sync.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, synchronized release"

# In test_mode the reset synchronizers are bypassed, so the resets reach the
# flip-flops directly while the clocks shift.
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["scan"]
reason = "reset synchronizers bypassed in test_mode; resets are held inactive during shift"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The window is the overlap of a decode with the next frame's transforms,
# which the workload run prints.
[power]
workload = "test=workload"
from_ns  = "overlap_start_ns"
to_ns    = "overlap_end_ns"
