Clock and reset plan
====================

Clocks
------

One EHXPLLL multiplies the 25 MHz board oscillator to a 600 MHz VCO (CLKI divider 1, feedback divider 8 on CLKOP) and gives four outputs: CLKOP at 200 MHz (divider 3), CLKOS at 100 MHz (divider 6), CLKOS2 at 100 MHz and 90 degrees (divider 6) and CLKOS3 at 50 MHz (divider 12). CLKOP is also the feedback. The PLL has no reset input in use, and its lock output takes part in the board reset. Each capture side makes its own edge clock and word clock from its forwarded clock pin, the USB bridge drives its own clock pin, and the HyperRAM read strobe clocks the read capture registers.

==========================  ==========================================================  ========  ==============================================================  ===========================================
Net                         Source                                                      MHz       Tree                                                            LPF constraint
==========================  ==========================================================  ========  ==============================================================  ===========================================
osc_clk                     board oscillator, PCLKT0_0                                  25        dedicated clock pin to the PLL reference                        ``FREQUENCY PORT "osc_clk" 25.0 MHz``
clk_fast                    PLL CLKOP                                                   200       primary (DCCA)                                                  ``FREQUENCY NET "clk_fast" 200.0 MHz``
clk_hram                    PLL CLKOS                                                   100       primary (DCCA)                                                  ``FREQUENCY NET "clk_hram" 100.0 MHz``
clk_hram_90                 PLL CLKOS2                                                  100       primary (DCCA)                                                  ``FREQUENCY NET "clk_hram_90" 100.0 MHz``
clk_core                    PLL CLKOS3                                                  50        primary (DCCA)                                                  ``FREQUENCY NET "clk_core" 50.0 MHz``
clk_link_edge               PLL CLKOP through ECLKBRIDGECS and ECLKSYNCB                200       edge clock ECLK1 of bank 7                                      none, it clocks only the ODDRX2F cells
clk_link                    CLKDIVF (divide by 2) on clk_link_edge, CLKDIV_L1           100       primary (DCCA)                                                  ``FREQUENCY NET "clk_link" 100.0 MHz``
left_clk                    left forwarded clock pin, PCLKT6_0                          100       ECLKSYNCB to edge clock ECLK0 of bank 6                         ``FREQUENCY PORT "left_clk" 100.0 MHz``
left_word_clock             CLKDIVF (divide by 2) on the left edge clock, CLKDIV_L0     50        primary (DCCA)                                                  ``FREQUENCY NET "left_word_clock" 50.0 MHz``
right_clk                   right forwarded clock pin, PCLKT3_0                         100       ECLKSYNCB to edge clock ECLK0 of bank 3                         ``FREQUENCY PORT "right_clk" 100.0 MHz``
right_word_clock            CLKDIVF (divide by 2) on the right edge clock               50        primary (DCCA)                                                  ``FREQUENCY NET "right_word_clock" 50.0 MHz``
usb_clk                     FT232H clock output, PCLKT0_1                               60        primary (DCCA)                                                  ``FREQUENCY PORT "usb_clk" 60.0 MHz``
host.hram_ctrl.rwds_strobe  hram_rwds pin through a DELAYF of 85 taps                   100       primary (DCCA)                                                  ``FREQUENCY NET "host.hram_ctrl.rwds_strobe" 100.0 MHz``
==========================  ==========================================================  ========  ==============================================================  ===========================================

The DCCA of each primary clock is inserted and placed by nextpnr, and the sites of the committed seed are listed in the floorplan. Apart from the I/O cells, the clock cells that the RTL instantiates are the PLL, three ECLKSYNCB, three CLKDIVF and the ECLKBRIDGECS.

Domains
~~~~~~~

==========  ============================  ================================================================================
Domain      Clock                         Logic
==========  ============================  ================================================================================
fast        clk_fast                      period monitors of the two forwarded word clocks and their start-up sequences
core        clk_core                      replay core, core datapath, register file, parameter banks, link write side
hram        clk_hram, clk_hram_90         HyperRAM controller and arbiter, fetch reader, trace writer, host HyperRAM agent
link        clk_link, clk_link_edge       output slot FIFO read side, slot serializers, ODDRX2F cells
left        left_word_clock, left edge    left capture, training, alignment, trigger decoder, replay writer
right       right_word_clock, right edge  right capture, write side of the right-to-left FIFO
usb         usb_clk                       USB FIFO port and command parser
RWDS        rwds_strobe                   HyperRAM read capture registers and the write side of their queue
==========  ============================  ================================================================================

Phase relations
~~~~~~~~~~~~~~~

CLKOS2 has the divider of CLKOS and a phase setting 1.5 VCO periods later (coarse phase 2 against 1, fine phase 4 eighths against 0), which is 2.5 ns or 90 degrees at 100 MHz. clk_hram_90 clocks only the ODDRX1F of hram_ck and the falling-edge register of the CK enable, and that transfer from clk_hram is the one path between PLL clocks that the design times with a known phase (the specification, section Clocks and crossings). Every other transfer between clk_core, clk_hram, clk_link and clk_fast passes through a crossing of the specification's table as if the clocks were unrelated.

The link's word clock is divided from its own edge clock by the CLKDIVF, so the ODDRX2F cells receive an edge clock and a word clock in the phase that the divider sets. The 200 MHz output reaches bank 7 through the left ECLKBRIDGECS, which nextpnr connects to ECLK1 of bank 7, so the link divider is CLKDIV_L1. The left capture side keeps ECLK0 of bank 6 and CLKDIV_L0. The bridge is placed next to the PLL that drives it, which is why the PLL has a fixed site (see the floorplan). The link's gearing has a start-up sequence of its own on clk_core, which runs after the board reset and after every link soft reset. The ECLKSYNCB is stopped and the CLKDIVF and the five ODDRX2F cells are held in reset from the reset on. The gearing reset is released 8 core cycles after the reset ends, the release of the link domain is requested 4 cycles later, and the edge clock is started 4 cycles after that. The divider and the serializers therefore leave reset while no edge clock runs and start on the same edge clock cycle, and rst_link_n leaves reset through its synchronizer on the second clk_link edge, with no clock running when its input changes. A link soft reset first waits for the end of the slot on the pairs, and the edge clock is stopped 2 core cycles before the gearing reset, so link_clk stops on its low phase (the specification, section Output link).

The forwarded clocks come from the front end's modulator clock. They have one frequency and an unknown, slowly wandering phase, and they are unrelated to the PLL clocks. Each side's edge clock passes an ECLKSYNCB whose STOP input, together with the CLKDIVF reset, is driven by that side's clock monitor for the ECP5 start-up sequence of the X2 input gearing (the specification, section Clock monitors).

Resets
------

Every domain has its own reset, asserted asynchronously and released on the second edge of its own clock by a two-flop synchronizer (bf_reset_sync). Its flops power up at 0, so every domain is held in reset from configuration until its clock runs.

Sources
~~~~~~~

==================  ===============================================================================================
Source              Action
==================  ===============================================================================================
reset_n             reset button, active low, ANDed with the PLL lock into the board reset (board_n)
pll_locked          EHXPLLL LOCK, so every domain is held in reset while the PLL is not locked
COMMAND bits 8-11   soft reset of core, link, hram or usb. Each request holds its domain in reset for 16 core cycles.
clock_lost          from each side's monitor, resets that side while its clock is bad and until its start-up sequence ends
==================  ===============================================================================================

Domain resets
~~~~~~~~~~~~~

========================  ================  ======================================  ========================================  ===========================================================================
Reset                     Clock             Asserted by                             Synchronizer                              Clears
========================  ================  ======================================  ========================================  ===========================================================================
rst_regs_n                clk_core          board reset                             clocks.regs_reset                         register file, soft reset counters, training request toggle, LEDs, and the core ends of the register bridge, fetch and trace units
rst_core_n                clk_core          board reset, COMMAND bit 8              clocks.core_reset                         replay core, core datapath, emission count, and both capture sides
rst_link_n                clk_link          board reset, COMMAND bit 9              clocks.link_reset                         serializers and read side of the slot FIFO, after the gearing start-up sequence
rst_hram_n                clk_hram          board reset, COMMAND bit 10             clocks.hram_reset                         HyperRAM controller and arbiter
rst_usb_n                 usb_clk           board reset, COMMAND bit 11             clocks.usb_reset                          USB port, command parser and the usb end of the register bridge
rst_fast_left_n           clk_fast          board reset                             clocks.fast_left_reset                    left clock monitor
rst_fast_right_n          clk_fast          board reset                             clocks.fast_right_reset                   right clock monitor
left_side.rst_n           left_word_clock   rst_core_n, left clock_lost             left_side.side_reset                      training, aligner, trigger decoder, replay writer, read side of the right-to-left FIFO and of the grant FIFO
right_side.rst_n          right_word_clock  rst_core_n, right clock_lost            right_side.side_reset                     write side of the right-to-left FIFO
========================  ================  ======================================  ========================================  ===========================================================================

Note that the soft core reset (COMMAND bit 8) does not reach rst_regs_n. The register file keeps its settings, the register bridge keeps a pending request, and the fetch and trace units are reset only by the board reset and by their own crossing resets below. The fast resets are kept apart per monitor, so that neither reset net has to reach both edges of the device in one 5 ns cycle. Each fast synchronizer takes rst_regs_n through a clk_core synchronizer of its own (clocks.fast_left_request and clocks.fast_right_request), which is placed beside it, so the 5 ns crossing begins next to the monitor rather than at the register file.

Each side's clock monitor also drives its gearing directly, outside any synchronizer: the ECLKSYNCB STOP input and the CLKDIVF and IDDRX2F reset, in the start-up sequence of the specification's section Clock monitors.

Crossing resets
~~~~~~~~~~~~~~~

Both ends of a crossing are reset together, each through its own synchronizer on its own clock, fed by the AND of the two domain resets. The event FIFO is the exception: it follows the core reset only, so that a left reset alone loses no event.

=====================================  =================================  ==================================================================
Crossing                               Asserted by                        Synchronizers
=====================================  =================================  ==================================================================
core to link slot FIFO                 rst_core_n, rst_link_n             link_tx.core_clear_sync (clk_core level to clk_link), link_tx.write_reset (clk_core)
fetch requests and words               rst_regs_n, rst_hram_n             host.fetch.core_side_reset, host.fetch.hram_side_reset
trace records and control              rst_regs_n, rst_hram_n             host.trace.core_side_reset, host.trace.hram_side_reset
host HyperRAM commands and data        rst_usb_n, rst_hram_n              host.hram_host.usb_side_reset, host.hram_host.hram_side_reset
register bridge, core end              rst_usb_n                          host.reg_bridge.bridge_reset (clk_core)
event FIFO (left to core)              rst_core_n                         event_fifo.write_reset, event_fifo.read_reset
grant FIFO (core to left)              rst_core_n, left reset, clear      grant_fifo.write_reset, grant_fifo.read_reset
=====================================  =================================  ==================================================================

The read side of the slot FIFO is reset by rst_link_n and by the core reset through link_tx.core_clear_sync, a two-flop synchronizer, so a core reset clears it on a clk_link edge while the serializers run on. Its write side is reset from the read side's reset, so it is cleared after the read side. The grant FIFO's clear comes from the replay core, which raises it when it sees the left reset and holds it until it grants again. The behaviour of each domain reset at the ports and registers is given in the specification, section Resets, and in the board interface, section Concurrent requests.

Start-up order
~~~~~~~~~~~~~~

#. After configuration every synchronizer holds its domain in reset, and each capture side is held by its monitor's clock_lost, which is set from the monitor's reset.
#. The PLL locks. With reset_n high the board reset is released, and each domain leaves reset on the second edge of its clock: the register file and core on clk_core, the monitors on clk_fast, the hram and link domains on their clocks, and the usb domain only once the FT232H drives usb_clk.
#. The HyperRAM controller holds RESET# low for 32 clocks and waits 16,000 clocks (160 us) before its first transaction. Host HyperRAM commands and parameter fetches wait for it.
#. Each monitor waits for 2^16 fast cycles (328 us) of good word clock periods, then runs the gearing start-up sequence (ECLKSYNCB stop, CLKDIVF reset, release) and masks itself for 32 word clock edges. It then clears clock_lost, and the side leaves reset on its second word clock edge.
#. With both sides out of reset and their clocks good, the left side raises the training requests and trains all lanes. The replay core grants buffers once it sees the left reset fall.
#. The first trigger after training is captured if the host has set CONTROL.CAPTURE_ENABLE. The link sends idle slots from the first link cycle after rst_link_n rises, and the back end finds the slot boundary from them.
