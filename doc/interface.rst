Interface
=========

This page gives what you see at the ports of ``corr_top`` and of each
``corr_channel`` partition, the registers behind them, the packet formats on
the fabric streams, and the outcome wherever two requests meet on one address
or resource. Every rule that the testbench checks is stated here once.

Block ports
-----------

Every port is registered inside the block. Inputs on ``clk_fab`` are taken on
the rising edge when both ``valid`` and ``ready`` are high. Once ``wav_valid``
is high, ``wav_data``, ``wav_last`` and ``wav_valid`` hold until the word is
taken. Only a reset withdraws it.

============== ====== ========= ==================================================
Port           Dir    Clock     Function
============== ====== ========= ==================================================
clk_core       in               140 MHz master clock
rst_n          in     async     Reset of the ``clk_core`` family, active low
adc_clk        out              Forwarded ``clk_smp`` (35 MHz) for the ADC
adc_data[7:0]  in     adc_clk   I on [7:4], Q on [3:0], two's complement
clk_fab        in               50 MHz fabric clock, asynchronous to the others
fab_rst_n      in     async     Reset of the ``clk_fab`` domain, active low
cfg_data[31:0] in     clk_fab   Configuration stream word
cfg_last       in     clk_fab   Last word of a configuration packet
cfg_valid      in     clk_fab   Configuration word offered
cfg_ready      out    clk_fab   Configuration word accepted
wav_data[31:0] out    clk_fab   Output stream word
wav_last       out    clk_fab   Last word of an output packet
wav_valid      out    clk_fab   Output word offered
wav_ready      in     clk_fab   Output word accepted
scan_clk       in               Scan shift clock
scan_en        in     scan_clk  Scan shift enable
test_mode      in               Test mode, static
scan_in[9:0]   in     scan_clk  Scan chain inputs
scan_out[9:0]  out    scan_clk  Scan chain outputs
============== ====== ========= ==================================================

Sample numbering
~~~~~~~~~~~~~~~~

``adc_clk`` toggles only after ``rst_n`` has been released. Count its rising
edges from the first one after the release, starting at 0. The ADC drives
sample ``k`` on ``adc_data`` after edge ``k``, within the input delay window,
and the block captures it on edge ``k+1``. Packets name samples by this
global sample number ``k`` (32 bits, wrapping).

Partition ports
---------------

All partition ports are on ``clk_core``. The divided clocks appear only as the
phase count ``ch_phase``.

=================== ==== ===========================================================
Port                Dir  Function
=================== ==== ===========================================================
clk_core            in   Partition clock
rst_n               in   Synchronized ``clk_core`` reset, active low
ch_phase[1:0]       in   ``clk_core`` cycle within the ``clk_smp`` period
smp_valid           in   Sample on ``smp_i`` and ``smp_q`` is valid
smp_i[3:0]          in   Sample I, two's complement
smp_q[3:0]          in   Sample Q, two's complement
reg_valid           in   Register write
reg_addr[9:0]       in   Register address
reg_wdata[31:0]     in   Register write data
nco_valid           in   Load both NCO words
nco_carrier[31:0]   in   Carrier NCO word, 2^-32 cycle per sample
nco_code[31:0]      in   Code NCO word, 2^-32 chip per sample
dump_start          in   Stream the finished bank
dump_ready          out  A finished bank waits
dump_valid          out  Dump word valid
dump_last           out  Last lag of the dump
dump_lag[6:0]       out  Lag of the dump word
dump_i[31:0]        out  Coherent sum I of that lag
dump_q[31:0]        out  Coherent sum Q of that lag
ch_status[7:0]      out  Channel status
scan_en             in   Scan shift enable
test_mode           in   Test mode
scan_in[1:0]        in   Scan chain inputs
scan_out[1:0]       out  Scan chain outputs
=================== ==== ===========================================================

Phase and port timing
~~~~~~~~~~~~~~~~~~~~~

``ch_phase`` is 0 in the ``clk_core`` cycle that begins with a ``clk_smp``
rising edge and counts 1, 2, 3 through the rest of the sample. Bit 0 is 0 in
the cycles that begin with a ``clk_half`` rising edge.

* ``smp_*`` changes only at the start of a phase 0 cycle. The partition takes
  it at the end of the phase 0 cycle.
* ``reg_*``, ``nco_*`` and ``dump_start`` change only at the start of a cycle
  with ``ch_phase[0]`` equal to 0 and hold for two cycles. The partition takes
  each of them once, at the end of that cycle, so a pulse of one ``clk_half``
  cycle is one request.
* While ``smp_valid``, ``reg_valid`` or ``nco_valid`` is low, the data ports
  that go with it (``smp_i`` and ``smp_q``, ``reg_addr`` and ``reg_wdata``, or
  both NCO words) can carry any value that changes only as above, because the
  partition ignores them.
* ``dump_*`` outputs and ``ch_status`` change only at the start of a cycle
  with ``ch_phase[0]`` equal to 1, halfway through a ``clk_half`` cycle. The
  top takes them at the next ``clk_half`` rising edge. No transfer between
  ``clk_core`` and a divided clock is launched on the edge that captures it,
  so a simulation without delays gives the same result as the hardware.

Channel operation
-----------------

A stopped channel holds its state and accepts configuration. Writing
``CONTROL`` with ``run`` set starts it. The partition takes the next sample
after the write as its sample 0, with the carrier phase and the code fraction
at 0, the chip counter at ``START_CHIP`` and the replica delay line cleared.

Carrier NCO and wipe-off
~~~~~~~~~~~~~~~~~~~~~~~~

The carrier phase ``theta`` is 32 bits. Sample ``n`` uses ``theta(n)``, and
``theta(n+1) = theta(n) + carrier_word`` modulo 2^32. The index
``p = theta[31:28]`` selects a table entry.

=== == == == == == == == == == == == == == == == ==
p   0  1  2  3  4  5  6  7  8  9  10 11 12 13 14 15
=== == == == == == == == == == == == == == == == ==
cos 3  3  2  1  -1 -2 -3 -3 -3 -3 -2 -1 1  2  3  3
sin 1  2  3  3  3  3  2  1  -1 -2 -3 -3 -3 -3 -2 -1
=== == == == == == == == == == == == == == == == ==

The entries are ``round(3.5 cos(2 pi (p + 0.5) / 16))`` and the same with
sine. The baseband sample is

* ``bi(n) = i(n) cos(p) + q(n) sin(p)``
* ``bq(n) = q(n) cos(p) - i(n) sin(p)``

which lies within -48 and 48 and is carried in 7 bits.

Code NCO and replica
~~~~~~~~~~~~~~~~~~~~

The chip fraction ``f`` is 32 bits and the chip counter ``c`` counts 0 to
``CODE_LENGTH - 1``. Sample ``n`` uses ``f(n)`` and ``c(n)``. Then
``f(n+1) = f(n) + code_word`` modulo 2^32, and the carry out of that sum
advances ``c`` by one, wrapping to 0 at ``CODE_LENGTH``.

Chip ``c`` is bit ``c mod 32`` of code memory word ``base + c / 32``, where
``base`` is 128 when ``CONTROL.pilot`` is set and 0 otherwise. The replica bit
of sample ``n`` is the chip bit, exclusive-ORed with ``f(n)[31]`` when
``CONTROL.boc`` is set. ``f[31]`` is the half chip, so the subcarrier is +1 in
the first half of a chip and -1 in the second. This is the sine-phased
BOC(1,1) subcarrier of "Binary-Offset-Carrier modulation techniques with
applications in satellite navigation systems", Section 2, Equation (3), with
``N_BOC1 = 2``. A replica bit of 0 stands for +1 and a bit of 1 for -1.

Correlation
~~~~~~~~~~~

With ``s`` the spacing (``CONTROL.spacing + 1`` samples), lag ``L`` of sample
``n`` correlates the baseband sample with replica ``r(n - L s)``. Replica bits
from before sample 0 are 0. Coherent interval ``m`` holds samples
``m N`` to ``m N + N - 1``, where ``N`` is ``INTERVAL``, and its sums are

* ``CI(m, L) = sum of bi(n) (1 - 2 r(n - L s))``
* ``CQ(m, L) = sum of bq(n) (1 - 2 r(n - L s))``

exactly, in 32-bit two's complement. The window and merge rule of the
partial sums changes no result. Lags run from 0 to ``LAGS - 1``.

Bank swap and dump
~~~~~~~~~~~~~~~~~~

When the last partial sums of an interval have been merged into its bank, the
banks swap and ``dump_ready`` rises. A ``dump_start`` request streams the
finished bank: ``LAGS`` words on consecutive ``clk_half`` cycles with
``dump_valid`` high, ``dump_lag`` from 0 up, and ``dump_last`` on the last.
The stream begins within 8 ``clk_half`` cycles of the request and never
stalls. ``dump_ready`` falls in the ``clk_half`` cycle after the request is
taken. A request while ``dump_ready`` is low is ignored.

A bank that has not been requested when the next swap comes is lost:
``ch_status.overrun`` is set and ``dump_ready`` stays high for the newer bank.
A stream that has begun always runs to ``dump_last``.

Conditions that the top never produces
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Some partition behaviour is defined for the partition alone. With the top in
front of the partitions no input at the block ports reaches it, so the
partition testbench (``tests/corr_channel_tb.sv``) tests it.

* The top requests every finished bank well before the next swap, so
  ``ch_status.overrun`` stays 0 at the block ports. Four channels that finish
  together at the shortest interval, with every walk-back running to lag 0,
  get their new words within the measured loop latency (see :doc:`spec`, Loop
  latency), against 4,096 cycles between swaps (testbench run
  ``test=shortest``).
* The top requests a partition only after it has received the last word of
  that partition's previous stream, so a request never waits behind a stream.
  The first word reaches the dump scheduler a fixed 3 ``clk_half`` cycles
  after the request, and the 14-cycle timeout ends only a request that a stop
  left unanswered.
* ``smp_valid`` is low only in the first sample slot after ``rst_n``, while
  every partition is stopped. The ADC interface has no valid line.
* A partition that broke the output timing of "Phase and port timing" would
  launch ``dump_*`` and ``ch_status`` on the ``clk_half`` edge that captures
  them. A simulation without delays can then give the top the same values in
  the same cycles, so the rule is checked at the partition ports, by the
  partition testbench and by the port-timing assertions in ``corr_channel``.
* The top changes every ``clk_half`` input of a partition (``nco_*``,
  ``reg_*``, ``dump_start``) only at the start of the ``clk_core`` cycle in
  which ``half_phase`` is 0, resets included, and samples ``dump_*`` and
  ``ch_status`` only on ``clk_half`` edges. Partition logic that acts in
  the other cycle as well (a register that loads in both phases, a read
  taken one cycle early) therefore gives the block ports the same values.

Loop update
~~~~~~~~~~~

``nco_valid`` loads both words whether or not the channel runs. The new words
take effect at the next sample boundary: the first sample taken after the
request steps the NCOs with them.

Channel registers
-----------------

Writes arrive on ``reg_*``. There are no reads. A channel's registers and its
code memory are written only while it is stopped. A write to them while it
runs is dropped and sets ``ch_status.dropped``. ``CONTROL`` and
``STATUS_CLEAR`` are taken at any time.

=========== ============= ============================================================
Address     Name          Fields
=========== ============= ============================================================
0x000-0x0FF CODE          Code memory word (chip ``32 k + b`` on bit ``b`` of word ``k``)
0x100       CONTROL       [0] run, [1] boc, [2] pilot, [4:3] spacing minus 1
0x101       CODE_LENGTH   [12:0] code length in chips, 1 to 4,096 (0 reads as 4,096)
0x102       INTERVAL      [17:0] samples per coherent interval (below 1,024 reads as 1,024)
0x103       START_CHIP    [11:0] chip counter at sample 0
0x104       STATUS_CLEAR  Each bit set in [7:0] clears that sticky bit of ``ch_status``
=========== ============= ============================================================

A write to ``CONTROL`` while the channel runs takes only the ``run`` bit. With
``run`` clear it stops the channel at once: the partial sums and the bank being
accumulated are discarded, and ``dump_ready`` falls. Any other address sets
``ch_status.address``.

E1 codes take 128 words: E1-B in words 0 to 127 and E1-C in words 128 to 255.
A C/A code takes words 0 to 31.

=== ========= ==================================================================
Bit Name      Meaning
=== ========= ==================================================================
0   dropped   Sticky. A write reached a running channel and was dropped
1   overrun   Sticky. A finished bank was lost at the next swap
2   address   Sticky. A write to an unknown address
3   running   The channel runs (not sticky)
7:4           0
=== ========= ==================================================================

Configuration packets
---------------------

A packet is a header word followed by ``count`` data words. The processor
marks the last word of every packet with ``cfg_last``.

========= ==========================================================================
Bits      Header field
========= ==========================================================================
[31:28]   kind: 1 channel write, 2 top write, 3 status request, others malformed
[27:26]   channel
[25:16]   first address (a top write uses [23:16])
[15:0]    count of data words
========= ==========================================================================

A channel write sends data word ``i`` to channel register ``address + i`` on
``reg_*``. A top write does the same in the top register space below.
Addresses wrap modulo 1,024 in a channel write and modulo 256 in a top write.
A status request has no data words and produces a status packet.

The decoder checks each packet against its ``cfg_last``:

* ``cfg_last`` before ``count`` data words: the words received are written and
  the ``truncated`` flag is set.
* ``count`` data words without ``cfg_last``: the rest is discarded up to and
  including the word with ``cfg_last``, and the ``overlong`` flag is set.
* an unknown kind: the packet is discarded up to ``cfg_last``, and the
  ``malformed`` flag is set.

A write of ``CONTROL`` with ``run`` set is held in the decoder, with
``cfg_ready`` low, until the top has finished cancelling that channel's work
after an earlier stop (see Stop and restart).

Top registers
-------------

Each channel ``c`` has these registers, written by a top write to channel
``c``.

======= ============== ===============================================================
Address Name           Fields
======= ============== ===============================================================
0x00    INCOH_COUNT    [15:0] coherent intervals per incoherent run (0 reads as 1)
0x01    POWER_SHIFT    [4:0] right shift of I and Q before squaring
0x02    RETRACK        [7:0] fraction, [15:8] rise, both in 1/256 of the peak
0x03    TRACK_POINT    [12:0] tracking point in 1/64 lag
0x04    DLL_GAIN       [15:0] proportional, [31:16] integral, unsigned
0x05    FLL_GAIN       [15:0] proportional, [31:16] integral, unsigned
0x06    CODE_AID       [31:0] code rate aiding, 2^-32 chip per sample
0x07    CARRIER_AID    [31:0] carrier rate aiding, 2^-32 cycle per sample
0x08    LOOP_CONTROL   [0] DLL enable, [1] FLL enable
0x09    LOOP_LOAD      Any write: clear the loop state and send the aiding words
======= ============== ===============================================================

Any other address sets the ``address`` flag of the top.

A top register written while its channel runs is used by every interval that
ends after the write. An interval that ended less than 3,000 ``clk_core``
cycles before the write may use either value.

Power and incoherent accumulation
---------------------------------

For each dumped lag, the top scales both sums with an arithmetic right shift by
``POWER_SHIFT`` and saturates them to 16-bit signed values ``Is`` and ``Qs``.
The power is ``P = Is^2 + Qs^2`` (at most 2^31, unsigned 32 bits). The
incoherent sum of a run is ``W = P`` in its first interval and
``W = min(W + P, 2^32 - 1)`` in each later one.

Retracker
---------

At the end of each incoherent run the retracker works on the finished sum
``W[0 .. LAGS-1]``.

1. The peak ``Wp`` is the largest ``W``, at lag ``Lp`` (the lowest lag on a
   tie). The threshold is ``T = (Wp * fraction) >> 8`` and the rise margin
   ``R = (Wp * rise) >> 8``.
2. The walk starts with ``low = W[Lp]`` and reads lags ``Lp - 1`` down to 0.
   At each lag ``l``:

   * if ``W[l] < T``, the crossing lies between ``l`` and ``l + 1`` and the
     walk ends with ``found``;
   * else if ``W[l] < low``, then ``low = W[l]``;
   * else if ``W[l] > low + R``, the power has risen past a minimum, which marks
     the edge of the main lobe (a BOC side peak or noise lies beyond it). The
     walk ends with ``minimum``.

3. A walk that passes lag 0, or a peak at lag 0, ends with ``edge``.
4. On ``found``, the position in 1/64 lag is
   ``pos = 64 l + floor(64 (T - W[l]) / (W[l+1] - W[l]))``.

With ``rise`` at 0, the walk never passes a local minimum.

Loop engine
-----------

The loop engine is the only writer of the NCO words. After each coherent
interval of a running channel it computes new words, sends them on ``nco_*``
and emits a loop-state packet. Arithmetic is 32-bit two's complement modulo
2^32, and ``>>>`` is an arithmetic shift (towards minus infinity).

DLL, once per incoherent run, after the retracker:

* with the DLL enabled and ``found``: ``e = pos - TRACK_POINT``,
  ``dll_rate = dll_rate - ((e * ki) >>> 8)`` and
  ``code_word = CODE_AID + dll_rate - ((e * kp) >>> 8)``;
* otherwise the DLL coasts: ``code_word = CODE_AID + dll_rate``.

Between runs the last ``code_word`` is sent again.

FLL, after every coherent interval: the tracked lag is
``Lt = min(TRACK_POINT >> 6, LAGS - 1)``, and ``(Ic, Qc)`` are its scaled
sums ``Is`` and ``Qs``. With the FLL enabled and the previous interval's
``(Ip, Qp)`` held:

* ``cross = Ip Qc - Qp Ic`` and ``dot = Ip Ic + Qp Qc``;
* ``d = (dot >= 0 ? cross : -cross) >>> 16``;
* ``carrier_rate = carrier_rate + ((d * ki) >>> 8)`` and
  ``carrier_word = CARRIER_AID + carrier_rate + ((d * kp) >>> 8)``.

Otherwise ``carrier_word = CARRIER_AID + carrier_rate``. Either way
``(Ip, Qp)`` becomes ``(Ic, Qc)``.

``LOOP_LOAD`` clears ``dll_rate``, ``carrier_rate`` and the held ``(Ip, Qp)``,
sets ``code_word`` to ``CODE_AID``, and sends the ``CODE_AID`` and
``CARRIER_AID`` that the registers hold when the engine serves it. Requests
reach the engine in the order they arrive and are served one at a time. A
``LOOP_LOAD`` accepted within 3,000 ``clk_core`` cycles after an interval's
last sample may be served before or after that interval's update. A
``LOOP_LOAD`` that arrives while another of its channel waits is served with
it, and the packet that answers both has ``lost`` set.

Output packets
--------------

Every packet ends with ``wav_last`` on its last word. Packets leave in the
order they are completed.

Waveform packet, at the end of each incoherent run (``LAGS + 5`` words):

======== =======================================================================
Word     Contents
======== =======================================================================
0        [31:28] 0xA, [27:26] channel, [25:16] ``LAGS``, [15:0] run count
1        Global sample number of the run's last sample
2 ..     ``W[0]`` to ``W[LAGS-1]``
LAGS+2   [31] found, [30] minimum, [29] edge, [22:16] ``Lp``, [13:0] ``pos``
LAGS+3   ``Wp``
LAGS+4   [31] overwritten, [15:8] ``ch_status``, [7:0] top flags
======== =======================================================================

``overwritten`` is set when a later run wrote any of the words before the
packet read them. The packet then carries a mix of both runs.

Loop-state packet, after each loop update (8 words):

======== =================================================================================================
Word     Contents
======== =================================================================================================
0        [31:28] 0x5, [27:26] channel, [25:16] 7, [15:0] interval count
1        Global sample number of the interval's last sample
2        Global sample number of the first sample that uses the new words
3        ``code_word``
4        ``carrier_word``
5        ``dll_rate``
6        ``carrier_rate``
7        [31] DLL updated, [30] FLL updated, [29] load, [28] lost, [15:0] ``e`` (0 unless the DLL updated)
======== =================================================================================================

A loop-state packet that cannot leave before the next one of its channel is
replaced by it, and ``lost`` is set in the newer one. A loop update never waits
for the output stream.

Status packet, in answer to a status request (6 words): a header with
[31:28] 0x3 and [25:16] 5, then ``ch_status`` of channels 0 to 3, then the top
flags. Its words are those at the time the top builds the packet, after every
configuration word before the request has taken effect. Sending it clears the
top flags.

===== =========== ==========================================================
Bit   Top flag    Meaning
===== =========== ==========================================================
0     truncated   A configuration packet ended before its count
1     overlong    A configuration packet ran past its count
2     malformed   A configuration packet of unknown kind
3     address     A top write to an unknown address
4     cut         A reset cut a configuration or output packet
===== =========== ==========================================================

Shared resources
----------------

Dump scheduler
~~~~~~~~~~~~~~

The top grants one channel's dump at a time, in the order in which the
``dump_ready`` lines rose, with ties by channel number. The next grant waits
until the current channel's retracker walk-back has ended.

Incoherent memories
~~~~~~~~~~~~~~~~~~~

Channel ``c`` uses words ``128 c`` to ``128 c + LAGS - 1`` of both memories.
Each channel has a parity bit: an interval reads one memory and writes the
other, and the parity flips. The first interval of a run only writes. Each
memory has one arbiter with a fixed priority: the accumulation stream, then the
retracker walk-back, then the packetizer.

Code memory
~~~~~~~~~~~

A code load to a running channel is dropped and flagged. The replica reads the
code memory only while the channel runs.

NCO words
~~~~~~~~~

Only the loop engine drives ``nco_*``. The processor's initial words and any
override reach the partition as ``CODE_AID`` and ``CARRIER_AID`` through
``LOOP_LOAD``.

Stop and restart
~~~~~~~~~~~~~~~~

A stop cancels the channel's waiting or active dump, its retracker walk and
its pending loop update, clears its incoherent run, its loop rates and its held
``(Ip, Qp)``. A stream already begun is received to its end and discarded. A
restart is held until the cancellation is complete. Whether a stop within
3,000 ``clk_core`` cycles of a run's last sample cancels that run's waveform
packet is free.

The latency from a configuration word to its effect is not fixed. Packets name
the samples (sample 0 through the interval count and last-sample number, a
load through its apply sample).

Resets
------

``rst_n`` resets the ``clk_core``, ``clk_half`` and ``clk_smp`` domains and
``fab_rst_n`` resets the ``clk_fab`` domain. Each asserts asynchronously. The
``clk_fab`` side's view of the core is cleared by either reset as it asserts
and released through a reset synchronizer on ``clk_fab``. The ``clk_fab``
side then sees the core running once ``clk_half`` has left reset, through a
two-stage synchronizer, and the ``clk_half`` side sees the ``clk_fab`` side
running two ``clk_half`` cycles after that. Each side clears its FIFO
pointers while it does not see the other running.

* Either reset empties both FIFOs and returns the configuration decoder to
  waiting for a header.
* ``cfg_ready`` and ``wav_valid`` fall as either reset asserts.
* ``cfg_ready`` is low until both domains have left reset.
* ``wav_valid`` is low while either domain is in reset.
* ``clk_fab`` keeps one in-packet bit per stream that ``rst_n`` does not clear.
  After ``rst_n`` alone, the rest of a configuration packet that the reset cut
  is discarded up to and including its ``cfg_last``, and an output packet that
  the reset cut is closed with the abort word ``0xF0000000`` and ``wav_last``.
  The ``cut`` flag is set.
* After ``fab_rst_n`` the processor side has been reset too, and the next
  output packet starts with its header.

An access in the first cycle after a reset ends is served normally once
``cfg_ready`` is high.

Further rules
-------------

* Interval counts and run counts start at 0 for each channel after a start.
  ``pos`` is 0 unless the walk ends with ``found``. The interpolated part can
  be 64 when ``W[l+1]`` equals ``T``, so ``pos`` is then ``64 (l + 1)``.
* New NCO words apply from the step of their apply sample ``a``:
  ``theta(a+1) = theta(a) + new word``, and ``theta(a)`` itself still comes
  from the old word.
* Each channel has one waiting waveform packet. A newer run replaces it if it
  has not begun to leave, and the gap in the run count shows the loss.
* A loop-state packet caused by ``LOOP_LOAD`` carries the interval count and
  the last-sample number of the channel's latest update (0 before the first
  update after ``rst_n``), with ``load`` set in word 7. A stop does not clear
  them.
* A replacing loop-state or waveform packet takes the newest place in the
  output order.
* Top registers reset to 0. Channel registers reset to 0, so ``INTERVAL``
  reads as 1,024 and ``CODE_LENGTH`` as 4,096 until written.
* A ``CONTROL`` write with ``run`` set to a running channel is held only until
  four ``clk_half`` cycles have passed since the previous ``CONTROL`` write. A
  status request merges with an earlier one whose packet the top has not
  started, so every request is answered by a packet built after it.
* The first sample delivered to the partitions after ``rst_n`` is sample 1,
  because the capture registers first run on ``adc_clk`` edge 2.
* A ``dump_start`` taken on the edge of a bank swap is served after the swap:
  the older bank is lost with ``overrun`` set, and the request streams the
  newer bank. A second request while a stream runs waits behind it.
* A slot with ``smp_valid`` low is not a sample. The NCOs do not step, the
  interval and window counts do not advance and the delay line does not shift.
* ``START_CHIP`` must be below ``CODE_LENGTH``. ``STATUS_CLEAR`` and a new
  event of the same flag in one cycle leave the flag set.
* A loop-state packet reports the rates its update was computed with, even
  when a stop is taken before the packet leaves. The rates start again from 0
  when the channel is restarted.
