# Proof that the write buffer's availability registers equal the compare of
# its head and tail pointers in every cycle after reset, and a cover run that
# shows head and tail moving in one cycle under the assumptions
[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 30

[engines]
prove: abc pdr
cover: smtbmc z3

[script]
read_slang fakeram7_64x256_free.sv mc_sram_64x256.v mc_write_buffer.v mc_write_buffer_props.sv --top mc_write_buffer_props
prep -top mc_write_buffer_props
flatten
# the buffer's checks on its callers are the environment here
chformal -assert2assume t:$check c:*full_registers %d
prove: chformal -remove -cover
cover: chformal -remove -assert
setundef -undriven -anyseq

[files]
# paths are relative to the repository root, where formal/formal.mk runs sby
formal/fakeram7_64x256_free.sv
rtl/mc_sram_64x256.v
rtl/mc_write_buffer.v
formal/mc_write_buffer_props.sv
