Protocol models
===============

Two small Murphi models check the parts of the engine where a mistake in the order of events would corrupt the stream without any timing symptom. The first covers the restart protocol between the units of one engine, at the level of messages. The second covers the context store pipeline, cycle by cycle. Both were checked before the RTL of ``slice_ctrl`` and ``ctx_store`` was written, and the RTL must follow the rules below. The release of the outstanding run came later. It was added to the restart model after the RTL of ``slice_ctrl`` and ``bac`` had it, and the model follows that RTL.

``make model`` translates each model with rumur, compiles the verifier (``cc -O2 -mcx16``) and runs it on two threads with a limit of 300 s. The target fails when an assertion, invariant, cover or liveness property fails, when a state has no successor, when the verifier does not report a verdict, or when the limit is reached. ``make model-mutants`` runs thirteen broken copies of the models, made by ``sed`` at run time, and fails unless each of them fails with its own message. Neither target runs in CI.

Restart protocol
----------------

The model contains one engine in full and the units around it. Messages travel in one-place channels, and a unit that receives a message that its state does not expect stops the check with an error.

.. list-table::
   :header-rows: 1

   * - unit
     - what the model keeps
   * - pipeline (environment)
     - next MB address, the slice tag it sends with each MB, restart reports not yet taken
   * - ``syn_in``
     - two history slots, the next expected MB address and tag
   * - ``binarizer``
     - bins left of the current MB, one bin channel to the coder
   * - ``bac``, ``size_proj``
     - projected slice size, its checkpoint copy, the early and final size messages, whether an outstanding run is held and its checkpoint copy, a command channel from ``slice_ctrl`` and a put channel to the packer
   * - ``packer``
     - bits of the open MB, the released run and the flush of the closing slice, the registered ``pack_tail_ok``, output queue of header, MB, run and tlast items
   * - ``slice_ctrl``
     - slice start, current MB, restart in progress and its mismatch bit, the close steps from ``S_RELEASE`` to ``S_CLOSE``
   * - ``ctx_init``
     - engine request, a competing request from the other engine, done message
   * - ``regs``
     - two configuration sets with their state (free, committed, active) and picture
   * - output monitor
     - next MB expected at the NAL port, MB count and size of the open packet, whether its run has left

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - size
   * - MBs per picture
     - 3, one row, so each MB has only a left neighbour
   * - pictures
     - 2, then MB addresses wrap and the stream goes on
   * - bins per MB
     - 2, each adding 0 or 1 unit of size
   * - slice budget
     - 1 unit
   * - output queue
     - 3 items, a terminating bin is coded only with at most 1 item queued
   * - pipeline lateness
     - at most 2 MBs sent after a restart report before the pipeline takes it

At these sizes every case of the protocol occurs. A slice holds one, two or three MBs, an overflow is seen early or only at the verdict, a two-unit MB overflows even as the first MB of a slice, and a restart can fall on a picture's last MB while the next picture's first MB is already in history.

Normal operation follows the architecture. ``slice_ctrl`` starts MB n from the oldest history slot, the bins pass through the coder to the size projector, and the projector answers with a verdict once the last bin is coded. On an ok verdict ``slice_ctrl`` takes the checkpoint, which releases the MB's bits to the output queue and frees its history slot, and codes end_of_slice_flag. On an overflow it restores the checkpoint taken before n-1's end_of_slice_flag and closes the slice after n-1. It then sends the restart report, tells ``syn_in`` what to drop, queues the next header, requests a reinit and codes n again. A picture's last MB closes its slice in the same way after its checkpoint.

Closing a slice
~~~~~~~~~~~~~~~

Every closed slice goes through the same steps, which keep the outstanding run of the coder out of the tail.

.. list-table::
   :header-rows: 1

   * - ``slice_ctrl`` state
     - what happens
   * - ``S_RELEASE``
     - the release command is raised to ``bac``
   * - ``S_RELEASED``
     - ``bac`` takes the command once it is idle, puts its outstanding run with the bit that resolves it as one put event and clears the run. When the command is taken and the packer has the event, ``slice_ctrl`` checkpoints the packer alone, which releases the run's words to the output queue
   * - ``S_SETTLE``
     - ``pack_tail_ok`` catches up with the released words
   * - ``S_TAIL``
     - end_of_slice_flag = 1 is sent once ``pack_tail_ok`` is asserted
   * - ``S_CLOSE``
     - ``pack_close`` is given once the flush has reached the packer, and a restart is reported

On the restart path the release comes after the restore, so the run that leaves is the one saved at n-1's checkpoint. The flush then adds only its nine bits, and the tail stays within the limit at any outstanding count.

In the model a coded bin may leave an outstanding run or resolve it, and the coder keeps one bit for a held run with a checkpoint copy that the restore brings back. The release and the terminating bin reach the coder through a one-place command channel, and the coder takes a command only when the put channel to the packer is empty. The released run leaves as one queue item between the slice's last MB and its tlast. ``pack_tail_ok`` is a registered sample of the queue, which may lag any change of the queue. Right after the release checkpoint it can therefore still be asserted with the queue over the limit, and this is the hazard that ``S_SETTLE`` covers. The RTL waits two cycles there, while the model waits until the sample agrees with the queue.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - every MB leaves exactly once and in order, each in a closed slice
     - the output monitor checks each MB address against the next expected one, and every MB must be followed by tlast
   * - no slice except a single-MB slice exceeds the budget
     - the monitor sums the MB sizes of each packet at tlast
   * - every slice holds at least one MB
     - the monitor at tlast
   * - a terminating bin is sent only with the output queue at or under the limit
     - assertion when ``slice_ctrl`` sends it, which it does on a ``pack_tail_ok`` sampled after the release checkpoint
   * - a terminating bin is sent only after the packer has released the run's words
     - assertion when ``slice_ctrl`` sends it
   * - the outstanding run leaves exactly once, between the slice's last MB and its tlast
     - assertions in the packer when the run arrives and in the coder when it takes the terminating bin, whose flush must carry no run, and the monitor checks each packet for one run item after its MBs
   * - tlast is given only after the flush has reached the packer
     - assertion at ``pack_close``
   * - no MB is coded with a stale tag
     - assertion when ``slice_ctrl`` starts an MB
   * - an MB, its slice header and its reinit use the set committed for its picture
     - assertions at the header, the reinit grant and the MB start
   * - the checkpoint is taken only after the verdict on all of n's bins
     - assertion that no bin is in flight at the checkpoint
   * - no unexpected message
     - each receiving rule asserts the receiver's state, and the release is never raised over a command that the coder has not taken
   * - no deadlock
     - every state must have a successor, and from every state the pipeline can send again, the output queue can drain with every packet closed, and the stream can come back to the first MB of a picture pair

tready is free to stall in every state. The liveness properties ask that progress be reachable from every state, which covers a fair tready and a fair arbiter in ``ctx_init``.

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

The first runs found three faults in the rules as they were planned. Each counterexample is kept as a bench test.

The planned ``syn_in`` filter dropped every later MB whose tag was not n, except a picture start when there was no mismatch. It loses MBs. In the shortest failing case MB 1 restarts without mismatch and MB 2, already taken, is dropped. Before the pipeline takes the report it sends MB 3, the next picture's first MB, which the exception lets in behind MB 1. Slice control then finds MB 3 where MB 2 should be. We replaced the rule. ``syn_in`` now keeps the next expected MB address and the tag of the open slice, and it takes a word only if the address matches and the tag matches or the MB is a picture start. After a restart at n the expected address is n+1 (n if mismatch) and the expected tag is n. The pipeline resends in order from n+1 (or n), across a picture boundary if it had gone past one, and ``syn_in`` drops the old copies by address.

The MB n that is coded again from history still carries the old slice's tag. This is allowed, because a clear mismatch bit means that its sample prediction used no neighbour that the new slice removes. Every other MB must carry the open slice's tag.

A reset of clk_ctrl alone can clear a committed set after ``syn_in`` has taken the picture's first MB. Holding ``synN_ready`` low at a picture start is therefore not enough. ``slice_ctrl`` also waits at a picture start until the first MB is in history and a set is committed, and only then switches the set, queues the header and requests the reinit.

We had to decide the following points, which the plan left open.

* The size projector sends at most one early overflow during an MB and always sends the final verdict. ``slice_ctrl`` ignores an early overflow on the first MB of a slice. On any other MB it kills the binarizer and every bin in flight in the same cycle, so no stale bin reaches the coder after the restore.
* An MB that is over budget as the first MB of its slice is coded anyway. Its verdict is treated as ok and the error bit is set. The next MB then overflows on its first bin, because the projection is already over budget, and restarts, so the oversized MB always closes alone.
* The history slot of MB n is freed at n's checkpoint, since a later restart never codes n again.
* The restart report port has no ready. The pipeline takes the reports in order, and two can be outstanding when it sends two MBs before it takes the first. The model shows that the address and tag filter keeps the stream correct in that case.
* A restart's report and the drop command to ``syn_in`` are given when the closed slice's tlast is queued. The new slice's header follows at the slice start.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
   * - restart protocol with the release, ``make model``, rumur 2025.02.02, 2 threads
     - 1,245,660
     - 6,855,898
     - 16 s

Before the release was added, the same run gave 241,194 states and 1,177,268 rules fired in 3 s. Every cover property is reached, including a restart with the mismatch bit, a restart at a picture's last MB with the next picture's first MB taken, an oversized single-MB slice, two outstanding reports, a terminating bin waiting for the output queue, a reinit waiting for the other engine, and a picture start waiting for a set that a control reset cleared. Of the release, the run reaches a release that flushes a run brought back by the restore, a release waiting for its run to reach the packer, and a stale ``pack_tail_ok`` after the release checkpoint with the queue over the limit.

Left out
~~~~~~~~

The other engine appears only as a competing request to ``ctx_init``. Top neighbours are left out, so the mismatch bit depends on the left neighbour alone. Sizes are abstract units, so the emulation-prevention reserve of the size projector is not modelled, and the tail limit is counted in queue items rather than in beats and cycles. The checkpoint and the restore act on the coder, the projector and the packer in one step, so the model does not check that their coder commands are taken before ``S_RELEASE`` raises the release. The outstanding run is one bit, held or not, and its length and the words it fills are not modelled. A restore that failed to bring back the saved outstanding count would therefore pass, and that is left to the ``bac`` bench. The two-cycle count of ``S_SETTLE`` against the latency of ``pack_tail_ok`` is not checked either. Resets of clk_core, the error bit's register and the AXI4-Lite side of the configuration sets are not modelled. Lateness of the pipeline beyond two MBs is not checked.

Context store pipeline
----------------------

The model follows the ``ctx_store`` pipeline of one engine cycle by cycle. It contains both banks as 1R1W register files whose read data is registered, so a read in cycle t returns data in cycle t+1 and returns the old word when the same word is written in cycle t. Each word has a live bit and a dirty bit in flops. A golden array of states, with its checkpoint copy, is updated by every coded bin and restored on a restore.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - size
   * - words
     - 2
   * - states per word
     - 2
   * - state value
     - 1 bit, and each bin may write either value
   * - reinit tables
     - 2 QP classes with distinct initial words

One-bit states suffice to tell a stale state from the current one, since a bin may flip its state. Two-bit states gave more than 110 million states without finishing in 30 minutes.

In every cycle in which the coder advances, stage C codes bin n and stage R presents the word address of bin n+1 to both banks. C takes its operand from the forward register when it is valid and otherwise from the bank that the registered live bit selects. At the end of C the merged word is written. A clean word is written whole into the other bank, its live bit flips and its dirty bit sets. A dirty word gets only bin n's state, with the write mask, in its live bank. When R reads the word that C writes, the merged word, the new live bit and a set dirty bit are forwarded into stage C, whichever state bin n+1 uses. A checkpoint clears every dirty bit. A restore flips back the live bit of every dirty word and clears the dirty bits. A reinit writes the initial word into both banks of one word per cycle, with live and dirty cleared.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - every bin codes the golden state
     - assertion in stage C
   * - stage C uses the current live and dirty bits
     - assertions in stage C against the flops
   * - after a restore the live banks hold the checkpoint copy
     - assertion in the restore
   * - after a reinit both banks hold the initial words, live and dirty clear
     - assertion on the last reinit write
   * - with the pipeline empty, each live bank holds the golden word, and the other bank of a dirty word holds the checkpoint copy
     - invariant
   * - the design review's collision is reachable
     - cover, bin n makes the first write to a clean word while bin n+1 reads another state of the same word in the same cycle

Decisions
~~~~~~~~~

* The live and dirty bits of bin n+1's word are read in stage R and registered beside the read data, so that the bank select in stage C comes from a flop. On a word hit the forward replaces both.
* A stall holds C and R, and the read port is disabled in that cycle so that the macro's output register keeps bin n's word. R presents its address again in the cycle that advances.
* Checkpoint, restore and every reinit cycle take place with no bin in R or C. The checkpoint and the restore come after the coder has drained, and the reinit comes before the first bin of a slice.
* The merged word of a first write takes its other states from the operand, the forward or the live bank, so the operand must always be the whole current word.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
   * - context store pipeline, rumur 2025.02.02, 2 threads
     - 270,074
     - 2,754,582
     - 3 s

Every cover property is reached, including the collision above, a bin coded from the forwarded word after a first write, and a restore with one dirty and one clean word. The whole ``make model`` run, translation and compilation included, took 26 s.

Left out
~~~~~~~~

Words of eight 7-bit states and the 59 used words are cut to two words of two one-bit states. The registered-output fallback, in which the forward spans two bins, is not modelled. Bypass and terminate bins, which do not touch the store, are left out, and the arbitration for the shared init table belongs to the restart model.

Mutants
-------

Each mutant changes one line of a model. ``make model-mutants`` requires each to fail with the message below.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - failure
   * - ``restart_tag_filter``
     - the planned tag filter with its picture-start exception
     - MB lost, repeated or out of order in history
   * - ``restart_early_checkpoint``
     - verdict given when the binarizer sends the last bin, before it is coded
     - checkpoint with bins in flight
   * - ``restart_no_tail_wait``
     - terminating bin sent without waiting for ``pack_tail_ok``
     - terminating bin behind a long output queue
   * - ``restart_terminate_in_release``
     - ``S_RELEASE`` goes on to the tail without waiting for the coder to take the release
     - terminating bin before the release
   * - ``restart_release_no_wait``
     - the packer checkpoint in ``S_RELEASED`` does not wait for the coder to take the release and the packer to take the run
     - terminating bin before the release
   * - ``restart_release_keeps_run``
     - the release puts the run but leaves it outstanding in the coder
     - terminating bin with an outstanding run
   * - ``restart_no_settle``
     - ``S_SETTLE`` skipped, so the tail is judged on a ``pack_tail_ok`` sampled before the release checkpoint
     - terminating bin behind a long output queue
   * - ``restart_release_twice``
     - the release is raised again after the packer checkpoint
     - outstanding run sent twice
   * - ``restart_run_dropped``
     - the packer checkpoint drops the run's words
     - slice closed without its outstanding run
   * - ``restart_close_early``
     - ``pack_close`` given without waiting for the flush to reach the packer
     - tlast before the flush
   * - ``ctx_forward_by_state``
     - forward only when bin n+1 uses the same state
     - bin selects the wrong bank
   * - ``ctx_masked_first_write``
     - first write to a clean word writes only bin n's state
     - idle banks hold the golden and checkpoint words
   * - ``ctx_read_in_stall``
     - read port left enabled during a stall
     - bin codes a stale state

In our run (``make model-mutants``, rumur 2025.02.02, 2 threads) every mutant failed with its message, and the thirteen took 52 s together. Two checks of the release have no mutant, because the one-line changes that reach them could also fail on another check first. They were each seen to fail once on a changed copy of the model. Raising the release again while the first is still waiting gave "coder command overwritten", and a run item queued ahead of an MB gave "MB after the outstanding run".

Bench cases from the models
---------------------------

.. list-table::
   :header-rows: 1

   * - case
     - expected outcome
   * - Restart at a picture's second MB without mismatch, while the pipeline sends two more MBs before it takes the report.
     - The old copies are dropped by address, the resent MBs are taken in order, and every MB leaves once and in order.
   * - Restart at a picture's last MB with the next picture's first MB already in history, once with the mismatch bit clear and once with it set.
     - The restarted MB closes the picture in a slice of its own. The next picture's first MB is dropped and resent, whatever the bit, and it is coded with the next picture's set.
   * - Two restarts in a row (n, then n+1 as the second MB of the new slice) with the pipeline taking the first report only after it has sent two more MBs.
     - Both reports reach the restart port in order, and the stream stays complete and in order.
   * - Reset of clk_ctrl alone after ``syn_in`` has taken a picture's first MB and before the engine starts it, then a new commit.
     - The engine waits at the picture start and codes the picture with the newly committed set.
   * - MB n crosses the budget on its last bin, so only the final verdict reports the overflow.
     - The closed slice ends after n-1 with the checkpoint taken before n-1's end_of_slice_flag.
   * - MB over budget as the first MB of its slice, followed by one more MB of the same picture.
     - The error bit is set, the next MB restarts, and the oversized MB leaves alone in its slice.
   * - Restart while the output queue holds more than the tail limit and tready is low, then high.
     - The terminating bin waits, and the last byte leaves within the tail limit after it.
   * - Restart whose checkpoint holds an outstanding run, with the queue at the tail limit just before the release checkpoint and tready low.
     - The restored run leaves once, ahead of end_of_slice_flag = 1, the terminating bin waits for ``pack_tail_ok`` after the released words, and the flush carries no outstanding bits.
   * - First write to a clean word right after a checkpoint, with the next bin reading another state of the same word in the next cycle (an mvd prefix after a checkpoint).
     - The second bin codes the new word from the forward, and a later restore returns both states to the checkpoint.
   * - Coder stall in the cycle after a first write whose word the next bin also uses.
     - The held output register and forward give the stalled bin its current state.
   * - Restore with one dirty and one clean word, then bins that read each word.
     - Both words read back their checkpoint states.
