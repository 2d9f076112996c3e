# Full design, eighth place and route: monitors' local reset stage, clk_fast missed on seed 2

Commit ab20cfa was synthesized in a clean clone and placed and routed on four seeds side by side (`make pnr-seeds PNR_THREADS=2`, nextpnr-ecp5 0.11.1, static placer, no allow-fail or allow-unconstrained option). It adds a local reset stage to each clock monitor, after run 7 had missed clk_fast through a reset synchronizer placed mid-device, and the training failed flag and failing stream in STATUS. Synthesis took 8 minutes and the seeds 50 to 72 minutes. Seeds 1, 3 and 4 met every clock, and seed 2 missed clk_fast.

```
Info: Max frequency for clock                   '$glbnet$clk_fast': 251.26 MHz (PASS at 200.00 MHz)    (seed 3)
timing_report: FAIL, setup not met on clk_fast                                                        (seed 2)
check_crossings: PASS, 4485 crossing paths in 81 table lines, 0 failures                              (seeds 1, 3, 4)
```

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 50 | 72.83 | 73.33 | 65.72 | 74.04 |
| clk_fast | 200 | 237.42 | 161.50 (missed) | 251.26 | 239.81 |
| clk_hram | 100 | 111.06 | 113.69 | 109.13 | 113.01 |
| clk_hram_90 | 100 | 343.17 | 279.02 | 283.45 | 275.33 |
| clk_link | 100 | 154.56 | 159.16 | 138.16 | 159.24 |
| HyperRAM read strobe | 100 | 370.78 | 333.56 | 377.50 | 355.24 |
| left_word_clock | 50 | 100.17 | 109.48 | 96.12 | 103.46 |
| right_word_clock | 50 | 220.22 | 260.69 | 269.11 | 229.25 |
| usb_clk | 60 | 124.72 | 124.55 | 115.70 | 120.15 |
| worst hold slack with 0.3 ns assumed clock spread (ns) | | 0.166 | not run | 0.166 | 0.108 |
| RWDS clock minus DQ data path, min and max (ns) | ±0.65 | -0.451, 0.269 | not run | -0.192, 0.394 | -0.215, 0.282 |

Resources are those of run 7 within a few cells (160 DP16KD, 36 MULT18X18D). Seed 3 packed into a 1.55 MB bitstream, and doc/floorplan.rst is generated from its routed netlist.

## Cause of the clk_fast miss on seed 2

The local reset stage of the left monitor was placed at X98/Y39, next to the fast reset synchronizer, and the monitor's reset pins at X7/Y57:

```
clk-to-q 0.40  clocks.fast_left_reset.stage_..._TRELLIS_FF_LSR [98, 39]
routing  3.91  -> ..._LSR_Q [16, 44]
routing  1.42  -> left_monitor.in_divider_reset_TRELLIS_FF_Q [7, 57]
<async> posedge clk_fast: reset_n$tr_io [89, 0] -> clocks.board_n_LUT4_Z [99, 6] -> ... -> clocks.fast_right_reset.stage_TRELLIS_FF_Q [99, 6]
```

The second path shows why the synchronizers move: nextpnr times the reset pin, through the board reset gate, into the first register that it clears as a 5 ns path of clk_fast. The pin sits on the top edge, so the fast synchronizers are pulled towards it and away from the monitors at the side edges, and the local stage of run 8 only moved the long route to the next register. Commit 05951dd feeds the fast synchronizers from the core's reset synchronizer instead, so that the pin path belongs to clk_core (20 ns) and the fast synchronizers are timed only against their monitors. On the seeds that met, the worst clk_fast path is now the monitors' own logic (three LUT levels).

## Not checked

Seed 2's nextpnr.log was overwritten: the follow-up `make` of the checks found its place-and-route stage without a record and started it again, and it was stopped during placement. Seed 2's figures above come from its report.json through tools/timing_report.py, and its hold, crossing and I/O path checks were not run. The bitstream was not loaded into a device.
