# Release 1.1, a functional ECO on the routed release 1.0 database
#
# The release's sources, scripts and layout stay as they are. The patches
# in eco/ are applied to a copy of the sources under $(ECO_DIR)/src, which
# is synthesized with the release's script for the reference netlist and
# the changed cone. The layout change itself is eco/readonly_write.tcl,
# run on the release's final database.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(RTL) $(BENCH_FILES) $(sort $(wildcard tests/*.sv)) model/coreg_model.py design.json
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_BENCH_FILES := $(addprefix $(ECO_SRC)/,$(BENCH_FILES))

.PHONY: eco-src eco-synth eco-cone eco-bench

# Patched sources
#
# design.json of the copy names the copied files from the project's root,
# so that sign-off of the ECO reads the patched RTL and bench. The bench's
# case data stay in tests/cases, which the change does not touch.
ECO_SRC_HASH := $(call hash,$(ECO_COPIED) $(ECO_PATCHES))
ECO_SRC_STAMP := $(call stamp,$(ECO_SRC),$(ECO_SRC_HASH),$(ECO_RTL) $(ECO_SRC)/design.json)

eco-src: $(ECO_SRC_STAMP)

$(ECO_SRC_STAMP):
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -s -N --no-backup-if-mismatch -d $(ECO_SRC) <$$patch || exit 1; \
	done
	python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); \
	    moved = lambda name: sys.argv[2] + "/" + name if name.split("/")[0] in ("rtl", "tb", "model") else name; \
	    design["files"] = [moved(name) for name in design["files"]]; \
	    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]; \
	    design["model"] = moved(design["model"]); \
	    json.dump(design, open(sys.argv[1], "w"), indent=2)' $(ECO_SRC)/design.json $(ECO_SRC)
	touch $@

# Synthesis of the patched copy, by the release's script run in the copy
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_HASH := $(call hash,$(SYNTH_SDC) tools/synth.tcl /opt/signoff/sdc.tcl scripts/check_cell_list.tcl,\
                    $(ECO_SRC_HASH) $(LIB_HASH) $(SYNTH_SDC))
ECO_SYNTH_STAMP := $(call stamp,$(ECO_SYNTH_DIR),$(ECO_SYNTH_HASH),$(ECO_SYNTH_DIR)/coreg.v)

eco-synth: $(ECO_SYNTH_STAMP)

$(ECO_SYNTH_DIR)/coreg.v: $(ECO_SYNTH_STAMP) ;

$(ECO_SYNTH_STAMP): $(ECO_SRC_STAMP) | $(LIB_STAMP)
	rm -f $(ECO_SYNTH_DIR)/.stamp-*
	mkdir -p $(ECO_SYNTH_DIR)
	cd $(ECO_SRC) && $(subst tools/,$(CURDIR)/tools/,$(SYNTH)) out=$(abspath $(ECO_SYNTH_DIR)) \
	    lib=$(abspath $(BUILD)/lib) sdc=$(CURDIR)/$(SYNTH_SDC) >$(abspath $(ECO_SYNTH_DIR))/synth.log 2>&1
	grep -E 'FLOW-04[0-2]|PROOF-001' $(ECO_SYNTH_DIR)/synth.log
	tclsh scripts/check_cell_list.tcl -lists $(BUILD)/lib $(ECO_SYNTH_DIR)/coreg.v
	touch $@

# Changed cone: the patched copy's netlist against the release's
#
# A proof of the release netlist against the patched RTL differs at these
# three registers alone. Synthesis of the patched copy restructures every
# unit, so the structural diff is large, and the ECO's bounds are taken
# from the fan-in cones of these registers instead.
ECO_CONE_REGISTERS := u_regs.s_axil_bresp[1] u_regs.s_axil_rdata[8] u_regs.s_axil_rdata[9]
ECO_LIBERTY := $(BUILD)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
               $(KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

eco-cone: $(ECO_DIR)/cone.txt

$(ECO_DIR)/cone.txt: $(ECO_SYNTH_STAMP) $(SYNTH_STAMP) scripts/netlist_diff.py
	python3 scripts/netlist_diff.py $(addprefix --liberty ,$(ECO_LIBERTY)) \
	    $(foreach register,$(ECO_CONE_REGISTERS),--cone '$(register)') $(SYNTH_DIR)/coreg.v $(ECO_SYNTH_DIR)/coreg.v -o $@.part
	mv $@.part $@
	grep -E '^(SUMMARY|CONE) ' $@

# Proof of the release netlist against the patched RTL, which must fail
# and name the changed registers. The equivalence script reads rtl/ from
# its working folder, so it runs in the patched copy.
ECO_PROOF_DIR := $(ECO_DIR)/cone_proof

.PHONY: eco-cone-proof
eco-cone-proof: $(ECO_SRC_STAMP) $(SYNTH_STAMP)
	rm -rf $(ECO_PROOF_DIR)
	cd $(ECO_SRC) && { $(subst tools/,$(CURDIR)/tools/,$(EQUIV)) netlist=$(abspath $(SYNTH_DIR)/coreg.v) \
	    stages=$(abspath $(SYNTH_DIR)/stages) lib=$(abspath $(BUILD)/lib) out=$(abspath $(ECO_PROOF_DIR)) \
	    >$(abspath $(ECO_DIR))/cone_proof.log 2>&1; echo "exit $$?" >>$(abspath $(ECO_DIR))/cone_proof.log; }
	grep -E 'Found difference|points that differ|not decided' $(ECO_DIR)/cone_proof.log | cut -c1-300
	grep -q '^exit 1$$' $(ECO_DIR)/cone_proof.log

# The bench on the patched copy, as sign-off runs it
ECO_BENCH_DIR := $(ECO_DIR)/bench

eco-bench: $(ECO_SRC_STAMP)
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_BENCH_DIR) RTL="$(ECO_RTL)" \
	    BENCH_FILES="$(ECO_BENCH_FILES)" BENCH_DESIGN=$(ECO_SRC)/design.json

# Proof of the ECO's routed netlist against the patched RTL, in full, with
# the scan inputs held off and scan_out left out on both sides
ECO_EQUIV_DIR := $(ECO_DIR)/equiv

.PHONY: eco-equiv
eco-equiv: $(ECO_FINAL_STAMP)
	rm -rf $(ECO_EQUIV_DIR)
	cd $(ECO_SRC) && $(subst tools/,$(CURDIR)/tools/,$(EQUIV)) netlist=$(abspath $(ECO_FINAL_DIR)/coreg.v) \
	    stages=$(abspath $(ECO_SYNTH_DIR)/stages) lib=$(abspath $(BUILD)/lib) out=$(abspath $(ECO_EQUIV_DIR)) \
	    hold=scan_en,scan_mode drop=scan_out

# The release 1.1 bench on the release 1.0 RTL. Its new cases must fail
# there, in the runs that hold them, while the other runs pass.
ECO_BENCH_ON_RELEASE := $(ECO_DIR)/bench_on_1.0
ECO_BENCH_MUST_FAIL := axil core_reset cfg_reset commit

.PHONY: eco-bench-on-release
eco-bench-on-release: $(ECO_SRC_STAMP)
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_BENCH_ON_RELEASE) BENCH_FILES="$(ECO_BENCH_FILES)" \
	    BENCH_DESIGN=$(ECO_SRC)/design.json >$(ECO_DIR)/bench_on_1.0.log 2>&1 || true
	grep -E '^(pass|FAIL) ' $(ECO_DIR)/bench_on_1.0.log
	status=0; \
	while read -r verdict name rest; do \
	    name=$${name%:}; run=$${name#test=}; run=$${run%%,*}; \
	    case " $(ECO_BENCH_MUST_FAIL) " in \
	        *" $$run "*) [ "$$verdict" = FAIL ] || { echo "$$name passes on release 1.0"; status=1; } ;; \
	        *) [ "$$verdict" = pass ] || { echo "$$name fails on release 1.0"; status=1; } ;; \
	    esac; \
	done < <(grep -E '^(pass|FAIL) ' $(ECO_DIR)/bench_on_1.0.log); \
	test $$(grep -c -E '^(pass|FAIL) ' $(ECO_DIR)/bench_on_1.0.log) -eq 12 && exit $$status

# ECO on the release's final database
#
# The stage reads build/pnr/final/coreg.odb as make rebuilds it for release
# 1.0 and writes its own database, views and GDS under $(ECO_PNR_DIR), so
# the release's files are never written.
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_PNR_LOGS := $(ECO_PNR_DIR)/logs
ECO_PNR_ENV = PNR_DIR=$(ECO_PNR_DIR) NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) LIB_DIR=$(PNR_LIB_DIR)
ECO_FINAL_DIR := $(ECO_PNR_DIR)/final

# $(call eco_session,script,log name,database,more variables)
define eco_session
	@mkdir -p $(ECO_PNR_LOGS)
	$(ECO_PNR_ENV) DESIGN_DB=$(3) $(4) $(PNR) $(1) > $(ECO_PNR_LOGS)/$(2).log 2>&1 || { tail -40 $(ECO_PNR_LOGS)/$(2).log; exit 1; }
endef

ECO_LAYOUT_HASH := $(call hash,eco/readonly_write.tcl $(PNR_RC_RULES),$(FINAL_HASH))
ECO_LAYOUT_STAMP := $(call stamp,$(ECO_PNR_DIR),10_eco-$(ECO_LAYOUT_HASH),$(ECO_PNR_DIR)/10_eco.odb $(ECO_PNR_DIR)/10_eco.def)

$(ECO_LAYOUT_STAMP): $(FINAL_STAMP)
	@rm -f $(ECO_PNR_DIR)/.stamp-10_eco-*
	$(call eco_session,eco/readonly_write.tcl,10_eco,$(PNR_FINAL_DIR)/coreg.odb)
	grep '^ECO: ' $(ECO_PNR_LOGS)/10_eco.log | cut -c1-160
	touch $@

# Final views, one corner a session for the timing views, as for release 1.0
ECO_FINAL_HASH := $(call hash,flow/final.tcl $(PNR_RC_RULES),$(ECO_LAYOUT_HASH))
ECO_FINAL_STAMP := $(call stamp,$(ECO_PNR_DIR),11_final-$(ECO_FINAL_HASH),\
                     $(foreach file,coreg.def coreg.odb coreg.v coreg.lef coreg.sdc coreg_slow.lib coreg_fast.lib,$(ECO_FINAL_DIR)/$(file)))

$(ECO_FINAL_STAMP): $(ECO_LAYOUT_STAMP)
	@rm -f $(ECO_PNR_DIR)/.stamp-11_final-*
	$(call eco_session,flow/final.tcl,11_final,$(ECO_PNR_DIR)/10_eco.odb)
	grep -v '^set_driving_cell' $(PNR_SDC) > $(ECO_FINAL_DIR)/views.sdc
	$(call eco_session,flow/final.tcl,11_final_slow,$(ECO_PNR_DIR)/10_eco.odb,CORNERS=slow SDC_FILE=$(ECO_FINAL_DIR)/views.sdc)
	$(call eco_session,flow/final.tcl,11_final_fast,$(ECO_PNR_DIR)/10_eco.odb,CORNERS=fast SDC_FILE=$(ECO_FINAL_DIR)/views.sdc)
	touch $@

# GDS merge, as for release 1.0
ECO_GDS_HASH := $(call hash,$(PNR_GDS) $(PNR_STREAM),$(ECO_FINAL_HASH))
ECO_GDS_STAMP := $(call stamp,$(ECO_PNR_DIR),12_gds-$(ECO_GDS_HASH),$(ECO_FINAL_DIR)/coreg.gds)

$(ECO_GDS_STAMP): $(ECO_FINAL_STAMP)
	@rm -f $(ECO_PNR_DIR)/.stamp-12_gds-*
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --output $(ECO_FINAL_DIR)/klayout.lyt \
	  --lef-files $(subst $(PNR_DIR)/,$(ECO_PNR_DIR)/,$(PNR_LEFS)) \
	  --reference-dir $(ECO_FINAL_DIR)
	klayout -zz -rd design_name=coreg \
	  -rd in_def=$(ECO_FINAL_DIR)/coreg.def \
	  -rd in_files="$(PNR_GDS)" \
	  -rd seal_file="" \
	  -rd out_file=$(ECO_FINAL_DIR)/coreg.gds \
	  -rd tech_file=$(ECO_FINAL_DIR)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_PNR_LOGS)/12_gds.log 2>&1 || { tail -20 $(ECO_PNR_LOGS)/12_gds.log; exit 1; }
	touch $@

.PHONY: eco-layout eco-final eco-handoff eco-own-checks eco-signoff eco-signoff-function
eco-layout: $(ECO_LAYOUT_STAMP)
eco-final: $(ECO_FINAL_STAMP) $(ECO_GDS_STAMP)

# Hand-off views of release 1.1, beside release 1.0's
ECO_HANDOFF_DIR := $(BUILD)/handoff_1.1
ECO_HANDOFF_LOGS := $(BUILD)/handoff_1.1_logs
ECO_HANDOFF_HASH := $(call hash,$(HANDOFF_INPUTS),$(ECO_GDS_HASH) $(LIB_HASH) $(HANDOFF_LIB_KEY) $(HANDOFF_TYPICAL_NOTE))
ECO_HANDOFF_STAMP := $(call stamp,$(ECO_HANDOFF_DIR),$(ECO_HANDOFF_HASH),$(addprefix $(ECO_HANDOFF_DIR)/,$(HANDOFF_FILES)))

# $(call eco_handoff_session,script,log name,more variables)
define eco_handoff_session
	$(ECO_PNR_ENV) DESIGN_DB=$(ECO_FINAL_DIR)/coreg.odb $(3) $(PNR) $(1) > $(ECO_HANDOFF_LOGS)/$(2).log 2>&1 || { tail -40 $(ECO_HANDOFF_LOGS)/$(2).log; exit 1; }
endef

define eco_handoff_sdc
	$(call eco_handoff_session,flow/mode_sdc.tcl,$(1),SDC_FILE=constraints/coreg_$(1).sdc SDC_OUT=$(ECO_HANDOFF_DIR)/coreg_$(1).sdc)
	$(call eco_handoff_session,flow/mode_sdc.tcl,$(1)_reread,SDC_FILE=$(ECO_HANDOFF_DIR)/coreg_$(1).sdc)
endef

ifeq ($(HANDOFF_TYPICAL_NOTE),)
ECO_HANDOFF_TYPICAL = $(call eco_handoff_session,flow/typical_view.tcl,typical,HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
                        RC_RULES=$(HANDOFF_RC_RULES) SDC_FILE=$(ECO_FINAL_DIR)/views.sdc)
else
ECO_HANDOFF_TYPICAL = @echo "handoff: no typical view, since $(HANDOFF_TYPICAL_NOTE)"
endif

$(ECO_HANDOFF_STAMP): $(ECO_FINAL_STAMP) $(ECO_GDS_STAMP) | $(LIB_STAMP)
	rm -rf $(ECO_HANDOFF_DIR) $(ECO_HANDOFF_LOGS)
	mkdir -p $(ECO_HANDOFF_DIR) $(ECO_HANDOFF_LOGS)
	$(ECO_HANDOFF_TYPICAL)
	$(call eco_handoff_sdc,func)
	$(call eco_handoff_sdc,shift)
	$(call eco_handoff_session,flow/scan_def.tcl,scan,SCAN_DEF=$(ECO_HANDOFF_DIR)/coreg.scandef \
	  SCAN_REPORT=$(ECO_HANDOFF_DIR)/coreg_scan_chains.txt SCAN_ORDER=$(PNR_DIR)/scan_chains.txt)
	cat $(ECO_HANDOFF_DIR)/coreg_scan_chains.txt
	HANDOFF_TITLE="coreg release 1.1 hand-off views" \
	  bash scripts/handoff.sh $(ECO_FINAL_DIR) $(BUILD)/lib $(ECO_HANDOFF_LOGS) $(ECO_HANDOFF_DIR) "$(HANDOFF_TYPICAL_NOTE)"
	touch $@

eco-handoff: $(ECO_HANDOFF_STAMP)

# Our own checks on the ECO layout, with the patched RTL and tests. The
# scan chains are the release's, which the ECO keeps.
eco-own-checks: $(ECO_SRC_STAMP)
	$(MAKE) --no-print-directory own-checks OWN_DIR=$(ECO_DIR)/own_checks OWN_LAYOUT=$(ECO_PNR_DIR) \
	    OWN_CHAINS=$(PNR_DIR)/scan_chains.txt OWN_TESTS=$(ECO_SRC)/tests RTL="$(ECO_RTL)" \
	    OWN_SIGNOFF=$(BUILD)/signoff/coreg_eco OWN_EM_LAYOUT=coreg_eco

# Sign-off of the ECO, by its own configuration
eco-signoff-function: eco-src
	signoff run signoff/coreg_eco.toml --only lock,design,bench --out $(ECO_DIR)/signoff_ci -j $(SIGNOFF_JOBS)

# make handoff builds both releases' views
handoff: $(ECO_HANDOFF_STAMP)
