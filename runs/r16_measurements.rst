===========================================
r16: The project's own measurements, routed
===========================================

``make measure`` ran on the routed databases of both levels (the lane of r12
and r15, the top of r13) and passed every target. The scripts read
``build/<level>/final.def`` and the top's sign-off power report.

The following lines are excerpts of its report::

    core insertion delay      424.2     600  pass
    core skew                  52.8     100  pass
    trunk gate spread           7.2      30  pass
    clk_tx skew                21.2      80  pass    1574 registers
    clk_rx0 skew                5.8      80  pass    1691 registers
    share behind a regional gate 93.2% of 16035 core-clock flops (at least 90%)
    pa_lane       13444    1.9%   97.8%    0.3%
    totana_pa     33267    7.9%   88.6%    3.6%
    lane utilization 60.1% (2166.7 of 3602.8 um2), planned 58%, accepted 55 to 63%  pass
    keep-out to u_lane2      8.13  pass
    u_link1.u_deskew.g_lane[0].u_ram.u_ram         4.757  pass
    func   SS     propagated        7.2        0.0       23.5        0.0         15.9       23.5
    func   FF     propagated      203.2        0.0        7.2        0.0        203.0        7.2
    scan shift: 31 chains, 1711 shift cycles
    reset: unknown control outputs in 0 of 16 checks in reset, 0 of 512 after release
    measure: pass

The flat timing rows give setup and hold across both levels with each lane's
parasitics read on its eight copies, beside the top's own figures. Flat setup
at func SS (+7.2 ps) is 8.7 ps worse than the top alone, because the top is
timed with the lanes' views and the flat run sees the lanes' own paths to
their pins.

Not measured here: the top's IR drop against a strengthened grid, which does
not exist yet.
