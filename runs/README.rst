Runs
====

One row for each run that decided something. Figures are at the slow corner
(1.08 V, 125 C) unless noted, with the limits' uncertainty and 5% derates.
Hold is at the fast corner once the clock tree is built. Each run has a record
beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`trial_synthesis`, TAPS 1
     - ``4cce60d``
     - synthesis
     - +0.06 (estimate)
     -
     -
     -
     -
     - 1,189,840
   * - :doc:`trial_synthesis`, TAPS 2
     - ``4cce60d``
     - synthesis
     - +0.06 (estimate)
     -
     -
     -
     -
     - 1,340,275
   * - :doc:`trial_synthesis`, TAPS 3
     - ``4cce60d``
     - synthesis
     - +0.12 (estimate)
     -
     -
     -
     -
     - 1,490,943
   * - :doc:`first_layout`, placed
     - ``7a4de4a``
     - placement
     - +0.66
     - 0
     - (ideal clocks)
     - 0
     -
     - 855,479 (cells)
   * - :doc:`first_layout`, ``build/signoff_full1``
     - ``7a4de4a``
     - routed, sign-off
     - +0.725
     - 0
     - +0.096
     - 0
     - 0
     - 2,659,504 (die)
   * - :doc:`signoff_pass`, first try
     - ``2d3c2b0``
     - sign-off
     - -0.206 (shift)
     - -5.02
     - +0.119
     - 0
     - 0
     - 2,659,504 (die)
   * - :doc:`signoff_pass`
     - ``54b12ba``
     - sign-off pass
     - +0.372 (shift), +0.498 (func)
     - 0
     - +0.034
     - 0
     - 0
     - 2,659,504 (die)
   * - :doc:`signoff_pass`, after the logger fix, recorded
     - ``c089b81``
     - sign-off pass
     - +0.410 (func), +0.481 (shift)
     - 0
     - +0.041
     - 0
     - 0
     - 2,670,374 (die)
   * - :doc:`clock_tree`, before, ``build/clock/so_0``
     - ``1a75831`` (RTL of ``c089b81``)
     - sign-off slack, electrical, clocks
     - +0.410 (func), +0.481 (shift)
     - 0
     - +0.041
     - 1 (Metal4, first global route)
     - 0 (router)
     - 2,670,374 (die)
   * - :doc:`clock_tree`, upper clock levels on Metal3 to Metal5 at double
       spacing, ``build/clock/so_1``
     - ``1a75831`` with the rule (RTL of ``c089b81``)
     - sign-off slack, electrical, clocks
     - +0.821 (func), +0.311 (shift)
     - 0
     - +0.033
     - 0
     - 0 (router)
     - 2,670,374 (die)
   * - :doc:`closure`, at the frozen outline, recorded
     - ``c14f521``
     - sign-off pass
     - +0.648 (func setup), +0.391 (shift recovery)
     - 0
     - +0.012 (shift removal), +0.123 (func hold)
     - 0
     - 0
     - 2,670,374 (die)
   * - :doc:`release_1_0`, clean checkout, ``make signoff`` and ``--release``
     - ``090fe40`` (design of ``c14f521``)
     - release pass
     - +0.648 (func setup), +0.391 (shift recovery)
     - 0
     - +0.012 (shift removal), +0.123 (func hold)
     - 0
     - 0
     - 2,670,374 (die)
   * - :doc:`area_recovery`, first 1.1 layout (RTL of ``558a268``, outline
       not frozen), ``build/so11/slack``
     - ``8759dfc``
     - sign-off slack, electrical
     - -0.031 (func setup, SRAM write path)
     - -0.065
     - +0.051
     - 0
     - 0 (router)
     - 2,477,881 (die)
   * - :doc:`area_recovery`, the ECO timed at each corner's RC corner,
       ``build/so11/slack2``
     - ``d6c785a``
     - sign-off slack, electrical
     - +0.093 (func setup)
     - 0
     - +0.112
     - 0
     - 0 (router)
     - 2,477,881 (die)
   * - :doc:`area_recovery`, trial ``make signoff-report`` on that layout
     - ``c31aab8`` with ``94d6592``'s checks
     - sign-off fail (record only); own check views fail (-0.001 ns in the
       views' func timing), so the ECO repairs to a 0.1 ns margin
     - +0.093 (func setup)
     - 0
     - +0.112
     - 0
     - 0
     - 2,477,881 (die)
   * - :doc:`release_1_1`, ``make signoff --record`` at the frozen 1.1
       outline
     - ``cad047c``
     - sign-off pass; own checks pass but the grid at the vectorless
       estimate
     - +0.276 (func setup), +0.538 (shift recovery)
     - 0
     - +0.097 (shift removal), +0.101 (func hold)
     - 0
     - 0
     - 2,445,031 (die)
   * - :doc:`release_1_1`, clean checkout, ``make signoff`` and ``--release``
     - ``1a50736`` (design of ``cad047c``)
     - release pass; own checks pass but the grid at the vectorless estimate
     - +0.276 (func setup), +0.538 (shift recovery)
     - 0
     - +0.097 (shift removal), +0.101 (func hold)
     - 0
     - 0
     - 2,445,031 (die)
   * - :doc:`release_1_2`, first ECO on 1.1's layout, ``build/so12_timing``
       and ``build/so12_equiv`` (frozen, slack, electrical, equiv, rtl)
     - ``9c64b52``
     - sign-off partial, all passed
     - +0.275 (func setup)
     - 0
     - +0.097 (shift removal)
     - 0 (13 nets rerouted)
     - 0 (router)
     - 2,445,031 (die)
   * - :doc:`release_1_2`, whole sign-off of the ECO before the grid change,
       ``build/so12_full``
     - ``d81cc15``
     - sign-off pass (31 passed)
     - +0.275 (func setup), +0.537 (shift recovery)
     - 0
     - +0.097 (shift removal), +0.101 (func hold)
     - 0
     - 0
     - 2,445,031 (die)
   * - :doc:`grid_em_1_2`, the ECO with the grid change, ``build/so12_grid``
     - ``d1587c5``
     - sign-off partial (frozen, slack, electrical, grid, ir, routing,
       antenna, drc, lvs all pass); vectorless grid check passes
     - +0.275 (func setup)
     - 0
     - +0.097 (shift removal)
     - 0
     - 0
     - 2,445,031 (die)
   * - :doc:`release_1_2`, ``make signoff --record``
     - ``23b6656``
     - sign-off pass (31 passed); every own check passes
     - +0.275 (func setup), +0.537 (shift recovery)
     - 0
     - +0.097 (shift removal), +0.101 (func hold)
     - 0
     - 0
     - 2,445,031 (die)
   * - :doc:`release_1_2`, clean checkout, ``make signoff`` and ``--release``
     - ``00479d9`` (design of ``23b6656``)
     - release pass (32 passed); every own check passes
     - +0.275 (func setup), +0.537 (shift recovery)
     - 0
     - +0.097 (shift removal), +0.101 (func hold)
     - 0
     - 0
     - 2,445,031 (die)
   * - :doc:`grade_2_0`, release 1.2's layout timed at 6.667 ns
       (``make grade-timing``)
     - ``ed509ed``
     - routed (timing only)
     - -0.460 (views' parasitics)
     - 172 endpoints below zero
     -
     - 0
     - 0
     - 2,445,031 (die)
   * - :doc:`grade_2_0`, first layout of 2.0: 1.2's RTL synthesized and
       laid out at 6.667 ns, ``build/so_g20a``
     - ``c619b91``
     - sign-off partial (slack, electrical pass)
     - +0.132 (func setup)
     - 0
     - +0.116
     - 0
     - 0 (router)
     - 2,445,031 (die)
   * - :doc:`clock_schedule_2_0`, 6.667 ns, ``build/so_clk7`` and
       ``build/so_clk7_clocks``
     - ``7342166``
     - sign-off partial (slack, electrical, clocks pass)
     - +0.249 (func setup), +1.586 (shift recovery)
     - 0
     - +0.112 (shift removal), +0.113 (func hold)
     - 0
     - 0 (router)
     - 2,445,031 (die)
   * - :doc:`grid_em_2_0`, rail stacks of release 2.0 at 150 MHz,
       ``build/so_grid``, ``build/so_grid_slack`` and ``build/so_grid_drc``
     - ``c6a3de3``
     - sign-off partial (grid, routing, power, ir, slack, electrical, drc
       pass); vectorless grid check passes
     - +0.080 (func setup)
     - 0
     - +0.115 (shift removal), +0.120 (func hold)
     - 0
     - 0
     - 2,445,031 (die)
   * - :doc:`release_2_0`, clock schedule and grid together, ECO margin
       0.1 ns, ``build/so_main1``
     - ``dce0d22``
     - sign-off partial (slack, electrical, clocks pass)
     - +0.077 (func setup)
     - 0
     - +0.106
     - 0
     - 0 (router)
     - 2,445,031 (die)
   * - :doc:`release_2_0`, ``make signoff SIGNOFF_ARGS=--record``
     - ``a6c62e3``
     - sign-off pass (30 passed); every own check passes
     - +0.265 (func setup), +0.419 (shift setup)
     - 0
     - +0.106 (func hold), +0.111 (shift removal)
     - 0
     - 0
     - 2,445,031 (die)
   * - :doc:`release_2_0`, clean checkout, ``make signoff`` and ``--release``
     - ``586e7c8`` (design of ``a6c62e3``)
     - release pass (31 passed); every own check passes
     - +0.265 (func setup), +0.419 (shift setup)
     - 0
     - +0.106 (func hold), +0.111 (shift removal)
     - 0
     - 0
     - 2,445,031 (die)
   * - :doc:`write_path_2_1`, late clock on the 52 registers that reach the
       SRAMs' write data, ``build/so_late``
     - ``afc0383``
     - sign-off partial (slack, electrical, clocks pass)
     - +0.209 (func setup); write path +0.065 before the ECO stage
     - 0
     - +0.111
     - 0
     - 0 (router)
     - 2,445,031 (die)
   * - :doc:`power_2_1`, ``so_int1``: both waits in place, capture registers
       after a read, first round of clock gates
     - ``afc0383``
     - sign-off partial (slack, electrical, clocks pass)
     - +0.167 (func setup); breakdown 49.00 mW
     - 0
     - +0.086
     - 0
     - 0 (router)
     - 2,445,031 (die)
   * - :doc:`power_2_1`, ``so_int3``: every gate of the release
     - ``53395da``
     - sign-off partial (slack, electrical, clocks, power pass)
     - +0.085 (func setup); power 46.11 mW
     - 0
     - +0.092
     - 0
     - 0 (router)
     - 2,445,031 (die)
   * - :doc:`release_2_1`, ``make signoff SIGNOFF_ARGS=--record``
     - ``95a591c``
     - sign-off pass (29 passed, goals ``period_ns`` and ``power_mw``);
       every own check passes
     - +0.085 (func setup), +0.172 (shift setup)
     - 0
     - +0.107 (func hold), +0.092 (shift removal)
     - 0
     - 0
     - 2,445,031 (die)
   * - :doc:`release_2_1`, clean checkout, ``make signoff`` and ``--release``
     - ``1fc995e`` (design of ``95a591c``)
     - release pass (31 passed); every own check passes
     - +0.085 (func setup), +0.172 (shift setup)
     - 0
     - +0.107 (func hold), +0.092 (shift removal)
     - 0
     - 0
     - 2,445,031 (die)
   * - :doc:`clock_gates_3_0`, 2.1's layout rebuilt, ``build/so_base``;
       gated ``clk`` registers +0.014 ns after the free ones
     - ``4838ede`` (design of ``95a591c``)
     - sign-off partial (slack, electrical, clocks pass)
     - +0.085 (func setup), +0.171 (shift setup)
     - 0
     - +0.107 (func hold), +0.092 (shift removal)
     - 0
     - 0
     - 2,445,031 (die)
   * - :doc:`guard_bands_3_0`, ``so_final``: transition limits and repair
       margins on the RTL of release 2.1
     - ``f6a203d``
     - sign-off partial (slack, electrical, placement, clocks pass)
     - +0.162 (func setup), +0.069 before the ECO; breakdown 46.83 mW
     - 0
     - +0.124 (func hold), +0.097 (worst)
     - 0
     - 0 (router)
     - 852,367 (cells)
   * - :doc:`guard_bands_3_0`, ``so_guard2_d58``: as ``so_final``, placed at
       a density of 0.58 (not committed)
     - ``f6a203d``
     - sign-off partial (slack, electrical, placement, clocks pass)
     - +0.084 (func setup, SRAM read), +0.007 before the ECO
     - 0
     - +0.123 (func hold), +0.102 (worst)
     - 0
     - 0 (router)
     - 845,285 (cells)
   * - :doc:`floorplan_trial_3_0`, trial 1: the plan with the lower gap at
       20%, plan netlist (40,929 cells)
     - ``20b95ac``
     - sign-off partial (slack, electrical, clocks pass)
     - +0.132 (func setup), -0.249 before the ECO
     - 0
     - +0.093
     - 64 edges over the adjusted capacity, none short of tracks
     - 0 (router)
     - 2,473,564 (die)
   * - :doc:`floorplan_trial_3_0`, trial 2: outline frozen from the 3.0
       netlist (41,576 cells), SRAMs on the tree's clock, guard bands
     - ``385e1cd``
     - sign-off partial (slack and clocks pass, electrical fails on five
       unbuffered ``sym_data`` ports)
     - +0.247 (func setup), +0.053 before the ECO
     - 0
     - +0.106
     - 204 edges over the adjusted capacity, none short of tracks
     - 0 (router)
     - 2,488,277 (die)
   * - :doc:`layouts_3_0`, d056: density 0.56
     - ``b5373c8``
     - sign-off partial (slack, electrical pass)
     - +0.232 (func setup), +0.060 before the ECO
     - 0
     - +0.116
     - 691 edges over the adjusted capacity, none short of tracks
     - 0 (router)
     - 2,488,277 (die)
   * - :doc:`layouts_3_0`, d058: density 0.58
     - ``b5373c8``
     - sign-off partial (slack, electrical pass)
     - +0.178 (func setup), +0.099 before the ECO
     - 0
     - +0.129
     - 113 edges over the adjusted capacity, none short of tracks
     - 0 (router)
     - 2,488,277 (die)
   * - :doc:`layouts_3_0`, d060: density 0.60
     - ``b5373c8``
     - sign-off partial (slack, electrical pass)
     - +0.293 (func setup), +0.134 before the ECO
     - 0
     - +0.116
     - 102 edges over the adjusted capacity, none short of tracks
     - 0 (router)
     - 2,488,277 (die)
   * - :doc:`layouts_3_0`, d062: density 0.62
     - ``b5373c8``
     - sign-off partial (slack, electrical pass)
     - +0.248 (func setup), +0.121 before the ECO
     - 0
     - +0.089
     - 249 edges over the adjusted capacity, none short of tracks
     - 0 (router)
     - 2,488,277 (die)
   * - :doc:`layouts_3_0`, d064: density 0.64
     - ``b5373c8``
     - sign-off partial (slack and electrical fail after the ECO stage)
     - -0.621 (shift recovery), -0.007 (func setup), +0.093 before the ECO
     - 0
     - +0.097
     - 78 edges over the adjusted capacity, none short of tracks
     - 0 (router)
     - 2,488,277 (die)
   * - :doc:`release_3_0`, clean checkout, ``make signoff SIGNOFF_ARGS=--record``
       and ``--release``
     - ``db424f5`` (record), ``33c706b`` (release)
     - release pass (31 passed); every own check passes
     - +0.293 (func setup), +0.922 (shift setup), +0.134 before the ECO
     - 0
     - +0.116 (hold), +0.128 (removal)
     - 102 edges over the adjusted capacity, none short of tracks
     - 0
     - 2,488,277 (die)
   * - :doc:`overflow_3_0`, trials on the 3.0 and the mended netlists
     - ``2edd999`` to ``dac43d7``
     - routing and ECO stages, sign-off slack and electrical
     - +0.276 (func setup, sign-off slack check, last trial)
     - 0
     - +0.105
     - 43 / 102 at release 3.0's flow; 0 at every route after the fix
     - 0 (router)
     - 2,488,277 (die)
   * - :doc:`mends_3_0`, clean checkout, ``make signoff SIGNOFF_ARGS=--record``
     - ``f69247f`` (record and release)
     - release pass (31 passed); own checks that ended pass
     - +0.356 (func setup), +0.702 (shift setup), +0.324 at the ECO start
     - 0
     - +0.088 (hold)
     - 0 edges over the adjusted capacity at every route
     - 0
     - 2,488,277 (die)
   * - :doc:`checks_3_0`, checks of the stated outcomes on the build of
       ``f69247f``, ``make signoff-report SIGNOFF_ARGS=--record`` and
       ``--release``
     - ``fae73bd`` (record), ``1c184be`` (release)
     - release pass (31 passed); 17 own checks pass
     - +0.356 (func setup), as ``f69247f``
     - 0
     - +0.088 (hold)
     - 0 edges over the adjusted capacity at every route
     - 0
     - 2,488,277 (die)
   * - :doc:`clock_trunk_3_0`, four trials of the clock trunk on the
       placement of ``f69247f``
     - ``f69247f`` with uncommitted trial changes
     - hand-off views (insertion delay), overflow check
     - +0.250 to +0.258 after the ECO stage
     - 0
     - +0.112 to +0.139
     - 1 or 2 edges over the adjusted capacity in every trial, so none taken
     - not run
     - 2,488,277 (die)
   * - :doc:`held_vector_3_0`, clean checkout of ``ef29e01`` from an empty
       build, ``signoff run --record`` and ``make signoff-checks``
     - ``e62b134`` (record, committed in ``09afa36``)
     - sign-off pass (30 passed); every own check passes; release run not
       made
     - +0.291 (func setup), +0.344 at the ECO start
     - 0
     - +0.120 (hold)
     - 0 edges over the adjusted capacity at every route
     - 0
     - 2,488,277 (die)
   * - :doc:`taps_in_ci`, ``make check`` in a fresh clone with the taps
       step, and the taps runs on the y history fault
     - ``2379195``
     - CI pass (9 steps); both taps runs fail on the fault; no layout
     - not run (layout of ``ef29e01`` unchanged)
     -
     -
     - 0 edges at the placement stage's trial route (CI)
     -
     -
