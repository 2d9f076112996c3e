Each side of the board has its own capture side: sixteen LVDS lanes, each through a DELAYF and an IDDRX2F, and the forwarded clock through ECLKSYNCB to the edge clock (100 MHz) and CLKDIVF to the word clock (50 MHz). The IDDRX2F hands over four bits per word clock, Q0 earliest. The left side also samples the trigger pin through its own DELAYF and IDDRX2F, so the trigger is handled as a seventeenth left lane. A side is held in reset while its clock monitor reports the clock lost and during a core reset (see `Clock monitors`_). The right side's 64-bit lane word crosses into the left domain through the right-to-left FIFO. In the left domain every lane and the trigger pass through the aligner, which brings them to one latency, and the trigger decoder finds each trigger bit in the aligned trigger stream. The replay writer then writes the aligned lanes into the granted replay buffer, one 144-bit word per left cycle.

Lane numbers used below are 0 to 15 for the left lanes, 16 to 31 for the right lanes (channels 16 to 31) and 32 for the trigger.

Right-to-left FIFO
~~~~~~~~~~~~~~~~~~

The FIFO is 8 words deep. Each word holds the 64 right lane bits and a 2-bit lap count of the write pointer, and the write pointer crosses into the left domain Gray-coded through a two-flop synchronizer. The left side runs the FIFO with a level (run) that crosses into the right domain through a two-flop synchronizer, and the right side returns its writing state the same way.

When run is raised, the right side starts at slot 0 and writes one word on every right cycle. The left side waits until the synchronized write pointer shows the first write and reads from that cycle on, one word per left cycle, without looking at the fill level. The synchronizer and the start decision take 2 to 4 left cycles, so the FIFO holds 3 to 5 words when reading starts and stays near half full. The 4 and 5 come from a synchronizer flop that resolves late, so a two-state simulation always starts at 3 words unless it forces that case. Once reading has started the FIFO must absorb at least one word period (20 ns) of drift between the sides in either direction. The reader compares the lap count of every word that it reads with its own. A word from the previous lap is an underflow and a word from the next lap is an overflow. Either one clears the FIFO's good state, which is a side fault (cause FIFO_FAULT during a capture), and the FIFO stays stopped until the next training restarts it.

FIFO start
~~~~~~~~~~

Every training starts the FIFO in the same way, whether it was requested by the host, started after a clock return or started by the automatic retraining after a fault:

#. The training lowers run and keeps it low for at least 32 left cycles.
#. It waits until the right side reports that its writer has stopped and the right clock is good. The writer has stopped when its writing level and its Gray write pointer, both through their two-flop synchronizers, read 0. The clock is good when the right monitor's clock_good, through the training's own two-flop synchronizer, is set.
#. It raises run. The reader arms, and the writer starts at slot 0 once it has taken run through its synchronizer.
#. It waits for the first write, after which the reader runs and the FIFO is good.

The low time of 32 left cycles lets the writer take the low level before its stopped state is trusted, because a shorter pulse can be lost in the synchronizer and the writer would then go on writing from its old pointer. It also lets a clock loss that the right monitor reports shortly after a FIFO fault (the span check fails up to 16 word periods after a moved edge) lower clock good before run rises. If the right clock is reported bad after run has risen and before the first write, run is lowered again and the start goes back to step 1 without restarting the time limit. A right clock loss resets the right domain, which clears the writer, so the stopped state then holds and the start waits only for the clock.

The time from the first lowering of run to the first write is limited to FIFO_START_LIMIT = 32,768 left cycles (655.36 us). Reaching it fails the training with stream 63, and the retry follows as for any failed training. The limit must exceed the right side's restart after a clock loss:

===========================================================  ==============================
Step                                                         Time
===========================================================  ==============================
loss reported by the no-edge check, at most 11 fast cycles   0.06 us
hold, 2^16 fast cycles of good clock                         327.68 us
start-up sequence, 3 x 8 fast cycles                         0.12 us
mask, 32 word-clock edges                                    0.64 us
clock good through the synchronizer, 3 left cycles           0.06 us
right reset release, run to the writer and first write seen  0.24 us
restart, total                                               328.80 us (16,440 left cycles)
===========================================================  ==============================

The limit is about twice the restart. A side whose clock does not return within the limit fails the training and is retrained from the retry or, once its clock is good, by the automatic retraining.

Fault count
~~~~~~~~~~~

Every FIFO fault is counted in FIFO_FAULTS, whether a capture is in progress or not. The FIFO's fault flag is set in the cycle of the fault and cleared when the next start arms the reader, so each fault is one rising edge of the flag. The flag reaches the core domain through a two-flop synchronizer, and the core counts its rising edges in 16 bits, wrapping. The flag stays set for at least 32 left cycles and clear for at least 5 left cycles between faults, so no edge is lost at the core clock. A left or right reset does not clear the count. A core reset clears it, as it clears the drop counters and the start-up counts.

Alignment
~~~~~~~~~

The aligner delays every stream by a whole number of bits. Each lane has a 16-word ring of LUT RAM written on every left cycle and a 4:1 bit selector on the word read from it and the word before it. A setting L gives a delay of exactly L bits, for L from 8 to 67.

The front end drives the training pattern in phase on all lanes at its pins. Training measures the offset d of each stream, in bits, as the time by which it reaches the aligner after left lane 0 with the same pattern bit. Each lane is then delayed by L = M + 12 - d and the trigger by L = M - d, with M = 32. After alignment every lane is exactly M + 12 bits behind left lane 0 at the aligner input, and the trigger exactly M bits behind it. The extra 12 bits on the lanes give the trigger decoder one left cycle to find the trigger bit and the lane delay lines two more to settle on its position (see `Trigger and capture start`_).

M must be at least the latest offset of any lane and leave room for the earliest one. The right lanes are the late ones:

- The FIFO read starts 2 to 4 left cycles after the first write, and the right capture register adds one right cycle before the write, so a right word reaches the aligner 3 to 5 cycles after its own capture.
- The two sides' word boundaries and clock phases differ by less than one word (4 bits) in either direction.
- Right lanes therefore arrive 8 to 24 bits after the left lanes of the same bit, before cable skew.

The lane setting must stay within 11 to 67 (a setting less the trigger position of up to 3 must be at least 8), which allows offsets from -23 to +33 bits. With M = 32 the right lanes keep 9 bits (45 ns) of margin for cable skew above the FIFO's 24 bits, and any lane may lead left lane 0 by up to 23 bits. The trigger allows offsets from -35 to +24 bits. A measured offset outside these ranges fails the training.

Training
~~~~~~~~

The training pattern is PRBS-7 (x^7 + x^6 + 1), so every bit is the XOR of the bits 6 and 7 places before it, and the sequence repeats every 127 bits. The front end sends it on every lane and, where it can, on the trigger (register bit TRIGGER_TRAINED set). Training is requested when both sides have come out of reset with good clocks and the side is not trained, when the host sets the training request, and again after a failed training. It waits until no capture is in progress. A host request that arrives during a capture or a training is kept and starts one more training once the side is idle. A trigger that arrives during training is dropped with cause SIDE_DOWN, because the side is not trained, unless the trigger itself is trained (see `Trigger and capture start`_).

The training steps, all in the left domain, are:

#. The trained state is cleared, both training request outputs (left_train and right_train) are raised, and the right-to-left FIFO is restarted (see `FIFO start`_).
#. After 4,096 left cycles (82 us, for the front end to start the pattern) each stream's eye is found in turn, lanes 0 to 31 and then the trigger if it is trained. The stream's DELAYF is loaded with tap 0 and moved up one tap at a time through taps 0 to 127. At each tap, 12 words are skipped while the delay settles and the words taken at the previous tap leave the path to the check, which on the right side holds the capture register, up to five FIFO words and the read register. The self-synchronizing PRBS check (every bit against the XOR of the bits 6 and 7 before it) runs over the next 128 words (512 bits). A tap passes if no bit fails. The longest run of passing taps, the first one if two are equally long, is the eye [a, b] of n = b - a + 1 taps. An eye shorter than 4 taps fails the training. Otherwise the DELAYF is loaded and moved to the sampling point s of `Sampling point`_.
#. Each stream's offset is measured against left lane 0. The last 7 bits of both are taken in one cycle, and a PRBS generator started from lane 0's bits is stepped until it matches the other stream's bits. The number of steps k (0 to 126) gives the offset d = -k modulo 127, so the setting is L = (M + 12 + k) mod 127 for a lane and (M + k) mod 127 for the trigger. A stream that never matches, or whose setting is outside its range, fails the training. Its setting is not written, so the aligner and LANE bits 14:8 keep the stream's previous setting.
#. Each setting is loaded into the aligner as its offset is found. The training requests are then lowered and the trained state is set.

When the trigger is not trained, its DELAYF is loaded with the TRIGGER_TAP register and its setting is M - TRIGGER_OFFSET, where TRIGGER_OFFSET is the trigger's offset against left lane 0 in the same sense as d. A setting outside the trigger's range fails the training and is not written. A failed training leaves the side untrained and is retried after 2^20 left cycles (21 ms). A host request kept from the failed training also waits for that retry.

================================  ===============================  ====================================
Step                              Left cycles                      Time at 50 MHz
================================  ===============================  ====================================
FIFO restart                      about 45                         0.9 us
pattern wait                      4,096                            82 us
eye search, per stream            128 x 142 + 2 s                  about 0.37 ms
eye search, 33 streams            about 604,000                    12.1 ms
offset measurement, per stream    at most 130                      2.6 us
================================  ===============================  ====================================

The DELAYF controls of both sides are driven from left-domain registers. A DELAYF has no clock of its own, and the words captured while its tap moves fall in the settle time.

A DELAYF tap is about 25 ps (an assumed figure from the device data sheet), so the 128 taps cover 3.2 ns of the 5 ns bit. Lanes are swept one at a time to keep the per-lane logic to a PRBS history and a delay setting, which costs about 12 ms of training after each clock return.

After a right clock loss the FIFO restart takes up to FIFO_START_LIMIT (see `FIFO start`_).

Sampling point
~~~~~~~~~~~~~~

A DELAYF tap is budgeted at 25 ps plus or minus 10 %, so the 128 taps cover 2.9 to 3.5 ns of the 5 ns bit, and the eye found by the search is often cut by one end of the delay range. An eye inside the range, or one that fills it, is sampled at its centre. An eye that touches exactly one end has only one measured edge, and the eye goes on past the cut end for about a bit less the failing part. Its sampling point is moved from the centre toward the middle of that expected eye, which keeps it away from the failing part that the search saw without reaching the one that it did not see.

The centre of the eye [a, b] is c = a + floor(n / 2). The failing run next to the measured edge is the run of failing taps that ends at tap a - 1 for an eye cut above (b = 127, a > 0), and the run that starts at tap b + 1 for an eye cut below (a = 0, b < 127). Fm is its width in taps. It is truncated when it reaches tap 0 (cut above) or tap 127 (cut below), and the failing part may then be wider than Fm. The expected eye is E taps wide, and the sampling point s is:

=========================  ==================================================  ==================================
Eye                        E                                                   s
=========================  ==================================================  ==================================
not cut                    not used                                            c
cut above                  BIT_TAPS_MIN - Fm - 1                               max(c, min(127, a + floor((E - 1) / 2)))
cut below                  BIT_TAPS_MIN - Fm - 1                               min(c, max(0, b - floor((E - 1) / 2)))
Fm truncated               min(EYE_TAPS_MIN, BIT_TAPS_MIN - Fm - 1)            as above
=========================  ==================================================  ==================================

The constants are set in bf_bridge_pkg:

===================  =====  =======  ===================================================================
Constant             Lanes  Trigger  Derivation
===================  =====  =======  ===================================================================
BIT_TAPS_MIN         181    181      floor(5,000 ps / 27.5 ps), taps in one bit at the slowest tap
failing width (ns)   2.10   2.40     failing part of the input budget (1.74 and 2.04 ns) plus 0.36 ns
EYE_TAPS_MIN         105    94       floor((5.0 ns - failing width) / 27.5 ps)
===================  =====  =======  ===================================================================

The bit is counted at the slowest tap, where it has the fewest taps, and Fm covers the failing part to within one tap, so E = BIT_TAPS_MIN - Fm - 1 does not exceed the real eye at any tap in the budgeted range. A truncated Fm is only a lower bound of the failing part, so E is then also limited by the specification's failing width. That width adds 0.36 ns to the budget's failing part, the budget's allowance for eye edges found at the training's bit error ratio (0.16 ns) and for drift after training (0.20 ns). s never moves back toward the measured edge from c, and never past the cut end of the range.

The model (model/training.py) holds the rule, and its tests apply it to a lane whose failing parts [phi + 5 m, phi + 5 m + F) ns are sampled at tap k at time k t. For F from 1.74 to 2.10 ns (trigger 2.04 to 2.40 ns) in steps of 60 ps, t of 22.5, 25 and 27.5 ps and 801 skews phi over the bit, s is never nearer a failing part than c, so the new point never leaves less margin than the centre. On the budget's figures (F = 1.74 ns, t = 25 ps) s lies at least 0.71 ns from every failing part, against 0.35 ns for c, and the trained trigger's s (F = 2.04 ns) at least 0.56 ns, against 0.275 ns. The same tests show that a rule which takes a truncated failing run as measured and a bit of 200 taps leaves some trigger skews nearer the failing part than c. The interface document turns these distances into the margins of the input budgets.

Each stream also reports its margins, in taps, on both sides of s (LANE_MARGIN). A margin against a measured edge counts passing taps. A margin toward a cut end counts to the end of the expected eye and is marked as estimated, so it can exceed the taps that are left in the range.

=========================  ==========================================  ===========================================
Eye                        Low margin (toward tap 0)                   High margin (toward tap 127)
=========================  ==========================================  ===========================================
not cut                    s - a                                       b - s
cut above                  s - a                                       max(b, a + E - 1) - s, estimated
cut below                  s - min(0, b + 1 - E), estimated            b - s
=========================  ==========================================  ===========================================

A failed stream, a stream not yet searched and an untrained trigger report 0 on both sides. LANE bit 24 (eye at delay limit) is set when one of the two margins is estimated.

Trigger and capture start
~~~~~~~~~~~~~~~~~~~~~~~~~

The trigger decoder works on the aligned trigger stream, four bits per left cycle, with the rules of `Emission timeline`_. It registers the trigger bit's position p (0 to 3) within its aligned word in the cycle after that word, unless a capture is in progress or starting in that cycle. The replay writer decides the capture start in the same cycle and refuses a trigger that finds a capture there with NO_BUFFER, so the position changes only for a trigger that can start a capture. The lanes use L - p from that cycle on, so the lane word that reaches the replay writer three cycles after the trigger word starts with the bit sampled at the same instant as the trigger bit. That word is written as replay word 0. The position is held from the trigger bit until the capture ends.

When TRIGGER_TRAINED is set, the decoder ignores the trigger line while the side is untrained and for 280 left cycles after a training passes. These cover the pattern that the front end may still send after the training requests fall (`Fault handling`_) and up to 20 cycles from the pin to the decoder, and they end before the front end's earliest trigger.

The replay writer starts writing at once if, at the trigger bit, capture is enabled, both sides are trained with good clocks and a good FIFO, no capture is in progress and a grant is held. In indexed mode the trigger frame is decoded while the first words are written. When the frame is complete, the left side sends ACCEPT, or DROP with the first cause that applies in this order:

==============  ===========================================================================
Cause           Condition at the trigger bit, or for the frame
==============  ===========================================================================
DISABLED        CONTROL capture enable clear
SIDE_DOWN       a side untrained, its clock bad or the FIFO not good
TRIGGER_FRAME   parity error in the set index (indexed mode)
SET_RANGE       set index not below SEQUENCE_LENGTH (indexed mode)
NO_BUFFER       no grant held, or a capture in progress
==============  ===========================================================================

A dropped trigger stops the writing that it started, and its grant stays with the left side. In pulse mode the verdict is made at the trigger bit and the core gives the set. The side status sent with every ACCEPT and DROP holds left clock good (bit 0), right clock good (bit 1), FIFO good (bit 2) and trained (bit 3).

A capture ends with DONE after WINDOW x 4 words. It ends early with ABORT if, before that, a clock is reported bad (CLOCK_LOST), the FIFO faults (FIFO_FAULT) or the side is no longer trained (SIDE_RESET), checked in that order. A loss of the left clock resets the left domain instead, and the core reclaims the buffer (see `Replay buffer protocol`_). The trained state falls during a capture only together with a right clock fault or a FIFO fault, which come first in that order. ABORT therefore carries CLOCK_LOST only for the right clock, and no fault at the board ports gives it SIDE_RESET. SIDE_RESET reaches the back end from the core's reclaim after a left reset. The unit testbench tests/unit/replay_left drops the trained state alone to reach that branch of the writer.

Registers and status
~~~~~~~~~~~~~~~~~~~~

The capture logic takes these settings from the core-domain register file. Multi-bit settings are copied into the left domain through two-flop synchronizers and used only when two successive copies agree, so a setting changes between triggers and never mid-way.

====================  ======  ==============================================================
Setting               Bits    Use
====================  ======  ==============================================================
capture enable        1       triggers are captured only while set
trigger mode          1       0 indexed, 1 pulse
SEQUENCE_LENGTH       10      sets of the sequence, 1 to 1,023, and 0 for 1,024
WINDOW                11      window in units of 16 bits, 1 to 1,664
TRIGGER_TRAINED       1       the front end drives the pattern on the trigger
TRIGGER_TAP           7       trigger DELAYF tap when not trained
TRIGGER_OFFSET        7       trigger offset against left lane 0 in bits, signed, when not trained
training request      1       a change of this bit requests a training
====================  ======  ==============================================================

==================================  ==========================================================
Status                              Meaning
==================================  ==========================================================
trained                             the last training passed and nothing has faulted since
training                            a training is in progress
training failed                     the last training failed (sticky until the next one passes)
failing stream                      stream of the last failure (63 for the right-to-left FIFO)
left clock good, right clock good   monitor state of each side
FIFO good                           right-to-left FIFO running without fault
start-up count, left and right      start-up sequences run since the core reset, 16 bits each
drop count per cause                32 bits per cause, cause 0 counting played emissions
FIFO fault count                    right-to-left FIFO faults since the core reset, 16 bits
eye, sampling point and margins     per stream, from its last search (see `Sampling point`_)
protocol error                      sticky, set by a message that its state does not expect
==================================  ==========================================================
