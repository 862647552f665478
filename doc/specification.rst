Zenith-ICAL specification
=========================

Zenith-ICAL corrects the 16 sub-DACs of a four-channel, four-way interleaved
transmit DAC and tracks their mismatch. Sixteen transmit lanes apply gain,
offset and a Walsh-coded pilot to every sample at 1.475 GHz (1.6 GHz in the
speed grade of release 1.3, see *1.6 GHz speed grade*). A fold unit
averages the observation ADC's record of the transmitted signal, despread
engines correlate the record with each sub-DAC's code, and a tracker runs a
Kalman update for each sub-DAC. The tracker returns gain and offset to the
lanes, and skew and delay trim words to the DAC's analog timing. A register
ring sets the loop up and reads its state back.

The block is one flat level, ``zenith_ical``, on ASAP7, timed at SS 0.63 V
100 C and at FF. Everything seen at the ports and registers is given in the
interface document (*Zenith-ICAL interface*). This document gives the
arithmetic, the timing of every internal event that an output depends on,
and the sizes and margins of the implementation.

Notation
--------

All numbers are two's complement unless marked unsigned. ``a >>> n`` is an
arithmetic shift right (rounding toward minus infinity). ``sat_n(v)`` clamps
``v`` to the range of an ``n``-bit signed number. ``parity(v)`` is the XOR of
the bits of ``v``. Tracker values are 24-bit signed numbers with 16 fraction
bits (Q8.16, so 1.0 is 65536), unless stated otherwise. Two helper operations
are used throughout the tracker:

- ``mulq(a, b) = sat_24((a * b) >>> 16)``, the product of two Q8.16 numbers.
- ``divq(n, d)``: the quotient ``n / d`` truncated toward zero and then
  saturated with ``sat_24``. ``n`` is at most 56 bits signed, ``d`` at most
  32 bits and greater than zero. Where ``d`` could be zero or negative the
  text says what is done instead.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Logic
   * - clk_tx
     - port
     - 677.966 ps
     - lanes, chip counter, divider phase, working coefficients, transmit
       slot sums, dac_phase
   * - clk_div2
     - clk_tx gated every second cycle
     - 1355.932 ps
     - observation register, fold unit, fold buffers
   * - clk_div4
     - clk_tx gated every fourth cycle
     - 2711.864 ps
     - despread scheduler and engines, write sequencer, accumulator
       memories, tracker and its memories, register file, coefficient and
       trim staging, trim outputs
   * - clk_ring
     - port
     - 10 ns
     - ring node, asynchronous to all other clocks
   * - clk_scan
     - port
     - 10 ns
     - every flop, in scan shift only

The divided clocks are made by two clock gates on the root of clk_tx. A 2-bit
phase counter on clk_tx (``phase``) enables the clk_div2 gate in the cycles
before phase 0 and phase 2, and the clk_div4 gate in the cycle before phase
0. The divided clocks therefore rise together on every clk_tx edge at which
``phase`` becomes 0, and clk_div2 also rises when ``phase`` becomes 2. Their
high time is one clk_tx high phase. The timing constraints create clk_div2
and clk_div4 as generated clocks on the gate outputs, with edges 1, 2, 5 and
1, 2, 9 of clk_tx.

This replaces the divide-by-flop of the first plan. A gate whose enable is
forced on while the clk_tx family is in reset gives the divided domains a
clock edge in every clk_tx cycle of the reset, from a definite enable, so
that their synchronous resets act even in a four-state simulation that starts
unknown (see design review finding DR-4).

Every transfer among clk_tx, clk_div2 and clk_div4 is a single-cycle
synchronous path at the faster clock. There is no synchronizer, false path or
multicycle path among them. A slow-to-fast transfer is loaded with an enable
in the fast cycle that follows the slow edge. A fast-to-slow transfer comes
from a register that holds its value for the whole slow cycle. Only clk_ring
crossings are asynchronous, through the ring handshake.

``dac_phase`` is two clk_tx registers beside the east-edge pins. It equals 0
in the clk_tx cycle that starts at a common rising edge of clk_div2 and
clk_div4, and counts 0, 1, 2, 3. clk_div2 rises at the start of dac_phase 0
and 2.

Modes
-----

In ``func`` mode test_mode and scan_en are 0. In ``shift`` mode both are 1:
a clock mux at each port root (clk_tx, clk_ring) selects clk_scan, the
divider gates and every functional clock gate pass their clock through the
test enable, the internal resets are held inactive and the scan chains shift
on clk_scan. test_mode is static in both modes.

Resets
------

Two resets are active low and asynchronous at the port. ``rst_n`` resets the
clk_tx family (clk_tx, clk_div2 and clk_div4 logic). ``ring_rst_n`` resets
the ring node only. Every reset is applied synchronously, since the scan
flops of ASAP7 have no asynchronous reset.

The clk_tx reset sequence is as follows.

1. ``rst_n`` passes a two-flop synchronizer on clk_tx.
2. While the synchronized reset is low, a 5-bit release counter is 0 and
   the clk_tx domain reset register is asserted. While that register is
   asserted, the phase counter is 0 and both divider gates are enabled in
   every cycle. The divided domains' reset registers assert in the same
   cycle, so every forced divided edge already sees its reset asserted.
3. Once the synchronized reset is high, the release counter counts up. When
   it reaches 16 the reset is released: the three domain resets, each a
   clk_tx register, deassert together at clk_tx edge R. If ``t`` is the
   first clk_tx edge at which rst_n is high, ``R = t + 18``. From edge R on the
   phase counter counts, with ``phase`` = 1 after edge R + 1, so that edge
   R + 4 is the first common rising edge of the divided clocks after the
   release, and the three domains act normally from R + 1, R + 2 and R + 4.

The minimum length of rst_n is 3 clk_tx cycles (2.1 ns, counted at the
port), so that the synchronizer sees it. The divided domains then get at
least 17 clock edges with their reset asserted. Every functional clock gate
(fold, despread, tracker) is enabled while its domain's reset is asserted,
so that its flops see the reset too. After the release, trim_update is 1 in
the first clk_div4 cycle (from edge R + 4) with both trim words at 0, so
that the DAC takes the reset trims. That pulse is not a commit, and the
commit count stays 0. A reset of the clk_tx family
alone clears the configuration registers, the tracker, the coefficients, the
trims and every record and set in progress. The ring node is not touched. A
ring frame addressed to the block while the clk_tx family is in reset passes
with its error status set (see the interface document).

The minimum length of ring_rst_n is 4 clk_ring cycles. A ring reset alone
clears the ring node's frame pipeline and its side of the handshake. It does
not touch the configuration or the loop. A write whose handshake had reached
the clk_div4 side before the ring reset is completed there; a write that had
not is lost. A read in flight is lost. A STATE or COV read that is waiting
for the tracker on the clk_div4 side is finished there, and its answer
acknowledges nothing; the node's next access is taken after it.

The loop's own start is not part of the reset. After the release, the
tracker's initialization sequencer writes the initial states and covariances
(224 clk_div4 cycles). The loop cannot start until it is done.

Lanes
-----

Lane ``i`` serves sub-DAC ``s = i`` (channel ``i / 4``, position
``i mod 4``) and sample ``i`` of each tx_data word (bits ``16i+15:16i``).

The lane registers its sample ``x`` (signed 16-bit) in the input port register
at clk_tx edge ``e``. The result is loaded into the DAC output register at
edge ``e + 7`` and appears on ``dac_data[14i+13:14i]``:

::

   y = sat_14(((x * g) >>> 14) + o + pilot)

``g`` is the lane's gain coefficient (unsigned 16-bit, 16384 is 1.0), ``o``
the offset coefficient (signed 9-bit, in DAC LSB), and ``pilot`` is
``+2^a`` if the chip is 0 and ``-2^a`` if the chip is 1, or 0 while the pilot
is disabled. ``a`` is the pilot exponent (0 to 7). The chip is
``parity(code_s AND k)``, with ``k`` the chip index of the sample (below).

The sample registered at edge ``e`` uses the working coefficients, pilot
setting and code held after edge ``e``. The latency is 7 for every setting and
in every cycle. While the clk_tx family is in reset the DAC output register
holds 0. After reset, ``g`` = 16384, ``o`` = 0 and the pilot is disabled.

The multiply is a radix-4 Booth tree in which the offset and pilot enter as
extra rows shifted left by 14, so that a single carry-propagate adder
remains. This gives the same result as the formula.

Chip index
----------

The chip counter is an 8-bit clk_tx counter that is 0 after edge R (the
reset release) and advances by one at every clk_tx edge, so that it is
``(t - R) mod 256`` after edge ``t``. The chip index
``k`` of a sample is the chip counter value after its input edge ``e``. One
chip is one clk_tx cycle, which is four channel samples. A pilot period is
256 chips, 1,024 channel samples, 256 clk_tx cycles, or 128 clk_div2 cycles.

Since the chip counter and ``phase`` are cleared together, the chip counter
is even at every clk_div2 edge, and a multiple of 4 at every clk_div4 edge.

The absolute chip count ``K`` used below counts clk_tx edges from R without
wrapping; only differences of ``K`` occur in the rules.

Walsh codes
-----------

Sub-DAC ``s`` has an 8-bit code ``code_s``. Its chip at index ``k`` is

::

   c_s(k) = +1 if parity(code_s AND k) = 0, else -1

and its centred difference chip is

::

   e_s(k) = (c_s((k + 1) mod 256) - c_s((k - 1) mod 256)) / 2, one of -1, 0, +1

The number of indices with ``e_s(k) != 0`` over one period is

::

   T(code) = 128 q0 + 64 q1 + 32 q2 + 16 q3 + 8 q4 + 4 q5 + 4 q6

where ``q_t`` is the parity of bits 1 to ``1 + t`` of the code. Bit 0 of the
code does not enter ``T``. ``T`` is 0 for codes 0 and 1, which carry no
timing information.

Observation and fold
--------------------

obs_data carries eight 12-bit signed samples per clk_div2 cycle (sample ``j``
in bits ``12j+11:12j``). The observation register samples it at every
clk_div2 edge. The word registered at the clk_div2 edge ``t`` after which the
chip counter is ``2w`` (``w`` = 0 to 127) is word ``w`` of the period. Its
sample ``j`` has record index ``n = 8w + j`` (0 to 1023) and absolute sample
index ``N = 4 (t - R) + j``. A sample of sub-DAC ``4c + p`` with chip index
``k`` is channel sample ``M = 4k + p`` of channel ``c``.

The fold unit writes records. A record is 16 consecutive pilot periods,
starting at a period boundary (word 0). Its word ``w`` is

::

   F[w][j] = sum over the 16 periods of sample j of word w   (16-bit signed, cannot overflow)

The first period writes the samples without reading, the others read, add
and write back. A record is written into one half of the fold buffer while
the despread engines read the other half. Half ``h`` is two 128x64 two-port
macros (samples 0 to 3 in the low macro, 4 to 7 in the high one, sample
``j`` in bits ``16(j mod 4)+15:16(j mod 4)``). Record ``r`` goes into half
``r mod 2``.

The observation mode follows ``obs_select``: 4 means the ADC sees the sum of
the four channels, 0 to 3 one channel alone. The fold unit writes records
only in sum mode.

Observation path
----------------

The tracker's measurement model assumes the following observation path, and
the testbench's plant is built the same way. Sub-DAC ``s = 4c + p`` turns its
output sequence ``y_s(k)`` (one value per chip index ``k``) into channel
sample ``4k + p`` of channel ``c``:

::

   v_c(4k + p) = G_s * (y_s(k) - tau_s * (y_s(k + 1) - y_s(k - 1)) / 2) + O_s
   tau_s       = skew_s + delay_c + (trim_skew_s + trim_delay_c) / 256

``G_s``, ``O_s`` (DAC LSB), ``skew_s`` and ``delay_c`` (clk_tx periods) are
the analog errors, and a positive ``tau`` is a late sample. The observation
ADC sample with absolute index ``N`` sees channel samples ``N - L``, where
``L`` is the path's latency in channel samples. In sum mode (obs_select 4)
the sample is ``(v_0 + v_1 + v_2 + v_3) / 16``, and with channel ``c``
selected it is ``v_c / 4``, rounded to the nearest integer (halves up) and
saturated to 12 bits. The model holds for ``|tau| < 1/8`` of a clk_tx
period after trimming.

Acquisition range. The engines despread each record at the 32 lags
``lag_base`` to ``lag_base + 31``, a window of 32 channel samples (5.4 ns).
Set the lag base so that every channel's path latency ``L`` lies in that
window. The tracker finds each channel's lag by a search over the window
(see *Lag search* under *Tracker*), so a channel anywhere in the window is
acquired at its first update from a record with valid codes, and the loop
then follows delays and skews as the lag moves with the delay state. A
channel whose samples lie outside the window is never acquired, and STATUS
shows it.

Under this model a record's phase sum at the right lag is
``256 * G_s * 2^a`` and its difference sum is ``-G_s * 2^a * tau_s * T``, and
the four slot sums of a window give ``G_s * S_tx + 4096 * O_s`` after
multiplication by 4. The tracker's measurements below invert these.

Record and window timing
------------------------

While the loop is enabled, the fold unit starts record 0 at the second
period boundary after the clk_div4 edge that follows the one at which the
loop enable acts, and record ``r + 1`` at the first
period boundary after the start of set ``r`` that is also the second
period boundary or later after commit ``r - 1`` (commit ``-1`` is the loop
enable). The whole period skipped after a change lets the observation path,
whose latency is at most 991 channel samples (the largest lag base, 960, plus 31), settle to the new settings. Set ``r`` despreads record ``r``. Set 0 starts at
the first clk_div4 edge after record 0 is complete, and each later set starts
right after the one before, with no idle cycle, so a set starts every
``128 * ceil(512 / ENGINES)`` clk_div4 cycles (4,096 at 16 engines, 3,328 at
20). The interval between two commits is the same.

A record is complete one clk_div2 edge after the period boundary that
ends it, when its last word is written, and the set that reads it starts at
the next clk_div4 edge. After record ``r + 1`` is complete, obs_select goes
from 4 to channel ``r mod 4`` at the clk_div4 edge after the record's
closing boundary. The period that starts at that boundary is the settling
period, and the next 16 periods are added into the offset window of that
channel. obs_select goes back to 4 at the window's closing boundary. Record
0 has no window. Because obs_select changes one clk_div4 cycle after the
boundary, the path has 1,008 channel samples to settle before the window,
more than its largest latency.

When the loop enable falls, a record or window in progress is abandoned and
a record waiting for its set is dropped. The set in progress finishes, and
its channels that complete while the loop enable is 0 are skipped, so the
set is committed only if the loop enable is still 1 when its channel 3
completes. A rising loop enable acts only while no record, window or set is
in progress and no commit is due, and record 0 of the new run goes into half
0.

A pilot period is 64 clk_div4 cycles, so a set is ``2 * ceil(512 / ENGINES)``
periods (52 at 20 engines) and every set starts within two clk_div4 cycles
after a period boundary ``B``. Commit ``r - 1`` comes 1,107 cycles (17
periods and 19 cycles) after set ``r`` starts, so record ``r + 1`` starts at
``B + 19`` periods, and the record, the settling period and the window (33
periods) end at ``B + 52`` periods, the boundary before set ``r + 1`` starts.
They fit in one set at every engine count, with no period to spare at 20
engines and two at 19.

Offset window
-------------

The window of channel ``c`` has four observed slot sums and four transmitted
slot sums. Its lag ``L_w = lag_base + l_w`` is fixed when obs_select
changes. ``l_w`` is the lag that the last commit put in force for the
channel: ``l_c`` of *Tracker*, computed from the delay state that the
channel's last update before that commit left and the delay trim that this
update staged (16 until the first commit after a reset). No update in
progress moves it, a search of the same channel included, so a window placed
during its own channel's update takes the lag from before that update. The
window also keeps the channel's delay trim in force at that edge, for the
check in *Measurements*. Write ``L_w = 4q + m``
(``m`` = 0 to 3). The window starts at absolute chip count ``K0``.

::

   S_obs[p] = sum of obs samples n of the window's 16 periods with (n - L_w) mod 4 = p
   S_tx[p]  = sum of the 4096 dac_data outputs of lane 4c + p whose chip index
              counts from K0 - q - (1 if m + p >= 4 else 0)

``S_obs`` is 24-bit and ``S_tx`` 26-bit, and neither can overflow. Each sum
has exactly 4,096 terms. The transmitted sums run on clk_tx near the lanes,
the observed ones in the fold unit. A window is complete when both are.
When ``L_w`` is 16 or more, the transmitted sums are final by the clk_div4
edge after the window's closing boundary, which is the edge at which the
next set starts, so a window of channel 3 collected during set ``r`` is used
by channel 3's update of set ``r``. A complete window is fresh for its channel until the tracker uses it, and a
newer window for the channel replaces an unused one.

Despread
--------

A set is 512 jobs, one for each sub-DAC ``s`` and lag ``l`` (0 to 31), in
the order ``job = 32 s + l``. The record is read once per round, one word a
clk_div4 cycle from word 0 to 127, and every engine sees the same word. In
round ``u`` engine ``t`` runs job ``u * ENGINES + t`` if that is below 512.
ENGINES can be 4 to 20, and elaboration stops on any other value. A round is
128 cycles and a set ``ceil(512 / ENGINES)`` rounds (26 at 20 engines).
Because ENGINES is at most 20, the jobs of one round belong to at most two
sub-DACs, and each engine takes the code, position and lag of its own job.
When 512 is not a multiple of ENGINES, the engines with no job in the last
round (engines 12 to 19 at 20 engines) stay idle, with their clock gated off
for that round.

Job ``(s, l)`` with lag ``L = lag_base + l`` and position ``p = s mod 4``
computes two 32-bit sums over the record's 1,024 samples:

::

   for n in 0 .. 1023 with (n - L) mod 4 = p:
       k  = ((n - L) mod 1024) >> 2
       P += c_s(k) * F[n]
       D += e_s(k) * F[n]

Neither sum can overflow. The codes, pilot exponent and lag base used are the
ones that were in force while the record was folded.

The write sequencer writes each finished job as one 64-bit word
``{D, P}`` (D in bits 63:32) into accumulator macro ``s / 2`` at address
``{s mod 2, l}``, one word a cycle in job order, and writes nothing for an
idle engine. Job ``(s, l)`` of set ``r`` is written
at most 48 clk_div4 cycles after its round ends. Sub-DAC ``s`` is complete
when its 32nd word is written. When the loop enable falls during a set, the
engines and the write sequencer still finish it, every word is written and
every sub-DAC completes, and the engine clock stops only after the last
word.

Tracker
-------

The tracker keeps four states for each sub-DAC ``s``: gain ``G`` (1.0 is
nominal), offset ``O`` (DAC LSB), skew ``S`` and channel delay ``Dl`` (both
in clk_tx periods), and a symmetric 4 x 4 covariance ``P`` stored as ten
terms (00, 01, 02, 03, 11, 12, 13, 22, 23, 33). States and covariances are
Q8.16.

Initialization. After every clk_tx family reset the initialization sequencer
writes ``G = 1.0`` and ``O = S = Dl = 0`` for every sub-DAC, and ``P`` with
1.0 on the diagonal and 0 elsewhere. The loop starts only after it is done.

Channel update. When sub-DAC ``4c + 3`` of set ``r`` is complete and the
loop enable is 1 at that clk_div4 edge (the enable that has acted, so a
rise that still waits counts as 0), channel ``c`` of set ``r`` waits for
the tracker (otherwise the channel is skipped, and a skipped channel 3 gives
no commit). The tracker updates waiting channels one at a time, in the order
in which they completed. The codes, pilot exponent and trims of the record
are copied for the channel when it completes and kept for its whole update,
also while another channel completes. An update takes at most 768 clk_div4
cycles, a lag search included. It is counted from the cycle in which the
tracker takes the channel to the cycle in which it writes the channel's
last coefficient. The sequencer's steps do not depend on the data, so an
update of an acquired channel takes 718 cycles with a window and 590
without, an acquired channel that returns to searching takes 132, and a
search takes 260. ``make check-update-cycles`` times every update of the
workload and lag_search testbench runs at 20 engines and fails if one takes
more than 768 cycles. In those runs a channel waits at most 200 cycles from
its completion to its take (channel 0, behind the commit of the set
before). A channel that completes while another is updated starts when
that update ends. The states and covariances are final when the update
ends, and a STATE or COV read that starts after that returns them. Two channels' results complete at least 6
rounds (768 cycles) apart at every engine count, so at most one channel
waits while another is updated, and channel 3's update ends before the
commit. No channel is taken between the end of channel 3's update and the
commit, so a channel of the next set that completes in that time waits for
the commit. The update reads the lag

::

   l_c = clamp(16 + ((Dl_(4c+3) + (tD_c << 8) + 8192) >>> 14), 0, 31)

from the current delay state of sub-DAC ``4c + 3`` and the delay trim
``tD_c`` that was in force during the record, so that the lag follows the
delay that the trim leaves, and then reads ``P_s``
and ``D_s``, the accumulator word at lag ``l_c`` for each of the four
sub-DACs of the channel.

Lag search. Each channel is either searching or acquired. After the
initialization every channel is searching. STATUS bit ``4 + c`` is 1 while
channel ``c`` is acquired, and it changes at the end of the channel's
update. An update of a searching channel first reads the
phase sums ``P_s(l)`` of its four sub-DACs at all 32 lags and scores each
lag with the smallest of the four, ``m(l) = min P_s(l)``. The found lag
``l*`` is the lowest lag with the largest score. The channel becomes
acquired if all four sub-DACs are valid at ``l*`` (``valid_s`` below with
``P_s = P_s(l*)``) and ``m(l*)`` is at least twice the score of every other
lag. The delay states of its four sub-DACs are then set to
``((l* - 16) << 14) - (tD_c << 8)``, with ``tD_c`` the delay trim in force
during the record, so that ``l_c = l*``. Either way the update of a
searching channel makes no measurement (it predicts and computes the
outputs from the states) and uses up a fresh window, since that window was
taken at the lag before the search. Measurements start at the channel's
next update, which keeps every update within its cycle budget. A window
placed before the commit that puts the found lag in force keeps the lag from
before the search, so its offset is measured only where that lag is the
found one (see *Measurements*).

An update of an acquired channel in which any of its four sub-DACs is not
valid makes no measurement, and the channel returns to searching. A change
of lag base or codes, or a delay state that has drifted by a whole channel
sample, therefore leads to a new search rather than to measurements at a
wrong lag.

The search needs a single clear peak. Walsh codes repeat at some whole-chip
shifts, so codes of one channel that are equal or share their low bits can
give a second peak as high as the true one, and the channel then stays
searching. With the example table of the interface and a pilot that meets the
condition below, every other lag scores at most an eighth of the true peak
for a channel inside the window, and a
channel up to 24 channel samples outside the window is not acquired.
Further out a shifted copy of a code can pass the test, so set the lag base
with every channel well inside the window. A sub-DAC on code 0 or 1 is
never valid, so its channel is never acquired.

A channel with the pilot on and valid codes is acquired in its update from
set 0 if the pilot amplitude ``2^a`` is at least a third of the transmitted
samples' rms value (for samples uniform in +-A, ``2^a >= A/6``). The
samples add to every phase sum a term whose standard deviation is about 8
times their rms value, against a peak of ``256 G 2^a``, so with a weaker
pilot the 2x rule can fail and the channel stays searching. Set 0 starts
at most 18 periods and 2 cycles after the loop enable acts, so the channel
is acquired at most that time plus one set, 48 cycles of write-out and 768
cycles of updates after the enable acts (5,298 clk_div4 cycles or 14.4 us
at 20 engines). The commit of set 0 puts its trims and coefficients into
force. The delay trim corrects at most half a clk_tx period (two channel
samples), so a channel further than that from ``lag_base + 16`` is followed
by its lag, with its delay trim at the limit.

Measurements. With ``a`` the pilot exponent and ``T_s = T(code_s)`` of the
record, and the trims ``tS_s`` and ``tD_c`` that were in force during the
record:

::

   codes_ok = no two channels have codes of the same class, where the
              class of a code is its highest set bit and code 0 is a class
              of its own
   valid_s  = (P_s >= 2^(6 + a)) and (T_s != 0) and codes_ok
   zG_s     = sat_24(P_s << (8 - a))
   tau_s    = sat_24(((l_c - 16) << 14) - divq(D_s << 24, P_s * T_s) - ((tS_s + tD_c) << 8))
   zD_c     = sat_24((tau_4c + tau_4c+1 + tau_4c+2 + tau_4c+3) >>> 2)
   zS_s     = sat_24(tau_s - zD_c)
   zO_s     = sat_24(64 * S_obs[p] - ((G_s * S_tx[p]) >>> 12))

Measurements are made only in an update of an acquired channel whose four
sub-DACs are all valid: the gain measurement for each sub-DAC, the timing
measurements (``zS`` for each sub-DAC, ``zD`` for all four), and the offset
measurement if the channel has a fresh window that was taken at the
channel's lag. That is, ``L_w`` must equal ``lag_base + l``, where
``lag_base`` is the record's and ``l`` is computed as ``l_c`` from the
current delay state and the delay trim that the window kept. So no offset is
measured from a window placed at a lag that the channel's samples did not
have: before a search, or a delay state that crossed half a channel sample,
moved the lag, or with another lag base, as across a loop disable. ``codes_ok`` is taken from the
record's codes. The rule keeps the channels' pilots apart at every lag. If
code ``a`` has a higher class ``H`` than code ``b``, flipping bit ``H`` of the
chip index flips every chip of ``a`` and, at any chip shift, no chip of
``b``, so every sum of ``a``'s chips against ``b``'s chips is zero. This holds
for the phase and the difference chips alike, and for the ``tau`` terms of
the observation path. The four sub-DACs of one channel share its lag and
stay in their own sample slots, so their codes need no class rule. An
update uses up a fresh window whether or not it measures the offset. A
window counts for an update only if it was complete before the update
started; one that completes during its own channel's update waits for that
channel's next update. In
``zO_s``, ``G_s`` is the gain state before this update. Because ``S_tx``
counts the lane outputs themselves, which carry the offset coefficient that
was in force during the window, ``zO_s`` measures the DAC's own offset and
needs no record of past coefficients.

Each sub-DAC ``s = 4c + p``, in the order p = 0, 1, 2, 3, then runs the
predict step and the measurement updates, in this order: gain, offset, skew,
delay. Sub-DAC ``4c + 3``'s delay state is the channel's delay estimate. The
other three keep their own delay states, updated from the same ``zD_c``.

Predict (once per update of a sub-DAC, also when no measurement is made):

::

   P_ii = sat_24(P_ii + Q_i)      for i = 0 .. 3

Scalar measurement update with measurement ``z``, noise ``R`` and row ``h``:
gain ``h = (1,0,0,0)``, offset ``(0,1,0,0)``, skew ``(0,0,1,0)``, delay
``(0,0,0,1)``. With ``i`` the state that ``h`` selects:

::

   y     = sat_24(z - x_i)
   S     = sat_24(P_ii + max(R, 512))           ; if S < 512 then S = 512
   inv   = divq(2^32, S)                       ; 1/S in Q8.16
   K_j   = mulq(P_ji, inv)                      for j = 0 .. 3
   x_j   = sat_24(x_j + mulq(K_j, y))           for j = 0 .. 3
   P_jk  = sat_24(P_jk - mulq(K_j, P_ik_old))   for the ten terms j <= k

``P_ik_old`` is the covariance before this scalar update. ``Q_i`` and
``R_i`` are the configuration registers of state ``i`` at the start of the
sub-DAC's update.

Outputs. After the update of sub-DAC ``s``, the tracker computes and stages:

::

   g_s  = clamp(divq(2^30, max(G_s, 1)), 0, 65535)         ; 16384 / G
   o_s  = sat_9(-((O_s * g_s + 2^29) >>> 30))                 ; -O / G
   tS_s = sat_8(-((S_s + 128) >>> 8))
   tD_c = sat_8(-((Dl_(4c+3) + 128) >>> 8))                 ; at p = 3 only

``{g_s, o_s}`` goes to lane ``s``'s staging register over the 25-bit
clk_div4 bus, and the trims into the trim staging registers. The trim LSB is
1/256 of a clk_tx period (2.65 ps). A positive trim delays the sample.

Commit. The tracker commits set ``r`` at the clk_div4 edge ``E`` that
comes exactly 1,107 cycles after set ``r`` ends (the edge at which set
``r + 1`` starts), by which time channel 3's update has always ended. The fixed count makes commits come
exactly one set apart, whatever measurements were made. At that edge: trim_skew and trim_delay take the
staged values at ``E``, trim_update is 1 in the clk_div4 cycle that starts
at ``E``, and every lane loads its working coefficient register at the first
clk_tx edge after ``E``. A commit also moves the waiting configuration set
(codes, pilot, lag base), if there is one, into force at the same clk_tx
edge. The tracker keeps the
coefficients, trims and configuration of the last two commits, so that each
record is measured against the set that was in force while it was folded.

Trim hold. In release 1.2, CONTROL bit 5 holds the trims. Release 1.1 and
its 1.6 GHz grade (release 1.3) do not store the bit. A set takes
the bit at the clk_div4 edge that ends the cycle after the tracker takes
its channel 0 (the first cycle of the lag phase), and the commit of a held set leaves trim_skew and trim_delay as
they are while the rest of the commit goes on. The staging goes on in every
set, so the first commit of a set that is not held sends the trims of the
estimates of that moment. The window lag ``l_c`` comes from the staged
delay trim (see *Offset window*), which a held commit does not put into
force, and a lag select from the trims in force cannot be made from the
spare cells. The tracker therefore keeps the hold values of the last three
sets whose channel 0 it has taken, and an update makes no offset
measurement if either of the two such sets before its own was held. While
the loop runs these are sets ``r - 1`` and ``r - 2`` of an update of set
``r``, whose window was placed after commit ``r - 2`` or ``r - 1``. A set
whose channel 0 is skipped, as when the loop enable falls, does not count. Gain and timing measurements use the record's own
trims and go on. The interface's *Trim hold* gives the cycle of effect.

The tracker's arithmetic is one pipelined multiplier, one adder and one
iterative divider, shared by all the steps above. It keeps one set of
window sums for each channel, since a channel's window can complete more
than a set before the update that uses it.

Configuration
-------------

The configuration registers (loop enable, pilot, codes, lag base, Q and R)
live in the clk_div4 domain. Ring writes reach them through the handshake.
Q and R take effect at the next sub-DAC update. Codes, pilot and lag
base are written into shadow registers. An APPLY write copies all of them
into one waiting set, which goes into force at the next commit, and a rising
loop enable (the clk_div4 edge at which it acts) puts the shadows into force
directly and drops a waiting set. Both happen only between sets, never
inside a record or a set, and the values of one set always change together.
A write that sets the loop enable moves the shadows as that same write
leaves them. A rising loop enable acts only once no record,
window or set is in progress and no commit is due (STATUS bit 1 is 0);
until then it waits. The lanes get them as synchronous transfers from
clk_div4 into clk_tx at the commit's clk_tx edge. At a rising loop enable
the lanes load the configuration that it puts into force at the first
clk_tx edge after the clk_div4 edge at which the enable acts, as at a
commit.

When the loop enable falls, no new record starts, sets in progress finish,
and the last commit stays in force.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - clk_tx stage budget at SS
     - about 440 ps of logic and wire
     - 678 ps less 20 ps uncertainty, 110 to 135 ps of scan flop clock to
       output and setup, 60 ps of skew, and the 5% derate
   * - estimate period
     - 3,328 clk_div4 cycles at 20 engines
     - ceil(512 jobs / 20 engines) = 26 rounds of 128 words
   * - tracker time per channel
     - at most 768 clk_div4 cycles (718 measured)
     - job ``128 c + 127`` ends channel ``c``, in rounds 6, 12, 19 and 25
       at 20 engines, so two channels complete at least 6 rounds apart.
       The longest update that ``make check-update-cycles`` measures is
       718 cycles (an acquired channel with a window), 50 below the bound
   * - macro area
     - 3,698 um2
     - 4 x 280.9 + 8 x 234.1 + 2 x 351.1
   * - core area at 63%
     - 20,787 um2, 176.58 x 117.72 um (436 rows), in a 183.06 x 122.04 um
       die (22,341 um2)
     - (9,284 um2 of cells + 3,698 um2 of macros) / 0.63 = 20,606 um2 from
       the synthesis at 20 engines (64,460 cells), rounded to the nearest
       multiple of 4 rows at exactly 3:2; 63.1% at the floorplan with the
       taps
   * - engines
     - 20
     - the count in the accepted range of 4 to 20 nearest to the planned
       82,000 cells (an engine and its share of the write sequencer take
       about 1,000 cells)

Floorplan
---------

The outline is a rectangle of 3:2 along west-east. Its size follows from
synthesis, so that it tracks the engine count. The floorplan divides the
cell and memory area of the netlist by the starting utilization of 63%,
and takes the multiple of 4 rows nearest to the height of that area at
exactly 3:2. Sizes and margins gives the figures of the current synthesis.
The core is split into two bands at the height that gives both the same
utilization. Release 1.1 fixed the outline at 436 rows of 3,270 sites with a lane
band 38.36 um high. Every later layout of the block, its speed grade and its
low-power derivative keep these figures, so that an RTL change moves no
memory or pin.

Every port stands on the edge that the table below gives. The samples enter
on the west edge. The DAC data, the divider phase, the trim words and the
observation ADC face the analog front end on the east edge. The ring, the
clocks, the resets and the scan pins stand on the north edge. Every port of
the port table (*Zenith-ICAL interface*, section *Ports*) must appear here,
and the floorplan check (``make check-floorplan``) takes each pin's edge
from this table.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - tx_data
   * - east
     - dac_data, dac_phase, obs_data, obs_select, trim_skew, trim_delay, trim_update
   * - north
     - clk_tx, clk_ring, clk_scan, rst_n, ring_rst_n, ring_in_data, ring_in_valid, ring_out_data, ring_out_valid, scan_in, scan_out, scan_en, test_mode

- The south band (about 40 um, the lanes' share of the area with 15%
  of room for the scan swap and repair) holds the 16 lanes as west-to-east rows in lane
  order. Lane i's tx_data pins sit on the west edge and its dac_data pins on
  the east edge at the same height, so each lane's data flows straight
  across.
- The north band holds, from west to east, the configuration, the tracker
  with its two 256x32 macros, the ring node under the ring pins, the engines with the eight
  accumulator macros, and the fold unit with the four fold buffer macros in
  the north-east corner beside the obs_data pins. trim, obs_select and
  dac_phase pins sit on the east edge between obs_data and dac_data. The
  engines have no region of their own. The placer puts them where their
  data flow pulls them, under the accumulator memories between the tracker
  and the fold unit, and the four engines beyond 16 take the room that the
  larger core adds to the north band.
- All 14 macros stand at the north core edge, in pairs whose pin edges
  (west, M4) face one shared pin channel. With 8 k rows the memories are
  flush with the edge and their pins lie on M4 tracks. With 8 k + 4 rows
  the edge is half an M4 pitch off that phase, so the memories stand
  0.024 um lower. Rows narrower than 14 um are
  removed, so the channels carry only routing. Each macro has a 1.08 um
  halo. The channels, the gaps between the backs of two pairs and the gaps
  between groups are whole steps of 0.432 um (a common multiple of the M3
  and M5 pitches and the site width) at any core width, so that every
  memory pin edge keeps the track phase of the first.
- North pins stand only between memories, never over a memory or a pin
  channel. The clock and reset pins stand over the gap between the backs of
  two memory pairs nearest the middle of the edge. The ring pins stand at
  the west end of the gap between the tracker and engine memories, so the
  ring node sits right under them, and the scan pins fill the rest of that
  gap and the gap between the engine and fold memories. During global
  placement a region right under the ring pins, sized for 40% of the area
  of the ring node's registers, holds those registers. The region is
  released before repair, which would otherwise put the buffers that it
  adds for other units into it.

Signals route on M1 to M7. The supply grid has M1 and M2 rails, M5 and M6
straps at a 5.4 um pitch, M7 straps at 10.8 um, and 1.6 um M8 and M9 straps
at 21.6 um, with the supply pins on M9.

Static IR drop is judged with the chip's bumps as feed points. The bumps
stand in a checkerboard of 25 um squares centred on the die, so that each
rail has a bump every 50 um along rows and columns. Each bump is a 16 um
pad, modelled as feed points on the M9 and M8 straps of its rail that lie
under the pad. The estimated power density is about 2 W/mm2 (50 to 60 mW in
0.02 mm2), with 26 mW in the memories by their stated estimates, so figures
that rest on the memories are estimates.

Spare cells
~~~~~~~~~~~

Spare cells in the base layers let a fault that is found after tape-out be
mended by a change of the metal and via layers alone. They stand in groups
of ten cells in one row, 74 sites (4.0 um) wide. Each group has one cell of
each type below, all LVT and of a drive that the flow's dont_use list
allows. Every input is held by one of the group's own two tie cells, and
every output is left open. The flop's clock, data, scan input and scan
enable are all tied low, so the flop is no clock tree sink and stands on no
scan chain. The 7.5-track library has no 2:1 mux, so AO22 stands in for one,
with the group's inverter on the select.

.. list-table::
   :header-rows: 1

   * - Type
     - Cell
     - Inputs
     - In the block
   * - nand2
     - NAND2x1_ASAP7_75t_L
     - TIELO
     - 108
   * - nor2
     - NOR2x1_ASAP7_75t_L
     - TIEHI
     - 108
   * - inv
     - INVx2_ASAP7_75t_L
     - TIELO
     - 108
   * - buf
     - BUFx2_ASAP7_75t_L
     - TIELO
     - 108
   * - ao21
     - AO21x1_ASAP7_75t_L
     - TIEHI
     - 108
   * - oa21
     - OA21x2_ASAP7_75t_L
     - TIEHI
     - 108
   * - ao22 (mux)
     - AO22x1_ASAP7_75t_L
     - TIEHI
     - 108
   * - flop
     - SDFHx1_ASAP7_75t_L
     - TIELO, clock included
     - 108
   * - tielo, tiehi
     - TIELOx1_ASAP7_75t_L, TIEHIx1_ASAP7_75t_L
     - (drive 8 and 12 pins)
     - 108 each

Either level gives every cell a defined output. NOR2 and the AND-OR and
OR-AND cells take the high tie, which splits the inputs 8 to 12 between the
two tie cells.

Release 1.2 uses 31 of the spares, in 11 groups over the configuration and
the tracker, for the trim hold. Its notes list them, and every other spare
keeps its ties.

The groups form a grid over the standard-cell area. Each lane strip
(2.40 um, eight whole rows) takes a row of four groups on its middle row,
at a pitch of 44.15 um (a quarter of the 176.58 um core width). The groups
of odd lanes are shifted by half a pitch, so that two neighbouring lanes
have a group every 22.07 um between them. Above the lanes a grid row
follows every four strips (9.59 um), with eight groups at 22.07 um, and
again every odd row is shifted by half a pitch. That gives 64 grid points
in the lanes and 64 above them, of which 20 fall on the memories, their
halos or the pin channels. A group goes to the free place nearest to its
grid point, site-aligned in a row of its own strip or grid row, within a
quarter of the column pitch and clear of taps, memories and halos.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - groups
     - 108
     - 16 strips x 4 + 64 points above the lanes - 20 on the memories
   * - spare cells
     - 1,080, 1.7% of the cells
     - 108 x 10, against the 64,446 cells of synthesis
   * - spare area
     - 116.5 um2, 0.56% of the core
     - 108 x 74 sites x 0.054 um x 0.270 um, against 20,787 um2
   * - utilization
     - 0.56 points higher with the spares
     - ``make area-report`` gives the figure with and without them

Every unit's region has groups. The lanes have four each in their own
strip, and the grid rows above them cover the ring node, the configuration
and the tracker in the north-west, the engines below and between the
accumulator memories, and the fold unit in the north-east. In the current
layout every register of clk_tx, clk_div2, clk_div4 and clk_ring lies
within 18 um (Manhattan distance) of a spare flop, and 7 um on average.

The groups are placed right after global placement and fixed, before any
repair, so that legalization moves the logic around them. Their cells and
tie nets are kept from every repair, the clock trees and the routed ECO.

Clock tree
----------

clk_tx reaches its sinks in at most 380 ps, and the divided clocks in at most
450 ps. Skew is at most 60 ps within each domain and between clk_tx and
divided-clock sinks at crossing registers, at SS and FF. The divider gates
hang on the first clk_tx tree stage, which the main tree shares, so that
common-path pessimism removal covers it. The tree builder holds that stage
as built, so it balances the main tree and the trees behind the divider
gates apart, and the divided trees, which pass one or two clock gates more,
reach their registers about 30 ps later. Once the trees stand, a chain of
tree buffers ahead of the main head delays the main tree by the difference
between the middles of the clk_tx and the divided register arrivals. The
port budgets are measured from the mean clk_tx arrival, so they move with
it.

The macros' clock pins are taken off the macro tree and joined to the
register tree of their clock once it is built. The pins that came off one
clock net get a leaf buffer each in the row below their memory, fed from a
buffer of the branch of the nearest register leaf or of a branch above it,
directly or through one branch buffer. The tap is chosen so that the sinks
of the clock keep the least spread and the later ones are delayed least,
with the memory pins near the middle. The memory pins stand at the core top,
33 um and more above the nearest row, and placement estimates price such
clock wires at about twice their extracted delay, so the clock tree step
uses estimates that foretell extraction from the tree on.

Clock wires use M5 and above. Hold is repaired to 8 ps of margin at FF, and
on crossing endpoints to about 25 ps more, since the two directions of
crossing want opposite skew. The routed design gets a repair round whenever
its hold falls below that margin.

Test
----

Shift mode (see Modes) shifts 32 scan chains between scan_in[i] and
scan_out[i] on clk_scan. Every register becomes a scan flop after the
floorplan, and the chains are stitched by location after placement. The
flops are taken along a serpentine of four-row bands from the north edge
and cut into 32 chains of equal length. The two stages of a synchronizer
stay together, so no chain ends on a first stage and lengths differ by at
most two. Within a chain the flops are grouped by clock tree, and a lockup
latch, open while the clock of the flop before it is low, stands at each
change of tree.

The chain ends are fixed by design. scan_out is timed against the clk_tx
family, so every chain ends on a flop of that family. Where a chain holds
ring node flops (clk_ring) that would come last, they move to its head, and
the stitching stops with an error if a chain would still end on one. The
crossing check therefore needs no list of chain tails, whatever the
placement. A ring node head makes scan_in a crossing into clk_ring, which
the functional constraints bound to one clk_ring period.

The spare flops (see Spare cells) are left off the chains, with their scan
enable and scan input tied low.

The scan shift simulation (``make scan-sim``) shifts a pattern through
every chain of the final netlist and must fail on a copy with one link cut.

1.6 GHz speed grade
-------------------

Release 1.3 is a speed grade of release 1.1 for a DAC PLL at 1.6 GHz
(6.4 GS/s per channel). It is the same RTL, laid out again on every layer
with clk_tx at 625 ps. Its function and its seven-cycle lane latency are
release 1.1's, and so are the die and core of *Sizes and margins*, the lane
band, the memory places, the pins and their order, and the abstract, so the
grade drops into release 1.1's place on the chip. The trim hold of release
1.2 is not in the grade. CONTROL bit 5 is not stored and reads 0. The grade
keeps its spare cells, so the trim hold can reach it later as the same
change of the metal and via layers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
   * - clk_tx
     - 625 ps
     - 18.75 ps
   * - clk_div2
     - 1250 ps
     - 37.5 ps
   * - clk_div4
     - 2500 ps
     - 75 ps
   * - clk_ring, clk_scan
     - 10 ns
     - 300 ps

Setup uncertainty is 3% of each period, as in the block. Hold uncertainty
(8 ps) and the on-chip variation derate (5%) do not change. The port budgets
are the chip's external delays, so they keep their values in picoseconds
(see *Zenith-ICAL interface*, section *Ports*). The grade is timed with the
block's own constraints, ``constraints/func.sdc`` and
``constraints/shift.sdc``. They take the clk_tx period in ps from the
environment variable ``TX_PERIOD_PS`` when it is set and use 677.966
otherwise, and the grade's make file and sign-off configuration set it to
625. The divided clocks and their uncertainties follow from that period.

The clock tree targets of *Clock tree*, the SLVT share of at most 32% of
cells, the static IR drop of 3% per rail, routing on M1 to M7 and the
throughput goal of one estimate set in at most 4,096 clk_div4 cycles are the
block's. Counts of clock cycles in this document hold for the grade, and
the times derived from them scale with the clk_tx period. The trim LSB, for
example, stays 1/256 of a clk_tx period.

The floorplan normally sizes the core and the lane band from the synthesized
area (see *Floorplan*). The grade's layout settings fix them at release
1.1's values instead (436 rows of 3270 sites, and a lane band 38.364 um
high), so that a different synthesis moves no memory and no pin. The band
height is kept to full precision because the lane pins are spread over it.
Because the core cannot grow, speed is taken from the threshold voltage,
which keeps the footprint, before cell size. The chip keeps release 1.1's
abstract, which leaves a strip of M4 to M6 open at each pin, so the
grade's detailed routing blocks each strip outside the pins on its layer,
at the layer's minimum spacing from them (one M4 or M5 track of 24 nm, and
32 nm on M6), and the grade's metal in a strip stays inside release 1.1's
pin shapes.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - slack lost on clk_tx paths
     - 51.4 ps against release 1.1
     - 677.966 - 625 = 52.97 ps of period, less the 1.59 ps by which the
       setup uncertainty falls. Every clk_tx path loses it, and so does
       every transfer from clk_div2 or clk_div4 into clk_tx, since that
       transfer is single-cycle at clk_tx
   * - clk_tx stage budget at SS
     - about 390 ps of logic and wire
     - the derivation of *Sizes and margins* with 625 ps and 18.75 ps of
       uncertainty, the 60 ps of skew included
   * - sample input budget
     - 266.25 ps from the pin to the input register, less flop setup and
       derate
     - 625 ps less the 340 ps input delay and 18.75 ps of uncertainty
   * - north band into the lanes
     - one clk_tx period
     - see below
   * - cell area growth
     - at most about 2% over release 1.1
     - 2% of the 9,284 um2 of cells raises the starting utilization of
       the fixed 20,787 um2 core by 0.9 points
   * - memory power for IR
     - 3.26, 1.63 and 1.09 mW for each fakeregfile_128x64,
       fakeregfile_64x64 and fakeram7_256x32
     - the block's 3.0, 1.5 and 1.0 mW times 1.6 / 1.475, rounded up

Gain and offset reach the lanes through the staging registers in each lane.
The other transfers into the lanes go from the configuration and the tracker
in the north band straight into lane clk_tx registers: the code and pilot
loads on phase0_tx and cfg_apply, the commit enable, phase0_tx and the chip
index. They form a path class of their own, which must cross from the north
band into the lanes within one clk_tx period. Their source registers are
placed at the north edge of the lane band to keep that wire short.

The grade is the sign-off configuration ``zenith_ical_1g6``
(``signoff/zenith_ical_1g6.toml``) and builds in ``build/zenith_ical_1g6``.
Its own files are in ``grade/1g6/``. ``grade.mk`` runs every target of the
block's flow for the grade as ``make grade-1g6-TARGET`` (for example
``make grade-1g6-final`` and ``make grade-1g6-handoff``). ``settings.tcl``
holds the layout settings, which the flow reads after the block's.
``design.py`` writes the grade's design description from the block's
``design.json``, with clk_tx at 625 ps.

Low-power derivative
--------------------

Release 1.4 is a low-power derivative of release 1.1. Its function, clocks,
port budgets, seven-cycle lane latency, die, rows, memory places, pins and
abstract are release 1.1's, so it takes release 1.1's place on the chip.
CONTROL bit 5 is not stored and reads 0. Every output carries release 1.1's
value in every cycle from reset, for any input. The derivative's power goal
is at most 80 mW on the sign-off's workload run, against release 1.1's
98.6 mW.

The kit's memory views charge 1.345 pJ on each rising and each falling edge
of a memory clock pin, whatever the enables, and release 1.1 clocks every
memory port on every cycle of its unit's clock. The derivative gives each of
the 26 memory clock pins a clock gate of its own, enabled by that port's
enable (``rd_en``, ``wr_en`` or ``en``), with test_mode on the gate's test
enable so that every memory clock runs in shift. The memories hold their
read data while a read port is idle, so a dropped edge changes no output.

The engines read the fold buffers at the mid-cycle clk_div2 edge. The
scheduler launches ``desp_rd_addr`` at a clk_div4 edge, the read port reads
it at the next clk_div2 edge, and the scheduler captures the word at the
following clk_div4 edge, whose own read only repeats it. The derivative
therefore qualifies the engines' share of the read enable with
``word_q[0]`` low, the fold unit's clk_div2 word count, which leaves reset
with the dividers and is even before every mid-cycle edge. The fold's own
read-modify-write reads keep every edge. No clk_tx signal of the clock unit
is used, since that would add a crossing into the north-east corner.

.. list-table::
   :header-rows: 1

   * - Memory clock pins
     - Clock
     - Gate enable
   * - fold buffers, read (4)
     - clk_div2
     - the fold's read, or the engines' read with ``word_q[0]`` low
   * - fold buffers, write (4)
     - clk_fold
     - the fold's write enable
   * - accumulators, read (8)
     - clk_div4
     - the tracker's read of the accumulator
   * - accumulators, write (8)
     - clk_desp
     - the writer's write enable
   * - tracker memories (2)
     - clk_trk
     - the memory's enable

A gate in front of a memory pin would delay the pin by the gate's own delay
and move every memory input's capture later, against a memory hold time of
50 ps. The layout therefore puts each gate where release 1.1 has the pin's
leaf buffer, in the row below its memory, and taps the register tree of its
clock for it as release 1.1 taps it for the leaf. The gate's drive follows
the leaf buffer that the tree would give the pin (ICGx8DC for BUFx12f). The
gate's enable is timed to the gate's clock pin, earlier than the memory
pin. The project's clock report counts the memory pins as sinks, and the
hold report's memory class covers the enables, addresses and write data of
every memory.

The gates keep release 1.1's arrival only where their clock's register tree
offers a tap as early as the leaf. At FF the fold buffers' pins arrive 3 to
9 ps before release 1.1's, but the despread accumulators' and the tracker
memories' pins arrive 14 to 25 ps after them (27 to 32 ps at SS, run R22).
Those memories are clocked from the unit clock gates (clk_desp, clk_trk),
and the tap search for their memory gates reaches those gates' outputs, so
no earlier tap exists. A later memory clock shortens the hold of every path
into the memory. The routed hold repair covers it, and the worst hold into
a memory at FF is 9.1 ps against release 1.1's 10.5 ps. Only 130 hold
buffers stand directly in front of memory inputs against release 1.1's 206,
because the derivative repairs hold on the routed layout alone.

The derivative is the sign-off configuration ``zenith_ical_lp``
(``signoff/zenith_ical_lp.toml``) and builds in ``build/zenith_ical_lp``.
Its RTL is two patches on a copy of release 1.1's sources (``lp/``), made
by ``make lp-src``, so that release 1.1, its trim hold change and the grade
build as before. ``make lp-TARGET`` runs every target of the block's flow
for the derivative, with the layout settings of ``lp/settings.tcl``, which
fix release 1.1's outline and block the pin strips as the grade does, and
repair hold only on the routed layout.
