# Full design, tenth place and route: virtual transmit source

The RTL of commit ed1432c (image-point lag 1,024, a transmit model per beam, the pointer jump and the second window of each read port) was synthesized in the working folder and placed and routed on four seeds side by side (`make pnr-seeds PNR_THREADS=2`, nextpnr-ecp5 0.11.1, static placer, no allow-fail or allow-unconstrained option), with the HyperRAM byte registers pinned by flow/place_capture.py as in the first release. The seeds took 62 to 81 minutes. The checks that `make pnr-seeds` runs after the seeds were run by hand with the same commands on the stage outputs (tools/timing_report.py, tools/check_hold.py, tools/check_crossings.py, tools/io_paths.py), because later commits had changed the RTL and make would have rebuilt the seeds.

Synthesis and packing give 61,540 of 83,640 logic cells (73.6 %, 58,067 in the first release), 31,787 flip-flops, 160 DP16KD and 36 MULT18X18D. The placer's estimate of clk_core was 49.3 to 55.4 MHz, and routing gave 63.3 to 69.3 MHz.

```
check_crossings: PASS, 4609 crossing paths in 84 table lines, 0 failures            (seeds 1, 3, 4)
fast_reset: clocks.fast_left_reset.arst_n_TRELLIS_FF_Q (clk_core) -> clocks.fast_left_reset.stage_TRELLIS_FF_Q (clk_fast, reset) has 6.468 ns, over its 5.000 ns bound   (seed 2)
strobe from the middle of the byte, -0.375 ns of setting: min -0.316 ns, max 0.110 ns, limit plus or minus 0.725 ns   (seed 2)
```

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 50 | 68.04 | 69.31 | 66.37 | 63.26 |
| clk_fast | 200 | 259.27 | 237.30 | 233.64 | 235.07 |
| clk_hram | 100 | 111.67 | 117.18 | 116.41 | 112.22 |
| clk_hram_90 | 100 | 410.17 | 355.11 | 336.93 | 410.17 |
| clk_link | 100 | 142.05 | 135.45 | 148.83 | 122.19 |
| HyperRAM read strobe | 100 | 375.80 | 350.51 | 351.86 | 359.84 |
| left_word_clock | 50 | 105.31 | 92.82 | 90.15 | 91.26 |
| right_word_clock | 50 | 287.94 | 271.67 | 254.32 | 288.93 |
| usb_clk | 60 | 112.97 | 111.48 | 106.37 | 102.61 |
| worst hold slack, 0.3 ns assumed clock spread (ns) | | 0.027 | 0.108 | 0.027 | 0.152 |
| crossing check | | pass | fast_reset 6.468 ns against 5.000 | pass | pass |
| fast_reset row (ns) | 5.000 | 4.638 | 6.468 | 3.683 | 4.619 |
| strobe from the byte middle, min and max (ns) | ±0.725 | 0.022, 0.110 | -0.316, 0.110 | 0.022, 0.102 | -0.133, 0.102 |

Every clock is met on every seed, and hold is met on every seed with the assumed spread. The first release's figures were 66.55 to 72.24 MHz for clk_core and 210.26 to 260.01 MHz for clk_fast (runs/release-1.0).

## Crossing check on seed 2

Seed 2 misses the fast_reset row again, now by 1.468 ns. It is the path that missed on seed 2 of the first release: the register-file reset synchronizer on clk_core sits with the register file, and its output reaches the left fast reset synchronizer across the device. Commit 3858253, after this run, gives each fast reset synchronizer a clk_core synchronizer of its own that the placer puts beside it, so that the 5 ns crossing starts next to the clock monitor. Run 11 places that commit.

## Not checked

The bitstream was not packed from this run, and the placement picture is that of seed 3 (placement-seed3.png, coloured by hierarchy). The run is a trial of the second release's closure, not a release run.
