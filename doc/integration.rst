Tusk-EQ integration notes
=========================

Tusk-EQ is delivered as one hard macro, ``tusk_eq``, of 2646.24 by 661.50 um, or as its compact derivative of
2404.32 by 601.02 um (section Compact derivative). It is placed between the receive front end, which abuts its
north edge, and the filter bank, which abuts its south edge. This document gives what
the chip's top level needs to place, connect, power and time it.

Views
-----

Three layouts exist. Release 1.1's views are in ``views/``. Release 1.2 is a metal-only change of release
1.1's layout, and its views are in ``eco/views/`` with the same file names. A chip that takes release 1.2 must
take all of its views, GDS and netlist together, because the patch changes the netlist and the Metal1 to Metal5
and Via1 to Via4 layers. The outline, pins, pin order, base layers, clock tree and port budgets are release
1.1's, so the placement, the pin connections, the supply connections and the clock balance at the top do not
change. What software sees changes in two places: byte and even halfword reads are answered OKAY with the whole
register on all lanes, and ID reads 0x5445_5132 in place of 0x5445_5131. ID[7:0] is the revision of the
block's function, so firmware can tell release 1.1's function from release 1.2's. Release 1.3's compact
derivative has release 1.2's function and ID, and its views are in ``compact/views/`` (section Compact
derivative).

The sources now carry the STATUS mend: STATUS shows a new status word's PENDING, BUSY and VALID in the same
``clk_fabric`` cycle as its fields. Only the low-power level is laid out from them, and ``lp/views`` holds the
mended level's views (section Low-power level). The views in ``views/``, ``eco/views/`` and ``compact/views/`` are
those of releases 1.1, 1.2 and 1.3, whose layouts commit 0accd9a builds, and they do not carry the mend. ID reads
0x5445_5132 on the mended level as on release 1.4's.

At commit 0accd9a the committed views are compared, at every whole sign-off run, with the ones that ``make views``
(release 1.1) and ``make eco-views`` (release 1.2) build from their final databases. The other views are rebuilt by
``make finish`` and ``make views``, or ``make eco`` and ``make eco-views``, and are not committed. The table
names release 1.1's files.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Abstract
     - ``views/tusk_eq.lef``
     - Pins on Metal2 and Metal3 with their antenna data, supply pins on TopMetal1, obstructions on Metal1 to
       TopMetal1
   * - Timing models
     - ``views/tusk_eq_func_slow.lib``, ``views/tusk_eq_func_fast.lib``
     - Functional mode at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners
   * - Timing models, scan shift
     - ``views/tusk_eq_shift_slow.lib``, ``views/tusk_eq_shift_fast.lib``
     - Shift mode (``scan_mode`` and ``scan_en`` at 1, both clocks at 40 ns), so that the top can time scan
       shift through the block
   * - Constraints
     - ``views/tusk_eq_func.sdc``, ``views/tusk_eq_shift.sdc``
     - The block's constraints of each mode, with every value resolved
   * - Layout
     - ``build/flow/final/tusk_eq.gds``
     - Cells and SRAM macros of the IHP SG13G2 kit
   * - Netlist
     - ``build/flow/final/tusk_eq.v`` (copied to ``build/flow/views``)
     - Final netlist with the scan chains, the clock tree, the port diodes and the spare cells, fill and decap
       cells left out
   * - Parasitics
     - ``build/flow/views/tusk_eq_slow.spef``, ``build/flow/views/tusk_eq_fast.spef``
     - Extracted with the kit's rules, capacitance scaled by 1.12 (slow) and 0.88 (fast)

Each timing model is written in a session with only its corner loaded, because with both corners loaded the
fast model takes the slow clock-to-output delays. The models are written without the port drivers of the
block's constraints, so the top's own drivers are counted once. The writer leaves out the derates, so the
setup and hold arcs of every input are raised by the margin that the 5% derates cost inside the block (up to
0.27 ns for setup and 0.18 ns for hold at the slow corner). The top must therefore derate the model's
clock-to-output arcs as cell delays and must apply no ``-cell_check`` derate to ``tusk_eq``.

The constraint files are written by OpenSTA from the block's own constraints. Each port budget counts from the
clock arrival at one named register, the one nearest the mean arrival at both corners, so the files are read
against the final netlist and name no file outside it.

The views are read back by ``make view-check``. A wrapper netlist instantiates the abstract and the model, and
drives and loads every port as the block's constraints do. Every port's slack through the model must lie within
0.075 ns of the block's (final netlist, extracted parasitics, the hand-off constraints), inputs with the derates
and outputs without. The hand-off constraints must read with no warning. On the release 1.1 layout (record run
of a8c48b9, run record Release 1.1) it gave the following.

.. list-table:: Worst port slacks in the functional mode (ns)
   :header-rows: 1

   * - Corner
     - Path
     - Model in the wrapper
     - Block
   * - slow
     - input setup
     - 0.067
     - 0.078
   * - slow
     - input hold
     - 0.387
     - 0.348
   * - slow
     - output setup
     - 2.793
     - 2.739
   * - slow
     - output hold
     - 0.437
     - 0.419
   * - fast
     - input setup
     - 2.293
     - 2.295
   * - fast
     - input hold
     - 0.083
     - 0.071
   * - fast
     - output setup
     - 3.388
     - 3.373
   * - fast
     - output hold
     - 0.161
     - 0.137

The largest difference at a single port was 0.060 ns at the slow corner and 0.037 ns at the fast corner. Most
of it comes from the clock pins, which the wrapper drives as a lumped load and the block through its extracted
clock net. At the worst input the model's hold slack reads 0.039 ns (slow) and 0.012 ns (fast) more than the
block's, and at single inputs up to 0.051 ns (slow) and 0.013 ns (fast), so a top that closes hold at the
block's inputs with less margin than that must time them flat.

Pins
----

The capture stream enters on the north edge just east of the block's west zone. The tap-write stream leaves on
the south edge at the east end. AHB-Lite, both clocks, both resets and the scan ports are on the west edge, with
``clk_core`` at mid height. Nothing is placed on the east edge. Signal pins are 0.20 um wide and 0.72 um deep,
on Metal2 across the north and south edges and on Metal3 across the west edge. Positions are the pin centres
from the block's lower left corner.

.. include:: integration_pins.rst

The table is written by ``scripts/pin_table.py`` from the committed abstract.

Every input that reaches a gate has an ``sg13g2_antennanp`` diode beside that gate, because one port buffer's
gate tolerates only 109 to 181 um of minimum-width wire under the kit's area ratio of 200. The abstract gives
each such pin its gate area (ANTENNAGATEAREA) and the diode's 2.0154 um2 (ANTENNADIFFAREA), and each output the
diffusion of its driver. The 36 AHB-Lite inputs that the block does not read connect to nothing inside and
carry no antenna data, and the nine outputs tied to a constant carry the diffusion of their tie cell. Every
pin with a cell behind it also carries the metal and cut areas of its net inside the block, layer by layer, as
ANTENNAPARTIALMETALAREA and ANTENNAPARTIALCUTAREA, so that the top can check the block's wire on that pin
together with its own. The block's wire from a pin to its gates is 29 um long on average and 218 um at most
(``scan_en``). The metal area takes in the wire segments, the router's minimum-area patches, the via pads and
the pin shape. Because each shape is summed on its own, metal where two of them overlap is counted twice, which
makes the figures slightly high and errs on the safe side.

.. list-table:: Antenna data of some pins
   :header-rows: 1

   * - Pin
     - First gate
     - Gate area (um2)
     - Diffusion area (um2)
     - Metal2 length without the diode (um)
   * - ``cap_sample[0]``
     - sg13g2_dlygate4sd3_1
     - 0.1092
     - 2.0154
     - 109
   * - ``cap_valid``
     - sg13g2_buf_1
     - 0.1807
     - 2.0154
     - 181
   * - ``scan_en``
     - sg13g2_buf_1 and sg13g2_buf_8
     - 0.9061
     - 2.0154
     - 906
   * - ``clk_core``
     - sg13g2_buf_16
     - 1.4508
     - 2.0154
     - 1451
   * - ``tap_data[0]``
     - (output, sg13g2_buf_1 driver)
     - 
     - 0.7086
     - 
   * - ``ahb_hrdata[24]``
     - (output, sg13g2_tielo)
     - 
     - 0.2992
     - 

Placement and layers
--------------------

The abstract obstructs Metal1 to TopMetal1 from the block's origin to x = 2638.08 um over its full height, and
leaves TopMetal2 free, which belongs to the chip. The chip's TopMetal2 straps over the block must keep 5 um
between lines wider than 5 um that run side by side for over 50 um (the kit's TM2.bR). The top router reaches
the pins from outside the block, so the top should keep its cells 10 um from the north, south and west edges
with a halo on the instance, the same halo that the block keeps around its own SRAM macros. The block is
placed R0, so that the capture pins face the front end and the tap-write pins the filter bank.

Power
-----

``VDD`` and ``VSS`` are the block's TopMetal1 vertical straps, 6 um wide, one of each net every 60 um, which
run the full height of the core. The chip feeds the block where its TopMetal2 straps cross these TopMetal1
straps.

The static drop analysis of sign-off assumes east-west TopMetal2 straps of the chip, VDD and VSS alternating
every 150 um, the first VDD strap 100 um above the block's south edge, and a feed point at every crossing with a
TopMetal1 strap of the same net (88 for each net). ``scripts/power_sources.tcl`` writes these points into the
sign-off configuration. With them the block drops 0.057% (0.68 mV) at most on either rail (release 1.1 release run).
Decap cells cover 80% of the free core area and hold about 1.3 nF between the rails, about seven times the
workload's switched capacitance per cycle (specification, Decoupling capacitance). Drops of the two levels add,
so the 3% per rail is shared out. The block takes 0.5% (6 mV at 1.2 V), over eight
times its measured drop, to cover a chip grid coarser than the one assumed. The chip's grid must hold its own
drop at the feed points to 2.5%.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift mode
   * - ``clk_core``
     - 7.14 ns
     - 40 ns
   * - ``clk_fabric``
     - 20 ns, asynchronous to ``clk_core``
     - 40 ns

The port budgets count from the mean clock arrival at the block's registers, so the top's registers on the
capture, tap-write and AHB-Lite interfaces should be balanced to that mean. The insertion delays below were
measured on the release 1.1 layout (record run of a8c48b9). The clock report runs the block's constraints with their 5% derates
and an ``sg13g2_buf_2`` at the clock port, while the models give the nominal delay from the clock pin.

.. list-table:: Clock insertion delay (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Clock report, earliest
     - Mean
     - Latest
     - Model, earliest
     - Latest
   * - ``clk_core``
     - slow
     - 2.748
     - 2.923
     - 3.082
     - 2.473
     - 2.828
   * - ``clk_core``
     - fast
     - 1.182
     - 1.261
     - 1.336
     - 1.061
     - 1.233
   * - ``clk_fabric``
     - slow
     - 0.545
     - 0.555
     - 0.563
     - 0.376
     - 0.407
   * - ``clk_fabric``
     - fast
     - 0.220
     - 0.226
     - 0.230
     - 0.161
     - 0.178

Port budgets at the slow corner are 2.9 ns for the capture stream (inputs and ``cap_ready``), 3.2 ns for the
tap-write stream (outputs and ``tap_ready``) and 10 ns for AHB-Lite, with minimum delays of 0 ns. Inputs are
assumed driven by ``sg13g2_buf_2``, and outputs load 10 fF on the abutting interfaces and 20 fF on AHB-Lite.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Assertion
     - Release
     - Minimum low time
   * - ``rst_core_n``
     - ``clk_core``
     - asynchronous
     - synchronized inside, two ``clk_core`` edges after the port rises
     - 80 ns
   * - ``ahb_hresetn``
     - ``clk_fabric``
     - synchronous, as AHB-Lite requires
     - synchronous to ``clk_fabric``, timed as an AHB-Lite input
     - 3 ``clk_fabric`` periods

Either reset may be asserted alone, and the two need no order. The interface document gives what each does
alone. The first capture transfer after ``rst_core_n`` rises is taken when ``cap_ready`` is 1, which is the
second ``clk_core`` cycle after the internal release at the latest. The first AHB-Lite transfer after
``ahb_hresetn`` rises is served. In shift mode ``scan_mode`` bypasses the core reset synchronizer, so
``rst_core_n`` drives the core registers directly and must be held steady around every shift edge. The
models carry ``rst_core_n`` with nominal arcs, because the block bounds it by one ``clk_core`` period that
ignores clock latency, and the top must give it the same bound.

Test
----

``scan_mode`` = 1 and ``scan_en`` = 1 select shift mode, in which every clock gate is open and the core reset
synchronizer is bypassed. Both inputs are 0 in functional mode. The chains were stitched in placement order.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Clock
     - Flops
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``clk_core``
     - 661
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``clk_core``
     - 661
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``clk_core``
     - 662
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``clk_core``
     - 662
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``clk_core``
     - 662
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``clk_core``
     - 662
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``clk_core``
     - 662
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``clk_fabric``
     - 84

The tester and the chip's test access take a quarter of the 40 ns shift period on each side of the block.

Spare cells
-----------

Spare cells are placed in clusters over the logic band, so that a later metal-only change can find gates and
flip-flops close to the logic it repairs. A cluster contains spares of the eight kinds below and one tie cell
(``sg13g2_tielo``) for every spare input. Spares are named ``spare_c<NN>_<kind><n>`` and
their tie cells ``spare_c<NN>_tie<n>``, where NN is the two-digit cluster number counted from 00. All of them are
FIXED in the final layout.

.. list-table::
   :header-rows: 1

   * - Kind
     - Master
     - Function
     - Tied inputs
     - Open outputs
   * - inv
     - ``sg13g2_inv_2``
     - inverter
     - A
     - Y
   * - buf
     - ``sg13g2_buf_2``
     - buffer
     - A
     - X
   * - nand2
     - ``sg13g2_nand2_1``
     - 2-input NAND
     - A, B
     - Y
   * - nor2
     - ``sg13g2_nor2_1``
     - 2-input NOR
     - A, B
     - Y
   * - aoi21
     - ``sg13g2_a21oi_1``
     - AND-OR-invert
     - A1, A2, B1
     - Y
   * - oai21
     - ``sg13g2_o21ai_1``
     - OR-AND-invert
     - A1, A2, B1
     - Y
   * - mux2
     - ``sg13g2_mux2_1``
     - 2:1 multiplexer
     - A0, A1, S
     - X
   * - dff
     - ``sg13g2_dfrbp_1``
     - D flip-flop with active-low asynchronous reset
     - D, RESET_B (low)
     - Q, Q_N

Each input has a tie cell of its own, because a tied net that may not be buffered must stay under the kit's
fanout limit of 8, and because a change can then take one input over without disturbing any other spare. The
flip-flops are the exception: their clock pins hang on the nearest leaf of the ``clk_core`` tree that stays
within the fanout limit, because a metal-only change cannot add a balanced clock branch, and because sign-off
counts a register with a tied clock as unclocked. Their data input is tied low and their reset held asserted
(``RESET_B`` low), so a spare flip-flop never changes state. Outputs are left open. A change that uses a spare
flip-flop connects its data input and its reset, and must check which branch of the tree (free-running or
gated) clocks it.

The spares are part of the final netlist and of LVS. They are outside the scan chains. On ``tusk_eq`` the
spare flip-flops are plain flops and are not counted in the chain lengths above, so logic built from spares is not covered by
scan. Because every spare data input is a constant, no spare is on a timed path.

Release 1.2 uses seven spares of cluster 27 (see the specification's section on the metal-only change). The
nearest-spare script reads the DEF's connections as well as its components. A spare is used when one of its
inputs is on a net that no spare tie cell drives, or its output is on a net; a spare flip-flop's clock does not
count, since every spare flip-flop's clock is on a clock leaf from the start. A spare input on no net is an
error.

The nearest free spares of each kind to a point of the block are listed by ``scripts/spare_cells.py``. The point is
given in um from the block's lower left corner, as in the pin table, and the script reads the final DEF, for
example::

   python3 scripts/spare_cells.py nearest --def build/flow/final/tusk_eq.def --x 1320 --y 330 --count 3

For every kind it prints the nearest free spares (two unless ``--count`` is given) with instance name, master,
cell centre and Manhattan distance, and says how many used spares it skipped. ``spare_cells.py used`` lists every
used spare with the nets on its pins. The kind is taken from the master, not from the name. The script stops
with exit status 1 on a point outside the die, on a layout without spares or without any spare of one kind,
on a COMPONENTS or NETS entry that it cannot read, on a spare input on no net, and on a spare whose master is
not one of those above or does not match its name.

The clusters of release 1.2's final layout are listed below with the centre and bounding box of their cell
outlines, the number of spares of each kind with the used ones, and the number of tie cells.

.. include:: integration_spares.rst

The table is written by ``scripts/spare_cells.py table`` from the final DEF.

Cell-library revisions
----------------------

The flow, the views and the view check read the kit's cell Liberty (revision 0.1.4), while sign-off reads the
copy in OpenROAD-flow-scripts' platform (revision 0.1.3). The kit's cells read less slack on every kind of path,
by an amount that depends on the kind, so the views are the more pessimistic. ``make revision-margin`` holds the
release layout with the kit's cells on sign-off's parasitics to +0.05 ns setup and +0.02 ns hold for every kind
of path, in both modes at every corner. On release 1.1 the worst figures are +0.075 ns setup (``tap_ready`` into
the tap converter, slow corner) and +0.041 ns hold (fast corner), against sign-off's +0.233 ns and +0.063 ns.

The offsets below were measured by ``scripts/revision_margin.py --compare`` on the release 1.1 database and its
sign-off SPEF (record run of a8c48b9). Each is the worst slack of one kind of path with the kit's cells minus
that with the platform's, in the functional mode. The shift mode gives the same figures apart from its port
budgets, which are the AHB-Lite paths there. The worst path of a kind is not always the same path under both
revisions (setup of registers, for example), so such a figure is not the offset of one path.

.. list-table:: Kit's revision minus platform's, worst slack by kind (ns)
   :header-rows: 1

   * - Kind
     - Setup, slow
     - Setup, typical
     - Setup, fast
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - register
     - -0.247
     - -0.208
     - -0.178
     - -0.049
     - -0.037
     - -0.029
   * - port budget
     - -0.158
     - -0.115
     - -0.097
     - -0.028
     - -0.026
     - -0.043
   * - macro input
     - -0.275
     - -0.199
     - -0.149
     - -0.018
     - -0.013
     - -0.011
   * - macro read
     - -0.023
     - -0.016
     - -0.012
     - -0.024
     - -0.018
     - -0.016
   * - divider loop
     - -0.243
     - -0.177
     - -0.131
     - -0.014
     - -0.010
     - -0.008
   * - divider
     - -0.241
     - -0.184
     - -0.145
     - -0.039
     - -0.028
     - -0.018
   * - clock gate
     - -0.152
     - -0.116
     - -0.095
     - -0.024
     - -0.018
     - -0.012
   * - crossing
     - -0.014
     - -0.009
     - -0.007
     - -
     - -
     - -

Compact derivative
------------------

Release 1.3 adds a second layout of release 1.2's function, ``tusk_eq_compact``, of 2404.32 by 601.02 um, for a
chip that reserves a shorter strip between the front end and the filter bank. The cell name is ``tusk_eq`` in
both layouts, so a chip holds one of them. Function, registers, port budgets, clocks, resets, test ports and
ID (0x5445_5132) are release 1.2's. ID[7:0] is the revision of the block's function and reads the same on both
layouts, so the chip's own ID register must tell them apart.

The derivative's views are in ``compact/views/`` with the same file names as release 1.1's, and the rest in
``build/compact/final`` and ``build/compact/views``, built by ``make compact`` and compared with the committed
ones at every whole sign-off run of ``signoff/tusk_eq_compact.toml``. ``make compact-view-check`` reads them
back at the port budgets as for ``tusk_eq``.

The pins are release 1.1's, on the same edges and in the same order along each edge. The capture pins keep their
x positions. The tap-write pins keep their distance from the east edge, so they lie 241.92 um further west than
on ``tusk_eq``. The west pins follow one another every 2.10 um with ``clk_core`` at mid height (y = 300.30 um).

.. include:: integration_pins_compact.rst

The abstract obstructs Metal1 to TopMetal1 over the whole block and leaves TopMetal2 free, as for ``tusk_eq``,
and the same 10 um halo applies. ``VDD`` and ``VSS`` are TopMetal1 straps at the same 60 um pitch. The static drop
analysis assumes the same chip straps as for ``tusk_eq`` (TopMetal2, VDD and VSS alternating every 150 um, the
first VDD strap 100 um above the south edge), which cross the derivative's straps at 158 feed points, 78 on VDD
and 80 on VSS (``signoff/tusk_eq_compact.power.toml``, written by ``make compact-power-sources``).

With these feeds the derivative drops 0.062% (0.74 mV) at most on VDD and 0.050% on VSS, so the share of the
3% that the block takes is the same as for ``tusk_eq``. Decap cells cover 74.8% of its free core area and hold
about 0.62 nF, 3.25 times the workload's switched capacitance per cycle. The clock tree has ``tusk_eq``'s scheme;
the project's clock report gives 2.836 ns mean insertion and 0.399 ns skew over the 4,715 ``clk_core`` sinks
(macro clock pins and spare flip-flops included) at the slow corner, against 2.923 ns and 0.333 ns on release
1.2's layout. In sign-off the derivative has +0.303 ns setup and +0.060 ns hold. With the kit's cell Liberty on
sign-off's parasitics every kind of path keeps at least +0.091 ns setup and +0.038 ns hold, in both modes at
every corner (record run of the derivative, run record Release 1.3).

The derivative's spare flip-flops are scan flops (``sg13g2_sdfrbpq_1``). Those of the four west-zone clusters
are clocked by ``clk_fabric`` leaves and the others by ``clk_core`` leaves, so a metal-only change of the
slave can add a fabric register that joins chain 7 (specification, Release 1.3 compact derivative). The
nearest-spare script lists scan flops separately for each clock. The derivative's clusters:

.. include:: integration_spares_compact.rst

Low-power level
---------------

Release 1.4 adds a fourth layout of release 1.2's function, ``tusk_eq_lp``, which draws less power and drops into
release 1.1's slot: the same outline (2646.24 by 661.50 um), the same pins on the same rectangles and layers, the
same obstructions and the same TopMetal1 supply straps. ``scripts/lef_compare.py`` holds its abstract to
``views/tusk_eq.lef`` in everything but the per-pin antenna areas (``make lp-lef-compare``). The antenna areas
follow the routing inside the block, so the chip must read them from the level's own LEF in ``lp/views``.
Function, registers, port budgets, clocks, resets, test ports and ID (0x5445_5132) are release 1.2's with the
STATUS mend, so the chip's own ID register must tell the layouts apart, as for the compact derivative.

The level's views are in ``lp/views/`` with the same file names as release 1.1's, and the rest in
``build/lp/final`` and ``build/lp/views``, built by ``make lp`` and compared with the committed ones at every whole
sign-off run of ``signoff/tusk_eq_lp.toml``. ``make lp-view-check`` reads them back at the port budgets as for
``tusk_eq``. The static drop analysis uses release 1.1's feed points (``signoff/tusk_eq.power.toml``), since the
grid is the same.

In the sign-off run of the mended level (run record STATUS mend) the level draws 28.15 mW on the workload
(release 1.2: 38.85 mW), drops 0.055% on VDD, has +0.285 ns setup and +0.049 ns hold in sign-off, and keeps
+0.113 ns setup and +0.027 ns hold for every kind of path with the kit's cell Liberty on sign-off's parasitics.
Decap cells cover 81.6% of its free core area and hold about 1.40 nF. Its ``clk_core`` tree has 3.563 ns mean
insertion and 0.746 ns skew at the slow corner, because the flops behind a bank gate arrive one gate and one
buffer after the leaves; a top that balances its own clock against the block must allow for the views' latency
as for ``tusk_eq``. Release 1.4, whose views are those of commit 0accd9a, had 28.14 mW, +0.252 ns setup and
+0.044 ns hold (run record Release 1.4).

The pins are those of the table for ``tusk_eq`` above, on the same rectangles. The level's spare clusters hold a
spare clock gate each, in front of the cluster's two scan flip-flops (specification, Release 1.4 low-power level):

.. include:: integration_spares_lp.rst

Known misses
------------

.. list-table::
   :header-rows: 1

   * - Miss
     - Figure
   * - The cascaded lattice sections are not the joint least-squares solution of a pair's five input sequences
     - taps up to 0.184 from the joint solution at k = 5 (limit 3 standard errors, reached 20.8)
   * - The later sections' crosstalk taps come out shrunk
     - -0.026 to -0.040 against -0.125 for x0 = r0 + 0.25 t1 (limit 0.03)
   * - The model's input hold slack reads more than the block's
     - up to 0.051 ns (slow) and 0.013 ns (fast) at a single input
   * - Output ports are compared with the block without derates only. With the top's 5% derate the model reads
       up to 0.054 ns more setup slack at the slow corner than the block
     - 2.793 against 2.739 ns
   * - ``rst_core_n`` is left out of the view check, and its arcs are nominal
     - 
