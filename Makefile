# Trachyte-MC: simulation, flow and sign-off from the repository root

SHELL := /bin/bash
SIGNOFF := signoff run
LEVELS := mc_channel trachyte_mc


.PHONY: all ci bench early early-mc_channel early-trachyte_mc check-floorplan model formal signoff own-checks views clean

all: flow-mc_channel flow-trachyte_mc

include flow/flow.mk
include flow/views.mk
-include model/model.mk
-include formal/formal.mk
-include sim/sim.mk
-include checks/checks.mk

# Testbench at both levels
bench: bench-trachyte_mc bench-mc_channel

bench-%:
	$(SIGNOFF) signoff/$*.toml --only lock,design,bench -j 3 --out build/ci/$*.bench

# Mutants are drawn over every module of the top, the partition's included
mutants-%:
	$(SIGNOFF) signoff/$*.toml --only lock,mutants -j 8 --out build/ci/$*.mutants

# Line and branch coverage of the bench; the top's runs reach every module of both levels
coverage-%:
	$(SIGNOFF) signoff/$*.toml --only lock,coverage -j 3 --out build/ci/$*.coverage

# Constraints and taps: the partition on its placed database, the top on its netlist
early: early-mc_channel early-trachyte_mc

early-mc_channel: build/mc_channel/5_gplace.odb
	$(SIGNOFF) signoff/mc_channel.toml --early build/mc_channel/5_gplace.odb --out build/ci/mc_channel.early

early-trachyte_mc: build/trachyte_mc/1_synth.v
	$(SIGNOFF) signoff/trachyte_mc.toml --early build/trachyte_mc/1_synth.v --out build/ci/trachyte_mc.early

check-floorplan: check-floorplan-mc_channel

# The partition is tested where it stands, by the top's bench on the same
# sources, so CI runs that bench once and judges only the partition's design
# description
design-%:
	$(SIGNOFF) signoff/$*.toml --only lock,design -j 1 --out build/ci/$*.design

# What CI runs on every landing: the bench, the boundary bench, the proofs,
# the synchroniser inputs, mutants and coverage beside the flow, and the
# early checks and the floorplan check as soon as the flow has built what
# they read, while the mutants still run
ci:
	$(MAKE) --no-print-directory -j 9 bench-trachyte_mc sim-boundary design-mc_channel mutants-trachyte_mc \
	    coverage-trachyte_mc formal check-sync-inputs early-mc_channel early-trachyte_mc check-floorplan

# Every check at every level, partition first, then the project's own
# simulations and target scripts. Every part runs, and the target fails at
# the end if any part failed.
signoff: flow-mc_channel flow-trachyte_mc
	@status=0; \
	$(SIGNOFF) signoff/mc_channel.toml -j 8 --record --out build/signoff/mc_channel || status=1; \
	$(SIGNOFF) signoff/trachyte_mc.toml -j 8 --record --out build/signoff/trachyte_mc || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The project's own checks on the final layouts
own-checks:
	$(MAKE) --no-print-directory -k sim-four-state sim-scan-mc_channel sim-scan-trachyte_mc \
	    checks-mc_channel checks-trachyte_mc flat-timing

# Hand-off views of both levels from the databases that make signoff judges:
# GDS, abstract LEF, Liberty per corner, netlist, SPEF and the constraints of
# each mode, each read back once, with a manifest in build/views/LEVEL
views: $(foreach level,$(VIEWS_LEVELS),build/views/$(level)/MANIFEST.txt)

clean:
	rm -rf build/*
