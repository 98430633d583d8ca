Integration notes
=================

``dmod_top`` is a hard partition of 385.344 x 233.712 um on ASAP7, timed for
1.0625 GHz (941 ps) at the SS corner. These notes describe release 1.6, commit
``7ebcb85``, as built from a clean checkout by ``make signoff`` in run rel-12.

The partition holds its own logic, eight instances of the hardened
``dmod_tile`` (61.56 x 109.608 um each) and eight ``fakeram_256x64`` macros.
Signals route on M1 to M7, and an M7/M8/M9 mesh carries the supply. The
partition is fed from flip-chip bumps on M9 and leaves a 45 x 45 um corner free
for the chip's PLL. Unless a figure names another source, it is read from
rel-12's build: the final DEF, reports and views of both levels, the hand-off
views and their check, and the whole sign-off runs signoff-49 (tile) and
signoff-50 (top).

Hand-off views
--------------

``make handoff`` writes the views that chip integration receives into
``build/handoff``, with ``manifest.csv`` giving the size, SHA-256 and origin of
every file. It reads the routed levels and the whole sign-off run of each
level as they lie, and starts no layout stage and no sign-off run. In rel-12
the hand-off holds 111 files.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``gds/dmod_top.gds``
     - the top with the tile's layout merged in, the SRAMs as black boxes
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
design for each corner. Where a top net reaches a tile's pin, the tile's net
on that port becomes part of the top net, its nodes renumbered under the top
net's name and the pin made a node of the net, and a coupling capacitor that
ends on such a pin ends on that node. Each file holds the top's 78,724 nets
and the nets of the eight tile copies, 2,954 of which are joined into top
nets.

Read the parasitics with one ``read_spef -corner C spef/dmod_top_C.spef``
for each corner, after ``define_corners`` and the Liberty of each corner, and
read nothing else into a corner. The timer keeps one set of parasitics for
each corner, the one that the last ``read_spef -corner`` gave it. A file read
for one tile copy with ``-path`` therefore takes the place of the top's
instead of adding to it, and a set read with ``-name`` is kept apart from the
corner's and not timed. Either way loaded drivers are timed without
parasitics, and hold no longer agrees with sign-off (run record Release 1.1,
section Hand-off timing). Figures of paths through the SRAMs rest on the
macro's typical-only view and are estimates.

The SDC of each mode stands alone. It reads no other file and holds no
variable, and each port budget names the register its clock counts from
(``-reference_pin``). The project's SDC picks that register with
``at_mean_arrival`` from the sign-off command's ``sdc.tcl``, as the one
nearest the mean clock arrival over the top's registers. The copy is made
with the routed top, its sign-off parasitics and the tile's timing views at
SS, TT and FF together, so one register serves every corner, and its header
names that register. In rel-12 both modes count ``clk_core`` from
``u_feeder/u_prep/offset_y[25]`` and ``pclk`` from
``u_apb_bridge/hold_wdata[21]``. The sign-off run picks a register for each
corner on its own, so its reports may name another one (at SS in signoff-50,
``u_feeder/u_prep/product_y[40]`` and ``u_apb_bridge/hold_wdata[22]``). The
copy also propagates the clocks, as ``at_mean_arrival`` does.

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

* a file is missing, or a session stops early
* a session prints any warning or error other than two known messages of
  the kit's Liberty files, which covers unresolved references and
  constraints that match nothing
* a line of a log is not understood, or a section is absent
* fewer than eight tiles or eight SRAMs are linked, or a corner's parasitic
  file was not read
* in a session of one corner, a driver with a load has no parasitics, or
  has them only in part
* the constraints that the copy gives differ from those of the project's
  SDC (both as written back by the timer)
* at any corner, the setup or hold slack of the session of all corners is
  more than 2 ps from that of the corner's own session, or more than 10 ps
  from sign-off's, the lower of the two levels' whole runs
* a sign-off run read a file that has changed since, so that its
  parasitics and reports no longer belong to these views
* a pin or an obstruction of the top's LEF reaches into the keep-out.

``make handoff-bad`` runs the check on a netlist without the tile's module,
on an SDC that names a missing port, on the views read with the slow Liberty
at the fast corner and on a LEF with one obstruction grown into the keep-out,
and passes only if the check fails on each, the third on the slack of the
fast corner against its own session and against sign-off.

On rel-12's views the check passes in both modes. The sessions of one corner
read the slack of the session of all three (largest difference 0.00 ps), and
in each of them 308 drivers have no parasitics, none of them with a load.

.. list-table:: Slack of the hand-off views against sign-off (rel-12, ps)
   :header-rows: 1

   * - Mode, corner
     - Setup, hand-off
     - Setup, sign-off
     - Hold, hand-off
     - Hold, sign-off
   * - ``func``, SS
     - +40.73
     - +40.73 (tile)
     - +23.97
     - +24.01 (top)
   * - ``func``, TT
     - +183.80
     - +183.95 (top)
     - +13.14
     - +13.14 (top)
   * - ``func``, FF
     - +250.24
     - +246.11 (tile)
     - +7.13
     - +7.13 (top)
   * - ``shift``, SS
     - +760.56
     - +760.56 (top)
     - +23.97
     - +24.01 (top)
   * - ``shift``, TT
     - +817.98
     - +817.98 (top)
     - +13.14
     - +13.14 (top)
   * - ``shift``, FF
     - +848.59
     - +848.59 (top)
     - +7.13
     - +7.13 (top)

Hold reads within 0.04 ps of sign-off at every corner of both modes. The
worst hold at SS, in sign-off's runs and in the hand-off's sessions of both
modes, is the port path from ``apb_pwdata[21]`` to
``u_apb_bridge/hold_wdata[21]``. The hand-off reads it 0.04 ps lower, since
it counts the port budget from another reference register than sign-off's
run at SS. At TT and FF the worst hold is the same register path in both,
from ``u_apb_bridge/reg_wdata[11]`` to ``u_regs/die_ty[12][7]``. Setup reads
within 0.15 ps of sign-off except in the functional mode at FF, where it
reads 4.13 ps above, because sign-off's lower figure there comes from the
tile's own run, on its input ``e_dose_i[6]`` against the tile's port budget.
The hand-off times the tiles in place, where that input is driven by the
neighbouring tile.

Port budgets in the shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from a register near the mean clock arrival (section
Port budgets). In the shift mode ``scan_en`` holds the SE pin of every clock
gate at 1, and an open timer passes no clock edge through a gate held so. Of
the top's 18,347 registers, 12,247 keep a clock arrival in an open-timer
session of the shift mode. Sign-off times the registers behind the gates too
and takes the mean over all of them. ``scripts/handoff_sdc.tcl`` therefore
finds the ports that drive the gates' SE pins (``scan_en``), lifts their case
analysis while ``at_mean_arrival`` measures, and picks the register nearest
that mean among those that keep their clock with the case analysis in place.
Chip integration's sessions then have an arrival at the reference register,
and the budgets count from the same mean as sign-off's. In the functional
mode no gate is held open and every register has an arrival.

The other 6,100 registers stay untimed in the shift mode of any open-timer
session of these views. Their shift paths are timed only by sign-off, in
both levels' ``slack`` checks in the shift mode.

Runs behind the views
---------------------

.. list-table::
   :header-rows: 1

   * - Views
     - Run
   * - GDS, LEF and Liberty of the top
     - the routed top of rel-12, with the tile's GDS merged in
   * - netlist
     - the tile and the top of rel-12
   * - parasitics and sign-off results of the tile
     - signoff-49
   * - parasitics and sign-off results of the top, and the flattened SDC
     - signoff-50

signoff-49 and signoff-50 are the whole sign-off runs of rel-12, one for each
level. The views are collected once both runs have ended, because the check
of the hand-off compares every file that a run read with the file as it lies.

.. list-table:: Sign-off results
   :header-rows: 1

   * - Figure
     - ``dmod_tile`` (signoff-49)
     - ``dmod_top`` (signoff-50)
   * - verdict
     - pass, 27 checks passed, ``lock`` included
     - pass, 29 checks passed, ``lock`` included
   * - setup slack at SS
     - +40.7 ps
     - +49.7 ps
   * - hold slack, worst corner
     - +11.6 ps (FF)
     - +7.1 ps (FF)
   * - power at TT, sustained workload
     - 10.9 mW
     - 191.5 mW, the tiles and SRAMs included

The layout's own figures for the routed top are +50.9 ps of setup at SS and
+6.8 ps of hold at FF, the latter after the ECO stage, which started from
+4.8 ps. Timed flat with the eight routed tiles, each with its extraction,
the top reads +36.3 ps of setup at SS and +245.9 ps at FF, and +21.6 ps of
hold at SS and +2.9 ps at FF (rel-12, flat timing).

Outline and keep-out
--------------------

The die has its origin at the south-west corner and covers 90,059.5 um2 at
an aspect of 1.65:1. The tiles stand in two rows of four about a horizontal
spine, the north row (``u_tile_0`` to ``u_tile_3``) in R0 and the south row in
R180. The edge-list SRAMs fill a column along the west edge, and the dose
buffer's SRAMs stand in two columns right under the keep-out. The physical
plan derives these sizes (sections Top, Outline and Release 1.3's top).

.. list-table:: Outline (final DEF of rel-12)
   :header-rows: 1

   * - Item
     - Figure (um)
   * - die
     - 385.344 x 233.712
   * - core margin (rows start at x = 1.08)
     - 1.08
   * - west column, from the core edge to ``u_tile_0`` and ``u_tile_7``
     - 79.704
   * - tile columns, west edges
     - x = 80.784, 145.152, 209.088, 273.456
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
     - x = 339.120 to 355.840 and 367.200 to 383.920, y = 103.248 to 187.584
   * - PLL keep-out
     - x = 340.344 to 385.344, y = 188.712 to 233.712

The keep-out is the north-east corner of 45 x 45 um. The DEF gives it an
obstruction on every layer from V0 to Pad, and a placement blockage, and the
partition places no cell, pin, wire or via there. The seven VDD and eight VSS
straps on M9 that pass below it stop short of it, and the bump of the assumed
grid that would land in it is left out. The floorplan check fails on
any shape in the corner. The top's LEF obstructs the die on every layer it
uses but leaves the keep-out free, and ``make handoff`` fails when a pin or an
obstruction of the abstract reaches into it.

Every shape of the top also keeps its layer's spacing against a wide shape
from the keep-out (1.0 um on M8 and M9, 0.072 um on M4 to M7), so the chip's
own metal may come up to the keep-out's edge. The grid stage trims the
supply to these distances (physical plan, section Top, Power grid), and
``make check-layout-top`` measures every shape of the final DEF against them.
In rel-12 that measurement did not run within the check, because
``check-layout-top`` stops at its utilization miss before it (section What is
not signed off). Its script (``scripts/keepout_spacing.py``) was then run by
hand on rel-12's final DEF, and ``make check-keepout-grid`` ran on the grid
stage's DEF. In both the nearest shapes lie 1.104 um from the keep-out on M8
and 1.000 um on M9, and no shape is closer than its layer's spacing.

Pins
----

The partition has 320 signal pins and its two supply nets. No pin lies on the
north edge.

.. list-table:: Pins (final DEF of rel-12)
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Layer
     - Stretch (um)
     - Pitch (um)
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tuser``,
       ``s_axis_tlast`` (south end), ``s_axis_tdata[127:0]``
     - 132
     - west
     - M6
     - y = 1.936 to 231.568
     - 1.728 to 1.792
   * - ``beam_ready``, ``beam_valid``, ``beam_last`` (south end),
       ``beam_data[63:0]``
     - 67
     - east
     - M4
     - y = 43.692 to 102.780, below the dose buffer
     - 0.864 to 0.912
   * - ``pclk``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``,
       ``apb_pslverr``
     - 82
     - south
     - M5
     - x = 1.548 to 80.316, under the west column
     - 0.960 to 1.008
   * - ``rst_core_n``, ``preset_n``, ``clk_core``, ``scan_mode``,
       ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - 39
     - south
     - M5
     - x = 206.748 to 209.052, in the channel between ``u_tile_6`` and
       ``u_tile_5`` (x = 206.712 to 209.088)
     - 0.048 to 0.096
   * - ``VDD``, ``VSS``
     -
     - top face
     - M9
     - 60 straps of each net, 2 um wide
     - 6.25 per net

The AXI pins are on M6 because the edge-list SRAMs block M1 to M4 along the
west edge. The 39 pins of the south cluster lie within 2.3 um. The interface
specification (section Top ports) gives the side of each port, and the
floorplan check holds the layout to it.

Supply and bumps
----------------

The supply pins are the top's M9 straps, which run north to south over the
whole die. The VDD straps lie at x = 10.5 + 6.25 k um and the VSS straps at
x = 13.625 + 6.25 k um (k = 0 to 59), each from y = 1.071 to 232.479 um, or to
187.712 um below the keep-out.

We assume a flip-chip bump array at a pitch of 50 um on M9, with each bump a
pad of 16 x 16 um. Its first column lies 12.5 um from the west edge, over the
edge-list SRAMs, and its first row 25 um from the south edge. Every pad lies
wholly inside the die, which gives 8 columns and 5 rows. VDD and VSS alternate
in a checkerboard with VDD at the south-west corner. The VSS bump at
(362.5, 225) lies in the keep-out and is left out, which leaves 20 VDD and
19 VSS bumps.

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
and 6 um to either side along the strap. That is three straps under every
pad except those of the west column, which have two, and 171 VDD and 165 VSS
points in rel-12. The source list under ``[power]`` in the top's sign-off
configuration is written by ``scripts/bump_sources.tcl``
(``make bump-sources``) from the placed top. The script stops on a bump
without a strap of its net. It must be run again, and the IR drop checked
again, whenever the grid, the outline or the chip's bump map changes.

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
     - 0.28% of VDD, 0.26% of VSS (signoff-49)
   * - ``dmod_top``
     - 2.5%
     - bumps to the top's cells, SRAMs and the tiles' M6 pins
     - 1.71% of VDD, 1.90% of VSS (signoff-50)
   * - both
     - 3%
     - bumps to any cell
     - 1.99% of VDD, 2.16% of VSS, the two levels' worst drops added

Both worst drops of the top lie in the east column, between the two columns
of the dose buffer's SRAMs: 11.9 mV of VDD at ``clkbuf_7_69__f_clk_core``
(359.6, 127.2 um) and 13.3 mV of VSS at ``macro_clock34090``
(359.2, 187.4 um). The second lies right under the keep-out, where the VSS
bump of the grid is left out.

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
     - 331.9 to 419.0 ps
     - 187.6 to 246.6 ps
     - 15.9 fF
   * - ``pclk``
     - 10.0 ns
     - 5.0 ns
     - 85.1 to 101.4 ps
     - 51.5 to 61.6 ps
     - 3.4 fF

Both clocks enter on the south edge and are asynchronous to each other. The
block is specified at the rated periods. Any phase between the clocks is
allowed, because the APB bridge synchronizes every crossing. ``pclk`` may also
run slower, or stop between accesses, because the core never needs it. The
top's tree balances its own registers against the tiles' insertion delay, so
the chip sees one clock pin for each clock.

The ``clk_core`` figures are the clock arrivals at every register of the top
and of the eight tiles, 56,755 in all, timed flat with the routed tiles and
without derates (rel-12, flat timing). The ``pclk`` figures come from the top's
own latency reports at the final stage, with the 5% derates. The pin loads
are those of the top's SS Liberty view, which also carries the insertion
delay of each clock as its minimum and maximum clock tree paths.

.. list-table:: ``clk_core`` arrivals, flat (rel-12)
   :header-rows: 1

   * - Registers
     - SS (ps)
     - FF (ps)
   * - the tiles' own
     - 371.7 to 397.4
     - 217.6 to 237.5
   * - the spine taps
     - 332.3 to 419.0
     - 187.6 to 246.6
   * - the rest of the top
     - 331.9 to 413.8
     - 190.3 to 244.5
   * - spread over all of them
     - 87.2
     - 59.0

The specification allows a skew of 100 ps across the registers of the top and
the tiles. The spread above leaves 12.8 ps of it at SS. Clock gates and the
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
     - 376.4 ps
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
resets at the first ``pclk`` edge after it asserts. The testbench holds both
resets low for 16 ``clk_core`` cycles and then three ``pclk`` cycles, with both
clocks running.

``s_axis_tready`` and ``beam_valid`` fall in the cycle in which the core reset
asserts, without waiting for a handshake. After the release the block comes up
idle: ``CTRL.run`` is 0, the die table is 0 and every calibration gain is 1020.
A normal start-up is therefore:

#. Assert both resets with both clocks running, and hold ``rst_core_n`` low
   for at least 8 ``clk_core`` cycles.
#. Release both resets.
#. Wait until the front end sees the core ready, at the fourth ``pclk`` edge
   after ``rst_core_n`` rises with a 10 ns ``pclk``. An access that starts
   earlier completes with ``apb_pslverr`` (top partition notes, section APB
   bridge).
#. Write the die table and the calibration over APB, then set ``CTRL.run``.
#. Start the edge stream with a header beat.

A ``CAL`` write is accepted only while the block is idle: every job slot
free, the feeder idle and no row end in the last 64 ``clk_core`` cycles in
which the pipeline moved. Otherwise it completes with ``apb_pslverr`` and
changes nothing (interface specification, section Calibration).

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
       completes with ``apb_pslverr`` and is never performed later. A reset
       that asserts less than two ``pclk`` cycles before the edge that
       completes an access can find it already performed. The access then
       completes normally, and a read returns the value from before the reset.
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
     - ``clk_core`` 941 ps, ``pclk`` 10.0 ns
   * - ``shift``
     - 1
     - 1
     - from the pins, held high by the tester
     - both 5.0 ns (200 MHz)

In shift mode ``scan_en`` opens every clock gate and selects the scan inputs,
and ``scan_mode`` passes each reset pin straight to its flops. The tester must
hold both resets high while it shifts, or the chains would be cleared, and the
shift constraints take them as constants. No capture mode is constrained. The
functional SDC holds ``scan_en`` and ``scan_mode`` low and the shift SDC holds
both high. No test patterns have been generated.

The partition has 17 chains. Each of chains 0 to 15 runs through a strip of
the top's own flops and then through two of a tile's four chains, so that
chains 2i and 2i + 1 cover ``u_tile_i``. Chain 16 holds the APB bridge's flops
on ``pclk``. ASAP7's scan flop has only a ``QN`` output, so every link inverts,
and a chain of odd length returns its pattern inverted.

.. list-table:: Chains (rel-12)
   :header-rows: 1

   * - Chains
     - Clock
     - Top flops
     - Tile chains
     - Length
   * - 0 to 15
     - ``clk_core``
     - 1,145 or 1,146
     - two, of 1,200 or 1,201 flops
     - 3,546 to 3,548
   * - 16
     - ``pclk``
     - 78
     - none
     - 78

The top's chains are ordered again on the clock tree's leaves, so the top's
lengths are counted from the chain list of its clock tree stage
(``build/dmod_top/cts/chains.txt``) and the tile's from its stitching list.
The shift simulation through every chain of the routed top
(``make scan-shift-top``) passes 17 of 17 chains in rel-12, and the tile's
chains pass 4 of 4 in the simulator and in Verilator
(``make scan-shift-tile``).

What is not signed off
----------------------

Both levels of release 1.6 pass their whole sign-off runs in rel-12 (section
Runs behind the views), and under the release bars (signoff-51 and
signoff-52). Of the 21 own checks of ``make signoff``, 20 pass and
``check-layout-top`` fails, as the run record Release 1.6 shows in its section
Layout and sign-off. ``correlation-top`` passes. The layout's extraction reads
hold at most 5.70 ps more optimistic than sign-off's, at ``g_tile[0].x_q[16]``
at FF, against the top's hold margin of 6 ps, so the margin that the layout's
repair works to has 0.30 ps to spare. What stays open, as the open items of
the sign-off configuration list it:

* ``top_utilization``. The top's plan utilization is 56.7% routed, more than
  1 point from its target of 54%. The top's own routed cells, the feeder's
  division queue of 60 entries among them, cover 12,794.5 um2 (physical plan,
  section Release 1.6's top).
* ``row_rate_slivers``. A row that starts 68 records cannot be read in 32
  cycles at the edge store's two reads a cycle, and such rows lie outside
  the condition of the specification's rate. One job of seven such rows
  (``slivers``) ends within the lead of its first row at 32.00 cycles a row,
  but four such jobs back to back (``slivers_jobs``, 28 rows) take 33.19
  against a read bound of 34.00.
* ``row_rate_job_headers``. Jobs streamed back to back bring a header beat
  each, and the ingest takes one more cycle to open each job's slot.
  ``one_row_jobs`` takes 32.57 cycles a row against a read bound of 32.00 and
  a stream bound of 33.00 (design review, R31), and ``full_jobs`` takes
  32.00. The jobs stream in as the feeder reads them. The specification's
  rate holds while every record of a job is taken before the feeder starts
  it (specification, section Segments and rows).
* ``row_rate_rows_without_edges``. Rows without an active edge of their own
  let the feeder's lead fall behind. One job whose row 3 lists the vertical
  edges of rectangles over rows 3 to 5, and whose rows 4 and 5 hold only
  records without crossings and the rectangles' bottom edges, takes 248 or
  252 cycles against 224, depending on the run offset, although it meets the
  rate's conditions (design review, R41).
* In the shift mode an open timer passes no clock edge through a clock gate
  whose SE pin ``scan_en`` holds at 1, so the registers behind the gates are
  untimed in chip integration's sessions of these views (section Port budgets
  in the shift mode). Sign-off times them.

Two limits of the views remain whatever the runs find:

* The SRAM views. ``fakeram_256x64`` has a typical Liberty view only, derated
  by 10% at every corner, and no layout, so paths through the SRAMs are
  estimates and the SRAMs are black boxes in the GDS.
* The bump map. The IR drop is signed off against the assumed grid above, and
  a different map of the chip needs new sources and a new IR check.

The sign-off runs also state what their own checks leave out:

* DRC ran on 188 of 936 windows of the top and on 36 of 77 windows of the
  tile.
* The kit has no LVS deck or antenna rules. LVS traces the GDS's metal and
  vias to the cells' pins without extracting devices, and at the top it
  traces each tile to its pins only.
* Equivalence with the RTL is compared with ``scan_en`` at 0, and it is not a
  full proof. 174 of 58,464 compare points of the top and 264 of 14,459 of
  the tile rest on 20,000 random cycles.
