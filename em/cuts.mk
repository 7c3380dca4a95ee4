# Release 1.3, more cuts and wider wires on the nets over their EM limits
#
# The stage works on release 1.2's final database as make rebuilds it, at
# the elements that em/fix_list.tsv names, and writes its own database,
# views and GDS under $(CUTS_PNR_DIR). Netlist, RTL and bench are release
# 1.1's.

CUTS_DIR := $(BUILD)/cuts
CUTS_PNR_DIR := $(CUTS_DIR)/pnr
CUTS_PNR_LOGS := $(CUTS_PNR_DIR)/logs
CUTS_FINAL_DIR := $(CUTS_PNR_DIR)/final
CUTS_PNR_ENV = PNR_DIR=$(CUTS_PNR_DIR) NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) LIB_DIR=$(PNR_LIB_DIR)

# $(call cuts_session,script,log name,database,more variables)
define cuts_session
	@mkdir -p $(CUTS_PNR_LOGS)
	$(CUTS_PNR_ENV) DESIGN_DB=$(3) $(4) $(PNR) $(1) > $(CUTS_PNR_LOGS)/$(2).log 2>&1 || { tail -40 $(CUTS_PNR_LOGS)/$(2).log; exit 1; }
endef

# Cuts and wires
#
# The edits go into release 1.2's database, and the edited DEF read into a
# fresh database must give the same DEF, as a check on both.
CUTS_LAYOUT_HASH := $(call hash,em/net_fix.py em/fix_list.tsv em/apply_fix.tcl em/load_def.tcl,$(EM_FINAL_HASH))
CUTS_LAYOUT_STAMP := $(call stamp,$(CUTS_PNR_DIR),10_cuts-$(CUTS_LAYOUT_HASH),$(CUTS_PNR_DIR)/10_cuts.odb $(CUTS_PNR_DIR)/10_cuts.def)

$(CUTS_LAYOUT_STAMP): $(EM_FINAL_STAMP)
	@rm -f $(CUTS_PNR_DIR)/.stamp-10_cuts-*
	@mkdir -p $(CUTS_PNR_LOGS)
	python3 em/net_fix.py --tech-lef $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	  --cell-lef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	  --cell-lef $(KIT)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	  --def $(EM_FINAL_DIR)/coreg.def --targets em/fix_list.tsv \
	  --plan $(CUTS_PNR_DIR)/10_cuts_plan.txt --out $(CUTS_PNR_DIR)/10_cuts_edit.def \
	  > $(CUTS_PNR_LOGS)/10_cuts_edit.log 2>&1 || { tail -20 $(CUTS_PNR_LOGS)/10_cuts_edit.log; exit 1; }
	grep -E '^EM: (NOT|[0-9]+ elements)' $(CUTS_PNR_LOGS)/10_cuts_edit.log
	$(call cuts_session,em/apply_fix.tcl,10_cuts,$(EM_FINAL_DIR)/coreg.odb,FIX_PLAN=$(CUTS_PNR_DIR)/10_cuts_plan.txt \
	  DB_OUT=$(CUTS_PNR_DIR)/10_cuts.odb DEF_OUT=$(CUTS_PNR_DIR)/10_cuts.def)
	grep '^EM: ' $(CUTS_PNR_LOGS)/10_cuts.log
	$(call cuts_session,em/load_def.tcl,10_cuts_check,,VIEW_DIR=$(EM_PNR_DIR)/views DEF_IN=$(CUTS_PNR_DIR)/10_cuts_edit.def \
	  DB_OUT=$(CUTS_PNR_DIR)/10_cuts_check.odb DEF_OUT=$(CUTS_PNR_DIR)/10_cuts_check.def)
	cmp $(CUTS_PNR_DIR)/10_cuts.def $(CUTS_PNR_DIR)/10_cuts_check.def
	touch $@

# Final views, one corner a session for the timing views
CUTS_FINAL_HASH := $(call hash,flow/final.tcl $(PNR_RC_RULES),$(CUTS_LAYOUT_HASH))
CUTS_FINAL_STAMP := $(call stamp,$(CUTS_PNR_DIR),11_final-$(CUTS_FINAL_HASH),\
                      $(foreach file,coreg.def coreg.odb coreg.v coreg.lef coreg.sdc coreg_slow.lib coreg_fast.lib,$(CUTS_FINAL_DIR)/$(file)))

$(CUTS_FINAL_STAMP): $(CUTS_LAYOUT_STAMP)
	@rm -f $(CUTS_PNR_DIR)/.stamp-11_final-*
	$(call cuts_session,flow/final.tcl,11_final,$(CUTS_PNR_DIR)/10_cuts.odb)
	grep -v '^set_driving_cell' $(PNR_SDC) > $(CUTS_FINAL_DIR)/views.sdc
	$(call cuts_session,flow/final.tcl,11_final_slow,$(CUTS_PNR_DIR)/10_cuts.odb,CORNERS=slow SDC_FILE=$(CUTS_FINAL_DIR)/views.sdc)
	$(call cuts_session,flow/final.tcl,11_final_fast,$(CUTS_PNR_DIR)/10_cuts.odb,CORNERS=fast SDC_FILE=$(CUTS_FINAL_DIR)/views.sdc)
	touch $@

# GDS merge
CUTS_GDS_HASH := $(call hash,$(PNR_GDS) $(PNR_STREAM),$(CUTS_FINAL_HASH))
CUTS_GDS_STAMP := $(call stamp,$(CUTS_PNR_DIR),12_gds-$(CUTS_GDS_HASH),$(CUTS_FINAL_DIR)/coreg.gds)

$(CUTS_GDS_STAMP): $(CUTS_FINAL_STAMP)
	@rm -f $(CUTS_PNR_DIR)/.stamp-12_gds-*
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --output $(CUTS_FINAL_DIR)/klayout.lyt \
	  --lef-files $(subst $(PNR_DIR)/,$(CUTS_PNR_DIR)/,$(PNR_LEFS)) \
	  --reference-dir $(CUTS_FINAL_DIR)
	klayout -zz -rd design_name=coreg \
	  -rd in_def=$(CUTS_FINAL_DIR)/coreg.def \
	  -rd in_files="$(PNR_GDS)" \
	  -rd seal_file="" \
	  -rd out_file=$(CUTS_FINAL_DIR)/coreg.gds \
	  -rd tech_file=$(CUTS_FINAL_DIR)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(CUTS_PNR_LOGS)/12_gds.log 2>&1 || { tail -20 $(CUTS_PNR_LOGS)/12_gds.log; exit 1; }
	touch $@

.PHONY: cuts-layout cuts-final cuts-handoff cuts-own-checks
cuts-layout: $(CUTS_LAYOUT_STAMP)
cuts-final: $(CUTS_FINAL_STAMP) $(CUTS_GDS_STAMP)

# Hand-off views of release 1.3
CUTS_HANDOFF_DIR := $(BUILD)/handoff_1.3
CUTS_HANDOFF_LOGS := $(BUILD)/handoff_1.3_logs
CUTS_HANDOFF_HASH := $(call hash,$(HANDOFF_INPUTS),$(CUTS_GDS_HASH) $(LIB_HASH) $(HANDOFF_LIB_KEY) $(HANDOFF_TYPICAL_NOTE))
CUTS_HANDOFF_STAMP := $(call stamp,$(CUTS_HANDOFF_DIR),$(CUTS_HANDOFF_HASH),$(addprefix $(CUTS_HANDOFF_DIR)/,$(HANDOFF_FILES)))

# $(call cuts_handoff_session,script,log name,more variables)
define cuts_handoff_session
	$(CUTS_PNR_ENV) DESIGN_DB=$(CUTS_FINAL_DIR)/coreg.odb $(3) $(PNR) $(1) > $(CUTS_HANDOFF_LOGS)/$(2).log 2>&1 || { tail -40 $(CUTS_HANDOFF_LOGS)/$(2).log; exit 1; }
endef

define cuts_handoff_sdc
	$(call cuts_handoff_session,flow/mode_sdc.tcl,$(1),SDC_FILE=constraints/coreg_$(1).sdc SDC_OUT=$(CUTS_HANDOFF_DIR)/coreg_$(1).sdc)
	$(call cuts_handoff_session,flow/mode_sdc.tcl,$(1)_reread,SDC_FILE=$(CUTS_HANDOFF_DIR)/coreg_$(1).sdc)
endef

ifeq ($(HANDOFF_TYPICAL_NOTE),)
CUTS_HANDOFF_TYPICAL = $(call cuts_handoff_session,flow/typical_view.tcl,typical,HANDOFF_DIR=$(CUTS_HANDOFF_DIR) \
                         RC_RULES=$(HANDOFF_RC_RULES) SDC_FILE=$(CUTS_FINAL_DIR)/views.sdc)
else
CUTS_HANDOFF_TYPICAL = @echo "handoff: no typical view, since $(HANDOFF_TYPICAL_NOTE)"
endif

$(CUTS_HANDOFF_STAMP): $(CUTS_FINAL_STAMP) $(CUTS_GDS_STAMP) | $(LIB_STAMP)
	rm -rf $(CUTS_HANDOFF_DIR) $(CUTS_HANDOFF_LOGS)
	mkdir -p $(CUTS_HANDOFF_DIR) $(CUTS_HANDOFF_LOGS)
	$(CUTS_HANDOFF_TYPICAL)
	$(call cuts_handoff_sdc,func)
	$(call cuts_handoff_sdc,shift)
	$(call cuts_handoff_session,flow/scan_def.tcl,scan,SCAN_DEF=$(CUTS_HANDOFF_DIR)/coreg.scandef \
	  SCAN_REPORT=$(CUTS_HANDOFF_DIR)/coreg_scan_chains.txt SCAN_ORDER=$(PNR_DIR)/scan_chains.txt)
	cat $(CUTS_HANDOFF_DIR)/coreg_scan_chains.txt
	HANDOFF_TITLE="coreg release 1.3 hand-off views" \
	  bash scripts/handoff.sh $(CUTS_FINAL_DIR) $(BUILD)/lib $(CUTS_HANDOFF_LOGS) $(CUTS_HANDOFF_DIR) "$(HANDOFF_TYPICAL_NOTE)"
	touch $@

cuts-handoff: $(CUTS_HANDOFF_STAMP)
handoff: $(CUTS_HANDOFF_STAMP)

# Our own checks on the release 1.3 layout, with release 1.1's RTL and
# tests and release 1.0's scan chains, which no later release changed
cuts-own-checks: $(ECO_SRC_STAMP)
	$(MAKE) --no-print-directory own-checks OWN_DIR=$(CUTS_DIR)/own_checks OWN_LAYOUT=$(CUTS_PNR_DIR) \
	    OWN_CHAINS=$(PNR_DIR)/scan_chains.txt OWN_TESTS=$(ECO_SRC)/tests RTL="$(ECO_RTL)" \
	    OWN_SIGNOFF=$(BUILD)/signoff/coreg_cuts OWN_EM_LAYOUT=coreg_cuts
