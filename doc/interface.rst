Sorgue-IQE interface
====================

This document gives what is seen at the ports of ``sorgue_iqe`` and of the
channel partition ``iqe_channel``, and the registers behind the register port.
The function behind them is in the Sorgue-IQE specification. Time is counted in
rising edges of the clock named for each port.

Ports
-----

Top level
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``sample_clk``
     - in
     - 1
     -
     - sample clock, 30.72 MHz
   * - ``sample_rst_n``
     - in
     - 1
     -
     - sample reset, active low
   * - ``rx_i``, ``rx_q``
     - in
     - 64 each
     - ``sample_clk``
     - samples, channel c in bits ``16c+15 .. 16c``
   * - ``rx_valid``
     - in
     - 4
     - ``sample_clk``
     - sample valid, bit c for channel c
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 137.5 MHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``core_clk``
     - register request, one cycle
   * - ``reg_write``
     - in
     - 1
     - ``core_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - ``core_clk``
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - ``core_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``core_clk``
     - acknowledge, one cycle
   * - ``reg_rdata``
     - out
     - 32
     - ``core_clk``
     - read data, valid with ``reg_ack``
   * - ``tap_valid``
     - out
     - 1
     - ``core_clk``
     - tap word valid
   * - ``tap_first``
     - out
     - 1
     - ``core_clk``
     - header word of a packet
   * - ``tap_last``
     - out
     - 1
     - ``core_clk``
     - last word of a packet
   * - ``tap_data``
     - out
     - 32
     - ``core_clk``
     - tap word
   * - ``tap_ready``
     - in
     - 1
     - ``core_clk``
     - the correction filter takes a word
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode: resets from the pins, clock gates open
   * - ``scan_in``, ``scan_out``
     - in, out
     - 72 each
     -
     - scan chains: bits ``16c+15 .. 16c`` are channel c's, 64 to 71 the top
       level's own

Channel partition
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``sample_clk``, ``sample_rst_n``
     - in
     - 1
     -
     - as at the top level
   * - ``rx_i``, ``rx_q``, ``rx_valid``
     - in
     - 16, 16, 1
     - ``sample_clk``
     - the channel's samples, registered by the top level
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - as at the top level
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     -
     - the channel's scan chains
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - as at the top level
   * - ``cfg_enable``
     - in
     - 1
     - ``core_clk``
     - level: the channel may start frames
   * - ``cfg_hold``
     - in
     - 1
     - ``core_clk``
     - level: stop at a period end
   * - ``cfg_restart``
     - in
     - 1
     - ``core_clk``
     - one-cycle pulse: the next frame starts a new period
   * - ``cfg_period``
     - in
     - 4
     - ``core_clk``
     - n, 2 to 10: a period is ``2^n`` frames
   * - ``sts_done``
     - out
     - 1
     - ``core_clk``
     - the count is at least ``2^n``
   * - ``sts_frames``
     - out
     - 16
     - ``core_clk``
     - frames accumulated since core reset
   * - ``sts_grid_span``
     - out
     - 16
     - ``core_clk``
     - grid index of the last accumulated frame minus that of the first
   * - ``sts_max_cycles``
     - out
     - 12
     - ``core_clk``
     - longest frame in core cycles
   * - ``stat_req``
     - in
     - 1
     - ``core_clk``
     - statistics request, one cycle
   * - ``stat_addr``
     - in
     - 8
     - ``core_clk``
     - bits 7:1 the pair; bit 0 is ignored
   * - ``stat_ack``
     - out
     - 1
     - ``core_clk``
     - high for the two beats of a reply
   * - ``stat_rdata``
     - out
     - 64
     - ``core_clk``
     - beat 0: ``{PK, PM}``; beat 1: ``{CR, CI}``
   * - ``stat_count``
     - out
     - 12
     - ``core_clk``
     - the count of the sums, valid in beat 0

Every channel port is registered inside the partition, and every signal between
a channel and the top level is registered in the top level too. ``cfg_period``
values below 2 act as 2 and values above 10 act as 10.

Register port
-------------

A request is one cycle with ``reg_req`` high; ``reg_write``, ``reg_addr`` and
``reg_wdata`` are taken in that cycle. The block answers each request with
exactly one cycle of ``reg_ack``, carrying ``reg_rdata`` for a read (0 for a
write). The master must not issue a request before it has seen the acknowledge
of the previous one; a request that arrives while one is outstanding is ignored.
Registers other than the windows acknowledge within 4 cycles. A statistics read
waits for the channel's accumulate phase to end and for a solver read in
progress on that channel, at most 600 cycles. An estimate or tap read takes the
memory ahead of the solver and is acknowledged within 4 cycles too.

After ``core_rst_n`` rises, the first request taken is one sampled at the third
rising edge of ``core_clk``, or the first with ``test_mode`` high. A request outstanding when the core reset is
asserted is lost; the master sees no acknowledge and issues it again.

Writes to read-only or unmapped addresses are acknowledged and have no effect.
Reads of unmapped addresses return 0.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields (reset value)
   * - 0x000
     - ID
     - RO
     - ``0x49514502`` in revision 2, ``0x49514501`` in revision 1; 7:0 is the
       revision
   * - 0x001
     - CAPABILITY
     - RO
     - 3:0 channels (4); 7:4 multipliers M; 15:8 log2 of the FFT size (8);
       23:16 taps (12)
   * - 0x002
     - CONTROL
     - RW
     - 3:0 ``cfg_enable`` of channels 3..0 (0xF); 7:4 ``cfg_hold`` (0);
       11:8 n (4), a written value below 2 is stored as 2 and one above 10 as 10;
       12 ``solver_enable`` (1)
   * - 0x003
     - THRESHOLD
     - RW
     - 31:0 occupancy threshold per frame (0x00000100)
   * - 0x004
     - STATUS
     - RO
     - 3:0 ``sts_done`` of channels 3..0; 7:4 taps-valid bits; 8 solver busy;
       9 ``link_waiting`` (revision 2; 0 in revision 1); 11:10 the channel
       being served
   * - 0x005
     - RESTART
     - WO
     - writing 1 to bit c (3:0) pulses ``cfg_restart`` of channel c; reads 0
   * - 0x006
     - SNAP_COUNT
     - RO
     - 11:0 the count of the pair in the statistics snapshot
   * - 0x010 + 4c
     - FRAMES(c)
     - RO
     - 15:0 ``sts_frames`` of channel c
   * - 0x011 + 4c
     - GRID_SPAN(c)
     - RO
     - 15:0 ``sts_grid_span`` of channel c
   * - 0x012 + 4c
     - MAX_CYCLES(c)
     - RO
     - 11:0 ``sts_max_cycles`` of channel c
   * - 0x013 + 4c
     - TAP_SEQ(c)
     - RO
     - 7:0 sequence number of the last packet of channel c whose last word
       the tap link has taken; 9:8 its
       status; 22:16 its occupied pair count (all 0 before the first packet)
   * - 0x200 + 16c + i
     - TAP(c, i)
     - RO
     - tap i (0 to 11) of channel c as sent: 31:16 real, 15:0 imaginary; 0
       while the channel's taps-valid bit is clear; i = 12 to 15 read 0
   * - 0x400 + 128c + p
     - EST(c, p)
     - RO
     - 27:16 phase, 11:0 gain of pair p of channel c, as in ``est_mem``
       (``0x800`` in both for a pair without an estimate); other bits 0
   * - 0x800 + 512c + 4p + item
     - STAT(c, p, item)
     - RO
     - item 0: PK; 1: PM; 2: CR; 3: CI of pair p of channel c

Bits that the table does not list read 0.

STATUS bit 9, ``link_waiting``, is 1 when a tap word waits on the link: it is
``tap_valid`` high and ``tap_ready`` low at the rising edge of ``core_clk`` at
which ``reg_ack`` rises for the read, the edge that loads ``reg_rdata``, and 0
otherwise. It reads 0 after a core reset and in the first read after one, and a
sample reset alone does not change it. Revision 1 reads the bit as 0. No
other register value differs between the revisions.

The statistics window keeps a snapshot of one pair. A read of item 0 reads the
pair from the channel, stores its four sums and count in the snapshot and
returns PK. A read of item 1, 2 or 3 returns the snapshot if it holds the same
channel and pair, and otherwise reads the pair first as for item 0. So the four
items of a pair, read in order, always come from one frame, even while the
channel accumulates. SNAP_COUNT gives the count of the snapshot. A core reset empties the snapshot,
and SNAP_COUNT then reads 0. The estimate
and tap memories are read directly. The contents of ``est_mem`` are undefined
for a channel that the solver has not yet served since power-up.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - statistics read during the channel's accumulate phase
     - waits until the phase ends; both words of the pair then come from the
       same frame
   * - statistics read while the solver reads the same channel
     - waits for the solver's pair read in progress, then goes ahead of the
       solver's next one; the solver is not disturbed
   * - estimate read while the solver writes the estimates of that channel
     - returns the old or the new estimate of that word; the order is free
   * - tap read while the solver writes the taps of that channel
     - each word is the old or the new tap; a set is from one fit when
       STATUS, read before and after it, shows the solver not serving that
       channel and TAP_SEQ reads the same both times
   * - CONTROL write of n during a period
     - the channel takes the new n at its next clear pass; the solver takes it
       when it starts to serve a channel
   * - CONTROL write of ``cfg_hold`` high while the count is at least ``2^n``
     - the channel completes the frame in progress and starts no other
   * - CONTROL write of ``cfg_enable`` low
     - the frame in progress completes; the capture may still take one frame,
       which is processed when the channel is enabled again
   * - RESTART write while the solver serves that channel
     - the channel starts a new period at its next frame; the solver's own
       restart follows and has the same effect
   * - ``solver_enable`` cleared while the solver serves a channel
     - the solver finishes that channel, packet included, and then stops

Statistics port of a channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request is one cycle of ``stat_req`` with ``stat_addr``. The reply is two
consecutive cycles of ``stat_ack``: beat 0 carries word ``2p`` (``{PK, PM}``)
and ``stat_count``, beat 1 word ``2p + 1`` (``{CR, CI}``). The top level issues
no request before beat 1 of the previous reply. A request during the accumulate
phase is served after it. A request sampled while the core domain is in reset is
dropped, and a reply in progress is cut by a core reset. A sample reset does
not affect the port.

Tap link
--------

The link is a valid/ready stream on ``core_clk``. A word moves at an edge where
``tap_valid`` and ``tap_ready`` are both high. Once ``tap_valid`` is high, it and
``tap_first``, ``tap_last`` and ``tap_data`` hold until the word moves; only a
core reset drops ``tap_valid`` early. ``tap_valid`` does not wait for
``tap_ready``. ``tap_ready`` may stay low for any time; the solver then waits
and the channels keep accumulating.

.. list-table:: Packet words
   :header-rows: 1

   * - word
     - flags
     - ``tap_data``
   * - header
     - ``tap_first``
     - 1:0 channel; 15:8 sequence number (per channel, from 0 after core reset,
       plus one each packet, modulo 256); 17:16 status (0 new taps, 1 previous
       taps kept, 2 zero taps: no fit since reset); 30:24 occupied pair count;
       other bits 0
   * - tap i, i = 0 to 10
     -
     - 31:16 ``sat(rnd(w(i).re, 8), 16)``, 15:0 ``sat(rnd(w(i).im, 8), 16)``:
       Q1.15; zero taps for status 2
   * - tap 11
     - ``tap_last``
     - as tap i

The receiver applies the taps of a packet only when its ``tap_last`` arrives. A
``tap_first`` that arrives before the ``tap_last`` of the packet in progress
starts a new packet, and the receiver discards the cut one. The taps
``w(i)`` belong to the correction filter
``y(n) = z(n - 6) + sum over i = 0..11 of w(i) conj(z(n - i))``.
