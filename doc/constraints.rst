Timing constraints
==================

The block is timed at two levels, the hardened tile and the top partition, in
two modes. Functional mode runs ``clk_core`` at 941 ps and ``pclk`` at 10 ns.
Shift mode runs both at 5 ns with the scan enable held high. Each level and
mode has its own SDC, in picoseconds and femtofarads as the ASAP7 libraries
are.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Mode
     - Clocks (ps)
   * - ``constraints/dmod_tile.func.sdc``
     - ``dmod_tile``
     - ``func``
     - ``clk_core`` 941
   * - ``constraints/dmod_tile.shift.sdc``
     - ``dmod_tile``
     - ``shift``
     - ``clk_core`` 5000
   * - ``constraints/dmod_top.func.sdc``
     - ``dmod_top``
     - ``func``
     - ``clk_core`` 941, ``pclk`` 10000
   * - ``constraints/dmod_top.shift.sdc``
     - ``dmod_top``
     - ``shift``
     - ``clk_core`` 5000, ``pclk`` 5000

Synthesis and the layout flow read the functional SDC of their level. The
sign-off configurations time both modes at the slow and fast corners.

Clocks and derates
------------------

Both clocks are defined on their ports and are asynchronous to each other.
Every clock carries 28 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5% early and late on every path.

The SRAM macro ``fakeram_256x64`` has one Liberty view, characterized at the
typical corner. We derate its cell delays by 10% each way at every corner, so
its figures stay estimates until a real memory view replaces it.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
     - Effect
   * - ``scan_en``
     - 0
     - 1
     - at 1, every clock gate is open and the flops take ``SI``
   * - ``scan_mode`` (top only)
     - 0
     - 1
     - at 1, each reset synchronizer passes its reset pin through

The scan flops keep their ``SI`` setup and hold arcs whatever ``scan_en``
holds, so the chain ends stay timed in functional mode too. At the top they
keep the share of the period that they have in shift mode (2.0 of 5.0 ns, 40%),
on ``clk_core`` for chains 0 to 15 and on ``pclk`` for chain 16. In the tile
they carry the same budget as every other tile port.

Note that OpenSTA passes no rising edge through an ``ICGx1_ASAP7_75t_L``
whose ``SE`` is tied high, so a session of our own leaves the registers behind
the clock gates untimed in shift mode. The sign-off command mends the cell's
view and times them.

Port budgets
------------

Every budget counts from the mean clock arrival at the level's own registers.
The SDC gets the reference register from ``at_mean_arrival`` in the sign-off
command's ``sdc.tcl``, which falls back to the bare clock before the clock
tree is built. Minimum delays are 0. Inputs are driven by
``BUFx2_ASAP7_75t_L`` and outputs carry 5 fF.

The top's budgets come from the specification's limits and are listed in the
integration notes (Port budgets).

The tile's budgets follow from the top. Every tile port except the clock is
registered on both sides (interface specification, Tile ports). Its inputs
come from tap registers in the spine or from a neighbour tile, and its outputs
go to return taps or to a neighbour. Each register-to-register path across the
tile boundary has the period less the setup uncertainty, 913 ps, and the two
budgets on either side of the pin must add up to that plus what lies between
the two levels.

We size the path with slow-corner LVT figures from the kit's Liberty:

.. list-table::
   :header-rows: 1

   * - Item
     - Delay (ps)
   * - flop clock to ``QN`` (``DFFHQNx2``)
     - 63
   * - ``BUFx4`` driving 20 fF (about 100 um of wire)
     - 59
   * - flop setup (``DFFHQNx1``)
     - 16

The neighbour exchange binds. Tile 3 and tile 4 exchange around the east end of
the spine, and their exchange pins sit at most 48 um from the spine, so the
route is about 110 um long and takes at most 100 ps with one repeater. The
skew between two tiles may reach the specification's 100 ps. The input budget
``I`` and the output budget ``O`` of a tile port must then satisfy::

    I + O >= 913 + 100 + 100 = 1113 ps

We give both 60% of the period, 565 ps, which leaves 17 ps to spare. Inside the
tile each side keeps 913 - 565 = 348 ps. That covers clock to ``QN`` and the
route to an output pin (63 ps plus at most 100 ps), and the route from an
input pin through the stall's fanout to the unit registers (about 150 ps) plus
setup.

The spine ports take the same 60%. Their outer path, a tap register, the route
across the spine (at most 30 um, about 40 ps) and the skew, needs about
205 ps of the 565 ps, so the top keeps about 360 ps of margin there. In shift
mode the tile ports get the same 60% of 5 ns (3000 ps).

``tile_index`` is tied at the top and ``scan_en`` is held by case analysis, so
neither has a real path at the top. ``tile_index`` carries the input budget
anyway, which keeps every input of the tile constrained.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Level and mode
     - Reason
   * - ``set_case_analysis`` on ``scan_en``
     - both levels, both modes
     - selects the mode (see Modes)
   * - ``set_case_analysis`` on ``scan_mode``
     - top, both modes
     - selects the reset source (see Modes)
   * - ``set_max_delay 941 -ignore_clock_latency`` from ``rst_core_n`` and
       ``preset_n``, with ``set_false_path -hold``
     - top, functional mode
     - The resets assert asynchronously and must reach the ports and every
       synchronous reset within one functional period. Their release is
       synchronized, so a hold check has no meaning.
   * - ``set_case_analysis 1`` on ``rst_core_n`` and ``preset_n``
     - top, shift mode
     - The tester holds both resets high while it shifts, or the chains would
       be cleared. Scan mode passes the reset pins straight to the flops and
       to the port gates, so with the functional bound the shift mode's 2 ns
       output budget left ``s_axis_tready`` and ``beam_valid`` 1.45 ns short
       of a bound that no shift path has (run signoff-5).
   * - ``set_max_delay 941 -ignore_clock_latency`` between ``pclk`` and
       ``clk_core`` both ways, with ``set_false_path -hold``
     - top, both modes
     - The APB bridge synchronizes request and acknowledge and holds address,
       data and read data stable while they are high. The bound keeps each
       crossing within one functional period, the specification's limit.
   * - ``set_timing_derate`` of 10% on ``fakeram_256x64``
     - top, both modes
     - the macro has a typical view only

The clock-crossing bounds stay at 941 ps in shift mode, because the paths are
the same wires.
No full false path and no clock group is used, so every crossing keeps a bound.

Margins and correlation
-----------------------

The reference register of the port budgets moves with the wires, so every
layout stage after the clock tree reads the constraints again once its
parasitics are in. Until that change the layout read them ahead of its
parasitics. On route-7 its reference register then stood 6 ps from sign-off's,
and the input path ``s_axis_tdata[103]`` to ``u_ingest/header[103]`` read
+11.0 ps of hold at SS in the layout and -2.0 ps in sign-off (run signoff-8).
That path is short by design: its capture register is clocked 45 ps after the
reference register, and the minimum input delay is 0.

The hold margin of the layout's repair is derived from the difference between
the layout's extraction and sign-off's on the same routed database
(``make correlation-tile``, ``make correlation-top``). Each database is timed
twice, one corner a session and with the constraints read after the
parasitics, as sign-off does. The table compares the endpoints whose
sign-off hold slack lies within 50 ps of a miss. A positive difference means
the layout's extraction is the more optimistic.

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Endpoints
     - Mean (ps)
     - 99th percentile (ps)
     - Largest (ps)
   * - top, SS
     - 9,410
     - +0.81
     - +2.74
     - +5.52
   * - top, FF
     - 20,431
     - +0.48
     - +2.81
     - +7.34
   * - tile, SS
     - 3,714
     - +0.69
     - +1.98
     - +2.85
   * - tile, FF
     - 9,002
     - +0.43
     - +1.73
     - +4.49

The figures are from run correlation-1 (route-7 against signoff-8, route-2
against signoff-4). The top's margin then followed the largest difference of
each new layout, rounded up with a picosecond to spare: 10 ps after run
correlation-2 (8.92 ps at SS on a scan input of a spine tap) and 13 ps in
release 1.2, whose first build read 12.2 ps (rel-4) and whose release run
8.23 ps, at FF on ``g_tile[5].dose_q[5]$_DFF_P_/SI``. That endpoint is the
scan input of one of the top's spine taps, not a tile pin.

Run correlation-3 found the cause on that path. Resistance, vias, pin
capacitance and the clock arrival agree between the two extractions within a
few tenths of a picosecond. The capacitance does not. The layout's extractor,
at its default context depth, reads M2 wires 26% and M3 wires 11% heavier than
sign-off's extraction of the same DEF (232 against 185 aF/um on M2, fitted over
77,700 nets), mostly as capacitance to ground. The link from
``dose_q[7]`` runs 31.5 um of M2 along the spine, so its QN drove 13.65 fF in
the layout's view and 10.66 fF in sign-off's, which made the launch 6.9 ps
slower and the SI slew larger. The top now extracts with a context depth of
one layer (``extraction_context_depth`` in the top's settings, used by the ECO
and the final stage), at which M2 agrees within 1%. On the same database the
largest difference fell from 8.23 to 4.89 ps at SS and 4.05 ps at FF.

On the first layout of release 1.3 (run area-8 against its partial sign-off
run) the largest hold difference was 4.56 ps at SS and 3.39 ps at FF, and
``make correlation-top`` derives 5 ps. The top repairs to 6 ps, a picosecond
above it for the next layout. The tile keeps 10 ps and its default depth,
because its databases stay those of release 1.1: 5 ps for its extraction and
5 ps for its copies at the top, where flat timing reads each tile register's
hold again (``tile_hold_wns_ps`` in the flat figures). Setup needs no such
margin at the tile, where the layout read setup 5.4 ps worse than sign-off on
average. At the top the depth of one makes the layout's setup optimistic on a
few ports' paths, by up to 16.4 ps at ``scan_out[14]`` on area-8, more than
the setup margin of 10 ps. Sign-off's setup slack on that layout was +42.3 ps,
so nothing missed, but a later layout can't lean on the setup margin alone at
the ports.

The ECO stage after detailed routing extracts the routed database and repairs
what is still below the setup margin or the hold margin, with every other cell
locked in place. The nets of new and resized cells lose their wires and are
routed again. A database that meets both margins passes through unchanged.

Abstract views
--------------

The tile's Liberty views for the top are written from the functional SDC
without its ``set_driving_cell`` line. The driver of the clock port would
otherwise enter every arc of the view and make hold at the top look better
than it is.

What was checked
----------------

We ran the sign-off command's early checks on the global placement of both
levels, in both modes at the three corners. The lock, the SDC against the
limits, constrained endpoints, the exceptions and the taps passed at both
levels. With the ideal clocks of that run, the budgets are taken as written.

The crossing check on the top's placed netlist matched every crossing between
the clocks to its entry in the top's sign-off configuration. Slack, clock
latency, port skew and the budgets against the real mean arrival need a routed
layout and have not been run yet.
