# Focusing study

The study compares the lateral peak sidelobe level (PSL) of the bit-exact model with an ideal floating-point delay-and-sum (DAS) of the same echoes, against a bar of 2 dB for every judged target. The bit-exact chain is that of the RTL: held rule ZERO, a third-order decimator, and the advance gain over 24 steps on every beam with a source in front, which is `model.core.run_emission` with its defaults. The model runs at the image-point lag of 1,536 core cycles with a 12-bit w_j. The plane-wave cases are those of the first release. There are 21 source cases: sources in front at 2, 4, 6, 8 and 9.5 cm and behind at 1 and 2 cm, each with transmit lines at 0, 22.5 and 40.1 degrees. Every case has four receive lines at the two-way Nyquist spacing of 1/24 in sin(angle) and 10 to 12 point targets from 1 to 10 cm, with targets 0.6 mm before and after each focal depth on the two outer lines. A target is judged when its echo, pulse included, lies inside the window of 26,624 bits on every element. The method and the rule are given in the Receive beamformer prototype specification, section Focusing study.

Command (from the repository root, on commit ceeb720 with the uncommitted model of the image-lag change, which sets `IMAGE_LAG = 1536` and `JUMP_W_BITS = 12` in model/geometry.py, and the study files of this change, run from the working tree before either was committed):

```
python3 study/run_study.py --jobs 8 --scratch $SCRATCH --output $OUT
```

$SCRATCH and $OUT were cache folders outside the tree, and the five files in $OUT (figures.csv, sources.csv, coverage.csv, profiles.png, sources.png) were copied here. The raw profiles are in profiles.npz in the scratch folder. `make study` runs the same with up to 15 processes, the scratch folder $(BUILD)/study and this folder as output. The run took 15 min 36 s on 8 processes (74 CPU minutes) while other jobs kept the load average between 18 and 37. An earlier run of the same files, whose script lacked only the rule that a judged target whose depth window reads past the window is a miss (no target reaches it), wrote the same five files byte for byte in 17 min 13 s. Lines from the run, ending with its last lines:

```
front 9.5 cm, 0.0 deg: targets at 9.44, 9.56 cm in emissions of their own
bit-exact chain, 124 emissions, 4 chains each: 230.1 s
virtual sources, 600 emissions: 918.1 s
largest |y| after the advance gain: 57874 of 131071
MISS front 9.5 cm 40.1 deg, 9.56 cm on line 3: +38.36 dB, miss
NOT JUDGED front 9.5 cm 22.5 deg, 10.00 cm on line 3: not judged (echo ends at bit 26656, past the last bit of the window, 26623)
NOT JUDGED front 9.5 cm 40.1 deg, 10.00 cm on line 0: not judged (echo ends at bit 26807, past the last bit of the window, 26623)
run time 935 s on 8 processes
FAIL: zero held bits, CIC3, 0 of 40 plane-wave targets and 1 of 226 judged source targets outside 2 dB, 2 not judged, 0 refused coverage sets, advance gain over 24 steps
```

## Result

Every plane-wave target and 225 of the 226 judged source targets meet the bar. The miss is the target 0.6 mm beyond the 9.5 cm focus on the 45 degree line of the 40.1 degree set, at +38.36 dB. Its profile is cut by the window (see below), and it stays a listed miss. Two targets are not judged, because their echoes end after the window. Every set in front from 1 to 10 cm compiles at the three transmit lines, so the coverage table has no refused case.

| Cases | Targets | Judged | Pass | Largest difference (dB) | At | Pass without the gain | Without the gain (dB) | Pass with REPEAT | REPEAT (dB) |
|---|---:|---:|---:|---:|---|---:|---:|---:|---:|
| plane wave | 40 | 40 | 40 | +0.72 | F = 2, 0 deg, 1 cm | 40 | +0.72 | 40 | +0.75 |
| sources, away from a focus | 198 | 196 | 196 | +0.79 | front 8 cm, 22.5 deg, 10.00 cm on line 3 | 196 | +1.36 | 194 | +6.20 |
| sources, 0.6 mm from a focus | 30 | 30 | 29 | +38.36 | front 9.5 cm, 40.1 deg, 9.56 cm on line 3 | 4 | +37.26 | 21 | +37.94 |

Leaving out the miss, the 29 targets near a focus are within 1.20 dB, and the other 33 judged targets of the 9.5 cm cases within 0.52 dB. The DAS with tracker delays stays within 0.45 dB of the ideal PSL on every judged source target, and the bit-exact peak of every judged source target lies -6 to +8 L from the ideal one. On the study's echoes y after the gain reaches 57,874, well inside the clamp at 131,071. REPEAT, which is not the chosen chain, misses two targets away from a focus, both at 9 cm on an outer line of the 40.1 degree set (front 8 cm, +2.83 dB, and front 9.5 cm, +6.20 dB).

| Source | Transmit (deg) | Targets | Judged | Pass | Largest difference (dB) | At | Pass without gain | Without gain (dB) | REPEAT (dB) | Gain removed (dB) | Peak shift (L) | Least advance | Least window margin (bits) |
|---|---:|---:|---:|---:|---:|---|---:|---:|---:|---:|---:|---:|---:|
| front 2 cm | 0.0 | 11 | 11 | 11 | +0.80 | 1.94 cm, line 0 | 11 | 1.67 | 1.11 | 0.72 | 2 to 2 | 0.71 | 378 |
| front 2 cm | 22.5 | 11 | 11 | 11 | +1.20 | 1.94 cm, line 3 | 11 | 1.59 | 2.38 | 1.07 | 0 to 2 | 0.70 | 240 |
| front 2 cm | 40.1 | 11 | 11 | 11 | +0.36 | 3.00 cm, line 1 | 9 | 2.23 | 2.12 | 0.36 | 0 to 2 | 0.65 | 195 |
| front 4 cm | 0.0 | 11 | 11 | 11 | +0.63 | 9.00 cm, line 1 | 9 | 2.41 | 1.85 | 0.63 | 2 to 4 | 0.61 | 377 |
| front 4 cm | 22.5 | 11 | 11 | 11 | +0.63 | 4.06 cm, line 0 | 9 | 2.85 | 1.89 | 0.60 | -2 to 4 | 0.59 | 227 |
| front 4 cm | 40.1 | 11 | 11 | 11 | -0.74 | 3.94 cm, line 0 | 9 | 2.76 | 1.73 | 0.77 | 2 to 4 | 0.58 | 179 |
| front 6 cm | 0.0 | 11 | 11 | 11 | +0.80 | 5.94 cm, line 0 | 9 | 3.40 | 2.45 | 0.71 | 0 to 4 | 0.56 | 375 |
| front 6 cm | 22.5 | 11 | 11 | 11 | +0.40 | 6.06 cm, line 0 | 9 | 3.12 | 3.82 | 0.49 | 2 to 6 | 0.56 | 203 |
| front 6 cm | 40.1 | 11 | 11 | 11 | -0.53 | 6.06 cm, line 3 | 9 | 2.69 | 3.22 | 0.66 | 2 to 6 | 0.54 | 146 |
| front 8 cm | 0.0 | 11 | 11 | 11 | +0.43 | 10.00 cm, line 2 | 9 | 3.04 | 1.66 | 0.40 | 2 to 6 | 0.55 | 368 |
| front 8 cm | 22.5 | 11 | 11 | 11 | +0.79 | 10.00 cm, line 3 | 9 | 2.99 | 1.23 | 0.73 | 2 to 8 | 0.53 | 133 |
| front 8 cm | 40.1 | 11 | 11 | 11 | -0.58 | 7.94 cm, line 0 | 9 | 2.61 | 3.01 | 0.54 | 2 to 6 | 0.52 | 54 |
| front 9.5 cm | 0.0 | 12 | 12 | 12 | +0.36 | 2.00 cm, line 2 | 10 | 3.09 | 2.23 | 0.37 | 2 to 2 | 0.53 | 335 |
| front 9.5 cm | 22.5 | 12 | 11 | 11 | +0.52 | 5.00 cm, line 2 | 9 | 3.32 | 3.50 | 0.52 | -6 to 2 | 0.53 | 781 |
| front 9.5 cm | 40.1 | 12 | 11 | 10 | +38.36 | 9.56 cm, line 3 | 9 | 37.26 | 37.94 | 38.58 | 0 to 2 | 0.52 | 443 |
| behind 1 cm | 0.0 | 10 | 10 | 10 | +0.50 | 1.00 cm, line 1 | 10 | 0.50 | 0.49 | 0.48 | 2 to 2 | 0.99 | 379 |
| behind 1 cm | 22.5 | 10 | 10 | 10 | +0.41 | 9.00 cm, line 2 | 10 | 0.41 | 0.45 | 0.41 | 0 to 2 | 1.00 | 250 |
| behind 1 cm | 40.1 | 10 | 10 | 10 | +0.55 | 4.00 cm, line 2 | 10 | 0.55 | 0.56 | 0.55 | 0 to 2 | 1.00 | 209 |
| behind 2 cm | 0.0 | 10 | 10 | 10 | +0.44 | 4.00 cm, line 0 | 10 | 0.44 | 0.42 | 0.44 | 2 to 2 | 1.00 | 379 |
| behind 2 cm | 22.5 | 10 | 10 | 10 | +0.42 | 6.00 cm, line 3 | 10 | 0.42 | 0.43 | 0.42 | 2 to 2 | 1.00 | 253 |
| behind 2 cm | 40.1 | 10 | 10 | 10 | +0.56 | 9.00 cm, line 3 | 10 | 0.56 | 0.55 | 0.56 | 2 to 2 | 1.00 | 213 |

The column Without gain is the same chain with the gain left out (`run_emission(..., advance_gain_span=None)`), and REPEAT is the held rule REPEAT, which takes no gain. Gain removed is the chain without the gain with its advance fraction, measured from the pointers of the same run, divided out of the envelope. The advance is the mean pointer advance per step of the target's line over its pulse, and the window margin is the distance of the largest pointer of its depth window from the last bit of the window. Sources behind are untouched by the gain, and their figures are those of the chain without it.

### Earlier cases

The plane-wave cases and the 15 source cases of release 2.0 give the same figures as its record (commit 558268e). The rows were compared column by column with the committed files, and the two files that the run writes unchanged were compared with cmp.

| Output | Earlier rows | Equal in every earlier column | Changed |
|---|---:|---:|---|
| figures.csv (plane wave) | 160 | 160, file byte for byte | none |
| profiles.png | | byte for byte | none |
| sources.csv | 159 | 158 | front 6 cm, 40.1 deg, 5.94 cm on line 0: the excess columns only |
| coverage.csv | 36 | 31 | the five sets refused at the old lag now compile |

In the changed sources.csv row the ideal profile has no response at all on two beams in the jump, which gave an excess of +inf, an RMS of inf and a tracker-delay excess of nan. The excess now leaves out beams where either profile has no response, and it reads +69.80 dB, 28.69 dB and +0.28 dB. The excess does not enter the bar, and the row's PSL figures and result are unchanged. sources.csv has two new columns (echo_last_bit, positions_past_window), and coverage.csv four (line0_past_rho to line3_past_rho), which is why those files differ from the committed ones.

The samples themselves were compared with a scratch script that is not kept. It ran `run_emission` with the model of commit ceeb720, whose model equals that of release 2.0 (A = 1,024, latency 1,088), and with the new model (A = 1,536, latency 1,600), on each of the 15 earlier source cases with its targets in place and on four plane-wave emissions (the first and eighth beam sets at 0 and 30 degrees). All 19 output arrays are equal. A first version of the script built the cases by their position in the list, which has changed, and it reported 6 of 19 arrays as different, so the comparison does see a difference.

## Target cut by the window

The miss is front 9.5 cm, 40.1 degrees, 9.56 cm on line 3 (the 45 degree line). In its own position its echo ends at bit 26,133, so it is judged. Moved across the line away from the transmit line, it is imaged ever deeper, and 9 of its 25 positions have echoes that end after the window. The sidelobe beams on that side are empty in both chains. Moved toward the transmit line, it falls into the jump, whose range (24,587 L) is the depth window centre of each of the 12 positions on that side, and where the ideal line has no image point with its arrival time. The ideal profile is then left with no sidelobe, and its PSL of -58.37 dB comes from the tail of a pulse. The bit-exact profile keeps the floor that every target near a focus shows on the jump side (-20.0 to -28.5 dB on these sidelobe beams), and its PSL of -20.00 dB is set there. The chain without the gain (+37.26 dB), REPEAT (+37.94 dB) and the gain removed (+38.58 dB) all miss in the same way.

The same case was run with a scratch driver that set the window to WINDOW = 1,728 (27,648 bits, 1,024 more than the prototype's largest window, possible only in the model). There only 3 of the target's positions end after the window, and the target is at -0.22 dB (ideal -13.77 dB, bit-exact -14.00 dB). The 10 cm target of the same set, which is not judged at the real window, is at +0.18 dB there. The targets of the set from 1 to 9 cm moved by at most 0.01 dB, because the analytic signal of a longer line differs slightly, and the 9.44 cm target, whose profile the real window also cuts, moved from -0.43 to +0.10 dB. The miss therefore comes from the window, which cuts the profile on one side while the jump empties the other, and not from the trackers or the lag. The design and the window are unchanged.

| Window | Positions past the window | Ideal PSL (dB) | Bit-exact PSL (dB) | Difference (dB) | Result |
|---|---:|---:|---:|---:|---|
| 26,624 bits (WINDOW 1,664) | 9 of 25 | -58.37 | -20.00 | +38.36 | miss |
| 27,648 bits (WINDOW 1,728, model only) | 3 of 25 | -13.77 | -14.00 | -0.22 | pass |

## Judged targets and target groups

A target is judged when its echo in its own position lies inside bits 0 to 26,623 on every element, with the pulse cut where model.echo cuts it (7 standard deviations of its envelope, 104.94 bits either side of the peak). The rule is computed from the geometry before any chain runs. The two targets left out are the 10 cm targets on an outer line of the 9.5 cm focus at 22.5 and 40.1 degrees, whose echoes end at bits 26,656 and 26,807. The first of these has every echo peak inside the window (latest 26,551) and is left out only because of the pulse. The latest echo of an earlier source case ends at bit 26,323 (front 6 cm, 40.1 degrees, 10 cm), and that of a plane-wave target at bit 26,237.

A judged target whose profile holds positions with echoes past the window is measured on what the window holds. A position whose depth window lies wholly beyond the last image point of the output line (26,579.5 L) gives no response in either chain. Nine judged targets have such positions:

| Source | Transmit (deg) | Target (cm) | Line | Last bit of the echo | Positions past the window | Difference (dB) | Result |
|---|---:|---:|---:|---:|---:|---:|---|
| front 8 cm | 22.5 | 10.00 | 3 | 26340 | 6 | +0.79 | pass |
| front 8 cm | 40.1 | 10.00 | 0 | 26420 | 8 | +0.28 | pass |
| front 9.5 cm | 0.0 | 10.00 | 2 | 26141 | 7 | +0.23 | pass |
| front 9.5 cm | 0.0 | 9.44 | 0 | 23953 | 2 | +0.33 | pass |
| front 9.5 cm | 0.0 | 9.56 | 3 | 25660 | 3 | -0.22 | pass |
| front 9.5 cm | 22.5 | 9.44 | 3 | 23996 | 5 | +0.31 | pass |
| front 9.5 cm | 22.5 | 9.56 | 0 | 25791 | 5 | +0.26 | pass |
| front 9.5 cm | 40.1 | 9.44 | 0 | 23909 | 6 | -0.43 | pass |
| front 9.5 cm | 40.1 | 9.56 | 3 | 26133 | 9 | +38.36 | miss |

A first reduced run of the 9.5 cm cases (a scratch driver, not kept) stopped in the echo check with `echo peak 0.8997 exceeds the stable input range 0.5000`. Below a deep focus a moved target's transmit distance grows with its distance from the focus, so it arrives much later than its range suggests. At 9.5 cm and 0 degrees the 9.44 cm target, moved by 8 steps, arrives on one element less than a bit from the 10 cm target. Targets now share emissions only when their echo peaks lie more than 365 bits apart (the depth window of 260 L and the pulse's half width) on every element at every step. The three 9.5 cm cases are split, and the targets 0.6 mm from the focus get 25 emissions of their own, which gives 600 emissions in all. Every other case stays one group (the closest pair of an earlier case is 476 bits apart, front 2 cm at 0 degrees), so its emissions are those of release 2.0.

## Why beams with a source in front take a gain

The figures of the 18 earlier targets near a focus are those of release 2.0. Without the gain the chain misses 25 of the 29 judged targets 0.6 mm from a focus that the window does not cut, by 2.06 to 3.40 dB, while all 196 judged targets away from a focus pass. Every such miss lies on an outer line, which passes the focus at 1.5 line spacings. On such a line u grows ever more slowly toward the point closest to S and stops there, so near the jump the pointers advance on about every second step. With the held rule ZERO a step without an advance shows a zero, so the gain of the chain at an image point is the fraction of steps that advance. A target moved across its line is imaged at another range, where that fraction differs (0.50 to 0.93 along these profiles), and the sidelobes on the side that moves it away from the jump rise by up to 3.4 dB against the ideal DAS. Dividing the measured fraction out of the envelope brings all 29 within 1.07 dB. REPEAT keeps the gain at 1 but repeats bits, which raises the noise, and misses 8 of the 29 by up to 3.82 dB.

The advance gain estimates the fraction as (1 + c / 24) / 2 from the count c of du = 1 over the 24 steps that end with the decimation block of each sample, and multiplies y by its inverse ahead of the compensation filter. v advances on nearly every step of these lines, so the beam's own du is enough and no pointer is needed. With the gain all 29 pass, the largest difference being +1.20 dB. That target (front 2 cm, 22.5 degrees, 1.94 cm on line 3) is at +1.25 dB without the gain and +1.07 dB with the fraction divided out, so its difference does not come from the advance, and it was not separated further.

| Source | Transmit (deg) | Target (cm) | Line | Jump from target (L) | Advance along the profile | With gain (dB) | Without gain (dB) | REPEAT (dB) | Gain divided out (dB) | Result |
|---|---:|---:|---:|---:|---|---:|---:|---:|---:|---|
| front 2 cm | 0.0 | 1.94 | 0 | +146 | 0.50 to 0.91 | +0.80 | +1.29 | +0.67 | +0.66 | pass |
| front 2 cm | 0.0 | 2.06 | 3 | -166 | 0.50 to 0.91 | +0.24 | +1.67 | +1.11 | +0.12 | pass |
| front 2 cm | 22.5 | 1.94 | 3 | +144 | 0.50 to 0.91 | +1.20 | +1.25 | +1.86 | +1.07 | pass |
| front 2 cm | 22.5 | 2.06 | 0 | -168 | 0.50 to 0.91 | +0.16 | +1.59 | +2.38 | +0.12 | pass |
| front 2 cm | 40.1 | 1.94 | 0 | +140 | 0.50 to 0.90 | -0.20 | +2.06 | +2.12 | -0.27 | pass |
| front 2 cm | 40.1 | 2.06 | 3 | -175 | 0.50 to 0.93 | +0.03 | +2.23 | +1.00 | +0.16 | pass |
| front 4 cm | 0.0 | 3.94 | 0 | +135 | 0.53 to 0.89 | -0.29 | +2.25 | +0.63 | -0.21 | pass |
| front 4 cm | 0.0 | 4.06 | 3 | -176 | 0.52 to 0.89 | -0.12 | +2.41 | +1.85 | -0.31 | pass |
| front 4 cm | 22.5 | 3.94 | 3 | +131 | 0.50 to 0.88 | -0.56 | +2.39 | +1.64 | -0.47 | pass |
| front 4 cm | 22.5 | 4.06 | 0 | -178 | 0.50 to 0.89 | +0.63 | +2.85 | +1.89 | +0.60 | pass |
| front 4 cm | 40.1 | 3.94 | 0 | +123 | 0.50 to 0.85 | -0.74 | +2.76 | +1.73 | -0.77 | pass |
| front 4 cm | 40.1 | 4.06 | 3 | -193 | 0.50 to 0.91 | -0.06 | +2.23 | +0.87 | -0.13 | pass |
| front 6 cm | 0.0 | 5.94 | 0 | +125 | 0.50 to 0.85 | +0.80 | +3.40 | +2.45 | +0.71 | pass |
| front 6 cm | 0.0 | 6.06 | 3 | -186 | 0.50 to 0.89 | +0.18 | +2.70 | +1.01 | -0.10 | pass |
| front 6 cm | 22.5 | 5.94 | 3 | +119 | 0.50 to 0.87 | -0.18 | +2.55 | +3.82 | -0.38 | pass |
| front 6 cm | 22.5 | 6.06 | 0 | -190 | 0.50 to 0.89 | +0.40 | +3.12 | +1.55 | +0.49 | pass |
| front 6 cm | 40.1 | 5.94 | 0 | +107 | 0.50 to 0.85 | +0.32 | +2.69 | +3.22 | +0.16 | pass |
| front 6 cm | 40.1 | 6.06 | 3 | -212 | 0.50 to 0.91 | -0.53 | +2.34 | -0.45 | -0.66 | pass |
| front 8 cm | 0.0 | 7.94 | 0 | +116 | 0.50 to 0.86 | -0.02 | +2.66 | +1.40 | +0.01 | pass |
| front 8 cm | 0.0 | 8.06 | 3 | -196 | 0.50 to 0.89 | -0.04 | +3.04 | -0.35 | -0.15 | pass |
| front 8 cm | 22.5 | 7.94 | 3 | +107 | 0.50 to 0.87 | +0.27 | +2.94 | +1.23 | +0.01 | pass |
| front 8 cm | 22.5 | 8.06 | 0 | -202 | 0.50 to 0.88 | +0.24 | +2.99 | +0.19 | +0.47 | pass |
| front 8 cm | 40.1 | 7.94 | 0 | +91 | 0.50 to 0.86 | -0.58 | +2.53 | +0.22 | -0.49 | pass |
| front 8 cm | 40.1 | 8.06 | 3 | -231 | 0.50 to 0.90 | -0.53 | +2.61 | +3.01 | -0.54 | pass |
| front 9.5 cm | 0.0 | 9.44 | 0 | +108 | 0.50 to 0.87 | +0.33 | +3.09 | +2.23 | +0.16 | pass |
| front 9.5 cm | 0.0 | 9.56 | 3 | -204 | 0.50 to 0.89 | -0.22 | +2.81 | +0.50 | -0.17 | pass |
| front 9.5 cm | 22.5 | 9.44 | 3 | +98 | 0.50 to 0.88 | +0.31 | +3.08 | +3.50 | +0.20 | pass |
| front 9.5 cm | 22.5 | 9.56 | 0 | -211 | 0.50 to 0.88 | +0.26 | +3.32 | +1.17 | +0.37 | pass |
| front 9.5 cm | 40.1 | 9.44 | 0 | +79 | 0.50 to 0.87 | -0.43 | +3.02 | +0.94 | -0.49 | pass |
| front 9.5 cm | 40.1 | 9.56 | 3 | -244 | 0.50 to 0.85 | +38.36 | +37.26 | +37.94 | +38.58 | miss |

sources.png shows the six source targets with the largest difference, each with the ideal DAS, the DAS with tracker delays and the bit-exact chain with and without the gain. The first of them is the target cut by the window.

Before the gain stage was added, the jump itself was ruled out as a cause with a scratch script that is not kept. For the two targets of front 6 cm at 0 degrees it rebuilt each channel's bits after the jump from the modulator state that the stream would have had without it. That state differs by 0.8 to 1.1 of full scale (RMS over the channels), yet the differences of the chain without the gain stayed at +3.41 and +2.85 dB.

On the side that moves a target into the jump, the ideal profile falls below -40 dB, because no image point of the line has that arrival time. In the release 2.0 run this happened for the 12 near-focus targets at 4 and 6 cm. The bit-exact profile keeps a floor there, and its highest beam beyond the main-lobe bound lay 14.6 to 23.0 dB below the peak with the gain and about 16 to 24 dB below it without the gain (from that run's profiles.npz, with a scratch script). The gain raises the floor because it scales the image points near the jump by up to 2. The floor stayed at least 1.4 dB below the PSL of each of these targets. For the 9.56 cm target at 40.1 degrees it sets the PSL, because the window leaves no sidelobe on the other side. The floor of the other new targets was not measured on its own, and its parts (held bits at half rate, the splice, the decimator's spread across the jump) were not separated.

## Ideal envelope across the jump

The first version of the source cases took the envelope of the ideal line over the jump in one analytic signal. The line steps there, and the envelope of front 6 cm at 0 degrees, 5.94 cm on line 0, reached 20.58 for the target moved 0.48 degrees toward the focus, above the 14.4 that all 32 echoes can sum to. Each branch now gets the envelope of its own line continued across the jump. The ideal PSL changed for five of the 18 near-focus targets and for no other target, in both directions, and the number of misses of the chain without the gain stayed at 14. The differences below are those of the chain without the gain, before the change (from the first version's run) and after it (equal in this run).

| Target | Ideal PSL, one envelope (dB) | Ideal PSL, per branch (dB) | Difference before (dB) | Difference after (dB) |
|---|---:|---:|---:|---:|
| front 2 cm, 0 deg, 1.94 cm | -12.26 | -13.33 | +0.22 | +1.29 |
| front 2 cm, 0 deg, 2.06 cm | -12.98 | -13.63 | +1.02 | +1.67 |
| front 2 cm, 22.5 deg, 1.94 cm | -12.70 | -12.75 | +1.19 | +1.25 |
| front 2 cm, 22.5 deg, 2.06 cm | -11.76 | -13.01 | +0.33 | +1.59 |
| front 6 cm, 0 deg, 5.94 cm | -16.86 | -13.70 | +6.56 | +3.40 |

## Line spacing and window coverage

The study's transmit has no aperture, so the two-way Nyquist spacing is that of the receive aperture at the 7.5 MHz band edge, 205.3 um / 4.928 mm = 1/24 in sin(angle) (2.39 degrees at broadside). The second-release plan assumed 1.8 degrees, the figure for a transmit aperture as wide as the array at 5 MHz. With the study's spacing the outer lines of the 40.1 degree set pass the focus 4.5 and 4.9 degrees away. At the lag of 1,024 the compiler refused that set from a focus at 7 cm on and the 22.5 degree set at 10 cm. At the lag of 1,536 with a 12-bit w_j every set from 1 to 10 cm compiles, and no coverage row is refused. study/test_study.py also compiles the sets at 30 and 35 degrees for foci of 8, 9.5 and 10 cm.

The smallest range at which some channel of one of the four lines reads past the window of 26,624 bits, from the trackers of each transmit on zero bits, is given below. The rows of release 2.0 that compiled then are unchanged. The depth window of a judged target never reads past the window, and the least margin is 54 bits (front 8 cm, 40.1 degrees).

| Transmit | Transmit (deg) | First range past the window (L) | (cm) | Below the focus (mm) |
|---|---:|---:|---:|---:|
| plane | 0.0 | 26601 | 10.24 |  |
| plane | 22.5 | 26483 | 10.20 |  |
| plane | 40.1 | 26403 | 10.17 |  |
| front 1 cm | 0.0 | 26598 | 10.24 | 92.40 |
| front 1 cm | 22.5 | 26480 | 10.19 | 91.95 |
| front 1 cm | 40.1 | 26398 | 10.16 | 91.63 |
| front 2 cm | 0.0 | 26594 | 10.24 | 82.39 |
| front 2 cm | 22.5 | 26475 | 10.19 | 81.93 |
| front 2 cm | 40.1 | 26391 | 10.16 | 81.61 |
| front 3 cm | 0.0 | 26590 | 10.24 | 72.37 |
| front 3 cm | 22.5 | 26470 | 10.19 | 71.91 |
| front 3 cm | 40.1 | 26383 | 10.16 | 71.57 |
| front 4 cm | 0.0 | 26584 | 10.23 | 62.35 |
| front 4 cm | 22.5 | 26462 | 10.19 | 61.88 |
| front 4 cm | 40.1 | 26372 | 10.15 | 61.53 |
| front 5 cm | 0.0 | 26576 | 10.23 | 52.32 |
| front 5 cm | 22.5 | 26453 | 10.18 | 51.84 |
| front 5 cm | 40.1 | 26357 | 10.15 | 51.47 |
| front 6 cm | 0.0 | 26564 | 10.23 | 42.27 |
| front 6 cm | 22.5 | 26438 | 10.18 | 41.79 |
| front 6 cm | 40.1 | 26335 | 10.14 | 41.39 |
| front 7 cm | 0.0 | 26545 | 10.22 | 32.20 |
| front 7 cm | 22.5 | 26414 | 10.17 | 31.69 |
| front 7 cm | 40.1 | 26298 | 10.12 | 31.25 |
| front 8 cm | 0.0 | 26508 | 10.21 | 22.06 |
| front 8 cm | 22.5 | 26370 | 10.15 | 21.52 |
| front 8 cm | 40.1 | 26228 | 10.10 | 20.98 |
| front 9 cm | 0.0 | 26413 | 10.17 | 11.69 |
| front 9 cm | 22.5 | 26250 | 10.11 | 11.06 |
| front 9 cm | 40.1 | 26040 | 10.03 | 10.25 |
| front 9.5 cm | 0.0 | 26272 | 10.11 | 6.15 |
| front 9.5 cm | 22.5 | 26063 | 10.03 | 5.34 |
| front 9.5 cm | 40.1 | 25741 | 9.91 | 4.10 |
| front 10 cm | 0.0 | 25924 | 9.98 | -0.19 |
| front 10 cm | 22.5 | 25914 | 9.98 | -0.23 |
| front 10 cm | 40.1 | 25882 | 9.96 | -0.35 |
| behind 1 cm | 0.0 | 26603 | 10.24 |  |
| behind 1 cm | 22.5 | 26485 | 10.20 |  |
| behind 1 cm | 40.1 | 26407 | 10.17 |  |
| behind 2 cm | 0.0 | 26605 | 10.24 |  |
| behind 2 cm | 22.5 | 26488 | 10.20 |  |
| behind 2 cm | 40.1 | 26411 | 10.17 |  |

Each line covers its own depth, given below for the foci from 8 cm on, in cm with the distance below the focal depth in mm in parentheses. Lines 0 and 3 are the outer lines.

| Transmit | Transmit (deg) | Line 0 | Line 1 | Line 2 | Line 3 |
|---|---:|---|---|---|---|
| front 8 cm | 0.0 | 10.21 (+22.06) | 10.24 (+22.43) | 10.24 (+22.43) | 10.21 (+22.06) |
| front 8 cm | 22.5 | 10.17 (+21.70) | 10.20 (+22.01) | 10.20 (+21.96) | 10.15 (+21.52) |
| front 8 cm | 40.1 | 10.12 (+21.22) | 10.17 (+21.68) | 10.16 (+21.63) | 10.10 (+20.98) |
| front 9 cm | 0.0 | 10.17 (+11.69) | 10.24 (+12.38) | 10.24 (+12.38) | 10.17 (+11.69) |
| front 9 cm | 22.5 | 10.13 (+11.27) | 10.20 (+11.96) | 10.19 (+11.91) | 10.11 (+11.06) |
| front 9 cm | 40.1 | 10.06 (+10.59) | 10.16 (+11.61) | 10.15 (+11.55) | 10.03 (+10.25) |
| front 9.5 cm | 0.0 | 10.11 (+6.15) | 10.23 (+7.32) | 10.23 (+7.32) | 10.11 (+6.15) |
| front 9.5 cm | 22.5 | 10.06 (+5.61) | 10.19 (+6.89) | 10.18 (+6.83) | 10.03 (+5.34) |
| front 9.5 cm | 40.1 | 9.96 (+4.61) | 10.15 (+6.49) | 10.14 (+6.42) | 9.91 (+4.10) |
| front 10 cm | 0.0 | 9.98 (-0.19) | 10.20 (+2.01) | 10.20 (+2.01) | 9.98 (-0.19) |
| front 10 cm | 22.5 | 9.98 (-0.22) | 10.14 (+1.44) | 10.14 (+1.36) | 9.98 (-0.23) |
| front 10 cm | 40.1 | 9.97 (-0.31) | 10.07 (+0.70) | 10.06 (+0.57) | 9.96 (-0.35) |

Up to a focus of 8 cm the lines read past the window at most 0.7 mm shallower than with a plane wave. With a focus at 10 cm the outer lines jump 0.19 to 0.35 mm before the focal depth and read past the window from there on, while the inner lines cover 0.57 to 2.01 mm below it.

## Plane-wave cases

These are the cases of the first release, unchanged. The tables below are those of its run, which this run reproduced.

### Result

Every target meets the bar with every combination of held-bit rule and decimator order. The chosen chain (ZERO, order 3) is at most 0.72 dB from the ideal PSL.

| Held rule | CIC order | Pass | Miss | Largest difference (dB) | Mean difference (dB) | Largest excess (dB) | Mean RMS excess (dB) |
|---|---:|---:|---:|---:|---:|---:|---:|
| zero | 3 | 40 | 0 | 0.72 | 0.17 | +2.18 | 0.45 |
| zero | 4 | 40 | 0 | 0.70 | 0.16 | +2.00 | 0.41 |
| repeat | 3 | 40 | 0 | 0.75 | 0.18 | +3.85 | 0.54 |
| repeat | 4 | 40 | 0 | 0.87 | 0.18 | +3.22 | 0.50 |

The difference is the bit-exact PSL less the ideal PSL. The excess is the largest rise of the bit-exact profile over the ideal one on the sidelobe beams, with each profile relative to its own peak, and the RMS excess is the RMS of that difference. Neither excess enters the bar.

#### Held rule ZERO, decimator order 3

| F | Steering (deg) | Depth (cm) | Ideal PSL (dB) | Bit-exact PSL (dB) | Difference (dB) | Result |
|---:|---:|---:|---:|---:|---:|---|
| 1 | 0 | 1 | -14.89 | -14.96 | -0.07 | pass |
| 1 | 0 | 2 | -13.79 | -13.87 | -0.08 | pass |
| 1 | 0 | 3 | -13.79 | -13.57 | +0.22 | pass |
| 1 | 0 | 4 | -13.79 | -13.85 | -0.06 | pass |
| 1 | 0 | 5 | -13.79 | -13.86 | -0.08 | pass |
| 1 | 0 | 6 | -13.79 | -13.63 | +0.16 | pass |
| 1 | 0 | 7 | -13.79 | -13.94 | -0.15 | pass |
| 1 | 0 | 8 | -13.79 | -13.42 | +0.37 | pass |
| 1 | 0 | 9 | -13.79 | -13.60 | +0.19 | pass |
| 1 | 0 | 10 | -13.79 | -13.72 | +0.07 | pass |
| 1 | 30 | 1 | -12.56 | -12.49 | +0.07 | pass |
| 1 | 30 | 2 | -13.05 | -13.31 | -0.26 | pass |
| 1 | 30 | 3 | -13.33 | -12.77 | +0.56 | pass |
| 1 | 30 | 4 | -13.02 | -13.05 | -0.03 | pass |
| 1 | 30 | 5 | -13.12 | -13.08 | +0.03 | pass |
| 1 | 30 | 6 | -13.17 | -13.49 | -0.31 | pass |
| 1 | 30 | 7 | -13.22 | -13.50 | -0.29 | pass |
| 1 | 30 | 8 | -13.25 | -13.43 | -0.18 | pass |
| 1 | 30 | 9 | -13.27 | -13.34 | -0.07 | pass |
| 1 | 30 | 10 | -13.29 | -13.25 | +0.04 | pass |
| 2 | 0 | 1 | -16.55 | -15.82 | +0.72 | pass |
| 2 | 0 | 2 | -15.08 | -15.03 | +0.05 | pass |
| 2 | 0 | 3 | -14.46 | -14.17 | +0.30 | pass |
| 2 | 0 | 4 | -13.83 | -13.89 | -0.06 | pass |
| 2 | 0 | 5 | -13.83 | -13.90 | -0.07 | pass |
| 2 | 0 | 6 | -13.82 | -13.66 | +0.15 | pass |
| 2 | 0 | 7 | -13.81 | -13.95 | -0.14 | pass |
| 2 | 0 | 8 | -13.81 | -13.43 | +0.38 | pass |
| 2 | 0 | 9 | -13.81 | -13.62 | +0.18 | pass |
| 2 | 0 | 10 | -13.80 | -13.74 | +0.07 | pass |
| 2 | 30 | 1 | -15.12 | -14.88 | +0.24 | pass |
| 2 | 30 | 2 | -13.45 | -13.65 | -0.20 | pass |
| 2 | 30 | 3 | -13.34 | -12.84 | +0.50 | pass |
| 2 | 30 | 4 | -13.49 | -13.46 | +0.03 | pass |
| 2 | 30 | 5 | -13.56 | -13.59 | -0.03 | pass |
| 2 | 30 | 6 | -13.59 | -13.52 | +0.07 | pass |
| 2 | 30 | 7 | -13.62 | -13.63 | -0.01 | pass |
| 2 | 30 | 8 | -13.25 | -13.43 | -0.18 | pass |
| 2 | 30 | 9 | -13.27 | -13.34 | -0.07 | pass |
| 2 | 30 | 10 | -13.29 | -13.25 | +0.04 | pass |

#### Other combinations

Bit-exact PSL in dB, with the difference from the ideal PSL in parentheses.

| F | Steering (deg) | Depth (cm) | Ideal PSL (dB) | zero CIC4 (dB) | repeat CIC3 (dB) | repeat CIC4 (dB) |
|---:|---:|---:|---:|---|---|---|
| 1 | 0 | 1 | -14.89 | -14.77 (+0.12) | -14.82 (+0.06) | -14.58 (+0.31) |
| 1 | 0 | 2 | -13.79 | -13.70 (+0.09) | -13.76 (+0.03) | -13.61 (+0.18) |
| 1 | 0 | 3 | -13.79 | -13.68 (+0.11) | -13.55 (+0.24) | -13.66 (+0.13) |
| 1 | 0 | 4 | -13.79 | -13.79 (-0.00) | -13.86 (-0.07) | -13.80 (-0.01) |
| 1 | 0 | 5 | -13.79 | -13.90 (-0.11) | -13.88 (-0.09) | -13.91 (-0.13) |
| 1 | 0 | 6 | -13.79 | -13.48 (+0.30) | -13.66 (+0.12) | -13.51 (+0.27) |
| 1 | 0 | 7 | -13.79 | -13.80 (-0.01) | -13.94 (-0.15) | -13.80 (-0.01) |
| 1 | 0 | 8 | -13.79 | -13.50 (+0.29) | -13.42 (+0.37) | -13.49 (+0.29) |
| 1 | 0 | 9 | -13.79 | -13.64 (+0.15) | -13.61 (+0.18) | -13.65 (+0.14) |
| 1 | 0 | 10 | -13.79 | -13.77 (+0.02) | -13.72 (+0.07) | -13.77 (+0.02) |
| 1 | 30 | 1 | -12.56 | -12.38 (+0.18) | -12.39 (+0.17) | -12.30 (+0.26) |
| 1 | 30 | 2 | -13.05 | -13.12 (-0.08) | -13.10 (-0.05) | -12.95 (+0.09) |
| 1 | 30 | 3 | -13.33 | -12.97 (+0.36) | -12.72 (+0.61) | -12.91 (+0.42) |
| 1 | 30 | 4 | -13.02 | -13.05 (-0.03) | -13.25 (-0.23) | -13.25 (-0.23) |
| 1 | 30 | 5 | -13.12 | -13.05 (+0.07) | -13.09 (+0.03) | -13.05 (+0.06) |
| 1 | 30 | 6 | -13.17 | -13.53 (-0.36) | -13.49 (-0.32) | -13.53 (-0.36) |
| 1 | 30 | 7 | -13.22 | -13.42 (-0.20) | -13.47 (-0.25) | -13.42 (-0.21) |
| 1 | 30 | 8 | -13.25 | -13.43 (-0.18) | -13.42 (-0.17) | -13.41 (-0.17) |
| 1 | 30 | 9 | -13.27 | -13.34 (-0.07) | -13.34 (-0.07) | -13.35 (-0.07) |
| 1 | 30 | 10 | -13.29 | -13.33 (-0.04) | -13.25 (+0.05) | -13.33 (-0.04) |
| 2 | 0 | 1 | -16.55 | -15.85 (+0.70) | -15.80 (+0.75) | -15.68 (+0.87) |
| 2 | 0 | 2 | -15.08 | -14.79 (+0.29) | -14.90 (+0.19) | -14.66 (+0.42) |
| 2 | 0 | 3 | -14.46 | -14.14 (+0.32) | -14.01 (+0.46) | -13.96 (+0.51) |
| 2 | 0 | 4 | -13.83 | -13.82 (+0.01) | -13.90 (-0.07) | -13.83 (+0.01) |
| 2 | 0 | 5 | -13.83 | -13.95 (-0.12) | -13.92 (-0.09) | -13.96 (-0.13) |
| 2 | 0 | 6 | -13.82 | -13.52 (+0.30) | -13.70 (+0.12) | -13.55 (+0.27) |
| 2 | 0 | 7 | -13.81 | -13.82 (-0.01) | -13.95 (-0.14) | -13.83 (-0.02) |
| 2 | 0 | 8 | -13.81 | -13.51 (+0.29) | -13.43 (+0.38) | -13.51 (+0.29) |
| 2 | 0 | 9 | -13.81 | -13.66 (+0.14) | -13.63 (+0.17) | -13.67 (+0.14) |
| 2 | 0 | 10 | -13.80 | -13.78 (+0.02) | -13.74 (+0.07) | -13.78 (+0.02) |
| 2 | 30 | 1 | -15.12 | -14.77 (+0.35) | -14.93 (+0.19) | -14.83 (+0.30) |
| 2 | 30 | 2 | -13.45 | -13.34 (+0.11) | -13.74 (-0.29) | -13.42 (+0.03) |
| 2 | 30 | 3 | -13.34 | -13.02 (+0.32) | -12.79 (+0.55) | -12.97 (+0.37) |
| 2 | 30 | 4 | -13.49 | -13.32 (+0.17) | -13.49 (-0.00) | -13.44 (+0.05) |
| 2 | 30 | 5 | -13.56 | -13.47 (+0.09) | -13.58 (-0.02) | -13.47 (+0.09) |
| 2 | 30 | 6 | -13.59 | -13.56 (+0.03) | -13.53 (+0.06) | -13.56 (+0.03) |
| 2 | 30 | 7 | -13.62 | -13.45 (+0.17) | -13.49 (+0.13) | -13.47 (+0.16) |
| 2 | 30 | 8 | -13.25 | -13.43 (-0.18) | -13.41 (-0.17) | -13.42 (-0.17) |
| 2 | 30 | 9 | -13.27 | -13.34 (-0.07) | -13.35 (-0.07) | -13.35 (-0.08) |
| 2 | 30 | 10 | -13.29 | -13.34 (-0.04) | -13.25 (+0.04) | -13.34 (-0.04) |

### Decision

The bar does not separate the combinations, so the choice rests on the sidelobe excess. REPEAT raises the sidelobes by up to 3.85 dB against 2.18 dB for ZERO. Order 4 improves the largest PSL difference by 0.02 dB and the mean RMS excess by 0.04 dB over order 3, which does not justify a fourth integrator and comb and 14-bit registers in 128 decimators. ZERO and order 3 stay, and the model's defaults (`HELD_RULE`, `CIC_ORDER`) already name them.

### Sidelobe excess and delay rounding

The excess of the chosen chain is largest at 1 cm with F = 2, where the aperture is still growing and the weights fall to zero at its edge. To separate the trackers' whole-bit delays from the modulator and the decimation, the run also forms a DAS that reads the sample (u + v + 1) div 2 with v rounded to L and has no other quantization (the blue line in the plot). Its excess over the ideal DAS accounts for most of the bit-exact excess at 1 cm with F = 2 and for about half of it elsewhere. The rest comes from the modulator, the held bits and the decimation, which were not separated further. With no echo at all, the modulator's idle noise gives an envelope 49 dB below the 1 cm peak (one beam set with F = 2, checked with a scratch script).

| F | Steering (deg) | Depth (cm) | Bit-exact excess (dB) | Tracker-delay excess (dB) |
|---:|---:|---:|---:|---:|
| 1 | 30 | 5 | +1.53 | +0.61 |
| 2 | 0 | 1 | +1.93 | +1.87 |
| 2 | 30 | 1 | +2.18 | +1.65 |
| 2 | 30 | 5 | +1.56 | +0.61 |

### Profiles

profiles.png shows the lateral profiles at 1, 5 and 10 cm for F = 2, on axis and at 30 degrees: the ideal DAS, the DAS with tracker delays and the bit-exact chain (ZERO, order 3). The 1 cm profiles show the raised far sidelobes of the table above.

### Measurement method

The first version of the measurement took each profile's own first minimum on each side of the peak as the null. It could not judge any target:

```
study.measure.ProfileError: main lobe at beam 60 reaches the sector edge (nulls at 0 and 120)
```

With 100 % bandwidth and a maximum over a 2 mm depth window, the profile falls from the peak to the edge of the sector without a minimum (the ideal 1 cm profile drops from -13.3 dB at 3.75 degrees to -26.7 dB at 15 degrees without turning up). The main lobe is now bounded by the first nulls of the 5 MHz receive pattern of the same aperture, weights and focus, and the same bounds are used for both chains.

| Main-lobe bound | Targets judged | Ideal PSL, 10 cm on axis, F = 1 |
|---|---:|---:|
| first minimum of the profile | 0 of 40 | none |
| first null of the 5 MHz pattern | 40 of 40 | -13.79 dB, 3.75 degrees off axis |

### What the bar detects

The PSL is taken at the first beam beyond a null, on the steep edge of the main lobe, so it reacts mainly to a change of the main lobe. Where a null falls close to a beam of the 0.25 degree grid, a small shift moves the PSL to the next beam. At 7 cm and 30 degrees the ideal PSL is -13.22 dB with F = 1 and -13.62 dB with F = 2 for this reason.

A one-sided lane slip was tried at 1 cm on axis with F = 1 and a coarse sweep (0.5 degree steps over plus or minus 12 degrees, WINDOW = 200), with the right-side channels 16 to 31 delayed by whole bits. A 4-bit (20 ns) slip misses the bar, and study/test_study.py keeps it as the failing case of the check. A 2-bit (10 ns) slip, the size of one lost forwarded-clock edge, passes. The 1 and 2-bit rows come from a scratch script that is not kept.

| Slip of channels 16 to 31 | Bit-exact PSL (dB) | Difference (dB) | Result |
|---|---:|---:|---|
| none | -15.39 | +0.17 | pass |
| 1 bit | -14.95 | +0.61 | pass |
| 2 bits | -14.81 | +0.75 | pass |
| 4 bits | -12.33 | +3.22 | miss |

The ideal PSL of this case is -15.56 dB. A bit slip must therefore be caught by the sample-for-sample comparison of RTL and model, never by this study.

## Not covered

- The target cut by the window (front 9.5 cm, 40.1 degrees, 9.56 cm on line 3) misses the bar. Its run at a longer window was a scratch run of that one case, and no other case was run at a longer window.
- A target is judged from its own position only. Nine judged targets have profile positions whose echoes end after the window, and their PSL is measured on the part of the profile that the window holds.
- The echoes have no noise, attenuation or element directivity, and the modulator runs from a zero state, so each figure comes from one deterministic noise realization. The ranking of ZERO with the gain over REPEAT rests on that realization.
- The gain was run only with the RTL's span of 24 steps. Its headroom was seen only on the study's echoes (y at most 57,874 of 131,071). A stronger echo near a focus, where the factor approaches 2, can reach the clamp, and no case drives it there.
- The gain corrects the mean advance of a line from its du alone. The advance of single channels, whose v can also pause, was not separated.
- The plane-wave cases were run only at 0 and 30 degrees with f-numbers 1 and 2. The source cases were run only at f-number 1, three transmit lines and the chosen decimator order (with both held rules). All beams start at the array centre (no lateral offset). Transmit lines between the three were only compiled, not imaged.
- Near a focus only targets 0.6 mm from it were placed, because two targets of one case must lie more than the depth window apart. Foci of 1, 3, 5, 7, 9 and 10 cm enter only the window coverage, not the PSL.
- The floor of the bit-exact profiles on the far side of a jump was not separated into its parts, and the check of the modulator state at the jump was a scratch script on the chain without the gain.
- The sample comparison with release 2.0 covered each earlier source case with its targets in place and four plane-wave emissions, not every step of every profile. The equal figures cover the rest only through the envelopes.
- Each emission runs alone in model.core, so back-to-back emissions and short windows are not part of the study.
- The study runs on the model only. The RTL is compared with the model elsewhere.
