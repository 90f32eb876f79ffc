One timing view for repair
==========================

In release 1.0 the tree stage's own session read +1.3 ps of func setup at SS
after its repair, while a fresh session on the same ``4_1_cts.odb`` read
-11.6 ps (``closure.rst``, run r3). The repair had therefore worked against
another view than sign-off's.

Cause
-----

The port budgets count from the mean clock arrival (``at_mean_arrival`` in
the SDC), which names the register nearest the mean as the reference pin of
every input and output delay. Sign-off reads the parasitics first and the SDC
after them, with clocks propagated, one mode and corner a session. The repair
stages read the SDC first. In the tree stage the SDC was read again after the
tree but before ``estimate_parasitics``, so the reference register was chosen
from clock arrivals without wires, and the port paths of ``pxb_tvalid`` were
timed against a register far from the mean once the wires were in.

Fix
---

Every repair stage now reads its parasitics before its constraints, with
clocks propagated:

- tree (``flow/cts.tcl``): the tree is built in one session and written as
  ``4_1_tree.odb``. Repair runs in a new session, which estimates the
  parasitics and only then reads ``func.sdc`` and ``func_scan.sdc``.
- test-mode hold (``flow/test_hold.tcl``): each of its three sessions
  estimates the parasitics before it reads the capture or func constraints.
- global route (``flow/route.tcl``): the constraints are read after the first
  ``estimate_parasitics -global_routing``, and so is the check ahead of
  detailed routing.
- timing ECO (``flow/eco_timing.tcl``): the SPEF of both corners is read
  before the constraints in the find and repair sessions.
- the final report and the clock report already read or now read in the same
  order.

``make check-view-tree`` and ``make check-view-final`` then read the func
setup and hold of the stage's database in a fresh session of each corner
alone (``flow/timing_view.tcl``, slow libraries for ``slow`` and fast ones for
``fast``) and compare them with the figures that the stage's own session
wrote (``flow/compare_views.py``). Each figure must agree within 1 ps. With
the fresh slow setup moved by 2 ps (``make check-view-bad``) the comparison
fails::

    slow setup: stage -2.93 ps, fresh -0.27 ps, difference +2.66 ps FAIL
    compare_views: 1 figures differ by more than 1.0 ps

Results
-------

Tree database (``4_1_cts.odb``, wires estimated from placement), func mode.
Before is run r3 with the old session order, after is run r4 at commit
6e717bf::

    slow setup: stage -2.93 ps, fresh -2.27 ps, difference +0.66 ps PASS
    slow hold: stage +34.94 ps, fresh +34.94 ps, difference +0.00 ps PASS
    fast setup: stage +202.79 ps, fresh +202.23 ps, difference -0.56 ps PASS
    fast hold: stage +13.62 ps, fresh +13.62 ps, difference +0.00 ps PASS

==================  ==================  ==================
slow setup (ps)     stage session       fresh session
==================  ==================  ==================
r3 (before)         +1.3                -11.6
r4 (after)          -2.93               -2.27
==================  ==================  ==================

Final database (``6_final.odb`` with its SPEF), func mode, after. The final
report's session, which loads both corners, against the fresh sessions::

    slow setup: stage +10.24 ps, fresh +10.24 ps, difference +0.00 ps PASS
    slow hold: stage +29.75 ps, fresh +29.75 ps, difference +0.00 ps PASS
    fast setup: stage +202.19 ps, fresh +201.94 ps, difference -0.25 ps PASS
    fast hold: stage +7.08 ps, fresh +6.68 ps, difference -0.40 ps PASS

The final report read the SPEF before the SDC in release 1.0 as well, but
r3's final report was not compared with a fresh session, and r3's database
was not rebuilt, so there is no before figure on the final database. Sign-off
on the final database of run r6 (the same after the timing ECO's fixes)
reads +10.2 ps of func setup at SS and +6.7 ps of hold at FF, the fresh
sessions' figures.

Known differences from sign-off
-------------------------------

- Each repair session loads the slow and the fast corner together, since
  ``repair_timing`` must see both to repair hold without breaking setup.
  ``at_mean_arrival`` then picks the register nearest the mean at both corners
  at once, where sign-off picks it at one corner. The reference register can
  therefore differ, which accounts for the 0.66 ps of setup left on the tree.
- The test-mode hold stage repairs only the scan inputs and the asynchronous
  pins, with every other data pin false for hold in capture and shift. Func
  has already repaired those paths to 15 ps, and padding them again in the
  test modes cost func setup (run a3, ``closure.rst``). Sign-off times every
  pin in every mode.
- Before extraction the clock wires are estimated on M5 and the signal wires
  from placement or the global route. Sign-off reads the extracted SPEF.

Release 1.3: the tree stage on A
--------------------------------

On A 1.3 the tree stage's check misses its bound in three of four figures.
Run r22 (``make -j2 -k signoff THREADS=8`` from an empty build folder in a
clean clone at 72db93e) gave the same figures as r18::

    slow setup: stage +0.35 ps, fresh +0.35 ps, difference +0.00 ps PASS
    slow hold: stage +34.70 ps, fresh +36.40 ps, difference +1.70 ps FAIL
    fast setup: stage +203.91 ps, fresh +200.89 ps, difference -3.02 ps FAIL
    fast hold: stage +12.61 ps, fresh +13.96 ps, difference +1.35 ps FAIL

The worst paths behind the three that differ start or end at a port. In the
repair session the worst slow and fast hold paths run from ``mn_tready`` to
``u_minutiae_fifo.occupancy[0]_reg`` and the worst fast setup path from
``pxb_tuser`` to ``u_filter_pass.position_row[6]_reg``; the worst slow setup
path runs between two registers and agrees exactly.

The cause is the first known difference above, in a larger form.
``at_mean_arrival`` chooses the reference register when the constraints are
read, and the choice stays for the rest of the session. These are the
sessions of the same design, each with the constraints read after
``estimate_parasitics -placement``:

========================================  ===========================================================================  =====================================
session                                    ``core_clk`` reference register                                              ``ring_clk`` reference register
========================================  ===========================================================================  =====================================
both corners, tree's database (repair)     ``u_field_pass.u_orient_smooth.theta_bank1[213]_reg``                        ``u_ring_node.ring_out_op[2]_reg``
both corners, saved database               ``u_filter_pass.u_kernel_select.next_coefficients[269]_reg``                 ``u_ring_cdc.hold_wdata[21]_reg``
slow only, saved database (check)          ``u_field_pass.width_last[2]_reg``                                           ``u_ring_cdc.u_sync_ack.sync_out_reg``
fast only, saved database (check)          ``u_minutiae_fifo.slot_data[2][19]_reg``                                     ``u_ring_node.ring_out_data[15]_reg``
========================================  ===========================================================================  =====================================

The repair session reads the constraints on ``4_1_tree.odb``, before hold
repair and legalization move the clock arrivals, and keeps that session's
registers. With ``func.sdc``'s two ``at_mean_arrival`` calls replaced by
those two registers, fresh sessions on the saved ``4_1_cts.odb`` read
exactly the stage's figures, with one corner or with two::

    slow: setup +0.35 hold +34.70
    fast: setup +203.91 hold +12.61

A second full timing update in the repair session (``sta::delays_invalid``,
and again after a new ``estimate_parasitics -placement``) left its figures
unchanged, so no stale timing is involved. These probes were run on scratch
copies of the stage's databases, outside the flow; the repair session rerun
in the probe wrote a ``4_1_cts.odb`` equal byte for byte to the flow's.

Meeting the bound needs the tree stage to read its constraints again after
legalization, which changes A 1.3's tree stage, so it is not done in this
release. The miss is listed with its figures in ``signoff/pending`` (row
``uppingham/check_view_tree``). ``flow/compare_views.py --listed`` prints a
listed miss as a failure and lets the make go on; any other failure, a row
figure that this run did not give, and a listed figure that passes each fail
the check (``make check-view-listed-bad``). Sign-off chooses its own reference
registers on the final database, and the final database's check passes
within 0.52 ps.
