# ============================================================================
# views.mk   hand-off views and their read-back checks
# ============================================================================

# The ECO level runs this file alone, on its own database and constraints.
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

VIEWS_DIR        ?= build/views
VIEW_CONSTRAINTS ?= constraints
COMMITTED_VIEWS  ?= views
VIEW_CORNERS     := SS TT FF
VIEW_MODES       := func shift
VIEW_RUN         := openroad -no_init -no_splash -exit
VIEW_LOGS        := $(VIEWS_DIR)/logs
VIEW_INPUTS      := flow/views/corner_libs.tcl $(DESIGN_DIR)/final.odb $(DESIGN_DIR)/final.spef

SMALL_VIEWS := $(VIEWS_DIR)/wpq_slice.lef $(VIEWS_DIR)/wpq_slice.pins.csv $(VIEWS_DIR)/wpq_slice.pins.rst \
               $(VIEW_CORNERS:%=$(VIEWS_DIR)/wpq_slice_%.lib) $(VIEW_MODES:%=$(VIEWS_DIR)/wpq_slice_%.sdc)
LARGE_VIEWS := $(VIEWS_DIR)/wpq_slice.gds $(VIEWS_DIR)/wpq_slice.v $(VIEWS_DIR)/wpq_slice.spef
FLAT_TABLES := $(VIEW_CORNERS:%=$(VIEWS_DIR)/check/flat_%.txt)

export VIEWS_DIR VIEW_CONSTRAINTS

.PHONY: views check-views

# Each session on the final database takes a few GB, so two run at once.
# The small views are committed under views/.
views: $(DESIGN_DIR)/final.gds
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j2 $(SMALL_VIEWS) $(LARGE_VIEWS)
	mkdir -p $(COMMITTED_VIEWS)
	cp $(SMALL_VIEWS) $(COMMITTED_VIEWS)/

# LEF read back, each model read by OpenSTA and held to flat timing
check-views:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j2 $(SMALL_VIEWS) $(FLAT_TABLES)
	@status=0; \
	sh scripts/check_views/lef.sh || status=1; \
	sh scripts/check_views/models.sh || status=1; \
	exit $$status

$(VIEWS_DIR)/wpq_slice.gds: $(DESIGN_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/wpq_slice.v: $(DESIGN_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/wpq_slice.spef: $(DESIGN_DIR)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/wpq_slice.lef: flow/views/abstract.tcl $(DESIGN_DIR)/final.odb
	@mkdir -p $(VIEW_LOGS)
	$(VIEW_RUN) flow/views/abstract.tcl 2>&1 | tee $(VIEW_LOGS)/abstract.log || { rm -f $@; exit 1; }

$(VIEWS_DIR)/wpq_slice.pins.csv $(VIEWS_DIR)/wpq_slice.pins.rst &: flow/views/pins.tcl $(VIEW_CONSTRAINTS)/wpq_slice_func.sdc $(VIEW_INPUTS)
	@mkdir -p $(VIEW_LOGS)
	$(VIEW_RUN) flow/views/pins.tcl 2>&1 | tee $(VIEW_LOGS)/pins.log || { rm -f $(VIEWS_DIR)/wpq_slice.pins.*; exit 1; }

$(VIEWS_DIR)/wpq_slice_%.lib: flow/views/liberty.tcl $(VIEW_CONSTRAINTS)/wpq_slice_func.sdc $(VIEW_INPUTS)
	@mkdir -p $(VIEW_LOGS)
	VIEW_CORNER=$* $(VIEW_RUN) flow/views/liberty.tcl 2>&1 | tee $(VIEW_LOGS)/liberty_$*.log || { rm -f $@; exit 1; }

$(VIEWS_DIR)/wpq_slice_%.sdc: flow/views/sdc.tcl $(VIEW_CONSTRAINTS)/wpq_slice_%.sdc $(VIEW_INPUTS)
	@mkdir -p $(VIEW_LOGS)
	VIEW_MODE=$* $(VIEW_RUN) flow/views/sdc.tcl 2>&1 | tee $(VIEW_LOGS)/sdc_$*.log || { rm -f $@; exit 1; }

$(VIEWS_DIR)/check/flat_%.txt: scripts/check_views/flat_timing.tcl scripts/check_views/port_timing.tcl $(VIEW_CONSTRAINTS)/wpq_slice_func.sdc $(VIEW_INPUTS)
	@mkdir -p $(VIEW_LOGS)
	VIEW_CORNER=$* CHECK_DIR=$(@D) $(VIEW_RUN) scripts/check_views/flat_timing.tcl 2>&1 | tee $(VIEW_LOGS)/flat_$*.log || { rm -f $@; exit 1; }
