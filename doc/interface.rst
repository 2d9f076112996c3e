Board interface
===============

Top-level ports
---------------

The top level is ``bf_top``. Differential ports are named by their true (P) pin only, as the ECP5 flow infers the complement pin from the I/O standard. Pin numbers are in the Pin and bank plan document (doc/pinplan.rst).

==================  =====  =========  ====  ==========================================
Port                Dir    Standard   Bank  Use
==================  =====  =========  ====  ==========================================
osc_clk             in     LVCMOS33   0     25 MHz board oscillator, PLL reference
reset_n             in     LVCMOS33   1     reset button, active low
led[3:0]            out    LVCMOS33   1     status LEDs
left_clk            in     LVDS25     6     left forwarded clock, 100 MHz, PCLKT6_0
left_lane[15:0]     in     LVDS25     6     left modulator lanes, 200 Mb/s DDR
trigger             in     LVCMOS25   6     emission trigger, 200 Mb/s, sampled with the left lanes
left_train          out    LVCMOS25   6     training request to the left front-end cable
right_clk           in     LVDS25     3     right forwarded clock, 100 MHz, PCLKT3_0
right_lane[15:0]    in     LVDS25     3     right modulator lanes, 200 Mb/s DDR
right_train         out    LVCMOS25   3     training request to the right front-end cable
link_clk            out    LVDS25     7     output link clock, 200 MHz
link_data[3:0]      out    LVDS25     7     output link, one pair per beam, 400 Mb/s DDR
usb_clk             in     LVCMOS33   0     USB FIFO bridge clock, 60 MHz
usb_data[7:0]       inout  LVCMOS33   0     USB FIFO data
usb_rxf_n           in     LVCMOS33   0     receive FIFO not empty, active low
usb_txe_n           in     LVCMOS33   0     transmit FIFO not full, active low
usb_rd_n            out    LVCMOS33   0     read strobe, active low
usb_wr_n            out    LVCMOS33   0     write strobe, active low
usb_oe_n            out    LVCMOS33   0     data output enable of the bridge, active low
usb_siwu_n          out    LVCMOS33   0     send immediate, active low, held high
hram_ck             out    LVCMOS33   1     HyperRAM clock, 100 MHz
hram_cs_n           out    LVCMOS33   1     HyperRAM chip select
hram_reset_n        out    LVCMOS33   1     HyperRAM reset
hram_rwds           inout  LVCMOS33   1     HyperRAM read-write data strobe
hram_dq[7:0]        inout  LVCMOS33   1     HyperRAM data
==================  =====  =========  ====  ==========================================

HyperRAM layout
---------------

The 64-Mbit HyperRAM is addressed here in bytes, 0x000000 to 0x7FFFFF, and transferred in 16-bit little-endian words. The lower 2 MiB hold 1,024 parameter sets of 2,048 bytes, set s at byte address s x 2,048. The upper 6 MiB, 0x200000 to 0x7FFFFF, are the trace region.

Parameter set
~~~~~~~~~~~~~

A set is four beam blocks of 512 bytes, beam b at offset b x 512. Multi-byte fields are little-endian, and signed fields are in two's complement of their stated width. A beam block contains:

======  =====  ==========================================================================
Offset  Bytes  Content
======  =====  ==========================================================================
0       4      transmit rate, bits 16:0 (65,536 is 1.0), other bits 0, and 0 for a source beam
4       2      transmit phase, 16 bits, 0 for a source beam
6       2      set index, bits 9:0 (checked against the index asked for in beam block 0 only), other bits 0
8       384    32 start entries of 12 bytes, in start order
392     64     32 apodization entries of 2 bytes, channel c at offset 392 + 2c
456     2      transmit model, bits 1:0 (0 plane wave, 1 source behind, 2 source in front, 3 not valid), other bits 0
458     4      E0, bits 19:0, signed, other bits 0
462     4      D0, bits 19:0, signed, other bits 0
466     4      K0, bits 19:0, signed, other bits 0
470     4      K_j, bits 19:0, signed, other bits 0
474     2      n_j, bits 14:0, other bits 0
476     2      w_j, bits 11:0, other bits 0
478     2      image-point lag that the set was compiled for, 1,536
480     32     0
======  =====  ==========================================================================

A start entry is a 96-bit little-endian value:

======  ==========================================================
Bits    Field
======  ==========================================================
14:0    start step n0, counted from the marker (n0 >= 1,536)
19:15   channel
35:20   S0 = u0 + v0, unsigned
55:36   G0, signed
73:56   D0, unsigned
87:74   K0, signed
95:88   0
======  ==========================================================

Start steps strictly increase through the 32 entries of a beam, and every channel appears once. An apodization entry holds Ec (aperture entry range in units of L) in bits 12:0 and the channel disable flag in bit 15.

Bytes 456 to 477 hold the beam's transmit model and the state that its transmit-term generator loads for rho = 0, for every model. For a plane wave E0 = phase - 65,536, D0 = rate and K0 = rate - 65,536. For a source E0, D0 and K0 are the generator's E, D and K at rho = 0, with K in the shrinking form for a source in front and in the growing form for a source behind. K_j, n_j and w_j are the growing-form K at rho_j, the step and the width of the jump of a source in front, and 0 otherwise. The values and the rules that they meet are given in the specification (Transmit-term generator, and Geometry compiler in the model section).

Bytes 478 and 479 of every beam block hold the image-point lag A that the set was compiled for, because the start steps and n_j count from the marker and hold for that lag alone. The fetch compares the lag of all four blocks with the core's A = 1,536, and a set that differs in any block drops its emission with SET_INVALID, as a wrong index field does. A set of the second release has 0 there.

Trace region
~~~~~~~~~~~~

A trace record is 64 bits, stored as four little-endian 16-bit words at consecutive addresses from 0x200000. One record is written per decimated sample of an emission while a trace runs (6.25 M records per second, 50 MB/s), for the channel that TRACE_CONTROL selects.

======  ==========================================================
Bits    Field
======  ==========================================================
10:0    decimator output of the channel in beam 0
21:11   decimator output of the channel in beam 1
32:22   decimator output of the channel in beam 2
43:33   decimator output of the channel in beam 3
59:44   sample index j within the emission
63:60   emission number, bits 3:0
======  ==========================================================

Register map
------------

Registers are 32 bits wide at byte addresses in the core domain. An address that is not a multiple of 4 is not in the register map. Reserved bits read as 0 and are ignored on write. Counters wrap.

=======  ===============  ======  ==================================================================================
Address  Name             Access  Content
=======  ===============  ======  ==================================================================================
0x000    ID               RO      0x50424631
0x004    VERSION          RO      design version, 0x00020000 for this release
0x008    CONTROL          RW      0 CAPTURE_ENABLE, 1 TRIGGER_MODE (0 indexed, 1 pulse), 2 TRIGGER_TRAINED, reset value 0x00000000
0x00C    WINDOW           RW      10:0 window length in units of 16 bits, 92 to 1,664 (other values act as the nearest limit), reset value 1,664, reads back the value written
0x010    SEQUENCE         RW      10:0 SEQUENCE_LENGTH, 1 to 1,024 (other values act as the nearest limit), reset value 1, reads back the value written
0x014    TRIGGER          RW      6:0 TRIGGER_TAP (DELAYF tap), 14:8 TRIGGER_OFFSET (bits against left lane 0, signed), both used when TRIGGER_TRAINED is 0, reset value 0x00000000
0x018    COMMAND          WO      0 request training on both sides, 8 soft reset core, 9 soft reset link, 10 soft reset hram, 11 soft reset usb (each bit acts once per write of 1), reads 0
0x01C    STATUS           RO      1:0 left state, 3:2 right state (0 clock not good, 1 clock good and not trained, 2 training, 3 trained, the last two common to both sides), 4 left clock good, 5 right clock good, 6 buffer A busy and 7 buffer B busy (not free: granted, capturing, full or playing), 8 protocol error (sticky), 9 fetch error (sticky), 10 trace running, 11 link frame lost (sticky), 12 eye at delay limit, 13 training failed, 21:16 failing stream (0 to 32, 63 for the right-to-left FIFO)
0x020    EMISSIONS        RO      emissions whose frame record has been issued (a played emission's record is issued when its playback starts, and records leave in number order)
0x024    PLAYED           RO      emissions played, counted when their frame record is issued, as EMISSIONS
0x028    STARTUPS         RO      15:0 left start-up sequences, 31:16 right start-up sequences
0x02C    TRAINING         RW      2:0 CHECK, 8 x 2^CHECK check words per tap (5 to 7 act as 4), reset value 4
0x030    FIFO_FAULTS      RO      15:0 right-to-left FIFO faults since the core reset, during a capture or not
0x040    DROPS            RO      ten counters at 0x040 + 4 (cause - 1), causes 1 to 10 of the fault table
0x080    TRACE_CONTROL    RW      0 ARM (the trace starts with the next played emission), 1 STOP, 12:8 channel
0x084    TRACE_FILL       RO      records written since ARM
0x088    TRACE_STATUS     RO      0 running, 1 full, 2 read-ahead (sticky, cleared by ARM)
0x100    LANE             RO      33 words at 0x100 + 4 i: lane i (0 to 15 left, 16 to 31 right, 32 trigger): 6:0 DELAYF tap (sampling point), 14:8 aligner setting L in bits, 23:16 eye width in taps (0 to 128), 24 eye at delay limit
0x200    LANE_MARGIN      RO      33 words at 0x200 + 4 i, lane i as in LANE: 7:0 margin toward tap 0 in taps, 15:8 margin toward tap 127 in taps, 16 low margin estimated (eye cut below), 17 high margin estimated (eye cut above)
=======  ===============  ======  ==================================================================================

Link frame lost is set when the output link's queue of 16 frame records is full and a record arrives, and it stays set until a core reset. The record is dropped whole. Its header is never sent and the samples of a played emission are discarded as well, so the back end sees a gap in the emission numbers and no partial frame.

The LANE and LANE_MARGIN words are left-domain values that reach the register file through two-flop synchronizers. They change only while a training runs and return to their reset values at a reset of the left domain, so a read while the side state is training can return a field that is changing. The tap, the eye width and the margins are those of the stream's last search. Until a stream has been searched they read 0. A trigger that is not trained (TRIGGER_TRAINED clear) shows TRIGGER_TAP, an eye width of 0 and margins of 0. A stream whose eye was shorter than 4 taps shows that width, tap 0 and margins of 0, because the failed training leaves its DELAYF loaded at tap 0. The aligner setting (bits 14:8) reads 8 from a reset of the left domain until the stream's offset measurement passes, and it changes only then, so a stream that fails the measurement keeps its previous setting. Lane 0, the reference, is set when the eye search ends, and an untrained trigger when the lanes' measurements have passed. Bit 24 is set when the stream's eye starts at tap 0 or ends at tap 127 but not both, and it is clear for an eye of all 128 taps, a failed stream and an untrained trigger. STATUS bit 12 is set when the last training searched at least one such stream, and it is cleared when a training starts. Neither bit fails the training. A training takes CHECK from TRAINING at the end of its pattern wait, so a write during an eye search reaches only the next training.

The tap is the sampling point of the specification (Capture, training and alignment, Sampling point). It is the centre of the eye when bit 24 is clear. When bit 24 is set it lies at the centre or beyond it, on the side of the cut end. LANE_MARGIN gives the distance in taps from the tap to each end of the eye. A margin toward a measured edge counts to the last passing tap on that side. The margin toward the cut end counts to the end of the expected eye, and its flag (bit 16 or 17) is set, so that margin can exceed the taps left in the range. Bits 16 and 17 are never set together, and bit 24 of LANE is set exactly when one of them is. The margins are taps of the DELAYF, which is budgeted at 25 ps plus or minus 10 %.

FIFO_FAULTS counts every fault of the right-to-left FIFO, whether a capture is in progress or not. A fault during a capture is also counted in DROPS under FIFO_FAULT when its emission is dropped. The count wraps, and it is cleared by a core reset and by the board reset.

STATUS bit 13 is set when a training fails and stays set until a training passes, and bits 21:16 then give the stream that failed it. Both come from the left side through two-flop synchronizers, bit by bit, so a read within two core cycles of a failure can show the flag with a stream number whose bits are still changing. A second read gives the settled number.

A register write takes effect in the core cycle after its acknowledge. Settings that an emission uses (WINDOW, SEQUENCE, TRIGGER_MODE) are taken at each trigger, so a write during a capture or a playback reaches only later triggers. A write to CONTROL.CAPTURE_ENABLE or CONTROL.TRIGGER_MODE during a trigger's sampling reaches the trigger either before or after the write, and the order is free. TRIGGER and CONTROL.TRIGGER_TRAINED are used only by a training, so a write to them takes effect at the next training.

Host protocol
-------------

The host talks to the board through the USB FIFO bridge in its synchronous 245 FIFO mode, as a stream of commands, each answered by one reply in order. Multi-byte fields are little-endian.

======  ==============  =====================================================================  ===========================================
Opcode  Command         Bytes after the opcode                                                 Reply
======  ==============  =====================================================================  ===========================================
0x10    register write  address (2), data (4)                                                  0x90, status (1)
0x11    register read   address (2)                                                            0x91, status (1), data (4)
0x20    HyperRAM write  byte address (3, even), count of words (2), then 2 x count data bytes  0xA0, status (1)
0x21    HyperRAM read   byte address (3, even), count of words (2)                             0xA1, status (1), then 2 x count data bytes
other                                                                                          0xFF, the opcode, and the byte is discarded
======  ==============  =====================================================================  ===========================================

Status is 0 for success, 1 for an address out of range (the command is not carried out), 2 for a count of 0 or above 4,096, and 3 for a HyperRAM command that a reset of the HyperRAM domain ends after the command was taken. Such a write may have written part of its words, and such a read sends zero bytes for the rest of its data so that the reply keeps its length. A HyperRAM command that arrives while that domain is in reset or in its start-up waits until the controller can carry it out. A HyperRAM write reply is sent when the last word is in the HyperRAM.

HyperRAM access from the parameter fetch, the trace writer and the host is arbitrated in that order of priority, a burst at a time. A host write into the set that a fetch is reading is held until that fetch ends, so the emission uses the set as it was when its fetch started. A host read of a trace address at or above the trace write pointer while a trace runs returns what the HyperRAM holds there and sets TRACE_STATUS.read-ahead. A host write into the trace region while a trace runs is refused with status 1, and so is a write of which any word falls in the region.

Concurrent requests
-------------------

The host's commands are carried out one at a time and in order, so two host requests never meet. A host request can still meet the work that the board does on its own: triggers, playback, parameter fetches, the trace and the output link. The outcome of every such meeting is given below. Where the table says that the order is free, either outcome can be seen and both are correct.

.. csv-table::
   :header: Requests that meet, Outcome
   :widths: 32, 68

   "parameter fetch, trace writer and host on the HyperRAM", "The fetch reader goes first, then the trace writer, then the host agent. The choice is made when the controller is idle, and the chosen client keeps it for exactly one burst of up to 64 words, so a burst that has started is never cut. A host burst waits as long as the fetch or the trace has a request."
   "host write into the set that a fetch is reading", "A host burst that overlaps the set's 1,024 words waits until the fetch has read its last burst. A burst that was already waiting for the controller when the fetch started is withdrawn and asks again after the fetch, and only a burst granted in or before the cycle in which the fetch starts is written ahead of it, so the emission uses the set as it was when its fetch started."
   "host write into a set whose emission has been accepted but not yet fetched", "The fetch reads the set as the HyperRAM holds it when the fetch runs. The fetch is requested when the emission is accepted, or up to 1,616 core cycles later while its bank still serves the previous playback of the same buffer, and it then takes about 21 us. A host write that lands before the fetch starts reaches the emission."
   "host read of a set that is being fetched", "The read returns what the HyperRAM holds, which is what the fetch reads. The order of the host's bursts against the fetch's bursts is free."
   "host read of the trace region while a trace runs", "The read returns what the HyperRAM holds. TRACE_STATUS.read-ahead is set when a burst reaches a word at or above the trace writer's pointer as it stood when the burst asked for the controller. The trace writer has priority, so the flagged words can already hold trace records when they are read. Records still in the trace FIFO are not in the HyperRAM until the writer's next burst or its flush."
   "host write into the trace region and a trace", "A write command of which any word falls in the trace region is refused with status 1 when the HyperRAM domain sees the trace running (from ARM until the trace stops), and its data bytes are discarded. A write that ended before ARM is kept, and the trace overwrites it."
   "ARM while a trace runs or while records are still queued", "The trace restarts. TRACE_FILL, full and read-ahead are cleared at once, the record being queued is cut, and the writer flushes what it holds before it moves its pointer back to the start of the region. The new trace starts with the next sample 0."
   "TRACE_CONTROL channel written while a trace runs", "Every record after the write carries the new channel. The record has no channel field, so the trace does not show where the channel changed."
   "register write and a trigger", "CONTROL, WINDOW and SEQUENCE reach the left side as one set of values, taken when two successive synchronized copies agree. A trigger uses the capture enable, trigger mode and window held at its trigger bit and, in indexed mode, the sequence length held when its index frame ends. In pulse mode the core counts the set when the accept arrives, with the SEQUENCE value of that moment. A write within a few cycles of these points reaches the trigger or the next one, and the order is free."
   "register write and a capture or playback", "The window, set index and emission number of an emission are bound to its buffer when it is accepted, so a later write never reaches an emission that has been accepted."
   "TRIGGER or CONTROL.TRIGGER_TRAINED written while the side is trained", "TRIGGER_TAP, TRIGGER_OFFSET and TRIGGER_TRAINED are used only by a training, so a write while the side is trained takes effect at the next training."
   "training request (COMMAND bit 0) during a capture or a training", "The request is kept, and one more training starts once the capture or the running training has ended. Several requests in that time give one training. If the running training fails, the kept request waits for the retry 21 ms later. A request during the wait after a failed training starts the next attempt at once."
   "training request (COMMAND bit 0) right after a right-to-left FIFO fault or during a right clock loss", "The training starts at once and takes the same FIFO start as the automatic retraining: it waits until the right writer has stopped and the right clock is good, then starts the FIFO. From the start of the training the FIFO must run within FIFO_START_LIMIT (655.36 us), which covers the right side's restart after a clock loss (about 329 us). If it does, the training goes on and the FIFO start does not fail it. Otherwise the training fails on stream 63 and is retried 21 ms later."
   "trigger while both buffers are taken or during a capture", "The trigger is dropped with cause NO_BUFFER. It gets an emission number and a dropped frame."
   "frame record and a full link queue", "The record is dropped whole and STATUS.link frame lost is set (see `Register map`_)."
   "register read of a counter or status while it changes", "The register file answers in one core cycle, so every 32-bit value is read whole. The LANE and LANE_MARGIN words can change while the side is training (see `Register map`_)."
   "COMMAND soft reset of the core and traffic", "The capture and playback in progress are lost and both sides are reset and train again. The output link keeps running and the back end keeps its lock. The slot FIFO is emptied at both ends, so the frame in flight is cut at a slot boundary without a CRC error, and idle slots follow until the core makes slots again. EMISSIONS restarts at 0. The register file, its settings, the fetch unit and the trace are not in this reset. A fetch in progress goes on into its bank and holds back the grant of that buffer until it ends, a trace goes on with the samples of later emissions, and a register access is carried out at once. STATUS.protocol error and link frame lost are cleared, STATUS.fetch error is not. DROPS and PLAYED are cleared by a sweep of 16 core cycles after the reset ends, so a read in those cycles can return the old count of a cause that the sweep has not reached."
   "COMMAND soft reset of the link and traffic", "The reset takes effect at the end of the slot on the pairs, whether the request falls in the sync bits, in the header or data of a frame slot or in an idle slot. That slot reaches the back end whole, followed by ones until link_clk stops, so no slot is cut and none has a CRC error. The slots in the slot FIFO and those that the core makes until the FIFO leaves reset are lost, so the frame in flight loses header words or samples at a slot boundary. After the restart the pairs carry ones and then idle slots from the first link cycle until a slot is ready, and the back end must find the slot boundary again. A request during the link's own reset is taken at the end of the first slot after it. The specification (section Output link) gives the cycles and the number of ones."
   "COMMAND soft reset of the HyperRAM domain and traffic", "A fetch in progress fails, which sets STATUS.fetch error and drops its emission with SET_NOT_READY. The trace stops without setting full. A host HyperRAM command in progress ends with status 3. A HyperRAM command that arrives during the reset or the controller's start-up (160 us) waits and is then carried out."
   "COMMAND soft reset of the usb domain and traffic", "The parser, its queues and the host HyperRAM agent are cleared and the reply of the command in progress is lost, which can be the reply of the reset command itself. The next command is parsed normally."

Interface timing
----------------

Every external interface is budgeted below at the pins of the FPGA. A figure marked "assumed" is taken from no document and must be replaced by the figure of the board, the cable or the device at the other end. The ECP5 figures come from the GDDRX2_RX.ECLK.Centered and GDDRX2_TX.Aligned examples in the timing analysis section of ECP5 and ECP5-5G High-Speed I/O Interface, which quote the ECP5 and ECP5-5G Family Data Sheet (section External Switching Characteristics) at a 400 MHz edge clock. They are used unchanged at the slower edge clocks here and must be checked against the data sheet for speed grade 8. The DELAYF tap of 25 ps is assumed, as in the specification. None of these budgets has been compared with routed delays or measured on a board.

LVDS input lanes
~~~~~~~~~~~~~~~~

Each of the 32 lanes carries 200 Mb/s, so the unit interval is 5.0 ns. The lane passes a DELAYF and an IDDRX2F clocked by the forwarded 100 MHz clock of its side through ECLKSYNCB. Training moves each DELAYF to the centre of the longest run of error-free taps, so the static skew of a lane against its clock (transmitter, board, input buffers and edge clock tree) leaves the budget. The forwarded clocks themselves are not delayed.

=========================================================================  ========  ==============================================
Contributor                                                                ns        Source
=========================================================================  ========  ==============================================
unit interval                                                              5.000     200 Mb/s
transmitter data jitter and duty-cycle error, peak to peak                 0.500     assumed
forwarded clock jitter and duty-cycle error, peak to peak                  0.300     assumed
intersymbol interference and crosstalk of cable and board                  0.300     assumed
IDDRX2F setup and hold (0.320 ns each)                                     0.640     High-Speed I/O Interface, GDDRX2_RX.ECLK.Centered
static skew of lane against clock                                          0         removed by training
DELAYF step, one tap                                                       0.025     assumed tap
eye edges found at a bit error ratio near 1/512 (2 x 3.9 x 20 ps rms)      0.160     assumed rms jitter
drift of lane against clock path after training                            0.200     assumed
total                                                                      2.125
margin, both sides together                                                2.875     1.44 ns each side of the sampling point
=========================================================================  ========  ==============================================

The table holds while the eye lies inside the delay range. The DELAYF covers 128 taps, 3.2 ns, which is less than the unit interval. The part of the bit that fails during training (jitter, interference, setup and hold) is 1.74 ns wide. Where the static skew puts that failing part inside the delay range, the longest passing run touches tap 0 or tap 127, and only its edge at the failing part is measured. Training reports such a lane in bit 24 of its LANE word and in STATUS bit 12 (eye at delay limit), but it does not fail it. Because the range is shorter than the bit, this is most lanes. The centre of such a run can lie as close as 0.35 ns to the failing part that the training saw, which leaves about 0.06 ns on that side after the jitter tail beyond the measured edge (0.08 ns, half the bit error ratio allowance), the drift (0.20 ns) and half a tap (0.0125 ns).

Training therefore moves the sampling point of a cut eye away from the seen failing part, toward the middle of the eye that continues past the cut end (specification, Capture, training and alignment, Sampling point). The move is limited by the taps in one bit at the slowest tap (181 at 27.5 ps) less the measured failing width, or, where the failing run is truncated by the range, by the eye that the specification's failing width of 2.10 ns leaves (105 taps). On a lane model with the budget's figures (a failing part of 1.74 ns and a tap of 25 ps) the sampling point then lies at least 0.71 ns from every failing part at every static skew. After the jitter tail, the drift and half a tap, a cut lane keeps at least 0.42 ns on its worse side, which meets the target of 0.40 ns, against about 0.06 ns at the centre of the run. For failing parts from 1.74 to 2.10 ns and taps from 22.5 to 27.5 ps the moved point never lies nearer a failing part than the centre of the run. LANE_MARGIN reports the margin on each side in taps, the one toward the cut end estimated from the expected eye. A lane that is not flagged keeps the margin of the table. The table assumes the reset value of TRAINING (CHECK 4). A shorter check finds the eye edges at a higher bit error ratio (1/32 at CHECK 0), so the width that it reports includes more of the jitter.

Trigger input
~~~~~~~~~~~~~

The trigger is a single-ended LVCMOS25 input at 200 Mb/s on the left edge clock, with its own DELAYF and IDDRX2F. When the front end drives the training pattern on it (TRIGGER_TRAINED set), it is trained like a lane. Otherwise its tap is the host's TRIGGER_TAP, and the static skew against the left forwarded clock stays in the budget.

=========================================================================  ========  ============  ==============================================
Contributor                                                                Trained   Not trained   Source
=========================================================================  ========  ============  ==============================================
unit interval                                                              5.000     5.000         200 Mb/s
transmitter jitter, peak to peak                                           0.500     0.500         assumed
forwarded clock jitter and duty-cycle error                                0.300     0.300         assumed
cable and board, single-ended edges of 1 ns and crosstalk                  0.600     0.600         assumed
IDDRX2F setup and hold                                                     0.640     0.640         High-Speed I/O Interface, GDDRX2_RX.ECLK.Centered
static skew against the left clock, peak to peak                           0         2.600         assumed
DELAYF step                                                                0.025     0.025         assumed tap
bit error ratio of the training                                            0.160     0             assumed rms jitter
drift after training or after TRIGGER_TAP is set                           0.200     0.200         assumed
total                                                                      2.425     4.865
margin, both sides together                                                2.575     0.135
=========================================================================  ========  ============  ==============================================

The trained column holds while the eye lies inside the delay range. A trained trigger whose eye is cut by the range follows the lane rule with its own failing width (2.04 ns in the table, 2.40 ns in the rule, which leaves 94 taps of expected eye where the failing run is truncated). On the table's figures its sampling point then lies at least 0.56 ns from every failing part, which leaves 0.27 ns after the jitter tail, the drift and half a tap. The centre of the run can lie 0.275 ns from the failing part, which leaves nothing (-0.02 ns).

The static skew is made of the transmitter (1.0 ns), the board (0.6 ns) and the LVCMOS25 input buffer against the LVDS clock path (1.0 ns). Without training the margin is 0.135 ns, and only if TRIGGER_TAP puts the sampling point in the middle of the window that the static skew leaves. The host can do that only if the board's skew is known, so the trigger should be trained wherever the front end can drive the pattern on it.

Output link
~~~~~~~~~~~

The four data pairs and the clock pair are driven by ODDRX2F cells on one 200 MHz edge clock from true LVDS drivers on A/B pairs (ECP5 and ECP5-5G sysIO Usage Guide, section sysIO Buffer Overview). The unit interval is 2.5 ns. The clock pair carries 1010, so its transitions are aligned with the data transitions, and the receiver places its own sampling point.

=========================================================================  ========  ==============================================
Contributor                                                                ns        Source
=========================================================================  ========  ==============================================
unit interval                                                              2.500     400 Mb/s
ODDRX2F data against clock output, plus or minus 0.160 ns                  0.320     High-Speed I/O Interface, GDDRX2_TX.Aligned
PLL jitter not common to clock and data                                    0.050     assumed
board and cable skew of data pairs against the clock pair                  0.200     assumed
intersymbol interference over the cable                                    0.300     assumed
receiver setup and hold                                                    0.640     assumed (an ECP5 receiver)
receiver sampling point placement                                          0.100     assumed
total                                                                      1.610
margin, both sides together                                                0.890
=========================================================================  ========  ==============================================

The serializers take their edge clock from ECLK1 of bank 7 and their word clock from CLKDIV_L1 on that edge clock, and all of them leave reset together while the edge clock is stopped (see the specification, section Clocks and crossings), so the transfer from the word clock to the edge clock inside the I/O cells is the one that the ODDRX2F figure above assumes.

HyperRAM
~~~~~~~~

The HyperRAM runs at 100 MHz with data on both edges, so every byte lasts 5.0 ns. On writes the CK edge is placed 2.5 ns after each DQ transition by clocking the CK cell from the 90 degree PLL output. On reads the device drives RWDS edge-aligned with DQ, and RWDS is delayed by a DELAYF of 85 taps (2.125 ns nominal) and clocks fabric capture registers that the flow places next to the DQ pins. Both tables budget one side of the byte (setup or hold). The device figures are those assumed in the specification (section Host port and HyperRAM).

=========================================================================  ========  ==============================================
Write (DQ and command-address at the device)                               ns        Source
=========================================================================  ========  ==============================================
half of the byte time                                                      2.500     CK edge 2.5 ns after the DQ transition
device setup or hold                                                       1.000     assumed
ODDRX1F outputs on clk_hram and clk_hram_90, tree and cell skew            0.500     assumed
PLL phase error of CLKOS2 against CLKOS and duty-cycle error               0.250     assumed
board skew of DQ against CK                                                0.100     assumed
margin, each side                                                          0.650
=========================================================================  ========  ==============================================

=========================================================================  ========  ==============================================
Read (DQ at the capture registers)                                         ns        Source
=========================================================================  ========  ==============================================
half of the byte time                                                      2.500     strobe delayed to the middle of the byte
RWDS to DQ skew of the device                                              0.800     assumed
DELAYF setting of 85 taps with the tap 20 percent off                      0.425     assumed
RWDS duty-cycle error, following CK                                        0.250     assumed
capture register setup or hold                                             0.200     assumed
board skew of DQ against RWDS                                              0.100     assumed
left for the routed RWDS clock path against the DQ data paths              0.725     each side
=========================================================================  ========  ==============================================

The read budget leaves plus or minus 0.725 ns for the strobe's offset from the middle of the byte in the routed delays, which is the routed RWDS clock path minus the DQ data path plus the setting's 15 taps (0.375 ns) below a quarter clock. The specification allows plus or minus 1.7 ns there, which holds only if every other contributor is zero. tools/io_paths.py measures the offset on every seed of a full-size run (make pnr-seeds). On the four seeds of the release 1.0 run the offset lies between -0.133 and +0.110 ns (runs/release-1.0). Before the byte registers were placed next to their pins, the DQ paths followed the placement and the difference reached -1.056 ns (runs/pnr-09-fast-reset). The figures leave out the DCC and the global tree, which nextpnr does not model. CS# has 12.5 ns against an assumed 3 ns of setup and 0 ns of hold, so it needs no further budget.

USB FIFO bridge
~~~~~~~~~~~~~~~

The FT232H drives usb_clk at 60 MHz (16.67 ns) and every port signal is registered on its rising edge. The bridge figures are those of the specification (section Host port and HyperRAM), taken from the FT232H data sheet and marked assumed there. The clock and data traces are taken as 0.5 ns each and not credited against each other.

=========================================================================  ========  ==============================================
Inputs to the FPGA (RXF#, TXE#, data)                                      ns        Source
=========================================================================  ========  ==============================================
clock period                                                               16.667    60 MHz
FT232H output valid after usb_clk, maximum                                 7.150     assumed
clock and data traces                                                      1.000     assumed
pin to register with setup, including the TXE# selection logic             5.000     assumed
DELAYG input delay, 80 taps with the tap 20 percent slow                   2.400     assumed tap
setup margin                                                               1.117
FT232H output change after usb_clk, minimum                                1.000     assumed
DELAYG input delay, 80 taps with the tap 20 percent fast                   1.600     assumed tap
input register hold at the pin with a primary clock and no input delay     1.500     assumed
hold margin                                                                1.100
=========================================================================  ========  ==============================================

=========================================================================  ========  ==============================================
Outputs of the FPGA (RD#, WR#, OE#, data)                                  ns        Source
=========================================================================  ========  ==============================================
clock period                                                               16.667    60 MHz
FT232H setup                                                               8.000     assumed
clock and data traces                                                      1.000     assumed
clock pin through the primary clock tree, register and LVCMOS33 buffer     6.000     assumed
setup margin                                                               1.667
=========================================================================  ========  ==============================================

The clock reaches the input registers through the primary clock tree later than the data arrives from the pin, so without a delay a fast change of the FT232H outputs could be taken in the wrong cycle (-0.5 ns of hold margin). Every input of the bridge (the eight data bits, RXF# and TXE#) therefore passes a DELAYG of 80 taps, 2.0 ns nominal, which moves the window into the setup margin. The delay is chosen to split the 3.0 ns between setup and hold, and both margins stay positive with the tap 20 percent off either way. The tap, the FT232H figures and the input hold are assumed, so the delay must be set again from the data sheets and the board. The output hold at the FT232H (0 ns required) is met by the clock insertion delay alone.
