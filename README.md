Rayong-CABAC
============

Rayong-CABAC is the slice-size-constrained H.264 CABAC packetizer of a video-conferencing encoder chip. Two engines each take one stream's macroblock syntax elements on a 64-bit valid/ready link, code them with CABAC, and send NAL units on a 64-bit AXI4-Stream that never exceed a per-stream byte budget under the 1,500-byte MTU. When a macroblock would overflow the open slice, the engine rewinds to the checkpoint before the previous macroblock's `end_of_slice_flag`, closes the slice, and codes the macroblock again as the first of a new one. The block, `cabac_top`, is signed off flat in ASAP7 at 850 MHz, with 13 SRAM macros, and is delivered as an A-stepping and as a B-stepping made by a timing ECO on the routed A database.

![Routed cabac_top (run route-2)](runs/img/route-2.png)

Engine 0's cells are green, engine 1's orange, the register file's magenta, the context initializer's cyan and the SRAMs blue, with fill in grey. The north-east notch (red) is kept free for the rate-control processor's SRAMs.

Status
------

The design is **not signed off**, and release 1.1 has not been made: its build of record (run rel11, run record Release 1.1) ran `make signoff` with `--record` in a fresh clone at a989e45 whose `build/` started empty, and `make release` has not run on it yet. There the B-stepping passed the sign-off command in full for the first time (SIGNOFF PASS, with both planted ECO faults failing the `rtl` proof) and every own check but density; the A-stepping passed it too (SIGNOFF PASS) with every own check but density, and the ECO audit passed with 0 faults. Density (85.6% A, 87.3% B) keeps both from being signed off. Release 1.0 is the result of `make release` at commit 1619c58 in a fresh clone whose `build/` started empty: `make eco` built the A-stepping there at cee319b, whose flow inputs 1619c58 keeps, and `make release` at 1619c58 ran the B-stepping's ECO, both sign-off runs and our own checks (run record Release 1.0). It stands with the misses listed in its `signoff/pending`, and is rebuilt by checking out 1619c58 and running `make release` with `build/` empty (about 6 hours at the pinned thread counts). Its A-stepping passes the sign-off command with the release bars but fails our density check (85.8%) and the SRAM clock check added since (65.8 ps); its B-stepping fails the sign-off command on 13 pins over the 110 ps transition limit at SS, and its route changed the wires of 286 clock nets, which the requirements freeze.

Since release 1.0 (run record Closure of the A-stepping):

* `make` builds tap-3's A-stepping (573cc78): the SRAM tap search with its own clock wire estimate puts all 17 SRAM clock pins 40.9 to 55.7 ps before the register mean, and `check-sram-clock` passes. Tap-3 passed the sign-off command in a second checkout (SIGNOFF PASS); its database was not signed off again in this checkout. Density still fails (85.6%); a fifth attempt, at the tree, reached 82.7% at best and was not taken, and a sixth, each clock gate's flops gathered at placement (dens-6a, dens-6b), filled the coefficient buffers' bands to 99.9% with 14,691 repair buffers, since their data and level selection run by bit across the words.
* The B-stepping holds every clock wire through its route (the clock nets as special nets, with A's stored access points removed, on which the router had crashed), keeps new cells off the sites under the clock wires on M2, and routes afresh the nets whose pins cross a router tile edge with their access points on one side. eco-b-13 on tap-3's A database ended its route with 0 router violations, 0 of 1,638 clock nets changed and, after three threshold swaps, no pin over 110 ps at SS (109.6 ps in the sign-off command's reading); but the sign-off command's routing check found 316 corner-spacing violations between new signal wires and the held clock wires, which the router does not see against a special net's shapes. `make eco-b` now runs the router's own check on each released database (`eco/b_drc.tcl`) with up to three repair passes of the signal nets that it lists (`eco/b_drc_repair.tcl`); on eco-b-14 those passes alone took the count from 326 to 160 to 69. The hold now also copies the clock wires' metal above M1 as routing obstructions, from which the router does keep that rule: eco-b-15 (the same repair session, setup repair without gate cloning) routed with 0 router violations, 0 clock wires changed and 7 signal-clock violations in the router's check, and after one repair pass the check found 0 with every clock wire still A's. After 16 threshold swaps eco-b-15 meets setup (+10.2 ps at SS), hold (+2.5 ps at FF with 10 ps uncertainty) and transition (0 pins over 110 ps, 109.3 ps at worst), and a partial sign-off run passes slack, electrical, frozen, routing, placement, equiv, corners and clocks (the routing check asked for its pending row to be removed); the ECO audit passes with 0 faults (2,564 added, 101 resized, 311 threshold swaps, 57 moved, 0.07%; no clone). eco-b-15 was run by hand from eco-b-14's repair session with the new hold and the script resumed at its route. In rel11, `make eco-b` ran the method from its start on an A database equal byte for byte to tap-3's, and made a B database equal byte for byte to eco-b-15's (0 clock wires changed, 7 then 0 signal-clock violations in the router's check, 16 threshold swaps), so eco-b-15 is what `make` builds (run record Release 1.1).

| Target | Goal | A-stepping (release 1.0) | B-stepping (release 1.0) |
|---|---|---|---|
| Setup slack, `func` | >= 0 at every corner | +14.5 ps SS, +180.7 ps TT, +267.6 ps FF | +10.9 ps SS, +178.9 ps TT, +265.8 ps FF |
| Setup slack, `shift` (10 ns) | >= 0 | +5.44 ns SS | +5.44 ns SS |
| Hold slack, both modes | >= 0 with 5 ps (A) or 10 ps (B) of uncertainty | +16.0 ps SS, +9.3 ps TT, +0.5 ps FF | +23.5 ps SS, +10.9 ps TT, +1.9 ps FF |
| Signal transition | 160 ps (A), 110 ps (B) | 154.6 ps at worst (SS), 0 pins over | **118.1 ps** at worst (SS, `hold28009/A`), **13 pins over** at SS, none at TT |
| Clock transition | 80 ps at every tree pin, corner and mode | 67.3 ps (`check-clock-slew`) | 67.4 ps (`check-clock-slew`) |
| Clock skew and latency | | 69.1 ps skew, 391 ps latency (SS) | 69.7 ps skew, 391 ps latency (SS) |
| SRAM clock arrival | 40 to 60 ps before the register mean, SS | **41.5 to 65.8 ps** (route-2, by `scripts/clock_balance.tcl`; engine 0's first context bank 65.8 ps; `check-sram-clock`, added since, holds this limit) | tree unchanged |
| Hold buffers | under 8% of cell area | 1.04% (1,708 buffers, 124.6 um2) (`check-hold-buffers`) | 1.08% (1,810, 132.0 um2) |
| SLVT share | at most 32% of cells | 13.5% (`check-cell-mix`) | 13.5% |
| ECO changes | at most 2% of instances moved; clock tree, SRAMs, pins, grid and clock wires kept | 4 cells swapped in threshold, none moved or added | 2,550 added, 93 resized, 315 swapped in threshold (no flop), 45 moved (0.05%); **wires of 286 clock nets changed** (`eco-audit`) |
| Notch | no cell or wire | 0 objects (`check-notch`) | 0 objects |
| Static IR drop | within 2% per rail, SRAMs at 2 mW | 0.61% (4.2 mV) | 0.61% (4.2 mV) |
| Power | | 85.4 mW on the workload (clock 8.0 mW, SRAMs 66.6 mW as estimated) | 85.5 mW |
| DRC, routing, LVS | clean | 0 router violations, 0 DRC violations in the judged rules (80 of 400 windows), LVS by trace clean | the same |
| Outline | 38,155 to 38,934 um2 | 38,631 um2 (248.40 x 155.52 um) | the same |
| Density for the B-stepping's ECO | no 10 um bin over 70% | **85.8%**, 16 bins over (`check-utilization`) | **88.1%**, 21 bins over |
| Scan | 32 chains, none over 600 flops | 32 chains, all 13,170 flops shift (`check-scan-shift`) | 32 chains, all 13,170 flops shift |
| Cells | about 75,400 planned (Specification, Throughput) | 75,748 synthesized at `COEF_BLOCKS` = 2; 83,167 placed | 85,717 placed |
| Throughput | 983,040 macroblocks/s | 1,482,195 (bench) | the same RTL |
| Peak context-coded bins | 1.7 G bins/s | 1,700,680,272 (bench) | the same RTL |
| Tail of a closed slice | last byte within 12 cycles of its terminating bin | 11 cycles at most over 95 slices, one with 150 and one with 163 outstanding bits (`check-tail`, 6649c58) | the same RTL |
| Mutants, coverage | 85% and 70%; 90% | 27 of 30 and 18 of 20; 100% of lines, 99.8% of branches | the same |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS with the release bars (`make release`, release 1.0 at 1619c58) | SIGNOFF FAIL with the release bars: electrical (slew SS), open in `signoff/pending`; the two planted ECO faults fail the `rtl` proof (release 1.0 at 1619c58) |

Run names are those of the run table (Runs); the run records beside it give the report lines. Every figure in both columns is from release 1.0's sign-off runs or our own checks in the same `make release` (run record Release 1.0), except the SRAM arrival, which route-2's measurement gave for the same tree. Release 1.0's A database is equal byte for byte to route-2 with eco-3's four threshold swaps, and its B database has eco-b-8's repair and route with eco-b-10's ten threshold swaps. The bench figures come from the sign-off command's workload run. The layout picture is route-2's. The ECO record of the B-stepping is written by `scripts/eco_record.py` from both databases and both sign-off runs of release 1.0 (ECO record of the B-stepping).

Tap-3 is a trial A-stepping after release 1.0, not released: route-2's placement with the SRAM tap search aimed by its fitted clock wire estimate (`CABAC_TAP_CLOCK_RC = 0.0097 0.15`, `CABAC_TAP_TOLERANCE_PS = 2`), routed with 0 violations and put through the same ECO stage (four threshold swaps). A full sign-off run on it in a second checkout ended SIGNOFF PASS (setup +18.2 ps at SS, hold +2.8 ps at FF, 85.4 mW, IR drop 0.60%; the lock check had nothing to compare there), and every own check passed but `check-utilization` (85.6%): `check-sram-clock` 40.9 to 55.7 ps, clock slew 71.6 ps, 32 chains shifting. Its B-stepping was not made, so release 1.0 stands (run record Closure of the A-stepping, SRAM clock arrival).

Our own checks
--------------

`make signoff` builds A (the flow and its ECO stage) and the B-stepping's ECO, then runs the sign-off command and our own checks on both steppings one after another (two sign-off runs side by side exceed the machine's 47 GB), and fails if any fails. Each check is seen to fail on a damaged input (Own checks).

| Target | Check |
|---|---|
| `check-scan-shift` | writes the final netlist, traces the 32 chains and shifts a pseudo-random pattern through all of them in Icarus (`test_mode` and `scan_en` high) |
| `check-xprop` | four-state Icarus simulation of the RTL from an all-unknown start: no control output is unknown after either reset |
| `check-tail` | the top-level testbench with a probe in each coder (outside the sign-off bench, which may not reach inside the design): every closed slice's last byte within 12 cycles of its terminating bin |
| `check-clock-slew` | slew at every pin of both trees, at the slow and fast corners, in both modes, at most 80 ps |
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

* Density: every 10 um bin should keep 30% of its free area for the B-stepping's ECO. Four placement attempts (fewer hold buffers, a lower placement density, partial blockages round the macros, padded flops) left the densest bin at 83.5 to 86.5% after the tree, and a fifth at the tree itself 82.7% at best (dens-5a, against 85.2% for tap-3's tree at the same stage): each of the 64 gated clocks of the coefficient buffers keeps an H-tree of 9 BUFx12 whatever the tree builder is given, because each word's 68 flops spread over about 87 um, and only the dummy loads could go. Route-2 ends at 85.8%, tap-3 (the A database that `make` builds) at 85.6%. A sixth attempt gathered each gate's flops at placement (dens-6a as placement clusters, where the timing-driven placer stopped with RSZ-2008; dens-6b by word after it): the repair then added 14,691 buffers and the bands reached 99.9% at placement, since the buffers' write data and level selection run by bit across the 16 words. Room for the syntax ports' hold buffers was not tried, and the bands alone keep the check failing (run record Closure of the A-stepping, Density).
* The B-stepping of release 1.0 misses transition at SS on 13 pins (118.1 ps at worst), and its router changed the wires of 286 clock nets, which the requirements freeze. The B-stepping that `make eco-b` now makes holds every clock wire through its route and keeps new cells off the sites under the clock wires on M2; its trial eco-b-13 ended with 0 router violations, 0 clock nets changed and 0 pins over 110 ps (109.6 ps at worst, 0.4 ps to spare), but with 316 corner-spacing violations beside the held clock wires in the sign-off command's routing check. With the held wires copied as obstructions the route leaves 7 of them (eco-b-15, 326 without), and one repair pass takes them to 0; eco-b-15 then passed a partial sign-off run (routing, slack, electrical, frozen and the rest) and the ECO audit; it was assembled by hand from eco-b-14's repair session, and `make eco-b` has since run the method from its start in rel11, with a database equal byte for byte to eco-b-15's, which then passed a full sign-off run (SIGNOFF PASS; run record Release 1.1). Release 1.1 is not made until `make release` runs on that build. The B-stepping's 2,564 new cells raise the densest bin from 85.6% to 87.3%.
* In release 1.0's tree engine 0's first context bank is clocked 65.8 ps before the register mean at SS, 5.8 ps more than the 40 to 60 ps aimed at, so `check-sram-clock` fails on release 1.0's A-stepping. Since 573cc78 `make` builds tap-3's tree (the tap search's own clock wire estimate, fitted to route-2's extraction, and a 2 ps aim), on which the check passes (40.9 to 55.7 ps, ctsmake); the routed offsets still stray from the search's estimate by up to 8 ps, so the window holds with under 1 ps to spare (run record Closure of the A-stepping, SRAM clock arrival).
* The flow's final report (ORFS's, both corners in one session, with the SDC that the flow wrote) still reads hold at FF differently from sign-off: 3.2 ps apart on route-2, 3.1 ps on tap-3. The flow's last timing figures are now `make flow-timing`'s, one corner a session as sign-off times, which read tap-3's hold at FF within 0.01 ps of sign-off's (+2.78 against +2.775 ps) and its setup at SS equal to it; it was not run on release 1.0's A database, which was not rebuilt since (run record Closure of the A-stepping, Hold at FF).
* Five mutants survive. Four are argued unobservable at the ports (Verification, Mutants and coverage); mutant 14 needs a close that ends inside the next packer word, which no case produces. Two branches of `packer_emulation` stay uncovered for the same reason.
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

It runs `signoff run signoff/cabac_top.toml --only lock,design,bench,mutants,coverage` (coverage must reach 90% of lines and branches), the four-state reset check (`make check-xprop`) and the tail check (`make check-tail`), beside the flow through global placement, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an open supply, `signoff run --early` on the globally placed database, and `scripts/check_floorplan.tcl`, which holds that database and the flow's settings to the floorplan and scan targets. Its last run, in a fresh clone with an empty HOME, passed in 1,281 s, still over the 20 minutes aimed at: the flow through global placement took 1,184 s at 8 threads beside the function checks at 6 cores (634 s). The run before, of 3cac03c with the flow at 4 threads beside function checks on every core, took about 1,450 s (the flow 1,351 s); earlier runs took 872 s (cd75181) and 1,063 s (release 1.0's landing). The routed flow and the full sign-off run are not part of CI: `make signoff` builds both steppings from a clean checkout to GDS (release 1.0: 2 h 51 min to the A-stepping's ECO, 1 h 52 min for the B-stepping's, and 1 h 16 min for the sign-off runs and own checks, at the pinned thread counts), then runs the sign-off command and our own checks on both, and fails if any fails.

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

Make targets: `make lint`, `make bench`, `make model`, `make cases`, `make decode-check`, `make model-test`, `make synth`, `make floorplan`, `make place`, `make check-floorplan`, `make cts`, `make cts-resume`, `make grt`, `make route`, `make finish`, `make eco`, `make eco-b`, `make signoff`, `make release`, `make own-checks`, `make check-tail`, `make check-sram-clock`, `make flow-timing`, `make check-eco-audit-selftest`, `make check-clock-hold-selftest`, `make eco-record`, `make density-map`, `make views`. Each flow stage runs again only when the content of its inputs changes (`scripts/flow_stamps.py`). `build/` is a link to a folder outside the checkout.
