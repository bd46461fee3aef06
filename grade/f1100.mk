# ============================================================================
# f1100.mk   release 1.2: the 1.1 GHz grade of release 1.1, a full build
# ============================================================================

# The grade builds release 1.1's RTL (the base RTL with eco/patches) with
# the grade's own patches (grade/f1100/patches: its clock and budgets, and
# each RTL change with the report that called for it), from synthesis to
# GDS, through the base flow's stages in a folder of its own. Releases 1.0
# and 1.1 read none of its files.

F1100_BUILD     ?= build/f1100
F1100_SRC       := $(F1100_BUILD)/src
F1100_DIR       ?= build/wpq_slice_f1100
F1100_PATCHES   := $(sort $(wildcard eco/patches/*.patch)) $(sort $(wildcard grade/f1100/patches/*.patch))
F1100_SYNTH     := $(F1100_BUILD)/synth/wpq_slice.synth.v
F1100_FUNC_SDC  := $(F1100_SRC)/constraints/wpq_slice_func.sdc
F1100_SHIFT_SDC := $(F1100_SRC)/constraints/wpq_slice_shift.sdc
F1100_PERIOD_PS := 909
SIGNOFF_F1100   ?= signoff/wpq_slice_f1100.toml

.PHONY: f1100-src f1100-synth f1100-floorplan f1100-place f1100-grt f1100-cts f1100-global f1100-route \
        f1100-eco f1100-final f1100-gds f1100-views f1100-check-views f1100-targets f1100-scan-flush \
        f1100-scan-flush-placed f1100-signoff f1100-test

# The patched copy of the RTL, bench and constraints, with its design.json
# naming the copied files; a copy equal to the one in place is left alone.
f1100-src:
	@rm -rf $(F1100_SRC).new
	@mkdir -p $(F1100_SRC).new
	@cp -r rtl tb constraints design.json $(F1100_SRC).new/
	@for p in $(F1100_PATCHES); do patch -s -p1 -d $(F1100_SRC).new < $$p || exit 1; done
	@sed -i 's#"\(rtl\|tb\|constraints\)/#"$(F1100_SRC)/\1/#' $(F1100_SRC).new/design.json
	@if diff -r -q $(F1100_SRC).new $(F1100_SRC) > /dev/null 2>&1; then \
	  rm -rf $(F1100_SRC).new; \
	  echo "f1100-src: $(words $(F1100_PATCHES)) patches applied, equal to $(F1100_SRC)"; \
	else \
	  rm -rf $(F1100_SRC); \
	  mv $(F1100_SRC).new $(F1100_SRC); \
	  echo "f1100-src: $(words $(F1100_PATCHES)) patches applied in $(F1100_SRC)"; \
	fi

# The base flow's rules on the grade's netlist, constraints and folder
F1100_MAKE = $(MAKE) DESIGN_DIR=$(F1100_DIR) NETLIST=$(F1100_SYNTH) \
  SYNTH_DIR=$(F1100_BUILD)/synth SYNTH_PERIOD=$(F1100_PERIOD_PS) \
  SYNTH_RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("$(F1100_SRC)/design.json"))["files"]))')" \
  SDC_FILES=$(F1100_FUNC_SDC) SHIFT_SDC=$(F1100_SHIFT_SDC) FLOW_HOOKS=grade/f1100/hooks

f1100-synth: f1100-src
	$(F1100_MAKE) synth

f1100-floorplan f1100-place f1100-grt f1100-cts f1100-route f1100-eco f1100-final f1100-gds \
f1100-scan-flush-placed f1100-scan-flush: f1100-src
	$(F1100_MAKE) $(subst f1100-,,$@)

# The global route stage's database, 6_grt.odb
f1100-global: f1100-src
	$(F1100_MAKE) $(F1100_DIR)/6_grt.odb

# ----------------------------------------------------------------------------
# Views of the grade
# ----------------------------------------------------------------------------

F1100_VIEWS     ?= $(F1100_BUILD)/views
F1100_COMMITTED ?= views/wpq_slice_f1100
F1100_VIEW_MAKE := $(MAKE) -f flow/views.mk DESIGN_DIR=$(F1100_DIR) VIEWS_DIR=$(F1100_VIEWS) \
                   VIEW_CONSTRAINTS=$(F1100_SRC)/constraints COMMITTED_VIEWS=$(F1100_COMMITTED)

f1100-views: f1100-gds
	$(F1100_VIEW_MAKE) views

# The base checks, the abstract's outline and pins held to release 1.1's,
# and no arc from a ring input to a ring output
f1100-check-views: f1100-src
	@status=0; \
	$(F1100_VIEW_MAKE) REFERENCE_LEF=views/wpq_slice_eco1/wpq_slice.lef check-views || status=1; \
	sh scripts/check_views/ring_arcs.sh $(F1100_VIEWS) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Own target checks and scan flush
# ----------------------------------------------------------------------------

F1100_SPEF := SPEF_SLOW=$(F1100_DIR)/final.spef SPEF_FAST=$(F1100_DIR)/final.spef

f1100-targets: f1100-final
	@status=0; \
	export DESIGN_DIR=$(F1100_DIR) SDC_FILES=$(F1100_FUNC_SDC); \
	TARGET_DB=$(F1100_DIR)/3_place.odb $(TARGET_CHECK) scripts/check_targets/utilization.tcl || status=1; \
	TARGET_DB=$(F1100_DIR)/final.odb $(TARGET_CHECK) scripts/check_targets/slvt_share.tcl || status=1; \
	TARGET_DB=$(F1100_DIR)/final.odb $(TARGET_CHECK) scripts/check_targets/hold_buffers.tcl || status=1; \
	TARGET_DB=$(F1100_DIR)/final.odb $(F1100_SPEF) $(TARGET_CHECK) scripts/check_targets/clock_tree.tcl || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# RTL runs of the grade's copy
# ----------------------------------------------------------------------------

.PHONY: f1100-fourstate f1100-unit-benches

# The four-state run with the copy's files in place of the base RTL's
f1100-fourstate: f1100-src
	sh tests/fourstate.sh $(F1100_SRC)/rtl/*.sv

f1100-unit-benches: f1100-src
	UNIT_RTL=$(F1100_SRC)/rtl sh tests/unit_bench.sh remap_cycle build/tests/f1100_remap_cycle
	UNIT_RTL=$(F1100_SRC)/rtl sh tests/unit_bench.sh event_count build/tests/f1100_event_count
	UNIT_RTL=$(F1100_SRC)/rtl sh tests/unit_bench.sh remap_init build/tests/f1100_remap_init
	UNIT_RTL=$(F1100_SRC)/rtl sh tests/core_reset_offer.sh build/tests/f1100_core_reset_offer
	UNIT_RTL=$(F1100_SRC)/rtl sh tests/copy_rewrite.sh build/tests/f1100_copy_rewrite

# ----------------------------------------------------------------------------
# Placed-stage reports
# ----------------------------------------------------------------------------

.PHONY: f1100-endpoints

# Failing endpoints at SS by unit and start point, every macro pin's worst
# setup, and the host inputs' hold buffers, on the placement and the tree
f1100-endpoints: f1100-src
	@for stage in 3_place 5_cts 6_grt; do \
	  if [ -f $(F1100_DIR)/$$stage.odb ]; then \
	    ENDPOINTS_DB=$(F1100_DIR)/$$stage.odb ENDPOINTS_REPORT=$(F1100_DIR)/reports/endpoints_$$stage.rpt \
	    DESIGN_DIR=$(F1100_DIR) SDC_FILES=$(F1100_FUNC_SDC) THREADS=$(THREADS) \
	    openroad -no_init -no_splash -exit grade/f1100/endpoints.tcl > $(F1100_DIR)/logs/endpoints_$$stage.log 2>&1 || exit 1; \
	    head -2 $(F1100_DIR)/reports/endpoints_$$stage.rpt; \
	  fi; \
	done

# ----------------------------------------------------------------------------
# Sign-off of the grade
# ----------------------------------------------------------------------------

f1100-signoff: f1100-gds
	@status=0; \
	$(MAKE) f1100-views || status=1; \
	$(MAKE) f1100-check-views || status=1; \
	signoff run $(SIGNOFF_F1100) -j $(THREADS) --out build/signoff_f1100 || status=1; \
	$(MAKE) f1100-targets || status=1; \
	$(MAKE) f1100-scan-flush || status=1; \
	exit $$status
