STATUS mend
===========

STATUS showed a new status word's fields one ``clk_fabric`` cycle before PENDING, BUSY and VALID followed it.
``tusk_eq_cdc`` loads ``status_data`` and raises ``status_update`` at the same edge, and ``tusk_eq_ahb`` cleared
``start_pending`` and set ``status_valid`` from ``status_update`` one edge later. A read in the cycle between
returned the answer to a START with PENDING and BUSY still 1 (0x0000_801B for 0x0000_8018), and the first word
after ``ahb_hresetn`` with VALID 0 (0x0000_1101 for 0x0000_9100). The slave now masks PENDING while
``status_update`` shows the answer to the pending START and takes ``status_update`` into VALID (commit 73f6904);
the registers change at the same edges as before. The other flags that follow a strobe (``command_valid``,
``status_send``, the sequencer's SEQ, REJECTED and state, the tap stream's ``tap_valid``) change at the same
edge as their data and were left as they are. Release 1.2's patch changes other lines and only its offsets
moved.

This record covers the runs of that change: the testbench, the low-power level laid out again, and the
derivative, which was laid out again and not taken. The development runs are in a clone of the repository
whose build folder started empty at 73f6904 and that was brought forward to each later commit; the level's
sign-off run is from a clean checkout with an empty build folder (Sign-off).

Testbench
---------

The status run now ends with a STATUS cycle test after a power-on reset (it cannot be a run of its own,
because sign-off takes twelve runs at most and release 1.2's design file has twelve). It reads STATUS with
zero-wait word reads in every ``clk_fabric`` cycle across the answer to a rejected START, across the first
status word after ``ahb_hresetn`` with slot 0 full, and through a START of a full slot to its last tap word;
each read must be the current word or the next one. On f0c0cd6's slave it fails in all three cases, on release
1.1's sources and on release 1.2's::

    BENCH FAIL at 506545.529 ns (status): rejected START, read 6: STATUS 0000801b, expected 00008003 or 00008018
    BENCH FAIL at 507485.529 ns (status): first status word after the fabric reset, read 6: STATUS 00001119, expected 00000001 or 00009118
    BENCH FAIL at 507945.529 ns (status): START of a full slot, read 5: STATUS 00009123, expected 0000911b or 00009121

With the mend the answer to a START moved 17 ``clk_core`` cycles earlier, and ``core_reset`` (seed 3) failed its
own set-up check, "capture not in progress at the reset": the random long tap stalls held ``tap_ready`` low for
128 of the 139 cycles between tap words 10 and 20, and a capture started at tap word 10 ended first. The design
was right and the old RTL passed. That step now starts its capture at tap word 20 and resets after the
capture's fourth word, and a new set-up check fails if the tap stream has ended. Seeds 1 to 8 pass on the mended
RTL and seed 3 on the old.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - bench, release 1.1's sources
     - 15 of 15 items
   * - bench, release 1.2's sources
     - 16 of 16 items
   * - coverage
     - lines 99.7% (778 of 780), branches 98.9% (364 of 368)
   * - mutants
     - 26 of 30 (bar 26), 19 of 20 in control logic (bar 14)

Low-power level
---------------

The level's flow stopped in its scan stage::

    Error: scan.tcl, 236 scan: chain 0 has no flop with a reset to end on

The new placement left no flop with a real reset among the 661 flops of ``clk_core``'s topmost stripe, and the
trade for one looks only at the stripes still to come. The stripe below the last now hands on its topmost single
reset flop when the rest holds none (d2bf5ff); the derivative's scan stage on its own placement writes a
byte-equal database with the new script. From there the level's flow ran as release 1.4's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (0accd9a)
     - Mended level
   * - synthesised cells
     - 35,765
     - 36,126
   * - placed cells
     - 43,413
     - 43,304
   * - bank gates and clones
     - 93 and 729
     - 93 and 721
   * - utilization after detailed placement
     - 0.5427
     - 0.5426
   * - global routing, Metal2 and Metal3 use
     - 52.56% and 43.37%, no overflow
     - 52.83% and 43.80%, no overflow
   * - second ECO round, setup on the kit's cells (estimate)
     - +0.125 ns
     - +0.119 ns
   * - divider loops, slow and fast
     - +0.424 and +4.382 ns
     - +0.178 and +4.283 ns
   * - bank-gate enables on the kit's cells, setup and hold
     - +0.131 ns
     - +0.410 and +0.199 ns
   * - sign-off setup and hold
     - +0.252 and +0.044 ns
     - +0.285 and +0.049 ns
   * - kit-revision margin, setup and hold
     - +0.112 and +0.023 ns
     - +0.113 and +0.027 ns
   * - power on the workload
     - 28.143 mW
     - 28.155 mW
   * - static drop on VDD
     - 0.051%
     - 0.055%
   * - ``clk_core`` skew and mean insertion, slow corner
     - 0.753 and 3.410 ns
     - 0.746 and 3.563 ns
   * - decap share of the free area
     - 81.8%
     - 81.6%

Derivative
----------

The derivative was laid out from the mended sources with its own flow and passed sign-off's timing with
sign-off's cell Liberty in every round below, but not the kit-revision margin (bar +0.05 ns setup):

.. list-table::
   :header-rows: 1

   * - Second ECO round
     - Estimate on the kit's cells
     - Kit-revision margin on sign-off's parasitics
   * - release 1.3's, with pin swaps
     - +0.069 ns
     - -0.041 ns (``phase[0]`` to the multiplier's ``stage1_row``), -0.034 ns (``tap_ready`` to ``fetch[7]``)
   * - sizing only (ef90084)
     - +0.097 ns
     - +0.096 ns on register paths, -0.039 ns (``tap_ready`` to ``fetch[7]``)
   * - a third round, sizing only, on the second round's routed result and its own extraction (not committed)
     - +0.123 ns
     - -0.058 ns (``tap_ready`` to ``fetch[6]``)

The ``tap_ready`` path runs through about fifteen gates of the tap converter's fetch counter in the derivative's
denser band. The third round upsized six cells and legalization moved them by up to 52.5 um, so its estimate on
the old wires was 0.18 ns optimistic. No further attempt was made in this run. The derivative therefore does not
carry the mend: ``compact/views`` keeps release 1.3's views, ``make signoff`` no longer builds it, and release 1.3
(d59ef37, also built at 0accd9a) stays its release. The sizing-only second round stays in its flow, since it
mends the register paths.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of 3b9c0e3 with its build folder linked to an
empty folder, pinned to CPUs 0 to 7 beside a CI run on CPUs 8 to 14. Every stage ran from nothing: both
syntheses, the level's flow from floorplan to views (route 1,312 s, second ECO round 647 s), the sign-off run and
the own checks; 2 h 44 min wall clock, ``make`` exit status 0::

    SIGNOFF PASS tusk_eq_lp: 30 passed; not applicable: frozen, levels, faults, record
    loop_slack: pass
    check_floorplan: pass
    revision margin: PASS
    93 groups, 0 under +0.12 ns setup or +0.02 ns hold at the enable
    decap share of the free area 0.816 (at least 0.500)
    lef_compare: PASS, no differences

The four-state runs on the RTL and the final netlist (XCHECK PASS), the scan shift through all eight chains, the
constraint and supply check in both modes, the power by group and the view check in both modes passed as well.
Sign-off's ``rebuilt`` check found the committed ``lp/views`` equal to the rebuilt views.

The run before it, at 75dff08 in the clone brought forward from 73f6904, reran only the sign-off and the own
checks on flow stages built at 73f6904 and d2bf5ff. The clean build reproduces that build: the synthesised
netlist, the routed and power-recovered databases, the final DEF and netlist are byte-equal, the final GDS
matches it on all 34 layers (``scripts/gds_fingerprint.py`` write on the earlier GDS, check on the new one), and
``--record`` wrote the same 16 figures to ``runs/signoff.csv`` (no difference in the file).

.. list-table::
   :header-rows: 1

   * - Figure
     - Brought forward (75dff08)
     - Clean checkout (3b9c0e3)
   * - sign-off setup and hold
     - +0.285 and +0.049 ns
     - +0.285 and +0.049 ns
   * - power on the workload
     - 28.155 mW
     - 28.155 mW
   * - divider loops, slow and fast
     - +0.178 and +4.283 ns
     - +0.178 and +4.283 ns
   * - kit-revision margin, setup and hold
     - +0.113 and +0.027 ns
     - +0.113 and +0.027 ns
   * - bank-gate enables on the kit's cells, setup and hold
     - +0.410 and +0.199 ns
     - +0.410 and +0.199 ns
   * - ``clk_core`` skew and mean insertion, slow corner
     - 0.746 and 3.563 ns
     - 0.746 and 3.563 ns
   * - decap share of the free area
     - 81.6%
     - 81.6%
   * - synthesised and placed cells, utilization
     - 36,126, 43,304, 0.601
     - 36,126, 43,304, 0.601
   * - window, bench cycles
     - 67,061
     - 67,061

The views, the spare table and the picture committed at 21c058f were written from the earlier build; after the
run, ``make lp-views-update`` in the clean checkout left no difference in the tree, and ``make lp-picture``
drew a byte-equal picture. CI (``.ci/run``
with an empty ``HOME``) passed on 3b9c0e3 in 3,700 s beside the sign-off run. Later commits change documents and
``runs/`` only.

Not done
--------

- The derivative, release 1.1's layout and release 1.2's metal-only change do not carry the mend (above).
- ID still reads 0x5445_5132, so firmware cannot tell the mended level from release 1.4's by ID.
- No ``--release`` run of the level.
- The clean-checkout run is at 3b9c0e3; the commit that records it changes only documents and ``runs/``, and
  ``make signoff`` was not run again on it.
