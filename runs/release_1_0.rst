Release 1.0
===========

Release 1.0 is commit 31a3f57. Its layout was built from an empty build folder at commit 2585ecf, which adds
the port antenna diodes and the hand-off views to the signed-off 0f35b75; commit 31a3f57 adds only the
recorded figures and the layout picture, so nothing of the flow was rebuilt for it.

Port-diode layout
-----------------

The routing stage now puts an ``sg13g2_antennanp`` beside the first gate of every input port (104 diodes), so
that a long wire of the chip cannot charge a gate in the block beyond the kit's antenna ratio. A clean clone of
e2deb97 built it with ``make finish views`` in 27 minutes. ``signoff run --only
slack,electrical,antenna,rebuilt,clocks,sdc,constrained,routing`` on it passed, with setup +0.229 ns and hold
+0.025 ns, and the views that ``make views-update`` took from it were byte for byte those already committed.
The same layout came back in every later build (equal DEF).

First make signoff, record failed
---------------------------------

A clone of 2585ecf in a folder beside the project, with ``build`` linked to an empty folder, ran
``make signoff``. Every check passed but the record::

    FAIL  record       16 of 18 items passed, 0 s
            fail excepted_endpoints: 474, recorded as 470 (within 0.02)
            fail setup_slack_ns: 0.22895, recorded as 0.08013 (within 0.143)
    SIGNOFF FAIL tusk_eq (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

The diodes made the routing and the ECO come out differently. Setup gained 0.149 ns, more than the record's
2% of the period, and 4 more endpoints came under the constraints' exceptions. A ``--release`` run started in the
same chain failed the same way and nothing else. The fix was to renew the record:
``signoff run signoff/tusk_eq.toml --record`` on the same build ended ``SIGNOFF PASS tusk_eq: 30 passed``, and
its ``runs/signoff.csv`` was committed as 31a3f57 with the new layout picture.

Release runs
------------

The clone was then moved to 31a3f57, whose flow inputs are those of 2585ecf, and ran ``make signoff`` (the
whole sign-off on 7 cores, then the own checks) and, beside it, ``signoff run signoff/tusk_eq.toml --release``.

``make signoff`` took 36 minutes and ended with exit status 0. Its sign-off run::

    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_window_cycles=67061 ... power_mw=38.139 period_ns=7.14 setup_slack_ns=0.22895
    hold_slack_ns=0.024995 timed_endpoints=20009 exceptions=16 excepted_endpoints=474 ... die_aspect=4.0004
    SIGNOFF PASS tusk_eq: 31 passed; not applicable: frozen, levels, faults

Lock, rebuilt (the 7 committed views against the rebuilt ones) and record passed as well as every check of the
clean-checkout run. The own checks passed: divider loops +0.445, +0.456 and +0.785 ns at the slow corner and
+4.341 ns or more at the fast corner; the floorplan check (utilization 0.5325 at the start, 0.5960 placed);
``clk_core`` skew 0.334 ns slow and 0.141 ns fast over 4,637 sinks with the macro clock pins; the four-state
check on RTL and the final netlist; scan shift through all 8 chains (661 to 662 flops on ``clk_core``, 84 on
``clk_fabric``). ``make view-check`` on the same build passed at both corners in both modes, with every port of
the models within 0.067 ns of the block.

The release run, ``signoff run signoff/tusk_eq.toml --release`` on the same build, took 24 minutes and ended
with the same figures and ``SIGNOFF PASS tusk_eq: 31 passed; not applicable: frozen, levels, faults``.

Both runs note what they leave out: density is not checked by the DRC (left to the chip), the SRAMs are black
boxes to LVS and DRC, 41 of 15,363 compare points of the RTL check rest on 20,000 random cycles, and glitch
power is left out. Six mutants survive, within the bars (runs/bench_mutants.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean checkout of 0f35b75
     - Release 1.0
   * - Setup slack, hold slack
     - +0.080 ns, +0.012 ns
     - +0.229 ns, +0.025 ns
   * - Power, IR drop
     - 38.14 mW, 0.075%
     - 38.14 mW, 0.075%
   * - Placed cells, cell area
     - 44,398, 664,441 um2
     - 44,500, 665,018 um2
   * - Clock skew, port skew (sign-off)
     - 0.302 ns, 0.165 ns
     - 0.318 ns, 0.162 ns
   * - Wire length
     - 1,727,357 um
     - 1,728,281 um
   * - Antenna diodes at input ports
     - none
     - 104

Worst paths
-----------

Sign-off's reports of the release run give, per mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Path, limited by
     - Hold (ns)
     - Path, limited by
   * - func, slow
     - +0.229
     - ``cap_valid`` to ``u_capture.u_clock_gate.u_cell``, port budget into a clock gate
     - +0.134
     - ``u_coefficients.pending_data[41]`` to the coefficient memory, macro input
   * - func, typical
     - +1.566
     - ``tap_ready`` to ``u_tap_converter.buffer[95]``, port budget
     - +0.072
     - ``u_coefficients.pending_data[41]`` to the coefficient memory, macro input
   * - func, fast
     - +2.356
     - ``tap_ready`` to ``u_tap_converter.buffer[95]``, port budget
     - +0.025
     - ``u_capture.entry[0][42]`` to the sample memory, macro input
   * - shift, slow
     - +26.724
     - ``ahb_hready`` to ``u_ahb.ahb_hrdata[11]``, port budget
     - +0.134
     - as in func
   * - shift, fast
     - +28.608
     - ``ahb_hready`` to ``u_ahb.ahb_hrdata[11]``, port budget
     - +0.025
     - as in func

``scripts/worst_paths.tcl`` with the kit's cell Liberty (see Sign-off from a clean checkout for the offset)
reads the engine's phase decode into multiplier 1 at +0.001 ns, the tap-write ready at +0.076 ns (+0.051 ns
once the script reads the parasitics before the constraints, as it does since release 1.1), the macro
inputs at +0.343 ns, the divider loop at +0.445 ns and the macro reads at +0.961 ns at the slow corner, and
the sample memory's inputs at +0.014 ns hold at the fast corner. The margin is therefore thinnest on the
phase decode, which the next steps of that record address first.
