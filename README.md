Rayong-CABAC
============

Rayong-CABAC is the slice-size-constrained H.264 CABAC packetizer of a video-conferencing encoder chip. Two engines each take one stream's macroblock syntax elements on a 64-bit valid/ready link, code them with CABAC, and send NAL units on a 64-bit AXI4-Stream that never exceed a per-stream byte budget under the 1,500-byte MTU. When a macroblock would overflow the open slice, the engine rewinds to the checkpoint before the previous macroblock's `end_of_slice_flag`, closes the slice, and codes the macroblock again as the first of a new one. The block, `cabac_top`, is signed off flat in ASAP7 at 850 MHz, with 13 SRAM macros, and is delivered as an A-stepping and as a B-stepping made by a timing ECO on the routed A database.

![Routed cabac_top, the B-stepping of release 1.1 (run eco-b-15)](runs/img/eco-b-15.png)

Engine 0's cells are green, engine 1's orange, the register file's magenta, the context initializer's cyan and the SRAMs blue, with fill in grey. The north-east notch (red) is kept free for the rate-control processor's SRAMs.

Status
------

**The release of record is release 1.1, at bf58c14**, the last layout that is finished and signed off (below). It carries five defects that the RTL, constraints, flow and views at this commit mend (run record Replay filter, cabac_zero_word, scan_en and the abstract's cover):

* Pictures over H.264's bin bound carried no `cabac_zero_word` (ITU-T H.264, 7.4.2.10); the size projection now reserves the words and the packer appends them (Engine, Size projection).
* `syn_in` coded a macroblock of the open slice sent ahead of its turn in place of the expected one; it now keeps only the expected address.
* A dropped macroblock outside a restart report's window never set `replay_order`; a drop now sets it unless it falls within the six header decisions after the latest report (Interface, Restarts and replay).
* The `scan_en` transition was timed in no sign-off mode; the `shift` mode now times it against its 4 ns budget.
* The abstract left M1 to M7 over the block open to chip routing; it now obstructs them over the whole L-shaped outline, with the supply pins on new M7 straps that the chip reaches from M8 (Integration notes).

On this RTL the sign-off command's function checks pass (run fn-31: bench 16 of 16, mutants 29 of 30 and 18 of 20, coverage 2,584 of 2,586 lines and 1,172 of 1,177 branches), with 1,409,416 macroblocks/s on the workload (run rec-31), and synthesis gives 78,834 cells at `COEF_BLOCKS` = 2 (run rec-31), 4.6% over the 75,400 planned (Specification, Throughput), where release 1.1's gave 75,748. One requirement is missed by the mend itself: a slice that carries k zero words leaves its last byte up to 12 + ceil(3k / 8) cycles after its terminating bin, against 12 cycles, because the words follow the slice's trailing bits; it stands in `signoff/pending`, and `check-tail` reports it as a listed miss.

**No layout of this RTL is signed off, and no release of it is made.** The layout of the head, rel18 (flow at 60ec61e, from rel17's stages, which an empty `build/` gave at 770ec2a and whose inputs equal the head's), passed global route with no overflow, 0 pins over the transition limit, setup +1.2 ps and hold +10.9 ps on the estimate and every scan chain end 1.6 to 19.9 ps from the register mean; its detailed routing is running and no routed database of it exists yet (run record Global route after the repairs). No B-stepping of this RTL, no sign-off of one, no ECO record and no views of either stepping exist.

`signoff/pending` holds, beside release 1.1's density miss and the tail miss above, two rows that only a routed A-stepping of this RTL can close: the port skew at the scan chains' ends (72.6 ps where 58.8 ps is allowed, in the routed A-stepping that `make signoff` built at 5af764b outside this repository's runs) and the cell area in `runs/signoff.csv` (12,344 um2 there, against release 1.1's 11,967) (run record Scan chain ends and the record).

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

Flow
----

`make eco` builds the A-stepping with OpenROAD-flow-scripts and our own hooks (`flow/`), `make eco-b` the B-stepping by a timing ECO on A's routed database (`eco/`), and `make signoff` signs both off. Release 1.1's flow differs from this one from placement on; this one (run records Release 1.2 and Replay filter, cabac_zero_word, scan_en and the abstract's cover) has:

* placement at `PLACE_DENSITY` 0.55, and scan chains put in leaf order after the tree builder, each chain starting and ending on a leaf within 20 ps of its clock's register mean on the estimate and each `scan_out` port keeping its port buffer;
* gated sub-trees of `BUFx4f` with `BUFx6f` roots; after the tree builder, each clock buffer but a gated sub-tree's root moved to the median of its loads' pins when that lies more than 10 um away (`CABAC_CLOCK_CENTER_UM`); a finer last step for the matching of the two trees; and an SRAM tap search that aims each SRAM clock pin 45 ps before the register mean by its own estimate, with the SRAM buffers' input slew on the M5 estimate under 78 ps;
* a spreading step (`flow/spread.tcl`) that pads the cells of the dense 10 um bins and legalizes them again, after the tree builder, after the tree stage's repair and before global route, aimed at the B-stepping with the area that release 1.1's ECO added by bin (`flow/spread_reserve.txt`), with a slew repair before its last pass;
* `check-tree-clock-slew` before detailed routing (`make route` stops on a failure);
* the global route stage's repairs in ORFS's order (`flow/grt_post.tcl`, ORFS's own switched off), each followed by an incremental route, and a route of the whole netlist where an incremental route leaves a gcell over capacity, in place of ORFS's stop on it; and a last repair that buffers each output port over the flow's slew target next to its port, puts a buffer after the driver of each net of a gate or flop over 40 um with a pin over 110 ps, repairs any net left over the transition limit, and repairs setup when those buffers leave it below zero;
* detailed routing at 14 threads, and an ECO stage on the routed database (`flow/eco.tcl`) that swaps to SLVT the clock buffer of an SRAM clock pin that extraction puts under 40 ps before the register mean, clock buffers with a pin over 77 ps, and the drivers of the last transition and setup misses, by threshold swaps alone (no cell moved, no wire changed).

Build times at the pinned thread counts (10 threads to global route, 14 for detailed routing): rel14 took 1 h 58 min from an empty `build/` to the end of global route, 3 h 16 min of detailed routing and 29 min for the final and ECO stages; release 1.1's B-stepping took 1 h 55 min, and its sign-off runs, own checks and ECO audit 1 h 26 min. A route cannot be resumed from a saved database (Known weaknesses).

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

* The replay window of six header decisions has no margin at the Interface's lateness bound: the `syn_in` unit bench reaches the sixth decision with a legal drop on 69 of 100 seeds, and a stray that arrives within six decisions of a report is dropped without `replay_order`. The top-level bench now answers reports as late as the bound allows (`replay_late`, `review_late`, `small_budget_late`), but only `review_late` drops at the fourth to sixth decisions, and a window of seven decisions passes every top-level run, because no case sends a stray at exactly the seventh (run record Scan chain ends and the record). No stray of the top-level cases is an early copy of a picture's first macroblock. Its `IRQ_STATUS.errorN` check was seen to fail only when the bit is never set.
* No independent decoder has read the zero-word slices: `make decode-check` needs ffmpeg, which this machine does not have, so the check was not run on this commit. The packer gives no zero words to a unit of 2,048 bytes or more and clamps the zero-word limit at 4,095 bytes, which no legal slice reaches; those branches are the coverage check's only misses. The projector's count W (28 bits, signed) cannot wrap because the budget bounds it after every verdict and one macroblock adds a few tens of thousands at most; that was argued, not run at its ends.
* `synN_ready`'s bound during history reads (Interface, Syntax link) holds while the link offers a word every cycle; with a pausing link a header's decision can fall just before a read run, which was seen on shorter runs and was not counted.
* Density: every 10 um bin should keep 30% of its free area for the B-stepping's ECO. Release 1.1 misses it on both steppings (85.6% A, 87.3% B, where its B-stepping's 2,564 new cells added 1.7 points), after six attempts and a probe of its A database, which found that the coefficient buffers' flops, logic, repair and hold buffers alone fill 65 to 68% of the densest bin; an eighth attempt after the release, in trial folders, met the limit up to global route (dens-8i) and led to this flow's spreading (run records Closure of the A-stepping, Density, and Release 1.2). This commit's flow spreads the dense bins (Flow), but the head's layout misses the check at global route too (rel18: densest bin 70.9% placed, 71.2% expected for the B-stepping; run record Global route after the repairs).
* The spreading (run record Release 1.2) moves cells only a short way: it evens the dense bands out at about 63 to 66% rather than emptying them, and it stretches nets (rel12's global route wire 9.3% over tap-3's), so each pass needs a slew repair after it. The tap search's estimate of the SRAM clock pins missed extraction by -9.4 to +10.5 ps on two routed samples (rel12-1 and tap-3), as wide as half the window; the search aims 5 ps short of the window's middle for one sample's mean offset, the ECO stage can bring a pin back up to about 4 ps late and has no step for a pin too early, and no tap within reach brings engine 0's context-bank and top-row SRAM pins nearer than 34.8 to 36.9 ps before the mean by the search's estimate (rel13), which leaves them to extraction's offset and the ECO stage's swaps. The search's slew guard (78 ps on the M5 estimate) rests on one routed sample (rel12-1). The tree stage's `repair_design` crashed OpenROAD (signal 11) in a12-3 and runs before global route instead.
* The A-stepping takes longer to build than a working session allows, and depends on `build/` being kept between sessions: rel14 reached the end of global route in 1 h 58 min from an empty `build/`, its detailed routing at 14 threads took 3 h 16 min and the final and ECO stages 29 min. On the machine of rel16 synthesis to placement took 46 min against rel14's 32, and the tree stage 3 h 3 min, most of it in the SRAM tap search's four looks on the centred tree (rel17: 43 min and 1 h 35 min, three looks); on the machine of t21's route the first four routing iterations took 45, 55, 42 and 31 min against rel14's 27, 39, 38 and 26. A route cannot be resumed from a saved database without repeating the iterations that reroute every region (run record Replay filter, cabac_zero_word, scan_en and the abstract's cover, rel14).
* On the centred tree the SRAM tap search leaves the pins 31.3 to 48.8 ps before the register mean at SS by its own estimate (rel17's tree, which rel18 routes), under the 40 ps at which `check-sram-clock` starts; rel14's tree, at 34.8 to 49.2 ps, was routed and swapped to 41.7 to 58.2 ps, so the routed offset and the ECO stage's swaps may or may not bring the earliest pins inside. The estimate of the clock trunk's input (`clkbuf_0_clk_core/A`, 145.9 ps at SS on t21's tree, where rel14's tree read 171.5 ps and its routed database 93.6 ps) leaves `check-clock-slew` in doubt there too. `check-tree-clock-slew` judges the placement estimate against a limit that one routed sample supports (rel14: 163 pins over on its tree, 149 on the routed database). The last repair's setup repair is asked to remove no buffer and still removed 4 in rel15.
* CI leaves out the sign-off command's record check: with the cell area's row in `signoff/pending`, a run that has the record check but not the placement check fails on that row, so the bench and synthesis figures are held to `runs/signoff.csv` only by `make signoff` until a routed A-stepping renews the cell area. The bench's joined late-answer run is now its longest (3.7 s); the gate-level runs of the sign-off command were not run with it.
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

It runs `signoff run signoff/cabac_top.toml --only lock,design,bench,mutants,coverage` (coverage must reach 90% of lines and branches), the four-state reset check (`make check-xprop`) and the tail check (`make check-tail`, which passes while it reports the slices with zero words over 12 cycles as the listed miss of `signoff/pending`), beside the flow through global placement, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an open supply, `signoff run --early` on the globally placed database, and `scripts/check_floorplan.tcl`, which holds that database and the flow's settings to the floorplan and scan targets. Its last run, of 770ec2a in a fresh clone with an empty HOME and an empty `build/`, passed all six steps in 1,873 s (the flow through global placement 1,713 s, the function checks 782 s), with a layout build running beside it on the same machine. The run of release 1.1's commit bf58c14 passed all six steps in about 1,585 s, over the 20 minutes aimed at: the flow through global placement took 1,471 s at 8 threads beside the function checks at 6 cores (666 s), with the SRAM clock checks, a density probe and the view checks running beside it for part of that time. The run before that, of an earlier commit, passed in 1,281 s (the flow 1,184 s); the one before, of 3cac03c with the flow at 4 threads beside function checks on every core, took about 1,450 s (the flow 1,351 s); earlier runs took 872 s (cd75181) and 1,063 s (release 1.0's landing). The routed flow and the full sign-off run are not part of CI: `make signoff` builds both steppings from a clean checkout to GDS (release 1.1's build rel11: 2 h 45 min to the A-stepping's ECO and 1 h 55 min for the B-stepping's; release 1.1's sign-off runs, own checks and ECO audit 1 h 26 min; at the pinned thread counts), then runs the sign-off command and our own checks on both, and fails if any fails.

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
