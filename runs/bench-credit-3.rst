Latency credit with a known bound
=================================

The run asks whether a credit can hold every window to 10 cycles and still
take every stream of at most four starts a window one window a cycle. It is
a bench run with synthesis timing: Verilator builds of the bench on the RTL
before (commit 3ebbfb5) and after the change, the new cases turn, imm32,
recover and mixed, builds with three and five lanes outside the committed
runs, and the flow's synthesis read in OpenSTA with ideal clocks. No layout
of the new RTL has been run.

Cause
-----

The credit charged a window one group and the group forecast when it was
taken, and learned its real count only when the marker reached it, three or
four cycles later. Windows heavier than the forecast queued behind groups
that no one had charged: 20 light windows, four of 12 starts and one of 16
(case turn) reached 16 cycles, and windows of 12 starts right after a reset
15. The dense-window flag, meant to bound the windows the credit did not
know, was set from the byte classes alone. ``B8 90 90 90 B0`` repeated holds
three or four starts a window from its first byte and 12 or 13 from its
second, so every window was charged four groups and the stream ran at 0.3155
windows a cycle (case imm32). The forecast kept the extra groups of windows
of 12 starts across a mode read, its response and a redirect, and the next
light stream lost 8 cycles (case recover, which also reached 12 cycles).

Two distances in the pipeline made a bound impossible. LA waited for the
next window as lookahead, so a back-to-back window was presented after 5
cycles, not 4. And the count of the window taken two cycles back was not
known in the cycle that sets ``fetch_ready``: with it, the window taken in
the last cycle may owe all of its four groups and a new one four more, and
the bound still holds.

Fix
---

LA takes each window in the cycle after its transfer. Its span holds the
previous window in bytes 0 to 15 and the head in bytes 16 to 31; positions
16 to 31 write the head's own starts, positions 0 to 15 write the previous
window's starts completed with the head as lookahead into the same entry.
The marker takes a start that needs the next window while LA writes that
window and steps it through the completed length in the next cycle. A
window is presented 4 cycles after its transfer, alone or back to back.

The credit charges every window ``G = ceil(16/L)`` groups, returns one for
each group made and the rest at the window's end, and takes a window while
at most ``G + 1`` are owed. The marker finds the end of its window early in
the cycle from the registered lengths, for the cases with and without the
next entry, so the window it finishes counts as exactly the group it makes.
That bounds every window to ``2G + 2`` cycles, and a light stream owes
exactly ``G + 1`` in every cycle. The dense flag, its 39 registers, the
forecast and the budgets are gone; the marker's early end was checked equal
to the loop's end in every cycle of every bench run and of five further
runs with random ``hop_ready``.

.. list-table::
   :header-rows: 1

   * - Run (``hop_ready`` high, four lanes)
     - Before (3ebbfb5)
     - After
   * - turn, latency
     - 16
     - 9
   * - imm32, window rate
     - 0.3155 (100 windows in 317 cycles)
     - 1.0
   * - recover, latency and window rate
     - 12, 0.9441
     - 8, 0.9620 (405 windows in 421 cycles)
   * - heavy, latency
     - 15
     - 9
   * - mixed, latency (9,364 windows)
     - 14
     - 10
   * - random, window rate
     - 0.9950
     - 1.0
   * - dense and latency, latency
     - 8 and 10
     - 10 and 10
   * - workload, latency and rate
     - 5, 1.0
     - 4, 1.0

The bench's own lines for turn and imm32, before (Verilator build of
3ebbfb5) and after (the RTL of 7ed6da2):

.. code-block:: text

   before: case turn: latency at most 16 cycles over 25 windows, the longest at stimulus record 1052
   before: error: cycle 1129, case turn: latency of 16 cycles at stimulus record 1052, over the limit of 10
   before: error: cycle 1409, case imm32: window rate 0.3155, 100 windows in 317 cycles, under the limit of 1.0000
   after:  case turn: latency at most 9 cycles over 25 windows, the longest at stimulus record 1052
   after:  FIGURE window_rate 1.0000
   after:  BENCH PASS

With three lanes every case stayed within 14 cycles and with five within 10,
in builds outside the committed runs.

Not run or open
---------------

``fetch_ready`` is now formed in its own cycle from the predecode, marker
and credit registers and must leave 560 ps before the edge. In synthesis
(the project's flow, read in OpenSTA on the SS LVT libraries with ideal
clocks) the first version missed it by 318.6 ps, and the start-to-start
loop missed by 30.4 ps on a path from ``redir_valid``. Each step below was a
synthesis of its own:

.. list-table::
   :header-rows: 1

   * - Commit
     - ``fetch_ready``
     - Worst path and the change that followed
   * - 4fa7eb3
     - -318.6 ps
     - ``advance`` (through ``bist_wait`` and the group entry) and the queue
       count into the early end; the early end for ``fetch_ready`` no longer
       waits for ``advance``, each entry's reach is formed for the next entry
       absent and present and picked last, and a redirect marks the start
       register stale instead of clearing it (the loop went to +311 ps)
   * - 7cfc7da
     - -72.8 ps
     - three buffers of the marks' fanout (the loop and the aligner's read
       port); each start's end with the next entry absent and present is
       registered apart (``leaves_alone``, ``leaves_after``)
   * - before 2750e1e
     - -27.8 ps
     - LA's write decision into the pending step; a pending start steps
       through the next entry's completed length alone
   * - 2750e1e
     - -0.08 ps
     - the start register through the pending step and three buffers of
       the first start's fanout; the early end reads the start register and
       the pending step apart
   * - 0ca32fa
     - -83.7 ps
     - a serial chain of ``AO221`` cells that ABC built on the early end,
       since it takes every output as due at the period; the cone of
       ``fetch_ready`` is mapped alone and for delay
   * - 7ed6da2
     - +155.7 ps
     - from LA's ``leaves_after`` register through the reach, the worst path
       of the design being +126.3 ps into the output buffer

At 7ed6da2 the marker loop has +370.6 ps and LA +212.1 ps, and synthesis
gives 84,672 cells, against 71,544 at caac113 (layout-5). These are figures
with ideal clocks and no wires; the layout of 7ed6da2 (run layout-6) is
recorded apart.
