DESIGN := tusk_eq
FLOW_BUILD := build/flow/$(DESIGN)
export FLOW_DESIGN := $(DESIGN)
export FLOW_BUILD

OPENROAD := openroad -no_splash -exit
PYTHON := python3
RTL := $(wildcard rtl/*.sv)
SETUP := flow/lib/kit.tcl flow/lib/flow.tcl flow/$(DESIGN)/setup.tcl
SDC := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc

# each stage logs to logs/STAGE.log and adds its run time to reports/runtimes.txt
# a stage reruns only when the content of a prerequisite, its command or a FLOW_ or PDK_ setting changes.
# stamps/STAGE.sha256 lists them as of the last good run, and a target whose prerequisites are merely newer is touched.
define stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/stamps
	@{ sha256sum $^ /dev/null; echo '$(subst ','\'',$(2))'; env | grep -E '^(FLOW|PDK)_' | sort; } > $(FLOW_BUILD)/stamps/$(1).new
	@if [ -e "$@" ] && cmp -s $(FLOW_BUILD)/stamps/$(1).new $(FLOW_BUILD)/stamps/$(1).sha256; then \
	  echo "flow: $(1) unchanged"; rm $(FLOW_BUILD)/stamps/$(1).new; touch "$@"; \
	else \
	  echo "flow: $(1)"; \
	  start=$$(date +%s); \
	  $(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -25 $(FLOW_BUILD)/logs/$(1).log; echo "flow: $(1) failed, see $(FLOW_BUILD)/logs/$(1).log"; exit 1; }; \
	  mv $(FLOW_BUILD)/stamps/$(1).new $(FLOW_BUILD)/stamps/$(1).sha256; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_BUILD)/reports/runtimes.txt; \
	fi
endef

.PHONY: synth floorplan place ci-flow check-floorplan loop-slack flow-script-tests clean-flow

# flow
synth: build/flow/synth/$(DESIGN).v
floorplan: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/5_detail_place.odb

$(FLOW_BUILD)/1_synth.v: $(RTL) flow/synth.tcl flow/abc.script $(SETUP)
	$(call stage,1_synth,yosys -c flow/synth.tcl)
	@cat $(FLOW_BUILD)/reports/synth_cells.txt

# the netlist that sign-off reads as files.synth
build/flow/synth/$(DESIGN).v: $(FLOW_BUILD)/1_synth.v
	mkdir -p $(@D)
	cp $< $@

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v flow/$(DESIGN)/floorplan.tcl $(SETUP)
	$(call stage,2_floorplan,$(OPENROAD) flow/$(DESIGN)/floorplan.tcl)
	@grep "^outline:" $(FLOW_BUILD)/logs/2_floorplan.log

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/2_floorplan.odb flow/$(DESIGN)/pdn.tcl $(SETUP)
	$(call stage,3_pdn,$(OPENROAD) flow/$(DESIGN)/pdn.tcl)

$(FLOW_BUILD)/4_global_place.odb: $(FLOW_BUILD)/3_pdn.odb flow/$(DESIGN)/place_global.tcl $(SETUP) $(SDC)
	$(call stage,4_global_place,$(OPENROAD) flow/$(DESIGN)/place_global.tcl)

$(FLOW_BUILD)/5_detail_place.odb: $(FLOW_BUILD)/4_global_place.odb flow/$(DESIGN)/place_detail.tcl $(SETUP) $(SDC)
	$(call stage,5_detail_place,$(OPENROAD) flow/$(DESIGN)/place_detail.tcl)
	@cat $(FLOW_BUILD)/reports/place_utilization.txt $(FLOW_BUILD)/reports/place_wns.txt

# clock tree
# the clock report takes another database too, as in make clock-report CLOCK_REPORT_ODB=build/flow/final/tusk_eq.odb
# CLOCK_REPORT_SPEF="slow=build/signoff/tusk_eq/parasitics/slow.spef fast=build/signoff/tusk_eq/parasitics/fast.spef"
CLOCK_REPORT_ODB ?= $(FLOW_BUILD)/6_cts.odb
CLOCK_REPORT_SPEF ?=

.PHONY: scan cts clock-report
scan: $(FLOW_BUILD)/5_1_scan.odb
cts: $(FLOW_BUILD)/6_cts.odb

$(FLOW_BUILD)/5_1_scan.odb: $(FLOW_BUILD)/5_detail_place.odb flow/$(DESIGN)/scan.tcl $(SETUP) $(SDC)
	$(call stage,5_1_scan,$(OPENROAD) flow/$(DESIGN)/scan.tcl)
	@grep "^scan: chain" $(FLOW_BUILD)/logs/5_1_scan.log

$(FLOW_BUILD)/6_cts.odb: $(FLOW_BUILD)/5_1_scan.odb flow/$(DESIGN)/clock.tcl $(SETUP) $(SDC)
	$(call stage,6_cts,$(OPENROAD) flow/$(DESIGN)/clock.tcl)
	@cat $(FLOW_BUILD)/reports/cts_trees.txt $(FLOW_BUILD)/reports/cts_wns.txt

clock-report: $(CLOCK_REPORT_ODB)
	$(PYTHON) scripts/clock_report.py --odb $(CLOCK_REPORT_ODB) --sdc constraints/$(DESIGN)_func.sdc --corners slow fast typical \
	  $(if $(CLOCK_REPORT_SPEF),--spef $(CLOCK_REPORT_SPEF)) --work $(FLOW_BUILD)/clock_report --out $(FLOW_BUILD)/reports/clock_report.txt

# checks
ci-flow: $(FLOW_BUILD)/4_global_place.odb
	$(call stage,check_func,env FLOW_STAGE=4_global_place FLOW_MODE=func $(OPENROAD) flow/$(DESIGN)/check.tcl)
	$(call stage,check_shift,env FLOW_STAGE=4_global_place FLOW_MODE=shift $(OPENROAD) flow/$(DESIGN)/check.tcl)
	$(PYTHON) scripts/check_floorplan.py --odb $(FLOW_BUILD)/4_global_place.odb --global-placement

check-floorplan: $(FLOW_BUILD)/5_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py --odb $(FLOW_BUILD)/5_detail_place.odb

loop-slack: $(FLOW_BUILD)/5_detail_place.odb
	$(PYTHON) scripts/loop_slack.py $(FLOW_BUILD)/reports/place_loops.txt

flow-script-tests:
	$(PYTHON) scripts/check_floorplan.py --self-test
	$(PYTHON) scripts/loop_slack.py --self-test
	! $(PYTHON) scripts/loop_slack.py tests/cases/loop_slack_negative.txt
	$(PYTHON) scripts/clock_report.py --self-test
	! $(PYTHON) scripts/clock_report.py --dump tests/cases/clock_report_negative.txt
	$(PYTHON) scripts/spare_cells.py --self-test
	$(PYTHON) scripts/revision_margin.py --self-test
	$(PYTHON) scripts/decap_report.py --self-test --work $(FLOW_BUILD)/decap_report/self_test
	$(PYTHON) scripts/scan_shift/join_spare.py --self-test
	$(PYTHON) scripts/clock_gating.py --self-test
	$(PYTHON) scripts/lef_compare.py --self-test --reference views/$(DESIGN).lef
	$(PYTHON) scripts/power_groups.py --self-test
	$(PYTHON) scripts/gate_margin.py --self-test
	$(PYTHON) scripts/gating_rule.py --self-test
	$(PYTHON) scripts/enable_rates.py --self-test

clean-flow:
	rm -rf $(FLOW_BUILD)

# routing and finishing
FLOW_FINAL := build/flow/final
FLOW_VIEWS := build/flow/views
export FLOW_FINAL FLOW_VIEWS
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),$(PYTHON))
FINAL := $(FLOW_FINAL)/$(DESIGN)
VIEWS := $(addprefix $(FLOW_VIEWS)/$(DESIGN),.lef _func_slow.lib _func_fast.lib _shift_slow.lib _shift_fast.lib \
  _slow.spef _fast.spef .v _func.sdc _shift.sdc)
ROUTE_INPUT := 6_cts
PICTURE_FROM := $(FINAL).gds

.PHONY: route finish views picture eco
route: $(FLOW_BUILD)/7_route.odb
finish: $(FINAL).odb $(FINAL).gds $(FINAL).v
views: $(VIEWS)
picture: $(FLOW_BUILD)/reports/layout.png
eco: $(FLOW_BUILD)/9_eco.odb

$(FLOW_BUILD)/7_route.odb: $(FLOW_BUILD)/$(ROUTE_INPUT).odb flow/$(DESIGN)/route.tcl $(SETUP) $(SDC)
	$(call stage,7_route,env FLOW_INPUT=$(ROUTE_INPUT) $(OPENROAD) flow/$(DESIGN)/route.tcl)
	@cat $(FLOW_BUILD)/reports/route_summary.txt

$(FLOW_BUILD)/8_finish.odb $(FINAL).odb $(FINAL).def $(FINAL).v &: $(FLOW_BUILD)/9_eco.odb flow/$(DESIGN)/finish.tcl $(SETUP)
	$(call stage,8_finish,$(OPENROAD) flow/$(DESIGN)/finish.tcl)

$(FINAL).gds: $(FINAL).def flow/stream.py
	$(call stage,8_stream,$(KLAYOUT_PYTHON) flow/stream.py $(FINAL).def $@)

# also for earlier stages, as in make picture PICTURE_FROM=build/flow/tusk_eq/5_detail_place.odb
$(FLOW_BUILD)/reports/layout.png: $(PICTURE_FROM) flow/picture.py flow/stream.py
	$(call stage,picture,$(KLAYOUT_PYTHON) flow/picture.py $(PICTURE_FROM) $@)

# each timing view in an openroad session of its own with only its corner loaded
$(FLOW_VIEWS)/$(DESIGN).lef: $(FINAL).odb flow/$(DESIGN)/views.tcl $(SETUP)
	$(call stage,views_abstract,env FLOW_VIEW=abstract $(OPENROAD) flow/$(DESIGN)/views.tcl)

$(FLOW_VIEWS)/$(DESIGN)_func_%.lib $(FLOW_VIEWS)/$(DESIGN)_%.spef: $(FINAL).odb flow/$(DESIGN)/views.tcl $(SETUP) $(SDC)
	$(call stage,views_func_$*,env FLOW_VIEW=func_$* $(OPENROAD) flow/$(DESIGN)/views.tcl)

$(FLOW_VIEWS)/$(DESIGN)_shift_%.lib: $(FLOW_VIEWS)/$(DESIGN)_%.spef $(FINAL).odb flow/$(DESIGN)/views.tcl $(SETUP) $(SDC)
	$(call stage,views_shift_$*,env FLOW_VIEW=shift_$* $(OPENROAD) flow/$(DESIGN)/views.tcl)

# hand-off constraints with the port budgets' reference registers written out
$(FLOW_VIEWS)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(FLOW_VIEWS)/$(DESIGN)_slow.spef $(FLOW_VIEWS)/$(DESIGN)_fast.spef \
  $(FINAL).odb flow/$(DESIGN)/views.tcl $(SETUP)
	$(call stage,views_sdc_$*,env FLOW_VIEW=sdc_$* $(OPENROAD) flow/$(DESIGN)/views.tcl)

$(FLOW_VIEWS)/$(DESIGN).v: $(FINAL).v
	mkdir -p $(@D)
	cp $< $@

# the views that are committed, and that sign-off compares with the rebuilt ones
COMMITTED_VIEWS := $(addprefix $(DESIGN),.lef _func_slow.lib _func_fast.lib _shift_slow.lib _shift_fast.lib _func.sdc _shift.sdc)

.PHONY: views-update view-check
views-update: $(addprefix $(FLOW_VIEWS)/,$(COMMITTED_VIEWS)) $(FINAL).def
	mkdir -p views
	cp $(filter $(FLOW_VIEWS)/%,$^) views/
	$(PYTHON) scripts/pin_table.py --lef views/$(DESIGN).lef --out doc/integration_pins.rst
	$(PYTHON) scripts/spare_cells.py table --def $(FINAL).def --out doc/integration_spares.rst

# the views read back at the top: a wrapper around the block, timed at its port budgets at both corners
VIEW_CHECK_OUT := $(FLOW_BUILD)/view_check
view-check: $(VIEWS)
	$(PYTHON) scripts/check_views.py --self-test --views $(FLOW_VIEWS) --reports $(FLOW_BUILD)/reports --work $(VIEW_CHECK_OUT)/self_test
	$(PYTHON) scripts/check_views.py --views $(FLOW_VIEWS) --reports $(FLOW_BUILD)/reports --work $(VIEW_CHECK_OUT)/func \
	  --out $(FLOW_BUILD)/reports/view_check_func.txt
	$(PYTHON) scripts/check_views.py --mode shift --views $(FLOW_VIEWS) --reports $(FLOW_BUILD)/reports \
	  --work $(VIEW_CHECK_OUT)/shift --out $(FLOW_BUILD)/reports/view_check_shift.txt

# the last violations are repaired on the routed database, ahead of fill and the final files
$(FLOW_BUILD)/8_extract_slow.spef $(FLOW_BUILD)/8_extract_fast.spef &: $(FLOW_BUILD)/7_route.odb flow/$(DESIGN)/extract.tcl $(SETUP)
	$(call stage,8_extract,$(OPENROAD) flow/$(DESIGN)/extract.tcl)

$(FLOW_BUILD)/9_eco.odb: $(FLOW_BUILD)/7_route.odb $(FLOW_BUILD)/8_extract_slow.spef $(FLOW_BUILD)/8_extract_fast.spef flow/$(DESIGN)/eco.tcl $(SETUP) $(SDC)
	$(call stage,9_eco,$(OPENROAD) flow/$(DESIGN)/eco.tcl)
	@cat $(FLOW_BUILD)/reports/eco_summary.txt

# own verification
# netlists are parameters, as in make xcheck XCHECK_NETLIST=build/flow/final/tusk_eq.v
XCHECK_NETLIST ?= $(FLOW_BUILD)/1_synth.v
SCAN_NETLIST ?= build/flow/final/$(DESIGN).v
SCAN_CHAINS ?= $(FLOW_BUILD)/reports/scan_chains.txt

.PHONY: xcheck scan-shift
xcheck:
	$(PYTHON) scripts/xcheck/xcheck.py --self-test
	$(PYTHON) scripts/xcheck/xcheck.py --rtl
	$(PYTHON) scripts/xcheck/xcheck.py --netlist $(XCHECK_NETLIST)

scan-shift:
	$(PYTHON) scripts/scan_shift/scan_shift.py --self-test
	$(PYTHON) scripts/scan_shift/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS)

# testbench (bench)
SIGNOFF := signoff run signoff/$(DESIGN).toml
SIGNOFF_OUT := build/signoff
SIGNOFF_CORES := 8

.PHONY: bench mutants coverage unit
bench:
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_OUT)/bench -j $(SIGNOFF_CORES)

mutants:
	$(SIGNOFF) --only mutants --out $(SIGNOFF_OUT)/mutants -j $(SIGNOFF_CORES)

coverage:
	$(SIGNOFF) --only coverage --out $(SIGNOFF_OUT)/coverage -j $(SIGNOFF_CORES)

unit:
	$(MAKE) -C tests/unit multiplier divider negative

# reference model (model)
.PHONY: model cases cases-check
model:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/generate_cases.py

# the committed vectors must be what the model writes today
cases-check: cases
	git diff --exit-code -- tests/cases

# sign-off (signoff)
.PHONY: early ci
early: $(FLOW_BUILD)/4_global_place.odb
	$(SIGNOFF) --early $(FLOW_BUILD)/4_global_place.odb --out $(SIGNOFF_OUT)/early -j $(SIGNOFF_CORES)

ci: model cases-check unit flow-script-tests bench eco-bench mutants coverage ci-flows early compact-early lp-early

# release 1.1's flow, the derivative's and the low-power level's to global placement, side by side
.PHONY: ci-flows
ci-flows: eco-synth
	$(MAKE) -j3 --output-sync=target ci-flow compact-ci-flow lp-ci-flow

# the chip's feed points for the static drop, regenerated when the top straps move
.PHONY: power-sources own-checks signoff-run signoff
power-sources: $(FLOW_BUILD)/3_pdn.odb
	env FLOW_ODB=$(FLOW_BUILD)/3_pdn.odb FLOW_POWER_TOML=signoff/$(DESIGN).power.toml $(OPENROAD) scripts/power_sources.tcl

# the project's own checks on the finished layout
own-checks: $(FINAL).odb $(FINAL).v $(VIEWS)
	cat $(FLOW_BUILD)/reports/views_slow_loops.txt $(FLOW_BUILD)/reports/views_fast_loops.txt > $(FLOW_BUILD)/reports/final_loops.txt
	$(PYTHON) scripts/loop_slack.py $(FLOW_BUILD)/reports/final_loops.txt
	$(PYTHON) scripts/check_floorplan.py --odb $(FINAL).odb --floorplan-report $(FLOW_BUILD)/reports/floorplan.json
	$(MAKE) clock-report CLOCK_REPORT_ODB=$(FINAL).odb CLOCK_REPORT_SPEF="slow=$(FLOW_VIEWS)/$(DESIGN)_slow.spef fast=$(FLOW_VIEWS)/$(DESIGN)_fast.spef"
	$(MAKE) xcheck XCHECK_NETLIST=$(FINAL).v
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL).v
	$(MAKE) final-constraints decap-report revision-margin

# constraint check on the finished layout, spares in
.PHONY: final-constraints decap-report
final-constraints: $(FLOW_BUILD)/8_finish.odb
	env FLOW_STAGE=8_finish FLOW_MODE=func $(OPENROAD) flow/$(DESIGN)/check.tcl
	env FLOW_STAGE=8_finish FLOW_MODE=shift $(OPENROAD) flow/$(DESIGN)/check.tcl

# the kit's cell liberty on sign-off's parasitics, worst path of each kind against +0.05 ns setup and +0.02 ns hold
REVISION_MARGIN_SPEF := $(addprefix $(SIGNOFF_OUT)/$(DESIGN)/parasitics/,slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef)
.PHONY: revision-margin
revision-margin: $(FINAL).odb $(REVISION_MARGIN_SPEF)
	$(PYTHON) scripts/revision_margin.py --self-test
	$(PYTHON) scripts/revision_margin.py --odb $(FINAL).odb --parasitics $(SIGNOFF_OUT)/$(DESIGN)/parasitics \
	  --work $(FLOW_BUILD)/revision_margin --out $(FLOW_BUILD)/reports/revision_margin.txt

# decap count, share of the free area and capacitance against the switched capacitance of sign-off's workload
SIGNOFF_REPORT := $(SIGNOFF_OUT)/$(DESIGN)/report.json
decap-report: $(FINAL).def
	$(PYTHON) scripts/decap_report.py --self-test --work $(FLOW_BUILD)/decap_report/self_test
	$(PYTHON) scripts/decap_report.py --def $(FINAL).def \
	  --power-mw $$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(SIGNOFF_REPORT)) \
	  --work $(FLOW_BUILD)/decap_report --out $(FLOW_BUILD)/reports/decap_report.txt

# make signoff SIGNOFF_FLAGS=--record renews runs/signoff.csv from a passing run
SIGNOFF_FLAGS ?=
signoff-run: $(FINAL).odb $(FINAL).gds $(FINAL).v synth $(VIEWS)
	$(SIGNOFF) --out $(SIGNOFF_OUT)/$(DESIGN) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# own checks after the sign-off run, whose parasitics and figures they read
# release 1.1's layout and sign-off, then release 1.2's change on it
.PHONY: release-chain
release-chain: signoff-run
	$(MAKE) own-checks view-check
	$(MAKE) eco-signoff

# the low-power level, the layout of the current function, on cores of its own. The router and sign-off ask
# for eight threads.
LP_CORES := 0-7
signoff:
	$(MAKE) eco-synth lp-synth
	taskset -c $(LP_CORES) $(MAKE) -j1 lp-signoff

include eco/eco.mk
include compact/compact.mk
include lp/lp.mk
