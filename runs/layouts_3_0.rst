Layouts of release 3.0
======================

Five full layouts of the final plan were built on one netlist (41,576
cells), one clock schedule and one set of scripts, differing only in the
placement density (``PLACE_DENSITY``, 0.56 to 0.64, the settings' own being
0.60). ``make -j3 layouts`` (``flow/layouts.mk``) starts each from the same
synthesis and floorplan, takes it to the GDS at ``FLOW_THREADS=4``, times the
window's write into the correlation SRAMs before and after the ECO stage
(``flow/write_path_report.tcl`` on the ECO stage's own extraction at maximum
RC), counts the hold cells on the write logic, and runs sign-off's slack and
electrical checks on it. ``make layout-table`` (``flow/layout_table.py``)
writes the table. The layouts were built from the flow of commit
``ed6d492`` (the tip of the flow; later commits change documents, records
and sign-off's configuration comments), in ``build/layouts``.

.. list-table:: Five layouts of release 3.0 (``make -j3 layouts``, flow of commit
   ``ed6d492``, slow corner, functional mode)
   :header-rows: 1

   * - Layout
     - Density
     - Block setup before / after ECO (ns)
     - Write before / after ECO (ns)
     - Hold cells on the write logic, before / after ECO
     - Global route edges over capacity
     - Sign-off setup, hold (ns)
     - Sign-off checks failed
   * - d056
     - 0.56
     - +0.060 / +0.247
     - +0.060 / +0.248
     - 88 / 97
     - 691
     - +0.232, +0.116
     - none
   * - d058
     - 0.58
     - +0.128 / +0.248
     - +0.130 / +0.267
     - 74 / 90
     - 109
     - +0.266, +0.119
     - none
   * - d060
     - 0.60
     - +0.103 / +0.252
     - +0.104 / +0.252
     - 73 / 77
     - 97
     - +0.257, +0.088
     - none
   * - d062
     - 0.62
     - +0.087 / +0.229
     - +0.087 / +0.249
     - 89 / 91
     - 165
     - +0.273, +0.112
     - none
   * - d064
     - 0.64
     - +0.093 / -0.083
     - +0.111 / +0.121
     - 81 / 85
     - 78
     - -0.621, +0.097
     - electrical, slack

``layout_table: 5 layouts; write before ECO +0.060 to +0.130 ns, spread
0.070 ns; block before ECO +0.060 to +0.128 ns``.

Every layout starts the ECO stage with the block at +0.060 ns or more, and
the write at +0.060 to +0.130 ns, within 0.070 ns of each other. On every
layout the worst path before the ECO stage is a write into ``A_DIN``. The
router reported no violation on any of them, and the global route had 78 to
691 gcell edges over the adjusted capacity, none short of tracks. The write
word routed 72.4 to 76.0 mm (``make write-word-length``; 2.1: 168.0 mm).

Four layouts sign off at +0.232 to +0.273 ns of setup and +0.088 to +0.119 ns
of hold. The layout at density 0.64 does not. Its ECO stage found the routes
closed in places (``EST-0332``), rerouted 579 nets round them and left the
block at -0.083 ns with seven slew misses, where it had started at +0.093 ns.
Sign-off then read -0.007 ns of setup in functional mode
(``u_gi_corr.g_operand[14]`` to ``u_gi_corr.b_remove_i[14]``), -0.621 ns of
recovery from ``rst_n`` in shift mode (``u_window.captured[120]``), and three
data edges up to 0.516 ns. That density packs the cells beyond what the
channel's mouth and the gaps route, and the ECO stage keeps a round that
makes the layout worse. The release layout is the one at the settings'
density of 0.60.

ECO margin
----------

``eco_setup_margin`` must let sign-off read at least +0.15 ns. From the ECO
stage's figure to sign-off the four passing layouts lost at most 0.015 ns
(d056, +0.247 to +0.232 ns) and gained up to 0.044 ns, and the layouts of
release 2.1's design with the same guard bands lost at most 0.032 ns (run
record *Guard bands for release 3.0*). The ECO stage fell short of its own
aim by up to 0.021 ns here (d062, +0.229 against 0.25 ns), and by 0.083 ns on
2.1's design, where an SRAM read held it. A margin of 0.15 + 0.032 + 0.021 =
0.203 ns would do on these layouts. It stays at 0.25 ns, the next step of
0.05 ns, which also covers the shortfall seen on 2.1's design.

What was not checked
--------------------

The layouts were not taken through the rest of sign-off (DRC, LVS,
antennas, equivalence, IR). The density 0.64 miss is not repaired, and the
ECO stage does not yet refuse a round that makes the layout worse. The
release layout is signed off in full in the run record *Release 3.0*.
