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

In route-2 the per-corner read did not bring the two figures within 2 ps. The flow's final report gave -2.72 ps at FF and sign-off +0.51 ps, on the same endpoint (``scan_in[16]`` into a flop behind a clock gate), 3.2 ps apart. The cause of that difference was not found; sign-off sets its own via resistances before extraction, which the flow does not.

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

B-stepping
----------

``make signoff`` ran the B-stepping's ECO beside A's sign-off run. Before routing it swapped 446 drivers to SLVT, added 53 cells, moved none of 88,210, and removed the wires of 44 changed nets and 10,894 nets over a router tile edge. Its detailed route was then killed by the kernel for memory (25.7 GB resident, beside A's sign-off run) three minutes into the first pass (eco-b-1), so B's sign-off run, own checks and the ECO audit failed for want of a database. ``make eco-b`` was started again alone at 12 threads. Its first router pass stood at 60% with 17,416 violations when this record was written, so the B-stepping has no routed database, sign-off run, audit or record here.

What was not run
----------------

Place-6 stopped after placement, since it was already worse. The routed A database had no ECO, so ``make eco`` (the A-stepping's ECO stage with the tile-edge reroute) has not been shown to route clean, and the count of instances that it moves (11 of 87,426 on route-1, before routing, eco-2) is the only figure of it. The B-stepping's sign-off, ECO audit on a real database, ECO record, views, equivalence and ``--release`` runs were not run. CI was not run again after 88186ea. The trials ran on the netlist of route-1's synthesis (before the release command), route-2 on the new one.
