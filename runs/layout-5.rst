Layout of the registered dense-flag counts
==========================================

Run ``layout-5`` is ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of commit caac113 and an empty build folder. The RTL is main's
latency credit (run record *Latency credit after an idle cycle*) with the
dense-window flag's counts registered at the transfer and the flag formed
from them in the next cycle; the flow is layout-4's without the tree
stage's skew step for the dense registers, and synthesis maps the count and
the new registers' bound cones for delay. No release can be made from this
RTL while the latency goal stands in ``signoff/pending``, so the run is to
see whether the fetch link closes.

Fetch link
----------

Layout-4 missed setup by 21.054 ps at SS on the link into the queue
entries' dense bit, and by 6.2 ps into ``dense_taken``. Both took the whole
flag, about 600 ps of logic behind the 560 ps input delay. In layout-4's
database ``fetch_ready``, which the flag selects in the next cycle, had
410.2 ps of slack at SS (OpenSTA on sign-off's parasitics and constraints).
At commit caac113 the one-byte count with the window's push, the six pair
sums of the long-byte bound, the tail bound and the run bound's two pair
counts go into 39 registers at the transfer, and the flag's last sum levels
and refutation are formed from them in the next cycle. With ideal wires at
SS on the synthesized netlist the link's worst path read +132.3 ps
(``fetch_data[44]`` to ``u_fetch.cost_taken[11]``), against -41.1 ps for
layout-4's RTL. Every one of the twelve bench runs gives the same trace
(fetch, group and response cycles) at d154911 and caac113, and ``make
dense-flag`` the same figures.

.. list-table::
   :header-rows: 1

   * - Stage
     - layout-4
     - layout-5
   * - synthesis, cells
     - 72,494
     - 71,544
   * - placement, worst setup
     - -2.5 ps (the entries' dense bit)
     - -1.7 ps (``fetch_data[91]`` to ``u_fetch.dense_candidate``, one endpoint)
   * - tree stage, after its repair
     - -23.6 ps
     - +17.2 ps
   * - global route, after its repair
     - -37.4 ps, 0 overflow, 21.30%
     - +19.2 ps (``fetch_data[78]`` to ``u_fetch.cost_taken[18]``), 0 overflow, 20.67% of M2 to M7
   * - detailed route
     - 0 violations, 1 h 16 min 26 s
     - 0 violations, 1 h 29 min 29 s (23,836 after the first iteration), 767,725 um of wire
   * - ECO on extracted parasitics
     - -18.8 to +10.0 ps
     - -15.6 ps (TNS -61.1 ps; 88 endpoints within its 20 ps margin) to +10.2 ps (21 cells resized, 13 buffers for slew and capacitance, 5 hold buffers)

.. image:: layout-5-place.png
   :width: 300
   :alt: Placed design of layout-5: macros blue, flip-flops red, buffers and inverters green, other logic dark grey (flow/layout_image.py on the placement's DEF)

After the ECO
-------------

The ECO's routing of every signal net from its guide ended with 0
violations in 1 h 19 min 52 s (23,263 after its first iteration). On the
routed database, with the extraction and constraints that sign-off's view
uses, the threshold-voltage swap found setup at -11.98 ps (``hop_ready`` to
``u_out.head_op[291]``) and hold at +3.45 ps, swapped 79 cells to SLVT in
two passes and ended at +9.03 ps. The netlist checks count 73,620 standard
cells, 2.06% of them SLVT.

.. code-block:: text

   [INFO FLW-1200] Before the swap: setup -11.98 ps, hold 3.45 ps.
   [INFO FLW-1206] Pass 1: 39 paths under 10.0 ps, 79 cells swapped, worst setup 9.03 ps.
   [INFO FLW-1206] Pass 2: 2 paths under 10.0 ps, 0 cells swapped, worst setup 9.03 ps.
   [INFO FLW-1201] 79 cells swapped to SLVT, 0 taken back for hold.
   [INFO FLW-1202] After the swap: setup 9.03 ps, hold 3.45 ps.

.. image:: layout-5.png
   :width: 300
   :alt: Routed design of layout-5 after the swap, filler cells included (flow/layout_image.py on the final DEF)

Sign-off's slack check
----------------------

``signoff run signoff/idu.toml -D variant=vt --only slack --out
build/signoff/l5slack`` on the swap's database, beside the run's own
``signoff run``:

.. code-block:: text

   FAIL  slack        54 of 55 items passed, 727 s
           fail pending/setup/*/SS: nothing fails under the pending row idu:slack:setup/*/SS: remove the row
   figures: period_ns=1.25 setup_slack_ns=0.010224 hold_slack_ns=0.003454

Every timing item passes; the one failure asks for layout-4's pending row
to go, and it has gone from ``signoff/pending``. Worst setup is +10.224 ps
at SS in ``func`` and ``bist``, from the fetch buffer's head entry into the
length decoder (``u_fetch.g_entry[0].value[102]`` to
``u_length.g_entry[0].value_next[42]``), as in layout-3. The link's worst
path at SS is +20.8 ps (``fetch_data[51]`` to
``u_fetch.pair_high_taken[2]``). Worst hold is +3.454 ps at FF, on a scan
path inside the predecode buffer (layout-4: +4.918 ps). TT and FF setup
read +107.8 and +158.4 ps (``hop_ready`` to ``u_out.head_op[291]``).

Own checks and where it stopped
-------------------------------

The own checks of ``make signoff`` passed on the swap's database: feed
points (540 of ``VDD``, 425 of ``VSS``) and pin order equal to the committed
files, scan shift on all eight chains (739 or 740 flops), four-state reset
on the RTL and the netlist, the netlist checks and the floorplan check. The
run's own ``signoff run`` had passed lock, size, placement, structure,
design, grid, equivalence, crossings, coverage, LVS, macros, bench,
electrical, parasitics, corners, RTL match, power, exceptions, clocks,
constrained, sdc, IR drop, routing and the gate-level bench when this record
was last written. Its slack check failed only on the item above: that run
reads the pending file of commit caac113, which still held layout-4's row.
Its other checks (DRC, antenna, goals and the rest), the record and the
views had not finished. Its verdict cannot be a pass while the latency goal
stands in ``signoff/pending``. The build folder keeps every stage.
