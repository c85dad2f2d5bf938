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

Commit ``64ea2c3`` put the update logic and its non-read registers (1,320
cells, 15,539 um2) in an inclusive region, a 176 um square at the middle of
the bounding box of the ``A_DIN`` pins (781.2, 782.5), ahead of the first
global placement. The placer kept every cell of the group inside. The write
path got worse, not better. At the clock tree stage's estimate it read -0.007
ns, against +0.409 ns in release 2.0. The read registers, pinned at the
corners, now drove the 850 um into the region without a buffer (Q of
``captured[156]`` at 2.898 ns against 2.358 ns in 2.0), because setup repair
stops at zero and did not see the path as critical at placement. Before the
ECO stage the write read -0.175 ns and the whole block -0.322 ns. The ECO
stage left the block at -0.037 ns. Commit ``a4dba38`` took the region out,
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

``so_late`` is the design of commit ``a4dba38``. ``so_late_d58`` is the same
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
   * - region trial (commit ``64ea2c3``), not signed off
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

The layout of ``so_late``, built again from commit ``a4dba38`` (the same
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

Not run, and weaknesses
-----------------------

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
