# Four-state reset simulation of the RTL: sim-four-state

SIM_IVERILOG := iverilog -g2012
SIM_TIMEOUT := timeout 300
SIM_BUILD ?= build/sim

# Four-state reset
# SIM_RTL_REPLACE names RTL files that stand in for those of the same name in
# rtl/, so that a faulty copy can be run through the same check.
SIM_RTL_REPLACE ?=
SIM_RTL := $(filter-out $(addprefix rtl/,$(notdir $(SIM_RTL_REPLACE))),$(wildcard rtl/*.v)) $(SIM_RTL_REPLACE)
SIM_FOUR_STATE := $(SIM_BUILD)/four_state

.PHONY: sim-four-state
sim-four-state:
	@mkdir -p $(SIM_FOUR_STATE)
	@status=0; \
	for bench in top channel; do \
	    log=$(SIM_FOUR_STATE)/$$bench.log; \
	    echo "sim: four-state reset, $$bench"; \
	    if $(SIM_IVERILOG) -Irtl -Isim -s four_state_$${bench}_tb -o $(SIM_FOUR_STATE)/$$bench.vvp \
	            sim/four_state_$${bench}_tb.v $(SIM_RTL) models/*.v > $$log 2>&1 \
	        && $(SIM_TIMEOUT) vvp -n $(SIM_FOUR_STATE)/$$bench.vvp >> $$log 2>&1 \
	        && grep -q '^FOUR-STATE PASS' $$log; then \
	        grep '^four-state:\|^FOUR-STATE' $$log; \
	    else \
	        grep '^four-state:\|^FOUR-STATE' $$log || tail -20 $$log; \
	        echo "sim: four-state reset, $$bench: FAIL (log $$log)"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status
