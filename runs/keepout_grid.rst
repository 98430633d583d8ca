Keep-out spacing at the grid stage
==================================

Release 1.1 pulled seven M8 VDD straps back from the PLL keep-out by a metal-only ECO on the routed
top (run record Keep-out ECO of the top). pdngen draws the same straps in every build, so the trim
now runs in the grid stage. Right after pdngen, ``flow/pdn.tcl`` trims every supply shape of the top
to its layer's spacing from the keep-out, with the rules, trim and via narrowing that the ECO used,
and stops when a shape stays too close. Placement and routing then see the trimmed grid. The ECO
stage, its sign-off configuration and the hash check of release 1.0 were removed.

The runs
--------

Both runs read the top's scan database of a whole build of main as it stood after release 1.1
(commit 9c4c080, with the ECO stage), and ran on commit 9c45c43 with four threads.

* pdn-1 is ``make build/dmod_top/pdn/pdn.odb build/dmod_top/pdn/pdn.def`` on that build, followed
  by ``make check-keepout-grid``. The new scripts made the tile's grid stage and the tile's views
  stale. Both ran again and wrote files equal byte for byte to the old ones, so of the top only the
  grid stage ran, and every other stamp stayed as it was.
* pdn-2 is ``make check-keepout-bad``, the grid stage with ``KEEPOUT_TRIM=0`` in
  ``build/dmod_top/pdn_untrimmed``, and the check on its DEF.

The stamps hold ``NUM_CORES``, and the build was made with 8, so ``make NUM_CORES=4`` would have
made every stage stale from synthesis on. For pdn-1 we gave the targets of the three stages that
ran a private ``NUM_CORES := 4`` through ``make --eval``, which leaves the stamps alone. The tile's
grid and views came out equal at 4 threads to those made at 8.

The grid stage of pdn-1 printed:

::

    spacing from the keep-out: V0=0.018, M1=0.018, V1=0.018, M2=0.018, V2=0.018, M3=0.018, V3=0.034,
      M4=0.072, V4=0.034, M5=0.072, V5=0.034, M6=0.072, V6=0.034, M7=0.072, V7=0.046, M8=1.000,
      V8=0.057, M9=1.000, V9=0.057, Pad=3.000
    M8 strap of VDD trimmed to (2.808 225.580) (327.248 227.580)
    ... six more, at y = 187.780 to 219.280
    via7_8_544_2000_26_7_78_78 of VDD at (327.080 226.580) narrowed to via7_8_544_2000_26_7_78_78_keepout_26_4
    ... six more, at y = 188.780 to 220.280
    supply: 7 straps trimmed, 7 vias narrowed, 0 shapes removed
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

These equal, strap for strap and via for via, the lines of the ECO stage in the same build and those
of eco-1 in the record of the ECO. The ECO's line on signal nets has no counterpart, because the grid
stage runs before any signal is routed.

Distances to the keep-out
-------------------------

``scripts/keepout_spacing.py`` on the DEF of each run:

.. list-table::
   :header-rows: 1

   * - Layer
     - Rule (um)
     - Nearest, pdn-2 (um)
     - Closer, pdn-2
     - Nearest, pdn-1 (um)
     - Closer, pdn-1
   * - M7
     - 0.072
     - 0.896
     - 0
     - 0.896
     - 0
   * - V7
     - 0.046
     - 0.918
     - 0
     - 1.035
     - 0
   * - M8
     - 1.000
     - 0.896
     - 14
     - 1.000
     - 0
   * - V8
     - 0.057
     - 1.134
     - 0
     - 1.134
     - 0
   * - M9
     - 1.000
     - 1.000
     - 0
     - 1.000
     - 0

Every other layer reads the same in both runs with no shape closer, and V5 and M6 are at 2.991 um,
since the grid stage's DEF has no signal wiring yet. pdn-1 ends with ``keep-out spacing: every shape
keeps its layer's spacing from the keep-out``. pdn-2 fails, as ``check-keepout-bad`` requires, with
the seven straps and the top metal of their seven vias:

::

    MISS M8 VDD special wire at 0.896 um from the keep-out, under 1.000: (2.808 225.580) (327.352 227.580)
    MISS M8 VDD special via at 0.907 um from the keep-out, under 1.000: (326.819 225.580) (327.341 227.580)
    keep-out spacing: 14 misses

Against the ECO
---------------

We compared the SPECIALNETS and VIAS sections of the DEFs with a short script that is not kept:

.. list-table::
   :header-rows: 1

   * - DEFs
     - Supply wires and vias
     - Via definitions
   * - pdn-1 and the ECO's DEF of the same build (``build/dmod_top/keepout/dmod_top.def``)
     - 75,046 in each, all equal
     - 17 in each, all equal
   * - pdn-2 and the final DEF of the same build, before the ECO
     - 75,046 in each, all equal
     - 16 in each, all equal

pdn-2's database is also equal byte for byte to the grid database of that build. The stage's stop
was seen once through a wrapper around the script that put each trimmed strap's end back 0.05 um to
the east. The stage listed the seven straps (``still too close to the keep-out: M8
strap of VDD at (2.808 187.780) (327.298 189.780)`` and six more) and stopped with ``7 supply shapes
stay closer to the keep-out than their layer's spacing``, before it wrote a database.

Not run
-------

Nothing after the grid stage has run with the trimmed grid: placement, routing, the top's final
DEF, GDS and views, ``check-layout-top``, the whole sign-off run with ``signoff/dmod_top.toml``, the
correlation and the hand-off. The top's final results in the build are still those before the ECO,
without the trim. The grid is the same as the ECO's, and the router uses M2 to M7 only, so we expect the
static drop and the routing of release 1.1, but neither has been measured on this flow. ``make -n``
of ``signoff``, ``top``, ``handoff`` and ``ci`` parses and names no removed target or file.
