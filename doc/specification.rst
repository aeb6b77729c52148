===========================================
Leafbird-GDE transmit group-delay equalizer
===========================================

1 Design
========

Leafbird-GDE aligns the PRS of a 32-antenna radio unit so that positioning
receivers see one delay on every antenna. It sits in the transmit digital
front end between the fronthaul beamformer, the iFFT and crest-factor
reduction (CFR). It is built in ASAP7 and runs at 1.075 GHz (930 ps) at SS,
0.63 V, 100 C. Later steppings run the same netlist at 1.12 GHz (893 ps)
and 1.15 GHz (870 ps) after timing ECOs on the routed databases. A compact
derivative lays the 870 ps design out again in a die 320 um wide (section 18).

The block has three levels. Four copies of the panel slice ``gde_slice`` serve
eight antennas each. One calibration engine ``gde_cal`` measures the loopback
stream and produces delay estimates. The top ``gde_top`` holds the APB
register file, the PRS occasion sequencer, the coefficient store and the
coefficient broadcast. Slice and engine are hardened partitions, and the top
places them as blocks.

Each slice has two paths. The frequency-domain path rotates each subcarrier of
the fronthaul stream by a per-antenna phase ramp before the iFFT. The
time-domain path delays each antenna of the iFFT output by an integer number
of samples and a fraction, and passes the result to CFR. The engine measures
the delay and phase of one antenna at a time and updates that antenna's
coefficient set through a first-order tracking loop.

The Farrow sub-filter length is set by the package parameter
``FARROW_TAPS``. It is 4 in this release. Section 12 records how it was
chosen.

2 Conventions
=============

All arithmetic is two's complement. A format Qm.n has m integer bits
including the sign and n fraction bits. Phases are in turns, as unsigned
fractions of a full turn (a 32-bit phase of 2^31 is half a turn). Rounding is
half up: a value is rounded to k fraction bits by adding 2^(f-k-1) and
shifting right arithmetically by f-k. Saturation to a signed width w clips to
the range -2^(w-1) to 2^(w-1)-1. Sample values on every stream are 16-bit
signed (Q1.15). A cosine or sine x in a table word is written as round(2^15 x)
limited to -32767 to 32767.

An antenna index within a panel is ``ant`` (0 to 7). A global antenna index is
``4*8``-based: global antenna g is lane g[4:3], antenna g[2:0].

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The clocks below are asynchronous to each other.

============ ============= ============== ==========================================
Clock        Period (func) Period (shift) Domain
============ ============= ============== ==========================================
``dfe_clk``  930 ps        10 ns          slices, engine, register file, sequencer,
                                          coefficient store and broadcast
``apb_clk``  10 ns         10 ns          APB side of the register bridge
============ ============= ============== ==========================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode. OCV is 5%
early and late on cells and nets, and 10% on the SRAMs, whose views are
typical only.

3.2 Resets
----------

``dfe_rst_n`` and ``apb_rst_n`` are active low and asynchronous at the top's
pins. Each is synchronized once, by a reset synchronizer that asserts at once
and releases on its last stage's edge. The ``dfe_clk`` synchronizer has three
stages and is followed by one register without reset. That register drives
the ``dfe_rst_n`` pin of every partition and the top's own ``dfe_clk`` logic,
so that every lane leaves reset on the same edge and no partition pin or
clock-gate enable sees the stages' asynchronous clear. The reset therefore
acts on the second rising edge of ``dfe_clk`` after ``dfe_rst_n`` falls
(section 3.3). The ``apb_clk`` synchronizer has two stages and is followed
by two registers without reset, which drive the reset of the APB side of the
bridge (section 7.1). That reset therefore acts on the third rising edge of
``apb_clk`` after ``apb_rst_n`` falls, and the APB side leaves it on the
fifth after ``apb_rst_n`` rises. ``test_mode`` bypasses both synchronizers.
On the ``dfe_clk`` side the pin then asserts the reset at once through a
gate after the register, and the release follows the register one edge after
the pin rises. The ``apb_clk`` side has the same gate after its two
registers, so there the pin asserts the reset at once and the release
follows two edges after the pin rises. ``test_mode`` may change only
while ``dfe_rst_n`` is low or four or more ``dfe_clk`` edges after it rose,
so that the register holds the synchronizer's value when the bypass ends. A
partition's ``dfe_rst_n`` is synchronous, and every flip-flop except those of the reset synchronizers has
a synchronous reset or none.

The table gives each reset's minimum length and its effect.

============= ============================= ===================================================
Reset         Minimum low time              Effect
============= ============================= ===================================================
``dfe_rst_n`` 4 ``apb_clk`` periods (40 ns) clears every ``dfe_clk`` register that has a
                                            reset: paths, sequencer, store sets and flags,
                                            engine. SRAM contents are kept. The APB side
                                            completes every access with ``apb_pslverr``
                                            while it is low.
``apb_rst_n`` 4 ``apb_clk`` periods (40 ns) clears the APB side of the bridge only. The
                                            register file and every ``dfe_clk`` function keep
                                            running. An access that was in flight is lost,
                                            though a write may already have taken effect.
                                            ``apb_pready`` is low from the third ``apb_clk``
                                            edge after it falls through the fourth edge after
                                            it rises.
============= ============================= ===================================================

The ``dfe_rst_n`` length covers the APB side's reset synchronizer, which must
see the reset before it can abort an access. Both resets may be asserted
together, in any order and at any time.

With ``test_mode`` at 1, ``dfe_rst_n`` low over a single ``dfe_clk`` edge is a
complete ``dfe_clk`` reset. It clears every ``dfe_clk`` register that has a
reset on that edge, and no stream transfer taken before it leaves the block.
The APB side then samples ``dfe_rst_n`` through its two ``apb_clk`` registers
alone, so a pulse that spans no rising edge of ``apb_clk`` is not seen there,
and an access that starts after it is served.

From any start state, every control output of a level is 0 or 1 from the
first rising edge of its clock after the level's resets have fallen, and
stays so after their release. At the top the ``dfe_clk`` outputs follow the
register after the synchronizer, so there the rule holds from the second
rising edge of ``dfe_clk``, and for ``apb_pready`` and ``apb_pslverr`` from
the third rising edge of ``apb_clk``. Control outputs are all outputs except the
stream data (``*_i``, ``*_q``), ``est_d_int``, ``est_mu``, ``est_ramp``,
``est_start``, ``sts_delay``, ``sts_phase`` and ``apb_prdata``.

3.3 First accepting cycle
-------------------------

Let E1 be the first rising edge of ``dfe_clk`` after ``dfe_rst_n`` rises at
the top's pin. The partitions leave reset so that a stream transfer is first
accepted on edge E5. A transfer presented on E4 or earlier is dropped without
a trace. In silicon the synchronizer can add one edge, so a source must wait
until E6. The same count holds on every lane and both paths.

Let F1 be the first rising edge of ``dfe_clk`` after ``dfe_rst_n`` falls at
the top's pin. The reset acts on F2. The output registers loaded on F1 may
still carry transfers in flight, in order and with their data. From F2 they
hold every ``*_valid`` low and the data at 0, so no transfer is sampled at the
outputs after F2. A transfer presented on F1 or later is dropped.
With ``test_mode`` at 1 the reset acts on F1 and a transfer is first accepted
on E2.

On the APB side the first access whose setup phase starts four ``apb_clk``
edges after ``apb_rst_n`` rises is served. An access that starts while the
``dfe_clk`` side is in reset, or less than four ``apb_clk`` edges after
``dfe_rst_n`` rises, completes at once with ``apb_pslverr``.
Edges are counted from the first rising edge of ``apb_clk`` after the reset
rises, and an access starts on the edge after which ``apb_psel`` is first
high. An access that starts on the first, second or third edge after
``apb_rst_n`` rises completes, and is either served or refused with
``apb_pslverr``.

3.4 Modes
---------

``func`` has ``test_mode`` = 0 and ``scan_en`` = 0. ``shift`` has
``test_mode`` = 1 and ``scan_en`` = 1, with both clocks at 100 MHz. Scan is
full, with muxed-D flip-flops. Clock gates are integrated clock-gating cells
behind the wrapper ``gde_clock_gate``, with their test enable on ``scan_en``.
In ``shift`` both reset pins are held high, and every chain must shift
whatever the other inputs carry.

4 Top ports
===========

Every top port name starts with its group's prefix. The streams carry one
lane for each slice, and lane k of a packed vector is bits [16k+15:16k] of
``*_i`` and ``*_q``, bits [3k+2:3k] of ``*_ant`` and bit k of ``*_valid`` and
``*_first``.

==================== ===== ====== ================================================
Port                 Dir   Edge   Description
==================== ===== ====== ================================================
``fh_valid[3:0]``    in    west   fronthaul subcarrier valid, one bit a lane
``fh_first[3:0]``    in    west   first subcarrier of a symbol for this antenna
``fh_ant[11:0]``     in    west   antenna within the panel
``fh_i[63:0]``       in    west   in-phase, Q1.15
``fh_q[63:0]``       in    west   quadrature, Q1.15
``fh_frame_strobe``  in    west   one-cycle pulse at each radio frame start
``ifft_out_valid``   out   north  [3:0], rotated subcarrier to the iFFT
``ifft_out_first``   out   north  [3:0]
``ifft_out_ant``     out   north  [11:0]
``ifft_out_i``       out   north  [63:0]
``ifft_out_q``       out   north  [63:0]
``ifft_in_valid``    in    north  [3:0], time-domain sample from the iFFT
``ifft_in_ant``      in    north  [11:0]
``ifft_in_i``        in    north  [63:0]
``ifft_in_q``        in    north  [63:0]
``cfr_valid``        out   east   [3:0], delayed sample to CFR
``cfr_ant``          out   east   [11:0]
``cfr_i``            out   east   [63:0]
``cfr_q``            out   east   [63:0]
``lb_valid``         in    south  loopback sample valid
``lb_ant[4:0]``      in    south  global antenna of the loopback sample
``lb_i[15:0]``       in    south  loopback in-phase
``lb_q[15:0]``       in    south  loopback quadrature
``apb_psel``         in    south  APB3 select
``apb_penable``      in    south  APB3 enable
``apb_pwrite``       in    south  APB3 write
``apb_paddr[11:0]``  in    south  byte address, bits [1:0] ignored
``apb_pwdata[31:0]`` in    south  write data
``apb_prdata[31:0]`` out   south  read data
``apb_pready``       out   south  transfer done
``apb_pslverr``      out   south  transfer error
``dfe_clk``          in    south  datapath clock
``apb_clk``          in    south  APB clock
``dfe_rst_n``        in    south  asynchronous reset of the ``dfe_clk`` domain
``apb_rst_n``        in    south  asynchronous reset of the APB side
``test_mode``        in    south  reset bypass and scan mode
``scan_en``          in    south  scan shift enable, clock-gate test enable
``scan_in[23:0]``    in    south  scan chain inputs
``scan_out[23:0]``   out   south  scan chain outputs, 0 in the RTL
==================== ===== ====== ================================================

Chains 0 to 15 run through the slices (chains 4k to 4k+3 through slice k),
chains 16 to 19 through the engine and chains 20 to 23 through the top's own
flip-flops.

5 Panel slice
=============

5.1 Ports
---------

The slice has one lane of each stream on the same edge as at the top, and its
control ports on the south edge.

====================== ===== ====== ==============================================
Port                   Dir   Edge   Description
====================== ===== ====== ==============================================
``fh_valid``           in    west
``fh_first``           in    west
``fh_ant[2:0]``        in    west
``fh_i[15:0]``         in    west
``fh_q[15:0]``         in    west
``ifft_out_valid``     out   north
``ifft_out_first``     out   north
``ifft_out_ant[2:0]``  out   north
``ifft_out_i[15:0]``   out   north
``ifft_out_q[15:0]``   out   north
``ifft_in_valid``      in    north
``ifft_in_ant[2:0]``   in    north
``ifft_in_i[15:0]``    in    north
``ifft_in_q[15:0]``    in    north
``cfr_valid``          out   east
``cfr_ant[2:0]``       out   east
``cfr_i[15:0]``        out   east
``cfr_q[15:0]``        out   east
``dfe_clk``            in    south
``dfe_rst_n``          in    south  synchronous, active low
``coef_valid``         in    south  one beat of a coefficient set
``coef_beat[1:0]``     in    south  beat number, 0 to 2
``coef_ant[2:0]``      in    south  antenna of the set
``coef_data[31:0]``    in    south  beat payload
``tbl_we``             in    south  sine table write
``tbl_addr[7:0]``      in    south  sine table word
``tbl_data[31:0]``     in    south  {cosine, sine}
``ctl_fd_enable``      in    south  frequency-domain rotation on
``ctl_td_enable``      in    south  time-domain delay on
``ctl_fd_commit``      in    south  one-cycle pulse, frequency-domain commit
``ctl_td_commit``      in    south  one-cycle pulse, time-domain commit
``sts_tbl_drop``       out   south  one-cycle pulse, a table write was dropped
``test_mode``          in    south
``scan_en``            in    south
``scan_in[3:0]``       in    south
``scan_out[3:0]``      out   south  0 in the RTL, driven after scan insertion
====================== ===== ====== ==============================================

Every input is registered on each rising edge at which ``dfe_rst_n`` is high,
and every output is driven from a register. The data outputs of a stream hold
their last value while its valid is low, and are 0 after reset.

The reset acts on each rising edge at which ``dfe_rst_n`` is low, so one such
edge is a complete reset of the slice. On that edge both valid outputs fall
and the data outputs clear to 0. No transfer taken before the edge leaves the
slice, and a transfer presented on the next edge is taken and leaves with the
latency of its path.

5.2 Coefficient sets
--------------------

Each antenna has a shadow set and an active set. A set holds the fields below.

============== ====== ======== ===============================================
Field          Bits   Format   Meaning
============== ====== ======== ===============================================
``d_int``      5      unsigned integer delay in samples
``mu``         17     Q2.15    fractional delay, -0.25 to 1.25 in use
``ramp``       32     turns    phase step from one subcarrier to the next
``start``      32     turns    phase of the first subcarrier
============== ====== ======== ===============================================

A set is sent in three beats on ``coef_``. Beat 0 carries ``d_int`` in
bits [21:17] and ``mu`` in bits [16:0], beat 1 carries ``ramp`` and beat 2
carries ``start``. The slice collects beats 0 and 1 and writes all four fields
into the antenna's shadow set on beat 2. A beat 2 whose antenna differs from
the beats before it, or that has no beats 0 and 1 before it since the last
beat 2, still writes the collected values. It writes them into the shadow
set of its own antenna, and the collected values are those of the latest
beat 0 and beat 1 since reset. Bits [31:22] of beat 0 and a beat numbered 3
are ignored. The top always sends the three beats in consecutive cycles, so
this never happens in use.

``ctl_fd_commit`` copies ``ramp`` and ``start`` of all eight shadow sets to the
active sets. ``ctl_td_commit`` copies ``d_int`` and ``mu`` of all eight. A
commit in the same cycle as a beat 2 copies the shadow as it was before that
beat. All active and shadow fields reset to 0.

The active values are read once, as a sample enters its path, and travel with
the sample down the pipeline. A commit never changes a sample that has already
entered. ``ctl_fd_enable`` and ``ctl_td_enable`` are read with them and travel
the same way. A sample enters in the cycle in which it is on ``fh_`` or
``ifft_in_``. It takes the enable of that cycle and the active set left by the
commits of earlier cycles, so a commit applies from the samples of the next
cycle on.

5.3 Frequency-domain path
-------------------------

Each antenna has a 32-bit phase accumulator. A valid sample with ``fh_first``
set loads its antenna's accumulator with the active ``start``. Any other valid
sample adds the active ``ramp`` to it. The sample is rotated by the phase
after that update, so the first subcarrier of a symbol gets ``start`` and the
n-th gets ``start`` + (n-1)\ ``ramp``, modulo a full turn. Subcarriers must be
sent in ascending frequency with ``fh_first`` on the most negative one, so that
a constant ``ramp`` is a constant delay across the band. The accumulators
reset to 0.

The phase p is looked up in a quarter-wave table of 256 words in the
``fakeram7_256x32`` macro ``u_sine_table``. Word k holds cos(2 pi k/1024) in
bits [31:16] and sin(2 pi k/1024) in bits [15:0], both Q1.15, with 1.0 written
as 32767. The table index is p[29:22] and the quadrant is p[31:30]. The
quadrant folds the table pair (c, s) into the rotation (C, S):

======== ========= =========
Quadrant C         S
======== ========= =========
0        c         s
1        -s        c
2        -c        -s
3        s         -c
======== ========= =========

The rotated sample is I' = (I C - Q S), Q' = (I S + Q C), each product full
precision, the sum rounded half up from 30 to 15 fraction bits and saturated
to 16 bits. Negation of -32768 is not reached, since table entries lie in
-32767 to 32767.

With ``ctl_fd_enable`` low, samples pass unchanged with the same latency. The
accumulators still update. The sine table can be written only while
``ctl_fd_enable`` is low, because the path reads it in every cycle. A
``tbl_we`` while ``ctl_fd_enable`` is high in the same cycle is dropped, and
``sts_tbl_drop`` is high two cycles later. A write that is taken is seen by
every sample that enters in a later cycle.

The pipeline has eight stages, so a sample on ``fh_`` appears on ``ifft_out_``
eight cycles later. ``ifft_out_first`` and ``ifft_out_ant`` travel with the
sample.

=== =====================================================================
#   Stage
=== =====================================================================
1   input register
2   accumulator update, active set read, table address
3   table read
4   table register, quadrant fold
5   products
6   sums
7   round and saturate, bypass select
8   output register
=== =====================================================================

5.4 Time-domain path
--------------------

The path delays each antenna's samples by ``d_int`` + ``mu`` samples. The delay
is counted from the Farrow filter's centre tap, which is tap c =
``FARROW_TAPS``/2 - 1. A sample that enters at index n of its antenna leaves
as y(n) = x(n - ``d_int`` - ``mu``), interpolated.

The delay line keeps 32 samples of each antenna in the ``fakeregfile_128x64``
macro ``u_delay_line``. Each antenna has a write slot w, 5 bits, which
advances by one after each valid sample of that antenna. Word {a[1:0], s}
holds slot s of antenna a in bits [31:0] when a[2] is 0 and in bits [63:32]
when a[2] is 1, with {i, q} packed as {i[15:0], q[15:0]}. The write mask
selects the half. A sample x(n) is written to slot w while the sample x(n - r)
is read from slot w - r in the same cycle, where r = ``d_int`` - c, taken as 0
when ``d_int`` is less than c. Read and write therefore meet in one word only
when r is 0. The macro is then not read, and the input sample itself is used.

Each antenna has a fill count that starts at 0 after reset and counts written
samples up to 32. A read with r greater than the fill count before the write
returns zero, because the macro is not cleared.

The filter's taps are t0 = x(n - r), the sample just read, and the history
t1 to t(T-1), which holds the previous T-1 values of t0 of that antenna (T =
``FARROW_TAPS``). The history shifts on each valid sample and resets to zero.

The four sub-filters give v_p = sum over k of h(p, k) t_k for p = 0 to 3. The
coefficients are fixed. For T = 4 they are those of cubic Lagrange
interpolation at delay 1 + ``mu`` across the four taps:

=== ========== ========== ========== ==========
p   k = 0      k = 1      k = 2      k = 3
=== ========== ========== ========== ==========
0   0          1          0          0
1   -1/3       -1/2       1          -1/6
2   1/2        -1         1/2        0
3   -1/6       1/2        -1/2       1/6
=== ========== ========== ========== ==========

For T = 5 and 6 the model derives the cubic that fits the T taps by least
squares, centred on the interval from tap c to tap c + 1. Each coefficient is
held as an integer H(p, k) = round(h(p, k) 2^16). Each v_p is
round(sum of H(p, k) t_k, 16 to 2 fraction bits), 24 bits.

Horner's rule gives, with ``mu`` in Q2.15 and every intermediate 24 bits with
2 fraction bits:

- a3 = v3
- a2 = round(a3 ``mu``, from 17 to 2 fraction bits) + v2
- a1 = round(a2 ``mu``, from 17 to 2 fraction bits) + v1
- a0 = round(a1 ``mu``, from 17 to 2 fraction bits) + v0

Each sum wraps to 24 bits. The output is round(a0, from 2 to 0 fraction bits)
saturated to 16 bits, for I and Q alike.

With ``ctl_td_enable`` low, the filter is bypassed and the sample read from the
delay line is passed with r = 0, that is, each input leaves unchanged after the
pipeline. The write slot, the fill count and the history advance as they do
with the filter on, and the history takes t0 read at r = 0.

The pipeline has 14 stages. The constant latency, measured with an impulse at
``mu`` = 0 and counted in cycles from the input of the sample that produces the
impulse at the output, is 14 cycles. It is the same for every antenna and
every slice. The limit is 18.

=== ====================================================================
#   Stage
=== ====================================================================
1   input register
2   active set read, slot and address, delay-line write and read
3   read register, fill check and bypass
4   tap assembly, history update
5   sub-filter products
6   sub-filter sums and rounding
7   a3 ``mu``
8   a2
9   a2 ``mu``
10  a1
11  a1 ``mu``
12  a0
13  round and saturate, bypass select
14  output register
=== ====================================================================

A source that pauses a stream must first send 31 + T/2 zero samples of each
antenna (33 for T = 4), so that the last real sample and the filter tail leave
the delay line.

6 Calibration engine
====================

6.1 Ports
---------

======================== ===== ====== =========================================
Port                     Dir   Edge   Description
======================== ===== ====== =========================================
``lb_valid``             in    south  loopback sample valid
``lb_ant[4:0]``          in    south  global antenna of the sample
``lb_i[15:0]``           in    south
``lb_q[15:0]``           in    south
``dfe_clk``              in    south
``dfe_rst_n``            in    south  synchronous, active low
``test_mode``            in    south
``scan_en``              in    south
``scan_in[3:0]``         in    south
``scan_out[3:0]``        out   south  0 in the RTL
``cfg_frame``            in    north  one-cycle pulse, frame start
``cfg_start``            in    north  one-cycle pulse, measure ``cfg_ant``
``cfg_abort``            in    north  one-cycle pulse, close the open window
``cfg_ant[4:0]``         in    north  antenna to measure
``cfg_window[11:0]``     in    north  samples in a window
``cfg_threshold[23:0]``  in    north  least CORDIC magnitude a tone
``cfg_target[23:0]``     in    north  target arrival, Q8.16 samples
``cfg_gain[3:0]``        in    north  loop gain shift g, 0 to 15
``cfg_frac_time``        in    north  1: fraction in ``mu``, 0: in ``ramp``
``cfg_fft_log2[3:0]``    in    north  log2 of the iFFT size, 8 to 13
``cfg_first_bin[15:0]``  in    north  signed index of the first subcarrier
``cfg_loop_delay[15:0]`` in    north  cycles from a commit to a usable window
``cfg_fd_commit``        in    north  one-cycle pulse, frequency-domain commit
``cfg_commit``           in    north  one-cycle pulse, time-domain commit
``cfg_seed_d_int[4:0]``  in    north  store's set of ``cfg_ant``
``cfg_seed_mu[16:0]``    in    north
``cfg_seed_ramp[31:0]``  in    north
``cfg_seed_start[31:0]`` in    north
``cfg_seed_own``         in    north  the set is the engine's last estimate
``cfg_sw_write``         in    north  one-cycle pulse, software wrote a set
``cfg_sw_ant[4:0]``      in    north  antenna of that set
``tbl_we``               in    north  tone table write
``tbl_addr[7:0]``        in    north
``tbl_data[31:0]``       in    north  {cosine, sine}
``est_valid``            out   north  one-cycle pulse, new set
``est_ant[4:0]``         out   north
``est_d_int[4:0]``       out   north
``est_mu[16:0]``         out   north
``est_ramp[31:0]``       out   north
``est_start[31:0]``      out   north
``sts_busy``             out   north  a measurement is open
``sts_done``             out   north  one-cycle pulse, measurement ended
``sts_void[3:0]``        out   north  reasons, valid with ``sts_done``
``sts_clamp``            out   north  the correction was saturated
``sts_delay[23:0]``      out   north  measured delay, Q8.16
``sts_phase[23:0]``      out   north  measured phase, turns
======================== ===== ====== =========================================

6.2 Tone references
-------------------

The tone set has eight tones at bins m = -7, -5, -3, -1, 1, 3, 5, 7 of a
256-sample period, in that order. A tone-index counter n, 8 bits, is cleared
by ``cfg_frame`` and advances on every ``lb_valid`` whatever the antenna.
Every loopback sample carries the value of n at its arrival, so antennas
measured in different windows share one time reference. A sample that arrives
with ``cfg_frame`` carries index 0, and the counter is 0 after reset. The
reference of tone k for a sample with index n is word (m_k n) mod 256 of the
tone table ``u_tone_table`` (``fakeram7_256x32``), which holds cos(2 pi j/256)
in bits [31:16] and sin(2 pi j/256) in bits [15:0], Q1.15 with 1.0 as 32767.

6.3 Measurement
---------------

``cfg_start`` opens a window for antenna ``cfg_ant`` unless one is open, in
which case it is ignored. The window takes the next ``cfg_window`` samples with
``lb_ant`` equal to that antenna. Samples enter an input FIFO of 8 entries
with their tone index. A sample that finds the FIFO full is lost and marks
the measurement as overrun. One tone is processed in each cycle, so a sample
takes eight cycles.

A ``cfg_start`` is taken in a cycle in which ``sts_busy`` is low, and
``cfg_ant``, ``cfg_window`` and ``cfg_loop_delay`` are sampled with it.
``sts_busy`` is high from the next cycle and low again in the cycle of
``sts_done``, so a new ``cfg_start`` may come with ``sts_done``. The window
takes samples from the cycle after ``cfg_start``. A sample lost to an overrun
still counts toward ``cfg_window``. The other settings and the seed set are
sampled once the window has closed and the correlator has taken the last
sample, 16 cycles after ``cfg_start`` at the earliest (one sample presented in
the next cycle). With ``cfg_window`` of 0 they are sampled 2 cycles after
``cfg_start``, but the measurement is void and uses no seed. The seed set must
be held from the fourth cycle after ``cfg_start`` to ``sts_done``, except for
a change that ``cfg_sw_write`` reports, and every other ``cfg_`` setting from
``cfg_start``.

A ``cfg_abort`` closes the open window at once, as its last sample would, and
the measurement runs on to ``sts_done`` and is void. It acts from the cycle
after ``cfg_start`` until the window's last sample arrives, and a sample that
arrives with it is still taken. An abort that comes with the last sample, or
in any other cycle, is ignored. It ends a window whose antenna never comes on
the loopback, which would otherwise stay open until reset.

The FIFO is timed as follows. Let a_j be the cycle in which sample j of the
window is presented on ``lb_``. The correlator takes a kept sample out of the
FIFO in cycle s_j = max(a_j + 2, s + 8), where s is the cycle in which it took
the kept sample before. Sample j is lost when eight kept samples before it
have s_i > a_j. A burst of eight samples in consecutive cycles into an empty
FIFO is never lost.

For each sample x = I + jQ and each tone, with reference (c, s), the
correlation C_k accumulates x times the conjugate of the reference:
Re += I c + Q s, Im += Q c - I s. Products are full precision and the two
accumulators of a tone are 45 bits.

After the last sample, a CORDIC in vectoring mode takes each tone in turn.
Its inputs are X = C_k.re and Y = C_k.im, each shifted right arithmetically by
21 bits to 24 bits (bits [44:21]). If X is negative, the vector is negated
and the angle starts at
half a turn, else at 0. Then for i = 0 to 15: if Y >= 0, X += Y >>> i,
Y -= X >>> i (both from the old values) and the angle adds A_i, else X -= Y >>> i,
Y += X >>> i and the angle subtracts A_i. A_i = round(atan(2^-i)/(2 pi) 2^24).
The angle is 24 bits, in turns, and X and Y are kept in 26 bits, which they
never exceed. The final X is the tone's magnitude, scaled by the CORDIC gain
of about 1.647.

The measurement is void, and no set is produced, when any of these holds:

===== ===================================================================
Bit   Reason
===== ===================================================================
0     a tone's magnitude is less than ``cfg_threshold``
1     the window closed before it took ``cfg_window`` samples, because
      ``cfg_window`` is 0 or a ``cfg_abort`` ended it
2     the FIFO overran during the window
3     a commit came inside the window, the antenna's last set had not
      been committed ``cfg_loop_delay`` cycles before the window opened, or
      software wrote the set before the engine sampled its seed
===== ===================================================================

The rule of bit 3 keeps the loop from counting one residual twice and from
seeding its state from a set that the paths did not apply. An antenna is
pending from the cycle in which its estimate leaves on ``est_`` or a
``cfg_sw_write`` of it comes. It stays pending until the ``cfg_commit`` of the
first commit pair whose ``cfg_fd_commit`` comes three or more cycles after
that estimate, whether or not the store took the estimate, or two or more
cycles after that ``cfg_sw_write``. This is the pair that copies the new set
to the paths (for an estimate, while tracking is enabled). A window that
opens while the antenna is pending, or less than ``cfg_loop_delay`` cycles
after the last commit, is void.

The top decides the frequency-domain commit two cycles before the engine sees
it. It writes an estimate into the store in the cycle in which the estimate
leaves on ``est_``, and a software set one cycle before it reports the write
on ``cfg_sw_write`` (section 7.3). An estimate that leaves in the cycle of the
``cfg_fd_commit`` or in the two cycles before it is therefore not in the
committed set, and neither is a software write reported in that cycle or in
the cycle before. The antenna then stays pending until the following pair,
and a set that the store took is sent to the slices only after the current
pair. A ``cfg_fd_commit`` and a ``cfg_commit`` in the same cycle act in that
order.

The window spans the cycles from ``cfg_start`` to the arrival of its last
sample or to the ``cfg_abort`` that ends it, both included, or the
``cfg_start`` cycle alone when ``cfg_window`` is 0. An estimate or a
``cfg_sw_write`` in the same cycle as a ``cfg_commit`` leaves the antenna
pending. Bit 3 is set when any of these holds:

- the antenna is pending in the ``cfg_start`` cycle;
- a ``cfg_commit`` comes in the window;
- the last ``cfg_commit`` came fewer than ``cfg_loop_delay`` cycles before the
  ``cfg_start`` cycle;
- a ``cfg_sw_write`` of the antenna comes after the ``cfg_start`` cycle and
  before the cycle in which the seed set is sampled.

A measurement that is not void is therefore made with the store's set of the
antenna applied at the paths for the whole window, and that set is its seed.
Reset clears every pending flag, takes no antenna and counts as a commit long
past.

``sts_void`` shows every reason that holds. A void measurement still runs the
CORDIC and the fit, so with ``cfg_window`` of 0 bit 0 is also set unless
``cfg_threshold`` is 0.

6.4 Fit
-------

The tone phases theta_k (24 bits, turns) are unwrapped in tone order into
28-bit signed values: u_0 = theta_0 taken as signed, u_k = u_(k-1) +
(theta_k - theta_(k-1)) taken as a signed 24-bit difference. The fit is

- delay = round(sum of W_k u_k, from 36 to 16 fraction bits), 24 bits, Q8.16
- phase = (sum of u_k) >>> 3, taken modulo a turn, 24 bits

with W_k = round(-256 m_k / 168 2^12), the least-squares slope weight of the
tone set scaled by 2^12. The sum of W_k u_k is exact, and delay keeps the low
24 bits of the rounded sum. The table gives the weights.

===== ===== ========
k     m_k   W_k
===== ===== ========
0     -7    43691
1     -5    31208
2     -3    18725
3     -1    6242
4     1     -6242
5     3     -18725
6     5     -31208
7     7     -43691
===== ===== ========

6.5 Tracking loop
-----------------

Each antenna has a state of 46 bits in the ``fakeram_32x46`` macro
``u_track_state``: the delay correction D (22 bits, Q6.16, unsigned) in bits
[45:24] and the phase correction P (24 bits, turns) in bits [23:0]. Each
antenna also has a valid flag and its last issued ``d_int``, in registers, all
cleared by reset.

The state is carried when the antenna's flag is set and ``cfg_seed_own`` is 1.
The top sets ``cfg_seed_own`` while the store's set of the antenna is the last
estimate that the engine issued for it (section 7.3), so the paths applied the
set made from the state. After an estimate that the store did not take, or
after a software write of the set, the state is seeded again from the store's
set. Only a measurement that is not void takes a seed, and bit 3 (section 6.3)
voids every measurement of the antenna until a commit pair has copied the
store's set to the paths and ``cfg_loop_delay`` has passed, as well as one
whose set is written before the seed is sampled. The seed is therefore the
set that the paths applied during the window. The first measurement of an
antenna after reset, whose flag is clear, is seeded in the same way, from the
reset set or from a software set that a pair has applied. ``cfg_seed_own`` is
sampled with the seed set.

For a measurement that is not void, with residual e = ``cfg_target`` - delay
(24 bits signed) and phase residual f = 0 - phase (24 bits, taken modulo a
turn):

- if the state is not carried, it is seeded from the antenna's own set in the
  store, which ``cfg_seed_*`` carries (section 7.3): D = d + ``cfg_seed_mu`` +
  F(``cfg_seed_ramp``) + e and P = ``cfg_seed_start`` - ``cfg_seed_ramp``
  ``cfg_first_bin`` (upper 24 bits) + f, where d is ``cfg_seed_d_int``, or c
  when ``cfg_seed_d_int`` is less than c, because the time-domain path applies
  such a set at its centre tap (section 5.4);
- if it is carried, D = D + round(e, g fraction bits dropped) and P = P +
  round(f, g fraction bits dropped) modulo a turn.

In both cases the flag is set.

F(r) is the delay that a ramp r gives, -r 2^L / 2^32 samples with L =
``cfg_fft_log2``, in Q.16. D is then saturated to the delay range, c to 32
samples, and ``sts_clamp`` is set if it was.

The exact forms are these. ``cfg_target`` is signed, and e wraps to 24 bits.
The seed sum d 2^16 + 2 ``cfg_seed_mu`` + F + e is exact,
with ``cfg_seed_mu`` signed. F takes r as signed and rounds half up, F = (2^15
- r 2^L) >>> 16. The product ``cfg_seed_ramp`` ``cfg_first_bin`` is signed,
and P takes bits [31:8] of ``cfg_seed_start`` minus that product modulo 2^32,
without rounding. P is the phase at bin 0, where the tone set is centred,
because subcarrier b is rotated by ``start`` + (b - ``cfg_first_bin``)
``ramp``. In the update f is taken as signed, and round(x, g) adds
2^(g-1) before the shift when g is not 0. Both sums for D are exact before the
saturation, and both ends of the range, c 2^16 and 32 2^16, are kept. Values
of ``cfg_fft_log2`` below 8 are used as 8 and values above 13 as 13. The state
and the flag are written only for a measurement that is not void.

6.6 Split
---------

D is rounded to 15 fraction bits, giving R. If the state was carried (section
6.5) and R lies within -0.25 and +1.25 samples of the last issued ``d_int``,
both limits included, that ``d_int`` is kept. Otherwise ``d_int`` = floor(R),
at most 31. The fraction m = R - ``d_int`` (Q2.15) then lies in -0.25 to 1.25.
The last issued ``d_int`` of a carried state is the one that the paths apply,
and a state that is seeded again keeps no ``d_int``, as after reset.

With ``cfg_frac_time`` set, ``mu`` = m, ``ramp`` = 0 and ``start`` = P 2^8.
Otherwise ``mu`` = 0, ``ramp`` = -m 2^(17-L) and ``start`` = P 2^8 +
``ramp`` ``cfg_first_bin``, both modulo 2^32. The set leaves on ``est_`` with
the antenna, and ``sts_delay`` and ``sts_phase`` show the fit. Every set that
leaves updates the antenna's last issued ``d_int``.

The results load in the cycle of ``sts_done`` as the table shows and hold
until the next one. All of them reset to 0.

=============================== ===================== =======================
Output                          Void measurement      Valid measurement
=============================== ===================== =======================
``sts_void``                    the reasons that hold 0
``sts_clamp``                   0                     D was saturated
``sts_delay``, ``sts_phase``    the fit               the fit
``est_valid``                   low                   high with ``sts_done``
``est_ant`` and the set         held                  the new set
=============================== ===================== =======================

7 Top level
===========

7.1 APB bridge
--------------

The APB3 side runs on ``apb_clk``. An access raises a request to the
``dfe_clk`` side with address, data and direction held stable while the
request is high. The ``dfe_clk`` side takes the access in one cycle and
performs it in the next, in which it captures read data and raises an
acknowledge. The APB side completes the
access with ``apb_pready`` when it sees the acknowledge, and drops the
request. The ``dfe_clk`` side drops the acknowledge when it sees the request
fall, and the APB side starts no new access until it sees the acknowledge low.
Both directions pass two-stage synchronizers.

While the APB side sees the ``dfe_clk`` domain in reset, every access
completes in its access phase with ``apb_pslverr``, and an access that waits
for an acknowledge is completed the same way. After either reset each side
ignores the other until it has seen it idle. An access to an address that is
not in the map completes with ``apb_pslverr`` and no effect.

Both reset pins reach the APB side through reset synchronizers of their own
on ``apb_clk``, each followed by two register stages without reset. No
flip-flop of the bridge therefore samples a synchronizer's asynchronous
assertion, and a first stage that goes metastable on it has a whole cycle to
resolve before the bridge reads it. Without the stages, a fall of
``apb_rst_n`` close to the edge that raises a request could reach the
request's reset after that edge and the held words' load enable before it,
and the ``dfe_clk`` side would then perform the previous access again. The
table gives the structure.

============= =================== ====================== ==========================================
Pin           Synchronizer        Register stages        Drives
============= =================== ====================== ==========================================
``apb_rst_n`` ``u_apb_sync``,     ``apb_reset_stage1``,  ``apb_reset_n``: the synchronous reset of
              two stages          ``apb_reset_stage2``   ``request``, ``ready``, ``error`` and
                                                         ``read_data``, and the load enable of
                                                         ``hold_*``
``dfe_rst_n`` ``u_apb_dfe_sync``, ``apb_view_stage1``,   ``apb_dfe_ready``: the APB side's view of
              two stages          ``apb_view_stage2``    the ``dfe_clk`` domain
============= =================== ====================== ==========================================

The APB side sees a ``dfe_clk`` reset within three ``apb_clk`` edges and the
release on the fourth edge after it. The ``dfe_clk`` side has left reset
about four ``dfe_clk`` cycles after the release, well before a new request
can reach it.

7.2 Registers
-------------

Registers are 32 bits, on ``dfe_clk``, at the byte addresses in
doc/interface.rst. They hold the path enables, the commit arm, the sequencer's
offset, length, period and time-domain commit delay, the engine's settings, a
staging set, indirect access to the tables, estimate read-back and status.

Three registers differ by revision. ``ID`` reads 0x4744_0001 in revisions A
to D, 0x4744_0002 in revision D1, 0x4744_0003 in revision D2 and 0x4744_0004
in revision D3. A write of 0 to ``COMMIT.arm`` is ignored in revisions A to D
and withdraws the arm from revision D1 on (section 7.4). ``CAL_START[9]``
aborts a measurement in revisions D2 and D3 (section 6.3).

7.3 Coefficient store and broadcast
-----------------------------------

The store holds one set for each of the 32 antennas, with a dirty flag. It is
written whole, by software through the staging set or by the engine on
``est_`` while tracking is enabled. When both write the same antenna in one
cycle, the software set is written last and wins. Each write sets the dirty
flag.

The broadcast takes the lowest dirty antenna, clears its flag and sends its
set in three consecutive beats to the slice of that antenna. The beats pass
two register stages after the store, and so do the commits, so a commit
stays behind any beat sent before it. Broadcasts are held from a
frequency-domain commit until the matching time-domain commit has been
issued, so that both commits copy the same set. Sets written meanwhile stay
dirty in the store.

An estimate is written in the cycle in which it arrives on ``est_``. A
software write that meets an estimate of another antenna waits one cycle,
since the staging set holds still, and gives way there to a new estimate of
its own antenna. Reset clears every set and flag, as it clears the slices'
sets, so the store and the slices agree after reset.

The store reports each software write that it takes to the engine one cycle
after the write, as a pulse on ``cfg_sw_write`` with the antenna on
``cfg_sw_ant``. A write that gives way to an estimate is not taken and not
reported. The engine holds the antenna pending from the report until a commit
pair has copied the set (section 6.3), as it does from an estimate.

The store has one read port, shared by the broadcast, a read of
``STORE_DELAY``, ``STORE_RAMP`` or ``STORE_START``, and the seed register,
which drives ``cfg_seed_*`` with the set of ``cfg_ant``. The register loads in
every cycle in which the others leave the port free. It is stale from a change
of ``cfg_ant``, or a write to the set of the antenna that it holds, until it
loads again. While it is stale the broadcast takes no new set and a read is
not served, so the register waits at most for the remaining beats of the set
being sent and holds the current set of ``cfg_ant`` from the fourth cycle after
it became stale. The engine samples it no earlier than 16 cycles after
``cfg_start`` (section 6.3), so a measurement is seeded from its own antenna's
set also when the window closes during a burst of sets. A set of ``cfg_ant``
written while the engine is busy reaches the register in the same way, and the
measurement is void if the write is reported before the engine samples the
seed (section 6.3). A later write does not reach the measurement.

A read of the store holds back the next set and waits for the beats of the
set being sent. Sets otherwise follow one another without a gap, and each
load of a stale seed register delays the next set or the read by one cycle.
The beats read the store while they are sent, so a set that is written
during its beats is dirty again and is sent whole once more before a commit
can copy it.

Each antenna also has a bit that shows that its set is the engine's last
estimate for it. The bit is set when the store takes an estimate, and it is
cleared when an estimate arrives while tracking is disabled, when software
writes the set (also in the cycle of an estimate of the same antenna) and by
reset. The seed register holds the bit of ``cfg_ant`` with the set and drives
it on ``cfg_seed_own``.

7.4 Occasion sequencer
----------------------

The first strobe after reset starts frame 0, which holds an occasion, and no
occasion is open before it. A later frame holds an occasion when at least the
programmed period of frames, read in the cycle of its strobe, has passed since
the last frame that held one, so a new period counts from the last occasion.
The occasion opens the programmed offset of cycles after the strobe and lasts
the programmed length of cycles. Each strobe restarts the count of cycles, so
an occasion ends at the next strobe at the latest, and with an offset of 0 it
runs on if that frame holds one too.

When software has armed the commit, no occasion is open, no set is dirty,
no beat is in flight and no commit is pending, the sequencer issues the
frequency-domain commit. A pair that follows another at once therefore copies
every set held back between the two commits of the first. The time-domain
commit follows the programmed delay later, which covers the iFFT's latency and
the delay line. With a delay of 0 both commits are issued in one cycle. The
arm clears when the frequency-domain commit is issued, so an arm written while
commits are pending starts the next pair. ``COMMIT.pending`` is high from then
until the time-domain commit has reached the slices.

In revision D1 a write of 0 to ``COMMIT.arm`` withdraws an arm whose
frequency-domain commit has not been issued, also one that waits behind
pending commits, and no pair is issued for it. In the cycle in which the
frequency-domain commit is issued the withdrawal comes too late: the pair is
issued and ``COMMIT.pending`` shows it. Revisions A to D ignore the write.

Both commits reach the slices two cycles after they are issued, and a slice
applies a commit from the samples of the next cycle on. The sequencer
therefore checks the occasion three cycles ahead, and every sample presented
on ``fh_`` during an occasion uses one set. This holds for an offset of 3
cycles or more, since the strobe is seen only in its own cycle. The
frequency-domain commit is also sent to the engine on ``cfg_fd_commit`` and
the time-domain commit on ``cfg_commit``, and each reaches it in the same
cycle as the slices.

8 Memories
==========

The ten macros are the kit's fakeram views, each behind a wrapper.

=================== ======================= ======================= =======
Instance            Macro                   Use                     Power
=================== ======================= ======================= =======
``u_sine_table``    ``fakeram7_256x32``     quarter-wave table      4 mW
``u_delay_line``    ``fakeregfile_128x64``  delay line              6 mW
``u_tone_table``    ``fakeram7_256x32``     tone references         4 mW
``u_track_state``   ``fakeram_32x46``       tracking-loop state     2 mW
=================== ======================= ======================= =======

A read returns data after the clock edge that takes the address, 218 ps at
SS (240 ps with the 10% derate), so every macro output is registered before
any arithmetic. Timing figures that rest on these abstract, typical-only views
are estimates.

9 Floorplan
===========

9.1 Outlines
------------

The die is a rectangle about 2.5 times as wide as tall. It holds five columns
from west to east: slice 0, slice 1, a centre column, slice 2 and slice 3.
Every slice spans the die's height, so its ``ifft_`` pins lie on its north
edge under the die's iFFT pins. The centre column holds the engine at the
south, next to the loopback and APB pins, and the top's own logic above it,
so the broadcast reaches slices 1 and 2 and slices 0 and 3 over about equal
distances. Channels between partitions and at the die edges are plain and at
most 12 um wide. Top repeaters stand in the channels. Fronthaul enters on the
west and is routed on M6 and M7 over the slices to each slice's west edge. CFR
leaves each slice's east edge for the die's east edge the same way.

The first estimate counts 0.36 um2 for each scan flip-flop and 0.10 um2 for
every other cell, and gave a slice core of 60 x 133 um, an engine core of
67 x 95 um and a die of 367 x 145 um. Utilization is the placed
standard-cell and macro area over the core area, without fill or decap,
measured on the routed database.

The outlines were resized from the first synthesis and placement, and again
from the first routed layouts (run r04), because the clock tree and hold
repair add about 10% to the placed area. A routed slice holds 4,442 um2 of
cells and 632 um2 of macros, which needs 9,654 um2 of core at 53%. The
routed engine holds 2,910 um2 and 419 um2, which needs 6,200 um2 at 54%.
Both grow by 5.4 um in height, so that the die stays about 2.5 times as wide
as tall, and the rest goes into their width. The centre column then holds
about 4,100 um2 above the engine for the top's own cells (about 2,600 um2
routed). Every partition has a core margin of 1.08 um, and every channel is
8.1 um wide. The die is 2.52 times as wide as tall. The table gives the
outlines, which are fixed from RTL freeze on. The RTL was frozen at commit
123fc1d, after the first full pass (run r06).

=========== =================== ==================== ============ =========================
Level       Core (um)           Die (um)             Utilization  Macros
=========== =================== ==================== ============ =========================
gde_slice   67.716 x 142.56     69.876 x 144.72      53%          sine table, delay line
gde_cal     76.032 x 81.54      78.192 x 83.70       54%          tone table, state SRAM
gde_top     404.136 x 158.76    406.296 x 160.92     n/a          four slices, one engine
=========== =================== ==================== ============ =========================

9.2 Inside the partitions
-------------------------

In a slice the sine table stands against the west edge in the north half,
mirrored so that its pins face the logic, next to the rotator. The fronthaul
pins lie on the west edge from 2 to 14 um south of the table, beside the
input registers. The delay line stands against the east edge in the north half, near
the ``ifft_in_`` pins, with the Farrow filter south of it toward the CFR pins.
Coefficient, control, clock, reset and scan pins lie on the south edge. In the
engine the loopback pins lie on the south edge and ``cfg_``, ``tbl_``,
``est_`` and ``sts_`` on the north edge. The tone table stands next to the
correlator and the state SRAM next to the loop. Macro pins lie on one edge on
M4.

10 Clock tree and power
=======================

``dfe_clk`` enters at the south of the centre column. The neighbours balance
their trees to the stated insertion delay, so every ``dfe_clk`` register and
SRAM clock pin of the whole block must be reached between 495 and 595 ps
after the top pin at SS, which also bounds the skew to 100 ps. The window is
divided between the levels so that each level can be closed alone:

============================= ============== ===================================
Segment                       Window (SS)    Checked on
============================= ============== ===================================
top pin to partition pin      225 to 265 ps  the top's routed database
partition pin to sink         270 to 330 ps  each partition's routed database
top pin to any sink           495 to 595 ps  the flat design
============================= ============== ===================================

The sum of the first two rows lies within the third, whatever the spread of
the partition pins. The top's own registers are reached within 495 to 595 ps
directly. SRAM clock pins hang on the register tree, not on a macro tree.
Insertion delay is the arrival of the rising edge at SS on the extracted
database, without the on-chip-variation derates, and the earliest and latest
sinks must both lie in the window. The flat figure adds to each partition
pin's arrival the earliest and latest arrival inside that partition, as its
own routed database gives them.

10.1 Power grid
---------------

Static IR drop is at most 2% of the supply per rail, shared as 0.5% (3.5 mV)
inside a partition and 1.5% (10.5 mV) at the top. A partition's drop is
computed with its supply fed only at its landings, and the top's from a bump
array modelled as source points on the M9 straps. Macro power is 6 mW for
the delay line, 4 mW for each 256x32 table and 2 mW for the state SRAM.

The grid is sized from the current that the sign-off power analysis gives at
930 ps (run r06), raised by 4% for 893 ps. The drop analysis lumps each
macro's current at the macro's centre and, at the top, each partition's
current at the partition's centre, and the grid is sized for that.

=========== ========= ======== ================== =============================
Level       Power     Current  Current per area   Largest single load
=========== ========= ======== ================== =============================
gde_slice   25.7 mW   36.8 mA  3.6 uA/um2         delay line, 8.5 mA
gde_cal     12.7 mW   18.1 mA  2.8 uA/um2         tone table, 4.3 mA
gde_top     117.5 mW  168 mA   2.6 uA/um2         a slice, 36.8 mA at its centre
=========== ========= ======== ================== =============================

Partitions use M1 to M5 for signals and supply. The cell rails on M1 and M2
(0.018 um) meet M5 straps of 0.504 um, one VDD and one VSS every 5.4 um, by
via stacks at every crossing. Over each macro's column a second set of the
same straps stands halfway between the first, so a macro's M4 supply rails
reach a strap of each net every 2.7 um. The M5 straps are the partition's
supply pins. No M3 or M4 straps are used in the core, because the segments
below are within budget without them and both layers carry most of the
signal wiring. The top routes signals up to M7 and has its mesh on M8
(horizontal) and M9 (vertical), straps of 1.6 um with the two rails
alternating every 2.7 um. Each M8 row lands a via stack (M5 to M8, at most
six rows of cuts) wherever it crosses a partition strap of its own net.

The landing grid is fixed in each partition's own coordinates, so that a
partition's drop is judged before the top is routed: VDD rows at 0.81 um and
VSS rows at 3.51 um above the partition's origin, then every 5.4 um, with a
landing wherever a row crosses an M5 supply pin of its net along the row's
whole 1.6 um width. Every partition stands at 8.1 um above the top's origin,
so the top's M8 rows lie at 8.91 um (VDD) and 11.61 um (VSS), then every
5.4 um. ``make bumps`` checks that the top's final layout lands a stack on
every landing. The bumps of each rail lie on a 50 um grid, the two rails
alternating 25 um apart along rows 50 um apart, and each bump is taken as
three points on every M9 strap of its rail under its 16 um pad. This bump
array is an assumption that chip integration must agree to.

The budget of each segment follows from the sheet and via resistances that
the drop analysis reads (M1 1.268, M2 0.832, M4 0.487, M5 0.463, M8 and M9
0.401 ohm per square; 17.2 ohm for a V1 to V3 cut, 11.8 for V4 and V5, 8.2
for V6 and V7, 6.3 for V8), with each segment taken at its worst place.

=============================== =========================================== ==========
Segment                         Worst case                                  Drop (mV)
=============================== =========================================== ==========
rails to strap                  1.4 uA/um along 5.4 um of M1 and M2          0.15
rail to strap stack             7.7 uA through V2 to V4                     0.2
strap to landing                14 uA/um along 5.4 um of 0.504 um M5        0.05
macro rails to strap            8.5 mA at the centre, straps 1.35 um away   0.7
macro rail to strap vias        132 crossings of the delay line             0.4
macro strap to landing          2.8 mA along each of three straps           0.3
partition total                 the delay line's pins                       1.7 of 3.5
partition pins, top             36.8 mA from a slice's centre over 13       4.0
                                straps to rows 1.35 and 4.05 um away
landing stack                   included above, 0.8 ohm a stack
M8 and M9 mesh to the bumps     1.35 ohm per square each way                6
top total                       the centre of a slice                       10 of 10.5
=============================== =========================================== ==========

The whole sign-off runs of run r07 measured 2.0 mV (0.29%) in the slice,
2.65 mV (0.38%) in the engine, both at a macro's centre, and 8.32 mV (1.19%) at
the top, at the centre of a slice.

11 Budgets
==========

The Vt mix is LVT without limit and SLVT at most 28% of cells. The base stays
at or under 24%, because the ECO may touch at most 4% of each partition's
cells and each swap to SLVT adds to the share.

Port budgets at the top count from the mean clock arrival at the registers,
as shares of the period: fronthaul inputs 50%, iFFT ports 40% both ways, CFR
outputs 40%, loopback inputs 45% and APB 50% of the ``apb_clk`` period. Every
port is modelled as driven by ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF.

Each slice registers its stream inputs in the first stage and drives its
stream outputs from registers. The fronthaul lane of slice 3 crosses about
295 um of the die and the CFR lane of slice 0 the same, so the first split
gave the slices input delays of 75% and output delays of 67% of the period
and left the rest to the top's wires. The first routed top moved the split
for the fronthaul. Its lane to slice 3 took 280 ps of repeaters against the
top's 233 ps, while the slice spent about 140 ps between its pins and the
input registers. The slice's fronthaul pins now stand beside its input
registers and its budget is 83%. The slice's hold buffers on these inputs
would not fit in the 17% that remains, because the on-chip variation of
about 300 ps of clock tree costs the input paths some 25 ps of hold. The
top therefore delays every fronthaul lane by at least 6% of the period (a
minimum input delay at the slice). Its long lanes give that by their wires,
and its short lanes to slices 0 and 1 get hold buffers where setup has
hundreds of ps to spare. The ``ifft_in_`` lanes, a few um long from the
die's north pins, are delayed by the top by at least 3% for the same
reason, because the slice's hold buffers for them crowded its pins between
the two macros.

The other partition ports are registered on both sides of the boundary, the
far side in the top's register file, coefficient store and two-stage
broadcast. The longest of these routes, from the centre column to the south
edge of slice 0 or slice 3, is about 250 um, so each side gets half of the
period. The engine's loopback inputs lie a few um from the top's south pins,
and the top's 45% grows to 50% with its input buffer. The partitions' budgets
are these, as shares of the period from the mean clock arrival.

========= ======================================================== ===== ====================
Level     Ports                                                    Dir   Budget
========= ======================================================== ===== ====================
slice     ``fh_``                                                  in    83%, at least 6%
slice     ``ifft_in_``                                             in    75%, at least 3%
slice     ``ifft_out_``, ``cfr_``                                  out   67%
slice     ``coef_``, ``tbl_``, ``ctl_``                            in    50%
slice     ``sts_``                                                 out   50%
engine    ``lb_``, ``cfg_``, ``tbl_``                              in    50%
engine    ``est_``, ``sts_``                                       out   50%
both      ``dfe_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``   in    50%
both      ``scan_out``                                             out   50%
========= ======================================================== ===== ====================

The design is pipelined for 893 ps. Synthesis, placement, clock tree and
repair work against 893 ps while the base is signed off at 930 ps, and every
base run reports its worst slack at 893 ps and the number of endpoints within
40 ps of failing there.

11.1 Timing exceptions
----------------------

The partitions' constraints hold no timing exception, and the top's hold
six, all in ``constraints/gde_top.sdc``. Each is a pair of a maximum delay
and a false hold path on the same points, as the sign-off command asks for a
crossing or an asynchronous input. The table gives the endpoints that each
covers in the final layout (run r06, SS, sign-off parasitics), with the
partitions timed by their views, as the top's sign-off run times them.

========================================== ================= ====== ====== ==========================================
Exception                                  File and line     func   shift  Reason
========================================== ================= ====== ====== ==========================================
``set_max_delay -ignore_clock_latency``    gde_top.sdc:116   11     3,346  ``dfe_rst_n`` and ``apb_rst_n`` are
from the reset pins, one ``dfe_clk``                                       asynchronous. The bound keeps the skew
period                                                                     from the pins to the clear pins small
``set_false_path -hold`` from the reset    gde_top.sdc:118   11     3,346  an asynchronous pin has no hold relation
pins                                                                       to either clock
``set_max_delay -ignore_clock_latency``    gde_top.sdc:129   415    415    the request enters a two-stage
from ``u_apb_bridge.request*`` and                                         synchronizer, and the held direction,
``hold_*`` to ``dfe_clk``, one                                             address and data are read two
``dfe_clk`` period                                                         ``dfe_clk`` edges after the synchronized
                                                                           request is seen
``set_false_path -hold`` on the same       gde_top.sdc:131   415    415    synchronized or held, no hold relation
points                                                                     between the clocks
``set_max_delay -ignore_clock_latency``    gde_top.sdc:137   34     34     the acknowledge enters a two-stage
from ``u_apb_bridge.ack*`` to                                              synchronizer, and the captured read
``apb_clk``, one ``dfe_clk`` period                                        data and error are read once it is seen
``set_false_path -hold`` on the same       gde_top.sdc:139   34     34     synchronized or held, no hold relation
points                                                                     between the clocks
========================================== ================= ====== ====== ==========================================

The six cover 920 endpoints in ``func`` and 7,590 in ``shift``, 8,510 in
all, which is the sign-off figure ``excepted_endpoints``. The sign-off
command counts nine exceptions at the top and three at each partition,
because it also counts each ``set_case_analysis`` line on ``test_mode`` and
``scan_en``. Case analysis selects the mode and is no exception. The false
path from ``scan_en`` to ``apb_clk`` (``gde_top.sdc:157``) is read only by
synthesis and the layout flow, and in no mode that is signed off. In
``shift`` the maximum delays take the shift period of 10,000 ps.

The endpoints fall into the groups below, by register name.

================= ====== ======================================================================
Exception         Mode   Endpoints
================= ====== ======================================================================
116, 118          func   seven clear pins of the three reset synchronizers, the D pin of
                         ``u_reset_ctrl.apb_view_stage1``, and three inputs of the bypass gates
                         whose paths ``test_mode`` at 0 turns off
116, 118          shift  the func endpoints and ``u_reset_ctrl.dfe_reset_q``, and, through the
                         bypass, the D pins of every register of the top that takes
                         ``dfe_reset_n`` or ``apb_reset_n`` (2,785 in the coefficient store,
                         343 in the register file, 81 in the APB bridge, 79 in the sequencer,
                         12 in the broadcast), the store's 32 clock-gate enables and the
                         ``dfe_rst_n`` pins of the five partitions
129, 131          both   ``u_apb_bridge.u_request_sync.stage1`` and the ``dfe_clk`` registers
                         that an access loads: 339 in the register file, 32 dirty flags of the
                         store, 8 in the broadcast, the sequencer's arm and 34 of the bridge's
                         own (``reg_access``, ``ack_rdata``, ``ack_error``)
137, 139          both   ``u_apb_bridge.u_ack_sync.stage1``, ``read_data`` and ``error``
================= ====== ======================================================================

The comment above the reset pair names both sets. In ``shift`` the bypass
passes the pins on to the synchronous reset of the whole top and to the
partitions, and none of these endpoints captures while ``scan_en`` is 1.

No exception lies inside one clock. The reset pair starts at ports that no
clock times, and the other two pairs cross between ``apb_clk`` and
``dfe_clk``, so none needs a proof or an assertion of its own. The crossings
are judged by the sign-off crossings check, and the bench run ``resets``
asserts ``dfe_rst_n`` and ``apb_rst_n`` in every cycle of an access
handshake (design review R9 and S9). No bench assertion checks that the held
words stay unchanged from the request to the acknowledge.

``flow/exception_cover.tcl`` lists the endpoints of every exception, grouped
by register name, and ``scripts/check_exceptions.py`` fails when an endpoint
falls outside the groups that its exception's comment names, or when an
exception has no entry there.

12 Size
=======

The first synthesis of each level counted the cells below, at 893 ps with
LVT and SLVT cells and every register kept (run r01).

=========== ========== ============ =======
Level       Cells      Planned      Ratio
=========== ========== ============ =======
gde_slice   22,238     24,000       0.93
gde_cal     15,357     21,000       0.73
gde_top     7,340      9,000 own    0.81
=========== ========== ============ =======

Trial syntheses of the slice with 5 and 6 Farrow taps gave 28,443 and 29,174
cells, against 21,144 with 4 taps in the same trial, so ``FARROW_TAPS`` is 4,
the length nearest the planned slice. The engine and the top's own logic stay
under their estimates, because each shares one multiplier or one store read
port between several steps. No logic was added to reach the estimates.

The size ceiling of each level is twice its estimate (48,000 cells for a
slice, 42,000 for the engine and 18,000 for the top's own logic), because
synthesis settings alone move the count by about half. The sign-off size
check holds each netlist to that ceiling. ``scripts/check_size.py`` holds the
project to a tighter bar of 1.5 times the estimate.

13 Verification
===============

A bit-exact reference model (``model/``) is written from this specification.
It derives the Farrow coefficients, the fit weights, the CORDIC angles and
the table contents, and writes the case files of the top-level testbench
(``tests/cases/``). The testbench ``tb/gde_tb.sv`` drives the top's ports
only and checks every output transfer against the model's expectations, in
order for each lane. Each partition is tested where it stands, inside the top.

The runs below make up the bench.

=================== ==================================================================
Run                 Covers
=================== ==================================================================
``workload``        every lane and both paths valid in every cycle for at least 1,000 cycles,
                    ``FIGURE samples_per_cycle``, activity for power
``impulse``         impulses on every antenna at the smallest, a middle and the
                    largest delay, ``FIGURE td_latency_cycles`` and
                    ``FIGURE fd_latency_cycles``, equal on every antenna and lane
``calibration``     convergence of two antennas to one arrival, half-turn phase
                    estimates, corrections at the range ends, muted tones, empty
                    window, unaligned windows, pending antennas, reset of the engine,
                    estimates with tracking off and software sets over a tracked
                    antenna
``commits``         occasions ending with symbols in flight, commits against the
                    beats, sets written between the commits, delay edges and integer
                    crossings, stream pause and flush, reset of the sets, first
                    measurements started around a td commit with a burst of sets
                    behind it
``registers``       every field, reset values, refused addresses, store read-back,
                    windows started in every phase of the CORDIC's step count,
                    ``CAL_STATUS`` read back to back as measurements end
``abort``           a window whose antenna never comes on the loopback, ended by
                    an abort, and the engine free for the next start
``resets``          each reset alone in mid-traffic, transfers and accesses around
                    each release, minimum-length resets alone and together, a reset
                    in every cycle of an APB handshake (run again with seed 2)
``traffic``         full-rate bypass traffic with register accesses alongside
``random``          reset from a random start state (seeds 2 and 3)
=================== ==================================================================

The project's own scripts add a four-state reset check of every level
(``scripts/check_xprop.sh``), the reset structure check of the top's own
logic (``scripts/check_resets.py``) and the floorplan check
(``scripts/check_floorplan.py``). Flat timing (``flow/flat_timing.tcl``)
times the top with the final netlist and extracted parasitics of every
partition copy in place, in both modes at SS and at FF. It passes when no
setup or hold slack is negative and the parasitics annotate at least 95% of
the drivers of the top and of each copy. The sign-off command runs the bench on
the RTL and the netlists, and judges coverage and mutants.

13.1 Equivalence
----------------

Each partition's netlist is proved equal to its RTL by the project's own
equivalence check (``make equiv-LEVEL``), multipliers included. The
sign-off command's RTL check leaves the multipliers' compare points to
20,000 random cycles (818 of 17,417 points of the slice and 203 of 10,537 of
the engine in release run r10), while this check leaves none to simulation.
The reference is written from the RTL without the scan outputs, the
netlist's scan outputs become inner wires, and ``scan_en`` is held at 0, so
scan shifting is left to the scan shift check. Registers may be merged or
renamed, and every power-up state of the netlist must act as one of the
RTL's.

CI proves the slice's netlist after global placement and the engine's
synthesized netlist. ``make equiv-final-LEVEL`` proves revision A's routed
netlist of a partition, which is the first link of the chain from the RTL
through revision A to revisions B and C (sections 14 and 15). A proof passes only when the
checker proves equality. A difference found, no answer, a refusal or a
time-out fails the target, and a proof that ends undecided is recorded as
open. ``make equiv-bad``, also in CI, changes one XOR2 of the engine's
shared multiplier into an XNOR2 and passes only when the check reports a
difference.

The table gives the proofs of the RTL of commit 123fc1d, run with
``THREADS=4`` on a loaded 15-core machine. The CI netlists were rebuilt from
the committed files and are byte for byte those of release run r10, and the
routed netlists are run r10's. Wall times are of the whole make target.

=========================== =================================== ======================= ========
Target                      Netlist                             Verdict                 Wall
=========================== =================================== ======================= ========
``equiv-gde_slice``         slice after global placement        EQUIVALENT (exit 0)     20 s
``equiv-gde_cal``           engine after synthesis              EQUIVALENT (exit 0)     6 s
``equiv-final-gde_slice``   slice, revision A routed (r10)      EQUIVALENT (exit 0)     17 s
``equiv-final-gde_cal``     engine, revision A routed (r10)     EQUIVALENT (exit 0)     7 s
``equiv-bad``               engine after synthesis, one XOR2    NOT-EQUIVALENT (exit 1) 34 s
                            of the shared multiplier as XNOR2
one-off                     engine, revision A routed (r10),    NOT-EQUIVALENT (exit 1) 31 s
                            the same gate changed
=========================== =================================== ======================= ========

Both failing runs found the first difference at ``sts_delay[11]``, and on
the synthesized netlist the check named the changed cell as the suspect. No
proof was left open. The top was not proved in this way, and neither were
revision B's netlists against the RTL, which rest on their ECO proofs
against revision A.

14 Revision B
=============

Revision B runs the same netlist at 893 ps (1.12 GHz). It is made from
revision A's routed databases by ECO rounds (``eco/``), partitions first and
the top on the ECO'd partitions' views. The outline, pins, macros, power
grid and clock tree of every level stay as revision A left them, and the RTL
is still that of commit 123fc1d. A round may resize cells, swap them to
SLVT, and add or remove buffers, and only the nets of touched cells are
routed again. Across all rounds at most 4% of each partition's cells are
added, resized or moved, and the SLVT share stays at most 28% for each level
and for the whole. Each revision B configuration (``signoff/revb/``) holds
revision A's final layout as the frozen start and these shares as goals.
Every round is proved equal to revision A's netlist of its level, and
revision A is proved equal to the RTL by its own sign-off run and, for the
partitions, by the equivalence check of section 13.1.

The table gives the rounds. Figures are the round's own report at 893 ps,
setup at SS and hold at FF (run r08).

=========== ======= =================================================== ========== ==========
Level       Round   Changes                                             Setup      Hold
=========== ======= =================================================== ========== ==========
gde_slice   1       3 cells resized on the fronthaul inputs              +12.8 ps   +12.4 ps
gde_cal     1       16 cells resized, 1 buffer added, 2 cells moved     +37.5 ps   +12.5 ps
gde_top     1       23 cells resized, 2 buffers added                    +30.9 ps   +12.0 ps
=========== ======= =================================================== ========== ==========

The sign-off command's ``[frozen]`` check counts against revision A 3 cells
touched in the slice (0.011%), 19 in the engine (0.097%, two of them moved)
and 30 at the top (0.164%: 2 added, 23 resized and 5 neighbours that
legalization moved). Every level of revision B gives SIGNOFF PASS at 893 ps
(run r09).

15 Revision C
=============

Revision C runs the same netlist at 870 ps (1.15 GHz). It is made from
revision B's routed databases by ECO rounds (``eco/revc/``) under the rules
of revision B: the outline, pins, macros, power grid and clock tree stay as
revision A left them, the RTL is that of commit 123fc1d, at most 4% of each
partition's cells are added, resized or moved across the rounds of B and C
together, and SLVT stays at most 28% for each level and the whole. Each
revision C configuration (``signoff/revc/``) holds revision A's final layout
as the frozen start, so its ``touched_pct`` counts both revisions. Every
round is proved equal to revision B's final netlist of its level.

A round times its result on parasitics that OpenRCX extracts from the
round's DEF, as the sign-off command does. The layout tool's own
extraction read 3 to 24% more capacitance a micron (run r11), which would
have spent touched cells on paths that already met.

One round on each level closed 870 ps. The table gives the round's own
report at 870 ps, setup at SS and hold at FF, and the sign-off slack of the
whole run (run r12).

=========== ======= ================================================ ========== ========== ==========
Level       Round   Changes                                          Setup      Hold       Sign-off
=========== ======= ================================================ ========== ========== ==========
gde_slice   1       142 cells resized (106 threshold swaps, 44       +9.9 ps    +11.6 ps   +11.3 ps
                    sizings), mostly the Farrow filter's full adders
                    and registers, and 2 hold buffers
gde_cal     1       6 cells to SLVT, 1 repeater sized, 1 hold buffer +20.5 ps   +11.7 ps   +21.2 ps
gde_top     1       1 hold buffer sized down                         +20.2 ps   +13.0 ps   +20.7 ps
=========== ======= ================================================ ========== ========== ==========

Against revision A, the ``[frozen]`` check counts 0.593% of the slice's
cells touched, 0.138% of the engine's and 0.170% of the top's. No leaf clock
buffer was resized. SLVT is 15.1%, 12.9% and 11.5% of the levels' cells and
14.3% of the whole.

16 Revision D
=============

Revision D is revision C at 870 ps with a field of spare cells added at
every level, so that a later functional fix can be made in metal alone. Its
function is that of revisions A to C. The partitions get their field first,
and the top gets its own on the partitions' revision D views. Outline, pins,
macros, grid and clock tree stay as in revision C, and no cell of revision C
is moved, resized or removed. Only fill is laid again around the spares.

16.1 The fix to absorb
----------------------

A stepping should absorb a fix of up to about 30 gates and 4 flip-flops in
one level's control logic. The control registers are found by instance name
(``eco/revd/control.txt``), and the table gives them.

=========== ========================================================= ==========
Level       Control registers                                         Registers
=========== ========================================================= ==========
gde_slice   coefficient sets and commit logic (``u_coef``)            1,470
gde_cal     fit, loop and split (``u_fit``, ``u_loop``, ``u_split``)  1,106
gde_top     APB bridge, register file, sequencer, coefficient store   3,504
            and broadcast
=========== ========================================================= ==========

The bridge is counted with the register file because the read data of every
register is registered there (``ack_rdata``), so a change of a read value
lands in the bridge.

16.2 Groups
-----------

A group holds half of such a fix, so that two groups take a whole one. The
table gives its cells. Every spare is LVT, and the flip-flops are of the type
that the scan chains use.

=================== ===== ===================================================
Cell                Count Use
=================== ===== ===================================================
SDFHx1_ASAP7_75t_L  2     spare register, clocked and in a scan chain
INVx1_ASAP7_75t_L   4     inversion, polarity of a reused net
NAND2x1_ASAP7_75t_L 3     decode
NOR2x1_ASAP7_75t_L  3     decode
AOI21x1_ASAP7_75t_L 1     and-or logic
AOI22x1_ASAP7_75t_L 1     and-or logic, two-way select
OAI21x1_ASAP7_75t_L 1     or-and logic, a gated next state
OAI22x1_ASAP7_75t_L 1     or-and logic
XOR2x1_ASAP7_75t_L  1     inversion of a bit on a condition
BUFx4_ASAP7_75t_L   1     repair of a long new net
TIEHIx1_ASAP7_75t_L 1     tie of the NAND2, AOI and OAI inputs
TIELOx1_ASAP7_75t_L 1     tie of all other inputs
=================== ===== ===================================================

Gate inputs are tied to the group's own tie cells and outputs left open. A
flip-flop with a tied clock would be an unclocked register, which the timing
checks refuse, so every spare flip-flop is clocked from the nearest leaf net
of its group's clock that no clock gate stands before, and is stitched into
the scan chain just ahead of the nearest chain flip-flop on that leaf. The
new shift path then runs between two flip-flops of one leaf net and needs no
hold buffer. It takes its chain neighbour's scan enable net, or, where that
net already drives the 64 enables that the floorplan check allows, the
nearest one with room. Its data input is tied low, and a later change
rewires only the data input and the loads. The group's clock is that of the control register
that anchors it, so a group by the bridge's ``apb_clk`` registers gets
``apb_clk`` leaves and the ``apb_clk`` chain.

16.3 Pitch and share
--------------------

Groups stand on a square grid over the control registers of the level, one
in every grid cell that holds any, anchored on the control register nearest
the cell's centre. At a pitch of 30 um the farthest register of a cell is
21.2 um from its centre, which leaves about 4 um for the placement of the
group around its anchor within the 25 um reach. The pitch is the largest of
15, 18, 20, 25 and 30 um at which the field reaches 1% of the level's cells,
so that in a partition several groups, and with them a whole fix, lie within
reach of any control register. The field must stay between 0.8% and 1.5% of
the level's cells, and the routed utilization under the floorplan check's
bar. The table gives the field that ``scripts/spare_field.py`` reports on
the final layouts (run r16).

=========== ====== ======= ======= ======== ======== ================ ======
Level       Pitch  Groups  Spares  Share    Reach    Utilization      Bar
=========== ====== ======= ======= ======== ======== ================ ======
gde_slice   15 um  15      300     1.07%    11.0 um  52.9% to 53.3%   55%
gde_cal     18 um  11      220     1.11%    12.8 um  54.1% to 54.5%   56%
gde_top     30 um  11      220     1.19%    21.0 um  77.8%            none
=========== ====== ======= ======= ======== ======== ================ ======

Reach is the largest distance from a control register to the centre of its
nearest group. The top's utilization counts the partitions as placed area
and has no bar of its own.

16.4 Placement and routing
--------------------------

``eco/revd/spares.tcl`` runs on revision C's final database of a level. It
creates the groups at their anchors, locks every cell of revision C and
legalizes the spares alone into free sites, wires the ties, clocks and chain
links, routes the changed nets and lays the fill again. The clock nets of
revision C carry a dont_touch mark, which is lifted for each new clock pin
alone. Its sign-off configurations (``signoff/revd/``) hold revision C's
final layout as the frozen start with placement, clock tree, pins, pin order
and outline kept, the spares listed under ``except``, and goals of zero
cells resized and moved.

17 Revision D1
==============

Revision D1 is the first metal-only change on revision D. It changes the
top's own logic alone, mapped by hand onto revision D's spare gates, and
keeps the partitions, outline, placement and clock tree of revision D. It
runs at revision D's period. The table gives the two registers that change.

=========================== ================== ====================================
Register                    Revisions A to D   Revision D1
=========================== ================== ====================================
``ID``                      0x4744_0001        0x4744_0002
``COMMIT.arm``, write of 0  ignored            withdraws an arm whose
                                               frequency-domain commit has not
                                               been issued
=========================== ================== ====================================

17.1 Withdrawal
---------------

A withdrawal acts in the ``dfe_clk`` cycle in which the register file
performs the write (section 7.1). It clears an arm that waits for an
occasion, for dirty sets or beats, or behind pending commits, and no pair is
issued for that arm. A pair already issued runs to its end, and a withdrawal
with nothing armed has no effect. In the cycle in which the sequencer issues
the frequency-domain commit the issue wins, so the pair runs and
``COMMIT.pending`` is high from the next cycle. An arm written after a
withdrawal starts a pair as in revision D. Two writes to ``COMMIT`` are at
least one APB access apart, about 50 ``dfe_clk`` cycles, so an arm followed
by a withdrawal leaves one pair if the commit was issued between them and
none otherwise.

17.2 Logic
----------

The register file decodes a write of 0 to ``COMMIT`` into a one-cycle pulse
``arm_clear`` beside ``arm_set``, and the sequencer's arm register takes
``(arm & ~fd_issue & ~arm_clear) | arm_set``. The issue condition does not
read the pulse, which is what lets the issue win. No flip-flop is added. The
new ``ID`` changes bits 0 and 1 of the read data at address 0x000, which the
bridge captures in ``ack_rdata``. The change is kept as a patch of the
frozen RTL (``eco/revd1/rtl.patch``).

``make synth-revd1`` synthesizes the patched top with the script, libraries,
partition boxes and resets of the top's own synthesis, as the reference for
the metal change. The table compares it with the frozen top synthesized the
same way (893 ps).

==================== ================== ==============
Figure               Revisions A to D   Revision D1
==================== ================== ==============
cells                7,292              7,328
registers            3,514              3,514
area                 1,439.25 um2       1,441.70 um2
worst setup slack    +14.6 ps           +15.2 ps
==================== ================== ==============

The 36 further cells come from the tool restructuring the read multiplexer
and the sequencer around the change. The netlist is the reference for the
changed function, while the metal change maps only the changed logic onto
spare gates.

17.3 Verification
-----------------

Revision D1's design file (``designs/gde_top_revd1.json``) names the patched
RTL and the patched bench (``eco/revd1/tb.patch``), which ``make
revd1-sources`` copies to ``build/revd1/src``. The bench expects the new ID,
also where the case files, written by the model for revisions A to D, read
0x4744_0001. After its last reset the ``registers`` run adds these cases:

- a withdrawal with nothing armed, then an arm, which commits;
- an arm queued behind a pending pair and withdrawn, after which ``COMMIT``
  reads 2 and the pair ends within ``TD_DELAY`` (1,024 cycles) and 150
  cycles of the first arm;
- an arm held by an occasion and withdrawn, after which the end of the
  occasion issues nothing, then an arm, which commits;
- a sweep over the cycle of the issue.

In the sweep an arm held by an occasion meets a second write to ``COMMIT``,
and the strobe of a frame without an occasion ends the occasion 0 to 8
``dfe_clk`` edges after the ``apb_clk`` edge that starts the write, with
``TD_DELAY`` at 256. At each distance a write of 1 and a write of 0 are
played in turn. A write of 1 that lands in or after the cycle of the issue
starts the next pair, which ``COMMIT`` shows as 3 while the first pair is
pending, and otherwise it reads 2. At the same distance the withdrawal must
leave the one pair (2) in the first case and none (0) in the second. The
sweep must hold both outcomes of the write of 1, so that one distance puts
the withdrawal in the cycle of the issue (distance 2 at 930 ps).

``make bench-revd1-bad`` shows the bench failing on the frozen RTL, on the
ID and on the withdrawals of an arm, and on a top whose withdrawal holds
back the issue in its cycle. The model takes the revision too, revision A
by default, so the case files stay those of revisions A to D. The sign-off
configuration of revision D1's top is ``signoff/revd1/gde_top.toml``.

17.4 Metal change
-----------------

The patched netlist is the reference only. Its cells are not placed, since
the fan-in cone of a read data bit is the whole read selection, about a
hundred gates. ``eco/revd1/map.tcl`` maps the difference at the three
changed registers' D pins onto revision D's spares, and reuses revision D's
nets for every input that already exists. Revision D reads bit 0 of ``ID``
as 1 and bit 1 as 0, so on a read of address 0x000 bit 0 is cleared and
bit 1 set, and the arm's next state is cleared by the withdrawal.

======================= ===================================================
Net                     Logic
======================= ===================================================
``read``                ``reg_access & addr == 0`` (NAND2, NAND2, NOR2,
                        NOR2 on revision D's decode of address bits 9 to 2)
``ack_rdata[0]`` D      ``D & ~read`` (inverter, NOR2)
``ack_rdata[1]`` D      ``D ^ read`` (XOR2)
``arm`` D               ``D & ~(reg_access & reg_write & addr == 3 &
                        ~wdata[0])`` (NAND2, NAND2, OAI21, inverter)
======================= ===================================================

At address 3 the register file raises no error, so ``write_ok`` there is
``reg_access & reg_write``. The arm's old next state already holds the fd
issue, which therefore still clears the arm and starts its pair in the
cycle of a withdrawal. A reused net must be exactly a conjunction of
register outputs through AND gates, buffers and inverters, which the script
checks before it takes the net, and among equal nets it takes one wired no
higher than M4. Each spare is taken nearest the pins that it will drive and
be driven by, from the spares whose tie nets also stay at or under M4.

The changed nets are routed on M2 to M4 in a session of their own, where
every other net of the top is a special net that the router must keep clear
of, and spliced into revision D's DEF. Revision D1 therefore keeps the base
layers, M1 and V4 to M9 of revision D. The sign-off command's equiv and rtl
checks prove D1's netlist equal to the patched synthesis and the patched RTL
(run r17).

18 Compact derivative
=====================

The compact derivative carries revision D1's function, registers and ``ID``
(0x4744_0002) at 870 ps to a second chip, which places the equalizer beside
its iFFT in a region about 320 um wide. Every port keeps its edge: fronthaul
on the west, iFFT on the north, CFR on the east, loopback and APB on the
south. The four slices are revision D's hardened blocks, with their LEF,
Liberty, GDS and sign-off runs unchanged. The engine's netlist is laid out
again in a wide outline, and the top is laid out again around the five
partitions. The two new levels are named after their layout configurations
and build folders, ``gde_cal_wide`` for the engine and ``gde_top_compact``
for the top. Their modules stay ``gde_cal`` and ``gde_top``.

18.1 Outline
------------

Five columns of a slice's height, as in the base, fill no rectangle squarer
than a single row without leaving an empty slot. The derivative therefore
stands the four slices in a row along the north edge and places the engine
and the top's own logic in a strip below them. The base engine's outline of
78 x 84 um would set the strip's height and leave most of it empty, so the
engine is laid out again in a low outline under two slices.

Slices 0 to 3 stand from west to east. Each slice's ``ifft_`` pins lie under
the die's iFFT pins, and its coefficient, control, clock and scan pins on its
south edge face the strip. The strip holds the engine under slices 0 and 1
and the top's own logic (APB bridge, register file, sequencer, coefficient
store and broadcast) under slices 2 and 3. The broadcast reaches slices 2 and
3 by a short hop north, and slices 0 and 1 along the channel above the
engine, about 150 um, where the base's ran from the centre column to both
ends of a 406 um row. At least half of the top's own cell area must lie
under slices 2 and 3.

Every channel, at the die's edges and between partitions, is 8.1 um wide,
within the limit of 12 um. The die's width is four slices of 69.876 um and
five channels, 320.004 um. Its height is a channel, the strip of 45.9 um, a
channel, the slices' 144.72 um and a channel, 214.92 um. The die is 1.49
times as wide as tall and covers 68,775 um2, against 65,381 um2 for the
base. East of the engine's channel the strip leaves 151.7 x 45.9 um, about
7,000 um2, for the top's own cells, where the base's centre column held
about 4,100 um2. The floorplan check holds the derivative to an aspect of
1.4 to 1.6 and its channels to 8.1 um.

The table gives the outlines.

================= =================== ==================== ============ =========================
Level             Core (um)           Die (um)             Utilization  Macros
================= =================== ==================== ============ =========================
gde_slice         67.716 x 142.56     69.876 x 144.72      53%          sine table, delay line
gde_cal_wide      141.858 x 43.74     144.018 x 45.9       54%          tone table, state SRAM
gde_top_compact   317.844 x 212.76    320.004 x 214.92     n/a          four slices, one engine
================= =================== ==================== ============ =========================

The slice is revision D's, and the engine's 54% is a target, measured as in
section 9.1.

18.2 Wide engine
----------------

Every partition's origin lies 8.1 um plus a multiple of 5.4 um above the
die's origin, so that the top's M8 rows meet each partition's landing grid
(section 10.1). The engine stands at 8.1 um and the slices at 62.1 um
(8.1 + 10 x 5.4), so the engine and the channel above it take 54 um and the
engine is 45.9 um tall. Its core of 43.74 um holds the 42 um tone table, and
one landing pitch less would leave 38.34 um, too little for it. The core
keeps the base engine's area. At 141.858 x 43.74 um it covers 6,205 um2,
against 76.032 x 81.54 = 6,200 um2 in the base, so the same netlist with
revision D's spare share fills about 54%. Revision D's engine fills 54.1 to
54.5% (section 16.3). The core margin is 1.08 um, as in every partition.

The tone table (``fakeram7_256x32``, 8.36 x 42 um) stands at the west end,
beside the correlator, which reads it for every loopback sample. It is
mirrored so that its pins face east, and it stands three rows (0.81 um) up
from the core's south edge, rounded down to the 48 nm grid of its pin
tracks. The state SRAM (``fakeram_32x46``, 6.08 x 11.2 um) stands against
the north edge at two thirds of the core's width, between the tracking loop
and the split, with its pins facing west toward the loop. No macro stands
against the east edge. Each macro keeps a halo of 2 um at its sides and of
one row (0.27 um) above and below, so that rows remain over and under the
tone table.

The table gives the engine's pins. Pins on the south edge are on M5, and
pins on the east edge on M4.

====== ====================================================== ========================================
Edge   Ports                                                  Place
====== ====================================================== ========================================
south  ``lb_*`` (38)                                          2 to 40 um east of the tone table, under
                                                              the correlator
south  ``dfe_clk``, ``dfe_rst_n``, ``test_mode``,             the east end, from 24 to 2 um short of
       ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``       the core's east edge, next to the top's
                                                              clock entry
east   ``cfg_*``, ``tbl_*``, ``est_*``, ``sts_*`` (384)       the whole edge, facing the top's own
                                                              logic
====== ====================================================== ========================================

The power grid is the partitions' grid of section 10.1, with M1 and M2
rails, pairs of M5 straps every 5.4 um as the supply pins and a second set
of straps over each macro's column. One step is added. The tone table fills
all but 1.7 um of the core's height, and the tap step cuts every row in the
table's column, also the rows that the table and its halo leave clear. The
M5 straps over the table would then meet no rail, and the table's supply
pins would be cut off from the grid. Before the grid is built, every row
whose first segment starts east of the core's west edge is extended back to
that edge where no macro or halo stands (``flow/gde_cal_wide/rows.tcl``).

As in every partition, the engine's tree is padded at its root toward the
centre of the window of section 10. The pads are ``BUFx2_ASAP7_75t_L``, a
step of about 18 ps against the 24 ps of the base's ``BUFx4_ASAP7_75t_L``,
because with BUFx4 pads
the routed sinks of the wide tree came out at 268 to 302 ps in the first
build (run r19), under the window's floor of 270 ps.

The engine's spare field follows section 16, over the registers of
``u_fit``, ``u_loop`` and ``u_split`` at a pitch of 18 um.

18.3 Top floorplan
------------------

The engine stands at (8.1, 8.1) um, and slice k at (8.1 + 77.976 k, 62.1)
um, where 77.976 um is a slice's width and a channel. The macro placer moves
every block onto its 48 nm grid, so the blocks land up to 48 nm east and
north of these points (the engine at 8.112 um and the slices at 62.112 um
above the die's origin), as the base's partitions land at 8.112 um. The M8
rows are 1.6 um wide, so they still cover every landing. The layout scripts
find each partition by its instance name, and the grid takes the blocks
that get via stacks from the design's masters.

18.4 Pins
---------

The die's pins are placed from the partitions' pins. The layout script
reads the span of each slice's pins and the top ports wired to them, and
gives those ports a stretch of the die's edge. Pins lie on M6 on the west
and east edges and on M7 on the north and south edges. The table gives the
stretches, from the die's origin, with the partitions at the points of
section 18.3.

====== ========================================== ===== ==========================================
Edge   Ports                                      Bits  Along the edge (um)
====== ========================================== ===== ==========================================
west   ``fh_*`` of slice 0                        37    y 149.8 to 161.7, the height of the
                                                        slices' fronthaul pins (87.7 to 99.6 um
                                                        in a slice)
west   ``fh_*`` of slice 1                        37    y 161.7 to 173.6
west   ``fh_*`` of slice 2                        37    y 137.9 to 149.8
west   ``fh_*`` of slice 3                        37    y 126.0 to 137.9
west   ``fh_frame_strobe``                        1     anywhere on the edge
north  ``ifft_out_*``, ``ifft_in_*`` of slice k   73    over the slice's own iFFT pins, x 19.6 to
                                                        66.5, 97.6 to 144.5, 175.6 to 222.4 and
                                                        253.6 to 300.4 for slices 0 to 3
east   ``cfr_*``                                  144   y 76.5 to 154.4, the span of slice 3's
                                                        CFR pins
south  ``lb_*``                                   38    the span of the engine's loopback pins,
                                                        widened by 2 um each way
south  ``dfe_clk``                                1     x 152.1 to 160.2, the channel east of the
                                                        engine
south  ``dfe_rst_n``, ``test_mode``, ``scan_en``, 51    x 164.1 to 242.0, under slice 2
       ``scan_in[23:0]``, ``scan_out[23:0]``
south  ``apb_*``                                  83    x 242.0 to 318.0, under slice 3, where
                                                        the bridge stands
====== ========================================== ===== ==========================================

Each fronthaul lane runs east on M6 at the height of the slices' fronthaul
pins. Slice 0's lane leaves the edge at that height, slice 1's in the band
above it and the lanes of slices 2 and 3 in the bands below, so that the
lanes to the farther slices need the fewest jogs. ``apb_*`` counts
``apb_clk`` and ``apb_rst_n`` with the 81 bus pins. The fronthaul and CFR
lanes cross the slices on M6 and M7, with their repeaters in the channels.

18.5 Clock tree and power
-------------------------

``dfe_clk`` enters on the south edge in the channel between the engine and
the top's own logic, beside the engine's clock pin at the east end of its
south edge. The insertion windows and the skew limit of section 10 hold
unchanged. The top's tree aims at 252 ps at the partition pins, whose window
is 225 to 265 ps, and at 570 ps at its own registers. Its root pads are
``BUFx2_ASAP7_75t_L`` as well. With BUFx4 pads of 24 ps a step, the first
builds (run r19) put the partition pins at 253 to 263 ps with the base's aim
of 262 ps and at 229 to 238 ps with an aim of 252 ps, each within 5 ps of an
edge of the window.

The power grid is that of section 10.1. Each partition carries its rails,
its M5 straps and its landing grid, and the top carries its mesh on M8 and
M9, straps of 1.6 um every 5.4 um from an offset of 2.43 um with the two
rails alternating every 2.7 um, and a via stack on every landing. With the
partitions' origins on the landing pitch (section 18.2), the M8 rows at
8.91 um (VDD) and 11.61 um (VSS), then every 5.4 um, meet the landing grid
of every partition. The bump array is the base's assumption laid over the
new die, with the bumps of each rail on a 50 um grid and pads of 16 um,
which gives 24 bumps a rail. The drop limits stay 0.5% inside a partition
and 1.5% at the top.

18.6 Scan
---------

The engine's four chains are stitched again by location on the wide layout.
The top keeps the base's 24 chains. Chains 0 to 19 run through the
partitions, 4k to 4k+3 through slice k and 16 to 19 through the engine, and
chains 20 to 23 through the top's own registers, chain 23 on ``apb_clk``.
The spare flip-flops of both new levels are stitched into the chains as in
section 16.2.

18.7 Build and verification
---------------------------

The derivative is built at 850 ps and signed off at 870 ps. The base kept
37 ps between its build at 893 ps and its sign-off at 930 ps, and revision
D1's patched top synthesizes with +15.2 ps of slack at 893 ps (run r17), about
-7.8 ps at 870 ps, so a build at the sign-off period would leave no margin. The engine
is synthesized again from the frozen RTL and the top from revision D1's
patched RTL, both at 850 ps, and placement, clock tree and repair of both
levels work at 850 ps. Both levels are signed off with revision C's mode
constraints and the port budgets of section 11. The slices are not built
again.

Each new level gets a spare field on its routed layout by revision D's step
(section 16.4), over the control registers of its module (section 16.1) at
the module's pitch, 18 um for the engine and 30 um for the top. The field's
layout is the level's final layout.

The proofs below cover the new levels.

===================================== ==============================================================
Target                                Proof
===================================== ==============================================================
``equiv-gde_cal_wide``                the engine's routed netlist against the RTL, multipliers
                                      included, as for revision A's engine (section 13.1)
``equiv-spares-gde_cal_wide``         the engine's final netlist, with its spare field, against its
                                      routed netlist
``equiv-spares-gde_top_compact``      the top's final netlist, with its spare field, against its
                                      routed netlist
``signoff-LEVEL``                     the sign-off command's equiv and rtl checks of either level,
                                      the final netlist against the level's synthesis and RTL
                                      (revision D1's patched RTL for the top)
===================================== ==============================================================

``make compact`` builds both levels. Their sign-off configurations are
``signoff/gde_cal_wide.toml`` and ``signoff/gde_top_compact.toml``, and the
top's names revision D's slices and revision D1's design file.

19 Revision D2
==============

Revision D2 is revision D1's function with six faults mended, each at its
cause, and ``ID`` 0x4744_0003. The table gives the mends and the sections
that now hold each rule. Revisions A to D1 and the compact derivative were
built from the RTL before the mends and keep the faults. Revision D3 keeps
every mend (section 20).

===================================== ================================================ ========
Fault                                 Mend                                             Section
===================================== ================================================ ========
a window whose antenna never comes    ``CAL_START[9]`` aborts an open window, which    6.3
on the loopback holds the engine      ends void with reason bit 1
until ``dfe_rst_n``
the loop adds a residual to a state   the state is carried only while the store's set  6.5, 7.3
that the paths did not apply          is the engine's last estimate
                                      (``cfg_seed_own``)
a set below the Farrow centre seeds   the seed takes such a set at the centre, as the  6.5
the state short of what the paths     time-domain path applies it
apply
the seed register can hold another    a stale seed register takes the store's read     7.3
antenna's set when the engine         port ahead of the broadcast and read-back
samples it
``CAL_STATUS`` shows busy low with    the register reads the engine's ``sts_void``     7.2
the previous void reasons             directly
the bridge's reset logic samples the  two ``apb_clk`` register stages after the APB    3.2, 7.1
APB reset synchronizer's              reset synchronizer
asynchronous assertion
===================================== ================================================ ========

19.1 Levels
-----------

The mends change the engine and the top, whose ports gain ``cfg_abort`` and
``cfg_seed_own`` between them. The slices are unchanged, so revision D2
takes revision D's hardened slice, and lays the engine and the top out again
from the RTL in the base's outlines, macros, pins and grids (section 9), on
revision D's slice views. Both new levels are built at 850 ps and signed off
at 870 ps with revision C's mode constraints, as the compact derivative is
(section 18.7), and each gets a spare field by revision D's step (section
16.4) on its routed layout. The top pin's partition insertion window and
every other target are those of revision D.

The engine's tree is built with its skew held to 30 ps (``CTS_ARGS``), and
its root is padded with ``BUFx2_ASAP7_75t_L`` toward an aim of 320 ps. The
base's settings put a spare flip-flop at 330 ps, on the window's edge.

Their sign-off configurations are ``signoff/revd2/gde_cal.toml`` and
``signoff/revd2/gde_top.toml``, with the base's limits and a period goal of
870 ps. ``make revd2`` built both levels (``flow/revd2.mk``) from the RTL
of commit 310939b, where ``make signoff`` builds revision D's slice by its
path from revision A, then D2, its proofs, its sign-off runs and the
project's checks. The file stays in the tree and is not part of the build
since revision D3.

19.2 Verification
-----------------

The bench tests each mend, and each test fails on the RTL before its mend.
The table gives where each runs.

=================================== ================================================
Mend                                Test
=================================== ================================================
abort                               run ``abort``, and the lone engine in run
                                    ``partitions``
loop state and centre seed          case ``tracking``, in run ``calibration``
seed register                       seed starts swept over a td commit, in run
                                    ``commits``
``CAL_STATUS`` reasons              back-to-back reads over 130 measurements, in
                                    run ``registers``
APB reset stages                    ``make check-resets``, which holds every
                                    register of the top's own logic to take a reset
                                    through register stages on its clock, two on
                                    ``apb_clk``, and ``make check-resets-bad``
=================================== ================================================

The proofs below covered the new levels, at commit 310939b.

===================================== ==============================================================
Target                                Proof
===================================== ==============================================================
``equiv-revd2-gde_cal``               the engine's routed netlist against the RTL, multipliers
                                      included, as for revision A's engine (section 13.1)
``equiv-spares-revd2-gde_cal``        the engine's final netlist, with its spare field, against its
                                      routed netlist
``equiv-spares-revd2-gde_top``        the top's final netlist, with its spare field, against its
                                      routed netlist
``signoff-d2-LEVEL``                  the sign-off command's equiv and rtl checks of either level,
                                      the final netlist against the level's synthesis and RTL
===================================== ==============================================================

20 Revision D3
==============

Revision D3 is the RTL of this specification: revision D2's function with
one more fault mended, and ``ID`` 0x4744_0004. The table gives the mend and
the sections that hold its rule. Revisions A to D2 and the compact
derivative keep the fault.

===================================== ================================================ ========
Fault                                 Mend                                             Section
===================================== ================================================ ========
the loop seeds its state from a       the store reports each software write on         6.3, 6.5,
software set that no commit pair has  ``cfg_sw_write``, the antenna stays pending      7.3
applied                               until a pair copies the set, and a write of the
                                      measured antenna before the seed is sampled
                                      voids the measurement (reason bit 3)
===================================== ================================================ ========

20.1 Levels
-----------

The mend changes the engine and the top, whose ports gain ``cfg_sw_write``
and ``cfg_sw_ant[4:0]`` between them. Revision D3 is laid out as revision D2
is (section 19.1): revision D's hardened slice, the engine and the top laid
out again from the RTL in the base's outlines, macros, pins and grids, built
at 850 ps and signed off at 870 ps with revision C's mode constraints, each
with a spare field by revision D's step. It keeps D2's tree settings for the
engine and D2's spare pitches, 18 um for the engine and 29 um for the top.

Their sign-off configurations are ``signoff/revd3/gde_cal.toml`` and
``signoff/revd3/gde_top.toml``, with the base's limits and a period goal of
870 ps. ``make revd3`` builds both levels (``flow/revd3.mk``), and ``make
signoff`` builds revision D's slice by its path from revision A, then D3,
its proofs, its sign-off runs and the project's checks.

20.2 Verification
-----------------

The case ``writes``, in run ``calibration``, writes software sets against
measurements of the same antenna, and fails on revision D2's RTL. The proofs
of section 19.2 cover D3's levels under the names ``equiv-revd3-gde_cal``,
``equiv-spares-revd3-gde_cal``, ``equiv-spares-revd3-gde_top`` and
``signoff-d3-LEVEL``.
