# Layout stages of coreg, from the synthesized netlist to the hand-off views
#
# Each stage starts from the database of the one before and writes its own
# .odb and .def under $(PNR_DIR), so any stage can be run again alone.
# PNR, the place-and-route command line, comes from the tools' make include.

PNR_DIR ?= build/pnr
PNR_NETLIST ?= build/synth/coreg.v
PNR_SDC ?= constraints/coreg_func.sdc
PNR_LIB_DIR ?= build/lib
PNR_LOG_DIR = $(PNR_DIR)/logs
PNR_ENV = PNR_DIR=$(PNR_DIR) NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) LIB_DIR=$(PNR_LIB_DIR)
PNR_SETUP = flow/setup.tcl $(PNR_SDC) $(PNR_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib

# $(call pnr_stage,script,log name,database in,more variables)
define pnr_stage
	@mkdir -p $(PNR_LOG_DIR)
	$(PNR_ENV) DESIGN_DB=$(3) $(4) $(PNR) $(1) > $(PNR_LOG_DIR)/$(2).log 2>&1 || { tail -40 $(PNR_LOG_DIR)/$(2).log; exit 1; }
	@grep -E '^\[(WARNING|ERROR)' $(PNR_LOG_DIR)/$(2).log | sort | uniq -c | sort -rn | head -20 || true
endef

$(PNR_DIR)/1_floorplan.odb: $(PNR_NETLIST) flow/floorplan.tcl $(PNR_SETUP)
	$(call pnr_stage,flow/floorplan.tcl,1_floorplan,)

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/1_floorplan.odb flow/pdn.tcl
	$(call pnr_stage,flow/pdn.tcl,2_pdn,$<)

$(PNR_DIR)/3_pins.odb: $(PNR_DIR)/2_pdn.odb flow/pins.tcl
	$(call pnr_stage,flow/pins.tcl,3_pins,$<)

$(PNR_DIR)/4_scan_swap.odb: $(PNR_DIR)/3_pins.odb flow/scan_swap.tcl
	$(call pnr_stage,flow/scan_swap.tcl,4_scan_swap,$<)

$(PNR_DIR)/5_global_place.odb: $(PNR_DIR)/4_scan_swap.odb flow/place.tcl
	$(call pnr_stage,flow/place.tcl,5_global_place,$<,PLACE_STEP=global)

$(PNR_DIR)/6_scan_stitch.odb: $(PNR_DIR)/5_global_place.odb flow/scan_stitch.tcl
	$(call pnr_stage,flow/scan_stitch.tcl,6_scan_stitch,$<)

$(PNR_DIR)/7_place.odb: $(PNR_DIR)/6_scan_stitch.odb flow/place.tcl
	$(call pnr_stage,flow/place.tcl,7_place,$<,PLACE_STEP=detail)

$(PNR_DIR)/8_cts.odb: $(PNR_DIR)/7_place.odb flow/cts.tcl
	$(call pnr_stage,flow/cts.tcl,8_cts,$<)

$(PNR_DIR)/9_route.odb: $(PNR_DIR)/8_cts.odb flow/route.tcl
	$(call pnr_stage,flow/route.tcl,9_route,$<)

# The ECO round runs on the routed database; ECO_EDITS names its edits
$(PNR_DIR)/10_eco.odb: $(PNR_DIR)/9_route.odb flow/eco.tcl $(ECO_EDITS)
	$(call pnr_stage,flow/eco.tcl,10_eco,$<,ECO_EDITS=$(ECO_EDITS))

# Hand-off views from the last database, the ECO's where one was run
PNR_FINAL_DB = $(if $(wildcard $(PNR_DIR)/10_eco.odb),$(PNR_DIR)/10_eco.odb,$(PNR_DIR)/9_route.odb)
PNR_FINAL_DIR = $(PNR_DIR)/final

$(PNR_FINAL_DIR)/coreg.def: $(PNR_FINAL_DB) flow/final.tcl
	$(call pnr_stage,flow/final.tcl,11_final,$<)
	grep -v '^set_driving_cell' $(PNR_SDC) > $(PNR_FINAL_DIR)/views.sdc
	$(call pnr_stage,flow/final.tcl,11_final_slow,$<,CORNERS=slow SDC_FILE=$(PNR_FINAL_DIR)/views.sdc)
	$(call pnr_stage,flow/final.tcl,11_final_fast,$<,CORNERS=fast SDC_FILE=$(PNR_FINAL_DIR)/views.sdc)

# GDS merge of the cells and SRAMs into the routed DEF, by KLayout with
# the flow's own stream script and technology
PNR_KIT = $(PDK_ROOT)/sky130A/libs.ref
PNR_LEFS = $(PNR_KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
           $(PNR_KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
           $(PNR_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
PNR_GDS = $(PNR_KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
          $(PNR_KIT)/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

$(PNR_FINAL_DIR)/coreg.gds: $(PNR_FINAL_DIR)/coreg.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --output $(PNR_FINAL_DIR)/klayout.lyt \
	  --lef-files $(PNR_LEFS) \
	  --reference-dir $(PNR_FINAL_DIR)
	klayout -zz -rd design_name=coreg \
	  -rd in_def=$(PNR_FINAL_DIR)/coreg.def \
	  -rd in_files="$(PNR_GDS)" \
	  -rd seal_file="" \
	  -rd out_file=$@ \
	  -rd tech_file=$(PNR_FINAL_DIR)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PNR_LOG_DIR)/12_gds.log 2>&1 || { tail -20 $(PNR_LOG_DIR)/12_gds.log; exit 1; }

.PHONY: pnr-floorplan pnr-place pnr-cts pnr-route pnr-eco pnr-final pnr-check pnr-image
pnr-floorplan: $(PNR_DIR)/4_scan_swap.odb
pnr-place: $(PNR_DIR)/7_place.odb
pnr-cts: $(PNR_DIR)/8_cts.odb
pnr-route: $(PNR_DIR)/9_route.odb
pnr-eco: $(PNR_DIR)/10_eco.odb
pnr-final: $(PNR_FINAL_DIR)/coreg.def $(PNR_FINAL_DIR)/coreg.gds

# Floorplan and scan targets on the placed design
PNR_CHECK_DEF ?= $(PNR_DIR)/7_place.def
pnr-check: $(PNR_CHECK_DEF)
	$(PNR_ENV) CHECK_DEF=$(PNR_CHECK_DEF) $(PNR) scripts/check_floorplan.tcl

# A small picture of the layout, from the DEF, for the README
PNR_IMAGE_DEF ?= $(PNR_DIR)/7_place.def
pnr-image: $(PNR_IMAGE_DEF)
	QT_QPA_PLATFORM=offscreen PNR_DIR=$(PNR_DIR) IMAGE_DEF=$(PNR_IMAGE_DEF) \
	  openroad -no_splash -exit scripts/layout_image.tcl
