Kampot-TRG specification
========================

Kampot-TRG is the protocol sequence trigger of the oscilloscope acquisition
ASIC. The scope front end slices eight serial lanes, NRZ or PAM4, and delivers
one 80-bit word per lane in each 800 MHz cycle together with a valid, which is
64 Gb/s per lane. Kampot-TRG finds the symbol or block boundaries of each lane,
decodes 8b/10b or descrambles 128b/130b, and matches the symbols against
programmed ordered-set patterns. A sequencer in every lane and a global
sequencer across the lanes follow the programmed protocol sequence, and when it
completes the global sequencer raises ``trig_out`` to the timebase. Each lane
also keeps its last 256 cycles of symbols for readback.

The design is built in ASAP7 with OpenROAD-flow-scripts at two levels. The lane
partition ``trg_lane`` is hardened once and placed eight times. The top
``trg_top`` holds its own logic and the eight partitions. What you see at the
ports and registers of both levels is specified in *Kampot-TRG interface*, and
this specification does not repeat it.

Names
-----

The names below are used by the sign-off limits of both levels and must not
change.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Name
     - Kind
     - Meaning
   * - ``trg_lane``
     - level
     - Lane partition, hardened once, eight instances of one layout
   * - ``trg_top``
     - level
     - Top level, with its own logic and the eight ``trg_lane`` instances
   * - ``core_clk``
     - clock
     - SDC clock on port ``clk``, 1.25 ns in ``func`` and 10 ns in ``shift``
   * - ``axi_clk``
     - clock
     - ``core_clk`` divided by two at the top, 2.5 ns, in ``trg_top`` only
   * - ``func``
     - mode
     - Functional, with ``scan_en`` held at 0
   * - ``shift``
     - mode
     - Scan shift at 100 MHz, with ``scan_en`` held at 1
   * - ``PATTERN_SLOTS``
     - parameter
     - Pattern slots per lane in package ``trg_pkg``, 2 to 6 accepted, set
       to 2

Targets
-------

These are the specification's limits. The port budgets that go with them are
listed in *Kampot-TRG integration notes*, section "Port budgets".

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Target
   * - Core clock
     - 800 MHz at SS, 0.63 V, 100 C. Hold is also signed off at FF.
   * - Uncertainty
     - 38 ps for setup and 8 ps for hold, in both modes
   * - OCV
     - 5% on cells and nets, 10% on the SRAM macros, which have one timing view
   * - Throughput
     - One word per lane per cycle at any slot count, with valid in every cycle
   * - Trigger latency
     - At most 16 core cycles, without deskew programmed
   * - Partition utilization
     - 53% at RTL freeze (cells, taps and macros over the core)
   * - Channels between partitions
     - Plain, 12 um wide at most
   * - SLVT cells
     - At most 25% of cells
   * - Routing layers
     - M1 to M6 in a partition, M1 to M7 in the top, M8 and M9 for power
   * - Static IR drop
     - 3% per rail over both levels
   * - Size
     - About 208,000 placed instances and 40 SRAM macros, as planned (see
       "Size and cell ceilings" for both levels as built)

Lane partition
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``lane_aligner``
     - 8b/10b comma alignment over ten bit offsets, or 128b/130b block sync by
       a slip search over 130 offsets with a gearbox. It emits up to ten
       aligned symbols per cycle, packed from symbol 0, with their count.
   * - ``lane_decoder``
     - Eight 8b/10b decoders with disparity, code-error and K flags, or the
       128b/130b descrambler over up to ten bytes per cycle
   * - ``os_matcher``
     - ``PATTERN_SLOTS`` masked 16-symbol patterns in flops, a match count per
       slot and word, and the ordered-set record
   * - ``lane_sequencer``
     - 64 states with four arcs each, one arc per 128x64 table macro, and four
       32-bit counters or timers with registered threshold events
   * - ``capture_buffer``
     - The last 256 cycles of symbols, flags and timestamp in one 256x128
       macro, stopped a programmed number of entries after a stop request
   * - ``lane_regs``
     - Configuration and status, reached over the ``cfg_*`` port
   * - ``lane_timestamp``
     - The lane copy of the 48-bit timestamp

Symbol path
~~~~~~~~~~~

A symbol is 9 bits wide, 8 data bits and a control bit. An 8b/10b word gives 8
symbols, and a 128b/130b word gives 9 or 10 because the 80 bits may include a
2-bit sync header. The symbol path is therefore ten symbols wide. No stage of
the lane stalls. A valid word is taken in the cycle it arrives, in either
coding and at any slot count, and a cycle without valid is a bubble that all
stages skip.

Ordered-set matcher
~~~~~~~~~~~~~~~~~~~

Each slot keeps a 15-bit prefix vector that advances once per symbol, and a
pattern is found at any symbol position and across word boundaries. Because
short ordered sets such as FTS can end twice in one 8b/10b word, each slot
reports its number of matches in the word (0 to 10) rather than a single hit
bit. The compare array holds 10 symbols by 16 positions by ``PATTERN_SLOTS``
masked compares (320 at two slots) and is the largest logic in the lane
that grows with the slot count.

Slots that have their record enable set make ordered-set records. The last
match among them in a word gives the record, and the lowest slot wins a tie.
A record carries the link number, lane number and equalization preset, taken
from a 25-symbol history at programmed offsets of the matched window, and a
16-bit symbol-time tag that the cross-lane compare uses to pair records.

Slot count and lane size
~~~~~~~~~~~~~~~~~~~~~~~~

``PATTERN_SLOTS`` is set to 2 in ``trg_pkg``. At one commit the lane
synthesized to 41,231 cells at four slots and to 31,619 at two (runs
``lane-slots4-place`` and ``lane-slots2-synth``), and 2 is the accepted value
nearest the estimate of 24,000. Each slot costs about 4,800 synthesized
cells. Most of it is in the matcher, whose compare array grows by 160 masked
compares per slot, and in ``lane_regs``, which holds each slot's pattern and
mask in flops (``lane_regs`` synthesized to 6,322 cells at four slots and
4,380 at two). At that rate six slots would synthesize to about 51,000 cells.
The lane as built is counted by unit under "Size and cell ceilings".

Lane sequencer and transition loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The transition table was planned as one 64x256 macro per lane. The SRAM
release withdraws that shape, and each lane table is rebanked onto four
``fakeram7_128x64`` macros. Arc k of a state is stored in macro k at address
{page, state}, two pages of 64 states fill the 128 rows, and all four arcs of
the current state are read in the same cycle. One state transition per cycle
is kept.

The transition loop closes in one cycle. At edge n the next state is written
into the state register and into the address latches of all four macros. The
read data appears 218 ps later, and the four arc conditions are judged against
the 16 lane events registered at edge n. The lowest true arc wins, or the state
holds when none is true. The next-state select then drives the state register
and the address pins of all four macros before edge n+1. The budget of this
loop is derived under "Budgets".

Arming takes two steps so that no row of the other page is ever used. At the
arm edge the page is latched and {page, initial state} is driven to the
macros, and arcs are judged from the next edge on. Events registered in the
arm cycle are therefore never seen.

Each threshold event is registered from the next value of its counter, after
the action of the arc taken in the same cycle. An arc that clears or steps a
counter is then never judged by the value from before its own action.

Capture buffer and memory access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ten symbols and a full timestamp do not fit a 128-bit entry. An entry holds
the symbols, their count, the valid, the low 16 bits of the timestamp and the
flags. The 48-bit timestamp of the last write is latched when capture stops,
and the full time of each entry can be rebuilt from it. The entry layout is
given in *Kampot-TRG interface*, section "Capture buffer".

The table macros and the capture macro are single-port, and the capture macro
is written in every cycle while it runs. Table accesses over ``cfg_*`` are
therefore accepted only while the lane is disarmed, and capture reads only
while capture is stopped. Both conditions are judged at the edge at which the
macro would be accessed. Writes that would change state already in flight
(patterns, thresholds, deskew, the global table) are refused while the unit
that uses them is armed. The outcome of each case is listed in *Kampot-TRG
interface*, section "Where requests meet".

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``lane_gather``
     - One slice above each lane with the receive registers and a deskew of
       lane flags, hits and records by 0 to 8 cycles (0 is a bypass)
   * - ``xlane_compare``
     - Masked compare of ordered-set fields across lanes (link number, lane
       numbers, equalization presets), with match and mismatch events
   * - ``global_sequencer``
     - 16 states with four arcs each, table in flops, conditions on lane flags
       and hits, compare results, ``trig_arm`` and ``trig_qualify``
   * - ``trigger_io``
     - Trigger input and output registers at the north pins, and the trigger
       timestamp
   * - ``timestamp``
     - The 48-bit timestamp and the start of the lane copies over a
       fixed-latency path, so that all copies agree
   * - ``axi_slave``
     - AXI4-Lite slave on ``axi_clk``
   * - ``cfg_hub``
     - Core-domain request and response bus to the top registers and to the
       eight lanes
   * - ``clock_reset``
     - Clock-gate divider, the two reset synchronizers and ``axi_phase``

Cross-lane compare
~~~~~~~~~~~~~~~~~~

Whole-cycle deskew cannot align records from lanes that differ by part of a
word, and in 128b/130b the block end moves within the word from block to
block. The compare therefore keeps up to three records of each lane in order
and judges the oldest record of every enabled lane once all of them have one.
Records are paired by their tags, each corrected by a programmed offset per
lane. Records whose corrected tags differ by more than a programmed tolerance
are not paired, and the earliest is dropped with a mismatch event. One missed
ordered set then does not shift all later compares. A record that waits
longer than the programmed window of 1 to 3 cycles is dropped with a mismatch
event as well.

Global sequencer
~~~~~~~~~~~~~~~~

A lane flag or hit that a global arc looks at is held for the same window, so
that an all-lane condition sees lanes whose pulses arrive up to two cycles
apart. A taken arc with a lane condition consumes the held pulses of its source
in its lanes, so that one event advances the sequencer once. A pulse that
arrives in the same cycle is kept. A global arc names its lanes by an 8-bit
mask and a 3-bit source select instead of full mask and value words over all
lane events. This keeps the table at 64 words of 32 bits, where full words
would need about 5,400 flops.

The four arcs of the current state are held in registers. In every cycle the
table is read ahead for the next state of each of the four arcs, and at the
arm edge for ``GSEQ_INIT``, and the taken arc selects which set is loaded.
The 16-way table select therefore runs in parallel with the arc evaluation
instead of ahead of it, and the path from the state through the arcs to the
consumed pulses stays within one cycle.

Pipeline and trigger latency
----------------------------

Latency is counted in core cycles from the edge that samples the word with the
last symbol of the matching ordered set at a lane input to the edge that raises
``trig_out``, with deskew 0. The registers on that path are listed below. The
resulting figure, which the testbench checks, is stated in *Kampot-TRG
interface*, section "Trigger latency".

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Register
     - Unit
     - Edge
   * - Lane input
     - ``lane_aligner``
     - 0
   * - Shift, pack
     - ``lane_aligner``
     - 1, 2
   * - Decode
     - ``lane_decoder``
     - 3
   * - Compare, prefix and hit
     - ``os_matcher``
     - 4, 5
   * - State and actions
     - ``lane_sequencer``
     - 6
   * - Partition output
     - ``trg_lane``
     - 7
   * - Receive above the lane
     - ``lane_gather``
     - 8
   * - Centre
     - ``global_sequencer`` input
     - 9
   * - State and trigger
     - ``global_sequencer``
     - 10
   * - ``trig_out``
     - ``trigger_io``
     - 11

The path takes 11 cycles against the bound of 16. The five spare cycles are
kept for stages that placed timing shows to be needed. A stage added changes
this table and the interface section together.

Clocks
------

The core clock ``core_clk`` enters at ``clk`` and runs at 800 MHz. The AXI
clock is made by the ``clock_gate`` wrapper, which passes every second
``core_clk`` pulse with its enable from a toggle register. Its rising edges are
``core_clk`` rising edges. The two clocks are therefore synchronous, and each
transfer between them is a timed path without a synchronizer. The SDC defines
``axi_clk`` as a generated clock on the gate output with edges 1, 2 and 5 of
``core_clk``. In ``shift`` the test enable of the gate is driven by
``scan_en`` and passes all pulses, and all flops shift on ``core_clk``.

Timing alone does not make a 2:1 transfer correct. A one-cycle core pulse can
fall between two AXI edges, and a held AXI level is seen twice by the core. The
toggle register is the phase reference inside the design. The core side takes
an AXI-side request only in the core cycle that starts at an AXI edge, and
every core-to-AXI signal is held for the two core cycles of one AXI period.
``axi_phase`` brings the same reference out to the AXI master, which is
described in *Kampot-TRG integration notes*, section "Clocks and the AXI
master".

Setup is signed off at SS and hold at SS and FF, in both modes.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
asynchronous, active-low inputs of the top. Each passes a two-flop
``reset_sync`` wrapper clocked by ``core_clk`` and is then used as a
synchronous reset, because no ASAP7 scan flop has an asynchronous reset. The
synchronized core reset is registered again above each partition and once more
at the partition pin. The lanes therefore enter and leave reset two cycles
after the top. Because a synchronous reset acts only on a clock edge, each
``clock_gate`` enable includes the reset of its domain.

The divider toggle belongs to neither functional reset. It is reset only while
both synchronized resets are asserted, and the gate then passes every pulse so
that the AXI-domain flops see their reset. The AXI domain is released only at
the start of an AXI period, one full period after the divider starts.

Core reset alone
~~~~~~~~~~~~~~~~

All core-domain registers of the top and the lanes return to their reset
values. Lanes lose alignment, both sequencers stop, configuration, counters
and the timestamp clear, and the capture pointers clear. SRAM contents are
kept. The divider keeps running, and ``axi_clk`` and ``axi_phase`` stay in
phase.
The AXI slave sees the synchronized core reset as a timed signal and accepts no
request while it lasts, and an access it has already accepted completes with
an error response.

AXI reset alone
~~~~~~~~~~~~~~~

The slave returns to idle and drops the access in progress. The core domain
keeps running, and a request already passed to it completes there with its
response discarded.

The outcome of both cases at the ports, and of the first access after each
reset ends, is listed in *Kampot-TRG interface*, section "Clocks and resets".

Reset width and power-up
~~~~~~~~~~~~~~~~~~~~~~~~

Each reset must last at least four core cycles with the clock running. The AXI
slave samples the core reset only at AXI edges, and the top must stay in reset
for at least one AXI period (two core cycles) to be seen there. The lanes
follow the top by two cycles, and a four-cycle reset keeps the top and all
lanes in reset together for those two cycles.

At power-up both resets are asserted together. The toggle, the synchronizers
and all flops start unknown. Within the first few edges the synchronized resets
are asserted, the toggle is reset and the gate passes all pulses. The
AXI-domain flops then see their reset although the divider has not started.
SRAM rows read as undefined until they are written, and the tables must be
written before a lane is armed.

Floorplan
---------

Lane outline
~~~~~~~~~~~~

The lane outline is a 1:2 rectangle (width by height), 79.92 by 159.84 um.
It was first sized from the cell estimate and the LEF footprints of the
macros, not their Liberty area, and then resized from the first placement.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - 24,000 cells with scan flops
     - 3,400 um2
   * - Four ``fakeram7_128x64``, 16.72 by 21.6 um
     - 1,445 um2
   * - One ``fakeram_256x128``, 16.72 by 84.0 um
     - 1,404 um2
   * - Taps, about 3,000 at a 25 um pitch and at row ends
     - about 90 um2
   * - Total
     - about 6,340 um2

At 53% the core needs about 11,950 um2, which is 77.3 by 154.6 um in a 1:2
outline. The first estimate was rounded up to 78 by 156 um, which the flow
snapped to 77.76 by 155.52 um on the site and row grid.

The placed lane holds more cells than this estimate (see "Slot count and lane
size"), and the outline was resized to 79.92 by 159.84 um, which is 12,774 um2.
The width is 1,480 sites. The height is 74 times 2.16 um (592 rows), so that
the rows, the sites and the M4 pin tracks of the macros all meet its edges.
By the project's measure (cells, taps and macros over the core) the placed
lane reaches 53.4%. The cells, taps and macros then cover 6,822 um2, of
which the macros take 2,849 um2 and the cells and taps about 3,970 um2.

.. list-table:: Lane after placement (run ``lane-place``, commit ``ae84906``)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Result
   * - Utilization, cells, taps and macros over the core
     - 53.4%
   * - SLVT share of the cells
     - 21.7%
   * - Worst setup slack at SS, ideal clocks
     - +200.2 ps
   * - Transition loop slack at SS, ideal clocks
     - +402.2 ps
   * - Trial global route
     - No overflow
   * - Clock tree, detailed route, hold
     - Not run

The capture macro stands on the west edge at the south, mirrored (MY) so that
its pins, all on one side on M4, face the core. The four table macros stack on
the east edge at the north in R0, with their pins facing west. The column is
86.4 um tall, and the sequencer sits beside its pins. All macros sit flush
with the core edge, because rows narrower than 14 um get no tap. Data flows
from south to north. The aligner and decoder sit by the lane pins on the south
edge, the matcher in the middle, the sequencer by the table column, and the
port registers along the north edge.

Die
~~~

The top places the eight partitions in one row along its south edge, lane 0 at
the west, so that each partition's lane pins sit directly above the top's lane
pins. A band of 50 um north of the row holds the top logic. Each
``lane_gather`` slice sits above its partition, and the compare, global
sequencer, timestamp, AXI slave and cfg hub sit at the centre under the north
pins.

The gather's centre registers (events, hits and record fields) are placed by
script before global placement, in every second row of the band's middle at
the die centre, one 12 um column per lane with lane 0 at the west. They are
released to repair and legalization after global placement. Left to the
placer, they drift towards their lanes and take the held pulses of the global
sequencer and the cross-lane compare with them, so that one cycle's paths
cross the band twice. Their inputs then carry the wire from the lane slice to
the centre in a cycle of their own, with only the deskew select ahead of it.

The floorplan script of the top derives the die from the lane abstract. It
steps the partitions on a 0.576 um grid that is common to the M1 to M7 tracks,
so that their pins stay on track. The pitch is the lane width plus the 10 um
nominal channel, rounded up to the grid, which is 157 steps or 90.432 um, and
the channel becomes 10.512 um. The core height is rounded up to whole rows of
0.27 um. With the resized lane outline the script gives the figures below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Size
   * - Eight partitions, 8 by 79.92 um
     - 639.36 um
   * - Seven channels of 10.512 um
     - 73.58 um
   * - Core margins at the west and east ends, 2 by 1.728 um
     - 3.46 um
   * - Die width
     - 716.40 um
   * - Feed rows below the partitions
     - 2.16 um
   * - Partition height
     - 159.84 um
   * - Band, rounded up to whole rows (786 rows in the core)
     - 50.22 um
   * - Core margins at the south and north edges, 2 by 1.08 um
     - 2.16 um
   * - Die height
     - 214.38 um

The die follows the lane outline whenever the lane is resized, and a
micrometre added to the lane width adds about 8 um to the die width. The
larger lane makes the die about 11 um wider than the first estimate of 705 um.
The channels stay 1.49 um below the 12 um limit, and the macro halo leaves
them without rows. The band was first 25 um, as estimated for 16,000 cells.
The top's own logic placed at 36,894 instances, and with the hold buffers
after the tree global routing overflowed around the global sequencer. The
band's rows are not full: the floorplan check on the placement of run
top-final-9 reads 20.8% of the 35 um band (5,207 of 25,025 um2), which puts
the same cells at about 29% of the 25 um band. The flow's own utilization
(76.5% with the 35 um band, 80.6% with the 25 um band) counts the
partitions. The logic gathers at the band's centre, where it reaches 60 to
77% in 20 by 5 um windows after the hold step, while the band's ends stay
nearly empty.

The band's height is set by its horizontal tracks rather than its rows. The
partitions block M1 to M6, so every horizontal wire of the top runs in the
band, and the wires from the east lanes to the global sequencer all cross the
band near x = 410 um. On the global route of the 35 um band they took 63% of
that column's M2 tracks, 62% of M4 and 55% of M6, and the detailed router met
most of its violations on M2 at the cells' pins there. The 50 um band gives
43% more tracks, and the same column then reads 47% of M2, 45% of M4 and 33%
of M6.

Power grid
----------

Partitions route signals on M1 to M6 and the top on M1 to M7. The partition
grid has M1 and M2 followpins, vertical M5 and horizontal M6 straps, and its
supply pins on M6. The M5 straps cross the M4 supply pins of the macros. The
top joins the partitions' M6 pins with M7 straps and carries the mesh on M8 and
M9, whose straps are the top's supply pins.

In the top's band, channels and feed rows the rails reach the M7 straps through
M5 and M6 straps of the partition grid's widths and pitch. The M2 to M5 via
stacks then leave pads about 0.1 um wide on M3 and M4. The 0.544 um M7 straps,
tied straight to the rails, left 0.5 um pads on M3 to M6 at every rail, which
took 15 M3 tracks under each strap. With the narrow straps the router's first
pass meets a third fewer violations, and a twelfth of the M3 shorts (runs
``top-final-12`` and ``top-final-13``).

The static IR-drop limit of 3% per rail is split between the levels, because
a cell in a lane sees the drop of the top's mesh at the lane's M6 pins and the
drop of the lane grid beyond them. The lane gets 1.0% and the top 2.0%. At the
0.7 V typical supply, at which the drop is analysed, that is 7 mV in a lane and
14 mV in the top. For IR, each ``fakeram7_128x64`` counts 2 mW and each
``fakeram_256x128`` 4 mW beyond the power in its Liberty view, which adds
12 mW of macro power per lane and 96 mW over the eight lanes. The top's mesh carries the current of all eight lanes
across a die about 716 um wide as well as its own, which is why it gets the larger share.
The top's analysis counts each lane with the power of the lane's own sign-off
run, which is the default of the sign-off command for a hardened block.

Clock tree
----------

The partition tree starts at the ``clk`` pin at the north centre, and the SRAM
clock pins hang on the register tree, each on the nearest free-running leaf
that carries no other SRAM clock pin. The top runs a trunk along the band from
its own ``clk`` pin at the north centre, with a tap at each partition's clock
pin. Each tap is balanced against the insertion delay of the partition taken
from its timing view, so that the top's port registers and the lanes' port
registers are clocked together, within 30 ps of the mean arrival in the top at
each corner. The ``trigger_io`` registers sit at that mean arrival, which is
what the trigger budgets count from.

In the top, the tree builder puts the clock gates and the partitions on a
tree apart from the registers and balances that tree by the gates' branches,
so it is run without insertion delays and its result is reworked by script.
Each clock gate is moved to a leaf of the register tree, and then to the tree
buffer within 100 um whose arrival brings the gate's registers nearest the
mean of the free-running registers. The trunk is a chain of buffers every
60 um along the band's south rows, each way from the centre, fed from the
``clk`` port. Each partition hangs on a tap buffer fed from the nearest trunk
stage. The partition's insertion delay is taken midway between its earliest
and latest register in its slow view.

A gate fed from a leaf adds its own branch on top of the leaf's arrival,
so most gated branches land after the free-running registers (5 to 115 ps
at SS in the first full runs), and scan hops into them were the main
source of hold buffers. A gate whose branch still lands more than half a
delay step after the free-running mean is therefore fed from the trunk: a
branch buffer at each trunk stage carries the feed buffers, one on the
trunk's row below each such gate, and delay buffers bring its branch to the
free-running mean. The delay that all gates of a branch lack stands in one
chain ahead of the branch buffer, and a gate's own delay buffers stand at its
feed buffer, so that the trunk's row, not the gates' neighbourhood, holds
them: with a chain at every gate, over 550 delay buffers stood among the
global sequencer's 62 gates, where the router left most of its violations.

A tap can only add delay, and the trunk reaches the outer partitions later
than the top's register tree would put the target. The script therefore
delays the register tree at its root, a buffer at a time, until the target
lies 10 ps after the latest partition's pin. It then adds one delay
buffer a pass ahead of each tap while the pin is more than half a buffer
before the target, and delay buffers ahead of each trunk-fed gate while its
branch is short of the free-running mean. The partitions' registers sit 16
to 28 ps later against the top's mean at FF than at SS, because the lane's
own tree scales less between the corners than the top's, so the target lies
12 ps before the mean at SS. The run records give the figures at both
corners.

Hold is repaired after the tree in two sessions. The first loads both
corners, so that the repair keeps setup at the slow corner, and leaves the
AXI clock's paths out by false paths that live only in that session: with
both corners in one session, the generated AXI clock takes the slow
corner's latency up to its gate in the fast analysis too, and the repair
would chase hold misses of about 200 ps that sign-off, which times one
corner at a time, does not see. The second session loads the fast corner
alone and repairs what is left. The flow's own sessions repair setup
only. The register tree's leaf clusters hold at most 10 sinks within 20
um, which keeps the spread between leaves at the fast corner small enough
that hold buffers do not eat the setup of the same paths.

The balance after the tree rests on estimated clock wires, and on the global
route the register tree and the trunk come out 20 to 100% heavier, which
moved the partitions' registers up to 74 ps off the top's mean at FF. The
taps and gate feeds are therefore balanced again on the global route's
parasitics before detailed routing. First, every leaf net of the register
tree whose registers see more than 60 ps of clock slew at SS is split, a
second buffer taking the half of the registers further from the driver
(sign-off's limit is 60 ps at TT). Then a buffer adds a different delay at
SS and at FF, so the taps are planned at both corners at once: tap chains
of RVT buffers (about 35 and 16 ps) and SLVT buffers (about 23 and 13 ps)
and SLVT root buffers (about 23 and 13 ps) are counted for the least worst
offset of any partition at either corner, each root buffer taking one into
every gate branch's chain too, and the pass repeats on the new parasitics.
The gated branches aim 40 ps (the mean of SS and FF) after the free-running
registers: their clock paths part from the register tree's at the clock
port, so the SDC's 5% early and late derates act on the whole insertion
delay of a check between gated and free-running registers, with no common
path to credit back, and the global sequencer's table reads (gated arc
registers into free-running evaluation words) would otherwise miss hold
by about 30 ps at FF. Setup and hold
are then repaired on the global route in two sessions as after the tree,
the first also repairing slew and capacitance 20% under their limits.
The second session, at the fast corner alone, takes only the paths that the
first cannot judge: those of the AXI clock and those from input ports,
whose budgets count from the mean arrival of the session's corner.

Clock gates (wrapper ``clock_gate``, an ICG cell with its test enable on
``scan_en``) cover the configuration, pattern, threshold, counter, deskew and
global table register groups. Flops and the tree's buffers are LVT; the
taps' and the root's delay buffers are RVT and SLVT as above. Repair may use
RVT and SLVT cells, with SLVT held to 25% of cells.

Scan
----

Scan is full. ASAP7 scan flops (SDFH) have only a QN output and no
asynchronous reset. Chains therefore invert, and all resets are synchronous.
The flow swaps the flops by script after the floorplan and stitches the chains
by location after global placement. Each partition has four chains and the top's
own logic has four, which gives 36 chains at the top pins. No chain ends on the
first stage of a synchronizer. Shift runs at 100 MHz with all clock gates open
through their test enables.

Budgets
-------

Transition loop
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Part of the loop at SS
     - Delay
   * - SRAM clock to output, 218 ps and the 10% derate
     - 240 ps
   * - Arc conditions and priority
     - 200 ps
   * - Next-state select and fan-out to four address pins over the 86 um
       column
     - 150 ps
   * - Address setup
     - 50 ps
   * - Setup uncertainty
     - 38 ps
   * - Clock skew
     - 30 ps
   * - Total
     - 708 ps

The loop uses 708 ps of the 1,250 ps period and leaves 542 ps. On the placed
lane (run ``lane-place``) the loop has +402.2 ps of slack at SS with ideal
clocks. The SRAM figures still come from the one typical timing view of the
macro, and the loop is not yet timed with a clock tree or after routing.

Trigger pins
~~~~~~~~~~~~

The trigger inputs and output have 810 ps outside, because the timebase sits
across the die and registers them late. That leaves 440 ps of the period,
counted from the mean clock arrival. Less 38 ps of uncertainty, about 80 ps of
clock to output and about 20 ps of derate, about 300 ps remain for the output
buffer and the wire to a 20 fF load. The inputs have the same margin, with the
register setup in place of the clock to output. The ``trigger_io`` registers
must therefore sit at the mean clock arrival and within about 40 um of the
north pins.

Lane pins
~~~~~~~~~

The top's lane inputs have 560 ps outside. The feed wire from a top lane pin
to the partition pin directly above it is given 40 ps, and the partition sees
600 ps outside. That leaves 650 ps, and about 600 ps from the partition pin to
the input register once the uncertainty is taken off. Hold padding for these
inputs is placed inside the partition, because the top's feed has no rows for
buffers. All partition inputs have a minimum input delay of -50 ps, which
covers the 30 ps allowed between the arrivals at the two levels with 20 ps to
spare.

Other partition ports
~~~~~~~~~~~~~~~~~~~~~

The other partition ports have 750 ps (60%) outside, which leaves 500 ps on the
partition side and 500 ps on the top side. Each such port is registered next to
its pin at both levels, and each side has only a short wire to cover.

Size and cell ceilings
~~~~~~~~~~~~~~~~~~~~~~

Eight lanes of about 24,000 instances and 16,000 of the top's own give the
planned 208,000 placed instances, with five macros per lane and 40 in all.
Both levels are larger. The tables count each unit's cells in the
synthesized netlist (``1_2_yosys.v``) and in the placed database
(``3_place.odb``) of the signed-off runs, with ``scripts/unit_cells.tcl``. A
cell whose name carries a unit (``u_aligner/``,
``gen_lane[0].u_lane_gather/``, ``u_global_sequencer.``) is counted with that
unit. Synthesis flattens the top's units, so most of their combinational
cells carry no name, and placement adds port and repair buffers. A cell
without a unit in its name is therefore counted with the unit that most of
its loads belong to, or with its driver's where it drives only ports. What
neither rule places in a unit stays with the level itself: the lane's port
registers, and the top's buffers on the lane and scan feeds into the
partitions. The script prints each unit's count with the cells that it placed
by name and by load, then the taps, macros and partitions.

.. list-table:: ``trg_lane`` at two slots (run ``lane-final-5``)
   :header-rows: 1
   :widths: 52 24 24

   * - Unit
     - Synthesized cells
     - Placed cells
   * - ``lane_aligner``
     - 7,639
     - 7,119
   * - ``lane_decoder`` with the descrambler
     - 5,430
     - 5,094
   * - ``os_matcher``
     - 10,134
     - 9,588
   * - ``lane_sequencer``
     - 2,282
     - 2,213
   * - ``capture_buffer``
     - 1,232
     - 1,221
   * - ``lane_regs``
     - 4,380
     - 4,216
   * - ``lane_timestamp``
     - 275
     - 252
   * - ``trg_lane`` itself, port registers and buffers
     - 338
     - 484
   * - Cells
     - 31,710
     - 30,187
   * - Taps
     -
     - 1,735
   * - SRAM macros
     - 5
     - 5
   * - Instances, against the estimate of 24,000
     - 31,715
     - 31,927

.. list-table:: Top's own logic (run ``signoff-clean-3``)
   :header-rows: 1
   :widths: 52 24 24

   * - Unit
     - Synthesized cells
     - Placed cells
   * - ``lane_gather``, eight slices
     - 14,304
     - 14,783
   * - ``global_sequencer``
     - 8,905
     - 8,736
   * - ``xlane_compare``
     - 7,002
     - 7,259
   * - ``cfg_hub``
     - 1,736
     - 1,851
   * - ``axi_slave``
     - 458
     - 472
   * - ``trigger_io``
     - 191
     - 181
   * - ``timestamp``
     - 180
     - 175
   * - ``clock_reset``
     - 18
     - 19
   * - ``trg_top`` itself, feed buffers into the partitions
     - 8
     - 804
   * - Cells
     - 32,802
     - 34,280
   * - Taps
     -
     - 3,096
   * - Instances, against the estimate of 16,000
     - 32,802
     - 37,376

The placed counts differ from the synthesized ones because placement takes
out synthesis's buffers (3,073 in the lane and 2,233 in the top) and then
buffers the ports, long wires and slew again. Placed, the block holds 8 by 31,927 and 37,376, which is 292,792
instances besides the 40 macros. After the clock tree, hold repair and the
top's ECO and hold steps, the sign-off command counts 34,999 placed cells
per lane and 41,186 in the top (``placed_cells``, ``signoff-clean-3``).

The lane is 32% above its estimate at the smallest accepted slot count. The
aligner and the decoder are larger than planned, because the block-sync
gearbox selects among 130 bit offsets and the descrambler advances its state
by a variable number of bytes in every cycle. The matcher is the largest
unit even at two slots, and ``lane_regs`` holds the patterns, masks and
thresholds in flops.

The top's own logic is more than twice its estimate, and three units make
up about 90% of it. The eight gather slices hold 4,040 flops (505 a lane): the receive
registers and up to eight cycles of deskew of each lane's flags, hits and
ordered-set record, whose 16-bit tag came after the estimate (review
finding R15). The global sequencer holds 2,004
flops, 1,728 of them the arc table, and about 7,000 combinational cells for
the arc evaluation, the consumption of held pulses (R14) and the table read
ahead for the next state of each of the four arcs (section "Global
sequencer"). The cross-lane compare holds 610 flops, three records a lane,
and about 6,500 combinational cells that pair records by their tags.

The sign-off limits carry twice each estimate as the planned size, 48,000
cells per lane and 32,000 in the top, and the size check of the sign-off
command fails a synthesized netlist above 1.5 times that figure. It counts
cells with buffers and ties aside: 28,631 in the lane against 72,000 and
30,948 in the top against 48,000 (runs ``lane-final-5`` and
``top-final-25``).

Project checks
--------------

The sign-off command does not measure all targets. Short scripts of the
project cover the rest. The utilization script reads 53.4% on the placed lane
(run ``lane-place``). The others are planned for sign-off and not run yet:

* channel width and SLVT share at the top
* flat timing across both levels at SS and FF
* clock arrival at the port registers across the levels
* reach of the trigger registers to their pins
* absence of the withdrawn ``fakeram7_64x256`` in all netlists
* scan chains flushed end to end
* a four-state reset simulation in which no control output is unknown
* pin sides, macro orientation and routing layers

Verification
------------

A Python reference model of the lane and the top writes the expected results of
the test cases. The self-checking testbench of ``trg_top`` is written from this
specification and *Kampot-TRG interface* by an engineer other than the RTL
author, and checks against those results. All ten runs pass at two slots, and
at four slots with the cases regenerated. The findings that each run covers
are listed in *Kampot-TRG design review*.

The cases cannot hold an absolute time, since the model does not count the
testbench's clock edges between accesses. A second testbench,
``trg_trigger_time_tb``, checks ``TRIG_TS`` against its own edge count. It
triggers on ``trig_arm`` alone after idle gaps of 1 to 4096 cycles, in a
burst of five consecutive triggers, and before and after a core reset, and
checks each ``trig_out`` edge and both ``TRIG_TS`` halves. The sign-off
command runs it in its coverage and mutant checks, not in the bench check.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Run
     - What it checks
     - Result
   * - ``test=workload``
     - Sustained traffic on all eight lanes with valid in every cycle. It
       prints ``lane_words_per_cycle``, the least over the lanes, and gives
       the activity for power.
     - ``lane_words_per_cycle`` 1.0000
   * - ``test=latency``
     - An ordered set matched on each lane in turn, and a global flag sent
       through each lane and back to ``trig_out``. It prints
       ``trigger_latency_cycles``, the largest over the lanes.
     - ``trigger_latency_cycles`` 11 on every lane
   * - ``test=sequencer``
     - Back-to-back transitions, threshold events after an arc's own action,
       several matches in one word, arming with a page switch, refused writes
       and a rewritten pattern
     - Pass
   * - ``test=coding_8b10b``
     - Lock, loss and relock, code errors, capture readback across the wrap,
       and a lock on K28.7 that keeps the running disparity unknown through
       a bubble or a short lock word
     - Pass
   * - ``test=coding_128b130b``
     - Block sync, descrambling, header errors, loss and relock, capture
       readback across the wrap, a return from 8b/10b traffic without a
       realign, where the block search starts afresh, and the bytes after
       the header in the word that acquires lock (0 to 9 of them), on a SKP
       block and on a data block descrambled from ``LANE_SEED``
     - Pass
   * - ``test=xlane``
     - Cross-lane compare with lanes skewed by part of a word, deskew, tags and
       record enables
     - Pass
   * - ``test=global``
     - Held-pulse consumption, ``trig_arm`` and ``trig_qualify``
     - Pass
   * - ``test=axi``
     - Colliding accesses, both parities of lane response latency across the
       2:1 crossing, refused accesses, and lane registers read twice after a
       write elsewhere, so that a read acting as a write is seen
     - Pass
   * - ``test=reset_core``
     - Core reset alone in mid-traffic, and an access in the first cycle after
       it
     - Pass
   * - ``test=reset_axi``
     - AXI reset alone in mid-traffic, and an access in the first cycle after
       it
     - Pass

The sign-off command runs its own verification checks on each level.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Check
     - ``trg_top``
     - ``trg_lane``
   * - ``lock``
     - Pass
     - Pass
   * - ``design``
     - Pass
     - Pass
   * - ``bench``
     - Pass
     - Pass
   * - ``coverage``
     - Pass, 90% of lines and branches
     - Pass
   * - ``mutants``
     - Pass, 28 of 30 killed (one more proved equivalent), 19 of 20 in control logic
     - Pass, 27 of 30 killed (one more proved equivalent), 20 of 20 in control logic

Each level draws its own mutants. The survivors change behaviour that no
port or register can show within a test's length:

* A matcher prefix bit that matters only in a locked word of exactly three
  or five symbols with no restart among them. The aligner never delivers
  such a word (the proof ``tb/prefix_reach.sby``, ``make prefix-proof``, is
  in the record *Mutants* in runs/).
* A counter bit that matters only above 0xFFFFFFF0 (about 4.3e8 cycles), and
  a bit of the lane's timestamp copy that matters only after 2^34 cycles.
  No register preloads a counter or the copy near those values.
* The held-pulse counter of a global source that ``PATTERN_SLOTS`` = 2 ties
  to 0.
* One link bit inverted alike in every lane. The link number is read only by
  the cross-lane compare, which tests the lanes' numbers for equality.
