Rayong-CABAC specification
==========================

Rayong-CABAC is the CABAC packetizer of a video-conferencing encoder chip. It takes two H.264 streams as macroblock syntax elements, codes them with CABAC, and sends NAL units that never exceed a per-stream byte budget under the 1,500-byte MTU. When a macroblock would push the open slice past its budget, the engine ends the slice after the previous macroblock and codes the macroblock again as the first of a new slice. The block is one flat level, ``cabac_top``, in ASAP7 at 850 MHz, with about 75,400 standard cells and 13 SRAM macros. It is delivered as the A-stepping and as a B-stepping that a timing ECO makes from the routed A database.

The ports, registers and syntax words are given in the Interface document, the units inside an engine and the signals between them in the Engine document, and the model-checked protocols in the Protocol models document. This document gives the plan: what each part does, and where its sizes and margins come from.

Stream format
-------------

The streams are H.264 High profile, 4:2:0, 8-bit, progressive frames with I and P slices (the low-delay IPPP structure of video conferencing), with 4x4 and 8x8 transforms and one reference list. The pipeline that feeds us uses partitions of 8x8 and larger and never uses I_PCM. Each NAL unit leaves as one AXI4-Stream packet without a start code, and firmware supplies the SPS and PPS outside this block. The PPS must set ``entropy_coding_mode_flag`` and ``transform_8x8_mode_flag`` and clear ``constrained_intra_pred_flag``.

The context store keeps 472 states: ctxIdx 0 to 459 and 1012 to 1023 as H.264 numbers them. The last twelve serve only 4:4:4 streams, but the store keeps them so that its numbering matches the standard's tables.

Engines
-------

Each engine has a syntax input with a two-slot history SRAM, a binarizer with its top-row SRAMs, a context store of two register-file banks, the binary arithmetic coder, a size projector, a packer with the open-slice SRAM, and slice control. The two engines share the context initializer, with its init table, and the register file.

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Count
     - Size (um)
     - Area (um2)
   * - fakeram_256x64
     - History (two 128-word slots) and open-slice buffer (2,048 bytes)
     - 4
     - 16.72 x 42.0
     - 2,809
   * - fakeram7_128x64
     - Top-row state, 128 bits for each of 120 macroblock columns (1,920 pixels)
     - 4
     - 16.72 x 21.6
     - 1,445
   * - fakeregfile_64x64
     - Context banks, 59 used words of eight 7-bit states
     - 4
     - 8.36 x 28.0
     - 936
   * - fakeram_256x128
     - Init table, four sets of 59 words of eight (m, n) pairs
     - 1
     - 16.72 x 84.0
     - 1,404
   * - Total
     - 
     - 13
     - 
     - 6,594

The binarizer knows each bin's value and context before the coder needs it, because both follow from the syntax elements alone. The context word of bin n+1 is therefore read from both banks while bin n codes, and the live bit picks the bank. If bin n+1 reads the word that bin n writes, the merged word and the new live bit are forwarded past the SRAM output, whichever of its eight states bin n+1 uses. The one-cycle loop is the state select (SRAM or forward), the rangeTabLPS lookup, the range subtract, the MPS or LPS select and the renormalizing shift back to the range register, with the state transition beside it. At SS with 35 ps of setup uncertainty and 5% OCV the loop has about 1,000 ps, of which the register file's clock-to-output takes 240 ps (218 ps in its typical-only view, plus the 10% derate that such a view gets).

The coder takes one context-coded bin, or four bypass bins, or a context-coded bin followed by one bypass bin in a cycle. The last form carries the sign bin that follows a level's last prefix bin. A bypass bin leaves the range alone, and its add on the low register uses registered values, so it does not lengthen the range loop.

Checkpoint, overflow and restart
--------------------------------

A checkpoint is taken just before each ``end_of_slice_flag``, once the size projector has judged every bin of the macroblock. It saves the coder (low, range, outstanding count and first-bit flag), the size projector's bit count, and the packer's write pointer and emulation-prevention state, and it clears every dirty bit of the context store. The first write to a clean word after that goes to the other bank, flips the word's live bit and sets its dirty bit. Later writes to a dirty word go to its live bank. A restore flips the live bit of every dirty word back and clears the dirty bits, so both checkpoint and restore take one cycle.

When macroblock n overflows, the engine restores the checkpoint taken before macroblock n-1's ``end_of_slice_flag``, codes that flag as 1, flushes and closes the slice. Bytes written after the checkpoint are dropped. The closed slice's last byte must leave within 12 cycles of its terminating bin without backpressure. A slice that needs ``cabac_zero_word``\ s (Engine, Size projection) misses that, because the words follow the terminating bin, and takes up to 12 + ceil(3k / 8) cycles for k words. A macroblock's worth of released bytes (about 150 bytes, 19 beats) can still be queued when the overflow comes a few bins after a checkpoint. Outstanding bits would add to that, because the flush resolves them, and a long run of bypass bins can leave thousands of them. Once only the terminating bin and the flush remain, though, the bit that resolves the run is already known. The flush adds codIRange - 2 to codILow and from there only shifts, so its first ``PutBit`` writes 1 when codILow + codIRange - 2 is 512 or more, and 0 otherwise. The engine therefore writes that bit and the outstanding run ahead of the terminating bin, drops the flush's own first ``PutBit`` as it drops the first one of a slice, and releases the packer's words. It then codes the terminating bin only when the queue ahead of it, with the latency from coder to pin, fits those 12 cycles, and the flush after it writes nine bits whatever the run was. The wait costs only cycles, because the coder is already rewound.

The engine then splices in the slice header with ``first_mb_in_slice`` and ``slice_qp_delta`` filled in, so that the new slice's QP is macroblock n's own, reinitializes the contexts from the shared table at that QP, and codes n again from history with its neighbours unavailable. A slice start changes more than context selection: skip inference, the motion vector and intra mode predictors and QP prediction all depend on which neighbours share the slice. The engine forms these itself for every macroblock from the absolute values and the neighbours' values on the syntax link. Intra sample prediction stays with the pipeline, which is why a restart asks the pipeline to resend the macroblocks after n, and n itself when it is intra and the new slice takes away any of A, B, C and D, whatever the intra kind.

The overflow decision follows from the coded bits alone, through the projection of the Engine document, so one stream of syntax elements always gives the same slices. The projection is an upper bound on the closed unit's size, emulation-prevention bytes that the unknown bytes could still bring included, so every NAL unit stays within its budget. A slice always holds at least one macroblock. Each macroblock codes to at most 3,200 bits, so the smallest accepted budget of 704 bytes holds one macroblock with room to spare: a header of at most 27 bytes, 400 bytes of macroblock, 2 bytes of flush and alignment, and up to half as many emulation-prevention bytes again, 644 bytes in all.

Throughput
----------

Each engine must sustain 491,520 macroblocks/s, which is 1,729 cycles per macroblock at 850 MHz, and together the engines must peak at 1.7 G context-coded bins/s. The 1,400 bins of a macroblock count every kind. A residual-heavy macroblock has about 300 sign bins, each a lone bypass bin between context-coded bins, which ride in the cycle of the context-coded bin before them. Such a macroblock takes about 1,150 cycles.

A restart every ten macroblocks or so costs the bins already coded of the overflowing macroblock (about half of one), the wait for the tail, the header, and 59 to 118 cycles of reinitialization, about 100 cycles per macroblock in all. The macroblock boundary itself (drain, verdict, checkpoint and ``end_of_slice_flag``) costs a few cycles. Staging ``COEF_BLOCKS`` = 2 coefficient blocks ahead of the coder hides the gaps between residual blocks, which leaves about 400 cycles of margin.

The peak of 1.7 G bins/s at 850 MHz is two context-coded bins a cycle, one in each engine, with no cycle lost. It is measured over the busiest 256 cycles, during long significance maps with small levels.

The size of the design follows from this staging. Our first estimate, made before the RTL was written, was about 50,000 cells. Synthesis at ``COEF_BLOCKS`` = 2 gives 75,394 standard cells and the 13 macros (run route-1), so the planned size is this measured count of about 75,400. One staged block would save about 4,800 cells (70,483 against 75,266 in the first synthesis, runs synth-coef1 and synth-2), but the engines then idle between residual blocks, and the workload run's peak falls to 1.62 G context-coded bins/s, 4.7% under the goal (run record First synthesis and COEF_BLOCKS). Most of the difference from the estimate is in flops, of which each engine holds about 5,800. Nothing was added to reach this count and nothing was cut to come nearer the estimate.

Clocks and resets
-----------------

``clk_core`` (1.176 ns) clocks the engines and the context initializer. ``clk_ctrl`` (2.352 ns) clocks the register file. Both come from the chip's clock generator with their rising edges aligned at our pins, ``clk_ctrl`` being ``clk_core`` divided by two. The SDC creates each on its port from a common origin and times the paths between them as synchronous, so there are no synchronizers and no clock groups. The paths between the domains are the configuration sets and the init-table write data from the register file, the engines' status and counters into it, and the four-phase handshake of the init-table write.

CTS builds one tree per clock, and the flow then delays the root of the earlier tree so that the two mean insertion delays match, because every path between the domains sees their difference as skew. The chip's own skew between our two clock pins adds to that. The Integration notes give the limit for it.

ASAP7's scan flops have no asynchronous reset, so every register resets synchronously. Each reset port is registered on entry and passed through a pipelined tree of three more stages, so the logic enters and leaves reset four cycles after the port. The minimum lengths of the Interface document (8 ``clk_core`` cycles and 4 ``clk_ctrl`` cycles) give the tree its four cycles and the longest handshake, the init-table write, time to settle. Clock-gate enables are forced on while their domain is in reset.

Configuration sets
------------------

Firmware never changes a set that an engine uses. It fills the idle set of a stream and commits it, and the engine takes the committed set when it starts to code the next picture's first macroblock, after the last slice of the picture before has closed, so a restart on a picture's last macroblock still uses that picture's set. The engine keeps its own copy of the set, so a reset of ``clk_ctrl`` alone cannot take values away from a picture in progress. An engine that reaches a picture start with no committed set holds ``synN_ready`` low until one arrives, so register values never reach an engine half written or from reset.

Test
----

Every flop is on a scan chain, and the chains never mix the two clocks. In shift mode both clock ports carry the tester's 100 MHz clock, ``test_mode`` holds every clock gate open, and ``scan_en`` selects the scan path. There are 32 chains, so that no chain exceeds 600 flops. ASAP7's SDFH scan flop has only a QN output, so chains invert. Scan replacement and stitching are our own odb scripts, because the flow's ``scan_replace`` fails on ASAP7.

Floorplan
---------

The outline is a 1.6:1 rectangle less a north-east notch of 30% of the width by 40% of the height, which holds the rate-control processor's SRAMs. With about 7,700 um2 of standard cells (scan included) and 6,594 um2 of macros, a starting utilization of 54% of the L-shaped core needs 26,470 um2. A 219 x 137 um rectangle less a 66 x 55 um notch gives 30,003 - 3,630 = 26,373 um2, which is the first estimate. The outline is fixed at RTL freeze from the synthesized area. The first synthesis gave 10,813 um2 of cells with scan (run record First synthesis and COEF_BLOCKS), so the flow now draws a 248.40 x 155.52 um die with a 76.68 x 65.88 um notch, whose L-shaped core inside a 2.16 um margin holds the cells and macros at 54%.

Data flows west to east. Engine 0 takes the south half of the lower leg. Engine 1 takes the north half of the lower leg, with its input, history and binarizer reaching into the upper-left region. Both NAL pin groups sit on the east edge below the notch, engine 0's lower. The register file is not placed by a script, so its cells go where global placement draws them. The upper-left region is taken by engine 1's history and top-row SRAMs along the north edge and by the init table, and the placer pulls the register file towards the two engines that read its configuration sets and send it their status and counters. In route-1 its 1,098 named cells centre on (115, 73) um, at the top of the lower leg between the two engines' bands, and most of them lie within x = 89 to 136 um and y = 59 to 91 um. That is about 80 um below the AXI4-Lite pins on the north edge (x = 91 to 168 um). Its AXI4-Lite paths had over 300 ps of slack at placement (run place-3), so we left it there. The init table (16.72 x 84 um) is taller than the upper-left region (55 um) and cannot be turned, because its pins and supply straps are on M4. It stands on the north edge and reaches about 29 um into the lower leg, so its x is chosen to leave engine 1's path from the upper-left region down into the lower leg open, and engine 1's band is drawn around its foot. Each engine's context banks sit beside its coder in the middle of its band, and its open-slice SRAM near its NAL pins. Macros stand on the core boundary, flipped so that their pins (all on one side, on M4) face their logic. Channels between macros get soft blockages, and no row between a macro and the edge is shorter than 14 um, since such rows get no taps. Signal routing uses M1 to M7.

Power
-----

The grid is our own: M1 and M2 rails, M5, M6 and M7 straps over the logic, and M5 straps across each SRAM's M4 supply pins. The block's supply pins are the M7 straps, which the chip reaches from M8. Static IR drop must stay within 2% of each rail, with each SRAM taken as 2 mW.

Timing plan
-----------

Ports are registered on both sides. Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and 35 ps of uncertainty, must be within 5% of the period (59 ps) before the first full pass, and long paths are fixed in the RTL while that is cheap. The flow repairs at the slow and fast corners together, sources the SDC again after the tree for the port budgets, and uses RVT first with SLVT at most 32% of cells. Signal slew is held to 160 ps in the A-stepping and clock slew to 80 ps.

Hold buffers must stay under 8% of the cell area, about 600 um2. The 13 SRAMs have about 1,000 input nets with a 50 ps hold time, which would take about 400 um2 on their own, so the SRAM clock pins are hung on the register tree about 50 ps early, which also gives the bank read 50 ps. Scan links and the paths between the two clock trees, which share no clock path and carry OCV on both insertions, take the rest. The A-stepping's flow repairs hold to 14 ps over on its own estimate (``HOLD_SLACK_MARGIN``), because hold at FF lost up to 8.8 ps between the global-route estimate and extraction, and that also leaves the B-stepping's extra 5 ps needing few new buffers.

B-stepping
----------

The B-stepping raises hold uncertainty to 10 ps and tightens signal slew to 110 ps. It is a scripted ECO on the routed A database. The clock tree, SRAMs, pins, power grid and RTL stay frozen. Cells may be added, resized or changed in Vt, and at most 2% of instances may move. The A floorplan leaves room for it, since no region is placed above 70% density.

RTL freeze
----------

The RTL is frozen as it stood for placement run place-4, and the first full pass to GDS (run records First full pass to GDS) called for no change to it. Later changes to ``rtl/`` are ECOs under the B-stepping's rules.

Synthesized and with scan, the design has 75,659 cells and 10,986 um2 of standard cells (taps left out), and the 13 macros take 6,594 um2 (the floorplan database of route-1). At a starting utilization of 54% the L-shaped core needs 32,556 um2. The outline rule of ``flow/outline.tcl`` then gives a 249.48 x 156.06 um die with a 77.22 x 66.42 um notch measured to the core's edge, and a 32,102 um2 core (54.8%, since die sizes snap to 0.54 um and the core's upper edges to the macros' track grid). The routed A database keeps the 248.40 x 155.52 um die with its 76.68 x 65.88 um notch, drawn from the first synthesis, whose 31,973 um2 core the frozen netlist fills to 55.0%.
