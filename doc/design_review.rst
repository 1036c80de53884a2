..
   ===========================================================================
   design_review.rst
   Design review findings and their coverage
   ===========================================================================

=====================================
GFR chip: design review record
=====================================

1. Review of the plan
=====================

The plan was reviewed by reading, against the requirements only, before any
design work. The reviews worked concrete cases through the plan and recomputed its
budgets. Each finding below gives the failing case, its severity, the change made
and the test or run that covers it. Bench runs are those of ``tb/gfr_chip_tb.sv``
(verification plan). Timing runs are recorded in ``runs/``.

The findings of the first review are listed in the following table.

=====  ========  ==========================================  ==================================  ===============================
ID     Severity  Failing case                                Change                              Covered by
=====  ========  ==========================================  ==================================  ===============================
DR-1   serious   At a window boundary the last samples of    Each window starts with three idle  bench run ``workload`` (back to
                 window k still enter the transmit FIFO      issue slots. The framer writes the  back 2,048-bin lines, every
                 while window k+1 starts. The FIFO has one   header words into them eight        header and sample checked)
                 write port and the credit count held        cycles later, and the credit count
                 samples only, so the header had no slot.    includes header words.
DR-2   serious   A table packet took effect one line         Packets between echo lines j and    bench runs ``midstream`` and
                 earlier or later depending on earlier       j+1 take effect from window j+1.    ``midstream_bp``, same expected
                 back-pressure, and a group of packets       The parser applies them once        output
                 could be split.                             window j has issued its last read.
DR-3   serious   Transmit data launched on the falling       tx_clk is forwarded from a branch   sign-off timing of the transmit
                 edge changed 6.65 ns after tx_clk at the    delayed by a fixed delay line,      pins in func at slow and fast
                 slow corner against 5.70 ns allowed.        listed as a timing offset.
DR-4   serious   tx_ready, launched on tx_clk by the         The tx_ready register is clocked    sign-off timing of tx_ready in
                 receiver, arrived 0.73 ns after the         about 1.5 ns after the forwarded    func at slow and fast
                 capture edge at the slow corner.            clock's branch, same cycle.
DR-5   serious   rx_ready through a test clock mux and       No test clock muxes. rx_ready is    sign-off slack, still short
                 1.7 mm of clock arrived 0.1 to 0.25 ns      launched on its own rx_clk branch,  (runs/first_layout.rst and
                 late into 4 pF.                             listed as a timing offset.          signoff/pending)
DR-6   moderate  The pad table added up to 75 pads.          An I/O supply pair is added on the  pad-order check of the placed
                                                             west edge.                          design (scripts/)
DR-7   moderate  The analog pad's core pin is on Metal2 and  AVDD and AVSS run on Metal2 and     analog-rail drop and current
                 Metal3 only. A via stack to TopMetal costs  Metal3 together, at least 24 um     density script (scripts/)
                 about 9 ohm a net, 53 mV at 3 mA.           wide, straight to the monitor.
DR-8   moderate  Reading every SRAM at every bin costs       Line SRAMs are read once a word,    workload power and IR-drop
                 about 77 mW at typical.                     weight SRAMs at window start and    script (scripts/check_ir_drop.tcl);
                                                             on a set change.                    sign-off's power and ir checks
                                                                                                 are ``tool:`` rows (signoff/pending)
DR-9   moderate  A 15 ns reset in mid-line let the four      The input stage writes only after   bench run ``reset_pulses``
                 words after rx_ready fell into the FIFO     rx_ready has been high once, the
                 before rx_ready rose again, so the parser   parser discards words until a
                 saw a line tail without start-of-line.      start-of-line, and rst_n has a
                                                             minimum low time.
DR-10  minor     An asynchronous clear of the transmit       The transmit output registers take  bench runs ``reset_pulses``
                 output registers falls inside the           no reset and are launched only at   (tx_valid edges against tx_clk),
                 receiver's sampling window.                 falling edges of tx_ref_clk, from   ``tx_restart`` and
                                                             a send stage that rst_n clears at   ``tx_power_on``
                                                             once.
DR-11  minor     A reset during a weight write can move the  SRAM address, data and mask         interface specification 5.4,
                 SRAM address within its hold time.          registers have no reset. Tables     every bench run reloads after
                                                             and weights are reloaded.           reset
=====  ========  ==========================================  ==================================  ===============================

2. Second review of the plan
============================

A second review worked six further cases through the plan. They are listed in the
following table with the state of the design.

=====  ========  ==========================================  ==================================  ===============================
ID     Severity  Failing case                                Change                              Covered by
=====  ========  ==========================================  ==================================  ===============================
DR-12  serious   A weight packet rewrites the set in use     The weight SRAMs are read at the    bench run ``midstream`` (rewrite
                 while the set address stays the same into   first bin of every window as well   with the phase held constant)
                 the next window, so no read is made and     as on a set change.
                 the old weights are used.
DR-13  serious   Windows mix lines of two range blocks, and  The echo header carries a block     bench run ``blocks``
                 the first seven windows after reset use     start bit. Lines outside the block
                 lines never received.                       of the newest line are blind taps,
                                                             so every window is defined and
                                                             none is suppressed.
DR-14  serious   A line cut short followed by a held         A line cut short after its header   bench run ``malformed``
                 configuration packet waits for a window     is closed with all bins blind, the
                 that can never run, and the link hangs.     link error flag is set, and its
                                                             window runs.
DR-15  moderate  Chip fill is drawn inside the monitor's     Fill is kept out of the monitor     fill keep-out check with
                 empty placeholder, and would overlap the    and its halo by the kit's no-fill   planted faults (make
                 real layout later.                          layers, and density is checked      gds-keepout-faults), sign-off
                                                             with that area empty.               density
DR-16  moderate  The outcome of a gap-table miss or a        Each entry has a valid bit that     bench run ``gapmiss``
                 double match is not defined, and unloaded   reset clears, the lowest matching
                 entries can match.                          index wins, and a miss gives a
                                                             zero sample and sets the gap-miss
                                                             flag in the output header.
DR-17  moderate  The transmit FIFO read side is cleared      rst_n clears the FIFO read side,    bench runs ``reset_pulses``,
                 asynchronously while the output registers   the send stage and the ready        ``tx_restart`` and
                 take a synchronized reset, so they can      registers at once. The output       ``tx_power_on``
                 sample changing inputs.                     registers take the send stage at
                                                             falling edges only, so a reset
                                                             just before such an edge launches
                                                             either the old word or none.
=====  ========  ==========================================  ==================================  ===============================

3. Review of functional ECO 1
=============================

Before the ECO's RTL was written, functional ECO 1 (interface specification,
section 10) was worked through against the interface specification and the
released RTL of ``sensor_if``, ``cfg_regs`` and ``gfr_core`` by a reviewer with
no part in the change. A conversion that starts in core cycle S takes its limits
in S and completes in cycle F = S + 43, and a CLEAR reaches the registers as a
one-cycle register write. The findings are listed in the following table with
the outcome taken and the test that covers it. The bench run ``monitor_pairs``
times a CLEAR or a limit write to a chosen core cycle from the conversion
schedule that it measures at the pins.

========  ======================================  ============================================  ===================================
ID        Case                                    Outcome                                       Covered by
========  ======================================  ============================================  ===================================
ECO1-R1   CLEAR in the cycle in which the second  Alarm set; the reading sets its own bit,      ``monitor_pairs``: exact cycle
          outside reading completes               the CLEAR clears the other channel's. The     found, cycles before and after,
                                                  bits and the alarm flag change at the same    other channel's bit
                                                  edge, so a CLEAR one cycle later clears
                                                  the alarm, unlike release 1.1, where the
                                                  alarm pulse came a cycle after the reading
ECO1-R2   CLEAR in the cycle of the first         No alarm; the reading keeps its bit, so the   ``monitor_pairs``: a same-cycle
          outside reading                         next outside reading sets the alarm           CLEAR at the next reading, which
                                                                                                keeps the alarm only if the bit
                                                                                                survived the first
ECO1-R3   Limit write in the completing cycle     Judged by the limits taken at the start;      ``monitor_pairs``: limit write in
          or during the conversion                no bit changes                                the conversion and the last cycle
ECO1-R4   Limit write between two readings        Earlier verdicts are not judged again         ``monitor_pairs``: limit write
                                                                                                between readings
ECO1-R5   Reset during a conversion               Both bits and the alarm cleared; the          ``monitor_pairs``: reset with both
                                                  conversion yields no reading                  bits set, alarm at conversion 2
ECO1-R6   Reset between two outside readings      As ECO1-R5: two readings needed after it      ``monitor_pairs``: reset in the
                                                                                                interval after one temperature
                                                                                                reading outside, no alarm at the
                                                                                                next reading outside, alarm at the
                                                                                                second
ECO1-R7   Readings alternating between channels   Each bit changes only with its own channel    ``monitor_pairs``: T out, S out,
                                                                                                T out; T out, in, out; S pair
ECO1-R8   CLEAR between or during the readings    Acts at once: the alarm needs a third         ``monitor_pairs``: CLEAR between
                                                  outside reading                               readings, and in mid-conversion
                                                                                                40 and 26 cycles before the
                                                                                                completing cycle
ECO1-R9   First reading after reset               Never sets the alarm                          ``monitor_pairs``: after reset
ECO1-R10  Conversions paused and resumed          Bits kept across the pause                    ``monitor_pairs``: temperature
                                                                                                only and alternating, one outside
                                                                                                reading before the pause and one
                                                                                                after
ECO1-R11  Temperature-only mode                   Supply bit kept until supply is read again    ``monitor_pairs``: supply outside,
                                                                                                three temperature-only readings,
                                                                                                then alternating again
ECO1-R12  CLEAR with bit 0 at 0                   Bits and alarm kept                           ``monitor_pairs``: 0x0006 and
                                                                                                0x0000 with a channel bit set and
                                                                                                with the alarm set, both channels
ECO1-R13  Bench and model bounds on a known       Alarm known only after three conversions,     every run that enables the monitor,
          alarm                                   five when the channels alternate              ``model/test_model.py``
========  ======================================  ============================================  ===================================

ECO1-R1 was implemented with the alarm flag set at the edge at which the reading
updates its bit, so that ``status[0]`` never falls for one cycle when a CLEAR
meets the completing reading; the review had asked for release 1.1's timing, in
which a CLEAR in the cycle after the reading also leaves the alarm set. The
checks of ECO1-R10 to ECO1-R12 and of a CLEAR in mid-conversion were added to
``monitor_pairs`` after the first version of the bench patch; each was seen to
fail on a one-line change of the patched RTL (the bits cleared when the monitor
is disabled, the supply bit cleared in temperature-only mode, the channel bits
cleared by any CLEAR write, the temperature bit cleared only between
conversions). The check of ECO1-R6 was added later and fails on a one-line change
that keeps the temperature bit through reset (eco/eco1_r6_fault.patch), as the
check of ECO1-R5 does.

4. Review of the late changes
=============================

The changes of specification section 4 (window start, line slot, framer header
fields, parser) and section 5.2 (transmit reset) were worked through against
the requirements and the plan alone by a reviewer with no part in them, with
windows of 1 to 3 bins back to back, packets between lines and resets in
traffic and at power-on. The findings are listed in the following table.

=====  ==========================================  ========  ==================================  ================================
ID     Failing case                                Severity  Fix or reason                       Covered by
=====  ==========================================  ========  ==================================  ================================
R2-1   The plan gave no load edge of the framer's  high      Plan fixed: the first set at edge   ``issue_rate`` (1-bin windows
       two header field sets. Loaded at the                  1 of the first header slot, the     four cycles apart, every word
       window start, 1-bin windows four cycles               second at edge 5, the words at      compared), ``reading_age``
       apart put line j + 1's fields and an                  edge 7 (specification, section 4).
       incomplete gap-miss flag into line j's                The RTL loads them there.
       header.
R2-2   The plan did not say when a held packet     high      Plan fixed: a window is done at     ``midstream`` (a rewrite of the
       acts. Released when the last bin issues, a            edge 2 of its last bin, and a held  set in use); no test changes the
       weight write to the set that the last bin             packet acts from the next cycle,    set at the last bin of a window
       selects reaches the SRAM before that bin's            after the bin's weight read at
       read at edge 3.                                       edge 3. The RTL releases there.
R2-3   rst_n clears the send stage's valid bit at  medium    Mended: tx_sol takes a send-stage   ``tx_reset_launch`` (make
       any time, and tx_valid and tx_sol both                bit that changes only at rising     xsim-checks): the valid bit is
       took it at the falling edge. Within that              edges and that rst_n does not       unknown at a header word's
       edge's window they could differ, and a                clear, so only tx_valid takes the   launch edge; tx_sol must be 1
       line's first header word could leave with             valid bit, and a word leaves whole  whenever tx_valid is not 0
       tx_sol low, as one more word of the line              or not at all (interface            (fails on the RTL before the
       before, which had ended whole.                        specification, section 8.1).        mend)
=====  ==========================================  ========  ==================================  ================================

R2-3's cause was looked for at every other pin register, a register whose
input comes from one that rst_n clears at any time. tx_data takes the send
stage's data, which rst_n does not clear. The rx_ready register and the two
status flags are cleared by the reset themselves, so their pins go low at
once whatever their inputs do, and they carry no framing.

The reviewer's remaining doubts were answered from the plan and the RTL. An echo
line's header word is taken only while its slot is free, and the line's length
and blind interval reach the line metadata at its line_start, at least three
cycles after the last bin of window L - 2 has taken its mask. Each issued slot
carries its own line slot, so no other window state is shared between windows.
A domain whose reset is released within the recovery time before a clock edge
leaves reset one edge later, which interface section 8.1 now states.
