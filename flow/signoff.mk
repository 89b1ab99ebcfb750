# PROJECT CHECKS AFTER SIGN-OFF
# Flat timing and the clock trees across both levels, the SLVT share and
# the utilization, read from the folders that the sign-off run of each
# routed level writes.
SIGNOFF_OUT_sketch_row ?= build/signoff/sketch_row
SIGNOFF_OUT_policer ?= build/signoff/policer
STA := sta -no_init -no_splash -threads $(THREADS) -exit
CHECK_LOGS := build/project_checks

FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,$(CORNERS),flat-$(mode)-$(corner)))
UTILIZATION_RUNS := utilization-sketch_row utilization-policer
ROW_VIEW_RUNS := $(addprefix row-views-,$(CORNERS))
CHECK_CASES := flat-timing-fails clock-tree-fails vt-share-fails utilization-fails row-views-fails

.PHONY: project-checks project-checks-fail flat-timing vt-share utilization row-views \
	$(FLAT_RUNS) $(UTILIZATION_RUNS) $(ROW_VIEW_RUNS) $(CHECK_CASES)

project-checks: flat-timing vt-share utilization row-views
project-checks-fail: $(CHECK_CASES)

# CLOCK GATE VIEWS
# The kit's clock gates carry a condition on their falling clock arc. Under
# the shift mode's case analysis the timer then passes no clock through a
# gate, so the flat sessions read copies of the sequential views without
# that condition. The arc and its tables stay.
SEQ_COPIES := $(foreach corner,$(CORNERS),$(foreach vt,LVT RVT SLVT,\
	build/kit/seq/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

build/kit/seq/%.lib: $(PLATFORM_LIB)/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@
	! cmp -s $< $@

# FLAT TIMING AND CLOCK TREES
# One sta session for each mode and corner, as the sign-off runs them.
flat-timing: $(FLAT_RUNS)

$(FLAT_RUNS): flat-%: $(KIT_LIBS) $(SEQ_COPIES)
	@mkdir -p $(CHECK_LOGS)
	@MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) REPORTS=$(CHECK_LOGS)/flat_$* \
		TOP_OUT=$(SIGNOFF_OUT_policer) ROW_OUT=$(SIGNOFF_OUT_sketch_row) \
		$(STA) scripts/flat_timing.tcl > $(CHECK_LOGS)/flat_$*.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|NOTE|Error)' $(CHECK_LOGS)/flat_$*.log; exit $$status

# SLVT SHARE
vt-share: $(KIT_LIBS)
	TOP_OUT=$(SIGNOFF_OUT_policer) ROW_OUT=$(SIGNOFF_OUT_sketch_row) $(STA) scripts/vt_share.tcl

# UTILIZATION
utilization: $(UTILIZATION_RUNS)

$(UTILIZATION_RUNS): utilization-%:
	LEVEL=$* DB=$(SIGNOFF_OUT_$*)/layout/final.odb $(OPENROAD) scripts/utilization.tcl

# ROW VIEWS AGAINST THE ROW
# The top times the rows by their timing views, so each corner's view is
# held to the row's own timing of its ports: the routed netlist with its
# parasitics in one session, the view in a wrapper in another, both with
# the row's constraints and the same pin slews and loads.
ROW_VIEWS ?= build/sketch_row/abstract

row-views: $(ROW_VIEW_RUNS)

$(ROW_VIEW_RUNS): row-views-%: $(KIT_LIBS)
	@mkdir -p $(CHECK_LOGS)
	@CORNER=$* ROLE=row ROW_OUT=$(SIGNOFF_OUT_sketch_row) REPORTS=$(CHECK_LOGS)/row_views \
		$(STA) scripts/row_views.tcl > $(CHECK_LOGS)/row_views_row_$*.log 2>&1 || \
		{ grep -E '^(FAIL|Error)' $(CHECK_LOGS)/row_views_row_$*.log; exit 1; }
	@CORNER=$* ROLE=view VIEW=$(ROW_VIEWS)/sketch_row_$*.lib ROW_OUT=$(SIGNOFF_OUT_sketch_row) \
		REPORTS=$(CHECK_LOGS)/row_views $(STA) scripts/row_views.tcl > $(CHECK_LOGS)/row_views_$*.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|Error)' $(CHECK_LOGS)/row_views_$*.log; exit $$status

# FAILING CASES
# Each check must fail on its bad input in tests/cases, for the reason
# that the input gives.
flat-timing-fails: $(KIT_LIBS) $(SEQ_COPIES)
	@mkdir -p $(CHECK_LOGS)
	! MODE=func CORNER=SS REPORTS=$(CHECK_LOGS)/case_flat_timing SDC=tests/cases/flat_timing/no_setup_margin.sdc \
		TOP_OUT=$(SIGNOFF_OUT_policer) ROW_OUT=$(SIGNOFF_OUT_sketch_row) \
		$(STA) scripts/flat_timing.tcl > $(CHECK_LOGS)/case_flat_timing.log 2>&1
	grep "^FAIL  flat_func_SS_setup " $(CHECK_LOGS)/case_flat_timing.log
	@echo "flat timing fails on constraints without setup margin, as it must"

clock-tree-fails: $(KIT_LIBS) $(SEQ_COPIES)
	@mkdir -p $(CHECK_LOGS)
	! MODE=func CORNER=SS REPORTS=$(CHECK_LOGS)/case_clock_tree SDC=tests/cases/clock_tree/slow_tree.sdc \
		TOP_OUT=$(SIGNOFF_OUT_policer) ROW_OUT=$(SIGNOFF_OUT_sketch_row) \
		$(STA) scripts/flat_timing.tcl > $(CHECK_LOGS)/case_clock_tree.log 2>&1
	grep "^FAIL  flat_func_SS_clk_insertion " $(CHECK_LOGS)/case_clock_tree.log
	grep "^FAIL  flat_func_SS_clock_path_slew " $(CHECK_LOGS)/case_clock_tree.log
	@echo "the clock tree check fails on a slow tree and a tight slew limit, as it must"

vt-share-fails: $(KIT_LIBS)
	@mkdir -p $(CHECK_LOGS)
	! EDIT=tests/cases/vt_share/all_slvt.tcl TOP_OUT=$(SIGNOFF_OUT_policer) ROW_OUT=$(SIGNOFF_OUT_sketch_row) \
		$(STA) scripts/vt_share.tcl > $(CHECK_LOGS)/case_vt_share.log 2>&1
	grep "^FAIL  slvt_sketch_row " $(CHECK_LOGS)/case_vt_share.log
	@echo "the SLVT share fails on a netlist of SLVT cells, as it must"

utilization-fails:
	@mkdir -p $(CHECK_LOGS)
	! LEVEL=sketch_row DB=$(SIGNOFF_OUT_sketch_row)/layout/final.odb EDIT=tests/cases/utilization/sparse_row.tcl \
		$(OPENROAD) scripts/utilization.tcl > $(CHECK_LOGS)/case_utilization.log 2>&1
	grep "^FAIL  utilization_sketch_row " $(CHECK_LOGS)/case_utilization.log
	@echo "the utilization check fails on a row with a tenth of its cells, as it must"

row-views-fails: $(KIT_LIBS)
	@mkdir -p $(CHECK_LOGS)
	CORNER=SS ROLE=row ROW_OUT=$(SIGNOFF_OUT_sketch_row) REPORTS=$(CHECK_LOGS)/case_row_views \
		$(STA) scripts/row_views.tcl > $(CHECK_LOGS)/case_row_views_row.log 2>&1
	! CORNER=SS ROLE=view VIEW=$(ROW_VIEWS)/sketch_row_SS.lib EDIT=tests/cases/row_views/short_sweep_setup.tcl \
		ROW_OUT=$(SIGNOFF_OUT_sketch_row) REPORTS=$(CHECK_LOGS)/case_row_views \
		$(STA) scripts/row_views.tcl > $(CHECK_LOGS)/case_row_views.log 2>&1
	grep "^FAIL  row_view_SS_inputs  *1 ports .*(op_sweep)" $(CHECK_LOGS)/case_row_views.log
	@echo "the row view check fails on a view with op_sweep's setup 40 ps short, as it must"
