Hand-off views and their read-back
==================================

``make views`` writes the block's hand-off views from the final layout, and
``make check-views`` reads them back together with the final netlist. This
record gives the results on the layout of commit ``c089b81``, rebuilt with
``make views FLOW_BUILD=build/views/flow FLOW_THREADS=2`` from a copy of the
RTL of that commit. The rebuilt ``final.def``, ``final.v`` and every view
came out byte for byte equal to those in ``build/flow``. The figures are to be
taken again on the release build.

What ``make views`` writes
--------------------------

Every part runs in a session of its own, from ``final.def``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Session
   * - ``iqc.gds``, ``iqc.v``
     - copies of ``final.gds`` and ``final.v``
     - none
   * - ``iqc.lef``
     - 441 signal pins on the die edge, Metal1 to Metal5 blocked over the
       whole block, ``VDD`` and ``VSS`` as TopMetal1 pins
     - layout tool, ``VIEWS_PART=layout``
   * - ``iqc_slow.spef``, ``iqc_fast.spef``
     - parasitics with the flow's rules scaled to max and min RC
     - the same session
   * - ``iqc_slow.lib``, ``iqc_fast.lib``
     - timing models, each with only its own corner's libraries loaded and
       from the SDC without ``set_driving_cell``
     - ``VIEWS_PART=slow``, ``fast``
   * - ``iqc_func.sdc``, ``iqc_shift.sdc``
     - each mode's constraints as written after reading the SDC in that mode
     - ``VIEWS_PART=func``, ``shift``
   * - ``loop_slack.rpt``
     - setup slack of the tap update loop at the slow corner (:doc:`loop_slack`)
     - openroad
   * - ``insertion_delay_slow.rpt``, ``insertion_delay_fast.rpt``
     - clock insertion delay of each clock (:doc:`insertion_delay`)
     - openroad, one a corner

A report that ends in FAIL does not stop ``make views``. Its verdict is
printed at the end of the target, and ``make signoff`` judges it.

How the read-back works
-----------------------

For each corner the check first times the final netlist with that corner's
SPEF (``checks/views_netlist.tcl``) and writes the worst setup and hold slack
of the paths through every port. It then reads the abstract, the timing
model and the netlist's port list together (``checks/views.tcl``) and
holds:

- the pins of the abstract and of the model to the netlist's 441 ports,
- every signal pin of the abstract to the edge and layer that the floorplan
  gives its interface (decimators west, FFT buffers east, symbol memory
  north, everything else south, Metal3 on the west and east edges, Metal4 on
  the others), with 100, 116, 100 and 125 pins on the four edges,
- the supplies to TopMetal1, and the obstructions to Metal1 to Metal5 over
  the whole block,
- the model's slack at every port to the netlist's.

Both sessions read the project's SDC in functional mode, derates included,
with each port's budget counted from the clock at the port instead of the
mean arrival at the registers. The model holds no registers to take a mean
from, so this is the one form of the constraints that both can read. The
slacks are therefore not sign-off's own figures: an input's hold slack is
negative by about the insertion delay, for example. The clocks, ``rst_n``,
``presetn``, ``scan_en`` and ``test_mode`` are left out, since the model
cannot carry the resets' bound, which ignores the clock latency.

The model may read a port up to 50 ps better than the netlist, which is the
hold uncertainty that the constraints keep on both clocks, and up to 100 ps
worse, since pessimism only costs the top some margin. Each mode's SDC is
also read alone against the netlist at the slow corner
(``checks/views_sdc.tcl``), where ``check_setup`` must be clean and the
slack not negative.

Results
-------

``make check-views FLOW_BUILD=build/views/flow`` passes. Worst model and
netlist slack of each interface, and the range of model minus netlist, in ns
(``build/views/flow/views/check_views_slow.log`` and ``check_views_fast.log``):

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - Decimators in
     - 100
     - 2.432 / 2.431 (-0.000 to +0.002)
     - -0.919 / -0.909 (-0.036 to -0.000)
     - 3.303 / 3.302 (+0.000 to +0.001)
     - -0.443 / -0.440 (-0.015 to -0.001)
   * - FFT out
     - 116
     - 1.824 / 1.827 (-0.004 to -0.003)
     - 1.909 / 1.907 (+0.002 to +0.002)
     - 3.198 / 3.199 (-0.002 to -0.001)
     - 0.781 / 0.780 (+0.001 to +0.001)
   * - Symbol memory in
     - 73
     - 3.377 / 3.377 (+0.000 to +0.002)
     - -0.897 / -0.896 (-0.002 to -0.000)
     - 3.242 / 3.241 (+0.000 to +0.001)
     - -0.438 / -0.437 (-0.001 to -0.000)
   * - Symbol memory out
     - 27
     - 0.217 / 0.218 (-0.003 to -0.001)
     - 1.971 / 1.969 (+0.001 to +0.002)
     - 1.945 / 1.947 (-0.002 to -0.001)
     - 0.804 / 0.803 (+0.001 to +0.001)
   * - Tracker in
     - 22
     - 3.430 / 3.428 (-0.001 to +0.002)
     - -0.939 / -0.937 (-0.002 to -0.002)
     - 3.241 / 3.240 (-0.001 to +0.001)
     - -0.420 / -0.419 (-0.001 to -0.001)
   * - APB in (``pclk``)
     - 47
     - 6.426 / 6.422 (+0.002 to +0.008)
     - -0.362 / -0.348 (-0.055 to -0.008)
     - 8.921 / 8.918 (+0.000 to +0.005)
     - -0.167 / -0.161 (-0.022 to -0.005)
   * - APB out (``pclk``)
     - 34
     - 8.765 / 8.776 (-0.010 to -0.010)
     - 1.287 / 1.279 (+0.008 to +0.008)
     - 9.765 / 9.770 (-0.006 to -0.006)
     - 0.475 / 0.470 (+0.004 to +0.004)
   * - Scan in, scan out
     - 8, 8
     - 5.481 / 5.480, 2.143 / 2.146
     - -0.877 / -0.876, 1.350 / 1.342
     - 5.419 / 5.418, 4.046 / 4.047
     - -0.442 / -0.441, 0.505 / 0.500

.. code-block:: text

   check_views: slow lef pins west 100 east 116 north 100 south 125, 0 off their edge or layer, supplies {VDD 132} {VSS 129}
   check_views: slow lef blocked over the block: Metal1 Metal2 Metal3 Metal4 Metal5
   check_views: slow liberty 441 pins, netlist 441 ports, 0 missing, 0 extra
   check_views: slow model minus netlist slack -0.055 to +0.008 ns over 868 slacks, allowed -0.100 to +0.050 ns
   check_views: fast model minus netlist slack -0.022 to +0.005 ns over 868 slacks, allowed -0.100 to +0.050 ns
   check_views: func slow corner worst setup slack 0.435 ns, hold 0.408 ns
   check_views: shift slow corner worst setup slack 0.447 ns, hold 0.156 ns
   check_views: PASS

The model reads no port more than 8 ps better than the netlist. It reads the
hold of three inputs with a large fanout well below it at the slow corner:
``apb_write`` by 55 ps, ``apb_sel`` by 40 ps and ``dec_valid[0]`` by 36 ps.

The netlist session against sign-off
------------------------------------

To see how far the views' own parasitics stand from sign-off's extraction,
the netlist session was run by hand with ``CHECK_MEAN_REFERENCE=1``, which
reads the constraints as sign-off does, and its slacks at the 185 outputs
were compared with the endpoint slacks of ``signoff run signoff/iqc.toml
--only slack --out build/views/so_slack -j 2`` (``timing/func/*/sta.tsv``)
on the same layout. That run passed its 42 items. Inputs are left out of
this comparison, since sign-off lists only each endpoint's worst start.

.. list-table::
   :header-rows: 1

   * - Outputs, functional mode
     - Netlist session
     - Sign-off
     - Largest difference
   * - Worst setup, slow
     - 1.729 ns (``sym_req_branch[1]``)
     - 1.693 ns
     - 0.044 ns (``scan_out[3]``)
   * - Worst hold, slow
     - 0.534 ns (``apb_rdata[4]``)
     - 0.518 ns
     - 0.038 ns (``scan_out[3]``)
   * - Worst setup, fast
     - 2.584 ns (``sym_req_branch[1]``)
     - 2.578 ns
     - 0.009 ns (``apb_ready``)
   * - Worst hold, fast
     - 0.160 ns (``apb_rdata[29]``)
     - 0.154 ns
     - 0.007 ns (``apb_ready``)

The mode SDCs read at the slow corner give a worst setup slack of 0.435 ns
(func) and 0.447 ns (shift, recovery included), against sign-off's 0.410 ns
and 0.481 ns in the same run.

Fault runs
----------

``make check-views-fault FLOW_BUILD=build/views/flow`` plants two faults in
copies of the views, and the check fails on each at the planted item
(``build/views/flow/views/faults/``):

.. code-block:: text

   check_views failed on the fault fast_output:
   check_views: slow FAIL fft_i[0] setup slack model 2.102, netlist 1.895 ns
   check_views: slow FAIL fft_i[0] hold slack model 1.818, netlist 2.006 ns
   check_views failed on the fault moved_pin:
   check_views: slow FAIL pin dec_i[0] is on the edge {east} on {Metal3}, not west on Metal3
   check_views: slow FAIL lef pins west 99 east 117 north 100 south 125 with 1 off their edge or layer, expected west 100 east 116 north 100 south 125

The first takes 0.2 ns off every value of the clock-to-output tables of
``fft_i[0]`` in the slow model. The second moves ``dec_i[0]`` of the abstract
to the east edge. A first version of the second fault also rewrote the
pin's ``DIRECTION`` line, and the check then stopped on a LEF parse error
instead, so the target now also requires the failure to name the planted
pin or port.

Findings
--------

- The models carry the 5% derate in their setup and hold arcs but not in
  their delay arcs. A top that applies the constraints' derates to the
  block's cell, as the check does, times it as the netlist. Without them,
  the model's clock-to-output of ``fft_i[0]`` at the slow corner reads
  2.181 ns late and 2.168 ns early, where the derated netlist has 2.289 and
  2.059 ns, so a top without the derate would see the block's output hold
  about 0.11 ns too good. These four figures come from sessions run by hand
  on ``build/views/flow/views`` with and without the derates.
- The hold arcs of the inputs with the largest fanout are up to 55 ps
  pessimistic at the slow corner (above).
- The views' slow parasitics differ from sign-off's extraction by up to
  44 ps on output paths, and the netlist session reads the worst output
  36 ps better than sign-off. The fast corner agrees within 9 ps.
- The mode SDCs give each port budget a ``-reference_pin``, chosen once at
  the slow corner by the layout tool's copy of the sign-off helper
  (``u_cdc.corr_read_address[4]`` for ``clk``, ``u_cdc.held_cfg[186]`` for
  ``pclk``). Sign-off picks its own register at each corner
  (``u_wlc.g_branch[0].bank_tap_i[1]`` and ``u_cdc.held_select[5]`` at the
  slow one), so a top reading these SDCs at the fast corner counts the
  budgets from a register that is not the one nearest the mean there.
- ``apb_enable`` is not connected in the netlist, and the model has no arc
  for it, as intended. The timer still gives the netlist's port a slack
  (-9 ns), so the check counts a port that reaches no pin as one without
  paths.

Not checked
-----------

- The abstract has not been placed and routed to in a top. Its obstruction
  covers the pins' area too, as the layout tool writes it.
- The antenna figures of the abstract, and the GDS against the abstract.
  ``iqc.gds`` is a byte copy of the GDS that sign-off's DRC and LVS read.
- The clocks, resets and test controls of the model, and any model of shift
  mode or of the typical corner, which are not written.
- The comparison with sign-off's own figures is by hand and not part of
  ``make check-views``.
