Layouts of release 3.0
======================

Five full layouts of the final plan were built on one netlist (41,576
cells), one clock schedule and one set of scripts, differing only in the
placement density (``PLACE_DENSITY``, 0.56 to 0.64, the settings' own being
0.60). ``make layouts`` (``flow/layouts.mk``) starts each from the same
synthesis and floorplan, takes it to the GDS at ``FLOW_THREADS=4``, times the
window's write into the correlation SRAMs before and after the ECO stage
(``flow/write_path_report.tcl`` on the ECO stage's own extraction at maximum
RC), counts the hold cells on the write logic, and runs sign-off's slack and
electrical checks on it. ``make layout-table`` (``flow/layout_table.py``)
writes the table. The layouts were built from the flow of commit
``b5373c8``, the last change to the flow, in ``build/layouts``.

.. list-table:: Five layouts of release 3.0 (``make -j2 layouts``, flow of commit
   ``b5373c8``, slow corner, functional mode)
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
     - +0.099 / +0.215
     - +0.100 / +0.231
     - 76 / 92
     - 113
     - +0.178, +0.129
     - none
   * - d060
     - 0.60
     - +0.134 / +0.253
     - +0.135 / +0.262
     - 61 / 69
     - 102
     - +0.293, +0.116
     - none
   * - d062
     - 0.62
     - +0.121 / +0.229
     - +0.131 / +0.230
     - 61 / 65
     - 249
     - +0.248, +0.089
     - none
   * - d064
     - 0.64
     - +0.093 / -0.083
     - +0.111 / +0.121
     - 81 / 85
     - 78
     - -0.621, +0.097
     - electrical, slack

``layout_table: 5 layouts; write before ECO +0.060 to +0.135 ns, spread
0.075 ns; block before ECO +0.060 to +0.134 ns``.

Every layout starts the ECO stage with the block at +0.060 ns or more, and
the write at +0.060 to +0.135 ns, within 0.075 ns of each other. The router
reported no violation on any of them, and the global route had 78 to 691
gcell edges over the adjusted capacity, none short of tracks. The write word
routed 73.4 to 78.0 mm (``make write-word-length``; release 2.1: 168.0 mm),
and the read data 5.2 mm on every layout. The layout at density 0.60 is the
release layout (run record *Release 3.0*).

Four layouts sign off at +0.178 to +0.293 ns of setup and +0.089 to +0.129 ns
of hold. The layout at density 0.64 does not. Its ECO stage found the routes
closed in places (``EST-0332``), rerouted 579 nets round them and left the
block at -0.083 ns with seven slew misses, where it had started at +0.093 ns.
Sign-off then read -0.007 ns of setup in functional mode
(``u_gi_corr.g_operand[14]`` to ``u_gi_corr.b_remove_i[14]``), -0.621 ns of
recovery from ``rst_n`` in shift mode (``u_window.captured[120]``), and three
data edges up to 0.516 ns. That density packs the cells beyond what the
channel's mouth and the gaps route, and the ECO stage keeps a round that
makes the layout worse.

A first set of these layouts, from the flow before the clock port buffer
(commit ``ed6d492``), gave the same write spread (+0.060 to +0.130 ns) and
sign-off setup of +0.232 to +0.273 ns on the four that passed.

ECO margin
----------

``eco_setup_margin`` must let sign-off read at least +0.15 ns. From the ECO
stage's figure to sign-off the four passing layouts lost at most 0.037 ns
(d058, +0.215 to +0.178 ns) and gained up to 0.040 ns, and the layouts of
release 2.1's design with the same guard bands lost at most 0.032 ns (run
record *Guard bands for release 3.0*). The ECO stage fell short of its own
aim by up to 0.035 ns here (d058, +0.215 against 0.25 ns), and by 0.083 ns
on 2.1's design, where an SRAM read held it. A margin of 0.15 + 0.037 +
0.035 = 0.222 ns would do on these layouts. It stays at 0.25 ns, the next
step of 0.05 ns.

What was not checked
--------------------

The layouts were not taken through the rest of sign-off (DRC, LVS,
antennas, equivalence, IR). The density 0.64 miss is not repaired, and the
ECO stage does not refuse a round that makes the layout worse. The release
layout is signed off in full in the run record *Release 3.0*.
