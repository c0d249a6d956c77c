ir-retry-01: the top's drop tried again
=======================================

Sign-off's static drop at the top stays open as a fault of the tool (``signoff/pending``). It was run again, ``signoff run signoff/mou_top.toml --only power,ir``, on release 1.3's build (commit ``d9a3aab``, the layouts of route-top-11) with signoff-slice-07 beside it, so that each slice counts with its own run's 65.78 mW. The sign-off version is the one of release 1.3.

::

   PASS  power        4 of 4 items passed, 367 s
           note: each mou_slice counts with the 65.78 mW of its own run
   OPEN  ir           0 of 2 items passed, 677 s
           fail drop/VDD: 4.688 % (at most 1.5), 32.8 mV at u_slice_5 (542.216, 85.05)
           fail drop/VSS: 5.6921 % (at most 1.5), 39.8 mV at u_slice_4 (444.049, 85.052)
   figures: power_mw=437.25

The figures equal signoff-top-09's. ``ir/VDD.voltage.csv`` still gives each slice one terminal at its centre (``u_slice_4,VDD,M1,444.5840,85.0500``), so the solver's model is unchanged and the rows stay open with the stand-in ``check-ir-blocks`` (0.83% and 0.86% in release 1.3).

A run of the same two checks on the working build, without a slice sign-off report beside it, counted the slices at their Liberty power alone (``power_mw=42.549``) and passed the drop. That run does not judge the drop and is not used.
