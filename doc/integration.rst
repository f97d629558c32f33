Trento-CSE integration notes
============================

Trento-CSE is delivered as one hardened flat block, ``trento_cse``, placed
twice on the chip, once for each 100 GbE port. It takes segment headers from
the port's receive parser, sends SYN-ACK descriptors to the transmit side,
hands context-init records to the RDMA engine and takes connection IDs back
from it. Software reaches its registers over AHB-Lite on the fabric clock, and
the receive DMA bus passes through it from the west edge to the east edge. The
ports and their formats are in *Trento-CSE interface*, and the design behind
them is in *Trento-CSE specification*.

Clocks and resets
-----------------

``core_clk`` runs at 1.1 GHz and ``fab_clk`` at 400 MHz, asynchronous to each
other. In scan shift both come from the tester at 100 MHz. Each clock enters
on one pin on the north edge (see "Pins" below) and has its own tree inside
the block.

The latency of each tree, from its clock pin to the register clock pins, is
given below for each corner. The port budgets in "Port timing" count from the
mean of these latencies, so a top that times the block against its own
registers adds the mean of the corner to its arrival at the block's clock pin.
The hand-off timing models already count from the clock pin and need no
latency added. The column of port registers shows the registers behind the
data ports, which sign-off holds within 5% of the clock period of the mean at
every corner. The SRAM clock pins are not counted among the registers.

.. include:: integration_figures.inc
   :start-after: .. begin-clocks
   :end-before: .. end-clocks

``core_rst_n`` and ``fab_rst_n`` are active low and may be asserted and
released asynchronously. Each must be held low for at least 40 ns, which is
16 fabric cycles or 44 core cycles. That covers a full four-phase round trip
of the register crossing and the time the core reset needs to reach the
fabric domain (*Trento-CSE specification*, section "Minimum reset length").
Both clocks must run while either reset is held, because the block resets
synchronously behind its own synchronizers. Either domain can be reset alone,
and the pass-through bus keeps flowing through a core reset.

After a core reset the block clears its tables and fills its free ring.
``seg_tready`` and ``idret_ready`` stay low until that is done, and
``STATUS[0]`` then reads 1. While the fabric domain still sees the core reset,
every register access ends with ERROR. The testbench measures both lengths.

.. include:: integration_figures.inc
   :start-after: .. begin-resets
   :end-before: .. end-resets

Neighbours
----------

A core reset drops any descriptor beat or record in flight, can cut a segment
between its two beats, and refills the free ring with every ID. The three
neighbours on the core-domain ports must therefore be reset with the core
domain, and each has duties of its own.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Neighbour
     - Ports
     - Duties
   * - Receive parser
     - ``seg_``
     - Sends the addresses and the TCP header of each segment without its
       payload, in one or two beats. Sets ``seg_tuser[17]`` on a first beat and
       clears it on a second, and gives the payload length in
       ``seg_tuser[15:0]``. Is reset with the core domain.
   * - SYN-ACK receiver
     - ``synack_``
     - Takes one beat for an IPv4 descriptor and two for IPv6. Reads the
       format byte, bits 7:0 of each beat (0x01 or 0x03 on a first beat, 0x00
       on a continuation), and drops a continuation beat that arrives while a
       first beat is expected, which is what remains of a descriptor cut by a
       reset. Is reset with the core domain.
   * - RDMA engine
     - ``ctx_``, ``idret_``
     - Discards a context-init record whose 4-tuple it already holds and
       returns that record's ID, since a lost ACK followed by its MPA request
       opens the connection twice. Returns each ID once, when its connection
       closes, because the ring does not check for duplicates.
       Resets its connection state with the core domain, since a core reset
       puts all 8,192 IDs back in the ring.

Port timing
-----------

Every data input is captured in a register at the block edge, and every
output, ready included, comes from a register, so no path runs through the
block from an input to an output. The budgets below are the specification's
external delays in the functional mode. They are counted from the mean clock
arrival at the block's own registers, which "Clocks and resets" gives for each
corner. The minimum external delay is 0 on every port. The budgets assume that
every input, the clocks included, is driven by a ``BUFx2_ASAP7_75t_L`` and
that every output is loaded with 5 fF. The hand-off timing models hold at that
drive and load only.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``seg_*``
     - core
     - 360 ps
     - 360 ps
   * - ``synack_*``
     - core
     - 410 ps
     - 410 ps
   * - ``ctx_*``, ``idret_*``
     - core
     - 450 ps
     - 450 ps
   * - ``ahb_*``
     - fab
     - 1.0 ns of 2.5 ns
     - 1.0 ns of 2.5 ns
   * - ``pt_in_*``
     - core
     - 500 ps
     -
   * - ``pt_out_*``
     - core
     -
     - 500 ps
   * - ``core_*``, ``fab_*``, ``scan_*``
     - core or fab
     - 450 ps
     - 450 ps

The reset pins are asynchronous. They take the common budget of 450 ps, each
path from them is bounded to one core period beyond it without clock latency,
and their hold is not timed (see "Timing models" below). In scan shift every
port has 2.0 ns in and out of the 10 ns period.

Pins
~~~~

The pins below are grouped by the port prefixes of *Trento-CSE interface*.
Every pin is a rectangle on one layer at the die's edge, and the LEF abstract
of the hand-off gives each one exactly. The block uses every metal layer up to
M9 (signals up to M7, its supply mesh on M8 and M9), so the top routes nothing
over it.

.. include:: integration_figures.inc
   :start-after: .. begin-pins
   :end-before: .. end-pins

Supply and bumps
----------------

The block takes its supply from the package's bumps directly above it, on a
50 um lattice aligned to its lower-left corner with VDD at that corner and VDD
and VSS alternating in a checkerboard. The bump map is a file of the hand-off,
one line a bump with its name, net and position (x and y in um from the
block's lower-left corner), and the pad size. Its table is under "Bump map"
below. The top places each instance in R0 with its lower-left corner on a VDD
bump of the package's lattice. The outline, 245.106 x 188.730 um, is not a
whole number of bump pitches, so a mirrored or rotated instance would need a
bump map of its own.

The peak workload is a full-rate SYN flood, half of it IPv6, with every ACK
validated and the pass-through bus toggling at 50%. Its activity comes from
the testbench's sustained run, and sign-off computes its power at TT. The
SRAM part is the specification's estimate at full access rate (3 mW for each
256x128 or 64x256 macro and 2 mW for each 2048x39 macro), because the kit's
SRAM views carry only placeholder clock-pin energies. The flow and sign-off read copies of those
views with their power tables removed, so the estimates stand alone.

.. include:: integration_figures.inc
   :start-after: .. begin-power
   :end-before: .. end-power

Static IR drop is split between the levels of the chip, since their drops
add. The block's share runs from its M9 straps under each bump's pad to the
cell pins, and its limit is the specification's: 3% of the supply per rail at
1.25 times the peak workload's power, which is 2.4% at the workload itself.
The levels above, from the package and the bumps down to the pads, are the
top's share and are not in these figures. The top must add its own drop at
the pads to the block's and keep the sum within the chip's budget. Both
analyses hold the SRAM power at its estimate, so the drop is an estimate too.
The drop is not split between the logic and the SRAMs, since that would take
an analysis of the grid with each of them alone.

.. include:: integration_figures.inc
   :start-after: .. begin-ir
   :end-before: .. end-ir

Scan
----

There are eight chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6
are clocked by ``core_clk`` and chain 7 by ``fab_clk``, so no chain crosses a
clock and none needs a lockup latch. ``scan_en`` is high to shift and low in
functional operation and for capture. It is also the test enable of every
clock gate, and it holds the SRAM chip enables low, so shifting never touches
a macro while capture cycles still exercise the read paths. The ASAP7 scan
flop has only an inverted output, so some chains deliver the complement of
the bits shifted in. The order and polarity of every flop are in the chain
report of the netlist (``build/flow/reports/scan_chains.txt``).

Every ``scan_out`` bit passes an AND2 gate with ``scan_en`` in front of its
port buffer, so it is 0 whenever ``scan_en`` is low, from the first cycle
after reset on, and the top's wiring sees no functional data on it. In
functional mode the eight outputs are constant, so the hand-off models give
them no arc and the functional SDCs time no path to them.

.. include:: integration_figures.inc
   :start-after: .. begin-scan
   :end-before: .. end-scan

A shift runs as follows. The project's scan shift simulation runs this way
through every chain of the final netlist and checks every bit at the ports
and in every flop.

1. Hold ``core_rst_n`` and ``fab_rst_n`` high.
2. With both clocks stopped, set ``scan_en`` high. Each mode's SDC holds
   ``scan_en`` at a constant, so no path from it is timed, and it must change
   only while the clocks are stopped.
3. Run ``core_clk`` and ``fab_clk`` together at 100 MHz (10 ns). Each
   ``scan_in`` bit is applied for the next rising edge of its chain's clock,
   and each ``scan_out`` bit is read before that edge. The shift SDC allows
   2.0 ns of external delay in and out on every port, counted from the mean
   clock arrival as in the functional mode.
4. After as many edges as the chain has flops, the first bit shifted in
   appears at ``scan_out``, inverted where the table says so. The chains
   shift together, so a shorter chain takes padding bits ahead of its data.
5. Stop both clocks and set ``scan_en`` low before capture. Capture runs in
   the functional mode and is timed by its SDC.

SRAM views
----------

The eight SRAMs are the kit's fakeram macros (four ``fakeram_256x128``, two
``fakeram7_2048x39`` and two ``fakeram7_64x256``). The kit has LEF abstracts
and typical-corner Liberty views of them, but no layout and no views at SS or
FF. This has three consequences for the top.

- Every SRAM timing figure is an estimate. Sign-off and the hand-off models
  read the typical view at every corner with a 10% derate, so the clock to
  read data of 218 ps is timed as 240 ps.
- The SRAM power is the specification's estimate, not a figure of the views,
  and so is the part of the IR drop that it causes.
- The GDS references the three SRAM cells by name and does not contain them,
  so the SRAM layouts must be merged in at the top (see "GDS" below).

Registers and bring-up
----------------------

The register map is in *Trento-CSE interface*, section "Registers". Every
access takes several fabric cycles, because it crosses into the core domain.
After a core reset software brings a port up in this order.

1. Wait for ``STATUS[0]`` (init done).
2. Write ``MSS_TABLE`` where the reset values do not suit, and ``MAX_AGE``,
   ``FLOOD_HIGH`` and ``FLOOD_LOW``.
3. Write a non-zero ``TICK_PERIOD``. A key commit takes effect at the next
   tick, and with ``TICK_PERIOD`` at 0 the tick never comes.
4. Write ``KEY_STAGE[0..3]`` and then 1 to ``KEY_COMMIT``.
5. Wait for ``STATUS[2]`` (current key valid). Until then every SYN and ACK is
   dropped and counted in ``DROP_NO_KEY``.

Later key changes repeat steps 4 and 5. Commits closer together than
``MAX_AGE`` ticks fail the cookies of the oldest ticks, so software spaces them
at least that far apart.

Hand-off views
--------------

``make handoff`` builds the views in ``build/handoff`` from the routed
database (``build/flow/final.odb``) and from the parasitics that sign-off
extracted from it (``build/signoff/trento_cse/parasitics``). It reruns no
stage of the flow, so both must exist, and ``make signoff`` runs it beside
the own checks. The models and functional SDCs state that the ``scan_out``
bits are constant in functional mode.
Every view is read back by a tool that did not write it, and the target
fails on any read error or mismatch. ``MANIFEST.txt`` lists each file with
its sha256, its size and the verdict of its read-back. ``make
handoff-faults`` runs each read-back once on a planted bad input (see
"Planted faults" below).

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - Files
     - Content and read-back
   * - GDS
     - ``trento_cse.gds``
     - The routed layout, streamed from the database as the flow streams
       it. KLayout reads it back and finds the one top cell
       ``trento_cse``, a bounding box equal to the die and the referenced
       cells listed below.
   * - LEF abstract
     - ``trento_cse.lef``
     - Outline, every signal pin with its layer and shape, an obstruction
       over the whole block on M1 to M9, and the VDD and VSS pins on M9 at
       the bumps. OpenROAD reads it with the kit's technology LEF in a
       session of its own and compares every pin with the database.
   * - Timing models
     - ``trento_cse_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - The block's ports in functional mode at each corner, solved from the
       flat timing. See "Timing models" below.
   * - Netlists
     - ``trento_cse.v``, ``trento_cse_physical.v``
     - The routed netlist without and with the physical-only cells (fill,
       taps and decaps). Each is held to the database's instances, master
       by master.
   * - Parasitics
     - ``trento_cse_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Sign-off's extraction, copied. The kit has one set of extraction
       rules, so the three files are equal.
   * - Constraints
     - ``trento_cse_func_SS.sdc`` and so on, one for each mode and corner
     - See "Constraints" below.
   * - Bump map
     - ``bumps.csv``
     - One line a bump (see "Supply and bumps"), copied from the flow.

The hand-off times the block with copies of the kit's sequential views in
which the clock gates' enabled arc has no condition (see "Constraints"). A
top that reads the netlist and the SDC of scan shift must read such copies
too.

The figures in this section, except those of the planted faults, are
written by ``make integration-figures`` from the build's ``handoff`` and
``handoff_work`` folders, with the other generated tables of these notes,
so each names the run that made it. The generator holds the manifest to the
files it lists and to each read-back's own verdict, and the clock means of
the hand-off SDCs to sign-off's report, which names the database.

.. include:: integration_figures.inc
   :start-after: .. begin-handoff-views
   :end-before: .. end-handoff-views

In the release run of the run record *Repeaters on the clock trunk, and the
ECO round's global route* the netlist read-back did not see the 30 repeater
instances named like wires. It now fails on them.

GDS
~~~

The kit has LEF abstracts of its fakeram macros but no layout for them. The
GDS therefore references the three SRAM cells by name and does not contain
them, so that the SRAM layouts can be merged in at the top. Every other
cell (standard cells and vias) is contained.

.. include:: integration_figures.inc
   :start-after: .. begin-handoff-gds
   :end-before: .. end-handoff-gds

LEF abstract
~~~~~~~~~~~~

OpenROAD's ``write_abstract_lef`` gives the supply pins as the whole M8 and
M9 straps of the grid. We replace them by one port for each bump, made of
the M9 straps of its rail under the bump's 16 um pad, clipped to the
outline, so the abstract carries the bump map. The read-back compares every
signal pin with the database shape by shape, and the supply ports with the
bump map and the M9 straps.

.. include:: integration_figures.inc
   :start-after: .. begin-handoff-lef
   :end-before: .. end-handoff-lef

Timing models
~~~~~~~~~~~~~

Each model describes the block's ports in functional mode at one corner.
Its arcs are solved from the flat timing of the routed netlist on
sign-off's parasitics of that corner with the block's own functional SDC,
so they carry sign-off's on-chip variation (5% early and late on cells and
nets, 10% on the SRAMs). They hold at the hand-off SDC's boundary
conditions, a BUFx2_ASAP7_75t_L driving every input (the clocks too) and
5 fF on every output. Every arc is a scalar taken at that condition, and
the header of each file says so. The models rest on the kit's typical-only
SRAM views, so their SRAM timing is an estimate at every corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Arcs
   * - Data input
     - A setup and a hold check to the clock of its worst path, rise and
       fall apart.
   * - Data output
     - Two clock-to-output arcs from the clock of its worst path, one
       with the late delays and one with the early ones, rise and fall
       apart. A timer takes the later for setup and the earlier for hold.
   * - ``core_rst_n``, ``fab_rst_n``
     - A setup check to the clock of the worst path (see below).
   * - ``core_clk``, ``fab_clk``
     - The clock pin and its capacitance.
   * - ``scan_en`` and the constant ports
     - None, since no path through them is timed.

Each input and clock pin has the capacitance of its net in the flat block,
pins and wires. OpenSTA keeps only the first of two arcs of the same kind
between the same pins, and it does not read the ``min_delay_flag``
attribute that marks an early arc elsewhere, so the two output arcs are
told apart by ``mode(delay, ...)``, late and early, which the cell declares
in its ``mode_definition``.

Because the arcs already carry the derates, a top must set the cell delay
derates of the model's instance to 1.0, as the read-back does::

    set_timing_derate -early -cell_delay 1.0 [get_cells block]
    set_timing_derate -late -cell_delay 1.0 [get_cells block]

Without that the chip's own derates would apply a second time.

The arcs are found in two steps. The trial arcs come from the flat figures
alone, a setup check of the period less the uncertainty, the slack and the
arrival at the port, a hold check of the arrival less the uncertainty and
the slack, and the flat arrival as the output delay. A top level then reads
the trial model, and each arc is moved by the difference between its pin's
slack there and in the flat block, one picosecond for one, since a check
value or a delay enters the slack linearly. On the ECO database of the run
record *Detailed route, finish and sign-off of the cloned tree* the trial
missed mostly because the top drives the model's clock pin through the
SDC's BUFx2, whose delay the flat block already counts in its clock
latency. It misses most at the reset ports. After the move the arcs count
from the clock's arrival at the model's pin, so a top that drives the pins
with other cells adds its own delays into the stated capacitances once.

The reset ports are bounded by ``set_max_delay 1359 -ignore_clock_latency``
with hold cut, both in the block's SDC and in the hand-off SDC. Their arc is
a setup check equal to the delay inside the block from the pin to its
synchronizer plus the synchronizer's setup time, without clock latency.
With the same exception on the top it gives the flat slack exactly. A top
that times a reset as a plain synchronous input would instead be
pessimistic by the clock latency. ``core_rst_n`` reaches a synchronizer in
each domain, and its arc goes to the clock of its worst path, which under
the one bound also covers the other side. That clock can differ between
corners. No port is left out of the models.

.. include:: integration_figures.inc
   :start-after: .. begin-handoff-model-pins
   :end-before: .. end-handoff-model-pins

The read-back builds a top level with one instance of the model and every
port wired out, reads it in OpenSTA with the hand-off SDC of the corner and
the derates of 1.0 on the model, and compares the setup and hold slack of
every port with the flat block (the routed netlist, sign-off's SPEF and the
block's own SDC, derates included). The bound is 1.0 ps a slack. The clock
ports are left out of the comparison. A check that is untimed on both
sides, such as those of the constant outputs and the reset ports' hold, is
counted and not compared. The checks of ``scan_en`` are compared, and both
sides read them as 0.0 ps because the case analysis holds it.

.. include:: integration_figures.inc
   :start-after: .. begin-handoff-model-check
   :end-before: .. end-handoff-model-check

These figures show that the file reads back as written and gives
sign-off's port slacks at the stated drive and load. They do not show how
the model holds at another drive or load, which its scalars do not follow,
nor the effect of the clock pin's slew, which they ignore. The models hold
no paths inside the block, and there is no model of scan shift.

Constraints
~~~~~~~~~~~

There is one SDC for each mode and corner. Clocks, uncertainties,
derates, case analysis and exceptions are those of the block's own SDC,
with their comments. The block's own SDC counts the port budgets from the
register nearest the mean clock arrival at the block's registers, through
sign-off's helper. The hand-off SDC writes each budget as a plain delay
instead and sources no other file. The timer takes the reference register's
clock late for setup and early for hold, with the 5% derates, so an input
delay is the budget plus that arrival and an output delay is the budget
less it. Each file states the figures in its header.

In OpenSTA a clock gate of the kit whose test enable is held at 1 passes no
rising edge from CLK to GCLK, because of the ``when`` condition on that
arc. In scan shift ``scan_en`` holds every test enable at 1, so with the
kit's views the timer leaves every gated register unclocked. A shift SDC
built that way takes its mean over the ungated registers alone and counts
its budgets from another register ("Planted faults" gives one such file).
Sign-off times shift with copies of the sequential views in which the
enabled arc from CLK to GCLK has no condition. Its shift mean is then the
one over every register, equal to the functional mean, and it counts the
shift budgets from the functional reference register. The hand-off writes
the same copies (``scripts/handoff_views.py``, into the work folder) and
reads them in every session, so the shift files state and use the
reference that was signed off.

.. include:: integration_figures.inc
   :start-after: .. begin-handoff-arrivals
   :end-before: .. end-handoff-arrivals

OpenSTA reads each file without a warning and finds the same number of
clocks, exceptions and port delays as in the block's own SDC. On the flat
block every port's setup and hold slack is then the one that the block's
own SDC gives, to 0.01 ps, and the header's mean is held to sign-off's
report to 0.05 ps.

.. include:: integration_figures.inc
   :start-after: .. begin-handoff-sdc
   :end-before: .. end-handoff-sdc

Planted faults
~~~~~~~~~~~~~~

``make handoff-faults`` plants one fault in a copy of each view, runs the
view's own read-back on it, and fails unless every read-back fails with the
expected message. ``make signoff`` does not run it, so its figures are not
generated. On release 1.2's hand-off (run record *Release 1.2 signed off: a
second ECO round on sign-off's parasitics*) it caught all eight, the
functional SDC's fault on 596 of 5,156 slacks and the model's on 1 of
5,152. Release 1.1's ``make eco-handoff-faults`` (run record *The release
run of release 1.1 (6020a72)*) and release 1.0's ``make handoff-faults``
in its own release run caught the same eight.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Planted fault
     - Read-back
   * - LEF with one pin shape moved 1 um
     - 1 fault against the database
   * - Logical netlist without one instance
     - 1 master differs from the database
   * - GDS with a square beyond the die
     - bounding box against the die
   * - SS SPEF cut short after 1 MB
     - ``cmp``, end of file after byte 1048576
   * - Bump map with one bump moved 5 um
     - the bump table in these notes differs
   * - Functional SS SDC with one input budget 5 ps late
     - 596 of 5,156 slacks beyond 0.01 ps, worst -5.000 ps
   * - Shift SS SDC built with the kit's sequential views
     - core_clk mean 312.99 ps against sign-off's 304.12 ps
   * - SS model with one setup check 2 ps larger (``ahb_hready``)
     - 1 of 5,152 slacks beyond 1.0 ps, worst -2.000 ps

The shift SDC built with the kit's views misses sign-off's mean because
the kit's enabled arc of the clock gates carries a condition on the test
enable, so in shift mode the timer passes no clock through the gates and
takes the mean over the ungated registers alone (record 11's database gave
462.12 ps against 481.95 ps the same way).

Bump map
~~~~~~~~

.. The table below is generated by scripts/handoff_bump_table.py from flow/bumps.csv.

.. list-table:: Bumps, with a pad of 16 um on each
   :header-rows: 1

   * - Bump
     - Net
     - x (um)
     - y (um)
   * - ``bump_0_0``
     - VDD
     - 0.0
     - 0.0
   * - ``bump_1_0``
     - VSS
     - 50.0
     - 0.0
   * - ``bump_2_0``
     - VDD
     - 100.0
     - 0.0
   * - ``bump_3_0``
     - VSS
     - 150.0
     - 0.0
   * - ``bump_4_0``
     - VDD
     - 200.0
     - 0.0
   * - ``bump_0_1``
     - VSS
     - 0.0
     - 50.0
   * - ``bump_1_1``
     - VDD
     - 50.0
     - 50.0
   * - ``bump_2_1``
     - VSS
     - 100.0
     - 50.0
   * - ``bump_3_1``
     - VDD
     - 150.0
     - 50.0
   * - ``bump_4_1``
     - VSS
     - 200.0
     - 50.0
   * - ``bump_0_2``
     - VDD
     - 0.0
     - 100.0
   * - ``bump_1_2``
     - VSS
     - 50.0
     - 100.0
   * - ``bump_2_2``
     - VDD
     - 100.0
     - 100.0
   * - ``bump_3_2``
     - VSS
     - 150.0
     - 100.0
   * - ``bump_4_2``
     - VDD
     - 200.0
     - 100.0
   * - ``bump_0_3``
     - VSS
     - 0.0
     - 150.0
   * - ``bump_1_3``
     - VDD
     - 50.0
     - 150.0
   * - ``bump_2_3``
     - VSS
     - 100.0
     - 150.0
   * - ``bump_3_3``
     - VDD
     - 150.0
     - 150.0
   * - ``bump_4_3``
     - VSS
     - 200.0
     - 150.0

.. End of the generated bump table.

Known limits
------------

The generated figures of these notes are those of release 1.2, whose
sign-off verdict on its release layout is SIGNOFF PASS, and so is ``signoff
run --release`` on the same results (run record *Release 1.2 signed off: a
second ECO round on sign-off's parasitics*). Any item that did not pass would be
listed below in sign-off's own words, together with the slew bar of the
project's clock-tree check.

.. include:: integration_figures.inc
   :start-after: .. begin-limits
   :end-before: .. end-limits

Beyond those, the release has these limits.

- The thinnest hold slack at FF is +4.5 ps, inside the block (into the
  write data of a hand-off queue SRAM); of the inputs, the pass-through side
  input ``pt_in_side[18]`` holds the least, +4.8 ps at FF and +12.1 ps at
  SS. The pass-through registers hang on the latest branch of the clock
  tree: the port registers lie up to 32.0 ps from the mean clock arrival at
  SS, inside the 45.45 ps bar. A top that delivers these inputs earlier
  than the SDC's minimum input delay takes that slack away.
- Every SRAM figure, and the power and IR drop that rest on it, is an estimate
  (see "SRAM views").
- The IR drop is static, with ideal supplies at the bump pads. No dynamic
  drop was analysed, and the levels above the pads are the top's.
- The workload's activity comes from a simulation without cell delays, so
  glitch power is left out.
- The hand-off timing models are exact only at the SDC's driving cell and
  load, hold no paths inside the block, and do not follow the clock pin's
  slew. There is no model of scan shift.
- In release 1.0, ``scan_out`` carries each chain's last flop, which no reset
  clears, so it is unknown after reset until the chain is shifted. Release
  1.1 holds it at 0 outside shift (see "Scan").
- Sign-off's equivalence check compares the netlists with ``scan_en`` at 0
  only.
- One branch of the RTL is never taken by the testbench, the saturation of a
  32-bit event counter, which a formal check covers instead.
