Integration notes
=================

``cabac_top`` is a flat hard block with 13 SRAM macros inside it. Its outline is an L, a rectangle less a north-east notch that is left free for the rate-control processor's SRAMs: nothing of ours, cells, signal wires or supply wires, lies in the notch. This page lists what the chip around the block must provide and what it must expect.

Clocks
------

``clk_ctrl`` must be ``clk_core`` divided by two with the rising edges aligned at our pins. The block times every path between the two as synchronous and carries no synchronizer. The skew between the two clock pins, as the chip's clock tree delivers them, must stay within 20 ps at every corner. The block's SDC adds those 20 ps as uncertainty on every path between the clocks, both ways, for setup and hold, so a larger skew is not covered.

Resets
------

Both resets are synchronous and active low. Hold ``rst_core_n`` low for at least 8 ``clk_core`` cycles and ``rst_ctrl_n`` for at least 4 ``clk_ctrl`` cycles, with the clocks running. The logic enters and leaves reset four cycles after the port. The effect of each reset alone at every port is in the Interface document. A NAL packet cut by a core reset has no ``tlast``, and its receiver must drop it.

The pipeline
------------

The encoder pipeline that drives the syntax links must:

* send macroblocks in decoding order, with the fields and words of the Interface document, using partitions of 8x8 and up and no I_PCM;
* keep each macroblock within 3,200 bits of CABAC output, so that one macroblock always fits the smallest budget;
* give a macroblock without ``mb_qp_delta`` the QP of the macroblock before it;
* tag each macroblock with the first macroblock of the slice it predicted for, watch ``synN_restart_valid``, and resend from the reported macroblock plus one (or from the reported macroblock when ``synN_restart_mismatch`` is set) with the new tag and with intra prediction formed for the new slice. It must therefore keep the last two macroblocks' syntax, or be able to form them again.

Intra sample prediction stays with the pipeline. A restart that takes a neighbour away from an intra macroblock would make its prediction wrong, which is why the resend is required rather than a report alone.

Firmware
--------

Firmware writes the SPS and PPS outside this block, with ``entropy_coding_mode_flag`` and ``transform_8x8_mode_flag`` set and ``deblocking_filter_control_present_flag`` as its templates assume. It loads the init table (the (m, n) values of ITU-T H.264, Tables 9-12 to 9-33, for I slices and for ``cabac_init_idc`` 0 to 2) before the first picture, and never rewrites a table set that a committed configuration set names. It keeps one configuration set committed ahead of each stream, filling them in turn, set 0 first after a core reset. The slice-header template holds every field between ``first_mb_in_slice`` and ``slice_qp_delta`` in part A, and the deblocking fields in part B.

Hand-off views
--------------

``make views`` writes the GDS, LEF, Liberty (slow and fast), netlist, SPEF and SDC of the routed block into ``build/views/``. Each Liberty view is written in a session of its own, because a session that holds both corners gives the fast view the slow clock-to-output times. The views are timed from the functional SDC without its driving cell, so that their arcs hold only the block's own delays. They carry no derate, and each output has one clock-to-output arc, so the chip applies its own OCV and reads hold on our outputs from late values.

The abstract is the full rectangle, since ASAP7 has no overlap layer. It leaves out the keep-out that the flow draws in the notch, and no shape of the block lies there, so the chip may place the rate-control processor's SRAMs inside our outline in the notch.
