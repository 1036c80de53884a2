..
   ===========================================================================
   verification.rst
   Top-level testbench and its runs
   ===========================================================================

=====================================
GFR chip: verification plan
=====================================

1. Testbench
============

The top-level testbench ``gfr_chip_tb`` (``tb/gfr_chip_tb.sv``) is written from the
interface specification alone and sees the chip only at its pins. It instantiates
``gfr_chip`` once as ``dut`` and runs under Verilator with ``--binary --timing``.
Each run is selected by a plusarg and ends with the line ``BENCH PASS`` or
``BENCH FAIL``.

The three clocks are free-running and asynchronous. The core clock takes its period
from ``+period_ns`` (8.51 ns). The receive clock runs at 10.0 ns and the transmit
reference clock at 9.99 ns, so their phase slides by one period every 10 us. Any
clock can be paused at its low level.

The receive sender presents the words of a case file and leaves random gaps where
the run asks for them. It reacts to ``rx_ready`` low within a random 0 to 4 cycles,
counted from the first edge at which it sees ready low, and drives its inputs 2 ns
after the ``rx_clk`` edge. After every reset the first word is presented before
``rx_ready`` rises, so it is taken in the first cycle in which ``rx_ready`` is high.
The transmit receiver samples the link at the rising edge of ``tx_clk``, drives
``tx_ready`` 3 ns after that edge and compares every word with the expected file.
The monitor readings are set through the package ``ts_monitor_feed``.

2. Case files
=============

Every stream comes from ``tests/cases``, where ``CASE.rx.hex`` holds the receive
words and ``CASE.tx.hex`` the expected transmit words (bit 16 is ``sol``, 0x20000
ends the stream). The bench handles them as follows.

* Header word 2 of an output line is compared exactly, except in a case that
  enables the monitor. There 0x0000 is accepted until the first reading has been
  seen, and with alternating channels the word of either channel is accepted.
* The readings fed to the monitor are taken from the comment line
  ``// monitor readings: temperature_code 0x..., supply_code 0x...`` of the
  receive file, else from the expected headers.
* In the ``malformed`` run a CLEAR of the link error flag is inserted after every
  malformed packet, in front of a ``sol`` that ends no packet early. It changes no
  output word and lets each packet be seen to raise ``status[1]``.
* In a reset run the output before the reset must be a prefix of ``reset_a.tx``
  and the output after it must equal ``reset_b.tx``. Leading words without
  ``sol`` are dropped from ``reset_b.rx`` after 100 ns pulses and domain resets, so
  that a packet header falls in the first cycle in which ``rx_ready`` is high.
* When ``tx_ref_clk`` is stopped for the whole pulse, the words sampled at the
  first two ``tx_clk`` edges after the restart were launched before the
  transmit domain's reset, so they may only continue ``reset_a.tx`` in order.
  ``tx_valid`` must be low at the third edge, and every later word must equal
  ``reset_b.tx``.
* Streams that the bench makes itself follow a reset, so every bin misses and every
  sample is zero, and their expected words are known without the model.

3. Checks in every run
======================

The checks that every run makes are given in the following table. Section numbers
refer to the interface specification.

====================================================  ================================  =========
Check                                                 Limit used by the bench           Section
====================================================  ================================  =========
every transmit word equals the expected word          none missing, none extra after    4 to 7
                                                      1.5 us of quiet
no word after tx_ready has been low at four edges     words allowed at the first low    3.3
                                                      edge and the four after it
tx_valid never changes near a tx_clk rising edge      outside +/- 2.5 ns (a quarter     3.3, 8.1
                                                      period), also in reset
tx_data and tx_sol never change near that edge        as above, outside reset           3.3
rx_ready low while the receive domain is in reset     from the 4th rx_clk edge after    3.2, 8.1
                                                      rst_n falls to the 2nd after it
                                                      rises
tx_valid low while the transmit domain is in reset    from the 3rd tx_clk edge after    3.3, 8.1
                                                      rst_n falls to the 2nd after it
                                                      rises
tx_valid low while rst_n has been low since power-on  from the first tx_clk edge after  3.3, 8.1
                                                      a falling edge of tx_ref_clk
transmit pins change only at falling edges of         from the first falling edge       3.3, 8.1
tx_ref_clk
tx_clk runs during reset                              at most one edge missing          3.3
status low during reset                               from 60 ns after rst_n falls      8.2
status[1] high only after a malformed packet or a     polled every 20 ns                4.6, 7.3
lost word has been sent
status[0] high only after the monitor was enabled     polled every 20 ns                7.3
status read before and after every word that raises   after 1.5 us with no word in or   4.6, 7.2,
or clears a flag, and at the end of every stream      out                               7.3
watchdog                                              200 us without progress, 20 ms
                                                      in all
====================================================  ================================  =========

The monitor alarm is read only where the stream fixes it. It must be high once a
setting that puts a reading outside its limits has stood for three conversions
and their intervals, five when the channels alternate, since two readings of one
channel are needed, counted in receive words less a backlog of 40 words. It
must be low after a CLEAR when no such setting has stood since, and no
conversion with an old setting can still end.

4. Runs
=======

The runs are listed in the following table with the specification sections and the
design review findings that each covers.

=============================  ==================================================  =========  ===========
Run                            Stimulus and checks                                 Section    Finding
=============================  ==================================================  =========  ===========
``+test=workload``             12 lines of 2,048 bins back to back at the full     4, 5, 6    DR-1
                               receive rate, tx_ready high. Prints ``FIGURE
                               throughput_msps``, measured from the header of
                               line 4 to the header of line 11.
``+test=backpressure``         6 lines of 512 bins, random rx gaps, random         3.1, 3.3   DR-1
                               tx_ready stalls of 1 to 60 cycles
``+test=midstream``            256-bin lines with table and weight writes between  7.1, 9     DR-2, DR-12
                               lines, and a rewrite of the set in use
``+test=midstream_bp``         the same case with stalls of 1.5 to 6 us, at        7.1        DR-2
                               random and at every configuration packet, and the
                               same expected output
``+test=gapmiss+taps_newest``  patterns with no valid entry, equal masks, invalid  5.1, 5.3,  DR-16
                               entries, CLEAR of the gap-miss flag; then 1.0 on    6.1
                               tap 7, where every output line must repeat its
                               echo line
``+test=malformed``            every case of the length-error table, status[1]     3.2, 4.6,  DR-9, DR-14
                               around each malformed packet, then a lost word      7.3
                               with tx_ready held low and words sent past
                               rx_ready, then a reset and ``reset_b``
``+test=blocks+issue_rate``    block starts, lines of 1 to 2,048 bins, the first   5.1, 5.2,  DR-13
                               windows after a block start and after reset, light  6.2
                               stalls; then 64 lines each of 1, 2, 3, 8 and 16
                               bins back to back at 100 MHz with tx_ready high,
                               where rx_ready must stay high and the output line
                               period over lines 8 to 63 must lie within 30 ns of
                               55 input periods
``+test=monitor``              the ``monitor`` case with its alarm and CLEAR,      6.1, 7.3,  none
                               then after a reset readings in headers,             7.4
                               alternation, and an alarm on each of the four
                               limits, each held and then cleared
``+test=reset_pulses``         rst_n of 100 ns and of 15 ns in mid-line, on the    3.2, 3.3,  DR-9,
                               receive and on the transmit side                    8.1        DR-10,
                                                                                              DR-11,
                                                                                              DR-17
``+test=reset_domains+``       the core, receive and transmit clock in turn        6.1, 8.1,  DR-17
``tx_restart``                 paused across the release of rst_n, ports polled    8.2
                               while apart, first waiting word within 8 tx_clk
                               edges of the clock resuming. Then tx_ref_clk
                               stopped for the whole of a 100 ns and of a 15 ns
                               pulse, in mid-line and before any output, and
                               restarted about 3 us after the release, once the
                               core has taken the next stream. Then a 200-bin
                               line with tx_ref_clk stopped after 63 output words
                               (the read pointer at 64), rst_n low for 100 ns,
                               three 16-bin lines, and tx_ref_clk started 30 us
                               later: only old words at the first two tx_clk
                               edges, then the three lines once, in order
``+test=monitor_pairs+``       single and paired outside readings, alternation,    6.1, 7.4,  ECO1-R1 to
``reading_age``                CLEAR and limit writes timed to the completing      10         R13
                               cycle, a CLEAR in mid-conversion, CLEAR writes
                               with bit 0 at 0, conversions paused and resumed,
                               temperature-only readings between supply
                               readings, reset in a conversion and between two
                               readings. Then 320 one-bin lines back to back
                               with a conversion about every 60 core cycles:
                               each header's reading must be at least 12 core
                               cycles old when the line's first word leaves
                               (the design's latency is 14), never older than
                               the line before's
``+test=random +seed=N``       case ``blocks`` (``+case=NAME`` selects another)    3, 7.1     DR-2
                               with gaps, stall rates and stall lengths drawn
                               from the seed
=============================  ==================================================  =========  ===========

5. Own simulations of the netlists
==================================

Two short benches run outside the sign-off command on the gate netlists, with
the kit's Verilog models in Icarus. They are listed in the following table.

===================================  ===============================  ===========================
Bench                                Netlists                         Checked
===================================  ===============================  ===========================
tests/scan/scan_shift_tb.sv          placed (CI), final (signoff)     a pattern passes through
(scripts/scan_shift_sim.sh)                                           every chain after exactly
                                                                      its length
tests/xsim/reset_x_tb.sv             RTL, synthesized, placed (CI),   no control output is X or Z
(scripts/reset_x_sim.sh)             final (signoff)                  from the reset release for
                                                                      400 core cycles
tests/xsim/tx_power_on_tb.sv         RTL (CI)                         no word leaves from a legal
(make xsim-checks)                                                    power-up state while rst_n
                                                                      is low
tests/xsim/tx_reset_launch_tb.sv     RTL (CI)                         a reset at the falling edge
(make xsim-checks)                                                    that launches a line's first
                                                                      header word, with the send
                                                                      stage's valid bit unknown
                                                                      there: every word with
                                                                      tx_valid not 0 has a known
                                                                      tx_sol, the header word 1
tests/xsim/taps_tb.sv                RTL with TAPS = 6, 7 and 8 (CI)  with 1.0 on tap 7 every
(make xsim-checks)                                                    output line repeats its
                                                                      echo line
===================================  ===============================  ===========================

The reset bench starts every register unknown, pulses rst_n for 80 ns and
checks rx_ready, tx_valid, tx_sol, tx_clk, status and scan_out on every change.
Its planted faults (no reset pulse, a 10 ns pulse, a forced tx_valid) must fail
it (make reset-x-sim-faults).

The power-on bench sets one legal power-up state at time 0 (the transmit reset
stages, the ready, send and pin registers at 1, the read pointer at 0 and the
synchronized write pointer at 1), holds rst_n low from power-on with every clock
running, and requires tx_valid to be 0 at every tx_clk edge from the first
after the first falling edge of tx_ref_clk. The two-state bench starts from one
power-up state only, so it cannot reproduce this case. The taps bench builds
gfr_core with the TAPS given, sends twelve 4-bin lines with 1.0 on tap 7 and
compares every output word. The bench cannot build TAPS below 8.

6. What is not checked
======================

Scan is not exercised, because ``test_mode`` and ``scan_en`` are held at 0 and
``scan_in`` at a random constant. The values on ``tx_data`` while ``tx_valid`` is
low are not checked, because the specification leaves them free. The timing of the
link pins is checked against the forwarded clock only to a quarter period, and the
budgets themselves are left to sign-off timing. The latency from a transmit clock
resuming to the first waiting word is held to 8 edges by the bench, which is
stricter than section 8.2 by the edges of the release. After a pulse that
``tx_ref_clk`` missed, that latency is only printed, because the core may see no
room in the transmit FIFO until the transmit clock has run, and then no word is
waiting.

Sign-off's coverage check finds 209 of 210 branches taken (runs 48 and 49). The one
not taken is the clamp of rtl/async_fifo.sv, line 76, for a write side that
sees more words in use than the FIFO holds. Only a read pointer left stale by
a reset could give that, which the transmit reset before the late changes
did and the present one does not, so no run reaches it.

Sign-off's mutants check catches all 30 mutants of its draw over all modules and
18 of the 20 in control logic, where one more is proved equivalent and one is set
aside (make bench at b79423f, and the sign-off of runs 49 and 51). The two survivors are listed in the following
table.

======================  ==============================================  ============
Place                   Signal                                          Change
======================  ==============================================  ============
rtl/weight_store.sv:37  ``u_core.u_weight_store.request_first``         stuck at 1
rtl/line_slice.sv:29    ``u_core.u_corner_turn.u_slice_8.read_enable``  never reset
======================  ==============================================  ============

Neither can be caught at the pins, because each changes only when an SRAM is
read and never a value that reaches an output word or a status pin. With either
change made in a copy of the RTL, every run gave the same pin values at every
clock edge as the released RTL, also when mid-line resets were placed in the
cycle in which line slice 8 reads.

With ``request_first`` stuck at 1, the weight SRAMs are read at every bin. A
weight write is held until the windows have caught up, so it reaches the SRAMs
only after the last bin's read, and the first bin of every window reads its set
again. A repeated read therefore returns the word that the capture
register already holds.

Without its reset, the read enable of line slice 8 keeps its value only from the
assertion of the core reset to the next core edge. The reset clears the read
request at once, so that edge loads the enable with 0. The one read that it can
add falls while ``read_pending`` is held in reset, so the capture register does
not take it, and the slice's next read replaces the SRAM output before any
capture. An unknown value at power-up is cleared within two core edges of the
reset, long before ``read_pending`` is released. The bench runs in two-state
Verilator, where no value starts unknown, but an unknown start would not reach an
output either.

A four-state Icarus run beside the bench catches both survivors, because it
checks the SRAM wrapper pins inside the chip and not the chip's pins. Its checker
(tests/xsim/sram_access_check.sv) applies two rules at every rising ``core_clk``
edge from the first one at which the core reset is asserted. A weight SRAM must be
read at the first bin of every window and at every bin whose weight set differs
from the set read before, and at no other bin (specification, section 3). Each
bin is taken from the gap-pattern outputs two edges ahead of its read, and a bin
that follows the header slots of its window counts as the first. The select,
write enable, read enable and macro enable of all eleven SRAM wrappers must be 0
or 1. The check fails unless reads at window starts and at set changes were both
seen.

The run starts with every register unknown and ``rst_n`` high for 100 ns with the
clocks running, then holds ``rst_n`` low for 80 ns. It sends the ``gapmiss`` case
and compares every output word, then sends the case again and pulses ``rst_n``
for 100 ns in the middle of its sixth line. ``scripts/sram_access_check.sh`` runs
it on the released RTL. With ``--mutant request_first`` or
``--mutant read_enable`` it copies the RTL into its work folder and makes the
survivor there with a one-line edit. A run takes about 4 s. The results are given
in the following table.

==================  ======================================================  ===========
RTL                 Result                                                  Rule broken
==================  ======================================================  ===========
released            PASS, 152 reads of the two weight SRAMs and 2,618       none
                    clock edges checked
``request_first``   1,400 of 1,552 weight reads at a bin that is neither    read rule
                    the first of its window nor of a new set, the first
                    at 1,774 ns
``read_enable``     select, read enable and macro enable unknown at the     enable
                    first core edge after ``rst_n`` fell (106.4 ns), in     levels
                    every line slice
==================  ======================================================  ===========

The edit for ``read_enable`` loads ``read_request`` in the reset branch, which is
what the flip-flop without reset does at a clock edge. It acts in all nine line
slices, which share the module, while sign-off's mutant changes slice 8 alone.
``make sram-access-check`` requires the released RTL to pass and each mutant to
fail on its own rule, and runs in CI. Sign-off's mutants check does not run it, so
its control count stays at 18 of 20.

7. Checks of the late changes
=============================

The monitor alarm on two successive readings and the repairs of the transmit
reset, the window issue rate and the taps below eight were first made as
functional ECOs (specification, section 11). Each of their checks was seen to
fail on the RTL before the change, in the CI run of commit 22b3526, as given in
the following table. The targets named run on a checkout of commit 23ffb30.

=================================  ==================================================
Check (make target at 23ffb30)     Failure on the RTL before the change
=================================  ==================================================
``monitor_pairs``                  status[0] at 1 after a single temperature reading
(eco1-bench-unpatched)             above its high limit
``blocks+issue_rate``              rx_ready low at 184 receive edges while 1-bin lines
(eco2-bench-unpatched)             were sent
``reset_domains+tx_restart``       the new stream's first header word 0xA80F as the
(eco2-bench-unpatched)             65th word of the old line
``tx_power_on``                    tx_valid at 1 at tx_clk edge 2
(eco2-xsim-unpatched)
TAPS = 6 (eco2-xsim-unpatched)     output line 0 differs from echo line 0
=================================  ==================================================

With the changes, the 1-, 2-, 3-, 8- and 16-bin lines of ``issue_rate`` leave
every 50.13, 59.94, 69.93, 120.06 and 199.98 ns against input periods of 50,
60, 70, 120 and 200 ns, with rx_ready never low. Before ``reading_age`` was
added, the framer's handover with its header condition stuck at 1 survived
sign-off's mutants check.

The reset between two readings outside (design review record, ECO1-R6) is
checked in ``monitor_pairs`` with temperature-only conversions. One reading above
the high limit sets the temperature bit, and ``rst_n`` is pulsed for 100 ns a
quarter conversion later, inside the interval of 100 core cycles, so that no
conversion is running. Once the limits and MONITOR_CONTROL are written again, the
first reading above the limit must leave ``status[0]`` low and the second must set
it. The one-line fault eco/eco1_r6_fault.patch keeps the temperature bit through
reset. ``make bench-r6-fault`` applies it to a copy of the RTL and requires this
check to fail (``status[0] is 1, expected 0``), and runs among the own checks
of ``make signoff``. The fault is also caught by the check of a reset in a
conversion. Only the temperature bit's reset between readings is checked, so
the supply bit's rests on ECO1-R5's check.

The mend of design review finding R2-3 (a line's first header word leaving
with tx_sol low when a reset meets its launch edge) has its own check,
``tx_reset_launch`` in ``make xsim-checks``. Lines leave back to back (the
stream and sender of tests/xsim/echo_lines.svh, shared with the TAPS
bench), and the first time the send stage holds a header word right after
the last word of a line, rst_n falls 1 ps before the falling edge that launches it and the send
stage's valid bit is set unknown, as a reset inside that edge's setup and hold
window leaves it in silicon; the kit's reset synchronizer clears it 100 ps
later. Two whole lines must leave before the reset, and at every tx_clk edge
at which tx_valid is not 0, tx_sol must be known, and 1 for the header word.
On the RTL before the mend (commit 793fb6a) it fails with ``header word a003
launched at the reset's edge leaves with tx_valid x and tx_sol x``; with the
mend tx_valid is unknown and tx_sol 1 at that edge, and the bench passes. The
bench sets the valid bit unknown by assignment, since Icarus's ``$deposit``
turns an unknown into 0.

The following are not checked. The issue rate of 3 + N core cycles a window
is checked only at the pins, through the line rate and rx_ready, and not by
counting core cycles. ``tx_power_on`` starts from one power-up state, and
``tx_restart`` stops the clock with the read pointer at one multiple of 64.
``issue_rate`` covers lines of up to 16 bins back to back. ``reading_age``
rests on the design's latency from a reading to the line's first word, not
on a figure of the specification.
