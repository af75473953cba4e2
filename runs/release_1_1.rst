Release 1.1
===========

Release 1.1 is commit e680d45. It adds decap cells, spare-cell clusters and timing margin on both revisions
of the cell library to the layout of release 1.0, and partial antenna areas to the abstract LEF. The RTL, the
testbench, the outline, the pins, the clocks and the port budgets are those of release 1.0.

Its layout was built by ``make finish views`` in a clone of bc49a8c with ``build`` linked to an empty folder.
The clone then moved to e096dff, which changes only the ECO stage, and ``make finish views`` reran the ECO
stage and what follows it. Commits a8c48b9 and e680d45 add only the rebuilt views, the generated tables, the
record and documents, so nothing of the flow was rebuilt for them. Every sign-off run below ran in that clone.

What changed
------------

Spare cells. Fifty clusters of 18 spares (inverters, buffers, NAND2, NOR2, AND-OR-invert, OR-AND-invert, 2:1
multiplexers and D flip-flops with reset) sit on a grid of about 150 um. Their sites are reserved as hard
placement blockages before global placement, and the cells are created on them at the end of the clock stage,
each input on its own ``sg13g2_tielo``. The flip-flops' clocks are not tied low as planned. A trial sign-off
run on a layout with tied clocks failed ``constrained``::

    fail registers: 100 registers are clocked in no mode: spare_c00_dff1/CLK, spare_c00_dff2/CLK, ...

and a ``set_case_analysis 0`` on those pins in the constraints did not change the verdict, so each spare
flip-flop now takes its clock from the nearest ``clk_core`` leaf with room under the fanout limit of 8.

Decap cells. ``sg13g2_decap_8`` and ``sg13g2_decap_4`` fill the gaps at the route stage after global routing
and antenna repair, LOCKED, clear of diodes, of four rows along each macro pin edge and of reserve lines every
30 um. Before each legalization the ECO deletes the decaps around new or resized cells and puts back every one
whose sites stayed free (12 deleted in the release build).

Margin. The capture clock gate's enable was driven by an ``sg13g2_nand3b_1`` 0.103 pF away: after routing its
edge took 1.41 ns and the path missed by 0.069 ns with the kit's cells. The clock stage now buffers every
clock-gate enable whose driver is more than 100 um from the gate (6 buffers), and repairs setup with a 0.1 ns
margin. The ECO repairs setup by sizing first, at a 0.08 ns margin, while every net still has its extracted
parasitics, and reads the parasitics before the constraints, whose port budgets take their reference registers
from the clock arrivals. Macro data inputs under 0.08 ns hold get an ``sg13g2_dlygate4sd1_1`` at the pin (38).
No RTL change was needed, so the mutant run is unchanged.

Runs
----

The first 1.1 layouts were built in the main build folder, and sign-off checked them with ``--only`` on copies
of their final files.

1. Spares and decap with the 1.0 margins: the ECO left -0.050 ns on the capture gate's enable (kit's cells, flow
   extraction). Buffering the enable inside the ECO did not show there, because the ECO judges new nets without
   parasitics.
2. Enable buffer in the ECO: ``--only`` run with setup +0.138 ns and hold +0.057 ns, DRC, LVS, routing,
   antenna, grid and slack passed with the decap cells. ``constrained`` failed on the tied spare clocks, and
   the netlist could not be read because each tie net carried its tie cell's name.
3. Enable buffers in the clock stage, ECO setup first: setup +0.269 ns, hold +0.051 ns; equiv, rtl, crossings,
   gatesim, power and ir passed. ``structure`` failed on 100 undriven spare clock pins, because the tie loop
   skipped the clock pins by their signal type. The kit-revision check passed (+0.112 ns setup, +0.024 ns hold).
4. Clean clone of bc49a8c (clocked spare flip-flops): a whole run with ``--record`` passed every check up to the
   DRC and was stopped there, because the kit-revision check on its parasitics read +0.018 ns hold on the sample
   memory's ``A_DIN[44]``, which already had a hold buffer. The ECO now uses a delay cell (e096dff).
5. Same clone after the ECO change, views committed as a8c48b9: ``make signoff SIGNOFF_FLAGS=--record`` ended
   ``SIGNOFF PASS tusk_eq: 30 passed; not applicable: frozen, levels, faults, record``, and every own check
   passed, in 39 minutes in all. Its ``runs/signoff.csv`` is in e680d45.

Release runs
------------

The clone was moved to e680d45 and ran ``make signoff SIGNOFF_CORES=7`` and, beside it,
``signoff run signoff/tusk_eq.toml --release --out build/signoff/release -j 7``.

The sign-off run of ``make signoff`` took 44 minutes beside the release run and ended::

    PASS  drc          3 of 3 items passed, 2248 s
    PASS  mutants      2 of 2 items passed, 2166 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_window_cycles=67061 ... cell_area_um2=6.9181e+05 wire_length_um=1.7721e+06 power_mw=38.85
    period_ns=7.14 setup_slack_ns=0.23289 hold_slack_ns=0.06288 timed_endpoints=20009 ...
    SIGNOFF PASS tusk_eq: 31 passed; not applicable: frozen, levels, faults

Lock (with the locked testbench), rebuilt (the 7 committed views) and record passed with the rest. The own
checks then passed, and ``make`` exited with status 0 after 46 minutes in all::

    loop_slack: pass            (divider loops +0.390, +0.435, +0.801 ns slow; +4.416 ns or more fast)
    check_floorplan: 2750 spare and tie cells in 50 clusters ... utilization 0.5325 at the start and 0.6120 now
    check_floorplan: pass
    | slow | clk_core | 4737 | 5 | 2.748 | 2.923 | 3.082 | 0.333 | ...
    xcheck: pass                (RTL and final netlist)
    scan-shift: pass            (4716 flops on 8 chains, 862 shift cycles at 40 ns)
    check: func constraints and supplies clean on 8_finish
    check: shift constraints and supplies clean on 8_finish
    decap share of the free area 0.804 (at least 0.500)
    decap / switched capacitance 6.92 (tt 6.92, ss 6.72, ff 7.13)
    revision margin: PASS       (worst +0.075 ns setup, +0.041 ns hold with the kit's cells)

The release run took 28 minutes and ended ``SIGNOFF PASS tusk_eq: 31 passed; not applicable: frozen, levels,
faults``, with the same figures; its DRC ran the main deck only (the kit's extra rules are left out of a release
run above 10,000 cells, which the make signoff run did run), and its static drop was 0.057% (0.68 mV) on VDD
and 0.047% on VSS. ``make view-check`` on the record run's build passed at both corners in both modes, with
every port of the models within 0.060 ns of the block.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (31a3f57)
     - Release 1.1 (e680d45)
   * - Setup slack, sign-off
     - +0.229 ns
     - +0.233 ns
   * - Hold slack, sign-off
     - +0.025 ns
     - +0.063 ns
   * - Setup slack, kit's cells on sign-off's SPEF
     - +0.001 ns
     - +0.075 ns
   * - Hold slack, kit's cells on sign-off's SPEF
     - +0.014 ns
     - +0.041 ns
   * - Power on the workload, typical corner
     - 38.14 mW
     - 38.85 mW
   * - Static IR drop, worst rail
     - 0.075%
     - 0.057% (0.68 mV, VDD)
   * - Placed cells without fill and decap, cell area
     - 44,500, 665,018 um2
     - 47,331, 691,807 um2
   * - Spare cells, their tie cells
     - none
     - 900 in 50 clusters, 1,850
   * - Decap cells, area, share of the free area
     - none
     - 40,971 (34,137 of 8 and 6,834 of 4 sites), 483,166 um2, 80.4% of 600,697 um2
   * - Decap capacitance, against the switched capacitance per cycle
     - none
     - 1,334 pF (typical models), 6.9 times 192.7 pF
   * - Wire length
     - 1,728,281 um
     - 1,772,100 um
   * - Utilization at the start, placed
     - 0.5325, 0.5960
     - 0.5325, 0.6120
   * - DRC, LVS
     - 0 markers, pass
     - 0 markers, pass
   * - ``clk_core`` skew over all sinks, slow corner
     - 0.334 ns
     - 0.333 ns (4,737 sinks with the spare flip-flops and the macro clock pins)
   * - Mutants
     - 26 of 30, 18 of 20
     - unchanged (same six survivors)

Worst slack per mode and corner, sign-off's Liberty (revision 0.1.3) and the kit's (0.1.4), both on sign-off's
parasitics, read by ``scripts/revision_margin.py --compare`` (release 1.0 on its release database, release 1.1
on the database of the record run):

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - 1.0 sign-off
     - 1.0 kit
     - 1.1 sign-off
     - 1.1 kit
   * - func, slow, setup
     - +0.229
     - +0.001
     - +0.233
     - +0.075
   * - func, typical, setup
     - +1.566
     - +1.418
     - +1.590
     - +1.475
   * - func, fast, setup
     - +2.356
     - +2.242
     - +2.384
     - +2.287
   * - func, slow, hold
     - +0.134
     - +0.105
     - +0.167
     - +0.149
   * - func, typical, hold
     - +0.072
     - +0.051
     - +0.099
     - +0.086
   * - func, fast, hold
     - +0.025
     - +0.014
     - +0.063
     - +0.041
   * - shift, slow, setup
     - +26.724
     - +26.605
     - +26.876
     - +26.769
   * - shift, fast, setup
     - +28.608
     - +28.542
     - +28.655
     - +28.591

Shift-mode hold equals the functional mode's. The worst path of each kind with the kit's cells in release 1.1
(functional mode):

.. list-table::
   :header-rows: 1

   * - Kind
     - Setup, slow (ns)
     - Path
     - Hold, fast (ns)
     - Path
   * - port budget
     - +0.075
     - ``tap_ready`` to ``u_tap_converter.buffer[25]``
     - +0.062
     - ``cap_valid`` to ``u_capture.accept_symbol[0]``
   * - register
     - +0.083
     - engine ``phase[2]`` to ``u_multiplier_0.stage1_row[13]``
     - +0.041
     - backward divider ``divisor_times3[24]`` to the scan input of ``u_cdc.core_reset_active``
   * - divider loop
     - +0.390
     - forward divider ``remainder[1]`` to ``remainder[0]``
     - +0.157
     - gamma divider ``remainder[21]`` to ``remainder[23]`` (scan input)
   * - divider
     - +0.493
     - forward divider ``remainder[1]`` to ``partial_quotient[0]``
     - +0.066
     - ``forward_out[0][10]`` to the gamma divider's ``partial_quotient[0]`` (scan input)
   * - macro read
     - +0.985
     - coefficient memory ``A_DOUT[20]`` to its read register
     - +1.672
     - coefficient memory ``A_DOUT[0]`` to its read register
   * - clock gate
     - +1.332
     - engine ``phase[0]`` to the forward divider's clock gate
     - +0.616
     - backward divider ``step[1]`` to its clock gate
   * - macro input
     - +1.475
     - engine ``phase[0]`` to the stage memory's ``A_DIN[50]``
     - +0.052
     - ``u_capture.entry[0][42]`` to the sample memory's ``A_DIN[42]``
   * - crossing
     - +6.031
     - ``u_cdc.status_hold[7]`` to ``u_cdc.status_data[7]``
     - 
     - 

The capture gate's enable, sign-off's worst path in release 1.0 (+0.229 ns), is no longer among the worst: the
clock gates' worst setup is +1.332 ns with the kit's cells.

Left open and not checked
-------------------------

- The plan asked for spare flip-flop clocks tied low. They are on ``clk_core`` leaves instead (see above), so a
  change that uses one must check which branch clocks it. The integration notes say so.
- The kit-revision margin rests on the flow reading the kit's Liberty; the tap-write ready path keeps +0.075 ns,
  the least of all kinds, and ``tap_ready`` stays unregistered (design review H-3).
- DRC density is not checked (left to the chip), the SRAMs are black boxes to DRC and LVS, 41 of 15,363 compare
  points of the RTL check rest on random cycles, and glitch power is left out, as in release 1.0.
- The decap capacitance is simulated at 1.2 V and 25 C only, and the droop figure of the specification ignores
  the grid's own capacitance. No dynamic drop analysis was run.
- The ECO still judges the nets it creates without parasitics; the delay cells at the macro inputs and the
  sign-off re-check cover it, not the stage itself.

Next steps (not run): move the tap converter's buffer-enable decode next to its registers, which limits the
``tap_ready`` path, before any margin is spent elsewhere; extract and re-time inside the ECO stage after its
first routing, so that the hold buffers at macro inputs are judged on real wires; put the spare table's
clock branch in ``scripts/spare_cells.py``.
