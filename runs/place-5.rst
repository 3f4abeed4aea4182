West pin group
==============

The RTL of commit a04e907, which sends segment and address-size prefixes to
software, was placed with the flow of commit f50519f in run ``place-4``. The
fetch link missed by 75 ps, where run ``place-3`` had met it with the same
logic. The dense-window count gathers all 128 ``fetch_data`` bits into the
``credit`` and ``ready`` registers of the fetch buffer, and with the west pins
spread over the whole 108 um of the middle band its last gate sat 60 um from
those registers::

    fetch_data[120] (in)                 569.0
    _097799_/Y (AOI211x1_ASAP7_75t_SL)  1081.2   15.2 fF, 234 ps slew
    place16035/Y (BUFx6f_ASAP7_75t_SL)  1132.9
    u_fetch.credit[3]$_SDFF_PP0_/D      1259.2   slack -75.4

The west pins now stand four M4 tracks apart in a group of 43.8 um at the middle
of the band (``flow/floorplan.tcl``, commit f8d43da). The same synthesized
netlist, placed again as run ``place-5``, met the placement timing:

.. list-table::
   :header-rows: 1

   * - Run
     - West pins
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - ``place-4``
     - 0.476 um apart over 108.5 um
     - -75.4
     - -353.0
     - 8.6
   * - ``place-5``
     - 0.192 um apart over 43.8 um
     - +0.02
     - 0
     - 8.3

The worst path of ``place-5`` is the same gather, now 0.02 ps inside the
period. Both runs have the 0.96 um M9 straps of commit f50519f and a core of
213.03 by 278.37 um.

Run ``place-4`` was taken on through the clock tree and global routing as run
``route-3``. Its tree step reported WNS -79.5 ps, TNS -611 ps and hold +14.9 ps
after 2,075 hold buffers, and global routing had no overflow (17.7% of the
M2 to M7 resource used) with WNS -99.7 ps, all on the fetch link. Its detailed
routing was stopped in the first pass to give the machine to the variant of
``place-5``, so it has no GDS and no picture after routing.

.. image:: place-5.png
