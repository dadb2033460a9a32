rtl/mtc_pkg.sv
rtl/mtc_sram_1p_512x64.sv
rtl/mtc_count_stage.sv
tests/unit/count/tb_mtc_count_stage.sv
