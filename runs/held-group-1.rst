Held group as an ECO
====================

Run ``held-group-1`` builds the held-group ECO in a clean checkout over a copy of
the build folder of ``layout-7`` (release 1.7). Every stamp of the frozen
stages matched (base, route, closure ECO and swap variants all current), so
the run started at the held-group ECO on the swap's database
(``vt/6_final.odb``). ``make signoff SIGNOFF_ARGS=--record`` at commit
7a51197 built the ECO, passed every own check and ended SIGNOFF FAIL with 29
checks passed and one failed: two faults' builds stopped in the copy script
(section "Sign-off"). Commit 9dfe876 mends the copy script, and commit
46ed079 holds the record that the first sign-off wrote. ``make signoff
SIGNOFF_ARGS=--record`` at 46ed079 in the same checkout then found every
stage current, ECO and synthesis included, and ran the own checks, the whole
sign-off and the views again. That sign-off ended SIGNOFF PASS with 30
checks passed (antenna, rebuilt, levels and record not applicable) and wrote
a record equal to the committed one. ``signoff run signoff/held_group.toml
--release`` started at 09:33:04 in the same checkout, after commit 46ed079,
and ended SIGNOFF PASS with 31 checks passed, the record check 16 of 16
among them, in 92 min 8 s. The views step had not ended when the build
folder was last read, and the build folder and logs of this run are no
longer available, so this record gives the figures read from them when each
run ended and does not quote the tools' lines. The run started over a copy
of release 1.7's build folder, not an empty one; release 1.8 is run
``held-group-2`` (run record *Release 1.8 from an empty build folder*),
from an empty build folder, whose figures equal these.

The fault
---------

In release 1.7 a window taken in the cycle in which ``hop_ready`` rises
could be presented 11 cycles after its transfer with four lanes (15 with
three). The credit counts the groups that the marker has still to make, and
relies on every group made leaving at once. While ``hop_ready`` is low the
output buffer holds a group in its second entry and drops its registered
ready, which stalls LA and the stages after it; in the cycle in which
``hop_ready`` rises that group is still ahead of the groups the marker
makes, and no term of the credit counts it. The directed latency bench
(``make latency-cases-bad``) reproduces the fault's figures on ``rtl/``:
with ``hop_ready`` low in cycle 9 alone, windows are taken in cycles 1, 2, 6
and 10, and the window of cycle 10 is last shown in cycle 22, 11 cycles.
Three lanes reached 14 cycles with ``hop_ready`` high throughout, since with
six groups a window the credit's ``2G + 2`` is 14.

The change (``eco/held_group.patch``) gives the fetch buffer the inverted
registered ready of the output buffer (``group_held``), which lowers the
credit's limit by one in both ready terms, and stops elaboration for a lane
count other than 4 or 5. On the patched copy every case of the directed
bench meets 10 cycles with four and five lanes, the fourth window of the
ready-rise case is taken in cycle 11, and three lanes are refused.

The edit
--------

``eco/held_group.tcl`` finds ``fetch_ready``'s gate through its two buffers,
``_086831_`` (``AOI21x1``), and checks its ``A1`` input, ``_005464_``, for
``owed > 5`` from the owed registers. ``A2`` carries the late term of the
window that ends now (18.5 ps of slack at SS to ``fetch_ready`` in release
1.7) and keeps its net and arc. ``B`` is reset or a full queue.

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
     - At (um)
   * - ``held_group_over_gate`` (``AO31x2``)
     - new ``A1``: ``owed > 5`` or held and ``owed`` = 5
     - (116.370, 120.960)
   * - ``held_group_stop_gate`` (``AO31x2``)
     - new ``B``: the old ``B``, or the new ``A1``, held and
       ``owed - left + 1`` = 5
     - (116.316, 120.690)
   * - ``held_group_equal_gate`` (``AND5x1``) and seven ``XOR2x1``,
       ``XNOR2x1`` and ``NAND2x1``
     - ``owed = left + 4`` from the owed and ``spent`` registers
     - (123.984 to 125.658, 102.600 to 103.680)

The held signal is ``net31257``, the inverted ready buffered by
``place31258``, whose loads lie nearest the gate. No cell was removed,
resized or moved, and 225 fill and decap cells around the new cells were
removed and the gaps filled again. 22 nets changed their connections. In
trial ``held-group-t1`` (the working build folder) the edit's database
passed sign-off's equivalence check against the patched RTL's synthesis
before routing.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Pass
     - Ordinary nets
     - Router
     - Nets changed
     - Rule check
     - Time (route, check)
   * - 1
     - the 22 changed nets, without wires
     - 0 violations
     - 22
     - 12 markers on the nets routed again with six held neighbours
       (``net29704``, ``_045412_``, ``_071071_``, ``_001546_``,
       ``u_marker.marked_valid[0]``, ``u_marker.done_early``), which
       become ordinary; 5 markers on ``net31257`` alone
     - 367 s, 152 s
   * - 2
     - 28, all with wires
     - 0 violations
     - 9 (three changed nets and the six neighbours)
     - no judged marker; the same 5 on ``net31257`` alone
     - 511 s, 439 s

The five markers lie on one via stack of ``net31257`` on M5 (an M4 to M6
jog at x = 155.58 um with 52 nm of M5): end-of-line spacing, three
end-of-line keep-out and a metal spacing marker, with no other net. The
router reported the wiring clean and left it unchanged in a third pass of
the trial. The region's unchanged nets, routed by the flow in release 1.7,
hold 511 markers of 23 classes, these five among them, and release 1.7
passed sign-off's routing check, so the rule check (commit 7a51197) does
not judge a marker on a net routed again alone when its class is among
them. In the trial, sign-off's routing check on the database after pass 2
passed (6 of 6 items, with the five markers in place), before this run
began. The trial also showed that one box over every net routed again
needed more than 47 GB in the check of pass 2, which the system stopped;
the check now runs one region a net, merged where the union is at most 1.25
times the two.

So 28 nets were routed again: the 22 whose connections changed and six
neighbours. The stage took 27 min 56 s from the copy of the start database
to the GDS (06:49:03 to 07:16:59 on the files' dates), with the trial's
sign-off run and CI beside it.

.. image:: held-group-1.png
   :width: 300
   :alt: Routed design of held-group-1 (flow/layout_image.py on the final DEF)

.. image:: held-group-1-eco.png
   :width: 300
   :alt: The ECO's region: the ten new cells and the 28 nets routed again (eco/held_group_image.py)

Sign-off
--------

The first ``make signoff SIGNOFF_ARGS=--record``, at commit 7a51197, ran
every own check to a pass and ended SIGNOFF FAIL: 29 checks passed and
``faults`` failed. Two planted faults (``lane_2_bank_1_stuck_bit`` and
``lock_rule_lane_3_old``) patch ``rtl/idu.v`` of the checkout's copy, and
``patch`` left ``rtl/idu.v.orig`` beside the sources; the copy script took
that file for a rejected hunk and stopped, so the faults' builds never ran.
Commit 9dfe876 drops such backups before the change is applied. That run's
record was committed as 46ed079.

The second ``make signoff SIGNOFF_ARGS=--record``, at commit 46ed079,
found every stage current and passed:

- own checks: feed points and pin order equal the committed files, scan
  shift on the eight chains, four-state reset on the patched copy's RTL and
  on the routed netlist, the latency cases (``LATENCY PASS``), the netlist
  checks and the floorplan check on the final database;
- ``signoff run signoff/held_group.toml --record``: SIGNOFF PASS, 30 passed,
  with antenna, rebuilt, levels and record not applicable; the record it
  wrote equals the committed one (``git status`` clean after it).

``signoff run signoff/held_group.toml --release --out
build/signoff/held_group.release -j 4`` at commit 46ed079: SIGNOFF PASS, 31
passed, the record check 16 of 16, 92 min 8 s. Its record check read
``runs/signoff.csv`` as committed in 46ed079, written by the first run,
whose figures the second run wrote again unchanged.

Figures of the sign-off, against release 1.7 (run layout-7):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7
     - held-group-1
   * - setup at SS, ``func`` and ``bist``
     - +10.297 ps
     - +10.298 ps (the same path, ``u_fetch.g_entry[0].value[342]`` into
       ``u_length``'s ``value_next_after[23]``)
   * - setup at TT, FF; ``shift`` at SS
     - +120.4, +166.3; +4,327.5 ps
     - +120.2, +166.1; +4,332.7 ps
   * - hold at FF, TT, SS
     - +4.1, +9.6, +18.6 ps
     - +4.1, +9.6, +18.6 ps
   * - ``fetch_ready`` output path at SS
     - not read
     - +22.7 ps
   * - worst slew, worst capacitance
     - 0.305 ns at SS (``place25619/A``); 18.16 fF at FF (``wire32786/Y``)
     - the same pins and figures
   * - static IR drop, VDD and VSS
     - 2.46%, 2.28%
     - 2.46% (17.2 mV), 2.28% (15.9 mV)
   * - power on the workload at TT
     - 104.34 mW
     - 104.34 mW
   * - standard cells placed; cell area
     - 89,151; 10,855.2 um2
     - 89,161; 10,857.0 um2
   * - cells at synthesis
     - 84,656 (``rtl/``)
     - 84,518 (the patched copy)
   * - wire
     - 951,531 um
     - 951,689 um
   * - DRC deck markers (rules that stock blocks break too)
     - 52,075
     - 52,089 in 19 rules
   * - LVS nets open of all nets, shorts
     - 0 of 91,440, 0
     - 0 of 91,450, 0
   * - bench; lines, branches; mutants; faults
     - 15 of 15; 100%, 99.79%; 27 of 30, 19 of 20; 4 of 4
     - the same, on the patched copy
   * - clock latency at SS, TT, FF; skew
     - not read
     - 320.6, 252.2, 214.8 ps; 108.5 ps

The goals of ``signoff/held_group.toml`` (cells moved 0, cells added at
most 20, nets routed again at most 100, setup and hold within 2 ps of
release 1.7's) passed: 0 moved, 10 added, 28 routed again.

Not checked
-----------

- The views step of the second ``make signoff`` had not ended when the
  build folder was last read; no view of the ECO was read.
- The run began over a copy of release 1.7's build folder, so its frozen
  stages were not rebuilt from an empty folder; run ``held-group-2`` does
  that.
- The tools' own lines are not quoted: the logs were lost with the build
  folder, and the figures above are those read from them and from the
  sign-off reports when each run ended.
- The five single-net markers on ``net31257`` were not judged by the ECO's
  rule check (section "Routing"); sign-off's routing and drc checks passed
  with them in place.
