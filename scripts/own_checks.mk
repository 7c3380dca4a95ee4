# Our own checks of the final layout and the RTL, for what the sign-off
# does not measure. Each writes a line to $(OWN_DIR)/summary.txt, and a
# check that cannot run fails.

OWN_DIR ?= $(BUILD)/own_checks
OWN_TESTS ?= tests
OWN_LAYOUT ?= $(or $(PNR_DIR),$(BUILD)/pnr)
OWN_NETLIST ?= $(OWN_LAYOUT)/final/coreg.v
OWN_DEF ?= $(OWN_LAYOUT)/final/coreg.def
OWN_CHAINS ?= $(OWN_LAYOUT)/scan_chains.txt
OWN_LEFS ?= $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(KIT)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
OWN_SRAM_MODEL := tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv
OWN_THREADS ?= 4
OWN_SIGNOFF ?= $(BUILD)/signoff/coreg
OWN_EM_LAYOUT ?= coreg
OWN_EM_PERIOD ?= 12.0
OWN_RUN = SIM="$(SIM_RUN)" bash scripts/own_check.sh $(OWN_DIR)/results

OWN_CHECKS := scan_shift reset_x hold_share cell_list latency floorplan em
OWN_LIMIT_scan_shift := every bit out after exactly the chain's length
OWN_LIMIT_reset_x := no X on 11 control outputs
OWN_LIMIT_hold_share := 8% of cell area at most
OWN_LIMIT_cell_list := qualified cells only
OWN_LIMIT_latency := 12 cycles at most
OWN_LIMIT_floorplan := every floorplan and scan target
OWN_LIMIT_em := every wire and via within its limit at 100 C

.PHONY: own-checks own-tests own-tests-layout $(addprefix own-check-,$(OWN_CHECKS))

own-checks:
	@rm -rf $(OWN_DIR)/results
	@mkdir -p $(OWN_DIR)
	@$(MAKE) --no-print-directory -k $(addprefix own-check-,$(OWN_CHECKS)) || true
	@{ $(foreach name,$(OWN_CHECKS),cat $(OWN_DIR)/results/$(name).result 2>/dev/null \
	    || echo "$(name) | did not run | $(OWN_LIMIT_$(name)) | FAIL";) } >$(OWN_DIR)/summary.txt
	@echo
	@cat $(OWN_DIR)/summary.txt
	@! grep -q ' | FAIL$$' $(OWN_DIR)/summary.txt

# Scan shift and reset X on the routed netlist
own-check-scan_shift:
	@$(OWN_RUN) scan_shift "$(OWN_LIMIT_scan_shift)" \
	    bash scripts/check_scan_shift.sh $(OWN_NETLIST) $(OWN_CHAINS) $(OWN_DIR)/scan_shift

own-check-reset_x:
	@$(OWN_RUN) reset_x "$(OWN_LIMIT_reset_x)" \
	    bash scripts/run_bench.sh $(OWN_DIR)/reset_x/sim.log top=reset_x_tb cells=yes \
	    $(OWN_SRAM_MODEL) $(OWN_NETLIST) $(OWN_TESTS)/reset_x_tb.sv

# Hold buffers and cells of the routed design
own-check-hold_share:
	@$(OWN_RUN) hold_share "$(OWN_LIMIT_hold_share)" \
	    tclsh scripts/check_hold_share.tcl -limit 8 $(addprefix -lef ,$(OWN_LEFS)) $(OWN_DEF)

own-check-cell_list: lib
	@$(OWN_RUN) cell_list "$(OWN_LIMIT_cell_list)" \
	    tclsh scripts/check_cell_list.tcl -lists $(BUILD)/lib $(OWN_NETLIST)

# Line-buffer read to m_axis on the RTL
own-check-latency:
	@$(OWN_RUN) latency "$(OWN_LIMIT_latency)" \
	    bash scripts/run_bench.sh $(OWN_DIR)/latency/sim.log top=latency_tb cells=yes \
	    $(RTL) $(OWN_SRAM_MODEL) $(OWN_TESTS)/latency_tb.sv +limit=12

# Floorplan targets on the routed DEF, without rebuilding it
own-check-floorplan: PNR_THREADS = $(OWN_THREADS)
own-check-floorplan:
	@$(OWN_RUN) floorplan "$(OWN_LIMIT_floorplan)" \
	    env $(PNR_ENV) PNR_DIR=$(OWN_LAYOUT) CHECK_DEF=$(OWN_DEF) $(PNR) scripts/check_floorplan.tcl

# Electromigration, from sign-off's supply currents, activity and
# parasitics of the same layout, with the fast corner's driver transitions
own-check-em: PNR_THREADS = $(OWN_THREADS)
own-check-em:
	@$(OWN_RUN) em "$(OWN_LIMIT_em)" bash -c '\
	    set -e; mkdir -p $(OWN_DIR)/em; \
	    env $(PNR_ENV) PNR_DIR=$(OWN_DIR)/em CORNERS=fast DESIGN_DB=$(OWN_LAYOUT)/final/coreg.odb \
	        EM_SPEF=$(OWN_SIGNOFF)/parasitics/ff_n40C_1v95.spef EM_NETS=$(OWN_DIR)/em/nets.tsv EM_PINS=$(OWN_DIR)/em/pins.tsv \
	        $(PNR) scripts/em_nets.tcl >$(OWN_DIR)/em/nets.log 2>&1 || { tail -20 $(OWN_DIR)/em/nets.log; exit 1; }; \
	    python3 scripts/check_em.py --tech-lef $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	        --macro-lef $(KIT)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	        --cell-lef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	        --liberty $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	        --def $(OWN_DEF) --signoff $(OWN_SIGNOFF) --nets $(OWN_DIR)/em/nets.tsv --pins $(OWN_DIR)/em/pins.tsv \
	        --spef $(OWN_SIGNOFF)/parasitics/ff_n40C_1v95.spef --spef $(OWN_SIGNOFF)/parasitics/ss_100C_1v60.spef \
	        --supply VDD --supply VSS $(if $(wildcard signoff/pending),--pending signoff/pending) --layout $(OWN_EM_LAYOUT) --period-ns $(OWN_EM_PERIOD) \
	        --report $(OWN_DIR)/em/report.txt --detail $(OWN_DIR)/em/detail.tsv'

# Each check against good and bad inputs: small stand-ins here, the
# routed layout below
test: own-tests

own-tests:
	@status=0; \
	for script in scan_shift reset_x hold_share latency own_check em_check; do \
	    SIM="$(SIM_RUN)" bash tests/$$script.sh || status=1; \
	done; \
	exit $$status

own-tests-layout: PNR_THREADS = $(OWN_THREADS)
own-tests-layout:
	@status=0; \
	SIM="$(SIM_RUN)" bash tests/scan_shift.sh $(OWN_NETLIST) $(OWN_CHAINS) || status=1; \
	env $(PNR_ENV) PNR_DIR=$(OWN_LAYOUT) PNR="$(PNR)" bash tests/floorplan_check.sh $(OWN_DEF) || status=1; \
	env PNR="$(PNR)" bash tests/scan_def.sh $(OWN_LAYOUT)/10_eco.odb $(OWN_CHAINS) || status=1; \
	exit $$status
