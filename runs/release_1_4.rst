Release 1.4
===========

Release 1.4 lays release 1.2's function out again as ``tusk_eq_lp`` on release 1.1's outline, pins and grid, with
register-bank clock gates from its own synthesis, bank gates at the leaves of the clock tree, spare clock gates
and a power-recovery stage (specification, Release 1.4 low-power level). This record covers the development
build, where the record was taken, and the release runs of commit 0accd9a from a clean checkout (Release runs,
below). Release 1.4 is commit 0accd9a.

Synthesis
---------

The level's synthesis gates 93 of the 124 enable groups of ``clk_core`` with 2,935 flops. It maps to 35,770 cells
(27,853 without buffers and ties) and 524,270 um2, against 42,739 cells (33,009) and 585,590 um2 for release 1.2's
synthesis: the 2,935 feedback multiplexers are gone. The workload's enable rates (``make lp-gating-rule``, 268,756
core cycles) show the engine's bank gates passing 12.2% of the core cycles under an engine gate that passes 97.6%.
Eight groups do not pay and keep their multiplexers; the rule's lines in ``flow/tusk_eq_lp/ungated.txt`` are what
``make lp-gating-rule`` writes.

Trial layout
------------

A first layout from uncommitted scripts (every one of the 101 candidate groups gated, bank gates split into
leaves by halving, 902 clones) reached 29.33 mW in a whole sign-off run, which failed only ``electrical``,
``rebuilt`` and ``record``. The electrical failure is the cause of a fix in the clock stage::

    fail slew/func/slow_1p08V_125C: 591 pins over; worst clock_gate_gen_engine_0__u_engine_backward_error_0__clone_79/SCE 6.229 ns (at most 2.507)

The clones' test enables had joined the scan enable nets after the scan stage had buffered them, and the
functional constraints hold ``scan_en`` by case analysis, so the clock stage's repair never saw those nets. The
clock stage now lifts the case analysis for its repair after the tree, as the scan stage does. The same run
showed 260 clones with a single flop and 344 with two, so the leaves are now grown from each flop's nearest
neighbours (729 clones for 93 gates).

Placement, clock tree and routing
---------------------------------

Detailed placement ends at 0.5427 on the floorplan check's measure (release 1.1: 0.5715). The clock stage makes
729 clones of the 93 bank gates (822 bank gates in all) with 529 ``sg13g2_buf_2`` behind them, pads the idle
gates' and local trees with 94 buffers (release 1.1: 64) to a mean arrival of 3.48 ns at the slow corner
(release 1.1: 3.10 ns), puts 5 buffers at idle-gate enables and 622 hold buffers (release 1.1: 423). Global
routing ends without overflow and with less of Metal2 and Metal3 in use than release 1.1::

    Layer       Resource   Demand   Usage (%)   Overflow        release 1.1
    Metal2        104629    54989     52.56%    0 / 0 / 0       56.41%
    Metal3        219454    95173     43.37%    0 / 0 / 0       45.30%
    Metal4        259075    40119     15.49%    0 / 0 / 0       15.30%
    Metal5        343891    42267     12.29%    0 / 0 / 0       12.21%
    Total          927049   232548     25.08%                   25.90%

Detailed routing leaves 0 violations and 0 antenna nets with 42,243 decap cells.

ECO rounds and the kit-revision margin
--------------------------------------

Release 1.1's ECO stage takes setup on the kit's cells from -0.214 ns to an estimated +0.006 ns and adds 34 hold
delay cells at macro inputs. The first record run (commit 4080262) then used release 1.3's second round, which
estimated +0.120 ns. Sign-off passed (``SIGNOFF PASS tusk_eq_lp: 30 passed``, 28.14 mW, setup +0.039 ns with
sign-off's cell Liberty), but the kit-revision margin failed on one kind::

    func  slow    setup register       -0.167  FAIL  gen_engine[0].u_engine.phase[1]$_DFF_PN0_/Q (clk_core) -> gen_engine[0].u_engine.u_multiplier_1.stage1_row[23]$_DFF_P_/D (clk_core)

The path runs from the engine's phase register through eight fanout buffers to the multiplier's operand
selects (``sg13g2_a22oi_1``, 0.71 ns slew into 52 fF) and on to the partial-product rows. A copy of the round
that stops after its repair reads +0.120 ns on this endpoint, through another operand select. The round had
swapped the pins of 23 gates, and it judges a swapped net on its old extracted wire until routing; routed, the
swapped nets came out 0.28 ns slower. A third round with a 0.30 ns margin on the routed result, pins still
swapped, estimated +0.256 ns and extracted at -0.020 ns. The same second round without pin swaps estimated
+0.125 ns and extracted at +0.112 ns, so the level's second round (``flow/tusk_eq_lp/eco_round.tcl``) sizes only.

Power recovery
--------------

The power-recovery stage on the sizing-only round's database started from +0.112 ns setup and +0.023 ns fast
hold on the kit's cells (+0.260 ns and +0.044 ns on sign-off's), downsized 109 of 111 candidates (nets near
paths within 0.03 ns of their bar, 368 of them, were protected), took back none, rerouted 265 nets with 0
violations and 0 antenna nets in 640 s, and ended within 1 ps of its start on every check. The saving is small:
0.18 mW of 133 mW in the tool's own estimate at its default activity, which is not the workload.

Record run
----------

The record was taken in the development build on the flow of bd1e6e4 with ``make lp-signoff-run
SIGNOFF_FLAGS=--record`` (42 minutes beside a CI run), and the own checks with ``make lp-own-checks
lp-lef-compare lp-view-check`` on the same build, all passing::

    SIGNOFF PASS tusk_eq_lp: 30 passed; not applicable: frozen, levels, faults, record
    revision margin: PASS
    93 groups, 0 under +0.12 ns setup or +0.02 ns hold at the enable
    lef_compare: PASS, no differences
    decap share of the free area 0.818 (at least 0.500)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (clean-checkout run of d59ef37)
     - ``tusk_eq_lp`` (record run)
   * - power on the workload
     - 38.854 mW
     - 28.143 mW
   * - clock network
     - 11.642 mW
     - 9.053 mW
   * - sequential
     - 17.474 mW
     - 9.952 mW
   * - combinational
     - 7.841 mW
     - 7.240 mW
   * - macros
     - 1.897 mW
     - 1.897 mW
   * - engine flops that load through an enable
     - 1,347 flops, 6.958 mW (multiplexer)
     - 1,347 flops, 2.038 mW (behind bank gates)
   * - divider flops that load through an enable
     - 357 flops, 1.976 mW
     - 348 behind bank gates, 0.528 mW; the 9 step flops keep their multiplexers, 0.093 mW
   * - flops behind bank gates
     - none
     - 2,935 flops, 2.647 mW, 26.6% of the sequential power
   * - clock gates
     - 6 idle gates
     - 6 idle gates, 822 bank gates (93 and 729 clones), 100 spare gates held off
   * - clock buffers behind the bank gates, root pads
     - none, 64 pads
     - 529 ``sg13g2_buf_2``, 94 pads
   * - ``clk_core`` mean insertion and skew, slow, all sinks
     - 2.923 ns, 0.333 ns over 4,737 sinks
     - 3.410 ns, 0.753 ns over 4,637 sinks (100 spare flops held off)
   * - cell area, placed cells
     - 691,807 um2, 47,331
     - 676,617 um2, 43,413
   * - utilization (check's measure), wire length
     - 0.612, 1,773,439 um
     - 0.603, 1,728,524 um
   * - setup, hold (sign-off)
     - +0.233 ns, +0.063 ns
     - +0.252 ns, +0.044 ns
   * - kit's cells: worst setup, hold
     - +0.075 ns (port budget), +0.041 ns
     - +0.112 ns (register), +0.023 ns (register, fast)
   * - kit's cells: clock gates' enables
     - +1.332 ns
     - +0.131 ns (a tap converter bank gate)
   * - divider loops, slow and fast
     - +0.390 ns, +4.416 ns
     - +0.424 ns, +4.382 ns
   * - static IR drop
     - 0.057%
     - 0.051% (0.61 mV), release 1.1's feed points
   * - decap
     - 80.4%, 1.33 nF
     - 81.8% (503,674 of 615,887 um2), 1.39 nF, 10.0 times the switched capacitance
   * - spares
     - 900 in 50 clusters (2.3%)
     - 950 in 50 clusters (2.7%), scan flops behind a spare gate
   * - DRC, LVS, antenna
     - 0 markers, pass, 0
     - 0 markers, pass, 0

The level's layout picture is ``doc/images/tusk_eq_lp_layout.png``.

By kind, in the functional mode, from ``scripts/revision_margin.py --compare`` on the SPEF of the clean-checkout
``make signoff`` of 0accd9a (below), whose layout is byte-equal to the record run's (the kit's revision 0.1.4
against sign-off's platform copy 0.1.3; the shift mode and the typical corner are in the report; release 1.2's
column is its record's table, run record Release 1.2)::

    mode  corner  check kind              kit platform   offset           release 1.2: kit platform
    func  slow    setup register       +0.112   +0.297   -0.185  other path           +0.083   +0.330
    func  slow    setup port budget    +0.125   +0.252   -0.127  other path           +0.075   +0.233
    func  slow    setup clock gate     +0.131   +0.370   -0.239  same path            +1.332   +1.484
    func  slow    setup divider        +0.198   +0.479   -0.281  same path            +0.493   +0.734
    func  slow    setup divider loop   +0.424   +0.678   -0.254  same path            +0.390   +0.633
    func  slow    setup macro read     +0.979   +0.988   -0.009  same path            +0.985   +1.008
    func  slow    setup macro input    +1.130   +1.319   -0.189  same path            +1.475   +1.750
    func  slow    setup crossing       +6.032   +6.046   -0.014  same path            +6.031   +6.045
    func  fast    hold  register       +0.023   +0.049   -0.026  other path           +0.041   +0.070
    func  fast    hold  divider        +0.032   +0.044   -0.012  same path            +0.066   +0.084
    func  fast    hold  port budget    +0.043   +0.085   -0.042  same path            +0.062   +0.105
    func  fast    hold  macro input    +0.080   +0.094   -0.014  other path           +0.052   +0.063
    func  fast    hold  divider loop   +0.164   +0.170   -0.006  same path            +0.157   +0.165
    func  fast    hold  clock gate     +0.191   +0.206   -0.015  same path            +0.616   +0.628
    func  fast    hold  macro read     +1.636   +1.653   -0.017  same path            +1.672   +1.688

The clock-gate kind now holds the 822 bank gates' enables, which come from the engine's and the tap converter's
control registers within one cycle; on release 1.2 it held only the six idle gates. The register kind's worst
setup path is the engine's phase register into the multiplier's operand selects, as in the first record.

Release runs
------------

A clone of 0accd9a with ``build`` linked to an empty folder ran ``make signoff`` (2 hours 12 minutes, exit status
0). Release 1.2's and the level's synthesis came first, then three chains side by side, each pinned by
``taskset``: release 1.1's flow, sign-off and own checks followed by release 1.2's change, sign-off, own checks and
view check on CPUs 0 to 5; the derivative's on CPUs 6 to 10; the level's flow, sign-off, own checks, LEF
comparison and view check on CPUs 11 to 14. Release 1.1's GDS was then checked against its fingerprint. The
level's final DEF, netlist and committed views (``lp/views``) are byte-equal to the record run's in the development
build, and its GDS matches the record run's on all 34 layers (``scripts/gds_fingerprint.py write`` on the clean
GDS, ``check`` on the record run's), so every figure of the record stands for the clean run. From the log::

    SIGNOFF PASS tusk_eq: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS tusk_eq_compact: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS tusk_eq_lp: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS tusk_eq_eco: 32 passed; not applicable: levels, faults
    figures: ... power_mw=28.143 ... setup_slack_ns=0.25207 hold_slack_ns=0.044154 ...
    | slow | clk_core | 4637 | 5 | 3.106 | 3.410 | 3.859 | 0.753 | 0.147 | 0.186 | 0.245 |
    check_floorplan: spare flip-flops by clock: clk_core 92, clk_fabric 8
    decap share of the free area 0.818 (at least 0.500)
    revision margin: PASS
    93 groups, 0 under +0.12 ns setup or +0.02 ns hold at the enable
    lef_compare: PASS, no differences
    check_views: pass
    gds_fingerprint: pass, build/flow/final/tusk_eq.gds matches eco/base_fingerprint.txt on all 34 layers

Every own check passed on each of the four layouts: loop slack, floorplan, clock report, four-state, scan shift,
constraint check in both modes, decap report, kit-revision margin and view check, with the chain-7 join on the
derivative, the rewiring self-test on release 1.2's change, and the bank-gate enable margin, power by group and
LEF comparison on the level. The level's sign-off counts 31 checks here against 30 in its record run, because
``record`` now compares with the committed rows.

On the same build, ``signoff run signoff/tusk_eq_lp.toml --release --out build/lp/signoff/release`` (pinned to
CPUs 0 to 7, 34 minutes) ended::

    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=28.143 period_ns=7.14 setup_slack_ns=0.25207 hold_slack_ns=0.044154 ...
    SIGNOFF PASS tusk_eq_lp: 31 passed; not applicable: frozen, levels, faults

Not done or not checked
-----------------------

- The skew of 0.753 ns has no bar; hold repair covers it with 622 hold buffers at the clock stage.
- The gating rule counts one gate per group, as the plan states it; the clones' clock pins (3 uW each while their
  parent clock runs) are in the record's power figure but not in the rule.
- The power-recovery stage judges power by the tool's default activity, not the workload's.
- The enable rates come from one zero-delay run of the workload on the generic netlist.
- The spares are 2.7% of the logic and clock cells with release 1.1's 50-cluster grid on the smaller netlist,
  above the plan's "about 2%".
- The bank gates have 729 clones against the plan's 300 to 385, because the placer spreads a bank's flops.
- The kit-revision hold margin of the register kind is +0.023 ns against the bar of +0.02 ns.
