Uppingham-GEF integration notes
===============================

Uppingham-GEF is a flat hard block in ASAP7. It takes every fingerprint frame
twice, on ``pxa`` and ``pxb``, returns minutiae records on ``mn``, and is
programmed over the register ring as node ``NODE_ID`` (6). Ports, registers
and the ring protocol are specified in Uppingham-GEF interface, and the port
budgets in Uppingham-GEF specification (Port budgets).

The block comes in two steppings. Stepping A is the closed layout. Stepping B
is a metal-only respin of A's routed database: spare cells are rewired for two
changes, and every cell, pin, supply wire and layer below M1 stays as in A. The
chip therefore sees one footprint, one pin list and one power grid for both.

Release 1.1 is a new base-layer revision of A, with its own B made from it.
A 1.1 shares no mask with A 1.0, and B 1.1 is metal-only against A 1.1 alone
(see `Release 1.1 against 1.0`_). Release 1.2 adds speed grade S, stepping
B's function at 1.2 GHz in a layout of its own that fits A's slot exactly (see
`Speed grade S in A's slot`_).

Release 1.3 is the current one. It mends the ring bridge, in which a register
write that met a short core reset could be carried out after the reset
(Uppingham-GEF specification, Resets). All three parts take the mended RTL, so
A 1.3 is a new base-layer revision, B 1.3 is its metal-only respin, and S 1.3
is a new layout in the same slot (see `Release 1.3 against 1.1 and 1.2`_).

Clocks
------

=============  ==================  ===============  ==============================================
port           ``func``            capture, shift   source
=============  ==================  ===============  ==============================================
``core_clk``   909 ps (1.1 GHz)    10 ns            chip core clock
``ring_clk``   4.0 ns (250 MHz)    10 ns            register ring clock, shared by every ring node
=============  ==================  ===============  ==============================================

The two clocks are asynchronous to each other, and the block has no clock
output. ``ring_clk`` may stop while ``core_clk`` runs, when no ring request to
this node is in progress. Frames go on, and register access resumes when it
runs again. The pixel and minutiae streams are timed on ``core_clk`` and the ring
ports on ``ring_clk``, so the chip logic on each side of a port must run on
the same clock as the block. Port budgets count from the mean clock arrival
at the block's port registers.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. Each is asserted
asynchronously and released through a two-stage synchronizer in its own
domain.

- A reset must be held for at least four cycles of its own clock, with that
  clock running, because only the synchronizer's first stage clears
  asynchronously and the logic takes the synchronized reset synchronously.
- Either reset may be asserted alone, and the two may be released in either
  order.
- The core leaves reset on the second ``core_clk`` edge after ``core_rst_n``
  rises. The stream handshakes (``pxa_tready``, ``pxb_tready``,
  ``mn_tvalid``) are low from the first ``core_clk`` edge after
  ``core_rst_n`` falls until then.
- The ring keeps working through a core reset, and sees it through a
  synchronizer whose first stage ``core_rst_n`` clears directly, so the four
  ``core_clk`` cycles above are enough on the ring side as well. Requests to
  this node are answered at once with an error response from the first or
  second ``ring_clk`` edge after ``core_rst_n`` falls until the second
  ``ring_clk`` edge after it rises. A request in progress when the reset comes
  gets an error response, or its normal response if that has already left,
  and is never carried out after the reset.
- The core keeps processing through a ring reset. Flits that reach this node,
  including those for other nodes, are dropped from the first ``ring_clk``
  edge after ``ring_rst_n`` falls until two ring cycles after its release.

The ring master must send its first flit at least four ring cycles after it
releases the ring reset. A request to this node while an earlier one is in
progress gets a busy response and must be sent again.

After a core reset, ENABLE is 0, every register holds its reset value and both
frame sequence numbers start again at 0. The kernel tables survive in their
SRAMs. Registers that differ from their reset values (``FRAME``, ``FREQ_T01``,
``FREQ_T2``, ``BORDER``) must be written again. The sender must then restart
both streams at the same frame, each at a pixel with ``tuser`` set, before
ENABLE is set. The block cannot tell which ``pxb`` frame lost its map in the
reset, so it relies on the sender for this.

Pins
----

Pins sit on the die edge in the order of the LEF. Counts and layers below are
those of the layout on which stepping B was tried (``build/uppingham_r2``).
The layout checks of stepping B keep every pin's shape, edge and order as in
A.

=======  ========  =================================================================  =====
edge     layer     pins                                                               count
=======  ========  =================================================================  =====
west     M4        ``pxa_tdata``, ``pxa_tvalid``, ``pxa_tuser``, ``pxa_tlast``,       24
                   ``pxa_tready`` and the same five of ``pxb``
north    M5        ``ring_in_valid``, ``ring_in_op``, ``ring_in_node``,               104
                   ``ring_in_addr``, ``ring_in_data`` and the same five of
                   ``ring_out``
east     M4        ``mn_tdata``, ``mn_tvalid``, ``mn_tlast``, ``mn_tready``           35
south    M5        ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``,        22
                   ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
=======  ========  =================================================================  =====

``core_clk`` enters at the middle of the free stretch of the south edge, where
its tree starts, at x = 108.2 um on the die of A's closing run (r3), which is
162.432 x 162.540 um. The LEF gives every pin's place.

Power
-----

The block's supply pins are its VDD and VSS straps on M7, which run the full
height of the die. The block uses no wire above M7, so M8 and M9 are free for
the chip grid over the whole block.

We assume that the chip's M8 VDD and VSS straps cross the block horizontally
every 12 um, alternating, with the first VDD strap 6 um above the die's lower
edge (VDD at 6 + 24k um, VSS at 18 + 24k um). Every such strap lands on the M7
straps of its net, and the block's static IR drop is judged with supply
sources only at those crossings (``signoff/uppingham.sources.toml``, written
from A's final database by ``make power-sources``). Stepping B leaves the
outline and every supply wire as in A, so it is judged at the same points. A
chip grid with a coarser M8 pitch will change the block's drop, and the block
must then be checked again.

The static IR limit is 2% of the 0.7 V supply (14 mV) per rail, and all of it
is spent inside the block, from the M7 pins down. The drop in the chip grid
down to the M8 straps is the integrator's and comes on top.

=======================  ========================================  ========================================
figure (release 1.3)     stepping A                                stepping B
=======================  ========================================  ========================================
static IR, worst rail    1.17% (8.2 mV), run r18                   1.17% (8.2 mV), run r18
workload power at TT     56.99 mW (estimate), run r18              56.99 mW (estimate), run r18
of which SRAMs           30.0 mW (estimate, 2.5 mW a macro)        30.0 mW (estimate, 2.5 mW a macro)
=======================  ========================================  ========================================

SRAM figures
------------

The kit's SRAM views are typical-only, and their power groups are
placeholders. Every figure that rests on them is an estimate:

- SRAM power is taken as 2.5 mW for each of the twelve macros. Sign-off reads
  copies of the views with the power groups removed (``make macro-views``) and
  adds exactly that.
- SRAM timing uses the typical arcs at every corner, with a cell derate of 10%
  in place of the 5% on standard cells. Slack on paths to and from the SRAMs,
  and the arcs of the block's own Liberty views that pass through them, are
  therefore estimates.
- The SRAMs' 50 ps hold requirement is taken from the typical view at FF as
  well.

Scan and test
-------------

``scan_en`` and ``test_mode`` must be held at 0 in functional mode. In test,
``test_mode`` = 1 bypasses every reset synchronizer, so the reset pins drive
the logic's reset directly, and ``scan_en`` = 1 shifts the chains and enables
every clock gate.

=======  =============  ===================================
chain    clock          ports
=======  =============  ===================================
0 to 6   ``core_clk``   ``scan_in[6:0]``, ``scan_out[6:0]``
7        ``ring_clk``   ``scan_in[7]``, ``scan_out[7]``
=======  =============  ===================================

Shift and capture run at 10 ns on both clocks. The chains are stitched by
location after placement and, from release 1.1, ordered again by clock leaf in
the clock tree stage. Chains 0 to 6 hold 1,473 or 1,474 flops and chain 7
holds 103. Every flop drives the next from QN, so each stage inverts. Stepping
B uses a spare scan flop that is already on a chain, so within a release the
chains of both steppings have the same flops in the same order. The order of
each release is listed in ``doc/scan_chains/``, and each hand-off carries the
list traced from its own final database (``scan_chains.txt``).

Stepping B
----------

Stepping B has the same ports, pins, clocks, resets, scan chains and register
map as A. It differs in two places.

=================  ===================================================  ============================================
item               stepping A                                           stepping B
=================  ===================================================  ============================================
``STATUS`` bit 8   reads 0                                              FIFO overflow: sticky, set when a minutiae
                                                                        record is dropped on a full FIFO, cleared by
                                                                        a core reset and by a ``STATUS`` read; a set
                                                                        in the cycle of the read wins
kernel choice      orientation bin ``theta >> 4``                       ``((theta + 8) >> 4) mod 16``, so the
                                                                        minutiae of a frame can differ from A's
``ID``             0x55474546                                           0x55474546
=================  ===================================================  ============================================

The reset value of ``STATUS`` is 0 in both. ``ID`` is the same, so software
cannot tell the steppings apart by a register read. The overflow flag is a
``core_clk`` register fed only from the core, so B adds no clock-domain
crossing.

Hand-off views
--------------

The views are produced by make from the routed database of each stepping,
and none of them is kept in the repository. Stepping A's come from
``make handoff`` in ``build/uppingham``, and stepping B's from
``make handoff-b`` in ``build/uppingham_b``, after ``make eco-b`` on A's
final database.

=============  =================================  ======================================================
view           file in ``handoff/``               notes
=============  =================================  ======================================================
GDS            ``uppingham.gds``
LEF            ``uppingham.lef``                  pins, M7 supply pins and obstructions up to M7
Liberty        ``uppingham_SS.lib``,              one per corner, ``func`` mode, written without the
               ``uppingham_TT.lib``,              SDC's driving cell
               ``uppingham_FF.lib``
netlist        ``uppingham.v``                    with scan chains
SPEF           ``uppingham.spef``                 ASAP7 has one set of extraction rules
SDC            ``func.sdc``, ``capture.sdc``,     one per mode
               ``shift.sdc``
scan chains    ``scan_chains.txt``                every chain's ports, length and flops in shift order,
                                                  traced from the stepping's final database
spare map      ``spare_map.csv``,                 stepping B only: every spare group and cell, the
               ``spare_map.png``                  cells that B uses and the change each serves
base layers    ``base_layers.txt``                stepping B only: every layer below M1 flattened and
                                                  compared with A's GDS, which must leave no shape
=============  =================================  ======================================================

=======  ========  ==============================================  ========================================
release  stepping  run that made the views                         state
=======  ========  ==============================================  ========================================
1.3      A         ``make handoff`` on run r18 in                  signed off (SIGNOFF PASS in r18, and ``--release``)
                   ``build/uppingham``
1.3      B         ``make handoff-b`` on run r18 in                signed off (SIGNOFF PASS in r18, and ``--release``)
                   ``build/uppingham_b``
1.3      S         ``make handoff-s`` on run r20 in                signed off (SIGNOFF PASS in r20, and ``--release``)
                   ``build/uppingham_s``
1.1      A         ``make handoff`` on run r8 in                   signed off (SIGNOFF PASS in r8, and ``--release``)
                   ``build/uppingham``
1.1      B         ``make handoff-b`` on run r8 in                 signed off (SIGNOFF PASS in r8, and ``--release``)
                   ``build/uppingham_b``
1.0      A         ``make handoff`` on run r3                      signed off (SIGNOFF PASS)
1.0      B         ``make handoff-b`` on B made from r3            signed off (SIGNOFF PASS)
=======  ========  ==============================================  ========================================

Run r18 built both steppings of 1.3 from an empty build folder, and run r20
speed grade S (the release 1.3 run record). The views of 1.0 are rebuilt from
commit 1776623, those of 1.1 from commit 1b2e970, and those of 1.3 from
commit efcd4ec for A and B and c74e4d7 for S, or a later commit of each
release, each with
``make -j2 signoff THREADS=8`` (and ``make -j3 signoff-s THREADS=8`` for S)
and then ``make handoff`` (``make handoff-s``) from an empty build folder.

Release 1.1 against 1.0
-----------------------

For the chip, 1.1 keeps the footprint, the pins and their order, the supply
straps, the clocks, the register map and the function of both steppings.
What differs is the layout inside the block:

- Every mask of A differs. A 1.1 is a new base-layer revision, so a chip
  that takes A 1.1 takes a full mask set. B 1.1 is metal-only against A 1.1,
  and cannot be built on A 1.0's base layers.
- The scan chains have a new order inside. Ports, lengths, membership, the
  first and last flop of each chain and the polarity at ``scan_out`` are as
  in 1.0, but a test program must be generated from 1.1's own list
  (``doc/scan_chains/release_1.1.txt``, or ``scan_chains.txt`` in the
  hand-off).
- The Liberty views have new arcs and the SPEF is new. The mean clock
  insertion at SS is 307.5 ps against 307.8 ps, and the port registers stay
  within 10.7 ps of it (9.4 ps in 1.0), so the port timing seen by the chip
  moves by a few picoseconds. The chip must still be timed on 1.1's views.
- Power on the workload at TT is 57.26 mW against 57.34 mW, and static IR
  drop stays at 1.17% of the supply, with the same feed points.

Release 1.3 against 1.1 and 1.2
-------------------------------

For the chip, 1.3 keeps the footprint, the pins and their order, the supply
straps, the clocks, the register map and the function of all three parts. What
differs:

- A register write that meets a core reset lands before the reset, which
  clears it, or not at all. In 1.1 and 1.2 a write in progress when a short
  core reset came could be carried out again after it. Software that follows
  the reset sequence above sees no other change.
- Every mask of A and of S differs. A 1.3 is a new base-layer revision, so a
  chip that takes A 1.3 takes a full mask set, and B 1.3 is metal-only against
  A 1.3 alone. S 1.3 is a new layout in the same slot.
- Each part has a new scan chain order, listed in ``doc/scan_chains/``.
- The Liberty views and the SPEF are new, and the chip must be timed on 1.3's
  views.

Speed grade S in A's slot
-------------------------

S has A 1.1's footprint: the same die (162.432 x 162.540 um), every signal
pin with the same shape, layer and place, and the VDD and VSS straps on M7
at A's places. ``make check-slot-s`` compares S's final database with the
list written from A 1.1's (``flow/speed_s/slot_a.txt``) shape for shape. A
chip floorplan, pin assignment and M8 grid made for A take S unchanged. S's
function, register map and ``ID`` are stepping B's, so software sees a B.

=============================  =====================================  =====================================
item                           A 1.3 and B 1.3                        S (release 1.3)
=============================  =====================================  =====================================
``core_clk`` in ``func``       909 ps (1.1 GHz)                       833 ps (1.2 GHz)
``ring_clk``, test modes       4.0 ns; 10 ns                          as A
port budgets                   400, 450 and 1,600 ps                  as A, in absolute time
mean clock insertion at SS     306.0 ps                               288.4 ps
port registers from the mean   10.6 ps at SS                          14.9 ps at SS
workload power at TT           56.99 mW (A), 30.0 mW of it SRAM       62.20 mW, 32.78 mW of it SRAM
static IR, worst rail          1.17%                                  1.28%
SRAM power basis               2.5 mW a macro                         2.73 mW a macro
=============================  =====================================  =====================================

- The chip must drive ``core_clk`` at 833 ps at most for S, and the logic on
  the far side of the pixel and minutiae streams must meet the same port
  budgets as for A, in the same absolute time. The port margins inside S are
  403 ps on the pixel streams and 353 ps on the minutiae stream.
- Static IR is judged at A's feed points (``signoff/uppingham.sources.toml``),
  and ``make sources-s`` requires S's own straps to give exactly those
  points. The SRAMs are taken at 2.73 mW each, A's 2.5 mW scaled by the
  clock.
- S's scan chains have the same ports and eight chains, seven on
  ``core_clk`` and one on ``ring_clk``, but their own flops and order, since
  S is a different netlist. A test program must be generated from S's own
  list, ``scan_chains.txt`` in S's hand-off, kept in the repository as
  ``doc/scan_chains/release_1.3_s.txt`` (1.2's as
  ``doc/scan_chains/release_1.2_s.txt``).
- S's views come from ``make handoff-s`` in ``build/uppingham_s``: GDS, LEF,
  Liberty for SS, TT and FF (one corner a session), netlist, SPEF, the SDC of
  each mode, the scan chain list, the spare map and the layout picture. The
  Liberty views carry S's own arcs, so the chip must be timed on them.
- S has spares of its own (``spare_map.csv``) for a later metal-only
  change. None is used in S.

S 1.3 takes the same slot, since A 1.3's die, core, macros, pins and M7 straps
equal A 1.1's slot list shape for shape.

S's figures above come from sign-off's ``--record`` run and the clock report
on S 1.3's signed-off final database (run r20b in the release 1.3 run
record), A's and B's from run r18, and the hand-off views from
``make handoff-s`` and ``make handoff`` on those databases.
