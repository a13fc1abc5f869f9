# Pokeweed-RCD: synthesis and physical flow of the rcd block
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
BUILD ?= build/rcd
RTL_DIR ?= rtl

YOSYS_EXE ?= $(shell command -v yosys)
OPENROAD_EXE ?= $(shell command -v openroad)
OPENROAD = FLOW_THREADS=$(THREADS) FLOW_BUILD=$(BUILD) $(OPENROAD_EXE) -no_init -exit -threads $(THREADS)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	ROOT=$(CURDIR) RTL_DIR=$(abspath $(RTL_DIR)) WORK_HOME=$(abspath $(BUILD))/orfs \
	YOSYS_EXE=$(YOSYS_EXE) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS)
ORFS_RESULTS = $(BUILD)/orfs/results/ihp-sg13g2/rcd/base

FLOW_COMMON = flow/settings.tcl flow/common.tcl $(wildcard constraints/*.sdc)

# An SDC name that matches nothing is an error, not a warning.
define run_stage
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(1).log
	@! grep -E 'STA-[0-9]+.*(not found|no .* matched)' $(BUILD)/logs/$(1).log
endef

.PHONY: synth floorplan place cts route final gds ci-flow check-floorplan clean

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/4_pdn.odb
place: $(BUILD)/7_detail_place.odb
cts: $(BUILD)/8_cts.odb
route: $(BUILD)/10_detail_route.odb
final: $(BUILD)/12_final.odb
gds: $(BUILD)/12_final.gds

$(BUILD)/1_synth.v: $(wildcard $(RTL_DIR)/*.sv) flow/config.mk
	@mkdir -p $(BUILD)/logs
	$(ORFS) clean_synth
	$(ORFS) synth 2>&1 | tee $(BUILD)/logs/synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(BUILD)/orfs/reports/ihp-sg13g2/rcd/base/synth_stat.txt $(BUILD)/1_synth_stat.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON)
	$(call run_stage,floorplan)

$(BUILD)/3_scan.odb: $(BUILD)/2_floorplan.odb flow/scan_replace.tcl $(FLOW_COMMON)
	$(call run_stage,scan_replace)

$(BUILD)/4_pdn.odb: $(BUILD)/3_scan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call run_stage,pdn)

$(BUILD)/5_global_place.odb: $(BUILD)/4_pdn.odb flow/global_place.tcl $(FLOW_COMMON)
	$(call run_stage,global_place)

$(BUILD)/6_scan_stitch.odb: $(BUILD)/5_global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call run_stage,scan_stitch)

$(BUILD)/7_detail_place.odb: $(BUILD)/6_scan_stitch.odb flow/detail_place.tcl $(FLOW_COMMON)
	$(call run_stage,detail_place)

$(BUILD)/8_cts.odb: $(BUILD)/7_detail_place.odb flow/cts.tcl $(FLOW_COMMON)
	$(call run_stage,cts)

$(BUILD)/9_global_route.odb: $(BUILD)/8_cts.odb flow/global_route.tcl $(FLOW_COMMON)
	$(call run_stage,global_route)

$(BUILD)/10_detail_route.odb: $(BUILD)/9_global_route.odb flow/detail_route.tcl $(FLOW_COMMON)
	$(call run_stage,detail_route)

$(BUILD)/11_fill.odb: $(BUILD)/10_detail_route.odb flow/fill.tcl $(FLOW_COMMON)
	$(call run_stage,fill)

$(BUILD)/12_final.odb: $(BUILD)/11_fill.odb flow/final.tcl $(FLOW_COMMON)
	$(call run_stage,final)

$(BUILD)/12_final.gds: $(BUILD)/12_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(BUILD)/12_final.def $@ 2>&1 | tee $(BUILD)/logs/gds.log
	cp $@ $(BUILD)/final.gds

# CI: synthesis through global placement and scan stitching, then the floorplan, scan and constraint checks
ci-flow: $(BUILD)/6_scan_stitch.odb
	$(MAKE) check-floorplan

check-floorplan:
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log
	@! grep -E 'STA-[0-9]+.*(not found|no .* matched)' $(BUILD)/logs/check_floorplan.log

$(BUILD)/%.png: $(BUILD)/%.odb scripts/layout_png.py
	$(OPENROAD_EXE) -no_init -exit -python scripts/layout_png.py $< $@

clean:
	rm -rf $(BUILD)

# Netlist simulations: scan shift through every chain, four-state start-up
SCAN_NETLIST ?= $(BUILD)/final.v
FOURSTATE_NETLIST ?= $(BUILD)/1_synth.v

.PHONY: scan-shift fourstate

scan-shift:
	python3 scripts/scan_shift.py $(SCAN_NETLIST)

fourstate:
	scripts/fourstate.sh $(FOURSTATE_NETLIST)
