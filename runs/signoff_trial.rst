First sign-off on a routed layout
=================================

We ran the whole sign-off command once on the first detailed route (the
``build/uppingham_s3`` run with its two M4 markers, filled and streamed by the
committed final stage), to find what the configuration, the flow and the design
still lacked before the next full run. It took 62 minutes at four jobs and
ended in SIGNOFF FAIL with 23 checks passing.

=============  ======  ==========================================================
check          result  main figure
=============  ======  ==========================================================
slack          fail    func: setup +11.8 ps (SS), hold +2.1 ps (FF); capture and
                       shift: hold -51.4 ps (SS) from ``scan_in[2]``, removal
                       -26.8 ps at ``u_core_reset_sync.first_stage_n_reg``
ir             fail    VDD 4.77% (33.4 mV), VSS 7.34% (51.4 mV), both at the
                       north-west regfiles
crossings      fail    83 crossings without an entry, and both reset
                       synchronizers' first stages feeding ports
rtl            fail    1,054 of 10,289 register next states not proved equal to
                       the RTL (equiv against the synthesized netlist passed)
routing        fail    the two known M4 spacing markers
record         error   no ``runs/signoff.csv`` yet
drc, lvs       pass    0 deck violations, 7 of 7 LVS items
clocks         pass    skew 42 ps, latency 268 ps at SS, port skew 22.8 ps
power          pass    102.4 mW on the workload run, 75.9 mW of it in macros
gatesim        pass    12 runs from four starts on both netlists
=============  ======  ==========================================================

Causes and fixes
----------------

- Static IR. Sign-off adds the configured macro power to the power in the
  kit's Liberty, which gives the fake SRAMs placeholder clock-pin power, so each
  regfile counted 8.5 mW and each other SRAM 5.6 mW instead of the specified
  2.5 mW. Sign-off now reads copies of the SRAM views without power groups
  (``make macro-views``). With 2.5 mW each, the same layout still dropped
  2.37% on VSS. The top 24 um of the die lay above the last VSS crossing,
  because the M7 straps stopped at the core edge and missed the chip strap at
  162 um. The M7 straps now run to the die edge and M6 is at 2.7 um. An
  OpenROAD IR estimate of our own on the placed database, with cell power spread
  by area and 2.5 mW per macro, went from 1.53% (VDD) and 6.3% (VSS) to 1.21%
  and 1.26%. That estimate matched sign-off within 1 mV on VDD and read VSS
  about twice too high, so it was used only to compare grids.
- Crossings. The reset pins now have a ``reset`` entry in func mode and an
  ``other`` entry in the test modes. The ring bridge's level handshake is
  listed as synchronizers, and its held request and response fields as
  ``qualified``. The check also found that each reset synchronizer's first
  stage gated the stream handshakes and ``ring_out_valid``. Those gates now
  take the synchronizer output (see Uppingham-GEF specification, Resets).
- Test-mode hold and removal. The flow times func mode only, where the scan
  inputs and the reset pins have no hold check. The timing ECO stage now puts
  two HB4 delay cells before each of the ten loads concerned.
- rtl. Still open. Equivalence to the synthesized netlist and gate-level
  simulation pass, so the netlist and the RTL agree on the bench, but the proof
  of the RTL leaves registers unmatched.

Not checked in this run: hold in capture and shift after the delay cells, and
the grid change under sign-off's own IR analysis. Both wait for the next full
run.
