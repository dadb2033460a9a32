[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang mtc_pkg.sv mtc_reset_select.sv mtc_sync.sv mtc_reset_sync.sv mtc_link_sender.sv sg13g2_slgcp_1.sv mtc_clock_gate.sv mtc_ahb_slave.sv slave_mutant.sv --top mtc_ahb_slave --top mtc_ahb_slave_mutant
read_verilog -sv -formal miter.sv
prep -top miter
setundef -init -zero
flatten

[files]
mtc_pkg.sv
mtc_reset_select.sv
mtc_sync.sv
mtc_reset_sync.sv
mtc_link_sender.sv
sg13g2_slgcp_1.sv
mtc_clock_gate.sv
mtc_ahb_slave.sv
slave_mutant.sv
miter.sv
