Integration notes
=================

The IQC block is delivered as a hard macro with its GDS, LEF, a gate netlist,
parasitics, Liberty timing views at the slow and fast corners, and the SDC of
both modes. This note lists what the chip top must provide and what it can
rely on. Port functions and the register map are in :doc:`interface`.

Release 2.0
-----------

Release 2.0 is the block's 150 MHz speed grade, a drop-in for release 1.2.
Its outline (1562.40 x 1564.92 um), every pin with its layer and position
(:doc:`pins`, unchanged), the function, the register map, ``ID``
(0x49514302) and the behaviour at the ports in each cycle are those of 1.2,
so the chip's floorplan and firmware take it unchanged. The layout inside
the outline is new: synthesis, placement, clock tree, grid and routing were
redone for ``clk`` at 6.667 ns. The Liberty views describe the block at
150 MHz.

Firmware still writes ``CTRL`` = 0x7F (or its own enables with bit 1 set)
once the tuners' gain control has settled, after every power-up and after
every APB reset, because ``ADAPT_EN`` is 0 after a reset of either domain as
in 1.2.

Release 2.1
-----------

Release 2.1 is release 2.0 at lower power, a drop-in for 2.0 at the same
150 MHz. The outline, every pin (:doc:`pins`, unchanged), the function, the
register map and the behaviour at every port in each cycle are those of
2.0, and so is ``ID`` (0x49514302), so the chip's floorplan, timing and
firmware take it unchanged. Firmware cannot tell 2.1 from 2.0 by ``ID``,
since the register is part of the port behaviour that 2.1 keeps. The RTL
gates the clock of registers whose data seldom changes and writes two wait
lines in place, and the layout inside the outline is new.

For the chip's power budget and grid, at 150 MHz:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - Workload power, typical corner (sign-off)
     - 53.70 mW
     - 46.11 mW
   * - Energy per output sample at one sample a cycle
     - 0.358 nJ
     - 0.307 nJ
   * - Vectorless estimate, slow corner (activity 0.2 on the inputs), for
       the grid's electromigration
     - 389 mW
     - 345 mW

The vectorless estimate is far above any workload and sets the grid's
current limits. The Liberty views carry the new layout's clock-to-output
and insertion delays at 150 MHz (Hand-off views).

Release 3.0
-----------

Release 3.0 is a derivative of release 2.1 for a chip with a lower, wider
slot: the same function, register map, ``ID`` (0x49514302) and clocks, in an
outline of 1864.80 x 1334.34 um (aspect 1.3975, width over height). The pins
keep their edges and the order of every bus along its edge, but every pin
has a new position (:doc:`pins`). Release 2.1 stays the drop-in for 2.0 with
the square outline and is rebuilt from its own commit (README).

Release 3.0 follows the specification and interface in five cases where 2.1
and the first 3.0 layout did not, and there its ports behave otherwise:

- A ``WINDOW`` at L or above runs no window and no clear, so ``PEAK`` and
  ``EST`` stay as they are.
- The fade detector is armed from the sample with index
  ``2**(AMP_SHIFT + 2)``, one sample later than before.
- An access that needs the core, with its setup phase in the first three bus
  cycles after an APB reset, waits for the reload and ends with OKAY instead
  of ``apb_slverr``.
- A timing change before the 1,024th sample after a window drops the
  pending frequency update, as the specification says.
- An APB reset reaches the core's end of the handshake through a
  synchronizer, so it cannot leave a configuration word half taken or an
  SRAM read waiting.

Firmware that relied on none of the old behaviour needs no change. ``ID``
is unchanged, so firmware cannot tell this layout from the first 3.0 layout
or from 2.1. Its views keep the cell name ``iqc_3_0``, the outline, the pins
and the supply straps of the first 3.0 layout, and replace its views. The
insertion delay and the port timing moved (Clocks, below).

Cell name of the views
~~~~~~~~~~~~~~~~~~~~~~

Releases 2.1 and 3.0 stay in use side by side. They have the same ports and
the same behaviour at them, but 2.1 is square (1562.40 x 1564.92 um) and 3.0
is wider than it is tall, with other pin positions. If both sets of views
named the cell ``iqc``, a chip flow that reads both would hold two macros of
one name. We tried this in OpenROAD with the abstract of 2.1 and a copy of it
with another ``SIZE``. Both files were reported as read, and the first macro
was kept without a warning. A chip could be placed against one outline and
timed with the other release's model without anyone noticing.

We therefore give the hand-off views of 3.0 the cell name ``iqc_3_0``, while
those of 2.1 keep ``iqc``. A netlist that instantiates ``iqc_3_0`` cannot
bind to the views of 2.1, and a library set that holds both shows two cells.
The name is set once, as ``view_cell`` in ``flow/settings.tcl``, and every
hand-off file carries it:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Where the name stands
   * - Layout
     - ``iqc_3_0.gds``
     - top cell
   * - Abstract
     - ``iqc_3_0.lef``
     - ``MACRO``, ``FOREIGN`` and ``END``
   * - Timing models
     - ``iqc_3_0_slow.lib``, ``iqc_3_0_fast.lib``
     - cell, and the libraries ``iqc_3_0_slow`` and ``iqc_3_0_fast``
   * - Netlist
     - ``iqc_3_0.v``
     - module
   * - Parasitics
     - ``iqc_3_0_slow.spef``, ``iqc_3_0_fast.spef``
     - ``*DESIGN``
   * - Constraints
     - ``iqc_3_0_func.sdc``, ``iqc_3_0_shift.sdc``
     - ``current_design``

Only the name is new. The RTL top module, the final layout (``final.def``,
``final.gds``) and the synthesized netlist, which sign-off reads, are still
named ``iqc``. The hand-off GDS is the final GDS with its top cell renamed,
and the hand-off netlist is the final netlist with its module renamed. Names
inside the block (instances, nets in the SPEF) are unchanged. ``make
check-views`` holds every view to this. It compares the hand-off GDS with the
final one cell by cell and shape by shape, and the abstract's ``SIZE`` with
the final die, and it fails on an abstract that still names the cell ``iqc``.

To move a chip from 2.1 to 3.0, the block's instance takes the cell
``iqc_3_0`` and the chip loads the 3.0 set. The port connections stay as
they are. The outline, the pin positions, the supply straps, the insertion
delay, the port timing and the power do change, and ``make view-changes``
writes them as tables against the views of 2.1. The five cases above
change behaviour at the ports.

Chip-level route of the abstract
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make chip-route`` places the abstract in a test top 150 um larger on every
side, gives each signal pin a top-level pin on the same edge at the same
coordinate, and routes every net on Metal1 to Metal5 with the block's
obstructions in place (``checks/chip_route.tcl``). It passes only when every
net joins its two pins and the router reports no violation, and ``make
chip-route-fault`` shows it failing on an abstract with one pin buried under
an obstruction and on a route with one wire cut. Every pin lies under the
abstract's Metal1 to Metal5 obstruction and is reached on its own layer
through its outer 0.20 um edge, not from above, so the chip's router must
enter each pin from outside the block on the pin's layer (run record
*Chip-level route of the abstract*).

Changes from release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~

:doc:`view_changes` sets the hand-off views of 3.0 against those of 2.1 in
tables: the outline, the pins of each edge with their first and last
positions and pitch, the supply pins and the grid's feed points, the
insertion delay of both clocks at both corners (earliest, mean and latest),
the port arcs that moved by more than 20 ps, and the workload and vectorless
power at 150 MHz. :doc:`view_changes_list` lists every pin's position in both
and every arc that moved. Both are written by ``make view-changes`` from the
views of the two release builds.

Placement and pins
------------------

The block expects the decimators on its west side, the FFT buffers on its
east side, the symbol memory to the north, and the pilot tracker, the APB
bridge, clocks, resets and test ports to the south. The picture shows the six
SRAMs by role, the span of the pins on each edge, and where the cells of each
unit were placed. A cell takes the colour of the unit whose registers it
feeds, because synthesis names only the registers after the RTL. It is drawn
from ``build/flow/final/final.def`` by ``make layout-picture``.

.. image:: layout.png
   :width: 480

The branch pins take the stretch of the west and east edges between the
history SRAMs and the lower row of correlation SRAMs, one branch after the
other with branch 0 highest, so the four streams
can be routed to the decimators and the FFT buffers without crossing. Signals
use Metal1 to Metal5 inside the block, and the abstract blocks these layers
over the whole outline. TopMetal1 carries only the supply pins, which are
described under Power.

The tables below are written from the abstract ``build/flow/views/iqc_3_0.lef``
by ``flow/pin_table.py`` (``make pin-table``). ``make check-pin-table`` fails
when they no longer match the abstract, so run both after ``make views``.

.. include:: pins.rst

Clocks
------

``clk`` is the 150 MHz core clock (6.667 ns) and ``pclk`` the APB clock of up
to 50 MHz (20 ns). They are asynchronous to each other, and the block
synchronizes everything that crosses between them. In shift mode both run at
25 MHz (40 ns).

The chip's clock tree should balance each clock pin of the block against the
registers of the decimators, FFT buffers, symbol memory and tracker on the
same clock. The insertion delay from the pin to any register or SRAM clock
pin of the block is at most 2.7 ns at the slow corner. The table gives the
largest delay of the routed block at both corners, for that balancing.

.. list-table:: Clock insertion delay of release 3.0, final layout of the
   layout of ``ef29e01``
   :header-rows: 1

   * - Clock
     - Clock pins reached
     - Slow (1.08 V, 125 C), earliest / mean / latest
     - Fast (1.32 V, -40 C), earliest / mean / latest
   * - ``clk``
     - 5,551, the six SRAMs among them
     - 1.763 / 1.903 / 2.316 ns
     - 0.718 / 0.795 / 0.988 ns
   * - ``pclk``
     - 625
     - 0.898 / 0.932 / 0.956 ns
     - 0.362 / 0.392 / 0.405 ns

The latest ``clk`` pins are the window registers that the block's clock
schedule delays on purpose (specification, Clock tree). The mean, which the
chip balances against, is 0.12 ns above release 2.1's 1.781 ns at the slow
corner and 0.30 ns above the first 3.0 layout's 1.607 ns. Most of it is the
trunk from the south pin to the middle of the wide die, two stages that take
0.56 ns. ``pclk``'s mean is 0.14 ns above 2.1's 0.796 ns. The latest
``clk`` pin is 0.38 ns inside the 2.7 ns limit. :doc:`view_changes` gives
both releases side by side.

The figures are the late arrival of the rising edge with the 5% derate, from
the insertion delay reports that ``make views`` writes
(``build/flow/views/insertion_delay_slow.rpt`` and
``insertion_delay_fast.rpt``), each timed in a session of its own with the
SPEF of its corner. The mean is the figure to balance against, because the
port budgets count from it.

The timing models ``iqc_3_0_slow.lib`` (1.08 V, 125 C) and ``iqc_3_0_fast.lib``
(1.32 V, -40 C) describe the block at ``clk`` 6.667 ns and ``pclk`` 20 ns
with propagated clocks, so every arc counts from the block's clock pin and
includes its insertion delay. Every arc carries the block's own 5% on-chip
variation derate. The setup and hold arcs of the inputs have it as the model
writer gives them, and the clock-to-output arcs are scaled by 1.05 (late)
and 0.95 (early) in both views, which the library comment states. The chip
should therefore time the block's instance without a derate of its own. A
chip that sets a design-wide ``set_timing_derate`` should set the cell derate
to 1.0 on the block's instance, or the block is derated twice (about 0.11 ns
on a 2.2 ns output at the slow corner). Wires outside the block keep the
chip's derate. The ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
give the insertion delay without the derate, for balancing the chip's clock
tree. ``make check-views`` holds the clock-to-output of every output and the
setup and hold slack of every port in the models to the final netlist timed
with the same corner's SPEF and the derate (run record *Hand-off views and
their read-back* in ``runs/``). The models have no input-to-output arcs, and
the arcs of the clocks, resets, ``scan_en`` and ``test_mode`` are not
compared with the netlist. The port budgets of :doc:`interface`
count from the mean clock arrival at the block's registers. Every input is
registered at the edge, and every output comes from a register.

Resets
------

Both resets are active low, asserted asynchronously and released through a
synchronizer in their own domain, so each clock must run when its reset is
released. The rules on accesses that meet a reset are in the interface
document's section on reset and start-up.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Alone, it
   * - ``rst_n``
     - ``clk``, the core
     - returns every core register to its reset value and the core's copy of
       the configuration to the defaults. The committed configuration on the
       APB side is kept and sent to the core again, in force at most 64
       ``clk`` cycles after cycle 0 while ``pclk`` runs at 20 ns. Until then
       the core runs on the defaults.
   * - ``presetn``
     - ``pclk``, the APB side
     - returns every APB register to its reset value, so the committed
       configuration becomes the defaults, which the APB side sends to the
       core after the release. The core keeps running and keeps its status.

At power-up the chip should release them in this order:

1. Start both clocks, with both resets low.
2. Release ``presetn``, so that the APB side runs when the core asks for its
   configuration.
3. Release ``rst_n``. The core starts on the defaults, and the APB side sends
   it the committed values, which are the defaults too.
4. Write the configuration below. A write that needs the core ends with
   ``apb_slverr`` until the APB side sees the core out of reset, at most 6
   ``pclk`` cycles after the release, so software repeats a write that ended
   with ``apb_slverr``.
5. Start the decimators.

A later ``rst_n`` alone keeps the programmed configuration, and the core
receives it with the reload. To avoid samples being processed on the
defaults, the chip should hold the decimators off for 64 ``clk`` cycles after
cycle 0. A later ``presetn`` alone puts the defaults into the core at once,
so the configuration must be written again.

Configuration before traffic
----------------------------

The defaults set an 8K symbol with guard 1/4 and no frames, with every
correction and loop on but the corrector's adaptation. Before the decimators
start, software writes the symbol timing of the mode in use and the branches'
base frequencies. Once the tuners' gain control has settled, software sets
``ADAPT_EN`` (``CTRL`` 0x7F), and the corrector starts to adapt its image
taps. Until then, and after every reset of either domain that software has
not followed with that write, the taps stay as they are. The other fields
can keep their defaults. Every write ends only
when the core has taken the value, so the configuration is in force once the
last write has ended with OKAY. A change of ``NLOG2``, ``GUARD``, ``WINDOW``,
``FRAME_SYMS`` or ``FRAME_GAP`` restarts symbol timing, which is why they are
written before traffic.

The example is DVB-T2 in 8K mode with guard 1/8 and frames of 60 symbols
(P2 and data). At the block's rate of two samples an elementary period this
gives ``N = 16384``, ``G = 2048``, ``L = N + G = 18432`` and a P1 symbol of
4,096 samples.

.. list-table::
   :header-rows: 1

   * - Register
     - Field
     - Default
     - Example
     - Value
   * - ``NLOG2`` (0x00C)
     - ``NLOG2``
     - 14
     - 14
     - ``N = 2**NLOG2`` samples at the block's rate
   * - ``GUARD`` (0x010)
     - ``GUARD``
     - 4096
     - 2048
     - guard length ``G`` in samples, within the limit given in the
       specification's section on the running sum
   * - ``WINDOW`` (0x014)
     - ``WINDOW``
     - 0
     - 18304
     - ``L - 128``, which puts the last sample of a symbol, where the
       correlation peaks, at window position 127 when the first sample after
       the configuration starts a symbol
   * - ``FRAME`` (0x018)
     - ``FRAME_SYMS``
     - 0
     - 60
     - symbols a frame after the gap, 0 for no frames
   * - ``FRAME_GAP`` (0x01C)
     - ``FRAME_GAP``
     - 0
     - 4096
     - samples between frames, the P1 symbol here
   * - ``BASE_FREQ0`` to ``3`` (0x030 to 0x03C)
     - base frequency
     - 0
     - 0
     - known frequency offset of each branch, in NCO units
   * - ``CTRL`` (0x008)
     - enables
     - 0x7D
     - 0x7F
     - every correction, loop, the logger and fade detection on; ``ADAPT_EN``
       (bit 1) is written once the gain control has settled

Symbol memory
-------------

The symbol memory stores the samples the block sends on ``sym_req_*`` for
each branch and answers every request exactly four cycles later with three
older samples of that branch. It must be sized for the longest ``N + G`` in
use (81,920 samples a branch in 32K mode with guard 1/4 at the block's rate).
Its contents are not valid for ``N + G`` samples after the block's core reset
or after a change of ``NLOG2`` or ``GUARD``, and the block does not correlate
during that time.

Test
----

The block has eight scan chains of 6,402 scan flops in all, and each chain is
clocked by one domain. In shift mode (``test_mode`` = 1, ``scan_en`` = 1)
both clocks run at 25 MHz and chain ``k`` shifts from ``scan_in[k]`` to
``scan_out[k]``. ``test_mode`` bypasses both reset synchronizers, so ``rst_n``
and ``presetn`` reset the block directly, and ``scan_en`` opens every clock
gate. Both are held at 0 in functional mode. The scan ports are timed on
their chain's clock, and the reset pins on both shift clocks
(``iqc_shift.sdc``).

.. list-table:: Scan chains (``build/flow/place/scan_chains.txt``, ``make place``)
   :header-rows: 1

   * - Chain
     - Ports
     - Shift clock
     - Flops
   * - 0 to 6
     - ``scan_in[0]`` to ``[6]``, ``scan_out[0]`` to ``[6]``
     - ``clk``
     - 826 each
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 620

The longest chain sets the pattern length at 826 shift cycles. The chain
lengths are written by the scan stitching of ``make place``, and
``make check-scan-shift`` shifts a pattern through every chain of the netlist.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V. Its pins are the
TopMetal1 straps of its own grid, 2.1 um wide and running the full height of
the die. In release 3.0 there are 205 ``VDD`` straps centred at x = 14.58 +
8.98 k um and 205 ``VSS`` straps at x = 19.07 + 8.98 k um, for k = 0 to 204
(release 2.1: 171 of each at a 9 um pitch).

The chip feeds these straps from TopMetal2 straps that run across the block.
The block's IR figure assumes the grid below, and sign-off feeds each net only
where one of these straps crosses a TopMetal1 strap of the same net. Offsets
are strap centres above the die's bottom edge.

.. list-table:: Chip grid over the block
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Offset
     - Via
     - Net
   * - TopMetal2
     - horizontal
     - 10.0 um
     - 100 um
     - 25 um
     - TopVia2, 5 cuts, where it crosses a ``VDD`` TopMetal1 strap
     - ``VDD``
   * - TopMetal2
     - horizontal
     - 10.0 um
     - 100 um
     - 75 um
     - TopVia2, 5 cuts, where it crosses a ``VSS`` TopMetal1 strap
     - ``VSS``

Over release 3.0's 1,334.34 um height this gives 14 ``VDD`` and 13 ``VSS``
straps, with 2,870 and 2,665 crossings (2.1: 16 and 15 straps, 2,736 and
2,565 crossings). The straps keep to TM2.a and TM2.bR of the SG13G2 Layout Rules
(section 5.25, TopMetal2), since straps wider than 5 um need 5 um between
them and the two nets are 40 um apart. One column of five TopVia2 cuts fits
in each crossing (section 5.24, TopVia2: 0.9 um cuts, 1.06 um apart, 0.5 um
enclosure on both metals, 1.9 um of the 2.1 um strap). The straps cover 20% of TopMetal2 over the block,
so the chip's fill must bring the layer up to its minimum density of 25%
(TM2.c).

Fed at these crossings, sign-off measures a static drop of 0.24 mV (0.020%)
on the worse rail of release 3.0 at the workload's 46.3 mW at the typical
corner, against the block's budget of 3% on each rail (``make signoff`` from
a clean checkout of ``db424f5``); release 1.1 read 0.34 mV (0.028%) at 48.3
mW (``cad047c``). The run
record *IR drop at the chip grid's crossings* in ``runs/`` gives the runs.
``make power-sources`` writes the feed points from the final layout, and
``make check-power-sources`` fails when the committed list no longer matches
it.

The drop along the chip's own TopMetal2 straps is not in that figure and
belongs to the chip's share. A ``VSS`` strap carries 2.7 mA across the block
at the workload and 20 mA at the flow's vectorless estimate. Fed from both
the west and the east edge, with 2.27 ohm from edge to edge (14.5 mohm per
square in the kit's technology LEF), it drops ``I R / 8`` midway, which is
0.8 mV at the workload and 5.7 mV at the estimate. Fed from one edge only,
the drop is four times as large.

The chip may move this grid up or down, or make it finer, without changing
the block's figure much, because feeding at the crossings instead of along
the whole TopMetal1 straps added only 0.01 mV at the workload and 0.2 mV at
the estimate on the 1.0 grid, whose straps stood four times as far apart.
That term grows with the square of the pitch. The worst crossing carries
0.050 mA at the workload and 2.5 mA at the estimate,
well below the 50 mA that five TopVia2 cuts may carry (SG13G2 Process
Specification, section 2.15).

Spare cells
-----------

The layout carries spare cells for metal-only ECOs, so that a small logic fix
changes only the wiring and keeps the base layers. They are added by the
placement stage (``flow/spares.tcl``) and lie in groups among the registers
of each unit. :doc:`spares` lists every one of them with its master, kind,
unit, group and position in the final DEF, and marks those that an ECO has
used. It is written by ``make spare-table`` from
``build/flow/final/final.def``, and ``make check-spare-table`` fails when it
no longer matches the layout.

Each group holds the cells below. Every data input is tied low by a tie cell
of its own group, with at most eight inputs on a tie because of the
library's fanout limit, and every output is open.

.. list-table:: One group of spare cells
   :header-rows: 1

   * - Kind
     - Master
     - Count
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 2
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 2
   * - ``a21oi``
     - ``sg13g2_a21oi_1``
     - 1
   * - ``a22oi``
     - ``sg13g2_a22oi_1``
     - 1
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
   * - ``flop``
     - ``sg13g2_dfrbpq_1``
     - 1
   * - ``tie``
     - ``sg13g2_tielo``
     - 3

The spare cells and their tie cells make up 1% of the instances at the time
they are added. The groups are dealt out to the units by their register
counts, and a unit's registers are split into as many parts of equal count,
cutting across the longer side of the region each time. A group is placed at
the register nearest the middle of its part, and the spare flop's clock pin
is joined to that register's clock net. The flop is therefore a sink of the
clock tree, clocked and gated like its neighbours, with ``D`` and
``RESET_B`` tied low. The two reset synchronizers hold too few registers to
get a group. The layout of ``make gds`` holds 420 spare cells and 126 tie
cells in 42 groups, 546 of its 57,609 instances with fill left out, and
6,249 um2 or 0.24% of the core area.

The spares never join a scan chain, because they are added after the chains
are stitched and the flop is a plain ``sg13g2_dfrbpq_1``. They are marked
``dont_touch`` together with their tie nets, so timing repair never sizes
or removes them. The flops are marked only once the clock tree is built,
since the tree builder stops at a sink that it may not change. Their outputs
drive nothing, so the final netlist stays equal to the RTL, as sign-off's
``equiv`` and ``rtl`` checks and the equivalence run of CI on the placed
netlist, spares included, show.

The names tell the unit, the group and the kind
(``spare_<unit>_<group>_<kind>_<n>``). For example,
``spare_gi_corr_3_nand2_1`` is the second NAND gate of group 3 among the
registers of ``u_gi_corr``. The tie cells are
``spare_<unit>_<group>_tie_<n>``, and each drives the net
``spare_<unit>_<group>_low_<n>``. In the layout database the spares of a
unit are found by name, for example the NAND gates near ``u_gi_corr`` with
their positions in um:

.. code-block:: tcl

   set block [ord::get_db_block]
   set dbu [$block getDbUnitsPerMicron]
   foreach inst [$block getInsts] {
       if {![string match spare_gi_corr_*_nand2_* [$inst getName]]} continue
       set box [$inst getBBox]
       puts "[$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
   }

To use a spare, an ECO disconnects the inputs it needs from the tie net,
connects them and the output to the logic to be changed, and reroutes the
changed nets. ``dont_touch`` must be cleared on the cell and on the tie net
that it leaves. A spare flop that must run on another clock also needs its
``CLK`` moved to a leaf net of that clock.

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views/`` from the final
layout, and runs every stage before it that is out of date. Each file comes
from one part of the views target, and ``make check-views`` reads them back.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Part of ``make views``
   * - ``iqc_3_0.gds``
     - the layout, with fill cells
     - copy of ``final.gds`` from ``make gds``
   * - ``iqc_3_0.lef``
     - the abstract: pins on their layers, Metal1 to Metal5 blocked over
       the block, ``VDD`` and ``VSS`` as TopMetal1 pins
     - layout
   * - ``iqc_3_0.v``
     - the final netlist, with the scan chains
     - copy of ``final.v`` from ``make gds``
   * - ``iqc_3_0_slow.spef``, ``iqc_3_0_fast.spef``
     - parasitics at the maximum and minimum RC corners
     - layout
   * - ``iqc_3_0_slow.lib``, ``iqc_3_0_fast.lib``
     - timing models at 1.08 V, 125 C and 1.32 V, -40 C, each written with
       only its own corner loaded, the delay arcs scaled by the 5% derate
       (``flow/derate_model.py``)
     - slow, fast
   * - ``iqc_3_0_func.sdc``, ``iqc_3_0_shift.sdc``
     - the constraints of each mode, as the block is timed
     - func, shift
   * - ``loop_slack.rpt``
     - setup slack of the tap update loop at the slow corner, with its worst
       paths to the tap registers and no exception on the loop
     - loop slack report
   * - ``insertion_delay_slow.rpt``, ``insertion_delay_fast.rpt``
     - clock insertion delay of ``clk`` and ``pclk`` to every register and
       SRAM clock pin, at each corner
     - insertion delay reports

Short excerpts of the two reports of the released build are kept in the run
records *Tap update loop slack* and *Clock insertion delay* in ``runs/``.
