The bit-exact reference model is the Python package ``model`` (Python 3.11 with numpy). Every integer in the core datapath is computed exactly, as a Python int or as a numpy int64 whose range is bounded below. Floating point is used only by the geometry compiler before quantization, by the filter design and by the echo generator of the test cases. The model gives every expected output of the core testbench, and the focusing study runs on it.

==========================  ===============================================================
Module                      Content
==========================  ===============================================================
model.geometry              probe and beam geometry, transmit models, start entries, apodization entries, parameter set words
model.core                  trackers, decimators, apodization, beam sums, filter and output format
model.tables                HANN, inv, compensation filter design, writer of rtl/gen/bf_tables.sv
model.modulator             second-order sigma-delta modulator of the front end
model.frames                link slots, CRC-6, frame headers, back-end slot and frame decoder
model.trigger               trigger bit and set-index frame, encoder and decoder
model.training              PRBS-7 source and checker
model.gen_cases             writer of the test cases in tests/cases/
==========================  ===============================================================

Core
~~~~

``model.core.run_emission(bits, pset, window)`` takes the 32 channels' bits of one emission (bit 0 is the trigger bit), its ``ParameterSet`` and WINDOW (92 to 1,664, other values raise ``ValueError``), and returns the four beams' ``window * 2`` output samples. With ``stages=True`` it also returns the pointer and tracker output of every step, the decimator outputs and weights of every sample and tracker, and Y, y and z of every beam. An emission is modelled alone. The core restarts every per-emission state at the marker, and the delay-line tag makes a tracker read 0 outside its own emission, so the samples of an emission depend only on its own bits and set. Bits at p >= window bits are read as x = 0, which is what the RTL does for every WINDOW of 92 or more.

The step numbering follows `Read index and lag`_. A start entry's G0, D0, K0 and P are the tracker's state in step n0 itself, so x(n0) is the bit at (S0 + 1) div 2, and the recurrence of step n gives the state of step n + 1. The stop at step A + window bits takes effect in that step, so a tracker is running in steps n0 to A + window bits - 1. Each beam's du comes from ``BeamSettings.transmit_increments``. For a source in front, every tracker of the beam that is running in step n_j adds w_j to p in the update of that step, and the jump does not count as an advance for the held-bit rule. The decimator is modelled as the sinc^3 sum of x from step A on with a cleared state. Its 11-bit registers wrap, and since the output range is [-512, 512] the wrapped and the exact results agree.

The module constants ``HELD_RULE`` (``"zero"``), ``CIC_ORDER`` (3) and ``GAIN_SPAN`` (24) are the rules that the RTL implements. The arguments ``held_rule``, ``cic_order`` and ``advance_gain_span`` exist for the focusing study, and ``advance_gain_span=None`` leaves out the advance gain of `Advance gain`_. An order other than 3 has its decimator output scaled by 8^(3 - N) with rounding, to keep the range of the later stages, and uses a filter designed for its own droop. Neither is part of the RTL. With ``stages=True`` the result also holds each beam's du of every step (``du``), y after the advance gain (``y_gained``, equal to ``y`` without it) and, with the advance gain, the Q14 factor of every beam and sample (``gain``).

A full-length emission (WINDOW = 1,664) runs through ``run_emission`` in about 4 s on the build host.

Geometry compiler
~~~~~~~~~~~~~~~~~

``compile_beam(Probe(), Beam(steer_rad, f_number, tx_rate, tx_phase, lateral_offset_m, disabled, source_m))`` gives the ``BeamSettings`` of one beam, and ``ParameterSet(index, [four BeamSettings]).to_words()`` gives the 1,024 words of the set in the layout of the board interface document, with the image-point lag A = 1,536 in word 239 of every beam block. ``ParameterSet.from_words`` reads them back and refuses reserved bits that are set and a lag word other than A. The probe has 32 elements at 154 um pitch, placed symmetrically about the array centre. Element offsets along and across the beam (a and h) are measured from the beam origin, which is the array centre moved by ``lateral_offset_m``, and rounded to 1/8 L.

A beam without ``source_m`` is a plane wave with the transmit term of ``tx_rate`` and ``tx_phase``. ``source_m = (xs, zs)`` in metres places a virtual source S in the transmit frame (origin at the array centre, x along the array, z the depth), in front of the aperture for zs > 0 and behind it for zs < 0. A source beam must leave ``tx_rate`` and ``tx_phase`` at their defaults, and its settings carry 0 in both. The delay models are those of `Transmit-term generator`_. The compiler gives them in integers:

====================  ===================================================================
Value                 Rule
====================  ===================================================================
xs8, zs8              floor(8 xs / L + 1/2) and floor(8 zs / L + 1/2)
c                     floor(\|S\| + 1/2) from xs8 and zs8, computed as v
a8s, h8s              (xs - x0) sin(steer) + zs cos(steer) and (xs - x0) cos(steer) - zs sin(steer), in eighths of L rounded as a and h, with x0 the beam origin
w(rho)                floor(dist + 1/2) for dist^2 = (rho - a_s)^2 + h_s^2, computed as v
rho_j, n_j, w_j       floor((a8s + 4) / 8), A + rho_j and w(rho_j), for a source in front
w0, E0, D0            w(0), floor((a8s^2 + h8s^2) / 16) - (2 w0 + 1)^2 and 4 - a8s
K0                    D0 + 8 w0 in front, D0 - 8 w0 - 8 behind
K_j                   D0 + 8 rho_j - 8 w_j - 8 in front, else 0
====================  ===================================================================

``generator_steps(w0, E0, D0, count)`` runs the generator's recurrence from rho = 0 and gives w(0) to w(count - 1). With E = floor(((8 rho - a8s)^2 + h8s^2) / 16) - (2 w + 1)^2 and D = D0 + 8 rho, one step is

  t = E + D, D <= D + 8

  w <= w + 1 and E <= t - 8 w - 8 if t >= 0

  w <= w - 1 and E <= t + 8 w if t < -8 w

  E <= t otherwise

with the old w on the right. w changes by at most 1 per step, so a single correction keeps E in [-8 w, 0), and the recurrence gives w(rho) exactly. E is -1 while w = 0. That lasts one step at most, because w = 0 needs abs(8 rho - a8s) < 4, which holds for one rho only, so the decrement never applies at w = 0. ``BeamSettings.transmit(rho)`` gives u from the generator, and ``transmit_increments(window_bits)`` gives du of steps A to A + window bits - 1 with n_j and w_j (n_j is None without a jump). du of step n_j is taken on the branch after the jump, w(rho_j + 1) - w(rho_j).

========================  ===================================================================
Value                     Rule
========================  ===================================================================
entry range               ceil(2F \|h\|), with h after rounding
start step n0             entry range + 1,536, entries sorted by entry range then channel, and an entry that is not after the previous one is moved to the previous step + 1
start step near a jump    after the moves above, n0 in n_j - 15 to n_j + 12 is moved to n_j + 13, and a later entry that is then not after the previous one to the previous step + 1
v0                        floor(dist + 1/2), computed with an integer square root
u0                        u(rho0) of the beam's model, for a source in front the branch before the jump if n0 <= n_j, else the branch after it
S0                        u0 + v0
G0                        floor(4 g0), exact
D0, K0                    8 (rho0 - a) + 4, and D0 - 8 v0 - 8
Ec                        round(2F \|h\|), half up, with h after rounding
========================  ===================================================================

An entry that is moved later gets the state of its new step, which is the state that the recurrence reaches at that step. The compiler raises ``GeometryError`` with a message that names the rule:

=========================  ========================================================================================
Rule                       Broken when
=========================  ========================================================================================
steering                   the steering exceeds 45 degrees, or tan(steer) exceeds 2F
field width                a field does not fit its width in the board interface document
aperture entry             D0 < 0
start before the trigger   S0 < 0
lag at preload             (S0 + 1) div 2 > n0 - 12 - 48
lag after the jump         (u(rho_j + 1) + v(rho_j + 1) + 1) div 2 > n_j + 1 - 48 for a tracker with n0 <= n_j, with u after the jump, if n_j < A + 26,623
far side of the ring       A + rho - (u(rho) + v_low + 1) div 2 > 16,320 for rho = 26,623 (the end of the longest window), and for a tracker with n0 <= n_j also for rho = rho_j, where v_low = max(v0, ceil(rho - a - 1/2))
tracker D                  D0 + 8 (26,623 - rho0) >= 2^18
source settings            zs8 = 0, or a source beam with ``tx_rate`` or ``tx_phase`` other than 65,536 and 0
source behind              a8s > 4, where u would fall along the beam
source in front            rho_j < 16, or w_j > 4,095 (w_j does not fit 12 bits)
generator widths           E0, D0, K0 or K_j outside 20 signed bits, D or K leaving 20 signed bits before rho = 26,623, or w(26,623) >= 2^16
=========================  ========================================================================================

``BeamSettings.validate()`` makes the same checks on settings read back from words, where a8, h8, a8s, h8s and c are None. ``generator_words(settings)`` gives the words that the generator loads (model, E0, D0, K0, K_j, n_j, w_j), for a plane wave (0, phase - 65,536, rate, rate - 65,536, 0, 0, 0). ``from_words`` takes w0 from K0 and D0 and refuses words that do not match their own model in this way. ``validate()`` re-runs the generator from (w0, E0, D0) and adds the checks that only words can break: start steps increase and every channel appears once, no start step lies in n_j - 15 to n_j + 12, K0 = D0 - 8 v0 - 8, G0 in [-8 v0 - 8, 0) and K0 <= 0, a plane wave has every source field 0, model 3 is refused, a source beam has rate and phase 0, E0 lies in [-8 w0, 0) (E0 = -1 for w0 = 0), D0 >= 0 behind the aperture, n_j = A + floor((8 - D0) / 8) in front of it, and w_j equals the generator's w at rho_j. The words do not hold c, so validate takes it from the first start entry, whose v0 = (D0 - K0 - 8) / 8 and S0 give u0, and every other entry must agree with it.

Modulator
~~~~~~~~~

The front end's modulator is modelled as a second-order single-bit modulator with one integer state pair per channel, both 0 at bit 0 of the emission. The input u is a Q1.15 integer, so 32,768 is full scale. In every bit period:

  y(n) = +1 if x2(n) >= 0, else -1, and the output bit is 1 for +1

  x1(n + 1) = x1(n) + u(n) - 32,768 y(n)

  x2(n + 1) = x2(n) + x1(n) - 65,536 y(n)

The output is then z^-2 u plus the quantization error shaped by (1 - z^-1)^2. The stable input range is \|u\| <= 16,384 (half of full scale), which ``modulate`` checks. It also raises if a state leaves plus or minus 16 full scale.

Trigger, training and link
~~~~~~~~~~~~~~~~~~~~~~~~~~

The trigger decoder starts with its zero count at 0, as after a reset, so a 1 in the first four bits of a stream is not a trigger. In indexed mode the decoder skips the twelve bits of a frame before it counts zeros again. The PRBS-7 source starts from state 0x7F and sends the new feedback bit (bit 6 xor bit 5 of the state) first.

The back-end slot decoder locks after three run ends of 16 or more ones that are exactly 64 bits apart. Once locked, it decodes every 64 bits and drops the lock at the first slot whose sync or group bits are wrong, then searches again. A slot with a CRC error is counted and not used. The frame decoder assigns each sample to the oldest frame whose header is complete and whose sample count is not reached, and it checks the Z flag against that count.

Test cases
~~~~~~~~~~

``python3 -m model.gen_cases`` writes the committed cases into tests/cases/, one folder each. Running it again gives identical files. ``--output DIR`` writes them elsewhere, and ``--full DIR`` also writes a full-length case (``core_full``, WINDOW = 1,664, about 4 MB) into DIR.

==================  ========  ===================================================================
Case                WINDOW    Purpose
==================  ========  ===================================================================
core_short          128       point echoes from 2 to 6 mm, four different beams including 30 degrees
core_steep          384       45 degrees at f/1 both ways, a moved origin, late aperture entry at f/4, two disabled channels
core_min_lag        288       one start entry with p exactly n - 48 at its preload step, inside the window, on a 45 degree beam at f/0.5
core_saturate       128       focused full-scale steps that saturate the output at plus and minus 32,767
core_back_to_back   128       two emissions in buffers A and B with different sets and parities
core_models         92        three emissions back to back in which every beam changes transmit model each time
core_jump           92        four receive lines past a focus at 2.3 mm, with landings on bit 15, a word crossed in the jump update and starts moved to n_j + 13, and a copy with one w_j raised by 1 (corrupt_w_j)
core_min_window     92        WINDOW 92 back to back at A = 1,536, one beam exactly at the lag limit after its jump
core_gain           92        two beams past a source in front with both clamps of the advance gain, and a copy with expected files without the gain (no_gain)
==================  ========  ===================================================================

The echoes of a case are point targets with a Gaussian-windowed 5 MHz pulse of 100% bandwidth, delayed on each element by the exact path from the array centre to the target and back to the element, scaled to a peak of 0.45 full scale and passed through the modulator.

Every case folder contains the files below. Numbers are hexadecimal without a prefix, and signed values are in two's complement of the stated width. Fields on one line are separated by one space, so ``$readmemh`` reads each field as one memory word.

===========================  =====================================================================
File                         Content
===========================  =====================================================================
case.json                    name, description, window, held_rule, cic_order, latency (1,600), sets, and the emissions with number, set_index, buffer and parity
set_<s>.hex                  1,024 lines of 4 digits, the words of set s, word 0 first
emission_<k>.hex             window x 4 lines of 32 digits, one replay word each: bit 4c + i is bit i of channel c, bit 0 the earliest
expected_<k>.hex             window x 2 lines of 16 digits, out_samples of each sample, beam b in bits 16b + 15 to 16b
stages/x_<k>.hex             one line per step n = 0 to 1,536 + window x 16 + 15: x_nonzero then x_positive, 32 digits each, bit b x 32 + c for tracker (c, b), then one digit with bit b the du of beam b (0 before step A and after the window)
stages/dec_<k>.hex           one line per sample: 128 decimator outputs of 3 digits (11 bits), tracker 0 first
stages/beam_<k>.hex          one line per sample: Y (8 digits, 32 bits), y (5 digits, 20 bits, before the advance gain), z (9 digits, 36 bits) and out (4 digits) for beam 0, then beams 1 to 3
README                       a note that the folder is generated
===========================  =====================================================================

The emissions of a case are played in number order, back to back, from buffers A and B in turn. The bank of emission k's buffer must hold set_<set_index>.hex before it plays.

Unit tests
~~~~~~~~~~

The model's unit tests are run with ``python3 -m unittest discover -s tests/model`` from the repository root. They take about 30 s and include a full-length emission.
