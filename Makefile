# ============================================================================
# Makefile   WPQ slice build from RTL to global route, and checks
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS    ?= 12
DESIGN_DIR ?= build/wpq_slice
SDC_FILES  ?= constraints/wpq_slice_func.sdc
SHIFT_SDC  ?= constraints/wpq_slice_shift.sdc
SIGNOFF    ?= signoff/wpq_slice.toml

include flow/synth.mk

NETLIST ?= $(SYNTH_NETLIST)

export THREADS DESIGN_DIR NETLIST SDC_FILES SHIFT_SDC

# A grade's own flow steps (grade/f1100.mk), empty for the base flow
FLOW_HOOKS ?=
# Each stage's inputs name the hooks that its scripts source.
hooks = $(if $(FLOW_HOOKS),$(wildcard $(addprefix $(FLOW_HOOKS)/,$(1))))
export FLOW_HOOKS

include flow/views.mk
include eco/eco2.mk
include grade/f1100.mk

PYTHON_EXE ?= python3

.PHONY: flow floorplan pdn place grt cts route eco final gds check-floorplan scan-flush scan-flush-placed fourstate unit-benches ordering-cover test signoff targets model clean FORCE

flow: gds

floorplan: $(DESIGN_DIR)/1_floorplan.odb
pdn:       $(DESIGN_DIR)/2_pdn.odb
place:     $(DESIGN_DIR)/3_place.odb
grt:       $(DESIGN_DIR)/4_grt.odb
cts:       $(DESIGN_DIR)/5_cts.odb
route:     $(DESIGN_DIR)/6_route.odb
eco:       $(DESIGN_DIR)/6_eco.odb
final:     $(DESIGN_DIR)/final.odb
gds:       $(DESIGN_DIR)/final.gds

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage has a stamp holding the hash of its inputs' content. The stamp
# is rewritten only when the hash changes, so a stage reruns only when an
# input's content does, whatever the files' dates. The new hash goes through
# a file named by the shell's process id and is moved into place, so that
# two makes in one build (make targets beside make check-views) do not take
# each other's file.
define stamp
	@mkdir -p $(@D)
	@hash=$$({ openroad -version; echo '$(SDC_FILES)'; cat $(1); } | sha256sum | cut -c1-16); \
	if [ "$$hash" != "$$(cat $@ 2>/dev/null)" ]; then echo "$$hash" > $@.new.$$$$ && mv $@.new.$$$$ $@; fi
endef

# Each stage is one OpenROAD session that reads the previous checkpoint. A
# failed stage leaves no checkpoint behind.
define run_stage
	@mkdir -p $(DESIGN_DIR)/logs $(DESIGN_DIR)/reports
	@start=$$(date +%s); \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/$(1).tcl 2>&1 | tee $(DESIGN_DIR)/logs/$(@F:.odb=.log); \
	status=$$?; \
	echo "$(@F) $$(( $$(date +%s) - start )) s at $(THREADS) threads" >> $(DESIGN_DIR)/reports/runtime.rpt; \
	if [ $$status -ne 0 ]; then rm -f $@; fi; \
	exit $$status
endef

FLOORPLAN_INPUTS := flow/platform.tcl flow/floorplan.tcl flow/pins.tcl $(NETLIST)
PDN_INPUTS       := flow/platform.tcl flow/pdn.tcl $(DESIGN_DIR)/1_floorplan.odb
PLACE_INPUTS     := flow/platform.tcl flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl $(call hooks,after_global_placement.tcl before_detailed_placement.tcl scan_ends.tcl) $(SDC_FILES) $(DESIGN_DIR)/2_pdn.odb
GRT_INPUTS       := flow/platform.tcl flow/grt.tcl $(SDC_FILES) $(DESIGN_DIR)/3_place.odb
CTS_INPUTS       := flow/platform.tcl flow/constraints.tcl flow/cts.tcl flow/clock_trunk.tcl $(call hooks,clock_trunk.tcl) $(SDC_FILES) $(DESIGN_DIR)/3_place.odb
GLOBAL_INPUTS    := flow/platform.tcl flow/constraints.tcl flow/modes.tcl flow/hold_trim.tcl flow/global_route.tcl flow/clock_report.tcl $(call hooks,repair_cells.tcl) $(SDC_FILES) $(SHIFT_SDC) $(DESIGN_DIR)/5_cts.odb
DETAIL_INPUTS    := flow/platform.tcl flow/detail_route.tcl $(DESIGN_DIR)/6_grt.odb
ECO_INPUTS       := flow/platform.tcl flow/constraints.tcl flow/modes.tcl flow/hold_trim.tcl flow/eco.tcl flow/offset_trim.tcl scripts/check_targets/offsets.tcl $(call hooks,repair_cells.tcl offset_early.tcl) $(SDC_FILES) $(SHIFT_SDC) $(DESIGN_DIR)/6_route.odb
# The database that the final stage reads, the ECO stage's unless a level
# adds a stage after it
ECO_RESULT       ?= $(DESIGN_DIR)/6_eco.odb
FINAL_INPUTS     := flow/platform.tcl flow/constraints.tcl flow/final.tcl $(SDC_FILES) $(ECO_RESULT)
GDS_INPUTS       := flow/gds.py $(DESIGN_DIR)/final.def

$(DESIGN_DIR)/1_floorplan.sha: $(NETLIST) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))
$(DESIGN_DIR)/1_floorplan.odb: $(DESIGN_DIR)/1_floorplan.sha
	$(call run_stage,floorplan)

$(DESIGN_DIR)/2_pdn.sha: $(DESIGN_DIR)/1_floorplan.odb FORCE
	$(call stamp,$(PDN_INPUTS))
$(DESIGN_DIR)/2_pdn.odb: $(DESIGN_DIR)/2_pdn.sha
	$(call run_stage,pdn)

$(DESIGN_DIR)/3_place.sha: $(DESIGN_DIR)/2_pdn.odb FORCE
	$(call stamp,$(PLACE_INPUTS))
$(DESIGN_DIR)/3_place.odb: $(DESIGN_DIR)/3_place.sha
	$(call run_stage,place)

$(DESIGN_DIR)/4_grt.sha: $(DESIGN_DIR)/3_place.odb FORCE
	$(call stamp,$(GRT_INPUTS))
$(DESIGN_DIR)/4_grt.odb: $(DESIGN_DIR)/4_grt.sha
	$(call run_stage,grt)

# The clock tree stage starts from the placement, beside the congestion check
# of 4_grt.odb.
$(DESIGN_DIR)/5_cts.sha: $(DESIGN_DIR)/3_place.odb FORCE
	$(call stamp,$(CTS_INPUTS))
$(DESIGN_DIR)/5_cts.odb: $(DESIGN_DIR)/5_cts.sha
	$(call run_stage,cts)

$(DESIGN_DIR)/6_grt.sha: $(DESIGN_DIR)/5_cts.odb FORCE
	$(call stamp,$(GLOBAL_INPUTS))
$(DESIGN_DIR)/6_grt.odb: $(DESIGN_DIR)/6_grt.sha
	$(call run_stage,global_route)

$(DESIGN_DIR)/6_route.sha: $(DESIGN_DIR)/6_grt.odb FORCE
	$(call stamp,$(DETAIL_INPUTS))
$(DESIGN_DIR)/6_route.odb: $(DESIGN_DIR)/6_route.sha
	$(call run_stage,detail_route)

# Electrical, offset, setup and hold repair on the routed database, in both
# modes, and the router again on every touched net
$(DESIGN_DIR)/6_eco.sha: $(DESIGN_DIR)/6_route.odb FORCE
	$(call stamp,$(ECO_INPUTS))
$(DESIGN_DIR)/6_eco.odb: $(DESIGN_DIR)/6_eco.sha
	$(call run_stage,eco)

# Fill, the final database and DEF, and the parasitics of both corners
$(DESIGN_DIR)/final.sha: $(ECO_RESULT) FORCE
	$(call stamp,$(FINAL_INPUTS))
$(DESIGN_DIR)/final.odb: export FINAL_DB := $(ECO_RESULT)
$(DESIGN_DIR)/final.odb: $(DESIGN_DIR)/final.sha
	$(call run_stage,final)

$(DESIGN_DIR)/final_gds.sha: $(DESIGN_DIR)/final.odb FORCE
	$(call stamp,$(GDS_INPUTS))
$(DESIGN_DIR)/final.gds: $(DESIGN_DIR)/final_gds.sha
	$(PYTHON_EXE) flow/gds.py 2>&1 | tee $(DESIGN_DIR)/logs/final_gds.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(DESIGN_DIR)/3_place.odb
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Scan shift through every chain, on the placed or the final netlist
scan-flush-placed: $(DESIGN_DIR)/3_place.odb
	sh tests/scan_flush.sh $(DESIGN_DIR)/3_place.v $(DESIGN_DIR)/reports/scan_chains.rpt placed

scan-flush: $(DESIGN_DIR)/final.odb
	sh tests/scan_flush.sh $(DESIGN_DIR)/final.v $(DESIGN_DIR)/reports/scan_chains.rpt final

test:
	$(MAKE) eco2-synth
	signoff run $(SIGNOFF_ECO2) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff_eco2_ci
	signoff run $(SIGNOFF_ECO2) -j $(THREADS) --early $(ECO2_SYNTH) --out build/signoff_eco2_early
	$(MAKE) f1100-synth
	signoff run $(SIGNOFF_F1100) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff_f1100_ci
	signoff run $(SIGNOFF_F1100) -j $(THREADS) --early $(F1100_SYNTH) --out build/signoff_f1100_early
	$(MAKE) eco2-fourstate
	$(MAKE) eco2-unit-benches
	$(MAKE) repair-faults
	$(MAKE) f1100-fourstate
	$(MAKE) f1100-unit-benches
	$(MAKE) eco2-place
	signoff run $(SIGNOFF_ECO2) -j $(THREADS) --early $(ECO2_DIR)/3_place.odb --out build/signoff_eco2_placed
	$(MAKE) eco2-check-floorplan
	$(MAKE) eco2-scan-flush-placed

fourstate:
	sh tests/fourstate.sh

# Remap unit through a full start-gap cycle (about a minute), and the event
# counters past 2^20
unit-benches:
	sh tests/unit_bench.sh remap_cycle
	sh tests/unit_bench.sh event_count
	sh tests/unit_bench.sh remap_init
	sh tests/core_reset_offer.sh
	sh tests/copy_rewrite.sh

# Merge ordering cases reached by the ordering run, outside CI
ordering-cover:
	sh tests/ordering_cover.sh

# Own target checks on the final database: utilization at the
# placement, SLVT share, hold-buffer area, and the clock tree and offsets
# with the extracted parasitics
TARGET_CHECK := openroad -no_init -no_splash -exit
FINAL_SPEF   := SPEF_SLOW=$(DESIGN_DIR)/final.spef SPEF_FAST=$(DESIGN_DIR)/final.spef

targets: $(DESIGN_DIR)/final.odb
	@status=0; \
	TARGET_DB=$(DESIGN_DIR)/3_place.odb $(TARGET_CHECK) scripts/check_targets/utilization.tcl || status=1; \
	TARGET_DB=$(DESIGN_DIR)/final.odb $(TARGET_CHECK) scripts/check_targets/slvt_share.tcl || status=1; \
	TARGET_DB=$(DESIGN_DIR)/final.odb $(TARGET_CHECK) scripts/check_targets/hold_buffers.tcl || status=1; \
	TARGET_DB=$(DESIGN_DIR)/final.odb $(FINAL_SPEF) $(TARGET_CHECK) scripts/check_targets/clock_tree.tcl || status=1; \
	exit $$status

# Each own check fails on a bad input
check-faults: $(DESIGN_DIR)/5_cts.odb
	sh tests/targets/run_faults.sh
	sh tests/scan_break.sh $(DESIGN_DIR)/3_place.v $(DESIGN_DIR)/reports/scan_chains.rpt 5 skip
	! sh tests/scan_flush.sh build/scan/broken.v $(DESIGN_DIR)/reports/scan_chains.rpt broken

# The full sign-off of release 1.1.1: its layout, views and their checks,
# the sign-off run, the own target checks and the scan flush
signoff: eco2-signoff

# Protocol models, run outside CI
model:
	$(MAKE) -C model

clean:
	rm -rf $(DESIGN_DIR) $(SYNTH_DIR) build/signoff_ci build/signoff_early
