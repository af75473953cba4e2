# release 1.2: narrow AHB-Lite reads as a metal-only change of release 1.1's layout
# release 1.1's sources stay as they are; the patches in eco/ are applied to a copy under build/eco

ECO_BUILD := build/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SYNTH := $(ECO_BUILD)/synth

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_SOURCES)/patched.txt
eco-synth: $(ECO_SYNTH)/$(DESIGN).v

# patch refuses fuzz, so a patch that no longer fits release 1.1's sources stops here
$(ECO_SOURCES)/patched.txt: $(RTL) tb/$(DESIGN)_tb.sv $(ECO_PATCHES)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  patch --fuzz=0 --no-backup-if-mismatch --quiet -p1 -d $(ECO_SOURCES) < $$patch || exit 1; \
	done
	cd $(ECO_SOURCES) && find rtl tb -type f | sort | xargs sha256sum > patched.txt

# the patched copy goes through the release's own synthesis script in a build folder of its own
ECO_RTL := $(addprefix $(ECO_SOURCES)/,$(RTL))
$(ECO_RTL): $(ECO_SOURCES)/patched.txt ;
$(ECO_SYNTH)/1_synth.v: private FLOW_BUILD := $(CURDIR)/$(ECO_SYNTH)
$(ECO_SYNTH)/1_synth.v: $(ECO_RTL) flow/synth.tcl flow/abc.script $(SETUP)
	$(call stage,1_synth,cd $(ECO_SOURCES) && yosys -c $(CURDIR)/flow/synth.tcl)
	@cat $(FLOW_BUILD)/reports/synth_cells.txt

# the netlist that the change's sign-off reads as files.synth
$(ECO_SYNTH)/$(DESIGN).v: $(ECO_SYNTH)/1_synth.v
	cp $< $@

# the change's layout, on release 1.1's final database
ECO_FLOW := $(ECO_BUILD)/flow
ECO_FINAL := $(ECO_BUILD)/final
ECO_VIEWS := $(ECO_BUILD)/views
ECO_LAYOUT := $(ECO_FINAL)/$(DESIGN)
ECO_ALL_VIEWS := $(addprefix $(ECO_VIEWS)/$(DESIGN),.lef _func_slow.lib _func_fast.lib _shift_slow.lib _shift_fast.lib \
  _slow.spef _fast.spef .v _func.sdc _shift.sdc)
ECO_STAGE_FILES := $(ECO_FLOW)/0_base_check.txt $(ECO_FLOW)/1_rewire.def $(ECO_FLOW)/patch_nets.txt $(ECO_FLOW)/restore.tcl \
  $(ECO_FLOW)/2_route_patch.def $(ECO_LAYOUT).def $(ECO_LAYOUT).v \
  $(ECO_FLOW)/3_splice.def $(ECO_LAYOUT).odb $(ECO_LAYOUT).gds $(ECO_FLOW)/reports/net_wiring.txt \
  $(ECO_FLOW)/reports/masks.txt $(ECO_ALL_VIEWS)
$(ECO_STAGE_FILES): private FLOW_BUILD := $(CURDIR)/$(ECO_FLOW)
$(ECO_STAGE_FILES): private FLOW_FINAL := $(CURDIR)/$(ECO_FINAL)
$(ECO_STAGE_FILES): private FLOW_VIEWS := $(CURDIR)/$(ECO_VIEWS)

# metal and via masks of Metal1 to Metal5; TopVia1 and TopMetal1 carry the grid and stay as they are
ECO_MASKS := Metal1.drawing Via1.drawing Metal2.drawing Via2.drawing Metal3.drawing Via3.drawing Metal4.drawing \
  Via4.drawing Metal5.drawing

.PHONY: eco eco-views eco-base-fingerprint
eco: $(ECO_LAYOUT).odb $(ECO_LAYOUT).gds $(ECO_LAYOUT).v $(ECO_FLOW)/reports/net_wiring.txt $(ECO_FLOW)/reports/masks.txt
eco-views: $(ECO_ALL_VIEWS)

# written on purpose from release 1.1's GDS, then committed
eco-base-fingerprint: $(FINAL).gds
	$(KLAYOUT_PYTHON) scripts/gds_fingerprint.py write $(FINAL).gds --out eco/base_fingerprint.txt

# the change starts only from a rebuilt base that equals release 1.1's GDS layer by layer
$(ECO_FLOW)/0_base_check.txt: $(FINAL).gds eco/base_fingerprint.txt scripts/gds_fingerprint.py
	$(call stage,0_base_check,$(KLAYOUT_PYTHON) scripts/gds_fingerprint.py check $(FINAL).gds --fingerprint eco/base_fingerprint.txt)
	cp $(FLOW_BUILD)/logs/0_base_check.log $@

$(ECO_FLOW)/1_rewire.def $(ECO_FLOW)/patch_nets.txt $(ECO_FLOW)/restore.tcl &: $(ECO_FLOW)/0_base_check.txt $(FINAL).odb \
  eco/spare_patch.txt eco/rewire.tcl $(SETUP)
	$(call stage,1_rewire,env ECO_BASE=$(FINAL).odb ECO_PATCH=eco/spare_patch.txt $(OPENROAD) eco/rewire.tcl)
	@grep "^eco:" $(FLOW_BUILD)/logs/1_rewire.log

$(ECO_FLOW)/2_route_patch.def: $(ECO_FLOW)/1_rewire.def $(ECO_FLOW)/patch_nets.txt eco/route_patch.tcl $(SETUP)
	$(call stage,2_route_patch,$(OPENROAD) eco/route_patch.tcl)
	@grep "^eco:" $(FLOW_BUILD)/logs/2_route_patch.log

$(ECO_FLOW)/3_splice.def: $(ECO_FLOW)/1_rewire.def $(ECO_FLOW)/2_route_patch.def $(ECO_FLOW)/patch_nets.txt eco/splice_nets.py
	$(call stage,3_splice,$(PYTHON) eco/splice_nets.py --rewired $(ECO_FLOW)/1_rewire.def \
	  --routed $(ECO_FLOW)/2_route_patch.def --patch-nets $(ECO_FLOW)/patch_nets.txt --out $@)

$(ECO_LAYOUT).odb $(ECO_LAYOUT).def $(ECO_LAYOUT).v &: $(ECO_FLOW)/3_splice.def $(ECO_FLOW)/restore.tcl eco/finish.tcl $(SETUP)
	$(call stage,4_finish,$(OPENROAD) eco/finish.tcl)
	@grep "^eco:" $(FLOW_BUILD)/logs/4_finish.log

$(ECO_LAYOUT).gds: $(ECO_LAYOUT).def flow/stream.py
	$(call stage,5_stream,$(KLAYOUT_PYTHON) flow/stream.py $(ECO_LAYOUT).def $@)

# every net outside the patch keeps release 1.1's wiring, and only metal and via masks change
$(ECO_FLOW)/reports/net_wiring.txt: $(FINAL).def $(ECO_LAYOUT).def $(ECO_FLOW)/patch_nets.txt scripts/net_wiring.py
	$(call stage,6_net_wiring,$(PYTHON) scripts/net_wiring.py compare --base $(FINAL).def --changed $(ECO_LAYOUT).def \
	  --patch-nets $(ECO_FLOW)/patch_nets.txt --out $@)
	@tail -3 $@

$(ECO_FLOW)/reports/masks.txt: eco/base_fingerprint.txt $(ECO_LAYOUT).gds scripts/gds_fingerprint.py
	$(call stage,7_masks,$(KLAYOUT_PYTHON) scripts/gds_fingerprint.py write $(ECO_LAYOUT).gds --out $(FLOW_BUILD)/fingerprint.txt)
	$(KLAYOUT_PYTHON) scripts/gds_fingerprint.py compare eco/base_fingerprint.txt $(FLOW_BUILD)/fingerprint.txt \
	  --allow $(ECO_MASKS) > $@ || { cat $@; exit 1; }
	@cat $@

# the change's views, each in a session of its own as for release 1.1
$(ECO_VIEWS)/$(DESIGN).lef: $(ECO_LAYOUT).odb flow/$(DESIGN)/views.tcl $(SETUP)
	$(call stage,views_abstract,env FLOW_VIEW=abstract $(OPENROAD) flow/$(DESIGN)/views.tcl)

$(ECO_VIEWS)/$(DESIGN)_func_%.lib $(ECO_VIEWS)/$(DESIGN)_%.spef: $(ECO_LAYOUT).odb flow/$(DESIGN)/views.tcl $(SETUP) $(SDC)
	$(call stage,views_func_$*,env FLOW_VIEW=func_$* $(OPENROAD) flow/$(DESIGN)/views.tcl)

$(ECO_VIEWS)/$(DESIGN)_shift_%.lib: $(ECO_VIEWS)/$(DESIGN)_%.spef $(ECO_LAYOUT).odb flow/$(DESIGN)/views.tcl $(SETUP) $(SDC)
	$(call stage,views_shift_$*,env FLOW_VIEW=shift_$* $(OPENROAD) flow/$(DESIGN)/views.tcl)

$(ECO_VIEWS)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(ECO_VIEWS)/$(DESIGN)_slow.spef $(ECO_VIEWS)/$(DESIGN)_fast.spef \
  $(ECO_LAYOUT).odb flow/$(DESIGN)/views.tcl $(SETUP)
	$(call stage,views_sdc_$*,env FLOW_VIEW=sdc_$* $(OPENROAD) flow/$(DESIGN)/views.tcl)

$(ECO_VIEWS)/$(DESIGN).v: $(ECO_LAYOUT).v
	mkdir -p $(@D)
	cp $< $@

# the change's sign-off, its views and its own checks
ECO_SIGNOFF := signoff run signoff/$(DESIGN)_eco.toml
ECO_SIGNOFF_OUT := $(SIGNOFF_OUT)/$(DESIGN)_eco
BASE_FLOW := $(FLOW_BUILD)
ECO_COMMITTED_VIEWS := $(addprefix $(DESIGN),.lef _func_slow.lib _func_fast.lib _shift_slow.lib _shift_fast.lib _func.sdc \
  _shift.sdc)

.PHONY: eco-bench eco-signoff-run eco-own-checks eco-signoff eco-view-check eco-views-update
eco-bench: eco-sources
	$(ECO_SIGNOFF) --only lock,design,bench --out $(SIGNOFF_OUT)/eco_bench -j $(SIGNOFF_CORES)

eco-signoff-run: eco eco-synth $(ECO_ALL_VIEWS)
	$(ECO_SIGNOFF) --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

eco-views-update: $(addprefix $(ECO_VIEWS)/,$(ECO_COMMITTED_VIEWS)) $(ECO_LAYOUT).def
	mkdir -p eco/views
	cp $(filter $(ECO_VIEWS)/%,$^) eco/views/
	$(PYTHON) scripts/spare_cells.py table --def $(ECO_LAYOUT).def --out doc/integration_spares.rst

eco-view-check: $(ECO_ALL_VIEWS)
	$(PYTHON) scripts/check_views.py --views $(ECO_VIEWS) --reports $(ECO_FLOW)/reports --work $(ECO_FLOW)/view_check/func \
	  --out $(ECO_FLOW)/reports/view_check_func.txt
	$(PYTHON) scripts/check_views.py --mode shift --views $(ECO_VIEWS) --reports $(ECO_FLOW)/reports \
	  --work $(ECO_FLOW)/view_check/shift --out $(ECO_FLOW)/reports/view_check_shift.txt

# release 1.1's own checks, on the change's layout; the floorplan report and scan chains are release 1.1's
eco-own-checks: private FLOW_BUILD := $(CURDIR)/$(ECO_FLOW)
eco-own-checks: $(ECO_LAYOUT).odb $(ECO_LAYOUT).v $(ECO_ALL_VIEWS) eco-rewire-self-test
	cat $(ECO_FLOW)/reports/views_slow_loops.txt $(ECO_FLOW)/reports/views_fast_loops.txt > $(ECO_FLOW)/reports/final_loops.txt
	$(PYTHON) scripts/loop_slack.py $(ECO_FLOW)/reports/final_loops.txt
	$(PYTHON) scripts/check_floorplan.py --odb $(ECO_LAYOUT).odb --floorplan-report $(BASE_FLOW)/reports/floorplan.json
	$(PYTHON) scripts/clock_report.py --odb $(ECO_LAYOUT).odb --sdc constraints/$(DESIGN)_func.sdc --corners slow fast typical \
	  --spef slow=$(ECO_VIEWS)/$(DESIGN)_slow.spef fast=$(ECO_VIEWS)/$(DESIGN)_fast.spef --work $(ECO_FLOW)/clock_report \
	  --out $(ECO_FLOW)/reports/clock_report.txt
	$(PYTHON) scripts/xcheck/xcheck.py --rtl --design eco/design.json --build $(ECO_BUILD)/verify/xcheck/rtl \
	  +narrow_reads +identifier=54455132
	$(PYTHON) scripts/xcheck/xcheck.py --netlist $(ECO_LAYOUT).v --build $(ECO_BUILD)/verify/xcheck/final \
	  +narrow_reads +identifier=54455132
	$(PYTHON) scripts/scan_shift/scan_shift.py --netlist $(ECO_LAYOUT).v --chains $(BASE_FLOW)/reports/scan_chains.txt \
	  --build $(ECO_BUILD)/verify/scan_shift
	env FLOW_STAGE=8_finish FLOW_MODE=func $(OPENROAD) flow/$(DESIGN)/check.tcl
	env FLOW_STAGE=8_finish FLOW_MODE=shift $(OPENROAD) flow/$(DESIGN)/check.tcl
	$(PYTHON) scripts/decap_report.py --def $(ECO_LAYOUT).def \
	  --power-mw $$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(ECO_SIGNOFF_OUT)/report.json) \
	  --work $(ECO_FLOW)/decap_report --out $(ECO_FLOW)/reports/decap_report.txt
	$(PYTHON) scripts/revision_margin.py --odb $(ECO_LAYOUT).odb --parasitics $(ECO_SIGNOFF_OUT)/parasitics \
	  --work $(ECO_FLOW)/revision_margin --out $(ECO_FLOW)/reports/revision_margin.txt

eco-signoff: eco-signoff-run
	$(MAKE) eco-own-checks eco-view-check

# the rewiring step must refuse a patch whose base nets or spares are not as it says
.PHONY: eco-rewire-self-test
eco-rewire-self-test: $(FINAL).odb eco/rewire.tcl
	for case in wrong_loads:"has loads" flip_flop:"is a sg13g2_dfrbp_1"; do \
	  name=$${case%%:*}; expected=$${case#*:}; mkdir -p $(ECO_BUILD)/rewire_self_test/$$name; \
	  if env FLOW_BUILD=$(CURDIR)/$(ECO_BUILD)/rewire_self_test/$$name ECO_BASE=$(FINAL).odb \
	    ECO_PATCH=tests/cases/eco_patch_$$name.txt $(OPENROAD) eco/rewire.tcl > $(ECO_BUILD)/rewire_self_test/$$name.log 2>&1; then \
	    echo "rewire self-test: $$name was not refused"; exit 1; \
	  fi; \
	  grep -q "$$expected" $(ECO_BUILD)/rewire_self_test/$$name.log || { tail -3 $(ECO_BUILD)/rewire_self_test/$$name.log; exit 1; }; \
	  echo "rewire self-test: $$name refused: $$(grep '^eco:' $(ECO_BUILD)/rewire_self_test/$$name.log)"; \
	done
