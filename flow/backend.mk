.PHONY: cts route_global route eco final clocks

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

# repair round on extracted parasitics
$(B)/eco.sum: FORCE $(B)/5_3_route.odb
	$(call track,$(B)/5_3_route.odb flow/config.tcl flow/load.tcl flow/eco.tcl constraints/func.sdc)

$(B)/5_4_eco.odb: $(B)/eco.sum $(B)/5_3_route.odb
	time BUILD_DIR=$(B) $(OPENROAD) -log $(B)/logs/5_4_eco.log flow/eco.tcl

eco: $(B)/5_4_eco.odb

# fill, final database, netlist, parasitics and GDS
$(B)/final.sum: FORCE $(B)/5_4_eco.odb
	$(call track,$(B)/5_4_eco.odb flow/config.tcl flow/load.tcl flow/finish.tcl flow/stream_gds.py)

$(B)/6_final.odb $(B)/6_final.gds &: $(B)/final.sum $(B)/5_4_eco.odb
	time BUILD_DIR=$(B) $(OPENROAD) -log $(B)/logs/6_final.log flow/finish.tcl

final: $(B)/6_final.gds

# clock latency and skew per region at every corner
clocks: $(B)/6_final.odb
	BUILD_DIR=$(B) $(OPENROAD) -log $(B)/logs/clock_report.log scripts/clock_report.tcl
