# Layout stages of coreg, from the synthesized netlist to the hand-off views
#
# Each stage starts from the database of the one before and writes its own
# .odb and .def under $(PNR_DIR), so any stage can be run again alone.
# PNR, the place-and-route command line, comes from the tools' make include.
# A stage's stamp is named by a hash of its scripts and views and of the
# stage before it, so a stage reruns when one of these changes content, and
# every stage after it follows. Newer dates alone rerun nothing.

PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(SYNTH_DIR)/coreg.v
PNR_SDC ?= constraints/coreg_func.sdc
PNR_LIB_DIR ?= $(BUILD)/lib
PNR_LOG_DIR = $(PNR_DIR)/logs
PNR_ENV = PNR_DIR=$(PNR_DIR) NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) LIB_DIR=$(PNR_LIB_DIR)

# Netlist and cell views
#
# Built here, they count by their stamps' hashes, since they are rewritten
# in the same make run that reads them; given from elsewhere, by content.
PNR_LIBS := $(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(PNR_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib)
PNR_FROM_SYNTH := $(filter $(SYNTH_DIR)/coreg.v,$(PNR_NETLIST))
PNR_FROM_LIB := $(filter $(BUILD)/lib,$(PNR_LIB_DIR))
PNR_NETLIST_KEY := $(if $(PNR_FROM_SYNTH),$(SYNTH_HASH),$(call hash,$(PNR_NETLIST)))
PNR_LIB_KEY := $(if $(PNR_FROM_LIB),$(LIB_HASH),$(call hash,$(PNR_LIBS)))
PNR_BUILT := $(if $(PNR_FROM_SYNTH),$(SYNTH_STAMP)) $(if $(PNR_FROM_LIB),$(LIB_STAMP))

# Kit and platform views that every stage reads
PNR_KIT = $(PDK_ROOT)/sky130A/libs.ref
PNR_SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
PNR_VIEWS := $(PNR_KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
             $(PNR_KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
             $(PNR_KIT)/sky130_sram_macros/lef/$(PNR_SRAM).lef \
             $(PNR_KIT)/sky130_sram_macros/lib/$(PNR_SRAM)_TT_1p8V_25C.lib \
             $(PDK_ROOT)/sky130A/libs.tech/openlane/sky130_fd_sc_hd/tracks.info \
             $(FLOW_HOME)/platforms/sky130hd/setRC.tcl
PNR_RC_RULES := $(foreach corner,max min,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(corner).calibre)
PNR_BASE_HASH := $(call hash,flow/setup.tcl $(PNR_SDC) /opt/signoff/sdc.tcl $(PNR_VIEWS),\
                   $(PNR_NETLIST_KEY) $(PNR_LIB_KEY) $(PNR_ENV))

# $(call pnr_stamp,stage,hash,more outputs): the stage's stamp, dropped when an output is missing
pnr_stamp = $(call stamp,$(PNR_DIR),$(1)-$(2),$(PNR_DIR)/$(1).odb $(PNR_DIR)/$(1).def $(3))

# $(call pnr_stage,script,log name,database in,more variables)
define pnr_stage
	@mkdir -p $(PNR_LOG_DIR)
	@rm -f $(PNR_DIR)/.stamp-$(2)-*
	$(PNR_ENV) DESIGN_DB=$(3) $(4) $(PNR) $(1) > $(PNR_LOG_DIR)/$(2).log 2>&1 || { tail -40 $(PNR_LOG_DIR)/$(2).log; exit 1; }
	@grep -E '^\[(WARNING|ERROR)' $(PNR_LOG_DIR)/$(2).log | sort | uniq -c | sort -rn | head -20 || true
endef

# Floorplan to placement
FLOORPLAN_HASH := $(call hash,flow/floorplan.tcl,$(PNR_BASE_HASH))
FLOORPLAN_STAMP := $(call pnr_stamp,1_floorplan,$(FLOORPLAN_HASH))
PDN_HASH := $(call hash,flow/pdn.tcl,$(FLOORPLAN_HASH))
PDN_STAMP := $(call pnr_stamp,2_pdn,$(PDN_HASH))
PINS_HASH := $(call hash,flow/pins.tcl,$(PDN_HASH))
PINS_STAMP := $(call pnr_stamp,3_pins,$(PINS_HASH))
SCAN_SWAP_HASH := $(call hash,flow/scan_swap.tcl,$(PINS_HASH))
SCAN_SWAP_STAMP := $(call pnr_stamp,4_scan_swap,$(SCAN_SWAP_HASH))
GLOBAL_PLACE_HASH := $(call hash,flow/place.tcl,$(SCAN_SWAP_HASH) global)
GLOBAL_PLACE_STAMP := $(call pnr_stamp,5_global_place,$(GLOBAL_PLACE_HASH))
SCAN_STITCH_HASH := $(call hash,flow/scan_stitch.tcl,$(GLOBAL_PLACE_HASH))
SCAN_STITCH_STAMP := $(call pnr_stamp,6_scan_stitch,$(SCAN_STITCH_HASH),$(PNR_DIR)/scan_chains.txt)
PLACE_HASH := $(call hash,flow/place.tcl,$(SCAN_STITCH_HASH) detail)
PLACE_STAMP := $(call pnr_stamp,7_place,$(PLACE_HASH),$(PNR_DIR)/7_place.v)

$(FLOORPLAN_STAMP): $(PNR_BUILT)
	$(call pnr_stage,flow/floorplan.tcl,1_floorplan,)
	touch $@

$(PDN_STAMP): $(FLOORPLAN_STAMP)
	$(call pnr_stage,flow/pdn.tcl,2_pdn,$(PNR_DIR)/1_floorplan.odb)
	touch $@

$(PINS_STAMP): $(PDN_STAMP)
	$(call pnr_stage,flow/pins.tcl,3_pins,$(PNR_DIR)/2_pdn.odb)
	touch $@

$(SCAN_SWAP_STAMP): $(PINS_STAMP)
	$(call pnr_stage,flow/scan_swap.tcl,4_scan_swap,$(PNR_DIR)/3_pins.odb)
	touch $@

$(GLOBAL_PLACE_STAMP): $(SCAN_SWAP_STAMP)
	$(call pnr_stage,flow/place.tcl,5_global_place,$(PNR_DIR)/4_scan_swap.odb,PLACE_STEP=global)
	touch $@

$(SCAN_STITCH_STAMP): $(GLOBAL_PLACE_STAMP)
	$(call pnr_stage,flow/scan_stitch.tcl,6_scan_stitch,$(PNR_DIR)/5_global_place.odb)
	touch $@

$(PLACE_STAMP): $(SCAN_STITCH_STAMP)
	$(call pnr_stage,flow/place.tcl,7_place,$(PNR_DIR)/6_scan_stitch.odb,PLACE_STEP=detail)
	touch $@

# Clock tree and routing
CTS_HASH := $(call hash,flow/cts.tcl,$(PLACE_HASH))
CTS_STAMP := $(call pnr_stamp,8_cts,$(CTS_HASH))
ROUTE_HASH := $(call hash,flow/route.tcl,$(CTS_HASH))
ROUTE_STAMP := $(call pnr_stamp,9_route,$(ROUTE_HASH))

$(CTS_STAMP): $(PLACE_STAMP)
	$(call pnr_stage,flow/cts.tcl,8_cts,$(PNR_DIR)/7_place.odb)
	touch $@

$(ROUTE_STAMP): $(CTS_STAMP)
	$(call pnr_stage,flow/route.tcl,9_route,$(PNR_DIR)/8_cts.odb)
	touch $@

# The ECO round runs on the routed database; ECO_EDITS names its edits
ECO_HASH := $(call hash,flow/eco.tcl $(ECO_EDITS) $(PNR_RC_RULES),$(ROUTE_HASH) $(ECO_EDITS))
ECO_STAMP := $(call pnr_stamp,10_eco,$(ECO_HASH))

$(ECO_STAMP): $(ROUTE_STAMP)
	$(call pnr_stage,flow/eco.tcl,10_eco,$(PNR_DIR)/9_route.odb,ECO_EDITS=$(ECO_EDITS))
	touch $@

# Hand-off views from the ECO's database, which every run goes through, so
# that the same files always give the same layout
PNR_FINAL_DB = $(PNR_DIR)/10_eco.odb
PNR_FINAL_FROM := $(ECO_HASH) $(ECO_STAMP)
PNR_FINAL_DIR = $(PNR_DIR)/final
FINAL_HASH := $(call hash,flow/final.tcl $(PNR_RC_RULES),$(firstword $(PNR_FINAL_FROM)))
FINAL_STAMP := $(call stamp,$(PNR_DIR),11_final-$(FINAL_HASH),\
                 $(foreach file,coreg.def coreg.odb coreg.v coreg.lef coreg.sdc coreg_slow.lib coreg_fast.lib,$(PNR_FINAL_DIR)/$(file)))

$(FINAL_STAMP): $(lastword $(PNR_FINAL_FROM))
	$(call pnr_stage,flow/final.tcl,11_final,$(PNR_FINAL_DB))
	grep -v '^set_driving_cell' $(PNR_SDC) > $(PNR_FINAL_DIR)/views.sdc
	$(call pnr_stage,flow/final.tcl,11_final_slow,$(PNR_FINAL_DB),CORNERS=slow SDC_FILE=$(PNR_FINAL_DIR)/views.sdc)
	$(call pnr_stage,flow/final.tcl,11_final_fast,$(PNR_FINAL_DB),CORNERS=fast SDC_FILE=$(PNR_FINAL_DIR)/views.sdc)
	touch $@

# GDS merge of the cells and SRAMs into the routed DEF, by KLayout with
# the flow's own stream script and technology
PNR_LEFS = $(PNR_KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
           $(PNR_KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
           $(PNR_DIR)/views/$(PNR_SRAM).lef
PNR_GDS = $(PNR_KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
          $(PNR_KIT)/sky130_sram_macros/gds/$(PNR_SRAM).gds
PNR_STREAM = $(FLOW_HOME)/util/generate_klayout_tech.py $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
             $(FLOW_HOME)/util/def2stream.py
GDS_HASH := $(call hash,$(PNR_GDS) $(PNR_STREAM),$(FINAL_HASH))
GDS_STAMP := $(call stamp,$(PNR_DIR),12_gds-$(GDS_HASH),$(PNR_FINAL_DIR)/coreg.gds)

$(GDS_STAMP): $(FINAL_STAMP)
	@rm -f $(PNR_DIR)/.stamp-12_gds-*
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --output $(PNR_FINAL_DIR)/klayout.lyt \
	  --lef-files $(PNR_LEFS) \
	  --reference-dir $(PNR_FINAL_DIR)
	klayout -zz -rd design_name=coreg \
	  -rd in_def=$(PNR_FINAL_DIR)/coreg.def \
	  -rd in_files="$(PNR_GDS)" \
	  -rd seal_file="" \
	  -rd out_file=$(PNR_FINAL_DIR)/coreg.gds \
	  -rd tech_file=$(PNR_FINAL_DIR)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PNR_LOG_DIR)/12_gds.log 2>&1 || { tail -20 $(PNR_LOG_DIR)/12_gds.log; exit 1; }
	touch $@

# Stage outputs come from their stamps
PNR_OUTPUTS := 1_floorplan:$(FLOORPLAN_STAMP) 2_pdn:$(PDN_STAMP) 3_pins:$(PINS_STAMP) \
               4_scan_swap:$(SCAN_SWAP_STAMP) 5_global_place:$(GLOBAL_PLACE_STAMP) \
               6_scan_stitch:$(SCAN_STITCH_STAMP) 7_place:$(PLACE_STAMP) 8_cts:$(CTS_STAMP) \
               9_route:$(ROUTE_STAMP) 10_eco:$(ECO_STAMP)
$(foreach output,$(PNR_OUTPUTS),\
  $(eval $(PNR_DIR)/$(word 1,$(subst :, ,$(output))).odb $(PNR_DIR)/$(word 1,$(subst :, ,$(output))).def: \
    $(word 2,$(subst :, ,$(output))) ;))
$(PNR_DIR)/7_place.v: $(PLACE_STAMP) ;
$(PNR_FINAL_DIR)/coreg.def $(PNR_FINAL_DIR)/coreg.v: $(FINAL_STAMP) ;
$(PNR_FINAL_DIR)/coreg.gds: $(GDS_STAMP) ;

.PHONY: pnr-floorplan pnr-place pnr-cts pnr-route pnr-eco pnr-final pnr-check pnr-image
pnr-floorplan: $(SCAN_SWAP_STAMP)
pnr-place: $(PLACE_STAMP)
pnr-cts: $(CTS_STAMP)
pnr-route: $(ROUTE_STAMP)
pnr-eco: $(ECO_STAMP)
pnr-final: $(FINAL_STAMP) $(GDS_STAMP)

# Floorplan and scan targets on the placed design
PNR_CHECK_DEF ?= $(PNR_DIR)/7_place.def
pnr-check: $(PNR_CHECK_DEF)
	$(PNR_ENV) CHECK_DEF=$(PNR_CHECK_DEF) $(PNR) scripts/check_floorplan.tcl

# A small picture of the layout, from the DEF, for the README
PNR_IMAGE_DEF ?= $(PNR_DIR)/7_place.def
pnr-image: $(PNR_IMAGE_DEF)
	QT_QPA_PLATFORM=offscreen PNR_DIR=$(PNR_DIR) IMAGE_DEF=$(PNR_IMAGE_DEF) \
	  openroad -no_splash -exit scripts/layout_image.tcl

# Hand-off folder
#
# The final stage's views are copied, and the rest are written from its
# database: the typical view, each mode's constraints resolved, and the scan
# chains as traced. Nothing under $(PNR_DIR) is written.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LOG_DIR := $(BUILD)/handoff_logs
HANDOFF_RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
HANDOFF_TYPICAL_LIB := $(PNR_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
HANDOFF_TYPICAL_NOTE := $(if $(wildcard $(HANDOFF_RC_RULES)),,the kit has no nominal RC rules $(HANDOFF_RC_RULES))
HANDOFF_INPUTS := flow/typical_view.tcl flow/mode_sdc.tcl flow/scan_def.tcl scripts/handoff.sh \
                  constraints/coreg_func.sdc constraints/coreg_shift.sdc /opt/signoff/sdc.tcl $(wildcard $(HANDOFF_RC_RULES))
HANDOFF_LIB_KEY := $(if $(PNR_FROM_LIB),$(LIB_HASH),$(call hash,$(HANDOFF_TYPICAL_LIB)))
HANDOFF_HASH := $(call hash,$(HANDOFF_INPUTS),$(GDS_HASH) $(LIB_HASH) $(HANDOFF_LIB_KEY) $(HANDOFF_TYPICAL_NOTE))
HANDOFF_FILES := coreg.gds coreg.lef coreg.def coreg.odb coreg.v coreg_power.v \
                 coreg_ss_100C_1v60.lib coreg_ff_n40C_1v95.lib coreg_max.spef coreg_min.spef \
                 $(if $(HANDOFF_TYPICAL_NOTE),,coreg_tt_025C_1v80.lib coreg_nom.spef) \
                 coreg_func.sdc coreg_shift.sdc coreg.scandef coreg_scan_chains.txt \
                 cells_qualified.txt cells_clock_tree.txt cells_removed.txt cells_summary.txt make_cell_list.tcl \
                 manifest.txt
HANDOFF_STAMP := $(call stamp,$(HANDOFF_DIR),$(HANDOFF_HASH),$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)))

# $(call handoff_session,script,log name,more variables)
define handoff_session
	$(PNR_ENV) DESIGN_DB=$(PNR_FINAL_DB) $(3) $(PNR) $(1) > $(HANDOFF_LOG_DIR)/$(2).log 2>&1 || { tail -40 $(HANDOFF_LOG_DIR)/$(2).log; exit 1; }
endef

# A mode's constraints are written resolved, then read back alone
define handoff_sdc
	$(call handoff_session,flow/mode_sdc.tcl,$(1),SDC_FILE=constraints/coreg_$(1).sdc SDC_OUT=$(HANDOFF_DIR)/coreg_$(1).sdc)
	$(call handoff_session,flow/mode_sdc.tcl,$(1)_reread,SDC_FILE=$(HANDOFF_DIR)/coreg_$(1).sdc)
endef

ifeq ($(HANDOFF_TYPICAL_NOTE),)
HANDOFF_TYPICAL = $(call handoff_session,flow/typical_view.tcl,typical,HANDOFF_DIR=$(HANDOFF_DIR) \
                    RC_RULES=$(HANDOFF_RC_RULES) SDC_FILE=$(PNR_FINAL_DIR)/views.sdc)
else
HANDOFF_TYPICAL = @echo "handoff: no typical view, since $(HANDOFF_TYPICAL_NOTE)"
endif

$(HANDOFF_STAMP): $(FINAL_STAMP) $(GDS_STAMP) | $(LIB_STAMP)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOG_DIR)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOG_DIR)
	$(HANDOFF_TYPICAL)
	$(call handoff_sdc,func)
	$(call handoff_sdc,shift)
	$(call handoff_session,flow/scan_def.tcl,scan,SCAN_DEF=$(HANDOFF_DIR)/coreg.scandef \
	  SCAN_REPORT=$(HANDOFF_DIR)/coreg_scan_chains.txt SCAN_ORDER=$(PNR_DIR)/scan_chains.txt)
	cat $(HANDOFF_DIR)/coreg_scan_chains.txt
	bash scripts/handoff.sh $(PNR_FINAL_DIR) $(BUILD)/lib $(HANDOFF_LOG_DIR) $(HANDOFF_DIR) "$(HANDOFF_TYPICAL_NOTE)"
	touch $@

.PHONY: handoff
handoff: $(HANDOFF_STAMP)
