SLVT clock tree and the ECO on sign-off's view, release 1.2
===========================================================

Run ``route-9`` is the release run of commit 8cb7d61: a clean checkout and an
empty build folder through ``make signoff SIGNOFF_ARGS=--record`` at eight
threads, with the locked files beside the checkout, then ``signoff run
signoff/idu.toml -D variant=vt --release``. The RTL, the synthesis and the
placement are those of ``route-8``. Two flow changes follow from its open
items.

Clock tree
----------

In ``route-8`` the registers were clocked 353.3 ps after ``clk`` on average
at SS. The sign-off path of ``u_fetch.ready`` shows where it goes: 100 ps
from the south pin over four SLVT repeaters to the root buffer at the middle
of the core, then seven ``BUFx12_ASAP7_75t_L`` levels and one repeater of 29 to 41 ps
each.
The builder takes the 17 clock gates as sinks with an insertion delay of
their own, builds a small tree to them and hangs the tree of the 1,204
ungated registers on it behind delay buffers (``CTS-0033``, 17 inserted),
so that an ungated register lies as deep as the deepest gated branch. The
level count follows from that balance, and each level costs what the buffer
costs.

The tree is now built from ``BUFx12_ASAP7_75t_SL``, and the buffers that the
project's hooks add to it (the early-gate, window, macro-tap and fetch-skew
buffers) take the tree's threshold voltage too (``clock_master`` in
``flow/timing.tcl``). A level now costs 26 to 31 ps at SS. On the same
placement the flow's estimate of the mean register arrival after the tree
fell from 402.3 to 356.3 ps at SS and from 243.7 to 227.9 ps at FF.

ECO
---

``flow/eco.tcl`` extracted the routed database and repaired it on the
constraint file of the tree stage, whose port budgets count from the
reference registers chosen before routing. The extraction and the reading of
the constraints on the extracted tree, which the swap stage of ``route-8``
had added for itself, are now one procedure in ``flow/timing.tcl``
(``signoff_parasitics``) that both stages call. The ECO thus repairs the
paths that sign-off reads. Reading the swap stage again showed that the
flow's loader already gives the cut layers the platform's via resistances,
so the resistances it set were the same values, and the ECO never counted
vias as free, as the README of release 1.1 said. The procedure now only
checks the resistances and stops on a cut without one (it stopped with
``FLW-1203`` on a database whose V3 was set to 0). On ``route-8``'s swap
database it read the same -2.54 ps and +9.79 ps as that run's swap stage.

The run
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``route-8``
     - ``route-9``
   * - tree stage: mean register arrival, SS, flow's estimate
     - 402.3 ps
     - 356.3 ps
   * - tree stage: port registers about the mean at SS, after the window
     - -9.0 to +16.7 ps
     - -7.7 to +14.0 ps
   * - tree stage: fetch-skew buffers kept
     - none (every strength passed 22 ps)
     - five ``BUFx2_ASAP7_75t_SL``, 17.1 to 17.2 ps after the mean
   * - tree stage: hold buffers
     - 1,631 (counted on ``route-7``'s equal database)
     - 1,497 (1,170 on scan connections, 288 on port registers, 39 between
       functional registers)
   * - tree stage: setup and hold after repair, flow's estimate
     - +19.9 ps, +8.5 ps
     - +13.9 ps, +11.8 ps
   * - global route: overflow, setup after repair
     - 0, +1.1 ps
     - 0, +9.1 ps
   * - detailed route: violations, time
     - 0, 1 h 16 min
     - 0, 1 h 04 min
   * - ECO: setup before repair and after its global routing, hold buffers,
       nets changed
     - -15.8 and +0.5 ps (on the tree stage's constraint file), 103, 600
     - -26.6 and +10.3 ps (on sign-off's view), 124, 565
   * - ECO: detailed route violations, time
     - 0, 1 h 17 min
     - 0, 1 h 05 min
   * - swap stage: setup before and after, cells swapped
     - -2.54 and +10.70 ps, 140
     - -1.62 and +11.07 ps, 134 (none taken back)

The ECO's figure before repair is not comparable between the runs, since
``route-8`` read it on the tree stage's constraint file.

Sign-off
--------

``make signoff`` ran every own check to a pass: eight chains shifted through,
the four-state reset simulation on the RTL and the routed netlist, SLVT
2.83% of 75,046 standard cells with 5,868 of 5,868 scan flops on a chain,
the floorplan, the feed points and the pin order. ``signoff run`` ended::

    PASS  slack        54 of 54 items passed, 531 s
    PASS  clocks       15 of 15 items passed, 1268 s
    PASS  drc          3 of 3 items passed, 2221 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS idu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-8``
     - ``route-9``
   * - setup at SS
     - +10.7 ps (``u_fetch.g_entry[1].value[53]`` to
       ``u_length.g_entry[0].value_next[217]``)
     - +11.1 ps (``u_marker.group_entry`` to
       ``g_lane[0].u_align.immediate_low[14]``)
   * - setup at TT, FF
     - +120.8, +168.5 ps
     - +107.3, +146.8 ps
   * - hold at FF, TT, SS
     - +9.8, +14.4, +16.3 ps
     - +9.7, +17.9, +27.8 ps
   * - mean register clock arrival, sign-off, SS / TT / FF
     - 361.5 / 271.9 / 221.4 ps
     - 321.1 / 248.3 / 208.2 ps
   * - port registers about the mean, SS / TT / FF (limit 62.5 ps)
     - 19.6 / 12.4 / 12.4 ps
     - 13.0 / 13.8 / 14.6 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 39.1 ps
     - 32.5 ps
   * - standard cells, SLVT share
     - 75,206, 2.18%
     - 75,046, 2.83%
   * - power at TT, of it clock and leakage
     - 103.08 mW, 5.02 and 2.18 mW
     - 104.07 mW, 6.02 and 2.20 mW
   * - IR drop VDD, VSS
     - 2.45%, 2.29%
     - 2.45%, 2.30%
   * - DRC markers in rules that stock blocks break too, judged markers
     - 50,259, 0
     - 50,131, 0

The views were built and read back (``make views``). Their latency from the
pin is 312.6 ps at SS, 242.5 ps at TT and 203.9 ps at FF for the registers
and 277.5 ps at SS for the macros (``route-8``: 353.3, 266.2, 217.3 and
315.0 ps). ``make signoff`` took 3 h 47 min.

The SLVT tree costs 1.0 mW of clock power at TT, more than its leakage
(about 50 uW) suggested when it was chosen. The worst setup path now starts
at the marker's group flag, whose clock gate lies 356 ps from the pin, and
fans out over two ``BUFx3`` to the aligners.

Release 1.2
-----------

``signoff run signoff/idu.toml -D variant=vt --release`` on the same
database, in the same checkout with its new ``runs/signoff.csv`` and the
locked files beside it, ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        54 of 54 items passed, 540 s
    PASS  drc          3 of 3 items passed, 2045 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS idu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.2 is this database, of commit 8cb7d61, which carries the tag
``v1.2``; it is signed off. Releases 1.1 (``v1.1``, ``route-8``) and 1.0
(``v1.0``, ``route-7``) stay as they were.

The picture colours the cells of the swap's database by unit. The placement
is that of ``route-8``:

.. image:: route-9-units.png

.. image:: route-9.png
