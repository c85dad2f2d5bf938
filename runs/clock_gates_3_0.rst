Clock gates and the free clock, before release 3.0
==================================================

Release 2.1 put 4,176 of the 5,458 ``clk`` registers (SRAMs and gates not
counted) behind 110 clock gates. The input ports that reach free registers,
``sym_data`` and ``sym_valid`` above all, showed about 0.2 ns less setup slack
than their budget suggests, and the question for 3.0 was whether the tree
builder balances the gated branches against the free ones, or whether the
free registers take their clock early. We measured the clock arrival by kind
of branch on 2.1's layout, built the tree once more with the gates' delay
left out of the balance to see what an imbalance looks like, and found that
the tree is balanced and the 0.2 ns comes from the derates. The flow's tree
is unchanged. What this record adds is ``checks/clock_balance.tcl``, which
``make signoff`` now runs.

Runs
----

All runs start from release 2.1's synthesis, floorplan and placement stages
(the design of ``95a591c``), copied into a build folder of its own.

* ``build/flow``: ``make gds views FLOW_THREADS=4`` at ``4838ede``. The
  clock tree, routing, ECO and final DEF files are byte for byte those of
  release 2.1's build, and so are the views' SPEF files.
* ``build/checks``: ``make check-clock-balance`` on that layout, with the
  views' SPEF of each corner (maximum RC at the slow corner, minimum at the
  fast one) in the functional mode.
* ``build/so_base``: ``signoff run signoff/iqc.toml --only
  slack,electrical,clocks -j 4`` on that layout. Every figure equals
  release 2.1's record run.
* ``build/checks_ctree/clock_balance_cts.rpt``: the check on the tree
  stage's own DEF (``build/flow/cts/cts.def``) with placement estimates.
* ``build/checks/faults``: ``make check-clock-balance-fault``, which builds
  the tree of the same placement with the gates' delay left out of the
  balance (``tools/clock_balance_fault.tcl``), and the check on it with
  placement estimates (report in ``build/checks_ctree``).

Arrival is the rising edge at the register clock pin, midway between early
and late, which is how the port budgets take it (``constraints/iqc.sdc``).

Where the clock arrives
-----------------------

.. list-table:: ``clk`` on the final layout of 2.1, slow corner
   (``build/checks/clock_balance_slow.rpt``)
   :header-rows: 1

   * - Pins
     - Count
     - Mean (ns)
     - Min, max (ns)
     - Cells from the port, gate included
   * - Registers behind a gate, later clock aside
     - 4,125
     - 1.696
     - 1.619, 1.762
     - 7 (172), 8 (1,717), 9 (2,236)
   * - Registers on the free clock
     - 1,281
     - 1.682
     - 1.625, 1.746
     - 8 (705), 9 (576)
   * - Registers with the flow's later clock
     - 52
     - 2.070
     - 2.067, 2.094
     - 11, 12
   * - Gate clock pins
     - 110
     - 1.168
     - 0.966, 1.385
     - 4 to 7 before the gate
   * - Gate outputs
     - 110
     - 1.338
     - 1.154, 1.542
     - 5 to 8

The gates' own delay is 0.171 ns on average (0.133 to 0.228 ns). The tree
builder counts a gate as one level of the tree, and a gated register sees
one to three buffers below its gate, so both kinds of register end 7 to 9
cells from the port. Behind the gates ``clk`` arrives 0.014 ns later than on
the free clock at the slow corner and 0.004 ns later at the fast one.
``pclk``, with three gates and 498 of its 624 registers behind them, shows
0.010 and 0.017 ns. With sign-off's own SPEF (``build/so_base/parasitics``)
in place of the views' the check reads +0.014 and +0.003 ns for ``clk``, and
its mean over all ``clk`` registers, 1.690 ns slow and 0.751 ns fast, is the
mean that sign-off's clocks check reports for the port budgets.

The tree stage's own layout, with placement estimates, gives -0.015 ns for
``clk``. OpenROAD's placement estimate reads the clock about 0.23 ns later
than the routed layout (mean 1.927 ns against 1.697 ns), but the same on
both kinds of branch. Built with the gates' delay left out of the balance,
the tree puts every gated register 0.70 ns after the free ones (``pclk``
0.79 ns), and the ``sym_data`` registers land 0.54 to 0.57 ns before the
mean. That is the failure this record was looking for, and the flow's tree
does not have it.

Where the 0.2 ns goes
---------------------

The ``sym_data`` and ``sym_valid`` capture registers (112, all on the free
clock, in ``u_gi_corr``) lie 0.044 ns before to 0.017 ns after the mean of
``clk``. The decimator inputs, whose 120 capture registers are all behind
gates, lie 0.048 ns before to 0.017 ns after it. Both groups reach their
earliest early arrival about 0.21 ns before the late mean, so gating does
not decide the loss.

The worst ``sym_data`` path of the sign-off (``build/so_base``, functional
mode, slow corner) shows where it goes:

::

  0.0596    0.0035    1.7744 ^ u_dc.g_branch[1].bank_i[16]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
            4.0000    5.7744 v input external delay
                      7.5610   data arrival time
  0.0729    0.0007    8.2554 ^ u_gi_corr.ag_operand[11]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
            0.0000    8.0354   clock reconvergence pessimism
                      0.1587   slack (MET)

The input delay counts from the reference pin that ``at_mean_arrival``
picks near the mean, at its late arrival (1.774 ns, +5%). Setup takes the
capture register at its early arrival (8.255 - 6.667 = 1.588 ns, -5%), and
the timer gives no reconvergence credit between a reference pin and a
register. Without the derates the two pins arrive at 1.690 and 1.672 ns, so
the tree costs this path about 0.018 ns and the derates about 0.168 ns. Any input into
any register loses about a tenth of the insertion delay in this way.

A later clock on the ``sym`` capture registers would win that back on the
ports and give it away on the next stage, whose worst path from those
registers has +0.295 ns. It would also take hold from the same ports, which
have the functional mode's worst hold slack (+0.107 ns at the fast corner,
``sym_data[8]`` into ``u_gi_corr.a_operand[7]``). We estimate that a delay of
0.1 ns at the slow corner is about 0.044 ns at the fast one (mean arrival
0.743 against 1.697 ns), which puts that hold slack under the flow's hold
margin of 0.1 ns, and the hold cells would then put the delay back on the
setup path. No later clock was tried.

The worst setup path of the sign-off, +0.085 ns from
``u_window.corr_read_ack`` (free clock) to ``u_cdc.response[10]`` (behind
``u_cdc.u_response_gate``), is not a clock matter either. Its launch clock
arrives at 1.727 ns late, its capture clock at 1.613 ns early with 0.100 ns
of reconvergence credit, so the clocks cost it 0.014 ns. The rest is the
data path, whose last four cells (``sg13g2_a22oi_1``, ``sg13g2_nand4_1``,
``sg13g2_nor4_1``, ``sg13g2_nand2_1``) take 3.26 ns with slews of up to
1.1 ns.

Before and after
----------------

Before is release 2.1's record run (:doc:`release_2_1`). After is the
layout rebuilt at ``4838ede``, which is the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Rebuilt at ``4838ede``
     - Run
   * - ``clk`` gated minus free, slow and fast
     - not measured
     - +0.014, +0.004 ns
     - ``build/checks``
   * - ``sym`` capture registers against the ``clk`` mean, slow
     - not measured
     - -0.044 to +0.017 ns
     - ``build/checks``
   * - Port skew ``clk``, functional and shift, slow
     - 0.079, 0.400 ns
     - 0.079, 0.400 ns
     - ``build/so_base``
   * - Setup, functional and shift, slow
     - +0.085, +0.171 ns
     - +0.085, +0.171 ns
     - ``build/so_base``
   * - Hold, functional and shift, fast
     - +0.107, +0.092 ns
     - +0.107, +0.092 ns
     - ``build/so_base``
   * - ``clk`` insertion delay, slow and fast
     - 2.198, 0.945 ns
     - 2.198, 0.945 ns
     - ``build/flow/views``
   * - Tree buffers, ``clk`` (28 of them the later clocks) and ``pclk``
     - 1,121 and 99
     - 1,121 and 99
     - ``build/flow/route/route.clock.rpt``

The shift mode's port skew of 0.400 ns is the flow's later clock on
``u_window.w2_first`` and the write-data registers, which are scan
registers and so port registers in that mode.

Not checked
-----------

The check was not run at the typical corner, and its limit of 0.05 ns is set from the spread of 2.1's tree rather than
from a path that needs it. The tree without the gates' delay was judged only
with placement estimates. It was not routed or signed off. No full sign-off
was run. The 3.0 floorplan was not available, so the check has only seen
2.1's layout and the fault.
