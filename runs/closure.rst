Closure of stepping A
=====================

The first full sign-off (``signoff.rst``, run r2) left two checks failing:
hold and removal in the test modes, and one slow ``ring_clk`` leaf. The outline
also became a limit (``die_area_um2`` at most 26,500) at RTL freeze. This
record covers run r3 in ``build/uppingham``, made from an empty build folder by
the flow at commit d006770 at eight threads, and the trials that
decided its changes.

Outline
-------

The specification reads its 56% utilization as the smallest die that the cells
allow, so the measurement at global placement must be at least 56.0%, and we
hold it within 56.0 to 56.5%. Run r2 measured 55.3% on 15,539 um² of rows,
because the floorplan had guessed 3% for placement buffers and 147 um² of tap
cells. On r2 the buffers were 172.6 um² (2.1% of 8,146 um² of cells) and the
taps 111.3 um² (0.72% of the rows). The floorplan now takes both shares as
measured, sizes the spares from the cells and taps as ``flow/spares.py`` counts
them, and plans the rows for 56.4%.

===========================  ===============  ===============
figure                       r2               r3
===========================  ===============  ===============
rows planned, um²            15,543           15,298
rows, um²                    15,539           15,283
cells, spares, taps, um²     8,599            8,628
utilization                  55.34%           56.46%
core, um                     161.028 x        160.272 x
                             161.190          160.380
die, um²                     26,657           26,402
===========================  ===============  ===============

``make check-floorplan`` now fails below 56.0% and above 56.5%. On r2's
``3_4_chains.odb`` it printed::

    FAIL utilization: 55.34% of 15539 um2 of rows, allowed 56.0% to 56.5%, floorplan sized for 56.4%

Spares were 1.75% of r2's final cell area, because hold repair grows the cell
area after the spares are placed. They are now 2.4% of the placed cells (213
groups against 125), and ``make check-cells`` requires 1.9 to 2.5% of the
final cell area. On r2's final database it printed::

    FAIL spare area: 168.7 of 9617.9 um2, 1.75% (allowed 1.9% to 2.5%)

Ring reset synchronizer and clock slew
--------------------------------------

In r2 the ring reset synchronizer stood at (79.7, 1.1) um, beside its reset
pin on the south edge, while the other 105 ``ring_clk`` registers sit by
``ring_node`` at the north edge. Its leaf was the latest and slowest of the
ring tree: 61.2 ps of clock slew at TT after routing, 68.5 ps of ``ring_clk``
skew at SS, and the worst test-mode hold (``scan_in[7]`` into its second stage).
Global placement now moves its six cells to the mean of the ``ring_clk``
registers before legalization::

    global_place: 6 ring reset synchronizer cells moved to (57.2, 154.8) um, the mean of 105 ring_clk registers

Clock slew is now judged at TT before routing. After the tree, the placement
estimate of r2's slow leaf read 45.4 ps, and 61.2 ps once routed and
extracted, so the tree stage's report fails above 45 ps at TT. On r2's tree the
report stopped the flow::

    clock_report: clock slew at TT over the 45 ps target before routing: ring_clk 45.4 ps

=====================================  ==========  ==========
``ring_clk`` after the tree, estimate  r2          r3
=====================================  ==========  ==========
skew at SS, ps                         67.8        1.8
clock slew at TT, ps                   45.4        15.1
=====================================  ==========  ==========

Test-mode hold before routing
-----------------------------

Hold was repaired only in func, where ``scan_in`` and the reset pins have no
hold check, so the misses in capture and shift reached the routed database.
The new stage ``4_2_test_hold`` loads the capture constraints on the tree,
repairs hold, sets ``scan_en`` for shift and repairs again, with a margin of
10 ps.

The first try padded every path under the margin and reported that func setup
had fallen from +1.3 to -11.6 ps at SS. With 20 ps of margin, 4,895 endpoints
were under it in capture, most of them functional paths that func had already
repaired to 15 ps. The fall was not the padding: the unchanged tree database,
read in a fresh session, gives the same -11.6 ps, since the tree stage's own
session reads the port budgets of ``pxb_tvalid`` differently. The stage now
reads func slack in a session of its own before and after, and in the test
modes it repairs only the scan inputs and the asynchronous pins, with every
other data pin false for hold there::

    capture before    slow setup  5507.6 ps  hold   -30.9 ps  fast setup  5669.5 ps  hold   -20.7 ps
    capture after     slow setup  5507.6 ps  hold    28.0 ps  fast setup  5669.5 ps  hold    14.2 ps
    func after tree    slow setup   -11.6 ps  hold    28.0 ps  fast setup   199.8 ps  hold    14.2 ps
    func after test    slow setup   -11.6 ps  hold    28.0 ps  fast setup   199.8 ps  hold    14.2 ps
    func unchanged within 2 ps

It added six HB cells. Global routing then repaired func to -5.6 ps of setup
(TNS -37 ps) and +8.8 ps of hold, with no congested region.

Gated branches and skew
-----------------------

``core_clk`` skew at SS was 45.4 ps in r2 against the aim of 40. We first asked
the tree builder to balance levels, which this OpenROAD no longer does::

    [WARNING CTS-0132] -balance_levels is obsolete.

and the tree came out identical. We then measured the mean arrival of each
branch behind a clock gate against the free tree. In r2's final database at SS
the 1,296 registers behind the ``thin_cascade`` step gate arrived 17.6 ps ahead
of the free tree's mean (306.8 ps) and held the earliest sink (285.2 ps), and
the kernel banks' SRAM clock pins the latest (330.5 ps). On r3's tree, with the
new outline, the estimate changed: the step gate's branch sits 1.9 ps from the
free tree's mean, the kernel select gate is 16.7 ps ahead, and the earliest
sink is in the free tree itself (314.6 ps, a spare flop), whose sinks alone
spread over 42.8 ps. A BUFx4 ahead of each gate that was more than 8 ps early
overshot by 12 to 18 ps (the kernel select branch moved from 324.2 to 352.9 ps
against a free mean of 340.9 ps), and could not lower the skew, which the free
tree sets. We left the tree as the builder makes it.

Hold cells
----------

``runs/hold_cells.rst`` classes the hold cells by endpoint. In r2, 4,515 of the
5,926 pad scan connections, nearly all of them between flops on different
leaves, because the chains are stitched by location before the tree is built.
r3 has 5,921 HB cells after global routing, the same count as r2, since its
chains are stitched as before. Restitching the chains by leaf inside the tree
stage removes the cause. On r3's placement the trial in
``scan_restitch.rst`` cut the HB cells after the tree from 5,909 to 3,205,
inside the plan's 1,250 to 5,000, with func setup and hold unchanged within
0.3 ps and every chain still flushing. It came after r3's tree was built and is
not in r3, because taking it in would have meant routing again from the tree.

Timing ECO on the routed database
---------------------------------

The ECO stage lists every hold or removal check under 5 ps in capture and in
shift, each in a session of its own, pads them with HB4 cells in the func
session, repairs func, and routes only the nets that changed, with every
other signal net held as fixed metal (``flow/route_held.py``). On r2's routed
database it found eleven endpoints, padded them with 24 cells and routed 37
nets::

    route_held: 66245 nets held, 37 to route
    route_held: 0 router markers, 0 on the routed nets
    route_held: 66245 nets restored, 0 differ from their wires before

The whole stage took 26 minutes at four threads on a loaded machine, 15 of
them in ``pin_access`` and 2.4 in the router, at 3.1 GB. The ECO's earlier form
ran the full detailed router at about 18 minutes a pass and 20 GB.

In r3 the capture and shift lists held seven endpoints: the core reset
synchronizer's first stage (removal, -37.9 ps in capture and -60.2 ps in shift
at SS on the flow's extraction), four ``sample_pixel`` inputs in shift (-0.3 to
+4.1 ps) and one scan input (+4.8 ps). Nine HB4 cells went in, and 15 nets were
routed again::

    route_held: 66266 nets held, 15 to route
    route_held: 0 router markers, 0 on the routed nets
    route_held: 66266 nets restored, 0 differ from their wires before

Func slack did not move (+7.5 ps setup at SS, +8.3 ps hold at FF before and
after). The stage took 11 minutes at eight threads, six of them in
``pin_access``.

Stages by content
-----------------

Each stage's prerequisites are now a signature of its scripts, its inputs and
the settings that its scripts read (``flow/signature.py``). After every script,
constraint and RTL file had been touched, ``make place`` on r3's folder ran
nothing. Each change to ``flow/cts.tcl`` during r3 printed::

    signature of 4_1_cts changed

and the run started again from the tree, with synthesis to detailed placement
taken as they were.

Result
------

``make -j2 signoff THREADS=8`` at commit 90f451d built A from the routed
database on through the ECO, the GDS, the own checks and the sign-off command,
and B's stages beside them. Its run of the sign-off command on A ended::

    SIGNOFF FAIL uppingham (not signed off): 26 passed; failed: slack, clocks

Every timing and clock item passed. The five failing items were the pending
rows left from r2, which no longer matched a miss::

    slack pending/hold/capture/* nothing fails under the pending row uppingham:slack:hold/capture/*: remove the row

The rows were removed and the command was run again on the same database,
in 44 minutes at eight jobs beside B's own sign-off::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 104 s
    PASS  size         2 of 2 items passed, 108 s
    PASS  design       14 of 14 items passed, 112 s
    PASS  structure    6 of 6 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 408 s
    PASS  grid         7 of 7 items passed, 531 s
    PASS  crossings    9 of 9 items passed, 667 s
    PASS  lvs          7 of 7 items passed, 768 s
    PASS  electrical   19 of 19 items passed, 958 s
    PASS  parasitics   3 of 3 items passed, 972 s
    PASS  corners      14 of 14 items passed, 980 s
    PASS  slack        69 of 69 items passed, 981 s
    PASS  bench        16 of 16 items passed, 1063 s
    PASS  coverage     3 of 3 items passed, 1359 s
    PASS  exceptions   3 of 3 items passed, 1558 s
    PASS  constrained  26 of 26 items passed, 1560 s
    PASS  clocks       24 of 24 items passed, 1560 s
    PASS  sdc          30 of 30 items passed, 1560 s
    PASS  routing      6 of 6 items passed, 1863 s
    PASS  power        4 of 4 items passed, 2038 s
    PASS  macros       23 of 23 items passed, 2228 s
    PASS  rtl          7 of 7 items passed, 2266 s
    PASS  ir           2 of 2 items passed, 2435 s
    PASS  gatesim      24 of 24 items passed, 2439 s
    PASS  drc          3 of 3 items passed, 2475 s
    PASS  mutants      2 of 2 items passed, 2567 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS uppingham: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============  ===============  ===============  ========================
mode, corner   setup slack ps   hold slack ps    note
=============  ===============  ===============  ========================
func SS        +7.5             +33.8
func TT        +145.4           +20.1
func FF        +207.4           +8.3
capture SS     +5,560           +29.3            shift gives the same
capture TT     +5,653           +16.1
capture FF     +5,708           +8.3
=============  ===============  ===============  ========================

Clock slew at TT is 28.8 ps at most, and the port registers lie within 9.4 ps
of the mean arrival (window 45.5 ps). Static IR is 1.12% on VDD and 1.17% on
VSS, and the workload draws 57.3 mW at TT. The die is 26,402 um². The
project's own checks passed in the same ``make signoff`` run: scan shift
through all eight chains, the four-state reset simulation, utilization
(56.46%), SLVT (0.52%) and spares (2.09% of the final cell area).

The clock report at SS puts ``core_clk`` skew at 57.6 ps and insertion at
307.8 ps with the SRAM clock pins included, against aims of 40 and 300 ps.
The kernel banks' SRAM pins arrive 37 ps after the registers' mean: each SRAM
has a leaf buffer of its own, which drives the 25 fF pin in 51 ps at SS. The
sign-off command's own skew figure for the run is 39.6 ps.
