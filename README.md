# Bassano-IDU

Bassano-IDU is the x86 instruction decode unit of a translating VLIW core. It
takes one 16-byte fetch window a cycle, marks up to four instruction starts,
looks each instruction up in its lane's table of host-operation templates and
presents two filled 64-bit host operations per lane to the issue stage. It is
one flat block, `idu`, in ASAP7 at 800 MHz, with 16 `fakeram_256x128`
macros (four per lane), a March C- memory BIST and full scan, built with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed design, run place-5](runs/place-5.png)

The block is **not signed off**. The frozen RTL passes the bench, coverage, mutants and
faults, its placed design meets timing with ideal clocks, and its routed
netlist passes the sign-off command's gate-level simulation, equivalence and
structure checks and the project's scan, reset and netlist scripts. Clock tree
and global routing are done. Detailed routing did not converge in this pass
(6,265 violations after three passes of 37 to 48 minutes each, mostly on M2),
so there is no GDS yet and the full sign-off run in every mode has not run
(run route-4).

## RTL freeze and outline

The RTL is frozen at commit a04e907 (the last change to `rtl/`). The outline
that 52% starting utilization at 1:1.3 gave for it in run place-5 is fixed
from then on in `flow/config.mk` (`FROZEN_CORE`):

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 217.35 | 282.69 | 61,442.7 |
| Core | 213.03 | 278.37 | 59,301.2 |

A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Each figure names the run and the commit that produced it. Runs are listed in
`runs/runs.csv` with a record in `runs/`. The RTL of all back-end figures is
that of commit a04e907.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, SS, 5% OCV, 38 ps setup uncertainty | 1.25 ns | placed, ideal clocks: WNS +0.02 ps; after the tree -3.8 ps (1 endpoint); global route -36.2 ps, TNS -138 ps (fetch link, 5 endpoints) | place-5 and route-4, flow of f8d43da |
| Hold at FF | 0 ps, 10 ps uncertainty | after the tree +13.9 ps (3,983 hold buffers), global route +15.0 ps | route-4, flow of f8d43da |
| Window rate, workload with at most 4 starts a window | at least 0.99 | 1.0000 | bench `case=workload`, 60e88da |
| Latency with `hop_ready` high | at most 10 cycles | 10 at most over the runs | bench, 60e88da |
| Cells | about 50,000 planned, 100,000 bar | 69,866 at synthesis (62,762 without buffers); 75,278 standard cells after global routing | synth and route-4, a04e907 |
| SLVT share | at most 25% of cells | 1.33% of 75,278 | `make netlist-checks` on route-4 |
| Outline | 1:1.3, long edges west and east, 52% start | die 217.35 x 282.69 um (1:1.3006), core 213.03 x 278.37 um at 52.0%, frozen | place-5, 0948212 |
| Pin sides, macro orientation, layers | fetch and redirect west, host link east, clock and test south; signals M1-M7, power M8/M9 | floorplan check passes; global routing uses M2 to M7 only | place-5; route-4 |
| Global routing | no overflow | 0 on every layer, 17.7% of M2-M7 used | route-4 |
| Detailed routing, DRC, LVS, antennas | clean | not converged: 6,265 router violations after three passes | route-4 |
| Constraints in `func`, `shift`, `bist` | budgets, derates, exceptions | `signoff run --early` passes in `make ci` | `make ci` on c7ad6a5 |
| Bench on the RTL | every run passes | 12 of 12 runs pass | `make ci` on c7ad6a5 |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.2% of branches | coverage, f04e719 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | mutants, 60e88da |
| Gate-level bench, equivalence, RTL match, structure, crossings | pass | all pass on the synthesized and the routed netlist | signoff `--only` on the global-route netlist of route-4 |
| BIST fault and reset fault | each caught | both caught (`faults`) | `make ci` on c7ad6a5 |
| Four-state reset simulation | no unknown control output | passes on the RTL and on the routed netlist | `make reset-sim`, `make reset-sim-netlist` on route-4 |
| Scan | eight chains within 10% | 733 or 734 flops in each chain, 17 lockup latches; shift simulation passes all eight | `make scan-sim`, `make netlist-checks` on route-4 |
| Static IR drop | 3% per rail | not run | open |

## Open items

- Detailed routing of route-4 did not converge: 36,839, 7,154 and 6,265
  violations after its first three passes, most of them end-of-line
  keep-out and shorts on M2 where the cell pins meet the first routing
  layers, with the logic packed into one cluster at the placer's target
  density of 60% although the middle band is only 36% full. The GDS, extraction,
  timing in every mode and corner, power, IR, DRC and LVS therefore have no
  result for the frozen RTL, and `signoff/pending` stays empty until the
  first full `signoff run` gives its misses. The next run is to be judged at
  global routing with a lower placement density, global-route adjustments on
  M2 and M3 and fewer power via stacks under the M8 straps
  (`runs/route-4.rst`).
- The fetch link (the dense-window count into `u_fetch.credit[]` and
  `u_fetch.ready`) is the limiting path: it met timing at placement once the
  west pins were grouped (runs place-4 and place-5) and missed by 36 ps at
  global routing. The ECO stage (`make eco`, `flow/eco.tcl`) delays the
  clock of those five registers within the port window and repairs with
  extracted parasitics; it is written but has not run.
- Port registers against signoff's window of the mean clock arrival: run
  route-2 left 54 port registers beyond 30 ps; the routed design has not been
  measured.
- The static IR drop has not been measured. The grid's M9 straps were widened
  to 0.96 um and the IR check is fed from 16 um pads every 50 um on each rail
  (`signoff/idu.sources.toml`); the plan's estimate for the narrower straps
  and single feed points was about 40 mV against 21 mV.
- The lane count stays at 4. Three lanes would come nearest the planned 50,000
  cells (59,892 at synthesis), but a 16-start window then needs six marker groups
  and the bench measured 13 to 15 cycles of latency. The record is
  `runs/synth-lanes.rst`.
- Control mutant 108 of an earlier draw (the aligner's `access` stuck at 1 in
  lane 2) survived, and no test was found for it. By reasoning it changes only
  a hold register that no output reads in those cycles, but its proof did not
  finish. The current draw is caught in full.
- The timing-report lines (worst slack, TNS, report_checks) are repeated in
  `flow/detail_place.tcl`, `flow/cts.tcl`, `flow/global_route.tcl` and
  `flow/eco.tcl`.

## Using it

The sign-off tool `signoff` (version 1.6d) is required: it is the project's
sign-off, configured in `signoff/idu.toml`, with the specification's limits in
`signoff/idu.limits.toml` and the IR check's feed points in
`signoff/idu.sources.toml`. OpenROAD-flow-scripts is expected in
`$FLOW_HOME` with its ASAP7 platform, and Yosys, OpenROAD, Verilator and
Icarus Verilog on the path.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case check, reset simulation, bench with coverage, mutants and faults, flow through global placement with its checks and `signoff run --early`, the scan chains of a stitched stand-in, and the bad-input runs of the floorplan, constraint and chain checks (about 30 minutes at eight threads) |
| `make model` | the reference model's unit tests and a check that the committed cases are current |
| `make bench` | `signoff run` of lock, design, bench, coverage, mutants and faults |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make flow-ci` | the flow through global placement and its checks |
| `make cts`, `make route`, `make gds` | scan stitching and the clock tree, routing, and the final database and GDS of the back-end variant (`ROUTE_VARIANT`, default `route`) |
| `make eco` | repair of the routed database with extracted parasitics, the changed nets routed again, and its own final database and GDS (variant `eco`) |
| `make scan-sim`, `make reset-sim-netlist`, `make netlist-checks`, `make final-floorplan` | the scan shift simulation, the four-state reset simulation, the SLVT and chain checks and the floorplan check on the final netlist and database |
| `make power-sources` | writes the IR check's feed points from the routed database |
| `make signoff` | everything from a clean checkout to GDS, the own checks above and the whole `signoff run` |

## Documents

- `doc/plan.rst`: the specification as kept by the team, with floorplan,
  clocking and the derived sizes and margins.
- `doc/interface.rst`: ports, streams, length rules, templates, packets,
  ordering and latency.
- `doc/verification.rst`: the reference model, the test cases and their format.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: notes for chip integration.
