# Proof that P1 decodes the port head under one range set, the copies that
# its compare register saw, and that the compare register equals the compare
# of the head under the copies of the edge before, in every cycle after
# reset. The cover run shows a request taken by the head in a cycle in which
# the head is popped.
[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 10
cover: mode cover
cover: depth 12

[engines]
prove: smtbmc z3
cover: smtbmc z3

[script]
read_slang -I . mc_hdm_decode.v mc_cxl_port.v mc_request_pipe.v mc_head_decode_props.sv --top mc_head_decode_props
prep -top mc_head_decode_props
flatten
prove: chformal -remove -cover
cover: chformal -remove -assert
setundef -undriven -anyseq

[files]
# paths are relative to the repository root, where formal/formal.mk runs sby
rtl/trachyte_defs.vh
rtl/mc_hdm_decode.v
rtl/mc_cxl_port.v
rtl/mc_request_pipe.v
formal/mc_head_decode_props.sv
