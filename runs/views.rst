Hand-off views and their read-back
==================================

``make views`` writes the block's hand-off views from the final layout, and
``make check-views`` reads them back together with the final netlist. The
first section records release 2.0's change to the timing models. The
sections after it give the results of release 1.2 on the layout of commit
``c14f521``, built from a clean ``build/flow`` by ``make signoff``, which
runs ``make check-views`` among its own checks and writes its logs into
``build/flow/views``.

Release 2.0: the derate in the delay arcs
-----------------------------------------

In release 1.2 the timing models carried the constraints' 5% derate in their
setup and hold arcs but not in their delay arcs, so the chip had to put the
same derate on the block's cell. In 2.0 the delay arcs of both models carry
it too, and the chip times the block's instance without a derate of its own.
Every figure below is from one final layout, built by the flow scripts of
commit ``b127191`` (``make views`` at the later commits reported every
layout stage up to date).

We first looked at what the model writer does with the derate. The model
part of ``flow/views.tcl`` was run outside make once a corner from the SDC
with its four ``set_timing_derate`` lines, and once without them. At the
slow corner a third run set the same factors on every library cell and
instance instead. The models and their comparisons (``*_compare.txt``) are
in ``build/flow/views/derate_experiment/``.

.. list-table::
   :header-rows: 1

   * - Arcs
     - Slow, with minus without the derate
     - Fast, with minus without the derate
   * - Clock-to-output, 185 outputs, an early and a late group each
     - 0 of 20,608 values differ
     - 0 of 20,636 values differ
   * - Setup and hold
     - +0.044 to +0.294 ns
     - +0.019 to +0.120 ns
   * - Minimum period of ``clk``
     - 6.603 against 6.162 ns
     - 2.829 against 2.651 ns
   * - Clock tree (insertion delay)
     - 0 values differ
     - 0 values differ

The factors set on cells and instances left the delay arcs unchanged as
well. There is no input-to-output arc, since every port is registered. The
writer puts the early times in the group with an ``sdf_cond`` and the late
times in the other.

The chip times setup with the slow view, from its late arcs, and hold with
the fast view, from its early arcs, so the slow view's late arcs need 1.05
and the fast view's early arcs 0.95. We scale both groups in both views,
because the block's own sign-off also checks hold at the slow corner and the
check arcs of both views already carry both factors.

Each model session now writes the writer's output as ``model_<corner>.lib``
and runs ``flow/derate_model.py`` on it. The script multiplies the
``cell_rise`` and ``cell_fall`` tables of every delay arc by the early or
late factor of the SDC that the session read, and writes
``iqc_<corner>.lib`` with the factors in the library comment. Transition
tables, check arcs and clock tree arcs stay as written. The script stops,
and leaves no ``iqc_<corner>.lib``, on a derate other than one design-wide
factor for cells and nets, on a timing type it does not know, on a table
whose number of values differs from its template, on an early group above
its late one, and on a model whose comment is not empty (scaled already).

``checks/views.tcl`` now sets a derate of 1.0 on the model's instance, as
the chip will, and compares each output's latest and earliest arrival (the
block's clock-to-output, clock tree included) with the netlist timed with
the same corner's SPEF and the derates on. They may differ by 15 ps either
way, about half the derate on the shortest arc. The slack comparison keeps
its limits of -100 and +50 ps.

Clock-to-output in ns, late / early, with the constraints' output load:

.. list-table::
   :header-rows: 1

   * - Output
     - Corner
     - Writer's model
     - 2.0 model
     - Netlist, derated
   * - ``fft_i[0]``
     - slow
     - 2.226 / 2.210
     - 2.336 / 2.101
     - 2.331 / 2.098
   * - ``sym_req_branch[0]``
     - slow
     - 2.834 / 2.755
     - 2.974 / 2.619
     - 2.971 / 2.616
   * - ``apb_rdata[0]``
     - slow
     - 1.389 / 1.374
     - 1.455 / 1.308
     - 1.447 / 1.301
   * - ``fft_q[0]``
     - fast
     - 0.898 / 0.894
     - 0.943 / 0.850
     - 0.941 / 0.849
   * - ``apb_rdata[0]``
     - fast
     - 0.561 / 0.556
     - 0.588 / 0.530
     - 0.583 / 0.526

The 2.0 model and the netlist figures are from ``make check-views`` at
commit ``5f1dbbd`` (``build/flow/views/check_views_<corner>_model.txt`` and
``check_views_<corner>_netlist.txt``). The writer's model figures are from
``checks/views.tcl`` run outside make with ``CHECK_LIB`` set to
``model_<corner>.lib`` (``model_<corner>.figures.txt``). The summary lines
of the two runs:

.. code-block:: text

   make check-views, 2.0 models:
   check_views: slow model minus netlist slack -0.035 to +0.006 ns over 868 figures, allowed -0.100 to +0.050 ns
   check_views: slow model minus netlist clock-to-output +0.002 to +0.008 ns over 370 figures, allowed -0.015 to +0.015 ns
   check_views: slow shortest clock-to-output in the netlist 1.298 ns
   check_views: fast model minus netlist slack -0.014 to +0.004 ns over 868 figures, allowed -0.100 to +0.050 ns
   check_views: fast model minus netlist clock-to-output +0.001 to +0.005 ns over 370 figures, allowed -0.015 to +0.015 ns
   check_views: fast shortest clock-to-output in the netlist 0.526 ns
   check_views: PASS

   checks/views.tcl on the writer's models (check_views_writer_slow.log, _fast.log):
   check_views: slow model minus netlist slack -0.035 to +0.153 ns over 868 figures, allowed -0.100 to +0.050 ns
   check_views: slow model minus netlist clock-to-output -0.153 to +0.152 ns over 370 figures, allowed -0.015 to +0.015 ns
   check_views: slow FAIL (740)
   check_views: fast model minus netlist slack -0.014 to +0.059 ns over 868 figures, allowed -0.100 to +0.050 ns
   check_views: fast model minus netlist clock-to-output -0.059 to +0.058 ns over 370 figures, allowed -0.015 to +0.015 ns
   check_views: fast FAIL (390)

With the writer's models a chip without a derate on the block would read
the outputs' setup and hold up to 0.153 ns better than the block's own
timing at the slow corner and 0.059 ns at the fast one. At the fast corner
the slack comparison alone fails on only 12 of the 185 outputs, which is why
the clock-to-output comparison was added. The input slacks, which come from
the check arcs, are the same with both models.

``make check-views-fault`` at commit ``5f1dbbd`` failed on each of its four
faults at the planted item (``build/flow/views/faults/``):

.. code-block:: text

   check_views failed on the fault fast_output:
   check_views: slow FAIL fft_i[0] setup slack model 1.411, netlist 1.216 ns
   check_views: slow FAIL fft_i[0] late delay model 2.136, netlist 2.331 ns
   check_views failed on the fault plain_output:
   check_views: fast FAIL fft_q[0] late delay model 0.898, netlist 0.941 ns
   check_views: fast FAIL fft_q[0] early delay model 0.894, netlist 0.849 ns
   check_views failed on the fault moved_pin:
   check_views: slow FAIL pin dec_i[0] is on the edge {east} on {Metal3}, not west on Metal3
   derate_model failed on the fault short_table:
   derate_model: FAIL build/flow/views/faults/short_table.lib: pin apb_ready, line 4596: cell_rise holds 27 values, its template template_1 28

``plain_output`` puts the writer's ``fft_q[0]`` into the fast model, and
only the clock-to-output comparison fails on it. ``short_table`` takes one
value out of the first delay table of the writer's slow model.

Not checked in this change:

- The clock tree arcs stay without the derate, and no check compares them
  with the netlist. The insertion delay reports carry the derated figures.
- The tolerance of 15 ps only tells a missing derate on arcs longer than
  about 0.3 ns, and the check prints the shortest arc but does not fail on
  a shorter one.
- Sign-off was not run again, since the layout is unchanged, and the
  sections below were not redone on this layout.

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
(``checks/views_sdc.tcl``), where the slack must not be negative and
``check_setup`` must report nothing but, in functional mode, the missing
input delay of ``rst_n`` and ``presetn``, which carry a bound from the pins
there instead.

Results
-------

``make check-views`` passes within ``make signoff`` (``check_views: PASS``,
138 s in ``build/signoff/summary.txt``). Worst model and netlist slack of each
interface, and the range of model minus netlist, in ns
(``build/flow/views/check_views_slow.log`` and ``check_views_fast.log``):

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
     - 2.514 / 2.512 (-0.003 to +0.002)
     - -0.935 / -0.927 (-0.010 to +0.001)
     - 3.324 / 3.323 (-0.002 to +0.001)
     - -0.459 / -0.456 (-0.003 to +0.001)
   * - FFT out
     - 116
     - 1.850 / 1.854 (-0.004 to -0.003)
     - 1.922 / 1.920 (+0.002 to +0.002)
     - 3.193 / 3.194 (-0.002 to -0.001)
     - 0.794 / 0.793 (+0.001 to +0.001)
   * - Symbol memory in
     - 73
     - 3.423 / 3.421 (+0.001 to +0.002)
     - -0.913 / -0.911 (-0.002 to -0.001)
     - 3.258 / 3.257 (+0.001 to +0.001)
     - -0.456 / -0.455 (-0.001 to -0.001)
   * - Symbol memory out
     - 27
     - -0.168 / -0.165 (-0.003 to -0.002)
     - 1.971 / 1.969 (+0.002 to +0.002)
     - 1.826 / 1.828 (-0.002 to -0.001)
     - 0.796 / 0.795 (+0.001 to +0.001)
   * - Tracker in
     - 22
     - 3.431 / 3.429 (-0.001 to +0.002)
     - -0.959 / -0.957 (-0.002 to -0.001)
     - 3.266 / 3.265 (-0.001 to +0.001)
     - -0.457 / -0.456 (-0.001 to -0.001)
   * - APB in (``pclk``)
     - 47
     - 6.757 / 6.751 (+0.000 to +0.007)
     - -0.408 / -0.400 (-0.058 to -0.007)
     - 9.053 / 9.050 (+0.000 to +0.004)
     - -0.186 / -0.182 (-0.028 to -0.005)
   * - APB out (``pclk``)
     - 34
     - 8.699 / 8.708 (-0.010 to -0.009)
     - 1.365 / 1.358 (+0.007 to +0.008)
     - 9.735 / 9.740 (-0.005 to -0.005)
     - 0.506 / 0.502 (+0.004 to +0.004)
   * - Scan in, scan out
     - 8, 8
     - 5.579 / 5.578, 1.950 / 1.953
     - -0.948 / -0.946, 1.418 / 1.410
     - 5.492 / 5.491, 3.949 / 3.951
     - -0.451 / -0.450, 0.524 / 0.521

.. code-block:: text

   check_views: slow lef pins west 100 east 116 north 100 south 125, 0 off their edge or layer, supplies {VDD 132} {VSS 129}
   check_views: slow lef blocked over the block: Metal1 Metal2 Metal3 Metal4 Metal5
   check_views: slow liberty 441 pins, netlist 441 ports, 0 missing, 0 extra
   check_views: slow model minus netlist slack -0.058 to +0.008 ns over 868 slacks, allowed -0.100 to +0.050 ns
   check_views: fast model minus netlist slack -0.028 to +0.004 ns over 868 slacks, allowed -0.100 to +0.050 ns
   check_views: func check_setup clean but for the resets' input delay
   check_views: func slow corner worst setup slack 0.573 ns, hold 0.382 ns
   check_views: shift check_setup clean
   check_views: shift slow corner worst setup slack 0.361 ns, hold 0.138 ns
   check_views: PASS

The model reads no port more than 8 ps better than the netlist. It reads the
hold of two inputs with a large fanout well below it at the slow corner,
``apb_write`` by 58 ps and ``apb_sel`` by 48 ps, and no other port by more
than 16 ps. These per-port figures come from a session run outside make that
writes the model's slack at every port (``build/refresh/model_slow.txt``).

The symbol memory outputs read a negative setup slack at the slow corner,
-0.168 ns in the model and -0.165 ns in the netlist. This is not a miss. The
check counts each budget from the clock at the port, so the whole insertion
delay (about 1.5 ns) comes off an output's setup slack. Counted from the mean
arrival, as sign-off and the mode SDCs count it, the same ports have 1.316 ns
(``sym_req_branch[0]``, below).

The netlist session against sign-off
------------------------------------

To see how far the views' own parasitics stand from sign-off's extraction,
the netlist session was run outside make with ``CHECK_MEAN_REFERENCE=1``, which
reads the constraints as sign-off does, and its slacks at the 185 outputs
were compared with the endpoint slacks of the sign-off run in ``make
signoff`` on the same layout (``build/signoff/iqc/timing/func/*/sta.tsv``),
whose slack step passed its 42 items. The hand runs wrote
``build/refresh/netlist_mean_slow.txt`` and ``netlist_mean_fast.txt``.
Inputs are left out of this comparison, since sign-off lists only each
endpoint's worst start.

.. list-table::
   :header-rows: 1

   * - Outputs, functional mode
     - Netlist session
     - Sign-off
     - Largest difference
   * - Worst setup, slow
     - 1.370 ns (``sym_req_branch[0]``)
     - 1.316 ns
     - 0.055 ns (``sym_req_branch[0]``)
   * - Worst hold, slow
     - 0.532 ns (``fft_i[28]``)
     - 0.542 ns
     - 0.045 ns (``sym_req_branch[0]``)
   * - Worst setup, fast
     - 2.493 ns (``sym_req_branch[0]``)
     - 2.479 ns
     - 0.017 ns (``sym_req_data[2]``)
   * - Worst hold, fast
     - 0.173 ns (``apb_rdata[15]``)
     - 0.179 ns
     - 0.015 ns (``scan_out[6]``)

The mode SDCs read at the slow corner give a worst setup slack of 0.573 ns
(func) and 0.361 ns (shift, recovery included), against sign-off's 0.648 ns
and 0.391 ns in the same run (``build/signoff/iqc/report.json``).

Fault runs
----------

On the layout of commit ``c089b81``, ``make check-views-fault
FLOW_BUILD=build/views/flow`` planted two faults in copies of the views, and
the check failed on each at the planted item
(``build/views/flow/views/faults/``). They were not run again on
``c14f521``.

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
  their delay arcs (fixed in release 2.0, first section). A top that applies the constraints' derates to the
  block's cell, as the check does, times it as the netlist. Without them,
  the model's clock-to-output of ``fft_i[0]`` at the slow corner reads
  2.181 ns late and 2.168 ns early, where the derated netlist has 2.289 and
  2.059 ns, so a top without the derate would see the block's output hold
  about 0.11 ns too good. These four figures come from sessions run outside make
  on the views of commit ``c089b81`` with and without the derates, and were
  not taken again.
- The hold arcs of the inputs with the largest fanout are up to 58 ps
  pessimistic at the slow corner (above).
- The views' slow parasitics differ from sign-off's extraction by up to
  55 ps on output paths, and the netlist session reads the worst output
  54 ps better than sign-off. The fast corner agrees within 17 ps.
- The mode SDCs give each port budget a ``-reference_pin``, chosen once at
  the slow corner when the layout tool read the constraints, which source
  sign-off's SDC procedures (``u_gi_corr.g_timing[2].bank[40]`` for ``clk``,
  ``u_cdc.held_cfg[206]`` for ``pclk``). Sign-off picks its own register at
  each corner (``u_gi_corr.g_sum[1].bank_q[4]`` and ``u_cdc.held_cfg[148]``
  at the slow one, ``u_gi_corr.g_sum[2].bank_q[3]`` and
  ``u_cdc.held_cfg[77]`` at the fast one), so a top reading these SDCs at
  the fast corner counts the budgets from a register that is not the one
  nearest the mean there.
- ``apb_enable`` is not connected in the netlist, and the model has no arc
  for it, as intended. The timer still gives the netlist's port a slack, so
  the check counts a port that reaches no pin as one without paths.

Not checked
-----------

- The abstract has not been placed and routed to in a top. Its obstruction
  covers the pins' area too, as the layout tool writes it.
- The antenna figures of the abstract, and the GDS against the abstract.
  ``iqc.gds`` is a byte copy of the GDS that sign-off's DRC and LVS read.
- The clocks, resets and test controls of the model, and any model of shift
  mode or of the typical corner, which are not written.
- The comparison with sign-off's own figures is made outside make and is not part of
  ``make check-views``.
- The fault runs and the sessions with and without the derates were not
  repeated on the layout of ``c14f521``.

Release 3.0: the cell name of the views
---------------------------------------

Release 2.1 stays in use beside 3.0, with the same pins and another outline,
and its views name the cell ``iqc``. When we read 2.1's abstract and a copy
of it with another ``SIZE`` into openroad, both files were reported as read,
and the first macro was kept without a warning. A chip that loads both sets
could therefore place one release and time the other. The views of 3.0 are
named ``iqc_3_0`` (``view_cell`` in ``flow/settings.tcl``), and the RTL top,
the final layout and the synthesized netlist, which sign-off reads, keep
``iqc``.

The run used the final layout of release 2.1. The stages from synthesis to
``final`` were copied from the release build of ``1d77fb6``, and the views
and checks were run at ``6cdca16``. ``make views`` reran floorplan to ECO,
since ``flow/settings.tcl`` is an input of each, and they gave the same
``eco.def`` (the GDS stage, keyed on its content, stayed up to date). Line
by line, each view differs from release 2.1's only where it names the cell.

.. list-table::
   :header-rows: 1

   * - View
     - Release 2.1
     - This run
   * - Layout
     - ``iqc.gds``, top cell ``iqc``
     - ``iqc_3_0.gds``, top cell ``iqc_3_0``, otherwise equal to
       ``final.gds`` (275 cells, 652,627 shapes)
   * - Abstract
     - ``iqc.lef``, ``MACRO iqc``, 1562.4 x 1564.92 um
     - ``iqc_3_0.lef``, ``MACRO iqc_3_0``, ``SIZE`` equal to the final die
   * - Timing models
     - library ``iqc_slow`` and ``iqc_fast``, cell ``iqc``
     - library ``iqc_3_0_slow`` and ``iqc_3_0_fast``, cell ``iqc_3_0``
   * - Netlist
     - ``module iqc``
     - ``module iqc_3_0``, otherwise ``final.v``
   * - Parasitics
     - ``*DESIGN "iqc"``
     - ``*DESIGN "iqc_3_0"``
   * - Constraints
     - ``current_design iqc``
     - ``current_design iqc_3_0``

``make check-views`` passed. Its new first part, ``checks/views_identity.py``,
ended with ``check_views: identity PASS``, and the other parts gave the same
figures as for 2.1 (``func slow corner worst setup slack 0.115 ns, hold
0.376 ns``). The loop slack and insertion delay reports, which read the
renamed parasitics with ``final.def``, equal those of release 2.1 but for
the file name in their header. ``make check-views-fault`` failed at each of
its seven faults, three of them new:

.. code-block:: text

   check_views: identity FAIL lef MACRO ['iqc'], FOREIGN ['iqc'], END ['iqc'] in build/flow/views/faults/old_name.lef, expected iqc_3_0
   check_views: identity FAIL gds build/flow/final/final.gds has the top cells ['iqc'], expected iqc_3_0
   check_views: identity FAIL gds build/flow/views/faults/lost_shape.gds differs from build/flow/final/final.gds in more than the top cell's name

``make view-changes`` writes what a chip moving from one release to another
must know. We tried it on release 2.0 against 2.1, from their release
builds, with sign-off's report, the vectorless summary and the feed points
of each:

.. list-table::
   :header-rows: 1

   * - Table
     - 2.0 against 2.1
   * - Outline, signal pins, supply straps, feed points
     - unchanged, 441 signal pins in place
   * - Latest ``clk`` insertion delay, slow and fast
     - 2.045 to 2.198 ns, 0.847 to 0.945 ns
   * - Latest ``pclk`` insertion delay, slow and fast
     - 0.836 to 0.812 ns, 0.359 to 0.347 ns
   * - Timing tables moved by more than 20 ps, slow and fast
     - 2095 and 1524 of 2494
   * - Workload and vectorless power
     - 53.70 to 46.11 mW, 389.0 to 345.0 mW

Most of the large changes sit at the far end of the tables, where the
slews reach 2.5 ns (``dec_q[34]`` setup, fall: 0.436 to -0.553 ns). ``make
view-changes-fault`` cut the slow model in half and stopped the generator
with ``unexpected end of file``. A sign-off report of 2.0 given with 2.1's
DEF stopped it too, because the report names the DEF it read by its digest.

Sign-off reads the same files as before. ``signoff run signoff/iqc.toml
--only slack,electrical -j 4 --out build/so_views`` on this build passed both
parts, with setup slack 0.085 ns and hold slack 0.092 ns, the figures of
release 2.1's sign-off report, which names the same ``final.def`` by its
digest. ``make view-changes`` of release 2.1 against this build found no
change: 0 of 2494 timing tables moved at either corner, and the outline,
pins, straps, insertion delay and vectorless power (345.0 mW) are equal. The
workload power of the build reads as not run by sign-off, because that run
left power out.

Not checked: a chip flow reading both sets of views, beyond the openroad
trial above, and a top that reads the SPEF under ``read_spef -path``. The
tables of 2.1 against 3.0 wait for 3.0's layout.
