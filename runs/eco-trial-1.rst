Closure ECO with only the changed nets routed again, first trial
================================================================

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

What follows
------------

The ECO keeps routing every signal net again until the command that
replaces the unchanged nets' wires is found and the repair's database keeps
them. A bisection of the repair session on route-11's database, one command
at a time with a count of the nets whose wires changed, is the next step.
