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
	signoff run signoff/xtc_reva.toml --early $(REVA_RESULTS)/3_3_place_gp.odb -D results=$(REVA_RESULTS) \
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
	signoff run signoff/xtc_revb.toml --early $(REVB_RESULTS)/3_3_place_gp.odb -D results=$(REVB_RESULTS) \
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

# Pins are placed at the floorplan, so CI checks revision B there against
# revision A's floorplan. Revision B synthesizes the same RTL with the same
# settings, so CI gives it revision A's netlist instead of a second run.
revb-ci: floorplan
	$(REVB_FLOW) SYNTH_NETLIST_FILES=$(REVA_RESULTS)/1_2_yosys.v $(REVB_RESULTS)/2_floorplan.odb
	PINS_REFERENCE=$(REVA_RESULTS)/2_floorplan.odb PINS_ODB=$(REVB_RESULTS)/2_floorplan.odb \
		openroad -exit -no_init -threads 1 scripts/check_pins.tcl
	signoff run signoff/xtc_revb.toml --early $(REVB_RESULTS)/2_floorplan.odb -D results=$(REVB_RESULTS) \
		--out build/signoff/xtc_revb.floorplan -j $(NUM_CORES)

clean-revb:
	rm -rf $(REVB_WORK)

# Revision A at the 1.1 GHz speed grade
# The grade is revision A's layout again from the same RTL, with its own
# functional constraints, flow configuration and work folder.
GRADE_WORK = $(CURDIR)/build/reva_1100
GRADE_RESULTS = $(GRADE_WORK)/results/asap7/xtc/base
GRADE_ECO = $(GRADE_WORK)/results/asap7/xtc/eco

GRADE_FLOW = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/reva_1100/config.mk \
	WORK_HOME=$(GRADE_WORK) FLOW_VARIANT=base \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
	$(if $(VERILOG_FILES),VERILOG_FILES="$(abspath $(VERILOG_FILES))")

.PHONY: reva1100-synth reva1100-floorplan reva1100-place reva1100-cts reva1100-route reva1100-final \
	reva1100-check-floorplan reva1100-check-pins reva1100-early reva1100-picture clean-reva1100

reva1100-synth:
	$(GRADE_FLOW) $(GRADE_RESULTS)/1_synth.odb

reva1100-floorplan: reva1100-synth
	$(GRADE_FLOW) $(GRADE_RESULTS)/2_floorplan.odb

reva1100-place: reva1100-floorplan
	$(GRADE_FLOW) $(GRADE_RESULTS)/3_3_place_gp.odb

reva1100-cts: reva1100-place
	$(GRADE_FLOW) $(GRADE_RESULTS)/4_cts.odb

reva1100-route: reva1100-cts
	$(GRADE_FLOW) $(GRADE_RESULTS)/5_route.odb

reva1100-final: reva1100-route
	$(GRADE_FLOW) $(GRADE_RESULTS)/6_final.gds

# The floorplan check takes the grade's utilization window, 45% at the
# start and 55% at most, and reads revision A's flow settings.
reva1100-check-floorplan: reva1100-place
	CHECK_ODB=$(GRADE_RESULTS)/3_3_place_gp.odb CHECK_CONFIG=$(CURDIR)/flow/reva/config.mk \
		UTILIZATION_RANGE="44 55" openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Every pin exactly where revision A has it, on every edge
reva1100-check-pins: reva1100-floorplan floorplan
	PINS_EXACT=1 PINS_REFERENCE=$(REVA_RESULTS)/2_floorplan.odb PINS_ODB=$(GRADE_RESULTS)/2_floorplan.odb \
		openroad -exit -no_init -threads 1 scripts/check_pins.tcl

reva1100-early: reva1100-place
	signoff run signoff/xtc_reva_1100.toml --early $(GRADE_RESULTS)/3_3_place_gp.odb -D results=$(GRADE_RESULTS) \
		--out build/signoff/xtc_reva_1100.place -j $(NUM_CORES)

reva1100-picture: reva1100-place
	mkdir -p build/reva_1100_flow
	echo "read_db $(GRADE_RESULTS)/3_3_place_gp.odb; write_def $(CURDIR)/build/reva_1100_flow/place.def" | \
		openroad -no_init -exit -threads 1
	$(PYTHON_EXE) scripts/place_picture.py build/reva_1100_flow/place.def build/reva_1100_flow/place.png

clean-reva1100:
	rm -rf $(GRADE_WORK)

# Post-route ECO
# The stage times a revision's routed database at every corner and mode as
# sign-off does, and hands it on unchanged where nothing misses. Otherwise
# it repairs it, routes only the nets that it changed while every other net
# is held, and leaves the result to the flow's own final report and GDS
# merge in the eco variant. ECO_WORK names another work folder, whose
# base results are then taken as they stand, without the flow's final
# target. ECO_REROUTE_MARGIN is how many more nets than were changed the
# router may reroute. ECO_ACCESS_PINS names a file of pins that the router
# found without access point (DRT-1231) in an earlier run, whose nets are
# then rerouted from the start.
ECO_WORK ?=
ECO_REROUTE_MARGIN ?= 10

ECO_STAGE = FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE="$(DONT_USE)" \
	ECO_REROUTE_MARGIN=$(ECO_REROUTE_MARGIN) $(if $(ECO_ACCESS_PINS),ECO_ACCESS_PINS=$(abspath $(ECO_ACCESS_PINS))) \
	scripts/eco.sh

.PHONY: eco revb-eco reva1100-eco
eco: $(if $(ECO_WORK),,final)
	$(ECO_STAGE) $(CURDIR)/flow/reva/config.mk $(if $(ECO_WORK),$(abspath $(ECO_WORK)),$(REVA_WORK))

# The grade's setup repair aims at 10 ps (run reva_1100_1) by Vt swaps
# alone, which move no cell, so that only the swapped cells' nets are
# routed again (run reva_1100_2).
reva1100-eco: $(if $(ECO_WORK),,reva1100-final)
	XTC_FUNC_SDC=$(CURDIR)/constraints/func_1100.sdc ECO_SETUP_MARGIN=10 ECO_VT_SWAP=1 \
		ECO_ATTEMPTS=$${ECO_ATTEMPTS:-8} \
		$(ECO_STAGE) $(CURDIR)/flow/reva_1100/config.mk $(if $(ECO_WORK),$(abspath $(ECO_WORK)),$(GRADE_WORK))

revb-eco: $(if $(ECO_WORK),,revb-final)
	$(ECO_STAGE) $(CURDIR)/flow/revb/config.mk $(if $(ECO_WORK),$(abspath $(ECO_WORK)),$(REVB_WORK))

# Revision B, ECO 1
# The tile sequence change is a script on revision B's database from the
# post-route ECO stage (eco/run.sh). It applies the patch in eco/ to a copy
# in build/eco1/src, synthesizes that copy with the frozen settings, edits
# and routes the database in the post-route ECO stage, and repairs the
# result there if it misses. ECO1_START names another start folder, which
# is then taken as it stands.
ECO1_START ?=
ECO1_FINAL = $(CURDIR)/build/eco1/work/results/asap7/xtc/eco

.PHONY: eco1-patch revb-eco1
eco1-patch:
	eco/apply.sh build/eco1/src

revb-eco1: $(if $(ECO1_START),,revb-eco)
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE="$(DONT_USE)" \
		ECO_REROUTE_MARGIN=$(ECO_REROUTE_MARGIN) $(if $(ECO1_START),ECO1_START=$(abspath $(ECO1_START))) \
		eco/run.sh

# Every level to GDS, sign-off and the own checks
# Revision A's synthesis and floorplan come first, since the pin checks of
# revision B and of the grade read that floorplan. Revisions A and B and
# the 1.1 GHz grade then run side by side, the revisions on SIGNOFF_CORES
# threads each and the grade on GRADE_CORES, with their logs in
# build/logs. Each flow keeps its thread count, since the tools' results
# repeat exactly only at a fixed count. Each step runs even when an
# earlier one fails, and the target fails at the end if any did. The own
# checks and sign-off read the database of the ECO stage, or the routed
# one where that stage fails.
# The idle configuration runs only the power check, over the workload's
# idle window, for the idle-power ratio. SIGNOFF_FLAGS is given to the
# whole sign-off run of each level (--release for a release), and
# GRADE_SIGNOFF_FLAGS to the grade's.
SIGNOFF_CORES ?= 7
GRADE_CORES ?= 7
SIGNOFF_FLAGS ?=
GRADE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
REVA_ECO = $(REVA_WORK)/results/asap7/xtc/eco
REVB_ECO = $(REVB_WORK)/results/asap7/xtc/eco

.PHONY: signoff signoff-reva signoff-revb signoff-revb-eco1 signoff-reva-1100
signoff:
	mkdir -p build/logs
	$(MAKE) floorplan NUM_CORES=$(SIGNOFF_CORES)
	@echo "signoff: revisions A and B and the 1.1 GHz grade side by side, logs in build/logs"
	status=0; \
	$(MAKE) signoff-reva NUM_CORES=$(SIGNOFF_CORES) > build/logs/signoff-reva.log 2>&1 & reva=$$!; \
	$(MAKE) signoff-revb NUM_CORES=$(SIGNOFF_CORES) SIGNOFF_ECO1=1 > build/logs/signoff-revb.log 2>&1 & revb=$$!; \
	$(MAKE) signoff-reva-1100 NUM_CORES=$(GRADE_CORES) > build/logs/signoff-reva-1100.log 2>&1 & grade=$$!; \
	wait $$reva || status=1; \
	wait $$revb || status=1; \
	wait $$grade || status=1; \
	grep -h -E "^(signoff-rev[ab]:|signoff-revb-eco1:|signoff-reva-1100:|SIGNOFF|SCAN|FOURSTATE|MINIMUM RESET|IDLE GATES|clock:|slvt:|pins:|floorplan:|idle:|macro:|eco-timing:|eco1:).*(PASS|FAIL|OPEN|ERROR|passed|failed)" \
		build/logs/signoff-reva.log build/logs/signoff-revb.log build/logs/signoff-revb-eco1.log \
		build/logs/signoff-reva-1100.log; \
	tests/fourstate/run.sh || status=1; \
	tests/fourstate/run_minimum.sh || status=1; \
	tests/idle/run_idle_gates.sh || status=1; \
	exit $$status

signoff-reva:
	status=0; \
	$(MAKE) eco || status=1; \
	final=$(REVA_ECO); \
	if [ ! -s $$final/6_final.odb ]; then \
		final=$(REVA_RESULTS); \
		echo "signoff-reva: FAIL eco stage, the checks read $$final"; \
	fi; \
	CLOCK_DB=$$final/6_final.odb CLOCK_SPEF=$$final/6_final.spef FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/check_clock.tcl || status=1; \
	CHECK_DB=$$final/6_final.odb openroad -exit -no_init -threads 1 scripts/check_slvt.tcl || status=1; \
	SCAN_DB=$$final/6_final.odb BUILD_DIR=build/scan/reva_final FLOW_HOME=$(FLOW_HOME) \
		tests/scan/run.sh final || status=1; \
	BUILD_DIR=build/gates/reva_minimum_reset FLOW_HOME=$(FLOW_HOME) \
		tests/fourstate/run_minimum_gates.sh $$final/6_final.v || status=1; \
	signoff run signoff/xtc_reva.toml $(SIGNOFF_FLAGS) -D results=$$final -j $(NUM_CORES) || status=1; \
	scripts/check_eco_timing.sh $$final build/signoff/xtc_reva || status=1; \
	$(PYTHON_EXE) scripts/check_macro_power.py build/signoff/xtc_reva || status=1; \
	signoff run signoff/xtc_reva.idle.toml --only power -D results=$$final -j $(NUM_CORES) || status=1; \
	$(PYTHON_EXE) scripts/check_idle_power.py build/signoff/xtc_reva \
		build/signoff/xtc_reva_idle || status=1; \
	echo "signoff-reva: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# The 1.1 GHz grade: revision A's own checks, with the grade's functional
# constraints for the clock check and the pin check against revision A on
# every edge.
signoff-reva-1100:
	status=0; \
	$(MAKE) reva1100-eco || status=1; \
	final=$(GRADE_ECO); \
	if [ ! -s $$final/6_final.odb ]; then \
		final=$(GRADE_RESULTS); \
		echo "signoff-reva-1100: FAIL eco stage, the checks read $$final"; \
	fi; \
	XTC_FUNC_SDC=$(CURDIR)/constraints/func_1100.sdc \
	CLOCK_DB=$$final/6_final.odb CLOCK_SPEF=$$final/6_final.spef FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/check_clock.tcl || status=1; \
	PINS_EXACT=1 PINS_REFERENCE=$(REVA_RESULTS)/2_floorplan.odb PINS_ODB=$$final/6_final.odb \
		openroad -exit -no_init -threads 1 scripts/check_pins.tcl || status=1; \
	CHECK_ODB=$(GRADE_RESULTS)/3_3_place_gp.odb CHECK_CONFIG=$(CURDIR)/flow/reva/config.mk UTILIZATION_RANGE="44 55" \
		openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl || status=1; \
	CHECK_DB=$$final/6_final.odb openroad -exit -no_init -threads 1 scripts/check_slvt.tcl || status=1; \
	SCAN_DB=$$final/6_final.odb BUILD_DIR=build/scan/reva_1100_final FLOW_HOME=$(FLOW_HOME) \
		tests/scan/run.sh final || status=1; \
	BUILD_DIR=build/gates/reva_1100_minimum_reset FLOW_HOME=$(FLOW_HOME) \
		tests/fourstate/run_minimum_gates.sh $$final/6_final.v || status=1; \
	signoff run signoff/xtc_reva_1100.toml $(GRADE_SIGNOFF_FLAGS) -D results=$$final -j $(NUM_CORES) || status=1; \
	scripts/check_eco_timing.sh $$final build/signoff/xtc_reva_1100 || status=1; \
	$(PYTHON_EXE) scripts/check_macro_power.py build/signoff/xtc_reva_1100 || status=1; \
	signoff run signoff/xtc_reva_1100.idle.toml --only power -D results=$$final -j $(NUM_CORES) || status=1; \
	$(PYTHON_EXE) scripts/check_idle_power.py build/signoff/xtc_reva_1100 \
		build/signoff/xtc_reva_1100_idle || status=1; \
	echo "signoff-reva-1100: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# With SIGNOFF_ECO1 = 1, ECO 1 starts from revision B's database as soon as
# the post-route ECO stage has written it, beside revision B's checks.
SIGNOFF_ECO1 ?=

signoff-revb:
	status=0; \
	$(MAKE) revb-eco || status=1; \
	final=$(REVB_ECO); \
	if [ ! -s $$final/6_final.odb ]; then \
		final=$(REVB_RESULTS); \
		echo "signoff-revb: FAIL eco stage, the checks read $$final"; \
	fi; \
	eco1=; \
	if [ "$(SIGNOFF_ECO1)" = 1 ]; then \
		echo "signoff-revb: ECO 1 from $$final, log in build/logs/signoff-revb-eco1.log"; \
		$(MAKE) signoff-revb-eco1 ECO1_START=$$final > build/logs/signoff-revb-eco1.log 2>&1 & eco1=$$!; \
	fi; \
	CLOCK_DB=$$final/6_final.odb CLOCK_SPEF=$$final/6_final.spef FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/check_clock.tcl || status=1; \
	PINS_REFERENCE=$(REVA_RESULTS)/2_floorplan.odb PINS_ODB=$$final/6_final.odb \
		openroad -exit -no_init -threads 1 scripts/check_pins.tcl || status=1; \
	CHECK_DB=$$final/6_final.odb openroad -exit -no_init -threads 1 scripts/check_slvt.tcl || status=1; \
	SCAN_DB=$$final/6_final.odb BUILD_DIR=build/scan/revb_final FLOW_HOME=$(FLOW_HOME) \
		tests/scan/run.sh final || status=1; \
	BUILD_DIR=build/gates/revb_minimum_reset FLOW_HOME=$(FLOW_HOME) \
		tests/fourstate/run_minimum_gates.sh $$final/6_final.v || status=1; \
	signoff run signoff/xtc_revb.toml $(SIGNOFF_FLAGS) -D results=$$final -j $(NUM_CORES) || status=1; \
	scripts/check_eco_timing.sh $$final build/signoff/xtc_revb || status=1; \
	$(PYTHON_EXE) scripts/check_macro_power.py build/signoff/xtc_revb || status=1; \
	signoff run signoff/xtc_revb.idle.toml --only power -D results=$$final -j $(NUM_CORES) || status=1; \
	$(PYTHON_EXE) scripts/check_idle_power.py build/signoff/xtc_revb \
		build/signoff/xtc_revb_idle || status=1; \
	if [ -n "$$eco1" ]; then \
		wait $$eco1 || status=1; \
	fi; \
	echo "signoff-revb: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# ECO 1 checks the patched RTL with the RTL-level own tests as well.
signoff-revb-eco1:
	status=0; \
	$(MAKE) revb-eco1 || status=1; \
	final=$(ECO1_FINAL); \
	if [ ! -s $$final/6_final.odb ]; then \
		echo "signoff-revb-eco1: FAIL the ECO wrote no database in $$final"; \
		exit 1; \
	fi; \
	CLOCK_DB=$$final/6_final.odb CLOCK_SPEF=$$final/6_final.spef FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/check_clock.tcl || status=1; \
	PINS_REFERENCE=$(REVA_RESULTS)/2_floorplan.odb PINS_ODB=$$final/6_final.odb \
		openroad -exit -no_init -threads 1 scripts/check_pins.tcl || status=1; \
	CHECK_DB=$$final/6_final.odb openroad -exit -no_init -threads 1 scripts/check_slvt.tcl || status=1; \
	SCAN_DB=$$final/6_final.odb BUILD_DIR=build/scan/revb_eco1_final FLOW_HOME=$(FLOW_HOME) \
		tests/scan/run.sh final || status=1; \
	BUILD_DIR=build/gates/revb_eco1_minimum_reset FLOW_HOME=$(FLOW_HOME) \
		tests/fourstate/run_minimum_gates.sh $$final/6_final.v || status=1; \
	DESIGN_JSON=build/eco1/src/design.json BUILD_DIR=build/eco1/fourstate FLOW_HOME=$(FLOW_HOME) \
		tests/fourstate/run.sh || status=1; \
	DESIGN_JSON=build/eco1/src/design.json BUILD_DIR=build/eco1/minimum_reset FLOW_HOME=$(FLOW_HOME) \
		tests/fourstate/run_minimum.sh || status=1; \
	DESIGN_JSON=build/eco1/src/design.json BUILD_DIR=build/eco1/idle_gates FLOW_HOME=$(FLOW_HOME) \
		tests/idle/run_idle_gates.sh || status=1; \
	signoff run signoff/xtc_revb_eco1.toml $(SIGNOFF_FLAGS) -D results=$$final -j $(NUM_CORES) || status=1; \
	scripts/check_eco_timing.sh $$final build/signoff/xtc_revb_eco1 || status=1; \
	$(PYTHON_EXE) scripts/check_macro_power.py build/signoff/xtc_revb_eco1 || status=1; \
	signoff run signoff/xtc_revb_eco1.idle.toml --only power -D results=$$final -j $(NUM_CORES) || status=1; \
	$(PYTHON_EXE) scripts/check_idle_power.py build/signoff/xtc_revb_eco1 \
		build/signoff/xtc_revb_eco1_idle || status=1; \
	echo "signoff-revb-eco1: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Hand-off views
# REVA_FINAL, REVB_FINAL and ECO1_VIEWS_FINAL name the folder of each final
# database. The flow runs first only when they name the flow's own results.
# The supply pins follow the feed points of the sign-off configuration, so
# REVA_FEED and REVB_FEED must describe the same grid as the database.
# Timing sessions run two at a time on one thread each, and each session
# loads one corner only.
REVA_FINAL ?= $(REVA_ECO)
REVB_FINAL ?= $(REVB_ECO)
REVA_FEED ?= signoff/xtc_reva.toml
REVB_FEED ?= signoff/xtc_revb.toml
ECO1_VIEWS_FINAL ?= $(ECO1_FINAL)
ECO1_FEED ?= signoff/xtc_revb_eco1.toml
HANDOFF_DIR ?= build/handoff
VIEW_SCENES = func:slow func:typical func:fast shift:slow shift:typical shift:fast

# Run a script once for each mode and corner
# $(1) environment, $(2) script, $(3) log folder and prefix
define each_scene
	printf '%s\n' $(VIEW_SCENES) | xargs -P 2 -I{} sh -c ' \
		mode=$${0%%:*}; corner=$${0##*:}; log=$(3).$$mode.$$corner.log; \
		VIEW_MODE=$$mode VIEW_CORNER=$$corner $(1) FLOW_HOME=$(FLOW_HOME) \
			openroad -exit -no_init -threads 1 $(2) > $$log 2>&1 \
			|| { grep -v STA-1212 $$log | tail -n 20; echo "FAIL $$mode $$corner, see $$log"; exit 255; }; \
		grep -E "^(views|check):" $$log' {}
endef

# Write and check the views of one revision
# $(1) database folder, $(2) views folder, $(3) feed configuration
define handoff_views
	rm -rf $(2) $(2).check $(2).logs
	mkdir -p $(2) $(2).logs
	VIEW_STEP=layout VIEW_DB=$(1)/6_final.odb VIEW_FEED=$(3) VIEW_OUT=$(2) \
		FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads 2 scripts/write_views.tcl \
		> $(2).logs/layout.log 2>&1 || { tail -n 20 $(2).logs/layout.log; exit 1; }
	grep "^views:" $(2).logs/layout.log
	$(call each_scene,VIEW_STEP=model VIEW_DB=$(1)/6_final.odb VIEW_OUT=$(2),scripts/write_views.tcl,$(2).logs/views)
	cp $(1)/6_final.gds $(2)/xtc.gds
	$(call check_views,$(1),$(2),$(3))
endef

define check_views
	rm -rf $(2).check
	mkdir -p $(2).check $(2).logs
	CHECK_STEP=layout CHECK_DB=$(1)/6_final.odb CHECK_VIEWS=$(2) CHECK_OUT=$(2).check \
		FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads 1 scripts/check_views.tcl \
		> $(2).logs/check.layout.log 2>&1 || { tail -n 20 $(2).logs/check.layout.log; exit 1; }
	grep "^check:" $(2).logs/check.layout.log
	$(call each_scene,CHECK_STEP=timing CHECK_DB=$(1)/6_final.odb CHECK_VIEWS=$(2) CHECK_OUT=$(2).check,scripts/check_views.tcl,$(2).logs/check)
	$(PYTHON_EXE) scripts/check_views.py $(2) $(2).check $(3)
endef

.PHONY: handoff revb-handoff revb-eco1-handoff reva1100-handoff check-handoff revb-check-handoff \
	revb-eco1-check-handoff reva1100-check-handoff
handoff: $(if $(filter $(REVA_ECO),$(REVA_FINAL)),eco)
	$(call handoff_views,$(REVA_FINAL),$(HANDOFF_DIR)/reva,$(REVA_FEED))

revb-handoff: $(if $(filter $(REVB_ECO),$(REVB_FINAL)),revb-eco)
	$(call handoff_views,$(REVB_FINAL),$(HANDOFF_DIR)/revb,$(REVB_FEED))

# ECO 1 keeps revision B's grid and so its feed points.
revb-eco1-handoff: $(if $(filter $(ECO1_FINAL),$(ECO1_VIEWS_FINAL)),revb-eco1)
	$(call handoff_views,$(ECO1_VIEWS_FINAL),$(HANDOFF_DIR)/revb_eco1,$(ECO1_FEED))

# The grade's views are written from its own functional constraints and
# keep revision A's grid and so its feed points.
GRADE_FINAL ?= $(GRADE_ECO)
GRADE_FEED ?= signoff/xtc_reva_1100.toml
reva1100-handoff reva1100-check-handoff: export XTC_FUNC_SDC = $(CURDIR)/constraints/func_1100.sdc

reva1100-handoff: $(if $(filter $(GRADE_ECO),$(GRADE_FINAL)),reva1100-eco)
	$(call handoff_views,$(GRADE_FINAL),$(HANDOFF_DIR)/reva_1100,$(GRADE_FEED))

# Check views that are already written
check-handoff:
	$(call check_views,$(REVA_FINAL),$(HANDOFF_DIR)/reva,$(REVA_FEED))

revb-check-handoff:
	$(call check_views,$(REVB_FINAL),$(HANDOFF_DIR)/revb,$(REVB_FEED))

revb-eco1-check-handoff:
	$(call check_views,$(ECO1_VIEWS_FINAL),$(HANDOFF_DIR)/revb_eco1,$(ECO1_FEED))

reva1100-check-handoff:
	$(call check_views,$(GRADE_FINAL),$(HANDOFF_DIR)/reva_1100,$(GRADE_FEED))

.PHONY: feed-points
feed-points: floorplan revb-floorplan
	FEED_DB=$(REVA_RESULTS)/2_floorplan.odb openroad -exit -no_init -threads 1 scripts/feed_points.tcl
	FEED_DB=$(REVB_RESULTS)/2_floorplan.odb openroad -exit -no_init -threads 1 scripts/feed_points.tcl

# Checks run on every landing
# Without a NUM_CORES from the caller, CI splits every core of the machine
# between its lanes rather than taking the default of 8.
.PHONY: ci
ci:
	$(if $(filter file,$(origin NUM_CORES)),,NUM_CORES=$(NUM_CORES)) scripts/ci.sh
