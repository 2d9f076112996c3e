# Capture sweep

`tb_capture_sweep.sv` trains both capture sides 48 times with lanes whose sampler fails near every data transition, and checks each stream's sampling point and margins against the rule of the specification (Capture, Sampling point). The bench contains both `bf_capture_side` instances with the DELAYF and IDDRX2F models, their clock monitors, the right-to-left FIFO, `bf_training`, the aligner and `bf_regs`, and reads every result through the LANE and LANE_MARGIN registers. The trigger is trained (TRIGGER_TRAINED set), and every training checks 16 words per tap (CHECK 1).

## Lane model

The IDDRX2F model draws a failing window for every transition of its D input. The window opens u1 after the transition and closes at F - u2 after it, where F is the failing width and u1 and u2 are drawn in whole ps from 0 to J (J = 20 ps). An edge inside the window samples a random level, an edge before it the level before the transition, and an edge after it the new level. The model also records the phase of every sampling edge after the transition of its bit, which the bench takes as the position of the sampling point. The DELAYF model rounds its delay to whole ps, so a step of 22.5 ps gives the same delays in Icarus and Verilator.

| Setting | Instance variable | Plusarg | Default |
|---|---|---|---|
| failing width F | IDDRX2F `failing_width` (ns) | `+failing_width=` | 0, window off |
| jitter J | IDDRX2F `failing_jitter` (ns) | `+failing_jitter=` | 0.020 |
| random state | IDDRX2F `random_state` | | fixed |
| tap step | DELAYF `tap_step_ps` | `+delayf_tap_ps=` | 25.0 |

Every other test leaves these at their defaults, so the models behave as before. tests/unit/ecp5 checks the tap steps and the window edges to the ps (`tb_DELAYF.sv`, `tb_IDDRX2F_window.sv`).

## Sweep

Training j takes its settings from j as follows.

| Setting | Values |
|---|---|
| tap step | 22.5, 25 and 27.5 ps for j mod 3 = 0, 1, 2 |
| failing width, lanes | 1.74 and 2.10 ns for (j div 3) mod 2 = 0, 1 |
| failing width, trigger | 2.04 and 2.40 ns, with the lanes' choice |
| lane skew | 37 ps + (2 (4 p + g) + s) x 5,000 / 64 ps, plus (i div 4) mod 4 whole bits |
| trigger skew | 211 ps + 625 p ps |

Here p = j div 6 (0 to 7), i is the lane number within its side, g = i mod 4 and s is 0 on the left side and 1 on the right. Every stream of a training has its own skew, the lanes of each width and tap step are placed at 64 phases 78 ps apart over the bit, and the trigger at 8 phases an eighth of a bit apart. Lanes of one phase differ by whole bits, which also moves their offsets through the aligner.

## Checks

For every stream after every training:

- The sampling point, eye width, eye-at-limit bit and both margins with their estimated bits must equal the rule applied to a pattern that the training can have seen. The bench computes the ideal pattern from the phase that the model measured at the chosen tap and the rounded delay of every other tap. A tap passes if its sampling edge lies more than F after a transition and fails if it lies more than J after the transition and more than J before F. A tap within J of either window edge can go either way, and since J is shorter than the smallest tap step there is at most one such tap per edge. On a right lane, tap 0 and every passing tap after a failing or ambiguous tap can also fail, because the right lanes reach the check through the FIFO later than the 8 settle words (see Results). Every combination is tried.
- A margin that ends at a failing tap must lie within one tap of the model's distance from the sampling point to that window edge (5 ns less the phase toward tap 0, the phase less F toward tap 127). A margin that ends at tap 0 or 127, or is estimated, must not exceed the model's distance by more than one tap. Both allow 1 ps for the rounding of the delays.
- The model's distance from the chosen tap to the nearer window edge must be at least that from the centre of the same pattern's longest passing run.
- After the training the front end sends a different random pattern on every stream. Every aligned lane must carry the transmitted bits of one bit index, found on lane 0, and the trigger those of 12 bits later, over 2,000 bits per stream after each training and 100,000 bits per stream after the last training of each run.

The sampled phase must be the same at every edge of a stream, or the check fails.

## Run time

The four runs of twelve trainings go side by side, and a training takes about 10 s of CPU time in Verilator. While lane k (below 31) is searched only lanes k and k + 1 toggle, and while the trigger is searched only the trigger does until its tap 120, because the training reads no other stream in that time. The 200 MHz monitor clock stops once both sides are good, the core clock runs only for register accesses, and lanes of one phase share their edge times. The bench runs in Verilator only, because an earlier version of it ran six to ten times slower in Icarus.

## Running

    make capture-sweep
    bash tests/unit/capture_sweep/run.sh centre

The first command runs the sweep and prints the worst distance of each width and tap step over all runs. The second builds the bench with `bf_training.sv` of commit 8a078ad, which samples every eye at the centre of its longest passing run, behind the present port list (`centre_rule.sv`). It runs the first training and passes only if the bench fails and names streams that took the run centre where the rule moves the point.

## Results

Results on the training RTL of this tree, on a machine shared with other work:

| Run | Streams | Failed | Time |
|---|---|---|---|
| make capture-sweep | 1,584 | 184, all right lanes | 240 s (644 s CPU) |
| the same bench with SETTLE_WORDS 12 | 1,584 | 0 | 186 s (638 s CPU) |
| run.sh centre | 33 | 33, each at the run centre | 32 s |

In both sweeps every stream matched the rule on a pattern that it can have seen, and the 16,104,000 aligned bits compared carried no slip. 1,493 eyes were cut and 1,236 points moved from the run centre (1,497 and 1,240 with 12 settle words).

The misses come from the settle time. After a tap move the right lanes reach the check through the capture register, the FIFO (3 to 5 words) and its read register, which is later than the 8 settle words, so the check of a tap can start with words sampled at the tap before it. The first passing tap after a failing one then fails, and the measured edge of the eye is one tap late. 184 streams report a measured margin more than one tap below the model's distance. One of them reports an estimated margin 61 taps above it, because a passing tap in the jitter of the window edge split the failing run that the rule measures, and one keeps 1,422 ps against 1,449 ps at the run centre. With 12 settle words every check passes, and no estimated margin exceeds the model's distance.

The worst distances from a window edge were 723 ps at the chosen tap against 373 ps at the run centre for the lanes at 1.74 ns and 25 ps, and 874 ps against 449 ps for the trigger at 2.04 ns and 25 ps. The trigger's figure comes from 8 skews and is not its worst case.
