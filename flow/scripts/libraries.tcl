# Slow-corner views of the core cells, pads and SRAMs

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set sram_macros {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_1024x32_c2_bm_bist
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $sram_macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
