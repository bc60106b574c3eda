Sorgue-IQE specification
========================

Sorgue-IQE estimates the receive IQ imbalance of four zero-IF channels of a
small-cell radio front end without a training signal, and fits image-cancelling
FIR taps that a correction filter next to it applies. It is built in IHP SG13G2
with a core clock of 137.5 MHz at the slow corner (1.08 V, 125 C).

Each receive channel is one hardened partition, ``iqe_channel``, placed four
times in the top level, ``sorgue_iqe``. A channel captures frames of 256
samples, windows them, transforms them in a memory-based radix-2 FFT, and
accumulates the powers and the cross-spectrum of every mirror pair of bins. The
top level reads the statistics of the four channels, forms per-pair gain and
phase mismatch over the occupied pairs, fits 12 complex taps for each channel
and sends them over the tap link. A register port configures the block and
reads back statistics, estimates and taps. The ports and registers are given in
the interface specification (Sorgue-IQE interface, sections Ports and
Registers).

Notation
--------

All arithmetic in this document is on integers and is exact unless an
operation below says otherwise. You must implement these operations bit for bit,
because the reference model and the testbench compare every statistic, estimate
and tap exactly.

``rnd(v, s)``
    Rounds ``v / 2^s`` to the nearest integer, ties upward:
    ``floor((v + 2^(s-1)) / 2^s)`` for ``s >= 1``. In hardware this is an
    addition of ``2^(s-1)`` followed by an arithmetic right shift.
``sat(v, N)``
    Clamps ``v`` to the N-bit two's complement range
    ``[-2^(N-1), 2^(N-1) - 1]``.
``satsym(v, N)``
    Clamps ``v`` to ``[-(2^(N-1) - 1), 2^(N-1) - 1]``.
``div(N, D)``
    For ``D > 0``: the quotient rounded to nearest with ties away from zero,
    ``sign(N) * floor((2|N| + D) / (2D))``.
``round(x)``
    Rounds a real number to the nearest integer, ties away from zero. It is
    used only to define constant tables.
``conj(z)``
    The complex conjugate. A complex product is
    ``(p + jq)(u + jv) = (pu - qv) + j(pv + qu)``, each part exact.
``bitrev8(k)``
    The 8-bit index ``k`` with its bits in reverse order.

A complex sample or point has a real part (I) and an imaginary part (Q). Where
both parts are stored in one word, the real part is in the upper half.

Clocks, resets and modes
------------------------

``core_clk`` (137.5 MHz, period 7.2727 ns) clocks everything except the sample
side of each channel's capture unit, which runs on ``sample_clk`` (30.72 MHz,
period 32.552 ns). The two clocks are asynchronous. Sample data crosses only
through the two-port capture memory, written on ``sample_clk`` and read on
``core_clk``. The frame handshake is the only other crossing. Its request level
(core to sample) and acknowledge level (sample to core) each pass a two-flop
synchronizer, and the grid index of a captured frame (16 bits) is held stable
while the acknowledge is high, so the core reads it only after it has seen the
synchronized acknowledge.

The resets ``core_rst_n`` and ``sample_rst_n`` are active low. Each is asserted
asynchronously and released through a two-flop reset synchronizer in each clock
domain that it reaches. The logic behind a synchronizer leaves reset on the
second rising edge of that domain's clock after the reset pin rises, and the
first edge at which it acts is the third, or the first with ``test_mode`` high.

.. list-table:: What each reset clears
   :header-rows: 1

   * - reset
     - sample domain
     - core domain
   * - ``core_rst_n``
     - the whole capture sample side: input registers, the valid-sample
       counter (the frame grid restarts), the grid index, the capture state
       and the acknowledge
     - everything: configuration back to reset values, sequencers, counters,
       statistics counts, solver, tap link (``tap_valid`` falls at once),
       register port; SRAM contents are not cleared
   * - ``sample_rst_n``
     - the same as ``core_rst_n`` does there
     - the core half of the frame handshake (request low), and the frame
       sequencer if it is waiting for a frame or loading one: the frame being
       loaded is discarded and the sequencer waits for the next frame. A frame
       already in its FFT or accumulate phase completes. The accumulators,
       counts, status counters, statistics port, configuration and the whole top
       level run on.

Because the assertion is asynchronous, every flop behind a reset is cleared as
soon as the pin falls. The minimum length of each reset is set by the slowest
clock that its synchronizers must see, so that the synchronizers of both domains
hold the reset for at least one full cycle of their clock before release: each
reset must be held low for at least **4 periods of** ``sample_clk``
**(131 ns, 18 core cycles, or 21 core cycles in the 160 MHz grade)**. Both
clocks must run during a reset. A shorter
pulse clears the flops but may release one domain before the other has seen a
clock edge, and is not supported.

The release of a reset must reach every reset synchronizer of the block within
**5.0 ns** of its port (4.8 ns in the 160 MHz grade, section Speed grades), and in scan shift every flop within **10.0 ns**, the
synchronizer's recovery time included. These bounds ignore clock latency and
carry no clock uncertainty, because the release is asynchronous. 5.0 ns keeps
the release, with the core clock's arrival at the synchronizers spread by up to
1.2 ns and the 0.22 ns of setup uncertainty, inside one core period (7.27 ns),
so every synchronizer of the block sees the release within the same cycle,
give or take the one cycle that a synchronizer itself may add. What counts is
the difference in clock arrival between synchronizers, not the tree's latency,
because the release is timed from its port without clock latency. 10.0 ns is a quarter of the shift period,
while the tester holds the resets still. The bounds are shared out between the
levels:

.. list-table:: Reset bounds
   :header-rows: 1

   * - part
     - functional mode
     - scan shift
   * - top level, from a reset port to a partition's reset pin
     - 3.0 ns
     - 3.0 ns
   * - partition, from its reset pin to its synchronizers, and in shift to
       every flop
     - 2.0 ns
     - 7.0 ns
   * - whole block
     - 5.0 ns
     - 10.0 ns

The top level's own synchronizers take the whole bound from the ports.

No port accepts a transfer while the logic behind it is in reset. Samples with
``rx_valid`` high are ignored while the sample side of their channel is in
reset. A register request whose ``reg_req`` is sampled at an edge while the core
is in reset is dropped without an acknowledge. The tap link drives
``tap_valid`` low in reset.

Test mode and scan shift
~~~~~~~~~~~~~~~~~~~~~~~~

The modes are ``func`` (functional) and ``shift`` (scan shift, both clocks at
25 MHz from the tester). With ``test_mode`` high every reset synchronizer passes
its reset pin straight through, so the tester controls the resets, and every
clock gate is forced open. The clock gates are ``sg13g2_slgcp_1`` cells behind
the clock gate wrapper, with ``scan_en | test_mode`` on their test input. With
``test_mode`` raised after both resets have been released and ``scan_en`` low,
the function is that of the functional mode, because the resets stay released
and every gated register keeps its own load condition, so an open gate only
adds edges at which registers hold or, in the statistics pipelines, load data
that nothing reads (section Clock gating). Scan
flops replace plain flops after the floorplan. The chains are stitched by
location, balanced within one flop of the mean length of their level, and none
is longer than 400 flops. A chain that crosses from one clock domain to the
other gets a lockup latch (``sg13g2_dllrq_1``), and no chain ends on the first
stage of a synchronizer. A channel has 16 chains on its ports ``scan_in[15:0]``
and ``scan_out[15:0]``; the top level has 8 chains of its own. In the RTL the
scan outputs are tied low, the scan inputs drive nothing, and ``scan_en``
reaches only the test inputs of the clock gates.

Channel partition
-----------------

A channel contains the units ``capture``, ``frame_seq``, ``window``,
``fft_agu``, ``butterfly``, ``accumulate`` and ``stat_port``. One datapath of M
real 16 x 16 multipliers serves the window, the butterfly and the mirror-pair
products in turn. M is the parameter ``MULTIPLIERS`` of the package
``iqe_pkg`` and can be 2 or 4; the top level reads it back in the capability
register. Three multipliers are not offered, because a butterfly's four products
do not divide evenly over them and the frame would take as long as with two.

Frame grid and capture
~~~~~~~~~~~~~~~~~~~~~~

The capture unit registers ``rx_i``, ``rx_q`` and ``rx_valid`` on
``sample_clk``. A sample is valid in a cycle where ``rx_valid`` is high. The
valid samples define the frame grid: the first valid sample after the sample
side leaves reset is sample 0 of grid frame 0, and every 256 valid samples make
one grid frame. The grid index counts grid frames modulo 2^16.

The capture unit writes only when it is armed. An armed capture waits for the
next sample 0 of a grid frame, writes the 256 samples of that frame to the
capture memory at addresses 0 to 255 (address = sample number, word =
``{I, Q}``), records the frame's grid index and raises the acknowledge. It then
writes nothing until it is armed again.

The handshake is four-phase on two levels:

#. The core raises the request. The sample side, seeing it high with the
   acknowledge low, arms the capture.
#. After the 256th sample the sample side raises the acknowledge.
#. The core reads the frame and then drops the request.
#. The sample side, seeing the request low, drops the acknowledge. The core,
   seeing the acknowledge low, raises the request again if the channel is
   enabled.

So the capture memory is never written while the core reads it.

Frame schedule
~~~~~~~~~~~~~~

The frame sequencer waits until the synchronized acknowledge is high, the
channel is enabled and not stopped (see Accumulation periods), and then runs the
frame's phases back to back:

#. Load: reads the capture memory at one word a cycle, windows the samples and
   writes them into the working banks. The request is dropped right after the
   last capture read, so the capture is re-armed while the frame is transformed.
#. FFT: eight radix-2 stages, each followed by a pipeline drain.
#. Accumulate: 128 mirror pairs into the accumulator memory.

A grid frame lasts at least 256 sample periods, 1,146 core cycles. The re-arm
after the read misses the next grid frame and takes the one after it, so at
M = 4 every second grid frame is accumulated when ``rx_valid`` is always high,
and nothing may stop a channel between frames. The sequencer must finish a
frame, from its first capture read to its last accumulator write, within
``4400 - 550 M`` core cycles (2,200 at M = 4, 3,300 at M = 2).

.. list-table:: Phase budget in core cycles
   :header-rows: 1

   * - phase
     - M = 4
     - M = 2
   * - load and window
     - 264
     - 264
   * - FFT, 8 stages with drain
     - 8 x (128 + 10) = 1,104
     - 8 x (256 + 10) = 2,128
   * - accumulate
     - 128 x 4 + 8 = 520
     - 520
   * - handshake and control
     - 20
     - 20
   * - total, against the requirement
     - 1,908 of 2,200
     - 2,932 of 3,300

Window
~~~~~~

The window is the periodic Hann window of length 256, held as 129 coefficients
because it is symmetric:

``WIN[m] = round(32767 * 0.5 * (1 - cos(2 pi m / 256)))`` for m = 0 to 128.

The value at m = 64 is an exact tie (16383.5), which rounds to 16384. Note
that a floating-point evaluation of the formula lands just below the tie there.

Sample n (n = 0 to 255) of the frame, with real and imaginary parts ``xr`` and
``xi``, is windowed with ``w = WIN[min(n, 256 - n)]`` to

``yr = rnd(xr * w, 15)``, ``yi = rnd(xi * w, 15)``.

The result always fits 16 bits, so no saturation is needed.

FFT and memory scheme
~~~~~~~~~~~~~~~~~~~~~

The transform is an in-place radix-2 decimation-in-frequency FFT with natural
input order and bit-reversed output order, on 256 complex points of 16-bit
parts. The working frame is stored in two single-port banks of 64 words of 64
bits. A word holds two points, so the frame takes 128 words.

*Pairing.* At each moment a word holds two points whose indices differ in one
bit, the pairing bit. The word index is the 8-bit point index with the pairing
bit taken out (7 bits, the remaining bits in their order). The point whose
pairing bit is 0 is in the lower half of the word (bits 31:0), the other in the
upper half (bits 63:32). Within a half the real part is in bits 31:16.

*Banks.* Word index ``v`` lies in bank ``parity(v)`` (the exclusive OR of its
seven bits) at address ``v[5:0]``. Two words whose indices differ in one bit
therefore lie in different banks.

*Load.* The load writes the frame paired on bit 7: word ``j`` (j = 0 to 127)
holds windowed samples ``j`` (lower half) and ``j + 128`` (upper half). The
capture memory is read in the order 0, 128, 1, 129, ..., 127, 255, so every two
reads complete one word, which is written whole.

*Stages.* Stage s (s = 0 to 7) pairs points differing in bit ``c = 7 - s``.
During stage s the words are paired on bit c, so each word holds the two
operands of one butterfly. For s = 0 to 6, the stage reads two words together,
one from each bank, whose indices differ in bit ``c - 1``, computes their two
butterflies, and writes two words back to the same two addresses, re-paired on
bit ``c - 1``: the first written word holds the outputs at the points with bits
c and c - 1 equal to (0, 0) and (0, 1), the second those with (1, 0) and (1, 1).
With the word index defined as above, each new word has the index of one of the
two words read, so every stage is in place and only the drain between stages
separates reads from writes. Stage 7 reads two words that differ in index bit 0
and writes them back in place, still paired on bit 0. The order of the word
pairs within a stage is free.

*Butterfly.* For points ``a`` (pairing bit 0, index ``i``) and ``b`` (index
``i + 2^c``) at stage s, the twiddle index is ``t = (i mod 2^c) * 2^s`` and the
twiddle is ``W = TWR[t] + j TWI[t]`` with

``TWR[t] = round(32767 cos(2 pi t / 256))``,
``TWI[t] = -round(32767 sin(2 pi t / 256))``, t = 0 to 127.

The outputs, each part computed separately, are::

    a_out = rnd(a + b, 1)
    d     = sat(rnd(a - b, 1), 16)
    b_out = ( sat(rnd(dr*TWR[t] - di*TWI[t], 15), 16),
              sat(rnd(dr*TWI[t] + di*TWR[t], 15), 16) )

``a_out`` goes to point i and ``b_out`` to point i + 2^c. The four products of
``b_out`` are the butterfly's use of the multipliers. Because every stage halves
its outputs, the result is the DFT of the windowed frame divided by 256 (times
``(32767/32768)`` per stage for the twiddle scale).

*Output.* After stage 7 the bin ``X(k)`` (k = 0 to 255) is at point
``bitrev8(k)``: word index ``bitrev8(k) >> 1``, upper half if ``k`` is 128 or
more.

Mirror pairs and accumulate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pair p (p = 1 to 127) is the bins ``k = p`` and ``m = 256 - p``. Pair 0 is the
bins ``k = 0`` and ``m = 128``. With ``X(k) = ak + j bk`` and
``X(m) = am + j bm``, the products of a pair are::

    PK = ak*ak + bk*bk
    PM = am*am + bm*bm
    CR = ak*am - bk*bm        (real part of X(k) X(m))
    CI = ak*bm + bk*am        (imaginary part of X(k) X(m))

``C = X(k) X(m)`` is not conjugated: for a circular signal without imbalance its
mean is zero. Each product is scaled before it is added, with rounding to
nearest so that low signal levels keep no bias:

``q = rnd(v, n - 1)`` for each of PK, PM, CR and CI,

where ``2^n`` frames make a period (n = 2 to 10). The Hann coefficients of
samples n and n + 128 add up to one, so no FFT point exceeds about 2^14 in
magnitude and no bin power exceeds ``2 x 16383.5^2`` (just below 2^29) before
scaling, whatever the input. The sums of ``2^(n+1)`` frames therefore stay
below 2^31. The adds still saturate, as a guard against an error in a
sequence of passes, but no input reaches that limit.

The accumulator memory holds 128 entries of two 64-bit words. Entry p is word
``2p``, ``{PK (63:32), PM (31:0)}``, and word ``2p + 1``, ``{CR (63:32), CI
(31:0)}``. Each sum is a 32-bit two's complement number; PK and PM are never
negative. Each frame's accumulate pass updates every sum S with its product's
``q`` in one of three ways, chosen once for the whole pass:

.. list-table::
   :header-rows: 1

   * - pass
     - when
     - update
     - count after the pass
   * - clear
     - the first frame after core reset, or after ``cfg_restart``
     - ``S = sat(q, 32)``
     - 1
   * - halve
     - the count is ``2^(n+1)``
     - ``S = sat(rnd(S, 1) + q, 32)``
     - ``2^n + 1``
   * - add
     - otherwise
     - ``S = sat(S + q, 32)``
     - count + 1

The count is the number of frames in the sums (12 bits). ``n`` is taken from
``cfg_period`` at each clear pass and held for the whole period. The halve pass
keeps a channel that waits long for the solver within its headroom, and keeps
the ratio of every sum to the count, which is what the solver uses. The
``rnd(S, 1)`` of a halve pass is ``(S >> 1) + S[0]``, the carry-in of the same
adder, so the add and saturate still run in one cycle from the registered read
data to the write register.

The accumulate phase reads and writes the macro as R(p,0) R(p,1) W(p-1,0)
W(p-1,1), four cycles a pair, and a pair's read to its write-back takes at most 8
cycles. X(k) and X(m) are read from the banks in one cycle when their words lie
in different banks and in two when they do not.

Accumulation periods
~~~~~~~~~~~~~~~~~~~~

A period ends when the count reaches ``2^n``; ``sts_done`` is high while the count
is at least ``2^n``. The channel does not stop: it keeps adding frames into the
same sums, halving them when needed, until the top level has read its pairs and
pulses ``cfg_restart``. The next frame is then a clear pass, and ``sts_done``
falls when it is written. Every channel runs its own periods, since
``rx_valid`` is per channel.

With ``cfg_hold`` high, the sequencer starts no new frame while the count is at
least ``2^n``, so the sums and the count stay as they are for read-back. It
resumes when ``cfg_hold`` falls. With ``cfg_enable`` low the sequencer starts no
new frame; a frame in progress completes.

Statistics port
~~~~~~~~~~~~~~~

``stat_port`` serves the top level's reads on the accumulator memory's single
port outside the accumulate phase, which lasts at most 520 cycles. A request
names a pair, and the port reads the pair's two words in consecutive cycles, so
both come from the same frame and carry the same count. The accumulate phase
does not start while such a read is in progress. The protocol is in the interface
specification.

Status
~~~~~~

``sts_frames`` counts the frames accumulated since core reset (16 bits,
wrapping). ``sts_grid_span`` is the grid index of the last accumulated frame
minus that of the first frame accumulated since core reset (16 bits, wrapping).
``sts_max_cycles`` is the longest frame since core reset, from the cycle of its
first capture read to the cycle of its last accumulator write, saturating at
4095. The mean spacing of accumulated frames, in grid frames, is
``sts_grid_span / (sts_frames - 1)``; after a sample reset alone the grid index
restarts and this ratio is not meaningful until the next core reset.

Top level
---------

The top level contains ``reg_if``, ``stat_reader``, ``solver`` and ``tap_tx``,
four ``iqe_channel`` instances (``u_channel0`` to ``u_channel3``) and two 256 x
48 single-port memories, ``est_mem`` and ``tap_mem``. It registers the sample
inputs of each channel on ``sample_clk`` before the channel does. Every signal
between a channel and the top level is registered on both sides, and the
statistics buses are pipelined across the die.

Statistics reader
~~~~~~~~~~~~~~~~~

``stat_reader`` keeps one request outstanding per channel and arbitrates each
channel between the solver and register read-back. A request that has started is
completed before the next one is taken. Register read-back has priority over the
solver's next request of the same channel.

Solver
~~~~~~

The solver serves one channel at a time, in the order in which the channels'
``sts_done`` rise, the lower channel index first at the same edge. A channel
that is already queued is not queued again, and it leaves the queue when its
service starts. The solver starts no channel while
``solver_enable`` is low. Channels queued before stay queued, and rises of
``sts_done`` in that time are not queued, so such a channel is served only
after a RESTART write and the end of its next period.
Serving channel ``ch`` takes these steps.

*1. Read and estimate.* The solver latches ``n`` and ``THRESHOLD`` from the
control registers, then reads pairs 0 to 127. For each pair it receives PK,
PM, CR, CI and the count ``cnt``. With ``S = PK + PM`` (33 bits), pair p is
occupied when ``p >= 2``, ``cnt >= 1`` and ``S > THRESHOLD * cnt`` (unsigned). Pair 1 is left
out because a DC offset leaks into bins 1 and 255 through the window. For an
occupied pair::

    gain  = satsym(-div(CR * 2^15, S), 12)
    phase = satsym(-div(CI * 2^15, S), 12)
    WK    = min(2^23 - 1, floor(PK * 2^(n-1) / (cnt * 2^8)))
    WM    = min(2^23 - 1, floor(PM * 2^(n-1) / (cnt * 2^8)))

``B = (gain + j phase) * 2^-15`` is the image coefficient ``-C / S`` of the
pair. For a small gain mismatch ``e`` and phase mismatch ``phi`` (radians),
``B`` is about ``(e + j phi) / 2``, so the gain field is ``e`` and the phase field
is ``phi`` in units of 2^-14 (range +-12.5 %, +-0.125 rad). For a pair that is
not occupied, and for pairs 0 and 1, both fields are -2048 (``0x800``), a code
that an estimate never takes, and ``WK = WM = 0``. The weights are the mean
power per frame of each bin divided by 2^8, so they do not depend on the count
while the frames are alike. The solver writes the estimates to ``est_mem``,
word ``64 ch + p/2``, and the weights to ``tap_mem``, word ``64 + p``
(``{WK, WM}``).

*2. Restart.* After the read of pair 127 the solver pulses ``cfg_restart`` for
the channel.

*3. Fit.* The correction filter computes, for a channel's input ``z(n)``,

``y(n) = z(n - 6) + sum over i = 0..11 of w(i) conj(z(n - i))``.

Its image response at bin b is ``W(b) = sum w(i) e^(-j 2 pi b i / 256)``. The
image of bin k falls on bin -k, so a pair's ``B`` is a target for ``W(-k)``,
weighted by the power of bin k, and for ``W(k)``, weighted by the power of bin
-k; the delay of 6 samples turns each target into ``B e^(-+j 2 pi k 6 / 256)``.
The weighted least-squares fit over all occupied pairs has Hermitian Toeplitz
normal equations. With ``CS[t] = round(32767 cos(2 pi t / 256))`` and
``SN[t] = round(32767 sin(2 pi t / 256))``, indices modulo 256, and sums over the
occupied pairs k::

    R(d) = sum (WK + WM) * CS[k d]  +  j sum (WM - WK) * SN[k d]        d = 0..11
    Q    = (WK + WM) * CS[k e]  +  j (WM - WK) * SN[k e]              e = i - 6
    G(i) = sum (gain + j phase) * rnd(Q, 15)                            i = 0..11

If fewer than 12 pairs are occupied, or ``R(0) = 0``, there is no fit (step 5).
Otherwise the solver normalizes: with ``L`` the bit length of ``R(0)`` (the
position of its leading one plus one) and ``sh = L - 22``, each part of each value
becomes ``r(d) = sat(shift(R(d), sh), 24)`` and
``g(i) = sat(shift(G(i), sh), 24)``, where ``shift(v, s)`` is ``rnd(v, s)``
for ``s >= 1`` and ``v * 2^-s`` for ``s <= 0``. The diagonal load is then
``r(0) = r(0) + floor(r(0) / 2^8)``, which bounds the condition number for every
occupancy, narrow ones included.

*4. Levinson recursion.* The solver solves ``sum_j r(i - j) x(j) = g(i)``,
``r(-d) = conj(r(d))``, for x(0) to x(11) with one complex multiply-accumulate and
one iterative divider. ``a`` is the forward predictor in Q4.20 (24 bits),
``x`` the solution in Q1.23 (24 bits), ``E`` the prediction error (24 bits,
positive), ``kappa`` and ``mu`` are in Q1.23::

    E    = r(0).re
    a(0) = 2^20
    x(0) = ( sat(div(g(0).re * 2^23, E), 24), sat(div(g(0).im * 2^23, E), 24) )
    for m = 1 .. 11:
        beta  = sum over j = 0..m-1 of r(m - j) * a(j)
        kappa = ( sat(-div(beta.re * 8, E), 24), sat(-div(beta.im * 8, E), 24) )
        for j = 1 .. m (from the old a, with old a(m) = 0):
            a(j) = sat(a(j) + rnd(kappa * conj(a(m - j)), 23), 24)
        E     = E - rnd(E * rnd(kappa.re^2 + kappa.im^2, 23), 23), at least 1
        delta = sum over j = 0..m-1 of r(m - j) * x(j)
        mu    = ( sat(div(g(m).re * 2^23 - delta.re, E), 24),
                  sat(div(g(m).im * 2^23 - delta.im, E), 24) )
        for j = 0 .. m (with the new a, and old x(m) = 0):
            x(j) = sat(x(j) + rnd(mu * conj(a(m - j)), 20), 24)

The taps are ``w(i) = x(i)`` in Q1.23. They go to ``tap_mem`` word ``12 ch + i``
as ``{re (47:24), im (23:0)}``, and the channel's taps-valid bit is set.

*5. Send.* The solver hands the packet to ``tap_tx`` and serves the next
channel once ``tap_tx``, which holds up to two words, has taken the packet's
last word, so STATUS bits 8 and 11:10 and TAP_SEQ may move on while those two
words still wait on the link. The packet status is 0 after a fit,
1 when there was no fit and the channel's taps-valid bit is set (the previous
taps are sent again), and 2 when there was no fit and the bit is clear (zero taps
are sent). The taps-valid bits are cleared by core reset, so a packet never
carries the uninitialized contents of ``tap_mem``.

Tap link
~~~~~~~~

A packet is 13 words: a header with ``tap_first`` high, then taps 0 to 11, with
``tap_last`` high on tap 11. The header and tap words are given in the interface
specification. A packet cut short by a core reset has no ``tap_last``; the
receiver discards it when the next ``tap_first`` arrives.

Floorplan
---------

The block is an L: its bounding box less the upper-right quadrant, where the
correction filter sits. Channels 0, 1 and 2 stand side by side on the bottom
edge, where the samples enter, with channels of at most 50 um between them.
Channel 3 and the top level's own region share the upper-left arm; the region
is at least 650 um wide, because each 256 x 48 memory is 596.48 um long with
every signal pin on its long edge, and it holds the solver, the ends of the
statistics pipelines and the tap link at the inner corner. Channels 0 and 3
are placed in R0 and channels 1 and 2 mirrored (MY), so every statistics port
faces the way to the region. The register port is on the left edge and the tap
link on the notch's inner edges.

Inside a channel the four memories stand in a stack with their pin edges facing
the logic that uses them, and the capture memory lies next to the bottom edge.
A channel's signals route on Metal1 to Metal5 and its grid on Metal5 and
TopMetal1; it keeps TopMetal1 tracks free between its straps for the top
level's straps and signals. The top level routes signals through TopMetal1 and
keeps TopMetal2 for power, fed from five taps a rail on the outer edges.

The sizes and margins of both levels are derived in the Sorgue-IQE top-level
floorplan and in the Channel partition layout guide.

Spare cells
-----------

Each level holds four groups of spare cells for a metal-only change after
release. They are placed right after timing-driven global placement, fixed in
place, and are no part of the function: the cell counts of the specification
and the runs leave them out, and the flow's reports count them apart
(``place: 60 spare cells``). You find them by name, ``spare_<group>_<cell>_<n>``,
for example ``spare_upper_left_sdfrbpq_1_0``.

.. list-table:: One group
   :header-rows: 1

   * - cells
     - count
     - connection
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_2``
     - 2 each
     - inputs tied low, outputs open
   * - ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_buf_4``
     - 1 each
     - inputs tied low, outputs open
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - clock on ``core_clk``'s tree, data, scan data and scan enable low, reset
       high, outputs open, in no scan chain
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3 and 1
     - the group's own ties, at most 8 loads each

The gates and ties are held against repair. The flops stay free, because the
clock tree builder gives them a leaf and stops on a held register. Each group
stands on two rows, 32.6 um wide, at the place below (lower-left corner of the
group, um, in the level's own coordinates).

.. list-table:: Groups
   :header-rows: 1

   * - level
     - lower_left
     - lower_right
     - upper_left
     - upper_right
   * - ``iqe_channel``, centres of the core's quadrants
     - 275.52, 215.46
     - 849.60, 215.46
     - 275.52, 650.16
     - 849.60, 650.16
   * - ``sorgue_iqe``, the top level's own region
     - 1340.16, 1156.68
     - 1687.68, 1156.68
     - 1308.00, 1568.70
     - 1674.24, 1530.90

Revisions
---------

Release 1.4 adds revision 2 of the top level, a metal-only change made after
the base layers of revision 1 are released. From release 1.7 on, revision 1 is
laid out again with the tap transmitter's load conditions (section Changes
after the freeze), and revision 2 is made by the same script on that layout.
Revision 2 changes two reads
of the register port, and nothing else: no port, budget, other register, field
or reset value.

.. list-table::
   :header-rows: 1

   * - register
     - revision 1
     - revision 2
   * - ID (0x000)
     - ``0x49514501``
     - ``0x49514502``, revision byte 0x02
   * - STATUS bit 9
     - 0
     - ``link_waiting``: ``tap_valid`` high and ``tap_ready`` low at the edge
       that loads ``reg_rdata``, the complement of the tap transmitter's
       ``port_free``

The function is written as a patch on the RTL and one on the testbench, both
applied to copies, so that ``rtl/``, ``tb/`` and every script of the flow stay
as they were and ``make`` still builds revision 1. Revision 2 is a script on
revision 1's final database, after its timing ECO, and follows these rules:

* Only spare cells carry the new logic. No cell is added, removed, sized or
  moved, fill included, so no repair, buffer, diode or hold step runs.
* An existing gate may have an input moved to another net or to a tie, and is
  never resized or replaced.
* The change enters the plain-register term of the read data before it joins
  the tap, estimate and snapshot terms, and never stands in series in front of
  a ``reg_rdata`` flop, since the tap read-back's rounding and saturation run
  through every bit of it.
* Only the touched nets are routed. Every other net keeps its wires, and no
  clock net is touched.
* Antenna rules are met by the router's layer changes alone.

Cell list
~~~~~~~~~

Synthesis left no named net for the ID and STATUS selects, so the cell list
reuses nets of revision 1's netlist that carry the terms. Each one is proved
equal to its expression over the register outputs and ports before any edit
(``make terms-rev2``, which also sees two wrong expressions fail). The net
names are those of revision 1's netlist from release 1.7 on, and a new
netlist of revision 1 needs a new search (``make search-rev2``) and list.

.. list-table:: Terms reused from revision 1
   :header-rows: 1

   * - net
     - driver
     - term
   * - ``_15507_``
     - ``_31804_`` (``inv_2``)
     - ID select, ``start & ~req_write & (req_addr == 0x000)``
   * - ``_15091_``
     - ``_31388_`` (``nor2b_2``)
     - STATUS select, ``start & ~req_write & (req_addr == 0x004)``
   * - ``_15183_``
     - ``_31480_`` (``nor3_1``)
     - ``req_addr == 0x000``
   * - ``_00701_``
     - ``_16998_`` (``nor2b_2``)
     - ``link_waiting``, ``tap_valid & ~tap_ready``
   * - ``_15437_``
     - ``_31734_`` (``a22oi_1``)
     - low when a read of channel 0's grid span or cycle count sets bit 9
   * - ``_15263_``
     - ``_31560_`` (``and4_2``)
     - low when a read of a frame count, grid span or cycle count of
       channels 1 to 3 sets bit 1

The cones of ``_15437_`` and ``_15263_`` hold no snapshot, estimate or tap
register, and each feeds one input of the gate that joins the plain terms of
its bit to the others.

Revision 1's ECO gives drive 2 to the driver of each net that a spare input
taps (``_00701_``, ``_15091_``, ``_15263_``, ``_15507_``; ``_15437_``'s
``a22oi_1`` has no larger size in the kit), before its setup repair, since the
spare's input and its wire of up to 300 um then load that driver. On a
drive-1 ``nor2b_1`` the edit had left a skid data register of the tap
transmitter 0.120 ns of setup before routing, under the flat margin of
0.15 ns.

.. list-table:: Changes
   :header-rows: 1

   * - bit
     - cell
     - inputs
     - output
   * - 0
     - ``_31481_`` (``a21oi_1``), input ``B1``
     - from ``_15183_`` to the tie ``spare_lower_left_low_0``
     - ``_15184_``, unchanged
   * - 1
     - ``spare_lower_left_mux2_1_0``
     - ``A0`` ``_15263_``, ``S`` ``_15507_``, ``A1`` stays tied low
     - ``eco_id_term`` to ``_31567_`` (``nand4_1``) input ``C``
   * - 9
     - ``spare_lower_right_buf_4_0``
     - ``A`` ``_00701_``
     - ``eco_link_waiting``
   * - 9
     - ``spare_lower_left_inv_2_0``
     - ``A`` ``_15437_``
     - ``eco_status_term_n``
   * - 9
     - ``spare_lower_left_a21oi_1_0``
     - ``A1`` ``_15091_``, ``A2`` ``eco_link_waiting``, ``B1``
       ``eco_status_term_n``
     - ``eco_status_term`` to ``_31736_`` (``nand4_1``) input ``C``

Bit 1 becomes ``_15263_`` held low while the ID select is high, which sets
bit 1 of the read data at ID. Bit 9 becomes ``_15437_ & ~(select &
link_waiting)``, which sets bit 9 at STATUS while a word waits. Bit 0 loses the
ID address decode (``_15183_``) at ``_31481_``, where it was ORed with
STATUS's ``sts_done[0]`` term into the active-low plain term of bit 0. The
buffer of ``link_waiting`` is taken from the lower-right group, so that the
late ``tap_ready`` net of the tap transmitter drives one input near it and the
long wire to the lower-left group hangs on the buffer.

The change uses four spares and moves three gate inputs, and touches 14 nets:
the four new ones, the six nets that gain or lose a pin (``_00701_``,
``_15091_``, ``_15183_``, ``_15263_``, ``_15437_``, ``_15507_``) and four tie
nets. In the build of run signoff-13 the router gave them 1,722 um of wire.
The spares left are
8 NAND2, 8 NOR2, 7 INV, 3 MUX2, 3 A21OI, 3 BUF4 and the 8 flops.

Verification of revision 2
~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench patch checks ``ID`` against ``0x49514502`` in every run that
reads it, and the registers run prints ``FIGURE id_revision`` from the value
read, which the sign-off holds at 2. Every ``STATUS`` read checks bit 9
against the link as the testbench drives and sees it at the rising edge where
``reg_ack`` rises: ``tap_valid`` high and ``tap_ready`` low. The lowlevel run,
whose ``tap_ready`` is high in 30 % of cycles, reads ``STATUS`` back to back
while a packet crosses the link and fails unless both states were read, and
tap_reset expects the bit set after its long stall. The testbench keeps its
twelve runs.

``make equiv-rev2`` proves revision 2's RTL equal to revision 1's with an
overlay that replaces ``ID`` bits 1:0 and ``STATUS`` bit 9 where the
registered address selected them, over every output, and requires the same
proof without the overlay to fail in ``reg_rdata``. The existing sequential
equivalence against the frozen RTL is unchanged. The sign-off of revision 2
compares its final netlist with the resynthesized patched RTL, holds its
layout to revision 1's by a frozen table, and its own checks run on its final
layout as on revision 1's (own checks' guide).

Speed grades
------------

The block comes in two speed grades. The 137.5 MHz grade is the one that the
rest of this document describes. The 160 MHz grade runs ``core_clk`` at
6.25 ns at the slow corner (1.08 V, 125 C) and is timed with the same 5 %
on-chip variation, 0.22 ns of setup uncertainty on ``core_clk`` and 0.65 ns on
``sample_clk``, and 0.05 ns for hold. ``sample_clk`` stays at 30.72 MHz and
scan shift at 25 MHz.

The 160 MHz grade is a drop-in part for revision 2 of the top level (see
Revisions). It has the same function, ports and port budgets in ns, the same L
outline, port positions, pin order and supply taps, and each of the four
``iqe_channel`` partitions stands in the same outline, slot and orientation.
An own check (``make check-footprint-160``) compares the grade's final layout with revision
1's and fails on any change of outline, port, pin order, supply tap or
partition slot. The table lists what differs.

.. list-table:: Differences between the grades
   :header-rows: 1

   * - item
     - 137.5 MHz grade
     - 160 MHz grade
   * - ``core_clk`` period at the slow corner
     - 7.2727 ns
     - 6.25 ns
   * - grid frame of 256 samples (8,333 ns)
     - 1,146 core cycles
     - 1,333 core cycles
   * - reset release bound, functional mode
     - 5.0 ns
     - 4.8 ns
   * - its share, top level and partition
     - 3.0 ns and 2.0 ns
     - 2.8 ns and 2.0 ns
   * - minimum reset length (4 periods of ``sample_clk``, 131 ns)
     - 18 core cycles
     - 21 core cycles
   * - bound on the crossings between ``core_clk`` and ``sample_clk``,
       channel
     - 7.2727 ns
     - 6.25 ns
   * - bound on the crossings between ``core_clk`` and ``sample_clk``, top
       level
     - 7.0 ns
     - 6.0 ns
   * - memory clock pins
     - on the nearest leaf of the tree
     - 0.30 ns before the read registers (see Early memory clocks)
   * - configurations (modules ``iqe_channel`` and ``sorgue_iqe``)
     - ``iqe_channel``, ``sorgue_iqe``, ``sorgue_iqe_rev2``
     - ``iqe_channel_160``, ``sorgue_iqe_160``
   * - build folders
     - ``build/iqe_channel``, ``build/sorgue_iqe``, ``build/sorgue_iqe_rev2``
     - ``build/iqe_channel_160``, ``build/sorgue_iqe_160``

The bounds in scan shift are the same in both grades (10.0 ns from a reset
port to every flop, 3.0 ns for the top level and 7.0 ns for the partition).
Both crossing bounds are one core period or just under it. In the channel they
cover the request and acknowledge levels and the grid index. At the top level
they cover only the scan chain paths between the clocks, which carry data in
shift alone.

The frame limits are counted in core cycles and do not change. At M = 4 a
frame must finish within 2,200 core cycles, and every second grid frame is
accumulated. Two grid frames last 2,666 core cycles at 6.25 ns, so a frame that
meets the 2,200-cycle limit also meets the frame interval.

Memory read path
~~~~~~~~~~~~~~~~

The read data of every memory go straight into a scan register
(``sg13g2_sdfrbpq_*``) at the macro's pin edge (see Memories). At 6.25 ns this
path decides how the grade clocks its memories. The figures come from the kit's
slow Liberty files (1.08 V, 125 C).

The clock-to-output time is read at a clock slew of 0.1072 ns and a load of
0.0051 pF, which are the table points nearest to 0.1 ns and 5 fF, so nothing is
interpolated. The rising output is the later one for every macro. The
register's setup is that of the ``D`` pin of ``sg13g2_sdfrbpq_1`` at the
table's smallest point (0.0186 ns on ``D`` and on ``CLK``), 0.318 ns rising and
0.342 ns falling, and the table takes the falling one. Interpolated at the read
data's slew (about 0.07 ns) and a 0.107 ns clock it is 0.329 ns. The 5 % late
derate applies to the macro's delay and not to the setup check.

.. list-table:: Read path at 6.25 ns, without skew or wire (ns)
   :header-rows: 1

   * - macro
     - instances
     - clock to read data
     - with 5 % derate
     - register setup
     - total with 0.22 uncertainty
     - left of 6.25
   * - RM_IHPSG13_2P_256x32_c2_bm_bist, port B
     - capture
     - 5.3075
     - 5.573
     - 0.342
     - 6.135
     - 0.115
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - bank0, bank1
     - 5.2048
     - 5.465
     - 0.342
     - 6.027
     - 0.223
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - accum
     - 5.2030
     - 5.463
     - 0.342
     - 6.025
     - 0.225
   * - RM_IHPSG13_1P_256x48_c2_bm_bist
     - est_mem, tap_mem
     - 5.3105
     - 5.576
     - 0.342
     - 6.138
     - 0.112

No macro leaves room for the 0.15 ns margin that flat timing keeps on setup
together with any clock skew between the macro and its register and the wire
between them. The 256 x 48 macros and the capture memory do not even leave the
margin. At the table's smallest clock slew and load the same arcs give the
5.15 to 5.26 ns of section Memories.

Early memory clocks
~~~~~~~~~~~~~~~~~~~

In the 160 MHz grade each memory's clock is taken from the clock tree a
planned 0.30 ns before the mean clock arrival at its read registers, the
registers that the read data reach directly or through buffers. The memory's
clock pin is driven by an ``sg13g2_buf_8`` of its own, placed beside the driver
of the chosen tree net. The buffer carries the wire to the memory, so the tree
net takes only the buffer's input and the other
registers on that net keep their arrival. The tree net is chosen among those
within 400 um of the clock pin that have room for one more load. They are
ranked by their arrival plus about 0.12 ns for the buffer and 0.3 ps a micron
of wire, and the best candidates are tried on the timer. The capture memory's
write port on ``sample_clk`` has no read register on its clock and stays on the
nearest leaf, as in the 137.5 MHz grade. The clock spread report gives each
memory clock's lead over its read registers.

The lead is almost free on the input side, because the macros' address and
data setup is negative and their write hold is long. The table gives the
input checks from the same Liberty files, at a clock slew of 0.1072 ns and a
pin slew of 0.1072 ns, taking the larger of the rising and falling values.

.. list-table:: Input setup and hold of the macros at the slow corner (ns)
   :header-rows: 1

   * - pins
     - macros
     - setup
     - hold
   * - address (``A_ADDR``, ``B_ADDR``)
     - all four
     - -0.5965
     - 0.8488
   * - write data (``A_DIN``)
     - RM_IHPSG13_2P_256x32_c2_bm_bist, on ``sample_clk``
     - -0.8030
     - 0.9775
   * - write data (``A_DIN``)
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - -0.7690
     - 0.9922
   * - write data (``A_DIN``)
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - -0.7683
     - 0.9915
   * - write data (``A_DIN``)
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - -0.8553
     - 1.0204
   * - memory enable (``MEN``)
     - all four
     - 0.4465
     - 0.3762
   * - write enable (``WEN``)
     - all four
     - 0.4387
     - 0.3762
   * - read enable (``REN``)
     - all four
     - 0.1223
     - 0.4074

Over the pin slews from 0.0616 to 0.1072 ns the address setup lies between
-0.60 and -0.78 ns and the write data setup between -0.77 and -0.95 ns. With
the clock 0.30 ns early an address still has about 0.64 ns more of the period
than a path into a scan register, and write data more again. The enables have a
positive setup of up to 0.45 ns, so their paths have about 0.4 ns less than a
path into a scan register. They are timed like any other path.

On the hold side the lead helps. A write needs its address and data held about
0.85 to 1.02 ns after the edge at the macro. With the lead that hold ends
0.30 ns sooner after the edge at the registers that launch them, which takes
that much hold padding off the write paths. The capture memory's write side
is not led and keeps its hold.

Reset bound
~~~~~~~~~~~

The release of a reset must reach every reset synchronizer within 4.8 ns of
its port in the functional mode. The bound comes from the same rule as in the
137.5 MHz grade (see Clocks, resets and modes). The bound, the spread of up to
1.2 ns in clock arrival between synchronizers and the 0.22 ns of setup
uncertainty must fit in one core period, which allows 6.25 - 1.2 - 0.22 =
4.83 ns. The 5.0 ns of the 137.5 MHz grade would take 6.42 ns and could let
two synchronizers release a cycle apart while every check passes.

.. list-table:: Reset bounds of the 160 MHz grade
   :header-rows: 1

   * - part
     - functional mode
     - scan shift
     - release 1.4, functional mode
   * - top level, from a reset port to a partition's reset pin
     - 2.8 ns
     - 3.0 ns
     - 2.289 ns
   * - partition, from its reset pin to its synchronizers, and in shift to
       every flop
     - 2.0 ns
     - 7.0 ns
     - 1.432 ns
   * - whole block
     - 4.8 ns
     - 10.0 ns
     -

Release 1.4's reset paths fit both shares of the grade. The top level's own
synchronizers take the whole 4.8 ns from the ports.

Reset length
~~~~~~~~~~~~

Each reset must be held low for at least 4 periods of ``sample_clk`` (131 ns)
in both grades, with both clocks running. At 6.25 ns that is
4 x 32.552 / 6.25 = 20.8, so **21 core cycles**. If you count the reset in core
cycles, count 21 for the 160 MHz grade. The 18 core cycles of the 137.5 MHz
grade last only 112.5 ns at 6.25 ns.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition's core interface keeps the top level's share of the period in
ns, derived from the grade's own top level. There the wires from the top
level's registers took at most 1.40 ns to the statistics request and address
and 1.35 ns to ``cfg_hold`` and ``cfg_restart``, and 1.39 ns from the
partition's outputs to the top level's registers, all measured from the mean
clock arrival at the slow corner. ``cfg_enable`` and ``cfg_period`` come from
the register port across the die and took up to 2.44 ns.

.. list-table:: Top level's share at the partition's core interface
   :header-rows: 1

   * - pins
     - 137.5 MHz grade
     - 160 MHz grade
   * - ``cfg_enable``, ``cfg_period``
     - 2.0 ns
     - 2.6 ns
   * - other inputs (``cfg_hold``, ``cfg_restart``, ``stat_req``,
       ``stat_addr``)
     - 2.0 ns
     - 2.0 ns
   * - outputs (``sts_*``, ``stat_ack``, ``stat_rdata``, ``stat_count``)
     - 2.0 ns
     - 2.0 ns

Layout of the grade
~~~~~~~~~~~~~~~~~~~

The grade keeps the floorplan, the partition slots, the clock trunk and the
power grid of the 137.5 MHz grade. It differs where its trial asked for it:

* The partition keeps its released outline at 52.3 % starting utilization,
  since its synthesis is 1.5 % larger.
* The top level is synthesized at high effort. At the default effort its
  solver paths came out of synthesis at the edge of the period and, depending
  on the partition's views, as a netlist 1,100 cells larger that overflowed
  global routing.
* The top level places at a density of 0.66, as the 137.5 MHz grade does
  from release 1.7 on (0.62 before), and at most 30 %
  of the corner where the band above the bottom partitions meets the channel
  between channels 0 and 1 is filled, where the grade's first routes left most
  of the router's markers.
* Every port of the top level is placed as in release 1.3's final layout.
* The top level's tree below the trunk takes drive-8 buffers alone.
* Every memory clock is taken early, as described above.
* Before any other change, the top level's ECO gives the pads in front of the
  trunk's branch heads the drives that bring the bottom band's and channel 2's
  port branches to the region's mean register arrival on the route stage's
  extraction. The tree stage pads every branch to one arrival on placement
  estimates, and the routed leaf trees of those two narrow bands come later
  than their estimates.
* After setup repair, the ECO balances the core clock's register arrivals on
  the extracted wires, by the drive of the tree buffers and by pads, toward a
  window of 0.15 ns, and then moves the clocks of the worst paths' capture
  registers later and of their launch registers earlier toward 0.20 ns of
  setup, inside the balanced range. At 6.25 ns the solver's and the register
  port's worst paths need that skew. No move touches a buffer whose input net
  has over 500 um of wire, because the nets of a changed buffer are routed
  again and a long clock net comes out of that with other delays.

Power
~~~~~

At the same energy per core cycle the power scales with the clock, so the
workload's peak window takes about 95 mW at 160 MHz against 81.74 mW at
137.5 MHz (release 1.3). The grade's power must stay below 100 mW, which is
release 1.3's energy per core cycle with 5 % added
(81.74 x 160 / 137.5 x 1.05 = 99.9 mW). The limits of the grid are those of
the 137.5 MHz grade (Sorgue-IQE power grid, section Peak load). The static drop
at peak is at most 1.0 % at the top level and 0.6 % in a channel, and the
current density at 1.25 times peak stays under 70 % of the technology LEF's
limit.

Rectangle derivative
--------------------

A second chip takes the block with its correction filter beside the block's
right edge, so its floorplan has room for a rectangle and not for an L. The
rectangle derivative, ``sorgue_iqe_rect``, is the top level laid out again as
a rectangle with no more area than the L. It has revision 2's function and
testbench, the 137.5 MHz clock, every port budget and target of the released
top level, and the four released ``iqe_channel`` partitions of release 1.4,
used through their abstract, stream and timing views as they are, with their
pins where they are. Only the outline, the places of the partitions, memories,
pins and supply taps, the clock trunk and the top level's grid differ. You
build it with ``make layout-rect`` and sign it off with ``make signoff-rect``;
every top-level target also runs on it with ``DERIVATIVE=rect`` (for example
``make DERIVATIVE=rect place-top``).

Outline
~~~~~~~

The four partitions stand two by two around a cross-shaped region of the top
level: a column between the left and the right pair, and an arm between the
lower and the upper pair. The floorplan script derives every size from the
partition's outline, the memory and the bands, in this order:

.. list-table:: Sizes of the rectangle
   :header-rows: 1

   * - size
     - derivation
     - value
   * - partition
     - the abstract's outline
     - 1,157.76 x 873.18 um
   * - margins
     - left, right and top edge
     - 19.68 um
   * - bottom band
     - three rows of sample registers, three of port buffers and a
       TopMetal2 pair, as in the L
     - 50.40 um
   * - arm B
     - the memory (118.78 um) with its pin band (40 um), three rows for the
       wires that pass it (11.34 um) and a 5 um halo each side, rounded up to
       the 0.42 um grid
     - 180.18 um
   * - height H
     - 50.40 + 2 x 873.18 + B + 19.68
     - 1,996.62 um
   * - column C
     - the L's area (3,755.52 x 1,947.96 um less the notch's quarter,
       5,486,702 um2) over H, less the margins and two partitions, rounded
       down to 0.48 um
     - 392.64 um
   * - width W
     - 2 x 19.68 + 2 x 1,157.76 + C
     - 2,747.52 um
   * - area
     - W x H, at most the specification's 5,490,000 um2
     - 5,485,753 um2

The column must also let the top level's TopMetal1 pairs, which stand 2 um
into each free gap of the unmirrored partitions at their pitch of 100.8 um,
fall inside the free gaps of the mirrored ones, so that no pair crossing the
arm or the bottom band meets a strap of the other net. The script narrows the
column by 0.48 um steps until they do. At 392.64 um they fall 53.68 um into the
mirrored gaps, which take them up to 70.2 um in, so the column keeps its full
width.

Slots and ports
~~~~~~~~~~~~~~~

.. list-table:: Partition slots
   :header-rows: 1

   * - partition
     - slot
     - orientation
     - lower-left corner
   * - ``u_channel0``
     - lower left
     - R0
     - (19.68, 50.40)
   * - ``u_channel1``
     - lower right
     - MY
     - (1,570.08, 50.40)
   * - ``u_channel3``
     - upper left
     - R0
     - (19.68, 1,103.76)
   * - ``u_channel2``
     - upper right
     - MY
     - (1,570.08, 1,103.76)

A partition's statistics port, its configuration and status pins and its
``core_clk`` pin lie on its right edge in R0, from 437 to 553 um above its lower
edge (the address pins up to 850 um). With the right pair mirrored, every one
of them faces the column, so no two statistics ports share a channel, which
the L could not avoid. Placement puts the ends of the statistics pipelines,
the solver and most of the register port's and the tap link's logic in the
column and beside it in the arm. The lower pair's ports are 320 to 430 um below
the arm and the upper pair's 440 to 550 um above it. Channel 3's statistics pipeline has one stage in the RTL
(channels 0 to 2 have two), and its wires in the column are shorter than in the
L. The upper pair in MX and R180, with a top band, was the plan's alternative
for the case that these wires or the column's congestion could not close; the
first trial closed without it (release record 1.6).

The estimate memory lies in the arm left of channel 3's sample registers,
towards the register port, and the tap memory right of channel 2's, towards
the tap link. Both stand upright in R0 with their pins facing down onto a band
of rows 40 um deep, and each stands beside, not under, the sample pins of the
partition above it, 10 um from the span of that partition's sample registers.
The floorplan fixes each memory's read registers in the band's two rows next to
the memory, each at the x of the output pin that it takes. The address and
write registers are left to placement: fixed at the pins, the solver's tap
data register stood 700 to 1,200 um from its logic and missed setup, while the
path from it into the memory keeps about 3 ns.

The register port's output registers stand at the left edge and the tap link's
at the right edge, in the arm's rows nearest their pins, filled from the edge
inwards up to 80 um deep, beside the memories.

Each partition's sample registers stand under the pins that they drive: the
lower pair's in the bottom band's three rows, the upper pair's in eight rows at
the top of the arm, so that they take about 80 um of the arm's length.

.. list-table:: Pins of the rectangle
   :header-rows: 1

   * - edge
     - pins
   * - bottom
     - ``rx_*``, ``scan_*``, ``sample_clk``, ``sample_rst_n``, ``scan_en``,
       ``test_mode``: channels 0 and 1's under their partitions' own sample
       pins, channels 3 and 2's under the left and right halves of the column,
       and the shared pins at the column's centre
   * - left, within the arm's height
     - ``core_clk``, ``core_rst_n``, ``reg_*``
   * - right, within the arm's height
     - ``tap_*``
   * - top
     - none

The upper pair's sample and scan wires run up the column from the bottom edge
to their registers in the arm. The sample inputs have 13.0 ns of the
32.552 ns sample period from the port, so their length is free.

Clock distribution
~~~~~~~~~~~~~~~~~~

The rules of the released top level hold (section Clock trees): clock gates are
planned sinks of their tap, the memories' clocks are taken from register
leaves, ``core_clk`` reaches every partition pin at most 0.45 ns after
``sample_clk``, and the register spread at the slow corner on the final
extraction is at most 0.20 ns, which ``make signoff`` holds.

``core_clk`` enters on the left edge at the arm. Its trunk runs along the arm in
the rows under the estimate memory's pin band to a repeater halfway, and on to
a centre at the crossing of the column and the arm. From the centre, branch
heads one row apart feed the column's leaf tree, two drivers halfway along the
left and the right half of the arm, a driver at the foot of the column for the
bottom band where it has sinks, and two feeds to the partition pins, one for
the lower pair and one for the upper pair, whose pins face each other across
the column, 553.14 um above each partition's lower edge. Each branch is padded
at its head to the latest one, a partition pin to the common arrival less its
view's insertion delay. The trunk's nets keep to Metal5 and TopMetal1.

``sample_clk`` enters at the bottom edge under the column's centre and gets one
driver at the centre of each partition's sample registers, fed from the pin on
the trunk's layers, with the partition's sample pin on that driver's tree.

Grid
~~~~

The partition's grid is as released. The top level runs TopMetal2 straps
across the whole rectangle and TopMetal1 pairs in its region and over the
partitions on the tracks that they keep free, and each rail enters at five
TopMetal2 taps: three on the bottom edge at W/6, W/2 and 5W/6, and two on the
left edge at H/4 and 3H/4. The tap at W/2 stands under the column. At each
bottom point VDD stands 20 um left and VSS 20 um right of the point, the other
way round from the L, so that each VSS tap feeds the piece of the cut VSS
strap to its right. No tap lies on the right edge, where the correction
filter's grid lies, or on the top edge.
The Sorgue-IQE power grid, section Rectangle derivative, gives the straps and
the peak-load figures.

Power
-----

The block's power is the sign-off's figure over the peak window of the
testbench's workload run, in which all four channels transform and accumulate
back to back while the solver fits (``FIGURE peak_start_ns`` to
``FIGURE peak_end_ns``, 72.8 to 1,252.2 us). Release 1.1 took 105.8 mW there:
21.8 mW in each channel and 18.8 mW in the top level's own cells and memories.
The run record power-01 breaks it down by level, group and unit. Two causes
stand out. Registers are clocked in every cycle, also in cycles in which they
hold, and a flop costs about 5 uW at 137.5 MHz whether or not its value changes
(about 1.4 uW behind a closed gate). The clock trees build leaves of about four
registers, twice as many buffers as the fanout limit needs.

These rules hold from release 1.2 on. They change no function, no cycle at a
port and no register's name.

Clock gating
~~~~~~~~~~~~

A group of at least 8 register bits of one clock whose loads are rare is
placed behind a clock gate of its own. Every register of the group keeps its
load condition in its own process, so a gate only removes edges at which the
register holds its value, and the group's values in every cycle, its reset and
its scan behaviour are those of the frozen RTL. The gate's enable is taken in
the cycle before the edge at which the registers load: it is the OR of the
conditions under which the process assigns them, written with the same
signals, or a wider condition that is true whenever one of them is (a state of
the unit's sequencer together with the condition that enters it, for example).
A condition that registers an event one cycle later than the load would open
the gate one edge late. The enable is computed from registers and registered
inputs of the unit in at most a few gates, never from a memory's read data or
from logic of another clock. The gate receives the clock earlier than its
registers by the delay of the tree behind it (about 0.6 ns for 64 registers),
so the enable has that much less time than an ordinary path; the flow times
every gate's enable on the built tree, and the run record gives each level's
worst enable slack. A gate drives one tree buffer of drive 4 or 8 beside it,
never register pins or a buffer of drive 16 directly, because the gate has
drive 1 and its edge would otherwise exceed the clock slew limit. The gate is the clock gate wrapper
with ``scan_en | test_mode`` on its test input, as every gate of the frozen RTL.
A group gets a gate when its enable is on in less than half of the core cycles
of the peak window, as the project's activity probe measures it, and stays
free otherwise.

The read data register of each memory wrapper loads in the cycle after a read
and in the first cycle after its reset ends, and is gated by the same
condition. A macro sets its read data only at a clock edge with its memory and
read enables both high (with the write enable high too it writes through), and
every wrapper drives the read enable as its enable without its write, so the
read data change only at a read and hold from one read to the next. The
register therefore holds the value that it would have loaded. The wrappers gain
an input for the test enable.

The data registers of the top level's statistics pipelines (``stat_pipe``)
load at every edge of their gate, whose enable is the stage's valid input,
which the valid flop beside them takes at the same edge: ``in_valid`` at the
first stage and the previous stage's valid flop after that, so data and valid
move through the stage together. That flop is clocked at every edge and
nothing reads the data while it is low, so the loads that an open gate adds
reach nothing that is read. A register that must hold a value while its gate
is closed, such as a tap word waiting on the link, takes its load condition in
its own process.

.. list-table:: Gated groups
   :header-rows: 1

   * - level
     - unit
     - registers
     - enable
   * - channel
     - memory wrappers (capture, bank0, bank1, accum)
     - read data, 32, 64, 64 and 64 bits
     - a read in the previous cycle, or the first cycle after reset
   * - channel
     - ``butterfly``
     - bank write data, 128 bits
     - a loaded point, or a real or imaginary result to write
   * - channel
     - ``accumulate``
     - accumulator write data, 64 bits
     - a write of either word of a pair
   * - channel
     - ``stat_port``
     - statistics read data and count, 76 bits
     - the read data's arrival from the accumulator memory
   * - channel
     - ``frame_seq``, ``window``, ``fft_agu``
     - counters, addresses and coefficients of 8 bits or more with an enable
     - the unit's own phase (load, transform, accumulate)
   * - top
     - memory wrappers (est_mem, tap_mem)
     - read data, 48 bits each
     - as in the channel
   * - top
     - ``solver`` with ``solver_cmac`` and ``solver_divider``
     - accumulators, divider registers, pair, estimate, weight and fit
       registers, in groups by the states of the solver's sequencer that load
       them
     - those states, or the multiply-accumulate and divide steps that load them
   * - top
     - ``reg_if``
     - read data, 32 bits
     - a finished read or the acknowledge, after which the register returns
       to zero; the edges removed would load zero over zero

The groups and enables that were built are listed, with their measured duty,
in the run record of release 1.2. Five groups gated before the freeze were held
by their gates alone: the register port's request, CONTROL and THRESHOLD
registers and the statistics reader's two reply registers. They loaded at every
edge while ``test_mode`` held the gates open, and now take their load condition
in their own process too.

Sequential equivalence with the frozen RTL is proved for every module that
changed, because the sign-off's equivalence checks compare netlists with the
new RTL alone (section Sequential equivalence against the frozen RTL of the
project's own check guide). The proofs are unbounded, and those over the
solver's wide sums run on z3 or on property-directed reachability, never on
Yices. The test enable is free in every proof except those of ``reg_if``,
``stat_client`` and the top level, which hold it low, because there the frozen
versions load at every edge while it is high. A memory wrapper is proved with one model of its macro shared by both
versions, whose read data change only at an edge with the memory and read
enables high. The activity probe checks that no gate's duty over the peak
window reaches one half, which a gate held open would break.

Clock trees
~~~~~~~~~~~

A leaf of a tree drives at most 8 register clock pins, the Liberty fanout limit,
within a span of 100 um. At the channels' register density (one register in
about 280 um2 of the core) 8 registers span about 50 um on average, so the
earlier bound of 50 um split most leaves to 3 or 4 registers. Tree buffers are
the kit's buffers of drive 4, 8 and 16, without inverters.

Each level's register spread is the difference between the latest and the
earliest late clock arrival at its own registers at the slow corner, on the
final extraction, as the project's clock spread report gives it. It must be at
most 0.15 ns in a channel and 0.20 ns at the top level, and the report fails
above either. Release 1.2 measured 0.263 and 0.764 ns (run signoff-04).

At the top level most of release 1.2's spread came after the tree stage, where
the tree stood at 0.236 ns. Its latest registers were free ones, not the gated
groups: the tree builder had fed the bottom band from the band above channel 1,
and that net was routed around channel 1 through the channel between channels 0
and 1, which took 0.77 ns for a stage that placement estimated at 0.31 ns. From
release 1.3 on the core clock is a planned distribution (the Sorgue-IQE
top-level floorplan, section Clock distribution). A trunk runs from the
``core_clk`` pin to a centre beside the inner corner, and each group of sinks
has a tap on its own side of the partitions, so that no clock net crosses one.
The tree builder builds only the leaf trees below the taps. The plan is:

* each clock gate stands at the centre of the registers that it drives, its
  subtree is built first, and the gate is a sink of its group's tap whose
  insertion delay is its own and its subtree's, so the tree builder feeds it
  that much earlier on the same tree as the free registers beside it;
* each partition's ``core_clk`` pin has a feed from the centre, padded so that
  the pin takes the clock the partition view's insertion delay (read from the
  view at the edge that the pin has) before the top level's registers;
* each branch is padded at its head with buffers of drive 4 to the common
  arrival at the slow corner, and single pads or heads then take drive 1 or 8
  until every branch lies within about 25 ps of it;
* the sample clock gets a tap for each partition's sample registers, whose
  driver stands at their centre and whose feed runs from the pin, padded in
  the same way; each partition's sample pin is a sink of its group's tap;
* ``core_clk`` reaches each partition pin at most 0.45 ns after ``sample_clk``
  at the slow corner, the skew that the channel's shift constraints cover with
  their 0.50 ns hold uncertainty from ``sample_clk`` to ``core_clk``, and the
  clock spread report fails past it;
* the trunk's cells and pads are fixed, and no later repair sizes, moves or
  buffers them.

After setup repair the top level's ECO evens out the core clock's register
arrivals on the extracted wires, by the drive of the tree buffers below the
trunk and by pads, toward a window of 0.15 ns midway between the earliest and
the latest, in two rounds (section Layout of the grade gives the guards). Routing
the changed clock nets moves their branches by some 0.03 ns, so on the final
extraction the L's ECO balances again while the spread is over 0.18 ns, at
most twice. The 160 MHz grade's and the rectangle's balance after setup
repair alone, and their rounds on the final extraction repair setup. The
160 MHz grade's ECO first brings the trunk's branches to one mean arrival on
the extraction (section Layout of the grade).

Both levels extract, and run their ECO, with the kit's cut resistance, as the
sign-off does. At the top level the clock tree stage, the route stage and the
ECO estimate clock nets with the kit's cut resistance as well, and the trunk's
long nets on the layers that the router keeps them on (Metal5 along x and
TopMetal1 along y), while signal nets keep the platform's values (a tenth of the
kit's cut resistance). A placement estimate prices a 1,580 um trunk net on the
platform's mean layer at 0.6 ns with a 1.1 ns edge, about four times what it
has on its own layers. Signal nets keep the platform's values because on the
kit's values the top level's global routes read the reset's far branches late,
and hold repair padded the reset's trunk by 0.64 ns, which took the reset's
recovery to 0.03 ns (runs power-02 and power-03).

In the channel the tree builder's own tree had three faults (run signoff-04):
the accumulator memory's read gate hung on a net from above the memory stack
that was routed 1,868 um round its end, so that group came out 0.16 ns late;
the flow resized 17 drive-16 buffers behind gates to drive 8 after the tree had
been balanced, which made the statistics port and the multiplier datapath early;
and the gated trees' upper nets were routed without the clock's wiring rule and
came out of extraction up to 1.5 times as heavy as estimated. The channel's
tree therefore roots each gated tree at drive 8, gives every clock net above the
leaves the wiring rule, moves a gate whose registers lie on both sides of the
memories to the open end of the stack, and balances the built tree by the
buffers' drives and by moving leaves to a net of the same tree within 150 um,
never across a memory, on estimates with the kit's cut resistance. No delay
cell is put on a data path.

After the ECO, hold cells that no path needs on the final extraction are taken
out one at a time at both levels, as in release 1.2 (the floorplan's section
Region fill).

RTL freeze
----------

The RTL is frozen at commit 481d2a8, after the whole sign-off of both levels had
run on it and the testbench's coverage had passed (90 % of lines and branches,
no exclusion). The frozen outline is an L of 3,755.52 x 1,947.96 um, a bounding
box of 7,315,603 um2 as the sign-off command reports it (die_area_um2), less
its upper-right quadrant of 1,828,901 um2. The own floorplan checks measure
82.7 % of the L filled by cells, memories and the partitions' outlines, 57.0 %
of the rows in the top level's region, and 52.1 % of a partition's core
(cells, at the size of their scan twins, and memories) at its global
placement. A later RTL change needs a reason from a report, a review or a
failing test, and is recorded in the runs.

.. list-table:: Changes after the freeze
   :header-rows: 1

   * - release
     - change
     - reason
   * - 1.2
     - Clock gates in front of register groups that load rarely, each
       register keeping its own load condition: the memory wrappers' read
       data, the butterfly's bank write data (four gates), the accumulator's
       write data and address, the statistics port's reply, the sequencer's
       load counter and grid index, the window's index and coefficient, the
       address generator's write pair and held bin; at the top level the
       multiply-accumulate unit's four accumulators, the divider's step and
       operands, thirteen groups of the solver and the register port's read
       data. New ``test_enable`` inputs on the wrappers, ``window``,
       ``fft_agu``, ``stat_port``, ``solver``, ``solver_cmac`` and
       ``solver_divider``.
     - Run power-01: 933 registers of each channel and 1,853 of the top level
       were clocked in every cycle, about 5.4 and 10.2 mW, most of them
       holding. Every changed module is proved sequentially equal to its
       frozen version, and no cycle at a port moves.
   * - 1.2
     - Own load conditions for the register port's request, CONTROL and
       THRESHOLD registers and for the statistics reader's two reply
       registers, which their clock gates alone held since release 1.0.
     - Testbench run gates_open: with ``test_mode`` high and ``scan_en`` low
       these registers loaded at every edge, so CONTROL and THRESHOLD took
       the write data of every request and statistics items came from the
       wrong beat (5,348 errors in 9,049 checks, no packet). Both modules are
       proved sequentially equal to their frozen versions with the test
       enable low.
   * - 1.4
     - Revision 2 of the top level, ID ``0x49514502`` and STATUS bit 9
       ``link_waiting``, as a patch applied to copies (see Revisions).
     - A metal-only change on revision 1's released base layers. The frozen
       RTL stays as it is, and revision 2's RTL is proved equal to revision
       1's with the two reads replaced.
   * - 1.7
     - Own load conditions for ``tap_tx``'s port register (``port_load``)
       and skid register (``skid_load``), which their clock gates alone held
       since release 1.0. Every top level is laid out again.
     - Testbench run gates_open with the link stalled at random: with
       ``test_mode`` high and ``scan_en`` low a tap word waiting on the link
       took the next word at every edge (238 errors in 11,755 checks, in
       both revisions). ``tap_tx`` is proved sequentially equal to its frozen
       version with the test enable low.

Memories
--------

Every SRAM sits behind a wrapper that ties the BIST inputs off, ``A_DLY`` and
``B_DLY`` to 1 and the bit masks to write-all, and registers the read data in a
flop at the macro's pin edge, because the clock-to-output time is 5.15 to 5.26
ns at the slow corner. Every write is a whole word.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
   * - capture (each channel)
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - one frame, ``{I, Q}`` at the sample number
   * - bank0, bank1 (each channel)
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - the working frame, two points a word
   * - accum (each channel)
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 128 pair entries of two words
   * - est_mem (top)
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - word ``64 ch + p/2``: ``{gain(p even), phase(p even), gain(p odd),
       phase(p odd)}``, 12 bits each
   * - tap_mem (top)
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - words 0 to 47: taps ``{re, im}``; 64 to 191: weights of the channel
       being fitted; 192 to 255: working storage of the fit
