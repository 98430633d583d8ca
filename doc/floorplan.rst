Physical plan
=============

The block is built at two levels. ``dmod_tile`` is hardened once, as a block
of 61.56 x 109.608 um that routes on M1 to M6 and has its supply pins on M6.
``dmod_top`` places eight copies of it in two rows of four, with the edge-list
SRAMs in a column along the west edge and the dose-buffer SRAMs under the PLL
keep-out at the north-east. The top routes signals on M1 to M7 and carries the supply on
an M7/M8/M9 mesh. The flow runs through synthesis, floorplan, scan flop swap,
power grid and global placement at both levels. The tile goes on through scan
stitching, clock tree, routing and its GDS, and the top reads the views of the
routed tile.

The outlines are derived from the routed areas of the first full pass and of
the full-rate feeder's synthesis, as each section shows. The figures of the
layout are those of release 1.0 (run rel-1), unless a section names another
run.

Tile
----

Outline
~~~~~~~

The tile's outline is derived from its routed cell area, which the first
pass measured (run route-2: 3,841.0 um2, 8.6% over the scan netlist), at the
target of 58% of the core. The core then needs 3,841.0 / 0.58 = 6,622 um2.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
     - Source
   * - synthesized cells (21,118 cells, 4,803 flops)
     - 3,186.9 um2
     - ``build/dmod_tile/synth/count.rpt``
   * - routed on the first outline (run route-2)
     - 3,841.0 um2
     - ``build/dmod_tile/final/figures.rpt``
   * - core at 58%
     - 6,622 um2
     -
   * - core chosen, 60.48 x 108.27 um (1,120 sites, 401 rows)
     - 6,548.2 um2
     - ``build/dmod_tile/floorplan/floorplan.log``
   * - die with 0.54 um margins, 61.56 x 109.608 um
     - 6,747.5 um2
     - against the goal of 6,850 um2
   * - routed on this outline (run route-8)
     - 3,842.8 um2, 58.7% of the core
     - ``build/dmod_tile/final/figures.rpt``

The core is kept a little under 6,622 um2, because the cell area hardly moves
with the outline (+0.05% from route-2 to route-8). The height over the width
(1.78) is chosen so that two rows of tiles and the spine give the top a
height of 233.7 um, which the top's outline below needs. The south edge keeps
room for its 291 pins at a pitch of 0.205 um. The die's width is 1,140 sites
and an odd number of half M5 pitches (0.024 um), and its height an odd number
of half M4 pitches. A copy in R180 therefore keeps every pin on a track of the
top, because the tile's pins sit on their tracks' offset of 0.012 um.

Pins
~~~~

All tile ports are registered, so the pins are spread evenly and in the order
of the data flow along their edges:

* South edge, on M5: the segment bus (flags, ``seg_first``, ``seg_last``,
  ``seg_x`` from crossing 0 to 15), ``stall``, ``clk_core``, ``rst_n``,
  ``tile_index``, the calibration port, the dose outputs and the scan pins.
  These are 291 pins over 59.56 um, at a pitch of 0.205 um.
* West edge, on M4: ``w_dose_i``, ``w_dose_o``, ``w_prox_i``, ``w_prox_o``.
* East edge, on M4: ``e_dose_o``, ``e_dose_i``, ``e_prox_o``, ``e_prox_i``.

The exchange pins lie between 8 and 48 um above the south edge, and each
``e_*_o`` bit has the height of the ``w_*_i`` bit that it feeds. Neighbours in
a row therefore join by straight wires across the channel. Because both rows
turn their south edge to the spine, the exchange between ``u_tile_3`` and
``u_tile_4`` runs round the east end of the spine, over 29 to 155 um with up to
two buffers on route-9, and keeps 491 ps of setup slack (design review, R27).

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - vertical straps
     - 0.12
     - 5.4
   * - M6
     - horizontal straps, pins of the block
     - 0.288
     - 5.4

Taps are placed at a distance of 25 um, inside the kit's limit of 30 um.

Scan chains
~~~~~~~~~~~

The tile has four chains on ``clk_core``, from ``scan_in[i]`` to
``scan_out[i]``. They are stitched by location after the first global
placement. The flops are cut by x into four strips of equal count (1,200 or
1,201 flops each). Each chain runs north through the west half of its strip
and back south through the east half, in bands of two rows, so that both of its
ends lie near the scan pins on the south edge. ASAP7's scan flop has only
``QN``, so every link of a chain inverts. The order is written to
``build/dmod_tile/scan_stitch/chains.txt``, one flop a line with its chain and
position, for the scan shift simulation.

``scan_en`` reaches 4,810 pins, the 4,803 flops and the seven clock gates.
Placement's repair had left it as a chain of buffers ten deep (679 ps from the
pin at SS). The stitching stage rebuilds it as a tree by location, with a root,
8 branch buffers and 128 leaf buffers of at most 40 pins each, 241 ps deep.

Top
---

Outline
~~~~~~~

The outline is derived from the routed areas with the full-rate feeder. The
plan's utilization counts the cell area of the top and of every tile plus the
SRAM area, over the core less the PLL keep-out, and the target is 54%.

.. list-table::
   :header-rows: 1

   * - Part
     - Area (um2)
     - Source
   * - top's own cells, synthesized (47,347 cells, 13,010 flops)
     - 7,275.1
     - ``build/dmod_top/synth/cells.rpt``
   * - top's own cells, routed, at the ratio 1.33 of the first pass
     - 9,700
     - route-7: 5,770.7 synthesized, 7,668 routed
   * - eight tiles at 3,842.8 each (run route-8)
     - 30,742
     - ``build/dmod_tile/final/figures.rpt``
   * - eight SRAMs of 16.72 x 42 um
     - 5,618
     -
   * - sum
     - 46,060
     -
   * - core less the keep-out at 54%
     - 85,296
     -
   * - core with the 45 x 45 um keep-out
     - 87,321
     -

The height is set by the two tile rows and the spine between them,
2 x 109.608 + 11.78 um, with the core margins of 1.08 um and the macro grid of
0.432 um on top: 233.712 um. A core of 87,321 um2 at that height is 377 um
wide, a die of 1.62:1. We take the die a little narrower, 373.248 um (1.60:1),
so that utilization stays above 54% with 7% less top area than estimated.

.. list-table::
   :header-rows: 1

   * - Across (west to east)
     - Width (um)
   * - core margin
     - 1.08
   * - west column (edge-list SRAMs, ingest, registers, APB, feeder)
     - 67.6
   * - four tiles
     - 4 x 61.56
   * - three channels
     - 2.808, 2.376, 2.808
   * - gap to the east column
     - 4.25
   * - east column (keep-out, dose buffer, packer, beam port)
     - 45.0
   * - core margin
     - 1.08

The columns follow the data flow. The stream enters on the west edge and is
written into the edge-list SRAMs, which the feeder reads. The feeder drives the
segment bus along the spine, the tiles return their doses to taps in the spine,
and the packer, the dose buffer and the beam port lie at the east end. The
feeder is four fifths of the top's own logic, so the west column is the densest
part of the die. At the areas above we expected about 62% of its row area to be
cells, where the tile routes at 58.7% with one metal layer less. Route-9 came
to 65.8% in the west column, 43.2% in the spine and 14.4% in the east column,
which holds the keep-out, the dose buffer's SRAMs right under it, the packer
and the beam port (design review, R30). Detailed routing is clean.

The channels between tiles carry only the neighbour exchange, straight M4
wires between facing pins, and hold no rows, so they are narrowed to a
setting of 2.592 um (six grid steps). The tile pitch of 64.152 um, snapped to
the grid, gives channels of 2.376 to 2.808 um. The channels of the first
outline were 5.8 to 6.3 um. The spine, 11.78 um,
holds the segment taps and the return taps.

Macros
~~~~~~

Every macro is found by query and placed on a grid of 0.432 um, which is a
whole number of sites and of M4 and M5 tracks:

* ``u_tile_0`` to ``u_tile_3`` north of the spine, west to east, in R0.
  ``u_tile_7`` to ``u_tile_4`` south of it, west to east, in R180. The spine is
  11.78 um and the channels between tiles 2.376 to 2.808 um.
* The edge store's four SRAMs (``u_edge_store/u_ram_*/u_macro``) are stacked
  against the west edge of the core, centred on the spine, in MY so that their
  pins face the logic to the east.
* The dose buffer's four SRAMs stand in two columns right under the keep-out,
  1.128 um below it. ``u_ram_0`` and ``u_ram_1`` are in MY and ``u_ram_2`` and
  ``u_ram_3`` in R0, so the two columns turn their pins to each other across a
  gap of 11.4 um for the packer and the buffer control. In the first outline
  they stood at the south-east corner, 50 um from the nearest VDD bump, and
  dropped the most of the die (2.42% of VDD, run signoff-8). Under the keep-out
  they lie nearer the spine, and ``u_ram_3`` sits between two VDD bumps of the
assumed grid. ``u_ram_2`` is still 49 um from its nearest VDD bump and drops
1.44% of VDD (partial run signoff-10), against 2.42% in the first outline.

Rows stop 3 um short of the tiles on their sides and 1.08 um above and below
them. No cell lands in a channel, and the spine keeps 9.8 um of rows for the
segment and stall taps beside each tile's pins. Rows, taps and every shape of
the grid stop at the keep-out, which carries a placement blockage and an
obstruction on each routing and cut layer.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Stretch
   * - west
     - M6
     - ``s_axis_*``
     - the whole core height, over the edge-list SRAMs
   * - east
     - M4
     - ``beam_*``
     - the 60 um under the dose buffer
   * - south
     - M5
     - ``pclk``, ``apb_*``
     - under the west column
   * - south
     - M5
     - ``rst_core_n``, ``preset_n``, ``clk_core``, ``scan_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - the channel between ``u_tile_6`` and ``u_tile_5``

The AXI pins are on M6 because the SRAMs block M1 to M4 along the west edge.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5, M6
     - straps over the top's own rows
     - 0.12, 0.288
     - 5.4
   * - M7
     - vertical mesh, joined to each tile's M6 pins
     - 0.544
     - 10.8
   * - M8
     - horizontal mesh
     - 2.0
     - 6.3
   * - M9
     - vertical mesh, pins of the block
     - 2.0
     - 6.25

Each SRAM gets M5 straps of 0.12 um at a pitch of 2.16 um across its M4 supply
pins, joined to the core's M6 straps, and the core's M6 to M9 straps run on over
the macro. The core grid leaves out every layer that a macro grid draws on, so
an M8 pair of the macros' own, as first drawn, cut the core's M8 over them (run
record Whole sign-off runs). Every eighth M9 pair lies under a column of
the assumed bump grid. M8 and M9 carry no signals, so their pairs stand dense.
At pitches of 25.2 and 50 um the top dropped 9.4% of VDD, most of it along M8
and M9 between the bumps (run record Whole sign-off runs). Vias between M6 and M7 use a cut pitch of 0.078 um and those
between M8 and M9 one of 0.114 um, because the default via arrays break the
kit's cut spacing.

The chip may draw wide metal up to the edge of the PLL keep-out, so every
shape of the top keeps from the keep-out the spacing that the technology LEF
asks against a wide shape on its layer: the widest entry of a routing layer's
spacing table (1.0 um on M8 and M9, 0.072 um on M4 to M7) and the default
spacing of a cut layer. pdngen stops the straps at the keep-out's
obstructions, but it ends the seven M8 VDD straps beside it 0.896 um short of
its west edge. The grid stage therefore trims every supply shape that comes
too close right after pdngen, ahead of the grid checks. The M8 straps then end
1.000 um from the keep-out, and each of their M7-M8 vias keeps 4 of its 7 cut
columns. The stage stops when a shape stays too close, and
``make check-keepout-grid`` measures the grid's DEF before placement (run
record Keep-out spacing at the grid stage).

Clocks
------

``clk_core`` enters in the south channel between ``u_tile_6`` and
``u_tile_5`` and runs up the channel to the middle of the spine. From there the
tree goes along the spine to the eight tile clock pins and into both columns.
``pclk`` enters under the west column and stays there with the APB bridge.
The top's tree is bounded at 60 ps and counts the tiles' insertion delay from
their views. The SRAMs' clock pins are held off the net while it is built, and
then each joins the leaf net of its nearest register through a buffer of its
own. The registers of the top and of all tiles see the clock within 65.7 ps of
each other at SS and 45.4 ps at FF (run rel-1, flat).

The tile's tree is built from its south clock pin with LVT buffers (``BUFx4``,
``BUFx8`` and ``BUFx12``, and a ``BUFx16f`` root), with clock wires estimated
on M5 and the skew bounded at 40 ps. It has six levels and 166 leaf buffers,
and passes through the seven clock gates, which the clock reaches about 130 ps
ahead of the registers. The registers see the clock 192 ps after the pin at SS
and 118 ps at FF, within 10 ps of each other (run signoff-2). The slew at the
clock pins is 25 ps at TT, against the limit of 60 ps.

Results
-------

The figures below are those of release 1.0 (run rel-1: route-8 for the tile,
whose DEF is bit-identical to the one of that run, and route-10 for the top).
Global placement is timing-driven with the functional constraints of the
level, and slew, capacitance and fanout are repaired right after it. Timing at
placement is at SS with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dmod_tile``
     - ``dmod_top``
   * - synthesized cells (without macros)
     - 21,118
     - 47,347
   * - flops
     - 4,803
     - 13,010
   * - SLVT share after synthesis
     - 3.1%
     - 8.4%
   * - placed cells (without taps and macros)
     - 21,796
     - 49,659
   * - placed cell area (um2)
     - 3,613.8
     - 8,409.7
   * - core area (um2)
     - 6,548.2
     - 85,866.1
   * - plan utilization at placement
     - 55.2%
     - 51.2%
   * - WNS / TNS at global placement (ps)
     - +35.5 / 0
     - -169.6 / -13,123.5

The synthesis figures are in ``build/LEVEL/synth/count.rpt`` and the placement
figures in ``build/LEVEL/place/utilization.rpt`` and ``slack.rpt``. With ideal
clocks the top misses at placement on the feeder's front end, and the repair
after the clock tree recovers it.

Layout stages
~~~~~~~~~~~~~

Both levels run the same stages. After global placement the level is
stitched, its port buffers are inserted and it is legalized. At the top each
port's buffer is then kept from later repair, because the setup repair removes
buffers that carry no slack and sign-off wants a buffer between every port and
the logic. The clock tree, global route, ECO and final stages each time the
slow and the fast corner in one session, and read the port budgets again once
their parasitics are in. Setup is repaired at SS with a margin of 10 ps and
hold at FF with the level's hold margin (10 ps at the tile, 6 ps at the top),
after the tree and again on the global routes. The ECO stage extracts the routed database and repairs what is still
below either margin, with every other cell locked. The final stage fills every
row, writes the database and the DEF, and extracts the parasitics for its
reports and for the views, which are written one corner a session.

.. list-table::
   :header-rows: 1

   * - Stage
     - Tile setup / hold (ps)
     - Tile cells
     - Top setup / hold (ps)
     - Top cells
   * - clock tree, before repair
     - +1.8 / -27.6
     - 22,399
     - -206.4 / -54.5
     - 50,950
   * - clock tree, after repair
     - +29.7 / +10.0
     - 23,678
     - +52.1 / +10.0
     - 56,186
   * - global route, after repair
     - +33.1 / +10.0
     - 23,835
     - +28.1 / +10.0
     - 57,115
   * - routed, extracted, before the ECO
     - +36.3 / +9.2
     - 23,835
     - +36.1 / +5.6
     - 57,115
   * - final, after the ECO
     - +36.3 / +12.0
     - 24,162
     - +36.1 / +13.1
     - 59,065
   * - sign-off (signoff-11, signoff-12)
     - +40.7 / +11.6
     -
     - +36.9 / +12.5
     -

Setup is at SS and hold at FF. Cells exclude taps and fill. Global routing
ends with 1 track of overflow in the tile and 8 at the top, all in the spine,
and detailed routing ends with no violation and no antenna violation at both
levels, after the ECO as before it. The top's ECO added or resized 1,950 cells
and routed 3,792 nets again. The SLVT share is 2.3% in the tile and 5.5% at the
top. Flat timing of the top with every tile copy's netlist and extraction
reads +31.3 ps of setup at SS and +12.0 ps of hold at FF, and the tiles' own
registers read the same hold as the tile alone (+33.5 ps at SS, +12.0 ps at
FF). Every register of the top and the tiles sees the clock within 65.7 ps at
SS and 45.4 ps at FF. The tile's flow from synthesis to GDS and views takes
about 70 s on 8 threads, the top's about 6 minutes, a whole sign-off run of
the tile about 35 minutes and of the top about 90.

Release 1.2's top
~~~~~~~~~~~~~~~~~

The division queue of 36 and the rotation register add 2,460 flops to the
feeder, and the top's own logic grew by 18% in synthesis. We kept the
outline. The top's cells now fill 56.5% of the core less the keep-out by the
plan's definition (``make check-layout-top`` on route-12), against 54.5% in
release 1.1, so the die stays at 373.248 x 233.712 um and no growth toward
the die goal of 92,000 um2 was needed. The tile is release 1.1's, rebuilt bit
for bit. The figures are those of route-12, which the release build repeats.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dmod_top`` 1.1 (route-10)
     - ``dmod_top`` 1.2 (route-12)
   * - synthesized cells (without macros)
     - 47,347
     - 55,904
   * - flops
     - 13,010
     - 15,470
   * - placed cells, placed cell area (um2)
     - 49,659, 8,409.7
     - 58,792, 10,096.8
   * - plan utilization at placement
     - 51.2%
     - 53.2%
   * - WNS at global placement (ps)
     - -169.6
     - -123.0
   * - clock tree, before repair (setup / hold, ps)
     - -206.4 / -54.5
     - -168.7 / -66.4
   * - clock tree, after repair
     - +52.1 / +10.0
     - +33.5 / +10.0
   * - global route, after repair
     - +28.1 / +10.0
     - +27.0 / +10.0
   * - routed, extracted, before the ECO
     - +36.1 / +5.6
     - +26.8 / +5.9
   * - final, after the ECO (cells)
     - +36.1 / +13.1 (59,065)
     - +26.8 / +12.2 (68,897)
   * - global route overflow
     - 8 tracks
     - 24 tracks, in the spine
   * - final cell area (um2)
     - 9,368
     - 11,078

Global routing leaves 24 tracks of overflow, all in the spine between
x = 135 and 298 um, where release 1.1 left 8, and detailed routing ends with
no violation. The worst setup paths are discussed in the feeder design notes
(section Open points).

The job slots that followed route-12 (release 1.2 as built in rel-5) add 781
flops, mostly the ingest's job registers and the feeder's job constants for
two more slots, on the same outline and regions. route-14 is that top; rel-5
repeats it bit for bit.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dmod_top`` (route-12, first build)
     - ``dmod_top`` 1.2 (route-14)
   * - synthesized cells (without macros), flops
     - 55,904, 15,470
     - 59,323, 16,251
   * - placed cells, placed cell area (um2)
     - 58,792, 10,096.8
     - 62,207, 10,645.4
   * - plan utilization at placement, routed
     - 53.2%, 56.5%
     - 53.9%, 57.4%
   * - WNS at global placement (ps)
     - -123.0
     - -175.0
   * - clock tree, before / after repair (setup / hold, ps)
     - -168.7 / -66.4, +33.5 / +10.0
     - -248.9 / -59.5, +13.8 / +12.6
   * - global route, after repair
     - +27.0 / +10.0
     - +29.1 / +13.0
   * - routed, extracted, before the ECO
     - +26.8 / +5.9
     - +34.1 / +2.9
   * - final, after the ECO (cells)
     - +26.8 / +12.2 (68,897)
     - +34.1 / +13.8 (74,566)
   * - global route overflow
     - 24 tracks, in the spine
     - 3 tracks
   * - final cell area (um2)
     - 11,078
     - 11,828

The hold figures of route-14 are read with the top's hold margin of 13 ps,
which route-12 did not have. Global routing of route-14 leaves 3 tracks of
overflow (the last congestion report names two gcells, at the spine's east
end near x = 298 um and in the west column near x = 71 um), and detailed
routing ends with no violation (signoff-29, ``routing``).

Release 1.3's top
~~~~~~~~~~~~~~~~~

Release 1.2 read 57.4% by the plan's definition, 3.4 points over the target,
so release 1.3 takes area out of the top and widens the die (run record Area
recovery of the top). The height stays at 233.712 um, since it is two tile
rows and the spine, and the spine can't exceed the 12 um of a channel. The
aspect window then bounds the width at 1.65 x 233.712 = 385.6 um, or
385.344 um on the macro grid (892 steps of 0.432 um). The 12.096 um gained
go to the west column, 79.75 um wide in place of 67.75, where the feeder had
filled two thirds of the rows. The tiles, the spine and the east column
move east with the core's edge, so channels, pins and the keep-out corner
keep their places relative to the macros. The die is 90,058 um2, inside the
die goal of 92,000 um2. The bump grid is unchanged, since its pitch of 50 um
from (12.5, 25) um reaches no new bump column before x = 412.5 um.

.. list-table::
   :header-rows: 1

   * - Part
     - Area (um2)
     - Source
   * - top's own cells, routed (66,776 cells)
     - 11,217.6
     - ``make check-layout-top`` on route-15
   * - eight tiles at 3,842.8 each
     - 30,742.3
     - release 1.1's tile
   * - eight SRAMs
     - 5,617.9
     -
   * - sum
     - 47,577.8
     -
   * - core of 383.184 x 231.39 um less the keep-out (88,664.9 - 1,921.9)
     - 86,743.0
     -
   * - plan utilization, routed
     - 54.8%
     -

Routed at 54.0%, the top would hold 10,481 um2 of its own cells, only 67 um2
more than its synthesized netlist (10,413.6 um2). The clock tree (173 um2),
the slew and capacitance buffers (256 um2), the scan enable tree (88 um2)
and setup and hold repair (330 um2) come on top, so 54.0%
can't be reached on this outline by the layout alone. It needs a smaller
netlist (run record Area recovery of the top, section What limits the
figure). At placement the top reads 52.1%. The global route's final congestion
report totals 63 (37 on M4, 18 on M2, 8 on M6), and detailed routing ends
with no violation.

The top's global placement holds the units in regions that are removed before
legalizing: the feeder, ingest, registers and APB bridge in the west column,
the beam port, packer and dose buffer in the east column, each column's spine
taps in the spine between its two tiles, and the core reset synchronizer and
the stall root opposite the reset pin. Each gate goes with the registers that
its logic cone feeds. Without the regions the feeder spilled along the spine
into the east column and the spine's global route overflowed (run record Top,
placement regions and the first routed top). The top's repairs bound every
wire at 120 um, since a net that no timed path reaches gets no slew in the
layout's timer (run record Closure on the new outline).

Release 1.6's top
~~~~~~~~~~~~~~~~~

Release 1.6 deepens the feeder's division queue from 36 to 60 entries (feeder
design notes, section Front end), and the top's own logic grows from 59,863
to 67,027 cells in synthesis. The outline stays as it was, and the top now
misses its utilization target.

.. list-table::
   :header-rows: 1

   * - Part
     - Area (um2)
     - Source
   * - top's own cells, routed (75,567 cells)
     - 12,794.5
     - ``make check-layout-top`` on rel-12's top
   * - eight tiles at 3,842.8 each
     - 30,742.3
     - release 1.1's tile
   * - eight SRAMs
     - 5,617.9
     -
   * - sum
     - 49,154.7
     -
   * - core of 383.184 x 231.39 um less the keep-out (88,664.9 - 1,921.9)
     - 86,743.0
     -
   * - plan utilization, routed
     - 56.7%
     -

The queue's 24 more entries of 88 bits cost 1,275 um2 in synthesis and
1,511 um2 routed against release 1.5's top (11,283 um2). The die can't grow
enough to absorb them. At the locked ceiling of 92,000 um2 the core would
gain about 1,940 um2, and the top would read 55.4%, still more than a point
over 54%. Reaching 54.0% on the present outline needs 2,313 um2 less of the
top's own cells, which a narrower queue entry or fewer cells elsewhere in
the feeder would have to give. The item is open in ``signoff/pending``
(``top_utilization``). At placement the top reads 53.9%, and the global
route ends with an overflow of 85 tracks on 81 gcell edges, which the
detailed route clears with no violation. The layout's final report at SS gives setup +50.9 ps and hold
+21.6 ps, and hold +6.8 ps at FF.
