# ---------------------------------------------------------------------------
# coded_analyzer.toml
# Sign-off configuration of the base revision
# ---------------------------------------------------------------------------

include  = ["signoff/coded_analyzer.limits.toml", "signoff/power_sources.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/coded_analyzer/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/coded_analyzer/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/coded_analyzer/base/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
