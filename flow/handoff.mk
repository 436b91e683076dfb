# Hand-off views of every revision, from their routed databases; each derivative's in a folder of its own

HANDOFF := build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

.PHONY: handoff handoff-base handoff-eco handoff-recheck

handoff: handoff-base handoff-eco handoff-compact handoff-lowpower handoff-fast

# A stamp holds the checksums of its inputs and is rewritten only when they change, so a view is
# made again on new content and not on a new file time alone.
handoff-recheck:

define handoff_stamp
	mkdir -p $(@D)
	sha256sum $(filter-out handoff-recheck,$^) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A session that fails takes its views with it, so that the next make runs it again.
# $(1) environment, $(2) views, $(3) script, $(4) log
define handoff_session
	rm -f $(2)
	$(1) $(LAYOUT) $(3) > $(4) 2>&1 || (rm -f $(2); tail -30 $(4); exit 1)
endef

# Rules of one revision: $(1) its name, $(2) the folder of its routed database and GDS
define handoff_revision

$(1)_SESSION := HANDOFF_SOURCE=$(2) HANDOFF_VIEWS=$(HANDOFF)/$(1) HANDOFF_WORK=$(HANDOFF)/work/$(1)
$(1)_VIEWS := $(addprefix $(HANDOFF)/$(1)/,$(TOP).gds $(TOP).lef $(TOP).v $(TOP)_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(TOP)_$(mode).sdc))

handoff-$(1): $(HANDOFF)/work/$(1)/files.rst
	cat $$<

$(HANDOFF)/work/$(1)/files.rst: $$($(1)_VIEWS) scripts/release_files.py
	python3 scripts/release_files.py $(HANDOFF)/$(1) --top $(TOP) --corners $(HANDOFF_CORNERS) \
	  --modes $(HANDOFF_MODES) > $$@.new || (rm -f $$@.new; exit 1)
	mv $$@.new $$@

$(HANDOFF)/work/$(1)/database.inputs: $(2)/routed.odb handoff-recheck
	$$(handoff_stamp)

# GDS
$(HANDOFF)/work/$(1)/gds.inputs: $(2)/$(TOP).gds handoff-recheck
	$$(handoff_stamp)

$(HANDOFF)/$(1)/$(TOP).gds: $(HANDOFF)/work/$(1)/gds.inputs
	mkdir -p $$(@D)
	cp $(2)/$(TOP).gds $$@

# abstract and netlists
$(HANDOFF)/work/$(1)/abstract.inputs: $(HANDOFF)/work/$(1)/database.inputs flow/handoff.tcl \
  flow/settings.tcl flow/setup.tcl handoff-recheck
	$$(handoff_stamp)

$(HANDOFF)/$(1)/$(TOP).lef $(HANDOFF)/$(1)/$(TOP).v $(HANDOFF)/$(1)/$(TOP)_pg.v &: $(HANDOFF)/work/$(1)/abstract.inputs
	mkdir -p $(HANDOFF)/$(1)
	$$(call handoff_session,$$($(1)_SESSION),$(addprefix $(HANDOFF)/$(1)/,$(TOP).lef $(TOP).v $(TOP)_pg.v),flow/handoff.tcl,$(HANDOFF)/work/$(1)/abstract.log)

# SDC of each mode
$(HANDOFF)/work/$(1)/sdc_%.inputs: $(HANDOFF)/work/$(1)/database.inputs flow/handoff_sdc.tcl \
  $(FLOW_COMMON) $(SDC) /opt/signoff/sdc.tcl handoff-recheck
	$$(handoff_stamp)

$(HANDOFF)/$(1)/$(TOP)_%.sdc: $(HANDOFF)/work/$(1)/sdc_%.inputs
	mkdir -p $(HANDOFF)/$(1)
	$$(call handoff_session,$$($(1)_SESSION) HANDOFF_MODE=$$*,$$@,flow/handoff_sdc.tcl,$(HANDOFF)/work/$(1)/sdc_$$*.log)

# timing model and parasitics of each corner, timed from the func SDC
$(HANDOFF)/work/$(1)/model_%.inputs: $(HANDOFF)/work/$(1)/database.inputs $(HANDOFF)/$(1)/$(TOP)_func.sdc \
  flow/handoff_model.tcl flow/settings.tcl flow/checks.tcl flow/wires.tcl handoff-recheck
	$$(handoff_stamp)

$(HANDOFF)/$(1)/$(TOP)_%.lib $(HANDOFF)/$(1)/$(TOP)_%.spef: $(HANDOFF)/work/$(1)/model_%.inputs
	$$(call handoff_session,$$($(1)_SESSION) HANDOFF_CORNER=$$*,$(HANDOFF)/$(1)/$(TOP)_$$*.lib $(HANDOFF)/$(1)/$(TOP)_$$*.spef,flow/handoff_model.tcl,$(HANDOFF)/work/$(1)/model_$$*.log)

.SECONDARY: $(foreach step,$(HANDOFF_MODES:%=sdc_%) $(HANDOFF_CORNERS:%=model_%),$(HANDOFF)/work/$(1)/$(step).inputs)

endef

$(eval $(call handoff_revision,base,$(BUILD)))
$(eval $(call handoff_revision,$(ECO_REVISION),$(ECO)))
