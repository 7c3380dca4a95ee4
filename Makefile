# coreg build
#
# Every stage keeps a stamp named by a hash of its inputs' content, so a
# stage is redone when an input changes and never for a newer date alone.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := synth

# The kit and the flow's platform, where the environment does not give them
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

BUILD := build
KIT := $(PDK_ROOT)/sky130A/libs.ref
RTL := rtl/coreg_pkg.sv $(filter-out rtl/coreg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_FILES := $(sort $(wildcard tb/*.sv))
PERIOD_NS := 12.0

include tools/tools.mk
include scripts/own_checks.mk

# hash FILES[,WORDS]: 16 hex digits over the files' names and content and the words
hash = $(shell { sha256sum $(sort $(1)) 2>/dev/null; echo '$(2)'; } | sha256sum | cut -c1-16)

# stamp DIR,HASH,OUTPUTS: the stamp's path, dropped first if an output is missing
stamp = $(if $(strip $(foreach file,$(3),$(if $(wildcard $(file)),,missing))),$(shell rm -f $(1)/.stamp-$(2)))$(1)/.stamp-$(2)

.PHONY: lib synth bench equiv equiv-place test ci signoff signoff-design signoff-function signoff-early clean-stamps

# Qualified cell list
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
LIB_FILES := $(foreach corner,$(CORNERS),$(BUILD)/lib/sky130_fd_sc_hd__$(corner).lib)
LIB_INPUTS := scripts/make_cell_list.tcl $(wildcard $(KIT)/sky130_fd_sc_hd/lef/*.lef) \
              $(foreach corner,$(CORNERS),$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib)
LIB_HASH := $(call hash,$(LIB_INPUTS),$(CORNERS))
LIB_STAMP := $(call stamp,$(BUILD)/lib,$(LIB_HASH),$(LIB_FILES) $(BUILD)/lib/cells_qualified.txt)

lib: $(LIB_STAMP)

$(LIB_FILES): $(LIB_STAMP)
	touch -r $< $@

$(LIB_STAMP):
	rm -f $(BUILD)/lib/.stamp-*
	mkdir -p $(BUILD)/lib
	tclsh scripts/make_cell_list.tcl -corners "$(CORNERS)" $(BUILD)/lib | tee $(BUILD)/lib/summary.txt
	touch $@

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_SDC := constraints/coreg_func.sdc
SYNTH_INPUTS := $(RTL) $(SYNTH_SDC) tools/synth.tcl /opt/signoff/sdc.tcl scripts/check_cell_list.tcl
SYNTH_HASH := $(call hash,$(SYNTH_INPUTS),$(LIB_HASH) $(SYNTH_SDC))
SYNTH_STAMP := $(call stamp,$(SYNTH_DIR),$(SYNTH_HASH),$(SYNTH_DIR)/coreg.v)

synth: $(SYNTH_STAMP)

$(SYNTH_DIR)/coreg.v: $(SYNTH_STAMP) ;

$(SYNTH_STAMP): | $(LIB_STAMP)
	rm -f $(SYNTH_DIR)/.stamp-*
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) out=$(SYNTH_DIR) lib=$(BUILD)/lib sdc=$(SYNTH_SDC) >$(SYNTH_DIR)/synth.log 2>&1
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log
	tclsh scripts/check_cell_list.tcl -lists $(BUILD)/lib $(SYNTH_DIR)/coreg.v
	touch $@

# Layout stages
-include flow/flow.mk

# Release 1.0's views alone ("handoff" builds every release's)
.PHONY: pnr-handoff
pnr-handoff: $(HANDOFF_STAMP)

# Release 1.1, the ECO on the release 1.0 layout
include eco/eco.mk

# Release 1.2, the electromigration fix on the release 1.1 layout
include em/em.mk

# Release 1.3, more cuts and wider wires on the release 1.2 layout
include em/cuts.mk

# Release 2.0, release 1.1's netlist laid out again
include layout2/layout2.mk

# Release 2.1, release 2.0's placement with a shallow clock tree
include layout21/layout21.mk

# Sources of releases 2.2 and 3.1, with the tile-start mend
include mend/mend.mk

# Release 3.0, the 100 MHz grade on release 1.3's abstract, and releases 2.2
# and 3.1 by its flow
include layout3/layout3.mk

# Equivalence of a netlist with the RTL, by default the synthesized one
EQUIV_NETLIST ?= $(SYNTH_DIR)/coreg.v
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_DIR := $(BUILD)/equiv
EQUIV_KEY := $(if $(filter $(SYNTH_DIR)/coreg.v,$(EQUIV_NETLIST)),$(SYNTH_HASH),$(call hash,$(EQUIV_NETLIST)))
EQUIV_HASH := $(call hash,$(RTL) tools/equiv.sh,$(EQUIV_KEY) $(EQUIV_NETLIST))
EQUIV_STAMP := $(call stamp,$(EQUIV_DIR),$(EQUIV_HASH),)

equiv: $(EQUIV_STAMP)

$(EQUIV_STAMP): | $(if $(filter $(SYNTH_DIR)/coreg.v,$(EQUIV_NETLIST)),$(SYNTH_STAMP))
	rm -f $(EQUIV_DIR)/.stamp-*
	$(EQUIV) netlist=$(EQUIV_NETLIST) stages=$(EQUIV_STAGES) lib=$(BUILD)/lib out=$(EQUIV_DIR)
	touch $@

# Equivalence of the placed netlist, the last of the flow in CI. Its scan
# flip-flops and chains are inert with scan_en and scan_mode held at 0, and
# scan_out, which the RTL ties low, is left out on both sides.
EQUIV_PLACE_DIR := $(BUILD)/equiv_place
EQUIV_PLACE_HASH := $(call hash,$(RTL) tools/equiv.sh,$(PLACE_HASH) $(SYNTH_HASH))
EQUIV_PLACE_STAMP := $(call stamp,$(EQUIV_PLACE_DIR),$(EQUIV_PLACE_HASH),)

equiv-place: $(EQUIV_PLACE_STAMP)

$(EQUIV_PLACE_STAMP): $(PLACE_STAMP) | $(SYNTH_STAMP)
	rm -f $(EQUIV_PLACE_DIR)/.stamp-*
	$(EQUIV) netlist=$(PNR_DIR)/7_place.v stages=$(SYNTH_DIR)/stages lib=$(BUILD)/lib out=$(EQUIV_PLACE_DIR) \
	    hold=scan_en,scan_mode drop=scan_out
	touch $@

# Testbench in Verilator, as the sign-off runs it: one build, then every run
# of design.json with the clock period last. A run passes when its last line
# is BENCH PASS and nothing reports an error.
BENCH_DIR ?= $(BUILD)/bench
BENCH_DESIGN ?= design.json
BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                   -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
                   --x-initial unique --x-assign unique -j 4 -Irtl -Itb
BENCH_MODELS := $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
BENCH_HASH := $(call hash,$(RTL) $(BENCH_FILES) $(sort $(wildcard tests/cases/*/*.hex)) $(BENCH_DESIGN),$(BENCH_VERILATOR) $(PERIOD_NS))
BENCH_STAMP := $(call stamp,$(BENCH_DIR),$(BENCH_HASH),)

bench: $(BENCH_STAMP)

$(BENCH_STAMP):
	rm -rf $(BENCH_DIR)
	mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) --top-module coreg_tb --Mdir $(BENCH_DIR)/obj -o bench \
	    $(addprefix -v ,$(BENCH_MODELS)) $(RTL) $(BENCH_FILES) >$(BENCH_DIR)/build.log 2>&1
	failed=0; \
	while IFS= read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed 's/+//g; s/ /,/g'); \
	    log=$(BENCH_DIR)/run.$$name.log; \
	    $(BENCH_DIR)/obj/bench +verilator+seed+1 $$plusargs +period_ns=$(PERIOD_NS) >$$log 2>&1; \
	    last=$$(grep -v -E '^- |^FIGURE |^\s*$$' $$log | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' $$log; then \
	        echo "pass $$name"; \
	    else \
	        echo "FAIL $$name: $$last"; failed=$$((failed + 1)); \
	    fi; \
	done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(BENCH_DESIGN)); \
	test $$failed -eq 0
	touch $@

# Own tests of the scripts, the release 1.1 cfg_reset run on a register
# file that keeps a read response through a cfg reset, the driver cut
# check on small DEFs with a cut missing, and the clock arrival check on
# small reports
test: lib
	bash tests/cell_list.sh $(BUILD)/lib
	bash tests/cfg_reset_read.sh $(BUILD)
	bash tests/driver_cuts.sh
	bash tests/grade_equiv.sh
	bash tests/clock_arrival.sh

SIGNOFF_JOBS ?= 5

signoff-design:
	signoff run signoff/coreg.toml --only lock,design --out $(BUILD)/signoff_design

signoff-function:
	signoff run signoff/coreg.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci -j $(SIGNOFF_JOBS)

signoff-early: pnr-place
	signoff run signoff/coreg.toml --early $(PNR_DIR)/7_place.def --out $(BUILD)/signoff_early -j $(SIGNOFF_JOBS)

# The whole sign-off of releases 1.0 to 3.1, each followed by the
# project's own checks on its layout. The layouts are built one after the
# other in the background, each release's stages in turn, and a release's
# sign-off starts as soon as its layout and views are built and a slot is
# free. A sign-off holds 9 GB for its whole run and up to 14 GB at its
# peak, and a layout stage up to 10 GB, so two sign-offs run side by side
# on a 48 GB machine (three ran it out of memory). A sign-off that starts
# while layouts are still being built gets SIGNOFF_JOBS_BESIDE_LAYOUT jobs,
# so that it and the layout's 8 threads keep within the cores; later ones
# get SIGNOFF_JOBS. A layout's own checks run in its slot once its sign-off
# ends. Every step runs whatever the verdicts before it were, and the
# target fails if any fails.
SIGNOFF_RELEASES := coreg:own-checks:pnr-final+pnr-handoff \
                    coreg_eco:eco-own-checks:eco-final+eco-handoff \
                    coreg_em:em-own-checks:em-final+em-handoff \
                    coreg_cuts:cuts-own-checks:cuts-final+cuts-handoff \
                    coreg_v2:layout2-own-checks:layout2-final+layout2-gate+layout2-handoff \
                    coreg_v21:layout21-own-checks:layout21-final+layout21-gate+layout21-handoff \
                    coreg_100:v3-own-checks:v3-final+v3-gate+v3-handoff \
                    coreg_v22:v22-own-checks:v22-final+v22-gate+v22-handoff \
                    coreg_v31:v31-own-checks:v31-final+v31-gate+v31-handoff
SIGNOFF_SLOTS ?= 2
SIGNOFF_JOBS_BESIDE_LAYOUT ?= 3
SIGNOFF_RUN ?= signoff run
SIGNOFF_LOGS := $(BUILD)/signoff_logs

signoff: lib synth eco-synth eco-cone
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	{ for release in $(SIGNOFF_RELEASES); do \
	      config=$${release%%:*}; layouts=$${release##*:}; \
	      if [ -n "$(wildcard flow/flow.mk)" ] && ! $(MAKE) --no-print-directory $${layouts//+/ }; then \
	          touch $(SIGNOFF_LOGS)/$$config.layout-failed; \
	      else \
	          touch $(SIGNOFF_LOGS)/$$config.layout-built; \
	      fi; \
	  done; } & layout_chain=$$!; \
	pids=""; \
	for release in $(SIGNOFF_RELEASES); do \
	    config=$${release%%:*}; rest=$${release#*:}; target=$${rest%%:*}; \
	    while [ ! -e $(SIGNOFF_LOGS)/$$config.layout-built ] && [ ! -e $(SIGNOFF_LOGS)/$$config.layout-failed ]; do sleep 10; done; \
	    if [ -e $(SIGNOFF_LOGS)/$$config.layout-failed ]; then \
	        echo "signoff: the layout of $$config failed, so it has no sign-off" | tee $(SIGNOFF_LOGS)/$$config.log; status=1; continue; \
	    fi; \
	    while [ $$(echo $$pids | wc -w) -ge $(SIGNOFF_SLOTS) ]; do \
	        wait -n -p ended $$pids || status=1; pids=$$(echo " $$pids " | sed "s/ $$ended / /"); \
	    done; \
	    if kill -0 $$layout_chain 2>/dev/null; then jobs=$(SIGNOFF_JOBS_BESIDE_LAYOUT); else jobs=$(SIGNOFF_JOBS); fi; \
	    echo "signoff: $$config starts at $$(date +%T) with $$jobs jobs"; \
	    { $(SIGNOFF_RUN) signoff/$$config.toml -j $$jobs >$(SIGNOFF_LOGS)/$$config.log 2>&1; verdict=$$?; \
	      $(MAKE) --no-print-directory $$target >$(SIGNOFF_LOGS)/$$target.log 2>&1; checks=$$?; \
	      echo "signoff: $$config and $$target end at $$(date +%T), exit $$verdict and $$checks"; \
	      exit $$((verdict | checks)); } & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	wait $$layout_chain; \
	for release in $(SIGNOFF_RELEASES); do \
	    config=$${release%%:*}; rest=$${release#*:}; target=$${rest%%:*}; \
	    echo "== $$config"; grep -E '^(SIGNOFF|PASS|FAIL|N/A|OPEN|signoff:)' $(SIGNOFF_LOGS)/$$config.log | tail -n 40; \
	    echo "== $$target"; tail -n 12 $(SIGNOFF_LOGS)/$$target.log 2>/dev/null || echo "(not run)"; \
	done; \
	exit $$status

# Continuous integration
#
# The steps run in this order and CI stops at the first that fails. Each
# ends on a line with its result and time, which the CI script counts.
ci_step = @start=$$(date +%s); echo "ci: $(1)"; \
	if $(2); then echo "ci step passed: $(1), $$(($$(date +%s) - start)) s"; \
	else echo "ci step FAILED: $(1), $$(($$(date +%s) - start)) s"; exit 1; fi

ci:
	$(call ci_step,script tests,$(MAKE) --no-print-directory test)
	$(call ci_step,model tests,python3 -m pytest -q model/)
	$(call ci_step,bench coverage and mutants,$(MAKE) --no-print-directory signoff-function)
	$(call ci_step,release 1.1 lock design and bench,$(MAKE) --no-print-directory eco-signoff-function)
	$(call ci_step,synthesis,$(MAKE) --no-print-directory synth)
	$(call ci_step,layout to placement,$(MAKE) --no-print-directory pnr-place)
	$(call ci_step,equivalence of the placed netlist,$(MAKE) --no-print-directory equiv-place)
	$(call ci_step,early sign-off,$(MAKE) --no-print-directory signoff-early)
	$(call ci_step,floorplan and scan check,$(MAKE) --no-print-directory pnr-check)
	$(call ci_step,release 2.1 clock tree on release 2.0's placement and early sign-off,$(MAKE) --no-print-directory layout21-early)
	$(call ci_step,release 3.0 synthesis at 10 ns and layout to placement,$(MAKE) --no-print-directory v3-place)
	$(call ci_step,release 3.0 equivalence of the placed netlist,$(MAKE) --no-print-directory v3-equiv-place)
	$(call ci_step,release 3.0 early sign-off,$(MAKE) --no-print-directory v3-early)
	$(call ci_step,tile-start cases on releases 1.1 and 3.0 (must fail) and 2.2 and 3.1 (must pass),$(MAKE) --no-print-directory mend-cases)
	$(call ci_step,releases 2.2 and 3.1 lock design and bench,$(MAKE) --no-print-directory v22-signoff-function v31-signoff-function)

clean-stamps:
	rm -f $(BUILD)/*/.stamp-*
