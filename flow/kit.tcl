# IHP SG13G2 views and kit-wide settings, read by Yosys and OpenROAD

set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_cell RM_IHPSG13_1P_1024x32_c2_bm_bist
set sram_lef $kit_ref/sg13g2_sram/lef/$sram_cell.lef

# Corners: slow for setup, fast for hold, typical for power
set corners {slow fast typ}
set cell_libs(slow) $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_libs(fast) $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_libs(typ)  $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_libs(slow) $kit_ref/sg13g2_sram/lib/${sram_cell}_slow_1p08V_125C.lib
set sram_libs(fast) $kit_ref/sg13g2_sram/lib/${sram_cell}_fast_1p32V_m55C.lib
set sram_libs(typ)  $kit_ref/sg13g2_sram/lib/${sram_cell}_typ_1p20V_25C.lib

# The kit's own exclusions: clock gates and the hold cell are instantiated
# only where the RTL asks, and the set/reset scan flop and dfrbp_2 are not
# for placement and routing
set kit_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_sdfbbp_1 sg13g2_dfrbp_2}

set site CoreSite
set site_width 0.48
set row_height 3.78
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set port_buffer sg13g2_buf_4
