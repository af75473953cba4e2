Release 1.3
===========

Release 1.3 lays release 1.2's function out again as ``tusk_eq_compact`` on a 4:1 outline sized for a starting
utilization of 65%, with release 1.1's floorplan scheme, grid, clock tree, spares, decap and hand-off views
(specification, Release 1.3 compact derivative). Releases 1.1 and 1.2 are built and signed off unchanged beside
it in the same ``make signoff``.

Placement and global route
--------------------------

The first run of the derivative (commit 50d2a47) was judged at placement and global route before detailed
routing started. Detailed placement left 0.6945 on the floorplan check's measure and +0.034 ns of setup at ideal
clocks (release 1.1: 0.5715 and -0.030 ns). Global routing ended without overflow, with more of Metal2 and Metal3
in use than on release 1.1 and about the same wire length::

    Layer       Resource   Demand   Usage (%)   Overflow        release 1.1
    Metal2         82791    53457     64.57%    0 / 0 / 0       56.41%
    Metal3        171311    93710     54.70%    0 / 0 / 0       45.30%
    Metal4        205559    39767     19.35%    0 / 0 / 0       15.30%
    Metal5        270200    51342     19.00%    0 / 0 / 0       12.21%
    Total wirelength: 2520777 um                                2534227 um

Setup on the global routes read -0.373 ns and hold -0.132 ns, against -0.407 ns and -0.133 ns for release 1.1
at the same point, which closed after routing, so detailed routing was started. It took 1,063 s with four
optimization passes (10,902, 3,708, then down to 0 violations) and one antenna round, and left 0 router
violations and 0 antenna nets.

ECO rounds
----------

Release 1.1's ECO stage on the routed database took setup from -0.106 ns to an estimated +0.087 ns (sizing and
pin swaps only), added 213 buffers at macro inputs and 33 hold delay cells at macro data inputs, moved or added
1,711 cells and rerouted 2,352 nets with 0 violations. The sign-off run on that layout (commit 50d2a47 and the
first sign-off configuration) passed timing with +0.172 ns setup and +0.060 ns hold, but the kit-revision margin
check failed on two kinds, with the kit's cell Liberty on sign-off's extraction::

    func  slow  setup port budget  -0.027  FAIL  tap_ready -> u_tap_converter.buffer[35]$_DFFE_PP_/D
    func  slow  setup register     -0.012  FAIL  gen_engine[0].u_engine.phase[1]$_DFF_PN0_/Q -> u_capture.cap_ready$_DFF_PN0_/D

The ``tap_ready`` path runs through six gates of drive 1 (a NAND2, a buffer with four loads at a 0.29 ns slew, a
NOR3, an XNOR2, a NAND3, a NAND2 with seven loads and a buffer with eight) into the tap converter's word buffer,
3.05 ns of logic after the 3.2 ns input budget. The flow's own extraction gave the same delays as sign-off's, so
the gap lay in the ECO round itself: it judges the nets that it resizes and reroutes on the old parasitics, and
in the denser band the rerouted nets came out up to 0.11 ns slower than its estimate (0.01 ns on release 1.1).
That run was stopped before its DRC ended.

The fix is a second round of the same ECO script on the first round's routed database, with an extraction of
that database and a setup margin of 0.12 ns (``flow/tusk_eq_compact/eco_round.tcl``). It started at -0.015 ns,
sized the paths up to an estimated +0.120 ns, added 29 macro input buffers and 5 hold delay cells, moved or
added 841 cells and rerouted 1,212 nets with 0 violations and 0 antenna nets in 644 s. With the kit's cells on
the final extraction the worst setup is then +0.091 ns and the worst hold +0.038 ns.

Record run
----------

The record was taken in the development build on the second round's layout (flow of 2e236a0) with ``make
compact-signoff SIGNOFF_FLAGS=--record`` (43 minutes for sign-off, the DRC's extra rules ending last)::

    PASS  equiv        6 of 6 items passed, 440 s
    PASS  lvs          13 of 13 items passed, 601 s
    PASS  slack        42 of 42 items passed, 1498 s
    PASS  ir           2 of 2 items passed, 1957 s
    PASS  mutants      2 of 2 items passed, 2089 s
    PASS  drc          3 of 3 items passed, 2568 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS tusk_eq_compact: 30 passed; not applicable: frozen, levels, faults, record

Its figures are the ``tusk_eq_compact`` rows of ``runs/signoff.csv`` (d59ef37). The
development build's stages up to routing were run before the floorplan check's utilization limit was set from
0.80 to 0.77 in the derivative's settings; that value is read by the check alone, so those stages' stamps were
updated by hand rather than rerun. The clean-checkout run below rebuilt every stage from the committed files. The own checks on the layout
then passed: loop slack, floorplan (0.7432 placed, spare flip-flops 78 on ``clk_core`` and 8 on ``clk_fabric``,
226 pins in release 1.1's order), clock report, four-state on the final netlist with the change's ID and narrow
reads, scan shift through 8 chains, constraint check in both modes, decap report, kit-revision margin, the
chain-7 join of ``spare_c07_sdff1`` (85 flops shift with the gained list, 84 and 85 are refused on the wrong
netlists) and the view check in both modes. The mutant run kept the bars with release 1.2's survivors.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (5d7d9b3)
     - Release 1.3 ``tusk_eq_compact``
   * - Die, aspect
     - 2646.24 x 661.50 um (1,750,489 um2), 4.0004
     - 2404.32 x 601.02 um (1,445,044 um2), 4.0004, 17.4% less
   * - Utilization at the start, placed (cells and macros over the core)
     - 0.5325, 0.612
     - 0.6479, 0.7432
   * - Placed cells, cell area
     - 47,331, 691,807 um2
     - 46,996, 690,007 um2
   * - Wire length
     - 1,773,439 um
     - 1,778,940 um
   * - Setup, hold slack in sign-off
     - +0.233 ns, +0.063 ns
     - +0.303 ns, +0.060 ns
   * - Setup, hold on the kit's cells (0.1.4) on sign-off's SPEF, worst kind
     - +0.075 ns (port budget), +0.041 ns (register)
     - +0.091 ns (register), +0.038 ns (register)
   * - Divider recurrence, slow and fast corners
     - +0.390 ns, +4.416 ns
     - +0.212 ns, +4.306 ns
   * - ``clk_core`` insertion (mean) and skew at the slow corner, all sinks
     - 2.923 ns, 0.333 ns over 4,737 sinks
     - 2.836 ns, 0.399 ns over 4,715 sinks
   * - Power on the workload
     - 38.854 mW
     - 38.583 mW
   * - Static IR drop, worst rail
     - 0.057% (0.68 mV, VDD)
     - 0.062% (0.74 mV, VDD), 158 feed points
   * - Decap cells, share of the free area, capacitance
     - 40,971, 80.4% of 600,697 um2, 1.33 nF, 6.9 times the switched capacitance
     - 20,194, 74.8% of 303,760 um2, 0.62 nF, 3.25 times
   * - Spares
     - 900 in 50 clusters (2.3%), plain flip-flops on ``clk_core``, 7 used
     - 774 in 43 clusters (2.0%), scan flip-flops, 8 on ``clk_fabric``, none used
   * - DRC, LVS, antenna
     - 0 markers, passed, 0 nets
     - 0 markers, passed, 0 nets

The die is 242 um narrower and the band 60 um shorter. Power fell by 0.7% and the mean insertion by 0.09 ns. Setup in
sign-off improved because the second ECO round sized every path under 0.12 ns with the kit's cells, which sign-off
reads as more than +0.3 ns. Skew rose from 0.333 to 0.399 ns. The earliest registers are in the backward
divider's gated tree (2.574 ns). The balancing left that tree's mean at 2.917 ns against its 2.980 ns target,
less than half of the 0.13 ns pad step, so it got no pad; on release 1.1 the same tree came within 0.029 ns. The latest sink is the history memory's read-data
register (2.974 ns). The decap share is lower because the rows along the macro pin edges and the reserve lines
take a larger part of a free area half as large.

By kind, in the functional mode, from ``scripts/revision_margin.py --compare`` on the record run's SPEF (the kit's
revision 0.1.4 against sign-off's platform copy 0.1.3; the shift mode and the typical corner are in the
report)::

    mode  corner  check kind              kit platform   offset
    func  slow    setup register       +0.091   +0.315   -0.224  same path
    func  slow    setup port budget    +0.154   +0.303   -0.149  same path
    func  slow    setup divider loop   +0.212   +0.453   -0.241  same path
    func  slow    setup divider        +0.328   +0.589   -0.261  same path
    func  slow    setup clock gate     +0.706   +0.844   -0.138  same path
    func  slow    setup macro read     +0.912   +0.938   -0.026  same path
    func  slow    setup macro input    +1.771   +1.953   -0.182  same path
    func  slow    setup crossing       +6.035   +6.049   -0.014  same path
    func  fast    hold  register       +0.038   +0.066   -0.028  other path
    func  fast    hold  divider        +0.039   +0.060   -0.021  same path
    func  fast    hold  port budget    +0.069   +0.084   -0.015  same path
    func  fast    hold  macro input    +0.083   +0.095   -0.012  other path
    func  fast    hold  divider loop   +0.167   +0.176   -0.009  other path
    func  fast    hold  clock gate     +0.526   +0.540   -0.014  same path
    func  fast    hold  macro read     +1.691   +1.707   -0.016  other path

.. figure:: ../doc/images/tusk_eq_compact_layout.png

   The routed derivative (2404 x 601 um), written by ``make compact-picture`` from the final GDS of the record
   run. The sample, history and stage memories along the north edge, the coefficient and tap memories along the
   south edge, decap cells (blue) in the west zone, east of the stage memory and in the strap channels.

Release runs
------------

A clone of d59ef37 with ``build`` linked to an empty folder ran ``make signoff`` (2 hours 12 minutes, exit status 0). Release 1.2's
synthesis came first, then the two chains side by side: release 1.1's flow, sign-off and own checks followed by
release 1.2's change, sign-off and own checks on CPUs 0 to 7, and the derivative's flow, sign-off and own checks on
CPUs 8 to 14. The derivative's final DEF is byte-equal to the record run's::

    SIGNOFF PASS tusk_eq: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS tusk_eq_compact: 31 passed; not applicable: frozen, levels, faults
    figures: ... power_mw=38.583 period_ns=7.14 setup_slack_ns=0.30311 hold_slack_ns=0.059726 ...
    | slow | clk_core | 4715 | 5 | 2.574 | 2.836 | 2.974 | 0.399 | 0.047 | 0.173 | 0.258 |
    decap share of the free area 0.748 (at least 0.500)
    revision margin: PASS
    join-spare: chain 7: 85 flops, spare_c07_sdff1 added as index 84
    check_views: pass
    gds_fingerprint: 9 of 34 layers differ, 0 of them outside the allowed list
    SIGNOFF PASS tusk_eq_eco: 32 passed; not applicable: levels, faults
    gds_fingerprint: pass, build/flow/final/tusk_eq.gds matches eco/base_fingerprint.txt on all 34 layers

The last line is the check of release 1.1's rebuilt GDS after both chains had ended; release 1.2's base check
had passed on it as well. Every own check passed on each of the three layouts (loop slack, floorplan, clock
report, four-state, scan shift, constraint check in both modes, decap report, kit-revision margin; the view check
and the rewiring self-test on release 1.2's and the view check and the chain-7 join on the derivative's).
``make signoff`` does not run release 1.1's view check, as in releases 1.1 and 1.2; ``make view-check`` ran on
the same build afterwards and passed in both modes. The derivative's ``record`` check compared the run with the
record run's rows and passed (18 of 18).

Beside it, once the derivative's views were built, ``signoff run signoff/tusk_eq_compact.toml --release --out
build/compact/signoff/release -j 6`` ran on the same build (37 minutes) and ended ``SIGNOFF PASS tusk_eq_compact:
31 passed; not applicable: frozen, levels, faults``, with the same figures.

Not checked
-----------

DRC density (left to the chip), the SRAMs' insides (black boxes to DRC and LVS), dynamic drop, and shift-mode
timing of the wires that a chain-7 join would add (left to that change's own sign-off). The global-placement
picture was not used: the picture script draws no cells from an unrouted database, so placement was judged from
the utilization, the worst path at ideal clocks and the global-route congestion table.
