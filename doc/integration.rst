Integration notes
=================

``cabac_top`` is a flat hard block with 13 SRAM macros inside it. Its outline is an L, a rectangle less a north-east notch that is left free for the rate-control processor's SRAMs: nothing of ours, cells, signal wires or supply wires, lies in the notch. This page lists what the chip around the block must provide and what it must expect, for both steppings.

Every figure here comes from release 1.1 (``make release`` at bf58c14, run record Release 1.1): its A database is tap-3's and its B database eco-b-15's. Both steppings pass the sign-off command with the release bars; neither meets the density that the requirements keep for the B-stepping's ECO (see the README).

Steppings
---------

Both steppings have the same RTL, pins, outline, power grid, SRAM placement and clock tree. The B-stepping is a timing ECO on the routed A database that raises the hold margin and tightens the transition limit. It adds buffers and delay cells, resizes cells or changes their threshold voltage, and moves at most 2% of the instances. Its ports, abstract and supply pins are those of A, so a chip floorplan made for A takes B unchanged. Its timing views differ.

.. list-table::
   :header-rows: 1

   * - 
     - A-stepping
     - B-stepping
   * - Hold uncertainty
     - 5 ps, 25 ps between the clocks
     - 10 ps, 30 ps between the clocks
   * - Setup uncertainty
     - 35 ps, 55 ps between the clocks
     - 35 ps, 55 ps between the clocks
   * - Signal transition limit
     - 160 ps
     - 110 ps
   * - Clock transition limit
     - 80 ps
     - 80 ps
   * - Constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - ``constraints/b/func.sdc``, ``constraints/b/shift.sdc``
   * - Sign-off configuration
     - ``signoff/cabac_top.toml``
     - ``signoff/cabac_top_b.toml``
   * - Hand-off views
     - ``build/views/a/``
     - ``build/views/b/``

Both sets of views are release 1.1's: ``make views`` in the release's build at bf58c14 passed its checks. The views had been written in the same build from the same two databases at a989e45, whose view scripts bf58c14 keeps, so make found them current. In the B-stepping every clock wire is A's (0 of 1,638 clock nets differ, entry by entry), and so are the tree's cells, places and sinks.

Clocks
------

``clk_ctrl`` must be ``clk_core`` divided by two with the rising edges aligned at our pins. The block times every path between the two as synchronous and carries no synchronizer. The skew between the two clock pins, as the chip's clock tree delivers them, must stay within 20 ps at every corner. The block's SDC adds those 20 ps as uncertainty on every path between the clocks, both ways, for setup and hold, so a larger skew is not covered.

Inside the block, the trees were balanced so that both clocks reach their registers together. The chip balances its own tree against the mean arrival at our registers:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core``, A
     - ``clk_ctrl``, A
     - ``clk_core``, B
     - ``clk_ctrl``, B
   * - SS
     - 374.0 ps
     - 389.5 ps
     - 383.0 ps
     - 392.1 ps
   * - TT
     - 264.7 ps
     - 274.8 ps
     - 270.7 ps
     - 276.5 ps
   * - FF
     - 202.5 ps
     - 208.4 ps
     - 207.1 ps
     - 209.7 ps

These are the sign-off command's mean register arrivals in release 1.1's two runs. With the same clock wires, the B-stepping's ``clk_core`` mean is 9.0 ps later than A's at SS (6.0 ps at TT, 4.6 ps at FF). Its extraction gives the clock nets more capacitance: 7.092 pF in all against 7.061 pF, and 3.6 to 4.6 fF more (33 to 42%) on each of the 15 most changed nets, all root nets of the coefficient buffers' gated clocks, read from the two SPEF files. The new signal wires beside the held clock wires are the likely cause; that was not traced. A chip that balances against A's arrivals and takes B unchanged sees ``clk_core`` up to 9 ps later.

Resets
------

Both resets are synchronous and active low. Hold ``rst_core_n`` low for at least 8 ``clk_core`` cycles and ``rst_ctrl_n`` for at least 4 ``clk_ctrl`` cycles, with the clocks running. The logic enters and leaves reset four cycles after the port. The effect of each reset alone at every port is in the Interface document. A NAL packet cut by a core reset has no ``tlast``, and its receiver must drop it.

Ports and budgets
-----------------

Every port is registered inside the block. A budget is the part of the clock period that the chip may use outside the block, counted from the mean clock arrival at our registers. An input must arrive no later than its budget after that edge, and an output may be sampled no earlier than its budget before the next one. The minimum delay is 0 on every port, so the chip's own hold paths must not be faster than the edge. The budgets assume a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge, layer
     - Clock
     - Budget in ``func``
   * - ``syn0_*``, ``syn1_*``
     - west, M4
     - ``clk_core`` (1,176 ps)
     - 470 ps
   * - ``rst_core_n``
     - south, M5
     - ``clk_core``
     - 470 ps
   * - ``nal0_*``, ``nal1_*``
     - east below the notch, M4
     - ``clk_core``
     - 590 ps
   * - ``axil_*``, ``irq``, ``rst_ctrl_n``
     - north west of the notch, M5
     - ``clk_ctrl`` (2,352 ps)
     - 1,060 ps
   * - ``scan_en``, ``test_mode``, ``scan_in[*]``, ``scan_out[*]``
     - south, M5
     - ``clk_core``
     - 470.4 ps (40%)

``clk_core`` enters on the south edge and ``clk_ctrl`` on the north edge. In the ``func`` mode the chip holds ``scan_en`` and ``test_mode`` low. In the ``shift`` mode both clock ports carry the tester's 100 MHz clock, ``test_mode`` is high, and every port has a budget of 4 ns of the 10 ns period. ``scan_en`` is timed there as an input like any other, because it changes before every capture and every shift, so its paths to the scan flops and the functional paths are both timed at 10 ns.

Power and supply
----------------

The block has one supply, ``VDD`` and ``VSS``, and its supply pins are the M7 straps of its grid (0.544 um wide, a ``VDD`` and a ``VSS`` strap every 10.8 um). The chip's grid must connect to them from M8. The grid inside the block has M1 and M2 rails under the cells, M5, M6 and M7 straps over the logic, and M5 straps across the SRAMs' M4 supply pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power on the bench's workload at 850 MHz (typical corner)
     - A 85.4 mW, of which clock 8.0 mW and SRAMs 66.6 mW; B 85.4 mW
   * - Static IR drop at that power
     - A 0.60% of the supply (4.2 mV), B 0.61% (4.3 mV), against a limit of 2%

The IR drop is the block's own, fed at its M7 pins, so the chip's drop adds to it.

Routing layers
--------------

Signal nets are routed on M2 to M7, and the clock nets on M4 and above. In release 1.1's A-stepping, M7 carries 1,085 um of signal wire, and M2 to M6 carry the rest (575,959 um in all); in its B-stepping, 1,164 um of 576,203 um. Nothing of ours lies on M8 or M9. The chip routes over the block on M8 and M9 only, because our timing, transition and coupling hold only without foreign wires among our own. The abstract therefore obstructs M1 to M7 over the whole L-shaped outline, except on the pins' own shapes and, beside each signal pin, a clearance of two tracks along its edge.

The notch
---------

The notch is the rectangle above y = 93.42 um and right of x = 173.88 um in the block's 248.40 x 155.52 um outline, which leaves 74.52 x 62.10 um (4,628 um2) free for the rate-control processor's SRAMs. For example, four ``fakeram_256x64`` macros (16.72 x 42.00 um each) fit in it side by side, while a ``fakeram_256x128`` (84.00 um tall) does not fit in either orientation. Our shapes may touch the notch's two inner edges but never enter it, so the chip must keep its own spacing from those edges. No block pin lies on them.

Hand-off views
--------------

``make views`` writes one set of views for each stepping into ``build/views/a/`` and ``build/views/b/``, from that stepping's final database and constraints. Each Liberty view is written in a session of its own, because a session that holds both corners gives the fast view the slow clock-to-output times.

.. list-table::
   :header-rows: 1

   * - View
     - Holds
     - Leaves out
   * - ``cabac_top.gds``
     - The routed layout with its tap, filler and decap cells, streamed by the flow
     - The SRAMs' contents, which the kit does not provide (black boxes), and metal fill, which the flow does not draw
   * - ``cabac_top.lef``
     - Size (the full rectangle, since ASAP7 has no overlap layer), every pin with its shapes, and obstructions over the whole L-shaped outline on M1 to M7, outside the pins
     - The keep-out that the flow draws in the notch, so the chip may place inside our outline there
   * - ``cabac_top_slow.lib``, ``cabac_top_fast.lib``
     - Setup and hold arcs of every input and clock-to-output arcs of every output, at the SS and FF corners, from the ``func`` constraints without their driving cell
     - The derates (below), the ``shift`` mode, and every path inside the block. Each output has one clock-to-output arc. ``scan_en`` and ``test_mode`` have no arc, because the ``func`` constraints hold them low, so the chip times ``scan_en`` against its 4 ns budget with ``cabac_top_shift.sdc``
   * - ``cabac_top_slow_derate.rpt``, ``cabac_top_fast_derate.rpt``
     - The derate allowance of each port, for setup and hold
     - 
   * - ``cabac_top.v``
     - The final netlist, tap, fill and decap cells included
     - Supply connections
   * - ``cabac_top.spef``
     - Parasitics extracted from the routed layout
     - Nothing that varies by corner: ASAP7 has one RC set, so this one file serves the slow and fast corners alike
   * - ``cabac_top_func.sdc``, ``cabac_top_shift.sdc``
     - The stepping's constraints of each mode as the timer read them after the tree, with each port budget tied to a register near the mean clock arrival
     - 

Applying the derate
~~~~~~~~~~~~~~~~~~~

The block is signed off with 5% OCV, early and late, on cells and nets, and 10% on the SRAMs. ``write_timing_model`` leaves those derates out of the arcs. We saw this on route-1, where a slow view written with every derate removed from the SDC was identical to the one written with them. The arcs therefore hold the block's own delays without OCV.

The chip must not scale the arcs to make up for it. A setup arc is the data delay less the clock delay inside the block, and OCV moves the two in opposite directions, so no single factor on the arc is right. Instead, each Liberty session also times every port with and without the derates and writes the difference of the worst slack through that port into ``cabac_top_<corner>_derate.rpt``. When the chip is timed with our Liberty view, the setup slack at each of our ports must be at least that port's setup allowance, and the hold slack at least its hold allowance, at that corner. In release 1.1's A views the largest allowances are these. Its B views differ by 0.5 ps at most: 79.2 and 53.2 ps at SS, 41.3 and 28.5 ps at FF for the inputs (``axil_araddr[6]``), 16.3 and 15.2 ps at SS (``scan_out[31]``) and 7.6 and 7.4 ps at FF (``syn1_restart_mb[12]``) for the outputs.

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - SS (``cabac_top_slow``)
     - 79.0 ps (``axil_araddr[6]``)
     - 52.7 ps (``axil_araddr[6]``)
     - 16.5 ps (``scan_out[31]``)
     - 15.3 ps (``scan_out[31]``)
   * - FF (``cabac_top_fast``)
     - 41.8 ps (``axil_araddr[6]``)
     - 28.2 ps (``axil_araddr[6]``)
     - 7.4 ps (``scan_out[31]``)
     - 7.2 ps (``scan_out[31]``)

The allowances are exact at the input slew of the model's own session, which has no driving cell, and they hold at other slews only as well as the arcs themselves do. A chip that times the block flat, from ``cabac_top.v`` and ``cabac_top.spef`` under its own OCV, needs no allowance.

Estimates
---------

The SRAMs are black boxes with typical-only timing views, which the block's SDC derates by 10% at every corner. Every figure that passes through an SRAM is therefore an estimate. This covers the paths into and out of the SRAMs in the Liberty views and allowances, the SRAM power (each SRAM is taken as 2 mW on top of its Liberty power), and the IR drop that follows from it.

The pipeline
------------

The encoder pipeline that drives the syntax links must:

* send macroblocks in decoding order, with the fields and words of the Interface document, using partitions of 8x8 and up and no I_PCM;
* keep each macroblock within 3,200 bits of CABAC output, so that one macroblock always fits the smallest budget;
* give a macroblock without ``mb_qp_delta`` the QP of the macroblock before it, or ``PARAMS.slice_qp`` for a picture's first macroblock;
* tag each macroblock with the first macroblock of the slice it predicted for, watch ``synN_restart_valid``, and resend from the reported macroblock plus one (or from the reported macroblock when ``synN_restart_mismatch`` is set) with the new tag and with intra prediction formed for the new slice. It must therefore keep the last two macroblocks' syntax, or be able to form them again.

Intra sample prediction stays with the pipeline. A restart that takes a neighbour away from an intra macroblock would make its prediction wrong, which is why the resend is required rather than a report alone.

Firmware
--------

Firmware writes the SPS and PPS outside this block. The PPS must set ``entropy_coding_mode_flag`` and ``transform_8x8_mode_flag`` and clear ``constrained_intra_pred_flag``, and sets ``deblocking_filter_control_present_flag`` as the templates assume. It loads the init table (the (m, n) values of ITU-T H.264, Tables 9-12 to 9-33, for I slices and for ``cabac_init_idc`` 0 to 2) before the first picture, and never rewrites a table set that a committed configuration set names. It keeps one configuration set committed ahead of each stream, filling them in turn, set 0 first after a core reset. The slice-header template holds every field between ``first_mb_in_slice`` and ``slice_qp_delta`` in part A, and the deblocking fields in part B.
