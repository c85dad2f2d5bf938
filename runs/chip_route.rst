Chip-level route of the abstract
================================

Until now the hand-off abstract had only been read back (``make
check-views``), never routed to as a chip would. ``make chip-route`` does
that with ``checks/chip_route.tcl``. It reads the kit's technology LEF (the
flow's platform copy) and the abstract named by ``CHIP_ROUTE_LEF``, takes the
macro name from the abstract's ``MACRO`` line, and builds a test top with the
macro fixed at R0 and 150 um of space on every side. The margin is rounded up
to the track grid (150.24 um in x, 150.36 um in y), so the block's pins lie on
the top's Metal1 to Metal5 tracks. Each of the 441 signal pins gets a top pin
of the same size on the die edge that it faces, at the same coordinate along
that edge and on the same layer, and a net to the macro pin. ``VDD`` and
``VSS`` are left out. The top has no rows, since the router does not need
them.

The nets are routed by ``global_route`` and ``detailed_route`` on Metal1 to
Metal5, the layers that a chip has for signals under the block's supply
pins, with the abstract's obstructions in place. The first runs below used
the flow's own signal layers (Metal2 to Metal5), and commit ``edc8fdd``
moved the check to Metal1 to Metal5. The check then decodes every
net's routed wire into its segments, vias and patches. A net counts as
connected when a chain of these shapes, each overlapping or sharing an edge
with the next on a common layer, joins the top pin to the macro pin. The
router's violation report must be empty. Overflow in the global route is
counted and printed but not judged, because the detailed route decides. A
missing input, a router that stops, or a report the script cannot read makes
the run fail, and ``make chip-route`` passes only on exit 0 with a PASS line.

Runs
----

Release 3.0's abstract (``build/flow/views/iqc_3_0.lef``, the views of
commit ``ed6d492`` built with ``make views FLOW_THREADS=4``) passes, and
both faults fail at their pin alone, at commit ``25724da``:

.. code-block:: text

   chip_route: macro iqc_3_0 1864.80 x 1334.34 um at (150.24, 150.36) in a die of 2165.28 x 1635.06 um, pins south 125 west 100 east 116 north 100
   chip_route: PASS nets 441, connected 441, opens 0, violations 0, global route overflows 0
   chip_route: violation Short, nets dec_i[0], at (150.2400, 750.0200) - (160.9600, 750.2200) on Layer Metal3
   chip_route: FAIL nets 441, connected 441, opens 0, violations 1, global route overflows 2
   chip_route: open dec_i[0], its wire does not join top pin and macro pin
   chip_route: FAIL nets 441, connected 440, opens 1, violations 0, global route overflows 0
   chip_route: both faults fail at dec_i[0] alone

Release 2.1's abstract passes on Metal1 to Metal5 too (``make chip-route
CHIP_ROUTE_LEF=...`` at ``edc8fdd``). The runs that first tried the check,
on 2.1's abstract and on Metal2 to Metal5, are these (commit ``d0ef0d4``, four
threads; runs D and E repeat B and C with openroad as the router,
``CHIP_ROUTE_TOOL=openroad``):

.. list-table::
   :header-rows: 1

   * - Run
     - Abstract
     - Router
     - Result
     - Wall time
   * - A, ``make chip-route``
     - a rebuild of release 2.1's views, byte for byte 2.1's abstract
     - layout tool
     - PASS, 441 of 441 connected, 0 violations
     - 0.23 s
   * - B, ``make chip-route CHIP_ROUTE_LEF=...``
     - release 2.1
     - layout tool
     - PASS, 441 of 441 connected, 0 violations
     - 0.19 s
   * - C, ``make chip-route-fault CHIP_ROUTE_LEF=...``
     - release 2.1
     - layout tool
     - both faults fail at ``dec_i[0]`` alone
     - 1.96 s
   * - D, as B
     - release 2.1
     - openroad
     - PASS, 441 of 441 connected, 0 violations
     - 3.57 s
   * - E, as C
     - release 2.1
     - openroad
     - both faults fail at ``dec_i[0]``
     - 5.63 s

Run B (``build/checks/chip_route/pass/chip_route.log``):

.. code-block:: text

   chip_route: macro iqc 1562.40 x 1564.92 um at (150.24, 150.36) in a die of 1862.88 x 1865.64 um, pins south 125 west 100 east 116 north 100
   chip_route: PASS nets 441, connected 441, opens 0, violations 0, global route overflows 0

Runs A and B wrote the same routed DEF. To check that the name comes from the
abstract, a copy of 2.1's abstract with the macro renamed ``iqc_r30`` was
also run, and it passed. A missing abstract failed with ``chip_route: FAIL
cannot read``, and a cut-off copy failed when the LEF reader stopped. These
runs are in ``build/checks/chip_route_trials/``.

How the pins are reached
------------------------

Every pin of the abstracts of 2.1 and 3.0 can be reached, but only in one way.
The abstract blocks Metal1 to Metal5 over the whole outline, and each signal
pin (0.20 um wide and 0.72 um deep, on Metal3 at the west and east edges and
Metal4 at the south and north edges) lies completely under that obstruction.
A wire can only reach a pin on the pin's own layer, from outside the outline,
through the pin's 0.20 um outer edge. Nothing can drop onto a pin through a
via from above. openroad's pin access in run D shows this:

.. code-block:: text

   #macroGenAp            = 1764
   #macroValidPlanarAp    = 1764
   #macroValidViaAp       = 0
   #macroNoAp             = 0

The two routers end their wires at the pins in different ways. openroad
stops every wire flush with the outline, so the wire and the pin share only
that 0.20 um edge (``dec_i[10]``: ``( 480 1441860 0 ) ( 150240 * 0 )``).
The layout tool's router runs on into the pin shape, over the obstruction,
by 0.58 um on Metal3 at the west edge and 0.52 um on Metal4 at the south
edge. Neither router reports a violation. The check counts both as
connected, since merged shapes on one layer that share an edge are one
conductor. A chip router that refuses to draw over the
obstruction, or that wants a wire to overlap its pin, may reject these pins.
Cutting the obstruction back around each pin would remove that risk. This
would change how the views are written, and it is not done here.

Antennas
--------

The check does not judge antennas. openroad routes every net as one
straight wire on the pin's layer. The layout tool's global routing puts
jumpers on 84 nets, and 125 nets have some stretch on Metal5 (9,084 um in
all). Some of them also run on Metal4 against its preferred direction
(``dec_i[14]`` for 65 um). After these runs, ``check_antennas`` was run
once by hand in openroad on both routed DEFs. It reports nothing on the
layout tool's route (``build/checks/chip_route/pass/antenna.rpt``) and 23 nets
on openroad's (``build/checks/chip_route_openroad/pass/antenna.rpt``). These
are ``presetn``, ``rst_n``, ``scan_in[3]`` and ``trk_offset[19:0]`` on the
south edge, each with a ratio of 274.62 against 200 on Metal4. Each of these
pins has a gate area of 0.1092 um2 and no diffusion area in the abstract. A
0.20 um wire on one layer reaches a ratio of 200 at 200 x 0.1092 / 0.20 =
109 um, so the chip must change layer or add a diode on any longer run to
these pins. ``scan_in[2]`` has the same gate area but carries a diffusion
area, so it passes.

Fault runs
----------

``make chip-route-fault`` plants two faults on ``CHIP_ROUTE_FAULT_PIN``
(``dec_i[0]``, west edge). Each must fail, and only that net may be
reported. Run C, from ``build/checks/chip_route/faults/``:

.. code-block:: text

   chip_route: violation Short, nets dec_i[0], at (150.2400, 1416.5600) - (160.9600, 1416.7600) on Layer Metal3
   chip_route: FAIL nets 441, connected 441, opens 0, violations 1, global route overflows 2
   chip_route: failing nets: dec_i[0]
   chip_route: open dec_i[0], its wire does not join top pin and macro pin
   chip_route: FAIL nets 441, connected 440, opens 1, violations 0, global route overflows 0
   chip_route: failing nets: dec_i[0]
   chip_route: both faults fail at dec_i[0] alone

The first three lines come from the buried pin. ``checks/bury_pin.awk``
moves the pin 10 um into a copy of the abstract and adds an obstruction on
Metal1 to Metal5 from the edge to 0.5 um past the pin. The layout tool
routes through the obstruction to the pin, and its report names the net and
the macro in a short from the outline to the moved pin. The next three
lines come from the cut wire. ``checks/cut_wire.awk`` moves the start of the net's
first wire 2 um away from the top pin in a copy of a clean route's DEF, which
is then checked without routing (``CHIP_ROUTE_CHECK_ONLY=1``). That fault
tests the connectivity check by itself, because no router is involved.

In run E, openroad's detailed router stops at the buried pin rather than
routing over the obstruction:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_block/dec_i[0] (iqc).
   chip_route: FAIL detailed routing stopped: DRT-0073

The target accepts that error, since it names the pin, but in this case the
net list cannot show that nothing else failed. The same fault was also placed
at ``fft_i[3]`` (east), ``apb_addr[3]`` (south) and ``sym_data[5]`` (north)
with the layout tool (``CHIP_ROUTE_FAULT_PIN``, in
``build/checks/chip_route_trials/``). Each failed at its own net alone.

Not covered
-----------

- Antennas (see above), timing, crosstalk and power. The supply pins are
  not connected, and the top has no grid.
- The chip's own DRC and LVS decks. Only the router's rules are checked, on
  the abstract, and the GDS is not read. The check does not compare the
  abstract's pin shapes with the pin shapes in the GDS.
- Orientations other than R0, a macro off the track grid, and a margin
  other than 150 um.
- Routers other than the layout tool and openroad. openroad's wire decoder
  cannot return a patch's offsets to Tcl. With openroad, the script
  therefore leaves patches out and prints how many it left out. openroad's
  routes in runs D and E have no patches. The layout tool's route in run B
  has 128, on Metal4 at the vias where 64 nets climb to Metal5, and the
  script reads them.
