# Full design, ninth place and route: fast reset synchronizers on the core reset

Commit 05951dd was synthesized in a clean clone and placed and routed on four seeds side by side (`make pnr-seeds PNR_THREADS=2`, nextpnr-ecp5 0.11.1, static placer, no allow-fail or allow-unconstrained option). It takes the fast reset synchronizers from the core's reset synchronizer instead of the board reset gate, after runs 7 and 8 had each missed clk_fast on one seed through a fast reset synchronizer that the reset pin's timed path pulled to the top edge. Synthesis took 9 minutes. The run was cut short by the end of the working session: the seeds below are those that finished, and the checks were run on each by hand (tools/timing_report.py, tools/check_hold.py, tools/check_crossings.py, tools/io_paths.py on the stage outputs), not through make.

```
Info: Max frequency for clock                   '$glbnet$clk_fast': 237.14 MHz (PASS at 200.00 MHz)    (seed 2)
Info: Max frequency for clock                   '$glbnet$clk_fast': 252.33 MHz (PASS at 200.00 MHz)    (seed 4)
check_crossings: PASS, 4490 crossing paths in 84 table lines, 0 failures                              (seeds 2, 3, 4)
Info: Max frequency for clock                   '$glbnet$clk_fast': 244.38 MHz (PASS at 200.00 MHz)    (seed 3)
```

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 50 | not finished | 76.57 | 71.41 | 71.61 |
| clk_fast | 200 | | 237.14 | 244.38 | 252.33 |
| clk_hram | 100 | | 109.40 | 111.92 | 108.42 |
| clk_hram_90 | 100 | | 283.13 | 324.89 | 248.63 |
| clk_link | 100 | | 141.14 | 159.34 | 140.98 |
| HyperRAM read strobe | 100 | | 389.41 | 370.64 | 362.58 |
| left_word_clock | 50 | | 103.44 | 103.14 | 97.96 |
| right_word_clock | 50 | | 292.23 | 331.46 | 312.60 |
| usb_clk | 60 | | 122.04 | 125.79 | 114.63 |
| worst hold slack with 0.3 ns assumed clock spread (ns) | | | 0.108 | 0.166 | 0.163 |
| RWDS clock minus DQ data path, min and max (ns) | ±0.65 | | -1.056, -0.029 (beyond) | -0.844, -0.008 (beyond) | -0.926, -0.045 (beyond) |

The placement picture is that of seed 2. Seed 2 is the seed that missed clk_fast at 161.5 MHz in run 8. It now meets it at 237.14 MHz, and its worst clk_fast path is the right monitor's own logic instead of a reset route across the device.

## Crossing check

The first check of seed 2 failed on the new rows. The right fast synchronizer samples its reset in its first stage (SAMPLE_RESET, which keeps synthesis from merging it with the left one), so the core's reset now reaches that stage's data pin as well as both stages' reset pins. constraints/crossings.txt lists the data path as a synchronizer input and the reset of the right synchronizer as reset-direct, and tools/check_crossings.py now gives a path the first matching line of its own kind (reset or data pin) before it falls back to the first matching line. With both changes seeds 2, 3 and 4 pass: 4,490 crossing paths in 84 table lines, no failure.

## HyperRAM read path

On seeds 2, 3 and 4 the RWDS clock path is up to 1.056, 0.844 and 0.926 ns shorter than a DQ data path, far beyond the plus or minus 0.65 ns that the read budget leaves. The DQ capture registers are fabric flip-flops that the placer puts at varying distances from the pins, so the spread follows the placement. These seeds would miss the read budget on a board. The fix, capture registers in the I/O cells or a strobe delay chosen from the routed delays of each build, is not made.

## Not checked

Seed 1 had not finished routing when the session ended. The floorplan and the bitstream come from run 8. The bitstream was neither packed from this run nor loaded into a device.
