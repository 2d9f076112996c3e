# Image-point lag of 1,536 core cycles

With A = 1,024 the parameter compiler refused sources in front at 7 to 10 cm on a transmit line steered 40.1 degrees, and at 10 cm on one steered 22.5 degrees, because p - n after the jump rose above -48 or w_j passed 2,047. The lag was raised to 1,536, w_j and its bus to 12 bits, and every count that the lag feeds was widened where it would wrap (specification, Read index and lag, and Counts of the lag). A set now records the lag that it was compiled for in word 239 of each beam block, and the fetch drops an emission whose set records another lag with SET_INVALID.

The runs below were made on the working tree of the change, before it was committed, on a build host shared with other work. No figure here comes from a clean clone.

## Compiler at the new lag

The four receive lines of each study transmit were compiled with a source in front at 8, 9, 9.5 and 10 cm at 0, 22.5 and 40.1 degrees, and the pointers of the model were read in step n_j + 1. Every set compiled. The worst case is the 45 degree line of the 40.1 degree transmit at 10 cm:

```
10 40.1 [(35.6, 2055, -285), (38.59, 700, -986), (41.72, 716, -965), (45.0, 2202, -168)]
```

Each tuple is the line in degrees, w_j and the largest p - n of a tracker running at the jump. The lag rule needs -48 or less, so 120 bits remain, as the specification derives.

## Cases against release 2.0

`make cases` wrote the committed cases, and a second run into a scratch folder gave identical files. `tests/lib/compare_cases.py` compared them with the cases of commit 558268e (taken with `git archive`):

```
core_short: equal to the old case moved by 512 steps
core_steep: equal to the old case moved by 512 steps
core_saturate: equal to the old case moved by 512 steps
core_back_to_back: equal to the old case moved by 512 steps
core_jump: emission 0: 480 samples equal at the old window of 960 bits
core_jump: emission 0: committed WINDOW 92 equals the old WINDOW 60 in 442 of 480 overlapping samples, first difference per beam at [113, 110, 109, 110]
0 of 7 cases differ
```

The plane-wave cases are the release 2.0 files with every start step 512 later, the lag word added, the tracker output lines 512 steps later and the latency field 1,600. Every other file is equal. The source cases (core_models, core_jump, core_gain) were played at WINDOW 60 in release 2.0, which the new lag does not allow. Their release 2.0 sets, moved by 512 steps, give all 480 samples of each of their five emissions equal to release 2.0 when the model is run at the old window. The committed cases now play at WINDOW 92 and differ only in the last samples, where release 2.0 read zeros past bit 960. core_min_lag and core_min_window sit on the lag limit, so their geometry changed: core_min_lag uses a 45 degree beam at f/0.5 (at f/1 the limit entry would start after its window), and beam 0 of core_min_window jumps in step 2,981 and reads bit 2,947 in its last step, against 2,976 for the emission two later.

The script fails on a flipped sample in an old plane-wave case, on a flipped sample of an old source case and on a shift of 511.

## Results

| Run | Release 2.0 (commit 558268e) | A = 1,536 |
|---|---|---|
| make model-test | 120 model tests passed | 121 model and 36 study tests passed |
| make unit-core | 893 passed | 1,006 passed, 269 s |
| make equiv | 18 of 18 runs equal | 18 of 18 runs equal, 25 min 34 s on 4 cores |
| make lint | clean | clean |
| make host-smoke | passed | passed, with a set whose last block records 1,024 |
| make capture-smoke | passed | 41 of 41 runs as expected, 6 of them rerun alone (see below), and replay_left passed |
| tests/unit/back_smoke | | all passed, every core case in Icarus, its ASIC variant and Verilator |
| tests/top/run.sh ci | 29 of 29 | 29 of 29, 21 min 2 s with TOP_JOBS=4 |
| make ooc-bf_tracker | 245 LUT4, 168.24 MHz | 245 LUT4, 158.81 MHz (limit 257 at 67 MHz) |

```
clock  target MHz  Fmax MHz  setup slack ns  min arrival ns  setup
clk         67.00    158.81           8.628               -   PASS
timing_report: 245 LUT4, limit 257
```

The study's test of a refused set used the 40.1 degree transmit with a focus at 10 cm, which now compiles, and now uses a focus at 20 cm, which the compiler refuses with w_j = 4,110.

The capture smoke test starts all 41 of its simulations at once, and here they ran on five processors. Six tb_capture runs (fifo_overflow, left_edge, check_length, train_during_training, train_during_capture and train_during_training with drop_request) reached the script's limit of 2,400 s and were counted as failures. Run again five at a time with the same build, the first five passed and the sixth failed on "training after the kept request did not happen", as it must.

## Checks seen to fail

Each elaboration assertion was run on a copy of the RTL with its counter one bit too narrow (the cycle count, header count, bank hold and read-port offset at 10, 10, 10 and 12 bits, STEP_BITS at 14, WINDOW_MIN at 91 and IMAGE_LAG at 65,536). Verilator lint, Icarus and Yosys read_slang each stopped with the assertion's message, and the unchanged tree passed all three. The host smoke test fails with "bank 1 set_bad 0" when the fetch ignores the lag word. The core testbench fails "emission 0 all 256 samples checked" on core_short with the old tail of 1,200 cycles.

## Not run

The focusing study, the tracking unit's growth (make unit-area), the full-design synthesis and place and route, the netlist smoke tests and the top-level review, rates and full groups were not run. The window coverage table of the study still shows the refusals of A = 1,024. The bank hold of 1,616 cycles makes short windows fetch-bound below about 166 words with two banks, so window_min_paced and trace_full_paced are expected to drop triggers until the parameter banks are decoupled from the buffers. The unit bench of the replay core keeps its own bank hold of 592 cycles.
