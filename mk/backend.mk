# clock tree, routing, final views and stream-out
KLAYOUT_VERSION = $(shell klayout -v 2>/dev/null)
BACKEND_COMMON = flow/backend.tcl $(OPENROAD_COMMON) $(CELLLIST)/banned.txt constraints/$*_func.sdc

# a list from a design's settings, such as its macros or partitions
design_setting = $(strip $(shell sed -n 's/^set $(2) {\(.*\)}$$/\1/p' flow/$(1)/settings.tcl))

# clock tree
cts-%: $(BUILD)/%/4_cts.odb
	@cat $(BUILD)/$*/reports/4_cts_summary.rpt

$(BUILD)/%/4_cts.sha: FORCE $(BUILD)/%/3_place.odb
	@$(STAMP) $@ "openroad=$(OPENROAD_VERSION)" -- flow/cts.tcl flow/clock_balance.tcl $(BACKEND_COMMON) $(BUILD)/$*/3_place.odb

$(BUILD)/%/4_cts.odb: $(BUILD)/%/4_cts.sha
	$(call run_stage,4_cts,$(STAGE_ENV) PLACE_ODB=$(BUILD)/$*/3_place.odb $(OPENROAD) flow/cts.tcl)

# global route
grt-%: $(BUILD)/%/5_1_grt.odb
	@cat $(BUILD)/$*/reports/5_1_grt_summary.rpt

$(BUILD)/%/5_1_grt.sha: FORCE $(BUILD)/%/4_cts.odb
	@$(STAMP) $@ "openroad=$(OPENROAD_VERSION)" -- flow/grt.tcl $(BACKEND_COMMON) $(BUILD)/$*/4_cts.odb

$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/5_1_grt.sha
	$(call run_stage,5_1_grt,$(STAGE_ENV) CTS_ODB=$(BUILD)/$*/4_cts.odb $(OPENROAD) flow/grt.tcl)

# detailed route
route-%: $(BUILD)/%/5_2_route.odb ;

$(BUILD)/%/5_2_route.sha: FORCE $(BUILD)/%/5_1_grt.odb
	@$(STAMP) $@ "openroad=$(OPENROAD_VERSION)" -- flow/route.tcl $(OPENROAD_COMMON) $(BUILD)/$*/5_1_grt.odb

$(BUILD)/%/5_2_route.odb: $(BUILD)/%/5_2_route.sha
	$(call run_stage,5_2_route,$(STAGE_ENV) GRT_ODB=$(BUILD)/$*/5_1_grt.odb $(OPENROAD) flow/route.tcl)

# repair of the last misses on the routed database
eco-%: $(BUILD)/%/5_3_eco.odb ;

$(BUILD)/%/5_3_eco.sha: FORCE $(BUILD)/%/5_2_route.odb
	@$(STAMP) $@ "openroad=$(OPENROAD_VERSION)" -- flow/eco.tcl flow/eco_swap.tcl $(BACKEND_COMMON) \
	    $(BUILD)/$*/5_2_route.odb

# the repair finds the swaps in one session, and a second one makes them on the routed database
$(BUILD)/%/5_3_eco.odb: $(BUILD)/%/5_3_eco.sha
	$(call run_stage,5_3_eco,$(STAGE_ENV) ROUTE_ODB=$(BUILD)/$*/5_2_route.odb $(OPENROAD) flow/eco.tcl)
	$(call run_stage,5_3_eco_swap,$(STAGE_ENV) ROUTE_ODB=$(BUILD)/$*/5_2_route.odb $(OPENROAD) flow/eco_swap.tcl)

# hold and slew buffers on the routed database, routed in place; nothing else depends on this stage
buffer-eco-%: $(BUILD)/%/5_3_eco_route.odb ;

$(BUILD)/%/5_3_eco_route.sha: FORCE $(BUILD)/%/5_3_eco.odb
	@$(STAMP) $@ "openroad=$(OPENROAD_VERSION)" -- flow/eco_route.tcl flow/eco_common.tcl $(BACKEND_COMMON) \
	    $(BUILD)/$*/5_3_eco.odb

$(BUILD)/%/5_3_eco_route.odb: $(BUILD)/%/5_3_eco_route.sha
	$(call run_stage,5_3_eco_route,$(STAGE_ENV) ROUTE_ODB=$(BUILD)/$*/5_3_eco.odb $(OPENROAD) flow/eco_route.tcl)
	@grep -h '^eco_route:' $(BUILD)/$*/logs/5_3_eco_route.log

# final views
final-%: $(BUILD)/%/reports/6_final_cells.rpt $(BUILD)/%/6_final.png
	@cat $(BUILD)/$*/reports/6_final_summary.rpt

$(BUILD)/%/6_final.sha: FORCE $(BUILD)/%/5_3_eco.odb
	@$(STAMP) $@ "openroad=$(OPENROAD_VERSION)" -- flow/final.tcl $(BACKEND_COMMON) $(BUILD)/$*/5_3_eco.odb

# The database is the stage's one target, and the files written after it follow it. As targets of one
# pattern rule they were rebuilt, for no reason that make gives, by every later make that reached them
# by two routes, while parallel steps of make signoff read them.
$(BUILD)/%/6_final.odb: $(BUILD)/%/6_final.sha
	$(call run_stage,6_final,$(STAGE_ENV) ROUTE_ODB=$(BUILD)/$*/5_3_eco.odb $(OPENROAD) flow/final.tcl)

$(BUILD)/%/6_final.def $(BUILD)/%/6_final.v $(BUILD)/%/6_final_pg.v $(BUILD)/%/6_final_ss.spef \
        $(BUILD)/%/6_final_ff.spef: $(BUILD)/%/6_final.odb ;

$(BUILD)/%/reports/6_final_cells.rpt: $(BUILD)/%/6_final.v $(CELLLIST)/banned.txt
	$(CELL_REPORT) $< > $@ || { cat $@; exit 1; }
	@cat $@

$(BUILD)/%/6_final.png: $(BUILD)/%/6_final.odb flow/image.tcl
	$(call run_stage,6_final_image,STAGE_ODB=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -gui -no_splash \
	    flow/image.tcl)

# stream-out
# The kit's SRAM models ship no layout, so their cells stay empty, as in the platform's own flow.
GDS_ALLOW_EMPTY := fakeram.*
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_GDS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
stream_lefs = $(KIT_LEFS) $(foreach macro,$(call design_setting,$(1),macro_masters),$(PLATFORM_DIR)/lef/$(macro).lef) \
	$(foreach partition,$(call design_setting,$(1),partitions),$(BUILD)/$(partition)/abstract/$(partition).lef)
stream_gds = $(KIT_GDS) $(foreach partition,$(call design_setting,$(1),partitions),$(BUILD)/$(partition)/6_final.gds)

gds-%: $(BUILD)/%/6_final.gds ;

$(BUILD)/%/6_gds.sha: FORCE $(BUILD)/%/6_final.def
	@$(STAMP) $@ "klayout=$(KLAYOUT_VERSION)" "allow_empty=$(GDS_ALLOW_EMPTY)" -- flow/gds.py $(KLAYOUT_TECH) \
	    $(call stream_lefs,$*) $(call stream_gds,$*) $(BUILD)/$*/6_final.def

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_gds.sha
	$(call run_stage,6_gds,klayout -zz -rd tech=$(KLAYOUT_TECH) -rd design=$* -rd in_def=$(BUILD)/$*/6_final.def \
	    -rd lefs="$(call stream_lefs,$*)" -rd gds="$(call stream_gds,$*)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	    -rd out=$@ -r flow/gds.py)

# a level streams its partitions' layouts, which are built first
$(foreach design,$(patsubst flow/%/settings.tcl,%,$(wildcard flow/*/settings.tcl)), \
	$(foreach partition,$(call design_setting,$(design),partitions), \
	    $(eval $(BUILD)/$(design)/6_gds.sha: $(BUILD)/$(partition)/6_final.gds)))
