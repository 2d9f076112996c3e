# Release 2.0: the release run

Commit 558268e was cloned into an empty folder and built with `make release PNR_THREADS=2` (nextpnr-ecp5 0.11.1 with the static placer and no allow-fail or allow-unconstrained option, Yosys 0.69, Verilator 5.046, Icarus Verilog 13). The release target regenerates the test cases and compares them with the committed ones, then runs the model, the focusing study, place and route of four seeds with their checks, coverage over the ci and review groups, the full-length and rate runs, both netlist smoke tests, the tracking unit's growth, one tracker out of context, the bitstream and the placement picture. A clean-clone CI run of the same commit ran beside it and passed in 1,737 s.

The release target ended with a failure for two reasons. Seed 4 did not finish within the flow's time limit of 5,400 s, because four seeds on two threads each shared the 15 cores with the coverage run, the long runs, both netlist builds and the CI run. The other three seeds took 3,311 to 5,187 s. Seed 4 was placed and routed again by itself in the same folder with `make pnr-seed4 PNR_TIMEOUT=10800`, which took 4,888 s, and the timing report, hold check, crossing check and read path measurement of all four seeds were then run there with their make targets. The flow's limit is now 9,000 s. The coverage stage also failed on its listed misses, resets (reset_link), window_min and trace_full (below).

## Summary

| Result | Figure | Target |
|---|---|---|
| Test cases | regenerated equal to tests/cases | equal |
| Murphi model | no error, every cover point hit, 1,374,640 states; the four broken variants fail | |
| Focusing study | 0 of 40 plane-wave and 0 of 159 source targets outside 2 dB (largest 0.72, 0.73 and, 0.6 mm from a focus, 1.20 dB); figures.csv, coverage.csv, sources.csv and both plots rewritten equal to runs/focusing-study | within 2 dB |
| Tracking unit growth | 29,806 against 27,359 cells of release 1.0, +8.9 % | at most 10 % |
| One tracker out of context | 245 LUT4 at 168.24 MHz (target 67 MHz) | at most 257 |
| Every clock, four seeds | met on seeds 1, 2, 3 (committed) and 4 | committed seed and one other |
| Hold | met on all four seeds, worst slack 0.027 ns (seed 1, usb_clk) with 0.3 ns of assumed clock spread | positive |
| Routed crossing check | all four seeds pass (4,505 paths in 84 table lines) | every row within its bound |
| HyperRAM read strobe | -0.134 to +0.110 ns from the middle of the byte on the four seeds | plus or minus 0.725 ns |
| Logic cells | 61,866 of 83,640 (73 %), 31,959 flip-flops, 160 DP16KD, 40 MULT18X18D (seed 3) | |
| Bitstream | ecppack packs seed 3 into 1,611,369 bytes | packs |
| Full-length runs at the highest rate | 9 of 9 rows as expected (rates group and full) | |
| ci and review groups | 80 tests: 46 passed, 28 bad-input rows failed as they must, reset_values and reset_values_late passed in Icarus, and 4 failed: resets on its listed miss reset_link, window_min and trace_full on the first release's trigger rate (listed), and retrain (below) | every row as expected |
| Netlist smoke tests | bf_core netlist: core_short equal (7 passed), and core_gain equal when run by hand on the same netlist (7 passed); bf_top netlist: training and three emissions matched at the link (19 passed); each fails on a wrong expected file | pass |
| Line coverage | 97.9 % (2,289 of 2,339 procedural lines) by the 46 passing tests of the ci and review groups | 90 % |
| CI | passed in 1,737 s on a clean clone of the same commit with an empty HOME, beside this release run (load 16 to 40 on 15 cores) | near 20 minutes |

## Place and route

Synthesis took 1,070 s. Seeds 1 to 3 placed and routed in 4,522, 5,187 and 3,311 s on two threads beside the other stages, and seed 4 in 4,888 s by itself. Every seed packs 61,866 logic cells, 31,959 flip-flops, 160 DP16KD and 40 MULT18X18D. Run 11 (runs/pnr-11-fast-reset-stage, without the advance gain) had 61,282 logic cells and 36 multipliers.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 50 | 68.54 | 66.50 | 69.39 | 72.94 |
| clk_fast | 200 | 248.69 | 255.17 | 271.00 | 251.45 |
| clk_hram | 100 | 119.47 | 114.51 | 121.09 | 115.22 |
| clk_hram_90 | 100 | 376.22 | 410.17 | 346.26 | 366.03 |
| clk_link | 100 | 126.60 | 130.92 | 134.16 | 149.52 |
| HyperRAM read strobe | 100 | 374.11 | 353.11 | 364.70 | 343.41 |
| left_word_clock | 50 | 100.27 | 106.37 | 98.19 | 100.95 |
| right_word_clock | 50 | 275.33 | 243.37 | 268.17 | 273.00 |
| usb_clk | 60 | 113.82 | 109.57 | 106.85 | 104.23 |
| worst hold slack, 0.3 ns assumed clock spread (ns) | | 0.027 | 0.163 | 0.152 | 0.108 |
| crossing check | | pass | pass | pass | pass |
| fast_reset rows (ns, bound 5) | | 1.162, 1.650 | 0.911, 1.403 | 0.939, 1.352 | 1.396, 1.705 |
| strobe from the middle of the byte, min and max (ns) | ±0.725 | -0.121, +0.102 | -0.126, +0.090 | -0.134, +0.097 | -0.125, +0.110 |

```
Info: Max frequency for clock                   '$glbnet$clk_core': 69.39 MHz (PASS at 50.00 MHz)      (seed 3)
Info: Max frequency for clock                   '$glbnet$clk_fast': 271.00 MHz (PASS at 200.00 MHz)    (seed 3)
Info: 	        TRELLIS_COMB:   61866/  83640    73%                                                    (seed 3)
check_crossings: PASS, 4505 crossing paths in 84 table lines, 0 failures                              (each seed)
hold met                                                                                              (each seed)
strobe from the middle of the byte, -0.375 ns of setting: min -0.134 ns, max 0.097 ns, limit plus or minus 0.725 ns   (seed 3)
stage pnr-seed4: command failed with exit code 124 after 5400.3 s                                     (release target)
stage pnr-seed4: done in 4888.0 s (89c2c4697352)                                                      (alone)
```

The worst hold endpoint of seed 3 is a write address of the advance gain's queue (core.backend.gain_queue, 0.152 ns). The bitstream is packed from seed 3, and the placement picture placement-seed3.png and doc/floorplan come from it. The filters and format unit, which holds the advance gain, has 3,461 LUT4, 3,142 flip-flops and 8 multipliers against 2,845, 2,983 and 4 in run 11.

## Full-length runs

`tests/top/run.sh rates full` (make top-long), three simulations at a time:

| Test | Expect | Result |
|---|---|---|
| full_rate | pass | 66 passed (783 s): six full-window sets (two plane, two in front, two behind) at 1,876.689 Hz with the core clock 100 ppm slow, every played emission 13,312 samples on four beams with latency field 1,088, trace at 6.2491 M records/s (49.99 MB/s), one early trigger dropped with NO_BUFFER |
| full_rate_edge | pass | 65 passed (830 s) |
| full_rate_fast | fail | fails as it must, 17 checks (767 s) |
| full_rate_late | fail | fails as it must, 33 checks (378 s) |
| full_rate_corrupt | fail | fails as it must, 1 check (439 s) |
| full_rate_span | fail | fails as it must, 16 checks (370 s) |
| phase_sweep_ahead | pass | 96 passed (758 s) |
| phase_sweep_ahead_far | fail | fails as it must, 13 checks (646 s) |
| full | pass | 10 passed (644 s): one full-length emission, 13,312 samples matched, latency field 1,088 |

## Netlist smoke tests

`make netlist-smoke` synthesized bf_core alone and ran core_short on its netlist in Icarus: 7 passed, and the run with a wrong expected file fails. core_gain (two beams past a source in front with both clamps of the advance gain, a plane wave and a source behind, WINDOW 60) was then run by hand on the same netlist.vvp and matched, 7 passed in 785 s. run.sh now plays both cases. `make netlist-top` built the bf_top netlist of this run's synthesis in Verilator and ran the short test: three emissions matched at the link, 19 passed, and the run with a wrong expected sample fails. Both are without timing, and the bf_top run is two-state.

## Coverage

`make coverage` ran the 80 tests of the ci and review groups with Verilator's line coverage, beside the other stages.

```
rtl/core/bf_backend.sv              107      107    100.0
rtl/bridge/bf_training.sv           259      240     92.7
total                              2339     2289     97.9
Failed, not merged: resets retrain trace_full window_min
FAIL coverage: 4 of 80 tests failed
```

Every core file, the advance gain included, is covered in full. The lines never reached are those of release 1.0 (bf_clock_monitor.sv, bf_training.sv, bf_replay_left.sv, bf_replay_core.sv, bf_regs.sv, bf_usb_port.sv, bf_hram_ctrl.sv, bf_hram_host.sv, bf_fetch.sv, and bf_trace.sv 126-128), and bf_trace.sv 123-124 in addition, the stop on a full region, which only trace_full reaches and which is not merged here because the test failed.

Four tests failed:

| Test | Result | Cause |
|---|---|---|
| resets | fails in reset_link only | the listed miss of release 1.0: the first slot after a link reset leaves 19 link cycles after the reset ends |
| window_min | 26 checks, triggers 2, 5, 8 and 11 dropped with NO_BUFFER | WINDOW 60 at the first release's playback-only rate, above the fetch bound (listed) |
| trace_full | 99 checks, every 41st trigger (40, 81, 122, ...) dropped with NO_BUFFER, 3,019 passed | 3,072 emissions at WINDOW 128 with the triggers 8,280 bits (2,070 core cycles) apart, the first release's rate, against the fetch bound of about 2,109 cycles; listed, and trace_full_paced (triggers 8,600 bits apart) was added after this run |
| retrain | 6 checks: the training of round 2 failed on the right-to-left FIFO (STATUS bit 13, stream 63), so trigger 2 was sent during the training pattern and the later emissions were numbered one lower | not found in this run (below) |

### retrain

retrain trains both sides, plays an emission, then moves the right cable by 6.25 ns and retrains with COMMAND, four rounds in all. Before rounds 1 and 2 the testbench forces the right-to-left FIFO's synchronized write pointer to 0 for one and two more word clocks, so that the FIFO starts with 3, 4 and 5 words over the rounds. In release 1.0 it passed with lane 16 at taps 29, 25, 21 and 25 and the FIFO at 3, 4, 5 and 3 words. Here rounds 0 and 1 are as before, and the training of round 2 failed with STATUS 0x003f30fa (bit 13, stream 63, the FIFO stream), which the training gives when the FIFO does not run within 255 cycles of its start or stops during the training. The retry 21 ms later trained, but the test had already fired trigger 2 into the training pattern, and every later check follows from that. retrain_no_hold, which must fail because the FIFO then starts with 3 words in every round, failed as it must.

After this run the test was run again by hand on commit c18e377, without coverage and with a monitor of the FIFO and training states added to a scratch copy of tb_top.sv, and it failed in the same way:

```
dbg 24362.397 us fifo state 2 fill 6 fault 1 running 0 training 0
dbg 24362.977 us fifo state 1 fill 0 fault 0 running 0 training 2
dbg 24368.077 us fifo state 1 fill 0 fault 0 running 0 training 14
dbg 24690.937 us fifo state 2 fill 3 fault 0 running 1 training 14
dbg 45340.097 us fifo state 2 fill 1 fault 0 running 1 training 3
```

The right cable moves by 6.25 ns after the emission of round 1, while the FIFO still runs with the four words of its forced start. The move pushes the FIFO to a fill of 6 and it faults. The TRAIN command follows 0.24 us later. The training arms the FIFO, the testbench's hold keeps the reader from seeing the writer, and the writer does not write again until 328 us after the fault, so the FIFO start times out after 255 cycles and the training fails on stream 63. The retry 21 ms later trains. The failure is therefore the training's fixed wait for the FIFO start meeting a writer that restarts after a fault, and the first training request after a FIFO fault can fail in the same way on a board. Why the same move did not fault the FIFO in release 1.0, whose capture, training and FIFO RTL are the same, was not found. The RTL that changed and acts before the FIFO starts is the reset of the fast clock-monitor domain (a core-clock stage ahead of each fast reset synchronizer, commit 3858253), which moves the release of the sides by a few cycles against the forwarded clocks. The test was not run on release 1.0 with the monitor. It stays in the list as a miss.

## Not checked

The bitstream was packed and not loaded into a device. The routed delays do not include the DCC and global clock tree delays, which nextpnr does not give. The crossing check and the hold check were run on the routed netlists of this run only. trace_full_paced was not part of this run. It was run by hand on commit c18e377 afterwards and passed (3,098 checks, 5,206 s).
