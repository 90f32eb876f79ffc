Hold cells by endpoint class
============================

Hold repair in the tree and global-route stages pads short paths with HB delay
cells, which the platform otherwise bars. In the run in ``build/uppingham_r2``
every one of them is an HB4xp67. There are 5,920 after the clock tree and 5,926
in the final database, 604.8 um² or about 6% of the standard-cell area.
No buffer named ``hold*`` was found in either database.

``scripts/hold_cells.py`` groups the cells into chains (hold cells joined
through buffers and inverters), follows each chain forward to its loads, and
classes it by the endpoint it feeds. A data pin is classed by the launch of its
worst hold path, where a launch and a capture on the same clock net count as
one leaf. Timing is the func mode at SS and FF in one session, as in the tree
stage. A chain that feeds more than one class is counted under its tightest
endpoint. The script fails on a missing database and on any chain that it
cannot class::

    openroad -no_init -exit -python scripts/hold_cells.py build/uppingham_r2/6_final.odb hold_cells.txt

Results
-------

Final database (``6_final.odb`` with its SPEF):

===========================  ======  =====  ========  ======  =======  ========
class                        chains  cells  area um²  across  skew ps  slack ps
===========================  ======  =====  ========  ======  =======  ========
SRAM input                   744     1,153  117.7     744     36.6     35.8
flop to flop, same leaf      4       4      0.4       0       7.9      69.9
flop to flop, across leaves  190     191    19.5      190     34.3     37.2
scan                         4,213   4,515  460.8     4,173   20.7     42.5
reset                        0       0      0         0       n/a      n/a
input port to flop           63      63     6.4       0       n/a      36.9
total                        5,214   5,926  604.8
===========================  ======  =====  ========  ======  =======  ========

After the clock tree (``4_1_cts.odb``, wires estimated from placement):

===========================  ======  =====  ========  ======  =======  ========
class                        chains  cells  area um²  across  skew ps  slack ps
===========================  ======  =====  ========  ======  =======  ========
SRAM input                   790     1,286  131.3     790     45.6     29.5
flop to flop, same leaf      3       3      0.3       0       8.0      73.3
flop to flop, across leaves  206     207    21.1      206     41.2     32.1
scan                         4,151   4,361  445.1     4,111   23.6     39.4
reset                        0       0      0         0       n/a      n/a
input port to flop           63      63     6.4       0       n/a      30.5
total                        5,213   5,920  604.2
===========================  ======  =====  ========  ======  =======  ========

Across counts the chains whose launch and capture clock pins are on different
nets. Skew is the capture clock as the hold check takes it (late, less CRPR,
with the 8 ps hold uncertainty) minus the early launch clock, as a mean over the
class. Slack is the mean hold slack of the tightest endpoint with the cells in
place.

Routing added six cells. The moves between the SRAM and scan rows come from
the 674 chains that feed both an SRAM input and a scan input. Their tightest
endpoint changes with the parasitics.

Causes
------

Scan inputs take three quarters of the cells. The chains are stitched by
placement before the clock tree is built, so 4,173 of the 4,213 scan chains
run from one leaf to another. A sampled connection after the tree (placement
wires, FF) shows the pattern::

   202.70  202.70   clock network delay (propagated)
    31.84  234.53 v u_minutiae_fifo.slot_data[1][0]_reg/QN (SDFHx1_ASAP7_75t_L)
    37.48  272.11 v hold9999/Y (HB4xp67_ASAP7_75t_L)
   241.08  241.08   clock network delay (propagated)
     8.00  249.08   clock uncertainty
   -18.37  230.72   clock reconvergence pessimism
     4.68  235.40   library hold time
            36.76   slack (MET)

Without its cell the connection would miss by about 0.7 ps, and by 15.7 ps
against the tree stage's hold margin. The 20 ps of skew is the whole cause,
since a QN-to-SI connection within one leaf clears the uncertainty, the
library hold and the margin on clock-to-output delay alone.

SRAM inputs need 50 ps of hold at every corner, since the macros have one
typical view. On top of that their clocks arrive late. Each SRAM clock pin hangs
on its own copy of the nearest leaf buffer, and the flops that drive it sit on
other leaves, so every SRAM chain crosses leaves with a mean skew of about
29 ps beyond the uncertainty. A sampled write-data path needs two cells (72 ps
at FF) against a 52 ps clock offset and the 50 ps library hold.

Flop-to-flop chains are almost all across leaves, at a mean of 26 ps beyond
the uncertainty. Only four chains serve a launch and capture on one leaf. Of the
input-port chains, 52 feed the ring flops from ``ring_in_*``, 8 the pixel
sample from ``pxa_tdata`` and 3 the minutiae FIFO from ``mn_tready``. Each of
these ports has a minimum input delay of 0 ps at the mean clock arrival. Reset pins need no cells in func
mode.

Removal at the cause
--------------------

We would remove the cells in this order, skew first:

- Restitch the scan chains after the clock tree so that each shift connection
  stays within a leaf where it can. This removes most of the 4,515 scan cells.
- Take each SRAM clock from the leaf of the flops that drive its inputs, or
  balance its leaf buffer against them. The 50 ps library hold remains, so
  about one cell for each SRAM input is expected to stay.
- Tighten the skew between leaves for the 191 flop-to-flop cells.
- Give the stream and ring inputs a minimum input delay from their senders'
  own timing rather than 0 ps. This is a budget change and must be agreed at
  chip level.

Release 1.1 (run r4)
--------------------

The first two removals went into the tree stage: the chains are restitched by
clock leaf (``scan_restitch.rst``), and each SRAM clock buffer is hung where
its pin arrives nearest the registers' mean (``clock_aims.rst``). Final
databases of release 1.0 (run r3, from the closure record) and release 1.1
(run r4, ``make report-hold-cells``)::

    hold cells: 2687 (2687 HB4xp67_ASAP7_75t_L)
    chains: 2311, 768 reaching logic, 158 feeding more than one class

===========================  ===========  ===========  =============  =======================================
class                        1.0 cells    1.1 cells    1.1 area um²   cause of the change
===========================  ===========  ===========  =============  =======================================
SRAM input                   1,313        1,275        130.1          SRAM clocks no longer late; the 50 ps
                                                                      library hold keeps about one a pin
flop to flop, across leaves  178          259          26.4           same tree; chains that fed both an SRAM
                                                                      and a scan input are classed anew
scan                         4,369        1,084        110.6          chains restitched by leaf
reset                        4            3            0.3            removal padding from the timing ECO
input port to flop           66           66           6.7            ports keep a 0 ps minimum input delay
total                        5,930        2,687        274.2
===========================  ===========  ===========  =============  =======================================

The scan row keeps 1,084 cells. The 1,556 changes of leaf that the chains
still need cross at a mean skew of 19.5 ps, and 898 of the 1,051 scan chains
are across leaves. The SRAM row is close to its floor: 1,252 SRAM inputs are
driven, and the 50 ps library hold alone needs about one HB4 for each at FF.
The flop-to-flop row grew by 81 cells. The tree is built by the same builder
on the same placement as in 1.0, and the row's mean skew (33.0 ps) is below
the 34.3 ps of the r2 table above. In r2, 674 chains fed both an SRAM input
and a scan input and were classed by their tightest endpoint, so part of the
growth is likely cells that the scan row used to count. The path-by-path
trace of that growth was not made.

Not checked
-----------

The 1.0 figures have not been repeated after the third and fourth changes. The classes come
from func mode only, so cells that a test-mode repair adds are classed by pin,
and a data pin by the first driver ahead of the chain. The SRAM timing rests
on the typical-only macro views. The split between the SRAM and scan rows
depends on the parasitics, as noted above.
