Reset removal margin and spare cells
====================================

Release 1.0 met removal of ``rst_n`` at ``u_core_reset.second`` by 12 ps at
the fast corner in shift mode, its thinnest item. In shift mode the pin
carries an input delay of 0 ns at the mean clock arrival (0.601 ns), reaches
the synchronizer through its port buffer in 0.062 ns, and the synchronizer's
clock leaf arrives 0.068 ns after the mean. With 0.050 ns of hold
uncertainty and 0.069 ns of removal time, 12 ps were left. The layout flow
never saw this check, because its own mode bounds the reset pins by a
maximum delay and makes them false paths for hold.

.. code-block:: text

   0.6009   input external delay
   0.6627 ^ u_core_reset.second$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
   0.6694 ^ u_core_reset.second$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   0.0125   slack (MET)

The clock-tree stage now reads the shift-mode constraints into scenes of
their own and repairs hold there with the flow's margin of 0.1 ns
(``flow/cts.tcl``). A first trial without a setup margin put the delay cell
at the pin, which cut the estimated shift recovery from 0.28 to 0.07 ns. With
the setup margin set to the worst setup-type slack of the shift scenes, the
delay cells go on the branch to the synchronizer flops only.

Development runs on the 1.0 design (``make gds`` on ``fb4723a`` with the
change, then ``signoff run signoff/iqc.toml --only timing``):

.. list-table::
   :header-rows: 1

   * - Removal from the pin, shift mode
     - 1.0 layout, ``rst_n`` / ``presetn``
     - With the repair, ``rst_n`` / ``presetn``
   * - slow corner
     - +0.141 / +0.163 ns
     - +0.392 / +0.333 ns
   * - typical corner
     - +0.054 / +0.091 ns
     - +0.221 / +0.188 ns
   * - fast corner
     - +0.012 / +0.055 ns
     - +0.135 / +0.112 ns

What bounds the shift-mode items
--------------------------------

Sign-off's slack report gives one worst item a check, mode and corner. In
shift mode the recovery figure of ``rst_n`` read +0.39 ns in 1.0 against a
40 ns shift period. The path from the pin is about 6 ns (the reset fans out
to every register of the core through a buffer tree), so that figure is not
the margin at the shift period. The pin has an input delay on both clocks,
and the one on ``pclk`` makes the path a ``pclk`` to ``clk`` crossing, which
the constraints bound by ``set_max_delay 7.30``. The items of the 1.0 layout
with the repair, read from ``report_checks`` on sign-off's layout and
parasitics:

.. list-table::
   :header-rows: 1

   * - Item
     - Worst path
     - Clocks
     - Bound
     - Slack
   * - recovery, slow
     - ``rst_n`` to a core register's ``RESET_B``
     - ``pclk`` input delay to ``clk``
     - ``set_max_delay 7.30``, the ``pclk`` to ``clk`` crossing
     - +0.470 ns (1.0: +0.391)
   * - the same endpoint
     - ``rst_n`` on its ``clk`` input delay
     - ``clk`` to ``clk``
     - the 40 ns shift period
     - +33.66 ns (1.0: +33.56)
   * - setup, slow
     - ``u_cdc.held_index`` to ``u_cdc.response``
     - ``pclk`` to ``clk``
     - ``set_max_delay 7.30``
     - +1.470 ns (1.0: +1.033)
   * - removal, fast
     - ``presetn`` to ``u_apb_reset.first`` (1.0: ``rst_n`` to
       ``u_core_reset.second``)
     - same clock, same edge
     - input delay 0 ns at the mean arrival
     - +0.112 ns (1.0: +0.012)
   * - hold, fast
     - ``u_cdc.access_rdata`` to ``u_apb.committed``
     - ``pclk`` to ``pclk``
     - same edge
     - +0.131 ns (1.0: +0.123)

So every shift-mode setup-type item is held by the 7.30 ns crossing bound,
not by the shift period, and every hold-type item by the same edge.

Spare cells
-----------

The same runs carried 420 spare cells and 126 tie cells in 42 groups among
the units' registers (integration notes, Spare cells). The first version tied
the spare flop's clock low, and the placement check failed on 42 unclocked
registers (``check_setup -no_clock``). The flop's clock pin now joins the
clock net of the register its group is placed at, so it is a tree sink; it is
kept from the tree builder's changes only after the tree is built, since the
builder stops at a sink it may not change. The floorplan check failed on the
spare flops as plain flops not in any chain, and now skips cells named
``spare_*``. On the 1.0 design they added 0.24% of utilization (52.24% to
52.48%), and sign-off's timing, layout, decks and logic groups passed with
them in.

The table check (``make check-spare-table``) fails when one spare cell of a
copy of the final DEF is moved by one site (``make
check-spare-table-fault``), and it found a stale table once during these
runs (x = 570.24 um in the table against 574.08 um in the DEF).

Release 1.1
-----------

On the 1.1 layout the same repair and the spares are part of the flow. The
figures of the release run are in the record *Release 1.1*.
