CHECK_DIR = build/checks
CHECK_RESULTS = build/flow/results/asap7/vcb/base
CHECK_THREADS = 4
CHECK_OPENROAD = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit

.PHONY: check-scan check-scan-fails check-reset-x check-reset-x-fails check-congestion check-congestion-fails \
  congestion-count

# cell models from the kit's Liberty, and the benches' clock gate, which Yosys leaves out
CHECK_LIBERTY = $(foreach vt,RVT LVT SLVT,$(filter-out %_FAKE.lib,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)))
CHECK_MODELS = $(CHECK_DIR)/cells.v tb/cells/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv \
  tb/models/fakeram7_64x256.sv

$(CHECK_DIR)/cells.v:
	mkdir -p $(CHECK_DIR)
	test -n "$(CHECK_LIBERTY)"
	yosys -q -p "$(foreach lib,$(CHECK_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# scan shift through every chain, on the final database once it exists
SCAN_ODB = $(or $(VCB_ODB),$(BUILT_ODB))

define scan_netlist
mkdir -p $(1)
VCB_ODB=$(SCAN_ODB) VCB_CHAINS=$(1)/chains.txt VCB_NETLIST=$(1)/vcb.v $(CHECK_OPENROAD) scripts/scan_netlist.tcl
endef

define scan_shift
iverilog -g2012 -s scan_shift_tb -o $(1)/$(2).vvp scripts/scan_shift_tb.sv $(1)/$(2).v $(CHECK_MODELS)
vvp -n $(1)/$(2).vvp +chains=$(1)/chains.txt | tee $(1)/$(2).log
endef

check-scan: $(CHECK_DIR)/cells.v
	@echo "check_scan: $(SCAN_ODB)"
	$(call scan_netlist,$(CHECK_DIR)/scan)
	$(call scan_shift,$(CHECK_DIR)/scan,vcb)
	grep -q '^check_scan: PASS' $(CHECK_DIR)/scan/vcb.log

# Chain 5 is cut halfway by a flop that takes the scan input of the flop before it. The bench must see its
# pattern a cycle early and with the other polarity.
check-scan-fails: $(CHECK_DIR)/cells.v
	$(call scan_netlist,$(CHECK_DIR)/scan-fails)
	VCB_ODB=$(SCAN_ODB) VCB_CUT_CHAIN=5 VCB_NETLIST=$(CHECK_DIR)/scan-fails/cut.v $(CHECK_OPENROAD) scripts/scan_cut.tcl
	$(call scan_shift,$(CHECK_DIR)/scan-fails,cut)
	grep -Eq '^check_scan: chain +5 FAIL' $(CHECK_DIR)/scan-fails/cut.log
	! grep -q '^check_scan: PASS' $(CHECK_DIR)/scan-fails/cut.log

# four-state reset of the synthesized netlist
RESET_NETLIST = $(or $(VCB_NETLIST),$(CHECK_RESULTS)/1_2_yosys.v)

define reset_x
iverilog -g2012 -s reset_x_tb -o $(1).vvp scripts/reset_x_tb.sv $(2) $(CHECK_MODELS)
vvp -n $(1).vvp | tee $(1).log
endef

check-reset-x: $(CHECK_DIR)/cells.v
	mkdir -p $(CHECK_DIR)/reset-x
	$(call reset_x,$(CHECK_DIR)/reset-x/vcb,$(RESET_NETLIST))
	grep -q '^check_reset_x: PASS' $(CHECK_DIR)/reset-x/vcb.log

# a copy in which the control registers' reset input is tied low, so done keeps its unknown start
check-reset-x-fails: $(CHECK_DIR)/cells.v
	mkdir -p $(CHECK_DIR)/reset-x-fails
	sed "/ u_ctrl_regs (/,/);/s/\.rst(rst)/.rst(1'b0)/" $(RESET_NETLIST) > $(CHECK_DIR)/reset-x-fails/vcb.v
	! cmp -s $(RESET_NETLIST) $(CHECK_DIR)/reset-x-fails/vcb.v
	$(call reset_x,$(CHECK_DIR)/reset-x-fails/vcb,$(CHECK_DIR)/reset-x-fails/vcb.v)
	grep -Eq '^check_reset_x: done +FAIL' $(CHECK_DIR)/reset-x-fails/vcb.log
	! grep -q '^check_reset_x: PASS' $(CHECK_DIR)/reset-x-fails/vcb.log

# global-route congestion
CONGESTION_ODB = $(or $(VCB_ODB),$(CHECK_RESULTS)/5_1_grt.odb)

check-congestion:
	mkdir -p $(CHECK_DIR)/congestion
	VCB_ODB=$(CONGESTION_ODB) $(CHECK_OPENROAD) scripts/check_congestion.tcl | tee $(CHECK_DIR)/congestion/check.log
	grep -q '^check_congestion: PASS' $(CHECK_DIR)/congestion/check.log

# what lies under the crowded gcells, and a picture of cell density beside them
congestion-count:
	mkdir -p $(CHECK_DIR)/congestion
	VCB_ODB=$(CONGESTION_ODB) VCB_COUNT_CSV=$(CHECK_DIR)/congestion/count.csv $(CHECK_OPENROAD) \
	  scripts/congestion_count.tcl | tee $(CHECK_DIR)/congestion/count.log
	grep -q '^congestion_count: done' $(CHECK_DIR)/congestion/count.log
	python3 scripts/density_picture.py $(CHECK_DIR)/congestion/count.csv $(CHECK_DIR)/congestion/density.png

# the same database routed again with every routing layer's capacity halved
check-congestion-fails:
	mkdir -p $(CHECK_DIR)/congestion-fails
	VCB_ODB=$(CONGESTION_ODB) VCB_CAPACITY_SCALE=0.5 VCB_ROUTED_ODB=$(CHECK_DIR)/congestion-fails/halved.odb \
	  VCB_CONGESTION_REPORT=$(CHECK_DIR)/congestion-fails/congestion.rpt \
	  $(CHECK_OPENROAD) scripts/congestion_reroute.tcl > $(CHECK_DIR)/congestion-fails/reroute.log
	VCB_ODB=$(CHECK_DIR)/congestion-fails/halved.odb $(CHECK_OPENROAD) scripts/check_congestion.tcl \
	  | tee $(CHECK_DIR)/congestion-fails/check.log
	grep -q '^check_congestion: FAIL' $(CHECK_DIR)/congestion-fails/check.log
	! grep -q '^check_congestion: PASS' $(CHECK_DIR)/congestion-fails/check.log
