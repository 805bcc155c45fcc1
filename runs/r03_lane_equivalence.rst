======================================
r03: Equivalence of the stitched lane
======================================

The stitched netlist after global placement was checked against the RTL with
every register paired by name. The check did not answer::

    Verdict: INCONCLUSIVE (exit 2): unmatched-registers lane_rx_credit
    differs, with registers that no name pairs

The register record of synthesis shows why: 18 pointer address bits in the
elastic buffers are read by nothing and were removed
(``u_rx_buffer.u_credit_pointer.address[0] removed unused``), while the
reference keeps them. A paired job accepts no such registers, and letting
them off (``unread: spare``) needs free registers.

The job now runs with free registers in the replace mode, the reference's
unknown values (one constant ``x`` in the lane) as don't-care, and
``scan_en`` held low. The synthesized netlist and the stitched netlist both
passed:

================== ================= ========= ========
Netlist            Mode              Exit      Time
================== ================= ========= ========
synthesized        paired            2         17 s
synthesized        replace           0          5 s
stitched (CI)      replace           0          7 s
================== ================= ========= ========

The claim is weaker than a paired one: each power-up of the netlist acts as
some power-up of the RTL. Glitches on clocks and resets are not looked for,
as several clocks need ``control_rule: off``.
