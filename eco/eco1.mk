# ============================================================================
# eco1.mk   release 1.1 ECO: registered ring outputs on release 1.0
# ============================================================================

ECO1_BUILD   ?= build/eco1
ECO1_SRC     := $(ECO1_BUILD)/src
ECO1_DIR     ?= build/wpq_slice_eco1
ECO1_PATCHES := $(sort $(wildcard eco/patches/*.patch))

.PHONY: eco1-src

# The patched copy of the RTL, bench and constraints. Release 1.0's files
# stay as they are, and the copy's design.json names the copied files. A
# copy equal to the one in place leaves it alone, since runs that read it
# may be under way.
eco1-src:
	@rm -rf $(ECO1_SRC).new
	@mkdir -p $(ECO1_SRC).new
	@cp -r rtl tb constraints design.json $(ECO1_SRC).new/
	@for p in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC).new < $$p || exit 1; done
	@sed -i 's#"\(rtl\|tb\|constraints\)/#"$(ECO1_SRC)/\1/#' $(ECO1_SRC).new/design.json
	@if diff -r -q $(ECO1_SRC).new $(ECO1_SRC) > /dev/null 2>&1; then \
	  rm -rf $(ECO1_SRC).new; \
	  echo "eco1-src: $(words $(ECO1_PATCHES)) patches applied, equal to $(ECO1_SRC)"; \
	else \
	  rm -rf $(ECO1_SRC); \
	  mv $(ECO1_SRC).new $(ECO1_SRC); \
	  echo "eco1-src: $(words $(ECO1_PATCHES)) patches applied in $(ECO1_SRC)"; \
	fi

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

ECO1_SYNTH := $(ECO1_BUILD)/synth/wpq_slice.synth.v

.PHONY: eco1-synth

eco1-synth: eco1-src
	$(MAKE) synth SYNTH_DIR=$(ECO1_BUILD)/synth \
	  SYNTH_RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))')"

# ----------------------------------------------------------------------------
# ECO stages on release 1.0's final database
# ----------------------------------------------------------------------------

ECO1_THREADS ?= $(THREADS)
RELEASE_DIR  := $(DESIGN_DIR)

define eco1_stage
	@mkdir -p $(ECO1_DIR)/logs $(ECO1_DIR)/reports
	@start=$$(date +%s); \
	RELEASE_DIR=$(RELEASE_DIR) ECO1_DIR=$(ECO1_DIR) DESIGN_DIR=$(ECO1_DIR) ECO1_SYNTH=$(ECO1_SYNTH) ECO1_SRC=$(ECO1_SRC) \
	THREADS=$(ECO1_THREADS) SDC_FILES=$(ECO1_SRC)/constraints/wpq_slice_func.sdc SHIFT_SDC=$(ECO1_SRC)/constraints/wpq_slice_shift.sdc \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(1) 2>&1 | tee $(ECO1_DIR)/logs/$(if $(2),$(2),$(@F:.odb=.log)); \
	status=$$?; \
	echo "$(@F) $(notdir $(1)) $$(( $$(date +%s) - start )) s at $(ECO1_THREADS) threads" >> $(ECO1_DIR)/reports/runtime.rpt; \
	if [ $$status -ne 0 ]; then rm -f $@; fi; \
	exit $$status
endef

.PHONY: eco1-start eco1-cones eco1-stitch eco1-route eco1-swap eco1-final eco1-gds

eco1-start:  $(ECO1_DIR)/1_start.odb
eco1-cones:  $(ECO1_DIR)/2_cones.odb
eco1-stitch: $(ECO1_DIR)/3_stitch.odb
eco1-route:  $(ECO1_DIR)/6_route.odb
eco1-swap:   $(ECO1_DIR)/6_eco.odb
eco1-final:  $(ECO1_DIR)/final.odb
eco1-gds:    $(ECO1_DIR)/final.gds

$(ECO1_DIR)/1_start.sha: $(DESIGN_DIR)/final.odb FORCE
	$(call stamp,flow/platform.tcl eco/start.tcl $(DESIGN_DIR)/final.odb)
# Release 1.0's repair records come along, since its cells stay.
$(ECO1_DIR)/1_start.odb: $(ECO1_DIR)/1_start.sha
	$(call eco1_stage,eco/start.tcl)
	cp $(DESIGN_DIR)/reports/inserted_*.rpt $(ECO1_DIR)/reports/

$(ECO1_DIR)/2_cones.sha: $(ECO1_DIR)/1_start.odb eco1-synth FORCE
	$(call stamp,flow/platform.tcl eco/cones.tcl $(ECO1_SYNTH) $(ECO1_DIR)/1_start.odb)
$(ECO1_DIR)/2_cones.odb: $(ECO1_DIR)/2_cones.sha
	$(call eco1_stage,eco/cones.tcl)

$(ECO1_DIR)/3_stitch.sha: $(ECO1_DIR)/2_cones.odb FORCE
	$(call stamp,flow/platform.tcl eco/stitch.tcl $(DESIGN_DIR)/reports/scan_chains.rpt $(ECO1_DIR)/2_cones.odb)
$(ECO1_DIR)/3_stitch.odb: $(ECO1_DIR)/3_stitch.sha
	$(call eco1_stage,eco/stitch.tcl)

# route.tcl writes the routed database under the name that release 1.0's
# final stage reads, 6_eco.odb; it is kept as 6_route.odb, and the swap
# stage makes 6_eco.odb from it.
$(ECO1_DIR)/6_route.sha: $(ECO1_DIR)/3_stitch.odb eco1-src FORCE
	$(call stamp,flow/platform.tcl flow/modes.tcl flow/constraints.tcl eco/route.tcl $(ECO1_SRC)/constraints/wpq_slice_func.sdc $(ECO1_SRC)/constraints/wpq_slice_shift.sdc $(ECO1_DIR)/3_stitch.odb)
$(ECO1_DIR)/6_route.odb: $(ECO1_DIR)/6_route.sha
	$(call eco1_stage,eco/route.tcl)
	mv $(ECO1_DIR)/6_eco.odb $@

# Threshold swaps of three release 1.0 cells, which keep every cell and wire
$(ECO1_DIR)/6_eco.sha: $(ECO1_DIR)/6_route.odb FORCE
	$(call stamp,flow/platform.tcl eco/swap.tcl $(ECO1_DIR)/6_route.odb)
$(ECO1_DIR)/6_eco.odb: $(ECO1_DIR)/6_eco.sha
	$(call eco1_stage,eco/swap.tcl)

# Fill, final database, netlist and parasitics, and the GDS, by release
# 1.0's own final stage and stream-out
$(ECO1_DIR)/final.sha: $(ECO1_DIR)/6_eco.odb eco1-src FORCE
	$(call stamp,flow/platform.tcl flow/constraints.tcl flow/final.tcl $(ECO1_SRC)/constraints/wpq_slice_func.sdc $(ECO1_DIR)/6_eco.odb)
$(ECO1_DIR)/final.odb: $(ECO1_DIR)/final.sha
	$(call eco1_stage,flow/final.tcl)

$(ECO1_DIR)/final_gds.sha: $(ECO1_DIR)/final.odb FORCE
	$(call stamp,flow/gds.py $(ECO1_DIR)/final.def)
$(ECO1_DIR)/final.gds: $(ECO1_DIR)/final_gds.sha
	DESIGN_DIR=$(ECO1_DIR) $(PYTHON_EXE) flow/gds.py 2>&1 | tee $(ECO1_DIR)/logs/final_gds.log

# ============================================================================
# Views and own target checks of the ECO level
# ============================================================================

ECO1_VIEWS     ?= $(ECO1_BUILD)/views
ECO1_COMMITTED ?= views/wpq_slice_eco1
ECO1_FUNC_SDC  := $(ECO1_SRC)/constraints/wpq_slice_func.sdc
ECO1_SHIFT_SDC := $(ECO1_SRC)/constraints/wpq_slice_shift.sdc

# The view rules run alone on the ECO database, so that no stage of
# release 1.0 is made for it.
ECO1_VIEW_MAKE := $(MAKE) -f flow/views.mk DESIGN_DIR=$(ECO1_DIR) VIEWS_DIR=$(ECO1_VIEWS) \
                  VIEW_CONSTRAINTS=$(ECO1_SRC)/constraints COMMITTED_VIEWS=$(ECO1_COMMITTED)

.PHONY: eco1-views eco1-check-views eco1-targets

eco1-views: $(ECO1_DIR)/final.gds
	$(ECO1_VIEW_MAKE) views

# Release 1.0's checks, its abstract's pins kept, and no ring arc
eco1-check-views:
	@status=0; \
	$(ECO1_VIEW_MAKE) REFERENCE_LEF=views/wpq_slice.lef check-views || status=1; \
	sh scripts/check_views/ring_arcs.sh $(ECO1_VIEWS) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Own target checks
# ----------------------------------------------------------------------------

# The utilization target is the starting figure of the floorplan. The ECO
# keeps release 1.0's outline and placement, so the figure is read on release
# 1.0's placed database. Every routed database reads higher, 55.45% on
# release 1.0's final one.
ECO1_PLACED_DB ?= $(DESIGN_DIR)/3_place.odb
ECO1_SPEF      := SPEF_SLOW=$(ECO1_DIR)/final.spef SPEF_FAST=$(ECO1_DIR)/final.spef

# Hold buffers are counted by every repair record, release 1.0's among them,
# so each of its records must lie beside the ECO's own, unchanged.
eco1-targets: $(ECO1_DIR)/final.odb
	@status=0; \
	for record in $(DESIGN_DIR)/reports/inserted_*.rpt; do \
	  if ! cmp -s $$record $(ECO1_DIR)/reports/$$(basename $$record); then \
	    echo "FAIL eco1-targets: $(ECO1_DIR)/reports/$$(basename $$record) is missing or differs from $$record"; \
	    status=1; \
	  fi; \
	done; \
	if [ ! -f $(ECO1_DIR)/reports/inserted_eco1.rpt ]; then \
	  echo "FAIL eco1-targets: no repair record $(ECO1_DIR)/reports/inserted_eco1.rpt"; \
	  status=1; \
	fi; \
	export DESIGN_DIR=$(ECO1_DIR) SDC_FILES=$(ECO1_FUNC_SDC); \
	TARGET_DB=$(ECO1_PLACED_DB) $(TARGET_CHECK) scripts/check_targets/utilization.tcl || status=1; \
	TARGET_DB=$(ECO1_DIR)/final.odb $(TARGET_CHECK) scripts/check_targets/slvt_share.tcl || status=1; \
	TARGET_DB=$(ECO1_DIR)/final.odb $(TARGET_CHECK) scripts/check_targets/hold_buffers.tcl || status=1; \
	TARGET_DB=$(ECO1_DIR)/final.odb $(ECO1_SPEF) $(TARGET_CHECK) scripts/check_targets/clock_tree.tcl || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------

.PHONY: eco1-pictures

# The floorplan and the ring strip of the ECO's final database, into its
# reports; runs/ holds copies of those that a run record shows.
eco1-pictures: $(ECO1_DIR)/final.odb
	PICTURE_DB=$(ECO1_DIR)/final.odb PICTURE_DIR=$(ECO1_DIR)/reports \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit eco/picture.tcl
