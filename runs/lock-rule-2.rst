Release 1.4 run, the lock rule as an ECO with repair passes
============================================================

Run ``lock-rule-2`` is ``make signoff SIGNOFF_ARGS=--record`` in a clean
checkout of commit 6426172, the second run of release 1.4, followed by
``signoff run signoff/lock_rule.toml --release`` and ``make views-bad`` in
the same checkout. Its build folder was a copy of the one that ``route-11``
built for release 1.3, and every stamp of the frozen stages matched (base,
route, ECO and swap variants all current), so the run started at the lock
rule's ECO on the swap's database (``vt/6_final.odb``).

The ECO routed 30 nets again in three passes and left no marker, and
``make signoff`` ended with every own check passing and ``signoff run
signoff/lock_rule.toml`` at SIGNOFF PASS (30 checks passed; antenna, rebuilt,
levels and record not applicable). After ``make signoff`` had ended, ``signoff run
signoff/lock_rule.toml --release`` on the same database ended SIGNOFF PASS
(31 checks passed, the record check's 16 figures equal to those that
``--record`` had written), and ``make views-bad`` passed on the views.
Release 1.4 is signed off at commit 6426172.

What changed since ``lock-rule-1``
----------------------------------

In ``lock-rule-1`` sign-off's routing check found five corner-spacing
markers between nets that the ECO routed again and neighbours that the
routing session held as special wiring. A probe on that run's database (a
scratch session, not kept in the repository) showed the cause: ``drt::check_drc`` over the three places found all five
markers with every net ordinary, and none once the neighbours were made
special nets with the same shapes, so the router does not check corner
spacing against special wiring. Releasing each such neighbour (its wires
removed and routed anew) diverged in a trial (5, 4 and 9 markers after
passes 2 to 4), since each released net was routed anew and met new held
neighbours.

Commit 93cb711 keeps the neighbour's wires instead. A held net that the
router reports in a violation, or that the router's rule check on the
assembled database finds in a marker with a net routed again, becomes an
ordinary net of the next pass, with its wires. Each pass after the first
starts from the database that the one before assembled, in which every net
has its wires, so the router's first three iterations leave the wired nets
alone and its repair iterations move only what a violation needs. Only the
wires that a pass changed are copied back. The edit, routing and rule check
sessions read the database alone, without timing, and the final step writes
the database, DEF and netlist as the flow's final step does, without its
extraction, drop analysis and pictures, which sign-off and the views make
for themselves (in a trial its DEF and netlist were equal to the flow's).

The edit
--------

The edit is that of ``lock-rule-1`` (the script did not change apart from
reading the database alone): in each lane the one functional load of the
software flag's ``QN`` net that also reads ``lookup``, an ``OA21x2`` whose
input ``B`` is the inverted software flag, takes
``~flags[0] & (~lookup | ~prefix_lock | memory_form)`` from an ``INVx1``
and an ``OA31x2`` on the AT registers' outputs. No cell was removed or
resized, and 164 fill and decap cells around the four gates were removed and
the gaps filled again.

.. list-table::
   :header-rows: 1

   * - Lane
     - Merge gate
     - Cells added (at um)
     - Nets whose connections changed
     - Neighbours routed again
   * - 0
     - ``_127449_``
     - ``lock_rule_0_inverter`` (117.774, 130.950), ``lock_rule_0_term``
       (117.936, 130.680)
     - ``_006623_`` (software), ``_010018_`` (lookup), ``_010024_`` (lock),
       ``_010019_`` (memory form), ``lock_rule_0_memory_form``,
       ``lock_rule_0_software``
     - ``net21579`` (M2 short at a new pin), ``_035819_`` (corner spacing
       to ``net21579``'s repaired wire)
   * - 1
     - ``_126142_``
     - ``lock_rule_1_inverter`` (124.686, 139.320), ``lock_rule_1_term``
       (124.794, 139.860)
     - ``_009869_``, ``_010027_``, ``_010033_``, ``_010028_``, and the two
       new nets
     - ``net21492`` (M2 short at a new pin), ``net21603`` (corner spacing to
       ``_010028_``)
   * - 2
     - ``_124956_``
     - ``lock_rule_2_inverter`` (119.448, 126.090), ``lock_rule_2_term``
       (119.448, 126.630)
     - ``_009877_``, ``_010036_``, ``_010042_``, ``_010037_``, and the two
       new nets
     - none
   * - 3
     - ``_123705_``
     - ``lock_rule_3_inverter`` (122.418, 124.470), ``lock_rule_3_term``
       (122.580, 124.740)
     - ``_006145_``, ``_010045_``, ``_010051_``, ``_010046_``, and the two
       new nets
     - ``_059164_``, ``_019621_`` (corner spacing to ``_010045_``)

Routing
-------

Three passes, each a routing session and a rule check session, at fourteen
threads. The router's violations after each iteration are those of its own
log; the rule check is ``drt::check_drc`` over the region of the nets
routed again, on the assembled database.

.. list-table::
   :header-rows: 1

   * - Pass
     - Ordinary nets
     - Violations after each iteration
     - Nets changed
     - Rule check
     - Time (route, check)
   * - 1
     - the 24 changed nets, without wires
     - 18, 7, 7, 6, 6, 2, 2, 2, 2 (iterations 0 to 7 and 10): two M2
       shorts against ``net21492`` and ``net21579`` at new pins
     - 24
     - 6 markers on the nets routed again: the two shorts, and corner
       spacing against ``_059164_``, ``_019621_`` and ``net21603``; these
       five become ordinary
     - 426 s, 94 s
   * - 2
     - 29, all with wires
     - 12, 12, 12, 1, 1, 0 (iterations 0 to 5)
     - 7: ``_010027_``, ``_010033_`` and the five neighbours
     - 1 marker, against ``_035819_``, which becomes ordinary
     - 405 s, 83 s
   * - 3
     - 30, all with wires
     - 0 (iteration 0)
     - 1: ``_035819_`` (an M3 patch of 4 nm by 18 nm)
     - no marker
     - 177 s, 79 s

So 30 nets were routed again: the 24 whose connections changed and six
neighbours. The stage took 27 min 0 s from the copy of the start database to
the GDS (``lock_rule_start.odb`` to ``6_final.gds``): the copy and the edit with pin
access 4 min 18 s, the three passes and their checks 21 min 37 s (the table
gives each session's own figure, without the flow's start-up), and the
flow's fill step, the final step (20 s) and the GDS 1 min 5 s, at fourteen
threads for the sessions and eight for the flow's steps. The
three passes and their checks repeated those of a trial in the working build
folder at the same thread count (the same nets and markers in each pass).

Sign-off
--------

The own checks of ``make signoff`` passed on the ECO's database: the feed
points and the pin order equal the committed files, the eight chains
shifted through (733 or 734 flops each), the four-state reset simulation
passed on the copy's RTL and on the routed netlist, and the netlist checks
and the floorplan check passed. Excerpt of ``signoff run
signoff/lock_rule.toml --record`` in ``make signoff``::

    PASS  equiv        6 of 6 items passed, 360 s
    PASS  bench        15 of 15 items passed, 366 s
    PASS  frozen       6 of 6 items passed, 445 s
    PASS  coverage     3 of 3 items passed, 450 s
    PASS  slack        54 of 54 items passed, 1094 s
    PASS  rtl          6 of 6 items passed, 1404 s
    PASS  ir           2 of 2 items passed, 1413 s
    PASS  routing      6 of 6 items passed, 2586 s
    PASS  gatesim      24 of 24 items passed, 3023 s
    PASS  mutants      2 of 2 items passed, 3513 s
    PASS  drc          3 of 3 items passed, 4285 s
            note: the deck ran on 128 of the die's 638 windows; --seed draws others
            note: 50150 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       4 of 4 items passed, 201 s
    SIGNOFF PASS idu-lock-rule: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check's figures: 8 cells added, 0 removed, 0 resized, 0 moved,
30 nets routed again. Of the DRC deck's 128 windows, five cover the new
cells and the corner where ``lock-rule-1`` had its M2.S.6 marker (together
x 102.0 to 130.2 um, y 106.4 to 146.9 um), read from the windows' GDS files.
The bench ran 15 of 15 items on the patched copy, with 99.7% of lines and
99.2% of branches, 30 of 30 and 20 of 20 mutants, and 4 of 4 faults
(``lock_rule_lane_3_old`` among them). The whole ``make signoff`` took
2 h 17 min, of which the frozen stages took none (stamps current), the
ECO 27 min, the patched RTL's synthesis (71,915 cells) 8 min, the own
checks and the sign-off run about 1 h 17 min and the views 23 min.

Excerpt of ``signoff run signoff/lock_rule.toml --release --out
build/signoff/lock_rule.release -j 4`` (1 h 18 min, after ``make
signoff`` had ended)::

    PASS  bench        15 of 15 items passed, 366 s
    PASS  frozen       6 of 6 items passed, 395 s
    PASS  slack        54 of 54 items passed, 1179 s
    PASS  routing      6 of 6 items passed, 3080 s
    PASS  mutants      2 of 2 items passed, 3803 s
    PASS  drc          3 of 3 items passed, 4447 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       4 of 4 items passed, 199 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS idu-lock-rule: 31 passed; not applicable: antenna, rebuilt, levels

``make views-bad`` on the views of ``make signoff``: the read-back failed
on the truncated model, the comparison on the shifted arc
(``hop_op[17]`` max rise, model 550.8 against block 552.8 ps) and the supply
check on the lost strap, as they must.

Figures against release 1.3
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``route-11``)
     - ``lock-rule-2``
   * - setup at SS
     - +11.1 ps (``u_marker.group_entry`` to
       ``g_lane[0].u_align.immediate_low[14]``)
     - +10.9 ps, the same path
   * - hold at FF
     - +9.7 ps (``u_length.g_entry[0].value_record[61]`` to
       ``value_record[144]``)
     - +9.7 ps, the same path
   * - macro read data onward, setup at SS (``make views``)
     - +37.6 ps (``rd_out[125]`` of lane 2, bank 3 to
       ``u_out.head_op[341]``)
     - +37.7 ps, the same path
   * - register to macro input, setup at SS
     - +30.4 ps (to ``addr_in[6]`` of lane 3, bank 3)
     - +30.0 ps, the same path
   * - macro paths, hold at FF
     - +57.3 ps in, +162.1 ps out
     - +57.3 ps in, +162.1 ps out
   * - IR drop, VDD and VSS
     - 2.45%, 2.30%
     - 2.45% (17.1 mV), 2.30% (16.1 mV)
   * - power at SS
     - 104.072 mW
     - 104.074 mW
   * - placed cells, wire length
     - 75,046; 735,628 um
     - 75,054; 735,921 um
   * - models against the block (``make views``)
     - 0 figures outside -1.0 to +10.0 ps without the input drivers; 12,
       17 and 14 with them at SS, TT and FF
     - the same counts; clock tree 232.2 to 376.5 ps at SS, as in 1.3

The lock term enters the software flag's register-side input of the merge
gate, so no cell on the macro-output path changed; that path gained 0.1 ps
and the setup path lost 0.2 ps, from the coupling of the new wires beside
their nets.

The views of release 1.4 were compared with release 1.3's (``make views``
of ``route-11``): the abstract (``idu.lef``) and the pin order are equal,
every M9 strap is a supply pin and all 540 and 425 feed points lie on one.
The constraints of each mode differ only in the reference pin of the port
delays, the register whose clock arrival lies nearest the mean at every
corner: ``u_length.g_entry[1].value_record[161]`` in release 1.4 for
``u_fetch.g_entry[0].value[308]`` in release 1.3. The GDS, both netlists,
the parasitics and the timing models differ, as the ECO changes them.

The picture shows the changed region, the new cells outlined in red and the
30 nets routed again in colour by layer (``make lock-rule-image``):

.. image:: lock-rule-2.png
