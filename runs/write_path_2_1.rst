Write path and late clock of release 2.1
========================================

The window writes one word into all four correlation SRAMs
(``u_window.g_ram[*].u_ram``, ``A_DIN``), computed as ``word + rnd(v - word,
k)`` from the read register of the branch in turn (``u_window.captured``) and
from ``w2_v``, ``w2_first``, ``w2_branch`` and the leak setting. In release
2.0 this path moved by up to 0.4 ns between layouts of one clock schedule, and
the ECO stage repairs setup to 0.25 ns to cover that. This record looks at
where its wire goes, tries a placement region for it, and restricts the late
clock to the registers that need it.

Runs
----

Every run uses the netlist of release 2.0 (``build/flow/synth/iqc.v``, not
rebuilt) and ``make gds FLOW_THREADS=4``. Write-path slack comes from
``flow/write_path_report.tcl`` in openroad at the slow corner in functional
mode: before the ECO stage on ``route/route.def`` with
``eco/route_slow.spef``, after it on ``eco/eco.def`` with
``eco/eco_slow.spef``. Both SPEF files are the ECO stage's extraction at
maximum RC, so the "before" figure is the ECO stage's own starting point
(``setup_wns_before_ns`` in ``eco.summary.txt`` whenever the write path is
the worst path). Sign-off is ``signoff run signoff/iqc.toml --only
slack,electrical,clocks -j 4`` into the folder named.

Where the wire goes
-------------------

The fan-in of the 192 ``A_DIN`` pins holds 1,516 cells (27,731 um2), of which
246 are registers: the 192 read registers, the 48 ``w2_v``, ``w2_first``, two
``w2_branch`` and three of the 36 ``leak_delay`` registers. The read registers
sit in rows in front of their own SRAM (``flow/macro_registers.tcl``), and
the SRAMs sit in the four corners with their pins on the edge that faces the
core (north row at y = 1435 um, south row at y = 130 um, x from 10 to 607 um
in the west and from 956 to 1552 um in the east). Every bit of the write word
therefore starts at one corner and ends at all four. Timing sees the path
from a read register in one corner to the SRAM in the opposite corner, even
though the word is only written into the SRAM it was read from. That path is
at least 1542 + 1264 = 2806 um of wire, wherever the update logic is placed
inside the SRAMs' bounding box.

In release 2.0 (the layout of commit ``c4c64c2``) the update logic sits at x =
975 to 1165 um, y = 680 to 810 um, about 300 um east of the middle of the die
(781, 782). The worst write before the ECO stage, +0.114 ns into
``g_ram[2]``, runs as follows:

.. list-table:: Worst write path of release 2.0 before the ECO stage, into
   ``u_window.g_ram[2]`` ``A_DIN[27]``
   :header-rows: 1

   * - Stretch
     - From, to (um)
     - Delay (ns)
   * - ``captured[28]`` (branch 0, north-west) to the first gate of the
       update, through two ``sg13g2_inv_2`` (net of 716 um)
     - (400, 1408) to (1065, 761)
     - 0.81
   * - Update logic, 25 gates
     - (1065, 761) to (1104, 781)
     - 3.97
   * - ``sg13g2_buf_1`` driving a net of 879 um (two loads)
     - (1319, 781) to (1321, 418)
     - 0.96
   * - ``sg13g2_inv_16``, two ``sg13g2_inv_2`` (nets of 767, 214 and 291
       um) to the south-west SRAM
     - (1321, 418) to (608, 191)
     - 0.75

The longest routed nets on the four worst paths are 907, 879, 864, 767 and
740 um. The ``sg13g2_buf_1`` came from setup repair at the clock tree stage,
which sized it on placement estimates.

At the clock tree stage's placement estimate the same layout reads +0.409 ns
on the write (``cts/cts.def``), so routing takes 0.30 ns. Part of that loss
is hold repair: the write cone holds no hold cell after the clock tree stage,
132 after routing (126 ``sg13g2_buf_1``, 5 delay cells, 1 ``sg13g2_buf_2``)
and 167 after the ECO stage. Hold into ``A_DIN`` from ``w2_v``, through the
``keep_value ? value : sum`` multiplexer, reads -0.009 ns at the fast corner
on the estimate of ``cts/cts.def``, although the stage repaired hold to its
0.1 ns margin in a session that has both corners loaded. After routing the
router stage's repair pads those ends, and some of its cells land on the
stretch that every bit shares, close to the SRAM pins. On the worst path into
``g_ram[0]`` that is one ``sg13g2_dlygate4sd3_1`` of 0.76 ns.

Trial: a region for the update logic
------------------------------------

Commit ``9cd40fe`` put the update logic and its non-read registers (1,320
cells, 15,539 um2) in an inclusive region, a 176 um square at the middle of
the bounding box of the ``A_DIN`` pins (781.2, 782.5), ahead of the first
global placement. The placer kept every cell of the group inside. The write
path got worse, not better. At the clock tree stage's estimate it read -0.007
ns, against +0.409 ns in release 2.0. The read registers, pinned at the
corners, now drove the 850 um into the region without a buffer (Q of
``captured[156]`` at 2.898 ns against 2.358 ns in 2.0), because setup repair
stops at zero and did not see the path as critical at placement. Before the
ECO stage the write read -0.175 ns and the whole block -0.322 ns. The ECO
stage left the block at -0.037 ns. Commit ``afc0383`` took the region out,
and it was not run to sign-off.

Late clock
----------

Release 2.0 delays every register matching ``late_registers`` by 0.40 ns:
``w2_v``, ``w2_first`` and the whole leak delay line, 85 registers. Only
those that reach the write data need it. ``flow/write_path.tcl`` now takes
the registers of those patterns that lie in the fan-in of the ``A_DIN`` pins,
which is 52 registers: the 48 ``w2_v``, ``w2_first`` and the last stage of
``leak_delay`` (three bits). The query is structural, so the stage of the
delay line is found without its index. ``w2_v`` and ``w2_first`` stay late
because their short path through the multiplexer already misses hold at
``A_DIN`` by 0.009 ns on the estimate with the late clock (see above), and
each 0.40 ns at the slow corner gives about 0.15 ns at the fast one
(``cts.sram_clock.txt``).

Scan chains are stitched before the clock tree, so ``flow/place.tcl`` runs
the same query and ``flow/scan_stitch.tcl`` keeps those registers off the
chain ends, as it does the synchronizer first stages. Chain 4 ended on
``u_window.leak_delay[1]`` in 2.0, which is no longer late. It now ends on
``u_window.leak_delay[1]`` (``so_late``) and on ``u_wlc.p3_mu_shift[2]``
(``so_late_d58``).

Results
-------

``so_late`` is the design of commit ``afc0383``. ``so_late_d58`` is the same
commit with ``place_density`` set to 0.58 in ``flow/settings.tcl`` (not
committed). A lower density spreads the cells, so the update logic, the
buffers of its long nets and the hold cells land elsewhere. That is the kind
of change that moved the write path in 2.0, while the netlist, the clock
schedule and every script stay the same. The release 2.0 row is the layout
of commit ``c4c64c2``, timed with the same script. Its sign-off
and port skew figures come from the release run of 2.0 (run record
*Release 2.0*).

.. list-table::
   :header-rows: 1

   * - Run
     - What differed
     - Write path before ECO (ns)
     - Write path after ECO (ns)
     - Sign-off setup, hold (ns)
     - Delay buffers
     - Port skew ``clk``, func / shift (ns)
   * - release 2.0
     - none
     - +0.114
     - +0.337
     - +0.265, +0.106 (release run)
     - 77
     - 0.31 / 0.41 (release run)
   * - region trial (commit ``9cd40fe``), not signed off
     - region for the update logic, late clock on 52 registers
     - -0.175
     - +0.028
     - not run
     - 36
     - not run
   * - ``so_late``
     - late clock on 52 registers
     - +0.065
     - +0.229
     - +0.209, +0.111
     - 48
     - 0.061 / 0.412
   * - ``so_late_d58``
     - as ``so_late``, ``place_density`` 0.58
     - +0.100
     - +0.369
     - +0.229, +0.108
     - 53
     - 0.073 / 0.378

The layout of ``so_late``, built again from commit ``afc0383`` (the same
``eco.summary.txt``), passes ``make check-floorplan`` (``check_floorplan: all
passed``), ``make check-place`` (0 failures in both modes) and ``make
check-scan-shift`` (``scan_shift: all 8 chains shift``).

Across the three layouts that reached sign-off or the release, the write path
before the ECO stage lies between +0.065 and +0.114 ns, a spread of 0.049 ns.
After the ECO stage it lies between +0.229 and +0.369 ns.

In ``so_late_d58`` sign-off reads setup +0.229 ns (``sym_data[49]`` into
``u_gi_corr.ag_operand[23]``) and hold +0.108 ns, with a port skew of 0.073
ns in functional mode and 0.378 ns in shift mode (``u_window.w2_v[11]``).

From ``so_late``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 103 s
   PASS  slack        42 of 42 items passed, 103 s
   PASS  clocks       16 of 16 items passed, 191 s
   figures: period_ns=6.667 setup_slack_ns=0.20869 hold_slack_ns=0.11124
   port_skew/func/slow_1p08V_125C/clk: 0.06052 ns (at most 0.5)
   port_skew/shift/slow_1p08V_125C/clk: 0.41234 ns (at most 1.2), u_window.w2_v[7]$_DFF_PP0_/CLK at 1.947, mean 1.535

The worst setup path at sign-off in ``so_late`` is a read,
``u_window.g_ram[2]`` ``A_DOUT[2]`` into ``u_window.captured[98]``. The
functional port skew falls to 0.061 ns because no chain ends on a late
register. In shift mode every scan register counts as a port register, so
the late ``w2_v`` still sets the skew at 0.41 ns, within the 1.2 ns limit.

Hold padding of the write logic
-------------------------------

The hold cells in the write logic were measured on ``so_late`` and two more
layouts of commit ``afc0383`` at ``place_density`` 0.58 and 0.62. The 0.62
layout packs the update logic tighter, the opposite way from 0.58. Hold is
timed at the fast corner alone in functional mode, on the clock tree stage's
database with its placement estimate and with a global route of the same
database (the estimate that the routing stage repairs on), and on the routed
and ECO databases with the ECO stage's min-RC extraction. A hold cell counts
as on the shared stretch when it reaches all four SRAMs and lies on a path
from ``u_window.captured``, so it also delays the write's setup. A branch
cell reaches one SRAM, and a start cell lies on no path from
``captured`` (between ``w2_v`` and the last multiplexer).

On ``so_late`` the hold paths into ``A_DIN`` that need repair all start at
``w2_v`` (44 below the 0.1 ns margin) and one at ``w2_first``. The clock
tree stage leaves them at +0.121 ns (``w2_v[6]`` into ``g_ram[1]``), with
one corner loaded or both alike, so the -0.009 ns read earlier in openroad
came from that tool's own estimate and not from the corners. The global
route takes the same path to +0.004 ns:

.. list-table:: ``w2_v[2]`` into ``g_ram[3]`` ``A_DIN[2]``, fast corner,
   ``so_late`` clock tree stage database
   :header-rows: 1

   * - Estimate
     - Launch clock (ns)
     - Data (ns)
     - SRAM clock (ns)
     - Hold slack (ns)
   * - placement
     - 0.778
     - 0.512
     - 0.669
     - +0.160
   * - global route
     - 0.802
     - 0.464
     - 0.768
     - +0.004

The SRAM clock pins move from 0.666 to 0.672 ns to 0.690 to 0.768 ns, and
the data gets faster on its long nets. The routing stage then pads these
ends where one cell serves many of them: 119 hold cells in the write logic
after routing, 15 on the shared stretch (mostly ``sg13g2_buf_1`` near the
multiplexer outputs), 83 on branches and 10 at the start. On the extracted
layout the SRAM clock pins read only 0.576 to 0.593 ns, so the global-route
estimate is pessimistic for this hold at the fast corner.

The sample's setup through the adder has room: from ``w2_v`` it reads +0.685
ns on the routed ``so_late`` and +0.948 ns at the clock tree stage. The late
clock therefore serves hold, not setup, and taking it away would cost about
0.15 ns of fast-corner hold at every ``A_DIN``. Commit ``169b64a`` gives
``w2_v`` and ``w2_first`` 0.75 ns instead of 0.40 ns (six buffers per leaf
chain), and keeps 0.40 ns on the last ``leak_delay`` stage, whose setup
into ``A_DIN`` reads +0.196 ns. The 0.35 ns more was sized to add about
0.13 ns at the fast corner, over the 0.117 ns that the global route took.

The layouts of commit ``afc0383`` are ``so_late``, ``old_d58`` and
``old_d62``, and those of commit ``169b64a`` at the same three densities are
``new_d60``, ``new_d58`` and ``new_d62``. The hold cells are counted on the
stage's own database, which gives 119 after routing on ``so_late`` where the
count from ``route.def`` above gave 132. The queries that count them were
run by hand and are not part of the flow.

.. list-table:: Write path and hold cells by layout. Write slack is at the
   slow corner (``flow/write_path_report.tcl``). Hold cells are those in the
   fan-in of ``A_DIN``, after the clock tree, routing and ECO stages, with
   the shared-stretch cells in parentheses. The hold column is ``w2_v`` into
   ``A_DIN`` at the fast corner on the clock tree stage's database.
   :header-rows: 1

   * - Layout
     - Late clock of ``w2_v``
     - ``place_density``
     - Write before / after ECO (ns)
     - Block setup before / after ECO (ns)
     - Hold cells, clock tree / route / ECO
     - ``w2_v`` hold, placement / global route (ns)
     - Late clock buffers
   * - ``so_late``
     - 0.40
     - 0.60
     - +0.065 / +0.229
     - +0.065 / +0.202
     - 1 / 119 (15) / 160 (17)
     - +0.121 / +0.004
     - 48
   * - ``old_d58``
     - 0.40
     - 0.58
     - +0.100 / +0.369
     - +0.099 / +0.213
     - 0 / 143 (12) / 180 (18)
     - +0.124 / +0.000
     - 53
   * - ``old_d62``
     - 0.40
     - 0.62
     - +0.137 / +0.226
     - +0.100 / +0.100
     - 4 (1) / 99 (10) / 148 (19)
     - +0.142 / +0.079
     - 50
   * - ``new_d60``
     - 0.75
     - 0.60
     - +0.254 / +0.255
     - +0.004 / +0.197
     - 0 / 16 (0) / 23 (0)
     - +0.265 / +0.105
     - 92
   * - ``new_d58``
     - 0.75
     - 0.58
     - +0.642 / +0.641
     - +0.233 / +0.233
     - 0 / 25 (1) / 34 (2)
     - +0.240 / +0.096
     - 101
   * - ``new_d62``
     - 0.75
     - 0.62
     - -0.141 / +0.183
     - -0.141 / +0.095
     - 3 (1) / 5 (1) / 13 (1)
     - +0.289 / +0.219
     - 99

The later clock did what it was meant to do. The write logic takes 5 to 25
hold cells at routing instead of 99 to 143, and at most one of them on the
shared stretch. It did not narrow the spread. Before the ECO stage the write
reads between -0.141 and +0.642 ns, where the three layouts at 0.40 ns lay
between +0.065 and +0.137 ns. The worst write of ``new_d62`` has no hold
cell at all. It loses its time in weak drivers of the long nets, for example
an ``sg13g2_inv_1`` that takes 0.53 ns to drive the wire from (962, 161) to
the south-west SRAM, and another that takes 0.76 ns at the north-west read
register. So the hold padding was one loss on this path, but the sizing of
the long nets on estimates moves it more. The worst path of ``new_d60``
before the ECO stage is not the write but ``captured[101]`` into
``u_window.cordic_y[17]`` (+0.004 ns), a read-side path that the ECO stage
mends with 28 resized cells.

The hold cells of the whole design hardly change: 962 after the ECO
stage in ``so_late`` against 977 in ``new_d60``. The cells left the write
logic for other paths, such as those into the later registers. The late
chains nearly double, from 48 to 92 buffers, and they switch every cycle,
which works against the power target of release 2.1.

``new_d60`` was built again from commit ``169b64a`` (the same
``eco.summary.txt``) and signed off into ``so_hold75``. It passes, and the
shift-mode port skew grows with the later ``w2_v`` from 0.412 to 0.751 ns:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 106 s
   PASS  slack        42 of 42 items passed, 106 s
   PASS  clocks       16 of 16 items passed, 198 s
   figures: period_ns=6.667 setup_slack_ns=0.19694 hold_slack_ns=0.11113
   port_skew/func/slow_1p08V_125C/clk: 0.064595 ns (at most 0.5)
   port_skew/shift/slow_1p08V_125C/clk: 0.75074 ns (at most 1.2), u_window.w2_v[6]$_DFF_PP0_/CLK at 2.272, mean 1.521

Commit ``fe31475`` takes ``169b64a`` back. Its layout, built again, gives
the ``eco.summary.txt`` of ``so_late`` (setup +0.065 ns before the ECO stage
and +0.202 ns after) and passes ``make check-floorplan`` (``check_floorplan:
all passed``), ``make check-place`` (0 failures) and ``make
check-scan-shift`` (``scan_shift: all 8 chains shift``). It was not signed
off again. ``eco_setup_margin`` stays
at 0.25 ns, since the write still moves by up to 0.78 ns before the ECO
stage with the later clock and by 0.07 ns without it, on too few layouts to
trust either.

Layouts of the power changes
----------------------------

The layouts of release 2.1's RTL changes use the late clock above and no
region. The write-path slack comes from ``flow/write_path_report.tcl`` in
openroad on each layout's ``route/route.def`` and ``eco/eco.def`` with the
ECO stage's slow SPEF, and the sign-off figures from ``--only
slack,electrical,clocks`` (and ``power``) into the folder named.

.. list-table::
   :header-rows: 1

   * - Layout
     - RTL and flow
     - Write path before, after the ECO stage (ns)
     - Block setup before, after the ECO stage (ns)
     - Sign-off setup, hold (ns)
   * - ``so_int1``
     - ``afc0383``: wait storage, first round of gates
     - +0.039, +0.212
     - +0.038, +0.173
     - +0.167, +0.086
   * - ``wlen`` (not committed)
     - the RTL of ``5c733f2``, with ``repair_design -max_wire_length 350``
       at placement
     - -0.098, +0.242
     - -0.098, +0.217
     - not run
   * - ``so_int3``
     - ``53395da``: every gate of the release
     - -0.185, +0.177
     - -0.187, +0.140
     - +0.085, +0.092

Across the job's layouts the write before the ECO stage lies between -0.185
and +0.137 ns, a spread of 0.32 ns, so the aim of about 0.1 ns is not met.
Buffering every net above 350 um at placement (``wlen``) took the write
0.14 ns lower before the ECO stage, not higher, and was dropped. The ECO
stage brings the write to +0.177 ns or more on every layout, and the
release's worst setup after it lies elsewhere (the symbol memory inputs).

Not run, and weaknesses
-----------------------

- The global-route estimate that the routing stage repairs hold on puts the
  correlation SRAMs' clock pins 0.1 to 0.2 ns later at the fast corner than
  the extracted layout does, so part of that stage's hold padding is not
  needed. Repairing hold there on the extracted wires alone was not tried.
- The sizing of the write's long nets on estimates (``sg13g2_inv_1`` on
  500 um nets) moved the write by 0.78 ns between the layouts of commit
  ``169b64a``. No change was made for it.
- ``old_d58`` and ``old_d62`` and the ``new_*`` layouts were not signed off,
  except ``new_d60`` (``so_hold75``).

- The spread of 0.049 ns comes from three layouts, two of which share their
  placement density. The 0.4 ns of release 2.0 were grade figures after the
  ECO stage on the views' parasitics, from layouts with different clock
  schedules in between, so the two spreads are not measured alike. Three
  layouts cannot show that the write path will stay within 0.1 ns.
- The cause found here stays in place: the write word is shared by SRAMs in
  four corners, so each bit crosses the die twice, and its long nets and
  their hold cells are still sized on estimates. The region trial did not
  cure it, and ``eco_setup_margin`` stays at 0.25 ns.
- Only slack, electrical and clocks were run, and only on ``so_late`` and
  ``so_late_d58``. Equivalence, the hand-off views and the rest of sign-off
  were not run on these layouts.
- No check of the project fails when a chain ends on a late register. The
  rule stands in ``flow/scan_stitch.tcl``, which reported 52 late registers
  kept off the chain ends in every run above.
