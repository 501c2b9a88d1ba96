# ==========================================================================
# koocanusa_ca_b.toml -- sign-off configuration, B stepping
# ==========================================================================

include = "signoff/koocanusa_ca.limits.toml"
name = "koocanusa_ca-$variant"
design = "$bdir/design.json"
patience = 4

# B sources come from eco/apply.py in bdir. B's RTL is synthesised as flow
# variant b_synth, and the layout is the metal-only ECO of A's routed
# database in source, written as variant b (make b-synth b-eco).
[vars]
variant = "b"
bdir    = "build/b"
flow    = "build/flow"
source  = "build/flow/results/ihp-sg13g2/koocanusa_ca/base"
spare   = "spare_203_flop"

[files]
synth = "$flow/results/ihp-sg13g2/koocanusa_ca/b_synth/1_2_yosys.v"
odb   = "$flow/results/ihp-sg13g2/koocanusa_ca/$variant/6_final.odb"
gds   = "$flow/results/ihp-sg13g2/koocanusa_ca/$variant/6_final.gds"

# The layout is a metal-only change of A. The spare flop that becomes the
# new register takes the register's name, so the spare's name leaves the
# placement and the clock tree, and the register's name joins them. The
# ECO log names the spare, and make b-signoff passes that name as spare.
# The default is the spare that release 1.1's ECO took.
[frozen]
start  = "$source/6_final.odb"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "outline"]
except = ["$spare", "u_control.u_core_regs.link_overflow_q*"]
reason = "The spare flop $spare is renamed, in place and on its own clock leaf, to the new STATUS bit 7 arrival register u_control.u_core_regs.link_overflow_q (Specification, section 5.4)."

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Layout decks: the kit's main rules, as for A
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
