# Hand-off views of both levels, copied or written from the final databases
# and read back under build/views/LEVEL

VIEWS_LEVELS := mc_channel trachyte_mc
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
VIEWS_OPENROAD := timeout 7200 openroad -threads 4 -no_init -no_splash -exit
VIEWS_STA := timeout 7200 sta -no_init -no_splash -threads 4 -exit
views_names = $1.gds $1.lef $(foreach corner,$(VIEWS_CORNERS),$1_$(corner).lib) $1.v $1.spef \
    $(foreach mode,$(VIEWS_MODES),$1.$(mode).sdc)

# The top links its partitions to the partition's slow view
VIEWS_PARTITION_trachyte_mc := mc_channel
VIEWS_PARTITION_LIB_trachyte_mc := build/views/mc_channel/mc_channel_ss.lib
VIEWS_MODEL_SCRIPT_mc_channel := flow/abstract.tcl
VIEWS_MODEL_SCRIPT_trachyte_mc := flow/views.tcl

# The top's own abstract and timing models, written like the partition's
# in flow/abstract.tcl
VIEWS_TOP_MODELS := build/trachyte_mc/trachyte_mc.lef \
    $(foreach corner,$(VIEWS_CORNERS),build/trachyte_mc/trachyte_mc_$(corner).lib)

$(VIEWS_TOP_MODELS) &: build/trachyte_mc/11_final.odb build/trachyte_mc/11_final.spef flow/views.tcl \
    constraints/trachyte_mc.func.sdc $(FLOW_VIEWS_trachyte_mc)
	$(call flow_run,trachyte_mc,12_views_ss,FLOW_CORNER=SS $(VIEWS_OPENROAD) flow/views.tcl)
	$(call flow_run,trachyte_mc,12_views_tt,FLOW_CORNER=TT $(VIEWS_OPENROAD) flow/views.tcl)
	$(call flow_run,trachyte_mc,12_views_ff,FLOW_CORNER=FF $(VIEWS_OPENROAD) flow/views.tcl)

# Read-back sessions of one level. Every session runs, then each view that
# has no passing line fails the target by name.
views_level = $(notdir $(@D))
define views_readback
@mkdir -p $(@D)/readback
@rm -f $@ $(@D)/readback/*
@echo "views: reading back $(views_level)"
@status=0; \
    timeout 3600 $(PYTHON_EXE) flow/readback_gds.py $(views_level) $(@D) $(VIEWS_PARTITION_$(views_level)) \
        > $(@D)/readback/gds.log 2>&1 || echo "gds session exited with $$?" >> $(@D)/readback/status.txt; \
    VIEWS_LEVEL=$(views_level) VIEWS_DIR=$(@D) VIEWS_STEP=lef \
        $(VIEWS_OPENROAD) flow/readback.tcl > $(@D)/readback/lef.log 2>&1 \
        || echo "lef session exited with $$?" >> $(@D)/readback/status.txt; \
    VIEWS_LEVEL=$(views_level) VIEWS_DIR=$(@D) VIEWS_STEP=liberty \
        $(VIEWS_STA) flow/readback.tcl > $(@D)/readback/liberty.log 2>&1 \
        || echo "liberty session exited with $$?" >> $(@D)/readback/status.txt; \
    for mode in $(VIEWS_MODES); do \
        VIEWS_LEVEL=$(views_level) VIEWS_DIR=$(@D) VIEWS_STEP=netlist VIEWS_MODE=$$mode \
            $(if $(VIEWS_PARTITION_LIB_$(views_level)),VIEWS_PARTITION_LIB=$(VIEWS_PARTITION_LIB_$(views_level))) \
            $(VIEWS_STA) flow/readback.tcl > $(@D)/readback/netlist_$$mode.log 2>&1 \
            || echo "netlist $$mode session exited with $$?" >> $(@D)/readback/status.txt; \
    done; \
    for session in gds lef liberty $(foreach mode,$(VIEWS_MODES),netlist_$(mode)); do \
        echo "# $(@D)/readback/$$session.log"; \
        grep -E '^readback:|^(Error|ERROR)|^\[ERROR' $(@D)/readback/$$session.log; \
        echo; \
    done > $@.part; \
    cat $(@D)/readback/status.txt >> $@.part 2> /dev/null; \
    for view in $(call views_names,$(views_level)); do \
        grep -q "^readback: ok $$view:" $@.part || { echo "views: $$view failed to read back"; status=1; }; \
    done; \
    grep '^readback: FAIL' $@.part; \
    if [ $$status -ne 0 ] || [ -s $(@D)/readback/status.txt ]; then \
        cat $(@D)/readback/status.txt 2> /dev/null; \
        echo "views: $(views_level) read-back failed, logs in $(@D)/readback"; \
        exit 1; \
    fi; \
    mv $@.part $@
endef

# Size, hash and source of every view
views_top_notes = echo; \
    echo "The SRAMs are empty cells in $(views_level).gds, because the kit has no layout of them."; \
    echo "The partitions link to $(notdir $(VIEWS_PARTITION_LIB_$(views_level))) in the netlist read-back.";
define views_manifest
@level=$(views_level); \
    { \
    echo "Hand-off views of $$level"; \
    echo; \
    echo "Source databases"; \
    for source in build/$$level/11_final.odb build/$$level/11_final.spef; do \
        printf '%-34s %12s  %s\n' $$source $$(stat -c %s $$source) $$(sha256sum $$source | cut -c1-64); \
    done; \
    echo; \
    printf '%-26s %12s  %-64s  %s\n' file bytes sha256 source; \
    for view in $(call views_names,$(views_level)) readback.log; do \
        case $$view in \
            *.gds) source="build/$$level/11_final.gds, streamed by flow/gds.py from 11_final.def$(if \
                $(VIEWS_PARTITION_$(views_level)), and build/$(VIEWS_PARTITION_$(views_level))/11_final.gds)" ;; \
            *.lef) source="11_final.odb, write_abstract_lef in $(VIEWS_MODEL_SCRIPT_$(views_level))" ;; \
            *.lib) source="11_final.odb and 11_final.spef, write_timing_model in $(VIEWS_MODEL_SCRIPT_$(views_level))" ;; \
            *.v) source="build/$$level/11_final.v, written from 11_final.odb" ;; \
            *.spef) source="build/$$level/11_final.spef, extracted from 11_final.odb" ;; \
            *.sdc) source="constraints/$$view" ;; \
            readback.log) source="read-back of the views above" ;; \
        esac; \
        printf '%-26s %12s  %-64s  %s\n' $$view $$(stat -c %s $(@D)/$$view) $$(sha256sum $(@D)/$$view | cut -c1-64) "$$source"; \
    done; \
    echo; \
    echo "$$level.spef serves the SS, TT and FF corners alike. The ASAP7 extraction rules"; \
    echo "(rcx_patterns.rules) hold a single model, so there is one extraction and no"; \
    echo "per-corner parasitics."; \
    echo; \
    echo "The timing models are written one corner per session from the routed database"; \
    echo "and its SPEF, with propagated clocks and no driving cell on the inputs."; \
    echo; \
    echo "$$level.v contains the fillers and tap cells, which have no Liberty in the kit."; \
    $(if $(VIEWS_PARTITION_$(views_level)),$(views_top_notes)) \
    echo; \
    echo "The constraints source /opt/signoff/sdc.tcl for the port budgets against the"; \
    echo "mean clock arrival, and propagate the clocks when ::clock_tree_built is 1."; \
    } > $@
@echo "views: $@"
endef

# Copies, read-back and manifest of one level
define views_level_rules

build/views/$1/$1.gds: build/$1/11_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

build/views/$1/$1.lef: build/$1/$1.lef
	@mkdir -p $$(@D)
	cp $$< $$@

build/views/$1/$1_%.lib: build/$1/$1_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

build/views/$1/$1.v: build/$1/11_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

build/views/$1/$1.spef: build/$1/11_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

build/views/$1/$1.%.sdc: constraints/$1.%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

build/views/$1/readback.log: $$(addprefix build/views/$1/,$$(call views_names,$1)) $$(VIEWS_PARTITION_LIB_$1) \
    flow/readback.tcl flow/readback_gds.py checks/libraries.tcl flow/settings_$1.tcl
	$$(views_readback)

build/views/$1/MANIFEST.txt: build/views/$1/readback.log
	$$(views_manifest)

.PHONY: views-$1
views-$1: build/views/$1/MANIFEST.txt

endef

$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_level_rules,$(level))))
