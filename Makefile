# Bethel-DFE

include flow/settings.mk
include flow/eco.mk

FLOW_DIR := flow
SCRIPTS := $(FLOW_DIR)/scripts

# Flow variant. The default builds the signed layout of release 1.0.
# VARIANT=hotspot builds both levels with the hot-spot changes of
# flow/hotspot (the lane's local straps, input diodes and antenna values; the
# top's moved grid column, TopMetal2 grid at the grid stage and padded tree
# buffers) into build/hotspot. Its lane passed sign-off (run L11), and every
# top built with it so far missed setup (see signoff/pending).
#
# VARIANT=r20 builds the new layout of release 2.0 into build/r20: the
# stage scripts and settings of flow/r20 where it has them, and the flow's
# own elsewhere (see the specification's section on release 2.0).
VARIANT ?=
SETTINGS_FILES := flow/settings.mk
ifeq ($(VARIANT),hotspot)
BUILD := build/hotspot
VARIANT_SCRIPTS := $(FLOW_DIR)/hotspot
else ifeq ($(VARIANT),r20)
BUILD := build/r20
VARIANT_SCRIPTS := $(FLOW_DIR)/r20
SETTINGS_FILES += flow/r20/settings.mk
include flow/r20/settings.mk
include flow/r20/top.mk
bethel_dfe_SETTINGS := flow/r20/top.mk
else ifeq ($(VARIANT),)
BUILD := build
VARIANT_SCRIPTS := $(SCRIPTS)
else
$(error VARIANT must be empty, hotspot or r20)
endif

# A stage script of the variant, or the flow's own where it has none
stage_script = $(firstword $(wildcard $(VARIANT_SCRIPTS)/$(1)) $(SCRIPTS)/$(1))
OPENROAD := openroad -exit -no_init -threads $(NUM_THREADS)
YOSYS := yosys -c

PYTHON_EXE ?= python3

export PYTHON_EXE PLATFORM_DIR TECH_LEF CELL_LEF LIB_SLOW LIB_TYP LIB_FAST SRAM_LIB_SLOW SRAM_LIB_TYP SRAM_LIB_FAST SET_RC NUM_THREADS CLOCK_PERIOD DONT_USE_CELLS
export DIE_ASPECT LANE_COUNT LANE_UTILIZATION LANE_PLACE_GROWTH TOP_UTILIZATION WEST_STRIP WEST_STRIP_DENSITY EAST_REGION CHANNEL MARGIN_NORTH MARGIN_SOUTH LANE_EDGE MACRO_HALO
export LANE_STRAP_WIDTH STRAP_PITCH STRAP_OFFSET STRAP_PAIR TOP_STRAP_WIDTH SOUTH_BUS_WIDTH PLACE_DENSITY FLOW_DIR SRAM
export CORNERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_PIN_BUFFER CTS_ROOT_BUFFER CTS_TREE_BUFFER CTS_LEAF_BUFFER SETUP_MARGIN HOLD_MARGIN MAX_WIRE_LENGTH
export SKEW_SETUP_MARGIN SKEW_HOLD_MARGIN SKEW_MAX SKEW_FAST_RATIO CTS_SKEW_SETUP_MARGIN CTS_SKEW_HOLD_MARGIN CTS_SKEW_MAX DETOUR_RATIO DETOUR_SLACK DETOUR_CAP_PER_UM
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER FILL_CELLS RCX_RULES CELL_GDS KLAYOUT_TECH

# Levels
LANE := $(BUILD)/dfe_lane
TOP := $(BUILD)/bethel_dfe

dfe_lane_BLACKBOXES :=
dfe_lane_SYNTH_LIBS := $(SRAM_LIB_SLOW)
dfe_lane_MACRO_LEFS := $(SRAM_LEF)
dfe_lane_MACRO_LIBS_SLOW := $(SRAM_LIB_SLOW)
dfe_lane_MACRO_LIBS_TYP := $(SRAM_LIB_TYP)
dfe_lane_MACRO_LIBS_FAST := $(SRAM_LIB_FAST)
dfe_lane_MACRO_GDS := $(SRAM_GDS)
dfe_lane_FLOORPLAN := $(call stage_script,floorplan_lane.tcl)
dfe_lane_PDN := $(call stage_script,pdn_lane.tcl)
dfe_lane_CHAINS := $(SCRIPTS)/chains_lane.tcl
dfe_lane_PLACE := $(call stage_script,place.tcl)
dfe_lane_CTS := $(call stage_script,cts.tcl)
dfe_lane_GROUTE := $(call stage_script,groute.tcl)
dfe_lane_FINAL := $(call stage_script,final.tcl)
dfe_lane_FINAL_INPUTS := $(SCRIPTS)/feed_lane.tcl $(SCRIPTS)/feed.tcl

bethel_dfe_BLACKBOXES := dfe_lane
bethel_dfe_SYNTH_LIBS := $(SRAM_LIB_SLOW)
bethel_dfe_MACRO_LEFS := $(LANE)/dfe_lane.lef
bethel_dfe_MACRO_LIBS_SLOW := $(LANE)/dfe_lane_slow.lib
bethel_dfe_MACRO_LIBS_TYP := $(LANE)/dfe_lane_typ.lib
bethel_dfe_MACRO_LIBS_FAST := $(LANE)/dfe_lane_fast.lib
bethel_dfe_MACRO_GDS := $(LANE)/6_final.gds
bethel_dfe_FLOORPLAN := $(call stage_script,floorplan_top.tcl)
bethel_dfe_PDN := $(call stage_script,pdn_top.tcl)
bethel_dfe_CHAINS := $(SCRIPTS)/chains_top.tcl
bethel_dfe_PLACE := $(call stage_script,place_top.tcl)
bethel_dfe_CTS := $(call stage_script,cts_top.tcl)
bethel_dfe_CTS_INPUTS := $(SCRIPTS)/useful_skew.tcl flow/eco.mk
bethel_dfe_GROUTE := $(call stage_script,groute_top.tcl)
bethel_dfe_FINAL := $(call stage_script,final_top.tcl)
bethel_dfe_ECO_ROUND := $(call stage_script,eco_round_top.tcl)
bethel_dfe_FINAL_INPUTS := $(SCRIPTS)/eco_round_top.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/useful_skew.tcl flow/eco.mk

# Release 2.0's top reads the lane with its supply metal and its pins'
# antenna values, written by the lane's supply stage (eco/eco.mk)
ifeq ($(VARIANT),r20)
bethel_dfe_PDN_INPUTS := $(SCRIPTS)/feed.tcl
bethel_dfe_MACRO_LEFS := $(BUILD)/dfe_lane_eco/dfe_lane.lef
bethel_dfe_MACRO_LIBS_SLOW := $(BUILD)/dfe_lane_eco/dfe_lane_slow.lib
bethel_dfe_MACRO_LIBS_TYP := $(BUILD)/dfe_lane_eco/dfe_lane_typ.lib
bethel_dfe_MACRO_LIBS_FAST := $(BUILD)/dfe_lane_eco/dfe_lane_fast.lib
bethel_dfe_MACRO_GDS := $(BUILD)/dfe_lane_eco/6_final.gds
endif

# The signed layout's grid stage keeps the TopMetal2 grid that its placement
# and routing were made on, and the final stage redraws that grid after the
# ECO rounds, as the hot-spot variant's grid stage draws it: wider straps,
# each joined to its bus over a TopMetal1 bridge. TopMetal1 and TopMetal2
# carry no signal wire, so the cells and signal wires stay those of E6. The
# stage also feeds the rows beside the grid column that the channel leaves
# out, with via stacks placed only where the signal wires leave room. The
# redraw's TopMetal1 bridges and the stacks add coupling to the wires near
# them, so the final parasitics are extracted again after it.
ifeq ($(VARIANT),)
bethel_dfe_FINAL_GRID := $(SCRIPTS)/grid_top.tcl
bethel_dfe_FINAL_INPUTS += $(SCRIPTS)/grid_top.tcl $(SCRIPTS)/feed.tcl $(SCRIPTS)/extract_final_top.tcl
endif

# The top's wire estimates take sign-off's capacitance scale at each corner
# (flow/scripts/rc_top.tcl); the lane keeps the kit's values
bethel_dfe_RC := $(SCRIPTS)/rc_top.tcl

# Functional constraints, or a clock of the flow's own until they exist
sdc = $(firstword $(wildcard constraints/$(1)_func.sdc) $(BUILD)/$(1)/clock.sdc)

# Environment of one level's stage scripts
level_env = LEVEL=$(1) DESIGN=$(1) RESULTS_DIR=$(BUILD)/$(1) SDC_FILE=$(call sdc,$(1)) \
	RTL_FILES="$(RTL_FILES)" BLACKBOXES="$($(1)_BLACKBOXES)" SYNTH_LIBS="$($(1)_SYNTH_LIBS)" \
	MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS_SLOW="$($(1)_MACRO_LIBS_SLOW)" \
	MACRO_LIBS_TYP="$($(1)_MACRO_LIBS_TYP)" MACRO_LIBS_FAST="$($(1)_MACRO_LIBS_FAST)" MACRO_GDS="$($(1)_MACRO_GDS)" \
	CHAINS_TCL=$($(1)_CHAINS) $(if $($(1)_RC),SET_RC=$($(1)_RC) KIT_SET_RC=$(SET_RC)) \
	$(foreach setting,SETUP_MARGIN CTS_ROOT_BUFFER,$(if $($(1)_$(setting)),$(setting)=$($(1)_$(setting))))

# Run a tool into its log, and show the log's end if it fails. A constraint
# whose object is not found is only a warning to OpenSTA, so fail on it here.
run = { $(1) > $(2) 2>&1 || { tail -n 30 $(2); false; }; } && \
	{ ! grep -E "WARNING STA-[0-9]+\] .* not found" $(2) || { echo "$(2): a constraint matches nothing"; false; }; }

# Rewrite a stage's stamp only when the content of its inputs changes. Each
# stamp waits for the stage before it, so that it hashes that stage's new output.
stamp = mkdir -p $(dir $(1)); \
	{ sha1sum $(2); echo '$(3)'; } > $(1).new; \
	cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1)

.PHONY: all lane lane-views top test status-crossing status-crossing-fault tm2-wide-space tm2-wide-space-fault cases signoff flat-timing handoff bethel_dfe-grid-study bethel_dfe-grid-fault dfe_lane-row-strap-study signoff-bench clean-lane clean-top FORCE
.SECONDARY:

all: lane top

lane: $(LANE)/4_place.odb $(LANE)/dfe_lane.lef $(LANE)/dfe_lane_slow.lib $(LANE)/dfe_lane_typ.lib $(LANE)/dfe_lane_fast.lib

top: $(TOP)/4_place.odb

# Release 1.3, an ECO on release 1.2's databases, and release 1.2's ECO on
# the final databases of both levels
include eco/release13.mk
include eco/eco.mk

# Synthesis
$(BUILD)/%/1_synth.stamp: FORCE
	@$(call stamp,$@,$(RTL_FILES) $(SCRIPTS)/synth.tcl $(LIB_SLOW) $($*_SYNTH_LIBS),$(DONT_USE_CELLS) $(CLOCK_PERIOD))

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.stamp
	@mkdir -p $(BUILD)/$*/logs
	@echo "synthesis: $*"
	@$(call run,$(call level_env,$*) $(YOSYS) $(SCRIPTS)/synth.tcl,$(BUILD)/$*/logs/1_synth.log)
	@grep -A5 "=== design hierarchy ===" $(BUILD)/$*/synth_cells.txt | tail -1

# Clocks of the flow's own, used until the committed constraints exist
$(LANE)/clock.sdc:
	@mkdir -p $(dir $@)
	{ echo "create_clock -name clk -period $(CLOCK_PERIOD) [get_ports clk]"; \
	  echo "set_timing_derate -early 0.95"; echo "set_timing_derate -late 1.05"; } > $@

$(TOP)/clock.sdc:
	@mkdir -p $(dir $@)
	{ echo "create_clock -name clk -period $(CLOCK_PERIOD) [get_ports clk]"; \
	  echo "create_clock -name pclk -period 20.0 [get_ports pclk]"; \
	  echo "create_clock -name tck -period 50.0 [get_ports tck]"; \
	  echo "set_clock_groups -asynchronous -group clk -group pclk -group tck"; \
	  echo "set_timing_derate -early 0.95"; echo "set_timing_derate -late 1.05"; } > $@

# Floorplan, pins, macros and scan replacement
$(BUILD)/%/2_floorplan.stamp: FORCE | $(BUILD)/%/1_synth.v
	@test -f constraints/$*_func.sdc || $(MAKE) -s $(BUILD)/$*/clock.sdc
	@$(call stamp,$@,$(BUILD)/$*/1_synth.v $(call sdc,$*) $($*_FLOORPLAN) $(SCRIPTS)/load.tcl $(SCRIPTS)/scan.tcl $(SETTINGS_FILES) $($*_SETTINGS) $($*_MACRO_LEFS))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.stamp | $(BUILD)/%/1_synth.v
	@echo "floorplan: $*"
	@$(call run,$(call level_env,$*) $(OPENROAD) $($*_FLOORPLAN),$(BUILD)/$*/logs/2_floorplan.log)

# Power grid
$(BUILD)/%/3_pdn.stamp: FORCE | $(BUILD)/%/2_floorplan.odb
	@$(call stamp,$@,$(BUILD)/$*/2_floorplan.odb $($*_PDN) $($*_PDN_INPUTS) $(SCRIPTS)/load.tcl $(SETTINGS_FILES) $($*_SETTINGS))

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/3_pdn.stamp | $(BUILD)/%/2_floorplan.odb
	@echo "power grid: $*"
	@$(call run,$(call level_env,$*) $(OPENROAD) $($*_PDN),$(BUILD)/$*/logs/3_pdn.log)

# Global placement, scan chains and timing at the slow corner
$(BUILD)/%/4_place.stamp: FORCE | $(BUILD)/%/3_pdn.odb
	@$(call stamp,$@,$(BUILD)/$*/3_pdn.odb $($*_PLACE) $(SCRIPTS)/scan.tcl $($*_CHAINS) $(SCRIPTS)/load.tcl $(SETTINGS_FILES) $($*_SETTINGS) $($*_MACRO_LIBS_SLOW) $($*_RC))

$(BUILD)/%/4_place.odb: $(BUILD)/%/4_place.stamp | $(BUILD)/%/3_pdn.odb
	@echo "placement: $*"
	@$(call run,$(call level_env,$*) $(OPENROAD) $($*_PLACE),$(BUILD)/$*/logs/4_place.log)
	@cat $(BUILD)/$*/reports/4_place_summary.txt
	@$(call run,$(call level_env,$*) MODE=bist MODE_SDC=constraints/$*_bist.sdc $(OPENROAD) $(SCRIPTS)/mode_timing.tcl,$(BUILD)/$*/logs/4_place_bist.log)
	@cat $(BUILD)/$*/reports/4_place_bist_summary.txt

# Clock tree and timing repair
$(BUILD)/%/5_cts.stamp: FORCE | $(BUILD)/%/4_place.odb
	@$(call stamp,$@,$(BUILD)/$*/4_place.odb $($*_CTS) $(SCRIPTS)/load.tcl $(SETTINGS_FILES) $($*_SETTINGS) $($*_MACRO_LIBS_SLOW) $($*_MACRO_LIBS_FAST) $($*_RC) $($*_CTS_INPUTS))

$(BUILD)/%/5_cts.odb: $(BUILD)/%/5_cts.stamp | $(BUILD)/%/4_place.odb
	@echo "clock tree: $*"
	@$(call run,$(call level_env,$*) $(OPENROAD) $($*_CTS),$(BUILD)/$*/logs/5_cts.log)
	@cat $(BUILD)/$*/reports/5_cts_summary.txt

# Global route and antenna repair
$(BUILD)/%/6_groute.stamp: FORCE | $(BUILD)/%/5_cts.odb
	@$(call stamp,$@,$(BUILD)/$*/5_cts.odb $($*_GROUTE) $(SCRIPTS)/load.tcl $(SETTINGS_FILES) $($*_SETTINGS) $($*_RC))

$(BUILD)/%/6_groute.odb: $(BUILD)/%/6_groute.stamp | $(BUILD)/%/5_cts.odb
	@echo "global route: $*"
	@$(call run,$(call level_env,$*) $(OPENROAD) $($*_GROUTE),$(BUILD)/$*/logs/6_groute.log)
	@cat $(BUILD)/$*/reports/6_groute_summary.txt

# Detailed route, antenna repair and fill
$(BUILD)/%/7_route.stamp: FORCE | $(BUILD)/%/6_groute.odb
	@$(call stamp,$@,$(BUILD)/$*/6_groute.odb $(SCRIPTS)/route.tcl $(SCRIPTS)/load.tcl $(SETTINGS_FILES) $($*_SETTINGS) $($*_RC))

$(BUILD)/%/7_route.odb: $(BUILD)/%/7_route.stamp | $(BUILD)/%/6_groute.odb
	@echo "detailed route: $*"
	@$(call run,$(call level_env,$*) $(OPENROAD) $(SCRIPTS)/route.tcl,$(BUILD)/$*/logs/7_route.log)
	@grep -h "Number of violations\|antenna violations\|route: " $(BUILD)/$*/logs/7_route.log | tail -n 4

# Parasitics of the routed top, extracted in a session of their own for the
# top's ECO, which reads them
$(BUILD)/%/7_route.spef: $(BUILD)/%/7_route.odb $(SCRIPTS)/extract.tcl
	@echo "extraction: $*"
	@$(call run,$(call level_env,$*) $(OPENROAD) $(SCRIPTS)/extract.tcl,$(BUILD)/$*/logs/7_extract.log)

$(TOP)/6_final.odb: $(TOP)/7_route.spef

# Final database, DEF and netlist, extracted timing, and the GDS. At the top
# the stage is two ECO rounds: final_top.tcl writes 6_eco1 from the routed
# database, and eco_round_top.tcl repairs what its extraction shows and
# writes 6_final.
$(BUILD)/%/6_final.stamp: FORCE | $(BUILD)/%/7_route.odb
	@$(call stamp,$@,$(BUILD)/$*/7_route.odb $($*_FINAL) $(SCRIPTS)/load.tcl $(SETTINGS_FILES) $($*_SETTINGS) $($*_RC) $($*_FINAL_INPUTS))

$(BUILD)/%/6_final.odb: $(BUILD)/%/6_final.stamp | $(BUILD)/%/7_route.odb
	@echo "final: $*"
	@$(call run,$(call level_env,$*) $(OPENROAD) $($*_FINAL),$(BUILD)/$*/logs/6_final.log)
	@$(if $($*_ECO_ROUND),$(call run,$(call level_env,$*) $(OPENROAD) $($*_ECO_ROUND),$(BUILD)/$*/logs/6_eco_round.log),true)
	@$(if $($*_FINAL_GRID),cp $(BUILD)/$*/6_final.odb $(BUILD)/$*/6_eco2.odb && \
		$(call run,$(call level_env,$*) GRID_MOVE_COLUMNS=0 GRID_FEED_CHANNELS=1 GRID_INPUT=$(BUILD)/$*/6_eco2.odb GRID_OUTPUT=$(BUILD)/$*/6_final.odb \
		GRID_DEF=$(BUILD)/$*/6_final.def $(OPENROAD) $($*_FINAL_GRID),$(BUILD)/$*/logs/6_final_grid.log) && \
		grep "^grid:" $(BUILD)/$*/logs/6_final_grid.log && \
		$(call run,$(call level_env,$*) $(OPENROAD) $(SCRIPTS)/extract_final_top.tcl,$(BUILD)/$*/logs/6_final_extract.log),true)
	@cat $(BUILD)/$*/reports/6_final_summary.txt

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb $(SCRIPTS)/stream.py
	@echo "stream: $*"
	@$(call run,$(call level_env,$*) $(PYTHON_EXE) $(SCRIPTS)/stream.py $* $(BUILD)/$*/6_final.def $@,$(BUILD)/$*/logs/6_final_stream.log)

# The top's GDS holds the lane's
$(TOP)/6_final.gds: $(LANE)/6_final.gds

# Rounds after the top's final stage, tried in runs K1 and K2 and not taken
# into the sign-off database (see the Top Closure record): useful skew on the
# final database (flow/scripts/skew_top.tcl, make bethel_dfe-skew), then a
# detour repair (flow/scripts/detour_top.tcl, make bethel_dfe-detour)
$(TOP)/6_skew.stamp: FORCE | $(TOP)/6_final.odb
	@$(call stamp,$@,$(TOP)/6_final.odb $(TOP)/6_final.spef $(SCRIPTS)/skew_top.tcl $(SCRIPTS)/useful_skew.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/load.tcl $(SETTINGS_FILES) $($*_SETTINGS) flow/eco.mk $(bethel_dfe_RC))

$(TOP)/6_skew.odb: $(TOP)/6_skew.stamp | $(TOP)/6_final.odb
	@echo "useful skew: bethel_dfe"
	@$(call run,$(call level_env,bethel_dfe) $(OPENROAD) $(SCRIPTS)/skew_top.tcl,$(TOP)/logs/6_skew.log)
	@cat $(TOP)/reports/6_skew_summary.txt

# Detour repair after the useful skew: nets on the worst paths that the ECO's
# route took the long way are routed again
$(TOP)/6_detour.stamp: FORCE | $(TOP)/6_skew.odb
	@$(call stamp,$@,$(TOP)/6_skew.odb $(TOP)/6_skew.spef $(SCRIPTS)/detour_top.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/load.tcl $(SETTINGS_FILES) $($*_SETTINGS) flow/eco.mk $(bethel_dfe_RC))

$(TOP)/6_detour.odb: $(TOP)/6_detour.stamp | $(TOP)/6_skew.odb
	@echo "detour repair: bethel_dfe"
	@$(call run,$(call level_env,bethel_dfe) $(OPENROAD) $(SCRIPTS)/detour_top.tcl,$(TOP)/logs/6_detour.log)
	@cat $(TOP)/reports/6_detour_summary.txt

$(TOP)/6_detour.gds: $(TOP)/6_detour.odb $(SCRIPTS)/stream.py
	@echo "stream: bethel_dfe"
	@$(call run,$(call level_env,bethel_dfe) $(PYTHON_EXE) $(SCRIPTS)/stream.py bethel_dfe $(TOP)/6_detour.def $@,$(TOP)/logs/6_detour_stream.log)

# The redraw's spacing checks, shown failing: a copy of the top with a VDD
# TopMetal1 box inside TopMetal1's spacing of a VSS bridge, and one with a
# VSS box on the fed channel column, must each stop the redraw with its error
GRID_FAULT := $(BUILD)/grid_fault

bethel_dfe-grid-fault: $(TOP)/6_final.odb $(SCRIPTS)/grid_top.tcl $(SCRIPTS)/feed.tcl $(SCRIPTS)/grid_fault.tcl
	@rm -rf $(GRID_FAULT) && mkdir -p $(GRID_FAULT)
	@for case in bridge:"bridge lies too near" column:"column TopMetal1 at"; do \
		name=$${case%%:*}; expected=$${case#*:}; \
		$(call run,$(call level_env,bethel_dfe) GRID_FAULT_CASE=$$name GRID_INPUT=$(firstword $(wildcard $(TOP)/6_eco2.odb) $(TOP)/6_final.odb) GRID_OUTPUT=$(GRID_FAULT)/$$name.odb $(OPENROAD) $(SCRIPTS)/grid_fault.tcl,$(GRID_FAULT)/$$name-fault.log) || exit 1; \
		grep "^grid fault:" $(GRID_FAULT)/$$name-fault.log; \
		if $(call level_env,bethel_dfe) GRID_MOVE_COLUMNS=0 GRID_FEED_CHANNELS=1 GRID_INPUT=$(GRID_FAULT)/$$name.odb GRID_OUTPUT=$(GRID_FAULT)/$$name-out.odb \
			$(OPENROAD) $(SCRIPTS)/grid_top.tcl > $(GRID_FAULT)/$$name-grid.log 2>&1; then \
			echo "grid fault: the redraw passed the $$name fault"; exit 1; \
		elif grep -q "$$expected" $(GRID_FAULT)/$$name-grid.log; then \
			grep -E "^grid|^Error" $(GRID_FAULT)/$$name-grid.log | tail -n 2; echo "grid fault: the redraw stopped on the $$name fault, as it must"; \
		else \
			tail -n 20 $(GRID_FAULT)/$$name-grid.log; echo "grid fault: the redraw failed on the $$name copy for another reason"; exit 1; fi; \
	done

# Grid study of the top (runs H1 and H4): the last ECO round's database
# with the grid column that a channel leaves out copied into the east region
# and the TopMetal2 grid drawn again, and the sign-off command's IR check on
# that copy. It is not part of the final database.
GRID_STUDY := $(BUILD)/grid_study

bethel_dfe-grid-study: $(TOP)/6_final.odb $(SCRIPTS)/grid_top.tcl $(SCRIPTS)/feed.tcl
	@rm -rf $(GRID_STUDY) && mkdir -p $(GRID_STUDY)/logs
	@for file in $(TOP)/*; do case "$${file##*/}" in 6_final.odb|logs) ;; *) ln -s "$$(realpath $$file)" $(GRID_STUDY)/ ;; esac; done
	@echo "grid study: bethel_dfe"
	@$(call run,$(call level_env,bethel_dfe) GRID_MOVE_COLUMNS=1 GRID_FEED_CHANNELS=0 GRID_INPUT=$(firstword $(wildcard $(TOP)/6_eco2.odb) $(TOP)/6_final.odb) GRID_OUTPUT=$(GRID_STUDY)/6_final.odb $(OPENROAD) $(SCRIPTS)/grid_top.tcl,$(GRID_STUDY)/logs/grid.log)
	@grep "^grid:" $(GRID_STUDY)/logs/grid.log
	signoff run signoff/bethel_dfe.toml --only ir -D build=$(GRID_STUDY) --out $(BUILD)/signoff_grid_study

# Row strap study of the lane: the routed lane with a Metal5 strap over each
# rail of the row below the SRAM halo (flow/scripts/feed_lane.tcl), its slow
# timing view compared with the lane's own, and the sign-off command's IR
# check on it. It is not part of the final database.
LANE_ROW_STUDY := $(BUILD)/lane_row_study

dfe_lane-row-strap-study: $(LANE)/6_final.odb $(LANE)/dfe_lane_slow.lib $(SCRIPTS)/final.tcl $(SCRIPTS)/feed_lane.tcl $(SCRIPTS)/feed.tcl
	@rm -rf $(LANE_ROW_STUDY) && mkdir -p $(LANE_ROW_STUDY)/logs
	@for file in $(LANE)/*; do case "$${file##*/}" in 6_final.*|dfe_lane*|logs|reports) ;; *) ln -s "$$(realpath $$file)" $(LANE_ROW_STUDY)/ ;; esac; done
	@echo "row strap study: dfe_lane"
	@$(call run,$(call level_env,dfe_lane) RESULTS_DIR=$(LANE_ROW_STUDY) LANE_ROW_STRAPS=1 $(OPENROAD) $(SCRIPTS)/final.tcl,$(LANE_ROW_STUDY)/logs/6_final.log)
	@grep "^feed:" $(LANE_ROW_STUDY)/logs/6_final.log
	@$(call run,$(call level_env,dfe_lane) RESULTS_DIR=$(LANE_ROW_STUDY) VIEW_STAGE=6_final CORNER=slow $(OPENROAD) $(SCRIPTS)/abstract.tcl,$(LANE_ROW_STUDY)/logs/abstract_slow.log)
	@if cmp -s $(LANE_ROW_STUDY)/dfe_lane_slow.lib $(LANE)/dfe_lane_slow.lib; then echo "row strap study: slow view unchanged"; \
		else echo "row strap study: slow view differs in $$(diff $(LANE_ROW_STUDY)/dfe_lane_slow.lib $(LANE)/dfe_lane_slow.lib | grep -c '^<') lines"; fi
	signoff run signoff/dfe_lane.toml --only ir -D build=$(LANE_ROW_STUDY) --out $(BUILD)/signoff_lane_row_study

# Lane abstract and timing views, one corner a session, from the routed lane
# once it exists and from the placed lane until then
LANE_VIEW_STAGE = $(if $(wildcard $(LANE)/6_final.odb),6_final,4_place)

$(LANE)/abstract.stamp: FORCE | $(LANE)/4_place.odb
	@$(call stamp,$@,$(LANE)/$(LANE_VIEW_STAGE).odb $(call stage_script,abstract.tcl) $(SCRIPTS)/load.tcl)

$(LANE)/dfe_lane.lef: $(LANE)/abstract.stamp
	@$(call run,$(call level_env,dfe_lane) VIEW_STAGE=$(LANE_VIEW_STAGE) CORNER=slow $(OPENROAD) $(call stage_script,abstract.tcl),$(LANE)/logs/abstract_slow.log)

$(LANE)/dfe_lane_slow.lib: $(LANE)/dfe_lane.lef

$(LANE)/dfe_lane_typ.lib: $(LANE)/abstract.stamp
	@$(call run,$(call level_env,dfe_lane) VIEW_STAGE=$(LANE_VIEW_STAGE) CORNER=typ $(OPENROAD) $(call stage_script,abstract.tcl),$(LANE)/logs/abstract_typ.log)

$(LANE)/dfe_lane_fast.lib: $(LANE)/abstract.stamp
	@$(call run,$(call level_env,dfe_lane) VIEW_STAGE=$(LANE_VIEW_STAGE) CORNER=fast $(OPENROAD) $(call stage_script,abstract.tcl),$(LANE)/logs/abstract_fast.log)

lane-views: $(LANE)/dfe_lane.lef $(LANE)/dfe_lane_slow.lib $(LANE)/dfe_lane_typ.lib $(LANE)/dfe_lane_fast.lib

# The top needs the lane's views
$(TOP)/2_floorplan.stamp: $(bethel_dfe_MACRO_LEFS) $(bethel_dfe_MACRO_LIBS_SLOW)

# The lane's placement also refreshes its views
dfe_lane-place: ; @$(MAKE) --no-print-directory lane

# Stage targets by level, for example make dfe_lane-floorplan
%-synth: ; @$(MAKE) --no-print-directory $(BUILD)/$*/1_synth.v
%-floorplan: ; @$(MAKE) --no-print-directory $(BUILD)/$*/2_floorplan.odb
%-pdn: ; @$(MAKE) --no-print-directory $(BUILD)/$*/3_pdn.odb
%-place: ; @$(MAKE) --no-print-directory $(BUILD)/$*/4_place.odb
%-cts: ; @$(MAKE) --no-print-directory $(BUILD)/$*/5_cts.odb
%-groute: ; @$(MAKE) --no-print-directory $(BUILD)/$*/6_groute.odb
%-route: ; @$(MAKE) --no-print-directory $(BUILD)/$*/7_route.odb
%-final: ; @$(MAKE) --no-print-directory $(BUILD)/$*/6_final.gds

bethel_dfe-skew: ; @$(MAKE) --no-print-directory $(TOP)/6_skew.odb
bethel_dfe-detour: ; @$(MAKE) --no-print-directory $(TOP)/6_detour.gds

# The routed lane replaces its placed views, in a second pass that sees 6_final.odb
dfe_lane-final:
	@$(MAKE) --no-print-directory $(LANE)/6_final.gds
	@$(MAKE) --no-print-directory lane-views

# Release 1.3 of both levels, release 1.2's databases and then the ECO on
# them, and the sign-off command on each level with the project's own checks
# of what the command does not measure. The lane's sign-off runs beside the
# top's ECO, and the own checks beside the top's sign-off.
signoff:
	@$(MAKE) --no-print-directory release12
	@$(MAKE) --no-print-directory bethel_dfe-synth
	@$(MAKE) --no-print-directory dfe_lane-eco13
	PYTHON_EXE=$(PYTHON_EXE) SIGNOFF_BUILD=$(BUILD) SIGNOFF_TOP_BUILD="$(MAKE) --no-print-directory bethel_dfe-eco13" scripts/signoff.sh

# The databases of the release
RELEASE_TOP := $(TOP13_BUS)
RELEASE_LANE := $(LANE13)

# Flat timing of the top over its four lanes, from the release's databases
flat-timing: $(RELEASE_TOP)/6_final.odb $(RELEASE_LANE)/6_final.odb
	scripts/flat_timing.sh --top-netlist $(RELEASE_TOP)/6_final.v --top-spef $(RELEASE_TOP)/6_final.spef \
		--lane-netlist $(RELEASE_LANE)/6_final.v --lane-spef $(RELEASE_LANE)/6_final.spef --out $(BUILD)/flat

# Hand-off views of the top, from the release's databases of both levels: GDS,
# LEF, Liberty at each corner (one corner a session), both levels' netlists
# in one file, SPEF and the mode SDCs. The abstract's TopMetal2 obstruction
# is cut back around the ten supply taps (eco/lef_taps.tcl), each pin gets
# its antenna values (eco/pin_antenna.tcl), and the taps are checked open at
# the south edge (eco/lef_taps_check.tcl).
HANDOFF := $(BUILD)/handoff
top_eco_env = $(call level_env,bethel_dfe) $(lane13_views) RESULTS_DIR=$(RELEASE_TOP)
lane_eco_env = $(call level_env,dfe_lane) RESULTS_DIR=$(RELEASE_LANE)

$(HANDOFF)/bethel_dfe_%.lib: $(RELEASE_TOP)/6_final.odb $(RELEASE_LANE)/dfe_lane.lef $(SCRIPTS)/handoff.tcl $(ECO_DIR)/lef_taps.tcl $(ECO_DIR)/pin_antenna.tcl $(ECO_DIR)/lef_taps_check.tcl
	@mkdir -p $(HANDOFF)/logs
	@echo "hand-off view: bethel_dfe, $*"
	@$(call run,$(top_eco_env) HANDOFF_DIR=$(HANDOFF) CORNER=$* $(OPENROAD) $(SCRIPTS)/handoff.tcl,$(HANDOFF)/logs/$*.log)
	@$(if $(filter slow,$*),mv $(HANDOFF)/bethel_dfe.lef $(HANDOFF)/logs/bethel_dfe_abstract.lef && \
		$(call run,LEF_IN=$(HANDOFF)/logs/bethel_dfe_abstract.lef LEF_OUT=$(HANDOFF)/logs/bethel_dfe_taps.lef \
			$(OPENROAD) $(ECO_DIR)/lef_taps.tcl,$(HANDOFF)/logs/lef_taps.log) && \
		$(call run,ANTENNA_ODB=$(RELEASE_TOP)/6_final.odb ANTENNA_LEF_IN=$(HANDOFF)/logs/bethel_dfe_taps.lef ANTENNA_LEF_OUT=$(HANDOFF)/bethel_dfe.lef \
			ANTENNA_MACRO_LEFS=$(RELEASE_LANE)/dfe_lane.lef $(OPENROAD) $(ECO_DIR)/pin_antenna.tcl,$(HANDOFF)/logs/pin_antenna.log) && \
		$(call run,LEF_IN=$(HANDOFF)/bethel_dfe.lef MACRO=bethel_dfe TAP_COUNT=5 $(OPENROAD) $(ECO_DIR)/lef_taps_check.tcl,$(HANDOFF)/logs/lef_taps_check.log) && \
		grep -h "^taps:\|^antenna: wrote\|^tap check" $(HANDOFF)/logs/lef_taps.log $(HANDOFF)/logs/pin_antenna.log $(HANDOFF)/logs/lef_taps_check.log,true)

# The shared SDC is written with the reference registers that the sign-off
# library picks, so that it reads without that library, and the port slacks
# of the copy are compared with those of the constraints.
$(HANDOFF)/bethel_dfe.sdc: $(RELEASE_TOP)/6_final.odb $(SCRIPTS)/handoff_sdc.tcl constraints/bethel_dfe.sdc constraints/bethel_dfe_func.sdc
	@mkdir -p $(HANDOFF)/logs
	cp constraints/bethel_dfe_func.sdc constraints/bethel_dfe_bist.sdc constraints/bethel_dfe_shift.sdc $(HANDOFF)/
	@echo "hand-off SDC: bethel_dfe"
	@$(call run,$(top_eco_env) HANDOFF_DIR=$(HANDOFF) CORNERS="slow typ fast" HANDOFF_SDC_STEP=write $(OPENROAD) $(SCRIPTS)/handoff_sdc.tcl,$(HANDOFF)/logs/sdc_write.log)
	@$(call run,$(top_eco_env) HANDOFF_DIR=$(HANDOFF) CORNERS="slow typ fast" HANDOFF_SDC_STEP=check $(OPENROAD) $(SCRIPTS)/handoff_sdc.tcl,$(HANDOFF)/logs/sdc_check.log)
	@grep -A20 "^slow" $(HANDOFF)/logs/sdc_check.log

# Hand-off views of the lane, for reuse elsewhere: the views that the top
# reads, its GDS, netlist, SPEF and mode SDCs. The lane has nominal
# parasitics only, so its shared SDC is written and checked at the typical
# corner.
LANE_HANDOFF := $(HANDOFF)/dfe_lane

$(LANE_HANDOFF)/dfe_lane.sdc: $(RELEASE_LANE)/6_final.odb $(SCRIPTS)/handoff_sdc.tcl constraints/dfe_lane.sdc constraints/dfe_lane_func.sdc
	@mkdir -p $(LANE_HANDOFF)/logs
	cp constraints/dfe_lane_func.sdc constraints/dfe_lane_bist.sdc constraints/dfe_lane_shift.sdc $(LANE_HANDOFF)/
	@echo "hand-off SDC: dfe_lane"
	@$(call run,$(lane_eco_env) HANDOFF_DIR=$(LANE_HANDOFF) CORNERS=typ HANDOFF_SDC_STEP=write $(OPENROAD) $(SCRIPTS)/handoff_sdc.tcl,$(LANE_HANDOFF)/logs/sdc_write.log)
	@$(call run,$(lane_eco_env) HANDOFF_DIR=$(LANE_HANDOFF) CORNERS=typ HANDOFF_SDC_STEP=check $(OPENROAD) $(SCRIPTS)/handoff_sdc.tcl,$(LANE_HANDOFF)/logs/sdc_check.log)
	@grep -A6 "^typ" $(LANE_HANDOFF)/logs/sdc_check.log

handoff: $(HANDOFF)/bethel_dfe_slow.lib $(HANDOFF)/bethel_dfe_typ.lib $(HANDOFF)/bethel_dfe_fast.lib $(HANDOFF)/bethel_dfe.sdc $(RELEASE_TOP)/6_final.gds $(RELEASE_LANE)/6_final.gds $(LANE_HANDOFF)/dfe_lane.sdc
	cp $(RELEASE_TOP)/6_final.gds $(HANDOFF)/bethel_dfe.gds
	cat $(RELEASE_LANE)/6_final.v $(RELEASE_TOP)/6_final.v > $(HANDOFF)/bethel_dfe.v
	cp $(RELEASE_TOP)/6_final.spef $(HANDOFF)/bethel_dfe.spef
	cp $(RELEASE_LANE)/6_final.spef $(HANDOFF)/dfe_lane.spef
	cp $(RELEASE_LANE)/6_final.gds $(LANE_HANDOFF)/dfe_lane.gds
	cp $(RELEASE_LANE)/6_final.v $(LANE_HANDOFF)/dfe_lane.v
	cp $(RELEASE_LANE)/6_final.spef $(LANE_HANDOFF)/dfe_lane.spef
	cp $(RELEASE_LANE)/dfe_lane.lef $(RELEASE_LANE)/dfe_lane_slow.lib $(RELEASE_LANE)/dfe_lane_typ.lib $(RELEASE_LANE)/dfe_lane_fast.lib $(LANE_HANDOFF)/
	@ls -l $(HANDOFF) $(LANE_HANDOFF)

# Model checks, then the design, testbench and mutants through signoff
test:
	python3 -m pytest -q model/test_model.py
	signoff run signoff/bethel_dfe.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_test/top
	@$(MAKE) --no-print-directory status-crossing
	@$(MAKE) --no-print-directory tm2-wide-space

# The TopMetal2 wide-line spacing deck (TM2.bR) on small layouts, and the
# same test shown failing on the kit deck's form of the rule, a separation
# between TopMetal2 and its own wide parts
tm2-wide-space:
	$(PYTHON_EXE) tests/tm2_wide_space/run.py

TM2_FAULT := $(BUILD)/tm2_wide_space_fault

tm2-wide-space-fault:
	@rm -rf $(TM2_FAULT) && mkdir -p $(TM2_FAULT)
	@sed -e 's/^wide_wide = .*/wide_wide = topmetal2.separation(wide, space.um, projection, limits)/' \
		-e 's/^(wide_wide + wide_narrow).output/wide_wide.output/' signoff/rules/tm2_wide_space.drc > $(TM2_FAULT)/kit_form.drc
	@if TM2_DECK=$(TM2_FAULT)/kit_form.drc $(PYTHON_EXE) tests/tm2_wide_space/run.py > $(TM2_FAULT)/run.log 2>&1; then \
		echo "TM2 fault: the test passed the kit's form of the rule"; exit 1; \
	elif grep -q "^wide_wide_4: 0 TM2.bR markers, 1 expected: WRONG" $(TM2_FAULT)/run.log; then \
		grep "WRONG\|^TM2 WIDE SPACE TEST FAIL" $(TM2_FAULT)/run.log; echo "TM2 fault: the test failed the kit's form of the rule, as it must"; \
	else \
		tail -n 20 $(TM2_FAULT)/run.log; echo "TM2 fault: the test failed the kit's form of the rule for another reason"; exit 1; fi

# The BIST status crossing into tck, and the same test shown failing on
# release 1.2's TAP link, whose status bits were captured as they came
status-crossing:
	scripts/status_crossing.sh

STATUS_FAULT := $(BUILD)/status_crossing_fault

status-crossing-fault:
	@rm -rf $(STATUS_FAULT) && mkdir -p $(STATUS_FAULT)
	@git show 98bfbb8:rtl/jtag_tap_link.sv > $(STATUS_FAULT)/jtag_tap_link.sv
	@if STATUS_CROSSING_DIR=$(STATUS_FAULT) scripts/status_crossing.sh $(STATUS_FAULT)/jtag_tap_link.sv > $(STATUS_FAULT)/run.log 2>&1; then \
		echo "status crossing fault: the test passed release 1.2's TAP link"; exit 1; \
	elif grep -q "^STATUS CROSSING FAIL: [0-9]* of [0-9]* captures incoherent" $(STATUS_FAULT)/run.log; then \
		grep "^STATUS CROSSING FAIL" $(STATUS_FAULT)/run.log; echo "status crossing fault: the test failed release 1.2's TAP link, as it must"; \
	else \
		tail -n 20 $(STATUS_FAULT)/run.log; echo "status crossing fault: the test failed release 1.2's TAP link for another reason"; exit 1; fi

# Test vectors from the reference model
cases:
	python3 model/gen_cases.py

clean-lane:
	rm -rf $(LANE)

clean-top:
	rm -rf $(TOP)

FORCE:

