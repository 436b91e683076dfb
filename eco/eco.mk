# Changed sources: a revision's RTL and bench patches applied to a copy of the base files, in a folder
# of its own. The rule select ECO's copy is build/eco/src; the low-power revision's copies are
# build/lowpower_src/src (its RTL patch) and build/lowpower_eco_src/src (its RTL patch, then the rule
# select's patches). The 1.1 GHz speed grade's are build/fast_src/src and build/fast_eco_src/src, the
# low-power copies with the core clock's period at 0.909 ns in the design description.
#
# Two builds started together may need the same copy, so each copy's stamp and files are written under
# a lock of their own (flock), and a build that waited for the lock finds the copy current and leaves it.

ECO_DIR := build/eco
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_CONFIG = signoff/$(TOP)_eco.toml
LOWPOWER_SRC_DIR := build/lowpower_src
LOWPOWER_PATCHES := lowpower/rtl.patch
LOWPOWER_ECO_SRC_DIR := build/lowpower_eco_src
FAST_SRC_DIR := build/fast_src
FAST_PATCHES := $(LOWPOWER_PATCHES) fast/design.patch
FAST_ECO_SRC_DIR := build/fast_eco_src
DEEP_SRC_DIR := build/deep_src
DEEP_PATCHES := $(LOWPOWER_PATCHES) deep/rtl.patch deep/bench.patch
DEEP_ECO_SRC_DIR := build/deep_eco_src

# the copy that the ECO revision reads; a derivative with a changed base names its own
ECO_SRC := $(ECO_DIR)/src

# The patches add no RTL file, so a copy holds the base files under the same names.
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# Bench runs of the ECO, separated by commas, added to the base runs. The bench takes twelve runs
# at most, so the four rule-select tests run in one.
ECO_RUNS := +test=rule_select_all

COPY_INPUTS = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.v models/*.v)) design.json eco/eco.mk

.PHONY: eco-src eco-lint eco-test eco-patches deep-patches copy-force

# Paths in the copy's design description point into the copy.
define COPY_DESIGN
import json, sys
source, runs = sys.argv[1], [run for run in sys.argv[2].split(",") if run]
path = source + "/design.json"
design = json.load(open(path))
def inside(name):
    return source + "/" + name if name.split("/")[0] in ("rtl", "tb", "models") else name
design["files"] = [inside(name) for name in design["files"]]
design["inc"] = [inside(name) for name in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [inside(name) for name in design["bench"][key]]
design["bench"]["plusargs"] += runs
design["model"] = inside(design["model"])
json.dump(design, open(path, "w"), indent=1)
endef
export COPY_DESIGN

# One copy: $(1) its folder, $(2) its patches in order, $(3) its added bench runs. The stamp is
# rewritten only when the content of an input changes, so a touched file alone redoes nothing. Any
# reject or fuzz stops the build.
define SOURCE_COPY
$(1)/inputs.sha256: copy-force
	@mkdir -p $(1)
	@flock $(1).lock sh -c 'sha256sum $$(COPY_INPUTS) $(2) > $$@.new; if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi'

$(1)/src/design.json: $(1)/inputs.sha256
	flock $(1).lock sh -c 'set -e; \
	  if [ -f $$@ ] && [ $$@ -nt $(1)/inputs.sha256 ]; then exit 0; fi; \
	  rm -rf $(1)/src; mkdir -p $(1)/src; cp -r rtl tb models design.json $(1)/src/; \
	  for file in $(2); do \
	    patch -d $(1)/src -p1 --fuzz=0 --forward --no-backup-if-mismatch --reject-file=- < $$$$file; \
	  done; \
	  python3 -c "$$$$COPY_DESIGN" $(1)/src "$(3)"'

$(addprefix $(1)/src/,$(RTL_FILES)): $(1)/src/design.json ;
endef

$(eval $(call SOURCE_COPY,$(ECO_DIR),$(ECO_PATCHES),$(ECO_RUNS)))
$(eval $(call SOURCE_COPY,$(LOWPOWER_SRC_DIR),$(LOWPOWER_PATCHES),))
$(eval $(call SOURCE_COPY,$(LOWPOWER_ECO_SRC_DIR),$(LOWPOWER_PATCHES) $(ECO_PATCHES),$(ECO_RUNS)))
$(eval $(call SOURCE_COPY,$(FAST_SRC_DIR),$(FAST_PATCHES),))
$(eval $(call SOURCE_COPY,$(FAST_ECO_SRC_DIR),$(FAST_PATCHES) $(ECO_PATCHES),$(ECO_RUNS)))
$(eval $(call SOURCE_COPY,$(DEEP_SRC_DIR),$(DEEP_PATCHES),))
$(eval $(call SOURCE_COPY,$(DEEP_ECO_SRC_DIR),$(DEEP_PATCHES) $(ECO_PATCHES),$(ECO_RUNS)))

eco-src: $(ECO_SRC)/design.json

eco-lint: $(ECO_SRC)/design.json
	verilator --lint-only -Wall --top-module $(TOP) lint/verilator.vlt $(ECO_RTL) $(ECO_SRC)/models/*.v \
	  $(ECO_SRC)/tb/models/ICGx1_ASAP7_75t_L.v

eco-test: eco-lint
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage -j $(TEST_THREADS) --out build/signoff/eco-test

# Writes the patches again from an edited copy in $(ECO_DIR)/src, against the base files of this checkout.
eco-patches:
	rm -rf $(ECO_DIR)/base
	mkdir -p $(ECO_DIR)/base
	cp -r rtl tb $(ECO_DIR)/base/
	for part in rtl tb; do \
	  (cd $(ECO_DIR) && diff -ruN base/$$part src/$$part > $$part.diff; test $$? -le 1) || exit 1; \
	done
	(echo "Rule select ECO, RTL part, written by make eco-patches and applied by make eco-src"; \
	  sed -e 's/^\(---\|+++\) \([^\t]*\)\t.*/\1 \2/' $(ECO_DIR)/rtl.diff) > eco/rtl.patch
	(echo "Rule select ECO, bench part, written by make eco-patches and applied by make eco-src"; \
	  sed -e 's/^\(---\|+++\) \([^\t]*\)\t.*/\1 \2/' $(ECO_DIR)/tb.diff) > eco/bench.patch

# Writes the low-power revision's RTL patch again from an edited copy in $(LOWPOWER_SRC_DIR)/src.
lowpower-patches:
	rm -rf $(LOWPOWER_SRC_DIR)/base
	mkdir -p $(LOWPOWER_SRC_DIR)/base
	cp -r rtl $(LOWPOWER_SRC_DIR)/base/
	(cd $(LOWPOWER_SRC_DIR) && diff -ruN base/rtl src/rtl > rtl.diff; test $$? -le 1) || exit 1
	(echo "Low-power revision, RTL part: the register files' clocks gated by their accesses, written by make lowpower-patches"; \
	  sed -e 's/^\(---\|+++\) \([^\t]*\)\t.*/\1 \2/' $(LOWPOWER_SRC_DIR)/rtl.diff) > $(LOWPOWER_PATCHES)

# Writes the deep-table derivative's patches again from an edited copy in DEEP_EDIT: its RTL part
# against the low-power copy's RTL, its bench part against the locked bench. DEEP_PARTS names the
# parts to write (rtl, tb or both).
DEEP_EDIT := $(DEEP_SRC_DIR)/edit
DEEP_PARTS := rtl tb
deep-patches: $(LOWPOWER_SRC_DIR)/src/design.json
	rm -rf $(DEEP_SRC_DIR)/base
	mkdir -p $(DEEP_SRC_DIR)/base
	cp -r $(LOWPOWER_SRC_DIR)/src/rtl tb $(DEEP_SRC_DIR)/base/
	for part in $(DEEP_PARTS); do \
	  diff -ruN $(DEEP_SRC_DIR)/base/$$part $(DEEP_EDIT)/$$part > $(DEEP_SRC_DIR)/$$part.diff; test $$? -le 1 || exit 1; \
	  sed -i -e 's/^\(---\|+++\) \([^\t]*\)\t.*/\1 \2/' -e 's#^\(---\|+++\) $(DEEP_SRC_DIR)/base/#\1 base/#' \
	    -e 's#^\(---\|+++\) $(DEEP_EDIT)/#\1 src/#' -e 's#^diff -ruN .*/\('"$$part"'/[^ ]*\) .*#diff -ruN base/\1 src/\1#' $(DEEP_SRC_DIR)/$$part.diff; \
	done
	if echo "$(DEEP_PARTS)" | grep -qw rtl; then \
	  (echo "Deep-table derivative, RTL part: 256 flow-table entries per bank in two register files, written by make deep-patches"; \
	    cat $(DEEP_SRC_DIR)/rtl.diff) > deep/rtl.patch; fi
	if echo "$(DEEP_PARTS)" | grep -qw tb; then \
	  (echo "Deep-table derivative, bench part: the table's geometry and the pair test, written by make deep-patches"; \
	    cat $(DEEP_SRC_DIR)/tb.diff) > deep/bench.patch; fi

