Placement of the trial netlist
==============================

Four runs took the full RTL (``COEF_BLOCKS`` = 2) through ``make place`` at 8 threads: synthesis, our floorplan, macro, pin, grid and scan hooks, global placement, resizing and detailed placement. Timing below is at the slow corner with ideal clocks and placement parasitics, scan flops, clock gates, 5% OCV and 35 ps of setup uncertainty, as the bar of 5% of the period (WNS >= -59 ps) asks.

place-1: macro script and the netlist's names
---------------------------------------------

The macro hook stopped the flow, as it should when a macro it places is missing:

::

   [INFO MPL-0035] Macro u_engine0.u_syn_in.u_history.u_macro placed. Bounding box (22.140um, 2.160um), (38.860um, 44.160um). Orientation R0
   [ERROR FLW-0701] macro u_engine0.u_binarizer.u_top_row0.u_macro is missing from the netlist

The binarizer keeps its top-row SRAMs inside its neighbour-state submodule, so their path is ``u_engineN.u_binarizer.u_neighbour.u_top_rowK.u_macro``. The script now uses that path. The same run gave the first synthesized area (First synthesis and COEF_BLOCKS), which was 40% over the plan's estimate, so the outline was resized from it to a 248.40 x 155.52 um die with a 76.68 x 65.88 um notch.

place-2: scan_en at speed
-------------------------

The design placed with WNS -49.4 ps and TNS -393.7 ps. Every failing endpoint was a scan enable pin, reached from the ``scan_en`` port through a placement buffer tree of 13,162 loads:

::

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: u_engine0.u_syn_in.buffer_word[0][41]$_SDFFCE_PN0P_
        470.4  470.4 v input external delay
     2   46.2  519.8 v input336/Y (BUFx8_ASAP7_75t_R)
     ...
     8   78.3 1110.9 v place25494/Y (BUFx2_ASAP7_75t_R)
               -49.4   slack (VIOLATED)

The next worst functional endpoint had +18.5 ps (a context bank's write data). ``func.sdc`` had left ``scan_en`` and ``test_mode`` free so that the flow would also repair hold on the scan links. But the chip holds both low in functional mode, and ``scan_en`` changes only in shift mode, whose own constraints time it at 10 ns. ``func.sdc`` now holds both at 0 by case analysis (``shift.sdc`` holds them at 1), and the flow reads ``flow/flow.sdc``, which sources ``func.sdc``, releases ``scan_en`` so that the scan links are still repaired for hold, and takes its at-speed setup paths out of repair with a reason. Sign-off never reads ``flow/flow.sdc``.

place-3: within the bar
-----------------------

With the same netlist and the new constraints, the flow's own report after detailed placement reads ``wns max 0.00`` and ``tns max 0.00``. Timed again with the sign-off ``func.sdc`` (OpenSTA on ``3_place.odb``, slow libraries, placement parasitics):

::

   worst slack max 8.43
   tns max 0.00
   worst slack min 19.57

   Startpoint: u_engine1.u_ctx_store.u_bank1.u_macro (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_engine1.u_bac.low_addend[8]$_SDFFE_PN0N_
     2  239.8  239.8 v u_engine1.u_ctx_store.u_bank1.u_macro/rdata_out[46] (fakeregfile_64x64)
     ...
                 8.4   slack (MET)

The worst path is the bin loop of the plan: the register file's 240 ps clock-to-output (218 ps with the 10% derate of its typical-only view), the state select, the range table and the low adder. The next ones are the range register itself (+9.4 ps) and the packer's output register (+23.5 ps). The plan's fallback for the loop (a registered SRAM output) is not needed. The clock plan hangs the SRAM clock pins on the register tree about 50 ps early, which gives this path those 50 ps back after the tree.

A global route of the placed database (``global_route`` on M2 to M7, without the flow's layer adjustments) found no overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              684689        292150           42.67%             0 /  0 /  0
   M3              942794        331416           35.15%             0 /  0 /  0
   M4              728185        175739           24.13%             0 /  0 /  0
   M5              761461         39841            5.23%             0 /  0 /  0
   M6              554232         61447           11.09%             0 /  0 /  0
   M7              623885           589            0.09%             0 /  0 /  0
   Total          4295246        901182           20.98%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - place-3
   * - WNS at SS (ps)
     - -49.4
     - +8.4
   * - TNS at SS (ps)
     - -393.7
     - 0
   * - Worst hold at SS (ps)
     - 
     - +19.6
   * - Cells after placement
     - 
     - 82,296
   * - SLVT cells
     - 
     - 10,108 (12.3%)
   * - Utilization of the L-shaped core
     - 56.5%
     - 56.3%
   * - Densest 10 um bin
     - 
     - 67% of its free area
   * - Global-route overflow
     - 
     - 0

``scripts/check_floorplan.tcl`` passes on place-3 (utilization, notch, keep-outs, pin sides, macro orientation, routing layers, 32 chains of at most 416 flops, none mixing clocks), and ``signoff run --early`` gives SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc passing in both modes.

.. image:: img/place-3.png

Engine 0 is green, engine 1 orange, the register file magenta, the context initializer cyan, other cells grey, macros blue, the notch red and the soft blockages hatched. The register file was drawn to the middle of the lower leg, between the two engines that read its configuration sets, and not under the AXI4-Lite pins as the plan has it. Its AXI4-Lite paths have over 300 ps of slack, so we leave it there for now.

.. image:: img/place-3-density.png

The density map (``scripts/density_map.py``) shades each 10 um bin by standard-cell area over free area: blue under 40%, green under 55%, yellow under 65%, orange under 70%. No bin is over 70%, which leaves the B-stepping's room.

place-4: the corrected RTL
--------------------------

place-4 repeats place-3 on commit bef9910, whose RTL no longer loses the variable-index writes that Yosys read wrongly (RTL as Yosys reads it). Synthesis gave 75,407 cells (16,436 um2 with the macros). After detailed placement, with the sign-off ``func.sdc``:

::

   worst slack max -2.14
   tns max -2.14
   worst slack min 19.06

   Startpoint: u_engine1.u_ctx_store.u_bank1.u_macro (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_engine1.u_ctx_store.u_bank1.u_macro
     2  239.8  239.8 v u_engine1.u_ctx_store.u_bank1.u_macro/rdata_out[18] (fakeregfile_64x64)
    35   69.6  525.9 ^ _077531_/Y (AND2x6_ASAP7_75t_R)
     ...
          5.2 1093.1 ^ u_engine1.u_ctx_store.u_bank1.u_macro/wdata_in[30] (fakeregfile_64x64)
        -50.0 1091.0   library setup time
                -2.1   slack (VIOLATED)

One endpoint fails, by 2.1 ps: the context bank's read data through the merge of bin n's new state back to the bank's write data in the same cycle, with 50 ps of write setup. It is within the bar (WNS >= -59 ps). Both ends of this path are on the same macro clock, so hanging the SRAM clocks early does not help it; the repair after the tree, or a register between the merge and the write port, will. Global route again found no overflow (M2 42.2%, M3 34.6%, M4 24.5%), the densest bin holds 68% of its free area, ``check_floorplan`` and the early sign-off run pass as for place-3, and utilization is 56.4% of the L-shaped core. SLVT cells are 10,840 of 82,582 (13.1%).

.. image:: img/place-4.png

.. image:: img/place-4-density.png

Not checked in these runs: the fast corner (the flow repaired at both corners, but the figures above are the slow corner's only), the clock tree, routing, DRC and every sign-off check beyond the early one. The starting utilization is 55.2% of the L-shaped core after taps (``2_3_floorplan_tapcell``), against the plan's 54%, because the outline rounds to the SRAM pin tracks.
