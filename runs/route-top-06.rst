route-top-06
============

The first top that the flow routes from its own scripts, on commit ``2e39f08``: the slice with its watermark pins at the north end of its sides (commit "Put the slice's watermark pins at the north end of its sides"), and the top's flow of route-top-05 with the notch pins inset and detailed routing bounded to 12 iterations. Both levels were built from synthesis to GDS at 8 threads.

.. image:: pictures/top_route-06.png
   :width: 400

Cause and fix
-------------

In route-top-05 every failing path ran from a slice's ``token_out_watermark`` into the first merge stage. The slice listed its side pins from the north end down with the watermarks last, so they came out at the south end of the east side, 80 um down the channel between two slices. The channel has no rows, so the top's repair strung six to eight small buffers along each bit to carry it up into the lane band. The slice was also told to drive only 8 fF there.

The slice now lists ``token_out_watermark`` first on its east side and ``token_in_watermark`` first on its west side, and its constraints give the watermark outputs a load of 20 fF, so the slice drives them with larger buffers. The slice itself still closes (+41 ps routed, extracted).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-top-05
     - route-top-06
   * - Die, notch share, channels
     - 585.8 x 324.0 um, 25.0%, 10.8 um
     - 598.752 x 330.48 um, 25.1%, 11.016 um
   * - Setup WNS at placement, SS
     - -55 ps
     - -186 ps
   * - Global route, before repair
     - WNS -175 ps, TNS -114 ns, hold -14 ps
     - WNS -139 ps, TNS -70 ns, hold -45 ps
   * - Global route, after repair
     - WNS -556 ps, no overflow
     - WNS +3 ps, hold +9 ps, no overflow
   * - Detailed route
     - 550 s, 8,888 faults at the notch pins
     - 141 s, 1 fault, 0 unrouted nets
   * - Extracted setup WNS, SS
     - -575 ps
     - 0.000 ps (met)
   * - Extracted hold WNS, FF
     - +5 ps
     - -5.8 ps
   * - Cells with the slices, hold buffers
     - 111,577, 32,848
     - 117,409, 39,597

The remaining router fault is an M5 spacing fault between the top's VSS strap and the edge of slice 3, at (304.93, 160.04). The hold miss of 5.8 ps is left for the ECO stage. Both stand in ``signoff/pending``.

Hold buffers are 34% of the top's cells. Every port input is held against the mean clock arrival, and 5% derates on a tree of about 570 ps at the slow corner cost 50 to 60 ps at each of about 4,000 lane and link inputs. A shorter tree would take most of them away.

Not checked in this run: sign-off of the top, which follows as signoff-top-01.
