# Bassano-IDU

Bassano-IDU is the x86 instruction decode unit of a translating VLIW core. It
takes one 16-byte fetch window a cycle, marks up to four instruction starts,
looks each instruction up in its lane's table of host-operation templates and
presents two filled 64-bit host operations per lane to the issue stage. It is
one flat block, `idu`, in ASAP7 at 800 MHz, with 16 `fakeram_256x128`
macros (four per lane), a March C- memory BIST and full scan, built with
OpenROAD-flow-scripts and the project's own Tcl hooks.

<img src="runs/held-group-1.png" alt="Routed design of the held-group ECO, runs held-group-1 and held-group-2 (release 1.8)" width="300">

Release 1.8 is the latest signed-off release: commit 46ed079, run
held-group-2, an ECO on release 1.7's routed database (run records *Held
group as an ECO* and *Release 1.8 from an empty build folder*). `make signoff
SIGNOFF_ARGS=--record` ran from a clean checkout and an empty build folder to
its end, views step included, and ended SIGNOFF PASS (29 passed); `signoff
run signoff/held_group.toml --release`, started after it had written the
record, ended SIGNOFF PASS (31 passed, lock and record among them). The
latency credit now counts a group that waits in the output buffer's second
entry while the buffer's ready is low, so a window taken in the cycle in
which `hop_ready` rises is presented within 10 cycles too, and the RTL
refuses every lane count but 4 and 5, the ones with which the credit meets
10 cycles. The change is ten cells on the `fetch_ready` cone and 28 nets
routed again; setup (+10.3 ps at SS), hold (+4.1 ps at FF), IR drop and
power are release 1.7's. `rtl/` holds the RTL of release 1.7 unchanged, and
`eco/held_group.patch` the change, which `make` applies to a copy for the
bench, the synthesis that equivalence compares with, the reset simulation
and the latency cases.

LA takes each window in the cycle after its transfer, with the window
before it as lookbehind, and completes that window's last instruction from
the new one, so a window is presented 4 cycles after its transfer, alone or
back to back. The latency credit charges every window the four marker
groups it can need and returns the rest as soon as the marker finds the
window's end, early in the cycle that sets `fetch_ready`. This bounds every
window to 10 cycles on any stream, and a stream of at most four starts a
window is taken one window a cycle, after heavier windows too. Every bench
run meets 10 cycles, and the workload, rate, random and imm32 runs take one
window a cycle. The threshold-voltage swap after the closure ECO swaps the
driver of every net over 95% of its slew limit at SS, and up to two levels
of the cells before it, to SLVT. The netlist fills 55.3% of the frozen
core, and the floorplan check holds the frozen core instead of 52% of it
(see "Open items").

`make signoff SIGNOFF_ARGS=--record` at commit 46ed079, or on main, rebuilds
release 1.8 from a clean checkout, followed by `signoff run
signoff/held_group.toml --release`, since one run may not both record and
release. `make signoff` at commit 7d253d3, or `make signoff
SIGNOFF_VARIANT=vt` on main, rebuilds release 1.7, `make signoff` at commit
8e0c17c release 1.6 (with the two `signoff run` commands that its run record
gives), at 6426172 release 1.4, and `make signoff SIGNOFF_VARIANT=vt` there
release 1.3.

## Releases

Every release is named by its commit, from which it rebuilds with `make
signoff`. The repository carries no tags.

| Release | Commit | Run | Verdict | What changed |
|---|---|---|---|---|
| 1.8 | 46ed079 | held-group-2 | SIGNOFF PASS from `make signoff SIGNOFF_ARGS=--record` from an empty build folder (29 passed; lock not applicable in that checkout) and from `--release` (31 passed, lock and record among them); run held-group-1, over a copy of release 1.7's build folder, had passed both too | the held group in the latency credit as an ECO on release 1.7's database: every window within 10 cycles whatever `hop_ready` did before its transfer, lane counts other than 4 and 5 refused; ten cells, 28 nets routed again |
| 1.7 | 7d253d3 | layout-7 | SIGNOFF PASS from `make signoff SIGNOFF_ARGS=--record` (29 passed) and from `--release` (30 passed, the record check among them) | first layout of the RTL after 1.6: LA without the lookahead wait, the latency credit with a known bound (every window within 10 cycles with four lanes, windows of at most four starts one a cycle), `fetch_ready` through the marker's early end of window; the swap stage's slew step; the floorplan check holds the frozen core (55.3% utilization) |
| 1.6 | 8e0c17c | layout-3 | SIGNOFF PASS from `--release`; the record run of the figure checks SIGNOFF PARTIAL with all 14 passed | new layout: MOV to and from control and debug registers without SIB or displacement, latency credit by owed marker groups, refuted dense-window flag in a register of its own; the back end of *Changes of release 1.5*; `make signoff`'s own `signoff run` stopped on `--record` with `--release` in one run |
| 1.4 | 6426172 | lock-rule-2 | SIGNOFF PASS from `make signoff` and from `--release` | the lock rule as an ECO on release 1.3's database: `F0` passes only on the memory form with bit 30 set; two cells a lane, 30 nets routed again (24 changed, 6 neighbours moved by the router's repair); lock-rule-1 at a604d04 had failed on corner spacing to held wiring |
| 1.3 | ecb6883 | route-11 | SIGNOFF PASS from `make signoff` and from `--release` | early and late Liberty models from the block's own derated timing, compared with it on every port; every M9 strap a supply pin of the abstract; a fault that fails one macro's march, named by the BIST result; transfers at the first reset edge in the bench; detailed routing at fourteen threads (route-10, at b017c71, was stopped in the ECO) |
| 1.2 | 8cb7d61 | route-9 | SIGNOFF PASS from `make signoff` and from `--release` | clock tree in SLVT (mean latency at SS 353.3 to 312.6 ps); the ECO repairs on sign-off's view |
| 1.1 | 4cd85d3 | route-8 | SIGNOFF PASS from `make signoff` and from `--release` | threshold-voltage swap on the routed database closes the last setup miss |
| 1.0 | 161ae6c | route-7 | SIGNOFF FAIL, not signed off: one setup miss of -2.0 ps on `fetch_data[62]` | first full run through the ECO on extracted parasitics |

## RTL freeze and outline

The RTL was frozen at commit a04e907 for releases 1.0 to 1.4. Commit
2040474 folds in the lock rule of release 1.4, which changes the form check
alone (`rtl/idu_form_check.v`). Release 1.6 is laid out from the RTL of
commit 8e0c17c, with the three mends and the dense register, and release 1.7 from the RTL of
commit 7ed6da2, whose netlist fills 55.3% of the same core. That RTL stays
in `rtl/` for release 1.8, whose change to the fetch buffer and the top
(`eco/held_group.patch`) is an ECO on release 1.7's database. The outline that 52% starting utilization at
1:1.3 gave in run place-5 stays fixed in `flow/config.mk` (`FROZEN_CORE`),
and the specification's limits hold it as a goal on the die area:

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 217.35 | 282.69 | 61,442.7 |
| Core | 213.03 | 278.37 | 59,301.2 |

## Targets and results

### Release 1.8, the held group's ECO

Run held-group-2 (commit 46ed079, `make signoff SIGNOFF_ARGS=--record` from
a clean checkout and an empty build folder, views step included, then
`signoff run signoff/held_group.toml --release`; run record *Release 1.8
from an empty build folder*), judged by `signoff/held_group.toml` with the
same locked limits. Every figure below equals that of run held-group-1 (run
record *Held group as an ECO*), which started over a copy of release 1.7's
build folder. The rows of release 1.7's table below hold for release 1.8 too
unless this table gives another figure.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off of `signoff/held_group.toml` | SIGNOFF PASS | SIGNOFF PASS in `make signoff SIGNOFF_ARGS=--record` (29 passed; not applicable: lock, antenna, rebuilt, levels, record; the checkout had no lock to compare) and from `signoff run --release` (31 passed; lock 2 of 2, record 16 of 16); the record it wrote equals the one committed in 46ed079 | signoff |
| Frozen against release 1.7's swapped database | ports, pins, pin order, outline, clock tree, placement kept | all kept; 10 cells added (two `AO31x2` on `fetch_ready`'s gate, an `AND5x1`, four `XNOR2x1`, two `XOR2x1` and a `NAND2x1` for `owed = left + 4`), 0 removed, 0 resized, 0 moved | signoff `frozen`, `goals` |
| Nets routed again | at most 100 | 28: the 22 whose connections changed and 6 neighbours made ordinary after the first pass's rule check | signoff `goals` |
| Routing and DRC of the ECO's wires | no violation | router 0 violations in both passes; no judged marker of the rule check after pass 2 (5 single-net markers on `net31257` of classes that the unchanged nets also have, not judged); signoff `routing` and `drc` pass | flow logs, signoff |
| Equivalence and RTL match with the patched RTL | pass | both pass (the patched RTL synthesised to 84,518 cells) | signoff `equiv`, `rtl` |
| Setup at SS, hold at FF | within 2 ps of +10.3 and +4.1 ps | setup +10.3 ps at SS in `func` and `bist`, TT +120.2 ps, FF +166.1 ps, `shift` +4,332.7 ps; hold +4.1 ps at FF, +9.6 ps at TT, +18.6 ps at SS | signoff `slack`, `goals` |
| Slew, capacitance | Liberty and SDC limits | no pin over; worst slew 0.305 ns of 0.32 at SS (`place25619/A`), worst capacitance 18.16 fF of 23.04 at FF (`wire32786/Y`); `fetch_ready`'s output path +22.7 ps at SS | signoff `electrical`, `slack` |
| Latency, `hop_ready` high from the transfer | at most 10 cycles | 10 in every directed case with four and five lanes, whatever `hop_ready` did before the transfer (release 1.7: 11); three lanes refused at elaboration; 10 at most over the bench runs, 4 in the workload | `make latency-cases`, signoff `bench` |
| Window rate, windows of at most four starts | one window a cycle (1.0) | 1.0 in the workload, rate, random and imm32 runs; idle 0.9960; recover 0.9620 | signoff `bench` |
| Cells, area | 100,000 bar | 89,161 placed (release 1.7: 89,151), 10,857.0 um2 of cells | signoff `placement` |
| Static IR drop, power | 3% per rail; reported | 2.46% on VDD (17.2 mV), 2.28% on VSS (15.9 mV); 104.34 mW on the workload at TT | signoff `ir`, `power` |
| DRC, LVS | clean | `drc` 3 of 3 (258 rules; 52,089 markers in 19 rules that stock blocks break too, against 52,075 in release 1.7); LVS 0 shorts, 0 of 91,450 nets open, 0 of 800 ports without their label | signoff `drc`, `lvs` |
| Bench, coverage, mutants, faults, gate-level | as release 1.7's bars | 15 of 15 on the patched copy; 100% lines, 99.79% branches; 27 of 30 and 19 of 20 mutants; all four faults caught; gate-level bench passes | signoff |
| Own checks on the ECO's database | pass | feed points and pin order equal the committed files, scan shift (eight chains), four-state reset on the copy's RTL and the routed netlist, latency cases, netlist and floorplan checks pass | `make signoff` |
| ECO stage time | reported | 7 min 46 s from the start database to the GDS (edit 34 s, two routing passes of 117 and 145 s with rule checks of 43 and 69 s, final step and GDS); the whole `make signoff` took 3 h 48 min, of which the flow to the ECO's GDS took 2 h 42 min | flow logs |
| Hand-off views | read back | all read back; LEF 217.35 x 282.69 um with 798 signal pins, all 540 VDD and 425 VSS feed points on a pin shape (53 and 54 M9 straps); models within 0.0 ps of the block without the input drivers at SS, TT and FF (with them, 33 figures outside -1 to +10 ps, worst `fetch_data` earliest -3.6 ps, as in release 1.6); clock latency at SS mean 320.6 ps to the registers (with the input drivers; 309.8 without), 252.2 at TT, 214.8 at FF; macro paths at SS +29.5 ps setup into the macros and +45.9 ps out of them, at FF +26.4 ps hold into them | `make views` |

### Release 1.7

The figures of release 1.7, run layout-7 (`make signoff
SIGNOFF_ARGS=--record` from a clean checkout and an empty build folder, then
`signoff run --release` on the same database; run record *Layout with the
slew step*). The bench figures are those of the sign-off run's bench check;
the rows of release 1.6's table below that this table does not repeat
(clock latency, hand-off views, models, supply pins, macro paths) are not
given for release 1.7 here.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS in `make signoff SIGNOFF_ARGS=--record` (29 passed; not applicable: frozen, antenna, rebuilt, levels, record) and SIGNOFF PASS from `signoff run --release` (30 passed; not applicable: frozen, antenna, rebuilt, levels) | signoff |
| Clock, SS, 5% OCV, 38 ps setup uncertainty, every mode | 1.25 ns | setup +10.3 ps at SS in `func` and `bist` (fetch buffer entry into the length decoder's `value_next_after`), TT +120.4 ps, FF +166.3 ps; `shift` +4,327.5 ps at SS | signoff `slack` |
| Hold at every corner, 10 ps uncertainty | 0 ps | +4.1 ps at FF, +9.6 ps at TT, +18.6 ps at SS | signoff `slack` |
| Slew, capacitance | Liberty and SDC limits | no pin over; worst slew 0.305 ns of 0.32 at SS (`place25619/A`, after the swap stage's slew step), worst capacitance 18.16 fF of 23.04 at FF (`wire32786/Y`) | signoff `electrical` |
| Window rate, windows of at most four starts | one window a cycle (1.0) | 1.0 in the workload, rate, random and imm32 runs; idle 0.9960; recover 0.9620 (the light windows one a cycle behind four heavy ones, a mode read and a redirect) | signoff `bench`; bench lines of run record *Latency credit with a known bound* |
| Latency with `hop_ready` high | at most 10 cycles | 10 at most over the bench runs (dense, latency and mixed cases), 4 in the workload (11 with `hop_ready` low in the cycle before a transfer; see "Closed") | signoff `bench`; run record *Latency credit with a known bound* |
| Cells | about 50,000 planned, 100,000 bar | 84,656 standard cells at synthesis; 89,151 in the final netlist | signoff `size`; `make netlist-checks` |
| SLVT share | at most 25% of cells | 2.94% of 89,151 (2,625: the clock tree, repair's choices, 226 cells of the swap stage) | `make netlist-checks` |
| Outline | 1:1.3, long edges west and east, die 61,442 to 61,443 um2 | die 217.35 x 282.69 um, core 213.03 x 278.37 um, frozen; 55.3% starting utilization | signoff `goals`, `placement`; `make final-floorplan` |
| Routing | no overflow, no violation | global route 0 overflow, 25.64% of M2 to M7; detailed route 0 violations in 1 h 35 min 40 s, the ECO's in 1 h 43 min 31 s, at fourteen threads; 951,531 um of wire | flow logs, signoff `routing` |
| DRC, LVS | clean | `drc` passes 3 of 3 items (the deck ran 258 rules; GDS equal to the database), its marker list holds 52,075 lines (release 1.6: 46,146 markers in 17 rules that stock blocks break too); LVS passes: 0 shorts, 0 of 91,440 nets open, 0 of 800 ports without their label | signoff `drc`, `lvs` |
| Static IR drop, power | 3% per rail; reported | 2.46% on VDD (17.2 mV), 2.28% on VSS (15.9 mV); 104.3 mW on the workload at TT | signoff `ir`, `power` |
| Bench, coverage, mutants, faults, gate-level, equivalence | pass; 90% lines and branches; 26 of 30, 14 of 20 | 15 of 15 bench items; 100% lines (588 of 588), 99.79% branches (481 of 482); 27 of 30 and 19 of 20 mutants caught; all four faults caught; gate-level bench, equivalence and RTL match pass | signoff |
| Scan, four-state reset | eight chains within 10%; no unknown control output | 986 or 987 flops in each chain (longest 1.001 times the shortest), 18 lockup latches, shift simulation passes all eight; reset simulation passes on the RTL and the routed netlist | `make scan-sim`, `make netlist-checks`, `make reset-sim`, `make reset-sim-netlist` |

### Release 1.6

These are the figures of release 1.6, run layout-3 (commit 8e0c17c,
`make signoff SIGNOFF_ARGS="--record --release"` from a clean checkout and an
empty build folder through the threshold-voltage swap and the own checks,
then `signoff run --record` of the checks that give the record's figures and
the whole `signoff run --release` on the same database; run record *Layout of
the mended RTL with the dense register*), unless a row names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, SS, 5% OCV, 38 ps setup uncertainty, every mode | 1.25 ns | setup +12.2 ps at SS in `func` and `bist` (fetch buffer entry into the length decoder), TT +133.9 ps, FF +182.8 ps; `shift` meets; fetch link +20.9 ps at SS (`fetch_data[36]` to `u_fetch.dense_taken`) | signoff `slack`; fetch link from sign-off's own timing script with one report added |
| Hold at every corner, 10 ps uncertainty | 0 ps | +4.9 ps at FF, +13.2 ps at TT, +25.3 ps at SS | signoff `slack` |
| Port registers near the mean clock arrival | 5% of the period, 62.5 ps | 20.5 ps at SS, 18.4 ps at TT, 19.9 ps at FF; 0 of 1,708 over; clock-pin slew 34.5 ps at TT (limit 60) | signoff `clocks` |
| Clock latency from `clk` (mean over the registers, with the input driver) | given to the chip | 297.0 ps at SS, 232.9 ps at TT, 198.0 ps at FF; skew 96.6 ps | signoff `clocks` figures |
| Slew, capacitance | Liberty and SDC limits | no pin over; worst slew 0.249 ns of 0.32 at SS, worst capacitance 19.09 fF of 23.04 at FF | signoff `electrical` |
| Window rate, windows of at most four starts | one window a cycle (1.0) | 1.0 in the workload run and in the rate run (801 windows in 801 cycles) | signoff `bench`, `goals` |
| Latency with `hop_ready` high | at most 10 cycles | 10 at most over the bench runs (dense and latency run), 5 in the workload | signoff `bench` (`bench_max_latency_cycles`) |
| MOV to and from control and debug registers | length of the prefixes plus 3, register form | control case passes with `hop_ready` high and with backpressure | signoff `bench` |
| Cells | about 50,000 planned, 100,000 bar | 72,697 at synthesis; 77,141 standard cells placed | signoff `size`, `placement` |
| SLVT share | at most 25% of cells | 3.01% of 77,141 (the clock tree, repair's choices and 59 cells from the threshold-voltage swap) | `make netlist-checks` |
| Outline | 1:1.3, long edges west and east, 52% start, die 61,442 to 61,443 um2 | die 217.35 x 282.69 um, core 213.03 x 278.37 um, frozen; 53.9% utilization | signoff `goals`, `placement`; `make final-floorplan` |
| Pin sides, macro orientation, layers | fetch and redirect west, host link east, clock and test south; signals M1-M7, power M8/M9 | floorplan check and pin-order comparison pass; no net above M7 | `make final-floorplan`, `make pin-order-current`, signoff `routing` |
| Routing | no overflow, no violation | global route 0 overflow, 21.29% of M2 to M7 used; detailed route 0 violations in 1 h 20 min 46 s, the ECO's in 1 h 21 min 34 s, at fourteen threads; 790,586 um of wire | flow logs, signoff `routing` |
| DRC | no rule beyond a stock block's | no judged marker in 128 of the die's 638 windows (258 rules); 46,146 markers in 17 rules that stock blocks break too; GDS equal to the database | signoff `drc` |
| LVS, antennas | clean | LVS passes: 0 shorts, 0 of 79,430 nets open, 0 of 800 ports without their label; the kit has no antenna rules | signoff `lvs`, `antenna` |
| Static IR drop | 3% per rail | 2.45% on VDD (17.2 mV), 2.28% on VSS (16.0 mV), at 102.53 mW, pads every 50 um | signoff `ir` |
| Constraints in `func`, `shift`, `bist` | budgets, derates, exceptions | sdc, constrained, exceptions, corners, parasitics pass | signoff |
| Bench, coverage, mutants, faults | every run passes; 90% lines and branches; 26 of 30, 14 of 20 | 15 of 15 items (12 bench runs); 99.8% lines, 99.2% branches; 30 of 30, 20 of 20; all four faults caught (reset, release 1.3's lock rule in lane 3, two macro stuck bits) | signoff |
| Gate-level bench, equivalence, RTL match, structure, crossings | pass | all pass on the synthesized and the routed netlist | signoff |
| Power | reported | 102.53 mW on the workload (macros 86.56 mW, clock 4.16 mW, leakage 2.20 mW) | signoff `power` |
| Scan | eight chains within 10% | 735 or 736 flops in each chain (longest 1.001 times the shortest), 17 lockup latches; shift simulation passes all eight | `make scan-sim`, `make netlist-checks` |
| Four-state reset simulation | no unknown control output | passes on the RTL and on the routed netlist | `make reset-sim`, `make reset-sim-netlist` |
| Hand-off views | read back by the integrator's tools | GDS, netlists, LEF, early and late Liberty at SS/TT/FF, SPEF, SDC of each mode all read back | `make views` |
| Clock insertion delay from the pin (mean over the registers) | given to the chip | 286.2 ps at SS (231.4 to 329.0), 225.3 ps at TT, 192.4 ps at FF; macros 258.0 ps at SS | `make views` |
| Timing models against the block | every port at SS, TT and FF: at most 1 ps optimistic, 10 ps pessimistic | without the input drivers every figure of every port within 0.0 ps at SS, TT and FF (0 outside), clock tree equal to the block's (215.1 to 351.2 ps at SS, 173.1 to 269.9 at TT, 148.6 to 227.9 at FF); with the drivers, reported only: outputs within 0.1 ps, inputs -3.6 to +4.6 ps (35, 44 and 53 earliest allowed arrivals of `fetch_data` more than 1 ps optimistic) | `make views` |
| Supply pins against the IR check's feed points | every feed point on a pin, IR at most 3% | every M9 strap a pin (53 of `VDD`, 54 of `VSS`); all 540 and 425 feed points on a pin | `make views`, signoff `ir` |
| Macro paths at SS | reported | register to macro input +32.1 ps setup (`u_marker.group_entry` to lane 3, bank 3 `addr_in[4]`), macro read data onward +83.2 ps | `make views` |

### Release 1.4, the lock rule's ECO

Run lock-rule-2 (commit 6426172, `make signoff SIGNOFF_ARGS=--record` in a
clean checkout over route-11's build folder, then `signoff run
signoff/lock_rule.toml --release` and `make views-bad`), judged by
`signoff/lock_rule.toml` with the same locked limits. Every row of release
1.3's table above holds for release 1.4 too, with the figures of this table.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off of `signoff/lock_rule.toml` | SIGNOFF PASS | SIGNOFF PASS in `make signoff` (30 checks passed) and from `--release` (31, the record check among them) | signoff |
| Frozen against release 1.3's swapped database | ports, pins, pin order, outline, clock tree, placement kept | all kept; 8 cells added (an `INVx1` and an `OA31x2` a lane), 0 removed, 0 resized, 0 moved | signoff `frozen`, `goals` |
| Nets routed again | at most 100 | 30: the 24 whose connections changed and 6 neighbours that the router's repair moved | signoff `goals` |
| Routing and DRC of the ECO's wires | no violation | router 0 violations after three passes; no marker of the router's rule check on the region; signoff `routing` and `drc` pass (the deck's windows include the new cells) | flow logs, signoff |
| Equivalence and RTL match with the patched RTL | pass | both pass (the patched RTL synthesised to 71,915 cells) | signoff `equiv`, `rtl` |
| Setup at SS, hold at FF | within 2 ps of +11.1 and +9.7 ps | +10.9 ps and +9.7 ps, the same paths | signoff `slack`, `goals` |
| Macro-output path at SS | reported | +37.7 ps (release 1.3: +37.6), the same path (`rd_out[125]` of lane 2, bank 3 to `u_out.head_op[341]`) | `make views` |
| Bench, coverage, mutants, faults on the patched copy | as release 1.3's bars | 15 of 15; 99.7% lines, 99.2% branches; 30 of 30, 20 of 20; 4 of 4 faults, the old rule in lane 3 among them | signoff |
| IR drop, power, cells | 3% per rail | 2.45% VDD, 2.30% VSS; 104.07 mW; 75,054 placed cells | signoff `ir`, `power`, `placement` |
| ECO stage time | under 30 min | 27 min 0 s from the start database to the GDS (edit 4 min 18 s, three routing passes with their rule checks 21 min 37 s, final step and GDS 1 min 5 s; fourteen threads for the sessions, eight for the flow's steps) | flow logs |
| Own checks on the ECO's database | pass | scan shift, four-state reset (copy's RTL and netlist), netlist, floorplan, feed points and pin order pass | `make signoff` |
| Views against release 1.3's | abstract, pin order and supply pins unchanged | LEF and pin order equal; all 540 and 425 feed points on a pin; models within 0.0 ps of the block without drivers, as in 1.3; constraints differ only in the port delays' reference register | `make views` |

## Closed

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
- The last setup miss of release 1.0 (route-7: -2.0 ps on `fetch_data[62]`
  into `u_fetch.ready`, behind the 82 ps hold delay cell that the ECO's hold
  repair had put on the input): 12 of the path's 17 cells were LVT. A
  scripted stage after the ECO (`make vt-swap`, commit cf4ff54) swaps the
  combinational cells of every slow-corner path under 10 ps to their SLVT
  twins on the routed database, which needs no routing, and takes back a
  swap that lowers the worst hold. It swapped 140 cells; setup at SS went to
  +10.7 ps and hold stayed at +9.8 ps.
- Hand-off views, pin order, BIST access sequence, constraints and clock
  latency in the integration notes, the plan as built.
- Clock insertion delay (route-8: 353.3 ps mean at SS from the pin). The
  builder hangs the ungated registers behind delay buffers as deep as the
  deepest clock-gate branch, so the level count follows from the gated
  trees, and each level cost 34 to 41 ps in LVT. The tree is now built in
  SLVT (26 to 31 ps a level): 312.6 ps at SS and 203.9 ps at FF, port
  registers within 13.0 ps of the mean at SS, hold at SS and TT better by
  11.5 and 3.5 ps, for 1.0 mW more clock power at TT.
- The ECO repairs on sign-off's view (extraction and the constraints read
  again on the extracted tree, one procedure with the swap stage). The claim
  of release 1.1 that the ECO counted vias as free was wrong: the flow's
  loader gives the cuts the platform's resistances, and the stage now checks
  them.
- The bench covers a reset 1,000 cycles into a BIST march and redirects at
  the first reset edge and the one after it.
- Timing models (commit e2a1f5a and after): each corner has an early and a
  late model written from the block's own derated timing, with arcs over
  the clock transition and the output load and checks over the data and
  clock transition, so that the early output arrivals and the input checks
  are no longer nominal. The stock model's 4 to 5 ps early `hop_op[0]` came
  from its output table, which adds only what a load adds to the driver's
  own delay and not what it adds through the port wire (17.5 fF there); the
  new tables are measured with the load on the block's port. `make views`
  compares every figure of every port and fails outside -1 to +10 ps, and
  it failed on an arc 2 ps early.
- Supply pins: every M9 strap of a rail, spreading straps included, is a
  pin of the abstract, so every feed point of the IR check lies on a pin,
  which `make views` checks; the feed points and the IR figures are
  unchanged.
- A fault that fails the march of the macro of lane 2, bank 1 alone is
  caught, and the bench's message names that macro and no other; a window,
  a template write and a mode write taken at the edge that first samples
  `rst_n` low are covered in the three reset runs.
- The interface document states the reset rule for the first reset edge
  once, and the plan and the integration notes agree with it.
- Release 1.3 (route-11, commit ecb6883): `make signoff` from a clean
  checkout and an empty build folder and `signoff run --release` both ended
  SIGNOFF PASS; the documents name route-11 for what it measured.
- Release 1.4 (lock-rule-2, commit 6426172): the lock rule as an ECO on
  release 1.3's database. The first run, lock-rule-1 at a604d04, failed
  sign-off on five corner-spacing markers between the ECO's wires and
  neighbours held as special wiring, which the router does not check for
  corner spacing (a probe with `drt::check_drc` found the markers with the
  neighbours ordinary and none with them special). Releasing such a
  neighbour to be routed anew diverged (5, 4, 9 markers). Commit 93cb711
  makes it an ordinary net with its wires in a pass that repairs the last
  pass's database, and three passes left no marker. `make signoff` and
  `signoff run --release` both ended SIGNOFF PASS, and `make views-bad`
  passed on its views.

- The lock rule of release 1.4 is part of the RTL, the model and the forms
  case (commit 2040474), and the fault that keeps release 1.3's rule in lane 3
  patches the checkout's RTL; `make bench` passes all 15 items with coverage,
  mutants and the four faults. Release 1.4 rebuilds from commit 6426172.
- The cause of the closure ECO's lost wires: the extraction of its repair
  session re-encodes every wire in tree order, which the router reads badly;
  a restore of the start's wires keeps the repair's result (ECO trial record).

- The fetch link after the credit change (layout-2 on ddc3fbd: -35.9 ps
  after the tree stage and -52.7 ps in global routing's repair, stopped;
  trial t2 on 5a7a7df: -16.4 ps after the tree stage on nine credit
  endpoints). The dense flag drove a select buffer and the credit and ready
  muxes of six registers after the count's last gate (94 ps at t2's
  placement). It now goes into one register and the queue entries alone,
  and picks `fetch_ready` and adds the rest of a dense window's charge a
  cycle later, with the same behaviour cycle for cycle (commit 9667152;
  `make bench` and `make dense-flag` pass). In run layout-3 the link was
  -2.2 ps at placement, +2.0 ps after the tree stage and -6.9 ps on one
  endpoint after global routing's repair, against the tree stage's mean,
  and the ECO on extracted parasitics left no fetch path among its worst.
- Release 1.4's lock-rule ECO (`eco/lock_rule.*`, `signoff/lock_rule.toml`)
  stays in the tree as it ran at commit 6426172, where `make signoff` runs
  it; main's Makefile does not include it and CI does not run it, since the
  rule is part of main's RTL.
- One idle cycle of the fetch link no longer slows the rest of the stream
  (main, commit 174a34e): the idle case takes every window offered after
  its five idle cycles at once (0.7419 windows a cycle before). The group
  forecast falls again after windows of 12 starts (forecast case 0.5840
  before, 0.9805 now), and the stream of `lea`, `mov imm32` and
  `add imm32` with `90` immediates runs at one window a cycle in the idle
  case (0.84 before). The random case ran at 0.8359 before.

- Every window within 10 cycles and one window a cycle on light streams,
  together (main, commits 4fa7eb3 to 7ed6da2, run record *Latency credit
  with a known bound*). Before, the credit learned a window's group count
  three or four cycles after the transfer and charged the forecast until
  then: windows heavier than it reached 15 cycles (heavy), 16 (turn) and 14
  (mixed), `mov eax, 0xB0909090` repeated ran at 0.3155 windows a cycle
  (imm32) and light windows after windows of 12 starts lost 8 cycles
  (recover). Each of these cases failed on the RTL before and passes now
  (9, 9, 10, 1.0 and one window a cycle after the heavy ones). Release 1.7
  is the layout of this RTL.
- Slew at SS after the ECO (`make signoff` at commit 1424c16:
  `place25619/A` 0.3512 ns and `wire32786/Y` 0.3445 ns, limit 0.32 ns).
  The swap stage's slew step swapped the net's driver, an `HB1xp67` that the
  ECO's design repair had put in as a wire buffer, and the two cells before
  it to SLVT; in run layout-7 no pin is over its limit (worst 0.305 ns of 0.32 at SS). The
  record in `runs/signoff.csv` holds layout-7's figures.

- A window taken in the cycle in which `hop_ready` rises (release 1.7: 11
  cycles with four lanes, 15 with three). A group that the marker had made
  and that waited in the output buffer's second entry while `hop_ready` was
  low was in no term of the credit. The credit now counts it while the
  output buffer's ready is low (`eco/held_group.patch`, release 1.8); the
  latency cases fail on `rtl/` (11 cycles) and pass on the patched copy (10).
- Three lanes (14 cycles with `hop_ready` high). The RTL refuses every lane
  count but 4 and 5 at elaboration, and *Interface of the decode unit*
  accepts those two, with which the credit meets 10 cycles.

## Open items

- Main's netlist fills 55.3% of the frozen core at the floorplan, against
  52% for the netlist of the RTL freeze (the predecode entries hold each
  window's starts and the previous window's completed ones; 84,656 standard
  cells at synthesis against 72,697 in release 1.6). The outline stays
  fixed, as the specification's die-area goal requires, so the floorplan
  check (`scripts/check_floorplan.py`) holds the core to the frozen one and
  that core to 52% of the freeze's area, and reports the netlist's own
  utilization. In layout-7 global routing used 25.64% of M2 to M7 with 0
  overflow, and detailed routing converged in 1 h 35 min 40 s (29,578
  violations after its first iteration) and the ECO's in 1 h 43 min 31 s.
- The ECO's repair session reads extracted parasitics and then adds cells,
  whose nets have none (OpenROAD's EST-0027, "no estimated parasitics"), so
  its design repair judges a new buffer's net without its wire; that is how
  `wire32786`'s net left the ECO over the slew limit. The session also runs
  without the flow's dont-use list, which bars the `*xp*` cells: release
  1.7's netlist holds 11 `HB1xp67` and 67 `HB4xp67` delay cells, all from
  the ECO, `wire32786` among them. The swap stage's slew step stands in; a
  mend of the ECO changes its result and needs a new layout.
- Release 1.7's hand-off views were not read, since its `make signoff`'s
  views step had not ended; release 1.8's are those of run held-group-2.
- In `flow/vt_swap.tcl` the slew step's `slvt_swap` repeats the setup loop's
  own swap (twin lookup, hold check, take-back); the loop does not call it.
  Folding them changes the stage's script and so its stamp.
- The swap stage's own view leaves `scan_en` free, as the flow does, and
  its worst setup in layout-7 was -38.34 ps, from `scan_en` through the
  ECO's hold buffer `hold32796` (`HB4xp67`) into the clock gates' `SE`
  pins. Sign-off holds the scan enable constant in every mode and does not
  judge these paths. The stage swapped 223 cells to SLVT on them, which
  stay.
- The held-group ECO's rule check between routing passes does not judge a
  marker on a net routed again alone whose class the unchanged nets of its
  region also have. In held-group-1 and held-group-2 this left out five markers on
  `net31257`'s own M5 shapes at one via stack, which the router reported
  clean. Sign-off's routing check judged the whole database (see the
  release 1.8 table).
- The latency cases with `hop_ready` low before a transfer run in the
  directed bench (`make latency-cases`), outside the sign-off command's
  bench, since the locked testbench measures latency only with `hop_ready`
  high throughout.
- Four mutants of main's draw survive, and no test can catch them, by the
  reasoning below, which no tool has checked. Survivor 2 changes the
  ModRM slot of a `0F` opcode at position 30 of LA's span (byte 14 of the
  new window), whose ModRM lies past the window, so the start is incomplete
  whatever its displacement. Survivor 26 forces bit 12 of a packet's address
  on the aligner's read port, which no command reads. Survivor 27 forces a
  REX bit of the completed record at byte 1 of a window, which is never
  incomplete, since an instruction from byte 1 that does not fit is too long
  and stops in the window. Control survivor 107 (`access` of lane 3 held
  high) only adds macro reads, as in earlier draws.
- `make signoff` passes `SIGNOFF_ARGS` to one `signoff run`, and the
  command refuses `--record` with `--release` in one run ("CI and releases
  compare figures with the record; write it in a run of your own"), so run
  layout-3's `make signoff` ended with that error and its views step found
  no sign-off folder. The record and the release ran by hand after it, and
  `make views` and `make views-bad` ran on the record run's folder (the same
  database and netlist). The Makefile has no target that runs both.
- The router's first iteration left 22,706 violations with two sites of
  padding (route-12) and the step took 1 h 22 min 22 s; main pads by one site,
  which the window trial measured at 0.29 markers a cell against 0.26.
- The closure ECO still routes every signal net again; the restore of the
  unchanged wires (ECO trial record) is not in `flow/eco.tcl`.
- The tree stage's hold repair by class inserted 506 buffers in layout-3
  (602 in the tree trial, 307 of them at port registers), and hold at FF
  is +4.9 ps at sign-off, against +9.7 ps in release 1.3.
- CI took 32 min 52 s at commit 46ed079 (`.ci/run` with an empty HOME in a
  clean clone, beside run held-group-2), against about 20 minutes; earlier
  52 min 13 s at commit 3199a50, beside layout-6 (synthesis took 14 min 16 s
  of it),
  34 min 53 s at commit 0292aac, 39 min 40 s at caac113, 34 min 50 s at
  4a16fcd and 32 min 54 s at fc6c6db (each beside a layout run),
  38 min 23 s at 38ac7dd and 31 min 22 s on an idle machine at 19c3aad.
- Sign-off's DRC check runs the kit's deck on 128 windows of the die, in
  release 1.6 as in releases 1.3 and 1.4; the rest of the die's wiring is
  judged by the routing check against the technology LEF's rules, not by the
  deck.
- The ECO's rule check between routing passes (`drt::check_drc` over the
  region of the nets routed again) ignores markers between nets that no pass
  changed, as wiring of release 1.3; sign-off's routing check judged the
  whole database.
- The ECO's stage time (27 min 0 s) is a run-record figure with 3 min to
  spare under its 30-minute target; the routing passes, not the edit, take
  most of it, and their number depends on how many neighbours the router
  must move.
- With the constraints' input drivers the models of release 1.6 are up to
  3.6 ps optimistic on the earliest allowed arrival of `fetch_data`
  (release 1.3: 1.8 ps), because a
  top's driver sees the model's input as one capacitance; these figures are
  reported and do not fail the target, which is set without the drivers.
- `make views-bad` ran on release 1.6's views (layout-3): the read-back
  failed on the truncated model, the comparison on the shifted arc and the
  supply check on the lost strap, as they must.
- Release 1.6's `signoff run --release` started beside the record run, once
  that run had passed its timing checks and before it wrote
  `runs/signoff.csv`; its record check, at the end, read the renewed file.
  The record run judged 14 checks (`--only`), so its verdict is PARTIAL; the
  whole set of checks ran in the release run. (Release 1.3's release run
  likewise ran beside its sign-off run, and compared with route-9's figures,
  which `--record` then rewrote unchanged.)
- The fault entries require the bench to fail; the message that names the
  failing macro ("BIST result 8000fdff where 8000ffff is expected, macro 9
  (lane 2, bank 1) fails") was read from release 1.6's `--release` run logs,
  since the sign-off command checks a message only for an own command.
- The netlist read-back of `make views` once exited with an error and no
  message in `shift` mode (trial over route-7's database, while another
  run's router held 31 GB of the 47) and passed when run again; the cause was
  not found.
- Releases 1.3 and 1.4 keep the builder's tree: about 100 ps from the south
  pin to the root over four repeaters and about eight levels below it, of
  which two to four are delay buffers that balance the ungated registers
  against the clock-gate branches. Release 1.6 builds the smaller tree with
  a straight trunk (*Changes of release 1.5*): 286.2 ps mean from the pin at
  SS, against release 1.3's 312.6 ps.
- Sign-off counts each macro at its Liberty power plus the 3 mW of the
  limits, about 5.4 mW, where the requirements assume 3 mW for each macro.
  The IR check passes at the higher figure.
- The lane count stays at 4 (run record *Trial synthesis and the lane
  count*).
- Control mutant 108 of an earlier draw survived and no test was found for
  it; the current draw is caught in full.
- The SLVT tree's clock-power cost (1.0 mW at TT) was read only after the
  run; the comment in `flow/route.mk` gives its leakage alone.
- Detailed routing on this machine took 2 h 38 min at eight threads in
  route-10, against 1 h 04 min in route-9 on the same database and with the
  same violation counts; the cause was not traced. The router now runs at
  fourteen threads, every other stage at eight; route-11's routed database
  equals route-10's (the DEFs written from both are equal).

## Using it

The sign-off tool `signoff` (version 1.6d) is required: it is the project's
sign-off, configured in `signoff/held_group.toml` for release 1.8 and in
`signoff/idu.toml` for the database it starts from, with the specification's limits in
`signoff/idu.limits.toml` and the IR check's feed points in
`signoff/idu.sources.toml`. OpenROAD-flow-scripts is expected in
`$FLOW_HOME` with its ASAP7 platform, and Yosys, OpenROAD, Verilator and
Icarus Verilog on the path.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case check, reset simulation, bench with coverage, mutants and faults, the bench of the held-group ECO's patched copy, the stale-patch check, the latency cases on the patched copy and on `rtl/` (which must fail), flow through global placement with its checks and `signoff run --early`, the scan chains of a stitched stand-in, the stamp test with stand-in tools, and the bad-input runs of the floorplan, constraint, hold-repair, chain and stamp checks |
| `make model` | the reference model's unit tests and a check that the committed cases are current |
| `make bench` | `signoff run` of lock, design, bench, coverage, mutants and faults |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make flow-ci` | the flow through global placement and its checks |
| `make cts`, `make route`, `make gds` | scan stitching and the clock tree, routing, and the final database and GDS of the back-end variant (`ROUTE_VARIANT`, default `route`) |
| `make eco` | repair of the routed database on extracted parasitics, every signal net routed again from its guide, and the ECO's own final database and GDS (variant `eco`) |
| `make vt-swap` | the threshold-voltage swap on the ECO's routed database: every slow-corner path under 10 ps gets its combinational cells in SLVT, then every net over 95% of its slew limit at the slow corner its driver and up to two levels of the cells before it, a swap that lowers the worst hold is taken back, and the variant `vt` gets its final database and GDS without new routing (`build/flow/reports/asap7/idu/vt/vt_swap.txt` lists the swaps) |
| `make scan-sim`, `make reset-sim-netlist`, `make netlist-checks`, `make final-floorplan` | the scan shift simulation, the four-state reset simulation, the SLVT and chain checks and the floorplan check on the final netlist and database |
| `make power-sources`, `make pin-order` | write the IR check's feed points and the pin order of the west and east edges (`doc/pin_order.csv`) from the routed database; the `-current` targets compare them with the committed files |
| `make views` | the hand-off views of the signed-off database in `build/views` (GDS, netlists with and without supply pins, LEF abstract with every M9 strap as a supply pin, early and late Liberty models at SS, TT and FF, SPEF, the SDC of each mode), each read back by OpenROAD or OpenSTA; it fails when a figure of a model lies outside -1 to +10 ps of the block on any port or when a feed point of the IR check lies on no supply pin, and reports the clock latency and the worst macro paths |
| `make hold-classes` | hold endpoints and hold buffers by class on a clock-tree database (`HOLD_DB`) |
| `make hold-repair-bad` | the tree stage's hold repair with the removal of its temporary exceptions disabled, which must stop with FLW-1403 |
| `make route-trial` | the router's first iteration on a window of a placed database (`TRIAL_DB`, default the base placement; x = 45 to 145 um), with its markers by type, layer, unit and the utilization of the bin around each (`build/trial/NAME.txt`) |
| `make unit-image`, `make route-image` | pictures of the routed design, with the cells coloured by unit, and of its layout |
| `make views-bad`, `make pin-order-bad` | the read-back on a truncated Liberty model, on a model with one arc 2 ps early and on an abstract that lost one supply strap, and the pin-order comparison on a changed table, each of which must fail |
| `make held-group` | the held-group ECO on the swap's database: the edit of `eco/held_group.tcl`, routing passes of the changed nets with a rule check of their regions after each, the final database and GDS (variant `held_group`) |
| `make held-group-copy`, `make held-group-synth`, `make held-group-bench` | the patched copy of the sources in `build/held_group/src` (`eco/held_group.patch`), its synthesis for the equivalence check, and its bench with coverage, mutants and faults |
| `make latency-cases`, `make latency-cases-bad` | the directed latency bench on the patched copy (`LATENCY_RTL`), and on `rtl/`, where it must fail |
| `make signoff` | everything from a clean checkout to GDS, through the ECO, the threshold-voltage swap and the held-group ECO, the own checks above, the whole `signoff run` of `signoff/held_group.toml` and the views; `SIGNOFF_VARIANT=vt` builds and judges release 1.7's database with `signoff/idu.toml`, `eco` or `route` an earlier one, and `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` (detailed routing at fourteen threads and every other stage at eight); the release bars need a `signoff run --release` of their own, since the command refuses `--record` with `--release` |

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
