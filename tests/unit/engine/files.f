rtl/mtc_pkg.sv
rtl/mtc_sram_1p_256x64.sv
rtl/mtc_sram_1p_512x64.sv
rtl/mtc_lane.sv
rtl/mtc_scheduler.sv
rtl/mtc_window_stage.sv
rtl/mtc_count_stage.sv
rtl/mtc_count_bank.sv
rtl/mtc_engine.sv
tests/unit/engine/engine_model_pkg.sv
tests/unit/engine/tb_mtc_engine.sv
