# Illkirch-XTC build

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= $(shell command -v python3)
export TMPDIR ?= /tmp

# Revision A flow
REVA_WORK = $(CURDIR)/build/reva
REVA_RESULTS = $(REVA_WORK)/results/asap7/xtc/base
REVA_LOGS = $(REVA_WORK)/logs/asap7/xtc/base

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS in its
# own config, so the list is given on the command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# VERILOG_FILES can be given on the command line to run another netlist.
REVA_FLOW = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/reva/config.mk \
	WORK_HOME=$(REVA_WORK) FLOW_VARIANT=base \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
	$(if $(VERILOG_FILES),VERILOG_FILES="$(abspath $(VERILOG_FILES))")

.PHONY: synth floorplan place cts route final gds check-clock check-size check-floorplan early \
	picture ci-flow clean-reva

synth:
	$(REVA_FLOW) $(REVA_RESULTS)/1_synth.odb

floorplan: synth
	$(REVA_FLOW) $(REVA_RESULTS)/2_floorplan.odb

place: floorplan
	$(REVA_FLOW) $(REVA_RESULTS)/3_3_place_gp.odb

cts: place
	$(REVA_FLOW) $(REVA_RESULTS)/4_cts.odb

route: cts
	$(REVA_FLOW) $(REVA_RESULTS)/5_route.odb

final: route
	$(REVA_FLOW) $(REVA_RESULTS)/6_final.gds

gds: final

# SKEW_LIMIT_PS and INSERTION_LIMIT_PS can be given to tighten the limits.
check-clock: final
	CLOCK_DB=$(REVA_RESULTS)/6_final.odb CLOCK_SPEF=$(REVA_RESULTS)/6_final.spef \
		FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(NUM_CORES) scripts/check_clock.tcl

check-size: synth
	openroad -exit -no_init -threads $(NUM_CORES) scripts/size_core.tcl

check-floorplan: place
	openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

.PHONY: check-slvt check-scan

# CHECK_DB can name another database, such as the placed one.
check-slvt:
	openroad -exit -no_init -threads 1 scripts/check_slvt.tcl

# SCAN_STAGE = final flushes the routed netlist instead of the placed one.
SCAN_STAGE ?= place
check-scan:
	FLOW_HOME=$(FLOW_HOME) tests/scan/run.sh $(SCAN_STAGE)

early: place
	signoff run signoff/xtc_reva.toml --early $(REVA_RESULTS)/3_3_place_gp.odb \
		--out build/signoff/xtc_reva.place -j $(NUM_CORES)

picture: place
	mkdir -p build/flow
	echo "read_db $(REVA_RESULTS)/3_3_place_gp.odb; write_def $(CURDIR)/build/flow/reva_place.def" | \
		openroad -no_init -exit -threads 1
	$(PYTHON_EXE) scripts/place_picture.py build/flow/reva_place.def build/flow/reva_place.png

ci-flow: place check-size check-floorplan early picture

clean-reva:
	rm -rf $(REVA_WORK)

# Revision B flow
REVB_WORK = $(CURDIR)/build/revb
REVB_RESULTS = $(REVB_WORK)/results/asap7/xtc/base

REVB_FLOW = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/revb/config.mk \
	WORK_HOME=$(REVB_WORK) FLOW_VARIANT=base \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
	$(if $(VERILOG_FILES),VERILOG_FILES="$(abspath $(VERILOG_FILES))")

.PHONY: revb-synth revb-floorplan revb-place revb-cts revb-route revb-final revb-check-clock check-pins \
	revb-early revb-picture revb-ci clean-revb

revb-synth:
	$(REVB_FLOW) $(REVB_RESULTS)/1_synth.odb

revb-floorplan: revb-synth
	$(REVB_FLOW) $(REVB_RESULTS)/2_floorplan.odb

revb-place: revb-floorplan
	$(REVB_FLOW) $(REVB_RESULTS)/3_3_place_gp.odb

# The pin check compares with the revision A database that is already built.
check-pins: revb-place
	openroad -exit -no_init -threads 1 scripts/check_pins.tcl

revb-early: revb-place
	signoff run signoff/xtc_revb.toml --early $(REVB_RESULTS)/3_3_place_gp.odb \
		--out build/signoff/xtc_revb.place -j $(NUM_CORES)

revb-picture: revb-place
	mkdir -p build/revb_flow
	echo "read_db $(REVB_RESULTS)/3_3_place_gp.odb; write_def $(CURDIR)/build/revb_flow/revb_place.def" | \
		openroad -no_init -exit -threads 1
	$(PYTHON_EXE) scripts/place_picture.py build/revb_flow/revb_place.def build/revb_flow/revb_place.png

revb-cts: revb-place
	$(REVB_FLOW) $(REVB_RESULTS)/4_cts.odb

revb-route: revb-cts
	$(REVB_FLOW) $(REVB_RESULTS)/5_route.odb

revb-final: revb-route
	$(REVB_FLOW) $(REVB_RESULTS)/6_final.gds

revb-check-clock: revb-final
	CLOCK_DB=$(REVB_RESULTS)/6_final.odb CLOCK_SPEF=$(REVB_RESULTS)/6_final.spef \
		FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(NUM_CORES) scripts/check_clock.tcl

# Pins are placed at the floorplan, so CI checks revision B there.
revb-ci: revb-floorplan
	PINS_ODB=$(REVB_RESULTS)/2_floorplan.odb openroad -exit -no_init -threads 1 scripts/check_pins.tcl
	signoff run signoff/xtc_revb.toml --early $(REVB_RESULTS)/2_floorplan.odb \
		--out build/signoff/xtc_revb.floorplan -j $(NUM_CORES)

clean-revb:
	rm -rf $(REVB_WORK)

# Both levels to GDS, sign-off and the own checks
# Each step runs even when an earlier one fails, and the target fails at
# the end if any did. The idle configuration runs only the power check,
# over the workload's idle window, for the idle-power ratio.
.PHONY: signoff signoff-reva signoff-revb
signoff:
	status=0; \
	$(MAKE) signoff-reva || status=1; \
	$(MAKE) signoff-revb || status=1; \
	tests/fourstate/run.sh || status=1; \
	exit $$status

signoff-reva:
	status=0; \
	$(MAKE) final || exit 1; \
	$(MAKE) check-clock || status=1; \
	CHECK_DB=$(REVA_RESULTS)/6_final.odb $(MAKE) check-slvt || status=1; \
	FLOW_HOME=$(FLOW_HOME) tests/scan/run.sh final || status=1; \
	signoff run signoff/xtc_reva.toml -j $(NUM_CORES) || status=1; \
	signoff run signoff/xtc_reva.idle.toml --only power -j $(NUM_CORES) || status=1; \
	$(PYTHON_EXE) scripts/check_idle_power.py build/signoff/xtc_reva \
		build/signoff/xtc_reva_idle || status=1; \
	exit $$status

signoff-revb:
	status=0; \
	$(MAKE) revb-final || exit 1; \
	$(MAKE) revb-check-clock || status=1; \
	PINS_ODB=$(REVB_RESULTS)/6_final.odb openroad -exit -no_init -threads 1 scripts/check_pins.tcl || status=1; \
	CHECK_DB=$(REVB_RESULTS)/6_final.odb $(MAKE) check-slvt || status=1; \
	SCAN_DB=$(REVB_RESULTS)/6_final.odb BUILD_DIR=build/scan/revb_final FLOW_HOME=$(FLOW_HOME) \
		tests/scan/run.sh final || status=1; \
	signoff run signoff/xtc_revb.toml -j $(NUM_CORES) || status=1; \
	signoff run signoff/xtc_revb.idle.toml --only power -j $(NUM_CORES) || status=1; \
	$(PYTHON_EXE) scripts/check_idle_power.py build/signoff/xtc_revb \
		build/signoff/xtc_revb_idle || status=1; \
	exit $$status

# Hand-off views
# Each corner's timing model is written in a session of its own.
.PHONY: handoff revb-handoff
define write_views
	mkdir -p $(2)
	for corner in slow fast; do \
		VIEW_DB=$(1)/6_final.odb VIEW_SPEF=$(1)/6_final.spef VIEW_CORNER=$$corner VIEW_OUT=$(2) \
			FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads 1 scripts/write_views.tcl || exit 1; \
	done
	cp $(1)/6_final.gds $(2)/xtc.gds
	cp $(1)/6_final.spef $(2)/xtc.spef
	cp constraints/func.sdc constraints/shift.sdc $(2)/
endef

handoff: final
	$(call write_views,$(REVA_RESULTS),build/handoff/reva)

revb-handoff: revb-final
	$(call write_views,$(REVB_RESULTS),build/handoff/revb)

.PHONY: feed-points
feed-points: floorplan revb-floorplan
	FEED_DB=$(REVA_RESULTS)/2_floorplan.odb openroad -exit -no_init -threads 1 scripts/feed_points.tcl
	FEED_DB=$(REVB_RESULTS)/2_floorplan.odb openroad -exit -no_init -threads 1 scripts/feed_points.tcl

# Checks run on every landing
.PHONY: ci
ci:
	NUM_CORES=$(NUM_CORES) scripts/ci.sh
