Rayong-CABAC
============

Rayong-CABAC is the slice-size-constrained H.264 CABAC packetizer of a video-conferencing encoder chip. Two engines each take one stream's macroblock syntax elements on a 64-bit valid/ready link, code them with CABAC, and send NAL units on a 64-bit AXI4-Stream that never exceed a per-stream byte budget under the 1,500-byte MTU. When a macroblock would overflow the open slice, the engine rewinds to the checkpoint before the previous macroblock's `end_of_slice_flag`, closes the slice, and codes the macroblock again as the first of a new one. The block, `cabac_top`, is signed off flat in ASAP7 at 850 MHz, with 13 SRAM macros, and is delivered as an A-stepping and as a B-stepping made by a timing ECO on the routed A database.

![Routed cabac_top (run route-1)](runs/img/route-1.png)

Engine 0's cells are green, engine 1's orange, the register file's magenta, the context initializer's cyan and the SRAMs blue, with fill in grey. The north-east notch (red) is kept free for the rate-control processor's SRAMs.

Status
------

This is the first full pass of the A-stepping: the RTL is frozen (Specification, RTL freeze), and the design is routed, streamed to GDS and taken through the full sign-off run in both modes. The design is **not signed off**: the run's verdict and what stays open are given below and in `signoff/pending`.

The full run (`signoff run signoff/cabac_top.toml`, run route-1) passes 26 checks, finds six not applicable (frozen, antenna, rebuilt, levels, faults and record) and ends SIGNOFF OPEN: two checks fail, both listed in `signoff/pending`: **electrical** (the `test_mode` net's slew) and **slack** (hold at FF on nine scan links). Our own checks fail on clock slew and on density. The ECO stage written to mend the first three (`make eco`) stops in detailed routing (DRT-1231 on one scan flop's pin) and is not finished. The B-stepping is not started.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Setup slack, `func` | >= 0 at every corner | +20.1 ps SS, +180.8 ps TT, +264.1 ps FF; TNS 0 | route-1 |
| Setup slack, `shift` (10 ns) | >= 0 | +5.09 ns SS | route-1 |
| Hold slack, both modes | >= 0 with 5 ps of uncertainty (A) | +5.2 ps SS, +3.1 ps TT, **-4.0 ps FF** (9 scan links, 18.8 ps in all) | route-1 |
| Signal transition | 160 ps (A), 110 ps (B) | **563 ps** on the `test_mode` net to the clock gates (117 pins at SS); all other nets within the limit | route-1 |
| Clock transition | 80 ps at every tree pin, corner and mode | **153 ps** at `clk_ctrl`'s root and 106 to 109 ps at four SRAM clock buffers (SS); `clk_core`'s own tree within 66 ps at FF | route-1 (`check-clock-slew`) |
| Hold buffers | under 8% of cell area | 1.69% (2,084 buffers, 202.6 um2; 1,678 on scan links, 115 on SRAM inputs) | route-1 (`check-hold-buffers`) |
| SLVT share | at most 32% of cells | 13.7% by count, 10.7% by area | route-1 (`check-cell-mix`) |
| Port budgets | 470, 590 and 1,060 ps, from the mean arrival | in the SDC; the sign-off checks sdc, clocks and constrained pass | route-1 |
| Static IR drop | within 2% per rail, SRAMs at 2 mW | 0.52% (3.6 mV) | route-1 |
| Power | | 85.3 mW on the workload at 850 MHz (clock 7.9 mW, SRAMs 66.6 mW as estimated) | route-1 |
| DRC, routing, LVS | clean | 0 router markers, 0 DRC violations in the judged rules (80 of 400 windows), LVS by trace clean; ASAP7 has no antenna rules | route-1 |
| Starting utilization of the L-shaped core | 54% | 55.0% from the frozen netlist (Specification, RTL freeze); cells, taps and macros 58.5% after the tree and repair | route-1 |
| Density for the B-stepping's ECO | no 10 um bin over 70% | **88.7%**, 22 bins over, beside the context banks (67.7% before the tree) | route-1 (`check-utilization`) |
| Notch | no cell or wire | 0 objects | route-1 (`check-notch`) |
| Scan | 32 chains, none over 600 flops | 29 chains of 415 to 416 flops on `clk_core`, 3 of 367 to 368 on `clk_ctrl`, all 13,162 flops shift | route-1 (`check-scan-shift`) |
| Cells | about 50,000 planned | 75,394 synthesized at `COEF_BLOCKS` = 2 (off plan, 51% over); 82,383 placed after the tree and repair | route-1 |
| Throughput | 983,040 macroblocks/s | 1,482,317 | route-1 (bench) |
| Peak context-coded bins | 1.7 G bins/s | 1,700,680,272 | route-1 (bench) |
| Tail of a closed slice | last byte within 12 cycles of its terminating bin | not measured by a committed run: the ports do not show the terminating bin. A scratch engine-level bench outside the repository saw 11 cycles at most | |

Run names are those of `runs/runs.rst`; the records beside it give the report lines. The bench figures come from the workload run of the sign-off command.

Our own checks
--------------

`make signoff` runs the sign-off command and then our own checks, which hold the layout to limits that the command does not judge. Each is seen to fail on a damaged input (`checks/README.rst`).

| Target | Check |
|---|---|
| `check-scan-shift` | writes the final netlist, traces the 32 chains and shifts a pseudo-random pattern through all of them in Icarus (`test_mode` and `scan_en` high) |
| `check-xprop` | four-state Icarus simulation of the RTL from an all-unknown start: no control output is unknown after either reset |
| `check-clock-slew` | slew at every pin of both trees, at the slow and fast corners, in both modes, at most 80 ps |
| `check-hold-buffers` | hold buffers under 8% of the standard-cell area, by what they feed and by unit |
| `check-cell-mix` | SLVT cells at most 32% of the standard cells |
| `check-utilization` | utilization of the L-shaped core, and no 10 um bin over 70% |
| `check-notch` | the notch holds no cell, pin, signal wire or supply wire |

`make views` writes the hand-off views (Integration notes, Hand-off views).

Known weaknesses
----------------

* The ECO stage (`flow/eco.tcl`, `make eco`) does not finish: incremental detailed routing stops on one scan flop's SE pin (DRT-1231) whatever the wires removed. Until it routes, the `test_mode` slew, the nine FF hold misses and the clock slew at our own tree additions stay open. The flow's SDC holds `test_mode` by case analysis, which is why no repair buffered it; the next pass should free it there.
* Density after the tree and hold repair reaches 88.7% in 22 bins beside the context banks, so the B-stepping's ECO room is missing there. Bins with under a quarter of their area free (55 slivers beside macros) are not held to the limit.
* Two SRAMs (the `u_top_row1` macros) see their clock only 6 to 27 ps before the register mean instead of about 50 ps, and 115 hold buffers still feed SRAM inputs. After routing, the two trees' mean arrivals differ by 20.8 ps at SS and 0.9 ps at FF.
* The sign-off DRC ran on 80 of the die's 400 windows, which the command draws; the others are not checked. LVS on ASAP7 traces metal to the cells' pins and extracts no device. The SRAMs are black boxes with typical-only timing views, so their paths and power are estimates.
* The packer holds the 12-cycle tail rule only while fewer than 40 outstanding bits wait in the coder at the terminating bin. With more, its unit bench saw the tail take 13 to 17 cycles. No committed run measures the tail at the ports, because the terminating bin is not visible there.
* The reference model's init values for `cabac_init_idc` 1 at ctxIdx 402 to 435 (8x8 blocks) are not confirmed by the decoder check, so its cases code no 8x8 blocks in such P pictures. Contexts that no 4:2:0 frame stream uses are held at (0, 0) in its table image.
* Seven mutants survive within the bars (in `mb_syntax`, `packer_header`, `packer_emulation`, `packer`, `packer_bits` and `mb_neighbour`), and coverage does not reach `ref_idx` of 2 or more, part B templates over 16 bits, or two emulation-prevention bytes in one packer step.
* The four-state check runs in Icarus, which is optimistic about unknowns in `if` conditions; the scan-shift check is a zero-delay simulation, so shift timing rests on the sign-off run's `shift` mode.
* The hand-off views carry no derate, and each output has one clock-to-output arc.
* The register file is placed between the engines, not under the AXI4-Lite pins as the plan has it.
* CI takes about 33 minutes against the 20 minutes aimed at.

Tools
-----

The project needs the installed sign-off command `signoff` (`signoff help`), which judges everything that the project builds, together with OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5 and Icarus Verilog. `make model` needs Debian's `rumur`, and `make decode-check` needs Debian's `ffmpeg`.

Test command
------------

```
bash .ci/run
```

It runs `signoff run signoff/cabac_top.toml --only lock,design,bench,mutants,coverage` (coverage must reach 90% of lines and branches), the four-state reset check (`make check-xprop`), the flow through placement, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an open supply, `signoff run --early` on the placed database, and `scripts/check_floorplan.tcl`, which holds the placed design to the floorplan and scan targets. It took 33 minutes at 8 threads on the last landing, most of it in synthesis and placement of the full design, which is over the 20 minutes aimed at. The routed flow and the full sign-off run are not part of CI: `make signoff` builds everything from a clean checkout to GDS (about three hours at 8 threads), then runs the sign-off command and our own checks, and fails if either fails.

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

Make targets: `make lint`, `make bench`, `make model`, `make cases`, `make decode-check`, `make model-test`, `make synth`, `make floorplan`, `make place`, `make check-floorplan`, `make cts`, `make cts-resume`, `make grt`, `make route`, `make finish`, `make eco`, `make signoff`, `make own-checks`, `make views`. Each flow stage runs again only when the content of its inputs changes (`scripts/flow_stamps.py`). `build/` is a link to a folder outside the checkout.
