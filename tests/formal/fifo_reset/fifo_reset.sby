# marked: a marked word is never taken after a reset that followed its write, nor twice
# count: no more words are taken since a reset than were written since it
# liveness: with both clocks running and no reset, the handshakes end and every word comes out
# bmc: the safety properties together, to a fixed depth, for counterexamples
[tasks]
marked
count
liveness
bmc

[options]
marked: mode prove
count: mode prove
liveness: mode prove
bmc: mode bmc
bmc: depth 60
multiclock on

[engines]
marked: abc pdr
count: abc pdr
liveness: abc pdr
bmc: smtbmc yices

[script]
marked: read_verilog -sv -formal -DMARKED_ONLY mtc_sync.sv mtc_fifo_write_side.sv mtc_fifo_read_side.sv fifo_reset_check.sv
count: read_verilog -sv -formal -DCOUNT_ONLY mtc_sync.sv mtc_fifo_write_side.sv mtc_fifo_read_side.sv fifo_reset_check.sv
liveness: read_verilog -sv -formal -DLIVENESS mtc_sync.sv mtc_fifo_write_side.sv mtc_fifo_read_side.sv fifo_reset_check.sv
bmc: read_verilog -sv -formal mtc_sync.sv mtc_fifo_write_side.sv mtc_fifo_read_side.sv fifo_reset_check.sv
prep -top fifo_reset_check

[files]
../../../rtl/mtc_sync.sv
../../../rtl/mtc_fifo_write_side.sv
../../../rtl/mtc_fifo_read_side.sv
fifo_reset_check.sv
