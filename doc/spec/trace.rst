Tracing is a bounded capture into the trace region of the HyperRAM (6 MiB, 786,432 records). TRACE_CONTROL.ARM starts a trace at the next emission that is played. From then on one 64-bit record is written per decimated sample of every played emission, for the selected channel in all four beams, until the region is full or STOP is written. A full trace stops and sets TRACE_STATUS.full, so nothing is ever overwritten. The trace writes 50 MB/s, which exceeds what the USB bridge reads (about 40 MB/s), so a host that reads during a trace can overtake the writer. A read of an address the writer has not reached sets the sticky read-ahead flag, so the host knows that the data it read is not trace data.

The trace writer sits in the HyperRAM domain and receives records from the core through an asynchronous FIFO of 256 records (41 us). The fetch of a parameter set has priority over the trace, so a trace write can wait for up to one set fetch (about 12 us), which the FIFO covers with margin. A record that still finds the FIFO full stops the trace and sets TRACE_STATUS.full, with TRACE_FILL showing the records kept. No input at the board ports makes a fetch longer, so this stop cannot be reached from the board. It is tested in the unit testbench tests/unit/trace_fifo, which holds off the writer's HyperRAM grant until the FIFO is full. A record needs room for eight words, so the FIFO keeps (1,024 - 8) / 4 + 1 = 255 records before the stop.
