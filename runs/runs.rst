Runs
====

One row for each run that decided something. WNS, TNS and hold are at the slow corner (SS, 0.63 V, 100 C) with 35 ps of setup uncertainty and 5% OCV, on ideal clocks with placement parasitics until a clock tree exists. From route-1 on they are the sign-off run's, on extracted parasitics with propagated clocks, and hold is the worst over the slow, typical and fast corners. Area is the standard-cell area with taps and buffers, and utilization is over the L-shaped core with the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-2
     - 41bb79a
     - synthesis, COEF_BLOCKS = 2
     - 
     - 
     - 
     - 
     - 
     - 9,853 (75,266 cells)
     - First synthesis and COEF_BLOCKS
   * - synth-coef1
     - 41bb79a
     - synthesis, COEF_BLOCKS = 1
     - 
     - 
     - 
     - 
     - 
     - 8,874 (70,483 cells)
     - First synthesis and COEF_BLOCKS
   * - place-1
     - 41bb79a
     - floorplan, stopped at macro placement
     - 
     - 
     - 
     - 
     - 
     - 
     - Placement of the trial netlist
   * - place-2
     - 41bb79a
     - detailed placement
     - -49.4
     - -393.7
     - 
     - 
     - 
     - 11,465 (56.5%)
     - Placement of the trial netlist
   * - place-3
     - bd8741b
     - detailed placement, global route probe
     - +8.4
     - 0
     - +19.6 (SS only)
     - 0
     - not run
     - 11,410 (56.3%)
     - Placement of the trial netlist
   * - place-4
     - bef9910
     - detailed placement, global route probe
     - -2.1
     - -2.1
     - +19.1 (SS only)
     - 0
     - not run
     - 11,438 (56.4%)
     - Placement of the trial netlist
   * - cts-1
     - 1cb2733
     - clock trees and repair at both corners
     - +6.8
     - 0
     - +5.0 (SS and FF, estimated)
     - 
     - 
     - 
     - First full pass to GDS
   * - route-1
     - 1cb2733
     - routed, GDS, full sign-off run
     - +20.1
     - 0
     - -4.0 (FF, 9 scan links)
     - 0
     - 0
     - 11,955 (58.5%)
     - First full pass to GDS
   * - eco-1
     - 27c999f
     - ECO on route-1, stopped in detailed routing (DRT-1231)
     - 
     - 
     - 
     - 
     - 
     - 
     - First full pass to GDS
   * - hold-1
     - 82e4738
     - route-1's database timed with three parasitic sources
     - 
     - 
     - -3.96 (FF, own SPEF per corner and sign-off's)
     - 
     - 
     - 
     - Closure of the A-stepping
   * - cts-2
     - 243b5ec
     - route-1's placement, new tree hooks, global route
     - +0.4 (estimate)
     - 0
     - +14.0 (estimate, 14 ps margin)
     - 0
     - 
     - 11,994 (bins to 86.5%)
     - Closure of the A-stepping
   * - place-5
     - 243b5ec
     - PLACE_DENSITY 0.55, placement and tree
     - 
     - 
     - 
     - 
     - 
     - bins to 61.6% placed, 85.8% after the tree
     - Closure of the A-stepping
   * - place-6
     - 243b5ec
     - partial blockages round the macros, placement
     - 
     - 
     - 
     - 
     - 
     - bins to 70.2% placed
     - Closure of the A-stepping
   * - place-7
     - 7dba863
     - flops padded in global placement, placement and tree
     - 
     - 
     - 
     - 
     - 
     - bins to 67.3% placed, 83.5% after the tree
     - Closure of the A-stepping
   * - eco-2
     - 1f00878
     - ECO on route-1, stopped in the third router pass (DRT-1231)
     - 
     - 
     - 
     - 
     - 
     - 
     - Closure of the A-stepping
   * - route-2
     - 7dba863
     - clean pass to GDS, full sign-off run
     - -10.1
     - -159
     - +0.5 (FF)
     - 0
     - 0
     - 11,969 (bins to 85.8%)
     - Closure of the A-stepping
   * - eco-b-1
     - 922abc5
     - B-stepping ECO, killed for memory in detailed routing
     - 
     - 
     - 
     - 
     - 
     - 
     - Closure of the A-stepping
   * - eco-b-2
     - 922abc5
     - B-stepping ECO alone, ended by the session's stop in the first router pass
     - 
     - 
     - 
     - 
     - 
     - 
     - Closure of the A-stepping
   * - eco-3
     - e93944e
     - A-stepping ECO on route-2: four threshold swaps, no wire changed
     - +14.5
     - 0
     - +0.5 (FF)
     - 0
     - 0
     - 11,969 (bins to 85.8%)
     - Closure of the A-stepping
   * - eco-b-3
     - e5967c0
     - B-stepping ECO on eco-3's first database, whose swapped cells had lost eight wires; stopped in the first router pass
     - 
     - 
     - 
     - 
     - 
     - 
     - Closure of the A-stepping
   * - eco-b-4
     - e5967c0
     - B-stepping ECO on eco-3: routed clean in 1 h 5 min, stopped by the check of the frozen clock wires (338 clock nets rerouted)
     - 
     - 
     - 
     - 
     - 0
     - 
     - Closure of the A-stepping
   * - eco-b-5
     - e5967c0, routing session of 6875782
     - routing session again by hand on eco-b-4's repair database, writing its results; sign-off run on them
     - +21.2
     - 0
     - -0.49 (FF)
     - 0
     - 0
     - 11,975 (bins to 85.8%)
     - Closure of the A-stepping
   * - eco-b-6
     - trial of 8e928b3's repair session, slew margin 20%
     - repair session of the B-stepping's ECO alone, with a 20% slew margin and the flops left out of the threshold swap
     - 
     - 
     - 
     - 
     - 
     - 
     - Closure of the A-stepping
   * - eco-b-7
     - 1a08322
     - B-stepping ECO with 8e928b3's repair (2,550 cells added, 45 moved) and the clock nets held as special nets; two routing attempts, the second left 13 violations against held clock wires and crashed while writing its results
     - 
     - 
     - 
     - 
     - 13
     - 
     - Closure of the A-stepping
   * - eco-b-8
     - a9ad6e1
     - B-stepping ECO of record: eco-b-7's repair, routed without the hold in one attempt (1 h 25 min); 294 clock nets' wires changed; sign-off OPEN (setup SS -2.9 ps, 21 pins over 110 ps)
     - -2.9
     - -5.8
     - +1.9 (FF)
     - 0
     - 0
     - 12,236 (bins to 88.1%)
     - Closure of the A-stepping
   * - eco-b-9
     - the stage run by hand at 5e46eb6, taken into make eco-b at a3268ff
     - B-stepping of record: eco-b-8 with the A-stepping's threshold-swap stage (flow/eco.tcl) on its extracted wires with the B constraints, 30 swaps, nothing moved or rerouted; sign-off OPEN (19 pins over 110 ps)
     - +10.9
     - 0
     - +1.9 (FF)
     - 0
     - 0
     - 12,236 (bins to 88.1%)
     - Closure of the A-stepping
   * - eco-b-10
     - the stage of db8634e run by hand on eco-b-8
     - trial: eco-b-8 with the ECO stage's threshold swaps for transition before those for setup (10 swaps, nothing moved or rerouted); working sign-off run of timing and electrical: 13 pins over 110 ps on three nets that no swap reaches
     - +10.9
     - 0
     - +1.9 (FF)
     - 0
     - 0
     - 12,236 (bins to 88.1%)
     - Closure of the A-stepping
   * - eco-b-11
     - by hand on eco-b-10, scripts of a6c28bf
     - trial of a second repair-and-route round for the last 13 pins: 4 buffers in 3 nets, nothing moved; both routing sessions ended by the kernel for memory in the router's first pass, beside other runs
     - 
     - 
     - 
     - 
     - 
     - 
     - Closure of the A-stepping
   * - release-try
     - A built at cee319b, make release at 186cdf7
     - make eco from an empty build/ (2 h 51 min, byte for byte route-2 and eco-3), the B-stepping's ECO (1 h 52 min, eco-b-10's result); both sign-off steps refused --record with --release
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.0
   * - release 1.0
     - 1619c58
     - make release on release-try's build/, both ECO stages current; A: SIGNOFF PASS with the release bars, density check fails; B: SIGNOFF FAIL (13 pins over 110 ps at SS, open in the pending list)
     - +14.5 (A), +10.9 (B)
     - 0
     - +0.5 (A, FF), +1.9 (B, FF)
     - 0
     - 0
     - 11,969 (A), 12,236 (B)
     - Release 1.0
   * - route-2r
     - ab2abf5 (release 1.0's flow inputs)
     - make eco from an empty build/ at 10 threads: synthesis 75,748 cells, placement, tree and global route as route-2; detailed routing stopped in its second pass to give the machine to tap-3
     - 
     - 
     - 
     - 0
     - 
     - 12,116 (global route)
     - Closure of the A-stepping
   * - tap-3
     - d502041 (flow), b004b9c (ECO stage and flow-timing)
     - route-2r's placement, tree with the SRAM tap search's fitted clock wire estimate (0.0097, 0.15) and 2 ps aim, routed at 10 threads (0 violations), ECO stage (4 threshold swaps), full sign-off run in a second checkout: SIGNOFF PASS, with the lock check not applicable there; own checks pass but check-utilization (85.6%); check-sram-clock passes (40.9 to 55.7 ps); flow-timing within 0.01 ps of sign-off at FF
     - +18.2
     - 0
     - +2.8 (FF)
     - 0
     - 0
     - 11,967
     - Closure of the A-stepping
   * - ctsdef
     - d502041
     - the new tap search with its defaults from route-2r's placement at 10 threads: 4_cts.odb equal byte for byte to route-2r's
     - 
     - 
     - 
     - 
     - 
     - 
     - Closure of the A-stepping
   * - ctsmake
     - 573cc78
     - make cts with tap-3's tap search as make's defaults, from route-2r's placement at 10 threads: 4_cts.odb equal byte for byte to tap-3's (4 threads); make eco then found the routed stages current and gave an ECO database equal to tap-3's (4 swaps); layout checks pass but check-utilization (85.6%), check-sram-clock 40.9 ps at the earliest-or-latest pin
     - 
     - 
     - 
     - 
     - 
     - 
     - Closure of the A-stepping
   * - pa-held, pa-a, pa-def, pa-noap
     - 573cc78
     - the router's pin access alone (4 threads, about 8 minutes) on A with the clock nets held: crash in updateDbAccessPoints from the .odb, none on A unheld, on the held database read from DEF, or with the stored access points removed
     - 
     - 
     - 
     - 
     - 
     - 
     - Closure of the A-stepping
   * - dens-5a, dens-5b, dens-5c
     - 988b456
     - fifth density attempt at the tree, from route-2r's placement at 2 threads: dummy loads off (82.7%, 14 bins), with BUFx4f leaves (83.2%), with larger sink clusters (82.8%); tap-3's tree 85.2% at the same stage; every gated clock keeps 9 BUFx12; none taken
     - 
     - 
     - 
     - 
     - 
     - 
     - Closure of the A-stepping
   * - eco-b-12
     - 7fb4fc9, 8556cb1
     - B-stepping on tap-3's A with every clock net held (stored access points removed): repair as eco-b-7; routing attempts 1 and 2 stopped in pass 2 on DRT-1231 (pins across a tile edge with their access points on one side); attempt 3, with 21,193 such nets routed afresh, ended at 4 M2 shorts at new buffers' outputs under held gated-clock wires; no database
     - 
     - 
     - 
     - 
     - 4
     - 
     - Closure of the A-stepping
   * - eco-b-13
     - 820abf3, b014fec, 18684b4
     - eco-b-12 with new and moved cells kept off the sites under the clock wires on M2: route 0 violations, 0 of 1,638 clock nets changed; 4 pins over 110 ps at SS after the route, 0 after 3 threshold swaps (last stages by hand); partial sign-off run (--only): slack, frozen, equiv pass, transition passes (109.6 ps), routing fails on 316 corner-spacing violations between new signal wires and the held clock wires that the router did not report; ECO audit fails on one cloned gate; density 87.3%
     - +4.1
     - 0
     - +3.2 (FF)
     - 0
     - router 0; sign-off 316 corner-spacing violations beside held clock wires
     - 
     - Closure of the A-stepping
   * - drc-b13
     - 0e1f237
     - the router's rule check (drt::check_drc) on eco-b-13's databases: a box round the first sign-off place finds no signal-clock violation in the held database and two in the released one (A, held and released alike have 3 between signal nets); whole die 1,535 violations (45.6 GB at 8 threads); eco/b_drc.tcl in 4 strips: 324 signal-clock violations (every one of the sign-off command's 316 places among them), 1,124 others (35.4 GB, 7.5 min)
     - 
     - 
     - 
     - 
     - 324 signal-clock violations (router's check)
     - 
     - Closure of the A-stepping
   * - eco-b-14
     - 0e1f237, 8081a84, 48cce64
     - the head's B-stepping (no gate cloning: none cloned) with the rule check and repair passes: route 0 violations, 0 of 1,638 clock nets changed after every pass; signal-clock violations 326 after the route, 160 after the first pass (308 + 27,800 nets routed again), 69 after the second (155 + 1,952 nets; two attempts stopped on DRT-1231, one ended at 3 shorts with widened M2 blockages); no final database
     - 
     - 
     - 
     - 
     - 326, 160, 69 signal-clock violations (router's check)
     - 
     - Closure of the A-stepping
   * - eco-b-15
     - 545331e
     - eco-b-14's repair-session database held again with every clock wire's metal above M1 also copied as routing obstructions (166,603), which the router keeps corner spacing from: route 0 violations in 46 passes (42 min, 35.0 GB), 0 of 1,638 clock nets changed; 7 signal-clock violations in the router's check (326 in eco-b-14), none of them in A; after one repair pass (7 + 143 nets, router 0) 0 signal-clock violations, 0 clock wires changed; 4 pins over 110 ps and setup -3.7 ps after the route, 0 and +10.2 ps after 16 threshold swaps; partial sign-off run: slack, electrical, frozen, routing rules, placement, equiv, clocks pass; ECO audit 0 faults (no clone)
     - +10.2
     - 0
     - +2.5 (FF)
     - 0
     - router 0; sign-off routing rules pass (7 signal-clock violations in the router's check after the route, 0 after one repair pass)
     - 
     - Closure of the A-stepping
   * - dens-6a
     - a989e45 and ``scripts/dens6_cluster.tcl``
     - sixth density attempt, each clock gate's flops as one global placement cluster, from tap-3's ``3_2_place_iop.odb`` at 4 threads: the timing-driven global placement stops with RSZ-2008 (twice); without timing-driven placement (not comparable) the flops lie within 6.7 x 6.8 um a gate, 21,070 repair buffers, 79.2% and 39 bins over 70% at placement; not taken to the tree
     - 
     - 
     - 
     - 
     - 
     - 
     - Closure of the A-stepping
   * - dens-6b
     - a989e45 and ``scripts/dens6_tiles.tcl``
     - sixth density attempt, each coefficient word's flops in its own tile of the buffer after the flow's timing-driven global placement, legalized: 13.3 x 4.6 um a gate (tap-3: 79.3 x 30.0), 14,691 repair buffers (tap-3: 176), wire length 809,768 um (436,156), 99.9% and 48 bins over 70% at placement (tap-3: 66.2%, none); not taken to the tree
     - 
     - 
     - 
     - 
     - 
     - 
     - Closure of the A-stepping
   * - rel11
     - a989e45
     - release 1.1's build of record: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty ``build/``; A equal byte for byte to tap-3 at every stage (route 1 h 41 min, 32.7 GB); ``make eco-b`` from its start (1 h 55 min) gives a B database equal byte for byte to eco-b-15's, 0 clock wires changed, 7 then 0 signal-clock violations; sign-off run of B with ``--record``: SIGNOFF PASS (30 checks, both planted ECO faults fail the ``rtl`` proof); own checks of B pass but density (87.3%); sign-off run of A with ``--record``: SIGNOFF PASS, own checks pass but density (85.6%); ECO audit 0 faults
     - +10.2
     - 0
     - +2.5 (FF)
     - 0
     - router 0; sign-off routing 0 violations, DRC deck 0 (80 of 400 windows)
     - 12,233
     - Release 1.1
   * - release 1.1
     - bf58c14
     - ``make release`` on rel11's ``build/``, every flow and ECO stage current by its content stamps (1 h 26 min): A SIGNOFF PASS with the release bars (29 checks), B SIGNOFF PASS with the release bars (31 checks, both planted ECO faults fail the ``rtl`` proof), ECO audit 0 faults; ``make release`` fails on ``own-checks-a`` and ``own-checks-b``, density alone (85.6%, 87.3%)
     - +18.2 (A), +10.2 (B)
     - 0
     - +2.8 (A, FF), +2.5 (B, FF)
     - 0
     - router 0; sign-off routing 0 violations, DRC deck 0 (80 of 400 windows)
     - 11,967 (A), 12,233 (B)
     - Release 1.1
   * - tree-bins
     - a37210c and ``scripts/tree_bins.py``
     - density probe of release 1.1's A database in the 16 bins over 70%: every tree buffer there a BUFx12, mostly under gated clocks; all of them at BUFx2 and no dummy load leave 8 bins over 70% (70.2 to 80.7%), 7 of the bands without the syntax ports' hold buffers; no run
     - 
     - 
     - 
     - 
     - 
     - 
     - Closure of the A-stepping
   * - dens-8a to dens-8e
     - 67acc8e and ``scripts/dens8_cts_post.tcl``, ``scripts/dens8_run.sh``
     - eighth density attempt, trial folders from rel11's placement, judged at the tree: the gated sub-trees' 576 buffers as BUFx4f and no dummy loads (dens-8a: 81.6%, 11 bins, bands 70.2 to 73.9%); PLACE_DENSITY 0.55 (dens-8b: 82.5% in the syntax corner, 1,936 hold buffers, SRAM taps out of the window); cells of dense bins padded and legalized again (dens-8c P 65 S 1: 73.6%; dens-8d P 60 S 3: 71.2%, 3 bins; dens-8e on dens-8b: 71.9%, 1 bin)
     - +2.1 (tree, estimate)
     - 
     - +10.6 to +14.0 (tree)
     - 
     - 
     - 
     - Closure of the A-stepping
   * - dens-8f
     - 67acc8e and ``scripts/dens8_cts_post.tcl``
     - dens-8a with the dense bins' cells padded by 4 sites (P 60): 71.5%, 1 bin at the tree; taken to global route: no overflow, 72.0%, 2 bins, wire length 789,891 um (tap-3 730,989), 77 hold buffers; not taken
     - +0.9 (global route, estimate)
     - 0
     - +12.2 (tree)
     - 0
     - 
     - 
     - Closure of the A-stepping
   * - dens-8g
     - 67acc8e and ``scripts/dens8_cts_post.tcl``
     - dens-8a with P 55 S 4: 141 bins and 52,385 cells padded, detailed placement failed (DPL-0036)
     - 
     - 
     - 
     - 
     - 
     - 
     - Closure of the A-stepping
   * - dens-8h
     - 7e5abd9 and ``scripts/dens8_cts_post.tcl`` (padding by width)
     - dens-8a with the cells of bins over 60% padded by 0.27 of their width a side: 76.7% at the tree, cells pushed into the next unpadded bins; 77.2% at global route
     - +0.6 (global route, estimate)
     - 0
     - +6.8 (tree)
     - 0
     - 
     - 
     - Closure of the A-stepping
   * - dens-8i
     - 7e5abd9 and ``scripts/dens8_cts_post.tcl`` (padding by width)
     - dens-8a with the cells of bins over 55% padded by 0.27 of their width a side (52,385 cells): ``check-utilization`` passes at the tree (65.7%) and at global route (67.8%, no overflow, wire length 821,490 um, 94 hold buffers at the stage); candidate for the next A-stepping, not taken into release 1.1
     - +1.1 (global route, estimate)
     - 0
     - +5.3 (tree)
     - 0
     - 
     - 
     - Closure of the A-stepping
   * - spread-1
     - 0fa1475 with the step's drafts before aeb279b, in trial copies (``scripts/tree_trial.sh``)
     - tap-3's placement, dens-8a's tree; spreading after repair with the clock cells and flops held, 55%: 73.2% at the tree, 11 bins over 70%; matching +1.5 ps (last buffer as BUFx4)
     - +2.1 (tree, estimate)
     - 0
     - +13.3 (tree, FF)
     - 
     - 
     - 
     - Release 1.2
   * - spread-2
     - as spread-1
     - spreading before the tree, 55%, tree share 0.12: placed 66.2% to 62.6%; 81.0% at the tree at (0, 10), the hold repair's corner, bands 70.1%; SRAM estimate 39.8 to 63.9 ps
     - +2.1 (tree, estimate)
     - 0
     - +14.0 (tree, FF)
     - 
     - 
     - 
     - Release 1.2
   * - spread-3
     - as spread-1
     - as spread-1 at 50%: 73.2%, 11 bins
     - +2.1 (tree, estimate)
     - 0
     - +13.3 (tree, FF)
     - 
     - 
     - 
     - Release 1.2
   * - spread-4
     - as spread-1
     - as spread-2 at 50%: 80.9%, 3 bins
     - +0.3 (tree, estimate)
     - 0
     - +14.0 (tree, FF)
     - 
     - 
     - 
     - Release 1.2
   * - spread-5
     - as spread-1
     - before the tree and after repair, 55% (tree share 0): 71.1%, 1 bin
     - +3.0 (tree, estimate)
     - 0
     - +14.0 (tree, FF)
     - 
     - 
     - 
     - Release 1.2
   * - spread-6
     - as spread-1
     - as spread-5 with 0.4 of the width: legalization failed before the tree (DPL-0036)
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.2
   * - spread-7
     - as spread-1
     - as spread-5 at 50%: 72.0%, 1 bin; SRAM estimate 48.1 to 67.7 ps
     - +2.9 (tree, estimate)
     - 0
     - +13.1 (tree, FF)
     - 
     - 
     - 
     - Release 1.2
   * - spread-8
     - as spread-1
     - as spread-1 with 0.5 of the width: 74.2%, 12 bins
     - -608.8 (tree, estimate)
     - 
     - +14.0 (tree, FF)
     - 
     - 
     - 
     - Release 1.2
   * - spread-9
     - as spread-1
     - after the tree builder (tree held, flops free, before the tap search and matching) and after repair, 55%: 71.1% at (0, 10), 1 bin, bands 63 to 65%; flops moved 0.21 um on average, 4.10 um at most; matching +0.9 ps; SRAM estimate 45.2 to 61.8 ps; a probe with three rounds over a 65% goal after repair: 64.9%, setup -70.3 ps
     - +0.2 (tree, estimate)
     - 0
     - +13.9 (tree, FF)
     - 
     - 
     - 
     - Release 1.2
   * - spread-10
     - as spread-1
     - as spread-9 at 50%: 71.0%, 1 bin
     - +0.2 (tree, estimate)
     - 0
     - +13.9 (tree, FF)
     - 
     - 
     - 
     - Release 1.2
   * - spread-11
     - 1b7fad2 in a trial copy
     - a12-2's tree stage from placement with five rounds after repair and a 63% goal: 65.0% placed, 68.0% with the reserve, as three rounds at 65%; stopped before global route
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.2
   * - spread-12
     - 440b6ca's ``flow/grt_post.tcl`` in a trial copy (three rounds)
     - global route from a12-2's tree database with the pass after its repairs: 68.4% to 66.4% placed (70.9% to 69.5% with the reserve); density picture ``runs/img/spread-12-density.png``
     - +2.1 (global route, estimate)
     - 0
     - +11.4 (global route)
     - 
     - 
     - 
     - Release 1.2
   * - spread-13
     - c648da5 in a trial copy
     - a12-4's flow from global placement at ``PLACE_DENSITY`` 0.55, to global route (14 min 22 s): 63.1% placed, 64.7% with the reserve, 117 bins over 55% (a12-4: 164), wire length 856,001 um, 282 slew and 302 hold buffers at the stage; 1,986 hold buffers at the tree; SRAM estimate 48.1 to 61.4 ps
     - +6.4 (global route, estimate)
     - 0
     - +14.0 (global route)
     - 
     - 
     - 
     - Release 1.2
   * - a12-1
     - aeb279b
     - A-stepping, first try: three rounds after the tree builder cost 315 ps of setup and the SRAM taps ended up to 18 ps off their aim; stopped in the tree stage
     - -315.3 (after the spreading)
     - 
     - 
     - 
     - 
     - 
     - Release 1.2
   * - a12-2
     - 1b7fad2
     - A-stepping, second try: 65.0% at the tree (68.0% with the reserve); global route's repair added 719 slew and 64 hold buffers: 68.4% (70.9% with the reserve), wire length 838,385 um; stopped in detailed routing
     - +1.9 (tree, estimate)
     - 0
     - +14.1 (tree)
     - 
     - 
     - 
     - Release 1.2
   * - a12-3
     - 440b6ca
     - A-stepping, third try: ``repair_design`` in the tree stage's session crashed (signal 11, ``dbNetwork::findFlatDbNet``)
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.2
   * - a12-4
     - c648da5
     - A-stepping, fourth try, ``make grt``: 64.8% at the tree (``check-utilization`` passes; 65.4% predicted for B); SRAM estimate 45.7 to 54.4 ps; global route: wire length 977,949 um, 1,491 slew and 108 hold buffers from its repair, 64.6% after the pass that follows (66.3% predicted for B); its incremental route after that pass stopped unfinished after 45 min
     - +1.9 (tree, estimate)
     - 0
     - +14.2 (tree, FF)
     - 
     - 
     - 
     - Release 1.2
   * - spread-14
     - e9876c9
     - Trial of the tap search's target measured again, from spread-13's placement (4 threads): target 324.2 ps with the taps in place against 320.1 ps before them; about 3.5 min a pin in the look; stopped in the first look
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.2
   * - drc-11
     - 9bde754
     - The router's rule check on release 1.1's A against B's: 1,158 and 1,193 markers, 481 in both; none of B's 712 own markers under the least spacing, corner spacing or width in the merged metal
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.2
   * - eco-sram
     - 847e959
     - The A-stepping's ECO stage with the SRAM clock step, on release 1.1's A (trial folder, 4 threads): offsets equal to ``check-sram-clock``'s; an SLVT SRAM clock buffer moves its pin 19.1 to 19.6 ps earlier; two swaps kept and one taken back with a trial window of 43 to 62 ps, none with the flow's 40 to 60 ps; every wire kept
     - +11.6 (after the stage's swaps)
     - 0
     - +5.5 (FF)
     - 
     - 
     - 
     - Release 1.2
   * - rel12-1
     - 6967472 (tree), 847e959 (ECO stage)
     - Release build of release 1.2 from an empty ``build/``, first routed A-stepping: ``check-utilization`` PASS 63.8%; detailed routing 0 violations (1 h 59 min); 187 pins over the transition limit after the ECO stage (387 before it); ``check-clock-slew`` FAIL 87.2 ps (gated sub-trees' BUFx4f roots); ``check-sram-clock`` PASS 43.4 to 59.5 ps; not signed off
     - +25.6 (ECO stage, before its swaps)
     - 0
     - +1.5 (ECO stage, slow)
     - 0
     - 0
     - 
     - Release 1.2
   * - rel12-2
     - ae8d0a8
     - rel12-1 from global route on, with repair_design after the global route's last spreading pass and the ECO stage's clock-slew step: 1 pin over the transition limit at global route; detailed routing 0 violations (1 h 55 min); ``check-utilization`` PASS 64.6% (65.7% predicted for B), ``check-clock-slew`` PASS 76.5 ps; 3 pins 1.6 to 1.9 ps over the transition limit; ``check-sram-clock`` FAIL (36.2 to 52.3 ps, 3 pins outside); sign-off FAIL (electrical: 3 slew pins, 11 ``scan_out`` ports without port buffer; slack: hold -2.5 ps at SS; record: wire 647,760 um against release 1.1's 575,960), 26 groups passed
     - +21.1 (sign-off)
     - 0
     - -2.5 (sign-off, SS)
     - 0
     - 0
     - 
     - Release 1.2
   * - eco-flop, eco-order
     - 049e0ec, 46f177d
     - The ECO stage on rel12-2's routed database (trial folders, 4 threads): scan flops may take their SLVT twins for transition (0 pins left over), and the clock-slew step before the SRAM step (3 SRAM clock buffers to SLVT; 17 pins 40.6 to 58.4 ps by the stage's reading); 63 swaps
     - +26.9
     - 0
     - +2.0 (slow)
     - 
     - 
     - 
     - Release 1.2
   * - rel12-3
     - 1aaa26a
     - rel12-2's routed database through the ECO stage again (049e0ec, 46f177d): 63 threshold swaps; ``check-clock-slew`` PASS 76.5 ps, ``check-sram-clock`` PASS 40.3 to 58.4 ps (0.3 ps inside); no other check or sign-off run yet
     - +26.9 (ECO stage)
     - 0
     - +2.0 (ECO stage, slow)
     - 0
     - 0
     - 
     - Release 1.2
   * - t15
     - 05bc60e
     - The tree stage's two fixes alone on rel12's tree snapshot (trial folders, 1 to 2 threads, placement estimate): gated roots as ``BUFx6f`` read 54.2 to 71.1 ps at SS (``BUFx4f``: 73.3 to 91.7 ps); the scan reordering keeps all 32 ``scan_out`` port buffers (FLW-0848), and its new check fails on the old reordering (FLW-0847)
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.2
   * - rel12b (trees 1 to 3)
     - 325102d, 14b73e8, 6d0175b
     - Release build again from an empty ``build/`` (placement at ff1d8d4, inputs unchanged since): each tree keeps the 32 ``scan_out`` port buffers and puts ``BUFx6f`` at the 64 gated roots; the first two left SRAM clock pins 62.5 to 63.4 ps (two looks) and 40.1 to 58.3 ps (five looks, pins moving among the root's delay nets) before the mean by the tap search's estimate, which extraction reads 4.5 ps earlier on average; the third (all 17 pins in each trial, aim 45 ps) 38.4 to 48.7 ps, 66.3% predicted for B at global route (820,551 um), but engine 0's context-bank SRAM buffers' inputs at 95.5 ps on the M5 estimate; each stopped before or early in detailed routing
     - +1.2 (global route, third tree)
     - 
     - +14.0 (global route, third tree)
     - 
     - 
     - 
     - Release 1.2
   * - t16
     - 6f79492
     - Input slew of the SRAM clock buffers on four estimates (trial folders, 1 thread a case): rel12-1's ``clknet_3_4_0`` buffers 65.0 (tap search's estimate), 82.0 (M5), 83.0 (global route) and 76.3 ps (extracted); the third tree's ``clknet_3_5_0`` buffers 65.6, 95.5 and 95.4 ps, not routed
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.2
   * - rel12b (trees 4 and 5)
     - 6f79492, 56c94fd
     - The tap search's looks with the SRAM buffers' input slew on the M5 estimate in their score (limit 78 ps): the fourth tree ranked taps against the M5 estimate's target and was stopped in its first look; the fifth took the worst input from 94.9 to 77.6 ps in three looks, with the pins 38.1 to 49.8 ps before the mean by the search's estimate, the trees matched within 0.2 ps (SS), 67.6% predicted for B at the tree's end; global route 820,572 um, 64.8% placed and 66.1% predicted for B, setup +1.5 ps, hold +9.0 ps, 4 pins over transition; detailed routing stopped unfinished by the session's end, build folder not kept
     - +5.7 (tree stage, fifth tree)
     - 
     - +14.0 (tree stage, fifth tree)
     - 
     - 
     - 
     - Release 1.2
   * - fn-30
     - 6d505bf
     - The sign-off command's lock, design, bench, mutants and coverage checks on the mended RTL (12 cores): all pass; bench 16 of 16 with the new stray, repeat and zero_words tests; 1,409,400 macroblocks/s; mutants 29 of 30 and 18 of 20 (3 survive, one of them new); coverage 2,584 of 2,586 lines and 1,172 of 1,177 branches
     - 
     - 
     - 
     - 
     - 
     - 
     - Replay filter, cabac_zero_word, scan_en and the abstract's cover
   * - tail-30
     - 6d505bf
     - ``make check-tail`` on the mended RTL: fails on the slices with zero words (worst 91 cycles; the workload's 20 to 26), every other slice within 11 cycles
     - 
     - 
     - 
     - 
     - 
     - 
     - Replay filter, cabac_zero_word, scan_en and the abstract's cover
   * - tail-31
     - 6d505bf (RTL), this commit's bench
     - ``make check-tail`` with slices that carry zero words judged against 12 + ceil(3k / 8) and reported apart: passes; 11 of 11 such slices over 12 cycles (worst 91, the listed miss), 103 other slices within 11 cycles
     - 
     - 
     - 
     - 
     - 
     - 
     - Replay filter, cabac_zero_word, scan_en and the abstract's cover
   * - tail-31b
     - 6d505bf (RTL), this commit's bench
     - The same with ``TAIL_LIMIT=8``: fails 11 of 12 runs, on both kinds of slice
     - 
     - 
     - 
     - 
     - 
     - 
     - Replay filter, cabac_zero_word, scan_en and the abstract's cover
   * - rel13
     - 6d505bf, c24cf73
     - New A-stepping of the mended RTL from an empty ``build/`` in a fresh clone (10 threads): synthesis 78,847 cells; the first tree stage stopped in its first SRAM tap look (9 pins in an hour); at c24cf73 the tree stage took 70 min (SRAM pins 34.8 to 49.2 ps before the mean by the search's estimate, 66.6% placed and 67.1% expected for B at its end); global route failed on one gcell of horizontal congestion in engine 0's coefficient-buffer band after its repairs (GRT-0116)
     - +1.0 (tree stage)
     - 
     - +14.0 (tree stage)
     - 1 (incremental global route)
     - 
     - 16,838 (synthesis)
     - Replay filter, cabac_zero_word, scan_en and the abstract's cover
   * - rel13b
     - 8ed42c2
     - rel13's clone pulled to 8ed42c2 (10 threads): tree stage again with best-round spreading (71 min; 65.9% placed, 66.1% expected for B; setup +1.0, hold +14.0 ps); global route passed (864,757 um, no overflow); after the pass that follows it and its slew repair (1,048 buffers) 68.4% placed, 69.6% expected, setup -4.1 ps; detailed routing 43,804, 8,617, 6,963 and 577 violations after its first four iterations (3 h 52 min), not finished when the session's time for landing ran out
     - -4.1 (global route)
     - 
     - +14.0 (global route)
     - 0 (global route)
     - 
     - 
     - Replay filter, cabac_zero_word, scan_en and the abstract's cover
   * - t17
     - c24cf73
     - rel13's global route again from its tree (a copy of its build folder, 10 threads) with ``-allow_congestion`` in ``GLOBAL_ROUTE_ARGS``: the same figures and the same GRT-0116 after the repairs, since the argument does not reach the incremental route
     - 
     - 
     - 
     - 1 (incremental global route)
     - 
     - 
     - Replay filter, cabac_zero_word, scan_en and the abstract's cover
   * - t18
     - c24cf73 and a spreading change
     - rel13's global route again from its tree with each spreading pass keeping its best round: the pass before global route kept round 3 (66.1% expected), 872,852 um, and the incremental route after the repairs passed; after the last pass 64.5% placed, 66.1% expected for B, setup +8.4 ps, hold +13.6 ps; its slew repair after that was stopped unfinished at landing
     - +8.4 (global route estimate)
     - 
     - +13.6 (global route estimate)
     - 0 (incremental global route)
     - 
     - 
     - Replay filter, cabac_zero_word, scan_en and the abstract's cover
   * - rel14
     - 9bedd92 (synthesis to placement), 9492300 (tree stage on)
     - New A-stepping from an empty ``build/`` in a fresh clone (10 threads), with no spreading pass after global route: tree stage as rel13b's (60 min; 65.9% placed, 66.1% expected for B; setup +1.0, hold +14.0 ps); global route 16 min, 864,757 um, no overflow; after ORFS's repairs (507 slew and 81 hold buffers) 68.1% placed and expected, setup +8.6 ps, hold +13.8 ps, 5 pins over the transition limit; detailed routing at 10 threads: 40,164 violations after its first iteration (50.9 min, 30.7 GB), stopped in its second; again at 14 threads: the same 40,164 after 34.7 min, 6,806 after the second iteration (38.5 min, 36.1 GB) and 5,580 after the third (41.1 min); stopped in the fourth at the session's time for landing; started again from its global route database (4d6fb8c, 14 threads): 0 violations after nine iterations (3 h 16 min, 37.7 GB), ECO stage 52 SLVT swaps; flow-timing SS setup +10.53 / hold +6.84 ps, FF hold +5.87 ps; sign-off run of A: SIGNOFF FAIL (clocks: clock slew at TT 120.78 ps of 60, 149 pins; electrical: 3 pins over the transition limit at SS), 25 checks passed
     - +8.6 (global route)
     - 
     - +13.8 (global route)
     - 0 (global route)
     - 
     - 
     - Replay filter, cabac_zero_word, scan_en and the abstract's cover
   * - t21
     - 4d6fb8c with the tree and global route stages' scripts (``flow/config_back.mk``, ``flow/cts_post.tcl``, ``flow/grt_pre.tcl``, ``flow/grt_post.tcl``) of the commit that records its global route
     - rel14's post-tree work again from its tree snapshot (a copy of its build folder, ``make cts-resume``, 10 threads) with each clock buffer moved to its loads' median when over 10 um away: 256 of 1,601 moved, the farthest 70.2 um; tree stage 65.4% placed, 67.4% expected for B, setup +0.3, hold +14.1 ps; gated nets below the roots with a load over 40 um from the driver 10 (rel14: 35), farthest 47.1 um (78.6); global route unfinished at landing; next session: ``check-tree-clock-slew`` on its tree PASS (worst 49.1 ps at TT; rel14's tree 163 pins over, 113.2 ps); global route with the grt stage's last repair (14 output ports buffered, 3 buffers on the reset net): no overflow, 0 pins over the transition limit, 65.3% placed, 66.5% expected for B, setup -22.5, hold +14.0 ps; detailed routing (14 threads) at 5 violations after seven iterations (3 h 24 min of iterations) when the session ended; no routed database, build folder not kept
     - -22.5 (global route estimate)
     - 
     - +14.0 (global route estimate)
     - 0 (global route)
     - 
     - 
     - Replay filter, cabac_zero_word, scan_en and the abstract's cover
   * - rel15
     - t21's results to the tree stage (stamps equal to this commit's), global route at the commit that records it
     - A-stepping of the main checkout: global route with the last repair that also buffers 45 long nets of gates and flops with a pin over 110 ps after their drivers (23 min, 10 threads): 14 output ports and the reset net buffered as in t21, 0 pins over the transition limit, no overflow, 65.3% placed, 66.6% expected for B, setup -22.4, hold +14.0 ps; again with a setup repair at the end of the last repair (26 min): setup +1.9, hold +14.0 ps, 0 pins over the transition limit, no overflow, 66.6% expected for B; detailed routing not started; build folder not kept
     - +1.9 (global route estimate)
     - 
     - +14.0 (global route estimate)
     - 0 (global route)
     - 
     - 
     - Replay filter, cabac_zero_word, scan_en and the abstract's cover
   * - rel16
     - 2b5c9cd (clock-port drivers in the tree stage), from an empty ``build/``
     - A-stepping from an empty ``build/`` (10 threads): synthesis to placement 46 min; tree stage 3 h 3 min (SRAM tap search four looks, pins 28.0 to 54.6 ps before the register mean by its estimate; 2,491 hold buffers after the matching; 68.7% placed, 71.6% expected for B; setup +0.2, hold +14.0 ps; ``check-tree-clock-slew`` PASS, 49.1 ps); global route 1 h 4 min: 1,041,122 um, 1 pin over the transition limit, 69.7% placed, 70.8% expected for B, setup -8.6 ps; not routed; drivers taken out in d2e824f
     - -8.6 (global route estimate)
     - 
     - +13.5 (global route estimate)
     - 0 (global route)
     - 
     - 
     - Replay filter, cabac_zero_word, scan_en and the abstract's cover
   * - t22
     - 42cdc2d (flow equal to d2e824f's)
     - rel16's results to the tree builder's snapshot, post-tree work again without the clock-port drivers (``make cts-resume``, 4 threads): figures equal to t21's (1,099 hold buffers after the matching; SRAM pins 31.3 to 48.8 ps before the register mean by the search's estimate; 65.4% placed, 67.4% expected for B; setup +0.3, hold +14.1 ps); global route (28 min) equal to rel15's: 0 pins over the transition limit, no overflow, 66.6% expected for B, setup +1.9, hold +14.0 ps; detailed routing not started
     - +1.9 (global route estimate)
     - 
     - +14.0 (global route estimate)
     - 0 (global route)
     - 
     - 
     - Replay filter, cabac_zero_word, scan_en and the abstract's cover
   * - late-1
     - this commit's testbench
     - The bench (``--only lock,design,bench``, 4 cores) with the late-answer tests: PASS 16 of 16; with the replay window counted up, closed after 3, 4 or 5 decisions, or never closed: FAIL; with a window of 7: PASS (listed weakness)
     - 
     - 
     - 
     - 
     - 
     - 
     - Scan chain ends and the record
   * - rec-31
     - this commit's RTL and bench
     - ``--only lock,design,bench,size`` with ``--record`` for both configurations: bench_cycles 48,744, bench_macroblocks_per_s 1,409,416, synth_cells 78,834 written to ``runs/signoff.csv``; before it, ``--only lock,design,bench,record`` and ``--only size,record`` failed on those figures against release 1.1's
     - 
     - 
     - 
     - 
     - 
     - 
     - Scan chain ends and the record
   * - t23
     - 5af764b's scan reorder
     - rel17's tree builder snapshot, post-tree steps up to the scan reorder, then the reorder of 5af764b (probe, 2 threads): 29 of 64 chain ends on gated leaves, chain 6's ends 58.9 and 62.9 ps before the register mean at SS on the estimate, one of them the register that 5af764b's routed sign-off run read at 72.6 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - Scan chain ends and the record
   * - fn-31
     - this commit's RTL and bench
     - The CI function checks (``--only lock,design,bench,mutants,coverage,record``, 6 cores, 13 min) with the late-answer tests and the renewed record: all pass; mutants 29 of 30 and 18 of 20, the same three survivors as fn-30; coverage 2,584 of 2,586 lines and 1,172 of 1,177 branches
     - 
     - 
     - 
     - 
     - 
     - 
     - Scan chain ends and the record
   * - tail-32
     - this commit's RTL and bench
     - ``make check-tail`` with the late-answer tests: PASS with its listed miss; 156 slices without zero words within 11 cycles, 11 of 11 slices with zero words over 12 cycles (worst 91), none over its own bound
     - 
     - 
     - 
     - 
     - 
     - 
     - Scan chain ends and the record
   * - rel17
     - 770ec2a's flow (started at 5af764b with the new reorder in place), from an empty ``build/``
     - A-stepping from an empty ``build/`` (10 threads): synthesis to placement 43 min, tree stage 1 h 35 min (tap search three looks, SRAM pins 31.3 to 48.8 ps before the mean by its estimate; chain ends 1.6 to 19.9 ps from the mean; 2,246 hold buffers, all BUFx2; 65.3% placed, 67.7% expected for B; setup +0.5, hold +14.0 ps; ``check-tree-clock-slew`` PASS, 49.1 ps); global route: no overflow at first (877,361 um), then after 759 slew buffers and a setup repair from -149.1 ps one track of overflow in engine 0's coefficient band (GRT-0116); stopped, not routed
     - -149.1 before the repair (global route estimate)
     - 
     - +14.0 (tree estimate)
     - 1 (after ORFS's repairs)
     - 
     - 
     - Scan chain ends and the record
   * - t24
     - 5af764b (its reorder), worktree
     - rel17's tree builder snapshot, post-tree work with ``make cts-resume`` (4 threads, about 2 h): 1,099 hold buffers (1,103 HB4xp67 on the tree database), 67.4% expected for B, setup +0.3, hold +14.1 ps, as t22; not taken to global route
     - +0.3 (tree estimate)
     - 
     - +14.1 (tree estimate)
     - 
     - 
     - 
     - Scan chain ends and the record
   * - g18a
     - 60ec61e's stage without the dont-use list before the first slew repair, and with a route of the whole netlist after every repair
     - rel17's tree stage results, global route stage alone (10 threads): no overflow, 6 pins over the transition limit (worst 226.1 ps behind an HB1xp67), setup -4.9, hold +10.8 ps; not routed
     - -4.9 (global route estimate)
     - 
     - +10.8 (global route estimate)
     - 0
     - 
     - 
     - Global route after the repairs
   * - g18b
     - as g18a with the dont-use list set, three routes of the whole netlist with slew repairs between
     - rel17's tree stage results, global route stage alone (10 threads): no overflow; 73, 9 and 12 pins over the transition limit after the three routes, densest bin 71.7%; not routed
     - -3.0 (global route estimate)
     - 
     - +9.3 (global route estimate)
     - 0
     - 
     - 
     - Global route after the repairs
   * - rel18 (g18c)
     - 60ec61e
     - rel17's tree stage results (stamps equal), global route stage (10 threads, 27 min): no incremental route left overflow, 0 pins over the transition limit, densest bin 70.9% placed, 71.2% expected for B; detailed routing started (make eco, 14 threads), in its first iteration at landing
     - +1.2 (global route estimate)
     - 
     - +10.9 (global route estimate)
     - 0
     - 
     - 
     - Global route after the repairs
   * - g18d
     - 60ec61e's post-route script with g18a's pre-route script, own folder
     - rel17's tree stage results, global route stage alone (1 thread): rel17's overflow after the timing repair reproduced, the route of the whole netlist then clean; 0 pins over the transition limit, densest bin 68.7% placed, 69.1% expected; not routed
     - +2.5 (global route estimate)
     - 
     - +0.7 (global route estimate)
     - 0 (after the route of the whole netlist)
     - 
     - 
     - Global route after the repairs
