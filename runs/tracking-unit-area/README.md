# Tracking unit growth for the virtual transmit source

The limit is a tenth of the first release's figure for the same logic, counted on the whole tracking unit (trackers, their read-port window logic, the jump operand, the w_j buses and the transmit-term generators), and at most 257 logic cells for one tracker out of context against 234.

## Out of context

The three units were synthesized and placed out of context before the rest of the RTL was written, with `make ooc-bf_tracker`, `make ooc-bf_delay_line` and `make ooc-bf_tx_term` (nextpnr-ecp5 0.11.1 at 67 MHz, heap placer, seed 3). The first release's figures come from the same targets in a worktree of commit 1425ea7. The figures below are those of commit 3858253, which the later commits do not change for these modules.

| Module | First release | Second release | Fmax MHz |
|---|---|---|---|
| bf_tracker | 234 | 245 (limit 257) | 170.8 |
| bf_delay_line (one read port and packer) | 60 | 82 | 697.4 |
| bf_tx_term (one generator) | 46 | 264 | 189.0 |
| bf_loader (not part of the unit) | 474 | 559 | 89.5 |

The first generator of the plan's kind, with a plane-wave accumulator beside a source recurrence that kept w and corrected E by plus or minus 8 w, took 513 cells. One recurrence for all three models, with K as E's correction and the jump switching K to a compiled K_j, took 328, and range checks on the low bits of n_j - n instead of comparators took it to 256. Registering the second-window slot flags for the next cycle brought it to 264.

## Whole design

`make unit-area` synthesizes the whole design with Yosys 0.69 (synth_ecp5 -nowidelut) twice, this tree and the first release's RTL taken from git, with the modules of the tracking unit kept apart (flow/unit_area.tcl), and counts LUT4 as one cell and CCU2C and TRELLIS_DPR16X4 as two, before packing. Run on commit 4b7e16b:

```
unit                        modules      cells       base     growth
trackers                        384      26368      25471       +897
read ports                       32       2432       1728       +704
transmit-term generators          4       1006        160       +846
loaders                           4       2061       1585       +476
delay-line SRAM wrappers         32          0          0         +0
tracking unit                            29806      27359      +8.9%
PASS: the tracking unit grows by 8.9 %, at most 10.0 %
```

The tracker modules include their clock gates. The beam-level offset and fill registers and the second-window slot flags in bf_track_array are flattened into the top and not counted. The loaders grow by 476 cells for the two bank copies of the generator words and are listed apart, because the unit's definition does not include them. The whole packed design grew from 58,067 to 61,540 logic cells (runs/pnr-10-virtual-source).
