signoff-top-05
==============

The whole sign-off of the top on the layouts of route-top-09 (commit ``0bd8242``, the same layout as signoff-top-04), run again once signoff-slice-06 stood in ``build/signoff/mou_slice``, as ``make signoff`` orders the two levels. ``signoff/pending`` was empty. The run took 70 minutes at ``-j 10`` on cores 0-9, and recorded its figures in ``runs/signoff.csv``.

Verdict: **SIGNOFF FAIL mou_top**, 29 checks passed, 1 failed (ir). The levels check passes, and every check that passed in signoff-top-04 passes again with the same figures.

The picture is that of signoff-top-04 (``pictures/top_signoff-04.png``); the layout is the same.

The drop fails because this is the first run of the top with the slices' power in its analysis. Sign-off gives each copy of a hardened block the power of the block's own run, here 66.1 mW a slice (438.4 mW in all, 396.6 mW of it in the slices), when that run stands beside it. signoff-top-02 to -04 ran before or beside the slice's run, so they judged the top's own cells alone (1.19% on this layout, signoff-top-04). In its solution each slice draws its whole current at one node in the slice's middle: ``ir/VDD.voltage.csv`` lists ``u_slice_0`` as one terminal on M1 at (54.056, 85.05) um, and the worst drops lie in the middles of slices 3 and 0. A slice draws its current through its own M5 straps where the top's via stacks land, so the figure is far above what the grid gives. The project's stand-in, ``check-ir-blocks``, spreads each slice's power over the feed points of the slice's own sign-off and still reads 1.90% (VDD) and 2.80% (VSS) on the top's grid, over its 1.5% share (Stonewall-MOU checks, IR drop with the slices' current). Both the sign-off items and the stand-in are listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-top-04
     - signoff-top-05
   * - Power in the analysis, workload at TT
     - 41.8 mW (the top's own cells)
     - 438.4 mW (the slices' 396.6 mW included)
   * - Static IR drop, worst rail (limit 1.5%)
     - 1.19%
     - 9.04% (VDD), 8.81% (VSS)
   * - levels
     - fail (the slice's run not yet in place)
     - pass
   * - Setup and hold slack, port skew, clock slew at TT
     - +8.3 ps, +8.5 ps, 30.7 ps, 47.8 ps
     - the same

Summary lines of the report::

    PASS  slack        42 of 42 items passed, 496 s
    PASS  electrical   13 of 13 items passed, 490 s
    FAIL  ir           0 of 2 items passed, 1060 s
            fail drop/VDD: 9.0371 % (at most 1.5), 63.3 mV at u_slice_3 (346.952, 85.05)
            fail drop/VSS: 8.8091 % (at most 1.5), 61.7 mV at u_slice_0 (53.521, 85.052)
    PASS  drc          3 of 3 items passed, 2830 s
    PASS  clocks       16 of 16 items passed, 4181 s
    PASS  sdc          21 of 21 items passed, 4186 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL mou_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, faults, record

Own checks on route-top-09 (``make own-checks`` with signoff-slice-06 and signoff-top-04's outputs, and ``check-ir-blocks``):

- check-slvt: PASS, SLVT 15.42% of the unit's cells (limit 32%)
- check-flat-timing: FAIL, setup +20.4 ps (func, SS), hold -0.15 ps (func, FF) at ``link_rsp_valid[0]`` into ``g_link[0].u_link_edge.rsp_valid_q``, where sign-off reads +8.5 ps. The flat mean clock arrival counts the slices' registers and lies 7.7 ps before the top's own at FF (read in the timer on the same files), because slices 2 and 4 are clocked about 25 ps before the top's registers; every input budget then counts from an earlier register.
- check-layer-rc: PASS, worst M3 capacitance -3.2% (limit 5%)
- check-correlation: PASS, 21.9 ps (limit 40 ps)
- check-xprop: PASS, 0 unknown control bits
- check-scan: PASS, 8 slice chains and 56 top chains
- check-ir-blocks: FAIL, VDD 1.90% and VSS 2.80% on the top's grid (limit 1.5%), 3.38% and 4.29% with the slice's 1.48% (limit 3%)

What-ifs with the stand-in on this layout, with layer resistances scaled in the analysis and no layout changed: the via stacks from M8 to the slices at a quarter of their resistance, 1.74% and 2.71%; M8 and M9 at half, 1.15% and 1.56%; M8 at 0.8 (its 2.0 um width limit) and M9 at an eighth, 0.92% and 1.49%. The straps of M8 and M9 carry most of the drop, and VSS is worst over slice 0's west straps, 25 um from the first VSS bump column at x = 39.2 um, where the first VDD column stands at 19.2 um.

One layout trial followed, on a scratch build from the top's floorplan of this commit, with the top's grid alone changed (``pdn(upper_straps)`` M8 2.0 um wide, its width limit, and M9 4.8 um wide with its straps, and so the bump columns, 10 um further west: VDD at x = 10 um and VSS at 30 um). Its ECO ended at setup +6 ps and hold +7 ps on the flow's extraction, with port registers within 33 ps. check-ir-blocks passed at the limit: VDD 1.50% and VSS 1.16%, 2.98% and 2.64% with the slice's drop. The powers of 109,000 of its cells, mostly repair buffers named differently from this run's, were not in signoff-top-04's list, so the figure is low by their share. The trial was not kept and no sign-off judged it; a grid with margin, and its sign-off, are still to come.
