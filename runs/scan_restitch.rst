Scan chains restitched by clock leaf
====================================

The eight scan chains are stitched by location after global placement, before
the clock tree exists. The tree then clusters the flops into leaves without
regard to the chains, so most shift connections (QN to the next flop's SI) ran
from one leaf to another. With about 20 ps of skew between leaves, the tree
stage's hold repair padded almost every such connection with an HB4 cell: in
release 1.0 (run r3), 4,369 of the 5,930 HB cells sat on scan connections.

The tree stage now restitches the chains itself (``flow/cts.tcl``, section
SCAN CHAINS BY LEAF), after the SRAM clock pins are back on the tree and the
cells are legalized, and before timing repair, which runs in a session of its
own. Each chain is traced from its ``scan_in`` port through buffers to its
``scan_out`` port, and ``flow/restitch.py`` orders it again from a table of
every flop's leaf net, pin positions and clock arrival at SS. Ports,
membership, length and the first and last flops are kept, so the port buffers
are untouched and every spare flop stays on its chain (B's flag flop among
them). Inside a leaf the chain enters at the flop nearest the previous QN and
continues by nearest neighbour. Each SI is then joined to its new
predecessor's QN net directly, and a setup buffer left without a load is
removed.

Every chain is traced again in the session and must match the new order. The
make rule then runs ``flow/check_restitch.py`` on the stage's database, which
traces every chain from its ports and compares it with the order table. With
two neighbouring flops of chain 0 swapped in the table (``make
check-restitch-bad``), it fails as it should::

    chain 0: 1473 flops in the table, 1473 traced, FAIL (differs from the order table at position 10)
    check_restitch: 1 chains fail

Order of the leaves
-------------------

A shift connection gains hold slack when the launching leaf is clocked no
earlier than the capturing one. ``restitch.py`` has three orders of the leaves
between the first flop's leaf and the last flop's leaf:

- ``distance``: nearest neighbour on the leaf centroids, improved by 2-opt,
  then a 2-opt pass over the whole chain that never adds a change of leaf.
- ``arrival``: from the latest mean arrival to the earliest, with the 2-opt
  pass kept inside each leaf so that the order of the leaves stays.
- ``weighted``: nearest neighbour where a step to a later leaf costs 2 um of
  wire for each ps that it climbs, with the 2-opt pass inside each leaf.

"Uphill" below sums the arrival that each change of leaf climbs, over every
chain. The three runs are the tree stage of commit 6e717bf, with
``RESTITCH_ORDER`` set, on the placement of that commit, at four threads
(trial folders ``t1`` to ``t3``). The tree and the SRAM hookup are identical
in all three. HB cells and their classes come from ``scripts/hold_cells.py``
on each ``4_1_cts.odb``, with wires estimated from placement.

=====================================  ==========  ==========  ==========  ==========
tree stage                             r3 (1.0)    distance    arrival     weighted
=====================================  ==========  ==========  ==========  ==========
SI wire (um)                           27,712      19,958      57,473      24,443
shift connections across leaves        7,024       1,556       1,556       1,556
uphill (ps)                            12,637      3,079       391         898
HB cells                               5,909       2,671       2,104       2,466
 of which scan                         4,271       1,062       464         814
 of which SRAM input                   1,383       1,297       1,329       1,336
 of which flop to flop, across leaves  193         250         249         254
 of which input port to flop           62          62          62          62
func setup at SS after repair (ps)     +1.27       -2.93       -0.35       -2.72
func hold after repair (ps)            +14.19      +13.62      +13.12      +13.33
=====================================  ==========  ==========  ==========  ==========

The r3 column is the control run of the earlier trial on r3's placement
(5,909 HB cells, the same as r3's own tree stage). It read its slack in the
old session order, which the timing-view record explains.

We keep the ``distance`` order. Visiting the leaves by arrival saves another
567 HB cells (58 um²) but nearly triples the SI wire, by 37.5 mm. Every QN
also drives functional logic, so that wire switches with the data in func
mode and costs more power than the delay cells it saves, and it adds long M2
and M3 runs across the core for the router. The weighted order saves 205
cells for 4.5 mm of wire, which is no better a trade. The 1,556 changes of
leaf left are the least the chains allow, one fewer than the leaves that each
chain touches.

Not checked
-----------

- The arrival and weighted orders were run through the tree stage only. They
  were neither routed nor timed in the test modes.
- Power was not measured for either of them. The judgement above rests on the
  wire length and the fact that every QN feeds functional logic.
- The scan flush test on the final databases of both steppings is the
  independent check of the chains (``make test-scan``, ``make scan-shift-b``).
