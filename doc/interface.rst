Interface specification
=======================

This is what can be seen at the ports and registers of ``dmod_top`` and of the
hardened ``dmod_tile``. The arithmetic behind the doses is in the
specification. Every port of ``dmod_top`` is sampled or driven
on the rising edge of its clock. All multi-bit ports are packed vectors.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Description
   * - ``clk_core``
     - in
     - 1
     - 
     - south
     - core clock, 941 ps
   * - ``pclk``
     - in
     - 1
     - 
     - south
     - APB clock, 10 ns, asynchronous
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``preset_n``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - clk_core
     - west
     - edge stream data
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk_core
     - west
     - 
   * - ``s_axis_tready``
     - out
     - 1
     - clk_core
     - west
     - low while the core is in reset or no job slot or word can take the beat
   * - ``s_axis_tlast``
     - in
     - 1
     - clk_core
     - west
     - last beat of a job
   * - ``s_axis_tuser``
     - in
     - 1
     - clk_core
     - west
     - set on a header beat
   * - ``beam_data``
     - out
     - 64
     - clk_core
     - east
     - eight doses, byte j is beam 32*j + k
   * - ``beam_valid``
     - out
     - 1
     - clk_core
     - east
     - 
   * - ``beam_ready``
     - in
     - 1
     - clk_core
     - east
     - 
   * - ``beam_last``
     - out
     - 1
     - clk_core
     - east
     - word 31 of a row
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - south
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - south
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - south
     - 
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - south
     - 
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - south
     - 
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - south
     - 
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - shift enable, also opens every clock gate
   * - ``scan_mode``
     - in
     - 1
     - 
     - south
     - test mode, resets taken from the pins
   * - ``scan_in``
     - in
     - 17
     - 
     - south
     - chains 0 to 15 on clk_core, chain 16 on pclk
   * - ``scan_out``
     - out
     - 17
     - 
     - south
     - low until the chains are stitched

Edge stream
-----------

The stream is AXI4-Stream. A beat transfers when ``s_axis_tvalid`` and
``s_axis_tready`` are both high. A job is one header beat with
``s_axis_tuser`` set, then the beats of its edge records, the last of which
should carry ``s_axis_tlast``.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 25:0
     - ``origin_x``, job origin in the die frame
     - signed, 1/64 pixel
   * - 51:26
     - ``origin_y``
     - signed, 1/64 pixel
   * - 71:52
     - ``swath_x``, panel pixel of beam 0
     - signed 20-bit
   * - 91:72
     - ``first_row``, panel row of the job's first row
     - signed 20-bit
   * - 103:92
     - ``row_count``
     - 1 to 4095
   * - 113:104
     - ``edge_count``
     - 1 to 512
   * - 117:114
     - ``die``, index into the die table
     - 0 to 15
   * - 118
     - ``last_job``
     - flush the pipeline after this job
   * - 127:119
     - reserved
     - ignored

A record beat carries two edge records, record ``2i`` in bits 63:0 and record
``2i + 1`` in bits 127:64. A record is ``{y1, x1, y0, x0}`` with ``x0`` in bits
15:0, each a signed 16-bit offset in 1/64 pixel. With an odd count the upper
half of the last beat is ignored.

Framing
~~~~~~~

The ingest accepts a header into a free job slot and latches, in the same cycle,
the header and the die table entry that it names. A later write to that entry
does not change the job.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - good header while a header is due
     - job slot opened, records follow
   * - header with ``row_count`` 0, ``edge_count`` 0 or above 512, or with ``s_axis_tlast`` set
     - ``framing_error`` set, beats dropped up to the next header
   * - beat without ``s_axis_tuser`` while a header is due
     - ``framing_error`` set, beats dropped up to the next header
   * - record beat that reaches ``edge_count``
     - job closed with ``edge_count`` records
   * - ``s_axis_tlast`` before ``edge_count``
     - ``framing_error`` set, job closed with the records written, and a
       header is due next
   * - header while records are due
     - ``framing_error`` set, job closed with the records written, and the
       beat is taken as the next job's header
   * - header while no job slot is free
     - ``s_axis_tready`` stays low until a slot is free
   * - record beat whose word the job two slots back may still read
     - ``s_axis_tready`` stays low until the feeder no longer reads that word

A record beat that reaches ``edge_count`` closes the job whether or not it
carries ``s_axis_tlast``, and the next beat must be a header. A header that
interrupts a job and is itself bad closes the job and is then dropped
as a bad header. A closed job with fewer records than its header announced is
rendered with the records that it holds, and a job closed with no records
renders ``row_count`` empty rows. A stream that stops inside a job leaves the
feeder waiting at the first missing record, with the stall raised, until the
records come or the core is reset. While a job is loading the feeder may already
render it. When the feeder needs a record that has not been written yet, it
waits and raises the stall.

Edge store and job slots
~~~~~~~~~~~~~~~~~~~~~~~~

A bank is two macros, read and written together as one 128-bit word of two
records. The ingest holds up to four jobs in four job slots, used in turn,
slot 0 first after reset. Slot ``s`` keeps its job's records in bank
``s mod 2``, and each bank is a ring of 256 words: a job's first two records
go into the word after the last word of the job before it in the same bank,
which is the job of slot ``s - 2``, and the next words follow modulo 256.

* A slot is free again once the feeder has finished its job's last row.
* While the feeder reads a job's list the first time, the ingest writes no
  word of the job two slots on, which shares the bank.
* A word of a job may be written over by the job two slots on once the
  feeder no longer reads it: before the admission takes the job, every word
  is kept; while the admission works on the job, every word from the first
  record that an overflow pass may read again is kept; once the admission
  has left the job, none is.
* A record beat that would write a kept word is refused, with
  ``s_axis_tready`` low, until the word is free.

The ingest write and a feeder read can meet on one bank in one cycle. The
write is performed, and the read is repeated in the next cycle. A beat is
never refused because of a read.

Beam port
---------

``beam_valid`` stays high, and ``beam_data`` and ``beam_last`` are held, while
``beam_ready`` is low. Words leave in row order, 32 words a row, and only rows
of jobs leave. ``beam_ready`` may be low for any time: the dose buffer then
fills and the global stall holds the pipeline.

Dose buffer
~~~~~~~~~~~

The dose buffer is four macros used as one 256-bit word of 32 doses, 256
words deep (32 rows). A free-running two-bit slot counter gives one write slot
and one read slot in every four cycles, so a read and a write never meet on a
macro. A completed word moves into a free-running write register and is
written at the next write slot, whatever the stall. The high-water mark raises
the stall when the words in the buffer, in the write register and in the
assembly register leave fewer than 8 free words.

APB
---

The APB slave follows the AMBA APB protocol with wait states. The registers
live in ``clk_core``. The bridge in ``pclk`` passes each access to the core
through a four-phase request and acknowledge. An access takes five or six
pclk cycles from its setup edge (the first edge at which ``apb_psel`` is high)
to the edge that completes it: five after an idle cycle, and six when its
setup phase follows the completion of the access before it.
``apb_pslverr`` is valid with ``apb_pready``.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] ``run``: the feeder may start jobs. [1] ``pause``: raise the stall
   * - 0x004
     - ``STATUS``
     - R, W1C
     - 0
     - [0] ``framing_error`` (W1C). [1] ``late_edge`` (W1C).
       [8] bank 0 in use (slot 0 or 2 holds a job). [9] bank 1 in use
       (slot 1 or 3 holds a job). [10] feeder busy: the feeder has started
       a job (with ``run`` set) and not yet sent all of that job's rows, flush
       rows included. [24:16] dose buffer words
   * - 0x100 + 16*i
     - ``DIE_TX[i]``
     - RW
     - 0
     - [25:0] ``tx``, signed 1/64 pixel
   * - 0x104 + 16*i
     - ``DIE_TY[i]``
     - RW
     - 0
     - [25:0] ``ty``, signed 1/64 pixel
   * - 0x108 + 16*i
     - ``DIE_ROT[i]``
     - RW
     - 0
     - [15:0] ``rot``, signed 2^-20 rad
   * - 0x400 + 4*b
     - ``CAL[b]``
     - W
     - gain 1020, offset 0
     - [9:0] gain of beam b. [25:16] offset of beam b, signed

Die table
~~~~~~~~~

A die entry has 68 bits, so it takes three writes. Writes to ``DIE_TX`` and
``DIE_TY`` of any entry go to one shared staging pair. A write to
``DIE_ROT[i]`` commits the staged ``tx`` and ``ty`` and the written ``rot`` to
entry ``i`` in one cycle. A job can therefore never latch half an entry. A
read returns entry ``i``'s committed field. The table may be written at any
time, since a running job uses the copy latched at its header. The staging
pair resets to 0 and keeps its value after a commit. Bits outside a
register's fields are ignored on writes and read as 0.

Calibration
~~~~~~~~~~~

``CAL`` writes are accepted only while the block is idle: every job slot free, the
feeder idle and no row-end flag sent in the last 64 ``clk_core`` cycles in
which the pipeline moved. Cycles in which the stall holds the pipeline do not
count, because a held row is still on its way through the dose map.
Otherwise the write gets ``apb_pslverr`` and changes nothing. Every row of a
job is therefore mapped with the calibration in force when the feeder started
the job. ``CAL`` reads return 0 without an error.

Errors
~~~~~~

An access to an offset that is not in the map gets ``apb_pslverr``, and a read
then returns 0.

Resets at the APB port
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - access while the core is in reset
     - completed with ``apb_pslverr``, no register changes
   * - core reset while an access waits
     - the access completes with ``apb_pslverr``; the core side ignores the
       request until it has seen the synchronized request low after the
       reset, so the access is never performed later. A core reset that
       asserts less than two pclk cycles before the edge that completes an
       access can find it already performed. The access then completes
       normally, and a read returns the value from before the reset.
   * - pclk reset while an access waits
     - the access is abandoned; the core keeps running, and the bridge starts
       no new request until the core's acknowledge is low
   * - access in the first cycle after either reset ends
     - performed normally once the core is out of reset, else ``apb_pslverr``

Ordering
~~~~~~~~

The bridge carries one access at a time, so APB accesses are performed in
order. A ``CTRL.pause`` write takes effect on the pipeline within 4
``clk_core`` cycles of the register changing. A ``STATUS`` W1C write and an
error event in the same cycle leave the bit set.

Tile ports
----------

All tile ports are registered on both sides, except the clock and the scan
ports. The tile is timed against ``clk_core`` only.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Side
     - Description
   * - ``clk_core``
     - in
     - 1
     - south
     - 
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``tile_index``
     - in
     - 3
     - south
     - strip number j, tied at the top
   * - ``stall``
     - in
     - 1
     - south
     - from the stall tap (edge 2)
   * - ``seg_valid``
     - in
     - 1
     - south
     - a segment with crossings
   * - ``seg_row_end``
     - in
     - 1
     - south
     - last beat of a row
   * - ``seg_emit``, ``seg_cont``
     - in
     - 1 each
     - south
     - row flags, valid with ``seg_row_end``
   * - ``seg_dir``
     - in
     - 1
     - south
     - 1 for d = +1, 0 for d = -1
   * - ``seg_first``, ``seg_last``
     - in
     - 4 each
     - south
     - valid sub-scanlines ``k_first`` to ``k_last``
   * - ``seg_x``
     - in
     - 224
     - south
     - crossing k in bits 14*k+13 : 14*k, signed 1/16 pixel
   * - ``cal_we``
     - in
     - 1
     - south
     - calibration write
   * - ``cal_beam``
     - in
     - 8
     - south
     - beam 0 to 255; the tile takes beams 32*j to 32*j + 31
   * - ``cal_gain``, ``cal_offset``
     - in
     - 10 each
     - south
     - 
   * - ``dose``
     - out
     - 8
     - south
     - beam dose of pixel k
   * - ``dose_valid``
     - out
     - 1
     - south
     - 
   * - ``dose_last``
     - out
     - 1
     - south
     - pixel 31
   * - ``w_dose_o``, ``w_prox_o``
     - out
     - 10 each
     - west
     - pixel 0 of the dose grid and of iteration 1
   * - ``e_dose_o``, ``e_prox_o``
     - out
     - 10 each
     - east
     - pixel 31 of the dose grid and of iteration 1
   * - ``w_dose_i``, ``w_prox_i``
     - in
     - 10 each
     - west
     - the west neighbour's ``e_*_o``
   * - ``e_dose_i``, ``e_prox_i``
     - in
     - 10 each
     - east
     - the east neighbour's ``w_*_o``
   * - ``scan_en``
     - in
     - 1
     - south
     - 
   * - ``scan_in``
     - in
     - 4
     - south
     - 
   * - ``scan_out``
     - out
     - 4
     - south
     - low until the chains are stitched

The cycle in which each exchange register is written and captured is fixed in
the tile design notes.
