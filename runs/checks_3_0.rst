Checks of the stated outcomes of release 3.0
============================================

The specification and the interface now state nine outcomes that they had
left open or stated wrongly: the wait states of an access after
``presetn`` and of a refused access, the zero request outputs after a core
reset, ``MOM`` for ``k >= TAPS``, the end of a fade whatever ``FADE_EN`` and
the arming, the arming against the ``AMP_SHIFT`` in force, ``CORR_EN`` taken
for each sample and the ``FREQ_SHIFT`` that a frequency update takes. The
model was brought to the same reading (a fade ends at ``FADE_HIGH`` also
with ``FADE_EN`` clear, and the step takes ``FREQ_SHIFT`` at the 1,023rd
sample after the window). Every case in ``tests/cases`` and the two- and
three-tap cases regenerate from it byte for byte, since no case changes
these fields at those times.

The testbench gained a check for each outcome and for the two control
mutants that the first release run of the mended layout left (90, the
correlator's request scale held while the window position stays, and 92,
``FREQ_EN`` tied to 1 in the frequency update's commit). The verification
plan's runs table says what each run now checks, and its table of faults
gives the planted fault of each check and the first message with which the
run fails on it. The layout is the one of record ``f69247f``. No RTL or
flow file changed.

Two checks failed in their first form
-------------------------------------

The first form of two checks failed on the RTL, on outcomes that the
documents had not settled:

.. code-block:: text

   fade: AMP_SHIFT raised from 0 to 3 after 16 samples: branch 0 status 0001010f, expected armed 0, fade 1, held 1
   apb_resets: ID with its setup phase in bus cycle 1 after presetn: read of 000 ended after 2 wait states, expected 1
   apb_resets: ID with its setup phase in bus cycle 2 after presetn: read of 000 ended after 1 wait states, expected 0

``STATUS`` bit 2 is written with each sample of the branch, so it follows a
raise of ``AMP_SHIFT`` at the branch's next sample, and the detector makes
no decision before that sample. The APB side leaves its synchronized reset
at the second rising ``pclk`` edge after ``presetn`` rises, so a local
access with its setup phase in the cycle in which ``presetn`` rises takes
two wait states and one in the next cycle one. The interface had spoken of
one wait state in "the first cycle after the release" without saying which
cycle that is. Both are what the block has always done, the requirements
leave them open, and an integrator can rely on either, so the documents now
state them and the checks check them. The planted faults ``apb_reset_late``
(3 and 2 wait states) and ``fade_arming_kept`` (status 0001010d after the
disarmed sample) still fail the changed checks in the four-state simulator.

Results
-------

``make -f tb/bench.mk bench`` at ``f78ed73``: the twelve CI runs pass in
Verilator, 187 s one after the other. ``apb_resets`` and ``fade`` pass in
the four-state simulator (2.2 and 34.3 s).

On the release build (clean checkout, layout of ``f69247f`` unchanged, the
views stage up to date), ``make signoff-report SIGNOFF_ARGS=--record`` at
``fae73bd``:

.. code-block:: text

   SIGNOFF PASS iqc: 30 passed; not applicable: frozen, rebuilt, levels, record
   PASS  bench        16 of 16 items passed, 528 s
           note: the runs took 148 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 2179 s
           note: survivor 24 (all): rtl/iqc_window.sv:175: '~first_window[win_branch]' stuck at 1 ...
           note: survivor 29 (all): rtl/iqc_wlc.sv:339: bit 0 of a constant inverted in '$signed(value) > 16'sd2047' ...
           note: survivor 102 (control): rtl/iqc_logger.sv:580: 'y_branch[1] == 1'(m)' stuck at 0 ...
           note: survivor 108 (control): rtl/iqc_window.sv:842: u_window.r1_valid is never reset
   PASS  faults       9 of 9 items passed, 880 s

The figures written to ``runs/signoff.csv`` equal those of ``f69247f``, so
the file did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run of ``f69247f``
     - This run
   * - Mutants caught, whole draw and control draw
     - 93.3%, 80.0%
     - 93.3%, 90.0%
   * - Control survivors
     - 90, 92, 102, 108
     - 102, 108
   * - Line and branch coverage
     - 98.7%, 97.9%
     - 98.9%, 98.0%
   * - Faults that must fail the bench
     - 7
     - 9 (with ``mutant_request_scale`` and ``mutant_update_freq_en``)

Survivors 24, 102 and 108 are those of ``tb/pending``, and 29 cannot change
an output (verification plan, Mutants).

The own checks of ``make signoff-report`` on the same build all pass, 17 of
17. Those whose inputs had not changed since the release run of
``f69247f`` (among them ``scan_shift``, ``four_state`` and ``chip_route``)
were found up to date and printed their earlier results:

.. code-block:: text

   check_floorplan  pass    19 s  check_floorplan: all passed
   route_overflow   pass     0 s  route_overflow: PASS
   insertion_delay  pass   106 s  insertion_delay: PASS at both corners
   clock_balance    pass   140 s  clock_balance: PASS at both corners
   views            pass   173 s  check_views: PASS
   power_em_vectorless pass   268 s  check_power_em: PASS
   bench_long       pass   943 s  bench_long: PASS, 3 runs
   bench_taps       pass  1689 s  bench_taps: PASS, 2 runs
   power_breakdown  pass   189 s  power_breakdown: PASS, 48.233 mW, build/flow/power/breakdown/breakdown.txt

CI (``make check``) in a fresh clone with an empty home folder at
``658c98a``: 8 passed, 0 failed, 1,738 s (function 1,252 s, handshake 6 s).

``signoff run signoff/iqc.toml --release -j 8`` at ``1c184be`` on the same
build (the commits after ``fae73bd`` change documents only):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2063 s
   PASS  faults       9 of 9 items passed, 758 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS iqc: 31 passed; not applicable: frozen, rebuilt, levels

It draws the same survivors as the record run (24, 29, 102 and 108).

Not run
-------

The planted faults of the rule checks ran once each in the four-state
simulator and are not sign-off faults; only the two mutants are. The
exact-cycle cases around the 1,023rd and 1,024th sample and ``CORR_EN`` set
again inside a window are not checked (verification plan, Not covered).
