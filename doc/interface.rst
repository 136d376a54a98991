Kampot-TRG interface
====================

Kampot-TRG watches eight sliced serial lanes and raises ``trig_out`` when a
programmed sequence of ordered sets and events has been seen. You program it
over a 32-bit AXI4-Lite slave, arm it, and read back its status, counters and
capture buffers. This document gives everything that can be seen at the ports
and registers, and is meant to be complete enough to verify the design from.

All times are in cycles of ``core_clk`` (1.25 ns) unless the text says
otherwise. An edge is a rising edge of ``core_clk``.

Ports of ``trg_top``
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Core-domain reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - asynchronous
     - AXI-domain reset, active low
   * - ``lane_data``
     - in
     - 640
     - ``core_clk``
     - Lane n on bits 80n+79 to 80n, bit 80n first in time
   * - ``lane_valid``
     - in
     - 8
     - ``core_clk``
     - Lane n's word is valid in this cycle
   * - ``s_axi_aw*``
     - in/out
     - ``awaddr`` 18
     - ``axi_clk``
     - ``awvalid``, ``awready``, ``awaddr``
   * - ``s_axi_w*``
     - in/out
     - ``wdata`` 32
     - ``axi_clk``
     - ``wvalid``, ``wready``, ``wdata``, ``wstrb`` (4)
   * - ``s_axi_b*``
     - in/out
     - ``bresp`` 2
     - ``axi_clk``
     - ``bvalid``, ``bready``, ``bresp``
   * - ``s_axi_ar*``
     - in/out
     - ``araddr`` 18
     - ``axi_clk``
     - ``arvalid``, ``arready``, ``araddr``
   * - ``s_axi_r*``
     - in/out
     - ``rdata`` 32
     - ``axi_clk``
     - ``rvalid``, ``rready``, ``rdata``, ``rresp`` (2)
   * - ``axi_phase``
     - out
     - 1
     - ``core_clk``
     - High in the core cycle that ends at an ``axi_clk`` rising edge
   * - ``trig_out``
     - out
     - 1
     - ``core_clk``
     - High for one cycle for each trigger
   * - ``trig_arm``
     - in
     - 1
     - ``core_clk``
     - Condition input of the global sequencer
   * - ``trig_qualify``
     - in
     - 1
     - ``core_clk``
     - Condition input of the global sequencer
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in/out
     - 36
     - ``core_clk`` in ``shift``
     - Chains 4n to 4n+3 run through lane n, chains 32 to 35 through the top's own logic

The AXI clock is ``core_clk`` divided by two inside the top. The AXI master
drives and samples the ``s_axi_*`` ports on the ``core_clk`` edges that end a
cycle in which ``axi_phase`` is high, and holds its outputs for the two core
cycles of one AXI period. ``s_axi_awprot`` and ``s_axi_arprot`` are not
ports, because the slave gives every access the same treatment.

Ports of ``trg_lane``
---------------------

The lane partition is an internal level, listed here because its ports are the
boundary between the two hardened layouts. Every port except ``clk`` and
``scan_en`` is registered next to its pin inside the partition.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - Core clock, synchronous core reset (active low)
   * - ``lane_data``, ``lane_valid``
     - in
     - 80, 1
     - The lane's word and valid, from the top's lane pins
   * - ``cfg_req_valid``, ``cfg_req_write``
     - in
     - 1 each
     - Configuration request, a one-cycle pulse
   * - ``cfg_req_addr``
     - in
     - 12
     - Word address within the lane's 16 KB region (byte address bits 13 to 2)
   * - ``cfg_req_wdata``
     - in
     - 32
     - Write data
   * - ``cfg_rsp_valid``, ``cfg_rsp_error``
     - out
     - 1 each
     - Response, a one-cycle pulse, and its error
   * - ``cfg_rsp_rdata``
     - out
     - 32
     - Read data, 0 for a write or an error
   * - ``glb_arm``
     - in
     - 1
     - The lane is armed while high
   * - ``glb_flags``
     - in
     - 4
     - Global flags, one-cycle pulses from the global sequencer
   * - ``glb_capture_stop``
     - in
     - 1
     - Capture stop request, a one-cycle pulse
   * - ``glb_ts_start``
     - in
     - 1
     - Loads the lane's timestamp copy, a one-cycle pulse
   * - ``evt_flags``
     - out
     - 4
     - Lane flags, one-cycle pulses from the lane sequencer
   * - ``evt_hits``
     - out
     - ``PATTERN_SLOTS``
     - Slot s matched at least once in the word
   * - ``os_valid``, ``os_slot``
     - out
     - 1, 3
     - Ordered-set record and the slot that made it
   * - ``os_link``, ``os_lane``, ``os_preset``
     - out
     - 8 each
     - Link number, lane number and equalization preset fields
   * - ``os_tag``
     - out
     - 16
     - Symbol time of the record
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in/out
     - 1, 4, 4
     - Scan

A configuration request is answered by exactly one response pulse, 2 to 6
cycles after the request enters the partition pins. The top never sends a
second request before the response to the first has arrived.

Clocks and resets
-----------------

The core clock ``core_clk`` runs at 800 MHz. The AXI clock ``axi_clk`` is
made by a clock gate that passes every second pulse of ``core_clk``, so its
rising edges are ``core_clk`` rising edges and the two domains are
synchronous. ``axi_phase`` is high in the core cycle that ends at an AXI edge.

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
asynchronous inputs that pass a two-flop synchronizer clocked by ``core_clk``.
Assert both together at power-up. Each reset must last at least four core
cycles. The design itself releases the AXI domain from reset at the start of
an AXI period, after the divider has run for one full period, so the reset
pins can be released at any edge.

After reset the control outputs are known (0 or 1) even where no register
was written: ``trig_out``, ``axi_phase``, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid`` at the top, and
``cfg_rsp_valid``, ``evt_flags``, ``evt_hits`` and ``os_valid`` at each lane.
Data outputs (``s_axi_bresp``, ``s_axi_rresp``, ``s_axi_rdata``, the lane's
``cfg_rsp_error``, ``cfg_rsp_rdata`` and ``os_*`` fields, and ``scan_out`` in
the functional mode) are defined only while their valid is high.

.. list-table::
   :header-rows: 1

   * - Event
     - Result
   * - Both resets asserted
     - Every register returns to its reset value. The divider passes every
       ``core_clk`` pulse so that AXI-domain flops see their reset.
   * - Core reset alone
     - Every core-domain register returns to its reset value: lanes lose
       alignment, both sequencers stop and disarm, configuration, counters,
       and the timestamp clear, capture pointers clear. SRAM contents are
       kept. While it lasts, lane words and ``trig_arm`` are ignored,
       ``trig_out`` is low, and ``s_axi_awready``, ``s_axi_wready`` and
       ``s_axi_arready`` are low. A lane takes lane words from edge r+4 on,
       where r is the first edge that samples ``rst_n`` high. An AXI access
       already accepted completes with SLVERR. ``axi_clk`` and
       ``axi_phase`` keep running in phase.
   * - AXI reset alone
     - The slave returns to idle, with every valid and ready low, and the
       access in progress is dropped without a response. A request already
       passed to the core domain completes there, and its response is
       discarded. The core domain keeps running.
   * - First access after a reset ends
     - Accepted and completed normally, with the reset values readable.

Lane data path
--------------

A lane word is 80 bits, bit 0 first in time. Cycles in which ``lane_valid``
is low carry no bits and are skipped by every stage: the stream seen by the
aligner is the concatenation of valid words. Each lane is programmed to one
of two codings by ``LANE_CTRL.coding``. ``LANE_STATUS.locked`` takes the
lock state of a word at the third edge after its input edge. A coding change
clears it at the third edge after the write acts and a realign at the fourth,
without waiting for a valid word, unless the first word after the change
locks on its own.

Symbols
~~~~~~~

A symbol is 9 bits: data in bits 7 to 0 and a control bit in bit 8. In
8b/10b the control bit marks a K code group. In 128b/130b it marks a byte of
an ordered-set block.

8b/10b alignment and decoding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A code group is ten bits, ``abcdeifghj`` in time order. A comma is the
sequence 0011111 or 1100000 in bits ``abcdeif`` of a code group. The aligner
examines every bit position of the stream.

* Unlocked: a comma at stream position p proposes offset ``p mod 10``. Lock
  is acquired at the second comma whose offset equals the proposed one, with
  no comma at another offset in between. A comma at another offset replaces
  the proposal.
* Locked: code groups start at the locked offset. A comma at another offset
  drops lock (the alignment-lost event) and becomes the new proposal.
* Writing 1 to ``LANE_CTRL.realign``, changing ``LANE_CTRL.coding`` and a
  core reset drop lock without an alignment-lost event. Realign and a coding
  change also clear the proposal. Both act from the next valid word on, and
  the word already in flight finishes in the old state.

A comma belongs to the word that holds the last bit of its code group, and
so does the alignment-lost event that it causes. While locked, each valid
word delivers the code groups whose last bit lies in the word, which is
eight in steady state. The first code group after lock is the locking
comma's own. The word in which lock is acquired or lost delivers fewer
groups, and a word in which lock is lost and acquired again delivers both
parts. When a comma at another offset drops lock, the word delivers the
groups at the old offset whose last bit comes before the last bit of that
comma's code group. Note that at offsets 1 to 9 a code group that straddles
two words is delivered with the later word, as its symbol 0.

The decoder implements the 8b/10b code of IEEE Std 802.3, Clause 36 (tables
36-1a to 36-1e and 36-2), with the running disparity rules of 36.2.4.4 at
sub-block granularity. After lock the running disparity is unknown. A code group with five ones
and five zeros keeps it unknown, and the first code group with unequal
numbers of ones and zeros sets it. No disparity error is reported before
that, and the group that sets it is not checked against a column. A code group that appears in neither column
of the tables is a code error and is delivered as symbol 0x000. A code group
from the wrong column is a code error and is delivered as its decoded
symbol. The running disparity after either kind of error follows the
sub-block rules applied to the received bits.

128b/130b block sync and descrambling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A block is a 2-bit sync header (h0 first, then h1) and 128 payload bits, 16
bytes sent least significant bit first. h0 = 1, h1 = 0 marks an ordered-set
block. h0 = 0, h1 = 1 marks a data block. 00 and 11 are invalid headers.

* Unlocked: a candidate block start is kept (the first bit after reset).
  A valid header at the candidate counts, and the next candidate is 130 bits
  later. The fourth valid header in a row acquires lock. An invalid header
  moves the candidate to the very next bit and clears the count.
* Locked: an invalid header is a header error and counts, and its block is
  treated as a data block. Sixteen valid headers in a row clear the count,
  and every error restarts that run. The fourth counted error drops lock
  (alignment-lost event). The bytes before the failing header are still
  delivered, and the search resumes at the bit after the failing header's
  h0, in the same word.
* Writing 1 to ``LANE_CTRL.realign``, changing ``LANE_CTRL.coding`` and a
  core reset drop lock without an alignment-lost event. They act from the
  next valid word on, whose first bit becomes the candidate.

A header, and the header error or alignment-lost event that it causes,
belongs to the word that holds h1.

While locked, the gearbox delivers each payload byte in the cycle whose word
holds the byte's last bit, up to ten bytes per cycle, in order. Header bits
are not delivered. The block's type gives each byte its control bit.

Data-block bytes are descrambled with a 23-bit additive scrambler. Its state
``s[22:0]`` follows ``LANE_SEED`` through every ordered-set block, and
ordered-set bytes are delivered unchanged. For each data-block bit, in time
order: the output bit is the input bit XOR ``s[22]``, then
``s <= {s[21:0], s[22]^s[20]^s[15]^s[7]^s[4]^s[1]}``. While unlocked the state
follows ``LANE_SEED``, so the state before the first ordered-set block after
lock is ``LANE_SEED`` as read with the input edge before that of the word
that acquires lock.

Ordered-set matcher
~~~~~~~~~~~~~~~~~~~

Each of the ``PATTERN_SLOTS`` slots holds a 16-position pattern. Position j
has a 9-bit value and a 9-bit care mask. Symbol y matches position j when
``((y ^ value[j]) & care[j]) == 0``. A position whose care mask is 0 matches
every symbol, so a shorter pattern leaves its leading positions at 0.

Each slot keeps a 15-bit prefix vector P. For each delivered symbol y in
order, ``Q = {P, 1'b1} & M`` where bit j of M is ``match(y, j)``; the slot has
a match at y when ``Q[15]`` is 1, and P becomes ``Q[14:0]``. A match is
found at any symbol position and across word boundaries. P clears on a core
reset, on a loss of lock, and on every accepted write to the slot's pattern
positions or ``SLOT_CFG``.

For every word the slot reports its number of matches (0 to 10), and
``evt_hits[s]`` when the number is not zero.

Ordered-set records
~~~~~~~~~~~~~~~~~~~

A slot with ``SLOT_CFG.record`` set makes records. In each word, the last
match among such slots gives one record: the match at the latest symbol
position, and the lowest slot where two slots match at the same position.
Matches of other slots still count as hits. The record holds the slot number
and three fields: the data bits (7 to 0) of the symbols that lie
``SLOT_CFG.link_offset``, ``lane_offset`` and ``preset_offset`` symbols
before the matching symbol (0 is the matching symbol itself, 15 the first
symbol of a 16-symbol window). The fields are taken from the delivered
symbols in order, across a loss of lock. Symbols from before a core reset
are undefined.

The record's tag is its symbol time,
``(T * W + k) mod 65536``, where T is the timestamp held
after the word's input edge (the edge that samples the word at the lane's
input register), W is 8 in 8b/10b and 10 in 128b/130b, and k is the matching
symbol's position in the word (0 to 9).

Lane sequencer
~~~~~~~~~~~~~~

The lane sequencer has 64 states and a transition table of two pages. Each
state has four arcs, 64 bits each, one arc in each of the four table macros
at address ``{page, state}``. Arc k of a state is stored at lane address
``0x1000 + page*0x800 + state*0x20 + k*8`` (low word) and ``+4`` (high
word).

.. list-table:: Arc word
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - ``enable``
   * - 16 to 1
     - ``mask``: events that the condition looks at
   * - 32 to 17
     - ``value``: the level each of those events must have
   * - 38 to 33
     - ``next``: next state
   * - 46 to 39
     - ``count``: counter action, two bits for counter c at 40+2c to 39+2c
   * - 50 to 47
     - ``flags``: lane flags raised on the transition
   * - 51
     - ``capture_stop``
   * - 63 to 52
     - stored, no function

.. list-table:: Lane events
   :header-rows: 1

   * - Bit
     - Event
   * - 5 to 0
     - Hit of slot 0 to 5 in the word (0 for slots at or above ``PATTERN_SLOTS``)
   * - 9 to 6
     - Threshold event of counter 0 to 3
   * - 10
     - Code error or header error in the word
   * - 11
     - Alignment lost
   * - 15 to 12
     - ``glb_flags`` 0 to 3

Events are registered. An arc is true when ``enable`` is set and
``((events ^ value) & mask) == 0``. In each cycle while armed, the lowest
true arc of the current state is taken: the state becomes ``next``, its
lane flags pulse on ``evt_flags`` for one cycle, its capture stop goes to the
capture buffer, and its counter actions apply. With no true arc the state
holds and no action is taken. One transition can be taken in every cycle.

Arming takes two steps. The lane is armed while ``glb_arm`` is high (set by
``CONTROL.lane_arm``). At the edge at which the registered arm first reads
high (the arm edge), ``LANE_CTRL.page`` is latched, the state is set to
``LANE_CTRL.initial``, every counter clears and stops, and the initial
state's row is read. Arcs are evaluated from the next edge on, against
events registered at that edge, so that events registered at the arm edge
are never seen. With ``glb_arm`` high at the lane pins in cycle a, the arm
edge is edge a+2, the first transition can happen at edge a+4, and its lane
flags leave the partition one cycle later. A ``CONTROL`` write that acts at
edge w sets ``glb_arm`` at every lane pin in cycle w+1. With ``glb_arm`` low
at the lane pins in cycle d, the registered arm falls at edge d+1. A
``LANE_CTRL`` write that acts at the arm edge itself is not yet seen by it.
When the registered arm falls, the transition at that edge still happens,
and from the next edge the sequencer stops in its state, counters hold their
values, and timers stop.
``LANE_STATUS.armed`` is set at the arm edge and clears one edge after the
registered arm falls.

Counters
~~~~~~~~

Each lane has four 32-bit counters. ``CNT_CFG.mode`` sets the kind.

.. list-table:: Counter modes and actions
   :header-rows: 1

   * - Action code
     - Step counter (mode 0)
     - Timer (mode 1)
     - Hit counter (mode 2)
   * - 00 hold
     - value holds
     - adds 1 while running
     - adds the source slot's match count while running
   * - 01 step
     - adds 1
     - starts running, value holds in this cycle
     - starts running, value holds in this cycle
   * - 10 clear
     - value 0
     - value 0, stops
     - value 0, stops
   * - 11 restart
     - value 0
     - value 0, starts running
     - value 0, starts running

Mode 3 behaves as mode 0. Values saturate at 0xFFFFFFFF. Timers do not
count while disarmed, nor in the cycle after the arm edge. A hit counter
whose source is at or above ``PATTERN_SLOTS`` counts 0. A hit counter's
source is slot ``CNT_CFG.source`` and counts the matches of the word whose
hit events are judged in the same cycle. The threshold event of counter c
is registered as ``next_value >= THRESHOLD`` where ``next_value`` is the
value after this cycle's action, so that an arc that clears or steps a
counter is never judged by the value before its own action.

Capture buffer
~~~~~~~~~~~~~~

Each lane records the last 256 cycles in a ring of 256 entries of 128 bits.
While running, one entry is written in every cycle, valid or not, at the
write pointer, which then advances by one (mod 256).

.. list-table:: Capture entry
   :header-rows: 1

   * - Bits
     - Field
   * - 89 to 0
     - Symbols, symbol i at bits 9i+8 to 9i, unused symbols 0
   * - 93 to 90
     - Symbol count (8b/10b: 0 to 8, 128b/130b: 0 to 10)
   * - 94
     - Word valid
   * - 110 to 95
     - Low 16 bits of the timestamp of the word's input edge
   * - 111
     - Code error in the word
   * - 112
     - Header error in the word
   * - 118 to 113
     - Hits of slots 0 to 5
   * - 122 to 119
     - Lane flags raised by the transition that judged the word's events
   * - 127 to 123
     - 0

The entry of a word whose input edge is E is written at edge E+7, together
with the flags of the transition that judged that word. A stop request is a
``glb_capture_stop`` pulse, an arc with ``capture_stop``, or a write of 1 to
``CAP_CTRL.stop``. The stop request of a lane arc is registered at the edge
of its transition. When a request is registered at edge R, the entry written
at edge R+1 is followed by ``CAP_CTRL.post`` more entries, and capture
stops. ``post`` is taken when the request is registered, and a second
request during the countdown is ignored. A ``CAP_CTRL`` write with ``stop``
takes the ``post`` of the same write. For a ``glb_capture_stop`` pulse at
the lane pins in cycle P, the last entry holds the word whose input edge is
P-5+``post``. ``CAP_TS_LO``, ``CAP_TS_HI`` and ``LANE_STATUS.last`` follow
every entry written, so once capture has stopped they hold the 48-bit
timestamp and the address of the last entry, and every entry's full time
can be rebuilt. Writing 1 to ``CAP_CTRL.restart`` clears the pointer and starts
capture. After a restart write that acts at edge X, entry 0 is written at
edge X+2, and a capture that was running writes at its old pointer until
then. After a core reset capture is stopped with pointer 0.

Top units
---------

Gather and deskew
~~~~~~~~~~~~~~~~~

Lane flags, hits and records of lane n are delayed by ``LANE_CFG[n].deskew``
cycles (0 to 8, 0 is a bypass) before the global sequencer and the
cross-lane compare see them.

Cross-lane compare
~~~~~~~~~~~~~~~~~~

The compare keeps the records of each lane in ``XLANE_CTRL.lanes`` in order,
and judges the oldest record of every such lane in each cycle once each has
one. Each tag is first corrected by subtracting ``LANE_CFG[n].tag_offset``.
Tags are compared modulo 65536 as signed differences.

* When the corrected tags lie within ``XLANE_CTRL.tolerance`` symbols of each
  other, the records form a set. The set matches when the records all come
  from the same slot and, for each enabled field, the link numbers are all
  equal, each lane number equals ``LANE_CFG[n].lane_number``, and the
  presets are all equal. Each lane pops its record, and a match or a
  mismatch event follows.
* Otherwise the records whose corrected tag is later than no other record's
  are dropped and a mismatch event follows. If the tags spread over more
  than half the range, no record is earliest and the records time out.
* A record is judged in the cycle in which it reaches the compare and in the
  next ``WINDOW`` - 1 cycles. If no set forms by then, it is dropped with a
  mismatch event. A lane therefore never holds more than three records.

Several drops in one cycle give one mismatch event.

Match and mismatch events are one-cycle pulses to the global sequencer.
``XLANE_MATCHES`` and ``XLANE_MISMATCHES`` count them whether or not the
global sequencer is armed, saturate at 0xFFFF and clear at the global arm
edge. A counter steps at the edge after its event is registered. An event
registered at the global arm edge is counted after the clear, although the
global sequencer never sees it. The tag correction and the lane-number check
are applied as a record enters the deskew line.

Global sequencer
~~~~~~~~~~~~~~~~

The global sequencer has 16 states of four arcs, 32 bits each, in registers
``GARC`` at ``0x100 + (state*4 + arc)*4``.

.. list-table:: Global arc word
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - ``enable``
   * - 8 to 1
     - ``lanes``: lane mask, 0 means no lane condition
   * - 11 to 9
     - ``source``: 0 to 3 lane flag 0 to 3, 4 to 7 hit of slot 0 to 3 (0 for
       a slot at or above ``PATTERN_SLOTS``)
   * - 12
     - ``all``: every lane in the mask (1) or any lane (0)
   * - 13
     - ``need_match``
   * - 14
     - ``need_mismatch``
   * - 15
     - ``need_arm``: ``trig_arm`` high
   * - 16
     - ``need_qualify``: ``trig_qualify`` high
   * - 20 to 17
     - ``next``
   * - 21
     - ``trigger``
   * - 25 to 22
     - ``flags``: global flags to every lane
   * - 26
     - ``capture_stop`` to every lane
   * - 31 to 27
     - not stored, read 0

A lane's source pulse is held for ``WINDOW`` cycles (1 to 3): a pulse in
cycle c is seen in cycles c to c+WINDOW-1. An arc is true when it is
enabled and each condition it names holds. The lowest true arc is taken:
the state becomes ``next``, ``trig_out`` pulses in the next cycle when
``trigger`` is set, and the flags and capture stop go to the lanes. When an
arc with a lane condition is taken, the held pulses of its source in its
lanes are consumed, so that one pulse advances the sequencer once. A pulse
that arrives in the same cycle is kept.

The flags and capture stop of an arc taken at edge g are on every lane's
``glb_flags`` and ``glb_capture_stop`` pins in cycle g+1. A global flag is in
the lane's event register at edge g+2, and a lane arc on that flag can be
taken at edge g+3. The lane flags of that transition then take the same path
to ``trig_out`` as those of any other lane transition.

The global sequencer is armed while ``CONTROL.global_arm`` is set. The arm
edge is the edge after the one at which the ``CONTROL`` write acts. At the
arm edge the state is set to ``GSEQ_INIT`` and held pulses are cleared; arcs
are evaluated from the next edge on, so a pulse registered at the arm edge
is never seen. ``trig_arm`` and ``trig_qualify`` are registered at the pins:
a level sampled at edge a can move the state at edge a+1, and ``trig_out``
then rises at edge a+2. ``STATUS.triggered`` is set at the edge at which the
state moves on a trigger arc, one edge before ``trig_out``, and clears at
the arm edge. Triggers in consecutive cycles keep ``trig_out`` high, one
cycle for each, and ``TRIG_TS`` holds the timestamp of the edge that set
``trig_out`` for the last trigger.

Trigger latency
~~~~~~~~~~~~~~~

With deskew 0, a lane arc on a slot hit that raises a lane flag, and a
global arc on that flag with ``trigger`` set, ``trig_out`` rises 11 cycles
after the edge that samples the word holding the last symbol of the ordered
set at the lane input.

With deskew 0, the hits of a word whose input edge is E reach the global
sequencer together with the lane flags of the transition that judged that
word. The word's record reaches the compare in cycle E+9, and a set or drop
judged in cycle c lets a ``need_match`` or ``need_mismatch`` trigger rise at
edge c+3.

Timestamp
~~~~~~~~~

The 48-bit timestamp is 0 at the edge after the first edge that samples
``rst_n`` high, and adds one at every later edge. Each lane keeps a copy,
loaded over a fixed-latency path, that holds the same value at every edge
from edge r+10 on, where r is the first edge that samples ``rst_n`` high,
and is 2 lower at edges r+3 to r+9. Capture entries of input edges before
r+4, which hold no word, therefore carry a time 2 lower, and so do the tags
of words of input edges r+4 to r+6.

Register map
------------

The AXI address is a byte address, and bits 1 and 0 are ignored. Accesses
are 32-bit. A write with ``wstrb`` other than 0xF, an access to an unmapped
address, a write to a read-only register and a refused access return SLVERR
and have no effect; a refused or unmapped read returns 0. A write with a
partial ``wstrb`` is answered by the slave without reaching the core. Unused
register bits read 0.

.. list-table:: Address regions
   :header-rows: 1

   * - Address
     - Region
   * - 0x00000 to 0x001FF
     - Top registers
   * - 0x20000 + n*0x4000
     - Lane n, 16 KB

.. list-table:: Top registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4B540800 + ``PATTERN_SLOTS``
     - Bits 7 to 0 slots, 15 to 8 lanes
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - 7 to 0 ``lane_arm``, 8 ``global_arm``
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - 3 to 0 state, 4 armed, 5 triggered since arming
   * - 0x00C
     - ``GSEQ_INIT``
     - RW
     - 0
     - 3 to 0 initial state
   * - 0x010
     - ``WINDOW``
     - RW
     - 1
     - 1 to 0 window (0 acts as 1 and reads back 0)
   * - 0x014, 0x018
     - ``TRIG_TS_LO``, ``_HI``
     - RO
     - 0
     - Timestamp of the last trigger, bits 31 to 0 and 47 to 32
   * - 0x01C, 0x020
     - ``TS_LO``, ``TS_HI``
     - RO
     - 0
     - Timestamp; reading ``TS_LO`` latches the high half for ``TS_HI``
   * - 0x024
     - ``XLANE_CTRL``
     - RW
     - 0
     - 7 to 0 ``lanes``, 8 link, 9 lane number, 10 preset, 14 to 12 ``tolerance``
   * - 0x028
     - ``XLANE_MATCHES``
     - RO
     - 0
     - 15 to 0, cleared at the global arm edge
   * - 0x02C
     - ``XLANE_MISMATCHES``
     - RO
     - 0
     - 15 to 0, cleared at the global arm edge
   * - 0x040 + 4n
     - ``LANE_CFG[n]``
     - RW
     - 0
     - 3 to 0 ``deskew`` (9 to 15 act as 8), 15 to 8 ``lane_number``, 31 to 16 ``tag_offset``
   * - 0x100 + 4i
     - ``GARC[i]``
     - RW
     - 0
     - Arc ``i mod 4`` of state ``i / 4``

.. list-table:: Lane registers (offset within the lane's region)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``LANE_CTRL``
     - RW
     - 0
     - 0 ``coding`` (1: 128b/130b), 1 ``realign`` (reads 0), 2 ``page``, 8 to 3 ``initial``
   * - 0x0004
     - ``LANE_STATUS``
     - RO
     - 0
     - 0 locked, 1 armed, 7 to 2 state, 8 page in use, 9 capture running, 23 to 16 ``last``
   * - 0x0008
     - ``LANE_SEED``
     - RW
     - 0x7FFFFF
     - 22 to 0
   * - 0x000C
     - ``CAP_CTRL``
     - RW
     - 0
     - 0 ``restart``, 1 ``stop`` (both read 0), 15 to 8 ``post``
   * - 0x0010, 0x0014
     - ``CAP_TS_LO``, ``_HI``
     - RO
     - 0
     - Timestamp of the last entry written
   * - 0x0020 + 16c
     - ``CNT_CFG[c]``
     - RW
     - 0
     - 1 to 0 ``mode``, 6 to 4 ``source``
   * - 0x0024 + 16c
     - ``THRESHOLD[c]``
     - RW
     - 0xFFFFFFFF
     -
   * - 0x0028 + 16c
     - ``VALUE[c]``
     - RO
     - 0
     -
   * - 0x0100 + 0x80s + 4j
     - ``PATTERN[s][j]``
     - RW
     - 0
     - 8 to 0 value, 24 to 16 care. s below ``PATTERN_SLOTS``, higher slots are unmapped
   * - 0x0140 + 0x80s
     - ``SLOT_CFG[s]``
     - RW
     - 0
     - 0 ``record``, 7 to 4 ``link_offset``, 11 to 8 ``lane_offset``, 15 to 12 ``preset_offset``. s below ``PATTERN_SLOTS``, higher slots are unmapped
   * - 0x1000 to 0x1FFF
     - ``TABLE``
     - RW
     - undefined
     - Arc words, see the lane sequencer
   * - 0x2000 + 16e + 4w
     - ``CAPTURE``
     - RO
     - undefined
     - Word w (bits 32w+31 to 32w) of entry e

A table arc is written low word first: the low word is held in the lane, and
the write of the high word stores both halves in the macro. One holding
register (reset 0) serves every arc and both pages, so the high-word write
stores whatever low word was written last. Low-word writes are refused while
armed, like every table access. Each read of a table or capture word reads
the macro.

Every lane register answers 4 cycles after the request reaches the lane
pins. Counted from the AXI handshake edge h, a top register write acts at
edge h+2 and a top register read samples at h+2. A lane request reaches the
lane pins in cycle h+2, so a lane write acts at h+4 and a lane read samples
at h+3. Writes act, and refusals are judged, at the second edge after the
request reaches the pins. A ``realign`` write takes effect one edge later.
A request that reaches the lane pins while the lane is still in reset is
dropped without a response, so the top answers SLVERR itself for anything
in flight at a core reset and sends nothing to a lane until its reset has
ended.

Timestamps of an edge are the value that the counter takes at that edge.

Where requests meet
-------------------

The slave handles one access at a time. Every case below is judged at the
edge at which the access acts on the register or memory.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Read and write requests valid in the same AXI cycle while idle
     - The write is taken first, then the read, so the read returns the new value
   * - ``s_axi_awvalid`` and ``s_axi_wvalid`` in different cycles
     - The slave waits for both, and accepts them in the same cycle
   * - Read request valid while only one of ``s_axi_awvalid`` and ``s_axi_wvalid`` is high
     - The read waits until the write is accepted
   * - Table read or write while the lane's registered arm is high
     - Refused (SLVERR)
   * - Table access at the arm edge
     - Refused: the arm edge already counts as armed
   * - Capture read while capture runs, or at the edge at which it restarts
     - Refused (SLVERR)
   * - Write to ``PATTERN``, ``SLOT_CFG``, ``CNT_CFG`` or ``THRESHOLD`` while the lane or the global sequencer is armed
     - Refused (SLVERR). The lane judges its own arm, the top judges ``CONTROL.global_arm``
   * - Write to ``LANE_CFG`` while the lane or the global sequencer is armed
     - Refused (SLVERR)
   * - Write to ``GARC``, ``GSEQ_INIT``, ``WINDOW`` or ``XLANE_CTRL`` while the global sequencer is armed
     - Refused (SLVERR)
   * - Write to ``LANE_CTRL``, ``LANE_SEED`` or ``CAP_CTRL`` while armed
     - Accepted. Page and initial state act at the next arm edge
   * - Write to ``PATTERN``, ``SLOT_CFG`` or ``LANE_SEED`` that acts at edge X while valid words are in the lane pipeline (the lane and the global sequencer disarmed)
     - Words whose input edge is X-3 or later are compared against the new
       ``PATTERN``, and after a write to either slot register they start
       from an empty prefix. Words from input edge X-4 on make their records
       with the new ``SLOT_CFG``. ``LANE_SEED`` is read with the word that
       holds the last byte of an ordered-set block, and words from input
       edge X-2 on read the new value
   * - Write to ``LANE_CFG`` or ``XLANE_CTRL`` that acts at edge X while pulses or records are in the deskew line (the global sequencer and, for ``LANE_CFG``, the lane disarmed)
     - ``tag_offset`` and ``lane_number`` apply to the records of words from
       input edge X-8 on, as they enter the line. Raising ``deskew`` from d
       to d' presents the pulses and records of input edges X-8-d' to X-9-d
       twice, and lowering it drops those of input edges X-8-d to X-9-d'.
       ``XLANE_CTRL`` applies to every record judged from cycle X on,
       including records already waiting at the compare
   * - ``CAP_CTRL.restart`` and a stop request at the same edge
     - The restart wins and the stop request is dropped
   * - Arc with ``capture_stop`` while capture is stopped
     - No effect
   * - Access during a core reset, or accepted before it
     - Not accepted during it; one accepted before completes with SLVERR.
       A table write that reached the macro just before the reset keeps its
       effect on the macro while it is answered with SLVERR
   * - Access in progress at an AXI reset
     - Dropped without a response. An access whose handshake has not happened
       has no effect
