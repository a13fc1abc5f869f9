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

.PHONY: synth floorplan place cts route final gds views eco ci-flow check-floorplan clean FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/4_pdn.odb
place: $(BUILD)/7_detail_place.odb
cts: $(BUILD)/8_cts.odb
route: $(BUILD)/10_detail_route.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# A stage's inputs count by their content, not their dates: a stamp file holds their checksums and is rewritten only
# when one changes, so that a fresh checkout beside an older build redoes only the stages whose inputs differ.
FORCE:
define stamp
$$(BUILD)/stamps/$(1): FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) > $$@.new && if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
STAGE_SCRIPTS = floorplan scan_replace pdn global_place scan_stitch detail_place cts global_route detail_route \
	antenna fill final views eco
define stamp_in
$(1)/stamps/$(2): FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(3) > $$@.new && if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach name,$(STAGE_SCRIPTS),$(eval $(call stamp,$(name),flow/$(name).tcl $(FLOW_COMMON) \
	$(if $(filter final eco views,$(name)),flow/spef.tcl) $(if $(filter eco,$(name)),scripts/spef_opens.py flow/clock_balance.tcl flow/extract.tcl))))
$(eval $(call stamp,synth,$(sort $(wildcard $(RTL_DIR)/*.sv)) flow/config.mk flow/lcu_cells.v $(wildcard flow/*.ys)))
$(eval $(call stamp,gds,flow/gds.py))
$(eval $(call stamp,timing_model,flow/timing_model.tcl flow/settings.tcl))

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/logs
	$(ORFS) clean_synth
	$(ORFS) synth 2>&1 | tee $(BUILD)/logs/synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(BUILD)/orfs/reports/ihp-sg13g2/rcd/base/synth_stat.txt $(BUILD)/1_synth_stat.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(BUILD)/stamps/floorplan
	$(call run_stage,floorplan)

$(BUILD)/3_scan.odb: $(BUILD)/2_floorplan.odb $(BUILD)/stamps/scan_replace
	$(call run_stage,scan_replace)

$(BUILD)/4_pdn.odb: $(BUILD)/3_scan.odb $(BUILD)/stamps/pdn
	$(call run_stage,pdn)

$(BUILD)/5_global_place.odb: $(BUILD)/4_pdn.odb $(BUILD)/stamps/global_place
	$(call run_stage,global_place)

$(BUILD)/6_scan_stitch.odb: $(BUILD)/5_global_place.odb $(BUILD)/stamps/scan_stitch
	$(call run_stage,scan_stitch)

$(BUILD)/7_detail_place.odb: $(BUILD)/6_scan_stitch.odb $(BUILD)/stamps/detail_place
	$(call run_stage,detail_place)

$(BUILD)/8_cts.odb: $(BUILD)/7_detail_place.odb $(BUILD)/stamps/cts
	$(call run_stage,cts)

$(BUILD)/9_global_route.odb: $(BUILD)/8_cts.odb $(BUILD)/stamps/global_route
	$(call run_stage,global_route)

$(BUILD)/10_detail_route.odb: $(BUILD)/9_global_route.odb $(BUILD)/stamps/detail_route
	$(call run_stage,detail_route)

$(BUILD)/10_1_antenna.odb: $(BUILD)/10_detail_route.odb $(BUILD)/stamps/antenna
	$(call run_stage,antenna)

$(BUILD)/11_fill.odb: $(BUILD)/10_1_antenna.odb $(BUILD)/stamps/fill
	$(call run_stage,fill)

# The final stage extracts the routed layout into 12_final.spef.
$(BUILD)/12_final.odb: $(BUILD)/11_fill.odb $(BUILD)/stamps/final
	$(call run_stage,final)

# The ECO repairs against those parasitics and writes the set that sign-off reads: final.odb, final.def, final.v and
# final.spef.
$(BUILD)/final.odb: $(BUILD)/12_final.odb $(BUILD)/stamps/eco
	$(call run_stage,eco)

$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/stamps/gds
	$(PYTHON_EXE) flow/gds.py $(BUILD)/final.def $@ 2>&1 | tee $(BUILD)/logs/gds.log

# Hand-off views
VIEWS = $(BUILD)/views
VIEW_STAGE_FILES = $(addprefix $(VIEWS)/,rcd.lef rcd.v rcd_slow.spef rcd_fast.spef rcd_func.sdc pins.txt)
# The committed views, which sign-off's rebuilt check compares with a fresh build
COMMITTED_VIEWS = rcd.lef rcd_slow.lib rcd_fast.lib rcd_func.sdc pins.txt

.PHONY: views-commit check-liberty

views: $(VIEWS)/rcd.gds $(VIEW_STAGE_FILES) $(VIEWS)/rcd_slow.lib $(VIEWS)/rcd_fast.lib

$(VIEWS)/rcd.gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEW_STAGE_FILES) &: $(BUILD)/final.odb $(BUILD)/stamps/views
	$(call run_stage,views)

$(VIEWS)/rcd_%.lib: $(VIEWS)/rcd_func.sdc $(VIEWS)/rcd_%.spef $(BUILD)/stamps/timing_model
	VIEW_CORNER=$* $(OPENROAD) flow/timing_model.tcl 2>&1 | tee $(BUILD)/logs/timing_model_$*.log

views-commit: views
	@mkdir -p views
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/

check-liberty: $(VIEWS)/rcd_slow.lib $(VIEWS)/rcd_fast.lib
	@mkdir -p $(BUILD)/logs
	python3 scripts/check_liberty.py --views $(VIEWS) --work $(BUILD)/liberty_check --threads $(THREADS) 2>&1 \
		| tee $(BUILD)/logs/check_liberty.log

# The timing ECO alone, on the routed layout
eco: $(BUILD)/final.odb

# CI: synthesis through global placement and scan stitching, then the floorplan, scan and constraint checks
ci-flow: $(BUILD)/6_scan_stitch.odb
	$(MAKE) check-floorplan

CHECK_STAGE ?= 6_scan_stitch
CHECK_BUILD ?= $(BUILD)
# The patch script that names the spare gates in use, for a metal ECO. Empty: no spare may be wired.
SPARES_USED ?=

check-floorplan:
	@mkdir -p $(CHECK_BUILD)/logs
	CHECK_STAGE=$(CHECK_STAGE) SPARES_USED=$(SPARES_USED) $(subst FLOW_BUILD=$(BUILD),FLOW_BUILD=$(CHECK_BUILD),$(OPENROAD)) \
		scripts/check_floorplan.tcl 2>&1 | tee $(CHECK_BUILD)/logs/check_floorplan.log
	@! grep -E 'STA-[0-9]+.*(not found|no .* matched)' $(CHECK_BUILD)/logs/check_floorplan.log

$(BUILD)/%.png: $(BUILD)/%.odb scripts/layout_png.py
	$(OPENROAD_EXE) -no_init -exit -python scripts/layout_png.py $< $@

clean:
	rm -rf $(BUILD)

# Netlist simulations: scan shift through every chain, four-state start-up
SCAN_NETLIST ?= $(BUILD)/final.v
FOURSTATE_NETLIST ?= $(BUILD)/1_synth.v

.PHONY: scan-shift fourstate own-checks

scan-shift:
	python3 scripts/scan_shift.py $(SCAN_NETLIST)

fourstate:
	scripts/fourstate.sh $(FOURSTATE_NETLIST)

# Each own check on a copy of the build with one fault planted, where it must fail
own-checks: views
	OWN_CHECKS_ECO=$(ECO_BUILD) tests/own_checks/run.sh $(BUILD)

# Metal-only ECO of the final layout: flow/metal_eco.tcl applies a patch script of spare_gate and rewire lines to
# build/rcd's final database and writes the result to build/rcd_eco. It is not part of sign-off.
# flow/eco_b7_patch.tcl (written by scripts/eco_patch_map.py) is release 1.1's patch, kept as an example of the format:
# it names 1.0's cells and nets and does not apply to this layout.
ECO_PATCH ?=
# New nets of the patch must match this pattern (b7_* for the example).
ECO_NEW_NETS ?= eco_*
ECO_BUILD ?= build/rcd_eco
OPENROAD_ECO = FLOW_THREADS=$(THREADS) FLOW_BUILD=$(ECO_BUILD) FLOW_BASE_BUILD=$(BUILD) ECO_PATCH=$(ECO_PATCH) \
	ECO_NEW_NETS='$(ECO_NEW_NETS)' $(OPENROAD_EXE) -no_init -exit -threads $(THREADS)

$(eval $(call stamp_in,$(ECO_BUILD),metal_eco,flow/metal_eco.tcl $(ECO_PATCH) $(FLOW_COMMON) flow/spef.tcl \
	scripts/spef_opens.py))
$(eval $(call stamp_in,$(ECO_BUILD),gds,flow/gds.py))

.PHONY: metal-eco gds-compare

$(ECO_BUILD)/final.odb: $(BUILD)/final.odb $(ECO_BUILD)/stamps/metal_eco
	@[ -f "$(ECO_PATCH)" ] || { echo "metal-eco: ECO_PATCH must name the patch script"; exit 1; }
	@mkdir -p $(ECO_BUILD)/logs
	$(OPENROAD_ECO) flow/metal_eco.tcl 2>&1 | tee $(ECO_BUILD)/logs/metal_eco.log
	@! grep -E 'STA-[0-9]+.*(not found|no .* matched)' $(ECO_BUILD)/logs/metal_eco.log

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb $(ECO_BUILD)/stamps/gds
	$(PYTHON_EXE) flow/gds.py $(ECO_BUILD)/final.def $@ 2>&1 | tee $(ECO_BUILD)/logs/gds.log

# The ECO's layout, its floorplan check with the patch's spares and the base-layer compare. The floorplan check counts
# the broadcast flops of the synthesized netlist, which a metal ECO leaves alone, so it reads the base's.
metal-eco: $(ECO_BUILD)/final.gds
	ln -sf $(abspath $(BUILD))/1_synth.v $(ECO_BUILD)/1_synth.v
	status=0; \
	$(MAKE) check-floorplan CHECK_STAGE=final CHECK_BUILD=$(ECO_BUILD) SPARES_USED=$(ECO_PATCH) || status=1; \
	$(MAKE) gds-compare || status=1; \
	exit $$status

# The base masks serve the ECO: every layer below Metal1, and TopMetal1 and TopMetal2, unchanged
gds-compare: $(BUILD)/final.gds $(ECO_BUILD)/final.gds
	@mkdir -p $(ECO_BUILD)/reports
	$(PYTHON_EXE) scripts/gds_base_compare.py $(BUILD)/final.gds $(ECO_BUILD)/final.gds \
		--report $(ECO_BUILD)/reports/gds_base_compare.txt

# CI and sign-off
SIGNOFF_JOBS ?= 8

.PHONY: ci model-check formal mutant-tests b7-test bench function early signoff release clock-report unit-size \
	power-units idle-power gate-report gate-check report-proof

model-check:
	python3 model/test_model.py

# Proofs that the surviving mutants change no output, then each proof on a bad input, where it must fail
formal:
	tests/formal/run.sh $(BUILD)/formal
	tests/formal/run.sh --selftest $(BUILD)/formal_selftest

# The report queue against 1.1's at the ports, with SBY (about ten minutes, outside CI)
report-proof:
	tests/formal/report_queue.sh $(BUILD)/report_proof

# The clock gate check from power-up in a four-state simulation, and without its guard, where it must fire
gate-check:
	tests/gate_check/run.sh $(BUILD)/gate_check

# Review B7's case on the RTL, and on 1.0's rcd_cordic, where it must fail
b7-test:
	tests/b7/run.sh $(BUILD)/b7

# Mutant 93 and every clock gate held open, on the RTL, and the seed-0 case on a netlist
MUTANTS_NETLIST ?=

mutant-tests:
	NETLIST=$(MUTANTS_NETLIST) tests/mutants/run.sh $(BUILD)/mutants

bench:
	signoff run signoff/rcd.toml --only design,bench -j 4 --out build/signoff/bench

function:
	signoff run signoff/rcd.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

early: $(BUILD)/6_scan_stitch.odb
	signoff run signoff/rcd.toml --early $(BUILD)/6_scan_stitch.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

ci: model-check formal mutant-tests gate-check b7-test function ci-flow early

# Cells and area by unit, from the synthesized and the final netlist
unit-size: $(BUILD)/final.odb $(BUILD)/1_synth.v
	@mkdir -p $(BUILD)/reports
	python3 scripts/unit_size.py $(BUILD)/1_synth.v $(BUILD)/final.v $(BUILD)/reports/unit_size.rst

clock-report: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/logs
	CHECK_STAGE=final $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(BUILD)/logs/clock_report.log

# Each clock gate: its registers, enable setup, subtree arrivals, and the gated registers' hold in scan shift
gate-report: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/logs
	CHECK_STAGE=final $(OPENROAD) scripts/gate_report.tcl 2>&1 | tee $(BUILD)/logs/gate_report.log
	CHECK_STAGE=final FLOW_SDC=constraints/shift.sdc GATE_CORNER=slow $(OPENROAD) scripts/gate_report.tcl 2>&1 \
		| tee $(BUILD)/logs/gate_report_shift_slow.log
	CHECK_STAGE=final FLOW_SDC=constraints/shift.sdc GATE_CORNER=fast $(OPENROAD) scripts/gate_report.tcl 2>&1 \
		| tee $(BUILD)/logs/gate_report_shift_fast.log

# Power by unit, from the power table of the sign-off run
power-units:
	@mkdir -p $(BUILD)/reports
	python3 scripts/power_units.py $(BUILD)/final.v build/signoff/rcd/power/instances.tsv $(BUILD)/reports/power_units.rst

# Idle power from sign-off's power check on the idle case, and the mean power of a frame with one region
WORKLOAD_REGIONS ?= 8

idle-power:
	@mkdir -p $(BUILD)/reports
	signoff run signoff/rcd_idle.toml --only power -j $(SIGNOFF_JOBS) --out build/signoff/idle
	python3 scripts/frame_power.py build/signoff/rcd/report.json build/signoff/idle/report.json $(WORKLOAD_REGIONS) \
		$(BUILD)/reports/frame_power.rst
	python3 scripts/power_units.py $(BUILD)/final.v build/signoff/idle/power/instances.tsv $(BUILD)/reports/idle_units.rst

# The whole sign-off: the command, then our own checks on the final layout.
# Every part runs, and the target fails if any part failed. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: views $(BUILD)/1_synth.v
	status=0; \
	signoff run signoff/rcd.toml -j $(SIGNOFF_JOBS) --out build/signoff/rcd $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-floorplan CHECK_STAGE=final CHECK_BUILD=$(BUILD) SPARES_USED= || status=1; \
	$(MAKE) check-liberty || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) gate-report || status=1; \
	$(MAKE) unit-size || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) fourstate || status=1; \
	$(MAKE) mutant-tests MUTANTS_NETLIST=$(BUILD)/final.v || status=1; \
	$(MAKE) power-units || status=1; \
	$(MAKE) idle-power || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# Release: sign-off's release bars on the built layout, nothing open. Its lines go to runs/ by hand.
release: views $(BUILD)/1_synth.v
	@mkdir -p build/signoff
	signoff run signoff/rcd.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release 2>&1 | tee build/signoff/release.txt
# end of CI and sign-off
