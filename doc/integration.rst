===============================
Leafbird-GDE integration notes
===============================

1 Placement in the front end
============================

The block takes the fronthaul beamformer's subcarriers on ``fh_`` (west),
exchanges samples with the iFFT on ``ifft_out_`` and ``ifft_in_`` (north),
sends delayed samples to CFR on ``cfr_`` (east) and takes the radio's loopback
on ``lb_`` (south). Software reaches it over APB3 on the south edge. Lane k of
every stream belongs to panel k, antennas 8k to 8k+7.

2 Clocks and resets
===================

``dfe_clk`` and ``apb_clk`` are asynchronous. The neighbours must balance their
trees so that their registers see ``dfe_clk`` between 495 and 595 ps after the
top pin at SS, because the port budgets count from the mean arrival at the
block's own registers.

Both resets may be asserted asynchronously. ``dfe_rst_n`` must stay low for at
least 40 ns (four ``apb_clk`` periods) and ``apb_rst_n`` for at least 40 ns.
Stream sources must not send before the sixth rising edge of ``dfe_clk`` after
``dfe_rst_n`` rises. SRAM contents survive a reset, and the tables need not be
written again.

3 Software start-up
===================

After both resets, software brings the block up in this order:

1. Write the sine table through ``SINE_ADDR`` and ``SINE_DATA`` while
   ``CTRL.fd_enable`` is 0, and the tone table through ``TONE_ADDR`` and
   ``TONE_DATA``.
2. Write a set for each antenna through ``STAGE_DELAY``, ``STAGE_RAMP``,
   ``STAGE_START`` and ``STAGE_WRITE``.
3. Program the sequencer (``SEQ_*``, ``TD_DELAY``) and arm a commit. Poll
   ``COMMIT`` until both arm and pending read 0.
4. Set ``CTRL`` to enable the paths and, if wanted, tracking.

To measure an antenna, program ``CAL_*`` once, write ``CAL_START`` with the
antenna and poll ``CAL_STATUS`` until busy is 0. With tracking enabled, a
valid estimate is written to the store and sent at the next broadcast, and a
commit must be armed before the next measurement of that antenna.

4 Stream pauses
===============

The time-domain path holds the last samples of each antenna in its delay line.
A source that pauses ``ifft_in_`` must first send 33 zero samples of each
antenna, or those samples wait until the stream resumes.

5 Test
======

Scan is full, with 24 chains between ``scan_in[23:0]`` and
``scan_out[23:0]``. The shift mode holds ``test_mode`` and ``scan_en`` at 1 and
runs both clocks at 100 MHz. ``test_mode`` bypasses the reset synchronizers,
so both resets are under pin control in test.

6 Flat timing
=============

Sign-off times the top with each partition's Liberty view, which leaves out
the paths inside a partition and its real clock latency under the top's tree.
``make flat-timing`` times the whole block as one network instead. It links
the final netlists of the top and both partitions, reads the parasitics that
sign-off extracted for the top and for each partition copy (``u_slice0`` to
``u_slice3`` and ``u_cal``), and applies the top's committed SDC of each mode
with propagated clocks. Each mode is timed at SS with maximum RC and at FF with
minimum RC, in a session of its own, and setup and hold are judged in every
session. The SRAMs inside the partitions keep their 10% derate, which only the
partitions' own SDCs carry. The functional session at SS also gives the worst
slack and the number of endpoints within 40 ps of failing with ``dfe_clk`` at
893 ps and every budget taken at that period, and the earliest and latest
``dfe_clk`` arrival at any register of the block. The table is written to
``build/flat/summary.txt``, and the run fails on a negative slack, a missing
input or parasitics that annotate too few drivers (section 13 of the
specification). ``FLAT_STAGE=placed NO_SPEF=1`` times the placed netlists with
ideal clocks and no wires, which only tries out the script and is no sign-off.
