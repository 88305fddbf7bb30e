# ==========================================================================
# cell_models.tcl
# Cell models and pin directions from the kit's Liberty
# ==========================================================================

yosys -import

set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set models  $::env(SCAN_WORK)

# pin directions of every cell and macro
read_liberty -lib $stdcell
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty -lib $sram/${macro}_typ_1p20V_25C.lib
}
write_json $models/pins.json

# Liberty gives the clock gates a state table, which read_liberty cannot
# model, so they are skipped here and sg13g2_slgcp_1 comes from its own
# behavioural model.
design -reset
read_liberty -ignore_miss_func $stdcell
write_verilog -noattr $models/cells.v
