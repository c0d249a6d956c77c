config-01: the size by define, base rebuilt
===========================================

The ordering table's size is now set by the define ``MOU_OT_ENTRIES``, which the RTL package reads, with 24 when it is not given. ``make`` passes it as ``OT_ENTRIES`` to synthesis, to the equivalence reference and to both simulators, and builds a size other than 24 in folders of its own (integration notes, Configurations). The slice's floorplan also takes a fixed die width where a configuration sets one, for the full-rate outline.

These changes touch the RTL package, the synthesis script, the stage helpers and the slice's floorplan script, so every stage of both levels was redone. ``make flow`` at 8 threads on commit ``4ac1b81`` rebuilt both levels in 13 minutes, and every view came out equal to route-top-11's, byte for byte. The slice's floorplan script then gained the full-rate outline's side-pin span, which only a configuration that sets it uses, and ``make flow`` on commit ``3c5ebc4`` again rebuilt every stage of both levels (11 minutes) with the same checksums. Release 1.3's sign-off (signoff-slice-07, signoff-top-09) therefore still holds for the base.

.. list-table:: SHA-256 of the rebuilt files, all equal to route-top-11
   :header-rows: 1

   * - File
     - SHA-256 (first 16 digits)
   * - ``build/mou_slice/synth.v``
     - ``8ffa163f0f0f6731``
   * - ``build/mou_slice/8_eco.def``
     - ``587c15c733d1d100``
   * - ``build/mou_slice/eco.gds``
     - ``ed2c1069473b3b13``
   * - ``build/mou_slice/mou_slice.lef``
     - ``411404183439892c``
   * - ``build/mou_slice/mou_slice_SS.lib``, ``_TT``, ``_FF``
     - ``980ddf4f1d421fd5``, ``af8827c4aee271c5``, ``408cd9eeb206030d``
   * - ``build/mou_top/synth.v``
     - ``8b8c7afe9f6b64f9``
   * - ``build/mou_top/8_eco.def``
     - ``53c5a0795839e4f7``
   * - ``build/mou_top/eco.gds``
     - ``5d1bd072d08e96f4``

The full-rate design description passes sign-off's design check (``signoff run signoff/mou_top56.toml --only design``, 14 of 14 items), and its build command lines carry ``-DMOU_OT_ENTRIES=56`` for the design and the testbench alike.
