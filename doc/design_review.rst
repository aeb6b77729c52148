==========================
Leafbird-GDE design review
==========================

1 Scope
=======

The plan was reviewed before design work, from the statement of work and the
plan alone, and again from a second reading of the plan. Each finding below
gives its failing case, its severity, the fix now in the specification and the
test or run that covers it. Findings S8 and S9 come from the layout and
sign-off runs of this revision. Findings R17 to R20 come from a review of the
plan's revisions D and D1 (spare cells and the first metal-only change),
before any work on them, findings R21 to R24 from a review of the plan's
compact derivative, and findings R25 to R29 from a review of the plan's
revision E (833 ps). Section 3 lists the status of each cover.

2 Findings
==========

The table lists every finding. Severity is serious where the block would give a
wrong delay or hang in normal use, moderate otherwise.

===== ========================================== ========= ============================================= ==============================================
ID    Failing case                               Severity  Fix                                           Covered by
===== ========================================== ========= ============================================= ==============================================
R1    One commit for both paths: the last        serious   frequency-domain commit between occasions,    bench run ``commits``: occasion ending with
      symbol of an occasion is still in the                time-domain commit ``TD_DELAY`` cycles later   symbols in flight
      iFFT and leaves CFR under the new set                (specification 7.4)
R2    A commit between beats makes a             serious   beats collected and written to the shadow     bench run ``commits``: commit in every cycle
      half-written set active (0.4 sample                  whole; commits armed and held while a beat     relative to the beats
      lost for an occasion)                                is in flight (5.2, 7.4)
R3    The loop filters measurements that         serious   the loop integrates the residual against a    bench run ``calibration``: two antennas of
      already contain its correction and                   programmed target (6.5); a window with a       different delay converge to one arrival
      leaves a spread                                      commit inside is void
R4    Delay-line word shared by read and write   moderate  word {a[1:0], s} holds antennas a and a+4;    assertion in the slice RTL; bench runs at the
      at d_int 1 and 31                                    read and write meet only at r = 0, bypassed    smallest and largest delay
                                                           (5.4)
R5    The Farrow filter's own delay breaks the   moderate  delay counted from the centre tap (5.4)       bench run ``impulse``: ``td_latency_cycles``
      latency bound (22 cycles)                                                                          at smallest, middle and largest delay
R6    A change of d_int drops or repeats a       moderate  quarter-sample hysteresis, signed ``mu`` over bench run ``commits``: delay drifting across
      sample                                               -0.25 to 1.25, values travel with samples      an integer
R7    The split wraps at 0 and 32 samples        serious   saturate to the delay range, round before the bench run ``calibration``: corrections just
                                                           split, clamp flag (6.5, 6.6)                   below and above the range
R8    A silent tone or empty window gives a      serious   void on low magnitude, zero window, overrun   bench run ``calibration``: one tone muted,
      plausible estimate                                   (6.3)                                          all muted, window 0
R9    An APB access hangs across a short         serious   waiting access aborted with ``apb_pslverr``;  bench run ``resets``: ``dfe_rst_n`` asserted
      ``dfe_rst_n``                                        reset at least four ``apb_clk`` periods        in each cycle of the handshake
R10   A stream pause strands the last samples    moderate  a source flushes 33 zero samples an antenna   bench run ``commits``: burst end and flush
                                                           before a pause (interface 1)
R11   Partitions leave reset in different        moderate  one four-stage synchronizer drives the reset  bench run ``resets``: transfers on E4 and E5
      cycles                                               pins of every partition (3.2, 3.3)             on every lane
R12   Linear averaging of phase across a half    moderate  phase residual taken modulo a turn (6.5)      bench run ``calibration``: estimates
      turn                                                                                               alternating across a half turn
R13   0.09 um2 a cell cannot hold the slice      serious   outline sized from 0.36 um2 a scan flip-flop  first synthesis of each level and the
                                                           and 0.10 um2 a cell, then from synthesis       outline derivation (section 9 of the
                                                                                                          specification)
R14   A tree built only to the caps fails the    serious   every ``dfe_clk`` sink 495 to 595 ps after    insertion-delay script on each routed level
      neighbours' port timing                              the top pin (10)                               and flat
R15   The IR split counts a partition's M5       moderate  landings every 5.4 um on a strap, partition    the partition's sign-off run with sources at
      straps at neither level                              drop computed from those landings only         the landings
R16   The 893 ps ECO is not provisioned          moderate  synthesis, placement and repair at 893 ps,    every base run reports slack at 893 ps and
                                                           SLVT at most 24% in the base                   endpoints under 40 ps
S1    Loopback windows have no common time       serious   one tone-index counter cleared by the frame   bench run ``calibration``: equal arrivals
      reference, so equal arrivals measure                 strobe, advanced on every loopback sample,     measured in windows opened at unaligned
      differently                                          stored with each sample (6.2)                  indices
S2    The loop integrates one residual again     serious   a window is void while the antenna's set is   bench run ``calibration``: a second
      while its correction is uncommitted                  pending or less than ``CAL_LOOP_DELAY``        measurement before the commit; seed from the
                                                           cycles after the commit (6.3); the first       active set (6.5)
                                                           state is seeded from the active set
S3    A set broadcast between the two commits    serious   broadcasts held from the fd commit until the  bench run ``commits``: a set written between
      mixes two sets in one antenna                        td commit; sets wait dirty in the store (7.3)  the commits
S4    The phase ramp is right for one            moderate  bins sent in ascending frequency with         specification 5.3 and 6.6; model's unit test
      subcarrier order only                                ``fh_first`` on the most negative; start       of the start phase
                                                           phase from the first bin's index (6.6)
S5    Software and engine writes of one set      serious   staging set written whole by ``STAGE_WRITE``; bench run ``calibration``: store read-back
      can mix into a set that neither made                 engine sets written whole; software last in    after an estimate and a software write
                                                           the same cycle (7.3, interface 4)
S6    The partition clock window uses the        serious   window divided: 270 to 330 ps inside each     insertion-delay script, partition figure
      whole skew budget, so pin spread of                  partition, 225 to 265 ps from the top pin to   checked before hardening
      the top's tree breaks 495 to 595 ps                  each partition pin (10)
S7    An estimate that leaves between the fd     serious   the fd commit also goes to the engine on      bench run ``calibration``: an estimate between
      and td commits stays dirty, but the td               ``cfg_fd_commit``; the td commit ends the      the commits, a void window after the td commit
      commit ends its pending state, so the                pending state only of antennas that the fd     and the loop delay, a valid one after the
      next window counts the residual twice                commit took (6.1, 6.3, 7.4)                    next pair
S8    The fronthaul lane of slice 3 crosses the  serious   the slice's fronthaul pins stand beside its   the top's sign-off slack check and flat
      die through 13 repeaters (300 ps) and                input registers south of the sine table, and  timing (run r06)
      misses setup by 47 ps at 930 ps, since the           its budget is 83% with at least 6% delay from
      slice keeps 75% of the period and its                the top, so the slice needs no hold buffers
      fronthaul pins sit in the south half of              on these inputs (11)
      its west edge
S9    A reset synchronizer's output reaches the  moderate  three synchronizer stages and a plain         bench run ``resets``: transfers in flight
      synchronous reset logic of every                     register that drives every partition's reset  leave on F1 and none on F2, an access after a
      partition, and of the APB bridge, as it              pin, so the reset acts on F2 after the fall   ``test_mode`` pulse is served, accesses on A1
      asserts, asynchronously, so a flip-flop              and still releases for E5 (3.2, 3.3); two     to A4 after ``apb_rst_n``; the top's sign-off
      can go metastable on the assertion edge,             plain registers after each ``apb_clk``        crossings check; ``make check-resets``: the
      and the bridge can raise a request while             synchronizer drive the bridge, whose reset    top's logic takes every reset through plain
      its held words keep the previous access              acts on the third edge (3.2, 7.1)             registers on its own clock, two on ``apb_clk``
R17   Tied spare flip-flops are unclocked        serious   every spare flip-flop clocked from the        D's whole sign-off runs (constrained and
      registers, and their data pins                       nearest ungated leaf of its own clock and     frozen checks), the insertion-delay and scan
      unconstrained endpoints, which the                   stitched into the nearest chain of that       shift checks on D
      constrained check refuses at every level             clock, data input tied; new sinks listed
                                                           under except (16.2)
R18   The first D1 change (a STATUS[5] flag)     serious   D1's change is the ID stepping and the        D1's record of the spares used by kind and
      needed about 60 gates at one place against           withdrawal of an arm by a write of 0, about   their distance from the changed registers
      a field sized for 30                                 10 to 20 gates; the flag is not in D1 (17)
R19   Whole fan-in cones fit no spare field:     serious   only the logic difference is mapped at the    D1's proof against the patched RTL, the
      each read data bit is registered in the              changed registers' D pins, reusing D's own    sign-off command's equiv and rtl checks
      bridge (ack_rdata) behind the whole read             nets (17)
      selection
R20   The nearest leaf or chain can be of the    moderate  nearest ungated leaf of the group's own       D1's proof and the scan shift check through
      wrong clock: most top dfe_clk sinks sit              clock, nearest chain of the same domain       every chain
      behind the store's per-antenna gates, and            (16.2)
      the bridge's apb_clk registers stand
      beside the register file
R21   The base's layout scripts cannot build     serious   own floorplan, pin and grid scripts for       the compact top through global placement
      the compact arrangement: the top's row               ``gde_cal_wide`` and ``gde_top_compact``,     with the placement check clean, and the
      of five columns puts slice 2 at                      finding partitions, macros and pins by        release run's record check on revisions A
      x = 316.2 um in a 320 um die, the                    query; no macro against the engine's east     to D1
      engine's pins face north, and the top's              edge; the base's scripts unchanged (18)
      grid names its masters
R22   The project's checks hold the derivative   serious   each check that holds a floorplan reads the   the floorplan check and flat timing on the
      to the base floorplan (aspect 2.2 to                 design's targets and its map from instance    derivative, each seen to fail on the
      2.8, five columns, engine pins north)                to level and folder from a table              derivative's layout held to the base's
      and time ``u_cal`` on the base engine                (``flow/designs.toml``)                       table
R23   The derivative would be built with no      moderate  both levels synthesized, placed, clocked and  the worst slack at 870 ps after global route
      margin over its sign-off period                      repaired at 850 ps, signed off at 870 ps      and in each new level's whole sign-off run
                                                           (18.7)
R24   A 46 um strip puts the slices 0.1 um off   moderate  engine 144.018 x 45.9 um, slices at 62.1 um   the bump and landing check on the compact
      the 5.4 um landing pitch                             (18.1)                                        top, a stack on every landing
R25   An RTL change of latency cannot pass the   serious   revision E changes the RTL only by retiming   the bench on E's RTL and netlists, and the
      bench, which fixes the latencies at 8 and            inside the existing stages, with every cycle  record check of the bench's latency figures
      14 cycles and the commit timing                      count kept
R26   No area is left in the frozen outline for  serious   an area budget for each of E's partitions,    the floorplan check's utilization on E's
      a faster synthesis: 2 points over 53%                spares included, read at placement after      levels and the run record's utilization at
      and 54% after revision D's spares                    every change; SLVT before upsizing            placement for each attempt
R27   E's changes would move revisions A to D1   serious   E's own flow folders, settings, macro script  the base rebuilt after E's work
      through the shared macro script, build               and design table entry with 833 ps flat and   byte-identical to the release run's build
      period and design table                              lane periods
R28   The engine and the top also miss 833 ps,   moderate  the top's own levers (repeaters and SLVT on   the top's path groups at global route and
      on the broadcast into slice 0, the                   the broadcast and lanes, store and broadcast  in flat timing at 833 ps, against D1
      estimates into the store and the CFR                 within the centre column), judged at global
      lane from slice 0                                    route
R29   An open level of E would fail every        moderate  E joins the release run only once every       the release run's exit status and time in
      release run                                          level passes; its own target until then       its record
===== ========================================== ========= ============================================= ==============================================

3 Status of the covers
======================

The table gives the state of each cover in this revision. A bench run counts
as passed when the sign-off command's bench check passes with it. A cover that
has not run is listed as open.

===== ===========================================================================
ID    Status
===== ===========================================================================
R1    passed, bench run ``commits``
R2    passed in part, bench run ``commits`` sweeps the occasion end over the held
      beats; a commit swept against an APB-timed staging write has no exact
      expectation and is not covered
R3    passed, bench run ``calibration``
R4    passed, assertion ``delay_line_ports_apart`` in every bench run and bench
      run ``impulse`` at d_int 1 and 31
R5    passed, bench run ``impulse``, 14 cycles at every delay
R6    passed, bench run ``commits``
R7    passed, bench run ``calibration``
R8    passed, bench run ``calibration``
R9    passed, bench run ``resets``
R10   passed, bench run ``commits``
R11   passed, bench run ``resets``, E4 dropped and E5 accepted on every lane and
      path
R12   passed, bench run ``calibration``
R13   passed, runs r01 and r02, outlines in section 9 of the specification
R14   passed on the routed levels of run r07: slice 279.1 to 313.1 ps, engine
      281.9 to 321.2 ps, top pin to partition pins 243.1 to 254.2 ps
      (``flow/check_clock.tcl``), and every register 522.5 to 582.1 ps in flat
      timing
R15   passed in run r07: fed only at the landing grid, the partitions' drop is
      0.29% (slice) and 0.38% (engine) against 0.5%, and the top's from the
      bump array 1.19% against 1.5% (specification, section 10.1)
R16   reported in every run; in run r07 the flat design has +18.3 ps at
      893 ps with 421 endpoints under 40 ps, and revision B (run r08) closes
      893 ps by one ECO round
R17   passed in run r16: the constrained and frozen checks of D's whole runs at
      every level, insertion 279.1 to 313.3 ps (slice), 281.9 to 321.2 ps
      (engine) and 243.0 to 254.1 ps to the partition pins, scan shift through
      every chain (``make check-scan-d``)
R18   passed in run r17: 11 gates (4 NAND2, 3 NOR2, 2 inverters, an OAI21 and
      an XOR2) and no flip-flop, ten of them within 19 um of their pins
R19   passed in run r17: the sign-off command's equiv and rtl checks prove
      D1's netlist equal to the patched synthesis and the patched RTL
R20   passed in runs r16 and r17: the top's 22 spare flip-flops on ungated
      leaves of their groups' clocks (14 ``dfe_clk``, 8 ``apb_clk``) and in
      chains of the same clock; scan shift and D1's proofs pass
R21   passed in runs r19 and r20: the compact top went through global
      placement with the placement check clean, both new levels through
      routing and sign-off by their own scripts, and release run r20 on the
      new flow found every recorded figure of revisions A to D1 agreeing
R22   passed in run r19: the floorplan check, the clock windows, flat timing
      and the fronthaul lane run on the derivative's own table entry, and each
      of them, with the landing check, fails on the derivative's layout held
      to the base's table (``make checks-compact-bad``)
R23   passed in run r19: at 870 ps after global route the engine has
      +22.2 ps and the top +15.5 ps (layout tool's estimate), and their whole
      runs +37.2 ps and +37.1 ps
R24   passed in run r19: 456 of 456 landings of the engine and 780 of 780 of
      the slices meet a via stack in the compact top
R25   open: revision E has not been begun
R26   open: revision E has not been begun
R27   open: revision E has not been begun
R28   open: revision E has not been begun
R29   open: revision E has not been begun
S1    passed, bench run ``calibration``
S2    passed, bench run ``calibration``
S3    passed, bench run ``commits``
S4    passed, model unit test of a ramp-mode set against a time-domain set of the
      same arrival
S5    passed, bench runs ``calibration`` and ``registers``
S6    passed in run r04, each level inside its part of the window
S7    passed, bench run ``calibration``; the same run fails without ``cfg_fd_commit``
S8    passed in run r06: the top's sign-off setup +41.1 ps, flat +23.1 ps
S9    passed: bench runs ``resets`` pass and fail with the reset acting on F1,
      and the top's sign-off crossings check passes in run r06; on revision
      D2's RTL ``make check-resets`` passes, and it fails on the reset control
      of revisions A to D1 (``make check-resets-bad``)
===== ===========================================================================
