Release 1.2 at 6.667 ns, and the first layout of release 2.0
============================================================

Release 2.0 clocks the core at 150 MHz. Before changing anything we timed
release 1.2's routed layout with the clock at 6.667 ns, to see what limits
it, and then built the unchanged RTL again at the new period.

Release 1.2 at the grade
------------------------

Release 1.2 was rebuilt from commit ``ed509ed`` (``make eco12`` on a clean
build) and its final layout timed with ``make grade-timing
GRADE_BUILD=build/eco12 GRADE_PERIOD=6.667``, which reads the views' slow
SPEF and groups every endpoint by the unit and kind of its worst path.

.. code-block:: text

   period 6.667 ns: 172 endpoints read below +0.000 ns, of 2269 listed within 1 ns
   clocks       from         to           kind              ends   worst  worst path
   clk->clk     u_window     u_window     SRAM A_DIN          66  -0.460  u_window.captured -> u_window.g_ram[0].u_ram.u_macro
   clk->clk     port sym_data u_gi_corr    input               19  -0.418  sym_data -> u_gi_corr.ag_operand
   clk->clk     u_window     u_window     register             7  -0.267  u_window.cordic_step -> u_window.cordic_z
   clk->clk     u_nco        u_nco        register            22  -0.211  u_nco.g_stage[2].g_residual.z -> u_nco.g_stage[3].g_x.x
   clk->clk     u_dc         u_logger     register             9  -0.169  u_dc.x_i -> u_logger.y_amplitude
   clk->clk     u_wlc        u_wlc        register            10  -0.123  u_wlc.g_p5_tap[0]... -> u_wlc.g_branch[0].bank_tap_i
   clk->clk     u_gi_corr    u_gi_corr    register            10  -0.112  u_gi_corr.ag_operand -> u_gi_corr.b_remove_q
   clk->clk     u_ingress    u_nco        register            13  -0.087  u_ingress.slot -> u_nco.g_branch[1].bank_phase

Every miss is a one-cycle path whose logic fits the 5.26 ns that a stage
has at 6.667 ns (specification, Speed grade of release 2.0). Release 1.2's
netlist was synthesized for 7.30 ns, and the layout's repair stops once a
path meets the period, so these paths were only built as fast as 7.30 ns
asked.

First layout at the grade
-------------------------

With the SDC at 6.667 ns (commit ``c619b91``), synthesis and the whole flow
ran again on the unchanged RTL (``make views``), then ``signoff run
--only slack,electrical`` (``build/so_g20a``) and ``make grade-timing``.

.. list-table::
   :header-rows: 1

   * - Group
     - 1.2 at 6.667 ns
     - First 2.0 layout
   * - Window update into the correlation SRAMs
     - -0.460 ns
     - +0.065 ns
   * - Symbol memory inputs
     - -0.418 ns
     - +0.203 ns
   * - Window CORDIC
     - -0.267 ns
     - +0.294 ns
   * - NCO (from the slot counter)
     - -0.211 ns
     - +0.338 ns
   * - DC to logger amplitude
     - -0.169 ns
     - +0.351 ns
   * - Tap loop (``loop_slack.rpt``)
     - -0.123 ns
     - +0.452 ns
   * - Sign-off setup / hold
     -
     - +0.132 / +0.116 ns
   * - Cells after synthesis
     - 40,342
     - 41,050

No group asked for a pipeline change, so none was made. The window's
update was the one group under +0.2 ns, against +0.324 ns on the reads of
the same SRAMs, which led to the clock schedule (run record *Clock schedule
of release 2.0*). The figures of this table use the views' parasitics,
which read these paths up to 0.07 ns away from sign-off's extraction.
