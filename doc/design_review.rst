Design review
=============

The plan was read against the requirements by reviewers who had no part in
writing it, each working concrete cases through it. Every fault they could
show is listed here with its fix and the test or run that covers it. A
second reading added cases R14 to R18, and a reading of the reshaped
outline and the fifth top scan chain added R19 and R20. The amendments for
the clk_nav stop path and for masks in dumps added R21 to R25, and the
release 1.2 ECO for a quadrant's first tag during the stream added R27 to
R30, and its implementation R31. Faults found at the ports of release 1.2
added R32 to R39, which release 1.3 mends. Every test and run named in the
last column passes as of run R38 (runs/), on the RTL and on the routed
netlists where the column names a netlist simulation, except R26, which
stays open. R26 was found after the amendments, when the control bench was
run in the event simulation with the cells' timing. The tests of R32 to R39
fail on the RTL of release 1.2 (runs/r38_signoff.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Histogram read sampled at the end of cycle 5 and write at the end of
       cycle 8 are three edges apart, so with two-deep forwarding a hit three
       detections after another reads the word on the edge on which port B
       writes it, and a count is lost.
     - serious
     - Write moved to the end of cycle 7 (DOUT captured at the end of cycle
       6), so the two previous writes are the only ones in flight and two-deep
       word forwarding covers every distance. A transport stage would add a
       level.
     - Partition bench run ``forwarding`` (distances 1 to 4, every
       combination) and scenario bench run ``hits``; RTL assertion that no
       port A read and port B write of one address share an edge unforwarded.
   * - R2
     - A quadrant with no tags never reaches an epoch's reference time, so
       its snapshot and freeze never happen and the loop stalls or moves at a
       core-time point that the model cannot reproduce.
     - serious
     - Idle time markers from the FIFO write side carry tag time and move
       epochs; epoch k+1 is computed from the snapshots of epoch k-1; the
       host masks a quadrant that has seen no tag.
     - Scenario bench run ``silent`` (one quadrant silent for three epoch
       periods, one at very low flux) against the model; partition bench run
       ``markers``.
   * - R3
     - Two clock switches in quick succession stop core_clk for about 120 ns;
       with about 5 FIFO entries in synchronization the 16-entry tag FIFO
       overflows at one tag per tdc_clk cycle.
     - serious
     - A new select is held until the previous switch has ended and core_clk
       has run 4 us on its source.
     - Scenario bench run ``switch`` (five switches under sustained traffic,
       two back to back, DROPPED = 0); control bench runs ``clock_switch`` and ``nav_loss``; netlist
       clock-switch simulation.
   * - R4
     - The throughput figure counted cycles in which the FIFO held an entry:
       at 100 MHz tags and a 120 MHz core a pipeline that never stalls scores
       833, not 1,000.
     - serious
     - The figure counts cycles in which the FIFO's read side is not empty
       (OCCUPIED against POPPED).
     - Scenario bench run ``workload`` prints ``FIGURE
       detections_per_kcycle``.
   * - R5
     - clk_nav stops while selected: core_clk stops, ingress fills, and the
       nav gate can only close on a clk_nav edge, so no packet can return the
       core to clk_osc.
     - serious
     - A clk_osc monitor of a clk_nav toggle; after 16 cycles without one it
       resets the nav side of the mux, kills the nav gated clock, falls back
       to clk_osc and sets NAV_LOST.
     - Control bench run ``nav_loss`` (clk_nav stopping high and low in
       mid-traffic); netlist clock-switch simulation.
   * - R6
     - A core reset discards words already in the ingress FIFO, so the core
       reads a data word as a header and can write a register; a half-sent
       response loses its tail.
     - serious
     - Framing on clk_osc with a first-word FIFO bit, resets decoded at
       ingress, ready low until the reset ends, the rest of a cut packet
       discarded, egress completes every packet whose header it has sent.
     - Control bench runs ``cut_ingress`` and ``cut_egress`` (a core reset at each
       word position of a long packet in both directions, and a packet in the
       first cycle after the reset).
   * - R7
     - With one synchronizer per domain a FIFO cannot be held in reset from
       either side, and a tdc reset clears the only flops that could count
       the tags it drops.
     - serious
     - Each reset source is synchronized once into each domain that must see
       it; a soft reset holds tags, drains, then clears both pointers
       together; DROPPED lives on tdc_clk and only rst_n clears it.
     - Control bench runs ``core_reset``, ``tdc_reset``, ``por_reset`` and ``reset_sweep`` (each reset alone in
       mid-traffic and in each cycle of a transfer, PROCESSED + DROPPED =
       tags presented, an access in the first cycle after each reset).
   * - R8
     - A 250 um hub stripe between two partition rows broke the 25 um channel
       limit, and a 25 um channel holds about 118 tracks against 133 tag
       signals and about 920 partition pins.
     - serious
     - One row of four partitions along the north with 25 um channels; a
       south band holds the top logic, its macros and the keep-out; every
       partition's pins face the band.
     - Floorplan check in CI (channel widths, keep-out, pin sides).
   * - R9
     - The top macros (784 and 417 um wide) did not fit a 340 um column, and
       rotated their Metal4 supply stripes ran parallel to the Metal5 straps.
     - serious
     - Top macros R0 or MX in the south band; the partitions' rotated macros
       are joined by TopMetal1 straps with via stacks to their Metal4 pins.
     - Sign-off grid and macros checks; floorplan check of macro orientation.
   * - R10
     - "Tags valid from 1.0 ns to 4.5 ns" could mean a stable window around
       the capture edge rather than the earliest change and latest arrival.
     - serious if the reading is wrong
     - Not changed: a valid time after a clock edge is the usual statement of
       an output's minimum and maximum delay. The specification states the
       reading and the integration notes ask the TDC's owner to confirm it.
     - Top-level timing of the tag ports in every functional mode and
       corner.
   * - R11
     - A dump must read and clear 1,024 words; binning restarting at a fixed
       epoch before the clear ends loses counts, and waiting for the clear
       ties the restart to core_clk.
     - serious
     - Freeze window named by two epochs, one aligned stream once all
       quadrants are frozen, windows shorter than the stream at 102.3 MHz
       plus margin refused.
     - Scenario bench runs ``dump_osc`` and ``dump_nav`` (shortest accepted
       window, a refused short window).
   * - R12
     - Four 16-bit bins summed into a 16-bit bin clip after 0.34 s at full
       rate.
     - minor
     - Summed bins saturate and flag it; the specification bounds the
       binning window.
     - Scenario bench run ``saturate``.
   * - R13
     - The mux's nav-side flops get no clock in scan shift, so they are
       unscanned and unconstrained there.
     - minor
     - Test clock muxes on all four roots.
     - Sign-off constrained check in scan_shift; scan shift simulation (``make scan-sim``).
   * - R14
     - Case analysis on the mux enables removes the enable timing at both mux
       gates, so a disable can leave a 0.23 ns pulse on core_clk that no mode
       times.
     - serious
     - Each source has a latch-based clock gate whose enable is free; the
       unselected source is stopped at its gate's output in the constraints,
       so both gates' enable checks are timed in both functional modes, and
       the enable flops are placed beside the gates.
     - Timing of the gate enables in func_osc and func_nav; netlist
       clock-switch simulation with a pulse-width monitor.
   * - R15
     - A reset clears flops, not SRAM: the first dump after power-up or after
       a reset in mid-dump sums random or stale counts.
     - serious
     - After every core reset each quadrant writes zero to all 1,024 words
       (the CLEAR phase of the reset sequence, with tags held off).
     - Partition bench run ``resets``; control bench runs ``core_reset`` and ``por_reset``.
   * - R16
     - A core reset that drains the egress FIFO waits for the host's
       ``pkt_out_ready`` and can hang both ports.
     - serious
     - The core reset clears the egress FIFO without draining; egress
       completes a started packet with 0xDEAD_BEEF words; every reset has a
       fixed length.
     - Control bench run ``cut_egress``.
   * - R17
     - A second dump overwrites the summed histogram while the search still
       reads it.
     - serious
     - A DUMP is refused (ERROR 3) from the acceptance of a dump until its
       search ends.
     - Scenario bench runs ``dump_osc`` and ``dump_nav``.
   * - R18
     - A quadrant's 16-bit bin wraps (and carries into its neighbour) after
       1.34 s at full rate, and escapes the saturation flag.
     - serious
     - Each quadrant bin saturates at 65,535 without carry; a sticky
       HIST_OVERFLOW is passed with the dump into SATURATED.
     - Partition bench run ``saturation``; scenario bench run ``saturate``.
   * - R19
     - Sized from the synthesized estimate, the reshaped partition (390 rows,
       707.52 um) leaves the top 0.1% under its die-area goal, so one more
       band row or a few more flops breaks the goal.
     - serious
     - The partition's outline is fixed in its settings at 390 rows of 1,428
       sites from R16's routed cell area at 52% (implementation plan,
       section Derived sizes); check-floorplan holds both die-area goals.
     - Runs R17 and R18 (die 5,571,979 um2 against 5,600,000 um2 with a
       band of 112 rows), ``make check-floorplan``.
   * - R20
     - A fifth top scan chain fails at stitching (no ``scan_in[20]``) and at
       check-floorplan (four top chains expected) unless the ports, the
       stitching and the check change together.
     - serious
     - ``scan_in`` and ``scan_out`` are 21 bits wide in the RTL, the top's
       scan plan has five chains, check-floorplan counts five, the scan
       shift simulation takes all 21 chains, and equivalence is proved on
       the new netlist.
     - Runs R17 and R18: five top chains of 711 to 715 flops, ``make
       scan-sim`` (21 chains), the sign-off's equiv and rtl checks.
   * - R21
     - A falling-edge enable register on the clk_nav leg keeps an open gate
       while clk_nav is stopped low, since the handshake reset changes its
       D but no falling edge follows. A clk_nav that restarts 1 ns before
       the delayed clear then passes a 1 ns pulse onto core_clk.
     - serious
     - The nav leg is an enable latch, transparent while clk_nav is low
       (sg13g2_dllrq_1), with its clear on RESET_B, followed by an AND with
       clk_nav. The handshake reset closes it at once while the clock is
       low.
     - Control bench run ``nav_loss`` (clk_nav stopped high and low, restart
       swept from the handshake reset to 5 ns after the clear in 0.5 ns
       steps, no core_clk phase under 4.167 ns); ``make switch-sim`` at both
       corners.
   * - R22
     - Clearing a masked quadrant that has not frozen lets the stream's
       clear meet an increment on one word: the quadrant may still be
       binning detections from before the window, and a count that read the
       word before the clear writes the old value plus one after it.
     - serious
     - Every quadrant, masked or not, is frozen before the stream reads it.
       A quadrant that has popped no tag since its FIFO was last cleared,
       with its FIFO empty, counts as frozen, since nothing of it is in
       flight.
     - Scenario bench runs ``silent_masked``, ``masked_dumps`` and
       ``masked_dumps_nav`` (a quadrant masked across two dumps with
       traffic and unmasked in mid-window, in func_osc and in func_nav,
       with one model result); the partition bench's ``markers`` run
       (frozen falls with the first tag after a FIFO clear and does not
       rise again while binning).
   * - R23
     - A mask write that takes effect at once acts in core time: an unmask
       18.5 us after a stream starts lands after the stream in func_osc and
       inside it in func_nav, and puts stale snapshots into the next DLL
       sums, so the two modes and the model disagree.
     - serious
     - A mask write takes effect at the next epoch broadcast. A dump uses
       the mask of its freeze epoch E1 and the loop the mask of each
       snapshot's epoch (interface specification, sections Dump and coarse
       search, Delay-lock loop and NCO); the model follows.
     - Scenario bench runs ``unmask_osc`` and ``unmask_nav`` (an unmask
       written during a stream, equal to the model in both modes);
       ``silent_masked``'s telemetry.
   * - R24
     - A fallback under full traffic stops core_clk for about 175 ns
       against the 160 ns that a tag FIFO holds, so tags are dropped.
     - minor
     - No fix. The drops are counted in DROPPED, and PROCESSED plus DROPPED
       equals the tags received (interface specification, section Tag FIFO
       and drops).
     - Control bench run ``nav_loss`` checks the count identity.
   * - R25
     - The latch clear's synchronizer takes its asynchronous input from a
       scanned register, whose chain data would clear the synchronizer and
       the latch during shift.
     - minor
     - The synchronizer's test_mode bypass holds the clear inactive in
       scan_shift.
     - ``make scan-sim`` through all 21 chains; the sign-off's scan_shift
       timing.
   * - R26
     - clk_nav stopped low restarts with a rising edge in the same instant as
       the handshake reset. The latch's D falls as its gate closes, and with
       the cells' own zero delays the AND passes a zero-width pulse.
     - minor
     - No fix. Both events are asynchronous, so the latch's setup and hold
       window around the restarting edge can't be closed. The interface
       specification (section Clocks and clock switching) states the
       exception.
     - Open. Control bench run ``nav_loss``, restart at 0.0 ns after the
       handshake reset: passes in the two-state simulation, fails in the
       event simulation with the cells' timing (core_clk high phase of
       0.000 ns).
   * - R27
     - A masked quadrant dark since a TDC reset holds the dump's FREEZE
       epoch E1 pending. The NCO does not wait for a masked quadrant, so
       about 100 core cycles after the stream starts it broadcasts E1 + 1,
       which replaces the pending E1 and its FREEZE flag. The quadrant's
       first tag, at word 500, meets no FREEZE epoch and bins inside the
       window.
     - serious
     - A broadcast that replaces a pending epoch never activated carries
       its FREEZE and THAW flags, THAW winning. A quadrant held frozen for
       the stream bins nothing until its next THAW activation (interface
       specification, sections Activation and Dump and coarse search).
     - Scenario bench runs ``idle_replaced`` and ``idle_replaced_nav``
       (masked dark quadrants whose first tags come after the epochs that
       follow E1 and E2 replaced their pending ones), ``idle_mid`` and
       ``idle_last`` with their func_nav runs; each fails on release 1.1.
   * - R28
     - A TDC reset sent about 9 us before E1's time clears every FIFO.
       Every quadrant is then idle and so frozen, and the stream starts
       before the window opens, while the tags that follow, from before E1,
       go unbinned (about 850 a quadrant at full rate).
     - serious
     - The stream starts only once every quadrant is frozen and at least
       one has activated E1 since its broadcast. With every quadrant dark
       the dump waits and STATUS shows it pending.
     - Scenario bench runs ``reset_window`` and ``reset_window_nav`` (a
       TDC reset between the broadcast of E1 and its time, every quadrant
       dark for 900 cycles after it); fail on release 1.1.
   * - R29
     - The top samples the frozen flags at one edge and the quadrant first
       sees the stream's read two edges later. A quadrant whose read side
       turns occupied in between reads frozen low at the first read, so a
       hold that starts there never starts, and words 0 to about 8 are
       neither read nor cleared.
     - serious
     - The top presents the read of word 0 in the cycle right after its
       decision, and a quadrant that reported frozen at the decision holds
       it from there to the read of word 1023 (interface specification,
       section Partition interface). The new registers are clock-tree
       exceptions of the ECO's frozen table.
     - Scenario bench runs ``idle_read`` and ``idle_read_nav`` (the first
       tag at the stream's first read, a masked and an unmasked quadrant);
       the partition bench's ``markers`` run, which watches frozen from the
       decision through the stream; both fail on release 1.1.
   * - R30
     - A quadrant overflows a bin and is then masked. The stream reads it,
       and the read of word 1023 clears HIST_OVERFLOW, which the
       specification and the model keep in a quadrant masked at E1, so
       QSTATUS bit 0 reads 0 where the model gives 1. Release 1.1 has the
       same fault.
     - minor
     - The end of the stream no longer clears HIST_OVERFLOW. The top's
       clear write with the dump's mask still clears the unmasked
       quadrants.
     - Scenario bench runs ``masked_overflow`` and
       ``masked_overflow_nav`` (QSTATUS bit 0 read after the dump); fail on
       release 1.1.
   * - R31
     - The ECO's first rule carried the replaced epoch's flags into the new
       one with THAW winning. A masked quadrant dark since a TDC reset then
       merges the first dump's FREEZE and THAW and the second dump's FREEZE
       into one pending epoch with both flags. Its first tag before the
       second decision turns binning on and frozen off for good, so the
       second dump never starts. A tag during that stream turns binning on
       while the stream clears the words.
     - serious
     - A new epoch with flags of its own keeps them, and one without flags
       carries those of the epoch it replaces, which leaves binning as
       activating the epochs one after another would (interface
       specification, section Activation).
     - Scenario bench runs ``thaw_carried`` and ``thaw_carried_nav``
       (a masked quadrant dark across the first dump's THAW and the second
       dump's E1); the model's unit test of the three orders of flags.
   * - R32
     - The host writes EPOCH_PERIOD during an epoch with the loop running.
       The NCO adds the new period to T for the next epoch but advances the
       phase by r times the old one, so the NCO's phase lies far from the
       code phase at its own epoch time (434 half-chips for a period write
       from 0x80000 to 0x0C61C9).
     - serious
     - A step register takes EPOCH_PERIOD at each broadcast and serves both
       sums of the next step. The specification states which epoch a write
       first acts on (Delay-lock loop and NCO).
     - Scenario bench runs ``period_write`` and ``period_write_nav``; fail
       on release 1.2.
   * - R33
     - Epochs lag the tags (EPOCH_TIME0 behind them, or after a long dark
       spell), so each epoch is activated at its broadcast and E2 comes
       1.6 us into the stream. The partition's hold turned binning off again
       in every cycle after the THAW, for good, and an increment took the
       histogram's read port from a stream read, so a word was neither read
       nor cleared.
     - serious
     - The top broadcasts E2 only once the stream has been read. The hold
       starts once, at the first held read, and a THAW activation ends it.
     - Scenario bench runs ``thaw_lag``, ``thaw_dark`` and their
       ``_nav`` twins (properties: UNBINNED still once the epochs pass E2,
       every summed word outside the tags' row 0, no assertion); partition
       bench run ``stream_hold``.
   * - R34
     - Five REG_READs queued ahead of a CORE_RESET get four answers: HOLD
       was 64 clk_osc cycles, and a quadrant read takes the core about 18.
       Answers still in the egress FIFO when RESET cleared it were lost too.
     - serious
     - A CORE_RESET's HOLD lasts until the command unit is idle with the
       ingress FIFO empty and the egress FIFO empty, at least 64 and at most
       4,096 cycles (interface specification, section Resets).
     - Control bench run ``reset_reads`` (1 to 12 reads, on both clocks,
       some answered before the egress side sends the ones ahead).
   * - R35
     - After the search of a dump, DUMP, FOLD and SUM stayed refused and
       STATUS bit 4 stayed set until E2's broadcast, for as long as the NCO
       was stopped once CTRL.RUN was cleared.
     - serious
     - Dump pending covers the dump to the end of its stream only. The THAW
       of E2 stays armed beside a later dump's. A DUMP whose E1 is not later
       than an armed, unbroadcast E2 is refused.
     - Scenario bench runs ``dump_after_search``, ``restart_thaw`` and their
       ``_nav`` twins.
   * - R36
     - A TDC_RESET whose RESET phase met a clk_nav fallback left the
       FIFO's read pointer uncleared, since the 16-cycle clear crossed on a
       core_clk that stopped for about 23 clk_osc cycles. The quadrants then
       popped 10 to 19 phantom tags of time 0.
     - serious
     - RESET lasts 64 clk_osc cycles, so the read side sees the clear for
       more than 16 core cycles across a fallback.
     - Control bench run ``nav_stop_tdc_reset`` (clk_nav stops high or low
       0 to 152 cycles after the TDC_RESET's word).
   * - R37
     - SATURATED took the quadrants' HIST_OVERFLOW at the decision. That
       flag is the host's to clear, and a masked quadrant keeps it across a
       stream that clears the overflowed bin, so a dump could be flagged
       for a bin that it no longer held, or not flagged for one it held.
     - minor
     - Each quadrant records bin overflows since its last stream
       (stat_flags[6]), and SATURATED takes that record.
     - Scenario bench runs ``overflow_flags`` and ``overflow_flags_nav``;
       partition bench run ``saturation`` (the flag across QSTATUS_CLEAR, a
       stream and a core reset).
   * - R38
     - A quadrant held for a stream whose first tag activated a pending
       epoch without flags reported frozen after the hold, until its next
       THAW, since the activation copied the hold's binning state into the
       FREEZE state that frozen reports.
     - minor
     - The FREEZE and THAW state is kept apart from the hold, and frozen
       reports it after the hold.
     - Partition bench run ``stream_hold``.
   * - R39
     - The timed clock-switch simulation listed the cell models' timing
       check violations without judging them. Those on an ingress FIFO
       entry came from its scan data pin, driven by chain 16's lockup latch
       at any phase of clk_osc, a pin that no functional run uses.
     - minor
     - The SDF of the timed runs leaves out the scan data checks, and every
       violation after reset outside a synchronizer's first stage fails the
       run.
     - ``make switch-sim``; ``make switch-checks-selftest`` (a damaged SDF
       that must fail).
