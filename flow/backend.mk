.PHONY: cts route_global route eco final clocks views

# run-time copies of the SRAM LEFs
# The shipped LEFs give no gate area on the input pins, so antenna repair cannot see nets that end
# at a macro. Each input pin gets the area of a small gate.
SRAM_LEFS := $(foreach master,$(SRAMS),$(B)/lef/$(master).lef)

$(B)/lef/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	sed -e '/^ *DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# clock trees and timing repair
$(B)/cts.sum: FORCE $(B)/4_place.odb
	$(call track,$(B)/4_place.odb flow/config.tcl flow/load.tcl flow/cts.tcl constraints/func.sdc)

$(B)/5_1_cts.odb: $(B)/cts.sum $(B)/4_place.odb
	time BUILD_DIR=$(B) $(OPENROAD) -log $(B)/logs/5_1_cts.log flow/cts.tcl

cts: $(B)/5_1_cts.odb

# global route and antenna repair
$(B)/route_global.sum: FORCE $(B)/5_1_cts.odb $(SRAM_LEFS)
	$(call track,$(B)/5_1_cts.odb $(SRAM_LEFS) flow/config.tcl flow/load.tcl flow/route_global.tcl constraints/func.sdc)

$(B)/5_2_route_global.odb: $(B)/route_global.sum $(B)/5_1_cts.odb
	time BUILD_DIR=$(B) $(OPENROAD) -log $(B)/logs/5_2_route_global.log flow/route_global.tcl

route_global: $(B)/5_2_route_global.odb

# detailed route
$(B)/route.sum: FORCE $(B)/5_2_route_global.odb
	$(call track,$(B)/5_2_route_global.odb flow/config.tcl flow/load.tcl flow/route_detail.tcl)

$(B)/5_3_route.odb: $(B)/route.sum $(B)/5_2_route_global.odb
	time BUILD_DIR=$(B) $(OPENROAD) -log $(B)/logs/5_3_route.log flow/route_detail.tcl

route: $(B)/5_3_route.odb

# repair rounds on extracted parasitics
# The routed wires are extracted in a session of their own, since extraction alters them in memory.
# A second round reads the first round's wires extracted afresh, because cells that the first round
# adds on clock nets have no parasitics in its own session (run 11: hold -0.26 ns at SRAM inputs
# behind new SRAM clock buffers). ECO_ROUND=0 skips the repair in every round.
ECO_ROUND ?= 1

$(B)/eco.sum: FORCE $(B)/5_3_route.odb
	$(call track,$(B)/5_3_route.odb flow/config.tcl flow/load.tcl flow/extract.tcl flow/eco.tcl constraints/func.sdc,echo "ECO_ROUND=$(ECO_ROUND)";)

# A third round takes what the second round's own edits leave (release run: diodes and 19 rerouted
# nets took setup from +0.008 to -0.074 ns and left one antenna net), and does nothing on a clean block.
$(B)/5_6_eco.odb: $(B)/eco.sum $(B)/5_3_route.odb
	BUILD_DIR=$(B) EXTRACT_DB=$(B)/5_3_route.odb $(OPENROAD) -log $(B)/logs/5_3_extract.log flow/extract.tcl
	time BUILD_DIR=$(B) ECO_ROUND=$(ECO_ROUND) ECO_INPUT=5_3_route ECO_OUTPUT=5_4_eco \
	  $(OPENROAD) -log $(B)/logs/5_4_eco.log flow/eco.tcl
	BUILD_DIR=$(B) EXTRACT_DB=$(B)/5_4_eco.odb $(OPENROAD) -log $(B)/logs/5_4_extract.log flow/extract.tcl
	time BUILD_DIR=$(B) ECO_ROUND=$(ECO_ROUND) ECO_INPUT=5_4_eco ECO_OUTPUT=5_5_eco \
	  $(OPENROAD) -log $(B)/logs/5_5_eco.log flow/eco.tcl
	BUILD_DIR=$(B) EXTRACT_DB=$(B)/5_5_eco.odb $(OPENROAD) -log $(B)/logs/5_5_extract.log flow/extract.tcl
	time BUILD_DIR=$(B) ECO_ROUND=$(ECO_ROUND) ECO_INPUT=5_5_eco ECO_OUTPUT=5_6_eco \
	  $(OPENROAD) -log $(B)/logs/5_6_eco.log flow/eco.tcl
	BUILD_DIR=$(B) EXTRACT_DB=$(B)/5_6_eco.odb EXTRACT_CORNERS=ss_100C_1v60 \
	  $(OPENROAD) -log $(B)/logs/5_6_extract.log flow/extract.tcl

eco: $(B)/5_6_eco.odb

# nets whose diodes the router left off the gate's met1 piece, routed again above met1
$(B)/antenna.sum: FORCE $(B)/5_6_eco.odb
	$(call track,$(B)/5_6_eco.odb flow/config.tcl flow/load.tcl flow/extract.tcl flow/route_antenna.tcl)

$(B)/5_7_antenna.odb: $(B)/antenna.sum $(B)/5_6_eco.odb
	time BUILD_DIR=$(B) $(OPENROAD) -log $(B)/logs/5_7_antenna.log flow/route_antenna.tcl

# fill, final database, netlist, parasitics and GDS
$(B)/final.sum: FORCE $(B)/5_7_antenna.odb
	$(call track,$(B)/5_7_antenna.odb flow/config.tcl flow/load.tcl flow/finish.tcl flow/stream_gds.py)

$(B)/6_final.odb $(B)/6_final.gds &: $(B)/final.sum $(B)/5_7_antenna.odb
	time BUILD_DIR=$(B) $(OPENROAD) -log $(B)/logs/6_final.log flow/finish.tcl

final: $(B)/6_final.gds

# clock latency, skew, slew and gate enables, one corner and mode a session
# DATABASE selects another checkpoint, such as $(B)/5_1_cts.odb with placement estimates. The shift
# mode is read only for the slew of the clock network.
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_DATABASE = $(or $(DATABASE),$(B)/6_final.odb)
CLOCK_LIMITS ?= all
CLOCK_MODES = $(if $(filter targets,$(CLOCK_LIMITS)),func,func shift)

clocks: $(CLOCK_DATABASE)
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  for mode in $(CLOCK_MODES); do \
	    BUILD_DIR=$(B) DATABASE=$(CLOCK_DATABASE) CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_LIMITS=$(CLOCK_LIMITS) \
	      $(OPENROAD) -log $(B)/logs/clocks_$${corner}_$$mode.log scripts/clock_report.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# hand-off views: GDS, abstract, netlists, parasitics, a timing model per corner (one corner a
# session) and the constraints of each mode as timed, each read back by the tool that uses it
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(B)/views/phoebe_ddq_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(B)/views/phoebe_ddq_$(mode).sdc) $(B)/views/phoebe_ddq.v

$(B)/views.sum: FORCE $(B)/6_final.odb
	$(call track,$(B)/6_final.odb flow/config.tcl flow/views.tcl constraints/func.sdc constraints/shift.sdc)

$(B)/views/phoebe_ddq_%.lib: $(B)/views.sum
	BUILD_DIR=$(B) VIEW=liberty VIEW_CORNER=$* $(OPENROAD) -log $(B)/logs/views_$*.log flow/views.tcl

$(B)/views/phoebe_ddq_%.sdc: $(B)/views.sum
	BUILD_DIR=$(B) VIEW=sdc VIEW_MODE=$* $(OPENROAD) -log $(B)/logs/views_$*.log flow/views.tcl

$(B)/views/phoebe_ddq.v: $(B)/views.sum
	BUILD_DIR=$(B) VIEW=netlist $(OPENROAD) -log $(B)/logs/views_netlist.log flow/views.tcl

views: $(VIEW_FILES)
	cp $(B)/6_final.gds $(B)/views/phoebe_ddq.gds
	cp $(B)/6_final.lef $(B)/views/phoebe_ddq.lef
	cp $(foreach corner,$(VIEW_CORNERS),$(B)/6_final_$(corner).spef) $(B)/views/
	BUILD_DIR=$(B) $(OPENROAD) -log $(B)/logs/views_check.log flow/views_check.tcl
	for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    BUILD_DIR=$(B) VIEW_CORNER=$$corner VIEW_MODE=$$mode sta -no_init -exit flow/views_sta.tcl \
	      > $(B)/logs/views_sta_$${corner}_$$mode.log 2>&1 || { tail -20 $(B)/logs/views_sta_$${corner}_$$mode.log; exit 1; }; \
	    grep '^constraints' $(B)/logs/views_sta_$${corner}_$$mode.log; \
	  done; \
	done
	ls -l $(B)/views
