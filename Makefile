# bi_flow_checker: synthesis, layout to GDS, and sign-off; the tools' own command lines are in tools/

TOP := bi_flow_checker
BUILD := build/flow
THREADS := 8
RTL_FILES := rtl/bfc_pkg.sv $(filter-out rtl/bfc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# the RTL that a configuration synthesizes: the base files, or a revision's changed copy of them
RTL := $(RTL_FILES)
SDC := $(wildcard constraints/*.sdc)
# a derivative's settings files, read in order over flow/settings.tcl; empty for the base
FLOW_VARIANT :=
FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/wires.tcl flow/checks.tcl $(FLOW_VARIANT)
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_FLAGS :=
# the outline's starting utilization that the floorplan and targets checks hold, in percent
STARTING_UTILIZATION := 56
PICTURE := runs/layout_base.png
ECO_PICTURE := runs/layout_eco.png
# the netlist that the own simulations read; a test of the checks names another
ROUTED_NETLIST := $(BUILD)/routed.v
# the database that the own checks follow; empty where the caller has built it already
CHECKED_DB = $(BUILD)/routed.odb
# the installed flow, which holds the ASAP7 platform
FLOW_HOME ?= /opt/orfs/flow
export BUILD THREADS FLOW_HOME FLOW_VARIANT

include tools/tools.mk
include tests/random_start.mk

.PHONY: synth floorplan place cts route gds picture equivalence early check-floorplan ci-flow \
  scan-shift reset-x check-targets own-checks signoff

# stages, each with a saved database and DEF

synth: $(BUILD)/synth/$(TOP).v

floorplan: $(BUILD)/floorplan.odb

place: $(BUILD)/placed.odb

cts: $(BUILD)/cts.odb

route: $(BUILD)/routed.odb

gds: $(BUILD)/$(TOP).gds

$(BUILD)/synth/$(TOP).v: $(RTL) $(SDC) tools/synth.tcl
	mkdir -p $(BUILD)/synth $(BUILD)/logs
	$(SYNTHESIZE)

$(BUILD)/floorplan.odb: $(BUILD)/synth/$(TOP).v $(SDC) $(FLOW_COMMON) flow/floorplan.tcl flow/table_channels.tcl flow/scan_swap.tcl flow/spare_cells.tcl flow/compact_spares.tcl flow/fast_spares.tcl flow/deep_spares.tcl flow/grid.tcl
	mkdir -p $(BUILD)/logs
	$(LAYOUT) flow/floorplan.tcl > $(BUILD)/logs/floorplan.log 2>&1 || (tail -30 $(BUILD)/logs/floorplan.log; exit 1)

$(BUILD)/placed.odb: $(BUILD)/floorplan.odb $(SDC) $(FLOW_COMMON) flow/place.tcl flow/spare_place.tcl flow/compact_spares.tcl flow/fast_spares.tcl flow/deep_spares.tcl flow/scan_stitch.tcl flow/timing_reports.tcl
	$(LAYOUT) flow/place.tcl > $(BUILD)/logs/place.log 2>&1 || (tail -30 $(BUILD)/logs/place.log; exit 1)

# The tree and both modes' repairs run in two sessions, func first, because one session reads one
# mode's constraints.
$(BUILD)/cts.odb: $(BUILD)/placed.odb $(SDC) $(FLOW_COMMON) flow/cts.tcl flow/scan_reorder.tcl flow/shift_hold.tcl flow/timing_reports.tcl flow/macro_gate_report.tcl
	$(LAYOUT) flow/cts.tcl > $(BUILD)/logs/cts.log 2>&1 || (tail -30 $(BUILD)/logs/cts.log; exit 1)
	$(LAYOUT) flow/shift_hold.tcl > $(BUILD)/logs/shift_hold.log 2>&1 || (tail -30 $(BUILD)/logs/shift_hold.log; exit 1)

$(BUILD)/routed.odb: $(BUILD)/cts.odb $(SDC) $(FLOW_COMMON) flow/route.tcl flow/timing_reports.tcl flow/routed_reports.tcl flow/macro_gate_report.tcl
	$(LAYOUT) flow/route.tcl > $(BUILD)/logs/route.log 2>&1 || (tail -30 $(BUILD)/logs/route.log; exit 1)

$(BUILD)/$(TOP).gds: $(BUILD)/routed.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def=$(BUILD)/routed.def -rd out=$@ -rd top=$(TOP) > $(BUILD)/logs/gds.log 2>&1 \
	  || (tail -30 $(BUILD)/logs/gds.log; exit 1)

# picture of the routed layout, committed as runs/layout_base.png
picture: $(PICTURE)

$(PICTURE): $(BUILD)/routed.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/routed.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 || (tail -30 $(BUILD)/logs/picture.log; exit 1)

# checks of the placed design

equivalence: $(BUILD)/placed.odb
	$(PROVE_EQUIVALENCE)

early: $(BUILD)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def --out build/signoff/early/$(basename $(notdir $(SIGNOFF_CONFIG)))

# faults of the floorplan check that a configuration accepts, each with its reason
FLOORPLAN_WAIVERS := scripts/base_floorplan_waivers.csv
check-floorplan: $(BUILD)/placed.odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl $(FLOW_VARIANT:%=--settings %) \
	  --utilization $(STARTING_UTILIZATION) --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	  --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/placed.def $(FLOORPLAN_WAIVERS:%=--waivers %)

# Release 1.0's signal pins as a committed table (flow/release_1_0_pins.tcl), which a derivative in
# release 1.0's outline sources in place of the pin placer. It is written again from release 1.0's
# routed DEF, which 'make route' builds on the base from a clean checkout.
RELEASE_1_0_DEF := build/flow/routed.def
.PHONY: release-pins
release-pins: $(RELEASE_1_0_DEF) scripts/pin_table.py scripts/check_drop_in.py
	python3 scripts/pin_table.py $(RELEASE_1_0_DEF) -o flow/release_1_0_pins.tcl

# A drop-in keeps the reference's outline, signal pins and M9 supply straps. Neither DEF is built
# here: a derivative's run checks its own routed DEF (for example 'make deep-check-drop-in').
REFERENCE_DEF := $(RELEASE_1_0_DEF)
DESIGN_DEF := $(BUILD)/routed.def
.PHONY: check-drop-in check-drop-in-moved-pin
check-drop-in: $(REFERENCE_DEF) $(DESIGN_DEF) scripts/check_drop_in.py
	python3 scripts/check_drop_in.py --reference $(REFERENCE_DEF) --design $(DESIGN_DEF)

# The same check on a copy of the reference with one pin moved, which must fail on that pin alone
DROP_IN_CASE := build/dropin_scratch
check-drop-in-moved-pin: $(REFERENCE_DEF) tests/cases/moved_pin.sed scripts/check_drop_in.py
	mkdir -p $(DROP_IN_CASE)
	sed -f tests/cases/moved_pin.sed $(REFERENCE_DEF) > $(DROP_IN_CASE)/moved_pin.def
	status=0; \
	python3 scripts/check_drop_in.py --reference $(REFERENCE_DEF) --design $(DROP_IN_CASE)/moved_pin.def \
	  > $(DROP_IN_CASE)/moved_pin.log || status=$$?; \
	cat $(DROP_IN_CASE)/moved_pin.log; \
	if [ $$status -eq 1 ] && [ $$(grep -c '^  [^ ]' $(DROP_IN_CASE)/moved_pin.log) -eq 1 ] \
	  && grep -q '^  signal pins: host0_header\[5\]: location ' $(DROP_IN_CASE)/moved_pin.log; then \
	  echo "moved pin: the drop-in check failed on host0_header[5], as it must"; \
	else \
	  echo "moved pin: the drop-in check did not fail on host0_header[5] alone"; exit 1; \
	fi

# Power and static drop at the sustained rate: the sign-off command's power and drop checks on a
# configuration that measures the workload's traffic window (a derivative names its own)
WINDOW_CONFIG := signoff/$(TOP)_compact_window.toml
.PHONY: power-window
power-window: $(BUILD)/$(TOP).gds
	signoff run $(WINDOW_CONFIG) --only power,ir --out build/signoff/$(basename $(notdir $(WINDOW_CONFIG)))

# the flow part of CI
ci-flow: place equivalence early check-floorplan

# the project's own checks of the routed design, beside sign-off

# The kit's cell models, renamed for the LVT and SLVT cells, as a run-time copy. Flops and latches get
# 10 ps to their output, so that the zero-delay buffers of the clock tree cannot race the data. The
# SLVT copy leaves out the primitives, which the LVT copy already defines.
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
$(BUILD)/checks/cells.v:
	mkdir -p $(BUILD)/checks
	for group in INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101; do \
	  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' -e 's/^\(\s*\)buf (\(QN\?\|Q\), /\1buf #0.01 (\2, /' $(CELL_MODELS)/asap7sc7p5t_$$group.v; \
	done > $@.part
	for group in INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020; do \
	  sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(CELL_MODELS)/asap7sc7p5t_$$group.v; \
	done >> $@.part
	mv $@.part $@

scan-shift: $(CHECKED_DB) $(BUILD)/checks/cells.v scripts/scan_chains.py scripts/scan_shift_tb.sv
	python3 scripts/scan_chains.py $(ROUTED_NETLIST) $(BUILD)/checks/scan_chains.svh
	$(SIMULATE_SCAN_SHIFT)

reset-x: $(CHECKED_DB) $(BUILD)/checks/cells.v scripts/reset_x_tb.sv
	$(SIMULATE_RESET_X)

# Register file clock pins that may stay ungated, with their reasons. A revision that gates every one
# of them leaves this empty.
MACRO_CLOCK_EXCEPTIONS := scripts/macro_clock_exceptions.csv
# setup slack in ps that every bank's loop keeps before the ECO
LOOP_RESERVE := 60
# register file clock pins in the netlist
MACRO_CLOCK_PINS := 24

check-targets: $(CHECKED_DB) scripts/check_targets.py scripts/scan_chains.py scripts/register_exceptions.csv eco/register_exceptions.csv \
  scripts/spare_register_exceptions.csv $(MACRO_CLOCK_EXCEPTIONS)
	python3 scripts/check_targets.py --floorplan $(BUILD)/reports/floorplan.rpt --size $(BUILD)/reports/routed_size.rpt \
	  --port-registers $(BUILD)/reports/port_registers.rpt --loop $(BUILD)/reports/routed_loop.rpt \
	  --netlist $(ROUTED_NETLIST) --exceptions scripts/register_exceptions.csv --utilization $(STARTING_UTILIZATION) \
	  --loop-reserve $(LOOP_RESERVE) --macro-clock-pins $(MACRO_CLOCK_PINS) $(MACRO_CLOCK_EXCEPTIONS:%=--macro-clock-exceptions %) \
	  $(CHECK_TARGETS_SPARES) $(CHECK_TARGETS_ECO)

own-checks: scan-shift reset-x check-targets

# Whole sign-off from the committed files: every stage to GDS, the command, then the own checks.
# A failing check of either kind still lets the others run, and the target fails at the end.
# A revision whose RTL differs from the base's also has its routed netlist proved by the equivalence tool.
SIGNOFF_PROOF :=
.PHONY: routed-equivalence
routed-equivalence: EQUIVALENCE_DB = $(BUILD)/routed.odb
routed-equivalence: $(BUILD)/routed.odb
	$(PROVE_EQUIVALENCE)

signoff: $(BUILD)/$(TOP).gds $(PICTURE)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(if $(SIGNOFF_PROOF),$(MAKE) routed-equivalence || status=1;) \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) reset-x || status=1; \
	$(MAKE) check-targets || status=1; \
	exit $$status

# ECO revision: the RTL and bench patches of eco/ applied to a copy (eco/eco.mk), synthesized alone for
# the patch and the checks, and a layout ECO on the base revision's routed database.
ECO := build/eco
ECO_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeregfile_128x64.lef fakeregfile_64x64.lef)
SIGNOFF_ECO_CONFIG := signoff/$(TOP)_eco.toml
# the layout ECO's script, and the ECO's own rows for the targets check
ECO_SCRIPT := flow/eco.tcl
ECO_EXCEPTIONS := eco/register_exceptions.csv
# the ECO revision's name in the hand-off folder
ECO_REVISION := eco
# A metal-only ECO's GDS is compared with its base's layer by layer, and these must not differ:
# the front-end layers, M1, and V7 to M9. The others are the masks that it changes.
HELD_MASKS := well,fin,gate,gate cut,active,n select,p select,LIG,LISD,V0,M1,V7,M8,V8,M9,88,97,98,boundary
# the low-power metal-only ECO holds these too; see its run record
LOWPOWER_HELD_MASKS := $(HELD_MASKS)
ECO_MASK_CHECK := true

include eco/eco.mk

# The ECO's own checks run this Makefile again on the ECO's folder, which then has no rules of its own.
ifneq ($(BUILD),$(ECO))

.PHONY: eco-synth eco-patch eco eco-equivalence eco-picture signoff-eco

eco-synth: $(ECO)/synth/$(TOP).v

# override: a derivative's run names BUILD on make's command line
$(ECO)/synth/$(TOP).v: override BUILD := $(ECO)
$(ECO)/synth/$(TOP).v: override RTL := $(ECO_RTL)
$(ECO)/synth/$(TOP).v: $(ECO_SRC)/design.json $(SDC) tools/synth.tcl
	mkdir -p $(ECO)/synth $(ECO)/logs
	$(SYNTHESIZE)

# the gate-level patch: the changed netlist in the base's scan form, the logic ECO on the routed base,
# and the difference as layout edits
eco-patch: $(ECO)/gate_patch.tcl

$(ECO)/scan_form.v: $(ECO)/synth/$(TOP).v $(BUILD)/routed.odb scripts/eco_scan_form.py scripts/eco_gate_patch.py
	python3 scripts/eco_scan_form.py --synth $(ECO)/synth/$(TOP).v --routed $(ROUTED_NETLIST) --lef $(ECO_LEFS) -o $@

$(ECO)/gate_patch.tcl: $(ECO)/scan_form.v flow/settings.tcl flow/setup.tcl flow/wires.tcl scripts/eco_gate_patch.py
	mkdir -p $(ECO)/logs
	ECO_BASE=$(BUILD) ECO_TARGET=$(ECO)/scan_form.v ECO_PATCHED=$(ECO)/patched.v $(ECO_NETLIST) \
	  > $(ECO)/logs/eco_netlist.log 2>&1 || (tail -30 $(ECO)/logs/eco_netlist.log; exit 1)
	python3 scripts/eco_gate_patch.py --base $(ROUTED_NETLIST) --changed $(ECO)/patched.v --lef $(ECO_LEFS) \
	  --patch $@ --summary $(ECO)/gate_patch_summary.txt

# the layout ECO and its GDS
eco: base-locked
	$(MAKE) $(ECO)/$(TOP).gds

# The base's stages to GDS under the base folder's lock, so that two ECO builds started together on
# one base build it once: the second waits, and then finds it current. The lock's folder is made
# first, since a fresh clone has no build folder.
.PHONY: base-locked
base-locked:
	mkdir -p $(dir $(BUILD))
	flock $(BUILD).lock $(MAKE) $(BUILD)/$(TOP).gds

$(ECO)/routed.odb: $(ECO)/gate_patch.tcl $(BUILD)/routed.odb $(SDC) $(FLOW_COMMON) $(ECO_SCRIPT) flow/metal_eco_fallbacks.tcl flow/scan_swap.tcl flow/timing_reports.tcl flow/routed_reports.tcl
	BUILD=$(ECO) ECO_BASE=$(BUILD) $(LAYOUT) $(ECO_SCRIPT) > $(ECO)/logs/eco.log 2>&1 || (tail -30 $(ECO)/logs/eco.log; exit 1)

$(ECO)/$(TOP).gds: $(ECO)/routed.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def=$(ECO)/routed.def -rd out=$@ -rd top=$(TOP) > $(ECO)/logs/gds.log 2>&1 \
	  || (tail -30 $(ECO)/logs/gds.log; exit 1)
	cp $(BUILD)/reports/floorplan.rpt $(ECO)/reports/floorplan.rpt

eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO)/routed.odb flow/picture.tcl
	PICTURE_DEF=$(ECO)/routed.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(ECO)/logs/picture.log 2>&1 || (tail -30 $(ECO)/logs/picture.log; exit 1)

# the ECO's routed netlist against the changed RTL
eco-equivalence: EQUIVALENCE_DIR = $(realpath $(ECO))/equivalence
eco-equivalence: EQUIVALENCE_DB = $(ECO)/routed.odb
eco-equivalence: EQUIVALENCE_RTL = $(ECO_RTL)
eco-equivalence: EQUIVALENCE_STAGES = $(ECO)/synth/stages
eco-equivalence: EQUIVALENCE_SPARE_MAP = $(wildcard $(ECO)/spare_map.txt)
eco-equivalence: $(ECO)/routed.odb
	$(PROVE_EQUIVALENCE)

# Whole sign-off of the ECO revision: base and ECO rebuilt from the committed files, the command on the
# ECO's configuration, the proof of the ECO netlist against the changed RTL, the macro and grid check,
# and the own checks on the ECO database. A failing check lets the others run.
signoff-eco: base-locked
	$(MAKE) $(ECO)/$(TOP).gds $(ECO_PICTURE)
	status=0; \
	signoff run $(SIGNOFF_ECO_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-equivalence || status=1; \
	python3 scripts/check_frozen.py --base $(BUILD)/routed.def --eco $(ECO)/routed.def || status=1; \
	$(ECO_MASK_CHECK) || status=1; \
	$(MAKE) BUILD=$(ECO) CHECKED_DB= ROUTED_NETLIST=$(ECO)/routed.v \
	  CHECK_TARGETS_ECO="--eco-report build/signoff/$(basename $(notdir $(SIGNOFF_ECO_CONFIG)))/report.json $(ECO_EXCEPTIONS:%=--more-exceptions %)" scan-shift reset-x check-targets || status=1; \
	exit $$status

endif

include flow/handoff.mk

# Compact derivative: the same RTL, constraints and ECO in a smaller outline. This Makefile runs again
# with the derivative's build folders, settings, configurations and pictures, so its targets are the
# base's own: for example 'make compact-place', 'make signoff-compact'.
COMPACT := build/compact
COMPACT_ECO := build/compact_eco
COMPACT_MAKE = $(MAKE) BUILD=$(COMPACT) FLOORPLAN_WAIVERS= ECO=$(COMPACT_ECO) FLOW_VARIANT=flow/compact.tcl STARTING_UTILIZATION=69.0 \
  SIGNOFF_CONFIG=signoff/$(TOP)_compact.toml SIGNOFF_ECO_CONFIG=signoff/$(TOP)_compact_eco.toml \
  CHECK_TARGETS_SPARES="--more-exceptions scripts/spare_register_exceptions.csv" \
  PICTURE=runs/layout_compact.png ECO_PICTURE=runs/layout_compact_eco.png HANDOFF=$(HANDOFF)/compact \
  WINDOW_CONFIG=signoff/$(TOP)_compact_window.toml

# The compact derivative's metal-only ECO: the same patch, on the compact base's spare cells, in a
# build folder of its own. Its flops are spares, so the ECO's own ungated rows do not apply.
COMPACT_METAL_ECO := build/compact_metal_eco
COMPACT_METAL_MAKE = $(COMPACT_MAKE) ECO=$(COMPACT_METAL_ECO) ECO_SCRIPT=flow/metal_eco.tcl ECO_EXCEPTIONS= ECO_REVISION=metal_eco \
  SIGNOFF_ECO_CONFIG=signoff/$(TOP)_compact_metal_eco.toml ECO_PICTURE=runs/layout_compact_metal_eco.png \
  ECO_MASK_CHECK='python3 scripts/gds_layer_diff.py --base $(COMPACT)/$(TOP).gds --changed $(COMPACT_METAL_ECO)/$(TOP).gds \
  --top $(TOP) --held "$(HELD_MASKS)" --table $(COMPACT_METAL_ECO)/reports/masks.rst'

.PHONY: signoff-compact signoff-compact-eco signoff-compact-metal-eco handoff-compact compact-% compact-metal-%

signoff-compact:
	$(COMPACT_MAKE) signoff

signoff-compact-eco:
	$(COMPACT_MAKE) signoff-eco

signoff-compact-metal-eco:
	$(COMPACT_METAL_MAKE) signoff-eco

handoff-compact:
	$(COMPACT_MAKE) handoff-base handoff-eco
	$(COMPACT_METAL_MAKE) handoff-metal_eco

compact-metal-%:
	$(COMPACT_METAL_MAKE) $*

compact-%:
	$(COMPACT_MAKE) $*

# Low-power revision of the compact derivative: the register files' clocks gated by their accesses
# (lowpower/rtl.patch on a copy of the RTL), in the compact outline with its spare cells, with the
# compact settings and its own over them. Its ECO revisions take the rule select's patches on top of
# its own, in a copy of their own.
LOWPOWER := build/lowpower
LOWPOWER_ECO := build/lowpower_eco
LOWPOWER_METAL_ECO := build/lowpower_metal_eco
LOWPOWER_RTL := $(addprefix $(LOWPOWER_SRC_DIR)/src/,$(RTL_FILES))
LOWPOWER_MAKE = $(MAKE) BUILD=$(LOWPOWER) FLOORPLAN_WAIVERS= ECO=$(LOWPOWER_ECO) FLOW_VARIANT="flow/compact.tcl flow/lowpower.tcl" \
  RTL="$(LOWPOWER_RTL)" TEST_SOURCES=$(LOWPOWER_SRC_DIR)/src/design.json ECO_SRC=$(LOWPOWER_ECO_SRC_DIR)/src \
  ECO_CONFIG=signoff/$(TOP)_lowpower_eco.toml STARTING_UTILIZATION=69.0 \
  SIGNOFF_CONFIG=signoff/$(TOP)_lowpower.toml SIGNOFF_ECO_CONFIG=signoff/$(TOP)_lowpower_eco.toml \
  CHECK_TARGETS_SPARES="--more-exceptions scripts/spare_register_exceptions.csv" MACRO_CLOCK_EXCEPTIONS= LOOP_RESERVE=75 SIGNOFF_PROOF=1 \
  PICTURE=runs/layout_lowpower.png ECO_PICTURE=runs/layout_lowpower_eco.png HANDOFF=$(HANDOFF)/lowpower \
  WINDOW_CONFIG=signoff/$(TOP)_lowpower_window.toml

# the metal-only ECO of the low-power revision, on its own base's spares; masks against its own base
LOWPOWER_METAL_MAKE = $(LOWPOWER_MAKE) ECO=$(LOWPOWER_METAL_ECO) ECO_SCRIPT=flow/metal_eco.tcl ECO_EXCEPTIONS= ECO_REVISION=metal_eco \
  SIGNOFF_ECO_CONFIG=signoff/$(TOP)_lowpower_metal_eco.toml ECO_PICTURE=runs/layout_lowpower_metal_eco.png \
  ECO_MASK_CHECK='python3 scripts/gds_layer_diff.py --base $(LOWPOWER)/$(TOP).gds --changed $(LOWPOWER_METAL_ECO)/$(TOP).gds \
  --top $(TOP) --held "$(LOWPOWER_HELD_MASKS)" --table $(LOWPOWER_METAL_ECO)/reports/masks.rst'

.PHONY: signoff-lowpower signoff-lowpower-eco signoff-lowpower-metal-eco handoff-lowpower lowpower-% lowpower-metal-%

signoff-lowpower:
	$(LOWPOWER_MAKE) signoff

signoff-lowpower-eco:
	$(LOWPOWER_MAKE) signoff-eco

signoff-lowpower-metal-eco:
	$(LOWPOWER_METAL_MAKE) signoff-eco

handoff-lowpower:
	$(LOWPOWER_MAKE) handoff-base handoff-eco
	$(LOWPOWER_METAL_MAKE) handoff-metal_eco

lowpower-metal-%:
	$(LOWPOWER_METAL_MAKE) $*

lowpower-%:
	$(LOWPOWER_MAKE) $*

# 1.1 GHz speed grade of the low-power revision: the same RTL and outline, timed and laid out with the
# core clock at 909 ps (constraints/func_fast.sdc), with settings of its own over the low-power ones
# and its own spare mix. Its ECO revisions take the rule select's patches on top, as the low-power ones do.
FAST := build/fast
FAST_ECO := build/fast_eco
FAST_METAL_ECO := build/fast_metal_eco
FAST_RTL := $(addprefix $(FAST_SRC_DIR)/src/,$(RTL_FILES))
FAST_MAKE = $(MAKE) BUILD=$(FAST) ECO=$(FAST_ECO) FLOW_VARIANT="flow/compact.tcl flow/lowpower.tcl flow/fast.tcl" \
  RTL="$(FAST_RTL)" TEST_SOURCES=$(FAST_SRC_DIR)/src/design.json ECO_SRC=$(FAST_ECO_SRC_DIR)/src \
  ECO_CONFIG=signoff/$(TOP)_fast_eco.toml STARTING_UTILIZATION=69.0 SYNTH_CONSTRAINTS=constraints/func_fast.sdc \
  SIGNOFF_CONFIG=signoff/$(TOP)_fast.toml SIGNOFF_ECO_CONFIG=signoff/$(TOP)_fast_eco.toml \
  CHECK_TARGETS_SPARES="--more-exceptions scripts/spare_register_exceptions.csv" MACRO_CLOCK_EXCEPTIONS= LOOP_RESERVE=75 SIGNOFF_PROOF=1 \
  PICTURE=runs/layout_fast.png ECO_PICTURE=runs/layout_fast_eco.png HANDOFF=$(HANDOFF)/fast \
  WINDOW_CONFIG=signoff/$(TOP)_fast_window.toml FLOORPLAN_WAIVERS=

# the speed grade's metal-only ECO, on its own base's spares; masks against its own base
FAST_METAL_MAKE = $(FAST_MAKE) ECO=$(FAST_METAL_ECO) ECO_SCRIPT=flow/metal_eco.tcl ECO_EXCEPTIONS= ECO_REVISION=metal_eco \
  SIGNOFF_ECO_CONFIG=signoff/$(TOP)_fast_metal_eco.toml ECO_PICTURE=runs/layout_fast_metal_eco.png \
  ECO_MASK_CHECK='python3 scripts/gds_layer_diff.py --base $(FAST)/$(TOP).gds --changed $(FAST_METAL_ECO)/$(TOP).gds \
  --top $(TOP) --held "$(FAST_HELD_MASKS)" --table $(FAST_METAL_ECO)/reports/masks.rst'
FAST_HELD_MASKS := $(HELD_MASKS)

.PHONY: signoff-fast signoff-fast-eco signoff-fast-metal-eco handoff-fast fast-% fast-metal-%

signoff-fast:
	$(FAST_MAKE) signoff

signoff-fast-eco:
	$(FAST_MAKE) signoff-eco

signoff-fast-metal-eco:
	$(FAST_METAL_MAKE) signoff-eco

handoff-fast:
	$(FAST_MAKE) handoff-base handoff-eco
	$(FAST_METAL_MAKE) handoff-metal_eco

fast-metal-%:
	$(FAST_METAL_MAKE) $*

# Deep-table derivative of the low-power revision: 256 flow-table entries per bank in two register
# files each (deep/rtl.patch and deep/bench.patch on the low-power copy), in release 1.0's outline with
# its pins and M9 straps, with settings of its own over the low-power ones and its own spare mix. Its
# ECO revisions take the rule select's patches on top, as the low-power ones do.
DEEP := build/deep
DEEP_ECO := build/deep_eco
DEEP_METAL_ECO := build/deep_metal_eco
DEEP_RTL := $(addprefix $(DEEP_SRC_DIR)/src/,$(RTL_FILES))
DEEP_MAKE = $(MAKE) BUILD=$(DEEP) FLOORPLAN_WAIVERS= ECO=$(DEEP_ECO) FLOW_VARIANT="flow/compact.tcl flow/lowpower.tcl flow/deep.tcl" \
  RTL="$(DEEP_RTL)" TEST_SOURCES=$(DEEP_SRC_DIR)/src/design.json ECO_SRC=$(DEEP_ECO_SRC_DIR)/src \
  ECO_CONFIG=signoff/$(TOP)_deep_eco.toml STARTING_UTILIZATION=$(DEEP_UTILIZATION) \
  SIGNOFF_CONFIG=signoff/$(TOP)_deep.toml SIGNOFF_ECO_CONFIG=signoff/$(TOP)_deep_eco.toml \
  CHECK_TARGETS_SPARES="--more-exceptions scripts/spare_register_exceptions.csv" MACRO_CLOCK_EXCEPTIONS= LOOP_RESERVE=75 MACRO_CLOCK_PINS=40 SIGNOFF_PROOF=1 \
  PICTURE=doc/layout_deep.png ECO_PICTURE=runs/layout_deep_eco.png HANDOFF=$(HANDOFF)/deep \
  WINDOW_CONFIG=signoff/$(TOP)_deep_window.toml
# the derivative's starting utilization of release 1.0's core, in percent
DEEP_UTILIZATION := 72.47

# the derivative's metal-only ECO, on its own base's spares; masks against its own base
DEEP_METAL_MAKE = $(DEEP_MAKE) ECO=$(DEEP_METAL_ECO) ECO_SCRIPT=flow/metal_eco.tcl ECO_EXCEPTIONS= ECO_REVISION=metal_eco \
  SIGNOFF_ECO_CONFIG=signoff/$(TOP)_deep_metal_eco.toml ECO_PICTURE=runs/layout_deep_metal_eco.png \
  ECO_MASK_CHECK='python3 scripts/gds_layer_diff.py --base $(DEEP)/$(TOP).gds --changed $(DEEP_METAL_ECO)/$(TOP).gds \
  --top $(TOP) --held "$(HELD_MASKS)" --table $(DEEP_METAL_ECO)/reports/masks.rst'

.PHONY: signoff-deep signoff-deep-eco signoff-deep-metal-eco deep-power-window handoff-deep deep-% deep-metal-%

signoff-deep:
	$(DEEP_MAKE) signoff

signoff-deep-eco:
	$(DEEP_MAKE) signoff-eco

signoff-deep-metal-eco:
	$(DEEP_METAL_MAKE) signoff-eco

deep-power-window:
	$(DEEP_MAKE) power-window

handoff-deep:
	$(DEEP_MAKE) handoff-base handoff-eco
	$(DEEP_METAL_MAKE) handoff-metal_eco

.PHONY: deep-pick-coverage deep-pick-mutant

# both register files of every bank read and written, summed over the runs of deep-test-bench
deep-pick-coverage:
	python3 scripts/pick_coverage.py build/signoff/bench-$(TOP)_deep/bench --design $(DEEP_SRC_DIR)/src/design.json

# The pick bit left out of the distance compares in a copy of the derivative's RTL. The order run,
# which ends with the pair test, must fail on it with BENCH FAIL.
PICK_MUTANT := build/deep_pick_mutant
define PICK_MUTANT_DESIGN
import json, sys
path = sys.argv[1] + "/src/design.json"
design = json.loads(open(path).read().replace(sys.argv[2] + "/src/", sys.argv[1] + "/src/"))
design["bench"]["plusargs"] = ["+test=order"]
json.dump(design, open(path, "w"), indent=1)
endef
export PICK_MUTANT_DESIGN

define PICK_MUTANT_CONFIG
include = "signoff/$(TOP)_deep.limits.toml"
name = "$(TOP)_deep_pick_mutant"
design = "$(PICK_MUTANT)/src/design.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
endef
export PICK_MUTANT_CONFIG

deep-pick-mutant: $(DEEP_SRC_DIR)/src/design.json
	rm -rf $(PICK_MUTANT)
	mkdir -p $(PICK_MUTANT)
	cp -r $(DEEP_SRC_DIR)/src $(PICK_MUTANT)/src
	sed -f tests/cases/pick_dropped.sed $(DEEP_SRC_DIR)/src/rtl/bfc_bank.sv > $(PICK_MUTANT)/src/rtl/bfc_bank.sv
	if cmp -s $(DEEP_SRC_DIR)/src/rtl/bfc_bank.sv $(PICK_MUTANT)/src/rtl/bfc_bank.sv; then \
	  echo "pick mutant: tests/cases/pick_dropped.sed changed nothing in bfc_bank.sv"; exit 1; fi
	python3 -c "$$PICK_MUTANT_DESIGN" $(PICK_MUTANT) $(DEEP_SRC_DIR)
	echo "$$PICK_MUTANT_CONFIG" > $(PICK_MUTANT)/signoff.toml
	-signoff run $(PICK_MUTANT)/signoff.toml --only design,bench -j $(TEST_THREADS) --out build/signoff/deep-pick-mutant
	grep -m 5 '^BENCH FAIL' 'build/signoff/deep-pick-mutant/bench/run.test=order.log' \
	  || (echo "pick mutant: the order run did not fail with BENCH FAIL"; exit 1)

# the ECO copy's bench on the derivative: the locked ECO bench patch on the derivative's bench
.PHONY: deep-eco-test-bench
deep-eco-test-bench:
	$(DEEP_MAKE) SIGNOFF_CONFIG=signoff/$(TOP)_deep_eco.toml TEST_SOURCES=$(DEEP_ECO_SRC_DIR)/src/design.json test-bench

deep-metal-%:
	$(DEEP_METAL_MAKE) $*

deep-%:
	$(DEEP_MAKE) $*

# The loop's budget by bank and every endpoint by class on a routed database, under the variant's
# func constraints; speed-grade-figures gives them for the low-power base at 909 ps.
.PHONY: loop-budget endpoints speed-grade-figures
REPORT_DB = $(BUILD)/routed.odb
loop-budget: $(REPORT_DB)
	$(LAYOUT) flow/loop_budget.tcl > $(BUILD)/logs/loop_budget.log 2>&1 || (tail -30 $(BUILD)/logs/loop_budget.log; exit 1)

endpoints: $(REPORT_DB)
	ENDPOINT_STAGE=routed_$(ENDPOINT_PERIOD) $(LAYOUT) flow/endpoint_report.tcl > $(BUILD)/logs/endpoints.log 2>&1 \
	  || (tail -30 $(BUILD)/logs/endpoints.log; exit 1)
ENDPOINT_PERIOD := own

speed-grade-figures:
	$(LOWPOWER_MAKE) $(LOWPOWER)/routed.odb
	$(LOWPOWER_MAKE) FLOW_VARIANT="flow/compact.tcl flow/lowpower.tcl flow/fast.tcl" ENDPOINT_PERIOD=909 REPORT_DB= loop-budget endpoints

fast-%:
	$(FAST_MAKE) $*

# RTL tests: lint, then the sign-off command's function checks on the RTL, the bench, mutants and coverage
.PHONY: lint test model ci bench-four-state

lint: $(RTL)
	verilator --lint-only -Wall --top-module $(TOP) lint/verilator.vlt $(RTL) models/*.v tb/models/ICGx1_ASAP7_75t_L.v

# The function checks need no fixed thread count, so they take every core. A revision whose RTL is a
# changed copy names the copy's design description, which its configuration reads.
TEST_THREADS := $(shell nproc)
TEST_SOURCES :=

test: lint $(TEST_SOURCES)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(TEST_THREADS) --out build/signoff/test

# the bench alone, for a revision whose RTL differs from the base's only where the bench shows it
test-bench: lint $(TEST_SOURCES)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(TEST_THREADS) --out build/signoff/bench-$(basename $(notdir $(SIGNOFF_CONFIG)))

# Every bench run in four states, outside CI: the sign-off command runs the bench in two. A run
# passes on a zero exit and BENCH PASS as its last line.
bench-four-state:
	mkdir -p build/bench
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > build/bench/runs.txt
	status=0; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | sed -e 's/+test=//' -e 's/ +seed=/_/'); \
	  $(FOUR_STATE_BENCH) $$arguments > build/bench/$$name.log 2>&1 || status=1; \
	  tail -n 1 build/bench/$$name.log | grep -q '^BENCH PASS' || status=1; \
	  echo "$$name: $$(tail -n 1 build/bench/$$name.log)"; \
	done < build/bench/runs.txt; \
	exit $$status

# protocol and bank pipeline models, outside CI (needs the rumur package)
model:
	MODEL_THREADS=$(THREADS) bash model/run.sh build/model

# Everything CI runs, in four lanes side by side. The RTL lane: the base's function checks, the
# random-start run and the ECO's function checks, then the low-power RTL's bench with its ECO copy
# linted. The derivatives' RTL lane: the low-power RTL's bench at 1.1 GHz, whose only change from the
# base is the register files' clock gates (mutants and coverage of the shared RTL come from the base
# and ECO runs), with its ECO copy linted, then the deep-table derivative's bench with the pick
# coverage of its runs, its ECO copy linted, and its ECO copy's bench. The layout lanes:
# the flow through placement with its checks for the base, and for the speed grade, whose settings are
# the compact derivative's with the low-power revision's, which act only at the tree, and its own; that
# covers the compact and low-power flows up to placement as well, at 909 ps. The derivative's flow
# through placement, with its own floorplan, runs in a lane of its own.
.PHONY: ci-rtl ci-rtl-derivatives ci-layout ci-layout-deep
ci:
	$(MAKE) --no-print-directory --output-sync=recurse -j 4 ci-rtl ci-rtl-derivatives ci-layout ci-layout-deep

ci-rtl:
	$(MAKE) test
	$(MAKE) bench-random-start
	$(MAKE) eco-test
	$(LOWPOWER_MAKE) test-bench eco-lint

ci-rtl-derivatives:
	$(FAST_MAKE) test-bench eco-lint
	$(DEEP_MAKE) test-bench eco-lint
	$(MAKE) deep-pick-coverage
	$(MAKE) deep-eco-test-bench

ci-layout:
	$(MAKE) ci-flow
	$(FAST_MAKE) ci-flow

ci-layout-deep:
	$(DEEP_MAKE) ci-flow
