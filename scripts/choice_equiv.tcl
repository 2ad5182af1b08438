# Proves two versions of the feeder equal, register by register: REFERENCE
# and CANDIDATE name the two ksf_feeder.v files, SUBMODULES the files of the
# modules it instantiates, which are read as black boxes. Registers are
# matched by name; every output and register input must be proved, and a
# point left unproven stops the script with an error.
yosys read_verilog -lib {*}$::env(SUBMODULES)
yosys read_verilog $::env(REFERENCE)
yosys rename ksf_feeder reference
yosys read_verilog $::env(CANDIDATE)
yosys rename ksf_feeder candidate
yosys proc
yosys async2sync
yosys opt_clean
yosys equiv_make reference candidate equal
yosys hierarchy -top equal
yosys equiv_simple
yosys equiv_status -assert
