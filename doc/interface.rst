..
   ===========================================================================
   interface.rst
   Ports, link protocol, packets and registers
   ===========================================================================

=====================================
GFR chip: interface specification
=====================================

1. Overview
===========

The GFR chip receives raw echo lines of a staggered-PRI SAR on a 16-bit receive
link, fills the range bins that the transmit events blind in each line, and
resamples the lines onto a uniform azimuth grid. Every output sample is an
eight-tap weighted sum, across the eight newest lines, at one range bin. The
weights are chosen by the stagger phase of the newest line and by the pattern of
blind taps at that bin. Configuration, the gap-pattern table and the weights
arrive as in-band packets on the receive link. Output lines leave on a 16-bit
transmit link with a forwarded clock.

This document specifies what is visible at the pins. A testbench that follows it
can check every output word bit for bit, with the reference model
``model/gfr_model.py`` as the executable form of sections 4 to 7.

2. Pins
=======

2.1 Signal pins
---------------

The signal pins are listed in the following table. Pad positions are given in the
specification's floorplan section.

======================  =====  ======  =========================================
Pin                     Dir    Clock   Function
======================  =====  ======  =========================================
core_clk                in     --      core clock, 117.5 MHz
rx_clk                  in     --      receive link clock, 100 MHz
tx_ref_clk              in     --      transmit reference clock, 100 MHz
rst_n                   in     async   chip reset, active low
rx_data[15:0]           in     rx_clk  receive word
rx_valid                in     rx_clk  receive word present
rx_sol                  in     rx_clk  first word of a packet
rx_ready                out    rx_clk  the chip can take words
tx_clk                  out    --      forwarded transmit clock
tx_data[15:0]           out    tx_clk  transmit word
tx_valid                out    tx_clk  transmit word present
tx_sol                  out    tx_clk  first word of an output line
tx_ready                in     tx_clk  the receiver can take words
status[1:0]             out    core    0: monitor alarm, 1: link error
test_mode               in     static  1 selects scan test
scan_en                 in     static  1 shifts the scan chains
scan_in[3:0]            in     core    scan chain inputs
scan_out[3:0]           out    core    scan chain outputs, 0 while scan_en is 0
======================  =====  ======  =========================================

The three input clocks are asynchronous to each other. In functional mode
``test_mode`` and ``scan_en`` must be 0.

2.2 Samples
-----------

A sample word carries a complex value with I in bits [15:8] and Q in bits [7:0],
each an 8-bit two's complement number.

3. Link protocol
================

3.1 Transfers
-------------

Both links use the same protocol. A word is transferred at every rising edge of
the link clock at which valid is high. Start-of-line (``sol``) is high with the
first word of a packet and low with every other word. The sender may leave gaps
with valid low at any point.

Ready is the receiver's request to pause. The sender must stop presenting words no
later than four link-clock cycles after the first rising edge at which it sees
ready low at its pin, and the receiver keeps room for those words. The sender may
resume at the first edge at which it sees ready high again.

3.2 Receive link
----------------

The receive side holds up to 33 words (a 32-word FIFO and one head word on the
core side). ``rx_ready`` falls at the second ``rx_clk`` edge after the receive
side sees eight or fewer words of room, so at least six words of room remain at
the first edge at which the sender sees it low, and the four words allowed
after that always fit. A word that arrives while 33 words are held is lost and
sets the link error flag (section 7.3).

After a reset, ``rx_ready`` is low until the receive and core domains have both
left reset, and it rises within four ``rx_clk`` cycles after that. Words that
arrive before ``rx_ready`` has been high once since the reset are ignored, are
not stored and set no error flag.

3.3 Transmit link
-----------------

``tx_clk`` is ``tx_ref_clk`` forwarded through a fixed delay. It runs whenever
``tx_ref_clk`` runs, also during reset. ``tx_data``, ``tx_sol`` and ``tx_valid``
are launched at falling edges of ``tx_ref_clk`` only, also when ``rst_n`` falls,
so they change only in the middle half of the ``tx_clk`` period, never within a
quarter period of its rising edge, and the receiver samples them at the rising
edge of ``tx_clk``. The chip stops presenting words within four ``tx_clk``
cycles of the first rising edge at which ``tx_ready`` is low at its pin, and
resumes after it is high again. ``tx_valid`` is low between words, and
``tx_sol`` and ``tx_data`` count only while ``tx_valid`` is high. Their levels
around a reset are given in sections 8.1 and 8.2.

4. Packets
==========

4.1 Packet types
----------------

Every packet starts with a header word that has ``sol`` high and the packet type
in bits [15:12]. The packet types are listed in the following table. A packet
with another type code is malformed.

====  ==================  ===============  ==========================================
Type  Packet              Length (words)   Contents
====  ==================  ===============  ==========================================
0x1   echo line           4 + N            four header words, then N samples
0x2   register write      2                address, data
0x3   gap-table write     2                entry index, valid bit and mask
0x4   weight write        9                set address, eight weights
====  ==================  ===============  ==========================================

Bits that the tables below mark as reserved are ignored by the chip and should be
sent as 0.

4.2 Echo line
-------------

An echo line carries one range line of N samples, where N is 1 to 2,048. Its four
header words are given in the following table.

====  =======  =============================================================
Word  Bits     Field
====  =======  =============================================================
0     [15:12]  type, 0x1
0     [11]     block start: first line of a range block
0     [10:5]   reserved
0     [4:0]    stagger phase of the line, 0 to 31
1     [10:0]   N - 1
1     [15:11]  reserved
2     [10:0]   first blind bin
2     [15:11]  reserved
3     [11:0]   number of blind bins, 0 to 2,048 (0: none)
3     [15:12]  reserved
====  =======  =============================================================

Sample word 4 + b carries range bin b, for b = 0 to N - 1. The blind interval of
the line is the bins b with first <= b < first + count. Samples in it are
received and stored but never used, because their taps are forced to zero
(section 5.3).

4.3 Register write
------------------

Word 0 holds the type 0x2 and the register address in bits [7:0] (bits [11:8]
reserved). Word 1 is the 16-bit value. The registers are listed in section 7.
A write to an address that the register map does not list has no effect.

4.4 Gap-table write
-------------------

Word 0 holds the type 0x3 and the entry index in bits [3:0] (bits [11:4]
reserved). Word 1 holds the entry's valid bit in bit [8] and its mask in bits
[7:0] (bits [15:9] reserved).

4.5 Weight write
----------------

Word 0 holds the type 0x4 and the set address in bits [8:0] (bits [11:9]
reserved). The set address is {phase[4:0], pattern[3:0]}. Words 1 to 8 hold the
weights of taps 0 to 7, each a 16-bit two's complement number with 14 fraction
bits (1.0 is 0x4000).

4.6 Length errors and surplus words
-----------------------------------

A packet ends at its stated length. The parser then expects a word with ``sol``
high. The cases in which the stream does not follow the stated lengths are listed
in the following table. Each sets the link error flag, except where the table says
otherwise.

====================================  ==========================================
Case                                  Outcome
====================================  ==========================================
words without ``sol`` after reset     discarded, no error
malformed type                        packet discarded up to the next ``sol``
register, table or weight packet      discarded, nothing written
ended early by ``sol``
echo line ended early by ``sol``      line kept, all its bins blind (section 5.2)
within its four header words          header discarded, not counted as a line
echo line ended early by ``sol``
after its header
words after a packet's end,           discarded, the packet itself stands
before the next ``sol``
====================================  ==========================================

A lost word (section 3.2) shortens its packet, which is then handled as above.

5. Line processing
==================

5.1 Lines, blocks and windows
-----------------------------

Echo lines are numbered in the order received, from 0 after each reset. Each line
also has an index within its range block, which is 0 for a line whose block-start
bit is set and for the first line after a reset, and one more than the previous
line's otherwise.

Window j is the set of lines j - 7 to j. It produces output line j, so every echo
line gives exactly one output line, in order. Tap k of window j (k = 0 to 7) is
line j - 7 + k, so tap 7 is the newest line. The output line has the newest
line's length N and takes its stagger phase.

A build with the design parameter ``TAPS`` below 8 (design specification,
section 2) holds taps 8 - ``TAPS`` to 7, the ``TAPS`` newest lines, each with its
own weight. The window mask, the gap-pattern table and the weight packet are as
for eight taps.

5.2 Blind taps
--------------

Tap k is blind at bin b of window j if any of the following holds:

* its line is not in the block of line j, which is the case when the block index
  of line j is less than 7 - k (this also covers lines before the first line after
  a reset);
* b is not less than the length N of the tap's line;
* b lies in the blind interval of the tap's line;
* the tap's line ended early after its header (section 4.6).

The window mask at bin b is the 8-bit value whose bit k is 1 when tap k is blind.

5.3 Weighted sum
----------------

The window mask is matched in the gap-pattern table, which holds 16 entries of a
valid bit and an 8-bit mask. The pattern is the lowest index i whose entry is
valid and whose mask equals the window mask. The weight set is then
{phase, pattern}, with the phase of line j, and the weights w0 to w7 are read
from it.

With the sample of tap k written as Ik and Qk, and set to 0 where the tap is
blind, each output component is

    SI = sum over k of Ik * wk,    I = sat8((SI + 8192) >> 14)

and Q alike, where >> is an arithmetic shift and sat8 limits the value to -128
to 127. The sums are exact.

If no valid entry matches the window mask, the output sample is 0 (I = Q = 0) and
the gap-miss flag is set (section 6.1).

5.4 Memory contents after reset
-------------------------------

A reset clears every valid bit of the gap-pattern table, so every bin misses until
entries are written. The weights and the stored line samples are undefined after a
reset until they are written again. A weight set that is read before it is
written gives undefined samples.

6. Output lines
===============

6.1 Output line format
----------------------

Each output line is three header words followed by N samples, with ``tx_sol``
high on the first header word. The header is given in the following table.

====  =======  =============================================================
Word  Bits     Field
====  =======  =============================================================
0     [15:12]  type, 0xA
0     [11]     block start: the newest line's block index is 0
0     [10:0]   N - 1
1     [15]     gap-miss flag, as it stood before any bin of this line was
               matched
1     [14:10]  stagger phase
1     [9:0]    block index of the newest line, modulo 1,024
2     [15]     channel of the reading in bits [11:0] (0 temperature, 1 supply)
2     [14]     a reading has been made since reset, and until the first
               reading after a reset [15] and [11:0] are 0
2     [13:12]  reserved, 0
2     [11:0]   the latest monitor reading when the line started
====  =======  =============================================================

Sample word 3 + b carries bin b of the output line. Output lines leave in the
order of their echo lines, with no other words between them.

The gap-miss flag is set by a bin that matches no table entry and cleared by a
register write (section 7.2). Because the flag is sampled before the line's own
bins are matched, a miss first shows in the header of a later line.

The monitor reading in word 2 follows the conversions of section 7.4, which run
independently of the stream. A conversion that completes while a line starts may
show in that line's header or in the next one.

6.2 Throughput and latency
--------------------------

The core issues one output word in every core cycle while the transmit FIFO has
room. Windows that follow back to back take 3 + N core cycles each (three header
slots and N bins), with no idle cycle between them, and a window that starts from
idle takes one start cycle more. A line of 2,048 bins therefore takes 2,051
core cycles, and the transmit link keeps pace with the receive link for every N
from 1 to 2,048. With lines of 2,048 bins arriving back to back at 100 MHz,
2,048 samples leave for every 2,052 receive words, which is 99.8 million samples
per second.

The issue of an output line starts when its newest line has been received in full
and the previous output line has been issued. The first sample of a line reaches
the transmit FIFO eight core cycles after its read is issued. With the pipeline
idle and ``tx_ready`` high, an output line's first word leaves at most 40 core
clock and 6 transmit clock cycles after the last word of its echo line.

7. Registers and status
=======================

7.1 Effect point of packets
---------------------------

Register, gap-table and weight writes take effect in stream order. A packet that
arrives between echo lines j and j + 1 takes effect from window j + 1: windows up
to j use the old contents and windows from j + 1 on use the new. A group of such
packets takes effect together. Packets that arrive before the first echo line
after a reset take effect from window 0. The effect point depends only on the
receive stream and never on ``tx_ready``.

While the parser holds such a packet until window j has issued its last read, it
takes no further words from the receive FIFO, so ``rx_ready`` can fall. A
register write that is not held takes effect within 40 core clock cycles after its
last word at the pins.

7.2 Register map
----------------

The registers are listed in the following table. Each is written by a register
write packet and cannot be read back. Reset values are given in hexadecimal.

=======  =====================  ======  =======================================
Address  Register               Reset   Function
=======  =====================  ======  =======================================
0x00     CLEAR                  --      bit 0 clears the monitor alarm, bit 1
                                        the link error flag and bit 2 the
                                        gap-miss flag. Its bits act at one
                                        core clock edge and are not stored.
0x01     MONITOR_CONTROL        0x0000  bit 0 enables conversions; bit 1 = 1
                                        alternates temperature and supply,
                                        0 converts temperature only
0x02     MONITOR_INTERVAL       0x0000  core cycles from one conversion's end
                                        to the next start, bits [15:0]
0x03     TEMPERATURE_HIGH       0x0FFF  alarm limit, bits [11:0]
0x04     TEMPERATURE_LOW        0x0000  alarm limit, bits [11:0]
0x05     SUPPLY_HIGH            0x0FFF  alarm limit, bits [11:0]
0x06     SUPPLY_LOW             0x0000  alarm limit, bits [11:0]
=======  =====================  ======  =======================================

Bits that the table does not list are ignored.

7.3 Status pins
---------------

``status[0]`` is the monitor alarm. It is set by two successive readings of one
channel outside its limits (section 10). ``status[1]`` is the link error flag. It is set
by the cases of section 4.6 and by a lost word. Both are held until cleared
through the CLEAR register. When a flag is set and cleared in the same core
cycle, it stays set. Both pins change on core clock edges and are meant to be read
as static levels.

7.4 Monitor sequencing
----------------------

While MONITOR_CONTROL bit 0 is 1, the chip starts a conversion, waits for its
result, compares it with the channel's limits and records it for the output
header, then waits MONITOR_INTERVAL core cycles and starts the next one. With bit
1 set the channels alternate. The first conversion after a reset is temperature.
After a pause or a temperature-only stretch, either channel may come first. A
conversion takes 40 core cycles in the monitor, and the chip adds at most eight
core cycles to each conversion beyond those and the interval. A change of
MONITOR_CONTROL lets a running conversion finish and applies from the next start.
A MONITOR_INTERVAL write applies from the next wait.

8. Reset
========

8.1 Chip reset
--------------

``rst_n`` is asynchronous and must be held low for at least 15 ns. It puts every
domain into reset at once, whether its clock runs or not. In the transmit domain
it clears the transmit FIFO's read side, the send stage's valid bit and the
transmit ready registers. Each domain leaves reset at edges of its own clock after ``rst_n``
rises, or after the clock starts again if it is stopped (section 8.2). The core
and receive domains leave it at the second edge, and the transmit domain at the
third rising edge of ``tx_ref_clk``, or one edge later when ``rst_n`` rises
within the recovery time before an edge. The status flags and the gap-miss flag are 0
after a reset.

When ``rst_n`` falls, a word may still leave at the first two rising edges of
``tx_clk`` after it, and only a word of the stream before the reset. A word
launched at the falling edge of ``tx_ref_clk`` at which the reset arrives leaves
whole, with its own ``tx_sol`` and ``tx_data``, or not at all. At those first
two edges ``tx_sol`` may also be high while ``tx_valid`` is low. From the third
rising edge of ``tx_clk`` after ``rst_n`` falls, ``tx_valid`` is low until
the transmit domain has left reset. If ``tx_ref_clk`` is stopped, these edges
are counted from its restart. After power-on, ``tx_valid``, ``tx_sol`` and
``tx_data`` are undefined until the first falling edge of ``tx_ref_clk``, and
the receiver must ignore them at every ``tx_clk`` edge before the one forwarded
from the first rising edge of ``tx_ref_clk`` after that falling edge. With
``rst_n`` low from power-on, no word leaves after that.

A reset discards every word in the FIFOs and in the pipeline. An output line that
is being sent when the reset arrives is cut short. The sender must start again
with a packet that has ``sol`` high, and should reload the gap-pattern table and
the weights (section 5.4).

8.2 Domains leaving reset apart
-------------------------------

Because each domain is released by its own clock, a domain whose clock is paused
stays in reset after ``rst_n`` rises until its clock runs again. The ports behave
as in the following table while one domain is out of reset and another is not.

=====================  ==============================================================
Domain still in reset  Behaviour at the ports
=====================  ==============================================================
receive                ``rx_ready`` low. The core domain waits for words.
core                   ``rx_ready`` low, no words taken. ``tx_valid`` low.
                       ``status`` low.
transmit               ``tx_valid`` low. The core may fill the transmit FIFO with up
                       to 32 words of output and then waits. Those words leave in
                       order once the transmit domain leaves reset. While the
                       transmit clock has not run since the pulse, the core can
                       see less room than there is, never more.
=====================  ==============================================================

In the first receive clock cycle in which ``rx_ready`` is high, a word is taken as
at any other time. When the transmit domain leaves reset with words waiting, the
first word leaves within eight transmit clock cycles.

9. Shared resources and order
=============================

The cases in which two requests meet on one address or resource, and their
outcome, are listed in the following table.

==========================================  ======================================
Case                                        Outcome
==========================================  ======================================
packet arrives while a window is issued     held, then applied as in section 7.1
line j + 1 arrives while window j - 1       its line memory is written only after
still reads the memory it will use          window j - 1 has issued its last read,
                                            so no window ever reads a partly
                                            written line
gap-table write and window mask matching    the window before the effect point
                                            uses the old table, the window after
                                            it the new one, with no bin mixed
weight write and weight reads               as for the table; the first bin of
                                            every window reads its weight set
                                            afresh, so a rewritten set is used
                                            even when the set address is unchanged
register write and a running conversion     the conversion finishes with the old
                                            settings
flag set and CLEAR in the same cycle        the flag stays set
conversion ends while a line starts         the reading shows in that line's header
                                            or the next one; the order is free
==========================================  ======================================

10. Monitor alarm
=================

The alarm follows the readings of section 7.4 with the limits of section 7.2.

10.1 Alarm
----------

``status[0]`` is set by two successive readings of the same channel that are
both outside the channel's limits. A reading is outside when it is above the
channel's high limit or below its low limit. A single reading outside the
limits does not set the alarm.

Each channel, temperature and supply, keeps one bit that records whether its
latest reading was outside its limits. A reading of the channel sets the bit
when it is outside and clears it when it is inside. A reading of the other
channel leaves the bit unchanged. A reading outside its limits sets the alarm
when its channel's bit is already set.

With alternating channels, the readings of one channel count as successive even
though a reading of the other channel comes between them. Two successive
readings of one channel then span three conversions.

A reading completes at the core clock edge at which it is recorded for the
output header. The alarm is set and the channel's bit is updated at that same
edge. The bits cannot be read, and their effect shows only in ``status[0]``.

The events that change a channel's bit are listed in the following table.

==================================  ==========================================
Event                               Channel's bit afterwards
==================================  ==========================================
reading of the channel, outside     1
reading of the channel, inside      0
reading of the other channel        unchanged
CLEAR write with bit 0 set          0 in both channels, and the alarm is
                                    cleared with them
CLEAR write with bit 0 at 0         unchanged
conversions paused, or              unchanged, so readings before and after
temperature only                    the pause or the temperature-only
(MONITOR_CONTROL bits 0 and 1)      stretch are successive
write of a limit register           unchanged
chip reset                          0 in both channels
==================================  ==========================================

10.2 Meeting cases
------------------

The cases in which a reading meets a CLEAR, a limit write or a reset, and their
outcome, are listed in the following table. They follow the rules of section
7.3 and section 9.

==========================================  ======================================
Case                                        Outcome
==========================================  ======================================
CLEAR with bit 0 set between two outside    The CLEAR acts at once, also during a
readings of a channel                       conversion, so the alarm is set by the
                                            third outside reading. The row of
                                            section 9 on a register write during
                                            a conversion applies to
                                            MONITOR_CONTROL, MONITOR_INTERVAL and
                                            the limits only.
CLEAR with bit 0 set in the core cycle in   The alarm is set, because a flag that
which a second outside reading completes    is set and cleared in the same cycle
                                            stays set. The completing reading sets
                                            its own channel's bit, and the CLEAR
                                            clears the other channel's bit.
limit register write in that cycle, or at   The reading is compared with the
any time during a conversion, its first     limits taken at the start of its
cycle included                              conversion (integration notes,
                                            section 6.1), as a running
                                            conversion finishes with the old
                                            settings. A limit write never
                                            changes a channel's bit, and an
                                            earlier reading is not judged again
                                            with the new limits.
reset during a conversion                   The reset clears both bits and the
                                            alarm. The interrupted conversion
                                            yields no reading, so the first
                                            reading after the reset can never set
                                            the alarm on its own.
==========================================  ======================================
