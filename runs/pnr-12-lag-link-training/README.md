# Full design, twelfth place and route: image-point lag 1,536, link from the first cycle, cut-eye training

Commit 2eebf13 was cloned into a build folder of its own and placed and routed on four seeds side by side (`make pnr-seeds PNR_THREADS=2 BUILD=...`, nextpnr-ecp5, static placer, no allow-fail or allow-unconstrained option). make ran the timing report, the hold check, the crossing check and the HyperRAM read path measurement of each seed, and `make pack placement-png` then packed seed 3. The RTL is that of the commits since release 2.0: the lag of 1,536 with its wider counters, the output link that rests at ones and stops at the end of a slot, and the training with the cut-eye rule, the FIFO start by events and the FIFO fault counter. The three parameter banks are not in this RTL. The seeds took 39 to 54 minutes (2,359 to 3,265 s), while a clean-clone CI run shared the machine.

```
check_crossings: PASS, 5107 crossing paths in 89 table lines, 0 failures          (every seed)
hold met                                                                         (every seed)
link_stop_request  clk_core  clk_link  sync  1  1.106  10.000                     (seed 1)
strobe from the middle of the byte, -0.375 ns of setting: min -0.126 ns, max 0.110 ns, limit plus or minus 0.725 ns   (seed 3)
```

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 50 | 71.74 | 67.70 | 66.56 | 70.89 |
| clk_fast | 200 | 258.40 | 239.64 | 257.33 | 259.47 |
| clk_hram | 100 | 117.43 | 111.87 | 121.32 | 112.73 |
| clk_hram_90 | 100 | 336.93 | 410.17 | 383.44 | 279.02 |
| clk_link | 100 | 137.14 | 130.89 | 134.19 | 149.66 |
| HyperRAM read strobe | 100 | 337.84 | 356.51 | 328.41 | 337.84 |
| left_word_clock | 50 | 97.63 | 98.78 | 95.89 | 88.36 |
| right_word_clock | 50 | 233.59 | 298.51 | 222.92 | 240.04 |
| usb_clk | 60 | 123.73 | 100.14 | 111.50 | 114.23 |
| worst hold slack, 0.3 ns assumed clock spread (ns) | | 0.166 | 0.166 | 0.166 | 0.108 |
| fast_reset_sample, fast_reset, fast_right_reset (ns) | 5.000 | 1.122, 1.381, 1.352 | 2.174, 1.633, 2.609 | 0.936, 1.194, 1.428 | 1.385, 1.404, 1.307 |
| strobe from the byte middle, min and max (ns) | ±0.725 | -0.125, 0.102 | 0.029, 0.102 | -0.126, 0.110 | 0.029, 0.102 |

Every clock, hold and every crossing row are met on all four seeds. The crossing table has 89 lines (84 in run 11), among them link_stop_request, link_stopped, the lane margins and the FIFO fault count. The design has 62,817 LUT4 (75.1 %), 33,854 flip-flops, 160 DP16KD and 40 MULT18X18D. Against run 11 that is 1,535 more LUT4 and 2,063 more flip-flops. Seed 3 packs into a bitstream of 1,634,796 bytes, which was not loaded into a device.

## Not checked

This is not a release run. The netlist smoke tests, the coverage run and the long top-level runs were not made on this commit, and the three parameter banks of the third release are not in it, so the release 3.0 closure still needs a run on the final RTL.
