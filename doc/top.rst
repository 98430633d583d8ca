Top partition notes
===================

The top partition feeds the eight tiles and collects their doses. The edge
stream enters on the west edge through the ingest, which writes job headers and
edge records into two banks of edge-list macros, four jobs at a time. The
feeder reads a job, broadcasts segments through one tap register per tile, and the tiles return
one dose each per cycle through a return tap per tile. The packer groups the
doses into 256-bit words for the dose buffer, which streams them to the beam
port on the east edge. Registers and the die table live in ``clk_core`` behind
an APB bridge whose front end runs on ``pclk``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instance
     - Clock
   * - Edge stream ingest
     - ``dmod_axis_ingest``
     - ``u_ingest``
     - ``clk_core``
   * - Edge store, 4 macros
     - ``dmod_edge_store``
     - ``u_edge_store``
     - ``clk_core``
   * - Registers and die table
     - ``dmod_regs``
     - ``u_regs``
     - ``clk_core``
   * - APB bridge
     - ``dmod_apb_bridge``
     - ``u_apb_bridge``
     - ``pclk`` and ``clk_core``
   * - Feeder
     - ``dmod_feeder``
     - ``u_feeder``
     - ``clk_core``, held part gated
   * - Stall root and taps
     - ``dmod_stall_ctrl``
     - ``u_stall_ctrl``
     - ``clk_core``
   * - Segment and return taps
     - in ``dmod_top``
     - ``g_tile[j]``
     - ``clk_core``, gated
   * - Packer
     - ``dmod_out_pack``
     - ``u_out_pack``
     - ``clk_core``, assembly gated
   * - Dose buffer, 4 macros
     - ``dmod_dose_buffer``
     - ``u_dose_buffer``
     - ``clk_core``
   * - Beam port
     - ``dmod_beam_port``
     - ``u_beam_port``
     - ``clk_core``

Ingest, job slots and banks
---------------------------

The ingest acts on the port signals directly and keeps ``s_axis_tready`` in a
register, which is computed from the next cycle's state. A good header is
captured in the cycle it is taken and opens the next job slot one cycle later,
when the die entry is looked up from the registered die index and latched with
the header into the slot's ``job_t``. Every job therefore costs one cycle with
``tready`` low after its header, beside the header beat itself.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - ``tready``
   * - ``HEADER_DUE``
     - a header is expected
     - high while the next slot is free
   * - ``OPEN``
     - a header is captured and waits for its slot
     - low
   * - ``RECORDS``
     - records of the open slot are due
     - high while the next beat's word is free
   * - ``DROP``
     - beats are dropped up to the next header
     - high while the next slot is free

The framing cases of the interface specification map onto these states as
follows:

* A header with a zero row count, an edge count of 0 or above 512, or with
  ``tlast`` goes to ``DROP`` and raises ``framing_error``.
* A record beat in ``HEADER_DUE`` does the same. Beats in ``DROP`` are dropped
  without a further error.
* A record beat that reaches the edge count closes the job, with or without
  ``tlast``, and the ingest returns to ``HEADER_DUE``. An earlier ``tlast``
  closes it with the records written and raises ``framing_error``.
* A header in ``RECORDS`` closes the job with the records written, raises
  ``framing_error`` and is taken as the next header. If the next slot is
  still busy the header waits in ``OPEN`` with ``tready`` low.

A slot's life is: free, opened by a header (``job_valid`` set, count 0),
loading (count rising, the feeder may already read it), closed, and free again
on the feeder's one-cycle ``job_done``. Slots are opened in turn, slot 0 first
after reset, so the slot that a header needs is always the one that the feeder
finishes first. ``job_done`` must be a single free-clock pulse, because it
clears ``job_valid`` in every cycle that it is high.

Slot ``s`` keeps its records in bank ``s mod 2``. Each bank is a ring of 256
words. When a slot opens, its ``job_base`` is the word after the last one
written into its bank, and record beat ``w`` of the job goes to word
``job_base + w`` modulo 256. The job two slots back, in the same bank, holds
``n`` words from the word where the new job's ring wraps onto it, so beat
``w`` reaches that job's words only once ``w + n`` is 256 or more, and its
word of that job is then ``w + n - 256``. The feeder gives the ingest two
registered signals for each slot:

* ``free_words``: how many of the job's words, from its first one, it no
  longer reads. 0 until the admission takes the job; then the admission's
  first record that an overflow pass may read again (``keep_from``, which
  is the start of the spill range and the next unadmitted record when the
  range is empty), halved; and 256 once the admission has left the job. The
  flag that the admission has left a slot is cleared when the slot is freed,
  before the slot opens again.
* ``first_reads``: the fetch unit reads the job's list the first time.

A record beat for slot ``s`` is taken only while slot ``s - 2`` is free, or
while ``first_reads`` of that slot is low and ``w + n < 256 + free_words``.
``keep_from`` never falls within a job, so a word once free stays free. A
refused beat holds ``tready`` low. The second rule keeps writes off a bank
that the fetch unit is reading, because a write takes the bank from a read.

A record beat goes to a write stage register and into both macros of the bank
one cycle later. The slot's record count and closed flag are updated in the
same cycle as that write, so the feeder never sees a record counted before it
is in the macro. The fetch unit adds the slot's ``job_base`` to the record's
word when it issues the read.

In the edge store a write and a feeder read on the same bank in one cycle give
the write, and ``rd_gnt`` is low so that the feeder repeats the read.
``rd_data`` is the macro output of the bank granted in the previous cycle.

APB bridge
----------

The front end in ``pclk`` passes one access at a time to the core through a
four-phase handshake:

1. On ``apb_psel`` the front end captures address, data and direction into
   hold registers and raises ``req``.
2. The core side sees ``req`` through a two-flop synchronizer, copies the hold
   registers, performs the access in ``u_regs`` for one cycle and raises
   ``ack`` with the read data and error held in core registers.
3. The front end sees ``ack`` through its synchronizer, waits one more cycle
   and completes the access with ``apb_pready``, copying data and error from
   the core registers. It then drops ``req``.
4. The core drops ``ack`` when it sees ``req`` low, and the front end starts
   no new access until it sees ``ack`` low.

The front end has two state flops, ``req`` and ``done``, and only ``req`` is set
from idle.

The reset rules are kept as follows:

* The core side has a flag ``armed``, cleared by the core reset and set once
  the synchronized ``req`` has been seen low. Only an armed core performs a
  request, so a request left from before a core reset is never performed.
* The front end holds the core reset synchronized into ``pclk``
  (``u_apb_bridge.u_core_reset_sync``), which asserts with the pin and stays
  low for two pclk edges after it. A new request needs it high, so a core
  reset shorter than a pclk cycle still stops the request that the next edge
  would raise.
* Its copy one flop later (``core_down``) together with the synchronized
  ``armed`` ends an access. An access that waits or starts while the core is
  in reset, or until the core is armed again, completes with pslverr. The
  ``done`` cycle lets a core reset that comes after ``ack`` is seen still end
  the access with pslverr. ``apb_pready`` and ``apb_pslverr`` never depend on
  the asynchronous assertion itself.
* The core registers of read data and error (``ack_rdata``, ``ack_error``)
  have no reset and change only with the core's access strobe, which the
  reset holds low. A core reset that asserts within the two pclk edges
  before ``core_down`` reaches the front end therefore leaves them as the
  completing edge copies them, and the access ends with the value that was
  read.
* A pclk reset clears the front end only. The ``ack`` and ``armed``
  synchronizers are never reset, so after a pclk reset they show the core's
  real state and no request is raised while the core still holds ``ack``
  high. An access then starts on ``apb_psel`` alone, also in the access phase.

With a 10 ns ``pclk`` the front end sees the core ready at the fourth pclk
edge after ``rst_core_n`` rises, and an access that starts earlier gets
pslverr.

Registers
---------

``u_regs`` decodes the word address in the cycle of ``reg_valid`` and returns
read data and error combinationally to the bridge, which registers them. The
die table is 16 entries of ``tx``, ``ty`` and ``rot`` with a shared staging
pair, committed by a ``DIE_ROT`` write. The ingest's lookup is a 16-way select
on the registered die index of the captured header.

A ``CAL`` write is forwarded to the tiles as registered ``cal_we``,
``cal_beam``, ``cal_gain`` and ``cal_offset``, and only while the block is
idle: every job slot free, the feeder not busy, and no ``seg_row_end`` at the
feeder output for 64 cycles in which the pipeline moved. The last condition
is a counter that restarts on every cycle with ``seg_row_end`` high, advances
only on edges that the tiles' clock gates pass (its own copy of the stall at
edge 3), and saturates at 64. It starts saturated after reset. A refused ``CAL`` write gets pslverr.

Dose path
---------

The packer's assembly register holds beam words 0 to 2 of a dose-buffer word,
with byte ``j`` of each from tile ``j``. The fourth beam word goes with them
into the free-running write register of the dose buffer. The move takes place
only on an edge that the assembly gate passes, so a word held by the stall is
moved once.

A two-bit slot counter runs free. Slot 0 is the write slot and slot 2 the read
slot, so a read and a write never meet on a macro. The write register is
written at the next write slot whatever the stall. Because a word needs four
beam words, the write register is always empty again when the next word
arrives. An assertion checks this.

The read side reads one word at a read slot while the out register has at
most two beam words left to send. When the data arrives and the out register
is not free (the beam port was not ready), the word stays in the buffer and is
read again at the next read slot. The fill level counts a word out only when
it is loaded. The out register shifts one beam word per cycle into the beam
port's skid buffer, which keeps ``beam_data`` and ``beam_last`` stable while
``beam_ready`` is low. ``beam_last`` is set on every 32nd word.

A row's words therefore leave on the slot counter's four-cycle grid. In the
port bench the tiles return a row 58 cycles after the feeder has ended the row
after next, since each of the two proximity iterations needs the row after its
own. With ``beam_ready`` high the row's ``beam_last`` word follows 66 cycles
after that row end plus one to four cycles of waiting for the write slot, so a
row end one cycle later can move ``beam_last`` by four cycles. A job's last
two rows leave with the next job's first two rows, and the one cycle that the
fetch unit spends on the next job's start item can delay those, so a job's
first and last ``beam_last`` words lie up to 4 cycles further apart than 32 a
row (specification, section Segments and rows). In a sweep of 1,100 runs of a
scratch copy of the port bench, with two to four jobs of 2 to 8 rows of
full-height rectangles shuffled within each row, every job took 0 or 4 cycles
more than 32 a row. The one-cycle bound at a job boundary is seen in those
runs, not proved.

The high-water condition ``hw_q`` is registered from the words taken::

    taken = words in the buffer + write register valid + (assembly register not empty)
    hw_q  = taken > 248            (fewer than 8 of 256 words free)

``taken`` grows only when the first beam word of a new word enters an empty
assembly register, at most once every four cycles. After ``taken`` first
exceeds 248, ``hw_q`` rises one edge later and the pipeline holds four edges
after that, so at most one more word starts and the buffer never holds more
than 250 words. The simulations reached 249. ``STATUS[24:16]`` reports the
words in the buffer.

Stall path
----------

.. list-table::
   :header-rows: 1

   * - Edge
     - Registers
   * - 0
     - ``u_dose_buffer.hw_q``, ``u_feeder`` output ``starve_q``, ``u_regs.pause_q``
   * - 1
     - ``u_stall_ctrl.stall_root``
   * - 2
     - ``u_stall_ctrl.stall_tap[7:0]`` (tile pins and spine taps),
       ``u_stall_ctrl.stall_tap_top`` (feeder and packer)
   * - 3
     - the tiles' unit stall registers, the feeder's own, ``g_tile[j].hold_q``,
       ``u_out_pack.hold``
   * - 4
     - every held register, through its ``dmod_clock_gate``

In the top the segment tap and return tap of tile ``j`` are clocked by
``g_tile[j].u_tap_gate``, whose enable is ``!g_tile[j].hold_q``, so they hold
on the same edge as tile ``j``. The packer's row flags come from tile 0's
return tap. The assembly register is clocked by ``u_out_pack.u_assembly_gate``.
Every gate has ``test_en`` tied to ``scan_en``.

Resets
------

``u_core_reset_sync`` drives only one reset tap register per unit
(``ingest_rst_n``, ``store_rst_n``, ``regs_rst_n``, ``bridge_rst_n``,
``feeder_rst_n``, ``stall_rst_n``, ``pack_rst_n``, ``buffer_rst_n``,
``beam_rst_n``) and one per tile (``g_tile[j].reset_q``), which also resets that
tile's spine taps. Every ``clk_core`` flop therefore leaves reset on the same
edge, one cycle after the synchronizer. The port gates have synchronizers of
their own beside the port, ``u_stream_reset_sync`` on the west edge and
``u_beam_reset_sync`` on the east edge, so ``s_axis_tready`` and
``beam_valid`` fall with ``rst_core_n`` without a wire across the die. Both
come from registers that are low in reset, so the gates may release in any
order.

Synthesis must keep the registers that are equal from reset on: the stall taps
and ``g_tile[j].hold_q``, the reset taps, and the three ``clk_core`` reset
synchronizers. Each is placed beside its own loads.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - Receiving register
     - Source
     - Scheme
   * - ``u_apb_bridge.u_req_sync.stage``
     - ``u_apb_bridge.req`` (pclk)
     - synchronizer, two flops in ``clk_core``
   * - ``u_apb_bridge.reg_addr``, ``reg_wdata``, ``reg_write``
     - ``u_apb_bridge.hold_addr``, ``hold_wdata``, ``hold_write`` (pclk)
     - qualified by the synchronized ``req``, held while ``req`` is high
   * - ``u_apb_bridge.u_ack_sync.stage``
     - ``u_apb_bridge.ack`` (clk_core)
     - synchronizer, two flops in ``pclk``
   * - ``u_apb_bridge.u_armed_sync.stage``
     - ``u_apb_bridge.armed`` (clk_core)
     - synchronizer, two flops in ``pclk``
   * - ``u_apb_bridge.apb_prdata``, ``apb_pslverr``
     - ``u_apb_bridge.ack_rdata``, ``ack_error`` (clk_core)
     - qualified by the synchronized ``ack``, and held from ``ack`` to the
       next request, a core reset included, because they have no reset
   * - ``u_core_reset_sync.stage``, ``u_stream_reset_sync.stage``,
       ``u_beam_reset_sync.stage``
     - ``rst_core_n``
     - reset, asynchronous assertion and synchronized release in ``clk_core``
   * - ``u_apb_bridge.u_core_reset_sync.stage``
     - ``rst_core_n``
     - reset, asynchronous assertion and synchronized release in ``pclk``
   * - ``u_apb_reset_sync.stage``
     - ``preset_n``
     - reset, asynchronous assertion and synchronized release in ``pclk``

The synchronizer outputs also act asynchronously on ``s_axis_tready``,
``beam_valid`` and, inside the bridge, on the start of a request
(``u_apb_bridge.req``). No other signal crosses between the clocks.

Stall test
----------

The stall test in ``tests/stall`` runs a case through ``dmod_top`` with its own
bench, ``dmod_stall_tb``. A probe bound into every ``dmod_clock_gate`` records
in each cycle whether its gated clock rose, and the bench records the three
condition registers. For every change of the conditions it takes the first
edge at which each gate follows, and it reports per tile the worst over the
tile's gates as ``FIGURE stall_to_hold_cycles N``. It fails if the figure or
any gate of the top is above 4 cycles, if the beam words differ from
``expect.hex``, or if ``STATUS[1:0]`` differs from the case. A gate that also
closes with no condition in the eight cycles before has an enable of its own,
and only the raising of the stall is measured on it.

The bench has two modes, chosen by ``+mode``:

* ``random`` forces ``u_regs.pause_q`` or ``u_dose_buffer.hw_q`` high for 1 to
  12 cycles at random gaps.
* ``slot`` forces ``pause_q`` in the cycle after each write slot, so the
  pipeline holds on every edge that ends a write slot. This is the pattern in
  which a dose buffer with its write register inside the held pipeline would
  lose words (review finding R2). The bench checks that every hold falls on
  such an edge.

Each forced signal has a single force statement, because Verilator was seen
to apply a force from a branch that did not run. The make target
``stall-test`` runs both modes on the workload case in the simulator, and
``stall-test-verilator`` runs them in Verilator.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Result
   * - ``random``, workload
     - as committed
     - ``FIGURE stall_to_hold_cycles 4``, 2560 words bit-exact, pass
   * - ``slot``, workload
     - as committed
     - 936 holds, all on write-slot edges, figure 4, bit-exact, pass
   * - ``random``, workload
     - one extra register between ``stall_root`` and the taps
     - ``FIGURE stall_to_hold_cycles 5``, fail

The last run used a copy of ``dmod_stall_ctrl`` outside the repository. It
shows that the test fails when the latency is 5.
