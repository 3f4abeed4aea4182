Threshold-voltage swap on the routed database, release 1.1
===========================================================

Run ``route-8`` is the release run of commit 4cd85d3: a clean checkout and an
empty build folder through ``make signoff SIGNOFF_ARGS=--record`` at eight
threads, then ``signoff run signoff/idu.toml -D variant=vt --release``.
Against ``route-7`` the flow adds one stage after the ECO, ``make vt-swap``
(``flow/vt_swap.tcl``, variant ``vt``), which ``make signoff`` now judges.

The checkout was cloned at commit 3265af0, where ``make signoff`` started. It
was brought to commit 4cd85d3 during the first detailed routing, before any
stage or check read the three files that differ: ``flow/vt_swap.tcl`` (the
swap is made on a second copy of the database, cf4ff54), ``scripts/views.mk``
(the folder argument of ``make views``, which ``make signoff`` reads again in
a make of its own) and ``signoff/pending`` (emptied). The top-level makefiles
that ``make`` had read at the start are the same in both commits. Every file
that a stage or a check read is therefore that of 4cd85d3.

Cause of the last miss
----------------------

``route-7`` ended at -2.0 ps at SS on one endpoint, ``fetch_data[62]`` into
``u_fetch.ready``. Its path was read in OpenSTA on sign-off's parasitics: of
the 17 cells from the input buffer to the register, 12 were LVT, among them
the input buffer, the 82 ps hold delay cell that the ECO's hold repair had put
on the input net, and the last two ``AO21`` before the register. SLVT was
1.99% of the cells against the 25% that the requirements allow.

A cell and its SLVT twin have the same footprint and pins, so a swap needs
neither placement nor routing. The stage reads the ECO's routed database,
extracts it with the rules that sign-off uses and the platform's via
resistances (the technology LEF gives the cuts none), and reads the
constraints again on the extracted tree, so that each port budget counts from
the register nearest the mean as at sign-off. It then swaps the combinational
cells of every slow-corner path under 10 ps to SLVT, and takes a swap back if
the worst hold slack, with the scan enable free, falls below where it stood.
The hold slack of a swapped path may therefore fall, but not below the worst
hold slack of the design before the swap.

Trials on the database of ``route-7``
-------------------------------------

Both trials ran in the build folder of ``route-7``, where the stamps held
every stage up to the ECO.

- Commit 3265af0 read the path at -2.54 ps before the swap (sign-off: -1.96
  ps; the constraint file written at the clock-tree stage had read -7.86 ps,
  because its reference register launched ``fetch_data`` 5.9 ps later). One
  pass swapped 140 cells, none was taken back, and a second found no path
  under 10 ps: setup +10.70 ps, hold +9.79 ps. Sign-off agreed on the slack
  (setup +10.7 ps at SS, hold +9.8 ps at FF) but failed routing, DRC and LVS:
  27,208 M2 and 2,260 M3 minimum-area markers of the router's check, 34,498
  ``V1.M2.EN.2`` and 1,068 ``M2.S.6`` markers of the deck, three spacing
  violations, and three M2 shapes of the database missing from the GDS. The
  database had been written from the session in which extraction had run.
  What extraction changed in its wires was not traced; a copy that
  extraction never read streams clean (next trial).
- Commit cf4ff54 makes the same swaps on a second copy of the routed database,
  read as the ECO wrote it, and writes that copy. Sign-off then passed every
  check (DRC with no judged marker and 50,259 markers in rules that stock
  blocks break too, LVS, routing with 0 of 76,973 nets open, setup +10.7 ps,
  hold +9.8 ps); the one failure left was the pending row of the miss, under
  which nothing failed any more.

Run route-8
-----------

Every stage up to the ECO gave what it gave in ``route-7``: 72,010 cells at
synthesis, 13.8 minutes for the tree stage, global routing without overflow,
detailed routing to no violation in 1 h 16 min (``route-7``: 1 h 07 min; this
time the trials' sign-off runs and a CI run shared the machine), the ECO at
-15.75 ps before its repair with 103 hold buffers after it, and its routing to
no violation in 1 h 17 min. The swap stage read -2.54 ps and +9.79 ps, swapped
the same 140 cells in one pass and took none back, and ended at +10.70 ps. Its
database, netlist and DEF are byte for byte those of the second trial.

The swaps by cell type (``build/flow/reports/asap7/idu/vt/vt_swap.txt``):
15 ``BUFx2``, 13 ``OA21x2``, 10 ``AND4x1``, 9 ``AND2x2``, 8 ``AO21x1``,
7 ``AND3x1``, 6 ``OA211x2``, 6 ``NOR2x1``, 5 ``XNOR2x2``, 5 ``OR3x1`` and
56 of other types, among them the hold delay cell ``hold26020``
(``HB4xp67``) on ``fetch_data[62]``. SLVT is now 2.18% of the 75,206 standard
cells.

Every own check passed: eight chains shifted through, the four-state reset
simulation on the RTL and the routed netlist, SLVT 2.18% with the chains
within 1.001 and 5,868 of 5,868 scan flops on a chain, floorplan, feed
points and pin order. ``signoff run`` ended::

    PASS  slack        54 of 54 items passed, 640 s
    PASS  drc          3 of 3 items passed, 1892 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS idu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock check was not applicable there, because the checkout had no folder
of locked files beside it; the release run below had one, and its lock check
passed. The views
were built and read back, and their reports are byte for byte those of the
second trial. ``make signoff`` took 4 h 12 min.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-7``, after the ECO
     - ``route-8``, after the swap
   * - setup at SS
     - -2.0 ps, 1 endpoint (``fetch_data[62]`` to ``u_fetch.ready``)
     - +10.7 ps (``u_fetch.g_entry[1].value[53]`` to
       ``u_length.g_entry[0].value_next[217]``)
   * - worst setup from the ``fetch_*`` inputs at SS
     - -2.0 ps
     - +42.8 ps (``fetch_data[62]`` to ``u_fetch.g_entry[1].value[344]``)
   * - setup at TT, FF
     - +120.8, +168.5 ps
     - +120.8, +168.5 ps
   * - hold at FF, TT, SS
     - +9.8, +14.4, +16.3 ps
     - +9.8, +14.4, +16.3 ps
   * - port registers about the mean at SS (limit 62.5 ps)
     - 19.6 ps
     - 19.6 ps
   * - clock latency at SS, mean from the pin
     - 353.3 ps
     - 353.3 ps
   * - standard cells, SLVT share
     - 75,206, 1.99%
     - 75,206, 2.18%
   * - power at TT, leakage
     - 103.07 mW
     - 103.08 mW, leakage 2.18 mW
   * - IR drop VDD, VSS
     - 2.45%, 2.29%
     - 2.45%, 2.29%

DRC (no judged marker, 50,259 markers in rules that stock blocks break too),
LVS, routing (0 of 76,973 nets open), slew, capacitance, clocks, IR and every
function check pass. The run's figures are recorded in ``runs/signoff.csv``,
and ``signoff/pending`` is empty.

Release 1.1
-----------

``signoff run signoff/idu.toml -D variant=vt --release`` on the same
database, in the same checkout with its new ``runs/signoff.csv`` and with the
locked files beside it, ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        54 of 54 items passed, 658 s
    PASS  drc          3 of 3 items passed, 1958 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS idu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.1 is this database, of commit 4cd85d3, which carries the tag
``v1.1``; it is signed off. Release 1.0 (tag ``v1.0``, run ``route-7``) stays
as it was.

The picture colours the cells of the swap's database by unit; the routed
layout of ``route-8`` draws the same picture as that of ``route-7``, since the
swap changes no shape:

.. image:: route-8-units.png

.. image:: route-8.png
