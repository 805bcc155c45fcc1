===================================
r04: Power grid of the first top
===================================

The first top grid had M1 and M2 rails joined straight to horizontal M6
straps. The grid generator stopped::

    [WARNING PDN-0178] Remaining channel (77.9760, 87.4710) - (212.3820, 106.3710)
      on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The rails run along M2 in the same direction as the M6 straps, so they never
cross and no via can join them. Vertical M5 straps (0.12 um at 5.4 um, as in
the lane) now take the rails up to M6 in the top's own rows. The grid
generator leaves them out over the lanes, whose abstract blocks M1 to M5.

A second fault followed: the keep-out was only a placement blockage, so the
row cutter left rows in it and put 1,089 taps there, 217 of them without a
rail. The floorplan now cuts the rows at the keep-out as at a macro.

Both supply nets then passed the connectivity check. The grid generator
stops its M5 to M7 straps at the keep-out's routing obstructions, and only
the M8 and M9 mesh crosses it (10 shapes, checked in the placed DEF).

Not checked: IR drop, and the via rules above M5, which only the sign-off
decks judge.
