# -----------------------------------------------------------------------------
# cts.mk    Clock subtree and repair settings of the low-power revision
# -----------------------------------------------------------------------------

# Trunk, taps, branch groups and their drivers' places are release 1.1's. The
# subtrees below the branch drivers are built by the trunk hook.
export PRE_CTS_TCL            = $(LP_DIR)/clock_trunk.tcl
export POST_CTS_TCL           = $(LP_DIR)/clock_balance.tcl

# Subtree buffers, each with the largest load in pF that it drives. An eighth
# of the cell's Liberty limit keeps its slew near 0.26 ns at the slow corner.
export CLOCK_SUBTREE_CELLS    = sg13g2_buf_2 0.075 sg13g2_buf_4 0.15 sg13g2_buf_8 0.30 sg13g2_buf_16 0.60

# Above this load in pF a clock gate drives its branch through a buffer. It
# gives sg13g2_slgcp_1 the same 0.26 ns slew at the slow corner. A gate that
# drove 0.038 pF itself made its branch 0.06 ns later than with a buffer.
export CLOCK_GATE_LOAD        = 0.0375

# Clock wire capacitance in pF/um for the sizing, Metal4 at the slow corner
export CLOCK_WIRE_CAP         = 1.8e-4

# Branch balance on clock wires estimated in kohm and pF per um
export CLOCK_BALANCE_WIRE_RC  = 4.5e-4 2.0e-4

# ring_clk's tree from the tree builder
export CTS_BUF_LIST           = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUFFER        = sg13g2_buf_8
export CTS_SINK_BUFFER        = sg13g2_buf_2

# Long wires are buffered after the tree only beyond 1 mm. Run full-2 set
# 500 um against placement estimates that missed detours through the bridge.
# The global route estimate, fitted to extraction since, sees those detours
# and reads long nets high, so the repair at global route takes the rest.
export MAX_WIRE_LENGTH        = 1000
