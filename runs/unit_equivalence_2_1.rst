Unit equivalence of release 2.1 against 2.0
============================================

Each unit that release 2.1 changed was checked against the same unit at
``c4c64c2`` by the make target that runs all changed units (``tools/``) at
commit ``35ab5fe``. iqc_cdc ran again at ``6517104``, where its control rule is
named off; the job is the same.
Every unit was synthesized alone at medium effort and checked with four
threads and a budget of 1200 s. Wall times are those of the equivalence
checker alone; synthesis took 0.3 to 2.8 s a unit.

Settings
--------

``paired`` pairs every register by name and proves the unit in every state.
``replace`` holds ``rst_n`` (and ``apb_rst_n``) low for three cycles and
proves the outputs alike from there, with every other input free.

The control rule is off for every unit that gained a clock gate. The new gates
are the kit's latch-based ``sg13g2_slgcp_1`` behind ``iqc_clock_gate``, which
cannot pass a pulse from a settling enable. With the rule on, iqc_dc, iqc_wlc
and iqc_logger stop as inconclusive at the first reader of a gate enable.

iqc_nco and iqc_cdc cannot be proved paired even at ``c4c64c2`` against
itself. In iqc_nco synthesis drops bit 0 of ``g_stage[3].g_residual.z`` and
``g_stage[4].g_x.x``, which are constant. In iqc_cdc the clear of the
handshake registers is ``rst_n & apb_rst_clk_n``, which the paired claim
refuses as a control. Both therefore use ``replace``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Claim, control rule
     - Verdict
     - Check (s)
     - Reason
   * - iqc_dc
     - paired, off
     - equivalent
     - 0.4
     - ``p2_shift`` gated on a change of its value (``5c733f2``)
   * - iqc_cdc
     - replace, off
     - equivalent
     - 4.7
     - the read address gate opens on the registers' own load condition
       (``c0e60f6``)
   * - iqc_nco
     - replace, off
     - equivalent
     - 2.6
     - ``word_shift`` gated on a change of its value (``bc44b65``)
   * - iqc_wlc
     - paired, off
     - equivalent
     - 12.9
     - the setting chain gated on a difference from its source (``06a51a5``)
   * - iqc_logger
     - paired, off
     - equivalent
     - 3.1
     - the write and read gates hold under the unit's own state
       (``adc0a0a``, ``53395da``)
   * - iqc_window
     - replace, off
     - not equivalent
     - 1.8
     - event-enabled gates; see below
   * - iqc_derotator
     - replace, on
     - not equivalent
     - 0.9
     - the result wait needs the branch slot order; see below
   * - iqc_gi_corr
     - replace, off
     - not equivalent
     - 46.9
     - the slot gate needs the configuration restart; see below

The three failures were traced with the checker's waveform and its full list
of differing points (1000 differences allowed). Every differing register is
behind an event-enabled gate, or is fed by one. None of them is behind a gate
whose enable compares a value with its next value, so none of them points to a
design difference.

iqc_window
   The first difference is at the write data of the window SRAM of branch 0,
   at the first edge after reset. In 2.0, ``captured`` loads the SRAM's read
   data at every edge. In 2.1 it loads only after a read, behind
   ``g_ram[*].u_capture_gate`` (``f35faf6``). The SRAM is a box, so its read
   data is free at every edge, and its write data pins are compared even when
   it does not write (``window_write`` is low in the trace). The other
   differing points are ``captured``, ``corr_read_data``, ``w1_*`` and
   ``w2_*`` (gates on ``win_valid`` and ``w1_valid``), ``s1_*`` and ``s2_*``
   (the search gate), ``restart_delay`` (the restart gate) and, after the
   search, ``peak_position`` and ``peak_angle``, all from ``b97dfea``. These
   enables cover every change only under the correlator's protocol, which free
   inputs do not follow. No point differs behind the gates on ``leak_delay``,
   ``seen_*`` or ``f1_shift``, whose enables compare values.

iqc_derotator
   The difference reaches ``fft_i`` through ``g_wait[*].result`` and the
   banks. In the trace ``y_branch`` runs 1, 2, 2, 3, 0, 1, 2, so a branch
   comes back sooner than four cycles later. In 2.0 the result moves down one
   line and the bank takes the last stage. In 2.1 each branch has one entry,
   which ``8f6e92b`` reads four cycles after the write, on the grounds that
   the branch slots repeat every four cycles. So the entry is right only in
   slot order, which the unit's inputs do not impose.

iqc_gi_corr
   All 48 differing points are ``period_slot`` and ``guard_slot`` (the slot
   gate of ``6f2f89e`` and ``647c1c7``, opened by ``cfg_restart``) and the
   ``b_*``, ``missing_spoiled`` and ``complete`` registers after them. With
   ``cfg`` free, ``nlog2`` and ``guard`` change without ``cfg_restart``. In
   a second run, every ``cfg`` bit was held at its reset value as a diagnostic
   (not a claim). The checker then found no run in which the designs part,
   but it used up its share of the budget after 531 s and gave no proof. The
   rebuilt sample wait (``7894662``) is therefore neither proved nor refuted
   from reset within the budget.

Checks of the check
-------------------

- The fault target: caught, exit 1, not equivalent (iqc_dc, paired, rule
  off, with the planted enable of ``tests/faults/unit_gate_enable.patch``). The same patch under
  ``replace`` is also not equivalent.
- The exact target (``tests/faults/unit_gate_exact.patch``): equivalent, exit 0.
- iqc_dc paired with the rule on: inconclusive, exit 2, so the rule setting
  is what makes the difference.
- A control rule other than ``on`` or ``off`` stops the run with exit 10.

What is not covered
-------------------

Passes with the control rule off do not look for glitches on the new gated
clocks. The glitch-free gate cell is the reason this is safe. The three failing
units can be proved only with an assumption about the inputs that their
neighbours supply, and the job file has no way to state one except holding an
input constant. For these units the lockstep against ``c4c64c2`` is the
evidence at block level: ``make -j3 lockstep LOCKSTEP_SEEDS="1 2 3"``
passed 3 seeds of 500,000 ``clk`` cycles in 23 s.
