rtl/mtc_pkg.sv
rtl/mtc_ingress_queue.sv
rtl/mtc_merge.sv
rtl/mtc_tdc_registers.sv
rtl/mtc_ingress.sv
tests/unit/ingress/tb_mtc_ingress.sv
