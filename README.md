# Bassano-IDU

Bassano-IDU is the x86 instruction decode unit of a translating VLIW core. It
takes one 16-byte fetch window a cycle, marks up to four instruction starts,
looks each instruction up in its lane's table of host-operation templates and
presents two filled 64-bit host operations per lane to the issue stage. It is
one flat block, `idu`, in ASAP7 at 800 MHz, with 16 `fakeram_256x128`
macros (four per lane), a March C- memory BIST and full scan, built with
OpenROAD-flow-scripts and the project's own Tcl hooks.

<img src="runs/route-7.png" alt="Routed design, run route-7 after the ECO" width="300">

Release 1.0 is the routed database of run route-7 after its ECO. **The block
is not signed off**: `signoff run` ends SIGNOFF OPEN on one endpoint, setup
at SS misses by 2.0 ps from `fetch_data[62]` into `u_fetch.ready`, which is
in `signoff/pending` with its cause. Every other check passes.

Run route-7 took a clean checkout of commit 3dccd81 and an empty build folder
through `make signoff` (route variant: setup -15.8 ps on 50 paths). The ECO of
commit 161ae6c then ran in the same build folder, where the stamps held every
earlier stage since their inputs are unchanged, and `make signoff
SIGNOFF_ARGS=--record` judged the ECO's database and wrote `runs/signoff.csv`.
`signoff run --release` on that database and its records ended SIGNOFF FAIL
(29 pass, slack failed, since the release allows nothing open), as recorded
in `runs/route-7.rst`; the release is tagged `v1.0`.
The commits after 161ae6c change only the records, the documents and the
pending list. No clean-checkout run of 161ae6c from an empty build folder was
made. The figures below come from route-7 after the ECO unless a row names
another run.

## RTL freeze and outline

The RTL is frozen at commit a04e907 (the last change to `rtl/`). The outline
that 52% starting utilization at 1:1.3 gave for it in run place-5 is fixed
from then on in `flow/config.mk` (`FROZEN_CORE`), and the specification's
limits hold it as a goal on the die area:

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 217.35 | 282.69 | 61,442.7 |
| Core | 213.03 | 278.37 | 59,301.2 |

## Targets and results

A row that names route-7 after the ECO comes from the sign-off run at commit
161ae6c (ECO and `make signoff SIGNOFF_ARGS=--record`, over the build folder
of the clean run of 3dccd81); a row that names route-7 alone holds the same
figure in both of route-7's sign-off runs. Setup at SS is the one open item.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, SS, 5% OCV, 38 ps setup uncertainty, every mode | 1.25 ns | setup -2.0 ps at SS in `func` and `bist` on one endpoint (`fetch_data[62]` to `u_fetch.ready`); TT +120.8 ps, FF +168.5 ps; `shift` meets | signoff, route-7 after the ECO, 161ae6c |
| Hold at every corner, 10 ps uncertainty | 0 ps | +9.8 ps at FF, +14.4 ps at TT, +16.3 ps at SS | signoff, route-7 after the ECO |
| Port registers near the mean clock arrival | 5% of the period, 62.5 ps | 19.6 ps at SS, 12.4 ps at TT and FF; 0 of 1,697 over; clock-pin slew 39.1 ps at TT (limit 60) | signoff `clocks`, route-7 after the ECO |
| Clock latency from `clk` (mean, min to max over the registers) | given to the chip | 353.3 ps (329.5 to 409.6) at SS, 217.3 ps at FF; macros 315.0 ps at SS | `make views`, route-7 after the ECO |
| Slew, capacitance | Liberty and SDC limits | no pin over; worst slew 0.261 ns of 0.32 at SS, worst capacitance 18.42 fF of 23.04 at FF | signoff `electrical`, route-7 after the ECO |
| Window rate, workload with at most 4 starts a window | at least 0.99 | 1.0 | signoff `goals`, route-7 |
| Latency with `hop_ready` high | at most 10 cycles | 10 at most over the runs | signoff bench, route-7 |
| Cells | about 50,000 planned, 100,000 bar | 72,010 at synthesis; 75,206 standard cells in the routed netlist | signoff `size`; `make netlist-checks`, route-7 after the ECO |
| SLVT share | at most 25% of cells | 1.99% of 75,206 | `make netlist-checks`, route-7 after the ECO |
| Outline | 1:1.3, long edges west and east, 52% start, die 61,442 to 61,443 um2 | die 217.35 x 282.69 um, core 213.03 x 278.37 um, frozen | signoff `goals`; `make final-floorplan`, route-7 |
| Pin sides, macro orientation, layers | fetch and redirect west, host link east, clock and test south; signals M1-M7, power M8/M9 | floorplan check and pin-order comparison pass; no net above M7 | route-7 after the ECO |
| Routing | no overflow, no violation | global route 0 overflow (18.2% of M2-M7); detailed route 0 violations, first routing 1 h 07 min, the ECO's 1 h 10 min at eight threads; 0 of 76,973 nets open | route-7 |
| DRC | no rule beyond a stock block's | no judged marker in 128 windows; 50,259 markers in rules that stock blocks break too | signoff `drc`, route-7 after the ECO |
| LVS, antennas | clean | LVS passes; the kit has no antenna rules | signoff, route-7 after the ECO |
| Static IR drop | 3% per rail | 2.45% on VDD (17.1 mV), 2.29% on VSS (16.0 mV), at 103.07 mW, pads every 50 um | signoff `ir`, route-7 after the ECO |
| Constraints in `func`, `shift`, `bist` | budgets, derates, exceptions | sdc, constrained, exceptions, corners, parasitics pass | signoff, route-7 after the ECO |
| Bench, coverage, mutants, faults | every run passes; 90% lines and branches; 26 of 30, 14 of 20 | 15 of 15 items; 99.7% lines, 99.2% branches; 30 of 30, 20 of 20; both faults caught | signoff, route-7 |
| Gate-level bench, equivalence, RTL match, structure, crossings | pass | all pass on the synthesized and the routed netlist | signoff, route-7 after the ECO |
| Four-state reset simulation | no unknown control output | passes on the RTL and on the routed netlist | `make reset-sim`, `make reset-sim-netlist`, route-7 after the ECO |
| Scan | eight chains within 10% | 733 or 734 flops in each chain (longest 1.001 times the shortest), 17 lockup latches; shift simulation passes all eight | `make scan-sim`, `make netlist-checks`, route-7 after the ECO |
| Hand-off views | read back by the integrator's tools | GDS, netlists, LEF, Liberty at SS/TT/FF, SPEF, SDC of each mode all read back | `make views`, route-7 after the ECO |

## Closed in this release

- The fetch link (route-6: -33.0 ps on 7 endpoints): ABC had buried the
  dense-window count under six cells of credit selection because it sees
  every input at time zero. Synthesis now maps the count, the logic after it
  and the rest of the credit and ready cone alone and for delay (commit
  34eadac, run record *Fetch link mapped for delay*). At placement the link
  went from -9.8 to +7.1 ps, and the tree stage's repair, no longer stuck on
  it, ended at +20.1 ps. No useful skew was needed, and the credit and ready
  registers stand 3.5 ps after the mean.
- The 37 to 50 paths from the fetch buffer's entries into the length
  decoder's entries: their entry flops were held at `SDFHx1` in LVT, and
  they lost up to 17 ps from global-route estimates to extracted wires. Repair
  may now size scan flops from the tree on, and the ECO on extracted
  parasitics closed them.
- Hold buffers: the log's count was wrong (the counter resets), and the real
  cause was the 15 ps margin stacked on the 10 ps uncertainty, which buffered
  nearly every scan connection (route-6: 4,083 buffers). With 12 ps the tree
  stage inserted 1,631 (run record *Hold buffers by class*), and hold passes
  at every corner.
- The ECO stage converges: its router, read back with the kept wires, had
  not (route-5: 1,390,383 violations); every net is now routed again from its
  guide.
- Hand-off views, pin order, BIST access sequence, constraints and clock
  latency in the integration notes, the plan as built.

## Open items

- Setup at SS, -2.0 ps on `fetch_data[62]` into `u_fetch.ready` (pending).
  The ECO's hold repair put an 82 ps delay cell on that input for the hold of
  a fetch-buffer entry, keeping setup at zero rather than at its margin, and
  the new routing cost the path 2 ps. A hold repair that keeps the setup
  margin, or a threshold-voltage swap of the path's cells on the routed
  database, is the next step; neither was run.
- The release is not a single run from an empty build folder: the ECO and
  the final sign-off ran at commit 161ae6c over the build folder of the
  clean-checkout run of 3dccd81.
- The Liberty models are optimistic for a top on the early output arrivals
  and on the `fetch_data` setup and hold checks, by up to tens of picoseconds
  at SS, since `write_timing_model` writes arcs without the derates
  (*Integration notes*, section "Hand-off views").
- Clock insertion delay is about 353 ps at SS from the pin: 118 ps from the
  south pin to the tree's root over four repeaters, about 85 ps to the clock
  gates, 26 ps in the gate and 90 to 125 ps below it. It was measured, not
  shortened.
- Sign-off counts each macro at its Liberty power plus the 3 mW of the
  limits, about 5.4 mW, where the requirements assume 3 mW for each macro.
  The IR check passes at the higher figure.
- The spreading straps on M9 are not block pins; the sign-off figures assume
  that the chip's grid reaches them under the pads (*Integration notes*,
  section "Power").
- The lane count stays at 4 (run record *Trial synthesis and the lane
  count*).
- Control mutant 108 of an earlier draw survived and no test was found for
  it; the current draw is caught in full.
- No bench run covers a reset during a BIST march, a redirect at the first
  reset edge, or the pass bit of a single failing macro (*Interface of the
  decode unit*).

## Using it

The sign-off tool `signoff` (version 1.6d) is required: it is the project's
sign-off, configured in `signoff/idu.toml`, with the specification's limits in
`signoff/idu.limits.toml` and the IR check's feed points in
`signoff/idu.sources.toml`. OpenROAD-flow-scripts is expected in
`$FLOW_HOME` with its ASAP7 platform, and Yosys, OpenROAD, Verilator and
Icarus Verilog on the path.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case check, reset simulation, bench with coverage, mutants and faults, flow through global placement with its checks and `signoff run --early`, the scan chains of a stitched stand-in, the stamp test with stand-in tools, and the bad-input runs of the floorplan, constraint, chain and stamp checks (about 18 minutes at eight threads) |
| `make model` | the reference model's unit tests and a check that the committed cases are current |
| `make bench` | `signoff run` of lock, design, bench, coverage, mutants and faults |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make flow-ci` | the flow through global placement and its checks |
| `make cts`, `make route`, `make gds` | scan stitching and the clock tree, routing, and the final database and GDS of the back-end variant (`ROUTE_VARIANT`, default `route`) |
| `make eco` | repair of the routed database on extracted parasitics, every signal net routed again from its guide, and the ECO's own final database and GDS (variant `eco`) |
| `make scan-sim`, `make reset-sim-netlist`, `make netlist-checks`, `make final-floorplan` | the scan shift simulation, the four-state reset simulation, the SLVT and chain checks and the floorplan check on the final netlist and database |
| `make power-sources`, `make pin-order` | write the IR check's feed points and the pin order of the west and east edges (`doc/pin_order.csv`) from the routed database; the `-current` targets compare them with the committed files |
| `make views` | the hand-off views of the signed-off database in `build/views` (GDS, netlists with and without supply pins, LEF abstract, Liberty models at SS, TT and FF, SPEF, the SDC of each mode), each read back by OpenROAD or OpenSTA; it reports the clock latency and its spread at every corner |
| `make hold-classes` | hold endpoints and hold buffers by class on a clock-tree database (`HOLD_DB`) |
| `make unit-image`, `make route-image` | pictures of the routed design, with the cells coloured by unit, and of its layout |
| `make views-bad`, `make pin-order-bad` | the read-back on a truncated Liberty model and the pin-order comparison on a changed table, each of which must fail |
| `make signoff` | everything from a clean checkout to GDS and through the ECO, the own checks above, the whole `signoff run` on the ECO's database and the views; `SIGNOFF_VARIANT=route` judges the database before the ECO, and `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` |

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
