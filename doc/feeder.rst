Feeder design notes
===================

``dmod_feeder`` turns the edge list of each job into row segments and sends
one segment a cycle on the segment bus. It has two halves joined by a short
descriptor queue. The front end reads records, transforms them, sets up each
edge and divides for its slope, all on the free clock. It takes two records
a cycle up to the edge setup, which drops the edges without crossings, and
divides one edge a cycle. The row engine admits the descriptors into the
active edge table and scans the table one edge a cycle on the held clock,
which the global stall stops at edge 4.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
     - Registers
     - Cells
   * - job constants
     - ``dmod_feeder_prep``
     - free
     - ``rot * ox`` and ``rot * oy`` by shift and add, once per job
     - 464
     - 2936
   * - fetch
     - ``dmod_feeder_fetch``
     - free
     - job order, one word read a cycle, two-word item queue, rotation
       register
     - 505
     - 1932
   * - transform
     - ``dmod_transform``
     - free
     - two stages, both records of a word
     - 462
     - 6065
   * - edge setup
     - ``dmod_edge_setup``
     - free
     - one stage for both records, removal of edges without crossings, end
       of the list, queue of 60 divisions
     - 5495
     - 20851
   * - divider
     - ``dmod_divider``
     - free
     - 15 stages of two quotient bits, ``trunc(dx * 2^14 / dy)``
     - 1615
     - 6725
   * - first row
     - ``dmod_feeder_start``
     - free
     - rows of the edge in the job, slope sign, crossing x at its first row
     - 280
     - 2011
   * - queue
     - ``dmod_feeder_queue``
     - both
     - two descriptors, written free, read held
     - 230
     - 840
   * - admission
     - ``dmod_feeder_admit``
     - held
     - admission rule, row tickets, late edges, overflow passes
     - 225
     - 1654
   * - edge table
     - ``dmod_feeder_scan``
     - held
     - ring of 32 entries and a skid of two, row scan, row counts
     - 3052
     - 4732
   * - crossings
     - ``dmod_feeder_cross``
     - held
     - hold stage, two lane stages, feeder output register
     - 657
     - 2313

The cell and register counts are from synthesis of the feeder alone with
every module kept, on the top's slow LVT and SLVT libraries at 941 ps
(``make feeder-synth``, run syn-4 on release 1.6's RTL). It gave 50,431
cells and 7,957 um2, and the estimate of the layout met 941 ps with 2 ps to
spare, within the 3% by which layouts part from it. The feeder's own module
holds 371 cells, 162 of them registers. The edge setup is the largest unit,
and its queue of 60 divisions of 88 bits holds 5,280 of its 5,495
registers. In run syn-3 on release 1.2's RTL, with the queue of 36, the
feeder had 43,094 cells and 6,670 um2.

For release 1.1 the feeder alone had 32,619 cells, 8,125 of them registers,
and the estimate of the layout met 941 ps with 17 ps to spare. Two more
synthesis seeds gave 32,313 and 32,288 cells with 7 and 14 ps to spare. The
front end of one record a cycle had 25,233 cells in the same run, so the
second record costs 7,386 cells. Most of them are the second half of the
transform (3,207) and the edge setup with its queue (3,002). The remaining
2,116 cells sit in ``dmod_feeder`` itself and are mostly the inverters
behind the units' flops, which the kit's flops need because they have an
inverting output only. Types shared by these modules are in
``dmod_feeder_pkg``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``stall_tap``
     - in
     - 1
     - stall tap (edge 2), registered here as edge 3
   * - ``run``
     - in
     - 1
     - a new job may start
   * - ``job_valid``, ``job_closed``
     - in
     - 4 each
     - job slot holds a job, the job takes no more records
   * - ``job_count``
     - in
     - 4 x 10
     - records written for each slot
   * - ``job_info``
     - in
     - 4 x ``job_t``
     - header and die entry latched for each slot
   * - ``job_base``
     - in
     - 4 x 8
     - bank word of each slot's records ``0`` and ``1``
   * - ``job_done``
     - out
     - 4
     - one-cycle pulse, the slot's last row has ended
   * - ``free_words``
     - out
     - 4 x 9
     - words of each slot's job, from its first, that the feeder no longer
       reads (interface specification, section Edge store and job slots)
   * - ``first_reads``
     - out
     - 4
     - the fetch unit reads the slot's list the first time
   * - ``rd_req``, ``rd_bank``, ``rd_addr``
     - out
     - 1, 1, 8
     - word read in the bank of the slot, the slot's ``job_base`` plus
       ``a`` for records ``2a`` and ``2a + 1``
   * - ``rd_gnt``, ``rd_data``
     - in
     - 1, 128
     - request taken, data in the next cycle
   * - ``seg_*``
     - out
     - 240
     - segment bus, from the feeder output register
   * - ``starve_q``
     - out
     - 1
     - condition register, a row waits for an unwritten record
   * - ``late_edge``
     - out
     - 1
     - one-cycle pulse per late edge
   * - ``busy``
     - out
     - 1
     - a job is taken, admitted or scanned

Front end
---------

The fetch unit reads one word a cycle. Word ``a`` of a job, at the job's
base word in its slot's bank, holds records
``2a`` (lane 0) and ``2a + 1`` (lane 1), so a read at an even index fetches
both records when the second one is written, and a read at an odd index or
of the last written record fetches one lane. A read is only issued when the
two-word item queue has room for its data, counting the word in flight,
because the macro does not hold its output. A returned word goes straight
into the record register when the queue is empty and the front end
advances, so the queue fills only while the front end waits and a word a
cycle needs no more than two entries. The record register has a rotation register beside
it, loaded with the rotation of the word's job slot, so the transform's eight
products start from a register and not from the slot select. Start and end
items of a job take one
cycle and go through the same request and return registers as the reads,
so they stay in list order with the records.

The transform works on both records of a word at once, eight 16 x 16
products with the job's rotation, and the setup stage orients both edges and
forms their division operands. Each edge then goes one of three ways:

* an edge without crossings (``m_end == m_first`` in the specification,
  horizontal edges included) is dropped, because it neither emits nor stops
  the admission,
* the first edge with crossings whose top row is past the job's last row
  becomes the job's end item. The younger lane is void, every younger item
  of the front end is cleared, and the fetch unit moves on to the next job,
* every other edge is written into the division queue, lane 0 first.

The crossing test and the row check use the same arithmetic as the first
row unit: the edge crosses ``(((ya + 1) mod 4) + dy) / 4`` sub-scanlines,
and its top row is past the job when ``ya >= 64 * row_count - 1``. A start or
end item takes one entry of the queue.

The division queue holds 60 entries and feeds the divider one a cycle.
The stages up to the setup advance on ``accept``, which is high when the
queue has room for every edge of the word with crossings, counting the
entry that the divider takes in the same cycle where the stages behind it
move. The room asked for leaves out the row check, which keeps that compare
off the enable. The first row unit's second stage moves unless it holds a
descriptor and the descriptor queue is full. Every stage before it, back to
the divider's first, also loads while it or any stage after it is empty,
and the division queue is read on the first stage's load. Each load is the
AND of the valid bits from its stage on, so no enable runs through the
stages one by one. A take into an empty stage while the stages behind wait
is not counted in the room and frees its entry a cycle later. Restart and
list-end flushes clear the valid bits of the stages whatever the enables.

An empty stage must not wait through a stall. With one enable for every
stage, an empty stage that the divider took in while the division queue was
empty stayed where it was while the admission waited for the next window,
and reached the admission in the middle of that window although the queue
was full. Its cycle left a slot of the ring free, which costs the next row
as many cycles as the slot lies into the window (section Active edge table
and row scan).

The queue lets the fetch unit run ahead of the divider, and its depth is set
by the longest run of records without crossings that can follow a full
queue. Rows of at most 32 segments and 64 records need two records and one
division a cycle, exactly what the fetch unit and the divider give, so
neither can make up a cycle that it loses. While the fetch unit reads a run
of ``2k`` records without crossings, the divider takes ``k`` edges that must
already wait in the queue. They wait there only if the front end is ahead of
the rows, and the feeder builds that lead at the first row of each job
(section Admission and row tickets). A row of ``e`` active edges may hold up
to ``64 - e`` records without crossings, so runs of up to 126 records are
legal. The queue fills while the divider is busy every cycle, which takes
rows of 32 active edges. Such a row ends with at most 32 records without
crossings and the next row may start with 63, so a run of 95 records, 48
cycles of reads, can follow a full queue. Longer runs follow rows of fewer
edges, whose lead the fetch unit gains while the divider is idle. In
scratch sweeps of the port bench on trial sizes (run record Release 1.6),
random legal jobs needed 48 entries, and 44 left 191 of 4,500 jobs 4 cycles
late. Two rated jobs back to back (``row_rate_runs`` ``two_jobs``) needed 56,
so that the second job's lead is built before the first job's last rows end.
We keep 4 more, and the queue has 60 entries. The pointers wrap at 60, so
the depth need not be a power of two.

A job is taken when ``run`` is high and the next job slot in turn holds a
prepared job that the fetch unit has not taken. The unit keeps a taken flag
and a done flag per slot. The done flag is set by ``job_done`` and cleared
only once the ingest drops ``job_valid``, so a finished job is never taken
twice. A re-read or a cut returns to an older slot, and the taken flags of
every slot from the one after it up to the current one are cleared, so
those jobs are read again after it. The header fields that the front end and
the admission use are read from ``job_info``, which the ingest holds until
the slot is released.

A list ends when all records of a closed job are read, where the end item
is folded into the next job's start item if that job is already ready, or at
the edge past the last row described above.

Arithmetic
----------

The transform uses per-job constants, so each coordinate needs one 16 x 16
product. The first stage sums it with the low 20 bits of the job's own
product and keeps the upper 12 bits, so the carry out of the dropped bits
comes with the sum, and the second stage forms the panel coordinates::

    xg = (ox + tx - ((rot*oy) >>> 20)) + x - ((low(rot*oy) + rot*y) >>> 20)

and likewise for ``yg`` with plus signs. The prep unit computes ``rot*oy``
and ``rot*ox`` side by side in 16 cycles when a slot's job arrives, and a job
is prepared 18 cycles after its slot opens, inside the 33 beats that the
stream takes for a job of one full row. Slots are prepared in turn. With the
two products one after the other, eight jobs of one row each took 36.57
cycles a row in the top bench, the fetch unit waiting for each job's
constants.

Within a record both differences of the end points stay below 2^17, so
``dx`` and ``dy`` are exact in 18 bits and ``yb = ya + dy``. Before the
division we clamp ``xa - 64*sx`` and ``ya - 64*r0`` to 19 bits signed. An
edge spans less than 2^17 in x, so a clamped edge lies wholly left or wholly
right of the swath and every crossing reads -1 or 4096 as before. A ``ya``
clamped at the bottom leaves the edge above the job, and one clamped at the
top lies past the job's last row, so neither clamp changes a row of the job.

The divider works on ``|dx| * 2^14`` and ``dy`` and has 15 stages. The
first divides the top three bits of ``|dx|`` alone, which only needs
compares against the low three bits of ``dy``. Each later stage forms two
quotient bits by two restoring steps in series, so no stage needs ``3*dy``.
Only ``ya`` and ``x_start`` travel beside the quotient. The first row unit then finds the
rows and sub-scanlines of the edge from ``ya`` and ``dy``::

    Rt - r0     = (ya + 1) >>> 6
    Rb - r0     = (ya + dy - 3) >>> 6
    k_last      = ((ya + dy - 3) >>> 2) mod 16

and forms ``X(16 * R1)`` for the edge's first row in the job,
``R1 = max(Rt, r0)``, as ``x_start * 2^14 + steps * s``. At the top row
``steps`` is ``3 - ((ya + 1) mod 64)``, and above the job it is
``2 - ya``, up to 18 bits. Edges that begin above the job therefore enter
the table like any other edge.

Every later step adds a multiple of ``4*s`` to ``X``, so the two low bits of
``X`` never reach a crossing position. From the first row unit on we keep
``X >>> 2`` relative to the swath, modulo 2^32. With the clamps every valid
crossing fits, so the modulo arithmetic is exact on the valid
sub-scanlines. Lanes outside ``k_first .. k_last`` carry no meaning.

Queue
-----

The queue holds two descriptors. The list place of an edge, which the
admission and the overflow passes work with, is its record index. The setup
stage forms it from the word address and the lane, and it travels beside
the quotient, so dropped edges leave no gap in the count and a re-read
needs no counter to be set.

Admission and row tickets
-------------------------

The admission unit applies the rule of the specification (section Segments
and rows) one descriptor a cycle. For each row it admits, in list order,
every descriptor whose first row is not later than the row, and the first
descriptor with a later row completes the row. It then issues a row ticket,
which the scan takes when the row before has ended.

To reach 32 cycles a row, three things overlap:

* the ticket is held in a register, so admission runs on into the next row
  while the scan still works two rows back,
* the cycle in which the head completes a row also admits that head into the
  next row, also where the next row is the first of the next job,
* the admission looks one item past the head. When that item is an edge
  that is not due for the row, or a start or end item, the head is the row's
  last descriptor and the ticket goes out in the cycle that admits it. An
  edge that is not due also ends the row while the queue is empty.

The item past the head is the second queue entry, or else the oldest item of
the first row unit, which is registered on the free clock without the
descriptor that the queue takes in the same cycle. A start item between two
jobs therefore costs no cycle of the rows. Without the lookahead, with the
queue of eight, the workload case took 33 cycles at each of its three job
starts and ``overlap`` 33 at two rows. Looking into the divider stages as
well changed no row of ``workload``, ``overlap`` or ``dense``.

Every lookahead item carries the restart toggle, and one of an older value
is ignored. Because an edge past the job's last row has become the end
item, an edge in the lookahead that is not due never closes the job's last
row. A start or end item does, and the admission then takes that item in
``IDLE`` or ``FLUSH``.

The first row of every job waits for the lead. Its ticket waits while the
fetch unit is still in the job and has asked for fewer than 192 of its
records. After idle it also waits 32 held cycles from its issue, and 64 at
most. Every wait ends early once the division queue holds 58 entries or the
fetch unit waits for the stream. In that time the front end fills the
queue, and a later run of records without crossings drains the queue
instead of stopping the scan.

The ticket of row ``r + 1`` goes out once the admission sees the first edge
of row ``r + 2``, and the scan takes it when row ``r`` ends. Rows of at most
64 records put that edge at most ``64 (r + 2) + 63`` records into the job,
and the fetch unit asks for it 25 cycles before the admission sees it (in
the port bench 23 cycles pass from the read grant to the head of the
descriptor queue, and the request and the admission take one each). Since
the fetch unit reads two records a cycle, or 64 a row, the first row's
window must start with ``64 + 63 + 50 = 177`` records asked for, and we ask
for 192. In scratch sweeps of the port bench, 174 left random legal jobs 4
cycles late and 180 left none (run record Release 1.6). After idle the row
waits 32 cycles at least, which the jobs that stream in as the feeder reads
them use to run ahead of their rows (``one_row_jobs`` took 33.14 cycles a
row in a trial without it, run record Release 1.6).

A job of more than 64 records a row on average cannot keep the rate, and
behind another job its first row does not wait. A wait there only delays
the rows of both jobs, since the fetch unit falls behind such rows anyway
(``slivers_jobs`` took 33.78 cycles a row in a trial with the wait, against
33.19 without). A wait behind a job of rated rows delays the last rows of that
job, which leave when the new job's rows push them out, unless the lead is
built by then. The division queue is deep enough for that in
``row_rate_runs`` ``two_jobs``.

A job that streams in slower than two records a cycle gets no lead, because
the fetch unit then waits for the stream. Rows that have no active edge of
their own are not covered: the first edge after them may lie more than 126
records past the last one, and no lead of a fixed size reaches it (listed
miss ``row_rate_rows_without_edges``, section Measured rates). The port
cases time the lead, each job at four cycles of ``run`` modulo 4 where
named:

* ``row_rate_runs``: the longest run comes at the fifth row, and the eight
  rows take 224 cycles as one job, as two jobs and streamed with ``run`` set.
* ``row_rate_after_lead``: the same eight rows, listed as a job behind a job
  of six rows of 80 records, behind a row of 40 active edges that needs a
  pass, behind seven rows of 68 records, and behind their own eight rows. The
  rate job takes 224 cycles behind each.
* ``row_rate_long_runs`` (at four offsets): full rows with a row of 56
  records without crossings before its 8 edges (a run of 88), with two rows
  of one rectangle that list their 62 records without crossings after and
  before their edges (a run of 124), and such pairs twice among full rows.
* ``row_rate_sparse_rows`` (at four offsets, six seeds): four rows of 8
  active edges and 56 records without crossings, then four full rows, every
  row shuffled.
* ``row_rate_mixed_rows`` (at four offsets, four seeds): rows of 1 to 16
  rectangles with up to 64 records, edges first, last or shuffled.

Rows are tagged modulo 4. The scan counts the entries of each tag, and how
many of them have one or two rows left, so the final size of a row is known
before the rows ahead of it are read. An edge that would make a row larger
than 32 goes to the spill range instead.

Active edge table and row scan
------------------------------

The table is a ring of 32 slots that turns one slot a cycle on the held
clock, so any window of 32 cycles sees every slot once at the head. A row's
window starts when the scan takes its ticket. In the window each entry of
the row at the head is sent and written back at the end of the ring for the
next row, with ``x + 16*s`` (the next row's ``X >>> 2``) and one row less,
or the slot becomes free when the edge ends.

New entries wait in a skid of two in list order. Only an entry for the row
after the window's row may take a free slot as it passes the head, so at
the start of a window the ring holds that row's entries alone and each comes
by once. An entry of the window's own row that is still in the skid goes out
in the place of a free slot, and the row counts guarantee one. A row
therefore takes exactly 32 cycles when it has at most 32 entries and no
spill. The ring holds at most two rows at a time, so one bit of the row tag
is kept per slot. The second skid entry lets the admission finish a nearly
full row while the first one waits for a free slot, which comes by only once
in 32 cycles.

A row whose 32 entries all start in it needs no more than this. While row
``r`` is scanned, the front end delivers one descriptor of row ``r + 1`` a
cycle and the admission pushes it into the skid. An entry of row ``r`` that
ends frees its slot as it passes the head, and in the same cycle the skid
entry of row ``r + 1`` takes that slot. Where the descriptors of row
``r + 1`` start ``k`` cycles behind the window and then come one a cycle, the
last ``k`` slots stay free and the last ``k`` entries go out of the skid into
them at the start of the next window, which keeps the same lag. Each row
then takes 32 cycles.

The lag holds only while the descriptors come without a gap. A cycle
without a descriptor in the middle of a window leaves a slot free that the
row's later entries have passed. The entry that waits in the skid for it
goes out only when that slot comes round again, ``j`` cycles into the next
window if the slot lay ``j`` cycles into this one, and the entries behind it
keep list order in the skid of two, so the next row's ticket comes ``j``
cycles late. The divider therefore never holds an empty stage while
divisions wait (section Front end).

The ring has no enables and no read port. Its odd slots hold the complement
of their entry, so each flop's inverting output feeds the next slot
directly.

Each segment waits in the hold stage until the next segment of its row or
the row's end, so the row end always rides on the row's last segment, and a
row without segments ends with a flag-only beat. Row ends are 32 held cycles
apart at least. The first lane stage forms ``x + 8*s`` and ``3*s``, the
second the four lanes ``x + 4*j*s``, and the output stage adds 0, 1, 2 or 3
slopes to each of them, clamps to ``[-1, 4096]`` and registers. The adders
of the first two stages are split at bit 16 with the upper half formed for
both carries, because a plain 32-bit adder misses the clock at the slow
corner. The lane and output registers that feed only adders or ports hold
the complement of their value, for the same reason as the ring.

Overflow passes
---------------

Admitted edges that found no room form the spill range, a range of list
places from ``spill_start`` to the next unadmitted record. New edges join
the range while it is not empty, so it stays contiguous. A row with a spill
range ends with a pass:

#. The admission unit toggles ``restart_toggle`` and names the job slot and
   ``spill_start``. The front end clears its pipeline and reads again from
   there, and every descriptor carries the toggle value it was read under.
   The admission drops descriptors of the old value.
#. After the row's window, each re-read edge of the range that reaches the
   row is stepped from its first row to this row and sent as a segment of
   the row.
#. While the re-read edges at the front of the range have ended or fit into
   the next row, they leave the range.

The step unit adds ``16*s`` times a row count to ``X >>> 2``, one count bit
a cycle, so an edge costs up to 12 cycles in a pass. The same unit serves
late edges.

Job transitions
---------------

Job slots are taken in turn, slot 0 first. The admission unit reads the row
count, the last-job flag, the swath and the first row from ``job_info`` when
it takes a job's start item, and sets ``cont`` of the first row when the
previous job in the stream has the same swath and ends at the row before.
Once a job's list has ended, the next job's start item is taken early, so
its first row follows the last row of the job without a gap. After a job with
``last_job`` the unit issues two flush rows with ``emit`` and ``cont``
clear.

``job_done`` pulses when the scan ends the job's last row. The slot may then
still be loading, where the list ended at an edge past the last row.

Job slots and bank rings
------------------------

The ingest holds four jobs, and slot ``s`` keeps its records in bank
``s mod 2`` as a ring of 256 words after those of the job two slots back
(top partition notes, section Ingest, job slots and banks). The feeder tells
the ingest, for each slot, how many of the job's words from its first it no
longer reads (``free_words``) and whether the fetch unit reads the job's list
the first time (``first_reads``). Both are registered on the free clock.

* Until the admission takes a job, every word is kept: the fetch unit may
  still read it, and so may a pass.
* While the admission works on the job, the words from ``keep_from`` on are
  kept. ``keep_from`` is ``spill_start``, which is the first record of the
  spill range, or the next unadmitted record while the range is empty. A
  pass reads again from ``spill_start`` only, and ``spill_start`` never
  falls within a job, so a word once given up is never read again.
* Once the admission leaves the job, by taking the next job's first row or
  by going idle after its last row, no record of it is read again, and all
  256 words are free. The flag is cleared when the ingest frees the slot.

``first_reads`` stops the ingest from writing into the bank of a job that the
fetch unit is reading, so a new job's writes never take cycles from the
first reads of the job before it in the bank. A pass's reads of a job whose
bank the ingest writes may be refused and are repeated.

With a job in each ring's first half, such as the four jobs of 128 words of
``full_jobs``, the ingest writes the third job while the first is still
admitted and does not wait at all. A job of 512 records fills its ring, and
the job two slots on then follows it word by word behind ``keep_from``.

The feeder bench checks every word that the edge store returns against the
records of the job that it was read for, so a word given up too early fails
the run. The case ``overflow_jobs`` has a first job of 40 rectangles over all
four of its rows, so every row ends with a pass that reads the list again
from the spill range, and a third job of seven full rows (224 words) that
wraps round its bank's ring onto the first job's words. In the feeder bench
with every record written, 48 words of the third job go over the first job's
while four of its passes are still to come. A scratch copy of the design
that gives all of a job's words up as soon as the admission takes it fails
the feeder bench at record 32 of the first job and the top bench at row 2's
first word; the design as committed passes both.

Stall
-----

``stall_tap`` is registered once, and its inverse enables the clock gate of
the held half. The front end keeps running through a stall and stops only
when the queue is full. The queue's write side sees the read pointer only as
a register, so a read that the stall holds back is never counted.

A held register keeps its value through a stall, so ``job_done`` and
``late_edge`` are registered on the free clock and count a held pulse only
in the cycle after a held edge. ``starve_q`` is set while the admission waits
for a descriptor and the fetch unit waits for an unwritten record of the same
job slot.

Measured rates
--------------

The unit bench runs every case in three ways: with every record written,
with random stalls and refused reads, and with records that appear over
time. It compares each row with the model's segments as a set, with the row
flags, and prints the mean and longest time between row ends. The table
gives the runs with every record written, flush rows included, from
``make feeder-test-sim`` on the cases of the tree.

.. list-table::
   :header-rows: 1

   * - Case
     - Rows
     - Mean row cycles
     - Longest row cycles
   * - dense
     - 10
     - 32.00
     - 32
   * - workload
     - 54
     - 32.00
     - 32
   * - strip_edges
     - 14
     - 32.00
     - 32
   * - overflow
     - 17
     - 63.00
     - 163
   * - random
     - 40
     - 35.00
     - 83
   * - basic, calib, origin, jobs, framing, late, die_entry
     - 12 to 40
     - 32.00
     - 32
   * - late_horizontals, rate_alternate
     - 10
     - 32.00
     - 32
   * - rate_jobs, rate_random_3
     - 26
     - 32.00
     - 32
   * - full_jobs
     - 18
     - 32.12
     - 33
   * - one_row_jobs
     - 10
     - 32.67
     - 34
   * - overflow_jobs
     - 16
     - 68.47
     - 227

The top bench judges the mean over the rows of every case whose rows hold
32 segments or fewer, with the beam port always ready and no stream gaps.
In ``make bench-test-sim`` and ``make bench-test-verilator`` every judged
case takes 32.00 cycles a row, among them ``workload`` over 52 rows,
``overlap`` over 14 and ``dense`` over 8. The workload case has rows of 32
segments that start 64 records, half of them horizontal edges of
rectangles, and ``overlap`` has rows that start 36 records. Before the
front end took two records a cycle, those rows took 64 and 36 cycles. The
overflow and random cases hold rows of 33 to 64 segments and need passes.

The rate cases have rows of 16 one-row rectangles (32 segments and 64
records) in the orders that the list allows, from ``model/gen_cases.py``:

* ``late_horizontals`` and ``rate_first`` list each row's 32 records without
  crossings after and before its edges, ``rate_interleaved`` alternates
  them, and ``rate_alternate`` puts them after the edges in even rows and
  before them in odd rows, which gives runs of 64,
* ``rate_jobs`` has three jobs of eight rows with runs of 64 at each job
  boundary and half-full rows inside the jobs,
* ``rate_random`` (one job) and ``rate_random_2`` and ``rate_random_3`` (two
  and three jobs, 8 to 16 rectangles a row) shuffle each row's records with
  seeds 11, 12 and 13.

All eight take 32.00 in the top bench and are in its run list. With the
queue of eight, ``late_horizontals`` took 38.29, ``rate_first`` 37.14,
``rate_alternate`` 39.43 and ``rate_jobs`` 34.61.

Four cases of rows of 32 segments are run apart from the run list, by
``make row-rate-misses``. ``make row-rate-record`` shows where their rows'
cycles go, from ``tests/row_rate/row_monitor.sv`` and
``scripts/row_cycles.py``, and gives each case's bounds.

* ``slivers`` has 68 records in each of its seven rows, 16 one-row
  rectangles and a sliver without crossings. Its read bound is
  476 / (2 x 7) = 34.00 cycles a row, but the lead of its first row covers
  its seven rows, and it takes 32.00 in the top bench and 32 a row in the
  record.
* ``slivers_jobs`` has four such jobs back to back, 28 rows. The first
  job's lead lasts into the second job, and rows 1 to 13 take 32 in the
  record. From row 14 on the rows take 34 to 36, at the read bound, and the
  first rows of the later jobs do not wait for a lead, since their jobs
  hold more than 64 records a row. The case takes 33.19 in the top bench.
  It misses the rate at its read bound.
* ``full_jobs`` has four jobs of four full rows (1,024 records, 16 rows)
  streamed back to back. Its read bound is 32.00, and the stream brings them
  in 512 record beats and 4 header beats, so its stream bound is
  516 / 16 = 32.25. It takes 32.00 in the top bench, whose mean starts after
  the first row's lead, and rows 8 and 12 take 33 in the record, waiting
  for the admission.
* ``one_row_jobs`` has eight jobs of one full row each (512 records, 8 rows).
  Its read bound is 32.00 and its stream bound 264 / 8 = 33.00. It takes
  32.57, and its rows 3 to 7 take 33 or 34 in the record.

``slivers_jobs`` and ``one_row_jobs`` miss 32 cycles a row in the top bench.
The jobs of ``full_jobs`` and ``one_row_jobs`` stream in as the feeder reads them, so the rate of the
specification does not apply to them, and they miss their read bound only by
the stream's header beats and the ingest's opening cycle, which no row of a
single job pays. The rows of the sliver cases start more than 64 records.
The top bench's mean runs from the first row's end, so the lead of the first
row brings it below a case's bounds.

One job in the port bench misses the rate although it meets the conditions
(``make port-misses``, ``row_rate_rows_without_edges`` ``tall``). Rows 0 to
2, 6 and 7 are full. Row 3 lists the vertical edges of 16 rectangles over
rows 3 to 5, then their top edges and 16 records without crossings, row 4
holds 64 such records and row 5 the rectangles' bottom edges and 48 more.
Rows 4 and 5 have no active edge of their own, so the ticket of row 3 waits
for the first edge of row 6, 160 records after the last edge of row 3. The
job takes 248 cycles at three run offsets and 252 at the fourth, against
224 (268 at every offset on release 1.5's feeder). A lead that covers such
runs would have to grow with the number of rows without edges.

Open points
-----------

* Each job costs the stream one cycle beside its header beat, in which the
  ingest looks up the die entry from the registered header. Looking it up
  from the header beat itself would save that cycle a job (``one_row_jobs``
  would then be at its stream bound), at the price of the die table's read
  on the input port's path.
* The feeder grew by 7,386 cells for the second record, against about 4,000
  that were planned, and the queue of 60 adds 4,576 flops over one of 8
  entries. Forming ``xg``
  only for edges with crossings, behind the queue, would save two of the
  eight products.
* The rotation register took the bank select off the transform's products,
  which were the closest path of release 1.1. In release 1.2 (signoff-29)
  the closest path at SS is the stream's header beat into the ingest's
  header register, +37.9 ps, and in route-14's final report the divider's
  remainder, +34.1 ps. In the first build of 1.2 the closest path at SS,
  +48.7 ps in the top's sign-off run signoff-23 (+26.8 ps in route-12's
  final report), ran from the fetch unit's record index
  ``seq_index`` back into itself. The index is compared with the job's
  record count twice (``have_record``, and ``pair`` one record further),
  the result gates the read, and the index then steps by one or two.
  Registering both compares a cycle ahead would shorten it. The transform's
  products followed at +50.7 ps, the admission's step unit at +52.4 ps and
  the setup's ``dy`` at +53.7 ps.
* No gate-level simulation of the feeder alone was run.
