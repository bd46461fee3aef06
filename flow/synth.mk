# ============================================================================
# synth.mk   synthesis target, rerun when its inputs change
# ============================================================================

ENTRIES       ?= 40
SYNTH_PERIOD  ?= 1000
SYNTH_THREADS ?= 4
SYNTH_DIR     ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/wpq_slice.synth.v
SYNTH_RTL     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Content hash of everything that shapes the netlist
SYNTH_INPUTS  := $(SYNTH_RTL) flow/synth.tcl flow/synth.mk
SYNTH_HASH    := $(shell { echo '$(SYNTH_RTL) ENTRIES=$(ENTRIES) SYNTH_PERIOD=$(SYNTH_PERIOD)'; yosys -V; cat $(SYNTH_INPUTS); } | sha256sum | cut -c1-16)

.PHONY: synth synth-inputs

synth: $(SYNTH_NETLIST)

# The stamp is rewritten only when the hash differs, so its date moves only
# on a change of content.
$(SYNTH_DIR)/inputs.sha: synth-inputs
	@mkdir -p $(@D)
	@echo '$(SYNTH_HASH)' | cmp -s - $@ || echo '$(SYNTH_HASH)' > $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	ENTRIES=$(ENTRIES) SYNTH_PERIOD=$(SYNTH_PERIOD) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DIR=$(SYNTH_DIR) SYNTH_RTL='$(SYNTH_RTL)' \
	  yosys -q -l $(SYNTH_DIR)/yosys.log -c flow/synth.tcl
