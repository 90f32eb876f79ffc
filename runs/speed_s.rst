Speed grade S at 833 ps
=======================

Speed grade S takes stepping B's function to ``core_clk`` at 833 ps on
stepping A's outline, pins and M7 straps. A's worst func setup path at SS has
10.2 ps of slack at 909 ps, so S had about 66 ps to find on its worst paths,
with about 7 um² left at global placement. We judged each idea at placement,
on the tree and at global route, and routed only the clean run.

S runs A's scripts in its own run folder (``build/uppingham_s/run``), whose
``constraints/`` holds S's func and func_scan SDC at 833 ps and whose
floorplan, pin and global placement steps are S's own
(``flow/speed_s/``). Die, core, macros and pins come from the slot list of
A 1.1's final database (``flow/speed_s/slot_a.txt``, written by
``scripts/slot.py`` from run r8). Every other file is a link to A's, so
A's and B's stage signatures stay those of r8 (``make check-signatures``).

A 1.1 at 909 ps
---------------

The ten worst func setup paths of A 1.1's final database (run r8, extracted
wires, SS), from ``flow/path_kinds.tcl``. Cell delay follows the launch
clock-to-output::

    slack  kind                    start unit     end unit       depth   cell   wire  launch  LVT SLVT
    10.24  window and multipliers  gabor_array    adder_tree        19  739.8    4.7    72.7   19    0
    10.44  field arithmetic        block_accum    block_finish      23  712.2    5.1    66.4   14    9
    10.77  field arithmetic        block_accum    block_finish      23  701.6    4.8    66.4   15    8
    11.42  field arithmetic        block_accum    block_finish      24  714.0    4.5    66.4   16    8
    13.19  ports                   port           filter_pass        8  341.1   59.8       -    5    3
    15.68  window and multipliers  gabor_array    adder_tree        20  745.6    3.9    82.2   20    0
    16.11  window and multipliers  gabor_array    adder_tree        19  723.5    9.8    65.5   19    0
    16.22  window and multipliers  gabor_window   adder_tree        20  748.1    7.3    67.3   20    0
    16.25  ports                   port           field_pass         9  386.6   14.3       -    9    0
    16.31  window and multipliers  gabor_array    adder_tree        21  711.0   21.0    64.8   19    2

The array's products into the first level of each row tree, the field pass's
multiplier in ``block_finish`` and the pixel-stream inputs hold the top ten.
Almost every cell on them is LVT, so Vt is the first lever.

Trials before routing
---------------------

Three trials ran in ``build/uppingham_s`` at eight threads, each through the
global route (``make s-grt``), with the same thread count as the release
run. Slack is func setup at SS. On the tree it is ``flow/path_kinds.tcl`` in
a fresh session on ``4_1_cts`` with wires estimated from placement; at global
route it is the stage's own summary (``grt_summary.txt``) after repair and
legalization.

===================================  ================  =========  =======  =======  ========  ========
trial                                cells at global   after      tree,    global   skew at   hold
                                     placement, um²    placement  worst    route,   SS on     cells at
                                                       repair     path     WNS      the tree  the tree
===================================  ================  =========  =======  =======  ========  ========
1: A's flow at 833 ps                8,739.6 (57.18%)  +4.53      -15.26   -34.1    80.7      289
2: placement repairs kept virtual    8,453 (55.31%)    +4.75      -7.41    -26.5    70.0      1,004
3: multiplicand registered ahead     8,462 (55.37%)    +4.99      -0.19    -12.8    60.1      1,305
===================================  ================  =========  =======  =======  ========  ========

Worst paths by kind on the tree (``4_1_cts``), count of the twenty worst and
the worst slack of each kind in ps:

======================  ===============  ===============  ===============
kind                    trial 1          trial 2          trial 3
======================  ===============  ===============  ===============
window and multipliers  13, -8.25        8, -2.35         13, -0.19
field arithmetic        5, -15.26        2, -7.41         2, +1.46
ports                   1, -4.67         1, +0.64         2, +0.17
control                 1, +0.89         9, -0.94         3, +1.03
SRAM read, adder tree,  none             none             none
coefficient select
======================  ===============  ===============  ===============

Each path's start and end, depth, cell and wire delay and Vt mix are listed
in ``speed_s_paths.txt``, beside A's ten worst. Trial 3's detailed placement,
which r9 repeats, is drawn in ``uppingham_s_place.png``.

Trial 1: A's flow as it stands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis kept A's settings (``CLOCK_PERIOD_PS`` 909 for ABC) and gave
7,620.0 um², the same as B's netlist. The floorplan's estimate from the
netlist was 8,626.8 um² at global placement. Repair after placement took the
worst path from -161.9 to +5.1 ps with 350 Vt swaps, 55 upsizes and 105
buffers, at 0.1% of area.

Two findings came out of it:

- Global placement left 8,739.6 um² of cells, spares and taps (57.18%), 105
  um² over the budget. Its timing-driven iterations buffered 2,929 nets and
  kept 3,491 buffers, where A's kept 2,066 on 1,696 nets. The netlists were
  the same, so the difference is the slack that drives the buffering.
- The worst path on the tree was the multiplier of ``block_finish``, from
  the entry register of ``block_accum`` through the 2:1 multiplicand select,
  the 22x4 product and the 32-bit accumulate into ``product_sum``. It
  missed by 15.3 ps with 23 of its 24 cells already SLVT, and by 31 ps at
  the global route. The select alone took 95 ps (an inverter, a NAND2, two
  buffers and an AO21), and the launching leaf sat 70 ps after the capturing
  one::

      -15.26  field arithmetic  block_accum -> block_finish  24  663.8  3.0  65.1  1  23
              u_field_pass.u_block_accum.entry_si[3]_reg/QN -> u_field_pass.u_block_finish.product_sum[31]_reg/D

Trial 2: placement repairs kept virtual
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

S's global placement runs with ``-keep_resize_below_overflow 0``, so that
its timing-driven repairs only weight the nets, and buffering is left to the
repair stage on the finished placement (``flow/speed_s/global_place.tcl``).
Cells at global placement fell to 8,453 um² (55.31%), inside the budget. The
floorplan's estimate drops the placement buffers' share for S accordingly.
Repair after placement then started from -468.7 ps and ended at +4.75 ps
with 1,043 Vt swaps, 375 upsizes and 728 buffers. The multiplier path stayed
worst, now from the registered select (``use_variance``), with all 23 cells
SLVT::

    -7.41  field arithmetic  block_finish -> block_finish  23  683.1  3.4  80.7  0  23
           u_field_pass.u_block_finish.use_variance_reg/QN -> u_field_pass.u_block_finish.product_sum[31]_reg/D

With every Vt and placement lever spent on it, the path needed an RTL change.

Trial 3: the multiplicand registered a phase ahead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/speed_s.patch``, applied after B's patch, registers the multiplicand
in the phase before each product, as the nibble already was. In phase 5 it
takes Ds straight from the subtractor, in the cycle that D is written. The
select leaves the multiplier path, which now starts at a register. The
schedule, the products and the outputs are unchanged, and the bench passes
in B's mode on the patched RTL (``signoff run --only bench``). Synthesis grew
by 7.8 um² (22 flops in place of one), and cells at global placement were
8,462 um² (55.37%).

The multiplier left the twenty worst paths. On the tree the worst path was
-0.19 ps, in the array's products, with 13 LVT and 8 SLVT cells, and the
global route read -12.8 ps after repair with no congestion. A's global
route read -8.7 ps and its extracted route +10.2 ps, so this is within the
global route's pessimism, and the clean run was started from this commit.

The tree
~~~~~~~~

S keeps A's tree script and LVT buffers. On S's placements the tree came out
wider than A's (48.6 ps on A's tree stage): 80.7, 70.0 and 60.1 ps at SS in
the three trials. The register tree has leaves at two depths (path depth 5
to 6), and the few registers on a shallower branch arrive about 40 ps before
the rest, for example ``u_field_pass.u_orient_smooth.map_wdata[53]_reg`` at
295 ps in trial 2 against a mean of 338 ps. The thinning stages' gated
subtree also came out about 25 ps earlier than in A. Two builder options
were tried on trial 1's placement: ``-balance_levels`` gave the same tree,
and ``-no_insertion_delay`` spread the registers from 281 to 456 ps. Neither
was kept. The hold padding that the tree stage adds rose from 337 cells in
A to 1,004 and 1,305 in trials 2 and 3 (289 in trial 1).

Trial 4: balancing after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read register by register on r9's tree stage (``4_1_cts.odb``, SS, clock
wires estimated on M5), the 60.1 ps have two causes:

- ``spare_array_116_flop`` hangs on ``clkbuf_6_57__f_core_clk_regs``, a
  buffer above the leaves, and arrives at 301.1 ps, 38 ps before the mean.
  It is the only register above the leaves.
- The clock gate of the thinning step, ``u_thin_cascade.u_step_gate.u_icg``,
  hangs high on the tree: its 1,296 registers arrive at 311 to 318 ps. The
  capture-line gates of thinning stages 0, 2 and 5 (32 registers each)
  arrive at 322 to 329 ps. Every other gate and leaf lies between 328 and
  361 ps.

``flow/speed_s/balance.tcl`` runs after A's tree, in the same session. It
moves each register that sits on a net feeding tree buffers to the nearest
leaf net below it, and gives each clock gate whose registers' mean lies over
8 ps before the mean of all registers none, one or two LVT buffers (BUFx2,
BUFx4 or BUFx8) ahead of its clock pin. For each gate it keeps the choice
whose registers' mean lies nearest the mean of all registers without passing
the latest register. The tree stays A's LVT tree. It runs with
``S_BALANCE=1`` (``flow/speed_s/cts.tcl``), the default from commit
aca7d3e; runs r9 to r11 were built without it.

Trial 4 ran ``make s-cts`` and then ``make s-grt`` at six threads in a trial
folder, from r9's detailed placement (which equals trial 3's), with the
balancing step always on: its ``balance.tcl`` and ``cts.tcl`` equal those of
commit 876efb0, which made the step a switch.
Registers only, at SS, in the tree session:

==========================================  ====================  =========
step                                        arrival               skew
==========================================  ====================  =========
after A's tree                              302.2 to 362.7 ps     60.5 ps
spare flop moved to ``clknet_leaf_321``     313.2 to 362.7 ps     49.4 ps
(13.7 um from its driver)
gates buffered: step gate and the three     329.9 to 362.7 ps     32.8 ps
capture-line gates, one BUFx2 each
==========================================  ====================  =========

The step gate's registers moved from a mean of 317.8 to 341.7 ps, against a
mean of 341.3 ps for all registers. The three capture-line gates went from
325 to 328 ps to 345 to 348 ps.

The clock report on the test-hold stage (``make s-grt``, SRAM clock pins
included, placement estimate), trial 3 (r9) against trial 4:

================================  ==================  ==================
figure                            trial 3 (r9)        trial 4
================================  ==================  ==================
skew at SS                        60.1 ps             36.6 ps
insertion at SS, mean             339.4 ps            342.6 ps
earliest at SS                    301.1 ps, the       324.7 ps, the
                                  spare flop          accum2 SRAM
skew / insertion at TT            48.2 / 251.6 ps     32.7 / 253.9 ps
clock slew at TT                  25.6 ps             25.6 ps
port registers, farthest from     9.9 ps              8.3 ps
the mean (window 41.7 ps)
hold buffers at the tree stage    1,305               1,172
func setup at SS, tree stage      -0.19 ps            -0.19 ps
func setup at SS, global route    -12.8 ps            -11.5 ps
(TNS)                             (-146.1 ps)         (-122.5 ps)
hold at global route              +10.4 ps            +9.9 ps
================================  ==================  ==================

Trial 4 meets the W3 target of 45.6 ps, and the aim of 40 ps, on the
placement estimate. It was not routed, extracted or signed off, so it does
not decide W3: that needs a clean run with ``S_BALANCE=1`` (run r12, below,
had not reached the sign-off when this record was written).

Run r9: the clean run
---------------------

Run r9 was ``make signoff-s THREADS=8`` from an empty build folder in a clean
clone at commit aa22117, with the locked files beside the clone. It started
with ``make check-signatures`` (A's and B's signatures equal r8's), and its
stages through the global route equal trial 3's. The detailed router took 65
minutes with 15,669 markers after the first pass, then 1,738, 922, 18 and
none, at a peak of 21.7 GB.

The timing ECO found the extracted wires 9.6 ps short at SS and repaired
them, padded seven test-mode hold endpoints with eight HB4 cells and fixed 13
slew misses at FF::

    func before       slow setup    -9.6 ps  hold    22.4 ps  fast setup   102.3 ps  hold     3.2 ps
    electrical before: 13 slew and 0 capacitance misses
    electrical after: 0 slew and 0 capacitance misses
    delay cells for test modes: 8
    nets to route again: 33
    func after        slow setup     5.5 ps  hold    22.4 ps  fast setup   134.6 ps  hold     5.3 ps

The held-net route of the 33 changed nets then stopped the run, after 2 hours
8 minutes (peak 22.2 GB)::

    route_held: 63901 nets held, 33 to route
    route_held: 1 router markers, 1 on the routed nets
    route_held: 1 markers on the routed nets, 0 held nets changed; see build/uppingham_s/reports/eco_drc.rpt

    violation type: Short
        srcs: net:net13569 net:net19623
        bbox = (72.3510, 40.9860) - (72.4190, 41.0040) on Layer M2

``net19623`` is driven by ``wire19631``, a BUFx2 that the ECO's electrical
repair had added at (72.252, 40.770) um, hard against ``g2612`` in the same
row and under ``g2653`` in the row above, both loads of ``net13569``. The
router could not separate the two nets there within its 40 iterations. S's timing ECO
(``flow/speed_s/eco_timing.tcl``, A's stage with this one change) now gives
every cell it adds a free site on each side before the legalization, which
leaves the routed cells where they are (commit c1e2d37).

Run r10: the timing ECO again
-----------------------------

Run r10 was ``make -j3 signoff-s THREADS=8`` at commit c1e2d37 in r9's build
folder. By content signature it kept every stage of r9 up to the detailed
route and ran again from the timing ECO, which gave the same repair
(``func after`` +5.5 ps at SS, +5.3 ps of hold at FF) and placed its 20
added cells with a free site on each side. The held-net route of the 33
changed nets then left no marker::

    route_held: 63901 nets held, 33 to route
    route_held: 0 router markers, 0 on the routed nets

The router's checker, which looks again at every tile that a routed net
crosses with all nets ordinary, found corner-spacing markers against held
nets in each round, and each round opened the nets beside them:

=====  ===========  ===============================  ===========
round  nets routed  markers that name a changed net  found again
=====  ===========  ===============================  ===========
1      33           9, all corner spacing on M2, M3  9
2      41           12                               12
3      47           7, spacing and end of line on    6
                    M3 among them
=====  ===========  ===============================  ===========

A marker that the checker finds again after the router's own check counts
against the stage, and the stage passes in the round that finds none.

After the third round the stage stopped, as the flow requires, and with it
the run, after 1 hour 8 minutes (peak 8.4 GB)::

    check: 71 tiles around 47 nets, 294 markers, 7 name a changed net, 6 found again
    check: Metal Spacing on M3: net:_37506_ net:u_filter_pass.next_coefficients\[108\] at 98.901 108.869 um
    check: Corner Spacing on M3: net:net13739 net:u_filter_pass.next_coefficients\[168\] at 101.583 102.989 um

The padding removed the short that stopped r9. What stops r10 is the trap
that A's ECO met once in r5: the router does not check spacing against the
nets it holds, so the checker finds markers beside them and opens those nets
for the next round. A's ECO in r8 changed 8 nets and passed in its second round (5 markers on
changed nets and 1 found again, then 4 and none). S's changed 33, the
markers sat in the array and around the kernel banks, and none of the
three rounds came clear (9, 12 and 6 found again). The next step is
a route of the ECO's nets that converges, for example an incremental route
of the changed nets with every other net ordinary, which takes about as
long as a pass of the detailed router.

The ECO's route with every net ordinary
---------------------------------------

``flow/speed_s/route_held.py`` (commit 25c532f) replaces A's held-net route
for S only. No net is made special: the wires of the open nets are removed
and ``detailed_route -no_pin_access`` runs incrementally on the whole routed
database, so the router checks the changed nets against their neighbours and
may move a neighbour's wires. Every net whose wires differ from before is added
to the list that the route checker reads next, and any router marker or
unrouted net fails the stage.

A trial of this route ran at eight threads in a trial folder on r10's ECO
database (``5_3_eco_placed.odb``, 33 open nets). The router's markers fell
from 273 after its first pass through 163 and 160 to none, and the script
reported::

    route_eco: 0 router markers, 72 other nets rerouted, 0 nets still without wires

The trial was paused while r11's detailed route ran and resumed afterwards.
The route checker and the later stages were not run on its database.

Run r11: the ECO's route stopped without a report
-------------------------------------------------

Run r11 was ``make -j3 signoff-s THREADS=8`` from an empty build folder in a
clean clone at commit 25c532f, with the locked files beside the clone. Its
stages through detailed placement equal r9's byte for byte. Its tree stage
(``4_1_tree.odb``) differs from r9's in 116 bytes with the same log (see
"Repeatability of the tree stage" below), and its detailed router reported
15,850 markers after the first pass (r9: 15,669) and none at the end, 81
minutes after it started. The timing ECO left 38 nets to route.

The first round of the ECO's route then stopped the run: after the router
printed the start of its first pass, the script reported "the detailed
router wrote no marker report" and the stage failed as written. The ECO
route trial above had been resumed in the same hour, so two detailed routers
ran side by side, against the flow's rule of one at a time. The cause was not
found: the machine that held r11's build folder was replaced before its log
was read further. What was learned from the script: ``evalTclString``
returns a Tcl error as its result and raises nothing, so an error of the
router's left only the missing report. From commit aca7d3e the route runs
inside ``catch``, prints what the router returned and fails with the
router's message (seen on a session with no block loaded, which returned
``error: DRT-0151``).

Run r12: the clean run with balancing, stopped by a machine change
-------------------------------------------------------------------

Run r12 was ``make -j3 signoff-s THREADS=8`` from an empty build folder in a
clean clone at commit aca7d3e, with the locked files beside the clone, on a
new machine (run r11's folder was lost with the old one). It was the first
clean run with ``S_BALANCE=1``. It reached the tree stage in 9 minutes and
global route in 19. Figures read from its logs and reports:

* balancing after A's tree: 10,334 registers, skew estimate 60.5 to 32.8 ps
  (``spare_array_116_flop`` moved to a leaf; a BUFx2 ahead of the
  ``u_step_gate`` gate and of the ``capture_line2`` gates of stages 0, 2
  and 5), the same figures as trial 4;
* clock report on ``4_2_test_hold`` (placement estimate): ``core_clk`` at SS
  skew 36.6 ps, insertion mean 342.6 ps (324.7 to 361.2), clock slew 36.9
  ps; at TT skew 32.7 ps, insertion 253.9 ps, slew 25.6 ps; 178 port
  registers, farthest 8.3 ps from the mean, window 41.7 ps; ``ring_clk``
  skew 3.0 ps;
* 1,172 hold buffers at the tree stage; func worst slack in the tree session
  -0.19 ps;
* global route: func setup at SS WNS -11.5 ps, TNS -122.5 ps; hold +9.9 ps.

The detailed router started 24 minutes after the run. Sixteen minutes later
it was 60% through its first pass with 8,638 markers and 20.4 GB resident.
The machine was then replaced and the build folder was lost with it, so r12
has no detailed route, no ECO and no verdict.

Run r13: the clean run with balancing, again
--------------------------------------------

Run r13 is ``make -j3 signoff-s THREADS=8`` from an empty build folder in a
clean clone at commit f3b7abd (whose stage inputs equal aca7d3e's), with the
locked files beside the clone. Its progress at the time of this record is in
"Run r13 at the time of this record" at the end of this file.

Repeatability of the tree stage
-------------------------------

Runs r9 and r11 had the same inputs and the same thread count. Synthesis,
floorplan, placement and detailed placement gave identical databases, but
the tree stage did not: ``4_1_tree.odb`` differs in 116 bytes, with identical
logs, and from there the detailed router's first pass differs (15,669 and
15,850 markers). A likely cause, reasoned from A's ``flow/cts.tcl`` and not
shown: the tree step removes the 19 buffers that the scan restitching leaves
without loads in the order of ``lsort -unique`` over their object handles,
which are memory addresses, so the database's free-id order can differ from
run to run. This is listed as a weakness: S's results after the tree stage
(and A's) repeat only to within the router's run-to-run spread.

Figures at the timing ECO
-------------------------

These figures, written before S had a final database, come from the ECO stage of r10
(``5_3_eco.odb``, before its held-net route) and from the stages before it.
Sign-off has measured none of them.

=======================================  =========================  ==========================
figure                                   S                          A 1.1 (r8, final)
=======================================  =========================  ==========================
cells, spares and taps at global         8,462 um² (55.37%)         8,628 um² (56.46%)
placement
cell area                                9,543.5 um²                9,317.8 um²
spares                                   198.1 um², 2.08%,          201.9 um², 2.17%,
                                         146 of 209 groups over     149 of 213 groups over
                                         the array                  the array
SLVT share                               2.38% (1,545 of 64,939)    0.56% (361 of 64,007)
HB hold cells                            2,991                      2,687
func setup at SS, flow's ECO view        +5.5 ps                    +10.2 ps
func hold at FF, flow's ECO view         +5.3 ps                    +7.1 ps
``core_clk`` skew / insertion at SS,     60.1 / 339.4 ps            48.6 / 340.4 ps
tree stage (placement estimate)
=======================================  =========================  ==========================

HB cells by the class of the endpoint they pad (``scripts/hold_cells.py`` on
``5_3_eco.odb``, placement estimate, worst of SS and FF):

===========================  ======  ==========
class                        S       A 1.1 (r8)
===========================  ======  ==========
SRAM input                   1,243   1,275
flop to flop, same leaf      6       0
flop to flop, across leaves  603     259
scan                         1,072   1,084
reset                        4       3
input port to flop           63      66
total                        2,991   2,687
===========================  ======  ==========

The flop-to-flop padding across leaves more than doubled. Its mean skew at
the hold check is 45.3 ps, against S's wider tree.

What was not run before the final database
------------------------------------------

Before r14c, S had no final database, and sign-off, the gate-level bench,
equivalence, crossings, power, static IR, DRC and LVS, the clock report on
extracted wires, the scan shift and reset simulations, ``make check-slot-s``,
``make sources-s``, the spare map, the layout picture and ``make handoff-s``
had not been run on it. All of them ran on r14c's database (see below). The
slot list and the IR feed points had been compared by hand on trial 2's
tree-stage database with ``scripts/slot.py`` and ``scripts/power_sources.py``;
the slot comparison was seen to fail on a copy with ``scan_en`` moved one
track (``tests/slot/move_pin.tcl``).

Run r13 and its continuation to sign-off
----------------------------------------

Run r13 (``make -j3 signoff-s THREADS=8``, clean clone at f3b7abd) took 68
minutes, with a peak of 21.8 GB, to stop in the first round of the ECO's
route:

* global route: func setup at SS WNS -11.5 ps, TNS -122.5 ps, hold +9.9 ps,
  as in r12;
* detailed route: 29.5 minutes, markers 15,870 after the first pass (r9
  15,669, r11 15,850), then 1,795, 1,015, 7 and none; peak 21.3 GB;
* timing ECO, the flow's two-corner view on extracted wires: func setup at
  SS -4.4 to +4.0 ps, hold at FF -1.1 to +6.7 ps, 38 nets to route;
* the ECO's route: at the end of the router's first pass (339 markers at
  90%) it stopped with ``[ERROR DRT-1231] Pin
  u_filter_pass.u_kernel_select.next_coefficients\[150\]_reg/SE does not
  have access point``, and the stage failed with that message, as written
  in aca7d3e. The flop was neither moved nor reconnected by the ECO (same
  cell and location in ``5_2_route.odb`` and ``5_3_eco_placed.odb``, none
  of its nets open), and its SE pin keeps a preferred access point in both
  databases. This is very likely r11's silent failure too, which left only
  the missing marker report.

Cause, read from the router's source and not traced in a debugger: in its
incremental mode the router takes the pins of an already routed net from
where that net's wires meet the pin, and then keeps only those of the pin's
access points that lie inside the worker's box; a worker whose box cuts the
SE pin's 1 um M2 bar where the scan enable net's wire lands, with both ends'
access points outside, has none left and stops. Running pin access again on
the whole design (commit ce678c4, rerun in r13's folder from the ECO on,
named r14 below) stopped on the same pin in the same way, after 3 minutes of
pin access.

From commit b51303a the ECO's route runs each attempt in a process of its
own, and when the router stops on DRT-1231 it runs again from the same
database with that pin's net among the open nets, so that the net is routed
afresh from its guides, as in the detailed route stage, and is read by the
route checker with the rest (at most four attempts; any other failure, or
the same pin twice, fails the stage). It was seen to fail as required on a
missing source database ("attempt 1 failed").

Runs r14, r14b and r14c: r13's folder from the ECO on
-----------------------------------------------------

Each was ``make -j3 signoff-s THREADS=8`` in r13's clone and build folder,
after pulling the commit named, so each redid only the stages whose inputs
changed:

=====  =======  ===========  ===================================================
run    commit   ended        outcome
=====  =======  ===========  ===================================================
r14    ce678c4  18:19 UTC    pin access again: DRT-1231 on the same pin
r14b   b51303a  19:41 UTC    ECO route clean at attempt 3, final stage done;
                             the checks stopped at the spare map
r14c   8249e74  20:28 UTC    checks done; SIGNOFF PASS (``--record``)
=====  =======  ===========  ===================================================

The ECO's route in r14b: attempt 1 stopped on the SE pin as in r13; attempt 2,
with the scan enable net ``net15278`` routed afresh, passed the first pass
(424 markers) and stopped in the second on
``u_field_pass.u_field_lines.u_lines.rdata\[8\]_reg/SI`` (net ``_08563_``);
attempt 3, with both nets afresh, went 424, 176, 162, 2, 2 and no markers,
with 70 other nets rerouted and none left without wires. The route checker
then read 119 tiles around 110 nets: 421 markers, none naming a changed net,
so the stage ended in its first round. Each attempt took about 12 minutes.

The checks of r14b stopped at S's spare map: B's ``eco/spare_map.py`` writes
the map and then fails with "no spare cell is in use", which is S's state.
From 8249e74 S's rule passes on that exact last line with both files
written, and fails on any other failure: the rule's commands, run by hand
on a missing database, failed. B's rule and script are unchanged.

r14c then ran the checks (``check-cells``, ``test-scan``, slot, sources,
reset, spares, paths) and ``signoff run --record`` in 17 minutes with a peak
of 8.6 GB::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        69 of 69 items passed, 221 s
    PASS  clocks       24 of 24 items passed, 430 s
    PASS  power        4 of 4 items passed, 495 s
    PASS  ir           2 of 2 items passed, 582 s
    PASS  routing      6 of 6 items passed, 674 s
    PASS  gatesim      24 of 24 items passed, 676 s
    PASS  drc          3 of 3 items passed, 751 s
    PASS  mutants      2 of 2 items passed, 820 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS uppingham_s: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Then ``signoff run signoff/uppingham_s.toml -D out=build/uppingham_s -j 6
--release --out build/signoff_release_s`` on the same database, in the same
clone, ended at 20:54 UTC::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1013 s
    PASS  mutants      2 of 2 items passed, 1081 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS uppingham_s: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` holds the 16 figures that the ``--record`` run wrote.

``make handoff-s THREADS=4`` then ran on the same database in the same clone
(ended 21:00 UTC) and wrote ``build/uppingham_s/handoff/``: GDS (90.9 MB),
LEF, Liberty for SS, TT and FF (one corner an OpenROAD session), netlist,
SPEF, the SDC of func, capture and shift, the scan chain list (8 chains,
10,435 flops; kept as ``doc/scan_chains/release_1.2_s.txt``), the spare map
and the layout picture (kept as ``runs/uppingham_s_spares.png`` and
``runs/uppingham_s_layout.png``).

This verdict is for a database built by four ``make`` calls at four commits
in one folder, not by one clean run (review case W4); run r15 below is that
clean run.

S's figures on the signed-off database
--------------------------------------

From sign-off's figures of r14c, ``make report-clock CLOCK_STAGE=6_final``,
``make check-cells``, ``make report-hold-cells`` and
``scripts/power_split.py`` on sign-off's power folder, all on the same
``6_final.odb``:

=======================================  =========================  ==========================
figure                                   S (r13 to r14c)            A 1.1 (r8, final)
=======================================  =========================  ==========================
func setup at SS / TT / FF               +3.0 / +78.9 / +118.4 ps   +10.2 / +137.2 / +201.9 ps
func hold at SS / TT / FF                +21.0 / +13.0 / +6.5 ps    +29.7 / +16.7 / +6.7 ps
capture and shift setup at SS            +5,630.9 ps                not listed here
cells at global placement                8,462 um² (55.37%)         8,628 um² (56.46%)
final cell area                          9,544.9 um²                9,317.8 um²
spares                                   198.1 um², 2.08%, 146 of   201.9 um², 2.17%, 149 of
                                         209 groups over the array  213 groups over the array
SLVT share                               2.38% (1,544 of 64,954)    0.56% (361 of 64,007)
HB hold cells                            3,010                      2,687
``core_clk`` skew / insertion at SS      38.7 / 310.2 ps            45.6 / 307.5 ps
``core_clk`` skew / insertion at TT      29.7 / 231.5 ps            36.4 / 229.7 ps
clock slew at TT                         25.9 ps                    26.6 ps
port registers from the mean, SS         15.1 ps (window 41.7 ps)   10.7 ps
sign-off's own skew figure               34.2 ps                    38.7 ps
power on the workload, TT                62.12 mW                   57.26 mW
static IR, worst rail                    1.28% (8.9 mV)             1.17% (8.2 mV)
DRC, LVS, routing, crossings             3/3, 7/7, 6/6, 9/9         3/3, 7/7, 6/6, 9/9
=======================================  =========================  ==========================

Power split (``scripts/power_split.py``, sign-off's workload at TT, mW): clock
tree buffers 10.05, clock tree dummy loads 1.66, SRAM clock buffers 0.31, hold
cells 0.05, scan flops 12.51, other cells 4.76, SRAM switching 0.02, the
twelve SRAMs at 2.73 mW each 32.76; SLVT leakage 0.021 of the cells' 0.107 mW
leakage. HB cells by class: SRAM input 1,252, flop to flop across leaves
607, flop to flop in a leaf 5, scan 1,079, reset 4, input port 63.

The worst func setup path at SS on the final database is +2.97 ps, a control
path from ``u_core_regs.cfg_width_blocks[0]_reg`` into
``u_field_pass.u_orient_smooth.map_wdata`` (17 of the twenty worst are
control, 3 ports; ``build/uppingham_s/reports/paths_6_final.txt``).

Run r15: the clean run at the fixed commit
------------------------------------------

Run r15 is ``make -j3 signoff-s THREADS=8`` from an empty build folder in a
clean clone at commit 8249e74, with the locked files beside the clone,
started at 20:11 UTC. Its stages through the timing ECO took 76 minutes:

* global route as r12 and r13 (func setup at SS -11.5 ps, TNS -122.5 ps,
  hold +9.9 ps);
* detailed route 29.6 minutes, 15,894 markers after the first pass (r13
  15,870; the tree stage's run-to-run difference again), none at the end;
* timing ECO, its own two-corner view: func setup at SS -0.8 to +2.5 ps,
  hold at FF -1.6 to +6.6 ps, 37 nets to route;
* the ECO's route: clean at its first attempt (390, 173, 161, 2, 2 and no
  markers; 70 other nets rerouted); the route checker read 112 tiles around
  107 nets, 432 markers, 6 naming a changed net and none found again.

The final stage and the checks passed, and sign-off failed one item::

    FAIL  slack        68 of 69 items passed, 212 s
            fail setup/func/SS: -0.002522 ns (at least 0),
            u_core_regs.cfg_width_blocks[0]_reg/QN to
            u_field_pass.u_orient_smooth.map_wdata[18]_reg/D;
            11 of 21888 endpoints miss, by 0.01699 ns in all

Its verdict, after 1 hour 45 minutes with a peak of 21.8 GB::

    SIGNOFF FAIL uppingham_s (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other item passed (lock, DRC, LVS, routing, clocks, power, IR, bench,
gate-level runs, equivalence, mutants among them). Sign-off's figures of r15
against r14c: func setup at TT +80.0 / +78.9 ps, at FF +117.1 / +118.4 ps;
hold at FF +6.6 / +6.5 ps; power 62.12 / 62.12 mW; cell area 9,544.9 um² in
both; skew 33.9 / 34.2 ps; IR 1.28% in both.

So the clean run at the release commit misses func setup at SS by 2.5 ps on
11 endpoints, where the database of r13 to r14c, built from the same stage
inputs up to its ECO, passed with +2.97 ps on the same path family
(``u_core_regs.cfg_width_blocks[0]_reg`` into ``u_orient_smooth``'s
``map_wdata``, 20 cells, 17 of the twenty worst paths). Two causes are read
from the figures and not separated: the ECO judges its repair in its own
view, which read +2.5 ps here and fell to -2.5 ps in sign-off's view after
the route of its nets and of 70 neighbours; and the tree stage does not
repeat, so each run starts its route from a slightly different tree. S's
setup margin at SS is within the run-to-run spread of about 5 ps. Not tried
for want of time: a setup margin in the ECO's target, or a repair of these
endpoints by a scripted ECO on the routed database. ``cfg_width_blocks`` is
a configuration register, and a multicycle path from it would need a proof
or a bench assertion that it holds still while a frame runs; none is
written.
