Fetch link mapped for delay
===========================

Run ``route-6`` missed setup on the fetch link by 33.0 ps at sign-off. The
path runs from ``fetch_data`` through the byte classes of the predecoders and
the nine-of-sixteen count into ``u_fetch.ready`` and ``u_fetch.credit[]``,
and it held 22 cells, all of them SLVT already. The RTL makes the count the
last select of both registers, but ABC sees every input at time zero. It
treated the port, which arrives 560 ps into the cycle, like a register output
and put the count under six cells of credit selection::

    fetch_data[53] (in)                  957.3
    _097799_/Y (AOI211x1_ASAP7_75t_SL)  1414.8   count done
    place16836, NOR2, rebuffer23463,
    AND4, AO21, AND4, OR3               1575.0   u_fetch.ready D, slack -33.0

Run ``place-8`` took the same RTL (commit a04e907) with the synthesis of
commit 34eadac. Before the stock mapping, ``flow/synth.tcl`` maps three cones
alone with ``flow/abc_delay.script`` (``strash; dch -f; map``): the count
back to the ports, everything after it up to the registers, and the rest of
the credit and ready cone. On the count alone ABC's own estimate fell from
513 ps with the stock script to 361 ps. The registers now take the count
through one inverter and two OA21 cells. The rest of the netlist is mapped as
before.

.. list-table::
   :header-rows: 1

   * - 
     - ``route-6`` (``base``)
     - ``place-8`` (``exp1``)
   * - cells at synthesis
     - 69,866
     - 72,026
   * - cell area at synthesis (um2)
     - 29,935
     - 30,116
   * - WNS at placement, ideal clock (ps)
     - -9.8, ``fetch_data[53]`` to ``u_fetch.credit[3]``
     - +1.5, ``hop_ready`` to ``u_out.head_control[22]``
   * - worst fetch-link path at placement (ps)
     - -9.8
     - +7.1, ``fetch_data[18]`` to ``u_fetch.credit[2]``
   * - setup after the tree's repair, 20 ps margin (ps)
     - -36.1, 16 endpoints left
     - +20.1, none left

The tree-stage figure of ``place-8`` comes from a trial of the clock-tree
stage on its placement (variant ``exp1r``, flow of commit a119823 but with
the 15 ps hold margin). Scan flops could be sized there for the first time.
Setup repair resized 569 cells (447 of them to another threshold voltage),
added 19 buffers and cloned 14 cells, and left no endpoint under its
20 ps margin. The trial was stopped during hold repair, since the hold margin
had changed by then, so it gives no hold figure and was not routed.

The picture colours the placed cells by unit. The fetch buffer sits against
the west pins, the length decoder east of it, and the aligner in the middle
of the band, with the marker in a strip along the band's south edge.

.. image:: place-8.png
