# FUNCTIONAL ECOS
# Revision a is the base with the patches in eco/a, revision b the base
# with those of eco/a and then eco/b, each applied in name order to a copy
# of the tracked tree under build/eco_REVISION/src. The copy's own synthesis
# gives the new netlist, and each level that the revision changes takes
# its previous revision's final database through the ECO stage.
ECO_PATCHES_a = $(sort $(wildcard eco/a/*.patch))
ECO_PATCHES_b = $(ECO_PATCHES_a) $(sort $(wildcard eco/b/*.patch))

# Start databases, one revision behind; the row of revision b is that of a.
ECO_START_a_sketch_row ?= build/sketch_row/9_final.odb
ECO_START_a_policer ?= build/policer/9_final.odb
ECO_START_b_policer ?= build/eco_a/policer/9_final.odb
ECO_ROW_a := build/eco_a/sketch_row
ECO_ROW_b := build/eco_a/sketch_row

.PHONY: eco eco-a eco-b eco-sources

# Each rule below is a stage in the Makefile's scheme: a hash of its
# inputs' content, and the result made again only when the hash changes.

# PATCHED SOURCES
# The copy is made again whenever a tracked file or a patch changes. Its
# build folder stays, so that the copy's own stages, which rerun on a
# change of their inputs' content, are not rebuilt for nothing. A dry run
# makes the copy and its hash for real, since the copy's own dry run reads
# the copy; it holds only the tracked files and the patches.
build/eco_%/src.hash: FORCE
	+$(call hash_inputs,$$(git ls-files) $(ECO_PATCHES_$*))

build/eco_%/src/.patched: build/eco_%/src.hash
	+mkdir -p build/eco_$*/src/build
	+find build/eco_$*/src -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	+git ls-files -z | xargs -0 cp --parents -t build/eco_$*/src
	+ln -sfn $(CURDIR)/build/kit build/eco_$*/src/build/kit
	+for patch in $(ECO_PATCHES_$*); do patch -p1 --no-backup-if-mismatch -d build/eco_$*/src < $$patch || exit 1; done
	+touch $@

eco-sources: build/eco_a/src/.patched build/eco_b/src/.patched

# Sign-off reads the patched sources through design files whose paths
# point into the copy.
eco_design = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2]; \
	d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	d["spec"] = p + d["spec"]; d["model"] = p + d["model"]; \
	json.dump(d, open(sys.argv[3], "w"), indent=2)' $(1) $(2) $(3)

build/eco_%/design_json.$(HASH): build/eco_%/src/.patched FORCE
	+$(call hash_inputs,build/eco_$*/src/design.json)

build/eco_%/design.json: build/eco_%/design_json.$(HASH)
	$(call eco_design,build/eco_$*/src/design.json,build/eco_$*/src/,$@)

build/eco_%/sketch_row_json.$(HASH): build/eco_%/src/.patched FORCE
	+$(call hash_inputs,build/eco_$*/src/designs/sketch_row.json)

build/eco_%/sketch_row.json: build/eco_%/sketch_row_json.$(HASH)
	$(call eco_design,build/eco_$*/src/designs/sketch_row.json,build/eco_$*/src/,$@)

# LEVEL STAGES
# Files that each session sources beside its stage script and the level's
# settings.
ECO_NETLIST_FILES := flow/lib/kit.tcl flow/lib/session.tcl flow/eco/views.tcl flow/eco/logic.tcl
ECO_ROUTE_FILES := $(addprefix flow/lib/,kit.tcl session.tcl checks.tcl report.tcl corners.tcl scan.tcl eco.tcl) \
	flow/eco/views.tcl flow/eco/logic.tcl
ECO_FINISH_FILES := $(addprefix flow/lib/,kit.tcl session.tcl checks.tcl report.tcl corners.tcl eco.tcl) flow/eco/views.tcl

# Row views of a revision's top: revision, level. The top of either
# revision is timed against revision a's rows (ROW_VIEWS, read by
# flow/eco/views.tcl), as its sign-off reads them, not against the base's
# that flow/lib/kit.tcl names.
eco_row_lef = $(if $(filter policer,$(2)),$(ECO_ROW_$(1))/abstract/sketch_row.lef)
eco_row_libs = $(if $(filter policer,$(2)),$(foreach corner,$(CORNERS),$(ECO_ROW_$(1))/abstract/sketch_row_$(corner).lib))
eco_row_views = $(if $(filter policer,$(2)),ROW_VIEWS=$(ECO_ROW_$(1))/abstract)

# eco_level: revision, level. The copy's synthesis is run by the copy's
# own Makefile, which keeps its own hash; that hash is read with the
# netlist, so that a dry run, which cannot see the new netlist, shows the
# stages after a synthesis that would rerun. The new netlist's logic is
# written out in a session of its own, then the ECO stage edits a copy of
# the start database's design and routes what it touched.
define eco_level
build/eco_$(1)/src/build/$(2)/1_synth.v: build/eco_$(1)/src/.patched FORCE | $$(KIT_LIBS)
	$$(MAKE) -C build/eco_$(1)/src THREADS=$$(THREADS) build/$(2)/1_synth.v

build/eco_$(1)/$(2)/logic.$$(HASH): build/eco_$(1)/src/build/$(2)/1_synth.v $(call eco_row_lef,$(1),$(2)) FORCE
	+$$(call hash_inputs,$$< build/eco_$(1)/src/build/$(2)/1_synth.$$(HASH) flow/stages/eco_netlist.tcl \
		$$(ECO_NETLIST_FILES) flow/$(2)/setup.tcl constraints/$(2).func.sdc $(call eco_row_lef,$(1),$(2)))

build/eco_$(1)/$(2)/logic.tcl: build/eco_$(1)/$(2)/logic.$$(HASH)
	LEVEL=$(2) NETLIST=build/eco_$(1)/src/build/$(2)/1_synth.v LOGIC=$$@ $(call eco_row_views,$(1),$(2)) \
		$$(OPENROAD) -log $$(@D)/logs/eco_netlist.log flow/stages/eco_netlist.tcl

build/eco_$(1)/$(2)/8_route.$$(HASH): $$(ECO_START_$(1)_$(2)) build/eco_$(1)/$(2)/logic.tcl $(call eco_row_libs,$(1),$(2)) FORCE
	+$$(call hash_inputs,$$(ECO_START_$(1)_$(2)) build/eco_$(1)/$(2)/logic.tcl flow/stages/eco_function.tcl \
		$$(wildcard eco/$(1)/$(2).tcl) $$(ECO_ROUTE_FILES) flow/$(2)/setup.tcl flow/$(2)/routing.tcl \
		constraints/$(2).func.sdc $(call eco_row_libs,$(1),$(2)))

build/eco_$(1)/$(2)/8_route.odb: build/eco_$(1)/$(2)/8_route.$$(HASH)
	LEVEL=$(2) START=$$(ECO_START_$(1)_$(2)) LOGIC=build/eco_$(1)/$(2)/logic.tcl OUT=$$(@D) TAG=eco_$(1) \
		SETTINGS=$$(wildcard eco/$(1)/$(2).tcl) $(call eco_row_views,$(1),$(2)) \
		$$(OPENROAD) -log $$(@D)/logs/eco.log flow/stages/eco_function.tcl

build/eco_$(1)/$(2)/9_final.$$(HASH): build/eco_$(1)/$(2)/8_route.odb $(call eco_row_libs,$(1),$(2)) FORCE
	+$$(call hash_inputs,$$< $$(@D)/8_route.spef flow/stages/eco_finish.tcl $$(ECO_FINISH_FILES) \
		flow/$(2)/setup.tcl constraints/$(2).func.sdc $(call eco_row_libs,$(1),$(2)))

build/eco_$(1)/$(2)/9_final.odb: build/eco_$(1)/$(2)/9_final.$$(HASH)
	LEVEL=$(2) OUT=$$(@D) TAG=eco_$(1) $(call eco_row_views,$(1),$(2)) \
		$$(OPENROAD) -log $$(@D)/logs/eco_finish.log flow/stages/eco_finish.tcl

build/eco_$(1)/$(2)/1_synth.$$(HASH): build/eco_$(1)/src/build/$(2)/1_synth.v FORCE
	+$$(call hash_inputs,$$< build/eco_$(1)/src/build/$(2)/1_synth.$$(HASH))

build/eco_$(1)/$(2)/1_synth.v: build/eco_$(1)/$(2)/1_synth.$$(HASH)
	cp build/eco_$(1)/src/build/$(2)/1_synth.v $$@

build/eco_$(1)/$(2)/final_gds.$$(HASH): build/eco_$(1)/$(2)/9_final.odb $(if $(filter policer,$(2)),$(ECO_ROW_$(1))/final.gds) FORCE
	+$$(call hash_inputs,$$(@D)/9_final.def $$(@D)/9_final.lefs flow/stages/stream.py \
		$(if $(filter policer,$(2)),$(ECO_ROW_$(1))/final.gds))

build/eco_$(1)/$(2)/final.gds: build/eco_$(1)/$(2)/final_gds.$$(HASH)
	klayout -zz -r flow/stages/stream.py -rd def_file=$$(@D)/9_final.def \
		-rd "lefs=$$$$(cat $$(@D)/9_final.lefs)" -rd layer_map=$$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		-rd "gds_files=$$(wildcard $$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds) $(if $(filter policer,$(2)),$(ECO_ROW_$(1))/final.gds)" \
		-rd output=$$@ > $$(@D)/logs/final_gds.log 2>&1

eco-$(1): build/eco_$(1)/$(2)/final.gds build/eco_$(1)/$(2)/1_synth.v
endef

$(eval $(call eco_level,a,sketch_row))
$(eval $(call eco_level,a,policer))
$(eval $(call eco_level,b,policer))

eco-a: build/eco_a/design.json build/eco_a/sketch_row.json
eco-b: build/eco_b/design.json build/eco_b/sketch_row.json
eco: eco-a eco-b

# ROW VIEWS OF REVISION A
# The top's ECO stages and sign-off of either revision read them. The LEF
# is the base's, since the ECO keeps the row's outline and pins; the
# timing views are written by the project's abstract stage, run in the
# copy on the ECO's database.
build/eco_a/sketch_row/abstract_lef.$(HASH): build/sketch_row/abstract/sketch_row.lef FORCE
	+$(call hash_inputs,$<)

build/eco_a/sketch_row/abstract/sketch_row.lef: build/eco_a/sketch_row/abstract_lef.$(HASH)
	@mkdir -p $(@D)
	cp build/sketch_row/abstract/sketch_row.lef $@

ECO_ABSTRACT_FILES := $(addprefix build/eco_a/src/,flow/stages/abstract.tcl $(LIBRARY) flow/lib/port_timing.tcl flow/sketch_row/setup.tcl \
	constraints/sketch_row.func.sdc)

build/eco_a/sketch_row/abstract.$(HASH): build/eco_a/sketch_row/9_final.odb build/eco_a/src/.patched FORCE
	+$(call hash_inputs,$< build/eco_a/sketch_row/9_final.spef $(ECO_ABSTRACT_FILES))

build/eco_a/sketch_row/abstract/sketch_row_%.lib: build/eco_a/sketch_row/abstract.$(HASH)
	@mkdir -p $(@D) build/eco_a/src/build/sketch_row/abstract
	ln -sf $(CURDIR)/build/eco_a/sketch_row/9_final.odb build/eco_a/src/build/sketch_row/9_final.odb
	ln -sf $(CURDIR)/build/eco_a/sketch_row/9_final.spef build/eco_a/src/build/sketch_row/9_final.spef
	cd build/eco_a/src && LEVEL=sketch_row VIEW=lib CORNER=$* $(OPENROAD) -log build/sketch_row/abstract_$*.log flow/stages/abstract.tcl
	cp build/eco_a/src/build/sketch_row/abstract/sketch_row_$*.lib $@

ECO_ROW_VIEWS := $(foreach view,sketch_row.lef sketch_row_SS.lib sketch_row_TT.lib sketch_row_FF.lib,build/eco_a/sketch_row/abstract/$(view))
eco-a: $(ECO_ROW_VIEWS)

# SCAN SHIFT OF THE ECO NETLISTS
# The top's chains pass through the rows of its revision.
ECO_SCAN := build/eco_sim
eco-scan-a-row: build/eco_a/sketch_row/9_final.odb $(KIT_LIBS)
	$(call scan_build,$(ECO_SCAN)/a_sketch_row,sketch_row,build/eco_a/sketch_row/9_final_netlist.v,)
	$(call scan_run,$(ECO_SCAN)/a_sketch_row)

eco-scan-a-top eco-scan-b-top: eco-scan-%-top: build/eco_%/policer/9_final.odb build/eco_a/sketch_row/9_final.odb $(KIT_LIBS)
	$(call scan_build,$(ECO_SCAN)/$*_policer,policer,build/eco_$*/policer/9_final_netlist.v build/eco_a/sketch_row/9_final_netlist.v,-DTOP_LEVEL)
	$(call scan_run,$(ECO_SCAN)/$*_policer)

eco-scan: eco-scan-a-row eco-scan-a-top eco-scan-b-top
.PHONY: eco-scan eco-scan-a-row eco-scan-a-top eco-scan-b-top

# CLOCK LEAF CHECK
# The ECO stage stops when a new register is off the clock leaves. It must
# do so for ECO (a)'s register of the exact table moved to the input net
# of the nearest clock gate.
ECO_CLOCK_CASE_DB ?= build/eco_a/policer/9_final.odb
ECO_CLOCK_CASE := build/eco_case
eco-clock-fails: $(ECO_CLOCK_CASE_DB) $(ECO_ROW_VIEWS) $(KIT_LIBS)
	rm -rf $(ECO_CLOCK_CASE) && mkdir -p $(ECO_CLOCK_CASE)
	! LEVEL=policer DB=$(ECO_CLOCK_CASE_DB) REGISTER='u_exact_table.length_s5\[14\]' ROW_VIEWS=build/eco_a/sketch_row/abstract \
		$(OPENROAD) -log $(ECO_CLOCK_CASE)/clock_leaf.log tests/cases/eco_clock/gate_input.tcl > $(ECO_CLOCK_CASE)/clock_leaf.out 2>&1
	grep 'length_s5.*is no register leaf, it feeds .* of the clock network' $(ECO_CLOCK_CASE)/clock_leaf.out
	@echo "the ECO stage's clock leaf check fails on a new register at a clock gate's input, as it must"
.PHONY: eco-clock-fails

# CHAIN ORDER CHECK
# The ECO stage stops when its new registers do not follow their chained
# register in the order spliced. It must do so for two registers of a
# chain given in reverse order.
eco-scan-order-fails: $(ECO_CLOCK_CASE_DB)
	rm -rf $(ECO_CLOCK_CASE)/scan && mkdir -p $(ECO_CLOCK_CASE)/scan
	! DB=$(ECO_CLOCK_CASE_DB) $(OPENROAD) -log $(ECO_CLOCK_CASE)/scan/order.log tests/cases/eco_scan/reverse_order.tcl \
		> $(ECO_CLOCK_CASE)/scan/order.out 2>&1
	grep 'runs .*, not in the order spliced' $(ECO_CLOCK_CASE)/scan/order.out
	@echo "the ECO stage's chain order check fails on two registers in reverse order, as it must"
.PHONY: eco-scan-order-fails

# SIGN-OFF OF THE ECO REVISIONS
eco-signoff: eco
	status=0; \
	$(SIGNOFF) signoff/sketch_row_eco_a.toml || status=1; \
	$(SIGNOFF) signoff/policer_eco_a.toml || status=1; \
	$(SIGNOFF) signoff/policer_eco_b.toml || status=1; \
	$(MAKE) -k eco-scan || status=1; \
	$(MAKE) -k eco-project-checks || status=1; \
	exit $$status
.PHONY: eco-signoff

# The project's checks on each revision's sign-off folders. Revision b
# keeps revision a's row.
eco-project-checks: eco-project-checks-a eco-project-checks-b
eco-project-checks-a eco-project-checks-b: eco-project-checks-%:
	$(MAKE) -k project-checks SIGNOFF_OUT_policer=build/signoff/policer-eco_$* \
		SIGNOFF_OUT_sketch_row=build/signoff/sketch_row-eco_a CHECK_LOGS=build/project_checks_eco_$* \
		ROW_VIEWS=build/eco_a/sketch_row/abstract
.PHONY: eco-project-checks eco-project-checks-a eco-project-checks-b
