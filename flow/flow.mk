ifndef FLOW_HOME
$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)
endif
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/vcb/base
# the timing ECO on the routed block (make eco) writes the eco variant
ECO_RESULTS = $(FLOW_WORK)/results/asap7/vcb/eco
# the layout that make signoff and the own checks judge: eco, the ECO stage on the flow's route (built by make eco when
# missing), or base, the flow's route itself
VARIANT ?= eco
FINAL_RESULTS = $(FLOW_WORK)/results/asap7/vcb/$(VARIANT)
# the database that the own checks of a built block read: the judged layout once it exists, else the placement
BUILT_ODB = $(firstword $(wildcard $(FINAL_RESULTS)/6_final.odb) $(FLOW_RESULTS)/3_place.odb)
FLOW_THREADS = 8

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan place cts grt route final eco eco-second eco-shift ci-place check-floorplan check-floorplan-fails check-constraints \
  floorplan-size

# stages, each from the database that the stage before saved
synth:
	$(ORFS) synth

$(FLOW_RESULTS)/1_synth.odb:
	$(ORFS) synth

floorplan: | $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/2_floorplan.odb: | $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

place: | $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-place

$(FLOW_RESULTS)/3_place.odb: | $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-place

cts: | $(FLOW_RESULTS)/3_place.odb
	$(ORFS) do-cts

$(FLOW_RESULTS)/4_cts.odb: | $(FLOW_RESULTS)/3_place.odb
	$(ORFS) do-cts

grt: | $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_1_grt.odb: | $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

route: | $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_RESULTS)/5_route.odb: | $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final: | $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds

# One pass of the ECO on a routed database (flow/eco.tcl): $(1) the variant read, $(2) the variant written, $(3) the
# mode timed (func, or shift for the hold of the scan paths), with the flow's final report and its extraction, which the
# next pass reads.
define eco_pass
mkdir -p $(FLOW_WORK)/results/asap7/vcb/$(2)
$(ORFS) FLOW_VARIANT=$(2) VCB_ECO_FROM=$(FLOW_WORK)/results/asap7/vcb/$(1) VCB_ECO_MODE=$(3) \
  VCB_ECO_LOG=$(FLOW_WORK)/logs/asap7/vcb/$(2)/6_0_eco.log run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
cp $(FLOW_WORK)/results/asap7/vcb/$(1)/5_route.sdc $(FLOW_WORK)/results/asap7/vcb/$(2)/5_route.sdc
cp $(FLOW_WORK)/results/asap7/vcb/$(1)/6_final.sdc $(FLOW_WORK)/results/asap7/vcb/$(2)/6_1_fill.sdc
$(ORFS) FLOW_VARIANT=$(2) do-6_final.sdc do-6_report
endef

# the second functional pass (eco1 to eco2) and the shift pass (eco2 to eco), then GDS for the eco variant
define eco_second
$(call eco_pass,eco1,eco2,func)
$(call eco_pass,eco2,eco,shift)
$(ORFS) FLOW_VARIANT=eco do-gds
endef

# The ECO stage runs twice in the functional mode: the nets that a pass adds have no parasitics until it has routed
# them, so the second pass judges the first pass's changes on their own extraction. A third pass mends the shift mode's
# hold, which the functional passes do not time.
define eco_stage
$(call eco_pass,base,eco1,func)
$(eco_second)
endef

eco: | $(FLOW_RESULTS)/6_final.odb
	$(eco_stage)

# the second and the shift pass alone, on an existing first pass
eco-second: | $(FLOW_WORK)/results/asap7/vcb/eco1/6_final.odb
	$(eco_second)

$(ECO_RESULTS)/6_final.odb: | $(FLOW_RESULTS)/6_final.odb
	$(eco_stage)

# the shift pass alone, on an existing second pass
eco-shift: | $(FLOW_WORK)/results/asap7/vcb/eco2/6_final.odb
	$(call eco_pass,eco2,eco,shift)
	$(ORFS) FLOW_VARIANT=eco do-gds

# outline for 46% from the synthesized netlist
floorplan-size: | $(FLOW_RESULTS)/1_synth.odb
	VCB_ODB=$(FLOW_RESULTS)/1_synth.odb openroad -no_init -no_splash -exit scripts/floorplan_size.tcl

# checks of the placed design
FLOW_CHECK = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
FLOW_PLACED = $(FLOW_RESULTS)/3_place.odb

define check_constraints
for mode in func shift; do \
  VCB_MODE=$$mode VCB_ODB=$(FLOW_PLACED) $(FLOW_CHECK) scripts/check_constraints.tcl || exit 1; \
done
endef

define check_floorplan
VCB_ODB=$(FLOW_PLACED) $(FLOW_CHECK) scripts/check_floorplan.tcl
endef

# The checker must reject a copy with one macro turned to FS and one LDE pin on the north edge.
define check_floorplan_fails
mkdir -p $(FLOW_WORK)/check
VCB_ODB=$(FLOW_PLACED) VCB_SPOILED_ODB=$(FLOW_WORK)/check/spoiled.odb $(FLOW_CHECK) scripts/spoil_floorplan.tcl
! VCB_ODB=$(FLOW_WORK)/check/spoiled.odb $(FLOW_CHECK) scripts/check_floorplan.tcl
endef

check-constraints:
	$(check_constraints)

check-floorplan:
	$(check_floorplan)

check-floorplan-fails:
	$(check_floorplan_fails)

ci-place:
	$(ORFS) synth
	$(ORFS) do-floorplan
	$(ORFS) do-place
	$(check_constraints)
	$(check_floorplan)
	$(check_floorplan_fails)
	signoff run signoff/vcb.toml --early $(FLOW_PLACED) --out build/signoff-early
