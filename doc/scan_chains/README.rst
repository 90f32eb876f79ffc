Scan chain orders
=================

Each file lists the eight chains of one release in shift order, with each
chain's ports, length and the polarity at ``scan_out``, one flop a line from
``scan_in`` on. Instance names are spelled as in the DEF. Every file is
written by ``scripts/scan_chain_list.py``, the script that ``make handoff``
and ``make handoff-s`` run on each final database.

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
- ``release_1.2_s.txt`` is speed grade S's own order (eight chains, 10,435
  flops), written by ``make handoff-s`` from the signed-off final database of
  runs r13 to r14c. S is a netlist of its own, so its order differs from A's
  and B's.
- ``release_1.3.txt`` was written by ``make handoff`` from stepping A's final
  database of the release run r18 (eight chains, 10,421 flops). The list
  that ``make handoff-b`` wrote from B's final database of the same run
  equals it line for line below the first line.
- ``release_1.3_s.txt`` is speed grade S's order in release 1.3 (eight
  chains, 10,439 flops), written by ``make handoff-s`` from S's signed-off
  final database of run r20b.
