===============================================================================
gusty-tof specification
===============================================================================

gusty-tof is a chirp spread-spectrum ranging baseband for asset-tracking
anchors and tags. It takes 12-bit I/Q samples from a 2.4 GHz radio, dechirps
them, transforms each 1,024-sample symbol with an FFT, corrects the drift of
each spectrum and adds it coherently into an up-chirp or a down-chirp
accumulator. A peak unit turns the two spectra into timing and frequency
offset estimates and a round-trip delay, which leave the chip as result
packets on an 8-bit host link. The chip is one sign-off level, `gusty_tof`,
in IHP SG13G2, with a 72-pad ring, 11 SRAMs and about 32,000 standard cells,
at a core clock of 115 MHz. What is seen at the pins is specified in
doc/interface.rst.

1 Function
===============================================================================

1.1 Exchange
-------------------------------------------------------------------------------

An exchange is P up/down pairs of 1,024-sample symbols (P from 1 to 15),
captured back to back from a sample fixed by a trigger and a capture delay.
Symbol m of an exchange (m from 0 to 2P - 1) is an up-chirp symbol for even m
and a down-chirp symbol for odd m. Each symbol is dechirped, transformed,
rotated and added into its accumulator, and after every pair the peak unit
measures both accumulators and updates the estimates. The last pair's peak
run gives the exchange's result packet.

1.2 Reference model
-------------------------------------------------------------------------------

The Python model in model/ computes every value below bit for bit, and writes
the stimulus and expected results that the testbench reads from tests/cases/.
It flags any value that would wrap at any stage. In the formulas, rnd(v, s)
is floor((v + 2^(s-1)) / 2^s), `>>` is an arithmetic shift, and values wrap
only where a modulus is written. DW is the parameter DATA_WIDTH (14 to 16).

1.3 Sine and cosine
-------------------------------------------------------------------------------

The mixer and the rotator each hold a quarter-wave table of 129 entries,
Q[j] = round(32767 sin(2 pi j / 512)) for j from 0 to 128. For a 16-bit phase
theta, with k = theta >> 7, q = k >> 7 and j = k mod 128, and with
sa = Q[j] and ca = Q[128 - j], the table gives (cos, sin) as follows.

====  ============
q     (cos, sin)
====  ============
0     (ca, sa)
1     (-sa, ca)
2     (-ca, -sa)
3     (sa, -ca)
====  ============

1.4 Dechirp mixer
-------------------------------------------------------------------------------

Sample n of a symbol (n from 0 to 1,023), x = I + jQ, is multiplied by a
phase term. The up-chirp phase is phi[n] = (32 n^2 + 32768 n) mod 65536, which
the mixer forms with two accumulators (phi[0] = 0, d[0] = 32800,
phi[n+1] = phi[n] + d[n], d[n+1] = d[n] + 64, all mod 65536). The mixer phase
is theta = (-phi[n]) mod 65536 for an up symbol and theta = phi[n] for a down
symbol. With (c, s) from section 1.3 for theta:

    yr = rnd(I c - Q s, 28 - DW)
    yi = rnd(I s + Q c, 28 - DW)

This scales the sample by 2^(DW-13), so the complex magnitude stays below
0.71 of full scale even for a clipped sample (I = Q = -2048). The result is
written to address bitrev10(n) of the capture buffer, as a 32-bit word with yr
in bits 15:0 and yi in bits 31:16, each sign-extended from DW to 16 bits.

1.5 FFT
-------------------------------------------------------------------------------

The FFT is a radix-2 decimation-in-time transform with bit-reversed input and
natural-order output, in 10 stages s = 0 to 9. Stage s has 512 butterflies,
b = 0 to 511. With h = 2^s, the butterfly takes the words at addresses
a = ((b >> s) << (s+1)) | (b mod h) and a + h, and uses the twiddle exponent
k = (b mod h) << (9 - s). The twiddle table entry T[m] = (Tc, Ts) holds
round(32767 cos(2 pi m/1024)) and round(32767 sin(2 pi m/1024)). The twiddle
W = (Wr, Wi) is (Tc[k], -Ts[k]) for k < 256 and (-Ts[k-256], -Tc[k-256])
for k >= 256. With A = (Ar, Ai) at a and B = (Br, Bi) at a + h:

    Pr = Br Wr - Bi Wi
    Pi = Br Wi + Bi Wr
    Xr = rnd(Ar 2^15 + Pr, 16)      Yr = rnd(Ar 2^15 - Pr, 16)
    Xi = rnd(Ai 2^15 + Pi, 16)      Yi = rnd(Ai 2^15 - Pi, 16)

X goes to address a and Y to address a + h. Each stage halves the values, so
no stage can wrap. Stages 0 to 8 read one buffer and write another. Stage 9
sends X as bin a and Y as bin a + 512 to the rotator, in the order a, a + 512,
a + 1, a + 513 and so on, one bin a cycle.

1.6 Drift rotator
-------------------------------------------------------------------------------

Bin k = 0 to 1,023 of symbol m, Z = (Zr, Zi), is rotated by the phase
psi = (2 floor(m/2) F + k T) mod 65536, where F is the frequency term of the
latest estimates and T the timing term taken when the exchange's first symbol
reaches the rotator (section 1.8). With (c, s) from section 1.3 for psi:

    Zr' = rnd(Zr c + Zi s, 15)
    Zi' = rnd(Zi c - Zr s, 15)

The F term turns the symbols of pair j back by the carrier phase that the
frequency offset has added over the 2j symbols since the exchange began, so
that each accumulator keeps the phase of its own first symbol at any offset.
The first pair is never turned by F. The k T term is the per-bin ramp of the
timing estimate. It is the same for every symbol of an exchange, so it moves
no magnitude.

1.7 Accumulators
-------------------------------------------------------------------------------

Up symbols go to the up accumulator and down symbols to the down accumulator,
each 1,024 bins of 32-bit real and imaginary parts. Bin k is held in bank
b0 at row k for k < 512 and in bank b1 at row k - 512, as a 64-bit word with
the real part in bits 31:0 and the imaginary part in bits 63:32. The first
pair of an exchange (m = 0 and 1) writes the rotated bin, sign-extended to 32
bits, and every later symbol adds it. No sum can wrap with 15 pairs.

1.8 Peak unit and estimates
-------------------------------------------------------------------------------

For each accumulator the magnitude of bin k is M[k] = \|re\| + \|im\|, 33 bits.
The peak bin k* is the lowest k with the largest M. With Ml = M[(k*-1) mod
1024], Mc = M[k*] and Mr = M[(k*+1) mod 1024], the fraction d is
floor(64 Mr / (Mc + Mr)) when Mr > Ml, -floor(64 Ml / (Mc + Ml)) when
Ml > Mr, and 0 when Ml = Mr. This ratio of the larger neighbour to the peak
suits the unwindowed transform, whose main lobe is a sinc. The peak position is
p = (64 k* + d) mod 65536, read as a signed 16-bit value, in bins with 6
fraction bits. The magnitude reported is min(Mc, 2^32 - 1).

From the up peak pu and the down peak pd (17-bit signed sums):

    FREQ = (pu + pd) >> 1
    TAU  = (pd - pu) >> 1
    F    = (FREQ mod 64) x 1024
    T    = TAU mod 65536

Each peak run loads FREQ, TAU, F and T. The rotator uses the new F from the
next symbol on, and takes T at the first symbol of the next exchange. A START
with keep estimates clear sets all four to 0.
The round-trip delay of the result is the capture delay x 64 + TAU, as a
signed 32-bit value in samples with 6 fraction bits.

1.9 Timing of the estimates
-------------------------------------------------------------------------------

Symbol m >= 2 is rotated with the F of the peak run after pair
floor(m/2) - 1. The FFT's last stage of a symbol waits until that peak run is
over, so the model's order of events holds at any sample rate. The T of an
exchange is the one loaded by the last peak run before its symbol 0, or 0
after a START that clears the estimates.

2 Units and pipeline
===============================================================================

2.1 Units
-------------------------------------------------------------------------------

The units of `gusty_core` are listed in the next table.

=============  ==========  =========  ===========================================
instance       module      clock      work
=============  ==========  =========  ===========================================
u_smp_port     smp_port    smp_clk    DDR capture, sample counter, trigger
                                      detection, writes to the sample FIFO
u_link_if      link_if     hclk       pad registers, input and output framers,
                                      output packet buffer
u_pkt_ctrl     pkt_ctrl    clk        packet decode, registers, twiddle load,
                                      answers and event packets
u_seq          seq         clk        exchange state, buffer rotation, unit
                                      starts and clock-gate enables
u_mixer        mixer       clk        phase generator, sine and cosine,
                                      12 x 16 complex multiply
u_fft          fft         clk        address generator, butterfly, twiddle
                                      fetch, buffer and twiddle port routing
u_rotator      rotator     clk        phase ramp, sine and cosine, DW x 16
                                      complex multiply
u_accum        accum       clk        read-add-write into the accumulator banks,
                                      read port for the peak unit
u_peak         peak        clk        peak search, interpolation, estimates
u_mbist        mbist       clk        March C- on all 11 SRAMs
=============  ==========  =========  ===========================================

2.1.1 Data width
-------------------------------------------------------------------------------

The datapath width DATA_WIDTH is 14. The specification allows 14 to 16 and
takes the width whose synthesized cell count comes nearest 32,000. The whole
chip was synthesized at the mission clock at each width (run 001), with the
counts in the next table.

=====  ======  ===========================
width  cells   cells less buffers and ties
=====  ======  ===========================
14     35,569  33,114
15     36,026  33,492
16     36,174  33,904
=====  ======  ===========================

The width changes the count little, because the mixer multiplies 12-bit
samples by 16-bit sines whatever the width and the twiddles stay 16 bits.

2.2 Unit interfaces
-------------------------------------------------------------------------------

Every signal between units is on `clk` unless it crosses through a FIFO or a
synchronizer. A pulse is high for one cycle. The tables give each unit's
ports beyond clock and reset, named as in the RTL.

The sample FIFO (async_fifo, 57 bits, 4 words) carries a word
{trig, count[31:0], i[11:0], q[11:0]} for each sample from `smp_port` to
`seq`. The input byte FIFO (9 bits, 8 words) carries {first, byte[7:0]} from
`link_if` to `pkt_ctrl`, with first set on a packet's type byte, and the output
byte FIFO (9 bits, 8 words) carries the same from `pkt_ctrl` to `link_if`.

`seq` pops every sample word and passes captured samples to the mixer.

==================  ===  =======================================================
mixer port          dir  meaning
==================  ===  =======================================================
in_valid            in   a sample to dechirp
in_i, in_q [11:0]   in   the sample
in_n [9:0]          in   sample index within the symbol
in_up               in   1 for an up symbol
in_buf [1:0]        in   capture buffer
out_we              out  write to the capture buffer
out_buf [1:0]       out  buffer
out_addr [9:0]      out  bitrev10(n)
out_wdata [31:0]    out  {yi, yr}
out_last            out  with the write of n = 1023
==================  ===  =======================================================

The FFT routes the mixer's writes and its own accesses to the six buffer
banks, and the twiddle loads of `pkt_ctrl` and its own reads to the twiddle
memory. Buffer word address a lives in bank (xor of the 10 bits of a) of its
buffer, at row a >> 1.

==================  ===  =======================================================
fft port            dir  meaning
==================  ===  =======================================================
start               in   pulse: transform the symbol in buffer src
src [1:0]           in   buffer holding the captured symbol
work [1:0]          in   free buffer for the ping-pong
sym_m [4:0]         in   symbol index, passed to the bin stream
hold_last           in   1 holds the last stage from starting
busy                out  from start until the last bin has left
mix_*               in   the mixer's write port (above)
tw_we               in   twiddle load write from pkt_ctrl
tw_addr [7:0]       in   twiddle entry
tw_wdata [31:0]     in   {sin, cos}
buf_en/we/addr/     out  six buffer bank ports, to the SRAM wrappers
wdata, rdata        in
twd_en/we/addr/     out  twiddle memory port
wdata, rdata        in
bin_valid           out  a bin of the last stage
bin_k [9:0]         out  bin index
bin_re, bin_im      out  DW bits each
bin_m [4:0]         out  symbol index
bin_last            out  with the 1,024th bin of the symbol
==================  ===  =======================================================

The rotator passes the bin stream on with a fixed latency, rotated.

====================  ===  =======================================================
rotator port          dir  meaning
====================  ===  =======================================================
bin_*                 in   the FFT's bin stream
est_f, est_t [15:0]   in   F and T from the peak unit
rot_valid, rot_k,     out  the rotated bin stream; rot_up is bit 0 of m
rot_re, rot_im,            inverted, rot_first is m < 2
rot_up, rot_first,
rot_last
====================  ===  =======================================================

The accumulator owns the four accumulator banks. It serves the peak unit only
while no bins arrive, which the sequencer ensures.

==================  ===  =======================================================
accum port          dir  meaning
==================  ===  =======================================================
rot_*               in   the rotated bin stream
pk_rd               in   read row pk_row of all four banks
pk_row [8:0]        in   row
pk_valid            out  two cycles after pk_rd
pk_up0, pk_up1,     out  the four 64-bit words
pk_dn0, pk_dn1
acc_done            out  pulse with the last write of a symbol
acc_en/we/addr/     out  four bank ports, to the SRAM wrappers
wdata, rdata        in
==================  ===  =======================================================

The peak unit reads both accumulators and holds the estimates.

==================  ===  =======================================================
peak port           dir  meaning
==================  ===  =======================================================
start               in   pulse: run after a pair
clear               in   pulse: set the estimates to 0
pk_rd, pk_row       out  reads through the accumulator
pk_*                in   read data
busy                out  from start to done
done                out  pulse when the results below are loaded
p_up, p_dn,         out  16-bit results of section 1.8
freq, tau
mag_up, mag_dn      out  32-bit magnitudes
est_f, est_t        out  F and T
==================  ===  =======================================================

2.3 Sequencer
-------------------------------------------------------------------------------

The sequencer holds the exchange state (idle, armed, delay, capture), the
buffer rotation and the per-exchange record of trigger count and capture
delay. When an exchange is armed it takes the first word with trig set as the
trigger, counts to TRIG + capture delay, and passes the 2P x 1,024 samples
from there to the mixer. Three buffers rotate. While the mixer fills one with
symbol m, the FFT of symbol m - 1 uses the other two: stage 0 reads the
captured buffer and writes the work buffer, and each later stage reads the
buffer that the stage before wrote. When the mixer's last write of a symbol is
done and the FFT is idle, the FFT starts on it, and the next symbol is
captured into the buffer that is free. If the FFT is still busy when a symbol's
capture ends, the exchange ends with OVERRUN. After each down symbol's last
accumulator write the sequencer starts the peak unit, unless the symbol's
exchange has already ended with OVERRUN or ABORTED (interface section 4.2), and
it holds the FFT's last stage while a peak run is due or running. The
sequencer records the exchange's trigger count and capture delay when its
capture starts, and keeps them with the exchange until its result has been
queued, so continuous exchanges never mix their records. SYMBOL_CYCLES is the
longest count from the cycle of a symbol's last mixer write to the cycle of its
acc_done.

2.4 Cycle budget
-------------------------------------------------------------------------------

A symbol takes at most 6,500 cycles from the end of its capture to its last
accumulator write. The plan is given in the next table, with the peak run that
follows the last write of a down symbol. At 13 MS/s a symbol arrives every
9,060 cycles, so a quarter of the time is spare, and the peak unit has 7,886
cycles between a pair's last accumulator write and the next symbol's first.

============================================================  ======
step                                                          cycles
============================================================  ======
stages 0 to 8, 512 butterflies each and a drain of 25          4,833
stage 9, one bin a cycle into rotator and accumulator          1,024
drains and hand-over                                             150
total to the last accumulator write                            6,007
peak run, 512 row reads, a drain of 3 and two divisions of 8     531
============================================================  ======

3 Memories
===============================================================================

3.1 Instances
-------------------------------------------------------------------------------

The memories are the kit's single-port RM_IHPSG13_1P macros behind the
wrappers sram_512x32, sram_512x64 and sram_256x32, as listed.

==============================  =========  ===================================
instances                       wrapper    use
==============================  =========  ===================================
u_buf0_b0 to u_buf2_b1 (6)      512x32     three sample and FFT buffers, two
                                           banks each
u_acc_up_b0, u_acc_up_b1,       512x64     up and down accumulators, bins 0
u_acc_dn_b0, u_acc_dn_b1                   to 511 in b0 and 512 to 1,023 in b1
u_twiddle                       256x32     twiddle table
==============================  =========  ===================================

3.2 Wrapper and access rules
-------------------------------------------------------------------------------

A wrapper has a functional port (en, we, addr, wdata), a BIST port (bist_en,
bist_men, bist_wen, bist_addr, bist_din) and one read data output. A read
requested in cycle t (en high and we low at the edge that ends t) gives rdata
in cycle t + 2, from a register that takes the macro's output at the end of
t + 1 with no logic between. The macro's delay input is tied to 1 and its bit
mask to all ones. An SRAM is enabled only in a cycle in which it is written,
or read for data that is used. Both butterfly operands lie in different banks,
because their addresses differ in one bit and so in parity. Each accumulator
bank alternates read and write cycles while bins arrive, and the update of a
bin takes at most five cycles from its read request to its write.

4 Clocks, resets and modes
===============================================================================

The three functional clocks are asynchronous. Each arrives on its own pad and
has a test clock mux near the pad that selects `scan_clk` in test mode. The
table lists the clocks.

==========  =========================  ===========  =========================
clock       period                     shift mode   logic
==========  =========================  ===========  =========================
clk         8.695 ns                   scan_clk     everything but below
hclk        20 ns                      scan_clk     link_if
smp_clk     76.92 ns, both edges       scan_clk     smp_port
scan_clk    40 ns                      itself       every scan flop
==========  =========================  ===========  =========================

Crossings use two-flop synchronizers (sync_2ff) and asynchronous FIFOs
(async_fifo) with Gray-coded pointers. Each crossing is bounded to 8.0 ns
without clock latency, and its hold is cut in functional mode. Each domain
has its own reset pin, released through reset_sync, which passes the pin
straight through in test mode so that shifting never resets a flop. The
core reset enters the `hclk` and `smp_clk` domains through a reset_sync of
their own (u_rst_core_hclk, u_rst_core_smp), which holds a pulse of any width
until that clock has run two edges, and then through sync_2ff, so the host
link and its pins see it only at `hclk` edges. A crossing FIFO is held empty
while either side is in reset. A far side clears at its own edges, and the
core side stays in reset until the far side has been held in reset
(link_cleared, sample_cleared, passed to `clk` through sync_2ff), so neither
side restarts against a stale pointer. The sample FIFO is written at the
falling edge of `smp_clk` that takes Q, and only while the port is still on
after the sample's rising edge, so no sample arrives after the sequencer has
seen the port stop. `func` holds
`test_mode` and `scan_en` at 0. `shift` holds `test_mode` at 1 and the resets
inactive, and times `scan_en` as an input of `scan_clk`, so it covers shift
and slow capture.

5 Clock gating and power
===============================================================================

Each unit sits behind its own clock_gate, a latch-based gate with a test
enable, near its clock root. The sequencer drives the core units' enables from
registers placed beside the gates. Every enable is high while its domain is
in reset, so that each unit also takes its reset at a clock edge when a reset
synchronizer powers up already low. The `smp_port` and `link_if` gates take
their enables through a synchronizer in their own domain. The sequencer has
three gates of its own, listed below with the two gates of the host link. The
ungated flops are the synchronizers, the pad registers, the sample counter and
trigger detector and the FIFO pointers. At least 90% of all flops are behind a
unit-level gate.

The next table lists the gates whose enables are not a unit's work alone.
Every one of them is open while its domain is in reset.

===============  ======  =============================  ===========================================
gate             clock   registers                      open in a cycle with
===============  ======  =============================  ===========================================
u_cg_seq_ctrl    clk     sequencer state, pipeline      anything but rest: an exchange, BIST, event,
                         records, events, unit          command or drain in flight, a unit enable
                         enables                        high, a sample word waiting, the port on,
                                                        a change of the sample reset, or a busy
                                                        FFT, peak unit or packet controller
u_cg_seq_rec     clk     sample word, sample index,     a pop of the sample FIFO, a word taken, a
                         capture delay, trigger         trigger record step, or a symbol's last
                         record, symbol time            accumulator write
u_cg_seq_data    clk     FFT and accumulator timers     a symbol waiting for the FFT, in the FFT or
                                                        in the accumulator (registered)
u_cg_link_in     hclk    input framer, skid buffer      a byte moving on the pins, a core reset, or
                         and its pointers               a byte held in the skid buffer
u_cg_link_if     hclk    output packet buffer           a byte in the output FIFO or the buffer, or
                                                        a packet being sent (registered)
===============  ======  =============================  ===========================================

Each of these enables has an assertion that lists the conditions under which
a register behind the gate takes a new value, and requires the gate open in
every such cycle. `make gate-asserts` shows the assertion of each gate that
release 1.1 added or narrowed fail on an enable that leaves out one term. The power workloads are 40,000 core
cycles each, from a symbol's last accumulator write in steady state: full load
(continuous exchanges at 13 MS/s), partial load (3.25 MS/s) and idle. Standard
cell power at idle must be at most 15% and at partial load at most 45% of full
load. SRAM power is reported apart, with each SRAM's enable, write and read cycles
in each workload counted at its clock edges, and every enable must be a write
or a read.

5.1 Power recovery in release 1.1
-------------------------------------------------------------------------------

Release 1.1 must bring idle standard-cell power to at most 1.25 mW, a quarter
below the 1.674 mW of release 1.0, and must not raise full-load (16.746 mW)
or partial-load (6.879 mW) power. The breakdown of the 1.0 layout put 93% of
idle power into clocks: 0.95 mW into the clock pins of 300 ungated flops and
0.60 mW into the tree that reaches them. Each change below follows from it.

==========================  ==================================================
change                      reason
==========================  ==================================================
control gate of the         82 control flops ran on the free clk and took
sequencer (u_cg_seq_ctrl)   0.41 mW at idle, although none of them changes at
                            rest
record gate of the          the data gate followed the exchange state, so 99
sequencer (u_cg_seq_rec),   flops that change only with a sample, a trigger
data gate narrowed to the   step or a finished symbol were clocked in nearly
timers, drain counter       every cycle at full and partial load (0.63 mW in
removed                     each). The six-flop drain counter only held the
                            data gate open for words left in the FIFO, which
                            the record gate now follows directly
input gate of the host      the skid buffer and framer (53 flops) change only
link (u_cg_link_in)         with a byte on the pins, and took 0.12 mW of the
                            link's 0.16 mW on the free hclk
==========================  ==================================================

The routed layout of release 1.1 gives the figures below, at the typical
corner with extracted parasitics and decap fill (run 024).

==============  ===========  ===========  =================
workload        release 1.0  release 1.1  limit
==============  ===========  ===========  =================
full load       16.746 mW    16.110 mW    16.746 mW
partial load    6.879 mW     5.950 mW     6.879 mW
idle            1.674 mW     1.036 mW     1.25 mW
idle / full     10.0%        6.4%         15%
partial / full  41.1%        36.9%        45%
gated flops     93.6%        96.5%        90%
==============  ===========  ===========  =================

5.2 Decoupling
-------------------------------------------------------------------------------

Every gap of four sites or more between the placed cells holds decap cells,
`sg13g2_decap_8` (7 sites) and `sg13g2_decap_4` (4 sites), and plain fill
takes what is left. The release 1.1 layout holds 79,875 decap_8 and 6,521
decap_4 cells in 1,061,803 um2, 96% of the free row area, beside 16,227 plain
fill cells in 43,308 um2.

The capacitance between VDD and VSS of each cell was simulated in ngspice
with the kit's PSP transistor models at the typical corner (section mos_tt,
25 C). The cell's transistors come from the kit's CDL netlist. VDD is held at
1.2 V with a 1 mV AC source, and C = Im(Y) / (2 pi f) is read from the
admittance at 1 MHz and at 100 MHz, which agree. `make decap-cap` repeats the
simulation and counts the cells in the layout.

==============  ========  =======  ===========  ============  =========
cell            area um2  C fF     C per um2    count         total nF
==============  ========  =======  ===========  ============  =========
sg13g2_decap_8  12.70     35.47    2.79 fF      79,875        2.834
sg13g2_decap_4  7.26      17.92    2.47 fF      6,521         0.117
total                                           86,396        2.950
==============  ========  =======  ===========  ============  =========

Each value is 74% of the gate oxide capacitance Cox W L that the models'
oxide thickness gives, as expected for a gate in inversion. The decap cells
leak 0.066 mW in all, within 1.5% of the kit's Liberty leakage, and that
leakage is part of the standard-cell power of every workload above.

5.3 Register-level gates
-------------------------------------------------------------------------------

Below the unit gates, synthesis turns the load enables that the RTL already
has into gates of the kit's latch cell with test enable (`sg13g2_slgcp_1`).
The cell is free for synthesis alone, and layout keeps it barred, so repair
adds no gate. A bank must hold at least four flops. The next table gives the
typical-corner energies behind that number, from the kit's Liberty at an
input slew of 0.1 ns.

=============================================  ==============
energy per clock cycle                         pJ
=============================================  ==============
flop clock pin, data held (internal, sdfrbpq)  0.0214
flop clock pin charge (2.94 fF at 1.2 V)       0.0042
closed gate (CLK pin internal and 4.98 fF)     0.0217
open gate, added at GCLK (internal)            0.0147
=============================================  ==============

A bank of N flops whose enable is high in a share d of its unit's open
cycles saves N (1 - d) 0.0256 pJ a cycle and costs 0.0217 + 0.0147 d pJ.
Four flops pay up to d = 0.69, a single flop only below d = 0.13. Synthesis
splits a bank into gates of four or five flops, each of which drives its
flops directly or, where the bank is wide, through one buffer (section 5.4).

A flop whose reset synchronizer powers up already low takes its reset only
at a clock edge, and a gate that is shut during reset would keep such flops
at their power-up values. `scripts/gate_reset.py` evaluates each inferred
gate's enable in three-valued logic with its registers' reset asserted, every
register of that reset at its reset value, `test_mode` and `scan_en` at 0 and
everything else unknown. A gate passes when its enable is 1 there, or when
its flops have no reset. The registers behind the other gates are left out
of inference (constraints/gating_except.txt, generated by the same script),
and synthesis fails if any inferred gate does not pass. In release 1.2, 51
registers of 541 flops are left out. Of the 436 gates, 3 are open in reset
and 433 drive flops without a reset.

The scan stage connects the test enable of every inferred gate to `scan_en`,
so that shift reaches each flop behind it. The unit gates keep `test_mode`.
In capture the inferred gates follow their enables. A flop counts as gated
when a unit gate lies anywhere on its clock path, through the inferred gates
below it, and flops behind inferred gates are counted apart. Synthesis counts
the same way, by instance.

Two settings make the inference possible. Synthesis infers no gate anywhere
in a design whose clocks pass a cell, so it reads the test clock mux in a
view without the mux (tools/clock_mux_synth.sv), and the written netlist gets
the kit mux back under its own name and pins (scripts/clock_mux_insert.py)
before any other step reads it. Synthesis also infers no gate while
`test_mode`, which selects the reset bypass of every flop, is timed to
scan_clk alone or to all three functional clocks, so constraints/synth.sdc
times `test_mode`, `scan_en` and `rst_n` to clk alone with 1 ns of input
delay. These pins are static or asynchronous on the chip, and layout and
sign-off constrain them as section 4 and flow.sdc state. Sign-off's
equivalence check proves the final netlist equal to the synthesized one,
both with the muxes. CI's equivalence step proves the synthesized netlist
against the RTL in its synthesis view, with the hints of the gated registers,
and the layout netlist against the synthesized one with the muxes back.

5.4 Clock tree
-------------------------------------------------------------------------------

Every tree has a drive-16 buffer at its root, behind the pad and the test
clock mux. The trunk is built of drive-4 and drive-8 buffers, and the leaves
of drive-2 buffers, each driving a cluster of at most eight sinks, the kit's
fanout limit. The leaf cluster's span follows from the leaf buffer's load and
a slew aim of 0.2 ns at the slow corner. The drive-2 buffer reaches 0.2 ns at
59 fF with a 0.1 ns input slew. Eight flop clock pins take 24 fF, which leaves
35 fF, or 245 um of clock wire at 0.145 fF/um. A Steiner tree over eight sinks
in a square of side D and its driver is about 2.5 D long, so D is at most
90 um.

The unit gates stand near the root, so that each gate stops most of the
tree behind it. Release 1.3 balances the gated tree by level. The gate of a
bank whose gate and flops span at most 80 um (half perimeter) stands where a
leaf buffer would, on a net that feeds leaf buffers, and drives its flops
alone: about 15 fF of pins and up to 12 fF of wire. The router's tree
builder takes these gates as leaves of the tree (a hook, tools/README.rst),
builds nothing below them and counts their banks' delay in the balance, so
that a bank sits at the depth of an ungated cluster on its leaf buffer. A
drive-1 gate over 150 to 230 um reached 0.18 ns of clock slew at the typical
corner against sign-off's 0.15 ns, so the gate of a wider bank stays an
ordinary sink of the tree builder, which builds the bank a tree of its own,
most often a single buffer. The builder puts its root cell there; the flow
resizes it to drive 2, or drive 4 where it feeds buffers.

The tree builder balances on its own estimate of the banks' delays. A
scripted stage (flow/clock_balance.tcl) then times the tree on placement
parasitics at the slow corner and moves each inferred gate or leaf buffer
whose flops' mean arrival lies more than 0.05 ns from the median of clk's
sinks one level up (late) or down (early), where the net has room under the
fanout limit and the move brings its flops nearer the median. A move also
loads the net that it joins and delays that net's other sinks, so each move
is timed alone and kept only where the spread of clk's sinks shrinks, in up
to three passes. A buffer left without loads is removed. Clock gates move
ahead of the delay buffers that feed them alone (section 5.4.4), and
neighbouring clusters share their delay chains (section 5.4.5). Skew is
measured on the final routed tree. The SRAM clock pins are scheduled early
on branches of their own (section 5.4.1), and no delay cell is added on any
branch.

Skew bounds come from the hold and setup budgets, in slow-corner skew as
`make clock-tree` measures it:

- Hold between two flops of one tree binds at the fast corner. The shortest
  path is a scan link, from Q straight to the next flop's SCD. At 0.1 ns of
  clock slew the scan flop's clock-to-output is 0.435 ns slow and 0.197 ns
  fast, and SCD asks for -0.25 and -0.11 ns of hold (the kit's Liberty).
  With the early derate of 0.95 and 0.05 ns of hold uncertainty, a link
  holds while its capturing clock comes at most 0.61 ns (slow) or 0.24 ns
  (fast) after its launching clock. Tree delays at the fast corner are 0.49
  of those at the slow corner (drive-2 buffer 0.116 against 0.238 ns, gate
  0.121 against 0.257 ns), so the fast corner binds at 0.50 ns of
  slow-corner skew. The repair aims 0.05 ns above zero (section 5.4.3),
  which takes 0.10 ns of it: flops up to 0.40 ns apart need no hold cell on
  their link (0.30 ns with 1.3's aim of 0.10 ns).
- Setup does not bind: clk's worst setup slack was +0.984 ns at 0.62 ns of
  skew in release 1.2, and shift runs the same trees at 25 MHz.
- The SRAM inputs A_ADDR and A_DIN ask for 0.85 to 1.05 ns of hold at the
  slow corner and 0.34 to 0.42 ns at the fast corner (the kit's Liberty),
  more than a flop's clock-to-output at either, so they need hold cells at
  any skew, most at the slow corner. An SRAM clock pin that comes after its
  launching flops adds that time to each of its inputs.

`make clock-tree` therefore bounds the skew over the flop clock pins at
0.35 ns for clk, inside the hold budget of 0.40 to 0.50 ns: 1.1's ungated
tree reached 0.21 ns, and a gate and a leaf buffer at one level differ by
about 0.1 ns. hclk keeps 0.35 ns and smp_clk 0.50 ns, both within the
budget. In shift mode scan_clk clocks all three trees through the test
clock muxes, and `make clock-tree-shift` bounds its skew over every flop
clock pin at 0.50 ns, the hold budget itself: each tree is balanced on its
own, and at 25 MHz setup does not bind. Both checks read the slow and the
fast corner, take the SRAM clock pins out of the skew and hold each to its
scheduled offset instead (section 5.4.1), and fail on a clock above its
bound, on an SRAM pin outside its tolerance and on a clock net of more than
eight loads. A bound that a run misses is recorded as missed, not raised.
Release 1.2 had raised clk's bound to 0.70 ns to fit its 0.62 ns (runs 029
and 031).

5.4.1 Early SRAM clocks
~~~~~~~~~~~~~~~~~~~~~~~

The kit's SRAMs sample address and data late. At the slow corner A_DIN of
the 512x64 macro asks for up to 1.05 ns of hold and A_ADDR for 0.85 ns, more
than any flop's clock-to-output, while A_MEN and A_WEN ask for +0.46 ns of
setup and A_REN for +0.13 ns, and A_DOUT's clock-to-output is 6.3 to 6.5 ns.
Address and data have setup to spare and hold to buy, and the read paths
gain from an early SRAM clock. The clock pins A_CLK and A_BIST_CLK of all 11
SRAMs are therefore scheduled to arrive before clk's flops. The offset of a
pin is the median late rise arrival at clk's flop clock pins less the late
rise arrival at the pin, at each corner, in func mode, and against the flops
of the clk tree under scan_clk in shift mode.

An offset that leaves a direct flop-to-pin path without a hold cell follows
from the worst timed input of each macro type (scripts/sram_offset.py on the
figures of run 034). The path is launched by sg13g2_sdfrbpq_1 at its least
clock-to-output, into the pin's capacitance and 5 fF, with no wire delay, at
0.15 ns of clock slew at the SRAM pin. Hold must end 0.05 ns beyond the
0.05 ns uncertainty, and the derates (0.95 early, 1.05 late) cost 5% of the
SRAM's branch below the common point and 5% of the launching flop's branch.
The tree below the unit gates is 0.40 to 0.41 times as deep at the fast
corner as at the slow one, while the hold need falls only to about 0.46 of
its slow figure, so the fast corner sets the offset. The next table gives
the need and the offset with the tolerance below.

======  ============  ===============  ============  ===============  =========
macro   slow need ns  binding input    fast need ns  binding input    offset ns
                                                                      slow/fast
======  ============  ===============  ============  ===============  =========
512x64  0.933         A_BIST_DIN rise  0.430         A_ADDR rise      1.15/0.47
512x32  0.777         A_BIST_DIN rise  0.428         A_ADDR rise      1.15/0.46
256x32  0.780         A_BIST_DIN rise  0.431         A_ADDR rise      1.12/0.47
======  ============  ===============  ============  ===============  =========

Setup bounds the offset from above. With 1.3's slacks less 1.003 ns, the
offset may reach 2.06 ns (512x64, A_BIST_DIN), 2.74 ns (512x32) and 4.70 ns
(256x32) at the slow corner before any input or unit gate enable falls below
1.3's worst setup, so setup does not bind.

The offsets of the table cannot be built below the unit gates. All 11 SRAMs
sit behind `u_cg_bufs`, `u_cg_accs` and `u_cg_twiddle`, whose GCLK pins came
0.89, 0.81 and 0.51 ns before the flops' median in 1.3 (slow). A gate drives
its SRAMs through a root buffer beside it and a drive-2 buffer at each
SRAM's clock pins, which took 0.57 to 0.70 ns at the slow corner over the
wire to the macros, 0.3 to 1 mm away, and 0.32 ns for the twiddle SRAM
beside its gate (run 035). At the gates' 1.3 depth that leaves about
0.2 ns of offset. The flow (flow/sram_clock.tcl, after the tree builder and
the balancing stage) therefore:

- moves `u_cg_bufs` and `u_cg_accs` with their root buffers onto the input
  net of the tree's central buffer and beside it, one level nearer the
  root, and gives their flops the lost depth back by a chain of buffers
  ahead of their old first level, added one at a time until the gate's
  flops reach the median within 0.05 ns on the calibrated estimates of
  section 5.4.2 (none for `u_cg_bufs` and one for `u_cg_accs` in run 035);
- leaves `u_cg_twiddle` at its depth, where a move would cost a chain of
  four buffers for one macro;
- hangs each gate's SRAMs on a root buffer of their own beside the gate
  (drive 8, 220 to 290 fF of wire for six and four macros) and a drive-2
  buffer at each macro's clock pins (two pins of 3.8 fF);
- sizes the moved root buffers and the chains' last buffers for drive 4
  (40 to 80 fF of wire) and the chains' other stages for drive 2;
- once the gates have moved ahead of their delay buffers (section 5.4.4),
  gives each SRAM root the tap and drive (2 to 16) whose worst pin lies
  nearest the schedule below, and then each macro's buffer the drive (1 to
  4) that brings its own pin nearest, at the slow corner on the calibrated
  estimates of section 5.4.2. A tap is the gate's output or a net below it,
  down to the first net with more than two loads. A root takes at least the
  drive that holds the slew aim of 0.2 ns on its net (29.5 fF per unit of
  drive), which gives drive 16 for the 280 and 360 fF of the accumulators'
  and the FFT buffers' roots. The aim lies 0.05 ns above the scheduled
  offset, because the routed offsets come 0.02 to 0.05 ns below the
  estimate and the far pins of the FFT buffers, whose delay is mostly wire,
  fall to the low edge of their fast window first.

No delay cell is added, and every SRAM branch stays below its gate, so the
idle load does not pay for it. The moved gates see their clock 0.40 ns
earlier, which their enables' setup covers (5.64 and 5.53 ns against 6.17
and 5.79 ns in 1.3, slow corner).

The offsets that this reaches on the routed layout are the schedule that
`make clock-tree` and `make clock-tree-shift` hold each SRAM clock pin to at
both corners (flow/sram_schedule.tcl). The next table gives it, from the
routed trial of run 035 (trial 7), with the spread of each type's pins
there, which comes from their distance to the root. The tolerance is
0.07 ns at the slow corner and 0.06 ns at the fast one: half the widest
spread (0.043 and 0.033 ns, on the 512x32 pins), rounded up, with 0.02 ns
to spare.

======  =========  =========  ===============  ===============
macro   slow ns    fast ns    pins slow        pins fast
======  =========  =========  ===============  ===============
512x64  0.69       0.30       0.678 to 0.694   0.290 to 0.302
512x32  0.62       0.25       0.578 to 0.663   0.221 to 0.286
256x32  0.10       0.05       0.103            0.049 to 0.050
======  =========  =========  ===============  ===============

The offset falls short of the need, so the SRAM inputs still need hold
cells, within the 1.4 target of at most half of 1.3's 1,005 (section
5.7).

5.4.2 Parasitics
~~~~~~~~~~~~~~~~

Sign-off extracts the routed layout once, with the kit's OpenRCX pattern
rules (IHP_rcx_patterns), one process corner, the technology LEF's cut
resistances (Cont 22, Via1 to Via4 20, TopVia1 4.0 and TopVia2 2.2 ohm),
couplings below 0.1 fF grounded and 50 ohm of largest merged resistance. Its
slow, typical and fast SPEF files differ only in the capacitance unit, 1.12,
1 and 0.88 pF; resistance is the same at every corner (run 034, from
sign-off's own extraction script and log).

The ECO extracts the same way. The router's own extraction read 3.5% more
capacitance on the median net and 10% more on the median clock net than
sign-off's, and the platform's RC script, which every layout session
sources, sets the cut resistances of Via1 to TopVia2 to a tenth of the
LEF's. The ECO therefore writes its layout as DEF and extracts it in the
open timer's session from the LEF alone (flow/extract.tcl), writes each
corner's copy with its capacitance unit and reads each with `read_spef
-corner`. The router's timer reads setup 14 to 20 ps under sign-off's on
the same parasitics and hold within 0.3 ps, so the ECO's figures of each
mode and corner come from the open timer, each in a session of its own
(`make eco-timing`), and `make timing-compare` holds them within 10 ps of
sign-off's.

Estimates before routing use calibrated values per corner
(flow/wire_rc.tcl), fitted by scripts/wire_calibrate.py on the first routed
trial of the new tree (run 035), with capacitance scaled by sign-off's
factors:

======================  ==============  ===============  ===============
estimate                ohm/um          fF/um slow       fF/um fast
======================  ==============  ===============  ===============
clock wire, placement   2.391           0.1299           0.1021
signal wire, placement  2.639           0.1596           0.1254
Metal2, global route    0.515           0.1620           0.1273
Metal3, global route    0.515           0.1775           0.1394
Metal4, global route    0.515           0.1448           0.1138
Metal5, global route    0.515           0.1474           0.1158
======================  ==============  ===============  ===============

The clock resistance is that of the routed trunk nets (those with at least
90% of their length on Metal4 and Metal5), vias included. At global route
the layers take the LEF's sheet resistance at minimum width and the cuts
their LEF resistance, since the router counts the vias there. Clock nets
between tree cells are routed on Metal4 and Metal5 alone (the router's
clock layer range applies to nets that reach no register), so that one
clock value stands for them.

5.4.3 Repair aims
~~~~~~~~~~~~~~~~~

With correlated parasitics each repair stops at its own aim, so the aims
are the release's targets. Hold must end at least 0.05 ns beyond the
0.05 ns uncertainty in sign-off at both corners and in both modes. The
repair after the tree and at global route aims at 0.05 ns on the calibrated
estimates, and the ECO, in func and then in shift mode, aims at 0.051 ns,
one picosecond above the target for the two timers' difference on hold, and
repeats a round while any corner misses it, three rounds at most. Hold
repair pads no end that meets its aim already (the router's option, listed
in tools/README.rst). Setup on clk must stay at least 1.3's +1.003 ns at
the slow corner, so the ECO aims setup at +1.01 ns, which its own timer
reads 14 to 20 ps low.

The margins that stood in for correlation in 1.3 are removed: the 0.04 ns
higher hold aim at the SRAM inputs (181 cells in 1.3), the next drive
strength for slow edges on late clk paths, and the 0.10 ns hold aims after
the tree and at global route. Without them the routed trials reached setup
of +1.01 to +1.10 ns and hold of +0.051 to +0.052 ns in the open timer
(run 035).

5.4.4 Gates ahead of delay buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder balances a short branch with buffers that drive nothing
but the next buffer. Where such a chain ends at a clock gate, it toggles at
every edge of clk whether the gate is open or not, and in idle it is part of
the tree to the gates. A scripted stage (flow/gate_first.tcl) moves each
gate, unit or inferred, to the head of the chain that feeds it alone, so
that the chain follows the gate and stops with it. No cell is added: the
gate now drives the chain's first buffer and the chain's last buffer drives
the gate's old load. The drive-1 gate was slow on that load, so a moved
branch comes earlier; the chain's buffers take the smallest drives (1 to 4
inside the chain, 1 to 8 for the last) that keep the mean arrival behind
the gate within 0.03 ns of its old value, and a gate for which no drive
does stays where it is. A gate stays where it is, too, when the net at the
head of its chain also feeds flop or macro clock pins. The stage runs after
the tree builder and ahead of the balancing stage, leaving out the three
SRAM gates, and again after the SRAM branches are built (section 5.4.1).
That pass can put a chain between a gate and its SRAM root, so the SRAM
branches are aimed at their schedule after it. The gate's own clock
pin comes earlier by the chain's delay, which its enable's setup check pays.

In run 038 the stage moved 24 of the 28 gates that had such a chain, ahead
of 27 buffers; the unit gates of the FFT, the sequencer's control and data
registers and the link logic stayed, their branches 0.03 to 0.07 ns early
at any drive. Against run 037, on the same placement, idle power fell from
1.212 to 1.157 mW, partial load from 5.335 to 5.279 mW, full load from
14.862 to 14.813 mW, and clk's flop skew from 0.394 to 0.345 ns at the slow
corner. In trials on that placement, moving every gate after the balancing
stage with no bound on the shift saved 0.09 mW in idle but left 0.50 ns of
skew after routing, and a bound of 0.08 ns ahead of the balancing stage
left 0.40 ns (run 038, section 2).

5.4.5 Shared delay chains
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder pads each shallow cluster with a chain of buffers that
drive one buffer each, and it builds one chain per cluster even where two
clusters lie side by side on the same net. In idle such chains toggle at
every edge of clk in front of the ungated flops of the crossing FIFOs and
synchronizers. Two chains of the same length from one net carry the same
delay, so a scripted stage (flow/delay_chains.tcl), run once the tree is
complete, merges them where their last buffers stand within 100 um and
their loads together stay within the fanout limit: the second chain's loads
move onto the first chain's last net, and the second chain is removed. The
first chain's last buffer takes the smallest drive (2, 4 or 8) that keeps
the mean arrival at each cluster's sinks within 0.03 ns of its own, and a
pair for which no drive does stays apart.

The stage then sizes the links of each chain, the buffers that drive the
next buffer alone. On a load of 2 to 3 fF drive 1 is as fast as drive 2
and takes 40% less internal energy (the kit's Liberty, typical corner), so
each link, head first, takes the smallest drive that keeps the chain's
sinks within 0.03 ns of their mean arrival: drive 1 within 30 um of its
load, else drive 2 at the least. Chains behind a gate that moved ahead of
them keep the drives of section 5.4.4, and the SRAM branches are left out.

5.4.6 Scan clock branches
~~~~~~~~~~~~~~~~~~~~~~~~~

In shift mode scan_clk reaches the three test clock muxes from its pad
beside the clk and hclk pads at the south edge. The tree builder takes the
three scan inputs as sinks of equal weight, so it hangs the hclk mux, 0.2 mm
from the root, behind the buffers of the 1.8 mm branch to the smp_clk mux on
the west edge. The flops of hclk and smp_clk then came last in shift, up to
0.61 ns after clk's earliest against the bound of 0.50 ns. A scripted stage
(flow/scan_clock.tcl), run after the SRAM aim, hangs the leaf buffer of each
of those two muxes below the root buffer through one repeater at the
midpoint: drive 16 over the long branch and drive 4 over the short one. The
clk mux keeps its leaf on the root, one level above the other two. Hung
straight on the root, the hclk flops came 0.2 ns before clk's.

5.5 Power targets of release 1.2
-------------------------------------------------------------------------------

Release 1.2 must lower standard-cell power by at least 15% at partial load
and 5% at full load against release 1.1, and must not raise idle power, with
every figure of section 5 still met. The power report of releases 1.0 and 1.1
read the routed layout's extracted parasitics into the extractor alone, so
those figures count pin loads and no wire. The table gives both layouts by
that method and with the wires, on the same simulations (runs 029 and 030).

==============  =========  =========  =========  =========  =========  =========
workload        1.1        1.2        limit      1.1        1.2        change
                no wires   no wires              wires      wires      (wires)
==============  =========  =========  =========  =========  =========  =========
full load       16.110 mW  12.305 mW  15.30 mW   18.517 mW  14.581 mW  -21.3%
partial load    5.950 mW   4.380 mW   5.06 mW    6.785 mW   5.166 mW   -23.9%
idle            1.036 mW   0.917 mW   1.036 mW   1.255 mW   1.116 mW   -11.1%
==============  =========  =========  =========  =========  =========  =========

With wires, idle is 7.7% and partial load 35.4% of full load. 96.5% of the
flops are behind a unit gate, 2,080 of them also behind an inferred gate, and
every SRAM enable is a write or a read.

5.6 Clock tree targets of release 1.3
-------------------------------------------------------------------------------

Release 1.3 must hold clk's skew over all flops and macro clock pins to the
bound of section 5.4 (0.35 ns), need fewer hold cells than release 1.2's
1,195 after the tree and after routing, keep setup and hold slack in both
modes at least at 1.2's (+0.984 and +0.095 ns), and keep standard-cell power
with wires at or below 1.2's in each workload, with every figure of section
5 still met. Timing is read at the slow corner on extracted parasitics,
power at the typical corner with wires and decap leakage. The table gives
both releases (runs 030 and 033).

====================================  ============  ============  ============
figure                                1.2           1.3           limit
====================================  ============  ============  ============
clk skew                              0.616 ns      0.243 ns      0.35 ns
hold cells, tree and routing          1,195         1,183         below 1,195
hold cells, all stages                1,502         1,373
setup slack                           +0.984 ns     +1.003 ns     +0.984 ns
hold slack                            +0.095 ns     +0.099 ns     +0.095 ns
full load                             14.581 mW     14.540 mW     14.581 mW
partial load                          5.166 mW      5.096 mW      5.166 mW
idle                                  1.116 mW      1.044 mW      1.116 mW
====================================  ============  ============  ============

By endpoint kind the hold cells of 1.3 serve SRAM inputs (1,005 against
836), scan links (60 against 225), crossings in shift (18 against 16) and
other paths (290 against 425). The SRAM inputs take more since the ECO aims
their hold 0.04 ns higher than the other endpoints' (section 5.4, run 033).

5.7 Targets of release 1.4
-------------------------------------------------------------------------------

Release 1.4 must time on sign-off's parasitics in its repair, with the
ECO's worst slack within 10 ps of sign-off's at each corner and mode, need
at most half of 1.3's 1,005 hold cells on SRAM inputs and at most 1,000 in
all, keep setup in both modes at least at 1.3's +1.003 ns and hold at least
+0.05 ns at both corners and in both modes, hold clk's flop skew to
0.35 ns, scan_clk's in shift to 0.50 ns and each SRAM clock pin to its
schedule, and keep standard-cell power with wires at or below 1.3's in each
workload, with every figure of section 5 still met. The table gives 1.3
(run 033) and the limits; the release run records 1.4 against them.

====================================  ============  ==========================
figure                                1.3           limit
====================================  ============  ==========================
ECO against sign-off, worst slack     up to 1.9 ns  10 ps
hold cells on SRAM inputs             1,005         502
hold cells, all stages                1,373         1,000
setup slack                           +1.003 ns     +1.003 ns
hold slack                            +0.099 ns     +0.05 ns
clk flop skew                         0.243 ns      0.35 ns
scan_clk skew in shift                0.354 ns      0.50 ns
SRAM clock pins                       no schedule   section 5.4.1
full load                             14.540 mW     14.540 mW
partial load                          5.096 mW      5.096 mW
idle                                  1.044 mW      1.044 mW
====================================  ============  ==========================

6 Test
===============================================================================

Full scan has eight chains on `scan_clk`, with `hin_data[7:0]` as inputs and
`hout_data[7:0]` as outputs in test mode, balanced to within one flop and
stitched by placement. Falling-edge flops lead their chain, lockup latches join
clock trees where a chain crosses, and no chain ends on a synchronizer's first
stage. Memory BIST runs March C- on all memories at once through their BIST
ports.

7 Floorplan and pad ring
===============================================================================

7.1 Die and core
-------------------------------------------------------------------------------

The die is square. Each pad row starts 320 um in from the die edge (70 um to
the seal ring, 70 um of bond pad, 180 um of I/O cell), so a side of 23 pads of
80 um needs at least 2,480 um. The core must be at least 1,860 um wide, which
row A1 sets: two 512x64 macros of 784.48 um with a corridor of about 250 um and
their halos. Its height follows from 53% utilization, counted as standard
cells and macros over the whole core area, as sign-off counts it, on the
synthesized area of the RTL frozen at commit 0012e4c. The fewest rows at
which the planned utilization does not exceed 53% are taken. The next table
gives the derivation, with the areas that the floorplan reads from the
netlist.

=====================================  =================
quantity                               value
=====================================  =================
standard cell area, synthesized        517,806 um2
growth for scan, clock tree, repair    1.20
planned standard cell area             621,367 um2
macro area                             1,128,217 um2
core area at exactly 53%               3,301,102 um2
core width                             1,860.00 um
rows of 3.78 um at exactly 53%         469.5
core height, 470 rows                  1,776.60 um
core area                              3,304,476 um2
planned utilization                    52.95%
gap between core and pad ring          70 um
die                                    2,640 x 2,640 um
=====================================  =================

This outline is fixed, and every layout from the freeze on uses it. The die
is set by the pad ring, so the core could grow by 22 rows before the die
would. Sign-off measured 53.7% on the routed layout of run 012, since scan,
the clock trees and repair added 25% rather than 20%. The one RTL change
after the freeze, the sequencer's START hold, kept this outline, and its
netlist plans 52.79%. Sign-off measured 53.7% again in run 015.

7.2 Pads
-------------------------------------------------------------------------------

The 72 pads are spread evenly along their sides with I/O fillers between
them and corner cells at the corners, as the next table gives.

=====  =================================================  ======  ======  =====  ====
side   signals                                            VDD     VSS     I/O    pads
=====  =================================================  ======  ======  =====  ====
west   smp_clk, smp_data[11:0], smp_trig, smp_rst_n        2       1       2 pr   22
east   hin_data[7:0], hin_valid, hin_ready                 1       2       2 pr   17
south  hout_data[7:0], hout_valid, hout_ready, clk,        1       1       2 pr   23
       hclk, scan_clk, rst_n, hrst_n, test_mode, scan_en
north  none                                                2       2       3 pr   10
=====  =================================================  ======  ======  =====  ====

7.3 Macro rows and channels
-------------------------------------------------------------------------------

Every SRAM has its pins on one long edge, on Metal2, and blocks Metal1 to
Metal4. The macros stand in four rows with their pins facing two logic
channels, listed from south to north in the next table.

=====  ===================================================  ======  =========
row    macros                                               orient  faces
=====  ===================================================  ======  =========
A1     u_acc_up_b0, u_acc_up_b1, on the south core edge     MX      channel A
A2     u_acc_dn_b0, u_acc_dn_b1                             R0      channel A
B1     u_buf0_b0, u_buf0_b1, u_buf1_b0, u_twiddle           MX      channel B
B2     u_buf1_b1, u_buf2_b0, u_buf2_b1, on the north edge   R0      channel B
=====  ===================================================  ======  =========

Channel A (500 um) holds the accumulator, peak unit, rotator and result
packets. Channel B (530 um) holds the mixer at its west end beside the sample
pads, the FFT in its middle and the packet controller at its east end. Row A1
leaves a corridor of 291 um at the middle of the south edge for the clock
roots and the host output link. Rows A2 and B1 leave aligned gaps of 193 um,
through which the FFT's last stage reaches the rotator. Rows A2 and B1 stand
back to back 2.28 um apart, and the macros of a row 2 um apart, because the
SRAMs' VDD! and VSS! pins run their full height on Metal4 and abutting macros
short them where the pins do not line up. Row B2 stands west of the keep-out.

7.4 Keep-out, layers and grid
-------------------------------------------------------------------------------

A 300 x 300 um square at the northeast core corner is kept free of cells,
macros, pins and wires below TopMetal1 for the trim-fuse bank and process
monitor. Signals are routed on Metal1 to Metal5. The power grid has TopMetal1
straps (vertical) and TopMetal2 straps (horizontal) over the whole core, fed
from the 12 core supply pads, and Metal5 straps over the SRAMs join their
VDD!, VDDARRAY! and VSS! pins on Metal4. The static drop must stay within 2%
per rail at 1.25 times full-load power, which is 1.6% at full-load power.

The straps end on a core supply ring 5 um outside the core, joined to the
core supply pads: two 10 um rails on each side, 3 um apart on TopMetal1
along the east and west sides and 5 um apart on TopMetal2 along the north
and south sides. The rails run side by side along each whole side, and
5 um is the kit's recommended least space beside a TopMetal2 line over
5 um wide along a run of more than 50 um (TM2.bR); TopMetal1 has no such
rule. Sign-off's DRC does not mark TM2.bR, so `make wide-space` measures it
on the GDS, in make own-checks.

7.5 Output pads at the board load
-------------------------------------------------------------------------------

Each of the ten outputs (hout_data[7:0], hout_valid and hin_ready) drives
10 pF on the board through a sg13g2_IOPadOut16mA cell. The kit gives this cell
a max_capacitance of 2.10 pF at the slow corner, 4.21 pF typical and 6.50 pF
fast. These are the loads at which its output transition reaches 1.2 ns, the
library's default max_transition, while its delay and transition tables are
characterized from 1 to 15 pF. The 10 pF load therefore lies inside the tables
and is interpolated, not extrapolated. The tables of the 4 mA cell end at
10 pF, and those of the 30 mA cell run from 2 to 30 pF. All three cover input
transitions from 0.02 to 2.5 ns.

The figures below come from the kit's IO Liberty at each corner
(sg13g2_io_slow_1p08V_3p0V_125C, sg13g2_io_typ_1p2V_3p3V_25C and
sg13g2_io_fast_1p32V_3p6V_m40C) and from the routed database of run 019 with
sign-off's extraction at each corner. The core drives the pads' c2p pins with
a transition of at most 0.58 ns at the slow corner, 0.36 ns typical and
0.23 ns fast (on hout_data[6]), and the tables are read there. Delay and
transition are the worse of rise and fall, with the transition taken from 10%
to 90% of IOVDD. Clock-to-out is the latest of the ten outputs after the
rising edge of `hclk`. It is timed with the board driver of the constraints on
the `hclk` pin and their 5% late derate, with each pad cell put in place of
the 16 mA cell in turn. The budget is the 12 ns of doc/interface.rst
section 1.2.

The next table gives the slow corner (1.08 V core, 3.0 V I/O, 125 C).

====================  =======  ==========  ============  ======  ========
pad                   delay    transition  clock-to-out  budget  margin
====================  =======  ==========  ============  ======  ========
sg13g2_IOPadOut4mA    8.85 ns  14.17 ns    12.12 ns      12 ns   -0.12 ns
sg13g2_IOPadOut16mA   4.49 ns  3.75 ns     7.53 ns       12 ns   4.47 ns
sg13g2_IOPadOut30mA   4.33 ns  2.55 ns     7.37 ns       12 ns   4.63 ns
====================  =======  ==========  ============  ======  ========

The next table gives the typical corner (1.2 V core, 3.3 V I/O, 25 C).

====================  =======  ==========  ============  ======  ========
pad                   delay    transition  clock-to-out  budget  margin
====================  =======  ==========  ============  ======  ========
sg13g2_IOPadOut4mA    5.53 ns  9.19 ns     7.58 ns       12 ns   4.42 ns
sg13g2_IOPadOut16mA   2.72 ns  2.45 ns     4.63 ns       12 ns   7.37 ns
sg13g2_IOPadOut30mA   2.65 ns  1.67 ns     4.56 ns       12 ns   7.44 ns
====================  =======  ==========  ============  ======  ========

The next table gives the fast corner (1.32 V core, 3.6 V I/O, -40 C).

====================  =======  ==========  ============  ======  ========
pad                   delay    transition  clock-to-out  budget  margin
====================  =======  ==========  ============  ======  ========
sg13g2_IOPadOut4mA    3.81 ns  6.43 ns     5.18 ns       12 ns   6.82 ns
sg13g2_IOPadOut16mA   1.89 ns  1.73 ns     3.17 ns       12 ns   8.83 ns
sg13g2_IOPadOut30mA   1.88 ns  1.22 ns     3.15 ns       12 ns   8.85 ns
====================  =======  ==========  ============  ======  ========

With the 16 mA cell at the slow corner, the 7.53 ns are made up of 0.30 ns in
the board driver on `hclk`, 1.58 ns through the `hclk` pad and clock tree,
0.41 ns from clock to Q, 0.54 ns through the scan output mux and its wire and
4.71 ns in the pad. Sign-off's slack on these outputs is the margin less the
0.26 ns of setup uncertainty, which is 4.21 ns at the slow corner.

Neither this specification nor doc/interface.rst limits the transition of an
output. At the slow corner the 3.75 ns edge of the 16 mA cell, taken as a
linear ramp, reaches 90% of IOVDD 1.9 ns after its midpoint, at 9.4 ns, still
inside the budget. The constraints set a minimum output delay of 0 ns, so the
board's hold time after the edge is taken as zero. The earliest output change
is 2.38 ns after the rising edge of `hclk` (hin_ready at the fast corner),
which sign-off reports as a hold slack of 2.33 ns. The 30 mA cell would move
it to 2.34 ns.

The ring has nine IOVDD and nine IOVSS pads (section 7.2), which share the
ring's I/O supply rails through every pad, filler and corner cell. Four of
these pairs lie within about 1 mm of the outputs along the ring, namely the
two pairs of the south side and the first pair of the west and of the east
side, beside the south corners. The kit states no current limit for an I/O
supply pad, in its IO Liberty or in its IO documents. The next table derives
the load of the ten outputs switching together at the fast corner, where the
edges are fastest.

===========================================================  ==============
quantity                                                     value
===========================================================  ==============
IOVDD                                                        3.6 V
output edge at 10 pF, 10% to 90%                             1.61 ns fall,
                                                             1.73 ns rise
current per output, C dV/dt over the edge                    17.8 mA
peak current per output, kit's drive-strength simulation     25.5 mA
peak current of ten outputs                                  255 mA
average current of ten outputs, each toggling every cycle    10.3 mA
rate of change of ten outputs                                0.30 A/ns
inductance per supply pad (assumed)                          3 nH
noise budget (assumed)                                       0.4 V
supply pairs needed                                          3
ground bounce on the four nearby pairs                       0.23 V
ground bounce on the two south pairs alone                   0.46 V
===========================================================  ==============

The drive-strength simulation is the kit's own (DriveStrengthSim in its IO
documents), which gives 24.5 mA sink and 25.5 mA source for the 16 mA cell at
its fast corner. The average counts 0.90 mA per output for 10 pF charged to
3.6 V at 25 MHz, and 0.13 mA from the internal energy that the fast Liberty
gives the cell on IOVDD. The rate of change assumes that each output's current
reaches its peak within half of its edge. The inductance is that of a 3 mm
bond wire at 1 nH/mm, with no package lead or board added. The noise budget is
the low-level noise margin of 3.3 V LVCMOS, a VIL of 0.8 V less a VOL of
0.4 V. Ground bounce is L di/dt shared among the pads of one kind, so three
pairs hold it to 0.30 V. The 30 mA cell would draw 48 mA per output with
edges of 1.2 ns, for 0.81 A/ns. It would need seven pairs and would reach
0.61 V on the four nearby ones.

The 16 mA cell is kept. It meets the budget with at least 4.47 ns of margin at
every corner, and the four nearby pairs of I/O supply pads exceed the three
that its outputs need. The 30 mA cell would gain 0.17 ns at the slow corner
and break the noise budget unless supply pads were added. The 4 mA cell misses
the budget by 0.12 ns at the slow corner. Sign-off exempts these ten pad
pins from the Liberty capacitance limit for the reasons given here.

8 Timing budgets
===============================================================================

8.1 Corners and margins
-------------------------------------------------------------------------------

Setup is met at slow_1p08V_125C with maximum RC, and hold at
fast_1p32V_m40C with minimum RC. Every clock has 260 ps of setup and 50 ps
of hold uncertainty in both modes, and every cell and net an early and a late
derate of 5%.

8.2 SRAM read path
-------------------------------------------------------------------------------

At the slow corner the 512-word macros give read data 6.4 ns after their
clock (5.1 ns for the 256-word one). A cycle of 8.695 ns less 0.26 ns of
uncertainty and a 5% derate on the 6.4 ns leaves about 1.7 ns for the wire
and the setup of the capture register. The read data is therefore registered
in the wrapper beside the macro's pins with no logic in between, and the
macro clocks may run early against their capture registers.

8.3 Port budgets
-------------------------------------------------------------------------------

Port budgets are at the chip pins, against the edge of the clock pin. The
table gives the time left inside the chip for each interface.

==========================  ======  ===========  ============  =====================
interface                   mode    input delay  output delay  time left inside
==========================  ======  ===========  ============  =====================
smp_data, each edge         func    0 to 17 ns                 21.46 ns less margins
smp_trig, rising edge       func    0 to 17 ns                 59.92 ns less margins
hin_data, hin_valid,        func,   2 to 10 ns                 10 ns less margins
hout_ready                  shift
hin_ready, hout_data,       func,                0 to 8 ns     11.74 ns pin to pin
hout_valid                  shift
scan_en                     shift   2 to 10 ns                 30 ns less margins
==========================  ======  ===========  ============  =====================

The DDR sample data have half a sample period (38.46 ns) less the 17 ns input
delay to reach their capture flops. Crossings between the three functional
clocks are bounded to 8.0 ns without clock latency, and the resets to 8.0 ns
in `func`.

8.4 Reset assertion against clock edges
-------------------------------------------------------------------------------

A reset pin's fall reaches the clock domain whose edges the interface counts
through the pad, the asynchronous clear of a reset_sync and its bypass mux,
and is first sampled by a sync_2ff: u_sync_core_up_hclk for `rst_n` and the
host link pins, u_sync_sample_up_clk for `smp_rst_n` and the sequencer. An
edge counts the fall only if the fall reaches that flop's D input a setup
time before the edge reaches its clock pin. The window before an edge at
the pins in which a fall may be counted from the next edge is therefore the
late data arrival plus setup less the early clock arrival. The next table
gives it in ns for the layout of run 040, on sign-off's parasitics
(scripts/reset_window.tcl, in make own-checks).

=========  ======  ============  =====  ========  ======  =====
pin        corner  data arrival  setup  clock     window  limit
                                        arrival
=========  ======  ============  =====  ========  ======  =====
rst_n      slow    4.981         0.327  1.791     3.518   4.0
rst_n      fast    2.055         0.129  0.705     1.479   4.0
smp_rst_n  slow    3.807         0.379  1.942     2.244   2.5
smp_rst_n  fast    1.538         0.138  0.803     0.873   2.5
=========  ======  ============  =====  ========  ======  =====

Interface sections 4.2 and 5 give the limits, which leave 0.48 ns and 0.26
ns at the slow corner for another layout. The reset bound of 8.0 ns keeps
every window below 8.0 ns less the clock arrival.

9 Verification
===============================================================================

The Python model in model/ writes the stimulus and expected results of each
bench case into tests/cases/ (model/gen_cases.py). Its own tests check the
transform against a floating-point FFT, the estimates against the truth of
the generated signal, coherent accumulation at a carrier offset of 0.25 bin,
and that its wrap check fails on an input without the guard bit.

The self-checking testbench in tb/ is written from doc/interface.rst and has
twelve runs, listed in tb/README.rst. The full-load run measures the symbol
cycle figure and gives the activity for power. The units assert the SRAM
access rules and the accumulator's five-cycle update, and the bench checks
every packet boundary on both links.
