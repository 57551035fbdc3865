Polygon die or bounding box
===========================

The outline is a 1.6:1 rectangle less a north-east notch of 30% of the width by 40% of the
height. ``flow/outline.tcl`` sizes it for 54% utilization of the L-shaped core from the estimated
cell and macro areas. At 7,700 um2 of cells and 6,594 um2 of macros it gives a die of
225.72 x 140.94 um with a 67.50 x 56.16 um notch, and an L-shaped core of 26,098 um2 inside a
2.16 um margin. That is 54.8%, since the upper core edges round down to the SRAM pin tracks. The
plan's first estimate of 219 x 137 um left out the margin, which would have put the core at 57.5%.

Nothing of ours may lie in the notch. We tried both ways of making sure of that: a polygon die,
and the bounding box with the notch blocked. Both runs used a placeholder netlist with the final
ports, the 13 macros under their instance names and about 2,300 flops, since the RTL was not
written yet.

What was run
------------

A short OpenROAD script took the synthesized netlist through ``initialize_floorplan`` with a
six-vertex die and core, tap cells, the platform's grid, ``place_pins`` without constraints,
global and detailed placement, clock tree, global and detailed routing and ``write_def``. Every
step accepted the polygon, the grid stayed out of the notch, and the routed DEF kept the polygon:

::

   DIEAREA ( 0 0 ) ( 0 137160 ) ( 153360 137160 ) ( 153360 82080 ) ( 219240 82080 ) ( 219240 0 ) ;

The same netlist then went through our flow (``make place``) once with each die. With the
polygon die, pin placement stopped as soon as it had the edge regions of ``flow/pins.tcl``:

::

   [INFO PPL-0067] Restrict pins [ nal1_tdata[0] ... ] to region 42.12u-79.00u at the RIGHT edge.
   Error: io_placement.tcl, 21 vector::_M_range_check: __n (which is 7542) >= this->size() (which is 7542)

The pin groups by edge are part of the specification, so a die that pin placement cannot constrain
does not serve.

================================  =================  ==================
stage                             polygon die        bounding box
================================  =================  ==================
floorplan, rows only in the L     passes             passes
macros, taps, power grid          passes             passes
pins by group and edge            crashes (PPL)      passes
global and detailed placement     passes (probe)     passes
clock tree, global route          passes (probe)     passes, 0 overflow
detailed route                    passes (probe)     passes, 0 markers
GDS                               not reached        written
================================  =================  ==================

Decision
--------

The die is the bounding box. The core is the L, so ``initialize_floorplan`` makes no row in the
notch. ``flow/floorplan.tcl`` puts a hard placement blockage and an obstruction on every routing
layer (M1 to M9 and the pad layer) over the notch. With those in place ``pdngen`` left no supply
shape there, where the platform's grid in the bounding-box probe, without them, ran 284 shapes
across it. The flow fails if a row,
a supply shape or a cell reaches into the notch (``flow/floorplan.tcl``, ``flow/pdn_check.tcl``),
and ``scripts/check_floorplan.tcl`` holds the placed database to the same rules.

The bounding-box flow then ran on to GDS with the placeholder netlist. Global routing ended
with no overflow, detailed routing with no marker, and the grid's own analysis read 0.79% of drop.
In the GDS the notch holds no shape on any metal or via layer. It holds only the die boundary
(235/0) and the notch's placement blockage, which the DEF reader writes to 31/0 together with the
soft blockages.

A larger placeholder of 46,000 cells (6,079 um2 of cells and taps, 48.6% of the core with the
macros) went through ``make place`` in 11 minutes at four threads, synthesis included. Global
routing of that placement used 16% of the resources, with no overflow on any layer:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              571322        172537           30.20%             0 /  0 /  0
   M3              737474        183822           24.93%             0 /  0 /  0
   M4              566854         97742           17.24%             0 /  0 /  0
   Total          3457069        549659           15.90%             0 /  0 /  0

Open points
-----------

- Neither die was taken through DRC or LVS, and the real RTL has not been placed yet.
- The placement blockages reach the GDS on 31/0, a layer outside the platform's map. Whether
  the hand-off GDS should drop them is still to be settled.
- An abstract written from this database would carry the notch obstructions, which would close
  the notch to the rate-control processor's SRAMs at the chip level. The hand-off LEF must leave
  the notch free, so its obstructions have to be cut to the L before delivery.
- The polygon die should be tried again on a later OpenROAD, since only the constrained pin
  placement failed.
