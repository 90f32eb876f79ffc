Release 1.1 of stepping A and its stepping B
============================================

Release 1.0 (commit 1776623, run r3) spent 605 um² of stepping A on 5,930 HB4
hold cells, missed the skew aim by 17.6 ps, and repaired against another
timing view than sign-off's. Release 1.1 removes those causes in the tree
stage and rebuilds B on the new A. Function, RTL, B's patch and the outline
are unchanged. The causes and fixes are recorded in ``timing_view.rst``,
``scan_restitch.rst``, ``clock_aims.rst`` and ``hold_cells.rst``.

Runs
----

Run r4 was ``make -j2 signoff THREADS=8`` from an empty build folder at
commit 6e717bf. It routed A clean and signed it off with one failing check::

    FAIL  electrical   16 of 19 items passed, 729 s
            fail slew/func/FF: 9 pins over; worst u_filter_pass.u_kernel_select.g_bank[0].u_bank.g279/A1 0.3226 ns (at most 0.32), ...
    SIGNOFF FAIL uppingham (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

A placement buffer drives a 109-pin net in kernel bank 0, whose slew at FF
came out 2.6 ps over the 320 ps limit of the FF library once the wires were
extracted. The global route's repair had kept it inside on estimated wires.
The run was stopped during B's stages, since B is made from A's final
database.

The timing ECO now counts slew and capacitance misses on the extracted wires
with both corners loaded, and runs ``repair_design`` when there is one
(commit 7dad12e). Run r5 was ``make -j2 signoff THREADS=8`` at that commit in
r4's build folder. By content signature it reused every stage of r4 up to the
detailed route and ran again from the timing ECO::

    electrical before: 9 slew and 0 capacitance misses
    electrical after: 0 slew and 0 capacitance misses
    route_held: 63022 nets held, 8 to route
    route_held: 0 router markers, 0 on the routed nets

Sign-off then passed electrical and failed one marker in two checks::

    FAIL  routing      5 of 6 items passed, 1482 s
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: net9242 and u_filter_pass.u_kernel_select.g_bank[0].u_bank.macro_rdata[83] at 101.079 118.973 um
    FAIL  drc          3 of 4 items passed, 1546 s
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (101.08, 118.97) in uppingham; stock blocks have none
    SIGNOFF FAIL uppingham (not signed off): 26 passed; failed: routing, drc; ...

``net9242`` is one of the nets that the ECO routed. The held-net route gives
every other net to the router as fixed metal, and the router does not check
corner spacing against it. Stepping B's ECO route had met the same trap and
already checked again around its nets. That checker now serves both
(``flow/check_route.py``): after each held-net route it looks again at every
tile that a routed net crosses, with all nets ordinary, and the nets beside a
marker are left open for the next round, at most three (commit d39904e).
Run r6 was ``make -j2 signoff THREADS=8`` at that commit, again in r4's
folder, from the timing ECO on.

A's sign-off in r6 passed, in 28 minutes at eight jobs::

    PASS  electrical   19 of 19 items passed, 502 s
    PASS  slack        69 of 69 items passed, 511 s
    PASS  power        4 of 4 items passed, 832 s
    PASS  clocks       24 of 24 items passed, 858 s
    PASS  routing      6 of 6 items passed, 1099 s
    PASS  ir           2 of 2 items passed, 1234 s
    PASS  drc          3 of 3 items passed, 1550 s
    PASS  mutants      2 of 2 items passed, 1658 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS uppingham: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Then ``signoff run --release`` on the same database, with its own output
folder, passed every release bar. Its ``record`` check compares the run's
figures with ``runs/signoff.csv`` as r6 wrote it::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS uppingham: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Stepping B was made from A 1.1 in the same run. Its ECO route was clean
after the third round of the corner-spacing check, its base layers equal
A 1.1's, and its own checks passed. Its sign-off failed one item::

    FAIL  routing      5 of 6 items passed, 1767 s
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _01119_ and net4449 at 58.599 95.641 um
    SIGNOFF FAIL uppingham_b (not signed off): 28 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults, record

``net4449`` is a neighbour that B's ECO route had opened in its second round,
after the checker found it beside a changed net. Both nets have the same wires
as in A, where the router's checker finds no marker at that place, so some
other shape of B's route changed what the checker sees there. The ECO's
checker had looked only around the changed nets, so the marker never reached
the next round. Commit 1b2e970 makes it look around the opened neighbours too,
in up to five rounds.

Run r7 was ``make -j2 signoff THREADS=8`` at commit 1b2e970 in the same
folder. A's stages were all current, and its own checks and sign-off ran
again. B's ECO route ran again from its first round, and the checker, now
around the opened nets as well, caught the marker in the second round::

    check: 36 tiles around 35 nets, 160 markers, 8 name a changed net, 8 found again
    check: 40 tiles around 43 nets, 180 markers, 2 name a changed net, 2 found again
    check: Corner Spacing on M3: net:_01119_ net:net4449 at 58.599 95.641 um
    check: 40 tiles around 45 nets, 178 markers, 0 name a changed net, 0 found again

A's sign-off in r7 passed again (28 checks). B's sign-off on r7's database
was started by hand with ``--record`` and its own output folder as soon as
B's GDS existed, and the make run was stopped before its own B sign-off, so
that the verdict came within the session. It ended::

    SIGNOFF PASS uppingham_b: 29 passed

B 1.1 was signed off on r7's database, by a sign-off started outside the
make run.

Run r8 is the release run. A clean clone of commit 905694a, whose design and
flow are those of 1b2e970 with later records only, was built with
``make -j2 signoff THREADS=8`` from an empty build folder. The make run took
3 hours 22 minutes (peak 21.9 GB, in the detailed router, which took
72 minutes at eight threads) and ended with exit status 0::

    SIGNOFF PASS uppingham: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS uppingham_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every check of the project's own passed in the same run, on both steppings.
B's ECO route was clean after its third round, with the same check lines
as r7. A's ``--record`` run judged the lock not applicable, because the
specification's locked files were not beside the clone when it started; they
were placed there before B's sign-off, which compared them (``lock`` 2 of 2).
Both ``--record`` runs wrote ``runs/signoff.csv`` again with the figures it
already held, so the file is unchanged.

A's ``6_final.odb`` of r8 is identical, byte for byte, to that of r6 and r7
(SHA-256 4d0f2a6d...), and B's to that of r7 (c37419a7...). The GDS files
differ only in the time stamps of their library and structure headers: with
those two record types blanked, every record of r8's GDS equals r7's, for A
and for B. 106 of A's 107 sign-off figures are equal to r7's, and the one
that differs is the RTL simulation's run time. The reports of the final stage, the clock report, the
hold-cell classes, the restitch order and both timing-view comparisons are
equal to r6's, file for file.

Then ``signoff run --release`` ran on each configuration of r8, each with
its own output folder, after the ``--record`` run of the same configuration::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS uppingham: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 322 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS uppingham_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check line of the four sign-off runs of r8 is in ``release_1_1_r8.txt``.

``make handoff`` and ``make handoff-b`` then wrote the hand-off views of 1.1
from r8's final databases. A's and B's scan chain lists have the same chains,
lengths and flops in the same order, and equal ``doc/scan_chains/release_1.1.txt``
line for line below its first line, which names the database.
``make compare-b-bad`` on r8's B failed as it must (1 of the layers below M1
differs).


Verdicts
--------

=====================  ========  ===================  ========  ===================================================
run                    commit    ended (UTC)          minutes   verdict
=====================  ========  ===================  ========  ===================================================
r4, A, ``--record``    6e717bf   2026-12-21 16:09     27        SIGNOFF FAIL uppingham: 27 passed; failed: electrical
r5, A, ``--record``    7dad12e   2026-12-21 16:59     27        SIGNOFF FAIL uppingham: 26 passed; failed: routing, drc
r6, A, ``--record``    d39904e   2026-12-21 17:58     28        SIGNOFF PASS uppingham: 28 passed
A, ``--release``       d39904e   2026-12-21 18:33     34        SIGNOFF PASS uppingham: 29 passed
r6, B, ``--record``    d39904e   2026-12-21 18:54     33        SIGNOFF FAIL uppingham_b: 28 passed; failed: routing
r7, A, ``--record``    1b2e970   2026-12-21 19:34     32        SIGNOFF PASS uppingham: 28 passed
r7, B, ``--record``    1b2e970   2026-12-21 20:12     28        SIGNOFF PASS uppingham_b: 29 passed
r8, A, ``--record``    905694a   2026-12-21 23:04     26        SIGNOFF PASS uppingham: 27 passed
r8, A, ``--release``   905694a   2026-12-21 23:34     30        SIGNOFF PASS uppingham: 29 passed
r8, B, ``--record``    905694a   2026-12-21 23:48     26        SIGNOFF PASS uppingham_b: 29 passed
r8, B, ``--release``   905694a   2026-12-22 00:16     27        SIGNOFF PASS uppingham_b: 30 passed
=====================  ========  ===================  ========  ===================================================

The ``--release`` runs were started by hand with ``--out build/signoff_release/NAME``,
on r6's database for A and on r8's for both, once the ``--record`` run of the
same configuration had ended.

The detailed router took 72 minutes at eight threads in r4 (peak 21.2 GB).
r4 took 2 hours 40 minutes from the empty folder to A's verdict, and r6 one
hour from the timing ECO to A's verdict, with B's stages beside A's checks.

Figures
-------

Stepping A, release 1.0 (run r3) against 1.1 (run r6). Sign-off figures
unless named.

=====================================  ==============  ==============
figure                                 1.0             1.1
=====================================  ==============  ==============
HB cells (``make report-hold-cells``)  5,930           2,687
cell area (um²)                        9,648.3         9,317.8
placed cells                           67,258          64,007
power on the workload at TT (mW)       57.34           57.26
func setup at SS / TT / FF (ps)        +7.5 / +145.4   +10.2 / +137.2
                                       / +207.4        / +201.9
func hold at SS / TT / FF (ps)         +33.8 / +20.1   +29.7 / +16.7
                                       / +8.3          / +6.7
capture and shift hold, FF (ps)        +8.3            +6.7
``core_clk`` skew at SS (clock report) 57.6            45.6
``core_clk`` insertion at SS (ps)      307.8           307.5
clock slew at TT (ps)                  28.8            26.6
static IR (%)                          1.17            1.17
SI wire, placement estimate (um)       27,712          19,958
=====================================  ==============  ==============

Hold at FF fell from +8.3 to +6.7 ps. The worst hold path at FF in r6's
final report runs from the input port ``pxb_tdata[6]``, with its 0 ps minimum
input delay, to ``u_filter_pass.sample_pixel[6]_reg``. 1.0's worst path was
not recorded, so the two were not compared.

Power
-----

Power on the workload at TT fell from 57.34 to 57.26 mW. By group, from
sign-off's instance table of r6 (``scripts/power_split.py``)::

    group                      instances        mW
    hold cells                      2687     0.042
    SRAM clock buffers                15     0.280
    clock tree buffers              1564     9.659
    clock tree dummy loads          1120     1.295
    scan flops                     10417    11.542
    SRAMs (switching only)            12     0.022
    other cells                   264025     4.424
    all instances                 279840    27.264

The SRAMs add 30.0 mW (2.5 mW each) to the 27.26 mW of the instances.
r3's database was not rebuilt, so 1.0's split is estimated, and the
-0.08 mW of change splits as follows:

- Hold cells: about -0.05 mW. An HB4 cell draws 16 nW on average in 1.1, so
  1.0's 5,930 cells drew about 0.09 mW against 1.1's 0.04 mW. The cells sit
  on QN-to-SI and SRAM write paths, which switch little in the workload.
- Clock tree: taken as unchanged. The builder, its settings and the
  placement are those of 1.0, and only the fifteen SRAM clock buffers moved
  (0.28 mW in all). It was not measured on 1.0.
- The rest: about -0.03 mW, mostly the 7.8 mm of SI wire that the restitch
  removed, since every QN switches with the data in func mode.

Open
----

- The skew and insertion aims are missed, with 45.6 and 307.5 ps at SS as
  the best figures (``clock_aims.rst``).
- 64,007 placed cells against the plan's 50,000, and mutants 11 and 22
  survive (``probes.rst``).
