Tap update loop slack
=====================

The tap update of the image canceller closes in exactly four stages (P2 to
P5), and the specification allows no multicycle exception on it. Its setup
slack is measured by ``checks/loop_slack.tcl`` at the slow corner in
functional mode, on the final layout with the slow SPEF of the views, and
``make views`` writes the result to ``loop_slack.rpt`` in the views folder.
The script also reads the full report of the worst tap path and fails unless
that path is in the ``clk`` group with its capture edge exactly one period
after its launch edge, so an exception on the loop cannot pass unseen.

Layout of commit ``c089b81``, from ``make views
FLOW_BUILD=build/views/flow FLOW_THREADS=2`` (the same ``final.def`` as
``build/flow``). The figures are to be taken again on the release build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack to the tap registers (144 inputs)
     - +0.631 ns
   * - Worst setup slack in the whole corrector (570 inputs)
     - +0.599 ns
   * - Capture edge of the worst tap path
     - 7.30 ns after launch, path group ``clk``

From ``build/views/flow/views/loop_slack.rpt``:

.. code-block:: text

   loop_slack: taps 0.631 ns
   loop_slack: corrector 0.599 ns
   loop_slack: taps captured one period (7.30 ns) after launch, path group clk

   Endpoint                                Delay    Delay    Slack
   u_wlc.g_branch[1].bank_tap_i[5]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    8.169    7.539    0.631 (MET)
   u_wlc.g_branch[1].bank_tap_i[9]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    8.154    7.519    0.635 (MET)
   u_wlc.g_branch[1].bank_tap_i[0]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    8.151    7.514    0.637 (MET)

   Startpoint: u_wlc.p5_mu_shift[1]$_DFF_PP0_
   Endpoint: u_wlc.g_branch[1].bank_tap_i[5]$_DFF_PP0_
      1.490 ^ u_wlc.p5_mu_shift[1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      7.539   data arrival time
      7.300    7.300   clock clk (rise edge)
      8.643 ^ u_wlc.g_branch[1].bank_tap_i[5]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      8.169   data required time
      0.631   slack (MET)

The worst tap path starts at the step size register of P5 and runs through
about 30 cells of the update arithmetic into the tap bank, whose clock comes
through the bank's clock gate (``u_tap_gate``).

Fault runs
----------

Each was run once by hand on the same layout and must fail:

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - ``CHECK_PERIOD=6.6`` (shorter clock)
     - ``loop_slack: taps -0.069 ns``, ``corrector -0.101 ns``, FAIL, exit 1
   * - ``CHECK_EXTRA_SDC`` with ``set_multicycle_path 2 -setup`` to the tap
       registers
     - ``FAIL worst tap path is in group 'clk' with clock edges {0.000
       14.600}``, exit 1

Logs in ``build/views/checks/faults/loop_period.log`` and
``loop_multicycle.log``.

Not covered
-----------

The slack is taken with the parasitics that ``make views`` extracts, not with
sign-off's own extraction. At the slow corner the two agree on port paths
within 45 ps (see :doc:`views`). Hold on the loop is not part of this check.
It is covered by sign-off's hold items.
