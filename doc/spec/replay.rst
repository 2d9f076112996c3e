The replay buffers are two dual-clock block RAM areas, A and B, of 6,656 words of 144 bits each. Each buffer is 52 DP16KD: three groups of sixteen 2,048 x 9 blocks for words 0 to 6,143 and one group of four 512 x 36 blocks for words 6,144 to 6,655. Four groups keep the read select at eight sources, where thirteen groups of 512 x 36 blocks would need 26. The left domain writes them and the core domain reads them. The core owns both buffers and lends one at a time to the left side with a grant.

=======  =============================================================================
Bits     Replay word content
=======  =============================================================================
127:0    lane bits, channel c in bits 4c+3 to 4c, bit 4c earliest
128      marker, set in word 0 of a window
129      left clock good
130      right clock good
131      right-to-left FIFO good
143:132  0
=======  =============================================================================

Channels 0 to 15 are left lanes 0 to 15 and channels 16 to 31 are right lanes 0 to 15.

Messages
~~~~~~~~

=========================================  ==========  ===============================================================
Message                                    Direction   Meaning
=========================================  ==========  ===============================================================
GRANT(b)                                   core->left  buffer b may take the next accepted trigger
ACCEPT(b, window, set, mode)               left->core  a trigger was accepted and its capture into b has started
DROP(cause, set, mode)                     left->core  a trigger was refused
DONE(b)                                    left->core  the window in b is complete with both sides healthy
ABORT(b, cause)                            left->core  the capture into b stopped early
=========================================  ==========  ===============================================================

Core to left messages use the grant FIFO and left to core messages the event FIFO. Both FIFOs deliver in order. The event FIFO's pointers and storage are reset with the core domain only, so a left reset alone neither empties it nor loses an event written before the reset. The grant FIFO is emptied at both ends by a left reset: the left reset clears its read side, and the core clears its write side when it sees the reset. The left side also reaches the core as a synchronized level, left_reset.

Core side
~~~~~~~~~

Each buffer is FREE, GRANTED, CAPTURING, FULL or PLAYING in the core. The core grants a FREE buffer whenever the left side holds fewer than two grants, left_reset is not asserted, and no fetch into that buffer's bank is still running. The last condition keeps a late fetch for an earlier emission from writing the bank of a buffer that has been granted again (model counterexample M-2). ACCEPT(b) moves b from GRANTED to CAPTURING, numbers the emission, binds its window and set to b and starts the fetch of the set into bank b. DONE(b) moves b to FULL. ABORT(b) returns b to FREE and the emission gets a dropped frame with the cause. DROP numbers the emission and gives it a dropped frame. FULL buffers are played in the order of their ACCEPT, each when the previous playback has ended and its bank holds its set. A FULL buffer that is due to play while its set has not arrived, 8,192 core cycles or more after the fetch was requested, is freed and its emission dropped (SET_NOT_READY). Until then the serializer sends gap bits. In pulse mode a dropped trigger reports the next set of the sequence without taking it. PLAYING returns to FREE when the last word has been read.

When left_reset rises, the core clears the write side of the grant FIFO, waits four cycles so that the event FIFO's write pointer has settled, handles every event still in the event FIFO as above, and then returns every GRANTED buffer to FREE and every CAPTURING buffer to FREE with its emission dropped (SIDE_RESET). When left_reset falls, the core grants again. An earlier draft voided stale grants with a REARM message instead, which fails when the left side is reset a second time before it reads the REARM (model counterexample M-1).

Any other message in a state is a protocol error. It sets a sticky status bit and the message is ignored.

Left side
~~~~~~~~~

The left side keeps a queue of at most two granted buffers. On a trigger it sends DROP with the first cause that applies (DISABLED, SIDE_DOWN, TRIGGER_FRAME, SET_RANGE, NO_BUFFER), else it takes the oldest grant, sends ACCEPT and writes the window. A trigger during a capture is refused with NO_BUFFER. It sends DONE when the last word is written, or ABORT with CLOCK_LOST, FIFO_FAULT or SIDE_RESET if a side fails first. The core reads an event in every cycle, so the 16-deep event FIFO fills only while the core is in reset, when the left side is reset too. A trigger that finds the event FIFO full all the same sets a sticky overflow flag and gets no number.

Resets
~~~~~~

A core reset resets the left and right domains with it, so both FIFOs and both ends start empty together, and the core comes out of reset seeing left_reset asserted. A left reset alone loses the left side's grants and any capture in progress, which the core reclaims as above. A right reset alone makes the right side unhealthy, which the left side sees through the right clock state, so an ongoing capture ends in ABORT(b) and later triggers are refused with SIDE_DOWN until retraining. A right cable pull ends the capture with CLOCK_LOST or FIFO_FAULT, whichever the left side sees first.

The protocol is model-checked in Murphi (model/murphi/replay.m). The model's size, run time, what it leaves out and the testbench cases drawn from its counterexamples are in `Model`_.
