====================
Yadkin-TIE interface
====================

This document gives everything that is seen at the ports and registers of ``tie_top`` and
``tie_lane``: the ports and their timing, the handshakes, the register maps, the record formats and
the outcome wherever two requests can meet on one address or resource. The function behind it is in
*Yadkin-TIE specification*. F is ``tie_pkg::FRAC_BITS``, set to 8.


Top ports
=========

Every bus is a packed vector. n is 0 to 7.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 14 10 43

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``adc_clk<n>``
     - in
     - 1
     -
     - south
     - clock forwarded by ADC n, under lane n
   * - ``adc_rst_n<n>``
     - in
     - 1
     - asynchronous
     - south
     - ADC-side reset of lane n, active low
   * - ``adc_data<n>``
     - in
     - 96
     - ``adc_clk<n>``
     - south
     - eight samples, sample i in bits 12i+11 to 12i, sample 0 the oldest, unsigned
   * - ``timebase_start``
     - in
     - 1
     - ``core_clk``
     - west
     - start strobe, high for one cycle. Two strobes are at least two cycles apart.
   * - ``timebase_epoch``
     - in
     - 48
     - ``core_clk``
     - west
     - word number of the strobe, valid in the strobe's cycle
   * - ``mark_tdata``
     - out
     - 64
     - ``mem_clk``
     - north
     - mark beat
   * - ``mark_tvalid``
     - out
     - 1
     - ``mem_clk``
     - north
     - beat valid
   * - ``mark_tlast``
     - out
     - 1
     - ``mem_clk``
     - north
     - last beat of a mark list
   * - ``mark_tready``
     - in
     - 1
     - ``mem_clk``
     - north
     - receiver takes the beat
   * - ``reg_req``
     - in
     - 1
     - asynchronous
     - north
     - register request
   * - ``reg_write``
     - in
     - 1
     - asynchronous
     - north
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - asynchronous
     - north
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - asynchronous
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - from ``core_clk``
     - north
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - from ``core_clk``
     - north
     - read data
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 900 MHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - north
     - core reset, active low, for the top and every lane
   * - ``mem_clk``
     - in
     - 1
     -
     - north
     - memory clock, 500 MHz
   * - ``mem_rst_n``
     - in
     - 1
     - asynchronous
     - north
     - stream-side reset, active low
   * - ``scan_clk``
     - in
     - 1
     -
     - north
     - scan clock, 100 MHz, drives every root in shift mode
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - north
     - selects ``scan_clk`` at every root and holds every domain out of reset, 0 in functional mode
   * - ``scan_in``
     - in
     - 4
     - ``scan_clk``
     - north
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - ``scan_clk``
     - north
     - chain outputs, 0 until the chains are stitched


Lane ports
==========

All outputs toward the macros are driven from falling-edge registers. ``pt_rdata`` and
``ring_rdata`` are registered on the rising edge one cycle after the edge on which the macro sampled
the address.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 14 8 45

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``adc_clk``
     - in
     - 1
     -
     - south
     - ADC clock (``scan_clk`` in shift mode)
   * - ``adc_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - ADC-side reset, active low
   * - ``adc_data``
     - in
     - 96
     - ``adc_clk``
     - south
     - sample word, as at the top
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock (``scan_clk`` in shift mode)
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - north
     - core reset, active low
   * - ``pt_clk_en``
     - out
     - 1
     - ``core_clk``
     - north
     - enable of the top's clock gate for this lane's pattern table, both ports
   * - ``pt_ren``, ``pt_raddr``
     - out
     - 1, 7
     - ``core_clk``, falling
     - north
     - pattern table read port
   * - ``pt_rdata``
     - in
     - 64
     - ``core_clk``
     - north
     - pattern table read data
   * - ``pt_wen``, ``pt_waddr``, ``pt_wdata``
     - out
     - 1, 7, 64
     - ``core_clk``, falling
     - north
     - pattern table write port
   * - ``ring_clk_en``
     - out
     - 1
     - ``core_clk``
     - north
     - enable of the top's clock gate for this lane's edge ring
   * - ``ring_ren``, ``ring_raddr``
     - out
     - 1, 6
     - ``core_clk``, falling
     - north
     - edge ring read port
   * - ``ring_rdata``
     - in
     - 64
     - ``core_clk``
     - north
     - edge ring read data
   * - ``ring_wen``, ``ring_waddr``, ``ring_wdata``
     - out
     - 1, 6, 64
     - ``core_clk``, falling
     - north
     - edge ring write port
   * - ``mark_valid``
     - out
     - 1
     - ``core_clk``
     - north
     - the mark queue's head is valid
   * - ``mark_ready``
     - in
     - 1
     - ``core_clk``
     - north
     - the merger takes the head in a cycle with ``mark_valid`` and ``mark_ready``
   * - ``mark_data``
     - out
     - 61
     - ``core_clk``
     - north
     - mark beat bits 60:0
   * - ``mark_active``
     - out
     - 1
     - ``core_clk``
     - north
     - lane armed, clearing or draining
   * - ``cfg_req``
     - in
     - 1
     - ``core_clk``
     - north
     - request, high for one cycle
   * - ``cfg_write``
     - in
     - 1
     - ``core_clk``
     - north
     - 1 for a write, valid with ``cfg_req``
   * - ``cfg_addr``
     - in
     - 12
     - ``core_clk``
     - north
     - byte offset, valid with ``cfg_req``
   * - ``cfg_wdata``
     - in
     - 32
     - ``core_clk``
     - north
     - write data, valid with ``cfg_req``
   * - ``cfg_ack``
     - out
     - 1
     - ``core_clk``
     - north
     - acknowledge, high for one cycle
   * - ``cfg_rdata``
     - out
     - 32
     - ``core_clk``
     - north
     - read data, valid with ``cfg_ack``
   * - ``timebase_start``
     - in
     - 1
     - ``core_clk``
     - north
     - start strobe, high for one cycle
   * - ``timebase_epoch``
     - in
     - 48
     - ``core_clk``
     - north
     - epoch, valid with the strobe
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - north
     - as at the top, ``scan_en`` is the clock gates' test enable
   * - ``scan_in``
     - in
     - 4
     - ``scan_clk``
     - north
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - ``scan_clk``
     - north
     - chain outputs, tied low in the RTL


Port timing
===========

At the top, inputs are driven by BUFx2_ASAP7_75t_R and outputs drive 5 fF. A delay on
``adc_data<n>`` counts from the rising edge of ``adc_clk<n>`` at the pin. Every other budget of a
clocked port counts from the mean clock arrival at the registers of the level that owns the port,
at each corner, as the constraints take it from the built tree and as the sign-off judges it: the
top's registers for a top port, the lane's for a lane port. The top's registers and macro clocks are
balanced to the lanes' registers, so the two sides of a lane port count from nearly the same
instant, and timing through both levels checks the real paths.

.. list-table::
   :header-rows: 1
   :widths: 36 16 12 12 24

   * - Top ports
     - Clock
     - Min
     - Max
     - Kind
   * - ``adc_data<n>``
     - ``adc_clk<n>``
     - 0.15 ns
     - 1.15 ns
     - input, valid window, against the pin
   * - ``timebase_start``, ``timebase_epoch``
     - ``core_clk``
     - 0
     - 0.45 ns
     - input
   * - ``mark_tdata``, ``mark_tvalid``, ``mark_tlast``
     - ``mem_clk``
     - -0.05 ns
     - 1.0 ns
     - output, receiver hold 50 ps
   * - ``mark_tready``
     - ``mem_clk``
     - 0
     - 1.0 ns
     - input
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - none
     -
     - 1.0 ns
     - path to the first register
   * - ``reg_ack``, ``reg_rdata``
     - none
     -
     - 1.0 ns
     - path from the last register

The lane's budgets follow from the top's floorplan and clock budgets.

.. list-table::
   :header-rows: 1
   :widths: 36 16 12 12 24

   * - Lane ports
     - Clock
     - Min
     - Max
     - Kind
   * - ``adc_data``
     - ``adc_clk``
     - 0.05 ns
     - 1.45 ns
     - input, against the pin, the top's window moved by its data buffers and clock multiplexer
   * - ``pt_rdata``, ``ring_rdata``
     - ``core_clk``
     - 0.18 ns
     - 0.355 ns
     - input, macro clock-to-output 218 ps, 240 ps derated, and wire
   * - ``pt_ren`` to ``pt_wdata``, ``ring_ren`` to ``ring_wdata``
     - ``core_clk``
     - -0.06 ns
     - 0.175 ns
     - output, launched on the falling edge, macro setup and hold 50 ps derated and wire
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``mark_ready``, ``timebase_*``
     - ``core_clk``
     - 0
     - 0.40 ns
     - input, registered on the top's side
   * - ``cfg_ack``, ``cfg_rdata``, ``mark_valid``, ``mark_data``, ``mark_active``, ``pt_clk_en``,
       ``ring_clk_en``
     - ``core_clk``
     - 0
     - 0.55 ns
     - output, registered on the top's side

The routed top of the sign-off run (route 10) brings ADC data to the lane pins 0.108 to 1.35 ns
after the clock at the lane's ``adc_clk`` pin at SS (from 0.125 ns at FF). The early end keeps
58 ps over the lane's 0.05 ns. The late end comes from bits that cross several repair buffers in
the top (five on the latest), so the lane's late bound is 1.45 ns, 100 ps over that arrival.

In shift every port of both levels counts from the mean arrival of the scan clock: inputs 0 to
3.0 ns, outputs 0 to 7.0 ns, and the lane's macro outputs 0 to 2.0 ns. The lane's ``adc_data``
counts from the mean of ``scan_adc_clk``, its name for the scan clock at ``adc_clk``. The top
brings the scan clock to each lane's ``adc_clk`` pin within 60 ps of its ``core_clk`` pin, either
way, at SS, TT and FF.

ADC bus and timebase
====================

``adc_data<n>`` carries one word each ``adc_clk<n>`` cycle. A word holds eight samples taken 320 ps
apart, sample i in bits 12i+11 to 12i and sample 0 the oldest. The lane takes every word while it
runs and ignores the bus otherwise.

``timebase_start`` is high for one ``core_clk`` cycle, with ``timebase_epoch`` valid in that cycle.
Two strobes are at least two cycles apart. Every lane sees the strobe in the same cycle. In each
lane, the first FIFO word read after the strobe while the lane is armed, or the first word after
arming when the strobe came earlier, gets the word number ``timebase_epoch``. Timestamps count on
from it.


Register port
=============

The register port is a four-phase handshake, asynchronous to every clock of the block.

Requester:

1. Drive ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``. Raise ``reg_req`` with them or
   later.
2. Hold all four stable until ``reg_ack`` is high.
3. For a read, take ``reg_rdata`` while ``reg_ack`` is high. Then lower ``reg_req``.
4. Wait for ``reg_ack`` to go low before the next request.

Port:

1. ``reg_req`` is synchronized into ``core_clk`` by two registers. The port's state is its record
   of the request: it stays in its acknowledge state until the synchronized request is 0, and the
   core domain's reset-active term returns it to idle.
2. An access starts in a cycle in which the port is idle, the synchronized request is 1, the core
   domain's reset-active term is low and the top's core branch is awake. With every channel idle
   the branch is closed, the first cycle of the synchronized request wakes it and the access starts
   one cycle later (*Yadkin-TIE specification*, section Branch gate). The port samples
   ``reg_write``, ``reg_addr`` and ``reg_wdata`` in that cycle.
3. ``reg_addr[15:12]`` from 0 to 7 selects that lane, from 8 to 15 the global registers, which
   repeat at each of these values. ``reg_addr[11:0]`` is the offset, with bits 1:0 ignored.
4. ``reg_rdata`` is loaded with the read data, or with 0 for a write, one core cycle before
   ``reg_ack`` rises. It then holds until the next access loads it.
5. ``reg_ack`` stays high until the synchronized request is 0, and falls on the third core edge
   after ``reg_req`` falls.

The time from ``reg_req`` to ``reg_ack`` is not fixed. It covers the request's synchronization, one
cycle to wake the top's core branch when it is closed, the access and one cycle for ``reg_ack``,
and it grows with a table read's wait (see
`Lane configuration bus`_).

``reg_ack`` is low while the core domain's reset-active term is high, and no access starts then.
Because the record of the request is 0 at the end of the reset, a ``reg_req`` that is high when the reset ends starts
one access. That includes a request raised during the reset and a request that was acknowledged just
before the reset and has not yet been lowered. Such a request is served once more, so a read returns
current data and a write writes its value again. An access that was in progress when the reset came
is abandoned, and its ``reg_ack`` does not rise before the reset ends.

Lane configuration bus
======================

The top drives one lane's ``cfg_*`` bus at a time, with at most one request outstanding in the
whole block. ``cfg_req`` is high for one cycle, with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
valid in that cycle. The lane answers every request, mapped or not, with ``cfg_ack`` high for one
cycle one or more cycles later, with ``cfg_rdata`` valid in that cycle (0 for a write). A memory read
is acknowledged when its data are in the snapshot. ``cfg_ack`` is low while the lane's core reset is
active.

A ``TABLE_LO`` read takes the table's read slot in the first cycle in which no edge is in the
loop's output stage. The value includes the update of every edge that the loop took before that
cycle and of none after. On an armed or draining lane the lane counts the waiting cycles, and in the
17th it holds the edge queue's output for one cycle, so the read takes its slot at most 18 cycles
after ``cfg_req``. ``cfg_ack`` follows four cycles after the slot, at most 22 cycles after
``cfg_req``. During CLEAR a table read waits until CLEAR ends, at most 128 cycles, and then follows
the same rule. On an idle lane the read opens the core and table clock gates and is issued at once.
A ``RING_LO`` read opens the core and ring gates when idle and is never held. At the register port
the testbench requires every read at full edge load to complete within 48 core cycles from
``reg_req``. The longest it measured was about 27.


Mark stream
===========

The stream follows AXI4-Stream with ``tdata``, ``tvalid``, ``tready`` and ``tlast`` only. A beat
transfers on a rising edge of ``mem_clk`` on which ``mark_tvalid`` and ``mark_tready`` are both 1.
Once ``mark_tvalid`` is 1, ``mark_tdata`` and ``mark_tlast`` hold and ``mark_tvalid`` stays 1 until
the beat transfers. The one exception is a ``mem_rst_n`` reset, which drops ``mark_tvalid`` at once and ends
a packet without ``mark_tlast``.

Each packet is one mark list of 1 to 128 beats, with ``mark_tlast`` on its last beat. Lists are sent
in the order they were handed over. Within a list the beats are in the order the merger took them,
and each lane's marks are in the order the lane made them. The receiver may hold ``mark_tready`` low
for any time. The block then keeps both lists and stalls the merger, and further marks are dropped
and counted in the lanes.

Lane mark port
==============

The lane's head mark is taken in a cycle in which ``mark_valid`` and ``mark_ready`` are both 1.
``mark_data`` holds while ``mark_valid`` is 1 and the head is not taken. ``mark_valid`` is low while
the lane's core reset is active. The top adds the lane number as bits 63:61 of the beat.

Lane macro ports
================

The lane drives both ports of its pattern table and edge ring. Read address and read enable leave
on the falling edge of ``core_clk`` (c0.5), the macro samples them on the next rising edge (c1) and
the lane registers the read data on the rising edge after that (c2). Write address, data and enable
leave on a falling edge and the macro writes on the next rising edge. ``pt_clk_en`` and
``ring_clk_en`` enable the top's gate for each macro's clock, as given in *Yadkin-TIE
specification*, section Arm, clear and disarm.


Address map
===========

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - ``reg_addr``
     - Target
   * - 0x0000 to 0x7FFF
     - lane ``reg_addr[15:12]``, offset ``reg_addr[11:0]``
   * - 0x8000 to 0xFFFF
     - global registers, offset ``reg_addr[11:0]``, bits 14:12 ignored

Every register is 32 bits wide. Unmapped offsets read 0 and ignore writes. Writes to read-only
registers are ignored, and bits not listed read 0 and ignore writes. Every access is acknowledged.

Global registers
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 46 18

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - ro
     - [31:16] version 0x0002 (0x0001 before release 1.2), [7:0] F
     - 0x00020008
   * - 0x004
     - ``MARK_CTRL``
     - rw
     - [19:0] flush timeout in core cycles, 0 hands a list over only when full
     - 0x00000400
   * - 0x008
     - ``MARK_STATUS``
     - ro
     - [0] list A with the stream, [1] list B with the stream, [2] merger stalled, [3] standby
       (from release 1.2), [15:8] fill of the active list (0 to 128)
     - 0
   * - 0x00C
     - ``LISTS_SENT``
     - ro
     - lists handed to the stream side
     - 0
   * - 0x010
     - ``LISTS_DROPPED``
     - ro
     - lists with the stream side at a ``mem_rst_n`` reset, sent in part or not at all
     - 0
   * - 0x014
     - ``MARKS_DROPPED``
     - ro
     - every beat of those lists, beats already streamed included
     - 0

The global counters are 32 bits, saturate at 0xFFFFFFFF and are cleared only by a core reset.

``standby`` is 1 when no wake term of the top's branch gate is high apart from the register
port's own, so that the branch closes once the read that returns it ends. It replaces reading each
lane's ``STATUS`` and the list bits. Software takes the block to standby in this order:

1. Write a hand-over timeout above 0 to ``MARK_CTRL``. With a timeout of 0 a partly filled list is
   never handed over, and the bit stays 0.
2. Write 0 to ``CTRL`` of every lane. This also cancels an arming write that a draining lane still
   holds, which would otherwise arm the lane again. (In release 1.2 such a lane could also read 1
   in the one idle cycle before its clear; from release 1.3 that cycle reads 0.)
3. Keep the mark stream's receiver accepting (``mark_tready``) until the lists have returned.
4. Poll ``MARK_STATUS`` until the bit reads 1, with a bound of its own. A bound of 100 us covers a
   full list at any stream rate that the receiver keeps above one beat in 500 ns.

The terms, the cycle in which the port samples them and the value during each reset are given in
the specification, "Standby status". A 1 says nothing about the future: a ``timebase_start``, a
returned list or an arming write raises a term again.

Lane registers
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 42 16

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``CTRL``
     - rw
     - [0] arm
     - 0
   * - 0x004
     - ``STATUS``
     - ro
     - see below
     - 0x00000004
   * - 0x008
     - ``THRESHOLD``
     - rw
     - [11:0] ``thr_lo``, [27:16] ``thr_hi``
     - 0x09000700
   * - 0x00C
     - ``UNIT_INTERVAL``
     - rw
     - [23:0] unit interval in 8.16 samples, loaded into U at arming
     - 0x00040000
   * - 0x010
     - ``LOOP_GAIN``
     - rw
     - [3:0] ``KP``, [12:8] ``KI``
     - 0x00000A04
   * - 0x014
     - ``TIE_LIMIT``
     - rw
     - [17:0] limit on ``|TIE18|`` in 2^-F samples
     - 0x0003FFFF
   * - 0x018
     - ``DDJ_LIMIT``
     - rw
     - [9:0] limit on the mean scaled TIE, [27:16] ``DDJ_MIN_COUNT``
     - 0x0FFF03FF
   * - 0x01C
     - ``TIE_SCALE``
     - rw
     - [3:0] right shift s
     - 0
   * - 0x020
     - ``RING_CTRL``
     - wo
     - [0] write 1 to release the ring freeze, reads 0
     - 0
   * - 0x040
     - ``EDGE_COUNT``
     - ro
     - edges taken by the loop
     - 0
   * - 0x044
     - ``LOST_WORDS``
     - ro
     - words lost at a full FIFO
     - 0
   * - 0x048
     - ``DROPPED_CROSSINGS``
     - ro
     - crossings after the fourth of a word
     - 0
   * - 0x04C
     - ``MARK_COUNT``
     - ro
     - marks made, queued or dropped
     - 0
   * - 0x050
     - ``MARKS_DROPPED``
     - ro
     - marks lost at a full mark queue
     - 0
   * - 0x054
     - ``CLIPPED_COUNT``
     - ro
     - table updates whose scaled TIE was clipped
     - 0
   * - 0x058
     - ``LONG_RUN_COUNT``
     - ro
     - long runs
     - 0
   * - 0x800 + 8p
     - ``TABLE_LO[p]``
     - ro
     - entry p bits 31:0, p = 0 to 127. Copies the whole entry into the table snapshot.
     -
   * - 0x804 + 8p
     - ``TABLE_HI[p]``
     - ro
     - table snapshot bits 63:32
     - 0
   * - 0xC00 + 8i
     - ``RING_LO[i]``
     - ro
     - ring slot i bits 31:0, i = 0 to 63. Copies the slot into the ring snapshot.
     -
   * - 0xC04 + 8i
     - ``RING_HI[i]``
     - ro
     - ring snapshot bits 63:32
     - 0

The lane counters are 32 bits, saturate at 0xFFFFFFFF, and are cleared at arming and by a core
reset. The lane keeps one snapshot for table reads and one for ring reads, both 0 after a core reset
and kept through arming. A read of any ``TABLE_HI`` address returns the upper half of the entry read
by the last ``TABLE_LO`` read, and a read of any ``RING_HI`` address the upper half of the slot read
by the last ``RING_LO`` read, whatever the index. Writes to table and ring addresses are
acknowledged and ignored. Offsets 0xE00 to 0xFFF read 0. ``CTRL`` reads back the arm bit last
written.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bit
     - ``STATUS`` field
     - Meaning
   * - 0
     - ``armed``
     - the arm bit while the lane is not draining. An arming write during a drain reads 0 until the
       drain ends.
   * - 1
     - ``draining``
     - disarmed, still emptying
   * - 2
     - ``idle``
     - disarmed and empty, gates closed (the memory gates stay open in the one idle cycle before a
       clear)
   * - 3
     - ``clearing``
     - CLEAR in progress
   * - 4
     - ``ring_frozen``
     - the ring is frozen on a mark
   * - 5
     - ``ts_valid``
     - timestamps carry a valid epoch
   * - 6
     - ``tie_clipped``
     - sticky, a table update was clipped since arming
   * - 7
     - ``strobe_pending``
     - a strobe waits for the next word
   * - 13:8
     - ``ring_wptr``
     - next ring slot to be written


Record formats
==============

Edge record
-----------

Written to the edge ring for every edge the loop takes while the ring is not frozen, and read as
``RING_LO`` and ``RING_HI``.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``pol``
     - 1 for a rising edge
   * - 62
     - ``tie_valid``
     - 0 for a restart or long-run edge
   * - 61
     - ``ts_valid``
     - the timestamp carries a valid epoch
   * - 60
     - ``tie_mark``
     - the edge broke the TIE limit
   * - 59
     - ``ddj_mark``
     - the edge's pattern broke the DDJ limit
   * - 58:52
     - ``pattern``
     - the seven bits before the edge, bit 52 the nearest. For a restart edge, the history as the
       edge before it left it (0 for the first edge after arming).
   * - 51:34
     - ``TIE18``
     - TIE in 2^-F samples, signed, saturated, 0 when ``tie_valid`` is 0
   * - 33:0
     - ``T``
     - timestamp in 2^-F samples, modulo 2^34

Mark beat
---------

Sent on ``mark_tdata``. The lane's ``mark_data`` carries bits 60:0.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 63:61
     - ``lane``
     - lane number, added by the top
   * - 60
     - ``tie_mark``
     - the edge broke the TIE limit
   * - 59
     - ``ddj_mark``
     - the edge's pattern broke the DDJ limit
   * - 58
     - ``ts_valid``
     - the timestamp carries a valid epoch
   * - 57
     - ``pol``
     - 1 for a rising edge
   * - 56:50
     - ``pattern``
     - the seven bits before the edge, bit 50 the nearest. For a restart edge, the history as the
       edge before it left it (0 for the first edge after arming).
   * - 49:0
     - ``T``
     - timestamp in 2^-8 samples, ``(T >> (F - 8)) mod 2^50``

Pattern table entry
-------------------

Read as ``TABLE_LO`` and ``TABLE_HI``. The sum and the sum of squares are in units of 2^(s-F)
samples and its square, s being ``TIE_SCALE``.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 63:52
     - ``count``
     - edges accumulated, unsigned, the entry is frozen at 4,095
   * - 51:30
     - ``sum``
     - sum of the scaled TIE, signed
   * - 29:0
     - ``sumsq``
     - sum of the squared scaled TIE, unsigned

Every entry is 0 after CLEAR.


Where requests meet
===================

The four-phase port carries one access at a time and the top keeps at most one ``cfg_*`` request
outstanding, so two register accesses never meet. The table lists every place where a register
access, a strobe or a mode change can meet the pipeline or another request on one address or
resource, with its outcome. Where the outcome depends on which cycle an asynchronous request lands
in, the order is free and either result shown is correct.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Meeting
     - Outcome
   * - table read and edges updating the same entry
     - the read returns the entry with every update of edges that reached the loop before the read
       took its slot, and none after. Which edges those are is free.
   * - table read that meets the write of the same entry on one edge
     - the read takes the value from the update pipeline, the new value
   * - table read at full load
     - in its 17th waiting cycle the lane holds the edge queue's output for one cycle, and the read
       takes the freed slot in the next. No edge is lost.
   * - two halves of one table entry or ring slot
     - both come from the snapshot taken by the low-word read, whatever happens between them. A ring
       read between the halves of a table read, or the reverse, does not disturb it.
   * - ring read and ring write on one slot in the same cycle
     - the read returns the old record. Since the register port is asynchronous, the order on an
       unfrozen ring is free and the old or the new record is correct.
   * - ring read while the ring is frozen
     - returns the frozen contents, which no edge changes
   * - register write and the table or ring
     - none can meet, since tables and rings are read-only at the register port
   * - write to ``THRESHOLD``, ``LOOP_GAIN``, ``TIE_LIMIT``, ``DDJ_LIMIT`` or ``TIE_SCALE`` while
       armed
     - takes effect at a cycle boundary. Edges in flight may use the old or the new value, so the
       order is free. Runs compared with the reference model write them only while disarmed.
   * - write to ``UNIT_INTERVAL`` while armed
     - no effect until the next arming
   * - arming in mid-traffic on the ADC bus
     - words before the ADC enable rises after CLEAR are not written. The first word written is word
       0 of the run, with sequence number 0.
   * - arming while draining
     - held until the drain ends, then acts, with ``STATUS.armed`` 0 until then. A write of 0 before
       then cancels it.
   * - arming while armed or clearing, disarming while idle or while draining with no arming held
     - no effect
   * - disarming during CLEAR
     - all 128 CLEAR writes finish, then the lane drains and goes idle at once
   * - disarming in mid-traffic
     - the ADC side stops at a word boundary. Every word written before the stop is processed,
       every pattern update completes and every mark reaches the merger. No edge or mark is left
       for the next arming.
   * - disarming while the stream is held by ``mark_tready``
     - the drain ends only when the lane's mark queue has emptied into the merger
   * - mark while the ring is frozen
     - the mark is queued and counted. The ring and ``ring_wptr`` do not change.
   * - ``RING_CTRL.release`` while the ring is not frozen
     - no effect
   * - ``RING_CTRL.release`` in the cycle of a new mark's ring write
     - the release acts first and the new mark freezes the ring again
   * - mark while the mark queue is full
     - accepted if the head leaves in the same cycle. Otherwise the mark is dropped and counted in
       the lane's ``MARKS_DROPPED`` one cycle later, and in ``MARK_COUNT``. The ring still freezes on
       it.
   * - mark while both lists are with the stream
     - the merger stalls. The mark waits in its lane's queue, or is dropped and counted if the
       queue is full.
   * - list full and flush timeout in the same cycle
     - one hand-over of that list
   * - marks from several lanes in one cycle
     - taken one a cycle, round robin from the lane after the one served last
   * - start strobe while disarmed
     - stored, ``strobe_pending`` set. It applies to the first word after the next arming.
   * - second strobe before the first has applied
     - the later epoch replaces the earlier one
   * - strobe in the cycle in which a word takes the previous strobe
     - the word takes the previous epoch, and the new strobe stays pending with its own epoch
   * - start strobe while armed
     - applies to the next FIFO word the lane reads. Edges of earlier words keep the earlier epoch.
       The loop is not affected.
   * - reads on a disarmed lane
     - registers, counters, table entries and ring slots read normally. The macro's clock gate opens
       for the access and closes after it. No word is taken from the input FIFO, also after an ADC
       reset of the idle lane.
   * - table read during CLEAR
     - waits until CLEAR ends and returns 0, because the CLEAR writes pass through the forwarding
       stages
   * - ring read during CLEAR
     - returns the ring's earlier contents, which CLEAR does not change
   * - ``reg_req`` during or across a core reset
     - see `Register port`_
   * - ``mem_rst_n`` during a list hand-over
     - the list is either returned as dropped and counted in ``LISTS_DROPPED`` and ``MARKS_DROPPED``,
       or sent after the reset. It is never sent twice.
   * - ``core_rst_n`` while a packet is on the stream
     - the packet completes through ``mark_tlast``. A list waiting behind it is not sent and not
       counted.
   * - any reset in mid-traffic
     - as given in *Yadkin-TIE specification*, section Resets


State after reset
=================

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Output
     - Level
     - Value during and after its domain's reset
   * - ``reg_ack``
     - top
     - 0
   * - ``mark_tvalid``
     - top
     - 0
   * - ``mark_valid``, ``cfg_ack``, ``pt_wen``, ``ring_wen``, ``pt_ren``, ``ring_ren``
     - lane
     - 0
   * - ``mark_active``
     - lane
     - 0
   * - ``pt_clk_en``, ``ring_clk_en``
     - lane
     - 1 while the core reset is active, then 0
   * - ``scan_out``
     - both
     - 0 in the RTL
