Guard bands for release 3.0
===========================

Release 2.1 ran the flow with the tools' own guard bands. The constraints
set no maximum transition, so the library's 2.5 ns applied, and the setup
repairs on estimated wires (at placement, after the clock tree and on the
global routes) stopped at zero slack. Only the ECO stage repaired to a margin,
0.25 ns on extracted wires at maximum RC. Before the ECO stage 2.1 stood at
-0.187 ns. Its worst path at sign-off (+0.085 ns, into
``u_cdc.response[10]``) ran through an ``sg13g2_nor4_1`` with a 1.11 ns edge
and met the register with 0.52 ns of setup. This record measures how much slack
each stage loses on the way to sign-off, derives transition limits and repair
margins from it, and tries them on the design of 2.1.

Runs
----

Every run is ``make gds FLOW_THREADS=4`` on the RTL of release 2.1. The
transition limits are in the SDC, which synthesis reads, so the runs that
have them start from a new netlist of 41,576 cells (2.1 had 40,929). Sign-off
is ``signoff run signoff/iqc.toml --only slack,electrical,placement,clocks -j
4 --out build/<run>``. Power is ``make power-breakdown FLOW_THREADS=4``, the
sign-off workload on the final netlist at the typical corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What differs from release 2.1
   * - ``base21``
     - ``019a885``
     - nothing but the endpoint tables. The final DEF is byte for byte that
       of 2.1, so 2.1's release sign-off is the sign-off of this run.
   * - ``so_limits0``
     - ``b087fd3``
     - transition limits
   * - ``so_guard1``
     - ``e3d7299``
     - transition limits, placement and global-route margins
   * - ``so_guard2``
     - ``f6a203d``
     - as ``so_guard1``, and the margin of the repair after detailed routing
   * - ``so_final``
     - ``f6a203d``
     - ``so_guard2`` again from a new synthesis, at the commit itself
   * - ``so_guard2_d58``
     - ``f6a203d``, ``place_density`` 0.58 (not committed)
     - as ``so_guard2``, placed at a density of 0.58 instead of 0.60, so
       that the cells land elsewhere

The three trials ran on the working tree before the comments in the SDC and
the settings had their final wording, with the same values and commands.
``so_final`` gave the same netlist, the same final layout (the GDS stage
found its inputs unchanged) and the same sign-off figures as ``so_guard2``.

Each stage now writes the setup slack of every endpoint (``flow/setup_ends.tcl``):

.. list-table::
   :header-rows: 1

   * - Table
     - Point of the flow
     - Parasitics
   * - ``place/place.ends.tsv``
     - after the placement repair
     - placement estimate, ideal clocks
   * - ``cts/cts.ends.tsv``
     - after the repair behind the clock tree
     - placement estimate
   * - ``route/route.ends_global_first.tsv``
     - global routes, before their repair
     - global-route estimate
   * - ``route/route.ends_global.tsv``
     - global routes, after their repair
     - global-route estimate, as the repair leaves it
   * - ``route/route.ends.tsv``
     - routed, after the repair on extracted wires
     - extraction at nominal RC
   * - ``eco/eco.ends_before.tsv``
     - start of the ECO stage
     - extraction at maximum RC
   * - ``eco/eco.ends.tsv``
     - end of the ECO stage
     - extraction at maximum RC

``flow/setup_loss.py`` takes these tables and sign-off's own slacks
(``timing/func/slow_1p08V_125C/sta.tsv``) and gives, endpoint by endpoint,
the loss from a stage to sign-off, which is the stage's slack less
sign-off's on the same endpoint. Positive means sign-off reads worse. It
fails on a missing file, on a file of another kind, on an empty table, and
when a stage times fewer than nine in ten of the endpoints compared. Each of
these was seen once (``setup_loss: FAIL cannot read ...``, ``... is not an
endpoint table``, ``... has no endpoints``, ``place: only 84 of 300 endpoints
found``). ``flow/transition_survey.tcl`` counts slow edges in openroad on
sign-off's layout and slow-corner SPEF, and ``flow/liberty_slew.py`` reads
setup and delay against input edge from Liberty.

A first version of ``route.ends_global.tsv`` took a new estimate after the
global-route repair. That changed the result of the repair after detailed
routing, which keeps the estimates of the nets it does not extract again,
and the layout read -0.255 ns before the ECO stage instead of -0.187 ns. The
table now
reads the slack as the repair leaves it. The difference is a fair measure of
how far one layout moves under a small change.

Loss on release 2.1
-------------------

.. list-table:: Setup WNS of ``base21`` at each point of the flow (slow
   corner, ns)
   :header-rows: 1

   * - Point
     - WNS
     - Worst endpoint
   * - placement
     - +0.021
     - ``u_gi_corr.ag_operand[23]``
   * - clock tree
     - +0.026
     - ``u_gi_corr.ag_operand[23]``
   * - global routes, before repair
     - +0.020
     - ``u_gi_corr.ag_operand[23]``
   * - global routes, after repair
     - +0.174
     - ``u_gi_corr.a_operand[11]``
   * - routed, nominal RC
     - +0.093
     - ``u_window.g_ram[3]`` ``A_DIN[14]``
   * - before ECO, maximum RC
     - -0.187
     - ``u_window.g_ram[0]`` ``A_DIN[36]``
   * - after ECO, maximum RC
     - +0.140
     - ``u_gi_corr.ag_operand[11]``
   * - sign-off (release build of 2.1)
     - +0.085
     - ``u_cdc.response[10]``

On sign-off's 300 worst endpoints (down to +0.351 ns), the loss from each
stage is:

.. list-table:: Loss to sign-off on sign-off's 300 worst endpoints,
   ``base21`` (ns)
   :header-rows: 1

   * - From
     - Median
     - 90%
     - 95%
     - Largest
   * - placement
     - 0.169
     - 0.293
     - 0.488
     - 1.325
   * - clock tree
     - -0.007
     - 0.047
     - 0.314
     - 0.715
   * - global routes, after repair
     - 0.022
     - 0.267
     - 0.505
     - 1.487
   * - routed, nominal RC
     - 0.020
     - 0.116
     - 0.143
     - 0.416
   * - before ECO, maximum RC
     - 0.010
     - 0.015
     - 0.016
     - 0.019
   * - after ECO, maximum RC
     - 0.012
     - 0.017
     - 0.031
     - 0.085

The median is small after the tree, but the tail is long, and it belongs to
the paths with slow edges. Split by the slowest edge on the sign-off path,
the loss from the global-route repair has a median of 0.012 ns and a 95th
percentile of 0.113 ns on the 229 endpoints whose path stays within 0.5 ns,
0.164 and 0.318 ns on the 22 with an edge between 0.5 and 0.75 ns, and 0.296
and 1.032 ns on the 41 with a slower edge. The worst of these are the
``u_cdc.response`` registers, which read +1.06 ns on the global routes,
+0.45 ns routed, +0.07 ns before the ECO and +0.085 ns at sign-off. Their
path ends in weak gates on long nets, from the sign-off report:

.. code-block:: text

   Fanout       Cap      Slew     Delay      Time   Description
        1   53.8654    0.7707    0.6768    3.3828 ^ _56414_/Y (sg13g2_a22oi_1)
        1   15.3341    0.3920    0.5748    3.9576 v _56416_/Y (sg13g2_nand4_1)
        1   40.5673    1.1076    1.0689    5.0264 ^ _56421_/Y (sg13g2_nor4_1)
        1   56.6286    0.6778    0.9397    5.9661 v _56433_/Y (sg13g2_nand2_1)
                       0.6780    0.0098    5.9759 v u_cdc.response[10]$_DFF_P_/D (sg13g2_sdfrbpq_1)

A weak driver's delay is mostly its load, so an error in the estimated wire
comes out almost whole in the delay, and the slow edge adds to the next
gate's delay and to the register's setup.

The same survey of 2.1's sign-off layout (``flow/transition_survey.tcl``):

.. list-table:: Edges at sign-off, release 2.1 (slow corner, functional mode)
   :header-rows: 1

   * - Edge over
     - Data pins
     - Data nets
   * - 0.5 ns
     - 4,962
     - 1,464
   * - 0.75 ns
     - 1,540
     - 490
   * - 1.0 ns
     - 575
     - 177

The slowest data edge was 1.575 ns (inputs of ``_53133_`` and ``_69938_``,
driven by an ``sg13g2_nand4_1``). Of the 300 worst setup paths, 71 had an edge
over 0.5 ns and 22 one over 1.0 ns. The 7,421 clock pins had edges of 0.216
ns at most, at the input of ``clkbuf_1_0_0_clk`` (an ``sg13g2_buf_16``
driven by an ``sg13g2_buf_8``).

Transition limits
-----------------

``flow/liberty_slew.py`` on ``sg13g2_stdcell_slow_1p08V_125C.lib``, with a
load of 20 fF for the delays and a clock edge of 0.1 ns for setup:

.. list-table:: Setup and delay against the input edge, slow corner (ns)
   :header-rows: 1

   * - Input edge
     - 0.1
     - 0.3
     - 0.5
     - 0.75
     - 1.0
     - 1.11
   * - ``sg13g2_sdfrbpq_1`` setup of ``D``, rising
     - 0.330
     - 0.399
     - 0.467
     - 0.511
     - 0.552
     - 0.570
   * - ``sg13g2_nand2_1`` falling delay from ``A``
     - 0.217
     - 0.307
     - 0.374
     - 0.445
     - 0.503
     - 0.529
   * - ``sg13g2_nor4_1`` rising output edge
     - 0.600
     - 0.603
     - 0.613
     - 0.630
     - 0.653
     - 0.663

From a 0.1 ns edge to 0.5 ns the scan flop's setup grows by 0.14 ns and a
gate's delay by 0.16 ns, and to 1.11 ns by another 0.10 and 0.16 ns. The
setup tables are characterized at 0.019, 0.516, 1.263 and 2.507 ns, so below
0.5 ns a check stays inside the first interval. The SRAMs' Liberty already
limits their clock, address, data and enable inputs to 0.595 ns. The measured
loss settles it. Paths with every edge under 0.5 ns lost a median of 0.012 ns
from the global-route repair to sign-off, the others 0.16 to 0.30 ns. The
data limit is therefore 0.5 ns
(``set_max_transition 0.5 [current_design]``). An ``sg13g2_nor4_1`` gives an
edge of 0.6 ns into 20 fF whatever its input, so at this limit it drives only
short nets and repair sizes or buffers the rest.

For the clock, a register's clock-to-output (``sg13g2_sdfrbpq_1``, 10 fF)
is 0.365 ns at a 0.1 ns clock edge, 0.423 ns at 0.25 ns and 0.491 ns at 0.5
ns. The trees of 2.1 stay within 0.216 ns. The clock limit is 0.25 ns
(``set_max_transition -clock_path 0.25`` on ``clk`` and ``pclk``), which
holds 2.1's trees and keeps a register's clock-to-output within 0.06 ns of
its value at a sharp edge.

With the limits alone (``so_limits0``), sign-off setup was +0.170 ns and
every data edge stayed under 0.5 ns. On sign-off's 300 worst endpoints the
95th percentile of the loss from the global-route repair fell from 0.505 to
0.245 ns.

Repair margins
--------------

The margins cover the loss from the stage where a repair runs to the point
where the next repair or check reads the path. The table gives it on each
stage's own 300 worst endpoints, which are the ones its repair left closest
to its aim, in four layouts of the same design.

.. list-table:: Loss to the next reading on each stage's 300 worst endpoints,
   90% / 95% / largest (ns)
   :header-rows: 1

   * - From, to
     - ``base21``
     - ``so_limits0``
     - ``so_guard1``
     - ``so_guard2_d58``
   * - clock tree, to global routes before repair
     - 0.068 / 0.074 / 0.081
     - 0.071 / 0.075 / 0.093
     - 0.057 / 0.061 / 0.072
     - 0.095 / 0.099 / 0.109
   * - global routes after repair, to before ECO (maximum RC)
     - 0.125 / 0.341 / 0.537
     - 0.153 / 0.283 / 0.523
     - 0.110 / 0.161 / 0.472
     - 0.144 / 0.213 / 0.345
   * - routed (nominal RC), to before ECO (maximum RC)
     - 0.270 / 0.291 / 0.404
     - 0.185 / 0.237 / 0.281
     - 0.155 / 0.212 / 0.254
     - 0.225 / 0.252 / 0.311
   * - after ECO, to sign-off
     - 0.017 / 0.023 / 0.085
     - 0.015 / 0.018 / 0.021
     - 0.026 / 0.026 / 0.032
     - 0.018 / 0.019 / 0.021

``place_setup_margin`` is 0.10 ns, above the 95th percentile of the loss from
the tree stage to the global routes in all four layouts (0.061 to 0.099 ns).
The largest single loss was 0.109 ns. The margin is used by the repair at
placement and by the one behind the tree, which both run on placement
estimates.

``global_setup_margin`` is 0.15 ns, which covers nine in ten of the
global-route stage's worst endpoints up to the maximum-RC reading that opens
the ECO stage (0.110 to 0.153 ns). Of the 30 largest losses in each layout,
29, 24, 12 and 21 are on the SRAM write data (``A_DIN``), whose paths run
from corner to corner of the die (run record *Write path and late clock of
release 2.1*). A margin on every path would not buy them back cheaply.

With these two margins the design still started the ECO stage at -0.149 ns
(``so_guard1``), because the last repair before it, on the routed layout,
extracts at nominal RC and stopped at zero. ``routed_setup_margin`` is 0.25
ns, above the 95th percentile of the loss from nominal to maximum RC on the
routed layout once the transition limits are in (0.212 to 0.252 ns). The
layout hooks in ``tools/`` pass it to that repair.

The ECO margin stays at 0.25 ns. After the ECO the worst endpoints lose at
most 0.085 ns to sign-off, and 0.032 ns with the limits. The ECO stage ends at
+0.167 ns in ``so_guard1`` and ``so_guard2``, short of its aim, because its
worst path is an SRAM read into ``u_window.captured[56]``. The SRAM's clock to
``A_DOUT`` takes 5.56 ns there, and no repair of the logic changes it.

Hold repair is unchanged. Sign-off hold stays at about +0.1 ns in every run.

Results
-------

.. list-table:: Release 2.1 and the trials on the same RTL (slow corner for
   setup, ns)
   :header-rows: 1

   * - Figure
     - 2.1 (``base21``)
     - ``so_limits0``
     - ``so_guard1``
     - ``so_guard2``, ``so_final``
     - ``so_guard2_d58``
   * - Cells after synthesis
     - 40,929
     - 41,576
     - 41,576
     - 41,576
     - 41,576
   * - Setup at placement
     - +0.021
     - +0.165
     - +0.234
     - +0.234
     - +0.199
   * - Setup behind the tree
     - +0.026
     - +0.120
     - +0.122
     - +0.122
     - +0.058
   * - Setup on global routes, after repair
     - +0.174
     - +0.155
     - +0.160
     - +0.160
     - +0.064
   * - Setup routed, nominal RC
     - +0.093
     - +0.069
     - +0.088
     - +0.178
     - +0.114
   * - Setup before ECO, maximum RC
     - -0.187
     - -0.112
     - -0.149
     - +0.069
     - +0.007
   * - Setup after ECO, maximum RC
     - +0.140
     - +0.147
     - +0.167
     - +0.167
     - +0.100
   * - Sign-off setup, functional mode
     - +0.085
     - +0.170
     - +0.162
     - +0.162
     - +0.084
   * - Sign-off hold, functional mode (fast corner)
     - +0.107
     - +0.126
     - +0.124
     - +0.124
     - +0.123
   * - Sign-off hold, worst of both modes
     - +0.092
     - +0.103
     - +0.097
     - +0.097
     - +0.102
   * - Placed cells at sign-off
     - 50,297
     - 54,062
     - 54,495
     - 54,499
     - 54,402
   * - Cell area at sign-off (um2)
     - 814,566
     - 847,405 (+4.0%)
     - 852,255 (+4.6%)
     - 852,367 (+4.6%)
     - 845,285 (+3.8%)
   * - Slowest data edge at sign-off
     - 1.575
     - under 0.5 (electrical check)
     - under 0.5 (electrical check)
     - 0.427
     - under 0.5 (electrical check)
   * - Slowest clock edge at sign-off
     - 0.216
     - under 0.25 (electrical check)
     - under 0.25 (electrical check)
     - 0.238
     - under 0.25 (electrical check)
   * - Workload power (mW)
     - 47.248 (release build)
     - not run
     - not run
     - 46.828
     - not run
   * - Layout stages, placement to ECO (s)
     - 99
     - 112
     - 102
     - 94
     - 124

Synthesis took 280 to 292 s against 233 s for 2.1, and the whole flow
to GDS about 7 minutes. Sign-off of ``so_final``:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 18 s
   PASS  electrical   19 of 19 items passed, 117 s
   PASS  slack        42 of 42 items passed, 117 s
   PASS  clocks       16 of 16 items passed, 227 s
   figures: die_area_um2=2.445e+06 core_area_um2=2.3785e+06 cell_area_um2=8.5237e+05 period_ns=6.667 setup_slack_ns=0.16153 hold_slack_ns=0.097443

Most of the added area comes from the data limit, and most of that from the
timing-driven global placement, which now sizes and buffers for it. The area
it adds is 10.7% of the cells' area, against 6.0% in 2.1 (``place.log``). The
two repair margins cost 433 cells and 0.6% of cell area, and the routed
margin 4 cells. Workload power fell by 0.42 mW. The clock tree's share fell
from 7.222 to 5.669 mW and that of the other buffers and inverters rose from
5.394 to 7.797 mW. We did not look further into the clock tree's share.

On this floorplan the two repair margins move sign-off by less than one
layout moves under a small change (0.07 ns before the ECO). What they do
show is a narrower loss: from the global-route repair to sign-off, on that
stage's 300 worst endpoints, the 95th percentile is 0.137 ns in
``so_limits0`` and 0.063 ns in ``so_guard1``. The routed margin is what
brings the ECO stage's start above zero.

The second layout of the final settings, ``so_guard2_d58``, also starts the
ECO stage above zero (+0.007 ns), but sign-off reads +0.084 ns, below the
target of +0.15 ns. Its worst paths are SRAM reads from
``u_window.g_ram[1]`` into ``u_window.captured[50]``, ``[71]`` and ``[85]``
(+0.084, +0.090 and +0.094 ns at sign-off). They read +0.058 ns behind the
tree already, below the placement margin, and no later repair improved them,
since their slack is set by the SRAM's clock to ``A_DOUT`` and by the clocks
of the SRAM and of its capture registers. The guard bands do not reach this
path. In the two layouts of the final settings it lies between +0.084 and
+0.162 ns at sign-off, so the target of +0.15 ns rests on the clock schedule
around the correlation SRAMs, not on the margins.

The layout of ``so_final`` passes ``make check-floorplan`` (``check_floorplan:
all passed``), ``make check-place`` (0 failures in both modes) and ``make
check-scan-shift`` (``scan_shift: all 8 chains shift``). The equivalence
checker proves its netlist equal to the RTL in 46 s (``tools/equivalence.mk``),
and sign-off's early run on ``place/place.def`` passes its constrained,
exceptions and sdc checks, so the new limits in the SDC meet sign-off's rules
for constraints. ``make
check-spare-table`` failed against the table of 2.1 (390 spare cells in 39
groups against 350 in 35, since the spares follow the cell count), and
``doc/spares.rst`` was generated again from this layout.

What was not checked
--------------------

- Sign-off ran only its slack, electrical, placement and clocks checks. DRC,
  LVS, antennas, routing, its equivalence of the final netlist, gate-level
  simulation, IR drop and its own power check were not run on any trial. The
  power figure is the project's breakdown, whose workload run on the final
  netlist passed its bench.
- Sign-off's record check was not run on these trials, whose layouts are
  of 2.1's design. Release 3.0's recorded run is in the run record *Release
  3.0*.
- The final settings were built at two densities, the others once. The
  spread between layouts was not measured beyond these and the one
  perturbed run above.
- The margins were measured on 2.1's square floorplan with the SRAMs in the
  corners, and held on the five layouts of release 3.0 (run record *Layouts
  of release 3.0*). The losses depend on wire lengths, so they must be measured
  again on the layouts of release 3.0 with ``flow/setup_loss.py`` and the
  stage tables, and the margins set from those.
- The hand-off views and their checks were not rebuilt.
