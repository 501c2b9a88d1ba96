# ==========================================================================
# koocanusa_ca.toml -- sign-off configuration, A stepping
# ==========================================================================

include = "signoff/koocanusa_ca.limits.toml"
design = "design.json"
patience = 4

# The layout comes from the flow variant, base or the ECO that follows it
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/koocanusa_ca/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/koocanusa_ca/$variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/koocanusa_ca/$variant/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Layout decks: the kit's main rules. Over 10,000 cells a release run leaves
# the extra rules out, which take hours on this layout.
[decks]
extra_rules = false

# Kit SRAM macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Scan added by the flow
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# Address bits that the register file ignores
[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "APB addresses are byte addresses of 32-bit registers, so bits [1:0] are not decoded (Interface Specification, section 4.1)."

# Reset crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "Both resets are asserted asynchronously and released through a two-flop kca_reset_sync in every clock domain that sees them."

# Reset bypass in scan shift
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "With test_mode high the reset synchronizers are bypassed and the reset pins drive every flop directly (Specification, section 7.4). In shift they are tester inputs with the port budget of shift.sdc."

# Handshake levels
[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_apb_regs.request", "u_control.u_core_regs.acknowledge"]
reason = "Four-phase level handshake between pclk and clk. Each level passes a two-flop kca_sync."

# Held request and response words
[[crossing]]
scheme = "qualified"
from   = ["u_control.u_apb_regs.request_kind", "u_control.u_apb_regs.request_index",
          "u_control.u_apb_regs.request_data", "u_control.u_core_regs.response"]
reason = "Each word is held from before its request or acknowledge rises until the other side has seen it, and is captured only on the synchronized level."
