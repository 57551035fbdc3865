Rayong-CABAC
============

Rayong-CABAC is the slice-size-constrained H.264 CABAC packetizer of a video-conferencing encoder chip. Two engines each take one stream's macroblock syntax elements on a 64-bit valid/ready link, code them with CABAC, and send NAL units on a 64-bit AXI4-Stream that never exceed a per-stream byte budget under the 1,500-byte MTU. When a macroblock would overflow the open slice, the engine rewinds to the checkpoint before the previous macroblock's `end_of_slice_flag`, closes the slice, and codes the macroblock again as the first of a new one. The block, `cabac_top`, is signed off flat in ASAP7 at 850 MHz, with 13 SRAM macros, and is delivered as an A-stepping and as a B-stepping made by a timing ECO on the routed A database.

![Routed cabac_top, the B-stepping of release 1.1 (run eco-b-15)](runs/img/eco-b-15.png)

Engine 0's cells are green, engine 1's orange, the register file's magenta, the context initializer's cyan and the SRAMs blue, with fill in grey. The north-east notch (red) is kept free for the rate-control processor's SRAMs.

Status
------

**The RTL, constraints, flow and views at this commit mend five defects that releases 1.0 and 1.1 carry** (run record Replay filter, cabac_zero_word, scan_en and the abstract's cover). `syn_in` takes only the macroblock that comes next, so a copy sent ahead of its turn is dropped, and a drop outside a restart report's window of six headers sets `replay_order` (Interface, Restarts and replay). Every slice carries the `cabac_zero_word`s that ITU-T H.264, 7.4.2.10, calls for, and the size projection reserves their bytes (Engine, Size projection). The `shift` mode times `scan_en` against its 4 ns budget. The abstract obstructs M1 to M7 over the whole L-shaped outline, and the supply pins are new M7 straps that the chip reaches from M8 (Integration notes). On this RTL the sign-off command's function checks pass (run fn-30: bench 16 of 16, mutants, coverage 2,584 of 2,586 lines and 1,172 of 1,177 branches; 1,409,400 macroblocks/s and 1,700,680,272 context-coded bins/s on the workload), and rel13's synthesis gives 78,847 cells at `COEF_BLOCKS` = 2, 3,099 more than release 1.1's 75,748 for the same synthesis settings, which is the zero-word logic and the replay window, and 4.6% over the 75,400 planned (Specification, Throughput). One requirement is missed by the mend itself: a slice that carries k zero words leaves its last byte up to 12 + ceil(3k / 8) cycles after its terminating bin, against 12 cycles (worst 91 cycles, the workload's slices 20 to 26 cycles), because the words follow the slice's trailing bits; it stands in `signoff/pending`, and `check-tail` reports it as a listed miss while it holds every other slice to 12 cycles and each slice with zero words to its own bound.

**No A-stepping of this RTL is signed off yet, and release 1.2 is not made**: release 1.1 is the release of record, with the defects above. The new A-stepping was built from an empty `build/` in a fresh clone at 6d505bf (run rel13): synthesis, placement and, at c24cf73, the tree stage (70 min; setup +1.0 ps and hold +14.0 ps on the flow's estimate, 66.6% in the densest bin, 67.1% predicted for the B-stepping) passed, and global route failed on one gcell of horizontal congestion in engine 0's coefficient-buffer band after its repairs (GRT-0116), so no routed database of this RTL exists; a trial in which each spreading pass keeps its best round passed that route (t18), and `flow/spread.tcl` now does so. The same build at 8ed42c2 (rel13b) passed the tree stage again (65.9% in the densest bin, 66.1% predicted for the B-stepping; setup +1.0 ps, hold +14.0 ps on the flow's estimate) and global route (no overflow; 68.4% placed and 69.6% predicted after the last spreading pass and the 1,048 slew buffers that follow it, setup -4.1 ps), and its detailed routing was down to 577 violations after four iterations (3 h 52 min) when the session's time ran out. rel14 built it again from an empty `build/` at 9492300, whose global route stage has no spreading pass after the route: 68.1% placed and expected for the B-stepping at global route, setup +8.6 ps, hold +13.8 ps on the flow's estimate, 16 min for the stage against rel13b's 40; its detailed routing had the same 40,164 violations after its first iteration at 10 and at 14 threads (50.9 and 34.7 min), and the route stage now takes 14 threads; at 14 threads it was down to 5,580 violations after three iterations (1 h 54 min) when the session's time ran out. Started again from its global route database, the route ended with 0 violations in 3 h 16 min at 14 threads, and after the ECO stage the sign-off run of A (rel14, routed) gave SIGNOFF FAIL: 25 checks passed (timing at both corners with setup +10.5 ps and hold +5.9 ps, the shift mode's timing of `scan_en`, DRC, LVS, the M7 grid and IR among them), and two failed, the clock slew at TT (149 of 13,450 clock pins over 60 ps, worst 120.8 ps, all under the gated sub-trees of engine 0's second coefficient buffer, whose leaf buffers the tree stage had left up to 77 um from their flops) and the transition limit at SS (3 pins, worst 169.5 ps of 160). The tree stage now moves each clock buffer to the median of its loads (`CABAC_CLOCK_CENTER_UM`), and `make route` first runs `check-tree-clock-slew`, which fails on rel14's tree (163 register clock pins over 60 ps at TT on the placement's estimate, worst 113.2 ps) and passes on the centred tree of trial t21 (worst 49.1 ps). The global route stage ends with a last repair of the transition misses that rel14's sign-off and t21's global route showed (output ports, long nets of weak gates, and a reset net that ORFS's timing repair left at up to 440 ps) and a setup repair after it; rel15, the main checkout's A-stepping on t21's tree, passed global route with it (0 pins over the transition limit, no overflow, 66.6% predicted for B, setup +1.9 ps and hold +14.0 ps on the estimate) and is not yet routed. T21's own global route (with the port and reset repairs, without the later two) was being routed when this status was written (run record Replay filter, cabac_zero_word, scan_en and the abstract's cover, t21 and rel15). The B-stepping, its sign-off and the B views are still to come. `make`'s flow is release 1.2's (run record Release 1.2), which differs from release 1.1's from placement on: placement at `PLACE_DENSITY` 0.55; a spreading step (`flow/spread.tcl`) that pads the cells of the dense 10 um bins and legalizes again, after the tree builder, after the tree stage's repair, and before global route, aimed at the B-stepping with the area that release 1.1's ECO added by bin (`flow/spread_reserve.txt`), with slew repair before its last pass and no spreading after global route (`flow/grt_post.tcl` says why), where a last repair buffers each output port over the flow's slew target next to its port, puts a buffer after the driver of each net of a gate or flop over 40 um with a pin over 110 ps, repairs any net left over the transition limit, and repairs setup when those buffers leave it below zero; gated sub-trees of `BUFx4f` with `BUFx6f` roots; scan chains put in leaf order with each `scan_out` port keeping its port buffer; a finer last step for the matching; an SRAM tap search whose looks measure all 17 pins at each trial (aim 45 ps before the mean by its own estimate, the SRAM buffers' input slew on the M5 estimate under 78 ps) and try only taps predicted nearer and pins that changed since their last try; and an ECO stage that swaps to SLVT the clock buffer of an SRAM clock pin that extraction puts under 40 ps before the register mean, clock buffers with a pin over 77 ps, and scan flops over the transition limit. Release 1.2's earlier builds met the density limit when routed (rel12-1, rel12-2: 63.8% and 64.6% in the densest bin) but not the sign-off command, and its last build (rel12b) passed the tree stage and global route (64.8% placed, 66.1% predicted for the B-stepping) before its detailed routing was stopped unfinished by a session's end, with its build folder not kept. `make eco` builds the A-stepping (rel14: 1 h 58 min from an empty `build/` to the end of global route; rel13b's detailed routing took over 4 h at 10 threads and was not finished), `make eco-b` the B-stepping (about 2 h) and `make signoff` signs both off. Releases 1.0 and 1.1 stand as below, each rebuilt from its commit.

Release 1.1 is the result of `make release` at commit bf58c14, in a fresh clone of the repository whose `build/` began empty (run record Release 1.1). **Both steppings pass the sign-off command with the release bars (SIGNOFF PASS)**, with every check that applies to each passing, both planted ECO faults failing the B netlist's `rtl` proof, and every figure within the record. **Neither stepping is signed off against the requirements in full: the density that the B-stepping's ECO needs is not met** (`check-utilization`: the densest 10 um bin holds 85.6% of its free area in A and 87.3% in B, where 70% is allowed). That one miss stands in `signoff/pending` with its figures and cause, after six attempts and a probe; an eighth attempt after the release meets the limit up to global route in a trial folder (67.8%, dens-8i) but has not been routed; `make release` fails on it (its steps `own-checks-a` and `own-checks-b`), and on nothing else. Every other own check passes on both databases, and the ECO audit passes with 0 faults.

How release 1.1 was built: in the clone, at a989e45 and with `build/` empty, `make signoff` with `--record` built the A-stepping (2 h 45 min) and the B-stepping's ECO (1 h 55 min) and wrote `runs/signoff.csv` from their sign-off runs (run rel11; that make was stopped after its `eco-b` step and its remaining steps were run as the same make targets). The commits up to bf58c14 change no input of any flow or ECO stage, so at bf58c14 the content stamps kept every stage, and `make release` ran the sign-off command on both steppings with `--release`, our own checks and the ECO audit in one call (1 h 26 min). A's databases are equal byte for byte to tap-3's and B's to eco-b-15's. Release 1.1 is rebuilt by checking out bf58c14 and running `make release` with `build/` empty, about 6 h 30 min at the pinned thread counts. The commits after it change no input of a flow or ECO stage: they change the figure line of `check-sram-clock`, add a density probe and update the documents.

Release 1.0 (run record Release 1.0) is rebuilt by checking out 1619c58 and running `make release` with `build/` empty (about 6 hours). It stands with four misses: density (85.8% A, 88.1% B), the SRAM clock window on A (65.8 ps), transition on B (13 pins over 110 ps at SS) and the wires of 286 clock nets that B's route changed.

What release 1.1 closes, against release 1.0 (run record Closure of the A-stepping):

* SRAM clock window: `make` at bf58c14 builds tap-3's A-stepping, whose SRAM tap search aims with its own clock wire estimate (`CABAC_TAP_CLOCK_RC = 0.0097 0.15`, `CABAC_TAP_TOLERANCE_PS = 2`). All 17 SRAM clock pins lie 40.9 to 55.7 ps before the register mean at SS in A (43.4 to 57.0 ps in B), and `check-sram-clock` passes on both.
* Clock wires: the B-stepping's route holds every clock net as a special net, with its metal above M1 copied as routing obstructions, keeps new cells off the sites under the clock wires on M2, and routes afresh the nets whose pins cross a router tile edge; `make eco-b` then runs the router's own rule check on the released database, with repair passes of the signal nets that it lists. In release 1.1, 0 of 1,638 clock nets differ from A's, entry by entry, and the route and the sign-off command's routing check end with 0 violations.
* Transition: 16 threshold swaps after the route leave 0 pins over 110 ps at every corner in both modes (109.3 ps at worst, SS) with setup +10.2 ps at SS.
* `eco/b_retry_pins.txt` is gone: the pins to route afresh come from the run's own router lines.

| Target | Goal | A-stepping (release 1.1) | B-stepping (release 1.1) |
|---|---|---|---|
| Setup slack, `func` | >= 0 at every corner | +18.2 ps SS, +177.6 ps TT, +262.8 ps FF | +10.2 ps SS, +173.7 ps TT, +258.8 ps FF |
| Setup slack, `shift` (10 ns) | >= 0 | +5.01 ns SS | +5.01 ns SS |
| Hold slack, both modes | >= 0 with 5 ps (A) or 10 ps (B) of uncertainty | +15.1 ps SS, +8.0 ps TT, +2.8 ps FF | +18.4 ps SS, +10.8 ps TT, +2.5 ps FF |
| Signal transition | 160 ps (A), 110 ps (B) | 159.1 ps at worst (SS, `place24816/A`), 0 pins over | 109.3 ps at worst (SS, `_135187_/B`), 0 pins over |
| Clock transition | 80 ps at every tree pin, at SS and FF, in both modes | 71.6 ps (`check-clock-slew`) | 73.1 ps (`check-clock-slew`) |
| Clock skew and latency | | 70.5 ps skew, 389 ps latency (SS) | 72.4 ps skew, 392 ps latency (SS) |
| SRAM clock arrival | 40 to 60 ps before the register mean, SS | 40.9 to 55.7 ps (`check-sram-clock`) | 43.4 to 57.0 ps |
| Hold buffers | under 8% of cell area | 1.03% (1,697 buffers, 123.8 um2) (`check-hold-buffers`) | 1.06% (1,780, 129.8 um2) |
| SLVT share | at most 32% of cells | 13.5% (`check-cell-mix`) | 13.5% |
| ECO changes | at most 2% of instances moved; clock tree, SRAMs, pins, grid and clock wires kept | 4 cells swapped in threshold, none moved or added | 2,564 added, 101 resized, 311 swapped in threshold, 57 moved (0.07%), 0 clock nets' wires changed (`eco-audit`) |
| Notch | no cell or wire | 0 objects (`check-notch`) | 0 objects |
| Static IR drop | within 2% per rail, SRAMs at 2 mW | 0.60% (4.2 mV) | 0.61% (4.3 mV) |
| Power | | 85.4 mW on the workload (clock 8.0 mW, SRAMs 66.6 mW as estimated) | 85.4 mW |
| DRC, routing, LVS | clean | 0 router violations, 0 DRC violations in the judged rules (80 of 400 windows), LVS by trace clean | the same |
| Outline | 38,155 to 38,934 um2 | 38,631 um2 (248.40 x 155.52 um) | the same |
| Density for the B-stepping's ECO | no 10 um bin over 70% | **85.6%**, 16 bins over (`check-utilization`) | **87.3%**, 19 bins over |
| Scan | 32 chains, none over 600 flops | 32 chains, all 13,170 flops shift (`check-scan-shift`) | 32 chains, all 13,170 flops shift |
| Cells | about 75,400 planned (Specification, Throughput) | 75,748 synthesized at `COEF_BLOCKS` = 2; 83,151 placed | 85,715 placed |
| Throughput | 983,040 macroblocks/s | 1,482,195 (bench) | the same RTL |
| Peak context-coded bins | 1.7 G bins/s | 1,700,680,272 (bench) | the same RTL |
| Tail of a closed slice | last byte within 12 cycles of its terminating bin | 11 cycles at most over 99 slices (`check-tail`) | the same RTL |
| Mutants, coverage | 85% and 70%; 90% | 27 of 30 and 18 of 20; 100% of lines, 99.8% of branches | the same |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS with the release bars (29 passed) | SIGNOFF PASS with the release bars (31 passed); both planted ECO faults fail the `rtl` proof |

Run names are those of the run table (Runs); the run records beside it give the report lines. Every figure in both columns is from release 1.1's `make release` at bf58c14 (its sign-off runs, our own checks and the ECO audit; run record Release 1.1). The bench figures come from the sign-off command's workload run. The layout picture is eco-b-15's, whose database release 1.1's B-stepping equals. The ECO record of the B-stepping is written by `scripts/eco_record.py` from both databases and both sign-off runs of release 1.1 (ECO record of the B-stepping).

Our own checks
--------------

`make signoff` builds A (the flow and its ECO stage) and the B-stepping's ECO, then runs the sign-off command and our own checks on both steppings one after another (two sign-off runs side by side exceed the machine's 47 GB), and fails if any fails. Each check is seen to fail on a damaged input (Own checks).

| Target | Check |
|---|---|
| `check-scan-shift` | writes the final netlist, traces the 32 chains and shifts a pseudo-random pattern through all of them in Icarus (`test_mode` and `scan_en` high) |
| `check-xprop` | four-state Icarus simulation of the RTL from an all-unknown start: no control output is unknown after either reset |
| `check-tail` | the top-level testbench with a probe in each coder (outside the sign-off bench, which may not reach inside the design): every closed slice's last byte within 12 cycles of its terminating bin; a slice with k `cabac_zero_word`s within 12 + ceil(3k / 8), and reported apart when over 12 (the listed miss) |
| `check-clock-slew` | slew at every pin of both trees, at the slow and fast corners, in both modes, at most 80 ps |
| `check-tree-clock-slew` | before detailed routing (`make route` runs it first and stops on a failure): slew at every register and SRAM clock pin of the tree database, functional mode, TT, on the placement's estimate, at most 60 ps |
| `check-hold-buffers` | hold buffers under 8% of the standard-cell area, by what they feed and by unit |
| `check-cell-mix` | SLVT cells at most 32% of the standard cells |
| `check-utilization` | utilization of the L-shaped core, and no 10 um bin over 70% |
| `check-notch` | the notch holds no cell, pin, signal wire or supply wire |
| `check-sram-clock` | each of the 17 SRAM clock pins 40 to 60 ps before the mean `clk_core` arrival at the registers, at SS alone, on the extracted database |
| `eco-audit` | the B database differs from A only by added buffers, like-function resizing and Vt changes, with nothing frozen touched (`make check-eco-audit-selftest` plants ten faults) |
| `check-clock-hold-selftest` | the entry-by-entry comparison of clock wires with A's that `make eco-b` makes, and the clock hold's own comparisons, on planted faults (a removed clock wire, two swapped wires) |

`make flow-timing`, which `make signoff` runs after the sign-off run of A, prints the flow's own last timing figures of the A database: each corner in a session of its own, on the flow's extraction, with the functional SDC read after it, as sign-off times (run record Closure of the A-stepping, Hold at FF). It fails only when it cannot run; its slack is a figure, which sign-off judges.

`make views` writes the hand-off views of each stepping (Integration notes, Hand-off views). `make release` runs the sign-off of both steppings with `--release`, which compares the figures with `runs/signoff.csv`; the command refuses to write the record in a release, so the record is written by a run of its own (`signoff run ... --record`).

Known weaknesses
----------------

* The replay window of six header decisions has no margin at the Interface's lateness bound: the `syn_in` unit bench reaches the sixth decision with a legal drop on 69 of 100 seeds, and a stray that arrives within six decisions of a report is dropped without `replay_order`. The top-level bench's pipeline takes each report at once, so only the unit bench sends the two late headers that the bound allows, and no stray of the top-level cases is an early copy of a picture's first macroblock. Its `IRQ_STATUS.errorN` check was seen to fail only when the bit is never set.
* No independent decoder has read the zero-word slices: `make decode-check` needs ffmpeg, which this machine does not have, so the check was not run on this commit. The packer gives no zero words to a unit of 2,048 bytes or more and clamps the zero-word limit at 4,095 bytes, which no legal slice reaches; those branches are the coverage check's only misses. The projector's count W (28 bits, signed) cannot wrap because the budget bounds it after every verdict and one macroblock adds a few tens of thousands at most; that was argued, not run at its ends.
* `synN_ready`'s bound during history reads (Interface, Syntax link) holds while the link offers a word every cycle; with a pausing link a header's decision can fall just before a read run, which was seen on shorter runs and was not counted.
* Density: every 10 um bin should keep 30% of its free area for the B-stepping's ECO, and release 1.1 misses it on both steppings (85.6% A, 87.3% B). Four placement attempts (fewer hold buffers, a lower placement density, partial blockages round the macros, padded flops) left the densest bin at 83.5 to 86.5% after the tree, and a fifth at the tree itself 82.7% at best (dens-5a, against 85.2% for tap-3's tree at the same stage): each of the 64 gated clocks of the coefficient buffers keeps an H-tree of 9 BUFx12 whatever the tree builder is given, because each word's 68 flops spread over about 87 um, and only the dummy loads could go. A sixth attempt gathered each gate's flops at placement (dens-6a as placement clusters, where the timing-driven placer stopped with RSZ-2008; dens-6b by word after it): the repair then added 14,691 buffers and the bands reached 99.9% at placement, since the buffers' write data and level selection run by bit across the 16 words. A probe of release 1.1's A database (tree-bins) bounds what the tree and the hold buffers could give: with every tree buffer in the 16 bins a BUFx2 and no dummy load, 8 bins stay over 70% (70.2 to 80.7%), and without the syntax ports' hold buffers in the corner bin, 7 bins of the coefficient buffers' bands (70.2 to 72.8%), whose flops, logic, repair and hold buffers alone fill 65 to 68% of the densest. An eighth attempt after the release, in trial folders, gave the gated sub-trees BUFx4f buffers, dropped the dummy loads and, after the tree, padded every cell off the clock network in bins over 55% by 0.27 of its width before legalizing again: `check-utilization` passes on that database at the tree (65.7%) and at global route (67.8%, no overflow, 12% more wire; dens-8i). It was not routed and is not in release 1.1: taking it means a new A-stepping, its B-stepping and both sign-off runs (about 6 h 30 min), and it leaves 2.2 points where the B-stepping added 1.7; its SRAM clock window, clock slew and sign-off timing are not known yet (run record Closure of the A-stepping, Density). The B-stepping's 2,564 new cells raise the densest bin from 85.6% to 87.3%.
* Release 1.2's spreading (run record Release 1.2) pads cells and legalizes them again, which moves them only a short way: it evens the dense bands out at about 63 to 66% rather than emptying them, and it stretches nets, so global route's wire length grows (rel12: 798,678 um, 9.3% over tap-3's) and each pass needs a slew repair after it (rel12-1 had none after the last one and missed transition on 187 pins). A pass now keeps its best round (rel12's pass before global route had 64.6% after its second round and kept its fifth, 66.3%; rel13's kept its fifth, 67.4%, and then failed global route). The gated sub-trees' `BUFx4f` roots were too weak for the widest coefficient-buffer words (87.2 ps on rel12-1); the tree stage now gives the roots `BUFx6f` (54.2 to 71.1 ps on the placement estimate in trial t15), not yet seen routed. The tap search's estimate of the SRAM clock pins missed extraction by -0.8 to +10.5 ps on rel12-1 (mean +4.5 ps) and by -9.4 to +7.1 ps on tap-3, as wide as the window's half; the search now aims 5 ps short of the window's middle for that mean, which one routed sample gives; the ECO stage can bring back a pin up to about 4 ps late, and has no step for a pin too early (rel12-1: 59.5 ps, 0.5 ps inside). The search's own wire estimate reads the SRAM buffers' input slew 11 to 30 ps low where a tap net runs long, so its slew guard reads the M5 estimate instead, whose limit (78 ps) rests on one routed sample (rel12-1: 82.0 ps there, 76.3 ps extracted); a look tries only the taps that the search predicts nearer and skips a pin that an earlier look left unchanged (rel13's first look: 54 trials in about 30 minutes at 10 threads, where the look before that change had taken an hour for nine pins), but no tap within reach brings engine 0's context-bank and top-row SRAM pins nearer than 34.8 to 36.9 ps before the mean by the search's estimate in rel13, under the window's 40 ps, which leaves them to extraction's offset and the ECO stage's swaps. The spreading pass before global route kept its fifth round in rel13 (67.4%, where its fourth had 65.5%), and global route then failed on one gcell of that band (run record Replay filter, cabac_zero_word, scan_en and the abstract's cover). The tree stage's `repair_design` crashed OpenROAD (signal 11) in a12-3 and runs before global route instead.
* The A-stepping of the mended RTL takes longer to build than a working session allows: rel14 reached the end of global route in 1 h 58 min from an empty `build/`, and its detailed routing, at the 14 threads that the route stage now takes, took 3 h 16 min to 0 violations when started again from that database in the next session, and the final and ECO stages 29 min more, about 5 h 45 min from an empty `build/` to a routed A-stepping. A route cannot be resumed from a saved database without repeating the iterations that reroute every region (run record Replay filter, cabac_zero_word, scan_en and the abstract's cover, rel14), so the A-stepping, and the B-stepping built on it, depend on `build/` being kept between sessions. On the machine of t21's route its iterations took longer than rel14's (45, 55, 42 and 31 min for the first four, against 27, 39, 38 and 26 min), with about as many violations (39,390 after the first).
* Release 1.1's `make release` ran on stages that `make signoff` had built from an empty `build/` at a989e45 (run rel11, stopped after its `eco-b` step and finished by the same make targets); bf58c14 changes none of their inputs, and its stamps kept them. No single `make release` at bf58c14 has run from an empty `build/` (run record Release 1.1).
* Small margins in release 1.1: B's worst signal transition is 109.3 ps against 110 ps, A's 159.1 ps against 160 ps, and A's nearest SRAM clock pin is 0.9 ps inside its window (B's 3.0 ps). The routed SRAM offsets stray from the tap search's estimate by up to 8 ps (run record Closure of the A-stepping, SRAM clock arrival). `check-sram-clock` as released named the first pin whenever all 17 were inside, so release 1.1's run printed 44.2 ps for B, whose least margin is 57.0 ps (3.0 ps inside); the check now names the pin with the least margin (Own checks).
* With A's clock wires, B's extraction puts more capacitance on the clock nets (up to 4.6 fF more on the roots of the coefficient buffers' gated clocks), and B's mean `clk_core` arrival at the registers is 9.0 ps later than A's at SS. The cause, most likely the new signal wires beside the held clock wires, was not traced (Integration notes, Clocks).
* The router's rule check on B finds 1,193 other markers (1,096 on one net: 794 end-of-line keep-out, 175 metal spacing, 87 end-of-line spacing, 40 minimum width; 97 between two signal nets, none on a clock net). They are not judged against the deck; the sign-off command's routing and DRC checks pass (run record Closure of the A-stepping, Clock wires held as obstructions too).
* The flow's final report (ORFS's, both corners in one session, with the SDC that the flow wrote) reads hold at FF differently from sign-off: 3.2 ps apart on route-2, 3.1 ps on tap-3. The flow's last timing figures are `make flow-timing`'s, one corner a session as sign-off times, which read release 1.1's A hold at FF within 0.01 ps of sign-off's (+2.78 against +2.775 ps) and its setup at SS equal to it (run record Closure of the A-stepping, Hold at FF).
* Mutants survive the sign-off command's draws: three in run fn-30 on this RTL (`walk_end`, `close_pending`, `type_increment`), each argued unobservable at the ports, and five over the earlier draws, one of which (`close_match`) needs a close that ends inside the next packer word, which no case produces (Verification, Mutants and coverage). Two branches of `packer_emulation` stay uncovered for the same reason, beside the zero-word guards that no legal slice reaches.
* The sign-off DRC ran on 80 of the die's 400 windows, which the command draws; the others are not checked. LVS on ASAP7 traces metal to the cells' pins and extracts no device. The SRAMs are black boxes with typical-only timing views, so their paths and power are estimates.
* The four-state check runs in Icarus, which is optimistic about unknowns in `if` conditions; the scan-shift check is a zero-delay simulation, so shift timing rests on the sign-off run's `shift` mode.
* The hand-off views carry no derate; the integration notes give the slack that the 5% derate costs at each port, which the chip must keep.
* The Murphi restart model holds the release steps, but it takes the checkpoint and the restore in one step and keeps the outstanding run as one bit. It does not check that their coder commands are taken before the release, the run's length or the two-cycle wait of `S_SETTLE` (Protocol models, Left out).

Tools
-----

The project needs the installed sign-off command `signoff` (`signoff help`), which judges everything that the project builds, together with OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5 and Icarus Verilog. `make model` needs Debian's `rumur`, and `make decode-check` needs Debian's `ffmpeg`.

Test command
------------

```
bash .ci/run
```

It runs `signoff run signoff/cabac_top.toml --only lock,design,bench,mutants,coverage` (coverage must reach 90% of lines and branches), the four-state reset check (`make check-xprop`) and the tail check (`make check-tail`, which passes while it reports the slices with zero words over 12 cycles as the listed miss of `signoff/pending`), beside the flow through global placement, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an open supply, `signoff run --early` on the globally placed database, and `scripts/check_floorplan.tcl`, which holds that database and the flow's settings to the floorplan and scan targets. Its last run, of release 1.1's commit bf58c14 in a fresh clone with an empty HOME and an empty `build/`, passed all six steps in about 1,585 s, over the 20 minutes aimed at: the flow through global placement took 1,471 s at 8 threads beside the function checks at 6 cores (666 s), with the SRAM clock checks, a density probe and the view checks running beside it for part of that time. The run before that, of an earlier commit, passed in 1,281 s (the flow 1,184 s); the one before, of 3cac03c with the flow at 4 threads beside function checks on every core, took about 1,450 s (the flow 1,351 s); earlier runs took 872 s (cd75181) and 1,063 s (release 1.0's landing). The routed flow and the full sign-off run are not part of CI: `make signoff` builds both steppings from a clean checkout to GDS (release 1.1's build rel11: 2 h 45 min to the A-stepping's ECO and 1 h 55 min for the B-stepping's; release 1.1's sign-off runs, own checks and ECO audit 1 h 26 min; at the pinned thread counts), then runs the sign-off command and our own checks on both, and fails if any fails.

Layout of the repository
------------------------

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, engine, protocol models, verification, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file (`rtl/files.f` lists them) |
| `models/` | Behavioural models of the four SRAM macros, with the LEF's pin names |
| `model/` | Reference model in Python, case generator and decoder check; `model/murphi/` holds the two Murphi models |
| `tests/cases/` | Test cases that the generator writes |
| `tb/` | Top-level testbench; `tb/unit/` holds unit testbenches |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS configuration and our own floorplan, macro, pin, grid, scan and repair hooks |
| `eco/` | The B-stepping's ECO: its rounds (`eco/b_rounds.sh`), repair and routing sessions, the clock hold, the keep-out under the clock wires, and the router's rule check of each released database with its repair passes |
| `scripts/` | Flow stamps, clock balance, the layout and density pictures, density probes and `scripts/check_floorplan.tcl` |
| `checks/` | Our own sign-off checks (Own checks) |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Run table and run records |

Make targets: `make lint`, `make bench`, `make model`, `make cases`, `make decode-check`, `make model-test`, `make synth`, `make floorplan`, `make place`, `make check-floorplan`, `make cts`, `make cts-resume`, `make grt`, `make route`, `make finish`, `make eco`, `make eco-b`, `make signoff`, `make release`, `make own-checks`, `make check-tail`, `make check-sram-clock`, `make check-tree-clock-slew`, `make flow-timing`, `make check-eco-audit-selftest`, `make check-clock-hold-selftest`, `make eco-record`, `make density-map`, `make views`. Each flow stage runs again only when the content of its inputs changes (`scripts/flow_stamps.py`). `build/` is a link to a folder outside the checkout.
