# Bethel-DFE release 1.3: ECO on release 1.2's databases
#
# Release 1.2's databases are built by its own commit, unchanged, in a tree
# of that commit's files under build/release12 (git archive). The ECO then
# replaces the TAP link's status synchronizers on the top by the status word
# of the repaired RTL (eco/status_eco.tcl) and writes the lane's timing views
# again at each corner's wire capacitance scale. Each level is signed off
# with its own configuration (signoff/dfe_lane_eco13.toml,
# signoff/bethel_dfe_eco13.toml).

RELEASE12_COMMIT := c514a75
RELEASE12 := $(BUILD)/release12
R12_BUILD := $(RELEASE12)/build
R12_LANE := $(R12_BUILD)/dfe_lane
R12_LANE_ECO := $(R12_BUILD)/dfe_lane_eco
R12_TOP := $(R12_BUILD)/bethel_dfe
R12_TOP_ECO := $(R12_BUILD)/bethel_dfe_eco
LANE13 := $(BUILD)/dfe_lane13
TOP13 := $(BUILD)/bethel_dfe13
TOP13_BUS := $(BUILD)/bethel_dfe13_bus

# Release 1.2's files, as its commit holds them
$(RELEASE12)/commit: FORCE
	@mkdir -p $(RELEASE12)
	@if [ "$$(cat $@ 2>/dev/null)" != "$(RELEASE12_COMMIT)" ]; then \
		echo "release 1.2: files of commit $(RELEASE12_COMMIT) into $(RELEASE12)"; \
		find $(RELEASE12) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} + && \
		git archive $(RELEASE12_COMMIT) | tar -x -C $(RELEASE12) && \
		echo $(RELEASE12_COMMIT) > $@; \
	fi

# Release 1.2's databases, built by its own make
release12: $(RELEASE12)/commit
	@echo "release 1.2: databases of both levels"
	@$(MAKE) -C $(RELEASE12) --no-print-directory eco

# Lane: release 1.2's database, with its views written at each corner's scale
$(LANE13)/views.stamp: FORCE | release12
	@mkdir -p $(LANE13)/logs
	@for file in 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds; do ln -sfn "$$(realpath $(R12_LANE_ECO)/$$file)" $(LANE13)/$$file; done
	@$(call stamp,$@,$(R12_LANE_ECO)/6_final.odb $(R12_LANE_ECO)/6_final.spef $(SCRIPTS)/abstract.tcl $(SCRIPTS)/load.tcl $(ECO_DIR)/pin_antenna.tcl $(ECO_DIR)/lef_pins.tcl)

$(LANE13)/dfe_lane.lef: $(LANE13)/views.stamp
	@echo "views: dfe_lane of release 1.3"
	@for corner in slow typ fast; do \
		$(call run,$(call level_env,dfe_lane) RESULTS_DIR=$(LANE13) VIEW_STAGE=6_final CORNER=$$corner \
			$(OPENROAD) $(SCRIPTS)/abstract.tcl,$(LANE13)/logs/abstract_$$corner.log) || exit 1; \
	done
	@$(call run,ANTENNA_ODB=$(LANE13)/6_final.odb ANTENNA_LEF_IN=$(LANE13)/dfe_lane.lef ANTENNA_LEF_OUT=$(LANE13)/dfe_lane_antenna.lef \
		ANTENNA_MACRO_LEFS="$(SRAM_LEF)" $(OPENROAD) $(ECO_DIR)/pin_antenna.tcl,$(LANE13)/logs/pin_antenna.log)
	@mv $(LANE13)/dfe_lane_antenna.lef $@
	@if cmp -s $@ $(R12_LANE_ECO)/dfe_lane.lef; then echo "views: LEF equal to release 1.2's"; \
		else echo "views: LEF differs from release 1.2's"; exit 1; fi

$(LANE13)/dfe_lane_slow.lib $(LANE13)/dfe_lane_typ.lib $(LANE13)/dfe_lane_fast.lib: $(LANE13)/dfe_lane.lef
$(addprefix $(LANE13)/6_final.,odb def v spef gds): $(LANE13)/dfe_lane.lef ;

dfe_lane-eco13: $(LANE13)/dfe_lane.lef

lane13_views = MACRO_LEFS=$(LANE13)/dfe_lane.lef MACRO_LIBS_SLOW=$(LANE13)/dfe_lane_slow.lib \
	MACRO_LIBS_TYP=$(LANE13)/dfe_lane_typ.lib MACRO_LIBS_FAST=$(LANE13)/dfe_lane_fast.lib MACRO_GDS=$(LANE13)/6_final.gds

# Top: the status word of the repaired TAP link on release 1.2's database
$(TOP13)/6_final.stamp: FORCE | release12 $(LANE13)/dfe_lane.lef
	@$(call stamp,$@,$(R12_TOP_ECO)/6_final.odb $(ECO_DIR)/status_eco.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/load.tcl $(SCRIPTS)/rc_top.tcl \
		constraints/bethel_dfe.sdc constraints/bethel_dfe_func.sdc flow/settings.mk $(LANE13)/dfe_lane_slow.lib $(LANE13)/dfe_lane_fast.lib)

$(TOP13)/6_final.odb: $(TOP13)/6_final.stamp | release12
	@mkdir -p $(TOP13)/logs
	@echo "status word ECO: bethel_dfe"
	@$(call run,$(call level_env,bethel_dfe) $(lane13_views) RESULTS_DIR=$(TOP13) ECO_INPUT=$(R12_TOP_ECO)/6_final.odb \
		$(OPENROAD) $(ECO_DIR)/status_eco.tcl,$(TOP13)/logs/6_final.log)
	@grep "^eco:" $(TOP13)/logs/6_final.log | grep -v " at (" 
	@cat $(TOP13)/reports/6_final_summary.txt

$(TOP13)/6_final.gds: $(TOP13)/6_final.odb $(SCRIPTS)/stream.py
	@echo "stream: bethel_dfe of the status word ECO"
	@$(call run,$(call level_env,bethel_dfe) $(lane13_views) $(PYTHON_EXE) $(SCRIPTS)/stream.py bethel_dfe $(TOP13)/6_final.def $@,$(TOP13)/logs/6_final_stream.log)

# Top: the VDD bus moved north to TM2.bR's 5.0 um from the VSS bus, with
# its TopVia2 arrays, and the VDD taps carried up to it
# (eco/south_buses.tcl); a change of TopMetal2 and TopVia2 alone
$(TOP13_BUS)/6_final.stamp: FORCE | $(TOP13)/6_final.odb
	@$(call stamp,$@,$(TOP13)/6_final.odb $(ECO_DIR)/south_buses.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/load.tcl $(SCRIPTS)/rc_top.tcl \
		constraints/bethel_dfe.sdc constraints/bethel_dfe_func.sdc flow/settings.mk $(LANE13)/dfe_lane_slow.lib $(LANE13)/dfe_lane_fast.lib)

$(TOP13_BUS)/6_final.odb: $(TOP13_BUS)/6_final.stamp
	@mkdir -p $(TOP13_BUS)/logs
	@echo "south buses: bethel_dfe"
	@$(call run,$(call level_env,bethel_dfe) $(lane13_views) RESULTS_DIR=$(TOP13_BUS) BUS_INPUT=$(TOP13)/6_final.odb \
		$(OPENROAD) $(ECO_DIR)/south_buses.tcl,$(TOP13_BUS)/logs/6_final.log)
	@grep "^bus:" $(TOP13_BUS)/logs/6_final.log | grep -v "^bus:   "
	@cat $(TOP13_BUS)/reports/6_final_summary.txt

$(TOP13_BUS)/6_final.gds: $(TOP13_BUS)/6_final.odb $(SCRIPTS)/stream.py
	@echo "stream: bethel_dfe of release 1.4"
	@$(call run,$(call level_env,bethel_dfe) $(lane13_views) $(PYTHON_EXE) $(SCRIPTS)/stream.py bethel_dfe $(TOP13_BUS)/6_final.def $@,$(TOP13_BUS)/logs/6_final_stream.log)

bethel_dfe-eco13: $(TOP13_BUS)/6_final.gds

# Both levels of release 1.3, and the synthesis of the repaired RTL that the
# top's netlist is compared with
eco13: release12
	@$(MAKE) --no-print-directory bethel_dfe-synth
	@$(MAKE) --no-print-directory dfe_lane-eco13
	@$(MAKE) --no-print-directory bethel_dfe-eco13

.PHONY: release12 eco13 dfe_lane-eco13 bethel_dfe-eco13

# The lane view check, shown failing on release 1.2's lane views, which were
# written on the nominal wire load at every corner
VIEW_FAULT := $(BUILD)/lane_view_fault

dfe_lane-view-fault: | release12
	@rm -rf $(VIEW_FAULT) && mkdir -p $(VIEW_FAULT)
	@if scripts/lane_view_check.sh $(R12_LANE_ECO) --out $(VIEW_FAULT) > $(VIEW_FAULT)/run.log 2>&1; then \
		echo "lane view fault: the check passed release 1.2's views"; exit 1; \
	elif grep -q "^LANE VIEW CHECK FAIL: view dfe_lane_slow.lib does not carry its corner's wire load" $(VIEW_FAULT)/run.log; then \
		grep "failed" $(VIEW_FAULT)/run.log | grep -v " 0 failed"; grep "^LANE VIEW CHECK FAIL" $(VIEW_FAULT)/run.log; \
		echo "lane view fault: the check failed release 1.2's views, as it must"; \
	else \
		tail -n 20 $(VIEW_FAULT)/run.log; echo "lane view fault: the check failed release 1.2's views for another reason"; exit 1; fi

.PHONY: dfe_lane-view-fault
