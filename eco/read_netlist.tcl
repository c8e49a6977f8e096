set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# CELL MODELS
# Combinational cells and flops come with their Liberty functions. The clock gate is a state
# table, which read_liberty skips, so a second read adds it and any other such cell as a black box.
yosys read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys read_liberty -lib -ignore_redef $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    yosys read_liberty -lib $sram_lib/${macro}_typ_1p20V_25C.lib
}

# NETLIST
# hierarchy -check stops on a cell without a model or a pin that its model lacks.
yosys read_verilog $::env(NETLIST)
yosys hierarchy -check -top logrunner_rwc
yosys write_json $::env(NETLIST_JSON)
