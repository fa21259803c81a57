.PHONY: eco_source eco_final

# sweep interval ECO on the frozen layout
# The patch applies to a copy of the RTL, the testbench and design.json, whose file lists then name
# the copy. The layout is the frozen build's antenna-routed database with the patch's cells added,
# then the flow's repair rounds, antenna route, finish and views in a build folder of its own.
E := $(B)_eco
ECO_PATCH := eco/sweep_interval.patch

$(E)/src.sum: FORCE
	$(call track,$(ECO_PATCH) $(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv)) design.json eco/relocate.py)

$(E)/src/design.json: $(E)/src.sum
	rm -rf $(E)/src
	mkdir -p $(E)/src
	cp -r rtl tb design.json $(E)/src/
	patch -p1 --no-backup-if-mismatch -d $(E)/src < $(ECO_PATCH)
	$(PYTHON) eco/relocate.py $(E)/src/design.json $(E)/src

eco_source: $(E)/src/design.json

$(E)/lib/%.lib: $(B)/lib/%.lib
	@mkdir -p $(@D)
	cp $< $@

$(E)/lef/%.lef: $(B)/lef/%.lef
	@mkdir -p $(@D)
	cp $< $@

ECO_LIBS := $(foreach master,$(SRAMS),$(E)/lib/$(master).lib)
ECO_LEFS := $(foreach master,$(SRAMS),$(E)/lef/$(master).lef)

# the patched RTL, synthesized for the equivalence check
$(E)/synth.sum: FORCE $(E)/src/design.json $(ECO_LIBS)
	$(call track,$(E)/src/design.json $(E)/src/rtl/*.sv flow/config.tcl flow/synth.tcl $(ECO_LIBS))

$(E)/1_synth.v: $(E)/synth.sum
	time BUILD_DIR=$(E) \
	  DESIGN_FILES="$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(E)/src/design.json)" \
	  $(YOSYS) -q -l $(E)/logs/1_synth.log -c flow/synth.tcl
	@grep -E '[0-9] +cells$$' $(E)/reports/synth_stat.txt | head -1

# the frozen netlist's nets that the patch connects to
$(E)/patch_nets.tcl: $(B)/1_synth.v eco/find_nets.py
	@mkdir -p $(@D)
	$(PYTHON) eco/find_nets.py $(B)/1_synth.v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  --out $@

# patch, two repair rounds on extracted parasitics, and the antenna route
$(E)/patch.sum: FORCE $(B)/5_7_antenna.odb $(E)/patch_nets.tcl $(ECO_LIBS) $(ECO_LEFS)
	$(call track,$(B)/5_7_antenna.odb $(E)/patch_nets.tcl $(ECO_LIBS) $(ECO_LEFS) eco/sweep_interval.tcl flow/config.tcl \
	  flow/load.tcl flow/extract.tcl flow/eco.tcl flow/route_antenna.tcl constraints/func.sdc)

$(E)/5_7_antenna.odb: $(E)/patch.sum $(ECO_LIBS) $(ECO_LEFS)
	mkdir -p $(E)/logs $(E)/reports
	time BUILD_DIR=$(E) ECO_START=$(B)/5_7_antenna.odb $(OPENROAD) -log $(E)/logs/5_4_patch.log eco/sweep_interval.tcl
	BUILD_DIR=$(E) EXTRACT_DB=$(E)/5_4_eco.odb $(OPENROAD) -log $(E)/logs/5_4_extract.log flow/extract.tcl
	time BUILD_DIR=$(E) ECO_INPUT=5_4_eco ECO_OUTPUT=5_5_eco $(OPENROAD) -log $(E)/logs/5_5_eco.log flow/eco.tcl
	BUILD_DIR=$(E) EXTRACT_DB=$(E)/5_5_eco.odb $(OPENROAD) -log $(E)/logs/5_5_extract.log flow/extract.tcl
	time BUILD_DIR=$(E) ECO_INPUT=5_5_eco ECO_OUTPUT=5_6_eco $(OPENROAD) -log $(E)/logs/5_6_eco.log flow/eco.tcl
	BUILD_DIR=$(E) EXTRACT_DB=$(E)/5_6_eco.odb EXTRACT_CORNERS=ss_100C_1v60 \
	  $(OPENROAD) -log $(E)/logs/5_6_extract.log flow/extract.tcl
	time BUILD_DIR=$(E) $(OPENROAD) -log $(E)/logs/5_7_antenna.log flow/route_antenna.tcl

# final database, GDS and views through the flow's own rules
eco_final: $(E)/5_7_antenna.odb $(E)/1_synth.v
	$(MAKE) --no-print-directory BUILD_DIR=$(E) -o $(E)/5_7_antenna.odb final views
