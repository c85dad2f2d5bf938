IQC block specification
=======================

The IQC block removes DC offset and IQ imbalance from four zero-IF receive
branches of a diversity DVB-T2/ISDB-T demodulator, derotates each branch by its
own carrier frequency offset, and hands four corrected 14-bit streams to the
per-branch FFTs. It is one flat hard macro on IHP SG13G2, clocked by ``clk`` at
150 MHz (6.667 ns) since release 2.0 (137 MHz, 7.30 ns, before), with about
41,000 standard cells (31,000 planned) and six SRAMs. The ports, registers and reset rules are in :doc:`interface`. This
document gives the arithmetic, the pipeline, the memories, the clocking and
the floorplan.

Notation
--------

All numbers are two's complement. ``sat_W(v)`` clamps ``v`` to the range of a
signed ``W``-bit number. ``rnd(v, k)`` divides by ``2**k`` and rounds to
nearest with ties away from zero, so ``rnd(5, 1) = 3`` and ``rnd(-5, 1) = -3``;
``rnd(v, 0) = v``. ``asr(v, k)`` is the arithmetic right shift (floor). A
complex value has a real part (I) and an imaginary part (Q), and every
operation on it acts on both parts. ``conj`` negates Q. ``wrap_W(v)`` keeps the
low ``W`` bits of ``v`` and reads them as signed.

Every per-branch operation below acts on the valid samples of that branch in
order. Sample ``n`` of a branch sees the state left by sample ``n - 1`` of the
same branch. The only state shared by the branches is the tracker integral and
the configuration.

Data flow
---------

For each valid sample of branch ``b``:

1. The raw sample ``r`` (12-bit I and Q) loses its DC estimate, giving ``x``.
2. ``x`` is sent to the symbol memory, which returns older samples of ``x``
   to the guard-interval correlator.
3. The widely-linear corrector adds the image taps' products to give ``y``.
4. ``y`` is derotated by the branch's NCO phase and rounded to 14 bits for the
   FFT.
5. The taps, the DC estimate and the moment estimates adapt, unless the branch
   is held (fade or restore, see below).

Once per symbol the correlator's window gives a new frequency estimate for the
branch, and the logger writes a record of the branch state.

The configuration fields named in ``SMALL_CAPS`` are register fields of
:doc:`interface`.

DC removal
----------

Each branch keeps ``dc`` (I and Q), signed 20 bits with 8 fraction bits, reset
to 0.

.. code-block:: text

   x  = sat_12(r - rnd(dc, 8))
   dc = sat_20(dc + rnd(r * 256 - dc, DC_SHIFT))      when DC_EN and not held

The rounded step is never larger than the error, so the new estimate always
lies between ``dc`` and ``r * 256``. ``sat_20`` therefore never acts, and the
hardware leaves it out.

Widely-linear corrector
-----------------------

Each branch keeps ``TAPS`` complex taps ``w[k]`` (18-bit I and Q, value
``w / 2**17``), the histories ``x[n-k]`` and ``y[n-k]`` for ``k = 1 ..
TAPS-1``, and ``TAPS`` moment estimates ``mom[k]`` (14-bit I and Q). All reset
to 0. ``TAPS`` is a parameter of the design, 1 to 3. Trial synthesis of the
release 1.1 RTL gave 39,774 cells at one tap, 51,767 at two and 61,788 at
three (1.0: 49,168, 60,723 and 72,238; run record *Trial synthesis*), so
``TAPS`` is 1, the count nearest the planned 31,000.

.. code-block:: text

   s     = sum over k of  w[k] * conj(x[n-k])        (exact)
   y[n]  = sat_12(x[n] + rnd(s, 17))
   m[k]  = y[n] * y[n-k]                             (exact, no conjugate)
   w[k]  = sat_18(w[k] - rnd(m[k], MU_SHIFT))        when ADAPT_EN and not held
   mom[k]= mom[k] + rnd(sat_14(rnd(m[k], 10)) - mom[k], 4)   when ADAPT_EN and not held

The product of complex numbers is the usual one, so ``w * conj(x)`` has I part
``wi*xq + wr*xi`` and Q part ``wi*xi - wr*xq``. The histories move on every
valid sample, held or not. A tap update from sample ``n`` is in force for
sample ``n + 1`` of the branch, which can enter the pipeline four cycles
later. The loop closes in exactly four stages (P2 to P5) with no multicycle
exception. The hardware adds only the low 20 bits of the shifted moment to
the tap. A step that does not fit them is at least ``2**19`` in size, far
beyond the 18-bit tap, so the tap saturates whatever its old value and no
result changes.

Why this update nulls the image: for a proper (circular) signal the
non-conjugate moment ``E[y[n] y[n-k]]`` is zero, while IQ imbalance makes it
grow in proportion to the image. Its gradient with respect to ``w[k]`` is
positive, so the step above drives it to zero. With the default
``MU_SHIFT = 12`` and an input of 1,000 LSB rms, the loop gain is about
``2**-7`` a sample.

``ADAPT_EN`` is 0 after a reset of either domain (since release 1.2), so the
taps stay as they are until software sets it. The tuners' gain control moves
the input level for some time after power-up, and blind adaptation during
that time only walks the taps away. The corrector itself is unchanged, and
with ``ADAPT_EN`` 0 its output is ``x[n]`` plus the image term of the held
taps.

NCO
---

Each branch keeps a 24-bit phase ``phi`` (one turn is ``2**24``), reset to 0,
and a 24-bit frequency estimate ``est`` (see Frequency loop). The block keeps
one tracker integral ``trk`` (24 bits). The frequency word of branch ``b`` is

.. code-block:: text

   f[b] = wrap_24(BASE_FREQ[b] + est[b] + trk)

Sample ``n`` is derotated by ``phi_n``, and then ``phi_(n+1) = wrap_24(phi_n +
f[b])``, with ``f[b]`` as it stands in the cycle in which sample ``n`` takes
its slot (see Pipeline).

The tracker word is presented on ``trk_valid`` with ``trk_good`` and
``trk_offset`` (signed 20 bits). When ``trk_good`` is set and ``TRK_EN`` is
set,

.. code-block:: text

   trk = sat_24(trk + rnd(trk_offset, TRK_SHIFT))

with ``TRK_EN`` and ``TRK_SHIFT`` as they stand in the cycle in which the word
is presented. The new value is in force from the second cycle after that
cycle. A word without ``trk_good`` is ignored. The tracker is
common to the branches, so a word is integrated during a fade of any branch
too.

Derotator
---------

The derotator multiplies ``y`` by ``C + jS``, a gain-compensated unit vector
at angle ``-phi_n``. ``C`` and ``S`` come from a rotation-mode CORDIC on the
phase alone, so they are computed beside the data path and do not depend on
the sample.

.. code-block:: text

   a  = (-phi_n) mod 2**24
   q  = ((a + 2**21) >> 22) mod 4                   quadrant
   z0 = ((a + 2**21) mod 2**22) - 2**21             residual, -45 to +45 degrees
   x0 = 39797, y0 = 0                               round(2**16 * K15)
   for i in 0 .. 14:
       d       = +1 if z_i >= 0 else -1
       x_(i+1) = x_i - d * asr(y_i, i)
       y_(i+1) = y_i + d * asr(x_i, i)
       z_(i+1) = z_i - d * T24[i]
   c = rnd(x_15, 2), s = rnd(y_15, 2)
   (C, S) = (c, s), (-s, c), (-c, -s), (s, -c)      for q = 0, 1, 2, 3

``K15`` is the CORDIC gain of 15 micro-rotations, ``prod 1/sqrt(1 + 2**-2i)``
= 0.6072529, and ``T24[i] = round(2**24 * atan(2**-i) / (2 pi))``:

.. code-block:: text

   T24 = 2097152 1238021 654136 332050 166669 83416 41718 20860
         10430 5215 2608 1304 652 326 163

Over all phases ``x_i`` stays between 39,797 and 65,540 and ``y_i`` between
-47,027 and 47,026, so the hardware holds ``x_i`` unsigned and both in 17
bits. ``z_i`` fits 24 bits, and ``C`` and ``S`` 16 bits. The output is

.. code-block:: text

   fft_i = sat_14(rnd(yi*C - yq*S, 13))
   fft_q = sat_14(rnd(yi*S + yq*C, 13))

so a full-scale input gives a 14-bit output with one more bit of resolution.
The angle error after 15 micro-rotations is at most ``atan(2**-14)``, 0.35 LSB
of the output at full scale.

This replaces the data-path CORDIC of the first plan (design review row DR12):
micro-rotations on carry-save data cannot shift the carry vector without
losing the sum's sign extension, and four carry-propagate rotations a stage do
not fit 5.8 ns. Multiplying by ``C + jS`` is exact, and the CORDIC on the phase
has seven short stages.

Guard-interval correlator
-------------------------

The symbol memory stores the block's own samples ``x`` and returns, for sample
``n`` of branch ``b``, ``a = x[n-N]``, ``g = x[n-G]`` and ``ag = x[n-N-G]`` of
that branch. ``N = 2**NLOG2`` and ``G = GUARD`` are the useful symbol and
guard lengths in samples at the block's rate, and ``L = N + G`` is the symbol
period. The terms are

.. code-block:: text

   t_add = rnd(x[n] * conj(a), 6)                   19 bits
   t_rem = rnd(g * conj(ag), 6)

A missing answer counts as ``a = g = ag = 0``. The hardware does not zero a
missing answer. The terms formed from it reach only the running sum of a
window that the missing answer spoils, and the next clear overwrites that sum,
so no written word differs. Because the memory returns the numbers the block
sent it, ``t_rem`` of sample ``n`` equals ``t_add`` of sample ``n - G``
whenever both answers came.

Symbol timing
~~~~~~~~~~~~~

Each branch counts its valid samples with a position ``pos`` (0 to ``L-1``)
and a symbol count. Every valid sample is given the current ``pos``, then
``pos`` advances and wraps at ``L``. When ``FRAME_SYMS`` is not zero, after
``FRAME_SYMS`` symbols the next ``FRAME_GAP`` samples are gap samples (the P1
symbol and any future-extension frame): they take no position, and then
counting resumes at ``pos = 0`` of symbol 0. The counters restart at ``pos =
0`` of symbol 0 after a core reset and after any change of ``NLOG2``,
``GUARD``, ``WINDOW``, ``FRAME_SYMS`` or ``FRAME_GAP`` (a timing change).

Running sum
~~~~~~~~~~~

Each branch keeps a running sum ``R`` (I and Q, 36 bits, wrap-around). With
``W = WINDOW`` the window is the 256 positions ``W`` to ``W + 255`` (mod
``L``), and the add phase is the ``G`` positions before it.

.. code-block:: text

   pos == (W - G) mod L          R = t_add                   (clear)
   in the add phase, later       R = R + t_add
   pos in the window             R = R + t_add - t_rem

At window position ``p`` (``pos = W + p``), ``R`` is the sum of
``x[m] * conj(x[m-N])`` over the last ``G`` samples, scaled by ``2**-6``.
Outside these phases ``R`` is not used. Between two clears ``R`` takes at most
32,768 terms of at most ``2**17`` (the clear and the add phase) and 256 window
differences below ``2**18``, so ``|R| < 2**33``. The hardware keeps 34 bits,
and neither width ever wraps. A configuration must keep ``G + 256 + 1024 <= L``
(see Frequency loop), which every DVB-T2 and ISDB-T mode meets at the block's
rate.

A window is eligible when the branch has sent at least ``N + G`` requests
since the core reset or the last timing change, the request of the sample at
its clear included. The hardware keeps no request count for this. No gap
sample comes before the first wrap of ``pos``, so that wrap marks the
``(N + G)``-th request. A window is spoiled by a missing answer, a hold of
the branch, or gap samples anywhere from its clear to its last position. An
eligible window with ``CORR_EN`` set updates the correlation SRAM of its
branch until it is spoiled. A spoiled window writes nothing from the spoiling
sample on and is not searched. With ``WINDOW`` at ``L`` or above there is no
window and no clear. ``CORR_EN`` is taken for each sample: a position with
``CORR_EN`` clear is not written, and its window is not complete, so it is
not searched and first-window mode stays.

Window accumulation
~~~~~~~~~~~~~~~~~~~

Word ``p`` of the branch's correlation SRAM holds a complex average (24-bit I
in bits 23:0, Q in bits 47:24). At window position ``p``:

.. code-block:: text

   v       = sat_24(rnd(R, WIN_SCALE))
   word[p] = v                                      first-window mode
   word[p] = word[p] + rnd(v - word[p], WIN_LEAK)   otherwise

First-window mode is set by a core reset and by a timing change, and is
cleared only by the last position of a window that was written completely.
So power-up contents, or words left by a window that was cut short, are never
averaged.

Peak search and angle
~~~~~~~~~~~~~~~~~~~~~

After a complete window the block reads the 256 words and takes the one with
the largest ``|I| + |Q|``, the lowest position among equals. A vectoring
CORDIC gives its angle ``theta`` in units of ``2**-16`` turn:

.. code-block:: text

   (x0, y0, z0) = (I, Q, 0) if I >= 0 else (-I, -Q, 2**15)
   for i in 0 .. 13:
       if y_i >= 0:  x, y, z = x_i + asr(y_i, i), y_i - asr(x_i, i), z_i + T16[i]
       else:         x, y, z = x_i - asr(y_i, i), y_i + asr(x_i, i), z_i - T16[i]
   theta = wrap_16(z_14)

with ``T16[i] = round(2**16 * atan(2**-i) / (2 pi))``:

.. code-block:: text

   T16 = 8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1

``x_i`` starts at ``|I|`` and never falls, and it stays below ``2**25``,
while ``|y_i|`` never exceeds ``2**23``, so the hardware holds ``x_i``
unsigned and both in 25 bits.

Frequency loop
~~~~~~~~~~~~~~

An offset of ``e`` cycles a sample turns the correlation by ``2 pi e N``, so
the angle measures the branch's whole offset modulo one carrier spacing
``1/N``. The correlator sees samples before the derotator, so ``est`` is
smoothed toward the absolute offset, not integrated as a residual. With
``u = NLOG2 - 8`` (an ``est`` of one LSB turns the correlation by ``2**u``
angle units):

.. code-block:: text

   diff = wrap_16(theta - (est << u))
   est  = sat_24(est + rnd(diff, u + FREQ_SHIFT))     when FREQ_EN

The difference is wrapped to half a turn before it is scaled, so an offset
near half a carrier spacing moves ``est`` smoothly across it, and ``est`` may
go beyond half a spacing. The new ``est`` is in force from the slot cycle of
the 1,024th valid sample of the branch after the window's last position, gap
samples included, so that sample already uses it for its phase step and its
history record. The branch may pause for any time before that sample. The
update is dropped if the branch is held at that sample or was held since the
window ended, if a timing change is in force by that slot cycle or a core
reset came before it, or if ``FREQ_EN`` is clear in that slot cycle. The
step takes the ``FREQ_SHIFT`` in force in the cycle after the 1,023rd
sample's slot cycle. The search and the CORDIC take at most 1,100 cycles,
and 1,024 samples take at least 4,096.

Fade detection
--------------

Each branch keeps an amplitude estimate ``amp`` (16 bits, reset 0):

.. code-block:: text

   amp = amp + rnd((|xi| + |xq|) * 8 - amp, AMP_SHIFT)

updated on every valid sample. The detector is armed from the branch's
valid sample with index ``2**(AMP_SHIFT + 2)``, counting from 0 at the core
reset, so the estimate has settled before it can flag a fade. The count is
compared with the ``AMP_SHIFT`` in force, so raising ``AMP_SHIFT`` disarms
the detector until the count reaches the new bound. ``STATUS`` bit 2 is
written with each sample of the branch. It reads 1 once sample
``2**(AMP_SHIFT + 2) - 1`` has passed, and after a change of ``AMP_SHIFT``
it keeps its value until the branch's next sample. With ``FADE_EN`` set and
the detector armed, a sample that leaves ``amp < FADE_LOW`` starts a fade. In
a fade, a sample that leaves ``amp >= FADE_HIGH`` ends it, whatever
``FADE_EN`` and the arming. The fade state decided at sample ``n`` is in
force from sample ``n + 1``. A fade may start again during the 8 samples of
the restore hold. The branch then stays held, the pending restore is dropped,
and only the restore at the end of the later fade is carried out, from the
same write pointer, since nothing was logged in between.

A branch is held while it is in a fade and for the 8 samples after the sample
that ended it. A held branch does not adapt its DC estimate, taps or moment
estimates, spoils its window, drops its frequency update and writes no
history record. Its samples still pass through the whole pipeline and the
NCO keeps turning. The first sample after the hold uses the restored state
below.

History and restore
-------------------

At every sample with ``pos = 0`` (the first sample of each symbol), with
``LOG_EN`` set and the branch not held, the logger writes a record of the
state that this sample uses: ``w[k]`` and ``mom[k]`` as the corrector applies
them to it, ``dc`` as the DC removal applies it, and ``est``. A record is four
64-bit words:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 63:50
     - Bits 49:36
     - Bits 35:18
     - Bits 17:0
   * - k = 0, 1, 2
     - ``mom[k]`` Q
     - ``mom[k]`` I
     - ``w[k]`` Q
     - ``w[k]`` I

Word 3 holds ``est`` in bits 63:40, ``dc`` Q in bits 39:20 and ``dc`` I in bits
19:0. Words for ``k >= TAPS`` are written as zero. Branch ``b`` uses history
SRAM ``b / 2``, at word address ``128 * (b mod 2) + 4 * record + k``, so each
branch has 32 records.

Each branch keeps a write pointer ``wp`` (next record, 0 to 31) and a count
``valid`` of usable records (0 to 32), both reset to 0. A write advances
``wp`` by one and ``valid`` by one up to 32.

When a fade ends, the branch restores the record ``RESTORE_DIST`` records
before the fade began, that is record ``(wp - RESTORE_DIST) mod 32``:

- If ``RESTORE_DIST <= valid``, ``w``, ``mom``, ``dc`` and ``est`` are loaded
  from that record, ``wp`` becomes the record after it, and ``valid`` drops by
  ``RESTORE_DIST - 1``. The records written after it, which may hold state
  that was already failing, are never restored later.
- Otherwise the state takes its reset values (all zero) and ``wp`` and
  ``valid`` stay.

The load is in force from the first sample after the hold, and the histories
``x[n-k]`` and ``y[n-k]`` are kept.

Pipeline
--------

One pipeline serves the four branches in fixed rotation. A two-bit slot
counter is 0 in the first cycle after the core reset ends (cycle 0, defined in
:doc:`interface`) and counts up by one every cycle. A sample of branch ``b``
is captured in its own input register at the end of the cycle in which it is
presented, and enters the pipeline in the next cycle whose slot is ``b``. If
a second sample of the branch is captured before the first has entered, the
first is lost and the branch's overrun flag and count record it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - P0
     - presented
     - capture ``dec_*`` into the branch's input register
   * - P1
     - slot ``c``
     - slot select, DC subtraction, NCO phase step, phase into the CORDIC
   * - P2
     - ``c + 1``
     - tap products reduced to carry-save, symbol memory request registered
   * - P3
     - ``c + 2``
     - reduction with ``x[n]``, rounding and saturation to ``y[n]``
   * - P4
     - ``c + 3``
     - moment products and derotator products, each to carry-save
   * - P5
     - ``c + 4``
     - step-size shift with rounding, tap subtraction and saturation, and
       the derotator's add, rounding and saturation to 14 bits
   * - P6 to P8
     - ``c + 5`` to ``c + 7``
     - moment estimate update (P6), derotator result held in its branch's
       wait entry (written at P5, read into the output bank at P9)
   * - P9
     - ``c + 8``
     - ``fft_*`` output register of the branch

``fft_valid[b]`` is presented in cycle ``c + 9``. A sample presented in cycle
0 just after its slot waits until cycle 4, so the worst latency at the ports
is 13 cycles, the FFT's limit, and the best is 10. No stage can be added. If
one is ever needed, the input register must be bypassed in the sample's own
slot, which brings the worst case to 12.

The phase CORDIC has seven stages: the phase step itself, the residual and
the directions of the first three rotations, the first four rotations from a
table followed by two more rotations, three stages of three rotations each,
and the rounding with the quadrant. The 45 degree first rotation always
changes the sign of the residual, so the second direction is the inverse of
the first and only eight of the sixteen direction patterns occur. The fourth
direction of the table is the sign of the residual registered by the stage
before, so no adder sits in front of the table. The CORDIC takes, in
every cycle, the next value of the phase register of the slot's branch, and
gives ``C`` and ``S`` seven cycles later, exactly when the sample that uses
that phase reaches P4. The phase of the slot's branch cannot step again in
between, because the branch's next slot is four cycles later and its phase
register has then already been sampled.

The request for sample ``n`` is presented on ``sym_req_*`` in cycle ``c + 2``.
The answer is expected in cycle ``c + 6``, four cycles after the request. The
correlator, window, search and logger run beside the main path and add no
latency.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Use
   * - Correlation
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 4, one a branch
     - 256 window positions, complex average of 2 x 24 bits
   * - History
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2, two branches each
     - 32 records of 4 words a branch

A correlation SRAM is read in its branch's slot and written two cycles later,
so the window keeps it busy in at most two cycles of four. The peak search and
APB reads take the free cycles. A history SRAM is written eight times a symbol
and read four times a restore. The first word of a record is written in the
cycle after the log, straight from the corrector's tap and moment registers,
and goes ahead of the other branch's remaining words. The memory takes a
write in every cycle while any is pending, so this order does not change the
cycles in which it is busy. The state word, and at more than one tap the
words of the other taps, wait in the branch's staging register. The staging
register also takes the words of a restore, until the restore bus registers
take the record in the last held sample. Every ``A_DOUT`` bit goes straight
into a register beside the macro, because the read access takes 5.3 ns of the
6.667 ns period at the slow corner (5.6 ns with the 5% derate). The capture
registers of every SRAM are clocked only in the cycle after a read of their
SRAM (the correlation SRAMs' since release 2.1). A write leaves ``A_DOUT`` as
it was, and every reader of a capture register (the window's update in W2,
the peak search in S2, an APB read in R2) takes it two cycles after its own
read. ``A_DLY`` is tied to 1, ``A_BM`` to
all ones and the BIST pins inactive.

Clocks, resets and test
-----------------------

``clk`` and ``pclk`` are asynchronous. The configuration lives in ``pclk``
registers and crosses to ``clk`` as one vector held still under a four-phase
request and acknowledge, with two-flop synchronizers on the request and the
acknowledge. For a write the held vector is the committed configuration with
the new word in place, and the APB register bank copies it when the access
ends without error. Status and SRAM reads go the other way on the same
handshake. The held vector has no reset and is loaded only while the handshake
is idle and the bus side is out of reset, so an APB reset cannot change it
while the core captures it. Each
domain has a reset synchronizer with asynchronous assertion and synchronized
release. Either reset clears its own end of the handshake at once and the
other end one or two cycles of the other clock later, synchronously, through
a two-flop synchronizer: a core reset reaches the bus end as ``core_alive``,
and an APB reset reaches the core end as ``apb_alive``. So each end decides
from registers that change only on its own clock edge. On the bus side an
access's response and its register update always agree (DR19). On the core
side no asynchronous clear can meet the capture of a configuration word or
the issue of an SRAM read, so the configuration is never half updated and no
read pipeline waits for an acknowledge that never comes (DR17). The
``core_alive`` synchronizer is cleared only while both sides are in reset,
so after an APB reset alone the bus side sees the running core from its first
cycle. The synchronized APB reset stays low for more than one ``pclk``
period (three ``clk`` cycles), so the core end has seen a dropped request
fall before its clear ends and never takes it for a new one. Until the bus end has
reloaded the configuration, the core end answers no request (DR19). The APB
outputs come from ``pclk`` registers, and the address is decoded in the
setup phase. :doc:`interface` gives the resulting rules.

Scan uses eight chains, each clocked by one domain. In ``shift`` mode
``test_mode`` bypasses both reset synchronizers and ``scan_en`` opens every
clock gate. Clock gates are ``sg13g2_slgcp_1`` behind ``iqc_clock_gate``, on
these registers:

- the per-branch state: DC estimates, taps, moments and (at more than one
  tap) histories, NCO phases and frequency words, the correlator's timing and
  running sums, the window's estimates and peaks, and the logger's branch
  state and record pointers
- the input registers, overrun counters and P1 register of the capture
- the derotator's result wait entries (one a branch) and output registers
- the tracker integral and shift
- the window's best magnitude and position, its CORDIC registers and its APB
  read word
- the logger's staging words, history capture registers and restore bus
- the crossing's held vector, response and core copy of the configuration,
  and the APB register banks

Release 2.1 adds gates for registers whose data seldom changes (Power of
release 2.1). Each is enabled by an event that covers every change of its
registers, or, where none exists, by the change itself (next value differs
from the value), so no register holds a value that release 2.0 did not hold:

- the correlator's sample wait entries (one written a cycle, in turn), slot
  copies of the configuration, request and pipeline positions, missing
  answer counts, window values and answer error
- the window's item pipeline (W1, W2), search addresses, restart and leak
  delay lines, branch state, correlation SRAM capture registers
- the logger's record words and read counters, the crossing's core read
  address, the DC step shift, the corrector's step size settings

In ``shift`` mode the tester drives ``rst_n`` and ``presetn`` on the shift
clocks, and each pin has an input delay of 0 to 1 ns on both clocks, counted
from the clock's mean arrival. A pin reaches the two flops of its reset
synchronizer through little more than its port buffer, and their clock leaf
can arrive after the mean, so the removal check there has little margin of
its own. The layout flow's mode (``impl``) bounds ``rst_n`` and ``presetn``
by a maximum delay alone and makes them false paths for hold, so hold repair
did not see this removal check against the shift clocks, and release 1.0 met
it by 12 ps at the fast corner. The clock tree stage therefore also reads the
shift-mode constraints into scenes of their own and repairs hold there with
the flow's hold margin of 0.1 ns. That pass takes the worst setup-type slack
of the shift scenes, the recovery through the reset bypass, as its setup
margin, so that the hold cells go on the branch to the synchronizer flops and
not on the pin's shared path into the bypass.

The recovery figure of ``rst_n`` in shift mode is not held by the 40 ns shift
period. The pin's input delay on ``pclk`` makes its path to a core register's
reset a ``pclk`` to ``clk`` crossing, which carries the 6.667 ns bound of
the crossings. The same path from the pin's input delay on ``clk`` is timed
against the 40 ns period and has far more slack.

Clock tree
~~~~~~~~~~

Both clock pins are on the south edge on Metal4, ``clk`` at x = 855.84 um
and ``pclk`` at x = 894.24 um. The trees use only the ``sg13g2_buf``
family, so that every path from a pin to its registers is built of alike
cells, and no buffer drives more than eight clock pins, the library's
fanout limit. The tree builder bounds the skew at 0.15 ns. The figures
below are those of the release layout (layout of ``ef29e01``), taken from
``route.clock.rpt`` of ``make route`` and the insertion delay reports of
``make views``. A level is counted in cells from the pin, clock gates
included.

Each clock port drives one ``sg13g2_buf_8`` next to its pin (level 1). On
``clk`` that buffer drives the tree's root, a ``sg13g2_buf_8`` 131 um away,
and the root and one more ``sg13g2_buf_8`` carry the trunk over 1,002 and
1,577 um of wire to the three buffers of level 4. The two trunk stages take
0.56 ns at the slow corner, which every ``clk`` pin sees. From level 4 the
levels spread over the die down to the leaf buffers of levels 8 and 9.
Levels 10 to 13 hold the clock delays of the window's late registers,
described below, and the buffers under the five clock gates of level 9.

.. list-table:: ``clk`` tree by level
   :header-rows: 1

   * - Level
     - Cells
     - Nets they drive, mean and longest wire
   * - 1
     - 1 ``sg13g2_buf_8`` (port buffer)
     - 1, 131 um
   * - 2 and 3
     - 2 ``sg13g2_buf_8`` (root and trunk)
     - 2, 1,002 um and 1,577 um
   * - 4
     - 3 buffers (2 ``sg13g2_buf_16``)
     - 3, 829 um, 1,226 um
   * - 5
     - 9 buffers (5 ``sg13g2_buf_16``), 1 clock gate
     - 10, 504 um, 949 um
   * - 6
     - 17 buffers (10 ``sg13g2_buf_16``), 29 clock gates
     - 46, 220 um, 1,746 um
   * - 7
     - 54 buffers (41 ``sg13g2_buf_8``), 77 clock gates
     - 131, 212 um, 1,489 um
   * - 8
     - 302 buffers (107 ``sg13g2_buf_8``, 108 ``sg13g2_buf_2``), 3 clock
       gates
     - 305, 211 um, 654 um
   * - 9
     - 636 buffers (446 ``sg13g2_buf_2``, 114 ``sg13g2_buf_4``), 5 clock
       gates
     - 641, 122 um, 468 um
   * - 10 to 13
     - 41 buffers
     - 41, up to 139 um

In all, 1,065 buffers and 115 clock gates reach 5,551 clock pins: 1,135
from level 8, 4,299 from level 9 and 117 from levels 10 to 13. Each clock gate is
placed among its registers and followed by two or three levels of buffers.
The builder balances a gated branch by reaching its gate early, so the
stage's skew report (``cts.skew.rpt``) shows that difference as skew,
although the ungated registers themselves lie within the spread given
below.

The clock schedule follows the window's read-modify-write of the four
correlation SRAMs (run record *Clock schedule of release 2.0*). At 6.667 ns
the write (``u_window.captured`` through the update ``word + rnd(v - word,
k)`` to ``A_DIN``) had +0.065 ns on the first 2.0 layout, and the read of the
same macros into ``u_window.captured`` +0.32 ns. In releases 2.0 and 2.1 the
correlation SRAMs therefore took their clock about 0.13 ns after the ungated
registers at the slow corner, through one ``sg13g2_buf`` ahead of each clock
pin. In release 3.0 the write word's pins lie within 0.9 mm, and at the first
3.0 tree the write had +0.387 ns against the read's +0.168 ns, so the SRAMs
take the tree's own clock again (run record *Floorplan trial of release
3.0*). A later SRAM clock alone was
spent by the hold repair, which padded the SRAMs' 0.33 to 0.40 ns hold at
``A_DIN`` on the part of the write path that the result shares with the
incoming sample. So the registers that reach the write data through its last
multiplexer alone take their clock about 0.40 ns later still, through short
buffer chains on their leaf nets (up to 2.045 ns). In release 2.0 these were
``u_window.w2_v``, ``w2_first`` and the whole ``leak_delay`` line (85
registers). Since release 2.1 the clock tree stage finds them by structure,
as the late registers in the fan-in of the correlation SRAMs' ``A_DIN``
(``flow/write_path.tcl``): ``w2_v``, ``w2_first`` and the leak line's last
stage, 52 registers, and no scan chain ends on one of them (DR30). The
late clock serves the hold of ``w2_v`` into ``A_DIN`` more than its setup
(run record *Write path and late clock of release 2.1*). The history SRAMs stay at the
tree's own depth (1.795 and 1.763 ns), because their read already has the
smaller slack, and an earlier clock would cost address hold. The clock tree
stage adds these buffers after the tree is built and before the timing
repair, keeps them from repair, and takes only cells that leave no slower
clock edge than the tree's own. This replaces the plan's SRAM clock taken
earlier than the registers, which none of the paths asked for.

The ``pclk`` tree is smaller. The port buffer drives the root, a
``sg13g2_buf_4`` 700 um away beside the APB logic, and three more levels,
100 buffers in all with the port buffer, and three clock gates reach the 625
clock pins from levels 4 and 5.

The trunk and every other clock net that reaches no register or SRAM clock
pin (373 nets of ``clk``, 22 of ``pclk``, 95 mm of wire) is routed on Metal3
to Metal5 under the non-default rule ``clock_trunk``, which doubles the
spacing there (0.42 um) and so keeps the next track free on each side. Nets
that reach clock pins use Metal2 to Metal5 with the default rule. The nets of
levels 2 to 8 average 0.15 to 1.7 mm, and a neighbour that switches against
one of them moves the clock of every register below it. On the 1.0 layout,
under the rule, coupling made up 29% of their capacitance on ``clk`` and 30%
on ``pclk`` in the views' slow SPEF (``iqc_slow.spef``, as release 1.0 named it). With every coupling
capacitance of a copy of that SPEF doubled, as if all neighbours switched
against the clock, ``checks/insertion_delay.tcl`` put the latest ``clk`` pin
at the slow corner at 1.81 ns, against 1.60 ns without. That estimate was not
repeated on the 1.1 and 2.0 layouts, whose latest pins read 1.724 and
2.045 ns. Double width was tried and not taken, because it adds capacitance and gains nothing at these lengths.
The layer range also lets the tree builder price the upper levels at the
lower resistance of Metal3 to Metal5, which on the RTL of commit ``c089b81``
took one level and 183 buffers out of the ``clk`` tree. The run record *Clock
tree routing rule* compares the tree with and without the rule.

.. list-table:: Insertion delay, late arrival of the rising edge with the 5%
   derate, limit 2.7 ns
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest
     - Mean
     - Latest
     - Spread
   * - ``clk``
     - slow (1.08 V, 125 C)
     - 1.763 ns
     - 1.903 ns
     - 2.316 ns
     - 0.553 ns
   * - ``clk``
     - fast (1.32 V, -40 C)
     - 0.718 ns
     - 0.795 ns
     - 0.988 ns
     - 0.270 ns
   * - ``pclk``
     - slow
     - 0.898 ns
     - 0.932 ns
     - 0.956 ns
     - 0.058 ns
   * - ``pclk``
     - fast
     - 0.362 ns
     - 0.392 ns
     - 0.405 ns
     - 0.043 ns

The parasitics are those of the hand-off views, at max RC for the slow corner
and at min RC for the fast one. The spread is the latest pin less the
earliest, and the latest ``clk`` pins are the window's late registers.

Gated and free branches
^^^^^^^^^^^^^^^^^^^^^^^

In the release layout, 4,211 of the 5,545 ``clk`` registers sit behind one
of 115 clock gates, 52 are the window's late registers, and the rest take
the free clock. The tree builder counts a gate as one level of the tree and
reaches it early, so a gated register ends about as many cells from the pin
as a free one. With the views' parasitics, the gated registers take ``clk``
0.047 ns after the free ones at the slow corner (means 1.820 and 1.773 ns)
and 0.022 ns after at the fast one. For ``pclk`` the figures are 0.014 and
0.027 ns. The gates' own delay is 0.177 ns on average at the slow corner.
``checks/clock_balance.tcl``, which ``make signoff`` runs at both corners, requires the two means of each clock
to lie within 0.05 ns of each other, and lists the registers that capture
each input bus against the clock's mean. The check does not depend on the
floorplan, because it finds gates, registers and ports by query. A tree
balanced to the gates' inputs instead, with the gates' delay left out, puts
the gated registers 0.70 ns after the free ones, and the check fails on it
(``make check-clock-balance-fault``).

An input port loses more setup slack than its registers' place in the tree
suggests, whether they are gated or not. The input delay counts from a
reference register near the mean at its late arrival (+5%), setup takes the
capture register at its early arrival (-5%), and the timer gives no
reconvergence credit between the two. Each input therefore loses about a
tenth of the insertion delay, 0.17 ns at the slow corner in 2.1, while the
tree's own offset at the ``sym_data`` registers is about 0.02 ns. The port
budgets in the integration notes already count from the mean arrival, so
this loss is part of the block's own margin. A later clock on the capture
registers would win it back at the cost of their hold, about 0.044 ns at
the fast corner for each 0.1 ns at the slow one, and on the ``sym_data``
inputs that hold is already the functional mode's worst in 2.1 (+0.107 ns at
the fast corner). The tree therefore gives them no later clock. The
figures are those of the run record *Clock gates and the free clock, before
release 3.0*, and the hold cost is estimated from the ratio of the mean
arrivals at the two corners.

Floorplan
---------

The main path runs from the decimator pins on the west edge to the FFT pins on
the east edge along the middle of the die, and the corrector's reduction tree
sits at its centre. Release 3.0 is a derivative of release 2.1 for a chip
floor with a lower, wider slot: the same function, clock, ports and port
behaviour in an outline of aspect 1.4:1, width over height. Its floorplan is
laid out from the data flow below. Release 2.1 keeps the square outline with
an SRAM in each corner (run record *Release 2.1*).

.. code-block:: text

      +------+  +--------------+ sym_* +--------------+  +------+
      |      |  | corr SRAM 0  |  gap  | corr SRAM 1  |  |      |  R0, pins south
      |      |  +--------------+       +--------------+  |      |
      |      |    read registers, window update, read    |      |
      |      |    registers  (channel, 161 um)           |      |
      |      |  +--------------+       +--------------+  |      |
      |      |  | corr SRAM 2  |  gap  | corr SRAM 3  |  |      |  MX, pins north
      |      |  +--------------+       +--------------+  |      |
   dec_*          correlator under the rows, peak search       fft_*
   pins    ingress, DC,  corrector tree  derotator,  NCO       pins
                         (centre)
               logger                         logger
   +--------------------+  trk_*, apb_*  +--------------------+
   | history SRAM 0     |  clocks, test  | history SRAM 1     |  MX, pins north
   +--------------------+                +--------------------+

Outline of release 3.0
~~~~~~~~~~~~~~~~~~~~~~

The core is sized from the 3.0 netlist at the starting utilization of 46%,
for a die of aspect 1.395, the middle of the range 1.39 to 1.40 that the chip
asks for. The floorplan script derives it (``derived_core`` in
``flow/outline.tcl``): it solves for the height that gives the aspect with
the die margins, rounds the rows and then the sites down, so that the start
is never below 46%, and holds the width to a die aspect of 1.40 (rounding the
rows down widens the core, and the cap costs at most 0.1 point of
utilization). The result is frozen in ``frozen_core``, with the areas of the
netlist that froze it in ``frozen_netlist`` (``flow/settings.tcl``). Every
floorplan stops unless ``frozen_core`` equals the core that
``frozen_netlist`` gives, and the floorplan check fails on any other core or
die, and on a netlist whose start in the frozen core, shown to one decimal,
lies outside 46.0% to 48.3%. The shown figure is the rule because the
frozen start is only 0.01 point above 46% (about 20 cells), so that a later
netlist a few cells smaller than the one that froze the core still passes.
Synthesis reports 41,576 cells for this netlist and sign-off counts 41,570,
because sign-off leaves six cells out of its count. The outline was derived from
the plan's netlist of 40,929 cells (core 1,838.88 x 1,307.88 um) and frozen
again from the netlist with the transition limits of the guard bands
(Guard bands), which is the 3.0 netlist. The netlist with the five mends of
the RTL (654,416 um2 of cells) keeps that core and starts at 46.46%.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Standard cells after synthesis (41,576 cells)
     - 643,370 um2
   * - SRAMs, 4 x 596.48 x 118.78 + 2 x 784.48 x 118.78
     - 469,761 um2
   * - Core at 46%
     - (643,370 + 469,761) / 0.46 = 2,419,849 um2
   * - Height for a die of aspect 1.395, with 10.08 um beside and 11.34 um
       above and below the core
     - 1,313.0 um, rounded down to 347 rows of 3.78 um: 1,311.66 um
   * - Width, rounded down to the 0.48 um site
     - 2,419,849 / 1,311.66 = 1,844.9 um, 3,843 sites: 1,844.64 um
   * - Core, start
     - 1,844.64 x 1,311.66 um = 2,419,560 um2, 46.01%
   * - Die
     - 1,864.80 x 1,334.34 um = 2,488,277 um2, aspect 1.3975
       (release 2.1: 1,562.40 x 1,564.92 um, 2,445,031 um2)

The die is 1.8% larger than 2.1's because 2.1 kept the core that release 1.1
froze from its smaller netlist (623,780 um2 of cells), where 3.0 sizes its
own, and the transition limits add 647 cells. The spare cells for metal-only ECOs (about 1% of the instances) come on
top and raise the utilization by about a quarter of a point.

SRAMs
~~~~~

Every signal pin of an SRAM lies on one long edge, on Metal2, and the SRAMs
block Metal1 to Metal4, so signals cross an SRAM only on Metal5, across, and
every upright wire between the two sides of an SRAM row goes round an SRAM
or through the gap of its row.

The window reads a correlation SRAM in its branch's slot, updates the word
in three stages and writes it back two cycles later (Window accumulation).
The write word is shared: one word, computed from the read register of the
branch in turn, goes to the ``A_DIN`` pins of all four SRAMs, and only the
SRAM of that branch is written. In release 2.1 the SRAMs stood in the four
corners, so every bit ran from one corner to all four (the box round one
bit's four pins was 946 x 1,305 um, half perimeter 2,251 um) and its slack
before the ECO stage moved by 0.32 ns between layouts (run record *Write
path and late clock of release 2.1*). Release 3.0 puts the four SRAMs
face to face round one channel, so that the read registers and the write
word stay inside it. The update logic and the other users of the read
registers (the peak search and the APB read word, 2,402 cells and 33,815
um2 on the 3.0 netlist) are held in a region of 399 x 242 um right under the
lower row's gap, filled to 35%, where the read words come down and the
write word goes up (``update_region_reach``, ``update_region_density``).
Left free, the placer put the update somewhere else under the lower row in
each layout, and a region inside the channel kept every other cell out of
the channel (run record *Floorplan trial of release 3.0*).

.. list-table::
   :header-rows: 1

   * - Macro
     - Place and orientation (core at x = 10.08 to 1,854.72 um, y = 11.34 to
       1,323.00 um)
     - Reason
   * - Correlation SRAMs of branches 0 and 1
     - north row, R0 (pins facing south), flush with the core top, x =
       202.56 and 1,058.40 um on the site grid, a 259.36 um gap between
       them at the middle, its east edge on the 7.2 um gcell grid of global
       routing and its west edge 0.16 um west of it
     - their pins face the channel. The gap takes the ``sym_*`` pins and
       the correlator's wires to the channel
   * - Correlation SRAMs of branches 2 and 3
     - MX (pins facing north), each under its partner, with 160.64 um
       between the two rows' pin edges (the channel, y = 1,043.58 to
       1,204.22 um). The gap holds no cells and no rows
     - each faces its partner across the channel, so the window's read
       registers, update logic and write word sit between four pin edges
   * - History SRAMs of branches 0 and 1, and 2 and 3
     - south-west and south-east corners, MX (pins facing north), flush
       with the core bottom and side, so a 275.68 um gap stays between them
     - the logger, the APB bus and the restore path live in the south, and
       the west and east edges stay free for the branch pins between the
       history SRAMs and the lower row of correlation SRAMs
   * - Every SRAM
     - 10 um halo, and a 20 um placement keep-out in front of its pin edge
     - the registers that take ``A_DOUT`` stand just outside the keep-out
       under their pins (four rows), because the read access takes 5.3 ns
       of the 6.667 ns period at the slow corner, 5.6 ns with the derate

On the row grid the channel holds 42 rows, and four rows of capture
registers stand next to each pin edge. The correlator (19% of the cells)
sits under the lower row and in the north gap, between the ``sym_*`` pins
and the main path that gives it its samples. The angle CORDIC reads the
capture registers once a symbol and can sit in the channel or under the
rows. The ends of the rows leave 192.48 um of core on the west side (x =
10.08 to 202.56 um) and 199.84 um on the east side (x = 1,654.88 to
1,854.72 um), above y = 914.80 um, for upright wires and logic.

Upright wires between the channel and the middle cross the lower row only
in its gap or round its ends, on Metal2 and Metal4. On the 3.0 netlist about
430 nets cross it: the 192 read words on their way to the update, the write
word, the ``sym_*`` answers and the correlator's operands, the APB read word
and control. The gap is therefore 259.36 um wide (239.36 um inside the
halos, 498 tracks on each layer at 0.48 um, about 750 after the global
router's adjustments of 30% on Metal2 and 20% on Metal4). It holds no cells
and no rows, so no rails or via stacks take its tracks. Its east edge
stands on the router's gcell grid, and the lower row's pin edge 0.42 um
under a gcell boundary, so that the gcells at the gap's corners, where the
wires turn into the channel and under the row, keep all their tracks. The
west edge lies 0.16 um west of a gcell boundary, because the SRAM of branch
2 stands on the site grid and its width (596.48 um) is not a whole number of
sites. With a gap of 140
um and the gap filled to 20%, global routing of the 3.0 netlist left 43 to
102 gcell edges over the adjusted capacity there (run record *Global-route
overflow of release 3.0*).

APB reads of an SRAM cross the die once: the request leaves the crossing
(``u_cdc``, beside the APB pins in the south) as held data under its
handshake and takes a free cycle of the SRAM, and the response comes back
the same way, so those wires have a full period on registers at both ends.

Write word and read data
~~~~~~~~~~~~~~~~~~~~~~~~

A bit's four ``A_DIN`` pins stand at the same place along their SRAMs' edges
(the rows are translated, not mirrored, along x), so the box round them is
one SRAM width plus the row gap wide, 855.84 um, and the channel plus the
pins' depth high, 160.90 um. Its half perimeter is 1,016.74 um for every
bit. The bound is 1,020 um (``write_word_span_limit``), and the floorplan check
measures it on the placed macros. Release 2.1 had 2,251 um. The bound is
geometric. It holds the arrangement, while the timing targets of the write
(slack at least zero before the ECO stage on every layout, within 0.1 ns
across five layouts) are measured on the layouts themselves (run record
*Layouts of release 3.0*).

.. list-table:: Routed length, estimate for 3.0 against 2.1
   :header-rows: 1

   * - Nets
     - 2.1, measured (release run, final layout)
     - 3.0, estimate
   * - Write word, from the update's last gate through buffers, inverters
       and hold cells to the 192 ``A_DIN`` pins
     - 168.0 mm on 589 nets, 3.5 mm a bit, 1.09 times the Steiner tree of
       its four pins (3,197 um)
     - 1.09 x 48 x (855.8 + 2 x 160.9) = 61.6 mm (estimate), the
       rectilinear Steiner tree of four corners (a trunk along the channel
       and a branch at each end) scaled as 2.1's route was
   * - Read data, ``A_DOUT`` to the capture registers
     - 5.1 mm on 192 nets
     - 192 x 28.6 = 5.5 mm (estimate), the mean distance from a pin edge to
       four rows of registers that start 21.1 um away

With the last gate of the update in the middle of the channel, a bit would
run at most half a trunk and a branch, about 0.55 mm, from it to its
farthest pin, where 2.1's ran over 2.8 mm. Under the gap it runs about 0.15
mm further, up through the gap. The write word therefore needs no write
register per SRAM. The RTL of 3.0 is that of 2.1, so the locked testbench
and the lockstep against 2.1 compare the same design, and the equivalence
checker proves the placed netlist equal to that RTL as before. Should the
layouts miss the write targets, the fallback is a copy of the update's last
stage for each column of two SRAMs in the netlist, proved equal to the RTL
by the equivalence checker.

The clock schedule of release 2.1 (correlation SRAMs 0.13 ns later, the 52
registers that reach the write data 0.40 ns later) was set for the long
write. Its SRAM delay takes the same time from the read, which ends 0.85 ns
after the SRAM's 5.6 ns access at the slow corner with the derate. The
schedule stays for the first placement, and the trial sets it again from
that layout's read and write slacks and the hold cells on ``A_DIN``. It did: the correlation SRAMs take the tree's own clock, and the 52
registers keep theirs 0.40 ns later (Clock tree).

The symbol-memory answers enter at the north gap and must reach the
correlator's operand registers within their 2.0 ns budget (Speed grade of
release 2.0). In 2.1 the pins stood 130 um above the correlator, under the
north row. Here the lower row ends 409.5 um below the pins, so the
operand registers are expected in the gaps or the channel, and the slack of
``sym_data`` is a figure of the first placement.

Pins
~~~~

Pins are placed by script, every bus in the order of release 2.1 along its
edge. ``dec_*`` (100 pins) use the west edge on Metal3 between the top of the
history SRAM plus 30 um (y = 160.12 um) and the lower row of correlation
SRAMs minus 20 um (y = 904.80 um), branch 3 lowest and branch 0 highest,
where the main path runs, and ``fft_*`` (116 pins) the same stretch of the
east edge, both at six Metal3 tracks (2.52 um). ``sym_*`` (100 pins) use the
gap of the north row on Metal4 (239.36 um inside the halos, two tracks of
0.48 um a pin). The pilot tracker, APB, clocks, resets and test ports (125
pins) use the gap between the history SRAMs on Metal4 (255.68 um inside the
halos, four tracks a pin), so ``clk`` and ``pclk`` move east from 2.1's x =
700.8 and 758.4 um. The floorplan check holds every pin to its edge, layer
and stretch and every edge to 2.1's order, which the same check reads from
2.1's layout. ``doc/pins.rst`` lists the pins from the LEF.

Grid and feed points
~~~~~~~~~~~~~~~~~~~~

The grid keeps the design of release 2.0 (Power grid, below) with two
changes that the outline brings. Every SRAM now lies flat (R0 or MX), so the
2.0 um Metal5 straps at 12 um cross the Metal4 supply pins of all six, and
no TopMetal1 pattern has to be fitted to the supply bands of turned SRAMs.
The TopMetal1 straps, which are the block's ``VDD`` and ``VSS`` pins, run
the full height at a 8.98 um pitch (the 9.0 um target fitted to the core)
from 4.5 um inside the core, as in 2.0, 205 of each net (``VDD`` x = 14.58
to 1,846.50 um, ``VSS`` x = 19.07 to 1,850.99 um). The SRAM straps cover each
SRAM and its 2 um halo only, the correlation rows at y = 924.80 to 1,043.58
and 1,204.22 to 1,323.00 um and the history SRAMs at y = 11.34 to 130.12 um. The
chip feeds them from its TopMetal2 straps across the block, 10 um wide at a
100 um pitch, ``VDD`` centred 25 um and ``VSS`` 75 um above the die's bottom
edge: 14 rows of ``VDD`` and 13 of ``VSS`` cross the 1,334.34 um height, so
the feed points are 205 x 14 = 2,870 crossings on ``VDD`` and 205 x 13 =
2,665 on ``VSS`` (2.1: 171 straps of each net, 2,736 and 2,565 crossings).
``signoff/iqc.sources.toml`` lists them (``make power-sources`` from the
final layout). The lower row's gap has no rows, so no rails or stacks, and
the TopMetal1 straps pass over it without a connection there.

Power grid
~~~~~~~~~~

Each supply net has Metal1 rails along the rows, Metal5 straps across and
TopMetal1 straps upright. The TopMetal1 straps are the block's ``VDD`` and
``VSS`` pins and run the full height of the die. The chip joins them with its
TopMetal2 straps across the block (:doc:`integration`, Power), and every drop
figure below is fed at those crossings. Over every SRAM, 2.0 um Metal5 straps
meet the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``).
Until release 2.1 the history SRAMs stood turned at the west and east edges,
where the TopMetal1 straps reached them through stacked vias. Positions are
centres in die coordinates, for the layout of release 2.0 unless noted (the
3.0 grid is given under Grid and feed points).

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of one net
     - First strap
   * - Metal1 rails
     - across
     - 0.44 um
     - 7.56 um (two rows)
     - on the row edges
   * - Metal5, core
     - across
     - 1.0 um
     - 52.92 um (14 rows)
     - ``VSS`` y = 24.07 um, ``VDD`` y = 50.53 um
   * - Metal5, SRAM rows
     - across
     - 2.0 um
     - 12.0 um
     - ``VSS`` y = 13.34 um, ``VDD`` y = 19.34 um
   * - TopMetal1, the pins
     - upright
     - 2.1 um
     - 9.0 um
     - ``VDD`` x = 14.58 um, ``VSS`` x = 19.08 um
   * - TopMetal2, the chip's
     - across
     - 10.0 um
     - 100 um
     - ``VDD`` y = 25 um, ``VSS`` y = 75 um

Each rail meets a TopMetal1 strap of its own net every 9.0 um, and a stack of
vias joins them there: two cuts in each of Via1 to Via4 and two TopVia1 cuts,
side by side along the rail. Release 1.0 had 3.0 um straps 36 um apart with
seven cuts a layer. Since release 2.0 each rail also meets a stack of its own
net every 4.5 um: under each strap of the other net, the rail gets a stack of
two cuts a layer up to Metal5, and a 1.0 um Metal5 bridge over the rail joins
it to its net's full stack 4.5 um away (``flow/pdn.tcl``). After legal
placement, each 4.5 um stretch of a rail whose cells draw more than 0.2 mA
at the vectorless estimate gets one more stack at its middle, bridged the
same way (``flow/place.tcl``, ``place.hot_stretches.rpt``). In the 2.0 layout
the floorplan gives 26,738 such stacks on ``VDD`` and 26,753 on ``VSS``, and
placement adds 83 and 78, all around the correlator. The spacing and the cut
count are set by electromigration at the flow's vectorless estimate, and
the drop then follows.

At 150 MHz that estimate gives the correlator's product registers up to
0.71 mA each at 1.08 V, more than the 0.44 mA (1 mA/um) that a 0.44 um rail
may carry, so a rail must not bring the whole current of such a cell to one
stack. A stack has four via layers of two cuts at 20 ohm and two TopVia1
cuts at 4 ohm, 42 ohm in all, and 4.5 um of rail is 1.4 ohm. Seen from a
cell between two stacks, the rail and the stacks beyond form a ladder on
either side, so a hot cell's current spreads over the stacks on both sides,
and the shorter the stretch, the more of it goes up the nearest stacks
rather than along the rail. In 1.0 the rail between two stacks (36 um, 11
ohm) was as resistive as a stack of seven cuts (12.8 ohm), which sent about
70% of such a cell's current into the rail at the stack. Two cuts keep a
stack's pads on Metal2 to Metal4 0.61 um wide, where seven needed 2.66 um.
The new stacks stand in the columns under the straps, where Metal2 and
Metal4 wires already pass the full stacks, and a stack in every gap between
straps overflowed global routing in a trial, which is why the extra ones go
only where placement puts hot cells (run record *Rail stacks of release 2.0
at the vectorless estimate*). TopMetal1 carries no signals, and at 2.1 um a
strap holds two TopVia1 cuts over a rail and one column of the chip's
TopVia2 cuts. The straps of the two nets stand 2.4 um apart.

The limit is 3% of the supply on each rail, 32.4 mV at the slow corner's
1.08 V. We check the drop for the flow's vectorless estimate at 150 MHz, 360
mA a net at the slow corner, and a hot spot of three times the average
density. The current of a cell flows
along its rail to the nearest stacks, up the stacks to TopMetal1 and along
the strap to the nearest crossing, so three terms add up.

- The core's average density is 360 mA over 2.38 mm2, 0.15 uA/um2. A rail
  serves 7.56 um of height, so it takes 3.4 uA/um at the hot spot. Fed by
  stacks 4.5 um apart, it drops ``j r s**2 / 8`` under 0.01 mV midway.
- A stack carries 3.4 uA/um over 4.5 um, 15 uA, and drops 0.64 mV through
  its 42 ohm.
- A strap collects a column 9.0 um wide, 4.1 uA/um at the hot spot. With
  0.010 ohm/um between crossings 100 um apart it drops 0.05 mV.

The sum, 0.7 mV, is 0.07% of 1.08 V. The estimate itself reads 0.19% on
``VDD`` and 0.26% on ``VSS`` when fed at the crossings (``make
power-em-vectorless``), because its activity of 0.2 on every input makes some
spots far denser than three times the average. On the workload, sign-off
reads 0.222 mV (0.019%) on ``VDD`` and 0.202 mV (0.017%) on ``VSS``.

.. list-table:: Currents of one net
   :header-rows: 1

   * - Item
     - Workload
     - Vectorless estimate
   * - Power, corner
     - 53.7 mW, typical, 1.20 V
     - 389 mW, slow, 1.08 V
   * - Current of one net
     - 44.7 mA
     - 360 mA
   * - One TopMetal1 strap, average (171 of each net)
     - 0.26 mA
     - 2.1 mA
   * - One crossing with the chip's TopMetal2, average (2,565 of ``VSS``)
     - 0.017 mA
     - 0.14 mA
   * - One crossing, worst
     - 0.057 mA
     - 3.5 mA
   * - Static drop, worse rail
     - 0.22 mV (0.019%)
     - 2.8 mV (0.26%)

The workload column comes from sign-off's power and IR checks, the estimate
column from ``make power-em-vectorless``, which repeats the flow's estimate in
openroad on the final layout, fed at the chip grid's crossings, and writes the
solver's currents (``make signoff`` at ``a6c62e3`` for both).

The electromigration limits are those of the SG13G2 Process Specification
(section 2.15, Maximum Current Densities, for 11 years at 105 C). We compare
the worst segment of each layer with the narrowest wire of that layer, and
the worst via array with its fewest cuts (``checks/power_em.py`` on the
currents of both runs).

.. list-table:: Electromigration, worst segment of both rails
   :header-rows: 1

   * - Element
     - Width or cuts
     - Limit
     - Workload, margin
     - Estimate, margin
   * - Metal1 rail
     - 0.44 um
     - 1 mA/um
     - 0.040 mA, 11.0
     - 0.301 mA, 1.46
   * - Metal4, SRAM supply pin
     - 2.81 um
     - 2 mA/um
     - 0.0025 mA, 2,200
     - 0.13 mA, 45
   * - Metal5 strap or bridge
     - 1.0 um
     - 2 mA/um
     - 0.0049 mA, 410
     - 0.38 mA, 5.2
   * - TopMetal1 strap
     - 2.1 um
     - 15 mA/um
     - 0.039 mA, 800
     - 2.7 mA, 11.8
   * - Via1 to Via4 of a stack
     - 2 cuts
     - 0.4 mA a cut
     - 0.0049 mA, 160
     - 0.29 mA, 2.7
   * - TopVia1 of a stack
     - 2 cuts
     - 1.4 mA a cut
     - 0.0098 mA, 290
     - 0.77 mA, 3.6
   * - TopVia2, the chip's, one crossing
     - 5 cuts
     - 10 mA a cut
     - 0.057 mA, 880
     - 3.5 mA, 14.3

On the workload every element keeps a margin of 11.0 or more. At the
estimate the worst element is a ``VSS`` rail segment at (702.25, 1281.42)
um beside the correlator's product registers, with a margin of 1.46. The
first 2.0 layout, on release 1.1's grid design, put 13 rail segments over
the limit at 150 MHz (up to 0.535 mA). Release 1.2 held 0.425 mA at 137 MHz only after its
metal-only grid change, release 1.1 had one segment over the limit, and 1.0
had 83, up to 2.0 mA/um.

Guard bands
-----------

Until detailed routing the flow repairs setup on estimated wires, and after
it on an extraction at nominal RC, while the ECO stage and the slow views
read maximum RC and sign-off reads its own extraction. Slack is lost between
each repair and sign-off, and most of it on paths with slow edges, where a
weak cell drives a long net. Two guard bands cover the loss: a limit on
every edge, which sign-off's electrical check also holds the layout to, and
a setup margin for each repair that works on wires other than those that
sign-off reads. Hold repair keeps its margin of 0.1 ns.

The figures below were measured endpoint by endpoint on layouts of release
2.1's design, in the square die with the SRAMs in the corners (run record
*Guard bands for release 3.0*). None of them depends on coordinates, but
the losses grow with wire length, so they are to be measured again on the
layouts of release 3.0 and the margins set from those.

Transition limits
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Limit
     - Value
     - Constraint
   * - Data edges, every pin
     - 0.5 ns
     - ``set_max_transition 0.5 [current_design]``
   * - Clock edges, ``clk`` and ``pclk`` trees
     - 0.25 ns
     - ``set_max_transition -clock_path 0.25``

The library allows 2.5 ns. At the slow corner a register's setup and a
gate's delay grow with the edge at their input:

.. list-table:: Setup and delay against the input edge, slow corner (ns)
   :header-rows: 1

   * - Input edge
     - 0.1
     - 0.5
     - 1.0
     - 1.11
   * - ``sg13g2_sdfrbpq_1`` setup of ``D``
     - 0.330
     - 0.467
     - 0.552
     - 0.570
   * - ``sg13g2_nand2_1`` delay into 20 fF
     - 0.217
     - 0.374
     - 0.503
     - 0.529

Release 2.1's worst sign-off path ran through an ``sg13g2_nor4_1`` with a
1.11 ns edge and reached ``u_cdc.response[10]`` with a 0.68 ns edge and 0.52
ns of setup. The stronger reason is the estimate. A weak
driver's delay is mostly its load, so an error in the estimated wire comes
out almost whole in its delay. On 2.1's 300 worst sign-off endpoints, those
whose path kept every edge under 0.5 ns lost a median of 0.012 ns between
the repair on global routes and sign-off, and those with a slower edge 0.16
to 0.30 ns. The limit of 0.5 ns also lies below the 0.595 ns that the SRAMs'
Liberty sets on their inputs, and near the constraint tables' second
characterized edge (0.516 ns).

For the clock, the register's clock-to-output is 0.365 ns at a 0.1 ns clock
edge and 0.423 ns at 0.25 ns. Release 2.1's trees stay within 0.216 ns. The
limit of 0.25 ns holds such a tree and keeps the clock-to-output within 0.06
ns of its value at a sharp edge, also on the longer trunks of a new outline.

Repair margins
~~~~~~~~~~~~~~

Each margin covers the loss from the repair's own reading to the next
reading that counts, taken on that stage's 300 worst endpoints, the ones
that its repair leaves closest to its aim. The loss is the stage's slack less
the later slack on the same endpoint.

.. list-table::
   :header-rows: 1

   * - Repair
     - Reads
     - Setting
     - Margin
     - Loss covered, as measured
   * - placement, and behind the clock tree
     - placement estimate
     - ``place_setup_margin``
     - 0.10 ns
     - to the global routes' estimate, 0.093 ns at most
   * - global routes
     - global-route estimate
     - ``global_setup_margin``
     - 0.15 ns
     - to maximum RC before the ECO, 0.110 to 0.153 ns for nine endpoints
       in ten
   * - ECO stage
     - extraction, maximum RC
     - ``eco_setup_margin``
     - 0.25 ns
     - to sign-off, 0.032 ns at most

As an example, a path that the repair on global routes leaves at exactly
0.15 ns reaches the start of the ECO stage with about 0 to 0.04 ns in nine
cases of ten. The tenth case is mostly the SRAM write data, whose wires cross the
die. The ECO stage, which reads the routed layout at maximum RC, repairs to
0.25 ns, and with at most 0.032 ns lost from there, sign-off reads +0.15 ns
or more wherever the ECO reaches its aim. There is no repair between
detailed routing and the ECO stage, because the reroutes of such a repair
left gcell edges over the adjusted capacity at the gap's corners, where the
ECO's incremental global route leaves none (run record *Global-route
overflow of release 3.0*). On 2.1's design the ECO stage
ends at +0.167 ns, held by the SRAM read into ``u_window.captured[56]``, and
sign-off reads +0.162 ns.

To measure the losses on a new layout, the flow writes every endpoint's setup
slack at each reading (``*.ends*.tsv`` beside each stage's outputs), and
``flow/setup_loss.py`` compares them with sign-off's slacks or, with
``--against``, with the table of another stage. Each margin is then set to
the loss named in its row, rounded up to 0.05 ns.

Release 3.0's layouts
~~~~~~~~~~~~~~~~~~~~~

On the five layouts of release 3.0 that differ in placement density only
(run record *Layouts of release 3.0*) the margins held. Every layout started
the ECO stage with the block at +0.060 ns or more, and the write into the
correlation SRAMs at +0.060 to +0.135 ns. The ECO margin is set from these
layouts. Sign-off must read +0.15 ns. From the ECO stage's figure to
sign-off the passing layouts lost at most 0.037 ns, and 2.1's design with
the same guard bands at most 0.032 ns. The ECO stage fell short of its aim
by up to 0.035 ns here, and by 0.083 ns on 2.1's design. The margin is
therefore at least 0.15 + 0.037 + 0.035 = 0.222 ns, and it stays at 0.25 ns,
the next step of 0.05 ns.
``repair_max_transition`` (0.45 ns) is the edge that the repairs aim at,
below the constraints' 0.5 ns, because sign-off's extraction read one pin at
0.500 ns on a layout whose ECO stage had read it below the limit.

Speed grade of release 2.0
--------------------------

Release 2.0 runs ``clk`` at 150 MHz (6.667 ns) at the slow corner, so that
the block shares the clock of the chip's decimators and FFT buffers. It is a
drop-in for release 1.2: the outline, every pin, the function and the port
behaviour in each cycle stay as they are, and so do the outside budgets in
nanoseconds (branch inputs 3.3 ns, outputs 2.9 ns, symbol memory and tracker
4.0 ns, APB 9.0 ns), ``pclk``, the shift clock and the 13-cycle latency. The
crossings are bounded by one core period, 6.667 ns. At the shorter period a
stage has (6.667 - 0.22 - 0.35) / 1.05 - 0.45 - 0.1 = 5.26 ns of logic,
against 5.8 ns at 7.30 ns, and the symbol memory inputs keep (6.667 - 0.22 -
4.0 - 0.35) / 1.05 = 2.0 ns for the buffer, the wire and the logic ahead of
their register (DR29).

What limits release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's routed layout (commit ``ed509ed``, ``make signoff``) was timed
with the clock at 6.667 ns and its own slow-corner parasitics (``make
grade-timing``). It misses at 172 endpoints. Every miss is a path of one
cycle, and none needs more logic than the 5.26 ns above: the worst, the
window's update into the correlation SRAMs, is a 4:1 word select, a 25-bit
subtract, a shift, a 25-bit add and the wire to four macros at the die's
corners.

.. list-table:: Release 1.2 at 6.667 ns, slow corner, by unit and kind of path
   :header-rows: 1

   * - From
     - To
     - Kind
     - Endpoints
     - Worst slack
   * - ``u_window`` capture registers
     - correlation SRAM ``A_DIN``
     - read, update, write
     - 66
     - -0.460 ns
   * - ``sym_data``
     - ``u_gi_corr`` answer registers
     - input, operand sums
     - 19
     - -0.418 ns
   * - ``u_window``
     - ``u_window`` angle CORDIC
     - register
     - 7
     - -0.267 ns
   * - ``u_nco``
     - ``u_nco`` phase CORDIC
     - register
     - 22
     - -0.211 ns
   * - ``u_dc``
     - ``u_logger`` amplitude
     - register
     - 9
     - -0.169 ns
   * - ``u_wlc``
     - ``u_wlc`` tap banks (the tap loop)
     - register
     - 10
     - -0.123 ns
   * - ``u_gi_corr`` answer registers
     - ``u_gi_corr`` products
     - register
     - 10
     - -0.112 ns
   * - ``u_ingress`` slot
     - ``u_nco``, ``u_dc``
     - register
     - 22
     - -0.087 ns
   * - others (``u_window`` to ``u_cdc``, ``u_wlc`` to ``u_derotator``,
       ``u_dc`` to ``u_wlc``)
     -
     - register
     - 7
     - -0.086 ns

Release 1.2's netlist was synthesized for 7.30 ns, and the layout's repair
stops once a path meets the period, so each of these paths was built only as
fast as 7.30 ns asked. The plan therefore changes, in this order, only what
the paths ask for:

1. Synthesis and layout at the grade, on the unchanged RTL. Synthesis maps
   the adders and the selects of each group for 6.667 ns, and placement,
   tree and repair work to the new period.
2. The clock schedule of the correlation SRAMs, if their update path still
   binds. The write and the read of one macro share its clock pin, so a
   later clock there moves slack from the read (``A_DOUT`` into the capture
   registers) to the write.
3. A pipeline change only for a group that still misses after routing. The
   candidates, with their cost, are the operand sums of the symbol memory
   answers moved behind the answer registers (an adder more in the product
   stage), the window's write one cycle later (another SRAM busy pattern and
   other APB read wait states) and a stage more in either CORDIC, which the
   phase alignment at P4 forbids. The tap loop has no stage to add, since it
   closes in exactly four.

The grid is designed again for the current at the grade (Power grid), and
the delay arcs of the hand-off views carry the derate (:doc:`integration`).

What the grade took
~~~~~~~~~~~~~~~~~~~

The first step sufficed for every group of paths. Synthesized and laid out
at 6.667 ns, the unchanged RTL met the grade at sign-off with setup +0.132
ns and hold +0.116 ns, and by ``make grade-timing`` only the window's update
into the correlation SRAMs stayed under +0.2 ns (+0.065 ns, against +0.324
ns on their reads). The symbol memory inputs came to +0.203 ns, the window's
CORDIC to +0.294 ns, and the tap loop to +0.452 ns. So the second step, the
clock schedule of the correlation SRAMs, was taken (Clock tree), and no
pipeline change was needed: ``rtl/`` of release 2.0 is release 1.2's RTL,
unit for unit, and the testbench of 1.2 passes on it unchanged. Release 2.1
changes the RTL for power only (Power of release 2.1). The equivalence checker
proves the placed netlist equal to that RTL in CI, and sign-off proves the
final netlist equal to the synthesized one and to the RTL.

.. list-table:: Release 2.0 at 6.667 ns, ``make signoff`` at ``a6c62e3``
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow corner, functional mode
     - +0.265 ns, a correlation SRAM's read into ``u_window.captured``
   * - Hold, fast corner
     - +0.106 ns, ``sym_data[47]`` into its answer register
   * - Removal, fast corner
     - +0.111 ns (``presetn`` in shift mode), +0.390 ns (functional mode)
   * - Tap loop
     - +0.463 ns to the tap registers, +0.273 ns in the corrector
   * - Insertion delay, slow / fast
     - 2.045 / 0.847 ns
   * - Cells after synthesis
     - 41,044
   * - Start utilization in the frozen core
     - 46.5% (DR28)
   * - Workload power, typical corner
     - 53.7 mW

The ECO stage on the routed database repairs setup to a margin of 0.25 ns,
because sign-off read the window's update 0.04 ns below the stage's own
timing (``flow/settings.tcl``). On the layout of ``a6c62e3`` it took the
worst path from +0.114 to +0.243 ns by its own timing in one round.

Power of release 2.1
--------------------

Release 2.1 is release 2.0 at lower power. The next receiver keeps the
thermal budget of the 137 MHz product while it runs the block at 150 MHz, so
the workload power at the typical corner must come back to release 1.2's
48.25 mW (2.0 has 53.70 mW by sign-off). The clock, outline, pins, function
and port behaviour in each cycle stay those of 2.0. At one output sample a
cycle the target is also an energy of 48.25 mW x 6.667 ns = 0.322 nJ per
output sample (sign-off's ``workload_energy_nj`` divides the whole run,
setup and idle cycles included, by the run's 30,000 samples, and reads
higher).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` runs the sign-off workload (``+test=workload
+period_ns=6.667``) on the final netlist in the simulator, takes the activity
of every pin from it, and reads the power of each instance at the typical
corner with the layout's extracted wires (nominal rules). It groups the
power by class, by unit and by register, lists the registers on an ungated
clock and the nets that switch the most, and fails when the activity is
missing, of another design, of another clock, or leaves a pin unannotated.
On 2.0's layout it reads 54.88 mW, 2.2% above sign-off's 53.70 mW. Internal
power agrees to 0.02%, and the difference is in switching, where the
breakdown's own extraction reads the wires a little heavier.

.. list-table:: Release 2.0 by class (``make power-breakdown`` on the layout
   of ``c4c64c2``)
   :header-rows: 1

   * - Class
     - Cells
     - mW
   * - Registers, internal
     - 6,076
     - 23.35
   * - Combinational logic
     - 32,221
     - 13.79
   * - Clock tree (buffers and their nets, with the clock pins)
     - 1,191
     - 9.04
   * - Other buffers and inverters
     - 10,031
     - 5.17
   * - Registers, output switching
     - 6,076
     - 2.12
   * - SRAMs
     - 6
     - 1.09
   * - Clock gates
     - 81
     - 0.31

By unit the correlator (11.90 mW), the corrector (11.16), the NCO (7.85),
the window (6.24) and the derotator (6.14) lead, and the clock trunk above
the units takes 3.61 mW. The largest single fact is the cost of a register
on the free-running clock: ``u_window.leak_delay``, whose data never
changes on the workload, costs 6.4 uW a bit in its own clock pin, and its
leaf of the tree about 2 uW more, while a register behind a closed gate
costs about 1 uW. Of 2,251 registers on the ungated ``clk`` (18.90 mW),
about 1,000 held nearly constant data. So the changes below start there.

Changes and their estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each change names the breakdown's line it comes from, and its saving was
estimated before it was made, as bits x (uW a bit - 1) + bits x 2 uW of tree
- 6 uW a new gate for a gate, and from the entries' write rate for a rebuilt
wait. The measured figures compare the register groups of the two
breakdowns (registers alone, their tree leaves not included).

.. list-table::
   :header-rows: 1

   * - Change
     - Breakdown line (2.0)
     - Estimate
     - Measured (registers)
   * - Clock gates on the window's item pipeline, search, restart and
       leak delay lines, branch state
     - ``u_window`` ungated, 514 registers, 3.09 mW
     - 1.48 mW
     - W1/W2 0.68 to 0.09, leak delay 0.23 to 0, unit's registers and
       tree 4.58 to 1.35
   * - Correlation SRAM capture registers loaded only after a read
     - ``u_window.captured``, 192 bits, 1.09 mW
     - 0.19 mW (taken with 1.1 uW a bit for the clock)
     - 1.09 to 0.04
   * - Correlator sample wait written in place (four entries in turn and
       the sample register)
     - ``u_gi_corr.waiting``, 215 bits, 1.73 mW
     - 1.0 mW
     - 1.73 to 0.91
   * - Clock gates on the correlator's slot copies, positions, missing
       counts, window values and answer error
     - ``u_gi_corr`` ungated, 722 registers, 5.65 mW
     - 0.64 + 1.19 mW
     - missing 0.41 to 0.01, unit's registers 6.73 to 4.23 (with the wait)
   * - Derotator result wait in one entry a branch
     - ``u_derotator.g_wait``, 112 bits, 0.89 mW
     - 0.66 mW (taken with a sample in every cycle)
     - 0.89 to 0.50
   * - Clock gates on the logger's record words and counters
     - ``u_logger`` ungated, 113 registers, 0.83 mW
     - 0.28 + 0.27 mW
     - unit's registers 1.73 to 1.18
   * - Gates on the crossing's read address, the DC step shift, the NCO's
       tracker shift and the corrector's step size settings
     - 10 to 20 bits each
     - 0.26 mW together
     - within 0.1 mW of the estimate by unit
   * - Late clock only on the registers in the fan-in of the correlation
       SRAMs' write data (52 registers where 85 took it)
     - clock delay buffers, 77 cells
     - 0.2 mW
     - 68 delay buffers left (``clock_delay`` cells in the final DEF)

Two estimates were wrong in opposite ways. The window's capture registers
were taken to cost 1.1 uW a bit for their clock, where the breakdown shows
5.7 uW a bit and almost all of it clock, so the saving came out five times
the estimate. The derotator's was taken with a valid sample in every cycle,
while the workload gives a branch's slot a sample about half the time, so
the old stages were clocked less often than assumed and the saving came out
at 60% of the estimate (DR33). Both are kept: each meets its reason.

Two ideas were tried and dropped before any RTL change. Synthesis with its
own clock gating and a power weight, with the workload's activity, found
only 42 bits with an enable left to gate (the RTL already gates its banks)
and left the design as it was, at 1,400 cells more. A clock tree built only
from ``sg13g2_buf_2`` and ``sg13g2_buf_4`` read 0.96 mW less at the clock
tree stage on 2.0's layout, but the insertion delay rose to 2.83 ns, above
the 2.7 ns limit, and the stage's setup slack fell from +0.249 to +0.058 ns,
so the tree keeps its own choice of buffers.

Budget by unit
~~~~~~~~~~~~~~

The budget of each unit is its 2.0 figure less the estimates of its
changes. The 2.1 column is the same breakdown on the layout of release 2.1
(the run record *Power of release 2.1* names the run). The breakdown reads
2.2% above sign-off on 2.0's layout, and sign-off's own figure for 2.1 is
the one that the goal judges.

.. list-table:: Workload power by unit, mW (``make power-breakdown``)
   :header-rows: 1

   * - Unit
     - 2.0
     - Estimated saving
     - 2.1 budget
     - 2.1
   * - ``u_wlc``
     - 11.16
     - 0.15
     - 11.01
     - 11.12
   * - ``u_gi_corr``
     - 11.90
     - 2.83
     - 9.07
     - 9.45
   * - ``u_nco``
     - 7.85
     - 0.02
     - 7.83
     - 7.67
   * - ``u_derotator``
     - 6.13
     - 0.66
     - 5.47
     - 5.65
   * - ``u_window``
     - 6.24
     - 1.67
     - 4.57
     - 3.00
   * - ``u_logger``
     - 3.62
     - 0.55
     - 3.07
     - 3.18
   * - ``u_dc``
     - 2.73
     - 0.03
     - 2.71
     - 2.80
   * - ``u_ingress``
     - 1.02
     - 0.00
     - 1.02
     - 0.97
   * - ``u_cdc``
     - 0.37
     - 0.06
     - 0.31
     - 0.35
   * - ``u_apb`` and reset synchronizers
     - 0.25
     - 0.00
     - 0.25
     - 0.24
   * - clock trunk above the units
     - 3.61
     - 0.20
     - 3.41
     - 2.81
   * - Total
     - 54.87
     - 6.17
     - 48.71
     - 47.25

Sign-off reads 46.11 mW for release 2.1's layout (record run at
``95a591c``), under the goal of 48.25 mW, which is 0.307 nJ per output
sample at one sample a cycle. The registers on the ungated ``clk`` fell from
2,251 to 1,282 and the clock gates rose from 81 to 113.

Only the testbench stands behind the two rebuilt waits, since their
registers differ from 2.0. The locked bench passes unchanged on the RTL and
the netlists, a lockstep run of the 2.0 RTL against the 2.1 RTL compares
every output in every cycle (verification plan), and a slip planted in each
wait (``waiting_turn``, ``derotator_wait_branch``) and release 1.2's mutant
90 carried over to the new entries (``mutant_gi_waiting``) each fail the
bench in sign-off's faults check. The gates keep every register's name,
reset and value in every cycle.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
   * - Logic per stage
     - (6.667 - 0.22 uncertainty - 0.35 scan flop setup) / 1.05 derate -
       0.45 clock-to-output - 0.1 skew = 5.26 ns (5.8 ns at 7.30 ns)
   * - Placed slack before routing
     - -0.33 ns or better (5% of the period) at the slow corner
   * - Latency
     - 13 cycles worst case at the ports
   * - Throughput
     - one sample a cycle in aggregate
   * - Clock insertion delay
     - 2.7 ns at most to every register and SRAM clock pin
   * - Static IR drop
     - 3% of the supply on each rail
