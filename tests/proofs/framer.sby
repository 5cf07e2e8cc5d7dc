[tasks]
prove
wrong

[options]
prove: mode prove
prove: depth 4
wrong: mode bmc
wrong: depth 6

[engines]
smtbmc yices

[script]
prove: read_slang --top framer_check fas_search.sv frame_aligner.sv otu4_descrambler.sv otu4_framer_pair.sv framer_check.sv
wrong: read_slang --top framer_check -D ONE_CYCLE_RESETS fas_search.sv frame_aligner.sv otu4_descrambler.sv otu4_framer_pair.sv framer_check.sv
prep -top framer_check

[files]
fas_search.sv
frame_aligner.sv
otu4_descrambler.sv
otu4_framer_pair.sv
framer_check.sv
