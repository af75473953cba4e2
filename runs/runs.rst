Runs
====

One row per flow run that decided something. Figures are at the slow corner unless the column says otherwise;
WNS and TNS are setup slack in the functional mode, hold is the worst hold slack at the fast corner. A dash is a
figure that the stage does not produce.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Utilization
     - Record
   * - ENGINES = 2 first placement
     - cd64c3e
     - detailed placement, ideal clocks
     - +0.244
     - 0
     - -
     - -
     - -
     - 0.564
     - Trial synthesis and engine count
   * - ENGINES = 1 first placement
     - 35087ad
     - detailed placement, ideal clocks
     - -0.018
     - -0.018
     - -
     - -
     - -
     - 0.567
     - Trial synthesis and engine count; First placement with one engine
   * - ENGINES = 1, tap stream credit fix
     - 8dfc8ce
     - detailed placement, ideal clocks
     - +0.215
     - 0
     - -
     - -
     - -
     - 0.567
     - First placement with one engine
   * - First whole sign-off
     - 98203b0
     - GDS, sign-off
     - +0.097
     - 0
     - -0.002
     - 0
     - 0
     - 0.594
     - First whole sign-off run
   * - Second whole sign-off
     - 6096fc7
     - GDS with ECO, sign-off
     - +0.062
     - 0
     - +0.042
     - 0
     - 0
     - 0.594
     - Second and third sign-off runs
   * - Third sign-off (scratch build), stopped after electrical failed
     - 81af2d0
     - GDS with ECO, sign-off
     - pass
     - 0
     - pass
     - 0
     - not run
     - 0.594
     - Second and third sign-off runs
   * - Fourth sign-off (scratch build), stopped after antenna failed
     - 26df67e
     - GDS with ECO, sign-off
     - pass
     - 0
     - pass
     - 0
     - not run
     - 0.596
     - Fourth and fifth sign-off runs
   * - Fifth sign-off (scratch build)
     - 78449e5
     - GDS with ECO, sign-off
     - +0.080
     - 0
     - +0.012
     - 0
     - 0
     - 0.596
     - Fourth and fifth sign-off runs
   * - Sign-off from a clean checkout
     - 0f35b75
     - GDS with ECO, sign-off (PASS), own checks
     - +0.080
     - 0
     - +0.012
     - 0
     - 0
     - 0.596
     - Sign-off from a clean checkout
   * - Port-diode layout, clean clone
     - e2deb97
     - views; sign-off slack, antenna, rebuilt and routing checks
     - +0.229
     - 0
     - +0.025
     - 0
     - -
     - 0.596
     - Release 1.0
   * - make signoff of the port-diode layout
     - 2585ecf
     - GDS with ECO, sign-off (FAIL, record only)
     - +0.229
     - 0
     - +0.025
     - 0
     - 0
     - 0.596
     - Release 1.0
   * - Record renewed on the port-diode layout
     - 2585ecf
     - sign-off with --record (PASS)
     - +0.229
     - 0
     - +0.025
     - 0
     - 0
     - 0.596
     - Release 1.0
   * - Release 1.0, make signoff and --release
     - 31a3f57
     - GDS with ECO, sign-off (PASS), release (PASS), own checks, view check
     - +0.229
     - 0
     - +0.025
     - 0
     - 0
     - 0.596
     - Release 1.0
   * - Release 1.1 first layout (spares, decap)
     - uncommitted, before bc49a8c
     - GDS with ECO
     - -0.050 (kit, flow)
     - -
     - +0.043 (flow)
     - 0
     - -
     - 0.612
     - Release 1.1
   * - Enable buffer in the ECO
     - uncommitted, before bc49a8c
     - GDS with ECO, sign-off --only (constrained FAIL)
     - +0.138
     - 0
     - +0.057
     - 0
     - 0
     - 0.612
     - Release 1.1
   * - Enable buffers in the clock stage
     - uncommitted, before bc49a8c
     - GDS with ECO, sign-off --only (structure FAIL)
     - +0.269
     - 0
     - +0.051
     - 0
     - -
     - 0.612
     - Release 1.1
   * - Clean clone, clocked spare flip-flops
     - bc49a8c
     - GDS with ECO, sign-off with --record stopped at the DRC
     - +0.248
     - 0
     - +0.030
     - 0
     - -
     - 0.612
     - Release 1.1
   * - Record renewed on the release 1.1 layout
     - a8c48b9
     - sign-off with --record (PASS), own checks
     - +0.233
     - 0
     - +0.063
     - 0
     - 0
     - 0.612
     - Release 1.1
   * - Release 1.1, make signoff and --release
     - e680d45
     - sign-off (PASS), release (PASS), own checks
     - +0.233
     - 0
     - +0.063
     - 0
     - 0
     - 0.612
     - Release 1.1
   * - Release 1.1 rebuilt from an empty build folder, base of release 1.2
     - e680d45
     - sign-off (PASS), own checks
     - +0.233
     - 0
     - +0.063
     - 0
     - 0
     - 0.612
     - Release 1.2
   * - Release 1.2 patch routed alone, first to fourth attempts
     - b93f612
     - scratch routing of the patch nets (2, 3, 573, 1 violations, then 0)
     - -
     - -
     - -
     - -
     - -
     - 0.612
     - Release 1.2
   * - Release 1.2 record on the change's layout
     - 5d7d9b3
     - ECO stage, sign-off of the change with --record (PASS), own checks
     - +0.233
     - 0
     - +0.063
     - 0
     - 0
     - 0.612
     - Release 1.2
   * - Release 1.2, clean-checkout make signoff and --release
     - 5d7d9b3
     - both layouts from an empty build folder; sign-off of both configurations (PASS), release (PASS), own checks
     - +0.233
     - 0
     - +0.063
     - 0
     - 0
     - 0.612
     - Release 1.2
   * - Release 1.3 derivative, first run
     - 50d2a47
     - route (0 overflow, 0 violations), first ECO round, sign-off stopped before DRC; kit-revision margin -0.027 ns
     - +0.172
     - 0
     - +0.060
     - 0
     - -
     - 0.743
     - Release 1.3
   * - Release 1.3 derivative, second ECO round and record
     - 2e236a0, d59ef37
     - second ECO round, sign-off with --record (PASS), own checks
     - +0.303
     - 0
     - +0.060
     - 0
     - 0
     - 0.743
     - Release 1.3
   * - Release 1.3, clean-checkout make signoff and --release
     - d59ef37
     - all three layouts from an empty build folder, side by side; sign-off of the three configurations (PASS), the derivative's release run (PASS), own checks, base fingerprint
     - +0.303
     - 0
     - +0.060
     - 0
     - 0
     - 0.743
     - Release 1.3
   * - Release 1.4 level, trial layout
     - uncommitted
     - every candidate group gated, leaves by halving (902 clones); whole sign-off failed electrical (scan enable slew at the clones), rebuilt, record
     - +0.189
     - 0
     - +0.051
     - 0
     - 0
     - 0.606
     - Release 1.4
   * - Release 1.4 level, first record
     - 4080262
     - whole flow and sign-off with --record (PASS, 28.14 mW); kit-revision margin -0.167 ns (register kind)
     - +0.039
     - 0
     - +0.044
     - 0
     - 0
     - 0.603
     - Release 1.4
   * - Release 1.4 level, sizing-only second ECO round and record
     - bd1e6e4, a743cef
     - second ECO round without pin swaps, power recovery, sign-off with --record (PASS, 28.14 mW), own checks (all pass)
     - +0.252
     - 0
     - +0.044
     - 0
     - 0
     - 0.603
     - Release 1.4
   * - Release 1.4, clean-checkout make signoff and --release
     - 0accd9a
     - all four layouts from an empty build folder in three pinned chains; sign-off of the four configurations (PASS), the level's release run (PASS), own checks, base fingerprint; the level's DEF equal to the record's
     - +0.252
     - 0
     - +0.044
     - 0
     - 0
     - 0.603
     - Release 1.4
   * - STATUS mend, level's first flow
     - 73f6904
     - stopped in the scan stage: chain 0 had no flop with a reset to end on
     - +0.064 (placement)
     - 0
     - -
     - -
     - -
     - 0.543
     - STATUS mend
   * - STATUS mend, derivative, release 1.3's second ECO round
     - 73f6904
     - flow to views; sign-off's timing checks passed (figures not kept, run stopped before DRC), kit-revision margin -0.041 ns (register) and -0.034 ns (tap_ready)
     - -
     - -
     - -
     - 0
     - -
     - -
     - STATUS mend
   * - STATUS mend, derivative, sizing-only second ECO round
     - ef90084
     - flow to views; sign-off without the bench passed (goals aside), kit-revision margin -0.039 ns (tap_ready)
     - +0.113
     - 0
     - +0.058
     - 0
     - 0
     - 0.744
     - STATUS mend
   * - STATUS mend, derivative, third ECO round
     - uncommitted
     - sizing-only round on the second round's routed result; sign-off timing +0.102 ns, kit-revision margin -0.058 ns (tap_ready); not taken
     - +0.102
     - 0
     - +0.066
     - 0
     - -
     - -
     - STATUS mend
   * - STATUS mend, level, make signoff with --record
     - 75dff08
     - whole flow in a clone whose build started empty at 73f6904; sign-off with --record (PASS, 30 passed, 28.15 mW), own checks (all pass)
     - +0.285
     - 0
     - +0.049
     - 0
     - 0
     - 0.601
     - STATUS mend
   * - STATUS mend, level, clean-checkout make signoff with --record
     - 3b9c0e3
     - every stage from an empty build folder; sign-off with --record (PASS, 30 passed, 28.15 mW), own checks (all pass); DEF and netlist byte-equal to 75dff08's, GDS equal on all 34 layers
     - +0.285
     - 0
     - +0.049
     - 0
     - 0
     - 0.601
     - STATUS mend
