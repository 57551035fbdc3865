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
     - Line 0: the case's seed. Then for each engine N: coded macroblock records (stray records not counted), NAL beats, restarts, pictures (lines 1 + 4N to 4 + 4N). Line 9: the testbench period in ps, 0 for the default. Lines 10 and 11: the expected ``ERROR`` of engine 0 and engine 1 at the end (bit 0 ``oversize``, bit 2 ``replay_order``)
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

Bit 15 of the record word marks a stray record, which the engine must drop. Its bits 12:0 hold the amount added to the tag that the testbench holds when it sends it (0 for a copy ahead of its turn or a repeat, 1 to 5 for a raised tag), bits 13 and 14 are 0, and its two forms are the same. The testbench sends it once, where it stands in the file, and never again on a resend. It belongs to no picture or slice, the expected NAL beats are those of the case without it, and the case's expected ``ERROR`` has ``replay_order`` set. The generator places a stray record at least eight macroblock headers after the last restart report, outside the window in which drops are normal (Interface, Restarts and replay), and never one that the engine would take.

A ``+test=`` value may name several tests, separated by commas. Each test after the first holds both resets low for 8 ``clk_ctrl`` cycles, reads its case, loads the init table again and restarts the firmware. At the end of each test the testbench compares ``ERROR`` of each stream with ``meta.hex`` and, in the streaming and contention runs, checks that ``IRQ_STATUS.errorN`` was seen set when an error bit is expected.

The testbench acts as the pipeline. After a restart report for n it goes back and resends from n + 1, or from n with mismatch. It acts as firmware too: it loads the init table, and keeps one picture's configuration set committed ahead on each stream, from ``engN_sets.hex``, through the AXI4-Lite registers.

In the tests ``replay_late``, ``review_late`` and ``small_budget_late`` the pipeline answers each report as late as the interface allows. It finishes the macroblock in progress and sends two more macroblock headers before the resend, fewer only when the case runs out of records, and a newer report starts the count again. Firmware polls and commits each picture's set only once the picture before has left, so a report for a picture's last macroblock finds the next picture's first header waiting in the input buffer. Without mismatch the engine keeps that macroblock and the two after it, and drops their resent copies at the fourth to sixth header decisions after the report. These cases have no stray records, so ``replay_order`` must stay clear.

Figures
-------

``FIGURE macroblocks_per_s`` is the count of macroblocks coded by both engines, over the time from the first syntax word to the last NAL beat, at the bench's clock period. ``FIGURE peak_ctx_bins_per_s`` is the largest count of context-coded bins of both engines together in a window of 256 ``clk_core`` cycles, over the window's time. The testbench reads ``BINS0`` and ``BINS1`` at known cycles for it, and takes the windows between those reads.

``+test=workload`` fails when either figure misses its goal (Specification, Throughput). The goals are 983,040 macroblocks/s for the two engines together, which is 491,520 for each, and a peak of 1.7 G context-coded bins/s. Both figures are taken at the bench's clock period of 1.176 ns, so a window with two context-coded bins in every cycle gives 1,700,680,272 bins/s. This is the peak that the workload run reaches, so one bin fewer in its busiest window fails the run.

Tail of a closed slice
----------------------

A closed slice's last byte must leave within 12 cycles of its terminating bin while ``nalN_tready`` is high (Specification, Checkpoint, overflow and restart). The ports do not show the terminating bin, so we observe it inside the engine. A small probe module, ``terminate_probe``, is bound into every instance of ``bac`` and counts the cycles in which the coder takes ``end_of_slice_flag`` = 1 (the terminate-1 command). The sign-off bench must not reach inside the design, so the probe sits in ``tb/tail_probe.sv``, which the bench's file list leaves out, and only our own check ``make check-tail`` builds it in. The stream agent of each engine counts from the clock edge that takes that bin to the edge that takes the beat with ``tlast``, and pairs terminating bins with NAL units in order. Every run of that build does this. A slice is judged only when ``nalN_tready`` was high at every edge in between, and a tail over 12 cycles fails the run. A slice that carries k ``cabac_zero_word``\ s (its NAL unit ends in k groups of 00 00 03) cannot meet 12 cycles, since the words follow its trailing bits and the link carries 8 bytes a cycle. That miss stands in ``signoff/pending``: such a slice fails the run only over 12 + ceil(3k / 8) cycles, and the stream agent counts it apart. At the end each run prints both figures for each engine, for example::

   eng0 tail: worst 11 cycles from terminating bin to last byte over 3 closed slices without cabac_zero_words with nal0_tready high
   eng0 zero-word tail: 1 closed slices with cabac_zero_words, 1 over 12 cycles, worst 35 cycles (65 words), 0 over 12 + ceil(3k / 8)

Without the probe the bench runs as before, in sign-off and in gate-level simulation alike, leaves the tail out, and prints that it does::

   review: the tail probe is not part of this build, so the tail of closed slices is not measured

The probe file also marks its build, and there every run fails unless the probe sits in the ``bac`` instance of both engines. A netlist has no ``bac``, so a gate-level build with the probe fails rather than skipping the tail.

The ``review`` case holds a slice per engine that closes with many outstanding bits in the coder (ITU-T H.264, 9.3.4.2), at the picture end on engine 0 and at a restart on engine 1. Its last macroblock is I_8x8, and the generator picks each level of the last 8x8 block, in coding order, so that the coder's interval stays around the point where the run of outstanding bits began. The model gives 163 and 150 outstanding bits at the two terminating bins. The flush resolves them all at once, so some 19 to 21 bytes more than usual follow the terminating bin.

The figures below come from the testbench built with Verilator 5.046 on the RTL of commit 82e4738 (the frozen RTL of route-1), one run at a time with seed 1. The ``review`` row without the new slices uses the case as committed at that commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Slices judged (eng0, eng1)
     - Worst tail, cycles (eng0, eng1)
   * - ``+test=workload``
     - 4, 4
     - 11, 10
   * - ``+test=small_budget``, ``+test=registers``
     - 7, 7
     - 11, 11
   * - ``+test=review``, case at commit 82e4738
     - 8, 9
     - 11, 10
   * - ``+test=review``, with the outstanding-bit slices
     - 9, 11
     - **22, 22** (fails)
   * - ``+test=exact_budget``
     - 2, 1
     - 11, 10
   * - ``+test=largest``
     - 3, 3
     - 11, 11
   * - ``+test=contention``
     - 3, 3
     - 10, 10
   * - ``+test=reset_core``, ``+test=reset_ctrl``, ``+test=reset_both``
     - 4, 4
     - 10, 10
   * - ``+test=replay``, ``+test=backpressure``
     - 0, 0
     - none, because random ``nalN_tready`` is low in every tail

The frozen RTL therefore misses the rule for both slices with outstanding bits, and ``+test=review`` fails on them. Every other slice with ``nalN_tready`` high leaves within 11 cycles. No case yet closes a slice with between 40 and about 150 outstanding bits.

``make check-tail`` was run on the RTL before and after the release command of commit 71c53ab, with the ``review`` case regenerated with the outstanding-bit slices and given by ``+cases=``. Every other run gave the figures of the table above on both.

.. list-table::
   :header-rows: 1

   * - RTL
     - Slices judged
     - ``+test=review`` worst tail, cycles (eng0, eng1)
     - Result
   * - commit 82e4738
     - 95
     - 22, 22
     - FAIL, ``+test=review`` alone
   * - commit 71c53ab
     - 95
     - 11, 10
     - PASS, worst 11 cycles over all runs

Runs
----

The testbench has twelve runs, which together take a few seconds of simulation. Each compares every NAL beat and restart report with its case, holds every NAL unit to its picture's budget, checks the handshakes, including that no port takes a transfer while the logic behind it is in reset, and, when built with the tail probe, measures the tail of every closed slice.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it adds
   * - ``+test=workload``
     - workload
     - 1,400-bin macroblocks on both engines with restarts at their natural rate, and both figures, each held to its goal
   * - ``+test=small_budget``
     - small_budget
     - Budgets at 704 bytes, every macroblock kind, frequent restarts, the two streams swapped between the engines
   * - ``+test=review``
     - review
     - The design review's cases in directed form, among them slices closed with 150 or more outstanding bits in the coder
   * - ``+test=exact_budget,zero_words``
     - exact_budget, zero_words
     - A NAL unit whose projection equals its budget with the known bytes ending 00 00. Then, after both resets, dense P pictures whose slices need ``cabac_zero_word``\ s, one of them closed early by the projection of its zero words
   * - ``+test=replay,stray,repeat,replay_late,review_late,small_budget_late``
     - replay, stray, repeat, replay, review, small_budget
     - Intra restarts with mismatch, at a picture's last macroblock too, followed by three P pictures with 8x8 transforms and large levels, one at each ``cabac_init_idc`` (slice QPs of 18, 30 and 42). Then, after both resets, macroblocks sent ahead of their turn, sent again, or sent with a raised tag, away from any restart report, which the engine must drop while it sets ``replay_order`` and ``IRQ_STATUS.errorN``. Then the replay, review and small_budget cases again with every restart report answered as late as the interface allows, among them the review case's restarts at a picture's last macroblock without mismatch, with ``replay_order`` clear
   * - ``+test=largest``
     - largest
     - 109-word and 101-word macroblocks
   * - ``+test=backpressure``
     - small_budget
     - Random ``nalN_tready``, with stalls of 16 to 160 cycles, during restarts too
   * - ``+test=contention``
     - contention
     - Both engines wanting the init table at once, behind a slice header that needs an emulation prevention byte in front of its ``slice_qp_delta`` bits, with a 17-bit part B and reference indices up to 2
   * - ``+test=registers``
     - small_budget
     - The register map, write-one-to-clear bits, clamped budgets, rejected commits, concurrent requests
   * - ``+test=reset_core``, ``+test=reset_ctrl``, ``+test=reset_both``
     - reset
     - Each reset at its minimum length, alone and together, in mid-traffic, in each cycle of a transfer between the clocks, and an access in the first cycle after it ends

Mutants and coverage
--------------------

The sign-off command's ``mutants`` check draws 30 mutants over all modules and 20 more in control logic, and its ``coverage`` check counts the lines and branches that all runs reach. The bench already has the twelve runs that the command allows, so the directed content for both checks sits in the ``contention`` case. Its first picture is an IDR picture on PPS 1 with ``idr_pic_id`` = 65535 and ``slice_qp_delta`` = -12, and its first slice header begins 65 88 40 00 01 00 00 01. The ``slice_qp_delta`` chunk completes the last of these bytes, which needs an emulation prevention byte in front of it. Part B codes ``disable_deblocking_filter_idc`` = 2 with both offsets at -6, which takes 17 bits, and the last P picture codes reference indices of 2 (``num_ref_idx_l0_active_minus1`` = 2). The decoder check passes on the case.

The figures below come from ``signoff run signoff/cabac_top.toml --only bench,mutants,coverage -j 3`` on the RTL of commit 71c53ab, with every case as this generator writes it. The route-1 column is the sign-off run of record. The column Goals judged repeats the command, with the ``lock`` and ``design`` checks added, on the same RTL once ``+test=workload`` judged the throughput goals and the 8x8-transform pictures had joined the ``replay`` case. The last column is run fn-30 (``--only lock,design,bench,mutants,coverage -j 12``) on the RTL of 6d505bf, which mends the replay filter and adds the zero words, with the stray, repeat and zero_words tests.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - This run
     - Goals judged
     - fn-30
   * - Mutants caught, all modules
     - 26 of 30
     - 27 of 30
     - 27 of 30
     - 29 of 30 (3 of them hang)
   * - Mutants caught, control logic
     - 17 of 20, 3 more proved equivalent
     - 17 of 20, 3 more proved equivalent
     - 18 of 20, 3 more proved equivalent
     - 18 of 20 (4 of them hang), 3 more proved equivalent
   * - Branches not reached
     - 7
     - 2
     - 2
     - 5

Both later runs on 71c53ab reach 2,493 of 2,493 lines (100%) and 1,117 of 1,119 branches (99.82%). fn-30 reaches 2,584 of 2,586 lines and 1,172 of 1,177 branches: it misses the packer's guard for a unit of 2,048 bytes or more (two lines and a branch) and the clamps of the zero-word limit, which no legal slice reaches, and the two branches of ``packer_emulation`` that the earlier runs missed. Its three survivors are the ``walk_end``, ``close_pending`` and ``type_increment`` rows below.

``+test=contention`` now catches the mutant that raises ``step_first`` of ``packer_header`` for the ``slice_qp_delta`` chunk as well (``step[2]`` stuck at 0 in the compare with ``STEP_NAL``). The emulation stage then takes the byte after 00 00 for the first byte of a NAL unit, and it goes out without its emulation prevention byte.

``+test=workload`` catches the mutant that holds ``intake_plan[26]`` of engine 1's ``packer_bits`` at 0, since the run fails below the throughput goals. A put event whose bits fit one chunk then leaves in two, so the packer is slower but its bytes are the same. The figures fall from 1,482,195 to 1,347,974 macroblocks/s and from 1,700,680,272 to 1,684,072,066 context-coded bins/s, and the second misses its goal.

The mutants that survived a run of the command are given in the table. We applied each by hand to a copy of the RTL to find out why.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - ``mb_syntax``, ``walk_end``: bit 2 of ``KIND_I8X8`` inverted
     - An I_8x8 macroblock walks 16 blocks instead of 4, and P_8x16 does not walk at all. The extra flags land in entries 4 to 15, which an I_8x8 macroblock never reads, and ``go`` clears the walk and the flag count before the next macroblock codes a mode. No output can change.
   * - ``packer_emulation``, ``saved_word``: ``restore`` stuck at 0
     - ``saved_word`` would also follow a checkpoint in a restore cycle. ``slice_ctrl`` raises ``pack_checkpoint`` (in ``S_VERDICT`` and ``S_RELEASED``) and ``pack_restore`` (in ``S_RESTORE``) in different states, so they never meet. No output can change.
   * - ``packer``, ``close_match``: bit 2 of ``word_after`` inverted
     - It matters only in the cycle of a close whose last step completes the write word and ends inside the next one (``close_carry`` high, ``close_aligned`` low), while the reader is exactly three words behind the write word and ``word_index`` + 1 has bit 2 set. The close step carries at most one byte of its own, because the flush has left the event register when ``pack_close`` arrives (see the ``close_pending`` row). It ends inside the next word only when an emulation prevention byte in lane 7 goes in front of a last byte of 02. That needs 22 zero bits in front of the stop bit, so the coder's low plus its range, less 2, must be 512 or 513 at the terminating bin, after 14 or more outstanding bits. A probe in a copy of the RTL sorted the 132 closes of the twelve runs: 114 end inside the write word, 17 complete it exactly and 1 adds no byte at a word boundary. A trial bench that held ``nal0_tready`` low across closes, so that the reader stood at the right distance, did not catch the mutant, because no close of the cases ends inside the next word. The outstanding-bit slices that the generator shapes resolve to a zero followed by ones, and varying the last three levels of one such slice (1,000 variants, in a scratch script) never gave a slice that ends in 00 00 02.
   * - ``packer_bits``, ``close_pending``: ``close_now && !do_close`` stuck at 0
     - A close that cannot be taken at once would be lost. Since commit 71c53ab the coder sends the outstanding run before the terminating bin, so the flush is one short chunk, and it has left the event register when ``pack_close`` arrives, because ``S_CLOSE`` waits for an idle coder. The close is then always taken in its first cycle. On the RTL of commit 82e4738 the ``review`` slices with 150 or more outstanding bits caught this mutant (the run did not finish), and on the current RTL they do not.
   * - ``mb_neighbour``, ``type_increment``: ``lookup_pending`` inverted
     - The register loads in every cycle except the one where ``lookup_pending`` is high, the cycle after the lookup and the only one in which it should load. In the ``go`` cycle it still shows the value formed in the lookup cycle, from the previous macroblock's availability and an old top-row word. From the cycle after ``go`` on it shows the value formed in the ``go`` cycle, from the same availability, left record and top-row read data as the correct load, because these change only at a lookup or a commit. ``slice_ctrl`` raises ``mb_commit`` in ``S_VERDICT``, after the macroblock's last packet, and the next ``mb_start`` after that. ``mb_syntax`` reads ``type_increment`` only for the first ``mb_type`` bin of an I slice (contexts 3 to 5), which it shows in the cycle after ``go`` at the earliest, and an abort sends it back to idle. A probe in a copy of the RTL with the mutant applied by hand found the mutated and the correct value apart in 25,155 cycles over the twelve runs (459 of them ``go`` cycles), and never while one of the 652 such bins was shown. A second copy that also holds the register in the ``go`` cycle, so that the bin reads the lookup cycle's value, fails eleven of the twelve runs. In ``workload`` each engine read one wrong bin, in a macroblock that then overflowed and was coded again. No output can change.

Two branches stay uncovered, both in ``packer_emulation``: the first arm of ``insert0 ? byte0 : ...`` for the second output byte, and ``insert1`` with a zero second byte. A probe in a copy of the RTL saw 15 steps with an emulation prevention byte over the eight cases, and every one of them carried a single byte, so we expect a two-byte step with an insertion to reach both arms. Such a step needs a chunk of 9 bits or more, that is a slice-header chunk or a long run of outstanding bits that resolves to a one followed by zeros. No legal slice header that the model writes gives one (we searched ``idr_pic_id``, ``slice_qp_delta``, ``pic_parameter_set_id``, ``slice_type``, ``first_mb_in_slice`` up to 11 and the part B values), and no case yet resolves a long run that way. Two emulation prevention bytes in one step cannot happen, because an insertion in front of the first byte leaves a zero count of at most 1.
