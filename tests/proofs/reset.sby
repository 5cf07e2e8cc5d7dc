[tasks]
prove
wrong

[options]
multiclock on
prove: mode prove
prove: depth 12
wrong: mode bmc
wrong: depth 20

[engines]
smtbmc yices

[script]
read_slang --top reset_sync reset_sync.sv
prove: read -formal reset_check.sv
wrong: read -formal -D TEST_MODE reset_check.sv
prep -top reset_check

[files]
reset_sync.sv
reset_check.sv
