power-01: where release 1.1's power goes
========================================

Release 1.1 takes 105.79 mW over the peak window of the workload run (72.771 to
1,252.246 us, 162,194 core cycles), a workload energy of 124,776 nJ. The
figures below come from the sign-off's power step of run signoff-02 (a clean
checkout of c8ce770, the release's databases), broken down by
``scripts/power/power_record.py`` from the sign-off's per-instance table, its
gate-level activity file and the final netlists, and from the project's
activity probe (``make power-activity``) on the release's RTL in the locked
testbench's workload run. The probe dumps channel 0 and the top level's own
units; the sign-off's figures cover all four channels. Logic cells without a
unit in their name are shared out over the units whose registers they feed.

Each level by group
-------------------

.. list-table:: Sign-off power, mW (typical corner, workload activity)
   :header-rows: 1

   * - level
     - total
     - clock network
     - registers
     - logic
     - memories
     - internal
     - switching
     - leakage
   * - channel (each of four)
     - 21.755
     - 4.089
     - 8.556
     - 4.649
     - 4.460
     - 15.648
     - 6.103
     - 0.004
   * - top level's own cells and memories
     - 18.771
     - 5.921
     - 9.855
     - 2.348
     - 0.646
     - 14.031 (block)
     - 4.734 (block)
     - 0.006 (block)
   * - block
     - 105.790
     - 
     - 
     - 
     - 
     - 
     - 
     - 

Each channel by unit
--------------------

.. list-table:: Channel, mW
   :header-rows: 1

   * - unit
     - registers (bits)
     - registers
     - logic
     - memory macros
     - total
   * - working-frame memories (bank0, bank1, read data registers)
     - 128
     - 0.875
     - 0.004
     - 3.636
     - 4.515
   * - clock tree and gates (581 buffers, 5 gates)
     - 
     - 
     - 
     - 
     - 4.089
   * - four multipliers (``mult_datapath``)
     - 257
     - 1.791
     - 2.159
     - 
     - 3.950
   * - butterfly
     - 335
     - 1.770
     - 0.805
     - 
     - 2.575
   * - accumulators (``accumulate``)
     - 416
     - 1.033
     - 1.197
     - 
     - 2.231
   * - FFT address generator (``fft_agu``)
     - 134
     - 0.912
     - 0.134
     - 
     - 1.047
   * - accumulator memory and its read data register
     - 64
     - 0.388
     - 
     - 0.494
     - 0.882
   * - capture memory and its read data register
     - 32
     - 0.224
     - 
     - 0.331
     - 0.555
   * - statistics port (``stat_port``)
     - 90
     - 0.455
     - 0.018
     - 
     - 0.473
   * - window
     - 59
     - 0.388
     - 0.037
     - 
     - 0.425
   * - FFT sequencer (``frame_seq``)
     - 134
     - 0.356
     - 0.007
     - 
     - 0.363
   * - capture
     - 119
     - 0.207
     - 0.013
     - 
     - 0.219
   * - hold cells (862)
     - 
     - 
     - 0.159
     - 
     - 0.159
   * - port register slice, reset synchronizers, spares, scan and test logic
     - 31
     - 0.157
     - 0.117
     - 
     - 0.274

The top level by unit
---------------------

.. list-table:: Top level's own, mW
   :header-rows: 1

   * - unit
     - registers (bits)
     - registers
     - logic
     - memory macros
     - total
   * - solver, estimates and fit (``solver`` with its multiply-accumulate, divider and angle units)
     - 1,299
     - 7.115
     - 2.093
     - 
     - 9.208
   * - clock tree and gates (883 buffers, 23 gates)
     - 
     - 
     - 
     - 
     - 5.921
   * - channel links (four, the registers at the partitions' pins and the statistics pipelines)
     - 935
     - 1.602
     - 0.102
     - 
     - 1.704
   * - tap memory and its read data register
     - 48
     - 0.262
     - 0.005
     - 0.491
     - 0.759
   * - register port (``reg_if``)
     - 153
     - 0.394
     - 0.031
     - 
     - 0.425
   * - estimate memory and its read data register
     - 48
     - 0.244
     - 0.002
     - 0.155
     - 0.401
   * - statistics reader
     - 306
     - 0.156
     - 0.008
     - 
     - 0.164
   * - hold cells (1,736)
     - 
     - 
     - 0.065
     - 
     - 0.065
   * - tap link (``tap_tx``)
     - 70
     - 0.018
     - 0.007
     - 
     - 0.026
   * - spares, reset synchronizers, scan and test logic
     - 13
     - 0.063
     - 0.034
     - 
     - 0.097

Clock network
-------------

.. list-table:: Clock network
   :header-rows: 1

   * - level
     - tree buffers (drive 4 / 8 / 16)
     - tree power (mW)
     - registers behind a gate
     - registers clocked every cycle
     - their clock pins (mW, about)
   * - channel
     - 521 / 51 / 9
     - 4.065
     - 866 (5 gates)
     - 933
     - 5.40
   * - top level
     - 823 / 37 / 23
     - 5.873
     - 1,019 (23 gates)
     - 1,853
     - 10.24

A register clocked in every cycle whose data do not move costs about 5.8 uW in
a channel and 5.5 uW at the top level (the median internal power of such
registers in the sign-off's table); behind a gate that is mostly closed it
costs about 1.4 uW. The channel's tree builds leaves of 3.8 registers on
average (453 leaf buffers for 1,700 core clock pins), where the Liberty
fanout limit allows 8: the leaves' span was bounded to 50 um, and 8 registers
span about that much at the channel's register density.

.. list-table:: Clock gates of release 1.1, duty over the window (probe)
   :header-rows: 1

   * - gate
     - registers
     - enable on
   * - channel ``u_mult_datapath`` operand and product
     - 128 and 128
     - 67.1 %
   * - channel ``u_butterfly.u_pipeline_gate``
     - 207
     - 46.9 %
   * - channel ``u_accumulate.u_pass_gate``
     - 330
     - 22.5 %
   * - channel ``u_frame_seq.u_status_gate``
     - 73
     - 0.04 %
   * - top ``u_reg_if`` request, control, threshold
     - 45, 13, 32
     - 3.4 %, 0, 0
   * - top statistics reader clients (four)
     - 76 or 64
     - 0.6 %
   * - top link pipes (14)
     - 76 or 7
     - 0.3 to 0.6 %
   * - top ``u_tap_tx`` port and skid
     - 34 and 34
     - 0.06 %, 0

Memories
--------

.. list-table:: Accesses over the window (probe, channel 0 and the top level)
   :header-rows: 1

   * - memory
     - enabled
     - reads
     - writes
     - per accumulated frame or solver service
     - the function needs
   * - bank0, bank1 (each)
     - 53.2 %
     - 45,317
     - 40,896
     - 638 reads, 576 writes a frame
     - 576 reads, 576 writes (8 stages of 64 and 64, the load's 64 writes, 64 reads of the frame's bins)
   * - accumulator memory
     - 22.7 %
     - 18,938
     - 17,925
     - 267 reads, 253 writes a frame
     - 256 and 256 a frame, and the statistics reads of each period
   * - capture memory, write side (sample clock)
     - 49.8 %
     - 0
     - 18,058
     - 254 writes a frame
     - 256
   * - capture memory, read side
     - 11.2 %
     - 18,176
     - 0
     - 256 reads a frame
     - 256
   * - estimate memory
     - 4.4 %
     - 6,656
     - 514
     - 740 reads, 57 writes a service
     - reads by register read-back and the fit
   * - tap memory
     - 13.6 %
     - 19,712
     - 2,387
     - 2,190 reads, 265 writes a service
     - the fit's working storage and weights

Every macro is enabled only for an access, and its power follows its
accesses: the kit's model draws no clock power without the memory enable. The
one access that the function does not need is the second read of a bank word
in the accumulate phase: the mirror pairs' bins are read one at a time, so
about 62 of a bank's 638 reads a frame fetch a word already read for the
other bin of a pair (about 0.3 mW a channel). Pairing the bins of one word
would change the accumulate phase's schedule and is not taken up in release
1.2. The read data register of every wrapper loads in every cycle, though
the macro's output moves only after a read: 224 register bits a channel and
96 at the top level clock in cycles without new data.

Work and idle switching
-----------------------

.. list-table:: Register toggles over the window (probe)
   :header-rows: 1

   * - unit
     - bits
     - toggles
     - busy
     - toggles without work
   * - capture (sample clock)
     - 119
     - 998,586
     - 50.0 %
     - 33.4 %, the sample input registers and sample counter, which run on every valid sample
   * - FFT sequencer
     - 134
     - 399,256
     - 80.9 %
     - 15.5 %, the frame cycle counter
   * - window, FFT address generator, butterfly, multipliers, accumulators, statistics port
     - 1,291
     - 26,488,422
     - 11 to 80 %
     - under 0.1 %
   * - channel links, register port, statistics reader, solver, tap link
     - 1,814
     - 10,412,000
     - 0.1 to 100 %
     - under 0.1 %

Of the 43.1 million register toggles in the window, 0.9 % fall while a unit
has no work. The butterfly switches only while it transforms: every frame
that it transforms is accumulated (the sequencer leaves the load for idle only
when the acknowledge falls, before the transform starts, and a transform
always goes on to its accumulate pass), so no frame's switching is wasted. A
frame accumulated while the solver reads its channel enters only the pairs not
yet read, 5.5 % of the butterfly's toggles weighted by the pairs lost.

The power therefore goes to registers that are clocked, not to data that move
without work: 933 registers a channel and 1,853 at the top level are clocked
in every cycle, most of them holding, about 5.4 and 10.2 mW, and the trees
that clock them, 4.1 and 5.9 mW. These are the causes that release 1.2 takes
up, largest first: registers clocked while they hold (gating of the groups
that the specification's section Clock gating lists), the trees' leaf size,
and the memory wrappers' read data registers.

Port registers of the top level
-------------------------------

The sign-off's clock check counts 128 core clock port registers in release
1.1 and 131 in release 1.0 on the same RTL. The sign-off counts the registers
at the ends of every constrained port path, and the scan ports keep the core
interface's budget in functional mode, so the first and last flop of each
top-level chain count too. The chains are stitched by location at global
placement, and release 1.1's new placement moved their ends: the 166 registers
at the functional ports are the same in both releases, while in release 1.1
three chain ends fall on registers that are functional port registers anyway
(``u_tap_tx.tap_data[26]`` at the start of chain 3, ``u_reg_if.reg_rdata[12]``
at the start of chain 4 and ``u_tap_tx.skid_valid`` at the end of chain 2).
The count is right for each layout.

What was not run
----------------

The probe dumps channel 0 alone; channels 1 to 3 run the same workload with
their own data. Its toggles are those of RTL registers without delays, and
leave out glitches, clock trees and the macros' insides. Power by unit rests
on the sign-off's instance table, in which a logic cell is shared out by the
registers that it feeds, so a unit's logic figure is an estimate.
