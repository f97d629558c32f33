One make signoff from a clean checkout, with ECO rounds (f692b0f)
=================================================================

A clean checkout of ecb10c8 failed ``make signoff`` at hold at FF, -0.3 ps
at ``pt_in_data[485]`` into ``u_passthru.stage1_data[485]``, as record 23's
release layout did: that build's one ECO round judged the input on the
finish stage's extraction, and its own route changed the input's coupling.
At f692b0f the ECO stage runs rounds, each on the flow's extraction of the
layout that the round before it routed, until a round finds nothing to
change (at most three routed). This record is one ``make signoff`` from a
clean checkout of f692b0f.

The build
---------

A clone of f692b0f whose ``build`` linked to an empty folder under
``/var/cache`` ran ``/usr/bin/time -v make signoff`` on 8 threads from 19:57
UTC, with nothing else running beside it.

.. list-table:: Stages (from the stage logs)
   :header-rows: 1

   * - Stage
     - Elapsed
     - Peak memory
     - Result
   * - Synthesis to scan stitch
     - 19:57 to about 20:16
     - 1.7 GB (global placement; synthesis is not timed)
     - floorplan 26 s, power grid 108 s, global placement 578 s, placement 124 s, stitch 10 s
   * - Clock tree
     - 858 s
     - 1.8 GB
     -
   * - Global route with repairs, recovery
     - 5,085 s and 194 s
     - 3.0 GB
     - setup +20.5 ps at SS, hold +15.0 ps at FF (global-route estimate), as in record 22
   * - Detailed route
     - 7,027 s
     - 32.6 GB
     - 0 violations after the last pass
   * - Finish
     - 431 s
     - 3.2 GB
     - setup -11.7 ps at SS, hold -1.7 ps at FF (flow's extraction), 69,551 cells, as in record 22
   * - ECO round 1: repair
     - 389 s
     - 2.9 GB
     - 6 leaves sized; 24 inputs under 1 ps and 49 under 5 ps with sign-off's offsets; 55 cells added (42 by the mend), 7 resized, 3 swapped in threshold, 289 nets to route; 0 endpoints left under the floor
   * - ECO round 1: route
     - 4,594 s
     - 41.4 GB
     - 1,541, 129, 83, 5, 2, 2, 0 violations after the passes, no DRT-1231; setup +10.1 ps at SS, hold +3.8 ps at FF, +15.5 ps at SS (flow's extraction); 69,606 cells, 9,916.4 um2
   * - ECO round 2: repair
     - 329 s
     - 2.9 GB
     - 1 leaf sized (``clock_gate_clone_37``, ICGx4 to ICGx5), 3 leaves over 73 ps at SS at their largest size; 1 input under 1 ps with sign-off's offsets; 1 cell added, 1 resized, 11 nets to route; 0 endpoints left under the floor
   * - ECO round 2: route
     - 4,258 s
     - 33.5 GB
     - 53, 3, 3, 0 violations after the passes, no DRT-1231; setup +10.1 ps at SS, hold +4.5 ps at FF, +17.0 ps at SS (flow's extraction); 69,607 cells, 9,916.4 um2
   * - ECO round 3: repair
     - 290 s
     - 2.7 GB
     - 0 leaves to size, the same 3 over 73 ps at their largest size; 0 inputs under 1 ps (4 under 5 ps) with sign-off's offsets; nothing to change, the database stays as it is

Round 1 gave record 23's release layout again (the same figures after its
route), and round 2 on the flow's extraction of it made the same two changes
as record 24's second round on sign-off's parasitics of that layout, with
the same figures after its route. The stage's report ends ``rounds        2 routed; round 3 found
nothing to change``. The delay cell of round 2 is not named in its log.

Sign-off
--------

Within the same call, ``signoff run signoff/trento_cse.toml`` on the final
database ended::

    PASS  slack        36 of 36 items passed, 373 s
    SIGNOFF PASS trento_cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run or not read
-------------------

- The own checks and the hand-off of this call were still running when this
  record was written; their verdicts are not in it.
- ``--release`` and ``--record`` were not run on this layout, and no picture
  of it was made (the picture session ended without one).
- Why a round's route changes the coupling of a net it left alone was not
  traced.
