# ============================================================================
# eco2.mk   release 1.1.1: release 1.1 with its repairs, a new layout
# ============================================================================

# Level wpq_slice_eco2 builds release 1.1's RTL (the base RTL, which holds
# the repairs, with eco/patches) from synthesis to GDS, through the base
# flow's stages and settings in a folder of its own. It runs none of the
# grade's flow steps, and release 1.1's ECO stages (eco/eco1.mk) are not
# part of it.

ECO2_BUILD     ?= build/eco2
ECO2_SRC       := $(ECO2_BUILD)/src
ECO2_DIR       ?= build/wpq_slice_eco2
ECO2_PATCHES   := $(sort $(wildcard eco/patches/*.patch))
ECO2_SYNTH     := $(ECO2_BUILD)/synth/wpq_slice.synth.v
ECO2_FUNC_SDC  := $(ECO2_SRC)/constraints/wpq_slice_func.sdc
ECO2_SHIFT_SDC := $(ECO2_SRC)/constraints/wpq_slice_shift.sdc
SIGNOFF_ECO2   ?= signoff/wpq_slice_eco2.toml

.PHONY: eco2-src eco2-synth eco2-floorplan eco2-place eco2-grt eco2-cts eco2-global eco2-route \
        eco2-eco eco2-final eco2-gds eco2-views eco2-check-views eco2-targets eco2-scan-flush \
        eco2-check-floorplan eco2-scan-flush-placed eco2-fourstate eco2-unit-benches repair-faults eco2-signoff

# The patched copy of the RTL, bench and constraints, with its design.json
# naming the copied files; a copy equal to the one in place is left alone,
# since runs that read it may be under way.
eco2-src:
	@rm -rf $(ECO2_SRC).new
	@mkdir -p $(ECO2_SRC).new
	@cp -r rtl tb constraints design.json $(ECO2_SRC).new/
	@for p in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC).new < $$p || exit 1; done
	@sed -i 's#"\(rtl\|tb\|constraints\)/#"$(ECO2_SRC)/\1/#' $(ECO2_SRC).new/design.json
	@if diff -r -q $(ECO2_SRC).new $(ECO2_SRC) > /dev/null 2>&1; then \
	  rm -rf $(ECO2_SRC).new; \
	  echo "eco2-src: $(words $(ECO2_PATCHES)) patches applied, equal to $(ECO2_SRC)"; \
	else \
	  rm -rf $(ECO2_SRC); \
	  mv $(ECO2_SRC).new $(ECO2_SRC); \
	  echo "eco2-src: $(words $(ECO2_PATCHES)) patches applied in $(ECO2_SRC)"; \
	fi

# The base flow's rules on the level's netlist, constraints and folder
ECO2_MAKE = $(MAKE) DESIGN_DIR=$(ECO2_DIR) NETLIST=$(ECO2_SYNTH) SYNTH_DIR=$(ECO2_BUILD)/synth \
  SYNTH_RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_SRC)/design.json"))["files"]))')" \
  SDC_FILES=$(ECO2_FUNC_SDC) SHIFT_SDC=$(ECO2_SHIFT_SDC) FLOW_HOOKS= ECO_RESULT=$(ECO2_DIR)/6_trim.odb

eco2-synth: eco2-src
	$(ECO2_MAKE) synth

eco2-floorplan eco2-place eco2-grt eco2-cts eco2-route eco2-eco eco2-final eco2-gds \
eco2-check-floorplan eco2-scan-flush-placed eco2-scan-flush: eco2-src
	$(ECO2_MAKE) $(subst eco2-,,$@)

# Delay buffers ahead of the macro clock pins that the ECO stage's offset
# trim left more than 8 ps early, and hold repair again, on the routed
# database
$(ECO2_DIR)/6_trim.sha: $(ECO2_DIR)/6_eco.odb FORCE
	$(call stamp,flow/platform.tcl flow/modes.tcl flow/constraints.tcl eco/eco2_trim.tcl scripts/check_targets/offsets.tcl $(ECO2_FUNC_SDC) $(ECO2_DIR)/6_eco.odb)
$(ECO2_DIR)/6_trim.odb: $(ECO2_DIR)/6_trim.sha
	@mkdir -p $(ECO2_DIR)/logs
	@start=$$(date +%s); \
	DESIGN_DIR=$(ECO2_DIR) SDC_FILES=$(ECO2_FUNC_SDC) SHIFT_SDC=$(ECO2_SHIFT_SDC) THREADS=$(THREADS) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit eco/eco2_trim.tcl 2>&1 | tee $(ECO2_DIR)/logs/6_trim.log; \
	status=$$?; \
	echo "$(@F) $$(( $$(date +%s) - start )) s at $(THREADS) threads" >> $(ECO2_DIR)/reports/runtime.rpt; \
	if [ $$status -ne 0 ]; then rm -f $@; fi; \
	exit $$status

# The global route stage's database, 6_grt.odb
eco2-global: eco2-src
	$(ECO2_MAKE) $(ECO2_DIR)/6_grt.odb

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

ECO2_VIEWS     ?= $(ECO2_BUILD)/views
ECO2_COMMITTED ?= views/wpq_slice_eco2
ECO2_VIEW_MAKE := $(MAKE) -f flow/views.mk DESIGN_DIR=$(ECO2_DIR) VIEWS_DIR=$(ECO2_VIEWS) \
                  VIEW_CONSTRAINTS=$(ECO2_SRC)/constraints COMMITTED_VIEWS=$(ECO2_COMMITTED)

eco2-views: eco2-gds
	$(ECO2_VIEW_MAKE) views

# The base checks, the abstract's outline and pins held to release 1.1's,
# and no arc from a ring input to a ring output
eco2-check-views: eco2-src
	@status=0; \
	$(ECO2_VIEW_MAKE) REFERENCE_LEF=views/wpq_slice_eco1/wpq_slice.lef check-views || status=1; \
	sh scripts/check_views/ring_arcs.sh $(ECO2_VIEWS) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Own target checks
# ----------------------------------------------------------------------------

ECO2_SPEF := SPEF_SLOW=$(ECO2_DIR)/final.spef SPEF_FAST=$(ECO2_DIR)/final.spef

eco2-targets: eco2-final
	@status=0; \
	export DESIGN_DIR=$(ECO2_DIR) SDC_FILES=$(ECO2_FUNC_SDC); \
	TARGET_DB=$(ECO2_DIR)/3_place.odb $(TARGET_CHECK) scripts/check_targets/utilization.tcl || status=1; \
	TARGET_DB=$(ECO2_DIR)/final.odb $(TARGET_CHECK) scripts/check_targets/slvt_share.tcl || status=1; \
	TARGET_DB=$(ECO2_DIR)/final.odb $(TARGET_CHECK) scripts/check_targets/hold_buffers.tcl || status=1; \
	TARGET_DB=$(ECO2_DIR)/final.odb $(ECO2_SPEF) $(TARGET_CHECK) scripts/check_targets/clock_tree.tcl || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# RTL runs of the copy
# ----------------------------------------------------------------------------

eco2-fourstate: eco2-src
	sh tests/fourstate.sh $(ECO2_SRC)/rtl/*.sv

eco2-unit-benches: eco2-src
	UNIT_RTL=$(ECO2_SRC)/rtl sh tests/unit_bench.sh remap_cycle build/tests/eco2_remap_cycle
	UNIT_RTL=$(ECO2_SRC)/rtl sh tests/unit_bench.sh event_count build/tests/eco2_event_count
	UNIT_RTL=$(ECO2_SRC)/rtl sh tests/unit_bench.sh remap_init build/tests/eco2_remap_init
	UNIT_RTL=$(ECO2_SRC)/rtl sh tests/core_reset_offer.sh build/tests/eco2_core_reset_offer
	UNIT_RTL=$(ECO2_SRC)/rtl sh tests/copy_rewrite.sh build/tests/eco2_copy_rewrite

# The repair benches on the copy with each repair reverted, which must fail
repair-faults: eco2-src
	sh tests/repair_faults.sh $(ECO2_SRC)/rtl build/tests/repair_faults

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

eco2-signoff: eco2-gds
	@status=0; \
	$(MAKE) eco2-views || status=1; \
	$(MAKE) eco2-check-views || status=1; \
	signoff run $(SIGNOFF_ECO2) -j $(THREADS) --out build/signoff_eco2 || status=1; \
	$(MAKE) eco2-targets || status=1; \
	$(MAKE) eco2-scan-flush || status=1; \
	exit $$status
