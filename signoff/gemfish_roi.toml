# ==============================================================================
# gemfish_roi.toml : sign-off configuration of the Gemfish-ROI block
# ==============================================================================

include = "signoff/gemfish_roi.limits.toml"
design  = "design.json"
patience = 4

# Another build tree can be judged with -D results=FOLDER
[vars]
results = "build/flow/results/ihp-sg13g2/gemfish_roi/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------
# Every run judges the rule set that a release judges, so that a run of the
# block never passes on fewer rules than its release.
[decks]
extra_rules = false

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

[[mode]]
name = "scan"
sdc  = ["flow/gemfish_roi.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# The RTL declares the scan ports with outputs tied low; the flow replaces
# every flop by its scan twin and stitches the chains by placement.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; function holds scan_en and test_mode low"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_echo", "u_reg_port.core_running", "u_reg_port.snapshot_acknowledge",
        "u_reg_port.snapshot_request", "u_reg_port.transfer_acknowledge", "u_reg_port.transfer_request",
        "u_reg_port.configured", "u_reg_port.settle[0]"]
reason = "handshake and status bits, each through a two-stage sync_bit"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at once and released through a two-stage reset synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.transfer_set"]
to = ["u_reg_port.config_set0", "u_reg_port.config_set1"]
reason = "configuration set held stable by the four-phase transfer handshake while the core loads it"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.snapshot"]
to = ["u_reg_port.counter_copy"]
reason = "counter snapshot held stable by the four-phase snapshot handshake while the register side copies it"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what = "constant_output"
names = ["reg_rdata[29]", "reg_rdata[31]"]
reason = "no register has a bit 29 or 31 that can be 1: fields end at bit 27, and the ID 0x524F4901 has both bits at 0"

[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]",
         "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the writable fields are bits 11:0 and 27:16 (interface, section 4.2); the other bits are ignored on a write"

# ------------------------------------------------------------------------------
# Committed hand-off views
# ------------------------------------------------------------------------------
# The views of release 1.0 (views/README.md) against those just built
[[rebuilt]]
committed = "views/gemfish_roi.lef"
built = "build/views/gemfish_roi.lef"

[[rebuilt]]
committed = "views/gemfish_roi_*.lib"
built = "build/views/gemfish_roi_*.lib"

[[rebuilt]]
committed = "views/gemfish_roi_*.sdc"
built = "build/views/gemfish_roi_*.sdc"
