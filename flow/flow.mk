# Deveron-TDI physical flow

FLOW_DIR := build/flow
export FLOW_DIR

SHELL := /bin/bash
export TMPDIR := /tmp

# Pin the thread count, because a run repeats exactly only at a fixed count. At eight, global
# placement gives the placement of release 1.2.
NUM_CORES := 8
export NUM_CORES
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit

# kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
export SRAM_LEFS := $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export TYPICAL_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)

# The platform bars its clock gates and one flop drive. The RTL instantiates the scan clock
# gate sg13g2_slgcp_1 on purpose, so this list leaves it out (the lockup latch sg13g2_dllrq_1
# was never on it). Synthesis gets it on make's command line, because the platform appends to it.
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# corners
export CORNERS := slow fast

# constraints
export SDC_FILE := constraints/tdi_func.sdc
SDC_FILES := constraints/tdi_shared.sdc constraints/tdi_func.sdc constraints/tdi_shift.sdc

# synthesis
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SETTINGS := DONT_USE_CELLS

# floorplan
# The outline was fixed at RTL freeze: 54% starting utilization at 1.4 : 1 on the frozen RTL.
export CORE_UTILIZATION := 54
export DIE_ASPECT_RATIO := 1.4
export DIE_OUTLINE := 1939.68 1387.26
export CORE_MARGIN := 20
FLOORPLAN_SETTINGS := CORNERS SLOW_LIBS FAST_LIBS DIE_OUTLINE CORE_MARGIN

# macros
# The gap between the sum and weight columns stays free of cells as a vertical routing
# channel, because Metal2 to Metal4 are blocked over the banks.
export LANE_CHANNEL := 90
export MACRO_SPACING := 30
export MACRO_HALO := 10
# Less than the 2.89 um from a bank's top to the next row, so only the row below a lane is cut.
export MACRO_HALO_Y := 2.0
MACRO_SETTINGS := LANE_CHANNEL MACRO_SPACING MACRO_HALO MACRO_HALO_Y

# routing layers
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5
export MAX_SUPPLY_LAYER := TopMetal1

# power grid
export GRID_METAL5_WIDTH := 2.0
export GRID_METAL5_PITCH := 45.36
# Center each strap in a row. On a rail, the Metal5 pad of the rail's via stack to TopMetal1
# would stand 0.03 um from the strap (M5.b).
export GRID_METAL5_OFFSET := 9.45
export GRID_BANK_PITCH := 20.0
export GRID_BANK_OFFSET := 4.0
export GRID_TOPMETAL1_WIDTH := 4.0
export GRID_TOPMETAL1_PITCH := 75.6
export GRID_TOPMETAL1_OFFSET := 13.6
GRID_SETTINGS := GRID_METAL5_WIDTH GRID_METAL5_PITCH GRID_METAL5_OFFSET GRID_BANK_PITCH GRID_BANK_OFFSET \
    GRID_TOPMETAL1_WIDTH GRID_TOPMETAL1_PITCH GRID_TOPMETAL1_OFFSET

# placement and scan
export PLACE_DENSITY := 0.62
export SCAN_CHAINS := 6
# Wire capacitance in pF/um, fitted to OpenRCX on the routed layout with the platform's rules.
# Every stage that estimates wires takes it, placement included.
export LAYER_CAPACITANCE := Metal2 1.46e-4 Metal3 1.72e-4 Metal4 1.58e-4 Metal5 1.74e-4
# Clock wire resistance in kohm/um and capacitance in pF/um by corner, fitted to the extracted
# arrivals of run H's routed tree (spread of 0.08 ns at the slow corner and 0.04 ns at the fast).
export CLOCK_WIRE_RC := slow {0.50e-3 2.2e-4} typical {0.45e-3 1.9e-4} fast {0.40e-3 1.6e-4}
PLACE_SETTINGS := DONT_USE_CELLS PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYER_CAPACITANCE

# Spare groups stand on a grid of this many columns and rows over the core, so that no logic cell
# lies more than 150 um from the middle of the nearest group (doc/spec.rst, Spare cells).
export SPARE_COLUMNS := 9
export SPARE_ROWS := 7
SPARE_SETTINGS := SPARE_COLUMNS SPARE_ROWS

# clock tree
# The first buffer builds the gate buffers, leaf drivers and the last distribution level, and
# the last drives the port, the trunk and the upper distribution levels. A leaf takes
# CTS_LEAF_BUFFER when its registers span at most CTS_LEAF_SMALL_SPAN um. Groups of at most
# CTS_CLUSTER_SIZE loads span at most CTS_LEAF_SPAN um at the leaves, CTS_DRIVER_SPAN at the
# leaf drivers and CTS_DISTRIBUTION_SPAN at the last distribution level and the stand-in clusters.
# Groups more than CTS_SPREAD ns ahead of the latest one get delay cells. Above the leaves, a
# buffer with a single load is CTS_SINGLE_LOAD_BUFFER.
export CTS_BUFFERS := sg13g2_buf_8 sg13g2_buf_16
export CTS_LEAF_BUFFER := sg13g2_buf_4
export CTS_SINGLE_LOAD_BUFFER := sg13g2_buf_4
export CTS_CLUSTER_SIZE := 8
export CTS_LEAF_SMALL_SPAN := 140
export CTS_LEAF_SPAN := 400
export CTS_DRIVER_SMALL_SPAN := 500
export CTS_DRIVER_SPAN := 800
export CTS_DISTRIBUTION_SPAN := 400
export CTS_REPEATER_REACH := 350
export CTS_UPPER_FANOUT := 4
export CTS_TRUNK_SPACING := 340
export CTS_SPREAD := 0.10
export CTS_LEAF_OFFSET := 80
export CTS_HOLD_MARGIN := 0.05
TREE_SETTINGS := CTS_BUFFERS CTS_LEAF_BUFFER CTS_SINGLE_LOAD_BUFFER CTS_CLUSTER_SIZE CTS_LEAF_SMALL_SPAN CTS_LEAF_SPAN CTS_DRIVER_SMALL_SPAN CTS_DRIVER_SPAN \
    CTS_DISTRIBUTION_SPAN CTS_REPEATER_REACH CTS_UPPER_FANOUT CTS_TRUNK_SPACING CTS_SPREAD CTS_LEAF_OFFSET CTS_HOLD_MARGIN \
    LAYER_CAPACITANCE CLOCK_WIRE_RC

# The trial tree of the first placement runs the tree builder with these settings.
export CTS_CLUSTER_DIAMETER := 100
export CTS_BUFFER_DISTANCE := 250
CTS_SETTINGS := CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE

# Each stage keeps the checksums of its inputs and settings, and rewrites them only when
# some content changed. A stage restarts when its checksum file is newer than its database,
# so a touched but unchanged input restarts nothing.
define checksums
$(FLOW_DIR)/$(1)/inputs.md5: $(filter $(FLOW_DIR)/%,$(2)) FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(2); $(foreach name,$(3),echo '$(name) = $($(name))';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Run an OpenROAD stage and keep its log; a failed stage leaves no database behind.
define openroad_stage
	@mkdir -p $(FLOW_DIR)/$(1)
	@echo "stage $(1)"
	@set -o pipefail; $(OPENROAD) flow/$(2).tcl 2>&1 | tee $(FLOW_DIR)/$(1)/$(1).log >/dev/null \
	    || { tail -20 $(FLOW_DIR)/$(1)/$(1).log; rm -f $(FLOW_DIR)/$(1)/tdi.odb; exit 1; }
	@cat $(FLOW_DIR)/$(1)/report.txt
endef

ORFS_RESULTS := $(FLOW_DIR)/synth/orfs/results/ihp-sg13g2/tdi/base
ORFS_REPORTS := $(FLOW_DIR)/synth/orfs/reports/ihp-sg13g2/tdi/base
SESSION := flow/session.tcl

.PHONY: synth floorplan place gate check-floorplan signoff-early flow-ci cts-trial cts power-estimate clean-flow FORCE
FORCE:

# synthesis
$(eval $(call checksums,synth,$(RTL_FILES) flow/config.mk,$(SYNTH_SETTINGS)))
$(FLOW_DIR)/synth/tdi.v: $(FLOW_DIR)/synth/inputs.md5
	@echo "stage synth"
	@set -o pipefail; $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	    WORK_HOME=$(abspath $(FLOW_DIR)/synth/orfs) TDI_ROOT=$(CURDIR) TDI_RTL_FILES="$(abspath $(RTL_FILES))" \
	    NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" clean_synth synth > $(FLOW_DIR)/synth/synth.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/synth/synth.log; exit 1; }
	@cp $(ORFS_RESULTS)/1_2_yosys.v $@
	@grep -E "Chip area|cells$$|sequential" $(ORFS_REPORTS)/synth_stat.txt | tee $(FLOW_DIR)/synth/report.txt
synth: $(FLOW_DIR)/synth/tdi.v

# floorplan, macros, pins and power grid
$(eval $(call checksums,floorplan,$(SESSION) flow/floorplan.tcl $(FLOW_DIR)/synth/tdi.v,$(FLOORPLAN_SETTINGS)))
$(FLOW_DIR)/floorplan/tdi.odb: $(FLOW_DIR)/floorplan/inputs.md5
	$(call openroad_stage,floorplan,floorplan)

$(eval $(call checksums,macros,$(SESSION) flow/macros.tcl $(FLOW_DIR)/floorplan/tdi.odb,$(MACRO_SETTINGS)))
$(FLOW_DIR)/macros/tdi.odb: $(FLOW_DIR)/macros/inputs.md5
	$(call openroad_stage,macros,macros)

$(eval $(call checksums,pins,$(SESSION) flow/pins.tcl $(FLOW_DIR)/macros/tdi.odb,MIN_ROUTING_LAYER))
$(FLOW_DIR)/pins/tdi.odb: $(FLOW_DIR)/pins/inputs.md5
	$(call openroad_stage,pins,pins)

$(eval $(call checksums,grid,$(SESSION) flow/grid.tcl $(FLOW_DIR)/pins/tdi.odb,$(GRID_SETTINGS)))
$(FLOW_DIR)/grid/tdi.odb: $(FLOW_DIR)/grid/inputs.md5
	$(call openroad_stage,grid,grid)
floorplan: $(FLOW_DIR)/grid/tdi.odb

# global placement, scan stitching by location, then repair and detailed placement
$(eval $(call checksums,global,$(SESSION) flow/global_place.tcl flow/spares.tcl $(SDC_FILES) $(FLOW_DIR)/grid/tdi.odb,$(PLACE_SETTINGS) $(SPARE_SETTINGS)))
$(FLOW_DIR)/global/tdi.odb: $(FLOW_DIR)/global/inputs.md5
	$(call openroad_stage,global,global_place)

$(eval $(call checksums,scan,$(SESSION) flow/scan_stitch.tcl $(SDC_FILES) $(FLOW_DIR)/global/tdi.odb,SCAN_CHAINS))
$(FLOW_DIR)/scan/tdi.odb: $(FLOW_DIR)/scan/inputs.md5
	$(call openroad_stage,scan,scan_stitch)

$(eval $(call checksums,place,$(SESSION) flow/place.tcl $(SDC_FILES) $(FLOW_DIR)/scan/tdi.odb,$(PLACE_SETTINGS)))
$(FLOW_DIR)/place/tdi.odb: $(FLOW_DIR)/place/inputs.md5
	$(call openroad_stage,place,place)

# Draw the placed design from its DEF, because the GUI's image export fails without a display.
$(FLOW_DIR)/place/layout.png: $(FLOW_DIR)/place/tdi.odb flow/picture.py
	@echo 'read_db $(FLOW_DIR)/place/tdi.odb; write_def $(FLOW_DIR)/place/tdi.def' | $(OPENROAD) >/dev/null
	@PICTURE_DEF=$(FLOW_DIR)/place/tdi.def PICTURE_FILE=$@ \
	    PICTURE_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)" \
	    klayout -zz -r flow/picture.py
place: $(FLOW_DIR)/place/tdi.odb $(FLOW_DIR)/place/layout.png

# placement gate for CI
$(eval $(call checksums,gate,$(SESSION) flow/gate.tcl $(SDC_FILES) $(FLOW_DIR)/place/tdi.odb,))
$(FLOW_DIR)/gate/passed: $(FLOW_DIR)/gate/inputs.md5
	@echo "stage gate"
	@rm -f $@
	@set -o pipefail; $(OPENROAD) flow/gate.tcl 2>&1 | tee $(FLOW_DIR)/gate/gate.log | grep "^gate:"
	@touch $@
gate: $(FLOW_DIR)/gate/passed

check-floorplan: $(FLOW_DIR)/place/tdi.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -E "^(PASS|FAIL|check_floorplan)"; exit $${PIPESTATUS[0]}

signoff-early: $(FLOW_DIR)/place/tdi.odb
	signoff run signoff/tdi.toml --early $(FLOW_DIR)/place/tdi.odb --out build/signoff-early

# what CI runs after placement
flow-ci: gate check-floorplan signoff-early

# trial clock tree and power estimate
$(eval $(call checksums,cts-trial,$(SESSION) flow/cts_trial.tcl $(SDC_FILES) $(FLOW_DIR)/place/tdi.odb,$(CTS_SETTINGS)))
$(FLOW_DIR)/cts-trial/tdi.odb: $(FLOW_DIR)/cts-trial/inputs.md5
	$(call openroad_stage,cts-trial,cts_trial)
cts-trial: $(FLOW_DIR)/cts-trial/tdi.odb

# production clock tree, with setup and hold repair
$(eval $(call checksums,cts,$(SESSION) flow/repair.tcl flow/scan_order.tcl flow/cts.tcl $(SDC_FILES) $(FLOW_DIR)/place/tdi.odb,$(TREE_SETTINGS)))
$(FLOW_DIR)/cts/tdi.odb: $(FLOW_DIR)/cts/inputs.md5
	$(call openroad_stage,cts,cts)
cts: $(FLOW_DIR)/cts/tdi.odb

$(eval $(call checksums,power-estimate,$(SESSION) flow/power_estimate.tcl $(SDC_FILES) $(FLOW_DIR)/cts-trial/tdi.odb,TYPICAL_LIBS))
$(FLOW_DIR)/power-estimate/report.txt: $(FLOW_DIR)/power-estimate/inputs.md5
	@mkdir -p $(@D)
	@echo "stage power-estimate"
	@set -o pipefail; CORNERS=typical $(OPENROAD) flow/power_estimate.tcl 2>&1 \
	    | tee $(FLOW_DIR)/power-estimate/power-estimate.log >/dev/null || { rm -f $@; exit 1; }
	@cat $@
power-estimate: $(FLOW_DIR)/power-estimate/report.txt

clean-flow:
	rm -rf $(FLOW_DIR)
