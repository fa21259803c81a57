SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

DESIGN_JSON ?= design.json
BUILD_DIR ?= build/phoebe_ddq
SIGNOFF_CONFIG ?= signoff/phoebe_ddq.toml
ECO_SIGNOFF_CONFIG ?= signoff/phoebe_ddq_eco.toml
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -threads 12 -exit
SIGNOFF ?= signoff

B := $(BUILD_DIR)
DESIGN_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS := $(foreach master,$(SRAMS),$(B)/lib/$(master).lib)
TOOL_VERSIONS := $(shell $(YOSYS) -V 2>/dev/null; openroad -version 2>/dev/null)

# A stage reruns when the hash of its inputs changes. Each checkpoint depends on its stage's hash
# file alone, which is rewritten only when a hash differs, so dates never trigger work and an
# unchanged upstream result stops the chain.
define track
	@mkdir -p $(@D) $(B)/logs $(B)/reports
	@{ sha256sum $(1); echo "$(TOOL_VERSIONS)"; $(2) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all tools synth floorplan pdn global place early ci own signoff model picture clean FORCE
all: place

# run-time copies of the macro views
# The 40 ps slew limit on addr0 and wmask0 stops the resizer at the slow corner, so the flow's
# copy leaves it out and the constraints hold those pins to the design's limit instead.
$(B)/lib/%.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# synthesis
# The netlist depends on the RTL files and their order, not on the rest of design.json, so a change
# to the testbench's runs does not rebuild the back end.
$(B)/synth.sum: FORCE $(SRAM_LIBS)
	$(call track,$(DESIGN_FILES) flow/config.tcl flow/synth.tcl $(SRAM_LIBS),echo "$(DESIGN_FILES)";)

$(B)/1_synth.v: $(B)/synth.sum
	time BUILD_DIR=$(B) DESIGN_FILES="$(DESIGN_FILES)" \
	  $(YOSYS) -q -l $(B)/logs/1_synth.log -c flow/synth.tcl
	@grep -E '[0-9] +cells$$' $(B)/reports/synth_stat.txt | head -1

synth: $(B)/1_synth.v

# floorplan, macros, pins, taps and scan flops
$(B)/floorplan.sum: FORCE $(B)/1_synth.v
	$(call track,$(B)/1_synth.v flow/config.tcl flow/load.tcl flow/floorplan.tcl)

$(B)/2_floorplan.odb: $(B)/floorplan.sum
	time BUILD_DIR=$(B) $(OPENROAD) -log $(B)/logs/2_floorplan.log flow/floorplan.tcl

floorplan: $(B)/2_floorplan.odb

# power grid
$(B)/pdn.sum: FORCE $(B)/2_floorplan.odb
	$(call track,$(B)/2_floorplan.odb flow/config.tcl flow/load.tcl flow/pdn.tcl)

$(B)/3_pdn.odb: $(B)/pdn.sum
	time BUILD_DIR=$(B) $(OPENROAD) -log $(B)/logs/3_pdn.log flow/pdn.tcl

pdn: $(B)/3_pdn.odb

# global placement
# GLOBAL_TIMING_DRIVEN=0 places without the timing-driven rounds, for continuous integration only.
# PLACE_UNITS=1 fences each unit in its planned area (flow/place_units.tcl).
GLOBAL_TIMING_DRIVEN ?= 1
PLACE_UNITS ?= 0

$(B)/global.sum: FORCE $(B)/3_pdn.odb
	$(call track,$(B)/3_pdn.odb flow/config.tcl flow/load.tcl flow/read_capture.tcl flow/place_global.tcl flow/place_units.tcl flow/scan_chains.tcl constraints/func.sdc,echo "GLOBAL_TIMING_DRIVEN=$(GLOBAL_TIMING_DRIVEN) PLACE_UNITS=$(PLACE_UNITS)";)

$(B)/4_1_global.odb: $(B)/global.sum
	time BUILD_DIR=$(B) GLOBAL_TIMING_DRIVEN=$(GLOBAL_TIMING_DRIVEN) PLACE_UNITS=$(PLACE_UNITS) $(OPENROAD) -log $(B)/logs/4_1_global.log flow/place_global.tcl

# detailed placement
$(B)/detail.sum: FORCE $(B)/4_1_global.odb
	$(call track,$(B)/4_1_global.odb flow/config.tcl flow/load.tcl flow/place_detail.tcl constraints/func.sdc)

$(B)/4_place.odb: $(B)/detail.sum
	time BUILD_DIR=$(B) $(OPENROAD) -log $(B)/logs/4_place.log flow/place_detail.tcl

place: $(B)/4_place.odb

include flow/backend.mk
include eco/eco.mk

# checks
early: $(B)/4_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(B)/4_place.odb --out build/signoff-early

# every command and module that the build and the checks call, checked before any work starts
tools:
	bash scripts/check_tools.sh $(TOOL_CHECKS)

# Every step runs, so that one report shows all that fails.
# unit benches, the latency and four-state scripts and the reference model's tests
own: tools
	bash tests/run_own.sh

# The flow runs through global placement beside the function checks, and the early sign-off and
# floorplan checks read its database. The testbench also runs on the sweep interval ECO's patched RTL.
global: $(B)/4_1_global.odb

ci:
	@mkdir -p $(B)
	status=0; \
	$(MAKE) global GLOBAL_TIMING_DRIVEN=0 > $(B)/ci_flow.log 2>&1 & flow=$$!; \
	$(MAKE) own > build/ci_own.log 2>&1 & own=$$!; \
	{ $(MAKE) eco_source && $(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only design,bench --out build/signoff-eco-function; } \
	  > build/ci_eco.log 2>&1 & eco=$$!; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function || status=1; \
	wait $$own || status=1; \
	cat build/ci_own.log; \
	wait $$eco || status=1; \
	cat build/ci_eco.log; \
	if wait $$flow; then \
	  tail -40 $(B)/ci_flow.log; \
	  $(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(B)/4_1_global.odb --out build/signoff-early || status=1; \
	  openroad -no_init -no_splash -exit -python scripts/check_floorplan.py $(B)/4_1_global.odb --global-placement --netlist $(B)/1_synth.v || status=1; \
	else \
	  cat $(B)/ci_flow.log; \
	  status=1; \
	fi; \
	exit $$status

# every check on the released layout, the frozen layout with the sweep interval ECO, from a clean
# checkout to GDS
# The sign-off run reads only the final database, so it runs beside the own checks. The layout checks
# read the ECO's final database and the frozen placement that it keeps.
signoff: TOOL_CHECKS = layout
signoff: tools final views eco_final
	status=0; \
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --out build/signoff-full > build/signoff-full.log 2>&1 & full=$$!; \
	$(MAKE) own || status=1; \
	FLOW_BUILD=$(E) PLACE_BUILD=$(B) bash tests/run_own.sh layout || status=1; \
	wait $$full || status=1; \
	cat build/signoff-full.log; \
	exit $$status

model:
	bash model/murphi/run.sh

# the picture in the README, from the final database
picture: $(B)/6_final.odb
	BUILD_DIR=$(B) DATABASE=$(B)/6_final.odb PICTURE=doc/layout.png $(OPENROAD) scripts/layout_picture.tcl

clean:
	rm -rf $(B) $(E) build/signoff-function build/signoff-eco-function build/signoff-early build/signoff-full

FORCE:
