set top ksf_top

# the tile is hardened on its own and enters the top by its views
set blackboxes {ksf_tile}
set keep_modules {}
set macro_libs [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]

# The top's paths are short beside the tile's loop, and the fast adders and
# multipliers cost a third more cells, so the top keeps the default mapping.
set fast_arithmetic 0
