Rayong-CABAC
============

Rayong-CABAC is the slice-size-constrained H.264 CABAC packetizer of a video-conferencing encoder chip. Two engines each take one stream's macroblock syntax elements on a 64-bit valid/ready link, code them with CABAC, and send NAL units on a 64-bit AXI4-Stream that never exceed a per-stream byte budget under the 1,500-byte MTU. When a macroblock would overflow the open slice, the engine rewinds to the checkpoint before the previous macroblock's `end_of_slice_flag`, closes the slice, and codes the macroblock again as the first of a new one. The block, `cabac_top`, is signed off flat in ASAP7 at 850 MHz, with 13 SRAM macros, and is delivered as an A-stepping and as a B-stepping made by a timing ECO on the routed A database.

![Routed cabac_top (run route-2)](runs/img/route-2.png)

Engine 0's cells are green, engine 1's orange, the register file's magenta, the context initializer's cyan and the SRAMs blue, with fill in grey. The north-east notch (red) is kept free for the rate-control processor's SRAMs.

Status
------

The design is **not signed off**. The A-stepping was built again from a clean `build/` at commit 7dba863 (run route-2, `make finish` at 10 threads) with the closure fixes of the run record Closure of the A-stepping, and signed off in full with `make signoff`. Its verdict is SIGNOFF FAIL: setup at SS misses by 10.1 ps on 28 endpoints behind `nal0_tready`, and our own density check misses. Everything else that route-1 missed now passes: the `test_mode` slew, hold at FF and the clock slew at our tree additions. The B-stepping's ECO is written (`eco/`, `make eco-b`) and its sign-off configuration is `signoff/cabac_top_b.toml`; see the B-stepping row below for how far it got. Release 1.0 is not made.

| Target | Goal | A-stepping, route-2 | Run |
|---|---|---|---|
| Setup slack, `func` | >= 0 at every corner | **-10.1 ps SS** (28 endpoints, 159 ps in all, `nal0_tready` to engine 0's output register), +158.4 ps TT, +251.9 ps FF | route-2 |
| Setup slack, `shift` (10 ns) | >= 0 | +5.01 ns SS | route-2 |
| Hold slack, both modes | >= 0 with 5 ps of uncertainty | +16.0 ps SS, +9.3 ps TT, +0.5 ps FF | route-2 |
| Signal transition | 160 ps | 154.6 ps at worst (SS), 0 pins over | route-2 |
| Clock transition | 80 ps at every tree pin, corner and mode | 67.3 ps at worst (`check-clock-slew`); sign-off's typical figure 41.5 ps | route-2 |
| Clock skew and latency | | 69.1 ps skew, 391 ps latency (SS); tree means 16.0 ps apart at SS, 7.9 ps at FF | route-2 |
| SRAM clock arrival | 40 to 60 ps before the register mean, SS | 41.5 to 65.8 ps (12 of 13 macros within; engine 0's first context bank 65 ps) | route-2 |
| Hold buffers | under 8% of cell area | 1.04% (1,708 buffers, 124.6 um2; 624 on scan links, 784 on data pins, 291 on SRAM inputs) (`check-hold-buffers`) | route-2 |
| SLVT share | at most 32% of cells | 13.5% (`check-cell-mix`) | route-2 |
| Notch | no cell or wire | 0 objects (`check-notch`) | route-2 |
| Port budgets | 470, 590 and 1,060 ps, from the mean arrival | in the SDC; sdc, clocks and constrained pass | route-2 |
| Static IR drop | within 2% per rail, SRAMs at 2 mW | 0.61% (4.2 mV) | route-2 |
| Power | | 85.4 mW on the workload at 850 MHz (clock 8.0 mW, SRAMs 66.6 mW as estimated) | route-2 |
| DRC, routing, LVS | clean | 0 router violations, 0 DRC violations in the judged rules (80 of 400 windows), LVS by trace clean; ASAP7 has no antenna rules | route-2 |
| Outline | 38,155 to 38,934 um2 | 38,631 um2 (248.40 x 155.52 um) | route-2 |
| Density for the B-stepping's ECO | no 10 um bin over 70% | **85.8%**, 16 bins over, above the south macros and below the north ones | route-2 (`check-utilization`) |
| Scan | 32 chains, none over 600 flops | 32 chains, all 13,170 flops shift (`check-scan-shift`) | route-2 |
| Cells | about 75,400 planned (Specification, Throughput) | 75,748 synthesized at `COEF_BLOCKS` = 2; 83,167 placed after the tree and repair | route-2 |
| Throughput | 983,040 macroblocks/s | 1,482,195 | route-2 (bench) |
| Peak context-coded bins | 1.7 G bins/s | 1,700,680,272 | route-2 (bench) |
| Tail of a closed slice | last byte within 12 cycles of its terminating bin | 11 cycles at most over 95 slices, one with 150 and one with 163 outstanding bits (`check-tail`) | 6649c58 (`check-tail`) |
| Mutants, coverage | 85% and 70%; 90% | 27 of 30 and 18 of 20; 100% of lines, 99.8% of branches | route-2 |
| B-stepping | 110 ps, 10 ps of hold uncertainty, setup met at SS | not signed off: the first `make eco-b` was killed for memory during detailed routing, beside A's sign-off run; a second one alone was still in its first router pass when this landed (runs/closure.rst) | eco-b-1 |

Run names are those of `runs/runs.rst`; the records beside it give the report lines. The bench figures come from the workload run of the sign-off command. The figures of our own layout checks on route-2 stand in runs/closure.rst.

Our own checks
--------------

`make signoff` runs the sign-off command and our own checks on both steppings, A's beside the B-stepping's ECO, and fails if any fails. Each check is seen to fail on a damaged input (`checks/README.rst`).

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
| `eco-audit` | the B database differs from A only by added buffers, like-function resizing and Vt changes, with nothing frozen touched (`make check-eco-audit-selftest` plants ten faults) |

`make views` writes the hand-off views of each stepping (Integration notes, Hand-off views). `make release` runs the sign-off of both steppings with `--release`.

Known weaknesses
----------------

* Setup at SS misses by 10.1 ps in route-2, on the paths from `nal0_tready` through eight levels into engine 0's output register, whose leaf is clocked 46 ps before the register mean. The flow's own final report saw -2.7 ps and global route +0.04 ps. No ECO was run on the A database for it.
* Density: every 10 um bin should keep 30% of its free area for the B-stepping's ECO. Four attempts (fewer hold buffers, a lower placement density, partial blockages round the macros, padded flops) left the densest bin at 83.5 to 86.5% after the tree, because the tree's buffers for the gated coefficient-buffer branches crowd the bands beside the macro rows (runs/closure.rst). Route-2 ends at 85.8%.
* The A-stepping's ECO stage (`make eco`) has not routed clean. The cause of its DRT-1231 stops was found (a loaded wire whose pin barely crosses a router tile edge), and the scripts now reroute such nets, but that version has not finished a routing run (eco-2).
* The B-stepping is not signed off and has no routed database yet. Its audit, record, views and `--release` run wait for it.
* Five mutants survive. Four are argued unobservable at the ports (doc/verification.rst, Mutants and coverage); mutant 14 needs a close that ends inside the next packer word, which no case produces. Two branches of `packer_emulation` stay uncovered for the same reason.
* The sign-off DRC ran on 80 of the die's 400 windows, which the command draws; the others are not checked. LVS on ASAP7 traces metal to the cells' pins and extracts no device. The SRAMs are black boxes with typical-only timing views, so their paths and power are estimates.
* The four-state check runs in Icarus, which is optimistic about unknowns in `if` conditions; the scan-shift check is a zero-delay simulation, so shift timing rests on the sign-off run's `shift` mode.
* The hand-off views carry no derate; the integration notes give the slack that the 5% derate costs at each port, which the chip must keep.
* The Murphi restart model holds the release steps, but it takes the checkpoint and the restore in one step and keeps the outstanding run as one bit. It does not check that their coder commands are taken before the release, the run's length or the two-cycle wait of `S_SETTLE` (Protocol models, Left out).
* CI ran 50.9 minutes on a machine busy with route-2's detailed routing, since each flow step made global placement again; with that fixed (88186ea) its flow part is synthesis, floorplan and global placement (about 22 minutes there) beside the function checks (about 11 minutes). It was not run again after the fix.

Tools
-----

The project needs the installed sign-off command `signoff` (`signoff help`), which judges everything that the project builds, together with OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5 and Icarus Verilog. `make model` needs Debian's `rumur`, and `make decode-check` needs Debian's `ffmpeg`.

Test command
------------

```
bash .ci/run
```

It runs `signoff run signoff/cabac_top.toml --only lock,design,bench,mutants,coverage` (coverage must reach 90% of lines and branches), the four-state reset check (`make check-xprop`) and the tail check (`make check-tail`), beside the flow through global placement, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an open supply, `signoff run --early` on the globally placed database, and `scripts/check_floorplan.tcl`, which holds that database and the flow's settings to the floorplan and scan targets. Its last measured run is given under Known weaknesses; the 20 minutes aimed at are not shown to be met. The routed flow and the full sign-off run are not part of CI: `make signoff` builds both steppings from a clean checkout to GDS (route-2 took about three hours to GDS at 10 threads), then runs the sign-off command and our own checks on both, and fails if any fails.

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
| `scripts/` | Flow stamps, clock balance, the layout picture and `scripts/check_floorplan.tcl` |
| `checks/` | Our own sign-off checks (`checks/README.rst`) |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Run table and run records |

Make targets: `make lint`, `make bench`, `make model`, `make cases`, `make decode-check`, `make model-test`, `make synth`, `make floorplan`, `make place`, `make check-floorplan`, `make cts`, `make cts-resume`, `make grt`, `make route`, `make finish`, `make eco`, `make eco-b`, `make signoff`, `make release`, `make own-checks`, `make check-tail`, `make check-eco-audit-selftest`, `make eco-record`, `make density-map`, `make views`. Each flow stage runs again only when the content of its inputs changes (`scripts/flow_stamps.py`). `build/` is a link to a folder outside the checkout.
