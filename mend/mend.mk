# Releases 2.2 and 3.1: the tile-start mend
#
# mend/rtl.patch and mend/tb.patch are applied to a copy of release 1.1's
# patched sources under $(MEND_SRC), the sources of release 2.2 at 83.3 MHz.
# The bench patch adds a sweep of the first sample to the cfg_reset and
# tables runs, so the bench keeps its twelve runs; each sweep also runs
# alone, as test=tile_start_cfg_reset and test=table_tile_start.
# Release 3.1 takes that copy with the grade's modules from rtl100/ and
# mend/rtl100.patch on the grade's ingest. Both are laid out by release
# 3.0's flow in layout3/, with V3_RTL_SET=v22 or v31, under $(BUILD)/v22
# and $(BUILD)/v31; the targets v22-NAME and v31-NAME run v3-NAME so.

MEND_DIR := $(BUILD)/mend
MEND_SRC := $(MEND_DIR)/src
MEND_PATCHES := mend/rtl.patch mend/tb.patch
MEND_CASES := tile_start_cfg_reset table_tile_start

.PHONY: mend-src mend-bench mend-cases

MEND_SRC_HASH := $(call hash,$(MEND_PATCHES),$(ECO_SRC_HASH))
MEND_SRC_STAMP := $(call stamp,$(MEND_SRC),$(MEND_SRC_HASH),$(MEND_SRC)/design.json)

mend-src: $(MEND_SRC_STAMP)

$(MEND_SRC_STAMP): $(ECO_SRC_STAMP)
	rm -rf $(MEND_SRC)
	mkdir -p $(MEND_SRC)
	cp -r $(ECO_SRC)/. $(MEND_SRC)/
	rm -f $(MEND_SRC)/.stamp-*
	for patch in $(MEND_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -s -N --no-backup-if-mismatch -d $(MEND_SRC) <$$patch || exit 1; \
	done
	python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); \
	    moved = lambda name: name.replace(sys.argv[2] + "/", sys.argv[3] + "/", 1); \
	    design["files"] = [moved(name) for name in design["files"]]; \
	    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]; \
	    design["model"] = moved(design["model"]); \
	    json.dump(design, open(sys.argv[1], "w"), indent=2)' $(MEND_SRC)/design.json $(ECO_SRC) $(MEND_SRC)
	touch $@

# The whole bench on release 2.2's sources, as sign-off runs it
MEND_RTL := $(addprefix $(MEND_SRC)/,$(RTL))
MEND_BENCH_FILES := $(addprefix $(MEND_SRC)/,$(BENCH_FILES))

mend-bench: $(MEND_SRC_STAMP)
	$(MAKE) --no-print-directory bench BENCH_DIR=$(MEND_DIR)/bench RTL="$(MEND_RTL)" \
	    BENCH_FILES="$(MEND_BENCH_FILES)" BENCH_DESIGN=$(MEND_SRC)/design.json

# The two tile-start cases on the mended sources of both grades, which must
# pass, and on releases 1.1 and 3.0 with the same bench, where each must
# fail
mend-cases: $(MEND_SRC_STAMP) $(ECO_SRC_STAMP)
	+$(MAKE) --no-print-directory V3_RTL_SET=grade v3-src
	+$(MAKE) --no-print-directory V3_RTL_SET=v31 v3-src
	bash tests/tile_start_cases.sh $(MEND_DIR)/cases $(MEND_SRC)/tb/coreg_tb.sv "$(MEND_CASES)" \
	    pass:12.0:$(MEND_SRC)/rtl pass:10.0:$(BUILD)/v31/src/rtl \
	    fail:12.0:$(ECO_SRC)/rtl fail:10.0:$(BUILD)/v3/src/rtl

# Layout targets of the two releases
v22-%:
	+$(MAKE) --no-print-directory V3_RTL_SET=v22 v3-$*

v31-%:
	+$(MAKE) --no-print-directory V3_RTL_SET=v31 v3-$*
