# Formal check of the trigger position

The trigger decoder (bf_trigger_rx) registers the position of a trigger bit within its aligned word in the cycle after it decodes that word, and the replay writer (bf_replay_left) decides in that hit cycle whether the trigger starts a capture. The lane aligner uses the position from the hit cycle on, so the position must be that of the starting trigger and must not change until the capture ends. The decoder's hold input is driven from capture_next, the capture state that the writer takes in the next cycle, so a new position is taken exactly when the hit cycle is free to start a capture.

formal_trigger_hold.sv connects the two modules as bf_top does and leaves every other input free in every cycle: the aligned trigger word, pulse_mode, mute, capture_enable, the side good flags, trained, sequence_length, window, lanes, the grant FIFO outputs and event_full. The decoder's frame outputs drive the writer. Reset is asserted in the first cycle and is free after it. A shadow copy of the decode in the wrapper finds the trigger bit of each word from the stream alone and gives the expected position, so the design's own position register is never the reference.

| Property | Assertion | Statement |
|---|---|---|
| P1 | position_at_start | In the hit cycle of a trigger that starts a capture (hit_start), position equals the position of that trigger bit within its word. |
| P2 | position_held | In every later cycle while capturing stays high, position keeps that value, whether the capture ends at its last row, by an abort or by a dropping frame. |

Because the stream and the mode are free, the properties hold for every trigger position and spacing in indexed and pulse mode, and across a change of mode between words. The induction needs the shadow counters and hit tied to the decoder's own (zeros, remaining, hit), so these are asserted too, together with the ranges of the counters and at most one trigger bit per word.

## Tasks

| Task | Mode | Engine | Depth | Expected | Time |
|---|---|---|---|---|---|
| prove | k-induction | smtbmc yices | 12, induction closes at 3 | PASS | 1 s |
| prove_pdr | prove | abc pdr | unbounded | PASS | 1 s |
| cover | cover | smtbmc yices | 40 | every cover reached | 2 s |
| old_hold_start | bmc, hold from capturing, P2 removed | smtbmc yices | 16 | FAIL on position_at_start | 1 s |
| old_hold_held | bmc, hold from capturing, P1 removed | smtbmc yices | 16 | FAIL on position_held | 1 s |

Both proofs are unbounded and restrict no input beyond the first reset, so the window takes any value. The times are wall-clock times on the build machine, and the whole script takes about 5 s.

The covers show that the cases the proof depends on are reachable: a start at each of the four positions in each mode, a trigger at another position decoded in the hit cycle of a starting trigger, a trigger at another position during a capture, and a start at a new position in the cycle after a capture ends at its last row (step 9), by an abort (step 6) or by a dropping frame (step 7).

## Running

run.sh runs every task with sby from this folder and writes into $BUILD/formal, or into the folder given as its argument. It exits non-zero unless prove, prove_pdr and cover report PASS and each old_hold task reports FAIL on its own assertion with a trace. A missing tool, an error, an undecided proof and a time-out (300 s per task) all count as failures. The RTL is read with read_slang, because the built-in parser does not accept the package import inside a module.

## Hold from the decode cycle

The old_hold tasks drive hold from capturing, the capture state of the decode cycle, which differs from the hit-cycle decision whenever the capture state changes between the two cycles. yices gives these traces:

- old_hold_held: in pulse mode a trigger bit at position 0 starts a capture, and a second trigger bit 6 bits later, at position 2 of the next word, is decoded in the hit cycle of the first. capturing is still low in that cycle, so the position moves to 2 while the first capture runs.
- old_hold_start: in indexed mode a trigger bit at position 2 starts a capture, mute in its hit cycle cuts the frame, and the side flags fall in the first write cycle, which aborts the capture. A trigger bit at position 3, 13 bits after the first, is decoded in that abort cycle while capturing is still high, so the position stays 2 and the next cycle starts a capture from the grant that is still held.

## Limits

The lane aligner is not part of the check, so the lane words that are written are left to the benches that compare captured emissions with the model. The aligned trigger word does not depend on the position, so a free stream covers every word that the aligner can deliver. The settings and mute are free in every cycle, which includes sequences that the training's stable copies never produce.
