# retrain on releases 1.0 and 2.0: the cable move against the right clock monitor

The review test retrain (`+test=retrain +seed=7 +limit_ms=400`) was run in Verilator 5.046 on scratch checkouts of commit 1425ea7 (release 1.0) and commit 558268e (release 2.0), side by side. Each checkout got the same probe in tb_top.sv, which was not committed. For 3 us after every right cable move it printed each right word clock period with the time of its rising edge after the last rising edge of clk_fast, and the period and sixteen-edge span that the right monitor measured at each sampled edge. At any time it printed every failed monitor check and every change of the right monitor's clock_lost and clock_good, the right reset, the FIFO writer's state, the FIFO fault and running flags, the training state and the right start-up count. Release 1.0 passed (21 passed, 0 failed, 2,201 s). Release 2.0 failed as in its release run (15 passed, 6 failed, 3,219 s), on the training of round 2.

The lines around the move after round 1, release 1.0 first:

```
probe 24341.862 us: right_clk period 16.250 ns, rise 4.029 ns after the last clk_fast rise
probe 24341.880 us: right monitor edge, quiet 4 (period 5 cycles), span excess 2, watching 1
probe 24342.280 us: right lost 0 good 1, rst_right_n 1, writer 1, fifo fault 0 running 0 fill 2, training state 1 failed 0 stream 0, right startups 1, stable 1

probe 24362.242 us: right_clk period 16.250 ns, rise 0.048 ns after the last clk_fast rise
probe 24362.264 us: right monitor edge, quiet 5 (period 6 cycles), span excess 3, watching 1
probe 24362.274 us: right monitor check failed: period 1 (gap 5), span 1 (excess 3), count 0
probe 24362.284 us: right lost 1 good 0, rst_right_n 0, writer 0, fifo fault 0 running 1 fill 2, training state 0 failed 0 stream 0, right startups 1, stable 1
probe 24362.379 us: right lost 1 good 0, rst_right_n 0, writer 0, fifo fault 1 running 0 fill 6, training state 0 failed 0 stream 0, right startups 1, stable 20
probe 24368.059 us: right lost 1 good 0, rst_right_n 0, writer 0, fifo fault 0 running 0 fill 0, training state 14 failed 1 stream 63, right startups 1, stable 1156
probe 24690.008 us: right lost 1 good 0, rst_right_n 0, writer 0, fifo fault 0 running 0 fill 0, training state 14 failed 1 stream 63, right startups 2, stable 1
```

| Commit | Move after round | Moved edge | After a clk_fast rise | Period, span (fast cycles) | Outcome |
|---|---|---|---|---|---|
| 1425ea7 | 0 | 12,319.166 us | 1.614 ns | 5, 65 | no loss, no FIFO fault, trained |
| 1425ea7 | 1 | 24,341.862 us | 4.029 ns | 5, 65 | no loss, no FIFO fault, trained |
| 1425ea7 | 2 | 36,364.358 us | 1.434 ns | 5, 65 | no loss, no FIFO fault, trained |
| 558268e | 0 | 12,329.366 us | 2.124 ns | 5, 65 | no loss, no FIFO fault, trained |
| 558268e | 1 | 24,362.242 us | 0.048 ns | 6, 66 | clock lost, right reset, FIFO fault, training failed on stream 63 |
| 558268e | 2 | 54,884.368 us | 2.481 ns | 5, 65 | no loss, trained (the test had already failed) |

## Cause

The move makes one forwarded clock period 16.25 ns, so the word period that holds it is 26.25 ns, 5.25 cycles of clk_fast, and every sixteen-edge span that holds it is 65.25 cycles. The monitor passes 3 to 5 cycles for a period and 63 to 65 for a span. Both checks count 6 and 66 when the moved edge falls less than 1.25 ns after a clk_fast rise, because the sampling then misses the rise that would have counted 5, and they count 5 and 65 otherwise. The moved edges at 1.434 ns and later passed, and the one at 0.048 ns failed both checks at once.

Release 2.0 moved the cable at another phase because its core latency is 512 core cycles (10.24 us) longer. The test moves the cable once the frames of the round's emission have arrived, so the move after round 0 came 10.20 us later than in release 1.0 and the one after round 1 came 20.38 us later. The clk_fast edges walk against the modulator grid by 1 ps in every 20 ns word (50 ppm), so the phase of the second move moved by 1.02 ns, from 4.029 ns to 0.048 ns. The other change of release 2.0 that acts before the FIFO start, the core-clock stage ahead of the fast reset synchronizers, released the right side 40 ns later (330.366 us against 330.406 us) and has no part in it.

A loss resets the right side, which clears the writer, so the reader faulted on stale words (fill 6). The host training arrived 0.34 us later, and its FIFO start waited the fixed 255 left cycles while the right side held its reset for 2^16 fast cycles (327.7 us, the start-up count rose at 24,690.008 us). The training failed on stream 63, and the retry 21 ms later trained after the test had sent trigger 2 into the pattern.

The likely cause given for this in the third release plan (Receive beamformer prototype architecture, section Training after a FIFO fault) is confirmed for the clock loss. Its other branch does not occur. A move that the monitor passes faults nothing, because 6.25 ns is a third of the FIFO's word and the FIFO ran on until the training lowered run (fault 0, running 1). The phase therefore decides between a clock loss with a FIFO fault and no fault at all, and a board sees a loss for such a step in about a quarter of phases.

## Fix

The training now starts the right-to-left FIFO on events with one time limit (specification, section FIFO start), which covers the right side's restart after a clock loss. retrain was run again, without the probe, on the training RTL of the third release before its commit.

| RTL | retrain | Move after round 1 | Training of round 2 |
|---|---|---|---|
| 1425ea7 (release 1.0) | pass, 21 checks, 2,201 s | passed by the monitor | FIFO restarted at once, trained at 36,289.4 us |
| 558268e (release 2.0) | fail, 15 passed and 6 failed, 3,219 s | clock loss | FIFO start timed out after 255 cycles, failed on stream 63 |
| third release training RTL | pass, 21 checks, 2,951 s | not probed | trained at 36,611.2 us, with lane 16 at taps 29, 25, 19 and 27 and the FIFO started with 3, 4, 5 and 3 words |

Round 1 was reported trained 10.1 us after release 1.0 and round 2 321.8 us after it, with STATUS polled every 100 us. That fits a clock loss at the move and a training that waited for the right side's restart, but the phase of the move was not probed on this RTL. tests/top/fifo.list adds the cable move of retrain placed at chosen phases against clk_fast (fifo_move_*), and FIFO faults through a clock loss and through the FIFO alone at four points of the emission timeline (tests/top/README.rst, section FIFO faults). The moves at 0.230 and 0.980 ns after a clk_fast rise were clock losses, and those at 1.481, 2.481, 3.981 and 4.731 ns faulted nothing.

## Not checked

The probe ran in two-state Verilator with grid timing, where the synchronizers resolve at once. Phases within a few picoseconds of the 1.25 ns limit were not placed. The limit follows from the monitor's counting, and the runs saw losses for moved edges at 0.048, 0.230 and 0.980 ns and none from 1.434 ns on.
