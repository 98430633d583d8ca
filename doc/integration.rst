Integration notes
=================

``dmod_top`` is a hard partition of 373.248 x 233.712 um on ASAP7, timed for
1.0625 GHz (941 ps) at the SS corner. It holds its own logic, eight instances
of the hardened ``dmod_tile`` (61.56 x 109.608 um each) and eight
``fakeram_256x64`` macros. Signals route on M1 to M7, and an M7/M8/M9 mesh
carries the supply. The partition is fed from flip-chip bumps on M9 and leaves
a 45 x 45 um corner free for the chip's PLL.

Release 1.2 is commit ``35fa584``. Both levels were built from a clean
checkout of it by ``make signoff`` (run rel-5): the tile is release 1.1's,
rebuilt bit for bit (its DEF, netlist, SPEF, LEF and Liberty views equal
release 1.1's by SHA-256), and the top, with the feeder's larger queue and
the ingest's four job slots, is run route-14, whose grid stage keeps the
supply out of the keep-out's spacing. The figures below are read from the
final DEF, reports and constraints of rel-5 and from its whole sign-off runs
signoff-28 (tile) and signoff-29 (top), and each one names its run. The
outline and the pins are those of release 1.1 (the DEFs' die areas and pin
sections are equal), so the tables of those sections stand for route-14
too. The first build of 1.2 (commit ``de1858e``, run rel-4) is superseded;
figures of it below name rel-4.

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
   * - ``spef/dmod_top_{SS,TT,FF}.spef``
     - parasitics of the whole design at each corner: the top's nets, each
       tile instance's nets under its instance path, and each net that
       crosses a tile's edge joined into one net from its driver to every
       load
     - ``scripts/handoff.py spef``, from the sign-off runs of both levels
   * - ``sdc/dmod_top.{func,shift}.sdc``
     - the top's constraints in each mode, flattened
     - ``scripts/handoff_sdc.tcl``
   * - ``signoff/{dmod_top,dmod_tile}/``
     - the verdict with its notes, ``report.json``, and the timing reports
       of each mode and corner
     - the sign-off run of that level

The parasitics come from the sign-off runs, because those are the
parasitics that were signed off. The run extracts them itself from the final
DEF, with via resistances that the layout flow's extraction leaves out. The
kit has one set of RC rules, so the three corners' files are equal. The
hand-off joins the top's file and the tile's into one file of the whole
design for each corner: where a top net reaches a tile's pin, the tile's net
on that port becomes part of the top net, its nodes renumbered under the top
net's name and the pin made a node of the net, and a coupling capacitor that
ends on such a pin ends on that node.

Read the parasitics with one ``read_spef -corner C spef/dmod_top_C.spef``
for each corner, after ``define_corners`` and the Liberty of each corner, and
read nothing else into a corner. The timer keeps one set of parasitics for
each corner, the one that the last ``read_spef -corner`` gave it, so a file
read for one tile copy with ``-path`` takes the place of the top's instead of
adding to it; and a set read with ``-name`` is kept apart from the corner's
and not timed (see Check, below). Figures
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

The check reads the views as chip integration will, in fresh timing
sessions, for each mode: one session of all three corners together, and one
session of each corner alone, since the timer holds one mode's constraints at
a time. Each session reads the cells' and the SRAM's Liberty of its corners
(``define_corners``, ``read_liberty -corner``), the hierarchical netlist, the
parasitics of the whole design for each corner (``read_spef -corner``) and
the mode's SDC, and prints the worst setup and hold slack of each corner. The
check fails when:

* a file is missing, or a session stops early;
* a session prints any warning or error other than two known messages of
  the kit's Liberty files, which covers unresolved references and
  constraints that match nothing;
* a line of a log is not understood, or a section is absent;
* fewer than eight tiles or eight SRAMs are linked, or a corner's parasitic
  file was not read;
* in a session of one corner, a driver with a load has no parasitics, or
  has them only in part;
* the constraints that the copy gives differ from those of the project's
  SDC (both as written back by the timer);
* at any corner, the setup or hold slack of the session of all corners is
  more than 2 ps from that of the corner's own session, or more than 10 ps
  (the correlation margin) from sign-off's, the lower of the two levels'
  whole runs;
* a sign-off run read a file that has changed since, so that its
  parasitics and reports no longer belong to these views;
* a pin or an obstruction of the top's LEF reaches into the keep-out.

Release 1.0's check read each level's SPEF under the corner's name
(``read_spef -name C -corner C``) and the tile's once for each copy
(``-path``). On route-9 such a session of three corners read hold -63.6 ps
at SS, where a session of SS alone read +29.1 ps. The cause, found by
``make handoff-reading`` (run record Release 1.1, section Hand-off timing):
a set read under a name is kept apart and not timed, so the session timed
with no parasitics at all (279,344 drivers without), and a scan path from
``scan_in`` read -60.5 ps of hold at SS. Read with ``-corner`` alone, each
file took the place of the one before, so only the last tile copy kept its
parasitics (251,883 drivers without). One SPEF of the whole design for each
corner, read once with ``-corner``, leaves no loaded driver without
parasitics, and the sessions of all corners and of one corner then agree.
``make handoff-bad`` runs the check on a netlist without the tile's module,
on an SDC that names a missing port, on the views read with the slow
Liberty at the fast corner and on a LEF with one obstruction grown into the
keep-out, and passes only if the check fails on each, the third on the slack
of the fast corner against its own session and against sign-off.

Port budgets in the shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 the check read shift hold at SS 8.0 ps below sign-off's
(+15.00 against +23.04 ps), on ``s_axis_tdata[113]`` to
``u_ingest/wr_data[113]``, whose budget is a minimum input delay of 0 from
the reference register. ``make handoff-arrivals`` reads the clock arrivals
at SS, midway between early and late, in the hand-off's flat session and in
a session of the top alone with the tile's views, as the top's sign-off run
times it. On rel-2's files:

.. list-table::
   :header-rows: 1

   * - Session, mode
     - Registers with an arrival
     - Mean arrival (ps)
     - Hand-off SDC's register (ps)
     - Sign-off's register (ps)
   * - top alone, func
     - 12,944 of 13,026
     - 390.90
     - ``slot[0][58]`` 382.05 (shift SDC), ``ya[1][25]`` 390.51 (func SDC)
     - 
   * - top alone, shift
     - 6,860 of 13,026
     - 380.92
     - ``slot[0][58]`` 382.05
     - ``slot[1][73]`` 390.98
   * - top alone, shift, ``scan_en`` left free
     - 12,944
     - 390.90
     - 
     - 
   * - flat, shift
     - 12,292
     - 388.33
     - ``slot[0][58]`` 382.05
     - ``slot[1][73]`` 390.98

The registers are ``u_feeder/u_setup/...``. In the shift mode ``scan_en``
holds the SE pin of every clock gate at 1, and a gate held so passes no
clock edge in the open timer, so 6,084 of the top's registers have no
arrival in its sessions. The hand-off SDC is written in such a session
(``scripts/handoff_sdc.tcl``) and names the register nearest the mean of the
other 6,860, ``slot[0][58]``. Sign-off times the registers behind the gates
too, takes the mean over all 12,944 and counts the shift budgets from
``slot[1][73]``, 8.9 ps later at SS. The port's data is therefore launched
8.9 ps earlier in the hand-off's sessions than in sign-off's, and the hold
slack of that path is 8.0 ps lower. The hand-off is pessimistic for hold and
optimistic for setup by that much, and shift setup keeps more than 700 ps.
The gap stayed within the check's 10 ps. In the functional mode no gate is
held open, the means agree within 4 ps, and the gaps stay under 1 ps.

From release 1.2 the copy takes the helper's mean as sign-off does.
``scripts/handoff_sdc.tcl`` finds the ports that drive the clock gates' SE
pins (``scan_en``), lifts their case analysis while the helper measures, and
picks the register nearest that mean among those that keep their clock with
the case analysis in place, so that chip integration's open-timer sessions
have an arrival at it. The feeder's larger queue and the job slots have more
registers outside the gates, and in rel-5 the two means of the shift mode at
SS stand 12.80 ps apart (364.35 ps over 10,094 registers, 377.15 ps over
16,185), against 9.98 ps in release 1.1 (``make handoff-arrivals``). The
copy of release 1.2 names ``u_feeder/u_prep/low_x[55]`` (377.15 ps) in both
modes, and sign-off counts from ``u_feeder/u_fetch/req_index[5]``
(377.20 ps), so the check reads shift hold at SS 0.72 ps above sign-off's
(+33.34 against +32.62 ps). Every figure of the check lies within 1.4 ps of
sign-off's (run record Release 1.2). In the first build (rel-4) the gap was
1.11 ps and every figure within 4.3 ps.

The same gates leave the registers behind them untimed in the shift mode of
any open-timer session of these views. Their shift paths are timed only by
sign-off (both levels' ``slack`` checks in the shift mode).

Runs behind the views
---------------------

.. list-table::
   :header-rows: 1

   * - Views
     - Run
   * - GDS, LEF and Liberty of the top
     - route-14 as rebuilt in rel-5, with the tile's GDS merged in
   * - netlist
     - the tile and the top of rel-5
   * - parasitics and sign-off results of the tile
     - signoff-28
   * - parasitics and sign-off results of the top, and the flattened SDC
     - signoff-29

signoff-28 and signoff-29 are the whole sign-off runs of rel-5, one for each
level.
The views are collected once both runs have ended, because the check of the
hand-off compares every file that a run read with the file as it lies.

.. list-table:: Sign-off results
   :header-rows: 1

   * - Figure
     - ``dmod_tile`` (signoff-28)
     - ``dmod_top`` (signoff-29)
   * - verdict
     - pass, 27 checks passed, ``lock`` included
     - pass, 29 checks passed, ``lock`` included
   * - setup slack at SS
     - +40.7 ps
     - +37.9 ps
   * - hold slack, worst corner
     - +11.6 ps (FF)
     - +13.7 ps (FF)
   * - power
     - 10.9 mW (TT, workload run)
     - 188.3 mW, the tiles and SRAMs included

The layout's own figures for route-14 are +34.1 ps of setup at SS and +13.8 ps
of hold at FF, the latter after the hold ECO stage, which started from
+2.9 ps. Timed flat with the eight routed tiles, each with its extraction,
route-14 reads +21.4 ps of setup at SS and +10.4 ps of hold at FF (rel-5,
flat timing).

Outline and keep-out
--------------------

The die is 373.248 x 233.712 um (87,233 um2, 1.60:1) with its origin at the
south-west corner. The tiles stand in two rows of four about a horizontal
spine, the north row in R0 and the south row in R180. The edge-list SRAMs fill
a column along the west edge, and the dose buffer's SRAMs stand in two columns
right under the keep-out. The physical plan derives these sizes.

.. list-table:: Outline (route-10)
   :header-rows: 1

   * - Item
     - Figure (um)
   * - die
     - 373.248 x 233.712
   * - core margin (rows start at x = 1.08)
     - 1.08
   * - west column, from the core edge to ``u_tile_0`` and ``u_tile_7``
     - 67.608
   * - tile columns, west edges
     - x = 68.688, 133.056, 196.992, 261.36
   * - channels between tiles, west to east
     - 2.808, 2.376, 2.808
   * - south row, north row
     - y = 1.296 to 110.904, y = 122.688 to 232.296
   * - spine
     - 11.784
   * - gap from the east tile column to the keep-out
     - 5.328
   * - edge-list SRAMs (four, in MY)
     - x = 1.296 to 18.016, y = 31.968 to 200.976
   * - dose-buffer SRAMs (two columns of two)
     - x = 327.024 to 343.744 and 355.104 to 371.824, y = 103.248 to 187.584
   * - PLL keep-out
     - x = 328.248 to 373.248, y = 188.712 to 233.712

The keep-out is the north-east corner of 45 x 45 um. The DEF gives it a
placement blockage and an obstruction on every layer from V0 to the pad layer,
and the partition places no cell, pin, wire or via there. The M9 supply straps
that pass below it stop at y = 187.712 um, and the bump of the assumed grid
that would land in it is left out. The floorplan check fails on any shape in
the corner. The top's LEF obstructs the die on every layer it uses but
leaves the keep-out free, and ``make handoff`` fails when a pin or an
obstruction of the abstract reaches into it. Since release 1.1 every shape of
the top also keeps its layer's spacing against a wide shape from the
keep-out (1.0 um on M8 and M9, 0.072 um on M4 to M7), so the chip's own metal
may come up to the keep-out's edge. The grid stage now trims the supply to
these distances (physical plan, Power grid), and ``make check-layout-top``
measures every shape of the final DEF against them.

Pins
----

The partition has 320 signal pins and its two supply nets. No pin lies on the
north edge.

.. list-table:: Pins (final DEF of route-10)
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Stretch (um)
     - Pitch (um)
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tuser``,
       ``s_axis_tlast`` (south end), ``s_axis_tdata[127:0]``
     - west
     - M6
     - y = 1.936 to 231.568
     - 1.728 to 1.792
   * - ``beam_ready``, ``beam_valid``, ``beam_last`` (south end),
       ``beam_data[63:0]``
     - east
     - M4
     - y = 43.692 to 102.780, below the dose buffer
     - 0.864 to 0.912
   * - ``pclk``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``,
       ``apb_pslverr``
     - south
     - M5
     - x = 1.500 to 68.268, under the west column
     - 0.816 for most
   * - ``rst_core_n``, ``preset_n``, ``clk_core``, ``scan_mode``,
       ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - south
     - M5
     - x = 194.652 to 196.956, in the channel between ``u_tile_6`` and
       ``u_tile_5`` (x = 194.616 to 196.992)
     - 0.048 to 0.060
   * - ``VDD``, ``VSS``
     - top face
     - M9
     - 58 straps of each net, 2 um wide
     - 6.25 per net

The AXI pins are on M6 because the edge-list SRAMs block M1 to M4 along the
west edge. The 40 pins of the south cluster lie within 2.3 um on adjacent M5
tracks. The interface specification (Top ports) gives the side of each port,
and the floorplan check holds the layout to it.

Supply and bumps
----------------

The supply pins are the top's M9 straps, which run north to south over the
whole die. The VDD straps lie at x = 10.5 + 6.25 k um and the VSS straps at
x = 13.625 + 6.25 k um (k = 0 to 57), each from y = 1.071 um to 232.479 um,
or to 187.712 um below the keep-out.

We assume a flip-chip bump array at a pitch of 50 um on M9, with each bump a
pad of 16 x 16 um. Its first column lies 12.5 um from the west edge, over the
edge-list SRAMs, and its first row 25 um from the south edge. Every pad lies
wholly inside the die, which gives 8 columns and 5 rows. VDD and VSS alternate
in a checkerboard with VDD at the south-west corner. The bump at (362.5, 225)
lies in the keep-out and is left out, which leaves 20 VDD and 19 VSS bumps.

.. list-table:: Bump map (net at each bump centre, um)
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 12.5
     - 62.5
     - 112.5
     - 162.5
     - 212.5
     - 262.5
     - 312.5
     - 362.5
   * - 225
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - none (keep-out)
   * - 175
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 125
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 75
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 25
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

The sign-off's static analysis takes the bumps as ideal sources, so any drop
above the bumps belongs to the chip. Thin M9 makes the size of a pad matter,
so a pad feeds every M9 strap of its net that passes under it, at its centre
and 6 um to either side along the strap. That is three straps under every pad
except those of the west column, which have two. The source list under
``[power]`` in the top's sign-off configuration is written by
``scripts/bump_sources.tcl`` (``make bump-sources``) from the placed top. The
script stops on a bump without a strap of its net. It must be run again, and
the IR drop checked again, whenever the grid, the outline or the chip's bump
map changes.

The tile is fed over its M6 straps, which are its supply pins, from the top's
M7 mesh. Each SRAM macro is taken to draw 5 mW, the specification's
assumption.

IR drop
-------

The specification allows a static drop of 3% per rail. The drops of the two
levels add, because the tile is analysed from its M6 pins and the top from the
bumps down to those pins, so the limit is shared out between the levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Path
     - This layout
   * - ``dmod_tile``
     - 0.5%
     - M6 pins to the tile's cells
     - 0.28% of VDD, 0.26% of VSS (signoff-28)
   * - ``dmod_top``
     - 2.5%
     - bumps to the top's cells, SRAMs and the tiles' M6 pins
     - 1.58% of VDD, 1.76% of VSS (signoff-29)
   * - both
     - 3%
     - bumps to any cell
     - 1.86% of VDD, 2.02% of VSS, the two levels' worst drops added

The dose buffer's SRAMs stand under the keep-out (physical plan, section
Macros). The worst drops of release 1.2 lie at the edge store's SRAMs on the
west edge: 11.0 mV of VDD at ``u_ram_0`` and 12.3 mV of VSS at ``u_ram_1``,
against 10.7 and 11.9 mV in release 1.0 (signoff-12), since the larger feeder
draws more current in the west column.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
     - Insertion delay at SS
     - Insertion delay at FF
     - Pin load at SS
   * - ``clk_core``
     - 941 ps
     - 5.0 ns
     - 343.3 to 409.6 ps
     - 194.9 to 236.4 ps
     - 15.7 fF
   * - ``pclk``
     - 10.0 ns
     - 5.0 ns
     - 79.3 to 95.9 ps
     - 48.9 to 59.1 ps
     - 2.4 fF

Both clocks enter on the south edge and are asynchronous to each other. The
block is specified at the rated periods. Any phase between the clocks is
allowed, because the APB bridge synchronizes every crossing. ``pclk`` may also
run slower, or stop between accesses, because the core never needs it. The
top's tree balances its own registers against the tiles' insertion delay, so
the chip sees one clock pin for each clock.

The ``clk_core`` figures are the clock arrivals at every register of the top
and of the eight tiles, 54,593 in all, timed flat with the routed tiles and
without derates (run rel-5, ``flat_figures_slow.rpt`` and
``flat_figures_fast.rpt``). The ``pclk`` figures come from the top's own
latency reports with the 5% derates (run route-14). The pin loads are those of
the top's SS Liberty view (run route-14), which also carries the insertion delay
of each clock as its minimum and maximum clock tree paths.

.. list-table:: ``clk_core`` arrivals, flat (run rel-5)
   :header-rows: 1

   * - Registers
     - SS (ps)
     - FF (ps)
   * - the tiles' own
     - 379.2 to 394.4
     - 222.1 to 234.5
   * - the spine taps
     - 345.4 to 406.0
     - 194.9 to 235.2
   * - the rest of the top
     - 343.3 to 409.6
     - 197.3 to 236.4
   * - spread over all of them
     - 66.3
     - 41.5

The specification allows a skew of 100 ps across the registers of the top and
the tiles. The spread above leaves 33.7 ps of it at SS. Clock gates and the
SRAMs' clock pins are not counted. The SRAMs join the tree through buffers of
their own and are timed as any other endpoint.

Port budgets
------------

The budgets below are the external delays that the chip must meet. They count
from the clock at a register of the partition near the mean arrival, not from
the clock pin, so the chip's tree must reach each clock pin ahead of its own
registers by the partition's insertion delay. The flattened SDC names that
register in its header. Minimum delays are 0. Each input is modelled as driven
by ``BUFx2_ASAP7_75t_L`` and each output as loaded by 5 fF. The figures are the
specification's limits, except that the scan chain ends in functional mode keep
the 40% of the period that they have in shift mode, as the top's sign-off
configuration sets (``constraints/dmod_top.func.sdc`` and
``constraints/dmod_top.shift.sdc``).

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
     - at most 941 ps from the pin to every endpoint
     - held high

``scan_en`` and ``scan_mode`` are static in each mode. Paths between
``clk_core`` and ``pclk`` are bounded to 941 ps inside the partition in both
modes.

Resets
------

``rst_core_n`` resets the core and ``preset_n`` the APB front end. Both are
active low and may be asserted at any time. Each is released through
two-stage synchronizers in the domains that it reaches, so the release needs no
timing at the chip level and the two may be released in any order.
``clk_core`` must run while ``rst_core_n`` is low, for at least 8 cycles,
because the flops behind the synchronizers reset synchronously. ``preset_n``
has no minimum width, and ``pclk`` need not run while it is low. The front end
resets at the first ``pclk`` edge after it asserts. Our testbench
holds both resets low for 16 ``clk_core`` cycles with both clocks running.

``s_axis_tready`` and ``beam_valid`` fall in the cycle in which the core reset
asserts, without waiting for a handshake. After the release the block comes up
idle: ``CTRL.run`` is 0, the die table is 0 and every calibration gain is 1020.
A normal start-up is therefore:

#. Assert both resets with both clocks running, and hold ``rst_core_n`` low
   for at least 8 ``clk_core`` cycles.
#. Release both resets.
#. Write the die table and the calibration over APB, then set ``CTRL.run``.
#. Start the edge stream with a header beat.

A reset of one domain alone behaves as follows (specification, section Resets,
and interface specification, section Resets at the APB port).

.. list-table::
   :header-rows: 1

   * - Reset
     - Core
     - APB port
   * - ``rst_core_n`` alone
     - Clears the job slots, the ingest framing, the feeder, every tile pipeline
       and its calibration, the dose buffer and the registers. Jobs in
       progress and the words not yet sent are lost.
     - An access during the reset, or one that waits when it asserts,
       completes with ``apb_pslverr`` and is never performed later.
   * - ``preset_n`` alone
     - Keeps running with its registers and jobs.
     - A waiting access is abandoned. The bridge starts no new request until
       the core's acknowledge is low, and an access in the first cycle after
       the reset completes normally.

After a core reset alone the host must therefore write the registers and the
calibration again, and the DMA must restart the stream with a header beat,
since a record beat while a header is due is dropped as a framing error
(interface specification, section Framing).

Scan and test modes
-------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Resets
     - Clocks
   * - ``func``
     - 0
     - 0
     - from the synchronizers
     - ``clk_core`` 941 ps, ``pclk`` 10 ns
   * - ``shift``
     - 1
     - 1
     - from the pins, held high by the tester
     - both 5 ns (200 MHz)

In shift mode ``scan_en`` opens every clock gate and selects the scan inputs,
and ``scan_mode`` passes each reset pin straight to its flops. The tester must
hold both resets high while it shifts, or the chains would be cleared, and the
shift constraints take them as constants. No capture mode is constrained: the
functional SDC holds ``scan_en`` and ``scan_mode`` low and the shift SDC holds
both high. No test patterns have been generated.

The partition has 17 chains. Each of chains 0 to 15 runs through a strip of
the top's own flops and then through two of a tile's four chains, so that
chains 2i and 2i + 1 cover ``u_tile_i``. Chain 16 holds the APB bridge's flops
on ``pclk``. ASAP7's scan flop has only a ``QN`` output, so every link inverts,
and a chain of odd length returns its pattern inverted.

.. list-table:: Chains (stitch order of route-14 and the tile)
   :header-rows: 1

   * - Chains
     - Clock
     - Top flops
     - Tile chains
     - Length
   * - 0 to 15
     - ``clk_core``
     - 1,010 or 1,011
     - two, of 1,200 or 1,201 flops
     - 3,411 to 3,413
   * - 16
     - ``pclk``
     - 78
     - none
     - 78

The lengths are counted from the chain lists that stitching writes for both
levels (``build/dmod_top/scan_stitch/chains.txt`` and the tile's). The
queue's flops and the job slots lengthen each ``clk_core`` chain by 203 flops
against release 1.1. The shift simulation through every chain of the routed
top (``make scan-shift-top``) passes in rel-5, 17 of 17 chains, with 3,411 to
3,413 flops on each ``clk_core`` chain and 78 on ``pclk``; the tile's four
chains pass in the simulator and in Verilator.

What is not signed off
----------------------

Both levels of release 1.2 pass their whole sign-off runs (signoff-28 and
signoff-29), and under the release bars the tile passes (signoff-30) and the
top passes as well (signoff-31). All 20 own checks of ``make signoff`` in rel-5
pass. What stays open:

* ``row_rate_slivers``. A row that starts 68 records takes 34 cycles at two
  records a cycle, its read bound (``slivers``, 33.33 on the bench's mean).
* ``row_rate_job_headers``. Jobs streamed back to back pay the stream's
  header beat and the ingest's opening cycle: ``full_jobs`` takes 32.27
  cycles a row against a stream bound of 32.25 and ``one_row_jobs`` 33.14
  against 33.00, both against a read bound of 32.00 (design review, R31).
  The host keeps the rate only with jobs of several rows each.
* In the shift mode an open timer passes no clock edge through a clock gate
  whose SE pin ``scan_en`` holds at 1, so the registers behind the gates are
  untimed in chip integration's sessions of these views. Sign-off times
  them.

Two limits of the views remain whatever the runs find:

* The SRAM views. ``fakeram_256x64`` has a typical Liberty view only, derated
  by 10% at every corner, and no layout, so paths through the SRAMs are
  estimates and the SRAMs are black boxes in the GDS.
* The bump map. The IR drop is signed off against the assumed grid above, and
  a different map of the chip needs new sources and a new IR check.
