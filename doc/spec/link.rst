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
5     core latency in core cycles (1,088)
6     window length in units of 16 bits
7     XOR of words 0 to 6
====  ===================================================================

The output bridge crosses from the core clock to the link word clock through an asynchronous FIFO of slots. The link word clock is twice the core clock from one PLL, so the FIFO neither fills nor empties in operation. A slot with neither S nor A set is an idle slot. Frame records wait in a queue of 16 in the bridge. Each frame takes eight aux slots (64 core cycles), so played emissions, which are at least 528 cycles apart, always fit, and only a burst of more than 16 dropped triggers faster than one per 64 core cycles (1.28 us of modulator time) can overflow the queue. A lost record is counted in a sticky status bit.
