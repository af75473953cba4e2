# Tusk-EQ

Tusk-EQ is the recursive-least-squares training equalizer of a four-pair industrial gigabit Ethernet PHY. During
link training it captures one 64-symbol window of all four pairs and solves each pair's feedforward,
decision-feedback and near-end crosstalk taps with a least-squares lattice in a-posteriori form, 32 stages per
pair, then writes the taps to the filter bank. It is one flat IHP SG13G2 block, `tusk_eq`, at 140 MHz, with one
lattice engine and five SRAM macros, decap cells over 80% of its free core area and 50 clusters of spare cells
for metal-only changes. Release 1.3 adds a second layout of the same function, `tusk_eq_compact`, on a 4:1
outline 17% smaller (2404 x 601 um), with its own views in `compact/views`. Release 1.4 adds a third layout,
`tusk_eq_lp`, on release 1.1's outline and pins, with register-bank clock gates, for 28.1 mW against 38.9 mW.
The current sources carry a mend of the STATUS register, and `make signoff` lays out and signs off the
low-power level alone from them; the other layouts are those of commit 0accd9a.

![Routed tusk_eq](doc/images/tusk_eq_layout.png)

The routed block of release 1.1 (2646 x 662 um, as built at 0accd9a): the capture memories and the engine's stage memory along the
north edge, the coefficient and tap memories along the south edge, and the logic band between them. The blue
areas are the decap cells' Metal1. Release 1.2 changes only wiring; its patch is drawn in the run record
Release 1.2 (`doc/images/tusk_eq_release_1_2_patch.png`).

![Routed tusk_eq_compact](doc/images/tusk_eq_compact_layout.png)

The routed compact derivative of release 1.3 (2404 x 601 um), drawn by `make compact-picture` from the record
run's GDS: the same floorplan scheme on a band 60 um shorter. It does not carry the STATUS mend.

![Routed tusk_eq_lp](doc/images/tusk_eq_lp_layout.png)

The routed low-power level with the STATUS mend (2646 x 662 um), drawn by `make lp-picture` from the GDS of
the run in run record STATUS mend: release 1.1's floorplan with a less crowded band.

**The STATUS mend is signed off on the low-power level, by a clean-checkout `make signoff` of 3b9c0e3.** STATUS now
shows a new status word's PENDING, BUSY and VALID in the same `clk_fabric` cycle as its fields; before, the answer
to a START read once with PENDING and BUSY still 1, and the first word after `ahb_hresetn` once with VALID 0. The
testbench's status run reads STATUS in every `clk_fabric` cycle across both cases and a whole window, and fails on
the old RTL. The mend is in the sources, so only a layout built from them carries it, and `make signoff` builds
one: the low-power level `tusk_eq_lp`, laid out again, with its views in `lp/views` (release 1.4's are at 0accd9a).
Release 1.1's layout, release 1.2's metal-only change (its scripts stay in `eco/`, outside `make signoff` and CI)
and release 1.3's derivative do not carry it; commit 0accd9a builds them, and `views/`, `eco/views` and
`compact/views` hold their views. The derivative laid out from the mended sources missed the kit-revision margin
and was not taken (Closed and open). From a clean checkout of 3b9c0e3 with an empty build folder, `make signoff
SIGNOFF_FLAGS=--record` ran every stage and ended `SIGNOFF PASS tusk_eq_lp: 30 passed; not applicable: frozen,
levels, faults, record`, every own check passed (loop slack, floorplan, clock report, four-state on RTL and
netlist, scan shift, constraint check in both modes, decap report, kit-revision margin, bank-gate enable margin,
power by group, LEF comparison, view check) and `make` exited with status 0. The level draws 28.15 mW on the
workload (run record STATUS mend).

**Release 1.4 is commit 0accd9a, signed off.** It adds a fourth layout, the low-power level `tusk_eq_lp`:
release 1.2's function on release 1.1's outline, pins and grid (its abstract equals `views/tusk_eq.lef` apart
from the antenna areas, `make lp-lef-compare`), with 93 register-bank clock gates from its own synthesis (822
with their clones at the leaves of the clock tree), spare clock gates in front of the spare flip-flops and a
power-recovery stage. In a clone of 0accd9a whose build folder started empty, `make signoff` built and signed off
all four configurations in three pinned chains side by side and ended `SIGNOFF PASS tusk_eq: 31 passed`,
`SIGNOFF PASS tusk_eq_eco: 32 passed`, `SIGNOFF PASS tusk_eq_compact: 31 passed` and `SIGNOFF PASS tusk_eq_lp: 31
passed` (not applicable: levels, faults, and frozen for all but the change), every own check passed on each
layout (loop slack, floorplan, clock report, four-state, scan shift, constraint check in both modes, decap
report, kit-revision margin, view check; on the level also the bank-gate enable margin and the LEF comparison),
release 1.1's rebuilt GDS matched its fingerprint on all 34 layers, and `make` exited with status 0 (2 h 12 min);
`signoff run signoff/tusk_eq_lp.toml --release` on the same build ended `SIGNOFF PASS tusk_eq_lp: 31
passed`. The level draws 28.14 mW on the workload (release 1.2: 38.85 mW, locked
goal at most 33.0 mW); its final DEF is byte-equal to the record run's in the development build (flow of bd1e6e4,
csv a743cef) (run record Release 1.4). Later commits add only documents.

**Release 1.3 is commit d59ef37, signed off.** It adds the compact derivative `tusk_eq_compact`: release 1.2's
function on a 2404.32 x 601.02 um outline (65% starting utilization), with its own floorplan, grid, clock tree,
scan spare flip-flops (those of the west zone on `clk_fabric`), decap and views. In a clone of d59ef37 whose
build folder started empty, `make signoff` built and signed off all three configurations side by side and ended
`SIGNOFF PASS tusk_eq: 31 passed`, `SIGNOFF PASS tusk_eq_eco: 32 passed` and `SIGNOFF PASS tusk_eq_compact: 31
passed` (not applicable: levels, faults, and frozen for the first and last), every own check passed on each
layout (release 1.1's view check by `make view-check` on the same build afterwards), release 1.1's rebuilt
GDS matched its fingerprint on all 34 layers after both chains, and `make` exited with status 0 (2 h 12 min);
`signoff run signoff/tusk_eq_compact.toml --release` on the same build ended `SIGNOFF PASS tusk_eq_compact: 31
passed` (run record Release 1.3). Later commits add only documents and the run record.

**Release 1.2 is commit 5d7d9b3, signed off.** It is a metal-only change of release 1.1: byte and even
halfword reads on the AHB-Lite slave are answered like word reads, and ID reads 0x5445_5132. Seven spare cells
of cluster 27 are rewired and only the patch's 32 nets are routed, so only the Metal1 to Metal5 and Via1 to Via4
masks differ from release 1.1. In a clone of 5d7d9b3 whose build folder started empty, `make signoff` rebuilt
release 1.1 and ended `SIGNOFF PASS tusk_eq: 31 passed; not applicable: frozen, levels, faults`, then applied
the change and ended `SIGNOFF PASS tusk_eq_eco: 32 passed; not applicable: levels, faults`, every own check
passed on both layouts, and `make` exited with status 0; `signoff run signoff/tusk_eq_eco.toml --release` on
the same build ended `SIGNOFF PASS tusk_eq_eco: 32 passed` (run record Release 1.2). The change's views are in
`eco/views`. Later commits add only the run record, a timing script for the record and documents.

**Release 1.1 is commit e680d45, signed off.** In a clone whose build folder started empty, `make signoff`
ended `SIGNOFF PASS tusk_eq: 31 passed; not applicable: frozen, levels, faults`, every own check passed, and `signoff run signoff/tusk_eq.toml --release` on the same
build ended `SIGNOFF PASS` with the same 31 checks (run record Release 1.1, which also says how the clone moved from bc49a8c to
e680d45). The committed views in `views/` are those that `make views` built there.

**Release 1.0 is commit 31a3f57, signed off** (run record Release 1.0). It stays buildable as it is.

## Targets and results

Figures come from the release runs of each release (records in `runs/`, table in `runs/runs.rst`); the
release 1.1 figures are from the record run of a8c48b9 and the release runs of e680d45 on the same layout, and
the release 1.2 figures from the clean-checkout `make signoff` of 5d7d9b3 (run record Release 1.2), and the
release 1.3 figures from the derivative's record run, which the clean-checkout `make signoff` of d59ef37
repeated (run record Release 1.3), and the release 1.4 figures from the level's record run in the development
build, which the clean-checkout `make signoff` of 0accd9a repeated (run record Release 1.4), and the STATUS mend
figures from the level's clean-checkout `make signoff` of 3b9c0e3 and its own checks (run record STATUS mend).

| Target | Specification | Release 1.0 (31a3f57) | Release 1.1 (e680d45) | Release 1.2 (5d7d9b3) | Release 1.3 `tusk_eq_compact` (d59ef37) | Release 1.4 `tusk_eq_lp` (0accd9a) | STATUS mend `tusk_eq_lp` (3b9c0e3) | Run |
|---|---|---|---|---|---|---|---|---|
| `clk_core` setup | 7.14 ns at 1.08 V, 125 C, 5% OCV, 0.21 ns uncertainty; 1.1: no worse than 1.0 | +0.229 ns | +0.233 ns | +0.233 ns | +0.303 ns | +0.252 ns | +0.285 ns | sign-off |
| Hold | 0.05 ns uncertainty, slow and fast corners; 1.1: at least +0.03 ns | +0.025 ns | +0.063 ns | +0.063 ns | +0.060 ns (1.3: at least +0.03 ns, locked goal) | +0.044 ns (1.4: at least +0.03 ns, locked goal) | +0.049 ns | sign-off |
| Margin on the kit's cell Liberty (0.1.4) on sign-off's parasitics | 1.1: +0.05 ns setup, +0.02 ns hold for every kind of path, both modes, every corner | +0.001 ns, +0.014 ns | +0.075 ns, +0.041 ns | +0.075 ns, +0.041 ns (same paths) | +0.091 ns, +0.038 ns | +0.112 ns, +0.023 ns (bank gates' enables +0.131 ns) | +0.113 ns, +0.027 ns (bank gates' enables +0.410 ns setup, +0.199 ns hold) | `make revision-margin` in `make signoff` |
| Divider remainder recurrence | one cycle, positive slack at both corners | +0.445 ns slow | +0.390 ns slow, +4.416 ns fast | +0.390 ns slow, +4.416 ns fast | +0.212 ns slow, +4.306 ns fast | +0.424 ns slow, +4.382 ns fast | +0.178 ns slow, +4.283 ns fast | `scripts/loop_slack.py` in `make signoff` |
| Decap cells | 1.1: at least half of the free core area after the ECO | none | 80.4% (483,166 of 600,697 um2), 1.33 nF, 6.9 times the switched capacitance per cycle | unchanged (80.4%) | 74.8% (227,348 of 303,760 um2), 0.62 nF, 3.25 times | 81.8% (503,674 of 615,887 um2), 1.39 nF, 10.0 times | 81.6% (504,557 of 618,603 um2), 1.40 nF, 10.0 times | `make decap-report` in `make signoff` |
| Spare cells | 1.1: about 2% of the logic cells, clusters at about 150 um | none | 900 spares in 50 clusters (2.3%), each input but a flip-flop clock on its own tie cell | 7 used (cluster 27), 893 free | 774 spares in 43 clusters (2.0%); spare flip-flops are scan flops, 8 on `clk_fabric` in the west zone | 950 spares in 50 clusters (2.7%); each cluster's two scan flip-flops behind a spare clock gate whose enable is tied low, 8 on `clk_fabric` | as release 1.4 (950 spares in 50 clusters) | floorplan check in `make signoff` |
| Window time | 65,536 + 3,999 cycles with one engine | 67,061 cycles | 67,061 cycles | 67,061 cycles | 67,061 cycles | 67,061 cycles | 67,061 cycles | bench run `workload` |
| Size | about 30,000 cells, engine count set by it | 32,978 cells at the first synthesis (buffers and ties aside) | unchanged RTL, 42,746 synthesised cells in all | 42,734 synthesised cells of the patched RTL; layout cells unchanged | release 1.2's netlist, 46,996 placed cells | release 1.2's function through the level's own synthesis: 35,765 cells (27,848 without buffers and ties), 93 bank gates; 43,413 placed cells | 36,126 cells (28,050 without buffers and ties), 93 bank gates; 43,304 placed cells | sign-off |
| Outline | 4:1 from 53% starting utilization, fixed at RTL freeze | 2646.24 x 661.50 um, aspect 4.0004, start 0.5325 | the same, 0.612 placed | unchanged | 1.3: 4:1 from 65% starting utilization: 2404.32 x 601.02 um, start 0.6479, 0.7432 placed | release 1.1's: 2646.24 x 661.50 um, start 0.5067, 0.603 placed | release 1.1's, start 0.5077, 0.601 placed | sign-off goals, floorplan check |
| Static IR drop | 3% per rail | 0.075% | 0.057% (0.68 mV on VDD, 0.047% on VSS) | 0.057% | 0.062% (0.74 mV on VDD, 0.050% on VSS), 158 own feed points | 0.051% (0.61 mV on VDD), release 1.1's feed points | 0.055% (0.66 mV on VDD), release 1.1's feed points | sign-off |
| Power | | 38.1 mW on the workload, typical corner | 38.9 mW | 38.9 mW | 38.6 mW | 28.1 mW (1.4: at most 33.0 mW, locked goal) | 28.2 mW | sign-off |
| DRC, LVS | no marker, every pin on its net | 0 markers, passed | 0 markers with the decap cells, passed | 0 markers, passed | 0 markers, passed | 0 markers, passed | 0 markers, passed | sign-off |
| Pins, layers | capture north, tap south, rest west, none east, signals on Metal1 to Metal5 | held by `scripts/check_floorplan.py` | the same | unchanged; masks changed: Metal1 to Metal5, Via1 to Via4 | release 1.1's pins by edge in release 1.1's order, held by the floorplan check | release 1.1's pins on their rectangles; the LEF equals release 1.1's apart from antenna areas (`make lp-lef-compare`) | as release 1.4; the LEF equals release 1.1's apart from antenna areas | CI, `make signoff` |
| Narrow reads, ID | 1.2: byte and even halfword reads answered like word reads, ID 0x5445_5132, nothing else changed | | | bench passes with run `access_sizes` (every size and offset at every register); mutants 26/30 and 19/20 | release 1.2's function and ID (ID[7:0] is the function revision) | release 1.2's function and ID | release 1.2's function and ID with the STATUS mend; the status run reads STATUS in every `clk_fabric` cycle | sign-off `bench`, `mutants`, `equiv`, `rtl` |
| Metal-only change | 1.2: no cell added, removed, resized or moved; base layers, pins, outline, ports, clock tree, TopVia1 and TopMetal1 kept; only the patch's nets rerouted | | | 0, 0, 0, 0 cells; 32 nets rerouted of 32; 9 masks changed | | |  | sign-off `frozen`, `goals`; `make eco` wiring and mask checks |
| Hand-off views | GDS, LEF, Liberty at both corners, netlist, SPEF, SDC | committed, equal to the rebuilt ones, view check passes | the same; the LEF adds partial metal and cut areas per pin | committed in `eco/views`, equal to the rebuilt ones, view check passes | committed in `compact/views`, equal to the rebuilt ones, view check passes | committed in `lp/views`, equal to the rebuilt ones, view check passes | committed in `lp/views`, equal to the rebuilt ones, view check passes | sign-off `rebuilt`, view check |

## Closed and open

Closed: the STATUS mend (the AHB slave, the status run's cycle-by-cycle reads, the scan stage's hand-on of a
reset flop to the last stripe, and the low-power level laid out again and signed off with it by the
clean-checkout `make signoff` of 3b9c0e3); release 1.4's low-power level (its synthesis wrapper with the gating plan, the committed list of ungated
groups and the gating rule in `flow/tusk_eq_lp`, the clock stage with bank gates at the leaves, spare clock
gates, the sizing-only second ECO round, the power-recovery stage, views, spare table, LEF comparison, sign-off
configuration and review rows P-1 to P-5); release 1.3's compact derivative (its settings and make rules in `flow/tusk_eq_compact` and
`compact/compact.mk`, own floorplan, clock and second ECO stages, own feed points, views, pin and spare tables,
scan spare flip-flops with a chain-7 join test, sign-off configuration and review rows C-1 to C-6); release 1.2's metal-only change (patches in `eco/`, the spare patch, the ECO stage with its base
fingerprint, wiring and mask checks, its own sign-off configuration, views and review rows E-1 to E-5); the
specification, interface, design review (with the release 1.1 rows H-1 to H-5) and integration notes; the bit-exact model and its tests; the full RTL (frozen at d94272f); the self-checking testbench
(coverage and mutant bars met; on 3b9c0e3 lines 99.7%, branches 98.9%, mutants 26 of 30 and 19 of 20); the flow from synthesis to GDS with scan, the designed clock
tree, spare-cell clusters, port antenna diodes, decap cells, routing and an ECO stage; every sign-off check, the
release bars included; the project's own checks on the released layout (loop slack, floorplan, scan and spare
targets, constraint check with the spares in, clock skew 0.333 ns slow over all 4,737 sinks, four-state check,
scan shift through all 8 chains, decap coverage, kit-revision margin, view check).

Open (each in `signoff/pending` with its figure, or below):

- The derivative does not carry the STATUS mend. Laid out from the mended sources it passed sign-off's timing,
  but the `tap_ready` port budget into the tap converter's fetch counter kept -0.039 ns on the kit's cells after
  a sizing-only second ECO round and -0.058 ns after a third round (bar +0.05 ns), because the rounds' estimate
  was up to 0.18 ns optimistic in its denser band (run record STATUS mend). Release 1.1's layout and release
  1.2's metal-only change do not carry it either; all three are built at 0accd9a. ID reads 0x5445_5132 on the
  mended level as on release 1.4's. No `--release` run of the mended level was made.
- The mended level's `clk_core` skew is 0.746 ns at the slow corner over 4,637 sinks (release 1.2: 0.333 ns) and
  its mean insertion 3.563 ns (2.923 ns), because the flops behind a bank gate arrive one gate and one buffer after
  their tree's leaves and the idle-gate trees are padded to a later target; no bar applies. Its spares are 2.7%
  of the logic and clock cells, above the plan's "about 2%", with release 1.1's 50-cluster grid.
- The bank gates have 721 clones (814 gates), against the plan's 300 to 385, because the placer spreads a bank's
  flops; a one-flop clone about breaks even in the engine. The kit-revision hold margin is +0.027 ns against
  +0.02 ns.

- The taps are not the joint least-squares solution of a pair's five input sequences. The cascaded sections
  miss it by up to 14 to 21 standard errors of the window, and the later sections' taps come out shrunk. Three
  attempts at the joint solution are in the specification (Joint tap solution): the exact five-channel lattice
  passes but needs about 2.6 times the engine's products, and the two that fit miss the limit. These are the
  project's own model tests, which the sign-off command does not run.
- Six mutants survive within the bars; five are argued to be unreachable from the ports and one is caught by a
  unit test only (runs/bench_mutants.rst).
- The spare flip-flops' clocks are on `clk_core` leaves, not tied low as the plan asked, because sign-off
  counts a register with a tied clock as unclocked (run record Release 1.1).
- DRC density is not checked (left to the chip), and no dynamic drop analysis was run.
- On release 1.1's layout a later metal-only change cannot add a `clk_fabric` register from spares: every spare
  flip-flop there is a plain flop on `clk_core` (run record Release 1.2, Next metal-only change). The compact
  derivative has scan spare flip-flops on `clk_fabric` for this; the join to chain 7 is checked by simulation only,
  and its shift-mode timing is left to that change's sign-off.
- The derivative's `clk_core` skew is 0.399 ns at the slow corner against 0.333 ns on release 1.2 (run record
  Release 1.3); no bar applies.

## Use

The project needs GNU patch (for the change's sources), `taskset` (util-linux, for `make signoff`), the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP SG13G2 platform in
`$FLOW_HOME` (its wire parasitics and the Liberty copy that sign-off reads), yosys (with read_slang), OpenROAD,
Verilator, Icarus Verilog, KLayout, ngspice (decap capacitance), Python 3 with numpy and pytest
(`model/requirements.txt`), and the sign-off command `signoff`, which is installed on the machine and not part
of this repository.

The test command is `bash .ci/run`. It installs the Python packages and runs `make ci`: the model tests, a check
that the committed vectors are the model's, the unit tests, the flow scripts' self-tests (the gating plan, the
enable-rate simulation and the gating rule, the LEF comparison, the gate margin and power-group reports among
them), `signoff` on the bench, coverage and mutants, `signoff` on the change's lock, design and bench (`make
eco-bench`, with the patches applied), release 1.1's flow, the derivative's and the low-power level's (with its
own synthesis) through global placement side by side, each with its constraint, macro and supply checks and the
floorplan, scan and spare-reservation check, and `signoff --early` on the three placed databases. On 3b9c0e3
(later commits change only documents and `runs/`) it took 62 minutes (3,700 s) on the development machine with an
empty `HOME`, pinned to CPUs 8 to 14 beside the level's clean-checkout sign-off run, and on 7eb1ca8 30 minutes (1,818 s);
most of it is the bench, coverage and mutant builds.

| Command | What it does |
|---|---|---|
| `make finish`, `make views` | the flow to the final database, netlist and GDS in `build/flow/final`; the abstract LEF, Liberty of both modes and corners, SPEF of both corners, netlist and hand-off SDC in `build/flow/views` |
| `make views-update` | copies the built LEF, Liberty and SDC into `views/` and writes the pin and spare tables of the integration notes |
| `make view-check` | reads the views back into a wrapper at the port budgets and compares the port slacks with the block's, at both corners |
| `make signoff` | the low-power level, pinned to CPUs 0 to 7: its synthesis, flow and views, the whole sign-off configuration (which compares the committed views with the built ones), then the own checks on its layout (loop slack, floorplan and spares, clock skew and insertion, four-state on RTL and netlist, scan shift, constraint check in both modes, decap report, kit-revision margin, bank-gate enable margin, power by group), the LEF comparison and the view check; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. At 0accd9a it also builds and signs off release 1.1, release 1.2's change and the derivative |
| `make lp`, `make lp-signoff` | the low-power level's synthesis and flow to its final database, GDS and views in `build/lp`; its whole sign-off configuration, then the own checks on its layout (with the bank gates' enable margin and the power by group), the LEF comparison with release 1.1's abstract and the view check (part of `make signoff`) |
| `make lp-views-update`, `make lp-gating-rule`, `make lp-lef-compare` | copies the level's views into `lp/views` and writes its spare table; writes the gating rule's lines of `flow/tusk_eq_lp/ungated.txt` again from the workload's enable rates and fails if they differ; compares the level's LEF with `views/tusk_eq.lef` |
| `make compact`, `make compact-signoff` | the derivative's flow to its final database, GDS and views in `build/compact`; its whole sign-off configuration, then the own checks on its layout, the chain-7 join test and the view check (part of `make signoff` at 0accd9a; on the current sources the derivative misses the kit-revision margin) |
| `make compact-views-update`, `make compact-power-sources` | copies the derivative's views into `compact/views` and writes its pin and spare tables; writes its feed points from its own grid |
| `make eco`, `make eco-views` | release 1.2 on release 1.1's final database: base fingerprint check, rewiring, routing of the patch's nets alone, splice, wiring and mask checks, in `build/eco`; it runs at 0accd9a, since the current sources change release 1.1's netlist |
| `make eco-bench`, `make eco-signoff` | `signoff` on the change's lock, design and bench; the change's whole sign-off configuration and the own checks on its layout (`make eco-bench` is part of CI; `make eco-signoff` is part of `make signoff` at 0accd9a) |
| `python3 scripts/spare_cells.py nearest --def build/flow/final/tusk_eq.def --x X --y Y` | the nearest spares of each kind to a point, for a metal-only change |
| `make model`, `make cases` | the model's tests; the bench vectors in `tests/cases` from the model |
| `make bench`, `make mutants`, `make coverage` | `signoff` on the testbench |
| `make picture` | a PNG of the finished layout |

`build/` is a link to a folder outside the checkout on the development machines; a fresh checkout creates it.

## Contents

| Folder | Contents |
|---|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `views/` | hand-off LEF, Liberty and SDC of release 1.1, generated by `make views-update` at 0accd9a |
| `lp/` | the low-power level's make rules and its hand-off views with the STATUS mend (`lp/views`, generated by `make lp-views-update`); its settings, synthesis wrapper, list of ungated groups and stage scripts are in `flow/tusk_eq_lp` |
| `compact/` | release 1.3: the derivative's make rules and its hand-off views (`compact/views`, release 1.3's); its settings and stage scripts are in `flow/tusk_eq_compact` |
| `eco/` | release 1.2: RTL and testbench patches and design file, which the level's sources take; spare patch, ECO stage scripts, base fingerprint and the hand-off views (`eco/views`), which run and were built at 0accd9a |
| `model/` | reference model, slot table, their tests, the vector generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | top-level testbench, unit tests, vectors and own test inputs (`tests/cases`) |
| `constraints/` | SDC for the functional and the scan shift mode |
| `flow/` | the Tcl flow library, release 1.1's stage scripts and settings (`flow/tusk_eq`), the derivative's (`flow/tusk_eq_compact`) and the low-power level's (`flow/tusk_eq_lp`) |
| `scripts/` | the project's own checks and reports (`worst_paths.tcl`: the worst path of each kind per mode and corner; `revision_margin.py`: the same with the kit's cell Liberty against the bars; `decap_report.py`, `spare_cells.py`; the low-power level's `clock_gating.py`, `enable_rates.py`, `gating_rule.py`, `gate_margin.py`, `power_groups.py`, `lef_compare.py`) |
| `signoff/` | sign-off configuration, signed-off limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
