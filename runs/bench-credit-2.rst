Latency credit after an idle cycle
==================================

The run asks whether the latency credit takes windows of at most four starts
one a cycle after an idle cycle of the fetch link and after windows of 9 to
12 starts, and how far windows heavier than the forecast pass 10 cycles. It
is a bench run only: ``make bench`` and direct runs of a Verilator build of
the bench on the RTL before (commit 0def79c, the RTL of release 1.6) and
after (commit 174a34e) the change, with the new cases idle, forecast, heavy
and random. Synthesis and layout of the new RTL are recorded apart.

Cause
-----

A window taken after a cycle without a transfer was charged one extra group,
which that window never used. The window taken before the idle cycle reaches
LA ahead of its lookahead window, so its last instruction takes a group of
its own, and the marker raised its charge for it. The idle cycle had taken one
group off the marker's backlog and the wait put it back, so the extra charge
lifted the credit past its limit for one cycle. That cycle was the next idle
cycle of the link, and windows of at most four starts then ran at four in
five cycles to the end of the stream.

The forecast was sampled only from windows with a budget other than three,
to leave dense windows out. Once windows of 12 starts had raised it to two,
a window after a gap got a budget of 2 + 1 = 3, its charge dropped
``fetch_ready`` after it, the next window came after a gap as well, and no
window was sampled again until a reset.

The windows of ``lea eax, [esp+8]``, ``mov eax, imm32`` and
``add eax, imm32`` with ``90`` immediates whose ``81`` lies in bytes 12 to
15 kept the dense-window flag, since the long-byte bound looked at bytes 0 to
11 alone.

Fix
---

The extra group after an idle cycle is gone. The budget of a window that is
not dense is the forecast alone, at most two, so a budget of three marks a
dense window and every other window is sampled. The forecast falls by one
after two windows that needed fewer, not eight. The long-byte bound of the
dense flag adds the fewest bytes of 12 to 15 that start nothing, given that
an instruction starting at a byte outside the one-byte class covers the byte
after it and a long one the rest of the window. ``make dense-flag`` passes:
no window of 100,000 that can hold 13 starts lost the flag (7,937 of them),
and 10,168 of the 34,315 windows with nine one-byte bytes were refuted
(9,571 before).

.. list-table::
   :header-rows: 1

   * - Run (``hop_ready`` high, four lanes)
     - Before (0def79c)
     - After (174a34e)
   * - idle, window rate (1,259 windows, five idle cycles)
     - 0.7419
     - 0.9960, 1,264 cycles
   * - forecast, window rate
     - 0.5840
     - 0.9805
   * - random, window rate (3,000 windows)
     - 0.8359
     - 0.9950
   * - heavy, longest latency
     - 15
     - 15
   * - latency case, longest latency
     - 10
     - 10
   * - dense case, longest latency
     - 9
     - 8
   * - length sweep with random gaps, longest latency
     - 9
     - 12
   * - rate and workload, window rate and latency
     - 1.0, 5
     - 1.0, 5

The bench's lines after the change (``make bench``: 15 of 15 items, coverage
99.85% of lines and 99.42% of branches, 30 of 30 and 20 of 20 mutants, four
faults caught):

.. code-block:: text

   case idle: latency at most 5 cycles over 1259 windows
   FIGURE window_rate 0.9960
   case forecast: latency at most 12 cycles over 1206 windows
   FIGURE window_rate 0.9805
   case heavy: latency at most 15 cycles over 80 windows
   case random: latency at most 5 cycles over 3000 windows
   FIGURE window_rate 0.9950
   case length: latency at most 12 cycles over 928 windows

Trials that were not kept
-------------------------

Keeping the extra group after an idle cycle and letting the window's wait
group spend it instead of raising the charge (idle 0.9953, length 12 and
the latency case with random gaps 12), keeping it only while the forecast is
above 0 (latency case 12), keeping it only after two idle cycles (latency
case 11) and raising the credit's limit to five with it (length 12) all did
worse than dropping it. Keeping the extra group as before (length 9) kept the
rhythm (idle 0.8060). Resetting the forecast at a redirect put the latency
case at 15, and a forecast that falls after every window that needed fewer
put it at 14.

What stays open
---------------

The credit learns a window's group count three or four cycles after it is
taken, so windows heavier than the forecast still pass 10 cycles: 15 in the
heavy case, and 12 in the length sweep, where five windows of five or six
starts were taken while the forecast was 0 and a window of 16 starts followed.
The length sweep gave 9 with the extra group, whose charge held these windows
back by chance. The heavy case's run has no limit of its own, since a failing
run stops the coverage and mutant checks, and its figure fails sign-off's
latency goal, which stands in ``signoff/pending``.

In the random case three windows of at most four starts keep the dense flag
and cost 15 cycles; the run requires 0.99. Two probes outside the committed
cases show why no bound at capture can do better: ``B8 90 90 90 B0``
repeated holds three or four starts a window from its first byte and ran at
0.3149 windows a cycle, since every window is charged as dense, and the same
bytes from the second byte hold 12 or 13 starts a window and met the limit
(10 cycles, 0.2650 windows a cycle).

In the forecast case the light windows lose 8 cycles while the forecast falls
from two extra groups to none.

Three lanes, in a bench build with a three-lane copy of the testbench that is
not committed: dense and latency 14 cycles, length 13, forecast 16, heavy
20, and a window rate of 1.0 on the workload, rate and random cases and
0.9960 on the idle case.
