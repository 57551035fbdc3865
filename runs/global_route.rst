Global route after the repairs
==============================

rel17, the first build of the scan reorder that starts and ends every chain near the register mean (run record Scan chain ends and the record), stopped at global route. This record gives the cause, the change to the global route stage, the trials that decided it and the A-stepping that was routed from it (rel18).

rel17's stop
------------

rel17's global route stage ran ORFS's own sequence: a first route of the whole netlist, then a slew repair on its parasitics, an incremental route of the nets that the repair touched, a timing repair and a second incremental route. The first route ended with no overflow after three of its extra rounds (877,361 um). Setup on its parasitics was -149.1 ps (g18d's figure of the same database). The slew repair then put 759 buffers on 377 nets, and the timing repair ended at +2.7 ps setup and put 68 hold buffers. The incremental route after it ended with::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

with one track over (capacity 18, usage 19) at (76.95, 34.77) um, in engine 0's coefficient-buffer band. An incremental route reroutes only the nets that a repair touched: it cannot move another net out of a gcell that the first route had filled, so a handful of new cells there is enough to stop the stage. ORFS stops on it, and its ``-allow_congestion`` argument in ``GLOBAL_ROUTE_ARGS`` reaches only the first route.

The change
----------

``flow/grt_pre.tcl`` switches ORFS's own repairs off (``SKIP_INCREMENTAL_REPAIR``), and ``flow/grt_post.tcl`` runs them in ORFS's order, each followed by an incremental route. Where an incremental route stops on overflow, the stage routes the whole netlist again, with the rounds that remove overflow, and that route stops the stage if overflow remains. After the repairs, pins still over the transition limit get a slew repair and an incremental route, two rounds at most.

``flow/grt_pre.tcl`` also sets the dont-use list before its slew repair on the placement's estimate. ORFS sets it only after its first route, and the resizer keeps the buffer list that it first finds, so the stage's repairs could use ``HB1xp67``, which the flow forbids (``*xp*_ASAP7*``).

Trials
------

Each ran the global route stage alone on rel17's tree stage results (``make grt``, 10 threads, build folder at this checkout; ``4_cts.odb`` as rel17's, whose inputs equal this commit's by the stage stamps):

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Result
   * - g18a
     - the whole netlist routed once after all repairs; dont-use list not set before the first slew repair
     - no overflow (two extra rounds, 876,258 um), setup -4.9 ps, hold +10.8 ps; 6 pins over the transition limit, the worst ``wire30220/A`` at 226.1 ps behind ``wire30221``, an ``HB1xp67`` (4 in the database, none in the tree stage's); not routed
   * - g18b
     - dont-use list set; the whole netlist routed after all repairs, then slew repair and a route of the whole netlist in turn, three routes at most
     - no overflow; 73, 9 and 12 pins over the transition limit after the three routes (894,029 to 891,255 um), each route moving nets that the repairs had left inside the limit; densest bin 71.7%; not routed
   * - g18c (rel18)
     - this commit: a route of the whole netlist only after an incremental route that leaves overflow
     - no incremental route left overflow, so no route of the whole netlist ran; 0 pins over the transition limit, setup +1.2 ps, hold +10.9 ps on the estimate; densest bin 70.9% placed, 71.2% expected for the B-stepping; 27 min
   * - g18d
     - this commit's post-route script with g18a's pre-route script (no dont-use list before the first slew repair), 1 thread, in a folder of its own, to see the overflow path run
     - reproduced rel17's stop: first route 877,361 um, setup -149.1 ps, 68 hold buffers from the timing repair, whose incremental route left a gcell over capacity (FLW-0976); the route of the whole netlist then ended with no overflow (878,883 um); after the last repair 0 pins over the transition limit, setup +2.5 ps, hold +0.7 ps on the estimate, densest bin 68.7% placed, 69.1% expected for the B-stepping; not routed

With the dont-use list set, the pre-route slew repair put 528 buffers on 180 nets (197 on 147 nets in g18a), the repair after the first route 1,045 on 489 nets and the timing repair 69 hold buffers; the last repair buffered 18 output ports and 46 long nets of gates and flops, and its setup repair went from -20.7 to +1.2 ps.

Still open
----------

* g18c did not need the route of the whole netlist; g18d shows that path on rel17's stop, with hold at +0.7 ps on the estimate against the 14 ps that the repair aims at, since the whole route came after the hold repair.
* rel18's detailed routing (``make eco`` at 60ec61e, 14 threads) was in its first iteration (2,317 violations at 80%, 35.6 GB) when this record was written; it has no routed database, sign-off run or record yet.
* The densest bin after global route is 70.9% placed and 71.2% expected for the B-stepping, over the 70% of ``check-utilization``, which stands in ``signoff/pending`` since release 1.1. rel15's global route read 66.6% expected, but its tree stage used ``HB4xp67`` for hold (run record Scan chain ends and the record).
