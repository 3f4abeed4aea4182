Latency credit and window rate in the bench
===========================================

The run asks whether the fetch buffer's latency credit keeps every window
within 10 cycles and takes windows of at most four starts one a cycle, on the
RTL before and after the changes of commits 3494a68 and debd1ff. It is a
bench run only (``make bench`` and direct runs of the bench binary that the
sign-off command builds); nothing was synthesized or placed.

Cause
-----

The old credit modelled the marker: a window added two edges and its budget,
and the credit fell by one every cycle whether or not the marker made a group.
The budget was no bound on the groups that a window needs, and cycles in which
the marker waited for LA or for a lookahead window were counted as progress,
so in the latency case the credit read 3 while the marker was busy for eight
more cycles. On the rate side, the dense-window flag counted one-byte bytes
wherever they lay, so windows of ``81 C0 90 90 90 90`` and
``0F 1F 84 00 90 90 90 90`` were charged three extra groups, and the group
that the first window after a gap gives its last instruction raised the
forecast to one, whose charge then caused the next gap.

Fix
---

The credit now counts the groups still owed. The marker returns one for each
group it makes within a window's charge, raises the charge to four when a
window needs more, and refunds the rest at the window's end. A window taken
after a cycle without a transfer is charged one group more, because its last
instruction will most likely wait for its lookahead. ``fetch_ready`` is set
while at most four groups are owed after the new window's charge; with three,
the rate case fell to 0.80. Two bounds refute the dense-window flag where the
window cannot hold 13 starts, and the group that follows a stop at an
instruction waiting for its lookahead is left out of the forecast.

.. list-table::
   :header-rows: 1

   * - Run (hop_ready high)
     - Before (53408ab)
     - After (debd1ff)
   * - W1 to W5 of the fault, four lanes
     - W4 at 11 cycles
     - at most 9 cycles
   * - latency case, longest latency
     - 14 cycles, 148 of 1,205 windows over 10
     - 10 cycles
   * - rate case, window rate
     - 0.741 (801 windows in 1,081 cycles)
     - 1.0 (801 in 801)
   * - dense case, longest latency
     - 8
     - 8
   * - workload, window rate and latency
     - 1.0, 5
     - 1.0, 5
   * - length sweep with random gaps, longest latency
     - 10
     - 9

The "before" figures of the new cases are those of the bench binary built from
commit 53408ab with the new case files. The bench's own lines in ``make bench``
on the RTL of the final commit (runs of ``dense,latency``, ``rate``,
``workload`` and ``length,span,forms,control``, in that order):

.. code-block:: text

   FIGURE latency_cycles 10
   FIGURE window_rate 1.0000
   FIGURE latency_cycles 5
   FIGURE window_rate 1.0000
   FIGURE latency_cycles 5
   FIGURE latency_cycles 9
   figures: bench_window_rate=1 bench_latency_cycles=5
   DENSE windows 100000 nine 34315 refuted 9571 wrong 0

Checks and probes
-----------------

``make dense-flag`` draws windows with the model and simulates the flag logic
on each. Its first run found a window of 13 starts whose flag was refuted:
``0F 22 99`` at byte 7 in 32-bit mode, where the long-byte bound took the
ModRM byte's ``mod`` = 2 for a displacement that MOV to a control register
ignores. After the change, ``make dense-flag`` passes on 100,000 windows
(7,937 with 13 or more starts; 9,571 of the 34,315 windows with nine one-byte
bytes refuted), a run of 200,000 windows with seed 7 (15,608 with 13 or more starts) passes too, and
``make dense-flag-bad`` fails on 631 of 50,000 windows, as it must (774 on
3494a68's logic with the earlier draw). The latency case gained four such windows, which reach
15 cycles with the earlier logic. Two mutants that the sign-off command's
draws left alive were killed by new streams of the latency case: ``66`` read
as ``67`` in byte 9 of the long-byte bound (17 cycles) and bit 1 of the
marker's group count stuck at 0 (15 cycles).

Probes outside the committed cases show what stays open:

.. list-table::
   :header-rows: 1

   * - Probe
     - Longest latency (cycles)
   * - 20 windows of two to four starts, then 5, 5, 5 and 16 starts
     - 11
   * - the same with 9, 9, 16 and with 8, 8, 8, 8, 16
     - 12
   * - 64 windows of 12 starts (eight ``90``, four ``01 C8``) with the
       forecast at 0
     - 15
   * - dense and latency cases built for three lanes
     - 14 and 13
   * - ``lea eax, [esp+8]``, ``mov eax, imm32``, ``add eax, imm32`` with
       ``90`` immediates, repeated (rate case stream)
     - 5, at a window rate of 0.84

The last probe is a throughput miss: its windows hold at most four starts,
but where the ``81`` lies in bytes 0 to 2 or 12 to 15 neither bound refutes
the dense-window flag. The first three are windows that turn heavier than the forecast before the
first of them reaches the marker; no bound from the byte classes at capture
separates them from windows of at most four starts (*Plan of the decode
unit*, section "Latency").

Not checked
-----------

The timing of the new logic on the fetch link (the refutation and the owed
credit into the six credit and ready registers) has not been read; synthesis
of debd1ff had started in run layout-1 when this record was written. The
three-lane figures come from a bench build with a three-lane copy of the
testbench, which is not committed.
