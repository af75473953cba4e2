Tusk-EQ design review
=====================

The plan was reviewed against the requirements before design work started, and again later from the plan
alone. Each row is a failing case that the review showed, with its severity, the fix or the reason for none,
and the test or run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Forward error, backward error, conversion factor and ladder error need 72 bits against a 64-bit stage
       word, and a fourth quotient per update gives 4 divisions on 3 dividers, about 43,700 cycles a window.
     - high
     - Two stage words per symbol. The update forms three reciprocals (conversion factor, forward and backward
       energy), reused one symbol later where the equations need the previous symbol, and every quotient is a
       product: 15 products and 3 reciprocals per update (specification, Stage update and Slot table).
     - Model test ``test_slot_table.py`` (issue counts per unit, slots, dependencies). Bench run ``workload``
       (``FIGURE window_cycles``).
   * - DR-2
     - Five input sequences need a five-channel lattice for an exact joint solution, and the plan had no
       source for the decisions.
     - high
     - The far-end training symbols enter on ``cap_decision`` and the local transmit symbols on ``cap_symbol``.
       The 32 stages form cascaded scalar sections (specification, Stage table).
     - Model test against the cascaded double-precision solution for every k, and against the joint batch
       solution (difference recorded, see R2-2).
   * - DR-3
     - An interlock that waits for completion gives about 17 cycles per stream update, 34,816 cycles before
       conversion.
     - medium
     - Updates issue on a fixed 8-cycle slot schedule with no interlock. The only loops are one-cycle
       accumulators (specification, Loops, pipeline depth and drain).
     - Model test ``test_slot_table.py``. Bench run ``workload``.
   * - DR-4
     - With private stage memories, ENGINES = 3 splits the pairs 2, 1 and 1 and still needs 32,768 cycles, with
       seven macros.
     - medium
     - Not built. The RTL serves ENGINES = 1 and 2, and the first synthesis set ENGINES = 1 (32,978 cells
       against 53,865 for two engines).
     - Run record Trial synthesis and engine count.
   * - DR-5
     - All pairs finish stage 31 together, so no conversion overlaps the engines, and a full step-up after the
       engines had no home for its working vectors.
     - medium
     - The sections are at most 16 stages long, so the whole step-up after the last sweep costs 2,112 products,
       about 1,100 cycles on two multipliers, with its vectors in 864 bits of registers (specification, Tap
       conversion). Order-by-order conversion during the sweeps is not needed.
     - Bench run ``workload`` (``FIGURE window_cycles`` and the derived ``FIGURE conversion_cycles``).
   * - DR-6
     - A two-phase toggle handshake replays or invents a command after a reset of one domain alone.
     - high
     - Four-phase handshakes whose idle state is the reset state of both sides, reset states passed both
       ways, and an ERROR response to START while the core is in reset.
     - Bench runs ``crossing`` and ``fabric_reset`` (each reset alone in each cycle of a command transfer).
   * - DR-7
     - After a core reset alone the fabric can keep showing busy, and a status word with an asynchronous reset
       can be captured with mixed bits.
     - high
     - The status word has no reset and changes only through its handshake. The core sends status after it
       leaves reset, and the fabric shows CORE_RESET meanwhile.
     - Bench run ``core_reset`` (core reset mid-window, STATUS polled until idle under a watchdog).
   * - DR-8
     - A release synchronizer on ``ahb_hresetn`` drops a transfer in the first cycle after reset.
     - high
     - ``ahb_hresetn`` resets the fabric flops directly and is timed as a synchronous input.
     - Bench run ``fabric_reset`` (write and read in the first cycle after ``ahb_hresetn`` rises).
   * - DR-9
     - A STATUS read in the cycle after START returns the state from before the command.
     - medium
     - START sets PENDING at once, and BUSY includes it until a status word with the command's sequence number
       returns.
     - Bench run ``status``.
   * - DR-10
     - Budget corrections: scan flops of 63.5 um2, the divider's clock-to-output and select buffering, hold
       repair on the macro inputs, chain 7 on ``clk_fabric``.
     - medium
     - Figures corrected in the plan. Chains are balanced within each clock.
     - Trial synthesis and placed timing in runs/, the loop-slack report, the floorplan and scan check in CI.
   * - R2-1
     - One symbol per pair served both as the received decision and as the crosstalk source, so one tap family
       trained towards the wrong sequence.
     - high
     - ``cap_decision`` added to the capture stream and stored in the capture memories' spare bits.
     - Model test with x0 = r0 + 0.25 t1, both taps near their true values.
   * - R2-2
     - Cascaded sections do not give the joint solution (x = d + 0.5c gives 0.8 and -0.4 instead of 1 and -0.5).
     - high
     - Open. A joint multichannel lattice does not fit the stage budget as planned and needs a new review of
       the architecture. The difference is stated in the specification.
     - Model test with a pass limit, marked as an expected failure, and listed as open.
   * - R2-3
     - A START dropped by a core reset left PENDING, and so BUSY, set for ever.
     - medium
     - PENDING clears when the fabric sees the core in reset, and the START is discarded.
     - Bench run ``core_reset``.
   * - R2-4
     - A fabric reset during a crossing cleared the command data while the core was sampling it.
     - high
     - The command hold register has no reset and changes only while the channel is idle, and the minimum
       ``ahb_hresetn`` length covers the handshake.
     - Bench run ``fabric_reset``.
   * - R2-5
     - After a core reset alone the core's copy of k could differ from CONFIG.
     - medium
     - k and the slot travel with every START, and the core uses only those values.
     - Bench run ``core_reset`` (a window after the core reset solves with the K in CONFIG).

Release 1.1
-----------

The plan for release 1.1 (decap cells, spare cells and margin on both cell-library revisions) was reviewed
before the flow was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H-1
     - Decap cells placed after the clock stage are deleted by the ECO stage's ``remove_fillers``, because the
       kit declares them CLASS CORE SPACER, and the finish stage refills with plain spacers. Dropping
       ``remove_fillers`` instead leaves the ECO's buffers no free sites.
     - high
     - Decap cells go in at the route stage after global routing and antenna repair, before detailed routing,
       and are LOCKED. Each ECO legalization deletes the decap cells around new or resized cells and puts back
       every one whose sites stayed free.
     - ``make decap-report`` (own checks of ``make signoff``) counts them by master on the final layout against
       half of the free area.
   * - H-2
     - Spare cells placed before global placement reach CI's placement run: a flop clock tied to 0 is an
       unclocked register, the floorplan check wants every flop to be a scan flop on a clock root, the clock
       stage moves every clock gate, and a dont_touch spare flop stops the tree builder.
     - high
     - Sites reserved before global placement, cells created after the clock stage, plain flops, no spare clock
       gate, one tie cell per input, the prefix ``spare_`` left out by name in the own checks, spares outside
       the chains. The flip-flops' clocks are not tied: sign-off counted the 100 tied clocks as unclocked
       registers in a trial, so each spare flip-flop takes the nearest ``clk_core`` leaf with room under the
       fanout limit.
     - CI's placement run and floorplan check, ``make final-constraints``, the floorplan check and the scan
       shift check on the final layout, and every sign-off check of the release run.
   * - H-3
     - A registered ``tap_ready`` either writes an accepted word twice or withdraws a stalled one.
     - high
     - ``tap_ready`` is not registered, and the RTL is unchanged.
     - The locked testbench's stall runs, in the release run's ``bench`` and ``gatesim``.
   * - H-4
     - The mutant score is 26 of 30 against a bar of 26, so one new survivor of an RTL change fails the release.
     - high
     - Layout fixes only. No RTL change was needed.
     - ``mutants`` in the release run and in CI, on the unchanged RTL.
   * - H-5
     - The offset between the two library revisions differs by path, so neither revision's figure predicts
       the other.
     - medium
     - Sign-off setup no worse than +0.229 ns and hold at least +0.03 ns; the kit's revision measured on
       sign-off's parasitics for each path kind, with bars of +0.05 ns setup and +0.02 ns hold.
     - ``make revision-margin`` (own checks of ``make signoff``), with a self-test.

Release 1.2
-----------

The plan for release 1.2 (narrow reads as a metal-only change of release 1.1's layout) was reviewed against
the released project and the sign-off command's rules for frozen designs, equivalence and ECOs before the
change was built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - With the RTL and testbench edited in place, synthesis reads the new slave and every stage becomes a new
       all-layer layout, nothing rebuilds release 1.1's base, the released testbench no longer matches and CI's
       placement run shares its stage stamps with the change.
     - high
     - Release 1.1's RTL, testbench, constraints, flow scripts and sign-off configuration stay as released.
       The RTL and testbench changes are patches in ``eco/``, applied to a copy under ``build/eco/src`` and
       synthesised in ``build/eco/synth``. The change has its own sign-off configuration and design file with
       the same limits and a frozen table.
     - Clean-checkout ``make signoff`` of the release commit, both configurations; ``lock`` in CI and in both
       sign-off runs.
   * - E-2
     - Destroying the changed nets' wires and running the detailed router moves neighbouring nets and clock
       wires too, so more masks change than the patch needs and clock arrivals move.
     - high
     - Only the patch's nets are routed, in a scratch session from the rewired DEF in which every other net is
       special wiring. The routed patch nets are spliced back into the DEF of the whole block.
     - ``eco/`` stage ``6_net_wiring`` (``scripts/net_wiring.py``, with a self-test), frozen ``clock_tree``
       and ``nets_rerouted``, and the per-layer fingerprints.
   * - E-3
     - An antenna violation cannot be listed, and the usual repair adds diodes, which are base-layer cells.
     - high
     - Antenna repair by routing only (layer jumpers in global routing). The finishing step of the change fails
       on any violation.
     - ``antenna`` and ``frozen`` in the change's sign-off run; the change's finishing step.
   * - E-4
     - A spare flip-flop's clock would move to another clock net, and it would be an unscanned register on a
       tied reset that the own checks leave out by name.
     - high
     - No flip-flop in release 1.2. The rewiring step refuses a flip-flop spare.
     - The patch file and frozen ``clock_tree`` in the change's sign-off run.
   * - E-5
     - The change's views differ from release 1.1's, the nearest-spare script would offer used spares, spares and
       tie nets are dont_touch, a tapped net must stay within the fanout limit of 8, the patch names base nets
       that must exist as it expects, and ``equiv`` fails on an undecided point.
     - medium
     - Views of the change committed under ``eco/views`` with rebuilt entries. The script reads connections
       and the cluster table marks used spares. The rewiring step checks each named net's driver and loads,
       clears dont_touch only on what it uses and holds the fanout limit. ``equiv`` was run on the rewired,
       unrouted database before any routing.
     - The change's sign-off run (``rebuilt``, ``electrical``, ``equiv``), the script's self-test, and the
       rewiring step's net checks.

Release 1.3
-----------

The plan for release 1.3 (the compact derivative ``tusk_eq_compact``) was reviewed against the released project
(Makefile, the change's make rules, flow settings, feed-point file, floorplan check, run records) and the sign-off
command's help, looking for cases where the derivative and the released levels, flow and checks collide.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - The released feed-point file was generated for a 2,646 um die, and 16 of its 176 points lie east of a
       2,404 um die. Regenerating it from the derivative's grid would drop release 1.1's eastern feeds.
     - high
     - The derivative's 158 feed points are generated from its own grid into
       ``signoff/tusk_eq_compact.power.toml``, with the same assumed chip straps. The released file is unchanged.
     - ``ir`` in the derivative's and in release 1.1's sign-off runs of the clean-checkout ``make signoff``.
   * - C-2
     - The base stage scripts write the final database, DEF, netlist and views by design name under the exported
       folders, so a derivative that changes only the build folder overwrites release 1.1's final database in a
       side-by-side run. Sign-off folders, own-check inputs and the integration tables collide the same way.
     - high
     - Every derivative rule sets its own build, final, views and sign-off folders under ``build/compact`` as
       target variables, and the derivative's pin and spare tables, layout picture and feed points have their
       own names. ``make signoff`` checks release 1.1's rebuilt GDS against its fingerprint after both chains.
     - The fingerprint check at the end of the clean-checkout ``make signoff``, release 1.2's base check, and
       release 1.1's and 1.2's sign-off in the same run.
   * - C-3
     - A utilization limit scaled from release 1.1 by the band height (0.72) is below what release 1.1's cells
       give on the floorplan check's measure (0.745), and the free area for decap roughly halves.
     - medium
     - The placement density (0.70) and the utilization limit (0.77) are derived from the placed cells, and the
       decap target is computed on the derivative's own free area.
     - The derivative's floorplan check and decap report in ``make signoff``.
   * - C-4
     - Without an early sign-off run in CI, an illegal macro, an unconnected supply or a constraint that matches
       nothing in the new floorplan would first show in ``make signoff``.
     - medium
     - CI runs the derivative's flow to global placement beside release 1.1's, with the constraint check in both
       modes, ``signoff run signoff/tusk_eq_compact.toml --early`` and the floorplan check. The bench is the
       change's, which CI already runs.
     - CI on every landing (``make ci-flows compact-early``).
   * - C-5
     - Plain spare flip-flops on ``clk_fabric`` leaves would let a later change add an unscanned fabric register
       with a tied reset, which full scan forbids and no check notices.
     - medium
     - Every spare flip-flop of the derivative is a scan flop, and the west-zone ones are on ``clk_fabric``
       leaves. The specification gives the change's steps (reset from the ``ahb_hresetn`` tree, end of chain
       7, one more line in the chain list). Release 1.2's rule stands for release 1.1's layout.
     - The floorplan check's spare count by clock and ``make compact-spare-join`` (the scan-shift check on a
       netlist with a spare joined to chain 7).
   * - C-6
     - A +0.03 ns hold target with no goal can drift within the record's tolerance, ID 0x5445_5132 on a second
       layout contradicts a "layout revision", and a die area with only a cap does not hold the outline.
     - low
     - Hold at least +0.03 ns is a locked goal. ID[7:0] is the revision of the block's function in the
       interface and integration notes. The die is held between 1,400,000 and 1,450,000 um2 at a 4:1 aspect,
       and the derivative's settings fix the derived outline.
     - The derivative's sign-off goals, the floorplan check, the interface document.

Release 1.4
-----------

The plan for release 1.4 (the low-power level ``tusk_eq_lp``) has five faults against the released clock stage,
the abstract and the routed database, each with its fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P-1
     - Gates were to be chosen from their enable slack at placement, with ideal clocks. A gate on a trunk tap
       sees the clock about 1.7 ns ahead of its flops, so a group enabled from ``tap_ready`` reads about
       +1.4 ns at placement and about -0.2 ns after the tree.
     - high
     - Bank gates are leaf loads of the local trees, so they see the clock with their flops' tree. Groups
       enabled from an input port through logic are never gated. The enable margin of every bank gate is read
       after the tree on both revisions of the cell Liberty (``scripts/gate_margin.py``). The groups left out are
       ``flow/tusk_eq_lp/ungated.txt`` and the synthesis' own rules.
     - The clock-gate kind of the level's kit-revision margin, sign-off ``slack``, the gate margin report.
   * - P-2
     - The released clock stage pads each gated tree at its root, so a small bank gate on a tap would need about
       12 pads, gating would pay only at low enable rates, and the pads would not fit the area.
     - high
     - Bank gates hang at the leaves with at most one buffer and no pads. Root pads stay for the six idle gates.
       A group is gated only where its flops' clock-pin energy on the blocked cycles of the workload exceeds its
       gate's and buffer's (``scripts/gating_rule.py``). The level has its own density and utilization limit.
     - The level's power by group in the record, ``make lp-gating-rule``, the floorplan check's utilization,
       the clock report.
   * - P-3
     - A check that fails on any difference between the level's LEF and release 1.1's fails on every run, since
       the per-pin antenna areas follow the routing.
     - high
     - ``scripts/lef_compare.py`` compares size, class, each pin by name with direction, use, layers and
       rectangles in any order, and the obstructions, and leaves the antenna statements out. The integration
       notes say that the chip reads the level's own antenna areas.
     - ``make lp-lef-compare`` (self-test with a moved pin) in the level's chain of ``make signoff``.
   * - P-4
     - A gate in the ``clk_fabric`` domain would be padded to ``clk_core``'s arrival and break the fabric
       domain's port skew and hold.
     - high
     - Only ``clk_core`` groups are gated; the synthesis leaves every ``clk_fabric`` group out by its clock.
     - The level's ``clocks`` and ``slack`` checks, the clock report, ``scripts/clock_gating.py --self-test``.
   * - P-5
     - Downsizing on the routed database raises antenna ratios, slews and loads, and sign-off's antenna check
       has no waiver.
     - medium
     - The power-recovery stage runs the antenna, slew, capacitance and fast-corner hold checks on both
       revisions of the cell Liberty on its own result and takes back each resize that breaks one.
     - The stage's report, sign-off ``antenna`` and ``electrical``.
