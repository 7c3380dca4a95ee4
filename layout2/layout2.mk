# Release 2.0: release 1.1's netlist laid out again
#
# The stages of flow/ up to detailed placement, with this folder's grid,
# clock tree and routing, the second cuts at the clock drivers, the EM ECO
# of layout2/em_fix.tsv, and the EM gate. Everything is written under
# $(L2_PNR_DIR), so the builds of releases 1.0 to 1.3 are untouched.

L2_DIR := $(BUILD)/layout2
L2_PNR_DIR := $(L2_DIR)/pnr
L2_LOGS := $(L2_PNR_DIR)/logs
L2_FINAL_DIR := $(L2_PNR_DIR)/final
L2_NETLIST := $(ECO_SYNTH_DIR)/coreg.v
L2_BUDGET := $(L2_DIR)/em_budget.tsv
L2_ENV = PNR_DIR=$(L2_PNR_DIR) NETLIST=$(L2_NETLIST) SDC_FILE=$(PNR_SDC) LIB_DIR=$(PNR_LIB_DIR) \
         EM_BUDGET=$(abspath $(L2_BUDGET))
L2_KEY := $(call hash,flow/setup.tcl $(PNR_SDC) /opt/signoff/sdc.tcl $(PNR_VIEWS),$(ECO_SYNTH_HASH) $(LIB_HASH) $(L2_ENV))

# $(call l2_stamp,stage,hash,more outputs)
l2_stamp = $(call stamp,$(L2_PNR_DIR),$(1)-$(2),$(L2_PNR_DIR)/$(1).odb $(L2_PNR_DIR)/$(1).def $(3))

# $(call l2_session,script,log name,database in,more variables)
define l2_session
	@mkdir -p $(L2_LOGS)
	$(L2_ENV) DESIGN_DB=$(3) $(4) $(PNR) $(1) > $(L2_LOGS)/$(2).log 2>&1 || { tail -40 $(L2_LOGS)/$(2).log; exit 1; }
endef

# $(call l2_stage,script,stage,database in,more variables)
define l2_stage
	@rm -f $(L2_PNR_DIR)/.stamp-$(2)-*
	$(call l2_session,$(1),$(2),$(3),$(4))
	@grep -E '^\[(WARNING|ERROR)' $(L2_LOGS)/$(2).log | sort | uniq -c | sort -rn | head -20 || true
endef

# EM budget of every cell, from the fast Liberty
L2_BUDGET_INPUTS := layout2/em_budget.py scripts/check_em.py $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
L2_BUDGET_HASH := $(call hash,$(L2_BUDGET_INPUTS),$(LIB_HASH))
L2_BUDGET_STAMP := $(call stamp,$(L2_DIR),budget-$(L2_BUDGET_HASH),$(L2_BUDGET))

$(L2_BUDGET_STAMP): | $(LIB_STAMP)
	@rm -f $(L2_DIR)/.stamp-budget-*
	@mkdir -p $(L2_DIR)
	python3 layout2/em_budget.py --tech-lef $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	  --liberty $(BUILD)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib --out $(L2_BUDGET)
	touch $@

# Floorplan to placement
L2_FLOORPLAN_HASH := $(call hash,flow/floorplan.tcl,$(L2_KEY))
L2_FLOORPLAN_STAMP := $(call l2_stamp,1_floorplan,$(L2_FLOORPLAN_HASH))
L2_PDN_HASH := $(call hash,layout2/pdn.tcl,$(L2_FLOORPLAN_HASH))
L2_PDN_STAMP := $(call l2_stamp,2_pdn,$(L2_PDN_HASH))
L2_PINS_HASH := $(call hash,layout2/pins.tcl,$(L2_PDN_HASH) $(CUTS_FINAL_HASH))
L2_PINS_STAMP := $(call l2_stamp,3_pins,$(L2_PINS_HASH))
L2_SWAP_HASH := $(call hash,flow/scan_swap.tcl,$(L2_PINS_HASH))
L2_SWAP_STAMP := $(call l2_stamp,4_scan_swap,$(L2_SWAP_HASH))
L2_GLOBAL_HASH := $(call hash,flow/place.tcl,$(L2_SWAP_HASH) global)
L2_GLOBAL_STAMP := $(call l2_stamp,5_global_place,$(L2_GLOBAL_HASH))
L2_STITCH_HASH := $(call hash,flow/scan_stitch.tcl,$(L2_GLOBAL_HASH))
L2_STITCH_STAMP := $(call l2_stamp,6_scan_stitch,$(L2_STITCH_HASH),$(L2_PNR_DIR)/scan_chains.txt)
L2_PLACE_HASH := $(call hash,flow/place.tcl,$(L2_STITCH_HASH) detail)
L2_PLACE_STAMP := $(call l2_stamp,7_place,$(L2_PLACE_HASH),$(L2_PNR_DIR)/7_place.v)

$(L2_FLOORPLAN_STAMP): $(ECO_SYNTH_STAMP) | $(LIB_STAMP)
	$(call l2_stage,flow/floorplan.tcl,1_floorplan,)
	touch $@

$(L2_PDN_STAMP): $(L2_FLOORPLAN_STAMP)
	$(call l2_stage,layout2/pdn.tcl,2_pdn,$(L2_PNR_DIR)/1_floorplan.odb)
	grep '^grid: ' $(L2_LOGS)/2_pdn.log
	touch $@

# The pins are release 1.3's, from its routed DEF
$(L2_PINS_STAMP): $(L2_PDN_STAMP) $(CUTS_FINAL_STAMP)
	$(call l2_stage,layout2/pins.tcl,3_pins,$(L2_PNR_DIR)/2_pdn.odb,PIN_DEF=$(CUTS_FINAL_DIR)/coreg.def)
	grep '^pins: ' $(L2_LOGS)/3_pins.log
	touch $@

$(L2_SWAP_STAMP): $(L2_PINS_STAMP)
	$(call l2_stage,flow/scan_swap.tcl,4_scan_swap,$(L2_PNR_DIR)/3_pins.odb)
	touch $@

$(L2_GLOBAL_STAMP): $(L2_SWAP_STAMP)
	$(call l2_stage,flow/place.tcl,5_global_place,$(L2_PNR_DIR)/4_scan_swap.odb,PLACE_STEP=global)
	touch $@

$(L2_STITCH_STAMP): $(L2_GLOBAL_STAMP)
	$(call l2_stage,flow/scan_stitch.tcl,6_scan_stitch,$(L2_PNR_DIR)/5_global_place.odb)
	touch $@

$(L2_PLACE_STAMP): $(L2_STITCH_STAMP)
	$(call l2_stage,flow/place.tcl,7_place,$(L2_PNR_DIR)/6_scan_stitch.odb,PLACE_STEP=detail)
	touch $@

# Clock tree and routing within the EM budget
L2_CTS_HASH := $(call hash,layout2/cts.tcl layout2/budget.tcl,$(L2_PLACE_HASH) $(L2_BUDGET_HASH))
L2_CTS_STAMP := $(call l2_stamp,8_cts,$(L2_CTS_HASH))
L2_ROUTE_HASH := $(call hash,layout2/route.tcl layout2/budget.tcl,$(L2_CTS_HASH))
L2_ROUTE_STAMP := $(call l2_stamp,9_route,$(L2_ROUTE_HASH))
L2_ECO_HASH := $(call hash,layout2/eco.tcl layout2/eco_edits.tcl layout2/budget.tcl $(PNR_RC_RULES),$(L2_ROUTE_HASH))
L2_ECO_STAMP := $(call l2_stamp,10_eco,$(L2_ECO_HASH))

$(L2_CTS_STAMP): $(L2_PLACE_STAMP) $(L2_BUDGET_STAMP)
	$(call l2_stage,layout2/cts.tcl,8_cts,$(L2_PNR_DIR)/7_place.odb)
	grep -E '^(clock nets against|mean clock arrival|SRAM leaf)' $(L2_LOGS)/8_cts.log
	touch $@

$(L2_ROUTE_STAMP): $(L2_CTS_STAMP)
	$(call l2_stage,layout2/route.tcl,9_route,$(L2_PNR_DIR)/8_cts.odb)
	touch $@

# Timing repair on extracted parasitics, as for release 1.0 but within the
# EM budget
$(L2_ECO_STAMP): $(L2_ROUTE_STAMP)
	$(call l2_stage,layout2/eco.tcl,10_eco,$(L2_PNR_DIR)/9_route.odb,ECO_EDITS=$(abspath layout2/eco_edits.tcl))
	touch $@

# Second cuts at the clock drivers, then the EM ECO's list
#
# Both edit the routed DEF with em/net_fix.py and write the plan into the
# database with em/apply_fix.tcl; the edited DEF read into a fresh
# database must give the same DEF.
L2_FIX_TOOLS := em/net_fix.py em/apply_fix.tcl em/load_def.tcl
L2_NET_FIX = python3 em/net_fix.py --tech-lef $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
  --cell-lef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
  --cell-lef $(KIT)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# $(call l2_fix,stage,database in,DEF in,targets)
define l2_fix
	@rm -f $(L2_PNR_DIR)/.stamp-$(1)-*
	@mkdir -p $(L2_LOGS)
	if grep -q -v -E '^(#|net\b)' $(4); then \
	  $(L2_NET_FIX) --def $(3) --targets $(4) --plan $(L2_PNR_DIR)/$(1)_plan.txt --out $(L2_PNR_DIR)/$(1)_edit.def \
	    > $(L2_LOGS)/$(1)_edit.log 2>&1 || { tail -20 $(L2_LOGS)/$(1)_edit.log; exit 1; }; \
	else \
	  echo "EM: no element listed" > $(L2_LOGS)/$(1)_edit.log; : > $(L2_PNR_DIR)/$(1)_plan.txt; cp $(3) $(L2_PNR_DIR)/$(1)_edit.def; \
	fi
	grep -E '^EM: (NOT|no|[0-9]+ elements)' $(L2_LOGS)/$(1)_edit.log || true
	$(call l2_session,em/apply_fix.tcl,$(1),$(2),FIX_PLAN=$(L2_PNR_DIR)/$(1)_plan.txt \
	  DB_OUT=$(L2_PNR_DIR)/$(1).odb DEF_OUT=$(L2_PNR_DIR)/$(1).def)
	$(call l2_session,em/load_def.tcl,$(1)_check,,VIEW_DIR=$(L2_PNR_DIR)/views DEF_IN=$(L2_PNR_DIR)/$(1)_edit.def \
	  DB_OUT=$(L2_PNR_DIR)/$(1)_check.odb DEF_OUT=$(L2_PNR_DIR)/$(1)_check.def)
	cmp $(L2_PNR_DIR)/$(1).def $(L2_PNR_DIR)/$(1)_check.def
endef

# A second round on the first one's extracted wires
L2_TRIM_HASH := $(call hash,layout2/eco.tcl layout2/eco_trim.tcl layout2/budget.tcl $(PNR_RC_RULES),$(L2_ECO_HASH))
L2_TRIM_STAMP := $(call l2_stamp,10_trim,$(L2_TRIM_HASH))

$(L2_TRIM_STAMP): $(L2_ECO_STAMP)
	$(call l2_stage,layout2/eco.tcl,10_trim,$(L2_PNR_DIR)/10_eco.odb,ECO_EDITS=$(abspath layout2/eco_trim.tcl) ECO_STAGE=10_trim)
	grep -E '^hold padding' $(L2_LOGS)/10_trim.log
	touch $@

L2_SLEW_HASH := $(call hash,layout2/eco.tcl layout2/eco_fix.tcl layout2/budget.tcl $(PNR_RC_RULES),$(L2_TRIM_HASH))
L2_SLEW_STAMP := $(call l2_stamp,10_slew,$(L2_SLEW_HASH))

$(L2_SLEW_STAMP): $(L2_TRIM_STAMP)
	$(call l2_stage,layout2/eco.tcl,10_slew,$(L2_PNR_DIR)/10_trim.odb,ECO_EDITS=$(abspath layout2/eco_fix.tcl) ECO_STAGE=10_slew)
	grep -E '^ECO: ' $(L2_LOGS)/10_slew.log
	touch $@

L2_CUTS_HASH := $(call hash,layout2/driver_cuts.tcl $(L2_FIX_TOOLS),$(L2_SLEW_HASH))
L2_CUTS_STAMP := $(call l2_stamp,11_cuts,$(L2_CUTS_HASH))
L2_EM_ECO_HASH := $(call hash,layout2/em_fix.tsv $(L2_FIX_TOOLS),$(L2_CUTS_HASH))
L2_EM_ECO_STAMP := $(call l2_stamp,12_em_eco,$(L2_EM_ECO_HASH))

$(L2_CUTS_STAMP): $(L2_SLEW_STAMP)
	$(call l2_session,layout2/driver_cuts.tcl,11_cuts_list,$(L2_PNR_DIR)/10_slew.odb,TARGETS=$(L2_PNR_DIR)/11_cuts_targets.tsv)
	grep '^EM: ' $(L2_LOGS)/11_cuts_list.log
	$(call l2_fix,11_cuts,$(L2_PNR_DIR)/10_slew.odb,$(L2_PNR_DIR)/10_slew.def,$(L2_PNR_DIR)/11_cuts_targets.tsv)
	touch $@

$(L2_EM_ECO_STAMP): $(L2_CUTS_STAMP)
	$(call l2_fix,12_em_eco,$(L2_PNR_DIR)/11_cuts.odb,$(L2_PNR_DIR)/11_cuts.def,layout2/em_fix.tsv)
	touch $@

# Final views, one corner a session for the timing views
L2_FINAL_HASH := $(call hash,flow/final.tcl $(PNR_RC_RULES),$(L2_EM_ECO_HASH))
L2_FINAL_STAMP := $(call stamp,$(L2_PNR_DIR),13_final-$(L2_FINAL_HASH),\
                    $(foreach file,coreg.def coreg.odb coreg.v coreg.lef coreg.sdc coreg_slow.lib coreg_fast.lib,$(L2_FINAL_DIR)/$(file)))

$(L2_FINAL_STAMP): $(L2_EM_ECO_STAMP)
	@rm -f $(L2_PNR_DIR)/.stamp-13_final-*
	$(call l2_session,flow/final.tcl,13_final,$(L2_PNR_DIR)/12_em_eco.odb)
	grep -v '^set_driving_cell' $(PNR_SDC) > $(L2_FINAL_DIR)/views.sdc
	$(call l2_session,flow/final.tcl,13_final_slow,$(L2_PNR_DIR)/12_em_eco.odb,CORNERS=slow SDC_FILE=$(L2_FINAL_DIR)/views.sdc)
	$(call l2_session,flow/final.tcl,13_final_fast,$(L2_PNR_DIR)/12_em_eco.odb,CORNERS=fast SDC_FILE=$(L2_FINAL_DIR)/views.sdc)
	touch $@

# GDS merge
L2_GDS_HASH := $(call hash,$(PNR_GDS) $(PNR_STREAM),$(L2_FINAL_HASH))
L2_GDS_STAMP := $(call stamp,$(L2_PNR_DIR),14_gds-$(L2_GDS_HASH),$(L2_FINAL_DIR)/coreg.gds)

$(L2_GDS_STAMP): $(L2_FINAL_STAMP)
	@rm -f $(L2_PNR_DIR)/.stamp-14_gds-*
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --output $(L2_FINAL_DIR)/klayout.lyt \
	  --lef-files $(subst $(PNR_DIR)/,$(L2_PNR_DIR)/,$(PNR_LEFS)) \
	  --reference-dir $(L2_FINAL_DIR)
	klayout -zz -rd design_name=coreg \
	  -rd in_def=$(L2_FINAL_DIR)/coreg.def \
	  -rd in_files="$(PNR_GDS)" \
	  -rd seal_file="" \
	  -rd out_file=$(L2_FINAL_DIR)/coreg.gds \
	  -rd tech_file=$(L2_FINAL_DIR)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(L2_LOGS)/14_gds.log 2>&1 || { tail -20 $(L2_LOGS)/14_gds.log; exit 1; }
	touch $@

# EM gate
#
# The check of the specification's Electromigration section on the final
# layout, with sign-off's workload activity, parasitics and supply
# currents of this layout. No pending row may cover it, so any element
# over its limit stops the flow with the list.
L2_GATE_DIR := $(L2_DIR)/em_gate
L2_GATE_INPUTS := scripts/em_nets.tcl scripts/check_em.py scripts/em_tree.py signoff/coreg_v2.toml signoff/coreg.limits.toml
L2_GATE_HASH := $(call hash,$(L2_GATE_INPUTS),$(L2_GDS_HASH) $(ECO_SRC_HASH))
L2_GATE_STAMP := $(call stamp,$(L2_GATE_DIR),$(L2_GATE_HASH),$(L2_GATE_DIR)/report.txt)

$(L2_GATE_STAMP): $(L2_GDS_STAMP) $(ECO_SRC_STAMP)
	@rm -f $(L2_GATE_DIR)/.stamp-*
	@mkdir -p $(L2_GATE_DIR)
	signoff run signoff/coreg_v2.toml --only parasitics,power,ir --out $(L2_GATE_DIR)/signoff \
	  -j $(SIGNOFF_JOBS) > $(L2_GATE_DIR)/signoff.log 2>&1 || { tail -20 $(L2_GATE_DIR)/signoff.log; exit 1; }
	tail -1 $(L2_GATE_DIR)/signoff.log
	env $(L2_ENV) CORNERS=fast DESIGN_DB=$(L2_FINAL_DIR)/coreg.odb PNR_DIR=$(L2_GATE_DIR)/nets \
	  EM_SPEF=$(L2_GATE_DIR)/signoff/parasitics/ff_n40C_1v95.spef EM_NETS=$(L2_GATE_DIR)/nets.tsv \
	  EM_PINS=$(L2_GATE_DIR)/pins.tsv $(PNR) scripts/em_nets.tcl > $(L2_GATE_DIR)/nets.log 2>&1 \
	  || { tail -20 $(L2_GATE_DIR)/nets.log; exit 1; }
	python3 scripts/check_em.py --tech-lef $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	  --macro-lef $(KIT)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	  --cell-lef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	  --liberty $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	  --def $(L2_FINAL_DIR)/coreg.def --signoff $(L2_GATE_DIR)/signoff --nets $(L2_GATE_DIR)/nets.tsv \
	  --pins $(L2_GATE_DIR)/pins.tsv --spef $(L2_GATE_DIR)/signoff/parasitics/ff_n40C_1v95.spef \
	  --spef $(L2_GATE_DIR)/signoff/parasitics/ss_100C_1v60.spef --supply VDD --supply VSS \
	  --layout coreg_v2 --report $(L2_GATE_DIR)/report.txt --detail $(L2_GATE_DIR)/detail.tsv \
	  || { grep -E '^(FAIL|OVER|  )' $(L2_GATE_DIR)/report.txt | head -60; \
	       echo "EM gate: elements over their limits, listed in $(L2_GATE_DIR)/detail.tsv"; exit 1; }
	touch $@

.PHONY: layout2-place layout2-cts layout2-route layout2-final layout2-gate layout2-early
layout2-place: $(L2_PLACE_STAMP)
layout2-cts: $(L2_CTS_STAMP)
layout2-route: $(L2_ROUTE_STAMP)
layout2-final: $(L2_FINAL_STAMP) $(L2_GDS_STAMP)
layout2-gate: $(L2_GATE_STAMP)

# Early sign-off of the 2.0 placement, for CI
layout2-early: $(L2_PLACE_STAMP)
	signoff run signoff/coreg_v2.toml --early $(L2_PNR_DIR)/7_place.def --out $(L2_DIR)/signoff_early -j $(SIGNOFF_JOBS)

# Hand-off views of release 2.0, beside the earlier releases'
L2_HANDOFF_DIR := $(BUILD)/handoff_2.0
L2_HANDOFF_LOGS := $(BUILD)/handoff_2.0_logs
L2_HANDOFF_HASH := $(call hash,$(HANDOFF_INPUTS),$(L2_GDS_HASH) $(LIB_HASH) $(HANDOFF_LIB_KEY) $(HANDOFF_TYPICAL_NOTE))
L2_HANDOFF_STAMP := $(call stamp,$(L2_HANDOFF_DIR),$(L2_HANDOFF_HASH),$(addprefix $(L2_HANDOFF_DIR)/,$(HANDOFF_FILES)))

# $(call l2_handoff_session,script,log name,more variables)
define l2_handoff_session
	$(L2_ENV) DESIGN_DB=$(L2_FINAL_DIR)/coreg.odb $(3) $(PNR) $(1) > $(L2_HANDOFF_LOGS)/$(2).log 2>&1 || { tail -40 $(L2_HANDOFF_LOGS)/$(2).log; exit 1; }
endef

define l2_handoff_sdc
	$(call l2_handoff_session,flow/mode_sdc.tcl,$(1),SDC_FILE=constraints/coreg_$(1).sdc SDC_OUT=$(L2_HANDOFF_DIR)/coreg_$(1).sdc)
	$(call l2_handoff_session,flow/mode_sdc.tcl,$(1)_reread,SDC_FILE=$(L2_HANDOFF_DIR)/coreg_$(1).sdc)
endef

ifeq ($(HANDOFF_TYPICAL_NOTE),)
L2_HANDOFF_TYPICAL = $(call l2_handoff_session,flow/typical_view.tcl,typical,HANDOFF_DIR=$(L2_HANDOFF_DIR) \
                       RC_RULES=$(HANDOFF_RC_RULES) SDC_FILE=$(L2_FINAL_DIR)/views.sdc)
else
L2_HANDOFF_TYPICAL = @echo "handoff: no typical view, since $(HANDOFF_TYPICAL_NOTE)"
endif

$(L2_HANDOFF_STAMP): $(L2_FINAL_STAMP) $(L2_GDS_STAMP) | $(LIB_STAMP)
	rm -rf $(L2_HANDOFF_DIR) $(L2_HANDOFF_LOGS)
	mkdir -p $(L2_HANDOFF_DIR) $(L2_HANDOFF_LOGS)
	$(L2_HANDOFF_TYPICAL)
	$(call l2_handoff_sdc,func)
	$(call l2_handoff_sdc,shift)
	$(call l2_handoff_session,flow/scan_def.tcl,scan,SCAN_DEF=$(L2_HANDOFF_DIR)/coreg.scandef \
	  SCAN_REPORT=$(L2_HANDOFF_DIR)/coreg_scan_chains.txt SCAN_ORDER=$(L2_PNR_DIR)/scan_chains.txt)
	cat $(L2_HANDOFF_DIR)/coreg_scan_chains.txt
	HANDOFF_TITLE="coreg release 2.0 hand-off views" \
	  bash scripts/handoff.sh $(L2_FINAL_DIR) $(BUILD)/lib $(L2_HANDOFF_LOGS) $(L2_HANDOFF_DIR) "$(HANDOFF_TYPICAL_NOTE)"
	touch $@

.PHONY: layout2-handoff layout2-own-checks
layout2-handoff: $(L2_HANDOFF_STAMP)
handoff: $(L2_HANDOFF_STAMP)

# Our own checks on the release 2.0 layout, with release 1.1's RTL and
# tests and its own scan chains
layout2-own-checks: $(ECO_SRC_STAMP)
	$(MAKE) --no-print-directory own-checks OWN_DIR=$(L2_DIR)/own_checks OWN_LAYOUT=$(L2_PNR_DIR) \
	    OWN_CHAINS=$(L2_PNR_DIR)/scan_chains.txt OWN_TESTS=$(ECO_SRC)/tests RTL="$(ECO_RTL)" \
	    OWN_SIGNOFF=$(BUILD)/signoff/coreg_v2 OWN_EM_LAYOUT=coreg_v2

# Proof of the release 2.0 routed netlist against the patched RTL, in
# full, with the scan inputs held off and scan_out left out on both sides
L2_EQUIV_DIR := $(L2_DIR)/equiv

.PHONY: layout2-equiv
layout2-equiv: $(L2_FINAL_STAMP) $(ECO_SYNTH_STAMP)
	rm -rf $(L2_EQUIV_DIR)
	cd $(ECO_SRC) && $(subst tools/,$(CURDIR)/tools/,$(EQUIV)) netlist=$(abspath $(L2_FINAL_DIR)/coreg.v) \
	    stages=$(abspath $(ECO_SYNTH_DIR)/stages) lib=$(abspath $(BUILD)/lib) out=$(abspath $(L2_EQUIV_DIR)) \
	    hold=scan_en,scan_mode drop=scan_out
