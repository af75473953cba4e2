# release 1.4: the low-power level tusk_eq_lp, release 1.2's function on release 1.1's outline, pins and grid,
# with register-bank clock gates from its own synthesis. Release 1.1's scripts and settings are read as they are;
# every file that this chain writes lies under build/lp (synthesis, flow, final, views, sign-off).

LP := tusk_eq_lp
LP_BUILD := build/lp
LP_SYNTH := $(LP_BUILD)/synth
LP_FLOW := $(LP_BUILD)/flow
LP_FINAL := $(LP_BUILD)/final
LP_VIEWS := $(LP_BUILD)/views
LP_SIGNOFF_OUT := $(LP_BUILD)/signoff
LP_LAYOUT := $(LP_FINAL)/$(DESIGN)
LP_SETUP := $(SETUP) flow/$(LP)/setup.tcl
LP_ALL_VIEWS := $(addprefix $(LP_VIEWS)/$(DESIGN),.lef _func_slow.lib _func_fast.lib _shift_slow.lib _shift_fast.lib \
  _slow.spef _fast.spef .v _func.sdc _shift.sdc)
LP_STAGE_FILES := $(addprefix $(LP_FLOW)/,2_floorplan.odb 3_pdn.odb 4_global_place.odb \
  5_detail_place.odb 5_1_scan.odb 6_cts.odb 7_route.odb 8_extract_slow.spef 8_extract_fast.spef 9_eco.odb 9_extract_slow.spef \
  9_extract_fast.spef 9_1_eco.odb 9_2_power.odb 8_finish.odb \
  reports/layout.png) $(LP_LAYOUT).odb $(LP_LAYOUT).def $(LP_LAYOUT).v $(LP_LAYOUT).gds \
  $(LP_ALL_VIEWS) lp-ci-flow lp-own-checks lp-picture lp-clock-report
$(LP_STAGE_FILES): private FLOW_DESIGN := $(LP)
$(LP_STAGE_FILES): private FLOW_BUILD := $(CURDIR)/$(LP_FLOW)
$(LP_STAGE_FILES): private FLOW_FINAL := $(CURDIR)/$(LP_FINAL)
$(LP_STAGE_FILES): private FLOW_VIEWS := $(CURDIR)/$(LP_VIEWS)

.PHONY: lp-synth lp-floorplan lp-place lp-cts lp-route lp-finish lp-views lp
lp-synth: $(LP_SYNTH)/$(DESIGN).v
lp-floorplan: $(LP_FLOW)/3_pdn.odb
lp-place: $(LP_FLOW)/5_detail_place.odb
lp-cts: $(LP_FLOW)/6_cts.odb
lp-route: $(LP_FLOW)/7_route.odb
lp-finish: $(LP_LAYOUT).odb $(LP_LAYOUT).gds $(LP_LAYOUT).v
lp-views: $(LP_ALL_VIEWS)
lp: lp-finish lp-views

# the change's patched sources through the level's synthesis, which puts in the register-bank clock gates
$(LP_SYNTH)/1_synth.v: private FLOW_DESIGN := $(LP)
$(LP_SYNTH)/1_synth.v: private FLOW_BUILD := $(CURDIR)/$(LP_SYNTH)
$(LP_SYNTH)/1_synth.v: $(ECO_RTL) flow/synth.tcl flow/abc.script flow/$(LP)/synth.tcl flow/$(LP)/ungated.txt \
  scripts/clock_gating.py $(LP_SETUP)
	$(call stage,1_synth,cd $(ECO_SOURCES) && yosys -c $(CURDIR)/flow/$(LP)/synth.tcl)
	@cat $(FLOW_BUILD)/reports/synth_cells.txt

# the netlist that the level's sign-off reads as files.synth
$(LP_SYNTH)/$(DESIGN).v: $(LP_SYNTH)/1_synth.v
	cp $< $@

$(LP_FLOW)/1_synth.v: $(LP_SYNTH)/1_synth.v
	mkdir -p $(@D)
	cp $< $@

# the gating rule's exclusions in ungated.txt, written again from a synthesis with the other rules only and the
# workload's enable rates in its gated netlist; the committed lines must be what the rule writes
LP_RULE := $(LP_BUILD)/rule
LP_RULE_MARK := groups whose gate costs more than it saves
.PHONY: lp-gating-rule
lp-gating-rule: $(ECO_RTL)
	mkdir -p $(LP_RULE)/reports
	sed '/$(LP_RULE_MARK)/,$$d' flow/$(LP)/ungated.txt > $(LP_RULE)/structural.txt
	cd $(ECO_SOURCES) && env FLOW_DESIGN=$(LP) FLOW_BUILD=$(CURDIR)/$(LP_RULE) FLOW_GATE_RULES=$(CURDIR)/$(LP_RULE)/structural.txt \
	  yosys -c $(CURDIR)/flow/$(LP)/synth.tcl > $(CURDIR)/$(LP_RULE)/synth.log
	$(PYTHON) scripts/enable_rates.py --netlist $(LP_RULE)/reports/gated_generic.v --build $(LP_RULE)/rates \
	  --output $(LP_RULE)/enable_rates.tsv
	$(PYTHON) scripts/gating_rule.py --rates $(LP_RULE)/enable_rates.tsv --plan-netlist $(LP_RULE)/gating_netlist.json \
	  --netlist $(LP_RULE)/1_synth.v --rules $(LP_RULE)/structural.txt --table $(LP_RULE)/gating_rule.tsv \
	  --lines $(LP_RULE)/ungated_lines.txt
	sed -n '/$(LP_RULE_MARK)/,$$p' flow/$(LP)/ungated.txt | grep -v '^#' > $(LP_RULE)/committed_lines.txt
	grep -v '^#' $(LP_RULE)/ungated_lines.txt | diff $(LP_RULE)/committed_lines.txt -

# release 1.1's floorplan script, with every pin on its rectangle of release 1.1's committed abstract
$(LP_FLOW)/2_floorplan.odb: $(LP_FLOW)/1_synth.v flow/$(LP)/floorplan.tcl flow/tusk_eq_compact/floorplan.tcl \
  $(BASE_SCRIPTS)/floorplan.tcl views/$(DESIGN).lef $(LP_SETUP)
	$(call stage,2_floorplan,$(OPENROAD) flow/$(LP)/floorplan.tcl)
	@grep -E "^(outline|pins):" $(FLOW_BUILD)/logs/2_floorplan.log

$(LP_FLOW)/3_pdn.odb: $(LP_FLOW)/2_floorplan.odb $(BASE_SCRIPTS)/pdn.tcl $(LP_SETUP)
	$(call stage,3_pdn,$(OPENROAD) $(BASE_SCRIPTS)/pdn.tcl)

$(LP_FLOW)/4_global_place.odb: $(LP_FLOW)/3_pdn.odb $(BASE_SCRIPTS)/place_global.tcl $(LP_SETUP) $(SDC)
	$(call stage,4_global_place,$(OPENROAD) $(BASE_SCRIPTS)/place_global.tcl)

$(LP_FLOW)/5_detail_place.odb: $(LP_FLOW)/4_global_place.odb $(BASE_SCRIPTS)/place_detail.tcl $(LP_SETUP) $(SDC)
	$(call stage,5_detail_place,$(OPENROAD) $(BASE_SCRIPTS)/place_detail.tcl)
	@cat $(FLOW_BUILD)/reports/place_utilization.txt $(FLOW_BUILD)/reports/place_wns.txt

$(LP_FLOW)/5_1_scan.odb: $(LP_FLOW)/5_detail_place.odb $(BASE_SCRIPTS)/scan.tcl $(LP_SETUP) $(SDC)
	$(call stage,5_1_scan,$(OPENROAD) $(BASE_SCRIPTS)/scan.tcl)
	@grep "^scan: chain" $(FLOW_BUILD)/logs/5_1_scan.log

# release 1.1's clock script, with the register-bank gates as leaf loads and the spares behind spare gates
$(LP_FLOW)/6_cts.odb: $(LP_FLOW)/5_1_scan.odb flow/$(LP)/clock.tcl $(BASE_SCRIPTS)/clock.tcl $(LP_SETUP) $(SDC)
	$(call stage,6_cts,$(OPENROAD) flow/$(LP)/clock.tcl)
	@grep -E "register-bank gates|spare flip-flops by clock" $(FLOW_BUILD)/logs/6_cts.log
	@cat $(FLOW_BUILD)/reports/cts_wns.txt

$(LP_FLOW)/7_route.odb: $(LP_FLOW)/6_cts.odb $(BASE_SCRIPTS)/route.tcl $(LP_SETUP) $(SDC)
	$(call stage,7_route,env FLOW_INPUT=6_cts $(OPENROAD) $(BASE_SCRIPTS)/route.tcl)
	@cat $(FLOW_BUILD)/reports/route_summary.txt

$(LP_FLOW)/8_extract_slow.spef $(LP_FLOW)/8_extract_fast.spef &: $(LP_FLOW)/7_route.odb $(BASE_SCRIPTS)/extract.tcl $(LP_SETUP)
	$(call stage,8_extract,$(OPENROAD) $(BASE_SCRIPTS)/extract.tcl)

$(LP_FLOW)/9_eco.odb: $(LP_FLOW)/7_route.odb $(LP_FLOW)/8_extract_slow.spef $(LP_FLOW)/8_extract_fast.spef \
  $(BASE_SCRIPTS)/eco.tcl $(LP_SETUP) $(SDC)
	$(call stage,9_eco,$(OPENROAD) $(BASE_SCRIPTS)/eco.tcl)
	@cat $(FLOW_BUILD)/reports/eco_summary.txt

# release 1.3's second ECO round without pin swaps, on the first round's database with its own extraction
$(LP_FLOW)/9_extract_slow.spef $(LP_FLOW)/9_extract_fast.spef &: $(LP_FLOW)/9_eco.odb \
  flow/tusk_eq_compact/extract_eco.tcl $(LP_SETUP)
	$(call stage,9_extract,$(OPENROAD) flow/tusk_eq_compact/extract_eco.tcl)

$(LP_FLOW)/9_1_eco.odb: $(LP_FLOW)/9_eco.odb $(LP_FLOW)/9_extract_slow.spef $(LP_FLOW)/9_extract_fast.spef \
  flow/$(LP)/eco_round.tcl flow/tusk_eq_compact/eco_round.tcl $(BASE_SCRIPTS)/eco.tcl $(LP_SETUP) $(SDC)
	$(call stage,9_1_eco,$(OPENROAD) flow/$(LP)/eco_round.tcl)
	@cat $(FLOW_BUILD)/reports/eco_round_summary.txt

# power recovery on the routed database, judged on its own extraction
$(LP_FLOW)/9_2_power.odb: $(LP_FLOW)/9_1_eco.odb flow/$(LP)/power_recovery.tcl flow/$(LP)/power_check.tcl \
  $(BASE_SCRIPTS)/eco.tcl $(LP_SETUP) $(SDC)
	$(call stage,9_2_power,$(OPENROAD) flow/$(LP)/power_recovery.tcl)
	@cat $(FLOW_BUILD)/reports/power_recovery.txt

$(LP_FLOW)/8_finish.odb $(LP_LAYOUT).odb $(LP_LAYOUT).def $(LP_LAYOUT).v &: $(LP_FLOW)/9_2_power.odb \
  flow/$(LP)/finish.tcl $(BASE_SCRIPTS)/finish.tcl $(LP_SETUP)
	$(call stage,8_finish,$(OPENROAD) flow/$(LP)/finish.tcl)

$(LP_LAYOUT).gds: $(LP_LAYOUT).def flow/stream.py
	$(call stage,8_stream,$(KLAYOUT_PYTHON) flow/stream.py $(LP_LAYOUT).def $@)

# the level's layout picture, also of earlier stages: make lp-picture LP_PICTURE_FROM=...
LP_PICTURE_FROM ?= $(LP_LAYOUT).gds
lp-picture: $(LP_FLOW)/reports/layout.png
$(LP_FLOW)/reports/layout.png: $(LP_PICTURE_FROM) flow/picture.py flow/stream.py
	$(call stage,picture,$(KLAYOUT_PYTHON) flow/picture.py $(LP_PICTURE_FROM) $@)

# views, each timing view in a session of its own
$(LP_VIEWS)/$(DESIGN).lef: $(LP_LAYOUT).odb $(BASE_SCRIPTS)/views.tcl $(LP_SETUP)
	$(call stage,views_abstract,env FLOW_VIEW=abstract $(OPENROAD) $(BASE_SCRIPTS)/views.tcl)

$(LP_VIEWS)/$(DESIGN)_func_%.lib $(LP_VIEWS)/$(DESIGN)_%.spef: $(LP_LAYOUT).odb $(BASE_SCRIPTS)/views.tcl \
  $(LP_SETUP) $(SDC)
	$(call stage,views_func_$*,env FLOW_VIEW=func_$* $(OPENROAD) $(BASE_SCRIPTS)/views.tcl)

$(LP_VIEWS)/$(DESIGN)_shift_%.lib: $(LP_VIEWS)/$(DESIGN)_%.spef $(LP_LAYOUT).odb $(BASE_SCRIPTS)/views.tcl \
  $(LP_SETUP) $(SDC)
	$(call stage,views_shift_$*,env FLOW_VIEW=shift_$* $(OPENROAD) $(BASE_SCRIPTS)/views.tcl)

$(LP_VIEWS)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(LP_VIEWS)/$(DESIGN)_slow.spef \
  $(LP_VIEWS)/$(DESIGN)_fast.spef $(LP_LAYOUT).odb $(BASE_SCRIPTS)/views.tcl $(LP_SETUP)
	$(call stage,views_sdc_$*,env FLOW_VIEW=sdc_$* $(OPENROAD) $(BASE_SCRIPTS)/views.tcl)

$(LP_VIEWS)/$(DESIGN).v: $(LP_LAYOUT).v
	mkdir -p $(@D)
	cp $< $@

# CI: the level's synthesis and flow to global placement, its constraint check in both modes, the floorplan check
# and sign-off's early checks
LP_SIGNOFF := signoff run signoff/$(LP).toml
LP_CHECK_FLOORPLAN := $(PYTHON) scripts/check_floorplan.py --setup flow/$(LP)/setup.tcl
lp-ci-flow: $(LP_FLOW)/4_global_place.odb
	$(call stage,check_func,env FLOW_STAGE=4_global_place FLOW_MODE=func $(OPENROAD) $(BASE_SCRIPTS)/check.tcl)
	$(call stage,check_shift,env FLOW_STAGE=4_global_place FLOW_MODE=shift $(OPENROAD) $(BASE_SCRIPTS)/check.tcl)
	$(LP_CHECK_FLOORPLAN) --odb $(LP_FLOW)/4_global_place.odb --floorplan-report $(LP_FLOW)/reports/floorplan.json \
	  --global-placement

.PHONY: lp-early lp-signoff-run lp-signoff lp-view-check lp-views-update lp-lef-compare
lp-early: $(LP_FLOW)/4_global_place.odb $(LP_SYNTH)/$(DESIGN).v
	$(LP_SIGNOFF) --early $(LP_FLOW)/4_global_place.odb --out $(LP_SIGNOFF_OUT)/early -j $(SIGNOFF_CORES)

lp-signoff-run: lp-finish lp-synth $(LP_ALL_VIEWS)
	$(LP_SIGNOFF) --out $(LP_SIGNOFF_OUT)/$(LP) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

lp-view-check: $(LP_ALL_VIEWS)
	$(PYTHON) scripts/check_views.py --views $(LP_VIEWS) --reports $(LP_FLOW)/reports \
	  --work $(LP_FLOW)/view_check/func --out $(LP_FLOW)/reports/view_check_func.txt
	$(PYTHON) scripts/check_views.py --mode shift --views $(LP_VIEWS) --reports $(LP_FLOW)/reports \
	  --work $(LP_FLOW)/view_check/shift --out $(LP_FLOW)/reports/view_check_shift.txt

# the level's abstract against release 1.1's: size, class, pins and obstructions, antenna areas left out
lp-lef-compare: $(LP_VIEWS)/$(DESIGN).lef
	$(PYTHON) scripts/lef_compare.py --self-test --reference views/$(DESIGN).lef
	$(PYTHON) scripts/lef_compare.py --reference views/$(DESIGN).lef --lef $(LP_VIEWS)/$(DESIGN).lef \
	  --out $(LP_FLOW)/reports/lef_compare.txt

# committed views, pin table and spare table of the level
LP_COMMITTED_VIEWS := $(addprefix $(DESIGN),.lef _func_slow.lib _func_fast.lib _shift_slow.lib _shift_fast.lib _func.sdc _shift.sdc)
lp-views-update: $(addprefix $(LP_VIEWS)/,$(LP_COMMITTED_VIEWS)) $(LP_LAYOUT).def
	mkdir -p lp/views
	cp $(filter $(LP_VIEWS)/%,$^) lp/views/
	$(PYTHON) scripts/spare_cells.py table --def $(LP_LAYOUT).def --out doc/integration_spares_lp.rst \
	  --title "Spare clusters of tusk_eq_lp"

# the project's own checks on the level's layout
LP_SIGNOFF_REPORT := $(LP_SIGNOFF_OUT)/$(LP)
lp-own-checks: $(LP_LAYOUT).odb $(LP_LAYOUT).v $(LP_ALL_VIEWS)
	cat $(LP_FLOW)/reports/views_slow_loops.txt $(LP_FLOW)/reports/views_fast_loops.txt \
	  > $(LP_FLOW)/reports/final_loops.txt
	$(PYTHON) scripts/loop_slack.py $(LP_FLOW)/reports/final_loops.txt
	$(LP_CHECK_FLOORPLAN) --odb $(LP_LAYOUT).odb --floorplan-report $(LP_FLOW)/reports/floorplan.json
	$(PYTHON) scripts/clock_report.py --odb $(LP_LAYOUT).odb --sdc constraints/$(DESIGN)_func.sdc --corners slow fast typical \
	  --spef slow=$(LP_VIEWS)/$(DESIGN)_slow.spef fast=$(LP_VIEWS)/$(DESIGN)_fast.spef --work $(LP_FLOW)/clock_report \
	  --out $(LP_FLOW)/reports/clock_report.txt
	$(PYTHON) scripts/xcheck/xcheck.py --rtl --design eco/design.json --build $(LP_BUILD)/verify/xcheck/rtl \
	  +narrow_reads +identifier=54455132
	$(PYTHON) scripts/xcheck/xcheck.py --netlist $(LP_LAYOUT).v --build $(LP_BUILD)/verify/xcheck/final \
	  +narrow_reads +identifier=54455132
	$(PYTHON) scripts/scan_shift/scan_shift.py --netlist $(LP_LAYOUT).v --chains $(LP_FLOW)/reports/scan_chains.txt \
	  --build $(LP_BUILD)/verify/scan_shift
	env FLOW_STAGE=8_finish FLOW_MODE=func $(OPENROAD) $(BASE_SCRIPTS)/check.tcl
	env FLOW_STAGE=8_finish FLOW_MODE=shift $(OPENROAD) $(BASE_SCRIPTS)/check.tcl
	$(PYTHON) scripts/decap_report.py --def $(LP_LAYOUT).def \
	  --power-mw $$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	  $(LP_SIGNOFF_REPORT)/report.json) --work $(LP_FLOW)/decap_report --out $(LP_FLOW)/reports/decap_report.txt
	$(PYTHON) scripts/revision_margin.py --odb $(LP_LAYOUT).odb --parasitics $(LP_SIGNOFF_REPORT)/parasitics \
	  --work $(LP_FLOW)/revision_margin --out $(LP_FLOW)/reports/revision_margin.txt
	$(PYTHON) scripts/gate_margin.py --self-test
	$(PYTHON) scripts/gate_margin.py --odb $(LP_LAYOUT).odb --spef $(LP_SIGNOFF_REPORT)/parasitics/slow_1p08V_125C.spef \
	  $(LP_SIGNOFF_REPORT)/parasitics/fast_1p32V_m40C.spef --work $(LP_FLOW)/gate_margin --out $(LP_FLOW)/reports/gate_margin.txt
	$(PYTHON) scripts/power_groups.py --instances $(LP_SIGNOFF_REPORT)/power/instances.tsv --netlist $(LP_LAYOUT).v \
	  --title "tusk_eq_lp" --out $(LP_FLOW)/reports/power_groups.txt

lp-signoff: lp-signoff-run
	$(MAKE) lp-own-checks lp-lef-compare lp-view-check
