# Tracker and track-array smoke tests

These benches drive one tracker, the technology wrappers and the track array outside the core testbenches. `run.sh` runs the tracker and the wrappers (make track-smoke, in CI), and `run.sh --full` adds the track array on every core case (make unit-full, in the release run).

## Single tracker

`gen_tracker_cases.py` writes six tracker cases into `tests/cases/track_smoke/`, with the image-point lag, preload lead and ring size of the model (model/geometry.py). `make cases` rewrites them, and `run.sh` fails when the committed cases differ from a fresh run of the generator. Each case holds the start values, a ring of 1,024 delay-line words and the expected output of every step. The expected outputs come from an independent Python version of the recurrence in the specification (Core datapath, Trackers). Every step is also checked in the generator against the direct distance formula, so a case with inconsistent start values is never written. The cases cover broadside and steered elements, transmit rates of 0, 0.5, 0.76 and 1.0, odd element offsets and a window that ends while the tracker runs.

`tb_tracker.sv` takes its widths, preload lead and ring size from bf_pkg and drives one `bf_tracker` with the preload, start, stop and transmit increments of a loader, and answers its window fetches as one read port does, in a slot that moves with the case number. Both held-bit rules are checked (`+define+HELD_REPEAT` selects REPEAT).

```
python3 tests/unit/track_smoke/gen_tracker_cases.py
iverilog -g2012 -o build/rtl-track/tbt.vvp -s tb_tracker rtl/tech/bf_clock_gate.sv rtl/core/bf_pkg.sv \
    rtl/core/bf_tracker.sv tests/unit/track_smoke/tb_tracker.sv
vvp -n build/rtl-track/tbt.vvp
python3 tests/unit/track_smoke/gen_tracker_cases.py --output build/rtl-track/track_smoke_bad --bad
vvp -n build/rtl-track/tbt.vvp +cases=build/rtl-track/track_smoke_bad
```

The last run must print FAIL, because one expected output of the first case is flipped.

## Track array

`run_array.py` plays every `tests/cases/core_*` case of the model into `bf_track_array` through `tb_track_array.sv`. The sets are written into the banks first, and then the emissions follow each other with the given playback gap (16 cycles by default). The tracker outputs of every cycle are compared with `stages/x_<k>.hex`, where step n of an emission must appear in core cycle marker + n + 2. Each emission must also give exactly one `dec_restart` at marker + A + 2 (A the image-point lag of the model) with its own context, every output outside the emissions must be zero, and no simulation assertion may fire.

```
python3 tests/unit/track_smoke/run_array.py [--sim verilator] [--asic] [--gap 23]
python3 tests/unit/track_smoke/run_array.py --bad core_short
```

The `--bad` run must fail, because one expected tracker output is flipped.

## Technology wrappers

`tb_tech.sv` checks both variants of the wrappers in `rtl/tech/`. A register on the divided clock and its enable must take exactly one edge in every cycle of phase 7, where a restart gives phase 0 in its own cycle, and no divided period may be shorter than eight cycles. A register on the clock gate must follow a reference register with a plain enable, and the SRAM must return data one cycle after the read address. Under Icarus the macro model must also return unknown data on a read of the address being written. `+bad` expects the divided edge one cycle early, and the run must then fail.

```
iverilog -g2012 [-DBF_TECH_ASIC] -o build/rtl-track/tech.vvp -s tb_tech rtl/tech/bf_clock_gate.sv \
    rtl/tech/bf_clock_divider.sv rtl/tech/bf_sram_1024x18.sv tests/unit/track_smoke/tb_tech.sv
vvp -n build/rtl-track/tech.vvp [+bad]
```
