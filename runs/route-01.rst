route-01: the slice at 24 entries through to GDS, and the top's first global route
===================================================================================

With ``OT_ENTRIES`` at 24 the slice synthesized to 40,389 cells and was laid out on 83.4 x 146.9 um (61.9% starting utilization). The 624 side pins of the east edge no longer fitted on M4 above the memory columns, so the side pins use M4 and M2. The slice then ran from synthesis to GDS in about 12 minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - Slice stage
     - WNS (ps)
     - Hold (ps)
     - Other
   * - Placement
     - +64
     -
     - 66% utilization, 7,725 um2
   * - Clock tree
     -
     -
     - 9,022 sinks, memories hung on the register tree 12 to 16 ps after it
   * - Detailed route
     - +27
     - +8 (+21 at SS)
     - 0 router markers, 0 unrouted nets
   * - Final, flow checks
     - +10
     - +10
     - 0 unconstrained endpoints, 0 illegal macros, 0 unconnected supply pins

The top (route-top-01) was placed at -291 ps on a 580.6 x 265.7 um L (notch 25.2%, channels 11.2 um) and global routing then failed::

    [WARNING GRT-9012] 26% of the die asks for more than detailed routing can fill, up to 3836% near (107.2, 183.5) um.
    [WARNING GRT-1285] 5813 nets must cross the edge of the area from (107.2, 153.3) to (189.2, 265.7) um,
    but at these settings the router counts 3543 tracks across it

The hot spot is the notch's inner corner above slice 1, where the lane pins of lanes 2 to 7 and the lane band meet. The placement paths were the first merge stage (-291 ps), ``test_mode`` through the reset bypass to the far ``link_req_valid`` outputs (-285 ps), and one port reset synchronizer driving gates at every output across the die. A copy of the port reset synchronizer per slice region, fenced merge halves over the channels where their inputs arrive, and the functional mode's case analysis in the flow brought a scratch placement (place-04) to -62 ps WNS and -2.2 ns TNS. The congestion at the notch corner is open and listed in ``signoff/pending``.

Not run on these databases: sign-off, IR drop, the layer RC fit and the correlation check.
