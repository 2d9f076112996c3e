# Full design, thirteenth place and route: capture start, trained-trigger mute, start-up count

The RTL, constraints and flow of commit 86540cd were placed and routed on four seeds side by side in a build folder of their own (`make pnr-seeds PNR_THREADS=2`, nextpnr-ecp5, static placer, no allow-fail or allow-unconstrained option), and make ran the timing report, the hold check, the crossing check and the HyperRAM read path measurement of each seed. `make pack placement-png` then packed seed 3. The files under rtl/, constraints/ and flow/ were compared with the commit after the run and are identical.

Against run 12 (commit 2eebf13) the RTL changes in three places. The trigger decoder takes its position on the capture state of the hit cycle (bf_replay_left's capture_next), the trained trigger is muted for 280 left cycles after a training instead of 511, and the start-up toggles are synchronized and remembered under the board reset, so a core reset clears STARTUPS without counting. The read capture enable of the HyperRAM controller now has three crossing rows that name capture_armed's own flip-flop as their only source, in place of one row that admitted any register of the controller. The seeds took 39 to 66 minutes (2,327 to 3,961 s), while top-level simulations shared the machine.

```
check_crossings: PASS, 5107 crossing paths in 91 table lines, 0 failures          (every seed)
hold met                                                                         (every seed)
read_capture_arm_store  clk_hram  host.hram_ctrl.rwds_strobe  handshake  16  1.306  10.000   (seed 3)
read_capture_arm_count  clk_hram  host.hram_ctrl.rwds_strobe  handshake   4  0.956  10.000   (seed 3)
read_capture_arm_gray   clk_hram  host.hram_ctrl.rwds_strobe  handshake   5  1.183  10.000   (seed 3)
strobe from the middle of the byte, -0.375 ns of setting: min 0.199 ns, max 0.279 ns, limit plus or minus 0.725 ns   (seed 3)
```

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 50 | 71.29 | 61.09 | 73.09 | 68.20 |
| clk_fast | 200 | 286.45 | 248.69 | 210.00 | 221.43 |
| clk_hram | 100 | 113.83 | 114.88 | 114.59 | 109.91 |
| clk_hram_90 | 100 | 307.31 | 267.24 | 275.03 | 291.72 |
| clk_link | 100 | 139.88 | 149.34 | 148.17 | 125.31 |
| HyperRAM read strobe | 100 | 337.84 | 342.94 | 346.38 | 354.36 |
| left_word_clock | 50 | 95.70 | 89.60 | 96.09 | 99.66 |
| right_word_clock | 50 | 201.73 | 240.67 | 274.05 | 275.03 |
| usb_clk | 60 | 115.42 | 121.29 | 119.08 | 111.96 |
| worst hold slack, 0.3 ns assumed clock spread (ns) | | 0.027 | 0.163 | 0.166 | 0.166 |
| fast_reset_sample, fast_reset, fast_right_reset (ns) | 5.000 | 0.922, 1.457, 1.170 | 0.967, 1.352, 1.747 | 1.657, 1.614, 2.100 | 1.164, 1.278, 1.595 |
| strobe from the byte middle, min and max (ns) | ±0.725 | -0.182, 0.102 | -0.114, 0.102 | 0.199, 0.279 | 0.029, 0.102 |

Every clock, hold and every crossing row are met on all four seeds. The crossing table has 91 lines (89 in run 12), because the read capture enable row became three, and the path count is unchanged at 5,107. Seed 1's worst hold slack, 0.027 ns, is at a block RAM address input of the HyperRAM host's read queue on usb_clk, the same figure on the same clock as the worst of release 2.0.

| | Run 12 | Run 13 |
|---|---|---|
| LUT4 | 62,817 | 62,819 |
| flip-flops | 33,854 | 33,857 |
| DP16KD, MULT18X18D | 160, 40 | 160, 40 |
| clk_core, worst and best seed (MHz) | 66.56, 71.74 | 61.09, 73.09 |
| clk_fast, worst seed (MHz) | 239.64 | 210.00 |
| worst hold slack (ns) | 0.108 | 0.027 |
| bitstream of seed 3 (bytes) | 1,634,796 | 1,636,746 |

The bitstream was not loaded into a device.

## Not checked

This is not a release run. The netlist smoke tests, the coverage run and the long top-level runs were not made on this commit, and the three parameter banks of the third release are not in its RTL.
