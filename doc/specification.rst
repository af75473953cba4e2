Tusk-EQ specification
=====================

Tusk-EQ is the training equalizer of a four-pair industrial gigabit Ethernet PHY. During link training it
captures one 64-symbol window of all four pairs and solves, for each pair, the taps of its feedforward
equalizer, its decision-feedback equalizer and its three near-end crosstalk cancellers, so that the adaptive
filters start close to their final values. The solver is a least-squares lattice in a-posteriori form, run one
stage at a time across the window, 32 stages per pair. The block is one flat IHP SG13G2 macro, ``tusk_eq``, at
140 MHz, with five SRAM macros. What is seen at its ports and registers is given in the interface document.

RTL freeze
----------

The RTL is frozen at commit d94272f, after the first whole sign-off run. Later RTL changes need a reason from a
report, a review or a failing test, and are recorded with it.

Engine count
------------

The plan allowed one to three engines and set their number after the first synthesis to the value whose cell
count, buffers and ties aside, lies nearest the planned 30,000. The flow's synthesis gave the counts below (run
record: Trial synthesis and engine count), so ``ENGINES`` is 1. A window then takes 65,536 cycles in the engine,
as the requirements scale the throughput with the engine count, and the block holds five SRAM macros. The
planned size becomes about 33,000 cells.

.. list-table::
   :header-rows: 1

   * - ENGINES
     - Cells without buffers and ties
     - Flops
     - SRAM macros
     - Window cycles (bench)
   * - 1
     - 32,978
     - 4,716
     - 5
     - about 67,000
   * - 2
     - 53,865
     - 7,124
     - 6
     - 34,295

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
     - Memory
   * - ``tusk_eq``
     - 
     - Wiring only, parameter ``ENGINES`` (1)
     - 
   * - ``tusk_eq_ahb``
     - fabric
     - AHB-Lite slave and register file
     - 
   * - ``tusk_eq_cdc``
     - both
     - Command and status handshakes, reset states of both domains
     - 
   * - ``tusk_eq_reset_sync``
     - core
     - Asynchronous assertion and synchronized release of ``rst_core_n``, bypassed by ``scan_mode``
     - 
   * - ``tusk_eq_sequencer``
     - core
     - Commands, sweep schedule, slot release, hand-off to the tap converter, status word
     - 
   * - ``tusk_eq_capture``
     - core
     - Capture stream, ring of four windows, read port for the engine
     - 256x48 sample, 256x16 history
   * - ``tusk_eq_engine`` (``ENGINES``, 1)
     - core
     - One lattice stage update every 8 cycles, two multipliers, three dividers
     - 256x64 stage
   * - ``tusk_eq_multiplier``
     - core
     - 18x18 signed product, scaled, rounded half up and clamped, latency 4
     - 
   * - ``tusk_eq_divider``
     - core
     - Radix-8 digit-recurrence reciprocal, 3 quotient bits per cycle, latency 8
     - 
   * - ``tusk_eq_coefficients``
     - core
     - Coefficient store, double buffered by window
     - 256x64 coefficient
   * - ``tusk_eq_tap_converter``
     - core
     - Step-up from lattice coefficients to transversal taps, two multipliers, tap stream
     - 256x32 tap
   * - ``tusk_eq_sram_256x*``, ``tusk_eq_clock_gate``, ``tusk_eq_sync``
     - 
     - Wrappers of the kit's SRAM macros (read register at the macro pins), of ``sg13g2_slgcp_1`` and of a
       two-flop synchronizer
     - 

Data flow
---------

The front end streams one capture word per symbol: the four received samples, the four local transmit
symbols and the four far-end training symbols. The far-end symbols are the decisions of training mode. They
are the desired response and the input of the decision-feedback section. The local transmit symbols of the
other three pairs are the sources of near-end crosstalk. Both must be captured, because a pair's decisions
are the symbols its link partner sent, while its crosstalk comes from the local transmitters.

When software starts a window, the engine runs the 32 stage sweeps of pairs 0 and 1 side by side, then those
of pairs 2 and 3. A sweep of stage m
reads, for every symbol of the window, the previous stage's errors from the engine's stage memory, updates the
stage's correlations and energies, writes the new errors back in place, and at the last symbol writes the
stage's three coefficients to the coefficient store. After the last sweep the tap converter steps the
lattice coefficients of each section up to transversal taps and streams them to the filter bank.

Stage table
-----------

Exact joint least squares over the five input sequences of a pair would need a five-channel lattice, far
beyond the budget of one scalar update per stage and symbol. The 32 stages of a pair therefore form five
cascaded scalar sections. Each section is a joint-process lattice with its own input sequence u(n), and the
ladder error leaving one section is the desired response of the next. The first section's desired response
is the pair's decision at symbol n - 3, the decision delay.

.. list-table::
   :header-rows: 1

   * - Stages
     - Section
     - Input u(n) of pair p, in Q1.17
   * - 0 to 15
     - Feedforward
     - ``cap_sample`` of pair p at n, shifted left 8 (sample / 512)
   * - 16 to 19
     - Decision feedback
     - ``cap_decision`` of pair p at n - 4, shifted left 14 (code / 8), 0 for n < 4
   * - 20 to 23
     - Crosstalk 1
     - ``cap_symbol`` of pair (p + 1) mod 4 at n, shifted left 14
   * - 24 to 27
     - Crosstalk 2
     - ``cap_symbol`` of pair (p + 2) mod 4 at n, shifted left 14
   * - 28 to 31
     - Crosstalk 3
     - ``cap_symbol`` of pair (p + 3) mod 4 at n, shifted left 14

The desired response d(n) of stage 0 is ``cap_decision`` of pair p at n - 3 shifted left 13 (code / 16), and
0 for n < 3. Symbols before the window are 0.

Each section hands the next its a-posteriori ladder error. Early in the window a section fits the few symbols
it has seen almost exactly, so its a-posteriori error there is close to 0 and the later sections train on a
reduced target. Their taps therefore come out smaller than the least-squares taps of the residual. For pair 0
receiving x0 = r0 + 0.25 t1, the model's crosstalk tap is -0.02 to -0.06 against -0.125, and a double-precision
copy of the lattice does the same, so this is a property of the algorithm and not of the arithmetic. The
model's test keeps this case as an expected failure, listed as open.

The cascade is also not the joint solution. Where the inputs of two sections are correlated (a received sample
that contains crosstalk, and that crosstalk source), the earlier section takes part of the later one's share
and the later one cannot return it. For x = d + 0.5c with independent white d and c, the joint solution is
feedforward 1 and crosstalk -0.5, while exact sections in cascade would give 0.8 and -0.4, and this lattice,
with the shrink described above, gives about 0.80 and -0.14. The model's own test records the
difference against an exponentially weighted batch solution of the full joint regressor, and the miss is
listed as open.

Formats
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Errors f, b, e, reflection and ladder coefficients
     - 18-bit two's complement Q1.17
   * - Conversion factor gamma
     - 18-bit Q1.17, held in 1 to 2^17 - 1 (gamma = 1 is stored as 2^17 - 1)
   * - Energies F, B
     - 24-bit unsigned Q2.22 with the window exponent k: the stored value is the energy times 2^-k
   * - Correlations D, rho
     - 24-bit two's complement Q2.22 with the window exponent k
   * - Reciprocal
     - 17-bit mantissa M in 2^16 to 2^17 - 1 and exponent E, value M 2^(E - 17)
   * - Working filters and weights of the tap converter
     - 18-bit two's complement Q3.15
   * - Taps
     - 16-bit two's complement Q3.13

The forgetting factor is lambda = 1 - 2^-k with k from 3 to 7, and every energy and correlation of a window
shares the exponent k. Scaling by lambda is a shift and a subtraction, x - (x >> k), where >> is an
arithmetic shift that rounds toward minus infinity. Every accumulator saturates at its format's limits.

Every product goes through the multiplier unit. For 18-bit operands a and b and a shift s from -8 to 25:

- P = a b,
- if s >= 1, Y = floor((P + 2^(s-1)) / 2^s), which rounds half up,
- if s <= 0, Y = P 2^-s,
- Y is clamped to 25 bits for an accumulator increment and to 18 bits otherwise.

Sums of errors clamp to 18 bits. The reciprocal of a 24-bit value X is formed by normalizing X to
Xn = X 2^z with bit 23 set (X = 0 is taken as 1), dividing, M = min(floor(2^40 / Xn), 2^17 - 1), and E = z - 1.
The quotient truncates toward zero and saturates. Where a 24-bit correlation is a multiplier operand, its top
18 bits are used (x >> 6).

Stage update
------------

One update of stage m of pair p at symbol n takes the previous stage's forward error f, backward error b,
conversion factor gamma and ladder error e at symbol n. At the first stage of a section f = b = u(n),
gamma = 2^17 - 1, and e is the ladder error that the previous section left (or d(n) at stage 0). The engine
also holds, for each of its streams, the backward error of symbol n - 1 (bd), the reciprocal of gamma at
n - 1 (Gd) and the reciprocal of B at n - 1 (RBd), and the stage's accumulators. At symbol 0 of each sweep
they start at bd = 0, Gd = reciprocal(gamma = 1) = (2^16, 1), RBd = reciprocal(2^12) = (2^17 - 1, 10),
D = rho = 0 and F = B = 2^12 (2^-10 in Q2.22).

.. list-table:: One stage update, in the order of the model
   :header-rows: 1

   * - Step
     - Operation
     - Shift
   * - 1
     - G = reciprocal(gamma << 5)
     - 
   * - 2
     - F = sat(F - (F >> k) + [f f] Gd)
     - 17, then 12 + k - E(Gd)
   * - 3
     - D = sat(D - (D >> k) - [f bd] Gd)
     - 17, then 12 + k - E(Gd)
   * - 4
     - B = sat(B - (B >> k) + [b b] G)
     - 17, then 12 + k - E(G)
   * - 5
     - rho = sat(rho - (rho >> k) + [b e] G)
     - 17, then 12 + k - E(G)
   * - 6
     - RF = reciprocal(F), RB = reciprocal(B)
     - 
   * - 7
     - forward reflection Kf = (D >> 6) RBd
     - 16 - E(RBd)
   * - 8
     - backward reflection Kb = (D >> 6) RF
     - 16 - E(RF)
   * - 9
     - ladder coefficient Kl = (rho >> 6) RB
     - 16 - E(RB)
   * - 10
     - f' = sat(f + Kf bd), b' = sat(bd + Kb f)
     - 17
   * - 11
     - gamma' = clamp(gamma - [b b] RB, 1, 2^17 - 1)
     - 17 + k - E(RB)
   * - 12
     - e' = sat(e - Kl b)
     - 17
   * - 13
     - bd = b, Gd = G, RBd = RB
     - 

A bracket is a product rounded to Q1.17 (shift 17), and a product with a reciprocal uses its mantissa as the
operand. These are the equations of the a-posteriori least-squares lattice: D is minus the forward-backward
cross-correlation, F and B are the forward and backward prediction error energies, rho is the ladder
cross-correlation, and every division by the conversion factor or by an energy is a product with a
reciprocal. The conversion factor at n - 1 and the backward energy at n - 1 are the reciprocals formed one
symbol earlier. An update therefore needs 15 products and 3 reciprocals, against a budget of 16 and 3. At the
last symbol of a sweep, Kf, Kb and Kl are the stage's coefficients.

Slot table
----------

The table gives the cycle, counted from the update's issue, in which each unit starts its part of one update.
Its machine-readable form is ``model/slot_table.py``, which the model's test replays. An engine issues an
update every 8 cycles and its two streams alternate, so a stream's next update comes 16 cycles later. A unit
shared by all updates may appear in the table only once for each cycle modulo 8.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Multiplier 0
     - Multiplier 1
     - Dividers and memory
   * - 0
     - 
     - 
     - read stage word 0, capture read of u(n)
   * - 1
     - 
     - 
     - read stage word 1, capture read of d(n) (stage 0)
   * - 4
     - 
     - 
     - operand select
   * - 5
     - f f
     - f bd
     - normalize gamma
   * - 6
     - 
     - 
     - gamma divider
   * - 7
     - b b
     - b e
     - 
   * - 9
     - [f f] Gd
     - [f bd] Gd
     - 
   * - 13
     - 
     - 
     - accumulate F, D
   * - 14
     - [b b] G
     - [b e] G
     - normalize F
   * - 15
     - 
     - 
     - forward divider
   * - 16
     - Kf = D RBd
     - 
     - 
   * - 18
     - 
     - 
     - accumulate B, rho
   * - 19
     - 
     - 
     - normalize B
   * - 20
     - Kf bd
     - 
     - backward divider
   * - 24
     - 
     - Kb = D RF
     - f' out
   * - 28
     - 
     - Kb f
     - 
   * - 32
     - 
     - 
     - b' out
   * - 34
     - [b b] RB
     - Kl = rho RB
     - 
   * - 38
     - 
     - 
     - gamma' out
   * - 40
     - 
     - 
     - coefficient write (symbol 63)
   * - 42
     - 
     - 
     - write stage word 0
   * - 43
     - Kl b
     - 
     - 
   * - 47
     - 
     - 
     - e' out
   * - 51
     - 
     - 
     - write stage word 1

Multiplier 0 takes 8 issues and multiplier 1 takes 7, so one of the 16 slots is free. The stage memory port is
used in slots 0, 1, 2 and 3. The capture memory is read in cycles 0 and 1 of an update. The RTL also serves two engines
(``ENGINES`` = 2), in which engine 1 issues two cycles after engine 0 and reads in cycles 2 and 3.

Loops, pipeline depth and drain
-------------------------------

The only loops from one symbol to the next are the four accumulators. Each is one cycle: x - (x >> k) plus the
increment, saturated, back into x. Every other value that passes from one symbol to the next (bd, Gd, RBd) is
produced by an update before the next update of the same stream needs it: Gd is formed in cycle 14 and read in
cycle 9 + 16, RBd in cycle 28 and read in cycle 16 + 16. There is no coefficient recurrence and no completion
interlock, so updates issue on the fixed schedule. The two streams of an engine are interleaved so that the
backward-energy reciprocal of one symbol (ready in cycle 28) reaches the forward reflection of the next (cycle
16 of an update issued 16 cycles later).

The pipeline is 52 cycles deep. A value that a later cycle of the same update reads after the next update of
its stream has replaced it (bd in cycles 20 and 32) travels in pipeline registers. The per-stream state in
flight is the four accumulators, bd, Gd and RBd, and the pipeline holds up to seven updates. A sweep is 128
updates, 1,024 cycles, and the next sweep starts immediately, because stage m + 1 reads symbol n about 1,000
cycles after stage m wrote it. After the last sweep the engine drains in 52 cycles. With one engine a window
takes 64 x 1,024 + 52 = 65,588 cycles in the engine, and with two engines 32 x 1,024 + 52 = 32,820.

Divider
-------

The divider forms floor(2^40 / Xn) for a normalized 24-bit divisor by radix-8 restoring digit recurrence. The
remainder starts at 2^22 and is 27 bits wide (24-bit divisor and 3 bits of radix). In each cycle the remainder
shifted left by 3 feeds seven parallel trial subtractions of j times the divisor (j = 1 to 7), written as
parallel-prefix adders. The quotient digit is the number of non-negative results, and it selects the new
remainder through a one-hot AND-OR multiplexer. The multiples 3, 5 and 7 times the divisor are formed and
registered when the divider is loaded. One load cycle, six iterations and one saturation cycle give one
reciprocal per 8 cycles per divider. The recurrence is a one-cycle path with no timing exception. The
reciprocals have no sign, so the last cycle only saturates the 18-bit quotient to 17 bits.

Multiplier
----------

The multiplier forms radix-4 Booth partial products of two 18-bit operands and sums them, with the rounding
constant 2^(s-1) as one more row, in a compressor tree and a parallel-prefix final adder. A last stage shifts by
s and clamps. It has four register stages and accepts one product per cycle.

Tap conversion
--------------

The taps of a section of S stages are the transversal weights w of its joint-process lattice. With the forward
and backward prediction filters a and c of the section's input (a_0 = c_0 = 1, coefficient j multiplying
u(n - j)), the step-up for each order m from 0 to S - 1 is:

- w = w + Kl(m) c_m, element by element over j = 0 to m,
- for m < S - 1: a_{m+1}(j) = a_m(j) + Kf(m) c_m(j - 1) and c_{m+1}(j) = c_m(j - 1) + Kb(m) a_m(j).

Each product is rounded to Q3.15 (shift 17) and each sum clamps to 18 bits. The step-up uses the final
coefficients of every order. The exact least-squares order update would need each order's backward filter of
the symbol before, so the taps differ from the least-squares taps of the same cascade. This accounts for most of
the difference in the accuracy table below. A tap is the weight rounded half up
to Q3.13, (w + 2) >> 2, clamped to 16 bits.

The longest section has 16 stages, so the working vectors a, c and w have at most 16 entries each. They are
registers in the tap converter (864 bits), used for one pair and one section at a time. Order m costs 3(m + 1)
products, so a pair needs 408 products for its feedforward section and 120 for the other four, and the whole
window 2,112 products on the converter's two multipliers. The conversion runs after the last sweep, reading
the coefficient store's bank of that window, and writes the
finished taps into the tap memory, bank by window parity, address {bank, pair, word}. Then the 64 words are
streamed.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Address
     - Word
   * - capture sample
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - slot (2 bits), symbol (6 bits)
     - bits 47:0 of {decision, symbol, sample}
   * - capture history
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - slot, symbol
     - bits 63:48 of {decision, symbol, sample}
   * - stage (one per engine)
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - stream, word, symbol
     - word 0 {gamma, b, f}, word 1 {e}
   * - coefficient
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - bank, pair, stage
     - {Kl, Kb, Kf}
   * - tap
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - bank, pair, word (5 bits)
     - two taps

All macros are single port. Read data is registered by a flop at the macro's pins, because the access alone
takes 5.15 to 5.3 ns at the slow corner. No logic sits between a macro output and its first register.

Clocks, resets and crossings
----------------------------

``clk_core`` runs the datapath and ``clk_fabric`` only the AHB-Lite slave and the fabric side of the crossings.
Commands cross from the fabric to the core, and status words from the core to the fabric, each by a
four-phase request and acknowledge. The word is held in a register with no reset, which changes only while its
channel is idle, and is taken on the other side under an enable that comes from the synchronized request. The
idle state (request 0, acknowledge 0) is the reset state of both sides, so a reset of one side alone can
neither replay nor invent a command. Each domain's reset state is passed to the other through a
``tusk_eq_sync``. When the fabric sees the core in reset it drops its command request and status acknowledge
and clears PENDING. When the core sees the fabric in reset it withdraws its status request and sends its status
again after the fabric leaves reset. The core also sends a status word once after it leaves reset. Every
synchronizer is a ``tusk_eq_sync`` instance.

The minimum reset lengths follow from these handshakes. ``rst_core_n`` must be seen by at least two
``clk_fabric`` edges, so that the fabric drops its request before the core's synchronizers are released: 80 ns.
``ahb_hresetn`` must last until the core has seen the request fall and dropped its acknowledge, three
``clk_core`` cycles plus one register, which three ``clk_fabric`` periods cover.

``rst_core_n`` asserts asynchronously and releases through ``tusk_eq_reset_sync``. ``ahb_hresetn`` resets the
fabric flops directly and is timed as a synchronous input, because a release synchronizer would lose the first
transfer after reset.

Clock gates (``tusk_eq_clock_gate``, test enable ``scan_en``) stop each engine, each divider's iteration
registers, the capture buffer and the tap converter when they are idle.

Floorplan
---------

The outline is a 4:1 rectangle sized for a starting utilization of 53%. It is fixed from the netlist of the RTL
freeze (commit d94272f). The scan-replaced netlist holds 558,441 um2 of standard cells and the five macros
334,827 um2, so the core needs 1,685,411 um2. With core margins of 10.08 um and 11.34 um, and snapped to the
0.48 um site and 3.78 um row, the die is 2,646.24 um by 661.50 um (1,750,489 um2, aspect 4.0004) and the core
2,626.08 um by 638.82 um, at a starting utilization of 53.3%. These sizes are now settings of the flow
(``die_size`` and ``core_margin``), so a later netlist cannot move the outline. The floorplan stage prints the
starting utilization of the netlist that it gets against the 53% target, and the floorplan check fails a die or
core that differs from the frozen outline.

The macros' pins are on one long edge, and at 118.78 um tall they fit the height only in two rows, one against
each long edge of the core, with their pin edges facing a central logic band 376.9 um tall. North macros are
placed R0 and south macros MX. Data flows from west to east.

.. list-table::
   :header-rows: 1

   * - Region (x from the die's west edge)
     - Contents
   * - 0 to 210 um
     - AHB-Lite slave, crossings, sequencer and reset synchronizer, beside their west-edge pins
   * - 210 to 357 um, north edge
     - capture pins
   * - 367 to 964 um, north row
     - capture sample memory, then a 65 um channel, the history memory at 1,029 um, another 63 um channel
   * - 1,329 to 2,113 um, north row
     - the engine's stage memory
   * - 1,310 to 2,095 um, south row
     - coefficient memory, under the stage memory, with the engine between them
   * - 2,105 to 2,210 um, south edge
     - tap-write pins
   * - 2,220 to 2,636 um, south row
     - tap memory, with the tap converter north of it

The macros have 10 um halos. The two north channels each hold one TopMetal1 strap of each supply, so that their
rows are powered, and carry soft placement blockages. The longest regular transfers, from the capture memories
to the engine (about 1 mm) and from the engine to the tap converter, are registered at both ends.

Power grid
----------

Metal1 rails follow the rows. Metal5 straps, 2 um wide at a 60.48 um pitch, cross the core horizontally, and over
both macro rows Metal5 straps 2 um wide at a 20 um pitch cross the macros' Metal4 supply pins. TopMetal1 straps, 6
um wide at a 60 um pitch, run vertically over the whole core and are the block's VDD and VSS pins. TopMetal2 is
not used.

Clock tree
----------

``clk_core`` enters at mid height on the west edge. One buffer at the port drives a trunk along the centre line of
the logic band, which ends in one tap per section of the band. Each tap drives its section's clock gates and one
local tree for the free-running registers. The six gated branches (the engine, its three dividers, the capture
buffer and the tap converter) get trees of their own, and each divider's gate hangs from the engine gate's output.
Each macro's clock pin has a buffer next to the leaf buffer of its read-data register. The kit's fanout limit of
8 binds every buffer. ``clk_fabric`` has a small tree in the west zone. The tree builder puts each clock gate at
the root of its own tree, so an enable whose driver ends up more than 100 um from its gate gets a buffer beside
the driver (six in release 1.1).

Scan
----

Every flop is replaced by its scan version at the floorplan. After detailed placement the flops of ``clk_core``
(gated branches included) are stitched into chains 0 to 6 of 661 or 662 flops, and the 84 flops of ``clk_fabric``
into chain 7. Each chain walks one horizontal stripe of the band, east and back west, so both of its ends are at
the west edge beside its pins. A synchronizer's first stage is always followed by its own second stage, and every
chain ends on a flop with an asynchronous reset, so that ``scan_out`` is known after reset in functional mode. A
stripe that holds no such flop trades its topmost flop for the nearest one of the stripes still to come. No
chain changes clock, so none needs a lockup latch. The spare flip-flops are in no chain.

Spare cells
-----------

Fifty clusters of spare cells sit on a grid of 18 by 4 points over the core, at a pitch of 145.9 um in x and
159.7 um in y, where a cluster's box keeps 25 um from every macro. Each cluster is 35.52 um by 15.12 um (four rows)
and holds 18 spares, each followed by one ``sg13g2_tielo`` for every input but a flip-flop's clock. The 900
spares are 2.3% of the block's other 39,160 logic and clock cells (ties and diodes aside).

.. list-table::
   :header-rows: 1

   * - Kind
     - Master
     - Per cluster
     - Typical use in a metal-only change
   * - inverter
     - ``sg13g2_inv_2``
     - 3
     - a missing inversion, or drive for a longer new wire
   * - buffer
     - ``sg13g2_buf_2``
     - 2
     - a repeater, or a hold delay
   * - NAND2
     - ``sg13g2_nand2_1``
     - 3
     - an added qualifying term
   * - NOR2
     - ``sg13g2_nor2_1``
     - 2
     - an added disabling term
   * - AND-OR-invert
     - ``sg13g2_a21oi_1``
     - 2
     - a term added to an enable or a next-state equation
   * - OR-AND-invert
     - ``sg13g2_o21ai_1``
     - 2
     - the same, in the other polarity
   * - 2:1 multiplexer
     - ``sg13g2_mux2_1``
     - 2
     - a select between two existing values, or a hold path for a register
   * - D flip-flop with reset
     - ``sg13g2_dfrbp_1``
     - 2
     - an added state bit or a pipeline stage

Most late fixes change one enable or select equation, so two-input gates and the three-input AND-OR forms are
the most numerous. Every kind has at least two members in each cluster, so that a change can take one without
leaving the area empty of that kind. On ``tusk_eq`` the flip-flops are plain ones and are never stitched into a
scan chain. The compact derivative of release 1.3 uses scan flops instead, so that a register made from a spare
can join a chain.

Their sites are reserved as hard placement blockages before global placement, and the cells are created on them
at the end of the clock stage, so that neither scan stitching, the placement of the clock gates nor the tree
builder sees them. Every input has a tie cell of its own, the flip-flops' data inputs and resets are tied low,
and the outputs are left open. A spare flip-flop's clock comes from the nearest ``clk_core`` leaf with room
under the fanout limit of 8. Sign-off counts a register whose clock is tied as unclocked, and has no entry for
spare cells, so the plan's tied clock was not kept. A clocked spare is also the more useful one, because a
metal-only change cannot add a balanced clock branch. The spares and their tie nets are dont_touch, so no later repair buffers or removes them.
The names begin with ``spare_``, and the constraint check, the flop, scan and clock-domain counts of the floorplan
check and the clock stage's list of clock gates leave that prefix out. The floorplan check holds each spare to its
planned site and master.

Decoupling capacitance
----------------------

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) go in at the route stage, after global routing and
antenna repair and before detailed routing, so the router sees their Metal1 supply shapes. They fill every gap
of four sites or more, except within 1.92 um of a diode in its row, in the four rows along each macro's pin edge
(where the ECO buffers macro inputs), and across reserve lines every 30 um in x (free sites for the ECO's cells).
They are LOCKED, which keeps them through ``remove_fillers``. Before each legalization the ECO deletes the decap
cells in a window around every new or resized cell and afterwards puts back each one whose sites stayed free.
The finish stage fills what is left with plain spacers. The netlist leaves decap and fill cells out, and the GDS
and LVS keep them.

Each decap cell is a pair of MOS capacitors between the rails, an NMOS with its gate on VDD and a PMOS with its
gate on VSS, both 1 um long. Their capacitance comes from ngspice on the cells' subcircuits in the kit's CDL with
the kit's low-voltage MOS models at 1.2 V and 25 C, as the small-signal capacitance between VDD and VSS at 1 MHz
(C = Im(I) / (2 pi f V)). ``scripts/decap_report.py`` repeats the simulation whenever it runs.

.. list-table:: Capacitance of one decap cell at 1.2 V and 25 C
   :header-rows: 1

   * - Cell
     - Width (um)
     - Gate area (um2)
     - Typical models (fF)
     - Slow models (fF)
     - Fast models (fF)
   * - ``sg13g2_decap_4``
     - 1.92
     - 1.42
     - 17.9
     - 17.4
     - 18.5
   * - ``sg13g2_decap_8``
     - 3.36
     - 2.84
     - 35.5
     - 34.4
     - 36.6

The simulated values are 75% of the oxide capacitance of the gate area (24 and 48 fF), as expected from poly
depletion and the inversion layer's thickness.

The target is decap cells over at least half of the free core area of the final layout, after the ECO. The free
core area is the site area of the rows less the macros and every cell other than a decap or fill cell. The
release 1.1 layout holds 34,137 ``sg13g2_decap_8`` and 6,834 ``sg13g2_decap_4`` cells, 483,166 um2 or 80.4% of
the 601,122 um2 of free area, which give 1,334 pF with the typical models.

The switched capacitance per cycle of the sustained workload is C_sw = P / (V^2 f), 191 pF at sign-off's 38.55
mW, 1.2 V and 140 MHz, so the decap cells hold 7.0 times C_sw. A cycle draws the charge C_sw V from the
supply, and where the decap cells alone delivered it the rails would close by about V C_sw / C_decap, 172 mV.
This is a loose upper bound, because it ignores the capacitance of the grid, the wells and the cells that do
not switch, and the charge that the grid brings in during the cycle.

Accuracy
--------

The model's test solves 4 synthetic windows (intersymbol interference, near-end crosstalk and noise, 16 pair
solutions) for each k and compares the taps, in tap units (tap / 2^13), with a double-precision solution of
the same cascaded sections and with an exponentially weighted batch solution of the full joint regressor.

.. list-table::
   :header-rows: 1

   * - k
     - Largest difference from the cascaded solution
     - Limit in the test
     - Largest difference from the joint solution
   * - 3
     - 0.046
     - 0.10
     - 0.38
   * - 4
     - 0.023
     - 0.04
     - 0.21
   * - 5
     - 0.015
     - 0.025
     - 0.18
   * - 6
     - 0.011
     - 0.02
     - 0.14
   * - 7
     - 0.008
     - 0.015
     - 0.10

On these windows the fixed-point model differs from a double-precision copy of the same lattice and step-up by
at most 0.006. Other channel windows reach 0.066 at k = 3. The largest joint-solution taps on these channels
are 0.28 to 0.38, so the joint difference is of the size of the taps themselves for small k. Solvers that aim
at the joint solution are judged in section Joint tap solution.

Joint tap solution
------------------

The joint solution w_J of a pair is the exponentially weighted batch least-squares solution of all 32 taps
together, over the regressor of the stage table, with weights a_n = lambda^(63 - n) and the regularization
2^(k - 10) lambda^64 of the lattice's start energies. The cascade of sections misses it (section Accuracy).
Three solvers that aim at w_J were built in double precision in ``model/joint_attempts.py`` and judged
against the pass limit below. None of them both passes and fits the budget, so the engine keeps the
cascade and the miss stays open.

Pass limit
~~~~~~~~~~

A candidate passes when its taps cannot be told apart from w_J by the noise of the window itself. The
weights give the window an effective length N_eff = (sum a_n)^2 / sum a_n^2. With the residual
e_n = d_n - w_J u_n, the noise variance is estimated as s^2 = (sum a_n e_n^2 / sum a_n) N_eff / (N_eff - 32),
the factor restoring the degrees of freedom that the 32 taps take. The weights are not inverse-variance
weights, so the covariance of w_J is C = s^2 R^-1 R2 R^-1, with R = sum a_n u_n u_n^T plus the
regularization and R2 = sum a_n^2 u_n u_n^T. The standard error of tap i is se_i = sqrt(C_ii).

A tap w_i passes when it lies within 3 se_i of w_J,i, a bound that noise alone exceeds for about 0.3% of taps.
The limit must hold for every tap of all four pairs of the channel windows with seeds 1000 to 1003, at k = 5,
6 and 7. At k = 3 and 4 the window is no longer than the 32 taps, so s^2 has no degrees of freedom and the
joint taps are set by the regularization. Those figures are given but not judged.

.. list-table::
   :header-rows: 1

   * - k
     - 3
     - 4
     - 5
     - 6
     - 7
   * - N_eff
     - 15.0
     - 30.0
     - 48.4
     - 59.1
     - 62.7
   * - Judged
     - no
     - no
     - yes
     - yes
     - yes

The two noise-free crosstalk cases have s = 0, so they keep fixed tolerances at k = 7. For x = d + 0.5c
(seed 7) every tap must lie within 0.05 of w_J, which is 0.240 and -0.217 there because of the
regularization. For x0 = r0 + 0.25 t1 (seeds 0 to 3) the crosstalk tap of pair 0 on pair 1 at delay 3
must lie within 0.03 of -0.125.

Budget
~~~~~~

Per pair and symbol the engine has 32 stage updates, that is 512 product issues and 96 reciprocals, and
each stream carries 2 stage words (128 bits) from one sweep to the next. A window must finish within
69,535 cycles, of which the sweeps take 65,588 and the conversion about 1,525. The formats of section
Formats, one engine, the outline and the cell limit of 60,000 (about 33,000 used) also stay fixed.

Five-channel lattice
~~~~~~~~~~~~~~~~~~~~

The samples have 16 delays and the decisions and the three crosstalk sources 4 each. The order recursion
stays nested only if the shorter channels enter at stage 12, with their value at n. Stages 0 to 11 are
therefore the scalar stages of section Stage update on the samples. At stage 12 each entering channel
v_c(n) is orthogonalized by ladder cells (steps 5, 9 and 12) on the sample backward errors b_0(n) to
b_12(n) and on the channels that entered before it. The result is its backward error at stage 12 and its
forward error into stage 13. Stages 13 to 15 are grids of 5 x 5 scalar cells in sequential processing. Cell
(c, v) of stage m takes the backward error of channel c from stage m - 1 at n - 1 as bd and the forward
error of channel v as f, forms D, F, B, Kf and Kb and updates f and bd as steps 2, 3, 7, 8 and 10 do, and
passes gamma - f^2 / F to the next cell of its row. Each of the 32 regressor elements thus gets one
orthogonal backward error with its own energy and conversion factor (steps 1, 4, 6 and 11), and the ladder
runs over all 32.

The counts come from the model, which issues every product and reciprocal through a counter.

.. list-table::
   :header-rows: 1

   * - Per pair
     - Five-channel lattice
     - Budget
   * - Scalar cells per symbol
     - 12 sample, 58 entering, 75 grid, 32 ladder
     - 32 stage updates
   * - Products per symbol
     - 1,332
     - 512
   * - Reciprocals per symbol
     - 271
     - 96
   * - Stage memory per symbol and stream
     - 288 bits (5 backward errors, 5 conversion factors, 5 forward errors, ladder error)
     - 128 bits
   * - Sweep cycles per window
     - 186,368 (91 updates per pair and symbol)
     - 65,536
   * - Converter products
     - 4,436 per pair, 8,872 cycles per window
     - 3,999 cycles

The lattice itself is exact. With the transversal weights carried along every symbol its taps lie within 0.003
of w_J at k = 5 to 7 (z at most 0.14). The converter, however, steps up the final coefficients, and the
backward filters of a grid stage depend on the coefficients of up to 15 earlier symbols. The taps then move by
up to 0.054 (z = 4.2) at k = 5, so the converted taps fail there. An exact conversion would need every cell's
coefficients of the last 16 symbols. The lattice misses the budget by a factor of 2.8 in reciprocals and 2.6
in products, so no fixed-point version was made.

Crosstalk cancelled at the input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crosstalk sections run first and estimate the coupling into the received sample. Their stage-0
desired response is the sample input x(n) of the stage table, and they are chained through their
ladder errors as today. With q_c the stepped-up taps of crosstalk section c, the feedforward section runs
on the cleaned sample x'(n) = x(n) - sum_c sum_j q_c(j) t_c(n - j) with desired response d(n), and the
decision-feedback section on its ladder error. The converter forms the crosstalk taps in the decision
domain, w_c(j) = -sum_(i <= j) w_ff(i) q_c(j - i) for j = 0 to 3.

The engine keeps its 32 stage updates per pair and symbol. The cleaned sample costs 12 products per pair and
symbol, needs the step-up of the crosstalk sections (90 products per pair) ahead of it, and is held in stage
word 1 beside e (36 of 64 bits). The converter adds 30 products per pair, 60 cycles per window. Done in line,
the cleaning pass and its stall add about 2,330 cycles, which leaves 30 cycles of the goal. With the crosstalk
sections of both pair groups run first, the converter's multipliers clean one group while the engine sweeps
the other, and the sweeps stay at 65,588 cycles. The attempt fits.

It fails the limit by far (z up to 39.9). The coupling fit treats the far-end signal in x(n) as noise,
and in a 64-symbol window its sample correlation with the transmit symbols moves the coupling much more
than the noise moves w_J. Truncating w_ff * q_c to 4 taps also drops the crosstalk that the feedforward
taps spread beyond delay 3.

Residual of the final coefficients
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sections keep their order, but each hands on the residual of its final taps instead of its
a-posteriori ladder error. After the last sweep of section s, its taps w_s are stepped up and the next
section's desired response is r_s(n) = d_s(n) - sum_j w_s(j) u_s(n - j) for every symbol.

The engine keeps its 32 stage updates. The residuals cost 16 + 4 + 4 + 4 = 28 products per pair and
symbol, and the step-ups move forward from the end of the window. Stage word 1 holds e, the section's own
desired response and the other pair group's residual (54 of 64 bits). Done in line, each hand-off stalls
the engine for the drain, the step-up and a residual pass, about 2,500 cycles per pair group, so a window
takes an estimated 71,100 cycles, about 1,600 over the goal. With the sections of the two pair groups
alternating, the converter forms one group's residual during the other group's section (at most 1,432 of
at least 4,096 cycles), and the sweeps stay at 65,588 cycles. The attempt fits.

It fails the limit (z up to 17.6). One pass of section-by-section fits is one Gauss-Seidel sweep of the
joint normal equations, which reaches w_J only after repeated passes of 32 sweeps each. Over a
64-symbol window every pair of the five inputs is correlated (the samples contain the decisions and the
crosstalk, and the symbols correlate by chance), so each section takes part of the later sections' share.
Even exact batch solutions of the five sections one after another miss by z = 11.8 to 22.4, so no single
pass of hand-offs between the sections can pass.

Handing on the final residual after cancelling the crosstalk at the input (both changes together) is
worse than either (z up to 41.0), because the coupling error dominates.

Figures
~~~~~~~

Differences are in tap units over the 16 pair solutions, from ``python3 -m pytest -q
model/test_joint_attempts.py``. The model row is today's bit-exact cascade, the others are double
precision. A dash marks k that are not judged.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Largest difference, k = 3 / 4 / 5 / 6 / 7
     - Largest z, k = 5 / 6 / 7
     - x = d + 0.5c
     - Tap on 0.25 t1
     - Passes
     - Fits
   * - Model (cascade)
     - 0.382 / 0.207 / 0.184 / 0.144 / 0.105
     - 20.8 / 17.8 / 14.1
     - 0.133
     - -0.040 to -0.026
     - no
     - yes
   * - Five-channel lattice, exact weights
     - 0.009 / 0.004 / 0.003 / 0.001 / 0.001
     - 0.14 / 0.09 / 0.04
     - 0.000
     - -0.111 to -0.108
     - yes
     - no
   * - Five-channel lattice, converter step-up
     - 0.314 / 0.121 / 0.054 / 0.026 / 0.015
     - 4.24 / 2.85 / 1.82
     - 0.018
     - -0.112 to -0.109
     - no (k = 5)
     - no
   * - Crosstalk cancelled at the input
     - 0.389 / 0.230 / 0.185 / 0.157 / 0.154
     - 39.9 / 31.4 / 22.9
     - 0.067
     - -0.158 to -0.109
     - no
     - yes
   * - Residual of the final coefficients
     - 0.414 / 0.213 / 0.164 / 0.122 / 0.090
     - 17.6 / 14.7 / 11.3
     - 0.047
     - -0.094 to -0.069
     - no
     - yes
   * - Both changes together
     - 0.414 / 0.222 / 0.203 / 0.195 / 0.187
     - 41.0 / 32.6 / 23.6
     - 0.071
     - -0.156 to -0.112
     - no
     - yes
   * - Exact sections one after another
     - 0.369 / 0.204 / 0.163 / 0.123 / 0.088
     - 22.4 / 15.2 / 11.8
     - 0.045
     - -0.094 to -0.069
     - no
     - 

Only an exact joint lattice comes within the limit, and it needs 2.8 times the engine. The counts and
cycle figures of the two attempts that fit are estimates from operation counts, since no slot table or
RTL was made for them. The tests keep each miss as a strict expected failure.

The RTL keeps the cascade. Of the attempts that fit, the residual of the final coefficients comes closest
(z 11.3 to 17.6 against 14.1 to 20.8, crosstalk tap -0.069 to -0.094 against -0.026 to -0.040), but it
still misses both limits and would change the sequencer, the engine's hand-off and the converter, which
means another review and another closure of the layout for a gain that does not close the item. A batch
solution of the 32 x 32 normal equations was not tried, because the solver is fixed as an a-posteriori
lattice and its fixed-point conditioning near N_eff = 32 is a risk.

Release 1.2 metal-only change
-----------------------------

Release 1.2 answers narrow AHB-Lite reads (a byte read at any address, a halfword read at an even address) like
the word read of the word that holds them, and sets ID[7:0] to 0x32. ID[7:0] was called the layout revision
up to this release, and is the revision of the block's function from release 1.3 on. The interface
document gives the responses. Release 1.1's layout is the mask set, so the change is built from its spare cells
and metal only: no cell is added, moved, resized or removed, and no shape below Metal1 changes.

Release 1.1's RTL, testbench, constraints, flow scripts and sign-off configuration stay as released, so ``make``
still rebuilds release 1.1's database. The RTL and testbench changes are the patches ``eco/tusk_eq_ahb.patch``
and ``eco/tusk_eq_tb.patch``. ``make eco-sources`` applies them to a copy under ``build/eco/src`` (with no
fuzz), and ``make eco-synth`` runs release 1.1's synthesis script on that copy in ``build/eco/synth``. That
netlist is what ``equiv`` compares the change's layout with.

The slave's address-phase fault decides ``ahb_hreadyout`` and ``ahb_hresp`` of the data phase, and the ID
constant enters ``ahb_hrdata[1:0]`` through the read-data register. Release 1.1's netlist already holds the
word-access term (``_36378_``) and its inverse, the old fault (``_36380_``), and a term that is low on a read
transfer of ID (``_29788_``). The patch therefore changes only the fault's two loads in the response logic and
the data inputs of ``ahb_hrdata[0]`` and ``[1]``:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Output
   * - ``spare_c27_aoi212``
     - NOT((``ahb_hsize[0]`` AND ``ahb_haddr[0]``) OR ``ahb_hsize[2]``)
     - ``eco_narrow_aligned``
   * - ``spare_c27_nand21``
     - NAND of ``_36376_`` (``ahb_hsize[2]`` OR NOT ``ahb_hsize[1]``) and ``eco_narrow_aligned``
     - ``eco_narrow_n``, low on a byte or even halfword access
   * - ``spare_c27_oai211``
     - NOT((``_29779_`` OR ``eco_narrow_n``) AND ``_36380_``)
     - ``eco_access_ok``, to the ERROR logic in place of the word-access term
   * - ``spare_c27_inv1``
     - inverter
     - ``eco_access_fault``, to the OKAY wait logic in place of the old fault
   * - ``spare_c27_inv2``
     - inverter of ``_29788_``
     - ``eco_id_read``
   * - ``spare_c27_mux21``
     - ``eco_id_read`` ? 0 (its tie cell) : old next ``ahb_hrdata[0]``
     - ``eco_read_data0``
   * - ``spare_c27_mux22``
     - ``eco_id_read`` ? 1 : old next ``ahb_hrdata[1]``
     - ``eco_read_data1``

``_29779_`` is low on a read transfer. It stands for ``ahb_hwrite``, which it equals whenever a transfer is
taken. Outside a transfer the response registers take no input from the fault, so the registers' next states
equal those of the patched RTL, which ``equiv`` proves. The patch uses no flip-flop. All seven spares are in
cluster 27, about 50 um north-east of the slave's decode, and every tapped net stays within the fanout limit
of 8.

The change's stage runs on the final database that ``make`` rebuilds for release 1.1:

1. ``scripts/gds_fingerprint.py`` compares the rebuilt GDS with release 1.1's per-layer fingerprint
   (``eco/base_fingerprint.txt``: shape count and a digest of the sorted, flattened shapes of every layer), and
   the change stops unless every layer matches.
2. ``eco/rewire.tcl`` reads ``eco/spare_patch.txt``, checks each named base net's driver and loads, that each
   spare input is alone on its own tie net and each spare output open, clears dont_touch on the spares and tie
   nets that it uses, rewires, and removes the wiring of the patch's nets. A rewired input leaves its tie cell in
   place, alone on its net.
3. ``eco/route_patch.tcl`` reads the rewired DEF into a scratch session, turns every other net into special
   wiring (wire patches included), and routes the patch's nets alone, with layer jumpers for antennas. It stops
   on any router violation or on any cell change.
4. ``eco/splice_nets.py`` puts the routed patch nets back into the rewired DEF of the whole block, and
   ``eco/finish.tcl`` reads it, restores placement status and dont_touch, and stops on any antenna violation.
5. ``scripts/net_wiring.py`` compares every other net's wiring and connections, every special net, component
   and pin with release 1.1's DEF, and the fingerprint of the new GDS is compared with release 1.1's, where only
   the Metal1 to Metal5 and Via1 to Via4 drawing layers may differ.

The detailed router moves neighbouring nets and clock trunks when it is run on a routed database, whatever
their wire type, which is why every other net is held as special wiring. The router's access points on a
crowded input buffer's pin and on one spare's pin could not be made legal next to held wires. The patch
therefore takes ``_36376_`` and ``_29779_`` in place of the buffered ``ahb_hsize[1]`` and ``ahb_hwrite``, and
``spare_c27_aoi212`` in place of ``aoi211``, and then routes with no violation.

The change's sign-off configuration (``signoff/tusk_eq_eco.toml``) has its own design file
(``eco/design.json``: the patched copy and its testbench run ``access_sizes``), the same limits, its own views
under ``eco/views`` and a frozen table that starts at release 1.1's final database and keeps the base layers,
pins, pin order, outline, ports and clock tree, with TopVia1 and TopMetal1 unchanged. Its goals allow no added,
removed, resized or moved cell and no more rerouted nets than the patch's 32.

Release 1.3 compact derivative
------------------------------

Release 1.3 lays release 1.2's function out again on a smaller outline, as a second level ``tusk_eq_compact``
for a chip that reserves a shorter strip between the front end and the filter bank. The top module and cell name
stay ``tusk_eq``, and a chip holds one of the two layouts. The derivative is built from release 1.2's patched RTL
copy and its synthesis (``build/eco/synth``), so its function, registers and ID (0x5445_5132) are release 1.2's,
and it signs off with release 1.2's design file and testbench. Release 1.1's RTL, flow scripts, settings and
generated files stay as released, and release 1.2 is still built on release 1.1's layout in the same checkout.

The derivative's settings are in ``flow/tusk_eq_compact/setup.tcl``, which reads release 1.1's settings and
changes the outline, the pin order, the placement density, the utilization limit and the spare flip-flops. Its
make rules (``compact/compact.mk``) run release 1.1's stage scripts on these settings, with scripts of its own
where a stage changes: the floorplan places the pins in release 1.1's order, the clock stage makes the
derivative's spare flip-flops, and a second round of release 1.1's ECO script runs on the routed and repaired
database with that database's own extraction and a setup margin of 0.12 ns, ahead of the finishing stage. In the
denser band the first round's rerouted nets came out up to 0.11 ns slower than the round's estimate, which left
two kinds of path under the kit-revision margin, and the second round sized them up. Every rule sets its own
build, final, views and sign-off folders under ``build/compact``, so neither chain writes a file of the other and
``make signoff`` runs them side by side.

Outline
~~~~~~~

The outline is derived as release 1.0's was. Release 1.2's scan-replaced netlist holds 558,578 um2 of standard
cells and the five macros 334,827 um2, so a starting utilization of 65% needs a core of 1,374,469 um2. With
release 1.0's core margins (10.08 um and 11.34 um) a 4:1 die of that core is 600.1 um tall. The core is rounded
to the nearest whole number of rows (153 rows of 3.78 um) and of sites (4,967 sites of 0.48 um, rounding the
half site up, as release 1.0 did). The die is 2,404.32 um by 601.02 um (1,445,045 um2, aspect 4.0004), 17.4%
less than release 1.1's 1,750,489 um2, and the core 2,384.16 um by 578.34 um, at a starting utilization of
64.8%. These are the fixed ``die_size`` and ``core_margin`` of the derivative, and the floorplan check fails
any other outline.

Floorplan
~~~~~~~~~

The floorplan is release 1.1's scheme on the smaller core: the macros in two rows against the long edges, pin
edges facing the band, north R0 and south MX, 10 um halos, data flowing west to east. The logic band is 316.4
um tall instead of 376.9 um.

.. list-table::
   :header-rows: 1

   * - Region (x from the die's west edge)
     - Contents
   * - 0 to 210 um
     - AHB-Lite slave, crossings, sequencer and reset synchronizer, beside their west-edge pins
   * - 210 to 357 um, north edge
     - capture pins
   * - 367 to 964 um, north row
     - capture sample memory, then a 65 um channel, the history memory at 1,029 um, another 63 um channel
   * - 1,329 to 2,113 um, north row
     - the engine's stage memory, which ends 291 um short of the east edge
   * - 1,068 to 1,853 um, south row
     - coefficient memory, under the stage memory's western two thirds, with the engine between them
   * - 1,863 to 1,968 um, south edge
     - tap-write pins
   * - 1,978 to 2,394 um, south row
     - tap memory, with the tap converter north of it

The coefficient memory cannot lie wholly under the stage memory, because the tap memory and the tap-write pins
take the east end of the south row and the stage memory cannot start before the second strap channel. The two
north channels hold one TopMetal1 strap of each supply and carry soft placement blockages, as in release 1.1.

The pins are release 1.1's, on the same edges and in the same order along each edge, which the floorplan check
compares with release 1.1's committed abstract. The capture pins keep their x positions, because the capture
window is as far from the west edge as before. The tap-write pins keep their distance from the east edge, so
they lie 241.92 um further west. The west pins follow one another every 2.10 um (five Metal3 tracks) with
``clk_core`` at mid height, because release 1.1's spread of 389 um with ``clk_core`` near its lower end does not
fit the shorter edge.

The placement density and the utilization limit are derived from the placed cells, not scaled from release 1.1.
The rows offer 993,767 um2 of sites outside the halos. Release 1.1's final layout holds 691,807 um2 of cells, and
the derivative's buffering of the denser band adds a little to that, so about 700,000 um2, or 0.70 of the rows.
Global placement takes that share as its density target (0.70), so that no region is packed denser at global
placement than the finished band is on average. On the floorplan check's measure (cells and macros over the
core) those cells give 0.75, and the limit is 0.77. The finished layout holds 690,007 um2 of cells (0.69 of the rows), 0.743 on the check's measure.

Power grid, clock tree and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid and the clock tree are release 1.1's, laid out on the derivative's core: Metal5 band straps at a 60.48
um pitch, Metal5 macro straps at 20 um, TopMetal1 straps at 60 um, the ``clk_core`` trunk along the band's centre
line (y = 300.5 um) with taps in eight sections and local trees. The static drop analysis assumes the same chip
straps as for ``tusk_eq`` (TopMetal2, VDD and VSS alternating every 150 um, the first VDD strap 100 um above
the south edge). ``scripts/power_sources.tcl`` writes the derivative's 158 feed points (78 on VDD's 39 straps,
80 on VSS's 40 straps) from its own grid into ``signoff/tusk_eq_compact.power.toml``. Release 1.1's file is not
regenerated.

Spare cells and the fabric register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare grid is release 1.1's: a cluster at every point of a 16 by 4 grid (149.0 um by 144.6 um) that keeps
25 um from every macro, 43 clusters of 18 spares each. The 774 spares are 2.0% of the block's other
39,062 logic and clock cells (ties and diodes aside). Each cluster holds release 1.1's kinds, but its two flip-flops are the scan flop
``sg13g2_sdfrbpq_1`` (D, SCD, SCE and RESET_B each on a tie cell of its own), so that a register built from a
spare can join a scan chain. The four west-zone clusters beside the AHB-Lite slave (``spare_c00``, ``c07``,
``c23`` and ``c39``, whose centres lie within 200 um of the core's west edge) take their flip-flops' clocks from
``clk_fabric`` leaves, the others from ``clk_core`` leaves, each from the nearest leaf with room under the fanout
limit of 8. The floorplan check counts the spare flip-flops by the clock port behind their clock pins (78 on
``clk_core``, 8 on ``clk_fabric``) and fails a west-zone flip-flop on ``clk_core``, any other on ``clk_fabric``,
or a spare flip-flop that is not a scan flop.

A metal-only change of the slave that needs a register makes it from a west-zone spare flip-flop, so that the
register is clocked by ``clk_fabric`` and full scan still holds:

1. D takes the register's next state from the spares and nets of the change.
2. RESET_B moves from its tie cell to a net of the ``ahb_hresetn`` buffer tree that resets only ``clk_fabric``
   flops and has room under the fanout limit, so that the register is reset with the other fabric flops and is
   controlled by the tester through ``ahb_hresetn`` in scan modes.
3. The flop joins chain 7 as its new last flop: SCE moves to a scan enable net of chain 7's flops with room,
   SCD to the output of chain 7's last flop, and the flop's Q to the input of the buffer that drives
   ``scan_out[7]``. The chain still ends on a flop with an asynchronous reset.
4. The scan-shift check's chain list gains one line, ``7 84 <spare name>``, so chain 7 is 85 flops long.

Each tie cell that a change leaves stays in place, alone on its net. The scan-shift check leaves spare scan flops
that are on no chain out by their name, and counts a joined one by the list. ``scripts/scan_shift/join_spare.py``
makes steps 2 to 4 on a copy of the derivative's final netlist for ``spare_c07_sdff1``, and ``make
compact-spare-join`` shows that the joined netlist shifts with the gained list and that neither list fits the
other netlist. Timing of the new wires in shift mode is left to the change's own sign-off. Release 1.2's rule
(no spare flip-flop in a metal-only change) stands for release 1.1's layout, whose spare flip-flops are plain
flops on ``clk_core``.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

Decap cells go in at the route stage and survive the ECO rounds as in release 1.1. The derivative's free core
area (its rows less the macros and every cell other than a decap or fill cell) is 303,760 um2, half of release
1.1's. The finished layout holds 14,842 ``sg13g2_decap_8`` and 5,352 ``sg13g2_decap_4`` cells, 227,348 um2 or
74.8% of that area, which give 622 pF with the typical models, 3.25 times the switched capacitance per
cycle of the workload (191 pF at sign-off's 38.58 mW). The share is lower than release 1.1's 80.4% because
the rows along the macro pin edges and the reserve lines take the same sites out of a free area half as large.

Release 1.4 low-power level
---------------------------

Release 1.4 lays release 1.2's function out again as a fourth level, ``tusk_eq_lp``, on release 1.1's outline,
pins and power grid, so that its abstract drops into release 1.1's slot. The power comes out of the
implementation alone: the level's own synthesis gates the clocks of register banks that load through an enable,
its clock stage hangs those gates at the leaves of the tree, and a power-recovery stage downsizes cells with slack
to spare on the routed database. The RTL, testbench, function and ID (0x5445_5132) are release 1.2's, and the
level signs off with release 1.2's design file and testbench. The released levels ``tusk_eq``, ``tusk_eq_eco``
and ``tusk_eq_compact`` are built and signed off unchanged in the same checkout.

The level's settings are in ``flow/tusk_eq_lp/setup.tcl``, which reads release 1.1's settings and adds the
gating rules, the spare clock gate, the pin source and the placement density and utilization limit. Its make
rules (``lp/lp.mk``) run release 1.1's stage scripts with scripts of its own where a stage changes: synthesis,
floorplan (pins), clock tree, power recovery and finishing. The second ECO round is release 1.3's. Every rule
sets its own build, final, views and sign-off folders under ``build/lp``.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 1.1's layout draws 38.850 mW on the sign-off workload at the typical corner (sign-off of release 1.1 in
the clean-checkout run of d59ef37). ``scripts/power_groups.py`` sorts sign-off's power by instance into groups,
and the flops by unit and by how they load:

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - mW
   * - clock network (trunk, taps, trees, pads, idle gates)
     -
     - 11.642
   * - engine flops that load through an enable
     - 1,347
     - 6.958
   * - multiplier pipeline flops
     - 533
     - 4.725
   * - divider flops that load through an enable
     - 357
     - 1.976
   * - divider remainder and step flops
     - 126
     - 1.084
   * - sequencer, coefficient store, crossing and slave flops that load through an enable
     - 238
     - 0.984
   * - spare flip-flops on ``clk_core`` leaves
     - 100
     - 0.477
   * - tap converter and capture buffer flops behind their idle gates
     - 1,400
     - 0.274
   * - other flops
     - 715
     - 0.995
   * - combinational logic
     -
     - 7.837
   * - macros
     -
     - 1.897

Of the 4,716 flops, 3,342 load through an enable. Synthesis builds each as a flop whose D input is a multiplexer
between its next value and its own output, so its clock pin toggles on every cycle of its clock. A flop's clock
pin costs 0.0253 pJ a cycle (``sg13g2_sdfrbpq_1`` at the typical corner, 0.1 ns clock slew, internal power with D
equal to Q plus the pin's capacitance), which at 140 MHz is 3.5 uW whether the flop loads or not.

Register-bank clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~

The level's synthesis (``flow/tusk_eq_lp/synth.tcl``) is release 1.1's script with a gating step ahead of the flop
mapping. ``scripts/clock_gating.py`` groups the enable flops by clock and enable, and yosys' ``clockgate`` turns
each chosen group into one ``sg13g2_slgcp_1`` gate and enable-less flops. The gate's test enable (SCE) is
``scan_en``, so the shift mode clocks every flop and the eight chains are release 1.1's. Each gate is named
``clock_gate_`` and its first register. The six idle gates of the RTL stay, and the new gates sit below them, up
to three levels deep in the engine (engine, divider, bank). Sign-off's ``rtl`` and ``equiv`` prove the gates as
enables.

A group is gated only where it pays on the workload. A gate's clock pin costs 0.0217 pJ on every cycle of its own
clock, and its output and the buffer after it cost 0.0147 and 0.0232 pJ per eight flops on every cycle that the
gate passes. A group of n flops whose gate blocks a share b of the core cycles saves n x 0.0253 pJ x b per cycle,
and it is gated when that exceeds the gate's and the buffer's cost. ``scripts/enable_rates.py`` takes the shares
from a simulation of the workload on the gated generic netlist (268,756 core cycles, the testbench's own checks
passing), and ``scripts/gating_rule.py`` applies the rule and writes the lines of the groups that do not pay.
``make lp-gating-rule`` writes them again from a synthesis without those lines and fails if they differ from the
committed ones. The engine's bank gates pass 12.2% of the core cycles and its idle gate 97.6%, so every engine
bank pays many times over. The tap converter's idle gate passes only 2.2% of the cycles, so its banks save little,
and four of them do not pay. Each divider's step register loads on 97.5% of the cycles.

The groups left out are the committed file ``flow/tusk_eq_lp/ungated.txt`` (by register name, with a reason)
and two rules of the synthesis itself:

.. list-table::
   :header-rows: 1

   * - Groups left out
     - Groups
     - Flops
     - Reason
   * - ``clk_fabric`` registers
     - 11
     - 74
     - Only ``clk_core`` is gated, because a gate in the fabric domain would be padded to the core clock's arrival
   * - enabled from ``cap_valid`` through logic
     - 3
     - 134
     - the capture entries and the accept flag; an input port's budget leaves no margin at a gate
   * - enabled from ``tap_ready`` through logic
     - 6
     - 137
     - the tap converter's output buffer, count and state, for the same reason
   * - the crossing's ``clk_core`` registers (``u_cdc``)
     - 3
     - 30
     - the held status word, the command word taken from the held command, and the status request stay as the
       crossings check reads them
   * - groups that do not pay
     - 8
     - 25
     - the three divider step registers, the coefficient store's pending flag and four tap converter registers

The synchronizers and the reset synchronizer load on every cycle and are no enable group. Of the 124 enable
groups, 93 with 2,935 flops are gated.

No group is left out for its enable margin. That margin is judged with propagated clocks after the tree, on both
revisions of the cell Liberty: ``scripts/gate_margin.py`` reads the setup and hold slack at every bank gate's
enable in the functional mode at the slow and fast corners, and takes the worst clone of each group. On the record layout the thinnest group, a tap converter
filter bank, keeps +0.131 ns setup on the kit's cells at the slow corner, and no group is under the 0.12 ns of
the timing ECO's margin.

Clock tree with leaf gates
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock stage (``flow/tusk_eq_lp/clock.tcl``) is release 1.1's with three changes. The six idle gates keep
their trunk taps, their own trees and their root pads. A bank gate is not treated that way: it is a load of the
local or gated tree that covers its flops, so the tree builder balances the gate's clock pin with the registers
of that tree and the gate needs no pad. Its enable then has almost the whole cycle, less the gate's setup, where
a gate on a trunk tap would see the clock about 1.7 ns ahead of its flops.

Before the tree is built, each gate's flops are split into leaves of at most eight flops within 60 um (a flop
and its nearest flops, taken from the west), and every leaf but the first gets a clone of the gate on the same
clock, enable and test enable. A clone is placed at the centre of its flops. It drives them through one
``sg13g2_buf_2`` when it has more than four flops or they spread over more than 30 um, and drives them directly
otherwise, because ``sg13g2_slgcp_1`` has the drive of a single-strength cell and the clock slew at a register
may not exceed 150 ps at the typical corner. The placer spreads a bank's flops after their data logic, so the
93 gates become 822 gates in all (729 clones), with 529 buffers behind them. A clone's clock pin costs 3 uW
while its parent clock runs, and a clone with a single flop about breaks even in the engine. The flops behind a
bank gate arrive one gate and at most one buffer after the leaf registers of their tree. Timing repair sees that
offset, and no pad is added for it.

The clones' test enables join the scan enable nets, which the functional constraints hold by case analysis, so
the clock stage runs its design repair after the tree with the case analysis lifted, as the scan stage does.

Floorplan, pins and grid
~~~~~~~~~~~~~~~~~~~~~~~~

The die, core, macro positions, strap pitches and decap rule are release 1.1's. The level's floorplan script
(``flow/tusk_eq_lp/floorplan.tcl``) runs release 1.1's and places every pin on its rectangle of the committed
``views/tusk_eq.lef`` instead of leaving the positions to the pin placer. ``scripts/lef_compare.py`` compares the
level's abstract with that file: size, class, each pin by name with its direction, use, layers and rectangles in
any order, and the obstructions. The per-pin antenna areas are left out, because they follow the routing inside
the block. The self-test of the comparison includes a copy of the reference with one pin moved by 0.01 um, which
must fail.

The level's final cells fill 0.53 of the rows (682,263 of 1,292,504 um2 in a trial layout, 691,807 um2 in release
1.1's), so global placement packs to release 1.1's density of 0.60. On the floorplan check's measure (cells and
macros over the core) those cells give 0.61, and the limit is 0.63. The static drop analysis reads release 1.1's
feed points, since the grid is the same.

Spare cells and spare clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare grid is release 1.1's, 50 clusters. Each cluster holds release 1.3's kinds with scan flip-flops
(``sg13g2_sdfrbpq_1``) and one spare clock gate (``sg13g2_slgcp_1``), 19 spares in all. The 950 spares are 2.7%
of the level's other 34,896 logic and clock cells (ties, diodes, decap and fill aside), more than release 1.1's
2.3% because the netlist is smaller and each cluster holds one cell more. The gate's clock comes from
the nearest leaf with room, of ``clk_fabric`` in the west zone and of ``clk_core`` elsewhere, its enable (GATE) is
on a tie-low cell of its own, its test enable (SCE) is on the nearest scan enable net with room, and its output
clocks the cluster's two flip-flops. The flip-flops therefore draw no clock power in the functional mode and are
clocked in the shift mode, which sign-off needs to count them as clocked. The tie cell planned for SCE is left
free, alone on its net. The floorplan check counts the spare flip-flops by the clock port behind their
gate, and the clock report counts them as held off in the functional mode and fails one that is clocked there.

A metal-only change that needs a register makes it from a spare flip-flop of a cluster near the logic, and
enables the cluster's gate:

1. D takes the register's next state, and RESET_B moves from its tie cell to a reset net of the register's clock
   domain with room under the fanout limit.
2. The gate's GATE moves from its tie cell to the register's enable or, for a register that loads on every
   cycle, to the output of a spare inverter of the cluster whose input stays on its tie cell.
3. The flip-flop joins a scan chain as in the compact derivative (SCE to the chain's scan enable net, SCD from its
   last flop, Q to its ``scan_out`` buffer, one more line in the chain list); otherwise its SCE and SCD stay on
   their tie cells and the register is left out of scan, which full scan does not allow for a lasting change.

The second flip-flop of the cluster stays behind the same gate, so its gate follows the first register's enable.

Power recovery
~~~~~~~~~~~~~~

After the second timing ECO round, ``flow/tusk_eq_lp/power_recovery.tcl`` downsizes cells on paths with slack
to spare on the routed database, highest power first and to the smallest size that keeps +0.12 ns setup and
+0.03 ns hold with the kit's cells at the cell, at the drivers of its inputs and at its loads. Clock-network
cells, clock gates, flops, spares, ties, decaps and fill, dont-touch cells, drivers of macro inputs, cells on
nets of more than 30 fF of wire and cells near paths within 0.03 ns of their bar are left alone. The resizes are
routed as release 1.1's ECO routes its changes. The stage then extracts its own result and runs the antenna,
slew and load checks and both modes at the slow and fast corners on both revisions of the cell Liberty; it takes
back each resize that is a receiver on a net over the antenna rule, drives a slew or load violation, or sits on a
path under its bar, and routes again, for at most four rounds. It fails if any violation remains.

Verification
------------

The reference model (``model/tusk_eq_model.py``) is bit-exact. Its own tests compare it with a double-precision
solution of the same cascaded sections and with an exponentially weighted batch solution of the full joint
regressor, and replay the slot table. It writes the testbench's vectors into ``tests/cases``.

The self-checking testbench drives the ports only and compares every tap word with the model. Its runs are the
sustained workload (four windows back to back, which prints the window time and gives the activity for power),
random stalls on both streams, every k and out-of-range k writes, saturating inputs and division overflow,
start while busy and with the ring full, a status read in the cycle after START, each reset alone in mid
traffic at its minimum length and in each cycle of a command transfer, both resets together, and an access in
the first cycle after each reset ends.
