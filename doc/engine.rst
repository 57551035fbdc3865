Engine
======

Each engine codes one stream. Its units pass macroblocks, bins and bits along one pipeline, and ``slice_ctrl`` sequences them around each macroblock boundary. The tables below give the signals between the units, so that each unit can be built and tested on its own. Widths are in bits.

Units and macros
----------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Job
     - Macros
   * - ``u_syn_in``
     - ``syn_in``
     - Takes syntax words into two 128-word history slots, checks word counts, drops macroblocks after a restart
     - ``u_history`` (``sram_256x64``)
   * - ``u_binarizer``
     - ``binarizer``
     - Binarization and context selection, motion vector and intra mode prediction, QP prediction, neighbour state, ``COEF_BLOCKS`` staged coefficient blocks
     - ``u_top_row0``, ``u_top_row1`` (``sram_128x64``)
   * - ``u_ctx_store``
     - ``ctx_store``
     - Two banks of 59 words of eight 7-bit states, live and dirty bits, word forward, checkpoint, restore, reinitialization
     - ``u_bank0``, ``u_bank1`` (``regfile_64x64``)
   * - ``u_bac``
     - ``bac``
     - Binary arithmetic coder
     - 
   * - ``u_size_proj``
     - ``size_proj``
     - Projected size of the slice if it ended now
     - 
   * - ``u_packer``
     - ``packer``
     - Header splice, bit packing, emulation prevention, open-slice buffer, AXI4-Stream output
     - ``u_open_slice`` (``sram_256x64``)
   * - ``u_slice_ctrl``
     - ``slice_ctrl``
     - Macroblock sequencing, checkpoint, overflow, restore and restart, configuration set switch
     - 

The shared units in ``cabac_top`` are ``u_ctx_init`` (``ctx_init``, the init table ``u_table``, a ``sram_256x128``) and ``u_regs`` (``regs``).

Context store numbering
-----------------------

The store keeps the 472 context states of ctxIdx 0 to 459 and 1012 to 1023. Store index i is ctxIdx for ctxIdx up to 459, and ctxIdx - 552 for 1012 to 1023. Word w = i / 8 holds states 8w to 8w+7, slot i mod 8 in bits 7(i mod 8)+6:7(i mod 8). A state is ``{valMPS, pStateIdx}``, with ``valMPS`` in bit 6. Words 0 to 58 are used. The init table holds, for init set t (0 for I slices, 1 + ``cabac_init_idc`` for P slices) and word w, the eight (m, n) pairs of that word at table address 64t + w, in the lanes that ``INIT_DATA`` describes.

Bins
----

The binarizer hands the coder one packet a cycle on a valid and ready handshake. The coder reads the context word of a packet in the cycle in which it accepts it, and codes it in the next cycle, so the word of bin n+1 is read while bin n codes.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``bin_valid``, ``bin_ready``
     - 1
     - Handshake
   * - ``bin_kind``
     - 2
     - 0 one context-coded bin, 1 one to four bypass bins, 2 a context-coded bin and then one bypass bin, 3 a terminating bin
   * - ``bin_ctx``
     - 9
     - Store index of the context-coded bin
   * - ``bin_value``
     - 1
     - Value of the context-coded or terminating bin
   * - ``bin_bypass_count``
     - 3
     - Bypass bins, 1 to 4 (kind 1), 1 (kind 2)
   * - ``bin_bypass``
     - 4
     - Bypass bins, the first in bit 3
   * - ``bin_last``
     - 1
     - Last packet of the macroblock

Bits
----

The coder hands resolved bits to the packer and the size projector as events, one a cycle at most, on ``put_valid`` and ``put_ready``. An event stands for one ``PutBit`` of ITU-T H.264, 9.3.4.2, with the bits that follow it in the same cycle.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``put_lead``
     - 1
     - Bit of the ``PutBit``
   * - ``put_lead_skip``
     - 1
     - First ``PutBit`` of the slice, whose bit is not written (``firstBitFlag``), or the first ``PutBit`` of a flush after a release, whose bit has already gone out
   * - ``put_run``
     - 16
     - Outstanding bits released by the ``PutBit``, each the inverse of ``put_lead``
   * - ``put_tail_count``
     - 4
     - Further bits of the same cycle, 0 to 8
   * - ``put_tail``
     - 8
     - Those bits, the first in bit ``put_tail_count`` - 1

The coder also gives ``outstanding`` (16), the count of outstanding bits not yet released, and ``coder_idle``, high when no bin is in flight and every event has been taken.

The release command clears the outstanding run before ``end_of_slice_flag`` is coded as 1, so that the tail of the slice does not grow with it. With only the terminating bin and the flush left, the flush's first ``PutBit`` is 1 when codILow + codIRange - 2 is 512 or more and 0 otherwise (ITU-T H.264, 9.3.4.5), because nothing is added to codILow after the terminating bin. The coder sends that bit with the whole run as one event (``put_tail_count`` 0), clears ``outstanding`` and sets its first-bit flag again, so the flush's first ``PutBit`` goes out with ``put_lead_skip`` high. For example, from codILow = 128 and codIRange = 384 with 1,000 outstanding bits, the release sends a 0 and 1,000 ones, and the flush then writes the remaining nine bits, the stop bit included.

Size projection
---------------

The projection P is an upper bound on the size in bytes of the NAL unit if the slice ended now, with ``end_of_slice_flag`` coded as 1 and the coder flushed. It is formed from the coded bit sequence alone, never from pipeline occupancy, so one stream of syntax elements always gives the same slices.

With K the bits so far (header bytes times 8 plus every written bit) and O the outstanding bits:

* D = ceil((K + O + 10) / 8) bytes, where 10 covers the flush of ITU-T H.264, 9.3.4.5, including the stop bit.
* E is the count of emulation prevention bytes that the first floor(K / 8) bytes bring, and Z (0, 1 or 2) the zero bytes at their end that the emulation rule is still counting.
* U = D - floor(K / 8) is the count of bytes not yet known, and those can bring at most floor((U + Z - 1) / 2) more emulation prevention bytes.
* P = D + E + floor((U + Z - 1) / 2).

The slice must also carry enough ``cabac_zero_word``\ s for ITU-T H.264, 7.4.2.10, which bounds a picture's bins by (32 / 3) times its VCL NAL bytes plus 96 bins a macroblock. We meet the bound slice by slice, which is enough because the slices' macroblocks add up to the picture's. With B the bins of every kind in the bin packets of the slice's macroblocks and M its macroblocks, the slice codes B + M bins, one ``end_of_slice_flag`` a macroblock. When the closed slice's NAL unit is S bytes after its trailing bits (the NAL header byte and the emulation prevention bytes included), the packer appends k = max(0, ceil((3B - 285M - 32S) / 96)) zero words, each of which leaves as 00 00 03. S + 3k is then never more than floor((3B - 285M + 95) / 32), so the projection becomes

* P' = max(P, floor((3B - 285M + 95) / 32)),

with B and M counted with macroblock n. The size projector keeps W = 3B - 285M as one signed count in the checkpoint beside K, and hands the packer ceil(W / 32) for the close. For example, a slice of six macroblocks with B = 7,566 and S = 545 needs k = ceil(3,548 / 96) = 37 zero words, 111 bytes.

Macroblock n overflows when P' after its last bin exceeds the budget. Because D + E never falls, the engine can stop n as soon as D + E exceeds the budget, and the verdict is the same. The verdict is formed only when the coder and the packer have taken every bit of n, and the checkpoint before n's ``end_of_slice_flag`` is taken only after it.

Macroblock sequence
-------------------

``slice_ctrl`` runs one macroblock at a time:

#. At a picture start it switches to the next configuration set (taking a copy), starts a packet with the header, and has the contexts reinitialized at the slice QP.
#. It starts macroblock n with the availability of its neighbours A, B, C and D in the open slice.
#. When the last packet of n has been coded and the packer has taken its bits, it reads the verdict.
#. If n fits, it takes the checkpoint (coder, size projector, packer pointers and emulation state, context dirty bits cleared, bytes so far released) and codes ``end_of_slice_flag`` as 0. At a picture end it codes the flag as 1 instead, after the same release and wait as below, followed by the flush and the close of the packet.
#. If n overflows and is not the first macroblock of its slice, it restores the checkpoint, has the coder release its outstanding run, checkpoints the packer alone once the coder is idle and the packer drained (which releases every word), waits until the packer's queue lets the tail leave within 12 cycles, codes ``end_of_slice_flag`` as 1, flushes, closes the packet, reports the restart, starts a packet with the new header, has the contexts reinitialized at n's QP, and codes n again from history (or waits for it to be resent).

Commands between the units:

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
   * - ``syn_in`` to ``slice_ctrl`` and ``binarizer``
     - ``mb_ready``, ``mb_slot``, ``mb_header`` (64), ``mb_coded_blocks`` (27), ``next_set_needed`` (a picture-start header waits for a set)
   * - ``slice_ctrl`` to ``syn_in``
     - ``mb_release``, ``drop_after``, ``drop_all``, ``replay_tag`` (13), ``replay_strict``, ``set_ready``
   * - ``slice_ctrl`` to ``binarizer``
     - ``mb_start``, ``mb_slot``, ``mb_avail`` (4: A, B, C, D), ``slice_first`` (n starts a slice), ``slice_qp`` (6), ``mb_commit`` (keep n's neighbour state), ``mb_abort``
   * - ``binarizer`` to ``slice_ctrl``
     - ``mb_done`` (last packet accepted by the coder)
   * - ``binarizer`` to ``syn_in``
     - ``hist_read``, ``hist_addr`` (8), answered by ``hist_data`` (64) one cycle later
   * - ``slice_ctrl`` to ``bac``
     - ``coder_cmd_valid``, ``coder_cmd`` (3: start, terminate 0, terminate 1 and flush, checkpoint, restore, release), ``coder_cmd_ready``
   * - ``slice_ctrl`` to ``ctx_store``
     - ``ctx_checkpoint``, ``ctx_restore``, ``ctx_reinit``, ``ctx_reinit_qp`` (6), ``ctx_reinit_set`` (2), answered by ``ctx_reinit_done``
   * - ``slice_ctrl`` to ``size_proj``
     - ``proj_start`` (with the header length), ``proj_checkpoint``, ``proj_restore``, ``budget`` (11), ``mb_start``; answered by ``proj_early_over``, ``proj_over``, ``proj_bytes`` (12)
   * - ``binarizer`` and ``bac`` to ``size_proj``
     - ``bin_valid``, ``bin_ready``, ``bin_kind``, ``bin_bypass_count``, which count B
   * - ``size_proj`` to ``packer``
     - ``proj_zero_limit`` (12), ceil(W / 32) at 0 or more, which the packer takes at ``pack_close``
   * - ``slice_ctrl`` to ``packer``
     - ``pack_start`` (with ``first_mb``, slice QP and the set), ``pack_checkpoint``, ``pack_restore``, ``pack_close``; answered by ``pack_drained``, ``pack_tail_ok``, ``pack_header_bits`` (8), ``pack_epb_count`` (11), ``pack_zero_run`` (2)
   * - ``ctx_store`` to ``ctx_init``
     - ``reinit_req``, ``reinit_qp``, ``reinit_set``; answered by ``init_write``, ``init_word`` (6), ``init_states`` (56), ``reinit_done``

``mb_coded_blocks`` marks the blocks of the oldest macroblock that hold a level other than 0, so that every ``coded_block_flag`` is known when the macroblock starts: bits 15:0 the luma 4x4 blocks in luma4x4BlkIdx order (the AC blocks of I_16x16, and for an 8x8 block its bit in all four of its positions), bit 16 the luma DC block of I_16x16, bits 18:17 the Cb and Cr DC blocks, bits 22:19 the Cb AC blocks and bits 26:23 the Cr AC blocks. A block that is not sent has its bit at 0.

``reinit_req`` is held, with ``reinit_qp`` and ``reinit_set``, until ``reinit_done``, which is high for one cycle after the last of the 59 ``init_write`` cycles. The ``init_word`` and ``init_states`` buses are shared by both engines, and each engine has its own ``init_write``.

``COEF_BLOCKS`` (1 to 3, planned 2) is the number of coefficient blocks that the binarizer holds in flops ahead of the coder, loaded from history while the block before them is coded.
