# rob_top on the slice's abstract

# the top's sessions leave room for the slice flow beside them
TOP_THREADS := 4
OPENROAD_TOP = openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

# the abstract comes from the slice's latest database, one session a corner
SLICE_STAGE ?= 3_place
ABSTRACT := $(BUILD)/rob_slice/abstract
ABSTRACT_CORNERS := ss tt ff
ABSTRACT_VIEWS := $(ABSTRACT)/rob_slice.lef $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT)/rob_slice_$(corner).lib)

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
