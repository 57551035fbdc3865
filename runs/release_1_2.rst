Release 1.2
===========

Release 1.2 is to give both steppings the density that the B-stepping's ECO needs (Specification, B-stepping: no 10 um bin placed above 70% of its free area), on a new A-stepping and its B-stepping, with every check passing on both. Release 1.1 (bf58c14) left that limit as the one row of ``signoff/pending``: 85.6% in A and 87.3% in B. This record gives the review of the eighth attempt and the trials that followed it, the spreading step that ``make``'s flow now runs, and the runs of the new steppings. Releases 1.0 (1619c58) and 1.1 (bf58c14) are still built from their commits.

Review of the eighth attempt
----------------------------

dens-8i (run record Closure of the A-stepping, Density, eighth attempt) padded every movable cell of the bins over 55% after the flow's whole post-tree work, the 13,170 scan flops included, and legalized again. Four points followed from reading it, and each is settled below.

1. The flops moved after the tree builder had balanced the leaves on their old places and after the SRAM tap search had aimed the 17 SRAM clock pins from them, and nothing aimed again. The choice between spreading before the tree and spreading after it with the flops and the tree held was to be made from trials at the tree.
2. With ``BUFx4f`` in the gated sub-trees, the matching of the two trees ended 14.1 ps past the match with nine root buffers (tap-3: 3.0 ps).
3. dens-8i's 67.8% at global route left too little for the B-stepping, whose ECO added 1.7 points to the densest bin of release 1.1 and detailed routing about 0.4. The spreading was to be aimed at the B database, from where release 1.1's ECO put its cells.
4. The spreading was to become a named step of ``make``'s flow, with its parameters and its own stamp.

The trials (spread-1 to spread-10)
----------------------------------

Each trial copies tap-3's results up to ``3_place.odb`` from rel11's build into a trial folder and runs ORFS's tree stage there with the flow's own scripts as they stood in a copy of the checkout (``scripts/tree_trial.sh``, 3 or 4 threads, the spreading parameters on make's command line). Every trial builds the tree without dummy loads and gives the gated sub-trees' 576 buffers a ``BUFx4f`` (dens-8a's tree), and pads each cell of a bin over the threshold by 0.27 of its width a side. ``check-utilization`` judged each ``4_cts.odb``. The slacks, register means and skews below are from one session on each ``4_cts.odb`` with the clock wires estimated on M5 (so the means are about 30 ps later than the tap search's own estimate); the SRAM figures are the tap search's estimate (its fitted wire), the pins' offset before the register mean at SS.

The first eight trials ran when the step's passes were named differently: "after-tree" with the clock cells and flops held is the pass now called ``repair``, and "both" is ``before-tree`` with it. spread-5 to spread-7 ran with no tree share (the default of that moment, 0), where spread-2 and spread-4 took 0.12.

.. list-table::
   :header-rows: 1

   * - Run
     - Passes, threshold
     - Densest bin at the tree, bins over 70%
     - Setup SS, hold FF at the tree (ps)
     - Register means core, ctrl at SS (ps); setup skew core, ctrl (ps)
     - Matching, root buffers (SS, FF ps)
     - SRAM pins before the mean (ps)
   * - spread-1
     - repair (clock and flops held), 55%
     - 73.2%, 11 (the bands beside the macro rows)
     - +2.1, +13.3
     - 408.4, 407.0; 243.3, 85.5
     - 8, +1.5 / -0.8 (last buffer as ``BUFx4``)
     - 44.7 to 55.0
   * - spread-2
     - before-tree, 55%, tree share 0.12
     - 81.0% at (0, 10), 2 (the bands 70.1% at most)
     - +2.1, +14.0
     - 410.3, 412.9; 245.6, 80.3
     - 9, -2.6 / -1.3
     - 39.8 to 63.9
   * - spread-3
     - as spread-1, 50%
     - 73.2%, 11
     - +2.1, +13.3
     - 408.4, 407.0; 243.3, 85.5
     - 8, +1.5 / -0.8
     - 44.7 to 55.0
   * - spread-4
     - as spread-2, 50%
     - 80.9% at (0, 10), 3
     - +0.3, +14.0
     - 410.7, 412.9; 247.2, 80.3
     - 9, -2.2 / -1.2
     - 48.5 to 59.2
   * - spread-5
     - before-tree and repair, 55%
     - 71.1%, 1
     - +3.0, +14.0
     - 409.5, 412.8; 245.3, 80.3
     - 9, -2.7 / -1.5
     - 42.1 to 54.1
   * - spread-6
     - as spread-5, padding 0.4 of the width
     - legalization failed before the tree (DPL-0036)
     -
     -
     -
     -
   * - spread-7
     - as spread-5, 50%
     - 72.0%, 1
     - +2.9, +13.1
     - 409.5, 412.9; 246.7, 80.3
     - 9, -2.6 / -1.5
     - 48.1 to 67.7
   * - spread-8
     - repair, 55%, padding 0.5 of the width
     - 74.2% after the first round
     - -608.8 after spreading
     -
     - 8, +1.5 / -0.8
     - 44.7 to 55.0
   * - spread-9
     - tree (clock cells held, flops free) and repair, 55%
     - 71.1% at (0, 10), 1 (the bands 63 to 65%)
     - +0.2, +13.9
     - 407.9, 407.0; 242.3, 85.5
     - 8, +0.9 / -0.8 (``BUFx4``)
     - 45.2 to 61.8
   * - spread-10
     - as spread-9, 50%
     - 71.0% at (0, 10), 1
     - +0.2, +13.9
     - 407.9, 407.0; 242.3, 85.5
     - 8, +0.9 / -0.8
     - 45.2 to 61.8

Before the tree, padding moves few cells far: the bands are dense over about 160 bins together, and the legalizer finds no room near them, so the densest placed bin goes from 66.2% to 62.6% however low the threshold (spread-2, spread-4) and a larger padding does not legalize (spread-6). The tree and the tree stage's hold repair then add their area on top of the spread cells: the bands end at 70.1% and the syntax ports' corner at (0, 10), where the repair puts its hold buffers after the spreading, at 81%. The tap search also aims worse there (39.8 to 63.9 ps, against tap-3's 47.2 to 54.6).

After the tree with the flops and the tree held, only logic and repair buffers can move, and the flops with their tree fill 45 to 57% of the densest bins by themselves (flops 40.6 um2, tree 7.4 um2 of (120, 30) in spread-9, whose free area is about 100 um2): the bands stop at 72 to 73% (spread-1, spread-3), and a larger padding (spread-8) costs 600 ps of setup for a worse result. Both passes together (spread-5, spread-7) leave one bin at 71 to 72%.

What the review leads to is a third place for the first pass: after the tree builder, with the tree held and the flops free, but before the SRAM tap search and the matching, so that both aim from the flops' last places (spread-9). The flops move little: of 13,170, 5,397 moved, by 0.21 um on average, 1.94 um at the 99th percentile and 4.10 um at most (the tree snapshot against ``4_cts.odb``), so the leaves' balance that the builder set stands within a few ps of wire. spread-9 leaves one bin over, the syntax ports' corner at 71.1% (flops 22.7, logic 16.3 and hold buffers 10.8 um2), where the hold repair after the first pass puts its buffers; the bands end at 63 to 65%.

A probe from spread-9's ``4_cts.odb`` (the repair pass once more, 55% threshold, four rounds) gave the step its goal: the cells of the bins still over 65% (expected, with the reserve) get two, three and four times the padding in the later rounds. After three rounds the densest bin was 64.9% placed (68.0% with the reserve); a fourth moved cells into other bins (66.3%), and the moves cost setup (-70.3 ps after them). So the step stops at three rounds, and the flow repairs timing again after the repair pass.

spread-12's density at global route, in 10 um bins (the same count as ``check-utilization``), shows the bands beside the macro rows and the middle of the core evened out at 55 to 66%, and the lighter bins left in the channels between macros and along the core's lower edge, which the legalizer's short moves do not reach:

.. image:: img/spread-12-density.png
   :alt: spread-12, density at global route

The spreading step in the flow
------------------------------

``flow/spread.tcl`` is the step; its header gives the parameters, which ``flow/config_back.mk`` sets and the tree stage's content stamp names (``scripts/flow_stamps.py``), so that a change of any of them, or of the script or its reserve, rebuilds from the tree stage. ``scripts/dens8_*`` stay as dens-8's record, and say so.

* Passes (``CABAC_SPREAD_WHERE = tree repair``): after the tree builder with the clock cells held, before the tap search and the matching (spread-9); and after the tree stage's repair with the clock cells and the flops held (spread-1), followed by the flow's repair once more and a count. ``before-tree`` stays available (spread-2), unused.
* Threshold 55% (``CABAC_SPREAD_PCT``): dens-8i's, where 60% pushed cells into the next bins (dens-8h) and 50% changed nothing (spread-3, spread-10). Goal 65% (``CABAC_SPREAD_GOAL``), from the probe: at most three rounds (``CABAC_SPREAD_ROUNDS = 3``). Padding 0.27 of a cell's width a side (``CABAC_SPREAD_FRACTION``), dens-8i's; 0.4 and 0.5 failed (spread-6, spread-8).
* Counting as ``check-utilization`` counts: standard and tap cells over the rows less hard blockages, bins under a quarter free left out, plus the reserve (``CABAC_SPREAD_RESERVE``).

The B-stepping's reserve
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/eco_bins.py`` read release 1.1's A and B databases and wrote ``flow/spread_reserve.txt``, the area that the ECO added in each bin:

::

   eco_bins: 2564 cells added (buffer 2481, hold buffer 83), 101 resized, 0 removed; 265.7 um2 net in 260 bins
   eco_bins: bin (100, 70) um +4.14 um2
   eco_bins: bin (60, 30) um +2.93 um2
   eco_bins: bin (90, 40) um +2.92 um2
   eco_bins: bin (100, 20) um +2.84 um2
   eco_bins: bin (100, 30) um +2.81 um2

Its ``predict`` form adds the reserve to an A database's bins. On release 1.1's A it predicts what release 1.1's B measured (the prediction's count against ``check-utilization``'s):

::

   eco_bins: predicted B-stepping densest bin 87.3% at (120, 30) um (A 85.6% there); 19 bins over 70%; A's densest 85.6%

The prediction assumes that the new B-stepping's ECO puts its cells where release 1.1's did; the new A-stepping's placement differs by the spreading, so the measured B figure below is the judge.

The matching's last step
~~~~~~~~~~~~~~~~~~~~~~~~

Each delay buffer is now legalized before the gap is measured, and the chain's last buffer then tries ten masters (``CABAC_MATCH_TRIM_MASTERS``). On tap-3's tree, swapping its last ``BUFx2`` moved the gap at SS from +3.0 ps to between -5.0 (``BUFx4``) and +6.3 ps (``BUFx6f``), steps of 1 to 3 ps. In spread-1 and spread-9 it took the gap from +9.5 and +8.9 ps at SS to +1.5 and +0.9 ps, within tap-3's 3 ps; in the before-tree trials nine buffers ended within 2.7 ps without it.

An SRAM clock pin whose tap leaves it outside the search's 2 ps aim now also tries five masters for its own buffer (``CABAC_SRAM_TRIM_MASTERS``, ``BUFx12f`` down to ``BUFx6f``): in spread-9 the register file's write clock of engine 1's first context bank found taps 6.6 ps early or 8 ps late and none nearer, and ended 61.8 ps before the mean by the search's estimate.

The A-stepping's tries (a12-1 to a12-3)
---------------------------------------

Each try is ``make eco`` in the working checkout, on a ``build/`` that holds rel11's results up to placement (equal to tap-3's, and kept by their content stamps), so that the flow starts at the tree stage at the pinned 10 threads.

* a12-1 (aeb279b): three spreading rounds after the tree builder (padding up to 0.81 of a cell's width in the bins over the goal) left the densest bin at 63.0% placed (65.5% with the reserve) and cost 315 ps of setup before the tap search (-315.3 ps, against -18.9 ps with one round at the same point). The tap search then left pins up to 18.0 ps off its aim once every tap was connected, which the buffer masters alone could not mend (each step of a master moved a pin 8 to 18 ps). Stopped in the tree stage; both changes went into 1b7fad2.
* a12-2 (1b7fad2): one round after the builder (66.0%), the tap search's second look (every pin within 7.0 ps of its aim, 45.7 to 54.4 ps before the mean by its estimate, against tap-3's 47.2 to 54.6), matching +1.4 / -0.6 ps with the last buffer as a ``BUFx4``, 1,585 hold buffers, and three rounds after repair: 65.0% at the tree (``check-utilization`` passes; 68.0% with the reserve, at (100, 30)), setup +1.9 ps and hold +14.1 ps after the repair that follows the pass. Global route's repair then put 719 buffers on 285 nets for slew and 64 hold buffers, and the densest bin rose to 68.4% at (70, 20) (70.9% with the reserve, one bin over). Wire length 838,385 um (tap-3: 730,989 um). Detailed routing was stopped a few minutes in: a B-stepping with 0.9 points to spare at best was not worth two hours of routing.
* a12-3 (440b6ca): a12-2's tree stage with ``repair_design`` before its repair (on a12-2's tree database, read afresh, it finds 179 slew misses and puts 501 buffers on 171 nets with placement estimates), five rounds after repair, and the pass after global route's repairs with five rounds. ``repair_design`` crashed in the tree stage's session (signal 11 in ``dbNetwork::findFlatDbNet`` under ``RepairDesign::repairDriver``), 36 min in, after the session's own net edits (SRAM taps, delay chain); a tool fault that stops the flow, worked round by moving the call, not by weakening the design.
* a12-4 (c648da5): ``repair_design`` and a spreading pass (five rounds, clock cells and flops held) in a hook before global route (``flow/grt_pre.tcl``), in the global route stage's fresh session, where the stage's own ``repair_design`` ran in a12-2; five rounds after repair and after global route's repairs. Its figures are below.

spread-11 ran a12-2's flow from placement at 4 threads with five rounds after repair and a 63% goal; spread-12 ran the pass after global route (``flow/grt_post.tcl``, three rounds) from a12-2's tree database: 68.4% to 66.4% placed (70.9% to 69.5% with the reserve), 6 more hold buffers in the repair after it, setup +2.1 ps and hold +11.4 ps on the global route's parasitics.

a12-4 (c648da5), up to global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make grt`` from 00:14 in the working checkout, at the pinned 10 threads. The tree stage took 51 min 15 s (the tap search's second look is most of the added time).

Tree stage (``4_cts.odb``):

::

   [INFO FLW-0947] spreading after the tree builder, round 0: densest bin 73.5% placed, 76.6% expected; 159 bins over 55% and 28 over 65% expected
   [INFO FLW-0947] spreading after the tree builder, round 1: densest bin 66.0% placed, 69.1% expected; 165 bins over 55% and 12 over 65% expected
   [INFO FLW-0797] 8 root buffers on the earlier tree; clk_core minus clk_ctrl mean arrival now: slow 1.4 ps, fast -0.6 ps
   [INFO RSZ-0032] Inserted 1585 hold buffers.
   [INFO FLW-0947] spreading after repair, round 0: densest bin 79.7% placed, 80.5% expected; 167 bins over 55% and 22 over 65% expected
   [INFO FLW-0947] spreading after repair, round 3: densest bin 65.0% placed, 68.0% expected; 169 bins over 55% and 17 over 65% expected
   [INFO FLW-0947] spreading after repair, round 5: densest bin 64.8% placed, 65.4% expected; 165 bins over 55% and 2 over 65% expected
   [INFO FLW-0950] spreading after repair: worst setup -362.6 ps, worst hold 12.5 ps over both corners
   [INFO RSZ-0032] Inserted 5 hold buffers.
   [INFO FLW-0950] spreading after repair and the repair that follows it: worst setup 1.9 ps, worst hold 14.2 ps over both corners

* ``check-utilization`` on ``4_cts.odb``: PASS, 64.8%, 0 bins over 70%. ``eco_bins.py predict``: 65.4% at (40, 40) for the B-stepping.
* Tap search (its estimate): the 17 SRAM clock pins 45.7 to 54.4 ps before the register mean at SS (tap-3: 47.2 to 54.6).
* Flops moved by the pass after the tree builder (the tree snapshot ``4_1_pre_repair_hold_setup.odb`` against ``4_cts.odb``): 5,233 of 13,170, by 0.20 um on average, 1.94 um at the 99th percentile, 4.10 um at most.
* One session on ``4_cts.odb`` with M5 clock wires: setup +1.9 ps (SS), hold +14.8 ps (SS) and +14.2 ps (FF); register means 408.5 and 407.0 ps (clk_core, clk_ctrl, SS); setup skew 242.5 and 85.5 ps.

Global route stage (stopped before its end, see below):

::

   [INFO RSZ-0034] Found 487 slew violations.
   [INFO RSZ-0038] Inserted 471 buffers in 296 nets.
   [INFO FLW-0947] spreading before global route, round 5: densest bin 64.3% placed, 66.0% expected; 164 bins over 55% and 1 over 65% expected
   [INFO GRT-0018] Total wirelength: 977949 um
   [INFO RSZ-0034] Found 819 slew violations.
   [INFO RSZ-0038] Inserted 1491 buffers in 732 nets.
   [INFO RSZ-0032] Inserted 108 hold buffers.
   [INFO FLW-0947] spreading after global route, round 0: densest bin 66.9% placed, 68.6% expected; 168 bins over 55% and 24 over 65% expected
   [INFO FLW-0947] spreading after global route, round 5: densest bin 64.6% placed, 66.3% expected; 164 bins over 55% and 5 over 65% expected
   [INFO FLW-0950] spreading after global route: worst setup -1.5 ps, worst hold 14.0 ps over both corners

The slew repair before global route (on placement estimates, in the stage's fresh session) did not spare global route's own: the global route's parasitics found 819 misses, and its repair put 1,491 buffers on 732 nets (a12-2: 719 on 285). Wire length is 977,949 um, 34% over tap-3's 730,989 um and 17% over a12-2's: the later padding rounds stretch nets, and the repairs then buffer them. After the pass, the stage routes the moved nets incrementally (``global_route -end_incremental``); that step ran single-threaded from about 01:32 until the run was stopped at 02:17 (45 min) so that the session could land between runs, where the stage's own incremental steps take seconds: the pass moves most cells. So a12-4 has no global route database; its tree stage is built and stamped. spread-13 ran the same step in seconds (fewer cells moved). A full global route after the pass, in place of the incremental one, is the other thing to try for that time.

spread-13: a12-4's flow at ``PLACE_DENSITY`` 0.55
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A trial copy at c648da5 (``FROM_STAGE=global-place``: rel11's results up to the I/O placement, so that global placement, its repair and detailed placement run again at 0.55; the skip-I/O placement and the I/O placement stay those of 0.60), 4 threads, to global route:

::

   [INFO FLW-0947] spreading after the tree builder, round 1: densest bin 65.5% placed, 68.6% expected; 101 bins over 55% and 8 over 65% expected
   [INFO FLW-0797] 9 root buffers on the earlier tree; clk_core minus clk_ctrl mean arrival now: slow -1.6 ps, fast -1.7 ps
   [INFO RSZ-0032] Inserted 1986 hold buffers.
   [INFO FLW-0947] spreading after repair, round 5: densest bin 66.4% placed, 67.8% expected; 112 bins over 55% and 1 over 65% expected
   [INFO FLW-0947] spreading before global route, round 3: densest bin 62.8% placed, 64.9% expected; 113 bins over 55% and 0 over 65% expected
   [INFO GRT-0018] Total wirelength: 856001 um
   [INFO RSZ-0038] Inserted 282 buffers in 151 nets.
   [INFO RSZ-0032] Inserted 302 hold buffers.
   [INFO FLW-0947] spreading after global route's spreading and repair, round 0: densest bin 63.1% placed, 64.7% expected; 117 bins over 55% and 0 over 65% expected
   [INFO FLW-0950] spreading after global route's spreading and repair: worst setup 6.4 ps, worst hold 14.0 ps over both corners

Placement at 0.55 leaves fewer dense bins for the step (117 over 55% at global route, against a12-4's 164), so fewer cells move: global route's wire length is 856,001 um (a12-4: 977,949 um), its repair adds 282 slew buffers (a12-4: 1,491), and the whole stage took 14 min 22 s at 4 threads, the incremental route after the pass included. The densest bin ends at 63.1% placed and 64.7% predicted for the B-stepping, with setup +6.4 ps and hold +14.0 ps on the global route's parasitics. Against that: 401 more hold buffers in the tree stage (1,986), and the tap search's estimate puts one SRAM clock pin 61.4 ps before the mean (48.1 to 61.4 ps), outside the 40 to 60 ps window by its estimate, which missed extraction by up to 7.8 ps on route-2. Its density at global route (the middle of the core more even than spread-12's, the right-hand channels still light):

.. image:: img/spread-13-density.png
   :alt: spread-13, density at global route

It is the lead for the next try of the A-stepping; it needs the place stage again (about 25 min at 10 threads) and a look at that pin.

The SRAM target with the taps in place
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

spread-13's one pin outside the window by the estimate came from the target, not the taps. The tap search fixes its target once, 50 ps before the register mean that it measures before any SRAM clock buffer hangs on the tree. In spread-13 twelve of the 17 taps were nets of the tree's third level (``clknet_3_*``), whose buffers drive thousands of registers, and each SRAM clock buffer on them loads them. The search's second look had left engine 0's second top-row SRAM 1.3 ps from the first target (320.1 ps), and the search's final estimate put it 58.3 ps before the mean measured after the search: every pin of spread-13 ended 0 to 11 ps earlier against the final mean than the look had left it, so the mean had moved later by several ps.

The search now measures the mean again after each round, and before each of two looks with all taps in place (``flow/cts_post.tcl``, ``FLW-0779``). A trial of that change from spread-13's placement (spread-14, 4 threads, stopped in its first look) measured the target 4.1 ps later with the taps in place (324.2 ps against 320.1 ps), and showed the cost of the look: each trial of a tap or a master estimates the whole design's parasitics again, about 15 s at 4 threads, and a pin that finds nothing within the 2 ps aim tries all 13 (8 taps and 5 masters), about 3.5 min. The release build's first start (below) spent about 3 min a pin at 10 threads: its first five pins were left 3.0 to 5.1 ps off after all 13 trials each, the taps and masters lying 3 to 5 ps apart. So a look stops at the first tap or master within the aim, and searches again only for a pin more than ``CABAC_TAP_LOOK_TOLERANCE_PS`` (4 ps) off; the first rounds keep the 2 ps aim. Both starts were stopped at the look, and the third start is the release build.

The router's rule check on release 1.1's A and B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check that ``eco/b_drc.tcl`` makes on the B-stepping's released database (``drt::check_drc`` over four strips at 4 threads) ran on release 1.1's A database (run drc-11: ``6_final.odb`` of its ECO stage; 11 min, about 33 GB). ``scripts/drc_compare.py`` then compared its lists with those of B's last check in ``eco/b_rounds.sh`` marker by marker (rule, layer, box and the names that the marker gives):

::

   b_drc: 13 signal-clock violations, 1145 others          (A)
   drc_compare: A 1158 markers, B 1193 markers
   rule                         layer   both  A only  B only  one net two names
   Lef58EolKeepOut              M2       233     179     213      210         3
   Lef58EolKeepOut              M3        90     173     193      172        21
   Metal Spacing                M2        55      41      55       55         0
   Corner Spacing               M3         5      49      37        0        37
   Lef58EolKeepOut              M4        33      25      37       33         4
   Metal Spacing                M3        21      33      36       36         0
   Lef58SpacingEndOfLine        M2        12      23      29       29         0
   Min Width                    M3         0      32      28       28         0
   ...
   all                                   481     677     712      628        84

A has as many markers as B, of the same kinds; 481 are the same in both. The others were not traced to their nets' history; B's ECO routed again the changed nets and their neighbours, and the nets near each signal-clock violation of its repair passes. A also has 13 markers between a signal net and a clock net (11 corner spacings), which B, whose repair passes take them, has not: the A-stepping's detailed route reported 0 violations in its own count, and the sign-off command passes it.

B's 712 markers of its own were judged in two ways. First, where the sign-off DRC looked: ``scripts/drc_windows.py`` places each on the grid of the die's 400 windows and reads which windows the deck ran on (``window*.gds`` in the run's ``drc`` folder) and the deck's markers (``violations.txt``). 189 of the 712 lie in judged windows; within 0.1 um of them the deck marked only rules that the command counts as stock and does not judge (``V1.S.4``, ``M4.S.5``, ``V2.M3.AUX.2``, ``V4.M5.AUX.2``, ``V5.M6.AUX.2``, ``LIG.S.4-5``, ``M1.S.2``), never one of its M2 to M5 spacing, corner or width rules. Second, the metal itself: ``scripts/drc_geometry.py`` reads B's GDS, merges each layer's shapes as the deck does, and measures within 0.2 um of each marker the least space (with the length over which the two edges face each other) and the least width. None of the 712 has a space under the layer's least spacing of the technology LEF (18 nm on M2 and M3, 24 nm on M4 and M5), a corner facing a corner under the 20 nm of ``LEF58_CORNERSPACING``, or a width under the least width. The 56 corner spacings between two nets all measure 18.0 nm (M2, M3) or 24.0 nm (M4) with the edges facing over 1 nm: a 9 nm piece of the same net's metal (a via's landing) extends one wire's end past the other's, so the corner that the router measures on the wire alone lies inside merged metal, and what is left is an edge spacing at the least value, which the spacing rule allows. The 628 markers that name one net only lie, once merged, where the metal has no space under 40 nm at all (the router's "Metal Spacing" between shapes of one net) or its least spacing and width. The end-of-line rules (``LEF58_SPACING ... ENDOFLINE`` and ``LEF58_EOLKEEPOUT``) were not measured this way: the deck has no end-of-line rule beyond its spacing rules by edge length, which marked none of those in its windows. So none of the markers that release 1.1's ECO added is a violation of the deck's rules where they were measured, and the end-of-line kinds outside the judged windows were not judged.

An SRAM clock step in the A-stepping's ECO stage (eco-sram)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tap search aims on its own estimate, which strayed from extraction on tap-3 by -9.4 to +7.1 ps a pin (Closure of the A-stepping, SRAM clock arrival), and release 1.1's A kept its early end by 0.9 ps. The release build's tree (below) left four pins 42.9 to 45.6 ps before the mean by that estimate, on the window's late side. The ECO stage (``flow/eco.tcl``) now measures the 17 pins on the routed database's extraction first, as ``check-sram-clock`` does, and gives a pin under 40 ps before the mean the SLVT twin of its own clock buffer (same footprint and pins, so no wire changes), kept only where the pin then lies 40 to 60 ps before the mean and neither hold nor setup falls. Run eco-sram tried the stage on release 1.1's A database (its routed ``6_final.odb`` and SPEF, 4 threads, a trial folder): the 17 offsets that it measured are those of ``check-sram-clock`` to the tenth of a ps (40.9 ps for the initializer), and the swap is coarse:

::

   [INFO FLW-0976] ECO: cabac_sram_clkbuf_0 BUFx12f_ASAP7_75t_R -> BUFx12f_ASAP7_75t_SL taken back: pin 40.9 -> 60.5 ps before the mean ...
   [INFO FLW-0976] ECO: cabac_sram_clkbuf_1 BUFx12f_ASAP7_75t_R -> BUFx12f_ASAP7_75t_SL taken back: pin 42.9 -> 62.2 ps before the mean ...
   [INFO FLW-0976] ECO: cabac_sram_clkbuf_9 BUFx12f_ASAP7_75t_R -> BUFx12f_ASAP7_75t_SL taken back: pin 41.2 -> 60.3 ps before the mean ...

(that run with a 43 ps threshold and a rule, since dropped, that the pin come nearer 50 ps). SLVT moves a pin 19.1 to 19.6 ps earlier at SS, so the step brings back only a pin 36.5 to 40 ps before the mean, on the window's late side; there is no step for a pin over 60 ps, whose buffer is RVT already. A second trial with a 43 to 62 ps window kept two swaps and took one back (62.2 ps), and ``flow/eco_apply.py`` made the six swaps of that trial on the routed database with every wire kept. On release 1.1's A, with the flow's window of 40 to 60 ps, the step swaps nothing.

rel12: the release build
~~~~~~~~~~~~~~~~~~~~~~~~

A clone of the checkout beside the working one, with ``build/`` a link to an empty folder, made at e9876c9 (``PLACE_DENSITY`` 0.55 and the tap search's target measured again), runs ``make eco`` at the pinned 10 threads from 02:38. Synthesis, floorplan and placement (02:38 to 03:02) are kept by their content stamps through the later starts, whose commits change none of their inputs. The tree stage was started three times: at e9876c9 (stopped at 03:02, five minutes into its first look, when spread-14 showed the look's cost), at 9bde754 (stopped at 03:30 after five pins; above) and at 6967472, which built it from 03:32 to 04:41 (1 h 9 min). 847e959 (the ECO stage's SRAM clock step) came into the clone during detailed routing and changes only the ECO stage's inputs.

The tree stage, on placement estimates:

::

   [INFO FLW-0947] spreading after the tree builder, round 1: densest bin 67.1% placed, 70.1% expected; 100 bins over 55% and 3 over 65% expected
   [INFO FLW-0779] SRAM tap search, look 1 with all taps in place: SRAM clock target 319.7 ps
   [INFO FLW-0779] SRAM tap search, look 2 with all taps in place: SRAM clock target 319.3 ps
   [INFO FLW-0797] 8 root buffers on the earlier tree; clk_core minus clk_ctrl mean arrival now: slow 1.9 ps, fast -1.1 ps
   [INFO RSZ-0032] Inserted 363 hold buffers.
   [INFO FLW-0947] spreading after repair, round 5: densest bin 67.1% placed, 67.5% expected; 105 bins over 55% and 1 over 65% expected
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO FLW-0950] spreading after repair and the repair that follows it: worst setup 6.5 ps, worst hold 14.0 ps over both corners

The target moved 2.9 ps later between the first rounds and the first look (316.8 to 319.7 ps) and 0.4 ps in the second. The search's estimate puts the 17 SRAM clock pins 42.9 to 52.9 ps before the mean; four lie 42.9 to 45.6 ps before it (engine 1's and engine 0's history SRAMs, engine 0's two top-row SRAMs), 4.4 to 7.1 ps off the aim, where neither another tap nor another master came nearer. The hold repair put in 366 buffers (a12-4: 1,590; spread-13: 1,986). On ``4_cts.odb``: ``check-utilization`` PASS 67.1%, 67.5% predicted for the B-stepping (``scripts/eco_bins.py``), ``check-hold-buffers`` 1.04%.

The global route stage (04:41 to 04:51, 10 min):

::

   [INFO RSZ-0038] Inserted 165 buffers in 116 nets.                              (before global route, placement estimates)
   [INFO FLW-0947] spreading before global route, round 2: densest bin 64.6% placed, 65.2% expected; 105 bins over 55% and 1 over 65% expected
   [INFO FLW-0947] spreading before global route, round 5: densest bin 66.3% placed, 66.3% expected; 105 bins over 55% and 4 over 65% expected
   [INFO FLW-0950] spreading before global route: worst setup 11.0 ps, worst hold -32.2 ps over both corners
   [INFO GRT-0018] Total wirelength: 798678 um
   [INFO RSZ-0038] Inserted 176 buffers in 117 nets.
   [INFO RSZ-0032] Inserted 49 hold buffers.
   [INFO FLW-0947] spreading after global route, round 5: densest bin 63.8% placed, 65.0% expected; 106 bins over 55% and 1 over 65% expected
   [INFO FLW-0950] spreading after global route's spreading and repair: worst setup 0.3 ps, worst hold 14.0 ps over both corners

Global route ends with no overflow on any layer (M2 49.3% used, M3 40.6%) and 798,678 um of wire, 9.3% over tap-3's 730,989 um (a12-4: 977,949; spread-13: 856,001). On ``5_1_grt.odb``: ``check-utilization`` PASS 63.8%, 65.0% predicted for B (densest predicted bin at (100, 120) um), ``check-hold-buffers`` 1.07%, ``check-cell-mix`` 13.2% SLVT.

A weakness that these lines show: a pass of the spreading step keeps its last round, not its best. Before global route its second round left 64.6% and its fifth 66.3%; the pass after global route ended at its best. The step was not changed for it in this build.

rel12-1: the first routed A-stepping
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Detailed routing ran from 04:51 to 06:51 (1 h 59 min 49 s at 10 threads, 35.8 GB at its peak) and ended with 0 violations, through the same passes as release 1.1's (38,585, 6,844, 5,033, 296, 21, 6, 6, 0). The ECO stage (847e959's, 06:59 to 07:09) then read the routed database's extraction:

::

   [INFO FLW-0901] ECO: before, setup 25.62 ps at slow (TNS 0.0 ps), hold 1.52 ps at slow and 5.79 ps at fast
   [INFO FLW-0974] ECO: u_engine0.u_packer.u_open_slice.u_macro/clk 59.5 ps before the register mean at slow
   [INFO FLW-0974] ECO: u_engine1.u_syn_in.u_history.u_macro/clk 43.4 ps before the register mean at slow
   [INFO FLW-0978] ECO: 0 SRAM clock buffers swapped to SLVT (pins under 40.0 ps before the mean)
   [INFO FLW-0912] ECO: transition round 0, 387 pins over the limit
   [INFO FLW-0916] ECO: 37 threshold swaps for transition (0 taken back), 187 pins still over the limit
   [INFO FLW-0908] ECO: 37 cells swapped in threshold, none moved or added

Our own checks on its final database (``6_final.odb`` and ``6_final.spef`` of the ECO stage, each check as ``make layout-checks`` runs it, with ``CHECK_ODB`` and ``CHECK_SPEF`` set to those files):

::

   CHECK utilization PASS 63.8% (limit 70.0%)
   CHECK hold_buffers PASS 1.07% (limit 8.0%)
   CHECK cell_mix PASS 13.2% (limit 32.0%)
   CHECK sram_clock PASS 0 of 17 pins outside; 43.4 to 59.5 ps before the mean, least margin u_engine0.u_packer.u_open_slice.u_macro/clk at 59.5 ps (0.5 ps inside) (limit 40 to 60 ps before the register mean at SS)
   CHECK clock_slew FAIL 87.2 ps (limit 80 ps)
   CHECK notch PASS 0 objects (limit 0)

So the A-stepping meets the density limit when routed, 63.8% in its densest bin and none over 70%, and it fails two things that release 1.1 passes: signal transition (187 pins over 160 ps after the ECO stage, 315 ps at worst before it) and clock slew (156 clock pins at 80.1 to 87.2 ps at SS). The sign-off command was not run on it: with the transition misses it cannot pass, and its run would have shared the machine with the next route.

.. image:: img/rel12-1-density.png
   :alt: rel12-1, density of the routed A-stepping

.. image:: img/rel12-1.png
   :alt: rel12-1, layout of the routed A-stepping

Transition. The misses sit on nets of engine 1's coefficient buffers and their neighbours (flops' ``QN`` and ``SI`` pins, hold buffers, the AXI read data): ``hold28347/A`` at 315.4 ps, a flop's ``QN`` at 313.3 ps. On the global route database, read again with placement estimates (a probe in a trial folder), 97 pins were over the limit already, 185.4 ps at worst. The global route stage's last hook (``flow/grt_post.tcl``) spreads after the stage's own ``repair_design``, and its padding moved 26,776 cells, which stretched nets that nothing repaired for slew afterwards; detailed routing then made them worse. The hook now runs ``repair_design`` on the global route's parasitics after the pass, inside the incremental route and before the timing repair, and counts the pins left over the limit (``FLW-0966``), so that global route can be judged for transition before detailed routing (0d4131b).

Clock slew. Every pin over the limit belongs to the gated sub-trees: the outputs of their roots and the inputs of the eight second-level buffers that each root drives, on the gated clocks of coefficient-buffer words whose 68 flops lie far apart. Since aeb279b every buffer of those sub-trees is a ``BUFx4f`` (for area in the dense bands), the root too. The cause is the root's drive, and rebuilding the tree with a stronger root would take the tree stage again (about 3 h 30 min with global and detailed routing). Within this build the A-stepping's ECO stage takes it instead: a clock buffer with a pin of its net over 77 ps at SS gets its SLVT twin, which has the same footprint and pins, so that no wire changes, kept where the slew falls and hold and setup do not (ae8d0a8). On rel12-1's final database (trial folder, 4 threads) it swapped 51 buffers: 49 roots of gated sub-trees, one of their second-level buffers and one buffer of the ungated tree:

::

   [INFO FLW-0980] ECO: 51 RVT clock buffers with a pin of their net over 77.0 ps at slow
   [INFO FLW-0982] ECO: clkbuf_0_u_engine0.u_binarizer.u_residual.g_buffer\[0\].u_buffer.g_word\[15\].u_gate.gated_clk BUFx4f_ASAP7_75t_R -> BUFx4f_ASAP7_75t_SL: clock slew 87.2 -> 64.0 ps at slow (setup 25.62, hold 1.52 / 5.79 ps)
   [INFO FLW-0983] ECO: 51 clock buffers swapped to SLVT for clock slew; 0 clock nets left with a pin over 80 ps at slow
   [INFO FLW-0902] ECO: after, setup 25.62 ps at slow (TNS 0.0 ps), hold 1.52 ps at slow and 6.09 ps at fast

The SRAM clock pins. Extraction put most pins earlier before the mean than the tap search's estimate had, by 4.8 ps on average (-0.8 to +10.5 ps a pin; on tap-3 the misses averaged -0.3 ps, -9.4 to +7.1 ps), so that engine 0's open-slice SRAM ends 0.5 ps inside the window's early end, where the ECO stage has no step (its buffer is RVT already):

.. list-table::
   :header-rows: 1

   * - SRAM clock pin, ps before the register mean at SS
     - tap search's estimate
     - extraction (ECO stage)
   * - ``u_ctx_init.u_table`` clk
     - 49.0
     - 55.9
   * - engine 0 ``u_top_row0`` / ``u_top_row1`` clk
     - 44.5 / 45.6
     - 51.0 / 50.2
   * - engine 0 ``u_bank0`` wclk / rclk
     - 50.1 / 50.9
     - 54.1 / 54.6
   * - engine 0 ``u_bank1`` wclk / rclk
     - 51.7 / 51.4
     - 55.1 / 55.9
   * - engine 0 ``u_open_slice`` / ``u_history`` clk
     - 49.0 / 44.3
     - 59.5 / 45.3
   * - engine 1 ``u_top_row0`` / ``u_top_row1`` clk
     - 48.5 / 49.6
     - 47.7 / 49.3
   * - engine 1 ``u_bank0`` wclk / rclk
     - 46.6 / 52.9
     - 55.6 / 56.8
   * - engine 1 ``u_bank1`` wclk / rclk
     - 47.8 / 47.6
     - 56.4 / 56.5
   * - engine 1 ``u_open_slice`` / ``u_history`` clk
     - 52.3 / 42.9
     - 54.0 / 43.4

rel12-2, the same build from global route on
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With 0d4131b and ae8d0a8 in the clone, ``make eco`` started again at 07:14: the content stamps kept synthesis to the tree stage, and global route, detailed routing and the ECO stage run again. Up to the pass after global route, its lines equal rel12-1's.

The global route stage (07:14 to 07:29) then repaired what the last pass had stretched:

::

   [INFO RSZ-0034] Found 122 slew violations.
   [INFO RSZ-0038] Inserted 216 buffers in 112 nets.
   [INFO FLW-0947] spreading after global route's spreading and repair, round 0: densest bin 64.6% placed, 65.7% expected; 106 bins over 55% and 4 over 65% expected
   [INFO FLW-0950] spreading after global route's spreading and repair: worst setup 0.3 ps, worst hold 13.3 ps over both corners
   [INFO FLW-0966] after global route's spreading and repair: 1 pins over the transition limit on the global route's parasitics (...)

(the one pin: the output port ``axil_bvalid``, 163.4 ps). Detailed routing ran from 07:29 to 09:24 (1 h 54 min 37 s, 33.8 GB at its peak) and ended with 0 violations; the ECO stage (ae8d0a8's) followed:

::

   [INFO FLW-0901] ECO: before, setup 26.91 ps at slow (TNS 0.0 ps), hold 2.00 ps at slow and 6.56 ps at fast
   [INFO FLW-0978] ECO: 0 SRAM clock buffers swapped to SLVT (pins under 40.0 ps before the mean)
   [INFO FLW-0983] ECO: 54 clock buffers swapped to SLVT for clock slew; 0 clock nets left with a pin over 80 ps at slow
   [INFO FLW-0916] ECO: 4 threshold swaps for transition (0 taken back), 3 pins still over the limit
   [INFO FLW-0908] ECO: 58 cells swapped in threshold, none moved or added

Our own layout checks on its final database (``make layout-checks`` with ``FINAL_ODB``, ``FINAL_SPEF`` and ``LAYOUT_CHECKS_OUT`` set):

::

   CHECK clock_slew PASS 76.5 ps (limit 80 ps)
   CHECK hold_buffers PASS 1.06% (limit 8.0%)
   CHECK cell_mix PASS 13.2% (limit 32.0%)
   CHECK utilization PASS 64.6% (limit 70.0%)
   CHECK notch PASS 0 objects (limit 0)
   CHECK sram_clock FAIL 3 of 17 pins outside; 36.2 to 52.3 ps before the mean, least margin u_engine1.u_syn_in.u_history.u_macro/clk at 36.2 ps (3.8 ps outside) (limit 40 to 60 ps before the register mean at SS)

``scripts/eco_bins.py`` predicts 65.7% for the B-stepping's densest bin from this database, none over 70%.

.. image:: img/rel12-2-density.png
   :alt: rel12-2, density of the routed A-stepping

.. image:: img/rel12-2.png
   :alt: rel12-2, layout of the routed A-stepping

Two misses were left, both in the ECO stage's own steps, and both were taken at their cause in ``flow/eco.tcl`` and tried on rel12-2's routed database in trial folders (4 threads):

* Transition: three pins 1.6 to 1.9 ps over 160 ps, on the ``QN`` net of a scan flop of engine 1's coefficient buffers, which the transition step could not swap because ``SDF*`` is on the flow's dont-use list. That list steers synthesis and the resizer by function and drive (a scan flop comes only from the scan script's swap) and names no threshold, so a cell on it may now take its own SLVT twin in that step (049e0ec). Trial eco-flop: two scan flops take ``SDFHx1_ASAP7_75t_SL``, 0 pins are left over the limit, setup and hold as before.
* SRAM clock: the stage read the 17 pins 43.4 to 59.4 ps before the mean before its clock-slew swaps, and ``check-sram-clock`` read them 36.2 to 52.3 ps after: the 49 faster gated roots move the register mean about 7 ps earlier. The clock-slew step now runs first (46f177d). Trial eco-order, with both changes:

::

   [INFO FLW-0983] ECO: 54 clock buffers swapped to SLVT for clock slew; 0 clock nets left with a pin over 80 ps at slow
   [INFO FLW-0977] ECO: cabac_sram_clkbuf_8 BUFx12f_ASAP7_75t_R -> BUFx12f_ASAP7_75t_SL for u_engine0.u_syn_in.u_history.u_macro/clk: 38.2 -> 51.2 ps before the register mean at slow
   [INFO FLW-0977] ECO: cabac_sram_clkbuf_9 BUFx12f_ASAP7_75t_R -> BUFx12f_ASAP7_75t_SL for u_engine1.u_binarizer.u_neighbour.u_top_row0.u_macro/clk: 39.0 -> 58.4 ps before the register mean at slow
   [INFO FLW-0977] ECO: cabac_sram_clkbuf_16 BUFx12f_ASAP7_75t_R -> BUFx12f_ASAP7_75t_SL for u_engine1.u_syn_in.u_history.u_macro/clk: 36.2 -> 49.1 ps before the register mean at slow
   [INFO FLW-0916] ECO: 6 threshold swaps for transition (0 taken back), 0 pins still over the limit
   [INFO FLW-0902] ECO: after, setup 26.91 ps at slow (TNS 0.0 ps), hold 2.00 ps at slow and 6.56 ps at fast
   [INFO FLW-0908] ECO: 63 cells swapped in threshold, none moved or added

So by the stage's own reading the 17 pins lie 40.6 to 58.4 ps before the mean after the swaps (engine 1's second top-row SRAM 0.6 ps inside the late end). The release build's ECO stage was not run again with these two commits in this session; ``check-sram-clock`` and the sign-off run have not judged such a database yet.

The sign-off command on rel12-2's A-stepping (the ECO stage at ae8d0a8, before the two fixes; ``signoff run signoff/cabac_top.toml`` from the clone with its own ``--out``, no ``--record``, 09:39 on) ended ``SIGNOFF FAIL cabac_top (not signed off): 26 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults`` (09:39 to 09:57), with setup +21.1 ps, hold -2.5 ps, 84.9 mW and 647,760 um of wire. ``record`` fails because a run without ``--record`` compares its figures with release 1.1's row of ``runs/signoff.csv``: the wire length, 647,760 um against 575,960 um (12.5% more, from the spreading), is outside the 11,500 um that the command allows; a release records its own figures first. The two groups of the design:

::

   FAIL  electrical   10 of 13 items passed, 217 s
           fail slew/func/SS: 3 pins over; worst _100007_/A2 0.1619 ns (at most 0.16), ...
           fail port_buffers: 11 ports meet logic with no buffer or pad between: scan_out[11], scan_out[14], scan_out[17], scan_out[18], scan_out[23] and 6 more
   FAIL  slack        34 of 36 items passed, 226 s
           fail hold/func/SS: -0.002525 ns (at least 0), scan_in[18] to u_engine0.u_binarizer.u_residual.g_buffer[1].u_buffer.g_word[7].word_levels[39]$_DFF_P_/SI; 1 of 27468 endpoints miss, by 0.002525 ns in all

* The slew misses are the three pins above, which eco-flop removes.
* Port buffers: release 1.1 passes this item. On the release build's ``3_place.odb`` each ``scan_out`` port has its own port buffer (``scan_out[11]``: ``place13933``, a ``BUFx3``); on its ``4_cts.odb`` eleven ports hang on the last flop's ``QN`` net with no buffer between. So the tree stage takes them away. Read after the run: ``flow/scan_reorder.tcl`` finds the port buffer's input as the chain's tail (``::scan_port_load``) but keeps the port itself in its chain list, and stitching again connects the port straight to the new last flop's ``QN`` net ("The port itself moves to the new last flop"); the port buffer, left without load, is then removed with the other unloaded buffers (71 in rel12). Release 1.1's final database has a repair buffer (``wire28696``) before each of those ports, which hides the same loss there; in rel12 eleven last flops lie near enough to their ports that no repair buffer came. The fix, moving the port buffer's input rather than the port, is a tree-stage change and was not made in this session.
* Hold at SS on one scan input, 2.5 ps short: not traced in this session. The port budgets count from the registers' mean clock arrival, which the clock-slew swaps moved about 7 ps earlier (as they moved the SRAM clock pins against it), and the ECO stage read its SDC once, before its swaps, so its hold figure (+2.00 ps) could not see a change of that kind. The swap of the gated roots after routing is the cause of the SRAM shift and a likely one of this miss; sizing those roots in the tree stage, so that no clock buffer needs a swap after routing, is the fix at the cause, and it needs the tree stage again.

rel12-3: the ECO stage again
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With 049e0ec and 46f177d in the clone (at 1aaa26a), ``make eco`` kept every stage up to the finish stage by its stamps and ran the ECO stage again (09:57 to 10:08). Its swaps equal trial eco-order's (54 clock buffers, 3 SRAM clock buffers, 6 for transition, 63 in all; setup +26.91 ps, hold +2.00 ps at slow and +6.56 ps at fast in its reading). On its final database:

::

   CHECK clock_slew PASS 76.5 ps (limit 80 ps)
   CHECK sram_clock PASS 0 of 17 pins outside; 40.3 to 58.4 ps before the mean, least margin u_engine1.u_binarizer.u_neighbour.u_top_row1.u_macro/clk at 40.3 ps (0.3 ps inside) (limit 40 to 60 ps before the register mean at SS)

The other own checks and the sign-off command were not run on it before the session ended: the eleven ``scan_out`` ports without port buffers and the hold on the scan input, which rel12-2's sign-off run found, are not touched by this stage's changes, so it is not expected to pass.

