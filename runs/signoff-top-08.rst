signoff-top-08
==============

The whole sign-off of the top on the layout of route-top-11 again (commit ``fad7007``, the same layout as signoff-top-07), with signoff-slice-06 in ``build/signoff/mou_slice``, ``signoff/pending`` holding the two drop items as faults of the tool, and ``runs/signoff.csv`` holding signoff-top-07's figures. It took 86 minutes at ``-j 14`` on cores 0-13; for its last 30 minutes ``.ci/run`` shared the cores.

Verdict: **SIGNOFF OPEN mou_top**, 30 checks passed; open: ir. Nothing failed: the record check passes against the figures now in ``runs/signoff.csv``. Only SIGNOFF PASS is signed off, so the top is not signed off.

Every figure equals signoff-top-07's, the simulator's run time aside. The static drop reads 4.71% (VDD) and 5.72% (VSS) and is open as a fault of the tool's model (signoff-top-06 gives the evidence), with ``check-ir-blocks`` standing in at 0.83% and 0.86% (signoff-top-07).

Summary lines of the report::

    PASS  electrical   13 of 13 items passed, 342 s
    PASS  slack        42 of 42 items passed, 350 s
    PASS  power        4 of 4 items passed, 629 s
    PASS  lvs          7 of 7 items passed, 834 s
    OPEN  ir           0 of 2 items passed, 947 s
            fail drop/VDD: 4.7103 % (at most 1.5), 33 mV at u_slice_5 (542.216, 85.05) [open: tool: ...]
            fail drop/VSS: 5.7191 % (at most 1.5), 40 mV at u_slice_4 (444.049, 85.052) [open: tool: ...]
    PASS  routing      5 of 5 items passed, 967 s
    PASS  mutants      2 of 2 items passed, 1827 s
    PASS  drc          3 of 3 items passed, 2246 s
    PASS  clocks       16 of 16 items passed, 5114 s
    PASS  sdc          21 of 21 items passed, 5120 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF OPEN mou_top (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, faults
