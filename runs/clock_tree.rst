Clock tree routing rule
=======================

The upper levels of both clock trees (every clock net that reaches no register
or SRAM clock pin) now route on Metal3 to Metal5 under a rule of twice the
minimum spacing there. Before, the flow left the clock layers at Metal2 to
Metal5 and the tree builder put a rule of its own on the pin nets and the
first levels only (11 nets of ``clk`` and 10 of ``pclk``, 21 of the 373 upper
nets), which no script asked for. The question was whether a wider spacing
keeps the 2.7 ns insertion delay safe from coupling, and what it costs in
routing.

All runs started from one placement: the RTL of commit ``c089b81`` and the
flow of commit ``1a75831``, in ``build/clock`` on 4 threads. The baseline is
the committed flow (its layout equals ``build/flow/final/final.def``). Each
variant reran the clock tree and routing stages with the layer range, the
builder's rule and the routing rule changed, and nothing else.

Global route
------------

The variants were judged at the first global route before any repair.
``global_route -verbose`` gave the usage and the overflow against the
adjusted capacity (the routing adjustments of ``flow/settings.tcl``), and the
slacks are the estimates on those routes in the ``impl`` mode.

.. list-table::
   :header-rows: 1

   * - Variant
     - Overflow
     - Metal3, Metal4, Metal5 usage
     - Setup, hold estimate
   * - As committed (Metal2 to Metal5, builder's rule)
     - 1 (Metal4)
     - 22.2%, 33.1%, 26.1%
     - +0.607, -0.003 ns
   * - Builder's rule off
     - 0
     - 22.1%, 32.9%, 26.0%
     - +0.597, -0.028 ns
   * - Metal3 to Metal5, builder's rule
     - 2 (Metal2, Metal4)
     - 22.9%, 33.2%, 25.7%
     - +0.813, +0.002 ns
   * - Metal3 to Metal5, double spacing on all upper nets
     - 0
     - 23.8%, 34.4%, 26.9%
     - +0.792, -0.006 ns
   * - The same with double width
     - 0
     - 23.8%, 34.4%, 26.9%
     - +0.783, +0.002 ns

The rule costs about 4% more demand on Metal3 to Metal5 and leaves no
overflow. The committed flow's one edge over the adjusted capacity still had
free tracks, and its tightest area was 105% of what detailed routing can
fill, against 108% with the rule, both on 0.2% of the die. Double width uses
no more tracks than double spacing, because a 0.4 um wire on the track still
clears the next free track. The small hold misses are repaired in the routing
stage, as in every run.

Routed
------

The figures below use the routing stage's own extraction (``route.spef``) at
the slow corner. "Coupling off" reads the same SPEF with every coupling
capacitance grounded at zero, "doubled" with every coupling capacitance
doubled, which stands for all neighbours switching against the clock.

.. list-table::
   :header-rows: 1

   * - Variant
     - ``clk`` buffers, levels
     - ``clk`` insertion delay: coupling off, as extracted, doubled
     - Coupling on the upper ``clk`` nets
     - Routed setup, hold
   * - As committed
     - 1,511, 9
     - 1.352, 1.473, 1.657 ns
     - 3.39 pF, 34%
     - +0.693, +0.133 ns
   * - Builder's rule off
     - 1,511, 9
     - 1.358, 1.480 ns, not run
     - 3.41 pF, 34%
     - +0.735, +0.049 ns
   * - Metal3 to Metal5, builder's rule
     - 1,328, 8
     - 1.280, 1.435, 1.606 ns
     - 3.36 pF, 36%
     - +0.980, +0.130 ns
   * - Metal3 to Metal5, double spacing
     - 1,328, 8
     - 1.298, 1.423, 1.567 ns
     - 2.59 pF, 29%
     - +0.975, +0.132 ns
   * - The same with double width
     - 1,328, 8
     - 1.305, 1.469 ns, not run
     - 3.17 pF, 30%
     - +0.973, +0.131 ns

Two effects show. The layer range alone changes the tree, because the
builder prices the upper levels at Metal3 to Metal5's resistance: 183 fewer
buffers, one level less and about 40 ps less insertion delay, and the routed
setup slack rises by 0.29 ns. The builder's own rule on four levels does
almost nothing. The spacing rule on all 301 upper nets cuts their coupling
capacitance by 23% and the insertion delay with doubled coupling by a
further 40 ps. Double width adds 1.0 pF of ground capacitance and 46 ps of
insertion delay, and was dropped.

Decision
--------

Take the layer range and the spacing rule, and no double width.
``flow/settings.tcl`` names the layers and the spacing (``clock_trunk_layers``,
``clock_trunk_spacing``), ``flow/cts.tcl`` sets the clock layers before the
tree is built, turns the builder's rule off and gives the rule
``clock_trunk`` to every clock net that reaches no register or SRAM clock
pin, and ``flow/route.tcl`` routes with the same clock layers and writes
``route.clock.rpt`` (``flow/clock_report.tcl``: cells and nets by level,
clock gates, SRAM clock pins, wire by layer, insertion delay per corner). The
routed layout of the make run is the same, byte for byte, as the variant
above. The insertion delay was never at risk: even the
old tree with doubled coupling stays 0.9 ns under the limit. The rule is
taken because it removes most of the coupling on the long nets at no cost in
overflow or slack, and it replaces a rule that the tool added without being
asked.

Before and after
----------------

Before is the committed flow's layout, after is ``make gds views
FLOW_BUILD=build/clock/flow``. Insertion delay comes from
``checks/insertion_delay.tcl`` with the views' SPEF of each corner (max RC
slow, min RC fast), the coupling share from the views' slow SPEF, and the
slacks from ``signoff run --only slack,electrical,clocks`` with a copy of
``signoff/iqc.toml`` whose files point at each layout (``build/clock/so_0``
and ``build/clock/so_1``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``clk`` insertion delay, slow and fast (earliest to latest)
     - 1.420 to 1.578, 0.602 to 0.671 ns
     - 1.345 to 1.515, 0.571 to 0.649 ns
   * - ``pclk`` insertion delay, slow and fast
     - 0.812 to 0.870, 0.315 to 0.362 ns
     - 0.811 to 0.870, 0.317 to 0.364 ns
   * - Spread, ``clk`` and ``pclk``, slow
     - 0.158, 0.058 ns
     - 0.170, 0.059 ns
   * - Largest insertion delay with doubled coupling, slow, ``clk`` and
       ``pclk``
     - 1.793, 0.924 ns
     - 1.682, 0.949 ns
   * - Coupling on the upper nets, ``clk`` and ``pclk``
     - 3.79 pF (34%), 0.26 pF (33%)
     - 2.89 pF (29%), 0.23 pF (33%)
   * - Setup slack, slow, func and shift (recovery included)
     - +0.410, +0.481 ns
     - +0.821, +0.311 ns
   * - Hold slack, fast, func and shift (removal included)
     - +0.124, +0.041 ns
     - +0.123, +0.033 ns
   * - Sign-off clock latency, skew, port skew (slow), slew (typical)
     - 1.41, 0.153, 0.082 ns, 55 ps
     - 1.35, 0.170, 0.087 ns, 64 ps
   * - ``clk`` buffers and clock gates, cells from pin to register
     - 1,511 and 40, 8 (9 behind a gate)
     - 1,328 and 40, 7 (8 behind a gate)
   * - ``clk`` upper wire, Metal2, Metal3, Metal4, Metal5
     - 3,266, 4,175, 35,131, 38,379 um
     - 1,073, 2,193, 35,151, 37,571 um
   * - ``clk`` wire to the clock pins, same layers
     - 27,396, 27,033, 17,937, 13,798 um
     - 27,557, 28,212, 18,151, 14,596 um
   * - ``pclk`` upper wire, same layers
     - 115, 247, 2,712, 2,582 um
     - 67, 199, 2,419, 2,439 um
   * - ``pclk`` wire to the clock pins, same layers
     - 3,219, 2,878, 835, 493 um
     - 3,276, 2,986, 788, 481 um
   * - Global route overflow, total wire
     - 1, 4,445,253 um
     - 0, 4,459,926 um
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 180 s
   PASS  slack        42 of 42 items passed, 180 s
   PASS  clocks       16 of 16 items passed, 335 s
   figures: period_ns=7.3 setup_slack_ns=0.31141 hold_slack_ns=0.032705
   recovery/shift/slow_1p08V_125C 0.31141 ns (at least 0), rst_n to u_nco.g_branch[0].bank_freq[14]$_DFF_PP0_/RESET_B
   insertion_delay: slow clk 5787 pins, min 1.345 mean 1.429 max 1.515 ns at u_logger.g_branch[0].bank[17]$_DFFE_PP0P_/CLK
   insertion_delay: fast clk 5787 pins, min 0.571 mean 0.613 max 0.649 ns at u_cdc.response[2]$_DFF_P_/CLK

The wire of the upper nets left Metal2 and Metal3 for Metal4 and Metal5, and
the SRAM clock pins stay at the depth of the ungated registers. The setup
slack of the functional mode doubled. The worst setup-side slack of the
shift mode fell by 0.17 ns. It is the 7.30 ns bound from ``rst_n`` through
the reset bypass to a register's reset pin, and the repair after the new tree
buffered that net differently: the path now ends in seven ``sg13g2_buf_1``
in a row. Hold moved by at most 8 ps.

Not checked, and weaknesses
---------------------------

- Only slack, electrical and clocks were run on the new layout. DRC, LVS,
  antennas, routing and the rest of sign-off were not, so the rule's wires
  are checked by the router alone (0 violations). 821 um of ruled wire near
  pins is written as taper, at the default spacing.
- Neither the flow nor sign-off analyses crosstalk. The doubled coupling is
  an estimate of the worst case, not a noise analysis.
- ``read_spef -coupling_reduction_factor 2`` gave the same delays as 1.0,
  without a warning, so the doubled case was run on a copy of the SPEF with
  every coupling capacitance doubled instead.
- The committed flow's first global route already had one gcell edge over
  the adjusted capacity on Metal4 (all with free tracks), where the README's
  table says 0.
- The SRAM clocks are not taken from an earlier point of the tree. Each SRAM
  has a leaf buffer of its own at the depth of the ungated registers, and its
  clock arrives 0.01 to 0.06 ns before the mean register. Hold into the SRAMs
  (library hold time 0.33 to 0.40 ns at the fast corner) is met by hold
  buffers on their inputs, with 0.14 to 0.18 ns of slack at the fast corner
  on the views' SPEF. An earlier SRAM clock would save those buffers, and
  was not tried.
- The figures use the RTL of ``c089b81``. Commit ``f9b9fef`` changed the
  clock domain crossing since, and the layout must be rebuilt on it.
- The ECO stage (``flow/eco.tcl``) still sets the clock layers to Metal2 to
  Metal5, so a net that it reroutes would leave the range. It changed nothing
  in this run.
- The variant scripts and the coupling and SPEF tools of this comparison were
  kept in ``build/clock`` and are not part of the flow. The flow's own record
  of the tree is ``route.clock.rpt``.
