# Full-length emissions at the highest trigger rate

The group `rates` of the top-level testbench (tests/top/rates.list) was run in Verilator 5.046 with `BUILD=<folder> tests/top/run.sh <test>`, three simulations at a time. The tree was an export of commit 0be26cb with four files copied from the working tree: tests/top/tb_top_rates.svh, tests/top/rates.list and tests/top/make_full_rate.py, which were not yet committed, and tests/top/tb_top.sv, whose uncommitted change only names the walk direction in a message. The six full-length cases come from `tests/top/make_full_rate.py`, which writes them into the build folder with the model's `write_case` (sets 40, 141, 242, 343, 444 and 545, each with its own steering, f-number and transmit term, and ten point targets from 1 to 10 cm). They are not committed.

## Setup

WINDOW is 1,664 (26,624 bits, 3,328 samples per beam). The board oscillator runs 100 ppm slow against the modulator clock (`+ppm=-100`), which is the slow end of the two oscillators' tolerance of plus or minus 50 ppm each. The triggers follow the specification's highest rate for this window, 50 MHz x (1 - 100 ppm) / (26,624 + 16) = 1,876.689 Hz, so trigger k is sent on the first modulator bit at or after k x 106,570.657 bits (532.853 us). TRAINING.CHECK is 0, and both sides trained 1.71 ms after configuration. A trace of channel 9 is armed before the first trigger and runs to the end.

Triggers 0 to 5 play the six sets in turn. Trigger 6 comes 13,312 bits after trigger 5, in the middle of its capture window, and triggers 7 and 8 continue the schedule with the cases of sets 40 and 141. The front-end model hands its lanes to the newest trigger, so the slot of trigger 6 carries the remaining words of emission 5 and the lanes are not cut.

## Results of full_rate

```
full rate: trigger period 106570.6571 bits (532.8533 us, 1876.689 Hz)
full rate: TRACE_FILL 6858 at 3324.119 us and 9658 at 3772.147 us in emission 2, 6.2496 M records/s (50.00 MB/s)
full rate: early trigger 13312 bits after the one before; at its trigger bit the left side captures 1 and holds grants 00, buffers in states 4 and 2
PASS link emission 6: dropped with NO_BUFFER on 4 beams
PASS full rate: NO_BUFFER counter reads 1
full rate: 7 marker spacings at the core input, 26640 to 26641 cycles
PASS full rate: trace after the last emission: TRACE_STATUS 1 (1 wanted), TRACE_FILL 26624 (26624 wanted), STATUS bit 10 1
PASS full rate: 26624 of 26624 trace records equal to the model
PASS full_rate: 66 passed, 0 failed (409 s)
```

| Emission | Set | Outcome | Samples per beam at the link | First to last sample | Rate per beam | Trace records |
|---|---|---|---|---|---|---|
| 0 | 40 | played, equal to the model | 3,328 on each of 4 | 532.373 us | 6.24938 MS/s | 3,328 |
| 1 | 141 | played, equal to the model | 3,328 on each of 4 | 532.373 us | 6.24938 MS/s | 3,328 |
| 2 | 242 | played, equal to the model | 3,328 on each of 4 | 532.373 us | 6.24938 MS/s | 3,328 |
| 3 | 343 | played, equal to the model | 3,328 on each of 4 | 532.373 us | 6.24938 MS/s | 3,328 |
| 4 | 444 | played, equal to the model | 3,328 on each of 4 | 532.373 us | 6.24938 MS/s | 3,328 |
| 5 | 545 | played, equal to the model | 3,328 on each of 4 | 532.373 us | 6.24938 MS/s | 3,328 |
| 6 | 40 | dropped, NO_BUFFER | none | | | none |
| 7 | 40 | played, equal to the model | 3,328 on each of 4 | 532.373 us | 6.24938 MS/s | 3,328 |
| 8 | 141 | played, equal to the model | 3,328 on each of 4 | 532.373 us | 6.24938 MS/s | 3,328 |

Every played frame carries its set, WINDOW 1,664 and latency field 576, and sample 0 of each left the output format 576 core cycles after its marker. The 3,327 sample intervals of every beam take 3,327 link slots of 160.016 ns, which is 6.25 MS/s less the 100 ppm of the slow oscillator. The markers entered the core 26,640 or 26,641 cycles apart, which is the playback of 26,624 cycles and the 16-cycle gap, so the playbacks ran back to back with no idle cycle beyond the gap. At the trigger bit of trigger 6, buffer A was playing emission 4 and buffer B was capturing emission 5, and the left side held no grant. PLAYED read 8, NO_BUFFER 1 and every other drop counter 0. The trace wrote 26,624 records, TRACE_STATUS showed it running with no full or read-ahead flag, and every record read back over USB equals the model's decimator outputs. Its rate, taken from two TRACE_FILL reads 448 us apart, was 6.2496 M records per second (50.00 MB/s).

## Other rows

| Test | Expect | Result | Note |
|---|---|---|---|
| full_rate_edge | pass | 65 passed, 0 failed (430 s) | seed 24, the extra trigger exactly one window after trigger 5; the left side already held the grant of A and was still writing the last words of B, so NO_BUFFER came from the capture in progress |
| full_rate_fast | fail | fails, 17 checks (394 s) | triggers at 0.8 of the period; trigger 4 is dropped with NO_BUFFER, PLAYED 7, NO_BUFFER counter 2 |
| full_rate_late | fail | fails, 33 checks (233 s) | the extra trigger half a period after trigger 1 finds the grant and plays, and trigger 3 is dropped instead |
| full_rate_corrupt | fail | fails, 1 check (267 s) | one bit of expected record 7,000 inverted; 16,639 of 16,640 records equal |
| full_rate_span | fail | fails, 16 checks (237 s) | the expected slot period taken 400 ppm long, so each of the 16 first-to-last spans of 532.373 us misses the 532.586 us wanted |
| phase_sweep_ahead | pass | 96 passed, 0 failed (432 s) | right cable 25 ns ahead over 40 emissions, word clock phase 18.75 ns at the start and 13.75 ns at the end, reader fill 1 to 2 words, no FIFO fault |
| phase_sweep_ahead_far | fail | fails, 13 checks (393 s) | right cable 160 ns ahead over 12 emissions; the FIFO overflows between 108 and 120 ns of walk, after emission 8 was captured and before trigger 9, which is dropped with SIDE_DOWN |

The FIFO of the far walk faulted between two captures, so no emission carries FIFO_FAULT and its counter reads 0. The host sees the fault as the SIDE_DOWN drop of the next trigger and as the retraining. Triggers 10 and 11 reached the front end while it sent its training pattern and were never sent, so EMISSIONS reads 10. Behind, the same FIFO faulted after 40 to 43 ns of walk (phase_sweep_far in the review results of tests/top/README.rst, not rerun here). The FIFO starts with 3 of its 8 words in a two-state simulation, so it takes between two and three times as much walk ahead as behind.

## Run times

One full_rate run simulates 14 ms (1.7 ms of training, nine emissions, and the trace readback of 26,624 records over USB) in 409 s (430 s for full_rate_edge) at about 35 us of simulated time per second. The Verilator build of tb_top took 11 to 43 minutes on three cores, depending on the load of the host.

## Not covered

- Grid timing only (lane edges on a 1.25 ns grid), so no jitter or wander, and one seed per row.
- Only the slow end of the oscillator tolerance. A core clock that is fast against the modulator plays each emission in less time than the trigger period.
- A rate slightly above the highest rate is not caught by nine triggers, because the second buffer absorbs the backlog. At 3 % above it, the buffer condition gives the first drop at about trigger 26 (computed, not run). The marker spacing is what shows that the rate is the highest one, and full_rate_fast uses 0.8 of the period to reach a drop at trigger 4.
- The sample times come from the back-end model's frame assembly, polled on every link clock edge (2.5 ns). The trace rate comes from two register reads over USB, so each count is known only to a burst of 16 records and the time of a register read.
- The trace covers one channel. The walk ahead lowers the right cable delay every 100 ns (steps of 1.25 ps in phase_sweep_ahead and 27 ps in the far variant), and the lanes take a new delay every 64 bits.
