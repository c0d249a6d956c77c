route-top-11
============

The top as ``make flow`` builds it on commit ``b25ce2d``, at 8 threads. Its stages up to ``7_final`` are those of route-top-10 byte for byte; the ECO stage is new. The slice's ECO stage ran again, since its script changed, and gave the same DEF and GDS as before, so signoff-slice-06 still holds for the slice. A scratch build of the same commit gave the same top DEF and GDS. The flow took 8 minutes.

.. image:: pictures/top_route-11.png
   :width: 400

Cause and fix
-------------

signoff-top-06 failed electrical on 16 pins of the top's scan enable, up to 0.3745 ns of slew at SS against 0.32 ns, on nets whose kept buffers the ECO had already upsized to BUFx12f. The enable's clusters are cut by count at placement, and a cluster whose loads lie on both sides of the slices takes loads from both the lane band and the link band: ``scan_enable_1_1_out`` ran 429 um to 16 loads over 134 x 159 um, and the flow read 0.28 ns at its loads behind the BUFx12f, and its leaf net ``scan_enable_0_12_out`` (32 loads over 80 x 156 um) then 0.18 ns. Sign-off reads these nets 1.3 to 2 times slower than the flow's extraction.

Three fixes were tried on a scratch build, each on the flow's extraction:

- Clusters cut at empty bands wider than 20 um at placement (the scan stage). The enable's nets came out short, but the clock tree that followed the new placement put port registers from -89.5 to +80.3 ps off the mean before the ECO, and the ECO's delays left +51.5 ps, over the 47.6 ps limit, with setup at -0.0 ps. Not kept.
- In the ECO, each side of the widest band given a buffer fed from the kept buffer. The kept buffer was left with a star of 394 um to eight buffers, at 0.23 ns. Not kept.
- In the ECO, a tree of buffers that follows the bands (kept): each side is cut again below its buffer, and the kept buffer takes a BUFx12f (back-end manual, ECO, Kept buffers). With ``eco(kept_slew)`` at 0.14 ns the step also upsized a slice's trimmed clock leaf buffer; clock nets are now left out.

.. list-table::
   :header-rows: 1

   * - Figure (top, flow's extraction)
     - route-top-10
     - route-top-11
   * - Worst slew at the loads of a kept net, SS
     - 0.28 ns (``scan_enable_1_1_out``)
     - 0.16 ns (``scan_enable_0_405_out``)
   * - Kept buffers mended; buffers in the trees below them
     - 4 upsized
     - 10 upsized, 29 below them on 7 nets
   * - Delay buffers on input paths (both rounds)
     - 348
     - 351
   * - ECO rounds: routed SS setup and FF hold after each
     - -20 ps, +8 ps; then +4 ps, +8 ps
     - -19 ps, +8 ps; then +4 ps, +8 ps
   * - Port registers against the mean, extracted after the ECO (SS; FF)
     - -39.6 to +29.4 ps; -31.0 to +24.6 ps
     - -40.9 to +29.4 ps; -31.6 to +24.6 ps
   * - Nets routed again by the ECO, router faults
     - 1,131, 0
     - 1,144, 0

The figures come from the ECO's report and log, and from the timer on the ECO's database and extraction. The whole sign-off of this layout is signoff-top-07.
