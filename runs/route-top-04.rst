route-top-04: congestion in the lane band around the token merge
=================================================================

The global routes of the earlier floorplan and of the first clock tree of route-top-03 (48.6 um lane band) overflowed in the lane band beside both merge halves. The congestion report put the hot spots at x = 400 to 480 um and x = 160 to 220 um, all across the band, mostly on the horizontal layers. Its nets were those of the merge and of the repair buffers on them:

.. list-table:: Nets in the congested gcells of the worst area (x = 420 to 480 um, y = 150 to 190 um), by the cells on the net
   :header-rows: 1

   * - Cells on the net
     - Share
   * - repair buffers only
     - 23%
   * - last merge stages and repair buffers
     - 18%
   * - first merge stage and repair buffers
     - 15%
   * - first and last merge stages
     - 11%
   * - slices, with or without repair buffers
     - 7%

The six last merge stages (``g_slice[s].u_pick``, about 1,100 cells each) were not beside the slices that they feed. Each stood round the first stage of its own half, between x = 138 and 239 um or x = 388 and 507 um, so the 336-bit near and far buses and the merged result of all six crossed the same few square microns. They are now fenced over the west edge of their own slices, where the slice's watermark inputs come out, just above the first stages. This is where the plan puts them, and it leaves only the two ``oldest_q`` buses crossing the row.

The first global route of the next checkpoint still overflowed, now 9% of the die and up to 156% at the west half (x = 191.5, y = 159.6 um), with 35 tracks asked where 26 were free at the worst edges. The lane band was raised from 48.6 to 63.7 um (``floorplan(lane_band_wiring)`` 64.8 um), which makes the die 585.8 x 324.0 um. The first global route then passed, and so did the route after repair, though three gcell edges stayed short:

.. list-table:: Global route of the top
   :header-rows: 1

   * - Checkpoint
     - Lane band
     - First global route
     - After repair
   * - Merge stages free
     - 48.6 um
     - overflow, 8% of the die, up to 149%
     - not reached
   * - Last stages fenced, link band 8.64 um
     - 48.6 um
     - overflow, 9% of the die, up to 156%
     - not reached
   * - Same, taller band
     - 63.7 um
     - passes
     - passes, 3 gcell edges short, WNS -534 ps, hold -35 ps
   * - Same, tree without non-default rule
     - 63.7 um
     - passes, 252 gcells over
     - overflow, 7% of the die, up to 149% at the west half

In the last run the first global route had only 252 gcells over capacity, but setup repair at global routing put about 5,900 buffers on the merge paths, most of them inside the two first-stage fences, which had been sized at the starting 62%. The route after repair then overflowed at the foot of the west half. The first-stage fences are now sized at 40%, as the last stages are.

The placement picture of the clock tree checkpoint shows the fences in the lane band above the slice row (``runs/pictures/top_cts-03.png``).

Not judged: detailed routing of these checkpoints, whose setup at global routing was between -377 and -534 ps.
