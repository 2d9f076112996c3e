# Full design, eleventh place and route: a core-clock stage per fast reset synchronizer

Commit 386e6c6 was synthesized in a build folder of its own and placed and routed on four seeds side by side (`make pnr-seeds PNR_THREADS=2 BUILD=...`, nextpnr-ecp5 0.11.1, static placer, no allow-fail or allow-unconstrained option), and make ran the timing report, the hold check, the crossing check and the HyperRAM read path measurement of each seed. `make pack placement-png` then packed seed 3. Its RTL is that of commit 3858253: the virtual transmit source of run 10 with each fast reset synchronizer taking the register-file reset through a clk_core synchronizer of its own. The seeds took 42 to 69 minutes, beside run 10's last seeds and the top-level tests.

```
check_crossings: PASS, 4505 crossing paths in 84 table lines, 0 failures                       (every seed)
fast_reset                  clk_core                    clk_fast                    reset         2      1.380     5.000     -        -   (seed 2)
strobe from the middle of the byte, -0.375 ns of setting: min -0.316 ns, max 0.102 ns, limit plus or minus 0.725 ns   (seed 3)
```

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 50 | 69.62 | 70.89 | 63.72 | 70.12 |
| clk_fast | 200 | 262.47 | 278.09 | 249.75 | 259.67 |
| clk_hram | 100 | 115.70 | 109.70 | 114.39 | 119.82 |
| clk_hram_90 | 100 | 383.73 | 230.52 | 307.50 | 269.40 |
| clk_link | 100 | 136.86 | 148.70 | 128.80 | 141.08 |
| HyperRAM read strobe | 100 | 345.78 | 357.40 | 340.37 | 356.13 |
| left_word_clock | 50 | 88.11 | 96.64 | 93.38 | 99.62 |
| right_word_clock | 50 | 244.08 | 239.46 | 294.81 | 343.41 |
| usb_clk | 60 | 127.89 | 117.44 | 118.32 | 123.23 |
| worst hold slack, 0.3 ns assumed clock spread (ns) | | 0.166 | 0.027 | 0.108 | 0.108 |
| fast_reset, fast_reset_sample, fast_right_reset (ns) | 5.000 | 1.027, 0.913, 1.356 | 1.380, 1.377, 1.629 | 1.233, 1.352, 1.326 | 1.398, 1.011, 1.258 |
| strobe from the byte middle, min and max (ns) | ±0.725 | -0.121, 0.110 | -0.126, 0.110 | -0.316, 0.102 | 0.029, 0.102 |

Every clock, hold and every crossing row are met on all four seeds. The design has 61,282 logic cells (73 %), 31,791 flip-flops, 160 DP16KD and 36 MULT18X18D. Seed 3 packs into a bitstream of 1,602,618 bytes, which was not loaded into a device.

## Fast reset rows

In run 10 the fast_reset row was 3.683 to 4.638 ns on three seeds and 6.468 ns on seed 2, because the crossing started at the register-file reset synchronizer beside the register file. With a clk_core synchronizer of its own beside each fast synchronizer the rows are 0.913 to 1.629 ns on every seed. The new synchronizers take the register-file reset as their asynchronous reset, which nextpnr times as a clk_core path, and they delay the release of the fast resets by two core cycles.

## Not checked

The run is not a release run: the netlist smoke tests, the coverage run and the long top-level runs were not made on this commit, and doc/floorplan.rst still shows the first release's placement.
