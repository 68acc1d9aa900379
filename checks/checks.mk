# Targets that signoff does not measure: checks-mc_channel, checks-trachyte_mc
# and flat-timing. Each reads the databases of CHECKS_STAGE (the final ones by
# default) from CHECKS_FROM. check-sync-inputs reads the RTL.

SHELL := /bin/bash
CHECKS_STAGE ?= 11_final
CHECKS_FROM ?= build
CHECKS_OUT ?= build/checks
CHECKS_OPENROAD := timeout 7200 openroad -threads 4 -no_init -no_splash -exit
CHECKS_STA := timeout 7200 sta -no_init -no_splash -threads 4 -exit

# Clocks are propagated once the stage has a tree (8_cts and later)
CHECKS_CLOCK_TREE ?= $(if $(filter 1_% 2_% 3_% 4_% 5_% 6_% 7_%,$(CHECKS_STAGE)),0,1)

# Parasitics: the flow's SPEF of the final layout, or else an estimate from
# placement written beside a netlist of the earlier database
CHECKS_DB_mc_channel ?= $(CHECKS_FROM)/mc_channel/$(CHECKS_STAGE).odb
CHECKS_DB_trachyte_mc ?= $(CHECKS_FROM)/trachyte_mc/$(CHECKS_STAGE).odb
CHECKS_PARTITION_LIB ?= $(CHECKS_FROM)/mc_channel/mc_channel_ss.lib
# ASAP7 has one set of extraction rules, so one SPEF serves every corner
ifeq ($(CHECKS_STAGE),11_final)
CHECKS_SPEF_mc_channel ?= $(CHECKS_FROM)/mc_channel/11_final.spef
CHECKS_SPEF_trachyte_mc ?= $(CHECKS_FROM)/trachyte_mc/11_final.spef
FLAT_NETLIST_mc_channel ?= $(CHECKS_FROM)/mc_channel/11_final.v
FLAT_NETLIST_trachyte_mc ?= $(CHECKS_FROM)/trachyte_mc/11_final.v
flat_spef = $(CHECKS_FROM)/$1/11_final.spef
else
CHECKS_SPEF_mc_channel ?=
CHECKS_SPEF_trachyte_mc ?=
FLAT_NETLIST_mc_channel ?= $(CHECKS_OUT)/views/mc_channel_$(CHECKS_STAGE).v
FLAT_NETLIST_trachyte_mc ?= $(CHECKS_OUT)/views/trachyte_mc_$(CHECKS_STAGE).v
flat_spef = $(CHECKS_OUT)/views/$1_$(CHECKS_STAGE).spef
endif

# Flat timing: every mode at each corner, one sta session each
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_SDC_trachyte_mc ?= constraints/trachyte_mc.MODE.sdc
FLAT_SDC_mc_channel ?= constraints/mc_channel.MODE.sdc
FLAT_SPEF_trachyte_mc ?= $(call flat_spef,trachyte_mc)
FLAT_SPEF_mc_channel ?= $(call flat_spef,mc_channel)

.PHONY: checks checks-mc_channel checks-trachyte_mc flat-timing flat-views check-sync-inputs

checks: checks-mc_channel checks-trachyte_mc flat-timing

checks-mc_channel checks-trachyte_mc: checks-%:
	@mkdir -p $(CHECKS_OUT)
	@echo "checks: $* on $(CHECKS_DB_$*)"
	@set -o pipefail; CHECKS_LEVEL=$* CHECKS_DB=$(CHECKS_DB_$*) CHECKS_SPEF=$(CHECKS_SPEF_$*) \
	    CHECKS_SDC=constraints/$*.func.sdc CHECKS_PARTITION_LIB=$(CHECKS_PARTITION_LIB) \
	    CHECKS_CLOCK_TREE=$(CHECKS_CLOCK_TREE) \
	    $(CHECKS_OPENROAD) checks/level_targets.tcl 2>&1 | tee $(CHECKS_OUT)/$*.log \
	    | grep -E '^(pass|FAIL|info|note|ERROR|Error)|targets:'

# Netlist and estimated SPEF of a database before routing
$(CHECKS_OUT)/views/%_$(CHECKS_STAGE).v $(CHECKS_OUT)/views/%_$(CHECKS_STAGE).spef: $(CHECKS_FROM)/%/$(CHECKS_STAGE).odb checks/write_views.tcl
	@mkdir -p $(CHECKS_OUT)/views
	CHECKS_LEVEL=$* CHECKS_DB=$< CHECKS_NETLIST=$(CHECKS_OUT)/views/$*_$(CHECKS_STAGE).v \
	    CHECKS_SPEF=$(CHECKS_OUT)/views/$*_$(CHECKS_STAGE).spef \
	    $(CHECKS_OPENROAD) checks/write_views.tcl > $(CHECKS_OUT)/views/$*_$(CHECKS_STAGE).log 2>&1 \
	    || { tail -20 $(CHECKS_OUT)/views/$*_$(CHECKS_STAGE).log; exit 1; }

flat-views: $(FLAT_NETLIST_trachyte_mc) $(FLAT_NETLIST_mc_channel)

# Every session runs, then the target fails if any of them failed
flat-timing: $(if $(filter 11_final,$(CHECKS_STAGE)),,flat-views)
	@mkdir -p $(CHECKS_OUT)/flat
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        log=$(CHECKS_OUT)/flat/$${mode}_$${corner}.log; \
	        echo "flat timing: $$mode $$corner"; \
	        FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_CLOCK_TREE=$(CHECKS_CLOCK_TREE) \
	            FLAT_TOP_NETLIST=$(FLAT_NETLIST_trachyte_mc) FLAT_PARTITION_NETLIST=$(FLAT_NETLIST_mc_channel) \
	            FLAT_TOP_SPEF=$(FLAT_SPEF_trachyte_mc) \
	            FLAT_PARTITION_SPEF=$(FLAT_SPEF_mc_channel) \
	            FLAT_TOP_SDC=$(subst MODE,$$mode,$(FLAT_SDC_trachyte_mc)) \
	            FLAT_PARTITION_SDC=$(subst MODE,$$mode,$(FLAT_SDC_mc_channel)) \
	            $(CHECKS_STA) checks/flat_timing.tcl > $$log 2>&1 || failed=1; \
	        grep -E '^(pass|FAIL|figure|ERROR|Error)|flat timing' $$log || { echo "no result in $$log"; failed=1; }; \
	    done; \
	done; \
	exit $$failed

# Synchroniser inputs in the RTL of both levels, the top with its partitions
# flat, so that the partition pins' drivers are seen too
check-sync-inputs:
	@mkdir -p $(CHECKS_OUT)/sync
	@failed=0; \
	for level in mc_channel trachyte_mc; do \
	    log=$(CHECKS_OUT)/sync/$$level.log; \
	    echo "sync inputs: $$level"; \
	    SYNC_LEVEL=$$level SYNC_OUT=$(CHECKS_OUT)/sync timeout 600 yosys -q -l $$log -c checks/sync_inputs.tcl \
	        > $(CHECKS_OUT)/sync/$$level.txt 2>&1 || failed=1; \
	    grep -E '^(FAIL|note|sync inputs)' $(CHECKS_OUT)/sync/$$level.txt \
	        || { tail -20 $$log; echo "no result in $$log"; failed=1; }; \
	done; \
	exit $$failed
