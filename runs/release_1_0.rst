Release 1.0
===========

Release 1.0 is the design of commit ``c14f521``. Its sign-off was repeated
from a clean checkout of ``090fe40``, which differs from it only in the
recorded figures and the floorplan picture, with an empty ``build/``:

.. code-block:: text

   git clone ... && cd main
   make signoff
   signoff run signoff/iqc.toml --release -j 8 --out build/release

``make signoff`` rebuilt the level from synthesis to GDS and the views, ran
sign-off (now with the record check, against ``runs/signoff.csv``) and every
own check:

.. code-block:: text

   signoff          pass  1020 s  SIGNOFF PASS iqc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check_floorplan  pass     5 s  check_floorplan: all passed
   scan_shift       pass     1 s  scan_shift: all 8 chains shift
   four_state       pass     1 s  four_state: control outputs known in 1500 core and 547 bus cycles (1375 with output samples, 9 APB transfers ended)
   loop_slack       pass    33 s  loop_slack: PASS
   insertion_delay  pass    68 s  insertion_delay: PASS at both corners
   views            pass   143 s  check_views: PASS
   pin_table        pass     0 s  pin_table: PASS doc/pins.rst matches build/flow/views/iqc.lef (443 pins)
   power_sources    pass     5 s  check_power_sources: PASS
   power_em         pass     2 s  check_power_em: PASS
   bench_long       pass   215 s  bench_long: PASS, 3 runs

The release run then judged the same build against the release bars, with
nothing open (``signoff/pending`` does not exist):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 925 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   figures: ... synth_cells=49472 die_area_um2=2.6704e+06 ... power_mw=59.86 period_ns=7.3
            setup_slack_ns=0.3909 hold_slack_ns=0.012498 ...
   SIGNOFF PASS iqc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both runs gave the figures of the recorded run at ``c14f521`` exactly, so
the flow repeats from a clean checkout. The figures of the README come from
these runs.

Not run or not applicable: the kit's extra DRC rules, which sign-off leaves
out of a release over 10,000 cells; ``frozen`` and ``rebuilt``, since no
ECO configuration or committed view is listed; ``levels``, since the block
has one level; ``faults``, since no project-specific fault is listed (each
own check was shown failing on its own bad input instead).
