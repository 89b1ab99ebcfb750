# HAND-OFF VIEWS
# The views that the chip takes of each level, written from the final
# databases of one revision. The base keeps them under build/LEVEL, and
# an ECO revision (eco_a, eco_b) under build/REVISION/LEVEL. Nothing here
# builds a database: a missing input stops the target with its name.
REVISION ?= base
HANDOFF_LEVELS := sketch_row policer
HANDOFF_CORNERS := $(CORNERS)
HANDOFF_MODES := func shift

ifeq ($(REVISION),base)
HANDOFF_FROM := build
HANDOFF_TO := build/handoff
else
HANDOFF_FROM := build/$(REVISION)
HANDOFF_TO := build/handoff/$(REVISION)
endif

# Each level's final databases. Revision b changes only the top, and its
# row is revision a's (flow/eco.mk).
HANDOFF_FROM_policer := $(HANDOFF_FROM)
HANDOFF_FROM_sketch_row := $(if $(filter eco_b,$(REVISION)),build/eco_a,$(HANDOFF_FROM))

# The top's constraints are written with the row's views of the same
# revision, and the row hands off its abstract stage's LEF, with which the
# top was built.
HANDOFF_BLOCK_VIEWS := $(HANDOFF_FROM_sketch_row)/sketch_row/abstract
HANDOFF_INPUTS_sketch_row := $(HANDOFF_BLOCK_VIEWS)/sketch_row.lef
HANDOFF_INPUTS_policer := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BLOCK_VIEWS)/sketch_row_$(corner).lib)

# The top's timing model links the row's delivered netlist and parasitics
# (flow/stages/handoff.tcl) in an sta session.
HANDOFF_MODEL_INPUTS_sketch_row :=
HANDOFF_MODEL_INPUTS_policer := $(HANDOFF_TO)/policer/policer.v $(HANDOFF_TO)/sketch_row/sketch_row.v \
	$(HANDOFF_TO)/sketch_row/sketch_row_%.spef

HANDOFF_SCRIPTS := flow/stages/handoff.tcl flow/lib/kit.tcl flow/lib/session.tcl flow/lib/checks.tcl flow/lib/port_timing.tcl

# The constraints are written with the sequential views' copies, made as
# for the project's flat timing (flow/signoff.mk).
HANDOFF_SEQ := $(foreach corner,$(HANDOFF_CORNERS),$(foreach vt,LVT RVT SLVT,\
	build/kit/seq/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

handoff_views = $(addprefix $(HANDOFF_TO)/$(1)/$(1),.gds .lef .v .pg.v .def \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef _$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

handoff_session = LEVEL=$(1) FINAL=$(HANDOFF_FROM_$(1))/$(1) OUT=$(HANDOFF_TO)/$(1) BLOCK_VIEWS=$(HANDOFF_BLOCK_VIEWS) \
	VIEW=$(2) $(OPENROAD) -log $(HANDOFF_TO)/$(1)/logs/$(3).log flow/stages/handoff.tcl

handoff_model_session = LEVEL=$(1) FINAL=$(HANDOFF_FROM_$(1))/$(1) OUT=$(HANDOFF_TO)/$(1) BLOCK_VIEWS=$(HANDOFF_BLOCK_VIEWS) \
	DELIVERED=$(HANDOFF_TO) VIEW=lib $(STA) flow/stages/handoff.tcl > $(HANDOFF_TO)/$(1)/logs/$(2).log 2>&1 \
	|| { tail -20 $(HANDOFF_TO)/$(1)/logs/$(2).log; exit 1; }

# Each level's views. The inputs' hash reruns the views when a database
# changes, and its check names the first input that is missing.
define handoff_rules
$(HANDOFF_TO)/$(1)/inputs.hash: $(KIT_LIBS) $(HANDOFF_SEQ) FORCE
	@for file in $(HANDOFF_FROM_$(1))/$(1)/9_final.odb $(HANDOFF_FROM_$(1))/$(1)/final.gds $(HANDOFF_INPUTS_$(1)); do \
		if [ ! -s $$$$file ]; then echo "handoff: $$$$file is missing; the $(REVISION) revision of $(1) is not built" >&2; exit 1; fi; \
	done
	@mkdir -p $$(@D)/logs
	@sha256sum $(HANDOFF_FROM_$(1))/$(1)/9_final.odb $(HANDOFF_FROM_$(1))/$(1)/final.gds $(HANDOFF_INPUTS_$(1)) \
		$(HANDOFF_SCRIPTS) flow/$(1)/setup.tcl $(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(HANDOFF_TO)/$(1)/$(1).gds: $(HANDOFF_TO)/$(1)/inputs.hash
	install -m 644 $(HANDOFF_FROM_$(1))/$(1)/final.gds $$@

$(HANDOFF_TO)/$(1)/$(1).lef $(HANDOFF_TO)/$(1)/$(1).v $(HANDOFF_TO)/$(1)/$(1).pg.v $(HANDOFF_TO)/$(1)/$(1).def &: \
		$(HANDOFF_TO)/$(1)/inputs.hash
	$$(call handoff_session,$(1),layout,layout)

$(HANDOFF_TO)/$(1)/$(1)_%.spef: $(HANDOFF_TO)/$(1)/inputs.hash
	CORNER=$$* $$(call handoff_session,$(1),spef,spef_$$*)

$(HANDOFF_TO)/$(1)/$(1)_%.lib: $(HANDOFF_TO)/$(1)/$(1)_%.spef $(HANDOFF_MODEL_INPUTS_$(1))
	CORNER=$$* $$(if $(HANDOFF_MODEL_INPUTS_$(1)),$$(call handoff_model_session,$(1),lib_$$*),$$(call handoff_session,$(1),lib,lib_$$*))

$(HANDOFF_TO)/$(1)/$(1).%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TO)/$(1)/$(1)_$(corner).spef)
	MODE=$$* $$(call handoff_session,$(1),sdc,sdc_$$*)

$(HANDOFF_TO)/$(1)/SHA256SUMS: $(call handoff_views,$(1))
	cd $$(@D) && sha256sum $$(notdir $$^) > SHA256SUMS

handoff-$(1): $(HANDOFF_TO)/$(1)/SHA256SUMS
	@ls -l $(call handoff_views,$(1))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

handoff: $(foreach level,$(HANDOFF_LEVELS),handoff-$(level))

.PHONY: handoff $(foreach level,$(HANDOFF_LEVELS),handoff-$(level))
