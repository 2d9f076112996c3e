# Core and link testbenches

The core testbenches compare the RTL with the bit-exact model at three cuts: the tracker outputs of bf_track_array, the decimator outputs and samples of bf_backend, and the samples of bf_core. Each one replays the model's case folders through a playback plan (see tests/lib/README.md) and checks every cycle of every emission. The link testbench drives bf_link_tx from a core-side schedule and decodes its link words with a back-end model that finds the slot boundary on its own.

| Script | Testbench | Unit | Expected values |
|---|---|---|---|
| tests/unit/run_track.sh | track_array_tb | bf_track_array | stages/x_<k>.hex, dec_restart in cycle marker + 1,538 |
| tests/unit/run_backend.sh | backend_tb with decimator_probe | bf_backend | stages/dec_<k>.hex, expected_<k>.hex |
| tests/unit/core/run_core.sh | bf_core_tb_top | bf_core | expected_<k>.hex |
| tests/unit/run_link.sh | link_tb with link_backend_model | bf_link_tx | tests/cases/link_frames, tests/cases/link_slots |
| tests/unit/run_core_tests.sh | all of the above | | |
| tests/unit/core/run_full.sh | track, back end and core | | a full-length case written by the model into the build folder |

Every script takes its build folder from BUILD (default build/ in the repository), writes into BUILD/verif-core, prints `N passed, N failed` last and exits non-zero on any failure. The logs of each run stay in the build folder with the first failing cycles and their values.

## Plans

Each unit is run on three plans. The cases plan plays every core_* case in turn with gaps of 16, 23, 31, 100 and 1,000 cycles after the emissions, with emission numbers from 0x1FFFE so that the upper number word changes. The spacing plan plays core_back_to_back eighteen times from buffers A and B in turn, with marker spacings of every value from window bits + 16 to window bits + 31. The third plan carries a copy of one expected file with a single bit flipped, and the run on it must fail in the check that reads that file.

Three cases cover the transmit models, all at WINDOW 92. In core_models every beam has a different model on each of three emissions played back to back, so every change from one model to another occurs on some beam. In core_jump four receive lines pass a focus in front of the array, some trackers land on bit 15 of a word at the jump and some cross a word in the same update, and the entries that the plan would start at n_j + 1 and n_j + 12 start from n_j + 13. In core_min_window a tracker meets p = n - 48 right after its jump and reads bit 2,947 in the last step, against 2,976 for the first bit of the emission two later. The core runs a fourth plan, which plays core_min_window eighteen times at the same spacings as the spacing plan. The folder core_jump/corrupt_w_j holds core_jump with w_j of beam 1 raised by one, and the expected files of the correct set, for the wrong-input run below.

The case core_gain exercises the advance gain, also at WINDOW 92. Its two beams past a source in front, a plane-wave beam and a beam behind a source all have f-number 0.0001, so every channel has full weight, and a full-scale echo drives y' to 131,071 in sample 94 of beam 0 and to -131,072 in sample 101 of beam 1. Beam 1 also takes the largest factor, 32,768, where its span holds no du = 1 step. The folder core_gain/no_gain holds the same set and echo with the expected files of the model without the advance gain, for the wrong-input run below.

Three cases sit at the limits that the image-point lag of 1,536 allows. core_deep_focus plays the full window with the four receive lines of the focusing study's steepest transmit line (40.1 degrees) past a source in front at 9.5 cm. Its 45 degree line jumps in step 26,123 with w_j = 2,092, the largest w_j that the compiler gives for those lines, so bit 11 of the field and of the w_j bus is used, and the stop step reaches its largest value, 28,160. In core_lag_limit a 45 degree beam passes 20 degrees off a source 24 mm from the array centre and jumps in step 7,430 with w_j = 2,145, and its far tracker reads p = n - 48 in step n_j + 1. The compiler refuses the same source one eighth of L further toward -x (tests/model/test_lag_cases.py). core_window_models holds two sets at WINDOW 92 in which every beam changes its transmit model from one emission to the next (plane and behind, behind and in front, in front and plane, plane and in front), so all six changes between the three models occur when the two play back to back. The track array and the core play it eighteen times at the spacings of the spacing plan.

| Run | Simulator | Variant | Plan |
|---|---|---|---|
| track array | Verilator | FPGA | cases, spacing, core_window_models spacing |
| track array | Verilator | ASIC | cases, spacing |
| track array | Icarus | ASIC | core_short |
| back end | Verilator | FPGA | cases, spacing |
| back end | Verilator | ASIC | spacing |
| back end | Icarus | ASIC | core_short |
| core | Verilator | FPGA | cases, spacing, core_min_window spacing, core_window_models spacing |
| core | Verilator | ASIC | cases |
| core | Icarus | FPGA | core_short |
| link | Verilator | | link_slots, link_frames at two start offsets and link clock phases, 100 link soft resets over link_frames |
| link | Icarus | | link_frames, 100 link soft resets at another link clock phase |

Icarus takes about 4 ms per core cycle on the track array, so it only runs the shortest case.

## Checks

| Unit | Check |
|---|---|
| bf_track_array | x_nonzero and x_positive (where nonzero) of step n in cycle marker + n + 2, zero between emissions, dec_restart only in cycle marker + 1,538, dec_emission with it |
| bf_backend | out_header only in cycle marker + 1,472 with out_emission, out_valid only in cycles marker + 1,600 + 8j, out_samples, out_last on sample 2 WINDOW - 1, every sample of the emission checked before the plan ends |
| decimators | every divided-clock period 8 cycles, or 8 to 15 across a restart, first edge 7 cycles after the divider restart and none in the restart cycle, all 128 decimator outputs of sample j on the trace port 9 cycles after the j-th edge, trace_valid in exactly those cycles with trace_index j |
| bf_core | as bf_backend, from the replay words |
| bf_link_tx | lock of every pair from its own start offset with no later loss, sync and group bits, CRC-6, A, F and Z rules, 0x8000 never sent, eight consecutive header words with the check word, frames in emission order, header words and samples against the model encoder, dropped frames with their cause and no samples |
| bf_link_tx, link soft resets | whole slots on every pair, ones only between them and more than 16 only across a reset, the last slot before stopped rises, words all ones in reset, the first slot from the first edge after the release |

The decimator probe reads the divider ports inside bf_backend by instance path (`dut.divider`) and the decimator outputs from the trace port of bf_backend. The path and the delay from a divided edge to the trace strobe are macros at the top of backend_tb.sv, and the delay can be overridden at run time with `+trace_delay=N`.

The probe holds 2^21 decimator outputs. The cases plan needs 1,063,936 of them since core_deep_focus was added, which the earlier 2^20 could not hold, and a plan that needs more stops the run with a fatal message.

With +stops=N the link testbench makes N link soft resets during link_frames. It raises stop_request as a core clock level, as the clock and reset unit does, keeps it until stopped has passed two core flops, then holds rst_link_n low for 16 core cycles and releases it on a link clock edge, alternately in the first and the second half of a core cycle. The gap from a release to the next request steps through eight values, so the requests fall on all 16 words of a slot. Every word of every pair, in reset too, is taken apart into slots. The last slot before stopped rises must be the slot that the serializers are in after the second link clock edge after the request, which is the rule of the specification (section Output link, Start and resets) with its two-flop synchronizer. The group bits of the first slot after the release must follow exactly 16 ones, and the run must place requests in the sync bits and in header, data and idle slots. The back-end model is not used in these runs, because every reset cuts a frame.

The link schedule plays two emissions with the samples of core_saturate back to back, so the header of the second arrives with the full-scale samples 241 to 244 of the first. It also plays two short emissions whose samples imitate the sync as closely as the format allows, and five dropped emissions with causes 1, 3, 6, 9 and 10. Emission numbers run across 0xFFFF so that header words of all ones are sent. The link_slots case is encoded by model.frames alone and checks the back-end model itself, with each pair starting at a different bit offset.

## Wrong inputs

| Run | Input | Must fail in |
|---|---|---|
| track_bad | x stage file with one tracker output flipped | tracker outputs |
| track_lag_broken | set whose first start entry reads 2,000 bits ahead | RTL error messages (lag rule) |
| backend_bad_samples | expected file with one bit flipped | samples |
| backend_bad_dec | dec stage file with one bit flipped | decimator outputs |
| backend_bad_strobe | core_short with the trace strobe expected 8 cycles after the edge instead of 9 | sample strobes |
| core_bad | expected file of core_saturate with one bit flipped | samples |
| core_bad_jump | core_jump/corrupt_w_j, w_j of beam 1 one too large | samples, and the generator's error at n_j (source distance against w_j) |
| core_no_gain | core_gain/no_gain, expected files without the advance gain | samples |
| core_window_swapped | core_window_models back to back with each emission given the other set | samples |
| core_deep_top_bit | core_deep_focus with bit 11 of the largest w_j (beam 3) inverted, 2,092 becoming 44 | samples, and the generator's error at n_j |
| track_early_start | core_jump with one start of beam 0 moved to n_j + 12 | RTL error messages, and the track array's message on a start beside the jump |
| link_bad_words | link_slots stream with one payload bit flipped | CRC of pair 0 |
| link_bad_frames | link_frames with one expected sample changed | samples of pair 0 |
| link_stops_at_once | link_frames with rst_link_n pulled low right at each request, without waiting for stopped | whole slots |
| link_stops_before | link_frames with the slot before the spec's last slot expected last | last slot |

The suite was also run once on a scratch copy with three planted RTL changes (the tracker decision in bf_tracker, the restart phase in bf_clock_divider, the CRC polynomial in bf_link_tx). Every testbench failed on it. The core testbench was later run on three copies with a planted jump fault each: no w_j in the pointer adder, the first second-window fetch at P + w_j instead of P + w_j + 16, and a jump update that keeps the old window when the old pointer crosses a word. The plane-wave cases passed on all three. core_models and core_jump failed on each, and core_min_window on the first two.

## Results

Run of tests/unit/run_core_tests.sh on the working tree with the cases of the image-point lag (core_deep_focus, core_lag_limit, core_window_models), before it was committed, on four processors of a shared build host, builds included: 1,261 passed and none failed in 434 s. The same tree without them passed 1,022 in 422 s. The run on the working tree of A = 1,536 passed 1,006, and the clean-clone CI run of release 2.0 (commit 558268e, A = 1,024) passed 893.

| Script | Passed | Failed | Without the lag cases | Release 2.0 |
|---|---|---|---|---|
| run_track.sh | 288 | 0 | 207 | 207 |
| run_backend.sh | 343 | 0 | 319 | 269 |
| core/run_core.sh | 462 | 0 | 328 | 265 |
| run_link.sh | 168 | 0 | 168 | 152 |

The runs that play the new cases took 1 to 9 s each. By hand, the track array failed on core_window_models with the sets swapped (1,439 tracker outputs and 484 transmit increments wrong in each emission) and passed on the same two emissions unswapped.

The back end and the core gained the check that every sample of an emission is compared before the plan ends, and the cases at WINDOW 92 have more samples. The plan's tail after the last emission was 1,200 cycles, which at a latency of 1,600 leaves about the last 49 samples of the last emission unchecked, and the new check fails on such a plan.

With the link soft resets added, run_link.sh alone passed 168 checks with none failed in 51 s.

## Not covered

No compiled case starts a tracker between n_j - 15 and n_j + 12, because the compiler moves such starts and refuses a set that has one. The track array's assertion on such a start is seen to fire by track_early_start, which moves one start of core_jump to n_j + 12 in a copy of its set. A core reset in mid-traffic, frame and sample queue overflow in bf_link_tx, and the held-bit rule REPEAT are not run. The two sets of core_window_models stay in the banks of their buffers, so that run writes no bank while emissions play back to back. The link soft resets drive rst_link_n from the testbench, which stands for the clock and reset unit, so the gearing start and the stop of the link clock are run only at the top level. The link clock is run at exactly twice the core clock, at two phases. The full-length script (run_full.sh) is not part of run_core_tests.sh and runs in the release run (make unit-full). Its last run passed all 29 of its checks (track array, back end and core in the ASIC variant).
