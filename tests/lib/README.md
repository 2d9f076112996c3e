# Shared testbench code

The core testbenches replay the model's case folders (tests/cases/core_*) through the RTL on a common cycle axis. A playback plan, written by `case_plan.py`, places every emission and every parameter bank write on that axis. The SystemVerilog modules below read the plan and the case files and drive or check one side of a unit each.

| File | Content |
|---|---|
| case_plan.py | writer of the playback plan from case folders |
| compare_cases.py | comparison of case folders written at an earlier image-point lag with the committed ones |
| bf_tb_pkg.sv | plan reader, mismatch log and pass/fail tally |
| bf_replay_driver.sv | reset, replay bits, marker, emission context and bank writes of every cycle |
| bf_x_stages.sv | tracker outputs and decimator restart of every cycle, from stages/x_<k>.hex |
| bf_output_checker.sv | out_header, out_emission, out_valid, out_samples and out_last against expected_<k>.hex |
| sim.sh | build and run functions of the run scripts |

## Playback plan

Cycle 0 is the first core cycle of the simulation, and reset is asserted in cycles 0 to 7. Bank writes start in cycle 16 and carry one 16-bit word per cycle, word 0 first, so a set takes 1,024 cycles. A bank is rewritten only after the emission that last used it has released it, A + 80 = 1,616 cycles after its last replay bit, and the emission that needs it starts after the last word. The gap between the last replay bit of one emission and the marker of the next is taken in turn from the `--gaps` list and is never below 16 cycles. The emission parity alternates from one played emission to the next.

| Line | Fields |
|---|---|
| bank | first cycle, buffer, set file |
| emission | marker cycle, number, set index, buffer, parity, WINDOW, pulse mode, side status, then the emission, x, dec, beam and expected files |
| end | last cycle of the simulation |

The plan is read with `$fscanf`, so paths must not contain spaces. `--corrupt KIND` points the first emission at a copy of one of its files with a single bit flipped (or, for `set`, at a set whose first start entry reads 2,000 bits ahead and breaks the lag rule, and for `w_j`, at a set whose largest w_j has bit 11 inverted). Every run script keeps one run on such a copy, and that run must fail in the check that reads the file. `--swap-sets` plays every emission with the set of the emission after it while its own expected files stay, for a wrong-input run of a case whose sets differ.

## Timing conventions

The driver changes its outputs 1 ns after the rising edge that starts a cycle, and the checkers sample in the middle of the cycle. The x of step n is expected in cycle marker + n + 2 and dec_restart in cycle marker + A + 2. Between markers the emission context at in_emission and dec_emission is scrambled, and bank_write carries changing address and data with enable low, so a unit that samples them outside their valid cycles fails.

## Results

Each testbench ends with the line `N passed, N failed`, where a check is one property of one emission (for example the tracker outputs of emission 3), and prints the first failing cycles with their values. `sim.sh` adds one failure for any error or fatal message raised by the RTL, for a missing result line and for a time-out, so a run that crashes or that trips an RTL assertion never passes. Verilator runs get `+verilator+error+limit+100000` so that they count every RTL assertion instead of stopping at the first.
