THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR := /tmp

YOSYS := yosys -q
# Each session runs through flow/openroad.sh, with address randomization
# off and a fixed environment, so that its result repeats in any checkout.
OPENROAD = $(STAGE_ENV) flow/openroad.sh -no_init -no_splash -exit -threads $(or $(STAGE_THREADS),$(THREADS))

# The top's stages run at fixed thread counts, whatever THREADS says: 6
# up to global route (R115's count, which R126 kept), and 14 from the
# detailed route on, since that route is most of a run (R126's had five
# of its passes in 3 h 15 min at 10 threads); the row's run at THREADS.
# The placement and tree stages of both levels run on one thread, the
# count of the probes that the launcher's environment was chosen on
# (EP11 to EP25). Before the launcher, the row's tree stage at 4 threads
# gave R32's database in 2 of 8 runs (R122, DP1 to DP4); whether several
# threads repeat through the launcher was not run. A stage's thread count
# is not a hash input, nor is the launcher.
TOP_PLACE_THREADS := 6
TOP_ROUTE_THREADS := 14
MIRROR_THREADS := 1
$(foreach stage,2_floorplan 3_pdn 4_gpl 7_grt,build/policer/$(stage).odb): \
	private STAGE_THREADS := $(TOP_PLACE_THREADS)
$(foreach stage,8_route 8_swap 8_eco 9_final,build/policer/$(stage).odb): \
	private STAGE_THREADS := $(TOP_ROUTE_THREADS)
$(foreach level,sketch_row policer,$(foreach stage,5_place 6_cts,build/$(level)/$(stage).odb)): \
	private STAGE_THREADS := $(MIRROR_THREADS)
# With the launcher's environment alone the top's tree stage mirrored
# 16,609 cells, and with a time zone added R121's 16,610; the row's tree
# stage gives R32's without it and another with it (EP17 to EP25).
build/policer/6_cts.odb: private STAGE_ENV := SESSION_TZ=UTC
SIGNOFF := signoff run -j $(THREADS)

.PHONY: all kit synth floorplan place abstract picture early ci ci-function ci-flow check-targets check-targets-fails row-bus-registers row-bus-registers-fails clean-flow FORCE
.SECONDARY:
.DELETE_ON_ERROR:

all: place

# KIT
# Run-time copies of the kit's gzipped Liberty, every flavour and corner.
CORNERS := SS TT FF
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIBS := $(foreach corner,$(CORNERS),$(foreach vt,LVT RVT SLVT,\
	build/kit/lib/asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib \
	build/kit/lib/asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib \
	build/kit/lib/asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib \
	build/kit/lib/asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib))

kit: $(KIT_LIBS)

build/kit/lib/%.lib: $(PLATFORM_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# INPUTS
# RTL comes from the design files, without the macros' simulation models.
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("rtl/macros/")))' $(1))
RTL_sketch_row = $(call rtl_files,designs/sketch_row.json)
RTL_policer = $(call rtl_files,design.json)

LIBRARY := flow/lib/kit.tcl flow/lib/session.tcl flow/lib/checks.tcl flow/lib/layout.tcl flow/lib/scan.tcl flow/lib/report.tcl
SESSION = $(LIBRARY) flow/$*/setup.tcl flow/$*/routing.tcl constraints/$*.func.sdc
ABSTRACT := build/sketch_row/abstract/sketch_row.lef \
	build/sketch_row/abstract/sketch_row_SS.lib \
	build/sketch_row/abstract/sketch_row_TT.lib \
	build/sketch_row/abstract/sketch_row_FF.lib

# A stage reruns when the hash of its inputs changes, not their dates.
# The hash commands are marked to run under make -n and -t too (each call
# as well, since -t reads the mark before the call is expanded): -t then
# writes the hashes of the present inputs. A dry run (-n or -q) writes the
# hash of a rule named with $(HASH) into a copy of the real one (.dry) and
# leaves the real one alone. The copies are dated at the start of the run,
# so that only an input that make would build again is newer than its
# copy. Such an input counts as changed, since its content is not known
# yet. An unchanged copy takes the real hash's date back.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS)))
HASH := hash$(if $(DRY_RUN),.dry)
ifneq ($(DRY_RUN),)
$(shell find build/ -name '*.hash.dry' -delete 2> /dev/null; \
	find build/ -name '*.hash' -exec sh -c 'for file; do cp $$file $$file.dry; done' sh {} + 2> /dev/null)
endif

define hash_inputs
+@mkdir -p $(@D)/logs $(@D)/reports
+@sha256sum $(1) > $@.new$(if $(filter %.dry,$@), 2> /dev/null; sed -i 's/[.]dry$$//' $@.new; \
	for file in $(filter-out FORCE,$?); do [ $$file -nt $@ ] || echo "$$file is made again" >> $@.new; done; true)
+@if cmp -s $@.new $@; then rm $@.new$(if $(filter %.dry,$@),; touch -r $(basename $@) $@); else mv $@.new $@; fi
endef

# One openroad stage: its hash over the previous stage's result, the files
# in HASH_BEFORE_<stage>, its stage script and the files in HASH_<stage>
# (both read when the rule runs, so they may name $* and the level's
# files), and the database that the stage script writes.
define openroad_stage
build/%/$(1).$(HASH): build/%/$(2) FORCE
	+$$(call hash_inputs,$$< $$(HASH_BEFORE_$(1)) flow/stages/$(3).tcl $$(HASH_$(1)))

build/%/$(1).odb: build/%/$(1).$(HASH)
	LEVEL=$$* $$(OPENROAD) -log build/$$*/logs/$(1).log flow/stages/$(3).tcl
endef

# STAGES
build/%/1_synth.$(HASH): $(KIT_LIBS) FORCE
	+$(call hash_inputs,$(sort $(RTL_$*) $(RTL_sketch_row)) flow/stages/synth.tcl flow/lib/kit.tcl flow/$*/setup.tcl)

build/%/1_synth.v: build/%/1_synth.$(HASH)
	LEVEL=$* RTL_FILES="$(RTL_$*)" BLOCK_FILES="$(RTL_sketch_row)" $(YOSYS) -l build/$*/logs/1_synth.log -c flow/stages/synth.tcl

HASH_2_floorplan = flow/$*/floorplan.tcl $(SESSION)
$(eval $(call openroad_stage,2_floorplan,1_synth.v,floorplan))
build/policer/2_floorplan.$(HASH): $(ABSTRACT)

HASH_3_pdn = flow/$*/pdn.tcl $(SESSION)
$(eval $(call openroad_stage,3_pdn,2_floorplan.odb,pdn))

# The top's sessions read the row's timing views from the floorplan on,
# and its placement is timing-driven, so they are inputs of both placement
# stages. A make with -j2 found the floorplan waiting on the LEF alone.
PLACE_VIEWS_sketch_row :=
PLACE_VIEWS_policer := $(filter %.lib,$(ABSTRACT))

# A level's regions, if it has any, are made in this stage.
HASH_4_gpl = $(SESSION) $(wildcard flow/$*/regions.tcl) $(PLACE_VIEWS_$*)
$(eval $(call openroad_stage,4_gpl,3_pdn.odb,gpl))

HASH_5_place = $(SESSION) $(PLACE_VIEWS_$*)
$(eval $(call openroad_stage,5_place,4_gpl.odb,place))

# A picture of the placement, from its DEF.
build/%/5_place.png: build/%/5_place.odb flow/stages/picture.py
	klayout -zz -r flow/stages/picture.py -rd layout_file=build/$*/5_place.def \
		-rd "lefs=$$(cat build/$*/5_place.lefs)" -rd image=$@ -rd width=1600

# ROW VIEWS FOR THE TOP
# The LEF comes from the placed row, whose outline and pins are fixed, so
# that the top can be placed before the row is routed. The timing views
# come from the routed row with its extracted parasitics; each corner's
# is written in a session of its own, since with several corners loaded
# every view gets the slow clock-to-output.
build/sketch_row/abstract_lef.$(HASH): build/sketch_row/5_place.odb FORCE
	+$(call hash_inputs,$< flow/stages/abstract.tcl $(LIBRARY) flow/sketch_row/setup.tcl)

build/sketch_row/abstract/sketch_row.lef: build/sketch_row/abstract_lef.$(HASH)
	@mkdir -p $(@D)
	LEVEL=sketch_row VIEW=lef CORNER=SS $(OPENROAD) -log build/sketch_row/logs/abstract_lef.log flow/stages/abstract.tcl

build/sketch_row/abstract.$(HASH): build/sketch_row/9_final.odb FORCE
	+$(call hash_inputs,$< build/sketch_row/9_final.spef flow/stages/abstract.tcl $(LIBRARY) flow/lib/port_timing.tcl \
		flow/sketch_row/setup.tcl constraints/sketch_row.func.sdc)

build/sketch_row/abstract/sketch_row_%.lib: build/sketch_row/abstract.$(HASH)
	@mkdir -p $(@D)
	LEVEL=sketch_row VIEW=lib CORNER=$* $(OPENROAD) -log build/sketch_row/logs/abstract_$*.log flow/stages/abstract.tcl

# SHORTCUTS
synth: build/sketch_row/1_synth.v build/policer/1_synth.v
floorplan: build/sketch_row/3_pdn.odb build/policer/3_pdn.odb
place: build/sketch_row/5_place.odb build/policer/5_place.odb
abstract: $(ABSTRACT)
picture: build/sketch_row/5_place.png build/policer/5_place.png

# The small pictures that the README shows, committed with this rule.
doc/images/%_place.png: build/%/5_place.odb flow/stages/picture.py
	@mkdir -p $(@D)
	klayout -zz -r flow/stages/picture.py -rd layout_file=build/$*/5_place.def \
		-rd "lefs=$$(cat build/$*/5_place.lefs)" -rd image=$@ -rd width=900

doc/images/%_final.png: build/%/9_final.odb flow/stages/picture.py
	@mkdir -p $(@D)
	klayout -zz -r flow/stages/picture.py -rd layout_file=build/$*/9_final.def \
		-rd "lefs=$$(cat build/$*/9_final.lefs)" -rd image=$@ -rd width=900

# EARLY SIGN-OFF
# Constraints and taps of each level, each run in a folder of its own.
EARLY_ROW ?= build/sketch_row/5_place.odb
EARLY_TOP ?= build/policer/1_synth.v

early: $(EARLY_ROW) $(EARLY_TOP)
	$(SIGNOFF) signoff/sketch_row.toml --early $(EARLY_ROW) --out build/signoff/sketch_row.early
	$(SIGNOFF) signoff/policer.toml --early $(EARLY_TOP) --out build/signoff/policer.early

# CI
# The RTL and bench checks of both levels, the row through placement (its
# stages stop on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply), the floorplan and
# scan targets of the placed row, and the early sign-off of both levels.
ci-function:
	$(SIGNOFF) signoff/sketch_row.toml --only lock,design,bench,coverage,mutants --out build/signoff/sketch_row.function
	$(SIGNOFF) signoff/policer.toml --only lock,design,bench,coverage,mutants --out build/signoff/policer.function

ci-flow: build/sketch_row/5_place.odb

check-targets: build/sketch_row/5_place.odb
	LEVEL=sketch_row DB=build/sketch_row/5_place.odb $(OPENROAD) scripts/check_targets.tcl

# The target check must fail on settings that break two targets.
check-targets-fails: build/sketch_row/5_place.odb
	@mkdir -p build/ci
	! LEVEL=sketch_row DB=build/sketch_row/5_place.odb SETUP=tests/cases/check_targets/row_bad_setup.tcl \
		$(OPENROAD) scripts/check_targets.tcl > build/ci/check_targets_bad.log 2>&1
	grep -q "FAIL  routing_layer" build/ci/check_targets_bad.log
	grep -q "FAIL  scan_chains" build/ci/check_targets_bad.log
	@echo "check_targets fails on the bad settings, as it must"

# Every row's op, reset and configuration pins come from the row bus
# register of that row, never from a merged one (run SY4).
row-bus-registers: build/policer/1_synth.v
	python3 scripts/row_bus_registers.py $< sketch_row

row-bus-registers-fails: build/policer/1_synth.v
	@mkdir -p build/ci
	sed -f tests/cases/row_bus_registers/merged_op_valid.sed $< > build/ci/row_bus_merged.v
	! cmp -s $< build/ci/row_bus_merged.v
	! python3 scripts/row_bus_registers.py build/ci/row_bus_merged.v sketch_row > build/ci/row_bus_merged.log
	grep -q "register op_valid\[0\] drives rows u_row0 u_row1 u_row2 u_row3" build/ci/row_bus_merged.log
	@echo "row_bus_registers fails on rows that share a register, as it must"

# LAUNCHER ENVIRONMENT
# A variable that a script reads reaches an OpenROAD session only if
# flow/openroad.sh passes it.
LAUNCHER_SCRIPTS = $(shell git ls-files 'flow/*.tcl' 'scripts/*.tcl' 'sim/*.tcl' 'tests/cases/*.tcl' 'eco/*.tcl' \
	| grep -v '^tests/cases/launcher_env/')
launcher-env:
	python3 scripts/launcher_env.py flow/openroad.sh $(LAUNCHER_SCRIPTS)

launcher-env-fails:
	@mkdir -p build/ci
	! python3 scripts/launcher_env.py flow/openroad.sh tests/cases/launcher_env/unlisted.tcl > build/ci/launcher_env_bad.log
	grep -q "variable SIGNOFF_CORNER is read by tests/cases/launcher_env/unlisted.tcl" build/ci/launcher_env_bad.log
	@echo "launcher_env fails on a variable that the launcher does not pass, as it must"
.PHONY: launcher-env launcher-env-fails

ci: ci-function ci-flow check-targets check-targets-fails row-bus-registers row-bus-registers-fails launcher-env launcher-env-fails simulation-ci early

clean-flow:
	rm -rf build/sketch_row build/policer

# ROW CLOCK TREE, ROUTING AND GDS
include flow/route.mk
include flow/simulation.mk
include flow/signoff.mk
include flow/handoff.mk
include flow/eco.mk

# SIGN-OFF
# Both levels to GDS and the row's views, the whole sign-off run of each
# level in its own folder under build/signoff (the top's run reads the
# row's), then the project's own checks on what those runs wrote. Every
# step runs, and the target fails if any failed.
signoff:
	$(MAKE) final abstract
	status=0; \
	$(SIGNOFF) signoff/sketch_row.toml || status=1; \
	$(SIGNOFF) signoff/policer.toml || status=1; \
	$(MAKE) -k project-checks project-checks-fail simulation SCAN_STAGE=9_final || status=1; \
	exit $$status
.PHONY: signoff
