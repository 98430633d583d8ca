Gargzdai-DMOD specification
===========================

The dose modulator turns a die's edge list into 8-bit beam doses for one
256-beam write head of a multi-beam laser direct imager. Dies drift when they
are molded into a fan-out panel, so each die's redistribution pattern is
shifted and rotated on the fly instead of being fixed by a mask.

A feeder at the top reads edge records from the edge-list SRAMs, applies the
die's measured shift, cuts every edge into per-row segments and broadcasts one
segment per cycle to eight identical tiles. Each tile owns a strip of 32 beams.
It accumulates exact area deltas for its strip, drains them as coverage one
pixel per cycle, maps coverage to a calibrated 10-bit dose and runs two
iterations of proximity correction. The top packs the eight doses of each cycle
into the dose buffer and streams them to the serializer.

Every result is bit-exact against the reference model in ``model/``. This
document defines the arithmetic that the model and the RTL share. The ports
and registers are in the interface specification, the
tile's cycle schedule in the tile notes and the floorplan and clocking in the
physical plan.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - Top partition
     - ``dmod_top``
     - 1
     - ingest, edge store, registers, APB bridge, feeder, stall control,
       segment broadcast, packer, dose buffer, beam port, 8 x
       ``fakeram_256x64``
   * - Hardened tile
     - ``dmod_tile``
     - ``u_tile_0`` to ``u_tile_7``
     - segment unit, accumulation row, coverage drain, dose map, two
       proximity iterations, output stage

The tile is hardened once and placed eight times. It takes its strip number
from the pins ``tile_index``, tied at the top, and has no parameter override.
The sizing parameter ``SEG_LANES`` sits in ``dmod_pkg``. It is 32, so every
pixel of a strip is updated in the same cycle and no segment needs a second
beat. The two-beat path that the plan allows below 32 lanes is not built, and
the package refuses any other value at elaboration.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk_core``
     - 0.941 ns (1.0625 GHz)
     - 5.0 ns
     - everything except the APB front end
   * - ``pclk``
     - 10.0 ns
     - 5.0 ns
     - APB front end, asynchronous to ``clk_core``

There is no generated functional clock. All pipeline registers that the global
stall holds are clocked through clock gates whose enables come from the stall
registers. Clock gates are transparent while ``scan_en`` is high.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Coordinates after the transform
     - signed 26-bit, unit 1/64 pixel
   * - Edge record point
     - signed 16-bit offset from the job origin, unit 1/64 pixel
   * - Rotation
     - signed 16-bit, unit 2^-20 rad
   * - Crossing position on the segment bus
     - signed 14-bit, unit 1/16 pixel, relative to the swath origin
   * - Coverage
     - unsigned 9-bit, 0 to 256
   * - Dose inside a tile
     - unsigned 10-bit, 0 to 1023
   * - Dose at the beam port
     - unsigned 8-bit

``>>>`` is an arithmetic shift right, which rounds toward minus infinity.
``sat(v, lo, hi)`` clamps ``v`` into ``[lo, hi]``. ``trunc(a / b)`` rounds a
quotient toward zero. Unless a width is given, intermediate values are exact
integers.

Job and edge list
-----------------

A job is one header beat followed by its edge records. The header's fields are
listed in the interface specification. The ones that the arithmetic uses are
the job origin ``(ox, oy)`` in the die frame, the swath origin ``sx`` (panel
pixel of beam 0), the first row ``r0`` and the row count ``n`` in the panel
frame, the die index, and the last-job flag.

An edge record holds two points ``(x0, y0)`` and ``(x1, y1)`` as signed 16-bit
offsets from the job origin. The host orders the list by the first row of every
record, ``Rt = m_first >>> 4`` (for a horizontal edge, from its y), records
without crossings included. It splits any edge that leaves the +/-512 pixel
window of the offsets.

The transformed y of every point of a job, and the rows ``r0`` to
``r0 + n - 1``, stay inside their signed 26-bit and 20-bit ranges. A job that
wraps either is not allowed.

Transform
---------

Each point is moved into the panel frame by the die entry ``(tx, ty, rot)``
that was latched when the job's header was accepted::

    xd = ox + x            (exact, 27 bits)
    yd = oy + y
    xg = wrap26(xd - ((rot * yd) >>> 20) + tx)
    yg = wrap26(yd + ((rot * xd) >>> 20) + ty)

``wrap26`` keeps the low 26 bits as a signed number.

Edge setup
----------

For an edge with transformed points ``(xg0, yg0)`` and ``(xg1, yg1)``:

* If ``yg0 == yg1`` the edge is horizontal and adds nothing.
* The direction ``d`` is +1 when ``yg1 > yg0`` and -1 otherwise. A filled area
  has winding +1, so its left boundary runs toward increasing y.
* ``(xa, ya)`` is the point with the smaller y and ``(xb, yb)`` the other.
* ``dx = wrap18(xb - xa)`` and ``dy = wrap18(yb - ya)``. Within one job both
  fit by construction, because the offsets are 16-bit and the rotation is
  small. ``dy`` is then positive.
* The slope is ``s = trunc(dx * 2^14 / dy)``, in units of 2^-20 pixel per
  1/64 pixel of y. This is the one division per edge.

Sub-scanline ``m`` is the horizontal line at ``y = 4*m + 2`` (1/64 pixel), so
row ``R`` holds sub-scanlines ``16*R`` to ``16*R + 15``. An edge crosses
sub-scanline ``m`` when ``ya <= 4*m + 2 < yb``. Its first and end
sub-scanlines are::

    m_first = (ya + 1) >>> 2
    m_end   = (yb + 1) >>> 2        (crossings m_first .. m_end - 1)

An edge with ``m_end == m_first`` crosses no sub-scanline and adds nothing. The
edge's top row is ``Rt = m_first >>> 4`` and its bottom row
``Rb = (m_end - 1) >>> 4``.

The x position of the crossing at sub-scanline ``m`` has the closed form::

    X(m) = xa * 2^14 + (4*m + 2 - ya) * s         (unit 2^-20 pixel)

An incremental form that adds ``4*s`` per sub-scanline gives the same bits.
The crossing's position on the segment bus, relative to the swath, is::

    q = sat((X(m) >>> 16) - 16 * sx, -1, 4096)    (unit 1/16 pixel)

Every position left of the swath reads -1, and every position right of it
reads 4096. Neither value changes any tile's result, as shown below.

Segments and rows
-----------------

The segment of an edge in row ``R`` covers the sub-scanlines of the edge that
lie in the row. It carries the direction and one position for each of the 16
sub-scanlines, with the range ``k_first .. k_last`` (``m = 16*R + k``) that
is valid. An edge has a segment in every row from ``Rt`` to ``Rb``.

The feeder works through the rows ``r0`` to ``r0 + n - 1`` of a job in order.
At row ``R`` it admits, in list order, every edge from the head of the
remaining list whose top row is ``Rt <= R``, and stops at the first edge with
``Rt > R``. An edge without crossings never stops the admission and is
dropped. An admitted edge
sends a segment in every row from ``max(R, Rt)`` to ``Rb`` that lies inside
the job. If ``max(Rt, r0) < R`` at admission, the edge was late: the rows that
it missed are lost and the sticky status bit ``late_edge`` is set. Edges with
``Rt`` past the job's last row are never admitted. An edge that lies wholly
above the job (``Rb < r0``) is admitted at ``r0``, sends nothing and is not
late. A late edge whose rows have all passed sends nothing and still sets
``late_edge``.

The set of segments that a row receives is therefore fixed by the list. Their
order within the row is free, because the tiles only add.

At most 32 edges are kept in the active edge table. A row with more active
edges is finished in extra passes, in which the feeder reads the missing edges
from the bank again and computes their crossings from the closed form, so each
gives the same bits as it would from the table. Such a row takes more than 32
cycles.

The feeder sends one row every 32 cycles while each row has at most 32
active edges and at most 64 records of the list take it as their first row,
those without crossings included, and while every record of a job is taken
from the stream before the feeder starts the job, as for a job loaded while
``CTRL.run`` is 0. The rate is the mean interval between the ``beam_last``
words of a job's first and last rows, with ``beam_ready`` high. For a job of
``n`` rows these two words may lie up to 4 cycles further apart than
``32 (n - 1)``, because the time from a row's last segment to its
``beam_last`` word varies. The first row of every job waits until the
feeder has read up to 192 of the job's records, so that the feeder runs
ahead of the rows that follow whatever the jobs before it did. After idle
that wait is 32 to 64 cycles. The edge store gives two
records a cycle, so a job of ``E`` records reaches its last row no sooner
than ``E / 2`` cycles after the feeder starts it, and rows that start more
than 64 records fall behind 32 cycles a row once that lead is spent. Jobs
that follow each other on the stream come at two records a beat and one
header beat a job, so ``J`` jobs of ``E`` records in all take at least
``E / 2 + J`` cycles of the stream. Four jobs are held at once, and the
ingest writes a job into the edge store while the rows of the two jobs before
it run (section Edge store and job slots of the interface specification).

Every row ends with the row-end flag, on its last segment or on a flag-only
beat for a row without segments. Each row carries two more flags:

* ``emit`` is set for the rows of a job and clear for flush rows.
* ``cont`` is set when the row continues the row before it in the stream:
  every row of a job but its first, and the first row of a job whose
  predecessor in the stream was the last row of a job with the same swath
  origin and ``r0`` equal to that job's ``r0 + n``.

The next job's first row follows the last row of a job directly. After a job
whose last-job flag is set, the feeder sends two flush rows (``emit`` and
``cont`` clear), which carry the job's last rows through the two proximity
iterations. The rows of a job without the flag leave the pipeline when the
next job's rows push them out.

Consecutive row-end flags are at least 32 cycles apart, because a row drains
one pixel per cycle.

Area accumulation (segment unit and accumulation row)
-----------------------------------------------------

Tile ``j`` owns beams ``32*j`` to ``32*j + 31``. For each valid crossing of a
segment, with direction ``d`` and position ``q``, let ``u = q - 512*j``:

* ``u < 0``: the crossing lies left of the strip, and ``carry += 16*d``.
* ``0 <= u < 512``: with ``p = u >> 4`` and ``f = u & 15``,
  ``delta[p] += d * (16 - f)``, and ``delta[p + 1] += d * f`` when ``p < 31``.
* ``u >= 512``: the crossing adds nothing in this strip.

A crossing at ``p = 31`` loses its ``d * f`` in this tile, and the tile to the
right counts the whole crossing in its carry, so the row stays exact. ``carry``
and the 32 ``delta`` values start at zero for each row and are kept modulo
2^16 as signed numbers.

Coverage
--------

The coverage of pixel ``k`` of the row is::

    S(k) = wrap16(carry + delta[0] + ... + delta[k])
    cov(k) = sat(S(k), 0, 256)

A pixel fully inside a filled area gets 16 sub-scanlines times 16 sixteenths,
which is 256.

Dose map
--------

Beam ``b`` has a gain ``g[b]`` (unsigned 10-bit) and an offset ``o[b]``
(signed 10-bit), written over APB. After reset every gain is 1020 and every
offset 0. The target dose is::

    D = sat(((cov * g[b]) >> 8) + o[b], 0, 1023)

Proximity correction
--------------------

Both iterations apply the same 3x3 blur compensation. With ``c`` the pixel, N,
S, E and W its edge neighbours and NE, NW, SE and SW its corner neighbours,
the correction is::

    corr(c, N, S, E, W, NE, NW, SE, SW) =
        sat((44*c - 2*(N + S + E + W) - (NE + NW + SE + SW) + 16) >>> 5, 0, 1023)

On a flat field the result equals the input. The kernel is the input plus half
of the difference between the pixel and its binomial blur, rounded half up.

Neighbours outside the image are replaced by the nearest pixel inside it:

* Left of beam 0 and right of beam 255 the edge beam itself stands in. At the
  top this is done by wiring tile 0's west exchange input to its own west
  output, and tile 7's east input to its own east output.
* Above a row whose ``cont`` flag is clear, and below a row whose successor's
  ``cont`` flag is clear, the row itself stands in.

Iteration 1 works on the dose grid ``D`` and gives ``P1 = corr(...)`` with
all nine inputs from ``D``.

Iteration 2 works on ``P1`` and uses its own result for the west neighbour.
For beam ``b`` in a strip, at pixel ``k = b mod 32``::

    W2 = P1[row][b - 1]       when k == 0 (the neighbour tile's first-iteration value)
    W2 = P2[row][b - 1]       otherwise   (this iteration's own result)
    P2 = corr(c, N, S, E, W2, NE, NW, SE, SW), every other input from P1

At beam 0, ``P1[row][-1]`` is ``P1[row][0]`` by the edge rule. The chain
through ``W2`` is the one-cycle loop of the design. Because ``44*c`` and the
other terms are known a cycle ahead, the loop reduces to one subtraction of
``2*W2`` from a registered sum, a saturation and the select of ``W2``.

Output dose
-----------

The 8-bit beam dose is ``min(255, (P2 + 2) >> 2)``, which rounds half up and
saturates.

Beam port order
---------------

A row of 256 doses leaves as 32 beam words of 64 bits. Byte ``j`` of word
``k`` is beam ``32*j + k``, because tile ``j`` emits its pixel ``k`` in the
k-th cycle of the row. ``beam_last`` is set on word 31. Rows leave in stream
order, and only rows with ``emit`` set leave at all.

Stall
-----

The global stall holds every pipeline register from the feeder's active edge
table to the packer's assembly register, in the top and in all eight tiles, at
the same clock edge. It is raised by three conditions:

* the dose buffer reaching its high-water mark,
* the feeder waiting for an edge record that the ingest has not written yet
  while a job is being rendered (the edge stream ran empty mid-row),
* the ``pause`` bit of the control register.

The path from a condition to the registers is registered at every hop:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - condition register
     - at its source
   * - 1
     - stall root, the OR of the conditions
     - centre of the spine
   * - 2
     - stall tap, one per tile
     - spine, near the stall root; the wire to the tile's pin follows
   * - 3
     - tile stall register, one per unit, and its twin for the top pipeline
     - inside the tile and beside the feeder
   * - 4
     - every pipeline register holds, through its clock gate's enable
     - everywhere

A condition registered at clock edge 0 therefore holds the pipeline at edge 4,
which is the bound of 4 cycles. The release follows the same path. While a
condition is on its way, the feeder sends bubbles, which the tiles ignore, and
the high-water mark leaves room in the dose buffer for the words that complete
in those cycles. The AXI ingest, the dose buffer's write register and both of
its access slots, the read side, the beam port, the APB bridge, the
configuration registers and the stall logic keep running. The stall never
changes a dose or the order of the beam words, only when they appear.

Resets
------

``rst_core_n`` and ``preset_n`` are asserted asynchronously and released
through a reset synchronizer each. Flops behind the synchronizers reset
synchronously, so ``clk_core`` must run while ``rst_core_n`` is low, for at
least 8 cycles. The synchronizer outputs act on the ports at once:
``s_axis_tready`` and ``beam_valid`` fall in the cycle in which the core reset
asserts. What each reset does at the APB port is in the interface
specification.

A core reset clears the banks, the ingest framing, the feeder, every tile
pipeline and its calibration, the dose buffer and the registers. A pclk reset
alone leaves the core running with its registers and jobs.

RTL freeze
----------

The RTL was frozen at commit ``f3459d7``, where ``rtl/`` then last changed. Both
levels were routed to GDS from it and given a whole sign-off run. From then on
an RTL change needs a reason from a report, a review or a failing test, named
in its commit, and it is reviewed as the plan was.

One change has been made since. The feeder's front end had been halved to fit
an estimate of 14,000 cells for the top's own logic, and a row whose 32
segments all start in that row then took 56.9 cycles (case ``dense``), listed
as ``row_rate_dense`` in the open items of the sign-off configuration. The
estimate was wrong, not the function. The feeder now takes two records a cycle
through its front end and one division a cycle, so every row of at most 32
segments takes 32 cycles, and the planned size of the top's own logic is
corrected to about 50,000 cells from its synthesis (47,347 cells, 13,010 of
them flops), against a ceiling of 100,000 in the sign-off limits. The
outlines derived from it are in the physical plan (sections Tile and Top,
Outline). The sustained
workload measures the rate with rows whose 32 segments all start in the row.

A second change followed in release 1.2. Rows of 32 segments whose 64
records list those without crossings after the edges took 38.29 cycles
(case ``late_horizontals``, design review R19), because the queue in front of
the divider held only eight edges. The queue was deepened to 36 divisions, and the
fetch unit registers each word's rotation beside the record, which takes the
bank select off the transform's products. The top's own logic grew to 55,904
cells (15,470 flops) in synthesis. The cases of R19 and the rate cases that
followed are listed in the verification plan (section Row rate).

A third change followed, after release 1.2. Four jobs of four full rows
streamed back to back (case ``full_jobs``, design review R31) took 37.33
cycles a row, because a bank took a new job only once the job that it held
had ended its last row, and the feeder's reads of the third job waited while
the ingest wrote it. The ingest now holds four jobs in four job slots over the
two banks, each bank a ring of 256 words in which a job follows the job two
slots before it, and writes a job only into words that the job before it in
the bank no longer reads. The job constants are formed side by side in 18
cycles. ``full_jobs`` takes 32.27 cycles a row, at its stream bound of
32.25, and the top's own logic grew to 59,323 cells (16,251 flops) in
synthesis. The interface specification's rule that a bank is free once its
job has ended its last row is replaced by the rules of its section Edge store
and job slots.

A fourth change followed in release 1.6. Rows of fewer than 32 active edges
may hold up to 63 records without crossings before or after their edges, so
runs of up to 126 such records are legal, and such rows took up to 12 cycles
more than 32 (design review, R40). An empty divider stage held through a
stall cost a row up to 12 cycles in the same way (R39). The division queue
holds 60 entries, every divider stage loads while a stage at or after it is
empty, and the first row of each job waits until 192 of its records are read.
The top's own logic grew to 67,027 cells (18,413 flops) in synthesis.
