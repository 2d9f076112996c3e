The host side is made of three clock domains. The usb domain (60 MHz, from the bridge's clock pin) runs the USB FIFO port and its command parser. The core domain holds the register file, the core end of the parameter fetch and the trace record capture. The hram domain (100 MHz, PLL CLKOS, with CLKOS2 at 90 degrees for the HyperRAM clock pin) holds the HyperRAM controller, its arbiter and the three HyperRAM clients: the fetch reader, the trace writer and the host access agent. The RTL is in rtl/host, with bf_host as the wrapper that connects the units.

=================  ==========  =================================================================
Unit               Domain      Function
=================  ==========  =================================================================
bf_usb_port        usb         FT232H synchronous 245 FIFO interface and command parser
bf_reg_bridge      usb, core   register request and acknowledge toggles
bf_regs            core        register file of the board interface document
bf_hram_host       usb, hram   HyperRAM commands of the host, with their four FIFOs
bf_fetch           core, hram  parameter set fetch into the two banks
bf_trace           core, hram  trace record capture and trace writer
bf_hram_arbiter    hram        fixed priority, one burst at a time
bf_hram_ctrl       hram        HyperBus sequencer, I/O cells and read capture
bf_host_fifo       two         dual-clock FIFO with fill levels and a registered read port
=================  ==========  =================================================================

USB FIFO port
~~~~~~~~~~~~~

The FT232H runs in its synchronous 245 FIFO mode and drives usb_clk. Every input pin is registered on the rising edge of usb_clk, and every output is driven from a register. A byte is read on an edge where RD# and RXF# are both low, so the port knows after that edge whether a byte came, and it accepts every such byte into a 16-byte receive queue. RD# is only lowered while the queue has room for five more bytes, which covers the bytes in flight. OE# is lowered one cycle before RD#. The port never drives usb_data while OE# is low, and after a read it leaves one cycle with neither side driving before it writes. In reset RD#, WR# and OE# are high and usb_data is not driven.

A byte is written on an edge where WR# and TXE# are both low. The port cannot wait a cycle to learn whether its byte was taken, so the next value of the data and WR# registers is chosen from the TXE# pin in the same cycle. This is the one path of the port that runs from a pin through logic into a register, and it sets the port's timing budget below. usb_siwu_n is held high.

The parser handles one command at a time and answers each in order, as the host protocol requires. The cases the protocol leaves open are decided as follows.

==========================================================  ==============================================================
Case                                                        Behaviour
==========================================================  ==============================================================
register address that is not in the register map            status 1, nothing written, data 0 in a read reply
register write to a read-only register                      ignored, status 0
HyperRAM count of 0 or above 4,096                          status 2, checked before the address
HyperRAM address odd, or address + 2 x count above 8 MiB    status 1
refused HyperRAM write                                      its 2 x count data bytes are read and discarded, then the reply
refused HyperRAM read                                       reply 0xA1 and the status only, no data bytes
HyperRAM write into the trace region while a trace runs     status 1, data discarded
transfer lost to a reset of the hram domain                 status 3 for a write, zero bytes for the rest of a read
==========================================================  ==============================================================

Status 3 is not part of the host protocol table. It is needed because a reset of the hram domain can end a HyperRAM command after it was accepted, and the parser must still consume the host's bytes and send a reply of the promised length.

Register bridge
~~~~~~~~~~~~~~~

A register access crosses from usb to core as a request toggle with the address, data and direction held in usb registers, and returns as an acknowledge toggle with the read data and the error flag held in core registers. Both toggles pass through two-flop synchronizers, and the held values are stable for at least two receiving cycles before the toggle is seen. The register file answers in the cycle of the request, and settings and action pulses take effect in the following core cycle.

The core end of the handshake (its synchronizer, the last request seen and the acknowledge toggle) is reset with the usb domain only, through its own reset synchronizer on the core clock. A request is taken only while the core domain is out of reset. So a reset of the core alone holds a pending request until the register file is out of reset and then carries it out once, in the first core cycle after the reset ends. It never acknowledges a request that the register file has not seen, and it never repeats one. A reset of the usb domain resets both ends of the handshake together, and the reply of a command in progress is lost. A write to COMMAND that resets the usb domain can therefore lose its own reply.

HyperRAM controller
~~~~~~~~~~~~~~~~~~~

The device is a 64-Mbit HyperRAM used in its power-up configuration, which is assumed to be fixed latency with an initial latency of 6 clocks (HyperBus Specification, Low Signal Count, High Performance DDR Bus, section Read Transactions for the fixed 2x latency, and the device data sheet, section Configuration Register 0, for the default of 6 clocks, both taken as assumed figures). Every transaction then has a latency of 2 x 6 = 12 clocks, no configuration register write is needed, and RWDS during command-address is not examined. The controller counts the 12 latency clocks after the three command-address clocks, so write data starts on clock 16 of the transaction. That reading of the write transaction timing is an assumption that must be confirmed on the board, and the parameter LATENCY_CLOCKS moves it.

Every transaction is a linear burst of 1 to 64 words in the memory space. The sequence is one clock with CS# low and CK stopped, three command-address clocks, 12 latency clocks, one clock per word, one clock with CS# low and CK stopped, and 4 recovery clocks with CS# high. After its reset the controller holds RESET# low for 32 clocks (320 ns) and then waits 16,000 clocks (160 us) before the first transaction, which covers the device's power-up time.

==================================  =========  ==========  ==================================
Figure                              Assumed    Design      Note
==================================  =========  ==========  ==================================
CK period                                      10 ns       PLL CLKOS2
DQ setup and hold to CK (write)     1.0 ns     2.5 ns      less the output skew
CS# setup before the first CK       3 ns       12.5 ns
CS# hold after the last CK          0 ns       12.5 ns
CS# high between transactions       40 ns      50 ns       4 recovery clocks and 1 idle clock
CS# low time, longest burst         4 us       0.85 us     64 words, read with capture delay
CK to DQ and RWDS (read)            1 to 7 ns  any         read data is captured by RWDS
RWDS to DQ skew (read)              0.8 ns     2.5 ns      RWDS delayed by DELAYF
RESET# low                          200 ns     320 ns
RESET# high to CS# low              400 ns     160 us
==================================  =========  ==========  ==================================

Outputs are driven by ODDRX1F cells. The eight DQ cells are clocked by clk_hram and carry the rising-edge byte on D0 and the falling-edge byte on D1. The CK cell is clocked by the 90 degree clock with D1 at 0, so every CK edge sits 2.5 ns after a DQ transition, in the middle of the byte. The CK enable is retimed on the falling edge of the 90 degree clock, which gives the path from the state register 7.5 ns instead of 2.5 ns. CS#, RESET#, the DQ output enable and the RWDS output enable are plain registers on clk_hram. RWDS is driven low during write data, so no byte is masked. The output enables are held one clock beyond the last ODDRX1F byte, so a one-clock difference between the ODDRX1F model and the cell does not cut the last byte.

Read data is captured with RWDS as the strobe. RWDS passes through a DELAYF set to 85 taps (2.125 ns at the assumed 25 ps per tap). The rising edge of the delayed strobe registers the first byte of a word and the falling edge the second, each in a fabric register that the flow places in the two slice rows behind its DQ pin (flow/place_capture.py). Each rising edge then writes the word of the previous strobe cycle into a 16-word capture queue, whose Gray-coded write pointer is synchronized into clk_hram. RWDS has no edge after the last word of a burst, so the controller clocks one word more than it delivers, and drops the queue entry of the burst's first rising edge, which holds no word of the burst. The extra word costs one clock per burst, 16 clocks in the fetch of a parameter set. The queue is enabled from the middle of the latency until the burst ends, so the RWDS pulse of the command-address phase is never taken as data. The controller waits up to 32 clocks after the last CK for the words of a read. Missing words are delivered as zero and set the sticky read_error output, so no client waits forever.

The capture path is the one place where data is clocked by a strobe from a pin. With the byte registers next to their pins, the routed RWDS path to their clock pins is about 0.37 ns longer than the DQ paths to their data pins, so the DELAYF is set 15 taps short of the quarter clock (100 taps). tools/io_paths.py adds the setting's offset from 100 taps to the routed difference and checks the sum against the plus or minus 0.725 ns that the read budget in the interface document leaves.

A 64-word burst takes 86 clocks for a write and about 89 for a read, so one burst moves 128 bytes in 0.86 us, 149 MB/s (74%). The trace needs 50 MB/s, one burst every 2.56 us.

Arbitration
~~~~~~~~~~~

The arbiter takes the fetch reader first, then the trace writer, then the host agent. It chooses when the controller is idle, and the chosen client keeps the controller for exactly one burst. Write data is pulled with a read strobe one clock ahead of the byte that carries it, and the client presents the word in the clock after its strobe. Read words are pushed one per clock with a valid flag. A client must therefore hold a whole burst ready before it asks. The fetch reader and the host agent ask only when their FIFO toward the other domain has room for 64 words, and the trace writer and the host agent write only words that are already in their FIFO.

Parameter fetch
~~~~~~~~~~~~~~~

A fetch request from the replay core (fetch_request, fetch_set, fetch_buffer, fetch_number) clears bank_ready of that buffer, sets its bank_number to fetch_number and sends the set index, the buffer and a 2-bit generation through a 4-deep request FIFO to the reader. The reader reads the 1,024 words of the set from word address set x 1,024 in 16 bursts of 64 and returns them through a 128-word FIFO tagged with buffer and generation. The core end pops one word per core cycle and writes it through bank_write at addresses 0 to 1,023 in order. After word 1,023, bank_ready is set. bank_set_bad (also given as bank_invalid) is set with it when bits 9:0 of word 3 differ from the set index asked for, or when word 239 of any of the four beam blocks differs from the image-point lag A, so the replay core finds the bank ready and drops the emission with SET_INVALID. A full set takes about 21 us, limited by the core rate.

A new request for a buffer supersedes an unfinished one. The core end moves to the new generation at once and drops every word of an older generation, and the reader abandons the old set after its current burst. A host HyperRAM write whose burst overlaps the set being read waits until that fetch ends, so the emission uses the set as it was when its fetch started. A burst that was already waiting for the controller when the fetch started is withdrawn and asks again after the fetch. Only a burst granted in or before the fetch's first cycle is written ahead of it.

fetch_error (STATUS bit 9) is sticky until the board reset. It is set when a request finds the hram side in reset or the request FIFO full, and when a reset of the hram domain ends a fetch in progress. The bank of a failed fetch stays not ready, and the replay core drops the emission with SET_NOT_READY.

Trace
~~~~~

The core end selects the channel of TRACE_CONTROL in all four beams from the 128 decimator outputs (index b x 32 + c) at each sample and writes the 64-bit record as four 16-bit words into a 1,024-word FIFO (one DP16KD, 256 records), word 0 holding bits 15:0. A record is written only if the FIFO has room for eight words. Otherwise the trace stops with TRACE_STATUS.full, and TRACE_FILL shows the records kept. The trace also stops with full after the 786,432nd record, and it stops on STOP and on a reset of the hram domain.

ARM clears TRACE_FILL, full and read-ahead and toggles a restart request to the writer. The writer answers once its FIFO is empty and it has set its write pointer back to the start of the trace region (word address 0x100000). The trace then starts with the first sample 0 of an emission. TRACE_STATUS.running is set from ARM until the trace stops, so a host write into the trace region is refused while a trace is armed as well.

The writer writes a 64-word burst whenever its FIFO holds 64 words, and writes whatever it holds after 256 clocks (2.56 us) without a new word, which flushes the tail of each emission. The host agent compares every read burst with the writer's pointer, and a burst that reaches a trace address at or above it while a trace runs toggles the read-ahead flag into the core domain.

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

Every FIFO between two of these domains is reset when either domain is. Its two ends have their own reset synchronizers, fed by the AND of the two domain resets, so both ends start empty together and a reset of one domain alone never leaves a pointer behind. Each end also keeps a registered copy of its own synchronized reset, which is how it sees the other domain's reset. Such a reset is at least one receiving clock long, because the synchronizer releases it on the second edge.

=====================  ====================================================================================
Reset alone            Effect on the host units
=====================  ====================================================================================
usb                    parser and queues cleared, the HyperRAM agent and its FIFOs cleared, the command in progress lost
core                   none: the register file, the register bridge and the fetch and trace units are reset by the board reset only, so a soft core reset keeps the settings, a pending register request and a fetch or trace in progress
hram                   controller, arbiter, fetch reader, trace writer and agent cleared, a fetch in progress fails, the trace stops, a host HyperRAM command in progress ends with status 3
=====================  ====================================================================================

Timing budget of the USB port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of the bridge are assumed from the FT232H data sheet (FT232H Single Channel Hi-Speed USB to Multipurpose UART/FIFO IC, section FT245 Synchronous FIFO Interface Mode Signal Timing) and must be checked against it. Board traces are assumed to be 0.5 ns each way.

=============================================  ==========  ===============================================
Figure                                         Value       Source
=============================================  ==========  ===============================================
usb_clk period                                 16.67 ns    60 MHz
RXF#, TXE# and data valid after usb_clk rise   7.15 ns     assumed, maximum
setup of RD#, WR#, OE# and data                8.0 ns      assumed
hold of RD#, WR#, OE# and data                 0 ns        assumed
=============================================  ==========  ===============================================

The inputs therefore leave 16.67 - 7.15 - 1.0 = 8.5 ns for the FPGA input path and its setup, and the outputs leave 16.67 - 8.0 - 1.0 = 7.7 ns for the clock insertion, the clock-to-output and the output buffer. The TXE# path to the WR# and data registers must fit in the first figure with its selection logic. Every input passes a fixed 80-tap input delay (DELAYG, 2.0 ns nominal) that moves the input hold requirement into the setup margin, and the budget of both sides is in the board interface, section Interface timing. None of these paths is checked in the routed delays.

Verification
~~~~~~~~~~~~

The smoke test (tests/unit/host_smoke) runs bf_host in Icarus with a model of the bridge, which holds TXE# high in a fifth of its cycles at random, and a HyperRAM model, which checks DQ setup and hold of 1.5 ns around every CK edge during command-address and write data, CK low at CS# fall, and the reset recovery. It covers register reads and writes with the refusals above, HyperRAM writes and reads, fetches into both banks with a bad index field and a superseded request, a host write held behind a fetch, a host write already waiting for the controller when a fetch of its set starts, two traces (one stopped, one that fills a 1,000-record region with a read-ahead and two refused writes), and a reset of each domain alone in mid-transfer followed by an access right after. It also runs with one HyperRAM word corrupted, with the waiting write expected ahead of the fetch, and with the withdrawal forced off, and must fail in each.
