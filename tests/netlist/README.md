# Netlist smoke test

`run.sh` synthesizes bf_core from the core files of rtl/files.f with `synth_ecp5 -nowidelut`, writes the netlist with `write_verilog -noattr`, and replays emission 0 of the model cases tests/cases/core_short (plane waves, WINDOW 128) and tests/cases/core_gain (two beams past a source in front with the advance gain and both clamps, a plane wave and a source behind, WINDOW 92) through it in Icarus. The simulation is four-state, so an unknown value on a checked output fails the run. The build folder is `$BUILD/netlist` (default `build/netlist`). The script prints one line per step and ends with `N passed, N failed`, and it exits non-zero on any failure.

## Cell models

The netlist contains TRELLIS_FF, LUT4, CCU2C, TRELLIS_DPR16X4, DP16KD and MULT18X18D cells. Yosys gives behaviour for the first four in `ecp5/common_sim.vh` and `ecp5/ccu2c_sim.vh`. Its DP16KD in `ecp5/cells_sim.v` is a stub without behaviour, and MULT18X18D exists only as a black box, so both come from rtl/sim/ecp5. For that reason `cells_sim.v` is not read, and `NO_INCLUDES` must be defined.

| Cell | Configurations in the netlist |
|---|---|
| MULT18X18D | every register NONE, control pins open, SIGNEDA and SIGNEDB tied per cell |
| DP16KD | delay lines (18 bits, write on A, read on B), parameter banks (36-bit write on A, read on B), ROMs with two 18-bit read ports, ROMs read 9 bits wide, all NOREG and RESETMODE ASYNC |

## Stimulus and checks

The testbench drives the core as the replay bridge does. Reset is asserted in cycles 0 to 7, and the case's set file is written into the bank of the case's buffer one word per cycle from cycle 16. The marker is in cycle 1,056. Replay word w of emission_0.hex is presented in cycles 4w to 4w + 3 after the marker, bit 4c + i on channel c in cycle 4w + i, and the emission context is valid only with the marker. Inputs change 1 ns after the rising edge, and outputs are sampled at the falling edge.

| Check | Rule |
|---|---|
| sample 0 | first out_valid exactly 1,600 cycles after the marker |
| samples | out_valid and out_samples equal to expected_0.hex every 8 cycles from then on |
| out_last | set on the last sample only |
| header | out_header and out_emission 1,472 cycles after the marker, and out_header low elsewhere |
| stray samples | out_valid low outside the sample cycles |

The script repeats the simulation with a copy of expected_0.hex that has one bit flipped in sample 100, and that run must fail in the sample check.

## Cost

The figures below come from one run of `run.sh` on the 15-core build host while other jobs shared it.

| Step | Time |
|---|---|
| synthesis | 6 min 5 s |
| Icarus compile of the netlist | 19 min 37 s |
| simulation of core_short | 15 min 17 s |
| simulation of core_gain | 13 min 5 s (a later run, beside a release run) |
| simulation on the wrong expected file | about 15 min |

A full run therefore takes close to an hour, and the test is run as a release check rather than in CI. A Verilator build was tried as well. Verilation took about 8 min, but the C++ compile of the netlist had not finished after 35 min, so it was stopped.

## Top level

`run_top.sh` runs the top-level short test on the netlist of the full design. It takes `$BUILD/synth/bf_top_netlist.v` from `make synth`, so `make netlist-top` runs synthesis first when the RTL has changed. The testbench `tb_netlist_top.sv` instantiates that netlist as `bf_top` with the bus functional models and the package of tests/top. It reads no signal inside `bf_top`, because the netlist keeps none of the RTL hierarchy. The work folder is `$BUILD/netlist-top`. The script prints one line per step, ends with `N passed, N failed` and exits non-zero on any failure.

Verilator builds the netlist with two threads per simulation. Its default grouping of the generated files into one compile unit per job made the C++ compile of the netlist far slower than one unit per file, so the build sets `--output-groups 0`. Icarus was not tried on the full design, because the bf_core netlist alone needed 15 min for about 75 us of simulated time there, and this test needs about 2 ms.

### Cell models

| Cell | Model |
|---|---|
| LUT4, TRELLIS_FF, TRELLIS_DPR16X4 | `ecp5/common_sim.vh` of the installed Yosys, copied into the work folder at run time |
| CCU2C | `ecp5/ccu2c_sim.vh` of the installed Yosys |
| `$_TBUF_` (USB data, HyperRAM DQ and RWDS drivers) | the `$_TBUF_` module of the installed `simcells.v` |
| DP16KD, MULT18X18D, DELAYF, DELAYG, IDDRX2F, ODDRX1F, ODDRX2F, ECLKSYNCB, ECLKBRIDGECS, CLKDIVF, EHXPLLL | rtl/sim/ecp5 |

The script fails before the build if the netlist holds a cell type that has neither a Yosys model in this table nor a file in rtl/sim/ecp5.

### Stimulus and checks

The run follows the RTL short test with its board timing: grid mode, the 60 ppm offset on the board oscillator, and cable delays and lane skews drawn from seed 1. Before the clock monitors release the sides, the host writes TRAINING with CHECK 0 and reads it back, so every DELAYF tap is checked over 8 words and training takes about 1.4 ms instead of 12 ms. The three parameter sets are written into HyperRAM over USB. After both sides are trained, core_short is fired with set 0 and the first emission of core_back_to_back 15 us later with set 7, and the second emission of core_back_to_back follows with set 300, all at WINDOW 128.

| Check | Rule |
|---|---|
| TRAINING | written and read back as 0 while both sides are down or starting |
| training | STATUS shows both sides ready within 8 ms |
| frames | every emission has four frames with their header fields, latency field 1,600, and every sample equal to the model's expected file |
| link | no CRC error, frame error or stray sample |
| counters | PLAYED reads 3, EMISSIONS reads 3, no protocol error in STATUS |
| host and memory | no USB bus error and no HyperRAM protocol error |

A second simulation runs beside the first with bit 0 of sample 3 inverted in every expected file (`+wrong_sample`), and it must fail in the sample comparison of emission 0. With `+check=-1` the testbench leaves TRAINING at its reset value and waits up to 30 ms for training. `NETLIST_THREADS` (default 2) sets the threads of each simulation, which are fixed when the model is built.

### Not covered

The netlist run is two-state and has no timing. Verilator ignores the specify blocks of the cell library, every cell switches in zero time, and every TRELLIS_FF starts at its set or reset value, as after configuration. So the run says nothing about unknown values after reset, which the Icarus reset test covers on the RTL only, or about setup and hold, which are left to nextpnr and the hold check. The probes of the RTL testbench are left out as well, which drops the check of sample 0 at exactly 1,600 core cycles after the marker inside the core, although the latency field of every frame is still compared. Only the training with CHECK 0 is run by default. The front end uses grid timing without jitter or wander, as in the RTL short test.

### Cost

The figures below come from `make synth` and `run_top.sh` on the RTL of commit 0be26cb, on the 15-core build host while other jobs kept its load average at 13 to 16.

| Step | Time |
|---|---|
| synthesis of bf_top | 10 min 17 s |
| Verilator build (about 6 min of verilation, the rest C++ on four jobs) | 26 min 29 s |
| short test with CHECK 0 (2.22 ms simulated, trained at 2.03 ms) | 2 min 29 s, 8.0 us per second |
| the same with TRAINING at its reset value (12.05 ms simulated, trained at 11.86 ms) | 12 min 42 s |
| `run_top.sh` with the build | 29 min 2 s |

Verilator skips the build when none of its inputs has changed, so a second `make netlist-top` on the same netlist took 2 min 8 s. Any change to the netlist or the testbench rebuilds the whole model.
