Kepel-TRU interface
===================

This is what you see at the ports and registers of the trigger-and-rebuild unit (TRU), ``tru_top``, and of its channel partition, ``tru_channel``.
It gives every number and rule that you need to drive the unit or to verify it.
The parameter ``COMPARATORS`` (package ``tru_pkg``) is written *C* below.

Clocks
------

============  ========  ==========================================================
clock         period    domain
============  ========  ==========================================================
``core_clk``  1.000 ns  the top, and the read side of each channel's FIFOs and bridge
``chI_clk``   1.250 ns  channel *I* (capture, comparators, compression, FIFO write side)
``cfg_clk``   10.0 ns   the register port handshake
============  ========  ==========================================================

All clocks are asynchronous to each other.
Every register samples on the rising edge of its clock.

Top ports
---------

Channel *I* is one of 0 to 3.

===================  =====  =======  ============  ==========================================
port                 dir    width    clock         meaning
===================  =====  =======  ============  ==========================================
``chI_clk``          in     1        -             channel clock, forwarded with the data
``chI_rst_n``        in     1        async         channel reset, active low
``chI_valid``        in     1        ``chI_clk``   a transaction is present in this cycle
``chI_cmd``          in     4        ``chI_clk``   command (table below)
``chI_addr``         in     32       ``chI_clk``   byte address
``chI_data``         in     64       ``chI_clk``   data (write data, or read data for a read)
``chI_be``           in     8        ``chI_clk``   byte enables, bit *k* for ``data[8k+7:8k]``
``core_clk``         in     1        -             core clock
``core_rst_n``       in     1        async         core reset, active low
``cfg_clk``          in     1        -             register port clock
``cfg_rst_n``        in     1        async         register port reset, active low
``reg_req``          in     1        ``cfg_clk``   register request (four-phase)
``reg_we``           in     1        ``cfg_clk``   1 for a write
``reg_addr``         in     16       ``cfg_clk``   register address (one 32-bit register each)
``reg_wdata``        in     32       ``cfg_clk``   write data
``reg_ack``          out    1        ``cfg_clk``   register acknowledge
``reg_rdata``        out    32       ``cfg_clk``   read data, valid while ``reg_ack`` is high
``trace_valid``      out    1        ``core_clk``  a drained beat is on ``trace_data``
``trace_data``       out    128      ``core_clk``  drained beat
``trace_ready``      in     1        ``core_clk``  the trace fabric takes the beat
``trig_out``         out    4        ``core_clk``  sequencer level pulses
``test_mode``        in     1        static        1 in every test mode
``scan_en``          in     1        static        1 during scan shift
``scan_in``          in     *S*      each chain's  scan chain inputs
``scan_out``         out    *S*      each chain's  scan chain outputs
===================  =====  =======  ============  ==========================================

*S* is ``tru_pkg::TOP_SCAN_PORTS``.
In functional use you must hold ``test_mode`` and ``scan_en`` at 0.

A transaction is captured in every ``chI_clk`` cycle in which ``chI_valid`` is 1.
The channel port has no ready: the unit takes one transaction per cycle or counts it as lost.

Commands
--------

=====  ==========  ===================================================================
code   name        effect on the shadow memory, for an address inside the window
=====  ==========  ===================================================================
0x1    ``READ``    a compare: the shadow word is read, unchanged, and checked by the watches
0x2    ``WRITE``   a write of the enabled bytes; ``be`` = 0xFF is a full write, any other value
                   (0x00 too) a partial write, done as read-modify-write
0x3    ``SEED``    a full write of the seed readback, ``be`` ignored; the watches do not check it
other  -           none; the transaction still reaches the comparators, the trace and the sequencer
=====  ==========  ===================================================================

Shadow memory
-------------

The window is 16 KB at ``WINDOW_BASE``.
An address is inside the window when ``addr[31:14]`` equals ``WINDOW_BASE[31:14]``.
Its word index is ``addr[13:3]`` (0 to 2047), its bank ``addr[5:3]`` and its row ``addr[13:6]``.
Byte *k* of a shadow word holds the byte at ``addr[13:3]*8 + k``, so consecutive words fall in distinct banks.
``addr[2:0]`` is ignored.

Each of the eight banks serves one request per core cycle.
A full write or seed needs only the write slot two cycles after its access.
A partial write or a compare also reads in its access cycle, and the bank grants no request that reads in a cycle in which an earlier grant writes.
So a bank takes a full write every cycle, or partial writes at an average of one every two cycles.

These outcomes are fixed:

* Requests from one channel take effect in order.
* A write or compare that follows a write to the same word sees that write's merged data, however close behind it is.
* Each bank serves the first channel with a request at or after its round-robin pointer, and the pointer moves past each channel that it grants.
* When that request reads and the read rule holds it back, the pointer moves onto its channel and the bank grants nothing else until that request is granted, which is at most two cycles later, or three when an image read comes first.
  Each requester ahead of a request at its bank takes at most three cycles, so a request is granted within 15 core cycles whatever the other channels send.
* The order of two channels' writes to one word is free, because the channels are asynchronous and their FIFOs can hold different backlogs.
  The word ends with the value of whichever the bank grants last.
* While a channel's request waits for its bank, the top takes at most three later events of that channel from its FIFO (four in all with the waiting one), and takes no more until the request is granted.
  So four channels that each send one write per ``ch_clk`` cycle to random banks collide at the heads often enough to fill their FIFOs and lose events.
  Full-rate traffic is carried without loss only while the channels' heads fall in distinct banks most of the time.
* A compare needs no write slot, so a bank takes one compare per cycle.
  An image read needs no write slot either, and a ``SEED`` always takes one.
* Forwarding takes the merged word of the request granted one cycle earlier, of any kind, when it is to the same row, and never an older one.
* Events that left their FIFO before a channel reset are still applied.

The shadow memory is current only when ``SHADOW_STALE`` is 0.
``SHADOW_STALE`` is set by a core reset, by any reset of a channel, by any event lost to an event FIFO overflow, by a write to ``WINDOW`` that changes ``WINDOW_BASE``, by the start of a seed and by a failed seed.
Only a seed clears it.

A seed starts with a write of 1 to ``CTRL.SEED_START``.
It is then the ``SEED`` commands of words 0 to 2047 of the window, in ascending order, on one channel.
A ``SEED`` outside the window, on any channel, changes nothing and neither advances nor fails a seed.
When the seed of word 2047 is granted, and no window ``WRITE`` on any channel has been granted since the start, no event has been lost and every seed came in order, the seed completes: ``SEED_ACTIVE`` falls and ``SHADOW_STALE`` is cleared.
Otherwise the seed fails: ``STATUS.SEED_FAILED`` is set and ``SEED_ACTIVE`` falls in the cycle of the failing grant or loss, ``SHADOW_STALE`` stays 1, and you must start a new seed.
A ``SEED`` command granted while no seed is active still writes its word, but it fails like a stray seed: it sets ``SEED_FAILED`` and ``SHADOW_STALE``, because it may have overwritten a newer write.
You must write ``SEED_START`` only when no ``SEED`` or ``WRITE`` of earlier traffic is still in flight, because a seed readback still in flight is taken as the new seed's word 0.
A lost event reaches the core a few cycles after its capture, so ``SHADOW_STALE`` can read 0 for a few cycles after a seed completes before it rises again.
A seed out of order, on a second channel, while a channel is in reset, or across a change of ``WINDOW_BASE`` fails.
A grant or a lost event in the cycle of the write to ``SEED_START`` counts against the new seed, and a new ``SEED_START`` during a seed starts it again.
The seed needs quiet channels because a write captured on one channel can be newer or older than a seed readback captured on another, and the unit cannot tell which.

Register image read
^^^^^^^^^^^^^^^^^^^

A read of ``0x1000 + 2i`` returns bits 31:0 of word *i* and latches bits 63:32, which the next read of an odd address in ``0x1001`` to ``0x1FFF`` returns.
The even read takes the first slot at its bank that the read rule allows, ahead of the channels' requests, and returns the value after every request granted before it.
Channels keep running during an image read, so a consistent image needs quiet channels.
Writes to the image region are ignored.

Watches
-------

Four watches are checked on the merged word of every ``WRITE`` and ``READ`` inside the window.
Watch *w* hits when it is enabled, ``LO <= index <= HI``, and ``((word ^ VALUE) & MASK) == 0``.
A watch's hit from any bank counts as that watch's hit in that cycle.

Sequencer
---------

The sequencer has four levels, 0 to 3, and runs while the trace is armed and has not triggered.
In every core cycle it takes the watch vector ``W[3:0]`` and the channel hit vector ``H[4C-1:0]``, in which bit ``I*C + k`` is comparator *k* of channel *I* on the event of that channel whose hits reach the sequencer in that cycle.
Behind its event FIFO, a channel's events leave its head one at a time and in the order of capture.
An event with a bank request leaves at the edge at which its bank grants it.
An event with no bank request (outside the window, or a command other than ``READ``, ``WRITE`` and ``SEED``) leaves at the edge after it becomes the head, so it waits behind the channel's earlier events as a request does.
An event's comparator hits and the watch hits on its merged word reach the sequencer together, four core cycles after the edge at which it leaves, and a ``trig_out`` pulse that they cause rises one cycle later.
The sequencer therefore sees one channel's events in that order, each in a later cycle than the one before it.
At level *L* the condition is met when ``(W & WATCH_SEL_L) != 0`` or ``(H & HIT_SEL_L) != 0``.
A cycle in which the condition is met counts once, whatever number of bits match.
When level *L* has counted ``COUNT_L`` such cycles (0 counts as 1), ``trig_out[L]`` is 1 for one core cycle and the sequencer moves to level *L* + 1.
A level takes its ``COUNT`` when it is entered, so a ``COMMIT`` changes the count of the current level only at its next entry.
When the level is ``SEQ_CTRL.LAST``, ``trig_out[LAST]`` pulses in the same way and the sequencer triggers: ``STATUS.TRIGGERED`` is set and the sequencer stops.

When a ``COMMIT`` sets ``LAST`` below the level that the sequencer has reached, the sequencer runs on and triggers at level 3.

Inside a channel an event reaches the head of an empty event FIFO at most 3 ``ch_clk`` cycles and 4 ``core_clk`` cycles after the edge that captures it.
Without contention, ``trig_out[L]`` rises seven core cycles after the rising edge at which the event that completes level *L* leaves its channel FIFO (``evt_valid`` and ``evt_ready`` both high), which is within the required eight.

Watch and sequencer settings are written to a staging copy.
A write of 1 to ``CTRL.COMMIT`` copies every staged setting to the active set in one core cycle, so each merged word is checked against the old set or the new one entirely.
Captured writes keep updating the shadow memory meanwhile.

Trace
-----

Records
^^^^^^^

Each channel encodes every transaction that its filter selects as one record of 5 to 15 bytes, and packs records into 128-bit beats, byte 0 in ``beat[7:0]``.

=======  =================================  =========================================================
bytes    content                            note
=======  =================================  =========================================================
0        ``{kind[1:0], 2'b00, cmd[3:0]}``   kind 1 is indexed and kind 2 literal
1        ``be``
2        present-byte mask *Z*              bit *k* is 1 when data byte *k* is not zero
3 to 4   ``{4'b0, index[3:0]}, addr[7:0]``  indexed record
3 to 6   ``addr[7:0]`` to ``addr[31:24]``   literal record
then     the data bytes *k* with *Z[k]* 1   in ascending *k*; bytes that are zero are left out
=======  =================================  =========================================================

A byte 0x00 in the place of a record's byte 0 is padding, and the rest of that beat is padding, all bytes 0x00.
The byte 0xC0 there is the restart marker, which stands only at byte 0 of a restart beat.

The dictionary holds 16 entries of ``addr[31:8]``.
A record is indexed when ``addr[31:8]`` equals a valid entry, and gives that entry's index.
Otherwise it is literal, and its ``addr[31:8]`` is written into the entry at the replacement pointer, which then advances by one (modulo 16).
At a restart every entry becomes invalid and the pointer returns to 0.

Beats and restarts
^^^^^^^^^^^^^^^^^^

Records follow each other with no gap and may continue from one beat into the next.
The beats form groups of 32.
The first beat of a group is a restart beat, has ``beat_restart`` high at the partition port, and begins with the restart marker, with the dictionary cleared.
A record never continues from one group into the next: when it would, the rest of the group's last beat is padded.
When a partly filled beat receives no record for 4 ``ch_clk`` cycles, its rest is padded and the beat is sent.
A padded beat counts as one of its group's 32.
A restart beat is opened by the first record of its group, so no beat carries the marker alone, and a record that would have crossed into the group is encoded against the cleared dictionary.
After any reset of the channel or of the core, the first beat is a restart beat.
So you can decode a ring from any restart beat onwards with no earlier beat.
A beat lost to a full beat FIFO still counts in its group, so the records from it to the next restart beat cannot be decoded.

A transaction is traced when ``TRACE_FILTER.CMD_MASK[cmd]`` is 1 and either ``TRACE_FILTER.ALL`` is 1 or one of its comparator hits is selected by ``TRACE_HITS``.

Rings, freeze and drain
^^^^^^^^^^^^^^^^^^^^^^^

A write of 1 to ``CTRL.ARM`` clears every ring, the sequencer, ``TRIGGERED``, ``FROZEN`` and ``DRAINED``, and starts recording.
While armed and not frozen, each beat that a channel delivers is written into its ring of 256 beats, which overwrites its oldest beat once it is full.
When the sequencer triggers, one timer counts ``TRACE_POST`` core cycles, and then every ring freezes in the same cycle, whether or not its channel is busy.
Beats taken at the edge that sets ``TRIGGERED`` and up to ``TRACE_POST`` edges after it are recorded, and count as written after the trigger.
Beats that arrive while a ring is not recording are taken and discarded.

A ring keeps the positions of its eight newest restart beats.
Restart beats are at least 32 beats apart while the channel runs, so these are all the restart beats in the ring, unless channel or core resets put more than eight in it, and the header then gives the oldest of the eight.

After the freeze the drain sends rings 0 to 3 in order over the trace port.
Each ring is sent as a header beat and then its beats, oldest first.
``trace_valid``, ``trace_data`` and ``trace_ready`` follow a valid/ready rule: a beat is taken on each rising edge of ``core_clk`` at which both are high, and ``trace_valid`` and ``trace_data`` then hold until it is.
When the last beat of ring 3 is taken, ``STATUS.DRAINED`` is set.
A write to ``CTRL.ARM`` during a drain ends it, and ``trace_valid`` then falls in the next cycle whether or not the beat was taken.

============  ==============================================================================
header bits    content
============  ==============================================================================
7:0           0xA5
9:8           ring (channel) number
24:16         *N*, the number of beats that follow (0 to 256)
40:32         trigger position: the number of those beats that were written before the trigger
56:48         position of the oldest restart beat among them (0 to *N* - 1), or 0x1FF for none
others        0
============  ==============================================================================

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``.
You set ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raise ``reg_req``, and hold them until ``reg_ack`` is 1.
``reg_ack`` rises when the access is done, with ``reg_rdata`` valid for a read.
You then lower ``reg_req``, and ``reg_ack`` falls in the next cycle.
You may raise ``reg_req`` again once ``reg_ack`` is 0.
An access takes several ``cfg_clk`` cycles, because it crosses to ``core_clk`` and back, and a channel register crosses on to that channel's clock.

Unmapped addresses and the bits outside a register's listed fields read 0, and writes to them are ignored.

Top registers
^^^^^^^^^^^^^

All top registers but ``PORT_STAT`` are in the core domain.
The register port answers ``PORT_STAT`` itself, also while the core is in reset (``CORE_DOWN`` 1), and an access to it never sets ``CORE_DOWN_ERR``.
Settings marked *staged* are written to the staging copy and read back from it.

================  =========  =======  ===================================================================
address           name       kind     fields
================  =========  =======  ===================================================================
0x0000            ID         RO       0x54525531
0x0001            CTRL       RW       0 ``EVENT_HOLD`` (RW), 1 ``SEED_START``, 2 ``ARM``, 3 ``COMMIT``,
                                      4 ``PERF_CLEAR``; bits 1 to 4 act when written 1 and read 0
0x0002            STATUS     RO/W1C   0 ``SHADOW_STALE``, 1 ``SEED_ACTIVE``, 2 ``SEED_FAILED`` (W1C),
                                      3 ``ARMED``, 4 ``TRIGGERED``, 5 ``FROZEN``, 6 ``DRAINED``,
                                      11:8 ``CH_RESET`` (W1C, the core has seen the channel in reset),
                                      15:12 ``CH_ERR`` (W1C, a channel register access failed),
                                      19:16 ``CH_UNAVAILABLE``, 23:20 ``CH_DOWN`` (now in reset)
0x0003            WINDOW     RW       31:14 ``WINDOW_BASE``
0x0004            PERF_CYC   RO       cycles counted for the throughput figure
0x0005            PERF_WR    RO       writes popped in those cycles
0x0006            POST       RW       15:0 ``TRACE_POST``, in core cycles
0x0010 + 8w       WATCH_RNG  RW st    10:0 ``LO``, 26:16 ``HI`` of watch *w* (0 to 3)
0x0011 + 8w       WATCH_VLO  RW st    ``VALUE[31:0]``
0x0012 + 8w       WATCH_VHI  RW st    ``VALUE[63:32]``
0x0013 + 8w       WATCH_MLO  RW st    ``MASK[31:0]``
0x0014 + 8w       WATCH_MHI  RW st    ``MASK[63:32]``
0x0015 + 8w       WATCH_CTL  RW st    0 ``ENABLE``
0x0040 + 4L       SEQ_WSEL   RW st    3:0 ``WATCH_SEL`` of level *L* (0 to 3)
0x0041 + 4L       SEQ_HLO    RW st    ``HIT_SEL[31:0]``
0x0042 + 4L       SEQ_HHI    RW st    ``HIT_SEL[4C-1:32]``
0x0043 + 4L       SEQ_CNT    RW st    15:0 ``COUNT``
0x0050            SEQ_CTRL   RW st    1:0 ``LAST``
0x1000 to 0x1FFF  IMAGE      RO       shadow image read, above
0x4000 to 0x43FF  CHANNEL    RW       channel *I* = ``reg_addr[9:8]``, its register at ``reg_addr[7:0]``, below
0xFFFF            PORT_STAT  RW       ``cfg_clk`` domain: 0 ``CORE_DOWN_ERR`` (W1C), 1 ``CORE_DOWN`` (RO)
================  =========  =======  ===================================================================

After a core reset every core register is 0, except ``SHADOW_STALE``, which is 1.
``ARMED`` is set by ``ARM`` and cleared only by a core reset.
``SEED_FAILED`` is cleared only by a write of 1, and ``SEED_START`` leaves it as it is.
``CH_RESET[I]`` is set whenever the core, out of reset, sees channel *I* in reset, so also at power-up when the channel's reset is released after the core's, and a channel reset that lies wholly inside a core reset leaves it 0.
A write to ``CTRL`` with both ``COMMIT`` and ``ARM`` commits first.
``SEQ_HHI`` holds the hit selects above bit 31, which are 4 bits at *C* = 9.
``PERF_CYC`` and ``PERF_WR`` are 32 bits wide and wrap.

``PERF_CYC`` counts the core cycles in which ``EVENT_HOLD`` is 0, the core is out of reset, and the four channels' event heads (``evt_valid`` 1) are all ``WRITE`` commands inside the window to four distinct banks.
A change of ``EVENT_HOLD`` reaches ``evt_ready`` one core cycle after the register, and the counters follow it with the same delay.
``PERF_WR`` adds, in each such cycle, the number of those heads that leave their FIFOs.
``EVENT_HOLD`` stops the top taking events, for the throughput measurement.
A channel's event FIFO holds 16 events, so at one transaction per ``ch_clk`` cycle it overflows about 20 ns after ``EVENT_HOLD`` is set, and you must not use the hold for setting changes in live traffic.
The throughput figure (``PERF_WR`` over ``PERF_CYC``) is the top's capacity over a backlog when no request waits for its bank, as for full writes to distinct banks.
Where requests wait (partial writes, compares behind writes), the figure can run above the banks' rate, because the counters see events leave the FIFOs, and the top takes events from a FIFO ahead of their grants (Shadow memory, above).
Four channels at 800 MHz offer at most 3.2 writes per core cycle.

Channel registers
^^^^^^^^^^^^^^^^^

Channel registers are in that channel's ``ch_clk`` domain and are reached over its bridge.

==================  ===========  =====  ===========================================================
``reg_addr[7:0]``   name         kind   fields
==================  ===========  =====  ===========================================================
0x00                INFO         RO     7:0 *C*
0x01                TRACE_FILT   RW     15:0 ``CMD_MASK``, 31 ``ALL``
0x02                TRACE_HITS   RW     *C*-1:0 comparator hits that select a transaction for the trace
0x03                EVT_LOST     RO/W   events lost to overflow (saturates; any write clears it)
0x04                BEAT_LOST    RO/W   beats lost to a full beat FIFO (saturates; any write clears it)
0x10 + 8k           CMP_LO       RW     comparator *k*: lowest address
0x11 + 8k           CMP_HI       RW     highest address (inclusive)
0x12 + 8k           CMP_VLO      RW     ``VALUE[31:0]``
0x13 + 8k           CMP_VHI      RW     ``VALUE[63:32]``
0x14 + 8k           CMP_MLO      RW     ``MASK[31:0]``
0x15 + 8k           CMP_MHI      RW     ``MASK[63:32]``
0x16 + 8k           CMP_CTL      RW     15:0 ``CMD_MASK``, 31 ``ENABLE``
==================  ===========  =====  ===========================================================

Comparator *k* hits on a transaction when it is enabled, ``CMP_LO <= addr <= CMP_HI``, ``((data ^ VALUE) & MASK) == 0`` and ``CMD_MASK[cmd]`` is 1.
After a channel reset every channel register is 0.

``EVT_LOST`` and ``BEAT_LOST`` are 32 bits wide and saturate.
Events that arrive while the FIFO's write side is held in a core reset are dropped and not counted, because the FIFO is held in reset, not full.

A channel access completes at once, in the core cycle after the request, with zero read data, and sets ``CH_ERR``, when the channel is in reset (``CH_DOWN``) or unavailable.
A write answers with zero read data.
An address at which no channel register is listed is still a channel access, so it reads 0 from a running channel and fails like any other while the channel is in reset or unavailable.
An access that has no answer within 256 core cycles (the channel clock has stopped) completes with zero data, sets ``CH_ERR`` and makes the channel unavailable until the next reset of the channel or of the core, since either realigns both toggles of the bridge.
If the channel clock starts again before that reset, a timed-out write can still take effect, once.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released in step with its clock.
Every clock that a reset must clear has to run while it is low.
A reset shorter than the minimum below has no defined outcome.

==============  ============================================================
reset           minimum time low
==============  ============================================================
``core_rst_n``  4 ``cfg_clk`` cycles (40 ns), which covers 16 core and 8 channel cycles
``chI_rst_n``   8 ``core_clk`` cycles (8 ns), which covers 6 channel cycles
``cfg_rst_n``   4 ``cfg_clk`` cycles (40 ns)
==============  ============================================================

No port takes a transfer while the logic behind it is in reset: ``trace_valid``, ``reg_ack`` and ``trig_out`` are 0, and channel transactions are dropped.

A core reset alone:

* returns every core register to its reset value, sets ``SHADOW_STALE``, clears the rings and the sequencer and stops a drain (``trace_valid`` 0);
* empties every channel's FIFO read side; each write side samples the reset on ``chI_clk`` and sees it two or three cycles after the fall, then drops its entries and takes nothing until it sees the core out of reset, and the channel's first beat afterwards is a restart beat;
* resets both sides of every bridge, which clears its unavailable flag, but keeps the channel registers;
* makes the register port complete an open access once, with zero read data, and set ``PORT_STAT.CORE_DOWN_ERR``.
  The port samples ``core_rst_n`` with ``cfg_clk``, so ``reg_ack`` rises at the third or fourth rising edge of ``cfg_clk`` after the fall, and until the second or third edge after the rise every new access but one to ``PORT_STAT`` completes the same way at once.

A reset of channel *I* alone:

* clears that channel's registers, dictionary and packer, and both sides of its FIFOs, so that its events and beats in flight are lost;
* sets ``SHADOW_STALE`` and ``CH_RESET[I]``, shows ``CH_DOWN[I]`` while it lasts, and clears ``CH_UNAVAILABLE[I]``;
* makes an access to the channel complete once with zero read data and set ``CH_ERR[I]`` when the access is waiting for the channel's answer as the reset starts, or reaches the channel while the channel is in reset;
* leaves the other channels and the top running.

An access reaches the channel within two ``cfg_clk`` cycles of ``reg_req`` rising (later only behind one that a register port reset abandoned), so one raised just before a short channel reset can also complete normally after it.

A register port reset alone abandons an access in flight: ``reg_ack`` stays 0, and the core finishes the access without an acknowledge, so a write may or may not take effect.
The core side of the port takes no new access until it sees the port out of reset.
Core registers are unaffected.

Channel partition ports
-----------------------

``tru_channel`` is one channel.
Its core-side ports are in the ``core_clk`` domain, and each is driven from or sampled by a register at the port on both sides.

===================  =====  =======  ============  ===============================================
port                 dir    width    clock         meaning
===================  =====  =======  ============  ===============================================
``ch_clk``           in     1        -             channel clock
``ch_rst_n``         in     1        async         channel reset
``ch_valid``         in     1        ``ch_clk``    as ``chI_valid``
``ch_cmd``           in     4        ``ch_clk``
``ch_addr``          in     32       ``ch_clk``
``ch_data``          in     64       ``ch_clk``
``ch_be``            in     8        ``ch_clk``
``core_clk``         in     1        -
``core_rst_n``       in     1        async
``evt_valid``        out    1        ``core_clk``  an event is at the head of the event FIFO
``evt_ready``        in     1        ``core_clk``  the top takes it
``evt_cmd``          out    4        ``core_clk``
``evt_addr``         out    32       ``core_clk``
``evt_data``         out    64       ``core_clk``
``evt_be``           out    8        ``core_clk``
``evt_hit``          out    *C*      ``core_clk``  comparator hits of the event
``beat_valid``       out    1        ``core_clk``  a beat is at the head of the beat FIFO
``beat_ready``       in     1        ``core_clk``  the top takes it
``beat_data``        out    128      ``core_clk``
``beat_restart``     out    1        ``core_clk``  the beat is a restart beat
``csr_req``          in     1        ``core_clk``  one-cycle request with the fields below
``csr_we``           in     1        ``core_clk``
``csr_addr``         in     8        ``core_clk``
``csr_wdata``        in     32       ``core_clk``
``csr_ack``          out    1        ``core_clk``  one-cycle answer with the fields below
``csr_rdata``        out    32       ``core_clk``
``csr_err``          out    1        ``core_clk``  the access failed
``ch_down``          out    1        ``core_clk``  the channel side is in reset
``ch_unavailable``   out    1        ``core_clk``  an access has timed out since the last channel reset
``evt_dropped``      out    1        ``core_clk``  one-cycle pulse: one or more events were lost
``test_mode``        in     1        static
``scan_en``          in     1        static
``scan_in``          in     *P*      each chain's
``scan_out``         out    *P*      each chain's
===================  =====  =======  ============  ===============================================

*P* is ``tru_pkg::CH_SCAN_PORTS``.
Every transaction captured with ``ch_valid`` 1 enters the event FIFO (16 events) with its hit vector, unless the FIFO is full, in which case it is lost and counted.
``evt_valid`` and ``evt_ready`` follow the valid/ready rule of the trace port, and so do the beat signals.
The top issues a new ``csr_req`` only after the ``csr_ack`` of the last one.
``evt_dropped`` pulses at most every other core cycle, and one pulse can stand for several lost events.
``ch_down``, ``evt_valid``, ``beat_valid`` and ``csr_ack`` are 0 while the partition's core side is in reset, and ``evt_valid`` and ``beat_valid`` are 0 while ``ch_down`` is 1.
