# =============================================================================
# config.mk : OpenROAD-flow-scripts settings for gemfish_roi
# =============================================================================

export DESIGN_NAME     = gemfish_roi
export DESIGN_NICKNAME = gemfish_roi
export PLATFORM        = ihp-sg13g2

export WORK_HOME    ?= build/flow
export PLATFORM_DIR  = $(WORK_HOME)/platform/ihp-sg13g2

# Twelve threads in every tool, so that runs repeat; three cores stay free
# for the checks that run beside the flow
export NUM_CORES = 12

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_256X32 = RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_256X64 = RM_IHPSG13_1P_256x64_c2_bm_bist

# -----------------------------------------------------------------------------
# Views and corners
# -----------------------------------------------------------------------------
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_256X32).lef \
                         $(SRAM_DIR)/lef/$(SRAM_256X64).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM_256X32).gds \
                         $(SRAM_DIR)/gds/$(SRAM_256X64).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_256X32)_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/$(SRAM_256X64)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_256X32)_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/$(SRAM_256X64)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_256X32)_typ_1p20V_25C.lib \
                              $(SRAM_DIR)/lib/$(SRAM_256X64)_typ_1p20V_25C.lib

export CORNERS = slow fast

export SDC_FILE = flow/gemfish_roi.sdc

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
export VERILOG_FILES ?= rtl/gemfish_pkg.sv \
                        $(filter-out rtl/gemfish_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SYNTH_SCRIPT       = flow/synth.tcl
export SYNTH_HDL_FRONTEND = slang

# The SDC sets its periods through variables, which the stock period parser
# can't read
export ABC_CLOCK_PERIOD_IN_PS = 7140

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Core 4,693.44 x 937.44 um (9,778 sites by 248 rows), a 5:1 strip at 48%
# utilisation of the frozen RTL's 1,442,216 um2 of cells at the floorplan
# (scan flops included) and 669,653 um2 of macros, with one row and ten
# sites of margin to the die
export DIE_AREA  = 0 0 4703.04 945.0
export CORE_AREA = 4.8 3.78 4698.24 941.22

export REMOVE_ABC_BUFFERS  = 1
export POST_FLOORPLAN_TCL  = flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = flow/floorplan.tcl
export PIN_ORDER_FILE      = flow/pin_order.txt
export PDN_TCL             = flow/pdn.tcl
export POST_PDN_TCL        = flow/reserve_tracks.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Density follows the cell area: a fifth of the free margin above the
# placer's lower bound
export PLACE_DENSITY_LB_ADDON = 0.2

# Placement is driven by wire length and routability
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1

# Setup is repaired twice: on the global placement, and again on the legal
# one, where the padding has moved cells. Every repair keeps 0.4 ns in hand:
# on the first routed database sign-off read setup 0.8 ns worse than the
# estimate at global route, 12% of wire capacitance of which the platform
# copy now carries.
export SETUP_SLACK_MARGIN = 0.4
export POST_GLOBAL_PLACE_TCL  = flow/scan_stitch.tcl
export GEMFISH_CAPTURE_PLACE  = flow/capture_place.tcl
export POST_RESIZE_TCL        = flow/repair_place.tcl
export PRE_DETAIL_PLACE_TCL   = flow/legalise.tcl
export POST_DETAIL_PLACE_TCL  = flow/repair_place.tcl

# The placement optimiser after the legaliser moves padded cells in the
# updater fence against their neighbours (DPL-0011), so the legaliser has
# the last word
export ENABLE_DPO = 0

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Liberty limits fanout to 8, so leaf clusters hold at most 8 sinks. The
# trunk routes on Metal5 and TopMetal1, where 400 um of wire adds about 30 ps,
# so it is buffered every 400 um. At 100 um the 4.5 mm strip took about 40
# buffer stages, 4.7 to 6.1 ns of insertion delay and 1.4 ns of skew at the
# slow corner.
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE     = 400

# The builder is given the two port nets alone, so that it builds one tree
# for each clock, down to the registers and the clock gates' clock pins,
# and no tree behind a gate, whose registers it drives directly
# (flow/gate_clone.tcl). CTS_ARGS replaces the settings above, which are
# repeated here as flags.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
    -distance_between_buffers $(CTS_BUF_DISTANCE) \
    -sink_clustering_size $(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
    -clk_nets {clk_core clk_reg}

# The SRAM clock pins leave the builder's sinks and join the register tree
# afterwards; the SDC is read again on the built tree before timing repair,
# so that the port budgets follow the tree
export PRE_CTS_TCL            = flow/cts_pre.tcl
export POST_CTS_TCL           = flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export GEMFISH_SDC            = flow/gemfish_roi.sdc
export GEMFISH_LEGALISE       = flow/legalise.tcl
export GEMFISH_DPL_FENCE      = flow/dpl_fence.tcl
export GEMFISH_UNCHAIN        = flow/unchain.tcl
export GEMFISH_RESET_TREE     = flow/reset_tree.tcl
export GEMFISH_GATE_CLONE     = flow/gate_clone.tcl
export GEMFISH_TRUNK_SITE     = flow/trunk_site.tcl
export GEMFISH_TRUNK          = flow/trunk.tcl

# Hold is repaired to 0.1 ns, since sign-off's extraction differs from the
# flow's estimate
export HOLD_SLACK_MARGIN = 0.1

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Layers by net kind and capacity by layer. Plain filler cells go in after
# detailed routing and its antenna repair: placed before it, they left the
# repair's diodes no free site (DPL-0036).
# Rounds of twenty congestion iterations. In a trial of the clock trunk's
# fourth attempt that held the routed trunk through global routing, rounds
# of five left 71 overflows (one unit each, by the east end of u_nbr_mem_0),
# since no non-default rule was left on the trunk for the router to relax
# between rounds, and twenty ended with none after six. The flow now routes
# the trunk nets globally like any net (route_pre.tcl), which ended with no
# overflow after four. With the stock thirty, an earlier clock tree database
# was still overflowing after 150 extra iterations.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -verbose

export PRE_GLOBAL_ROUTE_TCL  = flow/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = flow/route_post.tcl
export PRE_DETAIL_ROUTE_TCL = flow/detail_route_pre.tcl
export POST_DETAIL_ROUTE_TCL = flow/detail_route_post.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# The stock antenna repair at global route would reach the clock trunk nets,
# which route_post.tcl's own repair (with a margin) leaves out (trunk.tcl)
export SKIP_ANTENNA_REPAIR = 1
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2

# No repair at global route. Its design repair took over an hour on the
# frozen RTL (about 1,000 nets a minute of 97,000), and the timing it would
# fix is repaired by the ECO stage on extracted wires instead.
export SKIP_INCREMENTAL_REPAIR = 1

# The last-gasp pass of timing repair at global route sizes every cell on
# the worst paths and takes longer than the rest of the repair
export SKIP_LAST_GASP = 1
