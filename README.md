# Uppingham-GEF

Uppingham-GEF is the Gabor enhancement and minutiae extraction front end of a
match-on-chip fingerprint controller. Each frame arrives twice on two AXI4-Stream
inputs. The field pass measures orientation, ridge frequency, mean and gain for
every 16x16 block, and the filter pass normalizes each pixel, filters it with a
7x7 Gabor kernel chosen from 16 orientations by 4 frequencies, binarizes, thins
and emits ending and bifurcation records on a 32-bit AXI4-Stream. Registers and
kernel tables are reached over a 250 MHz register ring. The block is one flat
level in ASAP7 with a 1.1 GHz core clock and twelve SRAM macros. Stepping B is a
metal-only respin with two approved changes (kernel choice rounded to the
nearest orientation bin, sticky minutiae-FIFO overflow flag in STATUS bit 8).

![final routed layout of stepping A, M2 to M7](runs/uppingham_layout.png)

**Release 1.2.** Speed grade S (`uppingham_s`) is stepping B's function at
1.2 GHz (`core_clk` 833 ps at SS) in a base layer of its own on stepping A's
outline, pins and M7 straps, so that a chip can take either part in the
same slot. Steppings A and B stay at release 1.1, and their stage signatures
equal run r8's (`make check-signatures`). S is signed off: SIGNOFF PASS
for `uppingham_s` with `--record` and then with `--release` on the same
database, built by run r13 from an empty build folder and carried on in the
same folder from the timing ECO at commits ce678c4, b51303a and 8249e74
(runs r14 to r14c, `runs/speed_s.rst`). The one clean run that review case
W4 asks for is open: run r15, from an empty build folder at the release
commit, failed sign-off's slack item by 2.5 ps of func setup at SS on 11
endpoints, so S as committed does not rebuild to a signed-off database
every time (see "Speed grade S" under Status).

![final routed layout of speed grade S, M2 to M7](runs/uppingham_s_layout.png)

**Release 1.1.** Stepping A is a new base-layer revision with the scan chains
restitched by clock leaf, its SRAM clocks balanced and 2,687 hold cells in
place of 5,930. Stepping B is its metal-only respin. Run r8, `make -j2
signoff THREADS=8` from an empty build folder in a clean clone at commit
905694a (whose design and flow are those of 1b2e970), signed off both
steppings in the one run: SIGNOFF PASS for A (27 checks) and for B (29
checks), every check of the project's own passing, and `runs/signoff.csv`
renewed with the same figures. `signoff run --release` then passed on both
databases of r8: A with 29 checks and B with 30 (the record among them). A's final
database of r8 is identical, byte for byte, to that of runs r6 and r7, and
B's to that of r7 (`runs/release_1_1.rst`).

## Releases

| release | design and flow | run | what changed | figures that moved (stepping A) | how to rebuild |
|---|---|---|---|---|---|
| 1.0 | commit 1776623 | r3, `make -j2 signoff THREADS=8` at commit 90f451d, whose stages are those of 1776623 | first release of both steppings | HB cells 5,930; cell area 9,648.3 um²; power 57.34 mW; skew 57.6 ps and insertion 307.8 ps at SS; func setup at SS +7.5 ps, hold at FF +8.3 ps | `git checkout 1776623`, empty `build/`, `make -j2 signoff THREADS=8` |
| 1.1 | commit 1b2e970 | r8: `make -j2 signoff THREADS=8` from an empty build folder in a clean clone at 905694a, then `signoff run --release` on both databases (runs r4 to r7 before it found and fixed the ECO's misses) | scan chains restitched by clock leaf in the tree stage; SRAM clock buffers hung where each pin arrives nearest the registers' mean; every repair stage reads its parasitics before its constraints; the timing ECO repairs slew on the extracted wires and checks corner spacing around the nets it routes | HB cells 5,930 to 2,687; cell area 9,648.3 to 9,317.8 um²; power 57.34 to 57.26 mW; `core_clk` skew at SS 57.6 to 45.6 ps, insertion 307.8 to 307.5 ps; func setup at SS +7.5 to +10.2 ps, hold at FF +8.3 to +6.7 ps | `git checkout 1b2e970` (or a later commit of this release), empty `build/`, `make -j2 signoff THREADS=8` |
| 1.2 | S: commit 8249e74 (A and B as 1.1) | r9: `make signoff-s THREADS=8` from an empty build folder in a clean clone at aa22117, stopped at the timing ECO's held-net route; r10: `make -j3 signoff-s THREADS=8` at c1e2d37 in r9's folder from the timing ECO on; r11: `make -j3 signoff-s THREADS=8` from an empty build folder in a clean clone at 25c532f, stopped in the ECO's route; r12: the same at aca7d3e, lost in detailed route with its machine; r13: the same at f3b7abd, stopped in the ECO's route on DRT-1231; r14, r14b, r14c: r13's folder from the timing ECO at ce678c4, b51303a and 8249e74, SIGNOFF PASS with `--record`, then `signoff run --release` on the same database (29 passed); r15: `make -j3 signoff-s THREADS=8` from an empty build folder in a clean clone at 8249e74, every stage and check passed, sign-off failed slack (func setup at SS -2.5 ps, 11 endpoints) | speed grade S added: B's function at 833 ps on A's outline, pins and straps, with S's own patch (`block_finish` multiplicand registered a phase ahead), S's own constraints, floorplan, pins, global placement, clock balancing after A's tree, timing ECO and route of the ECO's nets with retries on pins without access points | S: func setup at SS +2.97 ps, hold at FF +6.5 ps; `core_clk` skew at SS 38.7 ps, insertion 310.2 ps; HB cells 3,010; cell area 9,544.9 um²; power 62.12 mW; SLVT 2.38% | `git checkout` the release commit, empty `build/`, `make signoff-s THREADS=8` |

A 1.1 is a new base-layer revision of A: the restitched chains and the
removed hold cells move cells on every layer, so A 1.1 and A 1.0 share no
mask. B 1.1 is the metal-only respin of A 1.1 and is metal-only against A 1.1
alone, as B 1.0 is against A 1.0. The scan chains of the two releases have
the same ports, flops, lengths and end flops, but a different order inside,
so a test program written for 1.0's chains does not fit 1.1. Both orders are
listed flop by flop in `doc/scan_chains/`. Commits after 1b2e970 in release
1.1 change documents and records only. Rebuilding 1.0 at its commit judges
it against the specification's limits of its time: today's limits add the
cell-area goal, which 1.0 misses (9,648.3 against 9,500 um²).

The RTL of stepping A is frozen at commit dd2cfe3. Stepping B is A's RTL with
`eco/stepping_b.patch`, made by a metal-only ECO on A's routed database.
Speed grade S is A's RTL with B's patch and then `eco/speed_s.patch`, built
in a layout of its own by `make signoff-s`.

## Status

Closed at this commit, in run r8 unless named (its figures equal those of
r6 and r7, whose records are cited below):

- Hold cells: 2,687 HB4 cells (274 um²) against the plan's 1,250 to 5,000 and
  the release target of 3,500, from 5,930 in 1.0. By class: 1,084 on scan
  connections (4,369 in 1.0), 1,275 on SRAM inputs (1,313), 259 flop to flop
  across leaves (178), 66 from input ports and 3 on the reset synchronizer
  (`runs/hold_cells.rst`).
- Cell area 9,317.8 um² against the goal of 9,500 (9,648.3 in 1.0), and power
  on the workload at TT 57.26 mW against 1.0's 57.34 mW
  (`runs/release_1_1.rst` splits the change).
- One timing view: every repair stage reads its parasitics before its
  constraints, and its func slack agrees with fresh single-corner sessions
  within 0.66 ps on the tree and 0.40 ps on the final database
  (`runs/timing_view.rst`).
- Scan chains restitched by clock leaf inside the tree stage, with the same
  ports, flops, lengths and end flops; `make test-scan` passes through all
  eight chains on the final database (`runs/scan_restitch.rst`).
- SRAM clock pins within -18.1 to +20.0 ps of the registers' mean arrival
  at SS, where they were 8 to 37 ps late in 1.0 (`runs/clock_aims.rst`).
- Every 1.0 figure is still met: func, capture and shift setup, hold and
  removal at SS, TT and FF; clock slew at TT; the outline and utilization;
  spares; SLVT; IR; DRC, LVS and routing (table below).
- One clean run: r8 built both steppings from an empty build folder and
  signed both off in the same run, `signoff run --release` passed on both of
  its databases, and `make handoff` and `make handoff-b` wrote the hand-off
  views of 1.1 from them (`runs/release_1_1.rst`). A's `--record` run in r8
  judged the lock not applicable, because the locked files were not beside
  the clone when it started; B's runs and both `--release` runs compared it
  and passed.

Open:

- Aims missed, with their best figures: `core_clk` skew 45.6 ps at SS
  against 40 (57.6 in 1.0) and insertion 307.5 ps against 300 (307.8). The
  registers alone spread over 41.8 ps, and three attempts on the tree (SLVT
  buffers, wires estimated on M4, larger buffers) each raised the skew
  (`runs/clock_aims.rst`).
- Mutants 11 and 22 survive. Each changes behaviour only in a condition that
  monitors bound into the RTL (`make test-probes`) never see in the twelve
  bench runs on either stepping.
- 64,007 placed cells (67,809 with taps) against the plan's 50,000.

### Speed grade S

Done at this commit for S (`runs/speed_s.rst`):

- Signed off at 833 ps: SIGNOFF PASS, 28 items with `--record` and 29 with
  `--release` (record 18 of 18), on the database of r13 to r14c. Func setup
  at SS +2.97 ps, at TT +78.9 ps, at FF +118.4 ps; hold at SS +21.0 ps, at
  FF +6.5 ps.
- A and B held at release 1.1: S's period, outline, Vt and SRAM power live
  in files that only S's stages read, in S's own run folder, and `make
  check-signatures` shows A's and B's stage signatures equal to run r8's
  (in CI, and at the start of r9 to r15). `make check-signatures-bad` fails
  as it must on one changed byte of `flow/repair.tcl`.
- A's slot: S's die, core, macros, pins and M7 straps are taken from A 1.1's
  final database and compared shape for shape with A's by `make
  check-slot-s` on S's final database, as are the IR feed points by `make
  sources-s`; each has a failing case that fails.
- Three trials through the global route with their twenty worst paths by
  kind against A's ten worst. The multiplier path of `block_finish` (-15.3
  ps on the tree with 23 of 24 cells SLVT) was taken off by S's own patch,
  and the global route went from -34.1 to -12.8 ps (-11.5 ps with the
  clock balancing, r12 and r13). The timing ECO took SS setup from -4.4 to
  +4.0 ps and FF hold from -1.1 to +6.7 ps in its own view (r13).
- Cells at global placement 8,462 um² (55.37%) against the budget of 8,635;
  final cell area 9,544.9 um², spares 2.08% of it with 146 of 209 groups
  over the array; SLVT 2.38% of cells; 3,010 HB cells (target 3,500).
- Clock balancing after A's tree (`S_BALANCE=1`, on by default): `core_clk`
  skew at SS 38.7 ps and insertion 310.2 ps on the final database (A 1.1:
  45.6 / 307.5), sign-off's own skew figure 34.2 ps; at TT 29.7 / 231.5 ps,
  clock slew at TT 25.9 ps, port registers within 15.1 ps of the mean.
- Power on the workload at TT 62.12 mW (target 64): clock tree 12.0 mW,
  hold cells 0.05 mW, SLVT leakage 0.02 mW, the twelve SRAMs 32.76 mW, the
  rest 17.3 mW. Static IR 1.28% on the worst rail.
- The route of the timing ECO's nets keeps every other net ordinary and
  retries, with the named pin's net routed afresh, when the router stops on
  a pin without an access point in its worker (DRT-1231, which ended r11
  and r13; three attempts in r14b).
- `make handoff-s` on the signed-off database, S's layout picture, spare
  map (`runs/uppingham_s_spares.png`) and scan chain list
  (`doc/scan_chains/release_1.2_s.txt`).

Open for S:

- The clean run (W4): no single `make signoff-s` from an empty build folder
  has passed sign-off at one commit. r9 and r11 stopped in the ECO's
  route, r12 was lost with its machine, and r13 stopped in the ECO's route
  before its fix and was carried on in its folder. Run r15, from an empty
  build folder at 8249e74, ran through every stage and check and failed
  sign-off's slack item: func setup at SS -2.5 ps on 11 endpoints, from
  `u_core_regs.cfg_width_blocks[0]_reg` into `u_orient_smooth`'s `map_wdata`
  (r14c passed on the same path family at +2.97 ps). The timing ECO had
  read +2.5 ps in its own view; S's setup margin at SS is inside the
  run-to-run spread of about 5 ps. Next levers, not tried: a setup margin in
  the ECO's target, or a scripted repair of these endpoints on the routed
  database.
- S's tree stage does not repeat byte for byte between runs with the same
  inputs and thread count (116 bytes differ between r9 and r11), so the
  detailed route's markers and the ECO route's failing pins differ from run
  to run; a likely cause is the removal of unloaded buffers in the order of
  their object handles in `flow/cts.tcl`, reasoned and not shown.
- The ECO route's retry names one pin per attempt and allows four; a run
  that meets more such pins stops.
- Mutants 11 and 22 survive on S's RTL as on A and B.

## Targets and results

Release 1.1's figures come from run r8 (`make -j2 signoff THREADS=8` from an
empty build folder in a clean clone at commit 905694a), whose reports equal
those of run r6 for A and r7 for B, and 1.0's from run r3. SRAM paths
rest on the kit's typical-only macro views with a 10% derate and are
estimates. S's figures come from sign-off's `--record` run and the checks of r14c on
the final database that r13 began in an empty build folder and r14 to r14c
finished in the same folder from the timing ECO (`runs/speed_s.rst`); the
placement figures are r13's own.

| target | specification | 1.0, stepping A (r3) | 1.1, stepping A (r8) | 1.1, stepping B (r8) | S 1.2 (r13 to r14c) | measured by |
|---|---|---|---|---|---|---|
| throughput, cycles per pixel | at most 1.02 | 1.000 | 1.000 (9,216 cycles per 96x96 frame) | 1.000 | 1.000 (9,216 cycles a frame, bench in B's mode) | sign-off `goals`, bench `test=workload` |
| bench, twelve runs | all pass | all pass | all pass on RTL and on both netlists | all pass on B's RTL and both netlists | all pass on S's RTL and netlist | sign-off `bench`, `gatesim` |
| coverage, lines / branches | 90% / 90% | 99.4% / 98.6% | 99.4% / 98.6% | 99.2% / 98.5% on B's RTL | 99.2% / 98.5% on S's RTL | sign-off `coverage` |
| mutants, all / control | 85% / 70% | 93.3% / 100% | 93.3% / 100% (28 of 30, 20 of 20) | 93.3% / 100% | 93.3% / 100%, survivors 11 and 22 as in A | sign-off `mutants` |
| func setup, SS / TT / FF | slack at least 0 | +7.5 / +145.4 / +207.4 ps | +10.2 / +137.2 / +201.9 ps | +10.1 / +138.6 / +201.5 ps | at 833 ps: +3.0 / +78.9 / +118.4 ps | sign-off `slack` |
| func hold, SS / TT / FF | slack at least 0 | +33.8 / +20.1 / +8.3 ps | +29.7 / +16.7 / +6.7 ps | +29.8 / +16.7 / +6.8 ps | +21.0 / +13.0 / +6.5 ps | sign-off `slack` |
| capture and shift hold, SS / TT / FF | slack at least 0 | +29.3 / +16.1 / +8.3 ps | +29.7 / +16.7 / +6.7 ps | +29.8 / +16.7 / +6.8 ps | +21.0 / +13.0 / +6.5 ps | sign-off `slack` |
| clock slew at TT | at most 60 ps | 28.8 ps | 26.6 ps (`core_clk`), 16.5 ps (`ring_clk`) | 26.6 ps | 25.9 ps (`core_clk`), 21.1 ps (`ring_clk`) | sign-off `clocks`, `make report-clock` |
| port registers from the mean arrival | 45.5 ps (`core_clk` in func) | 9.4 ps | 10.7 ps at SS in func | as A | 15.1 ps at SS in func (window 41.7 ps) | `make report-clock`, sign-off `clocks` |
| `core_clk` skew / insertion at SS | aim 40 ps / 300 ps | 57.6 / 307.8 ps, missed | 45.6 / 307.5 ps, missed (36.4 / 229.7 at TT, 34.4 / 185.2 at FF); sign-off's own skew figure 38.7 ps | same tree as A | target 45.6 ps: 38.7 / 310.2 ps (29.7 / 231.5 at TT, 27.7 / 186.5 at FF), with S's balancing; sign-off's own skew figure 34.2 ps | `make report-clock CLOCK_STAGE=6_final` |
| die area | at most 26,500 um² | 26,402 um² | 26,402 um² (162.432 x 162.540 um) | same outline | A's outline, 26,402 um² | sign-off `goals` |
| cell area | goal at most 9,500 um² | 9,648.3 um² | 9,317.8 um² | 9,317.8 um² | 9,544.9 um² (target about 10,600) | sign-off `goals` |
| utilization over rows at global placement | 56.0% to 56.5% | 56.46% | 56.46% of 15,283 um² | same rows | 55.37% (8,462 um², budget 8,635) | `make check-floorplan` |
| static IR | at most 2% | 1.17% | 1.17% (8.2 mV) | 1.17% | 1.28% (8.9 mV) | sign-off `ir` |
| power on the workload (TT) | below 1.0's 57.34 mW | 57.34 mW | 57.26 mW, 30.0 mW of it in the twelve SRAMs at 2.5 mW each | 57.27 mW | 62.12 mW (target 64), 32.76 mW of it in the twelve SRAMs at 2.73 mW each | sign-off `power` |
| DRC, LVS, routing | clean | clean | DRC 3 of 3, LVS 7 of 7, routing 6 of 6 | DRC 3 of 3, LVS 7 of 7, routing 6 of 6; no shape below M1 differs from A 1.1 | DRC 3 of 3, LVS 7 of 7, routing 6 of 6 | sign-off `drc`, `lvs`, `routing` |
| crossings | listed and structured | 9 of 9 | 9 of 9 | 9 of 9 | 9 of 9 | sign-off `crossings` |
| SLVT share | at most 35% | 0.52% | 0.56% (361 of 64,007 cells) | 0.56% | 2.38% (1,544 of 64,954 cells) | `make check-cells` |
| spares | 1.9% to 2.5% of the final cell area, densest over the Gabor array | 2.09% | 2.17% (201.9 of 9,317.8 um²), 213 groups, 149 over the array | 15 of the spare cells used (9 rounding, 4 overflow flag, 2 STATUS bit 8) | 2.08% (198.1 of 9,544.9 um²), 209 groups, 146 over the array | `make check-cells` |
| scan chains | 8 chains shift on the final netlist | all pass | 7 of 1,473 to 1,474 flops on `core_clk`, 103 on `ring_clk`, all pass, restitched by leaf | all pass, the flag's spare flop on its chain | all 8 shift on the final netlist, restitched by leaf | `make test-scan` |
| hold delay cells | at most 3,500 for this release (plan 1,250 to 5,000) | 5,930 | 2,687 | same cells as A | 2,991 at the timing ECO (target 3,500) | `make report-hold-cells` |
| repair's view against a fresh session | within 1 ps | +1.3 against -11.6 ps of setup on the tree | within 0.66 ps on the tree, 0.40 ps on the final database |  | not run | `make check-view-tree`, `make check-view-final` |
| cells | plan about 50,000 | 57,525 synthesized | 57,525 synthesized, 64,007 placed, 67,809 with taps | 57,505 synthesized, 64,007 placed | 64,939 placed at the timing ECO | sign-off `size` |

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command: model tests, unit benches, reset check, and `signoff run --only lock,design,bench,mutants,coverage` |
| `make place` | synthesis through detailed placement into `build/uppingham/` |
| `make route` | clock tree, test-mode hold repair, global and detailed routing |
| `make signoff` | both steppings from an empty build folder: A to GDS through its timing ECO, B from A's routed database, the project's own checks on both (each with its failing case), and `signoff run --record` for each |
| `make handoff`, `make handoff-b` | GDS, LEF, Liberty for SS, TT and FF (one corner a session), netlist, SPEF, the SDC of each mode and the scan chain list, for A and for B |
| `make check-view-tree`, `make check-view-final` | the repair session's func slack against fresh sessions of one corner each, within 1 ps |
| `make report-clock CLOCK_STAGE=6_final` | skew and insertion delay at SS, TT and FF against the aims |
| `make report-hold-cells` | hold cells by the class of the endpoint they pad |
| `make check-floorplan`, `make check-cells` | utilization and floorplan rules; SLVT share, spare area and spare placement |
| `make eco-b` | stepping B's metal-only ECO on A's routed database |
| `make signoff-s` | speed grade S from an empty build folder: `make check-signatures`, S's flow to GDS in `build/uppingham_s` through its timing ECO, A's checks and S's own on S's database, and `signoff run --record` for `uppingham_s` |
| `make handoff-s` | S's hand-off views, scan chain list, spare map and layout picture |
| `make s-TARGET` | any target of A's flow on S, in S's run folder (for example `make s-grt`, `make s-report-clock CLOCK_STAGE=4_1_cts`) |
| `make check-signatures`, `make check-signatures-bad` | A's and B's stage signatures against those of release 1.1 (run r8), and the same with one byte of `flow/repair.tcl` changed, which must fail |
| `make check-slot-s`, `make sources-s` | S's die, core, macros, pins and M7 straps against A 1.1's, shape for shape, and S's IR feed points against A's, each with its failing case |

`OUT=build/NAME` moves a run to another folder. `THREADS` is pinned at 8,
because runs repeat exactly only at a fixed thread count. A stage is rerun when
the content of its scripts and inputs, or a setting that its scripts read, has
changed, never for a file's date. The signatures are kept in
`build/NAME/.signatures`, so a fresh checkout with its build folder restored
reruns nothing. CI runs `.ci/run` on a clean clone: `make test`, the flow
through scan stitching with its constraint checks, `signoff run --early` on
that database and the floorplan check, the same for S beside them
(`make ci-s`), and `make check-signatures`.

## Tools

The project needs the sign-off command `signoff` (its checks are the project's
sign-off, and only SIGNOFF PASS counts as signed off), Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, GNU make and
Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`.

## Documents

- `doc/specification.rst`: the specification, with its floorplan, clocking and budgets.
- `doc/interface.rst`: ports, ring protocol and registers.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: the run table (`runs.rst`) and records of the runs that decided something.
