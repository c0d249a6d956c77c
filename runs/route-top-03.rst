route-top-03: the top's clock tree balanced to the slices, and hold at the ports
================================================================================

These runs took the top from placement through the clock tree with the new slice views (slice of 84.672 x 149.040 um) on a 585.8 um wide die. They settled how the slices are balanced against the top's registers and how much room hold repair needs.

Slice balance
-------------

Until now the slices' clock pins were taken off the net before the tree was built and each was hung on its own buffer, fed from the tree net whose arrival suited the slice. The tree gave no early net near slices 4 and 5, 450 um from the west clock port, so the offsets (pin arrival plus insertion delay less the mean register arrival, at SS) came out at -151, -30, -195, -10, +3 and +146 ps, and hold repair then met thousands of misses.

Left on the net, the slices are balanced by the tree builder itself, which reads the insertion delay of the view and gives each slice a leaf buffer of its own. It delivered every slice late, by +1 to +32 ps at SS and about as much at FF. The flow now keeps that tree and trims each slice's leaf buffer: every tree buffer size, fed from its parent net and from one net further up, is measured, and the least offset over both corners is kept. The insertion delay is read from the view at the pin's own slew (237 to 250 ps at SS, 145 to 150 ps at FF), where the table's first entry had been taken before, 6 to 18 ps short.

The first trim measured all six slices at once. Hung together two levels up, the leaf buffers loaded the upper nets with their wires, and once the others went back to their own feeds slices 1, 2 and 4 came out 35 to 107 ps early::

    clock u_slice_2/clk_core by clkbuf_leaf_2_clk_core BUFx2_ASAP7_75t_L from clknet_2_0_0_clk_core offset_ps SS -5.6 FF 0.4
    block u_slice_2 SS arrival_ps 206.4 insertion_ps 247.8 registers_ps 547.3 offset_ps -93.1  beyond tolerance

Trimmed one after the other, the final report agreed with the trim to within 13 ps.

The global routes then made the top's part of the tree slower than the placement estimate. Measured on one placement, the mean register arrival went from 586 to 692 ps at SS with the tree builder's non-default rule on every level but the last, while slices 3 to 5 moved 100 ps and slices 0 to 2 only 35. Without the rule the mean went to 674 ps and every slice pin moved 13% to 18%, so the tree is now built without it and the trim scales the top's part of the offset by 1.15. The report gives both figures.

.. list-table:: Slice offsets at SS (ps), slices 0 to 5
   :header-rows: 1

   * - Tree
     - Offsets
   * - Slices hung on chosen tree nets (before)
     - -151, -30, -195, -10, +3, +146
   * - Tree builder alone
     - +16, +1, +13, +2, +6, +32
   * - Trim of all slices at once
     - -9, -36, -93, +5, -48, +13
   * - Trim one after the other
     - -7, -9, -18, -15, -10, -17
   * - No rule, scaled to the global routes
     - -4, +6, +1, -2, -26, -6

Slice 4 stays 26 ps early: its leaf buffer is already the smallest at its own feed, and the trim only moves a slice earlier.

Hold at the ports
-----------------

After the tree about 6,200 to 7,400 ends missed hold, by up to 112 ps at FF. Almost all are lane and link inputs and the slices' request outputs into the link band::

    FF 3671 hold misses
       2223    -68.1 port -> g_lane (laneband)
        791   -104.0 slice -> g_link (linkband)
        589    -77.0 port -> g_link (linkband)

An input is held against the register nearest the mean arrival (``-reference_pin``), and that check gets no credit for the tree that the reference and the capturing register share (``clock reconvergence pessimism 0.00`` on every such path). With the 5% derates on a tree of 520 to 600 ps at SS, 50 to 60 ps go to the derates alone, and each input needs three to eight buffers. Hold repair stopped at its default cap of 20% of the instances (15,627 buffers, 1,519 ends still failing at FF). With a cap of 40% it stopped instead on packed rows, with 2,658 fixes undone, in the link band, which was 4.32 um high and up to 75% full under slices 0 to 2. With the link band at 8.64 um (margin 150%) hold repair closed every end with 21,000 to 27,000 buffers, 2.1% to 2.6% of the area.

.. list-table:: Clock tree stage, before and after
   :header-rows: 1

   * - Figure
     - Link band 4.32 um, cap 20%
     - Link band 8.64 um, cap 40%
   * - Hold ends failing before repair
     - 6,178
     - 6,849
   * - Hold buffers
     - 15,627 (cap reached)
     - 24,546
   * - Hold WNS after repair (FF, placement estimate)
     - -88 ps
     - +10.0 ps
   * - Setup WNS after repair (SS)
     - -29.8 ps
     - -3.1 ps

The router's repair no longer buffers against coupling from neighbouring nets, from placement on (``tools/hooks/place_repair.tcl``). The clock tree stage then no longer warned of slice inputs that neighbours could push over their slew limit, as it had before.

Not checked here: sign-off's own clock and port-skew checks, which need a routed layout.
