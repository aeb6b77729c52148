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
