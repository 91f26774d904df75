SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_THREADS ?= 8
SIGNOFF = signoff run signoff/vcb.toml -j $(SIGNOFF_THREADS) -D variant=$(VARIANT)
UNIT_BENCHES = b2s_engine tree_stage front_end control

.PHONY: all test test-model test-units bench coverage mutants ci signoff own-checks check-vt check-vt-fails views \
  power-sources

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

# hand-off views from the final database; SPEF comes from the sign-off's own extraction
VIEWS = build/views
SIGNOFF_SPEF = build/signoff/vcb/parasitics

views: | $(FINAL_RESULTS)/6_final.odb
	mkdir -p $(VIEWS)
	cp $(FINAL_RESULTS)/6_final.gds $(VIEWS)/vcb.gds
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS)/
	VCB_ODB=$(FINAL_RESULTS)/6_final.odb VCB_VIEWS=$(VIEWS) VCB_CORNER=slow VCB_WHAT=abstract \
	  openroad -no_init -no_splash -exit scripts/write_views.tcl
	for corner in slow fast; do \
	  flavour=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
	  cp $(SIGNOFF_SPEF)/$$flavour.spef $(VIEWS)/vcb_$$corner.spef || exit 1; \
	  VCB_ODB=$(FINAL_RESULTS)/6_final.odb VCB_VIEWS=$(VIEWS) VCB_CORNER=$$corner VCB_WHAT=timing \
	    VCB_SPEF=$(VIEWS)/vcb_$$corner.spef openroad -no_init -no_splash -exit scripts/write_views.tcl || exit 1; \
	done

# the whole sign-off from a clean checkout: flow to GDS, the command, the project's own checks, then the views
# (VARIANT=eco judges the layout of make eco instead)
# SIGNOFF_ARGS=--record renews runs/signoff.csv
signoff: | $(FINAL_RESULTS)/6_final.odb
	status=0; $(SIGNOFF) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff.log; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	  $(MAKE) -k own-checks || status=1; $(MAKE) views || status=1; exit $$status

$(FLOW_RESULTS)/6_final.odb: | $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds

