rtl/mtc_sync.sv
rtl/mtc_sram_2p_512x32.sv
rtl/mtc_fifo_write_side.sv
rtl/mtc_fifo_read_side.sv
rtl/mtc_tag_fifo.sv
tests/unit/fifo/tb_mtc_tag_fifo.sv
