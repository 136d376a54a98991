Kampot-TRG integration notes
============================

Kampot-TRG reaches the chip as one hardened block, ``trg_top``, which contains
eight instances of the hardened lane partition ``trg_lane`` and 40 SRAM
macros. Its lane pins face the front end along the south edge, and the
AXI4-Lite and trigger pins sit at the centre of the north edge. You connect a
single core clock, two asynchronous resets, the eight lane words, an AXI4-Lite
master aligned by ``axi_phase``, and the trigger interface to the timebase. The
function of each port and register is specified in *Kampot-TRG interface*,
and the architecture in *Kampot-TRG specification*.

Hand-off views
--------------

The lane abstract is the only hand-off view built so far. ``make lane-views``
writes it from the routed lane, with its extracted parasitics, into
``build/trg_lane/views``, one corner per session, and the flow of the top
reads it from there. Everything is built under ``build/``, which is a link
from the checkout to a build area outside it. The routed lane's abstract
still obstructs the lane's north pins (see the open items of the README), and
the GDS and the hand-off views of ``trg_top`` are not built yet.

.. list-table::
   :header-rows: 1
   :widths: 14 20 48 18

   * - View
     - Written by
     - File
     - Status
   * - Lane LEF
     - ``make lane-views``
     - ``build/trg_lane/views/trg_lane.lef``
     - Built from the placed lane
   * - Lane Liberty
     - ``make lane-views``, one corner per session
     - ``build/trg_lane/views/trg_lane_slow.lib``, ``trg_lane_fast.lib`` and
       ``trg_lane_typical.lib``
     - Built from the placed lane
   * - GDS of both levels
     - Final stage of the flow
     - Not yet defined
     - Not built
   * - Routed netlist and SPEF of both levels
     - Sign-off command
     - Not yet defined
     - Not built
   * - LEF and Liberty of ``trg_top``
     - Abstract step of the flow
     - Not yet defined
     - Not built
   * - SDC
     - Committed
     - ``flow/trg_lane/func.sdc``, ``flow/trg_lane/shift.sdc``,
       ``flow/trg_top/func.sdc`` and ``flow/trg_top/shift.sdc``
     - Written
   * - Pin order
     - Committed
     - Section "Pins" below, with positions in the LEF
     - Lane pins placed

Each Liberty view is written in a session with only its own corner loaded.
With several corners loaded, the fast view would get the slow clock-to-output
and hide hold misses at the next level. Note that the views are written with
the constraints of the placed lane, which set a driving cell on every input.
Whether the timing model counts that driver into its input arcs has not been
checked.

The kit ships no layout for the ``fakeram`` macros, and their cells in the GDS
are empty. You merge the layouts of the memory release in their place.

Clocks and the AXI master
-------------------------

``clk`` is the only clock input and runs at 800 MHz. The AXI clock
``axi_clk`` is made inside the top by a clock gate that passes every second
``core_clk`` pulse, and it does not leave the block. Its rising edges are the
``core_clk`` edges that end a cycle in which ``axi_phase`` is high. The
``s_axi_*`` ports are timed against ``axi_clk``, and your AXI master must work
on those edges only.

Run the master on ``core_clk`` and use ``axi_phase`` directly as the enable of
its AXI registers. The master then launches its outputs and samples
the slave outputs at AXI edges only, and its outputs are held for the two core
cycles of one AXI period. Time the master's paths to and from ``s_axi_*`` over
two core cycles (a multicycle of 2 for setup and 1 for hold), with the
``axi_phase`` enable as the written reason. At the pins of ``trg_top`` this
gives the following windows, counted from the mean clock arrival.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Window at the pin
   * - Master to ``s_axi_*`` inputs
     - Must arrive within 1,000 ps of the AXI edge that launched it
   * - ``s_axi_*`` outputs to the master
     - Valid at most 1,500 ps after an AXI edge, which leaves 1,000 ps to the
       master's register at the next AXI edge
   * - ``axi_phase``
     - Valid at most 690 ps after each core edge, which leaves 560 ps to the
       master's register at the next core edge

In ``shift`` the gate passes all pulses, ``axi_clk`` equals ``core_clk``, and
all flops shift at 100 MHz. While both resets are asserted the gate also
passes all pulses. Each core edge is then an AXI edge and ``axi_phase`` is
high in each cycle. Keep the master idle until ``axi_rst_n`` is released.
During a reset of one domain alone, ``axi_clk`` and ``axi_phase`` keep running
in phase.

Reset sequencing
----------------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
asynchronous and active low, and you can assert and release them at any time
relative to ``clk``. Each passes a two-flop synchronizer on ``core_clk`` inside
the top and then acts as a synchronous reset. ``clk`` must therefore run while
a reset is asserted. Hold each reset for at least four core cycles of running
clock.

At power-up, start ``clk`` and assert both resets together. The top aligns the
release of its AXI domain to the start of an AXI period, one period after the
divider starts, so ``axi_rst_n`` needs no alignment at the pin.

Either reset can later be asserted alone in mid-traffic. What each one does at
the ports, and what the first access after it sees, is listed in *Kampot-TRG
interface*, section "Clocks and resets". A few consequences matter for the chip
software:

* The lanes leave a core reset two cycles after the top. An access sent early
  waits for the slave's READY, and you need no delay of your own.
* A core reset clears all registers held in flops, including patterns,
  thresholds, deskew, the global table and the timestamp. The transition
  tables and capture contents are held in SRAM and are kept. Only the
  register configuration must be written again before arming.
* After power-up the SRAM rows are undefined until written. Write the
  transition tables before arming a lane.
* Each lane must lock again after a core reset before its hits and records
  are valid.

Pins
----

Lane n of the front end connects to the south edge of the top directly below
partition n, and lane 0 is at the west. Each top lane pin is dropped straight
below the partition pin that it feeds, on the same layer. Within a lane the
data bits run in ascending order from west to east, and ``lane_valid`` sits at
the east end. All pins of the lane and the other pins of the top are on M5.
The exact position of each pin is given by the LEF of its level.

.. list-table:: Pins of ``trg_top``
   :header-rows: 1
   :widths: 16 44 40

   * - Edge
     - Ports
     - Order
   * - South
     - ``lane_data[639:0]``, ``lane_valid[7:0]``
     - Eight groups, lane 0 at the west. Group n holds
       ``lane_data[80n+79:80n]`` and then ``lane_valid[n]``, directly below
       the lane pins of partition n.
   * - North, above each partition
     - ``scan_in[4n+3:4n]``, ``scan_out[4n+3:4n]``
     - Above partition n, in the order chosen by the pin placer
   * - North, centre
     - ``clk``
     - On the M5 track nearest the centre of the edge
   * - North, centre
     - ``rst_n``, ``axi_rst_n``, ``s_axi_*``, ``trig_out``, ``trig_arm``,
       ``trig_qualify``, ``axi_phase``, ``scan_en``, ``scan_in[35:32]``,
       ``scan_out[35:32]``
     - Within 40 um on either side of the centre, in the order chosen by the
       pin placer

.. list-table:: Pins of ``trg_lane``
   :header-rows: 1
   :widths: 16 44 40

   * - Edge
     - Ports
     - Order
   * - South
     - ``lane_data[0]`` to ``lane_data[79]``, then ``lane_valid``
     - From west to east, east of the capture macro
   * - North, west of ``clk``
     - ``cfg_req_valid``, ``cfg_req_write``, ``cfg_req_addr``,
       ``cfg_req_wdata``, ``cfg_rsp_valid``, ``cfg_rsp_error``,
       ``cfg_rsp_rdata``, ``rst_n``
     - In that order from the west edge to the centre
   * - North, centre
     - ``clk``
     - At the centre of the edge
   * - North, east of ``clk``
     - ``glb_*``, ``evt_*``, ``os_valid``, ``os_slot``, ``os_link``,
       ``os_lane``, ``os_preset``, ``os_tag``, ``scan_en``, ``scan_in[0]`` to
       ``scan_in[3]``, ``scan_out[0]`` to ``scan_out[3]``
     - In that order from the centre to the table macro column

.. list-table:: Pin counts
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Pins
     - Stretch
     - Mean spacing
   * - ``trg_top`` lane word, per lane
     - 81
     - 59 um
     - 0.74 um
   * - ``trg_top`` north centre
     - 134
     - 80 um
     - 0.60 um
   * - ``trg_lane`` south
     - 81
     - 59 um
     - 0.74 um
   * - ``trg_lane`` north, west half
     - 81
     - 38 um
     - 0.47 um
   * - ``trg_lane`` north, east half, two slots
     - 66
     - 19 um
     - 0.30 um

Buses are placed in ascending bit order from west to east, and ``glb_*`` and
``evt_*`` in order of their names. The stretches follow from the 79.92 um
lane width, a 1 um clearance at corners and beside ``clk``, and a 2 um halo
beside each macro. The east half of the lane north edge carries 64 pins plus
one ``evt_hits`` pin per slot, so six slots would give 70 at a mean spacing of
0.28 um. Every stretch leaves at least five M5 tracks (48 nm pitch) per pin.

Port budgets
------------

All budgets count from the mean clock arrival at the registers, at both
levels. Inputs are driven by ``BUFx4_ASAP7_75t_R``, and outputs load 10 fF
(20 fF on ``trig_*``). The top budgets are the specification's limits. In
``shift`` all ports of both levels have 4.0 ns.

.. list-table:: ``trg_top`` in ``func``
   :header-rows: 1
   :widths: 34 14 18 18 16

   * - Port
     - Clock
     - Input delay
     - Output delay
     - Minimum
   * - ``lane_data``, ``lane_valid``
     - ``core_clk``
     - 560 ps
     -
     - 0 ps
   * - ``s_axi_*``
     - ``axi_clk``
     - 1,000 ps
     - 1,000 ps
     - 0 ps
   * - ``trig_arm``, ``trig_qualify``
     - ``core_clk``
     - 810 ps
     -
     - 0 ps
   * - ``trig_out``
     - ``core_clk``
     -
     - 810 ps
     - 0 ps
   * - ``axi_phase``
     - ``core_clk``
     -
     - 560 ps
     - 0 ps
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 560 ps
     - 560 ps
     - 0 ps

``rst_n`` and ``axi_rst_n`` are asynchronous and have no input delay. The SDC
bounds the path from each of them to its synchronizer to one core period.
``scan_en`` is held at 0 in ``func``.

The partition budgets are a choice of the project and are set in the SDC of
the lane. All ports but ``clk`` and ``scan_en`` are registered next to their
pins on both sides of the boundary.

.. list-table:: ``trg_lane`` in ``func``
   :header-rows: 1
   :widths: 40 20 20 20

   * - Port
     - Maximum
     - Minimum
     - Share of the period
   * - ``lane_data``, ``lane_valid`` inputs
     - 600 ps
     - -50 ps
     - 48%
   * - Other inputs
     - 750 ps
     - -50 ps
     - 60%
   * - Outputs
     - 750 ps
     - 0 ps
     - 60%

The 600 ps on the lane inputs is the 560 ps at the top pins plus 40 ps for the
feed wire up to the partition pin. The -50 ps minimum puts the hold margin for
the difference between the clock arrivals of the two levels inside the
partition, because the feed has no rows for hold buffers. The sign-off command
times the top against the lane's Liberty view and does not judge whether the
budgets of the two levels match. The flat timing script of the project covers
that at SS and FF. It is planned for sign-off and has not been run.

SRAM macros
-----------

Each lane holds five macros from the installed ASAP7 kit, behind the wrappers
``sram_128x64`` and ``sram_256x128``. The flow reads their LEF and Liberty
views where the kit installs them, in ``$FLOW_HOME/platforms/asap7/lef`` and
``$FLOW_HOME/platforms/asap7/lib/NLDM``, and does not copy them.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 18 26 16

   * - Macro
     - Per lane
     - In all
     - LEF size
     - Use
     - Power for IR
   * - ``fakeram7_128x64``
     - 4
     - 32
     - 16.72 by 21.6 um
     - Transition table, one arc per macro
     - 2 mW
   * - ``fakeram_256x128``
     - 1
     - 8
     - 16.72 by 84.0 um
     - Capture ring
     - 4 mW

All signal pins of both macros are on one edge, on M4. The capture macro is
placed mirrored (MY) on the west edge of the lane and the table macros in R0 on
the east edge, so that their pins face the core. Their clock pins are on the
register tree of the lane.

The memory release withdraws ``fakeram7_64x256``, the shape that the first
architecture used for the transition table. The build removes it from the
macro set that it takes from the kit, and a check of the project fails on any
netlist that contains it.

The kit's simulation views cannot verify the design. The 128x64 ships an empty
stub, and the 256x128 model ORs each write into the row. The project has its
own overwrite model of each macro in ``rtl/models/``, used in RTL and netlist
simulation, in which rows not written since power-up read as undefined.

Estimates
---------

The ``fakeram`` views are abstract. Their Liberty has one timing view at
0.7 V and 25 C with fixed figures (218 ps clock to output, 50 ps setup and
hold) that stand for all corners, the LEF has pins and obstructions only, and
the power of each macro for IR is a fixed figure. The figures below rest on
these views and are reported as estimates. The lane has been placed (run
``lane-place``), and its figures after placement are given. No level has
been routed or has reached sign-off.

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Figure
     - Why it is an estimate
     - Status
   * - Setup and hold slack of paths to and from the macros at SS and FF,
       including the transition loop
     - One typical view with a 10% derate in place of corner views
     - Placed lane at SS with ideal clocks: worst setup slack +200.2 ps,
       transition loop +402.2 ps. Hold and FF not run.
   * - Timing views of ``trg_lane`` and ``trg_top``, and flat timing across
       the levels
     - They contain the macro paths above
     - Lane views built from the placed lane. Top views and flat timing not
       run.
   * - Static IR drop of both levels
     - Fixed macro power of 2 mW and 4 mW
     - Not run
   * - Power of both levels
     - Macro energy and leakage from the one abstract Liberty view
     - Not run
   * - Lane outline and utilization
     - LEF footprints of the abstract macros
     - 79.92 by 159.84 um, 53.4% after placement
   * - DRC and LVS of the GDS
     - Empty macro cells, so the macro interiors are not checked
     - Not run
