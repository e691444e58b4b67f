Detailed routing stalled at the event-side strip (route-2)
==========================================================

Route-2 routed the global-route database of route-1 again (its rebuild at
commit adb4bfd, with every supply pin connected), this time with a marker
report after every iteration. It followed route-1 closely and then stopped
converging::

    [INFO DRT-0199]   Number of violations = 56758.
    [INFO DRT-0199]   Number of violations = 20122.
    [INFO DRT-0199]   Number of violations = 17705.
    [INFO DRT-0199]   Number of violations = 12286.
    [INFO DRT-0199]   Number of violations = 11986.

We stopped it half way through the sixth iteration, which had removed four
more markers by then. The reports show where. After the second iteration,
13,584 of the 20,122 markers lay in one window of 30 by 65 um near the east
edge (x 335 to 365 um, y 60 to 125 um); after the fifth, 11,968 of 11,986
did. The rest of the block routes. Inside the window the markers are on
every layer from M2 to M6 (M2 3,491, M3 2,896, M4 3,031, M5 988 in the last
report), so the window lacks tracks as well as pin access.

The window holds 4,790 cells, mostly the byte-class map's flops and read
multiplexers (1,666 OAI22x1, 571 scan flops, 503 OR4x1, 272 OA211x2). Cell
area by 10 um bin, before and after, for the bins at x 330 to 370 um and
y 70 to 110 um:

.. code-block:: text

   x (um)        330   340   350   360
   y 100-110    0.38  0.61  0.57  0.00
   y  90-100    0.39  0.61  0.58  0.00
   y  80- 90    0.36  0.59  0.57  0.00
   y  70- 80    0.36  0.40  0.50  0.00

The block as a whole is at 25% of its free area and the placer's target
density is 40%. The bins east of x 360 um hold only taps and the ``ev_clk``
flops. That strip is the event-side region. Although the region is
inclusive, the legalizer after global placement kept every cell outside its
group out of it, and so piled the class map against the strip's west edge. Global
routing sees no overflow there, since its tiles average the demand and count
no pins.

Two quick trials on the same database, each a few seconds in OpenROAD, ruled
out a repair at the global-route stage. One site of padding on each of the
16,816 cells in bins over 45%, then detailed placement, left the window's
bins at 0.47 to 0.70; two sites gave 0.42 to 0.67, and with the region
deleted as well, 0.47 to 0.64. The legalizer moves a cell only as far as the
nearest free site (at most 18 um here), so the empty strip stays empty. A cell
set by hand at x = 366 um stays there, so nothing but the region keeps cells
out of the strip.

Fix: the placement hook still moves the 103 ``ev_clk`` flops into the box
after global placement, but keeps no region, so the cells that the global
placer put in the strip stay there. The box is 18 um wide, 2 um inside the
20 um limit, since the legalizer moves the flops a few sites. Placement, the
tree and global routing are built again from this change (route-3).

Route-3 so far
--------------

The first two detailed-route iterations of route-3 ended with 43,968 and
7,422 markers, against 56,758 and 20,122 in route-2. After the second, 795
markers lay in route-2's window, and no 10 um bin held more than 164. The
run was still going when this was written.
