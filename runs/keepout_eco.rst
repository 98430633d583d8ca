Keep-out ECO of the top
=======================

Release 1.0's top (route-10) ends its M8 VDD straps 0.896 um from the PLL keep-out, where the
technology LEF's M8 spacing table asks 1.0 um between shapes of 1.0 um width or more over a parallel
run of 1.8 um or more; the straps are 2.0 um wide, and the chip may draw its own wide metal up to the
keep-out's edge (design review, R25). Release 1.1 pulls them back by a metal-only ECO on release 1.0's
routed database, without a rebuild from RTL.

The stage
---------

``flow/keepout.tcl`` (the keep-out stage, ``make eco-top``) reads ``build/dmod_top/final/dmod_top.odb``
and writes ``build/dmod_top/keepout/`` with a new database, DEF, netlist, SPEF and, through the GDS
step, a GDS with the tiles merged in. It:

* takes for each routing layer the widest entry of its spacing table at the longest parallel run,
  and for each cut layer its default spacing (read from the technology LEF's text, since the
  router's database gives a cut layer's table no reader);
* trims every supply shape that lies closer to the keep-out than its layer's distance, and narrows
  a via whose cut array reaches past the trimmed strap to a via of fewer cuts that the stage adds to
  the database (``*_keepout_*``);
* lists signal wires that come too close, to be rerouted by the same stage (there were none);
* adds, moves, resizes and removes no cell.

The top's views, the hand-off and the top's layout checks read the ECO's database from then on.
``make`` still builds release 1.0's final database first, and ``make check-release-1.0`` compares its
DEF, netlist and SPEF with the SHA-256 sums of release 1.0's run rel-1 (``eco/release-1.0.sha256``);
``make check-release-1.0-bad`` runs the same comparison on the ECO's files and must fail.

Distances to the keep-out
-------------------------

``scripts/keepout_spacing.py`` measures every shape of the top, cells and the tiles' abstracts
included, against the keep-out, layer by layer, with the same distances. It fails when any shape is
closer. The table is from ``make check-keepout-bad`` (release 1.0's database, which must fail) and
``make check-layout-top`` (the ECO's, eco-1), run on a rebuild of commit 38c1fa7, whose layout
scripts, ECO stage and check are those of release 1.1; rel-2 repeats both with the same result:

.. list-table::
   :header-rows: 1

   * - Layer
     - Rule (um)
     - Nearest, release 1.0 (um)
     - Closer, release 1.0
     - Nearest, after the ECO (um)
     - Closer, after the ECO
   * - V0
     - 0.018
     - none
     - 0
     - none
     - 0
   * - M1
     - 0.018
     - 0.243
     - 0
     - 0.243
     - 0
   * - V1
     - 0.018
     - 0.243
     - 0
     - 0.243
     - 0
   * - M2
     - 0.018
     - 0.243
     - 0
     - 0.243
     - 0
   * - V2
     - 0.018
     - 0.243
     - 0
     - 0.243
     - 0
   * - M3
     - 0.018
     - 0.235
     - 0
     - 0.235
     - 0
   * - V3
     - 0.034
     - 0.240
     - 0
     - 0.240
     - 0
   * - M4
     - 0.072
     - 0.240
     - 0
     - 0.240
     - 0
   * - V4
     - 0.034
     - 0.240
     - 0
     - 0.240
     - 0
   * - M5
     - 0.072
     - 0.229
     - 0
     - 0.229
     - 0
   * - V5
     - 0.034
     - 2.824
     - 0
     - 2.824
     - 0
   * - M6
     - 0.072
     - 2.824
     - 0
     - 2.824
     - 0
   * - V6
     - 0.034
     - none
     - 0
     - none
     - 0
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
   * - V9
     - 0.057
     - none
     - 0
     - none
     - 0
   * - Pad
     - 3.000
     - none
     - 0
     - none
     - 0

"None" means the layer has no shape within the window that the check reads round the keep-out. The
14 M8 shapes of release 1.0 are the seven VDD straps and the top metal of their seven M7-M8 vias.
The stage's log:

::

    M8 strap of VDD trimmed to (2.808 225.580) (327.248 227.580)
    ... six more, at y = 187.780 to 219.280
    via7_8_544_2000_26_7_78_78 of VDD at (327.080 226.580) narrowed to via7_8_544_2000_26_7_78_78_keepout_26_4
    ... six more
    supply: 7 straps trimmed, 7 vias narrowed, 0 shapes removed
    signal nets too close to the keep-out: 0

Each strap's east end moves from 327.352 to 327.248 um, 1.000 um from the keep-out's west edge at
328.248 um. The M7 straps beside the keep-out keep 0.896 um, against M7's 0.072.

Sign-off of the ECO's top
-------------------------

``signoff/dmod_top_eco.toml`` includes the top's locked limits file unchanged, through the same common
configuration as release 1.0's ``signoff/dmod_top.toml``, and adds a ``[frozen]`` table whose start is
release 1.0's final DEF: ports, netlist, clock tree, placement, pins, pin order and outline kept, and
every layer kept but M7, V7 and M8. The ECO's own targets are the keep-out spacing check above (seen
failing on release 1.0's database), the grid in one piece and the static drop within the top's 2.5%
share. The whole run of the ECO's top in the release run rel-2 (signoff-18, on eco-1) passes:

::

    PASS  frozen       24 of 24 items passed, 389 s
    PASS  grid         7 of 7 items passed, 746 s
    PASS  ir           2 of 2 items passed, 1950 s
    PASS  drc          3 of 3 items passed, 4749 s
    SIGNOFF PASS dmod_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The static drop is 10.7 mV (1.53%) on VDD and 11.9 mV (1.70%) on VSS, the same figures as release
1.0's run signoff-12, after 0.104 um is trimmed off each of seven straps. Timing, power and wire
figures equal signoff-12's too, and the layout's own figures of eco-1 equal route-10's (+36.1 ps of
setup at SS, +13.1 ps of hold at FF). ``make check-release-1.0`` passes in rel-2, so the ECO started
from release 1.0's databases as released.

Not checked: the sign-off DRC reads the GDS, which holds no keep-out shape, so the spacing to the
chip's own metal in the keep-out is judged only by the project's keep-out spacing check on the DEF.

After release 1.1 the same trim moved into the grid stage, and this stage, its configuration and
the hash check of release 1.0 were removed (run record Keep-out spacing at the grid stage).
