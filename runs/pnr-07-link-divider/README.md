# Full design, seventh place and route: link on its own divider, clk_fast missed on one seed

Commit 2e11a0b was synthesized in a clean clone and placed and routed on four seeds side by side (`make pnr-seeds PNR_THREADS=2`, nextpnr-ecp5 0.11.1, static placer, no allow-fail or allow-unconstrained option). It is the first run with the link's edge clock on ECLK1 of bank 7 through the left edge clock bridge, its word clock from CLKDIV_L1, the gearing start-up sequence of the link, the 80-tap input delay on the USB bridge inputs and the TRAINING register. Synthesis took 10 minutes and the seeds 78 to 89 minutes on a machine shared with simulations. nextpnr promoted the three edge clocks as planned:

```
Info: Promoted 'clk_link_edge' to bank 7 ECLK1.
Info: Promoted 'left_side.edge_clock' to bank 6 ECLK0.
Info: Promoted 'right_side.edge_clock' to bank 3 ECLK0.
Info:              CLKDIVF:       3/      4    75%
ERROR: Max frequency for clock                   '$glbnet$clk_fast': 198.06 MHz (FAIL at 200.00 MHz)
```

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 50 | 63.76 | 67.10 | 65.18 | 71.69 |
| clk_fast | 200 | 226.14 | 202.84 | 210.48 | 198.06 (missed) |
| clk_hram | 100 | 114.92 | 112.74 | 112.94 | 111.21 |
| clk_hram_90 | 100 | 376.22 | 336.93 | 376.51 | 274.88 |
| clk_link | 100 | 145.60 | 135.83 | 148.61 | 144.65 |
| HyperRAM read strobe | 100 | 360.10 | 352.86 | 357.65 | 357.78 |
| left_word_clock | 50 | 96.45 | 101.03 | 103.98 | 99.30 |
| right_word_clock | 50 | 270.64 | 253.74 | 233.21 | 257.07 |
| usb_clk | 60 | 105.12 | 102.76 | 109.97 | 106.77 |
| worst hold slack with 0.3 ns assumed clock spread (ns) | | 0.166 | 0.108 | 0.027 | not run |
| RWDS clock minus DQ data path, min and max (ns) | ±0.65 | -0.387, 0.399 | -0.533, 0.340 | -0.677, -0.024 | not run |

Resources: 58,053 LUT4 (69.4 %, 115 % of the 50,600 estimate), 30,470 flip-flops, 160 DP16KD, 36 MULT18X18D. Seed 3 packed into a 1.55 MB bitstream.

## Cause of the clk_fast miss

On seeds 3 and 4 the worst clk_fast path starts at the fast reset synchronizer of a clock monitor, which the placer had put in the middle of the device (X78/Y42 on seed 4, X66/Y9 on seed 3), and runs through one LUT to the reset pins of the monitor at the device edge:

```
Source clocks.fast_left_reset.stage_TRELLIS_FF_DI.Q
routing  2.98  3.37 Net clocks.fast_left_reset.stage_TRELLIS_FF_DI_Q (78,42) -> (12,44)
routing  1.21  4.76 Net ..._LUT4_D_Z (12,44) -> (2,52)
setup    0.29  5.05 Source left_monitor.in_divider_reset_TRELLIS_FF_Q.LSR
```

The synchronizers share the board reset with every other reset synchronizer, and that untimed net pulls them towards its centre. Commit ab20cfa gives each monitor a local reset stage, cleared by the synchronizer's output, so that the long route and the reset fan-out are two paths instead of one. Seeds 1 and 2 were limited by the monitors' own logic (three LUT levels), as in run 6.

## Checks

On seeds 1 to 3, tools/check_hold.py met hold with an assumed 0.3 ns clock spread between tiles (worst 0.027 ns, seed 3, a DP16KD address of the link's sample memory), and tools/check_crossings.py passed (4,478 paths in 81 table lines, Gray pointer skew and reset destinations included). tools/io_paths.py found the RWDS clock path 0.677 ns shorter than the slowest DQ data path on seed 3, beyond the plus or minus 0.65 ns that the HyperRAM read budget leaves for it, while seeds 1 and 2 stay inside.

## Not checked

Seed 4's hold, crossing and I/O path checks were not run, because the failed timing left its place-and-route stage without a record. The checks of seeds 1 to 3 were started by hand after a make recursion (io-paths-seeds was not a phony target and matched the pattern rule io-paths-seed% with the stem "s") had been stopped. The bitstream was not loaded into a device.
