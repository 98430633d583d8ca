Scan shift and reset checks
===========================

Two simulations cover what the sign-off command leaves out. The first
shifts a pattern through every scan chain of the routed tile, and of the top
with its tiles. The second runs
the top's RTL in four states from an unknown start and checks that reset
brings every control output to a known level. Both are the project's own
benches and run from make:

.. list-table::
   :header-rows: 1

   * - Target
     - Bench and scripts
     - Reads
   * - ``make scan-shift-tile``
     - ``tests/scan/``
     - ``build/dmod_tile/final/dmod_tile.v``, ``build/dmod_tile/scan_stitch/chains.txt``
   * - ``make scan-shift-top``
     - ``tests/scan/``
     - ``build/dmod_top/final/dmod_top.v``, ``build/dmod_top/scan_stitch/chains.txt`` and
       the two inputs of the tile
   * - ``make reset-xcheck``
     - ``tests/reset/``
     - the RTL of ``designs/dmod_top.json``, ``tests/cases/basic``

Each target prints one line per run and ends with ``N passed, N failed``. It
exits non-zero on any failure. The commands are in ``tools/checks.mk``.

Scan shift of the tile
----------------------

The bench drives the routed netlist with the kit's cell models, read from
``$FLOW_HOME/platforms/asap7/verilog/stdcell``. Those models cover RVT cells
only, so ``tests/scan/map_cells.py`` writes a model for each LVT and SLVT cell
that the netlist uses, which wraps the RVT cell of the same name. Fill and tap
cells become empty modules.

With ``scan_en`` high and ``clk_core`` at 1 ns, each of the four ``scan_in``
pins takes 256 alternating bits followed by random bits, for three times the
longest chain. From cycle ``L`` on, ``scan_out`` of a chain of length ``L``
must return the bit shifted in ``L`` cycles earlier. Every SDFH flop passes
its scan input on from ``QN``, so the bit comes back inverted when ``L`` is
odd. The lengths come from ``chains.txt``, which ``tests/scan/chain_probes.py``
also turns into a probe of every flop by name. In eight cycles after the
chains have filled, each flop must hold the bit that its position in
``chains.txt`` gives. A run fails on any mismatch, on an unknown output after
the chain has filled, or on a flop whose content does not match its position.

The bench runs twice. The simulator runs it in four states with every flop
unknown at the start, and there the output of a chain of length ``L`` must
stay unknown until cycle ``L`` exactly. Verilator runs it in two states from
a random start (``--x-initial unique``, ``+verilator+rand+reset+2``).

.. list-table:: Results on the routed tile
   :header-rows: 1

   * - Chain
     - Flops
     - Output
     - Simulator
     - Verilator
   * - 0
     - 1200
     - as shifted in
     - pass, first known at cycle 1200
     - pass
   * - 1
     - 1201
     - inverted
     - pass, first known at cycle 1201
     - pass
   * - 2
     - 1201
     - inverted
     - pass, first known at cycle 1201
     - pass
   * - 3
     - 1201
     - inverted
     - pass, first known at cycle 1201
     - pass

The simulator takes about 10 s. Verilator takes 11 to 12 minutes to build
the netlist on 4 threads and 2 to 3 minutes to run, so the target took 15
minutes with a new build and 3.3 minutes without. The build is kept in
``build/tests/scan`` while the netlist, the bench and the chain list are
unchanged.

The LVT and SLVT models delay ``QN`` of every flop by 10 ps, because the
clock tree and the clock gates have no delay in either simulation. Without
the delay Verilator failed chains 2 and 3 with about half of their bits
wrong, which we take for a race between flops on clock paths of different
depth. The four-state simulator passed with and without the delay.

We ran the simulator's half of the check once on edited copies of
``chains.txt`` in place of ``SCAN_CHAINS``:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - chains 0 and 1 swapped
     - both fail, with 1082 and 1057 mismatches at ``scan_out`` and about
       4,870 wrong flop reads each
   * - last flop of chain 2 dropped (length 1200)
     - chain 2 fails, with its output first known at cycle 1201 and 1081
       mismatches
   * - positions 100 and 101 of chain 3 swapped
     - chain 3 fails on 6 wrong flop reads, with no mismatch at ``scan_out``

Note that the alternating bits alone did not catch the dropped flop. A chain
one flop shorter also changes the inversion, so the two effects cancel on
alternating bits, and only the random bits showed the error.

Scan shift of the top
---------------------

The bench ``tests/scan/dmod_top_scan_tb.sv`` drives the top's netlist with
each copy of the tile taken from the routed tile netlist, the kit's cell
models as for the tile, and the SRAM model ``tb/models/fakeram_256x64.v``.
``map_cells.py`` writes the LVT and SLVT models for the cells of both
netlists, the clock gates included. ``scan_en`` and ``scan_mode`` are held
high, and ``rst_core_n`` and ``preset_n`` are held high too. Scan mode takes
the resets from their pins, and ``scan_en`` opens every clock gate through
its test enable. ``clk_core`` runs at 1 ns and ``pclk`` at 1.6 ns, so the
edges of the two clocks drift against each other.

Chains 0 to 15 run on ``clk_core``. Each passes a strip of about 700 top
flops and then the two tile chains that its ``scan_in`` port drives.
Chain 16 runs through the 78 APB flops on ``pclk``. In ``chains.txt`` a tile
chain is a single link named by its tile pin (``u_tile_0/scan_in[0]``).
``chain_probes.py`` replaces that link with the flops of the same chain in
the tile's own ``chains.txt``, under the tile's instance, and writes the
expanded table (``build/tests/scan_top/chains_flat.txt``) that the bench
reads. The probes cover all 49,650 scan flops, which are 11,226 of the top
and 4,803 in each tile.

The chains of each clock shift for three times the longest chain of that
clock, which is 9,297 cycles of ``clk_core`` and 234 of ``pclk``. The
alternating bits stop after 256 cycles or after the longest chain of the
clock, whichever comes first, so that chain 16 also gets random bits. The
checks are those of the tile. Each ``scan_out`` must return its bit ``L``
cycles later, inverted when ``L`` is odd, and stay unknown until cycle ``L``
exactly. Every flop is read by name in 32 cycles from twice the longest chain
of its clock.

.. list-table:: Results on the top's final netlist
   :header-rows: 1

   * - Chain
     - Clock
     - Top flops
     - Tile chains
     - Flops
     - Output
     - Simulator
   * - 0
     - ``clk_core``
     - 696
     - ``u_tile_0`` 0 and 1
     - 3097
     - inverted
     - pass, first known at cycle 3097
   * - 1
     - ``clk_core``
     - 697
     - ``u_tile_0`` 2 and 3
     - 3099
     - inverted
     - pass, first known at cycle 3099
   * - 2
     - ``clk_core``
     - 696
     - ``u_tile_1`` 0 and 1
     - 3097
     - inverted
     - pass, first known at cycle 3097
   * - 3
     - ``clk_core``
     - 697
     - ``u_tile_1`` 2 and 3
     - 3099
     - inverted
     - pass, first known at cycle 3099
   * - 4
     - ``clk_core``
     - 696
     - ``u_tile_2`` 0 and 1
     - 3097
     - inverted
     - pass, first known at cycle 3097
   * - 5
     - ``clk_core``
     - 697
     - ``u_tile_2`` 2 and 3
     - 3099
     - inverted
     - pass, first known at cycle 3099
   * - 6
     - ``clk_core``
     - 696
     - ``u_tile_3`` 0 and 1
     - 3097
     - inverted
     - pass, first known at cycle 3097
   * - 7
     - ``clk_core``
     - 697
     - ``u_tile_3`` 2 and 3
     - 3099
     - inverted
     - pass, first known at cycle 3099
   * - 8
     - ``clk_core``
     - 697
     - ``u_tile_4`` 0 and 1
     - 3098
     - as shifted in
     - pass, first known at cycle 3098
   * - 9
     - ``clk_core``
     - 697
     - ``u_tile_4`` 2 and 3
     - 3099
     - inverted
     - pass, first known at cycle 3099
   * - 10
     - ``clk_core``
     - 697
     - ``u_tile_5`` 0 and 1
     - 3098
     - as shifted in
     - pass, first known at cycle 3098
   * - 11
     - ``clk_core``
     - 697
     - ``u_tile_5`` 2 and 3
     - 3099
     - inverted
     - pass, first known at cycle 3099
   * - 12
     - ``clk_core``
     - 697
     - ``u_tile_6`` 0 and 1
     - 3098
     - as shifted in
     - pass, first known at cycle 3098
   * - 13
     - ``clk_core``
     - 697
     - ``u_tile_6`` 2 and 3
     - 3099
     - inverted
     - pass, first known at cycle 3099
   * - 14
     - ``clk_core``
     - 697
     - ``u_tile_7`` 0 and 1
     - 3098
     - as shifted in
     - pass, first known at cycle 3098
   * - 15
     - ``clk_core``
     - 697
     - ``u_tile_7`` 2 and 3
     - 3099
     - inverted
     - pass, first known at cycle 3099
   * - 16
     - ``pclk``
     - 78
     - none
     - 78
     - as shifted in
     - pass, first known at cycle 78

We ran the target on the final netlist of 22:39 with the chain lists of the
same run. The simulator takes 350 s on 4 threads to build and run the
netlist, and the whole target takes 6 minutes. On the global route netlist,
which has no fill cells, the simulator took 295 to 310 s. Verilator is left
out. Its build of the top's placed netlist with the tile, on 4 threads, had
not got past the front end after 20 minutes, against 12 minutes for the
whole build of the tile, so we stopped it.

We ran the target once on each of the edited copies below, in place of
``SCAN_TOP_CHAINS`` or ``SCAN_CHAINS``, with the global route netlist:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - chains 3 and 4 swapped in the top's ``chains.txt``
     - chains 3 and 4 fail at ``scan_out`` and in the flop reads
   * - ``u_tile_2/scan_in[0]`` dropped from chain 4 (length 1897)
     - chain 4 fails at ``scan_out`` and in the flop reads
   * - positions 100 and 101 of chain 1 swapped in the tile's ``chains.txt``
     - the eight chains that pass tile chain 1 (0, 2, ... 14) fail in the flop
       reads alone
   * - no top netlist
     - ``scan shift top: no ...``, and make stops with an error

With eight probe cycles, as in the tile's bench, the swap in the tile's table
failed only seven of the eight chains. Chain 4 passed, because its two
swapped flops happened to hold equal bits in all eight cycles. Each cycle has
even odds of that, so the top's bench reads the flops in 32 cycles. The
failure lines of the runs above are these:

::

    chain 3 FAIL: clk_core, length 3097, 6200 bits compared, 3044 mismatches, 50378 wrong flop reads, first known output at cycle 3099
    chain 4 FAIL: clk_core, length 3099, 6198 bits compared, 2964 mismatches, 50413 wrong flop reads, first known output at cycle 3097
    scan shift top: 15 passed, 2 failed

    chain 4 FAIL: clk_core, length 1897, 7400 bits compared, 4312 mismatches, 19131 wrong flop reads, first known output at cycle 3097
    scan shift top: 16 passed, 1 failed

    chain 0 FAIL: clk_core, length 3097, 6200 bits compared, 0 mismatches, 30 wrong flop reads, first known output at cycle 3097
    chain 2 FAIL: clk_core, length 3097, 6200 bits compared, 0 mismatches, 38 wrong flop reads, first known output at cycle 3097
    chain 4 FAIL: clk_core, length 3097, 6200 bits compared, 0 mismatches, 24 wrong flop reads, first known output at cycle 3097
    chain 6 FAIL: clk_core, length 3097, 6200 bits compared, 0 mismatches, 18 wrong flop reads, first known output at cycle 3097
    chain 8 FAIL: clk_core, length 3098, 6199 bits compared, 0 mismatches, 30 wrong flop reads, first known output at cycle 3098
    chain 10 FAIL: clk_core, length 3098, 6199 bits compared, 0 mismatches, 36 wrong flop reads, first known output at cycle 3098
    chain 12 FAIL: clk_core, length 3098, 6199 bits compared, 0 mismatches, 34 wrong flop reads, first known output at cycle 3098
    chain 14 FAIL: clk_core, length 3098, 6199 bits compared, 0 mismatches, 34 wrong flop reads, first known output at cycle 3098
    scan shift top: 9 passed, 8 failed

Reset from an unknown state
---------------------------

The bench instantiates ``dmod_top`` with the project's SRAM and clock gate
models. Every register starts unknown, both resets start unknown, and the
data inputs are held unknown whenever their valid or select is low. Both
clocks run throughout. Both resets are asserted at 3 ns, held for 24
``clk_core`` cycles, and released on a falling edge of their own clock.

From 6 ``clk_core`` cycles after the release of ``rst_core_n``,
``s_axis_tready``, ``beam_valid``, ``beam_last`` and ``scan_out`` must be
known on every rising edge of ``clk_core``, and ``beam_data`` must be known
with ``beam_valid``. From 4 ``pclk`` cycles after the release of
``preset_n``, ``apb_pready`` and ``apb_pslverr`` must be known on every
rising edge of ``pclk``. The run ``idle`` then waits 400 cycles. The run
``basic`` also applies the case's APB writes and stream, takes every beam
word with ``beam_ready`` high, compares it with ``expect.hex``, and waits 400
more cycles. Each run takes under a second.

On the current RTL both runs fail:

::

    idle: reset xcheck FAIL: 436 clk_core and 38 pclk samples, 0 beam words, 436 errors
      first ERROR at 53.223 ns: s_axis_tready 1 beam_valid 0 beam_last x scan_out 00000000000000000
    basic: reset xcheck FAIL: 1555 clk_core and 144 pclk samples, 448 beam words, 707 errors
      first ERROR at 53.223 ns: s_axis_tready 1 beam_valid 0 beam_last x scan_out 00000000000000000
    reset xcheck: 0 passed, 2 failed

``beam_last`` comes from a register of ``dmod_beam_port`` that has no reset,
and it stays unknown until the first beam word. We ran scratch copies of the
RTL by pointing ``RESET_FILES`` at a file list that names them. With a copy of
``rtl/dmod_beam_port.sv`` that resets ``beam_last`` to 0, both runs pass. The
run ``basic`` then returned all 448 words equal to ``expect.hex``, and the
outputs of ``clk_core`` were known 3 cycles after the resets were asserted.

.. list-table::
   :header-rows: 1

   * - RTL
     - idle
     - basic
   * - as committed
     - fail, ``beam_last`` unknown
     - fail, ``beam_last`` unknown up to the first word
   * - ``beam_last`` reset (scratch copy)
     - pass
     - pass, 448 words
   * - as above, with ``next_bank`` of ``dmod_axis_ingest`` not reset
     - fail, ``s_axis_tready`` unknown from the release on
     - fail, no beat taken

Either the register gets a reset or the interface must state that
``beam_last`` is valid only with ``beam_valid``. Until then
``reset-xcheck`` fails.

What is not covered
-------------------

* The shift runs at zero delay with no SDF, so it shows the connections of
  the chains and not their timing. Shift timing is left to the ``shift``
  constraints at sign-off.
* Capture (``scan_en`` low for one cycle) and ``scan_mode`` are not
  exercised, and neither is the reset path that ``scan_mode`` selects.
* The top runs in the simulator alone, from an unknown start with one seed.
  The two-state run from a random start covers the tile only.
* The reset check runs on RTL. RTL simulation in four states is optimistic
  where an ``if`` or ``case`` meets an unknown select, so an unknown can be
  hidden there. The routed netlist is not run from an unknown state.
* Only the listed control outputs are judged, with one seed, one case and
  one ordering of the two reset releases. A register that is rewritten from
  known values in the first cycle after reset (such as ``out_valid`` of the
  beam port) passes even without its reset. We saw this on a scratch copy
  of the beam port.

Layout targets on the routed design
-----------------------------------

``make check-layout-tile`` and ``make check-layout-top`` read the final DEF of
each level as it lies and never start a layout stage. They run
``scripts/check_floorplan.tcl`` with ``ROUTED=1``, so the routed design goes
through every check of the floorplan check (pin sides, outline, channels,
macros, utilization, keep-out) and through the following ones as well:

.. list-table::
   :header-rows: 1

   * - Target
     - ``dmod_tile``
     - ``dmod_top``
   * - SLVT share of the standard cells
     - at most 32%
     - at most 32%, of the top's own cells and with the eight tiles
   * - utilization by the plan's definition, at least
     - 58%
     - 54%, each tile counted with the cell area of its final DEF
   * - aspect ratio of the die
     -
     - 1.55 to 1.65
   * - signal wires, vias and patches
     - M1 to M6
     - M1 to M7, none in the keep-out
   * - supply wires and vias
     - up to M6
     - up to M9, none in the keep-out, no wire over a tile or SRAM on a
       layer that the block obstructs
   * - signal pins
     - M5 south, M4 west and east
     - M6 west, M4 east, M5 south
   * - supply pins
     - M6
     - M9

A cell counts as SLVT when its master ends in ``_ASAP7_75t_SL``. Fill, decap
and tap cells (classes CORE SPACER and CORE WELLTAP) are left out of the
share, as they are of the cell area, and the check prints how many of each
master it left out. The keep-out is the 45 x 45 um at the north-east corner of
the die, and no instance, pin, signal shape or special wire or via may overlap
it. A shape that only touches its edge is outside.

We read the routing statements of the DEF ourselves, because the database's
wire paths leave out the patches (``RECT``) that the router writes. Each
segment is widened by half the default width of its layer, and the clock rule
``CTS_NDR_0`` keeps those widths. A via takes the outline of its definition
and counts on its upper layer. A statement that does not read, or a count of
routed nets that differs from the DEF reader's, stops the check with exit
code 2. A DEF without signal wiring is a miss. With ``ALLOW_UNWIRED=1`` it
only prints a note, which is how we tried the top's mode before its routing
existed.

The scan chains are not traced on the routed design. The trace takes every
buffer and inverter on a link for part of the chain, and once the tile is
stitched a flop's ``QN`` also drives functional inverters (an ``INVx1`` at the
second flop of chain 0), so the trace branched on all four chains of the
routed tile. ``make scan-shift-tile`` covers those chains instead.

Each run prints one line per figure and ``MISS ...`` per miss, and ends with
``LAYOUT PASS``, or with ``LAYOUT FAIL`` and exit code 1. On a placed design
the utilization check is the other way round: a placed level must stay under
its target, because the clock tree and the repairs still add cells.

On route-8 and route-9 both levels pass: the tile at 58.7% and the top at
54.5% by the plan's definition, with an aspect of 1.60.

Results
~~~~~~~

The tile's final DEF of 22:00 passes in 17 s. The top's final stage had not
finished, so we ran the top on its detailed route DEF of 22:15, which has no
fill yet. It passes in 40 s and takes 630 MB. Neither run has a miss.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dmod_tile``, final
     - ``dmod_top``, detailed route
   * - ``plan_utilization_pct``
     - 54.1 (3,831.9 of 7,086.5 um2)
     - 47.8
   * - ``slvt_share_pct``
     - 3.2 (783 of 24,106 cells)
     - 5.4 (2,401 of 44,613 cells)
   * - ``slvt_share_with_tiles_pct``
     -
     - 3.6
   * - cells left out
     - 113,925 fill (``FILLER`` and ``FILLERxp5``, LVT and SLVT), 1,259 taps
     - 4,517 taps
   * - ``routed_nets``
     - 27,427
     - 46,720
   * - ``signal_wire_um``
     - 118,177.5
     - 436,329.1
   * - ``signal_vias``
     - 214,786
     - 469,593
   * - ``highest_signal_layer``
     - M6
     - M7
   * - ``supply_wires`` (without vias)
     - 5,946
     - 17,899, none over a block
   * - signal and supply shapes in the keep-out
     -
     - none

The tile's cell count, SLVT share, cell area and utilization are those of
the final stage's ``figures.rpt``. The reader's wire length and via count
equal those of the database's wire paths, on the top's DEF above and on the
tile's previous final DEF (112,679.6 um and 214,559 vias), which was our check
of the reader. The top's global route DEF has no signal wiring. With
``ALLOW_UNWIRED=1`` it gives the same cell figures and a note in place of the
wiring figures.

Bad inputs
~~~~~~~~~~

``make check-layout-bad`` adds one M7 wire to the net ``stall`` in a copy of
the tile's final DEF and passes only if the check fails with the line below.
The other rows were run once by hand on edited copies.

.. list-table::
   :header-rows: 1

   * - Edit
     - Result
   * - tile, M7 wire on ``stall`` (``check-layout-bad``)
     - ``MISS net stall has a wire or via on M7, above M6``, exit 1
   * - tile, ``VIA67`` on ``stall``
     - the same miss
   * - tile, M7 patch on ``stall``
     - the same miss
   * - tile, a ``VIA67`` on the first ``VDD`` strap
     - ``MISS supply net VDD has vias up to M7, above M6``
   * - tile, first ``VDD`` pin shape on M5
     - ``MISS supply pin VDD has a shape on M5, not M6``
   * - tile, ``w_dose_i[0]`` on M5
     - ``MISS pin w_dose_i[0] is on M5, not M4 of the west side``
   * - top (clock tree DEF), an M5 route with a ``VIA56`` in the keep-out, a
       ``VIA78``, an M8 ``VDD`` strap in the keep-out and an M5 ``VDD`` strap
       over ``u_tile_0``
     - four misses: ``net _00001_ has a wire or via in the PLL keep-out``,
       ``net _00002_ has a wire or via on M8, above M7``, ``net VDD has wires
       in the PLL keep-out``, ``supply net VDD has 1 M5 wires over u_tile_0``
   * - tile, the final DEF of route-2 (first outline)
     - ``MISS plan_utilization_pct 54.2 is below 58``, exit 1
   * - top, route-9's final DEF with the die widened to 400 um
     - ``MISS outline 400.0 x 233.7 um has an aspect of 1.71, outside 1.55 to
       1.65`` and ``MISS plan_utilization_pct 53.7 is below 54``, with the
       beam pins then off the east edge, exit 1
   * - missing DEF
     - ``ERROR missing input ...``, exit 2
   * - tile, a word that names no via
     - the DEF reader stops (``ODB-0421``), exit 1 and no verdict

Not covered
~~~~~~~~~~~

* The top's final DEF (with fill) has not been checked. The integration run
  of ``make check-layout-top`` is still open.
* Signal wires over the blocks on the layers that they obstruct and every
  other rule of the kit are left to DRC at sign-off. The spacing to the
  keep-out has a check of its own, below.
* A ``FILLS`` section is not read. Neither level writes one.
* The scan chains of the routed design are not traced, as above.

Keep-out spacing
----------------

``scripts/keepout_spacing.py`` reads a DEF of the top with the technology,
cell, SRAM and tile LEFs and measures every shape within 3 um of the PLL
keep-out, cells, pins and the tiles' abstracts included, against the spacing
that its layer asks from a wide shape. It prints one row per layer and
``MISS ...`` per shape that is closer, and exits with 1 on any miss. A layer
without a spacing rule and a DEF without the keep-out's placement blockage are
misses too, and a DEF that does not read stops it with exit code 1.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
   * - ``make check-layout-top``
     - ``build/dmod_top/final/dmod_top.def``, after the layout check
   * - ``make check-keepout-grid``
     - ``build/dmod_top/pdn/pdn.def``, the grid stage's DEF
   * - ``make check-keepout-bad``
     - a copy of the grid stage's DEF with one more M8 VDD stripe, 0.5 um
       from the keep-out, in ``build/dmod_top/pdn_bad``, which must fail
       with that one miss

All three read their DEFs as they lie and never start a layout stage. Until
release 1.2 the bad case ran the grid stage again with ``KEEPOUT_TRIM=0``,
whose M8 VDD straps ended 0.896 um from the keep-out. On release 1.3's wider
outline the untrimmed straps keep 1.104 um, so that grid no longer fails
(rel-6), and the bad case draws its own stripe. ``KEEPOUT_TRIM=0`` still
shows the grid as pdngen draws it. The grid stage
measures its supply shapes itself and stops when one stays too close after
the trim. The check on its DEF is a second reading of the same rules, from
the LEF through another reader, with cells and pins included.

Tile of release 1.1
-------------------

Release 1.2 keeps release 1.1's tile, so ``make check-tile-1.1`` compares the
tile's final DEF, netlist and SPEF, its LEF and its three Liberty views with
the SHA-256 sums of release 1.1's build (run rel-2), which
``runs/release_1_1_tile.sha256`` holds (written by ``make tile-1.1-hashes``).
The GDS is left out, because it records the time it was written.
``make check-tile-1.1-bad`` checks the same sums against the top's final
files and passes only if that check fails. In rel-4 and in rel-5 all seven files were
equal and the bad case failed on the top's DEF, as it must.

Flat timing across the hierarchy
--------------------------------

Sign-off counts only a level's own registers in its skew, so the skew over
the top and the tiles together and setup and hold across the tiles' boundary
rest on this check. ``make flat-timing-top`` times the routed top with every
tile copy's netlist and extraction, one session at SS and one at FF, and
writes ``flat_figures_slow.rpt`` and ``flat_figures_fast.rpt`` in
``build/dmod_top/flat_timing``. A session stops when a driver with a load has
no parasitics or when no tile register is found. ``scripts/flat_check.py``
then reads both reports and compares these figures at each corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - ``setup_wns_ps``
     - at least 0
   * - ``hold_wns_ps``
     - at least 0
   * - ``skew_ps``, the spread of the clock arrival at every register of the
       top and the tiles, without derates
     - at most the specification's skew limit (100 ps)

It prints ``MISS ...`` for each figure past its limit and one verdict line,
``FLAT TIMING PASS`` or ``FLAT TIMING FAIL``, with setup, hold and skew at
both corners, and exits with 1 on a miss. A missing report, a missing or
repeated figure and a line that does not read stop it with
``FLAT TIMING ERROR`` and exit code 2. The reports round to 0.1 ps, so a
slack written as -0.0 is a miss.

Two targets must fail. ``make flat-timing-bad`` runs the SS session without
the tiles' extraction, which must stop on the drivers without parasitics.
``make flat-limits-bad`` copies both reports into
``build/dmod_top/flat_limits_bad`` once for each row below, changes one
figure and passes only if the check fails with that row's line. It reads
the reports as they lie, and ``FLAT_FIGURES`` names another folder.

.. list-table::
   :header-rows: 1

   * - Copy
     - Expected line
   * - ``hold_wns_ps`` -5.0 at FF
     - ``MISS hold_wns_ps -5.0 at FF is below 0``
   * - ``setup_wns_ps`` -2.0 at SS
     - ``MISS setup_wns_ps -2.0 at SS is below 0``
   * - ``skew_ps`` 130.0 at SS
     - ``MISS skew_ps 130.0 at SS is above 100``
   * - no ``skew_ps`` at FF
     - ``FLAT TIMING ERROR: ...flat_figures_fast.rpt: no skew_ps``, exit 2

Both ran on the routed builds of rel-7 and rel-9. In rel-9 the check passed
with setup +18.1 / +240.3 ps, hold +22.7 / +8.2 ps and skew 69.9 / 45.1 ps at
SS / FF, and each of the four edited copies failed with its own line.
