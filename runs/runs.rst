Runs
====

One row for each flow run that decided something. Timing is at SS with 5% OCV
and 30 ps of setup uncertainty; SRAM paths rest on the typical-only macro views
and are estimates. Placement rows use ideal clocks. Area is standard-cell area
without macros. The records beside this table give the causes and fixes.

=========================================  ==============  ========  =========  ==========  =========  =====  ==========
run                                        stage reached   WNS ps    TNS ps     hold ps     overflow   DRC    area um²
=========================================  ==============  ========  =========  ==========  =========  =====  ==========
K = 9, Kogge-Stone and ABC area mapping    detail place    +1.45     0          not run     0 (a)      no     14,444
K = 7, Kogge-Stone and ABC area mapping    detail place    +7.42     0          not run     not run    no     11,421
K = 7, Booth array mapping                 detail place    +4.34     0          not run     not run    no     8,611
same, clock tree and hold repair           clock tree      -0.13     -0.13      +7.60 (b)   not run    no     9,606
same, global route                         global route    -5.2      -28.4      +8.9 (b)    0          no     9,610
same, detailed route                       detailed route  not run   not run    not run     0          2 (c)  9,610
gap between stacked macros, clock tree     clock tree      -0.02     not read   +9.52 (b)   not run    no     9,590
same, global route                         global route    -17.5     -45.0      -0.7 (b)    0          no     9,594
same, detailed route                       detailed route  not run   not run    not run     0          0      9,594
names kept, reset gating, new grid (d)     clock tree      -0.47     not read   +11.1 (b)   not run    no     9,721
same, global route                         global route    -8.4      -43.2      +10.9 (b)   0          no     9,730
same, detailed route and fill (e)          final           +17.9     0          +1.7 (f)    0          0      9,618
r3: 56% outline, test-mode hold (g)        clock tree      -11.6     not read   +14.2 (b)   not run    no     not read
same, global route                         global route    -5.6      -37.0      +8.8 (b)    0          no     not read
same, detailed route, ECO and fill (h)     final           +7.5      0          +8.3 (f)    0          0      9,648
r4: restitch, SRAM clocks, one view (i)    clock tree      -2.3      not read   +13.6 (b)   not run    no     not read
same, global route                         global route    -8.7      -50.3      +5.1 (b)    0          no     not read
same, detailed route, ECO and fill (j)     final           +10.2     0          +6.7 (f)    0          0      9,317
r5: ECO repairs slew at FF (k)             final           +10.2     0          +6.7 (f)    0          1 (k)  9,318
r6: ECO checks corner spacing (k)          final           +10.2     0          +6.7 (f)    0          0      9,318
r7: B's ECO checks opened nets too (k)     final           +10.2     0          +6.7 (f)    0          0      9,318
r8: release run from empty (l)             final           +10.2     0          +6.7 (f)    0          0      9,318
r16: 1.3 clean run (x)                     clock tree      +0.36     not read   +11.7 (f)   not run    no     not read
r18: 1.3 clean run and its folder (y)      final           +7.6      0          +5.7 (f)    0          0      9,318
r22: clean run, then its folder (ff)       signed off      +7.6      0          +5.7        0          0      9,318
=========================================  ==============  ========  =========  ==========  =========  =====  ==========

(a) Signal nets only, before the clock tree.
(b) The flow's own multi-corner hold figure, SS and FF loaded in one session.
(c) Router markers after 34 iterations (``route_drc.rpt``), see below.
(d) Synthesis that keeps every register's name, the handshakes gated by the
    synchronized resets, and the power grid with M6 at 2.7 um and M7 to the die
    edge (``signoff_trial.rst``). Run in ``build/uppingham_r2``.

(e) Fill taken straight from the detailed route (``ROUTED_STAGE=5_2_route``),
    without the timing ECO. Detailed routing took 86 minutes at eight threads.
(f) Sign-off, func mode at FF. In r2, capture and shift miss hold by up to
    88 ps at SS, see ``signoff.rst``. In r3 they pass (+8.3 ps at FF).
(g) Run r3 in ``build/uppingham``: the outline from the 56% limit, the ring
    reset synchronizer by ``ring_node``, test-mode hold repair after the tree,
    spares at 2.4%. The tree figure is func read in a fresh session
    (``closure.rst``).
(h) The detailed router took 85 minutes at eight threads on a shared machine
    (peak 21.7 GB). The timing ECO padded seven test-mode endpoints with nine
    cells and routed 15 nets with every other net held, in 11 minutes for the
    whole stage. Area is the final standard-cell
    area that sign-off reports.

(i) Run r4 in ``build/uppingham``, ``make -j2 signoff THREADS=8`` from an
    empty build folder at commit 6e717bf: the chains restitched by clock leaf
    inside the tree stage, each SRAM clock buffer hung where its pin arrives
    nearest the registers' mean, and every repair session reading its
    parasitics before its constraints (``scan_restitch.rst``,
    ``clock_aims.rst``, ``timing_view.rst``). The tree's setup figure is the
    fresh slow-corner session (-2.93 ps in the stage's own session).
(j) The detailed router took 72 minutes at eight threads (peak 21.2 GB), with
    15,612 markers after the first pass, 1,838, 1,007, 9 and then none. The
    timing ECO padded two test-mode endpoints with four HB4 cells and routed
    six nets with every other net held. Setup is the final report's at SS and
    hold the fresh FF session of ``make check-view-final``; sign-off's figures
    are in ``closure.rst``.

(k) Runs r5 and r6 reran r4's folder from the timing ECO, at commits 7dad12e
    and d39904e (``release_1_1.rst``). r5 left one M3 corner-spacing marker
    that the held-net route could not see. r6 signed A off, and r7 (commit
    1b2e970) remade B after B's sign-off in r6 had failed on one marker of
    the same kind.
(l) Run r8, ``make -j2 signoff THREADS=8`` from an empty build folder in a
    clean clone at commit 905694a (design and flow of 1b2e970): SIGNOFF PASS
    for A and B in the one run, and ``--release`` passing on both. Its final
    databases equal r7's byte for byte. 3 hours 22 minutes in all, 72 of them
    in the detailed router (``release_1_1.rst``).

The run with the gap between stacked macros routed clean in 93 minutes at eight
threads. It was not taken further, because the first sign-off on the earlier
layout had meanwhile shown the faults that the next row fixes.

Detailed route
--------------

The first detailed route of the current design took 16,097 markers after its
first iteration, 1,991 after the second, 1,040 after the third and 28 after
the fourth, and from the seventh to the last (34th) it stayed at two::

    violation type: Metal Spacing
      srcs: inst:u_filter_pass.u_filter_lines.g_macro\[0\].u_lines.u_macro
            net:u_filter_pass.u_filter_lines.g_macro\[1\].u_lines.macro_rdata\[0\]
      bbox = (63.3120, 43.1040) - (63.3360, 43.1520) on Layer M4
    violation type: Metal Spacing
      srcs: inst:u_thin_cascade.u_lines.u_macro net:u_minutiae_fifo.u_records.macro_rdata\[0\]
      bbox = (153.1680, 43.1040) - (153.1920, 43.1520) on Layer M4

Both lie where two macros are stacked with no gap: the lowest pin of the upper
macro (``rd_out[0]`` on M4) sits at its bottom edge, within spacing of the lower
macro's obstruction, and no wire can leave it cleanly. The floorplan must leave
a gap of at least one M4 spacing between stacked macros, or flip the upper one
so that its first pin is not at the shared edge; the route stage keeps the
database as ``5_2_route_violations.odb`` and fails, as it should. Timing after
detailed routing was not run. The route took 115 minutes at six threads, part of
it beside another router.

The placement records are in ``placement.rst``, the synthesis mapping and the
choice of ``KERNEL_W`` in ``synthesis.rst``, and the mismatch between the
simulated and the synthesized RTL in ``yosys_reading.rst``.

Speed grade S
-------------

``core_clk`` at 833 ps, in ``build/uppingham_s`` (``speed_s.rst``). Area is
standard-cell area with spares and taps at the stage named.

=========================================  ==============  ========  =========  ==========  =========  =====  ==========
run                                        stage reached   WNS ps    TNS ps     hold ps     overflow   DRC    area um²
=========================================  ==============  ========  =========  ==========  =========  =====  ==========
S trial 1: A's flow at 833 ps              clock tree      -15.26    not read   +13.71 (b)  not run    no     9,552
same, global route                         global route    -34.1     -314.6     +9.2 (b)    0          no     not read
S trial 2: placement repairs virtual       clock tree      -7.41     not read   +13.19 (b)  not run    no     9,580
same, global route                         global route    -26.5     -191.2     +10.3 (b)   0          no     not read
S trial 3: multiplicand registered (m)     clock tree      -0.19     not read   +13.77 (b)  not run    no     9,621
same, global route                         global route    -12.8     -146.1     +10.4 (b)   0          no     not read
r9: clean run (n)                          timing ECO      +5.5 (o)  not read   +5.3 (o)    0          1 (p)  9,543 (r)
r10: ECO with room for added cells (q)     timing ECO      +5.5 (o)  not read   +5.3 (o)    0          7 (q)  9,543 (r)
r11: clean run, ECO route (s)              ECO route       lost      lost       lost        lost       (s)    lost
r12: clean run with balancing (t)          global route    -11.5     -122.5     +9.9        not read   no     not read
r13: clean run with balancing (u)          ECO route       +4.0 (o)  not read   +6.7 (o)    0          (u)    not read
r14c: r13's folder to sign-off (v)         signed off      +2.97     0          +6.5        0          0      9,545
r15: clean run at 8249e74 (w)              sign-off FAIL   -2.5      -17.0      not read    0          0      not read
r17: S 1.3, clean run (x)                  clock tree      not read  not read   not read    not run    no     not read
r19: S 1.3, run and its folder (y, z)      timing ECO      -22.6     -205.5     +5.9        0          0      not read
r19b: r19's folder from the ECO (aa)       sign-off FAIL   -8.1      -20.5      not read    0          0      not read
r19c: r19's folder, new stages (bb)        slew repair     lost      lost       lost        lost       lost   lost
r20: S 1.3, clean run at 68d47be (cc)      sign-off FAIL   +5.8      0          +6.1        0          0      9,504
r20b: r20's folder from the swaps (dd)     signed off      +5.0      0          +6.1        0          0      9,504
r21: S 1.3, clean run at c74e4d7 (ee)      signed off      +5.0      0          +6.1        0          0      9,504
=========================================  ==============  ========  =========  ==========  =========  =====  ==========

(m) Trial 3 is run r9 up to the global route: its databases are the same,
    byte for byte, through detailed placement, and its global route summary
    is the same.
(n) Run r9, ``make signoff-s THREADS=8`` from an empty build folder in a
    clean clone at commit aa22117: 2 hours 8 minutes (peak 22.2 GB), 65 of
    them in the detailed router, which ended with no marker.
(o) The timing ECO's own figures after repair, slow setup and fast hold,
    with both corners loaded on the extracted wires. Sign-off was not reached.
(p) One M2 short between two rerouted nets in the held-net route, which
    stopped the run.
(q) Run r10, ``make -j3 signoff-s THREADS=8`` at commit c1e2d37 in r9's folder
    from the timing ECO on: no router marker, but 7 spacing markers on
    changed nets after the checker's third round, 6 of them found again,
    which stopped the run.
(r) Cell area of the ECO stage's database, before its held-net route.
(s) Run r11, ``make -j3 signoff-s THREADS=8`` from an empty build folder in a
    clean clone at commit 25c532f: the detailed router ended with no marker
    after 81 minutes, the timing ECO left 38 nets to route, and the first
    round of their route ended with no marker report, which stopped the run.
    Its folder, with the ECO's figures, was lost with its machine.
(t) Run r12, the same at commit aca7d3e with balancing on: figures from its
    global route log; lost in the first pass of the detailed router (8,638
    markers at 60%) when its machine was replaced.
(u) Run r13, the same at commit f3b7abd: the detailed router ended with no
    marker after 29.5 minutes, and the first round of the ECO's route stopped
    on DRT-1231, a pin without an access point in a worker's box.
(v) r13's folder carried on by ``make -j3 signoff-s THREADS=8`` at ce678c4
    (r14, stopped on the same pin), b51303a (r14b, ECO route clean at its
    third attempt, checks stopped at the spare map) and 8249e74 (r14c,
    SIGNOFF PASS with ``--record``). Sign-off's figures: setup at SS, hold at
    FF, final cell area.
(w) Run r15, ``make -j3 signoff-s THREADS=8`` from an empty build folder in a
    clean clone at commit 8249e74: every stage and check passed, the ECO's
    route at its first attempt; sign-off failed its slack item on 11
    endpoints (figures from sign-off's failure line).
(x) Release 1.3 (``release_1_3.rst``): stopped after the tree stage, r16 at
    A's tree view check, r17 at S's clock report (``ring_clk`` slew).
(y) Release 1.3: from an empty build folder at 284a8c4, carried on in the same
    folder at efcd4ec from the tree stage. r18 signed off A and B; r19
    stopped in S's timing ECO on an overlap (DPL-0033).
(z) WNS, TNS and hold are S's global route after legalization.
(aa) Run r19b, ``make -j3 signoff-s THREADS=8`` in r19's folder at 2d492e9
    from the timing ECO: the ECO's route was clean at its fourth attempt;
    sign-off failed slack (figures from its failure line) and electrical
    (397.7 ps of slew at SS on the core reset's net to the ring side).
(bb) Run r19c, the same at 68d47be: the slew repair on the extracted routed
    ECO added one repeater; the folder was lost with its machine in the
    stages after it.
(cc) Run r20, ``make -j3 signoff-s THREADS=8`` from an empty build folder in
    a clean clone at 68d47be: 1 hour 29 minutes, peak 21.8 GB; the detailed
    router ended with no marker after 24.6 minutes, and the ECO's route was
    clean at its first attempt. Sign-off failed routing, LVS and parasitics
    on 43 nets whose wires the swap stage had lost; slack, read without
    those wires, passed (sign-off's figures).
(dd) r20's folder carried on by ``make -j3 signoff-s THREADS=8`` at c74e4d7
    from the swap stage: SIGNOFF PASS with ``--record``, then ``signoff run
    --release`` on the same database. Sign-off's figures: setup at SS, hold
    at FF, final cell area.
(ee) Run r21, ``make -j3 signoff-s THREADS=8`` from an empty build folder in
    a clean clone at c74e4d7: 1 hour 34 minutes, peak 21.9 GB; SIGNOFF PASS
    with ``--record`` and then with ``--release``, and its final database
    equals r20b's byte for byte. Sign-off's figures.
(ff) Run r22, ``make -j2 -k signoff THREADS=8`` from an empty build folder in
    a clean clone at 72db93e (1 hour 33 minutes): every stage of A and B was
    built, and the make stopped only at A's tree view check, with r18's
    figures (``timing_view.rst``). Carried on in the same folder at 2e4f79b
    by ``make -j2 signoff THREADS=8``, which reran the view checks (the tree's
    now passes with its three listed misses), signed off A (SIGNOFF PASS with
    ``--record``, 27 items passed) and B (28 passed), and went on to S.
    Sign-off's figures for A; B's setup and hold are the same, and both
    wrote the figures that ``signoff.csv`` already held.
