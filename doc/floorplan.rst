Floorplan
=========

The floorplan of ``daruma_ris`` follows the sample path. Chips enter on the
west edge, are written into the chip-period buffer, are read back one period
later into capture registers in the read channel, and leave through the
canceller on the east edge. The correlator bank and the code bank share the
north band, and the bus side sits at the north edge.

Outline
-------

The die is 3300 um by 1650 um, twice as wide as it is high. The core edges
lie on the placement grid (0.46 um sites, 2.72 um rows) and on the 0.34 um
met1 track pitch, so the core starts at (10.12, 10.88) um and holds 599 rows
of 7130 sites.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Die
     - 3300 x 1650 um
   * - Core
     - 3279.80 x 1629.28 um (5.344 mm2)
   * - Macros
     - 1.910 mm2 (35.8% of the core)
   * - Cells and taps at 45% utilization
     - 0.494 mm2

The outline is set from a utilization of 45% (cells, taps and macros over
the core) with the estimated cell area, and is frozen at RTL freeze from the
first full synthesis.

Macros
------

The six buffer macros (``sky130_sram_2kbyte_1rw1r_32x512_8``, 683.10 x
416.54 um) stand in three columns, one 32-bit slice each, and two rows, one
bank each. In the kit's view dout1 lies on the north edge and din0 on the
south edge, so bank A stands in R0 in the south row and bank B in MX in the
north row. Both rows then turn dout1 to the read channel between them and
din0 to the write channels outside. Port 0 has its control pins on the west
side and port 1 on the east side, so the columns are 60 um apart.

The code bank (``sky130_sram_1kbyte_1rw1r_8x1024_8``, 455.30 x 446.46 um)
stands at the west end of the north band in MX. Its dout1 pins and its port 1
address pins then meet at its south-east corner, facing the lane groups to
the east, while the bus writes reach port 0 from the north.

The macros are found by master name and taken in the order of their
instance names. Buffer macro *m* goes to column *m* mod 3 and to the south
row for *m* < 3. The write channels are at least 60 um and the read channel
at least 120 um wide. Each macro's top edge is then raised to 1.5 um above a line of the global router's 6.9 um
grid, which starts at the die corner, so that both pin edges of a macro
block as little of a routing cell as possible. The code bank keeps at least
40 um to the core's north edge.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left (um)
   * - Buffer 0, 1, 2 (bank A)
     - R0
     - (299.92, 74.86), (1043.28, 74.86), (1786.64, 74.86)
   * - Buffer 3, 4, 5 (bank B)
     - MX
     - (299.92, 613.06), (1043.28, 613.06), (1786.64, 613.06)
   * - Code bank
     - MX
     - (299.92, 1148.94)

Regions and channels
--------------------

.. list-table::
   :header-rows: 1

   * - Region
     - Extent
     - Contents
   * - West strip
     - 289.80 um wide, full height
     - Ingress registers, framing, channel sum, per-chip flag
   * - South write channel
     - 63.98 um, below the south row
     - Write data and address to bank A
   * - Read channel
     - 121.66 um, between the rows
     - dout1 capture registers, bank select, the chip_clk trunk
   * - North write channel
     - Above the north row, 119.34 um below the code bank
     - Write data and address to bank B
   * - Column gaps
     - 60.26 um
     - Side pins of both ports
   * - East strip
     - 820.18 um wide, east of the columns
     - Canceller and egress
   * - North band
     - 610.56 um, above the north row
     - Code bank, lane groups 0 to 7 from west to east, detector, bus side

The write channels are sized for the 32 din0 pins and the port 0 address
pins on the macros' outer edges. The read channel holds the 192 capture
registers of the buffer macros. The read data comes after the falling edge
and leaves half a cycle for the wire and the setup, so every register that
a dout1 pin drives directly is moved into the first row in front of that
pin after global placement. The dout1 nets are not buffered before that
move.

Rows keep 10 um from every macro, and row pieces under 14 um wide are
dropped, since they would get no tap. Soft placement blockages cover the
column gaps beside both macro rows, so the global placer leaves them to the
side pins of the macros. Taps (``sky130_fd_sc_hd__tapvpwrvgnd_1``) are
placed every 14 um.

Pins
----

Pins are assigned to edges by their port names and placed for short wires
within the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - West
     - ``in_*``, ``chip_rst_n``, and ``chip_clk`` within 20 um of the read
       channel's middle
     - met3
   * - East
     - ``out_*``
     - met3
   * - North
     - ``ahb_*``, ``irq``, ``hclk``, ``hrst_n``
     - met2
   * - South
     - ``scan_*``, ``test_mode``
     - met2

Power grid and layers
---------------------

The supply nets are ``VPWR`` and ``VGND``, which also take the SRAM pins
``vccd1`` and ``vssd1``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
   * - met1
     - Rails along every row
     - 0.48 um
     - 2.72 um
   * - met4
     - Vertical straps, cut at the macros
     - 1.6 um
     - 50.6 um
   * - met5
     - Horizontal straps, across the macros, block pins
     - 1.6 um
     - 102.0 um

Each SRAM has its supply rings on met3 and met4. The met5 straps that cross a
macro are joined to the met4 sides of its rings, so each buffer macro is fed
at four or five points on each side. The block is fed through its met5
straps.

Signals route on met1 to met4. met5 carries only the power straps and the
clock trunks.
