Scan chains restitched by clock leaf
====================================

The eight scan chains are stitched by location after global placement, before
the clock tree exists. The tree then clusters the flops into leaves without
regard to the chains, so most shift connections (QN to the next flop's SI) run
from one leaf to another. With about 20 ps of skew between leaves, the tree
stage's hold repair pads almost every such connection with an HB4 cell.

We tried restitching the chains inside the tree stage, once the SRAM clock pins
are back on the tree and the cells are legalized, and before timing repair. The
trial is ``scripts/restitch_trial.tcl`` with its ordering in
``scripts/restitch_trial.py``. The Tcl script is the tree stage's own script
with the restitch inserted after its first ``detailed_placement`` and a few
figures printed at the end, and it runs outside the flow. It was run from a
copy of ``3_6_detail.odb`` of the current run (``build/uppingham``) with four
threads::

    cp build/uppingham/3_6_detail.odb build/restitch_trial/
    make -s --eval 'restitch-trial: ; openroad -no_init -exit scripts/restitch_trial.tcl' \
      restitch-trial OUT=build/restitch_trial THREADS=4 RESTITCH=1

``RESTITCH=0`` traces and measures the chains but leaves them as stitched. That
control run (``build/restitch_trial/control``) gave the same 5,909 HB cells and
the same slacks as the flow's own tree stage at eight threads, so the copy of the
stage reproduces it.

Ordering
--------

Each chain is traced from its ``scan_in`` port through buffers to its
``scan_out`` port. Membership, ports, length and the first and last flops are
kept, so the port buffers are untouched. Flops are grouped by the net on their
CLK pin. The groups are visited in nearest-neighbour order from the leaf of the
first flop, improved by 2-opt on the group centroids, with the leaf of the last
flop visited last. Inside a leaf the chain enters at the flop nearest the
previous QN and continues by nearest neighbour. A final 2-opt pass over the
whole chain shortens the wire but never adds a change of leaf. Each SI is then
joined to its new predecessor's QN net directly. One setup-repair buffer that
had driven a single SI was left without a load and was removed.

Every chain is traced again after the restitch and must match the new order.
In this run the core chains hold 1,473 or 1,474 flops and the ``ring_clk`` chain
103. The SI wire below is the Manhattan distance from each QN pin to the next SI
pin, over the 10,409 flop-to-flop shift connections.

Results
-------

Both columns are the tree stage on the placement of ``build/uppingham`` at four
threads, with wires estimated from placement. Hold classes come from
``scripts/hold_cells.py`` on each ``4_1_cts.odb``.

=====================================  ==================  ==================
tree stage                             control             restitched
=====================================  ==================  ==================
shift connections across leaves        7,024               1,556
SI wire (um)                           27,712              19,958
hold endpoints before repair           5,998               2,774
HB cells                               5,909               3,205
HB area (um²)                          603.1               327.1
 of which scan                         4,271               1,122
 of which SRAM input                   1,383               1,780
 of which flop to flop, across leaves  193                 241
 of which input port to flop           62                  62
setup WNS, stage (ps)                  +1.27               +1.58
hold WNS, stage (ps)                   +14.19              +13.95
core_clk setup, slow / fast (ps)       +1.27 / +209.14     +1.58 / +208.92
core_clk hold, slow / fast (ps)        +27.96 / +14.19     +29.17 / +13.95
design area (um²)                      18,435              18,159
scan flush test                        not run             PASS
=====================================  ==================  ==================

The restitched stage prints::

    restitch: all chains, SI wire 27711.7 um to 19958.1 um, across leaves 7024 to 1556
    worst slack max 1.58
    worst slack min 13.95
    restitch: 3205 HB cells

The 1,556 remaining changes of leaf are the least the chains allow, one fewer
than the leaves each chain touches. Hold repair still pads 1,066 scan chains,
919 of them across leaves at a mean skew of 21.9 ps. The SRAM and flop-to-flop
rows grow by 445 cells together. A hold chain that feeds more than one class is
counted under its tightest endpoint (599 such chains in the control, 147 after
the restitch), so part of that growth can be cells that were counted as scan
before.

``tests/scan_shift/run.sh build/restitch_trial/4_1_cts.odb`` passes. Every chain
has its expected length, and the polarity follows the length, since SDFHx1 has
only QN and the chains hold no inverter::

    chain  length  latency  polarity  expected  result
        0    1473     1473         1         1  PASS
        2    1474     1474         0         0  PASS
        7     103      103         1         1  PASS

Not checked
-----------

- Only the tree stage was run. Test-mode hold repair, routing and the timing
  ECO were not run on the restitched database, nor were the capture and shift
  modes timed.
- Leaves were not ordered by their clock arrival. Visiting each next leaf from
  one that is clocked no earlier would suit hold but would cost wire, and was
  not tried.
- The growth of the SRAM and flop-to-flop rows was not traced path by path.
- The ordering script was seen to fail on a malformed flop table. The trace
  check after the restitch was not seen to fail on a bad order. The scan flush
  test is the independent check, with its own broken-chain case.
- Read back into a fresh session, the ``4_1_cts.odb`` databases of the flow
  and of the trial both report about -11.6 ps of setup, against the +1.27 and
  +1.58 ps that the stage prints. The cause was not looked into.
- The trial copies the tree stage's script and must be refreshed if that
  script changes. Adopting the restitch means moving it into the stage, which
  reruns the flow from the clock tree on.
