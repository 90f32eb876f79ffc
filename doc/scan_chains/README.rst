Scan chain orders
=================

Each file lists the eight chains of one release in shift order, with each
chain's ports, length and the polarity at ``scan_out``, one flop a line from
``scan_in`` on. Instance names are spelled as in the DEF. Both files are
written by ``scripts/scan_chain_list.py``, the script that ``make handoff``
runs on each stepping's final database.

- ``release_1.0.txt`` was traced from the detailed placement
  (``3_6_detail.odb``) of run r4. Every stage up to that point has the same
  inputs in release 1.0 and in 1.1, and release 1.0's later stages change no
  chain connection: hold cells go in series with a shift connection and keep
  the order.
- ``release_1.1.txt`` was traced from stepping A's final database of run r4.
  The lists that ``make handoff`` and ``make handoff-b`` wrote from the final
  databases of the release run r8 equal it line for line below the first
  line, which names the database.
  Stepping B of each release has the same order as its A, since B rewires no
  chain.
