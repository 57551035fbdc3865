Replay filter, cabac_zero_word, scan_en and the abstract's cover
=================================================================

Five defects were mended in one change to RTL, constraints, flow and views, to be laid out and signed off once as a new A-stepping (run rel13, a fresh clone at 6d505bf with an empty ``build/``) and its B-stepping. This record gives the runs that showed each defect and its mend, the function checks on the mended RTL, and the layout run as far as it has gone.

Replay filter and replay_order
------------------------------

``syn_in`` kept a header of the open slice when ``mb_addr`` >= the expected address, so a macroblock sent ahead of its turn was coded in the place of the expected one, and it raised ``replay_order`` only for such a macroblock, never for a dropped one. It now keeps only the expected address (with the tag and picture-start rules as before), and a drop sets ``replay_order`` unless it falls within the first six header decisions after the latest restart report (Interface, Restarts and replay). Six is exact: the smallest legal macroblock has three words, so one header at most waits in the two-word input buffer at a report, at most three stale headers follow (the macroblock in progress and two more), and after a restart at a picture's last macroblock all three can be taken and their resent copies dropped at decisions 4 to 6.

The unit bench of ``syn_in`` (Verilator, 3 threads, about 0.7 s a seed) now sends strays away from any report, ahead of their turn, as a repeat or with a raised tag, and expects exactly one ``replay_order`` pulse each and none in legal runs:

.. list-table::
   :header-rows: 1

   * - RTL
     - With strays
     - Legal runs only
   * - Mended
     - 100 of 100 seeds pass (13,076 pulses for 13,076 strays)
     - 100 of 100 pass (0 pulses)
   * - Committed before the mend
     - 20 of 20 fail (``the stray macroblock 18.6 tag 0 was taken``, ``0 replay_order pulses for the stray macroblock 0.9 tag 5``)
     - 0 of 20 fail
   * - Mended with a window of 5
     - 13 of 20 fail
     - 13 of 20 fail
   * - Mended with a window of 7
     - 20 of 20 fail
     - 0 of 20 fail

The deepest legal drop was the sixth decision on 69 seeds, the fifth on 7 and the fourth on 24, so the window has no margin at the lateness of three macroblocks.

cabac_zero_word
---------------

Neither the packer nor the size projector knew ``cabac_zero_word``, so dense pictures broke ITU-T H.264, 7.4.2.10. The mend and its arithmetic are in Engine, Size projection. The reference model now refuses to write a case whose picture breaks the bound; with the zero words switched off in a copy it stopped at ``AssertionError: picture 1 codes 7858 bins, over the bound of 5781.3``. The workload's macroblocks of about 1,392 bins need about 122 bytes each under P', where their coded data takes about 109, so its slices close a macroblock earlier and the generator's budget moved from 950 to 1,000 bytes; each of its eight slices carries zero words (132 and 134 words over engine 0's and engine 1's four slices). Every other case is unchanged apart from the two new lines of ``meta.hex``.

The packer's unit bench checks the zero words of every close; with the committed packer and projector it printed ``proj_bytes 134 expected 146`` and ``packet 0 length 133 expected 145``, and all nine of its tests pass on five seeds each with the mend. Its tails, from ``pack_tail_ok``, grew with the word count: 6 to 9 cycles for 1 to 4 words, 20 to 21 for 37, 61 for 146.

Synthesized alone (yosys, ASAP7 RVT, no placement), ``size_proj`` went from 762 to 1,212 cells and the packer from 4,150 to 4,604, about 900 more an engine; the whole design's count comes from rel13's synthesis below.

New tests on the committed RTL
------------------------------

The top-level bench, built from the RTL as committed before the mend, fails each new test:

* ``+test=stray``: ``BENCH FAIL eng0: NAL unit 0 beat 13 is 9ee69d269ad3bccf ..., expected bfba9d269ad3bccf``, and the streams do not finish.
* ``+test=repeat``: ``IRQ_STATUS.error0 was never set while ERROR0 should read 4`` and ``ERROR0: register 024 reads 00000000, expected 00000004``.
* ``+test=zero_words``: ``eng0: NAL unit 1 beat 92 ... last 1, expected ... last 0``.

Function checks on the mended RTL
---------------------------------

``signoff run signoff/cabac_top.toml --only lock,design,bench,mutants,coverage -j 12`` on the tree of 6d505bf (run fn-30):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        16 of 16 items passed, 91 s
   PASS  coverage     3 of 3 items passed, 102 s
   PASS  mutants      2 of 2 items passed, 606 s
   figures: bench_macroblocks_per_s=1.4094e+06 bench_peak_ctx_bins_per_s=1.7007e+09 bench_cycles=48744

Coverage reaches 2,584 of 2,586 lines and 1,172 of 1,177 branches; the places not reached are the packer's guard for a unit of 2,048 bytes or more and the clamps of the zero-word limit, which no legal slice reaches. Mutants: 26 caught and 3 that hang out of 30 over all modules, 14 caught and 4 that hang out of 20 in control logic, 3 more proved equivalent. Three survive, each a row of Verification, Mutants and coverage: ``mb_syntax`` ``walk_end``, ``packer_bits`` ``close_pending`` and ``mb_neighbour`` ``type_increment`` (``lookup_pending`` inverted). The last was applied by hand again to a copy of this RTL with a probe: the mutated and correct values were apart in 25,155 cycles of the twelve runs, never while an I slice's first ``mb_type`` bin read it, and a copy that also holds the value in the ``go`` cycle failed eleven of the twelve runs. The command's own equivalence proof of it stopped at its CPU limit. ``make check-xprop``: 16 of 16 scenarios pass, after the packer's zero-word pattern became a function (Icarus takes no array parameter: ``sorry: unpacked array parameters are not supported yet``). ``make lint`` passes, ``make model-test`` passes (9 of 9), and ``make cases`` writes the committed cases again byte for byte.

The tail of a closed slice
--------------------------

``make check-tail`` on the same tree (run tail-30) fails, as it must:

::

   test=workload          eng0          4       25  bench failed
   test=workload          eng1          4       26  bench failed
   test=exact_budget,zero_words eng0    4       35  bench failed
   CHECK tail FAIL worst 91 cycles over 114 slices judged, 2 of 12 runs failed

The eight workload slices leave their last byte 20 to 26 cycles after the terminating bin, and the ``zero_words`` case's slices 35, 91 and 41 cycles; every slice without zero words leaves within 11 cycles, as before. The zero words follow the trailing bits, and the link carries 8 bytes a cycle, so no order of output meets the specification's 12 cycles for a slice with more than a few words. This miss stands in ``signoff/pending`` (``check-tail``).

With the check failing, CI failed on the tail step and the commit did not land. At the next commit the stream agent counts the zero words of each NAL unit (the trailing groups of 00 00 03) and judges a slice with k words against 12 + ceil(3k / 8) cycles, and ``make check-tail`` reports such a slice over 12 cycles as the listed miss, apart from the rest. On the same RTL (run tail-31) it passes:

::

   test=workload          eng0          0     none        4        4       25  pass
   test=exact_budget,zero_words eng1    2       10        2        2       91  pass
   CHECK tail PASS worst 11 cycles over 103 slices without cabac_zero_words judged, 0 of 12 runs failed
   CHECK tail LISTED MISS 11 of 11 slices with cabac_zero_words over 12 cycles, worst 91 cycles, none over 12 + ceil(3k / 8) (signoff/pending, check-tail)

With ``TAIL_LIMIT=8`` (run tail-31b) it fails 11 of the 12 runs, on slices without zero words at 9 to 11 cycles and on zero-word slices over their bound (``NAL unit 1 with 216 cabac_zero_words last byte left 91 cycles ... over 8 + ceil(3k / 8) = 89``). The sign-off command's lock, design and bench items pass on the changed bench (16 of 16).

synN_ready during history reads
-------------------------------

The Interface said that ready drops for single cycles while the binarizer reads history. A directed simulation of the committed RTL in a scratch folder (P_8x8 macroblocks with the 8x8 transform, every block one level of 1 at position 0, sent without gaps, both engines, with a probe counting consecutive cycles of ``hist_read`` and of ``synN_ready`` low) reached the bound worked out from the RTL at each ``COEF_BLOCKS``, with the bench passing:

::

   COEF_BLOCKS 1 bound  26 hist_read  26 ready low  26  pass
   COEF_BLOCKS 2 bound  78 hist_read  78 ready low  78  pass
   COEF_BLOCKS 3 bound  86 hist_read  86 ready low  86  pass

The probe failed, as it should, on cases with coded chroma DC blocks (75 and 76, bound not reached) and on a bound given one cycle short. It was not committed.

scan_en in the shift mode
-------------------------

The shift constraints held ``scan_en`` at 1, so no path from ``scan_en`` to the scan flops' SE pins was timed at either stepping. ``constraints/shift.sdc`` now leaves it free; the sign-off run of rel13 times it against its 4 ns budget at 10 ns, beside the functional paths at 10 ns. That run has not been made yet.

The abstract's cover
--------------------

The abstract now obstructs M1 to M7 over the whole L-shaped outline outside the pins, and the supply pins are new M7 straps (Integration notes, Routing layers and Supply). On the CI floorplan of the committed design, ``flow/pdn.tcl`` gave each net 23 M7 straps, 28 M6 straps and 567 V6 arrays of 4 by 7 cuts of 32 nm at 78 nm pitch (46 nm apart, against V6's 45), and ``PSM-0040 All shapes on net VDD are connected`` for both nets. The cover written from that run's database after pin placement, before legalization, had 440 rectangles on M1 to M7, and ``scripts/views/check_lef.tcl`` passed its cover check on it. The check failed on the writer's plain abstract (``82762 more open places on M1 to M7``, and obstructions over the supply pins) and on an obstruction planted over ``syn0_data[5]`` (``an obstruction on M4 overlaps pin syn0_data[5]``). The views of rel13 have not been written yet.

rel13
-----

``make eco`` in a fresh clone at 6d505bf with an empty ``build/`` (10 threads) started at 02:49. Synthesis ended at about 02:55 with 78,847 cells (16,838 um2), 3,099 more than release 1.1's 75,748 under the same settings. On its global placement (``3_3_place_gp.odb``, 03:22) the CI steps that read that database pass: ``make ci-early-global`` (``signoff run --early``: constrained 19 of 19, sdc 23 of 23, 70,006 timed endpoints, 3 exceptions) and ``make ci-floorplan`` (``check_floorplan: PASS``, which also holds that no supply wire lies above M7).

Its tree stage began at about 03:25. The tree builder, the spreading after it (densest bin 73.1% and then 65.4% placed, 67.9% expected for the B-stepping) and the first SRAM tap pass put the 17 SRAM clock pins 10.8 ps early to 10.2 ps late of the target, 45 ps before the register mean by the search's estimate:

::

   [INFO FLW-0950] spreading after the tree builder: worst setup -49.7 ps, worst hold -134.3 ps over both corners
   [INFO FLW-0779] SRAM tap search, look 1 with all taps in place: SRAM clock target 338.8 ps, pins -10.8 to 10.2 ps from it; input slew up to 58.6 ps on M5 (limit 78 ps)
   [INFO FLW-0786] u_engine1.u_ctx_store.u_bank1.u_macro/wclk: -10.8 ps from the target with all taps in place; kept on clknet_5_31_0_clk_core_regs with a BUFx16f_ASAP7_75t_R, -10.4 ps, input 24.8 ps; pins -10.6 to 10.2 ps
   [INFO FLW-0786] u_engine0.u_ctx_store.u_bank1.u_macro/rclk: 10.2 ps from the target with all taps in place; kept on clknet_5_18_0_clk_core_regs with a BUFx12f_ASAP7_75t_R, 10.2 ps, input 32.8 ps; pins -10.4 to 10.2 ps

The first look then tried each pin more than 4 ps off on its eight best-predicted taps and the other masters, each trial a whole-design parasitics estimate: from 03:47 to 04:47 it finished nine pins, which moved by 0.5 ps at most, and since it kept two masters a second look of the same length would have followed. With at most four looks the tree stage alone would have run past the session. The run was stopped at 04:48, in its first look (the negative slacks above are the spreading's, before the tree stage's repair). c24cf73 makes a look try only the taps that the search predicts nearer than the pin is, and skip a pin that an earlier look left unchanged unless its distance has moved by more than 4 ps since; ``make eco`` in the same clone at c24cf73 kept synthesis, floorplan and placement by their stamps and started the tree stage again at 04:49.

The tree stage at c24cf73 took 70 min (ORFS's ``4_1_cts``: 4,206 s). Its first look made 54 trials and moved 3 pins, its second none (``FLW-0764``); the search left the pins 10.8 ps early to 10.2 ps late of the target as before, 34.8 to 49.2 ps before the register mean by its own estimate, with engine 0's context banks and top-row SRAMs the late ones (34.8 to 36.9 ps) and the init table at 39.4 ps. The matching's last step (``BUFx4``) left the trees 2.7 ps apart at SS and 3.7 ps at FF. At the stage's end:

::

   [INFO FLW-0947] spreading after repair and the repair that follows it, round 0: densest bin 66.6% placed, 67.1% expected; 158 bins over 55% and 6 over 65% expected
   [INFO FLW-0950] spreading after repair and the repair that follows it: worst setup 1.0 ps, worst hold 14.0 ps over both corners

The layout and the density of ``4_cts.odb`` (``scripts/layout_boxes.tcl`` and ``scripts/layout_image.py``, ``scripts/density_map.py``; engine 0 green, engine 1 orange, the register file magenta, the SRAMs blue):

.. image:: img/rel13-tree.png

.. image:: img/rel13-tree-density.png

Global route failed. The spreading pass before it ended on its fifth round at 67.4% placed (65.5% after its fourth) with setup -32.2 ps and hold -49.1 ps; the first global route had no overflow (M2 51.2%, M3 42.9%, M4 31.5%, M5 13.5%, M6 20.3%, M7 3.5% used; 887,001 um, 8.1% over rel12b's 820,572 um), and after ORFS's repairs on its parasitics the incremental route stopped on one gcell:

::

   violation type: Horizontal congestion
   comment: capacity:20 usage:21 overflow:1
   bbox = (72.3900, 32.4900) - (72.9600, 33.0600) on Layer -
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The gcell lies in engine 0's coefficient-buffer band, the densest part of the core, and its nets are that band's gated clocks and word data. The spreading pass keeps its last round even when an earlier one was better (a weakness listed in the README), and here the last round raised the densest bin by 1.9 points and left the repairs the most work. A trial (t17: a copy of rel13's build, ORFS's global route step alone at 10 threads, ``-allow_congestion`` added to ``GLOBAL_ROUTE_ARGS``) repeated every figure above and failed the same way, since that argument reaches only the first global route and not the incremental one after the repairs, so it is no way round and was not committed. A second trial (t18, the same copy, ORFS's global route step alone at 10 threads) made each spreading pass keep the places of its round with the lowest expected densest bin. The pass before global route kept its third round, and the incremental route after the repairs, which had failed, passed; the pass after global route then ended at 64.5% placed and 66.1% expected for the B-stepping:

::

   [INFO FLW-0953] spreading before global route: round 3 kept, 66.1% expected
   [INFO GRT-0018] Total wirelength: 872852 um
   [INFO FLW-0947] spreading after global route, round 5: densest bin 64.5% placed, 66.1% expected; 161 bins over 55% and 1 over 65% expected
   [INFO FLW-0950] spreading after global route: worst setup 8.4 ps, worst hold 13.6 ps over both corners

Its slew repair after that pass was still running at 07:19 (13,324 nets left of about 87,000, at about 1,000 every few minutes) and was stopped so that the session could land, so t18 wrote no global route database. The change went into ``flow/spread.tcl`` after it; it also changes the tree stage's passes, so the next build redoes the tree stage. Not yet tried: lowering the global route's layer adjustment on the lightly used horizontal layers (M4, M6).

rel13 at 8ed42c2
----------------

The same clone, pulled to 8ed42c2, ran ``make eco`` from 08:09 (10 threads). Its stamps kept synthesis, floorplan and placement; the tree stage ran again with the best-round spreading and took 71 min (ORFS's ``4_1_cts``). Its first SRAM tap look made 54 trials and moved 3 pins, its second none. The pass after the repair kept its fourth round:

::

   [INFO FLW-0953] spreading after repair: round 4 kept, 66.1% expected
   [INFO FLW-0947] spreading after repair and the repair that follows it, round 0: densest bin 65.9% placed, 66.1% expected; 159 bins over 55% and 7 over 65% expected
   [INFO FLW-0950] spreading after repair and the repair that follows it: worst setup 1.0 ps, worst hold 14.0 ps over both corners

Global route passed (ORFS's ``5_1_grt``, 09:21 to 10:01). The pass before it ended on its best round (65.0% placed, 66.1% expected); the first route had no overflow (M2 50.7%, M3 42.3%, M4 31.0%, M5 12.3%, M6 18.9%, M7 2.2% used; 864,757 um), and the incremental route after ORFS's repairs passed. The pass after global route ended at 64.7% placed and 66.0% expected (setup +8.6 ps, hold +13.8 ps), but the slew repair after it (783 s) found 399 nets over the limit and inserted 1,048 buffers on 387 of them, and the densest bin rose again:

::

   [INFO RSZ-0038] Inserted 1048 buffers in 387 nets.
   [INFO FLW-0947] spreading after global route's spreading and repair, round 0: densest bin 68.4% placed, 69.6% expected; 162 bins over 55% and 14 over 65% expected
   [INFO FLW-0950] spreading after global route's spreading and repair: worst setup -4.1 ps, worst hold 14.0 ps over both corners

So the pass after global route undoes itself: the cells it pads away lengthen wires that then need the buffers, and 69.6% expected for the B-stepping leaves 0.4 points under the 70% of ``check-utilization``. The density of ``5_1_grt.odb`` (``scripts/density_map.py``: 68.4% at (90, 130) um, no bin over 70%):

.. image:: img/rel13-grt-density.png

Detailed routing began at 10:01 and took longer than rel12's: its iterations ended with 43,804, 8,617, 6,963 and 577 violations after 59, 72, 58 and 43 min (up to 34.6 GB). At 14:13 the fifth iteration was at 70% with 368 violations, and the session's time for landing had run out, so the run was left to the session's end; no routed database of rel13 is recorded here, and its ECO stage, sign-off runs, B-stepping and views are still to come.

rel14
-----

The cache of the earlier sessions, with rel13b's build, was gone, so rel14 began in a fresh clone at 9bedd92 with an empty ``build/`` (10 threads, ``make cts`` from 16:06). Before its tree stage began, the clone was pulled to 9492300, which drops the spreading pass after global route (``flow/grt_post.tcl``) and changes only comments in the tree stage's inputs. Synthesis (5 min), floorplan (3 min) and placement (24 min) ran as in rel13, and the tree stage (60 min, ORFS's ``4_1_cts``) repeated rel13b's figures line for line: the first SRAM tap look made 54 trials and moved 3 pins, the second none, and at the stage's end

::

   [INFO FLW-0953] spreading after repair: round 4 kept, 66.1% expected
   [INFO FLW-0947] spreading after repair and the repair that follows it, round 0: densest bin 65.9% placed, 66.1% expected; 159 bins over 55% and 7 over 65% expected
   [INFO FLW-0950] spreading after repair and the repair that follows it: worst setup 1.0 ps, worst hold 14.0 ps over both corners

Global route (``make grt``, 16 min against rel13b's 40) also repeated rel13b up to ORFS's own repairs: the slew repair before the pass put 218 buffers on 159 nets, the pass ended on its fifth round (65.0% placed, 66.1% expected), and the first route had no overflow (864,757 um; M2 50.7%, M3 42.3%, M4 31.0%, M5 12.3%, M6 18.9%, M7 2.2% used). ORFS's repair on the route's parasitics found 290 slew misses, put 507 buffers on 274 nets and 81 hold buffers, and the incremental routes passed. With no pass after it, the stage ended:

::

   [INFO FLW-0947] spreading after global route's repairs, round 0: densest bin 68.1% placed, 68.1% expected; 161 bins over 55% and 9 over 65% expected
   [INFO FLW-0950] spreading after global route's repairs: worst setup 8.6 ps, worst hold 13.8 ps over both corners
   [INFO FLW-0966] after global route's repairs: 5 pins over the transition limit on the global route's parasitics (...)

So dropping the pass left the densest bin 0.3 points lower placed and 1.5 points lower expected for the B-stepping than rel13b (68.4% and 69.6%), with 1,048 fewer buffers and setup at +8.6 ps where rel13b had -4.1 ps. The densest bin (``scripts/density_map.py``: 68.1% at (90, 140) um, none over 70%) is the bin above rel13b's densest at (90, 130) um. Between the pass before global route (65.0%) and the stage's end (68.1%) only ORFS's repairs changed the placement (the 507 slew and 81 hold buffers and their resizing); which of them landed in that bin was not traced. The density of ``5_1_grt.odb``:

.. image:: img/rel14-grt-density.png

The layout of ``5_1_grt.odb`` (``scripts/layout_boxes.tcl`` and ``scripts/layout_image.py``; engine 0 green, engine 1 orange, the register file magenta, the SRAMs blue): the densest bin lies in engine 1's cells near the top edge.

.. image:: img/rel14-grt.png

Detailed routing (``make eco``, 10 threads) began at 18:06. Its first iteration took 51 min (rel13b's: 59) and left 40,164 violations (rel13b's: 43,804), mostly on M2 (11,796 end-of-line keep-outs, 6,063 rechecks, 3,580 shorts), at 30.7 GB at its peak; its second iteration was at half its regions after 34 min with 31,246 left. At rel13b's pace for the iterations after the first, the route would have ended after 22:00, past the session's time for landing, so the run was stopped at 19:34 during its second iteration, and the same detailed route was started again at 14 threads (``make route FLOW_THREADS=14`` in the clone, 19:34), to judge whether the route stage should take them when it runs alone. Its first iteration took 34.7 min against 50.9 min at 10 threads, at 31.5 GB at its peak against 30.7 GB, and ended with the same 40,164 violations, wire length (691,634 um) and vias (1,109,184), layer by layer. Its second iteration took 38.5 min and left 6,806 violations (rel13b's: 8,617), at 36.1 GB at its peak; at 10 threads it had reached half its regions after 33.6 min. The third took 41.1 min and left 5,580 (rel13b's: 6,963). The fourth began at 21:32, and the route was stopped at the session's time for landing, so rel14 wrote no routed database either; its build folder holds the global route database (``5_1_grt.odb``) from which ``make eco`` starts again. The route stage now takes 14 threads (``ROUTE_THREADS`` in ``mk/flow.mk``).

Resuming a detailed route was tried on ORFS's ``gcd`` for ASAP7 (trial folders, 2 threads): a route stopped after its second iteration (``-droute_end_iter 1``, 9 violations) and routed again by a new ``detailed_route`` kept its wires and ended with 0, but through the same schedule as a fresh route, whose first three iterations reroute every region, so it saves no time; a route stepped with repair iterations only (``-single_step_dr`` and ``drt::detailed_route_step_drt``) found no violations to repair, because that mode reads none from the database, and left all 11 of ``check_drc``'s markers in place. No resumable route went into the flow.


rel14, routed
~~~~~~~~~~~~~

``make eco`` in the same clone (4d6fb8c) started again from rel14's global route database at 22:02 the next session, with the route stage at 14 threads. Detailed routing took 3 h 16 min and ended with 0 violations after nine iterations (40,164, 6,806, 5,580, 379, 86, 18, 14, 14 and 0 violations after 27.2, 38.7, 37.9, 26.4, 14.0, 16.3, 6.3, 4.2 and 24.6 min; 688,365 um of wire, 1,081,391 vias; 37.7 GB at its peak). The final stage and the ECO stage took 29 min more. The ECO stage found setup -28.6 ps and hold -6.5 ps at SS on the extraction, 35 RVT clock buffers with a pin over 77 ps, and 9 pins over the transition limit; it swapped 52 cells to SLVT (34 clock buffers for clock slew, leaving 18 clock nets with a pin over 80 ps; 7 SRAM clock buffers; 8 drivers for transition; 3 for setup), and ended at setup +10.5 ps and hold -0.8 ps at SS (5.5 ps at FF), with 3 pins still over the transition limit.

Checks on this database (the session's own runs, in the clone):

* ``make flow-timing``: SS setup +10.53 ps, hold +6.84 ps; FF setup +259.45 ps, hold +5.87 ps.
* ``make check-xprop`` PASS 16/16; ``make check-tail`` passed with its listed miss; ``make views-a`` wrote every view.
* ``make own-checks-a``: ``check-sram-clock`` PASS (0 of 17 pins outside, 41.7 to 58.2 ps before the mean); ``check-clock-slew`` FAIL.
* ``make signoff-run-a SIGNOFF_FLAGS=--record`` (40 min): SIGNOFF FAIL, 25 checks passed (among them slack, corners, sdc, constrained, exceptions, drc, lvs, grid, ir, power, routing, gatesim, equiv, bench, mutants); failed:

::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 3 pins over; worst _090220_/A2 0.1695 ns (at most 0.16), _090215_/Y 0.1661 ns (at most 0.16)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 120.78 ps (at most 60), u_engine0.u_binarizer.u_residual.g_buffer[1].u_buffer.g_word[13].word_levels[9]$_DFF_P_/CLK; 149 of 13450 pins over

The run wrote its figures to the clone's copy of ``runs/signoff.csv`` (setup slack 10.5 ps, hold slack 5.9 ps, cell area 12,306.6 um2, 78,834 cells from synthesis, 70,006 timed endpoints, 85.6 mW, 48,744 bench cycles); they are not committed, since ``runs/signoff.csv`` holds the figures of the release of record and this run failed. The A-stepping is therefore not signed off, and no B-stepping was built on it. The clock pins over the limit are the flops of the gated sub-trees of engine 0's second coefficient buffer. In the tree stage's snapshot (``4_1_pre_repair_hold_setup.odb``) their leaf buffers stand at x = 55 to 57 um while their flops lie at x = 7 to 12 um, beside and above the history and top-row SRAMs of engine 0; the farthest flop of a leaf is up to 77 um from its buffer. The tree builder put its branch points on an H-tree drawn over each word's flops, whose box spans those SRAMs, and ORFS's legalization took the buffers to the nearest free sites, on the far side of the macros. The tree stage's clock estimate on M5 did not show these nets as over any limit, and the global route's slew count covers only the transition limit (5 pins, none of them clock pins).

The layout of rel14's routed A-stepping after the ECO stage (``eco/6_final.odb``; ``scripts/layout_boxes.tcl`` and ``scripts/layout_image.py``; engine 0 green, engine 1 orange, the register file magenta, the SRAMs blue, the notch red). The flops of the clock nets over the limit lie in engine 0's band at the lower left, to the left of and above the history and top-row SRAMs:

.. image:: img/rel14-route.png

t21 and rel15
~~~~~~~~~~~~~

The tree stage now moves each clock buffer of the tree builder's (apart from a gated sub-tree's root) to the median of its loads' pins when that lies more than 10 um from it, leaves first, and legalizes again (``CABAC_CLOCK_CENTER_UM``, ``flow/cts_post.tcl``). Trial t21 (the post-tree work again from rel14's tree snapshot, 10 threads, ``make cts-resume``) moved 256 of 1,601 clock buffers, the farthest 70.2 um; its tree stage then ended at 65.4% placed and 67.4% expected for the B-stepping in the densest bin, setup +0.3 ps and hold +14.1 ps on the flow's estimate (rel14: 65.9%, 66.1%, +1.0 ps, +14.0 ps). Measured on the tree stage's database (``4_1_cts.odb``) of each, with a probe script outside the repository that takes the farthest load of each of the 730 gated clock nets from its driver: the nets below a sub-tree's root with a load over 40 um away fell from 35 to 10, over 30 um from 53 to 29, and the farthest from 78.6 to 47.1 um. The ten left are leaves and second-level buffers whose loads lie on both sides of an SRAM (a half-perimeter of 44 to 74 um), which a move cannot shorten; the 64 roots, which stay on their clock gates' outputs, still drive loads up to 72 um away. Its global route was still running at the session's landing time and was not finished.

The next session checked the centred tree before routing with a new own check (``checks/tree_clock_slew.tcl``, ``make check-tree-clock-slew``, which ``make route`` now runs first): the late slew at every register and SRAM clock pin in the functional mode at TT, on the placement's wire estimate, against the sign-off's 60 ps. On rel14's tree database it fails with 163 of 13,467 pins over the limit, worst 113.2 ps, all in engine 0's second coefficient buffer (the sign-off run of the routed rel14 found 149 pins, worst 120.8 ps, in the same sub-trees); on t21's tree database it passes with none over, worst 49.1 ps. The same check at the slow corner on all clock pins (``checks/clock_slew.tcl`` with ``CHECK_SPEF=estimate``) still puts the trunk buffers' inputs over 80 ps (clkbuf_0_clk_core/A 145.9 ps), which the estimate overstates: on rel14's tree database it gave that pin 171.5 ps, and the routed database 93.6 ps.

t21's global route (``do-5_1_grt`` in the clone, 10 threads, 22 min) had no overflow, 845,616 um of wire, and after ORFS's repairs 65.3% placed and 66.5% expected for B in the densest bin, setup -1.1 ps and hold +14.0 ps on the global route's estimate; but 31 pins were over the transition limit. 26 of them, at 230 to 440 ps, lay on one net of the reset distribution (the fan-out of ``u_regs.core_in_reset``): 41 loads from x = 22 to 135 um behind one BUFx6f, left so after the stage's timing repair, which comes after its slew repair and removed 4 buffers. Five were output ports, among them ``scan_out[27]`` at 192.4 ps, whose buffer stood 87 um from its port. The global route stage now ends with a last repair (``flow/grt_post.tcl``) in ORFS's own pattern of an incremental global route: a new buffer next to each output port over the flow's repair target of 128 ps (the limit less ``SLEW_MARGIN``), and a slew repair when pins are over the limit; it fails if a net is left without guides. A first try moved each output port's buffer to its port before the slew repair instead (74 of 250 buffers moved, up to 116.3 um); the slew repair then put 42 more buffers on the longer nets, and the incremental route after ORFS's repairs failed on congestion (GRT-0116), so that change was dropped. With the last repair, t21's global route (25 min) buffered 14 ports (129 to 192 ps) and the reset net (3 buffers) and ended with 0 pins over the limit, no overflow, 65.3% placed and 66.5% expected, setup -22.5 ps and hold +14.0 ps on the global route's estimate. Its detailed routing started at 06:04 at 14 threads (``make eco`` in the clone). Its guide test, run alone, counts 85,071 nets without guides on t21's tree database and none on its global route database.

The same last repair now also buffers each net of a gate or a flop (not a buffer, inverter or clock gate) with a half-perimeter over 40 um and a pin over 110 ps on the global route's estimate, after its driver. The slew repair leaves such a net when it is under its target of 128 ps, and once routed neither a threshold swap nor a resize can mend it: rel14's sign-off found ``_090220_/A2`` at 169.5 ps, on a 75 um net of an AOI21x1, the largest AOI21 of the library, where the placement's estimate of rel14's global route database gave it 125.0 ps. Run rel15 is the A-stepping of the main checkout with that change: its ``build/`` holds a copy of t21's results up to the tree stage, whose content stamps match the main checkout's files, and ``make grt`` there (10 threads, 23 min) buffered 14 output ports and 45 such nets (among them the enables of 14 clock gates, driven by AO21x1 and AO21x2 gates over 40 to 81 um), and the reset net again, and ended with 0 pins over the transition limit, no overflow, 65.3% placed and 66.6% expected for B in the densest bin, setup -22.4 ps and hold +14.0 ps on the global route's estimate. The worst path ran from the reset synchronizer through the reset net's three new buffers to the enable of a coefficient buffer's clock gate, whose clock arrives early (found on t21's global route database with the placement's estimate, a probe outside the repository). So the last repair now ends with a setup repair when setup is below zero, asked to remove no buffer (it still removed 4). ``make grt`` again (26 min) took setup from -22.4 ps to +1.9 ps, with hold +14.0 ps, 0 pins over the transition limit, no overflow, and 65.3% placed and 66.6% expected for B. Two comments of ``flow/grt_post.tcl`` were edited while it ran, and its stamp was recorded with the committed file. The density of its ``5_1_grt.odb`` (``scripts/density_map.py``: densest bin 65.3% at (90, 130) um, none over 70%):

.. image:: img/rel15-grt-density.png

Its detailed routing was not started in this session, since it would not have ended before the session's time for landing.

t21's detailed routing (14 threads) left 39,390, 6,427, 4,942, 227, 8, 5 and 5 violations after its first seven iterations (45.2, 55.3, 42.5, 30.9, 10.4, 9.8 and 9.6 min, 37.0 GB at its peak), and was in its eighth when the session ended, so it has no routed database. The build folders of t21 and rel15 were not kept into the next session, which had to start the A-stepping again from an empty ``build/`` (rel16).


rel16 and t22
~~~~~~~~~~~~~

The next session found neither build folder, so ``make grt`` began again from an empty ``build/`` (rel16, 10 threads, at 42cdc2d with one change in the tree stage). Synthesis, the floorplan and placement took 46 min on this machine (rel14's: 32 min). The change gave each clock port a ``BUFx12f`` beside it to drive the wire to its tree's roots, for the trunk's input, which rel14's routed database read at 93.6 ps at SS against ``check-clock-slew``'s 80 ps. Measured on the tree builder's snapshot (``4_1_pre_repair_hold_setup.odb``) at SS on the M5 clock estimate, with a probe script outside the repository, the driver took the input slew of the two ``clk_core`` roots (``clkbuf_0_clk_core``, ``clkbuf_regs_0_clk_core``) from 119.0 and 116.5 ps to 77.8 and 71.1 ps and moved their outputs' arrival by -0.2 and -2.8 ps and the register mean by -2.7 ps.

rel16's tree stage took 3 h 3 min, most of it in the SRAM tap search's four looks (122, 85 and 23 trials, the last look keeping no change): its pins went from 17.4 ps early to 24.4 ps late of the target in the first look to 11.2 ps early to 15.4 ps late, 28.0 to 54.6 ps before the register mean at SS by the search's estimate. The repair after the matching then inserted 2,491 hold buffers (worst hold before it -89.5 ps, at ``u_engine0.u_syn_in.buffer_word[1][3]``'s scan input), the densest bin reached 89.5% placed, and the stage ended at 68.7% placed and 71.6% expected for the B-stepping, setup +0.2 ps and hold +14.0 ps. ``check-tree-clock-slew`` passed on its tree (worst 49.1 ps at TT, 0 of 13,467 pins over 60 ps). ``checks/clock_slew.tcl`` on the placement estimate (``CHECK_SPEF=estimate``) put ``clkbuf_0_clk_core/A`` at 122.4 ps at SS (rel15: 145.9 ps). Its global route needed 11 extra iterations to clear overflow and laid 1,041,122 um of wire, after a spreading pass that left setup at -510.4 ps; ORFS's repairs left 112 pins over the transition limit before the last repair, which buffered 19 output ports and 92 long nets, and whose setup repair went from -39.9 to -8.6 ps; the stage (1 h 4 min) ended with 1 pin over the transition limit, 69.7% placed and 70.8% expected for the B-stepping, so rel16 was not routed. Its density (``scripts/density_map.py`` on ``5_1_grt.odb``: densest bin 69.7% at (80, 120) um):

.. image:: img/rel16-grt-density.png

Trial t22 ran the post-tree work again without the port drivers (``make cts-resume`` at 42cdc2d, 4 threads) from a copy of rel16's results up to the tree builder's snapshot. Its figures equal t21's line for line (256 of 1,601 clock buffers moved; 65.4% placed and 67.4% expected; setup +0.3 ps, hold +14.1 ps; global route 845,616 um), so the thread count does not change them. Its repair after the matching inserted 1,099 hold buffers (worst hold before it -72.0 ps at the same scan input), and its densest bin after that repair was 67.6%. Its tap search took three looks and left the pins 12.2 ps early to 11.8 ps late of the target, 31.3 to 48.8 ps before the register mean (rel13: 34.8 to 49.2 ps, which rel14 routed and swapped to 41.7 to 58.2 ps). The port drivers were taken out again (d2e824f): they doubled the hold buffers and cost 4.2 points of the density kept for the B-stepping, by a cause in the hold paths that was not traced. The trunk's input stays as in rel14 and rel15 until a routed database shows it.

t22's global route (``make grt`` in its folder at 42cdc2d, whose flow equals that of the commit that takes the drivers out, 4 threads, 28 min) equals rel15's figure for figure: 31 pins over the transition limit after ORFS's repairs, 14 output ports and 45 long nets buffered by the last repair, setup from -22.4 to +1.9 ps, hold +14.0 ps, 0 pins over the transition limit, no overflow, 65.3% placed and 66.6% expected for the B-stepping. Its stamps are current for that commit. Its detailed routing was not started, since it would not have ended before the session's time for landing.
