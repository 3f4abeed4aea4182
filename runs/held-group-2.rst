Release 1.8 from an empty build folder
======================================

Run ``held-group-2`` is ``make signoff SIGNOFF_ARGS=--record`` at commit
46ed079 from a clean clone of main and an empty build folder, on a machine
with 15 cores and 47 GB, followed by ``signoff run signoff/held_group.toml
--release``. It rebuilds every stage of release 1.7 (run layout-7) and the
held-group ECO of run ``held-group-1`` (run record *Held group as an ECO*),
then runs the own checks, the whole sign-off and the views. It is release
1.8.

Stages
------

``make signoff`` started at 22:27:52 and ended at 02:15:52 (3 h 48 min),
exit 0. The synthesis of the patched copy (``make held-group-synth``) ran in
the same checkout beside the flow, from 22:28 to 22:36, and ``make
signoff`` found it current (``held_group_synth/1_synth.odb is current``).
Every stage of release 1.7 gave layout-7's figures:

.. code-block:: text

   synthesis        84,672 cells, 7 min 41 s (layout-7: 84,672, 14 min 23 s)
   patched copy     84,534 cells (84,518 standard cells and 16 macros)
   placement        global 4 min 8 s; floorplan check passed (52.0% of the frozen
                    core at the freeze, 55.3% for this netlist)
   tree stage       24 min 46 s; 885 hold buffers (473 and 412)
   global route     13 min 41 s; 25.64% of M2 to M7, 0 overflow; clock slack 19.677 ps
   detailed route   44 min 55 s at fourteen threads, peak 38.1 GB;
                    violations 29,578, 6,132, 4,707, 154, 10, 0
   closure ECO      37 min 18 s of routing; 12 buffers in 9 nets, 93 cells resized,
                    67 hold buffers, 446 nets changed, 90,946 signal nets routed
                    again (violations 29,938, 5,871, 4,545, 195, 4, 3, 3, 0)
   swap             226 cells to SLVT (223 for setup, 3 for slew), none taken back;
                    setup -38.34 ps, hold 4.12 ps in the stage's own view
   held-group ECO   7 min 46 s from the start database to the GDS (01:02:11 to 01:09:57)

The swap stage's lines are layout-7's:

.. code-block:: text

   [INFO FLW-1221] Slew at the slow corner: 2 pins over their limit, worst slack -31.17 against a limit of 320.00.
   [INFO FLW-1224] Slew after the swaps: 0 pins over their limit, 3 cells swapped for slew, worst slack 14.95.
   [INFO FLW-1202] After the swap: setup -38.34 ps, hold 4.12 ps.

The held-group ECO placed the same ten cells at the same places as in
``held-group-1`` and routed the same nets:

.. code-block:: text

   [INFO FLW-1345] fetch_ready gate _086831_ (AOI21x1_ASAP7_75t_SL) at 117774 120960: A1 _005464_, A2 _007353_, B net29104.
   [INFO FLW-1350] 225 fill cells removed around the new cells.
   [INFO FLW-1355] The edit took 34 s.
   [INFO FLW-1315] 0 violations after routing, 0 against held nets.
   [INFO FLW-1328] 22 nets routed again since the start.
   [INFO FLW-1331] 12 markers on the nets routed again; 0 held nets in the router's violations; 6 nets to make ordinary.
   [INFO FLW-1326] 9 nets changed by this pass, copied into held_group_pass.odb: _000005_, u_fetch.owed\[0\], u_fetch.owed\[3\], net29704, _045412_, _071071_, _001546_, u_marker.marked_valid\[0\], u_marker.done_early.
   [INFO FLW-1328] 28 nets routed again since the start.
   [INFO FLW-1339] 511 markers in the regions, 23 classes among unchanged nets, 5 markers on single nets routed again of those classes.
   [INFO FLW-1331] 0 markers on the nets routed again; 0 held nets in the router's violations; 0 nets to make ordinary.

The first routing pass took 117 s and its rule check 43 s, the second 145
and 69 s. The five markers left out are those of ``held-group-1``, on
``net31257``'s M5 shapes. The layout pictures made from this run's final
DEF (``flow/layout_image.py``, ``eco/held_group_image.py``) are equal byte
for byte to ``held-group-1.png`` and ``held-group-1-eco.png``:

.. image:: held-group-1.png
   :width: 300
   :alt: Routed design of release 1.8 (flow/layout_image.py on the final DEF of held-group-2, equal to held-group-1's)

Own checks
----------

All passed on the ECO's database: the feed points and the pin order equal
the committed files, the eight chains shift through (986 flops in seven, 987
in one), the four-state reset simulation passes on the patched copy's RTL
and on the routed netlist, the netlist checks pass (``SLVT share 2.94% of
89161 standard cells, limit 25%``), and so does the floorplan check on the
final database. The latency cases:

.. code-block:: text

   ready_rise, 4 lanes, hop_ready low in cycle 9: worst 10 cycles (window taken in cycle 115, last group shown in cycle 126), 28 of 30 windows qualified, taken in cycles 1 2 6 11 15 19 23 27 31 35 ...
   random, 4 lanes, seed 1: worst 10 cycles (window taken in cycle 19997, last group shown in cycle 20008), 4763 of 7640 windows qualified: pass
   random, 5 lanes, seed 1: worst 10 cycles (window taken in cycle 19979, last group shown in cycle 19990), 5141 of 8076 windows qualified: pass
   3 lanes: elaboration refused (only 4 and 5 lanes meet the latency of 10 cycles): pass
   LATENCY PASS

Sign-off
--------

``make signoff``'s ``signoff run signoff/held_group.toml --record`` ran from
01:14 to 02:03 at four jobs. No lock folder lay beside the clone, so its
lock check was not applicable:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1029 s
   PASS  slack        54 of 54 items passed, 1031 s
   PASS  ir           2 of 2 items passed, 1278 s
   PASS  routing      6 of 6 items passed, 2174 s
   PASS  drc          3 of 3 items passed, 2573 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       4 of 4 items passed, 178 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_window_rate=1 bench_latency_cycles=4 synth_cells=84518 die_area_um2=61443 core_area_um2=59301 cell_area_um2=10857 wire_length_um=9.5169e+05 power_mw=104.34 period_ns=1.25 setup_slack_ns=0.010298 hold_slack_ns=0.004116 timed_endpoints=54913 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS idu-held-group: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

It wrote ``runs/signoff.csv`` at 02:03:09, equal to the file committed in
46ed079 (``git status`` clean). Two ``signoff run signoff/held_group.toml
--release -j 4`` ran in the same checkout, with the lock folder given
beside the clone. The first started at 01:17:48, beside the record run, and
its record check, at 02:04:49, read the file as the record run had written
it. The second started at 02:20:15, after the record run had ended, and is
the release run of 1.8:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        54 of 54 items passed, 1016 s
   PASS  routing      6 of 6 items passed, 2024 s
   PASS  drc          3 of 3 items passed, 2420 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       4 of 4 items passed, 218 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS idu-held-group: 31 passed; not applicable: antenna, rebuilt, levels

It ended at 03:05:03 (44 min 48 s). The first release run ended at
02:04:49 with the same verdict line, lock 2 of 2 and record 16 of 16.

Figures of the sign-off against release 1.7 (run layout-7) and run
``held-group-1``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7
     - held-group-2
   * - setup at SS, ``func`` and ``bist``
     - +10.297 ps
     - +10.298 ps, ``u_fetch.g_entry[0].value[342]`` to
       ``u_length.g_entry[0].value_next_after[23]``
   * - setup at TT, FF; ``shift`` at SS
     - +120.4, +166.3; +4,327.5 ps
     - +120.2, +166.1; +4,332.7 ps
   * - hold at FF, TT, SS
     - +4.1, +9.6, +18.6 ps
     - +4.116, +9.579, +18.604 ps
   * - ``fetch_ready`` output path at SS
     - not read
     - +22.7 ps
   * - worst slew; worst capacitance
     - 0.305 ns at SS (``place25619/A``); 18.16 fF at FF (``wire32786/Y``)
     - the same
   * - static IR drop, VDD and VSS
     - 2.46%, 2.28%
     - 2.4574% (17.2 mV), 2.277% (15.9 mV)
   * - power on the workload at TT
     - 104.34 mW
     - 104.34 mW
   * - cells placed; cell area
     - 89,151; 10,855.2 um2
     - 89,161; 10,857.0 um2
   * - wire
     - 951,531 um
     - 951,689 um
   * - DRC stock markers; LVS nets open
     - 52,075; 0 of 91,440
     - 52,089; 0 of 91,450
   * - bench; lines, branches; mutants; faults
     - 15 of 15; 100%, 99.79%; 27 of 30, 19 of 20; 4 of 4
     - the same, on the patched copy
   * - clock latency at SS, TT, FF; skew
     - not read
     - 320.6, 252.2, 214.8 ps; 108.5 ps

Every figure equals ``held-group-1``'s.

Views
-----

The views step read every view back:

.. code-block:: text

   [INFO FLW-1111] VDD: 53 M9 straps, 540 of 540 feed points on a pin shape.
   [INFO FLW-1111] VSS: 54 M9 straps, 425 of 425 feed points on a pin shape.
   [INFO FLW-1107] idu.lef: 217.350 x 282.690 um, 798 signal pins, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 SLVTN SLVTP.
   [INFO FLW-1104] SS, with the input drivers: 7907 registers, latency min 276.4, mean 320.6, max 384.8, earliest 257.4, latest 411.7 ps.
   [INFO FLW-1104] TT, with the input drivers: 7907 registers, latency min 216.8, mean 252.2, max 299.4, earliest 202.3, latest 320.2 ps.
   [INFO FLW-1104] FF, with the input drivers: 7907 registers, latency min 183.9, mean 214.8, max 253.6, earliest 171.9, latest 271.1 ps.
   with     fetch_data       earliest        -3.6       +0.1   fetch_data[114] fall (model 265.9, block 269.5)
   0 figures outside -1.0 to +10.0 ps without the input drivers, 33 with them
   register to macro input, setup: slack 29.5 ps, u_marker.group_entry$_DFF_P_/QN to g_lane[0].u_lookup.g_bank[0].u_sram.u_macro/wd_in[125]
   macro read data onward, setup: slack 45.9 ps, g_lane[3].u_lookup.g_bank[0].u_sram.u_macro/rd_out[127] to u_out.head_op[475]$_DFFE_PP_/D
   register to macro input, hold: slack 26.4 ps, u_length.g_entry[0].value_bytes[1]$_DFF_P_/QN to g_lane[3].u_lookup.g_bank[1].u_sram.u_macro/wd_in[1]

The last hold line is at FF, the others at SS. The figures with the input
drivers are reported and do not fail the target, which is set without them
(README, "Open items").

Not checked
-----------

- The record run's lock check was not applicable in its clone; both release
  runs compared the lock (2 of 2).
- ``make views-bad`` was not run on these views.
- The five single-net markers on ``net31257`` were not judged by the ECO's
  rule check; sign-off's routing and drc checks passed with them in place.
- CI ran at 46ed079 in a clean clone with an empty HOME beside this run and
  passed in 32 min 52 s.
