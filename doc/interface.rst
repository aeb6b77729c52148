============================
Leafbird-GDE interface
============================

1 Streams
=========

Every stream is valid-qualified, one transfer a cycle on ``dfe_clk``, with no
back-pressure. A lane carries the eight antennas of one panel in any order, the
same antenna in consecutive cycles included. The top's stream ports connect to
the slices through buffers only, so the latencies below hold at the top's
pins.

============================ ========== ======================================
Path                         Latency    Notes
============================ ========== ======================================
``fh_`` to ``ifft_out_``     8 cycles   ``first`` and ``ant`` travel along
``ifft_in_`` to ``cfr_``     14 cycles  plus ``d_int`` + ``mu`` samples of
                                        the antenna
============================ ========== ======================================

A latency of L cycles takes a sample that the rising edge t takes at the input
to the output that the neighbour samples on edge t + L.

A transfer is accepted from the fifth rising edge of ``dfe_clk`` after
``dfe_rst_n`` rises (the sixth in silicon, section 3.3 of the specification).
Before that, input transfers are dropped and every ``*_valid`` output is low.
The time-domain path holds samples of each antenna in its delay line. Before a
pause, a source sends 33 zero samples of each antenna (31 + ``FARROW_TAPS``/2),
or the last samples wait in the delay line until the stream resumes.

``fh_frame_strobe`` is a one-cycle pulse on ``dfe_clk``. It starts the
sequencer's frame and clears the engine's tone-index counter, so the loopback
sample taken one edge after the strobe carries index 0.

The loopback stream ``lb_`` carries one sample of one antenna per transfer, at
most 8 + n/8 transfers in any n consecutive cycles, which the engine's FIFO
takes without loss.

2 APB
=====

The APB port is APB3 on ``apb_clk``. An access is taken from its setup
phase, so ``apb_penable`` is not decoded. ``apb_pready`` is low in the access
phase until the access completes. Accesses are served in order, and
back-to-back accesses are allowed: the next setup phase may follow the
completing cycle at once and waits in its access phase until the bridge is
idle again.

Every access crosses to ``dfe_clk`` and back. The table gives its length in
``apb_clk`` cycles, setup phase included, with ``dfe_clk`` at 930 ps. In
silicon each synchronizer can add one edge.

============================================== ======
Access                                         Cycles
============================================== ======
to an idle bridge                              5
following the previous access at once          6
while the ``dfe_clk`` domain is in reset       2
============================================== ======

A read of ``STORE_DELAY``, ``STORE_RAMP`` or ``STORE_START`` shares the
store's read port with the broadcast and the engine's seed register, and waits
for the set being sent, so it can take one cycle more.

``apb_pslverr`` is set on a completing access in these cases, which have no
effect on any register:

- the address is not in the map, or a write goes to a read-only register;
- the ``dfe_clk`` domain is in reset, or left it less than four ``apb_clk``
  edges before, or was reset while the access waited.

A ``SINE_DATA`` or ``TONE_DATA`` write refused because the ``dfe_clk`` domain
was reset while it waited may still have written its table word.

3 Registers
===========

Registers are 32 bits wide. Fields not listed read 0 and ignore writes. All
reset values apply at ``dfe_rst_n``. The access types are RW (read and write),
RO (read only), W1P (write 1 to pulse, reads 0) and W1C (write 1 to clear).

=========== ====================== ===== ============ ==========================================
Address     Register               Type  Reset        Fields
=========== ====================== ===== ============ ==========================================
0x000       ``ID``                 RO    by revision  identifier
0x004       ``CTRL``               RW    0            [0] fd_enable, [1] td_enable,
                                                      [2] track_enable, [3] frac_time
0x008       ``STATUS``             W1C   0            [0] tbl_drop, [1] cal_done, [2] cal_void,
                                                      [3] cal_clamp, [4] est_taken
0x00C       ``COMMIT``             RW    0            [0] arm (write 1 arms, 0 by revision),
                                                      [1] pending (RO, commits under way)
0x010       ``SEQ_OFFSET``         RW    0            [23:0] cycles from frame strobe to opening
0x014       ``SEQ_LENGTH``         RW    0            [23:0] occasion length in cycles
0x018       ``SEQ_PERIOD``         RW    1            [7:0] frames from one occasion to the next,
                                                      0 reads as 1
0x01C       ``TD_DELAY``           RW    0            [15:0] cycles from fd commit to td commit
0x020       ``CAL_WINDOW``         RW    0            [11:0] samples in a window
0x024       ``CAL_THRESHOLD``      RW    0            [23:0] least tone magnitude
0x028       ``CAL_TARGET``         RW    0            [23:0] target arrival, Q8.16 samples
0x02C       ``CAL_GAIN``           RW    0            [3:0] loop gain shift g
0x030       ``CAL_FFT``            RW    12           [3:0] log2 of the iFFT size, 8 to 13 in use,
                                                      read back as written
0x034       ``CAL_FIRST_BIN``      RW    0            [15:0] signed index of the first subcarrier
0x038       ``CAL_LOOP_DELAY``     RW    0            [15:0] cycles from a commit to a usable window
0x03C       ``CAL_START``          W1P   0            [4:0] antenna, [8] start, [9] abort
0x040       ``CAL_STATUS``         RO    0            [0] busy, [4:1] void reasons and [5] clamp
                                                      of the last finished measurement, [10:6]
                                                      antenna of the last accepted CAL_START
0x044       ``CAL_DELAY``          RO    0            [23:0] last measured delay, Q8.16
0x048       ``CAL_PHASE``          RO    0            [23:0] last measured phase, turns
0x100       ``STAGE_DELAY``        RW    0            [21:17] d_int, [16:0] mu
0x104       ``STAGE_RAMP``         RW    0            [31:0] ramp
0x108       ``STAGE_START``        RW    0            [31:0] start
0x10C       ``STAGE_WRITE``        W1P   0            [4:0] antenna, [8] write the staging set
0x110       ``STORE_SEL``          RW    0            [4:0] antenna for store read-back
0x114       ``STORE_DELAY``        RO    0            [21:17] d_int, [16:0] mu of STORE_SEL
0x118       ``STORE_RAMP``         RO    0            store's ramp of STORE_SEL
0x11C       ``STORE_START``        RO    0            store's start of STORE_SEL
0x200       ``SINE_ADDR``          RW    0            [7:0] word, [11:8] slice mask
0x204       ``SINE_DATA``          W1P   0            [31:0] {cos, sin}, writes the word to every
                                                      slice in the mask, then SINE_ADDR[7:0] += 1
0x208       ``TONE_ADDR``          RW    0            [7:0] word
0x20C       ``TONE_DATA``          W1P   0            [31:0] {cos, sin}, writes the word, then
                                                      TONE_ADDR[7:0] += 1
=========== ====================== ===== ============ ==========================================

Three registers differ by revision, as the table below gives. Every other
register is the same in all revisions. The compact derivative has revision
D1's registers.

=========================== ================== ================== ================== ==================
Register                    Revisions A to D   Revision D1        Revision D2        Revision D3
=========================== ================== ================== ================== ==================
``ID``                      0x4744_0001        0x4744_0002        0x4744_0003        0x4744_0004
``COMMIT.arm``, write of 0  ignored            withdraws an arm   as D1              as D1
                                               whose fd commit
                                               has not been
                                               issued, also one
                                               queued behind
                                               pending commits
``CAL_START[9]``            ignored            ignored            abort              abort
=========================== ================== ================== ================== ==================

Earlier revisions also differ from revision D3 where D3 or D2 mends a
fault, as the table below gives. This document describes revision D3.

+-----------------------------------------+-----------------------------------------------+------------------+
| Case                                    | Revisions A to D1 and the compact derivative  | Revision D2      |
+=========================================+===============================================+==================+
| a window whose antenna never comes on   | the engine stays busy until ``dfe_rst_n``     | as D3            |
| the loopback                            |                                               |                  |
+-----------------------------------------+-----------------------------------------------+------------------+
| the first ``CAL_STATUS`` read with busy | may show the previous measurement's void      | as D3            |
| low                                     | reasons                                       |                  |
+-----------------------------------------+-----------------------------------------------+------------------+
| a measurement after an estimate taken   | the loop adds the residual to a state that    | as D3            |
| with tracking off, or after a software  | the paths did not apply, so it is counted     |                  |
| write of a tracked antenna's set        | again                                         |                  |
+-----------------------------------------+-----------------------------------------------+------------------+
| a state seeded from a set whose         | the seed takes ``d_int`` as it stands, so the | as D3            |
| ``d_int`` is below the Farrow centre c  | antenna arrives up to c samples short of      |                  |
| (the reset set, for example)            | ``CAL_TARGET``                                |                  |
+-----------------------------------------+-----------------------------------------------+------------------+
| a first measurement whose window closes | may be seeded from the set of the antenna     | as D3            |
| during a burst of sets                  | measured before, or an older set              |                  |
+-----------------------------------------+-----------------------------------------------+------------------+
| ``apb_rst_n`` falling in the cycle in   | the bridge may repeat the previous access, or | as D3            |
| which an access is launched             | one at a mixed address with mixed data        |                  |
+-----------------------------------------+-----------------------------------------------+------------------+
| a measurement between a software write  | valid, and an antenna measured for the first  | valid, and the   |
| of the antenna's set and the commit     | time since reset is seeded from the written   | loop is seeded   |
| pair that applies it                    | set, so after the pair it arrives off         | from the written |
|                                         | ``CAL_TARGET`` by the change that software    | set, as A to D1  |
|                                         | made                                          | do for a first   |
|                                         |                                               | measurement      |
+-----------------------------------------+-----------------------------------------------+------------------+

``STATUS`` bits are set by these events and cleared by software:

- tbl_drop, when a slice drops a sine table write;
- cal_done, on every ``sts_done`` of the engine, and cal_void when it comes
  with a void reason;
- cal_clamp, when ``sts_clamp`` is set with ``sts_done`` or ``est_valid``;
- est_taken, when the store takes an estimate, that is, on ``est_valid``
  while track_enable is 1.

A write to ``CAL_START`` with [9] set is an abort, and bit 8 of the same
write is ignored. An abort ends a window that is still open, for example one
whose antenna never comes on the loopback. The measurement then ends as a
void one with reason bit 1 and produces no set, and the engine takes the
next start once ``CAL_STATUS`` shows busy low. The stream paths, the store
and the other registers are not touched.

4 Ordering rules
================

Each rule below states the outcome where two requests meet on one register,
set or memory. A withdrawal is a write of 0 to ``COMMIT.arm`` in revision
D1, and its rows hold for that revision alone, since revisions A to D ignore
the write.

+----------------------------------------------+-------------------------------------------------+
| Requests                                     | Outcome                                         |
+==============================================+=================================================+
| ``STAGE_WRITE`` and an estimate, one antenna | both are written whole, and in the same cycle   |
|                                              | the software set is written last and stays      |
+----------------------------------------------+-------------------------------------------------+
| ``STAGE_WRITE`` and a later measurement of   | measurements of the antenna are void            |
| the antenna, tracked or not                  | (CAL_STATUS reason bit 3) until a commit pair   |
|                                              | has applied the written set and                 |
|                                              | CAL_LOOP_DELAY has passed, and the first valid  |
|                                              | one seeds the loop from that set                |
+----------------------------------------------+-------------------------------------------------+
| Engine estimate while tracking is off        | the store is not written; CAL_STATUS and        |
|                                              | CAL_DELAY still show the measurement            |
+----------------------------------------------+-------------------------------------------------+
| Sine table write while fd_enable is 1        | dropped, STATUS.tbl_drop set unless the slice   |
|                                              | mask is empty, and SINE_ADDR still advances     |
+----------------------------------------------+-------------------------------------------------+
| Tone table write during a measurement        | written; the measurement may be wrong, so       |
|                                              | software writes the table before starting       |
+----------------------------------------------+-------------------------------------------------+
| Commit arm while commits are pending         | the arm is kept and starts the next pair        |
+----------------------------------------------+-------------------------------------------------+
| Commit arm in the cycle of the fd commit     | starts the next pair                            |
+----------------------------------------------+-------------------------------------------------+
| Withdrawal and the fd commit in one cycle    | the commit is issued, COMMIT.pending shows      |
|                                              | it, and the withdrawal has no effect            |
+----------------------------------------------+-------------------------------------------------+
| Withdrawal of an arm waiting for an          | the arm clears and no pair is issued for it     |
| occasion, a dirty set or a beat              |                                                 |
+----------------------------------------------+-------------------------------------------------+
| Withdrawal of an arm queued behind pending   | the arm clears, and the pending pair runs to    |
| commits                                      | its end                                         |
+----------------------------------------------+-------------------------------------------------+
| Withdrawal with nothing armed                | no effect, also on a pair under way             |
+----------------------------------------------+-------------------------------------------------+
| Commit arm after a withdrawal                | arms as in revision D                           |
+----------------------------------------------+-------------------------------------------------+
| Commit arm, then a withdrawal                | one pair if the fd commit was issued between    |
|                                              | the writes, else none (two writes are at least  |
|                                              | one APB access apart)                           |
+----------------------------------------------+-------------------------------------------------+
| A set written to the store between the       | stays dirty and is sent after the td commit     |
| fd and td commits                            |                                                 |
+----------------------------------------------+-------------------------------------------------+
| Engine estimate between the fd and td        | stays dirty, and windows of its antenna are     |
| commits                                      | void until the td commit of the next pair       |
+----------------------------------------------+-------------------------------------------------+
| Beat of a set and a commit in one cycle      | cannot meet at the slice: commits wait until no |
|                                              | beat is in flight                               |
+----------------------------------------------+-------------------------------------------------+
| Back-to-back APB accesses                    | served in order, each after the previous one    |
|                                              | has completed its handshake                     |
+----------------------------------------------+-------------------------------------------------+
| ``CAL_START`` while a window is open         | ignored, and CAL_STATUS keeps the antenna       |
+----------------------------------------------+-------------------------------------------------+
| ``CAL_START`` while sets are being sent      | the seed register takes the read port before    |
|                                              | the next set, which follows one cycle later,    |
|                                              | and the measurement is seeded from the          |
|                                              | antenna's current set                           |
+----------------------------------------------+-------------------------------------------------+
| ``STAGE_WRITE`` of the measured antenna      | written at once, and the measurement is void    |
|                                              | with reason bit 3 unless the engine had         |
|                                              | already sampled its seed (specification,        |
|                                              | section 6.3)                                    |
+----------------------------------------------+-------------------------------------------------+
| Abort while a window is open                 | the window closes, and the measurement ends     |
|                                              | void with reason bit 1                          |
+----------------------------------------------+-------------------------------------------------+
| Abort with no window open                    | ignored, also while a measurement runs on after |
|                                              | its window                                      |
+----------------------------------------------+-------------------------------------------------+
| ``CAL_`` setting or CTRL.frac_time written   | written at once; the open measurement may use   |
| while a window is open                       | either value, so software writes them first     |
+----------------------------------------------+-------------------------------------------------+
| Software write and engine estimate for       | both are written whole, the software set one    |
| different antennas in one cycle              | cycle later                                     |
+----------------------------------------------+-------------------------------------------------+
| A set written while its beats are sent       | sent whole once more before the next commit     |
+----------------------------------------------+-------------------------------------------------+
| Commit arm while a set is dirty              | the fd commit waits until every dirty set has   |
|                                              | been sent                                       |
+----------------------------------------------+-------------------------------------------------+
| Read of ``STORE_*`` while a set is sent      | waits for the set's last beat, and the next set |
|                                              | waits for the read                              |
+----------------------------------------------+-------------------------------------------------+
| W1C write to ``STATUS`` and an event that    | the bit stays set                               |
| sets the same bit, in one cycle              |                                                 |
+----------------------------------------------+-------------------------------------------------+
