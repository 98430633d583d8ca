Integration notes
=================

``dmod_top`` is a hard partition of 389.2 x 243.6 um on ASAP7. It holds its
own logic, eight instances of the hardened ``dmod_tile`` and eight
``fakeram_256x64`` macros. Signals route on M1 to M7, and the M8/M9 mesh
carries the supply. The partition is fed from flip-chip bumps on M9 and leaves
a 45 x 45 um corner free for the chip's PLL.

Hand-off views
--------------

``make handoff`` writes the views that chip integration receives into
``build/handoff``, with ``manifest.csv`` giving the size, SHA-256 and origin of
every file. It reads the routed levels and the whole sign-off run of each
level as they lie, and starts no layout stage and no sign-off run.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``gds/dmod_top.gds``
     - the top with the tile's layout merged in; the SRAMs are black boxes
     - the top's GDS step
   * - ``lef/dmod_top.lef``
     - abstract of the top: outline, pins, obstructions up to M9
     - the top's views
   * - ``lib/dmod_top_{slow,typical,fast}.lib``
     - timing view of the top at each corner, each written in a session of
       its own
     - the top's views
   * - ``netlist/dmod_top.v``
     - ``dmod_tile`` and ``dmod_top`` in one file, from the final netlists
       of both levels, without fill, tap and decap cells
     - ``scripts/handoff.py netlist``
   * - ``spef/dmod_{top,tile}_{SS,TT,FF}.spef``
     - parasitics of each level at each corner; the tile's file is read
       once for every instance
     - the sign-off run of that level
   * - ``sdc/dmod_top.{func,shift}.sdc``
     - the top's constraints in each mode, flattened
     - ``scripts/handoff_sdc.tcl``
   * - ``signoff/{dmod_top,dmod_tile}/``
     - the verdict with its notes, ``report.json``, and the timing reports
       of each mode and corner
     - the sign-off run of that level

We take the parasitics from the sign-off runs, because those are the
parasitics that were signed off. The run extracts them itself from the final
DEF, with via resistances that the layout flow's extraction leaves out. The
kit has one set of RC rules, so the three corners' files are equal. Figures
of paths through the SRAMs rest on the macro's typical-only view and are
estimates.

The SDC of each mode stands alone. It reads no other file and holds no
variable, and each port budget names the register its clock counts from
(``-reference_pin``). The project's SDC picks that register through a helper
as the one nearest the mean clock arrival over the top's registers. The copy
is made with the routed top, its sign-off parasitics and the tile's timing
views at SS, TT and FF together, so one register serves every corner, and
its header names that register. The sign-off run picks a register for each
corner on its own, so its reports may name another one. The copy also
propagates the clocks, as the helper does.

Check
~~~~~

The check reads the views together in a fresh timing session, once for each
mode, because the timer cannot hold two modes' constraints at once. Each
session reads the cells' and the SRAM's Liberty at the three corners, the
hierarchical netlist, the top's parasitics and the tile's for each of its
eight instances (``read_spef -path``), and the mode's SDC. The check fails
when:

* a file is missing, or the session stops early;
* the session prints any warning or error other than two known messages of
  the kit's Liberty files, which covers unresolved references and
  constraints that match nothing;
* a line of the log is not understood, or a section is absent;
* fewer than eight tiles or eight SRAMs are linked, or a parasitic file was
  not read;
* a driver with a load has no parasitics;
* the constraints that the copy gives differ from those of the project's
  SDC (both as written back by the timer);
* a sign-off run read a file that has changed since, so that its
  parasitics and reports no longer belong to these views.

The session also prints the worst setup and hold slack of each mode and
corner, flat with the tiles' netlists, for comparison with sign-off. Sign-off
judges the slack, and the check does not. ``make handoff-bad`` runs the check
on a netlist without the tile's module and on an SDC that names a missing
port, and passes only if the check fails on both.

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
