# Release 3.0: the 100 MHz grade of the engine, on release 1.3's abstract
#
# The grade's sources are release 1.1's patched copy ($(ECO_SRC)) with the
# grade's own module files from rtl100/ in place of release 1.1's modules of
# the same name. They are synthesized at 10 ns and laid out with this
# folder's floorplan and release 2.0's grid and pins, up to placement here;
# the clock tree, routing and repairs follow release 2.1's method. Every
# result is written under $(V3_DIR), so releases 1.0 to 2.1 are untouched.
#
# V3_RTL_SET=release11 builds the trial: release 1.1's RTL unchanged, at
# 10 ns, in $(BUILD)/v3_trial. V3_RTL_SET=v22 and v31 build releases 2.2 and
# 3.1 from the mended copy of mend/mend.mk, at 12 ns and at 10 ns with the
# grade's modules.

V3_RTL_SET ?= grade
V3_MENDED := $(filter v22 v31,$(V3_RTL_SET))
V3_DIR := $(BUILD)/$(or $(V3_MENDED),$(if $(filter release11,$(V3_RTL_SET)),v3_trial,v3))
V3_SRC := $(V3_DIR)/src
V3_BASE_SRC := $(if $(V3_MENDED),$(MEND_SRC),$(ECO_SRC))
V3_BASE_HASH := $(if $(V3_MENDED),$(MEND_SRC_HASH),$(ECO_SRC_HASH))
V3_BASE_STAMP := $(if $(V3_MENDED),$(MEND_SRC_STAMP),$(ECO_SRC_STAMP))
V3_OWN_RTL := $(if $(filter grade v31,$(V3_RTL_SET)),$(sort $(wildcard rtl100/*.sv)))
V3_OWN_PATCHES := $(if $(filter v31,$(V3_RTL_SET)),mend/rtl100.patch)
V3_SHIFT_SDC := constraints/coreg_shift.sdc

# Clocks, configuration and release name of each set
ifeq ($(V3_RTL_SET),v22)
V3_PERIOD := 12.0
V3_CFG_PERIOD := 24.0
V3_PERIOD_WORD := $(V3_PERIOD)
V3_SDC := constraints/coreg_func.sdc
V3_CONFIG := coreg_v22
V3_LIMITS := signoff/coreg.limits.toml
V3_EM_FIX := mend/em_fix_22.tsv
V3_RELEASE := 2.2
else
V3_PERIOD := 10.0
V3_CFG_PERIOD := 20.0
V3_PERIOD_WORD :=
V3_SDC := constraints/coreg_100_func.sdc
V3_CONFIG := $(if $(filter v31,$(V3_RTL_SET)),coreg_v31,coreg_100)
V3_LIMITS := signoff/coreg_100.limits.toml
V3_EM_FIX := $(if $(filter v31,$(V3_RTL_SET)),mend/em_fix_31.tsv,layout3/em_fix.tsv)
V3_RELEASE := $(if $(filter v31,$(V3_RTL_SET)),3.1,3.0)
endif

# Release 3.1's bound on its mean clock arrival at the slow corner: no later
# than release 3.0's 4.080 ns, with cfg_clk within 50 ps of core_clk
V3_ARRIVAL_AIM := $(if $(filter v31,$(V3_RTL_SET)),4.080)
V3_ARRIVAL_GAP := 0.050

.PHONY: v3-src v3-synth v3-place v3-trial-report v3-last-cuts

# Sources: release 1.1's copy, with the grade's modules in place of its own.
# design.json of the copy names the copy's files and the grade's clocks.
V3_SRC_HASH := $(call hash,$(V3_OWN_RTL) $(V3_OWN_PATCHES),$(V3_BASE_HASH) $(V3_RTL_SET) copy-1)
V3_SRC_STAMP := $(call stamp,$(V3_SRC),$(V3_SRC_HASH),$(V3_SRC)/design.json)

v3-src: $(V3_SRC_STAMP)

$(V3_SRC_STAMP): $(V3_BASE_STAMP)
	rm -rf $(V3_SRC)
	mkdir -p $(V3_SRC)
	cp -r $(V3_BASE_SRC)/. $(V3_SRC)/
	rm -f $(V3_SRC)/.stamp-*
	for file in $(V3_OWN_RTL); do \
	    test -e $(V3_SRC)/rtl/$$(basename $$file) || { echo "$$file replaces no module of release 1.1"; exit 1; }; \
	    cp $$file $(V3_SRC)/rtl/; \
	done
	for patch in $(V3_OWN_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -s -N --no-backup-if-mismatch -d $(V3_SRC) <$$patch || exit 1; \
	done
	python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); \
	    moved = lambda name: name.replace(sys.argv[2] + "/", sys.argv[3] + "/", 1); \
	    design["files"] = [moved(name) for name in design["files"]]; \
	    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]; \
	    design["model"] = moved(design["model"]); \
	    periods = {"core_clk": $(V3_PERIOD), "cfg_clk": $(V3_CFG_PERIOD)}; \
	    [clock.update(period_ns=periods[clock["port"]], target_ns=periods[clock["port"]]) for clock in design["clocks"]]; \
	    json.dump(design, open(sys.argv[1], "w"), indent=2)' $(V3_SRC)/design.json $(V3_BASE_SRC) $(V3_SRC)
	touch $@

# Synthesis of the grade at 10 ns, by the project's script run in the copy
V3_SYNTH_DIR := $(V3_DIR)/synth
V3_SYNTH_HASH := $(call hash,$(V3_SDC) tools/synth.tcl /opt/signoff/sdc.tcl scripts/check_cell_list.tcl,\
                   $(V3_SRC_HASH) $(LIB_HASH) $(V3_SDC))
V3_SYNTH_STAMP := $(call stamp,$(V3_SYNTH_DIR),$(V3_SYNTH_HASH),$(V3_SYNTH_DIR)/coreg.v)

v3-synth: $(V3_SYNTH_STAMP)

$(V3_SYNTH_STAMP): $(V3_SRC_STAMP) | $(LIB_STAMP)
	rm -f $(V3_SYNTH_DIR)/.stamp-*
	mkdir -p $(V3_SYNTH_DIR)
	cd $(V3_SRC) && $(subst tools/,$(CURDIR)/tools/,$(SYNTH)) out=$(abspath $(V3_SYNTH_DIR)) \
	    lib=$(abspath $(BUILD)/lib) sdc=$(CURDIR)/$(V3_SDC) >$(abspath $(V3_SYNTH_DIR))/synth.log 2>&1
	grep -E 'FLOW-04[0-2]|PROOF-001' $(V3_SYNTH_DIR)/synth.log
	tclsh scripts/check_cell_list.tcl -lists $(BUILD)/lib $(V3_SYNTH_DIR)/coreg.v
	touch $@

# Layout up to placement
V3_PNR_DIR := $(V3_DIR)/pnr
V3_LOGS := $(V3_PNR_DIR)/logs
V3_ENV = PNR_DIR=$(V3_PNR_DIR) NETLIST=$(V3_SYNTH_DIR)/coreg.v SDC_FILE=$(V3_SDC) LIB_DIR=$(PNR_LIB_DIR)
V3_KEY := $(call hash,flow/setup.tcl $(V3_SDC) /opt/signoff/sdc.tcl $(PNR_VIEWS),$(V3_SYNTH_HASH) $(LIB_HASH) $(V3_ENV))

# $(call v3_stamp,stage,hash,more outputs)
v3_stamp = $(call stamp,$(V3_PNR_DIR),$(1)-$(2),$(V3_PNR_DIR)/$(1).odb $(V3_PNR_DIR)/$(1).def $(3))

# $(call v3_session,script,log name,database in,more variables)
define v3_session
	@mkdir -p $(V3_LOGS)
	$(V3_ENV) DESIGN_DB=$(3) $(4) $(PNR) $(1) > $(V3_LOGS)/$(2).log 2>&1 || { tail -40 $(V3_LOGS)/$(2).log; exit 1; }
endef

# $(call v3_stage,script,stage,database in,more variables)
define v3_stage
	@rm -f $(V3_PNR_DIR)/.stamp-$(2)-*
	$(call v3_session,$(1),$(2),$(3),$(4))
	@grep -E '^\[(WARNING|ERROR)' $(V3_LOGS)/$(2).log | sort | uniq -c | sort -rn | head -20 || true
endef

V3_FLOORPLAN_HASH := $(call hash,layout3/floorplan.tcl,$(V3_KEY))
V3_FLOORPLAN_STAMP := $(call v3_stamp,1_floorplan,$(V3_FLOORPLAN_HASH))
V3_PDN_HASH := $(call hash,layout2/pdn.tcl,$(V3_FLOORPLAN_HASH))
V3_PDN_STAMP := $(call v3_stamp,2_pdn,$(V3_PDN_HASH))
V3_PINS_HASH := $(call hash,layout2/pins.tcl,$(V3_PDN_HASH) $(CUTS_FINAL_HASH))
V3_PINS_STAMP := $(call v3_stamp,3_pins,$(V3_PINS_HASH))
V3_SWAP_HASH := $(call hash,flow/scan_swap.tcl,$(V3_PINS_HASH))
V3_SWAP_STAMP := $(call v3_stamp,4_scan_swap,$(V3_SWAP_HASH))
V3_GLOBAL_HASH := $(call hash,flow/place.tcl,$(V3_SWAP_HASH) global)
V3_GLOBAL_STAMP := $(call v3_stamp,5_global_place,$(V3_GLOBAL_HASH))
V3_STITCH_HASH := $(call hash,flow/scan_stitch.tcl,$(V3_GLOBAL_HASH))
V3_STITCH_STAMP := $(call v3_stamp,6_scan_stitch,$(V3_STITCH_HASH),$(V3_PNR_DIR)/scan_chains.txt)
V3_PLACE_HASH := $(call hash,flow/place.tcl,$(V3_STITCH_HASH) detail)
V3_PLACE_STAMP := $(call v3_stamp,7_place,$(V3_PLACE_HASH),$(V3_PNR_DIR)/7_place.v)

$(V3_FLOORPLAN_STAMP): $(V3_SYNTH_STAMP) | $(LIB_STAMP)
	$(call v3_stage,layout3/floorplan.tcl,1_floorplan,)
	grep -E '^(outline|SRAM pin)' $(V3_LOGS)/1_floorplan.log
	touch $@

$(V3_PDN_STAMP): $(V3_FLOORPLAN_STAMP)
	$(call v3_stage,layout2/pdn.tcl,2_pdn,$(V3_PNR_DIR)/1_floorplan.odb)
	grep '^grid: ' $(V3_LOGS)/2_pdn.log
	touch $@

# The pins are release 1.3's, from its routed DEF
$(V3_PINS_STAMP): $(V3_PDN_STAMP) $(CUTS_FINAL_STAMP)
	$(call v3_stage,layout2/pins.tcl,3_pins,$(V3_PNR_DIR)/2_pdn.odb,PIN_DEF=$(CUTS_FINAL_DIR)/coreg.def)
	grep '^pins: ' $(V3_LOGS)/3_pins.log
	touch $@

$(V3_SWAP_STAMP): $(V3_PINS_STAMP)
	$(call v3_stage,flow/scan_swap.tcl,4_scan_swap,$(V3_PNR_DIR)/3_pins.odb)
	touch $@

$(V3_GLOBAL_STAMP): $(V3_SWAP_STAMP)
	$(call v3_stage,flow/place.tcl,5_global_place,$(V3_PNR_DIR)/4_scan_swap.odb,PLACE_STEP=global)
	touch $@

$(V3_STITCH_STAMP): $(V3_GLOBAL_STAMP)
	$(call v3_stage,flow/scan_stitch.tcl,6_scan_stitch,$(V3_PNR_DIR)/5_global_place.odb)
	touch $@

$(V3_PLACE_STAMP): $(V3_STITCH_STAMP)
	$(call v3_stage,flow/place.tcl,7_place,$(V3_PNR_DIR)/6_scan_stitch.odb,PLACE_STEP=detail)
	touch $@

v3-place: $(V3_PLACE_STAMP)

# Placed timing by unit: worst slack and failing endpoints per unit, and the
# ten worst paths with their cells, at the slow corner with OCV and
# uncertainty, before any clock tree (the trial's record)
V3_TRIAL_REPORT := $(V3_DIR)/placed_timing.txt

v3-trial-report: $(V3_PLACE_STAMP)
	$(call v3_session,layout3/unit_slack.tcl,unit_slack,$(V3_PNR_DIR)/7_place.odb,REPORT_OUT=$(abspath $(V3_TRIAL_REPORT)))
	sed -n 1,40p $(V3_TRIAL_REPORT)

# The locked bench on the grade's copy, as sign-off runs it, at 10 ns
V3_RTL := $(addprefix $(V3_SRC)/,$(RTL))
V3_BENCH_FILES := $(addprefix $(V3_SRC)/,$(BENCH_FILES))

.PHONY: v3-bench v3-equiv-synth
v3-bench: $(V3_SRC_STAMP)
	$(MAKE) --no-print-directory bench BENCH_DIR=$(V3_DIR)/bench RTL="$(V3_RTL)" \
	    BENCH_FILES="$(V3_BENCH_FILES)" BENCH_DESIGN=$(V3_SRC)/design.json PERIOD_NS=$(V3_PERIOD)

# Proof of the grade's synthesized netlist against its RTL
v3-equiv-synth: $(V3_SYNTH_STAMP)
	rm -rf $(V3_DIR)/equiv_synth
	cd $(V3_SRC) && $(subst tools/,$(CURDIR)/tools/,$(EQUIV)) netlist=$(abspath $(V3_SYNTH_DIR)/coreg.v) \
	    stages=$(abspath $(V3_SYNTH_DIR)/stages) lib=$(abspath $(BUILD)/lib) out=$(abspath $(V3_DIR)/equiv_synth)

# Clock tree, routing and repairs by release 2.1's method
#
# The cut budget is taken at core_clk's 100 MHz, the calibration of the tree
# builder's estimate is release 2.1's, and the EM gate charges every element
# at the grade's clock.
V3_FINAL_DIR := $(V3_PNR_DIR)/final
V3_CUT_BUDGET := $(V3_DIR)/cut_budget.tsv
V3_CALIBRATION := layout21/calibration.tsv
V3_TREE_ENV = $(V3_ENV) CUT_BUDGET=$(abspath $(V3_CUT_BUDGET)) CALIBRATION=$(abspath $(V3_CALIBRATION))
V3_TECH_LEF := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
V3_CELL_LEF := $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
V3_SRAM_LEF := $(KIT)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
V3_KEY2 := $(call hash,flow/setup.tcl $(V3_SDC) /opt/signoff/sdc.tcl $(PNR_VIEWS),$(V3_PLACE_HASH) $(V3_TREE_ENV))
V3_MODE_SDC_func := $(V3_SDC)
V3_MODE_SDC_shift := $(V3_SHIFT_SDC)

v3r_stamp = $(call stamp,$(V3_PNR_DIR),$(1)-$(2),$(V3_PNR_DIR)/$(1).odb $(V3_PNR_DIR)/$(1).def $(3))

# $(call v3r_session,script,log name,database in,more variables)
define v3r_session
	@mkdir -p $(V3_LOGS)
	$(V3_TREE_ENV) DESIGN_DB=$(3) $(4) $(PNR) $(1) > $(V3_LOGS)/$(2).log 2>&1 || { tail -40 $(V3_LOGS)/$(2).log; exit 1; }
endef

define v3r_stage
	@rm -f $(V3_PNR_DIR)/.stamp-$(2)-*
	$(call v3r_session,$(1),$(2),$(3),$(4))
	@grep -E '^\[(WARNING|ERROR)' $(V3_LOGS)/$(2).log | sort | uniq -c | sort -rn | head -20 || true
endef

# Cut budget of the clock cells
V3_BUDGET_INPUTS := layout21/cut_budget.py layout2/em_budget.py scripts/check_em.py $(V3_TECH_LEF) $(V3_CELL_LEF)
V3_BUDGET_HASH := $(call hash,$(V3_BUDGET_INPUTS),$(LIB_HASH)$(V3_PERIOD_WORD))
V3_BUDGET_STAMP := $(call stamp,$(V3_DIR),budget-$(V3_BUDGET_HASH),$(V3_CUT_BUDGET))

$(V3_BUDGET_STAMP): | $(LIB_STAMP)
	@rm -f $(V3_DIR)/.stamp-budget-*
	@mkdir -p $(V3_DIR)
	python3 layout21/cut_budget.py --tech-lef $(V3_TECH_LEF) --cell-lef $(V3_CELL_LEF) \
	  --liberty $(BUILD)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib --period-ns $(V3_PERIOD) --out $(V3_CUT_BUDGET)
	touch $@

# Liberty copies for the tree stage, with the planned load limits
V3_TREE_CELLS := clkinv_4 clkinv_8 clkbuf_4 clkbuf_8 clkbuf_16
V3_TREE_LIB := $(V3_DIR)/lib_tree
V3_TREE_LIB_HASH := $(call hash,layout21/tree_lib.py $(V3_CALIBRATION),$(V3_BUDGET_HASH) $(V3_TREE_CELLS))
V3_TREE_LIB_STAMP := $(call stamp,$(V3_TREE_LIB),$(V3_TREE_LIB_HASH),$(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(V3_TREE_LIB)/sky130_fd_sc_hd__$(corner).lib))

$(V3_TREE_LIB_STAMP): $(V3_BUDGET_STAMP)
	@rm -f $(V3_TREE_LIB)/.stamp-*
	@mkdir -p $(V3_TREE_LIB)
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  python3 layout21/tree_lib.py --budget $(V3_CUT_BUDGET) --calibration $(V3_CALIBRATION) --cells "$(V3_TREE_CELLS)" \
	    --liberty $(BUILD)/lib/sky130_fd_sc_hd__$$corner.lib --out $(V3_TREE_LIB)/sky130_fd_sc_hd__$$corner.lib || exit 1; \
	done
	touch $@

# Clock tree and routing
# Release 3.1 takes the registers beyond the distance from core_clk's port
# within which 90% of them lie off the main tree, feeds core_clk's ungated
# leaves from a trunk of their own, makes tree cells smaller where their
# loads allow, and balances its chains to the nearest mean in fine steps
# (layout3/cts.tcl); release 3.0 is built as released.
V3_FAR_SHARE := $(if $(filter v31,$(V3_RTL_SET)),0.90)
V3_TREE_SETTINGS := $(if $(V3_FAR_SHARE),BALANCE_NEAREST=1 BALANCE_FINE=1 UNGATED_TRUNKS=core_clk DOWNSIZE=1,BALANCE_NEAREST=0)
V3_CTS_HASH := $(call hash,layout3/cts.tcl layout21/tree_nets.tcl layout2/budget.tcl $(V3_CALIBRATION),$(V3_KEY2) $(V3_TREE_LIB_HASH) $(V3_TREE_CELLS)$(if $(V3_FAR_SHARE), far-$(V3_FAR_SHARE)) $(V3_TREE_SETTINGS))
V3_CTS_STAMP := $(call v3r_stamp,8_cts,$(V3_CTS_HASH),$(V3_PNR_DIR)/8_driver_plan.tsv)
V3_ROUTE_HASH := $(call hash,layout21/route.tcl layout21/pin_access.tcl layout2/budget.tcl,$(V3_CTS_HASH))
V3_ROUTE_STAMP := $(call v3r_stamp,9_route,$(V3_ROUTE_HASH))

$(V3_CTS_STAMP): $(V3_PLACE_STAMP) $(V3_TREE_LIB_STAMP)
	$(call v3r_stage,layout3/cts.tcl,8_cts,$(V3_PNR_DIR)/7_place.odb,LIB_DIR=$(V3_TREE_LIB) CTS_CELLS="$(V3_TREE_CELLS)" \
	  FAR_REGISTER_SHARE=$(V3_FAR_SHARE) $(V3_TREE_SETTINGS))
	grep -E '^(clock drivers|mean clock arrival|tree nets|north registers|far registers|balance between|ungated registers|trunk of)' $(V3_LOGS)/8_cts.log
	touch $@

$(V3_ROUTE_STAMP): $(V3_CTS_STAMP)
	$(call v3r_stage,layout21/route.tcl,9_route,$(V3_PNR_DIR)/8_cts.odb)
	grep -E '^pin access' $(V3_LOGS)/9_route.log
	touch $@

# The ECO rounds of release 2.0, with the clock nets kept
V3_ECO_HASH := $(call hash,layout2/eco.tcl layout21/eco_round.tcl layout2/eco_edits.tcl layout2/budget.tcl $(PNR_RC_RULES),$(V3_ROUTE_HASH))
V3_ECO_STAMP := $(call v3r_stamp,10_eco,$(V3_ECO_HASH))
V3_TRIM_HASH := $(call hash,layout2/eco.tcl layout21/eco_round.tcl layout2/eco_trim.tcl layout2/budget.tcl $(PNR_RC_RULES),$(V3_ECO_HASH))
V3_TRIM_STAMP := $(call v3r_stamp,10_trim,$(V3_TRIM_HASH))
V3_SLEW_HASH := $(call hash,layout2/eco.tcl layout21/eco_round.tcl layout2/eco_fix.tcl layout2/budget.tcl $(PNR_RC_RULES),$(V3_TRIM_HASH))
V3_SLEW_STAMP := $(call v3r_stamp,10_slew,$(V3_SLEW_HASH))
V3_ECO_ENV = ECO_EDITS=$(abspath layout21/eco_round.tcl)

$(V3_ECO_STAMP): $(V3_ROUTE_STAMP)
	$(call v3r_stage,layout2/eco.tcl,10_eco,$(V3_PNR_DIR)/9_route.odb,$(V3_ECO_ENV) ECO_ROUND=$(abspath layout2/eco_edits.tcl) ECO_STAGE=10_eco)
	touch $@

$(V3_TRIM_STAMP): $(V3_ECO_STAMP)
	$(call v3r_stage,layout2/eco.tcl,10_trim,$(V3_PNR_DIR)/10_eco.odb,$(V3_ECO_ENV) ECO_ROUND=$(abspath layout2/eco_trim.tcl) ECO_STAGE=10_trim)
	grep -E '^hold padding' $(V3_LOGS)/10_trim.log
	touch $@

$(V3_SLEW_STAMP): $(V3_TRIM_STAMP)
	$(call v3r_stage,layout2/eco.tcl,10_slew,$(V3_PNR_DIR)/10_trim.odb,$(V3_ECO_ENV) ECO_ROUND=$(abspath layout2/eco_fix.tcl) ECO_STAGE=10_slew)
	grep -E '^ECO: ' $(V3_LOGS)/10_slew.log
	touch $@

# A fourth round of setup repair by sizing alone, with area to spend
V3_SETUP_HASH := $(call hash,layout2/eco.tcl layout21/eco_round.tcl layout21/eco_setup.tcl layout2/budget.tcl tools/pnr_hooks.tcl $(PNR_RC_RULES),$(V3_SLEW_HASH))
V3_SETUP_STAMP := $(call v3r_stamp,10_setup,$(V3_SETUP_HASH))

$(V3_SETUP_STAMP): $(V3_SLEW_STAMP)
	$(call v3r_stage,layout2/eco.tcl,10_setup,$(V3_PNR_DIR)/10_slew.odb,$(V3_ECO_ENV) ECO_ROUND=$(abspath layout21/eco_setup.tcl) ECO_STAGE=10_setup PNR_HOOKS=$(PNR_HOOKS))
	grep -E '^(ECO: |worst slack)' $(V3_LOGS)/10_setup.log
	touch $@

# Planned cuts at the tree drivers
#
# The driver cut check lists every mcon on a driver's output and every
# first via on its met1 with fewer cuts than the plan's rows, and the
# first round adds the committed list of signal elements. Rerouting the
# nets that gave way can send a nearby clock net back to the router, so
# the rounds repeat, four at most; the last must leave nothing listed.
V3_CUTS_CHECK = python3 scripts/check_driver_cuts.py --tech-lef $(V3_TECH_LEF) --cell-lef $(V3_CELL_LEF) \
  --cell-lef $(V3_SRAM_LEF)
V3_DRIVER_CUTS = $(V3_CUTS_CHECK) --plan $(V3_PNR_DIR)/8_driver_plan.tsv
V3_PLAN := $(V3_PNR_DIR)/8_driver_plan.tsv
V3_PLAN_CUTS = $(V3_CUTS_CHECK) --plan $(V3_PLAN)
V3_FIX_TOOLS := em/net_fix.py em/apply_fix.tcl em/load_def.tcl

# $(call v3r_fix,stage,database and DEF in,targets[,retry[,script]])
#
# The edits of em/net_fix.py, with other nets giving way, written into the
# database; the edited DEF read into a fresh database must give the same
# DEF. With retry, nets with an element not fixed are listed for another
# route rather than stopping the flow.
define v3r_fix
	if grep -q -v -E '^(#|net\b)' $(3); then \
	  python3 $(or $(5),em/net_fix.py) --tech-lef $(V3_TECH_LEF) --cell-lef $(V3_CELL_LEF) --cell-lef $(V3_SRAM_LEF) \
	    --def $(2).def --targets $(3) --plan $(V3_PNR_DIR)/$(1)_plan.txt --out $(V3_PNR_DIR)/$(1)_edit.def \
	    --displace $(V3_PNR_DIR)/$(1)_displaced.txt --unfixed $(V3_PNR_DIR)/$(1)_unfixed.txt \
	    > $(V3_LOGS)/$(1)_edit.log 2>&1 || { tail -20 $(V3_LOGS)/$(1)_edit.log; exit 1; }; \
	else \
	  echo "EM: no element listed" > $(V3_LOGS)/$(1)_edit.log; : > $(V3_PNR_DIR)/$(1)_plan.txt; \
	  : > $(V3_PNR_DIR)/$(1)_displaced.txt; : > $(V3_PNR_DIR)/$(1)_unfixed.txt; cp $(2).def $(V3_PNR_DIR)/$(1)_edit.def; \
	fi
	grep -E '^EM: ([0-9]+ (elements|nets)|no element)' $(V3_LOGS)/$(1)_edit.log
	$(if $(4),grep -E '^EM: NOT FIXED' $(V3_LOGS)/$(1)_edit.log || true,! grep -E '^EM: NOT FIXED' $(V3_LOGS)/$(1)_edit.log)
	$(call v3r_session,em/apply_fix.tcl,$(1),$(2).odb,FIX_PLAN=$(V3_PNR_DIR)/$(1)_plan.txt \
	  DB_OUT=$(V3_PNR_DIR)/$(1).odb DEF_OUT=$(V3_PNR_DIR)/$(1).def)
	$(call v3r_session,em/load_def.tcl,$(1)_check,,VIEW_DIR=$(V3_PNR_DIR)/views DEF_IN=$(V3_PNR_DIR)/$(1)_edit.def \
	  DB_OUT=$(V3_PNR_DIR)/$(1)_check.odb DEF_OUT=$(V3_PNR_DIR)/$(1)_check.def)
	cmp $(V3_PNR_DIR)/$(1).def $(V3_PNR_DIR)/$(1)_check.def
endef

# $(call v3r_round,round,database in,hash in,stamp in,more targets,retry)
define v3r_round
V3_ROUND$(1)_HASH := $$(call hash,layout21/unblock.tcl scripts/check_driver_cuts.py layout21/reroute.tcl \
                        layout21/pin_access.tcl $(5) $$(V3_FIX_TOOLS),$(3))
V3_ROUND$(1)_STAMP := $$(call v3r_stamp,11_round$(1),$$(V3_ROUND$(1)_HASH))

$$(V3_ROUND$(1)_STAMP): $(4)
	@rm -f $$(V3_PNR_DIR)/.stamp-11_round$(1)-*
	$$(call v3r_session,layout21/unblock.tcl,11_open$(1),$(2),DB_OUT=$$(V3_PNR_DIR)/11_open$(1).odb \
	  DEF_OUT=$$(V3_PNR_DIR)/11_open$(1).def)
	grep -E '^pin access: ' $$(V3_LOGS)/11_open$(1).log
	$$(V3_DRIVER_CUTS) --def $$(V3_PNR_DIR)/11_open$(1).def --report $$(V3_PNR_DIR)/11_open$(1)_cuts.txt \
	  --targets $$(V3_PNR_DIR)/11_targets$(1).tsv | tail -2
	$(if $(5),grep -v -E '^(#|net\b)' $(5) >> $$(V3_PNR_DIR)/11_targets$(1).tsv || true)
	$$(call v3r_fix,11_cuts$(1),$$(V3_PNR_DIR)/11_open$(1),$$(V3_PNR_DIR)/11_targets$(1).tsv,$(6))
	$$(call v3r_stage,layout21/reroute.tcl,11_reroute$(1),$$(V3_PNR_DIR)/11_cuts$(1).odb, \
	  DISPLACED=$$(V3_PNR_DIR)/11_cuts$(1)_displaced.txt RETRY=$$(V3_PNR_DIR)/11_cuts$(1)_unfixed.txt STAGE=11_round$(1))
	grep -E '^(reroute|antenna round)' $$(V3_LOGS)/11_reroute$(1).log
	touch $$@
endef

$(eval $(call v3r_round,1,$(V3_PNR_DIR)/10_setup.odb,$(V3_SETUP_HASH),$(V3_SETUP_STAMP),,retry))
$(eval $(call v3r_round,2,$(V3_PNR_DIR)/11_round1.odb,$(V3_ROUND1_HASH),$(V3_ROUND1_STAMP),,retry))
$(eval $(call v3r_round,3,$(V3_PNR_DIR)/11_round2.odb,$(V3_ROUND2_HASH),$(V3_ROUND2_STAMP),,retry))
$(eval $(call v3r_round,4,$(V3_PNR_DIR)/11_round3.odb,$(V3_ROUND3_HASH),$(V3_ROUND3_STAMP),,retry))

# The rounds' result, which the EM gate holds to the plan
V3_CUT_HASH := $(V3_ROUND4_HASH)
V3_CUT_STAMP := $(call v3r_stamp,12_cuts,$(V3_CUT_HASH),$(V3_PNR_DIR)/12_cuts.txt)

$(V3_CUT_STAMP): $(V3_ROUND4_STAMP)
	@rm -f $(V3_PNR_DIR)/.stamp-12_cuts-*
	$(call v3r_session,layout21/unblock.tcl,12_cuts,$(V3_PNR_DIR)/11_round4.odb,DB_OUT=$(V3_PNR_DIR)/12_cuts.odb \
	  DEF_OUT=$(V3_PNR_DIR)/12_cuts.def)
	$(V3_DRIVER_CUTS) --def $(V3_PNR_DIR)/12_cuts.def --report $(V3_PNR_DIR)/12_cuts.txt | tail -2 || true
	touch $@

# Elements over 90% of their limit in the EM gate of the run that the
# list names, each given more cuts or a wider wire sized to 85% of its
# limit; other nets give way and are routed again. An element that finds
# no room stops the flow.
V3_EM_HASH := $(call hash,$(V3_EM_FIX) layout21/em_rows.py layout21/reroute.tcl $(V3_FIX_TOOLS),$(V3_CUT_HASH))
V3_EM_STAMP := $(call v3r_stamp,12_em,$(V3_EM_HASH),$(V3_PNR_DIR)/12_em_cuts.txt)

$(V3_EM_STAMP): $(V3_CUT_STAMP)
	@rm -f $(V3_PNR_DIR)/.stamp-12_em-*
	$(call v3r_fix,12_em_fix,$(V3_PNR_DIR)/12_cuts,$(V3_EM_FIX),,layout21/em_rows.py)
	$(call v3r_stage,layout21/reroute.tcl,12_em,$(V3_PNR_DIR)/12_em_fix.odb, \
	  DISPLACED=$(V3_PNR_DIR)/12_em_fix_displaced.txt RETRY= STAGE=12_em)
	grep -E '^(reroute|antenna round)' $(V3_LOGS)/12_em.log
	$(V3_DRIVER_CUTS) --def $(V3_PNR_DIR)/12_em.def --report $(V3_PNR_DIR)/12_em_cuts.txt | tail -2 || true
	touch $@

# Every net's antennas repaired with the route stage's margin, the clock
# nets left as they are
V3_ANT_HASH := $(call hash,layout21/antenna.tcl,$(V3_EM_HASH))
V3_ANT_STAMP := $(call v3r_stamp,12_antenna,$(V3_ANT_HASH))

$(V3_ANT_STAMP): $(V3_EM_STAMP)
	$(call v3r_stage,layout21/antenna.tcl,12_antenna,$(V3_PNR_DIR)/12_em.odb)
	grep -E '^antenna (margin|check)' $(V3_LOGS)/12_antenna.log
	$(V3_DRIVER_CUTS) --def $(V3_PNR_DIR)/12_antenna.def --report $(V3_PNR_DIR)/12_antenna_cuts.txt | tail -1 || true
	touch $@

# Last cuts at the tree drivers
#
# The router's last passes may take a tree driver's net up again as a
# neighbour of a net that gave way, and lay it with single cuts: in run
# r32 one driver came back so after each of the four rounds, and in r34
# three came back after the antenna stage. A fifth round after the
# antenna stage lays the rows again. Then every driver still below its plan
# gets its planned cut count, not the bar's, where no other net must give
# way. A driver that finds no room is routed again behind a blockage on its
# old first via or contact, the blockages are taken off again, and the same
# fix follows for every driver, with no net giving way. A driver that still
# finds no room stops the flow. Left in, the blockages of the one retry of
# release 3.1's layout with smaller tree cells stood beside its driver's
# new cuts, and sign-off's routing check failed on them (run r49).
# $(call v3_last_fix,stage,database and DEF in,more options): every
# driver below its plan gets its planned cuts where no other net gives way
define v3_last_fix
	$(V3_DRIVER_CUTS) --def $(2).def --report $(V3_PNR_DIR)/$(1)_open.txt --targets $(V3_PNR_DIR)/$(1)_all.tsv \
	  $(V3_LAST_LIST) | tail -2
	awk -F '\t' 'BEGIN { OFS = "\t" } /^(#|net\t)/ { print; next } { $$13 = $$14; print }' \
	  $(V3_PNR_DIR)/$(1)_all.tsv > $(V3_PNR_DIR)/$(1)_targets.tsv
	: > $(V3_PNR_DIR)/$(1)_unfixed.txt
	if grep -q -v -E '^(#|net\b)' $(V3_PNR_DIR)/$(1)_targets.tsv; then \
	  python3 em/net_fix.py --tech-lef $(V3_TECH_LEF) --cell-lef $(V3_CELL_LEF) --cell-lef $(V3_SRAM_LEF) \
	    --def $(2).def --targets $(V3_PNR_DIR)/$(1)_targets.tsv $(3) \
	    --plan $(V3_PNR_DIR)/$(1)_plan.txt --out $(V3_PNR_DIR)/$(1)_edit.def \
	    > $(V3_LOGS)/$(1)_edit.log 2>&1 || { tail -20 $(V3_LOGS)/$(1)_edit.log; exit 1; }; \
	else \
	  echo "EM: no element listed" > $(V3_LOGS)/$(1)_edit.log; : > $(V3_PNR_DIR)/$(1)_plan.txt; \
	  cp $(2).def $(V3_PNR_DIR)/$(1)_edit.def; \
	fi
	grep -E '^EM: ([0-9]+ (elements|nets)|no element|NOT FIXED)' $(V3_LOGS)/$(1)_edit.log | cut -c1-200
	$(call v3r_session,em/apply_fix.tcl,$(1),$(2).odb,FIX_PLAN=$(V3_PNR_DIR)/$(1)_plan.txt \
	  DB_OUT=$(V3_PNR_DIR)/$(1).odb DEF_OUT=$(V3_PNR_DIR)/$(1).def)
	$(call v3r_session,em/load_def.tcl,$(1)_check,,VIEW_DIR=$(V3_PNR_DIR)/views DEF_IN=$(V3_PNR_DIR)/$(1)_edit.def \
	  DB_OUT=$(V3_PNR_DIR)/$(1)_check.odb DEF_OUT=$(V3_PNR_DIR)/$(1)_check.def)
	cmp $(V3_PNR_DIR)/$(1).def $(V3_PNR_DIR)/$(1)_check.def
endef

$(eval $(call v3r_round,5,$(V3_PNR_DIR)/12_antenna.odb,$(V3_ANT_HASH),$(V3_ANT_STAMP),,retry))

# Release 3.0 lists every element below the rows and aims each at the
# planned count. Releases 2.2 and 3.1 list only the elements below the
# planned count: an element already at it can find no room to be laid again
# where its own net's met1 stands close, and is then routed again and left
# with fewer cuts (run r38, clkbuf_north_1 of release 3.1).
V3_LAST_LIST := $(if $(V3_MENDED),--below-plan-only)
V3_LAST_HASH := $(call hash,scripts/check_driver_cuts.py layout21/reroute.tcl layout21/unblock.tcl $(V3_FIX_TOOLS),$(V3_ROUND5_HASH)$(V3_LAST_LIST) retry-mcon)
V3_LAST_STAMP := $(call v3r_stamp,12_last_cuts,$(V3_LAST_HASH),$(V3_PNR_DIR)/12_last_cuts.txt)

$(V3_LAST_STAMP): $(V3_ROUND5_STAMP)
	@rm -f $(V3_PNR_DIR)/.stamp-12_last_cuts-*
	$(call v3_last_fix,12_last_a,$(V3_PNR_DIR)/11_round5,--unfixed $(V3_PNR_DIR)/12_last_a_unfixed.txt)
	if [ -s $(V3_PNR_DIR)/12_last_a_unfixed.txt ]; then \
	  $(V3_TREE_ENV) DESIGN_DB=$(V3_PNR_DIR)/12_last_a.odb DISPLACED= RETRY=$(V3_PNR_DIR)/12_last_a_unfixed.txt RETRY_MCON=1 \
	    STAGE=12_last_b $(PNR) layout21/reroute.tcl > $(V3_LOGS)/12_last_b.log 2>&1 || { tail -40 $(V3_LOGS)/12_last_b.log; exit 1; }; \
	  grep -E '^(reroute|antenna round)' $(V3_LOGS)/12_last_b.log; \
	  $(V3_TREE_ENV) DESIGN_DB=$(V3_PNR_DIR)/12_last_b.odb DB_OUT=$(V3_PNR_DIR)/12_last_c.odb DEF_OUT=$(V3_PNR_DIR)/12_last_c.def \
	    $(PNR) layout21/unblock.tcl > $(V3_LOGS)/12_last_c.log 2>&1 || { tail -40 $(V3_LOGS)/12_last_c.log; exit 1; }; \
	  grep -E '^pin access: ' $(V3_LOGS)/12_last_c.log; \
	else \
	  cp $(V3_PNR_DIR)/12_last_a.odb $(V3_PNR_DIR)/12_last_c.odb; cp $(V3_PNR_DIR)/12_last_a.def $(V3_PNR_DIR)/12_last_c.def; \
	fi
	$(call v3_last_fix,12_last_cuts,$(V3_PNR_DIR)/12_last_c,)
	! grep -E '^EM: NOT FIXED' $(V3_LOGS)/12_last_cuts_edit.log
	$(V3_DRIVER_CUTS) --def $(V3_PNR_DIR)/12_last_cuts.def --report $(V3_PNR_DIR)/12_last_cuts.txt | tail -2
	touch $@

# No trim of cfg_clk's root chain: release 2.1's stage slows cfg_clk, and
# here the tree stage leaves cfg_clk later than core_clk already.

# Final views, one corner a session for the timing views
V3_FINAL_HASH := $(call hash,flow/final.tcl $(PNR_RC_RULES),$(V3_LAST_HASH))
V3_FINAL_STAMP := $(call stamp,$(V3_PNR_DIR),13_final-$(V3_FINAL_HASH),\
                     $(foreach file,coreg.def coreg.odb coreg.v coreg.lef coreg.sdc coreg_slow.lib coreg_fast.lib,$(V3_FINAL_DIR)/$(file)))

$(V3_FINAL_STAMP): $(V3_LAST_STAMP)
	@rm -f $(V3_PNR_DIR)/.stamp-13_final-*
	$(call v3r_session,flow/final.tcl,13_final,$(V3_PNR_DIR)/12_last_cuts.odb)
	grep -v '^set_driving_cell' $(V3_SDC) > $(V3_FINAL_DIR)/views.sdc
	$(call v3r_session,flow/final.tcl,13_final_slow,$(V3_PNR_DIR)/12_last_cuts.odb,CORNERS=slow SDC_FILE=$(V3_FINAL_DIR)/views.sdc)
	$(call v3r_session,flow/final.tcl,13_final_fast,$(V3_PNR_DIR)/12_last_cuts.odb,CORNERS=fast SDC_FILE=$(V3_FINAL_DIR)/views.sdc)
	touch $@

# GDS merge
V3_GDS_HASH := $(call hash,$(PNR_GDS) $(PNR_STREAM),$(V3_FINAL_HASH))
V3_GDS_STAMP := $(call stamp,$(V3_PNR_DIR),14_gds-$(V3_GDS_HASH),$(V3_FINAL_DIR)/coreg.gds)

$(V3_GDS_STAMP): $(V3_FINAL_STAMP)
	@rm -f $(V3_PNR_DIR)/.stamp-14_gds-*
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --output $(V3_FINAL_DIR)/klayout.lyt \
	  --lef-files $(subst $(PNR_DIR)/,$(V3_PNR_DIR)/,$(PNR_LEFS)) \
	  --reference-dir $(V3_FINAL_DIR)
	klayout -zz -rd design_name=coreg \
	  -rd in_def=$(V3_FINAL_DIR)/coreg.def \
	  -rd in_files="$(PNR_GDS)" \
	  -rd seal_file="" \
	  -rd out_file=$(V3_FINAL_DIR)/coreg.gds \
	  -rd tech_file=$(V3_FINAL_DIR)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(V3_LOGS)/14_gds.log 2>&1 || { tail -20 $(V3_LOGS)/14_gds.log; exit 1; }
	touch $@

# EM gate
#
# The check of the specification's Electromigration section, as for release
# 2.0, and the cut count at every tree driver against its plan.
V3_GATE_DIR := $(V3_DIR)/em_gate
V3_GATE_INPUTS := scripts/em_nets.tcl scripts/check_em.py scripts/em_tree.py scripts/check_driver_cuts.py \
                   signoff/$(V3_CONFIG).toml $(V3_LIMITS)
V3_GATE_HASH := $(call hash,$(V3_GATE_INPUTS),$(V3_GDS_HASH) $(V3_SRC_HASH))
V3_GATE_STAMP := $(call stamp,$(V3_GATE_DIR),$(V3_GATE_HASH),$(V3_GATE_DIR)/report.txt $(V3_GATE_DIR)/driver_cuts.txt)

$(V3_GATE_STAMP): $(V3_GDS_STAMP) $(V3_SRC_STAMP)
	@rm -f $(V3_GATE_DIR)/.stamp-*
	@mkdir -p $(V3_GATE_DIR)
	signoff run signoff/$(V3_CONFIG).toml --only parasitics,power,ir --out $(V3_GATE_DIR)/signoff \
	  -j $(SIGNOFF_JOBS) > $(V3_GATE_DIR)/signoff.log 2>&1 || { tail -20 $(V3_GATE_DIR)/signoff.log; exit 1; }
	tail -1 $(V3_GATE_DIR)/signoff.log
	env $(V3_TREE_ENV) CORNERS=fast DESIGN_DB=$(V3_FINAL_DIR)/coreg.odb PNR_DIR=$(V3_GATE_DIR)/nets \
	  EM_SPEF=$(V3_GATE_DIR)/signoff/parasitics/ff_n40C_1v95.spef EM_NETS=$(V3_GATE_DIR)/nets.tsv \
	  EM_PINS=$(V3_GATE_DIR)/pins.tsv $(PNR) scripts/em_nets.tcl > $(V3_GATE_DIR)/nets.log 2>&1 \
	  || { tail -20 $(V3_GATE_DIR)/nets.log; exit 1; }
	python3 scripts/check_em.py --tech-lef $(V3_TECH_LEF) --macro-lef $(V3_SRAM_LEF) --cell-lef $(V3_CELL_LEF) \
	  --liberty $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	  --def $(V3_FINAL_DIR)/coreg.def --signoff $(V3_GATE_DIR)/signoff --nets $(V3_GATE_DIR)/nets.tsv \
	  --pins $(V3_GATE_DIR)/pins.tsv --spef $(V3_GATE_DIR)/signoff/parasitics/ff_n40C_1v95.spef \
	  --spef $(V3_GATE_DIR)/signoff/parasitics/ss_100C_1v60.spef --supply VDD --supply VSS \
	  --layout $(V3_CONFIG) --period-ns $(V3_PERIOD) --detail-above 90 --report $(V3_GATE_DIR)/report.txt --detail $(V3_GATE_DIR)/detail.tsv \
	  || { grep -E '^(FAIL|OVER|  )' $(V3_GATE_DIR)/report.txt | head -60; \
	       echo "EM gate: elements over their limits, listed in $(V3_GATE_DIR)/detail.tsv"; exit 1; }
	python3 scripts/check_driver_cuts.py --tech-lef $(V3_TECH_LEF) --cell-lef $(V3_CELL_LEF) --cell-lef $(V3_SRAM_LEF) \
	  --def $(V3_FINAL_DIR)/coreg.def --plan $(V3_PLAN) --report $(V3_GATE_DIR)/driver_cuts.txt
	touch $@

.PHONY: v3-cts v3-route v3-final v3-gate v3-early v3-calibration
v3-cts: $(V3_CTS_STAMP)
v3-route: $(V3_ROUTE_STAMP)
v3-final: $(V3_FINAL_STAMP) $(V3_GDS_STAMP)
v3-gate: $(V3_GATE_STAMP)

# Hand-off views of the release
V3_HANDOFF_DIR := $(BUILD)/handoff_$(V3_RELEASE)
V3_HANDOFF_LOGS := $(BUILD)/handoff_$(V3_RELEASE)_logs
V3_HANDOFF_HASH := $(call hash,$(HANDOFF_INPUTS),$(V3_GDS_HASH) $(LIB_HASH) $(HANDOFF_LIB_KEY) $(HANDOFF_TYPICAL_NOTE))
V3_HANDOFF_STAMP := $(call stamp,$(V3_HANDOFF_DIR),$(V3_HANDOFF_HASH),$(addprefix $(V3_HANDOFF_DIR)/,$(HANDOFF_FILES)))

define v3r_handoff_session
	$(V3_TREE_ENV) DESIGN_DB=$(V3_FINAL_DIR)/coreg.odb $(3) $(PNR) $(1) > $(V3_HANDOFF_LOGS)/$(2).log 2>&1 || { tail -40 $(V3_HANDOFF_LOGS)/$(2).log; exit 1; }
endef

define v3r_handoff_sdc
	$(call v3r_handoff_session,flow/mode_sdc.tcl,$(1),SDC_FILE=$(V3_MODE_SDC_$(1)) SDC_OUT=$(V3_HANDOFF_DIR)/coreg_$(1).sdc)
	$(call v3r_handoff_session,flow/mode_sdc.tcl,$(1)_reread,SDC_FILE=$(V3_HANDOFF_DIR)/coreg_$(1).sdc)
endef

ifeq ($(HANDOFF_TYPICAL_NOTE),)
V3_HANDOFF_TYPICAL = $(call v3r_handoff_session,flow/typical_view.tcl,typical,HANDOFF_DIR=$(V3_HANDOFF_DIR) \
                        RC_RULES=$(HANDOFF_RC_RULES) SDC_FILE=$(V3_FINAL_DIR)/views.sdc)
else
V3_HANDOFF_TYPICAL = @echo "handoff: no typical view, since $(HANDOFF_TYPICAL_NOTE)"
endif

$(V3_HANDOFF_STAMP): $(V3_FINAL_STAMP) $(V3_GDS_STAMP) | $(LIB_STAMP)
	rm -rf $(V3_HANDOFF_DIR) $(V3_HANDOFF_LOGS)
	mkdir -p $(V3_HANDOFF_DIR) $(V3_HANDOFF_LOGS)
	$(V3_HANDOFF_TYPICAL)
	$(call v3r_handoff_sdc,func)
	$(call v3r_handoff_sdc,shift)
	$(call v3r_handoff_session,flow/scan_def.tcl,scan,SCAN_DEF=$(V3_HANDOFF_DIR)/coreg.scandef \
	  SCAN_REPORT=$(V3_HANDOFF_DIR)/coreg_scan_chains.txt SCAN_ORDER=$(V3_PNR_DIR)/scan_chains.txt)
	cat $(V3_HANDOFF_DIR)/coreg_scan_chains.txt
	HANDOFF_TITLE="coreg release $(V3_RELEASE) hand-off views" \
	  bash scripts/handoff.sh $(V3_FINAL_DIR) $(BUILD)/lib $(V3_HANDOFF_LOGS) $(V3_HANDOFF_DIR) "$(HANDOFF_TYPICAL_NOTE)"
	touch $@

.PHONY: v3-handoff v3-own-checks v3-equiv v3-probe
v3-handoff: $(V3_HANDOFF_STAMP)
handoff: $(V3_HANDOFF_STAMP)

# Our own checks on the release 3.0 layout, with the grade's RTL, release
# 1.1's tests and the grade's own scan chains, the EM charge at 100 MHz,
# and the SRAM address and mask pins against the macro's own 40 ps at the
# typical corner on sign-off's typical parasitics; for release 3.1 also the
# mean clock arrival that the release's whole sign-off reports, against
# $(V3_ARRIVAL_AIM) ns
v3-own-checks: $(V3_SRC_STAMP)
	status=0; \
	$(MAKE) --no-print-directory own-checks OWN_DIR=$(V3_DIR)/own_checks OWN_LAYOUT=$(V3_PNR_DIR) \
	    OWN_CHAINS=$(V3_PNR_DIR)/scan_chains.txt OWN_TESTS=$(V3_SRC)/tests RTL="$(V3_RTL)" \
	    OWN_SIGNOFF=$(BUILD)/signoff/$(V3_CONFIG) OWN_EM_LAYOUT=$(V3_CONFIG) OWN_EM_PERIOD=$(V3_PERIOD) || status=1; \
	$(V3_ENV) LIB_DIR=$(BUILD)/lib DESIGN_DB=$(V3_FINAL_DIR)/coreg.odb SDC_FILE=$(V3_FINAL_DIR)/views.sdc \
	    SLEW_SPEF=$(BUILD)/signoff/$(V3_CONFIG)/parasitics/tt_025C_1v80.spef SLEW_REPORT=$(V3_DIR)/own_checks/sram_pin_slew.txt \
	    $(PNR) scripts/sram_pin_slew.tcl > $(V3_DIR)/own_checks/sram_pin_slew.log 2>&1 || status=1; \
	grep '^SRAM pin slew' $(V3_DIR)/own_checks/sram_pin_slew.log || { tail -5 $(V3_DIR)/own_checks/sram_pin_slew.log; status=1; }; \
	if [ -n "$(V3_ARRIVAL_AIM)" ]; then \
	  python3 scripts/check_clock_arrival.py --report $(BUILD)/signoff/$(V3_CONFIG)/report.json \
	    --aim-ns $(V3_ARRIVAL_AIM) --gap-ns $(V3_ARRIVAL_GAP) > $(V3_DIR)/own_checks/clock_arrival.txt 2>&1 || status=1; \
	  cat $(V3_DIR)/own_checks/clock_arrival.txt; \
	fi; \
	exit $$status

# Proof of the grade's routed netlist against its RTL
V3_EQUIV_DIR := $(V3_DIR)/equiv

v3-equiv: $(V3_FINAL_STAMP) $(V3_SYNTH_STAMP)
	rm -rf $(V3_EQUIV_DIR)
	cd $(V3_SRC) && $(subst tools/,$(CURDIR)/tools/,$(EQUIV)) netlist=$(abspath $(V3_FINAL_DIR)/coreg.v) \
	    stages=$(abspath $(V3_SYNTH_DIR)/stages) lib=$(abspath $(BUILD)/lib) out=$(abspath $(V3_EQUIV_DIR)) \
	    hold=scan_en,scan_mode drop=scan_out

# The driver cut check on a copy of the routed DEF with one tree driver's
# rows put back to single cuts; the check must fail on it
v3-probe: $(V3_GATE_STAMP)
	bash tests/driver_cuts_layout.sh $(V3_FINAL_DIR)/coreg.def $(V3_PLAN) $(V3_DIR)/probe

# Pictures for the documents: the routed layout, the clock trees alone and
# the congestion on met3 and met4 at global route
V3_IMAGE_DIR := $(V3_DIR)/images

.PHONY: v3-images
v3-images: $(V3_FINAL_STAMP)
	@mkdir -p $(V3_IMAGE_DIR)
	QT_QPA_PLATFORM=offscreen PNR_DIR=$(V3_PNR_DIR) IMAGE_DEF=$(V3_FINAL_DIR)/coreg.def \
	  IMAGE_FILE=$(V3_IMAGE_DIR)/layout_$(V3_RELEASE).png openroad -no_splash -exit scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen PNR_DIR=$(V3_PNR_DIR) IMAGE_DEF=$(V3_FINAL_DIR)/coreg.def \
	  IMAGE_FILE=$(V3_IMAGE_DIR)/clock_tree_$(V3_RELEASE).png IMAGE_NAME="coreg release $(V3_RELEASE)" \
	  openroad -no_splash -exit scripts/clock_tree_image.tcl | grep -E '^(level|core_clk|cfg_clk)' \
	  | tee $(V3_IMAGE_DIR)/clock_tree_$(V3_RELEASE).txt
	python3 scripts/congestion_map.py --guides $(V3_PNR_DIR)/reports/route.guide --def $(V3_FINAL_DIR)/coreg.def \
	  --png $(V3_IMAGE_DIR)/congestion_$(V3_RELEASE).png --report $(V3_IMAGE_DIR)/congestion_$(V3_RELEASE).txt
v3-last-cuts: $(V3_LAST_STAMP)

# Early sign-off of the grade's placement, and the proof of its placed
# netlist against the grade's RTL, for CI. The scan flip-flops and chains
# are inert with scan_en and scan_mode held at 0, and scan_out, which the
# RTL ties low, is left out on both sides.
.PHONY: v3-early v3-equiv-place
v3-early: $(V3_PLACE_STAMP)
	signoff run signoff/$(V3_CONFIG).toml --early $(V3_PNR_DIR)/7_place.def --out $(V3_DIR)/signoff_early -j $(SIGNOFF_JOBS)

# Sign-off's lock, design and bench checks on the set's sources, for CI
.PHONY: v3-signoff-function
v3-signoff-function: $(V3_SRC_STAMP)
	signoff run signoff/$(V3_CONFIG).toml --only lock,design,bench --out $(V3_DIR)/signoff_ci -j $(SIGNOFF_JOBS)

v3-equiv-place: $(V3_PLACE_STAMP)
	rm -rf $(V3_DIR)/equiv_place
	cd $(V3_SRC) && $(subst tools/,$(CURDIR)/tools/,$(EQUIV)) netlist=$(abspath $(V3_PNR_DIR)/7_place.v) \
	    stages=$(abspath $(V3_SYNTH_DIR)/stages) lib=$(abspath $(BUILD)/lib) out=$(abspath $(V3_DIR)/equiv_place) \
	    hold=scan_en,scan_mode drop=scan_out

# Routed timing by unit, on sign-off's slow parasitics of the release run
.PHONY: v3-unit-report
v3-unit-report:
	$(call v3_session,layout3/unit_slack.tcl,unit_slack_routed,$(V3_FINAL_DIR)/coreg.odb,CORNERS=slow \
	  UNIT_SPEF=$(abspath $(BUILD)/signoff/$(V3_CONFIG)/parasitics/ss_100C_1v60.spef) REPORT_OUT=$(abspath $(V3_DIR)/routed_timing.txt))
	sed -n 1,30p $(V3_DIR)/routed_timing.txt

# Timing of the tile-start paths of releases 2.2 and 3.1, on sign-off's
# parasitics of the release run, slow corner then fast
.PHONY: v3-paths
v3-paths:
	$(call v3_session,mend/paths.tcl,paths_slow,$(V3_FINAL_DIR)/coreg.odb,CORNERS=slow TIMER_HOOKS=$(TIMER_HOOKS) \
	  PATHS_SPEF=$(abspath $(BUILD)/signoff/$(V3_CONFIG)/parasitics/ss_100C_1v60.spef) REPORT_OUT=$(abspath $(V3_DIR)/paths_slow.txt))
	$(call v3_session,mend/paths.tcl,paths_fast,$(V3_FINAL_DIR)/coreg.odb,CORNERS=fast TIMER_HOOKS=$(TIMER_HOOKS) \
	  PATHS_SPEF=$(abspath $(BUILD)/signoff/$(V3_CONFIG)/parasitics/ff_n40C_1v95.spef) REPORT_OUT=$(abspath $(V3_DIR)/paths_fast.txt))
	cat $(V3_DIR)/paths_slow.txt $(V3_DIR)/paths_fast.txt

# The SRAM pin slew check, seen to fail with its limit lowered to 30 ps
.PHONY: v3-slew-probe
v3-slew-probe: $(V3_FINAL_STAMP)
	@mkdir -p $(V3_DIR)/probe
	if $(V3_ENV) LIB_DIR=$(BUILD)/lib DESIGN_DB=$(V3_FINAL_DIR)/coreg.odb SDC_FILE=$(V3_FINAL_DIR)/views.sdc \
	    SLEW_SPEF=$(BUILD)/signoff/$(V3_CONFIG)/parasitics/tt_025C_1v80.spef SLEW_REPORT=$(V3_DIR)/probe/sram_pin_slew.txt \
	    SLEW_LIMIT=0.030 $(PNR) scripts/sram_pin_slew.tcl > $(V3_DIR)/probe/sram_pin_slew.log 2>&1; then \
	  echo "FAIL: the SRAM pin slew check passed with a 30 ps limit"; exit 1; \
	fi
	grep '^SRAM pin slew' $(V3_DIR)/probe/sram_pin_slew.log

# The calibration of the tree's estimate taken on release 3.0's own tree and
# routed gate, to compare with release 2.1's table that planned it
.PHONY: v3-calibration-check
v3-calibration-check: $(V3_CTS_STAMP) $(V3_GATE_STAMP)
	@mkdir -p $(V3_DIR)/calibration
	$(V3_TREE_ENV) DESIGN_DB=$(V3_PNR_DIR)/8_cts.odb PNR_DIR=$(V3_DIR)/calibration TREE_NETS=$(V3_DIR)/calibration/tree_nets.tsv \
	  $(PNR) layout21/tree_nets.tcl > $(V3_DIR)/calibration/tree_nets.log 2>&1 || { tail -20 $(V3_DIR)/calibration/tree_nets.log; exit 1; }
	python3 layout21/calibrate.py --tree $(V3_DIR)/calibration/tree_nets.tsv --nets $(V3_GATE_DIR)/nets.tsv \
	  --spef $(V3_GATE_DIR)/signoff/parasitics/ff_n40C_1v95.spef --spef $(V3_GATE_DIR)/signoff/parasitics/ss_100C_1v60.spef \
	  --out $(V3_DIR)/calibration/calibration.tsv
	cat $(V3_DIR)/calibration/calibration.tsv
