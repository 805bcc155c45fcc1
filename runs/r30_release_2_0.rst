======================================
r30: Release 2.0, the release run
======================================

Release 2.0 is release 1.2's function laid out anew with fewer cells and
less power in the top's own cells, and with spare cells (specification,
section 15; causes, estimate and attempts in run record r29). This record
gives the release run and the figures against release 1.2.

1. Run
======

A clean clone of commit ``8d90435`` ran ``make signoff`` on this machine
with an empty build folder, in 1 h 30 min 33 s (08:30:21 to 10:00:55 UTC
on 2026-12-22), its largest process at 7.6 GB resident. Commit
``8d90435`` is commit ``958b403``, which holds release 2.0's sign-off
record, with the hold repair of two stages made one procedure; the
release run's GDS of release 2.0 (sha256 ``8f6b7618...``) equals that of
the development run behind the record (run record r29, attempt i). It
rebuilt the lane, release 1.0's top, the ECOs of releases 1.1 and 1.2 and
release 2.0's top to GDS with the hand-off views and pictures, checked the
GDS of the lane and of releases 1.0, 1.1 and 1.2 against
``eco/released.sha256``, ran the sign-off command on the lane and then on
release 2.0's top and release 1.2's top side by side, then ``make rel20``
(lane places and spare groups) and ``make measure-rel20``. Release 1.0's
and release 1.1's tops were not signed again; their GDS was compared.
``make handoff-check`` ran after it on the same build folder in 2 min 11 s
and passed for the lane and the four tops.

The sign-off command's checks on release 2.0's top, and the last line of
each of the three sign-off runs::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 32 s
  PASS  structure    7 of 7 items passed, 37 s
  PASS  design       14 of 14 items passed, 78 s
  PASS  frozen       4 of 4 items passed, 103 s
  PASS  equiv        6 of 6 items passed, 147 s
  PASS  lvs          7 of 7 items passed, 238 s
  PASS  grid         7 of 7 items passed, 271 s
  PASS  crossings    6 of 6 items passed, 435 s
  PASS  placement    4 of 4 items passed, 520 s
  PASS  parasitics   3 of 3 items passed, 866 s
  PASS  electrical   13 of 13 items passed, 866 s
  PASS  slack        42 of 42 items passed, 866 s
  PASS  corners      11 of 11 items passed, 866 s
  PASS  bench        24 of 24 items passed, 890 s
  PASS  routing      5 of 5 items passed, 919 s
  PASS  rtl          6 of 6 items passed, 919 s
  PASS  macros       11 of 11 items passed, 1021 s
  PASS  power        12 of 12 items passed, 1074 s
  PASS  coverage     3 of 3 items passed, 1236 s
  PASS  ir           2 of 2 items passed, 1291 s
  PASS  clocks       22 of 22 items passed, 1358 s
  PASS  constrained  19 of 19 items passed, 1358 s
  PASS  exceptions   3 of 3 items passed, 1359 s
  PASS  sdc          31 of 31 items passed, 1360 s
  PASS  gatesim      24 of 24 items passed, 1842 s
  PASS  drc          3 of 3 items passed, 2364 s
  PASS  mutants      2 of 2 items passed, 2583 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       7 of 7 items passed, 1125 s
  PASS  record       17 of 17 items passed, 0 s

  SIGNOFF PASS pa_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS totana_pa_2_0: 32 passed; not applicable: antenna, rebuilt
  SIGNOFF PASS totana_pa_1_2: 32 passed; not applicable: antenna, rebuilt

2. Release 2.0 against release 1.2
==================================

The following table gives the two tops' figures. Release 1.2's come from
run r28, release 2.0's from this run's sign-off reports, its measurements
and ``scripts/cell_classes.py``. Slack is the worst over all endpoints of
the mode and corner; power is at the workload at TT.

================================== ============ ============
Figure                             Release 1.2  Release 2.0
================================== ============ ============
Placed cells                       33,457       26,587
Own cells, spare cells aside       33,457       26,002
Spare cells                        none         585
Placement and setup buffers        5,463        34
Hold buffers                       2,444        1,791
Slew and capacitance buffers       1,846        716
Port buffers                       807          809
Fanout and wire-length buffers     462          272
Clock tree cells                   531          551
Cell area                          4,618.0 um2  4,050.6 um2
Wire length                        269,456 um   237,943 um
Power, total                       97.48 mW     95.61 mW
Power, own cells                   17.46 mW     15.59 mW
Power, clock                       5.26 mW      4.37 mW
Power, sequential                  7.44 mW      7.56 mW
Power, combinational               4.77 mW      3.66 mW
Power, internal (with macros)      48.06 mW     46.77 mW
Power, switching                   6.27 mW      5.69 mW
Power, leakage (with macros)       1.057 mW     1.050 mW
Setup slack, func, SS              +25.5 ps     +41.1 ps
Setup slack, func, TT              +145.9 ps    +153.8 ps
Setup slack, func, FF              +206.9 ps    +209.5 ps
Setup slack, shift, SS             +1,010.4 ps  +1,222.3 ps
Hold slack, func and shift, SS     +22.6 ps     +28.2 ps
Hold slack, func and shift, TT     +12.5 ps     +16.5 ps
Hold slack, func and shift, FF     +6.9 ps      +9.3 ps
Flat timing, setup (func, SS)      +18.4 ps     +35.2 ps
Flat timing, hold (FF)             +4.8 ps      +7.9 ps
Core insertion delay               435.5 ps     453.8 ps
Core skew, top and lanes           62.5 ps      76.4 ps
Gate input spread, SS and FF       7.9, 6.3 ps  8.3, 6.8 ps
clk_tx skew                        48.6 ps      40.4 ps
Mean register clock arrival, SS    359.2 ps     371.0 ps
Static IR drop, VDD and VSS        1.31, 1.18%  1.12, 1.18%
DRC violations, judged rules       0            0
Router violations                  0            0
================================== ============ ============

The goals of ``signoff/totana_pa_2_0.toml``, set from the estimate of record
r29, section 4, before the first layout run:

==================================== ========= ========= =========
Figure                               Goal      Estimate  Measured
==================================== ========= ========= =========
``placed_cells``                     29,542    28,865    26,587
``cell_area_um2``                    4,450     4,290     4,050.6
``power_mw - macro_power_mw``        15.71     15.20     15.594
==================================== ========= ========= =========

Four figures came out worse than release 1.2's, all within their targets.
Core insertion delay (+18 ps), core skew (+14 ps), the gate input spread
(+0.4 ps) and the mean arrival (+12 ps) follow from the smaller leaf
buffers, which give the trees one more level in places; the trees draw
0.9 mW less for it. The sequential power rose by 0.12 mW with the
registers' clock and data edges. The slew and capacitance buffers draw more
than release 1.2's, since the ones that remain sit on the heaviest nets.

3. Power by unit
================

The following table gives the top's own power at the workload by unit, in
mW, from the sign-off power report by instance. Registers carry their
unit's name; synthesized gates and buffers carry none and are counted
together.

============================== ======== ======== ======== ========
Unit                           1.2 int. 1.2 sw.  2.0 int. 2.0 sw.
============================== ======== ======== ======== ========
clock tree                     2.334    2.801    1.672    2.579
gates and buffers              1.783    2.966    1.196    2.453
deskew registers, four links   3.374    0.184    3.349    0.275
PACP registers                 2.185    0.027    2.171    0.076
stripe registers               0.641    0.099    0.638    0.126
register block                 0.521    0.000    0.522    0.000
power-mode controllers         0.232    0.000    0.231    0.000
clock gates and the rest       0.223    0.065    0.224    0.065
============================== ======== ======== ======== ========

Leakage of the top's own cells is 0.025 mW in release 1.2 and 0.019 mW in
release 2.0.

4. Worst paths
==============

::

    setup/func/SS  0.041112 ns, u_link0.u_pacp.tx_crc[4]$_SDFFE_PP1P_/QN to u_link0.u_pacp.tx_crc[12]$_SDFFE_PP1P_/D
    hold/func/FF   0.009253 ns, u_link3.u_deskew.write_ptr[1][4]$_SDFFE_PP0P_/QN to u_link3.u_deskew.g_lane[1].u_ram.u_ram/waddr_in[3]
    hold/func/SS   0.028243 ns, u_link2.u_deskew.u_destripe.rx_data[19]$_DFFE_PP_/QN to u_link2.u_deskew.u_destripe.rx_valid[1]$_SDFFE_PP0P_/SI
    slew/func/SS   0 pins over; worst _33420_/B1 0.2837 ns (at most 0.32)
    drop/VDD       1.1157 % (at most 2), 7.81 mV at u_link1.u_deskew.g_lane[0].u_ram.u_ram

The worst setup path is the PACP transmit CRC's feedback, which release 1.2
had at +25.5 ps through the deskew SRAM's read data. The worst hold at FF
is a write address into an SRAM, 0.7 ps under the 10 ps margin that the
last hold buffers were placed for on the extracted routes. The worst slew
at SS is 36 ps inside its limit: with the noise cures off, fewer nets carry
the router's extra buffers.

5. Own checks
=============

::

  lane u_lane0  (9.072, 6.480) N
  lane u_lane1  (65.880, 6.480) FN
  lane u_lane2  (175.824, 6.480) N
  lane u_lane3  (232.632, 6.480) FN
  lane u_lane4  (289.440, 6.480) N
  lane u_lane5  (346.248, 6.480) FN
  lane u_lane6  (403.056, 6.480) N
  lane u_lane7  (459.864, 6.480) FN
  places: PASS, 8 lanes in place, 0 of 8 SRAMs moved, die equal
  Group          Place (um)            Flops    Two-input    Inverters Multiplexers       AND-OR         Ties
  link0_pmc      159.3, 97.1              10           14            4            2            8            7
  link0_deskew   81.3, 99.0               10           14            4            2            8            7
  link1_pmc      206.1, 100.4             10           14            4            2            8            7
  link1_deskew   171.0, 96.9              10           14            4            2            8            7
  link2_pmc      311.2, 92.4              10           14            4            2            8            7
  link2_deskew   368.1, 99.8              10           14            4            2            8            7
  link3_pmc      307.5, 89.5              10           14            4            2            8            7
  link3_deskew   425.6, 97.6              10           14            4            2            8            7
  regs           258.9, 100.7             10           14            4            2            8            7
  strip0         65.1, 108.0              10           14            4            2            8            7
  strip1         193.8, 107.9             10           14            4            2            8            7
  strip2         322.9, 107.9             10           14            4            2            8            7
  strip3         451.7, 107.9             10           14            4            2            8            7
  total                                  130          182           52           26          104           91
  spare cells: PASS, 13 groups, every input tied and every output open

The spare groups, from ``scripts/spare_cells.py --table`` on the routed
top, are in the specification, section 15.4.

6. Not run
==========

No check of the project or of the sign-off judges crosstalk, which release
2.0 no longer guards against with the router's noise cures (integration
notes, section 12). The spare cells were placed and routed around, but no
metal-only change was made with them. Release 1.0's top was not signed
again in this run (its GDS was compared); its last sign-off is run r28.
