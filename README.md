# Uppingham-GEF

Uppingham-GEF is the Gabor enhancement and minutiae extraction front end of a
match-on-chip fingerprint controller. Each frame arrives twice on two AXI4-Stream
inputs. The field pass measures orientation, ridge frequency, mean and gain for
every 16x16 block, and the filter pass normalizes each pixel, filters it with a
7x7 Gabor kernel chosen from 16 orientations by 4 frequencies, binarizes, thins
and emits ending and bifurcation records on a 32-bit AXI4-Stream. Registers and
kernel tables are reached over a 250 MHz register ring. The block is one flat
level in ASAP7 with a 1.1 GHz core clock and twelve SRAM macros. Stepping B is a
metal-only respin with two approved changes (rounded kernel choice, FIFO
overflow flag).

![placement, coloured by unit](runs/uppingham_place.png)

**The design is not signed off.** The full sign-off run on the current layout
(`signoff run signoff/uppingham.toml -D out=build/uppingham_r2 --record`, made
by the flow at commit d720cfe with `ROUTED_STAGE=5_2_route`) ended in SIGNOFF FAIL
with 26 checks passing and two failing, both listed in `signoff/pending`:

- `slack`: every func-mode figure passes, but in capture and shift the hold
  from `scan_in` into each chain's first flop misses by up to 76 ps and the
  removal at the ring reset synchronizer's first stage by up to 88 ps (SS). The
  timing ECO stage (`make eco`) puts delay cells on exactly these pins, but it
  was left out of this run because its detailed route revisits every tile at
  about 18 minutes a pass.
- `clocks`: one `ring_clk` leaf (`u_ring_reset_sync.second_stage_n_reg/CLK`)
  has 61.2 ps of clock slew at TT against 60 ps.

The RTL is frozen at commit dd2cfe3 (see Status).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| throughput, cycles per pixel | at most 1.02 | 1.000 (9,216 cycles per 96x96 frame) | sign-off, bench `test=workload` |
| bench, twelve runs | all pass | all pass, on RTL and on both netlists from four starts | sign-off `bench`, `gatesim` |
| coverage, lines / branches | 90% / 90% | 99.0% / 98.2% | sign-off `coverage` |
| mutants, all / control | 85% / 70% | 90% / 100% (27 of 30, 20 of 20) | sign-off `mutants` |
| equivalence, RTL and synthesized netlist | proved | both pass (10,002 registers proved against the RTL, the Gabor sums on random runs) | sign-off `rtl`, `equiv` |
| core clock, func setup SS / TT / FF | 909 ps, slack at least 0 | +17.9 / +154.3 / +222.7 ps | sign-off `slack` |
| func hold SS / TT / FF | at least 0 | +25.6 / +14.7 / +1.7 ps | sign-off `slack` |
| capture and shift hold and removal | at least 0 | -88.5 ps (SS), -73.3 (TT), -63.9 (FF) | sign-off `slack` (pending) |
| clock slew at TT | at most 60 ps | 61.2 ps on one `ring_clk` pin | sign-off `clocks` (pending) |
| port registers from the mean arrival | 45.5 ps (`core_clk`) | 6.8 ps at SS | sign-off `clocks` |
| `core_clk` skew / insertion at SS | aim 40 ps / 300 ps | 45.4 ps / 304.1 ps (39.6 / 227.1 at TT, 37.3 / 182.9 at FF) | `make report-clock CLOCK_STAGE=6_final` |
| static IR, VDD / VSS | at most 2% | 1.13% / 1.16% (7.9 / 8.1 mV) | sign-off `ir` |
| power on the workload (TT) | | 57.3 mW, 30.0 mW of it in the twelve SRAMs at 2.5 mW each | sign-off `power` |
| DRC, LVS, routing | clean | 0 deck violations, LVS 7 of 7, 0 router markers, 0 opens or shorts | sign-off `drc`, `lvs`, `routing` |
| crossings | listed and structured | 9 of 9 | sign-off `crossings` |
| cells (plan about 50,000) | synthesized at most 1.5 times the 100,000 limit | 57,525 synthesized, 67,087 placed (3,817 taps, 1,246 spares) | sign-off `size`, `placement` |
| utilization over rows at global placement | at most 56% | 55.3% | `make check-floorplan` |
| aspect ratio | 1:1 to 1.5:1 | 161.0 x 161.2 um core, 163.2 x 163.4 um die | sign-off `placement` |
| SLVT share | at most 35% | 0.58% (386 of 67,087 cells) | `make check-cells` |
| spares | about 2% of cell area | 1.75% (169 of 9,618 um²), 125 of 178 groups over the array | `make check-cells` |
| scan chains | 8 chains shift on the final netlist | 7 x 1,468 to 1,469 flops on `core_clk`, 103 on `ring_clk`, all pass | `make test-scan` |
| hold delay cells (plan 1,250 to 5,000) | | 5,926 HB cells in the final netlist | final netlist |

SRAM paths rest on the kit's typical-only macro views with a 10% derate and
are estimates.

## Status

- RTL freeze: the RTL of stepping A is frozen at commit dd2cfe3. A later change
  to `rtl/` needs a reason from a report, a review or a failing test.
- Function: every sign-off function and logic check passes. Three mutants
  survive (11, 17, 22). Each changes no behaviour that the specification
  defines: the two map readers never meet in one cycle, a kernel bank's output
  register already holds the line that a write-back rewrites, and the
  specification gives no latency for STATUS.BUSY falling.
- Physical: the run above, with the hand-off views made by `make handoff`. The
  timing ECO stage has been run through placement and repair on a routed
  database, but its detailed route has not completed in any run.
- Own checks on the final database: scan shift through all eight chains,
  SLVT share and spares (`make check-cells`), utilization and floorplan rules
  (`make check-floorplan`), the four-state reset simulation
  (`tests/reset_x`). Skew and insertion miss their aims by 5.4 ps and 4.1 ps
  at SS. `ring_clk` skew is 68.5 ps at SS, set by the one late leaf above.
- Stepping B: the metal-only ECO (`make eco-b`) has been run on an earlier
  routed database of A, where it routed clean with no change below M1
  (`runs/stepping_b.rst`). It has not been run on the current layout, and B
  has no full sign-off run yet.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command: model tests, unit benches, reset check, and `signoff run --only lock,design,bench,mutants,coverage` |
| `make place` | synthesis through detailed placement into `build/uppingham/` |
| `make route` | clock tree, test-mode hold repair, global and detailed routing |
| `make signoff` | both steppings from an empty build folder: A to GDS through its timing ECO, B from A's routed database, the project's own checks on both, and `signoff run --record` for each |
| `make handoff`, `make handoff-b` | GDS, LEF, Liberty for SS, TT and FF (one corner a session), netlist, SPEF and the SDC of each mode, for A and for B |
| `make report-clock CLOCK_STAGE=6_final` | skew and insertion delay at SS, TT and FF against the aims |
| `make report-hold-cells` | hold cells by the class of the endpoint they pad |
| `make check-floorplan`, `make check-cells` | utilization and floorplan rules; SLVT share, spare area and spare placement |
| `make eco-b` | stepping B's metal-only ECO on A's routed database |

`OUT=build/NAME` moves a run to another folder. `THREADS` is pinned at 8,
because runs repeat exactly only at a fixed thread count. A stage is rerun when
the content of its scripts and inputs, or a setting that its scripts read, has
changed, never for a file's date. The signatures are kept in
`build/NAME/.signatures`, so a fresh checkout with its build folder restored
reruns nothing. CI runs `.ci/run` on a clean clone: `make test`, the flow
through scan stitching with its constraint checks, `signoff run --early` on
that database and the floorplan check.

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
