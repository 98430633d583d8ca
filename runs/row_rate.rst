Row rate of release 1.2
=======================

Release 1.1 missed one row every 32 cycles on two cases of rows that hold 32
segments: ``late_horizontals`` (38.29 cycles a row in the top bench, 44 at
most) and ``slivers`` (33.33, 36 at most). Both have 16 one-row rectangles a
row. ``late_horizontals`` lists each row's 32 records without crossings after
its 32 edges, and ``slivers`` adds a sliver of four such records to every
row, 68 records in all.

Where the cycles went
---------------------

``tests/row_rate/row_monitor.sv`` prints the feeder's state in every cycle of
a top bench run, and ``scripts/row_cycles.py`` splits each row, from the end
of the scan window before it to the end of its own, into the cycles that the
scan waited for a ticket and the first cause upstream of the scan. It also
counts the cycles in which the divider's queue was empty, the front end was
held by a full queue, the setup stage held a word without crossings, and a
read was refused because the bank was being written. The runs below were
made on release 1.1's RTL (commit ``012b81f``) with the same monitor::

    case late_horizontals: 512 records, 8 rows, read bound 512 / (2 x 8) = 32.00 cycles a row
     row cycles waited  divider idle queue full no crossings refused  causes of the wait
       1     41      9             9          9           16       0  divider 9
       ...
       6     41      9            17          7           16       0  divider 9
       7     42     10            42          0            0       0  admission 1, divider 7, job boundary 2

    case slivers: 476 records, 7 rows, read bound 476 / (2 x 7) = 34.00 cycles a row
       1     34      2             2          0            2       0  divider 2
       ...
       5     34      2            17          0            2       0  divider 2

In ``late_horizontals`` the front end spends 16 cycles of each row reading
the 32 records without crossings. The queue of eight is empty after eight of
them, so the divider idles for 9 cycles a row, and the scan waits those 9
cycles for the row's last descriptors. Before that run the front end is held
by the full queue for 9 cycles, reading nothing. Each row takes 41 cycles at
the scan. The bench's mean of 38.29 is lower, because it runs from the first
row's end at the beam port and counts the two flush rows.

In ``slivers`` the queue is never full. The front end reads the 68 records
of each row in 34 cycles, which is the read bound, and the divider waits 2
cycles a row for the sliver's two words.

Bound
-----

The edge store gives one word of two records a cycle, and so does the
stream for jobs that follow each other. A job of ``E`` records and ``R`` rows
therefore takes at least ``E / (2 R)`` cycles a row on average. This bound is
32.00 for ``late_horizontals`` and 34.00 for ``slivers``.

Fix
---

The fetch unit must not wait on a full queue while a row needs two records
a cycle, so the queue must hold the edges that the divider takes while the
longest run of records without crossings is read. That run is 64 records (a
row's 32 after its edges and the next row's 32 before its edges), 32 cycles
of reading, plus the four stages between the edge store's output and the
queue. The queue now has 36 entries (feeder design notes, section Front end).
The same commit registers each word's rotation beside the record, which
takes the bank select off the transform's products.

With the queue of 36, ``make row-rate-record`` on the two cases that stay
above 32::

    case slivers: 476 records, 7 rows, read bound 476 / (2 x 7) = 34.00 cycles a row
       1     34      2             2          0            2       0  divider 2

    case full_jobs: 1024 records, 16 rows, read bound 1024 / (2 x 16) = 32.00 cycles a row
       5     32      0             0          0           16       7  -
       6     32      0            17          0            0      32  -
       7     32      0            32          0            0      32  -
       8    108     76            26          0           48       4  admission 32, divider 17, ...

.. list-table::
   :header-rows: 1

   * - Case (top bench)
     - Queue of 8
     - Queue of 36
     - Read bound
   * - ``late_horizontals``
     - 38.29
     - 32.00
     - 32.00
   * - ``rate_first``
     - 37.14
     - 32.00
     - 32.00
   * - ``rate_alternate``
     - 39.43
     - 32.00
     - 32.00
   * - ``rate_jobs``
     - 34.61
     - 32.00
     - 32.00
   * - ``slivers``
     - 33.33
     - 33.33
     - 34.00
   * - ``full_jobs``
     - 42.67
     - 37.33
     - 32.00

``rate_alternate`` took 32.57 with 32 entries and 32.00 with 33, 34, 35, 36,
40, 48 and 64. The other rate cases (``rate_interleaved`` and the three
random orders) take 32.00 with either queue.

What stays open
---------------

* ``slivers`` stays at its read bound.
* ``full_jobs`` stays 5.33 cycles a row above its bound. Rows 5 to 7 of the
  record show the feeder's reads of the third job refused for 75 cycles
  while the ingest writes that job, which it can start only once the first
  job has ended its last row. The third job's first row then ends 108 cycles
  after the second job's last row. A trial that gave the bank back once the
  admission had seen the list end, with no spill range left, brought the
  case to 35.20 and was not kept (design review, R31).
* The feeder alone was not synthesized again for the queue of 36.

Job slots
---------

After release 1.2 the ingest holds four jobs in four job slots over the two
banks, each bank a ring of 256 words, and writes a job only into words that
the job two slots back no longer reads (interface specification, section
Edge store and job slots). The prep unit forms the two products of a job side
by side. Jobs streamed back to back are then held by the stream, which brings
one header beat a job and two records a beat, so ``J`` jobs of ``E`` records
and ``R`` rows in all cannot average fewer than ``(E / 2 + J) / R`` cycles a
row. ``make row-rate-record`` on the RTL of the job slots::

    case full_jobs: 1024 records, 16 rows, read bound 1024 / (2 x 16) = 32.00 cycles a row
      4 jobs back to back on the stream: 516 beats with the headers, stream bound 516 / 16 = 32.25 cycles a row
     row cycles waited  divider idle queue full no crossings refused  causes of the wait
       1     32      0             0          0           17       1  -
       ...
       4     34      2             0          0           16       0  admission 2
       ...
       8     34      2             0          0           16       0  admission 2
       ...
      12     34      2             0          0           16       0  admission 2

    case one_row_jobs: 512 records, 8 rows, read bound 512 / (2 x 8) = 32.00 cycles a row
      8 jobs back to back on the stream: 264 beats with the headers, stream bound 264 / 8 = 33.00 cycles a row
       1     34      2             1          0           16       1  admission 2
       ...
       7     34      2            34          0            0       0  admission 2

Each job's first row waits 2 cycles: the header beat and the cycle in which
the ingest opens the slot with its die entry.

.. list-table::
   :header-rows: 1

   * - Case (top bench)
     - Release 1.2
     - Job slots
     - Read bound
     - Stream bound
   * - ``full_jobs``
     - 37.33
     - 32.27
     - 32.00
     - 32.25
   * - ``one_row_jobs``
     - not run
     - 33.14
     - 32.00
     - 33.00
   * - ``slivers``
     - 33.33
     - 33.33
     - 34.00
     - one job

The steps on the way, each in the top bench:

* Job slots with every job written from word 0 of its bank, behind the older
  job's free words, and the products one after the other: ``full_jobs``
  32.53, ``one_row_jobs`` 36.57. The fetch unit waited for each job's
  constants, which took 34 cycles against the 33 beats of a job of one row.
* The products side by side: ``one_row_jobs`` 36.00. The ingest's writes of a
  job then waited for the admission of the job two slots back, which gives
  up one record a cycle while it admits a row's edges.
* Each bank a ring, so that a job starts after the one before it in the bank:
  ``full_jobs`` 32.27, ``one_row_jobs`` 33.14, but ``rate_jobs`` 33.22,
  because the ingest wrote its third job while the fetch unit still read the
  first job's list in the same bank and took the bank from those reads.
* No write into a bank while the fetch unit reads a job's list there the
  first time: ``rate_jobs`` back at 32.00, the other figures unchanged.

Every case of the bench's run list takes 32.00.
