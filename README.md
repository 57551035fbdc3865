Rayong-CABAC
============

Rayong-CABAC is the slice-size-constrained H.264 CABAC packetizer of a video-conferencing encoder chip. Two engines each take one stream's macroblock syntax elements on a 64-bit valid/ready link, code them with CABAC, and send NAL units on a 64-bit AXI4-Stream that never exceed a per-stream byte budget under the 1,500-byte MTU. When a macroblock would overflow the open slice, the engine rewinds to the checkpoint before the previous macroblock's `end_of_slice_flag`, closes the slice, and codes the macroblock again as the first of a new one. The block, `cabac_top`, is signed off flat in ASAP7 at 850 MHz, with 13 SRAM macros, and is delivered as an A-stepping and as a B-stepping made by a timing ECO on the routed A database.

![Placed cabac_top (run place-4)](runs/img/place-4.png)

Engine 0's cells are green, engine 1's orange, the register file's magenta, the context initializer's cyan and the SRAMs blue. The north-east notch (red) is kept free for the rate-control processor's SRAMs.

Status
------

This is the trial netlist: the full RTL, its testbench and reference model, and the flow through global and detailed placement. The design is **not signed off**. Clock trees, routing, GDS and the full sign-off run come with the first full pass, so several targets below are not measured yet.

Closed so far: the testbench (twelve runs), coverage and mutants pass through `signoff`, the two Murphi models pass (`make model`), the model's streams decode with ffmpeg (`make decode-check`), and the placed design meets the 5% bar at the slow corner. Open: everything after placement, the cell count (75,407 against about 50,000 planned), the unconfirmed init values of `cabac_init_idc` 1 for the 8x8 contexts in the reference model (its cases avoid them), and the B-stepping.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Placed setup slack at SS, before the first full pass | WNS >= -59 ps (5% of 1.176 ns) | WNS -2.1 ps, TNS -2.1 ps (one endpoint) | place-4 |
| Routed WNS and TNS at SS, both steppings | >= 0 and 0 | not measured: no clock tree or routing yet | |
| Hold at SS and FF | 5 ps (A), 10 ps (B) of uncertainty | placed, ideal clocks, SS only: +19.1 ps | place-4 |
| Signal and clock transition | 160 ps (A), 110 ps (B), 80 ps on clocks | not measured | |
| Hold buffers | under 8% of cell area | not measured | |
| SLVT share | at most 32% of cells | 13.1% (10,840 of 82,582) | place-4 |
| Port budgets | 470, 590 and 1,060 ps | in the SDC; `signoff --early` passes | place-4 |
| Static IR drop | within 2% per rail, SRAMs at 2 mW | not measured | |
| Starting utilization of the L-shaped core | 54% | 55.2% after taps, 56.4% placed | place-3, place-4 |
| Density for the B-stepping's ECO | no 10 um bin over 70% | 68% at most | place-4 |
| Cells | about 50,000 planned | 75,407 at `COEF_BLOCKS` = 2 (off plan, 51% over) | place-4, First synthesis and COEF_BLOCKS |
| Throughput | 983,040 macroblocks/s | 1,482,317 | bench, commit bef9910 |
| Peak context-coded bins | 1.7 G bins/s | 1,700,680,272 | bench, commit bef9910 |
| Tail of a closed slice | last byte within 12 cycles of its terminating bin | not measured by a committed run: the ports do not show the terminating bin. A scratch engine-level bench outside the repository saw 11 cycles at most | |

Run names are those of `runs/runs.rst`; the records beside it give the report lines. The bench figures come from the workload run of `signoff run --only lock,design,bench`.

Every figure names the run record in `runs/` that gives it.

Known weaknesses
----------------

* The packer holds the 12-cycle tail rule only while fewer than 40 outstanding bits wait in the coder at the terminating bin. With more, its unit bench saw the tail take 13 to 17 cycles. No committed run measures the tail at the ports, because the terminating bin is not visible there.
* The reference model's init values for `cabac_init_idc` 1 at ctxIdx 402 to 435 (8x8 blocks) are not confirmed by the decoder check, so its cases code no 8x8 blocks in such P pictures. Contexts that no 4:2:0 frame stream uses are held at (0, 0) in its table image.
* Seven mutants survive within the bars, and coverage does not reach `ref_idx` of 2 or more, part B templates over 16 bits, or two emulation-prevention bytes in one packer step.
* The register file is placed between the engines, not under the AXI4-Lite pins as the plan has it.
* CI takes about 45 minutes against the 20 minutes aimed at.

Tools
-----

The project needs the installed sign-off command `signoff` (`signoff help`), which judges everything that the project builds, together with OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5 and Icarus Verilog. `make model` needs Debian's `rumur`, and `make decode-check` needs Debian's `ffmpeg`.

Test command
------------

```
bash .ci/run
```

It runs `signoff run signoff/cabac_top.toml --only lock,design,bench,mutants,coverage`, the flow through placement, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an open supply, `signoff run --early` on the placed database, and `scripts/check_floorplan.tcl`, which holds the placed design to the floorplan and scan targets. It takes about 45 minutes at 8 threads, most of it in synthesis and placement of the full design, which is over the 20 minutes aimed at.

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
| `scripts/` | Own checks and the layout picture |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Run table and run records |

Make targets: `make lint`, `make bench`, `make model`, `make cases`, `make decode-check`, `make model-test`, `make synth`, `make floorplan`, `make place`, `make check-floorplan`. `build/` is a link to a folder outside the checkout.
