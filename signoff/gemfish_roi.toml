# ==============================================================================
# gemfish_roi.toml : sign-off configuration of the Gemfish-ROI block
# ==============================================================================

include = "signoff/gemfish_roi.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/gemfish_roi/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/gemfish_roi/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/gemfish_roi/base/6_final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/gemfish_roi.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "scan"
sdc  = ["flow/gemfish_roi.sdc"]
vars = { MODE = "scan" }
