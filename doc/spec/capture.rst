Each side of the board has its own capture side: sixteen LVDS lanes, each through a DELAYF and an IDDRX2F, and the forwarded clock through ECLKSYNCB to the edge clock (100 MHz) and CLKDIVF to the word clock (50 MHz). The IDDRX2F hands over four bits per word clock, Q0 earliest. The left side also samples the trigger pin through its own DELAYF and IDDRX2F, so the trigger is handled as a seventeenth left lane. A side is held in reset while its clock monitor reports the clock lost and during a core reset (see `Clock monitors`_). The right side's 64-bit lane word crosses into the left domain through the right-to-left FIFO. In the left domain every lane and the trigger pass through the aligner, which brings them to one latency, and the trigger decoder finds each trigger bit in the aligned trigger stream. The replay writer then writes the aligned lanes into the granted replay buffer, one 144-bit word per left cycle.

Lane numbers used below are 0 to 15 for the left lanes, 16 to 31 for the right lanes (channels 16 to 31) and 32 for the trigger.

Right-to-left FIFO
~~~~~~~~~~~~~~~~~~

The FIFO is 8 words deep. Each word holds the 64 right lane bits and a 2-bit lap count of the write pointer, and the write pointer crosses into the left domain Gray-coded through a two-flop synchronizer. The left side runs the FIFO with a level (run) that crosses into the right domain through a two-flop synchronizer, and the right side returns its writing state the same way.

When run is raised, the right side starts at slot 0 and writes one word on every right cycle. The left side waits until the synchronized write pointer shows the first write and reads from that cycle on, one word per left cycle, without looking at the fill level. The synchronizer and the start decision take 2 to 4 left cycles, so the FIFO holds 3 to 5 words when reading starts and stays near half full. The 4 and 5 come from a synchronizer flop that resolves late, so a two-state simulation always starts at 3 words unless it forces that case. Once reading has started the FIFO must absorb at least one word period (20 ns) of drift between the sides in either direction. The reader compares the lap count of every word that it reads with its own. A word from the previous lap is an underflow and a word from the next lap is an overflow. Either one clears the FIFO's good state, which is a side fault (cause FIFO_FAULT), and the FIFO stays stopped until the next training restarts it. Run is lowered while the right side is not clocked, and it is raised again only after the right side has reported that it stopped writing, so both pointers start from slot 0 together.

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

#. The trained state is cleared, the right-to-left FIFO is stopped and restarted, and both training request outputs (left_train and right_train) are raised.
#. After 4,096 left cycles (82 us, for the front end to start the pattern) each stream's eye is found in turn, lanes 0 to 31 and then the trigger if it is trained. The stream's DELAYF is loaded with tap 0 and moved up one tap at a time through taps 0 to 127. At each tap, 8 words are skipped while the delay settles and the self-synchronizing PRBS check (every bit against the XOR of the bits 6 and 7 before it) runs over the next 128 words (512 bits). A tap passes if no bit fails. The longest run of passing taps is the eye, and the DELAYF is loaded and moved to its centre, start + floor(length / 2). An eye shorter than 4 taps fails the training.
#. Each stream's offset is measured against left lane 0. The last 7 bits of both are taken in one cycle, and a PRBS generator started from lane 0's bits is stepped until it matches the other stream's bits. The number of steps s (0 to 126) gives the offset d = -s modulo 127, so the setting is L = (M + 12 + s) mod 127 for a lane and (M + s) mod 127 for the trigger. A stream that never matches, or a setting outside its range, fails the training.
#. The settings are loaded into the aligner, the training requests are lowered and the trained state is set.

When the trigger is not trained, its DELAYF is loaded with the TRIGGER_TAP register and its setting is M - TRIGGER_OFFSET, where TRIGGER_OFFSET is the trigger's offset against left lane 0 in the same sense as d. A failed training leaves the side untrained and is retried after 2^20 left cycles (21 ms). A host request kept from the failed training also waits for that retry.

================================  ===============================  ====================================
Step                              Left cycles                      Time at 50 MHz
================================  ===============================  ====================================
FIFO restart                      about 20                         0.4 us
pattern wait                      4,096                            82 us
eye search, per stream            128 x 138 + 2 x centre tap       about 0.36 ms
eye search, 33 streams            about 587,000                    11.7 ms
offset measurement, per stream    at most 130                      2.6 us
================================  ===============================  ====================================

The DELAYF controls of both sides are driven from left-domain registers. A DELAYF has no clock of its own, and the words captured while its tap moves fall in the settle time.

A DELAYF tap is about 25 ps (an assumed figure from the device data sheet), so the 128 taps cover 3.2 ns of the 5 ns bit. Lanes are swept one at a time to keep the per-lane logic to a PRBS history and a delay setting, which costs about 12 ms of training after each clock return.

Trigger and capture start
~~~~~~~~~~~~~~~~~~~~~~~~~

The trigger decoder works on the aligned trigger stream, four bits per left cycle, with the rules of `Emission timeline`_. It registers the trigger bit's position p (0 to 3) within its aligned word in the cycle after that word. The lanes use L - p from that cycle on, so the lane word that reaches the replay writer three cycles after the trigger word starts with the bit sampled at the same instant as the trigger bit. That word is written as replay word 0. The position is held from the trigger bit until the capture ends.

When TRIGGER_TRAINED is set, the decoder ignores the trigger line while the side is untrained and for 511 left cycles (10 us) after a training passes, because the front end may still be sending the pattern on it. The front end must stop the pattern within that time after the training requests fall.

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
protocol error                      sticky, set by a message that its state does not expect
==================================  ==========================================================
