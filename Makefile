PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build
CELLLIST := $(BUILD)/celllist
CONNS ?= 28

export TMPDIR := /tmp
OPENROAD := openroad -no_init -no_splash -threads 8 -exit
YOSYS := yosys -q
STAMP := scripts/stamp.sh
AVOID := --avoid 'DFFHQx4_*' --avoid 'DFFLQ*' --avoid 'DFFASRHQN*' --avoid 'SDFL*'

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: help celllist check-cell-report check-cell-report-fails FORCE

help:
	@echo "make celllist                   restricted cell list in $(CELLLIST)"
	@echo "make synth-DESIGN               Yosys netlist and cell report"
	@echo "make floorplan-DESIGN           die, macros, pins, taps and scan flops"
	@echo "make pdn-DESIGN                 power grid"
	@echo "make place-DESIGN               placement, repair and reports"
	@echo "make cts-DESIGN                 clock tree, repair and hold fixing"
	@echo "make grt-DESIGN                 global route and repair on its estimates"
	@echo "make route-DESIGN               detailed route, from a global route within the setup allowance"
	@echo "make eco-DESIGN                 repair of the last misses on the routed database"
	@echo "make buffer-eco-DESIGN          hold and slew buffers added to the routed database, outside the flow"
	@echo "make final-DESIGN               fill, final netlist, DEF and SPEF per corner"
	@echo "make gds-DESIGN                 GDS by KLayout"
	@echo "make chain-buffer-order-list    the numbering of the top's chain buffers from RELEASE_TOP_SYNTH, the release 1.0 netlist"
	@echo "make tree-orientation-list      the top's delay buffer orientations from RELEASE_TOP_CTS, the release 1.0 tree"
	@echo "make tree-orientation-fails     the orientation step must stop on TREE_OTHER_ODB, a top without release 1.0's tree"
	@echo "make eco-sources                release 1.1 sources: rtl/, tb/ and model/ with eco/*.patch, in build/eco/src"
	@echo "make eco-rob_top                release 1.1 ECO on the released top's routed database, to GDS"
	@echo "make eco-base-check-fails       the ECO stage must stop on ECO_OTHER_BASE, a top that is not the release"
	@echo "make eco-regs-bench             release 1.1 unit bench of the core registers; eco-regs-bench-fails runs it on 1.0"
	@echo "make eco-shift-bench            release 1.1 top bench through scan shift; eco-shift-bench-fails runs it on 1.0's slice"
	@echo "make signoff                    every level to GDS, the ECO, signoff on each and the target scripts"
	@echo "make abstract-rob_slice         the slice's LEF and Liberty for rob_top, from SLICE_STAGE=$(SLICE_STAGE)"
	@echo "make check-cell-report          the cell report on its test netlists"
	@echo "make scan-shift-DESIGN           scan shift simulation of SLICE_NETLIST / TOP_NETLIST"
	@echo "make reset-xcheck                four-state reset check of the RTL, or of RESET_NETLISTS"
	@echo "make views                      hand-off views of both levels with a manifest, in build/views"
	@echo "make views-sdc-fails            the SDC views' check must reject bad constraints"
	@echo "make flat-timing-gated-fails    flat timing in shift must reject flops behind clock gates on the kit's own Liberty"
	@echo "make flat-eco-gated-fails       the flat repair's hold check must stop on a swap behind a gate that nothing times"
	@echo "make clock-skew-spread-fails    the skew script must reject a clk sink spread over 100 ps, ring macros included"
	@echo "make fifo-bound                 proof of the issue FIFO's bound of four records"
	@echo "make model                      protocol models (rumur), outside CI"
	@echo "make model-fails                the planted-fault model must be rejected"
	@echo "make check-cell-report-fails    the cell report must reject a banned cell"
	@echo "DESIGN is rob_slice or rob_top; CONNS=$(CONNS)"

# cell list
KIT_FILES := $(sort $(foreach flavor,R L SL,$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_*.lef)) \
	$(foreach flavor,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavor)_*_nldm_2*.lib*)))

celllist: $(CELLLIST)/banned.txt

$(CELLLIST)/inputs.sha: FORCE
	@$(STAMP) $@ -- scripts/cell_list.py $(KIT_FILES)

$(CELLLIST)/allowed.txt $(CELLLIST)/banned.txt &: $(CELLLIST)/inputs.sha
	python3 scripts/cell_list.py --platform $(PLATFORM_DIR) --out $(CELLLIST)

CELL_REPORT = python3 scripts/cell_report.py --cells $(CELLLIST) $(AVOID)

check-cell-report: $(CELLLIST)/banned.txt
	$(CELL_REPORT) tests/cases/clean_cells.v

# each bad netlist must fail with status 1 and name its fault
check-cell-report-fails: $(CELLLIST)/banned.txt
	@for case in banned_cell:FAx1_ASAP7_75t_R slvt_heavy:'SLVT share'; do \
	    netlist=tests/cases/$${case%%:*}.v; expect=$${case#*:}; \
	    $(CELL_REPORT) $$netlist > $(BUILD)/celllist/$${case%%:*}.out 2>&1; status=$$?; \
	    cat $(BUILD)/celllist/$${case%%:*}.out; \
	    if [ $$status -ne 1 ]; then echo "FAIL $$netlist: exit $$status, expected 1"; exit 1; fi; \
	    if ! grep -q "FAIL.*$$expect" $(BUILD)/celllist/$${case%%:*}.out; then \
	        echo "FAIL $$netlist: no failure naming $$expect"; exit 1; fi; \
	    echo "ok $$netlist rejected"; \
	done

# RTL of a design: the files its design JSON names, else every file in rtl/
rtl_files = $(if $(wildcard designs/$(1).json),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json),$(sort $(wildcard rtl/*.v rtl/*.sv)))

FLOW_COMMON = flow/settings.tcl flow/$*/settings.tcl
OPENROAD_COMMON = $(FLOW_COMMON) flow/openroad.tcl
STAGE_ENV = DESIGN=$* BUILD_DIR=$(BUILD)/$* CELLLIST_DIR=$(CELLLIST) \
	SDC_FUNC=constraints/$*_func.sdc SDC_SHIFT=constraints/$*_shift.sdc
YOSYS_VERSION = $(shell yosys -V 2>/dev/null)
OPENROAD_VERSION = $(shell openroad -version 2>/dev/null)

# each stage logs to build/DESIGN/logs and shows the log's end if it fails
define run_stage
	@mkdir -p $(BUILD)/$*/logs
	@echo "$(1) $*: log in $(BUILD)/$*/logs/$(1).log"
	@$(2) > $(BUILD)/$*/logs/$(1).log 2>&1 || { tail -n 40 $(BUILD)/$*/logs/$(1).log; exit 1; }
endef

# synthesis
synth-%: $(BUILD)/%/reports/1_synth_cells.rpt ;

$(BUILD)/%/1_synth.sha: FORCE $(CELLLIST)/banned.txt
	@$(STAMP) $@ "yosys=$(YOSYS_VERSION)" "CONNS=$(CONNS)" -- flow/synth.tcl $(FLOW_COMMON) \
	    $(CELLLIST)/banned.txt $(call rtl_files,$*)

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.sha
	$(call run_stage,1_synth,$(STAGE_ENV) CONNS=$(CONNS) RTL_FILES="$(call rtl_files,$*)" OUT=$@ \
	    $(YOSYS) -c flow/synth.tcl)

# a failed cell report leaves the netlist in place
$(BUILD)/%/reports/1_synth_cells.rpt: $(BUILD)/%/1_synth.v $(CELLLIST)/banned.txt
	@mkdir -p $(@D)
	$(CELL_REPORT) $< > $@ || { cat $@; exit 1; }
	@cat $@

# floorplan
floorplan-%: $(BUILD)/%/2_1_floorplan.odb ;

$(BUILD)/%/2_1_floorplan.sha: FORCE $(BUILD)/%/1_synth.v
	@$(STAMP) $@ "openroad=$(OPENROAD_VERSION)" -- flow/floorplan.tcl flow/scan.tcl $(OPENROAD_COMMON) \
	    flow/$*/macros.tcl flow/$*/pins.tcl $(CELLLIST)/banned.txt $(BUILD)/$*/1_synth.v

$(BUILD)/%/2_1_floorplan.odb: $(BUILD)/%/2_1_floorplan.sha
	$(call run_stage,2_1_floorplan,$(STAGE_ENV) SYNTH_NETLIST=$(BUILD)/$*/1_synth.v $(OPENROAD) flow/floorplan.tcl)

# power grid
pdn-%: $(BUILD)/%/2_2_pdn.odb ;

$(BUILD)/%/2_2_pdn.sha: FORCE $(BUILD)/%/2_1_floorplan.odb
	@$(STAMP) $@ "openroad=$(OPENROAD_VERSION)" -- flow/pdn.tcl $(OPENROAD_COMMON) $(CELLLIST)/banned.txt \
	    $(BUILD)/$*/2_1_floorplan.odb

$(BUILD)/%/2_2_pdn.odb: $(BUILD)/%/2_2_pdn.sha
	$(call run_stage,2_2_pdn,$(STAGE_ENV) FLOORPLAN_ODB=$(BUILD)/$*/2_1_floorplan.odb $(OPENROAD) flow/pdn.tcl)

# placement
place-%: $(BUILD)/%/reports/3_place_cells.rpt $(BUILD)/%/3_place.png
	@cat $(BUILD)/$*/reports/3_place_summary.rpt

$(BUILD)/%/3_1_global.sha: FORCE $(BUILD)/%/2_2_pdn.odb
	@$(STAMP) $@ "openroad=$(OPENROAD_VERSION)" -- flow/global_place.tcl \
	    $(OPENROAD_COMMON) $(CELLLIST)/banned.txt constraints/$*_func.sdc $(BUILD)/$*/2_2_pdn.odb

$(BUILD)/%/3_1_global.odb: $(BUILD)/%/3_1_global.sha
	$(call run_stage,3_1_global,$(STAGE_ENV) PDN_ODB=$(BUILD)/$*/2_2_pdn.odb $(OPENROAD) flow/global_place.tcl)

$(BUILD)/%/3_place.sha: FORCE $(BUILD)/%/3_1_global.odb
	@$(STAMP) $@ "openroad=$(OPENROAD_VERSION)" -- flow/place.tcl flow/scan.tcl \
	    $(OPENROAD_COMMON) $(CELLLIST)/banned.txt constraints/$*_func.sdc $(BUILD)/$*/3_1_global.odb

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_place.sha
	$(call run_stage,3_place,$(STAGE_ENV) GLOBAL_ODB=$(BUILD)/$*/3_1_global.odb $(OPENROAD) flow/place.tcl)

$(BUILD)/%/reports/3_place_cells.rpt: $(BUILD)/%/3_place.odb $(CELLLIST)/banned.txt
	$(CELL_REPORT) $(BUILD)/$*/3_place.v > $@ || { cat $@; exit 1; }
	@cat $@

$(BUILD)/%/3_place.png: $(BUILD)/%/3_place.odb flow/image.tcl
	$(call run_stage,3_place_image,STAGE_ODB=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -gui -no_splash \
	    flow/image.tcl)


# further rules by area
include $(sort $(wildcard mk/*.mk))
