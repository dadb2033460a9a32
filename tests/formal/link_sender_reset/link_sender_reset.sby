# the link sender and its copy with an unreset first synchronizer stage give equal outputs, from all-zero
# and all-one start states
[tasks]
zero
one

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -sv -formal mtc_link_sender.sv sender_stage_1_unreset.sv mtc_reset_sync.sv mtc_sync.sv miter.sv
prep -top miter
zero: setundef -init -zero
one: setundef -init -one
flatten

[files]
../../../rtl/mtc_link_sender.sv
../../../rtl/mtc_reset_sync.sv
../../../rtl/mtc_sync.sv
sender_stage_1_unreset.sv
miter.sv
