# ------------------------------------------------------------------------------
# csd_decoder_eco1_ant.toml    Sign-off configuration of release 1.1 with antenna diodes
# ------------------------------------------------------------------------------

include  = "signoff/csd_decoder_eco1.limits.toml"
design   = "build/eco1/src/design.json"

# Every tool's time-out is doubled for a flat block of over 50,000 cells.
patience = 2

# The netlist for equivalence is the patched RTL synthesized as the release
# was.
[files]
synth = "build/flow/results/ihp-sg13g2/csd_decoder/eco1/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/csd_decoder/eco1_ant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/csd_decoder/eco1_ant/6_final_fill.gds"

# The GDS carries the fill stage's shapes, and drc runs the kit's density
# rules on it.
[decks]
density = true

# ------------------------------------------------------------------------------
# Frozen release
# ------------------------------------------------------------------------------

# Release 1.1's signed-off database is the start. Diodes are added beside
# the SRAM inputs, and only they, the fill cells and the wires of the nets
# they join may change. The supply grid on the top metals is held.
[frozen]
start  = "build/flow/results/ihp-sg13g2/csd_decoder/eco1/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "antenna diodes beside the SRAM inputs of release 1.1"

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The change routes the 850 protected nets again, and the clock nets that
# carry a non-default rule, about 760 nets in all, since some protected nets
# meet several SRAMs. The router moves about 20 neighbours beside them.
# Diodes and fill cells are not counted as cells.
[[goal]]
figure = "nets_rerouted"
max    = 800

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
