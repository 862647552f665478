Zenith-ICAL interface
=====================

This document gives what you see at the ports and in the registers of
Zenith-ICAL, fully enough to verify the block from. The arithmetic behind the
values is in *Zenith-ICAL specification*, sections *Lanes*, *Despread* and
*Tracker*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Budget
     - Meaning
   * - clk_tx
     - input
     - 1
     -
     -
     - 1.475 GHz from the DAC PLL, 1.6 GHz in release 1.3
   * - clk_ring
     - input
     - 1
     -
     -
     - 100 MHz ring clock, asynchronous
   * - clk_scan
     - input
     - 1
     -
     -
     - 100 MHz shift clock, scan shift only
   * - rst_n
     - input
     - 1
     - asynchronous
     -
     - reset of the clk_tx family, active low, at least 3 clk_tx cycles
   * - ring_rst_n
     - input
     - 1
     - asynchronous
     -
     - reset of the ring node, active low, at least 4 clk_ring cycles
   * - tx_data
     - input
     - 256
     - clk_tx
     - 340 ps
     - 16 samples, signed 16-bit, sample i in bits 16i+15:16i
   * - dac_data
     - output
     - 224
     - clk_tx
     - 270 ps
     - 16 results, signed 14-bit, lane i in bits 14i+13:14i
   * - dac_phase
     - output
     - 2
     - clk_tx
     - 270 ps
     - divider phase, 0 in the cycle after a common rising edge of the
       divided clocks
   * - obs_data
     - input
     - 96
     - clk_div2
     - 610 ps
     - 8 ADC samples, signed 12-bit, sample j in bits 12j+11:12j
   * - obs_select
     - output
     - 3
     - clk_div4
     - 1,085 ps
     - 4: sum of all channels; 0 to 3: that channel alone
   * - trim_skew
     - output
     - 128
     - clk_div4
     - 1,085 ps
     - skew trim of sub-DAC s in bits 8s+7:8s, signed
   * - trim_delay
     - output
     - 32
     - clk_div4
     - 1,085 ps
     - delay trim of channel c in bits 8c+7:8c, signed
   * - trim_update
     - output
     - 1
     - clk_div4
     - 1,085 ps
     - 1 for one clk_div4 cycle at each commit, and once after the
       release (not a commit, so the commit count stays 0)
   * - ring_in_data, ring_in_valid
     - input
     - 8, 1
     - clk_ring
     - 5 ns
     - ring bytes from the previous node
   * - ring_out_data, ring_out_valid
     - output
     - 8, 1
     - clk_ring
     - 5 ns
     - ring bytes to the next node
   * - scan_in, scan_out
     - input, output
     - 32, 32
     - clk_scan
     - 5 ns in shift
     - scan chains; scan_out is 0 until the chains are stitched
   * - scan_en, test_mode
     - input
     - 1, 1
     -
     -
     - both 0 in func mode and 1 in shift mode

Budgets count from the mean clock arrival at the port registers. Minimum
delays are 0. Every port is driven by BUFx4_ASAP7_75t_L and loaded with
5 fF. obs_data is sampled at clk_div2 edges, which are the clk_tx edges at
which dac_phase becomes 0 or 2. The clk_div4 outputs change only at clk_tx
edges at which dac_phase becomes 0.

Releases
--------

Four releases share these ports and registers.

.. list-table::
   :header-rows: 1

   * - Release
     - clk_tx
     - CONTROL bit 5
   * - 1.1
     - 1.475 GHz
     - not stored, reads 0
   * - 1.2
     - 1.475 GHz
     - trim hold (see *Trim hold*)
   * - 1.3, the 1.6 GHz speed grade
     - 1.6 GHz
     - not stored, reads 0
   * - 1.4, the low-power derivative
     - 1.475 GHz
     - not stored, reads 0

Releases 1.3 and 1.4 have release 1.1's function. The trim hold is absent,
so a chip that moves from release 1.2 to either loses it. Release 1.4
differs from release 1.1 only in power: its outputs carry release 1.1's
values in every cycle. The port budgets keep their values in picoseconds,
and every other figure of this document, the lane latency included, holds
for all four releases.

Transmit path
-------------

The sample on ``tx_data`` at clk_tx edge ``e`` leaves on ``dac_data`` after
edge ``e + 7``, corrected as *Lanes* in the specification says. The latency
is exactly 7 cycles for every setting. After reset every lane has unit gain,
zero offset and no pilot, so ``dac_data`` is ``sat_14(x)``. While rst_n or
the internal reset that follows it is active, dac_data is 0 and tx_data is
not accepted.

A commit changes the coefficients of every lane for the samples registered
at or after the first clk_tx edge after the clk_div4 edge at which
trim_update rises. trim_skew and trim_delay change at that clk_div4 edge.

Reset
-----

After rst_n rises, the block is in its internal reset for 18 more clk_tx
cycles (2 in the synchronizer and 16 in the release counter). During the
reset and until the domains are released, all outputs are held as follows:
dac_data 0, dac_phase 0, trim_skew 0, trim_delay 0, trim_update 0 and
obs_select 4. These values are reached by the fourth clk_tx edge after rst_n
falls and are never unknown, even from an unknown start state. The first
sample accepted is the one at the release edge R + 1 (see *Resets* in the
specification), and the first dac_data result of it appears 7 edges later.
dac_data stays 0 until that first result, after edge R + 8.

The ring node keeps passing frames while the clk_tx family is in reset. A
ring reset alone has no effect on the transmit path or the loop.
ring_out_valid is 0 from the third clk_ring edge after ring_rst_n falls.
Bytes that reach the node before the third clk_ring edge after ring_rst_n
rises are dropped, and the first valid byte from that edge on starts a
frame.

Ring frames
-----------

The ring carries frames of 8 bytes, one byte per clk_ring cycle with
ring_in_valid high. A frame's bytes come in 8 consecutive cycles, and frames
are separated by at least one cycle with valid low. A frame starts at the
first valid byte after a cycle with valid low, and also at the ninth
consecutive valid byte.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - node identifier (this block: 0x5A)
   * - 1
     - command: 0x01 write, 0x02 read; other values pass unchanged
   * - 2, 3
     - register address, high byte first (12 bits used)
   * - 4, 5, 6
     - data, high byte first (24 bits); a read returns the value here
   * - 7
     - status, set by the addressed node

Every byte passes from ring_in to ring_out with a fixed delay of 8 clk_ring
cycles, valid included. A frame whose byte 0 is 0x5A and whose command is a
read or a write is served. The node replaces its data bytes (reads) and its
status byte and leaves the other bytes as they came. Every other frame,
including one with another identifier, passes unchanged.

Status byte of a served frame:

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - done: the access was made (write applied, or read data valid)
   * - 1
     - busy: the access did not complete within the frame; repeat the
       frame (see below for when a busy write is still made)
   * - 2
     - reset: the clk_tx family was in reset during the access; a write
       may still be made after the reset ends, so repeat it. The node
       sees the release through a two-flop synchronizer on clk_ring, so an
       access that starts less than two clk_ring cycles after edge R + 4
       can still leave with this status
   * - 3
     - address: no register at this address. A read or a write is not
       made and leaves with 0x09 (bit 0 is also set), and a read returns 0
   * - 7 to 4
     - 0

A write or read is made through a four-phase handshake with the clk_div4
domain. A read starts when byte 3 arrives and a write when byte 6 arrives,
so that its data is complete. A read's data must be back before
byte 4 leaves the node, 8 cycles later; otherwise the frame leaves with busy
set and the returned data is dropped. A write's status is done if the
handshake has reached the clk_div4 side before byte 7 leaves, else busy; a
busy write may still be made later, which is harmless since writes only set
a value. The node serves one access at a time. An access starts at its
byte (3 for a read, 6 for a write) only if no earlier access is still in
its handshake. Otherwise it is not made at all, and the frame leaves with
busy. With a two-flop synchronizer each way, a handshake ends within 10
clk_ring cycles of its start byte at the rated clocks, except a STATE or
COV read that waits for the tracker. A read that leaves with busy or with
the reset status carries bytes 4 to 6 as they came.

A STATE or COV read can leave with busy only while the tracker initializes,
updates a channel, or holds its state memory for the 8 clk_div4 cycles in
which it stores a closed offset window's sums. The tracker updates at most
four channels back to back and stores at most one window between them,
3,072 clk_div4 cycles in all, so a read that is repeated after each busy
frame is served within that time of its first frame.

Register map
------------

Addresses are 12-bit. Registers are 24 bits wide on the ring; narrower
registers read with zeros above their width. Writes to read-only addresses
are ignored with status done. Reset values hold after every clk_tx family
reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - CONTROL
     - read/write
     - 0
     - bit 0 loop enable; bit 1 pilot enable; bits 4:2 pilot exponent a;
       bit 5 trim hold (release 1.2 only, see *Trim hold*)
   * - 0x001
     - LAG_BASE
     - read/write
     - 0
     - bits 9:0 lag base, in channel samples; values above 960 act as 960
   * - 0x002
     - STATUS
     - read
     - 0x000008
     - bit 0 initialization done; bit 1 loop running (a record, window or
       set in progress, or a commit due); bit 2 a set is waiting for the next commit; bit 3 the
       codes in force break the code rule; bits 7:4 channel 3 to 0
       acquired (bit 4 + c, see the specification's Lag search); bits 23:8
       commit count (wraps)
   * - 0x003
     - ENGINES
     - read
     - ENGINES
     - number of despread engines
   * - 0x004
     - APPLY
     - write
     - 0
     - bit 0: writing 1 copies the shadow values into the waiting set;
       reads return 0
   * - 0x010 + s
     - CODE[s]
     - read/write
     - 0
     - bits 7:0 Walsh code of sub-DAC s (see *Code rule*)
   * - 0x020 + i
     - Q[i]
     - read/write
     - 0x000010
     - process noise of state i (0 gain, 1 offset, 2 skew, 3 delay), Q8.16
   * - 0x024 + i
     - R[i]
     - read/write
     - 0x010000
     - measurement noise of state i, Q8.16; values below 512 act as 512
   * - 0x100 + 4s + i
     - STATE[s][i]
     - read
     - init
     - state i of sub-DAC s, Q8.16
   * - 0x140 + 16s + j
     - COV[s][j]
     - read
     - init
     - covariance term j (00, 01, 02, 03, 11, 12, 13, 22, 23, 33) of
       sub-DAC s; j = 10 to 15 read 0
   * - 0x240 + s
     - COEF[s]
     - read
     - 0x004000
     - working gain coefficient of lane s, bits 15:0
   * - 0x250 + s
     - OFFSET[s]
     - read
     - 0
     - offset coefficient of lane s, bits 8:0
   * - 0x260 + s
     - TRIM_SKEW[s]
     - read
     - 0
     - committed skew trim of sub-DAC s, bits 7:0
   * - 0x270 + c
     - TRIM_DELAY[c]
     - read
     - 0
     - committed delay trim of channel c, bits 7:0

CONTROL's loop enable and Q and R act at the next clk_div4 edge and the next
sub-DAC update. CODE, LAG_BASE and CONTROL's pilot fields are written into
shadow registers, which a read returns. They take effect together, never
inside a record or a set, in one of two ways:

- A write of 1 to APPLY copies every shadow value into the waiting set, and
  the waiting set goes into force at the next commit. Shadow writes after
  APPLY change only the shadows, so they cannot alter the waiting set. A
  second APPLY before that commit replaces the waiting set.
- At the rising edge of the loop enable the shadow values go into force as
  they stand, and a waiting set is dropped.

To change several codes while the loop runs (a swap of two codes, for
example), write all of them and then APPLY. A commit that falls between the
code writes then changes nothing, and both codes change at the same commit.
STATUS bit 2 is 1 from the APPLY write until that commit.

Trim hold
---------

CONTROL bit 5 holds the analog timing trims while the gain loop goes on.
Offsets are not measured while the trims are held and for two sets after. Only release 1.2 has it. In release 1.1 and in release 1.3 the bit
is not stored and reads 0 (see *Releases*).

Each set is either held or not, as a whole. A set takes the value of bit 5
at the clk_div4 edge that ends the cycle after the tracker takes the set's
channel 0, the first cycle of its lag phase. (The update cycle count of the
specification starts one cycle earlier, at the take.) A CONTROL write applied at that edge counts from the next set, and
one applied at an earlier edge counts for this set. When channel 0 has
completed before the commit of the set before (the normal case while the
loop runs), the tracker takes it at the edge after the commit edge ``E``,
so the set takes bit 5 at edge ``E + 2``.

The commit of a held set leaves trim_skew and trim_delay as they are, and
so the TRIM_SKEW and TRIM_DELAY readback. Everything else of the commit
goes on: trim_update is 1 for one clk_div4 cycle, the lanes load their new
gain and offset coefficients, a waiting configuration set goes into force
and the commit count advances. The tracker stages trims from its estimates
in every set, held or not, so the first commit of a set that is not held
sends the trims of the estimates of that moment. That can be a step of many
codes.

The tracker measures gain, skew and delay against the trims that were in
force during each record, so these measurements stay right while the trims
are held. The lag of an offset window, however, comes from the delay trim
that the tracker staged, which a held commit does not put into force, so
offsets are not measured while the trims are held. The tracker keeps the
hold value of the last three sets whose channel 0 update it has started.
An update measures no offset if either of the two sets before its own was
held, and still uses up its fresh window. A window that an update of set
``r`` uses was placed after commit ``r - 2`` or ``r - 1``, so no window
placed at a lag that the trims in force do not match is ever measured.

Bit 5 and the three hold values are 0 after every clk_tx family reset.
The reset also clears the trims, which trim_update sends once after the
release, whatever bit 5 was before the reset.

Code rule
---------

The tracker measures gain and timing only while the codes of the record meet
the code rule. The class of a code is the position of its highest set bit
(1 for codes 2 and 3, up to 7 for codes 128 to 255, and 0 for code 1), and
code 0 is a class of its own. The rule is that no two channels use codes of
the same class. Codes of one channel may share a class and may repeat.
Codes 0 and 1 carry no pilot timing, so a channel with a sub-DAC on
either code is never acquired and none of its sub-DACs is measured. The
codes of one channel should differ in their low bits, as in the example
table, so that the lag search finds a single peak (see the specification's
Lag search). STATUS bit 3 shows whether the codes in force break the rule.
After reset every code is 0, which breaks it.

The rule comes from the summed record, in which the four channels' pilots
add. Two codes of different classes give a zero sum against each other at
every chip shift, so the pilots of different channels never reach each
other's phase or difference sums, whatever the delays between the channels.
Two codes of one class correlate at some shift. With codes 2 and 3 in two
channels, a channel delay difference of one chip puts the full pilot of
one into the other's gain measurement.

An example table gives channel c (sub-DACs 4c to 4c + 3) the codes
2^(7 - c) + 2, + 6, + 10 and + 14:

.. list-table::
   :header-rows: 1

   * - Channel
     - Class
     - Codes of sub-DACs 4c to 4c + 3
   * - 0
     - 7
     - 130, 134, 138, 142
   * - 1
     - 6
     - 66, 70, 74, 78
   * - 2
     - 5
     - 34, 38, 42, 46
   * - 3
     - 4
     - 18, 22, 26, 30

Cycle of effect
---------------

A write is applied one clk_div4 edge after its handshake request is first
seen by the clk_div4 side (after its two-flop synchronizer). The loop enable
acts only once the tracker's initialization is done. The number of
clk_ring cycles from byte 3 to that edge depends on the clock phases, so a
testbench must not rely on it. What it can rely on is the order: a write
that completed with status done before a frame is sent is seen by that
frame's read, and a waiting set acts at the next commit after the APPLY
write. The trim hold (CONTROL bit 5) acts from the first set that takes it
(see *Trim hold*). A write that clears the loop enable while a window runs
returns obs_select to 4 at the second clk_div4 edge after the edge at which
it is applied, which lets a testbench find that edge at the port.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Ring write to Q or R and a tracker update that reads it
     - A sub-DAC takes each Q and R once, at the start of its update; a
       write during an update acts from the next sub-DAC.
   * - Ring write to CODE, LAG_BASE or pilot and a commit
     - A shadow write never changes the values in force or the waiting
       set. It acts only through a later APPLY or loop enable.
   * - Ring write to APPLY and a commit in the same clk_div4 cycle
     - The commit moves the waiting set as it was before the write (if any).
       The new waiting set acts at the following commit.
   * - Ring readback of COEF, OFFSET or trims during a commit
     - The read returns either the whole old set or the whole new set of
       that register, never a mixture.
   * - Ring readback of STATE or COV during a commit
     - The commit writes no STATE or COV word. The read returns the word
       as the last update of its channel left it, unless an update of
       that channel meets the read. Channel 0 of the next set can be
       taken at the clk_div4 edge after the commit.
   * - Ring write to CONTROL bit 5 and the start of a set's channel 0
       update
     - The set takes bit 5 as it stands after every write applied up to
       the edge before the one that ends the update's first cycle. A write
       applied at that edge or later counts from the next set.
   * - Bit 5 set and cleared again inside one record or one set
     - Only its value at the set's sampling edge counts. The whole set and
       its commit follow that value.
   * - Ring readback of TRIM_SKEW or TRIM_DELAY during the commit of a
       held set
     - The read returns the held trims, which the commit does not change.
   * - clk_tx family reset while the trims are held
     - The reset clears bit 5, the hold values and the trims. The reset
       trims are sent once after the release, and the next set is not
       held unless bit 5 is written again.
   * - Ring readback of STATE or COV and an update of its channel
     - The read returns each word as it was before the update or as the
       update leaves it. An update writes each word once (a search writes
       the delay word, then the same value again).
   * - Ring readback of STATE or COV while the tracker uses its memory
     - The tracker has priority. The read waits; if it is not served within
       the node's 8-cycle window, the frame leaves with busy.
   * - Fold write and engine read of the fold buffer
     - Never the same half: a record is written into one half while the set
       reads the other. A set starts only after its record is complete.
   * - Tracker read and write sequencer on one accumulator word
     - Cannot meet: the next set first writes a channel's words at least
       19 rounds (2,432 clk_div4 cycles at 20 engines) after they are
       complete, and the tracker has read them within 980 cycles of that.
   * - Initialization sequencer and ring readback of STATE or COV
     - The read waits for the sequencer, and may leave with busy.
