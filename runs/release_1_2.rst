Release 1.2
===========

Release 1.2 answers byte and even halfword reads on the AHB-Lite slave like word reads and sets ID[7:0] to
0x32. It is a metal-only change of release 1.1's layout: seven spare cells of cluster 27 are rewired and only
the patch's 32 nets are routed. Release 1.1's RTL, testbench, constraints, flow scripts and sign-off
configuration are those of e680d45, so ``make`` still rebuilds release 1.1's database, and the change lives in
``eco/`` with its own sign-off configuration ``signoff/tusk_eq_eco.toml``.

Base
----

A clone of e680d45 with ``build`` linked to an empty folder ran ``make signoff`` (80 minutes)::

    SIGNOFF PASS tusk_eq: 31 passed; not applicable: frozen, levels, faults
    setup_slack_ns 0.23289, hold_slack_ns 0.06288, power_mw 38.850, ir_drop_pct 0.0567

and every own check passed, as in release 1.1's record. Its final DEF is byte-equal to the one the development
build had, and its GDS matches the committed fingerprint of release 1.1 (``eco/base_fingerprint.txt``, written
by ``scripts/gds_fingerprint.py`` from the development build's GDS) on all 34 layers. The change's first stage
makes the same comparison on every build and stops on any difference. The fingerprint script's self-test moves
one shape by one database unit, at the top and inside a sub-cell, and both fail ``check``; on the 50 MB GDS a
copy with one Metal2 path moved by 1 dbu failed, naming ``10/0(Metal2.drawing)``.

Patch
-----

The patched RTL's synthesis was compared with release 1.1's final netlist by ``signoff run
signoff/tusk_eq_eco.toml --only equiv -D final=...``::

    FAIL  equiv  fail registers: 4 of 4719 registers' next states differ from the synthesised netlist:
          u_ahb.ahb_hrdata[0], u_ahb.ahb_hrdata[1], u_ahb.ahb_hreadyout, u_ahb.ahb_hresp

so the patch has to change exactly those four next-state functions. Release 1.1's netlist already holds the
word-access term, the old fault and a term for a read of ID, and each patch below was proved on the rewired,
unrouted database with the same ``--only equiv`` run (PASS, 6 of 6 items, 13 to 14 s) before it was routed.

Routing only the patch's nets took four attempts, each a scratch session in which every other net is special
wiring:

1. First patch (NAND2, NOR2, NAND2, OR-AND-invert and inverter on the buffered ``ahb_hsize[2:0]``,
   ``ahb_haddr[0]`` and ``ahb_hwrite``). The held wiring had no wire patches, because the wire iterator leaves
   the RECT patches of regular wiring out (74,774 of them). 16 minutes, 2 violations left.
2. Wire patches read from the DEF and held too: 2 minutes, 3 violations, all Metal2 spacing between a new
   off-grid access via on the pins of the input buffers of ``ahb_hsize[1]`` and ``ahb_hwrite`` and the held
   wiring next to them (``_36377_``, ``_36367_``).
3. Keeping the wiring of the nets that only gain a load, so that the router would add a branch: 573
   violations, stopped.
4. Second patch, with ``_36376_`` (``ahb_hsize[2]`` or not ``ahb_hsize[1]``) in place of the buffered
   ``ahb_hsize[1]``, and ``_29779_`` (low on a read transfer) in place of ``ahb_hwrite``, which it equals
   whenever a transfer is taken: 1 violation, at ``spare_c27_aoi211/B1`` beside the held
   ``u_cdc.status_hold[17]``. With ``spare_c27_aoi212`` in its place the patch routed with 0 violations in
   78 s, and no jumper was needed.

The patch (``eco/spare_patch.txt``) and its functions are in the specification (Release 1.2 metal-only change).

.. image:: ../doc/images/tusk_eq_release_1_2_patch.png
   :width: 600

The metal and via shapes that differ from release 1.1 between x = 0 and 110 um and y = 270 and 430 um
(``eco/patch_picture.py``): the slave's address decode and input buffers at the west edge, cluster 27 at the
upper right.

Stage
-----

``make eco`` on the rebuilt base::

    eco: 7 spares used, 4 inputs moved, 32 patch nets, 25 wires removed
    eco: 46569 nets held as special wiring, 1254744 shapes, 74774 wire patches
    eco: 0 router violations
    eco: 0 nets over the antenna rule
    nets compared outside the patch 46626, differences: component 0, pin 0, special net 0, net 0
    gds_fingerprint: 9 of 34 layers differ, 0 of them outside the allowed list

The 32 patch nets are the 10 base nets of the patch, the 7 new ``eco_*`` nets and the 15 tie nets whose spare
input was taken (each tie cell stays, alone on its net). ``scripts/net_wiring.py`` was seen to fail on a copy of
the base DEF with one coordinate of one net moved, and its self-test has 35 cases. The rewiring step refuses the
two faulty patches in ``tests/cases`` (a base net with a load it does not have, a flip-flop used as an
inverter), which ``make eco-own-checks`` runs each time.

.. list-table:: Masks, shapes in the flattened GDS
   :header-rows: 1

   * - Layer
     - Release 1.1
     - Release 1.2
   * - Metal1
     - 6,855,381
     - 6,855,373
   * - Via1
     - 2,744,021
     - 2,744,013
   * - Metal2
     - 3,327,558
     - 3,327,639
   * - Via2
     - 1,395,135
     - 1,395,174
   * - Metal3
     - 1,385,978
     - 1,386,097
   * - Via3
     - 779,902
     - 779,927
   * - Metal4
     - 162,905
     - 162,950
   * - Via4
     - 154,238
     - 154,240
   * - Metal5
     - 30,431
     - 30,434

The other 25 layers (Activ, GatPoly, Cont, the implants and wells, the pin and text purposes of every metal,
TopVia1, TopMetal1, the cell boundaries) have the same count and digest as release 1.1.

Runs
----

Record run in the development build: ``make eco-signoff-run SIGNOFF_FLAGS=--record`` (51 minutes; the DRC,
with the kit's extra rules, ended 46 minutes in)::

    PASS  frozen       8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  goals        10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS tusk_eq_eco: 31 passed; not applicable: levels, faults, record

with cells_added, cells_removed, cells_resized and cells_moved 0 and nets_rerouted 32. Its figures are the
``tusk_eq_eco`` rows of ``runs/signoff.csv`` (5d7d9b3). The mutant run catches 26 of 30 over all modules and 19
of 20 in control logic; the five survivors are release 1.1's (mutant 106 was proved equivalent this time), and
the four mutants drawn in the slave were caught by ``access_sizes``. The own checks on the change's layout then
passed: loop slack (divider loops +0.390 ns slow, +4.416 ns fast), floorplan and spares, clock report (clk_core
skew 0.333 ns slow over 4,737 sinks, as in release 1.1), four-state with the change's ID and narrow reads, scan
shift through 8 chains, constraint check, decap report (80.4%, 6.92 times), kit-revision margin, view check, and
the rewiring self-test.

Release runs. A clone of 5d7d9b3 with ``build`` linked to an empty folder ran ``make signoff`` (2 hours in
all). Release 1.1's part ended as in the base run above, then the change was built on the rebuilt base (its
final DEF and GDS fingerprint equal to the development build's) and signed off::

    PASS  drc          3 of 3 items passed, 2126 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=38.854 period_ns=7.14 setup_slack_ns=0.23288 hold_slack_ns=0.062879 ...
    SIGNOFF PASS tusk_eq_eco: 32 passed; not applicable: levels, faults

and the own checks on the change's layout passed, after which ``make`` exited with status 0::

    rewire self-test: wrong_loads refused ... flip_flop refused ...
    loop_slack: pass
    check_floorplan: pass
    | slow | clk_core | 4737 | 5 | 2.749 | 2.923 | 3.082 | 0.333 | 0.075 | 0.182 | 0.254 |
    xcheck: pass                (patched RTL and final netlist, with +narrow_reads +identifier=54455132)
    scan-shift: pass
    check: func constraints and supplies clean on 8_finish
    check: shift constraints and supplies clean on 8_finish
    decap share of the free area 0.804 (at least 0.500)
    decap / switched capacitance 6.92 (tt 6.92, ss 6.72, ff 7.13)
    revision margin: PASS
    check_views: pass           (functional and shift mode)

Beside it, once the change's views were built, ``signoff run signoff/tusk_eq_eco.toml --release --out
build/signoff/release_eco -j 6`` ran on the same build (40 minutes) and ended ``SIGNOFF PASS tusk_eq_eco: 32
passed; not applicable: levels, faults``. Its DRC ran the main deck only, as a release run above 10,000 cells
does; the ``make signoff`` run ran the extra rules too.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (e680d45)
     - Release 1.2
   * - Setup slack, sign-off
     - +0.23289 ns
     - +0.23288 ns
   * - Hold slack, sign-off
     - +0.06288 ns
     - +0.06288 ns
   * - Setup, hold on the kit's cells (0.1.4) on sign-off's SPEF, worst kind
     - +0.075 ns (``tap_ready``), +0.041 ns (register, fast)
     - +0.075 ns, +0.041 ns, the same paths
   * - Worst path through a patch spare, setup, slow corner (sign-off's cells, kit's cells)
     - none
     - +6.602 ns, +6.482 ns (``ahb_hready`` to ``ahb_hrdata[0]``)
   * - Worst path through a patch spare, hold, fast corner (sign-off's cells, kit's cells)
     - none
     - +0.306 ns, +0.282 ns (``ahb_haddr[2]`` to ``ahb_hrdata[1]``)
   * - Power on the workload
     - 38.850 mW
     - 38.854 mW
   * - Static IR drop, worst rail
     - 0.057% (0.68 mV, VDD)
     - 0.057% (0.68 mV, VDD)
   * - DRC, LVS, antenna
     - 0 markers, passed, 0 violations
     - 0 markers, passed, 0 violations
   * - Placed cells, cell area
     - 47,331, 691,807 um2
     - the same cells in the same places
   * - Wire length
     - 1,772,102 um
     - 1,773,439 um
   * - Spares used
     - none
     - 7 of 900, cluster 27

By kind, in the functional mode, from ``scripts/revision_margin.py --compare`` on the record run's SPEF (the
kit's revision 0.1.4 against sign-off's platform copy 0.1.3; the shift mode and the typical corner are in the
report). Against the same run on release 1.1's layout no kind moved by more than 0.001 ns, except the
port-budget setup of the shift mode, whose worst path now runs through the patch (+26.769 to +26.482 ns with
the kit's cells at the slow corner)::

    mode  corner  check kind              kit platform   offset
    func  slow    setup port budget    +0.075   +0.233   -0.158  same path
    func  slow    setup register       +0.083   +0.330   -0.247  other path
    func  slow    setup divider loop   +0.390   +0.633   -0.243  same path
    func  slow    setup divider        +0.493   +0.734   -0.241  same path
    func  slow    setup macro read     +0.985   +1.008   -0.023  same path
    func  slow    setup clock gate     +1.332   +1.484   -0.152  same path
    func  slow    setup macro input    +1.475   +1.750   -0.275  same path
    func  slow    setup crossing       +6.031   +6.045   -0.014  same path
    func  fast    hold  register       +0.041   +0.070   -0.029  same path
    func  fast    hold  macro input    +0.052   +0.063   -0.011  same path
    func  fast    hold  port budget    +0.062   +0.105   -0.043  other path
    func  fast    hold  divider        +0.066   +0.084   -0.018  same path
    func  fast    hold  divider loop   +0.157   +0.165   -0.008  same path
    func  fast    hold  clock gate     +0.616   +0.628   -0.012  same path
    func  fast    hold  macro read     +1.672   +1.688   -0.016  same path

The patch paths are the slave's input paths at a 10 ns input budget on a 20 ns clock, so they have several
nanoseconds to spare. ``eco/patch_timing.tcl`` gave the two rows above from sign-off's SPEF in one session per
corner and library revision.

Next metal-only change
----------------------

Cluster 27 has eleven spares left (one inverter, two buffers, two NAND2, two NOR2, one AND-OR-invert, one
OR-AND-invert and its two flip-flops); the other 49 clusters are whole, so every unit has at least 16 free gates
within about 150 um. ``scripts/spare_cells.py nearest`` offers only free spares. Three limits apply:

- Every spare flip-flop is clocked by ``clk_core``. The AHB-Lite slave and the fabric half of the crossing run
  on ``clk_fabric``, so a change there that needs a register cannot be built from spares; it is an all-layer
  revision. A ``clk_core`` register from a spare is unscanned and its reset must be wired in, which needs a
  review of its own.
- Pins of input buffers at the west edge and spare pins under other nets' wires may have no access point clear
  of the held wiring. A patch should take its inputs from gates a little inside the logic and try a second
  spare of the kind when one pin cannot be reached.
- A net that a patch taps is rerouted as a whole, so its old wiring changes too. Nets of the clock tree must
  never be tapped, or ``clock_tree`` in ``[frozen]`` fails.

Not checked
-----------

DRC density (left to the chip), the SRAMs' insides, dynamic drop, and the patch's glitches (the spares sit
between registers on one clock, so only setup and hold matter).
