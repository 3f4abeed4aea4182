Release 1.4 attempt, the lock rule as an ECO
============================================

Run ``lock-rule-1`` is ``make signoff SIGNOFF_ARGS=--record`` in a clean
checkout of commit a604d04, the first run of release 1.4. Its build folder
was a copy of the one that ``route-11`` built for release 1.3, and every
stamp of the frozen stages matched (base, route, ECO and swap variants all
current), so the run started at the lock rule's ECO on the swap's database
(``vt/6_final.odb``). The ECO ended with no router violation, and every own
check and every sign-off check but one passed. Sign-off's routing check
failed on five corner-spacing markers between nets that the ECO routed again
and held neighbours, so release 1.4 is not signed off, and ``signoff run
--release`` was not run.

The edit
--------

The rule adds "``F0`` without the memory form" to the software flag.
``prefix_lock``, ``memory_form``, ``lookup`` and ``flags[0]`` are AT
registers, a cycle ahead of the template, and in each lane the synthesised
netlist merges the template's pass into the software flag in one ``OA21x2``
whose input ``B`` is the inverted software flag. The script finds that gate
as the one functional load of the flag's ``QN`` net that also reads
``lookup``, and gives its ``B`` input
``~flags[0] & (~lookup | ~prefix_lock | memory_form)`` from an ``INVx1`` and
an ``OA31x2`` on the registers' outputs. The gate's late input from the
macro keeps its cell and its arc, so the new cells sit on register paths
only. No cell was removed or resized, and 164 fill and decap cells around
the four gates were removed and the gaps filled again.

.. list-table::
   :header-rows: 1

   * - Lane
     - Merge gate
     - Cells added (at um)
     - Nets whose connections changed
   * - 0
     - ``_127449_``
     - ``lock_rule_0_inverter`` (117.774, 130.950), ``lock_rule_0_term``
       (117.936, 130.680)
     - ``_006623_`` (software), ``_010018_`` (lookup), ``_010024_`` (lock),
       ``_010019_`` (memory form), ``lock_rule_0_memory_form``,
       ``lock_rule_0_software``
   * - 1
     - ``_126142_``
     - ``lock_rule_1_inverter`` (124.686, 139.320), ``lock_rule_1_term``
       (124.794, 139.860)
     - ``_009869_``, ``_010027_``, ``_010033_``, ``_010028_``, and the two
       new nets
   * - 2
     - ``_124956_``
     - ``lock_rule_2_inverter`` (119.448, 126.090), ``lock_rule_2_term``
       (119.448, 126.630)
     - ``_009877_``, ``_010036_``, ``_010042_``, ``_010037_``, and the two
       new nets
   * - 3
     - ``_123705_``
     - ``lock_rule_3_inverter`` (122.418, 124.470), ``lock_rule_3_term``
       (122.580, 124.740)
     - ``_006145_``, ``_010045_``, ``_010051_``, ``_010046_``, and the two
       new nets

Routing
-------

Only the changed nets are routed. Every other net is held as special
wiring, rebuilt from its own wire, so that neither router touches it, and
each pass's violations against a held net release that net for the next
pass. The first pass routed the 24 changed nets and ended with two M2 shorts
against ``net21492`` and ``net21579``, at the new pins of lanes 1 and 0. The
second routed 26 and ended clean. The router returns the held nets without
wires, so the 26 routed wires are copied into the edit's database, in which
every other wire is the swap's.

.. list-table::
   :header-rows: 1

   * - Pass
     - Nets routed
     - Violations after each iteration
     - Time
   * - 1
     - 24
     - 18, 7, 7, 6, 6, 2, 2, 2, 2 (iterations 0 to 7 and 10)
     - 6 min 48 s
   * - 2
     - 26
     - 38, 8, 7, 5, 5, 0
     - 6 min 32 s

The stage took 24 min 36 s from the copy of the start database to the GDS:
the edit with pin access 4 min 17 s, the two passes, and the final report
and GDS 6 min 54 s, at fourteen threads for the sessions and eight for the
flow's steps.

Development trials on the same database, before this run:

- The flow's own incremental route on the whole database (incremental
  global route, wires of the changed nets removed, detailed route) took
  23 minutes for its first pass and found 259 violations across the die,
  away from the edit, so it would have routed far more than the changed
  nets; it was stopped in its second pass.
- Releasing every net with wiring over a new cell (178 nets with a margin,
  52 without) made the route harder (815 and 207 violations after the first
  iteration) and was dropped for the release by marker.
- With the nets held, the router's write-back of access points crashed
  (signal 11 in ``dbITerm::setAccessPoint``); pin access now runs in the
  edit session, while every net is ordinary. A second detailed route in one
  session stopped with DRT-0053, so each pass is a session of its own.

Sign-off
--------

The own checks passed on the ECO's database: the feed points and the pin
order equal the committed files, the eight chains shifted through, the
four-state reset simulation passed on the copy's RTL and on the routed
netlist, the netlist checks and the floorplan check passed. Excerpt of
``signoff run signoff/lock_rule.toml``::

    PASS  equiv        6 of 6 items passed, 324 s
    PASS  frozen       6 of 6 items passed, 443 s
    PASS  slack        54 of 54 items passed, 1058 s
    PASS  rtl          6 of 6 items passed, 1233 s
    PASS  ir           2 of 2 items passed, 3194 s
    FAIL  routing      5 of 7 items passed, 3391 s
            fail rules/Corner_Spacing/M2: 2 in .../routing/violations.txt: _010028_ and net21603 at 124.733 139.383 um, _010045_ and _059164_ at 122.645 124.605 um
            fail rules/Corner_Spacing/M3: 3 in .../routing/violations.txt: _010045_ and _019621_ at 122.607 124.602 um, _010045_ and _059164_ at 122.643 124.602 um, net18865 and net21492 at 136.395 116.347 um
    PASS  gatesim      24 of 24 items passed, 3583 s
    PASS  mutants      2 of 2 items passed, 4168 s

The router does not see corner spacing to the wiring that is held as
special nets. Its own rule check (``drt::check_drc``) on the assembled
database finds the same five markers, beside markers among untouched nets
that sign-off does not judge, so commit f480806 runs that check over the
region of the nets routed again after each pass and releases the held net
of each marker for the next pass. On this run's database the check released
``_059164_``, ``_019621_``, ``net21603`` and ``net18865`` and failed, as it
must. In a trial of f480806 in the working build folder, passes 1 and 2 went
as in this run, the check released the same four nets, pass 3 routed 30 nets
with no router violation, and the check then found four markers against
four other held neighbours (``g_lane[0].u_align.read_bytes[165]``,
``net21573``, ``net19177``, ``net21375``). The release by marker did not
converge: pass 4 routed 34 nets clean for the router, and the check found
nine markers against nine more held nets, so the make recipe stopped after
its fourth pass with no database, and no sign-off check ran. Holding the neighbours in a way that the
router checks for corner spacing, or releasing the held nets beside every
routed wire at once, has not been tried.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``route-11``)
     - ``lock-rule-1``
   * - setup at SS
     - +11.1 ps
     - +10.9 ps, the same path (``u_marker.group_entry`` to
       ``g_lane[0].u_align.immediate_low[14]``)
   * - hold at FF
     - +9.7 ps
     - +9.7 ps, the same path
   * - IR drop, VDD and VSS
     - 2.45%, 2.30%
     - 2.45%, 2.30%

The setup path is unchanged; its nets read up to 45 aF more (``place22527``
drives 24.016 fF for 23.971), since the new wires run beside them, and the
arrival is 0.1 ps later. The figures this record leaves out (power, cells,
the macro-output path, the models) were not read from this run.

The picture shows the changed region, the new cells outlined in red and the
26 nets routed again in colour by layer (``make lock-rule-image``):

.. image:: lock-rule-1.png

The ECO's routing was mended after this run (commit 93cb711: a neighbour in
a violation becomes an ordinary net, with its wires, of a pass that repairs
the last pass's database); run ``lock-rule-2`` is release 1.4's run.
