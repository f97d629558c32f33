Timing on global-route estimates
================================

Run: ``flow/grt.tcl`` as committed in 32605e4, on the clock-tree database of
record 05 (73,326 cells), then a copy of its first half alone
(``pin_access``, ``global_route``, ``estimate_parasitics -global_routing``)
with full clock paths reported. Global routing found no overflow, with 29 %
of the resources used and 1,012,229 um of wire::

    [INFO GRT-0096] Final congestion report:
    M2              784234        259057           33.03%             0 /  0 /  0
    M3             1059060        388943           36.73%             0 /  0 /  0
    M6              799844        278248           34.79%             0 /  0 /  0
    Total          5162836       1494857           28.95%             0 /  0 /  0

The same database read on placement estimates and on global-route estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement estimate
     - Global-route estimate
   * - Worst setup slack, SS (ps)
     - +28.4
     - -188.3 (TNS -110,936.6)
   * - Worst hold slack, SS (ps)
     - +12.6
     - -78.3
   * - Worst hold slack, FF (ps)
     - +9.0
     - -112.4
   * - core_clk arrival at SS (ps)
     - 333 to 445
     - 350 to 604

The worst path runs from ``load_segment[121]`` to a SipHash state register.
Its launch clock arrives at 604 ps and its capture clock at 361 ps, so 243 ps
of the 188 ps miss is skew. The launch branch passes leaf nets whose input
slew reaches 145 to 167 ps (``clkbuf_leaf_13_core_clk/A`` 144.6 ps,
``clkbuf_leaf_42_u_parser.last_clk/A`` 166.9 ps). The net
``clknet_1_1__leaf_core_clk`` carries 27.9 fF of wire on the placement
estimate and about 51 fF on the global route, with 106 route guides on M4 to
M7 for six pins, so the router's clock wires come out close to twice the
length that the tree was built for.

Two further global routes of the same tree moved the clock layers:

.. list-table::
   :header-rows: 1

   * - Clock layers
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - core_clk spread, SS (ps)
   * - M4 to M7 (the flow's)
     - -188.3
     - -112.4
     - 255
   * - M2 to M7
     - -234.4
     - -212.4
     - 381
   * - M6 to M7
     - -321.7
     - -246.5
     - 393

A tree built with smaller sink clusters (``-sink_clustering_size 12
-sink_clustering_max_diameter 25``) spread 146 ps on placement estimates and
261 ps on the global route, no better than the flow's.

The committed stage then repaired against these estimates: setup went from
-188.3 to -242.9 ps, hold at FF stayed at -110.0 ps, the design gained 3,674
cells (21,841 buffers in all), and the stage took 70 minutes. An earlier run
of the same stage ended at -367.8 ps. Repairing against clock wires that the
router has not yet drawn does harm, so from 030a268 the global-route stage
repairs slew and capacitance only, and setup and hold are repaired once, on
wires extracted after detailed routing, in the ECO stage.
