Floorplan
=========

The floorplan of ``daruma_ris`` follows the sample path. Chips enter on the
west edge, are written into the chip-period buffer, are read back one period
later into capture registers in the read channel, and leave through the
canceller on the east edge. The correlator bank and the code bank share the
north band, and the bus side sits at the north edge.

Outline
-------

The die is 3400 um by 1700 um, twice as wide as it is high. The core edges
lie on the placement grid (0.46 um sites, 2.72 um rows), so the core starts
at (10.12, 10.88) um and holds 617 rows of 7347 sites.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Die
     - 3400 x 1700 um
   * - Core
     - 3379.62 x 1678.24 um (5.672 mm2)
   * - Macros
     - 1.910 mm2 (33.7% of the core)
   * - Cells and taps as placed at RTL freeze
     - 0.655 mm2
   * - Utilization as placed at RTL freeze
     - 45.3%

The outline was frozen with the RTL from a utilization of 45% (cells, taps
and macros over the core). The placed design at LANES = 16, with scan flops,
placement repair buffers and taps, needs 1.910 + 0.655 = 2.565 mm2, so 45%
asks for a core of 5.70 mm2, or 3376 x 1688 um at 2:1. With the 10 um margin
of the core on each side this was rounded to a die of 3400 x 1700 um, which
places at 45.3%. The first layouts used 3300 x 1650 um, where the same design
placed at 48.0%.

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
     - (299.92, 1197.24)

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
     - Above the north row, 167.64 um below the code bank
     - Write data and address to bank B
   * - Column gaps
     - 60.26 um
     - Side pins of both ports
   * - East strip
     - 920.00 um wide, east of the columns
     - Canceller and egress
   * - North band
     - 659.52 um, above the north row
     - Code bank, lane groups 0 to 7 from west to east, detector, bus side

The write channels are sized for the 32 din0 pins and the port 0 address
pins on the macros' outer edges. The read channel holds the 192 capture
registers of the buffer macros. The read data comes after the falling edge
and leaves half a cycle for the wire and the setup, so every register that
a dout1 pin drives directly is moved into the first row in front of that
pin after global placement. The dout1 nets are not buffered before that
move.

Each reset port drives, through its port buffer, only the synchronizer of
the other domain, with its test bypass, and the root buffer of its own
domain's reset tree, which is built behind that buffer. The port buffer and
these cells are placed in front of the port's pin before legalization, and
the net behind the port buffer is not buffered again, so the recovery path
into the synchronizer is one buffer and two short wires.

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
