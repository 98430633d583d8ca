Integration notes
=================

``dmod_top`` is a hard partition of 389.2 x 243.6 um on ASAP7. It holds its
own logic, eight instances of the hardened ``dmod_tile`` and eight
``fakeram_256x64`` macros. Signals route on M1 to M7, and the M8/M9 mesh
carries the supply. The partition is fed from flip-chip bumps on M9 and leaves
a 45 x 45 um corner free for the chip's PLL.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the top with the tile's layout merged in
   * - LEF
     - abstract of the top: outline, pins, obstructions up to M9
   * - Liberty
     - one view per corner (slow, typical, fast), each written in a session
       of its own
   * - Netlist
     - hierarchical: the top, with ``dmod_tile`` as a module of its own
   * - SPEF
     - one per corner, the top and each tile instance
   * - SDC
     - ``dmod_top`` in modes ``func`` and ``shift`` (timing constraints,
       Files)

The sign-off results of the tile and the top go with the views. Figures of
paths through the SRAMs rest on the macro's typical-only view and are
estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
     - Relation
   * - ``clk_core``
     - 941 ps
     - 5.0 ns
     - asynchronous to ``pclk``
   * - ``pclk``
     - 10.0 ns
     - 5.0 ns
     - asynchronous to ``clk_core``

Both clocks enter on the south edge. The partition's own tree balances the top
against the tiles' insertion delay, so the chip sees one clock pin per clock.
The clocks need no phase relation, because the APB bridge synchronizes every
crossing.

Resets
------

``rst_core_n`` and ``preset_n`` are active low and may be asserted at any time.
Each is released through two-stage synchronizers in the domains it reaches, so
the release needs no timing at the chip level. ``clk_core`` must run while
``rst_core_n`` is low, for at least 8 cycles, because the flops behind the
synchronizers reset synchronously. In shift mode (``scan_mode`` high) the reset
pins drive the resets directly and are under the tester's control.

Port budgets
------------

The budgets below are the external delays that the chip must meet. They count
from the mean clock arrival at the partition's registers, so the chip does not
see the partition's clock insertion delay. Minimum delays are 0. Each input is
modelled as driven by ``BUFx2_ASAP7_75t_L`` and each output as loaded by
5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` in and out
     - ``shift`` in and out
   * - ``s_axis_*``
     - ``clk_core``
     - 375 ps
     - 2000 ps
   * - ``beam_*``
     - ``clk_core``
     - 470 ps
     - 2000 ps
   * - ``apb_*``
     - ``pclk``
     - 4500 ps
     - 2000 ps
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk_core``
     - 376 ps
     - 2000 ps
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``pclk``
     - 4000 ps
     - 2000 ps
   * - ``rst_core_n``, ``preset_n``
     - none
     - at most 941 ps to every endpoint
     - at most 941 ps to every endpoint

``scan_en`` and ``scan_mode`` are static in each mode.

Pin sides
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``s_axis_*``, next to the edge-list SRAMs
   * - east
     - ``beam_*``, below the PLL keep-out
   * - south, west part
     - ``apb_*``, ``pclk``
   * - south, middle
     - ``clk_core``, ``rst_core_n``, ``preset_n``, ``scan_*``
   * - north
     - none

The interface specification (Top ports) gives the side of each port, and the
floorplan check holds the layout to it.

PLL keep-out
------------

The north-east corner of the die, 45 x 45 um, is free on every layer. The
partition places no cell, pin, wire or via there, and no bump of its grid lands
in it. The floorplan check fails on any shape in the corner.

Power
-----

The static IR drop limit of 3% per rail is shared out between the levels,
because their drops add. The tile takes 0.5% and the top 2.5%, with each SRAM
macro assumed to draw 5 mW. The tile is fed over its M6 pins, and the top over
the bumps below.

We assume a flip-chip bump array at 50 um pitch on M9. Its first column lies
12.5 um from the west edge of the die, over the edge-list SRAMs, and its first
row 25 um from the south edge. Every pad must lie wholly inside the die, which
on the 389.2 x 243.6 um outline gives 8 columns (x = 12.5 to 362.5 um) and 5
rows (y = 25 to 225 um). VDD and VSS alternate in a checkerboard, with VDD at
the south-west corner. The bump at (362.5, 225) lies in the PLL keep-out and
is left out, which leaves 20 VDD and 19 VSS bumps.

Both SRAM groups get bumps of their own. The west column puts two VDD/VSS pairs
and one more VDD bump over the edge-list macros, and the bumps at (362.5, 25)
and (362.5, 75) sit between the two columns of dose-buffer macros. These groups
draw about 7 W/mm2, several times the logic around them.

Thin M9 makes the size of a bump matter, so each bump is modelled as a pad of
16 x 16 um and not as a single point. The pad feeds every M9 strap of its net
that passes under it, at its centre and 6 um to either side along the strap.
The top's M9 straps run north to south in VDD/VSS pairs at a pitch of 10 um,
every fifth pair on a bump column, so two straps of each net pass under every
pad. The source list
in the top's sign-off configuration is written by ``scripts/bump_sources.tcl``
from the placed top, with the LEFs and the DEF named in the environment as for
the floorplan check. It stops on a bump without a strap of its net, and must be
run again whenever the grid or the outline changes.
