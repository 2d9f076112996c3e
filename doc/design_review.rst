Design review findings
======================

The plan was reviewed twice before design work by working concrete cases through it. Each finding below gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. The status column gives the result of that test or run in the release 1.0 run (runs/release-1.0, commit 1425ea7, which ran the ci and review groups, the full-length and rate runs and four seeds of place and route), or of CI on that commit, unless it names another run. A finding that is fixed only in the specification and the model is marked as such until the RTL and its test exist.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - A left reset during playback of A and capture into B returns the completion toggle to 0, so the core plays half-written B, or the left side captures into A while A plays. Register writes after a core reset and FIFO pointers after a link or HyperRAM reset repeat or lose transfers in the same way.
     - serious
     - The core owns and grants both buffers. FIFO pointers of the left crossings are reset with the core only, the core drains events before it reclaims a reset side's buffers, and REARM voids stale grants (Replay buffer protocol).
     - Murphi model of the replay protocol with one-sided resets; testbench case per domain reset alone in mid-traffic with an access in the first cycle after it.
     - passed (Murphi model, bridge tests with left resets, host domains reset alone, top-level reset_<domain> tests with an access in the first cycle after each reset); the link reset's first slot comes 19 link cycles late (reset_link, a listed miss)
   * - DR-2
     - A left cable pull during capture resets the left domain before the core learns of the emission, so it gets no frame, no count, and the emission number restarts.
     - serious
     - Every trigger reaches the core as ACCEPT or DROP through the event FIFO, and the core numbers emissions and counts drops.
     - Testbench case that pulls the left cable mid-capture and checks the dropped frame, its number and the counter against the model.
     - passed (top-level pull_left, bridge tb_replay)
   * - DR-3
     - The right-to-left FIFO comes up at 2 words one time and 3 the next, so lanes move 20 ns against the trigger. A trigger edge near a sampling instant moves by a bit between emissions.
     - serious
     - Every lane and the trigger are delayed to one fixed latency after left lane 0, above the FIFO's largest latency plus skew. The trigger has its own input delay and bit offset, trained with the lanes where the front end can.
     - Retraining cases with the FIFO at each latency and the trigger swept across its sampling instant, matched sample for sample.
     - passed (top-level retrain: the FIFO started with 3, 4, 5 and 3 words, the late starts forced through a late-resolving synchronizer; trigger_sweep: the trained trigger at 0 to 5 ns after lane 0 in 0.5 ns steps, latency 576 and every frame equal to the model)
   * - DR-4
     - One missing 100 MHz edge shifts a side's 16 lanes by 2 bits, and an activity monitor sees only a stretched period.
     - serious
     - Period and sixteen-edge span measured with the 200 MHz clock (Clock monitors). A failure is a clock loss.
     - Testbench cases with a missing edge, an extra edge and a runt on each forwarded clock.
     - passed (monitor tests with missing, extra and runt edges at five phases, flagged by the span or the word count check; top-level glitch test)
   * - DR-5
     - An empty-gated reader of the right-to-left FIFO sees a late pointer as empty for one cycle, so the right lanes slip a word for good.
     - serious
     - The FIFO fills to half and is then read every left cycle. Under- and overflow are side faults.
     - Long run with the right clock's phase swept through a full cycle, and a forced overflow.
     - passed (forced overflow; top-level phase_sweep and phase_sweep_ahead: the right side walks 25 ns behind and ahead over 40 emissions with no FIFO fault, and the far variants fail as they must)
   * - DR-6
     - Per-emission settings switched at the trigger reach the previous emission's late trackers, and settings switched at replay take host writes meant for the next one.
     - serious
     - Window, set and number are taken at the trigger and travel with the buffer, and each set is fetched into the bank bound to its buffer.
     - Testbench sequence with a new steering on every emission and host writes during capture and playback; Murphi model with window and set in the events.
     - passed (top-level steering, Murphi model)
   * - DR-7
     - The tracker takes about 171 to 177 LUTs against 140 once its widths and start load are mapped.
     - serious for the budget
     - One loader per beam preloads each tracker's start values into its idle registers 12 cycles before its start, and the decision term uses two parallel adders. No width is cut. The architecture's loading through the adders' operands was measured and dropped, because the operand multiplexers sat in the loop and cost more.
     - Out-of-context run of one tracker, LUT count and Fmax in runs/.
     - run: 234 cells and 169.6 MHz out of context (commit be7ad75), estimate of 140 missed
   * - DR-8
     - Four pairs at 400 Mb/s carry exactly 16 bits per word and every code is a legal sample, so headers, dropped frames and the word boundary cannot be found.
     - moderate
     - Superseded by R-2: fixed 64-bit slots with a sync that payload cannot imitate, separate sample and header fields, samples saturated to plus or minus 32,767.
     - Back-end model that finds slots from any bit offset; full-scale saturating sample next to a header.
     - passed (link unit tests and top-level cases)
   * - DR-9
     - The X2 start-up sequence halts the word clock, so a monitor that sees a loss restarts it in a loop, and a monitor inside the side reset never sees the clock return.
     - moderate
     - The monitor is outside the side reset and masked from the first stop until 32 edges after release.
     - Cable-pull case that counts one start-up sequence per return.
     - passed (monitor tests, top-level pull_left)
   * - DR-10
     - 1.88 kHz counted only playback cycles, and waiting for an idle core adds the drain, so a backlog builds until triggers drop.
     - moderate
     - Playback runs back to back with a fixed 16-cycle gap and per-emission state restarts with the marker. The highest rate is derived exactly (Highest trigger rate).
     - Full-length run at the stated highest rate with no drop, and just above it with NO_BUFFER drops.
     - passed (top-level rate: 20 triggers at exactly the highest rate for WINDOW 128 all play, one trigger half a period early gives one NO_BUFFER drop; top-level full_rate: six full-window emissions at the highest rate with the core clock 100 ppm slow and a trace, all played and equal to the model, one early trigger dropped with NO_BUFFER)
   * - DR-11
     - For a receive beam that misses a source in front of the aperture, the transmit distance jumps by 82 to 408 bits at the focal depth, which a 0 or 1 increment cannot follow.
     - moderate, later release
     - Specified for the later release: a second two-word window per read port and a jump broadcast to the beam (see R-6).
     - Later release's focusing study with targets near and beyond the focal depth.
     - not built yet
   * - DR-12
     - Trace writes 50 MB/s while the USB bridge reads about 40 MB/s, so a concurrent reader reads overwritten data.
     - minor
     - A trace is a bounded capture that stops when full and flags an overrun when read behind.
     - Testbench case that reads while tracing and checks the flag.
     - passed (host smoke test; top-level trace, 617 records equal to the model, trace_read_ahead, read-ahead set at and beyond the write pointer, and trace_full, a trace that stops on a full region after 786,432 records)
   * - DR-13
     - Dropped triggers, trace control and fill level, and parameter fetch had no listed crossing.
     - minor
     - All are in the crossing table of the specification.
     - Routed crossing check that fails on a crossing not in the table.
     - passed on seeds 1, 3 (committed) and 4: 4,490 paths in 84 rows, none unlisted or through logic, Gray skew and reset destinations checked; seed 2 misses the bound of one row (fast_reset, 5.170 ns against 5.000 ns), listed in the README

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R-1
     - A cable is pulled during emission 10 and triggers 11 and 12 are refused or never seen. With each accepted trigger taking the next set, trigger 13 is beamformed with set 11 and every later line stays two sets behind, with valid-looking frames.
     - serious
     - Indexed trigger mode (default): the front end sends the set index and its parity on the trigger line after the trigger bit, and the set is fetched during capture. Pulse mode keeps the old behaviour for front ends that cannot send the index, and says so.
     - Model tests of the trigger frame; testbench case that drops triggers during a pull and checks the set of the next frame.
     - passed (top-level pull_left: set of the next frame)
   * - R-2
     - On a plain serial pair, samples 0x0001 then 0x0000 form 0x8000 at a 15-bit offset, and a header field reaches 0x8000 after 32,768 emissions, so a back end that starts mid-frame locks wrongly.
     - serious
     - 64-bit slots with 16 ones of sync and payload groups that each start with a 0, so the sync cannot occur at any other offset. Header words are never searched for a marker.
     - Model test that decodes slots from every bit offset, with payloads built to imitate the sync.
     - passed (link unit tests from every offset)
   * - R-3
     - A reflection adds one 100 MHz edge, giving two 15 ns word periods that each pass a 3-to-5 count window, so a side moves by 2 bits without a flag.
     - serious
     - The monitor also checks the span of sixteen word-clock edges (63 to 65 fast cycles), which a lasting 10 ns shift always fails.
     - Testbench case with an extra edge and a lost edge on each forwarded clock.
     - passed (monitor tests, top-level glitch test)
   * - R-4
     - A fixed offset subtracted from the read index makes the centre tracker read an echo when its image point is already deeper, so the edge element is 1.6 bits out at 10 mm for a broadside f/1 beam.
     - serious
     - The image points start a fixed 512 cycles after the marker and the read index is (u + v + 1) div 2 with no offset.
     - Model recurrence tests against exact geometric delays; focusing study.
     - passed (model tests, core against the model, focusing study)
   * - R-5
     - Resetting the divider at a trigger that falls 5 modulo 8 cycles after the previous one gives a 5-cycle period, so the apodization of the tail sample gets 20 channels and ASIC paths signed off at eight cycles get five.
     - serious
     - The restart sets the divider phase to 0, which can only lengthen a period (8 to 15 cycles), and each decimator's snapshot register holds its sample until the next edge while the shared comb engine and the apodizer take the eight groups.
     - Decimator unit test with markers at every spacing modulo 8, checking every divided period and the samples against the model.
     - passed (back-end tests at every spacing modulo 8)
   * - R-6
     - The virtual-source jump needs old word A and new words B and B+1 at once, and a serial loader cannot move 32 running trackers in one step.
     - moderate, later release
     - Specified for the later release: a second two-word window per read port, filled before the jump and swapped in at its step, and a jump broadcast to every tracker of the beam.
     - Later release's tests.
     - built in the second release (see V-3 and V-4 below)

Review of the second release
----------------------------

The plan for the virtual transmit source was reviewed in the same way before its RTL was written. The status column gives the result in the release 2.0 run (runs/release-2.0, commit 558268e), or of CI on that commit, unless it names another run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - V-1
     - A transmit line focused at 6 cm and steered 30 degrees, with four receive lines at the two-way Nyquist spacing: the outer line passes 731 L from the focus, so right after the jump p - n = +34, against the -48 that the delay line needs with A = 512. Such sets would be refused beyond about 13 degrees at 6 cm.
     - serious
     - A = 1,024. The core latency grows by 512 cycles to 1,088, the bank hold after a playback by the same amount, and the smallest WINDOW becomes 60 so that a tracker reading past its window never reaches the emission two later. The replay window stays 133.12 us, and the depth covered below a focus is given by the study.
     - Focusing study with sources in front at 2, 4 and 6 cm, steered to 40.1 degrees (the outer line at 45); compiler tests of the lag rule after the jump at its limit; core_min_window at the new lag.
     - compiler and core tests pass (tests/model, tests/unit, CI); the study compiled every set, no target read past the window, and all 159 source targets meet the 2 dB bar with the advance gain (C-1 below); the longer bank hold makes short windows fetch-bound, which the specification's highest rate now states (window_min and trace_full at the old rate are listed misses)
   * - V-2
     - With each accepted trigger taking the next set, a dropped trigger would shift every later focused emission onto its neighbour's set.
     - serious, already handled
     - The first release names the set on the trigger line (indexed trigger mode). Pulse mode keeps the shift and says so.
     - Top-level pull_left (first release) and a cable pull between two focused emissions.
     - passed: pull_left and focus_pull (the emission after the pull plays its own set, and its wrong-set row fails)
   * - V-3
     - A start moved to n_j + 1 is preloaded at n_j - 11 with the jumped pointer. Filled by the shadow rule it would get words w_j bits ahead and read outside its window until about n_j + 9.
     - moderate
     - Changed from the plan: no tracker starts from n_j - 15 to n_j + 12. The compiler moves such starts to n_j + 13, so every tracker that is open while the second window is filled is running, the read port needs no per-tracker rule, and the trackers keep no second set of flags. The weight lost at the aperture edge is below 7 x 10^-5 at a 2 cm focus.
     - core_jump (starts that the plan puts at n_j + 1 and n_j + 12), the window assertions of every tracker (valid word and the word it holds), the track array's assertion on a start beside a jump and its bad-input row track_early_start.
     - passed (tests/unit/run_core_tests.sh, CI)
   * - V-4
     - The read ports need w_j from the announcement on, while the generator's live w differs from it before the jump (26 against 20 for a line 20 L from the focus).
     - moderate
     - w_j is an 11-bit beam setting on the beam's bus, and the generator asserts in step n_j - 1 that its own w equals it.
     - The assertion, and core_jump/corrupt_w_j, whose w_j is one too high and must fail on its samples and the assertion message.
     - passed (core_bad_jump fails as it must, CI)
   * - V-5
     - A tenth of 234 cells is 23 per tracker, and the plan's shadow adder and beam select, window flags, jump operand and generators add up to about 30.
     - moderate
     - Changed from the plan: the second window is the other half of the tracker's window LUT RAM, selected by a bank bit per beam; the second-window words are fetched in two fixed slots of the beam for every tracker, so no tracker keeps a shadow pointer, crossing logic or second flags; one adder per read port replaces its incrementer and adds the beam's offset; the jump enters the pointer's adder as an operand; and one recurrence in the generator serves the plane wave and both sources.
     - Out-of-context runs of one tracker, one read port and one generator, and make unit-area (the whole design synthesized with the tracking unit kept apart) against the first release.
     - met: one tracker 245 cells (limit 257) at 168.24 MHz out of context; tracking unit 29,806 against 27,359 cells, 8.9 % (make unit-area); the advance gain of C-1 lies in the back end, outside the unit
   * - V-6
     - w_j is about d, not 2 d, and the plan's limit dropped the transmit excess before the jump, so it allowed only 0.7 mm. w_j reaches about 1,900 at A = 1,024.
     - minor
     - The lag rule is checked exactly in step n_j + 1, w_j has 11 bits, and the compiler refuses a wider one.
     - Compiler tests at 2,047 and 2,048 and at the lag limit after the jump (margin 0 passes, -1 fails).
     - passed (tests/model/test_source.py, CI)

Found during the change
~~~~~~~~~~~~~~~~~~~~~~~

The focusing study of the second release found one fault that the review of the plan had not named.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C-1
     - A target 0.6 mm from a focus in front, on a receive line that passes the focus at 1.5 line spacings. Near the line's closest point to the source u grows on about every second step, so with the held-bit rule ZERO the chain's gain falls toward one half, and a target moved across the line is imaged with another gain. 14 of 18 such targets missed the 2 dB bar by up to 3.40 dB, and REPEAT missed 5 of them.
     - serious
     - Changed from the plan: every beam with a source in front scales y, ahead of the compensation filter, by a Q14 factor from its own count of du over the 24 steps that end with the sample's block (specification, Advance gain). Plane-wave and behind beams are not scaled, so their samples stay those of the first release. The cost in the back end is one multiplier and a 5-bit count per beam, and one four-entry queue of the factors of all four beams.
     - Focusing study with the chain of the RTL; core_gain (both clamps, the largest factor, unscaled plane and behind beams) and its row without the gain that must fail; tests/model/test_gain.py from the specification's formula.
     - met: 18 of 18 targets near a focus within 1.20 dB, and all 159 source targets within 2 dB; core_gain passes in the core tests (CI) and on the bf_core netlist (run by hand on the netlist of the release run), and its row without the gain fails


Review of the third release
---------------------------

The plan for the third release (board robustness and a focused transmit over the whole sector) was reviewed in the same way before its RTL was written. The host driver that the same review looked at (T-4) belongs to a later release. The status column gives the state on the commits after release 2.0, which have not had a release run. It names the run or test that gave each result.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - T-1
     - The failing part beside a cut eye often runs past tap 0 or tap 127 itself, so training measures only part of it (for example 2 taps). Taking the eye as 200 taps less that width puts the point at tap 101 and leaves 0.19 ns to a trigger whose failing part is 2.04 ns wide, against about 1.1 ns at the run centre, and LANE would report about 2.2 ns.
     - serious
     - The measured width is used only where both edges of the failing part lie in range, otherwise the larger of it and the rule's width (2.1 ns for lanes, 2.4 ns for the trigger). The eye is counted in taps of 27.5 ps, the slowest tap allowed, and the point never moves closer to the seen failing part than the run centre. LANE_MARGIN gives both margins and marks the estimated one.
     - Capture sweep over a whole bit of skew, lanes at 64 skews 78 ps apart and the trigger at 8 skews an eighth of a bit apart, at failing widths of 1.74 and 2.1 ns (trigger 2.04 and 2.4 ns) and taps of 22.5, 25 and 27.5 ps, with the margins that the lane model measures compared with LANE_MARGIN; training_rule (RTL against the model's rule); tests/model/test_training.py.
     - passed: capture sweep 1,584 streams (CI), and the run-centre rule fails it; 0.42 ns worst case on the budget's figures
   * - T-2
     - The edge clock started 8 core cycles before the link domain left reset, so every pair sent 18 link cycles of zero words (72 bits, more than a slot) before its first idle slot, and a core soft reset held the serializers for 32 link cycles on a running clock. reset_link looked only at the first edge after the reset.
     - moderate
     - The serializer word and the slot register rest at ones, the link domain's release is requested before the edge clock starts, and a core reset clears the slot FIFO through a synchronizer while the serializers keep running.
     - The back-end model checks every slot on the pins from the start of each reset (reset_link, reset_core, reset_board).
     - passed (CI of commit 3d26a8f; reset_link passes unchanged)
   * - T-3
     - A reset in the 16 sync bits left fewer than 16 ones, so the back end lost lock without a CRC error, and an idle slot completed by zeros decoded as valid, so no single outcome held.
     - moderate
     - A link soft reset takes effect at the end of the slot on the pairs, so no slot is cut wherever the request falls. A board reset still cuts the slot, as specified.
     - link_placements (a request in the sync bits, a header, a data and an idle slot, each with a row that expects another outcome and must fail) and the unit bench's sweep of the request over the 16 words of a slot.
     - passed (link_placements in CI, the four rows that must fail fail; unit sweep in CI)
   * - T-4
     - A host driver with board time-outs cannot run against a bench that simulates 25 to 49 us per second, and the bench fires its triggers at simulated times that the driver does not control.
     - moderate, later release
     - The driver's transport owns the time base and the bench fires on a driver action. Not part of this release.
     - The co-simulation of the later release.
     - open, not built
   * - T-5
     - CI took 1,737 s beside the release 2.0 run, and each planted bug that only a top-level test catches costs a build of 6 to 11 minutes.
     - moderate
     - Bridge rows are caught by the capture unit benches and host rows by the host bench, and the CI time is stated on a clean clone.
     - The CI time on a clean clone.
     - open: 38 min 11 s on a clean clone of commit 3d26a8f at a load of 25 to 55 from other runs; not measured on a quiet machine
   * - T-6
     - The 6.25 ns cable move of retrain makes one word 5.25 fast cycles against a monitor check that passes 5 and fails 6, so whether the move is a clock loss depends on its phase against clk_fast.
     - minor
     - The cause is confirmed on both release commits with one probe. The new tests make a clock loss with a missing edge and a FIFO fault alone with a slow walk, and read the path from STARTUPS and FIFO_FAULTS.
     - runs/retrain-cause; tests/top/fifo.list with retrain's move at six phases.
     - confirmed: a moved edge less than 1.25 ns after a clk_fast rise is a clock loss, and release 2.0's longer latency moved the second move from 4.029 to 0.048 ns; a move that the monitor passes faults nothing, so the plan's FIFO-fault-alone branch does not occur
   * - S-1
     - A focus at 10 cm: a target 0.6 mm beyond it on the 3.58 degree line echoes at bits 26,854 to 26,893, past the window's 26,624, so no lag can image it.
     - serious
     - The window stays 133.12 us. The study adds foci at 8 and 9.5 cm and judges every target whose echo, pulse included, lies inside the window on every element; the coverage table gives each line's covered depth for a focus at 10 cm.
     - The focusing study and its coverage table.
     - partly met: no refused set in front from 1 to 10 cm, 225 of 226 judged source targets within 2 dB, 2 targets not judged; the 9.56 cm target of the 9.5 cm, 40.1 degree case misses (runs/focusing-study)
   * - S-2
     - The handover fired when (cycle - stamp) mod 1,024 equalled A - 15, which at A = 1,536 is 497 in 10 bits, so every tracker would start 1,024 steps early; the header count would compare with 446.
     - moderate
     - Every count that A or the latency feeds is listed in the specification (Counts of the lag) and widened, each with an elaboration assertion that it fits.
     - The assertions (each seen to stop Verilator, Icarus and Yosys with its counter one bit narrower) and the core tests at the new latency.
     - passed (unit-core, CI)
   * - S-3
     - With a bank per buffer the fetch bounds the period at 2P >= W + 16 + 1,616 + F, so WINDOW 128 needs 2,365 cycles and WINDOW 92 runs at 24.1 kHz against 33.2 kHz of playback.
     - moderate
     - Three parameter banks used in turn by accepted emissions, decoupled from the two buffers, after a change of the replay protocol's Murphi model.
     - The Murphi model, the smallest window at the playback rate, the trace region filled at the playback rate of WINDOW 128, and bank_reuse (the fetch for the emission three later starts when the bank's hold ends).
     - open, not built; bank_reuse fails on the two banks, as it must until they are built
   * - S-4
     - A set left in HyperRAM from release 2.0 has n0 = 1,064 in its first entry; with the step counter starting at 1,521 that entry never fires and the beam stays blank with cause NONE.
     - moderate
     - Each beam block records the lag it was compiled for (bytes 478 and 479), and the fetch drops an emission whose set records another lag with SET_INVALID.
     - The host smoke test with a set that records 1,024; a top-level test that plays such a set.
     - passed: the host smoke test with a set that records 1,024, and old_lag, in which three sets of the old lag drop with SET_INVALID and the next good set plays (CI); old_lag_patched, whose sets record 1,536, fails as it must
   * - S-5
     - Right after the jump the transmit path is d + abs(S) (1 - cos delta), 93 L more than d at 10 cm and 4.85 degrees, so A must be at least about 1,420, not 1,380.
     - minor
     - The specification gives the corrected derivation, A = 1,536.
     - Compiler tests at the lag limit; core_lag_limit, a set exactly at the limit after the jump that plays, and the same source one eighth of L further, which the compiler refuses.
     - passed: the compiler gives w_j = 2,202 and a worst p - n of -168 for a focus at 10 cm on the 40.1 degree line (tests/model, CI)
   * - S-6
     - A played record waits at the head of the 16-record queue until its header leaves, now 1,472 cycles after its playback starts, so 16 drops at one per 92 cycles overflow it, where the specification allowed every rate below one per 64 cycles.
     - minor
     - The specification restates the bound, and a test drives a burst at it.
     - A drop burst at the restated bound.
     - open, not built
