# rob_top on the slice's abstract

# the top's sessions leave room for the slice flow beside them
TOP_THREADS := 8
OPENROAD_TOP = openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

# the abstract comes from the slice's latest database, one session a corner
SLICE_STAGE ?= 3_place
ABSTRACT := $(BUILD)/rob_slice/abstract
ABSTRACT_CORNERS := ss tt ff
ABSTRACT_VIEWS := $(ABSTRACT)/rob_slice.lef $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT)/rob_slice_$(corner).lib \
	$(ABSTRACT)/rob_slice_clock_$(corner).txt)

.PHONY: abstract-rob_slice
abstract-rob_slice: $(ABSTRACT_VIEWS) ;

$(ABSTRACT)/abstract.sha: FORCE $(BUILD)/rob_slice/$(SLICE_STAGE).odb
	@$(STAMP) $@ "openroad=$(OPENROAD_VERSION)" -- flow/abstract.tcl flow/openroad.tcl flow/settings.tcl \
	    flow/rob_slice/settings.tcl constraints/rob_slice_func.sdc $(BUILD)/rob_slice/$(SLICE_STAGE).odb

# the ss session also writes and checks the LEF
$(ABSTRACT_VIEWS) &: $(ABSTRACT)/abstract.sha
	@mkdir -p $(ABSTRACT)/logs
	@for corner in $(ABSTRACT_CORNERS); do \
	    echo "abstract rob_slice $$corner: log in $(ABSTRACT)/logs/$$corner.log"; \
	    DESIGN=rob_slice BUILD_DIR=$(BUILD)/rob_slice CELLLIST_DIR=$(CELLLIST) SDC_FUNC=constraints/rob_slice_func.sdc \
	        THREADS=$(TOP_THREADS) CORNER=$$corner ABSTRACT_DIR=$(ABSTRACT) \
	        SOURCE_ODB=$(BUILD)/rob_slice/$(SLICE_STAGE).odb $(OPENROAD_TOP) flow/abstract.tcl \
	        > $(ABSTRACT)/logs/$$corner.log 2>&1 || { tail -n 40 $(ABSTRACT)/logs/$$corner.log; exit 1; }; \
	done
	@grep -h '^abstract:' $(ABSTRACT)/logs/*.log

$(BUILD)/rob_top/%: OPENROAD = $(OPENROAD_TOP)
$(BUILD)/rob_top/%: export THREADS = $(TOP_THREADS)

# the abstract and the level's own scripts, which the stages' stamps leave out
$(BUILD)/rob_top/2_1_floorplan_level.sha: FORCE $(ABSTRACT_VIEWS)
	@$(STAMP) $@ -- flow/rob_top/fences.tcl $(ABSTRACT_VIEWS)
$(BUILD)/rob_top/2_1_floorplan.odb: $(BUILD)/rob_top/2_1_floorplan_level.sha

$(BUILD)/rob_top/2_2_pdn_level.sha: FORCE $(ABSTRACT_VIEWS)
	@$(STAMP) $@ -- flow/rob_top/grid.tcl $(ABSTRACT_VIEWS)
$(BUILD)/rob_top/2_2_pdn.odb: $(BUILD)/rob_top/2_2_pdn_level.sha

$(BUILD)/rob_top/3_place_level.sha: FORCE $(ABSTRACT_VIEWS)
	@$(STAMP) $@ -- flow/rob_top/scan.tcl flow/rob_top/chains.tcl $(ABSTRACT_VIEWS)
$(BUILD)/rob_top/3_place.odb: $(BUILD)/rob_top/3_place_level.sha

# The top's clock tree and global route run the generic stages between sessions of its own, so these
# rules take the place of the pattern rules for rob_top.
TOP := $(BUILD)/rob_top
TOP_ENV = DESIGN=rob_top BUILD_DIR=$(TOP) CELLLIST_DIR=$(CELLLIST) SDC_FUNC=constraints/rob_top_func.sdc \
	SDC_SHIFT=constraints/rob_top_shift.sdc

define top_stage
	@mkdir -p $(TOP)/logs
	@echo "$(1) rob_top: log in $(TOP)/logs/$(1).log"
	@$(TOP_ENV) $(2) > $(TOP)/logs/$(1).log 2>&1 || { tail -n 40 $(TOP)/logs/$(1).log; exit 1; }
endef

# synthesis, which keeps the merges' select chains (flow/rob_top/synth.tcl)
$(TOP)/1_synth_level.sha: FORCE
	@$(STAMP) $@ -- flow/rob_top/synth.tcl flow/rob_top/chain_buffer_order.txt

$(TOP)/1_synth.v: $(TOP)/1_synth.sha $(TOP)/1_synth_level.sha
	$(call top_stage,1_synth,CONNS=$(CONNS) RTL_FILES="$(call rtl_files,rob_top)" OUT=$@ $(YOSYS) -c flow/rob_top/synth.tcl)

# clock tree
$(TOP)/4_cts_level.sha: FORCE $(ABSTRACT_VIEWS)
	@$(STAMP) $@ -- flow/rob_top/clock.tcl flow/rob_top/tree_orientation.tcl flow/rob_top/tree_orientation.txt \
	    flow/rob_top/balance.tcl $(ABSTRACT_VIEWS)

$(TOP)/4_cts.odb: $(TOP)/4_cts.sha $(TOP)/4_cts_level.sha
	$(call top_stage,4_0_clock,PLACE_ODB=$(TOP)/3_place.odb OUT_ODB=$(TOP)/4_0_clock.odb $(OPENROAD_TOP) \
	    flow/rob_top/clock.tcl)
	$(call top_stage,4_cts,PLACE_ODB=$(TOP)/4_0_clock.odb $(OPENROAD_TOP) flow/cts.tcl)
	$(call top_stage,4_cts_orientation,SOURCE_ODB=$@ OUT_ODB=$@ $(OPENROAD_TOP) flow/rob_top/tree_orientation.tcl)
	@grep -h '^tree_orientation: .* turned$$' $(TOP)/logs/4_cts_orientation.log
	$(call top_stage,4_cts_balance,CTS_ODB=$@ $(OPENROAD_TOP) flow/rob_top/balance.tcl)
	@grep -h '^balance:' $(TOP)/logs/4_cts_balance.log

# The list of the delay buffers' orientations is written from the release 1.0 top's tree database.
RELEASE_TOP_CTS ?= $(TOP)/4_cts.odb
# The numbering of the chains' inserted buffers is written from the release 1.0 top's netlist.
RELEASE_TOP_SYNTH ?= $(TOP)/1_synth.v
.PHONY: chain-buffer-order-list
chain-buffer-order-list:
	NETLIST=$(RELEASE_TOP_SYNTH) OUT=flow/rob_top/chain_buffer_order.txt tclsh scripts/chain_buffer_order.tcl

.PHONY: tree-orientation-list
tree-orientation-list:
	ODB=$(RELEASE_TOP_CTS) OUT=flow/rob_top/tree_orientation.txt $(OPENROAD_TOP) scripts/tree_orientation.tcl

# The placed top has no tree, so the orientation step must stop on it. The database is not a
# prerequisite, since making it here would rebuild the abstract from SLICE_STAGE.
TREE_OTHER_ODB ?= $(TOP)/3_place.odb
.PHONY: tree-orientation-fails
tree-orientation-fails:
	@[ -f $(TREE_OTHER_ODB) ] || { echo "tree-orientation-fails: no $(TREE_OTHER_ODB), build the top first"; exit 1; }
	@mkdir -p $(TOP)/logs
	@if $(TOP_ENV) SOURCE_ODB=$(TREE_OTHER_ODB) OUT_ODB=$(TOP)/tree_orientation_fails.odb $(OPENROAD_TOP) \
	    flow/rob_top/tree_orientation.tcl > $(TOP)/logs/tree_orientation_fails.log 2>&1; then \
	    echo "FAIL: tree_orientation.tcl accepted $(TREE_OTHER_ODB)"; exit 1; fi
	@grep -h 'tree_orientation: .* not .*release 1.0' $(TOP)/logs/tree_orientation_fails.log
	@echo "ok: tree_orientation.tcl stopped on $(TREE_OTHER_ODB)"

# global route, with the slices read as core cells and set back to blocks for detailed routing
$(TOP)/5_1_grt_level.sha: FORCE
	@$(STAMP) $@ -- flow/rob_top/route_class.tcl

$(TOP)/5_1_grt.odb: $(TOP)/5_1_grt.sha $(TOP)/5_1_grt_level.sha
	$(call top_stage,5_0_class,SOURCE_ODB=$(TOP)/4_cts.odb OUT_ODB=$(TOP)/5_0_core.odb SLICE_CLASS=CORE \
	    $(OPENROAD_TOP) flow/rob_top/route_class.tcl)
	$(call top_stage,5_1_grt,CTS_ODB=$(TOP)/5_0_core.odb $(OPENROAD_TOP) flow/grt.tcl)
	$(call top_stage,5_1_class,SOURCE_ODB=$@ OUT_ODB=$@ SLICE_CLASS=BLOCK $(OPENROAD_TOP) flow/rob_top/route_class.tcl)

# A top routed before place.tcl kept the slices' scan ports unbuffered fails detailed routing on a buffer
# in the strip beside a slice; this takes every buffer off those nets and routes them again.
.PHONY: route-ports-rob_top
route-ports-rob_top:
	$(call top_stage,5_2_route_ports,SOURCE_ODB=$(TOP)/5_2_route_failed.odb OUT_ODB=$(TOP)/5_2_route.odb \
	    THREADS=$(TOP_THREADS) $(OPENROAD_TOP) flow/rob_top/slice_ports.tcl)

# flat repair of the routed top, between its own repair and the final stage
# Swaps are proposed at SS in func on the flat design and checked for hold in each other session.
SLICE_FINAL := $(BUILD)/rob_slice/6_final
FLAT_ECO_CHECKS := ss:shift ff:func ff:shift
flat_eco_env = TOP_NETLIST=$(TOP)/5_3_eco.v TOP_SPEF=$(TOP)/5_3_eco_$(1).spef SLICE_NETLIST=$(SLICE_FINAL).v \
	SLICE_SPEF=$(SLICE_FINAL)_$(1).spef CORNER=$(1) MODE=$(2) SDC=constraints/rob_top_$(2).sdc \
	SWAPS=$(TOP)/5_4_flat_proposed.txt LIBERTY_DIR=$(TOP)/liberty

$(TOP)/5_4_flat.sha: FORCE $(TOP)/5_3_eco.odb $(SLICE_FINAL).v $(SLICE_FINAL)_ss.spef $(SLICE_FINAL)_ff.spef
	@$(STAMP) $@ "openroad=$(OPENROAD_VERSION)" -- flow/flat_eco.tcl flow/eco_swap.tcl scripts/flat_timing.tcl \
	    scripts/kit_liberty.tcl flow/rob_top/settings.tcl constraints/rob_top_func.sdc constraints/rob_top_shift.sdc \
	    $(TOP)/5_3_eco.odb $(SLICE_FINAL).v $(SLICE_FINAL)_ss.spef $(SLICE_FINAL)_ff.spef

$(TOP)/5_4_flat.odb: $(TOP)/5_4_flat.sha
	@rm -f $(TOP)/5_4_flat_rejected_*.txt
	$(call top_stage,5_4_flat_propose,$(call flat_eco_env,ss,func) STEP=propose $(STA) flow/flat_eco.tcl)
	@status=0; [ -s $(TOP)/5_4_flat_proposed.txt ] || exit 0; for check in $(FLAT_ECO_CHECKS); do \
	    corner=$${check%:*}; mode=$${check#*:}; \
	    log=$(TOP)/logs/5_4_flat_check_$${corner}_$$mode.log; \
	    env $(call flat_eco_env,$$corner,$$mode) STEP=check REJECTED=$(TOP)/5_4_flat_rejected_$${corner}_$$mode.txt \
	        $(STA) flow/flat_eco.tcl > $$log 2>&1 & \
	done; wait; \
	for check in $(FLAT_ECO_CHECKS); do \
	    corner=$${check%:*}; mode=$${check#*:}; log=$(TOP)/logs/5_4_flat_check_$${corner}_$$mode.log; \
	    grep -q '^flat_eco: .* swaps cost hold' $$log || { tail -n 20 $$log; status=1; }; \
	    grep -h '^flat_eco: .* swaps cost hold' $$log; \
	done; exit $$status
	@touch $(foreach check,$(FLAT_ECO_CHECKS),$(TOP)/5_4_flat_rejected_$(subst :,_,$(check)).txt)
	@cat $(TOP)/5_4_flat_rejected_*.txt | awk 'BEGIN { while ((getline line < "/dev/stdin") > 0) { \
	    split(line, field, " "); rejected[field[1]] = 1 } } !($$1 in rejected)' $(TOP)/5_4_flat_proposed.txt \
	    > $(TOP)/5_4_flat_swaps.txt
	$(call top_stage,5_4_flat,ROUTE_ODB=$(TOP)/5_3_eco.odb SWAPS=$(TOP)/5_4_flat_swaps.txt STAGE=5_4_flat \
	    $(OPENROAD_TOP) flow/eco_swap.tcl)
	@grep -h '^flat_eco: .* proposed' $(TOP)/logs/5_4_flat_propose.log
	@grep -h '^eco_swap:' $(TOP)/logs/5_4_flat.log

# final stage of the top, from the flat repair
$(TOP)/6_final.sha: FORCE $(TOP)/5_4_flat.odb
	@$(STAMP) $@ "openroad=$(OPENROAD_VERSION)" -- flow/final.tcl flow/backend.tcl $(OPENROAD_COMMON) \
	    $(CELLLIST)/banned.txt constraints/rob_top_func.sdc $(TOP)/5_4_flat.odb

$(TOP)/6_final.odb: $(TOP)/6_final.sha
	$(call top_stage,6_final,ROUTE_ODB=$(TOP)/5_4_flat.odb $(OPENROAD_TOP) flow/final.tcl)

$(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final_pg.v $(TOP)/6_final_ss.spef $(TOP)/6_final_ff.spef: \
        $(TOP)/6_final.odb ;
