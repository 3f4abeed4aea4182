# Bassano-IDU

Bassano-IDU is the x86 instruction decode unit of a translating VLIW core. It
takes one 16-byte fetch window a cycle, marks up to four instruction starts,
looks each instruction up in its lane's table of host-operation templates and
presents two filled 64-bit host operations per lane to the issue stage. It is
one flat block, `idu`, in ASAP7 at 800 MHz, with 16 `fakeram_256x128`
macros (four per lane), a March C- memory BIST and full scan, built with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed design, run route-5](runs/route-5.png)

The block is **not signed off**. Run route-5 took the frozen RTL (commit
a04e907) with the rebuilt power grid and the flow of commit 8142b6f to a
routed GDS with no router violation, and `signoff run` in every mode at every
corner ended with SIGNOFF FAIL: 27 checks pass, slack is open and electrical
fails. The IR drop is now 2.43% on VDD and 2.29% on VSS against 3% (19.3% and
24.7% in route-4), and DRC, LVS, routing and the clock check pass. The misses
left are setup on the fetch link (-37.1 ps at SS), hold on one scan input
(-3.8 ps at FF) and slew on the loads of two buffered nets (0.386 ns against
0.32 ns at SS), each in `signoff/pending` with its cause. Electrical failed
only because the capacitance row of that list had nothing left under it; with
the row gone, a re-run of electrical and slack found both open, so every miss
is now on the list. The ECO stage meant to repair these on the routed wires did
not finish its routing (see the open items). The figures below come from
route-5 unless a row names another run.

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
| Clock, SS, 5% OCV, 38 ps setup uncertainty, every mode | 1.25 ns | setup -37.1 ps at SS in `func` and `bist` (117 endpoints, TNS -0.79 ns), all on the fetch link; `shift` meets | signoff, route-5 |
| Hold at every corner, 10 ps uncertainty | 0 ps | -0.7 ps at TT and -3.8 ps at FF on one endpoint (`scan_in[6]` into a chain's first flop), the rest meet | signoff, route-5 |
| Port registers near the mean clock arrival | signoff's window | pass at every corner | signoff `clocks`, route-5 |
| Slew, capacitance | Liberty and SDC limits | 131 pins over 0.32 ns at SS (worst 0.386 ns), 133 at FF, all loads of two buffered nets of over 100 pins; capacitance passes | signoff `electrical`, route-5 |
| Window rate, workload with at most 4 starts a window | at least 0.99 | 1.0 | signoff `goals`, route-5 run |
| Latency with `hop_ready` high | at most 10 cycles | 10 at most over the runs | bench, 60e88da |
| Cells | about 50,000 planned, 100,000 bar | 69,850 at synthesis; 75,631 standard cells in the routed netlist | signoff `size`; `make netlist-checks` on route-5 |
| SLVT share | at most 25% of cells | 2.11% of 75,631 | `make netlist-checks` on route-5 |
| Outline | 1:1.3, long edges west and east, 52% start | die 217.35 x 282.69 um (1:1.3006), core 213.03 x 278.37 um at 52.0%, frozen | place-5, 0948212; `make final-floorplan` on route-5 |
| Pin sides, macro orientation, layers | fetch and redirect west, host link east, clock and test south; signals M1-M7, power M8/M9 | floorplan check passes; signoff `routing` passes with signals on M7 and below | route-5 |
| Routing | no overflow, no violation | global route 0 overflow (17.9% of M2-M7); detailed route 0 violations after 8 passes (2 h 32 min); signoff `routing` passes | route-5 |
| DRC | no rule beyond a stock block's | no judged marker in the 128 windows checked; 52,454 markers in 17 rules that stock blocks break too | signoff `drc`, route-5 |
| LVS, antennas | clean | LVS passes; the kit has no antenna rules, and the router found none | signoff, route-5 |
| Static IR drop | 3% per rail | 2.43% on VDD (17.0 mV), 2.29% on VSS (16.0 mV), at 103 mW, pads every 50 um; worst at macros | signoff `ir`, route-5 |
| Constraints in `func`, `shift`, `bist` | budgets, derates, exceptions | sdc, constrained, exceptions, corners, parasitics pass | signoff, route-5 |
| Bench on the RTL | every run passes | every run passes (15 of 15 items) | signoff, route-5 run |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.2% of branches | coverage, f04e719 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | mutants, 60e88da; pass in the route-5 run |
| Gate-level bench, equivalence, RTL match, structure, crossings | pass | all pass on the synthesized and the routed netlist | signoff, route-5 |
| BIST fault and reset fault | each caught | both caught (`faults`) | signoff, route-5 run |
| Four-state reset simulation | no unknown control output | passes on the RTL and on the routed netlist | `make reset-sim`, `make reset-sim-netlist` on route-5 |
| Scan | eight chains within 10% | 733 or 734 flops in each chain, 17 lockup latches; shift simulation passes all eight | `make scan-sim`, `make netlist-checks` on route-5 |

## Open items

- Setup, hold and slew are not yet met on routed wires. The ECO stage (`make eco`)
  reads extracted parasitics, repairs slew and capacitance, setup with 5 ps in
  hand and hold, moves only new and resized cells and routes the changed nets
  again. On route-4's database its repair took setup from -37.2 ps to +5.0 ps
  in its own timing, and that trial was stopped before its routing. On
  route-5's it mended 12 slew and 6 capacitance misses and inserted 137 hold
  buffers, but setup stopped at -25.0 ps on seven fetch-link endpoints
  (`fetch_data` to `u_fetch.ready` and `u_fetch.credit[]`, about 20 gates
  behind the 560 ps input budget). The five credit and ready registers are
  clocked 16.7 ps after the mean arrival, so the stage gave them no further
  delay; the clock check allows 30 ps. The stage's detailed routing did not
  finish on route-5: the first run ran out of memory beside sign-off's router
  check, and the second reported 1,390,383 violations a third of the way
  through its first pass and was stopped, for a cause not yet found. The fetch
  link itself needs either more clock delay on those registers than the check
  allows or a shorter path in the RTL (the dense-window count taken from a
  registered window).
- The slew misses lie on two nets, each driven by one BUFx10 to over 100
  pins. The flow's repairs keep 20% in hand against the limits that they
  read, yet left both nets alone, and the ECO's own timing found only 12 slew
  misses where sign-off finds 131. Why the two differ was not found; a
  `set_max_transition` of sign-off's limit in the constraints is the next
  thing to try.
- Sign-off counts each macro at its Liberty power (about 2.4 mW) plus the
  3 mW of the limits, about 5.4 mW, where the requirements assume 3 mW for each
  macro. The IR check passes at the higher figure.
- The spreading straps on M9 are not block pins; the sign-off figures assume
  that the chip's grid reaches them under the pads (*Integration notes*,
  section "Power").
- Detailed routing takes about 2.5 hours at eight threads, most of it in three
  slow passes on M2 where the cell pins meet the first routing layers. The
  placer packs the logic into one cluster at its density of 60%, but a trial at
  45% (run place-6) left the fetch link 22 ps short at placement.
- The lane count stays at 4. Three lanes would come nearest the planned 50,000
  cells (59,892 at synthesis), but a 16-start window then needs six marker
  groups and the bench measured 13 to 15 cycles of latency (run record
  *Trial synthesis and the lane count*).
- Control mutant 108 of an earlier draw (the aligner's `access` stuck at 1 in
  lane 2) survived, and no test was found for it. By reasoning it changes only
  a hold register that no output reads in those cycles, but its proof did not
  finish. The current draw is caught in full.

## Using it

The sign-off tool `signoff` (version 1.6d) is required: it is the project's
sign-off, configured in `signoff/idu.toml`, with the specification's limits in
`signoff/idu.limits.toml` and the IR check's feed points in
`signoff/idu.sources.toml`. OpenROAD-flow-scripts is expected in
`$FLOW_HOME` with its ASAP7 platform, and Yosys, OpenROAD, Verilator and
Icarus Verilog on the path.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case check, reset simulation, bench with coverage, mutants and faults, flow through global placement with its checks and `signoff run --early`, the scan chains of a stitched stand-in, the stamp test with stand-in tools, and the bad-input runs of the floorplan, constraint, chain and stamp checks (about 30 minutes at eight threads) |
| `make model` | the reference model's unit tests and a check that the committed cases are current |
| `make bench` | `signoff run` of lock, design, bench, coverage, mutants and faults |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make flow-ci` | the flow through global placement and its checks |
| `make cts`, `make route`, `make gds` | scan stitching and the clock tree, routing, and the final database and GDS of the back-end variant (`ROUTE_VARIANT`, default `route`) |
| `make eco` | repair of the routed database with extracted parasitics, the changed nets routed again, and its own final database and GDS (variant `eco`) |
| `make scan-sim`, `make reset-sim-netlist`, `make netlist-checks`, `make final-floorplan` | the scan shift simulation, the four-state reset simulation, the SLVT and chain checks and the floorplan check on the final netlist and database |
| `make power-sources` | writes the IR check's feed points from the routed database |
| `make signoff` | everything from a clean checkout to GDS, the own checks above and the whole `signoff run` on the route variant's database; after `make eco`, `SIGNOFF_VARIANT=eco` judges the ECO's database |

Each flow stage records a stamp of its inputs in `build/flow/stamps`: the content of
its RTL files, hooks and constraints, its sections of `flow/config.mk` and the stamp
of the stage before. A stage runs again when one of these changed, and a fresh
checkout over a kept build folder redoes no stage.

## Documents

- `doc/plan.rst`: the specification as kept by the team, with floorplan,
  clocking and the derived sizes and margins.
- `doc/interface.rst`: ports, streams, length rules, templates, packets,
  ordering and latency.
- `doc/verification.rst`: the reference model, the test cases and their format.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: notes for chip integration.
