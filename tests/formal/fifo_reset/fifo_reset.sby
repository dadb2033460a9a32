# handshake: k-induction of the clearing rule and the four-phase invariants, pointers cut to two bits
# handshake_full: the same with ten-bit pointers
# marked: a marked word is never taken after a reset that followed its write, nor twice
# count: no more words are taken since a reset than were written since it, and once both sides have
# cleared, the balance covers every word written and not yet taken
# pointers: pdr of the pointer invariants, with the handshake invariants assumed
# marked and count assume the invariants and the clearing rule, which the handshake task proves, and
# count also the pointer invariants
# liveness: with both clocks running and no reset, the handshakes end and every word comes out
# bmc: marked and count with ten-bit pointers, to a fixed depth
# *_fault, *_frozen: a bad input for each proof, which must fail: the faults of stale_acknowledge.sed
# and pointer_kept.sed, and the RTL of the freeze, which has no handshake flops to assume invariants of
# The cut and mutated RTL copies are made by make formal-fifo-copies, under FORMAL_FIFO_DIR.
[tasks]
handshake induction cut probes
handshake_full induction probes
handshake_fault induction cut probes
handshake_full_fault induction probes
pointers pdr cut probes
pointers_fault pdr cut probes
marked pdr cut probes
marked_fault pdr cut probes
marked_frozen pdr cut
count pdr cut probes
count_fault pdr cut probes
count_frozen pdr cut
liveness pdr cut
bmc

[options]
~bmc: mode prove
bmc: mode bmc
handshake: depth 8
handshake_full: depth 8
handshake_fault: depth 40
handshake_full_fault: depth 40
bmc: depth 60
multiclock on

[engines]
induction: smtbmc yices
pdr: abc pdr
bmc: smtbmc yices

[script]
handshake: read_verilog -sv -formal -DHANDSHAKE mtc_sync.sv mtc_fifo_write_side.sv mtc_fifo_read_side.sv fifo_reset_check.sv
handshake_full: read_verilog -sv -formal -DHANDSHAKE mtc_sync.sv mtc_fifo_write_side.sv mtc_fifo_read_side.sv fifo_reset_check.sv
handshake_fault: read_verilog -sv -formal -DHANDSHAKE -DCLEARING_ONLY mtc_sync.sv mtc_fifo_write_side.sv mtc_fifo_read_side.sv fifo_reset_check.sv
handshake_full_fault: read_verilog -sv -formal -DHANDSHAKE -DCLEARING_ONLY mtc_sync.sv mtc_fifo_write_side.sv mtc_fifo_read_side.sv fifo_reset_check.sv
pointers: read_verilog -sv -formal -DHANDSHAKE_ASSUMED -DPOINTERS mtc_sync.sv mtc_fifo_write_side.sv mtc_fifo_read_side.sv fifo_reset_check.sv
pointers_fault: read_verilog -sv -formal -DHANDSHAKE_ASSUMED -DPOINTERS mtc_sync.sv mtc_fifo_write_side.sv mtc_fifo_read_side.sv fifo_reset_check.sv
marked: read_verilog -sv -formal -DSAFETY -DMARKED_ONLY -DHANDSHAKE_ASSUMED mtc_sync.sv mtc_fifo_write_side.sv mtc_fifo_read_side.sv fifo_reset_check.sv
marked_fault: read_verilog -sv -formal -DSAFETY -DMARKED_ONLY -DHANDSHAKE_ASSUMED mtc_sync.sv mtc_fifo_write_side.sv mtc_fifo_read_side.sv fifo_reset_check.sv
marked_frozen: read_verilog -sv -formal -DSAFETY -DMARKED_ONLY mtc_sync.sv mtc_fifo_write_side.sv mtc_fifo_read_side.sv fifo_reset_check.sv
count: read_verilog -sv -formal -DSAFETY -DCOUNT_ONLY -DHANDSHAKE_ASSUMED -DPOINTERS_ASSUMED mtc_sync.sv mtc_fifo_write_side.sv mtc_fifo_read_side.sv fifo_reset_check.sv
count_fault: read_verilog -sv -formal -DSAFETY -DCOUNT_ONLY -DHANDSHAKE_ASSUMED -DPOINTERS_ASSUMED mtc_sync.sv mtc_fifo_write_side.sv mtc_fifo_read_side.sv fifo_reset_check.sv
count_frozen: read_verilog -sv -formal -DSAFETY -DCOUNT_ONLY mtc_sync.sv mtc_fifo_write_side.sv mtc_fifo_read_side.sv fifo_reset_check.sv
liveness: read_verilog -sv -formal -DLIVENESS mtc_sync.sv mtc_fifo_write_side.sv mtc_fifo_read_side.sv fifo_reset_check.sv
bmc: read_verilog -sv -formal -DSAFETY mtc_sync.sv mtc_fifo_write_side.sv mtc_fifo_read_side.sv fifo_reset_check.sv
cut: chparam -set ADDRESS_BITS 1 -set BALANCE_BITS 4 fifo_reset_check
prep -top fifo_reset_check
probes: flatten
probes: script probes.ys

[files]
../../../rtl/mtc_sync.sv
fifo_reset_check.sv
handshake_invariants.svh
pointer_invariants.svh
probes.ys
handshake: ../../../$FORMAL_FIFO_DIR/copies/narrow/fixed/mtc_fifo_write_side.sv
handshake: ../../../$FORMAL_FIFO_DIR/copies/narrow/fixed/mtc_fifo_read_side.sv
pointers: ../../../$FORMAL_FIFO_DIR/copies/narrow/fixed/mtc_fifo_write_side.sv
pointers: ../../../$FORMAL_FIFO_DIR/copies/narrow/fixed/mtc_fifo_read_side.sv
handshake_fault: ../../../$FORMAL_FIFO_DIR/copies/narrow/stale_acknowledge/mtc_fifo_write_side.sv
handshake_fault: ../../../$FORMAL_FIFO_DIR/copies/narrow/stale_acknowledge/mtc_fifo_read_side.sv
marked: ../../../$FORMAL_FIFO_DIR/copies/narrow/fixed/mtc_fifo_write_side.sv
marked: ../../../$FORMAL_FIFO_DIR/copies/narrow/fixed/mtc_fifo_read_side.sv
count: ../../../$FORMAL_FIFO_DIR/copies/narrow/fixed/mtc_fifo_write_side.sv
count: ../../../$FORMAL_FIFO_DIR/copies/narrow/fixed/mtc_fifo_read_side.sv
liveness: ../../../$FORMAL_FIFO_DIR/copies/narrow/fixed/mtc_fifo_write_side.sv
liveness: ../../../$FORMAL_FIFO_DIR/copies/narrow/fixed/mtc_fifo_read_side.sv
pointers_fault: ../../../$FORMAL_FIFO_DIR/copies/narrow/pointer_kept/mtc_fifo_write_side.sv
pointers_fault: ../../../$FORMAL_FIFO_DIR/copies/narrow/pointer_kept/mtc_fifo_read_side.sv
marked_fault: ../../../$FORMAL_FIFO_DIR/copies/narrow/pointer_kept/mtc_fifo_write_side.sv
marked_fault: ../../../$FORMAL_FIFO_DIR/copies/narrow/pointer_kept/mtc_fifo_read_side.sv
count_fault: ../../../$FORMAL_FIFO_DIR/copies/narrow/pointer_kept/mtc_fifo_write_side.sv
count_fault: ../../../$FORMAL_FIFO_DIR/copies/narrow/pointer_kept/mtc_fifo_read_side.sv
marked_frozen: ../../../$FORMAL_FIFO_DIR/copies/narrow/frozen/mtc_fifo_write_side.sv
marked_frozen: ../../../$FORMAL_FIFO_DIR/copies/narrow/frozen/mtc_fifo_read_side.sv
count_frozen: ../../../$FORMAL_FIFO_DIR/copies/narrow/frozen/mtc_fifo_write_side.sv
count_frozen: ../../../$FORMAL_FIFO_DIR/copies/narrow/frozen/mtc_fifo_read_side.sv
bmc: ../../../rtl/mtc_fifo_write_side.sv
bmc: ../../../rtl/mtc_fifo_read_side.sv
handshake_full: ../../../rtl/mtc_fifo_write_side.sv
handshake_full: ../../../rtl/mtc_fifo_read_side.sv
handshake_full_fault: ../../../$FORMAL_FIFO_DIR/copies/stale_acknowledge/mtc_fifo_write_side.sv
handshake_full_fault: ../../../rtl/mtc_fifo_read_side.sv
