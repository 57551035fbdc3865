Closure of the A-stepping
=========================

Route-1 left four classes of miss: the ``test_mode`` net's slew, the clock slew at the buffers that our tree scripts add, hold at FF on nine scan links, and density beside the macros. The SRAM clock arrivals and the hold-buffer count came with them. Each was taken at its cause in the flow, judged on route-1's placement or on a new one, and then built in one clean pass from synthesis to GDS (route-2). Trial runs were made at 4 or 6 threads in folders of their own. Route-2 ran at 10 threads into an empty ``build/``.

Signal transition
-----------------

The flow's SDC held ``test_mode`` at 0 by case analysis, as the functional mode's SDC does, so ``repair_design`` never saw its net to the 64 clock-gate test enables (563 ps at SS in route-1). ``flow/flow.sdc`` now releases it as it releases ``scan_en``, with its at-speed setup out of repair, since it is static in every mode. No other port or pin is held by case analysis, ``set_disable_timing`` or ``dont_touch`` in the flow's constraints.

Cts-2 then showed 26 pins over the limit after global route, at 162 to 196 ps: ``scan_out`` ports, which the chains now reach from farther away (below), and a few high-fanout nets that hold and setup repair loaded after ``repair_design``. ``repair_design`` now keeps 20% of the limit in hand (``SLEW_MARGIN``), and each chain ends at the leaf nearest its ``scan_out`` port.

Clock transition
----------------

The last of the five BUFx2 that delay ``clk_ctrl`` at its port drove the long wire to the tree's root (153 ps at SS), and one BUFx8 drove both 25 fF clock pins of each register file (106 to 109 ps). In ``flow/cts_post.tcl`` the delay chain's last buffer is now a BUFx12f, kept even where it speeds the tree up, and every SRAM clock pin has a BUFx12f of its own. The script prints the slew at each buffer it adds, at SS:

::

   [INFO FLW-0799] cabac_clk_ctrl_delay_0 (BUFx12f_ASAP7_75t_R) slew at slow: A 22.5 ps, Y 29.4 ps
   [INFO FLW-0799] cabac_sram_clkbuf_14 (BUFx12f_ASAP7_75t_R) slew at slow: A 65.9 ps, Y 41.8 ps

The first version put the BUFx12f first in line. Driving the wire harder than the port's BUFx4, it made ``clk_ctrl`` earlier, so the matching loop took it out again and stopped with no buffer at all (cts-2's first try, 157.9 ps between the trees).

SRAM clock arrival
------------------

The tap search tried one net at a time and stopped when it picked the same net twice, which left the two ``u_top_row1`` macros 18 and 26 ps early. It now runs in rounds: every pin not yet within 4 ps of its target tries its best untried net within 90 um, one parasitic estimate serves the round, and each pin keeps its closest measured arrival. The delay from tap to pin is learnt per pin. After routing, the SRAM pins stood 41.5 to 65.8 ps before the register mean at SS in route-2 (``scripts/clock_balance.tcl`` on the extracted database), against 6 to 68 ps in route-1. Twelve of the 13 macros are within 40 to 60 ps; engine 0's first context bank is 65 ps early.

Hold at FF
----------

Route-1's flow reported +4.8 ps of hold after global-route repair, its own final report -2.8 ps, and sign-off -4.0 ps. We read route-1's final database in one session with each of three parasitic sources:

::

   placement estimate             worst hold -28.51 ps, TNS -3692.66 ps
   6_final.spef, once per corner  worst hold  -3.96 ps, TNS   -18.80 ps
   sign-off's FF.spef             worst hold  -3.96 ps, TNS   -18.80 ps

So the flow's own extraction agrees with sign-off's when it is read for each corner, and the stock final report, which reads it once, was 1.2 ps optimistic. ``flow/final_pre.tcl`` now makes the final report read it per corner. The other 8.8 ps were lost between the global-route estimate and extraction. The fitted wire capacitance per layer of route-1 (``scripts/calibrate_rc.py``, 32,853 signal nets) matches the platform's layer values to 0.1% overall, so the estimate's wire load is not the cause. Every failing endpoint was a scan link from a flop on the ungated register tree into a flop behind a clock gate. The worst launched at 186.9 ps and captured at 218.4 ps at FF, so the skew between the two branches, not the data path, had moved.

Two changes follow. The chains are dealt out again after the tree, by clock leaf (``flow/scan_reorder.tcl``). Each clock keeps its chains, ports and lengths, but links between leaves fell from 9,584 to 1,318 (cts-2), so far fewer links cross from one branch to another. Hold repair now aims 14 ps over the limit (``HOLD_SLACK_MARGIN``), the 5 ps of route-1 plus the 8.8 ps that the estimate lost.

In route-2 the per-corner read did not bring the two figures within 2 ps. The flow's final report gave -2.72 ps at FF and sign-off +0.51 ps, on the same endpoint (``scan_in[16]`` into a flop behind a clock gate), 3.2 ps apart. The cause was found afterwards, on eco-3's database. The port budgets count from the register that ``at_mean_arrival`` finds nearest the mean arrival, at every corner that the session has loaded. Sign-off times one corner a session, so at FF it counts from a register (engine 0's ``write_data[2]``) that the clock reaches at 188.8 ps. The flow loads both corners and counts from a register nearest both means, and which one that is also depends on the SDC: 185.6 ps at FF in the final report's SDC (``predict_mvp[6]``, so -2.72 ps) and 192.0 ps with the functional SDC (``absolute[1][25]``, +3.74 ps). With the fast corner alone, the flow picks engine 1's ``write_data[6]`` and reads -1.66 ps, still 2.2 ps from sign-off, since the registers near the mean differ by fractions of a picosecond and the two tools' delay calculation does not pick the same one. At SS alone both read +14.46 ps. So the figures agree within the budgets' choice of reference, which moves the input-port hold paths (scan inputs) by up to 3.3 ps. The flow was not changed for it, and the 2 ps goal is not met.

Density
-------

The bins over 70% lie in two bands, above the south row of macros (y = 30 to 40 um, x = 50 to 130 um) and below the north row (y = 110 to 140 um), where the engines' binarizers hold their coefficient buffers. Those are mostly flops behind 64 clock gates, and the tree adds up to 39 BUFx12 to one bin there (7.6 um2). Placement leaves the bands at 62 to 68%, and the tree, hold buffers and repair add 15 to 20 points. Four attempts were made, each judged after the tree:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Densest bin placed
     - Densest bin after the tree
     - Bins over 70%
   * - route-1
     - none (``PLACE_DENSITY`` 0.60)
     - 67.7%
     - 88.7% (routed)
     - 22
   * - cts-2
     - route-1's placement, chains by leaf, 886 hold buffers in place of 2,084
     - 67.7%
     - 86.5% (global route)
     - 19
   * - place-5
     - ``PLACE_DENSITY`` 0.55
     - 61.6%
     - 85.8% (77.2% in the bands)
     - 10
   * - place-6
     - partial blockages at 50% in an 8 um ring round each macro, during global placement only
     - 70.2%
     - not run
     -
   * - place-7
     - flops and clock gates padded by 2 sites a side during global placement only
     - 67.3%
     - 83.5%
     - 17

Fewer hold buffers barely moved the figure, because the tree buffers dominate. A lower density spread the bands but pulled the syntax inputs' registers into the corners beside their ports, where 266 and 213 hold buffers then filled two bins. The rings pushed the crowding into the next bins, and padding the flops gave back 3 points. The starting utilization stays at 54%, so the miss stands in ``signoff/pending`` with route-2's figure. A fix would have to thin the tree in the bands (fewer, smaller leaf buffers under the gated branches) or place the coefficient buffers' flops with room reserved for it.

Route-2: the clean pass
-----------------------

Route-2 is commit 7dba863 (the RTL with the release command, the flow with every fix above) built by ``make finish FLOW_THREADS=10`` into an empty ``build/`` in 3 hours 9 minutes, and signed off by ``make signoff`` at commit 922abc5, whose later commits change no input of a flow stage (the stamps kept every stage). Synthesis gave 75,748 cells. The tree's hooks reported:

::

   [INFO FLW-0844] 32 scan chains in leaf order: links between leaves 9562 before, 1319 after; 71 unloaded buffers removed
   [INFO FLW-0797] 8 root buffers on the earlier tree; clk_core minus clk_ctrl mean arrival now: slow 4.1 ps, fast 3.2 ps
   [INFO RSZ-0032] Inserted 1641 hold buffers.

Every SRAM clock pin stood 41.0 to 61.2 ps before the register mean at SS after the tree. Global route had no overflow, met setup by 0.04 ps and hold by 14.1 ps on its estimate, and left 37 pins over the slew limit (up to 217 ps, a 59-load select of the init table's read data). Detailed routing took 2 hours 8 minutes at 10 threads and ended with 0 violations after seven stubborn-tile iterations, which spent 35 minutes on 23 shorts and spacing markers at (127, 36) um, in a dense band. The sign-off run ended SIGNOFF FAIL:

::

   FAIL  slack        35 of 37 items passed
        fail setup/func/SS: -0.010053 ns (at least 0), nal0_tready to u_engine0.u_packer.u_output.data[0][122]$_SDFFCE_PN0P_/D; 28 of 27468 endpoints miss, by 0.159 ns in all
   FAIL  electrical   13 of 14 items passed
        fail pending/slew/*: nothing fails under the pending row cabac_top:electrical:slew/*: remove the row
   FAIL  record       15 of 17 items passed
        fail setup_slack_ns: -0.010053, recorded as 0.020098 (within 0.0235)

The electrical and hold rows of ``signoff/pending`` held nothing any more and were removed. ``record`` compared with route-1's figures, and ``runs/signoff.csv`` was renewed for the slack and routing figures with ``--only slack,routing --record``. The setup miss is new. Its path leaves ``nal0_tready`` at 590 ps after the mean arrival, passes eight levels (the load enable of engine 0's output register, 35 and 39 loads on two of its nets) and is captured on a leaf 46 ps earlier than the register mean, where route-1's tree gave it more.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-2
   * - Setup, func, SS / TT / FF (ps)
     - +20.1 / +180.8 / +264.1
     - -10.1 / +158.4 / +251.9
   * - Hold, func, SS / TT / FF (ps)
     - +5.2 / +3.1 / -4.0
     - +16.0 / +9.3 / +0.5
   * - Worst signal slew, SS (ps)
     - 563 (``test_mode``)
     - 154.6
   * - Worst clock slew, own check (ps)
     - 153.0
     - 67.3
   * - SRAM clock pins before the register mean, SS (ps, routed)
     - 6 to 68
     - 41.5 to 65.8
   * - Tree means, clk_core minus clk_ctrl, SS / FF (ps, routed)
     - -20.8 / +0.9
     - -16.0 / -7.9
   * - Hold buffers
     - 2,084, 1.69% (1,678 scan, 290 data, 115 SRAM)
     - 1,708, 1.04% (624 scan, 784 data, 291 SRAM)
   * - Densest 10 um bin
     - 88.7% (22 bins over)
     - 85.8% (16 bins over)
   * - Clock skew, latency (SS)
     - 85.6 ps, 395 ps
     - 69.1 ps, 391 ps
   * - IR drop, power
     - 0.52%, 85.3 mW
     - 0.61%, 85.4 mW
   * - Cells placed, cell area
     - 82,383, 11,955 um2
     - 83,167, 11,969 um2

Scan links now need 624 hold buffers in place of 1,678. The data pins took more (784, of them 668 on the syntax inputs' registers behind their ports) and so did the init table's inputs (291), because repair now aims 14 ps over the limit.

A-stepping ECO
--------------

Route-2's setup miss at SS is one trunk: ``nal0_tready`` enters through ``input332``, and the load enable of engine 0's output register is built by ``_124548_``, ``_124549_`` and ``_124554_`` and then buffered by ``place19112`` to 39 loads. Every cell on it was RVT. The ECO stage (``make eco``, eco-3 at e93944e) now reads route-2's final database with its extracted wires and the functional SDC, and lets ``repair_timing`` use threshold swaps alone, 10 ps over the limit. It swapped four cells to SLVT, moved none and added none.

::

   [INFO FLW-0901] ECO: before, setup -15.57 ps at slow (TNS -364.3 ps), hold 19.89 ps at slow and 3.74 ps at fast
   [INFO FLW-0902] ECO: after, setup 14.46 ps at slow (TNS 0.0 ps), hold 19.89 ps at slow and 3.74 ps at fast
   eco_apply: place19112 BUFx6f_ASAP7_75t_R -> BUFx6f_ASAP7_75t_SL, wires kept
   eco_apply: 4 cells swapped in threshold, wires and places kept

The flow reads this path 5.5 ps later than sign-off, because its input budget counts from another launch register (``at_mean_arrival``), so its -15.6 ps is sign-off's -10.1 ps. The first try of the stage wrote the database from the repair session, and sign-off's parasitics check failed on it: 8 of 82,936 nets had no wires. They were the nets of the four swapped cells. The resizer's swaps, made while the global router watches the database, remove the wires of every net on the cell (the bare ``swapMaster`` of odb keeps them, which was tried on the same cells). The repair session now only writes the swaps, and ``flow/eco_apply.py`` makes them on the routed database, checking footprint and pins, place and each wire. It fails on a swap to another footprint (``NAND2x1`` to ``NAND2x2``, tried) and on an empty list. The final report and the GDS merge then run on the result.

Sign-off on the ECO database (``--only timing,parasitics,electrical``, the rest of the run is below):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - eco-3
   * - Setup, func, SS / TT / FF (ps)
     - -10.1 / +158.4 / +251.9
     - +14.5 / +180.7 / +267.6
   * - Hold, func, SS / TT / FF (ps)
     - +16.0 / +9.3 / +0.5
     - +16.0 / +9.3 / +0.5
   * - Setup, shift, SS (ns)
     - +5.01
     - +5.01
   * - Cells swapped, moved, added
     - 
     - 4, 0, 0

The worst setup path at SS is now on engine 1's context bank write data. The setup row of ``signoff/pending`` was removed. The full sign-off run on eco-3 first failed only its record check (setup moved from -10.1 to +14.5 ps, beyond 2% of the period). ``runs/signoff.csv`` was recorded again with ``--only slack,routing --record``, and the full run at 22c3659 then ended:

::

   SIGNOFF PASS cabac_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Our own checks on eco-3 pass except density (85.8%, 16 bins over), so the A-stepping is not signed off.

B-stepping
----------

``make signoff`` ran the B-stepping's ECO beside A's sign-off run. Before routing it swapped 446 drivers to SLVT, added 53 cells, moved none of 88,210, and removed the wires of 44 changed nets and 10,894 nets over a router tile edge. Its detailed route was then killed by the kernel for memory (25.7 GB resident, beside A's sign-off run) three minutes into the first pass (eco-b-1), so B's sign-off run, own checks and the ECO audit failed for want of a database. ``make eco-b`` was started again alone at 12 threads (eco-b-2), and the session's stop ended it in its first router pass (17,416 violations at 60%).

The stage was then split in two sessions. The repair session (``eco/b_stepping.tcl``) ends after global routing and writes the database with its guides. The routing session (``eco/b_route.tcl``) can run again, and make does run it again with the net of each pin that stops the router (DRT-1231), up to six times, since a second ``detailed_route`` in one session does not read the design again. Nets over a router tile edge now lose their wires only near the changed nets, within two router tiles of each one's pins (5,791 nets). eco-b-3 started from the first, faulty database of eco-3 and was stopped when that fault was found.

eco-b-4 (e5967c0, 12 threads) started from eco-3. Its repair session found what eco-b-1 did:

::

   [INFO FLW-0929] ECO B: 445 drivers of nets over the transition limit swapped to SLVT
   [INFO RSZ-0038] Inserted 39 buffers in 37 nets.
   [INFO RSZ-0094] Found 5 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 14 hold buffers.
   [INFO FLW-0923] ECO B: 53 cells added, 1 resized, 447 of like footprint swapped, 0 of 88210 moved (at most 1764)
   [INFO FLW-0927] ECO B: 5791 signal nets with a pin over a router tile edge near the changes, routed afresh

The global route of the changed nets also removed the wires of the nets on the swapped cells, as in eco-3 (7,028 nets without wires in the written database, against 5,835 removed on purpose). The router then took about 1 h 5 min and seven passes to no violation (22,849, 2,494, 1,667, 120, 32, 1, 0), and no pin stopped it. But it had rerouted 338 of the 1,638 clock nets, beside its violations, and the stage stopped on that:

::

   [ERROR FLW-0928] ECO B: 338 clock nets were routed again, clknet_3_7_0_u_engine1.u_binarizer.u_residual.g_buffer\[1\].u_buffer.g_word\[0\].u_gate.gated_clk first

The requirements freeze the clock wires in the B-stepping. OpenROAD's detailed router rips up any net in a tile it repairs, and neither the dont-touch mark nor a FIXED wire type holds it. What would hold them is to turn the clock nets into special nets with their shapes as special wiring for the routing session and back afterwards. That was not written in this pass. The routing session now writes its database and the list of rerouted clock nets, and ``make eco-b`` fails at its end on a list that is not empty, so that the sign-off runs and the ECO audit still measure the B database.

The routing session was then run again by hand on eco-b-4's repair database with that change (eco-b-5, 12 threads, ``eco/b_route.tcl`` of 6875782), which made the same route (the same violation counts in every pass; 1 h 15 min of detailed routing, 33 GB at its peak), and ``make eco-b`` then found the results current and failed on the list, as it should. The final report and GDS merge followed. Sign-off of the B database:

::

   FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 269 pins over; worst axil_rdata[13] 0.1408 ns (at most 0.11), axil_rdata[8] 0.1396 ns (at most 0.11)
        fail slew/func/TT: 2 pins over; worst axil_rdata[13] 0.1124 ns (at most 0.11), axil_rdata[8] 0.1111 ns (at most 0.11)
   FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.000487 ns (at least 0), u_engine1.u_binarizer.u_residual.g_buffer[0].u_buffer.g_word[2].word_flags[3]$_DFF_P_/QN to u_engine1.u_binarizer.u_residual.g_buffer[0].u_buffer.g_word[4].word_flags[2]$_DFF_P_/SI; 1 of 27468 endpoints miss
   PASS  frozen       6 of 6 items passed
   PASS  goals        moved_pct 0 (at most 2)

Everything else passed, equivalence with the RTL included (``rtl``, with scan held off). The record check had no row for ``cabac_top_b`` yet, and a run with ``--record`` wrote one. Our own checks on B: scan shift 32 of 32, clock slew 67.6 ps, hold buffers 1.05%, SLVT 14.1%, notch 0, and density 85.8% as in A. The ECO audit failed:

::

   eco_audit: 53 added, 1 resized, 306 changed in threshold voltage only, 0 with like pins swapped, 0 moved (0.00% of 83180), 0 removed; 1638 clock nets and 2768 clock-tree cells compared
   CHECK eco_audit FAIL 508 faults (limit 0)

Of the faults, 367 are clock nets whose wires differ from A's, the trunks of ``clk_core`` and ``clk_ctrl`` among them, and 141 are flops that the ECO's own threshold swap changed to SLVT. The routing session's own comparison saw 338 of those nets, because it compares only the count of a wire's entries, while the audit decodes every wire. The sign-off command's ``frozen`` check passes, since it holds the tree's cells, places and sinks and not its wires.

The causes of the two sign-off misses are margins. The repair session fixes transition to the limit on A's extracted wires, and the reroute lengthened wires enough to put 267 pins up to 8% over it. Why the two AXI4-Lite outputs reach 140 ps was not looked into. The hold repair aimed 5 ps over the limit, and one scan link came out 0.49 ps short after the reroute. For the next run, the threshold swap leaves out every cell on the flow's dont-use list (flops and clock gates), repair keeps a 10% slew margin and a 10 ps hold margin, and nets that the global route strips of their wires get their tile-edge neighbours rerouted too. A trial of the repair session alone with the flow's 20% slew margin (eco-b-6) repaired 4,161 nets with 6,161 buffers and moved 466 cells, which is why the margin is 10%. These changes have not been routed or signed off. Holding the clock wires through the routing session is not written.

The first sign-off runs of eco-3 and eco-b-5 overlapped by ten minutes and passed. Two later pairs run side by side were both killed for memory (the kernel stopped Yosys and Python processes of 5 to 7 GB each), so ``make signoff`` now runs every step one after another, and the final runs were made so.

Before and after, by the sign-off runs (B with its own constraints, so hold counts 10 ps of uncertainty and slew 110 ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - A (eco-3)
     - B (eco-b-5)
   * - Setup, func, SS / TT / FF (ps)
     - +14.5 / +180.7 / +267.6
     - +21.2 / +180.3 / +267.3
   * - Hold, func, SS / TT / FF (ps)
     - +16.0 / +9.3 / +0.5
     - +3.3 / +2.3 / -0.49
   * - Worst signal slew, SS (ps), pins over the limit
     - 154.6, 0 (limit 160)
     - 140.8, 269 (limit 110)
   * - Clock slew, own check (ps)
     - 67.3
     - 67.6
   * - Hold buffers
     - 1,708, 1.04%
     - 1,722, 1.05%
   * - Cells added, resized, swapped in threshold, moved
     - 
     - 53, 1, 447 (141 flops), 0
   * - Clock nets with changed wires (audit)
     - 
     - 367 of 1,638

B-stepping with the clock wires held (eco-b-7)
----------------------------------------------

``eco/clock_hold.py`` makes every clock net a special net for the routing session: it copies the wire's segments and vias (``dbWirePathItr``) and its patches (the RECT entries, which that iterator leaves out, from the wire's encoding) into special wiring, detaches the wire and keeps it in the database, and removes the net's guides. The router does not route special nets and takes their shapes as fixed. The release destroys the special wiring, attaches each net's own wire again and compares it with the hold entry by entry. The hold compares every clock wire with A's too. ``make check-clock-hold-selftest`` shows both comparisons failing on planted faults (checks/README.rst, Clock hold of the B-stepping).

eco-b-7 (1a08322, 12 threads) ran the repair session of 8e928b3 (flops and clock gates out of the threshold swap, 10% slew margin, 10 ps hold margin):

::

   [INFO FLW-0929] ECO B: 303 drivers of nets over the transition limit swapped to SLVT
   [INFO RSZ-0034] Found 1429 slew violations.
   [INFO RSZ-0039] Resized 93 instances.
   [INFO RSZ-0038] Inserted 2448 buffers in 1344 nets.
   [INFO RSZ-0032] Inserted 102 hold buffers.
   [INFO FLW-0923] ECO B: 2550 cells added, 93 resized, 305 of like footprint swapped, 45 of 88210 moved (at most 1764)
   [INFO FLW-0927] ECO B: 10338 signal nets with a pin over a router tile edge near the changes, routed afresh
   [INFO FLW-0931] ECO B: 502 nets of swapped cells lost their wires in the global route; 2 tile-edge nets near them routed afresh
   clock_hold: 1638 clock nets held as special nets with 122937 shapes; their wires detached

The hold found every clock wire as in A, so the repair session no longer touches them (in eco-b-5 the swapped flops' clock nets had lost their wires in the global route). The first routing attempt stopped with DRT-0218 on every clock net's guides (the router does not route a special net, but still reads its guides), so the hold now removes them. The next stopped at DRT-1231 on the scan input of ``u_engine0.u_binarizer.u_packet_buffer.out_data[17]`` in the third pass. The second attempt, with that net routed afresh, went down to 13 violations in five passes (36,130, 4,510, 3,344, 141, 27, 13) and stayed there for the remaining 59 passes (49 minutes in all). All 13 lie between a held clock wire and a signal net that the router could not move away from it:

::

   violation type: Short
        srcs: net:clknet_3_5_0_u_engine0.u_binarizer.u_residual.g_buffer\[1\].u_buffer.g_word\[0\].u_gate.gated_clk net:net28889
        bbox = (132.2950, 31.8060) - (132.3630, 31.8240) on Layer M2
   violation type: Metal Spacing
        srcs: net:clknet_3_4_0_u_engine0.u_binarizer.u_residual.g_buffer\[0\].u_buffer.g_word\[12\].u_gate.gated_clk net:net127
        bbox = (104.9150, 25.6570) - (104.9170, 25.6800) on Layer M4

Five are M2 shorts beside the coefficient buffers' gated clock leaves, on nets of new slew buffers (``load_slew*``, ``wire*``) into scan-enable and scan-input pins of flops under those leaves. Eight are spacing and end-of-line rules on M4 at two write-mask pins of engine 0's first context bank, whose pins lie on M4 beside a clock wire: a tie net and a new slew buffer's net. With the clock nets free, the router moves the clock wire instead, which is what changed 367 clock nets in eco-b-5. Then the router crashed as it wrote its results:

::

   2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
   3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin

The session was read from the .odb, with the clock nets special; what in the router fails on that was not looked into, since its source is not on this machine. So the hold, as written, gives neither a clean route nor a database. Two things would be needed: a routing session read from DEF, whose routed signal wires are then copied into the database, and room for new cells' pins away from the clock leaves (or the repair's buffers kept off the pins under them). Neither was written in this pass. ``make eco-b`` keeps the hold behind ``B_HOLD_CLOCKS`` (0 by default). The default route compares every clock wire with A's entry by entry (``clock_hold.py compare``), which finds 372 changed nets in eco-b-5 where the routing session's count of entries found 338. It still fails the stage on any change.

B-stepping without the hold (eco-b-8)
-------------------------------------

eco-b-8 (a9ad6e1, 12 threads) was eco-b-7 without the hold: the same repair session (its lines above, the same to the cell, since the thread count is the same), the pin that stopped eco-b-7's first attempt routed afresh from the start, and the router free to move clock wires. One attempt routed clean: 8 passes (37,181, 4,189, 2,628, 280, 43, 9, 9, 0), 1 h 25 min of detailed routing, 33.3 GB at its peak. The comparison with A then failed the stage, after the final report and GDS had been written:

::

   clock_hold: 1638 clock nets compared with the start database; 294 differ
   eco-b: 294 clock nets were routed again (build/cabac_top/results/asap7/cabac_top/b/6_0_b_clock_nets_rerouted.txt)

Sign-off of eco-b-8 (``signoff run signoff/cabac_top_b.toml --record``, recorded at 09b490f):

::

   OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 21 pins over; worst _094048_/A 0.1246 ns (at most 0.11), _094046_/Y 0.1243 ns (at most 0.11)
   OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.002914 ns (at least 0), u_engine1.u_ctx_store.select_bank1[7]$_SDFFE_PN0P_/QN to u_engine1.u_bac.range[2]$_SDFFE_PN1P_/D; 2 of 27468 endpoints miss, by 0.005763 ns in all

The 10 ps hold margin took hold at FF from -0.49 to +1.9 ps, and the 10% slew margin took the pins over 110 ps at SS from 269 to 21 (worst 140.8 to 124.6 ps). The flops stayed out of the threshold swap (SLVT 13.5%, against 14.1% in eco-b-5). The repair session meets setup with no margin on A's extracted wires, and the reroute took 2.9 ps from two endpoints of engine 1's coder loop, the context-bank select into the range register, which A met by 14.5 ps. Both misses were put in ``signoff/pending``. A setup margin in the repair session and a larger slew margin on the nets that the router lengthens would cost another run of about 1 h 45 min. The setup miss was taken instead by threshold swaps on the routed database (eco-b-9, below).

Before and after, A (eco-3) against B (eco-b-8), by the sign-off runs and our checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - A (eco-3)
     - B (eco-b-5)
     - B (eco-b-8)
   * - Setup, func, SS / TT / FF (ps)
     - +14.5 / +180.7 / +267.6
     - +21.2 / +180.3 / +267.3
     - -2.9 / +178.9 / +265.8
   * - Hold, func, SS / TT / FF (ps), B with 10 ps of uncertainty
     - +16.0 / +9.3 / +0.5
     - +3.3 / +2.3 / -0.49
     - +23.5 / +10.9 / +1.9
   * - Worst signal slew, SS (ps), pins over the limit
     - 154.6, 0 (limit 160)
     - 140.8, 269 (limit 110)
     - 124.6, 21 (limit 110)
   * - Clock slew, own check (ps)
     - 67.3
     - 67.6
     - 67.4
   * - Hold buffers
     - 1,708, 1.04%
     - 1,722, 1.05%
     - 1,810, 1.08%
   * - SLVT share
     - 13.5%
     - 14.1%
     - 13.5%
   * - Densest 10 um bin, bins over 70%
     - 85.8%, 16
     - 85.8%, 16
     - 88.1%, 21
   * - Cells added, resized, moved (ECO session)
     - 
     - 53, 1, 0
     - 2,550, 93, 45 of 88,210
   * - Clock nets with changed wires (entry by entry)
     - 
     - 372 of 1,638
     - 294 of 1,638

The new cells need room where the slew repair puts them, beside the engines' coefficient buffers: the densest bin, at (120, 30) um above the south row of macros, rose from 85.8% to 88.1%, and 21 bins stand over 70% in place of 16.

.. image:: img/eco-b-8-density.png
   :alt: Density of eco-b-8 in 10 um bins, with the 21 bins over 70% outlined

The layout of eco-b-8 (``runs/img/eco-b-8.png``) differs from route-2's picture only in the new cells, which that scale does not show apart.

``make eco-audit`` on eco-b-8 against eco-3 (after both sign-off runs and both clock-slew checks):

::

   eco_audit: 2550 added, 93 resized, 305 changed in threshold voltage only, 0 with like pins swapped, 45 moved (0.05% of 83180), 0 removed; 1638 clock nets and 2768 clock-tree cells compared
   CHECK eco_audit FAIL 286 faults (limit 0)

Every fault is a clock net whose wires differ from A's (the trunks of ``clk_core``, ``clk_core_regs`` and ``clk_ctrl`` among them); no flop changed threshold voltage. The audit compares each wire's decoded items as a set, which is why it counts 286 where the entry-by-entry compare of ``make eco-b`` counts 294. The sign-off run of eco-b-8 planted two faults of a late ECO in copies of the B database (``[[fault]]`` in the B-stepping's configuration): a buffer on a wrong net and a cell resized to another function. Both turned the ``rtl`` proof, of the B netlist against the frozen RTL, from pass to fail:

::

   PASS  faults       2 of 2 items passed, 1444 s
   (eco_buffer_on_wrong_net)       fail registers: 2200 of 12714 registers' next states differ from the RTL
   (eco_resize_to_other_function)  fail registers: 2164 of 12838 registers' next states differ from the RTL

The proof holds ``scan_en`` and ``test_mode`` at 0, so a wrong change confined to the scan paths would pass it. The scan-shift check (32 of 32 chains on eco-b-8) shifts a pattern through every chain, which finds a broken chain link but proves nothing else of the scan mode's logic.

Threshold swaps after the B-stepping's route (eco-b-9)
------------------------------------------------------

The A-stepping's ECO stage (``flow/eco.tcl`` and ``flow/eco_apply.py``: threshold swaps only, chosen on the routed database's extracted wires and made by odb, so that no wire changes) was first run by hand on eco-b-8's final database, with the B-stepping's functional constraints (``constraints/b/func.sdc``), eco-b-8's SPEF and the same 10 ps setup margin, as a variant beside ``b``, followed by the final report and GDS merge:

::

   [INFO FLW-0901] ECO: before, setup -2.91 ps at slow (TNS -5.8 ps), hold 23.50 ps at slow and 1.94 ps at fast
   [INFO FLW-0902] ECO: after, setup 10.93 ps at slow (TNS 0.0 ps), hold 23.50 ps at slow and 1.94 ps at fast
   [INFO FLW-0908] ECO: 30 cells swapped in threshold, none moved or added
   eco_apply: 30 cells swapped in threshold, wires and places kept

Its "before" figures equal the sign-off run's for eco-b-8 to 0.01 ps, hold at FF included, since this session reads the B-stepping's mode SDC. ``signoff run signoff/cabac_top_b.toml --only slack,electrical`` on that variant read setup at SS +10.9 ps and hold at FF +1.9 ps, and transition still failed at 19 pins (the swaps took two), worst 124.6 ps at ``_094048_/A``. ``make eco-b`` now runs this stage after its route and final report, and reports again afterwards. The stage's results were taken over from the trial, which ran the same commands on the same files, and ``eco_b.sha256`` was written for the new inputs by hand, so that ``make eco-b`` finds them current; eco-b-9 is eco-b-8 with this stage, and the B-stepping of record.

Most of the 19 pins are driven by logic cells that a threshold swap could speed up too, but flops are on the dont-use list (the scan flop ``word_flags[1]`` drives one of them), and the AXI4-Lite and syntax outputs need their drivers looked at. A swap pass for the transition misses, in this stage, is the next run.

Sign-off of eco-b-9 (``signoff run signoff/cabac_top_b.toml --record``, the sign-off run recorded at a3268ff):

::

   OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 19 pins over; worst _094048_/A 0.1246 ns (at most 0.11), _094046_/Y 0.1243 ns (at most 0.11)
   PASS  slack        36 of 36 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - B (eco-b-8)
     - B (eco-b-9)
   * - Setup, func, SS / TT / FF (ps)
     - -2.9 / +178.9 / +265.8
     - +10.9 / +178.9 / +265.8
   * - Hold, func, SS / TT / FF (ps)
     - +23.5 / +10.9 / +1.9
     - +23.5 / +10.9 / +1.9
   * - Worst signal slew, SS (ps), pins over 110 ps
     - 124.6, 21
     - 124.6, 19
   * - Cells swapped in threshold (ECO record)
     - 305
     - 331 (26 more: four of the 30 swaps were of cells that the ECO had added)

Our checks on eco-b-9 give what they gave on eco-b-8: scan shift 32 of 32, clock slew 67.4 ps, hold buffers 1.08%, SLVT 13.5%, notch 0, density 88.1% with 21 bins over. ``make eco-audit``: ``2550 added, 93 resized, 331 changed in threshold voltage only, 0 with like pins swapped, 45 moved (0.05% of 83180), 0 removed``, ``CHECK eco_audit FAIL 286 faults``, all of them clock nets' wires, as in eco-b-8. Both planted ECO faults failed the ``rtl`` proof again (``PASS faults 2 of 2 items passed``). The B views were built again from eco-b-9.

Threshold swaps for transition (eco-b-10)
-----------------------------------------

eco-b-9's stage swapped only for setup. ``flow/eco.tcl`` (db8634e) now takes transition first, in the same session and by the same rule (a twin of the same footprint and pins, chosen on the extracted wires, made by ``flow/eco_apply.py``). For each pin over the limit in ``report_check_types -max_slew``, its net's driver goes to its SLVT twin; where the driver is a flop or clock gate (the dont-use list), a clock-tree buffer or already SLVT, the driver of its slowest input is swapped instead, except behind a flop or clock gate, whose output transition does not follow its inputs. Output ports count by their net's driver. A swap that takes the worst hold slack at either corner below zero, or the worst setup slack at SS below its value before, is taken back. The setup swaps follow. A line of the report that names no pin or port stops the stage.

eco-b-10 is that stage run by hand (4 threads) on eco-b-8's routed database with eco-b-8's SPEF and the B-stepping's functional constraints, as a variant beside ``b``, then the final report and GDS merge:

::

   [INFO FLW-0901] ECO: before, setup -2.91 ps at slow (TNS -5.8 ps), hold 23.50 ps at slow and 1.94 ps at fast
   [INFO FLW-0912] ECO: transition round 0, 21 pins over the limit
   [INFO FLW-0915] ECO: _094046_ INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_SL for _094048_/A, driver transition 124.3 -> 89.2 ps
   [INFO FLW-0915] ECO: _077755_ AO22x1_ASAP7_75t_R -> AO22x1_ASAP7_75t_SL for _077757_/C, driver transition 117.5 -> 83.9 ps
   [INFO FLW-0915] ECO: _132903_ NAND2x1_ASAP7_75t_R -> NAND2x1_ASAP7_75t_SL for _132904_/B, driver transition 117.4 -> 87.7 ps
   [INFO FLW-0915] ECO: _077630_ INVx2_ASAP7_75t_R -> INVx2_ASAP7_75t_SL for _077755_/Y, driver transition 88.6 -> 67.5 ps
   [INFO FLW-0915] ECO: place13549 BUFx3_ASAP7_75t_R -> BUFx3_ASAP7_75t_SL for syn1_restart_mb[8], driver transition 101.9 -> 71.7 ps
   [INFO FLW-0915] ECO: place19580 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_SL for ...g_word[15].word_levels[34]$_DFF_P_/D, driver transition 63.0 -> 45.2 ps
   [INFO FLW-0915] ECO: place13569 BUFx3_ASAP7_75t_R -> BUFx3_ASAP7_75t_SL for axil_rdata[18], driver transition 99.8 -> 70.1 ps
   [INFO FLW-0912] ECO: transition round 1, 13 pins over the limit
   [INFO FLW-0916] ECO: 7 threshold swaps for transition (0 taken back), 13 pins still over the limit
   [INFO FLW-0902] ECO: after, setup 10.93 ps at slow (TNS 0.0 ps), hold 23.50 ps at slow and 1.94 ps at fast
   [INFO FLW-0908] ECO: 10 cells swapped in threshold, none moved or added
   eco_apply: 10 cells swapped in threshold, wires and places kept

The transition swaps also took most of the setup miss, so the setup swaps that follow needed three cells where eco-b-9 needed 30. ``signoff run signoff/cabac_top_b.toml --only timing,electrical`` on the variant (a working run, not a sign-off):

::

   OPEN  electrical   11 of 13 items passed, 162 s
        fail slew/func/SS: 13 pins over; worst hold28009/A 0.1181 ns (at most 0.11), place21088/A 0.118 ns (at most 0.11)
   PASS  slack        36 of 36 items passed, 164 s

Setup +10.9 / +178.9 / +265.8 ps and hold +23.5 / +10.9 / +1.9 ps (func, SS / TT / FF), as in eco-b-9. The 13 pins left lie on three nets that no threshold swap reaches:

.. list-table::
   :header-rows: 1

   * - Net's driver
     - Pins over 110 ps at SS
     - Why no swap takes it
   * - scan flop ``u_engine1...g_word[6].word_flags[1]`` (SDFHx1, QN) to ``place21088`` and ``hold28009``
     - 3, 118.1 ps
     - a flop is a tree sink, which the ECO keeps (dont-use list); its output transition follows its load only
   * - ``_099916_`` (OR3x1, already SLVT), four loads
     - 5, 114.6 ps
     - already SLVT, and its slowest input comes from another SLVT OR3x1
   * - ``place19579`` (BUFx5, already SLVT), 17 flops' D pins of engine 0's residual buffer
     - 5, 111.3 ps
     - the wire's resistance: the driver's own transition is 62 ps; the buffer before it was swapped (63 to 45 ps at its input), which took 0.4 ps

Each needs a larger cell or a buffer, so a new footprint and new wires: a second, small repair-and-route round on the routed B database.

eco-b-11 tried that round by hand on eco-b-10's final database: the B-stepping's repair session (``eco/b_stepping.tcl``) with eco-b-10's SPEF and both margins at 0, then its routing session (``eco/b_route.tcl``). The repair session changed only the three nets:

::

   [INFO FLW-0929] ECO B: 0 drivers of nets over the transition limit swapped to SLVT
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0923] ECO B: 4 cells added, 0 resized, 0 of like footprint swapped, 0 of 90760 moved (at most 1815)
   [INFO FLW-0927] ECO B: 903 signal nets with a pin over a router tile edge near the changes, routed afresh

The routing session was started twice, each time beside another run and marked as the first process for the kernel to end when memory ran out, and both times the kernel ended it in the router's first pass: at 4 threads beside the A-stepping's detailed route (25.4 GB resident, 20% of the pass, 0 violations so far), and at 6 threads beside the release's sign-off run of A (28.3 GB, 50% of the pass, 1,132 violations). The router's first pass went through the whole die (its progress counted to 50% and 70%) even for a few changed nets, so the round needs the machine to itself. After release 1.0 it was started alone at 12 threads: the first pass stopped at 70% (2,062 violations, 31.3 GB) on a pin without access point, ``DRT-1231`` on the scan enable of ``u_engine0.u_binarizer.u_residual.g_buffer[1].u_buffer.g_word[4].word_levels[13]``, a flop beside the new buffers, and a second attempt with that net routed afresh (as ``make eco-b`` does) passed that pin and reached 90% of its first pass with 568 violations after 35 minutes, when it was ended by hand for the end of the session. Whether the round routes clean, keeps hold and leaves the clock wires as they are is not known.


What was not run
----------------

Release 1.0 (run record Release 1.0) was built from an empty ``build/`` at a pinned thread count and repeated route-2, eco-3 and eco-b-8's route byte for byte or pass for pass. The second routing round for the B-stepping's last 13 pins (eco-b-11) did not get a routing session of its own. The flow's hold gap at FF, the SRAM arrival of engine 0's first context bank and the density miss were not worked on again: each needs a new placement or tree, so a new A database and a new B-stepping.
