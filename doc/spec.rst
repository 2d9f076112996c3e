Receive beamformer prototype specification
==========================================

The prototype carries the chip's receive beamformer core on an LFE5U-85F-8BG756 and runs it at 50 MHz, a quarter of silicon speed, at full width. Sixteen LVDS lanes and a forwarded clock arrive on each of the left and right sides of the board, each lane carrying one sigma-delta modulator's 200 Mb/s bitstream. The capture logic deserializes every lane 1:4, aligns all 32 lanes and the trigger to one fixed latency from the pins, and writes one 144-bit replay word per 20 ns into one of two replay buffers. The replay bridge plays a complete captured emission into the core at one bit per channel per core cycle, so the core sees the bit sequence of the chip at a quarter of its rate.

The core writes each channel into a delay-line SRAM. For each of the four beams a focusing-delay tracker per channel decides on every cycle whether its read pointer advances. The selected bits are decimated by eight, weighted with a constant-f-number von Hann window and summed over the 32 channels. A compensation filter corrects the decimator droop and the result is rounded and saturated to 16 bits. The output bridge sends each beam on its own LVDS pair in fixed 64-bit slots with in-band framing. A HyperRAM holds the parameter sets of an imaging sequence and a bounded trace, and a USB FIFO bridge carries the register bus, the HyperRAM access and the trace readout.

Board ports, registers, the host protocol, the HyperRAM layout, the link format and the trace format are given in the board interface document (doc/interface.rst). This document gives the behaviour behind them.

Units and main figures
----------------------

Time in the core is counted in core cycles. One core cycle carries one modulator bit of every channel, which is 5 ns of echo time (20 ns of wall-clock time in the prototype). Distance is counted in the unit L, half a modulator bit of round trip.

==================================  ===========================  =====================================
Quantity                            Value                        Derivation
==================================  ===========================  =====================================
speed of sound c                    1540 m/s                     soft-tissue convention
modulator bit period T              5 ns                         200 Mb/s
distance unit L                     3.85 um                      c T / 2
image-point step                    1 L per core cycle           range advances with echo time
window length, maximum              26,624 bits (6,656 words)    13 x 512 replay words of 4 bits
window length, maximum, in depth    10.25 cm                     26,624 L
decimated sample spacing            8 L (30.8 um)                rate change of eight
samples per beam and emission       window bits / 8              3,328 for the full window
core clock                          50.000 MHz exactly           PLL from 25 MHz, VCO 600 MHz
playback of a full window           532.48 us                    26,624 cycles at 50 MHz
playback gap G                      16 core cycles               see `Emission timeline`_
image-point lag A                   1,536 core cycles            see `Read index and lag`_
core latency                        1,600 core cycles            see `Latency`_
==================================  ===========================  =====================================

The window length is a register value WINDOW in units of 16 bits (92 to 1,664), so every window is a whole number of delay-line words and decimated samples. The lower limit keeps a tracker that reads past the end of its window from reaching the bits of the emission two later, which carry the same 1-bit tag when emissions play back to back. Such a tracker reads at most A + W - 48 bits after its own marker, with W the window in bits, and the emission two later starts at least 2 (W + G) bits after it, so W must exceed A - 48 - 2G = 1,456 bits, which gives WINDOW = 92.

Clocks and crossings
--------------------

One PLL (EHXPLLL) multiplies the 25 MHz oscillator to a 600 MHz VCO (feedback divider 8 on CLKOP, output dividers 3, 6, 6 and 12) and gives 200 MHz (CLKOP), 100 MHz (CLKOS), 100 MHz at 90 degrees (CLKOS2) and 50 MHz (CLKOS3). The VCO sits mid-range, where the 400 MHz of the first plan was at the bottom of the range. The core clock is constrained to exactly 50 MHz.

============  ==================================================  ============================  ==========================================
Clock         Source                                              Frequency                     Logic
============  ==================================================  ============================  ==========================================
clk_left      left_clk through ECLKSYNCB and CLKDIVF              100 MHz edge, 50 MHz word     left capture, alignment, right-to-left FIFO read, replay write
clk_right     right_clk through ECLKSYNCB and CLKDIVF             100 MHz edge, 50 MHz word     right capture, right-to-left FIFO write
clk_core      PLL CLKOS3                                          50 MHz                        core, replay read, registers, parameter banks
clk_link      PLL CLKOP, ECLKBRIDGECS, ECLKSYNCB, CLKDIVF         200 MHz edge, 100 MHz word    output bridge serializers, slot FIFO read side
clk_hram      PLL CLKOS, and CLKOS2 for the HyperRAM clock pin     100 MHz                       HyperRAM controller, parameter fetch, trace writer
clk_fast      PLL CLKOP on a global net                           200 MHz                       period monitors of the two forwarded word clocks
clk_usb       usb_clk pin                                         60 MHz                        host port
============  ==================================================  ============================  ==========================================

The link's edge clock is the PLL's 200 MHz output, brought to ECLK1 of bank 7 through the left edge clock bridge and an ECLKSYNCB, and its word clock comes from that edge clock through CLKDIV_L1, so the serializers get the pair of clocks that the X2 gearing expects. The left capture side keeps ECLK0 of bank 6 and CLKDIV_L0. nextpnr chooses ECLK1 for the link only because the bridge sits on the left, next to the PLL, which is why the PLL carries a location attribute. At start-up and at every link reset the divider and the serializers are reset while the edge clock is stopped, and the gearing reset is released before the edge clock starts again, so they all start on one edge clock cycle. The sequence is given in section `Output link`_. The two forwarded clocks come from the front end's modulator clock, so they have one frequency and an unknown, slowly wandering phase. Their frequency differs from the core clock by the two oscillators' tolerance, taken as plus or minus 50 ppm each (an assumed figure).

HyperRAM read data is clocked by its own strobe. The RWDS pin passes through a DELAYF onto a global net (host.hram_ctrl.rwds_strobe), which toggles at 100 MHz during a read burst and is quiet otherwise.

Every crossing is listed below. A crossing that is not in this table is a design error, and the routed crossing check (tools/check_crossings.py) fails on it.

.. csv-table::
   :header: Crossing, Data, Method, Bound
   :widths: 14, 20, 46, 20

   right to left, 64-bit lane word, "asynchronous FIFO, 8 deep, Gray pointers, read every cycle from half full", data and pointer paths < 1 left period
   left to right, FIFO run level, two-flop synchronizer, < 1 right period
   right to left, FIFO writing level, two-flop synchronizer, < 1 left period
   left to right, right-lane DELAYF controls, "register outputs into unclocked delay cells, no logic on the way", < 1 right period
   left to core, trigger and capture events, "event FIFO, 16 deep, Gray pointers", data and pointer paths < 1 core period
   left to core, captured emission, "dual-clock block RAM, written and read on disjoint buffers", ownership protocol
   core to left, "buffer grants, re-arm", "grant FIFO, 4 deep, Gray pointers", data and pointer paths < 1 left period
   "left, right to fast", word clock, "the clock net sampled as data by the monitor, not a register path", none
   "left, right to fast", word count, "4-bit Gray count through two-flop synchronizers", < 1 fast period
   fast to left and right, "clock lost, gearing reset", "reset request into the side's reset synchronizer, and the CLKDIVF and input gearing reset, which changes only while ECLKSYNCB is stopped", < 1 word clock period
   "fast, left to core", "clock state, training state", two-flop synchronizers on registered levels, < 1 core period
   left to core, "lane settings, eye widths, sampling points, margins", "two-flop synchronizers on levels that move only while a training runs", < 1 core period
   left to core, right-to-left FIFO fault flag, "two-flop synchronizer, rising edges counted in the core", < 1 core period
   left to core, left protocol error and reset level, two-flop synchronizers, < 1 core period
   core to left, "training request, settings", "two-flop synchronizers, a setting taken when two successive copies agree", < 1 left period
   core to link, output slots, "asynchronous FIFO, 16 deep, Gray pointers", data and pointer paths < 1 link period
   core to link, "link stop request, core reset level", two-flop synchronizers, < 1 link period
   link to core, link stopped, two-flop synchronizer, < 1 core period
   core to hram, "fetch requests, trace records", "asynchronous FIFO and dual-clock block RAM FIFO, Gray pointers", data and pointer paths < 1 hram period
   core to hram, "trace restart, trace running", "toggle and registered level, two-flop synchronizers", < 1 hram period
   hram to core, "parameter words, trace restart done, trace read-ahead", "dual-clock block RAM FIFO with Gray pointers, toggles", < 1 core period
   hram to hram 90 degrees, "HyperRAM clock enable, and its reset", "same PLL, retimed on the falling edge of the 90 degree clock, 7.5 ns after the launch", < 6.5 ns
   hram to RWDS, read capture enable, level that changes only while RWDS is quiet, < 10 ns
   RWDS to hram, read words, "capture queue, 16 deep, Gray pointer", data and pointer paths < 1 hram period
   "usb to hram, hram to usb", "commands, block transfers, status", "asynchronous FIFOs and dual-clock block RAM FIFOs, Gray pointers", data and pointer paths < 1 period of the receiving clock
   usb to core, register request, "request and acknowledge toggles, data held quasi-static", data path < 1 core period
   core to usb, register response, "request and acknowledge toggles, data held quasi-static", data path < 1 usb period
   any to any, reset requests, "asserted asynchronously into a reset synchronizer of the receiving clock", < 1 receiving period

A Gray-coded pointer bus must reach its synchronizer with a skew between its bits below the shorter of the two clock periods, because the pointer can change once in every sending period, and each bit's delay is bounded by one period of the receiving clock. A reset request ends on the first stage of a reset synchronizer, except the gearing resets and the resets into related or stopped clocks, which end on their registers directly and are listed as such. The data of a FIFO is written at least one receiving cycle before its pointer can be seen, and the quasi-static data of a toggle handshake is held for at least two receiving cycles before the toggle is seen, so both are bounded by one receiving period as well. The input of a two-flop synchronizer and a reset request carry the same bound, so that every level, toggle and reset is seen within the latency that its protocol assumes. The gearing reset changes at least 8 fast cycles (40 ns) after ECLKSYNCB stops and 8 fast cycles before it restarts, which the word clock bound keeps.

The check takes every register path between two clocks from the routed netlist and the worst routed arrival at its end pin from nextpnr's detailed timing report. Where several clocks reach one pin, the report does not tell them apart, so the worst arrival over all of them is used, which can only overstate a crossing. The input of a two-flop synchronizer, a Gray pointer bit and a DELAYF control must come straight from a register. A path that ends on an asynchronous reset pin (a register with SRMODE ASYNC, or the reset of an input gearing cell) is a reset crossing and matches only a reset row. Crossings are listed by clock pair in constraints/crossings.txt, whose cell patterns match the routed cell name or the RTL source of the cell as file and line, because synthesis names many registers after a net that they feed.

Resets
------

Every clock domain has its own reset, asserted asynchronously and released synchronously to its clock. The reset button resets every domain. A domain is also reset alone in the cases below, and the rest of the design goes on.

==========  ===========================================  ==========================================================================
Domain      Reset alone when                             Effect
==========  ===========================================  ==========================================================================
left        left clock lost, or core reset               capture and alignment state cleared, held grants and grant FIFO dropped, event FIFO kept, training needed
right       right clock lost, or core reset              capture and alignment state cleared, right-to-left FIFO write side cleared, training needed
core        soft reset register                          core datapath, buffers, banks and counters cleared, slot FIFO emptied, emission number restarts at 0, the register file, the host units and the link serializers kept
link        soft reset register                          taken at the end of the slot on the pairs, slot FIFO emptied, gearing start-up sequence, back end must find the slot boundary again
hram        soft reset register                          controller, fetch and trace writer cleared, a fetch in progress fails, trace stops
usb         soft reset register (from the core)          host port parser cleared, a transfer in progress is lost
fast        never alone, PLL lock lost resets all        clock monitors cleared, both sides count as clock lost
==========  ===========================================  ==========================================================================

No port accepts a transfer while the logic behind it is in reset. Each end of a crossing sees the other end's reset through a synchronized level. While that level is asserted, the end holds its side of the crossing empty, and it re-arms from the other side's synchronized state after the level clears. A buffer held by a capture side that is reset is discarded and its emission gets a dropped frame, so a reset of one domain alone never repeats, loses or invents a transfer. The full handshake is given in `Replay buffer protocol`_.

Capture, training and alignment
-------------------------------

.. include:: spec/capture.rst

Replay buffer protocol
----------------------

.. include:: spec/replay.rst

Emission timeline
-----------------

An emission starts at its trigger. The trigger pin is sampled through its own input delay and the same 1:4 gearing as the left lanes, so its position is known to the modulator bit. The trigger bit is the first bit of the sampled trigger stream that is 1 after at least four 0 bits. The emission's bit 0 on every channel is the modulator bit sampled at the same instant as the trigger bit, after alignment.

In indexed mode (CONTROL.TRIGGER_MODE = 0, the default) the front end sends the parameter-set index on the trigger line after the trigger bit: ten index bits, most significant first, then one odd-parity bit over the ten, then at least four 0 bits. An emission therefore uses the set that the front end names, whatever triggers were refused or never seen before it. A parity error drops the emission with cause TRIGGER_FRAME. In pulse mode (TRIGGER_MODE = 1) the trigger is a single 1 bit and each accepted trigger takes the next set of the sequence, which wraps at SEQUENCE_LENGTH. The pulse-mode count starts at set 0 after a core reset and is kept while the mode is indexed. Pulse mode is kept for front ends that cannot send the index, and in pulse mode an emission refused while a side is down shifts every later set by one.

The capture window is WINDOW x 16 bits from the trigger bit, written as WINDOW x 4 replay words. The capture side shifts every lane by the trigger's position within its 4-bit word, so bit 0 of every channel is bit 0 of replay word 0. The window length, the set index and the emission number are taken when the trigger is accepted and travel with the buffer.

Playback of a buffer starts only after its window has been captured completely with both sides healthy and its parameter set has been fetched into the bank of that buffer. The replay serializer reads one replay word every four core cycles and presents one bit of each channel per cycle, with the emission marker on the cycle of bit 0. Emissions play back to back: after the last bit of an emission the serializer presents G = 16 cycles of gap bits (value 0, word tag 0), and the next emission's bit 0 follows at once if its buffer is ready. Otherwise gap bits continue until it is. Consecutive markers are therefore at least window bits + 16 cycles apart, and any larger spacing can occur.

Every per-emission state in the core restarts as the marker passes each stage, so the tail of one emission drains while the next one enters. The last activity of emission k at the trackers is at step A + window bits (see `Trackers`_), and the first activity of emission k+1 is at its own step A - 12, which is at least G - 12 = 4 cycles later.

Highest trigger rate
~~~~~~~~~~~~~~~~~~~~

A capture takes window bits / 200 MHz (133.12 us for the full window) and a playback takes window bits + G core cycles (532.80 us for the full window). With two buffers, trigger k+2 needs the buffer of trigger k, which is free when playback k ends. In steady state at trigger period P, playback k starts at kP + 133.12 us and ends at kP + 665.92 us, so the buffer condition 2P >= 665.92 us holds whenever the playback condition P >= 532.80 us holds. The highest trigger rate is therefore set by playback alone:

  f_max = 50 MHz x (1 - 100 ppm) / (window bits + 16)

which is 1,876.69 Hz for the full window, a quarter of the chip's rate for the same depth. A trigger that arrives while both buffers are taken is dropped with cause NO_BUFFER, and the next trigger that finds a buffer free is captured.

A short window is bound by the parameter fetch instead. The set of emission k+2 goes into the bank of buffer k, which the fetch may write only from A + 80 = 1,616 cycles after playback k ends (see `Parameter sets`_), and the fetch then takes F, about 1,050 cycles. Playback k+2 waits for it, so 2P >= (window bits + 16) + 1,616 + F in core cycles, and

  f_max = 50 MHz x (1 - 100 ppm) / max(window bits + 16, (window bits + 16 + 1,616 + F) / 2)

The bank condition binds below about 2,650 bits (166 words). For WINDOW 92 it gives about 24.1 kHz, against the 33.6 kHz that playback alone would allow, and for WINDOW 128 a period of about 2,365 cycles against 2,064. Triggers faster than this fill both buffers, and the later ones are dropped with cause NO_BUFFER. With the bank holds of the first and second releases (592 and 1,104 cycles) the bound applied below about 102 and 134 words.

Parameter sets
--------------

The host writes the parameter sets of an imaging sequence into HyperRAM once. A set is 2,048 bytes and holds, for each of the four beams, the transmit-term settings, 32 tracker start entries in start order and 32 apodization entries. The layout is given in the board interface document. An accepted trigger starts the fetch of its set into the on-chip bank of its buffer during capture. The bank of a buffer is written only while the buffer is not playing, so a set in use is never overwritten. A set that has not arrived when its buffer is due to play, 8,192 core cycles or more after its fetch was requested, drops the emission with cause SET_NOT_READY. The apodization of an emission reads its bank until A + 11 = 1,547 cycles after the emission's last bit is played, so a fetch into that bank is requested no earlier than A + 80 = 1,616 cycles after that last bit (the bank hold).

Every beam block of a set records the image-point lag that the set was compiled for. Its start steps and jump steps count from the marker and hold only for that lag, so a set compiled for another lag would start its trackers at the wrong image points and play a wrong emission with no other sign. The fetch compares the lag word of each of the four blocks with A, and the index field of beam block 0 with the index asked for. A set that fails either comparison drops its emission with cause SET_INVALID. A set written for the second release carries 0 in the lag word and is dropped in this way.

Core datapath
-------------

Delay line
~~~~~~~~~~

Each channel's delay line is a 1024 x 18 two-port SRAM macro: 16 data bits and a 2-bit tag per word, 16,384 bits or 82 us of history at silicon rate. A packer collects the channel's bits and writes one word every 16 cycles. The marker starts a new word, so the trigger bit is bit 0 of a word. The partly filled word before it (gap bits only) is written with its remaining bits 0. The tag is 2'b1e for a word of emission bits, where e is the emission parity, and 2'b00 for a word of gap bits. The parity toggles with every emission that is played, so consecutive emissions in the delay lines always differ in it. The delay-line bit position of the trigger bit (its word address times 16) is kept with the emission context as the marker position.

The read port serves the four beams in turn, beam b in the cycles where the free-running core cycle count modulo 4 equals b. Each channel and beam holds a window of two words (W0, W1) with a valid flag each. In its slot the read port fetches the word at the tracker's pointer if W0 is not valid, else the following word if W1 is not valid. When the pointer moves into the next word, W1 becomes W0 and W1 is marked not valid. A tracker bit is taken from W0, and it counts as in the window only if the word's tag equals 2'b1e for the tracker's own emission parity. The read latency of the macro is one cycle after the registered address.

A beam with a virtual source in front of the aperture jumps its pointers by w_j bits at step n_j (see `Transmit-term generator`_). The window of each channel and beam is therefore kept in a LUT RAM of two halves, and the beam's bank bit selects the half that the trackers read. Before the jump the read port fills the other half in two fixed slots of the beam, for every tracker of the beam that is open:

- in the slot whose step lies in n_j - 10 to n_j - 7, the word (P + w_j + 16) div 16,
- in the slot whose step lies in n_j - 6 to n_j - 3, the word (P + w_j) div 16,

where P is the tracker's pointer in that slot. Only the compiler's rule on start steps makes every open tracker a running one here (see `Loading and start`_). The slot of the beam at step n_j fetches nothing. In the update of step n_j every running tracker adds w_j to its pointer, the bank bit of the beam toggles, and the two new words become the window. Between the first fill and the jump the pointer moves by at most 11 bits, so the landing point lies in one of the two words. W0 is the word that holds it, and W1 is valid only if the two words differ and the pointer lands in the earlier one. Otherwise the pointer lies at bit 10 or below of W0, and W1 arrives from the next slot of the beam (at step n_j + 4 at the latest) before the pointer can leave W0 in the update of step n_j + 6. The old half is not read again in that emission. A jump does not change the rule of the first window in the slots before n_j - 10, and these cover the pointer's own word crossings, because a tracker crosses at most one word in 16 steps.

The write of word m happens in the cycle after its last bit is collected. A read never meets a write on one address, because the lag rule below keeps every read at least three words behind the word being written and never more than 1,020 words behind it.

Read index and lag
~~~~~~~~~~~~~~~~~~

For tracker (c, b) the image point at core step n (counted from the marker, n = 0 at the trigger bit) is at range rho = n - A along beam b, with A = 1,536. The receive distance v (from the image point to element c) and the transmit distance u (from the transmit origin to the image point) are integers in units of L, and the tracker reads the emission bit

  p(rho) = (u + v + 1) div 2

with no offset subtracted. The lag between the write stream and the image points is made by starting the image points A cycles after the marker, never by an offset on the read index, so every tracker of a beam focuses on the same image point in every cycle.

The host must give start states that meet the lag rule p <= n - 48 at the preload step (n0 - 12) and at every later step. Because u and v each grow by at most 1 per step, p - n never increases after the start or after a jump, so the rule need only hold at the start and, for a beam with a source in front, in step n_j + 1 for every tracker that runs in step n_j. The rule also bounds the other side: n - p <= A + rho (1 - r) / 2 + abs(x) / 2, which stays below the 16,320 bits that the ring allows for every transmit rate r in [0, 1] over the full window.

The lag covers the geometry that the project supports: elements within 2.4 mm of the array centre (621 L), steering up to 45 degrees, f-number 1 or more with tan(steer) <= 2F, and sources in front from 1 to 10 cm on transmit lines steered up to 40.1 degrees, each with four receive lines at the two-way Nyquist spacing (1/24 in sin(angle)). At aperture entry the receive excess is v - rho <= abs(x) (sin(steer) + cos(steer) / (4F)), at most 549 L.

The largest lag is needed where the outer receive line of a transmit line steered 40.1 degrees (the line at 45 degrees) passes a focus at 10 cm, \|S\| = 25,974 L. The line misses the focus by delta = 4.85 degrees, so d = \|S\| sin(delta) = 2,196 L. Right after the jump the transmit path exceeds rho by d + \|S\| (1 - cos(delta)) = 2,196 + 93 L, and the receive path of the element on the far side of the steered line exceeds rho by about 460 L. The pointer then reads p - rho = (2,289 + 460) / 2, about 1,375 bits, so p - n reaches about 1,375 - A, and the lag rule p <= n - 48 needs A of at least about 1,420. A = 1,536 leaves about 120 bits. For this set the compiler gives w_j = 2,202 and a worst p - n of -168 in step n_j + 1, which leaves exactly 120 bits above the limit, and w_j needs 12 bits. With the second release's A = 1,024 the compiler refused the 40.1 degree lines with a focus from 7 cm on and the 22.5 degree lines at 10 cm.

On the far side n - p stays below A + rho / 2 + 310. At the end of the longest window that is about 15,160 bits, against the 16,320 of the ring.

Below a deep focus the image points right after the jump read bits later in the emission than a plane wave would, and the deepest image points of a full window read past its last bit (x = 0). The depth that a beam covers is the range at which the first of its trackers reaches p = window bits. The focusing study gives it for each focal depth (see `Focusing study`_).

Counts of the lag
~~~~~~~~~~~~~~~~~

Every counter and comparison of the RTL that A, the core latency or w_j feeds is listed below with its width in the second release and now. The rows marked "checked" carry an elaboration assertion, which stops Yosys, Icarus and Verilator with $fatal when the count does not fit its counter. Verilator reports such a $fatal only as a warning under -Wno-fatal, so every Verilator build of the testbenches adds -Werror-USERFATAL.

.. csv-table::
   :header: Count or comparison, Where, Old bits, New bits
   :widths: 40, 34, 13, 13

   "cycle count and emission stamps, handover at age A - 15 = 1,521 (checked)", "bf_track_array cycle, context stamp", 10, 11
   "step count, stop step A + 16 WINDOW up to 28,160 (checked)", "bf_track_array step and stop_step, bf_loader, bf_tx_term", 15, 15
   "start step n0 and jump step n_j, A to A + 26,623", "set fields, bf_loader, bf_tx_term", 15, 15
   "decimator restart at step A, generator load at step A - 2", "bf_track_array, bf_tx_term", 15, 15
   "header count to CORE_LATENCY - 130 = 1,470 (checked)", "bf_core header_count", 10, 11
   "header lead CORE_LATENCY - 128 = 1,472 below the smallest marker spacing of 1,488 (checked)", bf_core, none, none
   "bank hold A + 80 = 1,616 (checked)", "bf_replay_core bank_hold", 11, 11
   "latency word 1,600 (checked)", "bf_link_tx, header word 5", 16, 16
   "output delay CORE_LATENCY - A - 12 = 52", "bf_backend, bf_out_format", 52 stages, 52 stages
   "w_j bus, generator output and jump operand of the pointer adder", "bf_tx_term, bf_track_array, bf_tracker, bf_loader", 11, 12
   "read-port offset w_j + 16 (checked)", "bf_track_array, bf_delay_line", 12, 13
   "lag word of a set against A (checked)", bf_fetch, none, 16
   "lower WINDOW clamp, 92", bf_regs, 11, 11

The model, the compiler and the testbenches keep their own copies of these figures:

.. csv-table::
   :header: Constant, Where, Old, New
   :widths: 30, 44, 13, 13

   A, "model/geometry.py IMAGE_LAG, tests/lib (bf_tb_pkg.sv, case_plan.py), tests/unit (back_smoke, track_smoke), tests/model", "1,024", "1,536"
   core latency, "model/core.py and model/frames.py CORE_LATENCY, tests/lib, back_smoke, tests/top/bf_top_tb_pkg.sv, tests/netlist/tb_netlist.sv", "1,088", "1,600"
   smallest WINDOW, "model/geometry.py MIN_WINDOW, tests/top/bf_top_tb_pkg.sv, host smoke test", 60, 92
   w_j field, model/geometry.py JUMP_W_BITS, 11 bits, 12 bits
   lag word, "model/geometry.py LAG_WORD, bf_pkg LAG_OFFSET", none, "word 239 of each beam block"
   bank hold, tests/lib/case_plan.py BANK_HOLD, "1,104", "1,616"
   cycles played after the last emission, tests/lib/case_plan.py TAIL, "1,200", "1,712"
   read-ahead of the lag-breaking start entry, tests/lib/case_plan.py, "1,000 bits", "2,000 bits"
   bank hold of the replay unit bench, tests/unit/capture_smoke/tb_replay.sv, 592, 592

The unit bench of the replay core keeps its own bank hold of 592 cycles, while the top level uses A + 80. The link and tracker smoke cases carry the latency and the lag and are generated again with them.

Trackers
~~~~~~~~

Each tracker runs a midpoint recurrence on g = (rho - a)^2 + h^2 - (v + 1/2)^2, where a and h are the element's offsets along and across beam b. All quantities are kept times 4 as integers:

============  ======  =========  ===========================================================
Register      Bits    Type       Meaning
============  ======  =========  ===========================================================
G             20      signed     4 g, the decision term
D             18      unsigned   4 d with d = 2 (rho - a) + 1, the first difference
K             14      signed     4 k with k = d - (2 v + 2), never positive
P             14      unsigned   ring bit position of p, modulo 16,384
Q             1                  parity of u + v
E             1                  emission parity
running       1                  tracker active
============  ======  =========  ===========================================================

In each cycle of a running tracker, with the beam's transmit increment du:

  S1 = G + D, S2 = G + K (both in 21 bits)
  dv = 1 if S1 >= 0, else 0
  G <= dv ? S2 : S1
  K <= dv ? K : K + 8
  D <= D + 8
  delta = du + dv
  if delta = 2, P <= P + 1
  if delta = 1, P <= P + (Q = 0 ? 1 : 0) and Q <= not Q
  in step n_j of its beam, P <= P + w_j in addition

The decision, the selection and the register update form the single-cycle loop. The pointer advances by 0 or 1 per cycle, never backwards. The beam's jump operand is w_j in step n_j and 0 in every other step, and it enters the pointer's adder beside the 0 or 1 step, so the jump adds no logic level to the loop. Q does not change in a jump, because the transmit distance jumps by the even amount 2 w_j. A jump does not count as an advance for the held-bit rule. The host's geometry rules keep G within [-4q, 4d) and the widths above are enough for ranges up to 32,767 L.

Loading and start
~~~~~~~~~~~~~~~~~

One loader per beam reads the 32 start entries of the bank in start order. Entry i names a channel and a start step n0 (n0 >= A, start steps strictly increasing within a beam) and carries S0 = u0 + v0, G0, D0 and K0 for rho0 = n0 - A. The loader preloads the tracker at step n0 - 12: P <= marker position + ((S0 + 1) div 2), Q <= S0 mod 2, G <= G0, K <= K0, D set up to equal D0 at step n0, both window words not valid, running <= 0. Two read slots of its beam fill the window within 11 cycles. At step n0, exactly 12 cycles after the preload, the loader starts the tracker (running <= 1), so the state at n0 is G0, D0 and K0. Only the preload reads the bank, and a preload and a start of different trackers may fall in one cycle. At step A + window bits the loader stops every tracker of the beam (running <= 0). The emission parity that a tracker compares with the word tags is its loader's, because a tracker only ever runs for its loader's current emission. D may be formed as 8n plus an offset loaded at the preload, which gives the same values as a register stepping by 8.

Each tracker starts when its element enters the beam's constant-f-number aperture, and its clock gate is open from the preload until the stop. The gate of a channel and beam is also open in the decimator restart cycle, so the decimator clear happens even for a tracker that is preloaded later. The host chooses the start steps. Two elements that enter on the same step (the two halves of a symmetric aperture) are started on consecutive steps, the later one with its state advanced by one step, which loses nothing because the apodization weight of an element at its aperture entry is zero.

The first entry is preloaded no earlier than step A - 12 of its emission, which is at least 4 cycles after the previous emission's stop.

In a beam with a source in front, no tracker may start from step n_j - 15 to n_j + 12. The compiler moves such a start to n_j + 13, and the entries after it one step later each where they would tie, with the state of the new step. Every tracker that is open while the second window is filled is then running, and every tracker that runs in step n_j has run since n_j - 16 at least. A tracker that starts after n_j gets its start state from the transmit distance after the jump and does not jump. The elements concerned lie at the aperture edge at the focal depth, where the weight that they lose over at most 28 steps is below (pi x 28 / (2 (rho_j + 28)))^2, 7 x 10^-5 for a focus at 2 cm.

Transmit-term generator
~~~~~~~~~~~~~~~~~~~~~~~

Each beam of a parameter set selects one of three transmit models. The transmit distance u(rho) is:

================  ================================================================================
Model             u(rho)
================  ================================================================================
plane wave        floor((phase + rate x rho) / 65,536), rate in [0, 65,536] (65,536 is 1.0)
source behind     w(rho) - c
source in front   c - w(rho) for rho <= rho_j, and c + w(rho) for rho > rho_j
================  ================================================================================

A virtual source S = (xs, zs) is given in the transmit frame, whose origin is the array centre, with zs < 0 behind the aperture and zs > 0 in front of it. c = round(\|S\|) and w(rho) = round(\|P - S\|) are integers in L, where P is the image point at range rho on the beam, and S's offsets along and across the beam are rounded to 1/8 L as an element's are. w is computed exactly, as v is. rho_j is the range of the beam's closest point to S, rounded to the nearest integer, so both branches of a source in front grow by 0 or 1 per step. At step n_j = A + rho_j the transmit distance jumps by J = 2 w_j, with w_j = w(rho_j).

One generator per beam gives du, the increment of u in each step from step A, to the 32 trackers of its beam. For a source in front, the increment of step n_j is that of the later branch, and the jump is given apart as w_j on the beam's jump operand. The host computes u0 of every start entry from the same model.

The generator is one recurrence for every model, one step ahead of the trackers. Its registers E, D and K hold, for a source, E = floor(((8 rho - a)^2 + h^2) / 16) - (2 w + 1)^2 in the integer terms of the trackers (a and h in eighths of L), its first difference D = 8 (rho - a) + 4, and the correction K, which is D - 8 w - 8 while w grows and D + 8 w while it shrinks. In each step:

  S1 = E + D, S2 = E + K (both in 21 bits)
  change = S1 >= 0 while w grows, S2 < 0 while it shrinks
  E <= change ? S2 : S1
  D <= D + 8 and K <= change ? K : K + 8, for a source
  du = change

For a plane wave D = rate and K = rate - 65,536 are held, and E is the phase fraction less 65,536, so du is the carry of the release-1 accumulator. The generator loads E0, D0 and K0 (the state of rho = 0) in step A - 2. A source in front starts with w shrinking, and in step n_j - 2 the generator loads K with the beam's K_j = D(rho_j) - 8 w_j - 8 and lets w grow from then on. A source behind grows from the start. The three registers have 20 bits.

The generator also drives the beam's jump operand (w_j in step n_j, else 0), toggles the beam's bank bit after step n_j, and marks the two second-window slots and the held slot of `Delay line`_. An assertion checks in step n_j - 1 that the generator's own w equals w_j, so a w_j that does not match its source is caught in simulation, and the trackers' samples differ from the model's.

Tracker output and held bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracker output at step n is a value x in {-1, 0, +1}:

- 0 if the tracker is not running, or the bit at p is not in its emission's window,
- 0 if the pointer did not advance into this step and the held-bit rule is ZERO,
- +1 for a 1 bit and -1 for a 0 bit otherwise.

The first step of a running tracker counts as advanced. The held-bit rule is fixed by the focusing study (see `Focusing study`_).

Decimators
~~~~~~~~~~

Each of the 128 decimators is a third-order sinc (CIC) filter with a rate change of eight and unit differential delay, with 11-bit integrators and combs in two's complement that wrap. Its output range is [-512, 512]. The integrators run on the tracker's gated clock. The third integrator of each decimator is copied into its snapshot register on the divided decimation clock, whose rising edge is in step A + 8j + 7 of emission for sample j, after the integrators have taken x(A + 8j + 7).

The combs are shared by the 32 decimators of a beam. One comb unit per beam runs on the core clock and takes channels 4g to 4g + 3 (group g) from the snapshots in cycle g + 1 after the edge, which is the order and timing in which the apodization takes them, and its four outputs go straight to the apodization. The three comb delays of the 32 channels are kept in a LUT RAM of eight words, one per group, which is written only in these eight cycles. The core's trace port receives all 128 decimator outputs of sample j together, nine cycles after the edge.

At step A of each emission the integrators and the comb delays are cleared and the divider restarts at phase 0. The delay RAM has no reset, so the delays are cleared by ignoring them in all eight groups of the first sample after the restart. The snapshot registers are not cleared. The restart can only lengthen a period of the divided clock: the previous edge is at least one cycle before the restart and the next one is seven cycles after it, so every period is between 8 and 15 cycles. A snapshot is therefore held for at least eight cycles, which covers the eight groups of the comb units and the apodization, in the chip or here.

Samples j = 0 to window bits / 8 - 1 belong to the emission. Edges between emissions produce values that are not used.

Apodization and beam sums
~~~~~~~~~~~~~~~~~~~~~~~~~

Each beam's apodization unit processes four channels per cycle, so sample j of all 32 channels is weighted and summed in the eight cycles after its edge. The weight is a von Hann window over the constant-f-number aperture, whose half width at range rho is rho / (2F). For element c the beam's settings give its aperture entry range Ec = round(2F abs(h_c)) in units of L (13 bits), so the window argument is Ec / rho.

  inv(j) = min(131,071, floor(2^26 / (8 j + 4)))
  i = (Ec x inv(j)) div 65,536
  w = HANN[i] if i < 1,024, else 0
  HANN[i] = round(32,767 x (1 + cos(pi (i + 1/2) / 1,024)) / 2)

A channel whose apodization entry has its disable bit set gets w = 0. The beam sum of sample j is Y(j) = sum over c of w_c(j) x s_c(j), a 30-bit signed value (abs(Y) <= 32 x 512 x 32,767). It is scaled to y(j) = (Y(j) + 2,048) div 2^12 with arithmetic rounding toward minus infinity after the offset, which fits in 18 bits.

Advance gain
~~~~~~~~~~~~

With the held-bit rule ZERO a chain's gain at an image point is the fraction of steps on which its pointers advance. On a plane-wave line and behind a source, u and v grow on nearly every step and the fraction stays close to 1. On a line that passes a source in front, u grows ever more slowly toward the line's closest point to S, and the fraction falls toward (1 + du) / 2 averaged over the steps, which is one half at the jump. Each beam whose transmit model is front therefore multiplies y by the inverse of that estimate, taken from its own generator's du. Beams with the plane or behind model pass y unchanged.

For sample j the beam counts c(j), the number of steps with du = 1 among the 24 steps A + 8j - 16 to A + 8j + 7. These are the decimation block of sample j and the two blocks before it, and steps before A count as du = 1. The scaled value that enters the compensation filter is

  g(j) = floor(786,432 / (24 + c(j)) + 1/2), from 32,768 at c = 0 to 16,384 at c = 24
  y'(j) = min(131,071, max(-131,072, (y(j) x g(j) + 8,192) div 2^14))

g is a Q14 factor, 786,432 is 2 x 24 x 16,384, and the division of the product rounds toward minus infinity after the offset, as for y. The jump itself is not a du = 1 step. The count is the same for the 32 channels of a beam, so the factor corrects the mean advance of the line and not the advance of each channel. The focusing study gives its effect (`Focusing study`_). The product needs one 18 x 17 multiplier per beam. y' keeps the 18 bits of y, so it is clamped where y exceeds 131,071 x 16,384 / g. In the study's echoes y' stays far below that, and the core test case core_gain reaches the clamp only with nearly every channel at full weight past a focus.

Compensation filter and output format
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compensation filter of each beam is an 11-tap symmetric FIR in Q14 with a DC gain of exactly 16,384, designed to flatten the CIC droop up to the 7.5 MHz band edge (0.3 of the 25 MS/s silicon output rate). It is causal and restarts with each emission: z(j) = sum for i = 0 to 10 of h_i y'(j - i), with y'(j) = 0 for j < 0, where y' is y after the advance gain (equal to y for a beam without a source in front). The coefficients come from the model (model/tables.py) and are listed in `Tables`_. The output is

  out(j) = min(32,767, max(-32,767, (z(j) + 2^15) div 2^16))

so 0x8000 never occurs in a sample. Steady full-scale input cannot reach the limit, because every weight is below 32,767, but the filter's overshoot on a focused full-scale step can, and the saturation case of the model uses such steps.

Latency
~~~~~~~

Sample 0 of each beam leaves the core's output format exactly 1,600 core cycles after the marker enters the core, and sample j 8 j cycles after that. The core announces each emission to the output bridge 1,472 cycles after its marker (out_header), 128 cycles ahead of sample 0, which leaves the eight header slots of a frame room ahead of its samples. Markers are at least 1,488 cycles apart, so no marker arrives while the header of the emission before it is still pending. The figure is the chip's latency in core cycles. It is made of the image-point lag (1,536), the first decimation block (8), and the decimator, apodization, beam sum, filter and format pipeline, padded to 1,600 by the output format. The output frame carries it. The first release had a lag of 512 and a latency of 576, the second a lag of 1,024 and a latency of 1,088, and the chip's third release has the same 1,600 as the prototype.

Output link
-----------

.. include:: spec/link.rst

Clock monitors
--------------

.. include:: spec/monitor.rst

Fault handling
--------------

A trigger is captured only if a buffer is granted to the left side, both sides are trained and their clocks are good, and capture is enabled. Otherwise the emission is dropped with its cause. A capture that sees a side's clock fault, a right-to-left FIFO fault or a side reset before its window is complete is discarded. A right cable pull ends the capture with CLOCK_LOST or FIFO_FAULT, whichever the left side sees first, because the FIFO underflows a few words after the last right write, often before the clock loss reaches the left side. Every trigger that the left side sees reaches the core as an event, so a dropped emission still gets an emission number and a frame that carries its cause and no samples. A trigger that arrives while the left clock is down is not seen and gets no number and no frame. The set index of the next frame shows such a gap in indexed mode.

.. csv-table::
   :header: Code, Cause, Meaning
   :widths: 8, 20, 72

   0, NONE, "emission played"
   1, NO_BUFFER, "both buffers taken when the trigger arrived"
   2, SIDE_DOWN, "a side untrained or its clock bad when the trigger arrived"
   3, DISABLED, "capture not enabled"
   4, TRIGGER_FRAME, "parity error in the trigger's set index"
   5, SET_RANGE, "set index not below SEQUENCE_LENGTH"
   6, CLOCK_LOST, "a side's clock failed during capture"
   7, FIFO_FAULT, "right-to-left FIFO under- or overflow during capture"
   8, SIDE_RESET, "a capture side was reset during capture"
   9, SET_NOT_READY, "parameter set not fetched in time"
   10, SET_INVALID, "fetched set's index field wrong, or the set compiled for another image-point lag"

When a side's clock returns and has been stable for 2^16 fast cycles (328 us), the start-up sequence for the X2 gearing runs with that side's monitor masked, and training requests are raised on both cables. The front end ends its training pattern within 5 us of the training requests falling and sends its first trigger no earlier than 6 us after they fall. That trigger is captured normally. The host does not act, and a counter per cause reports every drop.

Host port and HyperRAM
----------------------

.. include:: spec/host.rst

Trace
-----

.. include:: spec/trace.rst

Focusing study
--------------

.. include:: spec/study.rst

Tables
------

.. include:: spec/tables.rst

Model
-----

.. include:: spec/model.rst

Protocol model
~~~~~~~~~~~~~~

.. include:: spec/murphi.rst
