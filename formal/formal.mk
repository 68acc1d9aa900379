# Proofs of the crossing FIFO, of the write buffer's availability registers
# and of P1's decode, run from the repository root

FORMAL_DIR ?= build/formal

.PHONY: formal
formal:
	mkdir -p $(FORMAL_DIR)
	sby -f formal/mc_cdc_fifo.sby --prefix $(FORMAL_DIR)/mc_cdc_fifo prove cover
	grep -q '^PASS ' $(FORMAL_DIR)/mc_cdc_fifo_prove/status
	grep -q '^PASS ' $(FORMAL_DIR)/mc_cdc_fifo_cover/status
	sby -f formal/mc_write_buffer.sby --prefix $(FORMAL_DIR)/mc_write_buffer prove cover
	grep -q '^PASS ' $(FORMAL_DIR)/mc_write_buffer_prove/status
	grep -q '^PASS ' $(FORMAL_DIR)/mc_write_buffer_cover/status
	sby -f formal/mc_head_decode.sby --prefix $(FORMAL_DIR)/mc_head_decode prove cover
	grep -q '^PASS ' $(FORMAL_DIR)/mc_head_decode_prove/status
	grep -q '^PASS ' $(FORMAL_DIR)/mc_head_decode_cover/status
