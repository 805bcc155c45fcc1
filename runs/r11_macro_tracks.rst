==========================================
r11: Lane and SRAM pins off the top's tracks
==========================================

The first detailed route of the top stopped before routing::

    [ERROR DRT-0073] No access point for u_link1.u_deskew.g_lane\[0\].u_ram.u_ram/rdata_out[0]
    (fakeregfile_32x46). 1319 pins have none (... pa_lane/phy_rx_data[0] FN: 3,
    pa_lane/phy_rx_data[0] N: 3, ...). 1319 pins of blocks lie on no track of
    their layer (place_macro puts them on tracks), or fixed metal shuts them in.

1. Cause
========

The floorplan placed the macros exactly where it computed them, on the sites
but not on the top's routing tracks.

* The lane pins are on M5, whose tracks stand at 0.012 + k x 0.048 um. Lanes 0
  and 1 stood on that grid, but lanes 2 to 7 come after the keep-out and its
  channels, which put them 0.036 um off it (lane 2 at x = 175.716 um). Their
  pins then lie between two tracks, three upright lanes and three mirrored
  ones, as the message counts them.
* The SRAM pins are on M4 at 0.108 + k x 0.096 um from the macro's corner,
  and M4 tracks stand at 0.012 + k x 0.048 um. At y = 88.02 um every pin lay
  0.036 um off its track.

2. Fix
======

The floorplan now rounds each lane's x up to the grid that both the sites
(0.054 um) and the M5 tracks meet: multiples of 0.432 um for an upright lane,
and 0.216 um beyond them for a mirrored one, whose pins count from its far
edge. Each SRAM stands at a multiple of 0.048 um in y, and in x on the offset
where an M5 track crosses its pin edge. The channels beside the keep-out grow
by at most 0.43 um and stay under 10 um.

The following table gives the figures before and after.

======================================= ============== ==============
Figure                                  Before         After
======================================= ============== ==============
Lane x (lanes 2 to 7), mod 0.048 um     0.036          0 or 0.024
SRAM y (um)                             88.020         88.032
Macro pins without access               1,319          0
Detailed routing violations             not routed     0
======================================= ============== ==============

3. Not checked here
===================

The same grid holds only while the lane's width stays a multiple of 0.432 um,
as the lane's floorplan sets it.
