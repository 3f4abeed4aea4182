# Bassano-IDU

Bassano-IDU is the x86 instruction decode unit of a translating VLIW core. It
takes one 16-byte fetch window a cycle, marks up to four instruction starts,
looks each instruction up in its lane's table of host-operation templates and
presents two filled 64-bit host operations per lane to the issue stage. It is
one flat block, `idu`, in ASAP7 at 800 MHz, with 16 `fakeram_256x128`
macros (four per lane), a March C- memory BIST and full scan, built with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed design, run route-6](runs/route-6.png)

The block is **not signed off**. Run route-6 took the frozen RTL (commit
a04e907) from an empty build folder with the flow of commit 2639b62 to a
routed GDS with no router violation, and `signoff run` in every mode at every
corner leaves one miss: setup at SS, -33.0 ps on 45 endpoints (route-5:
-37.1 ps on 117), in `signoff/pending` with its cause. Slew (131 pins over in
route-5) and hold (-3.8 ps in route-5) now pass, as do the clock check (port
registers within 20.1 ps of the mean, against 62.5), IR drop (2.46% on VDD,
2.28% on VSS, against 3%), DRC, LVS and routing. That run's verdict was
SIGNOFF FAIL, because the slew and hold rows of the pending list no longer had
anything under them. With the rows removed, a second whole run on the same
database (`--record`, which wrote `runs/signoff.csv`) ended SIGNOFF OPEN: 28
checks pass and slack is open on the listed setup miss.
The commits after 2639b62 change comments in the flow, the pending list and
the records, and commit fb99022 restructures the clock-tree and ECO scripts
without a change in behaviour: its clock-tree stage, run again on route-6's
placement at eight threads, wrote a database identical to route-6's (sha1
b4d5293a...). The figures below come from route-6 unless a row names
another run.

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
| Clock, SS, 5% OCV, 38 ps setup uncertainty, every mode | 1.25 ns | setup -33.0 ps at SS in `func` and `bist` (45 endpoints, TNS -0.34 ns): 7 on the fetch link, 37 from the fetch buffer into the length decoder (worst -13.1 ps); TT +105.7 ps, FF +160.5 ps; `shift` meets | signoff, route-6 |
| Hold at every corner, 10 ps uncertainty | 0 ps | +8.2 ps at FF, +15.6 ps at TT, +33.0 ps at SS | signoff, route-6 |
| Port registers near the mean clock arrival | 5% of the period, 62.5 ps | 20.1 ps at SS, 17.9 ps at TT, 18.6 ps at FF; 0 of 1,700 over; clock-pin slew 29.7 ps at TT (limit 60) | signoff `clocks`, route-6 |
| Slew, capacitance | Liberty and SDC limits | no pin over; worst slew 0.296 ns of 0.32 at SS, worst capacitance 20.18 fF of 23.04 at FF | signoff `electrical`, route-6 |
| Window rate, workload with at most 4 starts a window | at least 0.99 | 1.0 | signoff `goals`, route-6 run |
| Latency with `hop_ready` high | at most 10 cycles | 10 at most over the runs | bench, 60e88da |
| Cells | about 50,000 planned, 100,000 bar | 69,850 at synthesis; 76,317 standard cells in the routed netlist | signoff `size`; `make netlist-checks` on route-6 |
| SLVT share | at most 25% of cells | 1.90% of 76,317 | `make netlist-checks` on route-6 |
| Outline | 1:1.3, long edges west and east, 52% start | die 217.35 x 282.69 um (1:1.3006), core 213.03 x 278.37 um at 52.0%, frozen | place-5, 0948212; `make final-floorplan` on route-6 |
| Pin sides, macro orientation, layers | fetch and redirect west, host link east, clock and test south; signals M1-M7, power M8/M9 | floorplan check passes; signoff `routing` passes with no net above M7 | route-6 |
| Routing | no overflow, no violation | global route 0 overflow (17.8% of M2-M7); detailed route 0 violations after 8 passes (1 h 04 min at eight threads); signoff `routing` passes, 0 of 78,087 nets open | route-6 |
| DRC | no rule beyond a stock block's | no judged marker in the 128 windows checked; 53,020 markers in 18 rules that stock blocks break too | signoff `drc`, route-6 |
| LVS, antennas | clean | LVS passes; the kit has no antenna rules, and the router found none | signoff, route-6 |
| Static IR drop | 3% per rail | 2.46% on VDD (17.2 mV), 2.28% on VSS (16.0 mV), at 103.09 mW, pads every 50 um; worst at macros | signoff `ir`, route-6 |
| Constraints in `func`, `shift`, `bist` | budgets, derates, exceptions | sdc, constrained, exceptions, corners, parasitics pass | signoff, route-6 |
| Bench on the RTL | every run passes | every run passes (15 of 15 items) | signoff, route-6 run |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.2% of branches | coverage, f04e719 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | mutants, 60e88da; pass in the route-6 run |
| Gate-level bench, equivalence, RTL match, structure, crossings | pass | all pass on the synthesized and the routed netlist | signoff, route-6 |
| BIST fault and reset fault | each caught | both caught (`faults`) | signoff, route-6 run |
| Four-state reset simulation | no unknown control output | passes on the RTL and on the routed netlist | `make reset-sim`, `make reset-sim-netlist` on route-6 |
| Scan | eight chains within 10% | 733 or 734 flops in each chain (longest 1.001 times the shortest), 17 lockup latches; shift simulation passes all eight | `make scan-sim`, `make netlist-checks` on route-6 |

## Open items

- Setup at SS is the one sign-off miss (route-6: -33.0 ps, 45 endpoints).
  Seven endpoints lie on the fetch link (`fetch_data` through the dense-window
  count into `u_fetch.ready`, `u_fetch.credit[]` and two queue bits, worst
  -31.6 ps in OpenROAD on sign-off's parasitics). The five credit and ready
  registers stand 20 ps after the mean clock arrival, but the launch counts
  from the late mean (403.0 ps after the tree) while the capture clock is
  derated early (369.7 ps), which costs more than the skew gives. The flow
  kept them within the 30 ps of spread that the plan's port budgets allow;
  sign-off's clock check allows 62.5 ps (5% of the period), so a later skew
  on these five registers is the next flow step to try. The RTL change that
  would close the path without it takes the dense-window count from a
  registered window. The other 37 endpoints run from the fetch buffer's
  entries into the length decoder's entry registers (worst -13.1 ps), which
  the repairs left near zero on estimated wires.
- The ECO stage (`make eco`) is meant to repair such paths on extracted
  parasitics. It now ends after global routing of the changed nets and hands
  detailed routing and fill to the flow's own steps, as after global routing;
  that hand-over is tested only with the stand-in tools of the stamp test, and
  the stage was not run on route-6. On route-5 its repair reached -25.0 ps in
  its own timing, but its detailed routing, then run inside the stage, did not
  finish (1,390,383 violations a third of the way through its first pass).
- Hold repair after the clock tree inserted 3,845 buffers in route-6 against
  1,267 in route-5, for the same 3,601 endpoints. Trials without the wire
  repeaters, without the window step's changes to large groups and without the
  fanout limit each needed 3,677 to 3,882 (run record *Port register window
  and fanout limit*); the cause was not found. Hold passes at sign-off.
- Sign-off counts each macro at its Liberty power (about 2.4 mW) plus the
  3 mW of the limits, about 5.4 mW, where the requirements assume 3 mW for each
  macro. The IR check passes at the higher figure.
- The spreading straps on M9 are not block pins; the sign-off figures assume
  that the chip's grid reaches them under the pads (*Integration notes*,
  section "Power").
- Detailed routing took 1 h 04 min at eight threads in route-6 (2 h 32 min
  in route-5, beside other runs), most of it in the first three passes. The
  placer packs the logic into one cluster at its density of 60%, but a trial at 45% (run place-6) left the
  fetch link 22 ps short at placement.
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
