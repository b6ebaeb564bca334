Tile placement
==============

The tile was taken through synthesis, floorplan, scan stitching and placement three times on its way to the trial netlist.
All three runs use the same scripts: SRAM at the west edge mirrored, pins by interface on free M5 tracks, one third of M5 blocked in bands of 8 of every 24 tracks, scan flops swapped in by our own script before placement and the chain restitched in placement order.

First run, two survivors, 172.8 x 86.4 um.
The worst path ran from the branch-term registers through the candidate adder into the R4 metric register:

.. code-block:: text

   Startpoint: branch.outer_sum[79]$_DFF_P_
   Endpoint: candidates.metric[222]$_DFF_P_
     145.3  branch.outer_sum[79]$_DFF_P_/QN (SDFHx3_ASAP7_75t_R)
     220.1  place7535/Y (BUFx2_ASAP7_75t_L)
     ...
     826.6  candidates.metric[222]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     -7.9   slack (VIOLATED)

The RTL then formed the candidate metric and the parent choice together in R4 and moved the bank choice of the filter into F1, and the outline was derived again from the smaller synthesis (162.4 x 79.9 um), which gave +8.8 ps.

The survivor count then went to one (see the first-synthesis record), and the outline was derived once more from that synthesis at 54%: 134.8 x 67.0 um, 2:1 to within the 3.456 um width step.
The worst path is now in R1 to R2, from the cancelled sample to a branch term, with 72.2 ps to spare:

.. code-block:: text

   Startpoint: cancelled[27]$_DFF_P_
   Endpoint: branch.term[117]$_DFF_P_
     768.6  data arrival time
      72.2  slack (MET)

==========================  ==============  ==============  ==============
figure                      2 survivors     2 survivors     1 survivor
==========================  ==============  ==============  ==============
outline (um)                172.8 x 86.4    162.4 x 79.9    134.8 x 67.0
placed cells                55,429          46,833          30,613
flops                       6,050           6,095           4,664
utilization                 53.0%           54.3%           54.5%
setup WNS at SS (ps)        -7.9            +8.8            +72.2
hold WNS at FF (ps)         -0.6            -5.3            -3.2
SLVT cells                  11              0               0
==========================  ==============  ==============  ==============

Hold at FF is negative by a few ps in every run because the clock is still ideal and hold repair runs only after the clock tree.
Not run yet: clock tree, routing, and any check on a routed tile.
The placed tile passes the project's floorplan and scan check (outline, utilization, SRAM orientation and keep-out, pin sides, layers, M5 reservation, supplies, one chain of 4,664 flops).
