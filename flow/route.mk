# Deveron-TDI routing, finishing and hand-off views

.PHONY: groute droute final picture gds views eco

# Route from the production clock tree. CTS_STAGE=cts-trial routes the trial tree instead.
CTS_STAGE ?= cts
export CTS_STAGE

# global routing
export GROUTE_ADJUSTMENTS := Metal2 0.5 Metal3 0.3 Metal4 0.0 Metal5 0.1
export GROUTE_HOLD_MARGIN := 0.15
# Setup slack that the hold repair keeps, for the 0.27 ns that setup lost from global route to
# extraction in the handed-off layout of the frozen RTL.
export GROUTE_HOLD_SETUP_MARGIN := 0.3
export GROUTE_ELECTRICAL_MARGIN := 15
export ANTENNA_MARGIN := 30
# Farthest that a bank pin's diode may stand from the pin (flow/diodes.tcl). On the placed
# database the legalizer moved the 544 new diodes up to 17.6 um, beside the packed registers that
# take the bank outputs.
export MACRO_DIODE_RANGE := 20
GROUTE_SETTINGS := CTS_STAGE GROUTE_ADJUSTMENTS GROUTE_HOLD_MARGIN GROUTE_HOLD_SETUP_MARGIN GROUTE_ELECTRICAL_MARGIN LAYER_CAPACITANCE \
    ANTENNA_MARGIN MACRO_DIODE_RANGE MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS

$(eval $(call checksums,groute,$(SESSION) flow/repair.tcl flow/diodes.tcl flow/route_global.tcl $(SDC_FILES) $(FLOW_DIR)/$(CTS_STAGE)/tdi.odb,$(GROUTE_SETTINGS)))
$(FLOW_DIR)/groute/tdi.odb: $(FLOW_DIR)/groute/inputs.md5
	$(call openroad_stage,groute,route_global)
groute: $(FLOW_DIR)/groute/tdi.odb

# detailed routing
export DROUTE_ANTENNA_ROUNDS := 3
# Decap cells with their capacitance in fF at the typical corner, from scripts/decap_capacitance,
# and the total in pF: about what the block switches in a cycle at full load (doc/spec.rst).
export DECAP_CELLS := sg13g2_decap_8 35.5 sg13g2_decap_4 17.9
export DECAP_TARGET_PF := 200
DROUTE_SETTINGS := DROUTE_ANTENNA_ROUNDS NUM_CORES DECAP_CELLS DECAP_TARGET_PF

$(eval $(call checksums,droute,$(SESSION) flow/route_detail.tcl $(FLOW_DIR)/groute/tdi.odb,$(DROUTE_SETTINGS)))
$(FLOW_DIR)/droute/tdi.odb: $(FLOW_DIR)/droute/inputs.md5
	$(call openroad_stage,droute,route_detail)
droute: $(FLOW_DIR)/droute/tdi.odb

# Fill with plain filler cells only, because the kit's decap cells break rule M1.b.
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
FINAL_SETTINGS := FILL_CELLS RCX_RULES

$(eval $(call checksums,final,$(SESSION) flow/finish.tcl $(SDC_FILES) $(FLOW_DIR)/droute/tdi.odb,$(FINAL_SETTINGS)))
$(FLOW_DIR)/final/tdi.odb: $(FLOW_DIR)/final/inputs.md5
	$(call openroad_stage,final,finish)
final: $(FLOW_DIR)/final/tdi.odb

# The ECO round's database is the one handed off: the picture, the GDS and the views come from it.
export HANDOFF_STAGE := eco
HANDOFF_DIR := $(FLOW_DIR)/$(HANDOFF_STAGE)

# Draw the routed design from its DEF.
$(HANDOFF_DIR)/layout.png: $(HANDOFF_DIR)/tdi.odb flow/picture.py
	@PICTURE_DEF=$(HANDOFF_DIR)/tdi.def PICTURE_FILE=$@ PICTURE_ROUTED=1 \
	    PICTURE_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)" \
	    klayout -zz -r flow/picture.py
# Mark the spare groups and the decap cells on a second picture, without the wires.
$(HANDOFF_DIR)/spares.png: $(HANDOFF_DIR)/tdi.odb flow/picture.py
	@PICTURE_DEF=$(HANDOFF_DIR)/tdi.def PICTURE_FILE=$@ PICTURE_SPARES=1 \
	    PICTURE_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)" \
	    klayout -zz -r flow/picture.py
picture: $(HANDOFF_DIR)/layout.png $(HANDOFF_DIR)/spares.png

# layout stream
GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
GDS_INPUTS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS) \
    $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map $(GDS_FILES)

$(eval $(call checksums,gds,flow/gds.py $(GDS_INPUTS) $(HANDOFF_DIR)/tdi.odb,HANDOFF_STAGE))
$(HANDOFF_DIR)/tdi.gds: $(FLOW_DIR)/gds/inputs.md5
	@echo "stage gds"
	@set -o pipefail; GDS_DEF=$(HANDOFF_DIR)/tdi.def GDS_OUTPUT=$@ GDS_TECH=$(PLATFORM_DIR)/sg13g2.lyt \
	    GDS_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)" \
	    GDS_CELLS="$(GDS_FILES)" klayout -zz -r flow/gds.py 2>&1 | tee $(FLOW_DIR)/gds/gds.log \
	    | grep "^gds:" || { rm -f $@; exit 1; }
gds: $(HANDOFF_DIR)/tdi.gds

# Write each timing view in a session of its own, because with several corners loaded the
# fast view takes the slow corner's clock to output.
VIEW_CORNERS := slow typical fast
# Resolve each mode's constraints into a stand-alone SDC on the slow extraction, where sign-off
# picks the reference registers of the port budgets. The project SDC needs the sign-off helper.
VIEW_MODES := func shift
$(eval $(call checksums,views,$(SESSION) flow/views.tcl scripts/handoff_sdc.tcl $(SDC_FILES) $(HANDOFF_DIR)/tdi.odb,HANDOFF_STAGE VIEW_CORNERS VIEW_MODES RCX_RULES FILL_CELLS))
$(FLOW_DIR)/views/passed: $(FLOW_DIR)/views/inputs.md5
	@echo "stage views"
	@rm -f $@ $(FLOW_DIR)/views/tdi_shared.sdc
	@set -o pipefail; for corner in $(VIEW_CORNERS); do \
	    CORNERS=$$corner $(OPENROAD) flow/views.tcl 2>&1 | tee $(FLOW_DIR)/views/views_$$corner.log | grep "^views:" \
	        || exit 1; \
	done
	@set -o pipefail; for mode in $(VIEW_MODES); do \
	    CORNERS=slow HANDOFF_MODE=$$mode $(OPENROAD) scripts/handoff_sdc.tcl 2>&1 | tee $(FLOW_DIR)/views/sdc_$$mode.log \
	        | grep "^views:" || exit 1; \
	done
	@touch $@
views: $(FLOW_DIR)/views/passed

# ECO round on the finished database, timed on its extraction. The global-route hold margin
# covers the change from route estimates to extraction, and added 537 hold buffers here where
# hold was already met at +0.033 ns, so the round keeps a margin of its own.
export ECO_HOLD_MARGIN := 0.03
export ECO_SETUP_MARGIN := 0.3
# Slew above which the round strengthens a net's driver: 85% of the library's 2.507 ns, the
# global-route stage's margin.
export ECO_MAX_SLEW := 2.13
# Capacitance in pF above which the round strengthens a drive-1 cell: 90% of its 0.3 pF limit.
export ECO_MAX_CAPACITANCE := 0.27
# Load slew in ns above which a net on a failing setup path whose driver has no stronger size gets
# a buffer beside the driver, about three times the slew of the routed data nets on the worst paths
export ECO_SPLIT_SLEW := 1.0
# Clock-pin slew in ns at the slow corner above which a register gets a leaf buffer of its own:
# the typical-corner limit of 150 ps came at about 0.2 ns at the slow corner on these leaves.
export ECO_CLOCK_SLEW := 0.19
# Slow-corner latency in ns above which each round takes out the tree's delay cells above a
# register and the first round then tries a stronger buffer for each tree buffer up to three
# stages above a register, and the latency that a swap must gain to stay. A
# limit of 2.55 ns swapped 324 buffers on run E, whose legalization and reroute undid the gain and
# broke setup and hold; at 2.66 ns 19 swaps held (runs/r09_bank_rows.rst). With the single-load
# buffers of the tree, run R1's latest register came at 2.586 ns behind a gate branch of three
# sg13g2_buf_4; at 2.52 ns three of five swaps held on its database and the handed-off latest
# register came at 2.530 ns (runs/r15_clock_power.rst).
export ECO_LATENCY_LIMIT := 2.52
export ECO_LATENCY_GAIN := 0.02
ECO_SETTINGS := MACRO_DIODE_RANGE FILL_CELLS RCX_RULES ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_MAX_SLEW ECO_MAX_CAPACITANCE ECO_SPLIT_SLEW \
    ECO_CLOCK_SLEW ECO_LATENCY_LIMIT ECO_LATENCY_GAIN CTS_BUFFERS CTS_SINGLE_LOAD_BUFFER CTS_CLUSTER_SIZE DONT_USE_CELLS \
    LAYER_CAPACITANCE
# The round runs three times, each on the previous one's extraction (flow/eco.tcl).
$(eval $(call checksums,eco1,$(SESSION) flow/repair.tcl flow/diodes.tcl flow/eco.tcl $(SDC_FILES) $(FLOW_DIR)/final/tdi.odb,$(ECO_SETTINGS)))
$(FLOW_DIR)/eco1/tdi.odb: export ECO_FROM := final
$(FLOW_DIR)/eco1/tdi.odb: export ECO_STAGE := eco1
$(FLOW_DIR)/eco1/tdi.odb: $(FLOW_DIR)/eco1/inputs.md5
	$(call openroad_stage,eco1,eco)
$(eval $(call checksums,eco2,$(SESSION) flow/repair.tcl flow/diodes.tcl flow/eco.tcl $(SDC_FILES) $(FLOW_DIR)/eco1/tdi.odb,$(ECO_SETTINGS)))
$(FLOW_DIR)/eco2/tdi.odb: export ECO_FROM := eco1
$(FLOW_DIR)/eco2/tdi.odb: export ECO_STAGE := eco2
$(FLOW_DIR)/eco2/tdi.odb: $(FLOW_DIR)/eco2/inputs.md5
	$(call openroad_stage,eco2,eco)
$(eval $(call checksums,eco,$(SESSION) flow/repair.tcl flow/diodes.tcl flow/eco.tcl $(SDC_FILES) $(FLOW_DIR)/eco2/tdi.odb,$(ECO_SETTINGS)))
$(FLOW_DIR)/eco/tdi.odb: export ECO_FROM := eco2
$(FLOW_DIR)/eco/tdi.odb: export ECO_STAGE := eco
$(FLOW_DIR)/eco/tdi.odb: $(FLOW_DIR)/eco/inputs.md5
	$(call openroad_stage,eco,eco)
eco: $(FLOW_DIR)/eco/tdi.odb
