Floorplan
=========

Design
------

The design is placed by nextpnr-ecp5 with its static placer and no region constraint. Only the I/O cells, the clock cells that belong to a pin or an edge clock, the PLL and the sixteen HyperRAM read byte registers have fixed sites. Every other cell, including every block RAM and multiplier, is placed where the placer puts it, so the floorplan below is a result of the committed seed and not a constraint that a later run must meet.

Locations are given in nextpnr tile coordinates. X counts columns from the left edge of the device (X0) to the right edge (X126), and Y counts rows from the top edge (Y0) to the bottom edge (Y95). Banks 0 and 1 lie on the top edge, banks 6 and 7 on the left edge and bank 3 on the right edge, so the pin plan fixes the cells that touch the pins as follows:

============================  =====================================================================
Unit                          Fixed cells
============================  =====================================================================
left capture                  lane and trigger I/O cells with their DELAYF and IDDRX2F (bank 6, left edge)
right capture                 lane I/O cells with their DELAYF and IDDRX2F (bank 3, right edge)
output link                   ODDRX2F cells of the four data pairs and the clock pair (bank 7, left edge)
usb port and registers        USB FIFO pins (bank 0, top edge)
hyperram                      HyperRAM pins with their ODDRX1F cells and the RWDS DELAYF (bank 1, top edge), and the sixteen read byte registers in the two slice rows behind the DQ pins (Y2 and Y3)
clocks and top level          oscillator pin (bank 0), reset button and LEDs (bank 1), PLL
============================  =====================================================================

Location constraints
--------------------

The flow uses four kinds of location constraint, and no other.

.. csv-table::
   :header: Constraint, Where, Reason
   :widths: 24, 22, 54

   "``LOCATE COMP`` and ``IOBUF`` on every port", constraints/bf_top.lpf, "the pin and I/O standard of each port, from the pin plan"
   "``BEL`` attribute on the PLL", rtl/top/bf_clocks.sv, "The ECLKBRIDGECS that carries the PLL's 200 MHz output to the edge clock of bank 7 is placed next to the cell that drives it. The PLL is therefore held at the upper-left PLL site (X1/Y4/EHXPLL_UL), on the side of bank 7."
   "``--85k --package CABGA756 --speed 8``", flow/make.inc, "the die, the pin map and the timing grade"
   "``BEL`` of the HyperRAM read byte registers", flow/place_capture.py (nextpnr ``--pre-place``), "Each DQ pin's rising-edge byte register goes into the slice row next to the pin (Y2) and its falling-edge register into the row behind it (Y3), in the pin's column, because nextpnr takes one clock polarity per tile. The routed DQ paths are then short and alike on every seed, which keeps the strobe inside the read budget (see doc/interface.rst, HyperRAM read). The script fails if it does not find all sixteen registers."

The forwarded clock pins (PCLKT6_0 and PCLKT3_0) are chosen in the pin plan so that each can drive the edge clock of its own bank. nextpnr then places each side's ECLKSYNCB and CLKDIVF next to its clock pin without a constraint. The link's edge clock takes ECLK1 of bank 7 and the divider CLKDIV_L1, because the left capture side already holds ECLK0 of bank 6 and CLKDIV_L0. Where each global clock enters the primary network (its DCCA site) is nextpnr's choice and is listed in the clock cell table below.

No unit is held in a region. The trackers are the largest unit and spread over most of the device. The two replay buffers use 98 of the device's 208 block RAMs, so their blocks lie in every block RAM row and are not kept together.

Placement of the committed seed
-------------------------------

The tables and the picture are written by ``tools/placement_png.py`` from the routed netlist of one place and route. Each cell is counted in the unit that its hierarchical name belongs to (for example ``core.track_array.channel[4].beam[2]`` is a tracker). A cell that synthesis or the packer named after a top-level net, such as a carry cell split off a chain, takes the unit that most of its neighbours on nets of up to 64 loads belong to. A cell that no rule reaches is counted as unattributed. The first table gives the cells of each unit by type (LUT4 for TRELLIS_COMB, FF for TRELLIS_FF, and RAMW for TRELLIS_RAMW, the write port of a LUT RAM slice), its share of all placed cells, the smallest box that holds all its cells and the box that holds its central 90 % (the 5th to 95th percentile of X and of Y). A unit whose full box is much larger than its central box has a few cells far from the rest, usually near a pin or a block RAM. The second table lists the clock cells with their sites.

.. include:: floorplan/placement.rst

.. figure:: floorplan/placement.png

   Placed cells of the committed seed, one dot per cell, coloured by unit. Grid lines mark tiles, and the legend gives each unit's share of the placed cells.

The table, the clock cell list and the picture are regenerated from a routed netlist by

::

   python3 tools/placement_png.py build/pnr-seed3/bf_top_routed.json doc/floorplan/placement.png \
       --table doc/floorplan/placement.rst --run RUN --commit COMMIT --seed 3

where RUN is the record of the run in runs/ and COMMIT the commit that it placed and routed.
