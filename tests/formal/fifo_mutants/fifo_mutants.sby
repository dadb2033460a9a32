# the FIFO sides as built and with a mutant of the read side give equal FIFO and macro ports;
# the mutants are made by the sed scripts here, on copies of the RTL (make formal-fifo-copies, under
# FORMAL_FIFO_DIR)
# request_seen: write_request_seen stuck at 0 where data_valid is set
# stage_2: the second stage of the read side's request synchronizer without reset
# request_seen_frozen: request_seen on the RTL of the freeze, which must fail
# stage_2_unsynchronized: stage_2 with the read reset released between clock edges, which must fail
[tasks]
request_seen
stage_2
request_seen_frozen
stage_2_unsynchronized

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
request_seen: read_verilog -sv -formal -DMUTANT=mtc_fifo_read_side_request_seen mtc_sync.sv mtc_fifo_write_side.sv mtc_fifo_read_side.sv read_side_request_seen.sv fifo_mutant_miter.sv
stage_2: read_verilog -sv -formal -DMUTANT=mtc_fifo_read_side_stage_2 mtc_sync.sv sync_stage_2_unreset.sv mtc_fifo_write_side.sv mtc_fifo_read_side.sv read_side_stage_2.sv fifo_mutant_miter.sv
request_seen_frozen: read_verilog -sv -formal -DMUTANT=mtc_fifo_read_side_request_seen mtc_sync.sv mtc_fifo_write_side.sv mtc_fifo_read_side.sv read_side_request_seen.sv fifo_mutant_miter.sv
stage_2_unsynchronized: read_verilog -sv -formal -DRELEASE_WITHOUT_EDGE -DMUTANT=mtc_fifo_read_side_stage_2 mtc_sync.sv sync_stage_2_unreset.sv mtc_fifo_write_side.sv mtc_fifo_read_side.sv read_side_stage_2.sv fifo_mutant_miter.sv
prep -top fifo_mutant_miter

[files]
../../../rtl/mtc_sync.sv
fifo_mutant_miter.sv
~request_seen_frozen: ../../../rtl/mtc_fifo_write_side.sv
~request_seen_frozen: ../../../rtl/mtc_fifo_read_side.sv
request_seen: ../../../$FORMAL_FIFO_DIR/copies/read_side_request_seen.sv
stage_2: ../../../$FORMAL_FIFO_DIR/copies/read_side_stage_2.sv
stage_2: ../../../$FORMAL_FIFO_DIR/copies/sync_stage_2_unreset.sv
request_seen_frozen: ../../../$FORMAL_FIFO_DIR/copies/frozen/mtc_fifo_write_side.sv
request_seen_frozen: ../../../$FORMAL_FIFO_DIR/copies/frozen/mtc_fifo_read_side.sv
request_seen_frozen: ../../../$FORMAL_FIFO_DIR/copies/frozen/read_side_request_seen.sv
stage_2_unsynchronized: ../../../$FORMAL_FIFO_DIR/copies/read_side_stage_2.sv
stage_2_unsynchronized: ../../../$FORMAL_FIFO_DIR/copies/sync_stage_2_unreset.sv
