.. ---------------------------------------------------------------------------
.. specification.rst : Dahlia-TXCAL block specification
.. ---------------------------------------------------------------------------

==================================
Dahlia-TXCAL block specification
==================================

1. Design
=========

Dahlia-TXCAL is the amplitude-phase delay calibration engine of the polar
transmitter. It sits inline between the modem's polar converter and the analog
front end (AFE). The live path filters and delays the 12-bit amplitude and
delays the 16-bit phase by a matched number of cycles. For calibration, a chirp
generator injects a swept two-tone, the feedback receiver's I/Q is captured and
transformed, and a golden-section search walks the correction delay and the FIR
bandwidth to minimum adjacent-channel regrowth.

The block is one flat level, ``txcal``, on IHP SG13G2, routed on Metal1 to
TopMetal1. It runs at 115.2 MHz (wideband) or 76.8 MHz (narrowband), and firmware
reaches it through an AHB-Lite slave on the 50 MHz fabric clock. Ports,
registers and the address map are in the interface specification. The FIR tap
count N is a parameter of the RTL (``TAPS``, odd, 5 to 9). Trial synthesis at
the slow corner gave 27,050 cells at N = 5, 28,688 at N = 7 and 30,385 at N = 9,
so N = 9, the nearest to the planned 32,000 cells, is the synthesized value.
The tap count has no effect on throughput or latency.

The units are listed in the table below, with the clock each one runs on.

================  ===================================================  =========  ===========================================
Unit              Modules                                              Clock      Function
================  ===================================================  =========  ===========================================
Clocks, resets    clock_mux, clock_gate, test_clock_mux,               all        glitch-free rate mux, test muxes,
                  reset_sync, sync_2ff                                            reset and bit synchronizers
AHB slave         ahb_slave, reg_bank                                  hclk       decode, local registers, interrupt
Bridge            cdc_bridge                                           both       configuration snapshot, core access
Live input        live_input                                           core       input registers, modem or chirp select
FIR               bw_fir                                               core       symmetric N-tap FIR
Farrow            farrow                                               core       cubic Lagrange fractional delay
Phase delay       phase_delay                                          core       matched integer delay of the phase
Chirp generator   chirp_gen, cordic                                    core       stepped tone, 16-stage CORDIC
Capture           capture                                              core       ping-pong frames of 512 samples
FFT               fft_ctrl, fft_butterfly                              core       512-point radix-2, one butterfly a cycle
Accumulator       spectrum_acc                                         core       power, averaging, metrics
Search            gss_search                                           core       run control, golden-section search, log
SRAM wrappers     sram_2p_512x32, sram_2p_256x32,                      core       macro, clock gate, tie-offs
                  sram_1p_256x32, sram_1p_256x64
================  ===================================================  =========  ===========================================

The core clock is the output of ``clock_mux``: clk_wb in wideband, clk_nb in
narrowband, scan_clk in scan mode.

2. Live path
============

2.1 Pipeline
------------

The live path carries one sample per core cycle. Every stage below is one
register. The input and output registers sit at the pins. The count is the same
for every accepted N, because the FIR's centre tap delay M = (N-1)/2 and the
padding P = (9-N)/2 always add up to 4.

========  ======================  ==============================================================
Stage     Register                Content
========  ======================  ==============================================================
1         input                   x0 = selected amplitude, y0 = selected phase, valid
2..M+1    FIR delay line          x1 .. x(N-1), the first M of them counted as latency
6-P       products                q_k = (x_k + x_(N-1-k)) * c_k for k < M, q_M = x_M * c_M
7-P       sum                     s = sat16((sum of q_k + 128) >>> 8), signed with 2 fraction bits
8-P..7    padding                 P registers, the last of them (or the sum for P = 0) is u0
8         reference tap           u1 = u0 delayed one cycle, then u2 and u3
9         sub-filters             c0, c1, c2, c3
10..12    Horner                  r1, r2, r3
13        output                  tx_env = clamp((r3 + 2) >>> 2, 0, 4095)
========  ======================  ==============================================================

An amplitude sampled by rising edge n appears on tx_env after rising edge n+12
when the fractional delay is zero and only the centre tap is set. This is a
latency of 13 cycles, counting both edges, against the limit of 15.

An input sample whose valid is 0 enters as amplitude 0 and phase 0 with valid 0.
The filter state therefore follows from the valid samples alone, and tx_env and
tx_phase are 0 while their own valid bits are 0. tx_valid is the AND of the
envelope and phase valid bits. The live path is held flushed while core_ready
is 0 (section 6.4), so no sample filtered with reset coefficients is ever
marked valid.

2.2 FIR
-------

The FIR is symmetric. Tap j and tap N-1-j share coefficient c_j, and c_M is the
centre. Each coefficient is formed from two programmable 12-bit signed values in
Q1.10 (1024 = 1.0) and the bandwidth parameter beta (8-bit unsigned):

  c_k = sat12(a_k + ((beta * b_k) >>> 8))

c_k is registered and follows a change of a, b or beta one cycle later. Products
are 13-bit unsigned by 12-bit signed. With the reset values (a_M = 1024, all
other a_k and b_k zero) the FIR passes the amplitude unchanged, scaled to the
Farrow's format (s = 4 x).

2.3 Farrow
----------

The Farrow interpolates a cubic Lagrange polynomial through its four taps and
evaluates it at a delay of 1 + mu samples after u0, so mu = 0 gives u1 exactly
and mu near 1 approaches u2. All values are signed, >>> is an arithmetic shift,
and the intermediate width is 20 bits. The division by 6 is a constant multiply
(10923 / 65536).

  sixth(v) = (v * 10923) >>> 16

  c0 = u1

  c1 = u2 - (u1 >>> 1) - sixth(2 u0 + u3)

  c2 = ((u0 + u2) >>> 1) - u1

  c3 = sixth(u3 - u0) + ((u1 - u2) >>> 1)

  r1 = c2 + ((c3 * mu) >>> 10)

  r2 = c1 + ((r1 * mu) >>> 10)

  r3 = c0 + ((r2 * mu) >>> 10)

Each Horner step is one multiply-add in one cycle. The 15-cycle limit leaves no
room for more stages.

2.4 Correction delay
--------------------

The correction delay tau is the envelope's delay minus the phase's. It is a
12-bit signed value in units of 1/1024 sample (-2048 to 2047, so -2 to +1.999
samples). With i = tau >>> 10 (-2 to 1) and f = tau[9:0]:

- the Farrow delays the envelope by mu = f, so the envelope takes 13 + f/1024
  cycles;
- the phase takes D = 13 - i cycles (12 to 15): a phase sampled by edge n
  appears on tx_phase after edge n + D - 1.

At tau = 0 both paths take exactly 13 cycles. The measured offset rises
monotonically with tau over the whole range.

2.5 Correction state
--------------------

There is one correction set (tau, beta) for each rate, held in core registers
and kept across rate changes. Outside a calibration run the live path uses the
set of the rate in force. During a run it uses the search's working set, and the
stored sets change only when a calibration completes or firmware loads them
(section 4.3).

A new set acts on the live path from the second core edge after it is loaded
or selected: after COMMIT with LOAD_CORR, from the second edge after the
shadows load, and after a rate change, from the second edge of the new clock.
Between trials, and for a few edges after a run ends or aborts, the live path
may use the search's intermediate tau and beta. No frame is captured then.

2.6 Source select
-----------------

The input register takes the chirp generator's output during a run, or when
CTRL.SRC_CHIRP is 1. Otherwise it takes the modem's mod_amp, mod_phase and
mod_valid. When SRC_CHIRP rises in the core's shadow registers, the chirp
generator restarts at START_BIN with theta = 0.

2.7 Clip status
---------------

STATUS.CLIPPED tells firmware that the live path has sent a clamped envelope
word since the flag was last cleared. Releases 1.4 and 1.5 added it to the
first base as metal-only changes (section 8.5), and from release 1.6, the
second base, it is part of the RTL. It exists where REVISION reads BASE >= 2,
or BASE = 1 and METAL >= 1 (the interface specification, local registers). On
the first base alone STATUS[4] reads 0 and CMD[5] is ignored.

A word is clamped when its rounded value (r3 + 2) >>> 2 lies below 0 or above
4095 and the output register takes 0 or 4095 instead (section 2.1). CLIPPED is
set at the core edge after such a word appears on tx_env with tx_valid = 1. A
word that equals 0 or 4095 without clamping does not set it, and neither does a
clamped word with tx_valid = 0. Such words occur where the envelope and phase
valid bits differ (section 2.4). For tau < 0 the first -i envelope words of a
burst go out before their phase is valid, and for tau >= 1024 (i = 1) the last
envelope word of a burst goes out after its phase has ended.

CMD.CLEAR_CLIP clears the flag. A clamped word that sets it in the cycle of the
clear leaves it set, and a CMD that is answered with ERROR does not clear it.
The resets act on it as section 6.3 states. Rate changes, flushes, runs and
the stopped live clock (section 8.3) leave it as it is.

The clamp condition is registered in env_clip_q, a register of the live part
(section 8.3) beside env_out on the live clock. On each edge it loads the
condition of the word that env_out loads, so it belongs to the word on tx_env,
and the flag is set by env_clip_q AND tx_valid. The flag itself sits
in the bridge's core half on the free core clock, so a clear lands while the
live clock is stopped. The live gate closes only after the drain of 18 edges
has cleared every valid bit (section 8.3), so tx_valid is 0 at every core edge
that the gate blocks, and a clamp bit held while the live clock is stopped sets
nothing. Both registers are ordinary scan registers in the chains.

3. Chirp generator
==================

The chirp generator forms a real tone A cos(theta) in polar form. Around the
centre phase this is a two-tone at plus and minus the sweep frequency. The
envelope is abs(A cos(theta)) and the phase is the centre phase plus pi where
cos(theta) is negative.

The sweep frequency is a whole FFT bin. Every enabled cycle

  theta = theta + (bin << 7)     (16 bits, 65536 = 2 pi)

so the tone completes a whole number of cycles in 512 samples and falls exactly
on a bin (section 9, case S4). A restart sets theta to 0 and bin to START_BIN. A
step adds STEP_BIN to bin (modulo 512). On the edge of a step, theta still adds
the old bin.

The CORDIC rotates (A, 0) by theta in 16 pipelined stages:

- quadrant stage: with ts = theta as a signed 16-bit value, if ts > 16384 or
  ts < -16384 then x0 = -A and z0 = ts - 32768 (wrapped to 16 bits), else
  x0 = A and z0 = ts; z = z0 << 4 (20 bits, 2^20 = 2 pi); y0 = 0;
- stage i = 0 to 15: if z >= 0 then x' = x - (y >>> i), y' = y + (x >>> i),
  z' = z - A_i, else the opposite signs, with A_i = round(atan(2^-i) 2^20 / 2 pi);
- polar former: envelope = min(abs(x16), 4095), phase = CENTRE_PHASE + 0x8000 when
  x16 is negative.

x and y are 18-bit signed. The CORDIC gain K = 1.6468 is not removed, so firmware
must keep AMP at 2486 or less. A theta value reaches the chirp outputs 18 cycles
after the theta register holds it.

The generator runs while a run is active or SRC_CHIRP is 1 in the core's shadow
registers, and otherwise holds its state. It restarts at every trial start
(section 4.1) and, outside a run, on the edge after a snapshot raises SRC_CHIRP.
Nothing else restarts it. A snapshot that keeps SRC_CHIRP at 1, the end or abort
of a run, a rate change and hresetn leave it where it is, and core_rst_n clears
it to bin 0 and theta 0. Where an abort falls on the edge at which a frame's
step or a trial's restart (edge R) is due, the step or restart may act or not.
After that edge the generator stays where it is. The live input register takes no valid chirp sample on
the edge of a restart, so the first valid sample after a restart is the one for
theta = 0.

4. Measurement and search
=========================

4.1 Trials
----------

A trial measures the averaged spectrum for one working set. It starts with a
one-cycle trial_start after the working set has been applied. Capture takes
trial_start on the next edge and passes it to the chirp generator, which restarts
at START_BIN on the edge after that, edge R. Capture then takes 2^m frames
(m = CTRL.AVG_LOG2, 0 to 6, with 7 taken as 6). For each frame f:

1. capture counts S = SETTLE_INT + SETTLE core cycles from edge R (frame 0) or
   from the edge at which the chirp stepped after the previous frame;
2. it waits for its buffer (u_cap0 for even f, u_cap1 for odd f) to be free;
3. it writes the next 512 samples with fb_valid = 1 to words 0 to 511;
4. it marks the buffer full, and the chirp steps on the next edge.

The first sample of frame 0 can therefore be taken by edge R + S at the earliest.
When the last sample of a frame is taken by edge E, the chirp steps at edge
E + 1, and the first sample of the next frame can be taken by edge E + 1 + S, or
later if its buffer is still full. At tau 0 with the reset taps, theta = 0 reaches
tx_env and tx_phase after edge R + 31 (18 edges in the generator, one in the input
register and 12 in the live path), so frame 0 begins S - 31 edges after the first
restarted output when fb_valid is 1 throughout.

SETTLE_INT = 40 covers the chirp generator's 18-cycle latency plus the 19 cycles
over which the oldest FIR and Farrow taps at N = 9 still see the previous step.
It is enforced in hardware. SETTLE covers the loop outside the block (AFE, PA and
feedback receiver) and is set by firmware. No frame captured before the trial's
settle point is used.

A capture word is {sext16(fb_q), sext16(fb_i)}.

4.2 FFT
-------

The FFT is a 512-point radix-2 decimation in time, done in place with one
butterfly a cycle. Stage 0 reads a full capture buffer in bit-reversed order
through both its ports. Later stages work in two 256-word banks, with
bank = XOR of the nine address bits and word = address[8:1], so the two operands
of every butterfly lie in different banks. A bank word is {im, re}.

A butterfly of stage s (half = 2^s) pairs top and bot = top + half with twiddle
index j (256 >> s), where j = top mod half:

  tr = (br wr - bi wi) >>> 15,  ti = (br wi + bi wr) >>> 15

  top' = a + t,  bot' = a - t

For s >= 4 both results are then shifted right by one. They saturate to 16 bits.
Over the nine stages this scales the transform by 1/32, which keeps a full-scale
12-bit tone inside 16 bits. Twiddles are Q1.15: wr = round(32767 cos(2 pi k/512)),
wi = round(-32767 sin(2 pi k/512)), k = 0 to 255, loaded by firmware at boot.

Stage s+1 starts after the last write of stage s. In stage 8, X[j] goes straight
to the accumulator and X[j+256] to the banks. The accumulator then takes the
upper half from the banks while the next spectrum's stage 0 writes addresses
that have already been read. A butterfly issued at edge t reaches the bank write
at edge t+7, so a stage takes 256 + 6 cycles and a spectrum 9 x 262 = 2,358
cycles. The plan allowed a 10-cycle pipeline (2,394 cycles). The goal is at most
2,450.

4.3 Accumulator and metrics
---------------------------

The accumulator adds one bin a cycle: read, register, add, write three cycles
later. The power of a bin is p = re^2 + im^2, at most 2^31. It is scaled by 2^-m
before it is added:

- first spectrum of a trial: acc[j] = p >> m;
- later spectra: acc[j] = acc[j] + (p >> m).

The sum of 2^m spectra is at most 2^31, so it can never wrap 32 bits and no
saturation logic is built.

After the last spectrum of a trial the metrics scan reads all 512 bins. A range
(lo, hi) of bins is circular: it holds j when lo <= j <= hi, or, for lo > hi, when
j >= lo or j <= hi.

- In-band power is the sum over BAND_INB.
- Adjacent-channel power is the sum over BAND_ADJL and BAND_ADJU (a bin in both
  counts once).
- The spur is the largest bin outside all three ranges (the lowest index wins a
  tie, and the start is power 0 at bin 0).

Sums are 41 bits wide. The result registers hold bits [40:9].

4.4 Search
----------

START_CAL latches the rate in force and copies that rate's stored set into the
working set. The search then minimizes the adjacent-channel power f, first over
tau with beta fixed, then over beta with tau at the first result. With a and b the
range ends and g(x) = (x * 633) >> 10:

1. c = b - g(b - a), d = a + g(b - a); evaluate c, then d.
2. While b - a >= 4: if f(c) <= f(d) then b = d, d = c, f(d) = f(c),
   c = b - g(b - a) and evaluate c; else a = c, c = d, f(c) = f(d),
   d = a + g(b - a) and evaluate d.
3. The result is c if f(c) <= f(d), else d.

Each evaluation is one trial and one log entry, and the interface
specification (section 7) bounds their number. A range with LO above HI is
searched with a span of 0: HI and then LO are tried, and the better is kept.
When both searches have finished, the results are written to the latched
rate's stored set, BUSY falls and IRQ_STATUS.DONE is set.

START_MEASURE runs one trial with the live set of the rate in force, writes no
log entry and leaves the result in the RES registers. It latches the rate in
force (STATUS.LATCHED_NB), as START_CAL does, and sets IRQ_STATUS.DONE at its
end.

A START that the flush aborts on the edge where it is taken leaves
STATUS.LATCHED_NB as it was. One that the core takes on the first edge of the
new clock latches the new rate and runs at it.

4.5 Abort
---------

A run is aborted by CMD.ABORT or by a rate change. The working set is discarded,
both stored sets keep their values, the live path returns to the stored set of
the rate in force, and IRQ_STATUS.ABORTED is set (with RATE_ABORT for a rate
change). Each unit clears its sequencing state, so the next start begins with a
clean first spectrum.

5. Memories
===========

The seven SRAMs are the kit's macros at full size, each behind a wrapper that
gates its clock with one clock gate and ties A_DLY and B_DLY to 1, the bit masks
to all ones and every BIST pin to 0.

=========================  ================================  ===========================================
Instance                   Macro                             Use
=========================  ================================  ===========================================
u_cap0, u_cap1             RM_IHPSG13_2P_512x32_c2_bm_bist   capture frames; A writes, A and B read for FFT stage 0
u_bank0, u_bank1           RM_IHPSG13_2P_256x32_c2_bm_bist   FFT working data; A reads, B writes
u_twiddle                  RM_IHPSG13_1P_256x32_c2_bm_bist   twiddles, written over AHB at boot
u_acc                      RM_IHPSG13_2P_512x32_c2_bm_bist   averaged power; A reads, B writes
u_log                      RM_IHPSG13_1P_256x64_c2_bm_bist   one entry per search trial
=========================  ================================  ===========================================

The macro area is 787,156 um2 (3 x 150,650 + 2 x 96,268 + 49,488 + 93,181, from
the kit's LEF).

At the slow corner the clock-to-output is 6.56 to 6.61 ns for the 512x32
two-port, 5.25 ns for the 256x32 two-port and 5.13 ns for the single-ports. With
5% OCV, 0.261 ns of uncertainty and a scan flop's 0.35 ns setup, a 512x32 read
leaves about 1.1 ns of the 8.680 ns cycle, so every read lands in a register at
the macro pins and all steering follows that register. Hold at the slow corner
is 0.85 ns on the address and about 1.0 ns on write data, so each SRAM input
needs about 0.7 ns of delay beside the macro pins.

A unit's clock enable, and its SRAMs' clock gate, follow a calibration run, a
bridge access to one of its memories, or the unit still draining. Firmware can
therefore load the twiddles at boot and read the log and spectrum after a run.

A twiddle read of the word that the macro output still holds is skipped, since
the output keeps the last word read until the next read. Stage 0 reads word 0
for every butterfly (the index is the butterfly number shifted left by 8 - s),
so 255 of its 256 reads are skipped, and the first read of stage 1 as well.
Any twiddle write drops the held word.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The four clocks are listed below. Every clock that a constraint file derives
from one of them carries its name as a prefix.

==========  ===================  =========  =====================================
Clock       Pin                  Period     Note
==========  ===================  =========  =====================================
clk_wb      south edge, west     8.680 ns   115.2 MHz synthesizer divider output
clk_nb      south edge, west     13.020 ns  76.8 MHz synthesizer divider output
hclk        north edge           20.0 ns    AHB fabric, asynchronous to both
scan_clk    south edge           40.0 ns    scan shift only
==========  ===================  =========  =====================================

6.2 Rate mux
------------

The core clock path is the clk_wb or clk_nb pin, an integrated clock gate
(sg13g2_lgcp_1) for each, an OR gate, and one test mux that hands the core to
scan_clk when scan_mode is 1. These cells form clock_mux at the southwest
corner. The mux's own synchronizer flops are clocked through test muxes of their
own, off the core path.

The radio changes rate between bursts without resetting the block. Exactly one
side of the mux owns the core clock at a time, and reset gives it to clk_wb. Each
side's control flops run on the falling edge of its own clock. A change of
rate_nb runs as follows:

1. the owning side synchronizes rate_nb (two flops) and drops its keep flag;
2. the core receives a one-cycle flush on the last edge of the old clock, which
   clears every valid bit of the live path and aborts a run, calibration or
   measurement (section 4.5);
3. at the next falling edge the owner drops its gate enable and passes the
   ownership token;
4. the other side synchronizes the token on its own falling edges (two flops and
   the enable flop) and opens its gate.

The other gate opens only on the token, so both gates are never open together,
whatever rate_nb does. If rate_nb flips back during a change, the new owner opens
and then hands back with a flush of its own. Both clocks must run during a
change. The core keeps every register, and sel_nb, the rate in force, changes
only while the core clock is stopped.

The timing of a change that finds the mux settled is given below. Old and new
are the clocks before and after the change, and a change of rate_nb is counted
from the pin.

========================================  ==========================  ===============  ===============
Interval                                  Periods                     wb to nb (ns)    nb to wb (ns)
========================================  ==========================  ===============  ===============
rate_nb to the flush edge                 at most 3.5 old             30.4             45.6
flush edge to the first new edge          0.5 old + 2.5 new to        36.9 to 49.9     28.2 to 36.9
(the core sees no edge)                   0.5 old + 3.5 new
rate_nb to the first new edge             at most 4 old + 3.5 new     80.3             82.5
========================================  ==========================  ===============  ===============

The table counts ideal edges at the pins and does not depend on the block's
own delays. In the block the ownership token leaves its flop a clock-to-output
delay and a wire after the clock edge, and the control flops of the two sides
see their clocks at different times, so a token that changes just ahead of a
sampling edge at the pins can be taken one new period later. Each upper bound
therefore holds with an allowance of 1.2 ns for the mux's own delays, added
once for each handover that the bound covers (twice for the burst bounds
below). The lower bound needs no allowance, because at both corners the token
reaches the first synchronizer stage later than the ideal edge, also with the
early derate on its launch and path and the late derate on the capturing clock
(by at least 0.148 ns at the slow corner and 0.063 ns at the fast corner).

The allowance is derived from the routed block of release 1.1 with the
corner's own delays and the 5% derates of the constraints, as given below for
the slow corner (Rate mux allowance with derates, section 2). Excess is the
time by which a signal reaches the first synchronizer stage later than the
ideal edge at the pins, that is the launching clock's arrival plus the path,
less the capturing clock's arrival. The launching clock and the path take the
late derate (1.05) and the capturing clock the early one (0.95). The setup
time of the first stage, which the constraints do not derate, is added to the
excess. The last column gives the total without derates for comparison.

==================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Crossing            Launch      Path        Capture     Excess      Setup       Total       No derate
                    (ns)        (ns)        (ns)        (ns)        (ns)        (ns)        (ns)
==================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
token wb to nb      0.517       0.400       0.615       0.302       0.366       0.668       0.592
token nb to wb      0.680       0.388       0.467       0.601       0.359       0.960       0.884
rate_nb to wb       0           0.250       0.472       -0.222      0.335       0.114       0.077
rate_nb to nb       0           0.139       0.615       -0.476      0.338       -0.139      -0.178
==================  ==========  ==========  ==========  ==========  ==========  ==========  ==========

A change reaches the flush edge through one rate_nb crossing and the first new
edge through one token crossing more. The worst of each, rate_nb to wb and
token nb to wb, sum to 1.073 ns at the slow corner (0.961 ns without derates)
and to 0.422 ns at the fast corner, on the layout of release 1.1 (run 17). The
allowance of 1.2 ns covers the slow corner's sum with 0.127 ns (12%) to spare.
On the layout of release 1.3 (run 22) the same crossings sum to 0.942 ns at the
slow corner (0.830 ns without derates) and 0.359 ns at the fast corner, 27%
below the allowance. A negative total means that the
signal can be taken one edge earlier than at the pins, which shortens no lower
bound of the table. The crossings are timed again on every layout that is
built, and the layout fails sign-off when their sum at either corner exceeds
the allowance.

The block takes mod_amp, mod_phase, mod_valid, fb_i, fb_q and fb_valid on the
old clock up to and including the flush edge. These samples are not sent, but
the ones before the flush edge enter the filter history of the first six new
words. The modem must therefore keep presenting its samples on the old clock,
within the old rate's port budget, until the core clock stops at the flush
edge, and present them on the new clock from then on. A modem that cannot tell
the flush edge can switch after the latest flush edge allowed, 3.5 old periods
and the allowance after the change of rate_nb. The flush edge comes at least 2.5
old periods after the change, less the time by which rate_nb can reach the old
side's first stage early (0.555 ns for nb and 0.296 ns for wb, with the early
derate on the path and the late derate on the clock), and the first new edge
0.5 old and 2.5 new periods after the flush edge. The first new edge therefore
follows the latest flush edge allowed by at least 13.4 ns (nb to wb) or 26.7 ns
(wb to nb), more than one new period, so the first new sample can still be
presented within the new rate's budget.

Samples in flight and samples during the gap are dropped, so no old-rate sample
is sent at the new rate with tx_valid set. Output resumes with the first sample
taken on the new clock. tx_valid rises 13 cycles of the new clock later, counting
both edges, for tau >= 0, 14 for -1024 <= tau < 0 and 15 for tau < -1024, the
larger of 13 and the phase delay D of section 2.4, against the limit of 16. The
flush clears valid bits only, so the FIR and the Farrow still hold the
amplitudes that the old clock took before the flush, and the sample of the flush
edge enters as zero. An envelope word depends on the samples from six before its
centre to five after it, so the words of the first six new samples are filtered
with these. STATUS.CLIPPED (section 2.7) keeps its value through the change
and its flush.

Each side reads rate_nb only while it owns the core with its keep flag set.
From the old owner's last sample of rate_nb to the new owner's first, at most
three old and two new periods pass, and one new period more when the token
synchronizer resolves late, so at most three periods of each clock (65.1 ns).
A token delayed by the mux's own delays is taken on that same later edge at the
latest, because the delay is far below one new period. The rate_nb crossings of
the two sides lengthen the window by less than one allowance, so it is at most
66.3 ns. A level of rate_nb that starts and ends inside that window is not
seen. The block is therefore specified for changes of rate_nb at least 70 ns
apart, which leaves 3.7 ns for the resolution of the synchronizers. The spacing
depends on the allowance through this margin only. Each such change is taken,
so the mux hands the core to the side that the new level selects, with a flush,
also when the change before it is still under way.

A level held for less than 70 ns may be taken or ignored. Whatever the spacing,
the mux ends on the side that rate_nb selects once rate_nb is stable, and the
first edge of that clock reaches the core at most five periods of the other clock
and six and a half of its own after the last change (121.5 ns for wideband,
128.0 ns for narrowband), and twice the allowance (2.4 ns). This covers a
change that meets a handover still going the other way, which runs to its end
and then hands back. No input timing is given for changes closer than 70 ns,
because the modem cannot tell which clock takes its samples until the mux has
settled. Samples taken in that time may miss the input registers' setup or
hold, and the first six words after the resume can carry them in their filter
history.

6.3 Resets
----------

core_rst_n resets the core side and hresetn the fabric side. Both assert
asynchronously. core_rst_n is released through a two-flop synchronizer in every
clock it reaches. hresetn is released synchronously to hclk by the fabric, so the
hclk side takes it directly and only the core's half of the bridge releases it
through a synchronizer. In scan mode every reset inside the block is held
released.

==============  ==========================================  ========================================
Reset           Released in                                 Alone, it
==============  ==========================================  ========================================
core_rst_n      core, clk_wb, clk_nb, hclk (bridge half)    clears the live path, run state and
                                                            correction sets, selects clk_wb, holds
                                                            tx_valid at 0 until the configuration
                                                            has been resent
hresetn         hclk (directly), core (bridge half)         clears the register bank and the AHB
                                                            slave; the live path runs on with its
                                                            shadow registers
==============  ==========================================  ========================================

Among the resets only core_rst_n clears STATUS.CLIPPED (section 2.7), and
hresetn alone leaves it.

Each half of the bridge is reset by its own reset or by the other side's,
through a synchronizer, so no half-finished handshake survives either reset
alone. The two halves see a reset through their own trees, and their flops
clear some hundred picoseconds apart. The request words that the hclk half
sends (address, write bit and data) therefore have no reset, and change only
when a request is sent, so that no reset changes them while the core half
may be taking them. The core half takes them only on its request strobe, and
its own reset is an input of that strobe, so a reset closes the strobe before
its two toggle flops can open it by clearing at different times.

The units that read the core half's outputs (memory accesses, commands, the
shadow load and the CLIPPED clear) are not reset by hresetn, so the core half
takes hresetn at a core edge too. The output of hresetn's core synchronizer
passes two more flops to host_down_core, which clears the half's handshake,
accesses and commands at each core edge while it is set and closes the
request strobe. The request toggle takes three flops against its two: any
change of the toggle that hresetn causes (its clear, or a send that meets the
reset) comes at an hclk edge after hresetn falls, and the synchronizer's
output falls a small part of a core period after the pin, so host_down_core is
set by the edge at which the strobe could first see the change. Only the
answer words and the event toggles, which the hclk half alone reads, keep
hresetn's asynchronous clear. The core clock runs through hresetn, since the
live path runs on.

The AHB slave is reset by hresetn alone and reads the hclk half's handshake
(link_down, the answer strobe and the resend flag) as data, so the hclk half
takes both resets at an hclk edge. core_down registers the output of the
core reset's hclk synchronizer, and host_down is set by hresetn and cleared
at the first edge after its release. While either is set the half clears its
handshake at every edge and sends no request, and link_down is core_down.
A transfer into the core therefore ends with ERROR at most three hclk edges
after core_rst_n falls, or four when the synchronizer's output falls within
core_down's setup time before an edge and core_down takes it at the next,
unless its answer had already reached the hclk half, in which case it
completes OKAY at the next edge. Both bounds are counted to the hclk edge from
which the slave drives the response's last cycle, and the master samples it
at the following edge. core_down stays a single flop: an event toggle
that the same reset clears crosses in two flops, and core_down must mask the
interrupt outputs before that clear reaches them. A memory write that was
answered ERROR may have landed, whole. While core_rst_n is asserted or being released into hclk, every AHB
access to a core register or memory ends with an ERROR response. hresetn holds
the slave itself in reset, and a core access made just after it waits until the
core's half of the bridge leaves reset, four core edges after the pin rises (two
in the synchronizer and two to host_down_core). A request that the core half
takes in the two core cycles after hresetn falls is still carried out, and its
answer is dropped.

After core_rst_n alone, the bridge resends the register bank's configuration
(without the correction sets) as soon as the core is out of reset, and tx_valid
stays 0 until it has landed. After both resets the bank is resent as after
core_rst_n alone. A resend that hresetn cuts before it has landed is sent once
hresetn has risen, with the bank's reset values, and one that has landed is not
sent again. The hclk half tells the two apart by core_ready, which it takes
through a synchronizer that only the core reset clears. After hresetn alone,
the core keeps its shadow registers and no snapshot is sent until firmware
writes CMD.COMMIT. CFG_STATUS shows whether the bank has been sent since
hresetn.

clk_wb must run from the fall of core_rst_n until the core has left reset, and
both clocks must run until the mux has then settled on the side that rate_nb
selects. A core reset hands the core to clk_wb whatever rate_nb is, and without
clk_wb the core never leaves reset and every core access waits.

A core reset that falls while a unit's clock enable is set (a calibration run,
a bridge access to one of its memories, or the unit still draining, section 5)
may leave the contents of that unit's SRAMs undefined. The enable then falls
between edges, and the SRAM's clock gate may pass a short pulse while the
macro's strobes clear with the same reset. Firmware writes the twiddles again
after such a reset, and reads the log, the spectrum and the captures only
after a completed run. A core reset while every enable is 0 leaves the
contents as they are.

Every reset synchronizer asserts asynchronously, so assertion clears each flop
and each handshake at once, and release takes two edges of its clock. The
minimum length of each reset is 100 ns. For core_rst_n the longest need is the
mux settling onto clk_wb before the core synchronizer releases: the narrowband
gate closes by the end of the current clk_nb high phase (6.5 ns) and one clk_wb
period (8.7 ns) then gives clean edges, 15.2 ns in all. hresetn clears the
slave, the register bank, the bridge's hclk half and the core half's answer
words and event toggles asynchronously, and the rest of the core half at the
second core edge after its synchronizer's output falls. The 100 ns floor covers both with margin, and is 7.7 clk_nb periods and 5
hclk periods. The slowest release is that of core_rst_n into hclk, three hclk
edges or 60 ns after the pin rises, the third being core_down's.

hresetn must rise at most 9.0 ns after a rising hclk edge, the input budget of
the other AHB ports, and its recovery and removal at the hclk registers are
timed on that budget. The slave and the register bank leave reset at the next
edge, and ahb_hreadyout is 1 throughout, as AHB-Lite requires. A transfer that
starts in the first cycle after hresetn rises is therefore served.

6.4 Configuration snapshot
--------------------------

The register bank lives on hclk. The core uses shadow copies, which change only
by a snapshot: a COMMIT command, or the automatic resend after core_rst_n. The
bridge's hclk half copies the bank into its snapshot register whenever it sends
a request, and the copy has no reset, like the request words. The snapshot's
data is therefore held stable while its toggle crosses, also when hresetn
clears the bank, and the core takes it in one cycle. core_ready rises when the
first snapshot after a core reset has landed.

6.5 Modes
---------

The constraints have one file per mode and a common part. Crossings between
clk_wb, clk_nb and hclk are bounded with set_max_delay -ignore_clock_latency and
set_false_path -hold. Only the two clocks behind the mux are physically
exclusive. Every mode sets 5% early and late derates on cells and nets.

===========  =====================  =====================================  ===============================
Mode         Clock on the core      Case analysis                          Port budgets (ns)
===========  =====================  =====================================  ===============================
wideband     clk_wb                 scan_mode 0, scan_en 0, NB gate 0      mod 3.5, fb 4.7, tx 4.3,
                                                                           ahb 9.0 in, 8.0 out
narrowband   clk_nb                 scan_mode 0, scan_en 0, WB gate 0      mod 5.2, fb 7.1, tx 6.5,
                                                                           ahb 9.0 in, 8.0 out
shift        scan_clk everywhere    scan_mode 1, clk_wb 0, clk_nb 0        every port 10.0 in, 10.0 out
===========  =====================  =====================================  ===============================

7. Floorplan
============

The die is a rectangle of 1.5:1, east-west. Utilization is the scan netlist's
cell area plus the macro area over the core area, 52%, fixed at RTL freeze.

The outline is derived from the synthesized netlist. At N = 9 the cells take
443,597 um2, the scan flops add 55,274 um2 over the plain registers, and the
macros take 787,153 um2, so the core needs 1,286,024 / 0.52 = 2,473,123 um2.
The height is the square root of that area over 1.5, rounded up to whole rows
(1,285.20 um), and the width is 1.5 times the height to the nearest site
(1,927.68 um). The core area is then 2,477,454 um2 and the utilization 51.9%.

The die keeps the ratio of the core. Three rows (11.34 um) north and south give
a die height of 1,307.88 um, so the die width should be 1,961.82 um. The
margin east and west is the whole number of sites nearest to half the
difference, 36 sites (17.28 um), which gives a die of 1,962.24 x 1,307.88 um,
1.5003:1, 0.42 um from exact and within one site. Its area is 2,566,355 um2.

The macros use orientation N or FS only and face their pins (all on one long
edge) toward the logic that uses them. Halos are 20 um and channels at least
40 um. The channel between u_bank0 and u_bank1 is 80 um, because east of the
west channel it carries all the wiring between the FFT street and the live-path
band. The global router adds no blockage beyond the halos.

=============  ==========================================  ===========  =============================
Row            Macros, west to east                        Orientation  Pins face
=============  ==========================================  ===========  =============================
north edge     u_log, u_acc (AHB pins and slave take the   N            south
               northeast 430 um)
middle         u_bank0, u_bank1, east of a macro-free      N            south, onto the FFT street
               west channel of 442 um
FFT street     u_twiddle at the west end                   FS           north, into the street
south edge     u_cap0, u_cap1, flush with the east edge    FS           north, onto the FFT street
=============  ==========================================  ===========  =============================

The FFT street between the middle and south rows holds the stage-0 read
registers, twiddle registers, steering, butterfly and capture control. The band
between the middle and north rows holds the live path from the west pins to the
east pins, the chirp generator in its west part, and the accumulator and search
logic under their macros. The clock mux, test muxes and reset synchronizers sit
at the southwest corner. The widest row with its halos stays at least 2%
narrower than the core.

.. figure:: placement.png
   :width: 640

   Figure 7.1. The standard cells of the routed layout are coloured by unit and
   the SRAMs outlined, as ``make pictures`` draws them from the DEF named under
   the legend.

8. Clock tree and power
=======================

8.1 Clock tree
--------------

The insertion delay is at most 2.7 ns from clk_wb or clk_nb to any core register
or SRAM clock pin at the slow corner, and the skew at most 0.6 ns per domain.

The core tree is built by the tree builder with at most 8 sinks a buffer (the
kit's fanout limit) and a bound of 0.25 ns on its skew, which it otherwise
spends. It times its wires with 0.505 ohm and 0.140 fF per um, near the mean
of its routed nets. With the platform's clock figure of 2.49 ohm per um it
repeated its trunks every 400 to 500 um (run 36). The builder places
sg13g2_buf_16 almost everywhere; the flow's clock script then sizes each tree
buffer for its load, leaves first, to the smallest of sg13g2_buf_2, _4, _8 and
_16 whose output slew at the slow corner stays within 0.15 ns (the clock-pin
limit is 0.15 ns at the typical corner) and whose sinks are reached no later
than before.

Since release 1.3 the rate mux output drives the two root gates of section 8.3
directly, both placed beside it in the southwest corner, and one buffer beside
it that carries the rest of the core clock; the builder grows one tree behind
each of the three. A unit gate from synthesis drives at most eight registers.
Before the tree is built, each such gate and one sg13g2_buf_4 behind it are
placed at the centre of its registers, and the builder balances the gate with
the time behind it rather than rooting its net on two more levels of buffers.
A gate that drives nine to sixteen registers, as one can once a spare
flip-flop joins it, takes one such buffer for each share of eight. These
buffers are kept out of the down-sizing above, and each takes the next larger
cell where the slew at one of its registers is over the target. A register of
the calibration units therefore has two gates between the mux and its clock
pin (the calibration gate and its unit gate), a register of the live path one
or two (the live gate, and in the phase delay a unit gate), and every other
core register at most one. The bridge's load and send gates and the SRAM
gates keep a tree of their own. SRAM clock pins hang on the gated trees. hclk
has its own small tree from the north edge, with two gates, for the register
bank's writes and the bridge's requests. The mux's own flops on clk_wb and
clk_nb are clocked from their port's root buffer (about 0.6 ns) and are not
balanced with the core, so the enables that they launch on the falling edge
reach the core early. Run 21's record gives the trial trees that led here.

The nets above the leaves, which drive only tree buffers, and the root net of
the always-running tree are routed on Metal5 and TopMetal1, the layers that
cross the SRAMs, with twice the width and spacing there. The drops to the
buffer pins and the leaf nets take the default rule.

The budget by stage is listed below for release 1.3, measured on the routed
layout of run 21 (attempt L6) at the slow corner, with the late derate, along
the path to the latest core register, one of the accumulator's behind the
calibration gate and a unit gate. Release 1.1's latest register was a shadow
word behind the bridge's load gate: 0.58 ns to the mux output, 0.94 ns in six
levels of the core tree, and 1.01 ns for the load gate and the four levels
behind it, 2.52 ns in all.

=======================================================  ===========
Stage                                                    Delay (ns)
=======================================================  ===========
clk_wb pin to the mux output (buffer, gate, OR, mux)     0.63
calibration gate and its root buffer                     0.18
calibration tree, eight buffer levels                    1.42
unit gate, its buffer and the register pin               0.37
insertion, latest register                               2.60
limit                                                    2.70
=======================================================  ===========

The sizing and the register gating of release 1.1 and the root gates of
release 1.3 changed the tree as below. Release 1.0 is run 11, release 1.1 run
17 and release 1.3 run 21's attempt L6, signed off in run 22 (the power
breakdowns of each release, the project's clock script in every mode). Release
1.4 is the base of run 25, whose tree the metal-only change of run 27 keeps,
and only the clock script's figures are recorded for it. Clock network power
is that of the tree's buffers and muxes, without the clock gates, on the
workload at the typical corner.

==========================================  ===============  ===============  ===============  ===============
Tree                                        Release 1.0      Release 1.1      Release 1.3      Release 1.4
==========================================  ===============  ===============  ===============  ===============
sg13g2_buf_16                               299              48               35               \-
sg13g2_buf_8                                218              205              171              \-
sg13g2_buf_4                                233              191              488              \-
sg13g2_buf_2                                0                286              39               \-
clock gates (sg13g2_slgcp_1)                289              323              325              \-
clock network power                         9.67 mW          5.20 mW          5.41 mW          \-
clock gate power                            1.42 mW          1.00 mW          0.99 mW          \-
insertion, wideband / narrowband / shift    2.619 / 2.597    2.519 / 2.501    2.603 / 2.574    2.641 / 2.626
                                            / 2.522 ns       / 2.437 ns       / 2.478 ns       / 2.513 ns
skew, each mode                             0.414 ns         0.481 ns         0.462 ns         0.512 ns
==========================================  ===============  ===============  ===============  ===============

In release 1.1 skew rose by 67 ps: the bridge's load gate and the hclk gates
put a gated branch with a tree of its own where free branches were before, and
the builder balances gated against free branches coarsely. In release 1.3 the
second gate level costs 84 ps of insertion against release 1.1 and leaves 97
ps to the limit, while the single buffer behind each unit gate gives back 19
ps of skew. The 313 sg13g2_buf_4 behind the unit gates are most of the new
count of that cell, and the tree's power on the workload rises by 0.21 mW.

Release 1.4 aimed at 2.55 ns of insertion and missed it. The clock script reads
2.641 ns in wideband and 0.512 ns of skew on the base (run 25) and on the
metal-only change (run 27) alike, within the limits. Run 24 gives the attempts
and the cause: the calibration branch is the deepest in the tree, and the
builder balances every other branch against it.

Release 1.6 meets the aim. The cause was in the builder's inputs: it spaced
the calibration branch's trunk buffers on the platform's clock wire figure,
about five times the resistance that its own routed clock nets measure, and it
was allowed 0.4 ns of skew, which it spent. The builder now takes the routed
clock nets' wire figures and a skew bound of 0.15 ns, and a unit gate with
more than eight registers gets one buffer for each eight (run 36). On release
1.6's layout, with the 28 spare flip-flops as sinks of the free core clock,
the clock script reads 2.308, 2.267 and 2.149 ns of insertion in wideband,
narrowband and shift and 0.264 to 0.265 ns of skew (7_eco.def 3bda59dedd00,
run 50). The spares stretch the free tree over the whole core, which
costs idle power (section 8.2).

A placed trunk was built twice, up the west channel (run 2) and with every tap
three cells behind the mux (run 9). Both came later than the tree builder's
own tree and missed the limit, so the trunk is not used. The project's clock
script measures insertion and skew in every mode.

.. figure:: clock_tree.png
   :width: 640

   Figure 8.1. The clock buffers, clock gates and routed clock nets lie over a
   faint placement, with each sink coloured by its clock domain, as ``make
   pictures`` draws them from the routed DEF.

8.2 Power
---------

Metal1 rails follow the rows. Metal5 straps run east-west and cross the SRAMs'
Metal4 supply pins. TopMetal1 straps run north-south and are the block's supply
pins. Each rail meets each TopMetal1 strap through a stack of vias two cuts
wide, so the stack blocks two or three Metal2 and Metal4 tracks rather than
the seven under the full 3.2 um strap. The chip's TopMetal2 straps cross them, and those crossings are the feed
points for IR analysis. The static drop is at most 2% per rail with the
workload's power.

The block's power on the sign-off workload at the typical corner is at most
42.0 mW (a goal of the locked limits), release 1.1's 40.88 mW with 3% of room.
Release 1.4 draws 41.145 mW there (run 27) and its base 41.121 mW (run 25),
against 41.26 mW in release 1.3 (run 22), 40.88 mW in release 1.1 (run 17) and
51.98 mW in release 1.0. The worst static drop of release 1.4 is 0.111% (run
27), against 0.120% on VDD and 0.112% on VSS in release 1.3. The clock tree is
sized for its loads (section 8.1), the bridge, register bank and phase delay
load their words behind clock gates, the
capture, accumulator and bin registers load only when their data is used, a
twiddle read of the word the macro output holds is skipped (section 5), and
the live path and the calibration units stop at the root between uses
(section 8.3). With all clocks running and no samples, run or transfer,
release 1.4 draws 1.548 mW in wideband and 1.189 mW in narrowband (run 27),
against the target of 2.5 mW, 1.58 and 1.22 mW in release 1.3 and 7.57 and
5.21 mW in release 1.1. Live, it draws 11.800 and 8.464 mW, against 11.98 and
8.58 mW in release 1.3 and 13.60 and 9.65 mW in release 1.1. The integration
notes give the power of each use case.

Release 1.6 draws 41.318 mW on the workload (run 50). Idle, it draws 2.179
mW in wideband and 1.625 mW in narrowband, and live 12.068 and 8.668 mW (make
power-cases on 7_eco.def 3bda59dedd00). Idle power rises by 0.63 and 0.44 mW
against release 1.4, because the 28 spare flip-flops hang on the free core
clock all over the core: the free tree above the gates draws 1.11 mW when
idle and the registers at the top level, the spares among them, 0.24 mW. A later base can put each spare on
the clock of the registers around it, behind their gate, if idle power needs
the margin back.

8.3 Gates near the root
-----------------------

Release 1.1 stops no clock between bursts. With both sample clocks and hclk
running, no samples, no run and no transfer, it draws 7.57 mW in wideband and
5.21 mW in narrowband at the typical corner, 99% of it in the clock network
(Idle power of release 1.1, by clock tree part). In wideband the core tree above
the clock gates takes 3.38 mW (1.70 mW in its buffers, 1.68 mW in its wires and
the pins on them), the 321 gates at its leaves 0.57 mW, and the 634 registers
on the free clock 3.14 mW, of which the 541 registers of the FIR, the Farrow
and the phase delay take 2.69 mW. The hclk tree and its registers take 0.32 mW.
Gates at the leaves of the live path would leave the tree above them running,
so the core is split at the root into three parts:

=====================  ============================================  ====================================
Part                   Units                                         Clock
=====================  ============================================  ====================================
live                   bw_fir, farrow, phase_delay                   u_live_gate, while samples flow and
                                                                     until the path has drained
calibration            capture, fft_ctrl, spectrum_acc, chirp_gen    u_cal_gate, while any of the four
                                                                     units is enabled
always running         clock_mux, the reset synchronizers,           core clock
                       live_input, the gate enables, cdc_bridge's
                       core half, gss_search, the rate and chirp
                       select flops
=====================  ============================================  ====================================

Both gates are sg13g2_slgcp_1 cells in the RTL, driven by the core clock at
the rate mux output, with scan_en on their test enable. The leaf gates that
synthesis infers in phase_delay and in the four calibration units stay behind
them, so a register there has two gates between the mux and its clock pin.
Sharing the tree above the gates among its end points by count, the breakdown
gives the live part 4.53 mW of the wideband idle power and the calibration part
1.62 mW; with both parts stopped, 1.42 mW remains before the new gates' own
power. With the live gate alone 3.04 mW would remain, above the target, so both
are built. The 1.42 mW is a lower bound: the share by count charges the
always-running part only its count's part of the trunk cells that it shares
with the gated parts, and after the split it needs those cells for itself.

What stays running, and why:

- the rate mux and its synchronizers, which must see rate_nb at any time;
- the reset synchronizers, which release the resets into each domain;
- live_input, the register that sees mod_valid: its valid bit opens the live
  gate for the next edge, so the first sample of a burst costs no cycle;
- the drain counter and the gate enables;
- cdc_bridge's core half, which must take a request, a snapshot or a command
  from hclk at any time; its load gates stay as they are;
- gss_search, which decodes commands, holds the correction sets and gives the
  live path its tau and beta; its own leaf gates stay as they are;
- the hclk side. Its tree and registers take 0.32 mW in idle. Its AHB slave
  must take an address phase in the first cycle that ahb_hsel is high, so a
  gate would need an enable straight from the port within that cycle, for at
  most 0.32 mW. It is not gated.

Live gate. The enable of u_live_gate is

  live_en = live_valid | (drain_left != 0) | snapshot_q | (beta != beta_q) | ~started_q

with these terms, each a register on the core clock or one compare away from
one:

- live_valid, the input register's valid bit;
- drain_left, a 5-bit counter that loads D - 1 = 17 on every edge before which
  live_valid is 1, and otherwise counts down to 0;
- snapshot_q, 1 in the cycle after an edge at which the bridge loads the
  shadows (a COMMIT, or the resend after core_rst_n), which are the only
  source of a and b;
- beta != beta_q, where beta_q is the live beta registered on every core edge,
  so the term is 1 in the cycle after beta changes (a LOAD_CORR, a rate change,
  or a search trial);
- ~started_q, 1 from reset until the first edge after its release.

After the edge that loads the last valid sample of a burst, the path therefore
receives D = 18 more edges, and it receives the edge after any change of a, b
or beta and the first edge after reset, so c_k follows each change one cycle
later, as section 2.2 states, whether or not samples flow. A snapshot that
leaves the coefficients as they were costs one extra edge. A sample loaded by
edge n opens the gate for edge n + 1, the first edge at which the path uses it,
so the path gives the first sample of a burst the same latency as any other,
after an idle of any length: 13 cycles on tx_env, and on tx_valid the larger of
13 and the phase delay of section 2.4 (14 or 15 for tau < 0).

A first design compared every registered coefficient with its next value,
sat12(a_k + ((beta * b_k) >>> 8)). That compare runs from the latest registers
through the FIR's coefficient multipliers into a gate whose clock pin sits at
the mux output, the earliest point of the tree, and a trial synthesis of it
left no margin in wideband at the slow corner (the design review record,
release 1.3, G2). The terms above open the gate on the same edges with one OR
between registers and the gate.

The gating rule, which the checks of section 9 hold the design to: u_live_gate
passes exactly the D = 18 edges after the edge that loads the last valid sample,
and while it blocks an edge every register of the FIR, the Farrow and the phase
delay except the ring's write slot is 0, and every coefficient register equals
sat12(a_k + ((beta * b_k) >>> 8)) of its inputs; u_cal_gate blocks an edge only
when all four units' enables are 0.

Drain count. An invalid sample enters as amplitude 0 and phase 0 (section 2.1),
so after enough edges every register of the live part holds 0, a state that
further edges do not change. D is the number of edges that takes after the
edge n = 0 that loads the last valid sample, taken from the longest history of
each stage:

==========================================  ============================  ==========
Registers                                   Hold the last sample's trace  Zero after
                                            up to edge                    edge
==========================================  ============================  ==========
FIR delay line x1 .. x8 (N = 9)             8                             9
FIR products                                9                             10
FIR sum (u0; no padding at N = 9)           10                            11
Farrow taps u1, u2, u3                      11, 12, 13                    14
Farrow sub-filters c0 .. c3                 14                            15
Horner r1, r2, then r3                      15, 16, 17                    18
envelope output and valid                   12                            13
phase ring, 13 entries (written at edge 1)  13                            14
phase valid line and output, tau = -2048    14 (D = 15, section 2.4)      15
FIR and Farrow valid lines                  11                            12
==========================================  ============================  ==========

The latest is r3, zero after edge 18, so D = 18 at the block's N = 9. At N = 7
and 5 each missing pair of delay-line registers is replaced by one padding
register, so the same table gives 17 and 16, and the counter's 18 covers
both. The Farrow's coef1_late and coef0_last, left out of the table, are zero
after edges 16 and 15.

D = 18 is the count at which the stopped path's state equals that of a path
that is never stopped. The ports alone need less: a value left in the Farrow's
taps or the Horner registers leaves the output as an invalid word before the
next burst's first valid word, so only the FIR's delay line and the valid lines
must be clear, and the phase valid line at tau = -2048 sets that minimum at 15.
The state rule is kept because it can be checked at every blocked edge, while
differences that stay inside the path can't be seen at the ports (the design
review record, release 1.3, G3). The phase ring's write slot keeps counting
only while the path is clocked; the ring holds only zeros when the path stops,
and every read is relative to the slot, so the slot's value is never seen at
the ports.

Calibration gate. The enable of u_cal_gate is the OR of the four units' own
enables (run_active with each unit's access and busy terms, and src_chirp for
the chirp generator). Every register of these units, and the clock enables of
their SRAMs, load only while their unit's enable is 1, so a gate that opens
whenever any of them is 1 passes every edge that any of their registers uses.

The cases below were each worked through in the design review of this change
(the design review record, release 1.3) and each has a run in the second
testbench (section 9):

a. A burst after an idle of L edges without a valid sample: for L <= 17 the path
   is never stopped, at L = 18 it misses one edge and at L = 19 two, and after
   10,000 it has been stopped almost throughout. In each case the first sample
   appears with the latency of every other sample (13 cycles, or on tx_valid
   the phase delay for tau < 0) and equals the reference model's word, which
   holds samples of the earlier burst in its history where L <= 5.
b. A COMMIT with LOAD_CORR while the path is stopped: snapshot_q, and for a
   new beta the beta term, pass the edges after the shadows and the stored
   set load, and the coefficients follow;
   tau feeds only the Farrow's multipliers and the phase tap select, which hold
   no state of their own. The next burst uses the new correction from its
   first sample.
c. A rate change while the path is stopped: the flush finds every valid bit at
   0, the new rate's set reaches the path through gss_search, and the beta
   term opens the gate for the new beta. The next burst runs on the new clock
   with that rate's correction, with the latency of case a.
d. SRC_CHIRP raised while the path is stopped: the chirp generator's enable
   opens the calibration gate, and its samples enter through the live input
   register and open the live gate from the first valid one, about 19 edges
   after the restart. A calibration run started while the path is stopped
   opens the calibration gate through run_active, and the live gate on its
   first chirp sample. When SRC_CHIRP falls, or the run
   ends, both parts stop again after their last use: the live part D edges
   after its last valid sample.
e. A core reset alone clears every register of both parts asynchronously,
   without a clock, to the idle state; the drain counter clears too, and
   ~started_q passes the first edge after release, at which the coefficients
   load from the shadows' reset values (c_M = 1024, not the registers' 0). An hclk reset alone leaves the core
   side as it was. An access in the first cycle after either reset ends is
   answered as section 6.3 states: a memory access raises its unit's access
   term and opens the calibration gate in the cycle it arrives, as it opened
   that unit's leaf gates before.
f. Scan: scan_en opens both gates, so every chain shifts through every gate.
   In the capture cycle (scan_en 0) each gate follows its enable from the
   loaded state; the capture check's expected values come from the
   synthesized netlist before scan insertion, which holds the same gates.
   Random patterns seldom load a state in which a root gate is closed, so the
   capture check adds patterns that load the idle state.
g. Insertion: each new gate adds its own delay to the path from the clock pin
   to every register behind it, on top of the tree below it. Release 1.1's
   latest register is at 2.519 ns against the limit of 2.7 ns (section 8.1);
   the figure of the new layout is given there.

8.4 Spare cells
---------------

From the base of REVISION.BASE = 1 on, the layout carries spare cells, so that
a later change of the logic can be made in metal alone (section 8.5). They
stand in 28 groups of the same content, listed below.

=====================  ==========  ==========  ==========================================
Cell                   Each group  Block       Connection
=====================  ==========  ==========  ==========================================
sg13g2_nand2_1         2           56          inputs tied low, output unread
sg13g2_nor2_1          2           56          inputs tied low, output unread
sg13g2_inv_1           2           56          input tied low, output unread
sg13g2_nand3_1         1           28          inputs tied low, output unread
sg13g2_and2_1          1           28          inputs tied low, output unread
sg13g2_or2_1           1           28          inputs tied low, output unread
sg13g2_a21oi_1         1           28          inputs tied low, output unread
sg13g2_o21ai_1         1           28          inputs tied low, output unread
sg13g2_xor2_1          1           28          inputs tied low, output unread
sg13g2_mux2_1          1           28          inputs tied low, output unread
sg13g2_buf_4           1           28          input tied low, output unread
sg13g2_dlygate4sd3_1   1           28          input tied low, output unread
sg13g2_dfrbp_1         1           28          data tied low, reset tied high, clock on
                                               core_clk, scan pins joined by the layout
sg13g2_tielo           4           112         at most 8 loads each
sg13g2_tiehi           1           28          the flip-flop's reset
total                  21          588
=====================  ==========  ==========  ==========================================

The groups take 588 cells, about 1.6% of the 36,954 cells placed in release
1.3 (fill not counted), and the eight METAL tie pairs described below add 16
more. The delay cell is the one that the flow's hold repair uses, so a change
can repair hold with spares alone.

The layout places group k at column k % 7 and row k / 7 (row 0 in the south)
of a grid of 7 columns and 4 rows over the core, at the centre of its grid
cell. The pitch is 275.4 um east-west and 321.3 um north-south. A group whose
grid point falls on an SRAM or its halo moves to the nearest rows with room.
The groups are placed after global placement, legalized with the other cells
and then fixed (FIRM), so no later step moves them. Every point of the
standard-cell area lies within about 212 um of a group, half the diagonal of a
grid cell, and somewhat more near a group that had to move.

Four sg13g2_tielo in each group tie the spares' inputs low, each with at most
eight loads (the kit's fanout limit), and one sg13g2_tiehi holds the
flip-flop's reset high. The spares are kept through synthesis. Before global
placement the layout sets every spare except the flip-flop, the cells of the
METAL pairs and every tie net dont_touch, so that no repair buffers a tie net
or resizes or removes a spare. The flip-flop is left free, because the
database takes no new connection on a held cell, and the tree builder and the
repairs must join its clock and scan pins. Its data and reset stay on held tie
nets, and the placement and tree stages stop if a spare flip-flop is no longer
an sg13g2_sdfrbp_1 on its tie cells, or if its clock reaches it from anything
but the core test mux through buffers.

From REVISION.BASE = 2 on, each spare flip-flop is a scan register on the
free core clock, core_clk, which also clocks CLIPPED. The RTL gives it that
clock, so the RTL, the synthesized netlist and the layout hold the same clock
for it. The layout swaps it for sg13g2_sdfrbp_1 like every other register, and
the tree builder takes it as a sink of the always-running part of the core
tree. The stitch then takes each spare into a core chain, like any register
(the integration notes, section 6), and its output drives the next scan
input. The chains stay whole whatever a metal-only change later does with a
spare.

A spare flip-flop is never reset, so its output is unknown from power-up
until its first clock edge and 0 after it. It reaches only the next register's
scan input, which scan_en holds unselected outside shift, so no output of the
block depends on it.

A metal-only change that takes a spare flip-flop cuts its data pin from the
tie net and joins it to the new logic, and joins its reset to the new
register's reset where that has one. Its clock pin stays on its leaf where the
new register runs on the free core clock, and otherwise moves to the leaf net
of the nearest register of the needed clock, where that leaf has fewer than
eight loads. Its scan input, scan enable and output stay on the
chain, so the chain keeps its registers and its length, and the new register
is loaded and unloaded by shift. A moved clock pin can change the hold of the
chain's next link, so the change's shift is simulated again with its own
timing. In release 1.4 the register of CLIPPED joined a leaf of the free core
clock and env_clip_q a leaf of the live clock (section 2.7), both on the base
of REVISION.BASE = 1, whose spare flip-flops had tied clocks and stayed out of
the chains.

Each of the eight METAL bits of REVISION (the interface specification, local
registers) comes from a pair of tie cells, one sg13g2_tiehi and one
sg13g2_tielo. The layout places the two cells of each pair side by side on a
row, near where global placement put the tielo, and fixes them there (FIRM)
before legalization. The bit's value selects the cell that drives it, and the
other cell's output is unread. A metal-only change sets or clears a bit by
moving its loads to the other cell of its pair. On the base every bit comes
from its tielo.

On the base of REVISION.BASE = 1 the spares drew leakage only, 0.081 uW for
the 588 spare cells and 0.001 uW for the METAL pairs in sign-off's power at
the typical corner (run 25). Idle in wideband, that base drew 1.538 mW (run
25) and release 1.4 1.548 mW (run 27), and its clock insertion was 2.641 ns
(section 8.1).

A chained spare flip-flop also draws clock power while its clock runs. By the
kit's typical Liberty it takes 21 fJ of internal energy a cycle and loads its
leaf with 2.9 fF, about 2.9 uW at 115.2 MHz before its share of the leaf wire
and buffer, and 81 uW for all 28. No gate stands in front of any of them, so
all of it runs in idle as well. At the tree stage of run 38 (build B), 15 of
the 28 have a leaf buffer of their own, whose power adds to this. Measured on
release 1.6's layout in the idle case (7_eco.def 3bda59dedd00), the registers
at the top level, the 28 spares among them, draw 0.24 mW and the free tree
above the gates, which now reaches them all over the core, 1.11 mW (section
8.2).

8.5 Metal-only change
---------------------

A change of the logic on fixed base layers is made on the spares (section
8.4). The second base (release 1.6, REVISION 0x00000200) carries no such change
yet. The method below is that of the two changes made on the first base, and
the mapping, the reach check and the stage stay ready for a change on the
second. Release 1.4 was the first such change. It added STATUS.CLIPPED and
CMD.CLEAR_CLIP (section 2.7) and set METAL to 1. Release 1.5 makes the same
change again on the same base as METAL 2, mapped with the reach applied to
every pin and with its hold repaired on spares (run 32). The change runs as a
stage of its own on the routed base database, apart from the hold repair that
ends every full layout.

The change is kept apart from the base's sources. The RTL, the model and the
tests at the head of the repository are the base's, so that make builds the
base database from them alone. The change is a series of patches in eco/,
applied in order to a copy of the sources in build/metal/src. They carry the
RTL of STATUS.CLIPPED, CMD.CLEAR_CLIP and METAL 2, the model's clip flag, and
the testbench's clip run and REVISION value. make metal synthesizes the copy
and runs the stage on the base's routed database. The base and the change
each have a sign-off configuration with the same limits. The change's
configuration reads the copy's RTL, testbench and synthesis, compares the
layout with the base's, and adds targets of its own on that comparison: no
cell moved or resized, at most two cells added and two removed (the renamed
flip-flops below), and at most 58 nets rerouted.

The stage compares the netlist that synthesis makes of the changed RTL with
the base netlist. Both are simulated on the same random values of every
register, macro output and input port, and a net's values over all patterns
are its signature. The patterns are drawn at eight densities of ones, from
1/64 to 63/64, so that words of many equal bits, such as the all-ones corner
of a clamp, occur often. With uniform patterns alone the mapping took a base
net that differs from the clamp condition only at that corner for an equal
one, and sign-off's equivalence check then found the next state of env_clip_q
different.

Registers that the base lacks, and registers whose next state differs, are
the targets. A register whose next state changes keeps its old input where
the new one is that input combined with a small term: an OR with a net or
with an AND of two or three nets, an AND with a net, or an XOR. Only the term
is then built, and one gate joins it to the old input. In release 1.4
u_cdc_bridge.ans_rdata[4] keeps its old input through one sg13g2_or2_1, with
a term of one sg13g2_and2_1 and one sg13g2_inv_1. For such a term, and for
every other target, the logic ahead is traced back until it meets a net of the
base that already computes the same function or its complement, and only the
logic inside that cut is built from spares. Each of its gates takes the nearest free spare of
its kind. Each new register takes a spare flip-flop, whose data and reset are
joined to the new logic and whose clock pin joins a leaf as section 8.4
states. The stage then moves the loads of each METAL bit that the new value
sets from the tielo to the tiehi of its pair, bit 0 in release 1.4 and bit 1
in release 1.5.

The changed RTL leaves out the spare flip-flops that the change takes. Each
spare group has a parameter for its flip-flop, and SPARE_FLOPS_TAKEN in the
top level marks the groups whose flip-flop a change has taken, groups 19 and
20 in release 1.5 (16 and 17 in release 1.4). The synthesis of the changed RTL then matches the layout,
in which the two flip-flops carry the new registers' names, and the mapping
stops if the changed RTL still holds a spare flip-flop that it takes.

The FIR is built alone in synthesis, as the units with clock gates are, so
that the synthesis of the changed RTL keeps the FIR's multipliers as the base
has them. The equivalence of the changed layout with the changed RTL depends
on it. A flat build of the changed RTL rebuilt the multipliers (6,740 cells
against 6,860 in the base), and sign-off's equivalence check then left 18 of
the FIR's registers undecided (run 24).

Every pin of a spare must lie within 400 um of the pin that it connects: an
input pin of the driver of the net that it joins, and an output pin of every
load that it drives. The mapping picks spares by this rule, less 25 um for
the pins' offsets in the cells, and anneals the choice over the wiring from a
fixed seed. A new register's spare is placed by its data and loads alone, and
its clock pin then joins the nearest leaf of its clock whose driver lies in
reach. A spare sg13g2_buf_4 drives every new net longer than 300 um, and a
base net that already drives eight loads is passed over for another that
carries the same value. The stage fails when no free spare of a needed kind
lies within reach, and make metal-pin-reach checks the routed change pin by
pin. Release 1.4 measured the reach from the centroid of the pins that a gate
joins, which let a clock leaf near the FIR pull the flip-flop of env_clip_q
830 um from its logic, and it fails the per-pin check on six pairs. A change that alters an output port directly is rejected,
because only register inputs are mapped, and so is a patch of more than 80
gates. Timing can be repaired only with spares (buffers for setup, the delay
cells for hold), because a new or resized cell would change the base layers.
The stage reports the setup slack at the slow corner and the hold slack at the
fast corner through every net that it touched. A changed register whose hold
at the fast corner is below 0.13 ns, in any mode, takes a free
sg13g2_dlygate4sd3_1 within reach in its data net, and the stage stops if one
stays below. In release 1.5 CLIPPED takes the delay cell of group 20 and
rises from +0.076 to +0.318 ns.

Release 1.5 takes the 21 spares listed below, from groups 17 to 20, against
release 1.4's 20 from groups 16 to 20, 24 and 25. The largest distance from a
spare's pin to the pin that it connects is 278.3 um, against 832.0 um in
release 1.4 (run 32). The flip-flop of group 20 holds env_clip_q and that of
group 19 CLIPPED.

=====================  ====================  ====================
Cell                   Release 1.5           Release 1.4
                       (groups)              (groups)
=====================  ====================  ====================
sg13g2_nand2_1         2 (18, 20)            2 (18)
sg13g2_nand3_1         1 (20)                0
sg13g2_nor2_1          1 (18)                3 (18, 20)
sg13g2_inv_1           7 (17 to 20)          6 (17, 18, 20, 25)
sg13g2_and2_1          2 (17, 18)            3 (17, 18, 24)
sg13g2_or2_1           2 (17, 18)            1 (17)
sg13g2_a21oi_1         3 (17, 19, 20)        2 (17, 19)
sg13g2_o21ai_1         0                     1 (19)
sg13g2_dfrbp_1         2 (19, 20)            2 (16, 17)
sg13g2_dlygate4sd3_1   1 (20)                0
total                  21                    20
=====================  ====================  ====================

The change drives one register input anew, the D pin of ans_rdata[4].
Through the changed nets the worst setup slack at the slow corner is +1.797
ns (net _0859_) and the worst hold slack at the fast corner +0.231 ns
(u_cdc_bridge.send_wdata[5]), against +1.791 and +0.252 ns in release 1.4.
The flow's worst slack in each mode is that of the base (setup +0.868, +2.191
and +3.421 ns in wideband, narrowband and shift, hold +0.142, +0.142 and
+0.112 ns), and the longest new net is 288.0 um of routed wire, against 872.8
um in release 1.4 (run 32).

The spare flip-flop taken for a new register is renamed in the layout to that
register's name in the new netlist, so the equivalence checks pair the two by
name. In release 1.5 the flip-flops of groups 20 and 19 become
env_clip_q$_DFF_PP0_ and u_cdc_bridge.clipped$_DFF_PP0_. No cell's kind,
place or orientation changes, and the stage fails if it finds one changed.

The change routes on Metal2 to Metal4 only. Metal5 and TopMetal1 carry the
supply grid and the clock trunks (sections 8.1 and 8.2) and are frozen, and the
Metal1 rails stay as they are. Every net that the change touches is routed
again whole on Metal2 to Metal4, so base nets that reach above Metal4 are not
rewired. The mapping cuts the logic at a base net on Metal1 to Metal4 where
one has the signature that it needs, and it stops when a base net that would
lose a pin reaches higher. In release 1.5 the stage rewires 55 base nets, none
of which reaches above Metal4, and routes 77 nets again, 24 of which are left
without wire: the tielo net of the moved METAL bit and tie nets whose loads
moved. Their routed length on each layer is listed below (run 32).

==========  ====================  ====================
Layer       Release 1.5 (um)      Release 1.4 (um)
==========  ====================  ====================
Metal1      0                     0
Metal2      620                   804
Metal3      3,546                 6,553
Metal4      954                   2,161
total       5,120                 9,518
==========  ====================  ====================

Sign-off compares the changed layout with the base database. Every cell of the
base, fill included, must stand in its place with its size, the pins and the
outline must be unchanged, and wires and vias may differ on Metal1 to Metal4
and their vias only. A layout that breaks any of these fails sign-off. The
comparison counts the two renamed flip-flops as two cells added and two
removed, none resized or moved, and 57 nets rerouted in release 1.5 (58 in
release 1.4), and the change's sign-off configuration holds it to these
figures.

9. Verification
===============

The reference model (model/txcal_model.py) is bit-true to sections 2 to 4. Its
generator writes the testbench's cases into tests/cases. The self-checking
testbench is written from this specification and the model's cases. Its runs are
listed in the testbench's own README. They include a sustained calibration
workload (FIGURE spectrum_cycles), the live path against the model
(FIGURE latency_cycles), rate changes mid-stream in both directions
(FIGURE resume_cycles), each reset alone and together, and AHB traffic against
every register and memory. A loopback PA model in the testbench delays the
envelope against the phase by 0.30 sample, so the search has a minimum to find.

A second testbench runs cases a to e of section 8.3 against gating cases from
the model's generator, with the exact latency of every burst, and its runs are
listed in the same README.

The ahb run opens with steps that read REVISION, compare it with 0x00000200
and check that a write leaves it unchanged. Run clip sends words clamped low
and high, words equal to 0 and 4095 without clamping and clamped words with
tx_valid = 0, and checks STATUS.CLIPPED by the rules of section 2.7 against
CLEAR_CLIP alone, with COMMIT, during a run, in a CMD answered with ERROR,
with the live clock stopped, and across a rate change and each reset. A clamp
in the very cycle of a clear cannot be told apart at the ports from a clamp
one cycle later, so a checker bound into the bridge (make clip-rule) checks
the flag's next state at every core edge of the runs, and fails the clip run
if no edge brings a clamp and a clear together. A second checker bound in
with it fails when the request words of the bridge change other than at an
hclk edge that sends a request, or while the core half's strobe is open. Run
reset_core asserts core_rst_n at every quarter core period over a register
read, a memory write and a COMMIT, and run reset_host asserts hresetn alone
with CLEAR_CLIP held in the request words and CLIPPED set (section 6.3). The
model's live path keeps the flag, with the clear as an input, and its own
checks cover the set and clear rules.

The rate change is also run from a seed (run rate_random). Each seed draws
the phase of clk_nb against clk_wb over a whole clk_nb period, with half the
seeds within 50 ps of a coincident edge, the sample and the cycle point of
each request, bursts of up to four changes down to the spacing of section 6.2
and below it, a change during START_MEASURE, and both correction sets. Every
change is checked for its resume, the bench model on every word after it,
repeated or lost samples and unknown outputs. Thirty-two seeds run on the RTL
in the continuous-integration test, and eight run in the testbench's own list,
so they also run on the synthesized and the routed netlists without delays.

The project's own checks add the following simulations and timing checks to
the sign-off command's.

===========================  ==============================================  ======================
Check                        What it covers                                  Corners
===========================  ==============================================  ======================
timing simulation            the routed netlist with SDF of the sign-off     slow, typical, fast
                             extraction, the live run, 32 seeds of
                             rate_random and the second testbench's five
                             runs, inputs and outputs at the port budgets
                             of section 6.5, the live run and five seeds
                             again with every input at each end of its
                             budget, every cell timing check, and the
                             pulses at the rate mux output, at the outputs
                             of u_live_gate and u_cal_gate and at each
                             domain's clock root
scan capture                 64 random patterns, 16 that close the root      zero delay; slow and
                             gates of section 8.3 and 16 that open the       fast, inputs at each
                             register bank's write gate with one word able   end of their budgets
                             to load, on the routed netlist: load of all
                             eight chains, one capture edge with scan_en
                             low, unload, each captured bit compared with
                             the synthesized netlist before scan
                             insertion, and no pulse at a closed gate's
                             output
scan shift                   a flush of every chain on the routed netlist    zero delay
scan shift with SDF          every chain at the shift mode's 40 ns, inputs   slow, typical, fast,
                             at each end of their budgets and scan_out       inputs at each end
                             sampled at the output budget, every register
                             toggled both ways, every cell timing check
rate-mux timing              clock-gating setup and hold on the mux's        slow, typical, fast
                             select paths and at u_live_gate and
                             u_cal_gate, pulse width at the mux output, at
                             the two gates' outputs and at each domain's
                             root, in the three modes
reset                        every control output known after each reset,    zero delay
                             on the RTL and the synthesized netlist from X
gating rule                  the rule of section 8.3 at every core edge of   zero delay
                             a random run on the RTL at N = 5, 7 and 9,
                             read from the gated clocks and live registers
===========================  ==============================================  ======================

No fault-coverage figure is given for the scan chains, because no pattern
generator or fault simulator is available to the project. Their records in
runs/ give the figures and what each run left out.
