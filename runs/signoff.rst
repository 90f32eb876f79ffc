Sign-off of the current layout
==============================

The run in ``build/uppingham_r2`` carries every fix from the first sign-off
(``signoff_trial.rst``): register names kept through synthesis, the stream and
ring handshakes gated by the synchronized resets, the grid with M6 at 2.7 um
and M7 to the die edge, and the new crossing entries. It was routed clean and
filled straight from the detailed route, because the timing ECO's detailed
route needed about 18 minutes a pass and was stopped in its second pass. The
sign-off run took 30 minutes at eight jobs and wrote ``signoff.csv``::

    PASS  equiv        6 of 6 items passed, 301 s
    PASS  crossings    9 of 9 items passed, 405 s
    PASS  lvs          7 of 7 items passed, 460 s
    FAIL  slack        57 of 69 items passed, 506 s
    PASS  ir           2 of 2 items passed, 1028 s
    PASS  routing      6 of 6 items passed, 1275 s
    FAIL  clocks       21 of 24 items passed, 1405 s
    PASS  gatesim      24 of 24 items passed, 1485 s
    PASS  rtl          7 of 7 items passed, 1721 s
    PASS  drc          3 of 3 items passed, 1727 s
    PASS  mutants      2 of 2 items passed, 1798 s
    SIGNOFF FAIL uppingham (not signed off): 26 passed; failed: slack, clocks

=============  =================  =================  ======================
mode, corner   setup slack ps     hold slack ps      removal
=============  =================  =================  ======================
func SS        +17.9              +25.6              passes
func TT        +154.3             +14.7              passes
func FF        +222.7             +1.7               passes
capture SS     +5,640             -76.5 (6 ends)     -88.5 (2 ends)
capture TT     +5,723             -67.9 (7 ends)     -73.3
capture FF     +5,771             -63.3 (7 ends)     -63.9
=============  =================  =================  ======================

Shift mode gives the same figures as capture. The worst hold path runs from
``scan_in[7]`` into ``u_ring_reset_sync.second_stage_n_reg/SI`` and the worst
removal from ``ring_rst_n`` to the ring reset synchronizer's first stage.
These are the ten pins on which the ECO stage inserts its delay cells, and they
are listed in ``signoff/pending``.

Static IR was 1.13% on VDD and 1.16% on VSS (7.9 and 8.1 mV at the
north-west regfiles), against 4.77% and 7.34% before the grid change and the
macro views. Power on the workload was 57.3 mW at TT, 30.0 mW of it in the
twelve SRAMs.

The clock check fails on one pin: ``u_ring_reset_sync.second_stage_n_reg/CLK``
has 61.2 ps of slew at TT (limit 60). The same leaf arrives 60 ps after the
mean of ``ring_clk`` and sets that clock's 68.5 ps of skew at SS. The
``core_clk`` tree has 45.4 ps of skew and 304.1 ps of mean insertion at SS
(aims 40 and 300).

Not run: the timing ECO to completion, and a sign-off run after it.
