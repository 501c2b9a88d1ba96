# ==========================================================================
# koocanusa_ca.toml -- sign-off configuration, A stepping
# ==========================================================================

include = "signoff/koocanusa_ca.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/koocanusa_ca/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/koocanusa_ca/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/koocanusa_ca/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
