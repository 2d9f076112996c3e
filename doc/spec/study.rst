The focusing study compares the lateral peak sidelobe level (PSL) of the bit-exact model with that of an ideal floating-point delay-and-sum (DAS) of the same echoes. Every point target from 1 to 10 cm must have a bit-exact PSL within 2 dB of the ideal PSL, with the plane transmit model (a diverging wave from the array centre) and with a virtual transmit source in front of or behind the aperture. A target is judged only if its echo lies inside the window (see `Judged targets`_). The study also fixes the held-bit rule and the decimator order. It runs on the model alone with ``make study`` (study/run_study.py), and its record is kept in runs/focusing-study/.

Echoes and beams
~~~~~~~~~~~~~~~~

==========================  ==========================================================================
Quantity                    Value
==========================  ==========================================================================
probe                       32 elements, 154 um pitch, omnidirectional
transmit                    diverging wave from the array centre, fired at bit 0 (model PLANE)
pulse                       two-way, Gaussian envelope on a 5 MHz carrier, -6 dB band 2.5 to 7.5 MHz
targets                     1, 2, ... 10 cm from the array centre, at 0 and at 30 degrees
echo level                  0.45 of full scale at each echo's peak (90 % of the stable range)
window                      WINDOW = 1,664 (26,624 bits)
f-number                    1 and 2
beams                       0.25 degree steps over +-15 degrees about the targets' direction
emissions                   31 per sector and f-number, four beams each, one set per emission
depth window                +-260 L (1 mm) about each target's range
==========================  ==========================================================================

The transmit distance from the array centre to a point at range r is r, so the transmit-term generator at rate 65,536 and phase 0 (u = rho) is exact for every beam that starts at the array centre. A focused transmit would match u = rho only along its own beam, whereas a diverging wave matches it for the four parallel beams of every emission. All emissions therefore share one set of echoes and differ only in their parameter sets.

Spreading, attenuation, element directivity and noise are left out. Every echo peaks at the same level instead, as with an ideal time-gain compensation ahead of the modulator. The echoes are sampled at 200 MHz (model.echo), quantized to Q1.15 and converted to bits by model.modulator. Note that the modulator delays its input by two bits, so bit-exact envelopes peak 2 L deeper than ideal ones. The depth window absorbs this.

Both chains
~~~~~~~~~~~

The bit-exact chain compiles each beam with ``Beam(steer_rad, f_number)`` (rate 65,536, phase 0, no lateral offset) and runs ``model.core.run_emission``. Output sample j represents the range 8j + 7 - 3.5N - 40 in L, where N is the decimator order and 40 L is the delay of the 11-tap compensation filter.

The ideal DAS forms one image point per L along the same beam. Element c contributes its echo at the exact round-trip time (rho + d_c) / c, where d_c is the distance from the image point to the element, interpolated with a four-point Lagrange filter. Its weight is (1 + cos(pi q)) / 2 for q = 2F \|h_c\| / rho below 1 and 0 beyond, with h_c the exact offset of the element across the beam.

The envelope of each line is the magnitude of its analytic signal, taken by FFT. The bit-exact analytic signal is interpolated by eight in the frequency domain, so both envelopes have one point per L.

Profile and PSL
~~~~~~~~~~~~~~~

The lateral profile of a target holds, for every beam of the sector, the envelope maximum within the depth window. With 100 % bandwidth and a maximum over depth, the profile falls from its peak without a minimum, so it has no first nulls of its own. The main lobe is therefore bounded by the first nulls of the 5 MHz receive pattern of the same aperture, weights and focus (plus or minus 3.59 degrees at 10 cm on axis with F = 1), and both profiles are judged with these bounds. The PSL is the highest beam at or beyond a null, relative to the profile's peak.

A target passes when the bit-exact PSL is within 2 dB of the ideal PSL, in either direction. A profile whose peak lies outside the main lobe, or which cannot be measured, is a miss.

Note that this PSL is always taken at the first beam beyond a null, and so it measures the edge of the main lobe. The study therefore also records the sidelobe excess of each target. This is the largest and the RMS difference in dB between the bit-exact and the ideal profile over all sidelobe beams, each profile taken relative to its own peak. The excess does not enter the bar.

Decision
~~~~~~~~

The held-bit rule is ZERO and the decimator is a third-order sinc filter. Every combination of the two rules and the two orders meets the bar on all 40 targets (20 targets at each of the two f-numbers):

=========  =====  ====  ===============================  =====================  ======================
Held rule  Order  Pass  Largest PSL difference (dB)      Largest excess (dB)    Mean RMS excess (dB)
=========  =====  ====  ===============================  =====================  ======================
ZERO       3      40    0.72                             2.18                   0.45
ZERO       4      40    0.70                             2.00                   0.41
REPEAT     3      40    0.75                             3.85                   0.54
REPEAT     4      40    0.87                             3.22                   0.50
=========  =====  ====  ===============================  =====================  ======================

The bar does not separate the four, so the choice rests on the sidelobe excess. REPEAT raises the sidelobes more than ZERO at either order. Order 4 gains 0.02 dB of PSL difference and 0.04 dB of RMS excess over order 3. That does not pay for a fourth integrator and comb in each of the 128 decimators and registers widened from 11 to 14 bits.

The largest excess of the chosen chain (2.18 dB at 1 cm, 30 degrees, F = 2) comes mostly from the whole-bit delays of the trackers. A DAS that reads the sample (u + v + 1) div 2 with v rounded to L, and has no other quantization, already shows 1.65 dB there.

The sources in front keep this choice only together with the advance gain (see `Result with virtual sources`_).

Virtual sources
~~~~~~~~~~~~~~~

Each source case is one emission whose four receive lines lie around a transmit line, and every line is compiled with ``Beam(steer_rad, 1, source_m=S)``. The echo of a scatterer at P reaches element e at (u(P) + \|P - e\|) / c. For a source behind the aperture u(P) = \|P - S\| - \|S\|. For a source in front u(P) = \|S\| - \|P - S\| inside the circle on the diameter from the array centre to S, and \|S\| + \|P - S\| outside it. A beam line from the array centre crosses that circle at its point closest to S, so this is the delay model that the compiler and the ideal DAS apply along every line, and each chain sees an echo that it would focus exactly at the scatterer. Echo level, modulator and window are those of the plane-wave cases.

The transmit wave of the study has no aperture, because every echo leaves one point (the array centre or S) with the same amplitude in every direction. The two-way lateral response is then that of the receive aperture alone. A focused aperture of width D = 32 x 154 um = 4.928 mm passes spatial frequencies up to D / (2 lambda) in sin(angle), and the shortest wavelength of the 100 % band is lambda = 1,540 m/s / 7.5 MHz = 205.3 um. Lines are therefore at the two-way Nyquist spacing when they lie lambda / D = 1/24 apart in sin(angle), which is 2.39 degrees at broadside and 3.38 degrees at 45 degrees. A transmit aperture as wide as the array would halve this spacing.

==================  =====================================================================
Quantity            Value
==================  =====================================================================
sources in front    2, 4, 6, 8 and 9.5 cm from the array centre on the transmit line
sources behind      1 and 2 cm behind the array centre on the transmit line
transmit lines      0, 22.5 and 40.1 degrees (the outer line of the last at the 45 degree limit)
receive lines       1.5 and 0.5 spacings either side of the transmit line, f-number 1
targets             1 to 10 cm on the lines in turn, and 0.6 mm before and 0.6 mm after each
                    focal depth on the two outer lines (an integer focal depth has no target
                    of its own)
profile             25 target positions per case, 1/120 apart in sin(angle)
emissions           600 (21 cases, three of them in two groups of targets)
==================  =====================================================================

The compiler refuses a line steered beyond 45 degrees or one that passes too far from the focus of a source in front (lag after the jump, w_j beyond 12 bits). The lines of a case therefore stay fixed and the targets move. Every emission of a case carries its targets moved by the same step in sin(angle), and the profile of a target holds the envelope maximum on its own line at each step. The main lobe is bounded by the first nulls of the 5 MHz response of the fixed line to a point moved at constant range. Every two targets of a case lie more than the depth window apart in range, so no profile contains the main lobe of another target.

Below a deep focus a moved target arrives much later than its range suggests, because its transmit distance grows with its distance from the focus. Two targets therefore share emissions only if their echo peaks arrive more than 365 bits apart on every element at every step of the profile, which is the depth window (260 L) plus the pulse's half width (105 bits). Each target joins the first group of its case that it keeps this distance from, and every group gets its own 25 emissions. Only the three 9.5 cm cases are split, with the two targets near the focus in a group of their own. With all targets in one emission, the echoes of the 9.44 and 10 cm targets of the 0 degree case would meet on one element and leave the modulator's stable range.

Near a focus the transmit distance changes across the beam, so a moved target is imaged at another range. The depth window (plus or minus 260 L) is therefore centred at the range where the line's round trip u + rho equals the target's u(P) + \|P\|, or at the jump when that time falls inside it. The ideal line of a source in front steps at the jump, and an analytic signal taken across the step peaks there (up to 20.6 in this study, against 14.4 for all 32 echoes in phase). Each branch of the line therefore gets the envelope of its own line continued across the jump, in the ideal DAS and in the DAS with tracker delays. The bit-exact line passes the decimator and the compensation filter and is taken as it is.

The PSL cannot see an error of the transmit term, because u is common to the 32 channels of a line and only moves the image in range. The study therefore also records the range of the bit-exact peak less that of the ideal peak for each target in its own position, of which the modulator delay accounts for 2 L. A line compiled as a plane wave puts a target 0.2 mm past a 1 cm focus about 60 L too deep, and study/test_study.py keeps that case.

Judged targets
~~~~~~~~~~~~~~

The window holds 26,624 bits per channel, and an echo that ends after it cannot be imaged by either chain. A target is judged only if its echo in its own position lies inside the window on every element, pulse included. The echo peak reaches element e at bit (u(P) + \|P - e\|) / c x 200 MHz, with u the transmit distance of the case. model.echo cuts the pulse at 7 standard deviations of its Gaussian envelope (74.96 ns), which is 104.94 bits either side of the peak. The echo therefore occupies bits floor(t_first - 104.94) to ceil(t_last + 104.94), where t_first and t_last are the earliest and the latest peak over the 32 elements. A target is judged when these bits lie within 0 and 26,623. The rule uses the geometry alone, before any chain runs, and study/test_study.py checks it against the samples that model.echo writes. Every target that is not judged is listed in the record with the bit at which its echo ends.

Two targets are not judged, both 10 cm targets on an outer line of a 9.5 cm focus:

==================  ==========  ====  ==============  ===========================
Source              Transmit    Line  Target (cm)     Last bit of the echo
==================  ==========  ====  ==============  ===========================
front 9.5 cm        22.5 deg    3     10.00           26,656
front 9.5 cm        40.1 deg    0     10.00           26,807
==================  ==========  ====  ==============  ===========================

The profile of a judged target can still hold positions whose echo ends after the window. Both chains image such a position only up to the last point of the interpolated bit-exact line (26,579.5 L), and a position whose depth window lies wholly beyond it gives no response in either chain. The record gives, for each target, how many of its 25 positions have an echo that ends after the window. Nine judged targets have such positions, all in the 8 and 9.5 cm cases. The sidelobe excess leaves out every beam where either profile has no response.

Result with virtual sources
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bit-exact chain of the source cases is that of the RTL: held rule ZERO, order 3 and the advance gain over 24 steps on every beam with a source in front (see `Advance gain`_), which is ``model.core.run_emission`` with its defaults. Of the 228 source targets, 226 are judged and 225 meet the bar. The 196 judged targets away from a focus are within 0.79 dB of the ideal PSL, and 29 of the 30 targets 0.6 mm from a focus are within 1.20 dB. The miss is the target 0.6 mm beyond the 9.5 cm focus on the 45 degree line, at +38.36 dB (see `Profiles cut by the window`_). The DAS with tracker delays stays within 0.45 dB of the ideal on every judged target, and every bit-exact peak lies -6 to 8 L from the ideal one. On the study's echoes y after the gain reaches 57,874, below the clamp at 131,071.

The gain makes up for the held-bit rule. Along a line that passes a source in front at a distance d, u grows more and more slowly toward the point closest to S (du / drho = (a - rho) / \|P - S\|, with a that point's range), so there the pointer advances on about every second step only. With the rule ZERO every step without an advance shows a zero, so the gain of the chain at an image point is the fraction of steps that advance. It falls from 1 to one half at the jump and returns to 1 within a few d on either side. A moved target is imaged at another range and so with another gain. Along the profiles of the 30 targets near a focus, on lines that pass it at 1.5 spacings, the fraction runs from 0.50 to 0.93. Leaving out the target cut by the window, 25 of the other 29 miss the bar without the gain, by 2.06 to 3.40 dB, because the sidelobes rise on the side that moves the target away from the jump. With the fraction measured from the pointers divided out of the envelope every one of the 29 is within 1.07 dB, and the advance gain, which estimates the fraction from the beam's own du, brings them within 1.20 dB.

REPEAT keeps the gain of the chain at 1 and needs no correction, but it repeats bits, which raises the noise floor, and it misses 8 of the 29 by up to 3.82 dB. The held-bit rule therefore stays ZERO, with the advance gain on every beam with a source in front.

=============  =======  ======  ====  ==========================  ====================  =====================  ====================  ====================
Source         Targets  Judged  Pass  Largest difference (dB)     Pass without gain     Without gain (dB)      Pass with REPEAT      REPEAT (dB)
=============  =======  ======  ====  ==========================  ====================  =====================  ====================  ====================
front 2 cm     33       33      33    1.20                        31                    2.23                   31                    2.38
front 4 cm     33       33      33    0.74                        27                    2.85                   33                    1.89
front 6 cm     33       33      33    0.80                        27                    3.40                   30                    3.82
front 8 cm     33       33      33    0.79                        27                    3.04                   31                    3.01
front 9.5 cm   36       34      33    38.36                       28                    37.26                  30                    37.94
behind 1 cm    30       30      30    0.55                        30                    0.55                   30                    0.56
behind 2 cm    30       30      30    0.56                        30                    0.56                   30                    0.55
=============  =======  ======  ====  ==========================  ====================  =====================  ====================  ====================

The other 33 judged targets of the 9.5 cm cases are within 0.52 dB with the gain.

Profiles cut by the window
~~~~~~~~~~~~~~~~~~~~~~~~~~

The target 0.6 mm beyond the 9.5 cm focus on the 45 degree line of the 40.1 degree set (9.56 cm, line 3) is judged, because its echo in its own position ends at bit 26,133. Moved away from the transmit line, it is imaged ever deeper, and 9 of its 25 positions have an echo that ends after the window. Every sidelobe beam on that side is empty in both chains. Moved toward the transmit line, it falls into the jump, where the ideal line has no image point with its arrival time and gives no response either. The ideal profile is therefore left with no sidelobe at all, and its PSL of -58.37 dB comes from the tail of a pulse. The bit-exact profile keeps a floor on the jump side, as it does for the other targets near a focus, and its PSL of -20.00 dB is set there.

The same 25 emissions run on a window of 27,648 bits (WINDOW = 1,728, past the prototype's largest window and possible only in the model) put the target at -0.22 dB from the ideal PSL, with only 3 of its positions ending after that window. The miss therefore comes from the window, which cuts one side of the profile while the jump empties the other, and not from the trackers. It stays a miss, and the window stays 133.12 us.

Window coverage
~~~~~~~~~~~~~~~

An image point at range rho reads bit (u + v + 1) div 2. Just after the jump of a source in front u exceeds rho by about d, so below a deep focus the pointer reaches the end of the window (26,624 bits) at a smaller range than elsewhere. The study runs the trackers of each transmit on zero bits and gives the smallest range at which some channel of one of its four lines reads past the window. The depth window of a judged target never reads past it, and the least margin is 54 bits. Every set in front from 1 to 10 cm compiles at all three transmit lines.

===============  ==================  ==================  ==================
Transmit         0 degrees (cm)      22.5 degrees (cm)   40.1 degrees (cm)
===============  ==================  ==================  ==================
plane            10.24               10.20               10.17
front 1 cm       10.24               10.19               10.16
front 2 cm       10.24               10.19               10.16
front 3 cm       10.24               10.19               10.16
front 4 cm       10.23               10.19               10.15
front 5 cm       10.23               10.18               10.15
front 6 cm       10.23               10.18               10.14
front 7 cm       10.22               10.17               10.12
front 8 cm       10.21               10.15               10.10
front 9 cm       10.17               10.11               10.03
front 9.5 cm     10.11               10.03               9.91
front 10 cm      9.98                9.98                9.96
behind 1 cm      10.24               10.20               10.17
behind 2 cm      10.24               10.20               10.17
===============  ==================  ==================  ==================

Each line of a deep focus covers its own depth, given below in cm with the distance below the focal depth in mm. Lines 0 and 3 are the outer lines.

===============  ==========  ================  ================  ================  ================
Transmit         Transmit    Line 0            Line 1            Line 2            Line 3
===============  ==========  ================  ================  ================  ================
front 9.5 cm     0 deg       10.11 (+6.15)     10.23 (+7.32)     10.23 (+7.32)     10.11 (+6.15)
front 9.5 cm     22.5 deg    10.06 (+5.61)     10.19 (+6.89)     10.18 (+6.83)     10.03 (+5.34)
front 9.5 cm     40.1 deg    9.96 (+4.61)      10.15 (+6.49)     10.14 (+6.42)     9.91 (+4.10)
front 10 cm      0 deg       9.98 (-0.19)      10.20 (+2.01)     10.20 (+2.01)     9.98 (-0.19)
front 10 cm      22.5 deg    9.98 (-0.22)      10.14 (+1.44)     10.14 (+1.36)     9.98 (-0.23)
front 10 cm      40.1 deg    9.97 (-0.31)      10.07 (+0.70)     10.06 (+0.57)     9.96 (-0.35)
===============  ==========  ================  ================  ================  ================

With a focus at 10 cm the outer lines jump 0.19 to 0.35 mm before the focal depth and read past the window from there on, while the inner lines cover 0.57 to 2.01 mm below it. Foci of 1, 3, 5, 7, 9 and 10 cm enter only these tables.
