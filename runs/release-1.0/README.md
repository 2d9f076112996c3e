# Release 1.0: the release run

Commit 1425ea7 was cloned into an empty folder and built with `make release PNR_THREADS=2` (nextpnr-ecp5 0.11.1 with the static placer and no allow-fail or allow-unconstrained option, Yosys 0.69, Verilator 5.046, Icarus Verilog 13). The release target regenerates the test cases and compares them with the committed ones, then runs the model, the focusing study, place and route of four seeds with their checks, coverage over the ci and review groups, the full-length and rate runs, both netlist smoke tests, the bitstream and the placement picture. A clean-clone CI run of the same commit ran beside it.

One stage of the release target failed for want of a tool on this machine: the Murphi model, which needs the Debian package rumur. The package was installed and `make model` was run again by hand in the same folder, where it passed. Python's matplotlib, which the focusing study's plot needs, was installed while the study ran and before it reached its plot, so the study passed in the release target itself. The release target therefore ended with a failure, which also carries the crossing check failure of seed 2 and the listed miss reset_link in the coverage run (both below).

## Summary

| Result | Figure | Target |
|---|---|---|
| Test cases | regenerated equal to tests/cases | equal |
| Murphi model | no error, every cover point hit, 1,374,640 states in 25 s; the four broken variants fail | |
| Focusing study | 0 of 40 targets outside 2 dB; figures.csv and profiles.png rewritten equal to runs/focusing-study | within 2 dB |
| Every clock, four seeds | met on seeds 1, 2, 3 (committed) and 4 | committed seed and one other |
| Hold | met on all four seeds, worst slack 0.163 ns with 0.3 ns of assumed clock spread | positive |
| Routed crossing check | seeds 1, 3 and 4 pass (4,490 paths in 84 table lines); seed 2 fails one row by 0.170 ns | every row within its bound |
| HyperRAM read strobe | -0.133 to +0.110 ns from the middle of the byte on the four seeds | plus or minus 0.725 ns |
| Logic cells | 58,067 of 83,640 (69 %), 30,502 flip-flops, 160 DP16KD, 36 MULT18X18D (seed 3) | |
| Bitstream | ecppack packs seed 3 into 1,548,168 bytes | packs |
| Full-length runs at the highest rate | 9 of 9 rows as expected (rates group and full) | |
| ci and review groups | 71 tests: 44 passed, 24 bad-input rows failed as they must, 2 Icarus runs passed, and `resets` failed on its listed miss reset_link | every row as expected |
| Netlist smoke tests | bf_core netlist: core_short equal (7 passed); bf_top netlist: training and three emissions matched at the link (19 passed); each fails on a wrong expected file | pass |
| Line coverage | 97.8 % (2,177 of 2,225 procedural lines) by the 44 passing tests of the ci and review groups | 90 % |
| CI | passed in 1,666 s on a clean clone of the same commit with an empty HOME, with this release run beside it (load about 30 on 15 cores) | near 20 minutes |

## Place and route

Synthesis took 480 s. Each seed placed and routed in 3,423 to 4,280 s on two threads.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 50 | 68.73 | 68.46 | 66.55 | 72.24 |
| clk_fast | 200 | 210.26 | 238.10 | 260.01 | 246.49 |
| clk_hram | 100 | 110.83 | 106.22 | 118.11 | 114.09 |
| clk_hram_90 | 100 | 410.17 | 249.13 | 411.86 | 336.93 |
| clk_link | 100 | 155.57 | 144.20 | 136.20 | 133.39 |
| HyperRAM read strobe | 100 | 356.89 | 358.29 | 354.74 | 328.95 |
| left_word_clock | 50 | 96.29 | 96.75 | 103.68 | 104.70 |
| right_word_clock | 50 | 260.08 | 305.34 | 290.36 | 302.11 |
| usb_clk | 60 | 116.44 | 118.50 | 113.74 | 110.64 |
| worst hold slack, 0.3 ns assumed clock spread (ns) | | 0.166 | 0.163 | 0.166 | 0.166 |
| crossing check | | pass | 1 failure | pass | pass |
| strobe from the middle of the byte, min and max (ns) | ±0.725 | -0.133, +0.102 | -0.121, +0.110 | -0.121, +0.097 | +0.022, +0.102 |

```
Info: Max frequency for clock                   '$glbnet$clk_core': 66.55 MHz (PASS at 50.00 MHz)      (seed 3)
Info: Max frequency for clock                   '$glbnet$clk_fast': 210.26 MHz (PASS at 200.00 MHz)    (seed 1)
Info:     Total LUT4s:     52686/83640    62%                                                            (seed 3)
Info: 	        TRELLIS_COMB:   58067/  83640    69%                                                    (seed 3)
check_crossings: FAIL, 4490 crossing paths in 84 table lines, 1 failures                              (seed 2)
fast_reset: clocks.fast_left_reset.arst_n_TRELLIS_FF_Q [rtl/lib/bf_reset_sync.sv:16] (clk_core) -> clocks.fast_left_reset.stage_TRELLIS_FF_Q [rtl/lib/bf_reset_sync.sv:16] (clk_fast, reset) has 5.170 ns, over its 5.000 ns bound
strobe from the middle of the byte, -0.375 ns of setting: min -0.121 ns, max 0.097 ns, limit plus or minus 0.725 ns   (seed 3)
```

Seeds 2, 3 and 4 gave the same maximum frequencies as an earlier attempt on commit ebd3d8b, whose RTL and flow inputs are the same and which a stop of the machine cut short before seed 1 finished, so the flow repeats from the committed files.

### Crossing check on seed 2

The fast_reset row carries the core's register-file reset (rst_regs_n, clk_core) to the reset pins of the two fast reset synchronizers (clk_fast), with the bound of one receiving period (5 ns) that the specification gives every reset request (doc/spec.rst, Clocks and crossings). On seed 2 the source register sits at X117/Y17 beside the register file, which it also resets, and the left fast synchronizer at X60/Y55, so the route takes 5.170 ns. Seeds 1, 3 and 4 give 4.723, 4.089 and 4.763 ns, so the row has little margin on any seed. A register stage of its own for each fast synchronizer on clk_core, which the placer would pull next to its only load, would shorten the route; it is not built in this release. The path ends on the reset pin of a two-stage reset synchronizer, so a late release costs one more fast cycle of reset and no wrong state, but the row misses the specification's bound on that seed.

### HyperRAM read path

The sixteen read byte registers are placed by flow/place_capture.py in the two slice rows behind their DQ pins. With the strobe DELAYF at 85 taps, the routed RWDS clock path against the eight DQ paths puts the strobe between -0.133 and +0.110 ns from the middle of the byte on all four seeds, against the plus or minus 0.725 ns that the read budget leaves (doc/interface.rst, HyperRAM read). Run 9 had -1.056 to -0.008 ns of raw spread with fabric registers where the placer put them. The DCC and global tree delays of the strobe are not in nextpnr's routed delays and are not in these figures.

## Full-length runs

`tests/top/run.sh rates full` (make top-long) in Verilator, three simulations at a time:

| Test | Expect | Result |
|---|---|---|
| full_rate | pass | 66 passed (1,076 s): six full-window sets at 1,876.689 Hz with the core clock 100 ppm slow, every played emission 3,328 samples per beam at 6.24938 MS/s and equal to the model, trace at 6.2494 M records/s (50.00 MB/s), 26,624 of 26,624 trace records equal to the model, trigger 6 dropped with NO_BUFFER and triggers 7 and 8 played |
| full_rate_edge | pass | 65 passed (1,093 s) |
| full_rate_fast | fail | fails as it must, 17 checks (1,064 s) |
| full_rate_late | fail | fails as it must, 33 checks (573 s) |
| full_rate_corrupt | fail | fails as it must, 1 check (609 s) |
| full_rate_span | fail | fails as it must, 16 checks (540 s) |
| phase_sweep_ahead | pass | 96 passed (739 s): right cable 25 ns ahead over 40 emissions, reader fill 1 to 2 words, no FIFO fault |
| phase_sweep_ahead_far | fail | fails as it must, 13 checks (645 s) |
| full | pass | 10 passed (632 s): one full-length emission, 13,312 samples matched, latency field 576 |

The rows are those of runs/full-rate, whose record explains each bad-input row.

## Netlist smoke tests

`make netlist-smoke` synthesized bf_core alone and ran core_short on its netlist in Icarus with the project's primitive models: 7 passed, and the run with a wrong expected file fails. The Icarus build of the bf_core netlist took 1,663 s. `make netlist-top` built the bf_top netlist of this run's synthesis in Verilator (2,303 s) and ran the short test: both sides trained at 2,030.5 us, the last of three frames at 2,219.9 us, 19 passed, and the run with a wrong expected sample fails. The bf_core run is four-state (Icarus), the bf_top run two-state (Verilator), and neither has timing.

## Coverage

`make coverage` ran the 71 tests of the ci and review groups in tests/top/*.list with Verilator's line coverage, beside the other stages, from 09:41 to 12:03 (the full trace region alone 6,189 s).

```
rtl/bridge/bf_training.sv           259      240     92.7
rtl/host/bf_hram_ctrl.sv            117      112     95.7
total                              2225     2177     97.8
Failed, not merged: resets
FAIL coverage: 1 of 71 tests failed
```

| Outcome | Tests |
|---|---|
| passed and merged (44) | ci_traffic, reset_usb, reset_hram, reset_core, reset_left, reset_right, reset_board, training_retry, training_match, training_range, drop_causes, trace_full, hyperram, host, link_1, link_2, front_end, front_end_grid, short, cases, steering, pull_left, glitch, retrain, murphi_m2, murphi_m3, murphi_m3_abort, murphi_m3_reset, phase_sweep, trigger_sweep_0 to trigger_sweep_10, untrained_trigger, rate, trace, trace_read_ahead |
| failed on their bad input as they must (24) | ci_traffic_sample, reset_usb_late, reset_hram_late, reset_core_late, reset_left_late, reset_right_late, reset_board_late, training_stuck, drop_causes_wrong, trace_full_early, hyperram_latency, host_corrupt, link_crc, link_sample, front_end_corrupt, retrain_no_hold, murphi_m2_early, murphi_m3_fast, phase_sweep_far, trigger_untrained, untrained_late, rate_fast, trace_corrupt, trace_ahead_below |
| passed in Icarus, not instrumented (2) | reset_values, reset_values_late |
| failed (1) | resets: every part passed except reset_link, the listed miss whose first slot leaves 19 link cycles after the reset ends (README, known issues); the test is not merged into the figure |

trace_full ran 3,076 emissions: the trace stopped with the region full (TRACE_STATUS 2, TRACE_FILL 786,432), the first and last four emissions' records equal the model, set 0 in HyperRAM is unchanged, four emissions after the stop wrote nothing, every emission's sample 0 left at 576 cycles and the link stayed clean (3,098 checks passed).

The lines never reached are in bf_clock_monitor.sv (247-249), bf_training.sv (225-227, 303-306, 423-426, 443-446, 492-495), bf_replay_left.sv (68, 70-71), bf_replay_core.sv (324, 327-328, 337, 343-344), bf_regs.sv (114, 129), bf_usb_port.sv (383-385, 407), bf_hram_ctrl.sv (154-157, 215), bf_hram_host.sv (193), bf_fetch.sv (130-131) and bf_trace.sv (126-128). The figure counts lines inside procedural blocks only; continuous assignments and the unit testbenches are not counted.

## Not checked

The bitstream was packed and not loaded into a device. The routed delays do not include the DCC and global clock tree delays, which nextpnr does not give. The crossing check and the hold check were run on the routed netlists of this run only.
