[options]
mode prove

[engines]
abc pdr

[script]
read_slang mtc_merge.sv mtc_merge_mutant.sv merge_miter.sv --top merge_miter
prep -top merge_miter

[files]
mtc_merge.sv
mtc_merge_mutant.sv
merge_miter.sv
