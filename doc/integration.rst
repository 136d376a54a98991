Kampot-TRG integration notes
============================

Kampot-TRG reaches the chip as one hardened block, ``trg_top``, 716.418 by
214.38 um, which contains eight instances of the hardened lane partition
``trg_lane`` and their 40 SRAM macros. Its lane pins face the front end along
the south edge, and the AXI4-Lite and trigger pins sit at the centre of the
north edge. You connect one core clock, two asynchronous resets, the eight
lane words, an AXI4-Lite master aligned by ``axi_phase``, the trigger
interface to the timebase and 36 scan chains. The function of each port and
register is specified in *Kampot-TRG interface*, and the architecture in
*Kampot-TRG specification*.

The figures in these notes come from run ``signoff-clean-3`` (release 1.1,
commit 347b1f5), which rebuilt both levels from empty build folders. The
lane's views came out equal byte for byte to those of release 1.0. Both
levels end in SIGNOFF PASS: the lane with 29 checks passed at commit
2753d93, and the top with 30 at 347b1f5. With the release bars the lane
passes 30 (2753d93) and the top 31 (347b1f5), and every figure but the run
times is the same. Where a
figure is the sign-off command's, the table gives its key in
``build/signoff/NAME/report.json``, so that it can be read again.

Hand-off views
--------------

``make lane-views`` and ``make top-views`` write the views of each level from
its final database, and ``make signoff`` and ``make release`` run both.
Everything is built under ``build/``. The lane's views go to
``build/trg_lane/views`` and the top's to ``build/trg_top/views``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - View
     - Make target
     - File
   * - LEF abstract
     - ``lane-views``, ``top-views``
     - ``trg_lane.lef``, ``trg_top.lef``
   * - Liberty at SS (0.63 V, 100 C)
     - ``lane-views``, ``top-views``
     - ``trg_lane_slow.lib``, ``trg_top_slow.lib``
   * - Liberty at TT
     - ``lane-views``, ``top-views``
     - ``trg_lane_typical.lib``, ``trg_top_typical.lib``
   * - Liberty at FF
     - ``lane-views``, ``top-views``
     - ``trg_lane_fast.lib``, ``trg_top_fast.lib``
   * - Final netlist
     - ``lane-views``, ``top-views``
     - ``trg_lane.v``, ``trg_top.v``
   * - SPEF, all corners
     - ``lane-views``, ``top-views``
     - ``trg_lane.spef``, ``trg_top.spef``
   * - DEF
     - ``lane-views``, ``top-views``
     - ``trg_lane.def``, ``trg_top.def``
   * - GDS
     - ``lane-views``, ``top-views``
     - ``trg_lane.gds``, ``trg_top.gds``
   * - SDC of the functional mode
     - ``lane-views``, ``top-views``
     - ``trg_lane_func.sdc``, ``trg_top_func.sdc``
   * - SDC of the scan shift mode
     - ``lane-views``, ``top-views``
     - ``trg_lane_shift.sdc``, ``trg_top_shift.sdc``
   * - Pin table
     - ``pin-tables``
     - ``doc/pins_trg_lane.csv``, ``doc/pins_trg_top.csv``

The LEF, Liberty, SDC and netlist views of the release are also committed
under ``views/trg_lane`` and ``views/trg_top``, and the sign-off command's
``rebuilt`` check holds them equal to the rebuild at both levels. The GDS,
SPEF and DEF are not committed. *Release files*, which
``make release-notes`` writes from the build folder of the release run,
lists the size and SHA-256 of every view of both levels, these three
included.

Each Liberty view is written in an OpenROAD session that loads only its own
corner, from a clock-only SDC (``views.sdc`` of the level: the clocks, and
``scan_en`` held at 0) without port delays or ``set_driving_cell``. The
boundary arcs therefore hold the level's own delays and nothing of its port
budgets, and the fast view cannot borrow the slow corner's clock latency.
The top's views read the lane's Liberty views of the same corner.

The kit's extraction rules hold one corner, so one SPEF serves every corner.
Sign-off reads the same 75.03 pF of wire in the top at SS, TT and FF
(``wire_capacitance_{SS,TT,FF}_pf``).

The mode SDCs are the block's own sign-off constraints. They source the
sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``,
which counts each port budget from the register at the mean clock arrival,
and they load only where that file is installed.

The kit ships no layout for the ``fakeram`` macros. Their cells in the GDS are
empty (in the top's release GDS, ``fakeram7_128x64`` and ``fakeram_256x128``
hold no shapes), and you merge the layouts of the memory release in their
place. The lane's layout is already merged into the top's GDS.

Pins
----

All signal pins of both levels are on M5. ``scripts/pin_table.tcl`` reads a
level's database or its LEF abstract and writes one line per pin (name,
direction, edge, layer, and the centre of the pin shape in um from the
level's lower left corner), sorted by edge and then from west to east.
``doc/pins_trg_top.csv`` and ``doc/pins_trg_lane.csv`` are generated from the
final databases of ``signoff-clean-3``, and the first line of each names its
source. The committed LEF abstracts give the same names, layers and
centres. The top has 198 pins on the north edge and 648 on the south edge,
and the lane 148 and 81.

Lane n of the front end connects to the south edge of the top directly below
partition n, lane 0 at the west. Each of the top's lane pins is placed
straight below the partition pin that it feeds, and the groups repeat at the
partition pitch of 90.432 um. Within a lane the data bits run in ascending
order from west to east, with ``lane_valid`` at the east end.

.. list-table:: Pins of ``trg_top`` (``signoff-clean-3``, die centre at x = 358.209 um)
   :header-rows: 1
   :widths: 38 10 10 8 34

   * - Port group
     - Width
     - Edge
     - Layer
     - Span in x (um)
   * - ``lane_data[80n+79:80n]``, lane n
     - 80
     - South
     - M5
     - 21.468 to 79.932, plus 90.432 n
   * - ``lane_valid[n]``
     - 1
     - South
     - M5
     - 80.652, plus 90.432 n
   * - ``scan_in[4n+3:4n]``, ``scan_out[4n+3:4n]``, above lane n
     - 8
     - North
     - M5
     - 59.916 to 61.932, plus 90.432 n
   * - ``s_axi_*``
     - 118
     - North
     - M5
     - 348.012 to 398.124
   * - ``clk``
     - 1
     - North
     - M5
     - 358.188
   * - ``rst_n``, ``axi_rst_n``
     - 2
     - North
     - M5
     - 351.852, 358.380
   * - ``trig_out``, ``trig_arm``, ``trig_qualify``
     - 3
     - North
     - M5
     - 350.220, 353.772, 353.676
   * - ``axi_phase``
     - 1
     - North
     - M5
     - 347.916
   * - ``scan_en``
     - 1
     - North
     - M5
     - 397.740
   * - ``scan_in[35:32]``
     - 4
     - North
     - M5
     - 178.956, 357.996, 537.228, 715.596
   * - ``scan_out[35:32]``
     - 4
     - North
     - M5
     - 179.052, 358.092, 358.284, 537.324

.. list-table:: Pins of ``trg_lane`` (``signoff-clean-3``, edge centre at x = 39.96 um)
   :header-rows: 1
   :widths: 38 10 10 8 34

   * - Port group
     - Width
     - Edge
     - Layer
     - Span in x (um)
   * - ``lane_data[79:0]``
     - 80
     - South
     - M5
     - 19.740 to 78.204
   * - ``lane_valid``
     - 1
     - South
     - M5
     - 78.924
   * - ``cfg_req_*``
     - 46
     - North
     - M5
     - 1.020 to 22.332
   * - ``cfg_rsp_*``
     - 34
     - North
     - M5
     - 22.812 to 38.508
   * - ``rst_n``
     - 1
     - North
     - M5
     - 38.940
   * - ``clk``
     - 1
     - North
     - M5
     - 39.948
   * - ``glb_*``
     - 7
     - North
     - M5
     - 40.956 to 42.732
   * - ``evt_*``
     - 6
     - North
     - M5
     - 43.020 to 44.508
   * - ``os_*``
     - 44
     - North
     - M5
     - 44.796 to 57.516
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 9
     - North
     - M5
     - 57.852 to 60.204

Port budgets
------------

Every budget of the top counts from the mean clock arrival at the registers
of the port's clock, at each corner, and not from the ``clk`` pin. The
top's port registers sit at that mean (sign-off reads them within 20.7 ps
of it at SS, ``port_skew_ns``). Inputs are driven by ``BUFx4_ASAP7_75t_R``,
and outputs load 10 fF (20 fF on ``trig_out``). Every minimum is 0 ps. In
``shift`` every clocked port has 4,000 ps outside at 100 MHz.

.. list-table:: ``trg_top`` in ``func``
   :header-rows: 1
   :widths: 34 16 18 16 16

   * - Port
     - Clock
     - Mean arrival it counts from
     - Input delay
     - Output delay
   * - ``lane_data``, ``lane_valid``
     - ``core_clk``
     - ``core_clk`` registers
     - 560 ps
     -
   * - ``trig_arm``, ``trig_qualify``
     - ``core_clk``
     - ``core_clk`` registers
     - 810 ps
     -
   * - ``trig_out``
     - ``core_clk``
     - ``core_clk`` registers
     -
     - 810 ps
   * - ``axi_phase``
     - ``core_clk``
     - ``core_clk`` registers
     -
     - 560 ps
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - ``core_clk`` registers
     - 560 ps
     - 560 ps
   * - ``s_axi_*``
     - ``axi_clk``
     - ``axi_clk`` registers
     - 1,000 ps
     - 1,000 ps

The trigger interface has 810 ps outside on each side, because the timebase
sits across the die and registers these signals late. That leaves 440 ps
inside the top, which is why the ``trigger_io`` registers sit at the mean
clock arrival within about 40 um of their pins. At SS, sign-off reads
+241.1 ps of slack from the ``trig_out`` register to the pin (slack check,
item ``output_setup/func/SS``).

``rst_n`` and ``axi_rst_n`` are asynchronous. The SDC bounds the path from
each pin to its synchronizer to 1,250 ps and drops the hold check.
``scan_en`` is held at 0 in ``func``. In ``shift`` the SDC holds the SE pin
of every scan flop at 1 and times ``scan_en`` like the other inputs into the
clock gates' test enables. Held at 1 there, it would stop the kit's clock gate
in OpenSTA and leave every register behind a gate untimed.

The lane's budgets stand in its own SDC and are met inside the top. They also
count from the mean arrival: 600 ps outside on ``lane_*`` (the top's 560 ps
and 40 ps of feed wire), 750 ps on every other port, and a minimum input
delay of -50 ps, which keeps the hold margin for the two levels' clock
residual inside the partition. Flat timing across both levels
(``make flat-timing``, ``signoff-clean-3``) meets hold at FF on all 1,112
partition inputs, the worst at +44.9 ps (``lane_data[74]`` of lane 0).

Clock
-----

``clk`` is the only clock input and runs at 800 MHz. The AXI clock
``axi_clk`` is made inside the top by a clock gate that passes every second
``core_clk`` pulse, with its enable from a toggle register, and it does not
leave the block. Its rising edges are ``core_clk`` edges, so the two clocks
are synchronous. ``axi_phase`` is high in the ``core_clk`` cycle that ends at
an ``axi_clk`` rising edge.

The insertion delay from the ``clk`` pin to the registers is large, and it
changes by 232.1 ps between SS and FF. The table gives the mean arrival of
each clock at its registers, which is the reference of the port budgets.

.. list-table:: Mean clock arrival at the registers (``func``, ``signoff-clean-3``)
   :header-rows: 1
   :widths: 24 14 14 14 34

   * - Level and clock
     - SS
     - TT
     - FF
     - Sign-off key
   * - ``trg_top``, ``core_clk``
     - 602.8 ps
     - 454.2 ps
     - 370.7 ps
     - ``clock_arrival_core_clk_func_{SS,TT,FF}_ns``
   * - ``trg_top``, ``axi_clk``
     - 607.7 ps
     - 454.0 ps
     - 366.0 ps
     - ``clock_arrival_axi_clk_func_{SS,TT,FF}_ns``
   * - ``trg_lane``, ``core_clk``
     - 235.0 ps
     - 171.3 ps
     - 135.8 ps
     - ``clock_arrival_core_clk_func_{SS,TT,FF}_ns``

The lanes' port registers are balanced to the top's mean inside the block
(``make port-arrival``, ``signoff-clean-3``: -17.9 to +17.8 ps at SS and
-10.1 to +19.4 ps at FF, the top's own port registers -23.9 to +20.7 ps and
-15.4 to +18.1 ps). You balance the chip's registers that exchange data
with the top's ports against the top's mean arrival, that is the ``clk``
pin plus 602.8 ps at SS and 370.7 ps at FF, not against the ``clk`` pin. A
chip tree that matches this only at SS leaves the difference of the two
corners' figures in the port budgets at FF, where hold at the lane and
trigger inputs counts from a 0 ps minimum. In ``shift`` the arrival is the
same within 1 ps.

Run the AXI master on ``core_clk`` and use ``axi_phase`` directly as the
enable of its AXI registers. The master then launches its outputs and samples
the slave's outputs at AXI edges only, and its outputs are held for the two
core cycles of one AXI period. Time the master's paths to and from
``s_axi_*`` over two core cycles (a multicycle of 2 for setup and 1 for hold),
with the ``axi_phase`` enable as the written reason. At the pins this gives
the following windows, counted from the mean arrival of the ``axi_clk``
registers, which lies 4.9 ps after the ``core_clk`` mean at SS and 4.8 ps
before it at FF.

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
     - Valid at most 690 ps after each core edge (counted from the
       ``core_clk`` mean), which leaves 560 ps to the master's register at
       the next core edge

In ``shift`` the gate passes every pulse, ``axi_clk`` equals ``core_clk``, and
all flops shift at 100 MHz. While both resets are asserted the gate also
passes every pulse, each core edge is then an AXI edge and ``axi_phase`` is
high in each cycle. Keep the master idle until ``axi_rst_n`` is released.
During a reset of one domain alone, ``axi_clk`` and ``axi_phase`` keep running
in phase.

Power
-----

Power is the sign-off command's figure at TT in ``func``, with the activity
of the testbench's sustained workload (``test=workload``, valid on all eight
lanes in every cycle). The activity comes from a simulation without cell
delays, so glitch power is left out. Each SRAM macro counts the power in its
typical-only Liberty view plus the figure that the specification's limits
add to it (2 mW for each ``fakeram7_128x64`` and 4 mW for each
``fakeram_256x128``). The top counts each lane with the power of the lane's
own sign-off run.

.. list-table:: Power at TT (``signoff-clean-3``, estimates)
   :header-rows: 1
   :widths: 44 16 40

   * - Item
     - Power
     - Sign-off key or source
   * - ``trg_lane``, one instance
     - 28.69 mW
     - ``power_mw`` of the lane
   * - of which the lane's cells
     - 5.29 mW
     - ``power_mw`` less ``macro_power_mw``
   * - of which the five SRAM macros
     - 23.40 mW
     - ``macro_power_mw`` of the lane
   * - of that, the macros' Liberty (2.28 mW each)
     - 11.40 mW
     - ``power/instances.tsv`` of the lane
   * - of that, the limits' added figure
     - 12.00 mW
     - ``[power] macro_mw`` of the lane's limits
   * - Eight lanes
     - 229.54 mW
     - ``macro_power_mw`` of the top
   * - Top's own logic (clock 5.79, sequential 5.60, combinational 1.38 mW)
     - 12.77 mW
     - ``internal_power_mw`` + ``switching_power_mw`` + ``leakage_power_mw``
       of the top
   * - ``trg_top`` in all
     - 242.31 mW
     - ``power_mw`` of the top

Each IR figure below loads its level's ``power_mw``: the lane's analysis
28.69 mW and the top's 242.31 mW. Of the top's figure, 187.2 mW is SRAM
power (eight times 23.40 mW), and 96 mW of that is the limits' added figure
rather than a view's, so every power and IR figure here is an estimate.

The static IR-drop limit of 3% per rail is shared as 1.0% inside a lane and
2.0% in the top, and the drops of the two levels add. Sign-off analyses each
rail with the supply held ideal at the level's supply pins (33 M9 straps per
rail in the top, 90 M6 pin shapes per rail in the lane).

.. list-table:: Static IR drop (``signoff-clean-3``, estimates)
   :header-rows: 1
   :widths: 28 18 18 36

   * - Level
     - VDD
     - VSS
     - Sign-off item
   * - ``trg_top`` (limit 2.0%), each lane at 28.69 mW
     - 0.38% (2.66 mV)
     - 0.29% (2.04 mV)
     - ``drop/VDD``, ``drop/VSS`` (``ir_drop_pct`` is the larger)
   * - ``trg_lane`` (limit 1.0%)
     - 0.42% (2.93 mV)
     - 0.43% (3.02 mV)
     - ``drop/VDD``, ``drop/VSS``
   * - Sum of the levels
     - 0.80%
     - 0.72%
     -

The top's supply pins are its M8 and M9 straps (``flow/trg_top/pdn.tcl``).
Each rail has 33 vertical M9 straps, 1.6 um wide at a 21.6 um pitch and
running from y = 1.071 to 213.309 um, with VDD at x = 9.528 + 21.6 k um and
VSS at x = 6.328 + 21.6 k um (left edges, k = 0 to 32). Each rail also has 20
horizontal M8 straps, 1.6 um wide at a 10.8 um pitch from x = 1.728 to
714.69 um, with VDD at y = 6.18 + 10.8 k um and VSS at y = 2.98 + 10.8 k um
(lower edges, k = 0 to 19). The release LEF obstructs M7, M8 and M9 over the
whole core, so the chip's grid reaches the block from the Pad layer through
V9 onto the M9 straps. It must tie every one of the 33 straps of each rail,
because the IR figures above hold the supply ideal at all of them, and the
chip's own drop up to the straps adds to the sum of the levels.

Reset sequence
--------------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
asynchronous and active low, and you can assert and release them at any
edge. Each passes a two-flop synchronizer on ``core_clk`` inside the top and
then acts as a synchronous reset, so ``clk`` must run while a reset is
asserted. Hold each reset for at least four core cycles of running clock.

At power-up, start ``clk`` and assert both resets together. The top releases
its AXI domain at the start of an AXI period, one period after the divider
starts, so ``axi_rst_n`` needs no alignment at the pin. In the four-state
simulation of the final netlists (``make xcheck``, ``signoff-clean-3``),
``trig_out``, ``axi_phase`` and the five AXI valid and ready outputs are
known in all 100 simulated cycles after a four-cycle reset from power-up.

Either reset can later be asserted alone in mid-traffic. What each one does
at the ports, and what the first access after it sees, is listed in
*Kampot-TRG interface*, section "Clocks and resets". For the chip software:

* The lanes leave a core reset two cycles after the top. An access sent early
  waits for the slave's READY.
* A core reset clears every register held in flops, including patterns,
  thresholds, deskew, the global table and the timestamp. The transition
  tables and capture contents are held in SRAM and are kept.
* After power-up the SRAM rows are undefined until written. Write the
  transition tables before arming a lane.
* Each lane must lock again after a core reset before its hits and records
  are valid.

The registers are listed in *Kampot-TRG interface*, section "Register map",
and the outcome of accesses that meet on one address or resource in section
"Where requests meet".

Scan
----

Scan is full, with 36 chains at the top's pins. Chains 4n to 4n+3 run through
lane n and chains 32 to 35 through the top's own logic. Shift runs at
100 MHz with ``scan_en`` held at 1, which opens every clock gate through its
test enable and makes ``axi_clk`` equal to ``core_clk``. The ASAP7 scan flop
has only an inverted output, so some chains invert from ``scan_in`` to
``scan_out``. The lengths below are traced from the final netlists, and
every chain shifted with no mismatch (``make scan-shift``,
``signoff-clean-3``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Chains
     - Flops
     - Inverting
     - Pins
   * - 4n, 4n+2 (lane n)
     - 650 each
     - No
     - North, above lane n
   * - 4n+1, 4n+3 (lane n)
     - 651 each
     - Yes
     - North, above lane n
   * - 32, 33, 34, 35 (top)
     - 1,805, 1,808, 1,805, 1,806
     - 32 and 34
     - North, see "Pins"

The longest chain takes 1,808 shift cycles (18.08 us at 100 MHz) to load.

Top Liberty against flat timing
-------------------------------

``make liberty-check`` reads the top's Liberty views against flat timing of
both levels (the top's and the lane's final netlists, the top's SPEF and the
lane's SPEF on every lane instance), one corner a session, with the views'
clock-only SDC. It compares each port's worst setup and hold requirement and
its latest and earliest clock-to-output arrival, and fails on any value that
differs by more than 5 ps. Run ``liberty-check-4`` read the release views
and fails on 306 values. The table gives the largest difference in each
group (view less flat, in ps).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Port group and figure
     - SS
     - FF
   * - Lane inputs, setup and hold
     - +2.5 and -3.0
     - -1.7 and +1.2
   * - Trigger, AXI and reset inputs, setup and hold
     - 0.0
     - 0.0
   * - ``trig_out``, ``axi_phase`` and AXI outputs, latest clock to output
     - -1.8 (``s_axi_rdata[18]``)
     - -1.6 (``s_axi_rdata[18]``)
   * - ``scan_out``, latest clock to output
     - -8.9 (``scan_out[14]``)
     - -3.7 (``scan_out[14]``)
   * - ``trig_out``, ``axi_phase`` and AXI outputs, earliest clock to output
     - +18.2 (``trig_out``) to +20.3 (``s_axi_awready``)
     - +9.2 (``trig_out``) to +9.7 (``axi_phase``)
   * - ``scan_out``, earliest clock to output
     - +25.4 (``scan_out[32]``)
     - +12.7 (``scan_out[32]``)
   * - ``scan_in``, setup
     - -12.4 (``scan_in[16]``)
     - -10.4 (``scan_in[14]``)
   * - ``scan_in``, hold
     - +14.5 (``scan_in[16]``)
     - +9.8 (``scan_in[14]``)

The view writer gives each output one clock-to-output arc, built from the
late arrival, so the views' earliest clock to output is later than flat
timing at every output. A hold check at your receiving register read from
the views is optimistic by that much: take 26 ps off the views' earliest
clock to output at SS and 13 ps at FF, or time those outputs from the
netlists and SPEF of both levels. The latest clock to output in the views is
early by at most 1.8 ps, and by 8.9 ps on ``scan_out`` at SS (3.7 ps at FF),
so add 2 ps (9 ps on ``scan_out`` at SS, 4 ps at FF) to it for setup at
your register.

The scan inputs run into the lanes, and their setup requirement in the
views is up to 12.4 ps (SS) and 10.4 ps (FF) smaller than in flat timing,
so add 13 ps at SS and 11 ps at FF to the views' setup requirement on
``scan_in``. Their hold requirement in the views is the larger, so a hold
check read from the views is pessimistic there. The cause of the
difference on the scan ports has not been traced.

The AXI ports' arcs count from ``clk``, because the views are written with
``axi_clk`` left undefined. The view writer drops every arc of a clock
generated inside the block, and with ``axi_clk`` defined the AXI ports had
none. The AXI registers sample on every second ``clk`` edge, in the cycle
that ``axi_phase`` marks.

Estimates and known limitations
-------------------------------

The ``fakeram`` views are abstract. Their Liberty has one timing view at
0.7 V and 25 C (218 ps clock to output, 50 ps setup and hold) that stands for
every corner and is derated by 10%, the LEF has pins and obstructions only,
and their power is what that Liberty states. These figures rest on them and
are estimates:

* setup and hold at SS and FF of paths to and from the macros, including the
  lane's transition loop, and the Liberty views of both levels, which contain
  them
* the power and static IR drop of both levels
* DRC and LVS of the GDS, whose macro cells are empty

The other limitations that concern you:

* In ``shift`` at FF, sign-off reads +3.7 ps of hold slack in the top
  (``hold_slack_shift_FF_ns``, from ``s_axi_bready`` to
  ``u_axi_slave.s_axi_bvalid``) against the 0 ps minimum input delay of the
  shift SDC. No step of the flow repairs ``shift`` at FF alone, so the
  margin is what the repair of the other modes and corners left. In
  ``shift`` an ``s_axi_*`` input must not change before the top's mean
  clock arrival after a shift edge, because the block has little hold
  margin to spare there.
* The top's Liberty views differ from flat timing by more than 5 ps on 306
  port values (``liberty-check-4``, section "Top Liberty against flat
  timing"). Apply the corrections given there, or time the ports from the
  netlists and SPEF.
