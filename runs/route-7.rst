Fetch link closed in synthesis, ECO on extracted parasitics
===========================================================

Run ``route-7`` took the frozen RTL (commit a04e907) from a clean checkout of
commit 3dccd81 and an empty build folder through ``make signoff`` at eight
threads. Against ``route-6`` the flow differs in:

- synthesis maps the fetch link's dense-window count, the logic after it and
  the rest of the credit and ready cone alone and for delay (run record
  *Fetch link mapped for delay*);
- from the clock tree on, repair may size the scan flops and change their
  threshold voltage;
- the hold margin of the flow is 12 ps in place of 15 (run record *Hold
  buffers by class*);
- ``make signoff`` also checks the pin order and builds and reads back the
  hand-off views.

The route variant's sign-off missed setup by 15.8 ps on 50 paths from the
fetch buffer into the length decoder, so the ECO of commit 161ae6c ran on that
database in the same build folder (the stamps of every earlier stage held)
and ``make signoff SIGNOFF_ARGS=--record`` judged the ECO's database.

Placement and clock tree
------------------------

Synthesis gave 72,010 cells (30,116 um2); placement met its timing at
+1.5 ps with ideal clocks, the worst path now ``hop_ready`` into the output
buffer, and the fetch link at +7.1 ps. The tree stage stitched eight chains
of 733 and 734 flops with 17 lockup latches, put 7 buffers ahead of early
clock gates, moved 4 clock drivers for the port register window (port
registers from -9.0 to +16.7 ps about the mean of 402.0 ps at SS, -6.1 to
+11.0 ps at FF) and tapped the macros within 17 ps of their target. No
buffer strength brought the fetch credit and ready registers nearer 15 ps
after the mean without passing 22 ps, so none was kept, and they stayed
3.5 ps after it. Setup repair ended at +20.1 ps with no endpoint under its
20 ps margin (``route-6``: -36.1 ps, 16 left), having resized 569 cells (447
of them to another threshold voltage). ``make hold-classes`` on the stage's
database counted 1,631 hold buffers (``route-6``: 4,083), 1,259 of them on
scan connections, with no endpoint failing and 8 within the 12 ps margin.
The stage took 13.5 minutes.

Routing
-------

Global routing had no overflow and used 18.2% of the M2 to M7 resource,
871,856 um of wire. Its repair resized 964 cells (778 threshold-voltage
swaps) and added 24 hold buffers, and ended at +1.1 ps on estimated wires
(worst ``hop_ready`` to ``u_out.head_op[127]``), hold +11.4 ps. It took
14.3 minutes. Detailed routing converged to no violation in 1 h 07 min at
31 GB:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Minutes
   * - first
     - 37,386
     - 18
   * - optimization 1
     - 8,662
     - 21
   * - optimization 2
     - 6,661
     - 16
   * - optimization 3
     - 258
     - 9
   * - 4 to 7
     - 11, 1, 1, 0
     - 3

Sign-off of the route variant
-----------------------------

Every own check passed (eight chains shifted through, four-state reset on
the RTL and the routed netlist, SLVT 1.87% of 75,088 standard cells, chains
within 1.001, floorplan, feed points, pin order), and the views were built
and read back. ``signoff run`` ended::

    OPEN  slack        52 of 54 items passed, 297 s
            fail setup/func/SS: -0.01575 ns (at least 0), u_fetch.g_entry[1].value[130]$_DFF_P_/QN to u_length.g_entry[0].value_mark[12]$_DFF_P_/D; 50 of 13974 endpoints miss, by 0.193 ns in all
    FAIL  record       15 of 16 items passed, 0 s
            fail synth_cells: 72010, recorded as 69850 (within 1.4e+03)
    SIGNOFF FAIL idu (not signed off): 28 passed; failed: record; open: slack

The record fails because synthesis now gives 2,160 more cells than the
recorded run; the ECO's sign-off run records the new figures. The fetch link
and ``hop_ready`` pass. Every setup miss lies on one class:

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - Worst (ps)
   * - ``u_fetch.g_entry[].value`` to ``u_length.g_entry[].value_mark``
     - 4
     - -15.8
   * - ``u_fetch.g_entry[].value`` to ``u_length.g_entry[].value_record``
     - 10
     - -10.2
   * - ``u_fetch.g_entry[].value`` to ``u_length.g_entry[].value_next``
     - 36
     - -8.0

These paths met at global routing (+1.1 ps and better) and lost up to 17 ps
on the extracted wires. They start at a fetch-buffer entry whose ``SDFHx1``
drives ten loads (181 ps of slew), run through three more nets with 8 to 15
loads, and are captured by length-decoder entries clocked about 40 ps before
the fetch-buffer entries (55 ps with the derates, 17 ps of it given back as
reconvergence pessimism). Repair at global routing had stopped at +0.5 ps
against its 20 ps margin, still working on ``hop_ready``, so it did not
reach them.

Other figures of the route variant: hold +3.4 ps at FF (``fetch_data[108]``
to a fetch-buffer entry); setup +121.9 ps at TT and +168.8 ps at FF; port
registers within 19.4 ps of the mean at SS (limit 62.5); clock-pin slew
40.2 ps at TT (limit 60); worst slew 0.282 ns of 0.32; worst capacitance
19.8 fF of 23.04; IR drop 2.45% on VDD and 2.29% on VSS; 103.08 mW; DRC with
no judged marker (50,238 markers in 17 rules that stock blocks break too);
LVS and routing pass, 0 of 76,855 nets open.

ECO and its sign-off
--------------------

``make signoff SIGNOFF_ARGS=--record`` at commit 161ae6c found every stage up
to routing current and ran the ECO alone. On its own extraction of the routed
wires it read the same -15.8 ps as sign-off, and its repair ended at +10.2 ps
against its 10 ps margin (113 cells resized, 100 of them to SLVT) and hold at
+12.0 ps (103 hold buffers). 600 nets had changed, and every signal net was
then routed again from its guide: 37,456 violations after the first pass,
none after the seventh, in 1 h 10 min at eight threads. Every own check
passed (SLVT 1.99% of 75,206 standard cells), the views were built and read
back, and ``signoff run`` ended::

    OPEN  slack        52 of 54 items passed, 444 s
            fail setup/func/SS: -0.001958 ns (at least 0), fetch_data[62] to u_fetch.ready$_SDFF_PP1_/D; 1 of 13974 endpoints miss
    SIGNOFF OPEN idu (not signed off): 28 passed; open: slack

The 50 paths into the length decoder now pass. The one miss is new: the
ECO's hold repair put an 82 ps delay cell on the ``fetch_data[62]`` input net
for the hold of a fetch-buffer entry, and that net also feeds the
dense-window count. Hold repair keeps setup at zero, not at the setup margin,
and the new routing cost the path 2 ps::

    fetch_data[62] (in)                       954.6
    hold26020/Y (HB4xp67_ASAP7_75t_L)        1069.7   81.7 ps
    ... dense-window count ...
    u_fetch.ready$_SDFF_PP1_/D               1534.9   slack -2.0

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-6``
     - ``route-7``, route variant
     - ``route-7``, after the ECO
   * - setup at SS
     - -33.0 ps, 45 endpoints
     - -15.8 ps, 50 endpoints
     - -2.0 ps, 1 endpoint
   * - setup at TT, FF
     - +105.7, +160.5 ps
     - +121.9, +168.8 ps
     - +120.8, +168.5 ps
   * - hold at FF
     - +8.2 ps
     - +3.4 ps
     - +9.8 ps
   * - port registers about the mean at SS (limit 62.5 ps)
     - 20.1 ps
     - 19.4 ps
     - 19.6 ps
   * - clock latency at SS, mean from the pin
     - 336.2 ps
     - 354.1 ps
     - 353.3 ps
   * - standard cells, SLVT share
     - 76,317, 1.90%
     - 75,088, 1.87%
     - 75,206, 1.99%
   * - IR drop VDD, VSS
     - 2.46%, 2.28%
     - 2.45%, 2.29%
     - 2.45%, 2.29%

DRC (no judged marker, 50,259 markers in stock rules), LVS, routing (0 of
76,973 nets open), slew, capacitance, clocks, IR and every function check
pass. The run's figures were recorded in ``runs/signoff.csv``. The setup miss
stays in ``signoff/pending``; a hold repair that keeps the setup margin, or a
threshold-voltage swap on the routed database (cell and SLVT twin share their
footprint), is the next step. Neither was run.

Release 1.0
-----------

``signoff run signoff/idu.toml -D variant=eco --release`` on the same
database and records (commit 116c7f2, whose code equals 161ae6c) ended::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL idu (not signed off): 29 passed; failed: slack

The release bars allow nothing open, so the setup miss fails there. Release
1.0 is this database, tagged ``v1.0``, and it is not signed off.

The picture colours the cells of the ECO's database by unit, and the second
shows its routed layout:

.. image:: route-7-units.png

.. image:: route-7.png
