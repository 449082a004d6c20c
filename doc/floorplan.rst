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

Spare cells
~~~~~~~~~~~

Spare gates and scan flops stand in small groups over every region of
logic, so that a later change can be made in the metal layers alone. Each
group holds thirteen gates, two scan flops and a tie cell
(``sky130_fd_sc_hd__conb_1``) of its own. Every input is tied through that
cell, the clock pins low and the reset pins high, and every output is
open, so the flops are never clocked and no path is timed through a spare.
The flops are not in the scan chains.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per group
     - Cells of release 1.2 that it stands for
   * - ``nand2_1``
     - 4
     - nand2 (64), and the nor4 (8) and and4 (2) as NAND trees
   * - ``nor2_1``
     - 2
     - nor2 (1), or4 (1)
   * - ``inv_2``
     - 2
     - the inverted inputs of and2b and or2b (15), polarity
   * - ``and2_1``
     - 1
     - and2 (6), and2b (14), and3 (3)
   * - ``or2_1``
     - 1
     - or2 (9), or2b (1), a21o (1)
   * - ``mux2_1``
     - 1
     - mux2 (8)
   * - ``xor2_1``
     - 1
     - xor2 (1), xnor2 (1) with an inverter
   * - ``buf_2``
     - 1
     - slew buffers on the new wires (18)
   * - ``sdfrtp_1``
     - 1
     - registers with a reset (10 of 11)
   * - ``sdfxtp_1``
     - 1
     - registers without a reset (1 of 11)

The mix follows release 1.2, the largest change so far (Release 1.2 ECO
document): 121 gates and 11 scan flops, and 18 slew buffers that the repair
added on its nets. Of the gates, 73 were NAND and NOR gates (64 of them
nand2_1 of the floor load), 37 AND and OR gates, 15 of which take an
inverted input, 8 mux2_1 and 2 XOR gates. A group keeps these proportions
in two-input gates, which also build the wider ones, with two inverters for
the inverted inputs. One mux, one XOR and one buffer are the least that a
group can hold. Ten of the eleven new registers had a reset, while 85% of
the design's flops (sdfxtp) have none. An sdfrtp_1 whose reset pin stays
tied high serves as a flop without reset, so every group holds one flop of
each kind.

Each region of logic gets one group for every 500 of its placed cells, and
at least one. Its cells are cut into as many parts of equal count, each
part across its longer side, and a group stands at the middle of each part,
so that groups lie closer together where the logic is dense. A part whose
middle nine tenths of cells spread over more than 300 um is cut in two
again, as long as each half keeps 50 cells. The column gaps hold only the
cells at the macros' side pins and take no group. The figures follow from
reach and capacity:

- A spare serves the logic within about 150 um of it. 150 um of signal
  wire is about 30 fF, which adds about 0.3 ns to the rising output of a
  nand2_1 at ss_100C_1v60. Parts no wider than 300 um keep most cells
  within that distance of their group.
- In the north band, 26,325 cells on 0.864 mm2, one group for 500 cells is
  one for every 16,400 um2, a pitch of about 130 um, so the groups are
  also within reach of each other and a change can draw on several.
- The detector, where most of release 1.2's change lay, then holds 37
  groups inside the box of its middle nine tenths of cells (1,075 to
  1,988 um by 1,095 to 1,625 um): 481 gates and 74 flops, four times the
  gates and six times the flops of release 1.2.

As placed (record r19), each region holds these groups, and each of its
cells lies at these distances from the middle of its nearest group.

=============== ============ ====== ========== ============= =========
region          placed cells groups median     95th          farthest
                                    distance   percentile
=============== ============ ====== ========== ============= =========
north band      26,325       53     54 um      95 um         476 um
north channel   9,570        20     54 um      107 um        218 um
read channel    7,029        18     51 um      93 um         199 um
east strip      6,351        15     52 um      94 um         649 um
west strip      1,160        5      73 um      298 um        666 um
south channel   124          1      410 um     533 um        590 um
column gaps     88           0      294 um     447 um        477 um
=============== ============ ====== ========== ============= =========

The cells far from a group in the strips and the south channel are mostly
port and repair buffers along the edges and the write channel, which a
change of the logic seldom needs.

The 112 groups hold 1,792 cells with their tie cells, 14,434 um2 in all:
2.3% of the 615,662 um2 of placed cells (taps aside) and 0.25% of the
core. Utilization of the core by cells, taps and macros rises from 45.6%
to 45.9%.

The groups are added after the placement's electrical repair and placed by
its legalization. The gates stand in one row about the middle of their
part with the tie cell among them, which keeps the tie nets short, and the
flops in the row above. A group keeps 20 um from the macros, clear of the
capture registers' row, and 20 um from the middle line of the read
channel, where the chip_clk pin and the trunk buffers stand. The line runs
on through the west strip to the east spine and is kept clear there too.

The spares are named by group and kind, ``spare_<group>_<kind>_<index>``
(``spare_43_nand2_2``), with the tie cell ``spare_<group>_tie`` and the tie
nets ``spare_<group>_low`` and ``spare_<group>_high``. The gates, the tie
cells and the tie nets are under dont_touch, so the repairs neither remove,
resize nor buffer them. The flops are left free, because a flop under
dont_touch stops the tree builder, and their tie nets hold them. A net set
aside for a routing pass frees the cells under dont_touch on it and holds
them again after the pass. The stitching and the scan checks pass over a
scan flop named ``spare_*`` whose clock pin is on a tie net.
``flow/metal_eco.tcl`` holds the procedures that take spares for a change.

Release 2.2's ECO (Release 2.2 ECO document) took 18 spares from groups 72
and 73. Release 3.0 is laid out again from the RTL, so all 112 groups are
free once more, each of 10 gates and flops of the kinds above and a tie
cell.

Pins
----

The pins belong to the SoC top, and the block takes them as an input. The
pin assignment, ``constraints/daruma_ris_pins.tsv``, gives every signal
port bit its edge, layer, centre and size. It is written by
``scripts/pin_assignment.tcl`` (``make pin-assignment``) from release 1.2's
abstract, so every pin stands where release 1.2 put it and the top routes
to release 1.2's pins. The floorplan stage gives each pin its row's shape
exactly, in database units, and stops when a port has no row, when a row
names no port, or when a shape's edge is off the 5 nm grid (``make
pin-assignment-case`` shows the first two). Placed by their centres, the
north and south pins, 0.485 um long, came half a nanometre off the grid,
and the router left 450 off-grid markers at the edge pins. ``make
release-targets`` compares every pin of the abstract with its row, and the
pin tables with release 1.2's.

Release 1.2's pins were placed by the pin placer for short wires within
fixed edges. Release 2.0 placed them again on the folded netlist: the ends
of the buses in the pin table moved by up to 38 um, and compared bit by bit
with release 1.2's abstract, 274 of the 312 pins moved, by up to 196 um.
The assignment is therefore fixed. The pins are in place before global
placement, which places the port registers and the logic behind them by
wire length against the fixed pins. In the trials the in_data registers lay
within 320 um of their pins, while in_valid's and in_start's lay 1,340 um
away and out_start's 970 um, with at least 2.9 ns of slack at ss on each.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - West
     - ``in_*``, ``chip_rst_n``, and ``chip_clk`` in the read channel
       (at 571.54 um)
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

Clock distribution
------------------

chip_clk clocks 10,069 register clock pins and the 14 clock pins of the
seven SRAMs, spread over the whole core. hclk clocks 1,064 registers of the
bus side along the north edge. Every net of either clock above the leaf
buffers is routed on met4 and met5 at twice the minimum width and spacing,
and must stay under 0.40 ns at ss_100C_1v60 on extracted wires. The plan
holds each such net to 0.27 ns at ss on the layout's estimate.

Port budgets count from the mean clock arrival at the registers, so the
insertion delay does not use them up. It does shift the recovery of both
reset ports into the other clock's synchronizer under the 12.5 ns crossing
limit, since a reset's input delay counts from its own clock's mean
arrival. On the folded design's first layout, at a chip_clk mean of 5.9 ns
at ss, chip_rst_n reached the hclk synchronizer with 1.8 ns to spare and
hrst_n the chip_clk one with 1.5 ns. scan_en's paths into hclk registers,
which earlier plans took as a bound of about 5.4 ns, are timed by no
sign-off mode: scan_en is held at 0 in the functional mode, and in shift
mode both clocks run at 50 ns. The flow leaves scan_en free so that it gets
a buffer tree and shift paths get hold repair, and its setup repair holds
scan_en at 0. Release 2.0 bounds the latest chip_clk register at release
1.2's 5.942 ns at ss rather than the mean, and the plan adds no level that
the latest tap does not need.

Wire and driver figures
~~~~~~~~~~~~~~~~~~~~~~~

The figures per micron below were fitted to the nets of a routed layout
extracted with the kit's maximum rules (record r16). The layout stages take
them from one table (``flow/layer_rc.tcl``) and set them as they stand.
Clock nets above the leaf buffers are priced by the layers they will take,
so the clock tree stage gives met4 and met5 their double-width figures, and
placement and routing, where met4 carries signals, the minimum-width ones.

=========================== ============ ==================
wire                        ohm per um   fF per um
=========================== ============ ==================
met4, double width          0.087        0.22
met5, double width          0.010        0.32
met4, minimum width         0.180        0.16
signal, mean over met1-met4 1.03         0.20
=========================== ============ ==================

The wire's own delay is small against the drivers' edges. 555 um of
double-width met4 is 48 ohm and 122 fF, and of met5 5.6 ohm and 178 fF,
so the Elmore delay is 4 ps or less. The driver's output edge at its whole
load sets the edge at the far pin, and every level is sized by its driver's
table at ss (input edge 0.22 ns):

=================== ========== ============= ============= =====================================
driver              input cap  load at 0.30  load at 0.40  longest met5 wire for 0.30 ns
=================== ========== ============= ============= =====================================
clkbuf_16           7.5 fF     185 fF        255 fF        555 um to 1 load, 485 to 4, 390 to 8
clkbuf_8            3.9 fF     108 fF        150 fF        320 um to 1 load, 240 to 8
sdlclkp_4 (gate)    4.0 fF     59 fF         83 fF         160 um to its own clkbuf_16
clkbuf_2 (stage)    2.2 fF     34 fF         47 fF         beside the next stage only
=================== ========== ============= ============= =====================================

A clkbuf_16 stage takes 0.32 ns at 40 fF and 0.48 ns at 180 fF at ss. At
tt it takes about 0.63 and at ff about 0.43 of its ss delay.

The estimate prices a net by its Steiner tree, which routes longer. Over
the trunk nets of the routed full4 layout the estimate gave 0.88 of the
extracted edge at the median and 0.73 at the tenth percentile, so the aim
is 0.27 ns, which reaches 0.37 ns in the worst tenth. The transition report
on extracted wires judges every layout (record r16).

Where a copy at a group of loads would take the net above over the aim as
well, the level repair leaves the net over it, and extracted such nets came
out over the clock limit: in release 3.0 (run full23) 41 pins were over
0.40 ns, the worst 0.481 ns at six leaf buffers of the detector's announce
gate, driven by one clkbuf_16 over 700 um of double-width wire (0.32 pF).
Before the tap balance the ECO stage therefore reads every trunk net on
extracted wires at ss. A net whose slowest pin is over 0.36 ns gets a copy
of its driver, a clock buffer or a clock gate with its enable and test
enable, beside the driver on the same input net, which so carries one pin
more and no more wire, and the copy takes the half of the loads on the far
side of their longer extent. A net whose only load is more than 300 um away
gets a repeater of the driver's kind halfway instead, which adds a level to
that branch alone. Planned trunk cells other than the taps are left to the
tap balance. Two passes run, and the changed nets are routed again trunk
first. A copied gate is legalized with six sites clear on each side, as the
routing stage places clock gates: without that, run full24's copies of the
ring's row gates stood against their drivers, and 28 of its trunk faults
lay on them and their first tree nets. In run full24 (record r26) this split 14 nets and put a
repeater on one hclk branch of 1,356 um; the worst clock net above the
leaves came to 0.353 ns. The split of the crossing's held-configuration gate
tree (0.486 ns before) brought its registers earliest of hclk, and with the
pending report copy late by design (hclk and the report copies, below) the
hclk skew at ss rose from full23's 0.242 ns to 0.422 ns; the early leaf
stages for hclk (Tap balance) brought it to 0.326 ns in run full25
(record r27).

Levels of chip_clk
~~~~~~~~~~~~~~~~~~

================= ==================================================== =================================
level             driver and place                                     longest wire it may drive
================= ==================================================== =================================
root              clkbuf_16, 8 um inside the west core edge at the pin 500 um of trunk
trunk             feed buffers every 500 um at most along the read     500 um of trunk and one head
                  channel on met5, a return buffer at the first gap
                  for the west spine, a repeater at each column gap
head              one clkbuf_16 in the channel at each of four spines  the spine to its spine drivers
delay stages      clkbuf_2 in front of a spine driver                  the next stage or spine driver
spine driver      one clkbuf_16 a tap, at the spine in the channel or  300 um toward its tap, with
                  20 um above the north macro row                      feed buffers beyond
tap               one clkbuf_16 at the middle of its registers         390 um to 8 loads
tree              the tree builder's clkbuf_16 above its leaf buffers  390 um to 8 loads
leaf              clkbuf_4, clkbuf_8 or clkbuf_16, aimed at 0.20 ns    its register clock pins
                  at the register pins
gate              the gate drives its own clkbuf_16, at most 100 um    160 um
                  away
SRAM port gate    sdlclkp_4 beside the leaf buffer nearest the pin     its macro clock pin
================= ==================================================== =================================

From the pin, a spine driver's input is 5 to 8 clkbuf_16 stages away (two
feeds to the first gap, the return and two feeds to the west spine, a
repeater at each gap, one feed to each later gap and to the east spine, and
the head). Below it come the tap, one to four tree levels with the leaf,
and for gated registers the gate, its buffer and one to three more levels.

The spines run in the west strip, in both column gaps and east of the last
column, because met4 is blocked over the macros and these are the only
north-south routes across the two macro rows. Three taps stand in the read
channel at the middle of each buffer column, for the 192 dout1 capture
registers and the dout1 side of the macros, and take only registers
between the macro rows. The other taps start on a grid
of 8 by 4 and move to the middle of the registers nearest to them, and a
tap that gathers fewer than 250 registers is merged into its neighbours.
Gates hang in their tap's tree, weighed by their registers, and the tree
builder balances their subtrees against the rest of the tap. A clock gate
with 250 registers or more behind it (the detector's readout and decision
gates and the notch adaptation gate) is copied once for each tap that its
registers fall in, and a share wider than 250 um is split in halves across
its longer side. The largest share keeps the gate, and each copy takes the
gate's enable and test enable, stands at the middle of its share, drives
its tree through a clkbuf_16 of its own and hangs in that tap's tree. The
buffer lets the level repair copy the tree's first buffer, which a gate
could not drive twice over a tap's width. A tap that holds nothing but one gate's share
loses its tap buffer, and the gate hangs on the spine driver's net. In release 1.2 these three gates were taps of
their own and shared only the trunk with the registers they exchange data
with. The derates on the rest of both paths, about 2.5 ns at ss, took 940
of the 2,215 hold buffers of the folded design's first layout, most of them
on one-bit copies between the detector's stages whose only delay is the
flip-flop's own. Copied, the gated registers share their tap's tree with
their neighbours down to the last levels.

From release 3.0 a gate with 100 registers or more is copied the same way,
which takes the report gate (375 registers) and the detector's segment
setting, decision, commit, assignment and stage gates (128 to 172). Left
single, the segment setting gate stood at the middle of 160 registers in
three taps and clocked them from 6.02 to 6.34 ns at ss, the latest
registers of that layout. Copied from 48 registers, the lane, dump, flag row
and configuration gates were copied too, and the 200 gates with their
buffers drew 1.1 mW more on the workload than 139 gates did (record r23).
Only the copies of gates of 250 registers or more keep a buffer in front
of a single load. Every other gate stands at the middle of its registers,
which for the new gates lie within one unit.

The tree builder uses clkbuf_16 alone above the leaf buffers. With clkbuf_4
and clkbuf_8 there as well, and the trunk priced at its own width, the
trees came out about 0.5 ns deeper at ss (record r16).

Each SRAM port is clocked through a gate of its own (Specification
document, Clock gating and scan). The gate stands at the port's clock pin,
where it drives a short wire, and takes a level's delay. It is therefore
driven by a clkbuf_16 copy of the parent of the ungated leaf buffer nearest
to the pin, placed beside that parent on the same input net, so that the
port is clocked about as late as the registers around it and the copy
drives the wire to the gate. Beside the leaf buffer, the gate drove that
wire itself and the pin's edge reached 0.65 ns at ss. Behind a copy of the
leaf buffer, the ports came a gate's delay late, which cost 181 hold buffers
at the macro inputs against 60 before. The read data's half cycle keeps over
3.8 ns of slack and the inputs' setup over 4.3 ns. The clk0 pins sit on the macros' west sides near the
write channels, so they hang on leaf buffers of the west-strip and write
channel taps, and the clk1 pins on those of the read channel's taps.

After the trees are built, every net above the leaf buffers is estimated
at ss. A tree or tap buffer whose net is over 0.27 ns is copied onto its
own input net, and each copy takes the loads nearest to it, so that no load
changes its depth. A copy also loads the net above, so a buffer is copied
only where that net is driven by a clock buffer, and the copies are taken
back if that net then goes over the aim, unless its own driver can be
copied in the next round. A buffer fed from a port, such as the hclk root,
is copied beside itself, so that the port's net stays short and each copy
drives the wire to its own loads. A net that cannot be helped so is listed
in the log and left. A repeater or a new level there would make
that tap later, and if it is the latest, the tap balance makes every tap
later by as much. The nets above the leaf buffers are then given the
double-width rule, and the router and the trunk check take them from the
database by the same rule, after the last change to the tree.

Trunk routing
~~~~~~~~~~~~~

The routers spill the trunk onto met3 and taper its wires wherever other
nets crowd it, so no trunk net is routed after the signal nets around it.
The routing stage routes the whole trunk first, on a die with every other
net set aside, on met4 and met5 alone, and routes each net again, alone,
that still has met1 to met3 wire away from its pins or met4 and met5 wire
under twice the width. The other nets are then routed on met1 to met4 with
the trunk held as blockages grown by its extra spacing, and a pass on every
layer, with the trunk under dont_touch, mends the places where the held
trunk left no way into a pin next to its buffers. Trunk nets that still
have faults are routed again, up to four times: first with every other net
in place, then with the signal nets of the cells within 10 um of each fault
and those whose wires pass within 10 um of it set aside while the trunk is
routed, and routed after it on met1 to met4 with the trunk held. The router
moves sound trunk wires to make way for the nets it routes, so an attempt
can leave more faults than it mends, and the stage keeps the wires of the
attempt with the fewest faults, the start included. A last pass on every
layer takes the antenna diodes.

Signals stay on met1 to met4. The router is given that range for every
signal net, also in the passes that have met5 in range for the trunk. A
signal net that such a pass still leaves with wire on met5 loses its wires
and is routed again on met1 to met4 with the trunk held, followed by a pass
on every layer, up to twice; the signal layer check judges the result.

The ECO stage's rounds route their changed nets with the same passes, and
its mend keeps the best of its attempts, so its database still has trunk
faults (66 on 5 of 738 trunk nets in run full28's build). A last stage,
the trunk repair, takes the wires of each trunk net with a fault and routes
it as the routing stage routes the trunk: on met4 and met5 alone, with the
signal wires off the die and the sound trunk held. The signal nets that its
new wires cross are routed again on met1 to met4 with the trunk held, and a
pass on every layer, trunk first, closes the pin accesses that the held
trunk leaves open. The stage repeats this while the faults fall, undoes a
round that adds faults, and stops on any routing violation or antenna that
it leaves. Its database, ``7_final``, is the one that the GDS, the views
and the sign-off read. Some nets keep their faults even routed alone: the
router tapers them or drops them to met1 to met3 among the held trunk in
the north band, and routing the sound trunk nets within 10 um of the faults
with them raised the faults to 144 on 28 nets in a trial. A net routed
again at double width on met4 and met5 weighs more than the tapered wire it
replaces: in run full28 the new route of ``chip_clk_tap_10`` put that tap's
registers 0.1 ns later and the chip_clk skew went from 0.442 to 0.544 ns.
The stage therefore reads each spine's mean latency before and after its
rounds, and a spine whose latency rose by half a stage or more loses as
many of the tap balance's delay stages in front of it.

The same stage mends three things that the ECO stage's database can leave
and that only the sign-off's decks and timer see. A driver in test_mode's
buffer tree whose loads reach 0.62 ns on the extracted wires, with the case
taken off, becomes a buf_8, since the sign-off read 14% more than the flow
at such an SCE pin. An and2_0 with a cell against its own west side, which
a mirrored and2_0 turns east, past the one site of padding that the earlier
stages give on its left, is legalized again with a site on each side
(npc.2). Nets on which ``check_wiring`` finds a loop or open, such as reset
tree nets with li1 loops at set pins (ct.1_b), are routed again with the
trunk held, together with the nets of the moved cells. The stage stops on
any loop, routing violation or antenna that it leaves.

The ports' own trunk nets, the stubs of ``chip_clk`` and ``hclk`` from
their pins to the root buffers, are held as blockages like the rest of the
trunk, and stay held through the passes on every layer, which route no
port stub again. With release 1.2's pins, the bus pins sit 2.3 um apart on
either side of the hclk pin on the north edge. Left free, as release 2.0
left them, their nets took the way of hclk's 18 um from its pin to the
root buffer. Held while the signals were routed, hclk was still routed
again by the pass on every layer, which narrowed its met4 over the last
7.7 um to the pin in each of three trials, where routed on met4 and met5
alone it kept its width to the pin. The trunk check counts such a piece
as a fault. A held stub's blockage leaves out the pin's own shape, which
the router would otherwise count as a short under a blockage.

Every change of the ECO stage that takes the wires of a trunk net is routed
the same way: the tap balance's stages in front of the spine drivers, the
pending report copy's stages, and the cells of the repair rounds that sit
on the trunk, such as a reset synchronizer's leaf buffer swapped for a
delay cell. In each routing of changed nets, the trunk nets without wires
are routed first. The signal nets are set aside and their wires taken off
the die for that pass, the rest of the trunk is held as blockages, and the
open trunk nets are routed on met4 and met5 alone. The signal wires are
then put back, those that the new trunk wires cross or come within the
trunk's spacing of lose their wires, and every signal net without wires is
routed around the held trunk.

Release 2.0's ECO stage took the wires of every spine driver's input net in
each balance pass, whether its stages changed or not, and routed the trunk
nets after the signal nets. In its layout (run full9) ``chip_clk_head_3``
runs 500 um north along the east spine from its driver at (2,495, 547) um
to ``chip_clk_spine_10_buffer`` at (2,495, 1,047) um, with no stage in front
of that spine driver. The routing stage had put it on met4 tracks between
two power straps 25 um apart, with short met5 jogs and no fault. Routed
again after the signals, it found the met4 tracks between y = 922 and
1,049 um taken by signal wires that had moved there, and ran 126 um on met2
with three met3 jogs: the 4 faults of the trunk check. The straps, the
head driver's place and the guides were as in the routing stage. The ECO
stage now takes the wires only of the spine inputs whose stages changed.

Tap balance
~~~~~~~~~~~

The taps reach the trunk after different numbers of stages and their trees
have one to six levels, so their mean arrivals at ss differ by up to
2.4 ns on the layout's estimate. clkbuf_2 stages in front of each tap's
spine driver bring every tap to within half a stage of the latest on the
estimate. In front of the spine driver each stage drives only the next
one, and the tap buffer and its copies keep their clkbuf_16 driver. With no
large gate left as a tap, every tap is balanced to the latest, where
release 1.2 left the notch adaptation gate up to two stages late and its
skew was 0.93 ns at ss.

The estimate does not hold for the trunk. On the first layout balanced so,
the taps that the estimate had within 0.1 ns lay 0.8 ns apart on extracted
wires at ss. The channel and east taps came late: their trunk wires were
routed up to 40% longer than the estimate's trees and carried 1.7 times its
capacitance, and the error grows with each trunk stage from the pin. A
balance on the routed trunk alone, before the signal nets, did not hold
either, since the signal wiring that is routed later beside the trunk in
the read channel adds most of that capacitance. The ECO stage therefore
balances the taps on the fully routed layout: it extracts it, takes each
tap's mean arrival at ss, adds stages in front of the early taps' spine
drivers and removes stages from the late ones, and routes the changed
trunk nets again, twice. The target is the latest arrival that a tap
reaches with all of its stages removed, so the insertion delay does not
grow. The hold repair then works on the balanced clock. Each tap's stages
are priced at their own mean delay, read by the timer on the extracted
wires from each stage's input to its output, and a tap without stages at
the mean of all stages (0.21 ns at ss in the release 2.1 trials, with
single stages from 0.18 to 0.32 ns). The balance runs up to three passes
and stops at the first that changes nothing. Release 2.0 priced every stage
at the estimate's 0.17 ns and ran two passes, and the second took back
stages that the first had added: ``chip_clk_spine_0``'s tap went from
6.16 ns to 6.52 ns with two stages and lost one of them again (run full9).

Within a tap, the level repair's copies and the tree builder's own levels
can hang a leaf buffer a level above the rest. In release 3.0's first ring
layout (run ring1) such a branch of tap 12 clocked the buffer bank's address
registers 1.06 ns before the latest chip_clk register at ss, which set the
chip_clk skew (0.99 ns) and failed the sign-off's port skew. After the tap
balance the ECO stage therefore puts clkbuf_2 stages in front of every leaf
buffer whose registers come more than 0.45 ns before the latest, toward
0.30 ns before it, one at a time on the estimate. A leaf takes no more
stages than the setup slack of the paths from its registers allows at
0.30 ns a stage with 0.45 ns kept. Once routed and extracted, a leaf that
came later than 0.15 ns before the latest gives stages back and one still
early takes more, in up to three passes. The estimate is a poor guide for
these short nets: in run full23 it had 60 leaves at their aim, and 48 were
still early once routed. hclk's leaves get stages in the same passes by the
same rules, with a bar of 0.30 ns, an aim of 0.20 ns and stages out at
0.10 ns, against its target skew of 0.40 ns; the reset synchronizers'
leaves are left to their own step (hclk and the report copies, below).
In run full25's build (record r27) the first pass put 23 stages in front of
20 of 27 early hclk leaves and the second 3 more, and the hclk skew at ss
came to 0.326 ns.

Taps balanced by structure, with every tap at the same depth from a common
point, were considered. An H-tree from the middle of the core over 16 taps
has branches of 850, 420, 420 and 210 um after the 1,700 um from the west
pin to the middle. At the 400 um reach of a clkbuf_16 that is about 12
stages from the pin to each tap, against 6 to 9 from the pin through a
spine driver, and its branch points would stand on the macros, whose met4
is blocked. It would spare the paths that two taps do not share only the
delay stages, while every tap keeps its own tree of about 1 ns at ff, which
sets most of the derate between taps. The trunk and delay stages are kept.

Expected figures
~~~~~~~~~~~~~~~~

From the pin, three to six trunk stages reach a head, then come up to 13
delay stages, the spine driver and up to two feeds, the tap, one to five
tree levels and the leaf, and for gated registers the gate, its buffer and
one to three levels more: 9 to 20 stages in all, the delay stages making up
the difference between taps. At 0.30 to 0.35 ns a stage at ss that is 5.5 to
6.2 ns for the latest register. The measured figures of each layout,
insertion and skew per corner, are in the Integration notes and the run
records.

Power budget
~~~~~~~~~~~~

Release 1.2 drew 147.6 mW on the sign-off workload at tt_025C_1v80 (run
full6). ``scripts/power_groups.py`` splits the sign-off's own power figures
by group, tracing the clock network from the ports:

======================== ======= ========
group                    cells   mW
======================== ======= ========
macros, with allowance   7       67.69
clock network            1,228   19.81
registers                11,132  33.23
hold buffers             2,100   0.47
other logic              39,478  26.45
======================== ======= ========

The macros' 29.5 mW of instance power is the clock energy of their 14
clock pins, which their views charge at every edge, selected or not. The
buffer macros' ports are selected in 46% of cycles and the code bank's in
35% and 87%, so gating each port with its chip select saves about 15 mW.
That figure rests on the typical-only views and is an estimate. Of the
clock network, 12.3 mW is at the leaf buffers and 4.0 mW in the trees
above them. The trunk, spines, taps and delay stages take 2.7 mW, and the
hold buffers, for all their count, 0.47 mW. The budget of release 2.0 is
therefore the port gates (-15 mW), a clock network within 1 mW of release
1.2's, and hold buffers halved (-0.2 mW), for about 133 mW against the
140.0 mW goal. Gating the load-enabled registers outside the existing gates
would save about 9.5 mW more, and is left for a later release. Run full9
of release 2.0 drew 135.0 mW: macros 52.2 mW, clock network 21.7 mW (2 mW
over release 1.2's, from the gate copies and larger leaf buffers), registers
33.3 mW, hold buffers 0.6 mW and other logic 27.1 mW.

Release 3.0 aims at 125.0 mW. Release 2.2 drew 134.73 mW on the workload
(its database rebuilt from committed files, run p22): macros 52.21 mW, of
which 38.00 mW is the specification's allowance, clock network 22.42 mW,
registers 33.21 mW, hold buffers 0.72 mW and other logic 26.17 mW.
``scripts/register_power.py`` (``make register-power``) splits the
registers by group. It fits each register kind's energy per clock cycle to
the instances' internal power against their clock and output toggles
(0.040 pJ for sdfxtp_1, 0.047 pJ for sdfrtp_1), and gives each register its
share of the leaf buffer that clocks it. Of the 33.21 mW, 25.75 mW is the
registers' own clock pins, and their leaf buffers take 9.28 mW more.

By unit, with the saving that the gates below give:

============================== ====== ========= ============ ======= ========
unit                           bits   registers clock pins   leaf    saving
============================== ====== ========= ============ ======= ========
ingress                        2,133  9.57      6.87         2.61    0.41
detector                       3,229  5.98      5.74         2.60    6.77
notch channels                 808    3.75      2.56         1.30    0
lane groups, outside the lanes 928    3.63      2.93         0.91    1.76
notch adaptation               708    2.88      2.14         0.07    0
lanes                          1,280  2.60      1.89         0       0
buffer                         334    1.50      1.09         0.58    0.51
canceller                      312    1.50      1.00         0.53    0
crossings                      214    0.61      0.61         0.29    0.55
other units                    1,160  1.12      0.87         0.43    0
============================== ====== ========= ============ ======= ========

Registers that load only under a condition and had no gate of their own
came to 2,271 bits, whose clock pins and leaf shares took 11.14 mW. Each
load condition's duty was measured on the workload, in the sign-off's own
window of the run (``make gate-duty``, which counts the cycles in which each
gate's enable is high). The saving of a group is its clock pin and leaf
power times the fraction of cycles in which its gate stays shut
(``make register-budget``):

==================================== ====== =========== ========
group (gates)                        bits   duty        saving
==================================== ====== =========== ========
segment settings (current,           506    0.014       2.31 mW
decision, announce, assignment)
report copy (report)                 375    0.0018      2.17 mW
configuration (ingress, crossings)   211    0 to 0.002  0.96 mW
track state (commit, tracking)       162    0.014-0.029 0.93 mW
priming words (prime, 8 gates)       192    0.043       0.82 mW
decision stages 2 to 5 (stages)      128    0.058       0.61 mW
counts, product, floor (6 gates)     162    0 to 0.20   0.76 mW
read data capture (capture, 2)       192    0.460       0.51 mW
code words 0 and 1 (16 gates)        128    0.13-0.21   0.47 mW
next assignment (assign, 8 gates)    104    0.014       0.46 mW
==================================== ====== =========== ========

The 50 gates save 10.00 mW less their own clock pins (about 3 uW each at
80 MHz, 0.15 mW), 9.85 mW. Left on the ungated clock are 431 bits
(2.01 mW): word2, which loads in 75% of cycles, the bit counters that load
in 92%, and groups of fewer than 8 bits. The gates take out about 1,500
hold multiplexers, whose power is not counted here. Each gate stands in its
registers' tap (Clock distribution), so its tree costs no trunk wire, and
its enable path is due a gate's insertion earlier than a register's data.
The budget of release 3.0 is therefore 134.7 - 9.8 = 124.9 mW. It rests on
the 2.2 layout's leaf loads, so the tree that the new gates get can move it
by a few tenths of a milliwatt either way.

Measured on the first layout of the gates (run full19, record r23), the
block drew 126.19 mW: macros 52.21 mW, clock network 19.92 mW, registers
26.46 mW, hold buffers 0.80 mW and other logic 26.80 mW. The registers
saved 6.7 mW against the budget's 6.7 mW, but the clock network only 2.5 mW
against 3.3 mW, because every gate hangs a tree and a buffer of its own. The
largest group left on the ungated clock was the correlator stream delay,
1,860 registers that shifted every cycle, whose clock pins and leaf shares
took 9.5 mW (``make register-power``: the ingress drew 9.30 mW of register
power and 2.53 mW at its leaves).

The delay is therefore a ring of 62 rows behind 8 row-group gates
(Specification document, Correlator stream), so that one group of 240
registers sees an edge. Each gate is enabled an eighth of the time, so the
rows' clock pins cost about an eighth of the shift's, and their leaves only
toggle behind an open gate. The row selects and the read selection add
about 5,700 cells. On run ring1 (record r24) the ingress drew 1.85 mW of
register power and 0.43 mW at its leaves, and the block 118.67 mW: macros
52.21 mW, clock network 20.45 mW, registers 19.10 mW, hold buffers 0.44 mW
and other logic 26.47 mW. The release figure is in the README and record
r24. It rests on the SRAMs' typical-only views and is an estimate.

hclk and the report copies
~~~~~~~~~~~~~~~~~~~~~~~~~~

hclk enters at the north edge, where the bus side sits. A clkbuf_16 8 um
inside the edge below the pin feeds one tree over all hclk registers. hclk
has no taps, and the same rule holds its nets. The chip reset synchronizer
stands at the chip_rst_n pin on the west edge, at the end of a long branch
of lone buffers, and came 0.25 ns before the hclk mean on extracted wires.
The ECO stage swaps the leaf buffer of a reset synchronizer that is more
than 0.15 ns early for the delay cell nearest to the difference, unless the
leaf also clocks other registers.
The interference report has a pending copy and a front copy, each behind a
clock gate of its own in the hclk tree. Both gates get the same rules. The
pending copy takes its data only through the report handshake, so its gate
is clocked late by clkbuf_2 stages until its registers' mean arrival at
ss is 0.10 ns after the front copy's on the estimate, against the hold
buffers that the derates between the two gated trees take on its 375 bits. The offset comes out larger on extracted wires: set at 0.30 ns
it was 0.39 ns, and at 0.20 ns 0.37 ns, and it was most of the hclk skew at
ss, against the 0.40 ns that release 2.0 aims at. Counted
as a fixed two stages, the offset was lost when the level repair copied a
buffer in one tree and not in the other.

Release 2.0's hclk skew at ss was 0.635 ns, where earlier layouts with the
same settings had 0.377 to 0.480 ns. Its clock report's latest registers
were the pending copy's (3.122 to 3.188 ns) and its earliest the front
copy's behind the level repair's copies (2.555 to 2.603 ns). The pending
copy's stage, set on the estimate at 0.21 ns, took 0.32 ns on extracted
wires, and the two copies' trees, built apart, differ by up to 0.2 ns from
layout to layout, so the offset between the copies came out between 0.13
and 0.48 ns at ss. It sets the top of the hclk skew where it is large and
the hold buffers on the copies' 375 bits where it is small (369 buffers at
0.13 ns, none at 0.43 ns). No offset both spares those buffers and keeps the hclk skew
within 0.40 ns, and release 2.1 takes the skew. The ECO stage sets the
offset on the extracted layout, in each pass of the tap balance: the
stages in front of the pending gate are taken out, one by one from the
gate, while the pending registers' mean arrival stays 0.10 ns or more after
the front copy's, each stage's delay read by the timer from its input to
its output. A stage takes 0.3 ns there whatever its size, so the offset
moves in such steps, and an offset under the floor or within one stage of
it is left as it is. The hold repair then covers the copies' bits where the
offset is small.
The reset synchronizers' leaves are swapped for the delay cell that the
timer, with each cell in place on the extracted wires, puts nearest the
mean; release 2.0 chose by the cells' nominal delays and put the chip
reset synchronizer 0.14 ns after the hclk mean.

Scan chains
~~~~~~~~~~~

Every chain stays in one clock. The chains are stitched again by clock net
once the taps exist, so a chain enters a tap or a gated subtree as few
times as its length allows, and the hold buffers on the links that remain
are placed by the repair at ss and ff.
