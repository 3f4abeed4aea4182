Closure ECO with only the changed nets routed again, first trial
================================================================

.. image:: route-11.png
   :width: 300
   :alt: Routed design of run route-11, the trial's start database

The closure ECO repairs the routed database on extracted parasitics and then
routes every signal net again from its guide, which took 1 h 35 min at
fourteen threads in ``route-11`` for 565 nets that the repair changed. The
trial took release 1.4's method (*Release 1.4 run, the lock rule as an ECO
with repair passes*) to the closure ECO: the unchanged nets are held as
special wiring, a held net in a marker of the router or of its rule check
becomes an ordinary net with its wires in the next pass, and only the
changed wires are copied back. It ran on route-11's routed database
(``route/5_route.odb``, the ECO's own start) in a scratch build folder, with
the flow's sessions at six threads while other runs shared the machine. The
scripts of the trial were not committed.

The repair
----------

The repair session, as in ``flow/eco.tcl``, gave exactly release 1.3's
result in 13 min 45 s and 3.9 GB: setup from -26.599 ps to +10.329 ps (TNS
-118.3 ps to 0), hold from +7.094 ps to +12.002 ps on the start's extraction
with estimates for the changed nets, 124 hold buffers, 7 design-repair
buffers, 85 cells resized and 565 nets changed.

Its database is not fit to hold, however. In the database that the session
wrote, 73,963 of the 76,248 wired nets had lost their detailed wires, which
were replaced by wires of global-route form that start on M1 with via stacks
at the centres of the routing cells. The start database has none of them,
and none of the four nets compared was among the 565 changed ones. The
router's rule check over the box of x = 10 to 20 um and y = 145 to 155 um
found 4 markers on the start database and 9,263 on the repaired one. Release
1.3's ECO never showed this, since it then destroyed every wire anyway.
Removing the fill cells, and opening and closing incremental global routing
alone and with one swapped master, left the wires intact, so one of the
repair, extraction or legalization commands of the session replaces them.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - router with its pin access skipped
     - crashed (DRT-0218), since the new cells have no access points
   * - pin access of the whole block, every net ordinary
     - 11 min 4 s at six threads, 48 CPU minutes, 1.1 GB
   * - first routing pass, 71,687 nets held and 4,561 distant nets special
       without wiring
     - violations after its iterations 0 to 4: 1,588, 368, 221, 27, 15, in
       1,975 s, peak 19.4 GB; 8 of the 15 against held nets
   * - rule check of the pass, tiles of up to 50 um
     - about 80 s a tile at 18.3 GB; 314,664 markers (shorts, rectangle-only
       and minimum area) in 6 of 16 tiles, against the wires of global-route
       form, and stopped there

The pass held the replaced wires as obstacles, so its figures do not stand
for the method. Even with sound wires, the repair and pin access alone took
about 25 min at six threads, so the stage's 30 min target needs the router's
fourteen threads and a rule check over far fewer tiles.

Cause of the replaced wires
---------------------------

A bisection of the repair session on route-11's database, step by step with
a digest of each net's wire (its opcodes and data) against the start, found
that the extraction of ``signoff_parasitics`` (``flow/timing.tcl``)
re-encodes every signal net's wire in tree order from its driver pin, so
that it starts on M1 with a via up and splits straight segments where
branches join. The shapes stay the same: 16,781 unchanged nets have another
list of shapes with exactly the same union, via counts and places are
unchanged, and no wire is a global wire. None of the fill removal, the
incremental global routing, the design, setup and hold repairs, the
legalization or the timing report adds a net to that count. The router,
however, reads the re-encoded wires badly: its rule check over the box
above found 9,263 markers on the repaired database and 4 on the start.

The repair session was then given a restore step after its timing report.
It reads the start database into a second database, and for every signal
net outside the changed ones replaces the wire with the start's wire and
drops the stored extraction network. A check compares every net's wire with
the start, in the session and on the written database read back, and fails
on any difference. It failed on the database of the session without the
restore (76,248 nets) and passed with it. With the restore the repair result
equals the one above in every figure (setup, hold, buffers, resized cells,
the list of 565 changed nets, the timing report and the SDC), the session
took 22 min 39 s at four threads (7 min of it pin access) in 5.4 GB, and the
rule check over the same box gave the start's 4 markers.

A routing pass on the restored database, with nets more than 5 um from a
changed net set special without their shapes, ended its first iteration
with 1,734 violations in 14 min 25 s at four threads (18.7 GB) and was
stopped in its second iteration. At six threads the first iteration was at
90% with 1,307 violations after 9 min 47 s when it was stopped at 20 GB. The
pass needs about 19 to 20 GB at any thread count, and its first iteration
leaves as many violations as on the unrestored database (1,588), since they
come from the changed nets themselves. Neither the rule check after the pass
nor fill, the final step or sign-off ran.

What follows
------------

The restore and its check go into the repair session of the ECO once a
whole pass, its rule check and the passes after it have been run on a
restored database, with the router at fourteen threads and about 20 GB
free. Until then the ECO routes every signal net again as before, and the
scripts of these trials stay out of the repository.
