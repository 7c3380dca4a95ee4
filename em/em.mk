# Release 1.2, the electromigration fix on the routed release 1.1 database
#
# The stage reads release 1.1's final database as make rebuilds it and
# writes its own database, views and GDS under $(EM_PNR_DIR). The netlist,
# RTL and bench are release 1.1's.

EM_DIR := $(BUILD)/em
EM_PNR_DIR := $(EM_DIR)/pnr
EM_PNR_LOGS := $(EM_PNR_DIR)/logs
EM_FINAL_DIR := $(EM_PNR_DIR)/final
EM_PNR_ENV = PNR_DIR=$(EM_PNR_DIR) NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) LIB_DIR=$(PNR_LIB_DIR)

# $(call em_session,script,log name,database,more variables)
define em_session
	@mkdir -p $(EM_PNR_LOGS)
	$(EM_PNR_ENV) DESIGN_DB=$(3) $(4) $(PNR) $(1) > $(EM_PNR_LOGS)/$(2).log 2>&1 || { tail -40 $(EM_PNR_LOGS)/$(2).log; exit 1; }
endef

# Via4 cuts and met5 patches at the macro feeds
EM_LAYOUT_HASH := $(call hash,em/sram_feeds.tcl,$(ECO_FINAL_HASH))
EM_LAYOUT_STAMP := $(call stamp,$(EM_PNR_DIR),10_em-$(EM_LAYOUT_HASH),$(EM_PNR_DIR)/10_em.odb $(EM_PNR_DIR)/10_em.def)

$(EM_LAYOUT_STAMP): $(ECO_FINAL_STAMP)
	@rm -f $(EM_PNR_DIR)/.stamp-10_em-*
	$(call em_session,em/sram_feeds.tcl,10_em,$(ECO_FINAL_DIR)/coreg.odb)
	grep '^EM: ' $(EM_PNR_LOGS)/10_em.log
	touch $@

# Final views, one corner a session for the timing views
EM_FINAL_HASH := $(call hash,flow/final.tcl $(PNR_RC_RULES),$(EM_LAYOUT_HASH))
EM_FINAL_STAMP := $(call stamp,$(EM_PNR_DIR),11_final-$(EM_FINAL_HASH),\
                    $(foreach file,coreg.def coreg.odb coreg.v coreg.lef coreg.sdc coreg_slow.lib coreg_fast.lib,$(EM_FINAL_DIR)/$(file)))

$(EM_FINAL_STAMP): $(EM_LAYOUT_STAMP)
	@rm -f $(EM_PNR_DIR)/.stamp-11_final-*
	$(call em_session,flow/final.tcl,11_final,$(EM_PNR_DIR)/10_em.odb)
	grep -v '^set_driving_cell' $(PNR_SDC) > $(EM_FINAL_DIR)/views.sdc
	$(call em_session,flow/final.tcl,11_final_slow,$(EM_PNR_DIR)/10_em.odb,CORNERS=slow SDC_FILE=$(EM_FINAL_DIR)/views.sdc)
	$(call em_session,flow/final.tcl,11_final_fast,$(EM_PNR_DIR)/10_em.odb,CORNERS=fast SDC_FILE=$(EM_FINAL_DIR)/views.sdc)
	touch $@

# GDS merge
EM_GDS_HASH := $(call hash,$(PNR_GDS) $(PNR_STREAM),$(EM_FINAL_HASH))
EM_GDS_STAMP := $(call stamp,$(EM_PNR_DIR),12_gds-$(EM_GDS_HASH),$(EM_FINAL_DIR)/coreg.gds)

$(EM_GDS_STAMP): $(EM_FINAL_STAMP)
	@rm -f $(EM_PNR_DIR)/.stamp-12_gds-*
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --output $(EM_FINAL_DIR)/klayout.lyt \
	  --lef-files $(subst $(PNR_DIR)/,$(EM_PNR_DIR)/,$(PNR_LEFS)) \
	  --reference-dir $(EM_FINAL_DIR)
	klayout -zz -rd design_name=coreg \
	  -rd in_def=$(EM_FINAL_DIR)/coreg.def \
	  -rd in_files="$(PNR_GDS)" \
	  -rd seal_file="" \
	  -rd out_file=$(EM_FINAL_DIR)/coreg.gds \
	  -rd tech_file=$(EM_FINAL_DIR)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(EM_PNR_LOGS)/12_gds.log 2>&1 || { tail -20 $(EM_PNR_LOGS)/12_gds.log; exit 1; }
	touch $@

.PHONY: em-layout em-final em-handoff em-own-checks
em-layout: $(EM_LAYOUT_STAMP)
em-final: $(EM_FINAL_STAMP) $(EM_GDS_STAMP)

# Hand-off views of release 1.2
EM_HANDOFF_DIR := $(BUILD)/handoff_1.2
EM_HANDOFF_LOGS := $(BUILD)/handoff_1.2_logs
EM_HANDOFF_HASH := $(call hash,$(HANDOFF_INPUTS),$(EM_GDS_HASH) $(LIB_HASH) $(HANDOFF_LIB_KEY) $(HANDOFF_TYPICAL_NOTE))
EM_HANDOFF_STAMP := $(call stamp,$(EM_HANDOFF_DIR),$(EM_HANDOFF_HASH),$(addprefix $(EM_HANDOFF_DIR)/,$(HANDOFF_FILES)))

# $(call em_handoff_session,script,log name,more variables)
define em_handoff_session
	$(EM_PNR_ENV) DESIGN_DB=$(EM_FINAL_DIR)/coreg.odb $(3) $(PNR) $(1) > $(EM_HANDOFF_LOGS)/$(2).log 2>&1 || { tail -40 $(EM_HANDOFF_LOGS)/$(2).log; exit 1; }
endef

define em_handoff_sdc
	$(call em_handoff_session,flow/mode_sdc.tcl,$(1),SDC_FILE=constraints/coreg_$(1).sdc SDC_OUT=$(EM_HANDOFF_DIR)/coreg_$(1).sdc)
	$(call em_handoff_session,flow/mode_sdc.tcl,$(1)_reread,SDC_FILE=$(EM_HANDOFF_DIR)/coreg_$(1).sdc)
endef

ifeq ($(HANDOFF_TYPICAL_NOTE),)
EM_HANDOFF_TYPICAL = $(call em_handoff_session,flow/typical_view.tcl,typical,HANDOFF_DIR=$(EM_HANDOFF_DIR) \
                       RC_RULES=$(HANDOFF_RC_RULES) SDC_FILE=$(EM_FINAL_DIR)/views.sdc)
else
EM_HANDOFF_TYPICAL = @echo "handoff: no typical view, since $(HANDOFF_TYPICAL_NOTE)"
endif

$(EM_HANDOFF_STAMP): $(EM_FINAL_STAMP) $(EM_GDS_STAMP) | $(LIB_STAMP)
	rm -rf $(EM_HANDOFF_DIR) $(EM_HANDOFF_LOGS)
	mkdir -p $(EM_HANDOFF_DIR) $(EM_HANDOFF_LOGS)
	$(EM_HANDOFF_TYPICAL)
	$(call em_handoff_sdc,func)
	$(call em_handoff_sdc,shift)
	$(call em_handoff_session,flow/scan_def.tcl,scan,SCAN_DEF=$(EM_HANDOFF_DIR)/coreg.scandef \
	  SCAN_REPORT=$(EM_HANDOFF_DIR)/coreg_scan_chains.txt SCAN_ORDER=$(PNR_DIR)/scan_chains.txt)
	cat $(EM_HANDOFF_DIR)/coreg_scan_chains.txt
	HANDOFF_TITLE="coreg release 1.2 hand-off views" \
	  bash scripts/handoff.sh $(EM_FINAL_DIR) $(BUILD)/lib $(EM_HANDOFF_LOGS) $(EM_HANDOFF_DIR) "$(HANDOFF_TYPICAL_NOTE)"
	touch $@

em-handoff: $(EM_HANDOFF_STAMP)
handoff: $(EM_HANDOFF_STAMP)

# Our own checks on the release 1.2 layout, with release 1.1's RTL and
# tests and release 1.0's scan chains, which neither ECO changed
em-own-checks: $(ECO_SRC_STAMP)
	$(MAKE) --no-print-directory own-checks OWN_DIR=$(EM_DIR)/own_checks OWN_LAYOUT=$(EM_PNR_DIR) \
	    OWN_CHAINS=$(PNR_DIR)/scan_chains.txt OWN_TESTS=$(ECO_SRC)/tests RTL="$(ECO_RTL)" \
	    OWN_SIGNOFF=$(BUILD)/signoff/coreg_em OWN_EM_LAYOUT=coreg_em
