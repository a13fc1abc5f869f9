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
	$(if $(filter eco views,$(name)),flow/spef.tcl) $(if $(filter eco,$(name)),scripts/spef_opens.py))))
$(eval $(call stamp,synth,$(sort $(wildcard $(RTL_DIR)/*.sv rtl_1.0/*)) flow/config.mk $(wildcard flow/*.ys)))
$(eval $(call stamp,gds,flow/gds.py))
$(eval $(call stamp,timing_model,flow/timing_model.tcl flow/settings.tcl))

# The base layout is release 1.0's: its RTL is rtl/ with 1.0's copies of the files that 1.1 changed (rtl_1.0/).
# Synthesis runs inside the staged folder, so that the netlist's source attributes read rtl/ as in 1.0's run.
BASE_SOURCES = $(BUILD)/base_sources
BASE_ORFS = cd $(BASE_SOURCES) && $(subst RTL_DIR=$(abspath $(RTL_DIR)),RTL_DIR=$(abspath $(BASE_SOURCES))/rtl,$(ORFS))

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/logs
	rm -rf $(BASE_SOURCES)
	mkdir -p $(BASE_SOURCES)/rtl
	cp $(RTL_DIR)/*.sv $(BASE_SOURCES)/rtl/
	cp rtl_1.0/*.sv $(BASE_SOURCES)/rtl/
	ln -s $(CURDIR)/constraints $(BASE_SOURCES)/constraints
	cd $(BASE_SOURCES) && sha256sum --check --quiet --strict $(CURDIR)/rtl_1.0/release_1.0.sha256 \
		&& [ "$$(ls rtl/*.sv | LC_ALL=C sort)" = "$$(awk '{print $$2}' $(CURDIR)/rtl_1.0/release_1.0.sha256 | LC_ALL=C sort)" ]
	$(BASE_ORFS) clean_synth
	$(BASE_ORFS) synth 2>&1 | tee $(abspath $(BUILD))/logs/synth.log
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

# Release 1.1: review B7's patch on release 1.0's routed layout, wired on its spare gates. Sign-off, the views and
# the own checks read this folder. Its netlist for equivalence is the new RTL, synthesized here.
SIGNED ?= build/rcd_1.1
OPENROAD_SIGNED = FLOW_THREADS=$(THREADS) FLOW_BUILD=$(SIGNED) FLOW_BASE_BUILD=$(BUILD) $(OPENROAD_EXE) -no_init -exit \
	-threads $(THREADS)
ORFS_SIGNED = $(subst WORK_HOME=$(abspath $(BUILD))/orfs,WORK_HOME=$(abspath $(SIGNED))/orfs,$(ORFS))

$(eval $(call stamp_in,$(SIGNED),synth,$(sort $(wildcard $(RTL_DIR)/*.sv)) flow/config.mk $(wildcard flow/*.ys)))
$(eval $(call stamp_in,$(SIGNED),eco_b7,flow/eco_b7.tcl flow/eco_b7_patch.tcl scripts/eco_patch_map.py $(FLOW_COMMON) \
	flow/spef.tcl scripts/spef_opens.py))
$(eval $(call stamp_in,$(SIGNED),gds,flow/gds.py))
$(eval $(call stamp_in,$(SIGNED),views,flow/views.tcl $(FLOW_COMMON) flow/spef.tcl))
$(eval $(call stamp_in,$(SIGNED),timing_model,flow/timing_model.tcl flow/settings.tcl))

.PHONY: base signed eco-patch

base: $(BUILD)/final.gds
signed: $(SIGNED)/final.gds

$(SIGNED)/1_synth.v: $(SIGNED)/stamps/synth
	@mkdir -p $(SIGNED)/logs
	$(ORFS_SIGNED) clean_synth
	$(ORFS_SIGNED) synth 2>&1 | tee $(SIGNED)/logs/synth.log
	cp $(SIGNED)/orfs/results/ihp-sg13g2/rcd/base/1_2_yosys.v $@
	cp $(SIGNED)/orfs/reports/ihp-sg13g2/rcd/base/synth_stat.txt $(SIGNED)/1_synth_stat.txt

# The committed patch must be the one that its generator maps on this base, so that a changed base stops here.
$(SIGNED)/final.odb: $(BUILD)/final.odb $(SIGNED)/stamps/eco_b7
	@mkdir -p $(SIGNED)/logs
	$(OPENROAD_EXE) -no_init -exit -python scripts/eco_patch_map.py $(BUILD)/final.odb $(SIGNED)/eco_b7_patch.tcl \
		2>&1 | tee $(SIGNED)/logs/eco_patch_map.log
	cmp flow/eco_b7_patch.tcl $(SIGNED)/eco_b7_patch.tcl
	$(OPENROAD_SIGNED) flow/eco_b7.tcl 2>&1 | tee $(SIGNED)/logs/eco_b7.log
	@! grep -E 'STA-[0-9]+.*(not found|no .* matched)' $(SIGNED)/logs/eco_b7.log

$(SIGNED)/final.gds: $(SIGNED)/final.odb $(SIGNED)/stamps/gds
	$(PYTHON_EXE) flow/gds.py $(SIGNED)/final.def $@ 2>&1 | tee $(SIGNED)/logs/gds.log

# Regenerates the patch script from the base layout, after a change of its generator
eco-patch: $(BUILD)/final.odb
	$(OPENROAD_EXE) -no_init -exit -python scripts/eco_patch_map.py $(BUILD)/final.odb flow/eco_b7_patch.tcl

# Hand-off views, from the signed layout
VIEWS = $(SIGNED)/views
VIEW_STAGE_FILES = $(addprefix $(VIEWS)/,rcd.lef rcd.v rcd_slow.spef rcd_fast.spef rcd_func.sdc pins.txt)
# The committed views, which sign-off's rebuilt check compares with a fresh build
COMMITTED_VIEWS = rcd.lef rcd_slow.lib rcd_fast.lib rcd_func.sdc pins.txt

.PHONY: views-commit check-liberty

views: $(VIEWS)/rcd.gds $(VIEW_STAGE_FILES) $(VIEWS)/rcd_slow.lib $(VIEWS)/rcd_fast.lib

$(VIEWS)/rcd.gds: $(SIGNED)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEW_STAGE_FILES) &: $(SIGNED)/final.odb $(SIGNED)/stamps/views
	$(OPENROAD_SIGNED) flow/views.tcl 2>&1 | tee $(SIGNED)/logs/views.log
	@! grep -E 'STA-[0-9]+.*(not found|no .* matched)' $(SIGNED)/logs/views.log

$(VIEWS)/rcd_%.lib: $(VIEWS)/rcd_func.sdc $(VIEWS)/rcd_%.spef $(SIGNED)/stamps/timing_model
	VIEW_CORNER=$* $(OPENROAD_SIGNED) flow/timing_model.tcl 2>&1 | tee $(SIGNED)/logs/timing_model_$*.log

views-commit: views
	@mkdir -p views
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/

check-liberty: $(VIEWS)/rcd_slow.lib $(VIEWS)/rcd_fast.lib
	@mkdir -p $(BUILD)/logs
	python3 scripts/check_liberty.py --views $(VIEWS) --work $(SIGNED)/liberty_check --threads $(THREADS) 2>&1 \
		| tee $(SIGNED)/logs/check_liberty.log

# The timing ECO alone, on the routed layout
eco: $(BUILD)/final.odb

# CI: synthesis through global placement and scan stitching, then the floorplan, scan and constraint checks
ci-flow: $(BUILD)/6_scan_stitch.odb
	$(MAKE) check-floorplan

CHECK_STAGE ?= 6_scan_stitch
CHECK_BUILD ?= $(BUILD)
# The patch script that names the spare gates in use, for a build of 1.1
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
SCAN_NETLIST ?= $(SIGNED)/final.v
FOURSTATE_NETLIST ?= $(SIGNED)/1_synth.v

.PHONY: scan-shift fourstate own-checks gds-compare

scan-shift:
	python3 scripts/scan_shift.py $(SCAN_NETLIST)

fourstate:
	scripts/fourstate.sh $(FOURSTATE_NETLIST)

# Each own check on a copy of the build with one fault planted, where it must fail
own-checks: views
	OWN_CHECKS_BASE=$(BUILD) tests/own_checks/run.sh $(SIGNED)

# 1.0's base masks serve 1.1: every layer below Metal1, and TopMetal1 and TopMetal2, unchanged
gds-compare: $(BUILD)/final.gds $(SIGNED)/final.gds
	@mkdir -p $(SIGNED)/reports
	$(PYTHON_EXE) scripts/gds_base_compare.py $(BUILD)/final.gds $(SIGNED)/final.gds \
		--report $(SIGNED)/reports/gds_base_compare.txt

# CI and sign-off
SIGNOFF_JOBS ?= 8

.PHONY: ci model-check formal mutant-tests b7-test bench function early signoff release clock-report unit-size

model-check:
	python3 model/test_model.py

# Proofs that the surviving mutants change no output, then each proof on a bad input, where it must fail
formal:
	tests/formal/run.sh $(BUILD)/formal
	tests/formal/run.sh --selftest $(BUILD)/formal_selftest

# Mutants 95 and 15 on the RTL, which sign-off's mutant simulation cannot kill, and the seed-0 case on a netlist
# Review B7's case on the RTL, and on 1.0's rcd_cordic, where it must fail
b7-test:
	tests/b7/run.sh $(BUILD)/b7

MUTANTS_NETLIST ?=

mutant-tests:
	NETLIST=$(MUTANTS_NETLIST) tests/mutants/run.sh $(BUILD)/mutants

bench:
	signoff run signoff/rcd.toml --only design,bench -j 4 --out build/signoff/bench

function:
	signoff run signoff/rcd.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

early: $(BUILD)/6_scan_stitch.odb
	signoff run signoff/rcd.toml --early $(BUILD)/6_scan_stitch.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

ci: model-check formal mutant-tests b7-test function ci-flow early

# Cells and area by unit, from the synthesized and the final netlist
unit-size: $(SIGNED)/final.odb $(SIGNED)/1_synth.v
	@mkdir -p $(SIGNED)/reports
	python3 scripts/unit_size.py $(SIGNED)/1_synth.v $(SIGNED)/final.v $(SIGNED)/reports/unit_size.rst

clock-report: $(SIGNED)/final.odb
	@mkdir -p $(SIGNED)/logs
	CHECK_STAGE=final $(OPENROAD_SIGNED) scripts/clock_report.tcl 2>&1 | tee $(SIGNED)/logs/clock_report.log

# The whole sign-off: the command, then our own checks on the final layout.
# Every part runs, and the target fails if any part failed. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: signed views $(SIGNED)/1_synth.v
	status=0; \
	signoff run signoff/rcd.toml -j $(SIGNOFF_JOBS) --out build/signoff/rcd $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-floorplan CHECK_STAGE=final CHECK_BUILD=$(SIGNED) SPARES_USED=flow/eco_b7_patch.tcl || status=1; \
	$(MAKE) gds-compare || status=1; \
	$(MAKE) check-liberty || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) unit-size || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) fourstate || status=1; \
	$(MAKE) mutant-tests MUTANTS_NETLIST=$(SIGNED)/final.v || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# Release: sign-off's release bars on the signed layout, nothing open. Its lines go to runs/ by hand.
release: signed views $(SIGNED)/1_synth.v
	@mkdir -p build/signoff
	signoff run signoff/rcd.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release 2>&1 | tee build/signoff/release.txt
# end of CI and sign-off
