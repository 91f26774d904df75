SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_THREADS ?= 8
SIGNOFF = signoff run signoff/vcb.toml -j $(SIGNOFF_THREADS) -D variant=$(VARIANT)
UNIT_BENCHES = b2s_engine tree_stage front_end control reset_skew

.PHONY: all test test-model test-units bench coverage mutants ci signoff own-checks check-vt check-vt-fails views \
  power-sources picture

all: test

include flow/flow.mk
include scripts/checks.mk

# fast checks
test-model:
	python3 -m unittest discover -s tests -p 'test_model.py'

test-units:
	@set -e; for unit in $(UNIT_BENCHES); do echo "== unit bench $$unit"; bash tests/unit/$$unit/run.sh; done

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench

coverage:
	$(SIGNOFF) --only coverage --out build/signoff-coverage

mutants:
	$(SIGNOFF) --only mutants --out build/signoff-mutants

test: test-model test-units bench

# model tests, unit benches, the sign-off bench, coverage, mutants, the flow to placement with its checks, and the reset check
ci: test coverage mutants ci-place check-reset-x check-reset-x-fails
	@echo "ci: 7 passed, 0 failed"

# the project's own checks of the built block, each also shown to fail on a bad input
VT_ODB = $(BUILT_ODB)

check-vt:
	VCB_ODB=$(VT_ODB) openroad -no_init -no_splash -exit scripts/check_vt.tcl

check-vt-fails:
	! VCB_VT_LIMIT=5 VCB_ODB=$(VT_ODB) openroad -no_init -no_splash -exit scripts/check_vt.tcl

own-checks: check-floorplan check-floorplan-fails check-vt check-vt-fails check-scan check-scan-fails \
  check-reset-x check-reset-x-fails check-congestion check-congestion-fails

# IR-drop feed points of the sign-off, from the floorplan's M7 straps (the file is committed with this generator)
power-sources: | $(FLOW_RESULTS)/2_floorplan.odb
	VCB_ODB=$(FLOW_RESULTS)/2_floorplan.odb VCB_SOURCES=signoff/power_sources.toml \
	  openroad -no_init -no_splash -exit scripts/power_sources.tcl

# layout picture of the judged layout, or of any placed database (PICTURE_ODB); a run record keeps it under runs/
PICTURE_ODB ?= $(BUILT_ODB)
PICTURE_OUT ?= build/picture.png
PICTURE_DUMP ?= build/picture.tsv

picture:
	@test -f $(PICTURE_ODB) || { echo "picture: no database $(PICTURE_ODB)"; exit 1; }
	mkdir -p $(dir $(PICTURE_OUT)) $(dir $(PICTURE_DUMP))
	VCB_ODB=$(PICTURE_ODB) VCB_DUMP=$(PICTURE_DUMP) openroad -no_init -no_splash -threads 1 -exit \
	  scripts/placement_dump.tcl
	python3 scripts/placement_picture.py $(PICTURE_DUMP) $(PICTURE_OUT)

# hand-off views of the judged layout; SPEF comes from the sign-off's own extraction, and the comparison reads the
# sign-off's own timing, so all three can be pointed at another run
VIEWS ?= build/views
VIEWS_WORK ?= $(VIEWS)-work
SIGNOFF_SPEF ?= build/signoff/vcb/parasitics
SIGNOFF_TIMING ?= build/signoff/vcb/timing
VIEWS_ODB = $(FINAL_RESULTS)/6_final.odb
VIEWS_THREADS ?= 1
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_CORNERS = SS FF
VIEWS_MODES = func shift
VIEWS_TIMING = $(addprefix views-timing-,$(VIEWS_CORNERS))
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(addprefix views-sdc-$(mode)-,$(VIEWS_CORNERS)))
VIEWS_FLAT = $(foreach mode,$(VIEWS_MODES),$(addprefix views-flat-$(mode)-,$(VIEWS_CORNERS)))
VIEWS_MODEL = $(addprefix views-model-,$(VIEWS_CORNERS))

.PHONY: views-abstract $(VIEWS_TIMING) $(VIEWS_SDC) $(VIEWS_FLAT) $(VIEWS_MODEL) check-views check-views-fails

# one session a corner and mode, so make -j runs them side by side
views: views-abstract $(VIEWS_TIMING) $(VIEWS_SDC)

views-abstract: | $(VIEWS_ODB)
	mkdir -p $(VIEWS)
	cp $(FINAL_RESULTS)/6_final.gds $(VIEWS)/vcb.gds
	$(PYTHON_EXE) scripts/gds_fill.py $(VIEWS)/vcb.gds
	VCB_ODB=$(VIEWS_ODB) VCB_VIEWS=$(VIEWS) VCB_WORK=$(VIEWS_WORK) $(VIEWS_OPENROAD) scripts/write_views.tcl

# early and late Liberty views of each corner, characterised from the sign-off timing
$(VIEWS_TIMING): views-timing-%: | $(VIEWS_ODB)
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	cp $(SIGNOFF_SPEF)/$*.spef $(VIEWS)/vcb_$*.spef
	VCB_ODB=$(VIEWS_ODB) VCB_WORK=$(VIEWS_WORK) VCB_CORNER=$* VCB_SPEF=$(VIEWS)/vcb_$*.spef \
	  $(VIEWS_OPENROAD) scripts/liberty_view.tcl | tee $(VIEWS_WORK)/liberty_view_$*.log; test $${PIPESTATUS[0]} -eq 0
	tclsh scripts/write_liberty.tcl $(VIEWS_WORK)/liberty_$*.tcl $(VIEWS)
	VCB_CORNER=$* VCB_WORK=$(VIEWS_WORK) VCB_FIGURES=$(VIEWS_WORK)/liberty_$*.tcl VCB_LIBERTY=$(VIEWS)/vcb_$*_late.lib \
	  VCB_SDC=$(VIEWS_WORK)/func_characterise_$*.sdc sta -no_init -no_splash -exit scripts/view_clock_pins.tcl \
	  > $(VIEWS_WORK)/clock_pins_$*.log
	tclsh scripts/write_liberty.tcl $(VIEWS_WORK)/liberty_$*.tcl $(VIEWS) $(VIEWS_WORK)/clock_pins_$*.log \
	  | tee -a $(VIEWS_WORK)/liberty_view_$*.log; test $${PIPESTATUS[0]} -eq 0

# hand-off SDC of each mode and corner, with the mean clock arrival written in
$(VIEWS_SDC): views-sdc-%: | $(VIEWS_ODB)
	VCB_ODB=$(VIEWS_ODB) VCB_MODE=$(word 1,$(subst -, ,$*)) VCB_CORNER=$(word 2,$(subst -, ,$*)) \
	  VCB_SPEF=$(SIGNOFF_SPEF)/$(word 2,$(subst -, ,$*)).spef VCB_WORK=$(VIEWS_WORK) \
	  VCB_SDC_OUT=$(VIEWS)/vcb_$(subst -,_,$*).sdc VCB_ARRIVAL_OUT=$(VIEWS_WORK)/clock_arrival_$(subst -,_,$*).tsv \
	  $(VIEWS_OPENROAD) scripts/clock_arrival.tcl

# port slacks of the hand-off SDC on the routed layout, flat, and of the Liberty view in a wrapper
$(VIEWS_FLAT): views-flat-%: | $(VIEWS_ODB)
	VCB_TIMING=flat VCB_CORNER=$(word 2,$(subst -, ,$*)) VCB_ODB=$(VIEWS_ODB) \
	  VCB_SPEF=$(SIGNOFF_SPEF)/$(word 2,$(subst -, ,$*)).spef VCB_SDC=$(VIEWS)/vcb_$(subst -,_,$*).sdc \
	  VCB_WORK=$(VIEWS_WORK) VCB_PORTS_OUT=$(VIEWS_WORK)/ports_flat_$(subst -,_,$*).tsv \
	  $(VIEWS_OPENROAD) scripts/port_timing.tcl

model_timing = VCB_TIMING=model VCB_CORNER=$(1) VCB_LIBERTY_EARLY=$(2)/vcb_$(1)_early.lib \
  VCB_LIBERTY_LATE=$(2)/vcb_$(1)_late.lib VCB_SDC=$(VIEWS)/vcb_func_$(1).sdc VCB_WORK=$(VIEWS_WORK) \
  VCB_PORTS_OUT=$(3)/ports_model_$(1).tsv sta -no_init -no_splash -exit scripts/port_timing.tcl

$(VIEWS_MODEL): views-model-%:
	$(call model_timing,$*,$(VIEWS),$(VIEWS_WORK))

# arguments: abstract, folder of the flat timing, folder of the Liberty views and of their timing
compare_views = VCB_LEF=$(1) VCB_LIBERTY_DIR=$(if $(3),$(3),$(VIEWS)) VCB_FLAT_DIR=$(2) \
  VCB_MODEL_DIR=$(if $(3),$(3),$(VIEWS_WORK)) VCB_SIGNOFF_TIMING=$(SIGNOFF_TIMING) tclsh scripts/compare_views.tcl

# the views against the interface and the sign-off's flat timing
check-views: $(VIEWS_FLAT) $(VIEWS_MODEL)
	$(call compare_views,$(VIEWS)/vcb.lef,$(VIEWS_WORK)) | tee $(VIEWS_WORK)/compare.log; test $${PIPESTATUS[0]} -eq 0

# A copy of the abstract with lde_tvalid on the north edge, flat timing of a copy of the functional SS constraints
# whose LDE input budget is 600 ps, a copy of the late SS view whose dig_tvalid arc is 20 ps late, and a copy of it
# that gives scan_in[0], which reaches no timing check in the functional mode, the arcs of lde_tvalid must each fail
# for that reason.
check-views-fails: $(VIEWS_FLAT) $(VIEWS_MODEL)
	mkdir -p $(VIEWS_WORK)/spoiled
	tclsh scripts/spoil_lef.tcl $(VIEWS)/vcb.lef $(VIEWS_WORK)/spoiled/vcb.lef
	! $(call compare_views,$(VIEWS_WORK)/spoiled/vcb.lef,$(VIEWS_WORK)) > $(VIEWS_WORK)/spoiled/lef.log
	grep -q '^compare_views: FAIL lef: lde_tvalid is on the north edge' $(VIEWS_WORK)/spoiled/lef.log
	cp $(VIEWS_WORK)/ports_flat_*.tsv $(VIEWS_WORK)/spoiled/
	sed 's/_late + 578}/_late + 600}/' $(VIEWS)/vcb_func_SS.sdc > $(VIEWS_WORK)/spoiled/vcb_func_SS.sdc
	! cmp -s $(VIEWS)/vcb_func_SS.sdc $(VIEWS_WORK)/spoiled/vcb_func_SS.sdc
	VCB_TIMING=flat VCB_CORNER=SS VCB_ODB=$(VIEWS_ODB) VCB_SPEF=$(SIGNOFF_SPEF)/SS.spef \
	  VCB_SDC=$(VIEWS_WORK)/spoiled/vcb_func_SS.sdc VCB_WORK=$(VIEWS_WORK) \
	  VCB_PORTS_OUT=$(VIEWS_WORK)/spoiled/ports_flat_func_SS.tsv $(VIEWS_OPENROAD) scripts/port_timing.tcl
	! $(call compare_views,$(VIEWS)/vcb.lef,$(VIEWS_WORK)/spoiled) > $(VIEWS_WORK)/spoiled/sdc.log
	grep -q '^compare_views: FAIL sdc: func SS lde_tvalid setup' $(VIEWS_WORK)/spoiled/sdc.log
	! grep -q '^compare_views: FAIL lef' $(VIEWS_WORK)/spoiled/sdc.log
	mkdir -p $(VIEWS_WORK)/spoiled-liberty
	cp $(VIEWS)/vcb_SS_early.lib $(VIEWS)/vcb_FF_early.lib $(VIEWS)/vcb_FF_late.lib $(VIEWS_WORK)/ports_model_FF.tsv \
	  $(VIEWS_WORK)/spoiled-liberty/
	tclsh scripts/spoil_liberty.tcl $(VIEWS)/vcb_SS_late.lib $(VIEWS_WORK)/spoiled-liberty/vcb_SS_late.lib dig_tvalid 20
	$(call model_timing,SS,$(VIEWS_WORK)/spoiled-liberty,$(VIEWS_WORK)/spoiled-liberty)
	! $(call compare_views,$(VIEWS)/vcb.lef,$(VIEWS_WORK),$(VIEWS_WORK)/spoiled-liberty) \
	  > $(VIEWS_WORK)/spoiled-liberty/compare.log
	grep -q '^compare_views: FAIL liberty: SS digest outputs setup: 1 of 283 .* such as dig_tvalid$$' \
	  $(VIEWS_WORK)/spoiled-liberty/compare.log
	! grep -q '^compare_views: FAIL \(lef\|sdc\)' $(VIEWS_WORK)/spoiled-liberty/compare.log
	mkdir -p $(VIEWS_WORK)/spoiled-arc
	cp $(VIEWS)/vcb_SS_early.lib $(VIEWS)/vcb_FF_early.lib $(VIEWS)/vcb_FF_late.lib $(VIEWS_WORK)/ports_model_*.tsv \
	  $(VIEWS_WORK)/spoiled-arc/
	tclsh scripts/spoil_liberty_arc.tcl $(VIEWS)/vcb_SS_late.lib $(VIEWS_WORK)/spoiled-arc/vcb_SS_late.lib 'scan_in[0]' \
	  lde_tvalid
	! $(call compare_views,$(VIEWS)/vcb.lef,$(VIEWS_WORK),$(VIEWS_WORK)/spoiled-arc) > $(VIEWS_WORK)/spoiled-arc/compare.log
	grep -q '^compare_views: FAIL liberty: SS scan_in\[0\] has a late arc in the view but no path in flat timing$$' \
	  $(VIEWS_WORK)/spoiled-arc/compare.log
	! grep -q '^compare_views: FAIL \(lef\|sdc\)' $(VIEWS_WORK)/spoiled-arc/compare.log

# the whole sign-off from a clean checkout: flow to GDS, the ECO stage on the routed layout, the command, the project's
# own checks, then the views (VARIANT=base judges the flow's route without the ECO)
# SIGNOFF_ARGS=--record renews runs/signoff.csv
signoff: | $(FINAL_RESULTS)/6_final.odb
	status=0; $(SIGNOFF) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff.log; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	  $(MAKE) -k own-checks || status=1; $(MAKE) -j4 views || status=1; \
	  $(MAKE) -j4 -k check-views check-views-fails || status=1; exit $$status

$(FLOW_RESULTS)/6_final.odb: | $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds

