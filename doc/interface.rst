Interface
=========

Rayong-CABAC (``cabac_top``) has two engines, each with its own syntax link, restart report and NAL link, and one AXI4-Lite slave shared by both. Everything at the ports and in the registers that a testbench needs is given here. Where two requests can meet on one address or resource, the outcome is stated in `Concurrent requests`_.

Clocks and resets
-----------------

``clk_core`` runs at 850 MHz (1.176 ns) and ``clk_ctrl`` at 425 MHz (2.352 ns). ``clk_ctrl`` is ``clk_core`` divided by two outside the block, and both rising edges are aligned at our pins, so every path between the two domains is timed as synchronous. In shift mode both clock ports carry the tester's 100 MHz clock.

Both resets are active low and synchronous to their own clock. Each is registered on entry and spread through a pipelined tree, so the logic behind it enters reset a few cycles after the port falls and leaves it a few cycles after the port rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Port behaviour while the logic is in reset
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - ``synN_ready``, ``synN_restart_valid``, ``nalN_tvalid`` low. A NAL packet in flight is cut without ``nalN_tlast`` and its receiver must drop it. AXI4-Lite keeps working: ``STATUS`` reads ``core_reset`` and the committed bits, and 0 in its other fields, and a write of ``INIT_WRITE`` gets its response only after the core has left reset and the table word is written.
   * - ``rst_ctrl_n``
     - 4 ``clk_ctrl`` cycles
     - ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid``, ``axil_rvalid`` and ``irq`` low. A transaction in flight is lost, so the AXI4-Lite master must be reset with us. The engines keep coding with the configuration sets they hold.

A reset of ``clk_ctrl`` alone clears every register and every configuration set that is committed but not yet taken. An engine holds its own copy of the set it uses, so the engines finish their pictures undisturbed, and an engine that reaches the next picture start waits with ``synN_ready`` low until firmware commits a new set. A reset of ``clk_core`` alone clears both engines, drops the macroblocks held in history and frees the sets in use. After it, each engine expects configuration set 0 first. Firmware should drop the stream to the next picture start and refill it. No port accepts a transfer while the logic behind it is in reset. The AXI4-Lite readies rise in the first ``clk_ctrl`` cycle after the internal reset ends, and ``synN_ready`` one ``clk_core`` cycle later.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - 
     - Core clock and its reset
   * - ``clk_ctrl``, ``rst_ctrl_n``
     - in
     - 1
     - 
     - Control clock and its reset
   * - ``synN_valid``, ``synN_ready``
     - in, out
     - 1
     - core
     - Syntax link handshake of engine N (N = 0, 1). A word moves when both are high.
   * - ``synN_data``
     - in
     - 64
     - core
     - Syntax word (`Syntax words`_)
   * - ``synN_restart_valid``
     - out
     - 1
     - core
     - High for one cycle when engine N starts a slice because of an overflow
   * - ``synN_restart_mb``
     - out
     - 13
     - core
     - Address of the first macroblock of that slice. Holds until the next report.
   * - ``synN_restart_mismatch``
     - out
     - 1
     - core
     - Set with the report when the first macroblock must be resent with new intra prediction. Holds until the next report.
   * - ``nalN_tvalid``, ``nalN_tready``
     - out, in
     - 1
     - core
     - AXI4-Stream handshake of engine N's NAL units
   * - ``nalN_tdata``
     - out
     - 64
     - core
     - Eight bytes, the first in bits 7:0
   * - ``nalN_tkeep``
     - out
     - 8
     - core
     - Byte enables, all ones but in the last beat, where the low bytes are valid
   * - ``nalN_tlast``
     - out
     - 1
     - core
     - Last beat of a NAL unit
   * - ``axil_aw*``, ``axil_w*``, ``axil_b*``, ``axil_ar*``, ``axil_r*``
     - 
     - 
     - ctrl
     - AXI4-Lite slave, 12-bit addresses (``axil_awaddr``, ``axil_araddr``), 32-bit data, ``axil_wstrb`` (4), ``axil_bresp`` and ``axil_rresp`` (2, always OKAY)
   * - ``irq``
     - out
     - 1
     - ctrl
     - Level interrupt, ``IRQ_STATUS`` and ``IRQ_ENABLE`` ANDed and ORed
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - both
     - Scan shift enable and test mode (holds every clock gate open). Low in functional mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - both
     - Scan chains. No chain mixes the two clocks or exceeds 600 flops.

Syntax link
-----------

The pipeline sends each macroblock as a header word followed by the words its header calls for, in decoding order. ``synN_valid`` must stay high, with the word unchanged, until the word is taken. The engine drops ``synN_ready`` while both history slots are full, while it is in reset, and in each cycle in which the binarizer reads history, up to 78 cycles in a row at ``COEF_BLOCKS`` = 2 (26 at 1, 86 at 3) while the link offers a word every cycle. Its ready is registered, so a picture-start header that finds no configuration set committed for its picture is taken into the two-word input buffer, with at most one word after it, and ``synN_ready`` then stays low until firmware commits the set.

Syntax words
~~~~~~~~~~~~

The header word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 12:0
     - ``mb_addr``
     - Macroblock address in the picture (raster order)
   * - 25:13
     - ``tag``
     - First macroblock of the slice that the pipeline predicted for (`Restarts and replay`_)
   * - 32:26
     - ``width_mbs``
     - Picture width in macroblocks, 1 to 120
   * - 39:33
     - ``word_count``
     - Words of this macroblock, header included (at most 109)
   * - 45:40
     - ``qp``
     - QP\ :sub:`Y` of the macroblock, 0 to 51
   * - 46
     - ``picture_start``
     - First macroblock of a picture
   * - 47
     - ``picture_end``
     - Last macroblock of a picture
   * - 48
     - ``p_picture``
     - 1 for a P picture, 0 for an I picture
   * - 51:49
     - ``kind``
     - 0 P_Skip, 1 P_L0_16x16, 2 P_L0_L0_16x8, 3 P_L0_L0_8x16, 4 P_8x8 (every sub-macroblock P_L0_8x8), 5 I_16x16, 6 I_NxN with 4x4 transform, 7 I_NxN with 8x8 transform
   * - 55:52
     - ``cbp_luma``
     - Coded block pattern, luma (for I_16x16 only 0 or 15)
   * - 57:56
     - ``cbp_chroma``
     - Coded block pattern, chroma, 0 to 2
   * - 58
     - ``transform_8x8``
     - 8x8 transform of an inter macroblock with ``cbp_luma`` not 0
   * - 60:59
     - ``i16_mode``
     - Intra 16x16 prediction mode
   * - 62:61
     - ``chroma_mode``
     - ``intra_chroma_pred_mode`` of an intra macroblock
   * - 63
     - 
     - 0

``qp`` is the QP that the pipeline quantized with. A macroblock that carries no ``mb_qp_delta`` (P_Skip, or ``cbp_luma`` and ``cbp_chroma`` both 0 outside I_16x16) must have the QP of the macroblock before it in decoding order, or ``PARAMS.slice_qp`` for a picture's first macroblock. The engine takes its QP from its own prediction then, and reads ``qp`` only when that macroblock starts a slice. Fields that do not apply to the kind (``transform_8x8`` without luma residual or on P_Skip, ``i16_mode`` and ``chroma_mode`` of other kinds), the bits that no word lists, and the vector of a neighbour with ``ref_idx`` 0xFF are ignored.

The words that follow the header, in this order:

#. I_NxN only: the mode word, with ``Intra4x4PredMode`` of 4x4 block b (luma4x4BlkIdx order) in bits 4b+3:4b (kind 6), or ``Intra8x8PredMode`` of 8x8 block b in bits 4b+3:4b (kind 7). Then the neighbour mode word: bits 4r+3:4r give the mode of the 4x4 block to the left of row r (x = -1, y = 4r), and bits 4c+19:4c+16 the mode of the block above column c (x = 4c, y = -1). A neighbour that is not in an I_NxN macroblock is given as 2.
#. Inter kinds (0 to 4): one partition word per partition (1 for kinds 0 and 1, 2 for kinds 2 and 3 with the top or left partition first, 4 for kind 4 in 8x8 block order). Bits 15:0 hold ``mvx`` and 31:16 ``mvy``, signed in quarter samples, and 35:32 ``ref_idx``. Then six neighbour words: A0 (x = -1, y = 0), A1 (x = -1, y = 8), B0 (x = 0, y = -1), B1 (x = 8, y = -1), C (x = 16, y = -1) and D (x = -1, y = -1), each with the vector in bits 31:0 as above and ``ref_idx`` in bits 39:32, or 0xFF for an intra neighbour. A neighbour outside the picture is given as 0. The pipeline predicts with partitions of 8x8 and larger only, so these six positions hold every vector that prediction needs.
#. Residual, when ``kind`` is 5 or a coded block pattern is not 0. Each block is sent as its levels in scan order (frame zig-zag), four signed 16-bit levels a word, level 4w+k of the block in bits 16k+15:16k of its word w, padded with zeros. For I_16x16, the luma DC block (16 levels, 4 words) and then, if ``cbp_luma`` is 15, the 16 luma AC blocks (15 levels, 4 words each). Otherwise, for each 8x8 quadrant with its ``cbp_luma`` bit set, one 8x8 block (64 levels, 16 words) with the 8x8 transform, else its four 4x4 blocks (16 levels, 4 words each) in luma4x4BlkIdx order. Then, if ``cbp_chroma`` is at least 1, the Cb DC word and the Cr DC word (4 levels each), and, if it is 2, the four Cb AC blocks and the four Cr AC blocks (15 levels, 4 words each).

An 8x8-transformed quadrant with its ``cbp_luma`` bit set must hold a level that is not 0, because 4:2:0 streams carry no ``coded_block_flag`` for 8x8 blocks. The engine forms ``coded_block_flag`` from the levels, ``mb_qp_delta`` from ``qp`` and its own QP prediction, the motion vector differences from the vectors and the neighbours that its own slice map makes available, the intra mode flags from the modes and the neighbour mode word, and ``mb_skip_flag``. A P_Skip macroblock whose vector differs from the skip prediction in the engine's slice is coded as P_L0_16x16 with ``ref_idx`` 0 and no residual. The largest macroblock has 109 words (P_8x8 with every block coded), and every macroblock fits one 128-word history slot.

Each macroblock must code to at most 3,200 bits, which is the limit that H.264 level 4.1 and above sets for 4:2:0 8-bit video (ITU-T H.264, Annex A, A.3.1), so that one macroblock always fits the smallest accepted budget. A slice whose only macroblock still exceeds its budget is sent whole and sets the ``oversize`` error bit. A header whose ``word_count`` differs from what its fields call for sets the ``word_count`` error bit, and the stream is undefined until the next picture start.

Restarts and replay
~~~~~~~~~~~~~~~~~~~

When macroblock n would take the open slice past its budget, the engine closes the slice after macroblock n-1 and starts a new one at n. It reports that with ``synN_restart_valid``, ``synN_restart_mb`` = n, and ``synN_restart_mismatch`` when n is intra and any of A, B, C and D, whatever the intra kind, that the pipeline's ``tag`` made available is unavailable in the new slice (its sample prediction is no longer valid).

From the report on, the engine takes only the macroblock that comes next in decoding order: n+1 with ``tag`` = n, or n itself with ``tag`` = n when mismatch is set. The macroblocks that it had taken after n are dropped, and so is every macroblock that arrives with another address or tag, whole, by its word count. The pipeline must resend in order from n+1 (or from n with mismatch), across a picture boundary if the picture ended, with ``tag`` = n and with prediction formed for the new slice. The first macroblock of a picture always carries its own address as its tag. A restart can come while an earlier report is still being answered, so the pipeline must follow the latest report. The pipeline finishes a macroblock that it has started to send before it resends, because the link is framed only by word counts, and it takes a report before it sends a third macroblock header after the report, so at most two headers follow a report before the resend. A picture has at least six macroblocks, so that a late copy of one picture's first macroblock can never pass for the next picture's. A picture-start header that waits in the input buffer for its configuration set when a report comes is decided again against the report: it is kept when it is the macroblock that comes next, and its resent copy is then dropped. A report is being answered while the engine decides the first six macroblock headers after it: the macroblock in progress, the two headers that may follow the report, and the resent copies of those three. A drop among those six is normal, and any other drop sets the ``replay_order`` error bit.

NAL link
--------

Each NAL unit leaves as one AXI4-Stream packet, without a start code, in its own beats: the NAL header byte comes first, in ``nalN_tdata[7:0]``. The slice header is the firmware's template with two fields filled in:

#. the NAL header byte (``PARAMS.nal_header``),
#. ``first_mb_in_slice`` as ue(v),
#. ``TEMPLATE_A`` (``TEMPLATE_LEN.a_bits`` bits: the fields from ``slice_type`` to ``cabac_init_idc``),
#. ``slice_qp_delta`` as se(v), the slice QP less ``PARAMS.pic_init_qp``,
#. ``TEMPLATE_B`` (``TEMPLATE_LEN.b_bits`` bits: the deblocking fields),
#. ``cabac_alignment_one_bit`` up to the byte boundary.

The slice QP is ``PARAMS.slice_qp`` for a picture's first slice and the QP of the first macroblock for a slice that a restart starts. Emulation prevention applies to every byte after the NAL header byte. A slice ends with the ``cabac_zero_word``\ s that ITU-T H.264, 7.4.2.10, calls for, each sent as 00 00 03 (Engine, Size projection). A closed slice's last byte leaves within 12 ``clk_core`` cycles of its terminating bin when ``nalN_tready`` is held high, or within 12 + ceil(3k / 8) cycles when the slice carries k zero words. Every NAL unit, its zero words included, is at most its budget in bytes.

Registers
---------

All registers are 32 bits wide on ``clk_ctrl``. Reads of unmapped addresses return 0. Bits outside the listed fields read 0 and ignore writes, and ``INIT_WRITE`` reads 0. Every response is OKAY. Write strobes are honoured: a write changes only the enabled bytes, ``BUDGET``'s limits apply to the merged value, a W1C clears and a ``COMMIT`` commits only through enabled bytes, and an ``INIT_WRITE`` acts whatever its strobes. ``STATUS``, ``COUNT`` and ``BINS`` are kept by the engines, so a core reset clears them, and a ``clk_ctrl`` reset does not.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x52434142
   * - 0x008
     - ``IRQ_STATUS``
     - W1C
     - 0 ``set_free0``, 1 ``set_free1`` (a set of stream 0 or 1 became free), 2 ``error0``, 3 ``error1`` (an error event of the stream, also when its ERROR bit is already set)
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - Same bits as ``IRQ_STATUS``
   * - 0x020 + 0x10 s
     - ``STATUS``\ s
     - RO
     - 0 ``has_set``, 1 ``active_set``, 3:2 ``committed``, 4 ``waiting`` (a picture-start header waits for its set, also while the picture before is still being coded), 5 ``core_reset``
   * - 0x024 + 0x10 s
     - ``ERROR``\ s
     - W1C
     - 0 ``oversize``, 1 ``word_count``, 2 ``replay_order``, 3 ``commit_rejected``
   * - 0x028 + 0x10 s
     - ``COUNT``\ s
     - RO
     - 15:0 slices closed, 31:16 restarts (both wrap)
   * - 0x02C + 0x10 s
     - ``BINS``\ s
     - RO
     - Context-coded bins that the coder has coded since the core reset, including those that a restore later discards (wraps)
   * - 0x040
     - ``INIT_ADDR``
     - RW
     - 7:0 init-table word (64 x set + word, set 0 to 3, word 0 to 58)
   * - 0x044 to 0x050
     - ``INIT_DATA0`` to ``INIT_DATA3``
     - RW
     - 128-bit table word, ``INIT_DATA0`` holding bits 31:0. Lane k (bits 16k+15:16k) is the pair of context state slot k: ``n`` in bits 16k+7:16k and ``m`` in 16k+15:16k+8, both signed.
   * - 0x054
     - ``INIT_WRITE``
     - WO
     - Any write stores ``INIT_DATA`` at ``INIT_ADDR``. The write response is returned once the word is in the table.
   * - 0x100 + 0x100 s + 0x40 k
     - ``BUDGET``\ s.k
     - RW
     - 10:0 budget in bytes. Values under 704 are stored as 704 and values over 1,500 as 1,500. Reads 0 after a reset until it is written.
   * - +0x04
     - ``PARAMS``\ s.k
     - RW
     - 5:0 ``slice_qp``, 13:8 ``pic_init_qp``, 17:16 ``init_set``, 23:20 ``num_ref_minus1``, 31:24 ``nal_header``
   * - +0x08
     - ``TEMPLATE_LEN``\ s.k
     - RW
     - 7:0 ``a_bits`` (0 to 128), 13:8 ``b_bits`` (0 to 32)
   * - +0x0C to +0x18
     - ``TEMPLATE_A0`` to ``A3``\ s.k
     - RW
     - Part A of the template, first bit in ``TEMPLATE_A0[31]``
   * - +0x1C
     - ``TEMPLATE_B``\ s.k
     - RW
     - Part B of the template, first bit in bit 31
   * - +0x20
     - ``COMMIT``\ s.k
     - RW
     - Write bit 0 as 1 to commit the set. Reads 0 ``committed``, 1 ``in_use``. At a take, ``COMMIT`` reads 3 for one ``clk_ctrl`` cycle between 1 and 2, and ``STATUS`` shows the new ``active_set`` while its committed bit is still set.

Configuration sets
~~~~~~~~~~~~~~~~~~

Each stream s has two configuration sets, k = 0 and 1. Firmware fills a free set and commits it. The engine takes sets in turn, 0 first after a core reset, each at the first macroblock of a picture, when it starts to code that macroblock and after the previous picture's last slice is closed. Taking a set frees the set that the engine used before, if any (``set_free`` interrupt). A set that is committed stays committed until the engine takes it. A picture's restarts all use the set that the picture took. Writes to a set that is committed or in use are ignored and set ``commit_rejected``, apart from a ``COMMIT`` write that does not write bit 0 as 1, which does nothing. ``init_set`` selects the init table's set (0 for I slices, 1 + ``cabac_init_idc`` for P slices). ``num_ref_minus1`` is ``num_ref_idx_l0_active_minus1``, and ``ref_idx`` is coded only when it is not 0.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI4-Lite write and read in the same cycle
     - Both are served. The read returns the value from before the write.
   * - Write address and write data
     - Either may come first. The write takes effect at the first ``clk_ctrl`` edge after both are held at which no earlier write's response (or ``INIT_WRITE``) is still pending, so a read taken at that edge still returns the old value.
   * - W1C of an ``ERROR`` or ``IRQ_STATUS`` bit in the cycle in which its event sets it
     - The bit stays set.
   * - ``COMMIT`` of set k while the engine takes a set
     - The engine takes only a set that was committed in an earlier ``clk_ctrl`` cycle. A commit in the same cycle is seen at the next picture start.
   * - Status reads while the engines update them
     - The value of one ``clk_ctrl`` edge, the one at which the read address is taken.
   * - Init table: two engines' reinitialization and an ``INIT_WRITE``
     - One access a ``clk_core`` cycle. A reinitialization holds the table for its 59 words. At each free cycle a pending ``INIT_WRITE`` goes first, then the engines in turn, starting after the one served last. An engine waits at most one other reinitialization and one write.
   * - ``INIT_WRITE`` to a set that an engine is reading
     - The word is written between two reinitializations. Firmware must not rewrite an init set that a committed set names.
