# ECO revision: the rule select, as patches to a copy of the RTL and bench in build/eco/src

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_CONFIG = signoff/$(TOP)_eco.toml

# The patches add no RTL file, so the copy holds the base files under the same names.
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))

# Bench runs of the ECO, separated by commas, added to the base runs. The bench takes twelve runs
# at most, so the four rule-select tests run in one.
ECO_RUNS := +test=rule_select_all

ECO_INPUTS = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.v models/*.v)) design.json $(ECO_PATCHES) eco/eco.mk

.PHONY: eco-src eco-lint eco-test eco-patches eco-force

eco-src: $(ECO_SRC)/design.json

# The stamp is rewritten only when the content of an input changes, so a touched file alone redoes nothing.
$(ECO_DIR)/inputs.sha256: eco-force
	@mkdir -p $(ECO_DIR)
	@sha256sum $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Paths in the copy's design description point into the copy.
define ECO_DESIGN
import json, sys
source, runs = sys.argv[1], sys.argv[2].split(",")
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
export ECO_DESIGN

# Any reject or fuzz stops the build.
$(ECO_SRC)/design.json: $(ECO_DIR)/inputs.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb models design.json $(ECO_SRC)/
	for file in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --fuzz=0 --forward --no-backup-if-mismatch --reject-file=- < $$file || exit 1; \
	done
	python3 -c "$$ECO_DESIGN" $(ECO_SRC) '$(ECO_RUNS)'

eco-lint: $(ECO_SRC)/design.json
	verilator --lint-only -Wall --top-module $(TOP) lint/verilator.vlt $(ECO_RTL) $(ECO_SRC)/models/*.v \
	  $(ECO_SRC)/tb/models/ICGx1_ASAP7_75t_L.v

eco-test: eco-lint
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage -j $(TEST_THREADS) --out build/signoff/eco-test

# Writes the patches again from an edited copy in $(ECO_SRC), against the base files of this checkout.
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
