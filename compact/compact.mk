# release 1.3: the compact derivative tusk_eq_compact, release 1.2's netlist laid out again on a smaller outline.
# Release 1.1's scripts and settings are read as they are; every file that this chain writes lies under
# build/compact (flow, final, views, sign-off), so it runs beside release 1.1's and 1.2's chains.

COMPACT := tusk_eq_compact
COMPACT_BUILD := build/compact
COMPACT_FLOW := $(COMPACT_BUILD)/flow
COMPACT_FINAL := $(COMPACT_BUILD)/final
COMPACT_VIEWS := $(COMPACT_BUILD)/views
COMPACT_SIGNOFF_OUT := $(COMPACT_BUILD)/signoff
COMPACT_LAYOUT := $(COMPACT_FINAL)/$(DESIGN)
COMPACT_SETUP := $(SETUP) flow/$(COMPACT)/setup.tcl
BASE_SCRIPTS := flow/$(DESIGN)
COMPACT_ALL_VIEWS := $(addprefix $(COMPACT_VIEWS)/$(DESIGN),.lef _func_slow.lib _func_fast.lib _shift_slow.lib _shift_fast.lib \
  _slow.spef _fast.spef .v _func.sdc _shift.sdc)
COMPACT_STAGE_FILES := $(addprefix $(COMPACT_FLOW)/,1_synth.v 2_floorplan.odb 3_pdn.odb 4_global_place.odb \
  5_detail_place.odb 5_1_scan.odb 6_cts.odb 7_route.odb 8_extract_slow.spef 8_extract_fast.spef 9_eco.odb 9_extract_slow.spef \
  9_extract_fast.spef 9_1_eco.odb 8_finish.odb \
  reports/layout.png) $(COMPACT_LAYOUT).odb $(COMPACT_LAYOUT).def $(COMPACT_LAYOUT).v $(COMPACT_LAYOUT).gds \
  $(COMPACT_ALL_VIEWS) compact-ci-flow compact-own-checks compact-picture compact-power-sources compact-clock-report
$(COMPACT_STAGE_FILES): private FLOW_DESIGN := $(COMPACT)
$(COMPACT_STAGE_FILES): private FLOW_BUILD := $(CURDIR)/$(COMPACT_FLOW)
$(COMPACT_STAGE_FILES): private FLOW_FINAL := $(CURDIR)/$(COMPACT_FINAL)
$(COMPACT_STAGE_FILES): private FLOW_VIEWS := $(CURDIR)/$(COMPACT_VIEWS)

.PHONY: compact-floorplan compact-place compact-cts compact-route compact-finish compact-views compact
compact-floorplan: $(COMPACT_FLOW)/3_pdn.odb
compact-place: $(COMPACT_FLOW)/5_detail_place.odb
compact-cts: $(COMPACT_FLOW)/6_cts.odb
compact-route: $(COMPACT_FLOW)/7_route.odb
compact-finish: $(COMPACT_LAYOUT).odb $(COMPACT_LAYOUT).gds $(COMPACT_LAYOUT).v
compact-views: $(COMPACT_ALL_VIEWS)
compact: compact-finish compact-views

# release 1.2's netlist: the change's synthesis of the patched sources
$(COMPACT_FLOW)/1_synth.v: $(ECO_SYNTH)/1_synth.v
	mkdir -p $(@D)
	cp $< $@

# release 1.1's floorplan script, with the pins in release 1.1's order from its committed abstract
$(COMPACT_FLOW)/2_floorplan.odb: $(COMPACT_FLOW)/1_synth.v flow/$(COMPACT)/floorplan.tcl $(BASE_SCRIPTS)/floorplan.tcl \
  views/$(DESIGN).lef $(COMPACT_SETUP)
	$(call stage,2_floorplan,$(OPENROAD) flow/$(COMPACT)/floorplan.tcl)
	@grep -E "^(outline|pins):" $(FLOW_BUILD)/logs/2_floorplan.log

$(COMPACT_FLOW)/3_pdn.odb: $(COMPACT_FLOW)/2_floorplan.odb $(BASE_SCRIPTS)/pdn.tcl $(COMPACT_SETUP)
	$(call stage,3_pdn,$(OPENROAD) $(BASE_SCRIPTS)/pdn.tcl)

$(COMPACT_FLOW)/4_global_place.odb: $(COMPACT_FLOW)/3_pdn.odb $(BASE_SCRIPTS)/place_global.tcl $(COMPACT_SETUP) $(SDC)
	$(call stage,4_global_place,$(OPENROAD) $(BASE_SCRIPTS)/place_global.tcl)

$(COMPACT_FLOW)/5_detail_place.odb: $(COMPACT_FLOW)/4_global_place.odb $(BASE_SCRIPTS)/place_detail.tcl $(COMPACT_SETUP) $(SDC)
	$(call stage,5_detail_place,$(OPENROAD) $(BASE_SCRIPTS)/place_detail.tcl)
	@cat $(FLOW_BUILD)/reports/place_utilization.txt $(FLOW_BUILD)/reports/place_wns.txt

$(COMPACT_FLOW)/5_1_scan.odb: $(COMPACT_FLOW)/5_detail_place.odb $(BASE_SCRIPTS)/scan.tcl $(COMPACT_SETUP) $(SDC)
	$(call stage,5_1_scan,$(OPENROAD) $(BASE_SCRIPTS)/scan.tcl)
	@grep "^scan: chain" $(FLOW_BUILD)/logs/5_1_scan.log

# release 1.1's clock script, with the derivative's spare flip-flops
$(COMPACT_FLOW)/6_cts.odb: $(COMPACT_FLOW)/5_1_scan.odb flow/$(COMPACT)/clock.tcl $(BASE_SCRIPTS)/clock.tcl $(COMPACT_SETUP) $(SDC)
	$(call stage,6_cts,$(OPENROAD) flow/$(COMPACT)/clock.tcl)
	@grep "spare flip-flops by clock" $(FLOW_BUILD)/logs/6_cts.log
	@cat $(FLOW_BUILD)/reports/cts_wns.txt

$(COMPACT_FLOW)/7_route.odb: $(COMPACT_FLOW)/6_cts.odb $(BASE_SCRIPTS)/route.tcl $(COMPACT_SETUP) $(SDC)
	$(call stage,7_route,env FLOW_INPUT=6_cts $(OPENROAD) $(BASE_SCRIPTS)/route.tcl)
	@cat $(FLOW_BUILD)/reports/route_summary.txt

$(COMPACT_FLOW)/8_extract_slow.spef $(COMPACT_FLOW)/8_extract_fast.spef &: $(COMPACT_FLOW)/7_route.odb $(BASE_SCRIPTS)/extract.tcl \
  $(COMPACT_SETUP)
	$(call stage,8_extract,$(OPENROAD) $(BASE_SCRIPTS)/extract.tcl)

$(COMPACT_FLOW)/9_eco.odb: $(COMPACT_FLOW)/7_route.odb $(COMPACT_FLOW)/8_extract_slow.spef $(COMPACT_FLOW)/8_extract_fast.spef \
  $(BASE_SCRIPTS)/eco.tcl $(COMPACT_SETUP) $(SDC)
	$(call stage,9_eco,$(OPENROAD) $(BASE_SCRIPTS)/eco.tcl)
	@cat $(FLOW_BUILD)/reports/eco_summary.txt

# a second ECO round on the first round's routed database, with that database's own extraction
$(COMPACT_FLOW)/9_extract_slow.spef $(COMPACT_FLOW)/9_extract_fast.spef &: $(COMPACT_FLOW)/9_eco.odb \
  flow/$(COMPACT)/extract_eco.tcl $(COMPACT_SETUP)
	$(call stage,9_extract,$(OPENROAD) flow/$(COMPACT)/extract_eco.tcl)

# the second round sizes only (flow/tusk_eq_lp/eco_round.tcl), because the round judges swapped pins on their
# old wires: with swaps it estimated +0.069 ns on the kit's cells and extracted at -0.041 ns
$(COMPACT_FLOW)/9_1_eco.odb: $(COMPACT_FLOW)/9_eco.odb $(COMPACT_FLOW)/9_extract_slow.spef $(COMPACT_FLOW)/9_extract_fast.spef \
  flow/tusk_eq_lp/eco_round.tcl flow/$(COMPACT)/eco_round.tcl $(BASE_SCRIPTS)/eco.tcl $(COMPACT_SETUP) $(SDC)
	$(call stage,9_1_eco,$(OPENROAD) flow/tusk_eq_lp/eco_round.tcl)
	@cat $(FLOW_BUILD)/reports/eco_round_summary.txt

$(COMPACT_FLOW)/8_finish.odb $(COMPACT_LAYOUT).odb $(COMPACT_LAYOUT).def $(COMPACT_LAYOUT).v &: $(COMPACT_FLOW)/9_1_eco.odb \
  flow/$(COMPACT)/finish.tcl $(BASE_SCRIPTS)/finish.tcl $(COMPACT_SETUP)
	$(call stage,8_finish,$(OPENROAD) flow/$(COMPACT)/finish.tcl)

$(COMPACT_LAYOUT).gds: $(COMPACT_LAYOUT).def flow/stream.py
	$(call stage,8_stream,$(KLAYOUT_PYTHON) flow/stream.py $(COMPACT_LAYOUT).def $@)

# the derivative's layout picture, also of earlier stages: make compact-picture COMPACT_PICTURE_FROM=...
COMPACT_PICTURE_FROM ?= $(COMPACT_LAYOUT).gds
compact-picture: $(COMPACT_FLOW)/reports/layout.png
$(COMPACT_FLOW)/reports/layout.png: $(COMPACT_PICTURE_FROM) flow/picture.py flow/stream.py
	$(call stage,picture,$(KLAYOUT_PYTHON) flow/picture.py $(COMPACT_PICTURE_FROM) $@)

# views, each timing view in a session of its own
$(COMPACT_VIEWS)/$(DESIGN).lef: $(COMPACT_LAYOUT).odb $(BASE_SCRIPTS)/views.tcl $(COMPACT_SETUP)
	$(call stage,views_abstract,env FLOW_VIEW=abstract $(OPENROAD) $(BASE_SCRIPTS)/views.tcl)

$(COMPACT_VIEWS)/$(DESIGN)_func_%.lib $(COMPACT_VIEWS)/$(DESIGN)_%.spef: $(COMPACT_LAYOUT).odb $(BASE_SCRIPTS)/views.tcl \
  $(COMPACT_SETUP) $(SDC)
	$(call stage,views_func_$*,env FLOW_VIEW=func_$* $(OPENROAD) $(BASE_SCRIPTS)/views.tcl)

$(COMPACT_VIEWS)/$(DESIGN)_shift_%.lib: $(COMPACT_VIEWS)/$(DESIGN)_%.spef $(COMPACT_LAYOUT).odb $(BASE_SCRIPTS)/views.tcl \
  $(COMPACT_SETUP) $(SDC)
	$(call stage,views_shift_$*,env FLOW_VIEW=shift_$* $(OPENROAD) $(BASE_SCRIPTS)/views.tcl)

$(COMPACT_VIEWS)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(COMPACT_VIEWS)/$(DESIGN)_slow.spef \
  $(COMPACT_VIEWS)/$(DESIGN)_fast.spef $(COMPACT_LAYOUT).odb $(BASE_SCRIPTS)/views.tcl $(COMPACT_SETUP)
	$(call stage,views_sdc_$*,env FLOW_VIEW=sdc_$* $(OPENROAD) $(BASE_SCRIPTS)/views.tcl)

$(COMPACT_VIEWS)/$(DESIGN).v: $(COMPACT_LAYOUT).v
	mkdir -p $(@D)
	cp $< $@

# the derivative's feed points for the static drop, from its own grid, with release 1.1's assumed chip straps
compact-power-sources: $(COMPACT_FLOW)/3_pdn.odb
	env FLOW_ODB=$(COMPACT_FLOW)/3_pdn.odb FLOW_POWER_TOML=signoff/$(COMPACT).power.toml $(OPENROAD) scripts/power_sources.tcl

# CI: the derivative's flow to global placement, its constraint check in both modes, the floorplan check and
# sign-off's early checks
COMPACT_SIGNOFF := signoff run signoff/$(COMPACT).toml
COMPACT_CHECK_FLOORPLAN := $(PYTHON) scripts/check_floorplan.py --setup flow/$(COMPACT)/setup.tcl
compact-ci-flow: $(COMPACT_FLOW)/4_global_place.odb
	$(call stage,check_func,env FLOW_STAGE=4_global_place FLOW_MODE=func $(OPENROAD) $(BASE_SCRIPTS)/check.tcl)
	$(call stage,check_shift,env FLOW_STAGE=4_global_place FLOW_MODE=shift $(OPENROAD) $(BASE_SCRIPTS)/check.tcl)
	$(COMPACT_CHECK_FLOORPLAN) --odb $(COMPACT_FLOW)/4_global_place.odb --floorplan-report $(COMPACT_FLOW)/reports/floorplan.json \
	  --global-placement

.PHONY: compact-early compact-signoff-run compact-signoff compact-view-check compact-views-update
compact-early: $(COMPACT_FLOW)/4_global_place.odb
	$(COMPACT_SIGNOFF) --early $(COMPACT_FLOW)/4_global_place.odb --out $(COMPACT_SIGNOFF_OUT)/early -j $(SIGNOFF_CORES)

compact-signoff-run: compact-finish eco-synth $(COMPACT_ALL_VIEWS)
	$(COMPACT_SIGNOFF) --out $(COMPACT_SIGNOFF_OUT)/$(COMPACT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

compact-view-check: $(COMPACT_ALL_VIEWS)
	$(PYTHON) scripts/check_views.py --views $(COMPACT_VIEWS) --reports $(COMPACT_FLOW)/reports \
	  --work $(COMPACT_FLOW)/view_check/func --out $(COMPACT_FLOW)/reports/view_check_func.txt
	$(PYTHON) scripts/check_views.py --mode shift --views $(COMPACT_VIEWS) --reports $(COMPACT_FLOW)/reports \
	  --work $(COMPACT_FLOW)/view_check/shift --out $(COMPACT_FLOW)/reports/view_check_shift.txt

# committed views, pin table and spare table of the derivative
COMPACT_COMMITTED_VIEWS := $(addprefix $(DESIGN),.lef _func_slow.lib _func_fast.lib _shift_slow.lib _shift_fast.lib _func.sdc \
  _shift.sdc)
compact-views-update: $(addprefix $(COMPACT_VIEWS)/,$(COMPACT_COMMITTED_VIEWS)) $(COMPACT_LAYOUT).def
	mkdir -p compact/views
	cp $(filter $(COMPACT_VIEWS)/%,$^) compact/views/
	$(PYTHON) scripts/pin_table.py --lef compact/views/$(DESIGN).lef --out doc/integration_pins_compact.rst
	$(PYTHON) scripts/spare_cells.py table --def $(COMPACT_LAYOUT).def --out doc/integration_spares_compact.rst \
	  --title "Spare clusters of tusk_eq_compact"

# the project's own checks on the derivative's layout
COMPACT_SIGNOFF_REPORT := $(COMPACT_SIGNOFF_OUT)/$(COMPACT)
compact-own-checks: $(COMPACT_LAYOUT).odb $(COMPACT_LAYOUT).v $(COMPACT_ALL_VIEWS)
	cat $(COMPACT_FLOW)/reports/views_slow_loops.txt $(COMPACT_FLOW)/reports/views_fast_loops.txt \
	  > $(COMPACT_FLOW)/reports/final_loops.txt
	$(PYTHON) scripts/loop_slack.py $(COMPACT_FLOW)/reports/final_loops.txt
	$(COMPACT_CHECK_FLOORPLAN) --odb $(COMPACT_LAYOUT).odb --floorplan-report $(COMPACT_FLOW)/reports/floorplan.json
	$(PYTHON) scripts/clock_report.py --odb $(COMPACT_LAYOUT).odb --sdc constraints/$(DESIGN)_func.sdc --corners slow fast typical \
	  --spef slow=$(COMPACT_VIEWS)/$(DESIGN)_slow.spef fast=$(COMPACT_VIEWS)/$(DESIGN)_fast.spef --work $(COMPACT_FLOW)/clock_report \
	  --out $(COMPACT_FLOW)/reports/clock_report.txt
	$(PYTHON) scripts/xcheck/xcheck.py --rtl --design eco/design.json --build $(COMPACT_BUILD)/verify/xcheck/rtl \
	  +narrow_reads +identifier=54455132
	$(PYTHON) scripts/xcheck/xcheck.py --netlist $(COMPACT_LAYOUT).v --build $(COMPACT_BUILD)/verify/xcheck/final \
	  +narrow_reads +identifier=54455132
	$(PYTHON) scripts/scan_shift/scan_shift.py --netlist $(COMPACT_LAYOUT).v --chains $(COMPACT_FLOW)/reports/scan_chains.txt \
	  --build $(COMPACT_BUILD)/verify/scan_shift
	env FLOW_STAGE=8_finish FLOW_MODE=func $(OPENROAD) $(BASE_SCRIPTS)/check.tcl
	env FLOW_STAGE=8_finish FLOW_MODE=shift $(OPENROAD) $(BASE_SCRIPTS)/check.tcl
	$(PYTHON) scripts/decap_report.py --def $(COMPACT_LAYOUT).def \
	  --power-mw $$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	  $(COMPACT_SIGNOFF_REPORT)/report.json) --work $(COMPACT_FLOW)/decap_report --out $(COMPACT_FLOW)/reports/decap_report.txt
	$(PYTHON) scripts/revision_margin.py --odb $(COMPACT_LAYOUT).odb --parasitics $(COMPACT_SIGNOFF_REPORT)/parasitics \
	  --work $(COMPACT_FLOW)/revision_margin --out $(COMPACT_FLOW)/reports/revision_margin.txt

# a later change of the slave joins a west-zone spare scan flop to the end of chain 7: the joined netlist shifts
# with the gained chain list, and neither list fits the other netlist
COMPACT_JOIN := $(COMPACT_BUILD)/verify/join_spare
COMPACT_JOIN_SPARE := spare_c07_sdff1
.PHONY: compact-spare-join
compact-spare-join: $(COMPACT_LAYOUT).v
	$(PYTHON) scripts/scan_shift/join_spare.py --self-test
	$(PYTHON) scripts/scan_shift/join_spare.py --netlist $(COMPACT_LAYOUT).v --chains $(COMPACT_FLOW)/reports/scan_chains.txt \
	  --spare $(COMPACT_JOIN_SPARE) --out-netlist $(COMPACT_JOIN)/tusk_eq.v --out-chains $(COMPACT_JOIN)/scan_chains.txt
	$(PYTHON) scripts/scan_shift/scan_shift.py --netlist $(COMPACT_JOIN)/tusk_eq.v --chains $(COMPACT_JOIN)/scan_chains.txt \
	  --build $(COMPACT_JOIN)/joined
	! $(PYTHON) scripts/scan_shift/scan_shift.py --netlist $(COMPACT_JOIN)/tusk_eq.v --chains $(COMPACT_FLOW)/reports/scan_chains.txt \
	  --build $(COMPACT_JOIN)/old_list > $(COMPACT_JOIN)/old_list.txt
	grep -E "chain 7: length +84 listed" $(COMPACT_JOIN)/old_list.txt
	! $(PYTHON) scripts/scan_shift/scan_shift.py --netlist $(COMPACT_LAYOUT).v --chains $(COMPACT_JOIN)/scan_chains.txt \
	  --build $(COMPACT_JOIN)/old_netlist > $(COMPACT_JOIN)/old_netlist.txt
	grep -E "chain 7: length +85 listed" $(COMPACT_JOIN)/old_netlist.txt

compact-signoff: compact-signoff-run
	$(MAKE) compact-own-checks compact-spare-join compact-view-check
