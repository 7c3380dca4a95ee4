# Release 2.1: release 2.0's placement with a shallow clock tree on drivers
# planned with three cuts
#
# The build starts from release 2.0's placed database and writes everything
# under $(L21_PNR_DIR). The grid, pins, scan chains and placement are 2.0's.

L21_DIR := $(BUILD)/layout21
L21_PNR_DIR := $(L21_DIR)/pnr
L21_LOGS := $(L21_PNR_DIR)/logs
L21_FINAL_DIR := $(L21_PNR_DIR)/final
L21_CUT_BUDGET := $(L21_DIR)/cut_budget.tsv
L21_CALIBRATION := layout21/calibration.tsv
L21_ENV = PNR_DIR=$(L21_PNR_DIR) NETLIST=$(L2_NETLIST) SDC_FILE=$(PNR_SDC) LIB_DIR=$(PNR_LIB_DIR) \
          CUT_BUDGET=$(abspath $(L21_CUT_BUDGET)) CALIBRATION=$(abspath $(L21_CALIBRATION))
L21_KEY := $(call hash,flow/setup.tcl $(PNR_SDC) /opt/signoff/sdc.tcl $(PNR_VIEWS),$(L2_PLACE_HASH) $(L21_ENV))
L21_TECH_LEF := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
L21_CELL_LEF := $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
L21_SRAM_LEF := $(KIT)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

l21_stamp = $(call stamp,$(L21_PNR_DIR),$(1)-$(2),$(L21_PNR_DIR)/$(1).odb $(L21_PNR_DIR)/$(1).def $(3))

# $(call l21_session,script,log name,database in,more variables)
define l21_session
	@mkdir -p $(L21_LOGS)
	$(L21_ENV) DESIGN_DB=$(3) $(4) $(PNR) $(1) > $(L21_LOGS)/$(2).log 2>&1 || { tail -40 $(L21_LOGS)/$(2).log; exit 1; }
endef

define l21_stage
	@rm -f $(L21_PNR_DIR)/.stamp-$(2)-*
	$(call l21_session,$(1),$(2),$(3),$(4))
	@grep -E '^\[(WARNING|ERROR)' $(L21_LOGS)/$(2).log | sort | uniq -c | sort -rn | head -20 || true
endef

# Cut budget of the clock cells
L21_BUDGET_INPUTS := layout21/cut_budget.py layout2/em_budget.py scripts/check_em.py $(L21_TECH_LEF) $(L21_CELL_LEF)
L21_BUDGET_HASH := $(call hash,$(L21_BUDGET_INPUTS),$(LIB_HASH))
L21_BUDGET_STAMP := $(call stamp,$(L21_DIR),budget-$(L21_BUDGET_HASH),$(L21_CUT_BUDGET))

$(L21_BUDGET_STAMP): | $(LIB_STAMP)
	@rm -f $(L21_DIR)/.stamp-budget-*
	@mkdir -p $(L21_DIR)
	python3 layout21/cut_budget.py --tech-lef $(L21_TECH_LEF) --cell-lef $(L21_CELL_LEF) \
	  --liberty $(BUILD)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib --out $(L21_CUT_BUDGET)
	touch $@

# Liberty copies for the tree stage, with the planned load limits
L21_TREE_CELLS := clkinv_4 clkinv_8 clkbuf_4 clkbuf_8 clkbuf_16
L21_TREE_LIB := $(L21_DIR)/lib_tree
L21_TREE_LIB_HASH := $(call hash,layout21/tree_lib.py $(L21_CALIBRATION),$(L21_BUDGET_HASH) $(L21_TREE_CELLS))
L21_TREE_LIB_STAMP := $(call stamp,$(L21_TREE_LIB),$(L21_TREE_LIB_HASH),$(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(L21_TREE_LIB)/sky130_fd_sc_hd__$(corner).lib))

$(L21_TREE_LIB_STAMP): $(L21_BUDGET_STAMP)
	@rm -f $(L21_TREE_LIB)/.stamp-*
	@mkdir -p $(L21_TREE_LIB)
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  python3 layout21/tree_lib.py --budget $(L21_CUT_BUDGET) --calibration $(L21_CALIBRATION) --cells "$(L21_TREE_CELLS)" \
	    --liberty $(BUILD)/lib/sky130_fd_sc_hd__$$corner.lib --out $(L21_TREE_LIB)/sky130_fd_sc_hd__$$corner.lib || exit 1; \
	done
	touch $@

# Clock tree and routing
L21_CTS_HASH := $(call hash,layout21/cts.tcl layout21/tree_nets.tcl layout2/budget.tcl $(L21_CALIBRATION),$(L21_KEY) $(L21_TREE_LIB_HASH) $(L21_TREE_CELLS))
L21_CTS_STAMP := $(call l21_stamp,8_cts,$(L21_CTS_HASH),$(L21_PNR_DIR)/8_driver_plan.tsv)
L21_ROUTE_HASH := $(call hash,layout21/route.tcl layout21/pin_access.tcl layout2/budget.tcl,$(L21_CTS_HASH))
L21_ROUTE_STAMP := $(call l21_stamp,9_route,$(L21_ROUTE_HASH))

$(L21_CTS_STAMP): $(L2_PLACE_STAMP) $(L21_TREE_LIB_STAMP)
	$(call l21_stage,layout21/cts.tcl,8_cts,$(L2_PNR_DIR)/7_place.odb,LIB_DIR=$(L21_TREE_LIB) CTS_CELLS="$(L21_TREE_CELLS)")
	grep -E '^(clock drivers|mean clock arrival|tree nets)' $(L21_LOGS)/8_cts.log
	touch $@

$(L21_ROUTE_STAMP): $(L21_CTS_STAMP)
	$(call l21_stage,layout21/route.tcl,9_route,$(L21_PNR_DIR)/8_cts.odb)
	grep -E '^pin access' $(L21_LOGS)/9_route.log
	touch $@

# The ECO rounds of release 2.0, with the clock nets kept
L21_ECO_HASH := $(call hash,layout2/eco.tcl layout21/eco_round.tcl layout2/eco_edits.tcl layout2/budget.tcl $(PNR_RC_RULES),$(L21_ROUTE_HASH))
L21_ECO_STAMP := $(call l21_stamp,10_eco,$(L21_ECO_HASH))
L21_TRIM_HASH := $(call hash,layout2/eco.tcl layout21/eco_round.tcl layout2/eco_trim.tcl layout2/budget.tcl $(PNR_RC_RULES),$(L21_ECO_HASH))
L21_TRIM_STAMP := $(call l21_stamp,10_trim,$(L21_TRIM_HASH))
L21_SLEW_HASH := $(call hash,layout2/eco.tcl layout21/eco_round.tcl layout2/eco_fix.tcl layout2/budget.tcl $(PNR_RC_RULES),$(L21_TRIM_HASH))
L21_SLEW_STAMP := $(call l21_stamp,10_slew,$(L21_SLEW_HASH))
L21_ECO_ENV = ECO_EDITS=$(abspath layout21/eco_round.tcl)

$(L21_ECO_STAMP): $(L21_ROUTE_STAMP)
	$(call l21_stage,layout2/eco.tcl,10_eco,$(L21_PNR_DIR)/9_route.odb,$(L21_ECO_ENV) ECO_ROUND=$(abspath layout2/eco_edits.tcl) ECO_STAGE=10_eco)
	touch $@

$(L21_TRIM_STAMP): $(L21_ECO_STAMP)
	$(call l21_stage,layout2/eco.tcl,10_trim,$(L21_PNR_DIR)/10_eco.odb,$(L21_ECO_ENV) ECO_ROUND=$(abspath layout2/eco_trim.tcl) ECO_STAGE=10_trim)
	grep -E '^hold padding' $(L21_LOGS)/10_trim.log
	touch $@

$(L21_SLEW_STAMP): $(L21_TRIM_STAMP)
	$(call l21_stage,layout2/eco.tcl,10_slew,$(L21_PNR_DIR)/10_trim.odb,$(L21_ECO_ENV) ECO_ROUND=$(abspath layout2/eco_fix.tcl) ECO_STAGE=10_slew)
	grep -E '^ECO: ' $(L21_LOGS)/10_slew.log
	touch $@

# A fourth round of setup repair by sizing alone, with area to spend
L21_SETUP_HASH := $(call hash,layout2/eco.tcl layout21/eco_round.tcl layout21/eco_setup.tcl layout2/budget.tcl tools/pnr_hooks.tcl $(PNR_RC_RULES),$(L21_SLEW_HASH))
L21_SETUP_STAMP := $(call l21_stamp,10_setup,$(L21_SETUP_HASH))

$(L21_SETUP_STAMP): $(L21_SLEW_STAMP)
	$(call l21_stage,layout2/eco.tcl,10_setup,$(L21_PNR_DIR)/10_slew.odb,$(L21_ECO_ENV) ECO_ROUND=$(abspath layout21/eco_setup.tcl) ECO_STAGE=10_setup PNR_HOOKS=$(PNR_HOOKS))
	grep -E '^(ECO: |worst slack)' $(L21_LOGS)/10_setup.log
	touch $@

# Planned cuts at the tree drivers
#
# The driver cut check lists every mcon on a driver's output and every
# first via on its met1 with fewer cuts than the plan's rows, and the
# first round adds the committed list of signal elements. Rerouting the
# nets that gave way can send a nearby clock net back to the router, so
# the rounds repeat, four at most; the last must leave nothing listed.
L21_CUTS_CHECK = python3 scripts/check_driver_cuts.py --tech-lef $(L21_TECH_LEF) --cell-lef $(L21_CELL_LEF) \
  --cell-lef $(L21_SRAM_LEF)
L21_DRIVER_CUTS = $(L21_CUTS_CHECK) --plan $(L21_PNR_DIR)/8_driver_plan.tsv
L21_PLAN := $(L21_PNR_DIR)/12_driver_plan.tsv
L21_PLAN_CUTS = $(L21_CUTS_CHECK) --plan $(L21_PLAN)
L21_FIX_TOOLS := em/net_fix.py em/apply_fix.tcl em/load_def.tcl

# $(call l21_fix,stage,database and DEF in,targets[,retry[,script]])
#
# The edits of em/net_fix.py, with other nets giving way, written into the
# database; the edited DEF read into a fresh database must give the same
# DEF. With retry, nets with an element not fixed are listed for another
# route rather than stopping the flow.
define l21_fix
	if grep -q -v -E '^(#|net\b)' $(3); then \
	  python3 $(or $(5),em/net_fix.py) --tech-lef $(L21_TECH_LEF) --cell-lef $(L21_CELL_LEF) --cell-lef $(L21_SRAM_LEF) \
	    --def $(2).def --targets $(3) --plan $(L21_PNR_DIR)/$(1)_plan.txt --out $(L21_PNR_DIR)/$(1)_edit.def \
	    --displace $(L21_PNR_DIR)/$(1)_displaced.txt --unfixed $(L21_PNR_DIR)/$(1)_unfixed.txt \
	    > $(L21_LOGS)/$(1)_edit.log 2>&1 || { tail -20 $(L21_LOGS)/$(1)_edit.log; exit 1; }; \
	else \
	  echo "EM: no element listed" > $(L21_LOGS)/$(1)_edit.log; : > $(L21_PNR_DIR)/$(1)_plan.txt; \
	  : > $(L21_PNR_DIR)/$(1)_displaced.txt; : > $(L21_PNR_DIR)/$(1)_unfixed.txt; cp $(2).def $(L21_PNR_DIR)/$(1)_edit.def; \
	fi
	grep -E '^EM: ([0-9]+ (elements|nets)|no element)' $(L21_LOGS)/$(1)_edit.log
	$(if $(4),grep -E '^EM: NOT FIXED' $(L21_LOGS)/$(1)_edit.log || true,! grep -E '^EM: NOT FIXED' $(L21_LOGS)/$(1)_edit.log)
	$(call l21_session,em/apply_fix.tcl,$(1),$(2).odb,FIX_PLAN=$(L21_PNR_DIR)/$(1)_plan.txt \
	  DB_OUT=$(L21_PNR_DIR)/$(1).odb DEF_OUT=$(L21_PNR_DIR)/$(1).def)
	$(call l21_session,em/load_def.tcl,$(1)_check,,VIEW_DIR=$(L21_PNR_DIR)/views DEF_IN=$(L21_PNR_DIR)/$(1)_edit.def \
	  DB_OUT=$(L21_PNR_DIR)/$(1)_check.odb DEF_OUT=$(L21_PNR_DIR)/$(1)_check.def)
	cmp $(L21_PNR_DIR)/$(1).def $(L21_PNR_DIR)/$(1)_check.def
endef

# $(call l21_round,round,database in,hash in,stamp in,more targets,retry)
define l21_round
L21_ROUND$(1)_HASH := $$(call hash,layout21/unblock.tcl scripts/check_driver_cuts.py layout21/reroute.tcl \
                        layout21/pin_access.tcl $(5) $$(L21_FIX_TOOLS),$(3))
L21_ROUND$(1)_STAMP := $$(call l21_stamp,11_round$(1),$$(L21_ROUND$(1)_HASH))

$$(L21_ROUND$(1)_STAMP): $(4)
	@rm -f $$(L21_PNR_DIR)/.stamp-11_round$(1)-*
	$$(call l21_session,layout21/unblock.tcl,11_open$(1),$(2),DB_OUT=$$(L21_PNR_DIR)/11_open$(1).odb \
	  DEF_OUT=$$(L21_PNR_DIR)/11_open$(1).def)
	grep -E '^pin access: ' $$(L21_LOGS)/11_open$(1).log
	$$(L21_DRIVER_CUTS) --def $$(L21_PNR_DIR)/11_open$(1).def --report $$(L21_PNR_DIR)/11_open$(1)_cuts.txt \
	  --targets $$(L21_PNR_DIR)/11_targets$(1).tsv | tail -2
	$(if $(5),grep -v -E '^(#|net\b)' $(5) >> $$(L21_PNR_DIR)/11_targets$(1).tsv || true)
	$$(call l21_fix,11_cuts$(1),$$(L21_PNR_DIR)/11_open$(1),$$(L21_PNR_DIR)/11_targets$(1).tsv,$(6))
	$$(call l21_stage,layout21/reroute.tcl,11_reroute$(1),$$(L21_PNR_DIR)/11_cuts$(1).odb, \
	  DISPLACED=$$(L21_PNR_DIR)/11_cuts$(1)_displaced.txt RETRY=$$(L21_PNR_DIR)/11_cuts$(1)_unfixed.txt STAGE=11_round$(1))
	grep -E '^(reroute|antenna round)' $$(L21_LOGS)/11_reroute$(1).log
	touch $$@
endef

$(eval $(call l21_round,1,$(L21_PNR_DIR)/10_setup.odb,$(L21_SETUP_HASH),$(L21_SETUP_STAMP),,retry))
$(eval $(call l21_round,2,$(L21_PNR_DIR)/11_round1.odb,$(L21_ROUND1_HASH),$(L21_ROUND1_STAMP),,retry))
$(eval $(call l21_round,3,$(L21_PNR_DIR)/11_round2.odb,$(L21_ROUND2_HASH),$(L21_ROUND2_STAMP),,retry))
$(eval $(call l21_round,4,$(L21_PNR_DIR)/11_round3.odb,$(L21_ROUND3_HASH),$(L21_ROUND3_STAMP),,retry))

# The rounds' result, which the EM gate holds to the plan
L21_CUT_HASH := $(L21_ROUND4_HASH)
L21_CUT_STAMP := $(call l21_stamp,12_cuts,$(L21_CUT_HASH),$(L21_PNR_DIR)/12_cuts.txt)

$(L21_CUT_STAMP): $(L21_ROUND4_STAMP)
	@rm -f $(L21_PNR_DIR)/.stamp-12_cuts-*
	$(call l21_session,layout21/unblock.tcl,12_cuts,$(L21_PNR_DIR)/11_round4.odb,DB_OUT=$(L21_PNR_DIR)/12_cuts.odb \
	  DEF_OUT=$(L21_PNR_DIR)/12_cuts.def)
	$(L21_DRIVER_CUTS) --def $(L21_PNR_DIR)/12_cuts.def --report $(L21_PNR_DIR)/12_cuts.txt | tail -2 || true
	touch $@

# Elements over 90% of their limit in the EM gate of the run that the
# list names, each given more cuts or a wider wire sized to 85% of its
# limit; other nets give way and are routed again. An element that finds
# no room stops the flow.
L21_EM_HASH := $(call hash,layout21/em_fix.tsv layout21/em_rows.py layout21/reroute.tcl $(L21_FIX_TOOLS),$(L21_CUT_HASH))
L21_EM_STAMP := $(call l21_stamp,12_em,$(L21_EM_HASH),$(L21_PNR_DIR)/12_em_cuts.txt)

$(L21_EM_STAMP): $(L21_CUT_STAMP)
	@rm -f $(L21_PNR_DIR)/.stamp-12_em-*
	$(call l21_fix,12_em_fix,$(L21_PNR_DIR)/12_cuts,layout21/em_fix.tsv,,layout21/em_rows.py)
	$(call l21_stage,layout21/reroute.tcl,12_em,$(L21_PNR_DIR)/12_em_fix.odb, \
	  DISPLACED=$(L21_PNR_DIR)/12_em_fix_displaced.txt RETRY= STAGE=12_em)
	grep -E '^(reroute|antenna round)' $(L21_LOGS)/12_em.log
	$(L21_DRIVER_CUTS) --def $(L21_PNR_DIR)/12_em.def --report $(L21_PNR_DIR)/12_em_cuts.txt | tail -2 || true
	touch $@

# Every net's antennas repaired with the route stage's margin, the clock
# nets left as they are
L21_ANT_HASH := $(call hash,layout21/antenna.tcl,$(L21_EM_HASH))
L21_ANT_STAMP := $(call l21_stamp,12_antenna,$(L21_ANT_HASH))

$(L21_ANT_STAMP): $(L21_EM_STAMP)
	$(call l21_stage,layout21/antenna.tcl,12_antenna,$(L21_PNR_DIR)/12_em.odb)
	grep -E '^antenna (margin|check)' $(L21_LOGS)/12_antenna.log
	$(L21_DRIVER_CUTS) --def $(L21_PNR_DIR)/12_antenna.def --report $(L21_PNR_DIR)/12_antenna_cuts.txt | tail -1 || true
	touch $@

# cfg_clk's root chain trimmed
#
# The chain's inner buffers become clkbuf_4 in place and their nets are
# routed again, their outputs open only at the planned row's window; the
# tree's driver plan is written again with the new cells. Then the cut
# stage as in the rounds above, for the changed drivers alone: an element
# that finds no room stops the flow.
L21_BAL_HASH := $(call hash,layout21/balance.tcl layout21/pin_access.tcl $(PNR_RC_RULES),$(L21_ANT_HASH))
L21_BAL_STAMP := $(call l21_stamp,12_balance,$(L21_BAL_HASH),$(L21_PLAN) $(L21_PNR_DIR)/12_balance_drivers.txt)
L21_CHAIN_HASH := $(call hash,layout21/unblock.tcl scripts/check_driver_cuts.py layout21/reroute.tcl $(L21_FIX_TOOLS),$(L21_BAL_HASH))
L21_CHAIN_STAMP := $(call l21_stamp,12_chain,$(L21_CHAIN_HASH),$(L21_PNR_DIR)/12_chain_cuts.txt)

$(L21_BAL_STAMP): $(L21_ANT_STAMP)
	$(call l21_stage,layout21/balance.tcl,12_balance,$(L21_PNR_DIR)/12_antenna.odb,CORNERS=slow)
	grep -E '^(balance|pin access|reroute|antenna round)' $(L21_LOGS)/12_balance.log
	touch $@

$(L21_CHAIN_STAMP): $(L21_BAL_STAMP)
	@rm -f $(L21_PNR_DIR)/.stamp-12_chain-*
	$(call l21_session,layout21/unblock.tcl,12_chain_open,$(L21_PNR_DIR)/12_balance.odb,DB_OUT=$(L21_PNR_DIR)/12_chain_open.odb \
	  DEF_OUT=$(L21_PNR_DIR)/12_chain_open.def)
	$(L21_PLAN_CUTS) --def $(L21_PNR_DIR)/12_chain_open.def --report $(L21_PNR_DIR)/12_chain_open_cuts.txt \
	  --targets $(L21_PNR_DIR)/12_chain_all.tsv | tail -2
	{ grep -E '^(#|net\b)' $(L21_PNR_DIR)/12_chain_all.tsv; \
	  grep -F -f <(sed 's/$$/\t/' $(L21_PNR_DIR)/12_balance_drivers.txt) $(L21_PNR_DIR)/12_chain_all.tsv || true; } \
	  > $(L21_PNR_DIR)/12_chain_targets.tsv
	$(call l21_fix,12_chain_fix,$(L21_PNR_DIR)/12_chain_open,$(L21_PNR_DIR)/12_chain_targets.tsv)
	$(call l21_stage,layout21/reroute.tcl,12_chain,$(L21_PNR_DIR)/12_chain_fix.odb, \
	  DISPLACED=$(L21_PNR_DIR)/12_chain_fix_displaced.txt RETRY= STAGE=12_chain)
	grep -E '^(reroute|antenna round)' $(L21_LOGS)/12_chain.log
	$(L21_PLAN_CUTS) --def $(L21_PNR_DIR)/12_chain.def --report $(L21_PNR_DIR)/12_chain_cuts.txt | tail -2
	touch $@

# Final views, one corner a session for the timing views
L21_FINAL_HASH := $(call hash,flow/final.tcl $(PNR_RC_RULES),$(L21_CHAIN_HASH))
L21_FINAL_STAMP := $(call stamp,$(L21_PNR_DIR),13_final-$(L21_FINAL_HASH),\
                     $(foreach file,coreg.def coreg.odb coreg.v coreg.lef coreg.sdc coreg_slow.lib coreg_fast.lib,$(L21_FINAL_DIR)/$(file)))

$(L21_FINAL_STAMP): $(L21_CHAIN_STAMP)
	@rm -f $(L21_PNR_DIR)/.stamp-13_final-*
	$(call l21_session,flow/final.tcl,13_final,$(L21_PNR_DIR)/12_chain.odb)
	grep -v '^set_driving_cell' $(PNR_SDC) > $(L21_FINAL_DIR)/views.sdc
	$(call l21_session,flow/final.tcl,13_final_slow,$(L21_PNR_DIR)/12_chain.odb,CORNERS=slow SDC_FILE=$(L21_FINAL_DIR)/views.sdc)
	$(call l21_session,flow/final.tcl,13_final_fast,$(L21_PNR_DIR)/12_chain.odb,CORNERS=fast SDC_FILE=$(L21_FINAL_DIR)/views.sdc)
	touch $@

# GDS merge
L21_GDS_HASH := $(call hash,$(PNR_GDS) $(PNR_STREAM),$(L21_FINAL_HASH))
L21_GDS_STAMP := $(call stamp,$(L21_PNR_DIR),14_gds-$(L21_GDS_HASH),$(L21_FINAL_DIR)/coreg.gds)

$(L21_GDS_STAMP): $(L21_FINAL_STAMP)
	@rm -f $(L21_PNR_DIR)/.stamp-14_gds-*
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --output $(L21_FINAL_DIR)/klayout.lyt \
	  --lef-files $(subst $(PNR_DIR)/,$(L21_PNR_DIR)/,$(PNR_LEFS)) \
	  --reference-dir $(L21_FINAL_DIR)
	klayout -zz -rd design_name=coreg \
	  -rd in_def=$(L21_FINAL_DIR)/coreg.def \
	  -rd in_files="$(PNR_GDS)" \
	  -rd seal_file="" \
	  -rd out_file=$(L21_FINAL_DIR)/coreg.gds \
	  -rd tech_file=$(L21_FINAL_DIR)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(L21_LOGS)/14_gds.log 2>&1 || { tail -20 $(L21_LOGS)/14_gds.log; exit 1; }
	touch $@

# EM gate
#
# The check of the specification's Electromigration section, as for release
# 2.0, and the cut count at every tree driver against its plan.
L21_GATE_DIR := $(L21_DIR)/em_gate
L21_GATE_INPUTS := scripts/em_nets.tcl scripts/check_em.py scripts/em_tree.py scripts/check_driver_cuts.py \
                   signoff/coreg_v21.toml signoff/coreg.limits.toml
L21_GATE_HASH := $(call hash,$(L21_GATE_INPUTS),$(L21_GDS_HASH) $(ECO_SRC_HASH))
L21_GATE_STAMP := $(call stamp,$(L21_GATE_DIR),$(L21_GATE_HASH),$(L21_GATE_DIR)/report.txt $(L21_GATE_DIR)/driver_cuts.txt)

$(L21_GATE_STAMP): $(L21_GDS_STAMP) $(ECO_SRC_STAMP)
	@rm -f $(L21_GATE_DIR)/.stamp-*
	@mkdir -p $(L21_GATE_DIR)
	signoff run signoff/coreg_v21.toml --only parasitics,power,ir --out $(L21_GATE_DIR)/signoff \
	  -j $(SIGNOFF_JOBS) > $(L21_GATE_DIR)/signoff.log 2>&1 || { tail -20 $(L21_GATE_DIR)/signoff.log; exit 1; }
	tail -1 $(L21_GATE_DIR)/signoff.log
	env $(L21_ENV) CORNERS=fast DESIGN_DB=$(L21_FINAL_DIR)/coreg.odb PNR_DIR=$(L21_GATE_DIR)/nets \
	  EM_SPEF=$(L21_GATE_DIR)/signoff/parasitics/ff_n40C_1v95.spef EM_NETS=$(L21_GATE_DIR)/nets.tsv \
	  EM_PINS=$(L21_GATE_DIR)/pins.tsv $(PNR) scripts/em_nets.tcl > $(L21_GATE_DIR)/nets.log 2>&1 \
	  || { tail -20 $(L21_GATE_DIR)/nets.log; exit 1; }
	python3 scripts/check_em.py --tech-lef $(L21_TECH_LEF) --macro-lef $(L21_SRAM_LEF) --cell-lef $(L21_CELL_LEF) \
	  --liberty $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	  --def $(L21_FINAL_DIR)/coreg.def --signoff $(L21_GATE_DIR)/signoff --nets $(L21_GATE_DIR)/nets.tsv \
	  --pins $(L21_GATE_DIR)/pins.tsv --spef $(L21_GATE_DIR)/signoff/parasitics/ff_n40C_1v95.spef \
	  --spef $(L21_GATE_DIR)/signoff/parasitics/ss_100C_1v60.spef --supply VDD --supply VSS \
	  --layout coreg_v21 --detail-above 90 --report $(L21_GATE_DIR)/report.txt --detail $(L21_GATE_DIR)/detail.tsv \
	  || { grep -E '^(FAIL|OVER|  )' $(L21_GATE_DIR)/report.txt | head -60; \
	       echo "EM gate: elements over their limits, listed in $(L21_GATE_DIR)/detail.tsv"; exit 1; }
	python3 scripts/check_driver_cuts.py --tech-lef $(L21_TECH_LEF) --cell-lef $(L21_CELL_LEF) --cell-lef $(L21_SRAM_LEF) \
	  --def $(L21_FINAL_DIR)/coreg.def --plan $(L21_PLAN) --report $(L21_GATE_DIR)/driver_cuts.txt
	touch $@

.PHONY: layout21-cts layout21-route layout21-final layout21-gate layout21-early layout21-calibration
layout21-cts: $(L21_CTS_STAMP)
layout21-route: $(L21_ROUTE_STAMP)
layout21-final: $(L21_FINAL_STAMP) $(L21_GDS_STAMP)
layout21-gate: $(L21_GATE_STAMP)

# Early sign-off of the 2.1 tree on 2.0's placement, for CI
layout21-early: $(L21_CTS_STAMP)
	signoff run signoff/coreg_v21.toml --early $(L21_PNR_DIR)/8_cts.def --out $(L21_DIR)/signoff_early -j $(SIGNOFF_JOBS)

# The committed calibration, made again from release 2.0's placed tree and
# routed gate
layout21-calibration: $(L2_CTS_STAMP) $(L2_GATE_STAMP)
	@mkdir -p $(L21_DIR)/calibration
	$(L2_ENV) DESIGN_DB=$(L2_PNR_DIR)/8_cts.odb PNR_DIR=$(L21_DIR)/calibration TREE_NETS=$(L21_DIR)/calibration/tree_nets.tsv \
	  $(PNR) layout21/tree_nets.tcl > $(L21_DIR)/calibration/tree_nets.log 2>&1 || { tail -20 $(L21_DIR)/calibration/tree_nets.log; exit 1; }
	python3 layout21/calibrate.py --tree $(L21_DIR)/calibration/tree_nets.tsv --nets $(L2_GATE_DIR)/nets.tsv \
	  --spef $(L2_GATE_DIR)/signoff/parasitics/ff_n40C_1v95.spef --spef $(L2_GATE_DIR)/signoff/parasitics/ss_100C_1v60.spef \
	  --out $(L21_DIR)/calibration/calibration.tsv
	diff $(L21_CALIBRATION) $(L21_DIR)/calibration/calibration.tsv

# The same calibration taken on release 2.1's own tree and routed gate,
# to compare with the committed one that planned it
.PHONY: layout21-calibration-check
layout21-calibration-check: $(L21_CTS_STAMP) $(L21_GATE_STAMP)
	@mkdir -p $(L21_DIR)/calibration_21
	$(L21_ENV) DESIGN_DB=$(L21_PNR_DIR)/8_cts.odb PNR_DIR=$(L21_DIR)/calibration_21 TREE_NETS=$(L21_DIR)/calibration_21/tree_nets.tsv \
	  $(PNR) layout21/tree_nets.tcl > $(L21_DIR)/calibration_21/tree_nets.log 2>&1 || { tail -20 $(L21_DIR)/calibration_21/tree_nets.log; exit 1; }
	python3 layout21/calibrate.py --tree $(L21_DIR)/calibration_21/tree_nets.tsv --nets $(L21_GATE_DIR)/nets.tsv \
	  --spef $(L21_GATE_DIR)/signoff/parasitics/ff_n40C_1v95.spef --spef $(L21_GATE_DIR)/signoff/parasitics/ss_100C_1v60.spef \
	  --out $(L21_DIR)/calibration_21/calibration.tsv
	cat $(L21_DIR)/calibration_21/calibration.tsv

# Hand-off views of release 2.1
L21_HANDOFF_DIR := $(BUILD)/handoff_2.1
L21_HANDOFF_LOGS := $(BUILD)/handoff_2.1_logs
L21_HANDOFF_HASH := $(call hash,$(HANDOFF_INPUTS),$(L21_GDS_HASH) $(LIB_HASH) $(HANDOFF_LIB_KEY) $(HANDOFF_TYPICAL_NOTE))
L21_HANDOFF_STAMP := $(call stamp,$(L21_HANDOFF_DIR),$(L21_HANDOFF_HASH),$(addprefix $(L21_HANDOFF_DIR)/,$(HANDOFF_FILES)))

define l21_handoff_session
	$(L21_ENV) DESIGN_DB=$(L21_FINAL_DIR)/coreg.odb $(3) $(PNR) $(1) > $(L21_HANDOFF_LOGS)/$(2).log 2>&1 || { tail -40 $(L21_HANDOFF_LOGS)/$(2).log; exit 1; }
endef

define l21_handoff_sdc
	$(call l21_handoff_session,flow/mode_sdc.tcl,$(1),SDC_FILE=constraints/coreg_$(1).sdc SDC_OUT=$(L21_HANDOFF_DIR)/coreg_$(1).sdc)
	$(call l21_handoff_session,flow/mode_sdc.tcl,$(1)_reread,SDC_FILE=$(L21_HANDOFF_DIR)/coreg_$(1).sdc)
endef

ifeq ($(HANDOFF_TYPICAL_NOTE),)
L21_HANDOFF_TYPICAL = $(call l21_handoff_session,flow/typical_view.tcl,typical,HANDOFF_DIR=$(L21_HANDOFF_DIR) \
                        RC_RULES=$(HANDOFF_RC_RULES) SDC_FILE=$(L21_FINAL_DIR)/views.sdc)
else
L21_HANDOFF_TYPICAL = @echo "handoff: no typical view, since $(HANDOFF_TYPICAL_NOTE)"
endif

$(L21_HANDOFF_STAMP): $(L21_FINAL_STAMP) $(L21_GDS_STAMP) | $(LIB_STAMP)
	rm -rf $(L21_HANDOFF_DIR) $(L21_HANDOFF_LOGS)
	mkdir -p $(L21_HANDOFF_DIR) $(L21_HANDOFF_LOGS)
	$(L21_HANDOFF_TYPICAL)
	$(call l21_handoff_sdc,func)
	$(call l21_handoff_sdc,shift)
	$(call l21_handoff_session,flow/scan_def.tcl,scan,SCAN_DEF=$(L21_HANDOFF_DIR)/coreg.scandef \
	  SCAN_REPORT=$(L21_HANDOFF_DIR)/coreg_scan_chains.txt SCAN_ORDER=$(L2_PNR_DIR)/scan_chains.txt)
	cat $(L21_HANDOFF_DIR)/coreg_scan_chains.txt
	HANDOFF_TITLE="coreg release 2.1 hand-off views" \
	  bash scripts/handoff.sh $(L21_FINAL_DIR) $(BUILD)/lib $(L21_HANDOFF_LOGS) $(L21_HANDOFF_DIR) "$(HANDOFF_TYPICAL_NOTE)"
	touch $@

.PHONY: layout21-handoff layout21-own-checks layout21-equiv layout21-probe
layout21-handoff: $(L21_HANDOFF_STAMP)
handoff: $(L21_HANDOFF_STAMP)

# Our own checks on the release 2.1 layout, with release 1.1's RTL and
# tests and release 2.0's scan chains
layout21-own-checks: $(ECO_SRC_STAMP)
	$(MAKE) --no-print-directory own-checks OWN_DIR=$(L21_DIR)/own_checks OWN_LAYOUT=$(L21_PNR_DIR) \
	    OWN_CHAINS=$(L2_PNR_DIR)/scan_chains.txt OWN_TESTS=$(ECO_SRC)/tests RTL="$(ECO_RTL)" \
	    OWN_SIGNOFF=$(BUILD)/signoff/coreg_v21 OWN_EM_LAYOUT=coreg_v21

# Proof of the release 2.1 routed netlist against the patched RTL
L21_EQUIV_DIR := $(L21_DIR)/equiv

layout21-equiv: $(L21_FINAL_STAMP) $(ECO_SYNTH_STAMP)
	rm -rf $(L21_EQUIV_DIR)
	cd $(ECO_SRC) && $(subst tools/,$(CURDIR)/tools/,$(EQUIV)) netlist=$(abspath $(L21_FINAL_DIR)/coreg.v) \
	    stages=$(abspath $(ECO_SYNTH_DIR)/stages) lib=$(abspath $(BUILD)/lib) out=$(abspath $(L21_EQUIV_DIR)) \
	    hold=scan_en,scan_mode drop=scan_out

# The driver cut check on a copy of the routed DEF with one tree driver's
# rows put back to single cuts; the check must fail on it
layout21-probe: $(L21_GATE_STAMP)
	bash tests/driver_cuts_layout.sh $(L21_FINAL_DIR)/coreg.def $(L21_PLAN) $(L21_DIR)/probe

# Pictures for the documents: the routed layout, the clock trees alone and
# the congestion on met3 and met4 at global route
L21_IMAGE_DIR := $(L21_DIR)/images

.PHONY: layout21-images
layout21-images: $(L21_FINAL_STAMP)
	@mkdir -p $(L21_IMAGE_DIR)
	QT_QPA_PLATFORM=offscreen PNR_DIR=$(L21_PNR_DIR) IMAGE_DEF=$(L21_FINAL_DIR)/coreg.def \
	  IMAGE_FILE=$(L21_IMAGE_DIR)/layout_2.1.png openroad -no_splash -exit scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen PNR_DIR=$(L21_PNR_DIR) IMAGE_DEF=$(L21_FINAL_DIR)/coreg.def \
	  IMAGE_FILE=$(L21_IMAGE_DIR)/clock_tree_2.1.png IMAGE_NAME="coreg release 2.1" \
	  openroad -no_splash -exit scripts/clock_tree_image.tcl | grep -E '^(level|core_clk|cfg_clk)' \
	  | tee $(L21_IMAGE_DIR)/clock_tree_2.1.txt
	python3 scripts/congestion_map.py --guides $(L21_PNR_DIR)/reports/route.guide --def $(L21_FINAL_DIR)/coreg.def \
	  --png $(L21_IMAGE_DIR)/congestion_2.1.png --report $(L21_IMAGE_DIR)/congestion_2.1.txt
