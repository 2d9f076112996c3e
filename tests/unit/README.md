# Unit testbenches

Every testbench under tests/unit runs under a make target. The targets marked CI are prerequisites of `make check`, and unit-full runs in `make release`.

The benches take the image-point lag, the latency, the set size and the port widths from bf_pkg, bf_bridge_pkg or the model (model/geometry.py, model/core.py), so a change of the lag reaches every bench without an edit. The bank hold is A + 80 cycles, written as such in tests/lib/case_plan.py and back_smoke/make_stimulus.py, and tb_replay uses the default of bf_replay_core. Settings that only shorten a simulation, such as the clock monitor's STABLE_CYCLES of 512 or the training waits of tb_capture, stay with the benches.

capture-smoke runs the benches named in CAPTURE_BENCHES (tb_monitor, tb_replay and tb_capture by default), which the planted-bug runner uses to run only the benches of a file's area.

| Bench | Unit | Target | Run |
|---|---|---|---|
| core/track_array_tb.sv (run_track.sh) | bf_track_array | unit-core | CI |
| core/backend_tb.sv, decimator/decimator_probe.sv (run_backend.sh) | bf_backend | unit-core | CI |
| core/bf_core_tb_top.sv (core/run_core.sh) | bf_core | unit-core | CI |
| link/link_tb.sv (run_link.sh) | bf_link_tx | unit-core | CI |
| track_smoke/tb_tracker.sv | bf_tracker | track-smoke | CI |
| track_smoke/tb_tech.sv | rtl/tech wrappers | track-smoke | CI |
| back_smoke/tb_lib.sv | bf_async_fifo, bf_sync | back-smoke | CI |
| back_smoke/tb_backend.sv, core_short in Icarus | bf_backend | back-smoke | CI |
| back_smoke/tb_link_tx.sv | bf_link_tx | back-smoke | CI |
| capture_smoke/tb_monitor.sv, tb_replay.sv, tb_capture.sv | clock monitor, replay protocol, capture sides and training | capture-smoke | CI |
| replay_left/tb_abort.sv | bf_replay_left | capture-smoke | CI |
| host_smoke/tb_host.sv | bf_host | host-smoke | CI |
| trace_fifo/tb_trace_fifo.sv | bf_trace | host-smoke | CI |
| ecp5/tb_*.sv | ECP5 simulation models | ecp5-test | CI |
| flow/run.sh | flow scripts on a stand-in design | flow-test | CI |
| tools/run.sh | flow checks and the planted-bug runner | tools-test | CI |
| track_smoke/tb_track_array.sv (run_array.py) | bf_track_array, every core case, Verilator and Icarus | unit-full | release |
| back_smoke/tb_backend.sv, every core case, ASIC variant and Verilator | bf_backend | unit-full | release |
| core/run_full.sh | track array, back end and core, full-length emission | unit-full | release |

capture_smoke/synth.sh, host_smoke/synth.sh and back_smoke/ooc_beam.sv give synthesis figures and are not testbenches. They are run by hand.

## Run times

The times below were taken on the 15-core build machine while other simulations kept it loaded (load average 15 to 70), with each target held to the cores named, so the wall-clock figures are upper bounds. CPU is user plus system time of the whole target.

| Target | Cores | Wall clock | CPU |
|---|---|---|---|
| track-smoke | 1 | 15 s | 2 s |
| back-smoke | 1 | 49 s | 34 s |
| tools-test | 1 | 24 s | 12 s |
| flow-test | 2 | 1 min 56 s | 1 min 16 s |
| ecp5-test | 2 | 5 min 56 s | 4 min 8 s |
| host-smoke | 1 | 2 min 27 s | 1 min 41 s |
| unit-core | 2 | 14 min 30 s | 10 min 31 s |
| capture-smoke with CAPTURE_BENCHES='tb_monitor tb_replay' | 1 | 2 min 37 s | 1 min 18 s |
| one tb_capture run (+right_offset=3.1) | 1 | 6 min 5 s | 4 min 4 s |
| one tb_capture case (train_during_training, the longest) | 4, shared by six runs | about 23 min | about 13 min |
| unit-full: track_smoke/run.sh --full | 1 | 32 min 50 s | 6 min 52 s |
| unit-full: back_smoke/run.sh | 2 | 4 min 42 s | 4 min 57 s |
| unit-full: core/run_full.sh | 2 | 3 min 26 s | 4 min 17 s |

capture-smoke as a whole was not timed to its end. Held to three cores beside the other simulations, five tb_capture cases reached the script's limit of 2,400 s per run after 40 minutes (73 CPU minutes), and the same cases passed when run again without the limit. On an idle machine the target takes about as long as its longest run, because the runs go side by side.
