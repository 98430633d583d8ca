Stall under the sustained workload
==================================

``make stall-workload`` ran the workload case with the stall raised by all three of its causes,
once on the RTL of the working tree and once on the routed top of route-7
(``build/dmod_top/final/dmod_top.v`` with ``build/dmod_tile/final/dmod_tile.v`` in all eight
places), seed 1, 3 simulator threads. The bench and its settings are described in the
verification plan, section Stall under the sustained workload.

Both runs are bit-exact, every cause raised the stall many times, and every one of the 66 clock
gates (10 at the top, 7 in each tile) followed each change of the condition registers within 4
cycles, for every raise and every release. The netlist run took the whole case, so it needs no
shorter size.

::

    rtl: case tests/cases/workload: 4 APB writes, 480 beats, 1664 of 1664 beam words (52 rows) checked
    rtl: OUTPUT BIT-EXACT: 1664 beam words, 52 rows
    rtl: STALL EVENTS: high-water 26, starve 53, pause 20 (20 pause writes); cycles raised: 407, 2368, 3420; any cause 5996
    rtl: CLOCK GATES: 66 probed (top 10, tiles 7 7 7 7 7 7 7 7)
    rtl: STALL TO HOLD: worst 4 cycles, release worst 4 cycles, bound 4, over 92 raises and 92 releases of the stall at each of 66 gates
    rtl: STALL WORKLOAD PASS
    netlist: clock gates: 10 in the top and 7 in each of 8 tiles, 66 in all
    netlist: OUTPUT BIT-EXACT: 1664 beam words, 52 rows
    netlist: STALL EVENTS: high-water 31, starve 128, pause 21 (21 pause writes); cycles raised: 395, 1630, 3632; any cause 5512
    netlist: CLOCK GATES: 66 probed (top 10, tiles 7 7 7 7 7 7 7 7), 66 found in the netlists
    netlist: STALL TO HOLD: worst 4 cycles, release worst 4 cycles, bound 4, over 175 raises and 175 releases of the stall at each of 66 gates
    netlist: STALL WORKLOAD PASS
    stall workload: 2 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Run
     - Rows
     - Cycles
     - Events (high-water, starve, pause)
     - Worst stall to hold
     - Worst release
     - Run time
   * - RTL
     - 52
     - 20,616
     - 26, 53, 20
     - 4
     - 4
     - 3 s
   * - Routed top
     - 52
     - 20,903
     - 31, 128, 21
     - 4
     - 4
     - 108 s

The two runs start from the same seed but not from the same design. The RTL of the working tree
carries the feeder's changes toward full rate, while route-7 was laid out from the frozen RTL, so
the feeder starves and the buffer fills on other cycles, and the sink's fill phases end at other
times. The doses are the same in both.

The workload case was regenerated several times while the bench was written. The runs above use
the version of 480 beats and 52 rows. The earlier versions (153 and 624 beats, both 80 rows) also
passed on the RTL and on the netlist, with earlier forms of the sink.

Bad inputs
----------

Each check was seen to fail once:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run
     - Result
   * - bound of 3 (``+max_latency=3``)
     - RTL
     - ``STALL TO HOLD: worst 4 cycles, release worst 4 cycles, bound 3``, fail
       ``stall_to_hold release``
   * - gate holds seen one cycle late (``+probe_delay=1``)
     - routed top
     - ``FIGURE stall_to_hold_cycles 5``, fail ``stall_to_hold release``
   * - bit 0 of expected word 1000 inverted (``+corrupt_word=1000``)
     - RTL
     - ``word 1000 (row 31, word 8): got 0 0000000000000000, expected 0 0000000000000001``,
       ``OUTPUT NOT BIT-EXACT``, fail ``output``
   * - clock gate cells looked for under a wrong name (``STALL_WORKLOAD_GATE_CELL=CKGATE``)
     - routed top
     - ``clock gates: 0 in the top, 0 in the tile, 8 tiles``, and make stops before the simulator
   * - top netlist missing
     - routed top
     - ``netlist: no .../dmod_top.v``, and ``stall workload: 1 passed, 1 failed``

Not checked
-----------

* The netlist runs without delays (``-nospecify``). The check is of the registered stall path and
  the clock gates' logic, not of timing, which the sign-off runs cover.
* Only seed 1 ran on the netlist. On the RTL, seeds 1 to 12 passed on the case of 52 rows, with 12
  to 38 high-water events.
* The stall-to-hold figure is measured at the clock gates. A register clocked past its gate (on
  the free clock) is not seen by the probe.
* The run was not repeated in Verilator.
