Each beam has its own LVDS pair, and a fifth pair carries a 200 MHz clock. Every pair runs at 400 Mb/s and is driven by an ODDRX2F on the 200 MHz edge clock with a 100 MHz word clock, four bits per word, first bit on D0. The clock pair carries 1010 patterns from an ODDRX2F of the same edge clock, so its transitions coincide with data transitions and the receiver centres its own sampling point.

A pair carries a continuous stream of 64-bit slots, one slot per eight core cycles (160 ns), which is exactly one decimated sample period. A slot starts with 16 one bits (the sync), followed by six groups of eight bits. Each group is a 0 bit followed by seven payload bits, so the 42 payload bits never contain more than seven ones in a row and the 16 ones of the sync cannot be imitated at any bit offset. A receiver finds the slot boundary as the end of a run of at least 16 ones, and counts as locked after three consecutive slots at one offset. Once locked, it looks for sync only at the slot boundary.

The 42 payload bits are sent most significant first:

=======  ======  ==============================================================
Bits     Name    Meaning
=======  ======  ==============================================================
41       S       the slot carries a sample
40       A       the slot carries an aux word
39       F       the aux word is word 0 of a frame header
38       Z       the sample is the last sample of its frame
37:22    SAMPLE  output sample, two's complement, never 0x8000, or 0 when S is 0
21:6     AUX     header word, or 0 when A is 0
5:0      CRC     CRC-6 (polynomial x^6 + x + 1, initial value 0) over bits 41 to 6, most significant first
=======  ======  ==============================================================

A frame covers one beam of one emission. Its header is eight aux words, the first flagged F, sent in consecutive slots of its pair. Its samples follow in the sample field, in order, after the last sample of the previous frame of the same pair. The header of emission k is sent after the marker of k reaches the output stage and before its sample 0, while the samples of emission k-1 may still be flowing, which is why samples and header words have separate fields. A dropped emission has a header with cause and sample count set and no samples.

====  ===================================================================
Word  Content
====  ===================================================================
0     emission number, bits 15:0
1     emission number, bits 31:16
2     set index (9:0), beam (13:12), pulse mode (14), dropped (15)
3     drop cause (3:0), side status at the trigger (7:4), 0 (15:8)
4     sample count / 2 (15:0), 0 for a dropped emission
5     core latency in core cycles (1,600)
6     window length in units of 16 bits
7     XOR of words 0 to 6
====  ===================================================================

The output bridge crosses from the core clock to the link word clock through an asynchronous FIFO of slots. The link word clock is twice the core clock from one PLL, so the FIFO neither fills nor empties in operation. A slot with neither S nor A set is an idle slot. Frame records wait in a queue of 16 in the bridge. Each frame takes eight aux slots (64 core cycles), so played emissions, which are at least 1,488 cycles apart, always fit, and only a burst of more than 16 dropped triggers faster than one per 64 core cycles (1.28 us of modulator time) can overflow the queue. A lost record is counted in a sticky status bit.

Start and resets
~~~~~~~~~~~~~~~~

The word that the serializer cells take (link_words) and the slot register rest at all ones while the link domain is in reset. Ones ahead of a slot merge with its 16 sync bits, so the back end still finds the slot boundary at the end of the run. An idle slot has a payload and a CRC of 0, so on a pair it is 16 ones followed by 48 zeros, which is the longest run of zeros on a running pair. A slot is never cut by a soft reset.

The link gearing starts after the board reset and after every link soft reset. Its steps are counted in core cycles from the release of the link start reset, which comes 2 core cycles after the board reset or the 16-cycle link hold ends.

====  ==================================================================================================
Step  Action
====  ==================================================================================================
0     ECLKSYNCB stopped, CLKDIVF and the five ODDRX2F cells reset, link domain reset, all held from the start of the reset
8     gearing reset released, edge clock still stopped
12    release of the link domain requested (link_ready), edge clock still stopped
16    edge clock started
====  ==================================================================================================

rst_link_n rises at the second clk_link edge after the edge clock starts. Counting the first clk_link edge at which rst_link_n is high as edge 0, the serializers start a slot at edge 0, and link_words holds word k of that slot after edge k. The read side of the slot FIFO leaves reset with rst_link_n, so it can give a slot at edge 0. The write side follows 2 to 3 core cycles later, so the first slot after a board or link reset is an idle slot. Idle slots follow until the FIFO holds a slot, and from then on slots follow one another without a gap.

While the edge clock is stopped, link_clk and the data pairs are low and link_clk does not toggle. From the first rising edge of link_clk after the restart, each data pair carries 12 ones (the three resting words that the cells take before edge 0), followed by the 16 sync bits of the first slot, so the first group bit of the link follows 28 ones.

A link soft reset (COMMAND bit 9) takes effect at the end of the slot on the pairs. The request is held on clk_core (link_stop_request) and reaches the link through a two-flop synchronizer. At the first slot boundary at which the serializers see it they start no slot and send resting ones, so the slot in progress is completed, whether the request fell in its sync bits, in the header or data of a frame slot or in an idle slot. The link reports the stop back to clk_core through a two-flop synchronizer. The edge clock is then stopped, the gearing reset follows 2 core cycles later, and the link is held in reset for 16 core cycles before it starts as above. link_clk stops on its low phase, and the data pairs fall to 0 only at the gearing reset, with no further clock edge. Between the end of the last slot and the stop each data pair carries ones only. Their number depends on the phase of clk_core against clk_link and on the stop latency of the ECLKSYNCB, which the simulation model takes as two falling edges of the edge clock. It lies between 6 and 16 on that assumption, and it is 12 in simulation.

The slots in the FIFO when the request is taken, and every slot that the core makes until the write side of the FIFO leaves reset again, are lost. The frame in flight therefore loses header words or samples at a slot boundary, and no slot has a CRC error. The back end loses its clock during the stop and finds the slot boundary again from the first slot after the restart. A request that arrives while the link domain is in reset waits for the end of the first slot after the start. The core, its frame records and its counters are not touched.

A core soft reset (COMMAND bit 8) does not stop the serializers or link_clk, and the slot boundary does not move, so the back end keeps its lock. The slot FIFO is emptied at both ends. The core reset reaches the read side through a two-flop synchronizer on clk_link, 2 to 3 link cycles after rst_core_n falls, and the write side is cleared after the read side. A slot that the serializers take from the FIFO before the read side is cleared (at most one) is sent whole. From then on the pairs carry idle slots until the core makes slots again. The frame in flight is cut at a slot boundary without a CRC error.

The board reset (reset_n low or PLL lock lost) stops the edge clock and resets the gearing at once. link_clk and the data pairs go low, and the slot on the pairs is cut there, so the back end receives no further bit of it. After the board reset the link starts as above.
