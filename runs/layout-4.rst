Layout of the credit change
===========================

Run ``layout-4`` is ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of commit d154911 and an empty build folder, the first layout of
main's RTL after release 1.6: the latency credit without the extra group
after an idle cycle, the forecast that falls after two lighter windows, and
the dense flag's bound over bytes 12 to 15 (run record *Latency credit after
an idle cycle*). The flow, its hooks and its thread counts are release 1.6's,
apart from ``topo`` in ABC's delay script. No release can be made from this
RTL while the latency goal stands in ``signoff/pending``, so the run is to
see whether the new logic closes.

Fetch link
----------

The first try, at commit 71c6800, chained the tail's bound as a third level
of the long-byte sum. It ended placement at -64.4 ps on the queue entries'
dense bit (``fetch_data[85]`` to ``u_fetch.g_entry[1].value[344]``), against
-2.2 ps in layout-3, and was stopped there. With ideal wires in OpenSTA at SS
on the synthesized netlists, the entries' dense bit read -47.7 ps for
layout-3, -60.9 ps chained and -41.1 ps with the tail joined to the last
long-byte count before the final sum (commit d154911), and the dense register
-54.7, -54.8 and -48.0 ps. The run restarted from synthesis at d154911.

.. list-table::
   :header-rows: 1

   * - Stage
     - layout-3
     - layout-4
   * - synthesis, cells
     - 72,697
     - 72,494
   * - placement, worst setup (the fetch link)
     - -2.2 ps
     - -2.5 ps (TNS -4.9 ps)
   * - tree stage, after its repair
     - +2.0 ps
     - -23.6 ps on the entries' dense bit (TNS -72.7 ps)
   * - global route, after its repair
     - -6.9 ps on one endpoint
     - -37.4 ps on four (the three entries' dense bit and ``dense_taken``), 0 overflow, 21.30% of M2 to M7
   * - detailed route
     - 0 violations, 1 h 20 min 46 s
     - 0 violations, 1 h 16 min 26 s (24,324 after the first iteration)
   * - ECO on extracted parasitics, before its routing
     - -10.1 to +10.9 ps
     - -18.8 ps (``u_length.g_entry[0].value_next[36]``, 110 endpoints; the fetch link about -10 ps) to +10.0 ps, hold +6.0 ps

.. image:: layout-4-place.png
   :width: 300
   :alt: Placed design of layout-4: macros blue, flip-flops red, buffers and inverters green, other logic dark grey (flow/layout_image.py on the placement's DEF)

At global routing the input ports' reference latency is the tree stage's
mean (373.9 ps at SS on the worst path, against 325.3 ps at its capture
register), as in layout-3, so the link's figure there is not sign-off's.

Where it stopped
----------------

The ECO's routing of every signal net from its guide was in its third
iteration (5,171 violations after the second) when this record was written,
and the threshold-voltage swap, the own checks, ``signoff run`` and the views
had not run. Sign-off figures of this RTL, the fetch link's among them, are
therefore not known. The build folder keeps every stage's database, so a run
of ``make signoff`` over it starts where this one stopped once the stamps
match.
