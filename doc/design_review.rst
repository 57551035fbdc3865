Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan, and who worked concrete cases through it. A second reading of the plan added five cases. Each row gives the failing case, its severity, what the design does about it, and the test or run that covers it. Bench runs are named by their plusargs (``+test=review`` and so on). All twelve passed in the sign-off run of record on route-1 (First full pass to GDS, Sign-off run of record), on the RTL and in gate-level simulation of the synthesized and final netlists. The protocol models (``make model``) and the decoder check (``make decode-check``) are in neither sign-off nor CI, and were run on commit 82e4738 with the results given in the rows.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 35 8 32 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Macroblock n-1 ends a few bits under budget and its ~150 bytes are released at its checkpoint. Macroblock n overflows on its first bins, and the closed slice's tail queues behind those 19 beats, so its last byte leaves 20 or more cycles after the terminating bin. The same happens at a picture's last macroblock.
     - high
     - A terminating bin is coded only when the queued output and the coder-to-pin latency fit 12 cycles (``pack_tail_ok``).
     - ``make check-tail``, an own check outside the sign-off bench. The top-level testbench, built with a probe inside ``bac``, measures terminating bin to last byte in all twelve runs and fails above 12 cycles while ``nalN_tready`` is high. ``+test=review`` adds an overflow on the first bins after a long macroblock, a picture end, and slices closed with 150 or more outstanding bits in the coder. With that case the RTL of commit 71c53ab passes, with a worst of 11 cycles over 95 judged slices, and the frozen RTL (commit 82e4738) fails ``+test=review`` at 22 cycles on both engines (Verification, Tail of a closed slice).
   * - Bin n makes the first write to clean word 5 (ctx 40) and flips its live bit, while bin n+1 (ctx 43, same word) was read in the same cycle. A forward by context misses it, so bin n+1 codes a stale state or writes ctx 40's old state back.
     - high
     - Forward by word address, with the merged word and the live bit. Only the first write to a clean word copies the whole word, later writes use the write mask.
     - Protocol models, context store pipeline (``make model``: 270,074 states, every cover reached, no error), and ``+test=review`` (mvd prefix right after a checkpoint)
   * - A restart moves the slice edge: a P_Skip at QP 30 restarts under slice QP 26, an I_16x16 vertical macroblock restarts with its top unavailable, and the motion vector differences of the next 120 macroblocks were formed with neighbours that are now in another slice.
     - high
     - I and P slices only. The link carries absolute values with the neighbours' values, and the engine forms ``mb_qp_delta``, the vector differences, P_Skip and the intra mode flags from its own slice map. The new slice's QP is the restarted macroblock's own. The restart report asks the pipeline to resend, with intra prediction formed for the new slice.
     - ``+test=review`` (restart in mid-row with P macroblocks in the next row, P_Skip across a QP change), ``+test=replay``, and the decoder check of the model's streams (``make decode-check``: the 16 streams of the eight cases decode)
   * - Firmware rewrites the next picture's template in several writes while restarts splice headers, so a restart between two writes mixes fields. A reset of ``clk_ctrl`` alone hands reset values to the next slice start.
     - high
     - Two configuration sets per stream with a commit bit, taken only at a picture start, with a copy in the engine. An engine without a committed set waits at the picture start with ``synN_ready`` low. A ``clk_ctrl`` reset clears only untaken sets.
     - ``+test=review`` (a set for each picture, written while restarts happen), ``+test=reset_ctrl``, ``+test=registers``
   * - 1.7 G bins/s needs two context-coded bins a cycle with no lost cycle, but each sign and terminating bin takes a cycle of its own, and a residual-heavy macroblock with ~300 lone sign bins takes ~1,700 of its 1,729 cycles before any restart.
     - high
     - The 1,400 bins count every kind. A bypass bin rides in the cycle of the context-coded bin before it. The peak is measured over the busiest 256 cycles, and the restart cost counts its wasted bins.
     - ``+test=workload`` in the sign-off run of record: 1,482,317 macroblocks/s and a peak of 1,700,680,272 context-coded bins/s (``FIGURE macroblocks_per_s``, ``FIGURE peak_ctx_bins_per_s``)
   * - At the checkpoint the projection equals the budget and the written bytes end 00 00. The flush then writes 00 01, the emulation stage adds 03, and the NAL unit is a byte over budget.
     - high
     - The projection includes a reserve for the emulation-prevention bytes that the bytes not yet known can bring.
     - ``+test=exact_budget``, and every NAL unit checked against its budget in every run
   * - fakeram_256x128 is 16.72 x 84 um and the upper-left region 55 um tall, so standing on the north edge it reaches 29 um into the lower leg, across engine 1's band. It cannot be turned, because its pins and straps are on M4.
     - medium
     - The table stands on the north edge with its x chosen to keep engine 1's path open, and engine 1's band is drawn around its foot.
     - Runs place-3 and place-4 (global route with no overflow, layout pictures) and route-1 (no global-route overflow, 0 violations after detailed routing), with the macro places checked by ``scripts/check_floorplan.tcl`` on place-3 and place-4
   * - About 1,000 SRAM input nets with a 50 ps hold time need about 400 um2 of hold buffers, against an 8% cap of about 600 um2, before scan links, the paths between the two trees and the B-stepping's extra 5 ps.
     - medium
     - SRAM clock pins hang on the register tree about 50 ps early, A repairs hold with 5 ps of margin, and hold buffers are budgeted by source.
     - route-1: 2,084 hold buffers, 1.69% of the cell area (``check-hold-buffers``), 1,678 of them on scan links and 115 on SRAM inputs. route-2 with eco-3: 1,708 hold buffers, 1.04%. The B-stepping's extra 5 ps (eco-b-8): 1,810 hold buffers, 132.0 um2, 1.08%, of which 294 on SRAM inputs. Release 1.1: A 1,697 hold buffers, 123.8 um2, 1.03%, of which 282 on SRAM inputs; B 1,780, 129.8 um2, 1.06%, of which 284 on SRAM inputs.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 35 8 32 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - An intra macroblock that restarts was predicted from samples that the new slice makes unavailable, so the slice decodes wrongly or is illegal, and raising a mismatch bit alone cannot correct it.
     - high
     - The restart report asks for a resend. The engine drops every macroblock taken after n, and n itself when its intra prediction used a neighbour that the new slice takes away, and then takes only macroblocks tagged with the new slice (Interface, Restarts and replay).
     - ``+test=replay``, and the decoder check (``make decode-check``)
   * - A crossing of the budget on macroblock n's last bin is judged a cycle or two later, after the checkpoint before n's ``end_of_slice_flag`` has replaced the checkpoint of n-1.
     - high
     - The checkpoint is taken only after the verdict on every bin of n, once the coder and the packer have taken all of n's bits.
     - Protocol models, restart protocol (``make model``: 241,194 states, every cover reached, no error), and ``+test=review`` (crossing on the last bin)
   * - The history holds the next picture's first macroblock while the last one of the picture is coded. Taking the next set when the link flags the picture start frees the old set before the last macroblock can restart with it.
     - high
     - The engine takes the next set only when it starts to code the next picture's first macroblock, after the last slice is closed. The first macroblock waits in history.
     - ``+test=replay`` (restart on a picture's last macroblock with the next picture start in history), ``+test=review``
   * - The two clocks enter on opposite edges through their own chip-level routes, and ``clk_ctrl`` through a divider, but the SDC takes their edges as aligned. A skew of 20 ps between the pins breaks hold on a short path between the domains that block sign-off passes.
     - medium
     - The Integration notes set a limit of 20 ps on the skew between the two clock pins, and the SDC adds it as extra setup and hold uncertainty between the two clocks, both ways, before hold repair.
     - Sign-off run of record on route-1, with the 20 ps in the uncertainty between the clocks: the worst setup and hold paths between them, both from ``clk_core`` into the register file, have +318.7 ps of setup slack at SS and +3.2 ps of hold slack at FF. The skew between the pins themselves is the chip's to hold (Integration notes).
   * - The projection's reserve, counted from bytes still in the pipeline, makes the slice boundary depend on input gaps and output reads, so a stream has no single correct coding.
     - high
     - The projection follows from the coded bits alone (Engine, Size projection), and the verdict is formed with the pipeline drained.
     - Every bench run compares the output with the model's. Random gaps on the syntax links are on in every run but ``+test=workload`` and ``+test=contention``, and ``+test=backpressure`` and ``+test=replay`` add random NAL backpressure.
