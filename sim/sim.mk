# Four-state reset simulation of the RTL, scan shift simulations of the
# placed netlists and the partition boundary bench: sim-four-state,
# sim-scan-mc_channel, sim-scan-trachyte_mc, sim-boundary

SIM_IVERILOG := iverilog -g2012
SIM_TIMEOUT := timeout 300
SCAN_TIMEOUT := timeout 7200
SIM_OPENROAD := openroad -threads 4 -no_init -no_splash -exit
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

# Scan shift
# The chain list is read from the folder of the database, the final one
# unless SCAN_DB_LEVEL names another
SCAN_DB_mc_channel ?= build/mc_channel/11_final.odb
SCAN_DB_trachyte_mc ?= build/trachyte_mc/11_final.odb

# Cell models of the platform, read in place
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELL_MODELS := $(addprefix $(SIM_CELLS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v) \
    sim/scan_flops.v

$(SIM_BUILD)/mc_channel/mc_channel.v: $(SCAN_DB_mc_channel) sim/scan_netlist.tcl sim/scan_flops.v
	@mkdir -p $(SIM_BUILD)/mc_channel
	SIM_LEVEL=mc_channel SIM_DB=$(SCAN_DB_mc_channel) SIM_OUT=$(SIM_BUILD)/mc_channel \
	    $(SIM_OPENROAD) sim/scan_netlist.tcl > $(SIM_BUILD)/mc_channel/netlist.log 2>&1 \
	    || { tail -20 $(SIM_BUILD)/mc_channel/netlist.log; rm -f $@; exit 1; }
	@grep '^scan netlist' $(SIM_BUILD)/mc_channel/netlist.log

# The top's netlist holds the partition as a cell, so the partition's own
# netlist is compiled with it
$(SIM_BUILD)/trachyte_mc/trachyte_mc.v: $(SCAN_DB_trachyte_mc) $(SIM_BUILD)/mc_channel/mc_channel.v sim/scan_netlist.tcl
	@mkdir -p $(SIM_BUILD)/trachyte_mc
	SIM_LEVEL=trachyte_mc SIM_DB=$(SCAN_DB_trachyte_mc) SIM_OUT=$(SIM_BUILD)/trachyte_mc \
	    SIM_PARTITION_CHAINS=$(dir $(SCAN_DB_mc_channel))scan_chains.txt \
	    $(SIM_OPENROAD) sim/scan_netlist.tcl > $(SIM_BUILD)/trachyte_mc/netlist.log 2>&1 \
	    || { tail -20 $(SIM_BUILD)/trachyte_mc/netlist.log; rm -f $@; exit 1; }
	@grep '^scan netlist' $(SIM_BUILD)/trachyte_mc/netlist.log

SIM_SCAN_NETLISTS_mc_channel := $(SIM_BUILD)/mc_channel/mc_channel.v
SIM_SCAN_NETLISTS_trachyte_mc := $(SIM_BUILD)/trachyte_mc/trachyte_mc.v $(SIM_BUILD)/mc_channel/mc_channel.v models/*.v

# $(call sim_scan,LEVEL): compile the netlist with the cell models and shift
define sim_scan
@for model in $(SIM_CELL_MODELS); do \
    [ -f $$model ] || { echo "sim: missing cell model $$model"; exit 1; }; \
done
@echo "sim: scan shift, $1"
@log=$(SIM_BUILD)/$1/scan.log; \
if $(SIM_IVERILOG) -I$(SIM_BUILD)/$1 -s scan_tb -o $(SIM_BUILD)/$1/scan.vvp sim/scan_tb.v \
        $(SIM_SCAN_NETLISTS_$1) $(SIM_CELL_MODELS) > $$log 2>&1 \
    && $(SCAN_TIMEOUT) vvp -n $(SIM_BUILD)/$1/scan.vvp >> $$log 2>&1 \
    && grep -q '^SCAN PASS' $$log; then \
    grep '^scan:\|^SCAN' $$log; \
else \
    grep '^scan:\|^SCAN' $$log || grep -v 'sorry: ifnone' $$log | tail -20; \
    echo "sim: scan shift, $1: FAIL (log $$log)"; \
    exit 1; \
fi
endef

.PHONY: sim-scan-mc_channel sim-scan-trachyte_mc
sim-scan-mc_channel: $(SIM_SCAN_NETLISTS_mc_channel) sim/scan_tb.v
	$(call sim_scan,mc_channel)

sim-scan-trachyte_mc: $(SIM_SCAN_NETLISTS_trachyte_mc) sim/scan_tb.v
	$(call sim_scan,trachyte_mc)

# Partition boundary bench
# The testbench with probes inside the partitions (sim/boundary_tb.sv), over
# every bench run of design.json and the four boundary runs. Signoff's bench
# may not reach inside the design and holds twelve runs, so these checks live
# here. SIM_RTL_REPLACE works as for the four-state simulation.
SIM_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --output-groups 4 --output-split-cfuncs 1000
SIM_BOUNDARY := $(SIM_BUILD)/boundary
SIM_BOUNDARY_RUNS := $(shell sed -n 's/.*"+test=\([a-z_]*\)".*/\1/p' design.json) boundary_reset boundary_hold boundary_drift boundary_gates
SIM_BOUNDARY_TB := tb/bench_model_pkg.sv tb/bench_partition_pkg.sv tb/bench_stimulus_pkg.sv tb/tb_axil_master.sv \
    tb/tb_dfi_responder.sv tb/tb_host.sv tb/tb_tests.sv tb/trachyte_tb.sv sim/boundary_crossing_probe.sv sim/boundary_gate_probe.sv \
    sim/boundary_tb.sv

.PHONY: sim-boundary
sim-boundary:
	@mkdir -p $(SIM_BOUNDARY)
	@echo "sim: partition boundary bench, $(words $(SIM_BOUNDARY_RUNS)) runs"
	@$(SIM_VERILATOR) --top-module boundary_tb -Irtl -Itb --Mdir $(SIM_BOUNDARY)/obj -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	        $(SIM_RTL) models/*.v $(SIM_BOUNDARY_TB) > $(SIM_BOUNDARY)/build.log 2>&1 \
	    || { grep '%Error' $(SIM_BOUNDARY)/build.log | head -20; echo "sim: partition boundary bench: FAIL (log $(SIM_BOUNDARY)/build.log)"; exit 1; }
	@for run in $(SIM_BOUNDARY_RUNS); do echo $$run; done | xargs -P 4 -I{} sh -c \
	    '$(SIM_TIMEOUT) $(SIM_BOUNDARY)/obj/Vboundary_tb +test={} +period_ns=1 > $(SIM_BOUNDARY)/{}.log 2>&1; true'
	@status=0; \
	for run in $(SIM_BOUNDARY_RUNS); do \
	    log=$(SIM_BOUNDARY)/$$run.log; \
	    bound=$$(grep -o 'translation bound: [0-9]* uncontended' $$log | grep -o '[0-9]*'); \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	        echo "boundary: $$run PASS, $${bound:-no} uncontended requests timed"; \
	    else \
	        grep 'BENCH FAIL\|%Error' $$log | head -5; \
	        echo "boundary: $$run FAIL (log $$log)"; \
	        status=1; \
	    fi; \
	done; \
	if [ $$status = 0 ]; then echo "BOUNDARY PASS"; else echo "BOUNDARY FAIL"; fi; \
	exit $$status
