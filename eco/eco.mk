# Bethel-DFE ECO on release 1.1's databases
#
# The ECO starts from the final databases that the flow builds, and changes
# them by script only. The lane gets supply metal: Metal5 straps over the
# rails of the row below the SRAM halo and a TopMetal1 strip over the rail
# beside the SRAM corner. The top gets supply taps on the south edge, a feed
# of the west strip's VDD rails and the lane's pin antenna values. Each level's ECO database has its own sign-off
# configuration (signoff/dfe_lane_eco.toml, signoff/bethel_dfe_eco.toml).

ECO_DIR := eco
LANE_ECO := $(BUILD)/dfe_lane_eco
TOP_ECO := $(BUILD)/bethel_dfe_eco

# Root buffer of the top's clock, or empty for none. An sg13g2_buf_16 under
# the clk pin (run E15) moved the port registers' arrivals apart, to a port
# skew of 0.504 ns against the limit of 0.5, so the ECO leaves it out.
ECO_ROOT_BUFFER :=

# The lane ECO's views, in place of the release's
lane_eco_views = MACRO_LEFS=$(LANE_ECO)/dfe_lane.lef MACRO_LIBS_SLOW=$(LANE_ECO)/dfe_lane_slow.lib \
	MACRO_LIBS_TYP=$(LANE_ECO)/dfe_lane_typ.lib MACRO_LIBS_FAST=$(LANE_ECO)/dfe_lane_fast.lib MACRO_GDS=$(LANE_ECO)/6_final.gds

# Lane: supply metal on the routed lane, then its parasitics
$(LANE_ECO)/6_final.stamp: FORCE | $(LANE)/6_final.odb
	@$(call stamp,$@,$(LANE)/6_final.odb $(ECO_DIR)/lane_eco.tcl $(SCRIPTS)/feed.tcl $(SCRIPTS)/load.tcl)

$(LANE_ECO)/6_final.odb: $(LANE_ECO)/6_final.stamp | $(LANE)/6_final.odb
	@mkdir -p $(LANE_ECO)/logs
	@echo "supply ECO: dfe_lane"
	@$(call run,$(call level_env,dfe_lane) RESULTS_DIR=$(LANE_ECO) ECO_START=$(LANE)/6_final.odb \
		$(OPENROAD) $(ECO_DIR)/lane_eco.tcl,$(LANE_ECO)/logs/6_final.log)
	@grep "^eco:" $(LANE_ECO)/logs/6_final.log

# Lane views, one corner a session, and the pin antenna values written into
# the abstract
$(LANE_ECO)/views.stamp: FORCE | $(LANE_ECO)/6_final.odb
	@$(call stamp,$@,$(LANE_ECO)/6_final.odb $(SCRIPTS)/abstract.tcl $(SCRIPTS)/load.tcl $(ECO_DIR)/pin_antenna.tcl $(ECO_DIR)/lef_pins.tcl)

$(LANE_ECO)/dfe_lane.lef: $(LANE_ECO)/views.stamp
	@echo "views: dfe_lane ECO"
	@for corner in slow typ fast; do \
		$(call run,$(call level_env,dfe_lane) RESULTS_DIR=$(LANE_ECO) VIEW_STAGE=6_final CORNER=$$corner \
			$(OPENROAD) $(SCRIPTS)/abstract.tcl,$(LANE_ECO)/logs/abstract_$$corner.log) || exit 1; \
	done
	@$(call run,ANTENNA_ODB=$(LANE_ECO)/6_final.odb ANTENNA_LEF_IN=$(LANE_ECO)/dfe_lane.lef ANTENNA_LEF_OUT=$(LANE_ECO)/dfe_lane_antenna.lef \
		ANTENNA_MACRO_LEFS="$(SRAM_LEF)" $(OPENROAD) $(ECO_DIR)/pin_antenna.tcl,$(LANE_ECO)/logs/pin_antenna.log)
	@mv $(LANE_ECO)/dfe_lane_antenna.lef $@
	@tail -n 2 $(LANE_ECO)/logs/pin_antenna.log

$(LANE_ECO)/dfe_lane_slow.lib $(LANE_ECO)/dfe_lane_typ.lib $(LANE_ECO)/dfe_lane_fast.lib: $(LANE_ECO)/dfe_lane.lef

$(LANE_ECO)/6_final.gds: $(LANE_ECO)/6_final.odb $(SCRIPTS)/stream.py
	@echo "stream: dfe_lane ECO"
	@$(call run,$(call level_env,dfe_lane) $(PYTHON_EXE) $(SCRIPTS)/stream.py dfe_lane $(LANE_ECO)/6_final.def $@,$(LANE_ECO)/logs/6_final_stream.log)

dfe_lane-eco: $(LANE_ECO)/dfe_lane.lef $(LANE_ECO)/6_final.gds

# Top: supply taps on the south edge and the west strip's feed
$(TOP_ECO)/6_supply.stamp: FORCE | $(TOP)/6_final.odb
	@$(call stamp,$@,$(TOP)/6_final.odb $(TOP)/6_final.def $(ECO_DIR)/top_supply.tcl $(SCRIPTS)/feed.tcl $(SCRIPTS)/load.tcl)

$(TOP_ECO)/6_supply.odb: $(TOP_ECO)/6_supply.stamp | $(TOP)/6_final.odb
	@mkdir -p $(TOP_ECO)/logs
	@echo "supply ECO: bethel_dfe"
	@$(call run,$(call level_env,bethel_dfe) RESULTS_DIR=$(TOP_ECO) ECO_START=$(TOP)/6_final.odb ECO_START_DEF=$(TOP)/6_final.def \
		ECO_OUTPUT=$@ $(OPENROAD) $(ECO_DIR)/top_supply.tcl,$(TOP_ECO)/logs/6_supply.log)
	@grep "^eco:" $(TOP_ECO)/logs/6_supply.log

# Top: the lane ECO's pin antenna values in the lane master that the
# database holds, which the antenna check reads
$(TOP_ECO)/6_antenna.stamp: FORCE | $(TOP_ECO)/6_supply.odb $(LANE_ECO)/dfe_lane.lef
	@$(call stamp,$@,$(TOP_ECO)/6_supply.odb $(LANE_ECO)/dfe_lane.lef $(ECO_DIR)/master_antenna.tcl $(ECO_DIR)/lef_pins.tcl)

$(TOP_ECO)/6_antenna.odb: $(TOP_ECO)/6_antenna.stamp | $(TOP_ECO)/6_supply.odb
	@$(call run,ANTENNA_ODB=$(TOP_ECO)/6_supply.odb ANTENNA_ODB_OUT=$@ ANTENNA_MACRO_LEFS=$(LANE_ECO)/dfe_lane.lef \
		$(OPENROAD) $(ECO_DIR)/master_antenna.tcl,$(TOP_ECO)/logs/6_antenna.log)
	@grep "^antenna:" $(TOP_ECO)/logs/6_antenna.log

# Top: the clock's root buffer, the routes that it changes, and the final
# parasitics on the lane ECO's views
$(TOP_ECO)/6_final.stamp: FORCE | $(TOP_ECO)/6_antenna.odb
	@$(call stamp,$@,$(TOP_ECO)/6_antenna.odb $(ECO_DIR)/top_clock.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/load.tcl $(SCRIPTS)/rc_top.tcl \
		flow/settings.mk $(LANE_ECO)/dfe_lane_slow.lib $(LANE_ECO)/dfe_lane_fast.lib,$(ECO_ROOT_BUFFER))

$(TOP_ECO)/6_final.odb: $(TOP_ECO)/6_final.stamp | $(TOP_ECO)/6_antenna.odb
	@echo "clock ECO: bethel_dfe"
	@$(call run,$(call level_env,bethel_dfe) $(lane_eco_views) RESULTS_DIR=$(TOP_ECO) ECO_INPUT=$(TOP_ECO)/6_antenna.odb \
		ECO_ROOT_BUFFER=$(ECO_ROOT_BUFFER) $(OPENROAD) $(ECO_DIR)/top_clock.tcl,$(TOP_ECO)/logs/6_final.log)
	@grep "^eco:" $(TOP_ECO)/logs/6_final.log
	@cat $(TOP_ECO)/reports/6_final_summary.txt

$(TOP_ECO)/6_final.gds: $(TOP_ECO)/6_final.odb $(LANE_ECO)/6_final.gds $(SCRIPTS)/stream.py
	@echo "stream: bethel_dfe ECO"
	@$(call run,$(call level_env,bethel_dfe) $(lane_eco_views) $(PYTHON_EXE) $(SCRIPTS)/stream.py bethel_dfe $(TOP_ECO)/6_final.def $@,$(TOP_ECO)/logs/6_final_stream.log)

bethel_dfe-eco: $(TOP_ECO)/6_final.gds

bethel_dfe-eco-supply: ; @$(MAKE) --no-print-directory $(TOP_ECO)/6_supply.odb

# Both levels' ECO, after release 1.1's databases
eco:
	@$(MAKE) --no-print-directory dfe_lane-final
	@$(MAKE) --no-print-directory bethel_dfe-final
	@$(MAKE) --no-print-directory dfe_lane-eco
	@$(MAKE) --no-print-directory bethel_dfe-eco

.PHONY: eco dfe_lane-eco bethel_dfe-eco bethel_dfe-eco-supply

# The pin antenna annotation, shown failing: a copy of the lane abstract with
# one pin renamed, and one with a PIN block left open, must each stop it with
# its error
ANTENNA_FAULT := $(BUILD)/antenna_fault

dfe_lane-antenna-fault: $(LANE)/6_final.odb $(LANE)/dfe_lane.lef $(ECO_DIR)/pin_antenna.tcl $(ECO_DIR)/lef_pins.tcl
	@rm -rf $(ANTENNA_FAULT) && mkdir -p $(ANTENNA_FAULT)
	@sed 's/^\(  PIN \|  END \)err_last$$/\1err_lost/' $(LANE)/dfe_lane.lef > $(ANTENNA_FAULT)/renamed.lef
	@sed '/^  END err_last$$/d' $(LANE)/dfe_lane.lef > $(ANTENNA_FAULT)/unclosed.lef
	@for case in renamed:"err_lost is a pin of" unclosed:"err_last of dfe_lane is not closed"; do \
		name=$${case%%:*}; expected=$${case#*:}; \
		if ANTENNA_ODB=$(LANE)/6_final.odb ANTENNA_LEF_IN=$(ANTENNA_FAULT)/$$name.lef ANTENNA_LEF_OUT=$(ANTENNA_FAULT)/$$name-out.lef \
			ANTENNA_MACRO_LEFS="$(SRAM_LEF)" $(OPENROAD) $(ECO_DIR)/pin_antenna.tcl > $(ANTENNA_FAULT)/$$name.log 2>&1; then \
			echo "antenna fault: the annotation passed the $$name abstract"; exit 1; \
		elif grep -q "$$expected" $(ANTENNA_FAULT)/$$name.log; then \
			grep "^Error" $(ANTENNA_FAULT)/$$name.log; echo "antenna fault: the annotation stopped on the $$name abstract, as it must"; \
		else \
			tail -n 20 $(ANTENNA_FAULT)/$$name.log; echo "antenna fault: the annotation failed on the $$name abstract for another reason"; exit 1; fi; \
	done

# The tap check, shown failing on the hand-off abstract as written, before
# its obstruction is cut back, and on release 1.1's abstract, whose supply
# pins are the two buses
TAP_FAULT := $(BUILD)/tap_fault

bethel_dfe-tap-fault: $(BUILD)/handoff/bethel_dfe_slow.lib $(ECO_DIR)/lef_taps_check.tcl
	@rm -rf $(TAP_FAULT) && mkdir -p $(TAP_FAULT)
	@$(MAKE) --no-print-directory $(TAP_FAULT)/release.lef
	@for case in uncut:$(BUILD)/handoff/logs/bethel_dfe_abstract.lef:"covered by the obstruction" release:$(TAP_FAULT)/release.lef:"off the south edge"; do \
		name=$${case%%:*}; rest=$${case#*:}; lef=$${rest%%:*}; expected=$${rest#*:}; \
		if LEF_IN=$$lef MACRO=bethel_dfe TAP_COUNT=5 $(OPENROAD) $(ECO_DIR)/lef_taps_check.tcl > $(TAP_FAULT)/$$name.log 2>&1; then \
			echo "tap fault: the check passed the $$name abstract"; exit 1; \
		elif grep -q "$$expected" $(TAP_FAULT)/$$name.log; then \
			grep "^Error" $(TAP_FAULT)/$$name.log; echo "tap fault: the check stopped on the $$name abstract, as it must"; \
		else \
			tail -n 20 $(TAP_FAULT)/$$name.log; echo "tap fault: the check failed on the $$name abstract for another reason"; exit 1; fi; \
	done

# Release 1.1's abstract of the top, written as its hand-off wrote it from
# release 1.1's final top in release 1.2's build
$(TAP_FAULT)/release.lef: | release12
	@mkdir -p $(TAP_FAULT)
	@$(call run,$(call level_env,bethel_dfe) RESULTS_DIR=$(R12_TOP) MACRO_LEFS=$(R12_LANE)/dfe_lane.lef MACRO_LIBS_SLOW=$(R12_LANE)/dfe_lane_slow.lib \
		MACRO_LIBS_TYP=$(R12_LANE)/dfe_lane_typ.lib MACRO_LIBS_FAST=$(R12_LANE)/dfe_lane_fast.lib \
		HANDOFF_DIR=$(TAP_FAULT) CORNER=slow $(OPENROAD) $(SCRIPTS)/handoff.tcl,$(TAP_FAULT)/release_view.log)
	@mv $(TAP_FAULT)/bethel_dfe.lef $@

.PHONY: dfe_lane-antenna-fault bethel_dfe-tap-fault
