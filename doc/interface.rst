===============================================================================
gusty-tof interface
===============================================================================

This document specifies what is seen at the pins of the gusty-tof chip: the
signals and their timing, the host link and its packets, the registers, the
sample port, and what each reset does. It is written to be verified against.
The design itself is described in the specification (doc/spec.rst).

1 Pins
===============================================================================

1.1 Signal pins
-------------------------------------------------------------------------------

The chip has 42 signal pins. Every input is driven through a sg13g2_IOPadIn
cell and every output through a sg13g2_IOPadOut16mA cell. The table lists them.

================  =====  =======  ==============================================
pin               dir    side     function
================  =====  =======  ==============================================
clk               in     south    core clock, 115 MHz
hclk              in     south    host link clock, 50 MHz
scan_clk          in     south    scan clock, 25 MHz, used in test mode only
rst_n             in     south    core reset, active low, asynchronous
hrst_n            in     south    host link reset, active low, asynchronous
test_mode         in     south    1 selects test mode
scan_en           in     south    scan shift enable, test mode only
hout_data[7:0]    out    south    output link data; scan_out[7:0] in test mode
hout_valid        out    south    output link valid
hout_ready        in     south    output link ready
smp_clk           in     west     sample clock forwarded by the radio, 13 MHz
smp_data[11:0]    in     west     sample data, I on rising and Q on falling edge
smp_trig          in     west     trigger, sampled on the rising edge
smp_rst_n         in     west     sample domain reset, active low, asynchronous
hin_data[7:0]     in     east     input link data; scan_in[7:0] in test mode
hin_valid         in     east     input link valid
hin_ready         out    east     input link ready
================  =====  =======  ==============================================

In functional mode `test_mode` and `scan_en` must be held at 0. The three
clocks are asynchronous to each other. Each clock may run below its rated
frequency.

1.2 Pin timing
-------------------------------------------------------------------------------

Budgets are given at the chip pins against the edge of the clock pin. Inputs
are driven by the equivalent of a sg13g2_buf_4 cell, and every output drives
10 pF. The table gives the budgets that the chip meets.

================================  ======  =========  ==================================
pins                              mode    clock      budget
================================  ======  =========  ==================================
smp_data[11:0]                    func    smp_clk    valid from 17 ns after each edge
                                                     to the next edge, which takes it
                                                     (I at the rising edge, Q at the
                                                     falling edge)
smp_trig                          func    smp_clk    valid from 17 ns after a rising
                                                     edge to the next rising edge
hin_data, hin_valid, hout_ready   func    hclk       valid from 10 ns after a rising
                                                     edge to 2 ns after the next
hin_ready, hout_data,             func    hclk       valid 12 ns after the rising
hout_valid                                           edge (8 ns output delay)
scan_en, hin_data                 shift   scan_clk   input delay 2 to 10 ns
hout_data                         shift   scan_clk   valid 32 ns after the rising edge
================================  ======  =========  ==================================

The resets are asynchronous. Each is released inside the chip through a
two-flop synchronizer in its own clock domain, so the domain leaves reset on
the second rising edge of its clock after the pin rises.

2 Host link
===============================================================================

2.1 Byte transfer
-------------------------------------------------------------------------------

The host link has an input and an output direction, each eight bits wide with
valid and ready, both on `hclk`. A byte moves on a rising edge of `hclk` at
which valid and ready are both high. The sender may raise valid at any time
and keeps the byte stable until it moves. The receiver may raise and lower
ready at any time. The chip never lowers `hout_valid` before its byte has moved,
except in the reset cases of section 5.

2.2 Packet format
-------------------------------------------------------------------------------

Every packet is a type byte, a length byte that gives the number of payload
bytes (0 to 255), and the payload. Multi-byte fields are little-endian.
The first byte in either direction after any reset of the link is a type byte.

The host sends the packets in the next table.

=====  =========  ==========  ==================================================
type   name       length      payload
=====  =========  ==========  ==================================================
0x01   WRITE      5           register address, 32-bit data
0x02   READ       1           register address
0x03   TWIDDLE    1 + 4n      first index i, then n entries of cos (16 bits) and
                              sin (16 bits), 1 <= n <= 63
0x04   START      0           starts an exchange with the settings in EXCH_CFG
0x05   STOP       0           ends continuous exchanges after the current one
0x06   BIST       0           starts memory BIST
=====  =========  ==========  ==================================================

The chip sends the packets in the next table.

=====  =========  ======  ======================================================
type   name       length  payload
=====  =========  ======  ======================================================
0x81   STATUS     2       code, detail
0x82   READ_DATA  5       register address, 32-bit data
0x83   RESULT     24      the result of one exchange (section 2.4)
=====  =========  ======  ======================================================

2.3 Commands and status codes
-------------------------------------------------------------------------------

Every command packet is answered by exactly one packet, in the order the
commands arrived: a READ by READ_DATA or STATUS BAD, every other command by a
STATUS packet. A BIST command that is accepted is answered by STATUS BIST_DONE
when the test ends, and no other answer. Commands that arrive while BIST runs
wait, and are answered after BIST_DONE. Packets that report events (RESULT,
OVERRUN, ABORTED, RESET) are placed between answers at packet boundaries, and
their order against the answer to a command that arrives at the same time is
free. An ABORTED can come ahead of the RESULT of the exchange before it.

The status codes are listed in the next table.

=====  ===========  ============================================================
code   name         meaning, and the detail byte
=====  ===========  ============================================================
0x00   ACK          the command was carried out; detail is its type
0x01   RESET        first packet after a core reset; detail 0
0x02   BUSY         refused because an exchange is running; detail is the
                    refused type
0x03   NO_TWIDDLE   START refused because the twiddle table is not valid;
                    detail 0x04
0x04   BAD          unknown type, wrong length, unknown or read-only register
                    address, twiddle index out of order, or START with zero
                    pairs; detail is the type byte received
0x05   OVERRUN      an exchange ended because a symbol was complete before a
                    buffer was free; detail 0
0x06   BIST_DONE    memory BIST has ended; detail 0 for a pass, otherwise the
                    number of the first failing memory (table in section 4.3)
0x07   ABORTED      an exchange ended because the sample domain was reset;
                    detail 0
=====  ===========  ============================================================

Where several codes apply, BAD for the type, length or register address is
given first, then BUSY, then NO_TWIDDLE, and last BAD for the twiddle index or
zero pairs. A refused or bad command changes nothing. The payload of a bad
packet is consumed as its length byte says, so framing is kept.

The twiddle table holds 256 entries. Entry m is cos and sin of 2 pi m / 1024,
each as round(32767 x value), and is loaded with TWIDDLE packets in order. The
chip keeps a load pointer. A TWIDDLE packet whose first index is 0 clears the
twiddles-valid bit and restarts the load. A packet whose first index equals the
pointer continues it. Any other first index, or one that would run past entry
255, is BAD. The twiddles-valid bit is set when entry 255 has been written.
The FFT uses the entries as loaded, whatever their values.

2.4 Result packet
-------------------------------------------------------------------------------

A RESULT packet is sent for every exchange that ends normally. Its fields come
from the peak run after the exchange's last up/down pair (spec section 1.8).
The table gives the payload.

======  =====  ================================================================
bytes   name   content
======  =====  ================================================================
0-3     TRIG   sample count of the trigger sample of the exchange
4-7     RTD    round-trip delay in samples with 6 fraction bits, signed:
               capture delay x 64 + TAU
8-9     PUP    up-chirp peak position in bins, 6 fraction bits, signed
10-11   PDN    down-chirp peak position in bins, 6 fraction bits, signed
12-13   FREQ   frequency offset estimate in bins, 6 fraction bits, signed
14-15   TAU    timing offset estimate in samples, 6 fraction bits, signed
16-19   MUP    up-chirp peak magnitude, saturated to 32 bits
20-23   MDN    down-chirp peak magnitude, saturated to 32 bits
======  =====  ================================================================

3 Registers
===============================================================================

Registers are 32 bits wide and are reached with WRITE and READ packets. The
table lists them, with their values after a core reset.

=======  =============  ====  ===========  ======================================
address  name           type  reset        content
=======  =============  ====  ===========  ======================================
0x00     ID             RO    0x544F4631   identification
0x01     STATUS         RO    0            bit 0 twiddles valid, bit 1 exchange
                                           running, bit 2 BIST running, bit 3
                                           armed, bit 4 last BIST passed, bit 5
                                           last BIST failed, bit 6 result lost
                                           (cleared by a core reset only), bits
                                           16:8 twiddle load pointer
0x02     EXCH_CFG       RW    0x00000001   bits 3:0 pairs per exchange (1 to
                                           15), bit 4 continuous, bit 5 keep
                                           estimates, bits 31:16 capture delay
                                           in samples
0x03     FREQ_EST       RO    0            frequency estimate, sign-extended
0x04     TIME_EST       RO    0            timing estimate, sign-extended
0x05     EXCH_COUNT     RO    0            RESULT packets queued since reset
0x06     SYMBOL_CYCLES  RO    0            the longest time in clk cycles from
                                           the end of a symbol's capture to its
                                           last accumulator write, since reset
=======  =============  ====  ===========  ======================================

Bits not named read as 0, and writing them has no effect. A WRITE to EXCH_CFG
while an exchange runs is refused with BUSY. A WRITE to any other
address is BAD. FREQ_EST and TIME_EST are loaded by every peak run. A READ
that arrives in the same cycle as such a load returns either the old or the
new value, never a mix.

4 Exchanges
===============================================================================

4.1 Sample port
-------------------------------------------------------------------------------

A sample is the I value presented at a rising edge of `smp_clk` and the Q value
presented at the falling edge that follows, both 12-bit two's complement. A
sample is passed on at the falling edge that takes its Q, with no later edge
of `smp_clk`. The sample counter numbers samples from 0 after the sample domain leaves reset,
and wraps at 2^32. The samples whose I is presented at the first two rising
edges after `smp_rst_n` rises are not counted and are dropped. A trigger is
the first sample whose rising edge sees `smp_trig` high after an edge that saw
it low. `smp_trig` high on the first edges after reset is not a trigger.

4.2 Exchange sequence
-------------------------------------------------------------------------------

An exchange is P up/down pairs, 2P symbols of 1,024 samples each. Symbols
alternate, up-chirp first. START arms an exchange. The first trigger sample
that reaches the armed exchange fixes TRIG, and the first captured sample is
the one counted TRIG + capture delay. The 2P symbols are captured back to back
from there. A trigger sample that arrives at least 8 sample periods after the
last byte of the ACK of START has moved is seen by the exchange, and one that
comes sooner may or may not be seen. Samples that arrive while no exchange is
armed or capturing are dropped.

With continuous set, the next exchange is armed as soon as the last sample of
the previous one is captured, and a trigger at least 8 samples after that last
sample is seen. STOP clears continuous mode: an exchange whose trigger has been
seen finishes and sends its RESULT, and one still waiting for its trigger is
ended at once, with no result. STOP leaves EXCH_CFG as it is. ABORTED and
OVERRUN also end continuous mode. A START is answered with ACK. A START with
keep estimates clear sets both estimates to 0 first.

The sample port turns off at a STOP once no exchange is left to capture, and
the STOP takes up to three `smp_clk` edges to reach it. A START that comes
sooner after a STOP is answered with ACK at once, but the exchange is armed
only when the port has stopped and the samples from before the STOP have left
the sample FIFO, so that a capture is always back to back. Triggers among
those samples are not seen.

The peak unit runs after every pair, and its estimates rotate the symbols that
follow (spec sections 1.6 and 1.9). An exchange that has ended with OVERRUN or
ABORTED starts no peak run, so a pair whose last accumulator write comes after
its end loads no estimates. It ends when the capture that overran ends, or at
the third rising `clk` edge after `smp_rst_n` falls (possibly the fourth when
it falls less than 2.5 ns before an edge, spec section 8.4). A peak run loads
the estimates 532 `clk` cycles after the last accumulator write of its pair,
and after the last pair of an exchange the RESULT is queued 2 cycles later.
An exchange counts as running from the ACK of START until its RESULT,
OVERRUN or ABORTED packet is queued, and in continuous mode until the last
exchange after STOP has ended.

A symbol that is complete while the FFT still works on the one before it
cannot be given a buffer. The exchange then ends with STATUS OVERRUN and no
RESULT. This cannot happen while the 1,024 samples of a symbol last at least
6,500 `clk` cycles, which at 13 MS/s holds for `clk` at 83 MHz or above.

4.3 Memory BIST
-------------------------------------------------------------------------------

BIST runs March C- on all 11 memories at once and answers with BIST_DONE. It
leaves every working memory at zero, so the accumulators hold zero, and it
clears the twiddles-valid bit and the load pointer whether it passes or
fails. The estimates are kept. The detail byte names the memory of the first
read that failed, and the lowest number where several memories fail on the
same read. The memories are numbered as the table gives.

======  ==========  ======  ===========
number  memory      number  memory
======  ==========  ======  ===========
1       u_buf0_b0   7       u_acc_up_b0
2       u_buf0_b1   8       u_acc_up_b1
3       u_buf1_b0   9       u_acc_dn_b0
4       u_buf1_b1   10      u_acc_dn_b1
5       u_buf2_b0   11      u_twiddle
6       u_buf2_b1
======  ==========  ======  ===========

4.4 Requests that meet
-------------------------------------------------------------------------------

The outcome where two requests meet on one resource is given in the table.

==========================================  ====================================
case                                        outcome
==========================================  ====================================
WRITE EXCH_CFG, TWIDDLE, START or BIST      refused with BUSY, nothing changes
while an exchange runs, its peak run and
RESULT included
any command while BIST runs                 answered after BIST_DONE
START while the twiddle table is not valid  refused with NO_TWIDDLE
READ of FREQ_EST or TIME_EST in the cycle   old or new value (order free)
of a peak run's load
STOP with no exchange running               ACK, nothing changes
a symbol complete with no free buffer       OVERRUN, the exchange ends
a RESULT ready while an earlier RESULT      the newer RESULT is dropped and
still waits behind the packet that the      STATUS bit 6 is set
output link holds
event packet and command answer at once     either order, at packet boundaries
==========================================  ====================================

A TWIDDLE is judged at its index byte, every other command at its last byte.

5 Resets
===============================================================================

Each clock domain has its own reset pin. A reset of one domain alone has the
effects in the next table. No port accepts a transfer while the logic behind
it is in reset.

===========  ==================  ==================  ===========================
reset held   host input link     host output link    sample port
===========  ==================  ==================  ===========================
rst_n        hin_ready low       hout_valid low      samples dropped
hrst_n       hin_ready low       hout_valid low      unaffected
smp_rst_n    unaffected          unaffected          samples dropped, counter 0
===========  ==================  ==================  ===========================

A core reset (`rst_n`) ends every exchange and BIST with no answer, clears the
twiddles-valid bit, the estimates and every register to its reset value, and
loses any command not yet answered. Packet framing is kept in the host link
domain. An output packet whose first byte has moved is finished after the
core reset ends, and then a STATUS RESET packet is sent. An input packet that
the core reset cut is discarded to its end. A command whose type byte moves
after `rst_n` falls, while `hin_ready` is still high, is carried out after the
reset and answered after STATUS RESET. One whose type byte moves at the first
`hclk` edge after `rst_n` falls less than 4 ns before that edge may instead be
lost. After the reset the host resends any command sent before `rst_n` fell
that had no answer. The host link sees a core reset of any width at its own
`hclk` edges, so a byte moves for the chip exactly when it moves for the host.
`hin_ready` and `hout_valid` fall at the third rising edge of `hclk` after
`rst_n` falls, and may fall at the fourth when `rst_n` falls less than 4 ns
before an edge (spec section 8.4).

A host link reset (`hrst_n`) aborts the packet in progress in both directions
and discards every packet queued for output, RESULT packets included. The host
must restart its own framing whenever it asserts `hrst_n`: the first byte
each way after it is a type byte. Exchanges continue, and a command cut by
the reset gets no answer. A BIST that is running when `hrst_n` is asserted
completes and sets STATUS bit 4 or 5, but its BIST_DONE packet is not sent.
A TWIDDLE cut by the reset keeps the entries that arrived whole, and the load
pointer counts them. A command whose last byte moved before `hrst_n` fell may
or may not be carried out, and its answer may come after the reset, ahead of
later answers.

A sample domain reset (`smp_rst_n`) sets the counter to 0 and drops samples
while it is held. An exchange that is armed, in its capture delay or
capturing ends with STATUS ABORTED, sent once the symbols already captured
have left the datapath. One whose capture has ended finishes and sends its
RESULT. A START accepted while
the sample domain is in reset arms the exchange, which waits for a trigger
after the reset ends. The sample port's enable passes a two-flop synchronizer
that the reset clears, so the samples counted 0 and 1 are dropped, and a
trigger is seen from the sample counted 2 on. This holds whether the clock ran
during the reset or not.

After each reset ends, the first transfer is taken as follows. On the host
input link, a byte offered from the first `hclk` cycle on is taken once
`hin_ready` is high, at most 6 `hclk` cycles after the pin of the reset that
held it rises, when no other reset is held. On the output link the first packet after a core reset is STATUS RESET.
On the sample port, counting starts as section 4.1 says.

5.1 Resets while a clock is stopped
-------------------------------------------------------------------------------

The radio stops `smp_clk` while it sleeps, and a host may stop `hclk`. A reset
pin may be asserted and released while its own clock is stopped. Assertion
needs no clock edge. The domain enters reset as the pin falls, and the other
domains see it within two rising edges of their own clocks, as they would with
the clock running. Release needs edges of the domain's own clock. The domain
leaves reset on the second rising edge of its clock after the pin has risen,
so with the clock stopped it stays in reset until its clock runs again, however
short the pulse on the pin was. The table gives what the chip shows.

===========  ===============================  ==================================
reset        while the clock is stopped       once the clock runs again
===========  ===============================  ==================================
hrst_n       `hin_ready` and `hout_valid`     `hin_ready` rises at most 6 `hclk`
             fall as the pin falls. The       cycles after the first rising
             packets in progress both ways    edge, and the first byte each way
             are aborted and the output       is a type byte. A command cut by
             queue is discarded. Exchanges    the reset gets no answer.
             continue, and an event packet
             that arises while the link is
             in reset is dropped.
smp_rst_n    The counter is held at 0. An     The first two rising edges are
             exchange that is armed, in its   dropped, and the next sample is
             capture delay or capturing ends  counted 0 (section 4.1). An
             with STATUS ABORTED, which is    exchange armed by a START while
             sent with `smp_clk` still        the domain was in reset sees a
             stopped. One whose capture has   trigger from the sample counted 2
             ended sends its RESULT.          on.
===========  ===============================  ==================================

A core reset given while `hclk` or `smp_clk` is stopped is seen by that
domain within two rising edges once its clock runs again. Until then
`hin_ready`, `hout_valid` and `hout_data` keep their levels, and the first
packet after the reset is STATUS RESET.

Note that an event packet is dropped for as long as the host link domain is in
reset, which with `hclk` stopped lasts until the third `hclk` edge after the
clock starts again, not only while `hrst_n` is low. STATUS RESET is not
dropped, and waits until the link leaves reset.

6 Test mode
===============================================================================

With `test_mode` high every flop is clocked by `scan_clk` and every clock gate
is open. The three reset pins must be held high. The eight scan chains take
their inputs on `hin_data[7:0]` and drive `hout_data[7:0]`. `scan_en` high
shifts the chains, and low captures.
