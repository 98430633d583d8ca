Top, placement regions and the first routed top
===============================================

The top's spine overflowed in every global route of the first pass (groute-1 to groute-4), and the
top was never routed in detail. This record covers the runs that found the cause, moved the top's
logic into placement regions, and took the top through detailed route to GDS. Every run is on the
RTL of commit ``58e8016`` and its routed tile, on 8 threads.

Cause
-----

place-13 repeats the top's placement of the first pass on the current tree. It places at -56.2 ps,
and its picture shows what ``runs/top_placement.rst`` found before: the feeder's edge table
(``u_feeder/u_scan``, 2,752 flops) and its crossing stage sit in the east column and along the spine.
Counting the nets that cross the spine's cut at x = 293 um gives 521, against about 560 horizontal
tracks there at an adjustment of 0.15. The segment bus accounts for 240 of them and the feeder's
own nets for most of the rest.

Regions for the columns
-----------------------

Global placement now holds the units in regions (``placement_guides`` in ``flow/dmod_top.tcl``).
The feeder, ingest, registers and APB bridge go into the west column, the beam port and the dose
buffer into the east column below the keep-out. The flat netlist names only its registers, so each
gate has to be given a region. The first rule, the region of most neighbours (place-14), put the
dose buffer's occupancy adder into the west column next to the register that samples it, and its
path read -421.5 ps. Since place-15 a gate goes with the registers that its logic cone feeds, and
with those that feed it where the cone reaches two regions. The regions are removed before
legalizing, because the buffers of the later repairs belong to no region.

place-15 kept the feeder in the west column, but global route still overflowed (groute-5, 16,576
tracks). The router's own count showed where:

::

    [WARNING GRT-1285] 666 nets must cross the edge of the area from (0.0, 0.0) to (126.5, 243.6)
      um, but at these settings the router counts 659 tracks across it

Of the 668 nets across x = 126.5 um, 138 were scan links between spine taps, 216 the bus and 183
the taps' nets to the pins of ``u_tile_0`` and ``u_tile_7``:

* The chains ran through the spine in bands of two rows from west to east and back, so every band
  crossed the spine's length. A group wider than it is tall now goes in bands across it
  (``scan_bands_across`` in ``flow/dmod_top.tcl``). As first written (groute-6 and route-3), the
  change cut the bands along the wrong axis in every group, the tile's too. The tile's chains changed
  with it and its final setup moved from +48.3 to +41.8 ps. Since route-4 the setting is the top's
  alone, and the tile builds bit-identically to route-2 again. With the wrong axis, groute-6 still
  overflowed by 23,114 tracks.
* The taps drifted up to a tile's width away from their pins. Each column's taps now have a region
  in the spine between its two tiles, 2 um short of the channels on each side.

Two more faults showed in the regions' runs and were fixed before the route:

* Gates of no region can only go where no region is, which leaves the strips beside the keep-out and
  between the columns. In place-16 these were gates of high fanout that no cone reached, among them
  the feeder's skid control, and the feeder's paths went out to the keep-out and back (-1,509.1 ps).
  A gate that no load's cone reaches now takes the region of what drives it, and the core reset
  synchronizer and the stall root have a region of their own in the spine opposite the reset pin.
* Timing-driven placement added buffers as it went, which belonged to no region. On the reset net
  they made a chain back and forth along the spine (place-17, -2,759.6 ps). With regions the placer
  now weights nets by timing but leaves the netlist alone (``-keep_resize_below_overflow 0``), and
  a port counts with the region beside it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Global route
   * - place-13
     - no regions
     - -56.2
     - -2,827.7
     -
   * - place-14
     - west and east regions, gates by their neighbours
     - -421.5
     - -5,899.7
     -
   * - place-15
     - gates by their loads' cone
     - -251.0
     - -5,699.1
     - groute-5: overflow 16,576
   * -
     - chains across the spine
     -
     -
     - groute-6: overflow 23,114
   * - place-16
     - a region for each column's taps
     - -1,509.1
     - -1,550,908
     -
   * - place-17
     - region for the reset synchronizer and stall root
     - -2,759.6
     - -125,522.7
     -
   * - place-18
     - no buffers in global placement, ports with their region
     - -308.1
     - -8,753.0
     - groute-7: overflow 33

The worst path of place-18 is the dose buffer's occupancy to ``u_regs/buffer_words_q`` across the
die, before any repair but the placement's own buffering. The clock tree's repair mends it.

Route
-----

route-3 was the first top to route in detail, with no violation left. It still had the chains'
bands on the wrong axis, so route-4 repeats it with them corrected. route-4 went to the top's first
whole sign-off run (signoff-5), and route-5 carries the fixes that run called for (run record Whole
sign-off runs).

.. list-table::
   :header-rows: 1

   * - Stage (route-4)
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
     - Cell area (um2)
   * - global placement, ideal clocks
     - -194.7 / -15,051.6
     -
     - 38,067
     - 6,740.4
   * - clock tree, before repair
     - -258.4 / -31,728.1
     - -43.4
     - 39,406
     - 6,940.0
   * - clock tree, after repair
     - +20.9 / 0
     - +10.0
     - 43,218
     - 7,312.4
   * - global route, before repair
     - +12.3 / 0
     - -5.4
     - 43,218
     - 7,312.4
   * - global route, after repair
     - +49.2 / 0
     - +10.1
     - 44,746
     - 7,466.8
   * - final, extracted
     - +67.4 / 0
     - +9.0
     - 44,746
     - 7,466.8
   * - flat, with the routed tiles
     - +48.3 / 0
     - +9.0
     -
     -

Cells exclude taps, fill and macros. route-3 ended at +53.7 ps and +9.0 ps with 44,613 cells. In
route-4 the tree's repair added 3,481 hold buffers and global route's 1,515 more. Global route's
first routes overflowed by 42,800 tracks, and its extra rounds brought that to 36 tracks, with the
tightest gcell at 109% of what detailed routing can fill. Detailed route started from 3,312
violations and ended with none after nine rounds, and check_antennas found none. The top has
408,936 um of signal wire and 461,987 vias.

The flat run (``make flat-timing-top``) reads the final top and the routed tile in all eight
places, one corner a session. Its worst setup path lies inside a tile, at the tile's own +48.3 ps.
The registers of the top and of every tile see the clock between 344.4 and 406.8 ps at SS, a spread
of 62.5 ps against the 100 ps of the specification, and 34.9 ps at FF. The tiles' registers lie
within 374.5 to 392.3 ps and the spine taps within 355.8 to 406.8 ps. Hold in the flat run is
+11.1 ps at SS and +9.0 ps at FF.

What is open
------------

* The top's utilization by the plan's definition is 47.9% (target 54%), so its outline is too
  large, as the tile's (54.2% against 58%). The physical plan, section Outline at RTL freeze, gives
  the outlines that the targets call for.
* The regions hold global placement only. The picture of the routed top (``doc/top_layout.png``)
  shows the columns as intended, but nothing checks later that a unit stayed in its column.
* The cures against switching neighbours are still off for the top's global route.
