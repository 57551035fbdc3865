Verification
============

The reference model in ``model/`` codes syntax words into NAL units exactly as the specification says, restarts, header splice and emulation prevention included. It also plays the pipeline: it forms each macroblock for the slice in which it will be coded, so that every stream it writes is legal H.264 and decodes with an independent decoder. Its generator writes the test cases into ``tests/cases/``, and the self-checking testbench in ``tb/`` drives them through ``cabac_top`` and compares every output with them.

Test case files
---------------

Each case is a folder ``tests/cases/NAME/`` of files that ``$readmemh`` reads. Each engine N has its own files.

.. list-table::
   :header-rows: 1

   * - File
     - Line width
     - Contents
   * - ``meta.hex``
     - 32 bits
     - Line 0: the case's seed. Then for each engine N: macroblock records, NAL beats, restarts, pictures (lines 1 + 4N to 4 + 4N). Line 9: the testbench period in ps, 0 for the default.
   * - ``init_table.hex``
     - 128 bits
     - The 236 init-table words, address 64t + w for set t and word w, in address order with words 59 to 63 of each set left out
   * - ``engN_sets.hex``
     - 32 bits
     - Eight lines a picture: ``BUDGET``, ``PARAMS``, ``TEMPLATE_LEN``, ``TEMPLATE_A0`` to ``A3``, ``TEMPLATE_B``
   * - ``engN_mbs.hex``
     - 64 bits
     - One record a macroblock in decoding order (below)
   * - ``engN_nal.hex``
     - 80 bits
     - Expected NAL beats: bit 72 ``tlast``, bits 71:64 ``tkeep``, bits 63:0 ``tdata``
   * - ``engN_restarts.hex``
     - 16 bits
     - Expected restart reports: bit 13 ``mismatch``, bits 12:0 the macroblock

A macroblock record starts with a record word: bits 12:0 hold the first macroblock of the slice in which the macroblock is finally coded (its final tag), bit 13 marks a macroblock that starts a slice through a restart, bit 14 a restart with mismatch, bits 22:16 the word count of the final form and bits 29:23 that of the alternative form. The final form follows, then the alternative form. The testbench sends a macroblock with the tag that it holds at the time (the picture's first macroblock, or the macroblock of the last restart report), and it writes that tag into bits 25:13 of the header word. It sends the final form when its tag equals the final tag, and the alternative form otherwise. The alternative form of a restarting macroblock is the one predicted for the slice before; for any other macroblock it equals the final form.

The testbench acts as the pipeline. After a restart report for n it goes back and resends from n + 1, or from n with mismatch. It acts as firmware too: it loads the init table, and keeps one picture's configuration set committed ahead on each stream, from ``engN_sets.hex``, through the AXI4-Lite registers.

Figures
-------

``FIGURE macroblocks_per_s`` is the count of macroblocks coded by both engines, over the time from the first syntax word to the last NAL beat, at the bench's clock period. ``FIGURE peak_ctx_bins_per_s`` is the largest count of context-coded bins of both engines together in a window of 256 ``clk_core`` cycles, over the window's time. The testbench reads ``BINS0`` and ``BINS1`` at known cycles for it, and takes the windows between those reads.

Runs
----

The testbench has twelve runs, which together take a few seconds of simulation. Each compares every NAL beat and restart report with its case, holds every NAL unit to its picture's budget, and checks the handshakes, including that no port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it adds
   * - ``+test=workload``
     - workload
     - 1,400-bin macroblocks on both engines with restarts at their natural rate, and both figures
   * - ``+test=small_budget``
     - small_budget
     - Budgets at 704 bytes, every macroblock kind, frequent restarts, the two streams swapped between the engines
   * - ``+test=review``
     - review
     - The design review's cases in directed form
   * - ``+test=exact_budget``
     - exact_budget
     - A NAL unit whose projection equals its budget with the known bytes ending 00 00
   * - ``+test=replay``
     - replay
     - Intra restarts with mismatch, at a picture's last macroblock too
   * - ``+test=largest``
     - largest
     - 109-word and 101-word macroblocks
   * - ``+test=backpressure``
     - small_budget
     - Random ``nalN_tready``, with stalls of 16 to 160 cycles, during restarts too
   * - ``+test=contention``
     - contention
     - Both engines wanting the init table at once
   * - ``+test=registers``
     - small_budget
     - The register map, write-one-to-clear bits, clamped budgets, rejected commits, concurrent requests
   * - ``+test=reset_core``, ``+test=reset_ctrl``, ``+test=reset_both``
     - reset
     - Each reset at its minimum length, alone and together, in mid-traffic, in each cycle of a transfer between the clocks, and an access in the first cycle after it ends
